// ============================================================
// ecr_deinterleave.sv  52-branch convolutional byte deinterleaver
// ============================================================

module ecr_deinterleave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        seg_lock,

    input  logic        tdb_valid,
    input  logic [15:0] tdb_index,
    input  logic        tdb_field,
    input  logic [7:0]  tdb_byte,
    input  logic        tdb_good,

    output logic        cwb_valid,
    output logic [8:0]  cwb_packet,
    output logic [7:0]  cwb_pos,
    output logic [7:0]  cwb_byte,
    output logic        cwb_good,
    output logic        cwb_field
);

    localparam logic [13:0] DELAY_BYTES  = 14'd10608;
    localparam logic [15:0] LAST_INDEX   = 16'd64583;
    localparam logic [7:0]  FIRST_POS    = 8'd156;
    localparam logic [8:0]  FIRST_PACKET = 9'd260;
    localparam logic [7:0]  LAST_POS     = 8'd206;
    localparam logic [8:0]  LAST_PACKET  = 9'd311;

    // ------------------------------------------------------------
    // Input capture
    // ------------------------------------------------------------

    logic [13:0] good_run;
    logic        good_run_full;
    logic        byte_usable;
    logic [15:0] next_index;
    logic        in_order;
    logic        in_step;

    // The commutator is aligned at byte 0 of a field. A byte that does not
    // follow its predecessor (the input timing moved) leaves the branches
    // misaligned, so every byte is not good until the next byte 0.
    assign in_step       = (tdb_index == 16'd0) || (in_order && tdb_index == next_index);
    assign good_run_full = (good_run == DELAY_BYTES);
    assign byte_usable   = tdb_good & seg_lock & in_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= '0;
            in_order   <= 1'b0;
        end else if (tdb_valid) begin
            next_index <= (tdb_index == LAST_INDEX) ? 16'd0 : tdb_index + 16'd1;
            in_order   <= in_step;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            good_run <= '0;
        end else if (tdb_valid) begin
            if (!byte_usable) begin
                good_run <= '0;
            end else if (!good_run_full) begin
                good_run <= good_run + 14'd1;
            end
        end
    end

    logic capture_clk;

    ecr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (tdb_valid),
        .test_enable (scan_en),
        .gclk        (capture_clk)
    );

    logic [7:0] in_byte;
    logic       in_field;
    logic       in_first;
    logic       in_good;
    logic       in_lock;

    always_ff @(posedge capture_clk) begin
        in_byte  <= tdb_byte;
        in_field <= tdb_field;
        in_first <= (tdb_index == 16'd0);
        in_good  <= byte_usable & good_run_full;
        in_lock  <= seg_lock;
    end

    // The capture registers are overwritten by the next byte four cycles
    // on, so the byte is copied once more for the write and the output.
    logic       stage1_valid;
    logic [7:0] held_byte;
    logic       held_field;
    logic       held_first;
    logic       held_good;
    logic       held_lock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= tdb_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            held_byte  <= in_byte;
            held_field <= in_field;
            held_first <= in_first;
            held_good  <= in_good;
            held_lock  <= in_lock;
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

    ecr_interleave_commutator #(
        .DESCENDING (1'b1)
    ) u_commutator (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .step           (tdb_valid),
        .load           (tdb_index == 16'd0),
        .load_branch    (6'd0),
        .ready          (address_ready),
        .ram_select     (ram_select),
        .word_addr      (word_addr),
        .lane           (lane),
        .pass           (pass),
        .wrapped        (),
        .leaving_branch ()
    );

    // ------------------------------------------------------------
    // Branch RAMs
    // ------------------------------------------------------------

    logic read_cycle;
    logic write_cycle;
    logic output_cycle;

    assign read_cycle = address_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_cycle  <= 1'b0;
            output_cycle <= 1'b0;
        end else begin
            write_cycle  <= read_cycle;
            output_cycle <= write_cycle;
        end
    end

    logic [2:0]  ram_enable;
    logic [3:0]  write_mask;
    logic [31:0] write_word;
    logic [31:0] read_word [3];

    assign ram_enable = {3{(read_cycle | write_cycle) & held_lock}} & ram_select;
    assign write_mask = 4'b0001 << lane;
    assign write_word = {4{held_byte}};

    ecr_sram_32x512 u_di_ram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_enable[0]),
        .we      (write_cycle),
        .wmask   (write_mask),
        .addr    (word_addr),
        .wdata   (write_word),
        .rdata   (read_word[0])
    );

    ecr_sram_32x512 u_di_ram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_enable[1]),
        .we      (write_cycle),
        .wmask   (write_mask),
        .addr    (word_addr),
        .wdata   (write_word),
        .rdata   (read_word[1])
    );

    ecr_sram_32x512 u_di_ram2 (
        .clk     (clk),
        .scan_en (scan_en),
        .en      (ram_enable[2]),
        .we      (write_cycle),
        .wmask   (write_mask),
        .addr    (word_addr),
        .wdata   (write_word),
        .rdata   (read_word[2])
    );

    // ------------------------------------------------------------
    // Codeword byte bus
    // ------------------------------------------------------------

    logic [31:0] branch_word;
    logic [7:0]  branch_byte;
    logic [7:0]  leaving_byte;

    always_comb begin
        branch_word = '0;
        for (int index = 0; index < 3; index++) begin
            branch_word |= ram_select[index] ? read_word[index] : 32'd0;
        end
    end

    assign branch_byte  = branch_word[lane*8 +: 8];
    assign leaving_byte = pass ? held_byte : branch_byte;

    logic [7:0] next_pos;
    logic [8:0] next_packet;
    logic       from_previous;
    logic       next_from_previous;

    always_comb begin
        next_pos           = cwb_pos + 8'd1;
        next_packet        = cwb_packet;
        next_from_previous = from_previous;
        if (held_first) begin
            next_pos           = FIRST_POS;
            next_packet        = FIRST_PACKET;
            next_from_previous = 1'b1;
        end else if (cwb_pos == LAST_POS) begin
            next_pos = 8'd0;
            if (cwb_packet == LAST_PACKET) begin
                next_packet        = 9'd0;
                next_from_previous = 1'b0;
            end else begin
                next_packet = cwb_packet + 9'd1;
            end
        end
    end

    // Labels reset to those of k = -1, so that a stream starting at
    // k = 0 is labelled from its first byte.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cwb_valid     <= 1'b0;
            cwb_pos       <= FIRST_POS - 8'd1;
            cwb_packet    <= FIRST_PACKET;
            from_previous <= 1'b1;
            cwb_byte      <= '0;
            cwb_good      <= 1'b0;
            cwb_field     <= 1'b0;
        end else begin
            cwb_valid <= output_cycle;
            if (output_cycle) begin
                cwb_pos       <= next_pos;
                cwb_packet    <= next_packet;
                from_previous <= next_from_previous;
                cwb_byte      <= held_good ? leaving_byte : 8'd0;
                cwb_good      <= held_good;
                cwb_field     <= held_field ^ next_from_previous;
            end
        end
    end

endmodule
