// ============================================================
// ecr_interleave.sv  52-branch convolutional byte re-interleaver
// ============================================================

module ecr_interleave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        rib_req,
    input  logic [15:0] rib_index,
    input  logic        rib_field,
    output logic        rib_valid,
    output logic [7:0]  rib_byte,

    output logic        cwr_req,
    output logic [7:0]  cwr_addr,
    input  logic        cwr_ack,
    input  logic        cwr_rvalid,
    input  logic [31:0] cwr_rdata,
    output logic        cwr_release,
    output logic [1:0]  cwr_release_slot,
    input  logic [3:0]  cw_ready,
    input  logic [35:0] cw_packet,
    input  logic [3:0]  cw_field
);

    localparam logic [15:0] LAST_INDEX   = 16'd64583;
    localparam logic [7:0]  LAST_BYTE    = 8'd206;
    localparam logic [8:0]  LAST_PACKET  = 9'd311;
    localparam logic [7:0]  LAST_MARKED  = 8'd10;
    localparam logic [15:0] TOP_DIVISOR  = 16'd52992;
    localparam logic [15:0] DIVISOR      = 16'd207;
    localparam logic [6:0]  TOP_RESIDUE  = 7'd104;

    typedef enum logic [1:0] {
        IDLE,
        DIVIDE,
        PLAN,
        WAIT
    } state_t;

    state_t state;

    logic take;
    logic finish;

    assign take = rib_req & ~rib_valid & (state == IDLE);

    // ------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------

    logic request_clk;

    ecr_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (request_clk)
    );

    logic [15:0] request_index;
    logic        request_field;

    always_ff @(posedge request_clk) begin
        request_index <= rib_index;
        request_field <= rib_field;
    end

    // Expected index resets to a value that is never requested, so the
    // first request reloads the counters.
    logic [15:0] expected_index;
    logic        restart;
    logic        continuing;

    assign restart    = (rib_index == 16'd0);
    assign continuing = (rib_index == expected_index);

    // ------------------------------------------------------------
    // Reload division
    // ------------------------------------------------------------

    // The quotient and remainder by 207 give p and b. The branch is
    // 4 ((k div 4) mod 13) + k mod 4, and because 64 is -1 modulo 13 the
    // residue starts from the 6-bit digits of k div 4 with alternating
    // sign, offset by 65 to stay positive.
    logic divide_clk;

    ecr_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (take | (state == DIVIDE)),
        .test_enable (scan_en),
        .gclk        (divide_clk)
    );

    logic [15:0] remainder;
    logic [15:0] divisor;
    logic [7:0]  quotient;
    logic [7:0]  residue;
    logic [6:0]  residue_step;

    logic [16:0] difference;
    logic        quotient_bit;
    logic [15:0] remainder_next;
    logic [8:0]  quotient_next;
    logic        residue_active;
    logic [7:0]  residue_next;
    logic        divide_done;

    assign difference     = {1'b0, remainder} - {1'b0, divisor};
    assign quotient_bit   = ~difference[16];
    assign remainder_next = quotient_bit ? difference[15:0] : remainder;
    assign quotient_next  = {quotient, quotient_bit};
    assign residue_active = (residue_step[6:3] != 4'd0) && (residue >= {1'b0, residue_step});
    assign residue_next   = residue_active ? residue - {1'b0, residue_step} : residue;
    assign divide_done    = (state == DIVIDE) && (divisor == DIVISOR);

    always_ff @(posedge divide_clk) begin
        if (take) begin
            remainder    <= rib_index;
            divisor      <= TOP_DIVISOR;
            quotient     <= '0;
            residue      <= {2'b00, rib_index[7:2]} + {6'd0, rib_index[15:14]} + 8'd65 - {2'b00, rib_index[13:8]};
            residue_step <= TOP_RESIDUE;
        end else begin
            remainder    <= remainder_next;
            divisor      <= divisor >> 1;
            quotient     <= quotient_next[7:0];
            residue      <= residue_next;
            residue_step <= residue_step >> 1;
        end
    end

    // ------------------------------------------------------------
    // Request state
    // ------------------------------------------------------------

    logic [8:0] packet_index;
    logic [7:0] byte_index;
    logic [1:0] slot;
    logic       fresh;
    logic       branch_load;
    logic [5:0] branch_value;
    logic       packet_valid;
    logic       fetching;
    logic       have_byte;
    logic       read_done;
    logic [7:0] new_byte;

    assign slot = packet_index[1:0];

    // Packet decision
    logic decide;
    logic slot_match;
    logic packet_valid_now;
    logic fetch_now;

    assign decide           = (byte_index == 8'd0) | fresh;
    assign slot_match       = cw_ready[slot] & (cw_packet[slot*9 +: 9] == packet_index) & (cw_field[slot] == request_field);
    assign packet_valid_now = decide ? slot_match : packet_valid;
    assign fetch_now        = packet_valid_now & ((byte_index[1:0] == 2'd0) | fresh);

    // Codeword word
    logic        word_clk;
    logic [31:0] held_word;
    logic        word_arrives;
    logic [7:0]  pattern_byte;

    assign word_arrives = cwr_rvalid & fetching;
    assign pattern_byte = (byte_index <= LAST_MARKED) ? 8'hFF : 8'h00;

    ecr_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_arrives),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
        held_word <= cwr_rdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            expected_index <= 16'hFFFF;
            packet_index   <= '0;
            byte_index     <= '0;
            fresh          <= 1'b0;
            branch_load    <= 1'b0;
            branch_value   <= '0;
            packet_valid   <= 1'b0;
            fetching       <= 1'b0;
            have_byte      <= 1'b0;
            new_byte       <= '0;
            cwr_req        <= 1'b0;
            cwr_addr       <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (take) begin
                        if (restart) begin
                            packet_index <= '0;
                            byte_index   <= '0;
                            branch_load  <= 1'b1;
                            branch_value <= '0;
                            state        <= PLAN;
                        end else if (continuing) begin
                            state <= PLAN;
                        end else begin
                            state <= DIVIDE;
                        end
                    end
                end

                DIVIDE: begin
                    if (divide_done) begin
                        packet_index <= quotient_next;
                        byte_index   <= remainder_next[7:0];
                        fresh        <= 1'b1;
                        branch_load  <= 1'b1;
                        branch_value <= {residue[3:0], request_index[1:0]};
                        state        <= PLAN;
                    end
                end

                PLAN: begin
                    packet_valid <= packet_valid_now;
                    if (fetch_now) begin
                        cwr_req   <= 1'b1;
                        cwr_addr  <= {slot, byte_index[7:2]};
                        fetching  <= 1'b1;
                        have_byte <= 1'b0;
                    end else begin
                        new_byte  <= packet_valid_now ? held_word[byte_index[1:0]*8 +: 8] : pattern_byte;
                        have_byte <= 1'b1;
                    end
                    state <= WAIT;
                end

                WAIT: begin
                    if (cwr_ack) begin
                        cwr_req <= 1'b0;
                    end
                    if (word_arrives) begin
                        new_byte  <= cwr_rdata[byte_index[1:0]*8 +: 8];
                        have_byte <= 1'b1;
                        fetching  <= 1'b0;
                    end
                    if (finish) begin
                        expected_index <= (request_index == LAST_INDEX) ? 16'd0 : request_index + 16'd1;
                        fresh          <= 1'b0;
                        branch_load    <= 1'b0;
                        have_byte      <= 1'b0;
                        if (byte_index == LAST_BYTE) begin
                            byte_index   <= 8'd0;
                            packet_index <= (packet_index == LAST_PACKET) ? 9'd0 : packet_index + 9'd1;
                        end else begin
                            byte_index <= byte_index + 8'd1;
                        end
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------
    // Commutator
    // ------------------------------------------------------------

    logic       address_ready;
    logic [2:0] ram_select;
    logic [8:0] word_addr;
    logic [1:0] lane;
    logic       pass;
    logic       wrapped;
    logic [5:0] branch;

    ecr_interleave_commutator #(
        .DESCENDING (1'b0)
    ) u_commutator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .step           (state == PLAN),
        .load           (branch_load),
        .load_branch    (branch_value),
        .ready          (address_ready),
        .ram_select     (ram_select),
        .word_addr      (word_addr),
        .lane           (lane),
        .pass           (pass),
        .wrapped        (wrapped),
        .leaving_branch (branch)
    );

    // Read data returns two cycles after the read
    logic read_returning;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_returning <= 1'b0;
            read_done      <= 1'b0;
        end else begin
            read_returning <= address_ready;
            if (finish) begin
                read_done <= 1'b0;
            end else if (read_returning) begin
                read_done <= 1'b1;
            end
        end
    end

    assign finish = (state == WAIT) & have_byte & read_done;

    // ------------------------------------------------------------
    // Branch RAMs
    // ------------------------------------------------------------

    logic [2:0]  ram_enable;
    logic [3:0]  write_mask;
    logic [31:0] write_word;
    logic [31:0] read_word [3];

    assign ram_enable = {3{address_ready | finish}} & ram_select;
    assign write_mask = 4'b0001 << lane;
    assign write_word = {4{new_byte}};

    ecr_sram_32x512 u_ri_ram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_enable[0]),
        .we      (finish),
        .wmask   (write_mask),
        .addr    (word_addr),
        .wdata   (write_word),
        .rdata   (read_word[0])
    );

    ecr_sram_32x512 u_ri_ram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_enable[1]),
        .we      (finish),
        .wmask   (write_mask),
        .addr    (word_addr),
        .wdata   (write_word),
        .rdata   (read_word[1])
    );

    ecr_sram_32x512 u_ri_ram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_enable[2]),
        .we      (finish),
        .wmask   (write_mask),
        .addr    (word_addr),
        .wdata   (write_word),
        .rdata   (read_word[2])
    );

    // ------------------------------------------------------------
    // Answer and release
    // ------------------------------------------------------------

    logic [31:0] branch_word;
    logic [7:0]  leaving_byte;

    always_comb begin
        branch_word = '0;
        for (int index = 0; index < 3; index++) begin
            branch_word |= ram_select[index] ? read_word[index] : 32'd0;
        end
    end

    // A branch that has not wrapped since reset holds unwritten words,
    // whose bytes belong to packets from before the first load. Each is
    // sent as the invalid-packet pattern byte of its codeword position,
    // (b - j) mod 207 for branch j at request byte b.
    logic       unwritten_marked;
    logic [7:0] unwritten_byte;

    assign unwritten_marked = (byte_index >= {2'b00, branch}) && (byte_index - {2'b00, branch} <= LAST_MARKED);
    assign unwritten_byte   = unwritten_marked ? 8'hFF : 8'h00;

    always_comb begin
        if (pass) begin
            leaving_byte = new_byte;
        end else if (wrapped) begin
            leaving_byte = branch_word[lane*8 +: 8];
        end else begin
            leaving_byte = unwritten_byte;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rib_valid        <= 1'b0;
            rib_byte         <= '0;
            cwr_release      <= 1'b0;
            cwr_release_slot <= '0;
        end else begin
            rib_valid   <= finish;
            cwr_release <= finish & packet_valid & (byte_index == LAST_BYTE);
            if (finish) begin
                rib_byte         <= leaving_byte;
                cwr_release_slot <= slot;
            end
        end
    end

endmodule
