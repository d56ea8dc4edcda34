module jd_lane (
  input  logic               clk,
  input  logic               scan_en,

  // operand stage
  input  logic               op_valid,
  input  logic               op_first,
  input  logic               op_last,
  input  logic               op_accumulator,
  input  logic               op_conjugate,
  input  logic               op_negate,
  input  logic [2:0]         op_a_select,
  input  logic [3:0]         op_a_index,
  input  logic [2:0]         op_b_select,
  input  logic [3:0]         op_b_index,
  input  logic [63:0]        fac_rdata,
  input  logic [31:0]        bus,

  // operand register loads
  input  logic               load_valid,
  input  logic [3:0]         load_index,
  input  logic [1:0]         load_source,
  input  logic               result_write,
  input  logic [3:0]         result_index,
  input  logic [31:0]        result_data,

  // final sums, one register for each accumulator
  output logic signed [39:0] dump_re [2],
  output logic signed [39:0] dump_im [2]
);

  localparam logic [2:0] SELECT_LOW = 3'd0;
  localparam logic [2:0] SELECT_HIGH = 3'd1;
  localparam logic [2:0] SELECT_REGISTER = 3'd2;
  localparam logic [2:0] SELECT_BUS = 3'd3;

  logic [31:0] registers [16];
  logic [31:0] a_value;
  logic [31:0] b_value;
  logic [31:0] load_value;

  // operand registers
  always_comb begin
    case (load_source)
      2'd0: load_value = fac_rdata[31:0];
      2'd1: load_value = fac_rdata[63:32];
      default: load_value = bus;
    endcase
  end

  for (genvar index = 0; index < 16; index++) begin : g_register
    logic load_here;
    logic result_here;
    logic register_clk;

    assign load_here = load_valid && load_index == 4'(index);
    assign result_here = result_write && result_index == 4'(index);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (load_here || result_here),
      .scan_en  (scan_en),
      .gated_clk(register_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge register_clk) begin
      stored <= result_here ? result_data : load_value;
    end

    assign registers[index] = stored;
  end

  // operand select
  always_comb begin
    case (op_a_select)
      SELECT_LOW: a_value = fac_rdata[31:0];
      SELECT_HIGH: a_value = fac_rdata[63:32];
      SELECT_REGISTER: a_value = registers[op_a_index];
      SELECT_BUS: a_value = bus;
      default: a_value = 32'd0;
    endcase
  end

  always_comb begin
    case (op_b_select)
      SELECT_LOW: b_value = fac_rdata[31:0];
      SELECT_HIGH: b_value = fac_rdata[63:32];
      SELECT_REGISTER: b_value = registers[op_b_index];
      SELECT_BUS: b_value = bus;
      default: b_value = 32'd0;
    endcase
  end

  // Each lane multiplies with radix-4 Booth digits. The digits are recoded
  // in the operand stage, with the sign of each product folded into them,
  // and the multiply stage leaves the two products of a component in
  // carry-save form, so that the only carry-propagate adder is the
  // accumulate's.
  typedef struct packed {
    logic [7:0] one;
    logic [7:0] two;
    logic [7:0] negative;
  } digits_t;

  typedef struct packed {
    logic [15:0] multiplicand;
    digits_t     digits;
  } factor_t;

  function automatic digits_t recode(input logic [15:0] multiplier, input logic flip);
    digits_t digits;
    logic    low;
    for (int digit = 0; digit < 8; digit++) begin
      low = (digit == 0) ? 1'b0 : multiplier[2 * digit - 1];
      digits.one[digit] = multiplier[2 * digit] ^ low;
      digits.two[digit] = (multiplier[2 * digit + 1] && !multiplier[2 * digit] && !low)
                          || (!multiplier[2 * digit + 1] && multiplier[2 * digit] && low);
      digits.negative[digit] = multiplier[2 * digit + 1] ^ flip;
    end
    return digits;
  endfunction

  // one partial product, offset by 2^16 so that its sign extension is a constant
  function automatic logic [16:0] partial(input logic [15:0] multiplicand, input logic one,
                                          input logic two, input logic negative);
    logic [16:0] selected;
    selected = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    selected = selected ^ {17{negative}};
    return {!selected[16], selected[15:0]};
  endfunction

  function automatic logic [79:0] compress(input logic [39:0] first, input logic [39:0] second,
                                           input logic [39:0] third);
    logic [39:0] carry;
    carry = (first & second) | (third & (first ^ second));
    return {carry[38:0], 1'b0, first ^ second ^ third};
  endfunction

  // the sum of the two products' offsets, -2 * 21845 * 2^16
  localparam logic [39:0] PRODUCT_BIAS = 40'hff_5556_0000;

  // sum and carry words of first + second, modulo 2^40
  function automatic logic [79:0] complex_term(input factor_t first, input factor_t second);
    logic [39:0] rows [17];
    logic [39:0] level1 [12];
    logic [39:0] level2 [8];
    logic [39:0] level3 [6];
    logic [39:0] level4 [4];
    logic [39:0] level5 [3];
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit] = 40'(partial(first.multiplicand, first.digits.one[digit], first.digits.two[digit],
                                first.digits.negative[digit])) << (2 * digit);
      rows[8 + digit] = 40'(partial(second.multiplicand, second.digits.one[digit], second.digits.two[digit],
                                    second.digits.negative[digit])) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = first.digits.negative[digit - 1];
        rows[8 + digit][2 * digit - 2] = second.digits.negative[digit - 1];
      end
    end
    rows[16] = PRODUCT_BIAS;
    rows[16][14] = first.digits.negative[7] ^ second.digits.negative[7];
    rows[16][15] = first.digits.negative[7] && second.digits.negative[7];

    for (int group = 0; group < 5; group++)
      {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int group = 0; group < 4; group++)
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    for (int group = 0; group < 2; group++)
      {level3[2 * group + 1], level3[2 * group]} = compress(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++)
      {level4[2 * group + 1], level4[2 * group]} = compress(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // operand stage
  // The factors of the imaginary component hold all ones in an idle lane,
  // so that synthesis keeps them apart from the real component's copies,
  // which halves the fanout of each multiplicand and digit register.
  factor_t rr_factor;
  factor_t ii_factor;
  factor_t ri_factor;
  factor_t ir_factor;
  logic    operand_valid;
  logic    operand_first;
  logic    operand_last;
  logic    operand_accumulator;

  always_ff @(posedge clk) begin
    rr_factor <= '{multiplicand: a_value[15:0], digits: recode(b_value[15:0], op_negate)};
    ii_factor <= '{multiplicand: a_value[31:16], digits: recode(b_value[31:16], op_negate ^ !op_conjugate)};
    ri_factor <= op_valid ? '{multiplicand: a_value[15:0], digits: recode(b_value[31:16], op_negate)} : '1;
    ir_factor <= op_valid ? '{multiplicand: a_value[31:16], digits: recode(b_value[15:0], op_negate ^ op_conjugate)} : '1;
    operand_valid <= op_valid;
    operand_first <= op_first;
    operand_last <= op_last;
    operand_accumulator <= op_accumulator;
  end

  // multiply stage
  logic [39:0] term_re_sum;
  logic [39:0] term_re_carry;
  logic [39:0] term_im_sum;
  logic [39:0] term_im_carry;
  logic        product_valid;
  logic        product_last;
  logic        product_accumulator;

  always_ff @(posedge clk) begin
    {term_re_carry, term_re_sum} <= complex_term(rr_factor, ii_factor);
    {term_im_carry, term_im_sum} <= complex_term(ri_factor, ir_factor);
    product_valid <= operand_valid;
    product_last <= operand_last;
    product_accumulator <= operand_accumulator;
  end

  // accumulate stage
  logic signed [39:0] accumulator_re [2];
  logic signed [39:0] accumulator_im [2];
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;

  // The accumulator and the term's two words are added as one carry-save
  // step and a parallel-prefix adder, because the default mapping of two
  // chained 40-bit adders is a ripple that misses the clock.
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] generated;
    logic [39:0] propagated;
    logic [39:0] generated_next;
    logic [39:0] propagated_next;
    generated = a & b;
    propagated = a ^ b;
    for (int distance = 1; distance < 40; distance = distance * 2) begin
      for (int position = 0; position < 40; position++) begin
        if (position >= distance) begin
          generated_next[position] = generated[position] | (propagated[position] & generated[position - distance]);
          propagated_next[position] = propagated[position] & propagated[position - distance];
        end
        else begin
          generated_next[position] = generated[position];
          propagated_next[position] = propagated[position];
        end
      end
      generated = generated_next;
      propagated = propagated_next;
    end
    return a ^ b ^ {generated[38:0], 1'b0};
  endfunction

  function automatic logic [39:0] accumulate(input logic [39:0] base, input logic [39:0] sum,
                                             input logic [39:0] carry);
    logic [79:0] words;
    words = compress(base, sum, carry);
    return prefix_add(words[39:0], words[79:40]);
  endfunction

  // The base of the next accumulate is loaded a cycle ahead, cleared for a
  // first term and forwarded when the accumulate in flight writes the same
  // accumulator, so that the first flag and the accumulator select act at
  // the end of the adder instead of fanning out ahead of it.
  logic forward_next;

  assign forward_next = product_valid && product_accumulator == operand_accumulator;

  always_ff @(posedge clk) begin
    if (operand_first) begin
      base_re <= 40'sd0;
      base_im <= 40'sd0;
    end
    else if (forward_next) begin
      base_re <= next_re;
      base_im <= next_im;
    end
    else begin
      base_re <= accumulator_re[operand_accumulator];
      base_im <= accumulator_im[operand_accumulator];
    end
  end

  assign next_re = accumulate(base_re, term_re_sum, term_re_carry);
  assign next_im = accumulate(base_im, term_im_sum, term_im_carry);

  for (genvar index = 0; index < 2; index++) begin : g_accumulator
    logic accumulator_clk;
    logic dump_clk;

    clock_gate u_accumulator_gate (
      .clk      (clk),
      .enable   (product_valid && product_accumulator == index),
      .scan_en  (scan_en),
      .gated_clk(accumulator_clk)
    );

    logic signed [39:0] stored_re;
    logic signed [39:0] stored_im;

    always_ff @(posedge accumulator_clk) begin
      stored_re <= next_re;
      stored_im <= next_im;
    end

    assign accumulator_re[index] = stored_re;
    assign accumulator_im[index] = stored_im;

    // dump
    clock_gate u_dump_gate (
      .clk      (clk),
      .enable   (product_valid && product_last && product_accumulator == index),
      .scan_en  (scan_en),
      .gated_clk(dump_clk)
    );

    logic signed [39:0] final_re;
    logic signed [39:0] final_im;

    always_ff @(posedge dump_clk) begin
      final_re <= next_re;
      final_im <= next_im;
    end

    assign dump_re[index] = final_re;
    assign dump_im[index] = final_im;
  end

endmodule
