// ============================================================================
// fast_decoder_tb.sv  --  self-checking testbench of the FAST decoder
// ============================================================================

`timescale 1ns / 1ps

module fast_decoder_tb;

    localparam int LANES       = 3;
    localparam int ING_DEPTH   = 4096;
    localparam int RSD_DEPTH   = 1024;
    localparam int APB_DEPTH   = 1024;
    localparam int CTL_DEPTH   = 1024;
    localparam int EXP_DEPTH   = 8192;
    localparam int SYNCS       = 1024;
    localparam int TAGS        = 4096;
    localparam int REPORTS     = 20;
    localparam int APB_TIMEOUT = 400;
    localparam int RETRIES     = 100;

    // ------------------------------------------------------------------------
    // Vector words
    // ------------------------------------------------------------------------

    localparam logic [3:0] ING_END     = 4'd0;
    localparam logic [3:0] ING_BEAT    = 4'd1;
    localparam logic [3:0] ING_IDLE    = 4'd2;
    localparam logic [3:0] ING_WAIT    = 4'd3;
    localparam logic [3:0] ING_POST    = 4'd4;
    localparam logic [3:0] ING_BARRIER = 4'd5;
    localparam logic [3:0] ING_GROUP   = 4'd6;

    localparam logic [3:0] RSD_END     = 4'd0;
    localparam logic [3:0] RSD_BEAT    = 4'd1;
    localparam logic [3:0] RSD_IDLE    = 4'd2;
    localparam logic [3:0] RSD_WAIT    = 4'd3;
    localparam logic [3:0] RSD_POST    = 4'd4;
    localparam logic [3:0] RSD_BARRIER = 4'd5;

    localparam logic [3:0] APB_END     = 4'd0;
    localparam logic [3:0] APB_WRITE   = 4'd1;
    localparam logic [3:0] APB_READ    = 4'd2;
    localparam logic [3:0] APB_IDLE    = 4'd3;
    localparam logic [3:0] APB_WAIT    = 4'd4;
    localparam logic [3:0] APB_POST    = 4'd5;
    localparam logic [3:0] APB_BARRIER = 4'd6;
    localparam logic [3:0] APB_POLL    = 4'd7;

    localparam logic [3:0] CTL_END           = 4'd0;
    localparam logic [3:0] CTL_IDLE          = 4'd1;
    localparam logic [3:0] CTL_WAIT          = 4'd2;
    localparam logic [3:0] CTL_POST          = 4'd3;
    localparam logic [3:0] CTL_BARRIER       = 4'd4;
    localparam logic [3:0] CTL_CORE_RESET    = 4'd5;
    localparam logic [3:0] CTL_APB_RESET     = 4'd6;
    localparam logic [3:0] CTL_EGRESS        = 4'd7;
    localparam logic [3:0] CTL_DRAIN         = 4'd8;
    localparam logic [3:0] CTL_FIELDS_ALL    = 4'd9;
    localparam logic [3:0] CTL_FIELDS_ANY    = 4'd10;
    localparam logic [3:0] CTL_MEASURE_START = 4'd11;
    localparam logic [3:0] CTL_MEASURE_STOP  = 4'd12;
    localparam logic [3:0] CTL_LATENCY       = 4'd13;
    localparam logic [3:0] CTL_APB_BUSY      = 4'd14;
    localparam logic [3:0] CTL_WATCHDOG      = 4'd15;

    localparam int EXPECT_ERROR  = 1;
    localparam int ERROR_ALLOWED = 2;
    localparam int RETRY         = 4;
    localparam int ABANDON       = 8;
    localparam int EITHER        = 16;

    localparam int EGRESS_HIGH   = 0;
    localparam int EGRESS_LOW    = 1;
    localparam int EGRESS_BURSTS = 2;

    localparam int EACH_LANE   = 1;
    localparam int PEAK_WINDOW = 2;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real period_ns;
    logic core_clk = 1'b0;
    logic apb_clk  = 1'b0;

    // apb_clk is offset so that no edge of it meets a core_clk edge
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
    // Design
    // ------------------------------------------------------------------------

    logic                core_rst_n = 1'b0;
    logic                apb_rst_n  = 1'b0;
    logic [127:0]        ing_tdata  = '0;
    logic [15:0]         ing_tkeep  = '0;
    logic [39:0]         ing_tuser  = '0;
    logic                ing_tlast  = 1'b0;
    logic                ing_tvalid = 1'b0;
    wire                 ing_tready;
    wire  [LANES-1:0]    ing_lane_ready;
    logic                apb_psel    = 1'b0;
    logic                apb_penable = 1'b0;
    logic                apb_pwrite  = 1'b0;
    logic [15:0]         apb_paddr   = '0;
    logic [31:0]         apb_pwdata  = '0;
    wire  [31:0]         apb_prdata;
    wire                 apb_pready;
    wire                 apb_pslverr;
    wire  [7:0]          scan_out;
    wire  [255:0]        egr_tdata;
    wire  [75:0]         egr_tuser;
    wire                 egr_tvalid;
    logic                egr_tready = 1'b1;
    logic                scan_mode  = 1'b0;
    logic [63:0]         rsd_tdata  = '0;
    logic [11:0]         rsd_tuser  = '0;
    logic                rsd_tlast  = 1'b0;
    logic                rsd_tvalid = 1'b0;
    wire                 rsd_tready;

    fast_decoder dut (
        .core_clk       (core_clk),
        .apb_clk        (apb_clk),
        .core_rst_n     (core_rst_n),
        .apb_rst_n      (apb_rst_n),
        .ing_tdata      (ing_tdata),
        .ing_tkeep      (ing_tkeep),
        .ing_tuser      (ing_tuser),
        .ing_tlast      (ing_tlast),
        .ing_tvalid     (ing_tvalid),
        .ing_tready     (ing_tready),
        .ing_lane_ready (ing_lane_ready),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (8'h00),
        .scan_out       (scan_out),
        .egr_tdata      (egr_tdata),
        .egr_tuser      (egr_tuser),
        .egr_tvalid     (egr_tvalid),
        .egr_tready     (egr_tready),
        .rsd_tdata      (rsd_tdata),
        .rsd_tuser      (rsd_tuser),
        .rsd_tlast      (rsd_tlast),
        .rsd_tvalid     (rsd_tvalid),
        .rsd_tready     (rsd_tready)
    );

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    string test_name;
    bit    show_latency = 1'b0;

    logic [191:0] ing_mem [ING_DEPTH];
    logic [87:0]  rsd_mem [RSD_DEPTH];
    logic [159:0] apb_mem [APB_DEPTH];
    logic [63:0]  ctl_mem [CTL_DEPTH];
    logic [111:0] exp_mem [EXP_DEPTH];

    int lane_list  [LANES][EXP_DEPTH];
    int lane_count [LANES];
    int lane_head  [LANES];
    int received   [LANES];

    bit      posted    [SYNCS];
    realtime posted_at [SYNCS];
    int      arrivals  [SYNCS];

    longint unsigned cycle = 0;
    longint unsigned accept_cycle [TAGS];
    int              failures = 0;
    int              epoch = 0;
    int              max_latency = 0;
    int              latency_samples = 0;
    longint unsigned watchdog_limit = 200000;

    int ing_at = 0;
    int rsd_at = 0;
    int apb_at = 0;
    int ctl_at = 0;

    bit ing_done = 1'b0;
    bit rsd_done = 1'b0;
    bit apb_done = 1'b0;

    int          egress_mode = EGRESS_HIGH;
    int          burst_low   = 1;
    int          burst_high  = 1;
    int          burst_left  = 0;
    logic [31:0] lfsr = 32'h1234_5678;

    longint unsigned measure_cycle = 0;
    int              measure_counts [LANES];

    bit              peak_open     = 1'b0;
    bit              peak_done     = 1'b0;
    realtime         peak_start_ns = 0.0;
    longint unsigned peak_cycles   = 0;
    int              peak_snapshots = 0;
    int              peak_records   = 0;
    bit              peak_header    = 1'b0;
    int              peak_pending   = 0;

    // ------------------------------------------------------------------------
    // Reports
    // ------------------------------------------------------------------------

    function automatic void fail(string text);
        failures++;
        if (failures <= REPORTS)
            $display("[%0d] mismatch: %s", cycle, text);
        else if (failures == REPORTS + 1)
            $display("[%0d] further mismatches are counted only", cycle);
    endfunction

    function automatic string describe(logic [18:0] user);
        return $sformatf("poison %0d null %0d channel %0d template %0d field %0d first %0d last %0d",
                         user[17], user[16], user[15:9], user[8:5], user[4:2], user[1], user[0]);
    endfunction

    function automatic string figure_name(int index);
        case (index)
            0:       return "fields_per_lane_cycle";
            1:       return "fields_per_lane_cycle_1400_whole";
            2:       return "fields_per_lane_cycle_1400_interleaved";
            3:       return "fields_per_lane_cycle_3field";
            4:       return "fields_per_lane_cycle_2field";
            5:       return "fields_per_lane_cycle_1field";
            6:       return "fields_per_lane_cycle_bursts";
            7:       return "fields_per_lane_cycle_mixed";
            8:       return "fields_per_lane_cycle_3field_items";
            default: return "fields_per_lane_cycle_unknown";
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Cycle count and watchdog
    // ------------------------------------------------------------------------

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_limit) begin
            $display("[%0d] watchdog: ingress at %0d, re-seed at %0d, APB at %0d, control at %0d",
                     cycle, ing_at, rsd_at, apb_at, ctl_at);
            for (int lane = 0; lane < LANES; lane++)
                $display("lane %0d: %0d of %0d fields", lane, lane_head[lane], lane_count[lane]);
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Egress ready
    // ------------------------------------------------------------------------

    function automatic int draw(int limit);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return 1 + int'(lfsr[15:0]) % (limit < 1 ? 1 : limit);
    endfunction

    // The control stream changes the mode at falling edges, so the mode is
    // taken at the rising edge before it is applied.
    int egress_mode_taken = EGRESS_HIGH;
    int burst_low_taken   = 1;
    int burst_high_taken  = 1;

    always @(posedge core_clk) begin
        egress_mode_taken <= egress_mode;
        burst_low_taken   <= burst_low;
        burst_high_taken  <= burst_high;
    end

    always @(negedge core_clk) begin
        case (egress_mode_taken)
            EGRESS_HIGH: egr_tready <= 1'b1;
            EGRESS_LOW:  egr_tready <= 1'b0;
            default: begin
                if (burst_left <= 1) begin
                    egr_tready <= ~egr_tready;
                    burst_left <= draw(egr_tready ? burst_low_taken : burst_high_taken);
                end else begin
                    burst_left <= burst_left - 1;
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Egress checker
    // ------------------------------------------------------------------------

    function automatic void check_field(int lane, logic [63:0] value, logic [18:0] user);
        logic [111:0] entry;
        int           tag;

        received[lane]++;
        if (lane_head[lane] >= lane_count[lane]) begin
            fail($sformatf("lane %0d sent an unexpected field, value %h, %s", lane, value,
                           describe(user)));
            return;
        end

        entry = exp_mem[lane_list[lane][lane_head[lane]]];
        if (value !== entry[63:0] || user !== entry[82:64])
            fail($sformatf("lane %0d field %0d: expected value %h, %s; seen value %h, %s",
                           lane, lane_head[lane], entry[63:0], describe(entry[82:64]),
                           value, describe(user)));

        tag = int'(entry[111:100]);
        if (entry[86] && tag != 0) begin
            if (int'(cycle - accept_cycle[tag]) > max_latency)
                max_latency = int'(cycle - accept_cycle[tag]);
            latency_samples++;
            if (show_latency)
                $display("latency %0d cycles: channel %0d, packet %0d", cycle - accept_cycle[tag],
                         user[15:9], tag);
        end
        lane_head[lane]++;
    endfunction

    logic          hold_pending = 1'b0;
    logic [255:0]  hold_data;
    logic [75:0]   hold_user;

    // Outputs are judged once the first core reset has acted
    bit reset_acted = 1'b0;

    always @(posedge core_clk) begin
        bit any;

        if (reset_acted && egr_tvalid === 1'b1 && egr_tready) begin
            any = 1'b0;
            for (int slot = 0; slot < 4; slot++) begin
                if (egr_tuser[19 * slot + 18] === 1'b1) begin
                    any = 1'b1;
                    if (slot >= LANES)
                        fail($sformatf("slot %0d is valid", slot));
                    else
                        check_field(slot, egr_tdata[64 * slot +: 64], egr_tuser[19 * slot +: 19]);
                end
            end
            if (!any)
                fail("egress beat without a valid slot");
        end

        // A stalled beat must stay as it is until taken
        if (hold_pending && core_rst_n && (egr_tvalid !== 1'b1 || egr_tdata !== hold_data ||
                                           egr_tuser !== hold_user))
            fail("egress beat changed while egr_tready was low");
        hold_pending = reset_acted && core_rst_n && egr_tvalid === 1'b1 && !egr_tready;
        hold_data    = egr_tdata;
        hold_user    = egr_tuser;
    end

    // ------------------------------------------------------------------------
    // Peak window
    // ------------------------------------------------------------------------

    // Every beat taken in the window must hold a field of every lane, and a
    // snapshot counts only when its header, records and last beat are all
    // taken inside the window.
    always @(posedge core_clk) begin
        if (peak_open) begin
            peak_cycles++;
            for (int lane = 0; lane < LANES; lane++)
                if (egr_tvalid !== 1'b1 || egr_tready !== 1'b1 || egr_tuser[19 * lane + 18] !== 1'b1)
                    fail($sformatf("peak window: lane %0d sent no field", lane));

            if (rsd_tvalid === 1'b1 && rsd_tready === 1'b1) begin
                if (rsd_tuser[0]) begin
                    peak_header  = 1'b1;
                    peak_pending = 0;
                end else if (peak_header) begin
                    peak_pending++;
                end
                if (rsd_tlast) begin
                    if (peak_header && peak_pending > 0) begin
                        peak_snapshots++;
                        peak_records += peak_pending;
                    end
                    peak_header = 1'b0;
                end
            end
        end
    end

    task automatic peak_window_start();
        if (peak_open || peak_done)
            fail("the peak window was opened twice");
        peak_open     = 1'b1;
        peak_start_ns = $realtime;
        peak_cycles   = 0;
        peak_header   = 1'b0;
    endtask

    task automatic peak_window_stop();
        if (!peak_open)
            fail("the peak window was closed without being opened");
        peak_open = 1'b0;
        peak_done = 1'b1;
        $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
        $display("FIGURE peak_end_ns %0.1f", $realtime);
        $display("peak window of %0d cycles, %0d snapshots with %0d records taken on re-seed",
                 peak_cycles, peak_snapshots, peak_records);
        if (peak_cycles == 0)
            fail("the peak window holds no cycle");
        if (peak_snapshots == 0)
            fail("no snapshot with records was taken on re-seed in the peak window");
    endtask

    function automatic bit drained(int step);
        for (int lane = 0; lane < LANES; lane++)
            if (lane_head[lane] < lane_count[lane] &&
                int'(exp_mem[lane_list[lane][lane_head[lane]]][99:90]) <= step)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void drop_discarded();
        logic [111:0] entry;
        for (int lane = 0; lane < LANES; lane++) begin
            while (lane_head[lane] < lane_count[lane]) begin
                entry = exp_mem[lane_list[lane][lane_head[lane]]];
                if (int'(entry[89:87]) >= epoch)
                    break;
                if (!entry[85])
                    fail($sformatf("lane %0d field %0d was never sent before the core reset, %s",
                                   lane, lane_head[lane], describe(entry[82:64])));
                lane_head[lane]++;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Reset windows
    // ------------------------------------------------------------------------

    // Ready and valid outputs are low from the second core_clk edge after the
    // pin falls to the second edge after it rises. In test mode the reset
    // acts at once, so the ready outputs are low at the first edge and every
    // output at the second, and nothing is held low after the pin rises.
    int core_low_edges  = 0;
    int core_high_edges = 100;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            if (core_low_edges >= 3)
                reset_acted = 1'b1;
        end else begin
            core_low_edges = 0;
            if (core_high_edges < 100)
                core_high_edges++;
        end

        if (scan_mode) begin
            if (!core_rst_n && core_low_edges >= 1 && (ing_tready !== 1'b0 || rsd_tready !== 1'b0))
                fail($sformatf("core reset in test mode: ing_tready %b rsd_tready %b at edge %0d",
                               ing_tready, rsd_tready, core_low_edges));
            if (!core_rst_n && core_low_edges >= 2 && (ing_lane_ready !== '0 || egr_tvalid !== 1'b0))
                fail($sformatf("core reset in test mode: ing_lane_ready %b egr_tvalid %b",
                               ing_lane_ready, egr_tvalid));
        end else if ((!core_rst_n && core_low_edges >= 3) || (core_rst_n && core_high_edges <= 2)) begin
            if (ing_tready !== 1'b0 || ing_lane_ready !== '0 || rsd_tready !== 1'b0 ||
                egr_tvalid !== 1'b0)
                fail($sformatf("core reset: ing_tready %b ing_lane_ready %b rsd_tready %b egr_tvalid %b",
                               ing_tready, ing_lane_ready, rsd_tready, egr_tvalid));
        end else if (core_high_edges > 2) begin
            if ($isunknown({ing_tready, ing_lane_ready, rsd_tready, egr_tvalid}))
                fail("a core control output is unknown");
            if (egr_tvalid === 1'b1 && $isunknown({egr_tuser[75], egr_tuser[56], egr_tuser[37],
                                                   egr_tuser[18]}))
                fail("an egress slot valid bit is unknown");
        end
    end

    always @(posedge apb_clk) begin
        if (apb_rst_n && $isunknown({apb_pready, apb_pslverr}) && apb_psel)
            fail("an APB response output is unknown");
    end

    // ------------------------------------------------------------------------
    // Common steps
    // ------------------------------------------------------------------------

    function automatic void post(int number);
        if (!posted[number])
            posted_at[number] = $realtime;
        posted[number] = 1'b1;
    endfunction

    task automatic arrive(int number);
        arrivals[number]++;
        wait (arrivals[number] == 4);
    endtask

    function automatic logic [15:0] keep_of(logic [4:0] count);
        return 16'((17'd1 << count) - 17'd1);
    endfunction

    // ------------------------------------------------------------------------
    // Ingress player
    // ------------------------------------------------------------------------

    int group_list  [LANES][ING_DEPTH];
    int group_count [LANES];
    int group_head  [LANES];

    task automatic ing_drive(logic [191:0] word);
        ing_tdata  = word[127:0];
        ing_tkeep  = keep_of(word[132:128]);
        ing_tuser  = word[172:133];
        ing_tlast  = word[173];
        ing_tvalid = 1'b1;
    endtask

    task automatic ing_quiet();
        ing_tvalid = 1'b0;
        ing_tlast  = 1'b0;
        ing_tkeep  = '0;
    endtask

    task automatic ing_handshake(logic [191:0] word);
        do
            @(posedge core_clk);
        while (ing_tready !== 1'b1);
        if (word[185:174] != 0)
            accept_cycle[word[185:174]] = cycle;
        @(negedge core_clk);
    endtask

    // Each cycle offers a beat of the next lane, in turn, whose ing_lane_ready is high
    task automatic ing_group(int first, int count);
        int lane;
        int chosen;
        int last_lane;
        int left;

        for (lane = 0; lane < LANES; lane++) begin
            group_count[lane] = 0;
            group_head[lane]  = 0;
        end
        for (int index = first; index < first + count; index++) begin
            lane = int'(ing_mem[index][171:165]) % LANES;
            group_list[lane][group_count[lane]] = index;
            group_count[lane]++;
        end

        left      = count;
        last_lane = LANES - 1;
        while (left > 0) begin
            chosen = -1;
            for (int turn = 1; turn <= LANES; turn++) begin
                lane = (last_lane + turn) % LANES;
                if (chosen < 0 && group_head[lane] < group_count[lane] && ing_lane_ready[lane] === 1'b1)
                    chosen = lane;
            end
            if (chosen < 0) begin
                ing_quiet();
                @(negedge core_clk);
            end else begin
                ing_drive(ing_mem[group_list[chosen][group_head[chosen]]]);
                ing_handshake(ing_mem[group_list[chosen][group_head[chosen]]]);
                group_head[chosen]++;
                left--;
                last_lane = chosen;
            end
        end
        ing_quiet();
    endtask

    task automatic ing_player();
        logic [191:0] word;
        bit           running;

        running = 1'b1;
        ing_at  = 0;
        while (running) begin
            word = ing_mem[ing_at];
            ing_at++;
            case (word[191:188])
                ING_BEAT: begin
                    ing_drive(word);
                    ing_handshake(word);
                end
                ING_IDLE: begin
                    ing_quiet();
                    repeat (int'(word[31:0])) @(negedge core_clk);
                end
                ING_WAIT: begin
                    ing_quiet();
                    wait (posted[word[9:0]]);
                end
                ING_POST:
                    post(int'(word[9:0]));
                ING_BARRIER: begin
                    ing_quiet();
                    arrive(int'(word[9:0]));
                end
                ING_GROUP: begin
                    ing_group(ing_at, int'(word[31:0]));
                    ing_at += int'(word[31:0]);
                end
                default:
                    running = 1'b0;
            endcase
        end
        ing_quiet();
        ing_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Re-seed player
    // ------------------------------------------------------------------------

    task automatic rsd_quiet();
        rsd_tvalid = 1'b0;
        rsd_tlast  = 1'b0;
    endtask

    task automatic rsd_player();
        logic [87:0] word;
        bit          running;

        running = 1'b1;
        rsd_at  = 0;
        while (running) begin
            word = rsd_mem[rsd_at];
            rsd_at++;
            case (word[87:84])
                RSD_BEAT: begin
                    rsd_tdata  = word[63:0];
                    rsd_tuser  = word[75:64];
                    rsd_tlast  = word[76];
                    rsd_tvalid = 1'b1;
                    do
                        @(posedge core_clk);
                    while (rsd_tready !== 1'b1);
                    @(negedge core_clk);
                end
                RSD_IDLE: begin
                    rsd_quiet();
                    repeat (int'(word[31:0])) @(negedge core_clk);
                end
                RSD_WAIT: begin
                    rsd_quiet();
                    wait (posted[word[9:0]]);
                end
                RSD_POST:
                    post(int'(word[9:0]));
                RSD_BARRIER: begin
                    rsd_quiet();
                    arrive(int'(word[9:0]));
                end
                default:
                    running = 1'b0;
            endcase
        end
        rsd_quiet();
        rsd_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // APB player
    // ------------------------------------------------------------------------

    task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error,
                                output bit abandoned);
        int waited;

        waited      = 0;
        abandoned   = 1'b0;
        error       = 1'b0;
        read_data   = '0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = write;
        apb_paddr   = addr;
        apb_pwdata  = data;
        @(posedge apb_clk);
        @(negedge apb_clk);
        apb_penable = 1'b1;
        forever begin
            @(posedge apb_clk);
            if (!apb_rst_n) begin
                abandoned = 1'b1;
                break;
            end
            if (apb_pready === 1'b1) begin
                read_data = apb_prdata;
                error     = apb_pslverr;
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                fail($sformatf("APB access to %h never ended", addr));
                break;
            end
        end
        @(negedge apb_clk);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_access(input bit write, input logic [159:0] word);
        logic [15:0] addr;
        logic [31:0] data;
        logic [31:0] mask;
        logic [31:0] alt;
        int          flags;
        logic [31:0] read_data;
        logic        error;
        bit          abandoned;
        int          tries;
        string       kind;

        addr  = word[15:0];
        data  = word[63:32];
        mask  = word[95:64];
        alt   = word[127:96];
        flags = int'(word[151:144]);
        tries = 0;
        kind  = write ? "write" : "read";
        forever begin
            apb_transfer(write, addr, data, read_data, error, abandoned);
            tries++;
            if (abandoned || error !== 1'b1 || (flags & RETRY) == 0 || tries >= RETRIES)
                break;
        end

        if (abandoned) begin
            if ((flags & ABANDON) == 0)
                fail($sformatf("APB %s of %h was cut by the APB reset", kind, addr));
        end else if (error === 1'b1) begin
            if ((flags & (EXPECT_ERROR | ERROR_ALLOWED)) == 0)
                fail($sformatf("APB %s of %h ended with pslverr after %0d tries", kind, addr, tries));
            else if (!write && read_data !== '0)
                fail($sformatf("APB read of %h ended with pslverr and returned %h", addr, read_data));
        end else begin
            if (error !== 1'b0)
                fail($sformatf("APB %s of %h: pslverr is %b", kind, addr, error));
            if ((flags & EXPECT_ERROR) != 0)
                fail($sformatf("APB %s of %h should have ended with pslverr", kind, addr));
            else if (!write && (read_data & mask) !== (data & mask) &&
                     !((flags & EITHER) != 0 && read_data === alt))
                fail($sformatf("APB read of %h: expected %h%s, seen %h", addr, data & mask,
                               (flags & EITHER) != 0 ? $sformatf(" or %h", alt) : "", read_data));
        end
    endtask

    task automatic apb_poll(input logic [159:0] word);
        logic [15:0] addr;
        logic [31:0] data;
        logic [31:0] mask;
        int          tries;
        logic [31:0] read_data;
        logic        error;
        bit          abandoned;

        addr  = word[15:0];
        data  = word[63:32];
        mask  = word[95:64];
        tries = int'(word[143:128]);
        for (int attempt = 0; attempt < tries; attempt++) begin
            apb_transfer(1'b0, addr, 32'h0, read_data, error, abandoned);
            if (error === 1'b0 && (read_data & mask) === (data & mask))
                return;
        end
        fail($sformatf("APB register %h never read %h, last %h (pslverr %b)", addr, data & mask,
                       read_data, error));
    endtask

    task automatic apb_player();
        logic [159:0] word;
        bit           running;

        running = 1'b1;
        apb_at  = 0;
        while (running) begin
            word = apb_mem[apb_at];
            apb_at++;
            case (word[159:156])
                APB_WRITE:   apb_access(1'b1, word);
                APB_READ:    apb_access(1'b0, word);
                APB_POLL:    apb_poll(word);
                APB_IDLE:    repeat (int'(word[63:32])) @(negedge apb_clk);
                APB_WAIT:    wait (posted[word[41:32]]);
                APB_POST:    post(int'(word[41:32]));
                APB_BARRIER: arrive(int'(word[41:32]));
                default:     running = 1'b0;
            endcase
        end
        apb_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Control player
    // ------------------------------------------------------------------------

    // In test mode the pin moves a quarter cycle after a falling edge, and the
    // ready outputs are judged an eighth of a cycle later, before any edge.
    task automatic ready_at_once(bit level, string when);
        #(period_ns / 8.0);
        if (ing_tready !== level || rsd_tready !== level)
            fail($sformatf("test mode, %s: ing_tready %b rsd_tready %b", when, ing_tready,
                           rsd_tready));
    endtask

    task automatic core_reset_pulse(int hold, int at_assert, int at_release, bit test);
        if (test) begin
            @(negedge core_clk);
            scan_mode = 1'b1;
            repeat (4) @(negedge core_clk);
            #(period_ns / 4.0);
            ready_at_once(1'b1, "before the pulse");
        end
        core_rst_n = 1'b0;
        if (at_assert != 0)
            post(at_assert);
        if (test)
            ready_at_once(1'b0, "as the pin falls");
        repeat (3) @(posedge core_clk);
        epoch++;
        drop_discarded();
        repeat (hold) @(negedge apb_clk);
        if (test) begin
            @(negedge core_clk);
            #(period_ns / 4.0);
        end
        core_rst_n = 1'b1;
        if (at_release != 0)
            post(at_release);
        if (test) begin
            ready_at_once(1'b1, "as the pin rises");
            repeat (4) @(negedge core_clk);
            scan_mode = 1'b0;
        end
    endtask

    task automatic apb_reset_pulse(int hold, int at_assert, int at_release);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        if (at_assert != 0)
            post(at_assert);
        repeat (hold) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        if (at_release != 0)
            post(at_release);
    endtask

    // With each_lane set, the minimum holds for every lane's own rate too.
    task automatic measure_stop(int figure, int minimum, bit each_lane);
        longint unsigned fields;
        real             rate;
        real             lane_rate;

        fields = 0;
        for (int lane = 0; lane < LANES; lane++)
            fields += longint'(received[lane] - measure_counts[lane]);
        rate = real'(fields) / (real'(LANES) * real'(cycle - measure_cycle));
        $display("FIGURE %s %0.4f", figure_name(figure), rate);
        $display("window of %0d cycles, %0d fields", cycle - measure_cycle, fields);
        if (minimum > 0 && rate * 1000.0 < real'(minimum))
            fail($sformatf("%s is %0.4f, below %0.3f", figure_name(figure), rate,
                           real'(minimum) / 1000.0));
        if (each_lane) begin
            for (int lane = 0; lane < LANES; lane++) begin
                lane_rate = real'(received[lane] - measure_counts[lane]) /
                            real'(cycle - measure_cycle);
                $display("lane %0d: %0.4f fields a cycle", lane, lane_rate);
                if (lane_rate * 1000.0 < real'(minimum))
                    fail($sformatf("%s of lane %0d is %0.4f, below %0.3f", figure_name(figure),
                                   lane, lane_rate, real'(minimum) / 1000.0));
            end
        end
    endtask

    task automatic ctl_player();
        logic [63:0] word;
        int          arg;
        int          arg2;
        int          arg3;
        bit          running;
        bit          reached;
        realtime     now;

        running = 1'b1;
        ctl_at  = 0;
        while (running) begin
            word = ctl_mem[ctl_at];
            ctl_at++;
            arg  = int'(word[31:0]);
            arg2 = int'(word[47:32]);
            arg3 = int'(word[59:48]);
            case (word[63:60])
                CTL_IDLE:       repeat (arg) @(negedge core_clk);
                CTL_WAIT: begin
                    if (arg2 == 0) begin
                        wait (posted[arg]);
                    end else begin
                        // Judged at the next edge, so that a post in this
                        // time step counts whatever order the streams run in
                        now = $realtime;
                        @(posedge core_clk);
                        if (posted[arg] && posted_at[arg] <= now)
                            fail($sformatf("sync %0d was posted too early", arg));
                        @(negedge core_clk);
                    end
                end
                CTL_POST:       post(arg);
                CTL_BARRIER:    arrive(arg);
                CTL_CORE_RESET: core_reset_pulse(int'(word[30:0]), arg2, arg3, word[31]);
                CTL_APB_RESET:  apb_reset_pulse(arg, arg2, arg3);
                CTL_EGRESS: begin
                    egress_mode = arg;
                    burst_low   = arg2;
                    burst_high  = arg3;
                end
                CTL_DRAIN: begin
                    while (!drained(arg))
                        @(negedge core_clk);
                end
                CTL_FIELDS_ALL: begin
                    do begin
                        reached = 1'b1;
                        for (int lane = 0; lane < LANES; lane++)
                            if (received[lane] < arg)
                                reached = 1'b0;
                        if (!reached)
                            @(negedge core_clk);
                    end while (!reached);
                end
                CTL_FIELDS_ANY: begin
                    do begin
                        reached = 1'b0;
                        for (int lane = 0; lane < LANES; lane++)
                            if (received[lane] >= arg)
                                reached = 1'b1;
                        if (!reached)
                            @(negedge core_clk);
                    end while (!reached);
                end
                CTL_MEASURE_START: begin
                    if ((arg3 & PEAK_WINDOW) != 0) begin
                        peak_window_start();
                    end else begin
                        measure_cycle = cycle;
                        for (int lane = 0; lane < LANES; lane++)
                            measure_counts[lane] = received[lane];
                    end
                end
                CTL_MEASURE_STOP: begin
                    if ((arg3 & PEAK_WINDOW) != 0)
                        peak_window_stop();
                    else
                        measure_stop(arg, arg2, (arg3 & EACH_LANE) != 0);
                end
                CTL_LATENCY: begin
                    $display("FIGURE latency_cycles %0d", max_latency);
                    if (latency_samples == 0)
                        fail("no latency was measured");
                    else if (max_latency > arg)
                        fail($sformatf("latency of %0d cycles, above %0d", max_latency, arg));
                end
                CTL_APB_BUSY: begin
                    while (!(apb_psel && apb_penable))
                        @(negedge core_clk);
                    repeat (arg) @(negedge core_clk);
                end
                CTL_WATCHDOG:
                    watchdog_limit = cycle + longint'(arg);
                default:
                    running = 1'b0;
            endcase
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    // Players finished
    int   players_done  = 0;

    initial begin
        int lane;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "peak_workload";
        $display("run %s", test_name);
        show_latency = test_name == "latency";
        $readmemh({"tb/vectors/", test_name, ".ing"}, ing_mem);
        $readmemh({"tb/vectors/", test_name, ".rsd"}, rsd_mem);
        $readmemh({"tb/vectors/", test_name, ".apb"}, apb_mem);
        $readmemh({"tb/vectors/", test_name, ".ctl"}, ctl_mem);
        $readmemh({"tb/vectors/", test_name, ".exp"}, exp_mem);

        for (lane = 0; lane < LANES; lane++) begin
            lane_count[lane]     = 0;
            lane_head[lane]      = 0;
            received[lane]       = 0;
            measure_counts[lane] = 0;
        end
        for (int number = 0; number < SYNCS; number++) begin
            posted[number]    = 1'b0;
            posted_at[number] = 0.0;
            arrivals[number]  = 0;
        end
        for (int tag = 0; tag < TAGS; tag++)
            accept_cycle[tag] = 0;
        for (int index = 0; index < EXP_DEPTH; index++) begin
            if (exp_mem[index][82] !== 1'b1)
                break;
            lane = int'(exp_mem[index][84:83]);
            lane_list[lane][lane_count[lane]] = index;
            lane_count[lane]++;
        end

        // Both resets at once, before any traffic
        repeat (8) @(negedge apb_clk);
        core_rst_n = 1'b1;
        apb_rst_n  = 1'b1;
        @(negedge core_clk);

        // join_none and a count, because one simulator loses a plain join
        // when its output is split into many functions
        fork
            begin
                ing_player();
                players_done++;
            end
            begin
                rsd_player();
                players_done++;
            end
            begin
                apb_player();
                players_done++;
            end
            begin
                ctl_player();
                players_done++;
            end
        join_none
        wait (players_done == 4);

        while (!drained(1 << 20))
            @(negedge core_clk);
        repeat (100) @(negedge core_clk);

        for (lane = 0; lane < LANES; lane++)
            $display("lane %0d: %0d fields checked", lane, lane_head[lane]);
        if (peak_open)
            fail("the peak window was never closed");
        $display("FIGURE cycles %0d", cycle);
        if (failures == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d mismatches", failures);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
