// ============================================================================
// item_queue.sv  --  four-entry queue from tokenizer to sequencer
// ============================================================================

module item_queue (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              push_first,
  input  logic              push_second,
  input  logic [1:0]        first_kind,
  input  logic              first_sop,
  input  logic              first_eop,
  input  logic [63:0]       first_value,
  input  logic [7:0]        first_lead,
  input  logic [3:0]        first_length,
  input  logic              second_eop,
  input  logic [63:0]       second_value,
  input  logic [7:0]        second_lead,
  input  logic [3:0]        second_length,
  input  logic [6:0]        in_channel,
  input  logic [5:0]        in_local,
  input  logic              in_flag,
  input  logic              in_additive,

  input  logic [1:0]        pop_count,
  output logic [2:0]        count,
  output logic [2:0][1:0]   kind,
  output logic [2:0]        eop,
  output logic [2:0][63:0]  value,
  output logic [1:0]        sop,
  output logic [1:0][7:0]   lead,
  output logic [1:0][6:0]   channel,
  output logic [1:0][5:0]   local_channel,
  output logic [1:0]        flag,
  output logic              additive,
  output logic [3:0]        length
);

  localparam int DEPTH = 4;
  localparam logic [1:0] KIND_ITEM = 2'd0;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0][1:0]  entry_kind;
  logic [DEPTH-1:0]       entry_sop;
  logic [DEPTH-1:0]       entry_eop;
  logic [DEPTH-1:0][63:0] entry_value;
  logic [DEPTH-1:0][7:0]  entry_lead;
  logic [DEPTH-1:0][3:0]  entry_length;
  logic [DEPTH-1:0][6:0]  entry_channel;
  logic [DEPTH-1:0][5:0]  entry_local;
  logic [DEPTH-1:0]       entry_flag;
  logic [DEPTH-1:0]       entry_additive;

  logic [1:0] head;
  logic [1:0] tail;
  logic [1:0] tail_next;

  assign tail_next = tail + 2'd1;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic write_first;
    logic write_second;
    logic entry_clock;

    assign write_first  = push_first && (tail == 2'(e));
    assign write_second = push_second && (tail_next == 2'(e));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_first || write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [1:0]  kind_stored;
    logic        sop_stored;
    logic        eop_stored;
    logic [63:0] value_stored;
    logic [7:0]  lead_stored;
    logic [3:0]  length_stored;
    logic [6:0]  channel_stored;
    logic [5:0]  local_stored;
    logic        flag_stored;
    logic        additive_stored;

    always_ff @(posedge entry_clock) begin
      channel_stored  <= in_channel;
      local_stored    <= in_local;
      flag_stored     <= in_flag;
      additive_stored <= in_additive;
      if (write_second) begin
        kind_stored   <= KIND_ITEM;
        sop_stored    <= 1'b0;
        eop_stored    <= second_eop;
        value_stored  <= second_value;
        lead_stored   <= second_lead;
        length_stored <= second_length;
      end else begin
        kind_stored   <= first_kind;
        sop_stored    <= first_sop;
        eop_stored    <= first_eop;
        value_stored  <= first_value;
        lead_stored   <= first_lead;
        length_stored <= first_length;
      end
    end

    assign entry_kind[e]     = kind_stored;
    assign entry_sop[e]      = sop_stored;
    assign entry_eop[e]      = eop_stored;
    assign entry_value[e]    = value_stored;
    assign entry_lead[e]     = lead_stored;
    assign entry_length[e]   = length_stored;
    assign entry_channel[e]  = channel_stored;
    assign entry_local[e]    = local_stored;
    assign entry_flag[e]     = flag_stored;
    assign entry_additive[e] = additive_stored;
  end

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [2:0] pushed;

  assign pushed = {2'd0, push_first} + {2'd0, push_second};

  always_ff @(posedge clk) begin
    if (rst) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      head  <= head + pop_count;
      tail  <= tail + pushed[1:0];
      count <= count + pushed - {1'b0, pop_count};
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest three entries
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 3; r++) begin : gen_read
    logic [1:0] index;

    assign index    = head + 2'(r);
    assign kind[r]  = entry_kind[index];
    assign eop[r]   = entry_eop[index];
    assign value[r] = entry_value[index];
    if (r < 2) begin : gen_start
      assign sop[r]           = entry_sop[index];
      assign lead[r]          = entry_lead[index];
      assign channel[r]       = entry_channel[index];
      assign local_channel[r] = entry_local[index];
      assign flag[r]          = entry_flag[index];
    end
  end

  assign additive = entry_additive[head];
  assign length   = entry_length[head];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  fill_check : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (count + pushed <= 3'(DEPTH)) && ({1'b0, pop_count} <= count));

endmodule
