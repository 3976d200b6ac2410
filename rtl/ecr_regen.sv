// ============================================================
// ecr_regen.sv  8-VSB regenerator
// ============================================================

module ecr_regen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pos_strobe,
    input  logic        pos_seg_lock,
    input  logic        pos_field_lock,
    input  logic [9:0]  pos_sym,
    input  logic [8:0]  pos_seg,
    input  logic        pos_field,
    input  logic        pos_field_sync,
    input  logic        pos_retimed,

    output logic        txf_wr_en,
    output logic [6:0]  txf_wr_data,
    input  logic [3:0]  txf_wr_level,
    input  logic        txf_wr_ready,
    input  logic        tx_running,

    output logic        rib_req,
    output logic [15:0] rib_index,
    output logic        rib_field,
    input  logic        rib_valid,
    input  logic [7:0]  rib_byte,

    output logic        ref_wr_en,
    output logic [7:0]  ref_wr_word,
    output logic [9:0]  ref_wr_index,

    output logic        regen_running,
    output logic        regen_aligned,
    output logic        retime
);

    // ============================================================
    // Constants
    // ============================================================

    localparam int          ALLOWANCE     = 8;
    localparam logic [3:0]  FILL_TARGET   = 4'd4;
    localparam logic [9:0]  SYM_LAST      = 10'd831;
    localparam logic [8:0]  SEG_LAST      = 9'd312;
    localparam logic [9:0]  CONFIRM_SYM   = 10'd641;
    localparam logic [8:0]  EXPECT_SEG    = 9'd259;
    localparam logic [9:0]  EXPECT_SLOT   = 10'd649;
    localparam logic [9:0]  EXPECT_TX     = 10'd647;
    localparam logic [3:0]  SETTLE_SLOTS  = 4'd15;

    // ============================================================
    // Position and symbol type
    // ============================================================

    logic [9:0] tx_sym;
    logic [8:0] tx_seg;
    logic       tx_field;
    logic       s1_pending;
    logic       s1_done;
    logic       retime_pending;
    logic       is_data;
    logic       seg_start;
    logic       field_start;
    logic       segment_end;

    assign is_data     = (tx_seg != 9'd0) && (tx_sym >= 10'd4);
    assign seg_start   = (tx_sym == 10'd0);
    assign field_start = seg_start && (tx_seg == 9'd0);
    assign segment_end = (tx_sym == SYM_LAST);

    // ============================================================
    // Load arithmetic
    // ============================================================

    logic        loaded;
    logic        load_req;
    logic        load_start;
    logic        first_lock;
    logic        load_busy;
    logic        load_done;
    logic [9:0]  load_sym;
    logic [8:0]  load_seg;
    logic        load_field;
    logic [3:0]  init_encoder;
    logic [1:0]  init_dibit;
    logic [15:0] init_index;
    logic        init_field;
    logic        init_skip;

    // The position bus gives the input timing only while the receive
    // side is locked, so a requested load waits for field lock.
    assign first_lock    = pos_field_sync && pos_field_lock && !loaded;
    assign load_start    = pos_strobe && !load_busy
                        && (first_lock || (loaded && load_req && pos_seg_lock && pos_field_lock));
    assign regen_running = loaded && !load_busy;

    ecr_regen_load #(
        .ALLOWANCE (ALLOWANCE)
    ) u_load (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (load_start),
        .pos_sym      (pos_sym),
        .pos_seg      (pos_seg),
        .pos_field    (pos_field),
        .busy         (load_busy),
        .done         (load_done),
        .load_sym     (load_sym),
        .load_seg     (load_seg),
        .load_field   (load_field),
        .init_encoder (init_encoder),
        .init_dibit   (init_dibit),
        .init_index   (init_index),
        .init_field   (init_field),
        .init_skip    (init_skip)
    );

    // ============================================================
    // Pacing
    // ============================================================

    logic       writing;
    logic       tx_paced;
    logic [4:0] tick_pipe;
    logic       tick;
    logic [3:0] debt;
    logic       step_last;
    logic       step_open;
    logic       step_due;
    logic       symbol_ready;
    logic       data_ready;
    logic       step;

    assign tx_paced     = writing && tx_running;
    assign tick         = tick_pipe[4];
    assign step_open    = regen_running && !load_start && !step_last;
    assign step_due     = tx_paced ? (txf_wr_level < FILL_TARGET) : (tick || debt != 4'd0);
    assign symbol_ready = !is_data || data_ready;
    assign step         = step_open && step_due && symbol_ready;

    // Slot-paced steps fall 5 cycles after the strobe cycle, which
    // centers the start of the tx side in its tx_clk period. Strobes
    // during the load arithmetic are kept, since their steps come later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_pipe <= '0;
            debt      <= '0;
            step_last <= 1'b0;
        end else begin
            step_last <= step;
            if (load_start) begin
                tick_pipe <= '0;
                debt      <= '0;
            end else begin
                tick_pipe <= {tick_pipe[3:0], pos_strobe && (loaded || load_busy) && !tx_paced};
                if (tx_paced) begin
                    debt <= '0;
                end else if (tick && !step && debt != 4'hF) begin
                    debt <= debt + 4'd1;
                end else if (!tick && step) begin
                    debt <= debt - 4'd1;
                end
            end
        end
    end

    // ============================================================
    // Symbol generation
    // ============================================================

    logic [2:0] data_z;
    logic [2:0] sync_z;
    logic [2:0] symbol_z;
    logic       init_now;

    assign init_now = step && seg_start && s1_pending;
    assign symbol_z = is_data ? data_z : sync_z;

    ecr_regen_trellis u_trellis (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .halt         (load_start),
        .init         (init_now),
        .init_encoder (init_encoder),
        .init_dibit   (init_dibit),
        .init_index   (init_index),
        .init_field   (init_field),
        .init_skip    (init_skip),
        .data_step    (step && is_data),
        .segment_end  (segment_end),
        .data_ready   (data_ready),
        .data_z       (data_z),
        .rib_req      (rib_req),
        .rib_index    (rib_index),
        .rib_field    (rib_field),
        .rib_valid    (rib_valid),
        .rib_byte     (rib_byte)
    );

    ecr_regen_sync u_sync (
        .clk           (clk),
        .rst_n         (rst_n),
        .step          (step),
        .sym           (tx_sym),
        .field_segment (tx_seg == 9'd0),
        .parity        (tx_field),
        .data_step     (step && is_data),
        .data_z        (data_z),
        .sync_z        (sync_z)
    );

    // ============================================================
    // Position counters and load requests
    // ============================================================

    logic tx_running_last;
    logic wr_ready_last;
    logic write_start;
    logic write_stop;
    logic write_now;

    assign write_start = !writing && seg_start && s1_done && txf_wr_ready && !tx_running
                      && !retime_pending && !load_req;
    assign write_stop  = field_start && retime_pending;
    assign write_now   = (writing || write_start) && !write_stop && txf_wr_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_sym          <= '0;
            tx_seg          <= '0;
            tx_field        <= 1'b0;
            loaded          <= 1'b0;
            load_req        <= 1'b0;
            s1_pending      <= 1'b0;
            s1_done         <= 1'b0;
            writing         <= 1'b0;
            tx_running_last <= 1'b0;
            wr_ready_last   <= 1'b0;
            retime          <= 1'b0;
        end else begin
            tx_running_last <= tx_running;
            wr_ready_last   <= txf_wr_ready;
            retime          <= 1'b0;

            if (load_done) begin
                tx_sym     <= load_sym;
                tx_seg     <= load_seg;
                tx_field   <= load_field;
                loaded     <= 1'b1;
                s1_pending <= 1'b1;
                s1_done    <= 1'b0;
            end else if (step) begin
                tx_sym <= segment_end ? 10'd0 : tx_sym + 10'd1;
                if (segment_end) begin
                    tx_seg   <= (tx_seg == SEG_LAST) ? 9'd0 : tx_seg + 9'd1;
                    tx_field <= (tx_seg == SEG_LAST) ? ~tx_field : tx_field;
                end
                if (init_now) begin
                    s1_pending <= 1'b0;
                    s1_done    <= 1'b1;
                end
            end

            if (load_start || !txf_wr_ready) begin
                writing <= 1'b0;
            end else if (step) begin
                writing <= write_now;
            end

            if (load_start) begin
                load_req <= 1'b0;
            end else if (loaded && (tx_running_last && !tx_running)) begin
                load_req <= 1'b1;
            end else if (loaded && (!wr_ready_last && txf_wr_ready)) begin
                load_req <= 1'b1;
            end else if (step && write_stop) begin
                load_req <= 1'b1;
                retime   <= 1'b1;
            end
        end
    end

    // ============================================================
    // Relock comparison
    // ============================================================

    logic       compare_strobe;
    logic [1:0] compare_wait;
    logic       compare_now;
    logic       compare_valid;
    logic [9:0] compare_sym;
    logic [9:0] compare_expect;
    logic       compare_place;
    logic       tx_paced_last;
    logic [3:0] settle;

    assign compare_strobe = pos_strobe && pos_field_sync && pos_field_lock && regen_running
                         && !load_start && !load_req
                         && pos_sym == CONFIRM_SYM && pos_seg == 9'd0;
    assign compare_now    = compare_wait[1] && regen_running && !load_req
                         && settle == 4'd0 && tx_paced == tx_paced_last;

    // The position is sampled two cycles after the strobe. Paced by the
    // tx side, it then steps at the same tx phase at which the start
    // rounds the delay, so the sampled lead is one value at every phase.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_wait <= '0;
        end else begin
            compare_wait <= {compare_wait[0], compare_strobe};
        end
    end

    // Right after the tx side starts, the fill and with it the position
    // still move by up to two symbols, so a comparison then is skipped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_paced_last <= 1'b0;
            settle        <= '0;
        end else begin
            tx_paced_last <= tx_paced;
            if (tx_paced != tx_paced_last) begin
                settle <= SETTLE_SLOTS;
            end else if (pos_strobe && settle != 4'd0) begin
                settle <= settle - 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid  <= 1'b0;
            compare_sym    <= '0;
            compare_expect <= '0;
            compare_place  <= 1'b0;
        end else begin
            compare_valid <= compare_now;
            if (compare_now) begin
                compare_sym    <= tx_sym;
                compare_expect <= tx_paced ? EXPECT_TX : EXPECT_SLOT;
                compare_place  <= (tx_seg == EXPECT_SEG) && (tx_field != pos_field);
            end
        end
    end

    logic compare_match;

    assign compare_match = compare_place
                        && (compare_sym + 10'd1 >= compare_expect)
                        && (compare_sym <= compare_expect + 10'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            regen_aligned  <= 1'b0;
            retime_pending <= 1'b0;
        end else if (load_done) begin
            regen_aligned  <= 1'b1;
            retime_pending <= 1'b0;
        end else if (compare_valid && !load_busy) begin
            regen_aligned <= compare_match;
            if (!compare_match) begin
                retime_pending <= 1'b1;
            end
        end else if (step && write_stop) begin
            retime_pending <= 1'b0;
        end
    end

    // ============================================================
    // Outputs
    // ============================================================

    logic [9:0] step_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txf_wr_en    <= 1'b0;
            txf_wr_data  <= '0;
            ref_wr_en    <= 1'b0;
            ref_wr_word  <= '0;
            ref_wr_index <= '0;
            step_count   <= '0;
        end else begin
            txf_wr_en <= step && write_now;
            ref_wr_en <= step;
            if (step) begin
                txf_wr_data  <= {write_start, 1'b1, field_start, seg_start, symbol_z};
                ref_wr_word  <= {4'd0, write_now, symbol_z};
                ref_wr_index <= step_count;
                step_count   <= step_count + 10'd1;
            end
        end
    end

endmodule
