// ============================================================
// ecr_transmit_tb.sv  Transmit side unit testbench
// ============================================================

`timescale 1ps / 1ps

module ecr_transmit_tb;

    // ============================================================
    // Settings
    // ============================================================

    localparam longint T_CORE        = 64'd12500;
    localparam longint T_SYM         = 64'd92917;
    localparam longint DELAY_SYMBOLS = 64'd44928;
    localparam longint FIELD_SYMBOLS = 64'd260416;
    localparam longint FRAME_SYMBOLS = 64'd520832;
    localparam int     SEG_SYMBOLS   = 832;
    localparam int     MAX_SYMBOLS   = 1 << 19;
    localparam longint DELAY_EARLY   = 64'd48300;
    localparam longint DELAY_LATE    = 64'd57100;
    localparam real    D0_LOW        = 0.38;
    localparam real    D0_HIGH       = 1.52;

    // run: 0 basic (data, field sync, tx reset, unchanged relock, bulk
    // delay changes), 1 moved relock, 2 start only (phase sweep)
    int     run_kind;
    longint tx_phase;
    longint run_end;
    int     jump_size;
    longint rx_offset;
    longint start_position;

    initial begin
        if (!$value$plusargs("run=%d", run_kind))     run_kind  = 0;
        if (!$value$plusargs("phase=%d", tx_phase))   tx_phase  = 0;
        if (!$value$plusargs("jump=%d", jump_size))   jump_size = 5;
        run_end   = (run_kind == 0) ? 64'd25_200_000_000 : (run_kind == 1) ? 64'd30_000_000_000 : 64'd1_700_000_000;
        if ($value$plusargs("end=%d", run_end)) run_end = run_end * 1000;
        rx_offset = 64'd3_111;

        // First received symbol five segments before a field sync of
        // parity 1
        start_position = FIELD_SYMBOLS - 5 * SEG_SYMBOLS;
    end

    // ============================================================
    // Clocks and resets
    // ============================================================

    logic clk;
    logic rx_clk;
    logic tx_clk;
    logic core_rst_pin_n;
    logic tx_rst_pin_n;
    logic core_rst_n;
    logic tx_rst_n;
    longint rx_edge0;
    longint tx_last_edge;

    initial begin
        clk = 1'b0;
        forever #(T_CORE / 2) clk = ~clk;
    end

    initial begin
        rx_clk = 1'b0;
        #(rx_offset);
        forever begin
            rx_clk = 1'b1;
            #46459;
            rx_clk = 1'b0;
            #46458;
        end
    end

    initial begin
        tx_clk = 1'b0;
        #1;
        #(rx_offset + tx_phase);
        forever begin
            tx_clk = 1'b1;
            tx_last_edge = $time;
            #46459;
            tx_clk = 1'b0;
            #46458;
        end
    end

    initial begin
        core_rst_pin_n = 1'b0;
        tx_rst_pin_n   = 1'b0;
        #200_000;
        core_rst_pin_n = 1'b1;
        tx_rst_pin_n   = 1'b1;
    end

    ecr_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (core_rst_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    ecr_reset_sync u_tx_reset (
        .clk       (tx_clk),
        .rst_n_in  (tx_rst_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (tx_rst_n)
    );

    // ============================================================
    // Received timing model
    // ============================================================

    // The rx FIFO carries the symbol number n in the sample fields. The
    // symbol captured at edge n is written at edge n + 1, as the receive
    // interface does.
    longint     rx_count;
    logic       rxf_wr_en;
    logic [28:0] rxf_wr_data;
    logic [28:0] rxf_rd_data;
    logic       rxf_rd_en;
    logic       rxf_rd_empty;

    initial begin
        rx_count  = 0;
        rxf_wr_en = 1'b0;
        rxf_wr_data = '0;
    end

    always @(posedge rx_clk) begin
        if (core_rst_pin_n) begin
            if (rx_count == 0) begin
                rx_edge0 = $time;
            end
            rxf_wr_en   <= 1'b1;
            rxf_wr_data <= {1'b1, 20'(rx_count), 8'd0};
            rx_count    = rx_count + 1;
        end
    end

    ecr_async_fifo #(
        .WIDTH      (29),
        .DEPTH_LOG2 (3)
    ) u_rx_fifo (
        .wr_clk          (rx_clk),
        .wr_domain_rst_n (core_rst_pin_n),
        .wr_en           (rxf_wr_en),
        .wr_data         (rxf_wr_data),
        .wr_full         (),
        .wr_level        (),
        .wr_ready        (),
        .rd_clk          (clk),
        .rd_domain_rst_n (core_rst_pin_n),
        .rd_en           (rxf_rd_en),
        .rd_data         (rxf_rd_data),
        .rd_empty        (rxf_rd_empty),
        .rd_level        (),
        .scan_en         (1'b0)
    );

    logic       slot_start;
    logic [2:0] slot_phase;
    logic [9:0] slot_sample_i;
    logic [9:0] slot_sample_q;
    logic [7:0] slot_soft;
    logic       slot_valid;

    ecr_slot_timer u_slot_timer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rxf_rd_data   (rxf_rd_data),
        .rxf_empty     (rxf_rd_empty),
        .rxf_rd_en     (rxf_rd_en),
        .slot_start    (slot_start),
        .slot_phase    (slot_phase),
        .slot_sample_i (slot_sample_i),
        .slot_sample_q (slot_sample_q),
        .slot_soft     (slot_soft),
        .slot_valid    (slot_valid)
    );

    // Receive position of symbol n. A moved relock adds jump_size
    // symbols to every position from jump_symbol on.
    longint jump_symbol;

    initial begin
        jump_symbol = (run_kind == 1) ? 64'd215_000 : 64'h7FFF_FFFF_FFFF;
    end

    function automatic longint rx_position(input longint n);
        longint g;
        g = start_position + n + ((n >= jump_symbol) ? longint'(jump_size) : 0);
        return ((g % FRAME_SYMBOLS) + FRAME_SYMBOLS) % FRAME_SYMBOLS;
    endfunction

    logic       pos_strobe;
    logic       pos_field_lock;
    logic [9:0] pos_sym;
    logic [8:0] pos_seg;
    logic       pos_field;
    logic       pos_field_sync;
    logic       field_locked;
    longint     slot_symbol;
    longint     lock_count;

    assign slot_symbol = longint'({slot_sample_i, slot_sample_q});

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pos_strobe     <= 1'b0;
            pos_field_lock <= 1'b0;
            pos_sym        <= '0;
            pos_seg        <= '0;
            pos_field      <= 1'b0;
            pos_field_sync <= 1'b0;
            field_locked   = 1'b0;
            lock_count     = 0;
        end else begin
            pos_strobe <= (slot_phase == 3'd1);
            if (slot_phase == 3'd1) begin
                longint p;
                longint in_field;
                logic   confirm;
                p        = rx_position(slot_symbol);
                in_field = p % FIELD_SYMBOLS;
                confirm  = (in_field == 641);
                if (confirm) begin
                    field_locked = 1'b1;
                    lock_count   = lock_count + 1;
                end
                pos_sym        <= 10'(in_field % SEG_SYMBOLS);
                pos_seg        <= 9'(in_field / SEG_SYMBOLS);
                pos_field      <= (p >= FIELD_SYMBOLS);
                pos_field_sync <= confirm;
                pos_field_lock <= field_locked;
            end
        end
    end

    // ============================================================
    // Interleaved byte source
    // ============================================================

    function automatic logic [7:0] source_byte(input longint k, input logic field);
        longint h;
        h = (k * 197 + (k >> 7) * 13 + (field ? 71 : 0)) ^ (k >> 3);
        return 8'(h);
    endfunction

    logic        rib_req;
    logic [15:0] rib_index;
    logic        rib_field;
    logic        rib_valid;
    logic [7:0]  rib_byte;
    int          rib_wait;
    logic        rib_busy;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rib_valid <= 1'b0;
            rib_byte  <= '0;
            rib_busy  = 1'b0;
            rib_wait  = 0;
        end else begin
            rib_valid <= 1'b0;
            if (!rib_busy && rib_req && !rib_valid) begin
                rib_busy = 1'b1;
                rib_wait = 6 + ($urandom % 18);
            end else if (rib_busy) begin
                rib_wait = rib_wait - 1;
                if (rib_wait == 0) begin
                    rib_valid <= 1'b1;
                    rib_byte  <= source_byte(longint'(rib_index), rib_field);
                    rib_busy  = 1'b0;
                end
            end
        end
    end

    // ============================================================
    // Units under test
    // ============================================================

    logic       txf_wr_en;
    logic [6:0] txf_wr_data;
    logic [3:0] txf_wr_level;
    logic       txf_wr_ready;
    logic       txf_wr_full;
    logic       txf_rd_en;
    logic [6:0] txf_rd_data;
    logic       txf_rd_empty;
    logic [3:0] txf_rd_level;
    logic       tx_running_tx;
    logic       tx_running;
    logic       ref_wr_en;
    logic [7:0] ref_wr_word;
    logic [9:0] ref_wr_index;
    logic       regen_running;
    logic       regen_aligned;
    logic       retime;
    logic       tx_valid;
    logic [2:0] tx_symbol;
    logic       tx_seg_sync;
    logic       tx_field_sync;
    logic       ref_strobe;
    logic [7:0] ref_word;
    logic [9:0] bulk_delay;

    ecr_regen u_regen (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (1'b0),
        .pos_strobe     (pos_strobe),
        .pos_seg_lock   (1'b1),
        .pos_field_lock (pos_field_lock),
        .pos_sym        (pos_sym),
        .pos_seg        (pos_seg),
        .pos_field      (pos_field),
        .pos_field_sync (pos_field_sync),
        .pos_retimed    (1'b0),
        .txf_wr_en      (txf_wr_en),
        .txf_wr_data    (txf_wr_data),
        .txf_wr_level   (txf_wr_level),
        .txf_wr_ready   (txf_wr_ready),
        .tx_running     (tx_running),
        .rib_req        (rib_req),
        .rib_index      (rib_index),
        .rib_field      (rib_field),
        .rib_valid      (rib_valid),
        .rib_byte       (rib_byte),
        .ref_wr_en      (ref_wr_en),
        .ref_wr_word    (ref_wr_word),
        .ref_wr_index   (ref_wr_index),
        .regen_running  (regen_running),
        .regen_aligned  (regen_aligned),
        .retime         (retime)
    );

    ecr_async_fifo #(
        .WIDTH        (7),
        .DEPTH_LOG2   (3),
        .GATE_STORAGE (1'b1)
    ) u_tx_fifo (
        .wr_clk          (clk),
        .wr_domain_rst_n (core_rst_pin_n),
        .wr_en           (txf_wr_en),
        .wr_data         (txf_wr_data),
        .wr_full         (txf_wr_full),
        .wr_level        (txf_wr_level),
        .wr_ready        (txf_wr_ready),
        .rd_clk          (tx_clk),
        .rd_domain_rst_n (tx_rst_pin_n),
        .rd_en           (txf_rd_en),
        .rd_data         (txf_rd_data),
        .rd_empty        (txf_rd_empty),
        .rd_level        (txf_rd_level),
        .scan_en         (1'b0)
    );

    ecr_tx_if u_tx_if (
        .tx_clk        (tx_clk),
        .rst_n         (tx_rst_n),
        .txf_rd_data   (txf_rd_data),
        .txf_rd_empty  (txf_rd_empty),
        .txf_rd_level  (txf_rd_level),
        .txf_rd_en     (txf_rd_en),
        .tx_valid      (tx_valid),
        .tx_symbol     (tx_symbol),
        .tx_seg_sync   (tx_seg_sync),
        .tx_field_sync (tx_field_sync),
        .tx_running    (tx_running_tx)
    );

    ecr_sync u_tx_running_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (tx_running_tx),
        .q     (tx_running)
    );

    ecr_ref_delay u_ref_delay (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .slot_start    (slot_start),
        .slot_phase    (slot_phase),
        .ref_wr_en     (ref_wr_en),
        .ref_wr_word   (ref_wr_word),
        .ref_wr_index  (ref_wr_index),
        .regen_running (regen_running),
        .stream_break  (1'b0),
        .bulk_delay    (bulk_delay),
        .ref_strobe    (ref_strobe),
        .ref_word      (ref_word)
    );

    // ============================================================
    // Error reporting
    // ============================================================

    int errors;

    initial errors = 0;

    task automatic fail(input string text);
        errors = errors + 1;
        if (errors <= 25) begin
            $display("- error at %0t ps: %s", $time, text);
        end
    endtask

    // ============================================================
    // Reference sequences
    // ============================================================

    logic [510:0] pn511_bits;
    logic [62:0]  pn63_bits;
    logic [23:0]  vsb_mode_bits;

    initial begin
        // a(n+9) from a(n) .. a(n+8), first nine bits 000000010
        for (int n = 0; n < 511; n++) begin
            if (n < 9) begin
                pn511_bits[n] = (n == 7);
            end else begin
                pn511_bits[n] = pn511_bits[n-2] ^ pn511_bits[n-3] ^ pn511_bits[n-5]
                              ^ pn511_bits[n-6] ^ pn511_bits[n-8] ^ pn511_bits[n-9];
            end
        end
        for (int n = 0; n < 63; n++) begin
            if (n < 6) begin
                pn63_bits[n] = (n != 3) && (n != 4);
            end else begin
                pn63_bits[n] = pn63_bits[n-5] ^ pn63_bits[n-6];
            end
        end
        vsb_mode_bits = 24'b0000_1010_0101_1111_0101_1010;
    end

    // ============================================================
    // East pin checks
    // ============================================================

    // Every launched symbol is recorded with its tx edge. At each start
    // the position of the first symbol is taken from the received
    // symbol 44,928 periods earlier; the pins must then agree with that
    // position symbol by symbol.
    logic [2:0] emit_z    [MAX_SYMBOLS];
    longint     emit_time [MAX_SYMBOLS];
    int         emit_count;
    int         starts;
    int         underflows;
    longint     tx_position;
    logic       tx_known;
    logic       tx_valid_last;
    longint     delay_min;
    longint     delay_max;
    longint     delay_first [8];
    int         data_checked;
    int         sync_checked;
    int         field_syncs_checked;
    int         precode_checked;
    logic [2:0] last_data [12];
    longint     last_data_position;
    logic       enc_precode [12];
    logic       enc_s1      [12];
    logic       enc_s2      [12];
    int         enc_seen    [12];

    initial begin
        emit_count          = 0;
        starts              = 0;
        underflows          = 0;
        tx_known            = 1'b0;
        tx_valid_last       = 1'b0;
        delay_min           = 64'h7FFF_FFFF;
        delay_max           = -64'h7FFF_FFFF;
        data_checked        = 0;
        sync_checked        = 0;
        field_syncs_checked = 0;
        precode_checked     = 0;
        last_data_position  = -1;
    end

    function automatic logic binary_level_ok(input logic [2:0] z, input logic bit_value);
        return z == (bit_value ? 3'd6 : 3'd1);
    endfunction

    task automatic check_data(input longint p, input logic [2:0] z);
        longint in_field;
        longint g;
        longint s;
        longint b;
        longint d;
        longint r;
        longint e;
        longint g0;
        longint i;
        longint k;
        logic   field;
        logic [7:0] byte_value;
        logic   x2;
        logic   x1;

        field    = (p >= FIELD_SYMBOLS);
        in_field = p % FIELD_SYMBOLS;
        g        = in_field / SEG_SYMBOLS - 1;
        s        = in_field % SEG_SYMBOLS - 4;
        b        = 69 * g + s / 12;
        d        = b % 4;
        r        = b / 4;
        e        = (s % 12 + 4 * (g % 3)) % 12;
        g0       = (4 * r) / 69;
        i        = ((e - 4 * g0) % 12 + 12) % 12;
        k        = 12 * r + i;
        byte_value = source_byte(k, field);
        x2       = byte_value[7 - 2 * d];
        x1       = byte_value[6 - 2 * d];

        if (z[1] != x1) begin
            fail($sformatf("data bit X1 at field %0d segment %0d symbol %0d", field, in_field / SEG_SYMBOLS, in_field % SEG_SYMBOLS));
        end
        if (enc_seen[e] >= 1 && z[2] != (x2 ^ enc_precode[e])) begin
            fail($sformatf("precoder of encoder %0d at position %0d", e, p));
        end
        if (enc_seen[e] >= 2 && z[0] != enc_s2[e]) begin
            fail($sformatf("convolutional bit of encoder %0d at position %0d", e, p));
        end

        // Learn the state from the first two symbols after a start
        if (enc_seen[e] == 0) begin
            enc_s1[e] = z[0];
        end else if (enc_seen[e] == 1) begin
            logic s1_now;
            s1_now    = enc_s1[e];
            enc_s1[e] = z[0];
            enc_s2[e] = s1_now ^ x1;
        end else begin
            logic s1_now;
            s1_now    = enc_s1[e];
            enc_s1[e] = enc_s2[e];
            enc_s2[e] = s1_now ^ x1;
        end
        enc_precode[e] = z[2];
        enc_seen[e]    = enc_seen[e] + 1;
        data_checked   = data_checked + 1;
    endtask

    task automatic check_symbol(input longint p, input logic [2:0] z, input logic seg_flag, input logic field_flag);
        longint in_field;
        longint seg;
        longint sym;
        logic   parity;

        parity   = (p >= FIELD_SYMBOLS);
        in_field = p % FIELD_SYMBOLS;
        seg      = in_field / SEG_SYMBOLS;
        sym      = in_field % SEG_SYMBOLS;

        if (seg_flag != (sym == 0)) begin
            fail($sformatf("tx_seg_sync at segment %0d symbol %0d", seg, sym));
        end
        if (field_flag != (sym == 0 && seg == 0)) begin
            fail($sformatf("tx_field_sync at segment %0d symbol %0d", seg, sym));
        end

        if (sym < 4) begin
            if (!binary_level_ok(z, sym == 0 || sym == 3)) begin
                fail($sformatf("segment sync symbol %0d is %0d", sym, z));
            end
            sync_checked = sync_checked + 1;
        end else if (seg != 0) begin
            check_data(p, z);
            for (int j = 0; j < 11; j++) begin
                last_data[j] = last_data[j+1];
            end
            last_data[11]      = z;
            last_data_position = p;
        end else begin
            logic expected_bit;
            logic ok;
            ok = 1'b1;
            if (sym <= 514) begin
                expected_bit = pn511_bits[sym - 4];
            end else if (sym <= 703) begin
                expected_bit = pn63_bits[(sym - 515) % 63] ^ (parity && sym >= 578 && sym <= 640);
            end else if (sym <= 727) begin
                expected_bit = vsb_mode_bits[23 - (sym - 704)];
            end else if (sym <= 819) begin
                expected_bit = pn63_bits[(sym - 728) % 63];
            end
            if (sym <= 819) begin
                ok = binary_level_ok(z, expected_bit);
            end else if (last_data_position == (p - sym - 1 + FRAME_SYMBOLS) % FRAME_SYMBOLS) begin
                ok = (z == last_data[sym - 820]);
                precode_checked = precode_checked + 1;
            end
            if (!ok) begin
                fail($sformatf("field sync symbol %0d parity %0d is %0d", sym, parity, z));
            end
            if (sym == 831) begin
                field_syncs_checked = field_syncs_checked + 1;
            end
        end
    endtask

    always @(negedge tx_clk) begin
        if (tx_valid && emit_count < MAX_SYMBOLS) begin
            emit_z[emit_count]    = tx_symbol;
            emit_time[emit_count] = tx_last_edge;
        end

        if (tx_valid && !tx_valid_last) begin
            longint n;
            longint delay;
            longint error;
            longint sym;
            starts = starts + 1;
            n      = (tx_last_edge - rx_edge0 - DELAY_SYMBOLS * T_SYM + T_SYM / 2) / T_SYM;
            sym    = rx_position(n) % SEG_SYMBOLS;
            // The first symbol sent is a segment start; take the received
            // segment start nearest in time
            n      = (sym < SEG_SYMBOLS / 2) ? n - sym : n + (SEG_SYMBOLS - sym);
            tx_position = rx_position(n);
            delay  = tx_last_edge - (rx_edge0 + n * T_SYM);
            error  = delay - DELAY_SYMBOLS * T_SYM;
            if (starts <= 8) delay_first[starts-1] = delay;
            if (error < delay_min) delay_min = error;
            if (error > delay_max) delay_max = error;
            if (error <= -DELAY_EARLY || error > DELAY_LATE) begin
                fail($sformatf("start %0d: delay error %0d ps outside the window", starts, error));
            end
            if (!tx_seg_sync) begin
                fail($sformatf("start %0d not at a segment start (position %0d)", starts, tx_position % SEG_SYMBOLS));
            end
            for (int e = 0; e < 12; e++) begin
                enc_seen[e] = 0;
            end
            last_data_position = -1;
            tx_known = 1'b1;
            $display("- start %0d at %0t ps: delay 44928 T %s %0d ps, segment %0d symbol %0d",
                     starts, tx_last_edge, (error < 0) ? "-" : "+", (error < 0) ? -error : error,
                     (tx_position % FIELD_SYMBOLS) / SEG_SYMBOLS, tx_position % SEG_SYMBOLS);
        end else if (!tx_valid && tx_valid_last) begin
            underflows = underflows + 1;
            tx_known   = 1'b0;
        end

        if (tx_valid && tx_known) begin
            check_symbol(tx_position, tx_symbol, tx_seg_sync, tx_field_sync);
            tx_position = (tx_position + 1) % FRAME_SYMBOLS;
        end

        if (tx_valid) begin
            emit_count = emit_count + 1;
        end
        tx_valid_last = tx_valid;
    end

    // ============================================================
    // Core-side monitors
    // ============================================================

    int retimes;
    int compares_seen;

    initial begin
        retimes       = 0;
        compares_seen = 0;
    end

    always @(posedge clk) begin
        if (core_rst_n) begin
            if (txf_wr_en && txf_wr_full) begin
                fail("tx FIFO written while full");
            end
            if (retime) begin
                retimes = retimes + 1;
                $display("- retime at %0t ps", $time);
            end
            if (u_regen.compare_valid) begin
                int offset;
                compares_seen = compares_seen + 1;
                offset = int'(u_regen.compare_sym) - int'(u_regen.compare_expect);
                $display("- relock comparison at %0t ps: %s paced, symbol offset %0d, segment ok %0d",
                         $time, u_regen.tx_paced ? "tx" : "slot", offset, u_regen.compare_place);
            end
        end
    end

    // Transmit position against the receive position two cycles after
    // every strobe, as the relock comparison samples it, in symbols after
    // the 54-segment shift (8 slot paced, 6 tx paced)
    int lead_min [2];
    int lead_max [2];

    initial begin
        lead_min = '{1000, 1000};
        lead_max = '{-1000, -1000};
    end

    logic [1:0] strobe_wait;

    initial strobe_wait = '0;

    always @(posedge clk) begin
        strobe_wait <= {strobe_wait[0], pos_strobe};
        if (core_rst_n && strobe_wait[1] && u_regen.regen_running && u_regen.settle == 0
            && u_regen.tx_paced == u_regen.tx_paced_last
            && !u_regen.load_req && slot_symbol < jump_symbol) begin
            longint tx_linear;
            longint rx_linear;
            int     lead;
            int     paced;
            tx_linear = (u_regen.tx_field ? FIELD_SYMBOLS : 0) + longint'(u_regen.tx_seg) * SEG_SYMBOLS + longint'(u_regen.tx_sym);
            rx_linear = (pos_field ? FIELD_SYMBOLS : 0) + longint'(pos_seg) * SEG_SYMBOLS + longint'(pos_sym);
            lead  = int'((tx_linear - rx_linear + DELAY_SYMBOLS + 2 * FRAME_SYMBOLS) % FRAME_SYMBOLS);
            paced = u_regen.tx_paced ? 1 : 0;
            if (lead < lead_min[paced]) lead_min[paced] = lead;
            if (lead > lead_max[paced]) lead_max[paced] = lead;
        end
    end

    // ============================================================
    // Reference words
    // ============================================================

    // Words are kept with the slot's symbol number and the bulk delay of
    // the read; the pairing with launched symbols is done at the end.
    localparam int MAX_WORDS = 1 << 19;

    logic [3:0] word_value  [MAX_WORDS];
    longint     word_symbol [MAX_WORDS];
    int         word_bulk   [MAX_WORDS];
    int         word_count;
    int         bulk_now;

    initial begin
        word_count = 0;
        bulk_now   = 0;
        bulk_delay = '0;
    end

    always @(posedge clk) begin
        if (core_rst_n && ref_strobe && word_count < MAX_WORDS) begin
            word_value[word_count]  = ref_word[3:0];
            word_symbol[word_count] = slot_symbol;
            word_bulk[word_count]   = bulk_now;
            word_count = word_count + 1;
            if (ref_word[7:4] != 4'd0) begin
                fail("reference word bits 7:4 not zero");
            end
        end
    end

    // Reference strobe in phase 2 only, once per slot
    int   strobe_slots;
    int   strobes_in_slot;
    logic slot_seen;

    initial begin
        strobe_slots    = 0;
        strobes_in_slot = 0;
        slot_seen       = 1'b0;
    end

    always @(posedge clk) begin
        if (core_rst_n) begin
            if (ref_strobe !== (slot_phase == 3'd2)) begin
                fail($sformatf("ref_strobe %b in slot phase %0d", ref_strobe, slot_phase));
            end
            if (slot_start) begin
                if (slot_seen && strobes_in_slot != 1) begin
                    fail($sformatf("%0d reference strobes in one slot", strobes_in_slot));
                end
                strobe_slots    = strobe_slots + (slot_seen ? 1 : 0);
                strobes_in_slot = 0;
                slot_seen       = 1'b1;
            end
            if (ref_strobe) begin
                strobes_in_slot = strobes_in_slot + 1;
            end
        end
    end

    task automatic set_bulk(input int value);
        @(posedge clk);
        bulk_delay <= 10'(value);
        bulk_now   = (value > 1012) ? 1012 : value;
    endtask

    // Words of one run of consecutive valid reads must follow the
    // launched symbols one for one at a constant offset.
    real d0_min;
    real d0_max;
    int  word_runs;
    int  words_checked;

    task automatic check_words();
        int m;
        d0_min        = 1.0e9;
        d0_max        = -1.0e9;
        word_runs     = 0;
        words_checked = 0;
        m = 0;
        while (m < word_count) begin
            int first;
            int last;
            int best;
            int j0;
            longint aim;
            if (!word_value[m][3]) begin
                m = m + 1;
                continue;
            end
            first = m;
            while (m < word_count && word_value[m][3] && word_bulk[m] == word_bulk[first]) begin
                m = m + 1;
            end
            last = m - 1;

            // The read address follows a bulk delay change two cycles
            // after the testbench records it
            first = first + 2;
            if (last - first < 40) begin
                continue;
            end

            // Launched symbol nearest to the expected time of the first word
            aim  = rx_edge0 + (word_symbol[first] + 1) * T_SYM - (word_bulk[first] + 1) * T_SYM;
            j0   = -1;
            best = -1;
            for (int j = 0; j < emit_count && j < MAX_SYMBOLS; j++) begin
                if (emit_time[j] > aim - 4 * T_SYM && emit_time[j] < aim + 4 * T_SYM) begin
                    int agree;
                    agree = 0;
                    for (int q = 0; q < 32; q++) begin
                        if (j + q < emit_count && emit_z[j + q] == word_value[first + q][2:0]) begin
                            agree = agree + 1;
                        end
                    end
                    if (agree > best) begin
                        best = agree;
                        j0   = j;
                    end
                end
            end
            if (best != 32) begin
                fail($sformatf("reference run at word %0d matches no launched symbols (best %0d of 32)", first, best));
                continue;
            end

            word_runs = word_runs + 1;
            for (int q = first; q <= last; q++) begin
                int  j;
                real d0;
                j = j0 + (q - first);
                if (j >= emit_count) begin
                    break;
                end
                // Allow the tail of a run that a tx reset flushed
                if (emit_z[j] != word_value[q][2:0] || emit_time[j] > rx_edge0 + (word_symbol[q] + 1) * T_SYM) begin
                    if (last - q > 12) begin
                        fail($sformatf("reference word %0d is not the next launched symbol", q));
                    end
                    break;
                end
                d0 = real'(rx_edge0 + (word_symbol[q] + 1) * T_SYM - emit_time[j]) / real'(T_SYM)
                   - real'(word_bulk[q]);
                if (d0 < d0_min) d0_min = d0;
                if (d0 > d0_max) d0_max = d0;
                words_checked = words_checked + 1;
            end
            $display("- reference run from word %0d to %0d, bulk delay %0d, D0 %f", first, last, word_bulk[first], d0_max);
        end
        if (d0_max - d0_min > 0.001) begin
            fail($sformatf("D0 not constant: %f to %f", d0_min, d0_max));
        end
        if (words_checked > 0 && (d0_min < D0_LOW || d0_max >= D0_HIGH)) begin
            fail($sformatf("D0 %f outside its range", d0_min));
        end
    endtask

    // ============================================================
    // Sequence
    // ============================================================

    initial begin
        if (run_kind == 0) begin
            // Bulk delay changes while running, one beyond the range
            #5_000_000_000;
            set_bulk(300);
            #1_000_000_000;
            set_bulk(1023);
            #1_000_000_000;
            set_bulk(0);

            // tx reset alone
            #1_000_000_000;
            tx_rst_pin_n = 1'b0;
            #20_000_000;
            tx_rst_pin_n = 1'b1;
        end
    end

    initial begin
        #(run_end);

        check_words();

        $display("- phase %0d ps, run %0d: %0d starts, %0d underflows, %0d retimes, %0d relock comparisons",
                 tx_phase, run_kind, starts, underflows, retimes, compares_seen);
        $display("- delay error %0d to %0d ps, %0d data, %0d sync, %0d field syncs, %0d precode symbols checked",
                 delay_min, delay_max, data_checked, sync_checked, field_syncs_checked, precode_checked);
        $display("- reference: %0d runs, %0d words, D0 %f to %f, strobe checked in %0d slots",
                 word_runs, words_checked, d0_min, d0_max, strobe_slots);
        $display("- position lead: slot paced %0d to %0d, tx paced %0d to %0d",
                 lead_min[0], lead_max[0], lead_min[1], lead_max[1]);
        if (lead_min[0] != 8 || lead_max[0] != 8 || lead_min[1] < 5 || lead_max[1] > 7) begin
            fail("position lead outside the relock tolerance");
        end

        if (run_kind == 2) begin
            if (starts != 1 || data_checked < 10000 || words_checked < 10000) begin
                fail("too little checked");
            end
        end else if (field_syncs_checked == 0 || data_checked < 100000 || words_checked < 10000) begin
            fail("too little checked");
        end
        if (run_kind == 0) begin
            if (starts != 2 || underflows != 1 || retimes != 0) begin
                fail("expected two starts, one underflow and no retime");
            end
            if (delay_first[0] != delay_first[1]) begin
                fail("delay after the tx reset differs");
            end
            if (compares_seen < 1 || !regen_aligned) begin
                fail("unchanged relock not seen or not aligned");
            end
        end else if (run_kind == 1) begin
            if (starts != 2 || retimes != 1) begin
                fail("expected one retime and a second start");
            end
            if (!regen_aligned) begin
                fail("not aligned after the retime");
            end
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
