module jd_loader_tb;
  localparam int SLOT_WORDS = 1 + 1024 + 368;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [9:0]  base1 = '0;
  logic [9:0]  base2 = '0;
  logic [9:0]  bb_addr;
  logic        bb_rd;
  logic [23:0] bb_rdata = '0;
  logic        cb_we;
  logic        cb_field;
  logic [7:0]  cb_addr;
  logic [63:0] cb_wdata;
  logic        done;
  logic [11:0] chip_max;

  always #5 clk = ~clk;

  jd_loader dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .base1   (base1),
    .base2   (base2),
    .bb_addr (bb_addr),
    .bb_rd   (bb_rd),
    .bb_rdata(bb_rdata),
    .cb_we   (cb_we),
    .cb_field(cb_field),
    .cb_addr (cb_addr),
    .cb_wdata(cb_wdata),
    .done    (done),
    .chip_max(chip_max)
  );

  logic [63:0] words [0:20000];
  logic [23:0] memory [0:1023];
  int          slot_base = 1;
  logic [9:0]  field1_base = '0;
  logic [9:0]  field2_base = '0;
  int          errors = 0;
  int          reads = 0;
  int          writes = 0;
  int          done_count = 0;
  bit          checking = 1'b0;

  // burst buffer: the chip at an address launched at edge n is driven after edge n+1 and sampled at n+2
  logic        read_seen = 1'b0;
  logic [9:0]  address_seen = '0;

  always @(negedge clk) begin
    bb_rdata <= read_seen ? memory[address_seen] : 24'($urandom);
    read_seen <= bb_rd;
    address_seen <= bb_addr;
  end

  // read order and chip words
  always @(negedge clk) begin
    if (!rst_n && bb_rd) begin
      errors++;
      $display("ERROR bb_rd high in reset");
    end
    if (checking && bb_rd) begin
      automatic int field = reads / 367;
      automatic int chip = reads % 367;
      automatic logic [9:0] expected = 10'((field == 0 ? field1_base : field2_base) + 10'(chip));
      if (reads >= 734 || bb_addr !== expected) begin
        errors++;
        if (errors < 20)
          $display("ERROR read %0d: address %0d expected %0d", reads, bb_addr, expected);
      end
      reads++;
    end
    if (checking && cb_we) begin
      automatic logic [63:0] expected = words[slot_base + 1025 + writes];
      if (writes >= 368 || cb_field !== 1'(writes / 184) || cb_addr !== 8'(writes % 184) || cb_wdata !== expected) begin
        errors++;
        if (errors < 20)
          $display("ERROR write %0d: field %0d address %0d data %h expected %h", writes, cb_field, cb_addr, cb_wdata,
                   expected);
      end
      writes++;
    end
    if (checking && done) begin
      done_count++;
      if (writes != 368 || chip_max !== words[slot_base][31:20]) begin
        errors++;
        $display("ERROR done after %0d writes, chip_max %0d expected %0d", writes, chip_max, words[slot_base][31:20]);
      end
    end
  end

  task automatic run_slot(input int base, input int abort_after);
    slot_base = base;
    for (int address = 0; address < 1024; address++)
      memory[address] = words[base + 1 + address][23:0];
    base1 = words[base][9:0];
    base2 = words[base][19:10];
    field1_base = base1;
    field2_base = base2;
    reads = 0;
    writes = 0;
    done_count = 0;
    checking = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    base1 = 'x;
    base2 = 'x;
    if (abort_after > 0) begin
      // reset in mid-traffic, then the next slot must run from the start
      repeat (abort_after) @(negedge clk);
      #2 rst_n = 1'b0;
      #1 if (bb_rd !== 1'b0 || cb_we !== 1'b0) begin
        errors++;
        $display("ERROR bb_rd or cb_we high in reset");
      end
      checking = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
    end
    else begin
      repeat (800) @(negedge clk);
      if (reads != 734 || writes != 368 || done_count != 1) begin
        errors++;
        $display("ERROR slot: %0d reads, %0d writes, %0d done", reads, writes, done_count);
      end
      checking = 1'b0;
      repeat ($urandom_range(0, 5)) @(negedge clk);
    end
  endtask

  initial begin
    int slots;
    $readmemh("build/units/vectors/loader.hex", words);
    slots = int'(words[0]) / SLOT_WORDS;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int slot = 0; slot < slots; slot++)
      run_slot(1 + slot * SLOT_WORDS, 0);
    run_slot(1, 300);
    run_slot(1 + SLOT_WORDS, 0);
    run_slot(1, 2);
    run_slot(1 + 2 * SLOT_WORDS, 0);
    $display("jd_loader: %0d slots and 2 resets in mid-traffic, %0d errors", slots + 2, errors);
    if (errors == 0 && slots > 0)
      $display("PASS jd_loader");
    else
      $display("FAIL jd_loader");
    $finish;
  end
endmodule
