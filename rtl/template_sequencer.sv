// ============================================================================
// template_sequencer.sv  --  walks templates and issues dictionary operations
// ============================================================================

module template_sequencer #(
  parameter int LANES      = 3,
  parameter int LANE_INDEX = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [2:0]        queue_count,
  input  logic [2:0][1:0]   queue_kind,
  input  logic [2:0]        queue_eop,
  input  logic [2:0][63:0]  queue_value,
  input  logic [1:0]        queue_sop,
  input  logic [1:0][7:0]   queue_lead,
  input  logic [1:0][6:0]   queue_channel,
  input  logic [1:0][5:0]   queue_local,
  input  logic [1:0]        queue_flag,
  input  logic              queue_additive,
  input  logic [3:0]        queue_length,
  output logic [1:0]        pop_count,

  output logic              store_read,
  output logic [6:0]        store_address,
  output logic              store_active,
  input  logic              store_busy,
  input  logic [63:0]       store_data,

  input  logic              freeze,
  input  logic              freeze_next,

  input  logic              rec_valid,
  input  logic [1:0]        rec_lane,
  input  logic [2:0]        rec_slot,
  input  logic              rec_null,
  input  logic [63:0]       rec_value,
  input  logic              rec_last,
  output logic              rec_ready,

  output logic              err_valid,
  output logic [6:0]        err_channel,
  input  logic              err_ready,

  output logic              operation_valid,
  output logic              operation_field,
  output logic              operation_record,
  output logic              operation_restart,
  output logic              operation_poison,
  output logic [5:0]        operation_local,
  output logic [2:0]        operation_slot,
  output logic [6:0]        operation_row_base,
  output logic [1:0]        operation_phase,
  output logic [2:0]        operation_operator,
  output logic [1:0]        operation_type,
  output logic              operation_nullable,
  output logic              operation_present,
  output logic [63:0]       operation_value,
  output logic [3:0]        operation_length,
  output logic              operation_sign,
  output logic [53:0]       operation_default,
  output logic              operation_record_null,
  output logic              operation_record_additive,
  output logic [15:0]       operation_tag
);

  localparam int BANKS          = (LANES == 4) ? 2 : 3;
  localparam int LOCAL_CHANNELS = (128 - LANE_INDEX + LANES - 1) / LANES;

  localparam logic [1:0] KIND_ITEM   = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [1:0] STATE_MESSAGE = 2'd0;
  localparam logic [1:0] STATE_FIELD   = 2'd1;
  localparam logic [1:0] STATE_RECORD  = 2'd2;
  localparam logic [1:0] STATE_DISCARD = 2'd3;

  localparam logic [2:0] OPERATOR_NONE  = 3'd0;
  localparam logic [2:0] OPERATOR_DELTA = 3'd4;

  // ---------------------------------------------------------------------------
  // Dictionary placement of a local channel
  // ---------------------------------------------------------------------------

  function automatic logic [6:0] row_base_of(input logic [5:0] local_channel);
    return 7'({local_channel, 3'b000} / 9'(BANKS));
  endfunction

  function automatic logic [1:0] phase_of(input logic [5:0] local_channel);
    return 2'({local_channel, 3'b000} % 9'(BANKS));
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [1:0]  state;
  logic        descriptor_ready;
  logic        exhausted;
  logic        restart_pending;
  logic [3:0]  template_id;
  logic [2:0]  field_index;
  logic [7:0]  presence;
  logic [3:0]  presence_index;
  logic [6:0]  wanted_address;

  logic [6:0]  packet_channel;
  logic [5:0]  packet_local;

  logic [5:0]  marker_local;
  logic        marker_additive;
  logic        marker_drop;

  // ---------------------------------------------------------------------------
  // Descriptor from the template store
  // ---------------------------------------------------------------------------

  logic [2:0]  descriptor_operator;
  logic [1:0]  descriptor_type;
  logic        descriptor_nullable;
  logic [2:0]  descriptor_slot;
  logic        descriptor_last;
  logic [53:0] descriptor_default;

  assign descriptor_operator = store_data[63:61];
  assign descriptor_type     = store_data[60:59];
  assign descriptor_nullable = store_data[58];
  assign descriptor_slot     = store_data[57:55];
  assign descriptor_last     = store_data[54];
  assign descriptor_default  = store_data[53:0];

  logic uses_presence;
  logic presence_bit;
  logic consume;
  logic invalid_operator;
  logic message_last;

  assign uses_presence    = (descriptor_operator != OPERATOR_NONE) && (descriptor_operator < OPERATOR_DELTA);
  assign presence_bit     = presence_index[3] ? 1'b0 : presence[3'd7 - presence_index[2:0]];
  assign consume          = !uses_presence || presence_bit;
  assign invalid_operator = (descriptor_operator > OPERATOR_DELTA);
  assign message_last     = descriptor_last || (field_index == 3'd7);

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------

  logic [2:1] small_id;
  logic       item_ready;
  logic       item_missing;

  for (genvar r = 1; r < 3; r++) begin : gen_small
    assign small_id[r] = (queue_value[r][63:4] == 60'd0);
  end

  assign item_ready   = !exhausted && (queue_count != 3'd0) && (queue_kind[0] == KIND_ITEM);
  assign item_missing = exhausted || ((queue_count != 3'd0) && (queue_kind[0] != KIND_ITEM));

  // Next message start, for both outcomes of the current field's presence.
  // Both candidates are prepared from registers, so the descriptor only
  // steers the final selection.
  logic [1:0] ready_by_consume;
  logic [6:0] address_by_consume [2];

  for (genvar c = 0; c < 2; c++) begin : gen_next_start
    logic after_packet;

    assign after_packet = exhausted || ((c == 1) && queue_eop[0]);

    assign ready_by_consume[c] = (queue_count >= 3'(c + 2)) &&
                                 (queue_kind[c] == KIND_ITEM) && !queue_eop[c] &&
                                 (queue_kind[c+1] == KIND_ITEM) && small_id[c+1] &&
                                 (!after_packet || queue_sop[c]);

    assign address_by_consume[c] = {queue_value[c+1][3:0], 3'b000};
  end

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------

  logic        transfer;
  logic [1:0]  state_next;
  logic        issue_field;
  logic        issue_restart;
  logic        issue_record;
  logic        raise_error;
  logic        restart_from_entry;
  logic [6:0]  address_next;
  logic [3:0]  template_next;
  logic [2:0]  field_next;
  logic [7:0]  presence_next;
  logic [3:0]  presence_index_next;
  logic        exhausted_next;
  logic        restart_pending_next;
  logic        load_context;
  logic        context_entry;
  logic        load_marker;
  logic        next_ready;
  logic        exhausted_after;
  logic        entry_restart;

  assign transfer        = rec_valid && (rec_lane == 2'(LANE_INDEX)) && rec_ready;
  assign next_ready      = consume ? ready_by_consume[1] : ready_by_consume[0];
  assign exhausted_after = exhausted || (consume && queue_eop[0]);
  assign entry_restart   = queue_sop[0] ? queue_flag[0] : restart_pending;

  always_comb begin
    state_next           = state;
    pop_count            = 2'd0;
    issue_field          = 1'b0;
    issue_restart        = 1'b0;
    issue_record         = 1'b0;
    raise_error          = 1'b0;
    restart_from_entry   = 1'b0;
    address_next         = wanted_address;
    template_next        = template_id;
    field_next           = field_index;
    presence_next        = presence;
    presence_index_next  = presence_index;
    exhausted_next       = exhausted;
    restart_pending_next = restart_pending;
    load_context         = 1'b0;
    context_entry        = 1'b0;
    load_marker          = 1'b0;

    if (!freeze) begin
      case (state)

        // Presence map and template ID
        STATE_MESSAGE: begin
          if (queue_count != 3'd0) begin
            case (queue_kind[0])
              KIND_MARKER: begin
                state_next         = STATE_RECORD;
                load_marker        = 1'b1;
                restart_from_entry = 1'b1;
                issue_restart      = !queue_additive || queue_flag[0];
              end
              KIND_END: begin
                pop_count            = 2'd1;
                exhausted_next       = 1'b1;
                load_context         = queue_sop[0];
                restart_from_entry   = queue_sop[0];
                issue_restart        = entry_restart;
                restart_pending_next = 1'b0;
              end
              KIND_ERROR: begin
                if (!err_valid) begin
                  pop_count            = 2'd1;
                  exhausted_next       = 1'b1;
                  load_context         = queue_sop[0];
                  restart_from_entry   = queue_sop[0];
                  issue_restart        = entry_restart;
                  raise_error          = 1'b1;
                  restart_pending_next = 1'b0;
                end
              end
              default: begin
                if (queue_eop[0] || ((queue_count >= 3'd2) && ((queue_kind[1] != KIND_ITEM) || !small_id[1]))) begin
                  if (!err_valid) begin
                    load_context         = queue_sop[0];
                    restart_from_entry   = queue_sop[0];
                    issue_restart        = entry_restart;
                    raise_error          = 1'b1;
                    restart_pending_next = 1'b0;
                    if (queue_eop[0]) begin
                      pop_count      = 2'd1;
                      exhausted_next = 1'b1;
                    end else begin
                      pop_count = 2'd2;
                      if ((queue_kind[1] != KIND_ITEM) || queue_eop[1]) begin
                        exhausted_next = 1'b1;
                      end else begin
                        state_next = STATE_DISCARD;
                      end
                    end
                  end
                end else if (queue_count >= 3'd2) begin
                  load_context        = queue_sop[0];
                  pop_count           = 2'd2;
                  address_next        = address_by_consume[0];
                  template_next       = queue_value[1][3:0];
                  field_next          = 3'd0;
                  presence_next       = queue_lead[0];
                  presence_index_next = 4'd0;
                  exhausted_next      = queue_eop[1];
                  state_next          = STATE_FIELD;
                  if (queue_sop[0]) begin
                    restart_pending_next = queue_flag[0];
                  end
                end
              end
            endcase
          end
        end

        // One field a cycle, and the next message start with its last field
        STATE_FIELD: begin
          if (descriptor_ready) begin
            if (invalid_operator || (consume && item_missing)) begin
              if (!err_valid) begin
                issue_restart        = restart_pending;
                raise_error          = 1'b1;
                restart_pending_next = 1'b0;
                if (exhausted) begin
                  state_next = STATE_MESSAGE;
                end else if ((queue_count != 3'd0) && (queue_kind[0] != KIND_ITEM)) begin
                  pop_count      = 2'd1;
                  exhausted_next = 1'b1;
                  state_next     = STATE_MESSAGE;
                end else begin
                  state_next = STATE_DISCARD;
                end
              end
            end else if (!consume || item_ready) begin
              issue_field          = 1'b1;
              restart_pending_next = 1'b0;
              pop_count            = {1'b0, consume};
              presence_index_next  = presence_index + {3'd0, uses_presence};
              exhausted_next       = exhausted_after;
              if (!message_last) begin
                field_next   = field_index + 3'd1;
                address_next = {template_id, field_index + 3'd1};
              end else if (next_ready) begin
                pop_count           = consume ? 2'd3 : 2'd2;
                address_next        = consume ? address_by_consume[1] : address_by_consume[0];
                template_next       = consume ? queue_value[2][3:0] : queue_value[1][3:0];
                field_next          = 3'd0;
                presence_next       = consume ? queue_lead[1] : queue_lead[0];
                presence_index_next = 4'd0;
                exhausted_next      = consume ? queue_eop[2] : queue_eop[1];
                if (exhausted_after) begin
                  load_context         = 1'b1;
                  context_entry        = consume;
                  restart_pending_next = consume ? queue_flag[1] : queue_flag[0];
                end
              end else begin
                state_next = STATE_MESSAGE;
              end
            end
          end
        end

        // Snapshot records, one a cycle
        STATE_RECORD: begin
          if (transfer) begin
            issue_record = !marker_drop;
            if (rec_last) begin
              pop_count  = 2'd1;
              state_next = STATE_MESSAGE;
            end
          end
        end

        // Rest of a packet after a decode error
        default: begin
          if (queue_count != 3'd0) begin
            pop_count = 2'd1;
            if ((queue_kind[0] != KIND_ITEM) || queue_eop[0]) begin
              exhausted_next = 1'b1;
              state_next     = STATE_MESSAGE;
            end
          end
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Template store read
  // ---------------------------------------------------------------------------

  // The store is read again whenever the field does not advance, so the
  // descriptor never has to be held outside the macro.
  assign store_read    = (state_next == STATE_FIELD);
  assign store_address = address_next;
  assign store_active  = (state == STATE_FIELD) || (queue_count != 3'd0);

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= STATE_MESSAGE;
      descriptor_ready <= 1'b0;
      exhausted        <= 1'b1;
      restart_pending  <= 1'b0;
      rec_ready        <= 1'b0;
      err_valid        <= 1'b0;
      operation_valid  <= 1'b0;
    end else begin
      state            <= state_next;
      descriptor_ready <= store_read && !store_busy;
      exhausted        <= exhausted_next;
      restart_pending  <= restart_pending_next;
      rec_ready        <= (state_next == STATE_RECORD) && !freeze_next;
      if (raise_error) begin
        err_valid <= 1'b1;
      end else if (err_ready) begin
        err_valid <= 1'b0;
      end
      if (!freeze) begin
        operation_valid <= issue_field || issue_restart || issue_record || raise_error;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Message and packet registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    wanted_address <= address_next;
    template_id    <= template_next;
    field_index    <= field_next;
    presence       <= presence_next;
    presence_index <= presence_index_next;
  end

  always_ff @(posedge clk) begin
    if (load_context) begin
      packet_channel <= queue_channel[context_entry];
      packet_local   <= queue_local[context_entry];
    end
    if (load_marker) begin
      marker_local    <= queue_local[0];
      marker_additive <= queue_additive;
    end
    if (raise_error) begin
      err_channel <= restart_from_entry ? queue_channel[0] : packet_channel;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel error flags
  // ---------------------------------------------------------------------------

  // A decode error poisons the channel without restarting it, and until the
  // next restart an additive snapshot's records are dropped, because they
  // would be added to values that the failed packet left unknown. The flags
  // follow the operations in issue order, which is their execute order.
  logic [LOCAL_CHANNELS-1:0] channel_error;
  logic [5:0]                operation_local_next;
  logic                      restart_issued;
  logic                      marker_error;

  assign operation_local_next = restart_from_entry ? queue_local[0] : packet_local;
  assign restart_issued       = issue_restart || (issue_field && restart_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_error <= '0;
    end else begin
      for (int c = 0; c < LOCAL_CHANNELS; c++) begin
        if ((raise_error || restart_issued) && (operation_local_next == 6'(c))) begin
          channel_error[c] <= raise_error;
        end
      end
    end
  end

  always_comb begin
    marker_error = 1'b0;
    for (int c = 0; c < LOCAL_CHANNELS; c++) begin
      if (queue_local[0] == 6'(c)) begin
        marker_error = channel_error[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_drop <= 1'b0;
    end else if (load_marker) begin
      marker_drop <= queue_additive && !queue_flag[0] && marker_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------

  logic       operation_clock;
  logic       record_state;
  logic [5:0] placement_local;

  // Only records issue in the record state, so the selects below take the
  // registered state rather than the record handshake, which comes late
  // from the bus.
  assign record_state    = (state == STATE_RECORD);
  assign placement_local = record_state ? marker_local : packet_local;

  clock_gate u_operation_clock_gate (
    .clk         (clk),
    .enable      (!freeze && (issue_field || issue_restart || issue_record || raise_error)),
    .test_enable (scan_en),
    .gated_clk   (operation_clock)
  );

  always_ff @(posedge operation_clock) begin
    operation_field           <= issue_field;
    operation_record          <= issue_record;
    operation_restart         <= restart_issued;
    operation_poison          <= raise_error;
    operation_operator        <= descriptor_operator;
    operation_type            <= descriptor_type;
    operation_nullable        <= descriptor_nullable;
    operation_present         <= consume;
    operation_length          <= queue_length;
    operation_sign            <= queue_lead[0][7];
    operation_default         <= descriptor_default;
    operation_record_null     <= rec_null;
    operation_record_additive <= marker_additive;
    operation_tag             <= {packet_channel, template_id, field_index, (field_index == 3'd0), message_last};
    operation_row_base        <= row_base_of(placement_local);
    operation_phase           <= phase_of(placement_local);
    if (record_state) begin
      operation_local <= marker_local;
      operation_slot  <= rec_slot;
      operation_value <= rec_value;
    end else begin
      operation_local <= operation_local_next;
      operation_slot  <= descriptor_slot;
      operation_value <= queue_value[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  record_check : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    transfer |-> (state == STATE_RECORD) && !freeze);

endmodule
