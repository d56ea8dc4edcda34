module jd_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [9:0]  base1,
  input  logic [9:0]  base2,
  output logic [9:0]  bb_addr,
  output logic        bb_rd,
  input  logic [23:0] bb_rdata,
  output logic        cb_we,
  output logic        cb_field,
  output logic [7:0]  cb_addr,
  output logic [63:0] cb_wdata,
  output logic        done,
  output logic [11:0] chip_max
);
  localparam logic [8:0] LAST_CHIP = 9'd366;

  // read issue
  logic       issuing;
  logic       issue_field;
  logic [8:0] issue_chip;
  logic [9:0] field2_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      bb_rd <= 1'b0;
    end
    else if (start) begin
      issuing <= 1'b1;
      bb_rd <= 1'b1;
    end
    else if (issuing) begin
      if (issue_chip == LAST_CHIP && issue_field) begin
        issuing <= 1'b0;
        bb_rd <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_field <= 1'b0;
      issue_chip <= 9'd0;
      field2_base <= base2;
    end
    else if (issuing) begin
      if (issue_chip == LAST_CHIP) begin
        issue_field <= 1'b1;
        issue_chip <= 9'd0;
      end
      else begin
        issue_chip <= issue_chip + 9'd1;
      end
    end
  end

  // the port address is known from reset on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bb_addr <= 10'd0;
    else if (start)
      bb_addr <= base1;
    else if (issuing) begin
      if (issue_chip == LAST_CHIP)
        bb_addr <= field2_base;
      else
        bb_addr <= bb_addr + 10'd1;
    end
  end

  // read return, two cycles after the address
  logic        return_wait;
  logic        return_valid;
  logic        return_clk;
  logic [23:0] return_chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_wait <= 1'b0;
      return_valid <= 1'b0;
    end
    else begin
      return_wait <= bb_rd;
      return_valid <= return_wait;
    end
  end

  clock_gate u_return_gate (
    .clk      (clk),
    .enable   (return_wait),
    .scan_en  (scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_chip <= bb_rdata;
  end

  // chip packing, even chip in the low half
  logic        write_field;
  logic [8:0]  write_chip;
  logic        write_last;
  logic [31:0] chip_extended;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] word_low;
  logic [31:0] word_high;

  assign write_last = write_chip == LAST_CHIP;
  assign chip_extended = {{4{return_chip[23]}}, return_chip[23:12], {4{return_chip[11]}}, return_chip[11:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      write_field <= 1'b0;
      write_chip <= 9'd0;
    end
    else if (return_valid) begin
      if (write_last) begin
        write_field <= 1'b1;
        write_chip <= 9'd0;
      end
      else begin
        write_chip <= write_chip + 9'd1;
      end
    end
  end

  clock_gate u_low_gate (
    .clk      (clk),
    .enable   (return_valid && !write_chip[0]),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk      (clk),
    .enable   (return_valid),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    word_low <= chip_extended;
    cb_addr <= write_chip[8:1];
    cb_field <= write_field;
  end

  // chip 367 does not exist, so the last word of a field has a zero high half
  always_ff @(posedge high_clk) begin
    word_high <= write_chip[0] ? chip_extended : 32'd0;
  end

  assign cb_wdata = {word_high, word_low};

  logic final_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_we <= 1'b0;
      final_write <= 1'b0;
      done <= 1'b0;
    end
    else begin
      cb_we <= return_valid && (write_chip[0] || write_last);
      final_write <= return_valid && write_last && write_field;
      done <= final_write;
    end
  end

  // largest chip magnitude
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [11:0] magnitude;
  logic        magnitude_valid;

  assign magnitude_i = return_chip[11] ? 12'(-return_chip[11:0]) : return_chip[11:0];
  assign magnitude_q = return_chip[23] ? 12'(-return_chip[23:12]) : return_chip[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      magnitude_valid <= 1'b0;
    else
      magnitude_valid <= return_valid;
  end

  always_ff @(posedge clk) begin
    if (return_valid)
      magnitude <= magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
  end

  always_ff @(posedge clk) begin
    if (start)
      chip_max <= 12'd0;
    else if (magnitude_valid && magnitude > chip_max)
      chip_max <= magnitude;
  end
endmodule
