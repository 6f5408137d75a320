// ============================================================================
// reseed_observed.sv  --  the re-seed record bus as the lanes read it
// ============================================================================

module reseed_observed #(
    parameter int LANES = 3
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic [63:0]      rsd_tdata,
    input  logic [11:0]      rsd_tuser,
    input  logic             rsd_tlast,
    input  logic             rsd_tvalid,
    output logic             rsd_tready,
    output logic             header_request,
    output logic [6:0]       header_channel,
    output logic [31:0]      header_sequence,
    output logic             header_records,
    output logic             header_oversize,
    input  logic             header_done,
    input  logic             header_accepted,
    output logic [1:0]       rec_lane,
    output logic [2:0]       rec_slot,
    output logic             rec_null,
    output logic [63:0]      rec_value,
    output logic             rec_last,
    input  logic [LANES-1:0] rec_ready,
    output logic [LANES-1:0] rec_taken
);

    logic             answer;
    logic             rec_valid;
    logic [LANES-1:0] lane_ready;

    reseed_stage #(
        .LANES (LANES)
    ) u_reseed (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .rsd_tdata       (rsd_tdata),
        .rsd_tuser       (rsd_tuser),
        .rsd_tlast       (rsd_tlast),
        .rsd_tvalid      (rsd_tvalid),
        .rsd_tready      (rsd_tready),
        .header_request  (header_request),
        .header_channel  (header_channel),
        .header_sequence (header_sequence),
        .header_records  (header_records),
        .header_oversize (header_oversize),
        .header_done     (answer),
        .header_accepted (header_accepted),
        .rec_valid       (rec_valid),
        .rec_lane        (rec_lane),
        .rec_slot        (rec_slot),
        .rec_null        (rec_null),
        .rec_value       (rec_value),
        .rec_last        (rec_last),
        .rec_ready       (lane_ready)
    );

    // ------------------------------------------------------------------------
    // Header answer and snapshot marker
    // ------------------------------------------------------------------------

    // The gap tracker answers a header two cycles after it issues it on
    // header_request, which stays high until the answer, and with the answer
    // creates the marker from header_records as it was at the issue. A lane
    // raises rec_ready only while it holds the marker and has not taken the
    // last record. Any answer or ready outside these is masked.
    logic [1:0]      request_before;
    logic [1:0]      records_before;
    logic [1:0][1:0] lane_before;
    logic            marker_create;
    logic            marker_pending;
    logic [1:0]      marker_lane;

    always_ff @(posedge clk) begin
        request_before <= {request_before[0], header_request};
        records_before <= {records_before[0], header_records};
        lane_before    <= {lane_before[0], rec_lane};
    end

    assign answer        = header_done & header_request & (&request_before);
    assign marker_create = answer & header_accepted & records_before[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            marker_pending <= 1'b0;
        end
        else if (marker_create) begin
            marker_pending <= 1'b1;
        end
        else if (|rec_taken && rec_last) begin
            marker_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (marker_create) begin
            marker_lane <= lane_before[1];
        end
    end

    // ------------------------------------------------------------------------
    // Record handshake per lane
    // ------------------------------------------------------------------------

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        assign lane_ready[lane] = rec_ready[lane] && marker_pending && (marker_lane == 2'(lane));
        assign rec_taken[lane]  = rec_valid && (rec_lane == 2'(lane)) && lane_ready[lane];
    end

endmodule
