// ============================================================
// ecr_regen_pacing_tb.sv  Slot-paced steps after withheld bytes
// ============================================================

`timescale 1ps / 1ps

module ecr_regen_pacing_tb;

    localparam longint T_CORE        = 64'd12500;
    localparam int     SLOT_CYCLES   = 7;
    localparam longint FIELD_SYMBOLS = 64'd260416;
    localparam longint FRAME_SYMBOLS = 64'd520832;
    localparam int     SEG_SYMBOLS   = 832;
    localparam int     SETTLE_SLOTS  = 3000;
    localparam int     GAP_SLOTS     = 1500;
    localparam int     TIMEOUT_SLOTS = 1000;
    localparam int     REFILL_SLOTS  = 60;
    localparam int     REPAY_SLOTS   = 8;

    // Debt at which each withheld byte is released
    localparam int     WITHHOLDS     = 3;
    localparam int     TARGETS [WITHHOLDS] = '{2, 3, 5};

    // ============================================================
    // Clock, reset and slot strobe
    // ============================================================

    logic clk;
    logic rst_n;

    initial begin
        clk = 1'b0;
        forever #(T_CORE / 2) clk = ~clk;
    end

    initial begin
        rst_n = 1'b0;
        #100_000;
        @(negedge clk);
        rst_n = 1'b1;
    end

    // One strobe every seven cycles with the receive position of the
    // slot. The first symbol lies at the start of a field of parity 1,
    // so field lock comes at symbol 641 of that segment.
    int         phase;
    longint     symbol;
    logic       field_locked;
    logic       pos_strobe;
    logic       pos_field_lock;
    logic [9:0] pos_sym;
    logic [8:0] pos_seg;
    logic       pos_field;
    logic       pos_field_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          = 0;
            symbol         = FIELD_SYMBOLS;
            field_locked   = 1'b0;
            pos_strobe     <= 1'b0;
            pos_field_lock <= 1'b0;
            pos_sym        <= '0;
            pos_seg        <= '0;
            pos_field      <= 1'b0;
            pos_field_sync <= 1'b0;
        end else begin
            pos_strobe <= (phase == 1);
            if (phase == 1) begin
                longint in_field;
                in_field = symbol % FIELD_SYMBOLS;
                if (in_field == 641) begin
                    field_locked = 1'b1;
                end
                pos_sym        <= 10'(in_field % SEG_SYMBOLS);
                pos_seg        <= 9'(in_field / SEG_SYMBOLS);
                pos_field      <= (symbol >= FIELD_SYMBOLS);
                pos_field_sync <= (in_field == 641);
                pos_field_lock <= field_locked;
                symbol = (symbol + 1) % FRAME_SYMBOLS;
            end
            phase = (phase + 1) % SLOT_CYCLES;
        end
    end

    // ============================================================
    // Regenerator with the tx side held in reset
    // ============================================================

    logic        txf_wr_en;
    logic [6:0]  txf_wr_data;
    logic        rib_req;
    logic [15:0] rib_index;
    logic        rib_field;
    logic        rib_valid;
    logic [7:0]  rib_byte;
    logic        ref_wr_en;
    logic [7:0]  ref_wr_word;
    logic [9:0]  ref_wr_index;
    logic        regen_running;
    logic        regen_aligned;
    logic        retime;

    ecr_regen u_regen (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .txf_wr_level   (4'd0),
        .txf_wr_ready   (1'b0),
        .tx_running     (1'b0),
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

    // ============================================================
    // Steps against slots
    // ============================================================

    // The load slot makes no step and every later slot makes one, 5
    // cycles after its strobe. At a strobe the steps of all earlier
    // slots are therefore made, unless a byte was missing.
    logic loaded;
    int   slots;
    int   steps;
    int   lag;
    int   lag_peak;
    logic step_last;

    initial begin
        loaded    = 1'b0;
        slots     = 0;
        steps     = 0;
        lag       = 0;
        lag_peak  = 0;
        step_last = 1'b0;
    end

    int errors;

    initial errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR regen pacing at slot %0d: %s", slots, text);
        end
    endtask

    // ============================================================
    // Byte source
    // ============================================================

    // Bytes are answered 6 to 23 cycles after the request. A withheld
    // request is answered only once the steps lag the slots by the
    // target, so the debt reaches exactly that value. The queue is then
    // empty at a row of twelve bytes, so the bytes after it are answered
    // at once for a while; at the usual pace they would hold the steps
    // back further.
    int   wait_cycles;
    logic busy;
    int   withheld;
    logic withholding;
    int   withhold_start;
    int   release_slot;
    int   peaks [WITHHOLDS];

    initial begin
        withheld     = 0;
        withholding  = 1'b0;
        release_slot = -100;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rib_valid   <= 1'b0;
            rib_byte    <= '0;
            busy        = 1'b0;
            wait_cycles = 0;
        end else begin
            rib_valid <= 1'b0;
            if (!busy && rib_req && !rib_valid) begin
                busy        = 1'b1;
                wait_cycles = (slots < release_slot + REFILL_SLOTS) ? 1 : 6 + $urandom_range(0, 17);
                if (!withholding && withheld < WITHHOLDS
                    && slots >= SETTLE_SLOTS + withheld * GAP_SLOTS) begin
                    withholding    = 1'b1;
                    withhold_start = slots;
                end
            end else if (busy) begin
                if (withholding) begin
                    if (lag >= TARGETS[withheld]) begin
                        peaks[withheld] = lag;
                        withholding     = 1'b0;
                        withheld++;
                        release_slot    = slots;
                        wait_cycles     = 1;
                    end else if (slots - withhold_start > TIMEOUT_SLOTS) begin
                        fail($sformatf("withheld byte %0d never stalled the steps", withheld + 1));
                        withholding = 1'b0;
                        withheld    = WITHHOLDS;
                        wait_cycles = 1;
                    end
                end
                if (!withholding) begin
                    wait_cycles--;
                    if (wait_cycles == 0) begin
                        rib_valid <= 1'b1;
                        rib_byte  <= 8'(rib_index * 16'd197 + (rib_field ? 16'd71 : 16'd0));
                        busy      = 1'b0;
                    end
                end
            end
        end
    end

    // ============================================================
    // Monitor
    // ============================================================

    always @(posedge clk) begin
        if (rst_n) begin
            if (ref_wr_en && step_last) begin
                fail("steps in two cycles in a row");
            end
            if (ref_wr_en && loaded) begin
                steps++;
            end
            step_last = ref_wr_en;

            if (retime) begin
                fail("re-time with the position unchanged");
            end

            if (pos_strobe && loaded) begin
                lag = slots - steps;
                if (lag > lag_peak) begin
                    lag_peak = lag;
                end
                if (lag < 0) begin
                    fail($sformatf("steps ahead of the slots by %0d", -lag));
                end else if (lag > 0 && !withholding && slots > release_slot + REPAY_SLOTS) begin
                    fail($sformatf("steps behind the slots by %0d", lag));
                end
                slots++;
            end

            if (pos_strobe && pos_field_sync && pos_field_lock && !loaded) begin
                loaded = 1'b1;
                $display("- load at %0t ps", $time);
            end
        end
    end

    // ============================================================
    // End
    // ============================================================

    initial begin
        wait (withheld == WITHHOLDS && slots > release_slot + GAP_SLOTS);
        for (int i = 0; i < WITHHOLDS; i++) begin
            $display("- withheld byte %0d: steps lagged the slots by %0d", i + 1, peaks[i]);
            if (peaks[i] != TARGETS[i]) begin
                fail($sformatf("withheld byte %0d: lag %0d, expected %0d", i + 1, peaks[i], TARGETS[i]));
            end
        end
        $display("- %0d slots, %0d steps after the load, lag at most %0d, aligned %0d",
                 slots, steps, lag_peak, regen_aligned);
        if (!regen_aligned) begin
            fail("regen_aligned cleared");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(64'd20000 * SLOT_CYCLES * T_CORE);
        $display("FAIL: timeout at slot %0d", slots);
        $finish;
    end

endmodule
