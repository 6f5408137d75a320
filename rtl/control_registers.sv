// ============================================================================
// control_registers.sv  --  core-side register map, counters and windows
// ============================================================================

module control_registers #(
    parameter int LANES = 3
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        apb_request,
    // Byte address bits [1:0] are ignored by the register map.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] apb_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_write,
    input  logic [31:0] apb_write_data,
    output logic        apb_acknowledge,
    output logic [31:0] apb_read_data,
    output logic        apb_error,

    output logic        tpl_write,
    output logic        tpl_read,
    output logic [6:0]  tpl_address,
    output logic [63:0] tpl_write_data,
    input  logic        tpl_read_done,
    input  logic [63:0] tpl_read_data,

    output logic        gt_request,
    output logic        gt_write,
    output logic [6:0]  gt_channel,
    output logic [1:0]  gt_word,
    output logic [31:0] gt_write_data,
    input  logic        gt_done,
    input  logic [31:0] gt_read_data,

    input  logic        event_gap,
    input  logic        event_duplicate,
    input  logic        event_snapshot_accepted,
    input  logic        event_snapshot_rejected,
    input  logic        event_decode_error,
    input  logic [2:0]  event_field_count
);

    localparam logic [31:0] IDENTITY = 32'hFD00_0000 + 32'(LANES);

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    logic [31:0] gap_count;
    logic [31:0] duplicate_count;
    logic [31:0] accepted_count;
    logic [31:0] rejected_count;
    logic [31:0] error_count;
    logic [31:0] field_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            gap_count       <= 32'd0;
            duplicate_count <= 32'd0;
            accepted_count  <= 32'd0;
            rejected_count  <= 32'd0;
            error_count     <= 32'd0;
            field_count     <= 32'd0;
        end
        else begin
            gap_count       <= gap_count + 32'(event_gap);
            duplicate_count <= duplicate_count + 32'(event_duplicate);
            accepted_count  <= accepted_count + 32'(event_snapshot_accepted);
            rejected_count  <= rejected_count + 32'(event_snapshot_rejected);
            error_count     <= error_count + 32'(event_decode_error);
            field_count     <= field_count + 32'(event_field_count);
        end
    end

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    logic request_sync;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (apb_request),
        .q   (request_sync)
    );

    typedef enum logic [2:0] {
        RELEASE,
        IDLE,
        ACCESS,
        TEMPLATE,
        TABLE,
        ACKNOWLEDGE
    } state_t;

    state_t state;

    logic [15:2] address;
    logic        write;
    logic [31:0] write_data;
    logic        take;

    assign take = (state == IDLE) & request_sync;

    always_ff @(posedge clk) begin
        if (take) begin
            address    <= apb_address[15:2];
            write      <= apb_write;
            write_data <= apb_write_data;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic        select_identity;
    logic        select_counter;
    logic        select_template;
    logic        select_table;
    logic        writable;
    logic        decode_error;
    logic [31:0] local_data;

    assign select_identity = address == 14'h0000;
    assign select_counter  = (address[15:6] == 10'd0) & (address[5:2] >= 4'd4) & (address[5:2] <= 4'd9);
    assign select_template = address[15:10] == 6'b000100;
    assign select_table    = (address[15:11] == 5'b00100) & (address[3:2] != 2'd3);
    assign writable        = select_template | (select_table & address[3:2] != 2'd2);
    assign decode_error    = ~(select_identity | select_counter | select_template | select_table) | (write & ~writable);

    always_comb begin
        case (address[5:2])
            4'd4:    local_data = gap_count;
            4'd5:    local_data = duplicate_count;
            4'd6:    local_data = accepted_count;
            4'd7:    local_data = rejected_count;
            4'd8:    local_data = error_count;
            4'd9:    local_data = field_count;
            default: local_data = IDENTITY;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    logic local_access;
    logic finish;
    logic abandoned;
    logic answer;

    assign local_access = decode_error | ~(select_table | select_template & ~write);
    assign finish       = ((state == ACCESS) & local_access)
                        | ((state == TEMPLATE) & tpl_read_done)
                        | ((state == TABLE) & gt_done);

    // Once the request has been seen low, the access is still carried to its
    // end but never acknowledged, because the bridge has been reset and its
    // next request must wait for this one to finish.
    assign answer = finish & request_sync & ~abandoned;

    always_ff @(posedge clk) begin
        if (rst) begin
            abandoned <= 1'b0;
        end
        else if (take) begin
            abandoned <= 1'b0;
        end
        else if (!request_sync) begin
            abandoned <= 1'b1;
        end
    end

    // A core reset may catch a request of the bridge in flight. That request
    // is left to fall before a new one is taken, because the bridge ends it
    // with an error on its side.
    always_ff @(posedge clk) begin
        if (rst) begin
            state           <= RELEASE;
            apb_acknowledge <= 1'b0;
        end
        else if (answer) begin
            state           <= ACKNOWLEDGE;
            apb_acknowledge <= 1'b1;
        end
        else if (finish) begin
            state <= IDLE;
        end
        else begin
            case (state)
                RELEASE: begin
                    if (!request_sync) begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (request_sync) begin
                        state <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (select_table) begin
                        state <= TABLE;
                    end
                    else begin
                        state <= TEMPLATE;
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request_sync) begin
                        state           <= IDLE;
                        apb_acknowledge <= 1'b0;
                    end
                end

                // TEMPLATE and TABLE leave on finish
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Window strobes
    // ------------------------------------------------------------------------

    logic access_write_high;
    logic access_write_low;

    assign access_write_high = (state == ACCESS) & ~decode_error & select_template & write & address[2];
    assign access_write_low  = (state == ACCESS) & ~decode_error & select_template & write & ~address[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            tpl_write  <= 1'b0;
            tpl_read   <= 1'b0;
            gt_request <= 1'b0;
        end
        else begin
            tpl_write <= access_write_high;
            tpl_read  <= (state == ACCESS) & ~local_access & ~select_table;
            if (state == ACCESS && !local_access && select_table) begin
                gt_request <= 1'b1;
            end
            else if (gt_done) begin
                gt_request <= 1'b0;
            end
        end
    end

    // held low word of a template entry
    logic [31:0] template_low;

    always_ff @(posedge clk) begin
        if (access_write_low) begin
            template_low <= write_data;
        end
    end

    assign tpl_address    = address[9:3];
    assign tpl_write_data = {write_data, template_low};
    assign gt_write       = write;
    assign gt_channel     = address[10:4];
    assign gt_word        = address[3:2];
    assign gt_write_data  = write_data;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (finish) begin
            apb_error <= (state == ACCESS) & decode_error;
        end
    end

    always_ff @(posedge clk) begin
        if (finish && (write || decode_error)) begin
            apb_read_data <= 32'd0;
        end
        else if (finish && state == ACCESS) begin
            apb_read_data <= local_data;
        end
        else if (finish && state == TEMPLATE) begin
            apb_read_data <= address[2] ? tpl_read_data[63:32] : tpl_read_data[31:0];
        end
        else if (finish) begin
            apb_read_data <= gt_read_data;
        end
    end

endmodule
