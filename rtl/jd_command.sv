module jd_command (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        ctl_ready,

    input  logic        command_valid,
    input  logic [49:0] command_word,
    output logic        command_take,
    output logic [1:0]  reply,

    input  logic        status_ready,
    output logic        status_send,
    output logic [41:0] status_word,

    output logic        start,
    output logic [23:0] cfg_threshold,
    output logic [9:0]  cfg_base1,
    output logic [9:0]  cfg_base2,
    output logic [4:0]  cfg_out_shift,
    output logic        rsp_we,
    output logic [8:0]  rsp_addr,
    output logic [31:0] rsp_wdata,
    input  logic        done,
    input  logic        ending,
    input  logic [15:0] result_keep,
    input  logic [4:0]  result_survivors,
    input  logic        result_unsettled
);

    logic [1:0]  reply_delay;
    logic        reply_enable;
    logic        command_start;
    logic        accept;
    logic        accept_start;
    logic        accept_response;
    logic        payload_clk;
    logic [48:0] payload;
    logic        slot_active;
    logic        launch_wait;
    logic        start_fire;
    logic        slot_tag;
    logic        done_event;
    logic        ended_over_jd_reset;
    logic        ended_over_ctl_reset;
    logic        status_pending;
    logic        ctl_ready_seen;
    logic        ctl_released;
    logic        count_enable;
    logic        count_clk;
    logic [16:0] slot_cycles;

    // reply load enable, held off for two cycles after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_delay <= 2'b00;
        end else begin
            reply_delay <= {reply_delay[0], 1'b1};
        end
    end

    assign reply_enable = reply_delay[1];

    // command decision
    assign command_take = command_valid & reply_enable;
    assign command_start = command_word[49];
    assign accept = command_take & ~slot_active;
    assign accept_start = accept & command_start;
    assign accept_response = accept & ~command_start;

    // reply with the outcome and the tag that an accepted start gives its slot
    always_ff @(posedge clk) begin
        if (command_take) begin
            reply <= {~slot_active, ~slot_tag};
        end
    end

    // payload of an accepted start or response write
    clock_gate u_payload_gate (
        .clk      (clk),
        .enable   (accept),
        .scan_en  (scan_en),
        .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        payload <= command_word[48:0];
    end

    assign cfg_threshold = payload[48:25];
    assign cfg_base2 = payload[24:15];
    assign cfg_base1 = payload[14:5];
    assign cfg_out_shift = payload[4:0];
    assign rsp_addr = payload[40:32];
    assign rsp_wdata = payload[31:0];

    // slot control
    // the start pulse waits until the end of the previous slot has been
    // loaded into a status word, so every status of that slot carries its tag
    assign start_fire = (accept_start | launch_wait) & ~done_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            launch_wait <= 1'b0;
            start <= 1'b0;
            slot_tag <= 1'b0;
            rsp_we <= 1'b0;
        end else begin
            slot_active <= accept_start | (slot_active & ~done);
            launch_wait <= (accept_start | launch_wait) & done_event;
            start <= start_fire;
            slot_tag <= slot_tag ^ start_fire;
            rsp_we <= accept_response;
        end
    end

    // slot cycles from the start pulse to the done pulse, both included,
    // stopping at all ones
    // Each edge counts the cycle that it begins, so the count is complete at the edge at which the
    // end flops below take the end, and every status word describes the cycle after one edge.
    assign count_enable = start_fire | (slot_active & ~launch_wait & ~done);

    clock_gate u_count_gate (
        .clk      (clk),
        .enable   (count_enable),
        .scan_en  (scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (start_fire) begin
            slot_cycles <= 17'd1;
        end else if (~&slot_cycles) begin
            slot_cycles <= slot_cycles + 17'd1;
        end
    end

    // status to clk_ctl
    // a status is queued at the start and at the end of a slot, when clk_ctl
    // leaves reset, and on leaving this side's own reset; the one at the start
    // tells clk_ctl of a slot whose START write rst_ctl_n cut
    assign ctl_released = ctl_ready & ~ctl_ready_seen;
    assign status_send = status_pending & status_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_ready_seen <= 1'b0;
            done_event <= 1'b0;
            status_pending <= 1'b1;
        end else begin
            ctl_ready_seen <= ctl_ready;
            done_event <= done | (done_event & ~status_send);
            status_pending <= done | start_fire | ctl_released | (status_pending & ~status_send);
        end
    end

    // end of the last slot, held until the next start
    // Each copy is cleared by one reset only, so the end survives either reset alone and every
    // status carries it until both resets have been asserted. The first copy is cleared by
    // rst_ctl_n through its synchronizer into this domain, the second by rst_jd_n. A rst_jd_n
    // that asserts just before an edge may clear ending in time or not, so the first copy can
    // take either value there; it is read only by the status sent after the release.
    always_ff @(posedge clk or negedge ctl_ready) begin
        if (!ctl_ready) begin
            ended_over_jd_reset <= 1'b0;
        end else begin
            ended_over_jd_reset <= ending | (ended_over_jd_reset & ~start_fire);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ended_over_ctl_reset <= 1'b0;
        end else begin
            ended_over_ctl_reset <= ending | (ended_over_ctl_reset & ~start_fire);
        end
    end

    // Every word describes the slot that slot_tag names. The busy bit clears with the done pulse, at
    // the edge at which the end flops, the results and the count take the end; slot_active itself
    // clears an edge later. While an accepted start waits in launch_wait the word still describes
    // the previous slot, ended, and the busy bit sets with the tag at start_fire.
    assign status_word = {slot_tag, slot_active & ~launch_wait & ~done, ended_over_jd_reset | ended_over_ctl_reset, result_unsettled, result_survivors, result_keep, slot_cycles};

endmodule
