`timescale 1ns/1ps

module camrose_jd_tb;

  localparam int FIELD_CHIPS = 367;
  localparam int SLOT_READS = 2 * FIELD_CHIPS;
  localparam int MAX_SYMBOLS = 704;
  localparam int RESPONSE_WORDS = 512;
  localparam int CYCLE_BUDGET = 60000;
  localparam real CTL_PERIOD_NS = 15.384;
  localparam real RESET_NS = 62.0;
  localparam int ZERO_SLOT_SPREAD = 8;
  localparam logic [31:0] ID_VALUE = 32'h4A44_0100;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h05;
  localparam logic [7:0] REG_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_FIELD_BASE = 8'h07;
  localparam logic [7:0] REG_OUT_SCALE = 8'h08;
  localparam logic [7:0] REG_RESPONSE_POINTER = 8'h09;
  localparam logic [7:0] REG_RESPONSE_DATA = 8'h0A;
  localparam logic [7:0] REG_SLOT_CYCLES = 8'h0B;

  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_ABORTED = 32'h4;
  localparam logic [31:0] ERROR_START_BUSY = 32'h1;
  localparam logic [31:0] ERROR_RESPONSE_BUSY = 32'h2;
  localparam logic [31:0] ERROR_JD_RESET = 32'h4;
  localparam logic [31:0] ERROR_BAD_ACCESS = 32'h8;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ABORT = 32'h2;
  localparam logic [31:0] IRQ_ERROR = 32'h4;

  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_0400;
  localparam logic [31:0] RESET_FIELD_BASE = 32'h01F0_0000;
  localparam logic [31:0] RESET_OUT_SCALE = 32'h0000_0010;
  localparam logic [31:0] SWEEP_FIELD_BASE = 32'h02C5_0137;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STALLS = 3;
  localparam int READY_HOLD_LAST = 4;

  // ports
  logic clk_jd;
  logic rst_jd_n;
  logic clk_ctl;
  logic rst_ctl_n;
  logic [9:0] bb_addr;
  logic bb_rd;
  logic [23:0] bb_rdata;
  logic sym_valid;
  logic sym_ready;
  logic [31:0] sym_data;
  logic [3:0] sym_code;
  logic sym_last;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  camrose_jd dut (
    .clk_jd(clk_jd),
    .rst_jd_n(rst_jd_n),
    .clk_ctl(clk_ctl),
    .rst_ctl_n(rst_ctl_n),
    .bb_addr(bb_addr),
    .bb_rd(bb_rd),
    .bb_rdata(bb_rdata),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_code(sym_code),
    .sym_last(sym_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // options and random numbers
  string test_name;
  int unsigned seed;
  real jd_period_ns;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value % 32'(limit));
  endfunction

  // failure and progress
  bit failed;

  string step;

  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s%s (time %0t ps, clk_jd cycle %0d)", test_name, step, message, $time, jd_cycle);
    failed = 1;
    $finish;
  endfunction

  function automatic void covered(string what);
    if (!failed)
      $display("COVERED %s: %s", test_name, what);
  endfunction

  // clocks
  real jd_high_ns;
  real jd_low_ns;
  real ctl_high_ns;
  real ctl_low_ns;
  longint jd_cycle;
  longint ctl_cycle;
  real jd_origin_ns;
  real jd_step_ns;
  real ctl_origin_ns;
  real ctl_step_ns;
  bit jd_reset_at_edge;
  bit ctl_reset_at_edge;
  bit request_at_edge;
  event jd_tick;
  event ctl_tick;

  // inputs change and outputs are sampled at each falling edge. A separate sample point would cost another evaluation of the design every cycle.
  task automatic run_jd_clock(real phase_ns);
    #(phase_ns);
    forever begin
      clk_jd = 1'b1;
      jd_cycle++;
      jd_reset_at_edge = rst_jd_n;
      #(jd_high_ns);
      clk_jd = 1'b0;
      jd_sample();
      ->jd_tick;
      #(jd_low_ns);
    end
  endtask

  task automatic run_ctl_clock(real phase_ns);
    #(phase_ns);
    forever begin
      clk_ctl = 1'b1;
      ctl_cycle++;
      ctl_reset_at_edge = rst_ctl_n;
      request_at_edge = reg_req;
      #(ctl_high_ns);
      clk_ctl = 1'b0;
      ctl_sample();
      ->ctl_tick;
      #(ctl_low_ns);
    end
  endtask

  function automatic real jd_edge_time(longint number);
    return jd_origin_ns + real'(number - 1) * jd_step_ns;
  endfunction

  function automatic longint jd_edge_after(real moment);
    longint number;
    number = longint'($floor((moment - jd_origin_ns) / jd_step_ns)) + 1;
    while (jd_edge_time(number) <= moment)
      number++;
    return number;
  endfunction

  function automatic real ctl_edge_time(longint number);
    return ctl_origin_ns + real'(number - 1) * ctl_step_ns;
  endfunction

  function automatic longint ctl_edge_after(real moment);
    longint number;
    number = longint'($floor((moment - ctl_origin_ns) / ctl_step_ns)) + 1;
    while (ctl_edge_time(number) <= moment)
      number++;
    return number;
  endfunction

  // case files
  string case_name;
  logic [31:0] case_registers [0:2];
  logic [31:0] case_responses [0:RESPONSE_WORDS-1];
  logic [24:0] case_chips [0:1023];
  logic [31:0] case_status_words [0:0];
  logic [37:0] case_symbols [0:MAX_SYMBOLS];
  logic [31:0] case_status;
  int case_symbol_count;
  bit case_data_known;

  // a missing or short file leaves the marker in the last word
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_registers[2] = '1;
    case_responses[RESPONSE_WORDS - 1] = '1;
    case_chips[1023] = '1;
    case_status_words[0] = '1;
    for (int i = 0; i <= MAX_SYMBOLS; i++)
      case_symbols[i] = '1;
    $readmemh({folder, "registers.hex"}, case_registers);
    $readmemh({folder, "responses.hex"}, case_responses);
    $readmemh({folder, "chips.hex"}, case_chips);
    $readmemh({folder, "status.hex"}, case_status_words);
    $readmemh({folder, "symbols.hex"}, case_symbols);
    case_name = name;
    case_status = case_status_words[0];
    case_symbol_count = int'(case_symbols[0]);
    case_data_known = 1'b1;
    if (case_registers[2] == '1 || case_responses[RESPONSE_WORDS - 1] == '1 || case_chips[1023][24]
        || case_status == '1 || case_symbols[0] > MAX_SYMBOLS
        || (case_symbol_count > 0 && case_symbols[case_symbol_count][37]))
      fail($sformatf("case %s: a file in %s is missing or short", name, folder));
  endtask

  // all responses zero: the slot ends with no survivor and no symbol
  task automatic load_zero_case(logic [31:0] field_base);
    case_name = "zero";
    case_registers[0] = RESET_THRESHOLD;
    case_registers[1] = field_base;
    case_registers[2] = RESET_OUT_SCALE;
    for (int i = 0; i < RESPONSE_WORDS; i++)
      case_responses[i] = '0;
    for (int i = 0; i < 1024; i++)
      case_chips[i] = 25'(random_word() & 32'hFF_FFFF);
    case_status = STATUS_DONE;
    case_symbol_count = 0;
    case_data_known = 1'b1;
  endtask

  // codes 0 and 7 on one path at a chip SNR of 30 dB. THRESHOLD 0 keeps both, so the refactor and solve 2 are skipped and the slot is short.
  localparam int PATH_DELAY = 5;
  localparam logic [15:0] SCRAMBLE_SIGNS = 16'b1001_1101_0110_0010;
  localparam real CHIP_SNR = 1000.0;

  task automatic load_two_code_case();
    real tap [0:1][0:31][0:1];
    real chip [0:2*FIELD_CHIPS-1][0:1];
    real data [0:1];
    real power;
    real peak;
    real sigma;
    real radius;
    real angle;
    int code_index;
    int field;
    int symbol;
    int n;
    int sign;
    logic [1:0] draw;
    logic [9:0] address;
    logic [11:0] chip_part [0:1];
    case_name = "two_code";
    case_registers[0] = 32'd0;
    case_registers[1] = RESET_FIELD_BASE;
    case_registers[2] = RESET_OUT_SCALE;

    // every loop is flat and longer than 64 passes, because Verilator unrolls shorter ones and the build then takes ten times as long

    // Walsh code times the scrambling signs and j^n, through one path of gain 0.6 + 0.8j scaled to a peak of 31,000
    for (int i = 0; i < RESPONSE_WORDS; i++) begin
      case_responses[i] = '0;
      if (i / 32 != 0 && i / 32 != 7)
        continue;
      code_index = i / 32 == 0 ? 0 : 1;
      n = i % 32 - PATH_DELAY;
      tap[code_index][i % 32][0] = 0.0;
      tap[code_index][i % 32][1] = 0.0;
      if (n < 0 || n >= 16)
        continue;
      sign = (($countones((i / 32) & n) % 2 == 1) != SCRAMBLE_SIGNS[n]) ? -1 : 1;
      if (n % 4 >= 2)
        sign = -sign;
      if (n % 2 == 0) begin
        tap[code_index][i % 32][0] = 23250.0 * sign;
        tap[code_index][i % 32][1] = 31000.0 * sign;
      end else begin
        tap[code_index][i % 32][0] = -31000.0 * sign;
        tap[code_index][i % 32][1] = 23250.0 * sign;
      end
      case_responses[i] = {16'(int'(tap[code_index][i % 32][1])), 16'(int'(tap[code_index][i % 32][0]))};
    end

    // QPSK symbols of both codes in both fields, then noise and the scale to a peak of 1,900
    for (int i = 0; i < 2 * FIELD_CHIPS; i++) begin
      chip[i][0] = 0.0;
      chip[i][1] = 0.0;
    end
    for (int i = 0; i < 2 * 2 * 22 * 31; i++) begin
      n = i % 31;
      symbol = (i / 31) % 22;
      code_index = (i / (31 * 22)) % 2;
      field = i / (31 * 22 * 2);
      if (n == 0) begin
        draw = 2'(random_below(4));
        data[0] = draw[0] ? -1.0 : 1.0;
        data[1] = draw[1] ? -1.0 : 1.0;
      end
      chip[FIELD_CHIPS * field + 16 * symbol + n][0] += data[0] * tap[code_index][n][0] - data[1] * tap[code_index][n][1];
      chip[FIELD_CHIPS * field + 16 * symbol + n][1] += data[0] * tap[code_index][n][1] + data[1] * tap[code_index][n][0];
    end
    power = 0.0;
    for (int i = 0; i < 2 * FIELD_CHIPS; i++)
      power += chip[i][0] * chip[i][0] + chip[i][1] * chip[i][1];
    sigma = $sqrt(power / (2.0 * FIELD_CHIPS) / CHIP_SNR / 2.0);
    peak = 0.0;
    for (int i = 0; i < 2 * FIELD_CHIPS; i++) begin
      radius = sigma * $sqrt(-2.0 * $ln((real'(random_below(1 << 24)) + 1.0) / 16777216.0));
      angle = 6.283185307179586 * real'(random_below(1 << 24)) / 16777216.0;
      chip[i][0] += radius * $cos(angle);
      chip[i][1] += radius * $sin(angle);
      peak = chip[i][0] > peak ? chip[i][0] : (-chip[i][0] > peak ? -chip[i][0] : peak);
      peak = chip[i][1] > peak ? chip[i][1] : (-chip[i][1] > peak ? -chip[i][1] : peak);
    end
    for (int i = 0; i < 1024; i++)
      case_chips[i] = '0;
    for (int i = 0; i < 2 * FIELD_CHIPS; i++) begin
      address = (i < FIELD_CHIPS ? case_registers[1][9:0] : case_registers[1][25:16]) + 10'(i % FIELD_CHIPS);
      chip_part[0] = 12'(int'(chip[i][0] * 1900.0 / peak));
      chip_part[1] = 12'(int'(chip[i][1] * 1900.0 / peak));
      case_chips[address] = {1'b0, chip_part[1], chip_part[0]};
    end

    // 44 symbols a code in code order, their data not predicted here
    case_status = 32'h0081_0022;
    case_symbol_count = 88;
    case_data_known = 1'b0;
    for (int i = 0; i < case_symbol_count; i++)
      case_symbols[i + 1] = {1'b0, i == case_symbol_count - 1, i < 44 ? 4'd0 : 4'd7, 32'd0};
  endtask

  // burst buffer holds the case chips moved up by shift addresses
  logic [23:0] buffer [0:1023];

  task automatic fill_buffer(int shift);
    for (int i = 0; i < 1024; i++)
      buffer[(i + shift) % 1024] = case_chips[i][23:0];
  endtask

  // slot tracker
  bit slot_open;
  bit slot_aborted;
  string slot_case;
  logic [9:0] slot_base [0:1];
  int read_count;
  longint first_read_cycle;
  realtime first_read_time;
  longint last_read_cycle;
  logic [36:0] slot_symbols [0:MAX_SYMBOLS-1];
  bit slot_data_known;
  logic [36:0] slot_received [0:MAX_SYMBOLS-1];
  int symbol_total;
  int symbol_index;
  longint first_symbol_cycle;
  longint last_symbol_cycle;
  longint last_symbol_ctl;
  longint start_raise_cycle;
  longint start_ack_cycle;

  task automatic open_slot(logic [31:0] field_base);
    slot_open = 1'b1;
    slot_aborted = 1'b0;
    slot_case = case_name;
    slot_base[0] = field_base[9:0];
    slot_base[1] = field_base[25:16];
    read_count = 0;
    symbol_index = 0;
    symbol_total = case_symbol_count;
    slot_data_known = case_data_known;
    for (int i = 0; i < case_symbol_count; i++)
      slot_symbols[i] = case_symbols[i + 1][36:0];
    first_read_cycle = 0;
    first_read_time = 0;
    last_read_cycle = 0;
    first_symbol_cycle = 0;
    last_symbol_cycle = 0;
  endtask

  // golden trace of the workload: one word a transaction, cycles counted from the slot's first read
  localparam int TRACE_WORDS = SLOT_READS + MAX_SYMBOLS + 2;
  localparam logic [3:0] TRACE_READ = 4'd1;
  localparam logic [3:0] TRACE_SYMBOL = 4'd2;
  localparam logic [3:0] TRACE_END = 4'd3;
  bit trace_on;
  bit trace_record;
  bit eco_revision;
  int trace_slot;
  int trace_index;
  int trace_length;
  logic [63:0] golden [0:TRACE_WORDS-1];

  // word 0 is the count, and the slot's end is the last word, so a short file cannot pass
  task automatic load_golden(int slot);
    string file;
    file = $sformatf("tests/cases/golden/workload%0d.hex", slot);
    for (int i = 0; i < TRACE_WORDS; i++)
      golden[i] = '1;
    $readmemh(file, golden);
    trace_length = golden[0] < 64'(TRACE_WORDS) ? int'(golden[0]) : 0;
    if (trace_length < 2 || golden[trace_length] === '1 || golden[trace_length][63:60] !== TRACE_END)
      fail($sformatf("golden trace %s is missing or short", file));
  endtask

  function automatic string describe_trace(logic [63:0] word);
    case (word[63:60])
      TRACE_READ: return $sformatf("cycle %0d read address %03h", word[59:40], word[9:0]);
      TRACE_SYMBOL: return $sformatf("cycle %0d data %08h code %0d last %0d", word[59:40], word[31:0], word[35:32], word[36]);
      TRACE_END: return $sformatf("end SLOT_CYCLES %0d STATUS %08h", word[59:40], word[31:0]);
      default: return $sformatf("unknown word %016h", word);
    endcase
  endfunction

  function automatic void trace(logic [3:0] kind, longint cycle, logic [4:0] tag, logic [31:0] data);
    logic [63:0] word;
    if (!trace_on)
      return;
    word = {kind, 20'(cycle), 3'd0, tag, data};
    $display("TRACE slot %0d index %0d %s word %016h", trace_slot, trace_index, describe_trace(word), word);
    if (!trace_record) begin
      if (trace_index >= trace_length)
        fail($sformatf("slot %0d transaction %0d (%s) is past the end of the golden trace", trace_slot, trace_index, describe_trace(word)));
      else if (word !== golden[trace_index + 1])
        fail($sformatf("slot %0d transaction %0d differs from the golden trace: expected %s, got %s",
                       trace_slot, trace_index, describe_trace(golden[trace_index + 1]), describe_trace(word)));
    end
    trace_index++;
  endfunction

  function automatic void check_read(logic [9:0] address);
    logic [9:0] expected;
    int field;
    if (!slot_open) begin
      fail($sformatf("bb_rd with address %03h while no slot is running", address));
      return;
    end
    if (read_count >= SLOT_READS) begin
      fail($sformatf("case %s: read of address %03h after all %0d reads of the slot", slot_case, address, SLOT_READS));
      return;
    end
    field = read_count / FIELD_CHIPS;
    expected = slot_base[field] + 10'(read_count % FIELD_CHIPS);
    if (address !== expected)
      fail($sformatf("case %s: read %0d (field %0d, chip %0d) expected address %03h, got %03h",
                     slot_case, read_count, field + 1, read_count % FIELD_CHIPS, expected, address));
    if (read_count == 0) begin
      first_read_cycle = jd_cycle;
      first_read_time = $realtime;
    end
    last_read_cycle = jd_cycle;
    trace(TRACE_READ, jd_cycle - first_read_cycle, 5'd0, {22'd0, address});
    read_count++;
  endfunction

  function automatic void take_symbol(logic [36:0] word);
    logic [36:0] expected;
    if (!slot_open || symbol_index >= symbol_total) begin
      fail($sformatf("symbol code %0d data %08h transferred with no symbol due", word[35:32], word[31:0]));
      return;
    end
    expected = slot_symbols[symbol_index];
    if (!slot_data_known)
      expected[31:0] = word[31:0];
    if (word !== expected)
      fail($sformatf("case %s symbol %0d of %0d: expected code %0d data %08h last %0d, got code %0d data %08h last %0d",
                     slot_case, symbol_index, symbol_total, expected[35:32], expected[31:0], expected[36],
                     word[35:32], word[31:0], word[36]));
    if (symbol_index == 0)
      first_symbol_cycle = jd_cycle;
    last_symbol_cycle = jd_cycle;
    last_symbol_ctl = ctl_cycle;
    trace(TRACE_SYMBOL, jd_cycle - first_read_cycle, word[36:32], word[31:0]);
    slot_received[symbol_index] = word;
    symbol_index++;
  endfunction

  // symbol sink back-pressure
  int ready_mode;
  int ready_percent;
  int stall_left;
  int burst_left;
  int stall_min;
  int stall_max;
  longint ready_from_cycle;

  function automatic bit next_ready(bit valid);
    logic [31:0] value;
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return random_below(100) < ready_percent;
      READY_HOLD_LAST: return !valid || sym_last !== 1'b1 || jd_cycle + 1 >= ready_from_cycle;
      default: begin
        value = random_word();
        if (!valid)
          return value[7];
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        burst_left = 5 + random_below(40);
        stall_left = stall_min + random_below(stall_max - stall_min + 1);
        return 1'b0;
      end
    endcase
  endfunction

  // clk_jd side: burst buffer and symbol sink
  bit read_pending;
  logic [9:0] read_pending_address;
  bit transfer_pending;
  bit hold_pending;
  logic [36:0] port_word;
  bit idle_since_reset;

  function automatic void jd_sample();
    bit in_reset;
    logic [36:0] word;
    logic [31:0] noise;
    in_reset = !rst_jd_n || !jd_reset_at_edge;
    word = {sym_last, sym_code, sym_data};

    // transfer at the edge just passed, or the hold rule
    if (transfer_pending && jd_reset_at_edge)
      take_symbol(port_word);
    if (hold_pending && jd_reset_at_edge && rst_jd_n) begin
      if (sym_valid !== 1'b1)
        fail($sformatf("case %s symbol %0d: sym_valid fell while sym_ready was low", slot_case, symbol_index));
      else if (word !== port_word)
        fail($sformatf("case %s symbol %0d: symbol changed while sym_ready was low, code %0d data %08h last %0d became code %0d data %08h last %0d",
                       slot_case, symbol_index, port_word[35:32], port_word[31:0], port_word[36], word[35:32], word[31:0], word[36]));
    end
    transfer_pending = 1'b0;
    hold_pending = 1'b0;

    if (!rst_jd_n && slot_open) begin
      slot_open = 1'b0;
      slot_aborted = 1'b1;
    end
    if (in_reset && bb_rd !== 1'b0)
      fail($sformatf("bb_rd is %b while rst_jd_n is asserted", bb_rd));
    if (in_reset && sym_valid !== 1'b0)
      fail($sformatf("sym_valid is %b while rst_jd_n is asserted", sym_valid));

    // reset values until the first read or symbol
    if (!rst_jd_n)
      idle_since_reset = 1'b1;
    if (bb_rd === 1'b1 || sym_valid === 1'b1)
      idle_since_reset = 1'b0;
    if (idle_since_reset && (bb_addr !== 10'd0 || sym_code !== 4'd0 || sym_last !== 1'b0))
      fail($sformatf("bb_addr %03h sym_code %0d sym_last %b with no read or symbol since rst_jd_n", bb_addr, sym_code, sym_last));

    // data for the read seen a cycle ago is held across the next edge only
    noise = random_word();
    bb_rdata = read_pending ? buffer[read_pending_address] : noise[23:0];
    read_pending = 1'b0;
    if (!in_reset) begin
      if (bb_rd === 1'b1) begin
        check_read(bb_addr);
        read_pending = 1'b1;
        read_pending_address = bb_addr;
      end else if (bb_rd !== 1'b0) begin
        fail($sformatf("bb_rd is %b", bb_rd));
      end
      if (sym_valid === 1'b1) begin
        if (!slot_open || symbol_index >= symbol_total)
          fail($sformatf("sym_valid high (code %0d data %08h) with no symbol due", sym_code, sym_data));
      end else if (sym_valid !== 1'b0) begin
        fail($sformatf("sym_valid is %b", sym_valid));
      end
    end

    sym_ready = next_ready(sym_valid === 1'b1);
    if (!in_reset && sym_valid === 1'b1) begin
      port_word = word;
      if (sym_ready)
        transfer_pending = 1'b1;
      else
        hold_pending = 1'b1;
    end
  endfunction

  // clk_ctl side: register port handshake
  bit check_outputs_known;

  function automatic void ctl_sample();
    bit in_reset;
    in_reset = !rst_ctl_n || !ctl_reset_at_edge;
    if (reg_ack === 1'b1 && !request_at_edge)
      fail("reg_ack high after an edge where reg_req was low");
    if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
    if (in_reset && reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b while rst_ctl_n is asserted", reg_ack));
    if (in_reset && reg_irq !== 1'b0)
      fail($sformatf("reg_irq is %b while rst_ctl_n is asserted", reg_irq));
    if (check_outputs_known && $isunknown({reg_ack, reg_irq, bb_rd, sym_valid}))
      fail($sformatf("control output unknown: reg_ack %b reg_irq %b bb_rd %b sym_valid %b", reg_ack, reg_irq, bb_rd, sym_valid));
  endfunction

  // register host
  logic [31:0] last_rdata;
  int last_cycles;
  bit last_dropped;
  longint last_raise_ctl;
  longint last_raise_jd;
  longint last_ack_jd;
  realtime last_ack_time;
  longint ctl_release_cycle;
  event request_raised;

  function automatic string register_name(logic [7:0] address);
    case (address)
      REG_ID: return "ID";
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_ERROR: return "ERROR";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_THRESHOLD: return "THRESHOLD";
      REG_FIELD_BASE: return "FIELD_BASE";
      REG_OUT_SCALE: return "OUT_SCALE";
      REG_RESPONSE_POINTER: return "RESPONSE_POINTER";
      REG_RESPONSE_DATA: return "RESPONSE_DATA";
      REG_SLOT_CYCLES: return "SLOT_CYCLES";
      default: return $sformatf("address %02h", address);
    endcase
  endfunction

  // response memory as the bench last wrote it. Both resets keep it, so only changed words are written again.
  logic [31:0] response_shadow [0:RESPONSE_WORDS-1];
  bit shadow_valid;
  bit shadow_writing;

  // one four-phase access, ended early when rst_ctl_n drops it; a single process serves every caller
  bit host_pending;
  event host_start;
  event host_done;
  bit host_write;
  bit host_checked;
  logic [7:0] host_address;
  logic [31:0] host_data;

  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
    if (write && address == REG_RESPONSE_DATA && !shadow_writing)
      shadow_valid = 1'b0;
    host_write = write;
    host_address = address;
    host_data = data;
    host_checked = 1'b0;
    host_pending = 1'b1;
    ->host_start;
    while (host_pending)
      @(host_done);
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    if (address == REG_RESPONSE_DATA && !shadow_writing)
      shadow_valid = 1'b0;
    host_write = 1'b1;
    host_address = address;
    host_data = data;
    host_checked = 1'b1;
    host_pending = 1'b1;
    ->host_start;
    while (host_pending)
      @(host_done);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    host_write = 1'b0;
    host_address = address;
    host_data = '0;
    host_checked = 1'b1;
    host_pending = 1'b1;
    ->host_start;
    while (host_pending)
      @(host_done);
    data = last_rdata;
  endtask

  task automatic run_host();
    logic [31:0] noise;
    forever begin
      while (!host_pending)
        @(host_start);
      @(ctl_tick);
      last_dropped = 1'b0;
      last_rdata = '0;
      last_cycles = 0;
      if (!rst_ctl_n) begin
        last_dropped = 1'b1;
      end else begin
        reg_we = host_write;
        reg_addr = host_address;
        reg_wdata = host_data;
        reg_req = 1'b1;
        last_raise_ctl = ctl_cycle;
        last_raise_jd = jd_cycle;
        ->request_raised;
        forever begin
          @(ctl_tick);
          if (!rst_ctl_n) begin
            last_dropped = 1'b1;
            break;
          end
          if (reg_ack === 1'b1)
            break;
          if (ctl_cycle - last_raise_ctl > 64) begin
            fail($sformatf("%s of %s: no reg_ack after 64 clk_ctl cycles", host_write ? "write" : "read", register_name(host_address)));
            break;
          end
        end
        last_cycles = int'(ctl_cycle - last_raise_ctl);
        last_ack_jd = jd_cycle;
        last_ack_time = $realtime;
        if (!last_dropped)
          last_rdata = reg_rdata;
        reg_req = 1'b0;
        noise = random_word();
        reg_wdata = noise;
        reg_addr = noise[15:8];
        reg_we = noise[16];
      end
      if (host_checked)
        check_completion(host_write, host_address, host_data);
      host_pending = 1'b0;
      ->host_done;
    end
  endtask

  function automatic int access_bound(bit write, logic [7:0] address, logic [31:0] data);
    int bound;
    bound = 3;
    if (write && address == REG_CONTROL && data[0])
      bound = 16;
    if (write && address == REG_RESPONSE_DATA)
      bound = 16;
    if (last_raise_ctl - ctl_release_cycle <= 4)
      bound += 4;
    return bound;
  endfunction

  function automatic void check_completion(bit write, logic [7:0] address, logic [31:0] data);
    int bound;
    if (last_dropped) begin
      fail($sformatf("%s of %s dropped", write ? "write" : "read", register_name(address)));
      return;
    end
    bound = access_bound(write, address, data);
    if (last_cycles > bound)
      fail($sformatf("%s of %s took %0d clk_ctl cycles, at most %0d allowed",
                     write ? "write" : "read", register_name(address), last_cycles, bound));
  endfunction

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string context_text);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: %s expected %08h, got %08h", context_text, register_name(address), expected, value));
  endtask

  task automatic clear_flags();
    reg_write(REG_ERROR, 32'hF);
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic expect_irq(bit level, string context_text);
    repeat (2) @(ctl_tick);
    if (reg_irq !== level)
      fail($sformatf("%s: reg_irq expected %0d, got %b", context_text, level, reg_irq));
  endtask

  task automatic wait_not_busy(output logic [31:0] status, input int gap, input longint limit);
    longint begin_cycle;
    begin_cycle = ctl_cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        break;
      if (ctl_cycle - begin_cycle > limit) begin
        fail($sformatf("STATUS.BUSY still 1 after %0d clk_ctl cycles", limit));
        break;
      end
      repeat (gap) @(ctl_tick);
    end
  endtask

  task automatic wait_jd_cycles(longint count);
    repeat (count) @(jd_tick);
  endtask

  task automatic wait_ctl_cycles(longint count);
    repeat (count) @(ctl_tick);
  endtask

  // resets
  realtime reset_assert_time;
  longint reset_assert_jd;

  task automatic pulse_resets(bit jd, bit ctl, real length_ns);
    if (jd)
      rst_jd_n = 1'b0;
    if (ctl)
      rst_ctl_n = 1'b0;
    reset_assert_time = $realtime;
    reset_assert_jd = jd_cycle;
    last_slot_known = 1'b0;
    #(length_ns);
    if (jd)
      rst_jd_n = 1'b1;
    if (ctl) begin
      rst_ctl_n = 1'b1;
      ctl_release_cycle = ctl_cycle;
    end
  endtask

  // slot procedure
  int slot_timeout;
  logic [31:0] last_slot_status;
  logic [31:0] last_slot_cycles;
  bit last_slot_known;
  longint last_slot_measured;
  logic [31:0] zero_slot_cycles;
  int zero_slot_reads;

  // word 32k + 31 is never read, so it holds a fixed pattern rather than the case's zero
  function automatic logic [31:0] response_word(int index);
    if (index % 32 == 31)
      return 32'hC3A5_0F1E ^ (32'(index) * 32'h9E37_79B9);
    return case_responses[index];
  endfunction

  task automatic write_responses();
    int pointer;
    int written;
    pointer = -1;
    written = 0;
    shadow_writing = 1'b1;
    for (int i = 0; i < RESPONSE_WORDS; i++) begin
      if (shadow_valid && response_shadow[i] === response_word(i))
        continue;
      if (pointer != i)
        reg_write(REG_RESPONSE_POINTER, i);
      reg_write(REG_RESPONSE_DATA, response_word(i));
      response_shadow[i] = response_word(i);
      pointer = (i + 1) % RESPONSE_WORDS;
      written++;
    end
    shadow_writing = 1'b0;
    shadow_valid = 1'b1;
    if (written > 0)
      check_register(REG_RESPONSE_POINTER, pointer, $sformatf("case %s after %0d response writes", case_name, written));
  endtask

  task automatic write_configuration(logic [31:0] field_base);
    reg_write(REG_THRESHOLD, case_registers[0]);
    reg_write(REG_FIELD_BASE, field_base);
    reg_write(REG_OUT_SCALE, case_registers[2]);
  endtask

  task automatic begin_slot(logic [31:0] field_base);
    open_slot(field_base);
    reg_write(REG_CONTROL, 32'h1);
    start_raise_cycle = last_raise_jd;
    start_ack_cycle = last_ack_jd;
  endtask

  // STATUS, ERROR, IRQ_STATUS and SLOT_CYCLES after the last symbol or the end of a slot
  task automatic close_slot(logic [31:0] expected_error, bit by_interrupt);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] cycles;
    longint deadline;
    longint end_low;
    longint end_high;
    longint window_low;
    longint window_high;
    deadline = jd_cycle + slot_timeout;
    if (symbol_total > 0) begin
      while (symbol_index < symbol_total && !failed) begin
        @(jd_tick);
        if (jd_cycle % 2000 == 0) begin
          reg_read(REG_STATUS, status);
          if (!status[0] && symbol_index < symbol_total)
            fail($sformatf("case %s: slot ended after %0d of %0d symbols and %0d of %0d reads, STATUS %08h",
                           slot_case, symbol_index, symbol_total, read_count, SLOT_READS, status));
        end
        if (jd_cycle > deadline) begin
          reg_read(REG_STATUS, status);
          fail($sformatf("case %s: %0d of %0d symbols and %0d of %0d reads after %0d clk_jd cycles, STATUS %08h",
                         slot_case, symbol_index, symbol_total, read_count, SLOT_READS, slot_timeout, status));
        end
      end
    end
    if (by_interrupt) begin
      while (reg_irq !== 1'b1 && !failed) begin
        @(ctl_tick);
        if (jd_cycle > deadline)
          fail($sformatf("case %s: no reg_irq after %0d clk_jd cycles", slot_case, slot_timeout));
      end
    end
    if (symbol_total > 0) begin
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0])
          break;
        if (ctl_cycle - last_symbol_ctl > 16) begin
          fail($sformatf("case %s: STATUS.BUSY still 1 %0d clk_ctl cycles after the last symbol",
                         slot_case, ctl_cycle - last_symbol_ctl));
          break;
        end
      end
      end_low = last_symbol_cycle;
      end_high = last_symbol_cycle;
    end else begin
      wait_not_busy(status, 16, longint'(slot_timeout) / 2);
      end_low = last_read_cycle;
      end_high = jd_cycle;
    end
    last_slot_status = status;
    if (status !== case_status)
      fail($sformatf("case %s: STATUS expected %08h, got %08h", slot_case, case_status, status));
    if (read_count != SLOT_READS)
      fail($sformatf("case %s: %0d reads, expected %0d", slot_case, read_count, SLOT_READS));
    reg_read(REG_ERROR, value);
    if (value !== expected_error)
      fail($sformatf("case %s: ERROR expected %08h, got %08h", slot_case, expected_error, value));
    reg_read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("case %s: IRQ_STATUS.DONE not set at the end of the slot (IRQ_STATUS %08h)", slot_case, value));
    reg_read(REG_SLOT_CYCLES, cycles);
    window_low = end_low - (first_read_cycle < start_ack_cycle ? first_read_cycle : start_ack_cycle) + 1;
    window_high = end_high - start_raise_cycle;
    if (slot_cycles_outside(cycles, window_low, window_high))
      fail($sformatf("case %s: SLOT_CYCLES %0d outside the measured window %0d to %0d",
                     slot_case, cycles, window_low, window_high));
    last_slot_cycles = cycles;
    last_slot_known = 1'b1;
    last_slot_measured = end_high - start_raise_cycle;
    slot_open = 1'b0;
    if (!failed)
      $display("slot %s: %0d symbols, STATUS %08h, SLOT_CYCLES %0d (measured %0d to %0d), reads at %0d to %0d, symbols at %0d to %0d after the START request",
             slot_case, symbol_total, status, cycles, window_low, window_high,
             first_read_cycle - start_raise_cycle, last_read_cycle - start_raise_cycle,
             symbol_total > 0 ? first_symbol_cycle - start_raise_cycle : 0,
             symbol_total > 0 ? last_symbol_cycle - start_raise_cycle : 0);
  endtask

  // SLOT_CYCLES includes its first and last cycle and stops at 0x1FFFF
  function automatic bit slot_cycles_outside(logic [31:0] cycles, longint low, longint high);
    longint limit;
    limit = 64'h1FFFF;
    if (low > limit)
      low = limit;
    if (high > limit)
      high = limit;
    return cycles[31:17] != 0 || longint'(cycles) < low || longint'(cycles) > high;
  endfunction

  // the last completed slot's results stay readable during the next one
  task automatic check_results_kept(string context_text);
    logic [31:0] status;
    logic [31:0] cycles;
    reg_read(REG_STATUS, status);
    reg_read(REG_SLOT_CYCLES, cycles);
    if (status !== {last_slot_status[31:3], 3'b001} || cycles !== last_slot_cycles)
      fail($sformatf("%s during the slot: STATUS %08h SLOT_CYCLES %0d, expected %08h and %0d from the last slot",
                     context_text, status, cycles, {last_slot_status[31:3], 3'b001}, last_slot_cycles));
  endtask

  task automatic play_case(string name, int mode, bit by_interrupt);
    load_case(name);
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, by_interrupt ? IRQ_DONE : 32'd0);
    ready_mode = mode;
    ready_percent = 10 + random_below(80);
    begin_slot(case_registers[1]);
    if (last_slot_known)
      check_results_kept($sformatf("case %s", name));
    close_slot(32'd0, by_interrupt);
    if (mode == READY_RANDOM)
      $display("slot %s: sym_ready random, %0d%% high", name, ready_percent);
  endtask

  task automatic setup_zero_slots(logic [31:0] field_base);
    load_zero_case(field_base);
    fill_buffer(0);
    write_responses();
    write_configuration(field_base);
  endtask

  task automatic run_zero_slot(logic [31:0] field_base);
    clear_flags();
    start_slot(field_base);
    finish_slot(32'd0, 1'b0);
  endtask

  // slot steps and register checks run in one process each, so that every caller shares one copy
  localparam int DO_CHECK = 0;
  localparam int DO_BEGIN = 1;
  localparam int DO_CLOSE = 2;
  localparam int DO_PLAY = 3;
  bit procedure_pending;
  event procedure_start;
  event procedure_done;
  int procedure_code;
  logic [31:0] procedure_value [0:2];
  string procedure_text;

  task automatic serve(int code);
    procedure_code = code;
    procedure_pending = 1'b1;
    ->procedure_start;
    while (procedure_pending)
      @(procedure_done);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string context_text);
    procedure_value[0] = {24'd0, address};
    procedure_value[1] = expected;
    procedure_text = context_text;
    serve(DO_CHECK);
  endtask

  task automatic start_slot(logic [31:0] field_base);
    procedure_value[0] = field_base;
    serve(DO_BEGIN);
  endtask

  task automatic finish_slot(logic [31:0] expected_error, bit by_interrupt);
    procedure_value[0] = expected_error;
    procedure_value[1] = {31'd0, by_interrupt};
    serve(DO_CLOSE);
  endtask

  task automatic run_case(string name, int mode, bit by_interrupt);
    procedure_text = name;
    procedure_value[0] = mode;
    procedure_value[1] = {31'd0, by_interrupt};
    serve(DO_PLAY);
  endtask

  task automatic run_procedures();
    forever begin
      while (!procedure_pending)
        @(procedure_start);
      case (procedure_code)
        DO_CHECK: check_register(procedure_value[0][7:0], procedure_value[1], procedure_text);
        DO_BEGIN: begin_slot(procedure_value[0]);
        DO_CLOSE: close_slot(procedure_value[0], procedure_value[1][0]);
        default: play_case(procedure_text, int'(procedure_value[0]), procedure_value[1][0]);
      endcase
      procedure_pending = 1'b0;
      ->procedure_done;
    end
  endtask

  // power-on reset and the state it leaves
  task automatic bring_up();
    logic [31:0] status;
    while (rst_jd_n !== 1'b1 || rst_ctl_n !== 1'b1)
      @(ctl_tick);
    wait_ctl_cycles(4);
    check_outputs_known = 1'b1;
    if (bb_rd !== 1'b0 || sym_valid !== 1'b0 || reg_ack !== 1'b0 || reg_irq !== 1'b0)
      fail($sformatf("after reset: bb_rd %b sym_valid %b reg_ack %b reg_irq %b, all expected 0", bb_rd, sym_valid, reg_ack, reg_irq));
    expect_register(REG_ID, ID_VALUE, "after reset");
    wait_not_busy(status, 1, 40);
    if (status !== 32'd0)
      fail($sformatf("after reset: STATUS expected 00000000, got %08h", status));
  endtask

  // tests

  task automatic test_workload();
    longint worst;
    string worst_case;
    worst = 0;
    trace_record = $test$plusargs("record");
    for (int n = 0; n < 4; n++) begin
      if (!trace_record)
        load_golden(n);
      trace_on = 1'b1;
      trace_slot = n;
      trace_index = 0;
      run_case($sformatf("workload%0d", n), READY_ALWAYS, n[0]);
      trace(TRACE_END, longint'(last_slot_cycles), 5'd0, last_slot_status);
      trace_on = 1'b0;
      if (!trace_record && trace_index != trace_length)
        fail($sformatf("slot %0d gave %0d transactions, the golden trace %0d", n, trace_index, trace_length));
      $display("slot %s phases: load %0d cycles, load end to first symbol %0d cycles, output %0d cycles",
               slot_case, last_read_cycle - first_read_cycle + 1, first_symbol_cycle - last_read_cycle,
               last_symbol_cycle - first_symbol_cycle + 1);
      if (last_slot_measured > worst) begin
        worst = last_slot_measured;
        worst_case = slot_case;
      end
    end
    $display("worst slot %s: %0d clk_jd cycles from the START request to the last symbol, sym_ready high", worst_case, worst);
    $display("FIGURE slot_cycles %0d", worst);
    if (worst > CYCLE_BUDGET)
      fail($sformatf("slot %s takes %0d cycles, over the budget of %0d", worst_case, worst, CYCLE_BUDGET));
    covered("sustained workload, workload0 to workload3 back to back with sym_ready high");
    if (trace_record)
      $display("golden trace printed, not compared");
    else
      covered("every read and symbol of the workload and each slot's SLOT_CYCLES match the golden trace, cycles included");
  endtask

  // fixed output scale: one code's symbols from two slots whose solution exponents differ
  localparam int SCALE_CODE = 6;
  localparam int CODE_SYMBOLS = 44;
  string scale_case [0:1];
  int scale_exponent [0:1];
  int scale_out_shift [0:1];
  int scale_count [0:1];
  int scale_magnitude [0:1][0:2*CODE_SYMBOLS-1];

  function automatic int bit_length(longint value);
    int bits;
    bits = 0;
    while (value != 0) begin
      bits++;
      value = value >> 1;
    end
    return bits;
  endfunction

  function automatic int magnitude(logic signed [15:0] value);
    return value < 0 ? -int'(value) : int'(value);
  endfunction

  // sY - sT - 14 of the loaded case from D_max and M_e, so that x times 2^exponent is the estimate
  function automatic int case_solution_exponent();
    longint energy;
    longint largest;
    int chip_max;
    logic signed [15:0] tap [0:1];
    logic signed [11:0] chip [0:1];
    logic [9:0] address;
    int bits;
    int s_t;
    int s_y;
    largest = 0;
    for (int k = 0; k < 16; k++) begin
      energy = 0;
      for (int n = 0; n < 31; n++) begin
        {tap[1], tap[0]} = case_responses[32 * k + n];
        energy += longint'(tap[0]) * tap[0] + longint'(tap[1]) * tap[1];
      end
      if (energy > largest)
        largest = energy;
    end
    chip_max = 0;
    for (int f = 0; f < 2; f++)
      for (int c = 0; c < FIELD_CHIPS; c++) begin
        address = (f == 0 ? case_registers[1][9:0] : case_registers[1][25:16]) + 10'(c);
        {chip[1], chip[0]} = case_chips[address][23:0];
        for (int part = 0; part < 2; part++)
          if (magnitude(chip[part]) > chip_max)
            chip_max = magnitude(chip[part]);
      end
    bits = bit_length(largest);
    s_t = bits - 14;
    s_y = 3 + (bits + 1) / 2 + bit_length(longint'(chip_max)) - 15;
    return s_y - s_t - 14;
  endfunction

  // magnitudes of SCALE_CODE's symbols as the port delivered them in the slot just played
  function automatic void keep_scale_symbols(int slot);
    scale_case[slot] = slot_case;
    scale_exponent[slot] = case_solution_exponent();
    scale_out_shift[slot] = int'(case_registers[2][4:0]);
    scale_count[slot] = 0;
    for (int i = 0; i < symbol_total; i++)
      if (slot_received[i][35:32] == 4'(SCALE_CODE) && scale_count[slot] < CODE_SYMBOLS) begin
        scale_magnitude[slot][2 * scale_count[slot]] = magnitude(slot_received[i][15:0]);
        scale_magnitude[slot][2 * scale_count[slot] + 1] = magnitude(slot_received[i][31:16]);
        scale_count[slot]++;
      end
  endfunction

  // a symbol can be one LSB of its slot's solution word from the estimate. That LSB is 2^(exponent + OUT_SHIFT) port LSBs, or one when the word is finer than the port.
  function automatic int scale_step(int slot);
    int bits;
    bits = scale_exponent[slot] + scale_out_shift[slot];
    return bits > 0 ? 1 << bits : 1;
  endfunction

  function automatic void check_fixed_scale();
    int allowed;
    int difference;
    int largest;
    if (scale_count[0] != CODE_SYMBOLS || scale_count[1] != CODE_SYMBOLS) begin
      fail($sformatf("fixed output scale check: code %0d gave %0d symbols in %s and %0d in %s, expected %0d each",
                     SCALE_CODE, scale_count[0], scale_case[0], scale_count[1], scale_case[1], CODE_SYMBOLS));
      return;
    end
    if (scale_exponent[1] <= scale_exponent[0]) begin
      fail($sformatf("fixed output scale check: solution exponent %0d in %s is not above %0d in %s, so the pair shows nothing",
                     scale_exponent[1], scale_case[1], scale_exponent[0], scale_case[0]));
      return;
    end
    allowed = scale_step(0) + scale_step(1);
    largest = 0;
    for (int i = 0; i < 2 * CODE_SYMBOLS; i++) begin
      difference = scale_magnitude[0][i] - scale_magnitude[1][i];
      if (difference < 0)
        difference = -difference;
      if (difference > largest)
        largest = difference;
      if (difference > allowed) begin
        fail($sformatf("fixed output scale check: code %0d field %0d symbol %0d %s magnitude %0d in %s and %0d in %s, %0d apart, at most %0d allowed (solution exponents %0d and %0d, OUT_SHIFT %0d and %0d)",
                       SCALE_CODE, i / CODE_SYMBOLS + 1, (i / 2) % (CODE_SYMBOLS / 2), i % 2 ? "Q" : "I",
                       scale_magnitude[0][i], scale_case[0], scale_magnitude[1][i], scale_case[1], difference, allowed,
                       scale_exponent[0], scale_exponent[1], scale_out_shift[0], scale_out_shift[1]));
        return;
      end
    end
    $display("fixed output scale: code %0d, %0d symbols, solution exponent %0d in %s and %0d in %s, OUT_SHIFT %0d and %0d, magnitudes at most %0d apart, %0d allowed",
             SCALE_CODE, CODE_SYMBOLS, scale_exponent[0], scale_case[0], scale_exponent[1], scale_case[1],
             scale_out_shift[0], scale_out_shift[1], largest, allowed);
  endfunction

  // the first code is dropped in reset_jd, middle codes in the workload and reset_both, none in pivots and reset_ctl
  task automatic test_codes();
    run_case("out_saturate", READY_RANDOM, 1'b1);
    covered("a drop at the last code");
    covered("soft symbols saturated at both limits");
    run_case("noise_dead", READY_RANDOM, 1'b0);
    covered("a code dead at the noise pivot, output by the first solve and dropped");
    run_case("single_code", READY_ALWAYS, 1'b1);
    covered("one active code, the refactor over code 13 alone, so that its own pivots decide when the refactor settles");
    run_case("scale_base", READY_ALWAYS, 1'b0);
    keep_scale_symbols(0);
    if (eco_revision) begin
      // the 12 dB rule drops codes 2, 6 and 9 of scale_strong, so only its strongest code is output
      run_case("eco_scale_strong", READY_RANDOM, 1'b1);
      covered("ECO revision: every code but the strongest dropped by the 12 dB rule");
    end else begin
      run_case("scale_strong", READY_RANDOM, 1'b1);
      keep_scale_symbols(1);
      check_fixed_scale();
      covered("equal symbols of one code on one output scale in two slots whose solution exponents differ");
    end

    // the same responses and THRESHOLD with every chip zero give no power, so every code is dropped and only the status shows the slot
    for (int i = 0; i < 1024; i++)
      case_chips[i] = '0;
    fill_buffer(0);
    case_name = "scale_strong without chips";
    case_status = {16'h0000, 5'd0, case_status[3], 3'b010};
    case_symbol_count = 0;
    clear_flags();
    start_slot(case_registers[1]);
    finish_slot(32'd0, 1'b0);
    covered("a slot with every chip zero: no power, every code dropped, ranker exponent below zero");

    // all_drop shares the responses of the scale pair, so no response word is written again
    run_case("all_drop", READY_ALWAYS, 1'b1);
    covered("every code dropped");

    if (eco_revision) begin
      run_case("eco_boundary", READY_ALWAYS, 1'b0);
      covered("ECO revision: codes 11.90, 12.02 and exactly 12.04 dB below the strongest kept, one mantissa step beyond 12.04 and 12.10 dB dropped");
      run_case("eco_single_code", READY_RANDOM, 1'b1);
      covered("ECO revision: a slot with one code, which is its own strongest");
      run_case("eco_multipath", READY_RANDOM, 1'b0);
      covered("ECO revision: four paths with noise, codes 12.5, 14 and 18 dB down dropped after the threshold kept them");
    end
  endtask

  task automatic test_pivots();
    // the twelve codes of weak_45db without a response are dead at their first pivot as well
    run_case("weak_45db", READY_RANDOM, 1'b1);
    covered("a response 45 dB down and a response exactly zero");
    run_case("mid_death", READY_ALWAYS, 1'b0);
    covered("a code dying mid-factorization");
    run_case("noise_below", READY_ALWAYS, 1'b0);
    run_case("noise_above", READY_RANDOM, 1'b0);
    covered("a noise-only code just below and just above the threshold");
    run_case("death_backward", READY_ALWAYS, 1'b0);
    covered("a code dead in the backward recursion, missing from B' of the last backward row");
    run_case("death_last_row", READY_RANDOM, 1'b1);
    covered("a code dead at the last forward row, present in B of that row");
  endtask

  // the reused row's column moves leave another code's column at the position of a code dead in row M - 2
  task automatic test_moved_column();
    run_case("moved_column_m3", READY_ALWAYS, 1'b0);
    covered("a code dead in row 1 of 3 with B_2 nonzero, a noise-only code kept just above its threshold");
    run_case("moved_column_m4", READY_ALWAYS, 1'b1);
    covered("a code dead in row 2 of 4 with B_3 nonzero, a noise-only code kept just above its threshold");
    run_case("moved_column_m5", READY_ALWAYS, 1'b0);
    covered("a code dead in row 3 of 5 with B_4 nonzero, a noise-only code kept just above its threshold");
  endtask

  // back-pressure, refused requests while busy, and configuration captured at START
  task automatic test_stalls();
    logic [31:0] value;
    logic [31:0] moved_base;
    int shift;
    int pointer;
    load_case("base_wrap");
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);
    ready_mode = READY_LOW;
    start_slot(case_registers[1]);

    // busy from the next read, response write refused right after START
    reg_read(REG_STATUS, value);
    if (value[2:0] !== 3'b001)
      fail($sformatf("STATUS right after START expected BUSY only, got %08h", value));
    pointer = 32 * 2 + 2;
    reg_write(REG_RESPONSE_POINTER, pointer);
    reg_write(REG_RESPONSE_DATA, ~case_responses[pointer]);
    expect_register(REG_RESPONSE_POINTER, pointer, "RESPONSE_DATA write while busy");
    expect_register(REG_ERROR, ERROR_RESPONSE_BUSY, "RESPONSE_DATA write while busy");
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "RESPONSE_DATA write while busy");
    expect_irq(1'b1, "ERROR interrupt enabled");
    covered("RESPONSE_DATA write right after START refused, ERROR.RESPONSE_BUSY, pointer unchanged");

    // START while the loader runs
    while (read_count < 200 && !failed)
      @(jd_tick);
    $display("START while busy after %0d of %0d reads", read_count, SLOT_READS);
    reg_write(REG_CONTROL, 32'h1);
    expect_register(REG_ERROR, ERROR_RESPONSE_BUSY | ERROR_START_BUSY, "START while busy");

    // local registers while busy
    expect_register(REG_ID, ID_VALUE, "while busy");
    shift = 1 + random_below(1022);
    moved_base = {6'd0, 10'(case_registers[1][25:16] + shift), 6'd0, 10'(case_registers[1][9:0] + shift)};
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(REG_FIELD_BASE, moved_base);
    reg_write(REG_OUT_SCALE, 32'h0);
    expect_register(REG_THRESHOLD, 32'h00FF_FFFF, "THRESHOLD written while busy");
    expect_register(REG_FIELD_BASE, moved_base, "FIELD_BASE written while busy");
    expect_register(REG_OUT_SCALE, 32'h0, "OUT_SCALE written while busy");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE written while busy");
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);
    reg_write(REG_RESPONSE_POINTER, 32'h1FF);
    expect_register(REG_RESPONSE_POINTER, 32'h1FF, "RESPONSE_POINTER written while busy");
    reg_write(REG_RESPONSE_POINTER, pointer);
    reg_read(REG_SLOT_CYCLES, value);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.BUSY not set during the slot (STATUS %08h)", value));
    covered("register reads and writes while busy, configuration written at once");

    // long stall with the first symbol waiting
    while (sym_valid !== 1'b1 && !failed) begin
      @(jd_tick);
      if (jd_cycle - start_raise_cycle > slot_timeout)
        fail("case base_wrap: no symbol offered");
    end
    wait_jd_cycles(1000);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    expect_register(REG_IRQ_STATUS, 32'd0, "CONTROL written with bit 0 clear while busy");
    expect_register(REG_ERROR, ERROR_RESPONSE_BUSY | ERROR_START_BUSY, "CONTROL written with bit 0 clear while busy");
    reg_write(REG_CONTROL, 32'h1);
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "START refused with ERROR.START_BUSY already set");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    reg_write(REG_RESPONSE_DATA, ~case_responses[pointer]);
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "RESPONSE_DATA refused with ERROR.RESPONSE_BUSY already set");
    expect_register(REG_RESPONSE_POINTER, pointer, "RESPONSE_DATA write during a stall");
    expect_register(REG_ERROR, ERROR_RESPONSE_BUSY | ERROR_START_BUSY, "START and RESPONSE_DATA during a stall");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("STATUS.BUSY not set while symbols wait (STATUS %08h)", value));
    covered("START and RESPONSE_DATA refused while symbols wait, IRQ_STATUS.ERROR set again with the ERROR bits already set, CONTROL without START while busy");

    // long stalls until the end
    stall_min = 100;
    stall_max = 400;
    stall_left = 0;
    burst_left = 0;
    ready_mode = READY_STALLS;
    slot_timeout = slot_timeout + 40000;
    finish_slot(ERROR_START_BUSY | ERROR_RESPONSE_BUSY, 1'b0);
    slot_timeout = slot_timeout - 40000;
    covered("long sym_ready stalls, every symbol checked, slot undisturbed by the refused requests");

    // the next slot shows the response memory unchanged and the new FIELD_BASE in use
    fill_buffer(shift);
    reg_write(REG_THRESHOLD, case_registers[0]);
    reg_write(REG_OUT_SCALE, case_registers[2]);
    expect_register(REG_FIELD_BASE, moved_base, "before the next slot");
    clear_flags();
    ready_mode = READY_RANDOM;
    ready_percent = 10 + random_below(80);
    start_slot(moved_base);
    check_results_kept("case base_wrap again");
    finish_slot(32'd0, 1'b0);
    $display("slot base_wrap again: FIELD_BASE %08h, sym_ready random %0d%% high", moved_base, ready_percent);
    covered("refused RESPONSE_DATA left the memory unchanged, FIELD_BASE written while busy used from the next START");
    covered("random sym_ready back-pressure; bb_rdata valid only two clk_jd cycles after bb_rd in every run");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] status;
    logic [7:0] address;
    expect_register(REG_ERROR, 32'd0, "after reset");
    expect_register(REG_IRQ_STATUS, 32'd0, "after reset");
    expect_register(REG_IRQ_ENABLE, 32'd0, "after reset");
    expect_register(REG_THRESHOLD, RESET_THRESHOLD, "after reset");
    expect_register(REG_FIELD_BASE, RESET_FIELD_BASE, "after reset");
    expect_register(REG_OUT_SCALE, RESET_OUT_SCALE, "after reset");
    expect_register(REG_RESPONSE_POINTER, 32'd0, "after reset");
    covered("reset values, control outputs known and low after reset");

    // reserved bits
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(REG_FIELD_BASE, 32'hFFFF_FFFF);
    reg_write(REG_OUT_SCALE, 32'hFFFF_FFFF);
    reg_write(REG_RESPONSE_POINTER, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_THRESHOLD, 32'h00FF_FFFF, "all ones written");
    expect_register(REG_FIELD_BASE, 32'h03FF_03FF, "all ones written");
    expect_register(REG_OUT_SCALE, 32'h0000_001F, "all ones written");
    expect_register(REG_RESPONSE_POINTER, 32'h0000_01FF, "all ones written");
    expect_register(REG_IRQ_ENABLE, 32'h0000_0007, "all ones written");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    reg_write(REG_THRESHOLD, 32'h0012_3456);
    reg_write(REG_FIELD_BASE, 32'h0155_02AA);
    reg_write(REG_OUT_SCALE, 32'h0000_000B);
    reg_write(REG_RESPONSE_POINTER, 32'h0000_00A5);
    covered("reserved bits read 0");

    // bad accesses
    for (int a = 12; a < 256; a++) begin
      address = 8'(a);
      access(1'b0, address, 32'd0);
      check_completion(1'b0, address, 32'd0);
      if (last_rdata !== 32'd0)
        fail($sformatf("read of unused %s returned %08h", register_name(address), last_rdata));
      expect_register(REG_ERROR, ERROR_BAD_ACCESS, $sformatf("read of unused %s", register_name(address)));
      reg_write(REG_ERROR, ERROR_BAD_ACCESS);
      reg_write(address, random_word());
      expect_register(REG_ERROR, ERROR_BAD_ACCESS, $sformatf("write of unused %s", register_name(address)));
      reg_write(REG_ERROR, ERROR_BAD_ACCESS);
    end
    reg_read(REG_SLOT_CYCLES, value);
    for (int n = 0; n < 5; n++) begin
      case (n)
        0: address = REG_ID;
        1: address = REG_STATUS;
        2: address = REG_SLOT_CYCLES;
        3: address = REG_CONTROL;
        default: address = REG_RESPONSE_DATA;
      endcase
      data = random_word();
      if (n < 3)
        reg_write(address, data);
      else begin
        reg_read(address, data);
        if (data !== 32'd0)
          fail($sformatf("read of write-only %s returned %08h", register_name(address), data));
      end
      expect_register(REG_ERROR, ERROR_BAD_ACCESS, $sformatf("bad %s of %s", n < 3 ? "write" : "read", register_name(address)));
      reg_write(REG_ERROR, ERROR_BAD_ACCESS);
    end
    expect_register(REG_ID, ID_VALUE, "after bad accesses");
    reg_read(REG_STATUS, status);
    if (status !== 32'd0)
      fail($sformatf("after bad accesses: STATUS expected 00000000, got %08h", status));
    expect_register(REG_SLOT_CYCLES, value, "after bad accesses");
    expect_register(REG_THRESHOLD, 32'h0012_3456, "after bad accesses");
    expect_register(REG_FIELD_BASE, 32'h0155_02AA, "after bad accesses");
    expect_register(REG_OUT_SCALE, 32'h0000_000B, "after bad accesses");
    expect_register(REG_RESPONSE_POINTER, 32'h0000_00A5, "after bad accesses");
    expect_register(REG_IRQ_ENABLE, 32'd0, "after bad accesses");
    covered("bad accesses: every unused address read and written, writes to ID, STATUS and SLOT_CYCLES, reads of CONTROL and RESPONSE_DATA");

    // write-one-to-clear and the error interrupt
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "after bad accesses");
    if (reg_irq !== 1'b0)
      fail("reg_irq high with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, IRQ_ERROR);
    expect_irq(1'b1, "IRQ_STATUS.ERROR enabled");
    reg_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "IRQ_STATUS written with 0");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    expect_register(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS.ERROR cleared");
    expect_irq(1'b0, "IRQ_STATUS.ERROR cleared");
    reg_read(REG_CONTROL, value);
    expect_register(REG_ERROR, ERROR_BAD_ACCESS, "read of CONTROL");
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "read of CONTROL");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    reg_write(REG_ID, 32'd0);
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "write of ID with ERROR.BAD_ACCESS already set");
    reg_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, ERROR_BAD_ACCESS, "ERROR written with 0");
    reg_write(REG_ERROR, ERROR_BAD_ACCESS);
    expect_register(REG_ERROR, 32'd0, "ERROR.BAD_ACCESS cleared");
    expect_register(REG_IRQ_STATUS, IRQ_ERROR, "ERROR cleared, IRQ_STATUS keeps its bit");
    reg_write(REG_IRQ_STATUS, IRQ_ERROR);
    expect_irq(1'b0, "IRQ_STATUS cleared");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    covered("ERROR and IRQ_STATUS write-one-to-clear, ERROR interrupt");

    // CONTROL without START, pointer wrap
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    wait_ctl_cycles(60);
    expect_register(REG_ERROR, 32'd0, "CONTROL written with bit 0 clear");
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("CONTROL written with bit 0 clear started a slot (STATUS %08h)", status));
    reg_write(REG_RESPONSE_POINTER, 32'h1FF);
    reg_write(REG_RESPONSE_DATA, 32'd0);
    expect_register(REG_RESPONSE_POINTER, 32'd0, "RESPONSE_DATA written at pointer 511");
    covered("CONTROL write without START, response pointer wraps modulo 512");

    // done interrupt, masked and then enabled
    setup_zero_slots(32'h0123_0345);
    clear_flags();
    start_slot(32'h0123_0345);
    finish_slot(32'd0, 1'b0);
    zero_slot_cycles = last_slot_cycles;
    if (reg_irq !== 1'b0)
      fail("reg_irq high with IRQ_ENABLE 0 after DONE");
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    expect_irq(1'b1, "IRQ_STATUS.DONE enabled after the slot");
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    expect_irq(1'b0, "IRQ_STATUS.DONE cleared");
    clear_flags();
    start_slot(32'h0123_0345);
    finish_slot(32'd0, 1'b1);
    covered("DONE interrupt masked, enabled after the event, and taken at the end of a slot");

    // abort interrupt
    reg_write(REG_IRQ_ENABLE, IRQ_ABORT);
    clear_flags();
    start_slot(32'h0123_0345);
    while (read_count < 100 && !failed)
      @(jd_tick);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    wait_ctl_cycles(8);
    expect_irq(1'b1, "rst_jd_n during a slot with the ABORT interrupt enabled");
    expect_register(REG_IRQ_STATUS, IRQ_ABORT, "rst_jd_n during a slot");
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("rst_jd_n during a slot: STATUS expected ABORTED only, got %08h", status));
    reg_write(REG_IRQ_STATUS, IRQ_ABORT);
    expect_irq(1'b0, "IRQ_STATUS.ABORT cleared");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    run_zero_slot(32'h0123_0345);
    covered("ABORT interrupt, reg_irq follows IRQ_STATUS and IRQ_ENABLE");

    // START at each delay after the last read of a slot, so that some arrive before its final status reaches clk_ctl
    for (int delay = 0; delay <= 12 && !failed; delay++) begin
      clear_flags();
      start_slot(32'h0123_0345);
      while (read_count < SLOT_READS && !failed)
        @(jd_tick);
      wait_jd_cycles(delay);
      open_slot(32'h0123_0345);
      reg_write(REG_CONTROL, 32'h1);
      start_raise_cycle = last_raise_jd;
      start_ack_cycle = last_ack_jd;
      reg_read(REG_ERROR, value);
      if (value == ERROR_START_BUSY) begin
        slot_open = 1'b0;
        wait_not_busy(status, 4, 400);
        if (read_count != 0)
          fail("START refused with ERROR.START_BUSY still started a slot");
        continue;
      end
      if (value != 0)
        fail($sformatf("START %0d cycles after the last read: ERROR %08h", delay, value));
      wait_ctl_cycles(16);
      expect_register(REG_IRQ_STATUS, IRQ_DONE, $sformatf("START %0d cycles after the last read of the previous slot", delay));
      reg_read(REG_STATUS, status);
      reg_read(REG_SLOT_CYCLES, value);
      if (status !== STATUS_BUSY || value !== zero_slot_cycles)
        fail($sformatf("START %0d cycles after the last read of the previous slot: STATUS %08h SLOT_CYCLES %0d, expected 00000001 and %0d",
                       delay, status, value, zero_slot_cycles));
      reg_write(REG_IRQ_STATUS, IRQ_DONE);
      finish_slot(32'd0, 1'b0);
      $display("START %0d clk_jd cycles after the last read accepted", delay);
    end
    covered("START accepted as the previous slot ends: its final status sets IRQ_STATUS.DONE and its results, STATUS.DONE stays 0");

    // test_mode bypasses the reset synchronizers, so an access raised right after the release is not held off
    test_mode = 1'b1;
    pulse_resets(1'b1, 1'b1, RESET_NS);
    access(1'b0, REG_ID, 32'd0);
    if (last_dropped || last_cycles > 3 || last_rdata !== ID_VALUE)
      fail($sformatf("ID read in the first clk_ctl cycle after both resets in test_mode: %0d clk_ctl cycles, read data %08h", last_cycles, last_rdata));
    test_mode = 1'b0;
    expect_register(REG_THRESHOLD, RESET_THRESHOLD, "after both resets in test_mode");
    covered("both resets with test_mode set: an access in the first clk_ctl cycle after the release completes in three cycles");

  endtask

  // rst_jd_n alone in mid-slot, during a stall, and accesses around it
  task automatic test_reset_jd();
    logic [31:0] value;
    logic [31:0] status;
    int pointer;
    load_case("drop_first");
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    pointer = 32'h0AB;
    reg_write(REG_RESPONSE_POINTER, pointer);
    ready_mode = READY_ALWAYS;
    start_slot(case_registers[1]);
    while (read_count < SLOT_READS && !failed)
      @(jd_tick);
    wait_jd_cycles(200 + random_below(1000));
    if (symbol_index != 0)
      fail("case drop_first: symbols before the reset point");

    // held in reset with accesses that need clk_jd
    rst_jd_n = 1'b0;
    wait_ctl_cycles(8);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("during rst_jd_n: STATUS expected ABORTED only, got %08h", status));
    expect_register(REG_IRQ_STATUS, IRQ_ABORT, "during rst_jd_n");
    if (reg_irq !== 1'b1)
      fail("during rst_jd_n: reg_irq low with ABORT enabled");
    covered("rst_jd_n alone mid-slot: BUSY cleared, ABORTED, IRQ_STATUS.ABORT, bb_rd and sym_valid low");
    reg_write(REG_CONTROL, 32'h1);
    expect_register(REG_ERROR, ERROR_JD_RESET, "START during rst_jd_n");
    reg_write(REG_ERROR, ERROR_JD_RESET);
    reg_write(REG_RESPONSE_DATA, ~case_responses[pointer]);
    expect_register(REG_ERROR, ERROR_JD_RESET, "RESPONSE_DATA during rst_jd_n");
    expect_register(REG_RESPONSE_POINTER, pointer, "RESPONSE_DATA during rst_jd_n");
    expect_register(REG_IRQ_STATUS, IRQ_ABORT | IRQ_ERROR, "accesses during rst_jd_n");
    expect_register(REG_THRESHOLD, case_registers[0], "during rst_jd_n");
    expect_register(REG_FIELD_BASE, case_registers[1], "during rst_jd_n");
    expect_register(REG_OUT_SCALE, case_registers[2], "during rst_jd_n");
    clear_flags();
    covered("START and RESPONSE_DATA during rst_jd_n: ERROR.JD_RESET, no effect, registers kept");
    wait_ctl_cycles(20 + random_below(20));
    #(random_below(7000) * 0.001);

    // START in the first clk_ctl cycle after release
    open_slot(case_registers[1]);
    rst_jd_n = 1'b1;
    access(1'b1, REG_CONTROL, 32'h1);
    check_completion(1'b1, REG_CONTROL, 32'h1);
    start_raise_cycle = last_raise_jd;
    start_ack_cycle = last_ack_jd;
    reg_read(REG_ERROR, value);
    if (value == ERROR_JD_RESET) begin
      wait_ctl_cycles(40);
      if (read_count != 0)
        fail("START refused with ERROR.JD_RESET after rst_jd_n still started a slot");
      $display("START in the first clk_ctl cycle after rst_jd_n: refused with ERROR.JD_RESET, repeated");
      clear_flags();
      start_slot(case_registers[1]);
    end else if (value != 0) begin
      fail($sformatf("START in the first cycle after rst_jd_n: ERROR %08h", value));
    end else begin
      $display("START in the first clk_ctl cycle after rst_jd_n: accepted");
    end
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("after START: STATUS expected BUSY only, got %08h", status));
    covered("START in the first clk_ctl cycle after rst_jd_n");

    // that slot runs to its end from the kept memory and registers
    finish_slot(32'd0, 1'b1);
    covered("full slot after rst_jd_n with the response memory and registers kept, a drop at the first code");

    // abort while symbols wait, on a shorter slot, then accesses right after release
    load_case("scale_base");
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    clear_flags();
    ready_mode = READY_LOW;
    start_slot(case_registers[1]);
    while (sym_valid !== 1'b1 && !failed) begin
      @(jd_tick);
      if (jd_cycle - start_raise_cycle > slot_timeout)
        fail("case scale_base: no symbol offered");
    end
    wait_jd_cycles(20 + random_below(50));
    pointer = 32'h0C4;
    reg_write(REG_RESPONSE_POINTER, pointer);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    access(1'b1, REG_RESPONSE_DATA, case_responses[pointer]);
    check_completion(1'b1, REG_RESPONSE_DATA, case_responses[pointer]);
    reg_read(REG_ERROR, value);
    reg_read(REG_RESPONSE_POINTER, status);
    if (value == 0 && status != pointer + 1)
      fail($sformatf("RESPONSE_DATA after rst_jd_n completed normally but the pointer reads %03h", status));
    if (value == ERROR_JD_RESET && status != pointer)
      fail($sformatf("RESPONSE_DATA after rst_jd_n refused but the pointer reads %03h", status));
    if (value != 0 && value != ERROR_JD_RESET)
      fail($sformatf("RESPONSE_DATA after rst_jd_n: ERROR %08h", value));
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("after rst_jd_n: STATUS expected ABORTED only, got %08h", status));
    expect_register(REG_IRQ_STATUS, IRQ_ABORT | (value != 0 ? IRQ_ERROR : 0), "abort during a stall");
    wait_jd_cycles(200);

    // the next slot shows no symbol left over from the abandoned one
    ready_mode = READY_ALWAYS;
    clear_flags();
    start_slot(case_registers[1]);
    finish_slot(32'd0, 1'b1);
    covered("rst_jd_n alone at minimum length while a symbol waits: output emptied, first status idle, RESPONSE_DATA in the first cycles after release, then a full slot");
  endtask

  // rst_ctl_n alone in mid-slot and while idle
  task automatic test_reset_ctl();
    logic [31:0] value;
    logic [31:0] status;
    bit seen_idle;
    load_case("m_max");
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, 32'h7);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    start_slot(case_registers[1]);
    while (read_count < SLOT_READS && !failed)
      @(jd_tick);
    wait_jd_cycles(500 + random_below(1000));

    // reset during a register write
    fork
      access(1'b1, REG_THRESHOLD, 32'h00AB_CDEF);
      begin
        @(request_raised);
        @(ctl_tick);
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    while (rst_ctl_n !== 1'b1)
      @(ctl_tick);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("first access after rst_ctl_n in mid-slot: STATUS.BUSY expected 1, got %08h", status));
    for (int n = 0; n < 20; n++) begin
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("after rst_ctl_n in mid-slot: STATUS.BUSY expected 1, got %08h", status));
    end
    expect_register(REG_THRESHOLD, RESET_THRESHOLD, "after rst_ctl_n");
    expect_register(REG_FIELD_BASE, RESET_FIELD_BASE, "after rst_ctl_n");
    expect_register(REG_OUT_SCALE, RESET_OUT_SCALE, "after rst_ctl_n");
    expect_register(REG_RESPONSE_POINTER, 32'd0, "after rst_ctl_n");
    expect_register(REG_IRQ_ENABLE, 32'd0, "after rst_ctl_n");
    expect_register(REG_ERROR, 32'd0, "after rst_ctl_n");
    expect_register(REG_IRQ_STATUS, 32'd0, "after rst_ctl_n");
    reg_write(REG_IRQ_ENABLE, 32'h7);
    expect_irq(1'b0, "after rst_ctl_n in mid-slot");
    covered("rst_ctl_n alone mid-slot during an access: access dropped, registers at reset values, STATUS.BUSY reads 1");

    // again while the first symbol waits
    ready_mode = READY_LOW;
    while (sym_valid !== 1'b1 && !failed) begin
      @(jd_tick);
      if (jd_cycle - start_raise_cycle > slot_timeout)
        fail("case m_max: no symbol offered");
    end
    pulse_resets(1'b0, 1'b1, RESET_NS);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    wait_jd_cycles(300);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("rst_ctl_n while a symbol waits: STATUS.BUSY expected 1, got %08h", status));
    expect_register(REG_IRQ_STATUS, 32'd0, "rst_ctl_n while a symbol waits");
    covered("rst_ctl_n alone while a symbol waits: STATUS.BUSY reads 1, no interrupt");
    ready_mode = READY_RANDOM;
    finish_slot(32'd0, 1'b1);
    if (!last_slot_status[3])
      fail("case m_max: STATUS.UNSETTLED not set");
    covered("slot completes undisturbed with the captured configuration after the two resets, every symbol checked, DONE interrupt");
    covered("a slot reaching M_max before settling, STATUS.UNSETTLED");

    // reset while idle: the first status raises no DONE
    pulse_resets(1'b0, 1'b1, RESET_NS);
    access(1'b0, REG_ID, 32'd0);
    check_completion(1'b0, REG_ID, 32'd0);
    if (last_rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after rst_ctl_n returned %08h", last_rdata));
    reg_write(REG_IRQ_ENABLE, 32'h7);
    seen_idle = 1'b0;
    for (int n = 0; n < 16; n++) begin
      reg_read(REG_STATUS, status);
      if (seen_idle && status[0])
        fail("after rst_ctl_n while idle: STATUS.BUSY read 1 after it had read 0");
      seen_idle = seen_idle || !status[0];
    end
    if (!seen_idle)
      fail("after rst_ctl_n while idle: STATUS.BUSY still 1 after 16 reads");
    if (status[2] !== 1'b0)
      fail($sformatf("after rst_ctl_n while idle: STATUS %08h has ABORTED", status));
    expect_register(REG_IRQ_STATUS, 32'd0, "first status after rst_ctl_n while idle");
    expect_irq(1'b0, "first status after rst_ctl_n while idle");
    covered("rst_ctl_n alone while idle: access in the first cycle after release, STATUS.BUSY 1 until the first status, no DONE interrupt");

    // rst_jd_n from the release of rst_ctl_n, before the first status: no slot is known, so none is aborted
    write_configuration(case_registers[1]);
    clear_flags();
    ready_mode = READY_ALWAYS;
    start_slot(case_registers[1]);
    while (read_count < 100 && !failed)
      @(jd_tick);
    rst_ctl_n = 1'b0;
    last_slot_known = 1'b0;
    #(RESET_NS);
    rst_ctl_n = 1'b1;
    ctl_release_cycle = ctl_cycle;
    rst_jd_n = 1'b0;
    #(RESET_NS);
    rst_jd_n = 1'b1;
    wait_ctl_cycles(16);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("rst_jd_n before the first status after rst_ctl_n: STATUS expected neither BUSY, DONE nor ABORTED, got %08h", status));
    expect_register(REG_IRQ_STATUS, 32'd0, "rst_jd_n before the first status after rst_ctl_n");
    covered("rst_jd_n from the release of rst_ctl_n in mid-slot, before the first status: nothing aborted");
  endtask

  // both resets at minimum length from a random point of a slot
  task automatic test_reset_both();
    logic [31:0] status;
    longint delay;
    bit polling;
    load_case("drop_middle");
    fill_buffer(0);
    write_responses();
    for (int point = 0; point < 3; point++) begin
      write_configuration(case_registers[1]);
      clear_flags();
      reg_write(REG_IRQ_ENABLE, random_word() & 32'h7);
      reg_write(REG_RESPONSE_POINTER, random_word());
      ready_mode = READY_RANDOM;
      ready_percent = 30 + random_below(70);
      start_slot(case_registers[1]);
      // drop_middle computes from the end of its load to about cycle 14,200
      delay = point == 0 ? random_below(800) : 800 + random_below(12500);
      polling = 1'b1;
      fork
        begin
          // odd seeds place the last point among the symbols
          if (point == 2 && seed % 2 == 1) begin
            while (symbol_index == 0 && !failed)
              @(jd_tick);
            delay = random_below(400);
          end
          wait_jd_cycles(delay);
          #(random_below(7000) * 0.001);
          $display("both resets at %0d clk_jd cycles after START: %0d reads, %0d symbols", jd_cycle - start_raise_cycle, read_count, symbol_index);
          polling = 1'b0;
          pulse_resets(1'b1, 1'b1, RESET_NS);
        end
        while (polling) begin
          access(1'b0, REG_STATUS, 32'd0);
          wait_ctl_cycles(random_below(8));
        end
      join
      wait_ctl_cycles(random_below(4));
      if (bb_rd !== 1'b0 || sym_valid !== 1'b0 || reg_ack !== 1'b0 || reg_irq !== 1'b0)
        fail($sformatf("after both resets: bb_rd %b sym_valid %b reg_ack %b reg_irq %b", bb_rd, sym_valid, reg_ack, reg_irq));
      expect_register(REG_ID, ID_VALUE, "after both resets");
      wait_not_busy(status, 1, 40);
      if (status !== 32'd0)
        fail($sformatf("after both resets: STATUS expected 00000000, got %08h", status));
      expect_register(REG_ERROR, 32'd0, "after both resets");
      expect_register(REG_IRQ_STATUS, 32'd0, "after both resets");
      expect_register(REG_IRQ_ENABLE, 32'd0, "after both resets");
      expect_register(REG_THRESHOLD, RESET_THRESHOLD, "after both resets");
      expect_register(REG_FIELD_BASE, RESET_FIELD_BASE, "after both resets");
      expect_register(REG_OUT_SCALE, RESET_OUT_SCALE, "after both resets");
      expect_register(REG_RESPONSE_POINTER, 32'd0, "after both resets");
      wait_jd_cycles(100);
    end
    write_configuration(case_registers[1]);
    ready_mode = READY_ALWAYS;
    start_slot(case_registers[1]);
    finish_slot(32'd0, 1'b0);
    covered("both resets together at minimum length at random points of the load, the computation and (odd seeds) the output, power-on state each time, then a full slot from the kept memory");
  endtask

  // sweeps of each reset over one transfer between the clocks
  int outcome_count [0:3];

  task automatic report_outcomes(string what);
    if (!failed)
      $display("%s: %0d accepted, %0d accepted with ERROR.JD_RESET, %0d refused with ERROR.JD_RESET, %0d dropped",
             what, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3]);
    clear_outcomes();
  endtask

  task automatic clear_outcomes();
    for (int i = 0; i < 4; i++)
      outcome_count[i] = 0;
  endtask

  // reg_req reaches clk_jd through a clk_ctl flop and a two-flop synchronizer.
  // no request is decided before the third clk_jd edge after the clk_ctl edge that samples it
  function automatic bit reset_before_decision();
    longint number;
    number = jd_edge_after(ctl_origin_ns + real'(last_raise_ctl) * ctl_step_ns);
    return reset_assert_time < jd_edge_time(number + 2);
  endfunction

  function automatic bit reset_after_completion();
    return reset_assert_time > last_ack_time;
  endfunction

  task automatic check_zero_slot_length();
    if (longint'(last_slot_cycles) > longint'(zero_slot_cycles) + ZERO_SLOT_SPREAD || longint'(last_slot_cycles) + ZERO_SLOT_SPREAD < longint'(zero_slot_cycles))
      fail($sformatf("zero slot took %0d cycles, %0d before the sweep", last_slot_cycles, zero_slot_cycles));
  endtask

  task automatic calibrate_zero_slot(output int jd_latency, output int ctl_latency);
    clear_flags();
    start_slot(SWEEP_FIELD_BASE);
    jd_latency = int'(start_ack_cycle - start_raise_cycle);
    ctl_latency = last_cycles;
    finish_slot(32'd0, 1'b0);
    zero_slot_cycles = last_slot_cycles;
    zero_slot_reads = read_count;
    $display("zero slot: START completes in %0d clk_ctl cycles (%0d clk_jd), slot takes %0d clk_jd cycles and %0d reads",
             ctl_latency, jd_latency, zero_slot_cycles, zero_slot_reads);
  endtask

  // START with rst_jd_n asserted offset clk_jd cycles after the request
  // a slot follows every fourth offset and the last, as the next offset's START shows the rest
  function automatic bit follow_with_slot(int offset, int last);
    return offset % 4 == 3 || offset == last;
  endfunction

  task automatic start_under_jd_reset(int offset, bit follow);
    logic [31:0] error;
    logic [31:0] status;
    logic [31:0] flags;
    bit undecided;
    bit completed;
    step = $sformatf("[START, rst_jd_n at clk_jd offset %0d] ", offset);
    clear_flags();
    open_slot(SWEEP_FIELD_BASE);
    fork
      access(1'b1, REG_CONTROL, 32'h1);
      begin
        @(request_raised);
        wait_jd_cycles(offset);
        pulse_resets(1'b1, 1'b0, RESET_NS);
      end
    join
    check_completion(1'b1, REG_CONTROL, 32'h1);
    undecided = reset_before_decision();
    completed = reset_after_completion();
    while (rst_jd_n !== 1'b1)
      @(ctl_tick);
    wait_ctl_cycles(16);
    reg_read(REG_ERROR, error);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, flags);
    if (undecided && error !== ERROR_JD_RESET)
      fail($sformatf("START with rst_jd_n asserted %0d clk_jd cycles after the request, before it can be decided: ERROR expected JD_RESET, got %08h", offset, error));
    if (completed && error !== 32'd0)
      fail($sformatf("START completed before rst_jd_n (offset %0d): ERROR expected 0, got %08h", offset, error));
    if (error !== 32'd0 && error !== ERROR_JD_RESET)
      fail($sformatf("START with rst_jd_n at offset %0d: ERROR %08h", offset, error));
    if (status[0] !== 1'b0)
      fail($sformatf("START with rst_jd_n at offset %0d: STATUS.BUSY set after the reset (STATUS %08h)", offset, status));
    if (error == 0 && completed && status[2] !== 1'b1)
      fail($sformatf("START completed and then rst_jd_n (offset %0d): STATUS.ABORTED not set (STATUS %08h)", offset, status));
    if (flags[1] !== status[2])
      fail($sformatf("rst_jd_n at offset %0d: IRQ_STATUS %08h disagrees with STATUS %08h", offset, flags, status));
    if (flags[2] !== (error != 0))
      fail($sformatf("rst_jd_n at offset %0d: IRQ_STATUS %08h disagrees with ERROR %08h", offset, flags, error));
    if (error == 0)
      outcome_count[0]++;
    else if (read_count > 0 || status[2])
      outcome_count[1]++;
    else
      outcome_count[2]++;
    if (follow) begin
      run_zero_slot(SWEEP_FIELD_BASE);
      check_zero_slot_length();
    end
  endtask

  // START with rst_ctl_n asserted offset clk_ctl cycles after the request
  task automatic start_under_ctl_reset(int offset, bit follow);
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] cycles;
    bit started;
    bit dropped;
    int reads_at_ack;
    longint window_low;
    longint window_high;
    step = $sformatf("[START, rst_ctl_n at clk_ctl offset %0d] ", offset);
    clear_flags();
    open_slot(SWEEP_FIELD_BASE);
    fork
      access(1'b1, REG_CONTROL, 32'h1);
      begin
        @(request_raised);
        wait_ctl_cycles(offset);
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
    join
    dropped = last_dropped;
    if (!dropped)
      check_completion(1'b1, REG_CONTROL, 32'h1);
    start_raise_cycle = last_raise_jd;
    start_ack_cycle = dropped ? jd_cycle : last_ack_jd;

    // STATUS may lag the datapath by 12 clk_ctl cycles
    reg_read(REG_STATUS, status);
    reads_at_ack = read_count;
    if (status[0] !== 1'b1 && reads_at_ack > 0 && reads_at_ack < SLOT_READS
        && first_read_time < last_ack_time - 12.0 * CTL_PERIOD_NS)
      fail($sformatf("first access after rst_ctl_n (offset %0d): STATUS.BUSY 0 while the slot runs", offset));
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[0])
        break;
      if (status[0] !== 1'b1 || jd_cycle - start_raise_cycle > slot_timeout) begin
        fail($sformatf("rst_ctl_n at offset %0d: STATUS.BUSY still set", offset));
        break;
      end
      wait_ctl_cycles(8);
    end
    wait_ctl_cycles(20);
    started = read_count > 0;
    reg_read(REG_IRQ_STATUS, flags);
    expect_register(REG_ERROR, 32'd0, $sformatf("rst_ctl_n at offset %0d of a START", offset));
    if (started) begin
      if (read_count != SLOT_READS)
        fail($sformatf("rst_ctl_n at offset %0d: slot ended after %0d reads, expected %0d", offset, read_count, SLOT_READS));
      if (status !== STATUS_DONE)
        fail($sformatf("rst_ctl_n at offset %0d: slot started, STATUS expected 00000002, got %08h", offset, status));
      if (flags !== IRQ_DONE)
        fail($sformatf("rst_ctl_n at offset %0d: slot ended after the reset, IRQ_STATUS expected 00000001, got %08h", offset, flags));
      reg_read(REG_SLOT_CYCLES, cycles);
      window_low = last_read_cycle - first_read_cycle + 1;
      window_high = jd_cycle - start_raise_cycle;
      if (slot_cycles_outside(cycles, window_low, window_high))
        fail($sformatf("rst_ctl_n at offset %0d: SLOT_CYCLES %0d outside %0d to %0d", offset, cycles, window_low, window_high));
      outcome_count[dropped ? 3 : 0]++;
    end else begin
      if (status[2:0] !== 3'b000 && status[2:0] !== 3'b010)
        fail($sformatf("rst_ctl_n at offset %0d: no slot started, STATUS %08h", offset, status));
      if (flags !== 32'd0)
        fail($sformatf("rst_ctl_n at offset %0d: no slot started, IRQ_STATUS expected 0, got %08h", offset, flags));
      if (!dropped)
        fail($sformatf("rst_ctl_n at offset %0d: START completed but no slot started", offset));
      outcome_count[3]++;
    end
    slot_open = 1'b0;
    reg_write(REG_FIELD_BASE, SWEEP_FIELD_BASE);
    if (follow) begin
      run_zero_slot(SWEEP_FIELD_BASE);
      check_zero_slot_length();
    end
  endtask

  task automatic test_sweep_start();
    int jd_latency;
    int ctl_latency;
    setup_zero_slots(SWEEP_FIELD_BASE);
    calibrate_zero_slot(jd_latency, ctl_latency);
    for (int offset = 0; offset <= jd_latency + 30 && !failed; offset++)
      start_under_jd_reset(offset, follow_with_slot(offset, jd_latency + 30));
    step = "";
    report_outcomes($sformatf("START with rst_jd_n at each of %0d clk_jd cycles", jd_latency + 31));
    covered("rst_jd_n asserted in each clk_jd cycle of a START transfer and of the BUSY status that follows, then a status read and, every fourth cycle, a new slot");
    for (int offset = 0; offset <= ctl_latency + 14 && !failed; offset++)
      start_under_ctl_reset(offset, follow_with_slot(offset, ctl_latency + 14));
    step = "";
    report_outcomes($sformatf("START with rst_ctl_n at each of %0d clk_ctl cycles", ctl_latency + 15));
    covered("rst_ctl_n asserted in each clk_ctl cycle of a START transfer, access in the first cycle after release, then, every fourth cycle, a new slot");
  endtask

  // RESPONSE_DATA to an unread word, after a write of zero to a read word whose address differs in every bit
  task automatic response_under_reset(bit jd, int offset, bit follow);
    logic [31:0] error;
    logic [31:0] pointer_after;
    logic [31:0] flags;
    int pointer;
    bit undecided;
    bit completed;
    bit dropped;
    step = $sformatf("[RESPONSE_DATA, %s at offset %0d] ", jd ? "rst_jd_n" : "rst_ctl_n", offset);
    pointer = 32 * (offset % 16) + 31;
    clear_flags();
    reg_write(REG_RESPONSE_POINTER, (~pointer) & 32'h1FF);
    reg_write(REG_RESPONSE_DATA, 32'd0);
    reg_write(REG_RESPONSE_POINTER, pointer);
    fork
      access(1'b1, REG_RESPONSE_DATA, 32'h5A5A_A5A5 ^ offset);
      begin
        @(request_raised);
        if (jd)
          wait_jd_cycles(offset);
        else
          wait_ctl_cycles(offset);
        pulse_resets(jd, !jd, RESET_NS);
      end
    join
    dropped = last_dropped;
    if (!dropped)
      check_completion(1'b1, REG_RESPONSE_DATA, 32'h0);
    undecided = reset_before_decision();
    completed = reset_after_completion();
    while (rst_jd_n !== 1'b1 || rst_ctl_n !== 1'b1)
      @(ctl_tick);
    wait_ctl_cycles(16);
    reg_read(REG_ERROR, error);
    reg_read(REG_RESPONSE_POINTER, pointer_after);
    reg_read(REG_IRQ_STATUS, flags);
    if (jd) begin
      if (undecided && error !== ERROR_JD_RESET)
        fail($sformatf("RESPONSE_DATA with rst_jd_n %0d clk_jd cycles after the request, before it can be decided: ERROR expected JD_RESET, got %08h", offset, error));
      if (completed && error !== 32'd0)
        fail($sformatf("RESPONSE_DATA completed before rst_jd_n (offset %0d): ERROR %08h", offset, error));
      if (error !== 32'd0 && error !== ERROR_JD_RESET)
        fail($sformatf("RESPONSE_DATA with rst_jd_n at offset %0d: ERROR %08h", offset, error));
      if (error == 0 && pointer_after != ((pointer + 1) % 512))
        fail($sformatf("RESPONSE_DATA completed normally (rst_jd_n offset %0d) but the pointer reads %03h, expected %03h", offset, pointer_after, (pointer + 1) % 512));
      if (error != 0 && pointer_after != pointer)
        fail($sformatf("RESPONSE_DATA with rst_jd_n at offset %0d ended with ERROR.JD_RESET but the pointer reads %03h, expected %03h", offset, pointer_after, pointer));
      if (flags !== (error != 0 ? IRQ_ERROR : 32'd0))
        fail($sformatf("RESPONSE_DATA with rst_jd_n at offset %0d: IRQ_STATUS %08h with ERROR %08h", offset, flags, error));
      outcome_count[error == 0 ? 0 : 2]++;
    end else begin
      if (error !== 32'd0 || flags !== 32'd0)
        fail($sformatf("RESPONSE_DATA with rst_ctl_n at offset %0d: ERROR %08h IRQ_STATUS %08h", offset, error, flags));
      if (pointer_after !== 32'd0)
        fail($sformatf("RESPONSE_DATA with rst_ctl_n at offset %0d: pointer %03h, expected the reset value 0", offset, pointer_after));
      outcome_count[dropped ? 3 : 0]++;
      reg_write(REG_FIELD_BASE, SWEEP_FIELD_BASE);
    end
    if (follow) begin
      run_zero_slot(SWEEP_FIELD_BASE);
      check_zero_slot_length();
    end
  endtask

  task automatic test_sweep_response();
    int jd_latency;
    int ctl_latency;
    setup_zero_slots(SWEEP_FIELD_BASE);
    calibrate_zero_slot(jd_latency, ctl_latency);
    reg_write(REG_RESPONSE_POINTER, 32'h1F);
    reg_write(REG_RESPONSE_DATA, 32'h1234_5678);
    jd_latency = int'(last_ack_jd - last_raise_jd);
    ctl_latency = last_cycles;
    $display("RESPONSE_DATA completes in %0d clk_ctl cycles (%0d clk_jd)", ctl_latency, jd_latency);
    for (int offset = 0; offset <= jd_latency + 4 && !failed; offset++)
      response_under_reset(1'b1, offset, follow_with_slot(offset, jd_latency + 4));
    step = "";
    report_outcomes($sformatf("RESPONSE_DATA with rst_jd_n at each of %0d clk_jd cycles", jd_latency + 5));
    covered("rst_jd_n asserted in each clk_jd cycle of a RESPONSE_DATA transfer: ERROR.JD_RESET, pointer and memory whole, then a status read and, every fourth cycle, a new slot");
    for (int offset = 0; offset <= ctl_latency + 2 && !failed; offset++)
      response_under_reset(1'b0, offset, follow_with_slot(offset, ctl_latency + 2));
    step = "";
    report_outcomes($sformatf("RESPONSE_DATA with rst_ctl_n at each of %0d clk_ctl cycles", ctl_latency + 3));
    covered("rst_ctl_n asserted in each clk_ctl cycle of a RESPONSE_DATA transfer: memory whole, then a status read and, every fourth cycle, a new slot");
  endtask

  // a two-code slot with rst_jd_n offset clk_jd cycles after the edge at which its last symbol transfers.
  // a negative offset is placed from the first read with the distance that the earlier slots showed at the ports
  task automatic status_under_jd_reset(inout longint end_offset, input int offset);
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] error;
    realtime irq_time;
    bit done_delivered;
    bit reset_started;
    bit ended;
    step = $sformatf("[DONE status, rst_jd_n at offset %0d] ", offset);
    clear_flags();
    start_slot(case_registers[1]);
    irq_time = 0;
    reset_started = 1'b0;
    fork
      begin
        if (offset < 0) begin
          while (read_count == 0 && !failed)
            @(jd_tick);
          wait_jd_cycles(first_read_cycle + end_offset + offset - jd_cycle);
        end else begin
          while (symbol_index < symbol_total && !failed)
            @(jd_tick);
          wait_jd_cycles(offset);
        end
        ended = symbol_total > 0 && symbol_index == symbol_total;
        reset_started = 1'b1;
        pulse_resets(1'b1, 1'b0, RESET_NS);
      end

      // an interrupt seen after the reset asserts is never counted as delivered, so the watch ends there
      begin
        while (read_count == 0 && !failed)
          @(jd_tick);
        while (reg_irq !== 1'b1 && !reset_started && !failed)
          @(ctl_tick);
        if (reg_irq === 1'b1)
          irq_time = $realtime;
      end
    join
    done_delivered = irq_time != 0 && irq_time < reset_assert_time;
    if (ended && reset_assert_jd - last_symbol_cycle != offset)
      fail($sformatf("rst_jd_n placed %0d clk_jd cycles after the last symbol, not %0d", reset_assert_jd - last_symbol_cycle, offset));
    if (ended && end_offset >= 0 && last_symbol_cycle - first_read_cycle != end_offset)
      fail($sformatf("last symbol %0d clk_jd cycles after the first read, %0d in the earlier slots", last_symbol_cycle - first_read_cycle, end_offset));
    if (ended)
      end_offset = last_symbol_cycle - first_read_cycle;

    wait_ctl_cycles(20);
    wait_not_busy(status, 4, 400);
    reg_read(REG_IRQ_STATUS, flags);
    reg_read(REG_ERROR, error);
    if (error !== 32'd0)
      fail($sformatf("rst_jd_n at offset %0d of the status transfer: ERROR %08h", offset, error));
    if (done_delivered && (status[2:0] !== 3'b010 || flags !== IRQ_DONE))
      fail($sformatf("rst_jd_n after DONE arrived (offset %0d): STATUS %08h IRQ_STATUS %08h, expected DONE only", offset, status, flags));
    if (ended && (status[1] !== 1'b1 || flags[0] !== 1'b1))
      fail($sformatf("rst_jd_n %0d clk_jd cycles after the last symbol transferred: STATUS %08h IRQ_STATUS %08h, expected DONE", offset, status, flags));
    if (!ended && (status[2:0] !== 3'b100 || flags !== IRQ_ABORT))
      fail($sformatf("rst_jd_n before the last symbol transferred (offset %0d): STATUS %08h IRQ_STATUS %08h, expected ABORTED only", offset, status, flags));
    if (status[2:0] == 3'b010 && status !== case_status)
      fail($sformatf("rst_jd_n at offset %0d of the status transfer: STATUS %08h", offset, status));
    if (status[2:1] == 2'b00 || flags[1] !== status[2] || flags[0] !== status[1])
      fail($sformatf("rst_jd_n at offset %0d of the status transfer: STATUS %08h IRQ_STATUS %08h", offset, status, flags));
    outcome_count[status[2] ? (status[1] ? 1 : 2) : 0]++;
    if (done_delivered)
      outcome_count[3]++;
    slot_open = 1'b0;
  endtask

  // a zero slot with rst_ctl_n at the given offset from its first read, around the DONE status transfer
  task automatic status_under_ctl_reset(longint start_offset, int offset);
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] error;
    realtime irq_time;
    realtime release_time;
    realtime end_earliest;
    realtime end_latest;
    bit done_delivered;
    bit reset_started;
    step = $sformatf("[DONE status, rst_ctl_n at offset %0d] ", offset);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    start_slot(SWEEP_FIELD_BASE);
    irq_time = 0;
    reset_started = 1'b0;
    fork
      begin
        while (read_count == 0 && !failed)
          @(jd_tick);
        wait_jd_cycles(start_offset);
        wait_ctl_cycles(offset);
        reset_started = 1'b1;
        pulse_resets(1'b0, 1'b1, RESET_NS);
        release_time = $realtime;
      end

      // an interrupt seen after the reset asserts is never counted as delivered, so the watch ends there
      begin
        while (read_count == 0 && !failed)
          @(jd_tick);
        while (reg_irq !== 1'b1 && !reset_started && !failed)
          @(ctl_tick);
        if (reg_irq === 1'b1)
          irq_time = $realtime;
      end
    join
    done_delivered = irq_time != 0 && irq_time < reset_assert_time;

    // the datapath starts after the START request and by the first read, and the slot ends after its last read
    end_earliest = jd_edge_time(start_raise_cycle + longint'(zero_slot_cycles) - ZERO_SLOT_SPREAD);
    if (jd_edge_time(last_read_cycle) > end_earliest)
      end_earliest = jd_edge_time(last_read_cycle);
    end_latest = jd_edge_time(first_read_cycle + longint'(zero_slot_cycles) + ZERO_SLOT_SPREAD - 1);
    wait_ctl_cycles(16);
    wait_not_busy(status, 4, 400);
    reg_read(REG_IRQ_STATUS, flags);
    reg_read(REG_ERROR, error);
    if (error !== 32'd0)
      fail($sformatf("reset at offset %0d of the status transfer: ERROR %08h", offset, error));
    if (read_count != SLOT_READS)
      fail($sformatf("rst_ctl_n at offset %0d of the status transfer: %0d reads, expected %0d", offset, read_count, SLOT_READS));
    if (status[2] !== 1'b0 || (status[1] && status !== STATUS_DONE))
      fail($sformatf("rst_ctl_n at offset %0d of the status transfer: STATUS %08h", offset, status));
    if (done_delivered && flags !== 32'd0)
      fail($sformatf("rst_ctl_n after DONE arrived (offset %0d): IRQ_STATUS %08h, the first status must raise no DONE", offset, flags));
    if (end_latest < release_time && flags !== 32'd0)
      fail($sformatf("rst_ctl_n released after the slot end (offset %0d): IRQ_STATUS %08h, the first status must raise no DONE", offset, flags));

    // the first status after the release arrives within 12 clk_ctl cycles, and a slot that ends later raises DONE
    if (release_time + 12.0 * CTL_PERIOD_NS < end_earliest && flags !== IRQ_DONE)
      fail($sformatf("rst_ctl_n released 12 clk_ctl cycles before the slot end (offset %0d): IRQ_STATUS %08h, expected DONE", offset, flags));
    if (flags & ~IRQ_DONE)
      fail($sformatf("rst_ctl_n at offset %0d of the status transfer: IRQ_STATUS %08h", offset, flags));
    outcome_count[flags[0] ? 0 : 3]++;
    reg_write(REG_FIELD_BASE, SWEEP_FIELD_BASE);
    slot_open = 1'b0;
  endtask

  task automatic test_sweep_status();
    int jd_latency;
    int ctl_latency;
    longint irq_offset;
    longint start_offset;
    longint end_offset;
    int last_offset;

    // rst_jd_n from the two-code slot's last symbol to the first reset after its DONE interrupt, then in the three cycles before
    load_two_code_case();
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    end_offset = -1;
    last_offset = 0;
    for (int offset = 0; outcome_count[3] == 0 && !failed; offset++) begin
      if (offset > 40)
        fail("no DONE interrupt before rst_jd_n 40 clk_jd cycles after the last symbol");
      status_under_jd_reset(end_offset, offset);
      last_offset = offset;
    end
    for (int offset = -1; offset >= -3 && !failed; offset--)
      status_under_jd_reset(end_offset, offset);
    step = "";
    $display("rst_jd_n from 3 clk_jd cycles before the last symbol (%0d after the first read) to %0d after it: %0d DONE, %0d DONE and ABORTED, %0d ABORTED",
             end_offset, last_offset, outcome_count[0], outcome_count[1], outcome_count[2]);
    clear_outcomes();
    covered("rst_jd_n asserted in each clk_jd cycle from 3 before the last symbol to the first after the DONE interrupt, DONE from the last symbol's edge on, then a status read and a new slot");

    // rst_ctl_n around the end of a zero slot
    setup_zero_slots(SWEEP_FIELD_BASE);
    calibrate_zero_slot(jd_latency, ctl_latency);
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    clear_flags();
    start_slot(SWEEP_FIELD_BASE);
    while (read_count == 0 && !failed)
      @(jd_tick);
    while (reg_irq !== 1'b1 && !failed)
      @(ctl_tick);
    irq_offset = jd_cycle - first_read_cycle;
    finish_slot(32'd0, 1'b1);
    $display("DONE interrupt %0d clk_jd cycles after the first read", irq_offset);

    // a reset in the first 8 clk_ctl cycles is released more than 12 clk_ctl cycles before the slot ends
    start_offset = irq_offset > 64 ? irq_offset - 64 : 0;
    for (int offset = 0; offset <= 34 && !failed; offset++)
      if (offset >= 8 || offset % 4 == 0)
        status_under_ctl_reset(start_offset, offset);
    step = "";
    $display("rst_ctl_n around the DONE status transfer: %0d with a DONE interrupt, %0d without", outcome_count[0], outcome_count[3]);
    clear_outcomes();
    covered("rst_ctl_n asserted in each clk_ctl cycle around the DONE status transfer, then a status read and a new slot");
    status_after_end();
    sweep_ctl_release();
    sweep_start_at_release();
  endtask

  // a STATUS read whose request is first sampled offset_ns after rst_jd_n asserts in mid-slot
  task automatic status_read_under_jd_reset(real offset_ns);
    logic [31:0] status;
    logic [31:0] flags;
    real sample_ns;
    real sampled_ns;
    step = $sformatf("[STATUS read %0.1f ns after rst_jd_n] ", offset_ns);
    clear_flags();
    start_slot(SWEEP_FIELD_BASE);
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("STATUS before the reset: %08h, expected BUSY", status));

    // the read is raised at the fifth falling clk_ctl edge from here and sampled at the rising edge after it
    @(ctl_tick);
    sample_ns = ctl_origin_ns + real'(ctl_cycle + 5) * ctl_step_ns;
    fork
      begin
        #(sample_ns - offset_ns - $realtime);
        pulse_resets(1'b1, 1'b0, RESET_NS);
      end
      begin
        wait_ctl_cycles(4);
        reg_read(REG_STATUS, status);
      end
    join
    sampled_ns = ctl_origin_ns + real'(last_raise_ctl) * ctl_step_ns - reset_assert_time;
    if (sampled_ns > offset_ns + 0.01 || sampled_ns < offset_ns - 0.01)
      fail($sformatf("STATUS request sampled %0.3f ns after the reset", sampled_ns));
    if (status[2:0] !== 3'b001 && status[2:0] !== 3'b100)
      fail($sformatf("STATUS read sampled %0.1f ns after rst_jd_n in mid-slot: %08h, expected BUSY, or ABORTED without BUSY", offset_ns, status));
    outcome_count[status[0] ? 0 : 2]++;

    wait_ctl_cycles(16);
    reg_read(REG_STATUS, status);
    reg_read(REG_IRQ_STATUS, flags);
    if (status[2:0] !== 3'b100 || flags !== IRQ_ABORT)
      fail($sformatf("after rst_jd_n in mid-slot: STATUS %08h IRQ_STATUS %08h, expected ABORTED only", status, flags));
    slot_open = 1'b0;
  endtask

  // either reset alone after a slot has ended, and a STATUS read as rst_jd_n arrives
  task automatic status_after_end();
    logic [31:0] status;
    logic [31:0] flags;
    logic [31:0] cycles;
    logic [31:0] first_cycles;
    longint end_cycle;
    longint window_low;
    longint window_high;
    int delays [0:2];

    // rst_ctl_n alone at three delays after the two-code slot's last symbol
    load_two_code_case();
    fill_buffer(0);
    write_responses();
    write_configuration(case_registers[1]);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, 32'd0);
    ready_mode = READY_ALWAYS;
    start_slot(case_registers[1]);
    while (symbol_index < symbol_total && !failed)
      @(jd_tick);
    end_cycle = last_symbol_cycle;
    window_low = end_cycle - (first_read_cycle < start_ack_cycle ? first_read_cycle : start_ack_cycle) + 1;
    window_high = end_cycle - start_raise_cycle;
    delays[0] = 0;
    delays[1] = 100;
    delays[2] = 2000;
    first_cycles = '0;
    for (int n = 0; n < 3 && !failed; n++) begin
      step = $sformatf("[rst_ctl_n %0d clk_jd cycles after the last symbol] ", delays[n]);
      if (jd_cycle > end_cycle + delays[n])
        fail($sformatf("the reads after the last reset ended %0d clk_jd cycles after the last symbol", jd_cycle - end_cycle));
      wait_jd_cycles(end_cycle + delays[n] - jd_cycle);
      pulse_resets(1'b0, 1'b1, RESET_NS);
      wait_ctl_cycles(22);
      reg_read(REG_STATUS, status);
      reg_read(REG_SLOT_CYCLES, cycles);
      reg_read(REG_IRQ_STATUS, flags);
      if (n == 0)
        first_cycles = cycles;
      if (status !== case_status || flags !== 32'd0)
        fail($sformatf("STATUS %08h IRQ_STATUS %08h, expected %08h and 00000000", status, flags, case_status));
      if (slot_cycles_outside(cycles, window_low, window_high) || cycles !== first_cycles)
        fail($sformatf("SLOT_CYCLES %0d, expected %0d to %0d and the same after every reset", cycles, window_low, window_high));
    end
    if (read_count != SLOT_READS)
      fail($sformatf("case %s: %0d reads, expected %0d", slot_case, read_count, SLOT_READS));
    slot_open = 1'b0;
    step = "";
    if (!failed)
      $display("slot two_code after rst_ctl_n: STATUS %08h, SLOT_CYCLES %0d (measured %0d to %0d)", status, cycles, window_low, window_high);
    covered("rst_ctl_n alone 0, 100 and 2,000 clk_jd cycles after a slot's last symbol: STATUS.DONE and the results loaded, no DONE interrupt");

    // rst_jd_n alone after the DONE interrupt
    setup_zero_slots(SWEEP_FIELD_BASE);
    clear_flags();
    reg_write(REG_IRQ_ENABLE, IRQ_DONE);
    start_slot(SWEEP_FIELD_BASE);
    finish_slot(32'd0, 1'b1);
    reg_write(REG_IRQ_STATUS, IRQ_DONE);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    wait_ctl_cycles(20);
    reg_read(REG_IRQ_STATUS, flags);
    reg_read(REG_STATUS, status);
    if (flags !== 32'd0 || status[2:0] !== 3'b010)
      fail($sformatf("rst_jd_n after the DONE interrupt was taken: IRQ_STATUS %08h STATUS %08h, expected no flag and DONE only", flags, status));
    covered("rst_jd_n alone after the DONE interrupt: no second DONE, STATUS.DONE kept");

    // STATUS read sampled 0.5 to 68 ns after rst_jd_n. The steps start at 0.5 ns so that the reset and the sampling edge never share a time step.
    for (int n = 0; n < 28 && !failed; n++) begin
      status_read_under_jd_reset(0.5 + 2.5 * n);
      wait_ctl_cycles(16);
    end
    step = "";
    $display("STATUS read during rst_jd_n: %0d BUSY, %0d ABORTED", outcome_count[0], outcome_count[2]);
    clear_outcomes();
    covered("STATUS read sampled every 2.5 ns from 0.5 to 68 ns after rst_jd_n in mid-slot: BUSY, or ABORTED without BUSY");
  endtask

  // rst_ctl_n released 6 to 12 clk_jd cycles before the two-code slot's last symbol transfers, with that symbol held.
  // every trial of a series releases at one quarter step of clk_jd and one lead to the next clk_ctl edge, so that only the end moves between its trials
  localparam int RELEASE_SERIES = 4;
  localparam int RELEASE_FIRST = 6;
  localparam int RELEASE_LAST = 12;
  localparam int RELEASE_SPAN = 24;
  localparam real RELEASE_MARGIN_NS = 0.12;
  int release_outcome [0:RELEASE_SERIES-1][0:RELEASE_SPAN-1];
  string release_order [0:RELEASE_SERIES-1][0:RELEASE_SPAN-1];
  real release_before_ns;
  real release_lead_ns;
  longint end_cycles_offset;

  task automatic wait_last_offered();
    while ((sym_valid !== 1'b1 || sym_last !== 1'b1) && !failed) begin
      @(jd_tick);
      if (jd_cycle - start_raise_cycle > slot_timeout)
        fail($sformatf("case %s: last symbol not offered after %0d clk_jd cycles", slot_case, slot_timeout));
    end
  endtask

  // least distance between a clk_ctl edge and a clk_jd edge from the assertion to 9 clk_ctl cycles after the release
  function automatic real release_margin();
    real edge_ns;
    real phase_ns;
    real margin_ns;
    margin_ns = jd_step_ns;
    for (int j = -5; j <= 9; j++) begin
      edge_ns = release_lead_ns - release_before_ns + real'(j) * ctl_step_ns;
      phase_ns = edge_ns - $floor(edge_ns / jd_step_ns) * jd_step_ns;
      if (phase_ns < margin_ns)
        margin_ns = phase_ns;
      if (jd_step_ns - phase_ns < margin_ns)
        margin_ns = jd_step_ns - phase_ns;
    end
    return margin_ns;
  endfunction

  // 140 clk_jd cycles hold 65 clk_ctl cycles, over which the phase between the clocks steps through its range in about 0.11 ns
  function automatic longint release_edge(longint earliest);
    longint best;
    real best_error;
    real release_ns;
    real error;
    best = earliest;
    best_error = ctl_step_ns;
    for (longint k = earliest; k < earliest + 140; k++) begin
      release_ns = jd_edge_time(k) - release_before_ns;
      error = ctl_edge_time(ctl_edge_after(release_ns)) - release_ns - release_lead_ns;
      if (error < 0.0)
        error = -error;
      if (error < best_error) begin
        best = k;
        best_error = error;
      end
    end
    return best;
  endfunction

  // the clk_jd edge after the assertion, the clk_ctl edges up to the release, and the clk_jd edge after each clk_ctl edge from the assertion on
  function automatic string edge_order(longint anchor, real release_ns);
    string text;
    longint first;
    first = ctl_edge_after(release_ns - RESET_NS) - 1;
    text = $sformatf("%0d %0d:", jd_edge_after(release_ns - RESET_NS) - anchor, ctl_edge_after(release_ns) - first);
    for (longint n = first; n < first + 14; n++)
      text = {text, $sformatf(" %0d", jd_edge_after(ctl_edge_time(n)) - anchor)};
    return text;
  endfunction

  task automatic end_after_ctl_release(int series, int offset);
    logic [31:0] status;
    logic [31:0] previous;
    logic [31:0] cycles;
    logic [31:0] flags;
    logic [31:0] error;
    longint anchor;
    longint offered;
    longint lag_end;
    longint expected;
    real release_ns;
    real end_ns;
    int reads;
    string outcome;
    step = $sformatf("[rst_ctl_n released %0.2f clk_jd cycles before the last symbol] ", real'(offset) + release_before_ns / jd_step_ns);
    write_configuration(case_registers[1]);
    clear_flags();
    ready_mode = READY_HOLD_LAST;
    ready_from_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    start_slot(case_registers[1]);
    wait_last_offered();
    offered = jd_cycle;
    anchor = release_edge(jd_cycle + 10);
    release_ns = jd_edge_time(anchor) - release_before_ns;
    release_order[series][offset] = edge_order(anchor, release_ns);
    ready_from_cycle = anchor + offset;
    #(release_ns - RESET_NS - $realtime);
    pulse_resets(1'b0, 1'b1, RESET_NS);

    // STATUS back to back until the status lag has passed after the release and after the end
    previous = STATUS_BUSY;
    reads = 0;
    lag_end = ctl_cycle + 14;
    while ((symbol_index < symbol_total || ctl_cycle < lag_end) && !failed) begin
      reg_read(REG_STATUS, status);
      reads++;
      if (status[1:0] == 2'b11)
        fail($sformatf("STATUS %08h, BUSY and DONE together", status));
      if ((status !== STATUS_BUSY && status !== case_status) || (previous === case_status && status !== case_status))
        fail($sformatf("STATUS %08h after %08h, expected 00000001 until the first status arrives and then %08h", status, previous, case_status));
      previous = status;
      if (symbol_index == symbol_total && lag_end < last_symbol_ctl + 14)
        lag_end = last_symbol_ctl + 14;
      if (jd_cycle > anchor + 1000)
        fail("last symbol not transferred 1,000 clk_jd cycles after the release");
    end
    reg_read(REG_STATUS, status);
    reg_read(REG_SLOT_CYCLES, cycles);
    reg_read(REG_IRQ_STATUS, flags);
    reg_read(REG_ERROR, error);
    if (last_symbol_cycle != anchor + offset)
      fail($sformatf("last symbol transferred %0d clk_jd cycles after the release's clk_jd edge, not %0d", last_symbol_cycle - anchor, offset));
    expected = end_cycles_offset + last_symbol_cycle - first_read_cycle;
    if (status !== case_status || longint'(cycles) != expected)
      fail($sformatf("STATUS %08h SLOT_CYCLES %0d, expected %08h and %0d as without the reset", status, cycles, case_status, expected));
    if ((flags & ~IRQ_DONE) != 0 || error !== 32'd0)
      fail($sformatf("IRQ_STATUS %08h ERROR %08h, expected no flag but IRQ_STATUS.DONE", flags, error));
    release_outcome[series][offset] = int'(flags[0]);
    end_ns = jd_edge_time(last_symbol_cycle);
    outcome = "end in the first status";
    if (flags[0])
      outcome = "DONE interrupt from a later status";
    if (!failed)
      $display("rst_ctl_n released %0.2f clk_jd cycles before the last symbol, %0.2f ns before a clk_ctl edge, symbol held %0d cycles, end %0.2f ns after a clk_ctl edge: %0d STATUS reads, SLOT_CYCLES %0d, %s",
               real'(offset) + release_before_ns / jd_step_ns, ctl_edge_time(ctl_edge_after(release_ns)) - release_ns,
               last_symbol_cycle - offered, end_ns - ctl_edge_time(ctl_edge_after(end_ns) - 1), reads, cycles,
               outcome);
    slot_open = 1'b0;
  endtask

  task automatic sweep_ctl_release();
    longint offered;
    int offset;
    int boundary;
    int trials;
    int carried;
    int exact;
    int moved;
    string leads;
    string offsets;
    load_two_code_case();
    fill_buffer(0);
    write_responses();

    // the same slot without the reset. SLOT_CYCLES runs to the last symbol's transfer, so each trial expects this count moved by its own hold.
    write_configuration(case_registers[1]);
    clear_flags();
    ready_mode = READY_HOLD_LAST;
    ready_from_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    start_slot(case_registers[1]);
    wait_last_offered();
    offered = jd_cycle;
    ready_from_cycle = jd_cycle + 38;
    finish_slot(32'd0, 1'b0);
    end_cycles_offset = longint'(last_slot_cycles) - (last_symbol_cycle - first_read_cycle);
    if (!failed)
      $display("slot two_code without a reset: SLOT_CYCLES %0d with the last symbol held %0d cycles, %0d more than the clk_jd cycles from the first read to the last symbol",
               last_slot_cycles, last_symbol_cycle - offered, end_cycles_offset);

    // series 0 takes every offset of the window, and each series walks to the two offsets a cycle apart where the end moves from the first status after the release to a later one.
    // only the end moves within a series, so at the earlier of the two the release's status left in the cycle after the last symbol's edge
    for (int i = 0; i < RELEASE_SERIES * RELEASE_SPAN; i++) begin
      release_outcome[i / RELEASE_SPAN][i % RELEASE_SPAN] = -1;
      release_order[i / RELEASE_SPAN][i % RELEASE_SPAN] = "";
    end
    boundary = RELEASE_FIRST;
    trials = 0;
    carried = 0;
    exact = 0;
    moved = 0;
    leads = "";
    offsets = "";
    for (int series = 0; series < RELEASE_SERIES && !failed; series++) begin
      release_before_ns = real'(series) * jd_step_ns / 4.0 + 0.1;
      release_lead_ns = real'(2 * series + 1) * ctl_step_ns / 8.0;

      // The clock phases repeat only to about 0.06 ns, so the clk_ctl offset grows in 0.1 ns steps until every clk_ctl edge near the reset's deassertion is at least 0.12 ns from a clk_jd edge
      while (release_margin() < RELEASE_MARGIN_NS)
        release_lead_ns += 0.1;
      if (series == 0)
        for (offset = RELEASE_FIRST; offset <= RELEASE_LAST && !failed; offset++) begin
          end_after_ctl_release(series, offset);
          trials++;
        end
      offset = boundary;
      while (!failed) begin
        if (release_outcome[series][offset] < 0) begin
          end_after_ctl_release(series, offset);
          trials++;
        end
        if (release_outcome[series][offset] == 0 && release_outcome[series][offset + 1] == 1)
          break;
        if (release_outcome[series][offset] == 1 && release_outcome[series][offset - 1] == 0) begin
          offset--;
          break;
        end
        offset += release_outcome[series][offset] == 0 ? 1 : -1;
        if (offset < 1 || offset > RELEASE_SPAN - 2) begin
          step = "";
          fail($sformatf("series %0d: the end never moved between the first status after the release and a later one", series));
        end
      end
      if (failed)
        break;
      boundary = offset;
      if (series > 0)
        leads = {leads, ", "};
      leads = {leads, $sformatf("%0.2f", release_lead_ns)};
      if (release_order[series][offset] == release_order[series][offset + 1]) begin
        if (exact > 0)
          offsets = {offsets, ", "};
        offsets = {offsets, $sformatf("%0.2f", real'(offset) + release_before_ns / jd_step_ns)};
        exact++;
      end
      for (int m = 0; m < RELEASE_SPAN; m++) begin
        if (release_outcome[series][m] == 0)
          carried++;
        if (release_outcome[series][m] >= 0 && release_order[series][m] != release_order[series][offset])
          moved++;
      end
    end
    step = "";
    ready_mode = READY_ALWAYS;
    if (exact == 0 && !failed)
      fail("no series kept its edge order over the two offsets where the end moves, so no trial is known to have sent the release's status in the cycle after the end");
    if (!failed)
      $display("rst_ctl_n released 6 to 12 clk_jd cycles before the last symbol, quarter steps, clk_ctl leads %s ns: %0d trials, %0d with the end in the first status, %0d with a DONE interrupt from a later status, %0d with the release's status sent in the clk_jd cycle after the last symbol's edge (released %s cycles before it), %0d with an edge order unlike the rest of their series",
               leads, trials, carried, trials - carried, exact, offsets, moved);
    covered("rst_ctl_n released in each clk_jd cycle from 6 to 12 before the last symbol transfers and in quarter clk_jd steps at four clk_ctl phases, among them the release's status sent in the cycle after the end: STATUS never BUSY and DONE together, then DONE with the SLOT_CYCLES of the slot without the reset");
  endtask

  // START written as rst_ctl_n is released shortly before the two-code slot's last symbol transfers, then rst_ctl_n again while the START crosses
  localparam int STATUS_LAG = 12;
  logic [31:0] restart_status;
  logic [31:0] restart_cycles;
  longint restart_span;
  longint restart_offset;
  int restart_taken;
  int restart_missed;

  // least distance from a moment to a rising edge of either clock
  function automatic real edge_distance(real moment);
    real distance_ns;
    real other_ns;
    distance_ns = jd_edge_time(jd_edge_after(moment)) - moment;
    other_ns = moment - jd_edge_time(jd_edge_after(moment) - 1);
    if (other_ns < distance_ns)
      distance_ns = other_ns;
    other_ns = ctl_edge_time(ctl_edge_after(moment)) - moment;
    if (other_ns < distance_ns)
      distance_ns = other_ns;
    other_ns = moment - ctl_edge_time(ctl_edge_after(moment) - 1);
    if (other_ns < distance_ns)
      distance_ns = other_ns;
    return distance_ns;
  endfunction

  // 140 clk_jd cycles step the phase of clk_ctl through its range in about 0.11 ns, so the nearest edge to the asked phase is taken among them
  function automatic longint restart_edge(longint earliest, real lead_ns, real gap_ns, real ctl_lead_ns);
    longint best;
    real best_error;
    real release_ns;
    real error;
    best = -1;
    best_error = ctl_step_ns;
    for (longint k = earliest; k < earliest + 140; k++) begin
      release_ns = jd_edge_time(k) - lead_ns;
      error = ctl_edge_time(ctl_edge_after(release_ns)) - release_ns - ctl_lead_ns;
      if (error < 0.0)
        error = -error;
      if (error < best_error && edge_distance(release_ns - RESET_NS) >= 0.1 && edge_distance(release_ns) >= 0.1
          && edge_distance(release_ns + gap_ns) >= 0.1 && edge_distance(release_ns + gap_ns + RESET_NS) >= 0.1) begin
        best = k;
        best_error = error;
      end
    end
    return best;
  endfunction

  // the status lag counts from the second release and from the new slot's first read and last symbol
  task automatic read_restart_status(input longint release_ctl, input logic [31:0] held_status, inout bit busy_unread);
    logic [31:0] status;
    longint settled;
    reg_read(REG_STATUS, status);
    settled = release_ctl + STATUS_LAG;
    if (read_count > 0 && settled < ctl_edge_after(first_read_time) - 1 + STATUS_LAG)
      settled = ctl_edge_after(first_read_time) - 1 + STATUS_LAG;
    if (symbol_index == symbol_total && settled < last_symbol_ctl + STATUS_LAG)
      settled = last_symbol_ctl + STATUS_LAG;
    if (status[1:0] == 2'b11)
      fail($sformatf("STATUS %08h, BUSY and DONE together (%0d reads and %0d symbols of the new slot)", status, read_count, symbol_index));
    else if (status[2])
      fail($sformatf("STATUS %08h, ABORTED with no rst_jd_n", status));
    else if (last_raise_ctl < settled)
      return;
    else if (read_count == 0 && status[1:0] == 2'b01)
      busy_unread = 1'b1;
    else if (read_count == 0 && status !== held_status)
      fail($sformatf("STATUS %08h before any read of a new slot, expected %08h from the held slot or BUSY", status, held_status));
    else if (read_count > 0 && symbol_index < symbol_total && status[1:0] != 2'b01)
      fail($sformatf("STATUS %08h after %0d reads and %0d symbols of the new slot, expected BUSY without DONE", status, read_count, symbol_index));
    else if (symbol_index == symbol_total && status !== restart_status)
      fail($sformatf("STATUS %08h after the new slot's last symbol, expected %08h as without the resets", status, restart_status));
  endtask

  task automatic start_at_ctl_release(real lead_ns, real gap_ns, real ctl_lead_ns);
    logic [31:0] held_status;
    logic [31:0] cycles;
    logic [31:0] flags;
    logic [31:0] error;
    longint anchor;
    longint held_cycles;
    longint release_ctl;
    longint horizon;
    real release_ns;
    int reads;
    bit busy_unread;
    string outcome;
    step = $sformatf("[rst_ctl_n released %0.2f ns before the last symbol, asserted again %0.0f ns later] ", lead_ns, gap_ns);
    reads = 0;

    // two-code slot with its last symbol held to the chosen edge
    write_configuration(case_registers[1]);
    clear_flags();
    ready_mode = READY_HOLD_LAST;
    ready_from_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    start_slot(case_registers[1]);
    held_status = case_status;
    wait_last_offered();
    anchor = restart_edge(jd_cycle + 30, lead_ns, gap_ns, ctl_lead_ns);
    if (anchor < 0)
      fail("no clk_jd edge keeps the resets 0.1 ns from both clocks' edges");
    ready_from_cycle = anchor;
    release_ns = jd_edge_time(anchor) - lead_ns;
    #(release_ns - RESET_NS - $realtime);

    // START from the first release, the second reset during its crossing, the new slot tracked from the last symbol
    held_cycles = 0;
    fork
      begin
        pulse_resets(1'b0, 1'b1, RESET_NS);
        access(1'b1, REG_CONTROL, 32'h1);
      end
      begin
        #(RESET_NS + gap_ns);
        pulse_resets(1'b0, 1'b1, RESET_NS);
      end
      begin
        while (symbol_index < symbol_total && jd_cycle <= anchor && !failed)
          @(jd_tick);
        if (symbol_index < symbol_total || last_symbol_cycle != anchor)
          fail($sformatf("last symbol of the held slot not transferred at the chosen edge %0d", anchor));
        held_cycles = restart_offset + last_symbol_cycle - first_read_cycle;
        open_slot(RESET_FIELD_BASE);
      end
    join
    if (!last_dropped)
      check_completion(1'b1, REG_CONTROL, 32'h1);

    // STATUS back to back over the lag, then every 1,000 clk_jd cycles to the new slot's last symbol
    release_ctl = ctl_release_cycle;
    busy_unread = 1'b0;
    while (ctl_cycle < release_ctl + 20 && !failed) begin
      read_restart_status(release_ctl, held_status, busy_unread);
      reads++;
    end
    forever begin
      horizon = jd_cycle + 1000;
      while (jd_cycle < horizon && symbol_index < symbol_total && !failed)
        @(jd_tick);
      if (failed || symbol_index == symbol_total)
        break;
      read_restart_status(release_ctl, held_status, busy_unread);
      reads++;
      if (read_count == 0)
        break;
      if (jd_cycle > anchor + slot_timeout)
        fail($sformatf("new slot: %0d of %0d symbols and %0d reads after %0d clk_jd cycles", symbol_index, symbol_total, read_count, slot_timeout));
    end

    // the START took effect where the new slot read its chips
    if (read_count == 0) begin
      slot_open = 1'b0;
      if (busy_unread)
        fail("STATUS.BUSY after the status lag, but no slot started");
      reg_read(REG_SLOT_CYCLES, cycles);
      reg_read(REG_IRQ_STATUS, flags);
      reg_read(REG_ERROR, error);
      if (longint'(cycles) != held_cycles || flags !== 32'd0 || error !== 32'd0)
        fail($sformatf("no slot started: SLOT_CYCLES %0d IRQ_STATUS %08h ERROR %08h, expected %0d from the held slot, 00000000 and 00000000",
                       cycles, flags, error, held_cycles));
      restart_missed++;
    end else begin
      while (last_raise_ctl < last_symbol_ctl + STATUS_LAG && !failed) begin
        read_restart_status(release_ctl, held_status, busy_unread);
        reads++;
      end
      reg_read(REG_SLOT_CYCLES, cycles);
      reg_read(REG_IRQ_STATUS, flags);
      reg_read(REG_ERROR, error);
      if (read_count != SLOT_READS || last_symbol_cycle - first_read_cycle != restart_span)
        fail($sformatf("new slot: %0d reads and %0d clk_jd cycles from the first read to the last symbol, expected %0d and %0d",
                       read_count, last_symbol_cycle - first_read_cycle, SLOT_READS, restart_span));
      if (cycles !== restart_cycles)
        fail($sformatf("new slot: SLOT_CYCLES %0d, expected %0d as without the resets", cycles, restart_cycles));
      if (flags !== IRQ_DONE || error !== 32'd0)
        fail($sformatf("new slot: IRQ_STATUS %08h ERROR %08h after its end, expected 00000001 and 00000000", flags, error));
      restart_taken++;
    end
    outcome = "the START had no effect";
    if (read_count > 0)
      outcome = "the START started a slot";
    if (!failed)
      $display("rst_ctl_n released %0.2f ns before the last symbol and %0.2f ns before a clk_ctl edge, again %0.0f ns later: %s, %0d STATUS reads, SLOT_CYCLES %0d",
               lead_ns, ctl_edge_time(ctl_edge_after(release_ns)) - release_ns, gap_ns, outcome, reads, cycles);
    slot_open = 1'b0;
  endtask

  // first release before the last symbol in quarter clk_jd steps, every half step from 42 to 79 ns, where the START can meet the held slot's end status still unsent.
  // second assertion in ns after the first release, spread over the START's crossing, and the first release's lead on clk_ctl in sixteenths of its period
  localparam int RESTART_TRIALS = 16;
  localparam int RESTART_QUARTERS [0:RESTART_TRIALS-1] = '{11, 16, 23, 25, 27, 29, 31, 33, 35, 37, 39, 41, 43, 48, 54, 60};
  localparam int RESTART_GAPS [0:RESTART_TRIALS-1] = '{70, 100, 80, 120, 160, 110, 150, 100, 140, 90, 130, 80, 120, 160, 70, 130};
  localparam int RESTART_PHASES [0:RESTART_TRIALS-1] = '{1, 7, 13, 3, 9, 15, 5, 11, 1, 7, 13, 3, 9, 15, 5, 11};

  task automatic sweep_start_at_release();
    real lead_ns;
    load_two_code_case();
    fill_buffer(0);
    write_responses();

    // the new slot's START leaves a register file just out of reset, so the reference runs with the reset values
    reg_write(REG_THRESHOLD, RESET_THRESHOLD);
    reg_write(REG_FIELD_BASE, RESET_FIELD_BASE);
    reg_write(REG_OUT_SCALE, RESET_OUT_SCALE);
    clear_flags();
    ready_mode = READY_ALWAYS;
    start_slot(RESET_FIELD_BASE);
    finish_slot(32'd0, 1'b0);
    restart_status = last_slot_status;
    restart_cycles = last_slot_cycles;
    restart_span = last_symbol_cycle - first_read_cycle;
    restart_offset = longint'(last_slot_cycles) - restart_span;

    // 0.15 ns keeps a release at whole clk_jd steps off the clk_jd edge
    restart_taken = 0;
    restart_missed = 0;
    for (int n = 0; n < RESTART_TRIALS && !failed; n++) begin
      lead_ns = real'(RESTART_QUARTERS[n]) * jd_step_ns / 4.0 + 0.15;
      start_at_ctl_release(lead_ns, real'(RESTART_GAPS[n]), real'(RESTART_PHASES[n]) * ctl_step_ns / 16.0);
    end
    step = "";
    ready_mode = READY_ALWAYS;
    if (!failed)
      $display("START written at a rst_ctl_n release 20 to 110 ns before the two-code slot's last symbol, rst_ctl_n again 70 to 160 ns later: %0d trials, %0d started a new slot, %0d had no effect",
               restart_taken + restart_missed, restart_taken, restart_missed);
    covered("START written at a rst_ctl_n release 20 to 110 ns before a slot's last symbol, rst_ctl_n again while it crosses: STATUS never BUSY and DONE together, BUSY without DONE over a new slot, then DONE, its SLOT_CYCLES and IRQ_STATUS.DONE, or the held slot's end kept where no slot started");
  endtask

  // main
  realtime watchdog_ns;

  initial begin
    real jd_phase;
    real ctl_phase;
    int jd_period_ps;
    int ctl_period_ps;
    failed = 1'b0;
    step = "";
    test_name = "workload";
    seed = 1;
    jd_period_ns = 7.299;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", jd_period_ns));
    eco_revision = $test$plusargs("eco");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    void'(random_word());

    jd_period_ps = int'(jd_period_ns * 1000.0);
    ctl_period_ps = int'(CTL_PERIOD_NS * 1000.0);
    jd_high_ns = (jd_period_ps / 2) * 0.001;
    jd_low_ns = (jd_period_ps - jd_period_ps / 2) * 0.001;
    ctl_high_ns = (ctl_period_ps / 2) * 0.001;
    ctl_low_ns = (ctl_period_ps - ctl_period_ps / 2) * 0.001;
    jd_phase = random_below(jd_period_ps) * 0.001;
    ctl_phase = random_below(ctl_period_ps) * 0.001;
    jd_origin_ns = jd_phase;
    jd_step_ns = jd_period_ps * 0.001;
    ctl_origin_ns = ctl_phase;
    ctl_step_ns = ctl_period_ps * 0.001;

    // inputs at time 0
    clk_jd = 1'b0;
    clk_ctl = 1'b0;
    rst_jd_n = 1'b0;
    rst_ctl_n = 1'b0;
    bb_rdata = '0;
    sym_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    jd_cycle = 0;
    ctl_cycle = 0;
    jd_reset_at_edge = 1'b0;
    ctl_reset_at_edge = 1'b0;
    request_at_edge = 1'b0;
    ctl_release_cycle = 0;
    check_outputs_known = 1'b0;
    host_pending = 1'b0;
    shadow_valid = 1'b0;
    shadow_writing = 1'b0;
    slot_open = 1'b0;
    slot_aborted = 1'b0;
    slot_case = "none";
    trace_on = 1'b0;
    trace_record = 1'b0;
    trace_slot = 0;
    trace_index = 0;
    trace_length = 0;
    read_count = 0;
    symbol_total = 0;
    symbol_index = 0;
    read_pending = 1'b0;
    transfer_pending = 1'b0;
    hold_pending = 1'b0;
    port_word = '0;
    idle_since_reset = 1'b0;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    stall_left = 0;
    burst_left = 0;
    stall_min = 100;
    stall_max = 200;
    ready_from_cycle = 0;
    slot_timeout = 150000;
    zero_slot_cycles = '0;
    zero_slot_reads = 0;
    last_slot_known = 1'b0;
    last_slot_cycles = '0;
    last_ack_time = 0;
    reset_assert_time = 0;
    for (int i = 0; i < 4; i++)
      outcome_count[i] = 0;
    for (int i = 0; i < 1024; i++)
      buffer[i] = '0;
    case_name = "none";
    case_symbol_count = 0;
    case_data_known = 1'b1;

    $display("test %s seed %0d: clk_jd %0.3f ns from %0.3f ns, clk_ctl %0.3f ns from %0.3f ns",
             test_name, seed, jd_period_ns, jd_phase, CTL_PERIOD_NS, ctl_phase);
    case (test_name)
      "workload", "codes", "pivots", "moved_column", "registers": watchdog_ns = 6.0e6;
      "stalls", "reset_jd", "reset_ctl", "reset_both": watchdog_ns = 6.0e6;
      default: watchdog_ns = 12.0e6;
    endcase
    fork
      run_jd_clock(jd_phase);
      run_ctl_clock(ctl_phase);
      run_host();
      run_procedures();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      end
    join_none

    // power-on reset at its minimum length after the first clk_ctl edge
    #(ctl_phase + RESET_NS);
    rst_jd_n = 1'b1;
    rst_ctl_n = 1'b1;
    ctl_release_cycle = ctl_cycle;
    bring_up();

    case (test_name)
      "workload": test_workload();
      "codes": test_codes();
      "pivots": test_pivots();
      "moved_column": test_moved_column();
      "stalls": test_stalls();
      "registers": test_registers();
      "reset_jd": test_reset_jd();
      "reset_ctl": test_reset_ctl();
      "reset_both": test_reset_both();
      "sweep_start": test_sweep_start();
      "sweep_response": test_sweep_response();
      "sweep_status": test_sweep_status();
      "case": begin
        if (!$value$plusargs("case=%s", case_name))
          fail("+test=case needs +case=NAME");
        run_case(case_name, READY_RANDOM, 1'b1);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_ctl_cycles(4);
    $display("simulated %0d clk_jd and %0d clk_ctl cycles", jd_cycle, ctl_cycle);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
