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

  // Arrivals are registered and normalized in the following cycle, because
  // the sums come from the far side of the core. The decision never starts
  // in an arrival's cycle, so every store is written before it is read.
  logic        power_arrived;
  logic [3:0]  power_arrived_code;
  logic [36:0] power_arrived_value;
  logic        gain_arrived;
  logic [3:0]  gain_arrived_code;
  logic [35:0] gain_arrived_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_arrived <= 1'b0;
      gain_arrived <= 1'b0;
    end
    else begin
      power_arrived <= power_valid;
      gain_arrived <= gain_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid) begin
      power_arrived_code <= power_code;
      power_arrived_value <= power[36:0];
    end
    if (gain_valid) begin
      gain_arrived_code <= gain_code;
      gain_arrived_value <= gain[35:0];
    end
  end

  arrivals_settled: assert property (@(posedge clk) disable iff (!rst_n) decide |-> !power_valid && !gain_valid);

  // normalize, P_k fits 37 bits and G_k 36 bits
  logic [5:0]  power_bits;
  logic [5:0]  gain_bits;
  logic [4:0]  power_shift_in;
  logic [4:0]  gain_shift_in;
  logic [15:0] power_mantissa_in;
  logic [15:0] gain_mantissa_in;

  always_comb begin
    power_bits = 6'd0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (power_arrived_value[bit_index])
        power_bits = 6'(bit_index + 1);
    end
  end

  always_comb begin
    gain_bits = 6'd0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (gain_arrived_value[bit_index])
        gain_bits = 6'(bit_index + 1);
    end
  end

  assign power_shift_in = power_bits > 6'd16 ? 5'(power_bits - 6'd16) : 5'd0;
  assign gain_shift_in = gain_bits > 6'd16 ? 5'(gain_bits - 6'd16) : 5'd0;
  assign power_mantissa_in = 16'(power_arrived_value >> power_shift_in);
  assign gain_mantissa_in = 16'(gain_arrived_value >> gain_shift_in);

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
      .enable   (power_arrived && power_arrived_code == 4'(code)),
      .scan_en  (scan_en),
      .gated_clk(power_clk)
    );

    clock_gate u_gain_gate (
      .clk      (clk),
      .enable   (gain_arrived && gain_arrived_code == 4'(code)),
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

  // pass 1 finds the block exponents of the codes alive at both pivots, pass 2 decides one code in
  // eleven cycles on a radix-4 multiplier
  typedef enum logic [2:0] {IDLE, FIND, EXPONENT, ALIGN, RANK} state_t;

  state_t     state;
  logic [3:0] scan_code;
  logic [3:0] phase;
  logic [5:0] align_count;
  logic       scan_alive;
  logic       last_phase;

  assign scan_alive = live_mask[scan_code] && !noise_dead[scan_code];
  assign last_phase = phase == 4'd10;

  state_t     state_next;
  logic [3:0] scan_code_next;
  logic [3:0] phase_next;

  always_comb begin
    state_next = state;
    scan_code_next = scan_code;
    phase_next = phase;
    if (clear) begin
      state_next = IDLE;
      scan_code_next = 4'd0;
      phase_next = 4'd0;
    end
    else begin
      case (state)
        IDLE:
          if (decide)
            state_next = FIND;
        FIND: begin
          scan_code_next = scan_code + 4'd1;
          if (scan_code == 4'd15)
            state_next = EXPONENT;
        end
        EXPONENT:
          state_next = ALIGN;
        ALIGN:
          if (align_count == 6'd0)
            state_next = RANK;
        RANK: begin
          phase_next = last_phase ? 4'd0 : phase + 4'd1;
          if (last_phase) begin
            scan_code_next = scan_code + 4'd1;
            if (scan_code == 4'd15)
              state_next = IDLE;
          end
        end
        default:
          state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_code <= 4'd0;
      phase <= 4'd0;
    end
    else begin
      state <= state_next;
      scan_code <= scan_code_next;
      phase <= phase_next;
    end
  end

  // The stores of the code being scanned are read a cycle ahead into
  // registers, with an arrival in that cycle forwarded, to keep the
  // sixteen-way select off the compares and the multiplier.
  logic [20:0] power_picked;
  logic [20:0] gain_picked;
  logic        forming;
  logic        forming_last;

  always_ff @(posedge clk) begin
    if (power_arrived && power_arrived_code == scan_code_next)
      power_picked <= {power_shift_in, power_mantissa_in};
    else
      power_picked <= {power_shift[scan_code_next], power_mantissa[scan_code_next]};
    if (gain_arrived && gain_arrived_code == scan_code_next)
      gain_picked <= {gain_shift_in, gain_mantissa_in};
    else
      gain_picked <= {gain_shift[scan_code_next], gain_mantissa[scan_code_next]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forming <= 1'b0;
      forming_last <= 1'b0;
    end
    else begin
      forming <= state_next == FIND && scan_code_next <= 4'd2;
      forming_last <= scan_code_next == 4'd2;
    end
  end

  picked_current: assert property (@(posedge clk) disable iff (!rst_n)
    state == FIND || state == RANK |-> power_picked == {power_shift[scan_code], power_mantissa[scan_code]}
                                      && gain_picked == {gain_shift[scan_code], gain_mantissa[scan_code]});

  // block exponents and the strongest mantissa
  logic [4:0]  power_exponent;
  logic [4:0]  gain_exponent;
  logic [15:0] power_mantissa_max;
  logic        stronger;

  assign stronger = power_picked[20:16] > power_exponent ||
                    (power_picked[20:16] == power_exponent && power_picked[15:0] > power_mantissa_max);

  always_ff @(posedge clk) begin
    if (decide) begin
      power_exponent <= 5'd0;
      gain_exponent <= 5'd0;
      power_mantissa_max <= 16'd0;
    end
    else if (state == FIND && scan_alive) begin
      if (stronger) begin
        power_exponent <= power_picked[20:16];
        power_mantissa_max <= power_picked[15:0];
      end
      if (gain_picked[20:16] > gain_exponent)
        gain_exponent <= gain_picked[20:16];
    end
  end

  // keep when Pm * 2^E > 44 * THRESHOLD * Gm, taken as Pm * 2^(E - 2) > 11 * THRESHOLD * Gm
  // With F = E - 2, the multiplier gives Q = floor(X * Gm / 2^18) for X = 11 * THRESHOLD * 2^max(18 - F, 0),
  // so the bound floor(11 * THRESHOLD * Gm / 2^F) is Q shifted right by max(F - 18, 0).
  // X saturates at 2^34, where any nonzero Gm already puts the bound above every mantissa.
  logic signed [9:0]  exponent_base;
  logic signed [10:0] exponent;
  logic [5:0]         bound_shift;

  always_ff @(posedge clk) begin
    if (decide)
      exponent_base <= 10'sd8 + 10'(2 * s_y) - 10'(s_t);
  end

  assign exponent = 11'(signed'({1'b0, power_exponent})) - 11'(signed'({1'b0, gain_exponent})) +
                    11'(exponent_base) - 11'sd18;

  always_ff @(posedge clk) begin
    if (state == EXPONENT) begin
      if (exponent > 11'sd32)
        bound_shift <= 6'd32;
      else if (exponent > 11'sd0)
        bound_shift <= 6'(exponent);
      else
        bound_shift <= 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXPONENT) begin
      if (exponent < -11'sd35)
        align_count <= 6'd35;
      else if (exponent < 11'sd0)
        align_count <= 6'(-exponent);
      else
        align_count <= 6'd0;
    end
    else if (state == ALIGN && align_count != 6'd0)
      align_count <= align_count - 6'd1;
  end

  // stage a: mantissas on the block exponents
  logic        live_a;
  logic [3:0]  code_a;
  logic [15:0] power_mantissa_a;
  logic [15:0] gain_digits;
  logic        gain_carry;

  always_ff @(posedge clk) begin
    if (state == RANK && phase == 4'd0) begin
      code_a <= scan_code;
      live_a <= scan_alive;
      power_mantissa_a <= power_picked[15:0] >> (power_exponent - power_picked[20:16]);
    end
  end

  // gain mantissa, two bits a step, with the bit below them for the booth digit
  always_ff @(posedge clk) begin
    if (state == RANK && phase == 4'd0) begin
      gain_digits <= gain_picked[15:0] >> (gain_exponent - gain_picked[20:16]);
      gain_carry <= 1'b0;
    end
    else if (state == RANK) begin
      gain_digits <= {2'b00, gain_digits[15:2]};
      gain_carry <= gain_digits[1];
    end
  end

  // multiplier: X is formed during pass 1 as T, T + 2T, 3T + 2 * 4T, then shifted during ALIGN
  logic [34:0]        multiplicand;
  logic signed [35:0] accumulator;
  logic signed [36:0] sum;
  logic [36:0]        addend;
  logic [36:0]        magnitude;
  logic               negative;
  logic [37:0]        sum_wide;
  logic [2:0]         booth;


  always_comb begin
    booth = {gain_digits[1:0], gain_carry};
    if (forming)
      booth = forming_last ? 3'b011 : 3'b001;
    case (booth)
      3'b001, 3'b010: magnitude = 37'(multiplicand);
      3'b011, 3'b100: magnitude = 37'({multiplicand, 1'b0});
      3'b101, 3'b110: magnitude = 37'(multiplicand);
      default:        magnitude = 37'd0;
    endcase
    negative = booth[2] && booth != 3'b111;
    addend = negative ? ~magnitude : magnitude;
  end

  // the negation's carry enters below both operands, so the sum is one adder
  assign sum_wide = {37'(accumulator), negative} + {addend, negative};
  assign sum = signed'(sum_wide[37:1]);

  always_ff @(posedge clk) begin
    if (decide || (state == RANK && phase == 4'd0))
      accumulator <= '0;
    else if (forming)
      accumulator <= 36'(sum);
    else if (state == RANK)
      accumulator <= 36'(sum >>> 2);
  end

  always_ff @(posedge clk) begin
    if (decide)
      multiplicand <= 35'(threshold);
    else if (forming && !forming_last)
      multiplicand <= {multiplicand[33:0], 1'b0};
    else if (state == FIND && scan_code == 4'd3)
      multiplicand <= 35'(accumulator);
    else if (state == ALIGN && align_count != 6'd0)
      multiplicand <= multiplicand[34:33] != 2'b00 ? 35'h4_0000_0000 : {multiplicand[33:0], 1'b0};
  end

  // bound on the power mantissa scale, saturated at 2^16
  logic [16:0] bound;
  logic [31:0] quotient;
  logic        compare_valid;

  assign quotient = accumulator[31:0] >> bound_shift;

  always_ff @(posedge clk) begin
    if (state == RANK && last_phase)
      bound <= quotient[31:16] != '0 ? 17'h10000 : {1'b0, quotient[15:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= state == RANK && last_phase && !clear;
  end

  // keep term, from registered operands only
  logic keep_term;

  assign keep_term = live_a && {1'b0, power_mantissa_a} > bound;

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
      if (compare_valid) begin
        keep[code_a] <= keep_term;
        survivors <= survivors + 5'(keep_term);
      end
      done <= compare_valid && code_a == 4'd15;
    end
  end
endmodule
