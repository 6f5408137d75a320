// ============================================================================
// reseed_miter.sv  --  re-seed harness against a mutant of it, for a model checker
// ============================================================================

// Two copies of the re-seed harness (reseed_observed.sv), one on the RTL and
// one on a mutated stage (reseed_observed_m, reseed_stage_m), take the same
// inputs. The reset is held for the first two cycles and then released, and
// from then on every output of the two must be equal in every cycle.

module reseed_miter #(parameter int LANES = 4) (
    input  logic             clk,
    input  logic             rst,
    input  logic [63:0]      rsd_tdata,
    input  logic [11:0]      rsd_tuser,
    input  logic             rsd_tlast,
    input  logic             rsd_tvalid,
    input  logic             header_done,
    input  logic             header_accepted,
    input  logic [LANES-1:0] rec_ready
);
    wire a_tready, b_tready, a_req, b_req, a_rec, b_rec, a_over, b_over, a_null, b_null, a_last, b_last;
    wire [6:0] a_ch, b_ch; wire [31:0] a_seq, b_seq; wire [1:0] a_lane, b_lane; wire [2:0] a_slot, b_slot;
    wire [63:0] a_val, b_val; wire [LANES-1:0] a_taken, b_taken;
    reseed_observed #(.LANES(LANES)) a (.clk, .rst, .scan_en(1'b0), .rsd_tdata, .rsd_tuser, .rsd_tlast, .rsd_tvalid,
        .rsd_tready(a_tready), .header_request(a_req), .header_channel(a_ch), .header_sequence(a_seq),
        .header_records(a_rec), .header_oversize(a_over), .header_done, .header_accepted,
        .rec_lane(a_lane), .rec_slot(a_slot), .rec_null(a_null), .rec_value(a_val), .rec_last(a_last),
        .rec_ready, .rec_taken(a_taken));
    reseed_observed_m #(.LANES(LANES)) b (.clk, .rst, .scan_en(1'b0), .rsd_tdata, .rsd_tuser, .rsd_tlast, .rsd_tvalid,
        .rsd_tready(b_tready), .header_request(b_req), .header_channel(b_ch), .header_sequence(b_seq),
        .header_records(b_rec), .header_oversize(b_over), .header_done, .header_accepted,
        .rec_lane(b_lane), .rec_slot(b_slot), .rec_null(b_null), .rec_value(b_val), .rec_last(b_last),
        .rec_ready, .rec_taken(b_taken));
    logic [1:0] cycles = 2'd0;
    always_ff @(posedge clk) if (cycles != 2'd3) cycles <= cycles + 2'd1;
    always_comb begin
        if (cycles < 2'd2) assume (rst);
        else assume (!rst);
    end
    always_comb begin
        if (cycles >= 2'd2) begin
            assert (a_tready == b_tready);
            assert (a_req == b_req && a_ch == b_ch && a_seq == b_seq);
            assert (a_rec == b_rec && a_over == b_over);
            assert (a_lane == b_lane && a_slot == b_slot && a_null == b_null && a_val == b_val && a_last == b_last);
            assert (a_taken == b_taken);
        end
    end
endmodule
