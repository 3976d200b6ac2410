// ============================================================
// ecr_fifo_reset_tb.sv  Crossing FIFO under random reset pulses
// ============================================================

`timescale 1ps / 100fs

module ecr_fifo_reset_bench #(
    parameter string NAME         = "clean fifo",
    parameter int    WIDTH        = 23,
    parameter bit    GATE_STORAGE = 1'b1,
    parameter bit    SLOW_WRITER  = 1'b0
) ();

    localparam int      DEPTH_LOG2 = 3;
    localparam longint  FAST_HALF  = 64'd6250;
    localparam longint  SLOW_HIGH  = 64'd46459;
    localparam longint  SLOW_LOW   = 64'd46458;
    localparam realtime T_SLOW     = 92917.0;
    localparam longint  WR_HIGH    = SLOW_WRITER ? SLOW_HIGH : FAST_HALF;
    localparam longint  WR_LOW     = SLOW_WRITER ? SLOW_LOW  : FAST_HALF;
    localparam longint  RD_HIGH    = SLOW_WRITER ? FAST_HALF : SLOW_HIGH;
    localparam longint  RD_LOW     = SLOW_WRITER ? FAST_HALF : SLOW_LOW;
    localparam int      SEEN_EDGES = 3;
    // A reset of both domains can cancel a token already sent, so the
    // write side may need two round trips, up to about ten slow periods.
    localparam realtime SETTLE     = 12.0 * T_SLOW;
    localparam realtime DELIVERY   = 4.0 * T_SLOW;

    int errors;
    bit done;
    int pulses;

    initial begin
        errors = 0;
        done   = 1'b0;
        if (!$value$plusargs("pulses=%d", pulses)) pulses = 200;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %s at %0t ps: %s", NAME, $realtime, text);
        end
    endtask

    // ============================================================
    // Clocks
    // ============================================================

    // Fast clock edges fall on whole picoseconds, slow clock edges half
    // a picosecond off them and reset pin edges 0.2 ps off, so that no
    // two events of the bench ever share a time step.
    logic wr_clk;
    logic rd_clk;

    initial begin
        wr_clk = 1'b0;
        #2;
        #(SLOW_WRITER ? 0.5 : 0.0);
        #(longint'($urandom_range(0, int'(WR_HIGH + WR_LOW - 1))));
        forever begin
            wr_clk = 1'b1;
            #(WR_HIGH);
            wr_clk = 1'b0;
            #(WR_LOW);
        end
    end

    initial begin
        rd_clk = 1'b0;
        #2;
        #(SLOW_WRITER ? 0.0 : 0.5);
        #(longint'($urandom_range(0, int'(RD_HIGH + RD_LOW - 1))));
        forever begin
            rd_clk = 1'b1;
            #(RD_HIGH);
            rd_clk = 1'b0;
            #(RD_LOW);
        end
    end

    // ============================================================
    // Reset pins and their synchronizers
    // ============================================================

    logic wr_pin_n;
    logic rd_pin_n;
    logic wr_rst_n;
    logic rd_rst_n;

    ecr_reset_sync u_wr_reset (
        .clk       (wr_clk),
        .rst_n_in  (wr_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (wr_rst_n)
    );

    ecr_reset_sync u_rd_reset (
        .clk       (rd_clk),
        .rst_n_in  (rd_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (rd_rst_n)
    );

    int wr_pulses;
    int rd_pulses;
    int both_pulses;

    function automatic longint pick_width();
        int kind;
        kind = int'($urandom_range(0, 99));
        if (kind < 45) return longint'($urandom_range(1000, 12499));
        if (kind < 88) return longint'($urandom_range(12500, 300000));
        return longint'($urandom_range(1_000_000, 5_000_000));
    endfunction

    task automatic pulse_wr_pin(input longint delay, input longint width);
        #(delay);
        wr_pin_n = 1'b0;
        #(width);
        wr_pin_n = 1'b1;
    endtask

    task automatic pulse_rd_pin(input longint delay, input longint width);
        #(delay);
        rd_pin_n = 1'b0;
        #(width);
        rd_pin_n = 1'b1;
    endtask

    // Mostly quiet gaps long enough for the liveness checks, one gap in
    // five only a few slow periods long
    initial begin
        longint gap;
        longint wr_delay;
        longint rd_delay;
        int     pins;

        wr_pulses   = 0;
        rd_pulses   = 0;
        both_pulses = 0;
        wr_pin_n    = 1'b1;
        rd_pin_n    = 1'b1;
        #1.2;
        wr_pin_n = 1'b0;
        rd_pin_n = 1'b0;
        #(64'd1_000_000);
        wr_pin_n = 1'b1;
        rd_pin_n = 1'b1;

        for (int pulse = 0; pulse < pulses; pulse++) begin
            if ($urandom_range(0, 4) == 0) begin
                gap = longint'($urandom_range(10_000, 400_000));
            end else begin
                gap = longint'($urandom_range(1_500_000, 12_000_000));
            end
            #(gap);

            // With both pins, one falls up to 150 ns after the other three
            // times in four
            pins     = int'($urandom_range(0, 9));
            wr_delay = 0;
            rd_delay = 0;
            if (pins >= 8 && $urandom_range(0, 3) != 0) begin
                if ($urandom_range(0, 1) == 0) begin
                    wr_delay = longint'($urandom_range(0, 150_000));
                end else begin
                    rd_delay = longint'($urandom_range(0, 150_000));
                end
            end

            // Write pin, read pin or both
            if (pins < 4) begin
                wr_pulses++;
                pulse_wr_pin(0, pick_width());
            end else if (pins < 8) begin
                rd_pulses++;
                pulse_rd_pin(0, pick_width());
            end else begin
                both_pulses++;
                fork
                    pulse_wr_pin(wr_delay, pick_width());
                    pulse_rd_pin(rd_delay, pick_width());
                join
            end
        end

        #(64'd20_000_000);
        done = 1'b1;
    end

    // ============================================================
    // FIFO
    // ============================================================

    logic                wr_en;
    logic [WIDTH-1:0]    wr_data;
    logic                wr_full;
    logic [DEPTH_LOG2:0] wr_level;
    logic                wr_ready;
    logic                rd_en;
    logic [WIDTH-1:0]    rd_data;
    logic                rd_empty;
    logic [DEPTH_LOG2:0] rd_level;
    logic                rd_ready;

    ecr_async_fifo #(
        .WIDTH        (WIDTH),
        .DEPTH_LOG2   (DEPTH_LOG2),
        .GATE_STORAGE (GATE_STORAGE)
    ) u_fifo (
        .wr_clk          (wr_clk),
        .wr_domain_rst_n (wr_rst_n),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .wr_full         (wr_full),
        .wr_level        (wr_level),
        .wr_ready        (wr_ready),
        .rd_clk          (rd_clk),
        .rd_domain_rst_n (rd_rst_n),
        .rd_en           (rd_en),
        .rd_data         (rd_data),
        .rd_empty        (rd_empty),
        .rd_level        (rd_level),
        .rd_ready        (rd_ready),
        .scan_en         (1'b0)
    );

    // ============================================================
    // Reset history
    // ============================================================

    // A word may be lost once either domain reset falls after its
    // write, so each word keeps the count of falls at its write.
    int      wr_falls;
    int      rd_falls;
    realtime wr_fall_time;
    realtime rd_fall_time;
    realtime wr_rise_time;
    realtime rd_rise_time;

    initial begin
        wr_falls     = 0;
        rd_falls     = 0;
        wr_fall_time = 0.0;
        rd_fall_time = 0.0;
        wr_rise_time = 0.0;
        rd_rise_time = 0.0;
    end

    always @(negedge wr_rst_n) begin
        wr_falls++;
        wr_fall_time = $realtime;
    end

    always @(negedge rd_rst_n) begin
        rd_falls++;
        rd_fall_time = $realtime;
    end

    always @(posedge wr_rst_n) wr_rise_time = $realtime;
    always @(posedge rd_rst_n) rd_rise_time = $realtime;

    // ============================================================
    // Words written
    // ============================================================

    typedef struct {
        longint  word;
        realtime written_at;
        bit      tainted;
        string   taint;
        bit      settled;
        int      falls;
        bit      late_seen;
    } entry_t;

    entry_t  held [$];
    realtime refused [longint];

    function automatic bit kept(input entry_t entry);
        return entry.settled && entry.falls == wr_falls + rd_falls;
    endfunction

    function automatic int kept_count();
        int count;
        count = 0;
        foreach (held[i]) begin
            if (kept(held[i])) count++;
        end
        return count;
    endfunction

    // ============================================================
    // Write side
    // ============================================================

    // The clean FIFO writer offers one word per slow period at a jittered
    // time, the rx FIFO writer one in every cycle. Words are offered
    // through resets too.
    longint  next_word;
    realtime period_start;
    realtime late;
    realtime last_wr_edge;
    int      offered;
    int      written;
    int      refused_count;
    int      tainted_written;
    int      settled_written;
    int      rd_falls_known;
    int      rd_low_edges;
    bit      rd_catch_open;
    int      rd_catch_edges;
    realtime rd_catch_fall;

    initial begin
        wr_en           = 1'b0;
        wr_data         = '0;
        next_word       = 1;
        period_start    = 0.0;
        late            = 0.0;
        last_wr_edge    = 0.0;
        offered         = 0;
        written         = 0;
        refused_count   = 0;
        tainted_written = 0;
        settled_written = 0;
        rd_falls_known  = 0;
        rd_low_edges    = 0;
        rd_catch_open   = 1'b0;
        rd_catch_edges  = 0;
        rd_catch_fall   = 0.0;
    end

    always @(posedge wr_clk) begin
        realtime now;
        realtime out_since;
        bit      settled;
        bit      wr_taint;
        bit      rd_taint;
        entry_t  entry;

        now = $realtime;

        // Read domain reset as seen here
        if (rd_falls != rd_falls_known) begin
            rd_falls_known = rd_falls;
            rd_low_edges   = 0;
            if (!rd_catch_open) begin
                rd_catch_open  = 1'b1;
                rd_catch_edges = 0;
                rd_catch_fall  = rd_fall_time;
            end
        end
        if (rd_catch_open) begin
            rd_catch_edges++;
            if (!wr_ready) begin
                rd_catch_open = 1'b0;
            end else if (rd_catch_edges >= SEEN_EDGES) begin
                fail($sformatf("wr_ready still 1 at the third write edge after rd_domain_rst_n fell at %0t ps",
                               rd_catch_fall));
                rd_catch_open = 1'b0;
            end
        end
        if (!rd_rst_n) begin
            rd_low_edges++;
            if (rd_low_edges >= SEEN_EDGES && wr_ready) begin
                fail($sformatf("wr_ready 1 with rd_domain_rst_n low since %0t ps", rd_fall_time));
            end
        end

        // Own reset, liveness and level
        if (!wr_rst_n && wr_ready) begin
            fail("wr_ready 1 with wr_domain_rst_n low");
        end

        out_since = (wr_rise_time > rd_rise_time) ? wr_rise_time : rd_rise_time;
        settled   = wr_rst_n && rd_rst_n && now - out_since >= SETTLE;
        if (settled && !wr_ready) begin
            fail($sformatf("wr_ready 0 with both resets out since %0t ps", out_since));
        end

        if (wr_ready && wr_level < kept_count()) begin
            fail($sformatf("wr_level %0d below the %0d words held", wr_level, kept_count()));
        end

        // A word is tainted if either reset was low at any time since
        // the previous write edge. The write domain reset rises only at
        // write edges, so a rise at the previous edge itself is clean.
        wr_taint     = !wr_rst_n || wr_rise_time > last_wr_edge;
        rd_taint     = !rd_rst_n || rd_rise_time > last_wr_edge;
        last_wr_edge = now;

        if (wr_en) begin
            offered++;
            if (wr_ready && !wr_full) begin
                entry.word       = longint'(wr_data);
                entry.written_at = now;
                entry.tainted    = wr_taint || rd_taint;
                entry.taint      = "";
                entry.settled    = settled;
                entry.falls      = wr_falls + rd_falls;
                entry.late_seen  = 1'b0;
                if (rd_taint) begin
                    entry.taint = rd_rst_n ? $sformatf("rd_domain_rst_n low %0t to %0t ps", rd_fall_time, rd_rise_time)
                                           : $sformatf("rd_domain_rst_n low since %0t ps", rd_fall_time);
                end else if (wr_taint) begin
                    entry.taint = $sformatf("wr_domain_rst_n low since %0t ps", wr_fall_time);
                end
                held.push_back(entry);
                written++;
                if (entry.tainted) tainted_written++;
                if (settled) settled_written++;
            end else begin
                refused[longint'(wr_data)] = now;
                refused_count++;
            end
        end

        // Next word
        wr_en <= 1'b0;
        if (SLOW_WRITER) begin
            wr_en     <= 1'b1;
            wr_data   <= WIDTH'(next_word);
            next_word++;
        end else if (now >= period_start + late) begin
            wr_en        <= 1'b1;
            wr_data      <= WIDTH'(next_word);
            next_word++;
            period_start += T_SLOW;
            late         = ($urandom_range(0, 7) == 0) ? real'($urandom_range(92917, 150000))
                                                       : real'($urandom_range(0, 25000));
        end
    end

    // ============================================================
    // Read side
    // ============================================================

    longint  last_read;
    int      reads;
    int      settled_reads;
    int      tainted_reads;
    int      dropped;
    int      wr_falls_known;
    int      wr_low_edges;
    bit      wr_catch_open;
    int      wr_catch_edges;
    realtime wr_catch_fall;

    assign rd_en = ~rd_empty;

    initial begin
        last_read      = 0;
        reads          = 0;
        settled_reads  = 0;
        tainted_reads  = 0;
        dropped        = 0;
        wr_falls_known = 0;
        wr_low_edges   = 0;
        wr_catch_open  = 1'b0;
        wr_catch_edges = 0;
        wr_catch_fall  = 0.0;
    end

    task automatic take(input longint word);
        int     index;
        entry_t entry;

        index = -1;
        for (int i = 0; i < held.size() && index < 0; i++) begin
            if (held[i].word == word) index = i;
        end

        if (index < 0) begin
            if (refused.exists(word)) begin
                fail($sformatf("read word %0d, refused at %0t ps", word, refused[word]));
            end else if (word <= last_read) begin
                fail($sformatf("read word %0d again or out of order, after word %0d", word, last_read));
            end else begin
                fail($sformatf("read word %0d, never written", word));
            end
            return;
        end

        for (int i = 0; i < index; i++) begin
            dropped++;
            if (kept(held[i])) begin
                fail($sformatf("word %0d written at %0t ps lost with no reset since",
                               held[i].word, held[i].written_at));
            end
        end

        entry = held[index];
        for (int i = 0; i <= index; i++) begin
            void'(held.pop_front());
        end

        if (entry.tainted) begin
            tainted_reads++;
            fail($sformatf("read word %0d written at %0t ps with %s", entry.word, entry.written_at, entry.taint));
        end
        if (kept(entry)) settled_reads++;
        reads++;
        last_read = entry.word;
    endtask

    always @(posedge rd_clk) begin
        realtime now;

        now = $realtime;

        // Write domain reset as seen here
        if (wr_falls != wr_falls_known) begin
            wr_falls_known = wr_falls;
            wr_low_edges   = 0;
            if (!wr_catch_open) begin
                wr_catch_open  = 1'b1;
                wr_catch_edges = 0;
                wr_catch_fall  = wr_fall_time;
            end
        end
        if (wr_catch_open) begin
            wr_catch_edges++;
            if (!rd_ready && rd_empty) begin
                wr_catch_open = 1'b0;
            end else if (wr_catch_edges >= SEEN_EDGES) begin
                fail($sformatf("rd_ready %0b rd_empty %0b at the third read edge after wr_domain_rst_n fell at %0t ps",
                               rd_ready, rd_empty, wr_catch_fall));
                wr_catch_open = 1'b0;
            end
        end
        if (!wr_rst_n) begin
            wr_low_edges++;
            if (wr_low_edges >= SEEN_EDGES && (rd_ready || !rd_empty)) begin
                fail($sformatf("rd_ready %0b rd_empty %0b with wr_domain_rst_n low since %0t ps",
                               rd_ready, rd_empty, wr_fall_time));
            end
        end

        // Own reset, level and delivery
        if (!rd_rst_n && (rd_ready || !rd_empty)) begin
            fail($sformatf("rd_ready %0b rd_empty %0b with rd_domain_rst_n low", rd_ready, rd_empty));
        end

        if (rd_level > held.size()) begin
            fail($sformatf("rd_level %0d above the %0d words held", rd_level, held.size()));
        end

        if (rd_empty) begin
            foreach (held[i]) begin
                if (kept(held[i]) && !held[i].late_seen && now - held[i].written_at > DELIVERY) begin
                    held[i].late_seen = 1'b1;
                    fail($sformatf("rd_empty with word %0d held since %0t ps", held[i].word, held[i].written_at));
                end
            end
        end

        if (!rd_empty) begin
            take(longint'(rd_data));
        end
    end

    // ============================================================
    // Report
    // ============================================================

    task automatic report();
        $display("- %s: %0d pulses (%0d write, %0d read, %0d both), %0d words offered, %0d written, %0d refused, %0d read, %0d dropped",
                 NAME, wr_pulses + rd_pulses + both_pulses, wr_pulses, rd_pulses, both_pulses,
                 offered, written, refused_count, reads, dropped);
        $display("- %s: %0d written in a reset window, %0d of them read, %0d written settled, %0d read settled",
                 NAME, tainted_written, tainted_reads, settled_written, settled_reads);
        if (wr_pulses + rd_pulses + both_pulses != pulses || wr_pulses == 0 || rd_pulses == 0 || both_pulses == 0) begin
            fail("not every kind of pulse was sent");
        end
        if (tainted_written == 0 || dropped == 0 || 2 * settled_reads < written) begin
            fail("reset windows, drops and settled reads not all reached");
        end
    endtask

endmodule

module ecr_fifo_reset_tb;

    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $timeformat(-12, 1, "", 0);
    end

    // Written on core_clk, as the clean and tx FIFOs
    ecr_fifo_reset_bench #(
        .NAME         ("clean fifo"),
        .WIDTH        (23),
        .GATE_STORAGE (1'b1),
        .SLOW_WRITER  (1'b0)
    ) u_clean ();

    // Written on rx_clk, as the rx FIFO
    ecr_fifo_reset_bench #(
        .NAME         ("rx fifo"),
        .WIDTH        (29),
        .GATE_STORAGE (1'b0),
        .SLOW_WRITER  (1'b1)
    ) u_rx ();

    initial begin
        wait (u_clean.done && u_rx.done);
        $display("- seed %0d", seed);
        u_clean.report();
        u_rx.report();
        if (u_clean.errors + u_rx.errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors (clean fifo %0d, rx fifo %0d)",
                     u_clean.errors + u_rx.errors, u_clean.errors, u_rx.errors);
        end
        $finish;
    end

    initial begin
        #(64'd100_000_000_000);
        $display("FAIL: timeout");
        $finish;
    end

endmodule
