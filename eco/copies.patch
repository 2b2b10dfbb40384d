Both respin revisions: the write stage of the basis store reads merge_term[3] from the channels' merge copies,
each of which loads the same bit of merge_term[2] on every clock edge, and takes the copies that revision A's
netlist reads in its place. The respin's netlist then reads the registers that revision A's layout reads, so the
sign-off command's equivalence pairs them by name. Applied before flag.patch (and skip.patch for revision B).

--- a/rtl/dpda_store.sv
+++ b/rtl/dpda_store.sv
@@ -58,11 +58,21 @@
     end
   end
 
+  // MERGE TERM OF THE WRITE STAGE
+  // merge_term[3] and the channels' merge copies (CONTROL COPIES below) load the same bits of merge_term[2] on
+  // every clock edge, so after the first edge each copy equals merge_term[3]. The write stage reads the copies
+  // that revision A's netlist reads in its place: bit 3 from merge_hi_copy[3] of channel 1, bit 2 from
+  // merge_slot_copy[2] of channel 0, bits 1 and 0 from merge_slot_copy of channel 1.
+  logic [3:0] merge_term_read;
+
+  assign merge_term_read = {gen_channel[1].merge_hi_copy[3], gen_channel[0].merge_slot_copy[2],
+                            gen_channel[1].merge_slot_copy[1:0]};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       build_done <= 1'b0;
     end else begin
-      build_done <= merge_valid[3] && merge_term[3] == 4'd15 && merge_index[3] == 9'd511;
+      build_done <= merge_valid[3] && merge_term_read == 4'd15 && merge_index[3] == 9'd511;
     end
   end
 
@@ -139,8 +149,8 @@
     assign build_read = build_valid && build_index[8] == 1'(channel);
     assign build_write = merge_valid[3] && merge_index[3][8] == 1'(channel);
     assign sweep_read = sweep_valid && sweep_index[8] == 1'(channel);
-    assign access_lo = (build_read && !build_term[3]) || (build_write && !merge_term[3][3]) || sweep_read;
-    assign access_hi = (build_read && build_term[3]) || (build_write && merge_term[3][3]) || sweep_read;
+    assign access_lo = (build_read && !build_term[3]) || (build_write && !merge_term_read[3]) || sweep_read;
+    assign access_hi = (build_read && build_term[3]) || (build_write && merge_term_read[3]) || sweep_read;
 
     always_comb begin
       if (build_write) begin
