diff --git a/rtl/rpe_config.sv b/rtl/rpe_config.sv
index 61ea8dc..dca9250 100644
--- a/rtl/rpe_config.sv
+++ b/rtl/rpe_config.sv
@@ -15,6 +15,7 @@ module rpe_config (
   output logic         enable,
   output logic [7:0]   generation,
   output logic [7:0]   timeout_limit,
+  output logic [7:0]   epoch,
   input  logic [7:0]   coarse_time,
 
   output logic         fill_valid,
@@ -154,7 +155,6 @@ module rpe_config (
   end
 
   // registers
-  logic [7:0] epoch;
   logic       status_timeout;
   logic       status_drop;
   logic       status_miss;
diff --git a/rtl/rpe_remap.sv b/rtl/rpe_remap.sv
index b8ed7bc..4edb272 100644
--- a/rtl/rpe_remap.sv
+++ b/rtl/rpe_remap.sv
@@ -8,6 +8,7 @@ module rpe_remap (
   input  logic [126:0] compare_entry,
   input  logic [40:0]  compare_key,
   input  logic [56:0]  compare_extent,
+  input  logic [7:0]   epoch,
 
   output logic         increment_valid,
   output logic [7:0]   increment_tag,
@@ -91,11 +92,9 @@ module rpe_remap (
   };
 
   // remap stage
-  // the hit register takes the compare hit with no gate in front of it. Every consumer below
-  // reads this register and not the compare stage, so that a later qualification of the hit
-  // needs only a gate ahead of its input.
+  // a key hit on an entry of another epoch is taken as a miss
   always_ff @(posedge clk) begin
-    hit_q <= compare_hit;
+    hit_q <= compare_hit & (entry_epoch == epoch);
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/yelm_rpe.sv b/rtl/yelm_rpe.sv
index 1db34a1..9fdf4f8 100644
--- a/rtl/yelm_rpe.sv
+++ b/rtl/yelm_rpe.sv
@@ -73,6 +73,7 @@ module yelm_rpe #(
   logic         enable;
   logic [7:0]   generation;
   logic [7:0]   timeout_limit;
+  logic [7:0]   epoch;
   logic         fill_valid;
   logic         fill_ready;
   logic         fill_entry_valid;
@@ -108,6 +109,7 @@ module yelm_rpe #(
     .enable           (enable),
     .generation       (generation),
     .timeout_limit    (timeout_limit),
+    .epoch            (epoch),
     .coarse_time      (coarse_time),
     .fill_valid       (fill_valid),
     .fill_ready       (fill_ready),
@@ -240,6 +242,7 @@ module yelm_rpe #(
     .compare_entry   (compare_entry),
     .compare_key     (compare_key),
     .compare_extent  (compare_extent),
+    .epoch           (epoch),
     .increment_valid (increment_valid),
     .increment_tag   (increment_tag),
     .increment_count (increment_count),
