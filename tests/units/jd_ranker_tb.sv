module jd_ranker_tb;
  localparam int MAX_WORDS = 20000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              clear = 1'b0;
  logic              power_valid = 1'b0;
  logic [3:0]        power_code = '0;
  logic [39:0]       power = '0;
  logic              gain_valid = 1'b0;
  logic [3:0]        gain_code = '0;
  logic [39:0]       gain = '0;
  logic [15:0]       live_mask = '0;
  logic [15:0]       noise_dead = '0;
  logic [23:0]       threshold = '0;
  logic signed [7:0] s_t = '0;
  logic signed [7:0] s_y = '0;
  logic              decide = 1'b0;
  logic              done;
  logic [15:0]       keep;
  logic [4:0]        survivors;

  always #5 clk = ~clk;

  jd_ranker dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .clear      (clear),
    .power_valid(power_valid),
    .power_code (power_code),
    .power      (power),
    .gain_valid (gain_valid),
    .gain_code  (gain_code),
    .gain       (gain),
    .live_mask  (live_mask),
    .noise_dead (noise_dead),
    .threshold  (threshold),
    .s_t        (s_t),
    .s_y        (s_y),
    .decide     (decide),
    .done       (done),
    .keep       (keep),
    .survivors  (survivors)
  );

  logic [95:0] words [0:MAX_WORDS];
  int          errors = 0;
  int          kept = 0;
  int          dropped = 0;
  int          longest = 0;
  int          shortest = 1000;

  // a random order of the codes in a mask, one a cycle with random gaps
  task automatic send_codes(input logic [15:0] mask, input int base, input bit gains);
    int order [$];
    for (int code = 0; code < 16; code++) begin
      if (mask[code])
        order.push_back(code);
    end
    order.shuffle();
    foreach (order[n]) begin
      while ($urandom_range(0, 3) == 0)
        @(negedge clk);
      if (gains) begin
        gain_valid = 1'b1;
        gain_code = 4'(order[n]);
        gain = noise_dead[order[n]] ? {$urandom, $urandom} & 40'hf_ffff_ffff : {4'd0, words[base + order[n]][75:40]};
        @(negedge clk);
        gain_valid = 1'b0;
        gain = 'x;
      end
      else begin
        power_valid = 1'b1;
        power_code = 4'(order[n]);
        power = words[base + order[n]][39:0];
        @(negedge clk);
        power_valid = 1'b0;
        power = 'x;
      end
    end
  endtask

  initial begin
    int total;
    int index;
    int slot;
    logic [15:0] expected;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    total = int'(words[0]);
    index = 1;
    slot = 0;
    while (index < total) begin
      automatic logic [95:0] header = words[index];
      automatic int cycles = 0;
      automatic int pulses = 0;
      expected = header[87:72];
      clear = 1'b1;
      @(negedge clk);
      clear = 1'b0;
      live_mask = header[71:56];
      noise_dead = header[55:40];
      threshold = header[39:16];
      s_t = header[15:8];
      s_y = header[7:0];
      fork
        send_codes(live_mask, index + 1, 1'b0);
        send_codes(live_mask, index + 1, 1'b1);
      join
      repeat ($urandom_range(0, 3)) @(negedge clk);
      decide = 1'b1;
      @(negedge clk);
      decide = 1'b0;
      while (!done && cycles < 400) begin
        @(negedge clk);
        cycles++;
      end
      longest = cycles > longest ? cycles : longest;
      shortest = cycles < shortest ? cycles : shortest;
      if (!done) begin
        errors++;
        $display("ERROR slot %0d: no done", slot);
      end
      // results hold after done
      repeat (3) begin
        pulses += int'(done);
        @(negedge clk);
        if (keep !== expected || survivors !== 5'($countones(expected))) begin
          errors++;
          if (errors < 20)
            $display("ERROR slot %0d: keep %h survivors %0d expected %h", slot, keep, survivors, expected);
        end
      end
      if (pulses != 1) begin
        errors++;
        $display("ERROR slot %0d: done lasted %0d cycles", slot, pulses);
      end
      kept += $countones(expected);
      dropped += $countones(live_mask & ~expected);
      index += 17;
      slot++;
    end
    $display("jd_ranker: %0d slots, %0d codes kept, %0d dropped, done %0d to %0d cycles after decide, %0d errors",
             slot, kept, dropped, shortest + 1, longest + 1, errors);
    if (errors == 0 && slot > 0)
      $display("PASS jd_ranker");
    else
      $display("FAIL jd_ranker");
    $finish;
  end

  initial begin
    $readmemh("build/units/vectors/ranker.hex", words);
  end
endmodule
