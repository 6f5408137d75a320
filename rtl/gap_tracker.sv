// ============================================================================
// gap_tracker.sv  --  sequence table and its request sequencer
// ============================================================================

module gap_tracker #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   check_request,
    input  logic [6:0]             check_channel,
    input  logic [31:0]            check_sequence,
    output logic                   check_grant,
    output logic                   verdict_gap,
    output logic                   verdict_duplicate,

    input  logic                   header_request,
    input  logic [6:0]             header_channel,
    input  logic [31:0]            header_sequence,
    input  logic                   header_records,
    input  logic                   header_oversize,
    output logic                   header_done,
    output logic                   header_accepted,

    output logic                   marker_create,
    output logic [6:0]             marker_channel,
    output logic                   marker_additive,
    output logic                   marker_restart,

    input  logic [LANES-1:0]       err_valid,
    input  logic [LANES-1:0][6:0]  err_channel,
    output logic [LANES-1:0]       err_ready,

    input  logic                   gt_request,
    input  logic                   gt_write,
    input  logic [6:0]             gt_channel,
    input  logic [1:0]             gt_word,
    input  logic [31:0]            gt_write_data,
    output logic                   gt_done,
    output logic [31:0]            gt_read_data,

    output logic                   event_gap,
    output logic                   event_duplicate,
    output logic                   event_snapshot_accepted,
    output logic                   event_snapshot_rejected,
    output logic                   event_decode_error
);

    typedef enum logic [1:0] {
        OP_CHECK  = 2'd0,
        OP_HEADER = 2'd1,
        OP_ERROR  = 2'd2,
        OP_ACCESS = 2'd3
    } operation_t;

    // ------------------------------------------------------------------------
    // Request selection
    // ------------------------------------------------------------------------

    // A slot is issue, evaluate and commit, in three cycles. Error reports go
    // first, then headers, APB accesses and packet checks last, so that start
    // beats arriving every third cycle can never starve the rarer requests.
    logic                   evaluate;
    logic                   commit;
    logic                   idle;
    logic                   any_error;
    logic                   take_header;
    logic                   take_access;
    logic                   take_check;
    logic                   issue;
    logic [LANES-1:0]       error_pick;
    operation_t             issue_operation;
    logic [6:0]             issue_channel;
    logic [31:0]            issue_value;

    assign idle        = ~evaluate & ~commit;
    assign any_error   = |err_valid;
    assign take_header = ~any_error & header_request;
    assign take_access = ~any_error & ~header_request & gt_request;
    assign take_check  = ~any_error & ~header_request & ~gt_request & check_request;
    assign issue       = idle & (any_error | header_request | gt_request | check_request);
    assign check_grant = idle & take_check;

    // lowest lane first
    always_comb begin
        error_pick = '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (err_valid[lane]) begin
                error_pick       = '0;
                error_pick[lane] = 1'b1;
            end
        end
    end

    always_comb begin
        issue_operation = OP_CHECK;
        issue_channel   = check_channel;
        issue_value     = check_sequence;
        if (any_error) begin
            issue_operation = OP_ERROR;
            issue_channel   = '0;
            for (int lane = 0; lane < LANES; lane++) begin
                if (error_pick[lane]) begin
                    issue_channel = err_channel[lane];
                end
            end
        end
        else if (take_header) begin
            issue_operation = OP_HEADER;
            issue_channel   = header_channel;
            issue_value     = header_sequence;
        end
        else if (take_access) begin
            issue_operation = OP_ACCESS;
            issue_channel   = gt_channel;
            issue_value     = gt_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------------

    operation_t  slot_operation;
    logic [6:0]  slot_channel;
    logic [31:0] slot_value;
    logic        slot_write;
    logic [1:0]  slot_word;
    logic        slot_records;
    logic        slot_oversize;

    always_ff @(posedge clk) begin
        if (issue) begin
            slot_operation <= issue_operation;
            slot_channel   <= issue_channel;
            slot_value     <= issue_value;
            slot_write     <= gt_write;
            slot_word      <= gt_word;
            slot_records   <= header_records;
            slot_oversize  <= header_oversize;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            evaluate  <= 1'b0;
            commit    <= 1'b0;
            err_ready <= '0;
        end
        else begin
            evaluate  <= issue;
            commit    <= evaluate;
            err_ready <= (issue & any_error) ? error_pick : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Table and flags
    // ------------------------------------------------------------------------

    logic [63:0]  row_read;
    logic [63:0]  row_write;
    logic         commit_write;
    logic         commit_known;
    logic         commit_awaiting;
    logic         commit_pending;
    logic         commit_deferred;
    logic [127:0] known;
    logic [127:0] awaiting;
    logic [127:0] pending;
    logic [127:0] deferred;

    // Reads are issued from the selected request, and the write of a slot
    // lands in its commit cycle, when no read can be issued.
    sram_1p_128x64 u_gap_table (
        .clk          (clk),
        .enable       (issue | commit & commit_write),
        .write_enable (commit),
        .address      (commit ? slot_channel : issue_channel),
        .write_data   (row_write),
        .read_data    (row_read)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            known    <= '0;
            awaiting <= '0;
            pending  <= '0;
            deferred <= '0;
        end
        else if (commit) begin
            known[slot_channel]    <= commit_known;
            awaiting[slot_channel] <= commit_awaiting;
            pending[slot_channel]  <= commit_pending;
            deferred[slot_channel] <= commit_deferred;
        end
    end

    // ------------------------------------------------------------------------
    // Evaluation
    // ------------------------------------------------------------------------

    logic [31:0] expected;
    logic [31:0] awaited;
    logic        known_now;
    logic        awaiting_now;
    logic        pending_now;
    logic        deferred_now;
    logic        restart_now;
    logic [31:0] value_next;
    logic [31:0] value_previous;
    logic [31:0] expected_previous;
    logic [31:0] expected_lead;
    logic        in_order;
    logic        duplicate;
    logic        not_behind;
    logic        additive;

    assign expected       = row_read[31:0];
    assign awaited        = row_read[63:32];
    assign known_now      = known[slot_channel];
    assign awaiting_now   = awaiting[slot_channel];
    assign pending_now    = pending[slot_channel];
    assign deferred_now   = deferred[slot_channel];
    assign restart_now    = pending_now | deferred_now;
    assign value_next     = slot_value + 32'd1;
    assign value_previous = slot_value - 32'd1;

    assign expected_previous = expected - 32'd1;

    // E - x - 1, which is below 65,536 exactly when x is 1 to 65,536 behind E,
    // and zero or above 2^31 exactly when x is not behind E - 1.
    assign expected_lead = expected + ~slot_value;

    assign in_order      = known_now & (slot_value == expected);
    assign duplicate     = known_now & (expected_lead[31:16] == 16'd0);
    assign not_behind    = (expected_lead == 32'd0) | (expected_lead[31] & (expected_lead[30:0] != 31'd0));
    assign additive      = awaiting_now & (slot_value == awaited);

    // A restart that is due goes to the lane as a gap, which restarts the
    // channel ahead of the packet in the same way.
    assign verdict_gap       = (~in_order | restart_now) & ~duplicate;
    assign verdict_duplicate = duplicate;

    // Row data depends on the read only through the in-order compare and the
    // error slot's E - 1, which the registered operation selects. The
    // serial-number decisions reach just the write enable and the flags, to
    // keep the wide adders off the 64-bit row register.
    logic [31:0] row_expected;
    logic [31:0] row_awaited;
    logic        next_write;
    logic        next_known;
    logic        next_awaiting;
    logic        next_pending;
    logic        next_deferred;
    logic        accept;
    logic        gap;
    logic [31:0] read_word;

    always_comb begin
        case (slot_word)
            2'd0:    read_word = expected;
            2'd1:    read_word = awaited;
            2'd2:    read_word = {29'd0, pending_now, awaiting_now, known_now};
            default: read_word = 32'd0;
        endcase
    end

    always_comb begin
        row_expected = expected;
        row_awaited  = awaited;
        case (slot_operation)
            OP_CHECK: begin
                row_expected = value_next;
                if (!in_order) begin
                    row_awaited = value_previous;
                end
            end

            OP_HEADER: begin
                row_expected = value_next;
            end

            OP_ERROR: begin
                row_awaited = expected_previous;
            end

            default: begin
                if (!slot_write) begin
                    row_expected = read_word;
                end
                else if (slot_word == 2'd0) begin
                    row_expected = slot_value;
                end
                else if (slot_word == 2'd1) begin
                    row_awaited = slot_value;
                end
            end
        endcase
    end

    always_comb begin
        next_write    = 1'b0;
        next_known    = known_now;
        next_awaiting = awaiting_now;
        next_pending  = pending_now;
        next_deferred = deferred_now;
        accept        = 1'b0;
        gap           = 1'b0;
        case (slot_operation)
            OP_CHECK: begin
                if (!duplicate) begin
                    next_write    = 1'b1;
                    next_known    = 1'b1;
                    next_pending  = 1'b0;
                    next_deferred = 1'b0;
                end
                if (!duplicate && !in_order) begin
                    next_awaiting = 1'b1;
                    gap           = 1'b1;
                end
            end

            // A snapshot without records makes no marker, so the restart it
            // owes the lane is deferred to the channel's next packet or
            // marker. Nothing of the channel executes in between, and the
            // pending flag reads as the register map says.
            OP_HEADER: begin
                if (!slot_oversize && additive) begin
                    next_awaiting = 1'b0;
                    next_pending  = 1'b0;
                    next_deferred = ~slot_records & restart_now;
                    accept        = 1'b1;
                end
                else if (!slot_oversize && !known_now) begin
                    next_write    = 1'b1;
                    next_known    = 1'b1;
                    next_pending  = 1'b0;
                    next_deferred = ~slot_records;
                    accept        = 1'b1;
                end
                else if (!slot_oversize && awaiting_now && not_behind) begin
                    next_write    = 1'b1;
                    next_awaiting = 1'b0;
                    next_pending  = 1'b0;
                    next_deferred = ~slot_records;
                    accept        = 1'b1;
                end
            end

            OP_ERROR: begin
                next_write    = 1'b1;
                next_awaiting = 1'b1;
                next_pending  = 1'b1;
            end

            default: begin
                if (slot_write && slot_word == 2'd0) begin
                    next_write = 1'b1;
                    next_known = 1'b1;
                end
                if (slot_write && slot_word == 2'd1) begin
                    next_write    = 1'b1;
                    next_awaiting = 1'b1;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Commit registers
    // ------------------------------------------------------------------------

    // The row register also returns APB read data, which is taken in the
    // cycle of gt_done and never written to the table.
    always_ff @(posedge clk) begin
        row_write        <= {row_awaited, row_expected};
        commit_known     <= next_known;
        commit_awaiting  <= next_awaiting;
        commit_pending   <= next_pending;
        commit_deferred  <= next_deferred;
        header_accepted  <= accept;
        marker_additive  <= additive;
        marker_restart   <= restart_now;
    end

    assign gt_read_data   = row_write[31:0];
    assign marker_channel = slot_channel;

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_write            <= 1'b0;
            gt_done                 <= 1'b0;
            header_done             <= 1'b0;
            marker_create           <= 1'b0;
            event_gap               <= 1'b0;
            event_duplicate         <= 1'b0;
            event_snapshot_accepted <= 1'b0;
            event_snapshot_rejected <= 1'b0;
            event_decode_error      <= 1'b0;
        end
        else begin
            commit_write            <= evaluate & next_write;
            gt_done                 <= evaluate & (slot_operation == OP_ACCESS);
            header_done             <= evaluate & (slot_operation == OP_HEADER);
            marker_create           <= evaluate & accept & slot_records;
            event_gap               <= evaluate & gap;
            event_duplicate         <= evaluate & (slot_operation == OP_CHECK) & duplicate;
            event_snapshot_accepted <= evaluate & accept;
            event_snapshot_rejected <= evaluate & (slot_operation == OP_HEADER) & ~accept;
            event_decode_error      <= evaluate & (slot_operation == OP_ERROR);
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Requesters drop their request in the cycle after the answer, so no
    // slot is ever issued twice for one request.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) gt_done |=> ~gt_request);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) header_done |=> ~header_request);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (err_ready & err_valid) == err_ready);

endmodule
