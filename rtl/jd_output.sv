module jd_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic signed [7:0] shift,
  input  logic              push_valid,
  input  logic [31:0]       push_data,
  input  logic [3:0]        push_code,
  input  logic              push_last,
  output logic [3:0]        free,
  output logic              sym_valid,
  input  logic              sym_ready,
  output logic [31:0]       sym_data,
  output logic [3:0]        sym_code,
  output logic              sym_last
);
  localparam int DEPTH = 8;

  // shifts beyond 16 either way give the same result as 16
  logic signed [5:0] shift_clamped;

  always_ff @(posedge clk) begin
    if (shift > 8'sd16)
      shift_clamped <= 6'sd16;
    else if (shift < -8'sd16)
      shift_clamped <= -6'sd16;
    else
      shift_clamped <= 6'(shift);
  end

  // input register
  logic        input_valid;
  logic        input_clk;
  logic [31:0] input_data;
  logic [3:0]  input_code;
  logic        input_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= push_valid && !clear;
  end

  clock_gate u_input_gate (
    .clk      (clk),
    .enable   (push_valid),
    .scan_en  (scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= push_data;
    input_code <= push_code;
    input_last <= push_last;
  end

  // write-back scaling of I and Q
  logic [31:0] scaled;

  for (genvar part = 0; part < 2; part++) begin : g_scale
    logic signed [15:0] value;
    logic signed [32:0] widened;
    logic signed [32:0] rounding;
    logic signed [32:0] shifted;
    logic [5:0]         right_shift;

    assign value = input_data[16*part +: 16];
    assign right_shift = 6'(7'sd16 + 7'(shift_clamped));
    assign rounding = shift_clamped > 6'sd0 ? 33'sd1 <<< (right_shift - 6'd1) : 33'sd0;
    assign widened = (33'(value) <<< 16) + rounding;
    assign shifted = widened >>> right_shift;

    always_comb begin
      if (shifted > 33'sd32767)
        scaled[16*part +: 16] = 16'h7fff;
      else if (shifted < -33'sd32768)
        scaled[16*part +: 16] = 16'h8000;
      else
        scaled[16*part +: 16] = shifted[15:0];
    end
  end

  // fifo storage
  wire  [36:0] entry [0:DEPTH-1];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        load;
  logic        pop;
  logic [3:0]  count_next;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [36:0] entry_value;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (input_valid && write_pointer == 3'(slot)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= {input_last, input_code, scaled};
    end

    assign entry[slot] = entry_value;
  end

  assign load = !sym_valid || sym_ready;
  assign pop = load && count != 4'd0;
  assign count_next = count + 4'(input_valid) - 4'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      free <= 4'(DEPTH);
    end
    else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      free <= 4'(DEPTH);
    end
    else begin
      if (input_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count_next;
      free <= 4'(DEPTH) - count_next - 4'(push_valid);
    end
  end

  // symbol port registers
  logic port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sym_valid <= 1'b0;
    else if (clear)
      sym_valid <= 1'b0;
    else if (load)
      sym_valid <= count != 4'd0;
  end

  clock_gate u_port_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  // the port's control bits are known from reset on
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n)
      {sym_last, sym_code} <= 5'd0;
    else
      {sym_last, sym_code} <= entry[read_pointer][36:32];
  end

  always_ff @(posedge port_clk) begin
    sym_data <= entry[read_pointer][31:0];
  end
endmodule
