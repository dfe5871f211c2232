diff --git a/rtl/fecd_egress.sv b/rtl/fecd_egress.sv
index 96d1780..f5167f1 100644
--- a/rtl/fecd_egress.sv
+++ b/rtl/fecd_egress.sv
@@ -21,6 +21,7 @@ module fecd_egress (
   input  logic [31:0] count_uncorrectable,
   input  logic [31:0] count_stalls,
   input  logic [15:0] count_dropped,
+  input  logic [7:0]  window,
   input  logic [15:0] status_interval,
   output logic        egr_valid,
   input  logic        egr_ready,
@@ -485,7 +486,7 @@ module fecd_egress (
     fifo_write = header_write || data_write || status_write;
     if (status_active) begin
       case (status_word)
-        3'd0:    fifo_data = {TYPE_STATUS, 44'd0, sent_sequence};
+        3'd0:    fifo_data = {TYPE_STATUS, 20'd0, window, status_interval, sent_sequence};
         3'd1:    fifo_data = {sample_clean, sample_started};
         3'd2:    fifo_data = {sample_symbols, sample_corrected};
         3'd3:    fifo_data = {sample_uncorrectable, sample_miscorrected};
diff --git a/rtl/thames_fecd.sv b/rtl/thames_fecd.sv
index 1ed2a72..80b00c6 100644
--- a/rtl/thames_fecd.sv
+++ b/rtl/thames_fecd.sv
@@ -382,6 +382,7 @@ module thames_fecd
     .count_uncorrectable (count_uncorrectable),
     .count_stalls        (count_stalls),
     .count_dropped       (dropped_packets),
+    .window              (window),
     .status_interval     (status_interval),
     .egr_valid           (egr_valid),
     .egr_ready           (egr_ready),
