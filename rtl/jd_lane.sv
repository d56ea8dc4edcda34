module jd_lane (
  input  logic               clk,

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

  // accumulator results
  input  logic signed [7:0]  wb_shift,
  output logic               dump_valid,
  output logic               dump_accumulator,
  output logic signed [39:0] dump_re,
  output logic signed [39:0] dump_im,
  output logic               word_valid,
  output logic               word_accumulator,
  output logic [31:0]        word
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

  always_ff @(posedge clk) begin
    if (load_valid)
      registers[load_index] <= load_value;
    if (result_write)
      registers[result_index] <= result_data;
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
  logic               product_first;
  logic               product_last;
  logic               product_accumulator;
  logic               product_conjugate;
  logic               product_negate;

  always_ff @(posedge clk) begin
    product_rr <= a_re * b_re;
    product_ii <= a_im * b_im;
    product_ri <= a_re * b_im;
    product_ir <= a_im * b_re;
    product_valid <= operand_valid;
    product_first <= operand_first;
    product_last <= operand_last;
    product_accumulator <= operand_accumulator;
    product_conjugate <= operand_conjugate;
    product_negate <= operand_negate;
  end

  // accumulate stage
  logic signed [39:0] accumulator_re [2];
  logic signed [39:0] accumulator_im [2];
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;

  always_comb begin
    if (product_conjugate) begin
      sum_re = 40'(product_rr) + 40'(product_ii);
      sum_im = 40'(product_ri) - 40'(product_ir);
    end
    else begin
      sum_re = 40'(product_rr) - 40'(product_ii);
      sum_im = 40'(product_ri) + 40'(product_ir);
    end
  end

  assign term_re = product_negate ? -sum_re : sum_re;
  assign term_im = product_negate ? -sum_im : sum_im;
  assign base_re = product_first ? 40'sd0 : accumulator_re[product_accumulator];
  assign base_im = product_first ? 40'sd0 : accumulator_im[product_accumulator];
  assign next_re = base_re + term_re;
  assign next_im = base_im + term_im;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator_re[product_accumulator] <= next_re;
      accumulator_im[product_accumulator] <= next_im;
    end
  end

  // dump
  always_ff @(posedge clk) begin
    dump_valid <= product_valid && product_last;
    if (product_valid && product_last) begin
      dump_accumulator <= product_accumulator;
      dump_re <= next_re;
      dump_im <= next_im;
    end
  end

  // write-back of the dump
  logic [15:0] word_re;
  logic [15:0] word_im;

  jd_write_back u_write_back_re (
    .value (dump_re),
    .shift (wb_shift),
    .result(word_re)
  );

  jd_write_back u_write_back_im (
    .value (dump_im),
    .shift (wb_shift),
    .result(word_im)
  );

  always_ff @(posedge clk) begin
    word_valid <= dump_valid;
    word_accumulator <= dump_accumulator;
    word <= {word_im, word_re};
  end

endmodule
