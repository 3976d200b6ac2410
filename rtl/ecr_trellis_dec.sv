// ============================================================
// ecr_trellis_dec.sv  Twelve interleaved 8-state trellis decoders
// ============================================================

module ecr_trellis_dec (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pos_strobe,
    input  logic [7:0]  pos_soft,
    input  logic        pos_erasure,
    input  logic        pos_seg_lock,
    input  logic        pos_field_lock,
    input  logic [9:0]  pos_sym,
    input  logic [8:0]  pos_seg,
    input  logic        pos_field,
    input  logic        pos_retimed,
    output logic        tdb_valid,
    output logic [15:0] tdb_index,
    output logic        tdb_field,
    output logic [7:0]  tdb_byte,
    output logic        tdb_good
);

    localparam logic [9:0] L_OUT     = 10'd476;
    localparam logic [8:0] LOCK_FULL = 9'd480;

    // ========================================================
    // Slot phase and input position
    // ========================================================

    logic [2:0] phase;
    logic       slot_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase    <= 3'd7;
            slot_end <= 1'b0;
        end else begin
            if (pos_strobe) begin
                phase <= 3'd1;
            end else if (phase != 3'd7) begin
                phase <= phase + 3'd1;
            end
            slot_end <= (phase == 3'd6);
        end
    end

    logic       in_data;
    logic [3:0] in_place;
    logic [3:0] in_encoder;
    logic [3:0] in_block;

    ecr_trellis_position u_in_position (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (pos_strobe),
        .seg        (pos_seg),
        .sym        (pos_sym),
        .data       (in_data),
        .place      (in_place),
        .encoder    (in_encoder),
        .block      (in_block)
    );

    logic [7:0] slot_soft;
    logic       slot_erasure;
    logic       slot_lock;
    logic       slot_field;
    logic       slot_retimed;
    logic       field_locked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_soft    <= 8'd0;
            slot_erasure <= 1'b0;
            slot_lock    <= 1'b0;
            slot_field   <= 1'b0;
            slot_retimed <= 1'b0;
            field_locked <= 1'b0;
        end else if (pos_strobe) begin
            slot_soft    <= pos_soft;
            slot_erasure <= pos_erasure;
            slot_lock    <= pos_seg_lock;
            slot_field   <= pos_field;
            slot_retimed <= pos_retimed;
            field_locked <= field_locked || pos_field_lock;
        end
    end

    logic slot_step;
    logic slot_trigger;

    assign slot_step    = in_data && slot_lock;
    assign slot_trigger = in_data && (in_block[2:0] == 3'd7);

    // ========================================================
    // Add-compare-select
    // ========================================================

    logic [15:0] decisions;
    logic [2:0]  best_state;

    ecr_trellis_acs u_acs (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .phase      (phase),
        .step       (slot_step),
        .slot_end   (slot_end),
        .sample     (slot_soft),
        .erasure    (slot_erasure),
        .encoder    (in_encoder),
        .decisions  (decisions),
        .best_state (best_state)
    );

    // ========================================================
    // Lock history and ring pointer
    // ========================================================

    logic [8:0] lock_run;
    logic [4:0] ring_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_run  <= 9'd0;
            ring_word <= 5'd0;
        end else if (phase == 3'd1) begin
            // Moved counters assign the symbols to other encoders, so the
            // path metrics must settle again before bytes count as good.
            if (!slot_lock || slot_retimed) begin
                lock_run <= 9'd0;
            end else if (in_data && (lock_run != LOCK_FULL)) begin
                lock_run <= lock_run + 9'd1;
            end
            if (in_data && (in_place == 4'd0) && !in_block[0]) begin
                ring_word <= (ring_word == 5'd19) ? 5'd0 : ring_word + 5'd1;
            end
        end
    end

    // ========================================================
    // Traceback RAM
    // ========================================================

    logic        ram_en;
    logic        ram_we;
    logic [3:0]  ram_wmask;
    logic [7:0]  ram_addr;
    logic [31:0] ram_rdata;
    logic        read_issue;
    logic [7:0]  read_addr;
    logic [7:0]  write_addr;
    logic        write_issue;

    assign write_issue = slot_end && slot_step;
    assign write_addr  = {in_encoder, 4'b0000} + {2'b00, in_encoder, 2'b00} + {3'b000, ring_word};
    assign ram_en      = write_issue || read_issue;
    assign ram_we      = write_issue;
    assign ram_wmask   = in_block[0] ? 4'b1100 : 4'b0011;
    assign ram_addr    = write_issue ? write_addr : read_addr;

    ecr_sram_32x256 u_tb_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_en),
        .we      (ram_we),
        .wmask   (ram_wmask),
        .addr    (ram_addr),
        .wdata   ({decisions, decisions}),
        .rdata   (ram_rdata)
    );

    // ========================================================
    // Traceback rounds
    // ========================================================

    // A round is the twelve tracebacks that start in one block
    logic [4:0] round_word;
    logic [3:0] round_offset;
    logic [1:0] round_row;
    logic [3:0] trigger_count;
    logic [3:0] done_place;
    logic       done_trigger;
    logic       best_pending;
    logic       best_ready;
    logic [2:0] start_state [12];
    logic [11:0] start_good;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_word    <= 5'd0;
            round_offset  <= 4'd0;
            round_row     <= 2'd0;
            trigger_count <= 4'd0;
            done_place    <= 4'd0;
            done_trigger  <= 1'b0;
            best_pending  <= 1'b0;
            best_ready    <= 1'b0;
            start_good    <= '0;
        end else begin
            best_pending <= slot_end && slot_trigger;
            best_ready   <= best_pending;
            if (slot_end && slot_trigger) begin
                done_place           <= in_place;
                done_trigger         <= slot_step;
                trigger_count        <= in_place + 4'd1;
                start_good[in_place] <= slot_step && (lock_run == LOCK_FULL);
                // Rows count on across fields, and a field holds 5382 rows (2 mod 4)
                if (in_place == 4'd0) begin
                    round_word   <= ring_word;
                    round_offset <= in_encoder;
                    round_row    <= in_block[3:2] + 2'd1 + {slot_field, 1'b0};
                end
            end
        end
    end

    // Best state is ready three cycles after the metric write
    logic best_capture;

    always_ff @(posedge clk) begin
        best_capture <= best_ready && done_trigger;
        if (best_capture) begin
            start_state[done_place] <= best_state;
        end
    end

    // ========================================================
    // Traceback reads
    // ========================================================

    logic       read_slot;
    logic       trace_busy;
    logic [3:0] trace_count;
    logic [3:0] next_place;
    logic [3:0] trace_place;
    logic [3:0] trace_encoder;
    logic [1:0] trace_row;
    logic [4:0] trace_word;
    logic [3:0] start_encoder;
    logic [4:0] start_sum;
    logic       start_trace;
    logic [4:0] read_word;

    assign read_slot     = (phase == 3'd2) || (phase == 3'd4);
    assign start_trace   = read_slot && !trace_busy && (next_place < trigger_count);
    assign read_issue    = read_slot && (trace_busy || start_trace);
    assign start_sum     = {1'b0, next_place} + {1'b0, round_offset};
    assign start_encoder = (start_sum >= 5'd12) ? 4'(start_sum - 5'd12) : start_sum[3:0];
    assign read_word     = start_trace ? round_word : trace_word;
    assign read_addr     = start_trace
                         ? {start_encoder, 4'b0000} + {2'b00, start_encoder, 2'b00} + {3'b000, read_word}
                         : {trace_encoder, 4'b0000} + {2'b00, trace_encoder, 2'b00} + {3'b000, read_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_busy    <= 1'b0;
            trace_count   <= 4'd0;
            next_place    <= 4'd12;
            trace_place   <= 4'd0;
            trace_encoder <= 4'd0;
            trace_row     <= 2'd0;
            trace_word    <= 5'd0;
        end else begin
            if (slot_end && slot_trigger && (in_place == 4'd0)) begin
                next_place <= 4'd0;
            end else if (start_trace) begin
                next_place <= next_place + 4'd1;
            end
            if (start_trace) begin
                trace_busy    <= 1'b1;
                trace_count   <= 4'd1;
                trace_place   <= next_place;
                trace_encoder <= start_encoder;
                trace_row     <= round_row;
            end else if (read_issue) begin
                trace_count <= trace_count + 4'd1;
                if (trace_count == 4'd15) begin
                    trace_busy <= 1'b0;
                end
            end
            if (read_issue) begin
                trace_word <= (read_word == 5'd0) ? 5'd19 : read_word - 5'd1;
            end
        end
    end

    // Every traceback of a round must have started before the next round,
    // unless the position counters were moved during the round: a retime
    // restarts the rounds at the new position by design.
    logic round_retimed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_retimed <= 1'b1;
        end else if (pos_strobe && pos_retimed) begin
            round_retimed <= 1'b1;
        end else if (slot_end && slot_trigger && (in_place == 4'd0)) begin
            round_retimed <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && slot_end && slot_trigger && (in_place == 4'd0) && !round_retimed) begin
            assert (next_place == 4'd12);
        end
    end

    // Read data returns two cycles after the request
    logic       return_wait;
    logic       return_first_wait;
    logic [3:0] return_count_wait;
    logic       word_return;
    logic       word_first;
    logic [3:0] word_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_wait       <= 1'b0;
            return_first_wait <= 1'b0;
            return_count_wait <= 4'd0;
            word_return       <= 1'b0;
            word_first        <= 1'b0;
            word_count        <= 4'd0;
        end else begin
            return_wait       <= read_issue;
            return_first_wait <= start_trace;
            return_count_wait <= start_trace ? 4'd0 : trace_count;
            word_return       <= return_wait;
            word_first        <= return_first_wait;
            word_count        <= return_count_wait;
        end
    end

    // ========================================================
    // Trace state and decoded bits
    // ========================================================

    function automatic logic [4:0] trace_step(input logic [2:0] state, input logic [15:0] survivors);
        logic [1:0] decision;
        decision = survivors[2 * state +: 2];
        return {decision, state[1], state[2] ^ decision[1], state[0] ^ decision[0]};
    endfunction

    logic        trace_clk;
    logic [2:0]  trace_state;
    logic [15:0] trace_bits;
    logic [2:0]  state_in;
    logic [4:0]  newer;
    logic [4:0]  older;

    assign state_in = word_first ? start_state[trace_place] : trace_state;
    assign newer    = trace_step(state_in, ram_rdata[31:16]);
    assign older    = trace_step(newer[4:2], ram_rdata[15:0]);

    ecr_clock_gate u_trace_gate (
        .clk         (clk),
        .enable      (word_return && slot_lock),
        .test_enable (scan_en),
        .gclk        (trace_clk)
    );

    always_ff @(posedge trace_clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_state <= 3'd0;
            trace_bits  <= 16'd0;
        end else begin
            trace_state <= older[4:2];
            if (word_count[3:2] == 2'b11) begin
                trace_bits <= {older[1:0], newer[1:0], trace_bits[15:4]};
            end
        end
    end

    // Byte write follows the last word by one cycle
    logic       buffer_write;
    logic [3:0] buffer_encoder;
    logic [1:0] buffer_row;
    logic       trace_good;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write   <= 1'b0;
            buffer_encoder <= 4'd0;
            buffer_row     <= 2'd0;
            trace_good     <= 1'b0;
        end else begin
            buffer_write <= word_return && (word_count == 4'd15);
            if (word_return && word_first) begin
                buffer_encoder <= trace_encoder;
                buffer_row     <= trace_row;
                trace_good     <= start_good[trace_place] && slot_lock;
            end else if (word_return) begin
                trace_good <= trace_good && slot_lock;
            end
        end
    end

    // ========================================================
    // Reorder buffer
    // ========================================================

    logic [7:0] buffer_byte [4][12];
    logic       buffer_good [4][12];
    logic [1:0] buffer_row_next;

    assign buffer_row_next = buffer_row + 2'd1;

    for (genvar row = 0; row < 4; row++) begin : g_row
        for (genvar column = 0; column < 12; column++) begin : g_column
            logic       entry_first;
            logic       entry_second;
            logic       entry_load;
            logic [7:0] entry_byte;
            logic       entry_good;

            assign entry_first  = buffer_row == 2'(row);
            assign entry_second = buffer_row_next == 2'(row);
            assign entry_load   = buffer_write && (buffer_encoder == 4'(column)) && (entry_first || entry_second);

            // Clocked only when loaded, a few times a segment
            logic entry_clock;

            ecr_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (entry_load),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always_ff @(posedge entry_clock or negedge rst_n) begin
                if (!rst_n) begin
                    entry_byte <= 8'd0;
                    entry_good <= 1'b0;
                end else begin
                    entry_byte <= entry_first ? trace_bits[15:8] : trace_bits[7:0];
                    entry_good <= trace_good;
                end
            end

            assign buffer_byte[row][column] = entry_byte;
            assign buffer_good[row][column] = entry_good;
        end
    end

    // ========================================================
    // Output timeline
    // ========================================================

    logic [8:0] out_seg;
    logic [9:0] out_sym;
    logic [8:0] out_seg_next;
    logic [9:0] out_sym_next;
    logic       out_field;
    logic       out_run;
    logic       emit_on;
    logic       resync;

    assign resync = (pos_seg != 9'd0) && (pos_sym == L_OUT);

    always_comb begin
        out_seg_next = out_seg;
        out_sym_next = out_sym + 10'd1;
        if (resync) begin
            out_seg_next = pos_seg;
            out_sym_next = 10'd0;
        end else if (out_sym == 10'd831) begin
            out_sym_next = 10'd0;
            out_seg_next = (out_seg == 9'd312) ? 9'd1 : out_seg + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_seg   <= 9'd0;
            out_sym   <= 10'd0;
            out_field <= 1'b0;
            out_run   <= 1'b0;
            emit_on   <= 1'b0;
        end else if (pos_strobe) begin
            out_run <= pos_seg != 9'd0;
            if (pos_seg != 9'd0) begin
                out_seg <= out_seg_next;
                out_sym <= out_sym_next;
            end
            if (resync) begin
                out_field <= pos_field;
                if ((pos_seg == 9'd1) && (field_locked || pos_field_lock)) begin
                    emit_on <= 1'b1;
                end
            end
        end
    end

    logic       out_data;
    logic [3:0] out_place;
    logic [3:0] out_encoder;
    logic [3:0] out_block;

    ecr_trellis_position u_out_position (
        .clk        (clk),
        .rst_n      (rst_n),
        .advance    (pos_strobe && (pos_seg != 9'd0)),
        .seg        (out_seg_next),
        .sym        (out_sym_next),
        .data       (out_data),
        .place      (out_place),
        .encoder    (out_encoder),
        .block      (out_block)
    );

    // ========================================================
    // Byte output
    // ========================================================

    logic        send;
    logic [1:0]  out_row;
    logic        field_start;
    logic [15:0] byte_index;

    assign send        = (phase == 3'd2) && emit_on && out_run && out_data && (out_block[1:0] == 2'd0);
    assign out_row     = out_block[3:2] + {out_field, 1'b0};
    assign field_start = (out_seg == 9'd1) && (out_sym == 10'd4);

    // The byte index counts from each field start, so moved input timing
    // leaves it wrong until the next one: bytes are not good until then.
    logic index_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_lost <= 1'b0;
        end else if (pos_strobe && pos_retimed) begin
            index_lost <= 1'b1;
        end else if (send && field_start) begin
            index_lost <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tdb_valid  <= 1'b0;
            tdb_index  <= 16'd0;
            tdb_field  <= 1'b0;
            tdb_byte   <= 8'd0;
            tdb_good   <= 1'b0;
            byte_index <= 16'd0;
        end else begin
            tdb_valid <= send;
            if (send) begin
                tdb_index  <= field_start ? 16'd0 : byte_index;
                tdb_field  <= out_field;
                tdb_byte   <= buffer_byte[out_row][out_encoder];
                tdb_good   <= buffer_good[out_row][out_encoder] && !(index_lost && !field_start);
                byte_index <= (field_start ? 16'd0 : byte_index) + 16'd1;
            end
        end
    end

endmodule
