module jd_write_back (
  input  logic signed [39:0] value,
  input  logic [5:0]         amount,
  output logic [15:0]        result
);

  // WB(x, s) as one right shift: t = x * 2^(1-s), rounded down, is
  // (x << 17) >>> (s + 16) with s clamped to -16..47, and the result is
  // (t + 1) / 2 rounded down, saturated to 16 bits. The caller forms the
  // amount s + 16 ahead of the value.
  logic signed [56:0] shifted;
  logic               above;
  logic               below;

  always_comb begin
    shifted = $signed({value, 17'd0}) >>> amount;
    above = !shifted[56] && (|shifted[55:16] || &shifted[15:0]);
    below = shifted[56] && !(&shifted[55:16]) && !(&shifted[55:17] && !shifted[16] && &shifted[15:0]);
    if (above)
      result = 16'h7fff;
    else if (below)
      result = 16'h8000;
    else
      result = shifted[16:1] + {15'd0, shifted[0]};
  end

endmodule
