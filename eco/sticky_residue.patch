diff --git a/rtl/rpe_config.sv b/rtl/rpe_config.sv
--- a/rtl/rpe_config.sv
+++ b/rtl/rpe_config.sv
@@ -159,6 +159,7 @@
   logic       status_drop;
   logic       status_miss;
   logic       status_cfg_error;
+  logic       status_residue;
   // The B0 respin taps status_select, status_write and read_data, so all three are
   // kept under their names.
   (* keep *) logic status_select;
@@ -194,11 +195,13 @@
       status_drop <= 1'b0;
       status_miss <= 1'b0;
       status_cfg_error <= 1'b0;
+      status_residue <= 1'b0;
     end else begin
       status_timeout <= event_pulses[6] | (status_timeout & ~(status_write & write_data[0]));
       status_drop <= event_pulses[4] | (status_drop & ~(status_write & write_data[1]));
       status_miss <= event_pulses[1] | (status_miss & ~(status_write & write_data[3]));
       status_cfg_error <= (packet_done & is_unknown) | (status_cfg_error & ~(status_write & write_data[4]));
+      status_residue <= event_pulses[5] | (status_residue & ~(status_write & write_data[2]));
     end
   end
 
@@ -231,7 +234,7 @@
     end else if (address == ADDRESS_EPOCH) begin
       read_data = {24'b0, epoch};
     end else if (status_select) begin
-      read_data = {27'b0, status_cfg_error, status_miss, 1'b0, status_drop, status_timeout};
+      read_data = {27'b0, status_cfg_error, status_miss, status_residue, status_drop, status_timeout};
     end else if (address == ADDRESS_TIME) begin
       read_data = {24'b0, coarse_time};
     end
