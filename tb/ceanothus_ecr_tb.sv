// ============================================================
// ceanothus_ecr_tb.sv  Self-checking top-level testbench
// ============================================================

`timescale 1ns/1ps

module ceanothus_ecr_tb;

    import ecr_model_pkg::*;
    import ecr_tb_pkg::*;

    // ============================================================
    // Pins
    // ============================================================

    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        rx_clk = 1'b0;
    logic        tx_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        rx_rst_n = 1'b0;
    logic        tx_rst_n = 1'b0;

    logic        rx_valid = 1'b0;
    logic [9:0]  rx_sample_i = '0;
    logic [9:0]  rx_sample_q = '0;
    logic [7:0]  rx_soft = '0;
    logic        rx_clean_valid;
    logic [10:0] rx_clean_i;
    logic [10:0] rx_clean_q;

    logic        tx_valid;
    logic [2:0]  tx_symbol;
    logic        tx_seg_sync;
    logic        tx_field_sync;

    logic        cfg_awvalid = 1'b0;
    logic        cfg_awready;
    logic [11:0] cfg_awaddr = '0;
    logic        cfg_wvalid = 1'b0;
    logic        cfg_wready;
    logic [31:0] cfg_wdata = '0;
    logic [3:0]  cfg_wstrb = '0;
    logic        cfg_bvalid;
    logic        cfg_bready = 1'b0;
    logic [1:0]  cfg_bresp;
    logic        cfg_arvalid = 1'b0;
    logic        cfg_arready;
    logic [11:0] cfg_araddr = '0;
    logic        cfg_rvalid;
    logic        cfg_rready = 1'b0;
    logic [31:0] cfg_rdata;
    logic [1:0]  cfg_rresp;

    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    ceanothus_ecr dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .core_rst_n     (core_rst_n),
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_valid       (rx_valid),
        .rx_sample_i    (rx_sample_i),
        .rx_sample_q    (rx_sample_q),
        .rx_soft        (rx_soft),
        .rx_clean_valid (rx_clean_valid),
        .rx_clean_i     (rx_clean_i),
        .rx_clean_q     (rx_clean_q),
        .tx_clk         (tx_clk),
        .tx_rst_n       (tx_rst_n),
        .tx_valid       (tx_valid),
        .tx_symbol      (tx_symbol),
        .tx_seg_sync    (tx_seg_sync),
        .tx_field_sync  (tx_field_sync),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_awvalid    (cfg_awvalid),
        .cfg_awready    (cfg_awready),
        .cfg_awaddr     (cfg_awaddr),
        .cfg_wvalid     (cfg_wvalid),
        .cfg_wready     (cfg_wready),
        .cfg_wdata      (cfg_wdata),
        .cfg_wstrb      (cfg_wstrb),
        .cfg_bvalid     (cfg_bvalid),
        .cfg_bready     (cfg_bready),
        .cfg_bresp      (cfg_bresp),
        .cfg_arvalid    (cfg_arvalid),
        .cfg_arready    (cfg_arready),
        .cfg_araddr     (cfg_araddr),
        .cfg_rvalid     (cfg_rvalid),
        .cfg_rready     (cfg_rready),
        .cfg_rdata      (cfg_rdata),
        .cfg_rresp      (cfg_rresp),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

`ifdef BENCH_PROBES
    // Bound only in the RTL build, because a netlist has none of these
    // names. The margin run fails without it.
    bind ecr_interleave ecr_margin_probe u_margin_probe (
        .clk           (clk),
        .plan          (state == PLAN),
        .decide        (decide),
        .slot_match    (slot_match),
        .packet_index  (packet_index),
        .request_field (request_field),
        .cw_ready      (cw_ready),
        .cw_packet     (cw_packet),
        .cw_field      (cw_field)
    );

    bind ecr_slot_timer ecr_slot_probe u_slot_probe (
        .clk           (clk),
        .rst_n         (rst_n),
        .slot_start    (slot_start),
        .slot_sample_i (slot_sample_i),
        .slot_sample_q (slot_sample_q),
        .slot_soft     (slot_soft),
        .slot_valid    (slot_valid)
    );
`endif

    // ============================================================
    // Run settings
    // ============================================================

    localparam real CORE_PERIOD_NS = 12.5;
    localparam real CFG_PERIOD_NS  = 25.0;
    localparam real RX_PERIOD_NS   = 92.92;
    localparam real FAST_PERIOD_NS = 87.5;
    int             lanes          = 16;
    int             taps           = 112;
    localparam int  FIRST_FIELD    = 4;
    localparam int  JOIN_SEGMENTS  = 10;
    localparam int  TX_RING        = 1 << 14;

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CONTROL     = 12'h004;
    localparam logic [11:0] REG_BULK_DELAY  = 12'h008;
    localparam logic [11:0] REG_STATUS      = 12'h00C;
    localparam logic [11:0] REG_CORRECTED   = 12'h010;
    localparam logic [11:0] REG_FAILED      = 12'h014;
    localparam logic [11:0] REG_RETIME      = 12'h018;
    localparam logic [11:0] REG_LOCK_LOSS   = 12'h01C;
    localparam logic [11:0] REG_LANES       = 12'h024;
    localparam logic [11:0] REG_COEF_I      = 12'h400;
    localparam logic [11:0] REG_COEF_Q      = 12'h800;

    localparam logic [1:0]  OKAY   = 2'd0;
    localparam logic [1:0]  SLVERR = 2'd2;
    localparam logic [1:0]  DECERR = 2'd3;

    string   test_name = "workload";
    int      seed = 1;
    real     rx_period_ns = RX_PERIOD_NS;
    real     tx_phase_ns = 0.0;
    real     rx_start_ns = 20.0;
    real     limit_ms = 40.0;
    bit      finished = 1'b0;

    ecr_random      random;
    ecr_transmitter transmitter;
    ecr_rx_record   record;
    ecr_tx_checker  tx_checker;

    // ============================================================
    // Clocks
    // ============================================================

    // Both clocks change in one update, so that no process sees one
    // edge without the other.
    task automatic run_core_clock();
        forever begin
            #(CORE_PERIOD_NS / 2);
            core_clk <= 1'b1;
            cfg_clk <= ~cfg_clk;
            #(CORE_PERIOD_NS / 2);
            core_clk <= 1'b0;
        end
    endtask

    task automatic run_symbol_clock(ref logic clock, input real start_ns);
        #(start_ns);
        forever begin
            clock = 1'b1;
            #(rx_period_ns / 2);
            clock = 1'b0;
            #(rx_period_ns / 2);
        end
    endtask

    // A stretch lengthens one low phase and moves every later edge
    real tx_stretch_ns = 0.0;

    task automatic run_tx_clock(real start_ns);
        #(start_ns);
        forever begin
            tx_clk = 1'b1;
            #(rx_period_ns / 2);
            tx_clk = 1'b0;
            #(rx_period_ns / 2 + tx_stretch_ns);
            tx_stretch_ns = 0.0;
        end
    endtask

    // core cycles so far, from the start of core_clk
    function automatic longint core_cycles();
        return longint'($realtime / CORE_PERIOD_NS);
    endfunction

    // ============================================================
    // Stimulus state
    // ============================================================

    // noise in LSB, echo path, disturbances
    real       soft_noise = 2.0;
    real       sample_noise = 2.0;
    echo_tap_t echo_taps [$];
    bit        echo_on = 1'b0;
    int        echo_base = 0;
    longint    erase_syncs_from = -1;
    longint    erase_syncs_to = -1;
    longint    burst_from = -1;
    longint    burst_to = -1;
    int        jump_pending = 0;

    longint rx_edge = -1;
    real    rx_edge_time = 0.0;
    longint tx_edge = -1;
    real    tx_edge_time = 0.0;

    // Transmitted symbols as seen at the east pins
    bit     tx_log_valid [TX_RING];
    int     tx_log_z [TX_RING];
    longint tx_log_stamp [TX_RING];
    longint tx_latest = -1;
    longint tx_first_valid_edge = -1;

    function automatic int tx_word(longint index);
        if (index < 0 || tx_log_stamp[index % TX_RING] != index) begin
            return -1;
        end
        return tx_log_valid[index % TX_RING] ? (8 | tx_log_z[index % TX_RING]) : 0;
    endfunction

    function automatic real tx_signal(longint index);
        int word;
        word = tx_word(index);
        if (word <= 0) begin
            return 0.0;
        end
        return real'(2 * (word & 7) - 7) + 1.25;
    endfunction

    function automatic int clamp(int value, int bits);
        return saturate(longint'(value), bits);
    endfunction

    function automatic int round_real(real value);
        return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    endfunction

    // ============================================================
    // Receive side: drive and record
    // ============================================================

    function automatic void drive_symbol(longint capture_edge, real capture_time);
        bit          segment_start;
        bit          field_start;
        int          z;
        int          level;
        longint      stream;
        real         echo_i;
        real         echo_q;
        int          main_i;
        int          main_q;
        int          sample_i;
        int          sample_q;
        int          soft_symbol;
        bit          erase;
        bit          blank;
        edge_entry_t entry;

        while (jump_pending > 0) begin
            void'(transmitter.next(segment_start, field_start));
            jump_pending--;
        end

        stream = stream_index(transmitter.field, transmitter.segment, transmitter.position);
        erase = stream >= erase_syncs_from && stream <= erase_syncs_to && transmitter.position < 4;
        blank = stream >= burst_from && stream <= burst_to;
        z = transmitter.next(segment_start, field_start);
        level = 2 * z - 7;

        echo_i = 0.0;
        echo_q = 0.0;
        if (echo_on) begin
            foreach (echo_taps[p]) begin
                longint index;
                real    value;
                index = capture_edge + echo_base - echo_taps[p].delay;
                if (index > tx_latest) begin
                    fail("echo path needs a symbol that was not yet transmitted");
                end
                value = tx_signal(index);
                echo_i += 24.0 * echo_taps[p].gain_i * value;
                echo_q += 24.0 * echo_taps[p].gain_q * value;
            end
        end

        main_i = 24 * level + 30;
        main_q = 12 * (2 * random.below(8) - 7);
        sample_i = clamp(round_real(main_i + echo_i + sample_noise * random.gaussian()), 10);
        sample_q = clamp(round_real(main_q + echo_q + sample_noise * random.gaussian()), 10);

        // a burst models a front end that blanks its output
        if (blank) begin
            erase = 1'b1;
            sample_i = 0;
            sample_q = 0;
        end

        soft_symbol = erase ? 0 : clamp(round_real(16.0 * level + soft_noise * random.gaussian()), 8);
        rx_valid <= !erase;
        rx_soft <= 8'(soft_symbol);
        rx_sample_i <= 10'(sample_i);
        rx_sample_q <= 10'(sample_q);

        record.by_stream[stream % STREAM_RING].stamp = stream;
        record.by_stream[stream % STREAM_RING].z = z;
        record.by_stream[stream % STREAM_RING].time_ns = capture_time;
        record.by_stream[stream % STREAM_RING].edge_index = capture_edge;

        record.received(capture_edge, stream);
        entry.stamp = capture_edge;
        entry.stream = stream;
        entry.valid = !erase;
        entry.sample_i = sample_i;
        entry.sample_q = sample_q;
        entry.soft_symbol = soft_symbol;
        entry.main_i = main_i;
        entry.main_q = main_q;
        entry.level = level;
        record.by_edge[capture_edge % EDGE_RING] = entry;
    endfunction

    // ============================================================
    // Cleaned samples: latency and canceller model
    // ============================================================

    localparam int CLEAN_LATENCY = 7;

    ecr_canceller_model pool [$];
    ecr_canceller_model last_dropped;
    bit     canceller_checking = 1'b0;
    longint clean_outputs = 0;
    longint clean_gap_allowed_until = -1;
    bit     clean_started = 1'b0;
    int     latency_measured = -1;
    longint clean_compared = 0;
    int     alignment_reported = 0;
    longint cycles_at_first_clean = 0;
    longint cycles_at_last_clean = 0;
    longint clean_count_window = 0;

    longint last_slot_edge = -1;
    longint rx_reset_edge = -1;
    longint rx_release_edge = -1;
    bit     gap_pending = 1'b0;
    int     last_clean_i = 0;
    int     last_clean_q = 0;
    bit     last_clean_valid = 1'b0;
    int     known_offset = 0;

    // Transmit symbols whose reference words may differ from the pins
    // (written to the tx FIFO, then flushed by a tx reset)
    longint phantom_first = -1;
    longint phantom_last = -2;

    // Figures over a window of slots
    bit     measure_on = 1'b0;
    longint measure_count = 0;
    real    measure_residual = 0.0;
    real    measure_pilot = 0.0;
    real    measure_signal = 0.0;
    real    measure_coef_sum = 0.0;
    real    measure_reference = 0.0;

    function automatic void start_pool(int low, int high, ecr_canceller_model seed_model);
        pool.delete();
        for (int offset = low; offset <= high; offset++) begin
            ecr_canceller_model candidate;
            candidate = seed_model.copy();
            candidate.offset = offset;
            pool.push_back(candidate);
        end
        alignment_reported = 0;
    endfunction

    function automatic void clean_sample(longint launch_edge, bit valid, int clean_i, int clean_q);
        longint      slot_edge;
        edge_entry_t entry;
        slot_edge = launch_edge - CLEAN_LATENCY;

        if (valid) begin
            clean_outputs++;
            if (!clean_started) begin
                clean_started = 1'b1;
                cycles_at_first_clean = core_cycles();
            end
            cycles_at_last_clean = core_cycles();
        end

        if (!record.has_edge(slot_edge)) begin
            return;
        end
        entry = record.by_edge[slot_edge % EDGE_RING];

        if (!valid && entry.valid) begin
            if (clean_started && launch_edge > clean_gap_allowed_until) begin
                fail($sformatf("no cleaned sample at rx edge %0d for the sample captured at edge %0d", launch_edge, slot_edge));
            end
            return;
        end
        if (valid && !entry.valid) begin
            fail($sformatf("cleaned sample at rx edge %0d flagged valid, but the sample captured at edge %0d was erased",
                           launch_edge, slot_edge));
        end
        if (!valid && !clean_started) begin
            return;
        end
        if (gap_pending && valid) begin
            gap_pending = 1'b0;
            pool_gap_variants(slot_edge);
        end

        last_slot_edge = slot_edge;
        last_clean_i = clean_i;
        last_clean_q = clean_q;
        last_clean_valid = entry.valid;

        if (!canceller_checking) begin
            return;
        end

        if (pool.size() == 0) begin
            return;
        end
        clean_compared++;
        for (int i = pool.size() - 1; i >= 0; i--) begin
            int word;
            int expect_i;
            int expect_q;
            word = tx_word(slot_edge + pool[i].offset);
            if (word < 0) begin
                pool.delete(i);
                continue;
            end
            pool[i].slot(entry.sample_i, entry.sample_q, entry.valid, word, expect_i, expect_q);
            pool[i].apply_events(slot_edge);
            if (slot_edge + pool[i].offset >= phantom_first && slot_edge + pool[i].offset - taps - 3 <= phantom_last) begin
                continue;
            end
            if (expect_i != clean_i || expect_q != clean_q) begin
                if (pool.size() == 1) begin
                    fail($sformatf("cleaned sample of rx edge %0d (launched at edge %0d): (%0d, %0d), model expects (%0d, %0d) from sample (%0d, %0d)",
                                   slot_edge, launch_edge, clean_i, clean_q, expect_i, expect_q, entry.sample_i, entry.sample_q));
                    for (longint e = slot_edge - 2; e <= slot_edge + 2; e++) begin
                        if (record.has_edge(e)) begin
                            note($sformatf("  rx edge %0d sample (%0d, %0d) valid %0d", e, record.by_edge[e % EDGE_RING].sample_i,
                                           record.by_edge[e % EDGE_RING].sample_q, record.by_edge[e % EDGE_RING].valid));
                        end
                    end
                end
                pool.delete(i);
            end
        end
        prune_duplicates();
        if (pool.size() == 0) begin
            canceller_checking = 1'b0;
            note("canceller model stopped after a mismatch");
        end else if (pool.size() == 1 && alignment_reported == 0) begin
            alignment_reported = 1;
            known_offset = pool[0].offset;
            note($sformatf("canceller reference alignment: word of slot n is transmitted symbol n %s %0d",
                           pool[0].offset >= 0 ? "+" : "-", pool[0].offset >= 0 ? pool[0].offset : -pool[0].offset));
        end

        if (measure_on && valid) begin
            measure_count++;
            measure_residual += real'((clean_i - entry.main_i) ** 2 + (clean_q - entry.main_q) ** 2);
            measure_signal += real'((entry.main_i - 30) ** 2 + entry.main_q ** 2);
            measure_pilot += real'(clean_i - 24 * entry.level);
            if (pool.size() == 1) begin
                longint coef_sum;
                coef_sum = 0;
                foreach (pool[0].coef_i[k]) begin
                    coef_sum += longint'(pool[0].coef_i[k] >>> 4);
                end
                measure_coef_sum += real'(coef_sum) / real'(UNITY_C16);
                measure_reference += tx_signal(slot_edge + pool[0].offset);
            end
        end
    endfunction

    function automatic void prune_duplicates();
        for (int i = pool.size() - 1; i > 0; i--) begin
            for (int j = 0; j < i; j++) begin
                if (pool[i].same_as(pool[j])) begin
                    pool.delete(i);
                    break;
                end
            end
        end
        if (pool.size() > 96) begin
            fail($sformatf("canceller model has %0d candidates left", pool.size()));
            pool.delete();
        end
    endfunction

    // A core-domain change at a time within [first_ns, last_ns] is taken
    // in the phase 6 cycle of a slot whose exact number the pins do not
    // show, so every slot that fits gets its own candidate.
    function automatic void pool_event(real first_ns, real last_ns, int kind, int value, int offset_change);
        ecr_canceller_model grown [$];
        longint low;
        longint high;
        low = slot_of_time(first_ns - CORE_PERIOD_NS) - 1;
        high = slot_of_time(last_ns + CORE_PERIOD_NS) + 1;
        foreach (pool[i]) begin
            for (longint slot = low; slot <= high; slot++) begin
                ecr_canceller_model variant;
                variant = pool[i].copy();
                variant.schedule(slot, kind, value);
                if (kind == EVENT_CLEAR && offset_change != 0) begin
                    variant.schedule(slot, EVENT_OFFSET, pool[i].offset + offset_change);
                end
                grown.push_back(variant);
            end
        end
        pool = grown;
        if (pool.size() > 1) begin
            alignment_reported = 0;
        end
    endfunction

    // Slots that ran just before an rx reset lose their cleaned samples
    // in the flushed FIFO, so each candidate steps through every count
    // of them that the reset time allows. The reference then keeps its
    // alignment within one symbol, and the first slots after the break
    // may still read on from the last word before it.
    function automatic void pool_gap_variants(longint first_after);
        ecr_canceller_model grown [$];
        longint             last_seen;
        int                 hidden_low;
        int                 hidden_high;
        last_seen = last_slot_edge;
        hidden_high = int'(rx_reset_edge - last_seen);
        hidden_low = hidden_high > 4 ? hidden_high - 4 : 0;
        foreach (pool[i]) begin
            for (int hidden = hidden_low; hidden <= hidden_high; hidden++) begin
                ecr_canceller_model stepped;
                bit                 usable;
                int                 old_offset;
                longint             last_run;
                old_offset = pool[i].offset;
                stepped = pool[i].copy();
                usable = 1'b1;
                for (longint edge_index = last_seen + 1; edge_index <= last_seen + hidden; edge_index++) begin
                    int word;
                    int unused_i;
                    int unused_q;
                    word = tx_word(edge_index + stepped.offset);
                    if (!record.has_edge(edge_index) || word < 0) begin
                        usable = 1'b0;
                        break;
                    end
                    stepped.slot(record.by_edge[edge_index % EDGE_RING].sample_i,
                                 record.by_edge[edge_index % EDGE_RING].sample_q,
                                 record.by_edge[edge_index % EDGE_RING].valid, word, unused_i, unused_q);
                    stepped.apply_events(edge_index);
                end
                if (!usable) begin
                    continue;
                end
                last_run = last_seen + hidden;
                for (int carried = 0; carried <= 2; carried++) begin
                    for (int shift = -1; shift <= 1; shift++) begin
                        ecr_canceller_model variant;
                        variant = stepped.copy();
                        if (carried == 0) begin
                            variant.offset = old_offset + shift;
                        end else begin
                            variant.offset = int'(last_run + old_offset + 1 - first_after);
                            variant.schedule(first_after + carried - 1, EVENT_OFFSET, old_offset + shift);
                        end
                        grown.push_back(variant);
                    end
                end
            end
        end
        pool = grown;
        alignment_reported = 0;
    endfunction

    // Slot whose phase 6 cycle is the first at or after a time
    function automatic longint slot_of_time(real time_ns);
        return longint'($ceil((time_ns - rx_start_ns - rx_period_ns - 9.0 * CORE_PERIOD_NS) / rx_period_ns));
    endfunction

    // ============================================================
    // Monitors
    // ============================================================
    // ============================================================
    // Monitors
    // ============================================================

    // A core reset reaches the rx and tx sides through the FIFOs' reset
    // synchronizers, so their outputs fall by the fourth edge after it.
    localparam int CORE_RESET_EDGES = 4;

    task automatic rx_side();
        bit in_reset;
        int core_reset_edges = 0;
        forever begin
            @(posedge rx_clk);
            rx_edge++;
            rx_edge_time = $realtime;
            core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
            in_reset = !rx_rst_n || core_reset_edges >= CORE_RESET_EDGES;
            #(42.0);
            drive_symbol(rx_edge + 1, rx_edge_time + rx_period_ns);
            #(rx_period_ns - 44.0);
            clean_sample(rx_edge, rx_clean_valid === 1'b1, $signed(rx_clean_i), $signed(rx_clean_q));
            if (in_reset && (!rx_rst_n || !core_rst_n)) begin
                if (rx_clean_valid !== 1'b0) begin
                    fail("rx_clean_valid is not 0 while the rx or core domain is in reset");
                end
            end
        end
    endtask

    task automatic tx_side();
        bit in_reset;
        int core_reset_edges = 0;
        forever begin
            @(posedge tx_clk);
            tx_edge++;
            tx_edge_time = $realtime;
            core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
            in_reset = !tx_rst_n || core_reset_edges >= CORE_RESET_EDGES;
            #(rx_period_ns - 2.0);
            tx_latest = tx_edge;
            tx_log_stamp[tx_edge % TX_RING] = tx_edge;
            tx_log_valid[tx_edge % TX_RING] = (tx_valid === 1'b1);
            tx_log_z[tx_edge % TX_RING] = tx_symbol;
            if ($isunknown({tx_valid, tx_seg_sync, tx_field_sync}) || (tx_valid === 1'b1 && $isunknown(tx_symbol))) begin
                if (core_rst_n && tx_rst_n) begin
                    fail("unknown value on the east pins");
                end
            end
            if (in_reset && (!core_rst_n || !tx_rst_n)) begin
                if (tx_valid !== 1'b0) begin
                    fail("tx_valid is not 0 while the core or tx domain is in reset");
                end
            end else if (in_reset || !core_rst_n || !tx_rst_n) begin
                // edge of a reset change: judged by neither rule
            end else if (tx_valid === 1'b1 && tx_first_valid_edge < 0) begin
                tx_first_valid_edge = tx_edge;
                note("first valid symbol on the east pins");
            end
            if (in_reset && tx_checker.anchored) begin
                if (!tx_checker.gap_allowed) begin
                    fail("east pins stopped by a reset");
                end
                tx_checker.unanchor();
            end
            if ((tx_valid === 1'b1 || tx_checker.anchored) && !in_reset && core_rst_n && tx_rst_n) begin
                tx_checker.symbol(tx_valid === 1'b1, tx_symbol, tx_seg_sync === 1'b1, tx_field_sync === 1'b1,
                                  tx_edge_time);
            end
        end
    endtask

    // AXI rule: nothing is accepted or offered while cfg_rst_n is low
    bit axi_reset_reported = 1'b0;

    // Outputs are read at the edge, before the design updates them.
    int cfg_edges = 0;

    // The first edges are skipped because no reset has acted before them.
    always @(posedge cfg_clk) begin
        cfg_edges++;
        if (!cfg_rst_n && cfg_edges > 2) begin
            if (cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_bvalid !== 1'b0
                || cfg_arready !== 1'b0 || cfg_rvalid !== 1'b0) begin
                if (!axi_reset_reported) begin
                    fail($sformatf("AXI ready or valid output not 0 while cfg_rst_n is low (aw %b w %b b %b ar %b r %b)",
                                   cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid));
                end
                axi_reset_reported = 1'b1;
            end
        end else begin
            axi_reset_reported = 1'b0;
        end
    end

    // ============================================================
    // AXI master
    // ============================================================

    localparam int AXI_TIMEOUT = 200;

    real write_accept_ns = 0.0;
    real write_response_ns = 0.0;

    task automatic cfg_edge();
        @(posedge cfg_clk);
        #(2.0);
    endtask

    task automatic cfg_sample();
        #(CFG_PERIOD_NS - 4.0);
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        bit address_open;
        bit data_open;
        bit done;
        int cycles;
        address_open = 1'b1;
        data_open = 1'b1;
        cycles = 0;
        cfg_edge();
        cfg_awaddr = address;
        cfg_awvalid = 1'b1;
        cfg_wdata = data;
        cfg_wstrb = strobe;
        cfg_wvalid = 1'b1;
        while (address_open || data_open) begin
            cfg_sample();
            if (cfg_awvalid && cfg_awready === 1'b1) begin
                address_open = 1'b0;
            end
            if (cfg_wvalid && cfg_wready === 1'b1) begin
                data_open = 1'b0;
            end
            cfg_edge();
            if (!address_open) begin
                cfg_awvalid = 1'b0;
            end
            if (!data_open) begin
                cfg_wvalid = 1'b0;
            end
            cycles++;
            if (cycles > AXI_TIMEOUT) begin
                fail($sformatf("AXI write to 0x%03x not accepted (awready %b wready %b)", address, cfg_awready, cfg_wready));
                cfg_awvalid = 1'b0;
                cfg_wvalid = 1'b0;
                response = 2'bxx;
                return;
            end
        end
        write_accept_ns = $realtime;
        cfg_bready = 1'b1;
        done = 1'b0;
        while (!done) begin
            cfg_sample();
            done = (cfg_bvalid === 1'b1);
            response = cfg_bresp;
            write_response_ns = $realtime + 2.0;
            cfg_edge();
            cycles++;
            if (cycles > AXI_TIMEOUT) begin
                fail($sformatf("no write response for 0x%03x (bvalid %b)", address, cfg_bvalid));
                response = 2'bxx;
                done = 1'b1;
            end
        end
        cfg_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        bit done;
        int cycles;
        cycles = 0;
        cfg_edge();
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        done = 1'b0;
        while (!done) begin
            cfg_sample();
            done = (cfg_arready === 1'b1);
            cfg_edge();
            cycles++;
            if (cycles > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of 0x%03x not accepted", address));
                cfg_arvalid = 1'b0;
                data = 'x;
                response = 2'bxx;
                return;
            end
        end
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b1;
        done = 1'b0;
        while (!done) begin
            cfg_sample();
            done = (cfg_rvalid === 1'b1);
            data = cfg_rdata;
            response = cfg_rresp;
            cfg_edge();
            cycles++;
            if (cycles > AXI_TIMEOUT) begin
                fail($sformatf("no read data for 0x%03x", address));
                data = 'x;
                response = 2'bxx;
                done = 1'b1;
            end
        end
        cfg_rready = 1'b0;
    endtask

    // A read whose readback is cut by a cfg reset. cfg_rst_n falls 3 ns
    // after the cfg edge fall_cycles after the accepting edge, and rises
    // hold_cycles edges later. The master drops its valid and ready
    // signals for the reset and abandons the read. Returns right after
    // the release, with cut 0 when the response came before the reset.
    task automatic axi_read_reset(input logic [11:0] address, input int fall_cycles, input int hold_cycles,
                                  output bit cut);
        bit accepted;
        int cycles;
        cut = 1'b0;
        cycles = 0;
        cfg_edge();
        cfg_araddr = address;
        cfg_arvalid = 1'b1;
        accepted = 1'b0;
        while (!accepted) begin
            cfg_sample();
            accepted = (cfg_arready === 1'b1);
            cfg_edge();
            cycles++;
            if (cycles > AXI_TIMEOUT) begin
                fail($sformatf("AXI read of 0x%03x not accepted", address));
                cfg_arvalid = 1'b0;
                return;
            end
        end
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b1;
        cut = 1'b1;

        for (int cycle = 0; cycle < fall_cycles; cycle++) begin
            cfg_sample();
            if (cfg_rready && cfg_rvalid === 1'b1) begin
                cut = 1'b0;
            end
            cfg_edge();
            if (!cut) begin
                cfg_rready = 1'b0;
            end
        end

        // reset, with every valid from the master low
        #(1.0);
        cfg_rst_n = 1'b0;
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        cfg_rready = 1'b0;
        cfg_bready = 1'b0;
        repeat (hold_cycles) @(posedge cfg_clk);
        #(3.0);
        cfg_rst_n = 1'b1;
    endtask

    task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] want);
        logic [1:0] response;
        axi_write(address, data, 4'hF, response);
        if (response !== want) begin
            fail($sformatf("write of 0x%08x to 0x%03x answered %0d, expected %0d", data, address, response, want));
        end
    endtask

    task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                               input logic [1:0] want_response);
        logic [31:0] data;
        logic [1:0]  response;
        axi_read(address, data, response);
        if (response !== want_response || ((data & mask) !== (want & mask) && want_response == OKAY)) begin
            fail($sformatf("read of 0x%03x gave 0x%08x response %0d, expected 0x%08x (mask 0x%08x) response %0d",
                           address, data, response, want, mask, want_response));
        end
    endtask

    task automatic read_register(input logic [11:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY) begin
            fail($sformatf("read of 0x%03x answered %0d", address, response));
        end
    endtask

    // ============================================================
    // Scenario tasks
    // ============================================================

    localparam int LOCK_FIELD = FIRST_FIELD + 1;

    bit     control_cancel = 1'b0;
    bit     control_adapt = 1'b0;
    bit     control_erasure = 1'b0;
    int     control_step = 2;
    int     bulk_delay = 0;
    int     expected_corrected = 0;
    int     expected_failed = 0;

    // Received field at the moment the east pins started
    function automatic int field_at_tx_start();
        return int'(stream_now() / SYMBOLS_PER_FIELD);
    endfunction

    task automatic start_clocks_and_resets();
        fork
            run_core_clock();
            run_symbol_clock(rx_clk, rx_start_ns);
            run_tx_clock(rx_start_ns + tx_phase_ns);
            rx_side();
            tx_side();
        join_none
        #(300.0);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        #(200.0);
        rx_rst_n = 1'b1;
        tx_rst_n = 1'b1;
    endtask

    // The register block sees the core out of reset four core cycles after
    // the pin rises. Returning after three lets the next transfer be
    // offered in the first cfg cycle after that point.
    task automatic release_core_reset();
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
    endtask

    task automatic check_identity();
        logic [31:0] value;
        read_expect(REG_ID, 32'hFFFF_FFFF, 32'h4543_5231, OKAY);
        read_register(REG_LANES, value);
        lanes = value;
        taps = 7 * lanes;
        note($sformatf("LANES = %0d, %0d taps", lanes, taps));
        if (lanes < 12 || lanes > 20) begin
            fail($sformatf("LANES reads %0d, outside 12 to 20", lanes));
        end
    endtask

    task automatic check_reset_values();
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, OKAY);
        read_expect(REG_BULK_DELAY, 32'hFFFF_FFFF, 32'h0, OKAY);
    endtask

    // ERASURE_ADAPT is written with the value last set by set_erasure_adapt
    task automatic set_control(bit cancel, bit adapt, int step, bit timed);
        logic [31:0] value;
        control_cancel = cancel;
        control_adapt = adapt;
        control_step = step;
        value = {24'd0, 4'(step), 1'b0, control_erasure, adapt, cancel};
        write_expect(REG_CONTROL, value, OKAY);
        if (timed) begin
            pool_event(write_accept_ns + 2.0 * CORE_PERIOD_NS, write_response_ns, EVENT_CONTROL, int'(value), 0);
        end else begin
            foreach (pool[i]) begin
                pool[i].set_controls(cancel, adapt, control_erasure, step);
            end
        end
    endtask

    task automatic set_erasure_adapt(bit erasure, bit timed);
        control_erasure = erasure;
        set_control(control_cancel, control_adapt, control_step, timed);
    endtask

    // A BULK_DELAY write clears the coefficients and moves the reference
    // by the change, from the slot that takes it.
    task automatic set_bulk_delay(int value, bit timed);
        int change;
        change = value - bulk_delay;
        bulk_delay = value;
        write_expect(REG_BULK_DELAY, value, OKAY);
        if (timed) begin
            pool_event(write_accept_ns + 2.0 * CORE_PERIOD_NS, write_response_ns, EVENT_CLEAR, 0, -change);
        end
    endtask

    // Candidate alignments of the reference: the word of slot n left the
    // east pins (B + D0 - 1) periods before the edge that captured the
    // sample, D0 between 0.38 and 1.52.
    function automatic void start_canceller_model();
        ecr_canceller_model fresh;
        real                base;
        fresh = new(lanes);
        fresh.set_controls(control_cancel, control_adapt, control_erasure, control_step);
        base = -tx_phase_ns / rx_period_ns - real'(bulk_delay) + 1.0;
        start_pool(int'($floor(base - 1.52)) - 1, int'($ceil(base - 0.38)) + 1, fresh);
        canceller_checking = 1'b1;
    endfunction

    function automatic longint stream_now();
        return stream_index(transmitter.field, transmitter.segment, transmitter.position);
    endfunction

    task automatic wait_stream(int field, int segment);
        longint target;
        target = stream_index(field, segment, 0);
        while (stream_now() < target) begin
            @(posedge rx_clk);
        end
    endtask

    task automatic wait_rx_edges(longint count);
        longint target;
        target = rx_edge + count;
        while (rx_edge < target) begin
            @(posedge rx_clk);
        end
    endtask

    task automatic wait_tx_running(real timeout_ms);
        real limit;
        limit = $realtime + timeout_ms * 1.0e6;
        while (tx_first_valid_edge < 0 && $realtime < limit) begin
            @(posedge tx_clk);
        end
        if (tx_first_valid_edge < 0) begin
            fail("the east pins never became valid");
        end
    endtask

    task automatic wait_alignment(real timeout_ms);
        real limit;
        limit = $realtime + timeout_ms * 1.0e6;
        while ((gap_pending || pool.size() != 1 || pool[0].event_slot.size() != 0) && canceller_checking
               && $realtime < limit) begin
            @(posedge rx_clk);
        end
        if (pool.size() != 1) begin
            fail($sformatf("canceller reference alignment not resolved (%0d candidates)", pool.size()));
        end
    endtask

    // Echo taps are placed at canceller taps of the present alignment;
    // they stay fixed in time when the alignment moves later.
    task automatic echo_start();
        echo_tap_t tap;
        echo_taps.delete();
        echo_base = pool[0].offset - 1;
        tap.delay = 10;  tap.gain_i = 0.30;  tap.gain_q = -0.12;  echo_taps.push_back(tap);
        tap.delay = 11;  tap.gain_i = -0.10; tap.gain_q = 0.08;   echo_taps.push_back(tap);
        tap.delay = 37;  tap.gain_i = 0.07;  tap.gain_q = 0.05;   echo_taps.push_back(tap);
        tap.delay = 70;  tap.gain_i = -0.05; tap.gain_q = -0.04;  echo_taps.push_back(tap);
        echo_on = 1'b1;
        note($sformatf("echo on, taps %0d %0d %0d %0d of the present alignment", echo_taps[0].delay, echo_taps[1].delay,
                       echo_taps[2].delay, echo_taps[3].delay));
    endtask

    // Tap of an echo for the present alignment
    function automatic int echo_tap_index(int p);
        return echo_taps[p].delay + (pool[0].offset - 1) - echo_base;
    endfunction

    task automatic jump_stream(longint target);
        longint now_index;
        now_index = stream_now();
        record.add_zone(now_index - 2 * SYMBOLS_PER_SEGMENT, target + 16 * SYMBOLS_PER_SEGMENT);
        jump_pending = int'(target - now_index);
        note($sformatf("received stream jumps by %0d symbols", jump_pending));
    endtask

    task automatic common_start();
        start_clocks_and_resets();
        check_identity();
        set_bulk_delay(24, 1'b0);
        wait_rx_edges(64);
        start_canceller_model();
        set_control(1'b1, 1'b1, 2, 1'b0);
    endtask

    task automatic lock_and_align();
        wait_tx_running(4.0);
        if (tx_first_valid_edge < 0) begin
            return;
        end
        tx_checker.first_field_lock = field_at_tx_start();
        tx_checker.field_lock_retime(tx_checker.first_field_lock);
        if (tx_checker.first_field_lock != LOCK_FIELD) begin
            fail($sformatf("first field lock in field %0d, expected the first field sync (field %0d)",
                           tx_checker.first_field_lock, LOCK_FIELD));
        end
        wait_alignment(1.0);
        if (pool.size() != 1) begin
            return;
        end
        measure_reference_delay();
        echo_start();
    endtask

    // D0 from the alignment, against the transmit delay
    task automatic measure_reference_delay();
        real d0;
        real low;
        real high;
        if (pool.size() != 1) begin
            return;
        end
        // word of slot n is tx symbol n + offset; tap 0 of slot n + 1 uses it
        d0 = ((rx_start_ns + real'(1) * rx_period_ns) - (rx_start_ns + tx_phase_ns + real'(pool[0].offset) * rx_period_ns))
             / rx_period_ns - real'(bulk_delay);
        note($sformatf("reference delay D0 %0.3f symbol periods (bulk delay %0d)", d0, bulk_delay));
        low = 2.0 - 12.0 * CORE_PERIOD_NS / rx_period_ns;
        high = 3.0 - 11.0 * CORE_PERIOD_NS / rx_period_ns;
        if (d0 < low - 0.001 || d0 >= high + 0.001) begin
            fail($sformatf("reference delay D0 %0.3f outside %0.3f to %0.3f symbol periods", d0, low, high));
        end
        if (tx_checker.delay_max > 0.0 && (d0 + tx_checker.delay_max < 44929.0 - 0.01
                                           || d0 + tx_checker.delay_max > 44929.0 + 0.01)) begin
            fail($sformatf("D0 + transmit delay = %0.3f, expected 44929", d0 + tx_checker.delay_max));
        end
    endtask

    // After a mismatch the model is started again from the coefficients
    // read back with adaptation off, for each alignment near the last one.
    task automatic resync_canceller(string why);
        int          read_i [];
        int          read_q [];
        int          words [];
        logic [31:0] value;
        longint      slot;
        read_i = new[taps];
        read_q = new[taps];
        words = new[taps + 3];
        for (int k = 0; k < taps; k++) begin
            read_register(REG_COEF_I + 12'(4 * k), value);
            read_i[k] = $signed(value[19:0]);
            read_register(REG_COEF_Q + 12'(4 * k), value);
            read_q[k] = $signed(value[19:0]);
        end
        pool.delete();
        slot = last_slot_edge;
        for (int offset = known_offset - 2; offset <= known_offset + 2; offset++) begin
            ecr_canceller_model candidate;
            candidate = new(lanes);
            candidate.offset = offset;
            foreach (words[k]) begin
                words[k] = tx_word(slot - k + offset);
                if (words[k] < 0) begin
                    words[k] = 0;
                end
            end
            candidate.load_state(read_i, read_q, words, control_cancel, control_adapt, control_erasure, control_step,
                                 last_clean_i, last_clean_q, last_clean_valid);
            pool.push_back(candidate);
        end
        alignment_reported = 0;
        canceller_checking = 1'b1;
        note($sformatf("canceller model started again from the read coefficients after %s", why));
    endtask

    task automatic read_coefficients(input bit compare_echo, input string what, input real off_limit = 0.03);
        logic [31:0] value_i;
        logic [31:0] value_q;
        int          mismatches;
        int          largest_other;
        mismatches = 0;
        largest_other = 0;
        if (pool.size() != 1) begin
            fail("coefficient readback with an unresolved canceller model");
            return;
        end
        for (int k = 0; k < taps; k++) begin
            int  want_i;
            int  want_q;
            bit  echo_tap;
            read_register(REG_COEF_I + 12'(4 * k), value_i);
            read_register(REG_COEF_Q + 12'(4 * k), value_q);
            want_i = pool[0].coef_i[k];
            want_q = pool[0].coef_q[k];
            if ($signed(value_i) != want_i || $signed(value_q) != want_q) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("%s: coefficient %0d reads (%0d, %0d), model (%0d, %0d)", what, k,
                                   $signed(value_i), $signed(value_q), want_i, want_q));
                end
            end
            if (compare_echo) begin
                echo_tap = 1'b0;
                foreach (echo_taps[p]) begin
                    if (echo_tap_index(p) == k) begin
                        real err_i;
                        real err_q;
                        echo_tap = 1'b1;
                        err_i = real'($signed(value_i)) / 196608.0 - echo_taps[p].gain_i;
                        err_q = real'($signed(value_q)) / 196608.0 - echo_taps[p].gain_q;
                        note($sformatf("%s: tap %0d reads %0.4f %0.4f, echo %0.4f %0.4f", what, k,
                                       real'($signed(value_i)) / 196608.0, real'($signed(value_q)) / 196608.0,
                                       echo_taps[p].gain_i, echo_taps[p].gain_q));
                        if (err_i > 0.05 || err_i < -0.05 || err_q > 0.05 || err_q < -0.05) begin
                            fail($sformatf("%s: tap %0d does not match the echo path", what, k));
                        end
                    end
                end
                if (!echo_tap) begin
                    int size;
                    size = ($signed(value_i) < 0 ? -$signed(value_i) : $signed(value_i));
                    if (size > largest_other) begin
                        largest_other = size;
                    end
                end
            end
        end
        if (compare_echo) begin
            note($sformatf("%s: largest coefficient off the echo taps %0.4f", what, real'(largest_other) / 196608.0));
            if (largest_other > int'(off_limit * 196608.0)) begin
                fail($sformatf("%s: coefficient off the echo taps reaches %0.4f", what, real'(largest_other) / 196608.0));
            end
        end
    endtask

    // The pilot left in the cleaned samples is the main signal's 1.25
    // plus the pilot of the echo that the taps have not removed. The sum
    // of the coefficients wanders with the data, because the update has
    // no pilot term, so it is averaged over the window together with the
    // mean reference (level plus pilot) that it multiplies.
    task automatic report_figures(string what, real min_snr_db);
        real snr;
        real pilot;
        real expected;
        real residual;
        real reference;
        if (measure_count == 0 || pool.size() != 1) begin
            fail($sformatf("%s: no cleaned samples measured", what));
            return;
        end
        residual = -measure_coef_sum / real'(measure_count);
        foreach (echo_taps[p]) begin
            residual += echo_taps[p].gain_i;
        end
        reference = measure_reference / real'(measure_count);

        // the floor of the estimate leaves half an LSB on every cleaned sample
        expected = 1.25 + residual * reference + 0.5 / 24.0;
        snr = 10.0 * $log10(measure_signal / (measure_residual + 1.0e-9));
        pilot = measure_pilot / real'(measure_count) / 24.0;
        note($sformatf("%s: cleaned SNR %0.2f dB over %0d samples, pilot %0.4f level units, %0.4f expected from the residual echo %0.4f",
                       what, snr, measure_count, pilot, expected, residual));
        if (snr < min_snr_db) begin
            fail($sformatf("%s: cleaned SNR %0.2f dB below %0.1f dB", what, snr, min_snr_db));
        end
        if (pilot < expected - 0.025 * 1.25 || pilot > expected + 0.025 * 1.25) begin
            fail($sformatf("%s: pilot of the cleaned samples %0.4f, expected %0.4f within 2.5%% of 1.25", what, pilot,
                           expected));
        end
    endtask

    task automatic measure_window(longint edges);
        measure_count = 0;
        measure_residual = 0.0;
        measure_signal = 0.0;
        measure_pilot = 0.0;
        measure_coef_sum = 0.0;
        measure_reference = 0.0;
        measure_on = 1'b1;
        wait_rx_edges(edges);
        measure_on = 1'b0;
    endtask

    task automatic check_counter(logic [11:0] address, int want, string name);
        logic [31:0] value;
        read_register(address, value);
        note($sformatf("%s = %0d", name, value));
        if (value != want) begin
            fail($sformatf("%s reads %0d, expected %0d", name, value, want));
        end
    endtask

    task automatic check_status(logic [31:0] want, string when);
        logic [31:0] value;
        read_register(REG_STATUS, value);
        if ((value & 32'h1F) != want) begin
            fail($sformatf("STATUS %s reads 0x%02x, expected 0x%02x", when, value & 32'h1F, want));
        end
    endtask

    task automatic plan_rs_errors();
        for (int i = 0; i < 12; i++) begin
            transmitter.add_errors(LOCK_FIELD, 20 + i, i + 1);
        end
    endtask

    task automatic count_rs_outcomes();
        int slot;
        slot = transmitter.slot_of(LOCK_FIELD);
        for (int i = 0; i < 12; i++) begin
            int outcome;
            outcome = transmitter.outcome[slot][20 + i];
            if (outcome >= 0) begin
                expected_corrected += outcome;
            end else begin
                expected_failed++;
            end
        end
    endtask

    // Segment lock returns at moved counters, and the trellis decoder
    // flags no byte good from that retime to the next field start.
    task automatic rx_reset_pulse(int symbols);
        int settled_field;
        wait_rx_edges(1);
        #(10.0);
        rx_reset_edge = rx_edge;
        settled_field = int'((stream_now() + 20 * SYMBOLS_PER_SEGMENT) / SYMBOLS_PER_FIELD) + 1;
        record.add_zone(stream_now() - 2 * SYMBOLS_PER_SEGMENT, stream_index(settled_field, 2, 0) - 1);
        clean_gap_allowed_until = rx_edge + symbols + 40;
        rx_rst_n = 1'b0;
        gap_pending = 1'b1;
        wait_rx_edges(symbols);
        #(10.0);
        rx_rst_n = 1'b1;
        rx_release_edge = rx_edge + 1;

        // two edges to release the domain, one to capture, then the latency
        clean_gap_allowed_until = rx_release_edge + 1 + CLEAN_LATENCY;
        note($sformatf("rx reset from edge %0d to %0d", rx_reset_edge, rx_release_edge));
    endtask

    task automatic erase_syncs(int segments);
        erase_syncs_from = stream_now() + SYMBOLS_PER_SEGMENT;
        erase_syncs_to = erase_syncs_from + segments * SYMBOLS_PER_SEGMENT;
        record.add_zone(erase_syncs_from - 2 * SYMBOLS_PER_SEGMENT, erase_syncs_to + 16 * SYMBOLS_PER_SEGMENT);
        note($sformatf("segment syncs erased for %0d segments", segments));
    endtask

    // The syncs of exactly count segments are erased, from the next
    // segment start on or from the one after it. Returns once the segment
    // after them has begun.
    task automatic fade_syncs(int count, bit next_segment, bit lock_kept);
        erase_syncs_from = (stream_now() / SYMBOLS_PER_SEGMENT + (next_segment ? 1 : 2)) * SYMBOLS_PER_SEGMENT;
        erase_syncs_to = erase_syncs_from + longint'(count - 1) * SYMBOLS_PER_SEGMENT + 3;
        if (!lock_kept) begin
            record.add_zone(erase_syncs_from - 2 * SYMBOLS_PER_SEGMENT, erase_syncs_to + 16 * SYMBOLS_PER_SEGMENT);
        end
        note($sformatf("segment syncs erased for exactly %0d segments", count));
        while (stream_now() < erase_syncs_to + SYMBOLS_PER_SEGMENT) begin
            @(posedge rx_clk);
        end
    endtask

    task automatic wait_segment_lock(int segments);
        logic [31:0] value;
        longint      limit;
        limit = stream_now() + longint'(segments) * SYMBOLS_PER_SEGMENT;
        value = '0;
        while (value[0] !== 1'b1 && stream_now() < limit) begin
            read_register(REG_STATUS, value);
        end
        if (value[0] !== 1'b1) begin
            fail($sformatf("segment lock not found again within %0d segments", segments));
        end
    endtask

    task automatic final_checks();
        if (tx_checker.worst_case_field > -1000) begin
            if (!tx_checker.worst_case_seen.exists(269) || !tx_checker.worst_case_seen.exists(270)) begin
                fail("the codewords ending in the tenth data segment after a field sync were not regenerated in full");
            end else begin
                note("codewords ending in the tenth data segment after the field sync regenerated correctly");
            end
        end
    endtask

    // ============================================================
    // Codeword buffer margin
    // ============================================================

    // codewords ending in the first twelve data segments after a field sync
    localparam int MARGIN_FIRST_PACKET = 260;
    localparam int MARGIN_LAST_PACKET  = 271;
    localparam int MARGIN_STEPS        = 8;

    int  margin_phases = MARGIN_STEPS;
    real margin_floor = 0.0;
    real phase_from_ns [$];
    real phase_value_ns [$];

    // A tx reset with the clock moved, so the regenerator loads again at
    // the new phase
    task automatic move_tx_phase(real step_ns);
        tx_checker.gap_allowed = 1'b1;
        @(posedge tx_clk);
        #(7.0);
        tx_rst_n = 1'b0;
        tx_stretch_ns = step_ns;
        tx_phase_ns += step_ns;
        phase_from_ns.push_back($realtime);
        phase_value_ns.push_back(tx_phase_ns);
        repeat (30) @(posedge tx_clk);
        #(7.0);
        tx_rst_n = 1'b1;
        note($sformatf("tx reset, tx phase moved to %0.2f ns", tx_phase_ns));
    endtask

    function automatic int phase_at(real time_ns);
        int index;
        index = 0;
        foreach (phase_from_ns[k]) begin
            if (phase_from_ns[k] <= time_ns) begin
                index = k;
            end
        end
        return index;
    endfunction

    // The re-interleaver takes packet p of a field when the received
    // stream is about 55 segments past p, in the next field for p >= 258.
    function automatic int field_of_read(int packet, real time_ns);
        longint stream;
        int     field;
        int     segment;
        stream = record.stream_at_edge(longint'($floor((time_ns - rx_start_ns) / rx_period_ns)));
        field = int'(stream / SYMBOLS_PER_FIELD);
        segment = int'((stream % SYMBOLS_PER_FIELD) / SYMBOLS_PER_SEGMENT);
        return (segment < packet + 1) ? field - 1 : field;
    endfunction

    // Segment after a field sync that completes the codeword of packet p
    // of the field before
    function automatic int last_byte_segment(int packet);
        longint stream;
        stream = air_byte_symbol(0, CODEWORD_BYTES * packet + CODEWORD_BYTES - 1 + INTERLEAVE_DELAY);
        return int'((stream % SYMBOLS_PER_FIELD) / SYMBOLS_PER_SEGMENT);
    endfunction

    // A decision that finds the slot not ready sends the whole packet as
    // the invalid pattern and raises no cwr_req. It is paired with the
    // ready bit set within four segments after it, as a negative margin.
    task automatic report_margin();
        longint        ready_edge [int];
        buffer_event_t missed [int];
        longint        window;
        int            count;
        longint        least;
        buffer_event_t least_read;
        int            phase_count [];
        longint        phase_least [];
        int            phase_packet [];
        int            phase_field [];
        longint        packet_least [MARGIN_LAST_PACKET - MARGIN_FIRST_PACKET + 1];
        int            packet_count [MARGIN_LAST_PACKET - MARGIN_FIRST_PACKET + 1];
        bit            seen [longint];
        real           symbol_cycles;

        window = longint'(4.0 * SYMBOLS_PER_SEGMENT * rx_period_ns / CORE_PERIOD_NS);
        symbol_cycles = rx_period_ns / CORE_PERIOD_NS;
        phase_count = new[phase_from_ns.size()];
        phase_least = new[phase_from_ns.size()];
        phase_packet = new[phase_from_ns.size()];
        phase_field = new[phase_from_ns.size()];
        count = 0;
        least = 0;
        foreach (packet_count[j]) begin
            packet_count[j] = 0;
            packet_least[j] = 0;
        end

        foreach (buffer_events[i]) begin
            buffer_event_t event_now;
            buffer_event_t read;
            int            key;
            bit            paired;
            longint        distance;
            event_now = buffer_events[i];
            key = (int'(event_now.parity) << 9) | event_now.packet;
            paired = 1'b0;

            if (event_now.ready) begin
                if (missed.exists(key) && event_now.edge_index - missed[key].edge_index <= window) begin
                    read = missed[key];
                    distance = read.edge_index - event_now.edge_index;
                    paired = 1'b1;
                end else begin
                    ready_edge[key] = event_now.edge_index;
                end
                missed.delete(key);
            end else if (event_now.found) begin
                if (ready_edge.exists(key)) begin
                    read = event_now;
                    distance = event_now.edge_index - ready_edge[key];
                    paired = 1'b1;
                    ready_edge.delete(key);
                end
            end else if (!missed.exists(key)) begin
                missed[key] = event_now;
            end

            if (paired) begin
                int phase;
                int field;
                phase = phase_at(read.time_ns);
                field = field_of_read(read.packet, read.time_ns);
                seen[longint'(field) * PACKETS_PER_FIELD + read.packet] = 1'b1;
                if (count == 0 || distance < least) begin
                    least = distance;
                    least_read = read;
                end
                if (phase_count[phase] == 0 || distance < phase_least[phase]) begin
                    phase_least[phase] = distance;
                    phase_packet[phase] = read.packet;
                    phase_field[phase] = field;
                end
                phase_count[phase]++;
                count++;
                if (read.packet >= MARGIN_FIRST_PACKET && read.packet <= MARGIN_LAST_PACKET) begin
                    int j;
                    j = read.packet - MARGIN_FIRST_PACKET;
                    if (packet_count[j] == 0 || distance < packet_least[j]) begin
                        packet_least[j] = distance;
                    end
                    packet_count[j]++;
                end
            end
        end

        if (count == 0) begin
            fail("latency margin not measured: no codeword buffer ready or read seen");
            return;
        end

        // per tx phase
        foreach (phase_count[k]) begin
            if (phase_count[k] == 0) begin
                fail($sformatf("no latency margin measured at tx phase %0.2f ns", phase_value_ns[k]));
                continue;
            end
            note($sformatf("tx phase %0.2f ns: least margin %0.2f symbol periods (%0d core cycles) over %0d codewords, packet %0d of field %0d",
                           phase_value_ns[k], real'(phase_least[k]) / symbol_cycles, phase_least[k], phase_count[k],
                           phase_packet[k], phase_field[k]));
            for (int p = MARGIN_FIRST_PACKET; p <= MARGIN_LAST_PACKET; p++) begin
                if (!seen.exists(longint'(LOCK_FIELD + k) * PACKETS_PER_FIELD + p)) begin
                    fail($sformatf("no latency margin measured for packet %0d of field %0d at tx phase %0.2f ns", p,
                                   LOCK_FIELD + k, phase_value_ns[k]));
                end
            end
        end

        // per packet, over all phases
        foreach (packet_count[j]) begin
            note($sformatf("packet %0d (last byte in segment %0d after the field sync): least margin %0.2f symbol periods (%0d core cycles) over %0d fields",
                           MARGIN_FIRST_PACKET + j, last_byte_segment(MARGIN_FIRST_PACKET + j),
                           real'(packet_least[j]) / symbol_cycles, packet_least[j], packet_count[j]));
        end

        begin
            int    packet;
            int    field;
            real   margin;
            margin = real'(least) / symbol_cycles;
            packet = least_read.packet;
            field = field_of_read(packet, least_read.time_ns);
            note($sformatf("latency margin: %0.2f symbol periods (%0d core cycles), least of %0d codewords, at packet %0d of field %0d (last byte in segment %0d after the field sync), tx phase %0.2f ns",
                           margin, least, count, packet, field, last_byte_segment(packet),
                           phase_value_ns[phase_at(least_read.time_ns)]));
            if (least <= 0 || margin <= margin_floor) begin
                fail($sformatf("latency margin %0.2f symbol periods at packet %0d of field %0d, must exceed %0.2f", margin,
                               packet, field, margin_floor));
            end
        end
    endtask

    // ============================================================
    // Sync timing across relock
    // ============================================================

    localparam int RELOCK_STEPS        = 4;
    localparam int RELOCK_BEFORE_SYNCS = 200;

    typedef struct {
        longint edge_index;
        bit     field;
    } sync_mark_t;

    int         relock_phases = RELOCK_STEPS;
    sync_mark_t sync_marks [$];

    // Sampled 1 ns ahead of the transmit monitor, by the tx edge that
    // launched the flags
    task automatic record_syncs();
        forever begin
            @(posedge tx_clk);
            #(rx_period_ns - 3.0);
            if (tx_valid === 1'b1 && (tx_seg_sync === 1'b1 || tx_field_sync === 1'b1)) begin
                sync_mark_t mark;
                mark.edge_index = tx_edge;
                mark.field = (tx_field_sync === 1'b1);
                sync_marks.push_back(mark);
            end
        end
    endtask

    // Signed distance from the nearest point of a grid
    function automatic longint grid_offset(longint distance, longint spacing);
        longint offset;
        offset = distance % spacing;
        if (offset < 0) begin
            offset += spacing;
        end
        if (offset > spacing / 2) begin
            offset -= spacing;
        end
        return offset;
    endfunction

    function automatic longint magnitude(longint value);
        return (value < 0) ? -value : value;
    endfunction

    // The timing before the relock is the grid of this phase's segment
    // syncs. Its field syncs are counted in whole segments from the last
    // field sync seen, which may belong to the phase before, because a
    // tx reset moves the syncs by far less than a segment. Returns the
    // largest shift after the relock, or -1 when the phase is not fully
    // measured.
    function automatic longint judge_relock(real phase_ns, longint start_edge, longint split_edge, longint end_edge);
        longint segment_ref;
        longint segment_first;
        longint field_last;
        longint field_ref;
        longint field_next;
        longint field_shift;
        longint segment_shift;
        int     syncs_before;
        int     off_grid;
        int     syncs_after;
        int     fields_after;
        int     expected;
        int     expected_fields;

        // timing before the relock
        segment_ref = -1;
        segment_first = -1;
        field_last = -1;
        syncs_before = 0;
        foreach (sync_marks[i]) begin
            if (sync_marks[i].edge_index >= split_edge) begin
                break;
            end
            if (sync_marks[i].field) begin
                field_last = sync_marks[i].edge_index;
            end
            if (sync_marks[i].edge_index >= start_edge) begin
                if (segment_first < 0) begin
                    segment_first = sync_marks[i].edge_index;
                end
                segment_ref = sync_marks[i].edge_index;
                syncs_before++;
            end
        end
        if (syncs_before < RELOCK_BEFORE_SYNCS || field_last < 0) begin
            fail($sformatf("timing before the relock at tx phase %0.2f ns not measured: %0d segment syncs, expected at least %0d, %0s field sync",
                           phase_ns, syncs_before, RELOCK_BEFORE_SYNCS, field_last < 0 ? "no" : "a"));
            return -1;
        end
        field_ref = segment_ref - SYMBOLS_PER_SEGMENT
                    * ((segment_ref - field_last + SYMBOLS_PER_SEGMENT / 2) / SYMBOLS_PER_SEGMENT);

        off_grid = 0;
        foreach (sync_marks[i]) begin
            longint edge_index;
            edge_index = sync_marks[i].edge_index;
            if (edge_index < start_edge || edge_index >= split_edge) begin
                continue;
            end
            if (grid_offset(edge_index - segment_ref, SYMBOLS_PER_SEGMENT) != 0
                || (sync_marks[i].field && grid_offset(edge_index - field_ref, SYMBOLS_PER_FIELD) != 0)) begin
                off_grid++;
            end
        end
        if (off_grid > 0 || syncs_before != (segment_ref - segment_first) / SYMBOLS_PER_SEGMENT + 1) begin
            fail($sformatf("regenerated syncs before the relock at tx phase %0.2f ns do not keep one timing: %0d off the grid, %0d of %0d segment syncs seen",
                           phase_ns, off_grid, syncs_before, (segment_ref - segment_first) / SYMBOLS_PER_SEGMENT + 1));
            return -1;
        end

        // syncs after it against that timing
        syncs_after = 0;
        fields_after = 0;
        segment_shift = 0;
        field_shift = 0;
        foreach (sync_marks[i]) begin
            longint edge_index;
            longint offset;
            edge_index = sync_marks[i].edge_index;
            if (edge_index < split_edge || edge_index >= end_edge) begin
                continue;
            end
            syncs_after++;
            offset = grid_offset(edge_index - segment_ref, SYMBOLS_PER_SEGMENT);
            if (magnitude(offset) > magnitude(segment_shift)) begin
                segment_shift = offset;
            end
            if (sync_marks[i].field) begin
                fields_after++;
                offset = grid_offset(edge_index - field_ref, SYMBOLS_PER_FIELD);
                if (magnitude(offset) > magnitude(field_shift)) begin
                    field_shift = offset;
                end
            end
        end
        expected = int'((end_edge - split_edge + SYMBOLS_PER_SEGMENT / 2) / SYMBOLS_PER_SEGMENT);
        field_next = field_ref + SYMBOLS_PER_FIELD * ((split_edge - field_ref + SYMBOLS_PER_FIELD - 1) / SYMBOLS_PER_FIELD);
        expected_fields = (field_next < end_edge) ? 1 : 0;

        note($sformatf("relock at tx phase %0.2f ns: field sync %0d, segment syncs up to %0d symbol periods from the timing before (%0d field and %0d segment syncs after the relock, %0d segment syncs before)",
                       phase_ns, field_shift, segment_shift, fields_after, syncs_after, syncs_before));
        if (syncs_after < expected || fields_after < expected_fields) begin
            fail($sformatf("relock at tx phase %0.2f ns: %0d field and %0d segment syncs after it, expected %0d and %0d",
                           phase_ns, fields_after, syncs_after, expected_fields, expected));
            return -1;
        end
        if (field_shift != 0 || segment_shift != 0) begin
            fail($sformatf("relock at tx phase %0.2f ns moved the regenerated syncs: field sync by %0d, segment syncs by up to %0d symbol periods",
                           phase_ns, field_shift, segment_shift));
        end
        return (magnitude(field_shift) > magnitude(segment_shift)) ? magnitude(field_shift) : magnitude(segment_shift);
    endfunction

    // ============================================================
    // Restart timing
    // ============================================================

    localparam int TX_ALLOWANCE = 8;

    int tx_starts = 0;

    // Launch of a regenerated segment sync against 44,928 periods after
    // the nearest received segment start
    function automatic real sync_offset_ns(real launch_ns);
        longint stream;
        real    rx_ns;
        stream = record.stream_at_edge(longint'($floor((launch_ns - rx_start_ns) / rx_period_ns + 0.5))
                                       - REGEN_DELAY_SYMBOLS);
        stream -= grid_offset(stream, SYMBOLS_PER_SEGMENT);
        void'(record.stream_time(stream, rx_ns));
        return launch_ns - rx_ns - real'(REGEN_DELAY_SYMBOLS) * rx_period_ns;
    endfunction

    // Every start of the east stream is counted, and its first segment
    // sync is held to the delay window of transmit section 5.3. Sampled
    // 1 ns ahead of the transmit monitor, so a start outside the window
    // is reported before the monitor fails to anchor.
    task automatic time_starts();
        bit    running;
        bit    waiting;
        real   launch_ns;
        real   offset_ns;
        real   low_ns;
        real   high_ns;
        string where;
        low_ns = real'(6 - TX_ALLOWANCE) * rx_period_ns + 11.0 * CORE_PERIOD_NS;
        high_ns = low_ns + rx_period_ns + CORE_PERIOD_NS;
        running = 1'b0;
        waiting = 1'b0;
        forever begin
            @(posedge tx_clk);
            launch_ns = $realtime;
            #(rx_period_ns - 3.0);
            if (tx_valid !== 1'b1) begin
                running = 1'b0;
                continue;
            end
            if (!running) begin
                tx_starts++;
                waiting = 1'b1;
            end
            running = 1'b1;
            if (waiting && tx_seg_sync === 1'b1) begin
                waiting = 1'b0;
                offset_ns = sync_offset_ns(launch_ns);
                where = $sformatf("start %0d of the east stream: first segment sync at 44928 T %s %0.1f ns", tx_starts,
                                  offset_ns < 0.0 ? "-" : "+", offset_ns < 0.0 ? -offset_ns : offset_ns);
                note(where);
                if (offset_ns <= low_ns || offset_ns > high_ns) begin
                    fail($sformatf("%s, outside (%0.1f ns, +%0.1f ns]", where, low_ns, high_ns));
                end
            end
        end
    endtask

    // ============================================================
    // Erasure bursts
    // ============================================================

    localparam int BURST_MARGIN = 24;

    task automatic write_strobed(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
        logic [1:0] response;
        axi_write(address, data, strobe, response);
        if (response !== OKAY) begin
            fail($sformatf("write of 0x%08x to 0x%03x with strobes %b answered %0d", data, address, strobe, response));
        end
    endtask

    // Bit 3 is not implemented and always reads 0.
    task automatic check_erasure_bit();
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, OKAY);
        write_strobed(REG_CONTROL, 32'h0000_000C, 4'b0001);
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0004, OKAY);
        write_strobed(REG_CONTROL, 32'hFFFF_FF00, 4'b1110);
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0004, OKAY);
        write_strobed(REG_CONTROL, 32'h0000_00F8, 4'b0001);
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_00F0, OKAY);
        write_strobed(REG_CONTROL, 32'hFFFF_FF0C, 4'b1110);
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_00F0, OKAY);
        write_strobed(REG_CONTROL, 32'h0000_0000, 4'b0001);
        read_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, OKAY);
    endtask

    task automatic wait_symbol(longint index);
        while (stream_now() < index) begin
            @(posedge rx_clk);
        end
    endtask

    task automatic start_burst(int segment, int position, int count);
        longint first;
        first = stream_index(LOCK_FIELD, segment, position);
        if (stream_now() >= first) begin
            fail($sformatf("burst at segment %0d symbol %0d planned after it began", segment, position));
        end
        burst_from = first;
        burst_to = first + count - 1;
        record.add_erased(burst_from, burst_to);
        record.add_zone(burst_from - 2 * SYMBOLS_PER_SEGMENT, burst_to + 16 * SYMBOLS_PER_SEGMENT);
        note($sformatf("%0d symbols erased from segment %0d symbol %0d, step %0d, ERASURE_ADAPT %0d", count, segment,
                       position, control_step, control_erasure));
    endtask

    task automatic erasure_burst(int segment, int position, int count);
        start_burst(segment, position, count);
        wait_symbol(burst_to + BURST_MARGIN);
    endtask

    // Adaptation is frozen for a consistent readback, and the model is
    // started again from the read coefficients if it lost the RTL. Taps
    // off the echo path may reach 0.05, because the coefficient sum
    // wanders with the data and this run sees fewer decoded packets than
    // the workload run.
    task automatic frozen_check(string what, bit compare_echo);
        set_control(1'b1, 1'b0, control_step, 1'b1);
        wait_alignment(0.2);
        if (pool.size() != 1) begin
            wait_rx_edges(20);
            resync_canceller(what);
            wait_alignment(0.2);
        end
        if (pool.size() == 1) begin
            read_coefficients(compare_echo, what, 0.05);
        end
    endtask

    // Every coefficient, I then Q, read with adaptation off and checked
    // against the model
    task automatic read_snapshot(string what, output int values []);
        logic [31:0] value;
        int          mismatches;
        values = new[2 * taps];
        for (int k = 0; k < taps; k++) begin
            read_register(REG_COEF_I + 12'(4 * k), value);
            values[k] = $signed(value);
            read_register(REG_COEF_Q + 12'(4 * k), value);
            values[taps + k] = $signed(value);
        end
        if (pool.size() != 1) begin
            fail($sformatf("%s: coefficient snapshot with an unresolved canceller model", what));
            return;
        end
        mismatches = 0;
        for (int k = 0; k < taps; k++) begin
            if (values[k] != pool[0].coef_i[k] || values[taps + k] != pool[0].coef_q[k]) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("%s: coefficient %0d reads (%0d, %0d), model (%0d, %0d)", what, k, values[k],
                                   values[taps + k], pool[0].coef_i[k], pool[0].coef_q[k]));
                end
            end
        end
    endtask

    // Adaptation is switched on only once the burst has begun and off
    // before it ends, so every slot that adapts has an erased error
    // sample. The first slot of a burst is left out on purpose: it still
    // adapts under either rule, on the error of the valid slot before
    // the burst.
    task automatic burst_window(int segment, int count, output int change, output longint slots);
        int     start_values [];
        int     end_values [];
        longint adapted;
        string  rule;
        rule = $sformatf("ERASURE_ADAPT %0d", control_erasure);
        wait_alignment(0.2);
        read_snapshot({"before the burst, ", rule}, start_values);
        adapted = (pool.size() == 1) ? pool[0].adapted_slots : 0;

        start_burst(segment, 100, count);
        wait_symbol(burst_from + BURST_MARGIN);
        set_control(1'b1, 1'b1, control_step, 1'b1);
        wait_symbol(burst_to - BURST_MARGIN);
        set_control(1'b1, 1'b0, control_step, 1'b1);
        wait_symbol(burst_to + BURST_MARGIN);
        wait_alignment(0.3);

        read_snapshot({"after the burst, ", rule}, end_values);
        slots = (pool.size() == 1) ? pool[0].adapted_slots - adapted : 0;
        change = 0;
        foreach (end_values[k]) begin
            int size;
            size = (end_values[k] > start_values[k]) ? end_values[k] - start_values[k] : start_values[k] - end_values[k];
            if (size > change) begin
                change = size;
            end
        end
        note($sformatf("burst with %s: %0d slots adapted, largest coefficient change %0d", rule, slots, change));
    endtask

    // ============================================================
    // Core reset pulses
    // ============================================================

    localparam int PULSE_SETTLE_EDGES = 20;
    localparam int PULSE_SEARCH_EDGES = 16;
    localparam int PULSE_COUNT        = 32;

    typedef enum int {
        PULSE_MOVED,
        PULSE_LOST,
        PULSE_LEAK
    } pulse_fault_t;

    typedef struct {
        string name;
        real   fall_ns;
        real   rise_ns;
        int    moved;
        int    lost;
        int    leaks;
        int    latency_low;
        int    latency_high;
    } core_pulse_t;

    // Entry 0 stands for the time before the first pulse
    core_pulse_t core_pulses [$];
    bit          pulse_checks_on = 1'b0;
    longint      launches_judged = 0;
    longint      slots_judged = 0;
    longint      last_slot_capture = -1;

    function automatic void add_pulse(string name, real fall_ns);
        core_pulse_t entry;
        entry.name = name;
        entry.fall_ns = fall_ns;
        entry.rise_ns = -1.0;
        entry.moved = 0;
        entry.lost = 0;
        entry.leaks = 0;
        entry.latency_low = 1000;
        entry.latency_high = -1;
        core_pulses.push_back(entry);
    endfunction

    // Last pulse that fell before a time
    function automatic int pulse_at(real time_ns);
        for (int i = core_pulses.size() - 1; i > 0; i--) begin
            if (core_pulses[i].fall_ns < time_ns) begin
                return i;
            end
        end
        return 0;
    endfunction

    // The first fault of each kind is reported for every pulse, and the
    // rest are counted in its summary.
    function automatic void pulse_failure(int index, pulse_fault_t kind, string message);
        int count;
        case (kind)
            PULSE_MOVED: begin
                core_pulses[index].moved++;
                count = core_pulses[index].moved;
            end
            PULSE_LOST: begin
                core_pulses[index].lost++;
                count = core_pulses[index].lost;
            end
            default: begin
                core_pulses[index].leaks++;
                count = core_pulses[index].leaks;
            end
        endcase
        if (count == 1) begin
            fail($sformatf("%s: %s", core_pulses[index].name, message));
        end
    endfunction

    function automatic real edge_time(longint index);
        return rx_start_ns + real'(index) * rx_period_ns;
    endfunction

    // Last rx edge before a time
    function automatic longint edge_before(real time_ns);
        return longint'($floor((time_ns - rx_start_ns) / rx_period_ns));
    endfunction

    // Time from the last rising core_clk edge
    function automatic real core_lead(real time_ns);
        return time_ns - CORE_PERIOD_NS * ($floor(time_ns / CORE_PERIOD_NS - 0.5) + 0.5);
    endfunction

    // The rx edge E among the next 700 whose edge E + later comes
    // closest to lead_ns after a rising core_clk edge
    function automatic longint edge_with_core_lead(int later, real lead_ns);
        longint best;
        real    best_error;
        best = rx_edge + 2;
        best_error = 1.0e9;
        for (longint index = rx_edge + 2; index < rx_edge + 702; index++) begin
            real error;
            error = core_lead(edge_time(index + later)) - lead_ns;
            error = (error < 0.0) ? -error : error;
            if (error < best_error) begin
                best = index;
                best_error = error;
            end
        end
        return best;
    endfunction

    function automatic bit same_sample(longint capture, bit valid, int sample_i, int sample_q);
        edge_entry_t entry;
        if (!record.has_edge(capture)) begin
            return 1'b0;
        end
        entry = record.by_edge[capture % EDGE_RING];
        return entry.valid == valid && entry.sample_i == sample_i && entry.sample_q == sample_q;
    endfunction

    // Pin check: the cleaned sample launched at edge e is the one
    // captured at edge e - 7. A value from another capture edge fails
    // at once, and a missing sample once the stream has settled. The rx
    // side sees a core reset from the third rx_clk edge after it, so the
    // outputs launched before then are charged to the pulse before.
    function automatic void judge_launch(longint launch, bit valid, int clean_i, int clean_q);
        longint capture;
        longint found;
        longint distance;
        real    launch_ns;
        int     index;
        capture = launch - CLEAN_LATENCY;
        launch_ns = edge_time(launch);
        index = pulse_at(launch_ns - 2.0 * rx_period_ns);
        if (!record.has_edge(capture)) begin
            return;
        end
        launches_judged++;

        if (valid) begin
            if (same_sample(capture, 1'b1, clean_i, clean_q)) begin
                return;
            end
            found = -1;
            distance = 0;
            for (longint other = launch - PULSE_SEARCH_EDGES; other <= launch; other++) begin
                longint apart;
                apart = (other > capture) ? other - capture : capture - other;
                if (same_sample(other, 1'b1, clean_i, clean_q) && (found < 0 || apart < distance)) begin
                    found = other;
                    distance = apart;
                end
            end
            if (found < 0) begin
                pulse_failure(index, PULSE_MOVED, $sformatf("cleaned sample (%0d, %0d) at rx edge %0d matches no sample captured at edges %0d to %0d",
                                                            clean_i, clean_q, launch, launch - PULSE_SEARCH_EDGES, launch));
                return;
            end
            if (launch - found < core_pulses[index].latency_low) begin
                core_pulses[index].latency_low = int'(launch - found);
            end
            if (launch - found > core_pulses[index].latency_high) begin
                core_pulses[index].latency_high = int'(launch - found);
            end
            pulse_failure(index, PULSE_MOVED, $sformatf("cleaned sample at rx edge %0d is the sample captured at edge %0d (latency %0d), expected the one captured at edge %0d",
                                                        launch, found, launch - found, capture));
            return;
        end

        if (!record.by_edge[capture % EDGE_RING].valid) begin
            return;
        end
        if (index > 0 && (core_pulses[index].rise_ns < 0.0
                          || launch_ns <= core_pulses[index].rise_ns + real'(PULSE_SETTLE_EDGES) * rx_period_ns)) begin
            return;
        end
        pulse_failure(index, PULSE_LOST, $sformatf("no cleaned sample at rx edge %0d for the sample captured at edge %0d",
                                                   launch, capture));
    endfunction

    // Outputs are read 3 ns before the next edge, clear of their change.
    task automatic watch_launches();
        forever begin
            @(posedge rx_clk);
            #(rx_period_ns - 3.0);
            if (pulse_checks_on) begin
                judge_launch(rx_edge, rx_clean_valid === 1'b1, $signed(rx_clean_i), $signed(rx_clean_q));
            end
        end
    endtask

    // Core check: each slot's sample is found by its values among the
    // samples whose rx FIFO write (one edge after the capture) came
    // before the slot was loaded, taking the oldest one after the last
    // slot's. Its write edge must find the core domain out of reset.
    function automatic void judge_slot(slot_event_t slot);
        longint newest;
        longint capture;
        longint repeated;
        real    write_ns;
        real    from_ns;
        real    to_ns;
        int     sample_i;
        int     sample_q;
        int     soft_symbol;
        int     index;

        index = pulse_at(slot.time_ns);
        if ($isunknown({slot.valid, slot.sample_i, slot.sample_q, slot.soft_symbol})) begin
            pulse_failure(index, PULSE_LEAK, $sformatf("slot at %0.1f ns carries unknown values", slot.time_ns));
            return;
        end
        sample_i = $signed(slot.sample_i);
        sample_q = $signed(slot.sample_q);
        soft_symbol = $signed(slot.soft_symbol);
        newest = edge_before(slot.time_ns - CORE_PERIOD_NS / 2.0) - 1;
        capture = -1;
        repeated = -1;
        for (longint other = newest - PULSE_SEARCH_EDGES; other <= newest; other++) begin
            if (!same_sample(other, slot.valid, sample_i, sample_q)
                || record.by_edge[other % EDGE_RING].soft_symbol != soft_symbol) begin
                continue;
            end
            if (other > last_slot_capture) begin
                capture = other;
                break;
            end
            repeated = other;
        end
        if (capture < 0 && repeated >= 0) begin
            pulse_failure(index, PULSE_LEAK, $sformatf("slot at %0.1f ns carries the sample captured at rx edge %0d again, after the one of edge %0d",
                                                       slot.time_ns, repeated, last_slot_capture));
            return;
        end
        if (capture < 0) begin
            pulse_failure(index, PULSE_LEAK, $sformatf("slot at %0.1f ns carries a sample (%0d, %0d) captured at none of rx edges %0d to %0d",
                                                       slot.time_ns, sample_i, sample_q, newest - PULSE_SEARCH_EDGES, newest));
            return;
        end
        slots_judged++;
        last_slot_capture = capture;

        write_ns = edge_time(capture + 1);
        if (core_in_reset(write_ns, from_ns, to_ns)) begin
            pulse_failure(index, PULSE_LEAK, $sformatf("slot at %0.1f ns carries the sample captured at rx edge %0d, written into the rx FIFO at edge %0d (%0.1f ns) while the core domain was in reset from %0.1f to %0.1f ns",
                                                       slot.time_ns, capture, capture + 1, write_ns, from_ns, to_ns));
        end
    endfunction

    function automatic void judge_slots();
        while (slot_events.size() > 0) begin
            slot_event_t slot;
            slot = slot_events.pop_front();
            if (pulse_checks_on) begin
                judge_slot(slot);
            end
        end
    endfunction

    task automatic watch_slots();
        forever begin
            @(posedge rx_clk);
            judge_slots();
        end
    endtask

    // core_rst_n falls offset_ns after rx edge first_edge and rises
    // width_ns later.
    task automatic core_reset_pulse(longint first_edge, real offset_ns, real width_ns);
        #(edge_time(first_edge) + offset_ns - $realtime);
        add_pulse($sformatf("pulse %0d (%0.1f ns from %0.2f ns after rx edge %0d, %0.2f ns after a core_clk edge)",
                            core_pulses.size(), width_ns, offset_ns, first_edge, core_lead($realtime)), $realtime);
        core_rst_n = 1'b0;
        #(width_ns);
        core_rst_n = 1'b1;
        core_pulses[$].rise_ns = $realtime;
    endtask

    function automatic void report_pulses();
        int faulty;
        faulty = 0;
        foreach (core_pulses[i]) begin
            core_pulse_t entry;
            entry = core_pulses[i];
            if (entry.moved + entry.lost + entry.leaks > 0) begin
                faulty++;
            end else if (i == 0) begin
                continue;
            end
            note($sformatf("%s: %0d cleaned samples off n + 7%s, %0d lost after settling, %0d slots failing the core check",
                           entry.name, entry.moved,
                           entry.latency_high < 0 ? "" : $sformatf(" (latency %0d to %0d)", entry.latency_low,
                                                                   entry.latency_high),
                           entry.lost, entry.leaks));
        end
        note($sformatf("%0d core reset pulses, %0d with faults; %0d cleaned samples and %0d slots judged",
                       core_pulses.size() - 1, faulty, launches_judged, slots_judged));
    endfunction

    // ============================================================
    // Runs
    // ============================================================

    task automatic run_workload();
        plan_rs_errors();
        common_start();
        lock_and_align();
        tx_checker.worst_case_field = LOCK_FIELD;

        // frozen mid-traffic: coefficients hold, cleaned output still follows the model
        wait_stream(LOCK_FIELD, 50);
        set_control(1'b1, 1'b0, 2, 1'b1);
        wait_alignment(0.2);
        read_coefficients(1'b0, "frozen");
        wait_rx_edges(2 * SYMBOLS_PER_SEGMENT);
        read_coefficients(1'b0, "frozen again");
        set_control(1'b1, 1'b1, 2, 1'b1);

        // packets 0 to 17 carry no placed errors and are decoded by now
        wait_stream(LOCK_FIELD, 70);
        check_counter(REG_CORRECTED, 0, "RS_CORRECTED before the placed errors");

        // bulk delay moved by four mid-traffic: cleared, then reconverged four taps later
        wait_stream(LOCK_FIELD, 96);
        set_bulk_delay(20, 1'b1);
        wait_alignment(0.5);
        wait_stream(LOCK_FIELD, 150);
        set_control(1'b1, 1'b1, 0, 1'b1);
        wait_stream(LOCK_FIELD, 155);
        measure_window(15 * SYMBOLS_PER_SEGMENT);
        report_figures("converged", 15.0);
        set_control(1'b1, 1'b0, 0, 1'b1);
        wait_alignment(0.2);
        read_coefficients(1'b1, "converged after the bulk delay write");
        set_control(1'b1, 1'b1, 0, 1'b1);

        // the packets with placed errors are decoded by now
        count_rs_outcomes();
        check_counter(REG_CORRECTED, expected_corrected, "RS_CORRECTED");
        check_counter(REG_FAILED, expected_failed, "RS_FAILED");

        // loss of segment lock for a few segments
        wait_stream(LOCK_FIELD, 180);
        erase_syncs(12);

        // relock at the next field sync with unchanged timing, then the worst-case codewords
        wait_stream(LOCK_FIELD + 1, 4);
        check_status(32'h1F, "after relock");
        wait_stream(LOCK_FIELD + 1, 66);
        check_counter(REG_CORRECTED, expected_corrected, "RS_CORRECTED");
        check_counter(REG_FAILED, expected_failed, "RS_FAILED");
        check_counter(REG_RETIME, 0, "RETIME_COUNT");
        check_counter(REG_LOCK_LOSS, 1, "LOCK_LOSS_COUNT");
        final_checks();
    endtask

    // The worst-case codewords of one field per tx phase. The phase moves
    // by an eighth of a period between fields, so eight fields cover it.
    task automatic run_margin();
        real step_ns;
        int  corrected;
        step_ns = rx_period_ns / real'(MARGIN_STEPS);
        // Packet 0 is left clean, because a retiming field lock may lose it.
        for (int k = 0; k < margin_phases; k++) begin
            for (int p = 1; p < PACKETS_PER_FIELD; p++) begin
                transmitter.add_errors(LOCK_FIELD + k, p, CORRECTABLE_BYTES);
            end
        end
        phase_from_ns.push_back(0.0);
        phase_value_ns.push_back(tx_phase_ns);
        start_clocks_and_resets();
        check_identity();
        wait_tx_running(4.0);
        if (tx_first_valid_edge < 0) begin
            return;
        end
        tx_checker.first_field_lock = field_at_tx_start();
        tx_checker.field_lock_retime(tx_checker.first_field_lock);

        corrected = 0;
        for (int k = 0; k < margin_phases; k++) begin
            int slot;
            if (k > 0) begin
                move_tx_phase(step_ns);
            end
            tx_checker.worst_case_field = LOCK_FIELD + k;
            tx_checker.worst_case_seen.delete();

            // regenerated in full 54 segments after the field's worst-case codewords
            wait_stream(LOCK_FIELD + k + 1, 66);
            final_checks();
            if (tx_checker.anchors != k + 1) begin
                fail($sformatf("%0d starts of the east pins after %0d tx resets", tx_checker.anchors, k));
            end
            slot = transmitter.slot_of(LOCK_FIELD + k);
            for (int p = 1; p < PACKETS_PER_FIELD; p++) begin
                corrected += transmitter.outcome[slot][p];
            end
        end

        check_counter(REG_CORRECTED, corrected, "RS_CORRECTED");
        check_counter(REG_FAILED, 0, "RS_FAILED");
        check_counter(REG_RETIME, 0, "RETIME_COUNT");
        check_counter(REG_LOCK_LOSS, 0, "LOCK_LOSS_COUNT");
        check_status(32'h1F, "at the end");
        report_margin();
    endtask

    // Eight consecutive missed syncs lose segment lock, seven do not, also
    // right after the lock is confirmed
    task automatic run_fade();
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 3);

        fade_syncs(7, 1'b0, 1'b1);
        check_counter(REG_LOCK_LOSS, 0, "LOCK_LOSS_COUNT after seven missed syncs");
        check_status(32'h1F, "after seven missed syncs");

        // The last fade starts at the first sync after the lock shows,
        // because any sync found while locked clears the miss count.
        fade_syncs(8, 1'b0, 1'b0);
        wait_segment_lock(12);
        fade_syncs(7, 1'b1, 1'b0);
        wait_rx_edges(2 * SYMBOLS_PER_SEGMENT);
        check_counter(REG_LOCK_LOSS, 1, "LOCK_LOSS_COUNT after eight, then seven missed syncs");

        // field lock returns only at the next field sync
        check_status(32'h1D, "after eight, then seven missed syncs");
    endtask

    task automatic run_throughput();
        real cycles_per_symbol;
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 62);
        cycles_per_symbol = real'(cycles_at_last_clean - cycles_at_first_clean) / real'(clean_outputs - 1);
        $display("FIGURE cycles_per_symbol %0.2f", cycles_per_symbol);
        if (cycles_per_symbol > 7.0 + 0.005) begin
            fail($sformatf("%0.2f core cycles per symbol at 80/7 MHz", cycles_per_symbol));
        end
    endtask

    task automatic run_erasure();
        int     change_new;
        int     change_old;
        longint slots_new;
        longint slots_old;
        start_clocks_and_resets();
        check_identity();
        check_erasure_bit();
        set_bulk_delay(24, 1'b0);
        wait_rx_edges(64);
        start_canceller_model();
        set_control(1'b1, 1'b1, 2, 1'b0);
        lock_and_align();
        if (pool.size() != 1) begin
            return;
        end

        // Step 2 while converging. The reference holds the invalid-packet
        // pattern until about segment 55, 54 segments after the first
        // field lock, so the taps are compared with the echo path only at
        // segment 150.
        erasure_burst(3, 100, SYMBOLS_PER_SEGMENT);
        erasure_burst(6, 211, 1);
        erasure_burst(8, 517, 7);
        erasure_burst(11, 300, 64);
        frozen_check("step 2, converging", 1'b0);
        set_control(1'b1, 1'b1, 2, 1'b1);
        erasure_burst(75, 211, 1);
        erasure_burst(80, 517, 7);
        erasure_burst(95, 300, 64);
        erasure_burst(100, 600, SYMBOLS_PER_SEGMENT);
        wait_stream(LOCK_FIELD, 150);
        frozen_check("step 2, converged", 1'b1);

        // step 2 after convergence, one burst across a segment sync
        set_control(1'b1, 1'b1, 2, 1'b1);
        erasure_burst(152, 400, 7);
        erasure_burst(154, 800, 64);
        erasure_burst(156, 50, SYMBOLS_PER_SEGMENT);

        // step 1
        set_control(1'b1, 1'b1, 1, 1'b1);
        erasure_burst(159, 400, 1);
        erasure_burst(161, 10, 7);
        erasure_burst(163, 300, 64);
        erasure_burst(165, 700, SYMBOLS_PER_SEGMENT);
        frozen_check("step 1", 1'b0);

        // step 0
        set_control(1'b1, 1'b1, 0, 1'b1);
        erasure_burst(169, 100, 1);
        erasure_burst(171, 829, 7);
        erasure_burst(173, 500, 64);
        erasure_burst(175, 0, SYMBOLS_PER_SEGMENT);
        frozen_check("step 0", 1'b0);

        // adaptation only on erased error samples, new rule then release 1.1's
        set_control(1'b1, 1'b0, 2, 1'b1);
        burst_window(179, SYMBOLS_PER_SEGMENT, change_new, slots_new);
        set_erasure_adapt(1'b1, 1'b1);
        burst_window(183, SYMBOLS_PER_SEGMENT, change_old, slots_old);
        $display("erasure window: %0d-symbol burst at step 2, adaptation on for %0d slots with an erased error sample, largest coefficient change in raw 20-bit units",
                 SYMBOLS_PER_SEGMENT, slots_old);
        $display("FIGURE erasure_change_old_rule %0d", change_old);
        $display("FIGURE erasure_change_new_rule %0d", change_new);
        if (change_new != 0) begin
            fail($sformatf("slots with an erased error sample moved a coefficient by %0d with ERASURE_ADAPT = 0", change_new));
        end
        if (change_old == 0) begin
            fail("slots with an erased error sample moved no coefficient with ERASURE_ADAPT = 1");
        end

        // release 1.1's rule with adaptation running
        set_control(1'b1, 1'b1, 2, 1'b1);
        erasure_burst(187, 200, 7);
        erasure_burst(189, 300, 64);
        erasure_burst(191, 400, SYMBOLS_PER_SEGMENT);
        frozen_check("ERASURE_ADAPT 1", 1'b0);

        // back to the new rule mid-traffic
        set_control(1'b1, 1'b1, 2, 1'b1);
        set_erasure_adapt(1'b0, 1'b1);
        erasure_burst(196, 300, SYMBOLS_PER_SEGMENT);
        frozen_check("ERASURE_ADAPT 0 again", 1'b0);
    endtask

    task automatic run_relock();
        longint target;
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 3);
        tx_checker.retime_allowed = 1'b1;
        tx_checker.gap_allowed = 1'b1;
        canceller_checking = 1'b0;
        echo_on = 1'b0;
        target = stream_index(LOCK_FIELD + 1, 0, 0) - 20 * SYMBOLS_PER_SEGMENT + 17;
        jump_stream(target);
        tx_checker.field_lock_retime(LOCK_FIELD + 1);
        wait_stream(LOCK_FIELD + 1, 66);
        check_counter(REG_RETIME, 1, "RETIME_COUNT");
        if (tx_checker.anchors < 2) begin
            fail("the regenerator was not re-timed to the moved input");
        end
    endtask

    // One loss of segment lock and relock at the next field sync per tx
    // phase, with the input timing unchanged. A tx reset after each
    // relock moves the phase by a fraction of a period.
    task automatic run_relock_phases();
        real    step_ns;
        longint worst;
        int     measured;
        step_ns = rx_period_ns / real'(relock_phases);
        start_clocks_and_resets();
        check_identity();
        fork
            record_syncs();
        join_none
        tx_checker.gap_allowed = 1'b1;
        wait_tx_running(4.0);
        if (tx_first_valid_edge < 0) begin
            return;
        end
        tx_checker.first_field_lock = field_at_tx_start();
        tx_checker.field_lock_retime(tx_checker.first_field_lock);

        worst = 0;
        measured = 0;
        for (int k = 0; k < relock_phases; k++) begin
            int          field;
            real         phase_ns;
            string       where;
            longint      start_edge;
            longint      split_edge;
            longint      end_edge;
            longint      shift;
            logic [31:0] value;
            field = LOCK_FIELD + 1 + k;
            if (k > 0) begin
                move_tx_phase(step_ns);
            end
            phase_ns = tx_phase_ns - rx_period_ns * $floor(tx_phase_ns / rx_period_ns);
            where = $sformatf("at tx phase %0.2f ns", phase_ns);
            start_edge = tx_edge;

            // segment lock lost in the erased syncs and found again
            wait_stream(field - 1, 200);
            erase_syncs(12);
            wait_stream(field - 1, 215);
            check_counter(REG_LOCK_LOSS, k + 1, {"LOCK_LOSS_COUNT ", where});
            wait_segment_lock(12);
            check_status(32'h1D, {"before the relock ", where});

            // The split falls mid-segment at the east pins, well before
            // the relock comparison at symbol 641 of the field sync segment.
            wait_stream(field - 1, SEGMENTS_PER_FIELD - 1);
            split_edge = tx_edge + SYMBOLS_PER_SEGMENT / 2;
            wait_stream(field, 4);
            read_register(REG_STATUS, value);
            if (value[1:0] != 2'b11) begin
                fail($sformatf("no field lock at the field sync after the lost lock %s (STATUS 0x%02x)", where, value & 32'h1F));
            end

            // regenerated field sync of this field, 54 segments later
            wait_stream(field, 66);
            end_edge = tx_edge - SYMBOLS_PER_SEGMENT / 2;
            shift = judge_relock(phase_ns, start_edge, split_edge, end_edge);
            if (shift >= 0) begin
                measured++;
                if (shift > worst) begin
                    worst = shift;
                end
            end
            check_counter(REG_RETIME, 0, {"RETIME_COUNT ", where});
            check_status(32'h1F, {"after the relock ", where});
        end

        if (measured != relock_phases) begin
            fail($sformatf("sync timing across relock measured at %0d of %0d tx phases", measured, relock_phases));
        end else begin
            $display("FIGURE relock_sync_shift %0d", worst);
        end
    endtask

    task automatic run_reset_rx();
        int offset_before;
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 4);
        offset_before = (pool.size() == 1) ? pool[0].offset : 0;
        rx_reset_pulse(100);

        // The reference here is mostly the invalid-packet pattern at one
        // level, so the candidates part only at the next segment sync in it.
        wait_alignment(0.3);
        if (pool.size() == 1) begin
            note($sformatf("reference alignment after the rx reset: word of slot n is transmitted symbol n %0d, %0d before",
                           pool[0].offset, offset_before));
        end else if (!canceller_checking) begin
            set_control(1'b1, 1'b0, 2, 1'b0);
            wait_rx_edges(20);
            resync_canceller("the rx reset");
            wait_alignment(0.2);
        end
        wait_stream(LOCK_FIELD, 22);
        check_status(32'h1D, "after the rx reset");

        // packets decoded around the reset reach the east pins 54 segments later
        wait_stream(LOCK_FIELD, 74);
    endtask

    task automatic run_reset_core();
        logic [31:0] value;
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 3);

        tx_checker.unanchor();
        tx_checker.fresh_start = 1'b1;
        canceller_checking = 1'b0;
        echo_on = 1'b0;
        clean_gap_allowed_until = rx_edge + 100000;
        #(5.0);
        core_rst_n = 1'b0;
        read_expect(REG_CONTROL, 32'h0, 32'h0, SLVERR);
        read_expect(REG_COEF_I, 32'h0, 32'h0, SLVERR);
        write_expect(REG_CONTROL, 32'h0000_0023, SLVERR);
        wait_rx_edges(20);
        @(posedge cfg_clk);
        #(3.0);
        release_core_reset();
        read_expect(REG_CONTROL, 32'h0000_0003, 32'h0, OKAY);

        // new input timing: the first field lock loads the regenerator again
        jump_stream(stream_index(LOCK_FIELD + 1, 0, 0) - 8 * SYMBOLS_PER_SEGMENT + 100);
        tx_first_valid_edge = -1;
        bulk_delay = 0;
        set_bulk_delay(24, 1'b0);
        clean_gap_allowed_until = rx_edge + 64;
        start_canceller_model();
        set_control(1'b1, 1'b1, 2, 1'b0);
        wait_tx_running(4.0);
        tx_checker.first_field_lock = field_at_tx_start();
        tx_checker.field_lock_retime(tx_checker.first_field_lock);
        wait_stream(LOCK_FIELD + 1, 8);
    endtask

    // Short core resets at random rx_clk phases, with CONTROL left at its
    // reset value, so every cleaned sample equals its received sample.
    // The east stream stops at the first pulse and stays off, because
    // the pulses come faster than field lock returns.
    task automatic run_reset_core_pulse();
        real offset_ns;
        real width_ns;

        // wide noise, so that neighbouring samples differ in value
        sample_noise = 40.0;
        start_clocks_and_resets();
        check_identity();
        check_reset_values();
        wait_tx_running(4.0);
        if (tx_first_valid_edge < 0) begin
            return;
        end
        tx_checker.first_field_lock = field_at_tx_start();
        tx_checker.field_lock_retime(tx_checker.first_field_lock);
        tx_checker.gap_allowed = 1'b1;
        clean_gap_allowed_until = rx_edge + 100000;
        fork
            watch_launches();
            watch_slots();
        join_none
        slot_events.delete();
        add_pulse("before the pulses", -1.0);
        pulse_checks_on = 1'b1;
        wait_rx_edges(200);

        // fixed cases: release before the next edge, release 0.2 ns
        // before a write, and writes 6.4 ns and 9.5 ns after the pin rises
        core_reset_pulse(rx_edge + 2, 14.4, 43.4);
        wait_rx_edges(300);
        core_reset_pulse(edge_with_core_lead(2, 0.2), rx_period_ns - 3.8, 79.5);
        wait_rx_edges(300);
        core_reset_pulse(rx_edge + 2, 2.0 * rx_period_ns - 179.0, 172.6);
        wait_rx_edges(300);
        core_reset_pulse(rx_edge + 2, rx_period_ns - 55.1, 45.6);
        wait_rx_edges(300);

        // random widths, every seventh under one core period
        for (int k = 4; k < PULSE_COUNT; k++) begin
            offset_ns = real'(random.below(int'(rx_period_ns * 10.0))) / 10.0;
            if (k % 7 == 0) begin
                width_ns = 10.0 + real'(random.below(25)) / 10.0;
            end else begin
                width_ns = 10.0 + real'(random.below(1901)) / 10.0;
            end
            core_reset_pulse(rx_edge + 2, offset_ns, width_ns);
            wait_rx_edges(250 + random.below(100));
        end
        judge_slots();
        pulse_checks_on = 1'b0;
        report_pulses();
        check_reset_values();
        if (slots_judged == 0) begin
            fail("core check not made: the slot probe saw no slots");
        end
    endtask

    // The first start after power-up, judged byte for byte until every
    // packet of the field before the lock has left the east pins. The
    // last of them leaves in data segment 51 of the next tx field, 54
    // segments after its symbols are received.
    task automatic run_first_start();
        longint example;
        start_clocks_and_resets();
        check_identity();
        tx_checker.exact_first_start = 1'b1;
        wait_tx_running(4.0);
        if (tx_first_valid_edge < 0) begin
            return;
        end
        tx_checker.first_field_lock = field_at_tx_start();
        tx_checker.field_lock_retime(tx_checker.first_field_lock);
        if (tx_checker.first_field_lock != LOCK_FIELD) begin
            fail($sformatf("first field lock in field %0d, expected the first field sync (field %0d)",
                           tx_checker.first_field_lock, LOCK_FIELD));
        end
        wait_stream(LOCK_FIELD, 108);

        // every byte of the first pass through the branches judged
        if (tx_checker.start_masks.size() != INTERLEAVE_DELAY) begin
            fail($sformatf("%0d of the first %0d bytes after the start were judged", tx_checker.start_masks.size(),
                           INTERLEAVE_DELAY));
        end
        example = longint'(LOCK_FIELD - 1) * BYTES_PER_FIELD + interleaved_index(259 * CODEWORD_BYTES);
        if (!tx_checker.start_masks.exists(example)) begin
            fail($sformatf("byte 0 of packet 259 of field %0d (air byte %0d) was not judged", LOCK_FIELD - 1,
                           example % BYTES_PER_FIELD));
        end
    endtask

    task automatic run_reset_tx();
        int offset_before;
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 3);

        // adaptation frozen, so the words flushed from the tx FIFO change nothing lasting
        set_control(1'b1, 1'b0, 2, 1'b1);
        wait_alignment(0.2);
        wait_rx_edges(300);
        if (pool.size() != 1) begin
            resync_canceller("the freeze");
            wait_alignment(0.2);
        end
        if (pool.size() != 1) begin
            return;
        end
        offset_before = pool[0].offset;
        tx_checker.gap_allowed = 1'b1;
        @(posedge tx_clk);
        #(7.0);
        phantom_first = tx_latest - 2;
        phantom_last = tx_latest + 12;
        tx_rst_n = 1'b0;
        repeat (30) @(posedge tx_clk);
        #(7.0);
        tx_rst_n = 1'b1;
        wait_stream(LOCK_FIELD, 9);
        if (tx_checker.anchors < 2) begin
            fail("the east pins did not restart after the tx reset");
        end
        if (pool.size() == 1 && pool[0].offset != offset_before) begin
            fail($sformatf("the reference alignment moved across the tx reset, from %0d to %0d", offset_before,
                           pool[0].offset));
        end else if (pool.size() == 0) begin
            note("reference alignment across the tx reset not judged, the canceller model stopped");
        end
        measure_reference_delay();
    endtask

    // A tx reset about 300 ns after an rx reset ends, while segment sync
    // is still searched for, then relock at the next field sync
    task automatic run_reset_tx_relock();
        int          symbols;
        int          periods;
        int          starts_before;
        int          retimes_before;
        real         release_ns;
        logic [31:0] value;
        symbols = 3 + random.below(28);
        periods = 2 + random.below(39);
        fork
            time_starts();
        join_none
        common_start();
        lock_and_align();
        canceller_checking = 1'b0;
        echo_on = 1'b0;
        pool.delete();
        wait_stream(LOCK_FIELD, 20);
        wait_rx_edges(random.below(SYMBOLS_PER_SEGMENT));
        check_status(32'h1F, "before the rx reset");
        read_register(REG_RETIME, value);
        retimes_before = value;
        starts_before = tx_starts;

        // rx reset, then the tx reset
        tx_checker.gap_allowed = 1'b1;
        rx_reset_pulse(symbols);
        release_ns = $realtime;
        #(250.0);
        @(posedge tx_clk);
        #(7.0);
        tx_rst_n = 1'b0;
        note($sformatf("tx reset %0.1f ns after the rx reset of %0d periods ended", $realtime - release_ns, symbols));
        repeat (periods) @(posedge tx_clk);
        #(7.0);
        tx_rst_n = 1'b1;
        note($sformatf("tx reset of %0d periods ended", periods));
        read_register(REG_STATUS, value);
        if (value[0] !== 1'b0) begin
            fail("segment lock was back before the tx reset ended");
        end

        // restart and relock
        while (tx_starts == starts_before && stream_now() < stream_index(LOCK_FIELD + 1, 10, 0)) begin
            @(posedge tx_clk);
        end
        if (tx_starts == starts_before) begin
            fail("the east stream did not restart after the tx reset");
            return;
        end
        wait_rx_edges(SYMBOLS_PER_SEGMENT);
        tx_checker.gap_allowed = 1'b0;
        wait_segment_lock(20);
        wait_stream(LOCK_FIELD + 1, 4);
        read_register(REG_STATUS, value);
        if (value[1:0] != 2'b11) begin
            fail($sformatf("no field lock at the field sync after the resets (STATUS 0x%02x)", value & 32'h1F));
        end

        // past the regenerator's next field boundary
        wait_stream(LOCK_FIELD + 1, 66);
        check_counter(REG_RETIME, retimes_before, "RETIME_COUNT");
        check_status(32'h1F, "after the relock");
        if (tx_starts != starts_before + 1) begin
            fail($sformatf("the east stream started %0d times after the tx reset, expected once",
                           tx_starts - starts_before));
        end
    endtask

    task automatic run_reset_cfg();
        logic [1:0] response;
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 3);

        // a write of the present CONTROL value, offered through the reset, is taken only after it
        @(posedge cfg_clk);
        #(3.0);
        cfg_rst_n = 1'b0;
        fork
            axi_write(REG_CONTROL, 32'h0000_0023, 4'hF, response);
            begin
                repeat (12) @(posedge cfg_clk);
                #(3.0);
                cfg_rst_n = 1'b1;
            end
        join
        if (response !== OKAY) begin
            fail($sformatf("write offered across the cfg reset answered %0d", response));
        end
        read_expect(REG_CONTROL, 32'hFF, 32'h0000_0023, OKAY);
        read_expect(REG_BULK_DELAY, 32'h3FF, 32'd24, OKAY);
        wait_stream(LOCK_FIELD, 6);
    endtask

    // Coefficient register r is COEF_I[r] below taps, then COEF_Q[r - taps]
    function automatic logic [11:0] coef_address(int r);
        return (r < taps) ? REG_COEF_I + 12'(4 * r) : REG_COEF_Q + 12'(4 * (r - taps));
    endfunction

    function automatic string coef_name(int r);
        return (r < taps) ? $sformatf("COEF_I[%0d]", r) : $sformatf("COEF_Q[%0d]", r - taps);
    endfunction

    // A read of the other tap must return a value that neither the cut
    // read nor an index reset to 0 could give.
    function automatic bit telling_pair(int values [], int cut_register, int other);
        return other % taps != cut_register % taps && values[other] != values[cut_register]
               && values[other] != values[0] && values[other] != values[taps];
    endfunction

    // Each timing of a cfg reset around an accepted coefficient read,
    // followed by a read of another tap that must return its held value.
    // With target -1 the other tap is drawn for each case.
    task automatic cut_read_sweep(string what, int values [], int target);
        int cases;
        int cuts;
        int wrong;
        int refused;
        int cut_value;
        int first_value;
        cases = 0;
        cuts = 0;
        wrong = 0;
        refused = 0;
        cut_value = 0;
        first_value = 0;
        for (int quadrature = 0; quadrature < 2; quadrature++) begin
            for (int fall = 0; fall <= 2; fall++) begin
                for (int hold = 1; hold <= 3; hold++) begin
                    for (int gap = 0; gap <= 6; gap++) begin
                        int          cut_register;
                        int          other;
                        int          tries;
                        bit          cut;
                        logic [31:0] data;
                        logic [1:0]  response;

                        // tap pair
                        tries = 0;
                        do begin
                            cut_register = quadrature * taps + random.below(taps);
                            other = (target >= 0) ? target : random.below(2 * taps);
                            tries++;
                        end while ((!telling_pair(values, cut_register, other) || (target < 0 && values[other] == 0))
                                   && tries < 1000);
                        if (!telling_pair(values, cut_register, other)) begin
                            fail($sformatf("%s: no tap found whose value tells it from a cut %s read", what,
                                           quadrature ? "COEF_Q" : "COEF_I"));
                            return;
                        end

                        // cut read, then the read of the other tap, offered gap
                        // cycles after the synchronizer releases the cfg domain
                        axi_read_reset(coef_address(cut_register), fall, hold, cut);
                        for (int cycle = 0; cycle < gap + 1; cycle++) begin
                            @(posedge cfg_clk);
                            if (cfg_rvalid === 1'b1) begin
                                fail($sformatf("%s: read response after the cfg reset with no read outstanding", what));
                            end
                        end
                        axi_read(coef_address(other), data, response);
                        cases++;
                        cuts += cut;
                        if (response !== OKAY || data !== 32'(values[other])) begin
                            wrong++;
                            if (response === SLVERR) begin
                                refused++;
                            end else if (data === 32'(values[cut_register])) begin
                                cut_value++;
                            end else if (data === 32'(values[0])) begin
                                first_value++;
                            end
                            fail($sformatf("%s: %s read 0x%08x response %0d, expected 0x%08x OKAY (cfg reset %0d cycles after the accepted read of %s, low %0d cycles, read offered %0d cycles after the reset ended)",
                                           what, coef_name(other), data, response, values[other], fall,
                                           coef_name(cut_register), hold, gap));
                        end

                        // the next case starts with no readback in flight
                        repeat (20) @(posedge cfg_clk);
                    end
                end
            end
        end
        note($sformatf("%s: %0d cases, %0d readbacks cut by the cfg reset, %0d wrong answers (%0d SLVERR, %0d the cut read's value, %0d COEF_I[0]'s value)",
                       what, cases, cuts, wrong, refused, cut_value, first_value));
        if (cuts == 0) begin
            fail($sformatf("%s: no readback was cut by the cfg reset", what));
        end
    endtask

    // Coefficient reads after a cfg reset that cut a readback short
    task automatic run_reset_cfg_read();
        int values [];
        int nonzero;
        bit seen [int];
        common_start();
        lock_and_align();
        wait_stream(LOCK_FIELD, 3);

        // taps held at adapted values
        set_control(1'b1, 1'b0, 2, 1'b1);
        wait_alignment(0.2);
        read_snapshot("held coefficients", values);
        nonzero = 0;
        foreach (values[r]) begin
            nonzero += (values[r] != 0);
            seen[values[r]] = 1'b1;
        end
        note($sformatf("held coefficients: %0d of %0d non-zero, %0d distinct values, COEF_I[0] 0x%08x, COEF_Q[10] 0x%08x",
                       nonzero, 2 * taps, seen.num(), values[0], values[taps + 10]));
        if (nonzero < 3 * taps / 2 || seen.num() < taps / 2) begin
            fail($sformatf("coefficients not spread by adaptation: %0d of %0d non-zero, %0d distinct values", nonzero,
                           2 * taps, seen.num()));
            return;
        end
        cut_read_sweep("slots running", values, -1);

        // no slots: rx held in reset to the end, so no cleaned sample is judged
        canceller_checking = 1'b0;
        clean_gap_allowed_until = rx_edge + 1000000;
        record.add_zone(stream_now() - 2 * SYMBOLS_PER_SEGMENT, stream_now() + 80 * SYMBOLS_PER_SEGMENT);
        rx_rst_n = 1'b0;
        wait_rx_edges(4);
        cut_read_sweep("no slots", values, taps + 10);
    endtask

    task automatic run_axi();
        logic [31:0] value;
        logic [1:0]  response;
        start_clocks_and_resets();
        check_identity();
        check_reset_values();
        check_status(32'h10, "after reset");

        // byte strobes
        axi_write(REG_CONTROL, 32'hFFFF_FFF3, 4'b0001, response);
        read_expect(REG_CONTROL, 32'hF3, 32'hF3, OKAY);
        axi_write(REG_CONTROL, 32'h0000_0000, 4'b1110, response);
        read_expect(REG_CONTROL, 32'hF3, 32'hF3, OKAY);
        axi_write(REG_BULK_DELAY, 32'h0000_0355, 4'b0001, response);
        read_expect(REG_BULK_DELAY, 32'h3FF, 32'h055, OKAY);
        axi_write(REG_BULK_DELAY, 32'h0000_0300, 4'b0010, response);
        read_expect(REG_BULK_DELAY, 32'h3FF, 32'h355, OKAY);
        write_expect(REG_CONTROL, 32'h0000_0000, OKAY);

        // unmapped and out-of-range coefficient addresses
        read_expect(12'h020, 32'h0, 32'h0, DECERR);
        read_expect(12'h3FC, 32'h0, 32'h0, DECERR);
        read_expect(12'hC00, 32'h0, 32'h0, DECERR);
        write_expect(12'h028, 32'h1, DECERR);
        read_expect(REG_COEF_I + 12'(4 * taps), 32'h0, 32'h0, DECERR);
        read_expect(REG_COEF_Q + 12'(4 * taps), 32'h0, 32'h0, DECERR);
        read_expect(REG_COEF_I + 12'(4 * (taps - 1)), 32'hFFFF_FFFF, 32'h0, OKAY);

        // read-only registers ignore writes, counters clear
        write_expect(REG_ID, 32'h0, OKAY);
        write_expect(REG_LANES, 32'h0, OKAY);
        write_expect(REG_STATUS, 32'hFF, OKAY);
        write_expect(REG_COEF_Q, 32'h1234, OKAY);
        read_expect(REG_ID, 32'hFFFF_FFFF, 32'h4543_5231, OKAY);
        read_expect(REG_LANES, 32'hFFFF_FFFF, lanes, OKAY);
        write_expect(REG_CORRECTED, 32'h0, OKAY);
        write_expect(REG_FAILED, 32'h0, OKAY);
        write_expect(REG_RETIME, 32'h0, OKAY);
        write_expect(REG_LOCK_LOSS, 32'h0, OKAY);
        check_counter(REG_CORRECTED, 0, "RS_CORRECTED");

        // read and write of one register offered in the same cycle
        same_cycle_read_write();

        // coefficient reads: canceller off with slots, then with rx stopped
        read_expect(REG_COEF_I + 12'(4 * 5), 32'hFFFF_FFFF, 32'h0, OKAY);
        rx_rst_n = 1'b0;
        clean_gap_allowed_until = rx_edge + 100000;
        wait_rx_edges(4);
        read_expect(REG_COEF_Q + 12'(4 * 7), 32'hFFFF_FFFF, 32'h0, OKAY);
        rx_rst_n = 1'b1;

        // core reset: core registers and coefficients answer SLVERR, a write is dropped
        core_rst_n = 1'b0;
        read_expect(REG_BULK_DELAY, 32'h0, 32'h0, SLVERR);
        read_expect(REG_COEF_I, 32'h0, 32'h0, SLVERR);
        write_expect(REG_CONTROL, 32'h0000_0003, SLVERR);
        read_expect(REG_ID, 32'hFFFF_FFFF, 32'h4543_5231, OKAY);
        @(posedge cfg_clk);
        #(3.0);
        release_core_reset();
        read_expect(REG_CONTROL, 32'h0000_0003, 32'h0, OKAY);
        read_expect(REG_BULK_DELAY, 32'hFFFF_FFFF, 32'h0, OKAY);
        wait_rx_edges(20);
    endtask

    task automatic same_cycle_read_write();
        logic [31:0] old_value;
        logic [31:0] data;
        logic [1:0]  read_response;
        logic [1:0]  write_response;
        bit          address_taken;
        bit          data_taken;
        bit          read_taken;
        bit          read_done;
        bit          write_done;
        bit          same_cycle;
        int          cycles;
        read_register(REG_CONTROL, old_value);
        cfg_edge();
        cfg_awaddr = REG_CONTROL;
        cfg_wdata = 32'h0000_0051;
        cfg_wstrb = 4'hF;
        cfg_awvalid = 1'b1;
        cfg_wvalid = 1'b1;
        cfg_araddr = REG_CONTROL;
        cfg_arvalid = 1'b1;
        cfg_bready = 1'b1;
        cfg_rready = 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        read_taken = 1'b0;
        read_done = 1'b0;
        write_done = 1'b0;
        same_cycle = 1'b0;
        data = 'x;
        read_response = 2'bxx;
        write_response = 2'bxx;
        cycles = 0;

        // every channel is served until both responses are taken
        while (!(read_done && write_done) && cycles < AXI_TIMEOUT) begin
            bit address_now;
            bit data_now;
            bit read_now;
            cfg_sample();
            address_now = cfg_awvalid && cfg_awready === 1'b1;
            data_now = cfg_wvalid && cfg_wready === 1'b1;
            read_now = cfg_arvalid && cfg_arready === 1'b1;
            if (read_now && (address_now || data_now) && (address_now || address_taken) && (data_now || data_taken)) begin
                same_cycle = 1'b1;
            end
            if (cfg_rready && cfg_rvalid === 1'b1) begin
                data = cfg_rdata;
                read_response = cfg_rresp;
                read_done = 1'b1;
            end
            if (cfg_bready && cfg_bvalid === 1'b1) begin
                write_response = cfg_bresp;
                write_done = 1'b1;
            end
            cfg_edge();
            address_taken |= address_now;
            data_taken |= data_now;
            read_taken |= read_now;
            if (address_taken) begin
                cfg_awvalid = 1'b0;
            end
            if (data_taken) begin
                cfg_wvalid = 1'b0;
            end
            if (read_taken) begin
                cfg_arvalid = 1'b0;
            end
            if (read_done) begin
                cfg_rready = 1'b0;
            end
            if (write_done) begin
                cfg_bready = 1'b0;
            end
            cycles++;
        end
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        cfg_bready = 1'b0;
        cfg_rready = 1'b0;
        if (!(read_done && write_done)) begin
            fail($sformatf("read and write of CONTROL in one cycle not completed (read %0d, write %0d)", read_done, write_done));
        end
        if (write_response !== OKAY || read_response !== OKAY) begin
            fail($sformatf("read and write of CONTROL in one cycle answered %0d and %0d", read_response, write_response));
        end
        if (same_cycle) begin
            note("read and write of CONTROL accepted in the same cycle");
            if ((data & 32'hF3) !== (old_value & 32'hF3)) begin
                fail($sformatf("read accepted with a write returned 0x%08x, expected the value before, 0x%08x", data, old_value));
            end
        end else begin
            note($sformatf("read and write of CONTROL were not accepted in the same cycle; the read returned 0x%08x", data));
        end
        read_expect(REG_CONTROL, 32'hF3, 32'h51, OKAY);
    endtask

    // ============================================================
    // Main
    // ============================================================

    initial begin
        longint unsigned seed_value;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        seed_value = longint'(seed) * 64'd1000003 + 64'd17;
        foreach (test_name[i]) begin
            seed_value = seed_value * 64'd31 + longint'(test_name[i]);
        end
        random = new(seed_value);
        foreach (tx_log_stamp[i]) begin
            tx_log_stamp[i] = -1;
        end
        // The delay window of the transmit document is stated at the nominal
        // period, so reset_tx_relock keeps it. reset_core_pulse keeps it so
        // that its pulses meet core_clk at every phase against rx_clk.
        if (test_name == "throughput" || test_name == "margin" || test_name == "relock_phases"
            || (test_name.substr(0, 5) == "reset_" && test_name != "reset_tx_relock"
                && test_name != "reset_core_pulse")) begin
            rx_period_ns = FAST_PERIOD_NS;
        end
        void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
        tx_phase_ns = 5.0 + real'(random.below(800)) / 10.0;
        if (tx_phase_ns > 38.0 && tx_phase_ns < 47.0) begin
            tx_phase_ns += 12.0;
        end
        if (test_name == "margin") begin
            tx_phase_ns = 0.0;
            void'($value$plusargs("margin_phases=%d", margin_phases));
            void'($value$plusargs("margin_floor=%f", margin_floor));
        end
        void'($value$plusargs("relock_phases=%d", relock_phases));

        transmitter = new(seed_value ^ 64'h5A5A_1234, FIRST_FIELD, SEGMENTS_PER_FIELD - JOIN_SEGMENTS);
        for (int i = random.below(SYMBOLS_PER_SEGMENT); i > 0; i--) begin
            bit segment_start;
            bit field_start;
            void'(transmitter.next(segment_start, field_start));
        end
        record = new();
        record.start_ns = rx_start_ns;
        record.period_ns = rx_period_ns;
        tx_checker = new(transmitter, record, rx_period_ns);
        tx_checker.exact_first_start = 1'b1;
        note($sformatf("run %s, seed %0d, rx period %0.2f ns, tx phase %0.2f ns", test_name, seed, rx_period_ns,
                       tx_phase_ns));

        case (test_name)
            "workload":        limit_ms = 36.0;
            "relock":          limit_ms = 14.0;
            "throughput":      limit_ms = 8.0;
            "erasure":         limit_ms = 20.0;
            "axi":             limit_ms = 2.0;
            "reset_rx":        limit_ms = 8.0;
            "reset_cfg_read":  limit_ms = 3.0;
            "reset_core_pulse": limit_ms = 5.0;
            "first_start":     limit_ms = 12.0;
            "reset_tx_relock": limit_ms = 34.0;
            "margin":          limit_ms = real'(margin_phases + 1) * SYMBOLS_PER_FIELD * rx_period_ns * 1.0e-6 + 5.0;
            "relock_phases":   limit_ms = real'(relock_phases + 1) * SYMBOLS_PER_FIELD * rx_period_ns * 1.0e-6 + 5.0;
            default:           limit_ms = 5.0;
        endcase
        fork
            begin
                #(limit_ms * 1.0e6);
                fail($sformatf("watchdog: run %s did not finish in %0.1f ms of simulated time", test_name, limit_ms));
                finish_run();
            end
        join_none

        case (test_name)
            "workload":        run_workload();
            "throughput":      run_throughput();
            "erasure":         run_erasure();
            "relock":          run_relock();
            "relock_phases":   run_relock_phases();
            "reset_rx":        run_reset_rx();
            "reset_core":      run_reset_core();
            "reset_core_pulse": run_reset_core_pulse();
            "reset_tx":        run_reset_tx();
            "first_start":     run_first_start();
            "reset_tx_relock": run_reset_tx_relock();
            "reset_cfg":       run_reset_cfg();
            "reset_cfg_read":  run_reset_cfg_read();
            "fade":            run_fade();
            "axi":             run_axi();
            "margin":          run_margin();
            default:           fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

    task automatic finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        note($sformatf("transmit: %0d symbols checked, %0d bytes judged (%0d decoded, %0d invalid pattern), %0d anchors",
                       tx_checker.symbols_checked, tx_checker.bytes_checked, tx_checker.bytes_valid,
                       tx_checker.bytes_invalid, tx_checker.anchors));
        note($sformatf("transmit symbols equal to the received stream delayed: %0d of %0d",
                       tx_checker.symbols_equal, tx_checker.symbols_compared));
        if (tx_checker.delay_max > 0.0) begin
            note($sformatf("received to regenerated delay: %0.3f to %0.3f symbol periods", tx_checker.delay_min,
                           tx_checker.delay_max));
        end
        note($sformatf("sample to cleaned latency %0d rx periods, %0d cleaned samples, %0d compared with the model",
                       CLEAN_LATENCY, clean_outputs, clean_compared));
        note($sformatf("simulated %0.3f ms, %0d core cycles", $realtime / 1.0e6, core_cycles()));
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            error_summary();
            $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
        end
        $finish;
    endtask

endmodule
