// ============================================================================
// tokenizer_observed.sv  --  the tokenizer's outputs as the item queue reads them
// ============================================================================
//
// Proof harness for the mutant proofs (tests/cases/mutants/README.rst). The
// item queue stores the first item's fields and the entry fields only in a
// cycle with push_first, and the second item's fields only with push_second
// (rtl/item_queue.sv, gen_entry). This wrapper passes push_first,
// push_second and head_take as they are and masks every other output with
// the push that stores it, so that two tokenizers that differ only where
// nothing stores their outputs are equal at its ports.

module tokenizer_observed #(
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
  input  logic [2:0]   queue_count,
  output logic         head_take,
  output logic         push_first,
  output logic         push_second,
  output logic [79:0]  first_fields,
  output logic [76:0]  second_fields,
  output logic [14:0]  entry_fields
);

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

  assign first_fields  = {80{push_first}}
                       & {first_kind, first_sop, first_eop, first_value, first_lead, first_length};
  assign second_fields = {77{push_second}} & {second_eop, second_value, second_lead, second_length};
  assign entry_fields  = {15{push_first}} & {entry_channel, entry_local, entry_flag, entry_additive};

endmodule
