// ============================================================================
// reset_x_tb.sv  --  control outputs known after reset from X
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

    localparam int LANES = 3;

    real period_ns;
    logic core_clk = 1'b0;
    logic apb_clk  = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #0.3;
        forever #5.0 apb_clk = ~apb_clk;
    end

    // ------------------------------------------------------------------------
    // Design, with every input known and idle
    // ------------------------------------------------------------------------

    logic             core_rst_n  = 1'b0;
    logic             apb_rst_n   = 1'b0;
    logic             apb_psel    = 1'b0;
    logic             apb_penable = 1'b0;
    logic [15:0]      apb_paddr   = '0;
    wire              ing_tready;
    wire  [LANES-1:0] ing_lane_ready;
    wire  [31:0]      apb_prdata;
    wire              apb_pready;
    wire              apb_pslverr;
    wire  [7:0]       scan_out;
    wire  [255:0]     egr_tdata;
    wire  [75:0]      egr_tuser;
    wire              egr_tvalid;
    wire              rsd_tready;

    fast_decoder dut (
        .core_clk       (core_clk),
        .apb_clk        (apb_clk),
        .core_rst_n     (core_rst_n),
        .apb_rst_n      (apb_rst_n),
        .ing_tdata      (128'h0),
        .ing_tkeep      (16'h0),
        .ing_tuser      (40'h0),
        .ing_tlast      (1'b0),
        .ing_tvalid     (1'b0),
        .ing_tready     (ing_tready),
        .ing_lane_ready (ing_lane_ready),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (1'b0),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (32'h0),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out),
        .egr_tdata      (egr_tdata),
        .egr_tuser      (egr_tuser),
        .egr_tvalid     (egr_tvalid),
        .egr_tready     (1'b1),
        .rsd_tdata      (64'h0),
        .rsd_tuser      (12'h0),
        .rsd_tlast      (1'b0),
        .rsd_tvalid     (1'b0),
        .rsd_tready     (rsd_tready)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int failures   = 0;
    int core_edges = 0;
    int apb_edges  = 0;

    // Each reset passes two synchronizer flip-flops. Ready and valid outputs
    // are judged from the third edge of their clock after the pin falls, and
    // the other outputs from the fourth, once the synchronized reset has acted.
    always @(posedge core_clk) begin
        core_edges++;
        if (core_edges >= 3 && $isunknown({ing_tready, ing_lane_ready, rsd_tready, egr_tvalid}))
            report($sformatf("ing_tready %b ing_lane_ready %b rsd_tready %b egr_tvalid %b",
                             ing_tready, ing_lane_ready, rsd_tready, egr_tvalid));
        if (core_edges >= 4 && $isunknown({egr_tuser[75], egr_tuser[56], egr_tuser[37], egr_tuser[18]}))
            report($sformatf("egress slot valid bits %b%b%b%b", egr_tuser[75], egr_tuser[56],
                             egr_tuser[37], egr_tuser[18]));
    end

    always @(posedge apb_clk) begin
        apb_edges++;
        if (apb_edges >= 3 && $isunknown(apb_pready))
            report($sformatf("apb_pready %b", apb_pready));
        if (apb_edges >= 4 && $isunknown(apb_pslverr))
            report($sformatf("apb_pslverr %b", apb_pslverr));
    end

    function automatic void report(string text);
        failures++;
        if (failures <= 10)
            $display("[%0t] unknown: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        repeat (8) @(negedge apb_clk);
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;
        repeat (30) @(negedge apb_clk);

        // One register read, to see the response outputs driven
        apb_psel  = 1'b1;
        apb_paddr = 16'h0000;
        @(posedge apb_clk);
        @(negedge apb_clk);
        apb_penable = 1'b1;
        for (int waited = 0; waited < 100 && apb_pready !== 1'b1; waited++)
            @(posedge apb_clk);
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || $isunknown(apb_prdata)) begin
            failures++;
            $display("ID read: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata);
        end
        @(negedge apb_clk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        repeat (10) @(negedge apb_clk);

        if (failures == 0)
            $display("BENCH PASS");
        else begin
            $error("%0d checks found an unknown control output", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
