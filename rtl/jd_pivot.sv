module jd_pivot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // one pivot at a time: in_valid must stay low from the cycle after an input until its out_valid,
  // because every step below shares one multiplier
  input  logic               in_valid,
  input  logic signed [39:0] in_d,
  input  logic        [39:0] floor_d,
  // results are held from out_valid until the next input
  output logic               out_valid,
  output logic        [15:0] out_m,
  output logic signed [5:0]  out_e,
  output logic               out_dead
);
  localparam int LATENCY = 12;

  // step sequence
  logic [3:0] step;
  logic [3:0] step_next;
  logic       busy;

  always_comb begin
    step_next = step;
    if (in_valid)
      step_next = 4'd1;
    else if (step == 4'(LATENCY))
      step_next = 4'd0;
    else if (step != 4'd0)
      step_next = step + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= 4'd0;
    else
      step <= step_next;
  end

  assign busy = step != 4'd0 && step != 4'(LATENCY);
  assign out_valid = step == 4'(LATENCY);

  in_flight: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && busy))
    else $error("jd_pivot: input while a pivot is in flight");

  // step 1: floor compare
  logic        input_clk;
  logic        dead;
  logic [38:0] d;

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    dead <= in_d[39] || ({1'b0, in_d[38:0]} <= floor_d);
    d <= in_d[38:0];
  end

  // step 2: the normalizing shift is even, so count leading all-zero bit pairs
  logic [4:0]  pairs;
  logic [4:0]  leading_pairs;
  logic [39:0] d_wide;

  assign d_wide = {1'b0, d};

  always_comb begin
    leading_pairs = 5'd19;
    for (int pair = 0; pair < 20; pair++) begin
      if (d_wide[2*pair +: 2] != 2'b00)
        leading_pairs = 5'(19 - pair);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd1)
      pairs <= leading_pairs;
  end

  // step 3: normalize, u is the top 16 bits of x
  logic        u_clk;
  logic [15:0] u;
  logic [39:0] normalized;

  assign normalized = d_wide << {pairs, 1'b0};

  clock_gate u_u_gate (
    .clk      (clk),
    .enable   (step == 4'd2),
    .scan_en  (scan_en),
    .gated_clk(u_clk)
  );

  always_ff @(posedge u_clk) begin
    u <= normalized[39:24];
  end

  // steps 4 to 12: table, then two newton steps on one multiplier
  //   y2 = y * y / 2^14, p = u * y2 / 2^16, y = y * (49152 - p) / 2^15
  // Over every u, y stays below 2^15 between the steps and p below 49152, so all products are
  // 16 x 16 bits and operand holds the running y2, p or 49152 - p.
  logic        operand_clk;
  logic        y_clk;
  logic [15:0] y;
  logic [15:0] operand;
  logic [15:0] operand_next;
  logic [15:0] table_value;
  logic [15:0] multiplicand;
  logic [31:0] product;
  logic        square_step;
  logic        scale_step;
  logic        subtract_step;
  logic        update_step;

  jd_pivot_table u_table (
    .index(u[15:10]),
    .value(table_value)
  );

  // step decodes registered from the next step, ahead of the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_step <= 1'b0;
      scale_step <= 1'b0;
      subtract_step <= 1'b0;
      update_step <= 1'b0;
    end
    else begin
      square_step <= step_next == 4'd4 || step_next == 4'd8;
      scale_step <= step_next == 4'd5 || step_next == 4'd9;
      subtract_step <= step_next == 4'd6 || step_next == 4'd10;
      update_step <= step_next == 4'd7 || step_next == 4'd11;
    end
  end

  assign multiplicand = scale_step ? u : y;
  assign product = multiplicand * operand;

  always_comb begin
    case (1'b1)
      square_step:   operand_next = product[29:14];
      scale_step:    operand_next = product[31:16];
      subtract_step: operand_next = 16'd49152 - operand;
      update_step:   operand_next = product[30:15];
      default:       operand_next = table_value;
    endcase
  end

  clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (step >= 4'd3 && step <= 4'd10),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= operand_next;
  end

  clock_gate u_y_gate (
    .clk      (clk),
    .enable   (step == 4'd3 || update_step),
    .scan_en  (scan_en),
    .gated_clk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    y <= operand_next;
  end

  // clamp and exponent, e = h / 2 - 2 = pairs - 6
  assign out_dead = dead;
  assign out_m = dead ? 16'd0 : y[15] ? 16'd32767 : y;
  assign out_e = dead ? 6'sd0 : 6'({1'b0, pairs} - 6'd6);
endmodule
