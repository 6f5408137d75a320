// ============================================================================
// apb_bridge.sv  --  APB3 slave with four-phase handshake to core
// ============================================================================

module apb_bridge (
    input  logic        clk,
    input  logic        rst,
    input  logic        core_rst_n,

    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [15:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic        apb_request,
    output logic [15:0] apb_address,
    output logic        apb_write,
    output logic [31:0] apb_write_data,
    input  logic        apb_acknowledge,
    input  logic [31:0] apb_read_data,
    input  logic        apb_error
);

    // ------------------------------------------------------------------------
    // Synchronisers
    // ------------------------------------------------------------------------

    logic acknowledge_sync;
    logic core_rst_n_sync;
    logic core_in_reset;

    sync_2ff u_acknowledge_sync (
        .clk (clk),
        .d   (apb_acknowledge),
        .q   (acknowledge_sync)
    );

    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (core_rst_n),
        .q   (core_rst_n_sync)
    );

    assign core_in_reset = ~core_rst_n_sync;

    // ------------------------------------------------------------------------
    // Access state
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        IDLE,
        PENDING,
        REQUEST
    } state_t;

    state_t state;
    logic   response_ready;
    logic   reset_delayed;
    logic   start;
    logic   finish_error;
    logic   finish_normal;
    logic   raise;

    // A transfer is taken in its setup phase. In the first cycle after the
    // bridge reset it is also taken in its access phase, because its setup
    // phase may have fallen inside the reset.
    always_ff @(posedge clk) begin
        reset_delayed <= rst;
    end

    assign start         = (state == IDLE) & apb_psel & (~apb_penable | reset_delayed);
    assign finish_error  = core_in_reset & (start | state != IDLE);
    assign finish_normal = ~core_in_reset & (state == REQUEST) & acknowledge_sync;

    // A new request is raised only once the previous acknowledge has been
    // seen low, because the core may still hold it after a bridge reset.
    assign raise = ~core_in_reset & ~acknowledge_sync & (start | state == PENDING);

    // held request fields
    always_ff @(posedge clk) begin
        if (start) begin
            apb_address    <= apb_paddr;
            apb_write      <= apb_pwrite;
            apb_write_data <= apb_pwdata;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state       <= IDLE;
            apb_request <= 1'b0;
        end
        else if (finish_error || finish_normal) begin
            state       <= IDLE;
            apb_request <= 1'b0;
        end
        else if (raise) begin
            state       <= REQUEST;
            apb_request <= 1'b1;
        end
        else if (start) begin
            state <= PENDING;
        end
    end

    // ------------------------------------------------------------------------
    // APB response
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            response_ready <= 1'b0;
            apb_pslverr    <= 1'b0;
        end
        else begin
            response_ready <= finish_error | finish_normal;
            apb_pslverr    <= finish_error | (finish_normal & apb_error);
        end
    end

    assign apb_pready = response_ready & ~rst;

    // read data, zero on every error
    always_ff @(posedge clk) begin
        if (finish_error || finish_normal) begin
            apb_prdata <= (finish_normal && !apb_error) ? apb_read_data : 32'd0;
        end
    end

endmodule
