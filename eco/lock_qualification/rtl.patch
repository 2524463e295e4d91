--- a/rtl/bcdr.sv
+++ b/rtl/bcdr.sv
@@ -390,7 +390,7 @@
     .phase_field     (ending_offset[27:8]),
     .frequency_field (ending_frequency[23:8]),
     .energy          (error_energy[39:12]),
-    .locked          (lock_count == 6'd63),
+    .locked          (lock_count >= 6'd16),
     .preamble        (preamble_type),
     .source          (burst_source),
     .rpt_ready       (rpt_ready),
