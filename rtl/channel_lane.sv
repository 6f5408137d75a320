// ============================================================================
// channel_lane.sv  --  lane that owns a channel
// ============================================================================

module channel_lane #(
    parameter int LANES = 3
) (
    input  logic [6:0] channel,
    output logic [1:0] lane
);

    assign lane = 2'(channel % 7'(LANES));

endmodule
