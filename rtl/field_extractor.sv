// ============================================================================
// field_extractor.sv  --  integer decode of one field item
// ============================================================================

module field_extractor (
  input  logic [2:0]  operator_code,
  input  logic [1:0]  field_type,
  input  logic        nullable,
  input  logic        present,
  input  logic [63:0] raw,
  input  logic [3:0]  length,
  input  logic        sign,
  input  logic [53:0] default_value,

  output logic        uses_previous,
  output logic        delta_null,
  output logic [63:0] own_value,
  output logic        own_null,
  output logic [63:0] addend
);

  localparam logic [2:0] OPERATOR_COPY      = 3'd1;
  localparam logic [2:0] OPERATOR_DEFAULT   = 3'd2;
  localparam logic [2:0] OPERATOR_INCREMENT = 3'd3;
  localparam logic [2:0] OPERATOR_DELTA     = 3'd4;

  // ---------------------------------------------------------------------------
  // Operator
  // ---------------------------------------------------------------------------

  logic is_delta;
  logic is_increment;
  logic own_default;
  logic signed_type;
  logic narrow_type;

  assign is_delta      = (operator_code == OPERATOR_DELTA);
  assign is_increment  = (operator_code == OPERATOR_INCREMENT);
  assign own_default   = (operator_code == OPERATOR_DEFAULT) && !present;
  assign uses_previous = is_delta || (!present && ((operator_code == OPERATOR_COPY) || is_increment));
  assign signed_type   = field_type[0];
  assign narrow_type   = !field_type[1];

  // ---------------------------------------------------------------------------
  // Item as unsigned and signed
  // ---------------------------------------------------------------------------

  // Bits at and above 7n take the sign. At n = 10 no bit is left to fill,
  // and the sign of the 64-bit value is then raw bit 63.
  logic [63:0] extension;
  logic [63:0] signed_raw;
  logic [63:0] raw_less_one;
  logic        raw_zero;
  logic        negative;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      extension[b] = sign && (7'(b) >= 7'(7 * length));
    end
  end

  assign signed_raw   = raw | extension;
  assign raw_less_one = raw - 64'd1;
  assign raw_zero     = (raw == 64'd0);
  assign negative     = signed_raw[63];

  logic [63:0] unsigned_item;
  logic [63:0] signed_item;
  logic        item_null;

  assign unsigned_item = nullable ? raw_less_one : raw;
  assign signed_item   = (nullable && !negative) ? raw_less_one : signed_raw;
  assign item_null     = nullable && raw_zero;

  // ---------------------------------------------------------------------------
  // Own value, reduced to the field type
  // ---------------------------------------------------------------------------

  logic [63:0] default_extended;
  logic [63:0] own_wide;
  logic [63:0] own_reduced;

  assign default_extended = {{10{signed_type && default_value[53]}}, default_value};

  always_comb begin
    if (own_default) begin
      own_wide = default_extended;
    end else if (signed_type) begin
      own_wide = signed_item;
    end else begin
      own_wide = unsigned_item;
    end
    if (narrow_type) begin
      own_reduced = {{32{signed_type && own_wide[31]}}, own_wide[31:0]};
    end else begin
      own_reduced = own_wide;
    end
  end

  assign own_null  = item_null && !own_default;
  assign own_value = own_null ? 64'd0 : own_reduced;

  // ---------------------------------------------------------------------------
  // Addend for operators on the previous value
  // ---------------------------------------------------------------------------

  // A delta is read as s64 whatever the field type.
  assign delta_null = is_delta && item_null;

  always_comb begin
    if (is_delta) begin
      addend = signed_item;
    end else begin
      addend = {63'd0, is_increment};
    end
  end

endmodule
