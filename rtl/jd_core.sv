module jd_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [23:0] cfg_threshold,
  input  logic [9:0]  cfg_base1,
  input  logic [9:0]  cfg_base2,
  input  logic [4:0]  cfg_out_shift,
  output logic        busy,
  output logic        done,
  output logic        ending,
  output logic [15:0] result_keep,
  output logic [4:0]  result_survivors,
  output logic        result_unsettled,
  input  logic        rsp_we,
  input  logic [8:0]  rsp_addr,
  input  logic [31:0] rsp_wdata,
  output logic [9:0]  bb_addr,
  output logic        bb_rd,
  input  logic [23:0] bb_rdata,
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic [3:0]  sym_code,
  output logic        sym_last
);

  localparam int LANES = 4;

  // memory requests
  logic [11:0]            pending;
  logic [11:0]            read_soon;
  logic                   rsp0_read;
  logic [7:0]             rsp0_read_address;
  logic                   rsp1_read;
  logic [7:0]             rsp1_read_address;
  logic [LANES-1:0]       fac_read;
  logic [LANES-1:0][7:0]  fac_read_address;
  logic                   cb0_read;
  logic [7:0]             cb0_read_address;
  logic                   cb1_read;
  logic [7:0]             cb1_read_address;
  logic                   cor0_read;
  logic [7:0]             cor0_read_address;
  logic                   cor1_read;
  logic [7:0]             cor1_read_address;
  logic                   sol0_read;
  logic [7:0]             sol0_read_address;
  logic                   sol1_read;
  logic [7:0]             sol1_read_address;
  logic                   copy_write;
  logic [LANES-1:0]       copy_lane_writes;
  logic [7:0]             copy_address;
  logic [63:0]            copy_data;
  logic [9:0]             result_write;
  logic [9:0][7:0]        result_address;
  logic [9:0][63:0]       result_data;

  // memory read data
  logic [31:0]            rsp0_rdata;
  logic [31:0]            rsp1_rdata;
  logic [LANES-1:0][63:0] fac_rdata;
  logic [63:0]            cb0_rdata;
  logic [63:0]            cb1_rdata;
  logic [63:0]            cor0_rdata;
  logic [63:0]            cor1_rdata;
  logic [63:0]            sol0_rdata;
  logic [63:0]            sol1_rdata;

  // loader
  logic                   load_start;
  logic                   load_done;
  logic                   cb_we;
  logic                   cb_field;
  logic [7:0]             cb_addr;
  logic [63:0]            cb_wdata;
  logic [11:0]            chip_max;

  jd_loader u_loader (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (load_start),
    .base1   (cfg_base1),
    .base2   (cfg_base2),
    .bb_addr (bb_addr),
    .bb_rd   (bb_rd),
    .bb_rdata(bb_rdata),
    .cb_we   (cb_we),
    .cb_field(cb_field),
    .cb_addr (cb_addr),
    .cb_wdata(cb_wdata),
    .done    (load_done),
    .chip_max(chip_max)
  );

  // response memories
  logic       rsp0_select;
  logic       rsp0_write;
  logic       rsp0_read_pin;
  logic [7:0] rsp0_address;
  logic [31:0] rsp0_wdata;
  logic       rsp1_select;
  logic       rsp1_write;
  logic       rsp1_read_pin;
  logic [7:0] rsp1_address;
  logic [31:0] rsp1_wdata;

  jd_memory_port #(.WIDTH(32), .HOLD(1'b0)) u_port_rsp0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_soon    (read_soon[0]),
    .read_valid   (rsp0_read),
    .read_address (rsp0_read_address),
    .write_valid  (rsp_we && !rsp_addr[8] && !busy),
    .write_address(rsp_addr[7:0]),
    .write_data   (rsp_wdata),
    .pending      (pending[0]),
    .select       (rsp0_select),
    .write        (rsp0_write),
    .read         (rsp0_read_pin),
    .address      (rsp0_address),
    .wdata        (rsp0_wdata)
  );

  sram_256x32 u_mem_rsp0 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (rsp0_select),
    .write  (rsp0_write),
    .read   (rsp0_read_pin),
    .addr   (rsp0_address),
    .wdata  (rsp0_wdata),
    .rdata  (rsp0_rdata)
  );

  jd_memory_port #(.WIDTH(32), .HOLD(1'b0)) u_port_rsp1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_soon    (read_soon[1]),
    .read_valid   (rsp1_read),
    .read_address (rsp1_read_address),
    .write_valid  (rsp_we && rsp_addr[8] && !busy),
    .write_address(rsp_addr[7:0]),
    .write_data   (rsp_wdata),
    .pending      (pending[1]),
    .select       (rsp1_select),
    .write        (rsp1_write),
    .read         (rsp1_read_pin),
    .address      (rsp1_address),
    .wdata        (rsp1_wdata)
  );

  sram_256x32 u_mem_rsp1 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (rsp1_select),
    .write  (rsp1_write),
    .read   (rsp1_read_pin),
    .addr   (rsp1_address),
    .wdata  (rsp1_wdata),
    .rdata  (rsp1_rdata)
  );

  // factor memories, one a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fac
    logic        select;
    logic        write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] wdata;

    jd_memory_port #(.WIDTH(64)) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_soon    (read_soon[2+lane]),
      .read_valid   (fac_read[lane]),
      .read_address (fac_read_address[lane]),
      .write_valid  (result_write[lane] || copy_lane_writes[lane]),
      .write_address(copy_write ? copy_address : result_address[lane]),
      .write_data   (copy_write ? copy_data : result_data[lane]),
      .pending      (pending[2+lane]),
      .select       (select),
      .write        (write),
      .read         (read),
      .address      (address),
      .wdata        (wdata)
    );
  end

  sram_256x64 u_mem_fac0 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (g_fac[0].select),
    .write  (g_fac[0].write),
    .read   (g_fac[0].read),
    .addr   (g_fac[0].address),
    .wdata  (g_fac[0].wdata),
    .rdata  (fac_rdata[0])
  );

  sram_256x64 u_mem_fac1 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (g_fac[1].select),
    .write  (g_fac[1].write),
    .read   (g_fac[1].read),
    .addr   (g_fac[1].address),
    .wdata  (g_fac[1].wdata),
    .rdata  (fac_rdata[1])
  );

  sram_256x64 u_mem_fac2 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (g_fac[2].select),
    .write  (g_fac[2].write),
    .read   (g_fac[2].read),
    .addr   (g_fac[2].address),
    .wdata  (g_fac[2].wdata),
    .rdata  (fac_rdata[2])
  );

  sram_256x64 u_mem_fac3 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (g_fac[3].select),
    .write  (g_fac[3].write),
    .read   (g_fac[3].read),
    .addr   (g_fac[3].address),
    .wdata  (g_fac[3].wdata),
    .rdata  (fac_rdata[3])
  );

  // chip buffers, solution and correlation memories
  logic [5:0]        wide_read;
  logic [5:0][7:0]   wide_read_address;
  logic [5:0]        wide_write;
  logic [5:0][7:0]   wide_write_address;
  logic [5:0][63:0]  wide_write_data;
  logic [5:0]        wide_select;
  logic [5:0]        wide_write_pin;
  logic [5:0]        wide_read_pin;
  logic [5:0][7:0]   wide_address;
  logic [5:0][63:0]  wide_wdata;

  assign wide_read = {sol1_read, sol0_read, cor1_read, cor0_read, cb1_read, cb0_read};
  assign wide_read_address = {sol1_read_address, sol0_read_address, cor1_read_address, cor0_read_address,
                              cb1_read_address, cb0_read_address};

  always_comb begin
    wide_write = {result_write[7], result_write[6], result_write[9], result_write[8], result_write[5], result_write[4]};
    wide_write_address = {result_address[7], result_address[6], result_address[9], result_address[8],
                          result_address[5], result_address[4]};
    wide_write_data = {result_data[7], result_data[6], result_data[9], result_data[8], result_data[5], result_data[4]};
    if (cb_we) begin
      wide_write[3'(cb_field)] = 1'b1;
      wide_write_address[3'(cb_field)] = cb_addr;
      wide_write_data[3'(cb_field)] = cb_wdata;
    end
  end

  for (genvar memory = 0; memory < 6; memory++) begin : g_wide
    jd_memory_port #(.WIDTH(64), .HOLD(memory != 2 && memory != 3)) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .read_soon    (read_soon[6+memory]),
      .read_valid   (wide_read[memory]),
      .read_address (wide_read_address[memory]),
      .write_valid  (wide_write[memory]),
      .write_address(wide_write_address[memory]),
      .write_data   (wide_write_data[memory]),
      .pending      (pending[6+memory]),
      .select       (wide_select[memory]),
      .write        (wide_write_pin[memory]),
      .read         (wide_read_pin[memory]),
      .address      (wide_address[memory]),
      .wdata        (wide_wdata[memory])
    );
  end

  sram_256x64 u_mem_cb0 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (wide_select[0]),
    .write  (wide_write_pin[0]),
    .read   (wide_read_pin[0]),
    .addr   (wide_address[0]),
    .wdata  (wide_wdata[0]),
    .rdata  (cb0_rdata)
  );

  sram_256x64 u_mem_cb1 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (wide_select[1]),
    .write  (wide_write_pin[1]),
    .read   (wide_read_pin[1]),
    .addr   (wide_address[1]),
    .wdata  (wide_wdata[1]),
    .rdata  (cb1_rdata)
  );

  sram_256x64 u_mem_cor0 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (wide_select[2]),
    .write  (wide_write_pin[2]),
    .read   (wide_read_pin[2]),
    .addr   (wide_address[2]),
    .wdata  (wide_wdata[2]),
    .rdata  (cor0_rdata)
  );

  sram_256x64 u_mem_cor1 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (wide_select[3]),
    .write  (wide_write_pin[3]),
    .read   (wide_read_pin[3]),
    .addr   (wide_address[3]),
    .wdata  (wide_wdata[3]),
    .rdata  (cor1_rdata)
  );

  sram_256x64 u_mem_sol0 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (wide_select[4]),
    .write  (wide_write_pin[4]),
    .read   (wide_read_pin[4]),
    .addr   (wide_address[4]),
    .wdata  (wide_wdata[4]),
    .rdata  (sol0_rdata)
  );

  sram_256x64 u_mem_sol1 (
    .clk    (clk),
    .scan_en(scan_en),
    .select (wide_select[5]),
    .write  (wide_write_pin[5]),
    .read   (wide_read_pin[5]),
    .addr   (wide_address[5]),
    .wdata  (wide_wdata[5]),
    .rdata  (sol1_rdata)
  );

  // sequencer
  logic [LANES-1:0]       issue_valid;
  logic                   issue_first;
  logic                   issue_last;
  logic                   issue_accumulator;
  logic                   issue_conjugate;
  logic                   issue_negate;
  logic [LANES-1:0][2:0]  issue_a_select;
  logic [LANES-1:0][3:0]  issue_a_index;
  logic [LANES-1:0][2:0]  issue_b_select;
  logic [LANES-1:0][3:0]  issue_b_index;
  logic [LANES-1:0][2:0]  issue_bus_select;
  logic [1:0]             issue_word_select;
  logic [LANES-1:0]       issue_load_valid;
  logic [LANES-1:0][3:0]  issue_load_index;
  logic [LANES-1:0][1:0]  issue_load_source;
  logic signed [7:0]      wb_shift;
  logic                   tag_valid;
  logic                   tag_accumulator;
  logic [2:0]             tag_action;
  logic [1:0]             tag_init;
  logic [3:0]             tag_recip;
  logic [3:0]             tag_code;
  logic                   tag_write;
  logic [3:0]             tag_memory;
  logic [7:0]             tag_address;
  logic                   tag_hold;
  logic [2:0]             tag_low;
  logic [1:0]             tag_high;
  logic                   tag_broadcast;
  logic [1:0]             tag_lane;
  logic                   tag_everyone;
  logic [LANES-1:0]       tag_lanes;
  logic                   init_dual;
  logic                   push_valid;
  logic [31:0]            push_data;
  logic [3:0]             push_code;
  logic                   push_last;
  logic [3:0]             output_free;
  logic [15:0]            rank_live;
  logic [23:0]            threshold;
  logic [15:0]            noise_dead;
  logic                   rank_decide;
  logic                   rank_done;
  logic [15:0]            rank_keep;
  logic [3:0]             tag_index;
  logic                   init_valid;
  logic [2:0]             init_source;
  logic                   init_half;
  logic                   init_conjugate;
  logic                   recip_valid;
  logic [1:0]             recip_lane;
  logic                   recip_half;
  logic [3:0]             recip_index;
  logic                   result_busy;
  logic                   energy_valid;
  logic [39:0]            energy0;
  logic [39:0]            energy1;
  logic [39:0]            floor_d;
  logic signed [7:0]      s_t;
  logic signed [7:0]      s_y;
  logic signed [7:0]      out_shift;
  logic                   pivot_valid;
  logic signed [39:0]     pivot_d;
  logic                   pivot_done;
  logic [15:0]            pivot_m;
  logic signed [5:0]      pivot_e;
  logic                   pivot_dead;
  logic                   pivot_below;
  logic                   pivot_held;
  logic                   gain_valid;
  logic                   power_valid;
  logic [3:0]             sum_code;
  logic [39:0]            sum_value;
  logic [LANES-1:0]       broadcast_write;
  logic [3:0]             broadcast_index;
  logic [31:0]            broadcast_data;

  jd_sequencer #(.LANES(LANES)) u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (start),
    .cfg_threshold    (cfg_threshold),
    .cfg_out_shift    (cfg_out_shift),
    .busy             (busy),
    .done             (done),
    .ending           (ending),
    .result_keep      (result_keep),
    .result_survivors (result_survivors),
    .result_unsettled (result_unsettled),
    .load_start       (load_start),
    .load_done        (load_done),
    .chip_max         (chip_max),
    .pending          (pending),
    .read_soon        (read_soon),
    .rsp0_read        (rsp0_read),
    .rsp0_address     (rsp0_read_address),
    .rsp1_read        (rsp1_read),
    .rsp1_address     (rsp1_read_address),
    .fac_read         (fac_read),
    .fac_address      (fac_read_address),
    .cb0_read         (cb0_read),
    .cb0_address      (cb0_read_address),
    .cb1_read         (cb1_read),
    .cb1_address      (cb1_read_address),
    .cor0_read        (cor0_read),
    .cor0_address     (cor0_read_address),
    .cor1_read        (cor1_read),
    .cor1_address     (cor1_read_address),
    .sol0_read        (sol0_read),
    .sol0_address     (sol0_read_address),
    .sol1_read        (sol1_read),
    .sol1_address     (sol1_read_address),
    .rsp0_rdata       (rsp0_rdata),
    .rsp1_rdata       (rsp1_rdata),
    .copy_write       (copy_write),
    .copy_lane_writes (copy_lane_writes),
    .fac_rdata        (fac_rdata),
    .copy_address     (copy_address),
    .copy_data        (copy_data),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_accumulator(issue_accumulator),
    .issue_conjugate  (issue_conjugate),
    .issue_negate     (issue_negate),
    .issue_a_select   (issue_a_select),
    .issue_a_index    (issue_a_index),
    .issue_b_select   (issue_b_select),
    .issue_b_index    (issue_b_index),
    .issue_bus_select (issue_bus_select),
    .issue_word_select(issue_word_select),
    .issue_load_valid (issue_load_valid),
    .issue_load_index (issue_load_index),
    .issue_load_source(issue_load_source),
    .wb_shift         (wb_shift),
    .tag_valid        (tag_valid),
    .tag_accumulator  (tag_accumulator),
    .tag_action       (tag_action),
    .tag_init         (tag_init),
    .tag_recip        (tag_recip),
    .tag_code         (tag_code),
    .tag_write        (tag_write),
    .tag_memory       (tag_memory),
    .tag_address      (tag_address),
    .tag_hold         (tag_hold),
    .tag_low          (tag_low),
    .tag_high         (tag_high),
    .tag_broadcast    (tag_broadcast),
    .tag_lane         (tag_lane),
    .tag_everyone     (tag_everyone),
    .tag_index        (tag_index),
    .tag_lanes        (tag_lanes),
    .init_valid       (init_valid),
    .init_dual        (init_dual),
    .init_source      (init_source),
    .init_half        (init_half),
    .init_conjugate   (init_conjugate),
    .recip_valid      (recip_valid),
    .recip_lane       (recip_lane),
    .recip_half       (recip_half),
    .recip_index      (recip_index),
    .result_busy      (result_busy),
    .energy_valid     (energy_valid),
    .energy0          (energy0),
    .energy1          (energy1),
    .pivot_valid      (pivot_valid),
    .pivot_d          (pivot_d),
    .pivot_done       (pivot_done),
    .pivot_dead       (pivot_dead),
    .pivot_held       (pivot_held),
    .floor_d          (floor_d),
    .s_t              (s_t),
    .s_y              (s_y),
    .out_shift        (out_shift),
    .output_free      (output_free),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_code        (push_code),
    .push_last        (push_last),
    .symbol_last      (sym_valid && sym_ready && sym_last),
    .cb0_rdata        (cb0_rdata),
    .cb1_rdata        (cb1_rdata),
    .sol0_rdata       (sol0_rdata),
    .sol1_rdata       (sol1_rdata),
    .rank_live        (rank_live),
    .threshold        (threshold),
    .noise_dead       (noise_dead),
    .rank_decide      (rank_decide),
    .rank_done        (rank_done),
    .rank_keep        (rank_keep)
  );

  // lanes
  logic [LANES-1:0][1:0][39:0] dump_re;
  logic [LANES-1:0][1:0][39:0] dump_im;

  jd_lane_array #(.LANES(LANES)) u_lanes (
    .clk              (clk),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .issue_accumulator(issue_accumulator),
    .issue_conjugate  (issue_conjugate),
    .issue_negate     (issue_negate),
    .issue_a_select   (issue_a_select),
    .issue_a_index    (issue_a_index),
    .issue_b_select   (issue_b_select),
    .issue_b_index    (issue_b_index),
    .issue_bus_select (issue_bus_select),
    .issue_word_select(issue_word_select),
    .issue_load_valid (issue_load_valid),
    .issue_load_index (issue_load_index),
    .issue_load_source(issue_load_source),
    .fac_rdata        (fac_rdata),
    .rsp0_rdata       (rsp0_rdata),
    .rsp1_rdata       (rsp1_rdata),
    .cb0_rdata        (cb0_rdata),
    .cb1_rdata        (cb1_rdata),
    .cor0_rdata       (cor0_rdata),
    .cor1_rdata       (cor1_rdata),
    .sol0_rdata       (sol0_rdata),
    .sol1_rdata       (sol1_rdata),
    .result_write     (broadcast_write),
    .result_index     (broadcast_index),
    .result_data      (broadcast_data),
    .dump_re          (dump_re),
    .dump_im          (dump_im)
  );

  // results
  jd_result #(.LANES(LANES)) u_result (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tag_valid       (tag_valid),
    .tag_accumulator (tag_accumulator),
    .tag_action      (tag_action),
    .tag_init        (tag_init),
    .tag_recip       (tag_recip),
    .tag_code        (tag_code),
    .tag_write       (tag_write),
    .tag_memory      (tag_memory),
    .tag_address     (tag_address),
    .tag_hold        (tag_hold),
    .tag_low         (tag_low),
    .tag_high        (tag_high),
    .tag_broadcast   (tag_broadcast),
    .tag_lane        (tag_lane),
    .tag_everyone    (tag_everyone),
    .tag_index       (tag_index),
    .tag_lanes       (tag_lanes),
    .init_valid      (init_valid),
    .init_dual       (init_dual),
    .init_source     (init_source),
    .init_half       (init_half),
    .init_conjugate  (init_conjugate),
    .recip_valid     (recip_valid),
    .recip_lane      (recip_lane),
    .recip_half      (recip_half),
    .recip_index     (recip_index),
    .fac_rdata       (fac_rdata),
    .cb0_rdata       (cb0_rdata),
    .cb1_rdata       (cb1_rdata),
    .cor0_rdata      (cor0_rdata),
    .cor1_rdata      (cor1_rdata),
    .sol0_rdata      (sol0_rdata),
    .sol1_rdata      (sol1_rdata),
    .dump_re         (dump_re),
    .dump_im         (dump_im),
    .tile_shift      (wb_shift),
    .pivot_valid     (pivot_valid),
    .pivot_d         (pivot_d),
    .pivot_done      (pivot_done),
    .pivot_m         (pivot_m),
    .pivot_e         (pivot_e),
    .pivot_dead      (pivot_dead),
    .energy_valid    (energy_valid),
    .energy0         (energy0),
    .energy1         (energy1),
    .gain_valid      (gain_valid),
    .power_valid     (power_valid),
    .sum_code        (sum_code),
    .sum_value       (sum_value),
    .broadcast_write (broadcast_write),
    .broadcast_index (broadcast_index),
    .broadcast_data  (broadcast_data),
    .write_valid     (result_write),
    .write_address   (result_address),
    .write_data      (result_data),
    .busy            (result_busy)
  );

  jd_pivot u_pivot (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (pivot_valid),
    .in_d     (pivot_d),
    .floor_d  (floor_d),
    .out_valid(pivot_done),
    .out_m    (pivot_m),
    .out_e    (pivot_e),
    .out_dead (pivot_below)
  );

  // a code held dead by the sequencer takes a zero reciprocal whatever its pivot
  assign pivot_dead = pivot_below || pivot_held;

  // ranker
  logic [4:0]  rank_survivors;

  jd_ranker u_ranker (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (start),
    .power_valid(power_valid),
    .power_code (sum_code),
    .power      (sum_value),
    .gain_valid (gain_valid),
    .gain_code  (sum_code),
    .gain       (sum_value),
    .live_mask  (rank_live),
    .noise_dead (noise_dead),
    .threshold  (threshold),
    .s_t        (s_t),
    .s_y        (s_y),
    .decide     (rank_decide),
    .done       (rank_done),
    .keep       (rank_keep),
    .survivors  (rank_survivors)
  );

  // output stage

  jd_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (start),
    .shift     (out_shift),
    .push_valid(push_valid),
    .push_data (push_data),
    .push_code (push_code),
    .push_last (push_last),
    .free      (output_free),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_data  (sym_data),
    .sym_code  (sym_code),
    .sym_last  (sym_last)
  );

endmodule
