// ============================================================
// ecr_rs_dec.sv  RS(207,187) decoder with codeword buffer
// ============================================================

module ecr_rs_dec (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        seg_lock,

    input  logic        cwb_valid,
    input  logic [8:0]  cwb_packet,
    input  logic [7:0]  cwb_pos,
    input  logic [7:0]  cwb_byte,
    input  logic        cwb_good,
    input  logic        cwb_field,

    input  logic        cwr_req,
    input  logic [7:0]  cwr_addr,
    output logic        cwr_ack,
    output logic        cwr_rvalid,
    output logic [31:0] cwr_rdata,
    input  logic        cwr_release,
    input  logic [1:0]  cwr_release_slot,

    output logic [3:0]  cw_ready,
    output logic [35:0] cw_packet,
    output logic [3:0]  cw_field,

    output logic        rs_done,
    output logic [3:0]  rs_corrected,
    output logic        rs_failed
);

    localparam logic [7:0] LAST_POS = 8'd206;

    // ------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------

    logic       in_valid;
    logic [8:0] in_packet;
    logic [7:0] in_pos;
    logic [7:0] in_byte;
    logic       in_good;
    logic       in_field;
    logic [1:0] in_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= cwb_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cwb_valid) begin
            in_packet <= cwb_packet;
            in_pos    <= cwb_pos;
            in_byte   <= cwb_byte;
            in_good   <= cwb_good;
            in_field  <= cwb_field;
        end
    end

    assign in_slot = in_packet[1:0];

    // ------------------------------------------------------------
    // Packet checks
    // ------------------------------------------------------------

    logic       track_ok;
    logic [7:0] track_pos;
    logic [8:0] track_packet;
    logic       track_field;
    logic       in_first;
    logic       in_last;
    logic       in_sequence;
    logic       in_ok;
    logic       decode_start;
    logic       packet_drop;
    logic       engine_idle;

    assign in_first     = (in_pos == 8'd0);
    assign in_last      = (in_pos == LAST_POS);
    assign in_sequence  = in_first
                        | (track_ok
                           & (in_pos == track_pos)
                           & (in_packet == track_packet)
                           & (in_field == track_field));
    assign in_ok        = in_sequence & in_good & seg_lock;
    assign decode_start = in_valid & in_last & in_ok & engine_idle;
    assign packet_drop  = in_valid & in_last & ~decode_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_ok     <= 1'b0;
            track_pos    <= 8'd0;
            track_packet <= 9'd0;
            track_field  <= 1'b0;
        end else if (in_valid) begin
            track_ok     <= in_ok;
            track_pos    <= in_pos + 8'd1;
            track_packet <= in_packet;
            track_field  <= in_field;
        end
    end

    // ------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------

    typedef enum logic [2:0] {
        S_IDLE,
        S_INIT,
        S_STEP,
        S_CHIEN,
        S_ALIGN,
        S_FIX,
        S_FINISH
    } state_t;

    typedef enum logic [1:0] {
        F_READ,
        F_WAIT,
        F_WRITE
    } fix_state_t;

    state_t     state;
    fix_state_t fix_state;
    logic [4:0] step;
    logic [1:0] phase;
    logic [1:0] decode_slot;
    logic       decode_pass;
    logic       abort;

    logic        front_active;
    logic [7:0]  front_pos;
    logic        eval_valid;
    logic [7:0]  eval_pos;
    logic [3:0]  root_count;
    logic [3:0]  list_left;
    logic [1:0]  fix_wait;
    logic [7:0]  fix_byte;

    logic [4:0]  degree;
    logic        eval_root;
    logic [7:0]  eval_odd;
    logic [7:0]  eval_omega;
    logic        forney_busy;
    logic        forney_pending;
    logic [7:0]  head_pos;
    logic [7:0]  head_value;
    logic [7:0]  hold_head;

    logic        grant_fix;
    logic [31:0] ram_rdata;

    assign engine_idle = (state == S_IDLE);
    assign abort       = ~engine_idle & ~seg_lock;

    // Step controls, registered from the next step and phase so that
    // the group selects reach the multipliers straight from flops
    logic       locator_init;
    logic [2:0] update_group;
    logic [2:0] partial_group;
    logic       partial_first;
    logic       partial_last;
    logic [4:0] iteration;
    logic       window_shift;
    logic       window_clear;
    logic       omega_store;
    logic       in_step_next;
    logic [4:0] step_next;
    logic [1:0] phase_next;
    logic       bm_next;

    assign in_step_next = ~abort
                        & ((state == S_INIT)
                           | ((state == S_STEP) & ~((phase == 2'd3) & (step == 5'd30))));
    assign phase_next   = (state == S_STEP) ? phase + 2'd1 : 2'd0;
    assign step_next    = (state != S_STEP) ? 5'd0
                        : (phase == 2'd3)   ? step + 5'd1
                        :                     step;
    assign bm_next      = in_step_next & (step_next != 5'd20);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locator_init  <= 1'b0;
            update_group  <= 3'b000;
            partial_group <= 3'b000;
            partial_first <= 1'b0;
            partial_last  <= 1'b0;
            iteration     <= 5'd0;
            window_shift  <= 1'b0;
            window_clear  <= 1'b0;
            omega_store   <= 1'b0;
        end else begin
            locator_init <= decode_start;
            iteration    <= step_next - 5'd1;

            // Updates run groups 2, 1, 0 in phases 0 to 2
            if (in_step_next && step_next != 5'd0 && step_next <= 5'd20) begin
                case (phase_next)
                    2'd0:    update_group <= 3'b100;
                    2'd1:    update_group <= 3'b010;
                    2'd2:    update_group <= 3'b001;
                    default: update_group <= 3'b000;
                endcase
            end else begin
                update_group <= 3'b000;
            end

            // Each group's discrepancy term follows its update by a phase
            if (bm_next) begin
                case (phase_next)
                    2'd1:    partial_group <= 3'b100;
                    2'd2:    partial_group <= 3'b010;
                    2'd3:    partial_group <= 3'b001;
                    default: partial_group <= 3'b000;
                endcase
            end else begin
                partial_group <= 3'b000;
            end

            partial_first <= (phase_next == 2'd1);
            partial_last  <= bm_next & (phase_next == 2'd3);
            window_shift  <= bm_next & (phase_next == 2'd0);
            window_clear  <= decode_start | (in_step_next & (phase_next == 2'd0) & (step_next == 5'd20));
            omega_store   <= in_step_next & (phase_next == 2'd3) & (step_next >= 5'd21);
        end
    end

    // Chien pipeline controls
    logic chien_stall;
    logic chien_step;
    logic root_accept;
    logic chien_end;

    assign chien_stall = eval_valid & eval_root & forney_busy;
    assign chien_step  = (state == S_CHIEN) & front_active & ~chien_stall;
    assign root_accept = (state == S_CHIEN) & eval_valid & eval_root & ~forney_busy;
    assign chien_end   = (state == S_CHIEN) & ~front_active & ~eval_valid & ~forney_pending;

    // Correction controls
    logic fix_read;
    logic fix_write;
    logic fix_request;
    logic list_shift;

    assign fix_read    = (state == S_FIX) & (fix_state == F_READ);
    assign fix_write   = (state == S_FIX) & (fix_state == F_WRITE);
    assign fix_request = fix_read | fix_write;
    assign list_shift  = (state == S_ALIGN) | (fix_write & grant_fix);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= S_IDLE;
            fix_state    <= F_READ;
            step         <= 5'd0;
            phase        <= 2'd0;
            decode_slot  <= 2'd0;
            decode_pass  <= 1'b0;
            front_active <= 1'b0;
            front_pos    <= 8'd0;
            eval_valid   <= 1'b0;
            eval_pos     <= 8'd0;
            root_count   <= 4'd0;
            list_left    <= 4'd0;
            fix_wait     <= 2'd0;
        end else if (abort) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_IDLE: begin
                    if (decode_start) begin
                        state       <= S_INIT;
                        decode_slot <= in_slot;
                    end
                end

                S_INIT: begin
                    state <= S_STEP;
                    step  <= 5'd0;
                    phase <= 2'd0;
                end

                S_STEP: begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd3) begin
                        step <= step + 5'd1;
                        if (step == 5'd30) begin
                            if (degree > 5'd10) begin
                                state       <= S_FINISH;
                                decode_pass <= 1'b0;
                                root_count  <= 4'd0;
                            end else begin
                                state        <= S_CHIEN;
                                front_active <= 1'b1;
                                front_pos    <= LAST_POS;
                                eval_valid   <= 1'b0;
                                root_count   <= 4'd0;
                            end
                        end
                    end
                end

                S_CHIEN: begin
                    if (!chien_stall) begin
                        eval_valid <= front_active;
                        eval_pos   <= front_pos;
                        if (front_active) begin
                            front_pos <= front_pos - 8'd1;
                            if (front_pos == 8'd0) begin
                                front_active <= 1'b0;
                            end
                        end
                    end
                    if (root_accept) begin
                        root_count <= root_count + 4'd1;
                    end
                    if (chien_end) begin
                        decode_pass <= ({1'b0, root_count} == degree);
                        list_left   <= 4'd10 - root_count;
                        fix_state   <= F_READ;
                        if (({1'b0, root_count} != degree) || (root_count == 4'd0)) begin
                            state <= S_FINISH;
                        end else if (root_count == 4'd10) begin
                            state     <= S_FIX;
                            list_left <= root_count;
                        end else begin
                            state <= S_ALIGN;
                        end
                    end
                end

                S_ALIGN: begin
                    list_left <= list_left - 4'd1;
                    if (list_left == 4'd1) begin
                        state     <= S_FIX;
                        list_left <= root_count;
                    end
                end

                S_FIX: begin
                    case (fix_state)
                        F_READ: begin
                            if (grant_fix) begin
                                fix_state <= F_WAIT;
                                fix_wait  <= 2'd0;
                            end
                        end
                        F_WAIT: begin
                            fix_wait <= fix_wait + 2'd1;
                            if (fix_wait == 2'd2) begin
                                fix_state <= F_WRITE;
                            end
                        end
                        default: begin
                            if (grant_fix) begin
                                fix_state <= F_READ;
                                list_left <= list_left - 4'd1;
                                if (list_left == 4'd1) begin
                                    state <= S_FINISH;
                                end
                            end
                        end
                    endcase
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Read data of a correction returns in the third cycle after its grant
    always_ff @(posedge clk) begin
        if (fix_state == F_WAIT && fix_wait == 2'd2) begin
            fix_byte <= ram_rdata[8 * head_pos[1:0] +: 8] ^ head_value;
        end
    end

    // ------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------

    ecr_rs_syndrome u_syndrome (
        .clk         (clk),
        .scan_en     (scan_en),
        .seg_lock    (seg_lock),
        .byte_valid  (in_valid),
        .byte_first  (in_first),
        .byte_data   (in_byte),
        .hold_load   (decode_start),
        .hold_rotate (window_shift),
        .hold_head   (hold_head)
    );

    ecr_rs_locator u_locator (
        .clk           (clk),
        .scan_en       (scan_en),
        .seg_lock      (seg_lock),
        .init          (locator_init),
        .update_group  (update_group),
        .iteration     (iteration),
        .partial_group (partial_group),
        .partial_first (partial_first),
        .partial_last  (partial_last),
        .window_shift  (window_shift),
        .window_clear  (window_clear),
        .syndrome_in   (hold_head),
        .omega_store   (omega_store),
        .chien_step    (chien_step),
        .degree        (degree),
        .eval_root     (eval_root),
        .eval_odd      (eval_odd),
        .eval_omega    (eval_omega)
    );

    ecr_rs_forney u_forney (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .seg_lock   (seg_lock),
        .accept     (root_accept),
        .root_odd   (eval_odd),
        .root_omega (eval_omega),
        .root_pos   (eval_pos),
        .busy       (forney_busy),
        .pending    (forney_pending),
        .list_shift (list_shift),
        .head_pos   (head_pos),
        .head_value (head_value)
    );

    // ------------------------------------------------------------
    // Buffer port
    // ------------------------------------------------------------

    logic        grant_byte;
    logic        grant_tx;
    logic        fix_waited;
    logic        ram_en;
    logic        ram_we;
    logic [3:0]  ram_wmask;
    logic [7:0]  ram_addr;
    logic [31:0] ram_wdata;
    logic [1:0]  tx_pipe;

    // Incoming bytes always win. A correction refused once goes before
    // a waiting transmit read, so neither can starve the other.
    assign grant_byte = in_valid;
    assign grant_fix  = ~in_valid & fix_request & (fix_waited | ~cwr_req);
    assign grant_tx   = ~in_valid & cwr_req & ~(fix_request & fix_waited);
    assign cwr_ack    = grant_tx;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fix_waited <= 1'b0;
            ram_en     <= 1'b0;
            tx_pipe    <= 2'b00;
            cwr_rvalid <= 1'b0;
        end else begin
            fix_waited <= fix_request & ~grant_fix;
            ram_en     <= grant_byte | grant_fix | grant_tx;
            tx_pipe    <= {tx_pipe[0], grant_tx};
            cwr_rvalid <= tx_pipe[1];
        end
    end

    always_ff @(posedge clk) begin
        if (grant_byte) begin
            ram_we    <= 1'b1;
            ram_addr  <= {in_slot, in_pos[7:2]};
            ram_wmask <= 4'b0001 << in_pos[1:0];
        end else if (grant_fix) begin
            ram_we    <= fix_write;
            ram_addr  <= {decode_slot, head_pos[7:2]};
            ram_wmask <= 4'b0001 << head_pos[1:0];
        end else if (grant_tx) begin
            ram_we    <= 1'b0;
            ram_addr  <= cwr_addr;
        end
    end

    // Write data
    logic wdata_clock;

    ecr_clock_gate u_wdata_gate (
        .clk         (clk),
        .enable      (grant_byte || grant_fix),
        .test_enable (scan_en),
        .gclk        (wdata_clock)
    );

    always_ff @(posedge wdata_clock) begin
        if (grant_byte) begin
            ram_wdata <= {4{in_byte}};
        end else begin
            ram_wdata <= {4{fix_byte}};
        end
    end

    ecr_sram_32x256 u_cw_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_en),
        .we      (ram_we),
        .wmask   (ram_wmask),
        .addr    (ram_addr),
        .wdata   (ram_wdata),
        .rdata   (ram_rdata)
    );

    assign cwr_rdata = ram_rdata;

    // ------------------------------------------------------------
    // Slot status and packet report
    // ------------------------------------------------------------

    logic finish;

    assign finish = (state == S_FINISH) & seg_lock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cw_ready <= 4'b0000;
        end else begin
            // Slots are written with constant indices: a part-select
            // with a variable base on the left was not read alike by
            // every tool.
            for (int slot = 0; slot < 4; slot++) begin
                if (finish && decode_slot == 2'(slot)) begin
                    cw_ready[slot] <= 1'b1;
                end
                if (in_valid && in_slot == 2'(slot)) begin
                    cw_ready[slot] <= 1'b0;
                end
                if (cwr_release && cwr_release_slot == 2'(slot)) begin
                    cw_ready[slot] <= 1'b0;
                end
            end
        end
    end

    // Packet and field by slot
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic       slot_clock;
        logic [8:0] slot_packet;
        logic       slot_field;

        ecr_clock_gate u_packet_gate (
            .clk         (clk),
            .enable      (in_valid && (in_slot == 2'(slot))),
            .test_enable (scan_en),
            .gclk        (slot_clock)
        );

        always_ff @(posedge slot_clock or negedge rst_n) begin
            if (!rst_n) begin
                slot_packet <= '0;
                slot_field  <= 1'b0;
            end else begin
                slot_packet <= in_packet;
                slot_field  <= in_field;
            end
        end

        assign cw_packet[9 * slot +: 9] = slot_packet;
        assign cw_field[slot]           = slot_field;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rs_done      <= 1'b0;
            rs_corrected <= 4'd0;
            rs_failed    <= 1'b0;
        end else begin
            rs_done <= finish | packet_drop | abort;
            if (finish) begin
                rs_corrected <= decode_pass ? root_count : 4'd0;
                rs_failed    <= ~decode_pass;
            end else if (packet_drop || abort) begin
                rs_corrected <= 4'd0;
                rs_failed    <= 1'b0;
            end
        end
    end

endmodule
