// ============================================================================
// fast_decoder.sv  --  FAST market-data decoder top level
// ============================================================================

module fast_decoder #(
    parameter int LANES = 3
) (
    input  logic             core_clk,
    input  logic             apb_clk,
    input  logic             core_rst_n,
    input  logic             apb_rst_n,

    input  logic [127:0]     ing_tdata,
    input  logic [15:0]      ing_tkeep,
    input  logic [39:0]      ing_tuser,
    input  logic             ing_tlast,
    input  logic             ing_tvalid,
    output logic             ing_tready,
    output logic [LANES-1:0] ing_lane_ready,

    input  logic             apb_psel,
    input  logic             apb_penable,
    input  logic             apb_pwrite,
    input  logic [15:0]      apb_paddr,
    input  logic [31:0]      apb_pwdata,
    output logic [31:0]      apb_prdata,
    output logic             apb_pready,
    output logic             apb_pslverr,

    input  logic             scan_en,
    input  logic             scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]       scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]       scan_out,

    output logic [255:0]     egr_tdata,
    output logic [75:0]      egr_tuser,
    output logic             egr_tvalid,
    input  logic             egr_tready,

    input  logic [63:0]      rsd_tdata,
    input  logic [11:0]      rsd_tuser,
    input  logic             rsd_tlast,
    input  logic             rsd_tvalid,
    output logic             rsd_tready
);

    // Scan chains are stitched in the layout.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst;
    logic apb_rst;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    reset_sync u_apb_reset (
        .clk       (apb_clk),
        .rst_n_pin (apb_rst_n),
        .scan_mode (scan_mode),
        .rst       (apb_rst)
    );

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    // ingress head
    logic                    head_valid;
    logic [127:0]            head_data;
    logic [15:0]             head_keep;
    logic                    head_sop;
    logic                    head_last;
    logic [6:0]              head_channel;
    logic [31:0]             head_sequence;
    logic [1:0]              head_lane;
    logic                    head_ready;
    logic [LANES-1:0][1:0]   held_count;

    // packet checks and snapshot headers
    logic                    check_request;
    logic                    check_grant;
    logic                    verdict_gap;
    logic                    verdict_duplicate;
    logic                    header_request;
    logic [6:0]              header_channel;
    logic [31:0]             header_sequence;
    logic                    header_records;
    logic                    header_oversize;
    logic                    header_done;
    logic                    header_accepted;
    logic                    marker_create;
    logic [6:0]              marker_channel;
    logic                    marker_additive;
    logic                    marker_restart;

    // distributor to lanes
    logic [LANES-1:0]        lane_in_valid;
    logic [LANES-1:0]        lane_in_kind;
    logic [LANES-1:0][127:0] lane_in_data;
    logic [LANES-1:0][15:0]  lane_in_keep;
    logic [LANES-1:0]        lane_in_sop;
    logic [LANES-1:0]        lane_in_last;
    logic [LANES-1:0]        lane_in_gap;
    logic [LANES-1:0][6:0]   lane_in_channel;
    logic [LANES-1:0]        lane_in_additive;
    logic [LANES-1:0]        lane_in_credit;

    // snapshot records
    logic                    rec_valid;
    logic [1:0]              rec_lane;
    logic [2:0]              rec_slot;
    logic                    rec_null;
    logic [63:0]             rec_value;
    logic                    rec_last;
    logic [LANES-1:0]        rec_ready;

    // decode-error reports
    logic [LANES-1:0]        err_valid;
    logic [LANES-1:0][6:0]   err_channel;
    logic [LANES-1:0]        err_ready;

    // lanes to egress
    logic [LANES-1:0]        out_valid;
    logic [LANES-1:0][63:0]  out_value;
    logic [LANES-1:0][18:0]  out_user;
    logic [LANES-1:0]        out_credit;

    // template window
    logic                    tpl_write;
    logic                    tpl_read;
    logic [6:0]              tpl_address;
    logic [63:0]             tpl_write_data;
    logic                    tpl_read_done;
    logic [63:0]             tpl_read_data;

    // gap-table window
    logic                    gt_request;
    logic                    gt_write;
    logic [6:0]              gt_channel;
    logic [1:0]              gt_word;
    logic [31:0]             gt_write_data;
    logic                    gt_done;
    logic [31:0]             gt_read_data;

    // events
    logic                    event_gap;
    logic                    event_duplicate;
    logic                    event_snapshot_accepted;
    logic                    event_snapshot_rejected;
    logic                    event_decode_error;
    logic [2:0]              event_field_count;

    // APB handshake
    logic                    apb_request;
    logic [15:0]             apb_address;
    logic                    apb_write;
    logic [31:0]             apb_write_data;
    logic                    apb_acknowledge;
    logic [31:0]             apb_read_data;
    logic                    apb_error;

    // ------------------------------------------------------------------------
    // Ingress, sequence table and distribution
    // ------------------------------------------------------------------------

    ingress_stage #(
        .LANES (LANES)
    ) u_ingress (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .ing_tdata     (ing_tdata),
        .ing_tkeep     (ing_tkeep),
        .ing_tuser     (ing_tuser),
        .ing_tlast     (ing_tlast),
        .ing_tvalid    (ing_tvalid),
        .ing_tready    (ing_tready),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_keep     (head_keep),
        .head_sop      (head_sop),
        .head_last     (head_last),
        .head_channel  (head_channel),
        .head_sequence (head_sequence),
        .head_lane     (head_lane),
        .head_ready    (head_ready),
        .held_count    (held_count)
    );

    // The packet check reads the channel and sequence of the ingress head.
    gap_tracker #(
        .LANES (LANES)
    ) u_gap_tracker (
        .clk                     (core_clk),
        .rst                     (core_rst),
        .check_request           (check_request),
        .check_channel           (head_channel),
        .check_sequence          (head_sequence),
        .check_grant             (check_grant),
        .verdict_gap             (verdict_gap),
        .verdict_duplicate       (verdict_duplicate),
        .header_request          (header_request),
        .header_channel          (header_channel),
        .header_sequence         (header_sequence),
        .header_records          (header_records),
        .header_oversize         (header_oversize),
        .header_done             (header_done),
        .header_accepted         (header_accepted),
        .marker_create           (marker_create),
        .marker_channel          (marker_channel),
        .marker_additive         (marker_additive),
        .marker_restart          (marker_restart),
        .err_valid               (err_valid),
        .err_channel             (err_channel),
        .err_ready               (err_ready),
        .gt_request              (gt_request),
        .gt_write                (gt_write),
        .gt_channel              (gt_channel),
        .gt_word                 (gt_word),
        .gt_write_data           (gt_write_data),
        .gt_done                 (gt_done),
        .gt_read_data            (gt_read_data),
        .event_gap               (event_gap),
        .event_duplicate         (event_duplicate),
        .event_snapshot_accepted (event_snapshot_accepted),
        .event_snapshot_rejected (event_snapshot_rejected),
        .event_decode_error      (event_decode_error)
    );

    distributor #(
        .LANES (LANES)
    ) u_distributor (
        .clk               (core_clk),
        .rst               (core_rst),
        .head_valid        (head_valid),
        .head_data         (head_data),
        .head_keep         (head_keep),
        .head_sop          (head_sop),
        .head_last         (head_last),
        .head_channel      (head_channel),
        .head_lane         (head_lane),
        .head_ready        (head_ready),
        .held_count        (held_count),
        .check_request     (check_request),
        .check_grant       (check_grant),
        .verdict_gap       (verdict_gap),
        .verdict_duplicate (verdict_duplicate),
        .marker_create     (marker_create),
        .marker_channel    (marker_channel),
        .marker_additive   (marker_additive),
        .marker_restart    (marker_restart),
        .lane_in_valid     (lane_in_valid),
        .lane_in_kind      (lane_in_kind),
        .lane_in_data      (lane_in_data),
        .lane_in_keep      (lane_in_keep),
        .lane_in_sop       (lane_in_sop),
        .lane_in_last      (lane_in_last),
        .lane_in_gap       (lane_in_gap),
        .lane_in_channel   (lane_in_channel),
        .lane_in_additive  (lane_in_additive),
        .lane_in_credit    (lane_in_credit),
        .ing_lane_ready    (ing_lane_ready)
    );

    // ------------------------------------------------------------------------
    // Decode lanes
    // ------------------------------------------------------------------------

    // Only lane 0 answers template reads. The other lanes never see a read,
    // so their read ports are left open.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]        lane_read_done;
    logic [LANES-1:0][63:0]  lane_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign tpl_read_done = lane_read_done[0];
    assign tpl_read_data = lane_read_data[0];

    for (genvar i = 0; i < LANES; i++) begin : gen_lane
        decode_lane #(
            .LANES      (LANES),
            .LANE_INDEX (i)
        ) u_lane (
            .clk              (core_clk),
            .rst              (core_rst),
            .scan_en          (scan_en),
            .lane_in_valid    (lane_in_valid[i]),
            .lane_in_kind     (lane_in_kind[i]),
            .lane_in_data     (lane_in_data[i]),
            .lane_in_keep     (lane_in_keep[i]),
            .lane_in_sop      (lane_in_sop[i]),
            .lane_in_last     (lane_in_last[i]),
            .lane_in_gap      (lane_in_gap[i]),
            .lane_in_channel  (lane_in_channel[i]),
            .lane_in_additive (lane_in_additive[i]),
            .lane_in_credit   (lane_in_credit[i]),
            .rec_valid        (rec_valid),
            .rec_lane         (rec_lane),
            .rec_slot         (rec_slot),
            .rec_null         (rec_null),
            .rec_value        (rec_value),
            .rec_last         (rec_last),
            .rec_ready        (rec_ready[i]),
            .err_valid        (err_valid[i]),
            .err_channel      (err_channel[i]),
            .err_ready        (err_ready[i]),
            .tpl_write        (tpl_write),
            .tpl_address      (tpl_address),
            .tpl_write_data   (tpl_write_data),
            .tpl_read         (tpl_read & (i == 0)),
            .tpl_read_done    (lane_read_done[i]),
            .tpl_read_data    (lane_read_data[i]),
            .out_valid        (out_valid[i]),
            .out_value        (out_value[i]),
            .out_user         (out_user[i]),
            .out_credit       (out_credit[i])
        );
    end

    // ------------------------------------------------------------------------
    // Egress and re-seed
    // ------------------------------------------------------------------------

    egress_packer #(
        .LANES (LANES)
    ) u_egress (
        .clk               (core_clk),
        .rst               (core_rst),
        .out_valid         (out_valid),
        .out_value         (out_value),
        .out_user          (out_user),
        .out_credit        (out_credit),
        .egr_tdata         (egr_tdata),
        .egr_tuser         (egr_tuser),
        .egr_tvalid        (egr_tvalid),
        .egr_tready        (egr_tready),
        .event_field_count (event_field_count)
    );

    reseed_stage #(
        .LANES (LANES)
    ) u_reseed (
        .clk             (core_clk),
        .rst             (core_rst),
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
        .header_done     (header_done),
        .header_accepted (header_accepted),
        .rec_valid       (rec_valid),
        .rec_lane        (rec_lane),
        .rec_slot        (rec_slot),
        .rec_null        (rec_null),
        .rec_value       (rec_value),
        .rec_last        (rec_last),
        .rec_ready       (rec_ready)
    );

    // ------------------------------------------------------------------------
    // APB
    // ------------------------------------------------------------------------

    apb_bridge u_apb_bridge (
        .clk             (apb_clk),
        .rst             (apb_rst),
        .core_rst_n      (core_rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .apb_request     (apb_request),
        .apb_address     (apb_address),
        .apb_write       (apb_write),
        .apb_write_data  (apb_write_data),
        .apb_acknowledge (apb_acknowledge),
        .apb_read_data   (apb_read_data),
        .apb_error       (apb_error)
    );

    control_registers #(
        .LANES (LANES)
    ) u_control (
        .clk                     (core_clk),
        .rst                     (core_rst),
        .apb_request             (apb_request),
        .apb_address             (apb_address),
        .apb_write               (apb_write),
        .apb_write_data          (apb_write_data),
        .apb_acknowledge         (apb_acknowledge),
        .apb_read_data           (apb_read_data),
        .apb_error               (apb_error),
        .tpl_write               (tpl_write),
        .tpl_read                (tpl_read),
        .tpl_address             (tpl_address),
        .tpl_write_data          (tpl_write_data),
        .tpl_read_done           (tpl_read_done),
        .tpl_read_data           (tpl_read_data),
        .gt_request              (gt_request),
        .gt_write                (gt_write),
        .gt_channel              (gt_channel),
        .gt_word                 (gt_word),
        .gt_write_data           (gt_write_data),
        .gt_done                 (gt_done),
        .gt_read_data            (gt_read_data),
        .event_gap               (event_gap),
        .event_duplicate         (event_duplicate),
        .event_snapshot_accepted (event_snapshot_accepted),
        .event_snapshot_rejected (event_snapshot_rejected),
        .event_decode_error      (event_decode_error),
        .event_field_count       (event_field_count)
    );

endmodule
