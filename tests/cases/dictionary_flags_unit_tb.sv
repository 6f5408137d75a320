// ============================================================================
// dictionary_flags_unit_tb.sv  --  entry flags of one dictionary unit
// ============================================================================

`timescale 1ns / 1ps

module dictionary_flags_unit_tb;

    localparam int LANES          = 3;
    localparam int LANE_INDEX     = 0;
    localparam int BANKS          = 3;
    localparam int LOCAL_CHANNELS = (128 - LANE_INDEX + LANES - 1) / LANES;
    localparam int ENTRIES        = LOCAL_CHANNELS * 8;

    localparam logic [2:0] OPERATOR_NONE = 3'd0;
    localparam logic [2:0] OPERATOR_COPY = 3'd1;
    localparam logic [1:0] TYPE_U64      = 2'b10;

    localparam int MAX_CYCLES = 20000;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Unit with its three banks
    // ------------------------------------------------------------------------

    logic                   operation_valid           = 1'b0;
    logic                   operation_field           = 1'b0;
    logic                   operation_record          = 1'b0;
    logic                   operation_restart         = 1'b0;
    logic                   operation_poison          = 1'b0;
    logic [5:0]             operation_local           = '0;
    logic [2:0]             operation_slot            = '0;
    logic [6:0]             operation_row_base        = '0;
    logic [1:0]             operation_phase           = '0;
    logic [2:0]             operation_operator        = OPERATOR_NONE;
    logic [1:0]             operation_type            = TYPE_U64;
    logic                   operation_nullable        = 1'b0;
    logic                   operation_present         = 1'b1;
    logic [63:0]            operation_value           = '0;
    logic [3:0]             operation_length          = 4'd1;
    logic                   operation_sign            = 1'b0;
    logic [53:0]            operation_default         = '0;
    logic                   operation_record_null     = 1'b0;
    logic                   operation_record_additive = 1'b0;
    logic [15:0]            operation_tag             = '0;

    wire  [BANKS-1:0]       bank_read_enable;
    wire  [6:0]             bank_read_address;
    wire  [BANKS-1:0][63:0] bank_read_data;
    wire  [BANKS-1:0]       bank_write_enable;
    wire  [6:0]             bank_write_address;
    wire  [63:0]            bank_write_data;

    wire                    freeze;
    wire                    freeze_next;
    wire                    out_valid;
    wire  [63:0]            out_value;
    wire  [18:0]            out_user;
    logic                   out_credit = 1'b0;

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank
        wire bank_clock;

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_read_enable[b] || bank_write_enable[b]),
            .test_enable (1'b0),
            .gated_clk   (bank_clock)
        );

        sram_2p_128x64 u_bank (
            .clk           (bank_clock),
            .read_enable   (bank_read_enable[b]),
            .read_address  (bank_read_address),
            .read_data     (bank_read_data[b]),
            .write_enable  (bank_write_enable[b]),
            .write_address (bank_write_address),
            .write_data    (bank_write_data)
        );
    end

    dictionary_unit #(
        .LANES      (LANES),
        .LANE_INDEX (LANE_INDEX)
    ) dut (
        .clk                       (clk),
        .rst                       (rst),
        .scan_en                   (1'b0),
        .operation_valid           (operation_valid),
        .operation_field           (operation_field),
        .operation_record          (operation_record),
        .operation_restart         (operation_restart),
        .operation_poison          (operation_poison),
        .operation_local           (operation_local),
        .operation_slot            (operation_slot),
        .operation_row_base        (operation_row_base),
        .operation_phase           (operation_phase),
        .operation_operator        (operation_operator),
        .operation_type            (operation_type),
        .operation_nullable        (operation_nullable),
        .operation_present         (operation_present),
        .operation_value           (operation_value),
        .operation_length          (operation_length),
        .operation_sign            (operation_sign),
        .operation_default         (operation_default),
        .operation_record_null     (operation_record_null),
        .operation_record_additive (operation_record_additive),
        .operation_tag             (operation_tag),
        .bank_read_enable          (bank_read_enable),
        .bank_read_address         (bank_read_address),
        .bank_read_data            (bank_read_data),
        .bank_write_enable         (bank_write_enable),
        .bank_write_address        (bank_write_address),
        .bank_write_data           (bank_write_data),
        .freeze                    (freeze),
        .freeze_next               (freeze_next),
        .out_valid                 (out_valid),
        .out_value                 (out_value),
        .out_user                  (out_user),
        .out_credit                (out_credit)
    );

    // Every field sent returns its credit in the next cycle, so the unit
    // never holds.
    always @(posedge clk) begin
        out_credit <= !rst && (out_valid === 1'b1);
    end

    // ------------------------------------------------------------------------
    // Expected fields, in issue order
    // ------------------------------------------------------------------------

    typedef struct {
        logic [15:0] tag;
        logic [63:0] value;
        logic        poison;
        string       what;
        int          channel;
        int          slot;
    } expected_t;

    expected_t expected [$];

    int failures = 0;
    int checked  = 0;
    int issued   = 0;

    task automatic fail(input string text);
        failures++;
        if (failures <= 20) begin
            $display("FAIL dictionary_flags: %s", text);
        end
    endtask

    always @(negedge clk) begin : check_field
        expected_t field;

        if (!rst && out_valid !== 1'b0) begin
            if (out_valid !== 1'b1) begin
                fail($sformatf("out_valid is %b", out_valid));
            end else if (expected.size() == 0) begin
                fail($sformatf("field %h sent with none expected", out_user[15:0]));
            end else begin
                field = expected.pop_front();
                checked++;
                if (out_user[15:0] !== field.tag) begin
                    fail($sformatf("tag %h sent, expected %h", out_user[15:0], field.tag));
                end else if (out_value !== field.value || out_user[17] !== field.poison
                             || out_user[16] !== 1'b0) begin
                    fail($sformatf("channel %0d slot %0d %s: value %h poison %b null %b (expected %h poison %b)",
                                   field.channel, field.slot, field.what, out_value, out_user[17],
                                   out_user[16], field.value, field.poison));
                end
            end
        end
        if (!rst && freeze !== 1'b0) begin
            fail($sformatf("freeze is %b with every credit returned", freeze));
        end
    end

    // ------------------------------------------------------------------------
    // Operations, one a cycle from the falling edge
    // ------------------------------------------------------------------------

    // Entry placement of the template sequencer
    task automatic place(input int channel, input int slot);
        operation_local    = 6'(channel);
        operation_slot     = 3'(slot);
        operation_row_base = 7'((channel * 8) / BANKS);
        operation_phase    = 2'((channel * 8) % BANKS);
    endtask

    task automatic clear_operation;
        operation_valid           = 1'b0;
        operation_field           = 1'b0;
        operation_record          = 1'b0;
        operation_restart         = 1'b0;
        operation_poison          = 1'b0;
        operation_operator        = OPERATOR_NONE;
        operation_present         = 1'b1;
        operation_value           = '0;
        operation_record_null     = 1'b0;
        operation_record_additive = 1'b0;
        operation_tag             = '0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            clear_operation();
        end
    endtask

    // Absolute record, which leaves the entry known and unpoisoned
    task automatic record(input int channel, input int slot, input logic [63:0] value);
        @(negedge clk);
        clear_operation();
        place(channel, slot);
        operation_valid  = 1'b1;
        operation_record = 1'b1;
        operation_value  = value;
    endtask

    task automatic poison(input int channel, input int slot);
        @(negedge clk);
        clear_operation();
        place(channel, slot);
        operation_valid  = 1'b1;
        operation_poison = 1'b1;
    endtask

    // Copy of an absent field, which sends the entry's value and poison flag
    task automatic copy(input int channel, input int slot, input logic restart,
                        input logic [63:0] value, input logic poisoned, input string what);
        expected_t field;

        @(negedge clk);
        clear_operation();
        place(channel, slot);
        issued++;
        operation_valid    = 1'b1;
        operation_field    = 1'b1;
        operation_restart  = restart;
        operation_operator = OPERATOR_COPY;
        operation_present  = 1'b0;
        operation_tag      = 16'(issued);

        field.tag     = 16'(issued);
        field.value   = value;
        field.poison  = poisoned;
        field.what    = what;
        field.channel = channel;
        field.slot    = slot;
        expected.push_back(field);
    endtask

    function automatic logic [63:0] entry_value(input int round, input int channel, input int slot);
        return {16'hD1C7, 8'(round), 24'h5A_0F3C, 8'(channel), 8'(slot)};
    endfunction

    task automatic write_every_entry(input int round);
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            for (int s = 0; s < 8; s++) begin
                record(c, s, entry_value(round, c, s));
            end
        end
    endtask

    task automatic core_reset;
        idle(8);
        rst = 1'b1;
        idle(3);
        rst = 1'b0;
        idle(2);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        repeat (MAX_CYCLES) @(posedge clk);
        $display("FAIL dictionary_flags: no end after %0d cycles", MAX_CYCLES);
        $finish;
    end

    initial begin
        idle(4);
        rst = 1'b0;
        idle(2);

        // A reset leaves every entry restarted and poisoned, read as 0.
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            for (int s = 0; s < 8; s++) begin
                copy(c, s, 1'b0, 64'd0, 1'b1, "after the first reset");
            end
        end

        write_every_entry(1);
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            for (int s = 0; s < 8; s++) begin
                copy(c, s, 1'b0, entry_value(1, c, s), 1'b0, "after a record");
            end
        end

        // A core reset between packets must poison the recorded entries
        // again.
        core_reset();
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            for (int s = 0; s < 8; s++) begin
                copy(c, s, 1'b0, 64'd0, 1'b1, "after a core reset");
            end
        end

        // A poison operation marks its channel's 8 entries and keeps their
        // values. The idle cycles after it leave the operation's channel and
        // slot in the execute registers.
        write_every_entry(2);
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            if (c % 3 != 2) begin
                poison(c, c % 8);
                idle(2);
            end
        end
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            for (int s = 0; s < 8; s++) begin
                copy(c, s, 1'b0, entry_value(2, c, s), logic'(c % 3 != 2),
                     (c % 3 != 2) ? "after a poison operation" : "beside a poison operation");
            end
        end

        // A restart carried by the channel's first field reads that field
        // and the channel's other entries as 0.
        write_every_entry(3);
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            copy(c, 0, 1'b1, 64'd0, 1'b1, "with its restart");
        end
        for (int c = 0; c < LOCAL_CHANNELS; c++) begin
            for (int s = 1; s < 8; s++) begin
                copy(c, s, 1'b0, 64'd0, 1'b1, "after a restart");
            end
        end

        idle(16);
        if (expected.size() != 0) begin
            fail($sformatf("%0d fields not sent", expected.size()));
        end
        if (failures == 0 && checked == 5 * ENTRIES && issued == checked) begin
            $display("PASS dictionary_flags: %0d fields of %0d entries checked", checked, ENTRIES);
        end else begin
            $display("FAIL dictionary_flags: %0d checks failed, %0d of %0d fields checked", failures,
                     checked, 5 * ENTRIES);
        end
        $finish;
    end

endmodule
