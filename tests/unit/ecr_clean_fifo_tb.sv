// ============================================================
// ecr_clean_fifo_tb.sv  Cleaned-sample FIFO unit testbench
// ============================================================

`timescale 1ps / 1ps

module ecr_clean_fifo_tb;

    localparam int     WIDTH      = 23;
    localparam int     DEPTH_LOG2 = 3;
    localparam int     DEPTH      = 1 << DEPTH_LOG2;
    localparam longint T_CORE     = 64'd12500;
    localparam longint T_RX       = 64'd92917;
    localparam int     READS      = 20000;

    // ============================================================
    // Clocks and resets
    // ============================================================

    logic core_clk;
    logic rx_clk;
    logic core_rst_n;
    logic rx_rst_n;

    initial begin
        core_clk = 1'b0;
        forever #(T_CORE / 2) core_clk = ~core_clk;
    end

    initial begin
        rx_clk = 1'b0;
        #3111;
        forever begin
            rx_clk = 1'b1;
            #46459;
            rx_clk = 1'b0;
            #46458;
        end
    end

    initial begin
        core_rst_n = 1'b0;
        rx_rst_n   = 1'b0;
        #200_000;
        core_rst_n = 1'b1;
        rx_rst_n   = 1'b1;
    end

    // ============================================================
    // FIFO as the cleaned-sample FIFO of the top level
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
        .GATE_STORAGE (1'b1)
    ) u_clean_fifo (
        .wr_clk          (core_clk),
        .wr_domain_rst_n (core_rst_n),
        .wr_en           (wr_en),
        .wr_data         (wr_data),
        .wr_full         (wr_full),
        .wr_level        (wr_level),
        .wr_ready        (wr_ready),
        .rd_clk          (rx_clk),
        .rd_domain_rst_n (rx_rst_n),
        .rd_en           (rd_en),
        .rd_data         (rd_data),
        .rd_empty        (rd_empty),
        .rd_level        (rd_level),
        .rd_ready        (rd_ready),
        .scan_en         (1'b0)
    );

    // ============================================================
    // Entries held
    // ============================================================

    logic [WIDTH-1:0] held_data [$];
    longint           held_time [$];
    int               errors;

    initial errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR clean fifo at %0t ps: %s", $time, text);
        end
    endtask

    // ============================================================
    // Write side
    // ============================================================

    // One entry per symbol period, as the slots deliver them, most a
    // little late and some by more than a period. Six periods in every
    // forty bring no entry, so that the FIFO drains through a level of 1.
    longint           period_start;
    int               period;
    longint           late;
    logic [WIDTH-1:0] next_word;
    int               writes;
    int               dropped;

    initial begin
        wr_en        = 1'b0;
        wr_data      = '0;
        period_start = 64'd400_000;
        period       = 0;
        late         = 0;
        next_word    = 23'h1A5C3;
        writes       = 0;
        dropped      = 0;
    end

    always @(posedge core_clk) begin
        if (wr_ready && wr_level < held_data.size()) begin
            fail($sformatf("wr_level %0d below the %0d entries held", wr_level, held_data.size()));
        end

        if (wr_en && wr_ready) begin
            if (wr_full) begin
                dropped++;
            end else begin
                held_data.push_back(wr_data);
                held_time.push_back($time);
                writes++;
            end
        end

        wr_en <= 1'b0;
        if (wr_ready && $time >= period_start + late) begin
            if (period % 40 < 34) begin
                wr_en     <= 1'b1;
                wr_data   <= next_word;
                next_word = next_word * 23'd5 + 23'd12345;
            end
            period++;
            period_start += T_RX;
            late         = ($urandom_range(0, 7) == 0) ? longint'($urandom_range(92917, 150000))
                                                      : longint'($urandom_range(0, 25000));
        end
    end

    // ============================================================
    // Read side
    // ============================================================

    // Release at a fill of two, then a read in every cycle until the
    // FIFO is empty, so that it drains through a level of 1. The reader
    // is held now and then so that the FIFO also fills up.
    logic releasing;
    logic hold;
    int   cycles;
    int   reads;
    int   level_one_reads;
    int   full_seen;

    assign rd_en = releasing & ~rd_empty & ~hold;

    initial begin
        releasing       = 1'b0;
        hold            = 1'b0;
        cycles          = 0;
        reads           = 0;
        level_one_reads = 0;
        full_seen       = 0;
    end

    always @(posedge rx_clk) begin
        if (rd_ready) begin
            cycles++;

            if (rd_level > held_data.size()) begin
                fail($sformatf("rd_level %0d above the %0d entries held", rd_level, held_data.size()));
            end
            if (rd_empty && held_data.size() > 0 && $time - held_time[0] > 3 * T_RX) begin
                fail($sformatf("rd_empty with an entry written %0d ps before", $time - held_time[0]));
            end
            if (held_data.size() == DEPTH) begin
                full_seen++;
            end

            if (rd_en) begin
                if (held_data.size() == 0) begin
                    fail("read with no entry held");
                end else begin
                    if (rd_data !== held_data[0]) begin
                        fail($sformatf("read 0x%06x, expected 0x%06x", rd_data, held_data[0]));
                    end
                    if (held_data.size() == 1) begin
                        level_one_reads++;
                    end
                    void'(held_data.pop_front());
                    void'(held_time.pop_front());
                end
                reads++;
            end

            releasing <= releasing ? !rd_empty : (rd_level >= 2);
            hold      <= (cycles % 1000) >= 488 && (cycles % 1000) < 500;
        end
    end

    // ============================================================
    // End
    // ============================================================

    initial begin
        wait (reads == READS);
        $display("- %0d writes, %0d dropped while full, %0d reads, %0d at a level of 1, %0d read cycles full",
                 writes, dropped, reads, level_one_reads, full_seen);
        if (level_one_reads < 200 || full_seen == 0 || dropped == 0) begin
            fail("levels of 1 and full not both reached");
        end
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(64'd4 * READS * T_RX);
        $display("FAIL: timeout after %0d reads", reads);
        $finish;
    end

endmodule
