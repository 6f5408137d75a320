// ============================================================================
// tokenizer.sv  --  splits packet bytes into stop-bit items
// ============================================================================

module tokenizer #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_kind,
  input  logic [127:0] head_data,
  input  logic [15:0]  head_keep,
  input  logic         head_sop,
  input  logic         head_last,
  input  logic         head_flag,
  input  logic         head_additive,
  input  logic [6:0]   head_channel,
  output logic         head_take,

  input  logic [2:0]   queue_count,
  output logic         push_first,
  output logic         push_second,
  output logic [1:0]   first_kind,
  output logic         first_sop,
  output logic         first_eop,
  output logic [63:0]  first_value,
  output logic [7:0]   first_lead,
  output logic [3:0]   first_length,
  output logic         second_eop,
  output logic [63:0]  second_value,
  output logic [7:0]   second_lead,
  output logic [3:0]   second_length,
  output logic [6:0]   entry_channel,
  output logic [5:0]   entry_local,
  output logic         entry_flag,
  output logic         entry_additive
);

  localparam logic [1:0] KIND_ITEM   = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_ERROR  = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------

  // Low holds the beat that the offset points into, high the next beat of
  // the same packet. High is loaded only behind a full beat that is not last.
  logic         low_valid;
  logic [127:0] low_data;
  logic [15:0]  low_keep;
  logic         low_last;
  logic         high_valid;
  logic [127:0] high_data;
  logic [15:0]  high_keep;
  logic         high_last;
  logic [3:0]   offset;
  logic         in_packet;
  logic         sop_pending;
  logic [6:0]   packet_channel;
  logic [5:0]   packet_local;
  logic         packet_gap;

  // ---------------------------------------------------------------------------
  // Window at the offset
  // ---------------------------------------------------------------------------

  logic [31:0]  buffer_valid;
  logic [95:0]  shifted_bytes;
  logic [11:0]  shifted_valid;
  logic [7:0]   window_byte [12];
  logic [11:0]  window_valid;

  assign buffer_valid  = {high_keep & {16{high_valid}}, low_keep & {16{low_valid}}};
  assign shifted_bytes = 96'({high_data, low_data} >> {offset, 3'b000});
  assign shifted_valid = 12'(buffer_valid >> offset);

  for (genvar i = 0; i < 12; i++) begin : gen_window
    assign window_byte[i]  = shifted_bytes[8*i +: 8];
    assign window_valid[i] = shifted_valid[i];
  end

  // ---------------------------------------------------------------------------
  // Item ends in the window, for value extraction
  // ---------------------------------------------------------------------------

  // An item longer than 10 bytes is an error, so item ends are searched in
  // window bytes 0 to 10 only.
  logic [11:0] stop;
  logic [11:0] stop_before;
  logic [11:0] two_before;
  logic [9:0]  first_hot;
  logic [10:0] second_hot;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      stop[i] = window_byte[i][7] && window_valid[i];
    end
    for (int i = 0; i < 12; i++) begin
      stop_before[i] = 1'b0;
      two_before[i]  = 1'b0;
      for (int k = 0; k < i; k++) begin
        stop_before[i] = stop_before[i] | stop[k];
      end
      for (int k = 1; k < i; k++) begin
        two_before[i] = two_before[i] | (stop[k] & stop_before[k]);
      end
    end
    for (int i = 0; i < 10; i++) begin
      first_hot[i] = stop[i] && !stop_before[i];
    end
    second_hot[0] = 1'b0;
    for (int i = 1; i < 11; i++) begin
      second_hot[i] = stop[i] && stop_before[i] && !two_before[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Item ends at buffer positions, for the offset loop
  // ---------------------------------------------------------------------------

  // The loop finds the same ends as the window above, but on the unshifted
  // buffer under thermometer masks of the offset, so neither a shifter nor an
  // adder lies in it. Positions reach 26, one past the last window byte.
  localparam int SPAN = 27;

  logic [SPAN-1:0] buffer_stop;
  logic [SPAN-1:0] from_offset;
  logic [SPAN-1:0] first_reach;
  logic [SPAN-1:0] second_reach;
  logic [SPAN-1:0] masked_stop;
  logic [SPAN-1:0] stop_earlier;
  logic [SPAN-1:0] two_earlier;
  logic [SPAN-1:0] first_at;
  logic [SPAN-1:0] second_at;

  always_comb begin
    for (int p = 0; p < SPAN; p++) begin
      buffer_stop[p]  = (p < 16) ? (low_data[8*p+7] && buffer_valid[p]) : (high_data[8*(p-16)+7] && buffer_valid[p]);
      from_offset[p]  = (5'(p) >= {1'b0, offset});
      first_reach[p]  = (5'(p) <= {1'b0, offset} + 5'd9);
      second_reach[p] = (5'(p) <= {1'b0, offset} + 5'd10);
      masked_stop[p]  = buffer_stop[p] && from_offset[p] && second_reach[p];
    end
    for (int p = 0; p < SPAN; p++) begin
      stop_earlier[p] = 1'b0;
      two_earlier[p]  = 1'b0;
      for (int q = 0; q < p; q++) begin
        stop_earlier[p] = stop_earlier[p] | masked_stop[q];
      end
      for (int q = 1; q < p; q++) begin
        two_earlier[p] = two_earlier[p] | (masked_stop[q] & stop_earlier[q]);
      end
    end
    for (int p = 0; p < SPAN; p++) begin
      first_at[p]  = masked_stop[p] && !stop_earlier[p] && first_reach[p];
      second_at[p] = masked_stop[p] && stop_earlier[p] && !two_earlier[p];
    end
  end

  logic       has_first;
  logic       has_second;
  logic       long_item;
  logic       first_follows;
  logic       second_follows;
  logic       first_crosses;
  logic       second_crosses;
  logic [3:0] first_next;
  logic [3:0] second_next;

  // Ends at 15 and beyond leave the low beat consumed.
  always_comb begin
    first_follows  = 1'b0;
    second_follows = 1'b0;
    first_crosses  = 1'b0;
    second_crosses = 1'b0;
    first_next     = 4'd0;
    second_next    = 4'd0;
    for (int p = 0; p < SPAN; p++) begin
      first_follows  = first_follows | (first_at[p] & buffer_valid[p+1]);
      second_follows = second_follows | (second_at[p] & buffer_valid[p+1]);
      first_next     = first_next | ({4{first_at[p]}} & 4'(p + 1));
      second_next    = second_next | ({4{second_at[p]}} & 4'(p + 1));
      if (p >= 15) begin
        first_crosses  = first_crosses | first_at[p];
        second_crosses = second_crosses | second_at[p];
      end
    end
  end

  assign has_first  = |first_at;
  assign has_second = |second_at;
  assign long_item  = !has_first && window_valid[9];

  // ---------------------------------------------------------------------------
  // Item values
  // ---------------------------------------------------------------------------

  // Seven-bit group g of an item ending at window byte j is byte j - g.
  logic [69:0] first_raw;
  logic [69:0] second_raw;
  logic [6:0]  after_first [12];

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      after_first[i] = stop_before[i] ? window_byte[i][6:0] : 7'd0;
    end
    first_raw  = '0;
    second_raw = '0;
    for (int g = 0; g < 10; g++) begin
      for (int j = g; j < 10; j++) begin
        first_raw[7*g +: 7] = first_raw[7*g +: 7] | ({7{first_hot[j]}} & window_byte[j-g][6:0]);
      end
      for (int j = g + 1; j < 11; j++) begin
        second_raw[7*g +: 7] = second_raw[7*g +: 7] | ({7{second_hot[j]}} & after_first[j-g]);
      end
    end
  end

  assign first_value  = first_raw[63:0];
  assign second_value = second_raw[63:0];

  // First eight value bits, for the presence map and the sign
  always_comb begin
    first_lead  = {window_byte[0][6:0], first_hot[0] ? 1'b0 : window_byte[1][6]};
    second_lead = 8'd0;
    for (int j = 0; j < 10; j++) begin
      second_lead = second_lead | ({8{first_hot[j]}} & {window_byte[j+1][6:0], stop[j+1] ? 1'b0 : window_byte[j+2][6]});
    end
  end

  // Lengths
  logic [3:0] first_end;
  logic [3:0] second_end;

  always_comb begin
    first_end  = 4'd0;
    second_end = 4'd0;
    for (int j = 0; j < 10; j++) begin
      first_end = first_end | ({4{first_hot[j]}} & 4'(j + 1));
    end
    for (int j = 1; j < 11; j++) begin
      second_end = second_end | ({4{second_hot[j]}} & 4'(j + 1));
    end
  end

  assign first_length  = first_end;
  assign second_length = second_end - first_end;

  // ---------------------------------------------------------------------------
  // Packet end
  // ---------------------------------------------------------------------------

  logic end_here;

  assign end_here   = (low_valid && low_last) || (high_valid && high_last);
  assign first_eop  = end_here && !first_follows;
  assign second_eop = end_here && !second_follows;

  // ---------------------------------------------------------------------------
  // Head of the input buffer
  // ---------------------------------------------------------------------------

  logic head_marker;
  logic head_start;
  logic head_continue;
  logic head_break;

  assign head_marker   = head_valid && head_kind;
  assign head_start    = head_valid && !head_kind && head_sop;
  assign head_continue = head_valid && !head_kind && !head_sop;
  assign head_break    = head_marker || head_start;

  // ---------------------------------------------------------------------------
  // Entries offered
  // ---------------------------------------------------------------------------

  // A packet cut short by the next packet or by a marker is closed with an
  // error entry, as is an item that never ends within the packet.
  logic truncated;
  logic cut;
  logic empty_end;
  logic offer_first;
  logic offer_second;

  assign truncated = end_here && !has_first && !long_item && window_valid[0];
  assign cut       = !end_here && !has_first && !long_item && !high_valid && head_break;
  assign empty_end = end_here && !window_valid[0];

  always_comb begin
    first_kind  = KIND_ITEM;
    offer_first = 1'b0;
    if (low_valid) begin
      offer_first = has_first || long_item || truncated || cut || empty_end;
      if (long_item || truncated || cut) begin
        first_kind = KIND_ERROR;
      end else if (empty_end) begin
        first_kind = KIND_END;
      end
    end else if (in_packet) begin
      offer_first = head_break;
      first_kind  = KIND_ERROR;
    end else begin
      offer_first = head_marker;
      first_kind  = KIND_MARKER;
    end
  end

  assign offer_second = low_valid && has_first && !first_eop && has_second;
  assign push_first   = offer_first && (queue_count <= 3'd3);
  assign push_second  = offer_second && push_first && (queue_count <= 3'd2);

  assign first_sop      = sop_pending && (first_kind != KIND_MARKER);
  assign entry_channel  = (first_kind == KIND_MARKER) ? head_channel : packet_channel;
  assign entry_local    = (first_kind == KIND_MARKER) ? 6'(head_channel / 7'(LANES)) : packet_local;
  assign entry_flag     = (first_kind == KIND_MARKER) ? head_flag : packet_gap;
  assign entry_additive = head_additive;

  // ---------------------------------------------------------------------------
  // Offset step
  // ---------------------------------------------------------------------------

  logic       packet_done;
  logic       low_consumed;
  logic [3:0] offset_next;

  assign packet_done = low_valid && push_first &&
                       ((first_kind != KIND_ITEM) || (first_eop && !push_second) || (push_second && second_eop));

  always_comb begin
    if (push_second) begin
      low_consumed = second_crosses;
      offset_next  = second_next;
    end else if (push_first) begin
      low_consumed = first_crosses;
      offset_next  = first_next;
    end else begin
      low_consumed = 1'b0;
      offset_next  = offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer control
  // ---------------------------------------------------------------------------

  logic load_low_head;
  logic load_low_high;
  logic load_high_head;
  logic clear_low;
  logic clear_high;
  logic start_packet;
  logic end_packet;
  logic discard_head;

  always_comb begin
    load_low_head  = 1'b0;
    load_low_high  = 1'b0;
    load_high_head = 1'b0;
    clear_low      = 1'b0;
    clear_high     = 1'b0;
    start_packet   = 1'b0;
    end_packet     = 1'b0;
    discard_head   = 1'b0;
    if (low_valid) begin
      if (packet_done) begin
        clear_high = 1'b1;
        end_packet = 1'b1;
        if (head_start) begin
          load_low_head = 1'b1;
          start_packet  = 1'b1;
        end else begin
          clear_low = 1'b1;
        end
      end else if (low_consumed) begin
        if (high_valid) begin
          load_low_high = 1'b1;
          if (!high_last && head_continue) begin
            load_high_head = 1'b1;
          end else begin
            clear_high = 1'b1;
          end
        end else if (head_continue) begin
          load_low_head = 1'b1;
        end else begin
          clear_low = 1'b1;
        end
      end else if (!high_valid && !low_last && head_continue) begin
        load_high_head = 1'b1;
      end
    end else if (in_packet) begin
      if (head_continue) begin
        load_low_head = 1'b1;
      end else if (push_first) begin
        end_packet = 1'b1;
      end
    end else begin
      if (head_start) begin
        load_low_head = 1'b1;
        start_packet  = 1'b1;
      end else if (head_marker) begin
        discard_head = push_first;
      end else if (head_continue) begin
        discard_head = 1'b1;
      end
    end
  end

  assign head_take = load_low_head || load_high_head || discard_head;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic low_clock;
  logic high_clock;
  logic packet_clock;

  clock_gate u_low_clock_gate (
    .clk         (clk),
    .enable      (load_low_head || load_low_high),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  clock_gate u_high_clock_gate (
    .clk         (clk),
    .enable      (load_high_head),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  clock_gate u_packet_clock_gate (
    .clk         (clk),
    .enable      (start_packet),
    .test_enable (scan_en),
    .gated_clk   (packet_clock)
  );

  always_ff @(posedge low_clock) begin
    if (load_low_high) begin
      low_data <= high_data;
      low_keep <= high_keep;
      low_last <= high_last;
    end else begin
      low_data <= head_data;
      low_keep <= head_keep;
      low_last <= head_last;
    end
  end

  always_ff @(posedge high_clock) begin
    high_data <= head_data;
    high_keep <= head_keep;
    high_last <= head_last;
  end

  always_ff @(posedge packet_clock) begin
    packet_channel <= head_channel;
    packet_local   <= 6'(head_channel / 7'(LANES));
    packet_gap     <= head_flag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid   <= 1'b0;
      high_valid  <= 1'b0;
      offset      <= 4'd0;
      in_packet   <= 1'b0;
      sop_pending <= 1'b0;
    end else begin
      if (load_low_head || load_low_high) begin
        low_valid <= 1'b1;
      end else if (clear_low) begin
        low_valid <= 1'b0;
      end
      if (load_high_head) begin
        high_valid <= 1'b1;
      end else if (clear_high || load_low_high) begin
        high_valid <= 1'b0;
      end
      if (packet_done || !low_valid) begin
        offset <= 4'd0;
      end else begin
        offset <= offset_next;
      end
      if (start_packet) begin
        in_packet <= 1'b1;
      end else if (end_packet) begin
        in_packet <= 1'b0;
      end
      if (start_packet) begin
        sop_pending <= 1'b1;
      end else if (push_first) begin
        sop_pending <= 1'b0;
      end
    end
  end

endmodule
