diff --git a/rtl/lane_buffer_ctrl.sv b/rtl/lane_buffer_ctrl.sv
index b71c337..5eb7b76 100644
--- a/rtl/lane_buffer_ctrl.sv
+++ b/rtl/lane_buffer_ctrl.sv
@@ -141,6 +141,7 @@ module lane_buffer_ctrl (
   logic               beat_load;
   logic               beat_hold;
   logic               reads_open;
+  logic               last_in_flight;
   logic               lvl_done;
   logic               lvl_valid_q;
   logic               lvl_first_q;
@@ -527,7 +528,10 @@ module lane_buffer_ctrl (
 
   // Hold the first beat of a TU until the queue is full or the whole TU is read.
   // This keeps the beats of a TU back to back on the level bus.
-  assign reads_open = out_active_q && out_half_q == head_half;
+  // A TU's last word counts as read once it has left the first tag stage,
+  // because from there it reaches the queue before the TU's beat 2 is due.
+  assign last_in_flight = tag_valid_q[0] && tag_out_q[0] && tag_last_q[0];
+  assign reads_open     = (out_active_q && out_half_q == head_half) || last_in_flight;
   assign beat_hold  = head_first && !beat_sub_q && ofifo_count_q != 3'd5 && reads_open;
   assign beat_load  = (!lvl_valid_q || lvl_ready) && ofifo_count_q != 3'd0 && !beat_hold;
   assign ofifo_pop = beat_load && beat_sub_q;
