// ============================================================================
// egress_packer.sv  --  per-lane field queues and 256-bit egress beat
// ============================================================================

module egress_packer #(
    parameter int LANES = 3
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic [LANES-1:0]       out_valid,
    input  logic [LANES-1:0][63:0] out_value,
    input  logic [LANES-1:0][18:0] out_user,
    output logic [LANES-1:0]       out_credit,

    output logic [255:0]           egr_tdata,
    output logic [75:0]            egr_tuser,
    output logic                   egr_tvalid,
    input  logic                   egr_tready,

    output logic [2:0]             event_field_count
);

    localparam int DEPTH = 4;

    // ------------------------------------------------------------------------
    // Output beat registers
    // ------------------------------------------------------------------------

    logic [LANES-1:0]       slot_valid;
    logic [LANES-1:0][63:0] slot_value;
    logic [LANES-1:0][17:0] slot_user;
    logic                   beat_valid;
    logic [2:0]             beat_count;

    // A pending beat stays frozen until it is taken, so empty slots are
    // never filled behind a stalled beat.
    logic advance;

    assign advance = ~beat_valid | egr_tready;

    // ------------------------------------------------------------------------
    // Lane queues
    // ------------------------------------------------------------------------

    logic [LANES-1:0][DEPTH-1:0][63:0] queue_value;
    logic [LANES-1:0][DEPTH-1:0][17:0] queue_user;
    logic [LANES-1:0][1:0]             queue_head;
    logic [LANES-1:0][1:0]             queue_tail;
    logic [LANES-1:0][2:0]             queue_count;
    logic [LANES-1:0]                  queue_ready;
    logic [LANES-1:0]                  queue_pop;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue

        assign queue_ready[lane] = queue_count[lane] != 3'd0;
        assign queue_pop[lane]   = advance & queue_ready[lane];

        // entry write at the tail
        always_ff @(posedge clk) begin
            if (out_valid[lane]) begin
                queue_value[lane][queue_tail[lane]] <= out_value[lane];
                queue_user[lane][queue_tail[lane]]  <= out_user[lane][17:0];
            end
        end

        // pointers and fill level
        always_ff @(posedge clk) begin
            if (rst) begin
                queue_head[lane]  <= 2'd0;
                queue_tail[lane]  <= 2'd0;
                queue_count[lane] <= 3'd0;
            end
            else begin
                if (out_valid[lane]) begin
                    queue_tail[lane] <= queue_tail[lane] + 2'd1;
                end
                if (queue_pop[lane]) begin
                    queue_head[lane] <= queue_head[lane] + 2'd1;
                end
                if (out_valid[lane] && !queue_pop[lane]) begin
                    queue_count[lane] <= queue_count[lane] + 3'd1;
                end
                else if (!out_valid[lane] && queue_pop[lane]) begin
                    queue_count[lane] <= queue_count[lane] - 3'd1;
                end
            end
        end

        // one credit back for every entry freed
        always_ff @(posedge clk) begin
            if (rst) begin
                out_credit[lane] <= 1'b0;
            end
            else begin
                out_credit[lane] <= queue_pop[lane];
            end
        end

        // gather into the beat
        always_ff @(posedge clk) begin
            if (advance) begin
                slot_value[lane] <= queue_value[lane][queue_head[lane]];
                slot_user[lane]  <= queue_user[lane][queue_head[lane]];
            end
        end

    end

    // ------------------------------------------------------------------------
    // Beat control
    // ------------------------------------------------------------------------

    logic [2:0] ready_count;

    always_comb begin
        ready_count = 3'd0;
        for (int lane = 0; lane < LANES; lane++) begin
            ready_count = ready_count + {2'd0, queue_ready[lane]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid <= '0;
            beat_valid <= 1'b0;
            beat_count <= 3'd0;
        end
        else if (advance) begin
            slot_valid <= queue_ready;
            beat_valid <= |queue_ready;
            beat_count <= ready_count;
        end
    end

    // fields sent, counted when the beat is taken
    always_ff @(posedge clk) begin
        if (rst) begin
            event_field_count <= 3'd0;
        end
        else if (beat_valid && egr_tready) begin
            event_field_count <= beat_count;
        end
        else begin
            event_field_count <= 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Egress port
    // ------------------------------------------------------------------------

    always_comb begin
        egr_tdata = '0;
        egr_tuser = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            egr_tdata[64*lane +: 64] = slot_value[lane];
            egr_tuser[19*lane +: 19] = {slot_valid[lane], slot_user[lane]};
        end
    end

    assign egr_tvalid = beat_valid & ~rst;

endmodule
