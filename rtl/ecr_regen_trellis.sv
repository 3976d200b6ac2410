// ============================================================
// ecr_regen_trellis.sv  Byte queue and twelve trellis encoders
// ============================================================

module ecr_regen_trellis (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        halt,
    input  logic        init,
    input  logic [3:0]  init_encoder,
    input  logic [1:0]  init_dibit,
    input  logic [15:0] init_index,
    input  logic        init_field,
    input  logic        init_skip,

    input  logic        data_step,
    input  logic        segment_end,
    output logic        data_ready,
    output logic [2:0]  data_z,

    output logic        rib_req,
    output logic [15:0] rib_index,
    output logic        rib_field,
    input  logic        rib_valid,
    input  logic [7:0]  rib_byte
);

    localparam logic [15:0] INDEX_LAST = 16'd64583;

    // ============================================================
    // Byte queue
    // ============================================================

    // The queue is filled to one row of twelve bytes. Each byte more
    // would fetch its codeword byte four symbols earlier and take that
    // from the latency margin of the codeword buffer.
    localparam logic [4:0] QUEUE_FILL = 5'd12;

    logic [7:0]  queue [16];
    logic [3:0]  queue_head;
    logic [3:0]  queue_tail;
    logic [4:0]  queue_count;
    logic        fetching;
    logic        discard;
    logic [15:0] fetch_index;
    logic        fetch_field;
    logic        consume;
    logic        arrive;

    assign arrive = rib_valid & rib_req & ~discard;

    // A request still open at a restart cannot be withdrawn, so its
    // answer is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rib_req     <= 1'b0;
            rib_index   <= '0;
            rib_field   <= 1'b0;
            discard     <= 1'b0;
            fetching    <= 1'b0;
            fetch_index <= '0;
            fetch_field <= 1'b0;
        end else begin
            if (rib_req && rib_valid) begin
                rib_req <= 1'b0;
                discard <= 1'b0;
            end else if (!rib_req && fetching && !halt && !init && queue_count < QUEUE_FILL) begin
                rib_req     <= 1'b1;
                rib_index   <= fetch_index;
                rib_field   <= fetch_field;
                fetch_index <= (fetch_index == INDEX_LAST) ? 16'd0 : fetch_index + 16'd1;
                fetch_field <= (fetch_index == INDEX_LAST) ? ~fetch_field : fetch_field;
            end

            if (halt || init) begin
                discard <= rib_req & ~rib_valid;
            end

            if (halt) begin
                fetching <= 1'b0;
            end else if (init) begin
                fetching    <= 1'b1;
                fetch_index <= init_index;
                fetch_field <= init_field;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else if (halt || init) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            queue_tail  <= queue_tail + 4'(arrive);
            queue_head  <= queue_head + 4'(consume);
            queue_count <= queue_count + 5'(arrive) - 5'(consume);
        end
    end

    // Each entry clocked only when written
    for (genvar entry = 0; entry < 16; entry++) begin : g_queue
        logic       entry_clock;
        logic [7:0] entry_byte;

        ecr_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (arrive && (queue_tail == 4'(entry))),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_byte <= rib_byte;
        end

        assign queue[entry] = entry_byte;
    end

    // ============================================================
    // Interleave counters
    // ============================================================

    // place: symbol within the 12-symbol block, dibit: block mod 4,
    // encoder: (s + 4 (g mod 3)) mod 12, stepped by 5 at a segment end.
    logic [3:0] place;
    logic [1:0] dibit;
    logic [3:0] encoder;
    logic       armed;
    logic       skip_row;
    logic       feeding;
    logic       row_start;
    logic       takes_byte;
    logic [4:0] encoder_up;

    assign row_start  = (place == 4'd0) && (dibit == 2'd0);
    assign takes_byte = (dibit == 2'd0) & (feeding | (row_start & armed & ~skip_row));
    assign consume    = data_step & takes_byte;
    assign encoder_up = segment_end ? {1'b0, encoder} + 5'd5 : {1'b0, encoder} + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            place    <= '0;
            dibit    <= '0;
            encoder  <= '0;
            armed    <= 1'b0;
            skip_row <= 1'b0;
            feeding  <= 1'b0;
        end else if (halt) begin
            armed   <= 1'b0;
            feeding <= 1'b0;
        end else if (init) begin
            place    <= '0;
            dibit    <= init_dibit;
            encoder  <= init_encoder;
            armed    <= 1'b1;
            skip_row <= init_skip;
            feeding  <= 1'b0;
        end else if (data_step) begin
            place   <= (place == 4'd11) ? 4'd0 : place + 4'd1;
            dibit   <= (place == 4'd11) ? dibit + 2'd1 : dibit;
            encoder <= (encoder_up >= 5'd12) ? 4'(encoder_up - 5'd12) : encoder_up[3:0];
            if (row_start && armed && !feeding) begin
                if (skip_row) begin
                    skip_row <= 1'b0;
                end else begin
                    feeding <= 1'b1;
                end
            end
        end
    end

    // ============================================================
    // Encoders
    // ============================================================

    logic [7:0]  byte_held [12];
    logic [11:0] precode;
    logic [11:0] state_s1;
    logic [11:0] state_s2;
    logic [7:0]  byte_now;
    logic        x2;
    logic        x1;
    logic        z2;

    assign data_ready = ~(takes_byte & (queue_count == 5'd0));
    assign byte_now   = takes_byte ? queue[queue_head] : byte_held[encoder];

    always_comb begin
        case (dibit)
            2'd0:    {x2, x1} = byte_now[7:6];
            2'd1:    {x2, x1} = byte_now[5:4];
            2'd2:    {x2, x1} = byte_now[3:2];
            default: {x2, x1} = byte_now[1:0];
        endcase
    end

    assign z2     = x2 ^ precode[encoder];
    assign data_z = {z2, x1, state_s2[encoder]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            precode  <= '0;
            state_s1 <= '0;
            state_s2 <= '0;
        end else if (data_step && !halt && !init) begin
            precode[encoder]  <= z2;
            state_s1[encoder] <= state_s2[encoder];
            state_s2[encoder] <= state_s1[encoder] ^ x1;
        end
    end

    // Held bytes are reset because the symbols stepped before the first
    // consume still clock the precoders.
    logic hold_load;

    assign hold_load = consume && !halt && !init;

    for (genvar entry = 0; entry < 12; entry++) begin : g_held
        logic       held_clock;
        logic [7:0] held_byte;

        ecr_clock_gate u_held_gate (
            .clk         (clk),
            .enable      (hold_load && (encoder == 4'(entry))),
            .test_enable (scan_en),
            .gclk        (held_clock)
        );

        always_ff @(posedge held_clock or negedge rst_n) begin
            if (!rst_n) begin
                held_byte <= '0;
            end else begin
                held_byte <= queue[queue_head];
            end
        end

        assign byte_held[entry] = held_byte;
    end

endmodule
