module jd_pivot (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [39:0] in_d,
  input  logic        [39:0] floor_d,
  output logic               out_valid,
  output logic        [15:0] out_m,
  output logic signed [5:0]  out_e,
  output logic               out_dead
);
  localparam int LATENCY = 12;

  logic [LATENCY:1] valid;
  logic [LATENCY:1] stage_clk;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LATENCY-1:1], in_valid};
  end

  assign out_valid = valid[LATENCY];

  // each stage loads only behind a valid input
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_gate
    logic stage_enable;

    if (stage == 1) begin : g_first
      assign stage_enable = in_valid;
    end
    else begin : g_next
      assign stage_enable = valid[stage-1];
    end

    clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_enable),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // stage 1: floor compare and pair count
  logic        dead_1;
  logic [39:0] d_1;
  logic [4:0]  pairs_1;
  logic        below_floor;
  logic [4:0]  leading_pairs;

  assign below_floor = in_d[39] || ({1'b0, in_d[38:0]} <= floor_d);

  // the normalizing shift is even, so count leading all-zero bit pairs
  always_comb begin
    leading_pairs = 5'd19;
    for (int pair = 0; pair < 20; pair++) begin
      if (in_d[2*pair +: 2] != 2'b00)
        leading_pairs = 5'(19 - pair);
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    dead_1 <= below_floor;
    d_1 <= {1'b0, in_d[38:0]};
    pairs_1 <= leading_pairs;
  end

  // stage 2: normalize, u is the top 16 bits of x
  logic        dead_2;
  logic [4:0]  pairs_2;
  logic [15:0] u_2;
  logic [39:0] normalized;

  assign normalized = d_1 << {pairs_1, 1'b0};

  always_ff @(posedge stage_clk[2]) begin
    dead_2 <= dead_1;
    pairs_2 <= pairs_1;
    u_2 <= normalized[39:24];
  end

  // stage 3: table and the square of its entry
  logic        dead_3;
  logic [4:0]  pairs_3;
  logic [15:0] u_3;
  logic [15:0] y_3;
  logic [15:0] square_3;
  logic [15:0] table_value;
  logic [15:0] table_square [16:63];

  jd_pivot_table u_table (
    .index(u_2[15:10]),
    .value(table_value)
  );

  // constant after synthesis, so the first step needs no squaring multiplier
  for (genvar index = 16; index < 64; index++) begin : g_square
    logic [15:0] entry;
    logic [31:0] entry_square;

    jd_pivot_table u_entry (
      .index(6'(index)),
      .value(entry)
    );

    assign entry_square = entry * entry;
    assign table_square[index] = entry_square[29:14];
  end

  always_ff @(posedge stage_clk[3]) begin
    dead_3 <= dead_2;
    pairs_3 <= pairs_2;
    u_3 <= u_2;
    y_3 <= table_value;
    square_3 <= table_square[u_2[15:10]];
  end

  // newton steps, y = y * (49152 - p) / 2^15 with p = u * y2 / 2^16
  // Every table entry and every u keep p within 16384 - 512 .. 16384 + 511 in the first step and
  // 16384 - 16 .. 16384 + 15 in the second, so t = p - 16384 is the low bits of p read as signed, and
  // the update (y * 2^15 - y * t) / 2^15 needs only a short multiply.

  // stage 4: first p
  logic                dead_4;
  logic [4:0]          pairs_4;
  logic [15:0]         u_4;
  logic [15:0]         y_4;
  logic signed [10:0]  offset_4;
  logic [31:0]         first_product;

  assign first_product = u_3 * square_3;

  always_ff @(posedge stage_clk[4]) begin
    dead_4 <= dead_3;
    pairs_4 <= pairs_3;
    u_4 <= u_3;
    y_4 <= y_3;
    offset_4 <= first_product[26:16];
  end

  // stage 5: first update
  logic               dead_5;
  logic [4:0]         pairs_5;
  logic [15:0]        u_5;
  logic [15:0]        y_5;
  logic signed [32:0] first_update;

  assign first_update = signed'({1'b0, y_4, 15'd0}) - signed'({1'b0, y_4}) * offset_4;

  always_ff @(posedge stage_clk[5]) begin
    dead_5 <= dead_4;
    pairs_5 <= pairs_4;
    u_5 <= u_4;
    y_5 <= first_update[30:15];
  end

  // stage 6: second y2
  // y is now within 16384 .. 32767, so y * y / 2^14 = 16384 + 2w + w * w / 2^14 with w = y - 16384
  logic        dead_6;
  logic [4:0]  pairs_6;
  logic [15:0] u_6;
  logic [15:0] y_6;
  logic [15:0] square_6;
  logic [13:0] excess;
  logic [27:0] excess_square;

  assign excess = y_5[13:0];
  assign excess_square = excess * excess;

  always_ff @(posedge stage_clk[6]) begin
    dead_6 <= dead_5;
    pairs_6 <= pairs_5;
    u_6 <= u_5;
    y_6 <= y_5;
    square_6 <= 16'd16384 + {1'b0, excess, 1'b0} + {2'b00, excess_square[27:14]};
  end

  // stage 7: second p
  logic               dead_7;
  logic [4:0]         pairs_7;
  logic [15:0]        y_7;
  logic signed [4:0]  offset_7;
  logic [31:0]        second_product;

  assign second_product = u_6 * square_6;

  always_ff @(posedge stage_clk[7]) begin
    dead_7 <= dead_6;
    pairs_7 <= pairs_6;
    y_7 <= y_6;
    offset_7 <= second_product[20:16];
  end

  // stage 8: second update
  logic               dead_8;
  logic [4:0]         pairs_8;
  logic [15:0]        y_8;
  logic signed [32:0] second_update;

  assign second_update = signed'({1'b0, y_7, 15'd0}) - signed'({1'b0, y_7}) * offset_7;

  always_ff @(posedge stage_clk[8]) begin
    dead_8 <= dead_7;
    pairs_8 <= pairs_7;
    y_8 <= second_update[30:15];
  end

  // stages 9 to 11: delay to the fixed latency
  logic        dead_9;
  logic        dead_10;
  logic        dead_11;
  logic [4:0]  pairs_9;
  logic [4:0]  pairs_10;
  logic [4:0]  pairs_11;
  logic [15:0] y_9;
  logic [15:0] y_10;
  logic [15:0] y_11;

  always_ff @(posedge stage_clk[9]) begin
    dead_9 <= dead_8;
    pairs_9 <= pairs_8;
    y_9 <= y_8;
  end

  always_ff @(posedge stage_clk[10]) begin
    dead_10 <= dead_9;
    pairs_10 <= pairs_9;
    y_10 <= y_9;
  end

  always_ff @(posedge stage_clk[11]) begin
    dead_11 <= dead_10;
    pairs_11 <= pairs_10;
    y_11 <= y_10;
  end

  // stage 12: clamp and exponent, e = h / 2 - 2 = pairs - 6
  always_ff @(posedge stage_clk[LATENCY]) begin
    out_dead <= dead_11;
    if (dead_11) begin
      out_m <= 16'd0;
      out_e <= 6'sd0;
    end
    else begin
      out_m <= y_11[15] ? 16'd32767 : y_11;
      out_e <= 6'({1'b0, pairs_11} - 6'd6);
    end
  end
endmodule
