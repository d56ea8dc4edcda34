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

  // operand stage
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_accumulator;
  logic               operand_conjugate;
  logic               operand_negate;

  always_ff @(posedge clk) begin
    a_re <= a_value[15:0];
    a_im <= a_value[31:16];
    b_re <= b_value[15:0];
    b_im <= b_value[31:16];
    operand_valid <= op_valid;
    operand_first <= op_first;
    operand_last <= op_last;
    operand_accumulator <= op_accumulator;
    operand_conjugate <= op_conjugate;
    operand_negate <= op_negate;
  end

  // multiply stage
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  logic               product_valid;
  logic               product_last;
  logic               product_accumulator;
  logic               flip_rr;
  logic               flip_ii;
  logic               flip_ri;
  logic               flip_ir;

  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
    product_valid <= operand_valid;
    product_last <= operand_last;
    product_accumulator <= operand_accumulator;
    flip_rr <= operand_negate && operand_valid;
    flip_ii <= (operand_negate ^ !operand_conjugate) && operand_valid;
    flip_ri <= operand_negate || !operand_valid;
    flip_ir <= (operand_negate ^ operand_conjugate) || !operand_valid;
  end

  // accumulate stage
  logic signed [39:0] accumulator_re [2];
  logic signed [39:0] accumulator_im [2];
  logic signed [39:0] term_rr;
  logic signed [39:0] term_ii;
  logic signed [39:0] term_ri;
  logic signed [39:0] term_ir;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;

  // The accumulator and both products are added as one carry-save step and
  // a parallel-prefix adder, because the default mapping of two chained
  // 40-bit adders is a ripple that misses the clock. The negations' carries
  // enter at bit 0 of the carry word and as the carry input.
  function automatic logic [39:0] prefix_add(input logic [39:0] a, input logic [39:0] b, input logic carry_in);
    logic [39:0] generated;
    logic [39:0] propagated;
    logic [39:0] generated_next;
    logic [39:0] propagated_next;
    generated = a & b;
    propagated = a ^ b;
    generated[0] = generated[0] | (propagated[0] & carry_in);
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
    return a ^ b ^ {generated[38:0], carry_in};
  endfunction

  function automatic logic [39:0] accumulate(input logic [39:0] base, input logic [39:0] first,
                                             input logic [39:0] second, input logic first_flip,
                                             input logic second_flip);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = base ^ first ^ second;
    carry = (base & first) | (base & second) | (first & second);
    return prefix_add(sum, {carry[38:0], first_flip}, second_flip);
  endfunction

  // signs of the four products, registered: conjugate flips ii and ir, negate flips all
  // An idle lane's signs are don't-care, and each takes a different value there, so that
  // synthesis keeps one register for each sign and lane instead of one for the whole array.
  assign term_rr = flip_rr ? ~40'(product_rr) : 40'(product_rr);
  assign term_ii = flip_ii ? ~40'(product_ii) : 40'(product_ii);
  assign term_ri = flip_ri ? ~40'(product_ri) : 40'(product_ri);
  assign term_ir = flip_ir ? ~40'(product_ir) : 40'(product_ir);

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

  assign next_re = accumulate(base_re, term_rr, term_ii, flip_rr, flip_ii);
  assign next_im = accumulate(base_im, term_ri, term_ir, flip_ri, flip_ir);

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
