// ============================================================
// ecr_front_tb.sv  Receive front end unit testbench
// ============================================================

`timescale 1ps / 1ps

module ecr_front_tb;

    // ============================================================
    // Settings
    // ============================================================

    localparam longint FIELD_SYMBOLS = 64'd260416;
    localparam int     SEG_SYMBOLS   = 832;
    localparam int     TRUTH_SIZE    = 4096;
    localparam int     EXPECTED_LAT  = 7;

    int     rate_fast;
    int     seed;
    int     seed_arg;
    int     sigma;
    int     full_run;
    int     jump_size;
    longint rx_half_high;
    longint rx_half_low;
    longint rx_offset;

    initial begin
        if (!$value$plusargs("fast=%d", rate_fast)) rate_fast = 0;
        if (!$value$plusargs("seed=%d", seed))      seed      = 1;
        if (!$value$plusargs("sigma=%d", sigma))    sigma     = 8;
        if (!$value$plusargs("full=%d", full_run))  full_run  = 1;
        if (!$value$plusargs("jump=%d", jump_size)) jump_size = 300;
        seed_arg = seed;
        void'($urandom(seed));
        if (rate_fast != 0) begin
            rx_half_high = 43750;
            rx_half_low  = 43750;
        end else begin
            rx_half_high = 46459;
            rx_half_low  = 46458;
        end

        // Keep rx edges off the core grid so edge order is never a tie.
        rx_offset = 1 + longint'($urandom_range(0, 87000));
        if (rx_offset % 6250 == 0) rx_offset += 17;
    end

    // ============================================================
    // Clocks and resets
    // ============================================================

    logic clk;
    logic rx_clk;
    logic core_rst_pin_n;
    logic rx_rst_pin_n;
    logic core_rst_n;
    logic rx_rst_n;

    initial begin
        clk = 1'b0;
        forever #6250 clk = ~clk;
    end

    initial begin
        rx_clk = 1'b0;
        #1;
        #(rx_offset);
        forever begin
            rx_clk = 1'b1;
            #(rx_half_high);
            rx_clk = 1'b0;
            #(rx_half_low);
        end
    end

    initial begin
        core_rst_pin_n = 1'b0;
        rx_rst_pin_n   = 1'b0;
        #1;
        #(longint'($urandom_range(300000, 500000)));
        rx_rst_pin_n = 1'b1;
        #(longint'($urandom_range(0, 200000)));
        core_rst_pin_n = 1'b1;
    end

    ecr_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    ecr_reset_sync u_rx_reset (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (rx_rst_n)
    );

    // ============================================================
    // Design under test
    // ============================================================

    logic        rx_valid;
    logic [9:0]  rx_sample_i;
    logic [9:0]  rx_sample_q;
    logic [7:0]  rx_soft;
    logic        rxf_wr_ready;
    logic        rxf_wr_en;
    logic [32:0] rxf_wr_data;
    logic        rxf_full;
    logic [3:0]  rxf_wr_level;
    logic [32:0] rxf_rd_data;
    logic        rxf_empty;
    logic [3:0]  rxf_rd_level;
    logic        rxf_rd_en;
    logic [26:0] clf_rd_data;
    logic        clf_empty;
    logic        clf_rd_en;
    logic        clf_wr_en;
    logic [26:0] clf_wr_data;
    logic        clf_full;
    logic [3:0]  clf_wr_level;
    logic        clf_wr_ready;
    logic        rx_clean_valid;
    logic [10:0] rx_clean_i;
    logic [10:0] rx_clean_q;

    logic        slot_start;
    logic [2:0]  slot_phase;
    logic [9:0]  slot_sample_i;
    logic [9:0]  slot_sample_q;
    logic [7:0]  slot_soft;
    logic        slot_valid;
    logic [3:0]  slot_tag;

    logic        pos_strobe;
    logic [7:0]  pos_soft;
    logic        pos_erasure;
    logic        pos_seg_lock;
    logic        pos_field_lock;
    logic [9:0]  pos_sym;
    logic [8:0]  pos_seg;
    logic        pos_field;
    logic        pos_field_sync;
    logic        pos_retimed;
    logic        seg_lock_lost;

    ecr_rx_if u_rx_if (
        .rx_clk         (rx_clk),
        .rst_n          (rx_rst_n),
        .rx_valid       (rx_valid),
        .rx_sample_i    (rx_sample_i),
        .rx_sample_q    (rx_sample_q),
        .rx_soft        (rx_soft),
        .rxf_wr_ready   (rxf_wr_ready),
        .rxf_wr_en      (rxf_wr_en),
        .rxf_wr_data    (rxf_wr_data),
        .clf_rd_data    (clf_rd_data),
        .clf_empty      (clf_empty),
        .clf_rd_en      (clf_rd_en),
        .rx_clean_valid (rx_clean_valid),
        .rx_clean_i     (rx_clean_i),
        .rx_clean_q     (rx_clean_q)
    );

    ecr_async_fifo #(
        .WIDTH      (33),
        .DEPTH_LOG2 (3)
    ) u_rx_fifo (
        .wr_clk          (rx_clk),
        .wr_domain_rst_n (rx_rst_pin_n),
        .wr_en           (rxf_wr_en),
        .wr_data         (rxf_wr_data),
        .wr_full         (rxf_full),
        .wr_level        (rxf_wr_level),
        .wr_ready        (rxf_wr_ready),
        .rd_clk          (clk),
        .rd_domain_rst_n (core_rst_pin_n),
        .rd_en           (rxf_rd_en),
        .rd_data         (rxf_rd_data),
        .rd_empty        (rxf_empty),
        .rd_level        (rxf_rd_level),
        .scan_en         (1'b0)
    );

    ecr_slot_timer u_slot_timer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rxf_rd_data   (rxf_rd_data),
        .rxf_empty     (rxf_empty),
        .rxf_rd_en     (rxf_rd_en),
        .slot_start    (slot_start),
        .slot_phase    (slot_phase),
        .slot_sample_i (slot_sample_i),
        .slot_sample_q (slot_sample_q),
        .slot_soft     (slot_soft),
        .slot_valid    (slot_valid),
        .slot_tag      (slot_tag)
    );

    ecr_sync_detect u_sync_detect (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .slot_start     (slot_start),
        .slot_phase     (slot_phase),
        .slot_soft      (slot_soft),
        .slot_valid     (slot_valid),
        .stream_break   (1'b0),
        .pos_strobe     (pos_strobe),
        .pos_soft       (pos_soft),
        .pos_erasure    (pos_erasure),
        .pos_seg_lock   (pos_seg_lock),
        .pos_field_lock (pos_field_lock),
        .pos_sym        (pos_sym),
        .pos_seg        (pos_seg),
        .pos_field      (pos_field),
        .pos_field_sync (pos_field_sync),
        .pos_retimed    (pos_retimed),
        .seg_lock_lost  (seg_lock_lost)
    );

    // Stand-in for the canceller: the slot's sample goes back in phase 6
    // with the sample number kept in its low bits.
    assign clf_wr_en   = (slot_phase == 3'd6);
    assign clf_wr_data = {slot_tag, 1'b1, 1'b0, slot_sample_i, 1'b0, slot_sample_q};

    ecr_async_fifo #(
        .WIDTH        (27),
        .DEPTH_LOG2   (3),
        .GATE_STORAGE (1'b1)
    ) u_clean_fifo (
        .wr_clk          (clk),
        .wr_domain_rst_n (core_rst_pin_n),
        .wr_en           (clf_wr_en),
        .wr_data         (clf_wr_data),
        .wr_full         (clf_full),
        .wr_level        (clf_wr_level),
        .wr_ready        (clf_wr_ready),
        .rd_clk          (rx_clk),
        .rd_domain_rst_n (rx_rst_pin_n),
        .rd_en           (clf_rd_en),
        .rd_data         (clf_rd_data),
        .rd_empty        (clf_empty),
        .rd_level        (),
        .scan_en         (1'b0)
    );

    // ============================================================
    // Reference sequences
    // ============================================================

    bit pn511 [511];
    bit pn63  [63];
    bit vsb_mode [24];

    function automatic string bits_text(input int first, input int count, input bit which);
        string text;
        text = "";
        for (int i = first; i < first + count; i++) begin
            text = {text, (which ? pn511[i] : pn63[i]) ? "1" : "0"};
        end
        return text;
    endfunction

    initial begin
        bit [23:0] mode_bits;
        for (int n = 0; n < 9; n++) begin
            pn511[n] = (n == 7);
        end
        for (int n = 0; n + 9 < 511; n++) begin
            pn511[n+9] = pn511[n+7] ^ pn511[n+6] ^ pn511[n+4] ^ pn511[n+3] ^ pn511[n+1] ^ pn511[n];
        end
        pn63[0:5] = '{1, 1, 1, 0, 0, 1};
        for (int n = 0; n + 6 < 63; n++) begin
            pn63[n+6] = pn63[n+1] ^ pn63[n];
        end
        mode_bits = 24'b0000_1111_0101_1010_0101_1010;
        for (int n = 0; n < 24; n++) begin
            vsb_mode[n] = mode_bits[23-n];
        end
        if (bits_text(0, 32, 1) != "00000001011111111100101010101110") begin
            $fatal(1, "PN511 reference mismatch: %s", bits_text(0, 32, 1));
        end
        if (bits_text(0, 16, 0) != "1110010010110111") begin
            $fatal(1, "PN63 reference mismatch: %s", bits_text(0, 16, 0));
        end
    end

    // ============================================================
    // Transmitter model
    // ============================================================

    longint emitted;
    longint position;
    longint rx_edges;
    longint start_position;
    longint fade_first;
    longint fade_last;
    longint jump_at;
    longint stop_at;
    int     fake_sym [8];
    bit     generating;

    int     truth_sym    [TRUTH_SIZE];
    int     truth_seg    [TRUTH_SIZE];
    int     truth_field  [TRUTH_SIZE];
    int     truth_soft   [TRUTH_SIZE];
    bit     truth_valid  [TRUTH_SIZE];
    longint truth_edge   [TRUTH_SIZE];
    longint truth_number [TRUTH_SIZE];

    always @(posedge rx_clk) begin
        rx_edges <= rx_edges + 1;
    end

    function automatic int level_at(input longint abs_position, input longint number);
        int sym;
        int seg;
        bit field_two;
        sym       = int'(abs_position % SEG_SYMBOLS);
        seg       = int'((abs_position % FIELD_SYMBOLS) / SEG_SYMBOLS);
        field_two = ((abs_position / FIELD_SYMBOLS) % 2) == 1;
        if (sym == 0 || sym == 3) return 5;
        if (sym == 1 || sym == 2) return -5;
        if (seg == 0) begin
            if (sym <= 514) return pn511[sym-4] ? 5 : -5;
            if (sym <= 577) return pn63[sym-515] ? 5 : -5;
            if (sym <= 640) return (pn63[sym-578] ^ field_two) ? 5 : -5;
            if (sym <= 703) return pn63[sym-641] ? 5 : -5;
            if (sym <= 727) return vsb_mode[sym-704] ? 5 : -5;
            if (sym <= 819) return pn511[sym-728] ? 5 : -5;
        end

        // Sync look-alikes in data during acquisition
        if (number < 8 * SEG_SYMBOLS) begin
            int offset;
            offset = sym - fake_sym[int'(number / SEG_SYMBOLS)];
            if (offset == 0 || offset == 3) return 5;
            if (offset == 1 || offset == 2) return -5;
        end
        return 2 * int'($urandom_range(0, 7)) - 7;
    endfunction

    initial begin
        int level;
        int soft_value;
        bit valid;
        int slot;

        for (int i = 0; i < 8; i++) begin
            fake_sym[i] = int'($urandom_range(8, 820));
        end
        rx_edges       = 0;
        generating     = 1'b1;
        emitted        = 0;
        start_position = 250 * SEG_SYMBOLS + longint'($urandom_range(0, SEG_SYMBOLS - 1));
        position       = start_position;
        fade_first     = full_run ? 70 * SEG_SYMBOLS : -1;
        fade_last      = full_run ? 80 * SEG_SYMBOLS : -1;
        jump_at        = full_run ? 100 * SEG_SYMBOLS + 123 : -1;
        stop_at        = full_run ? 2 * FIELD_SYMBOLS + 3 * SEG_SYMBOLS : start_position + 3000;

        rx_valid    = 1'b0;
        rx_sample_i = '0;
        rx_sample_q = '0;
        rx_soft     = '0;

        forever begin
            @(posedge rx_clk);
            #42000;
            if (emitted == jump_at) begin
                position = position + jump_size;
            end
            if (position >= stop_at) begin
                generating = 1'b0;
                break;
            end

            level = level_at(position, emitted);
            soft_value = level * 16 + $dist_normal(seed, 0, sigma);
            if (soft_value > 127) soft_value = 127;
            if (soft_value < -128) soft_value = -128;
            valid = ($urandom_range(0, 999) != 0);
            if (emitted >= fade_first && emitted < fade_last) begin
                valid = 1'b0;
            end

            slot                       = int'(emitted % TRUTH_SIZE);
            truth_sym[slot]            = int'(position % SEG_SYMBOLS);
            truth_seg[slot]            = int'((position % FIELD_SYMBOLS) / SEG_SYMBOLS);
            truth_field[slot]          = int'((position / FIELD_SYMBOLS) % 2);
            truth_soft[slot]           = valid ? soft_value : 0;
            truth_valid[slot]          = valid;
            truth_edge[slot]           = rx_edges + 1;
            truth_number[slot]         = emitted;

            rx_valid                   = valid;
            rx_soft                    = valid ? 8'(soft_value) : 8'($urandom);
            {rx_sample_i, rx_sample_q} = 20'(emitted);
            emitted                    = emitted + 1;
            position                   = position + 1;
        end

        repeat (20) @(posedge rx_clk);
        finish_run();
    end

    // ============================================================
    // Position bus checks
    // ============================================================

    int     errors;
    longint slots_seen;
    longint last_number;
    longint first_number;
    longint lock_number;
    longint field_lock_number;
    bit     check_sym;
    bit     check_seg;
    int     retimed_after_field;
    int     retimed_before_jump;
    int     field_syncs;
    int     field_syncs_after_jump;
    int     lock_losses;
    bit     unlocked_in_fade;
    bit     relocked_before_jump;
    int     max_rx_level;
    int     max_clean_level;

    task automatic report_error(input string text);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR %0t: %s", $time, text);
        end
    endtask

    initial begin
        errors                 = 0;
        slots_seen             = 0;
        last_number            = -1;
        first_number           = -1;
        lock_number            = -1;
        field_lock_number      = -1;
        check_sym              = 1'b0;
        check_seg              = 1'b0;
        retimed_after_field    = 0;
        retimed_before_jump    = 0;
        field_syncs            = 0;
        field_syncs_after_jump = 0;
        lock_losses            = 0;
        unlocked_in_fade       = 1'b0;
        relocked_before_jump   = 1'b0;
        max_rx_level           = 0;
        max_clean_level        = 0;
    end

    always @(negedge clk) begin
        if (core_rst_n && int'(rxf_rd_level) > max_rx_level) max_rx_level = int'(rxf_rd_level);
        if (core_rst_n && int'(clf_wr_level) > max_clean_level) max_clean_level = int'(clf_wr_level);
        if (rxf_full) report_error("rx FIFO full");
        if (clf_full) report_error("cleaned-sample FIFO full");
        if (seg_lock_lost) lock_losses = lock_losses + 1;
    end

    // Checks stop with the transmitter, because the held pins repeat the
    // last sample number from then on.
    always @(negedge clk) begin
        if (pos_strobe && generating) begin
            longint number;
            int     slot;
            number = longint'({slot_sample_i, slot_sample_q});
            if (last_number >= 0) begin
                number = last_number + longint'(20'(number - last_number));
                if (number != last_number + 1) begin
                    report_error($sformatf("slot lost: %0d after %0d", number, last_number));
                end
            end else begin
                first_number = number;
            end
            last_number = number;
            slots_seen  = slots_seen + 1;
            slot        = int'(number % TRUTH_SIZE);
            if (truth_number[slot] != number) begin
                report_error($sformatf("no truth for symbol %0d", number));
            end

            // Soft symbol and erasure
            if ($signed(pos_soft) != truth_soft[slot] || pos_erasure != !truth_valid[slot]) begin
                report_error($sformatf("symbol %0d soft %0d erasure %0d", number, $signed(pos_soft), pos_erasure));
            end

            // Lock events
            if (pos_seg_lock && lock_number < 0) begin
                lock_number = number;
                check_sym   = 1'b1;
            end
            if (pos_field_sync && field_lock_number < 0) begin
                field_lock_number = number;
                check_seg         = 1'b1;
            end else if (pos_retimed && field_lock_number >= 0) begin
                retimed_after_field = retimed_after_field + 1;
                if (number < jump_at) retimed_before_jump = retimed_before_jump + 1;
            end
            if (pos_field_sync) begin
                field_syncs = field_syncs + 1;
                if (jump_at >= 0 && number > jump_at) field_syncs_after_jump = field_syncs_after_jump + 1;
            end
            if (number >= fade_first && number < fade_last + 4 * SEG_SYMBOLS && !pos_seg_lock) begin
                unlocked_in_fade = 1'b1;
            end
            if (unlocked_in_fade && number < jump_at && pos_seg_lock) begin
                relocked_before_jump = 1'b1;
            end

            // The jump invalidates the count until the retime.
            if (number == jump_at) begin
                check_sym = 1'b0;
                check_seg = 1'b0;
            end
            if (pos_retimed && number > jump_at && jump_at >= 0 && field_lock_number >= 0) begin
                check_sym = 1'b1;
                check_seg = 1'b1;
            end

            if (check_sym && int'(pos_sym) != truth_sym[slot]) begin
                report_error($sformatf("symbol %0d pos_sym %0d expected %0d", number, pos_sym, truth_sym[slot]));
            end
            if (check_seg && (int'(pos_seg) != truth_seg[slot] || int'(pos_field) != truth_field[slot])) begin
                report_error($sformatf("symbol %0d pos_seg %0d pos_field %0d expected %0d %0d", number,
                                       pos_seg, pos_field, truth_seg[slot], truth_field[slot]));
            end
        end
    end

    // ============================================================
    // Cleaned-sample latency
    // ============================================================

    longint clean_seen;
    longint clean_last;
    int     latency_min;
    int     latency_max;
    bit     clean_started;

    initial begin
        clean_seen    = 0;
        clean_last    = -1;
        latency_min   = 1000;
        latency_max   = -1;
        clean_started = 1'b0;
    end

    always @(negedge rx_clk) begin
        if (generating && rx_clean_valid) begin
            longint number;
            int     slot;
            int     latency;
            number = longint'({rx_clean_i[9:0], rx_clean_q[9:0]});
            if (clean_last >= 0) begin
                number = clean_last + longint'(20'(number - clean_last));
                if (number != clean_last + 1) begin
                    report_error($sformatf("cleaned sample %0d after %0d", number, clean_last));
                end
            end
            clean_last    = number;
            clean_started = 1'b1;
            slot          = int'(number % TRUTH_SIZE);
            latency       = int'(rx_edges - truth_edge[slot]);
            clean_seen    = clean_seen + 1;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != EXPECTED_LAT) begin
                report_error($sformatf("cleaned sample %0d latency %0d", number, latency));
            end
        end else if (generating && clean_started) begin
            report_error("gap in cleaned samples");
        end
    end

    // ============================================================
    // Summary
    // ============================================================

    task automatic expect_true(input bit condition, input string text);
        if (!condition) report_error(text);
    endtask

    task automatic finish_run();
        longint lock_segments;
        lock_segments = (lock_number - first_number) / SEG_SYMBOLS;
        $display("rate %s seed %0d sigma %0d offset %0d ps", rate_fast ? "80/7 MHz" : "10.762 MHz", seed_arg, sigma, rx_offset);
        $display("  slots %0d, cleaned %0d, latency %0d..%0d rx periods", slots_seen, clean_seen, latency_min, latency_max);
        $display("  max rx FIFO level %0d, max cleaned FIFO level %0d", max_rx_level, max_clean_level);
        expect_true(slots_seen > 1000, "too few slots");
        expect_true(clean_seen > 1000, "too few cleaned samples");
        expect_true(max_rx_level <= 2, "rx FIFO grew");
        if (full_run) begin
            $display("  segment lock after %0d segments, field syncs %0d, lock losses %0d, retimes after field lock %0d",
                     lock_segments, field_syncs, lock_losses, retimed_after_field);
            expect_true(lock_number >= 0 && lock_segments <= 8, "segment lock not within 8 segments");
            expect_true(field_lock_number >= 0, "no field sync");
            expect_true(unlocked_in_fade, "fade did not lose segment lock");
            expect_true(relocked_before_jump, "no relock after the fade");
            expect_true(retimed_before_jump == 0, "counters moved by the fade");
            expect_true(retimed_after_field == 1, "jump did not retime exactly once");
            expect_true(lock_losses == 2, "lock losses not exactly two");
            expect_true(field_syncs_after_jump == 1, "no field sync after the jump");
            expect_true(pos_field_lock && pos_seg_lock, "not locked at the end");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    endtask

endmodule
