// ============================================================================
// ICGx1_ASAP7_75t_L.v  --  simulation model of the ASAP7 clock gate
// ============================================================================

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    // enable latch, open while CLK is low
    reg enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
