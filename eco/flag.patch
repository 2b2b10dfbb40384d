--- a/rtl/dpda_gram.sv
+++ b/rtl/dpda_gram.sv
@@ -29,7 +29,10 @@
   input  logic [7:0]          result_entry,
   input  logic [127:0]        result_write_data,
   output logic                result_ack_toggle,
-  output logic [127:0]        result_read_data
+  output logic [127:0]        result_read_data,
+
+  input  logic                overflow_clear,
+  output logic                overflow
 );
 
   localparam int ENTRIES = 152;
@@ -403,4 +406,26 @@
   assign sum_sign_real = add_sum_real[63];
   assign sum_sign_imag = add_sum_imag[63];
 
+  // OVERFLOW FLAG
+  // An add overflows when both operands have one sign and the sum the other.
+  logic add_overflow;
+  logic overflow_clear_taken;
+
+  assign add_overflow = add_overflow_check && ((old_sign_real == addend_sign_real && sum_sign_real != old_sign_real) ||
+                                               (old_sign_imag == addend_sign_imag && sum_sign_imag != old_sign_imag));
+
+  // The clear comes from clk_cfg and lasts both clk_core cycles of its clk_cfg cycle. It is held off in the
+  // cycle after an add's write stage, so that an overflow set in the first of them is kept.
+  assign overflow_clear_taken = overflow_clear && !add_valid[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      overflow <= 1'b0;
+    end else if (add_overflow) begin
+      overflow <= 1'b1;
+    end else if (overflow_clear_taken) begin
+      overflow <= 1'b0;
+    end
+  end
+
 endmodule
--- a/rtl/dpda_regs.sv
+++ b/rtl/dpda_regs.sv
@@ -38,7 +38,9 @@
   output logic [7:0]         result_entry,
   output logic [127:0]       result_write_data,
   input  logic               result_ack_toggle,
-  input  logic [127:0]       result_read_data
+  input  logic [127:0]       result_read_data,
+  output logic               overflow_clear,
+  input  logic               overflow
 );
 
   localparam logic [1:0]  OKAY = 2'b00;
@@ -192,6 +194,7 @@
   assign start_taken = start_write && !start_refused;
   assign control_write = write_now && control_select && !(start_write && start_refused);
   assign status_write_strobe = write_now && status_select;
+  assign overflow_clear = status_write_strobe && write_data[7];
   assign irq_enable_write = write_now && irq_enable_select;
   assign result_access = executing && result_select && !result_refused;
   assign staging_write = result_access && access_is_write && (result_word != 2'd3);
@@ -400,7 +403,8 @@
   assign term_read = term_words[term_index];
   assign coef_read = coef_words[coef_index];
   assign control_value = {30'd0, accumulate, 1'b0};
-  assign status_value = {28'd0, smp_reset, core_reset, done, busy_status};
+  // OVERFLOW is a clk_core register read through this mux, timed as one clk_core cycle like the core inputs.
+  assign status_value = {24'd0, overflow, 3'd0, smp_reset, core_reset, done, busy_status};
   assign irq_enable_value = {31'd0, irq_enable};
   assign term_value_read = {17'd0, term_read[10:8], 1'b0, term_read[7:5], 1'b0, term_read[4:2], 2'd0, term_read[1:0]};
   assign coef_value_read = {16'd0, coef_read};
--- a/rtl/norris_dpda.sv
+++ b/rtl/norris_dpda.sv
@@ -97,6 +97,8 @@
   logic [127:0] result_write_data;
   logic         result_ack_toggle;
   logic [127:0] result_read_data;
+  logic         overflow_clear;
+  logic         overflow;
 
   dpda_regs u_regs (
     .clk_cfg               (clk_cfg),
@@ -135,7 +137,9 @@
     .result_entry          (result_entry),
     .result_write_data     (result_write_data),
     .result_ack_toggle     (result_ack_toggle),
-    .result_read_data      (result_read_data)
+    .result_read_data      (result_read_data),
+    .overflow_clear        (overflow_clear),
+    .overflow              (overflow)
   );
 
   // CAPTURE
@@ -337,7 +341,9 @@
     .result_entry          (result_entry),
     .result_write_data     (result_write_data),
     .result_ack_toggle     (result_ack_toggle),
-    .result_read_data      (result_read_data)
+    .result_read_data      (result_read_data),
+    .overflow_clear        (overflow_clear),
+    .overflow              (overflow)
   );
 
   // SCAN
