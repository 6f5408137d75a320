// ============================================================================
// poison_count_wrap_tb.sv  --  POISON_COUNT wraps past 0xFFFF_FFFF (unit test)
// ============================================================================
//
// This unit test presets POISON_COUNT near 0xFFFF_FFFF by a hierarchical
// write, because counting to the wrap through the block would take four
// billion fields. It runs outside sign-off.

`timescale 1ns / 1ps

module poison_count_wrap_tb;

    localparam logic [15:0] POISON_COUNT = 16'h0028;
    localparam logic [15:0] FIELD_COUNT  = 16'h0024;
    localparam logic [15:0] UNMAPPED     = 16'h002C;
    localparam logic [31:0] PRESET       = 32'hFFFF_FFF6;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit, with the template store and the sequence table idle
    // ------------------------------------------------------------------------

    logic        apb_request    = 1'b0;
    logic [15:0] apb_address    = '0;
    logic        apb_write      = 1'b0;
    logic [31:0] apb_write_data = '0;
    wire         apb_acknowledge;
    wire  [31:0] apb_read_data;
    wire         apb_error;
    logic [2:0]  poison_event   = 3'd0;

    wire         tpl_write;
    wire         tpl_read;
    wire  [6:0]  tpl_address;
    wire  [63:0] tpl_write_data;
    wire         gt_request;
    wire         gt_write;
    wire  [6:0]  gt_channel;
    wire  [1:0]  gt_word;
    wire  [31:0] gt_write_data;

    control_registers #(
        .LANES (3)
    ) dut (
        .clk                     (clk),
        .rst                     (rst),
        .apb_request             (apb_request),
        .apb_address             (apb_address),
        .apb_write               (apb_write),
        .apb_write_data          (apb_write_data),
        .apb_acknowledge         (apb_acknowledge),
        .apb_read_data           (apb_read_data),
        .apb_error               (apb_error),
        .tpl_write               (tpl_write),
        .tpl_read                (tpl_read),
        .tpl_address             (tpl_address),
        .tpl_write_data          (tpl_write_data),
        .tpl_read_done           (1'b0),
        .tpl_read_data           (64'h0),
        .gt_request              (gt_request),
        .gt_write                (gt_write),
        .gt_channel              (gt_channel),
        .gt_word                 (gt_word),
        .gt_write_data           (gt_write_data),
        .gt_done                 (1'b0),
        .gt_read_data            (32'h0),
        .event_gap               (1'b0),
        .event_duplicate         (1'b0),
        .event_snapshot_accepted (1'b0),
        .event_snapshot_rejected (1'b0),
        .event_decode_error      (1'b0),
        .event_field_count       (3'd0),
        .event_poison_count      (poison_event)
    );

    // ------------------------------------------------------------------------
    // Access port: the four-phase handshake of the APB bridge
    // ------------------------------------------------------------------------

    int failures = 0;
    int reads    = 0;

    task automatic access(input logic [15:0] addr, output logic [31:0] data, output logic error);
        int waited;

        @(negedge clk);
        apb_address = addr;
        apb_write   = 1'b0;
        apb_request = 1'b1;
        waited      = 0;
        while (apb_acknowledge !== 1'b1 && waited < 100) begin
            @(negedge clk);
            waited++;
        end
        data  = apb_read_data;
        error = apb_error;
        if (apb_acknowledge !== 1'b1) begin
            failures++;
            $display("no acknowledge for %h", addr);
        end
        apb_request = 1'b0;
        waited      = 0;
        while (apb_acknowledge !== 1'b0 && waited < 100) begin
            @(negedge clk);
            waited++;
        end
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        logic        error;

        access(addr, data, error);
        reads++;
        if (error !== 1'b0 || data !== expected) begin
            failures++;
            $display("FAIL poison_count_wrap: %s read %h (error %b), expected %h", what, data, error,
                     expected);
        end else begin
            $display("%s: %h", what, data);
        end
    endtask

    // Events of 0 to 3 fields, one a cycle, each added to the running sum
    logic [31:0] sum;

    task automatic count(input int events [$]);
        foreach (events[index]) begin
            @(negedge clk);
            poison_event = 3'(events[index]);
            sum          = sum + 32'(events[index]);
        end
        @(negedge clk);
        poison_event = 3'd0;
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic        error;

        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);
        expect_read(POISON_COUNT, 32'h0, "after reset");

        // PRESET: the counter register is written directly, between clock
        // edges and with no event pending, so that the wrap is near.
        @(negedge clk);
        dut.poison_count = PRESET;
        sum = PRESET;
        @(negedge clk);
        expect_read(POISON_COUNT, sum, "preset");

        count('{3, 0, 2, 1});
        expect_read(POISON_COUNT, sum, "before the wrap");
        count('{0, 0, 1, 2});
        expect_read(POISON_COUNT, sum, "at 0xFFFF_FFFF");
        count('{1});
        expect_read(POISON_COUNT, sum, "wrapped by 1");

        // Across the wrap inside one run of events, 3 at a time
        @(negedge clk);
        dut.poison_count = PRESET;
        sum = PRESET;
        count('{3, 3, 3, 3, 0, 2, 3, 1});
        expect_read(POISON_COUNT, sum, "wrapped by a run of events");
        expect_read(POISON_COUNT + 16'h2, sum, "byte address inside POISON_COUNT");
        expect_read(FIELD_COUNT, 32'h0, "FIELD_COUNT");

        access(UNMAPPED, data, error);
        if (error !== 1'b1 || data !== 32'h0) begin
            failures++;
            $display("FAIL poison_count_wrap: %h read %h (error %b), expected an error", UNMAPPED,
                     data, error);
        end

        if (sum > PRESET || reads != 8)
            $display("FAIL poison_count_wrap: the events did not cross the wrap (sum %h, %0d reads)",
                     sum, reads);
        else if (failures == 0)
            $display("PASS poison_count_wrap: %0d reads across the wrap from %h, last %h", reads,
                     PRESET, sum);
        else
            $display("FAIL poison_count_wrap: %0d checks failed", failures);
        $finish;
    end

endmodule
