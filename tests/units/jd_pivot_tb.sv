module jd_pivot_tb;
  localparam int LATENCY = 12;
  localparam int MAX_VECTORS = 80000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [39:0] in_d = '0;
  logic        [39:0] floor_d = '0;
  logic               out_valid;
  logic        [15:0] out_m;
  logic signed [5:0]  out_e;
  logic               out_dead;

  always #5 clk = ~clk;

  jd_pivot dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_d     (in_d),
    .floor_d  (floor_d),
    .out_valid(out_valid),
    .out_m    (out_m),
    .out_e    (out_e),
    .out_dead (out_dead)
  );

  logic [107:0] vectors [0:MAX_VECTORS];
  int           sent [$];
  logic [LATENCY:0] issued = '0;
  int           errors = 0;
  int           checked = 0;
  int           dead_count = 0;

  // inputs change and outputs are checked at the falling edge, away from the gated clocks
  always @(posedge clk) begin
    issued <= {issued[LATENCY-1:0], in_valid};
  end

  always @(negedge clk) begin
    if (out_valid !== issued[LATENCY-1]) begin
      errors++;
      $display("ERROR latency: out_valid %b expected %b at %0t", out_valid, issued[LATENCY-1], $time);
    end
    if (out_valid) begin
      automatic int index = sent.pop_front();
      automatic logic [107:0] vector = vectors[index];
      checked++;
      dead_count += int'(out_dead);
      if (out_m !== vector[95:80] || out_e !== vector[101:96] || out_dead !== vector[104]) begin
        errors++;
        if (errors < 20)
          $display("ERROR d=%0d floor=%0d: m=%0d e=%0d dead=%b expected m=%0d e=%0d dead=%b", $signed(vector[39:0]),
                   vector[79:40], out_m, out_e, out_dead, vector[95:80], $signed(vector[101:96]), vector[104]);
      end
    end
  end

  initial begin
    int count;
    $readmemh("build/units/vectors/pivot.hex", vectors);
    count = int'(vectors[0]);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    for (int index = 1; index <= count; index++) begin
      // one pivot in flight, the next one from the cycle of out_valid onwards
      in_valid <= 1'b1;
      in_d <= vectors[index][39:0];
      floor_d <= vectors[index][79:40];
      sent.push_back(index);
      @(negedge clk);
      in_valid <= 1'b0;
      in_d <= 40'hx;
      floor_d <= 40'hx;
      while (!out_valid)
        @(negedge clk);
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 3) @(negedge clk);
    if (checked != count)
      errors++;
    $display("jd_pivot: %0d vectors, %0d checked, %0d dead, %0d errors", count, checked, dead_count, errors);
    if (errors == 0 && checked > 0)
      $display("PASS jd_pivot");
    else
      $display("FAIL jd_pivot");
    $finish;
  end
endmodule
