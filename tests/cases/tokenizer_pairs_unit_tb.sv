// ============================================================================
// tokenizer_pairs_unit_tb.sv  --  item ends that the tokenizer retires
// ============================================================================

`timescale 1ns / 1ps

// The tokenizer finds item ends twice: in the window at its offset, for the
// values, and on the unshifted two-beat buffer, for the offset step. This
// bench feeds it random packets and, in every cycle with a low beat, finds
// the first and second item ends from the buffer bytes itself: the first stop
// bit within 10 bytes of the offset and the next within 11. The tokenizer must
// offer the same items (has_first, has_second) and step to the byte after
// each end (first_next, second_next), so that it retires two items whenever
// two end within its reach.

module tokenizer_pairs_unit_tb;

    localparam int LANES      = 4;
    localparam int PACKETS    = 3000;
    localparam int MAX_CYCLES = 200000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Tokenizer
    // ------------------------------------------------------------------------

    logic         head_valid = 1'b0;
    logic [127:0] head_data  = '0;
    logic [15:0]  head_keep  = '0;
    logic         head_sop   = 1'b0;
    logic         head_last  = 1'b0;
    logic [2:0]   queue_count = '0;
    wire          head_take;
    wire          push_first;
    wire          push_second;
    wire  [1:0]   first_kind;
    wire          first_sop;
    wire          first_eop;
    wire  [63:0]  first_value;
    wire  [7:0]   first_lead;
    wire  [3:0]   first_length;
    wire          second_eop;
    wire  [63:0]  second_value;
    wire  [7:0]   second_lead;
    wire  [3:0]   second_length;
    wire  [6:0]   entry_channel;
    wire  [5:0]   entry_local;
    wire          entry_flag;
    wire          entry_additive;

    tokenizer #(.LANES(LANES)) dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .head_valid    (head_valid),
        .head_kind     (1'b0),
        .head_data     (head_data),
        .head_keep     (head_keep),
        .head_sop      (head_sop),
        .head_last     (head_last),
        .head_flag     (1'b0),
        .head_additive (1'b0),
        .head_channel  (7'd5),
        .head_take     (head_take),
        .queue_count   (queue_count),
        .push_first    (push_first),
        .push_second   (push_second),
        .first_kind    (first_kind),
        .first_sop     (first_sop),
        .first_eop     (first_eop),
        .first_value   (first_value),
        .first_lead    (first_lead),
        .first_length  (first_length),
        .second_eop    (second_eop),
        .second_value  (second_value),
        .second_lead   (second_lead),
        .second_length (second_length),
        .entry_channel (entry_channel),
        .entry_local   (entry_local),
        .entry_flag    (entry_flag),
        .entry_additive(entry_additive)
    );

    // ------------------------------------------------------------------------
    // Beats of random packets
    // ------------------------------------------------------------------------

    // A byte ends an item with probability 3/8, so that one to four items
    // often end within the tokenizer's reach at every offset.
    function automatic logic [127:0] random_bytes();
        logic [127:0] data;
        for (int i = 0; i < 16; i++) begin
            data[8*i +: 7] = 7'($urandom);
            data[8*i + 7]  = ($urandom % 8) < 3;
        end
        return data;
    endfunction

    int packets_sent = 0;
    int beats_left   = 0;

    task automatic next_beat();
        if (beats_left == 0) begin
            if (packets_sent == PACKETS) begin
                head_valid = 1'b0;
                return;
            end
            beats_left = 1 + $urandom % 5;
            packets_sent++;
            head_sop = 1'b1;
        end else begin
            head_sop = 1'b0;
        end
        beats_left--;
        head_valid = 1'b1;
        head_data  = random_bytes();
        head_last  = beats_left == 0;
        head_keep  = head_last ? 16'((32'h1 << (1 + $urandom % 16)) - 1) : 16'hFFFF;
    endtask

    // ------------------------------------------------------------------------
    // Item ends from the buffer bytes
    // ------------------------------------------------------------------------

    int failures = 0;
    int checked  = 0;
    int pairs    = 0;
    int late     = 0;

    task automatic fail(input string what);
        failures++;
        if (failures <= 10)
            $display("[%0t] mismatch: %s", $time, what);
    endtask

    task automatic check_ends();
        int offset;
        int first_end;
        int second_end;
        logic stop;

        offset     = int'(dut.offset);
        first_end  = -1;
        second_end = -1;
        for (int p = offset; p <= offset + 10; p++) begin
            if (p < 16)
                stop = dut.low_data[8*p + 7] && dut.low_keep[p];
            else
                stop = dut.high_valid && dut.high_data[8*(p-16) + 7] && dut.high_keep[p-16];
            if (stop) begin
                if (first_end < 0) begin
                    if (p <= offset + 9)
                        first_end = p;
                end else if (second_end < 0) begin
                    second_end = p;
                end
            end
        end
        checked++;
        if (dut.has_first !== (first_end >= 0))
            fail($sformatf("offset %0d: first end at %0d, has_first %b", offset, first_end,
                           dut.has_first));
        else if (first_end >= 0 && dut.first_next !== 4'(first_end + 1))
            fail($sformatf("offset %0d: first end at %0d, first_next %0d", offset, first_end,
                           dut.first_next));
        if (dut.has_second !== (second_end >= 0))
            fail($sformatf("offset %0d: ends at %0d and %0d, has_second %b", offset, first_end,
                           second_end, dut.has_second));
        else if (second_end >= 0 && dut.second_next !== 4'(second_end + 1))
            fail($sformatf("offset %0d: ends at %0d and %0d, second_next %0d", offset,
                           first_end, second_end, dut.second_next));
        if (second_end >= 0) begin
            pairs++;
            if (second_end >= 16)
                late++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        repeat (MAX_CYCLES) @(posedge clk);
        $display("FAIL tokenizer_pairs: no end after %0d cycles", MAX_CYCLES);
        $finish;
    end

    logic taken;

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
        next_beat();
        forever begin
            // The queue's fill is random, so that the tokenizer takes no,
            // one or two items in a cycle.
            queue_count = 3'($urandom % 5);
            #0.1;
            if (dut.low_valid)
                check_ends();
            taken = head_valid && head_take;
            @(negedge clk);
            if (taken)
                next_beat();
            if (!head_valid && !dut.low_valid && !dut.in_packet)
                break;
        end
        if (failures == 0 && checked > 20000 && late > 1000) begin
            $display("PASS tokenizer_pairs: %0d cycles checked, %0d with two ends, %0d of them past the low beat",
                     checked, pairs, late);
        end else begin
            $display("FAIL tokenizer_pairs: %0d mismatches in %0d cycles (%0d with two ends, %0d past the low beat)",
                     failures, checked, pairs, late);
        end
        $finish;
    end

endmodule
