--- a/rtl/dpda_gram.sv
+++ b/rtl/dpda_gram.sv
@@ -153,9 +153,13 @@
   (* keep *) logic [8:0] sample_index;
   (* keep *) logic [LANES-1:0] lane_accumulate_enable;
   logic add_finished;
+  logic sample_inside;
+
+  // The filter runs off the capture at decimated samples 0 to 5 and 506 to 511, so no lane accumulates them.
+  assign sample_inside = sample_index >= 9'd6 && sample_index <= 9'd505;
 
   assign sweep_index = sample_index;
-  assign accumulate_enable = lane_accumulate_enable;
+  assign accumulate_enable = lane_accumulate_enable & {LANES{sample_inside}};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
