--- a/rtl/pic_sequencer.sv
+++ b/rtl/pic_sequencer.sv
@@ -233,8 +233,7 @@
   logic                 completion_push;
   logic                 reject_now;
 
-  assign reject_now = (take_event && event_head[EVENT_OP_LSB +: 2] == OP_INVALID)
-                   || (state == ST_CHECK && summary_valid && walk_mask != '0 && range_error);
+  assign reject_now = state == ST_CHECK && summary_valid && walk_mask != '0 && range_error;
   // push only when the fifo has room, which keeps at most ten events in the block
   assign completion_push = state == ST_COMPLETE && !event_discard && !event_in_reset
                         && completion_toggle == completion_seen && !completion_full;
