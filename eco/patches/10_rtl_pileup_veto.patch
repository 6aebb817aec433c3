--- a/rtl/gl_coinc.v
+++ b/rtl/gl_coinc.v
@@ -12,6 +12,7 @@
     output        out_ready,
     input  [9:0]  veto_win,
     input  [9:0]  coinc_win,
+    input         pileup_veto,
     output        rec_valid,
     output        rec_header,
     output [35:0] rec_data,
@@ -117,7 +118,8 @@
     // needs two records, and its push waits one cycle behind the header.
     wire        leaving_valid = window_valid[7];
     wire        leaving_first = window_first[7];
-    wire        leaving_veto = window_veto[7];
+    // With pileup_veto set, a hit with its pile-up flag leaves as a vetoed hit.
+    wire        leaving_veto = window_veto[7] | (pileup_veto & window_hit[7][0]);
     wire        leaving_sent = leaving_valid & ~leaving_veto;
     wire        leaving_records = leaving_valid & (leaving_first | ~leaving_veto);
     wire        leaving_two = leaving_sent & leaving_first;
--- a/rtl/gl_ring.v
+++ b/rtl/gl_ring.v
@@ -26,7 +26,8 @@
     output [9:0]  coinc_win,
     output [15:0] lag_max,
     output [15:0] idle_max,
-    output        status_clear
+    output        status_clear,
+    output        pileup_veto
 );
 
     localparam [54:0] CONFIG_RESET = {1'b0, 16'd8192, 16'd1024, 10'd16, 10'd16, 2'b11};
@@ -174,6 +175,30 @@
         end
     end
 
+    // Pile-up veto, configuration bit 55
+    // Shadow and configuration bit on their domains' free-running clocks, each
+    // loaded with its enable on the same edges as the gated registers above.
+    reg          shadow_pileup;
+    reg          configuration_pileup;
+
+    always @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n) begin
+            shadow_pileup <= 1'b0;
+        end else if (load_accept) begin
+            shadow_pileup <= shift_register[55];
+        end
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            configuration_pileup <= 1'b0;
+        end else if (load_event) begin
+            configuration_pileup <= shadow_pileup;
+        end
+    end
+
+    assign pileup_veto = configuration_pileup;
+
     assign link_en = configuration[1:0];
     assign veto_win = configuration[11:2];
     assign coinc_win = configuration[21:12];
--- a/rtl/gunnlod_core.v
+++ b/rtl/gunnlod_core.v
@@ -131,6 +131,7 @@
     wire [2:0]  lat_max;
     wire [7:0]  lat_viol;
     wire [15:0] vetoed_cnt;
+    wire        pileup_veto;
 
     gl_clkrst u_clkrst (
         .core_clk   (core_clk),
@@ -333,6 +334,7 @@
         .out_ready    (out_ready),
         .veto_win     (veto_win),
         .coinc_win    (coinc_win),
+        .pileup_veto  (pileup_veto),
         .rec_valid    (rec_valid),
         .rec_header   (rec_header),
         .rec_data     (rec_data),
@@ -381,7 +383,8 @@
         .coinc_win    (coinc_win),
         .lag_max      (lag_max),
         .idle_max     (idle_max),
-        .status_clear (status_clear)
+        .status_clear (status_clear),
+        .pileup_veto  (pileup_veto)
     );
 
 endmodule
