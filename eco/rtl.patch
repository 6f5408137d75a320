--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -39,7 +39,8 @@
     input  logic        event_snapshot_accepted,
     input  logic        event_snapshot_rejected,
     input  logic        event_decode_error,
-    input  logic [2:0]  event_field_count
+    input  logic [2:0]  event_field_count,
+    input  logic [2:0]  event_poison_count
 );
 
     localparam logic [31:0] IDENTITY = 32'hFD00_0000 + 32'(LANES);
@@ -54,6 +55,20 @@
     logic [31:0] rejected_count;
     logic [31:0] error_count;
     logic [31:0] field_count;
+    logic [31:0] poison_count;
+
+    // The poisoned-field event crosses the strip from the egress packer in
+    // one cycle, so it is registered again here, ahead of the adder.
+    logic [2:0] poison_event;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            poison_event <= 3'd0;
+        end
+        else begin
+            poison_event <= event_poison_count;
+        end
+    end
 
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -63,6 +78,7 @@
             rejected_count  <= 32'd0;
             error_count     <= 32'd0;
             field_count     <= 32'd0;
+            poison_count    <= 32'd0;
         end
         else begin
             gap_count       <= gap_count + 32'(event_gap);
@@ -71,6 +87,7 @@
             rejected_count  <= rejected_count + 32'(event_snapshot_rejected);
             error_count     <= error_count + 32'(event_decode_error);
             field_count     <= field_count + 32'(event_field_count);
+            poison_count    <= poison_count + 32'(poison_event);
         end
     end
 
@@ -125,7 +142,7 @@
     logic [31:0] local_data;
 
     assign select_identity = address == 14'h0000;
-    assign select_counter  = (address[15:6] == 10'd0) & (address[5:2] >= 4'd4) & (address[5:2] <= 4'd9);
+    assign select_counter  = (address[15:6] == 10'd0) & (address[5:2] >= 4'd4) & (address[5:2] <= 4'd10);
     assign select_template = address[15:10] == 6'b000100;
     assign select_table    = (address[15:11] == 5'b00100) & (address[3:2] != 2'd3);
     assign writable        = select_template | (select_table & address[3:2] != 2'd2);
@@ -139,6 +156,7 @@
             4'd7:    local_data = rejected_count;
             4'd8:    local_data = error_count;
             4'd9:    local_data = field_count;
+            4'd10:   local_data = poison_count;
             default: local_data = IDENTITY;
         endcase
     end
--- a/rtl/egress_packer.sv
+++ b/rtl/egress_packer.sv
@@ -18,7 +18,8 @@
     output logic                   egr_tvalid,
     input  logic                   egr_tready,
 
-    output logic [2:0]             event_field_count
+    output logic [2:0]             event_field_count,
+    output logic [2:0]             event_poison_count
 );
 
     localparam int DEPTH = 4;
@@ -146,6 +147,28 @@
         end
     end
 
+    // poisoned fields sent, counted when the beat is taken
+    logic [2:0] poison_count;
+
+    always_comb begin
+        poison_count = 3'd0;
+        for (int lane = 0; lane < LANES; lane++) begin
+            poison_count = poison_count + {2'd0, slot_valid[lane] & slot_user[lane][17]};
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            event_poison_count <= 3'd0;
+        end
+        else if (beat_valid && egr_tready) begin
+            event_poison_count <= poison_count;
+        end
+        else begin
+            event_poison_count <= 3'd0;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Egress port
     // ------------------------------------------------------------------------
--- a/rtl/fast_decoder.sv
+++ b/rtl/fast_decoder.sv
@@ -159,6 +159,7 @@
     logic                    event_snapshot_rejected;
     logic                    event_decode_error;
     logic [2:0]              event_field_count;
+    logic [2:0]              event_poison_count;
 
     // APB handshake
     logic                    apb_request;
@@ -334,17 +335,18 @@
     egress_packer #(
         .LANES (LANES)
     ) u_egress (
-        .clk               (core_clk),
-        .rst               (core_rst),
-        .out_valid         (out_valid),
-        .out_value         (out_value),
-        .out_user          (out_user),
-        .out_credit        (out_credit),
-        .egr_tdata         (egr_tdata),
-        .egr_tuser         (egr_tuser),
-        .egr_tvalid        (egr_tvalid),
-        .egr_tready        (egr_tready),
-        .event_field_count (event_field_count)
+        .clk                (core_clk),
+        .rst                (core_rst),
+        .out_valid          (out_valid),
+        .out_value          (out_value),
+        .out_user           (out_user),
+        .out_credit         (out_credit),
+        .egr_tdata          (egr_tdata),
+        .egr_tuser          (egr_tuser),
+        .egr_tvalid         (egr_tvalid),
+        .egr_tready         (egr_tready),
+        .event_field_count  (event_field_count),
+        .event_poison_count (event_poison_count)
     );
 
     reseed_stage #(
@@ -429,7 +431,8 @@
         .event_snapshot_accepted (event_snapshot_accepted),
         .event_snapshot_rejected (event_snapshot_rejected),
         .event_decode_error      (event_decode_error),
-        .event_field_count       (event_field_count)
+        .event_field_count       (event_field_count),
+        .event_poison_count      (event_poison_count)
     );
 
 endmodule
