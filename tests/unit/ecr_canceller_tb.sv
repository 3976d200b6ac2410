// ============================================================
// ecr_canceller_tb.sv  Canceller unit test against a reference model
// ============================================================

`timescale 1ns / 1ps

module ecr_canceller_tb;

    parameter int LANES = 16;

    localparam int TAPS     = 7 * LANES;
    localparam int FILL_MAX = TAPS + 3;
    localparam int MAX_SLOTS = 20000;

    // ========================================================
    // DUT
    // ========================================================

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        slot_start = 1'b0;
    logic [2:0]  slot_phase = 3'd7;
    logic [9:0]  slot_sample_i = '0;
    logic [9:0]  slot_sample_q = '0;
    logic        slot_valid = 1'b0;
    logic        ref_strobe = 1'b0;
    logic [7:0]  ref_word = '0;
    logic        cancel_enable = 1'b0;
    logic        adapt_enable = 1'b0;
    logic        erasure_adapt = 1'b0;
    logic [3:0]  step = '0;
    logic        coef_clear = 1'b0;
    logic        coef_read_req = 1'b0;
    logic [7:0]  coef_read_index = '0;
    logic        coef_read_q = 1'b0;
    logic        coef_read_ack;
    logic [19:0] coef_read_data;
    logic        cln_strobe;
    logic [10:0] cln_i;
    logic [10:0] cln_q;
    logic        cln_valid;

    always #6.25 clk = ~clk;

    ecr_canceller #(.LANES(LANES)) u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .slot_start      (slot_start),
        .slot_phase      (slot_phase),
        .slot_sample_i   (slot_sample_i),
        .slot_sample_q   (slot_sample_q),
        .slot_valid      (slot_valid),
        .ref_strobe      (ref_strobe),
        .ref_word        (ref_word),
        .cancel_enable   (cancel_enable),
        .adapt_enable    (adapt_enable),
        .erasure_adapt   (erasure_adapt),
        .step            (step),
        .coef_clear      (coef_clear),
        .coef_read_req   (coef_read_req),
        .coef_read_index (coef_read_index),
        .coef_read_q     (coef_read_q),
        .coef_read_ack   (coef_read_ack),
        .coef_read_data  (coef_read_data),
        .cln_strobe      (cln_strobe),
        .cln_i           (cln_i),
        .cln_q           (cln_q),
        .cln_valid       (cln_valid)
    );

    // ========================================================
    // Reference model helpers
    // ========================================================

    function automatic int saturate(int value, int width);
        int upper;
        int lower;
        upper = (1 << (width - 1)) - 1;
        lower = -(1 << (width - 1));
        if (value > upper) return upper;
        if (value < lower) return lower;
        return value;
    endfunction

    function automatic int pilot_regressor(logic [3:0] word);
        return word[3] ? 8 * int'(word[2:0]) - 23 : 0;
    endfunction

    function automatic int level_regressor(logic [3:0] word);
        return word[3] ? 2 * int'(word[2:0]) - 7 : 0;
    endfunction

    function automatic int floor_div(longint value, int shift);
        return int'(value >>> shift);
    endfunction

    // ========================================================
    // Reference model state
    // ========================================================

    logic [3:0] history [MAX_SLOTS];
    int  coef_i [TAPS];
    int  coef_q [TAPS];
    int  pass_i [TAPS];
    int  pass_q [TAPS];

    bit  m_control_enable;
    bit  m_control_adapt;
    bit  m_control_erasure;
    int  m_control_step;
    bit  m_slot_enabled;
    int  m_fill;
    bit  m_clear_seen;
    bit  m_clear_pending;
    bit  m_sweep_active;
    int  m_sweep_phase;
    int  m_quiet;
    logic [3:0] m_word;
    int  m_estimate_i;
    int  m_estimate_q;
    bit  m_negative_i;
    bit  m_negative_q;
    bit  m_error_valid;
    int  m_slot;
    int  m_cln_i;
    int  m_cln_q;
    bit  m_cln_valid;
    bit  m_cln_strobe;
    bit  m_read_wait;
    bit  m_read_take;
    bit  m_read_zero;
    int  m_read_index;
    bit  m_read_select_q;
    int  m_read_value;
    bit  m_read_ack;
    int  m_read_data;

    int  sweeps_seen;
    int  clearing_passes;
    int  collisions;

    int  cycle;
    int  last_start;
    int  accepted_at;
    int  worst_wait;

    // Values at the start of the cycle, read after the model has moved on
    bit  m_read_wait_before;
    int  m_cln_i_before;
    int  m_cln_q_before;
    bit  m_cln_valid_before;

    task automatic model_reset();
        m_control_enable = 0;
        m_control_adapt = 0;
        m_control_erasure = 0;
        m_control_step = 0;
        m_slot_enabled = 0;
        m_fill = 0;
        m_clear_seen = 0;
        m_clear_pending = 1;
        m_sweep_active = 0;
        m_sweep_phase = 0;
        m_quiet = 16;
        m_cln_i = 0;
        m_cln_q = 0;
        m_cln_valid = 0;
        m_cln_strobe = 0;
        m_read_wait = 0;
        m_read_take = 0;
        m_read_zero = 0;
        m_read_ack = 0;
        m_read_data = 0;
        m_negative_i = 0;
        m_negative_q = 0;
        m_error_valid = 0;
        m_slot = -1;
    endtask

    // One clock edge of the specification's behaviour
    task automatic model_clock();
        bit  last;
        bit  start_enable;
        bit  slot_busy;
        bit  slot_pass_start;
        bit  sweep_pass_start;
        bit  pass_start;
        bit  ring_cycle;
        bit  sweep_go;
        bit  read_accept;
        bit  read_hit;
        bit  update;
        int  pass_phase;
        int  sign_i;
        int  sign_q;
        int  slot;
        int  increment;
        int  use_estimate;
        longint sum_i;
        longint sum_q;
        logic [3:0] word_k;

        last = (slot_phase == 3'd6);
        start_enable = m_control_enable && !m_sweep_active;
        slot_busy = (slot_phase != 3'd7) && (slot_start ? start_enable : m_slot_enabled);
        slot = slot_start ? m_slot + 1 : m_slot;
        if (slot_start && m_control_enable && m_sweep_active) collisions++;

        // Pass start: values written back by the whole pass
        slot_pass_start = slot_start && slot_busy;
        sweep_pass_start = m_sweep_active && m_sweep_phase == 0;
        pass_start = slot_pass_start || sweep_pass_start;
        if (pass_start && m_clear_pending) clearing_passes++;
        if (slot_pass_start) begin
            update = m_control_adapt && m_fill == FILL_MAX && (m_error_valid || m_control_erasure);
            sign_i = m_negative_i ? -1 : 1;
            sign_q = m_negative_q ? -1 : 1;
            for (int k = 0; k < TAPS; k++) begin
                if (m_clear_pending) begin
                    pass_i[k] = 0;
                    pass_q[k] = 0;
                end else if (update) begin
                    increment = level_regressor(history[slot - 2 - k]) << m_control_step;
                    pass_i[k] = saturate(coef_i[k] + sign_i * increment, 20);
                    pass_q[k] = saturate(coef_q[k] + sign_q * increment, 20);
                end else begin
                    pass_i[k] = coef_i[k];
                    pass_q[k] = coef_q[k];
                end
            end
        end
        if (sweep_pass_start) begin
            sweeps_seen++;
            for (int k = 0; k < TAPS; k++) begin
                pass_i[k] = m_clear_pending ? 0 : coef_i[k];
                pass_q[k] = m_clear_pending ? 0 : coef_q[k];
            end
        end

        ring_cycle = slot_busy || m_sweep_active;
        pass_phase = m_sweep_active ? m_sweep_phase : int'(slot_phase);

        // Readback
        read_accept = coef_read_req && !m_read_wait && !m_read_take && !m_read_ack;
        read_hit = m_read_wait && ring_cycle && pass_phase == 6 - m_read_index / LANES;
        m_read_ack = m_read_take;
        if (m_read_take) m_read_data = m_read_zero ? 0 : m_read_value;
        m_read_take = 0;
        if (read_accept) begin
            accepted_at = cycle;
            m_read_index = int'(coef_read_index);
            m_read_select_q = coef_read_q;
            m_read_zero = (m_read_index >= TAPS);
            m_read_wait = (m_read_index < TAPS);
            m_read_take = (m_read_index >= TAPS);
        end else if (read_hit) begin
            m_read_wait = 0;
            m_read_take = 1;
            m_read_zero = 0;
            m_read_value = m_read_select_q ? pass_q[m_read_index] : pass_i[m_read_index];
        end

        // End of an enabled slot: estimate for the next slot, then commit
        if (slot_busy && last) begin
            history[slot] = m_word;
            sum_i = 0;
            sum_q = 0;
            for (int k = 0; k < TAPS; k++) begin
                word_k = (slot - k >= 0) ? history[slot - k] : 4'd0;
                sum_i += longint'(coef_i[k] >>> 4) * pilot_regressor(word_k);
                sum_q += longint'(coef_q[k] >>> 4) * pilot_regressor(word_k);
            end
            m_estimate_i = floor_div(sum_i, 11);
            m_estimate_q = floor_div(sum_q, 11);
            coef_i = pass_i;
            coef_q = pass_q;
        end else if (last) begin
            history[slot] = m_word;
        end
        if (m_sweep_active && m_sweep_phase == 6) begin
            coef_i = pass_i;
            coef_q = pass_q;
        end

        // Cleaned sample in phase 3
        m_cln_strobe = (slot_phase == 3'd5);
        if (slot_phase == 3'd3) begin
            use_estimate = m_slot_enabled && m_fill >= TAPS;
            m_cln_i = saturate(int'($signed(slot_sample_i)) - (use_estimate ? m_estimate_i : 0), 11);
            m_cln_q = saturate(int'($signed(slot_sample_q)) - (use_estimate ? m_estimate_q : 0), 11);
            m_cln_valid = slot_valid;
        end

        // Sweep, evaluated on the state at the start of the cycle
        sweep_go = !m_sweep_active && (m_read_wait_before || m_clear_pending) && !slot_busy
                   && (!m_control_enable || m_quiet == 16);

        // Phase 6: controls, error signs and fill count for the next slot
        if (last) begin
            if (!m_slot_enabled || coef_clear || m_clear_seen) begin
                m_fill = 0;
            end else if (m_fill < FILL_MAX) begin
                m_fill++;
            end
            m_clear_seen = 0;
            m_negative_i = m_cln_i_before < 0;
            m_negative_q = m_cln_q_before < 0;
            m_error_valid = m_cln_valid_before;
            m_control_enable = cancel_enable;
            m_control_adapt = adapt_enable;
            m_control_erasure = erasure_adapt;
            m_control_step = (step > 4'd2) ? 2 : int'(step);
        end else if (coef_clear) begin
            m_clear_seen = 1;
        end

        if (m_sweep_active) begin
            m_sweep_active = (m_sweep_phase != 6);
            m_sweep_phase = (m_sweep_phase == 6) ? 0 : m_sweep_phase + 1;
        end else if (sweep_go) begin
            m_sweep_active = 1;
        end

        m_quiet = slot_start ? 0 : ((m_quiet == 16) ? 16 : m_quiet + 1);
        m_clear_pending = coef_clear || (m_clear_pending && !pass_start);
        if (slot_start) m_slot_enabled = start_enable;
        if (ref_strobe) m_word = ref_word[3:0];
        m_slot = slot;
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            model_reset();
        end else begin
            m_read_wait_before = m_read_wait;
            m_cln_i_before = m_cln_i;
            m_cln_q_before = m_cln_q;
            m_cln_valid_before = m_cln_valid;
            cycle++;
            if (slot_start) last_start = cycle;
            model_clock();

            // Read latency from the later of acceptance and the last slot start
            if (m_read_ack && cycle + 1 - ((accepted_at > last_start) ? accepted_at : last_start) > worst_wait) begin
                worst_wait = cycle + 1 - ((accepted_at > last_start) ? accepted_at : last_start);
            end
        end
    end

    // ========================================================
    // Comparison
    // ========================================================

    int errors;
    int checks;
    int reads_done;

    always @(negedge clk) begin
        if (rst_n) begin
            checks++;
            if (cln_strobe !== m_cln_strobe || cln_i !== 11'(m_cln_i)
                || cln_q !== 11'(m_cln_q) || cln_valid !== m_cln_valid) begin
                errors++;
                if (errors < 10) begin
                    $display("%0t cleaned mismatch: dut %0d %0d %b %b model %0d %0d %b %b", $time,
                             $signed(cln_i), $signed(cln_q), cln_valid, cln_strobe,
                             m_cln_i, m_cln_q, m_cln_valid, m_cln_strobe);
                end
            end
            if (coef_read_ack !== m_read_ack || (m_read_ack && coef_read_data !== 20'(m_read_data))) begin
                errors++;
                if (errors < 10) begin
                    $display("%0t readback mismatch: dut %b %0d model %b %0d", $time,
                             coef_read_ack, $signed(coef_read_data), m_read_ack, m_read_data);
                end
            end
        end
    end

    // The entry in turn of every lane follows the pass phase, which
    // holds only while every pass is whole
    for (genvar lane = 0; lane < LANES; lane++) begin : g_turn_check
        always @(negedge clk) begin
            if (rst_n && u_dut.ring_cycle
                && u_dut.g_lane[lane].u_lane.entry_turn !== 7'(1 << u_dut.pass_phase)) begin
                errors++;
                if (errors < 10) begin
                    $display("%0t lane %0d entry in turn %b in pass phase %0d", $time, lane,
                             u_dut.g_lane[lane].u_lane.entry_turn, u_dut.pass_phase);
                end
            end
        end
    end

    // ========================================================
    // Stimulus
    // ========================================================

    logic [3:0] sent [MAX_SLOTS];
    int  main_i [MAX_SLOTS];
    int  slot_count;
    longint unsigned seed = 64'h0DDC0FFEE1234567;

    function automatic int unsigned random_bits();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 7);
        seed = seed ^ (seed << 17);
        return seed[31:0];
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_bits() % (high - low + 1));
    endfunction

    // Echo paths in tap gain x 1024: taps 5, 30 and 90
    int echo_tap    [3] = '{5, 30, 90};
    int echo_gain_i [3] = '{275, -50, -43};
    int echo_gain_q [3] = '{226, -109, 26};

    int gap_low = 0;
    int gap_high = 1;
    bit read_burst;

    // Erasure bursts: slots left to erase, and one burst start in
    // burst_chance slots (none at 0)
    int erase_left = 0;
    int burst_chance = 0;

    task automatic idle_cycle();
        @(negedge clk);
        slot_start = 1'b0;
        slot_phase = 3'd7;
        ref_strobe = 1'b0;
        coef_clear = 1'b0;
        service_read();
    endtask

    task automatic service_read();
        if (coef_read_ack) begin
            coef_read_req = 1'b0;
            reads_done++;
        end
        if (read_burst && !coef_read_req && !coef_read_ack && random_range(0, 9) == 0) begin
            coef_read_req = 1'b1;
            if (random_range(0, 19) == 0) begin
                coef_read_index = 8'(random_range(TAPS, 255));
            end else begin
                coef_read_index = 8'(random_range(0, TAPS - 1));
            end
            coef_read_q = random_range(0, 1);
        end
    endtask

    task automatic run_slot(bit clear_in_slot);
        int m;
        int gap;
        int strobe_at;
        int echo_i;
        int echo_q;
        int value_i;
        int value_q;
        int level;
        bit erased;
        logic [3:0] word;

        if (erase_left == 0 && burst_chance > 0 && random_range(0, burst_chance - 1) == 0) begin
            erase_left = random_range(1, 40);
        end
        erased = (erase_left > 0);
        if (erased) erase_left--;

        m = slot_count;
        slot_count++;
        level = 2 * random_range(0, 7) - 7;
        main_i[m] = 24 * level + 30;
        word[3] = (random_range(0, 49) != 0);
        word[2:0] = 3'(random_range(0, 7));
        sent[m] = word;

        echo_i = 0;
        echo_q = 0;
        for (int p = 0; p < 3; p++) begin
            if (m - 1 - echo_tap[p] >= 0) begin
                echo_i += echo_gain_i[p] * 6 * pilot_regressor(sent[m - 1 - echo_tap[p]]);
                echo_q += echo_gain_q[p] * 6 * pilot_regressor(sent[m - 1 - echo_tap[p]]);
            end
        end
        value_i = main_i[m] + echo_i / 1024;
        value_i = saturate(value_i + random_range(-4, 4), 10);
        value_q = echo_q / 1024;
        value_q = saturate(value_q + random_range(-4, 4), 10);

        gap = random_range(gap_low, gap_high);
        strobe_at = random_range(-gap, 2);
        for (int g = -gap; g < 0; g++) begin
            idle_cycle();
            if (g == strobe_at) begin
                ref_strobe = 1'b1;
                ref_word = {4'(random_range(0, 15)), word};
            end
        end

        for (int phase = 0; phase < 7; phase++) begin
            @(negedge clk);
            if (phase == 0) residual_slot = m;
            slot_start = (phase == 0);
            slot_phase = 3'(phase);
            slot_sample_i = 10'(value_i);
            slot_sample_q = 10'(value_q);
            slot_valid = erased ? 1'b0 : (random_range(0, 99) != 0);
            ref_strobe = (phase == strobe_at);
            if (phase == strobe_at) ref_word = {4'(random_range(0, 15)), word};
            coef_clear = clear_in_slot && (phase == 4);
            service_read();
        end
    endtask

    // Residual power of the cleaned sample against the main signal
    longint residual_sum;
    int     residual_count;
    int     residual_slot;
    real    residual;

    always @(negedge clk) begin
        if (cln_strobe && residual_slot >= 0) begin
            residual_sum += longint'(($signed(cln_i) - main_i[residual_slot]) ** 2)
                            + longint'($signed(cln_q) ** 2);
            residual_count++;
        end
    end

    task automatic run_slots(int count, string label);
        residual_sum = 0;
        residual_count = 0;
        for (int n = 0; n < count; n++) begin
            run_slot(1'b0);
        end
        residual = real'(residual_sum) / real'((residual_count > 0) ? residual_count : 1);
        $display("%s: slots %0d, residual %0.1f LSB^2", label, count, residual);
    endtask

    task automatic read_coef(int index, bit select_q, output int value);
        @(negedge clk);
        slot_start = 1'b0;
        slot_phase = 3'd7;
        ref_strobe = 1'b0;
        coef_read_req = 1'b1;
        coef_read_index = 8'(index);
        coef_read_q = select_q;
        while (!coef_read_ack) begin
            @(negedge clk);
            if (!coef_read_ack) begin
                slot_start = 1'b0;
                slot_phase = 3'd7;
                ref_strobe = 1'b0;
            end
        end
        value = $signed(coef_read_data);
        coef_read_req = 1'b0;
        reads_done++;
    endtask

    // ========================================================
    // Test sequence
    // ========================================================

    int  frozen_before [8];
    int  frozen_after  [8];
    int  erased_before [8];
    int  erased_after  [8];
    int  value;
    real frozen_residual;

    initial begin
        residual_slot = -1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Reset clears every coefficient through a sweep
        repeat (20) idle_cycle();
        read_coef(5, 1'b0, value);
        if (value != 0) begin
            errors++;
            $display("coefficient not clear after reset: %0d", value);
        end

        // Adaptation with random gaps and reads
        cancel_enable = 1'b1;
        adapt_enable = 1'b1;
        step = 4'd2;
        read_burst = 1'b1;
        run_slots(3000, "adapt, step 2");
        step = 4'd11;
        run_slots(1000, "adapt, step 11 (limited to 2)");
        step = 4'd1;
        gap_low = 0;
        gap_high = 0;
        run_slots(1000, "adapt, step 1, back to back");

        // Erasure bursts under both rules, then the rule changed mid-burst
        burst_chance = 20;
        run_slots(1000, "erasure bursts, ERASURE_ADAPT 0");
        erasure_adapt = 1'b1;
        run_slots(1000, "erasure bursts, ERASURE_ADAPT 1");
        for (int t = 0; t < 40; t++) begin
            erasure_adapt = ~erasure_adapt;
            repeat (random_range(3, 30)) run_slot(1'b0);
        end
        erasure_adapt = 1'b0;
        burst_chance = 0;
        run_slots(100, "after the bursts");

        // Long burst: its first slot adapts on the valid error before it,
        // every later slot holds the coefficients. A random read still
        // outstanding would answer the first read_coef, so it is let finish.
        read_burst = 1'b0;
        erase_left = 301;
        run_slot(1'b0);
        while (coef_read_req) idle_cycle();
        for (int r = 0; r < 8; r++) read_coef(echo_tap[r % 3] + (r / 3), r % 2, erased_before[r]);
        run_slots(300, "long burst, ERASURE_ADAPT 0");
        for (int r = 0; r < 8; r++) read_coef(echo_tap[r % 3] + (r / 3), r % 2, erased_after[r]);
        for (int r = 0; r < 8; r++) begin
            if (erased_before[r] != erased_after[r]) begin
                errors++;
                $display("coefficient moved on erased errors: %0d to %0d", erased_before[r], erased_after[r]);
            end
        end
        read_burst = 1'b1;
        run_slots(200, "after the long burst");

        // Freeze: coefficients unchanged, output still cancelled
        read_burst = 1'b0;
        adapt_enable = 1'b0;
        run_slots(2, "freeze, first slots");
        for (int r = 0; r < 8; r++) read_coef(echo_tap[r % 3] + (r / 3), r % 2, frozen_before[r]);
        run_slots(600, "adaptation frozen");
        frozen_residual = residual;
        for (int r = 0; r < 8; r++) read_coef(echo_tap[r % 3] + (r / 3), r % 2, frozen_after[r]);
        for (int r = 0; r < 8; r++) begin
            if (frozen_before[r] != frozen_after[r]) begin
                errors++;
                $display("coefficient moved while frozen: %0d to %0d", frozen_before[r], frozen_after[r]);
            end
        end
        $display("tap 5 I while frozen: %0d (echo path %0d)", frozen_after[0], 275 * 196608 / 1024);

        // Disable and enable mid-traffic
        adapt_enable = 1'b1;
        gap_low = 0;
        gap_high = 2;
        read_burst = 1'b1;
        run_slots(300, "adapt again");
        cancel_enable = 1'b0;
        run_slots(200, "disabled");
        if (frozen_residual > 0.5 * residual) begin
            errors++;
            $display("echo not cancelled while frozen: %0.1f against %0.1f disabled", frozen_residual, residual);
        end
        cancel_enable = 1'b1;
        run_slots(1000, "enabled again");

        // Coefficient clear mid-traffic
        run_slot(1'b1);
        run_slots(1500, "after clear");

        // Stalls: reads served by sweeps, slots colliding with sweeps
        for (int s = 0; s < 40; s++) begin
            repeat (random_range(10, 30)) idle_cycle();
            repeat (random_range(1, 4)) run_slot(1'b0);
        end
        run_slots(300, "after stalls");

        // Reads while disabled with slots running
        cancel_enable = 1'b0;
        run_slots(200, "disabled, reads");
        read_burst = 1'b0;
        repeat (40) idle_cycle();

        $display("sweeps %0d, clearing passes %0d, slot collisions %0d, reads %0d, checks %0d",
                 sweeps_seen, clearing_passes, collisions, reads_done, checks);
        $display("longest read: %0d cycles after acceptance or slot start (limit 26)", worst_wait);
        if (worst_wait > 26) errors++;
        if (checks < 50000) errors++;
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d mismatches)", errors);
        end
        $finish;
    end

endmodule
