// ============================================================================
// fakeram7_128x64.v  --  simulation model of the single-port SRAM
// ============================================================================

module fakeram7_128x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [6:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] mem [0:127];

    // Output register holds through writes and idle cycles.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
