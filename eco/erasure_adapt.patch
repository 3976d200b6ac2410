diff --git a/rtl/ceanothus_ecr.sv b/rtl/ceanothus_ecr.sv
index bd8fb02..3e91ebb 100644
--- a/rtl/ceanothus_ecr.sv
+++ b/rtl/ceanothus_ecr.sv
@@ -464,6 +464,7 @@ module ceanothus_ecr #(
     logic [7:0] ref_word;
     logic       cancel_enable;
     logic       adapt_enable;
+    logic       erasure_adapt;
     logic [3:0] step;
     logic [9:0] bulk_delay;
     logic       coef_clear;
@@ -507,6 +508,7 @@ module ceanothus_ecr #(
         .ref_word        (ref_word),
         .cancel_enable   (cancel_enable),
         .adapt_enable    (adapt_enable),
+        .erasure_adapt   (erasure_adapt),
         .step            (step),
         .coef_clear      (coef_clear),
         .coef_read_req   (coef_read_req),
@@ -553,6 +555,7 @@ module ceanothus_ecr #(
         .core_rst_n      (core_rst_sync_n),
         .cancel_enable   (cancel_enable),
         .adapt_enable    (adapt_enable),
+        .erasure_adapt   (erasure_adapt),
         .step            (step),
         .bulk_delay      (bulk_delay),
         .coef_clear      (coef_clear),
diff --git a/rtl/ecr_canceller.sv b/rtl/ecr_canceller.sv
index aaa7d17..f2ef047 100644
--- a/rtl/ecr_canceller.sv
+++ b/rtl/ecr_canceller.sv
@@ -20,6 +20,7 @@ module ecr_canceller #(
 
     input  logic        cancel_enable,
     input  logic        adapt_enable,
+    input  logic        erasure_adapt,
     input  logic [3:0]  step,
     input  logic        coef_clear,
 
@@ -46,6 +47,7 @@ module ecr_canceller #(
 
     logic       control_enable;
     logic       control_adapt;
+    logic       control_erasure;
     logic [1:0] control_step;
     logic [1:0] step_limited;
     logic       last_phase;
@@ -57,10 +59,12 @@ module ecr_canceller #(
         if (!rst_n) begin
             control_enable <= 1'b0;
             control_adapt <= 1'b0;
+            control_erasure <= 1'b0;
             control_step <= 2'd0;
         end else if (last_phase) begin
             control_enable <= cancel_enable;
             control_adapt <= adapt_enable;
+            control_erasure <= erasure_adapt;
             control_step <= step_limited;
         end
     end
@@ -179,17 +183,22 @@ module ecr_canceller #(
     logic [1:0] update_step;
     logic       error_negative_i;
     logic       error_negative_q;
+    logic       error_valid;
 
-    assign update_on = slot_ring && control_adapt && adapt_ready;
+    // An erased sample carries no error, so the slot that uses it does
+    // not adapt unless CONTROL asks for the earlier rule.
+    assign update_on = slot_ring && control_adapt && adapt_ready && (error_valid || control_erasure);
     assign update_step = last_phase ? step_limited : control_step;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             error_negative_i <= 1'b0;
             error_negative_q <= 1'b0;
+            error_valid <= 1'b0;
         end else if (last_phase) begin
             error_negative_i <= cln_i[10];
             error_negative_q <= cln_q[10];
+            error_valid <= cln_valid;
         end
     end
 
diff --git a/rtl/ecr_regs.sv b/rtl/ecr_regs.sv
index a8f0acb..afd1ccb 100644
--- a/rtl/ecr_regs.sv
+++ b/rtl/ecr_regs.sv
@@ -31,6 +31,7 @@ module ecr_regs #(
     input  logic        core_rst_n,
     output logic        cancel_enable,
     output logic        adapt_enable,
+    output logic        erasure_adapt,
     output logic [3:0]  step,
     output logic [9:0]  bulk_delay,
     output logic        coef_clear,
@@ -258,7 +259,7 @@ module ecr_regs #(
                 read_value = {27'd0, status_flags};
             end
             ADDR_CONTROL: begin
-                read_value = {24'd0, step, 2'b00, adapt_enable, cancel_enable};
+                read_value = {24'd0, step, 1'b0, erasure_adapt, adapt_enable, cancel_enable};
             end
             ADDR_BULK_DELAY: begin
                 read_value = {22'd0, bulk_delay};
@@ -361,6 +362,7 @@ module ecr_regs #(
             write_ok          <= 1'b0;
             cancel_enable     <= 1'b0;
             adapt_enable      <= 1'b0;
+            erasure_adapt     <= 1'b0;
             step              <= STEP_RESET;
             bulk_delay        <= '0;
             coef_clear        <= 1'b0;
@@ -373,6 +375,7 @@ module ecr_regs #(
                 if (write_address == ADDR_CONTROL && write_strobe[0]) begin
                     cancel_enable <= write_data[0];
                     adapt_enable  <= write_data[1];
+                    erasure_adapt <= write_data[2];
                     step          <= write_data[7:4];
                 end
                 if (write_address == ADDR_BULK_DELAY) begin
