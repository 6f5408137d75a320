// ============================================================================
// distributor.sv  --  lane steering, verdicts, markers and lane credits
// ============================================================================

module distributor #(
    parameter int LANES = 3
) (
    input  logic                    clk,
    input  logic                    rst,

    input  logic                    head_valid,
    input  logic [127:0]            head_data,
    input  logic [15:0]             head_keep,
    input  logic                    head_sop,
    input  logic                    head_last,
    input  logic [6:0]              head_channel,
    input  logic [1:0]              head_lane,
    output logic                    head_ready,
    input  logic [LANES-1:0][1:0]   held_count,

    output logic                    check_request,
    input  logic                    check_grant,
    input  logic                    verdict_gap,
    input  logic                    verdict_duplicate,

    input  logic                    marker_create,
    input  logic [6:0]              marker_channel,
    input  logic                    marker_additive,
    input  logic                    marker_restart,

    output logic [LANES-1:0]        lane_in_valid,
    output logic [LANES-1:0]        lane_in_kind,
    output logic [LANES-1:0][127:0] lane_in_data,
    output logic [LANES-1:0][15:0]  lane_in_keep,
    output logic [LANES-1:0]        lane_in_sop,
    output logic [LANES-1:0]        lane_in_last,
    output logic [LANES-1:0]        lane_in_gap,
    output logic [LANES-1:0][6:0]   lane_in_channel,
    output logic [LANES-1:0]        lane_in_additive,
    input  logic [LANES-1:0]        lane_in_credit,

    output logic [LANES-1:0]        ing_lane_ready
);

    localparam int CREDITS = 8;

    // ------------------------------------------------------------------------
    // Packet check of the head beat
    // ------------------------------------------------------------------------

    // A start beat waits at the ingress head through its issue cycle and
    // leaves in its evaluate cycle or later. Its verdict is held in case the
    // stage ahead is still full.
    logic head_checked;
    logic evaluating;
    logic held_gap;
    logic held_duplicate;
    logic head_move;
    logic stage_free;

    assign check_request = head_valid & head_sop & ~head_checked;
    assign head_move     = head_valid & stage_free & (~head_sop | head_checked);
    assign head_ready    = head_move;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_checked <= 1'b0;
            evaluating   <= 1'b0;
        end
        else begin
            head_checked <= (head_checked | check_grant) & ~head_move;
            evaluating   <= check_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (evaluating) begin
            held_gap       <= verdict_gap;
            held_duplicate <= verdict_duplicate;
        end
    end

    // ------------------------------------------------------------------------
    // Lane stage
    // ------------------------------------------------------------------------

    logic         stage_valid;
    logic [127:0] stage_data;
    logic [15:0]  stage_keep;
    logic         stage_sop;
    logic         stage_last;
    logic [6:0]   stage_channel;
    logic [1:0]   stage_lane;
    logic         stage_gap;
    logic         stage_duplicate;
    logic         stage_fire;
    logic         stage_valid_next;

    always_ff @(posedge clk) begin
        if (head_move) begin
            stage_data      <= head_data;
            stage_keep      <= head_keep;
            stage_sop       <= head_sop;
            stage_last      <= head_last;
            stage_channel   <= head_channel;
            stage_lane      <= head_lane;
            stage_gap       <= evaluating ? verdict_gap : held_gap;
            stage_duplicate <= evaluating ? verdict_duplicate : held_duplicate;
        end
    end

    assign stage_free       = ~stage_valid | stage_fire;
    assign stage_valid_next = head_move | stage_valid & ~stage_fire;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end
        else begin
            stage_valid <= stage_valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Per-lane state
    // ------------------------------------------------------------------------

    logic [LANES-1:0][3:0] credit;
    logic [LANES-1:0]      credit_ok;
    logic [LANES-1:0]      open;
    logic [LANES-1:0]      dropping;
    logic [LANES-1:0]      stage_hit;
    logic [LANES-1:0]      marker_hit;
    logic [LANES-1:0]      to_lane_beat;
    logic [LANES-1:0]      to_lane_marker;

    logic                  marker_pending;
    logic [1:0]            marker_lane;
    logic [6:0]            marker_channel_held;
    logic                  marker_additive_held;
    logic                  marker_restart_held;
    logic [1:0]            marker_ahead;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            credit_ok[lane]  = credit[lane] != 4'd0;
            stage_hit[lane]  = stage_lane == 2'(lane);
            marker_hit[lane] = marker_lane == 2'(lane);
        end
    end

    // ------------------------------------------------------------------------
    // Send decision
    // ------------------------------------------------------------------------

    logic stage_drop;
    logic stage_credit;
    logic marker_first;
    logic marker_at_stage;
    logic marker_credit;
    logic marker_clear;
    logic stage_send;
    logic marker_send;

    assign stage_drop      = stage_sop ? stage_duplicate : |(dropping & stage_hit);
    assign stage_credit    = |(credit_ok & stage_hit);
    assign marker_first    = marker_pending & (marker_ahead == 2'd0);
    assign marker_at_stage = marker_first & stage_valid & stage_sop & (stage_lane == marker_lane);
    assign marker_credit   = |(credit_ok & marker_hit);

    // The marker waits while its lane is inside a packet, unless that packet
    // is a duplicate being dropped or the lane's next start beat is already
    // here. That start beat then waits behind the marker.
    assign marker_clear = ~|(open & ~dropping & marker_hit) | marker_at_stage;
    assign marker_send  = marker_first & marker_credit & marker_clear;
    assign stage_send   = stage_valid & ~stage_drop & stage_credit & ~marker_at_stage;
    assign stage_fire   = stage_valid & stage_drop | stage_send;

    assign to_lane_beat   = stage_send ? stage_hit : '0;
    assign to_lane_marker = marker_send ? marker_hit : '0;

    // ------------------------------------------------------------------------
    // Lane input registers
    // ------------------------------------------------------------------------

    // Fields of a packet beat are shared by all lanes, because one beat at
    // most leaves in a cycle. Each lane samples them only with its valid.
    // The restart bit is a lane's own, since a marker can leave for another
    // lane in the same cycle.
    logic [127:0] beat_data;
    logic [15:0]  beat_keep;
    logic         beat_sop;
    logic         beat_last;

    always_ff @(posedge clk) begin
        beat_data <= stage_data;
        beat_keep <= stage_keep;
        beat_sop  <= stage_sop;
        beat_last <= stage_last;
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_in_kind[lane]    <= to_lane_marker[lane];
            lane_in_channel[lane] <= to_lane_marker[lane] ? marker_channel_held : stage_channel;
            lane_in_gap[lane]     <= to_lane_marker[lane] ? marker_restart_held : stage_gap;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lane_in_valid <= '0;
        end
        else begin
            lane_in_valid <= to_lane_beat | to_lane_marker;
        end
    end

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            lane_in_data[lane]     = beat_data;
            lane_in_keep[lane]     = beat_keep;
            lane_in_sop[lane]      = beat_sop;
            lane_in_last[lane]     = beat_last;
            lane_in_additive[lane] = marker_additive_held;
        end
    end

    // ------------------------------------------------------------------------
    // Packet framing at the lane side
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            open     <= '0;
            dropping <= '0;
        end
        else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (stage_fire && stage_hit[lane]) begin
                    open[lane]     <= ~stage_last;
                    dropping[lane] <= stage_drop & ~stage_last;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot marker
    // ------------------------------------------------------------------------

    // The marker takes its place behind the beats that are in the lane stage
    // or checked at the head when it is created. Start beats checked later
    // are all behind it.
    logic [1:0] marker_create_lane;
    logic       head_stays_checked;
    logic [1:0] marker_ahead_start;

    assign head_stays_checked = (head_checked | check_grant) & ~head_move;
    assign marker_ahead_start = 2'(stage_valid_next) + 2'(head_stays_checked);

    channel_lane #(
        .LANES (LANES)
    ) u_marker_lane (
        .channel (marker_channel),
        .lane    (marker_create_lane)
    );

    always_ff @(posedge clk) begin
        if (marker_create) begin
            marker_lane          <= marker_create_lane;
            marker_channel_held  <= marker_channel;
            marker_additive_held <= marker_additive;
            marker_restart_held  <= marker_restart;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            marker_pending <= 1'b0;
            marker_ahead   <= 2'd0;
        end
        else if (marker_create) begin
            marker_pending <= 1'b1;
            marker_ahead   <= marker_ahead_start;
        end
        else begin
            if (marker_send) begin
                marker_pending <= 1'b0;
            end
            if (stage_fire && marker_ahead != 2'd0) begin
                marker_ahead <= marker_ahead - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Credits and lane ready
    // ------------------------------------------------------------------------

    // Ready asks for three credits beyond the beats held for the lane: one for
    // a beat taken in this cycle and not yet counted, one for a beat taken
    // while the registered ready is still high, and one kept for a marker.
    logic [LANES-1:0][2:0] in_flight;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            in_flight[lane] = 3'(held_count[lane])
                            + 3'(stage_valid & stage_hit[lane])
                            + 3'(marker_pending & marker_hit[lane]);
        end
    end

    logic [LANES-1:0] lane_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int lane = 0; lane < LANES; lane++) begin
                credit[lane] <= 4'(CREDITS);
            end
            lane_ready <= '0;
        end
        else begin
            for (int lane = 0; lane < LANES; lane++) begin
                credit[lane]     <= credit[lane] + 4'(lane_in_credit[lane]) - 4'(to_lane_beat[lane] | to_lane_marker[lane]);
                lane_ready[lane] <= {1'b0, credit[lane]} >= 5'd3 + 5'(in_flight[lane]);
            end
        end
    end

    assign ing_lane_ready = lane_ready & ~{LANES{rst}};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The re-seed stage holds one snapshot, so one marker at most is pending.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) marker_create |-> ~marker_pending);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (to_lane_beat & to_lane_marker) == '0);

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_credit_check
        assert property (@(posedge clk) disable iff (rst !== 1'b0) credit[lane] <= 4'(CREDITS));
    end

endmodule
