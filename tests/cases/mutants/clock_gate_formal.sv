// ============================================================================
// clock_gate_formal.sv  --  clock gate for the re-seed miter's model checker
// ============================================================================

// The behaviour of the ASAP7 ICG cell that rtl/clock_gate.sv instantiates: the
// enable is latched while the clock is low and gates the high phase. The
// model checker reads it with several clocks, in place of the cell's model.

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    always_latch begin
        if (!clk) enable_latched = enable | test_enable;
    end

    assign gated_clk = clk & enable_latched;

endmodule
