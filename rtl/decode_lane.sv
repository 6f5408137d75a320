// ============================================================================
// decode_lane.sv  --  one FAST decode lane
// ============================================================================

module decode_lane #(
  parameter int LANES      = 3,
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         lane_in_valid,
  input  logic         lane_in_kind,
  input  logic [127:0] lane_in_data,
  input  logic [15:0]  lane_in_keep,
  input  logic         lane_in_sop,
  input  logic         lane_in_last,
  input  logic         lane_in_gap,
  input  logic [6:0]   lane_in_channel,
  input  logic         lane_in_additive,
  output logic         lane_in_credit,

  input  logic         rec_valid,
  input  logic [1:0]   rec_lane,
  input  logic [2:0]   rec_slot,
  input  logic         rec_null,
  input  logic [63:0]  rec_value,
  input  logic         rec_last,
  output logic         rec_ready,

  output logic         err_valid,
  output logic [6:0]   err_channel,
  input  logic         err_ready,

  input  logic         tpl_write,
  input  logic [6:0]   tpl_address,
  input  logic [63:0]  tpl_write_data,
  input  logic         tpl_read,
  output logic         tpl_read_done,
  output logic [63:0]  tpl_read_data,

  output logic         out_valid,
  output logic [63:0]  out_value,
  output logic [18:0]  out_user,
  input  logic         out_credit
);

  localparam int BANKS = (LANES == 4) ? 2 : 3;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic         head_kind;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_sop;
  logic         head_last;
  logic         head_flag;
  logic         head_additive;
  logic [6:0]   head_channel;
  logic         head_take;

  lane_input_fifo u_input_fifo (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (lane_in_valid),
    .in_kind       (lane_in_kind),
    .in_data       (lane_in_data),
    .in_keep       (lane_in_keep),
    .in_sop        (lane_in_sop),
    .in_last       (lane_in_last),
    .in_gap        (lane_in_gap),
    .in_channel    (lane_in_channel),
    .in_additive   (lane_in_additive),
    .credit        (lane_in_credit),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_data     (head_data),
    .head_keep     (head_keep),
    .head_sop      (head_sop),
    .head_last     (head_last),
    .head_flag     (head_flag),
    .head_additive (head_additive),
    .head_channel  (head_channel),
    .head_take     (head_take)
  );

  // ---------------------------------------------------------------------------
  // Tokenizer and item queue
  // ---------------------------------------------------------------------------

  logic [2:0]  queue_count;
  logic        push_first;
  logic        push_second;
  logic [1:0]  first_kind;
  logic        first_sop;
  logic        first_eop;
  logic [63:0] first_value;
  logic [7:0]  first_lead;
  logic [3:0]  first_length;
  logic        second_eop;
  logic [63:0] second_value;
  logic [7:0]  second_lead;
  logic [3:0]  second_length;
  logic [6:0]  entry_channel;
  logic [5:0]  entry_local;
  logic        entry_flag;
  logic        entry_additive;

  tokenizer #(
    .LANES (LANES)
  ) u_tokenizer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_kind      (head_kind),
    .head_data      (head_data),
    .head_keep      (head_keep),
    .head_sop       (head_sop),
    .head_last      (head_last),
    .head_flag      (head_flag),
    .head_additive  (head_additive),
    .head_channel   (head_channel),
    .head_take      (head_take),
    .queue_count    (queue_count),
    .push_first     (push_first),
    .push_second    (push_second),
    .first_kind     (first_kind),
    .first_sop      (first_sop),
    .first_eop      (first_eop),
    .first_value    (first_value),
    .first_lead     (first_lead),
    .first_length   (first_length),
    .second_eop     (second_eop),
    .second_value   (second_value),
    .second_lead    (second_lead),
    .second_length  (second_length),
    .entry_channel  (entry_channel),
    .entry_local    (entry_local),
    .entry_flag     (entry_flag),
    .entry_additive (entry_additive)
  );

  logic [1:0]       pop_count;
  logic [2:0][1:0]  queue_kind;
  logic [2:0]       queue_eop;
  logic [2:0][63:0] queue_value;
  logic [1:0]       queue_sop;
  logic [1:0][7:0]  queue_lead;
  logic [1:0][6:0]  queue_channel;
  logic [1:0][5:0]  queue_local;
  logic [1:0]       queue_flag;
  logic             queue_additive;
  logic [3:0]       queue_length;

  item_queue u_item_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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
    .in_channel    (entry_channel),
    .in_local      (entry_local),
    .in_flag       (entry_flag),
    .in_additive   (entry_additive),
    .pop_count     (pop_count),
    .count         (queue_count),
    .kind          (queue_kind),
    .sop           (queue_sop),
    .eop           (queue_eop),
    .value         (queue_value),
    .lead          (queue_lead),
    .length        (queue_length),
    .channel       (queue_channel),
    .local_channel (queue_local),
    .flag          (queue_flag),
    .additive      (queue_additive)
  );

  // ---------------------------------------------------------------------------
  // Template store
  // ---------------------------------------------------------------------------

  // An APB access takes the single port for one cycle, and the sequencer
  // reads again in the next.
  logic        store_read;
  logic [6:0]  store_address;
  logic        store_active;
  logic        store_busy;
  logic [63:0] store_data;
  logic        store_clock;
  logic        apb_read_pending;

  assign store_busy = tpl_write || tpl_read;

  clock_gate u_store_clock_gate (
    .clk         (clk),
    .enable      (store_busy || store_active),
    .test_enable (scan_en),
    .gated_clk   (store_clock)
  );

  sram_1p_128x64 u_template_store (
    .clk          (store_clock),
    .enable       (store_busy || store_read),
    .write_enable (tpl_write),
    .address      (store_busy ? tpl_address : store_address),
    .write_data   (tpl_write_data),
    .read_data    (store_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_read_pending <= 1'b0;
      tpl_read_done    <= 1'b0;
    end else begin
      apb_read_pending <= tpl_read && !tpl_write;
      tpl_read_done    <= apb_read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_read_pending) begin
      tpl_read_data <= store_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Template sequencer
  // ---------------------------------------------------------------------------

  logic        freeze;
  logic        freeze_next;
  logic        operation_valid;
  logic        operation_field;
  logic        operation_record;
  logic        operation_restart;
  logic        operation_poison;
  logic [5:0]  operation_local;
  logic [2:0]  operation_slot;
  logic [6:0]  operation_row_base;
  logic [1:0]  operation_phase;
  logic [2:0]  operation_operator;
  logic [1:0]  operation_type;
  logic        operation_nullable;
  logic        operation_present;
  logic [63:0] operation_value;
  logic [3:0]  operation_length;
  logic        operation_sign;
  logic [53:0] operation_default;
  logic        operation_record_null;
  logic        operation_record_additive;
  logic [15:0] operation_tag;

  template_sequencer #(
    .LANES      (LANES),
    .LANE_INDEX (LANE_INDEX)
  ) u_sequencer (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .queue_count               (queue_count),
    .queue_kind                (queue_kind),
    .queue_sop                 (queue_sop),
    .queue_eop                 (queue_eop),
    .queue_value               (queue_value),
    .queue_lead                (queue_lead),
    .queue_length              (queue_length),
    .queue_channel             (queue_channel),
    .queue_local               (queue_local),
    .queue_flag                (queue_flag),
    .queue_additive            (queue_additive),
    .pop_count                 (pop_count),
    .store_read                (store_read),
    .store_address             (store_address),
    .store_active              (store_active),
    .store_busy                (store_busy),
    .store_data                (store_data),
    .freeze                    (freeze),
    .freeze_next               (freeze_next),
    .rec_valid                 (rec_valid),
    .rec_lane                  (rec_lane),
    .rec_slot                  (rec_slot),
    .rec_null                  (rec_null),
    .rec_value                 (rec_value),
    .rec_last                  (rec_last),
    .rec_ready                 (rec_ready),
    .err_valid                 (err_valid),
    .err_channel               (err_channel),
    .err_ready                 (err_ready),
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
    .operation_tag             (operation_tag)
  );

  // ---------------------------------------------------------------------------
  // Dictionary banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]       bank_read_enable;
  logic [6:0]             bank_read_address;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [BANKS-1:0]       bank_write_enable;
  logic [6:0]             bank_write_address;
  logic [63:0]            bank_write_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic bank_clock;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (bank_read_enable[b] || bank_write_enable[b]),
      .test_enable (scan_en),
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

  // ---------------------------------------------------------------------------
  // Dictionary unit
  // ---------------------------------------------------------------------------

  dictionary_unit #(
    .LANES      (LANES),
    .LANE_INDEX (LANE_INDEX)
  ) u_dictionary (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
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

endmodule
