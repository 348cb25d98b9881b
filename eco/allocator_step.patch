diff --git a/rtl/rpe_replica_table.sv b/rtl/rpe_replica_table.sv
index 5a2b676..80d3295 100644
--- a/rtl/rpe_replica_table.sv
+++ b/rtl/rpe_replica_table.sv
@@ -74,59 +74,41 @@ module rpe_replica_table (
   end
 
   // allocator head
-  // The head and the entry after it are offered in turn, so one live entry in the ring is
-  // passed without a gap in the headers. Both live bits are looked up a cycle ahead from
-  // registered indexes; a clear in the same cycle is missed, which only skips a free entry.
+  // The head offers only itself. A live head is passed in a cycle of its own with no
+  // offer, so the head moves at most one entry a cycle, with or without a take, and a
+  // lap takes at least 1,024 cycles whatever is live. The live bit is looked up a cycle
+  // ahead from a registered index; a clear in the same cycle is missed, which only skips
+  // a free entry. The indexes two and three ahead are the registers of the earlier head,
+  // which looked at two entries a cycle; they are kept so that the change is one of wiring.
   logic [9:0] head_id;
   logic [9:0] head_plus_one;
   logic [9:0] head_plus_two;
   logic [9:0] head_plus_three;
   logic [8:0] head_lap;
   logic       head_live;
-  logic       second_live;
-  logic       offer_second;
-  logic [1:0] head_step;
+  logic       head_step;
   logic [9:0] step_id;
   logic [9:0] step_plus_one;
   logic [9:0] step_plus_two;
   logic [9:0] step_plus_three;
   logic       step_wraps;
 
-  assign offer_second = head_live;
+  assign head_step = table_alloc_take | head_live;
 
   always_comb begin
-    if (table_alloc_take) begin
-      head_step = offer_second ? 2'd2 : 2'd1;
-    end else if (head_live) begin
-      head_step = second_live ? 2'd2 : 2'd1;
+    if (head_step) begin
+      step_id = head_plus_one;
+      step_plus_one = head_plus_two;
+      step_plus_two = head_plus_three;
+      step_plus_three = head_plus_three + 10'd1;
     end else begin
-      head_step = 2'd0;
+      step_id = head_id;
+      step_plus_one = head_plus_one;
+      step_plus_two = head_plus_two;
+      step_plus_three = head_plus_three;
     end
   end
 
-  always_comb begin
-    case (head_step)
-      2'd0: begin
-        step_id = head_id;
-        step_plus_one = head_plus_one;
-        step_plus_two = head_plus_two;
-        step_plus_three = head_plus_three;
-      end
-      2'd1: begin
-        step_id = head_plus_one;
-        step_plus_one = head_plus_two;
-        step_plus_two = head_plus_three;
-        step_plus_three = head_plus_three + 10'd1;
-      end
-      default: begin
-        step_id = head_plus_two;
-        step_plus_one = head_plus_three;
-        step_plus_two = head_plus_three + 10'd1;
-        step_plus_three = head_plus_three + 10'd2;
-      end
-    endcase
-  end
-
   assign step_wraps = (step_id < head_id);
 
   always_ff @(posedge clk) begin
@@ -137,7 +119,6 @@ module rpe_replica_table (
       head_plus_three <= 10'd3;
       head_lap <= '0;
       head_live <= 1'b0;
-      second_live <= 1'b0;
     end else begin
       head_id <= step_id;
       head_plus_one <= step_plus_one;
@@ -145,13 +126,12 @@ module rpe_replica_table (
       head_plus_three <= step_plus_three;
       head_lap <= head_lap + 9'(step_wraps);
       head_live <= live[step_id];
-      second_live <= live[step_plus_one];
     end
   end
 
-  assign table_alloc_id = offer_second ? head_plus_one : head_id;
-  assign table_alloc_lap = head_lap + 9'(offer_second & (head_id == 10'd1023));
-  assign table_alloc_ready = ~(head_live & second_live) & ~table_queue_full[table_alloc_id[1:0]];
+  assign table_alloc_id = head_id;
+  assign table_alloc_lap = head_lap;
+  assign table_alloc_ready = ~head_live & ~table_queue_full[table_alloc_id[1:0]];
 
   // declarations shared by the banks, the match and the pointer
   logic       pointer_go;
