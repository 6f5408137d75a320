// ============================================================================
// dictionary_unit.sv  --  dictionary read, execute, forwarding and output
// ============================================================================

module dictionary_unit #(
  parameter  int LANES      = 3,
  parameter  int LANE_INDEX = 0,
  localparam int BANKS      = (LANES == 4) ? 2 : 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   operation_valid,
  input  logic                   operation_field,
  input  logic                   operation_record,
  input  logic                   operation_restart,
  input  logic                   operation_poison,
  input  logic [5:0]             operation_local,
  input  logic [2:0]             operation_slot,
  input  logic [6:0]             operation_row_base,
  input  logic [1:0]             operation_phase,
  input  logic [2:0]             operation_operator,
  input  logic [1:0]             operation_type,
  input  logic                   operation_nullable,
  input  logic                   operation_present,
  input  logic [63:0]            operation_value,
  input  logic [3:0]             operation_length,
  input  logic                   operation_sign,
  input  logic [53:0]            operation_default,
  input  logic                   operation_record_null,
  input  logic                   operation_record_additive,
  input  logic [15:0]            operation_tag,

  output logic [BANKS-1:0]       bank_read_enable,
  output logic [6:0]             bank_read_address,
  input  logic [BANKS-1:0][63:0] bank_read_data,
  output logic [BANKS-1:0]       bank_write_enable,
  output logic [6:0]             bank_write_address,
  output logic [63:0]            bank_write_data,

  output logic                   freeze,
  output logic                   freeze_next,

  output logic                   out_valid,
  output logic [63:0]            out_value,
  output logic [18:0]            out_user,
  input  logic                   out_credit
);

  localparam int LOCAL_CHANNELS = (128 - LANE_INDEX + LANES - 1) / LANES;
  localparam int BANK_BITS      = 2;

  localparam logic [2:0] OPERATOR_DELTA = 3'd4;

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  // Execute stage
  logic                 execute_valid;
  logic                 execute_field;
  logic                 execute_record;
  logic                 execute_writes;
  logic [5:0]           execute_local;
  logic [2:0]           execute_slot;
  logic [BANK_BITS-1:0] execute_bank;
  logic [6:0]           execute_row;
  logic                 execute_uses_previous;
  logic                 execute_delta;
  logic                 execute_delta_null;
  logic [63:0]          execute_own_value;
  logic                 execute_own_null;
  logic [63:0]          execute_addend;
  logic [1:0]           execute_type;
  logic                 execute_additive;
  logic                 execute_record_null;
  logic [15:0]          execute_tag;
  logic                 execute_poison;
  logic                 execute_null;
  logic                 execute_restarted;
  logic                 execute_from_result;
  logic                 execute_from_older;
  logic                 execute_flags_from_result;
  logic                 execute_previous_zero;

  // Result register, which is also the output register
  logic                 result_valid;
  logic                 result_writes;
  logic [5:0]           result_local;
  logic [2:0]           result_slot;
  logic [BANK_BITS-1:0] result_bank;
  logic [6:0]           result_row;
  logic [63:0]          result_value;
  logic                 result_poison;
  logic                 result_null;
  logic                 result_restarted;
  logic [15:0]          result_tag;

  // Value written one cycle before the result
  logic [63:0]          older_value;

  logic held;
  logic advance;

  assign advance = !held;
  assign freeze  = held;

  // ---------------------------------------------------------------------------
  // Read stage: item decode
  // ---------------------------------------------------------------------------

  logic        uses_previous;
  logic        delta_null;
  logic [63:0] field_own_value;
  logic        field_own_null;
  logic [63:0] field_addend;
  logic [63:0] record_value;

  field_extractor u_field_extractor (
    .operator_code (operation_operator),
    .field_type    (operation_type),
    .nullable      (operation_nullable),
    .present       (operation_present),
    .raw           (operation_value),
    .length        (operation_length),
    .sign          (operation_sign),
    .default_value (operation_default),
    .uses_previous (uses_previous),
    .delta_null    (delta_null),
    .own_value     (field_own_value),
    .own_null      (field_own_null),
    .addend        (field_addend)
  );

  assign record_value = operation_record_null ? 64'd0 : operation_value;

  // ---------------------------------------------------------------------------
  // Read stage: entry placement and bank read
  // ---------------------------------------------------------------------------

  logic [3:0]           place;
  logic [BANK_BITS-1:0] read_bank;
  logic [6:0]           read_row;
  logic                 reads;
  logic                 writes;

  assign place     = {2'd0, operation_phase} + {1'b0, operation_slot};
  assign read_bank = BANK_BITS'(place % 4'(BANKS));
  assign read_row  = operation_row_base + 7'(place / 4'(BANKS));

  assign reads  = (operation_field && uses_previous && !delta_null) || (operation_record && operation_record_additive);
  assign writes = (operation_field && !delta_null) || operation_record;

  for (genvar b = 0; b < BANKS; b++) begin : gen_read
    assign bank_read_enable[b] = advance && operation_valid && reads && (read_bank == BANK_BITS'(b));
  end

  assign bank_read_address = read_row;

  // ---------------------------------------------------------------------------
  // Read stage: forwarding selects
  // ---------------------------------------------------------------------------

  // The result register's operation writes its entry at the edge that
  // captures this read, and the macro then returns the old word. The
  // executing operation writes one cycle later. Both are forwarded in
  // execute, from the older and the result register.
  logic match_execute;
  logic match_result;

  assign match_execute = execute_valid && execute_writes && (execute_local == operation_local) && (execute_slot == operation_slot);
  assign match_result  = result_valid && result_writes && (result_local == operation_local) && (result_slot == operation_slot);

  // ---------------------------------------------------------------------------
  // Entry flags
  // ---------------------------------------------------------------------------

  // Flags change at the end of execute, so a read stage reading them in the
  // same cycle takes the executing operation's flags from the result
  // register. A restart or poison takes effect as its operation enters
  // execute, after the write of the operation ahead of it.
  logic [LOCAL_CHANNELS*8-1:0] flag_poison;
  logic [LOCAL_CHANNELS*8-1:0] flag_null;
  logic [LOCAL_CHANNELS*8-1:0] flag_restarted;

  logic read_poison;
  logic read_null;
  logic read_restarted;

  always_comb begin
    read_poison    = 1'b0;
    read_null      = 1'b0;
    read_restarted = 1'b0;
    for (int c = 0; c < LOCAL_CHANNELS; c++) begin
      for (int s = 0; s < 8; s++) begin
        if ((operation_local == 6'(c)) && (operation_slot == 3'(s))) begin
          read_poison    = read_poison | flag_poison[8*c+s];
          read_null      = read_null | flag_null[8*c+s];
          read_restarted = read_restarted | flag_restarted[8*c+s];
        end
      end
    end
  end

  logic        flags_poison_in;
  logic        flags_null_in;
  logic        flags_restarted_in;
  logic        result_poison_next;
  logic        result_null_next;
  logic        result_restarted_next;

  for (genvar c = 0; c < LOCAL_CHANNELS; c++) begin : gen_flags
    logic       restart_hit;
    logic       poison_hit;
    logic       write_hit;
    logic       flag_clock;
    logic [7:0] poison;
    logic [7:0] null_value;
    logic [7:0] restarted;

    assign restart_hit = advance && operation_valid && operation_restart && (operation_local == 6'(c));
    assign poison_hit  = advance && operation_valid && operation_poison && (operation_local == 6'(c));
    assign write_hit   = advance && execute_valid && execute_writes && (execute_local == 6'(c));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst || restart_hit || poison_hit || write_hit),
      .test_enable (scan_en),
      .gated_clk   (flag_clock)
    );

    always_ff @(posedge flag_clock) begin
      for (int s = 0; s < 8; s++) begin
        if (rst || restart_hit) begin
          poison[s]     <= 1'b1;
          null_value[s] <= 1'b0;
          restarted[s]  <= 1'b1;
        end else if (write_hit && (execute_slot == 3'(s))) begin
          poison[s]     <= result_poison_next || poison_hit;
          null_value[s] <= result_null_next;
          restarted[s]  <= result_restarted_next;
        end else if (poison_hit) begin
          poison[s]     <= 1'b1;
        end
      end
    end

    assign flag_poison[8*c +: 8]    = poison;
    assign flag_null[8*c +: 8]      = null_value;
    assign flag_restarted[8*c +: 8] = restarted;
  end

  // The executing operation's flags are known early in its cycle, so the
  // zero select of the previous value is registered here rather than built
  // from forwarded flags in front of the adder.
  logic previous_zero;

  always_comb begin
    if (operation_restart) begin
      previous_zero = 1'b1;
    end else if (match_execute) begin
      previous_zero = result_restarted_next || result_null_next;
    end else begin
      previous_zero = read_restarted || read_null;
    end
  end

  // ---------------------------------------------------------------------------
  // Execute stage registers
  // ---------------------------------------------------------------------------

  logic execute_clock;

  clock_gate u_execute_clock_gate (
    .clk         (clk),
    .enable      (advance && operation_valid),
    .test_enable (scan_en),
    .gated_clk   (execute_clock)
  );

  always_ff @(posedge execute_clock) begin
    execute_field             <= operation_field;
    execute_record            <= operation_record;
    execute_writes            <= writes;
    execute_local             <= operation_local;
    execute_slot              <= operation_slot;
    execute_bank              <= read_bank;
    execute_row               <= read_row;
    execute_uses_previous     <= uses_previous;
    execute_delta             <= (operation_operator == OPERATOR_DELTA);
    execute_delta_null        <= delta_null;
    execute_own_value         <= operation_record ? record_value : field_own_value;
    execute_own_null          <= field_own_null;
    execute_addend            <= operation_record ? record_value : field_addend;
    execute_type              <= operation_type;
    execute_additive          <= operation_record_additive;
    execute_record_null       <= operation_record_null;
    execute_tag               <= operation_tag;
    execute_poison            <= operation_restart || read_poison;
    execute_null              <= !operation_restart && read_null;
    execute_restarted         <= operation_restart || read_restarted;
    execute_from_result       <= match_execute;
    execute_from_older        <= match_result && !match_execute;
    execute_flags_from_result <= match_execute && !operation_restart;
    execute_previous_zero     <= previous_zero;
  end

  // ---------------------------------------------------------------------------
  // Execute: previous value
  // ---------------------------------------------------------------------------

  logic [63:0] previous_raw;
  logic [63:0] previous;
  logic [63:0] sum;
  logic [63:0] reduced_sum;

  assign flags_poison_in    = execute_flags_from_result ? result_poison : execute_poison;
  assign flags_null_in      = execute_flags_from_result ? result_null : execute_null;
  assign flags_restarted_in = execute_flags_from_result ? result_restarted : execute_restarted;

  always_comb begin
    if (execute_from_result) begin
      previous_raw = result_value;
    end else if (execute_from_older) begin
      previous_raw = older_value;
    end else begin
      previous_raw = bank_read_data[0];
      for (int b = 1; b < BANKS; b++) begin
        if (execute_bank == BANK_BITS'(b)) begin
          previous_raw = bank_read_data[b];
        end
      end
    end
  end

  // A restarted entry reads as 0, and a null entry adds as 0.
  assign previous = execute_previous_zero ? 64'd0 : previous_raw;
  assign sum      = previous + execute_addend;

  always_comb begin
    if (!execute_type[1]) begin
      reduced_sum = {{32{execute_type[0] && sum[31]}}, sum[31:0]};
    end else begin
      reduced_sum = sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Execute: result
  // ---------------------------------------------------------------------------

  logic [63:0] result_value_next;
  logic        record_absolute;
  logic        record_adds;

  assign record_absolute = !execute_additive || (flags_poison_in && flags_restarted_in);
  assign record_adds     = execute_additive && flags_poison_in && !flags_restarted_in;

  always_comb begin
    result_value_next     = execute_own_value;
    result_null_next      = execute_own_null;
    result_poison_next    = 1'b0;
    result_restarted_next = 1'b0;
    if (execute_record) begin
      if (record_absolute) begin
        result_null_next = execute_record_null;
      end else if (record_adds) begin
        result_value_next = sum;
        result_null_next  = flags_null_in || execute_record_null;
      end else begin
        result_value_next     = previous;
        result_null_next      = flags_null_in;
        result_poison_next    = flags_poison_in;
        result_restarted_next = flags_restarted_in;
      end
    end else if (execute_uses_previous) begin
      if (execute_delta_null) begin
        result_value_next = 64'd0;
        result_null_next  = 1'b1;
      end else if (!execute_delta && flags_null_in && !flags_restarted_in) begin
        result_value_next  = 64'd0;
        result_null_next   = 1'b1;
        result_poison_next = flags_poison_in;
      end else begin
        result_value_next  = reduced_sum;
        result_null_next   = 1'b0;
        result_poison_next = flags_poison_in;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result and output register
  // ---------------------------------------------------------------------------

  logic result_clock;
  logic older_clock;

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (advance && execute_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  clock_gate u_older_clock_gate (
    .clk         (clk),
    .enable      (advance && result_valid && result_writes),
    .test_enable (scan_en),
    .gated_clk   (older_clock)
  );

  always_ff @(posedge result_clock) begin
    result_writes    <= execute_writes;
    result_local     <= execute_local;
    result_slot      <= execute_slot;
    result_bank      <= execute_bank;
    result_row       <= execute_row;
    result_value     <= result_value_next;
    result_poison    <= result_poison_next;
    result_null      <= result_null_next;
    result_restarted <= result_restarted_next;
    result_tag       <= execute_tag;
  end

  always_ff @(posedge older_clock) begin
    older_value <= result_value;
  end

  // ---------------------------------------------------------------------------
  // Credits toward the egress queue
  // ---------------------------------------------------------------------------

  // A field that finds no credit stays in the result register, and the whole
  // pipeline from the sequencer on holds until a credit returns. A credit is
  // used in the cycle it arrives, so the egress queue covers a round trip of
  // one cycle more than its depth would otherwise allow.
  logic       produce;
  logic       credit_available;
  logic       send_next;
  logic [2:0] credits;

  assign produce          = execute_valid && execute_field;
  assign credit_available = (credits != 3'd0) || out_credit;

  always_comb begin
    if (held) begin
      send_next   = credit_available;
      freeze_next = !credit_available;
    end else begin
      send_next   = produce && credit_available;
      freeze_next = produce && !credit_available;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      execute_valid <= 1'b0;
      result_valid  <= 1'b0;
      held          <= 1'b0;
      out_valid     <= 1'b0;
      credits       <= 3'd4;
    end else begin
      if (advance) begin
        execute_valid <= operation_valid;
        result_valid  <= execute_valid;
      end
      held      <= freeze_next;
      out_valid <= send_next;
      credits   <= credits - {2'd0, send_next} + {2'd0, out_credit};
    end
  end

  assign out_value = result_value;
  assign out_user  = {out_valid, result_poison, result_null, result_tag};

  // ---------------------------------------------------------------------------
  // Bank write from the result register
  // ---------------------------------------------------------------------------

  // While the pipeline holds, the same word is written again.
  for (genvar b = 0; b < BANKS; b++) begin : gen_write
    assign bank_write_enable[b] = result_valid && result_writes && (result_bank == BANK_BITS'(b));
  end

  assign bank_write_address = result_row;
  assign bank_write_data    = result_value;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  credit_check : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credits <= 3'd4);

endmodule
