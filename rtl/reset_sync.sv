// ============================================================================
// reset_sync.sv  --  two-flop reset synchroniser with scan bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic scan_mode,
    output logic rst
);

    // The pin feeds a plain two-flop chain, so assertion and release both
    // land on a clock edge. These flops stay off the scan chains.
    logic [1:0] reset_sync_stage;

    always_ff @(posedge clk) begin
        reset_sync_stage <= {reset_sync_stage[0], rst_n_pin};
    end

    assign rst = scan_mode ? ~rst_n_pin : ~reset_sync_stage[1];

endmodule
