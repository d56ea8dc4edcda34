module jd_output_tb;
  localparam int DEPTH = 8;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              clear = 1'b0;
  logic signed [7:0] shift = '0;
  logic              push_valid = 1'b0;
  logic [31:0]       push_data = '0;
  logic [3:0]        push_code = '0;
  logic              push_last = 1'b0;
  logic [3:0]        free;
  logic              sym_valid;
  logic              sym_ready = 1'b0;
  logic [31:0]       sym_data;
  logic [3:0]        sym_code;
  logic              sym_last;

  always #5 clk = ~clk;

  jd_output dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .clear     (clear),
    .shift     (shift),
    .push_valid(push_valid),
    .push_data (push_data),
    .push_code (push_code),
    .push_last (push_last),
    .free      (free),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .sym_code  (sym_code),
    .sym_last  (sym_last)
  );

  logic [71:0] words [0:8000];
  int          errors = 0;
  int          transfers = 0;
  int          total_transfers = 0;
  int          total_cycles = 0;
  int          base = 1;
  int          count = 0;

  // reads in flight: issued by the credit rule and pushed a fixed number of cycles later
  int          latency = 3;
  int          issued = 0;
  int          pushed = 0;
  logic [15:0] pipe = '0;
  int          in_flight = 0;
  int          ready_mode = 0;
  int          ready_percent = 100;
  bit          running = 1'b0;

  logic        was_stalled = 1'b0;
  logic [36:0] held;

  always @(negedge clk) begin
    automatic bit issue;
    automatic bit push;
    automatic logic ready;

    case (ready_mode)
      0: ready = 1'b1;
      1: ready = $urandom_range(0, 99) < ready_percent;
      default: ready = ($urandom_range(0, 199) == 0) ? ~sym_ready : sym_ready;
    endcase
    sym_ready <= ready;

    // held values under back-pressure
    if (rst_n && was_stalled && (sym_valid !== 1'b1 || {sym_last, sym_code, sym_data} !== held)) begin
      errors++;
      $display("ERROR symbol changed while stalled");
    end
    was_stalled <= rst_n && sym_valid && !ready;
    held <= {sym_last, sym_code, sym_data};

    // sink: the transfer happens at the next rising edge when both are high
    if (rst_n && sym_valid && ready && running) begin
      automatic logic [71:0] expected = words[base + transfers];
      if (transfers >= count || sym_data !== expected[71:40] || sym_code !== expected[35:32] ||
          sym_last !== expected[36]) begin
        errors++;
        if (errors < 20)
          $display("ERROR symbol %0d: %h code %0d last %b expected %h code %0d last %b", transfers, sym_data,
                   sym_code, sym_last, expected[71:40], expected[35:32], expected[36]);
      end
      transfers++;
    end
    if (!rst_n && sym_valid) begin
      errors++;
      $display("ERROR sym_valid high in reset");
    end

    // credit: a read is in flight from its issue until its push has been sampled
    in_flight -= int'(push_valid);
    if (running && in_flight > int'(free)) begin
      errors++;
      $display("ERROR %0d reads in flight, %0d free", in_flight, free);
    end
    if (free > 4'(DEPTH)) begin
      errors++;
      $display("ERROR free %0d", free);
    end
    push = pipe[latency - 1];
    issue = running && issued < count && in_flight + 1 <= int'(free) && $urandom_range(0, 9) != 0;
    pipe <= {pipe[14:0], issue};
    in_flight += int'(issue);
    issued += int'(issue);
    push_valid <= push;
    if (push) begin
      push_data <= words[base + pushed][31:0];
      push_code <= words[base + pushed][35:32];
      push_last <= words[base + pushed][36];
      pushed++;
    end
    else begin
      push_data <= 'x;
    end

    total_cycles++;
  end

  initial begin
    int total;
    int scenario;
    $readmemh("build/units/vectors/output.hex", words);
    total = int'(words[0]);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    scenario = 0;
    while (base < total) begin
      automatic int cycles = 0;
      shift = words[base][39:32];
      count = int'(words[base][31:0]);
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      base++;
      transfers = 0;
      issued = 0;
      pushed = 0;
      in_flight = 0;
      latency = $urandom_range(2, 6);
      ready_mode = scenario % 3;
      ready_percent = $urandom_range(1, 99);
      running = 1'b1;
      while (transfers < count && cycles < 200000) begin
        @(negedge clk);
        cycles++;
      end
      // nothing after the last symbol
      repeat (20) @(negedge clk);
      running = 1'b0;
      if (transfers != count || sym_valid || free != 4'(DEPTH)) begin
        errors++;
        $display("ERROR scenario %0d: %0d of %0d symbols, sym_valid %b, free %0d", scenario, transfers, count,
                 sym_valid, free);
      end
      total_transfers += transfers;
      base += count;
      scenario++;
    end

    // reset with the fifo full and the port stalled
    running = 1'b1;
    ready_mode = 1;
    ready_percent = 0;
    base = 2;
    count = 100;
    issued = 0;
    pushed = 0;
    transfers = 0;
    repeat (40) @(negedge clk);
    #2 rst_n = 1'b0;
    #1 if (sym_valid !== 1'b0) begin
      errors++;
      $display("ERROR sym_valid high after reset");
    end
    running = 1'b0;
    pipe = '0;
    in_flight = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (free != 4'(DEPTH) || sym_valid !== 1'b0) begin
      errors++;
      $display("ERROR after reset: free %0d sym_valid %b", free, sym_valid);
    end

    $display("jd_output: %0d scenarios, %0d symbols, %0d cycles, %0d errors", scenario, total_transfers, total_cycles,
             errors);
    if (errors == 0 && total_transfers > 0)
      $display("PASS jd_output");
    else
      $display("FAIL jd_output");
    $finish;
  end
endmodule
