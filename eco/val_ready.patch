diff --git a/rtl/taupe_lu.sv b/rtl/taupe_lu.sv
index 16948f2..72e9b40 100644
--- a/rtl/taupe_lu.sv
+++ b/rtl/taupe_lu.sv
@@ -394,6 +394,8 @@ module taupe_lu (
   logic [3:0][63:0] fo_data;
   logic [3:0]       fo_credit;
 
+  // START takes effect a cycle before BUSY rises, and val_ready is
+  // registered, so the write holds the stream as BUSY does.
   top_values u_values (
     .clk           (clk_core),
     .rst_n         (core_rst_n[RST_VALUES]),
@@ -402,7 +404,7 @@ module taupe_lu (
     .val_last      (val_last),
     .val_data      (val_data),
     .val_ready     (val_ready),
-    .hold          (busy),
+    .hold          (busy || start_write),
     .enable        (enable),
     .last_accepted (last_accepted),
     .empty         (values_empty),
diff --git a/tb/taupe_lu_tb.sv b/tb/taupe_lu_tb.sv
index cbc0255..acd38e9 100644
--- a/tb/taupe_lu_tb.sv
+++ b/tb/taupe_lu_tb.sv
@@ -79,6 +79,10 @@ module taupe_lu_tb;
   localparam int PIVOT_LAG       = 3;
   localparam int RECIP_CYCLES    = 20;
 
+  // Diagonal matrix and val_last delays around a START write
+  localparam int DIAGONAL_START  = 8;
+  localparam int START_DELAYS    = 12;
+
   localparam int OKAY        = 0;
   localparam int SLVERR      = 2;
   localparam int NO_RESPONSE = -1;
@@ -1940,6 +1944,58 @@ module taupe_lu_tb;
     axi_ready_pct = 100;
   endtask
 
+  // The last diagonal value comes as val_last delay cycles after a START
+  // write is posted, with ENABLE set. A diagonal matrix is its own factors,
+  // so the value left by the factorization before is still the right one.
+  // A beat taken before BUSY joins the factorization, a later one waits for
+  // its end and starts a second. Either start is at least two cycles after
+  // the beat, so CYCLES is at most the bench's count less two.
+  task automatic last_beat_around_start(input int delay, output bit waited);
+    string       what;
+    logic [31:0] data;
+    longint      taken_edge;
+    what = $sformatf("val_last %0d cycles after a START write", delay);
+    step = what;
+    set_ctrl(ENABLE);
+    stream_range(0, beat_count - 2, 0);
+
+    irq_enabled   = 0;
+    irq_low_known = 1;
+    idle_known    = 0;
+    waited        = 0;
+    taken_edge    = 0;
+    arm_scoreboard(case_halt);
+    sync_axi();
+    fork
+      begin
+        write_ok(CTRL, ENABLE | START);
+        if (!busy_known && !sb_done) begin
+          busy_known = 1;
+          busy_from  = edge_count + 1;
+        end
+      end
+      begin
+        clk_ticks(delay);
+        send_beat(beat_count - 1, 1);
+        taken_edge = edge_count;
+      end
+      begin
+        wait_factorization(what);
+        if (taken_edge == 0) begin
+          waited = 1;
+          arm_scoreboard(case_halt);
+          wait_factorization(what);
+        end
+      end
+    join
+
+    check_outcome(what, meta[8], int'(meta[9]), 1);
+    read_ok(CYCLES, data);
+    if (longint'(data) > factorization_cycles() - 2)
+      fail($sformatf("CYCLES %0d, the bench counted %0d from val_last to the last factor: the start came less than two cycles after the beat, which was taken while BUSY",
+                     data, factorization_cycles()));
+  endtask
+
   task automatic test_axi_errors();
     logic [31:0] stored;
     logic [31:0] data;
@@ -1948,6 +2004,8 @@ module taupe_lu_tb;
     longint      start_edge;
     longint      response_edge;
     int          used_lane;
+    int          waits;
+    bit          waited;
 
     axi_ready_pct = 40;
     check_reset_values("after power-on");
@@ -2080,6 +2138,19 @@ module taupe_lu_tb;
     factorize("after refused writes");
     $display("FIGURE cycles %0d", factorization_cycles());
     axi_ready_pct = 100;
+
+    step = "val_last around a START write";
+    diagonal_case(DIAGONAL_START);
+    program_case();
+    factorize("diagonal");
+    waits = 0;
+    for (int delay = 0; delay < START_DELAYS; delay++) begin
+      last_beat_around_start(delay, waited);
+      waits += int'(waited);
+    end
+    if (waits == 0 || waits == START_DELAYS)
+      fail($sformatf("%0d of %0d val_last beats waited for the factorization begun by START, so the delays missed the cycle in which START takes effect",
+                     waits, START_DELAYS));
   endtask
 
   task automatic test_reset_core();
