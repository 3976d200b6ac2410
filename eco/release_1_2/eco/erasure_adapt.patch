diff --git a/design.json b/design.json
index 8edfdf4..fa49f29 100644
--- a/design.json
+++ b/design.json
@@ -97,6 +97,7 @@
       "+test=throughput",
       "+test=reset_rx",
       "+test=relock",
+      "+test=erasure",
       "+test=workload"
     ]
   },
diff --git a/model/ecr_model_pkg.sv b/model/ecr_model_pkg.sv
index ddbcf5d..ff36c27 100644
--- a/model/ecr_model_pkg.sv
+++ b/model/ecr_model_pkg.sv
@@ -710,6 +710,7 @@ package ecr_model_pkg;
         return word[3] ? 2 * (word & 7) - 7 : 0;
     endfunction
 
+    // The value of a control event is the CONTROL register word.
     localparam int EVENT_CONTROL = 0;
     localparam int EVENT_CLEAR   = 1;
     localparam int EVENT_OFFSET  = 2;
@@ -725,9 +726,12 @@ package ecr_model_pkg;
         int fill;
         bit enable_next;
         bit adapt_next;
+        bit erasure_next;
         int step_next;
         int last_i;
         int last_q;
+        bit last_valid;
+        longint adapted_slots;   // enabled slots with adapt(n) = 1, not part of the state
         // Alignment of the reference and control changes scheduled by
         // slot, for a testbench that cannot see the slot boundaries
         int     offset;
@@ -744,9 +748,12 @@ package ecr_model_pkg;
             fill = 0;
             enable_next = 0;
             adapt_next = 0;
+            erasure_next = 0;
             step_next = 0;
             last_i = 0;
             last_q = 0;
+            last_valid = 0;
+            adapted_slots = 0;
             estimate_i = 0;
             estimate_q = 0;
             foreach (history[i]) begin
@@ -765,9 +772,12 @@ package ecr_model_pkg;
             twin.fill = fill;
             twin.enable_next = enable_next;
             twin.adapt_next = adapt_next;
+            twin.erasure_next = erasure_next;
             twin.step_next = step_next;
             twin.last_i = last_i;
             twin.last_q = last_q;
+            twin.last_valid = last_valid;
+            twin.adapted_slots = adapted_slots;
             twin.offset = offset;
             twin.event_slot = event_slot;
             twin.event_kind = event_kind;
@@ -787,7 +797,7 @@ package ecr_model_pkg;
             for (int i = 0; i < event_slot.size(); i++) begin
                 if (event_slot[i] <= at_slot) begin
                     case (event_kind[i])
-                        EVENT_CONTROL: set_controls(event_value[i][0], event_value[i][1], event_value[i] >> 2);
+                        EVENT_CONTROL: set_control_word(event_value[i]);
                         EVENT_CLEAR:   clear_after_slot();
                         default:       offset = event_value[i];
                     endcase
@@ -801,7 +811,8 @@ package ecr_model_pkg;
 
         function bit same_as(ecr_canceller_model other);
             if (offset != other.offset || fill != other.fill || enable_next != other.enable_next
-                || adapt_next != other.adapt_next || step_next != other.step_next
+                || adapt_next != other.adapt_next || erasure_next != other.erasure_next
+                || step_next != other.step_next || last_valid != other.last_valid
                 || estimate_i != other.estimate_i || estimate_q != other.estimate_q
                 || event_slot.size() != 0 || other.event_slot.size() != 0) begin
                 return 0;
@@ -811,10 +822,10 @@ package ecr_model_pkg;
 
         // Start from a known state: coefficients read back while
         // adaptation was off, the words of the last enabled slots (newest
-        // first) and the last cleaned sample.
+        // first) and the last cleaned sample with its valid flag.
         function void load_state(const ref int read_i [], const ref int read_q [], const ref int words [],
-                                 input bit enable, input bit adapt, input int step, input int clean_i,
-                                 input int clean_q);
+                                 input bit enable, input bit adapt, input bit erasure, input int step,
+                                 input int clean_i, input int clean_q, input bit clean_valid);
             longint sum_i;
             longint sum_q;
             foreach (coef_i[k]) begin
@@ -825,9 +836,10 @@ package ecr_model_pkg;
                 history[k] = words[k];
             end
             fill = taps + 3;
-            set_controls(enable, adapt, step);
+            set_controls(enable, adapt, erasure, step);
             last_i = clean_i;
             last_q = clean_q;
+            last_valid = clean_valid;
             sum_i = 0;
             sum_q = 0;
             for (int k = 0; k < taps; k++) begin
@@ -846,24 +858,34 @@ package ecr_model_pkg;
         endfunction
 
         // Controls sampled in this slot's phase 6, for the next slot
-        function void set_controls(bit enable, bit adapt, int step);
+        function void set_controls(bit enable, bit adapt, bit erasure, int step);
             enable_next = enable;
             adapt_next = adapt;
+            erasure_next = erasure;
             step_next = (step > MAX_STEP) ? MAX_STEP : step;
         endfunction
 
+        // CONTROL bits: 0 CANCEL_EN, 1 ADAPT_EN, 2 ERASURE_ADAPT, 7:4 STEP
+        function void set_control_word(int word);
+            set_controls(word[0], word[1], word[2], (word >> 4) & 15);
+        endfunction
+
         // Clear seen during this slot: zero coefficients after it, restart the fill
         function void clear_after_slot();
             clear_all();
             fill = 0;
         endfunction
 
-        function void slot(int sample_i, int sample_q, int word, output int clean_i, output int clean_q);
+        // valid is the slot's rx_valid, 0 for an erasure
+        function void slot(int sample_i, int sample_q, bit valid, int word, output int clean_i,
+                           output int clean_q);
             bit enable;
             bit adapt;
+            bit erasure;
             int step;
             enable = enable_next;
             adapt = adapt_next;
+            erasure = erasure_next;
             step = step_next;
 
             if (enable && fill >= taps) begin
@@ -900,7 +922,12 @@ package ecr_model_pkg;
                 estimate_i = int'(sum_i >>> 11);
                 estimate_q = int'(sum_q >>> 11);
 
-                update = adapt && fill >= taps + 3;
+                // The error of the previous slot drives the update, so an
+                // erasure there holds it unless ERASURE_ADAPT is set.
+                update = adapt && fill >= taps + 3 && (last_valid || erasure);
+                if (adapt) begin
+                    adapted_slots++;
+                end
                 if (update) begin
                     sign_i = (last_i >= 0) ? 1 : -1;
                     sign_q = (last_q >= 0) ? 1 : -1;
@@ -922,6 +949,7 @@ package ecr_model_pkg;
             end
             last_i = clean_i;
             last_q = clean_q;
+            last_valid = valid;
         endfunction
     endclass
 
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
diff --git a/tb/ceanothus_ecr_tb.sv b/tb/ceanothus_ecr_tb.sv
index a0ba339..9f51fd4 100644
--- a/tb/ceanothus_ecr_tb.sv
+++ b/tb/ceanothus_ecr_tb.sv
@@ -217,6 +217,8 @@ module ceanothus_ecr_tb;
     int        echo_base = 0;
     longint    erase_syncs_from = -1;
     longint    erase_syncs_to = -1;
+    longint    burst_from = -1;
+    longint    burst_to = -1;
     int        jump_pending = 0;
 
     longint rx_edge = -1;
@@ -272,6 +274,7 @@ module ceanothus_ecr_tb;
         int          sample_i;
         int          sample_q;
         bit          erase;
+        bit          blank;
         edge_entry_t entry;
 
         while (jump_pending > 0) begin
@@ -281,6 +284,7 @@ module ceanothus_ecr_tb;
 
         stream = stream_index(transmitter.field, transmitter.segment, transmitter.position);
         erase = stream >= erase_syncs_from && stream <= erase_syncs_to && transmitter.position < 4;
+        blank = stream >= burst_from && stream <= burst_to;
         z = transmitter.next(segment_start, field_start);
         level = 2 * z - 7;
 
@@ -305,6 +309,13 @@ module ceanothus_ecr_tb;
         sample_i = clamp(round_real(main_i + echo_i + sample_noise * random.gaussian()), 10);
         sample_q = clamp(round_real(main_q + echo_q + sample_noise * random.gaussian()), 10);
 
+        // a burst models a front end that blanks its output
+        if (blank) begin
+            erase = 1'b1;
+            sample_i = 0;
+            sample_q = 0;
+        end
+
         rx_valid <= !erase;
         rx_soft <= erase ? 8'd0 : 8'(clamp(round_real(16.0 * level + soft_noise * random.gaussian()), 8));
         rx_sample_i <= 10'(sample_i);
@@ -352,6 +363,7 @@ module ceanothus_ecr_tb;
     bit     gap_pending = 1'b0;
     int     last_clean_i = 0;
     int     last_clean_q = 0;
+    bit     last_clean_valid = 1'b0;
     int     known_offset = 0;
 
     // Transmit symbols whose reference words may differ from the pins
@@ -404,6 +416,10 @@ module ceanothus_ecr_tb;
             end
             return;
         end
+        if (valid && !entry.valid) begin
+            fail($sformatf("cleaned sample at rx edge %0d flagged valid, but the sample captured at edge %0d was erased",
+                           launch_edge, slot_edge));
+        end
         if (!valid && !clean_started) begin
             return;
         end
@@ -415,6 +431,7 @@ module ceanothus_ecr_tb;
         last_slot_edge = slot_edge;
         last_clean_i = clean_i;
         last_clean_q = clean_q;
+        last_clean_valid = entry.valid;
 
         if (!canceller_checking) begin
             return;
@@ -433,7 +450,7 @@ module ceanothus_ecr_tb;
                 pool.delete(i);
                 continue;
             end
-            pool[i].slot(entry.sample_i, entry.sample_q, word, expect_i, expect_q);
+            pool[i].slot(entry.sample_i, entry.sample_q, entry.valid, word, expect_i, expect_q);
             pool[i].apply_events(slot_edge);
             if (slot_edge + pool[i].offset >= phantom_first && slot_edge + pool[i].offset - taps - 3 <= phantom_last) begin
                 continue;
@@ -553,7 +570,8 @@ module ceanothus_ecr_tb;
                         break;
                     end
                     stepped.slot(record.by_edge[edge_index % EDGE_RING].sample_i,
-                                 record.by_edge[edge_index % EDGE_RING].sample_q, word, unused_i, unused_q);
+                                 record.by_edge[edge_index % EDGE_RING].sample_q,
+                                 record.by_edge[edge_index % EDGE_RING].valid, word, unused_i, unused_q);
                     stepped.apply_events(edge_index);
                 end
                 if (!usable) begin
@@ -825,6 +843,7 @@ module ceanothus_ecr_tb;
 
     bit     control_cancel = 1'b0;
     bit     control_adapt = 1'b0;
+    bit     control_erasure = 1'b0;
     int     control_step = 2;
     int     bulk_delay = 0;
     int     expected_corrected = 0;
@@ -876,22 +895,28 @@ module ceanothus_ecr_tb;
         read_expect(REG_BULK_DELAY, 32'hFFFF_FFFF, 32'h0, OKAY);
     endtask
 
+    // ERASURE_ADAPT is written with the value last set by set_erasure_adapt
     task automatic set_control(bit cancel, bit adapt, int step, bit timed);
-        int value;
+        logic [31:0] value;
         control_cancel = cancel;
         control_adapt = adapt;
         control_step = step;
-        write_expect(REG_CONTROL, {24'd0, 4'(step), 2'b00, adapt, cancel}, OKAY);
-        value = int'(cancel) | (int'(adapt) << 1) | (step << 2);
+        value = {24'd0, 4'(step), 1'b0, control_erasure, adapt, cancel};
+        write_expect(REG_CONTROL, value, OKAY);
         if (timed) begin
-            pool_event(write_accept_ns + 2.0 * CORE_PERIOD_NS, write_response_ns, EVENT_CONTROL, value, 0);
+            pool_event(write_accept_ns + 2.0 * CORE_PERIOD_NS, write_response_ns, EVENT_CONTROL, int'(value), 0);
         end else begin
             foreach (pool[i]) begin
-                pool[i].set_controls(cancel, adapt, step);
+                pool[i].set_controls(cancel, adapt, control_erasure, step);
             end
         end
     endtask
 
+    task automatic set_erasure_adapt(bit erasure, bit timed);
+        control_erasure = erasure;
+        set_control(control_cancel, control_adapt, control_step, timed);
+    endtask
+
     // A BULK_DELAY write clears the coefficients and moves the reference
     // by the change, from the slot that takes it.
     task automatic set_bulk_delay(int value, bit timed);
@@ -911,7 +936,7 @@ module ceanothus_ecr_tb;
         ecr_canceller_model fresh;
         real                base;
         fresh = new(lanes);
-        fresh.set_controls(control_cancel, control_adapt, control_step);
+        fresh.set_controls(control_cancel, control_adapt, control_erasure, control_step);
         base = -tx_phase_ns / rx_period_ns - real'(bulk_delay) + 1.0;
         start_pool(int'($floor(base - 1.52)) - 1, int'($ceil(base - 0.38)) + 1, fresh);
         canceller_checking = 1'b1;
@@ -1068,8 +1093,8 @@ module ceanothus_ecr_tb;
                     words[k] = 0;
                 end
             end
-            candidate.load_state(read_i, read_q, words, control_cancel, control_adapt, control_step, last_clean_i,
-                                 last_clean_q);
+            candidate.load_state(read_i, read_q, words, control_cancel, control_adapt, control_erasure, control_step,
+                                 last_clean_i, last_clean_q, last_clean_valid);
             pool.push_back(candidate);
         end
         alignment_reported = 0;
@@ -1077,7 +1102,7 @@ module ceanothus_ecr_tb;
         note($sformatf("canceller model started again from the read coefficients after %s", why));
     endtask
 
-    task automatic read_coefficients(input bit compare_echo, input string what);
+    task automatic read_coefficients(input bit compare_echo, input string what, input real off_limit = 0.03);
         logic [31:0] value_i;
         logic [31:0] value_q;
         int          mismatches;
@@ -1131,7 +1156,7 @@ module ceanothus_ecr_tb;
         end
         if (compare_echo) begin
             note($sformatf("%s: largest coefficient off the echo taps %0.4f", what, real'(largest_other) / 196608.0));
-            if (largest_other > int'(0.03 * 196608.0)) begin
+            if (largest_other > int'(off_limit * 196608.0)) begin
                 fail($sformatf("%s: coefficient off the echo taps reaches %0.4f", what, real'(largest_other) / 196608.0));
             end
         end
@@ -1644,6 +1669,142 @@ module ceanothus_ecr_tb;
         return (magnitude(field_shift) > magnitude(segment_shift)) ? magnitude(field_shift) : magnitude(segment_shift);
     endfunction
 
+    // ============================================================
+    // Erasure bursts
+    // ============================================================
+
+    localparam int BURST_MARGIN = 24;
+
+    task automatic write_strobed(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
+        logic [1:0] response;
+        axi_write(address, data, strobe, response);
+        if (response !== OKAY) begin
+            fail($sformatf("write of 0x%08x to 0x%03x with strobes %b answered %0d", data, address, strobe, response));
+        end
+    endtask
+
+    // Bit 3 is not implemented and always reads 0.
+    task automatic check_erasure_bit();
+        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, OKAY);
+        write_strobed(REG_CONTROL, 32'h0000_000C, 4'b0001);
+        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0004, OKAY);
+        write_strobed(REG_CONTROL, 32'hFFFF_FF00, 4'b1110);
+        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0004, OKAY);
+        write_strobed(REG_CONTROL, 32'h0000_00F8, 4'b0001);
+        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_00F0, OKAY);
+        write_strobed(REG_CONTROL, 32'hFFFF_FF0C, 4'b1110);
+        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_00F0, OKAY);
+        write_strobed(REG_CONTROL, 32'h0000_0000, 4'b0001);
+        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, OKAY);
+    endtask
+
+    task automatic wait_symbol(longint index);
+        while (stream_now() < index) begin
+            @(posedge rx_clk);
+        end
+    endtask
+
+    task automatic start_burst(int segment, int position, int count);
+        longint first;
+        first = stream_index(LOCK_FIELD, segment, position);
+        if (stream_now() >= first) begin
+            fail($sformatf("burst at segment %0d symbol %0d planned after it began", segment, position));
+        end
+        burst_from = first;
+        burst_to = first + count - 1;
+        record.add_erased(burst_from, burst_to);
+        record.add_zone(burst_from - 2 * SYMBOLS_PER_SEGMENT, burst_to + 16 * SYMBOLS_PER_SEGMENT);
+        note($sformatf("%0d symbols erased from segment %0d symbol %0d, step %0d, ERASURE_ADAPT %0d", count, segment,
+                       position, control_step, control_erasure));
+    endtask
+
+    task automatic erasure_burst(int segment, int position, int count);
+        start_burst(segment, position, count);
+        wait_symbol(burst_to + BURST_MARGIN);
+    endtask
+
+    // Adaptation is frozen for a consistent readback, and the model is
+    // started again from the read coefficients if it lost the RTL. Taps
+    // off the echo path may reach 0.05, because the coefficient sum
+    // wanders with the data and this run sees fewer decoded packets than
+    // the workload run.
+    task automatic frozen_check(string what, bit compare_echo);
+        set_control(1'b1, 1'b0, control_step, 1'b1);
+        wait_alignment(0.2);
+        if (pool.size() != 1) begin
+            wait_rx_edges(20);
+            resync_canceller(what);
+            wait_alignment(0.2);
+        end
+        if (pool.size() == 1) begin
+            read_coefficients(compare_echo, what, 0.05);
+        end
+    endtask
+
+    // Every coefficient, I then Q, read with adaptation off and checked
+    // against the model
+    task automatic read_snapshot(string what, output int values []);
+        logic [31:0] value;
+        int          mismatches;
+        values = new[2 * taps];
+        for (int k = 0; k < taps; k++) begin
+            read_register(REG_COEF_I + 12'(4 * k), value);
+            values[k] = $signed(value);
+            read_register(REG_COEF_Q + 12'(4 * k), value);
+            values[taps + k] = $signed(value);
+        end
+        if (pool.size() != 1) begin
+            fail($sformatf("%s: coefficient snapshot with an unresolved canceller model", what));
+            return;
+        end
+        mismatches = 0;
+        for (int k = 0; k < taps; k++) begin
+            if (values[k] != pool[0].coef_i[k] || values[taps + k] != pool[0].coef_q[k]) begin
+                mismatches++;
+                if (mismatches <= 4) begin
+                    fail($sformatf("%s: coefficient %0d reads (%0d, %0d), model (%0d, %0d)", what, k, values[k],
+                                   values[taps + k], pool[0].coef_i[k], pool[0].coef_q[k]));
+                end
+            end
+        end
+    endtask
+
+    // Adaptation is switched on only once the burst has begun and off
+    // before it ends, so every slot that adapts has an erased error
+    // sample. The first slot of a burst is left out on purpose: it still
+    // adapts under either rule, on the error of the valid slot before
+    // the burst.
+    task automatic burst_window(int segment, int count, output int change, output longint slots);
+        int     start_values [];
+        int     end_values [];
+        longint adapted;
+        string  rule;
+        rule = $sformatf("ERASURE_ADAPT %0d", control_erasure);
+        wait_alignment(0.2);
+        read_snapshot({"before the burst, ", rule}, start_values);
+        adapted = (pool.size() == 1) ? pool[0].adapted_slots : 0;
+
+        start_burst(segment, 100, count);
+        wait_symbol(burst_from + BURST_MARGIN);
+        set_control(1'b1, 1'b1, control_step, 1'b1);
+        wait_symbol(burst_to - BURST_MARGIN);
+        set_control(1'b1, 1'b0, control_step, 1'b1);
+        wait_symbol(burst_to + BURST_MARGIN);
+        wait_alignment(0.3);
+
+        read_snapshot({"after the burst, ", rule}, end_values);
+        slots = (pool.size() == 1) ? pool[0].adapted_slots - adapted : 0;
+        change = 0;
+        foreach (end_values[k]) begin
+            int size;
+            size = (end_values[k] > start_values[k]) ? end_values[k] - start_values[k] : start_values[k] - end_values[k];
+            if (size > change) begin
+                change = size;
+            end
+        end
+        note($sformatf("burst with %s: %0d slots adapted, largest coefficient change %0d", rule, slots, change));
+    endtask
+
     // ============================================================
     // Runs
     // ============================================================
@@ -1788,6 +1949,92 @@ module ceanothus_ecr_tb;
         end
     endtask
 
+    task automatic run_erasure();
+        int     change_new;
+        int     change_old;
+        longint slots_new;
+        longint slots_old;
+        start_clocks_and_resets();
+        check_identity();
+        check_erasure_bit();
+        set_bulk_delay(24, 1'b0);
+        wait_rx_edges(64);
+        start_canceller_model();
+        set_control(1'b1, 1'b1, 2, 1'b0);
+        lock_and_align();
+        if (pool.size() != 1) begin
+            return;
+        end
+
+        // Step 2 while converging. The reference holds the invalid-packet
+        // pattern until about segment 55, 54 segments after the first
+        // field lock, so the taps are compared with the echo path only at
+        // segment 150.
+        erasure_burst(3, 100, SYMBOLS_PER_SEGMENT);
+        erasure_burst(6, 211, 1);
+        erasure_burst(8, 517, 7);
+        erasure_burst(11, 300, 64);
+        frozen_check("step 2, converging", 1'b0);
+        set_control(1'b1, 1'b1, 2, 1'b1);
+        erasure_burst(75, 211, 1);
+        erasure_burst(80, 517, 7);
+        erasure_burst(95, 300, 64);
+        erasure_burst(100, 600, SYMBOLS_PER_SEGMENT);
+        wait_stream(LOCK_FIELD, 150);
+        frozen_check("step 2, converged", 1'b1);
+
+        // step 2 after convergence, one burst across a segment sync
+        set_control(1'b1, 1'b1, 2, 1'b1);
+        erasure_burst(152, 400, 7);
+        erasure_burst(154, 800, 64);
+        erasure_burst(156, 50, SYMBOLS_PER_SEGMENT);
+
+        // step 1
+        set_control(1'b1, 1'b1, 1, 1'b1);
+        erasure_burst(159, 400, 1);
+        erasure_burst(161, 10, 7);
+        erasure_burst(163, 300, 64);
+        erasure_burst(165, 700, SYMBOLS_PER_SEGMENT);
+        frozen_check("step 1", 1'b0);
+
+        // step 0
+        set_control(1'b1, 1'b1, 0, 1'b1);
+        erasure_burst(169, 100, 1);
+        erasure_burst(171, 829, 7);
+        erasure_burst(173, 500, 64);
+        erasure_burst(175, 0, SYMBOLS_PER_SEGMENT);
+        frozen_check("step 0", 1'b0);
+
+        // adaptation only on erased error samples, new rule then release 1.1's
+        set_control(1'b1, 1'b0, 2, 1'b1);
+        burst_window(179, SYMBOLS_PER_SEGMENT, change_new, slots_new);
+        set_erasure_adapt(1'b1, 1'b1);
+        burst_window(183, SYMBOLS_PER_SEGMENT, change_old, slots_old);
+        $display("erasure window: %0d-symbol burst at step 2, adaptation on for %0d slots with an erased error sample, largest coefficient change in raw 20-bit units",
+                 SYMBOLS_PER_SEGMENT, slots_old);
+        $display("FIGURE erasure_change_old_rule %0d", change_old);
+        $display("FIGURE erasure_change_new_rule %0d", change_new);
+        if (change_new != 0) begin
+            fail($sformatf("slots with an erased error sample moved a coefficient by %0d with ERASURE_ADAPT = 0", change_new));
+        end
+        if (change_old == 0) begin
+            fail("slots with an erased error sample moved no coefficient with ERASURE_ADAPT = 1");
+        end
+
+        // release 1.1's rule with adaptation running
+        set_control(1'b1, 1'b1, 2, 1'b1);
+        erasure_burst(187, 200, 7);
+        erasure_burst(189, 300, 64);
+        erasure_burst(191, 400, SYMBOLS_PER_SEGMENT);
+        frozen_check("ERASURE_ADAPT 1", 1'b0);
+
+        // back to the new rule mid-traffic
+        set_control(1'b1, 1'b1, 2, 1'b1);
+        set_erasure_adapt(1'b0, 1'b1);
+        erasure_burst(196, 300, SYMBOLS_PER_SEGMENT);
+        frozen_check("ERASURE_ADAPT 0 again", 1'b0);
+    endtask
+
     task automatic run_relock();
         longint target;
         common_start();
@@ -2228,6 +2475,7 @@ module ceanothus_ecr_tb;
             "workload":      limit_ms = 36.0;
             "relock":        limit_ms = 14.0;
             "throughput":    limit_ms = 8.0;
+            "erasure":       limit_ms = 20.0;
             "axi":           limit_ms = 2.0;
             "reset_rx":      limit_ms = 8.0;
             "margin":        limit_ms = real'(margin_phases + 1) * SYMBOLS_PER_FIELD * rx_period_ns * 1.0e-6 + 5.0;
@@ -2245,6 +2493,7 @@ module ceanothus_ecr_tb;
         case (test_name)
             "workload":      run_workload();
             "throughput":    run_throughput();
+            "erasure":       run_erasure();
             "relock":        run_relock();
             "relock_phases": run_relock_phases();
             "reset_rx":      run_reset_rx();
diff --git a/tb/ecr_tb_pkg.sv b/tb/ecr_tb_pkg.sv
index 51a0a2b..eec5c4f 100644
--- a/tb/ecr_tb_pkg.sv
+++ b/tb/ecr_tb_pkg.sv
@@ -127,6 +127,7 @@ package ecr_tb_pkg;
         stream_entry_t by_stream [STREAM_RING];
         edge_entry_t   by_edge   [EDGE_RING];
         zone_t         zones [$];    // abs stream ranges whose packets may be lost
+        zone_t         erased [$];   // abs stream ranges of erased data symbols
         longint        first_edge = -1;
         longint        first_stream;
         real           start_ns;
@@ -157,6 +158,22 @@ package ecr_tb_pkg;
             return 0;
         endfunction
 
+        function void add_erased(longint first, longint last);
+            zone_t zone;
+            zone.first = first;
+            zone.last = last;
+            erased.push_back(zone);
+        endfunction
+
+        function bit in_erased(longint first, longint last);
+            foreach (erased[i]) begin
+                if (erased[i].last >= first && erased[i].first <= last) begin
+                    return 1;
+                end
+            end
+            return 0;
+        endfunction
+
         // Stream index at an rx edge; edges before the first driven symbol
         // are extrapolated, because the stream ran before the bench joined it.
         longint        last_edge = -1;
@@ -226,7 +243,8 @@ package ecr_tb_pkg;
     typedef enum int {
         PACKET_VALID,            // must be sent as decoded
         PACKET_INVALID,          // must be the invalid-packet pattern (or 0x00 from an unwritten branch)
-        PACKET_EITHER            // decoded or invalid, consistently
+        PACKET_EITHER,           // decoded or invalid, consistently
+        PACKET_UNJUDGED          // data symbols erased on air
     } packet_rule_t;
 
     localparam int EXTRA_LATE = 3 * SYMBOLS_PER_SEGMENT;
@@ -334,6 +352,11 @@ package ecr_tb_pkg;
             first = air_byte_symbol(packet_field, CODEWORD_BYTES * packet) - 2 * SYMBOLS_PER_SEGMENT;
             last = air_byte_symbol(packet_field, CODEWORD_BYTES * packet + CODEWORD_BYTES - 1 + INTERLEAVE_DELAY)
                    + 2 * SYMBOLS_PER_SEGMENT + EXTRA_LATE;
+            // An uncorrectable packet is sent as received, and what the
+            // decoders make of erased symbols is not modelled here.
+            if (record.in_erased(first, last)) begin
+                return PACKET_UNJUDGED;
+            end
             if (record.in_zone(first, last)) begin
                 return PACKET_EITHER;
             end
@@ -584,6 +607,9 @@ package ecr_tb_pkg;
             decoded_byte = transmitter.decoded[slot][n];
             invalid_byte = invalid_pattern_byte(b);
             packet_rule = rule(packet_field, packet);
+            if (packet_rule == PACKET_UNJUDGED) begin
+                return;
+            end
             key = longint'(packet_field) * PACKETS_PER_FIELD + packet;
             bytes_checked++;
 
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index 6f329f1..0d8b110 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -5,7 +5,8 @@
 #
 # Usage: tests/run_bench.sh [TEST ...] [+seed=N]
 #        tests/run_bench.sh all
-# Set BENCH_REBUILD=0 to reuse the last build.
+# Set BENCH_REBUILD=0 to reuse the last build, and BENCH_DESIGN to take
+# the design files from another list than design.json.
 
 set -euo pipefail
 
@@ -13,14 +14,18 @@ root=$(cd "$(dirname "$0")/.." && pwd)
 build=${BENCH_BUILD:-$root/build/bench}
 watchdog=${BENCH_WATCHDOG:-300}
 # short runs first, so a fault is reported early
-all_tests="axi reset_cfg reset_tx reset_core fade throughput reset_rx relock workload relock_phases margin"
+all_tests="axi reset_cfg reset_tx reset_core fade throughput reset_rx relock erasure workload relock_phases margin"
 
 cd "$root"
 mkdir -p "$build"
 
 # Design files: design.json when present, else every RTL file
-if [ -f design.json ]; then
-    mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
+design=${BENCH_DESIGN:-design.json}
+if [ -f "$design" ]; then
+    mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
+elif [ -n "${BENCH_DESIGN:-}" ]; then
+    echo "no design file list at $design" >&2
+    exit 1
 else
     rtl_files=(rtl/*.sv)
 fi
diff --git a/tests/unit/ecr_canceller_tb.sv b/tests/unit/ecr_canceller_tb.sv
index 9163e95..9f7f3a7 100644
--- a/tests/unit/ecr_canceller_tb.sv
+++ b/tests/unit/ecr_canceller_tb.sv
@@ -27,6 +27,7 @@ module ecr_canceller_tb;
     logic [7:0]  ref_word = '0;
     logic        cancel_enable = 1'b0;
     logic        adapt_enable = 1'b0;
+    logic        erasure_adapt = 1'b0;
     logic [3:0]  step = '0;
     logic        coef_clear = 1'b0;
     logic        coef_read_req = 1'b0;
@@ -54,6 +55,7 @@ module ecr_canceller_tb;
         .ref_word        (ref_word),
         .cancel_enable   (cancel_enable),
         .adapt_enable    (adapt_enable),
+        .erasure_adapt   (erasure_adapt),
         .step            (step),
         .coef_clear      (coef_clear),
         .coef_read_req   (coef_read_req),
@@ -105,6 +107,7 @@ module ecr_canceller_tb;
 
     bit  m_control_enable;
     bit  m_control_adapt;
+    bit  m_control_erasure;
     int  m_control_step;
     bit  m_slot_enabled;
     int  m_fill;
@@ -118,6 +121,7 @@ module ecr_canceller_tb;
     int  m_estimate_q;
     bit  m_negative_i;
     bit  m_negative_q;
+    bit  m_error_valid;
     int  m_slot;
     int  m_cln_i;
     int  m_cln_q;
@@ -145,10 +149,12 @@ module ecr_canceller_tb;
     bit  m_read_wait_before;
     int  m_cln_i_before;
     int  m_cln_q_before;
+    bit  m_cln_valid_before;
 
     task automatic model_reset();
         m_control_enable = 0;
         m_control_adapt = 0;
+        m_control_erasure = 0;
         m_control_step = 0;
         m_slot_enabled = 0;
         m_fill = 0;
@@ -168,6 +174,7 @@ module ecr_canceller_tb;
         m_read_data = 0;
         m_negative_i = 0;
         m_negative_q = 0;
+        m_error_valid = 0;
         m_slot = -1;
     endtask
 
@@ -206,7 +213,7 @@ module ecr_canceller_tb;
         pass_start = slot_pass_start || sweep_pass_start;
         if (pass_start && m_clear_pending) clearing_passes++;
         if (slot_pass_start) begin
-            update = m_control_adapt && m_fill == FILL_MAX;
+            update = m_control_adapt && m_fill == FILL_MAX && (m_error_valid || m_control_erasure);
             sign_i = m_negative_i ? -1 : 1;
             sign_q = m_negative_q ? -1 : 1;
             for (int k = 0; k < TAPS; k++) begin
@@ -299,8 +306,10 @@ module ecr_canceller_tb;
             m_clear_seen = 0;
             m_negative_i = m_cln_i_before < 0;
             m_negative_q = m_cln_q_before < 0;
+            m_error_valid = m_cln_valid_before;
             m_control_enable = cancel_enable;
             m_control_adapt = adapt_enable;
+            m_control_erasure = erasure_adapt;
             m_control_step = (step > 4'd2) ? 2 : int'(step);
         end else if (coef_clear) begin
             m_clear_seen = 1;
@@ -327,6 +336,7 @@ module ecr_canceller_tb;
             m_read_wait_before = m_read_wait;
             m_cln_i_before = m_cln_i;
             m_cln_q_before = m_cln_q;
+            m_cln_valid_before = m_cln_valid;
             cycle++;
             if (slot_start) last_start = cycle;
             model_clock();
@@ -397,6 +407,11 @@ module ecr_canceller_tb;
     int gap_high = 1;
     bit read_burst;
 
+    // Erasure bursts: slots left to erase, and one burst start in
+    // burst_chance slots (none at 0)
+    int erase_left = 0;
+    int burst_chance = 0;
+
     task automatic idle_cycle();
         @(negedge clk);
         slot_start = 1'b0;
@@ -431,8 +446,15 @@ module ecr_canceller_tb;
         int value_i;
         int value_q;
         int level;
+        bit erased;
         logic [3:0] word;
 
+        if (erase_left == 0 && burst_chance > 0 && random_range(0, burst_chance - 1) == 0) begin
+            erase_left = random_range(1, 40);
+        end
+        erased = (erase_left > 0);
+        if (erased) erase_left--;
+
         m = slot_count;
         slot_count++;
         level = 2 * random_range(0, 7) - 7;
@@ -471,7 +493,7 @@ module ecr_canceller_tb;
             slot_phase = 3'(phase);
             slot_sample_i = 10'(value_i);
             slot_sample_q = 10'(value_q);
-            slot_valid = (random_range(0, 99) != 0);
+            slot_valid = erased ? 1'b0 : (random_range(0, 99) != 0);
             ref_strobe = (phase == strobe_at);
             if (phase == strobe_at) ref_word = {4'(random_range(0, 15)), word};
             coef_clear = clear_in_slot && (phase == 4);
@@ -530,6 +552,8 @@ module ecr_canceller_tb;
 
     int  frozen_before [8];
     int  frozen_after  [8];
+    int  erased_before [8];
+    int  erased_after  [8];
     int  value;
     real frozen_residual;
 
@@ -559,6 +583,38 @@ module ecr_canceller_tb;
         gap_high = 0;
         run_slots(1000, "adapt, step 1, back to back");
 
+        // Erasure bursts under both rules, then the rule changed mid-burst
+        burst_chance = 20;
+        run_slots(1000, "erasure bursts, ERASURE_ADAPT 0");
+        erasure_adapt = 1'b1;
+        run_slots(1000, "erasure bursts, ERASURE_ADAPT 1");
+        for (int t = 0; t < 40; t++) begin
+            erasure_adapt = ~erasure_adapt;
+            repeat (random_range(3, 30)) run_slot(1'b0);
+        end
+        erasure_adapt = 1'b0;
+        burst_chance = 0;
+        run_slots(100, "after the bursts");
+
+        // Long burst: its first slot adapts on the valid error before it,
+        // every later slot holds the coefficients. A random read still
+        // outstanding would answer the first read_coef, so it is let finish.
+        read_burst = 1'b0;
+        erase_left = 301;
+        run_slot(1'b0);
+        while (coef_read_req) idle_cycle();
+        for (int r = 0; r < 8; r++) read_coef(echo_tap[r % 3] + (r / 3), r % 2, erased_before[r]);
+        run_slots(300, "long burst, ERASURE_ADAPT 0");
+        for (int r = 0; r < 8; r++) read_coef(echo_tap[r % 3] + (r / 3), r % 2, erased_after[r]);
+        for (int r = 0; r < 8; r++) begin
+            if (erased_before[r] != erased_after[r]) begin
+                errors++;
+                $display("coefficient moved on erased errors: %0d to %0d", erased_before[r], erased_after[r]);
+            end
+        end
+        read_burst = 1'b1;
+        run_slots(200, "after the long burst");
+
         // Freeze: coefficients unchanged, output still cancelled
         read_burst = 1'b0;
         adapt_enable = 1'b0;
diff --git a/tests/unit/ecr_regs_counters_tb.sv b/tests/unit/ecr_regs_counters_tb.sv
index 86e5009..f03d40c 100644
--- a/tests/unit/ecr_regs_counters_tb.sv
+++ b/tests/unit/ecr_regs_counters_tb.sv
@@ -8,6 +8,7 @@ module ecr_regs_counters_tb;
 
     localparam longint T_CORE        = 64'd12500;
     localparam int     AXI_TIMEOUT   = 200;
+    localparam logic [11:0] ADDR_CONTROL   = 12'h004;
     localparam logic [11:0] ADDR_RS_FIXED  = 12'h010;
     localparam logic [11:0] ADDR_RS_FAILED = 12'h014;
     localparam logic [11:0] ADDR_RETIMES   = 12'h018;
@@ -70,6 +71,9 @@ module ecr_regs_counters_tb;
     logic [31:0] rdata;
     logic [1:0]  rresp;
     logic        event_pulse;
+    logic        cancel_enable;
+    logic        adapt_enable;
+    logic        erasure_adapt;
 
     ecr_regs u_regs (
         .cfg_clk         (cfg_clk),
@@ -93,8 +97,9 @@ module ecr_regs_counters_tb;
         .rresp           (rresp),
         .core_clk        (core_clk),
         .core_rst_n      (core_rst_n),
-        .cancel_enable   (),
-        .adapt_enable    (),
+        .cancel_enable   (cancel_enable),
+        .adapt_enable    (adapt_enable),
+        .erasure_adapt   (erasure_adapt),
         .step            (),
         .bulk_delay      (),
         .coef_clear      (),
@@ -267,6 +272,13 @@ module ecr_regs_counters_tb;
         $display("%s", line);
     endtask
 
+    task automatic expect_control(input logic [2:0] want, input string when);
+        if ({erasure_adapt, adapt_enable, cancel_enable} !== want) begin
+            fail($sformatf("ERASURE_ADAPT, ADAPT_EN, CANCEL_EN at the core %b %s, expected %b",
+                           {erasure_adapt, adapt_enable, cancel_enable}, when, want));
+        end
+    endtask
+
     // ============================================================
     // Sequence
     // ============================================================
@@ -288,6 +300,13 @@ module ecr_regs_counters_tb;
         axi_write(ADDR_LOCK_LOSS, 32'hFFFF_FFFF);
         expect_counters(0, "after clearing");
 
+        // Core copies of the CONTROL bits, ERASURE_ADAPT alone
+        expect_control(3'b000, "after reset");
+        axi_write(ADDR_CONTROL, 32'h0000_0004);
+        expect_control(3'b100, "after writing 0x004");
+        axi_write(ADDR_CONTROL, 32'h0000_0003);
+        expect_control(3'b011, "after writing 0x003");
+
         if (errors == 0) begin
             $display("PASS");
         end else begin
