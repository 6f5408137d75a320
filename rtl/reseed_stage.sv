// ============================================================================
// reseed_stage.sv  --  snapshot buffer, header request and record bus
// ============================================================================

module reseed_stage #(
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

    output logic             rec_valid,
    output logic [1:0]       rec_lane,
    output logic [2:0]       rec_slot,
    output logic             rec_null,
    output logic [63:0]      rec_value,
    output logic             rec_last,
    input  logic [LANES-1:0] rec_ready
);

    localparam int RECORDS = 8;

    // ------------------------------------------------------------------------
    // Port register
    // ------------------------------------------------------------------------

    // The buffer never holds up a snapshot that is being received, so one
    // register is enough. Ready falls behind the last beat of a snapshot.
    logic        ready;
    logic        port_fire;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [11:0] beat_user;
    logic        beat_last;

    assign rsd_tready = ready & ~rst;
    assign port_fire  = rsd_tvalid & rsd_tready;

    always_ff @(posedge clk) begin
        beat_data <= rsd_tdata;
        beat_user <= rsd_tuser;
        beat_last <= rsd_tlast;
    end

    // ------------------------------------------------------------------------
    // Snapshot assembly
    // ------------------------------------------------------------------------

    logic       started;
    logic [3:0] count;
    logic       overflow;
    logic       busy;
    logic       beat_header;
    logic       beat_record;
    logic       complete;
    logic [1:0] beat_lane;

    assign beat_header = beat_valid & beat_user[0];
    assign beat_record = beat_valid & ~beat_user[0] & started;
    assign complete    = (beat_header | beat_record) & beat_last;

    channel_lane #(
        .LANES (LANES)
    ) u_beat_lane (
        .channel (beat_user[11:5]),
        .lane    (beat_lane)
    );

    always_ff @(posedge clk) begin
        if (beat_header) begin
            header_channel  <= beat_user[11:5];
            header_sequence <= beat_data[31:0];
            rec_lane        <= beat_lane;
        end
    end

    // record entries, one clock gate each
    logic [RECORDS-1:0][67:0] entry;
    logic [RECORDS-1:0]       entry_clk;

    for (genvar index = 0; index < RECORDS; index++) begin : gen_entry

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (beat_record && count == 4'(index)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[index])
        );

        logic [67:0] stored;

        always_ff @(posedge entry_clk[index]) begin
            stored <= {beat_user[4:1], beat_data};
        end

        assign entry[index] = stored;

    end

    assign header_records  = count != 4'd0;
    assign header_oversize = overflow;

    // ------------------------------------------------------------------------
    // Record bus
    // ------------------------------------------------------------------------

    logic       start;
    logic       transfer;
    logic       load;
    logic [2:0] read_index;
    logic [2:0] load_index;
    logic [3:0] load_count;

    assign start      = header_done & header_accepted & header_records;
    assign transfer   = rec_valid & |(rec_ready & LANES'(1 << rec_lane));
    assign load       = start | transfer & ~rec_last;
    assign load_index = start ? 3'd0 : read_index + 3'd1;
    assign load_count = {1'b0, load_index} + 4'd1;

    always_ff @(posedge clk) begin
        if (load) begin
            {rec_slot, rec_null, rec_value} <= entry[load_index];
            rec_last                        <= load_count == count;
            read_index                      <= load_index;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic free;
    logic busy_next;

    // A rejected snapshot, or one without records, frees the buffer as soon
    // as its header has been answered.
    assign free      = header_done & ~start | transfer & rec_last;
    assign busy_next = busy & ~free | complete;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid     <= 1'b0;
            ready          <= 1'b1;
            started        <= 1'b0;
            count          <= 4'd0;
            overflow       <= 1'b0;
            busy           <= 1'b0;
            header_request <= 1'b0;
            rec_valid      <= 1'b0;
        end
        else begin
            beat_valid <= port_fire;
            ready      <= ~(port_fire & rsd_tlast) & ~busy_next;
            busy       <= busy_next;

            if (beat_header) begin
                started  <= ~beat_last;
                count    <= 4'd0;
                overflow <= 1'b0;
            end
            else if (beat_record) begin
                started <= ~beat_last;
                if (count == 4'(RECORDS)) begin
                    overflow <= 1'b1;
                end
                else begin
                    count <= count + 4'd1;
                end
            end

            if (complete) begin
                header_request <= 1'b1;
            end
            else if (header_done) begin
                header_request <= 1'b0;
            end

            if (start) begin
                rec_valid <= 1'b1;
            end
            else if (transfer && rec_last) begin
                rec_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst !== 1'b0) beat_valid |-> ~busy);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) header_done |-> header_request);

endmodule
