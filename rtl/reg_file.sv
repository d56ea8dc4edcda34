module reg_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        jd_ready,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,

    input  logic        command_ready,
    output logic        command_send,
    output logic [49:0] command_word,
    input  logic        command_ack_seen,
    input  logic [1:0]  reply,

    input  logic        status_valid,
    input  logic [41:0] status_word,
    output logic        status_take
);

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_ERROR = 8'h03;
    localparam logic [7:0] ADDR_IRQ_STATUS = 8'h04;
    localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h05;
    localparam logic [7:0] ADDR_THRESHOLD = 8'h06;
    localparam logic [7:0] ADDR_FIELD_BASE = 8'h07;
    localparam logic [7:0] ADDR_OUT_SCALE = 8'h08;
    localparam logic [7:0] ADDR_RESPONSE_POINTER = 8'h09;
    localparam logic [7:0] ADDR_RESPONSE_DATA = 8'h0A;
    localparam logic [7:0] ADDR_SLOT_CYCLES = 8'h0B;
    localparam logic [31:0] ID_VALUE = 32'h4A44_0100;

    logic        jd_down;
    logic        access;
    logic        start_access;
    logic        response_access;
    logic        command_access;
    logic        bad_address;
    logic        command_pending;
    logic        local_finish;
    logic        refuse_now;
    logic        refuse_pending;
    logic        result_take;
    logic        finish;
    logic        command_start;
    logic        reply_accepted;
    logic        reply_tag;
    logic        start_accepted;
    logic        start_refused;
    logic        response_accepted;
    logic        response_refused;
    logic        bad_access;
    logic        write_error;
    logic        write_irq_status;
    logic        write_irq_enable;
    logic        write_threshold;
    logic        write_field_base;
    logic        write_out_scale;
    logic        write_pointer;

    logic        status_tag;
    logic        status_busy;
    logic        status_done;
    logic        status_use;
    logic        status_stale;
    logic        status_newer;
    logic        result_load;

    logic        slot_running;
    logic        status_unknown;
    logic        tag_adopted;
    logic        slot_tag;
    logic        done_flag;
    logic        aborted;
    logic        busy;
    logic [3:0]  error;
    logic [3:0]  error_set;
    logic [2:0]  irq_status;
    logic [2:0]  irq_set;
    logic [2:0]  irq_enable;
    logic [23:0] threshold;
    logic [9:0]  field_base1;
    logic [9:0]  field_base2;
    logic [4:0]  out_shift;
    logic [8:0]  response_pointer;
    logic        result_unsettled;
    logic [4:0]  result_survivors;
    logic [15:0] result_keep;
    logic [16:0] result_cycles;
    logic [31:0] read_value;

    logic        in_reset;
    logic        threshold_clk;
    logic        field_base_clk;
    logic        result_enable;
    logic        result_clk;
    logic        rdata_enable;
    logic        rdata_clk;

    // clk_jd reset as seen here, one more flop behind its synchronizer
    // because its assertion is asynchronous and it feeds ordinary logic
    always_ff @(posedge clk) begin
        jd_down <= ~jd_ready;
    end

    // access decode
    assign access = reg_req & ~reg_ack & ~command_pending;
    assign start_access = reg_we & (reg_addr == ADDR_CONTROL) & reg_wdata[0];
    assign response_access = reg_we & (reg_addr == ADDR_RESPONSE_DATA);
    assign command_access = start_access | response_access;
    assign bad_address = (reg_addr > ADDR_SLOT_CYCLES)
                       | (reg_we & ((reg_addr == ADDR_ID) | (reg_addr == ADDR_STATUS) | (reg_addr == ADDR_SLOT_CYCLES)))
                       | (~reg_we & ((reg_addr == ADDR_CONTROL) | (reg_addr == ADDR_RESPONSE_DATA)));

    // completion
    // while clk_jd is in reset, start and response writes complete at once
    // with an error instead of crossing
    assign local_finish = access & ~command_access;
    assign refuse_now = access & command_access & jd_down;
    assign command_send = access & command_access & ~jd_down & command_ready;
    assign refuse_pending = command_pending & jd_down;
    assign result_take = command_pending & command_ack_seen & ~jd_down;
    assign finish = local_finish | refuse_now | refuse_pending | result_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_pending <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            command_pending <= command_send | (command_pending & ~command_ack_seen & ~jd_down);
            reg_ack <= finish | (reg_ack & reg_req);
        end
    end

    // command word, bits 48:41 unused by a response write
    assign command_word[49] = start_access;
    assign command_word[48:41] = threshold[23:16];
    assign command_word[40:0] = start_access ? {threshold[15:0], field_base2, field_base1, out_shift} : {response_pointer, reg_wdata};

    // outcome of a command, from the held reply
    assign command_start = reg_addr == ADDR_CONTROL;
    assign reply_accepted = reply[1];
    assign reply_tag = reply[0];
    assign start_accepted = result_take & command_start & reply_accepted;
    assign start_refused = result_take & command_start & ~reply_accepted;
    assign response_accepted = result_take & ~command_start & reply_accepted;
    assign response_refused = result_take & ~command_start & ~reply_accepted;
    assign bad_access = local_finish & bad_address;

    // local writes
    assign write_error = local_finish & reg_we & (reg_addr == ADDR_ERROR);
    assign write_irq_status = local_finish & reg_we & (reg_addr == ADDR_IRQ_STATUS);
    assign write_irq_enable = local_finish & reg_we & (reg_addr == ADDR_IRQ_ENABLE);
    assign write_threshold = local_finish & reg_we & (reg_addr == ADDR_THRESHOLD);
    assign write_field_base = local_finish & reg_we & (reg_addr == ADDR_FIELD_BASE);
    assign write_out_scale = local_finish & reg_we & (reg_addr == ADDR_OUT_SCALE);
    assign write_pointer = local_finish & reg_we & (reg_addr == ADDR_RESPONSE_POINTER);

    // status from clk_jd
    // a status loaded before the start that this side last saw accepted is
    // stale: it may still report the previous slot's results and interrupt,
    // but not its busy or done state. Every status carries the last slot's end
    // until the next start, so once DONE is set a repeated end, sent again
    // after a rst_jd_n, loads nothing and raises no interrupt.
    // While the held tag was taken from a status, with no START accepted here
    // since, statuses arrive in the order clk_jd sent them, so one with another
    // tag reports a newer slot, which a START whose write rst_ctl_n cut
    // started: its tag is taken, DONE and ABORTED clear, and its end loads.
    assign status_take = status_valid;
    assign status_tag = status_word[41];
    assign status_busy = status_word[40];
    assign status_done = status_word[39];
    assign status_use = status_valid & ~jd_down;
    assign status_newer = status_use & tag_adopted & ~start_accepted & (status_tag != slot_tag);
    assign status_stale = start_accepted | (~status_unknown & ~tag_adopted & (status_tag != slot_tag));
    assign result_load = status_use & status_done & (~done_flag | status_newer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_running <= 1'b0;
            status_unknown <= 1'b1;
            tag_adopted <= 1'b0;
            slot_tag <= 1'b0;
            done_flag <= 1'b0;
            aborted <= 1'b0;
        end else begin
            if (jd_down) begin
                slot_running <= 1'b0;
            end else if (start_accepted) begin
                slot_running <= 1'b1;
            end else if (status_use & ~status_stale) begin
                slot_running <= status_busy;
            end

            status_unknown <= status_unknown & ~jd_down & ~start_accepted & ~status_use;
            tag_adopted <= ~jd_down & ~start_accepted & (tag_adopted | (status_use & status_unknown));

            if (jd_down) begin
                slot_tag <= 1'b0;
            end else if (start_accepted) begin
                slot_tag <= reply_tag;
            end else if (status_use & (status_unknown | tag_adopted)) begin
                slot_tag <= status_tag;
            end

            if (start_accepted) begin
                done_flag <= 1'b0;
            end else if (status_newer) begin
                done_flag <= status_done;
            end else if (result_load & ~status_stale) begin
                done_flag <= 1'b1;
            end

            if (start_accepted | status_newer) begin
                aborted <= 1'b0;
            end else if (jd_down & slot_running) begin
                aborted <= 1'b1;
            end
        end
    end

    // BUSY clears at the edge that sets ABORTED, so that a running slot never reads as neither
    assign busy = slot_running | status_unknown;

    // gated registers with a reset also get their clock in reset, because a
    // simulator that starts with rst_n already low sees no edge to reset them
    assign in_reset = ~rst_n;

    // slot results
    assign result_enable = result_load | in_reset;

    clock_gate u_result_gate (
        .clk      (clk),
        .enable   (result_enable),
        .scan_en  (scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_unsettled <= 1'b0;
            result_survivors <= 5'd0;
            result_keep <= 16'd0;
            result_cycles <= 17'd0;
        end else begin
            result_unsettled <= status_word[38];
            result_survivors <= status_word[37:33];
            result_keep <= status_word[32:17];
            result_cycles <= status_word[16:0];
        end
    end

    // error and interrupt flags
    assign error_set = {bad_access, refuse_now | refuse_pending, response_refused, start_refused};
    assign irq_set = {|error_set, jd_down & slot_running, result_load & ~status_unknown};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= 4'd0;
            irq_status <= 3'd0;
            irq_enable <= 3'd0;
        end else begin
            error <= (error & ~({4{write_error}} & reg_wdata[3:0])) | error_set;
            irq_status <= (irq_status & ~({3{write_irq_status}} & reg_wdata[2:0])) | irq_set;
            if (write_irq_enable) begin
                irq_enable <= reg_wdata[2:0];
            end
        end
    end

    assign reg_irq = |(irq_status & irq_enable);

    // configuration
    clock_gate u_threshold_gate (
        .clk      (clk),
        .enable   (write_threshold | in_reset),
        .scan_en  (scan_en),
        .gated_clk(threshold_clk)
    );

    always_ff @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 24'h000400;
        end else begin
            threshold <= reg_wdata[23:0];
        end
    end

    clock_gate u_field_base_gate (
        .clk      (clk),
        .enable   (write_field_base | in_reset),
        .scan_en  (scan_en),
        .gated_clk(field_base_clk)
    );

    always_ff @(posedge field_base_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_base1 <= 10'h000;
            field_base2 <= 10'h1F0;
        end else begin
            field_base1 <= reg_wdata[9:0];
            field_base2 <= reg_wdata[25:16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_shift <= 5'd16;
            response_pointer <= 9'd0;
        end else begin
            if (write_out_scale) begin
                out_shift <= reg_wdata[4:0];
            end
            if (write_pointer) begin
                response_pointer <= reg_wdata[8:0];
            end else if (response_accepted) begin
                response_pointer <= response_pointer + 9'd1;
            end
        end
    end

    // read data
    always_comb begin
        read_value = 32'd0;
        if (!reg_we) begin
            case (reg_addr)
                ADDR_ID: read_value = ID_VALUE;
                ADDR_STATUS: read_value = {result_keep, 7'd0, result_survivors, result_unsettled, aborted, done_flag, busy};
                ADDR_ERROR: read_value = {28'd0, error};
                ADDR_IRQ_STATUS: read_value = {29'd0, irq_status};
                ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
                ADDR_THRESHOLD: read_value = {8'd0, threshold};
                ADDR_FIELD_BASE: read_value = {6'd0, field_base2, 6'd0, field_base1};
                ADDR_OUT_SCALE: read_value = {27'd0, out_shift};
                ADDR_RESPONSE_POINTER: read_value = {23'd0, response_pointer};
                ADDR_SLOT_CYCLES: read_value = {15'd0, result_cycles};
                default: read_value = 32'd0;
            endcase
        end
    end

    // reg_rdata is zero whenever reg_ack is low
    assign rdata_enable = finish | (reg_ack & ~reg_req) | in_reset;

    clock_gate u_rdata_gate (
        .clk      (clk),
        .enable   (rdata_enable),
        .scan_en  (scan_en),
        .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= finish ? read_value : 32'd0;
        end
    end

endmodule
