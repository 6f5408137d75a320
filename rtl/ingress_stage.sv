// ============================================================================
// ingress_stage.sv  --  ingress skid buffer and start-of-packet tracking
// ============================================================================

module ingress_stage #(
    parameter int LANES = 3
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,

    input  logic [127:0]          ing_tdata,
    input  logic [15:0]           ing_tkeep,
    input  logic [39:0]           ing_tuser,
    input  logic                  ing_tlast,
    input  logic                  ing_tvalid,
    output logic                  ing_tready,

    output logic                  head_valid,
    output logic [127:0]          head_data,
    output logic [15:0]           head_keep,
    output logic                  head_sop,
    output logic                  head_last,
    output logic [6:0]            head_channel,
    output logic [31:0]           head_sequence,
    output logic [1:0]            head_lane,
    input  logic                  head_ready,

    output logic [LANES-1:0][1:0] held_count
);

    // beat layout: {last, sop, channel, sequence, keep, data}
    localparam int BEAT_WIDTH = 185;

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------

    logic [BEAT_WIDTH-1:0] port_beat;
    logic [BEAT_WIDTH-1:0] main_beat;
    logic [BEAT_WIDTH-1:0] skid_beat;
    logic                  main_valid;
    logic                  skid_valid;
    logic                  port_fire;
    logic                  take;
    logic                  skid_clk;

    assign port_beat  = {ing_tlast, ing_tuser, ing_tkeep, ing_tdata};
    assign ing_tready = ~skid_valid & ~rst;
    assign port_fire  = ing_tvalid & ing_tready;

    // The skid entry takes the port in every cycle in which it is empty, so
    // its clock runs only while it is empty.
    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (~skid_valid),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_beat <= port_beat;
    end

    always_ff @(posedge clk) begin
        if (take) begin
            main_beat <= skid_valid ? skid_beat : port_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end
        else if (take) begin
            main_valid <= skid_valid | port_fire;
            skid_valid <= 1'b0;
        end
        else if (port_fire) begin
            skid_valid <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Head beat
    // ------------------------------------------------------------------------

    logic [1:0] skid_lane;

    assign head_data     = main_beat[127:0];
    assign head_keep     = main_beat[143:128];
    assign head_sequence = main_beat[175:144];
    assign head_channel  = main_beat[182:176];
    assign head_sop      = main_beat[183];
    assign head_last     = main_beat[184];

    channel_lane #(
        .LANES (LANES)
    ) u_head_lane (
        .channel (head_channel),
        .lane    (head_lane)
    );

    channel_lane #(
        .LANES (LANES)
    ) u_skid_lane (
        .channel (skid_beat[182:176]),
        .lane    (skid_lane)
    );

    // ------------------------------------------------------------------------
    // Packet framing per lane
    // ------------------------------------------------------------------------

    logic [LANES-1:0] in_packet;
    logic             head_in_packet;
    logic             discard;

    always_comb begin
        head_in_packet = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (head_lane == 2'(lane)) begin
                head_in_packet = in_packet[lane];
            end
        end
    end

    // A beat that does not start a packet, for a lane outside a packet, is
    // dropped here. A start beat inside a packet goes on and ends the old one.
    assign discard    = main_valid & ~head_sop & ~head_in_packet;
    assign head_valid = main_valid & ~discard;
    assign take       = ~main_valid | discard | head_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_packet <= '0;
        end
        else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (head_valid && head_ready && head_lane == 2'(lane)) begin
                    in_packet[lane] <= ~head_last;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beats held per lane
    // ------------------------------------------------------------------------

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            held_count[lane] = 2'(main_valid && head_lane == 2'(lane))
                             + 2'(skid_valid && skid_lane == 2'(lane));
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst !== 1'b0) head_ready |-> head_valid);

endmodule
