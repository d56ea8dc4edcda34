module jd_result #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // element tag, issued with the last term of an accumulator
  input  logic                   tag_valid,
  input  logic                   tag_accumulator,
  input  logic [2:0]             tag_action,
  input  logic [1:0]             tag_init,
  input  logic [3:0]             tag_recip,
  input  logic [3:0]             tag_code,
  input  logic                   tag_write,
  input  logic [3:0]             tag_memory,
  input  logic [7:0]             tag_address,
  input  logic                   tag_hold,
  input  logic [2:0]             tag_low,
  input  logic [1:0]             tag_high,
  input  logic                   tag_broadcast,
  input  logic [1:0]             tag_lane,
  input  logic                   tag_everyone,
  input  logic [3:0]             tag_index,
  input  logic [LANES-1:0]       tag_lanes,

  // initial values and reciprocals read from memory
  input  logic                   init_valid,
  input  logic                   init_dual,
  input  logic [2:0]             init_source,
  input  logic                   init_half,
  input  logic                   init_conjugate,
  input  logic                   recip_valid,
  input  logic [1:0]             recip_lane,
  input  logic                   recip_half,
  input  logic [3:0]             recip_index,
  input  logic [LANES-1:0][63:0] fac_rdata,
  input  logic [63:0]            cb0_rdata,
  input  logic [63:0]            cb1_rdata,
  input  logic [63:0]            cor0_rdata,
  input  logic [63:0]            cor1_rdata,
  input  logic [63:0]            sol0_rdata,
  input  logic [63:0]            sol1_rdata,

  // lane results
  input  logic [LANES-1:0][1:0][39:0] dump_re,
  input  logic [LANES-1:0][1:0][39:0] dump_im,
  input  logic signed [7:0]      tile_shift,

  // pivot
  output logic                   pivot_valid,
  output logic signed [39:0]     pivot_d,
  input  logic                   pivot_done,
  input  logic [15:0]            pivot_m,
  input  logic signed [5:0]      pivot_e,
  input  logic                   pivot_dead,

  // results
  output logic                   energy_valid,
  output logic [39:0]            energy0,
  output logic [39:0]            energy1,
  output logic                   gain_valid,
  output logic                   power_valid,
  output logic [3:0]             sum_code,
  output logic [39:0]            sum_value,
  output logic [LANES-1:0]       broadcast_write,
  output logic [3:0]             broadcast_index,
  output logic [31:0]            broadcast_data,
  output logic [9:0]             write_valid,
  output logic [9:0][7:0]        write_address,
  output logic [9:0][63:0]       write_data,
  output logic                   busy
);

  localparam logic [2:0] ACTION_NONE = 3'd0;
  localparam logic [2:0] ACTION_PIVOT = 3'd1;
  localparam logic [2:0] ACTION_SCALE = 3'd2;
  localparam logic [2:0] ACTION_DIAGONAL = 3'd3;
  localparam logic [2:0] ACTION_GAIN = 3'd4;
  localparam logic [2:0] ACTION_POWER = 3'd5;
  localparam logic [2:0] ACTION_ENERGY = 3'd6;
  localparam logic [2:0] ACTION_TILE = 3'd7;

  localparam logic [1:0] INIT_FIFO = 2'd1;
  localparam logic [1:0] INIT_RECIP = 2'd2;

  localparam int DUMP_DELAY = 5;

  // shift amount of the write-back for a shift s, clamped to -16..47
  function automatic logic [5:0] write_back_amount(input logic signed [7:0] shift);
    if (shift > 8'sd47)
      return 6'd63;
    if (shift < -8'sd16)
      return 6'd0;
    return 6'(shift + 8'sd16);
  endfunction

  // parallel-prefix adder for the lane sums, because the default mapping of
  // a 40-bit adder is a ripple that misses the clock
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

  function automatic logic [39:0] add_three(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return prefix_add(sum, {carry[38:0], 1'b0}, 1'b0);
  endfunction

  typedef struct packed {
    logic       valid;
    logic       accumulator;
    logic [2:0] action;
    logic [1:0] init;
    logic [3:0] recip;
    logic [3:0] code;
    logic       write;
    logic [3:0] memory;
    logic [7:0] address;
    logic       hold;
    logic [2:0] low;
    logic [1:0] high;
    logic       broadcast;
    logic [1:0] lane;
    logic       everyone;
    logic [3:0] index;
    logic [3:0] lanes;
  } tag_t;

  // tag line: tags[n] is the tag n cycles after its issue, the first
  // DUMP_DELAY stages being the delay to the dumps
  localparam int STAGES = DUMP_DELAY + 5;

  tag_t            tag_in;
  tag_t            tags [STAGES + 1];
  logic [STAGES:1] stage_clk;
  tag_t            tag6;
  tag_t            tag7;
  tag_t            tag8;
  tag_t            tag9;
  tag_t            tag10;
  tag_t            tag11;

  assign tag_in = '{
    valid: tag_valid,
    accumulator: tag_accumulator,
    action: tag_action,
    init: tag_init,
    recip: tag_recip,
    code: tag_code,
    write: tag_write,
    memory: tag_memory,
    address: tag_address,
    hold: tag_hold,
    low: tag_low,
    high: tag_high,
    broadcast: tag_broadcast,
    lane: tag_lane,
    everyone: tag_everyone,
    index: tag_index,
    lanes: tag_lanes
  };

  assign tags[0] = tag_in;

  // A stage's fields are clocked only when a valid tag enters it, and only
  // its valid on every cycle. Between tags the fields hold, as does the data
  // clocked with them below, and every use of either, here and in the units
  // that take the results, is qualified by the stage's valid.
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_tag
    logic tag_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (tags[stage-1].valid),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    logic valid;
    tag_t fields;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid <= 1'b0;
      else
        valid <= tags[stage-1].valid;
    end

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n)
        fields <= '0;
      else
        fields <= tags[stage-1];
    end

    // valid is the first field of the tag
    assign tags[stage] = {valid, fields[$bits(tag_t)-2:0]};
    assign stage_clk[stage] = tag_clk;
  end

  assign tag6 = tags[DUMP_DELAY];
  assign tag7 = tags[DUMP_DELAY+1];
  assign tag8 = tags[DUMP_DELAY+2];
  assign tag9 = tags[DUMP_DELAY+3];
  assign tag10 = tags[DUMP_DELAY+4];
  assign tag11 = tags[DUMP_DELAY+5];

  // read data delay
  logic [1:0]       init_delay_valid;
  logic [1:0]       init_delay_dual;
  logic [2:0]       init_delay_source [2];
  logic [1:0]       init_delay_half;
  logic [1:0]       init_delay_conjugate;
  logic [1:0]       recip_delay_valid;
  logic [1:0]       recip_delay_lane [2];
  logic [1:0]       recip_delay_half;
  logic [3:0]       recip_delay_index [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_delay_valid <= 2'b00;
      recip_delay_valid <= 2'b00;
    end
    else begin
      init_delay_valid <= {init_delay_valid[0], init_valid};
      recip_delay_valid <= {recip_delay_valid[0], recip_valid};
    end
  end

  always_ff @(posedge clk) begin
    init_delay_source[0] <= init_source;
    init_delay_source[1] <= init_delay_source[0];
    init_delay_half <= {init_delay_half[0], init_half};
    init_delay_dual <= {init_delay_dual[0], init_dual};
    init_delay_conjugate <= {init_delay_conjugate[0], init_conjugate};
    recip_delay_lane[0] <= recip_lane;
    recip_delay_lane[1] <= recip_delay_lane[0];
    recip_delay_half <= {recip_delay_half[0], recip_half};
    recip_delay_index[0] <= recip_index;
    recip_delay_index[1] <= recip_delay_index[0];
  end

  // initial value queue
  logic [63:0] init_word;
  logic [63:0] init_partner;
  logic [31:0] init_value;
  logic [31:0] init_second;
  logic [31:0] init_entries [8];
  logic [2:0]  init_head;
  logic [2:0]  init_tail;
  logic        init_pop;

  always_comb begin
    case (init_delay_source[1])
      3'd0: init_word = cor0_rdata;
      3'd1: init_word = cor1_rdata;
      3'd2: init_word = sol0_rdata;
      3'd3: init_word = sol1_rdata;
      3'd4: init_word = cb0_rdata;
      default: init_word = cb1_rdata;
    endcase
    init_partner = (init_delay_source[1] == 3'd2) ? sol1_rdata : cb1_rdata;
  end

  always_comb begin
    init_value = init_delay_half[1] ? init_word[63:32] : init_word[31:0];
    init_second = init_delay_half[1] ? init_partner[63:32] : init_partner[31:0];
    if (init_delay_conjugate[1])
      init_value[31:16] = -init_value[31:16];
  end

  assign init_pop = tag6.valid && tag6.init == INIT_FIFO;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_head <= 3'd0;
      init_tail <= 3'd0;
    end
    else begin
      if (init_delay_valid[1])
        init_tail <= init_tail + (init_delay_dual[1] ? 3'd2 : 3'd1);
      if (init_pop)
        init_head <= init_head + 3'd1;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_init
    logic first_here;
    logic second_here;
    logic entry_clk;

    assign first_here = init_delay_valid[1] && init_tail == 3'(index);
    assign second_here = init_delay_valid[1] && init_delay_dual[1] && init_tail + 3'd1 == 3'(index);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (first_here || second_here),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= first_here ? init_value : init_second;
    end

    assign init_entries[index] = stored;
  end

  // reciprocal file, by compacted position
  logic [15:0]       recip_m [16];
  logic signed [5:0] recip_e [16];
  logic [3:0]        pivot_index;
  logic [31:0]       recip_load;

  assign recip_load = recip_delay_half[1] ? fac_rdata[recip_delay_lane[1]][63:32] : fac_rdata[recip_delay_lane[1]][31:0];

  for (genvar index = 0; index < 16; index++) begin : g_recip
    logic load_here;
    logic pivot_here;
    logic recip_clk;

    assign load_here = recip_delay_valid[1] && recip_delay_index[1] == 4'(index);
    assign pivot_here = pivot_done && pivot_index == 4'(index);

    clock_gate u_gate (
      .clk      (clk),
      .enable   (load_here || pivot_here),
      .scan_en  (scan_en),
      .gated_clk(recip_clk)
    );

    logic [15:0]       stored_m;
    logic signed [5:0] stored_e;

    always_ff @(posedge recip_clk) begin
      if (pivot_here) begin
        stored_m <= pivot_dead ? 16'd0 : pivot_m;
        stored_e <= pivot_dead ? 6'sd0 : pivot_e;
      end
      else begin
        stored_m <= recip_load[15:0];
        stored_e <= recip_load[21:16];
      end
    end

    assign recip_m[index] = stored_m;
    assign recip_e[index] = stored_e;
  end

  // lane sums
  logic signed [39:0] pair01_re;
  logic signed [39:0] pair01_im;
  logic signed [39:0] pair23_re;
  logic signed [39:0] pair23_im;
  logic signed [39:0] start_re;
  logic signed [39:0] start_im;
  logic signed [39:0] total_re;
  logic signed [39:0] total_im;
  logic [31:0]        start_value;

  always_comb begin
    start_value = 32'd0;
    if (tag6.init == INIT_FIFO)
      start_value = init_entries[init_head];
    else if (tag6.init == INIT_RECIP)
      start_value = {16'd0, recip_m[tag6.recip]};
  end

  // The dump selects are decoded a cycle early, one register for each lane
  // and accumulator, to keep the fanout of the tag off the lane sums.
  logic [LANES-1:0][1:0] dump_pick;
  logic [LANES-1:0][39:0] picked_re;
  logic [LANES-1:0][39:0] picked_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dump_pick <= '0;
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        dump_pick[lane][0] <= tags[DUMP_DELAY-1].lanes[lane] && !tags[DUMP_DELAY-1].accumulator;
        dump_pick[lane][1] <= tags[DUMP_DELAY-1].lanes[lane] && tags[DUMP_DELAY-1].accumulator;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      picked_re[lane] = (dump_pick[lane][0] ? dump_re[lane][0] : 40'd0) | (dump_pick[lane][1] ? dump_re[lane][1] : 40'd0);
      picked_im[lane] = (dump_pick[lane][0] ? dump_im[lane][0] : 40'd0) | (dump_pick[lane][1] ? dump_im[lane][1] : 40'd0);
    end
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+1]) begin
    pair01_re <= prefix_add(picked_re[0], picked_re[1], 1'b0);
    pair01_im <= prefix_add(picked_im[0], picked_im[1], 1'b0);
    pair23_re <= prefix_add(picked_re[2], picked_re[3], 1'b0);
    pair23_im <= prefix_add(picked_im[2], picked_im[3], 1'b0);
    start_re <= 40'(signed'(start_value[15:0])) <<< 14;
    start_im <= 40'(signed'(start_value[31:16])) <<< 14;
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+2]) begin
    total_re <= add_three(pair01_re, pair23_re, start_re);
    total_im <= add_three(pair01_im, pair23_im, start_im);
  end

  assign energy_valid = tag6.valid && tag6.action == ACTION_ENERGY;
  assign energy0 = dump_re[0][0];
  assign energy1 = dump_re[1][0];

  // sums leaving raw
  assign pivot_valid = tag8.valid && tag8.action == ACTION_PIVOT;
  assign pivot_d = total_re;
  assign gain_valid = tag8.valid && tag8.action == ACTION_GAIN;
  assign power_valid = tag8.valid && tag8.action == ACTION_POWER;
  assign sum_code = tag8.code;
  assign sum_value = total_re;

  always_ff @(posedge stage_clk[DUMP_DELAY+3]) begin
    if (pivot_valid)
      pivot_index <= tag8.recip;
  end

  // scale by a reciprocal
  logic [15:0]        scaled_re;
  logic [15:0]        scaled_im;
  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic [7:0]         multiplier_one;
  logic [7:0]         multiplier_two;
  logic [7:0]         multiplier_negative;
  logic               multiplier_top;
  logic [39:0]        product_re_sum;
  logic [39:0]        product_re_carry;
  logic [39:0]        product_im_sum;
  logic [39:0]        product_im_carry;
  logic signed [39:0] product_re;
  logic signed [39:0] product_im;
  logic [15:0]        final_re;
  logic [15:0]        final_im;
  logic [31:0]        value;

  // tile sums pass the first write-back one a cycle, lane by lane
  logic [3:0]         drain_step;
  logic               draining;
  logic signed [39:0] first_in_re;
  logic signed [39:0] first_in_im;

  // The first write-back shifts by 14 or 18 minus the element's reciprocal
  // exponent. The shift is formed a cycle early from tag7, with the reciprocal
  // written in that cycle forwarded, and the next tile word is selected a
  // cycle early, so the write-back itself starts from registers.
  logic               draining_next;
  logic [3:0]         drain_step_next;
  logic signed [5:0]  early_e;
  logic signed [7:0]  early_shift;
  logic [5:0]         first_amount;
  logic signed [39:0] drain_re;
  logic signed [39:0] drain_im;

  always_comb begin
    draining_next = draining;
    drain_step_next = drain_step + 4'd1;
    if (tag6.valid && tag6.action == ACTION_TILE) begin
      draining_next = 1'b1;
      drain_step_next = 4'd0;
    end
    else if (draining && drain_step == 4'd7)
      draining_next = 1'b0;
    if (pivot_done && pivot_index == tag7.recip)
      early_e = pivot_dead ? 6'sd0 : pivot_e;
    else if (recip_delay_valid[1] && recip_delay_index[1] == tag7.recip)
      early_e = recip_load[21:16];
    else
      early_e = recip_e[tag7.recip];
    if (draining_next)
      early_shift = tile_shift;
    else if (tag7.action == ACTION_DIAGONAL)
      early_shift = 8'sd18 - 8'(early_e);
    else
      early_shift = 8'sd14 - 8'(early_e);
  end

  tile_shift_steady: assert property (@(posedge clk) disable iff (!rst_n) draining |-> $stable(tile_shift));

  // shift of the element in tag7 or of the next tile word
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk      (clk),
    .enable   (draining_next || tag7.valid),
    .scan_en  (scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    first_amount <= write_back_amount(early_shift);
    drain_re <= dump_re[drain_step_next[2:1]][drain_step_next[0]];
    drain_im <= dump_im[drain_step_next[2:1]][drain_step_next[0]];
  end

  always_comb begin
    if (draining) begin
      first_in_re = drain_re;
      first_in_im = drain_im;
    end
    else begin
      first_in_re = total_re;
      first_in_im = total_im;
    end
  end

  jd_write_back u_first_re (
    .value (first_in_re),
    .amount(first_amount),
    .result(scaled_re)
  );

  jd_write_back u_first_im (
    .value (first_in_im),
    .amount(first_amount),
    .result(scaled_im)
  );

  // The reciprocal is recoded into radix-4 Booth digits as it is read, and
  // the multiply leaves its product in carry-save form, so that the carry
  // propagates in the final write-back's cycle.
  function automatic logic [16:0] partial(input logic [15:0] multiplicand, input logic one,
                                          input logic two, input logic negative);
    logic [16:0] selected;
    selected = ({17{one}} & {multiplicand[15], multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    selected = selected ^ {17{negative}};
    return {!selected[16], selected[15:0]};
  endfunction

  function automatic logic [79:0] compress(input logic [39:0] first, input logic [39:0] second,
                                           input logic [39:0] third);
    logic [39:0] carry;
    carry = (first & second) | (third & (first ^ second));
    return {carry[38:0], 1'b0, first ^ second ^ third};
  endfunction

  // sum and carry words of the product less PRODUCT_BIAS, modulo 2^40
  function automatic logic [79:0] scale_term(input logic [15:0] multiplicand, input logic [7:0] one,
                                             input logic [7:0] two, input logic [7:0] negative,
                                             input logic top);
    logic [39:0] rows [9];
    logic [39:0] level1 [6];
    logic [39:0] level2 [4];
    logic [39:0] level3 [3];
    for (int digit = 0; digit < 8; digit++) begin
      rows[digit] = 40'(partial(multiplicand, one[digit], two[digit], negative[digit])) << (2 * digit);
      if (digit > 0)
        rows[digit][2 * digit - 2] = negative[digit - 1];
    end
    rows[8] = 40'(signed'(multiplicand & {16{top}})) << 16;
    rows[8][14] = negative[7];
    for (int group = 0; group < 3; group++)
      {level1[2 * group + 1], level1[2 * group]} = compress(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    for (int group = 0; group < 2; group++)
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return compress(level3[0], level3[1], level3[2]);
  endfunction

  // the eight partial products' offsets, -21845 * 2^16
  localparam logic [39:0] PRODUCT_BIAS = 40'hff_aaab_0000;

  function automatic logic [39:0] product_sum(input logic [39:0] sum, input logic [39:0] carry);
    logic [79:0] words;
    words = compress(sum, carry, PRODUCT_BIAS);
    return prefix_add(words[39:0], words[79:40], 1'b0);
  endfunction

  logic [15:0] multiplier_value;

  assign multiplier_value = (tag8.action == ACTION_DIAGONAL) ? 16'd16384 : recip_m[tag8.recip];

  logic first_clk;

  clock_gate u_first_gate (
    .clk      (clk),
    .enable   (tag8.valid || draining),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_re <= scaled_re;
    first_im <= scaled_im;
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+3]) begin
    for (int digit = 0; digit < 8; digit++) begin
      logic low;
      low = (digit == 0) ? 1'b0 : multiplier_value[2 * digit - 1];
      multiplier_one[digit] <= multiplier_value[2 * digit] ^ low;
      multiplier_two[digit] <= (multiplier_value[2 * digit + 1] && !multiplier_value[2 * digit] && !low)
                               || (!multiplier_value[2 * digit + 1] && multiplier_value[2 * digit] && low);
      multiplier_negative[digit] <= multiplier_value[2 * digit + 1];
    end
    multiplier_top <= multiplier_value[15];
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+4]) begin
    {product_re_carry, product_re_sum} <= scale_term(first_re, multiplier_one, multiplier_two, multiplier_negative, multiplier_top);
    {product_im_carry, product_im_sum} <= scale_term(first_im, multiplier_one, multiplier_two, multiplier_negative, multiplier_top);
  end

  assign product_re = product_sum(product_re_sum, product_re_carry);
  assign product_im = product_sum(product_im_sum, product_im_carry);

  jd_write_back u_final_re (
    .value (product_re),
    .amount(6'd30),
    .result(final_re)
  );

  jd_write_back u_final_im (
    .value (product_im),
    .amount(6'd30),
    .result(final_im)
  );

  always_ff @(posedge stage_clk[DUMP_DELAY+5]) begin
    value <= {final_im, final_re};
  end

  // word assembly
  logic [31:0] held [2];
  logic [31:0] recip_word;
  logic [31:0] low_value;
  logic [31:0] high_value;

  // the reciprocal read for the scale travels with the element to the word,
  // exponent and mantissa
  logic [21:0] recip9;
  logic [21:0] recip10;
  logic [21:0] recip11;

  always_ff @(posedge stage_clk[DUMP_DELAY+3]) begin
    recip9 <= {recip_e[tag8.recip], recip_m[tag8.recip]};
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+4]) begin
    recip10 <= recip9;
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+5]) begin
    recip11 <= recip10;
  end

  assign recip_word = {{10{recip11[21]}}, recip11};

  always_comb begin
    case (tag11.low)
      3'd0: low_value = value;
      3'd1: low_value = held[0];
      3'd2: low_value = held[1];
      3'd3: low_value = recip_word;
      default: low_value = 32'd0;
    endcase
    case (tag11.high)
      2'd0: high_value = value;
      2'd1: high_value = recip_word;
      2'd2: high_value = 32'd0;
      default: high_value = held[tag11.accumulator];
    endcase
  end

  for (genvar index = 0; index < 2; index++) begin : g_held
    logic held_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (tag11.valid && tag11.hold && tag11.accumulator == index),
      .scan_en  (scan_en),
      .gated_clk(held_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge held_clk) begin
      stored <= value;
    end

    assign held[index] = stored;
  end

  always_comb begin
    broadcast_write = '0;
    if (tag11.valid && tag11.broadcast)
      broadcast_write = tag11.everyone ? '1 : LANES'(1) << tag11.lane;
  end
  assign broadcast_index = tag11.index;
  assign broadcast_data = value;

  // tile results
  logic [31:0] tile_words [LANES][2];
  logic [1:0]  tile_kind;
  logic [1:0]  tile_q;
  logic [4:0]  tile_r;
  logic [3:0]  tile_step;
  logic        tile_active;

  logic [3:0] capture_step;
  logic       capturing;

  always_ff @(posedge clk) begin
    capture_step <= drain_step;
  end

  for (genvar index = 0; index < 2 * LANES; index++) begin : g_tile
    logic tile_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (capturing && capture_step[2:0] == 3'(index)),
      .scan_en  (scan_en),
      .gated_clk(tile_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge tile_clk) begin
      stored <= {first_im, first_re};
    end

    assign tile_words[index / 2][index % 2] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      capturing <= 1'b0;
      drain_step <= 4'd0;
    end
    else begin
      capturing <= draining;
      if (tag6.valid && tag6.action == ACTION_TILE) begin
        draining <= 1'b1;
        drain_step <= 4'd0;
      end
      else if (draining) begin
        drain_step <= drain_step + 4'd1;
        if (drain_step == 4'd7)
          draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      tile_step <= 4'd0;
    end
    else if (capturing && capture_step == 4'd7) begin
      tile_active <= 1'b1;
      tile_step <= 4'd0;
    end
    else if (tile_active) begin
      tile_step <= tile_step + 4'd1;
      if (tile_step == 4'd7)
        tile_active <= 1'b0;
    end
  end

  always_ff @(posedge stage_clk[DUMP_DELAY+1]) begin
    if (tag6.valid && tag6.action == ACTION_TILE) begin
      tile_kind <= tag6.code[1:0];
      tile_q <= tag6.code[3:2];
      tile_r <= tag6.address[4:0];
    end
  end

  // write requests
  logic [31:0] tile_a;
  logic [31:0] tile_b;
  logic [31:0] tile_c;
  logic [31:0] tile_d;
  logic [3:0]  block_row;
  logic [3:0]  tile_row;

  function automatic logic [31:0] conjugate(input logic [31:0] x);
    return {-x[31:16], x[15:0]};
  endfunction

  always_comb begin
    write_valid = '0;
    write_address = '0;
    write_data = '0;
    tile_a = tile_words[{tile_step[2], 1'b0}][0];
    tile_b = tile_words[{tile_step[2], 1'b0}][1];
    tile_c = tile_words[{tile_step[2], 1'b1}][0];
    tile_d = tile_words[{tile_step[2], 1'b1}][1];
    block_row = {1'b0, tile_q, tile_step[2]};
    tile_row = {tile_q, tile_step[2], 1'b0};

    if (tag11.valid && tag11.write) begin
      write_valid[tag11.memory] = 1'b1;
      write_address[tag11.memory] = tag11.address;
      write_data[tag11.memory] = {high_value, low_value};
    end

    if (tile_active) begin
      case (tile_kind)
        2'd0: begin
          // T0: direct and mirrored words of a 2 x 2 block above the diagonal
          if (block_row < 4'(tile_r) || (block_row == 4'(tile_r) && tile_step[1] == 1'b0)) begin
            write_valid[8] = 1'b1;
            case (tile_step[1:0])
              2'd0: begin
                write_address[8] = 8'({tile_row[3:0], tile_r[2:0]});
                write_data[8] = {tile_b, tile_a};
              end
              2'd1: begin
                write_address[8] = 8'({tile_row[3:0] + 4'd1, tile_r[2:0]});
                write_data[8] = (block_row == 4'(tile_r)) ? {tile_d, conjugate(tile_b)} : {tile_d, tile_c};
              end
              2'd2: begin
                write_address[8] = 8'({tile_r[2:0], 1'b0, block_row[2:0]});
                write_data[8] = {conjugate(tile_c), conjugate(tile_a)};
              end
              default: begin
                write_address[8] = 8'({tile_r[2:0], 1'b1, block_row[2:0]});
                write_data[8] = {conjugate(tile_d), conjugate(tile_b)};
              end
            endcase
          end
        end
        2'd1: begin
          // T1: one row of two entries a lane
          if (tile_step[3:2] == 2'd0) begin
            write_valid[9] = 1'b1;
            write_address[9] = 8'({tile_q, tile_step[1:0], tile_r[2:0]});
            write_data[9] = {tile_words[tile_step[1:0]][1], tile_words[tile_step[1:0]][0]};
          end
        end
        default: begin
          // matched filter: field 1 to SOL0, field 2 to SOL1
          if (tile_step[3:1] == 3'd0) begin
            write_valid[6] = 1'b1;
            write_valid[7] = 1'b1;
            write_address[6] = 8'(tile_r * 8) + {5'd0, tile_q, tile_step[0]};
            write_address[7] = 8'(tile_r * 8) + {5'd0, tile_q, tile_step[0]};
            write_data[6] = {tile_words[{tile_step[0], 1'b1}][0], tile_words[{tile_step[0], 1'b0}][0]};
            write_data[7] = {tile_words[{tile_step[0], 1'b1}][1], tile_words[{tile_step[0], 1'b0}][1]};
          end
        end
      endcase
    end
  end

  always_comb begin
    busy = tag_valid || draining || capturing || tile_active;
    for (int stage = 1; stage <= STAGES; stage++)
      busy = busy || tags[stage].valid;
  end

endmodule
