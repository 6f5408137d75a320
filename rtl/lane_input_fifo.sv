// ============================================================================
// lane_input_fifo.sv  --  eight-beat input buffer of a decode lane
// ============================================================================

module lane_input_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_kind,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_keep,
  input  logic         in_sop,
  input  logic         in_last,
  input  logic         in_gap,
  input  logic [6:0]   in_channel,
  input  logic         in_additive,
  output logic         credit,

  output logic         head_valid,
  output logic         head_kind,
  output logic [127:0] head_data,
  output logic [15:0]  head_keep,
  output logic         head_sop,
  output logic         head_last,
  output logic         head_flag,
  output logic         head_additive,
  output logic [6:0]   head_channel,
  input  logic         head_take
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The keep mask is stored as a byte count because it is contiguous.
  logic [DEPTH-1:0][127:0] entry_data;
  logic [DEPTH-1:0][4:0]   entry_bytes;
  logic [DEPTH-1:0]        entry_kind;
  logic [DEPTH-1:0]        entry_sop;
  logic [DEPTH-1:0]        entry_last;
  logic [DEPTH-1:0]        entry_flag;
  logic [DEPTH-1:0]        entry_additive;
  logic [DEPTH-1:0][6:0]   entry_channel;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  logic       stored;
  logic       bypass;
  logic       push;
  logic       pop;
  logic [4:0] in_bytes;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clock;

  assign stored = (count != 4'd0);
  assign bypass = in_valid && !stored && head_take;
  assign push   = in_valid && !bypass;
  assign pop    = stored && head_take;

  always_comb begin
    in_bytes = 5'd0;
    for (int k = 0; k < 16; k++) begin
      if (in_keep[k]) begin
        in_bytes = 5'(k + 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry writes
  // ---------------------------------------------------------------------------

  // An entry is written whenever a beat arrives, also one that bypasses the
  // buffer, so the write enables do not wait for the tokenizer's decision.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         kind;
    logic         sop;
    logic         last;
    logic         flag;
    logic         additive;
    logic [6:0]   channel;

    assign entry_write[e] = in_valid && (write_pointer == 3'(e));

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data     <= in_data;
      bytes    <= in_bytes;
      kind     <= in_kind;
      sop      <= in_sop;
      last     <= in_last;
      flag     <= in_gap;
      additive <= in_additive;
      channel  <= in_channel;
    end

    assign entry_data[e]     = data;
    assign entry_bytes[e]    = bytes;
    assign entry_kind[e]     = kind;
    assign entry_sop[e]      = sop;
    assign entry_last[e]     = last;
    assign entry_flag[e]     = flag;
    assign entry_additive[e] = additive;
    assign entry_channel[e]  = channel;
  end

  // ---------------------------------------------------------------------------
  // Pointers and credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      credit        <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count  <= count + {3'd0, push} - {3'd0, pop};
      credit <= head_take;
    end
  end

  // ---------------------------------------------------------------------------
  // Head, straight from the input while empty
  // ---------------------------------------------------------------------------

  logic [4:0] stored_bytes;

  assign stored_bytes = entry_bytes[read_pointer];

  always_comb begin
    head_valid = stored || in_valid;
    if (stored) begin
      head_kind     = entry_kind[read_pointer];
      head_data     = entry_data[read_pointer];
      head_sop      = entry_sop[read_pointer];
      head_last     = entry_last[read_pointer];
      head_flag     = entry_flag[read_pointer];
      head_additive = entry_additive[read_pointer];
      head_channel  = entry_channel[read_pointer];
      for (int k = 0; k < 16; k++) begin
        head_keep[k] = (5'(k) < stored_bytes);
      end
    end else begin
      head_kind     = in_kind;
      head_data     = in_data;
      head_keep     = in_keep;
      head_sop      = in_sop;
      head_last     = in_last;
      head_flag     = in_gap;
      head_additive = in_additive;
      head_channel  = in_channel;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The distributor holds one credit per free entry.
  overflow_check : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && !pop && count == 4'(DEPTH)));

endmodule
