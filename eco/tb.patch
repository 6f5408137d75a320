tb.patch : the benches of release 1.1

The bench reads the ECO's vectors from build/eco/src/tb/vectors, fails a
run whose vector files cannot be read, and prints how many beats taken held
0 to 3 poisoned fields. The four-state reset bench
reads POISON_COUNT after the reset and requires a known 0.

--- a/tb/fast_decoder_tb.sv
+++ b/tb/fast_decoder_tb.sv
@@ -18,6 +18,10 @@
     localparam int APB_TIMEOUT = 400;
     localparam int RETRIES     = 100;
 
+    // Release 1.1 reads the vectors that the patched generator writes into
+    // the ECO's copy of the sources; the bench runs from the project's root.
+    localparam string VECTORS = "build/eco/src/tb/vectors/";
+
     // ------------------------------------------------------------------------
     // Vector words
     // ------------------------------------------------------------------------
@@ -345,6 +349,36 @@
     // Outputs are judged once the first core reset has acted
     bit reset_acted = 1'b0;
 
+    // Beats taken by the number of their poisoned fields, beats with both
+    // poisoned and clean fields, and empty slots whose poison bit is set.
+    // They show which POISON_COUNT cases a run holds; the count itself is
+    // judged by the register reads against the model.
+    int poison_beats [LANES + 1];
+    int mixed_beats  = 0;
+    int stale_poison = 0;
+
+    always @(posedge core_clk) begin
+        int poisoned;
+        int valid;
+
+        if (reset_acted && egr_tvalid === 1'b1 && egr_tready) begin
+            poisoned = 0;
+            valid    = 0;
+            for (int slot = 0; slot < LANES; slot++) begin
+                if (egr_tuser[19 * slot + 18] === 1'b1) begin
+                    valid++;
+                    if (egr_tuser[19 * slot + 17] === 1'b1)
+                        poisoned++;
+                end else if (egr_tuser[19 * slot + 17] === 1'b1) begin
+                    stale_poison++;
+                end
+            end
+            poison_beats[poisoned]++;
+            if (poisoned > 0 && poisoned < valid)
+                mixed_beats++;
+        end
+    end
+
     always @(posedge core_clk) begin
         bit any;
 
@@ -1004,18 +1038,41 @@
     // Players finished
     int   players_done  = 0;
 
+    localparam string VECTOR_FILES [5] = '{".ing", ".rsd", ".apb", ".ctl", ".exp"};
+
     initial begin
         int lane;
+        int vector_file;
+        bit vectors_read;
 
+        vectors_read = 1'b1;
         if (!$value$plusargs("test=%s", test_name))
             test_name = "peak_workload";
         $display("run %s", test_name);
         show_latency = test_name == "latency";
-        $readmemh({"tb/vectors/", test_name, ".ing"}, ing_mem);
-        $readmemh({"tb/vectors/", test_name, ".rsd"}, rsd_mem);
-        $readmemh({"tb/vectors/", test_name, ".apb"}, apb_mem);
-        $readmemh({"tb/vectors/", test_name, ".ctl"}, ctl_mem);
-        $readmemh({"tb/vectors/", test_name, ".exp"}, exp_mem);
+        $readmemh({VECTORS, test_name, ".ing"}, ing_mem);
+        $readmemh({VECTORS, test_name, ".rsd"}, rsd_mem);
+        $readmemh({VECTORS, test_name, ".apb"}, apb_mem);
+        $readmemh({VECTORS, test_name, ".ctl"}, ctl_mem);
+        $readmemh({VECTORS, test_name, ".exp"}, exp_mem);
+
+        // A run without its vectors would end at once with nothing checked,
+        // so every file must open and the control list must start with the
+        // watchdog step that the generator writes first.
+        foreach (VECTOR_FILES[index]) begin
+            vector_file = $fopen({VECTORS, test_name, VECTOR_FILES[index]}, "r");
+            if (vector_file == 0) begin
+                $display("cannot read %s%s%s", VECTORS, test_name, VECTOR_FILES[index]);
+                vectors_read = 1'b0;
+            end else begin
+                $fclose(vector_file);
+            end
+        end
+        if (!vectors_read || ctl_mem[0][63:60] !== CTL_WATCHDOG) begin
+            $display("no vectors of run %s in %s", test_name, VECTORS);
+            $display("BENCH FAIL");
+            $finish;
+        end
 
         for (lane = 0; lane < LANES; lane++) begin
             lane_count[lane]     = 0;
@@ -1074,6 +1131,9 @@
             $display("lane %0d: %0d fields checked", lane, lane_head[lane]);
         if (peak_open)
             fail("the peak window was never closed");
+        $display("poisoned fields by beat: %0d beats with none, %0d with 1, %0d with 2, %0d with 3; %0d mixed; %0d empty slots with the poison bit",
+                 poison_beats[0], poison_beats[1], poison_beats[2], poison_beats[3], mixed_beats,
+                 stale_poison);
         $display("FIGURE cycles %0d", cycle);
         if (failures == 0)
             $display("BENCH PASS");
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -140,6 +140,24 @@
         apb_penable = 1'b0;
         repeat (10) @(negedge apb_clk);
 
+        // Release 1.1: POISON_COUNT must read a known 0 after the reset
+        apb_psel  = 1'b1;
+        apb_paddr = 16'h0028;
+        @(posedge apb_clk);
+        @(negedge apb_clk);
+        apb_penable = 1'b1;
+        for (int waited = 0; waited < 100 && apb_pready !== 1'b1; waited++)
+            @(posedge apb_clk);
+        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) begin
+            failures++;
+            $display("POISON_COUNT read: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr,
+                     apb_prdata);
+        end
+        @(negedge apb_clk);
+        apb_psel    = 1'b0;
+        apb_penable = 1'b0;
+        repeat (10) @(negedge apb_clk);
+
         if (failures == 0)
             $display("BENCH PASS");
         else begin
