module jd_sequencer #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // slot control
  input  logic                   start,
  input  logic [23:0]            cfg_threshold,
  input  logic [4:0]             cfg_out_shift,
  output logic                   busy,
  output logic                   done,
  output logic                   ending,
  output logic [15:0]            result_keep,
  output logic [4:0]             result_survivors,
  output logic                   result_unsettled,

  // loader
  output logic                   load_start,
  input  logic                   load_done,
  input  logic [11:0]            chip_max,

  // memory reads, registered at the memory ports
  input  logic [11:0]            pending,
  output logic [11:0]            read_soon,
  output logic                   rsp0_read,
  output logic [7:0]             rsp0_address,
  output logic                   rsp1_read,
  output logic [7:0]             rsp1_address,
  output logic [LANES-1:0]       fac_read,
  output logic [LANES-1:0][7:0]  fac_address,
  output logic                   cb0_read,
  output logic [7:0]             cb0_address,
  output logic                   cb1_read,
  output logic [7:0]             cb1_address,
  output logic                   cor0_read,
  output logic [7:0]             cor0_address,
  output logic                   cor1_read,
  output logic [7:0]             cor1_address,
  output logic                   sol0_read,
  output logic [7:0]             sol0_address,
  output logic                   sol1_read,
  output logic [7:0]             sol1_address,

  // response copy into the factor memories
  input  logic [31:0]            rsp0_rdata,
  input  logic [31:0]            rsp1_rdata,
  output logic                   copy_write,
  output logic [LANES-1:0]       copy_lane_writes,
  input  logic [LANES-1:0][63:0] fac_rdata,
  output logic [7:0]             copy_address,
  output logic [63:0]            copy_data,

  // lane issue
  output logic [LANES-1:0]       issue_valid,
  output logic                   issue_first,
  output logic                   issue_last,
  output logic                   issue_accumulator,
  output logic                   issue_conjugate,
  output logic                   issue_negate,
  output logic [LANES-1:0][2:0]  issue_a_select,
  output logic [LANES-1:0][3:0]  issue_a_index,
  output logic [LANES-1:0][2:0]  issue_b_select,
  output logic [LANES-1:0][3:0]  issue_b_index,
  output logic [LANES-1:0][2:0]  issue_bus_select,
  output logic [1:0]             issue_word_select,
  output logic [LANES-1:0]       issue_load_valid,
  output logic [LANES-1:0][3:0]  issue_load_index,
  output logic [LANES-1:0][1:0]  issue_load_source,
  output logic signed [7:0]      wb_shift,

  // element tags
  output logic                   tag_valid,
  output logic                   tag_accumulator,
  output logic [2:0]             tag_action,
  output logic [1:0]             tag_init,
  output logic [3:0]             tag_recip,
  output logic [3:0]             tag_code,
  output logic                   tag_write,
  output logic [3:0]             tag_memory,
  output logic [7:0]             tag_address,
  output logic                   tag_hold,
  output logic [2:0]             tag_low,
  output logic [1:0]             tag_high,
  output logic                   tag_broadcast,
  output logic [1:0]             tag_lane,
  output logic                   tag_everyone,
  output logic [3:0]             tag_index,
  output logic [LANES-1:0]       tag_lanes,
  output logic                   init_valid,
  output logic                   init_dual,
  output logic [2:0]             init_source,
  output logic                   init_half,
  output logic                   init_conjugate,
  output logic                   recip_valid,
  output logic [1:0]             recip_lane,
  output logic                   recip_half,
  output logic [3:0]             recip_index,

  // results
  input  logic                   result_busy,
  input  logic                   energy_valid,
  input  logic [39:0]            energy0,
  input  logic [39:0]            energy1,
  input  logic                   pivot_valid,
  input  logic signed [39:0]     pivot_d,
  input  logic                   pivot_done,
  input  logic                   pivot_dead,
  output logic                   pivot_held,
  output logic [39:0]            floor_d,
  output logic signed [7:0]      s_t,
  output logic signed [7:0]      s_y,
  output logic signed [7:0]      out_shift,

  // output stage
  input  logic [3:0]             output_free,
  output logic                   push_valid,
  output logic [31:0]            push_data,
  output logic [3:0]             push_code,
  output logic                   push_last,
  input  logic                   symbol_last,
  input  logic [63:0]            cb0_rdata,
  input  logic [63:0]            cb1_rdata,
  input  logic [63:0]            sol0_rdata,
  input  logic [63:0]            sol1_rdata,

  // ranker
  output logic [15:0]            rank_live,
  output logic [23:0]            threshold,
  output logic [15:0]            noise_dead,
  output logic                   rank_decide,
  input  logic                   rank_done,
  input  logic [15:0]            rank_keep
);

  localparam logic [2:0] SELECT_LOW = 3'd0;
  localparam logic [2:0] SELECT_HIGH = 3'd1;
  localparam logic [2:0] SELECT_REGISTER = 3'd2;
  localparam logic [2:0] SELECT_BUS = 3'd3;
  localparam logic [2:0] SELECT_ZERO = 3'd4;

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

  localparam logic [1:0] KIND_FORWARD = 2'd0;
  localparam logic [1:0] KIND_BACKWARD = 2'd1;
  localparam logic [1:0] KIND_REFACTOR = 2'd2;
  localparam logic [1:0] KIND_NOISE = 2'd3;

  localparam logic [2:0] LOW_VALUE = 3'd0;
  localparam logic [2:0] LOW_HELD0 = 3'd1;
  localparam logic [2:0] LOW_RECIP = 3'd3;
  localparam logic [2:0] LOW_ZERO = 3'd4;
  localparam logic [1:0] HIGH_VALUE = 2'd0;
  localparam logic [1:0] HIGH_RECIP = 2'd1;
  localparam logic [1:0] HIGH_ZERO = 2'd2;
  localparam logic [1:0] HIGH_HELD = 2'd3;

  localparam logic [3:0] MEMORY_CB0 = 4'd4;
  localparam logic [3:0] MEMORY_SOL0 = 4'd6;

  localparam logic [1:0] TILE_T0 = 2'd0;
  localparam logic [1:0] TILE_T1 = 2'd1;
  localparam logic [1:0] TILE_MATCH = 2'd2;

  // cycles from an element's last term to a reciprocal or a written word it
  // needs (SCALE_GAP) and to its result in a lane register (CHAIN_GAP)
  localparam int SCALE_GAP = 12;
  localparam int CHAIN_GAP = 8;
  localparam int QUEUE_GAP = 5;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_ENERGY,
    PHASE_ENERGY_DRAIN,
    PHASE_EXPONENT,
    PHASE_T0,
    PHASE_T1,
    PHASE_LOAD_WAIT,
    PHASE_MATCH,
    PHASE_FACTOR,
    PHASE_FORWARD,
    PHASE_BACKWARD,
    PHASE_OUTPUT,
    PHASE_POWER,
    PHASE_GAIN,
    PHASE_RANK,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [3:0] {
    STEP_BARRIER,
    STEP_OFF_LOAD,
    STEP_OFF_PAIRS,
    STEP_LOAD,
    STEP_DIAGONAL,
    STEP_PAIRS,
    STEP_ROW_END,
    STEP_RECIP,
    STEP_ELEMENT,
    STEP_INIT,
    STEP_GROUPS,
    STEP_CHAIN,
    STEP_DRAIN,
    STEP_ROW_START,
    STEP_MOVE
  } step_t;

  phase_t phase;
  step_t  step;
  step_t  resume;

  // column map: lane j holds columns j, 7-j, 8+j and 15-j
  function automatic logic [3:0] column_of(input logic [1:0] lane, input logic [1:0] slot);
    case (slot)
      2'd0: return {2'd0, lane};
      2'd1: return 4'd7 - {2'd0, lane};
      2'd2: return 4'd8 + {2'd0, lane};
      default: return 4'd15 - {2'd0, lane};
    endcase
  endfunction

  function automatic logic [1:0] owner_of(input logic [3:0] column);
    return column[2] ? ~column[1:0] : column[1:0];
  endfunction

  function automatic logic [1:0] slot_of(input logic [3:0] column);
    return column[3:2];
  endfunction

  function automatic logic [4:0] triangle_offset(input logic [1:0] lane, input logic [1:0] slot);
    case (slot)
      2'd0: return 5'd0;
      2'd1: return lane[1] ? 5'd7 : 5'd8;
      2'd2: return 5'd13;
      default: return lane[1] ? 5'd16 : 5'd17;
    endcase
  endfunction

  // triangle word of a column at row pair u, the diagonal entry in the first
  function automatic logic [7:0] triangle_word(input logic [7:0] base, input logic [1:0] lane,
                                               input logic [1:0] slot, input logic [2:0] pair);
    logic [3:0] column;
    column = column_of(lane, slot);
    return base + 8'd32 + {3'd0, triangle_offset(lane, slot)} + {5'd0, pair} - {5'd0, column[3:1]};
  endfunction

  // columns of a lane below a limit: a quarter of the limit, and one more in
  // the lanes that hold the first limit % 4 columns of the next group, which
  // run up the lanes in even groups and down in odd ones
  function automatic logic [2:0] quarter_of(input logic [4:0] limit);
    return limit[4] ? 3'd4 : {1'b0, limit[3:2]};
  endfunction

  function automatic logic extra_of(input logic [1:0] lane, input logic [4:0] limit);
    if (limit[4])
      return 1'b0;
    if (limit[2])
      return {1'b0, lane} >= 3'd4 - {1'b0, limit[1:0]};
    return lane < limit[1:0];
  endfunction

  // summed as a tree, because a running count maps to a chain of sixteen adders
  function automatic logic [4:0] population(input logic [15:0] mask);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int index = 0; index < 8; index++)
      pairs[index] = {1'b0, mask[2 * index]} + {1'b0, mask[2 * index + 1]};
    for (int index = 0; index < 4; index++)
      quads[index] = {1'b0, pairs[2 * index]} + {1'b0, pairs[2 * index + 1]};
    for (int index = 0; index < 2; index++)
      octets[index] = {1'b0, quads[2 * index]} + {1'b0, quads[2 * index + 1]};
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // compaction: each code's position is the count of set mask bits below
  // it, every count formed on its own so that no count waits for another
  function automatic logic [15:0][3:0] positions_below(input logic [15:0] mask);
    logic [15:0][3:0] positions;
    for (int index = 0; index < 16; index++)
      positions[index] = 4'(population(mask & 16'((17'd1 << index) - 17'd1)));
    return positions;
  endfunction

  function automatic logic [15:0][3:0] compaction(input logic [15:0] mask);
    logic [15:0][3:0] positions;
    logic [15:0][3:0] codes;
    positions = positions_below(mask);
    codes = '0;
    for (int position = 0; position < 16; position++) begin
      for (int index = 0; index < 16; index++) begin
        if (mask[index] && positions[index] == 4'(position))
          codes[position] = codes[position] | 4'(index);
      end
    end
    return codes;
  endfunction

  function automatic logic [3:0] code_at(input logic [15:0] mask, input logic [3:0] position);
    logic [15:0][3:0] positions;
    logic [3:0]       code;
    positions = positions_below(mask);
    code = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (mask[index] && positions[index] == position)
        code = code | 4'(index);
    end
    return code;
  endfunction

  function automatic logic [3:0] position_of(input logic [15:0] mask, input logic [3:0] code);
    logic [4:0] count;
    count = population(mask & 16'((17'd1 << code) - 17'd1));
    return count[3:0];
  endfunction

  function automatic logic [5:0] bit_length(input logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int position = 0; position < 40; position++) begin
      if (value[position] && (value >> (position + 1)) == 40'd0)
        length = length | 6'(position + 1);
    end
    return length;
  endfunction

  function automatic logic [7:0] row_base(input logic [2:0] row);
    return {row, 5'd0} + {1'b0, row, 4'd0} + {4'd0, row, 1'b0};
  endfunction

  // slot state
  logic [4:0]  output_scale;
  logic        loaded;
  logic [39:0] energy_max;
  logic [15:0] row_mask [6];
  logic [2:0]  row_count;
  logic [2:0]  last_row;
  logic [2:0]  before_last_row;
  logic [15:0] live;
  logic        row_settled;
  logic        unsettled;
  logic [28:0] previous_d [16];
  logic [39:0] current_d;
  logic        pivot_busy;
  logic [3:0]  pivot_code;
  logic [2:0]  recip_row;
  logic        recip_loaded;
  logic [15:0] final_mask;
  logic [1:0]  kind;
  logic [15:0] forward_mask [6];
  logic [2:0]  forward_count;
  logic [15:0] forward_live;
  logic [15:0] held_dead;
  logic [2:0]  back_slot;
  logic        ranked;
  logic        gain_element;
  logic        compacted;
  logic        pass_two;
  logic        output_issued;
  logic [1:0]  push_valid_late;

  // issue handshake
  logic       next_valid;
  logic       advance;
  logic       context_used;
  logic       next_move;
  logic       counts_used;

  // loop counters
  logic [1:0] tile_q;
  logic [4:0] tile_r;
  logic [4:0] tap;
  logic [2:0] row;
  logic [3:0] column;
  logic [3:0] element;
  logic [3:0] term;
  logic [1:0] sub;
  logic [4:0] symbol;
  logic [4:0] since;
  logic [4:0] since_write;
  logic [4:0] last_tap;
  logic [4:0] last_r;
  logic       tile_end;

  always_comb begin
    last_tap = (phase == PHASE_T1) ? 5'd14 : 5'd30;
    last_r = (phase == PHASE_MATCH) ? 5'd21 : 5'd7;
    tile_end = sub[0] && tap == last_tap;
  end

  // row in use: the issue loop maps the row's surviving mask and a compacted
  // position to its code for the correlation and solution addresses, while
  // factor addresses follow from the position through the column map
  logic [2:0]  symbol_row;
  logic [2:0]  below_row;
  logic [2:0]  active_row;
  logic [15:0] mask;
  logic [4:0]  count;
  logic [4:0]  last_position;
  logic [4:0]  below_count;
  logic [7:0]  base;
  logic [7:0]  previous_base;
  logic [7:0]  below_base;
  logic [3:0]  column_code;
  logic [4:0]  previous_count;
  logic [3:0]  previous_code;
  logic [4:0]  forward_off_count;
  logic [4:0]  second_count;
  logic [2:0]  scratch;
  logic [2:0]  noise_slot;
  logic [7:0]  off_base;
  logic [7:0]  second_base;
  logic [7:0]  lower_base;

  // the backward recursion alternates between two free slots; the noise factor
  // takes a third, and the forward factor's last row stays in place
  function automatic logic [2:0] slot_in_use(input logic [1:0] factor, input logic [2:0] index,
                                             input logic [2:0] first);
    if (factor == KIND_BACKWARD)
      return first + {2'd0, index[0]};
    return index;
  endfunction

  always_comb begin
    scratch = (forward_count >= 3'd3) ? 3'd0 : 3'd2;
    case (forward_count)
      3'd2: noise_slot = 3'd0;
      3'd3: noise_slot = 3'd3;
      default: noise_slot = 3'd2;
    endcase
  end

  // issue context: the masks of the rows in use, their counts and bases are
  // registered from the same state a cycle earlier. Every change of that
  // state is followed by a cycle that issues nothing (a barrier, a row start
  // or a drain), so the registered copy is current whenever a bundle reads it.
  logic [15:0] context_mask;
  logic [15:0] context_previous_mask;
  logic [15:0] context_below_mask;
  logic [7:0]  context_base;
  logic [7:0]  context_previous_base;
  logic [7:0]  context_off_base;
  logic [7:0]  context_second_base;
  logic [7:0]  context_lower_base;
  logic [7:0]  context_below_base;
  logic [20:0] context_key;
  logic [20:0] context_key_held;
  logic        context_written;
  logic        context_stale;
  logic [15:0] previous_mask;

  logic [15:0][3:0] code_table;
  logic [15:0][3:0] previous_table;

  always_comb begin
    symbol_row = (symbol >= {2'd0, row_count}) ? row_count - 3'd1 : symbol[2:0];
    below_row = (symbol + 5'd1 >= {2'd0, row_count}) ? row_count - 3'd1 : 3'(symbol + 5'd1);
    active_row = (phase == PHASE_FACTOR || phase == PHASE_GAIN) ? row : symbol_row;
    context_mask = row_mask[active_row];
    context_below_mask = row_mask[below_row];
    context_base = row_base(slot_in_use(kind, active_row, scratch));
    context_previous_base = row_base(slot_in_use(kind, row - 3'd1, scratch));
    context_off_base = (kind == KIND_NOISE) ? row_base(forward_count - 3'd1) : context_base;
    context_second_base = row_base(back_slot);
    context_lower_base = (kind == KIND_NOISE) ? row_base(noise_slot) : context_base;
    context_below_base = row_base(below_row);

    // off-diagonal columns of a row keep the previous row's own compaction,
    // so a code that died there leaves a zero column
    context_previous_mask = (active_row == 3'd0) ? 16'd0 : row_mask[active_row - 3'd1];
    context_key = {(phase == PHASE_GAIN) ? PHASE_FACTOR : phase, kind, active_row, below_row, row_count, back_slot, forward_count};
  end

  // Every row's count is formed before the row is picked, to keep the count
  // off the end of the row decode. Rows 6 and 7 read as empty masks.
  logic [4:0] row_population [8];
  logic [4:0] row_last [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      row_population[index] = (index < 6) ? population(row_mask[index % 6]) : 5'd0;
      row_last[index] = row_population[index] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    mask <= context_mask;
    count <= row_population[active_row];
    last_position <= row_last[active_row];
    below_count <= row_population[below_row];
    previous_count <= (active_row == 3'd0) ? 5'd0 : row_population[active_row - 3'd1];
    forward_off_count <= population(forward_mask[forward_count - 3'd2]);
    second_count <= row_population[row_count - 3'd2];
    base <= context_base;
    previous_base <= context_previous_base;
    off_base <= context_off_base;
    second_base <= context_second_base;
    lower_base <= context_lower_base;
    below_base <= context_below_base;
    previous_mask <= context_previous_mask;
    context_key_held <= context_key;
  end

  // The code tables are clocked only in the cycle after either registered
  // mask has changed, since they are the masks' compactions.
  logic tables_load;
  logic tables_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tables_load <= 1'b1;
    else
      tables_load <= context_mask != mask || context_previous_mask != previous_mask;
  end

  clock_gate u_tables_gate (
    .clk      (clk),
    .enable   (tables_load),
    .scan_en  (scan_en),
    .gated_clk(tables_clk)
  );

  always_ff @(posedge tables_clk) begin
    code_table <= compaction(mask);
    previous_table <= compaction(previous_mask);
  end

  // The load step's limits are registered with the context as well, so that
  // the kind decode stays off its read requests and hence off the stall.
  logic [4:0] load_off_limit;
  logic [4:0] load_second_limit;

  always_ff @(posedge clk) begin
    load_off_limit <= (kind == KIND_NOISE) ? population(forward_mask[forward_count - 3'd2])
                    : (active_row == 3'd0) ? 5'd0 : row_population[active_row - 3'd1];
    load_second_limit <= (kind == KIND_NOISE) ? row_population[row_count - 3'd2] : 5'd0;
  end

  assign context_stale = context_written || context_key != context_key_held;

  context_current: assert property (@(posedge clk) disable iff (!rst_n) next_valid && context_used |-> !context_stale);

  // The code tables are formed from the registered masks, a cycle later
  // still. A row change reaches its first code lookup through a row start and
  // a load step, or through a reciprocal step, so the tables are current.
  tables_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && counts_used |-> code_table == compaction(context_mask) && previous_table == compaction(context_previous_mask));

  assign column_code = code_table[column];
  assign previous_code = previous_table[column];

  // output order: the code of each output element and its position in the
  // compaction of every row, for the element in use and for the next one, so
  // that both are ready when the symbol count wraps. Outside the power and
  // output phases they are formed for element 0 from the masks that those
  // phases will use.
  logic [3:0]  output_element;
  logic [15:0] output_rows [6];
  logic        output_wrap;
  logic [3:0]  output_code_held;
  logic [3:0]  output_code_next;
  logic [3:0]  output_positions [6];
  logic [3:0]  output_positions_next [6];
  logic [4:0]  final_count;
  logic [4:0]  forward_live_count;

  always_comb begin
    context_used = phase == PHASE_FACTOR || phase == PHASE_FORWARD || phase == PHASE_BACKWARD || phase == PHASE_GAIN;
    output_element = (phase == PHASE_POWER || phase == PHASE_OUTPUT) ? element : 4'd0;
    for (int index = 0; index < 6; index++)
      output_rows[index] = (phase == PHASE_RANK) ? forward_mask[index] : row_mask[index];
    output_wrap = advance && symbol == 5'd21 && (phase == PHASE_POWER || (phase == PHASE_OUTPUT && sub[0]));
  end

  // both masks are looked up and the phase picks the result, to keep the
  // phase decode off the head of the lookup
  always_ff @(posedge clk) begin
    output_code_next <= (phase == PHASE_RANK) ? code_at(forward_live, 4'd1) : code_at(final_mask, output_element + 4'd1);
    for (int index = 0; index < 6; index++)
      output_positions_next[index] <= position_of(output_rows[index], output_code_next);
    if (output_wrap) begin
      output_code_held <= output_code_next;
      output_positions <= output_positions_next;
    end
    else begin
      output_code_held <= (phase == PHASE_RANK) ? code_at(forward_live, 4'd0) : code_at(final_mask, output_element);
      for (int index = 0; index < 6; index++)
        output_positions[index] <= position_of(output_rows[index], output_code_held);
    end
    final_count <= population(final_mask);
    forward_live_count <= population(forward_live);
  end

  // per-lane term counts
  typedef struct packed {
    logic [LANES-1:0][2:0] off;
    logic [LANES-1:0][2:0] second;
    logic [LANES-1:0][2:0] lower;
    logic [LANES-1:0][3:0] total;
    logic [LANES-1:0][3:0] lead;
    logic [3:0]            last;
  } term_counts_t;

  function automatic term_counts_t term_counts(input logic [4:0] off, input logic [4:0] second,
                                               input logic [4:0] lower, input logic gain);
    term_counts_t          counts;
    logic [LANES-1:0][1:0] spread;
    logic [3:0]            shared;
    logic [1:0]            widest;
    logic [3:0]            terms;
    logic                  any_one;
    logic                  any_two;
    logic                  any_three;
    for (int lane = 0; lane < LANES; lane++) begin
      counts.off[lane] = quarter_of(off) + {2'd0, extra_of(2'(lane), off)};
      counts.second[lane] = quarter_of(second) + {2'd0, extra_of(2'(lane), second)};
      counts.lower[lane] = quarter_of(lower) + {2'd0, extra_of(2'(lane), lower)};
      counts.total[lane] = {1'b0, counts.off[lane]} + {1'b0, counts.second[lane]} + {1'b0, counts.lower[lane]};
      spread[lane] = {1'b0, extra_of(2'(lane), off)} + {1'b0, extra_of(2'(lane), second)} + {1'b0, extra_of(2'(lane), lower)};
      if (gain) begin
        counts.total[lane] = {1'b0, counts.lower[lane]} - {1'b0, counts.off[lane]};
        spread[lane] = 2'd1 + {1'b0, extra_of(2'(lane), lower)} - {1'b0, extra_of(2'(lane), off)};
      end
    end

    // Every total is a part shared by all lanes plus the lane's own spread
    // of 0 to 3, so the largest total and each lead come from the spreads
    // without comparing totals. The gains offset their spreads by one and
    // rely on their lower limit never being below the off limit.
    shared = {1'b0, quarter_of(off)} + {1'b0, quarter_of(second)} + {1'b0, quarter_of(lower)};
    if (gain)
      shared = {1'b0, quarter_of(lower)} - {1'b0, quarter_of(off)} - 4'd1;
    any_one = 1'b0;
    any_two = 1'b0;
    any_three = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_one = any_one || spread[lane] != 2'd0;
      any_two = any_two || spread[lane][1];
      any_three = any_three || spread[lane] == 2'd3;
    end
    widest = any_two ? {1'b1, any_three} : {1'b0, any_one};
    terms = shared + {2'd0, widest};

    // each lead is the largest total (at least 1) less the lane's own
    counts.last = (terms == 4'd0) ? 4'd0 : terms - 4'd1;
    for (int lane = 0; lane < LANES; lane++)
      counts.lead[lane] = (terms == 4'd0) ? 4'd1 : {2'd0, widest - spread[lane]};
    return counts;
  endfunction

  logic [LANES-1:0][2:0] count_off;
  logic [LANES-1:0][2:0] count_second;
  logic [LANES-1:0][2:0] count_lower;
  logic [LANES-1:0][3:0] count_total;
  logic [3:0]            term_last;
  logic [4:0]            off_limit;
  logic [4:0]            second_limit;
  logic [4:0]            lower_limit;
  logic [4:0]            following_off_limit;
  logic [4:0]            following_lower_limit;
  logic [3:0]            following_element;
  logic                  following_gain;
  logic                  element_finished;
  logic [LANES-1:0]      gain_reads;
  logic                  gain_stall;
  term_counts_t          counts_now;
  term_counts_t          counts_following;
  term_counts_t          counts_held;

  always_comb begin
    off_limit = 5'd0;
    second_limit = 5'd0;
    lower_limit = 5'd0;
    case (phase)
      PHASE_FACTOR: begin
        if (step == STEP_OFF_PAIRS || step == STEP_OFF_LOAD)
          lower_limit = {1'b0, column};
        else begin
          if (kind == KIND_NOISE) begin
            off_limit = forward_off_count;
            second_limit = second_count;
          end
          else begin
            // previous_count is 0 on row 0, whose context has no previous mask
            off_limit = previous_count;
          end
          lower_limit = {1'b0, column};
        end
      end
      PHASE_FORWARD: begin
        off_limit = (symbol == 5'd0) ? 5'd0 : (compacted ? count : previous_count);
        lower_limit = {1'b0, element};
      end
      default: begin
      end
    endcase
    if (phase == PHASE_GAIN) begin
      off_limit = {1'b0, column};
      lower_limit = gain_element ? count : {1'b0, element};
    end
  end

  // The counts are registered. Every change of their inputs passes a cycle
  // that uses none of them, except the end of an element in the forward
  // substitution and the gains, and the start of the gains, for which the
  // counts of the following element are loaded instead.
  always_comb begin
    following_element = ({1'b0, element} == last_position) ? 4'd0 : element + 4'd1;
    following_gain = 1'b0;
    following_off_limit = off_limit;
    following_lower_limit = {1'b0, following_element};
    element_finished = 1'b0;
    if (phase == PHASE_FORWARD)
      element_finished = step == STEP_ELEMENT && sub[0] && term == term_last;
    if (phase == PHASE_GAIN) begin
      element_finished = term == term_last && !gain_stall;
      following_gain = 1'b1;
      if (gain_element) begin
        following_off_limit = {1'b0, column} + 5'd1;
        following_lower_limit = {1'b0, column} + 5'd1;
      end
      else if ({1'b0, element} == last_position)
        following_lower_limit = count;
      else
        following_lower_limit = {1'b0, element} + 5'd1;
    end
    if (phase == PHASE_FACTOR && step == STEP_ROW_END && kind == KIND_NOISE) begin
      element_finished = 1'b1;
      following_gain = 1'b1;
      following_off_limit = 5'd0;
      following_lower_limit = 5'd0;
    end
    counts_now = term_counts(off_limit, second_limit, lower_limit, phase == PHASE_GAIN);
    counts_following = term_counts(following_off_limit, 5'd0, following_lower_limit, following_gain);
  end

  always_ff @(posedge clk) begin
    counts_held <= element_finished ? counts_following : counts_now;
  end

  // The end of an element is found without the issue decode. The second
  // term of a forward pair reads nothing and has no gap, so it always
  // advances, and a gain term stalls only on its own factor reads or its gap.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      gain_reads[lane] = !gain_element && element != column && term >= counts_held.lead[lane];
    gain_stall = |(gain_reads & pending[2 +: LANES]) || since < 5'(CHAIN_GAP);
  end

  finish_exact: assert property (@(posedge clk) disable iff (!rst_n)
    (phase == PHASE_FORWARD || phase == PHASE_GAIN) |-> element_finished == (advance && term == term_last
      && (phase == PHASE_GAIN || (step == STEP_ELEMENT && sub[0]))));

  load_limits_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && phase == PHASE_FACTOR && step == STEP_LOAD |-> load_off_limit == off_limit && load_second_limit == second_limit);

  gain_limits_ordered: assert property (@(posedge clk) disable iff (!rst_n)
    (phase != PHASE_GAIN || lower_limit >= off_limit) && (!following_gain || following_lower_limit >= following_off_limit));

  assign counts_used = (phase == PHASE_FACTOR && (step == STEP_OFF_PAIRS || step == STEP_DIAGONAL || step == STEP_PAIRS))
                    || (phase == PHASE_FORWARD && step == STEP_ELEMENT) || phase == PHASE_GAIN;

  counts_current: assert property (@(posedge clk) disable iff (!rst_n) next_valid && counts_used |-> counts_held == counts_now);

  assign count_off = counts_held.off;
  assign count_second = counts_held.second;
  assign count_lower = counts_held.lower;
  assign count_total = counts_held.total;
  assign term_last = counts_held.last;

  // a code that died at row M-2 leaves the reused last row's off-diagonal
  // columns one compaction behind its rows; the columns are moved down to the
  // last row's compaction for the symbols that reuse it, and back before
  // symbol M-2 of the backward pass
  logic        mismatch;
  logic [15:0] last_mask;
  logic [15:0] before_last_mask;
  logic [4:0]  last_count;
  logic [3:0]  move_source;
  logic [3:0]  move_target;
  logic [7:0]  last_base;

  logic [15:0][3:0] last_table;
  logic [15:0][3:0] before_last_positions;

  // the last two rows' compactions, registered with the issue context
  // last_row and before_last_row are row_count - 1 and row_count - 2, held
  // in registers of their own to keep the subtraction off the compaction
  always_comb begin
    last_mask = row_mask[last_row];
    before_last_mask = row_mask[before_last_row];
  end

  last_rows_current: assert property (@(posedge clk) disable iff (!rst_n)
    last_row == row_count - 3'd1 && before_last_row == row_count - 3'd2);

  // The row masks, the row count and the last rows are written only with
  // context_written set or in the load wait, so what is formed from them
  // alone is clocked only in the cycle after either.
  logic load_waited;
  logic rows_written;
  logic rows_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      load_waited <= 1'b0;
    else
      load_waited <= phase == PHASE_LOAD_WAIT;
  end

  assign rows_written = context_written || load_waited;

  clock_gate u_rows_gate (
    .clk      (clk),
    .enable   (rows_written),
    .scan_en  (scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    mismatch <= row_count >= 3'd2 && last_mask != before_last_mask;
    last_count <= population(last_mask);
    last_base <= row_base(row_count - 3'd1);
    last_table <= compaction(last_mask);
    before_last_positions <= positions_below(before_last_mask);
  end

  // the pair of positions is registered, and at each move the pair of the
  // following position is loaded
  function automatic logic [7:0] move_pair(input logic [3:0] index, input logic moved_down,
                                           input logic [4:0] codes);
    logic [3:0] position;
    logic [3:0] other;
    position = moved_down ? 4'(codes - 5'd1) - index : index;
    other = before_last_positions[last_table[position]];
    return moved_down ? {position, other} : {other, position};
  endfunction

  logic       move_step;
  logic [7:0] move_held;

  always_ff @(posedge clk) begin
    move_held <= move_step ? move_pair(element + 4'd1, compacted, last_count) : move_pair(element, compacted, last_count);
  end

  move_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && step == STEP_MOVE |-> move_held == move_pair(element, compacted, last_count));

  assign move_source = move_held[7:4];
  assign move_target = move_held[3:0];
  assign move_step = step == STEP_MOVE && advance && (term == 4'd7 || !next_move);

  // The move back does not rewrite the column of a code that died in row
  // M-2, which keeps the live column that the first move placed there. The
  // positions that the first move wrote and the move back did not are held
  // here, and the noise phase takes those columns as zero.
  logic [15:0] moved_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      moved_copy <= 16'd0;
    else if (phase == PHASE_FACTOR && kind == KIND_FORWARD)
      moved_copy <= 16'd0;
    else if (move_step)
      moved_copy[move_target] <= !compacted && move_source != move_target;
  end

  // stationary loads skip slots whose lowest column is past the limit
  logic [3:0] load_next;
  logic       load_finished;

  always_comb begin
    logic [4:0] limits [3];
    logic [1:0] part;
    limits[0] = load_off_limit;
    limits[1] = load_second_limit;
    limits[2] = {1'b0, column};
    part = term[3:2];
    load_next = term + 4'd1;
    load_finished = 1'b0;
    if (term[1:0] == 2'd3 || {1'b0, term[1:0] + 2'd1, 2'd0} >= limits[part]) begin
      if (part == 2'd0 && load_second_limit != 5'd0)
        load_next = 4'd4;
      else if (part != 2'd2 && column != 4'd0)
        load_next = 4'd8;
      else
        load_finished = 1'b1;
    end
  end

  // read lanes of a load term: the slot's lowest column against its part's limit
  function automatic logic [LANES-1:0] load_lanes(input logic [3:0] position, input logic [4:0] off_bound,
                                                  input logic [4:0] second_bound, input logic [3:0] column_bound);
    logic [LANES-1:0] lanes;
    logic [3:0]       lowest;
    for (int lane = 0; lane < LANES; lane++) begin
      lowest = column_of(2'(lane), position[1:0]);
      lanes[lane] = 1'b0;
      if (position[3:2] == 2'd0)
        lanes[lane] = {1'b0, lowest} < off_bound;
      else if (position[3:2] == 2'd1)
        lanes[lane] = {1'b0, lowest} < second_bound;
      else if (position[3:2] == 2'd2)
        lanes[lane] = lowest < column_bound;
    end
    return lanes;
  endfunction

  // Within the load step its read lanes are registered from the term of the
  // next cycle: the following term after an advance, the same term after a
  // stall. Its first term reads the lanes below the first limit, taken
  // straight from the limit register, since the barrier before a load can
  // last one cycle and the limits are current only from the load on.
  logic [LANES-1:0] load_lanes_held;
  logic             load_entry;
  logic [LANES-1:0] load_reads;

  always_ff @(posedge clk) begin
    load_entry <= step != STEP_LOAD;
    if (advance)
      load_lanes_held <= load_lanes(load_next, load_off_limit, load_second_limit, column);
    else
      load_lanes_held <= load_lanes(term, load_off_limit, load_second_limit, column);
  end

  assign load_reads = load_entry ? load_lanes(4'd0, load_off_limit, load_second_limit, column) : load_lanes_held;

  load_reads_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && phase == PHASE_FACTOR && step == STEP_LOAD
    |-> load_reads == load_lanes(term, load_off_limit, load_second_limit, column));

  // a lane's term in a stationary row: off-diagonal slots 0-3, second 4-7, triangle 8-11
  function automatic logic [3:0] stationary_term(input logic [3:0] position, input logic [2:0] off,
                                                 input logic [2:0] second);
    if (position < {1'b0, off})
      return position;
    if (position < {1'b0, off} + {1'b0, second})
      return position - {1'b0, off} + 4'd4;
    return position - {1'b0, off} - {1'b0, second} + 4'd8;
  endfunction

  function automatic logic [7:0] pair_word(input logic [1:0] lane, input logic [3:0] slot_term,
                                           input logic [2:0] row_pair, input logic [7:0] off_word,
                                           input logic [7:0] second_word, input logic [7:0] lower_word);
    case (slot_term[3:2])
      2'd0: return off_word + {3'd0, slot_term[1:0], 3'd0} + {5'd0, row_pair};
      2'd1: return second_word + {3'd0, slot_term[1:0], 3'd0} + {5'd0, row_pair};
      default: return triangle_word(lower_word, lane, slot_term[1:0], row_pair);
    endcase
  endfunction

  // The pair step reads in the first cycle of a term, and that term is known
  // a cycle ahead from the step's own registers: the next term after a second
  // cycle, the same term after a first cycle, and the first term of the first
  // pair on the way in from the diagonal. Its read lanes and addresses are
  // registered from it, to keep the term decode off the factor ports.
  logic [3:0]            pairs_term;
  logic [2:0]            pairs_pair;
  logic [LANES-1:0]      pairs_lanes;
  logic [LANES-1:0][7:0] pairs_addresses;
  logic [LANES-1:0]      pairs_lanes_exact;
  logic [LANES-1:0][7:0] pairs_addresses_exact;

  always_comb begin
    pairs_term = term;
    pairs_pair = element[2:0];
    if (step != STEP_PAIRS) begin
      pairs_term = 4'd0;
      pairs_pair = column[3:1];
    end
    else if (sub[0] && term == term_last) begin
      pairs_term = 4'd0;
      pairs_pair = element[2:0] + 3'd1;
    end
    else if (sub[0])
      pairs_term = term + 4'd1;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pairs_lanes[lane] <= pairs_term < count_total[lane];
      pairs_addresses[lane] <= pair_word(2'(lane), stationary_term(pairs_term, count_off[lane], count_second[lane]),
                                         pairs_pair, off_base, second_base, lower_base);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pairs_lanes_exact[lane] = term < count_total[lane];
      pairs_addresses_exact[lane] = pair_word(2'(lane), stationary_term(term, count_off[lane], count_second[lane]),
                                              element[2:0], off_base, second_base, lower_base);
    end
  end

  pairs_reads_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && phase == PHASE_FACTOR && step == STEP_PAIRS && sub == 2'd0
    |-> pairs_lanes == pairs_lanes_exact && pairs_addresses == pairs_addresses_exact);

  // backward rounds: lane j works on its column of slot g
  typedef struct packed {
    logic [3:0] high;
    logic [3:0] span;
    logic [3:0] below_pairs;
    logic [3:0] lower_pairs;
    logic [3:0] groups_last;
    logic [3:0] lower_start;
    logic       single;
    logic       empty;
  } round_t;

  function automatic round_t round_of(input logic [3:0] round_column, input logic [4:0] codes,
                                      input logic [4:0] codes_below, input logic last_symbol);
    round_t     round;
    logic [3:0] low;
    logic [3:0] groups;
    low = {round_column[1:0], 2'd0};
    round.high = (codes - 5'd1 < {1'b0, low} + 5'd3) ? 4'(codes - 5'd1) : low + 4'd3;
    round.span = round.high - low;
    round.below_pairs = last_symbol ? 4'd0 : 4'((codes_below + 5'd1) >> 1);
    round.lower_pairs = ({1'b0, low} + 5'd4 < codes) ? 4'((codes - {1'b0, low} - 5'd3) >> 1) : 4'd0;
    round.empty = round.below_pairs + round.lower_pairs == 4'd0;
    groups = round.empty ? 4'd1 : round.below_pairs + round.lower_pairs;
    round.groups_last = groups - 4'd1;
    round.lower_start = {round_column[1:0], 1'b1} + 4'd1 - round.below_pairs;
    round.single = {1'b0, low} + 5'd4 >= codes;
    return round;
  endfunction

  // The round is registered from the round that the next cycle works on: a
  // drain moves to the previous round, and the counts are taken from the
  // rows' own registered counts because the barrier before a symbol can last
  // one cycle. The rows are written long before the backward pass.
  logic [4:0] row_counts [6];
  logic [3:0] round_column;
  round_t     round_now;
  round_t     round_ahead;
  round_t     round;
  logic [3:0] round_low;
  logic [3:0] round_high;
  logic [3:0] below_pairs;
  logic [3:0] lower_pairs;
  logic [3:0] finisher;
  logic [3:0] chain_target;
  logic [3:0] finisher_init;
  logic [LANES-1:0] chain_lanes;

  always_comb begin
    round_column = (phase == PHASE_BACKWARD && step == STEP_DRAIN && column != 4'd0) ? column - 4'd1 : column;
    round_ahead = round_of(round_column, row_counts[symbol_row], row_counts[below_row], symbol == 5'd21);
    round_now = round_of(column, count, below_count, symbol == 5'd21);
  end

  always_ff @(posedge rows_clk) begin
    for (int index = 0; index < 6; index++)
      row_counts[index] <= population(row_mask[index]);
  end

  always_ff @(posedge clk) begin
    round <= round_ahead;
  end

  round_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && phase == PHASE_BACKWARD && (step == STEP_INIT || step == STEP_GROUPS || step == STEP_CHAIN) |-> round == round_now);

  always_comb begin
    round_low = {column[1:0], 2'd0};
    round_high = round.high;
    below_pairs = round.below_pairs;
    lower_pairs = round.lower_pairs;
    chain_target = round_high - element + 4'd1;
    finisher = (step == STEP_CHAIN) ? round_high - element : round_high;
    finisher_init = round_high - element;
    for (int lane = 0; lane < LANES; lane++)
      chain_lanes[lane] = column_of(2'(lane), column[1:0]) < chain_target && {1'b0, column_of(2'(lane), column[1:0])} < count;
  end

  // The chain step reads only in the first cycle of a position (sub 0), and
  // that position is known a cycle ahead from the step's own registers: the
  // next one after a second cycle, the same one after a first cycle, and
  // position 1 on the way in from the groups. Its read lanes and target are
  // registered from it, to keep the subtraction off the stall.
  logic [3:0]       chain_read_element;
  logic [3:0]       chain_read_target;
  logic [LANES-1:0] chain_read_lanes;

  always_comb begin
    chain_read_element = (step != STEP_CHAIN) ? 4'd1 : sub[0] ? element + 4'd1 : element;
  end

  always_ff @(posedge clk) begin
    chain_read_target <= round_high - chain_read_element + 4'd1;
    for (int lane = 0; lane < LANES; lane++)
      chain_read_lanes[lane] <= column_of(2'(lane), column[1:0]) < round_high - chain_read_element + 4'd1
                                && {1'b0, column_of(2'(lane), column[1:0])} < count;
  end

  chain_reads_current: assert property (@(posedge clk) disable iff (!rst_n)
    next_valid && phase == PHASE_BACKWARD && step == STEP_CHAIN && sub == 2'd0
    |-> chain_read_target == chain_target && chain_read_lanes == chain_lanes);

  // issue bundle
  logic [LANES-1:0]      next_lanes;
  logic                  next_first;
  logic                  next_last;
  logic                  next_accumulator;
  logic                  next_conjugate;
  logic                  next_negate;
  logic [LANES-1:0][2:0] next_a_select;
  logic [LANES-1:0][3:0] next_a_index;
  logic [LANES-1:0][2:0] next_b_select;
  logic [LANES-1:0][3:0] next_b_index;
  logic [LANES-1:0][2:0] next_bus_select;
  logic [1:0]            next_word_select;
  logic [LANES-1:0]      next_load_valid;
  logic [LANES-1:0][3:0] next_load_index;
  logic [LANES-1:0][1:0] next_load_source;
  logic                  next_tag;
  logic [2:0]            next_action;
  logic [1:0]            next_init;
  logic [3:0]            next_recip;
  logic [3:0]            next_code;
  logic                  next_write;
  logic [3:0]            next_memory;
  logic [7:0]            next_address;
  logic                  next_hold;
  logic [2:0]            next_low;
  logic [1:0]            next_high;
  logic                  next_broadcast;
  logic [1:0]            next_lane;
  logic                  next_everyone;
  logic [3:0]            next_index;
  logic [LANES-1:0]      next_sum_lanes;
  logic                  next_init_valid;
  logic                  next_init_dual;
  logic [2:0]            next_init_source;
  logic                  next_init_half;
  logic                  next_init_conjugate;
  logic                  next_recip_valid;
  logic [1:0]            next_recip_lane;
  logic                  next_recip_half;
  logic                  next_copy;
  logic                  next_push;
  logic                  wait_gap;
  logic [11:0]           next_reads;
  logic                  stall;

  logic [3:0]            code_j;
  logic [3:0]            row_position;
  logic [3:0]            row_code;
  logic [3:0]            element_code;
  logic [3:0]            lane_column;
  logic [3:0]            lane_term;
  logic [2:0]            pair;
  logic                  half;
  logic [3:0]            output_code;
  logic [3:0]            output_position;
  logic [2:0]            recent_reads;

  always_comb begin
    next_valid = 1'b0;
    next_lanes = '0;
    next_first = tap == 5'd0;
    next_last = tap == last_tap;
    next_accumulator = sub[0];
    next_conjugate = 1'b1;
    next_negate = 1'b0;
    next_a_select = '0;
    next_a_index = '0;
    next_b_select = '0;
    next_b_index = '0;
    next_bus_select = '0;
    next_word_select = 2'd0;
    next_load_valid = '0;
    next_load_index = '0;
    next_load_source = '0;
    next_tag = 1'b0;
    next_action = ACTION_NONE;
    next_init = 2'd0;
    next_recip = 4'd0;
    next_code = 4'd0;
    next_write = 1'b0;
    next_memory = 4'd0;
    next_address = 8'd0;
    next_hold = 1'b0;
    next_low = LOW_VALUE;
    next_high = HIGH_VALUE;
    next_broadcast = 1'b0;
    next_lane = 2'd0;
    next_everyone = 1'b0;
    next_index = 4'd0;
    next_sum_lanes = '1;
    next_init_valid = 1'b0;
    next_init_dual = 1'b0;
    next_init_source = 3'd0;
    next_init_half = 1'b0;
    next_init_conjugate = 1'b0;
    next_recip_valid = 1'b0;
    next_recip_lane = 2'd0;
    next_recip_half = 1'b0;
    next_copy = 1'b0;
    next_move = 1'b0;
    next_push = 1'b0;
    wait_gap = 1'b0;
    rsp0_read = 1'b0;
    rsp0_address = 8'd0;
    rsp1_read = 1'b0;
    rsp1_address = 8'd0;
    fac_read = '0;
    fac_address = '0;
    cb0_read = 1'b0;
    cb0_address = 8'd0;
    cb1_read = 1'b0;
    cb1_address = 8'd0;
    cor0_read = 1'b0;
    cor0_address = 8'd0;
    cor1_read = 1'b0;
    cor1_address = 8'd0;
    sol0_read = 1'b0;
    sol0_address = 8'd0;
    sol1_read = 1'b0;
    sol1_address = 8'd0;
    code_j = {tile_r[2:0], sub[0]};
    pair = element[2:0];
    row_position = {element[2:0], sub[0]};
    row_code = code_table[row_position];
    element_code = code_table[element];
    half = 1'b0;
    lane_column = 4'd0;
    lane_term = 4'd0;
    output_code = output_code_held;
    output_position = output_positions[symbol_row];

    case (phase)
      PHASE_ENERGY: begin
        // code energies, and the responses copied into every factor memory
        // the cycle of tap 31 reads nothing and leaves the copy a free write slot
        next_valid = 1'b1;
        next_lanes = (tap == 5'd31) ? 4'b0000 : 4'b0011;
        next_accumulator = 1'b0;
        next_copy = 1'b1;
        rsp0_read = tap != 5'd31;
        rsp0_address = {tile_r[2:0], tap};
        rsp1_read = tap != 5'd31;
        rsp1_address = {tile_r[2:0], tap};
        next_a_select[0] = SELECT_BUS;
        next_b_select[0] = SELECT_BUS;
        next_bus_select[0] = 3'd0;
        next_a_select[1] = SELECT_BUS;
        next_b_select[1] = SELECT_BUS;
        next_bus_select[1] = 3'd1;
        next_tag = next_last;
        next_action = ACTION_ENERGY;
      end

      PHASE_T0, PHASE_T1, PHASE_MATCH: begin
        // lanes hold codes 4q to 4q+3 from the copy, the other operand is broadcast
        next_valid = 1'b1;
        next_lanes = '1;
        for (int lane = 0; lane < LANES; lane++) begin
          fac_read[lane] = 1'b1;
          fac_address[lane] = {tile_q, 2'(lane), (phase == PHASE_T1) | tap[4], tap[3:1]};
          next_a_select[lane] = tap[0] ? SELECT_HIGH : SELECT_LOW;
          next_b_select[lane] = SELECT_BUS;
        end
        if (phase == PHASE_MATCH) begin
          cb0_read = 1'b1;
          cb0_address = {tile_r, 3'd0} + {4'd0, tap[4:1]};
          cb1_read = 1'b1;
          cb1_address = cb0_address;
          for (int lane = 0; lane < LANES; lane++)
            next_bus_select[lane] = sub[0] ? (tap[0] ? 3'd5 : 3'd4) : (tap[0] ? 3'd3 : 3'd2);
          next_code = {tile_q, TILE_MATCH};
        end
        else begin
          rsp0_read = !code_j[3];
          rsp1_read = code_j[3];
          rsp0_address = {code_j[2:0], tap};
          rsp1_address = {code_j[2:0], tap};
          for (int lane = 0; lane < LANES; lane++)
            next_bus_select[lane] = {2'd0, code_j[3]};
          next_code = {tile_q, (phase == PHASE_T1) ? TILE_T1 : TILE_T0};
        end
        next_tag = tile_end;
        next_action = ACTION_TILE;
        next_address = {3'd0, tile_r};
      end

      PHASE_FACTOR: begin
        next_negate = 1'b1;
        case (step)
          STEP_OFF_LOAD: begin
            // row jj of the previous triangle, one slot a cycle
            next_valid = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
              if (column_of(2'(lane), term[1:0]) < column) begin
                fac_read[lane] = 1'b1;
                fac_address[lane] = triangle_word(previous_base, 2'(lane), term[1:0], column[3:1]);
                next_load_valid[lane] = 1'b1;
                next_load_index[lane] = {2'd0, term[1:0]};
                next_load_source[lane] = {1'b0, column[0]};
              end
            end
          end

          STEP_OFF_PAIRS: begin
            // off-diagonal block: rows 2u and 2u+1 of column jj
            next_valid = 1'b1;
            next_lanes = '1;
            next_accumulator = sub[0];
            next_first = term == 4'd0;
            next_last = term == term_last;
            wait_gap = element == 4'd0 && term == 4'd0 && sub == 2'd0 && column != 4'd0 && since < 5'(SCALE_GAP);
            for (int lane = 0; lane < LANES; lane++) begin
              next_a_select[lane] = SELECT_REGISTER;
              next_a_index[lane] = {2'd0, term[1:0]};
              next_b_select[lane] = sub[0] ? SELECT_HIGH : SELECT_LOW;
              if (term >= {1'b0, count_lower[lane]})
                next_b_select[lane] = SELECT_ZERO;
              else if (sub == 2'd0) begin
                fac_read[lane] = 1'b1;
                fac_address[lane] = base + {3'd0, term[1:0], 3'd0} + {5'd0, pair};
              end
            end
            if (term == 4'd0) begin
              // T1 conjugate-transposed for the backward recursion
              cor1_read = 1'b1;
              next_init_valid = 1'b1;
              next_init_source = 3'd1;
              if (kind == KIND_BACKWARD) begin
                cor1_address = {1'b0, row_code, previous_code[3:1]};
                next_init_half = previous_code[0];
              end
              else begin
                cor1_address = {1'b0, previous_code, row_code[3:1]};
                next_init_half = row_code[0];
                next_init_conjugate = 1'b1;
              end
            end
            next_tag = next_last;
            next_action = ACTION_SCALE;
            next_init = INIT_FIFO;
            next_recip = column;
            next_memory = {2'd0, owner_of(column)};
            next_address = base + {3'd0, slot_of(column), 3'd0} + {5'd0, pair};
            if (sub == 2'd0)
              next_hold = 1'b1;
            else begin
              next_write = 1'b1;
              next_low = LOW_HELD0;
              next_high = ({1'b0, row_position} < count) ? HIGH_VALUE : HIGH_ZERO;
            end
          end

          STEP_LOAD: begin
            // row jj: off-diagonal slots 0-3, second off-diagonal 4-7, triangle 8-11
            next_valid = 1'b1;
            wait_gap = term == 4'd0 && since_write < 5'(SCALE_GAP);
            for (int lane = 0; lane < LANES; lane++) begin
              fac_read[lane] = load_reads[lane];
              next_load_valid[lane] = load_reads[lane];
              case (term[3:2])
                2'd0: fac_address[lane] = off_base + {3'd0, term[1:0], 3'd0} + {5'd0, column[3:1]};
                2'd1: fac_address[lane] = second_base + {3'd0, term[1:0], 3'd0} + {5'd0, column[3:1]};
                default: fac_address[lane] = triangle_word(lower_base, 2'(lane), term[1:0], column[3:1]);
              endcase
              next_load_index[lane] = term;
              next_load_source[lane] = {1'b0, column[0]};
            end
          end

          STEP_DIAGONAL, STEP_PAIRS: begin
            next_valid = 1'b1;
            next_lanes = '1;
            next_accumulator = (step == STEP_PAIRS) && sub[0];
            next_first = term == 4'd0;
            next_last = term == term_last;
            for (int lane = 0; lane < LANES; lane++) begin
              lane_term = stationary_term(term, count_off[lane], count_second[lane]);
              next_a_select[lane] = SELECT_REGISTER;
              next_a_index[lane] = lane_term;
              if (kind == KIND_NOISE && lane_term[3:2] == 2'd0 && moved_copy[column_of(2'(lane), lane_term[1:0])])
                next_a_select[lane] = SELECT_ZERO;
              if (step == STEP_DIAGONAL) begin
                next_b_select[lane] = SELECT_REGISTER;
                next_b_index[lane] = lane_term;
              end
              else begin
                next_b_select[lane] = sub[0] ? SELECT_HIGH : SELECT_LOW;
                if (sub == 2'd0 && pairs_lanes[lane]) begin
                  fac_read[lane] = 1'b1;
                  fac_address[lane] = pairs_addresses[lane];
                end
              end
              if (term >= count_total[lane])
                next_b_select[lane] = SELECT_ZERO;
            end
            if (term == 4'd0) begin
              cor0_read = 1'b1;
              cor0_address = (step == STEP_DIAGONAL) ? {1'b0, column_code, column_code[3:1]}
                                                     : {1'b0, row_code, column_code[3:1]};
              next_init_valid = 1'b1;
              next_init_source = 3'd0;
              next_init_half = column_code[0];
            end
            next_tag = next_last;
            next_init = INIT_FIFO;
            next_recip = column;
            if (step == STEP_DIAGONAL) begin
              next_action = ACTION_PIVOT;
              wait_gap = pivot_busy;
            end
            else begin
              wait_gap = next_last && since < 5'(SCALE_GAP);
              next_memory = {2'd0, owner_of(column)};
              next_address = triangle_word(lower_base, owner_of(column), slot_of(column), pair);
              next_action = ACTION_SCALE;
              if (pair == column[3:1]) begin
                // the pair that holds the diagonal
                if (sub == 2'd0 || column[0])
                  next_action = ACTION_NONE;
                if (sub != 2'd0) begin
                  next_write = 1'b1;
                  if (column[0]) begin
                    next_low = LOW_ZERO;
                    next_high = HIGH_RECIP;
                  end
                  else begin
                    next_low = LOW_RECIP;
                    next_high = ({1'b0, row_position} < count) ? HIGH_VALUE : HIGH_ZERO;
                  end
                end
              end
              else if (sub == 2'd0)
                next_hold = 1'b1;
              else begin
                next_write = 1'b1;
                next_low = LOW_HELD0;
                next_high = ({1'b0, row_position} < count) ? HIGH_VALUE : HIGH_ZERO;
              end
            end
          end

          default: begin
          end
        endcase
      end

      PHASE_FORWARD, PHASE_BACKWARD: begin
        if (step == STEP_MOVE) begin
          next_valid = 1'b1;
          next_move = move_source != move_target;
          fac_read[owner_of(move_source)] = next_move;
          fac_address[owner_of(move_source)] = last_base + {3'd0, slot_of(move_source), 3'd0} + {4'd0, term};
        end

        if (step == STEP_RECIP) begin
          // reciprocals of the row in use, one a cycle
          next_valid = 1'b1;
          fac_read[owner_of(element)] = 1'b1;
          fac_address[owner_of(element)] = triangle_word(base, owner_of(element), slot_of(element), element[3:1]);
          next_recip_valid = 1'b1;
          next_recip_lane = owner_of(element);
          next_recip_half = element[0];
        end

        if (phase == PHASE_FORWARD && step == STEP_ELEMENT) begin
          // z of element a for both fields: terms right-aligned so that the newest z comes last
          next_valid = 1'b1;
          next_lanes = '1;
          next_conjugate = 1'b0;
          next_negate = 1'b1;
          next_accumulator = sub[0];
          next_first = term == 4'd0;
          next_last = term == term_last;
          wait_gap = next_last && sub == 2'd0 && since < 5'(CHAIN_GAP);
          for (int lane = 0; lane < LANES; lane++) begin
            lane_term = term - counts_held.lead[lane];
            next_b_select[lane] = element[0] ? SELECT_HIGH : SELECT_LOW;
            next_a_select[lane] = SELECT_REGISTER;
            if (term < counts_held.lead[lane])
              next_b_select[lane] = SELECT_ZERO;
            else if (lane_term < {1'b0, count_off[lane]}) begin
              next_a_index[lane] = {~symbol[0], sub[0], lane_term[1:0]};
              fac_read[lane] = sub == 2'd0;
              fac_address[lane] = base + {3'd0, lane_term[1:0], 3'd0} + {5'd0, element[3:1]};
            end
            else begin
              next_a_index[lane] = {symbol[0], sub[0], 2'(lane_term - {1'b0, count_off[lane]})};
              fac_read[lane] = sub == 2'd0;
              fac_address[lane] = triangle_word(base, 2'(lane), 2'(lane_term - {1'b0, count_off[lane]}), element[3:1]);
            end
          end
          if (term == 4'd0 && sub == 2'd0) begin
            sol0_read = 1'b1;
            sol0_address = {symbol, 3'd0} + {5'd0, element_code[3:1]};
            sol1_read = 1'b1;
            sol1_address = sol0_address;
            next_init_valid = 1'b1;
            next_init_dual = 1'b1;
            next_init_source = 3'd2;
            next_init_half = element_code[0];
          end
          next_tag = next_last;
          next_action = ACTION_SCALE;
          next_init = INIT_FIFO;
          next_recip = element;
          next_broadcast = 1'b1;
          next_lane = owner_of(element);
          next_index = {symbol[0], sub[0], slot_of(element)};
          next_memory = (pass_two ? MEMORY_SOL0 : MEMORY_CB0) + {3'd0, sub[0]};
          next_address = {symbol, 3'd0} + {5'd0, element[3:1]};
          if (element[0]) begin
            next_write = 1'b1;
            next_low = sub[0] ? 3'd2 : LOW_HELD0;
          end
          else if ({1'b0, element} == last_position) begin
            next_write = 1'b1;
            next_high = HIGH_ZERO;
          end
          else
            next_hold = 1'b1;
        end

        if (phase == PHASE_BACKWARD && step == STEP_INIT) begin
          // z of the round's positions, in the order they finish, once the
          // queue has room
          next_valid = 1'b1;
          wait_gap = element == 4'd0 && since < 5'(QUEUE_GAP);
          next_init_valid = 1'b1;
          next_init_dual = 1'b1;
          next_init_source = pass_two ? 3'd2 : 3'd4;
          next_init_half = finisher_init[0];
          if (pass_two) begin
            sol0_read = 1'b1;
            sol1_read = 1'b1;
          end
          else begin
            cb0_read = 1'b1;
            cb1_read = 1'b1;
          end
          sol0_address = {symbol, 3'd0} + {5'd0, finisher_init[3:1]};
          sol1_address = sol0_address;
          cb0_address = sol0_address;
          cb1_address = sol0_address;
        end

        if (phase == PHASE_BACKWARD && (step == STEP_GROUPS || step == STEP_CHAIN)) begin
          next_valid = 1'b1;
          next_conjugate = 1'b1;
          next_negate = 1'b1;
          next_word_select = pass_two ? 2'd2 : 2'd0;
          next_accumulator = sub[0];
          half = sub[1];
          if (step == STEP_GROUPS) begin
            // column terms shared by every lane: x of the symbol below, then x of later rounds
            wait_gap = sub == 2'd0 && since_write < 5'(SCALE_GAP)
                    && ((term == below_pairs && lower_pairs != 4'd0) || (term == 4'd0 && round.single));
            next_first = term == 4'd0 && !sub[1];
            next_last = term == round.groups_last && sub[1];
            for (int lane = 0; lane < LANES; lane++) begin
              lane_column = column_of(2'(lane), column[1:0]);
              next_lanes[lane] = 1'b1;
              next_a_select[lane] = half ? SELECT_HIGH : SELECT_LOW;
              next_b_select[lane] = SELECT_BUS;
              next_bus_select[lane] = sub[0] ? (half ? 3'd5 : 3'd4) : (half ? 3'd3 : 3'd2);
              if ({1'b0, lane_column} >= count)
                next_a_select[lane] = SELECT_ZERO;
              if (sub == 2'd0) begin
                fac_read[lane] = 1'b1;
                if (term < below_pairs)
                  fac_address[lane] = below_base + {3'd0, column[1:0], 3'd0} + {5'd0, term[2:0]};
                else
                  fac_address[lane] = triangle_word(base, 2'(lane), column[1:0], 3'(term + round.lower_start));
              end
            end
            if (term < below_pairs) begin
              if ({term, half} >= below_count)
                for (int lane = 0; lane < LANES; lane++) next_a_select[lane] = SELECT_ZERO;
            end
            else if (round.empty) begin
              for (int lane = 0; lane < LANES; lane++) next_a_select[lane] = SELECT_ZERO;
            end
            else if ({term + round.lower_start, half} >= count) begin
              for (int lane = 0; lane < LANES; lane++) next_a_select[lane] = SELECT_ZERO;
            end
            if (sub == 2'd0) begin
              if (term < below_pairs) begin
                cb0_address = {symbol + 5'd1, 3'd0} + {4'd0, term};
              end
              else begin
                cb0_address = {symbol, 3'd0} + {4'd0, term + round.lower_start};
              end
              cb1_address = cb0_address;
              sol0_address = cb0_address;
              sol1_address = cb0_address;
              if (pass_two) begin
                sol0_read = 1'b1;
                sol1_read = 1'b1;
              end
              else begin
                cb0_read = 1'b1;
                cb1_read = 1'b1;
              end
            end
          end
          else begin
            // one more term from the position that just finished, held in every lane
            next_first = 1'b0;
            next_last = 1'b1;
            wait_gap = sub == 2'd0 && since < 5'(CHAIN_GAP);
            for (int lane = 0; lane < LANES; lane++) begin
              if (chain_lanes[lane]) begin
                next_lanes[lane] = 1'b1;
                next_a_select[lane] = chain_target[0] ? SELECT_HIGH : SELECT_LOW;
                next_b_select[lane] = SELECT_REGISTER;
                next_b_index[lane] = {1'b1, sub[0], chain_target[1:0]};
              end
              if (sub == 2'd0 && chain_read_lanes[lane]) begin
                fac_read[lane] = 1'b1;
                fac_address[lane] = triangle_word(base, 2'(lane), column[1:0], chain_read_target[3:1]);
              end
            end
          end
          next_tag = next_last;
          next_action = ACTION_SCALE;
          next_init = INIT_FIFO;
          next_recip = finisher;
          next_sum_lanes = LANES'(1) << owner_of(finisher);
          next_broadcast = 1'b1;
          next_everyone = 1'b1;
          next_index = {1'b1, sub[0], finisher[1:0]};
          next_memory = (pass_two ? MEMORY_SOL0 : MEMORY_CB0) + {3'd0, sub[0]};
          next_address = {symbol, 3'd0} + {5'd0, finisher[3:1]};
          if (finisher[0])
            next_hold = 1'b1;
          else begin
            next_write = 1'b1;
            next_high = ({1'b0, finisher} + 5'd1 < count) ? HIGH_HELD : HIGH_ZERO;
          end
        end
      end

      PHASE_POWER: begin
        // output power of each live code from the first solution
        next_valid = 1'b1;
        next_lanes = '1;
        next_accumulator = 1'b0;
        next_first = symbol == 5'd0;
        next_last = symbol == 5'd21;
        cb0_read = 1'b1;
        cb1_read = 1'b1;
        cb0_address = {symbol, 3'd0} + {5'd0, output_position[3:1]};
        cb1_address = cb0_address;
        for (int lane = 0; lane < LANES; lane++) begin
          next_a_select[lane] = (lane < 2) ? SELECT_BUS : SELECT_ZERO;
          next_b_select[lane] = SELECT_BUS;
          next_bus_select[lane] = (lane == 1) ? {2'b10, output_position[0]} : {2'b01, output_position[0]};
        end
        next_tag = next_last;
        next_action = ACTION_POWER;
        next_code = output_code;
        next_sum_lanes = 4'b0011;
      end

      PHASE_GAIN: begin
        // columns of W, the noise factor's inverse, and the gain of each code
        next_valid = 1'b1;
        next_lanes = '1;
        next_accumulator = 1'b0;
        next_conjugate = gain_element;
        next_negate = !gain_element;
        next_first = term == 4'd0;
        next_last = term == term_last;
        wait_gap = next_last && since < 5'(CHAIN_GAP);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_term = term - counts_held.lead[lane] + {1'b0, count_off[lane]};
          next_a_select[lane] = SELECT_REGISTER;
          next_a_index[lane] = {2'b11, lane_term[1:0]};
          if ((element == column && !gain_element) || term < counts_held.lead[lane])
            next_b_select[lane] = SELECT_ZERO;
          else if (gain_element) begin
            next_b_select[lane] = SELECT_REGISTER;
            next_b_index[lane] = {2'b11, lane_term[1:0]};
          end
          else begin
            next_b_select[lane] = element[0] ? SELECT_HIGH : SELECT_LOW;
            fac_read[lane] = 1'b1;
            fac_address[lane] = triangle_word(lower_base, 2'(lane), lane_term[1:0], element[3:1]);
          end
        end
        next_tag = next_last;
        next_recip = element;
        next_broadcast = 1'b1;
        next_lane = owner_of(element);
        next_index = {2'b11, slot_of(element)};
        if (gain_element) begin
          next_action = ACTION_GAIN;
          next_code = column_code;
          next_broadcast = 1'b0;
        end
        else if (element == column) begin
          next_action = ACTION_DIAGONAL;
          next_init = INIT_RECIP;
        end
        else
          next_action = ACTION_SCALE;
      end

      PHASE_OUTPUT: begin
        // solutions of the surviving codes, read against the stage's free entries
        if (!output_issued && {1'b0, recent_reads} < output_free) begin
          next_valid = 1'b1;
          next_push = 1'b1;
          if (pass_two) begin
            sol0_read = !sub[0];
            sol1_read = sub[0];
          end
          else begin
            cb0_read = !sub[0];
            cb1_read = sub[0];
          end
          cb0_address = {symbol, 3'd0} + {5'd0, output_position[3:1]};
          cb1_address = cb0_address;
          sol0_address = cb0_address;
          sol1_address = cb0_address;
        end
      end

      default: begin
      end
    endcase

    next_reads = {sol1_read, sol0_read, cor1_read, cor0_read, cb1_read, cb0_read, fac_read, rsp1_read, rsp0_read};
    stall = |(next_reads & pending) || wait_gap;
    advance = next_valid && !stall;
    if (stall) begin
      rsp0_read = 1'b0;
      rsp1_read = 1'b0;
      fac_read = '0;
      cb0_read = 1'b0;
      cb1_read = 1'b0;
      cor0_read = 1'b0;
      cor1_read = 1'b0;
      sol0_read = 1'b0;
      sol1_read = 1'b0;
    end
  end

  // Memories that the next cycle may read, for the ports' address gates: those
  // of the phase and of every phase that can follow it, in the order of the
  // read requests. It depends only on the phase registers, so that no gate
  // enable waits for the issue decode.
  localparam logic [11:0] READS_RSP = 12'b0000_0000_0011;
  localparam logic [11:0] READS_FAC = 12'b0000_0011_1100;
  localparam logic [11:0] READS_CB = 12'b0000_1100_0000;
  localparam logic [11:0] READS_COR = 12'b0011_0000_0000;
  localparam logic [11:0] READS_SOL = 12'b1100_0000_0000;

  always_comb begin
    read_soon = '0;
    case (phase)
      PHASE_IDLE: read_soon = start ? READS_RSP : '0;
      PHASE_ENERGY: read_soon = READS_RSP;
      PHASE_EXPONENT, PHASE_T0, PHASE_T1: read_soon = READS_RSP | READS_FAC;
      PHASE_LOAD_WAIT, PHASE_MATCH: read_soon = READS_FAC | READS_CB | READS_COR;
      PHASE_FACTOR: read_soon = READS_FAC | READS_COR | READS_SOL;
      PHASE_FORWARD, PHASE_BACKWARD: read_soon = READS_FAC | READS_SOL | (pass_two ? '0 : READS_CB);
      PHASE_POWER, PHASE_RANK: read_soon = READS_FAC | READS_CB | READS_COR;
      PHASE_GAIN: read_soon = READS_FAC;
      PHASE_OUTPUT: read_soon = pass_two ? READS_SOL : READS_CB;
      default: begin
      end
    endcase
  end

  // issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_load_valid <= '0;
      tag_valid <= 1'b0;
      init_valid <= 1'b0;
      recip_valid <= 1'b0;
    end
    else begin
      issue_valid <= advance ? next_lanes : '0;
      issue_load_valid <= advance ? next_load_valid : '0;
      tag_valid <= advance && next_tag;
      init_valid <= advance && next_init_valid;
      recip_valid <= advance && next_recip_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first <= next_first;
    issue_last <= next_last;
    issue_accumulator <= next_accumulator;
    issue_conjugate <= next_conjugate;
    issue_negate <= next_negate;
    issue_a_select <= next_a_select;
    issue_a_index <= next_a_index;
    issue_b_select <= next_b_select;
    issue_b_index <= next_b_index;
    issue_bus_select <= next_bus_select;
    issue_word_select <= next_word_select;
    issue_load_index <= next_load_index;
    issue_load_source <= next_load_source;
    tag_accumulator <= next_accumulator;
    tag_action <= next_action;
    tag_init <= next_init;
    tag_recip <= next_recip;
    tag_code <= next_code;
    tag_write <= next_write;
    tag_memory <= next_memory;
    tag_address <= next_address;
    tag_hold <= next_hold;
    tag_low <= next_low;
    tag_high <= next_high;
    tag_broadcast <= next_broadcast;
    tag_lane <= next_lane;
    tag_everyone <= next_everyone;
    tag_index <= next_index;
    tag_lanes <= next_sum_lanes;
    init_dual <= next_init_dual;
    init_source <= next_init_source;
    init_half <= next_init_half;
    init_conjugate <= next_init_conjugate;
    recip_lane <= next_recip_lane;
    recip_half <= next_recip_half;
    recip_index <= element;
  end

  // response copy, two taps a word, written when the read data arrives
  logic [2:0]  copy_pipe_valid;
  logic [2:0]  copy_pipe_code [3];
  logic [4:0]  copy_pipe_tap [3];
  logic [31:0] copy_held0;
  logic [31:0] copy_held1;
  logic        copy_second;
  logic [7:0]  copy_second_address;
  logic [63:0] copy_second_data;
  logic        copy_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_pipe_valid <= 3'd0;
    else
      copy_pipe_valid <= {copy_pipe_valid[1:0], advance && next_copy};
  end

  always_ff @(posedge clk) begin
    copy_pipe_code[0] <= tile_r[2:0];
    copy_pipe_tap[0] <= tap;
    copy_pipe_code[1] <= copy_pipe_code[0];
    copy_pipe_tap[1] <= copy_pipe_tap[0];
    copy_pipe_code[2] <= copy_pipe_code[1];
    copy_pipe_tap[2] <= copy_pipe_tap[1];
  end

  assign copy_now = copy_pipe_valid[2] && copy_pipe_tap[2][0];

  // column moves: the word read from one factor memory is written to another
  logic [2:0] move_pipe_valid;
  logic [1:0] move_pipe_source [3];
  logic [1:0] move_pipe_target [3];
  logic [7:0] move_pipe_address [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      move_pipe_valid <= 3'd0;
    else
      move_pipe_valid <= {move_pipe_valid[1:0], advance && next_move};
  end

  always_ff @(posedge clk) begin
    move_pipe_source[0] <= owner_of(move_source);
    move_pipe_target[0] <= owner_of(move_target);
    move_pipe_address[0] <= last_base + {3'd0, slot_of(move_target), 3'd0} + {4'd0, term};
    for (int stage = 1; stage < 3; stage++) begin
      move_pipe_source[stage] <= move_pipe_source[stage-1];
      move_pipe_target[stage] <= move_pipe_target[stage-1];
      move_pipe_address[stage] <= move_pipe_address[stage-1];
    end
  end

  always_comb begin
    copy_write = 1'b0;
    copy_address = 8'd0;
    copy_data = 64'd0;
    if (move_pipe_valid[2]) begin
      copy_write = 1'b1;
      copy_address = move_pipe_address[2];
      copy_data = fac_rdata[move_pipe_source[2]];
    end
    else if (copy_now) begin
      copy_write = 1'b1;
      copy_address = {1'b0, copy_pipe_code[2], copy_pipe_tap[2][4:1]};
      copy_data = (copy_pipe_tap[2] == 5'd31) ? {32'd0, copy_held0} : {rsp0_rdata, copy_held0};
    end
    else if (copy_second) begin
      copy_write = 1'b1;
      copy_address = copy_second_address;
      copy_data = copy_second_data;
    end
  end

  // the factor memories that a copy or a move writes, registered a cycle
  // ahead from the pipes' previous stage for the ports' clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_lane_writes <= '0;
    else if (move_pipe_valid[1])
      copy_lane_writes <= LANES'(1) << move_pipe_target[1];
    else if ((copy_pipe_valid[1] && copy_pipe_tap[1][0]) || copy_now)
      copy_lane_writes <= '1;
    else
      copy_lane_writes <= '0;
  end

  copy_lanes_current: assert property (@(posedge clk) disable iff (!rst_n)
    copy_lane_writes == (!copy_write ? '0 : move_pipe_valid[2] ? LANES'(1) << move_pipe_target[2] : '1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      copy_second <= 1'b0;
    else
      copy_second <= copy_now;
  end

  // the second word is read only in the cycle after a copy
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk      (clk),
    .enable   (copy_pipe_valid[2]),
    .scan_en  (scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!copy_pipe_tap[2][0]) begin
      copy_held0 <= rsp0_rdata;
      copy_held1 <= rsp1_rdata;
    end
    copy_second_address <= {1'b1, copy_pipe_code[2], copy_pipe_tap[2][4:1]};
    copy_second_data <= (copy_pipe_tap[2] == 5'd31) ? {32'd0, copy_held1} : {rsp1_rdata, copy_held1};
  end

  // output pushes, aligned with the read data
  logic [2:0]  push_pipe_valid;
  logic [2:0]  push_pipe_half;
  logic [2:0]  push_pipe_field;
  logic [3:0]  push_pipe_code [3];
  logic [2:0]  push_pipe_last;
  logic        output_last;
  logic [63:0] push_word;

  assign output_last = element == 4'(final_count - 5'd1) && sub[0] && symbol == 5'd21;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      push_pipe_valid <= 3'd0;
    else
      push_pipe_valid <= {push_pipe_valid[1:0], advance && next_push};
  end

  always_ff @(posedge clk) begin
    push_pipe_half <= {push_pipe_half[1:0], output_position[0]};
    push_pipe_field <= {push_pipe_field[1:0], sub[0]};
    push_pipe_code[0] <= output_code;
    push_pipe_code[1] <= push_pipe_code[0];
    push_pipe_code[2] <= push_pipe_code[1];
    push_pipe_last <= {push_pipe_last[1:0], output_last};
  end

  assign recent_reads = {2'd0, push_pipe_valid[0]} + {2'd0, push_pipe_valid[1]} + {2'd0, push_pipe_valid[2]} + {2'd0, push_valid_late[0]} + {2'd0, push_valid_late[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      push_valid_late <= 2'd0;
    else
      push_valid_late <= {push_valid_late[0], push_pipe_valid[2]};
  end

  always_comb begin
    if (pass_two)
      push_word = push_pipe_field[2] ? sol1_rdata : sol0_rdata;
    else
      push_word = push_pipe_field[2] ? cb1_rdata : cb0_rdata;
  end

  assign push_valid = push_pipe_valid[2];
  assign push_data = push_pipe_half[2] ? push_word[63:32] : push_word[31:0];
  assign push_code = push_pipe_code[2];
  assign push_last = push_pipe_last[2];

  // exponents
  logic [5:0]  energy_length;
  logic [15:0] diagonal_max;
  logic [5:0]  diagonal_amount;

  assign energy_length = bit_length(energy_max);

  // the floor is needed only from the first pivot on, so the shift amount of
  // its write-back is registered ahead
  always_ff @(posedge clk) begin
    if (s_t > 8'sd47)
      diagonal_amount <= 6'd63;
    else if (s_t < -8'sd16)
      diagonal_amount <= 6'd0;
    else
      diagonal_amount <= 6'(s_t + 8'sd16);
  end

  jd_write_back u_diagonal_max (
    .value (energy_max),
    .amount(diagonal_amount),
    .result(diagonal_max)
  );

  // barrier: every result written and every pivot back
  logic quiet;

  assign quiet = !result_busy && !pivot_busy && pending == 12'd0 && !tag_valid;

  // pivots
  logic [28:0] d_magnitude;
  logic [28:0] d_difference;

  always_comb begin
    d_magnitude = current_d[28:0];
    if (current_d[28:0] >= previous_d[pivot_code])
      d_difference = current_d[28:0] - previous_d[pivot_code];
    else
      d_difference = previous_d[pivot_code] - current_d[28:0];
  end

  logic pivot_clk;

  clock_gate u_pivot_gate (
    .clk      (clk),
    .enable   (pivot_valid),
    .scan_en  (scan_en),
    .gated_clk(pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    current_d <= pivot_d;
  end

  // The settling compare is registered every cycle, in two steps. Its
  // inputs are stable from the pivot's input to its result, which are at
  // least twelve cycles apart, so the register holds the compare when the
  // result arrives.
  logic [28:0] previous_picked;
  logic        d_moved;

  always_ff @(posedge clk) begin
    previous_picked <= previous_d[pivot_code];
    if (current_d[28:0] >= previous_picked)
      d_moved <= current_d[28:0] - previous_picked > {8'd0, d_magnitude[28:8]};
    else
      d_moved <= previous_picked - current_d[28:0] > {8'd0, d_magnitude[28:8]};
  end

  moved_current: assert property (@(posedge clk) disable iff (!rst_n)
    pivot_done |-> d_moved == (d_difference > {8'd0, d_magnitude[28:8]}));

  for (genvar index = 0; index < 16; index++) begin : g_previous
    logic previous_clk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (pivot_done && !pivot_dead && pivot_code == 4'(index)),
      .scan_en  (scan_en),
      .gated_clk(previous_clk)
    );

    logic [28:0] stored;

    always_ff @(posedge previous_clk) begin
      stored <= current_d[28:0];
    end

    assign previous_d[index] = stored;
  end

  // phase control
  // A slot ends in the cycle in which its last symbol transfers, or in the finish phase of a slot
  // without symbols. Slot control records the end at that edge, a cycle ahead of done, so that a
  // reset in the next cycle cannot lose it.
  assign ending = phase == PHASE_FINISH || (phase == PHASE_OUTPUT && symbol_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_BARRIER;
      resume <= STEP_BARRIER;
      busy <= 1'b0;
      done <= 1'b0;
      load_start <= 1'b0;
      loaded <= 1'b0;
      tile_q <= 2'd0;
      tile_r <= 5'd0;
      tap <= 5'd0;
      sub <= 2'd0;
      row <= 3'd0;
      column <= 4'd0;
      element <= 4'd0;
      term <= 4'd0;
      symbol <= 5'd0;
      since <= 5'd0;
      since_write <= 5'd31;
      result_keep <= 16'd0;
      result_survivors <= 5'd0;
      result_unsettled <= 1'b0;
      row_count <= 3'd0;
      last_row <= 3'd7;
      before_last_row <= 3'd6;
      live <= 16'd0;
      row_settled <= 1'b0;
      unsettled <= 1'b0;
      pivot_busy <= 1'b0;
      pivot_code <= 4'd0;
      recip_row <= 3'd0;
      recip_loaded <= 1'b0;
      final_mask <= 16'd0;
      pass_two <= 1'b0;
      output_issued <= 1'b0;
      rank_decide <= 1'b0;
      ranked <= 1'b0;
      gain_element <= 1'b0;
      compacted <= 1'b0;
      noise_dead <= 16'd0;
      held_dead <= 16'd0;
      pivot_held <= 1'b0;
      kind <= KIND_FORWARD;
      forward_count <= 3'd0;
      forward_live <= 16'd0;
      back_slot <= 3'd0;
      for (int index = 0; index < 6; index++)
        row_mask[index] <= 16'd0;
      context_written <= 1'b1;
    end
    else begin
      done <= ending;
      load_start <= 1'b0;
      context_written <= 1'b0;
      rank_decide <= 1'b0;
      if (since != 5'd31)
        since <= since + 5'd1;
      if (since_write != 5'd31)
        since_write <= since_write + 5'd1;
      if (advance && next_tag && next_write && phase == PHASE_BACKWARD)
        since_write <= 5'd0;
      if (load_done)
        loaded <= 1'b1;

      // pivot results
      if (advance && next_tag && next_action == ACTION_PIVOT) begin
        pivot_busy <= 1'b1;
        pivot_code <= column_code;
      end
      // pivot_code is set at the pivot's issue, many cycles before its result
      pivot_held <= (kind == KIND_BACKWARD || kind == KIND_NOISE) && held_dead[pivot_code];
      if (pivot_done) begin
        pivot_busy <= 1'b0;
        if (pivot_dead && kind == KIND_NOISE)
          noise_dead[pivot_code] <= 1'b1;
        else if (pivot_dead && kind == KIND_BACKWARD)
          held_dead[pivot_code] <= 1'b1;
        else if (pivot_dead)
          live[pivot_code] <= 1'b0;
        else if (row != 3'd0 && d_moved)
          row_settled <= 1'b0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_ENERGY;
            busy <= 1'b1;
            load_start <= 1'b1;
            loaded <= 1'b0;
            tile_q <= 2'd0;
            tile_r <= 5'd0;
            tap <= 5'd0;
            sub <= 2'd0;
            row <= 3'd0;
            result_keep <= 16'd0;
            result_survivors <= 5'd0;
            result_unsettled <= 1'b0;
            unsettled <= 1'b0;
            pass_two <= 1'b0;
            final_mask <= 16'd0;
            recip_loaded <= 1'b0;
            noise_dead <= 16'd0;
            held_dead <= 16'd0;
          end
        end

        PHASE_ENERGY: begin
          if (advance) begin
            tap <= tap + 5'd1;
            if (tap == 5'd31) begin
              tile_r <= tile_r + 5'd1;
              if (tile_r == 5'd7) begin
                tile_r <= 5'd0;
                phase <= PHASE_ENERGY_DRAIN;
              end
            end
          end
        end

        PHASE_ENERGY_DRAIN: begin
          if (!result_busy && copy_pipe_valid == 3'd0 && !copy_second)
            phase <= PHASE_EXPONENT;
        end

        PHASE_EXPONENT: begin
          // a slot with no response energy still reads its chips, so every start gives 734 reads
          if (energy_max == 40'd0) begin
            if (loaded)
              phase <= PHASE_FINISH;
          end
          else begin
            phase <= PHASE_T0;
            tile_q <= 2'd0;
            tile_r <= 5'd0;
          end
        end

        PHASE_T0, PHASE_T1, PHASE_MATCH: begin
          if (advance) begin
            sub[0] <= !sub[0];
            if (sub[0]) begin
              tap <= tap + 5'd1;
              if (tap == last_tap) begin
                tap <= 5'd0;
                tile_r <= tile_r + 5'd1;
                if (tile_r == last_r) begin
                  tile_q <= tile_q + 2'd1;
                  tile_r <= (phase == PHASE_T0) ? {2'd0, tile_q + 2'd1, 1'b0} : 5'd0;
                  if (tile_q == 2'd3) begin
                    tile_q <= 2'd0;
                    tile_r <= 5'd0;
                    case (phase)
                      PHASE_T0: phase <= PHASE_T1;
                      PHASE_T1: phase <= PHASE_LOAD_WAIT;
                      default: begin
                        phase <= PHASE_FACTOR;
                        step <= STEP_BARRIER;
                        resume <= STEP_ROW_START;
                        context_written <= 1'b1;
                        live <= 16'hffff;
                        row_settled <= 1'b1;
                        term <= 4'd0;
                        sub <= 2'd0;
                      end
                    endcase
                  end
                end
              end
            end
          end
        end

        PHASE_LOAD_WAIT: begin
          // The row masks and the factor kind are written only on decoded
          // states, never on an advance, to keep the issue decode off their
          // enables. Nothing reads them between here and the factor.
          row_mask[0] <= 16'hffff;
          kind <= KIND_FORWARD;
          if (loaded && !result_busy)
            phase <= PHASE_MATCH;
        end

        PHASE_FACTOR: begin
          case (step)
            STEP_BARRIER: begin
              // entry of the backward recursion from the power phase, which
              // reads the forward mask of the first row until its last advance
              if (kind == KIND_BACKWARD && resume == STEP_ROW_START) begin
                row_mask[0] <= last_mask;
                context_written <= 1'b1;
              end
              if (quiet) begin
                step <= resume;
                term <= 4'd0;
                sub <= 2'd0;
              end
            end

            STEP_ROW_START: begin
              resume <= STEP_LOAD;
              column <= 4'd0;
              element <= 4'd0;
              term <= 4'd0;
              sub <= 2'd0;
              step <= (row == 3'd0) ? STEP_BARRIER : STEP_OFF_LOAD;
              since <= 5'd31;
            end

            STEP_ROW_END: begin
              // settling decision
              if (kind == KIND_NOISE) begin
                phase <= PHASE_GAIN;
                column <= 4'd0;
                element <= 4'd0;
                term <= 4'd0;
                sub <= 2'd0;
                since <= 5'd31;
              end
              else begin
                row_mask[row + 3'd1] <= live;
                context_written <= 1'b1;
                if ((row != 3'd0 && row_settled) || row == 3'd4 || live == 16'd0) begin
                  compacted <= 1'b0;
                  row_count <= row + 3'd1;
                  last_row <= row;
                  before_last_row <= row - 3'd1;
                  recip_row <= slot_in_use(kind, row, scratch);
                  recip_loaded <= kind != KIND_BACKWARD;
                  if (row == 3'd4 && !row_settled)
                    unsettled <= 1'b1;
                  symbol <= 5'd0;
                  element <= 4'd0;
                  column <= 4'd0;
                  term <= 4'd0;
                  sub <= 2'd0;
                  step <= STEP_BARRIER;
                  case (kind)
                    KIND_FORWARD: begin
                      forward_count <= row + 3'd1;
                      forward_live <= live;
                      final_mask <= live;
                      phase <= (live == 16'd0) ? PHASE_FINISH : PHASE_FORWARD;
                    end
                    KIND_BACKWARD: begin
                      // noise factor over the same mask, held codes dead at their pivots
                      back_slot <= slot_in_use(kind, row, scratch);
                      kind <= KIND_NOISE;
                      row <= 3'd0;
                      resume <= STEP_LOAD;
                      since <= 5'd31;
                    end
                    default: begin
                      final_mask <= live;
                      phase <= (live == 16'd0) ? PHASE_FINISH : PHASE_FORWARD;
                    end
                  endcase
                end
                else begin
                  row <= row + 3'd1;
                  row_settled <= 1'b1;
                  step <= STEP_ROW_START;
                end
              end
            end

            STEP_OFF_LOAD: begin
              if (advance) begin
                term <= term + 4'd1;
                if (term == 4'd3 || {1'b0, term[1:0] + 2'd1, 2'd0} >= {1'b0, column}) begin
                  term <= 4'd0;
                  sub <= 2'd0;
                  element <= 4'd0;
                  step <= STEP_OFF_PAIRS;
                end
              end
            end

            STEP_OFF_PAIRS: begin
              if (advance) begin
                sub[0] <= !sub[0];
                if (next_tag && sub[0] && element == 4'd0)
                  since <= 5'd0;
                if (sub[0]) begin
                  term <= term + 4'd1;
                  if (term == term_last) begin
                    term <= 4'd0;
                    element <= element + 4'd1;
                    if (element == 4'(count[4:1] + {4'd0, count[0]} - 5'd1)) begin
                      element <= 4'd0;
                      column <= column + 4'd1;
                      step <= STEP_OFF_LOAD;
                      if ({1'b0, column} == previous_count - 5'd1) begin
                        column <= 4'd0;
                        step <= STEP_BARRIER;
                        resume <= STEP_LOAD;
                      end
                    end
                  end
                end
              end
            end

            STEP_LOAD: begin
              if (advance) begin
                term <= load_next;
                if (load_finished) begin
                  term <= 4'd0;
                  step <= STEP_DIAGONAL;
                end
              end
            end

            STEP_DIAGONAL: begin
              if (advance) begin
                term <= term + 4'd1;
                if (term == term_last) begin
                  term <= 4'd0;
                  sub <= 2'd0;
                  since <= 5'd0;
                  element <= {1'b0, column[3:1]};
                  step <= STEP_PAIRS;
                end
              end
            end

            STEP_PAIRS: begin
              if (advance) begin
                sub[0] <= !sub[0];
                if (next_last && sub[0] && {1'b0, element} == ({1'b0, column} + 5'd1) >> 1)
                  since_write <= 5'd0;
                if (sub[0]) begin
                  term <= term + 4'd1;
                  if (term == term_last) begin
                    term <= 4'd0;
                    element <= element + 4'd1;
                    if (element == 4'(count[4:1] + {4'd0, count[0]} - 5'd1)) begin
                      column <= column + 4'd1;
                      step <= STEP_LOAD;
                      if ({1'b0, column} == last_position) begin
                        step <= STEP_BARRIER;
                        resume <= STEP_ROW_END;
                      end
                    end
                  end
                end
              end
            end

            default: step <= STEP_BARRIER;
          endcase
        end

        PHASE_FORWARD, PHASE_BACKWARD: begin
          case (step)
            STEP_BARRIER: begin
              // symbol start: reciprocals of its row, if not already held
              if (quiet && mismatch && ((phase == PHASE_FORWARD && symbol == {2'd0, row_count} && !compacted)
                                        || (phase == PHASE_BACKWARD && symbol == {2'd0, row_count} - 5'd2 && compacted))) begin
                step <= STEP_MOVE;
                element <= 4'd0;
                term <= 4'd0;
              end
              else if (quiet || (phase == PHASE_BACKWARD && symbol != 5'd21 && recip_loaded && recip_row == symbol_row)) begin
                element <= (phase == PHASE_FORWARD) ? 4'd0 : element;
                term <= 4'd0;
                sub <= 2'd0;
                if (!recip_loaded || recip_row != symbol_row) begin
                  step <= STEP_RECIP;
                  element <= 4'd0;
                end
                else if (phase == PHASE_FORWARD) begin
                  step <= STEP_ELEMENT;
                  element <= 4'd0;
                  since <= 5'd31;
                end
                else begin
                  step <= STEP_INIT;
                  element <= 4'd0;
                end
              end
            end

            STEP_MOVE: begin
              if (advance) begin
                term <= term + 4'd1;
                if (term == 4'd7 || !next_move) begin
                  term <= 4'd0;
                  element <= element + 4'd1;
                  if ({1'b0, element} == last_count - 5'd1) begin
                    element <= 4'd0;
                    compacted <= !compacted;
                    step <= STEP_BARRIER;
                  end
                end
              end
            end

            STEP_RECIP: begin
              if (advance) begin
                element <= element + 4'd1;
                if ({1'b0, element} == last_position) begin
                  element <= 4'd0;
                  recip_row <= symbol_row;
                  recip_loaded <= 1'b1;
                  step <= STEP_BARRIER;
                end
              end
            end

            STEP_ELEMENT: begin
              if (advance) begin
                sub[0] <= !sub[0];
                if (next_last && !sub[0])
                  since <= 5'd0;
                if (sub[0]) begin
                  term <= term + 4'd1;
                  if (term == term_last) begin
                    term <= 4'd0;
                    element <= element + 4'd1;
                    if ({1'b0, element} == last_position) begin
                      element <= 4'd0;
                      if (symbol == 5'd21) begin
                        phase <= PHASE_BACKWARD;
                        step <= STEP_BARRIER;
                        column <= 4'(last_position >> 2);
                      end
                      else begin
                        symbol <= symbol + 5'd1;
                        if (symbol + 5'd1 <= {2'd0, row_count})
                          step <= STEP_BARRIER;
                      end
                    end
                  end
                end
              end
            end

            STEP_INIT: begin
              if (advance) begin
                element <= element + 4'd1;
                if (element == round.span) begin
                  element <= 4'd0;
                  term <= 4'd0;
                  sub <= 2'd0;
                  step <= STEP_GROUPS;
                end
              end
            end

            STEP_GROUPS: begin
              if (advance) begin
                sub <= sub + 2'd1;
                if (next_last && sub == 2'd2)
                  since <= 5'd0;
                if (sub == 2'd3) begin
                  term <= term + 4'd1;
                  if (term == round.groups_last) begin
                    term <= 4'd0;
                    element <= 4'd1;
                    sub <= 2'd0;
                    step <= STEP_CHAIN;
                    if (round.span == 4'd0)
                      step <= STEP_DRAIN;
                  end
                end
              end
            end

            STEP_CHAIN: begin
              if (advance) begin
                sub[0] <= !sub[0];
                if (!sub[0])
                  since <= 5'd0;
                if (sub[0]) begin
                  element <= element + 4'd1;
                  if (element == round.span)
                    step <= STEP_DRAIN;
                end
              end
            end

            STEP_DRAIN: begin
              // next round, next symbol, or the output
              element <= 4'd0;
              term <= 4'd0;
              sub <= 2'd0;
              if (column != 4'd0) begin
                column <= column - 4'd1;
                step <= STEP_INIT;
              end
              else if (symbol != 5'd0) begin
                symbol <= symbol - 5'd1;
                step <= STEP_BARRIER;
                column <= 4'(row_last[(symbol - 5'd1 >= {2'd0, row_count}) ? row_count - 3'd1 : 3'(symbol - 5'd1)] >> 2);
              end
              else if (quiet) begin
                phase <= pass_two ? PHASE_OUTPUT : PHASE_POWER;
                symbol <= 5'd0;
                output_issued <= 1'b0;
              end
            end

            default: step <= STEP_BARRIER;
          endcase
        end

        PHASE_OUTPUT: begin
          if (advance) begin
            symbol <= symbol + 5'd1;
            if (symbol == 5'd21) begin
              symbol <= 5'd0;
              sub[0] <= !sub[0];
              if (sub[0]) begin
                element <= element + 4'd1;
                if (output_last)
                  output_issued <= 1'b1;
              end
            end
          end
        end

        PHASE_POWER: begin
          // Only the factor and gain phases read row, so it is cleared here and
          // at start rather than at the advance that leaves the phase, which put
          // the whole issue handshake in front of the row register. The kind
          // of the next factor is set the same way, since it is not read here.
          row <= 3'd0;
          kind <= KIND_BACKWARD;
          if (advance) begin
            symbol <= symbol + 5'd1;
            if (symbol == 5'd21) begin
              symbol <= 5'd0;
              element <= element + 4'd1;
              if ({1'b0, element} == forward_live_count - 5'd1) begin
                // Backward recursion in free factor slots, over the mask of the
                // forward factor's last row. A code that died in that row or dies
                // in this recursion keeps its position with a zero reciprocal, so
                // that B, B' and the noise factor are read with one compaction.
                phase <= PHASE_FACTOR;
                step <= STEP_BARRIER;
                resume <= STEP_ROW_START;
                context_written <= 1'b1;
                live <= last_mask;
                held_dead <= last_mask & ~forward_live;
                row_settled <= 1'b1;
              end
            end
          end
        end

        PHASE_GAIN: begin
          if (advance) begin
            term <= term + 4'd1;
            if (next_last)
              since <= 5'd0;
            if (term == term_last) begin
              term <= 4'd0;
              element <= element + 4'd1;
              if ({1'b0, element} == last_position)
                gain_element <= 1'b1;
              if (gain_element) begin
                gain_element <= 1'b0;
                column <= column + 4'd1;
                element <= column + 4'd1;
                if ({1'b0, column} == last_position) begin
                  phase <= PHASE_RANK;
                  ranked <= 1'b0;
                end
              end
            end
          end
        end

        PHASE_RANK: begin
          if (!ranked && quiet) begin
            rank_decide <= 1'b1;
            ranked <= 1'b1;
          end
          if (rank_done) begin
            element <= 4'd0;
            symbol <= 5'd0;
            sub <= 2'd0;
            term <= 4'd0;
            column <= 4'd0;
            if (rank_keep == forward_live) begin
              // nothing dropped: the first solution is the output
              for (int index = 0; index < 6; index++)
                row_mask[index] <= forward_mask[index];
              row_count <= forward_count;
              last_row <= forward_count - 3'd1;
              before_last_row <= forward_count - 3'd2;
              context_written <= 1'b1;
              final_mask <= forward_live;
              output_issued <= 1'b0;
              phase <= PHASE_OUTPUT;
            end
            else if (rank_keep == 16'd0) begin
              final_mask <= 16'd0;
              phase <= PHASE_FINISH;
            end
            else begin
              phase <= PHASE_FACTOR;
              kind <= KIND_REFACTOR;
              step <= STEP_BARRIER;
              resume <= STEP_ROW_START;
              row <= 3'd0;
              row_mask[0] <= rank_keep;
              context_written <= 1'b1;
              live <= rank_keep;
              row_settled <= 1'b1;
              pass_two <= 1'b1;
            end
          end
        end

        PHASE_FINISH: begin
          busy <= 1'b0;
          phase <= PHASE_IDLE;
          result_keep <= final_mask;
          result_survivors <= population(final_mask);
          result_unsettled <= unsettled;
        end

        default: phase <= PHASE_IDLE;
      endcase

      // The last symbol's acceptance arrives from the east port late in the
      // cycle, so it overrides the phase decode here instead of inside it.
      if (phase == PHASE_OUTPUT && symbol_last) begin
        busy <= 1'b0;
        phase <= PHASE_IDLE;
        result_keep <= final_mask;
        result_survivors <= population(final_mask);
        result_unsettled <= unsettled;
      end
    end
  end

  // The forward factor's masks are kept for the rank and the noise factor.
  // They are copied in every cycle of the power phase, in which the row masks
  // are constant and the copy is not read, rather than at its last advance, so
  // that the copy's clock gate opens on the phase alone.
  always_ff @(posedge clk) begin
    if (phase == PHASE_POWER)
      forward_mask <= row_mask;
  end

  // settings and exponents of the slot
  logic slot_load;
  logic slot_clk;

  assign slot_load = (phase == PHASE_IDLE && start) || energy_valid || phase == PHASE_EXPONENT || phase == PHASE_LOAD_WAIT;

  clock_gate u_slot_gate (
    .clk      (clk),
    .enable   (slot_load),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n)
      energy_max <= 40'd0;
    else if (phase == PHASE_IDLE && start)
      energy_max <= 40'd0;
    else if (energy_valid) begin
      if (energy0 > energy_max && energy0 >= energy1)
        energy_max <= energy0;
      else if (energy1 > energy_max)
        energy_max <= energy1;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (phase == PHASE_IDLE && start) begin
      threshold <= cfg_threshold;
      output_scale <= cfg_out_shift;
    end
    if (phase == PHASE_EXPONENT) begin
      s_t <= 8'(energy_length) - 8'sd14;
    end
    if (phase == PHASE_LOAD_WAIT) begin
      s_y <= 8'sd3 + ((8'(energy_length) + 8'd1) >>> 1) + 8'(bit_length({28'd0, chip_max})) - 8'sd15;
    end
  end

  always_ff @(posedge clk) begin
    out_shift <= 8'sd14 + s_t - s_y - 8'(output_scale);
    floor_d <= {20'd0, diagonal_max, 4'd0};
  end

  assign rank_live = forward_live;

  assign wb_shift = (phase == PHASE_MATCH || phase == PHASE_FACTOR) ? s_y : s_t;

endmodule
