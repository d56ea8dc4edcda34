module jd_ranker (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              power_valid,
  input  logic [3:0]        power_code,
  input  logic [39:0]       power,
  input  logic              gain_valid,
  input  logic [3:0]        gain_code,
  input  logic [39:0]       gain,
  input  logic [15:0]       live_mask,
  input  logic [15:0]       noise_dead,
  input  logic [23:0]       threshold,
  input  logic signed [7:0] s_t,
  input  logic signed [7:0] s_y,
  input  logic              decide,
  output logic              done,
  output logic [15:0]       keep,
  output logic [4:0]        survivors
);
  // Each value is stored as its top 16 significant bits and the shift that drops the rest. The block
  // exponent is never below a code's own shift, so floor(P / 2^eP) = (P >> shift) >> (eP - shift) exactly.

  // normalize on arrival, P_k fits 37 bits and G_k 36 bits
  logic [5:0]  power_bits;
  logic [5:0]  gain_bits;
  logic [4:0]  power_shift_in;
  logic [4:0]  gain_shift_in;
  logic [15:0] power_mantissa_in;
  logic [15:0] gain_mantissa_in;

  always_comb begin
    power_bits = 6'd0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (power[bit_index])
        power_bits = 6'(bit_index + 1);
    end
  end

  always_comb begin
    gain_bits = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (gain[bit_index])
        gain_bits = 6'(bit_index + 1);
    end
  end

  assign power_shift_in = power_bits > 6'd16 ? 5'(power_bits - 6'd16) : 5'd0;
  assign gain_shift_in = gain_bits > 6'd16 ? 5'(gain_bits - 6'd16) : 5'd0;
  assign power_mantissa_in = 16'(power[36:0] >> power_shift_in);
  assign gain_mantissa_in = 16'(gain[35:0] >> gain_shift_in);

  // per-code stores
  wire [15:0] power_mantissa [0:15];
  wire [4:0]  power_shift [0:15];
  wire [15:0] gain_mantissa [0:15];
  wire [4:0]  gain_shift [0:15];

  for (genvar code = 0; code < 16; code++) begin : g_store
    logic        power_clk;
    logic        gain_clk;
    logic [20:0] power_value;
    logic [20:0] gain_value;

    clock_gate u_power_gate (
      .clk      (clk),
      .enable   (power_valid && power_code == 4'(code)),
      .scan_en  (scan_en),
      .gated_clk(power_clk)
    );

    clock_gate u_gain_gate (
      .clk      (clk),
      .enable   (gain_valid && gain_code == 4'(code)),
      .scan_en  (scan_en),
      .gated_clk(gain_clk)
    );

    always_ff @(posedge power_clk) begin
      power_value <= {power_shift_in, power_mantissa_in};
    end

    always_ff @(posedge gain_clk) begin
      gain_value <= {gain_shift_in, gain_mantissa_in};
    end

    assign power_mantissa[code] = power_value[15:0];
    assign power_shift[code] = power_value[20:16];
    assign gain_mantissa[code] = gain_value[15:0];
    assign gain_shift[code] = gain_value[20:16];
  end

  // pass 1 finds the block exponents of the codes alive at both pivots, pass 2 decides one code a cycle
  logic       finding;
  logic       setup;
  logic       scanning;
  logic [3:0] scan_code;
  logic       scan_alive;

  assign scan_alive = live_mask[scan_code] && !noise_dead[scan_code];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finding <= 1'b0;
      setup <= 1'b0;
      scanning <= 1'b0;
      scan_code <= 4'd0;
    end
    else if (clear) begin
      finding <= 1'b0;
      setup <= 1'b0;
      scanning <= 1'b0;
      scan_code <= 4'd0;
    end
    else begin
      if (decide)
        finding <= 1'b1;
      else if (scan_code == 4'd15)
        finding <= 1'b0;
      setup <= finding && scan_code == 4'd15;
      if (setup)
        scanning <= 1'b1;
      else if (scan_code == 4'd15)
        scanning <= 1'b0;
      if (finding || scanning)
        scan_code <= scan_code + 4'd1;
    end
  end

  // block exponents and the strongest mantissa
  logic [4:0]  power_exponent;
  logic [4:0]  gain_exponent;
  logic [15:0] power_mantissa_max;
  logic        stronger;

  assign stronger = power_shift[scan_code] > power_exponent ||
                    (power_shift[scan_code] == power_exponent && power_mantissa[scan_code] > power_mantissa_max);

  always_ff @(posedge clk) begin
    if (decide) begin
      power_exponent <= 5'd0;
      gain_exponent <= 5'd0;
      power_mantissa_max <= 16'd0;
    end
    else if (finding && scan_alive) begin
      if (stronger) begin
        power_exponent <= power_shift[scan_code];
        power_mantissa_max <= power_mantissa[scan_code];
      end
      if (gain_shift[scan_code] > gain_exponent)
        gain_exponent <= gain_shift[scan_code];
    end
  end

  // threshold times 11, and 2 sY - sT + 10
  logic [27:0]       threshold_11;
  logic signed [9:0] exponent_base;

  always_ff @(posedge clk) begin
    if (decide) begin
      threshold_11 <= {1'b0, threshold, 3'd0} + {3'd0, threshold, 1'b0} + {4'd0, threshold};
      exponent_base <= 10'sd10 + 10'(2 * s_y) - 10'(s_t);
    end
  end

  // shift of the noise side
  // the noise side is shifted left by 17 first, so one right shift of 17 + E covers both signs of E
  logic [5:0]         bound_shift;
  logic signed [10:0] shift_sum;

  assign shift_sum = 11'(signed'({1'b0, power_exponent})) - 11'(signed'({1'b0, gain_exponent})) +
                     11'(exponent_base) + 11'sd17;

  always_ff @(posedge clk) begin
    if (setup) begin
      if (shift_sum < 0)
        bound_shift <= 6'd0;
      else if (shift_sum > 11'sd63)
        bound_shift <= 6'd63;
      else
        bound_shift <= 6'(shift_sum);
    end
  end

  // stage a: mantissas on the block exponents
  logic        valid_a;
  logic [3:0]  code_a;
  logic        live_a;
  logic [15:0] power_mantissa_a;
  logic [15:0] gain_mantissa_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_a <= 1'b0;
    else
      valid_a <= scanning && !clear;
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      code_a <= scan_code;
      live_a <= scan_alive;
      power_mantissa_a <= power_mantissa[scan_code] >> (power_exponent - power_shift[scan_code]);
      gain_mantissa_a <= gain_mantissa[scan_code] >> (gain_exponent - gain_shift[scan_code]);
    end
  end

  // stage b: 44 * THRESHOLD * Gm = 4 * (11 * THRESHOLD) * Gm
  logic        valid_b;
  logic [3:0]  code_b;
  logic        live_b;
  logic [15:0] power_mantissa_b;
  logic [45:0] noise_side_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_b <= 1'b0;
    else
      valid_b <= valid_a && !clear;
  end

  always_ff @(posedge clk) begin
    if (valid_a) begin
      code_b <= code_a;
      live_b <= live_a;
      power_mantissa_b <= power_mantissa_a;
      noise_side_b <= {44'(threshold_11) * 44'(gain_mantissa_a), 2'd0};
    end
  end

  // stage c: noise side on the power mantissa scale, saturated at 2^16
  logic        valid_c;
  logic [3:0]  code_c;
  logic        live_c;
  logic [15:0] power_mantissa_c;
  logic [16:0] bound_c;
  logic [62:0] bound_shifted;

  assign bound_shifted = {noise_side_b, 17'd0} >> bound_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_c <= 1'b0;
    else
      valid_c <= valid_b && !clear;
  end

  always_ff @(posedge clk) begin
    if (valid_b) begin
      code_c <= code_b;
      live_c <= live_b;
      power_mantissa_c <= power_mantissa_b;
      bound_c <= bound_shifted[62:16] != '0 ? 17'h10000 : {1'b0, bound_shifted[15:0]};
    end
  end

  // keep term, from registered operands only
  logic keep_term;

  assign keep_term = live_c && {1'b0, power_mantissa_c} > bound_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keep <= '0;
      survivors <= '0;
      done <= 1'b0;
    end
    else if (clear) begin
      keep <= '0;
      survivors <= '0;
      done <= 1'b0;
    end
    else begin
      if (valid_c) begin
        keep[code_c] <= keep_term;
        survivors <= survivors + 5'(keep_term);
      end
      done <= valid_c && code_c == 4'd15;
    end
  end
endmodule
