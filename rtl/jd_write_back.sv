module jd_write_back (
  input  logic signed [39:0] value,
  input  logic signed [7:0]  shift,
  output logic [15:0]        result
);

  // right shifts round half up, left shifts are at most 16 places
  logic signed [56:0] widened;
  logic signed [56:0] rounded;
  logic signed [56:0] shifted;
  logic [5:0]         right;
  logic [4:0]         left;

  always_comb begin
    widened = 57'(value);
    right = 6'd0;
    left = 5'd0;
    if (shift > 8'sd0)
      right = (shift > 8'sd47) ? 6'd47 : 6'(shift);
    else if (shift < 8'sd0)
      left = (shift < -8'sd16) ? 5'd16 : 5'(-shift);
    if (right != 6'd0)
      rounded = widened + (57'sd1 <<< (right - 6'd1));
    else
      rounded = widened;
    shifted = (rounded >>> right) <<< left;
  end

  always_comb begin
    if (shifted > 57'sd32767)
      result = 16'h7fff;
    else if (shifted < -57'sd32768)
      result = 16'h8000;
    else
      result = shifted[15:0];
  end

endmodule
