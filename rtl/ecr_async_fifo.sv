// ============================================================
// ecr_async_fifo.sv  Gray-pointer FIFO between two clocks
// ============================================================

module ecr_async_fifo #(
    parameter int WIDTH        = 8,
    parameter int DEPTH_LOG2   = 3,
    parameter bit GATE_STORAGE = 1'b0
) (
    input  logic                wr_clk,
    input  logic                wr_domain_rst_n,
    input  logic                wr_en,
    input  logic [WIDTH-1:0]    wr_data,
    output logic                wr_full,
    output logic [DEPTH_LOG2:0] wr_level,
    output logic                wr_ready,

    input  logic                rd_clk,
    input  logic                rd_domain_rst_n,
    input  logic                rd_en,
    output logic [WIDTH-1:0]    rd_data,
    output logic                rd_empty,
    output logic [DEPTH_LOG2:0] rd_level,
    output logic                rd_ready,

    input  logic                scan_en
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // ============================================================
    // Resets
    // ============================================================

    // Each side takes its own domain's synchronized reset. The other
    // domain's reset reaches it only through a three-stage catch in its
    // own clock: the first stage takes a reset of any width, and the
    // side sees it asserted and released at its own edges. Pointers are
    // never reset under a running side. A writer in reset holds its
    // pointer and a reader in reset flushes to the writer's, so the FIFO
    // is empty on both sides when both run.
    logic wr_rst_n;
    logic rd_rst_n;

    assign wr_rst_n = wr_domain_rst_n;
    assign rd_rst_n = rd_domain_rst_n;

    logic       rd_caught;
    logic [1:0] rd_caught_stages;
    logic       wr_caught;
    logic [1:0] wr_caught_stages;

    always_ff @(posedge wr_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_caught <= 1'b0;
        end else begin
            rd_caught <= 1'b1;
        end
    end

    always_ff @(posedge wr_clk) begin
        rd_caught_stages <= {rd_caught_stages[0], rd_caught};
    end

    always_ff @(posedge rd_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_caught <= 1'b0;
        end else begin
            wr_caught <= 1'b1;
        end
    end

    always_ff @(posedge rd_clk) begin
        wr_caught_stages <= {wr_caught_stages[0], wr_caught};
    end

    // Each side's own reset as a flop, so that the synchronized resets
    // drive reset pins only
    logic wr_out;
    logic rd_out;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_out <= 1'b0;
        end else begin
            wr_out <= 1'b1;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_out <= 1'b0;
        end else begin
            rd_out <= 1'b1;
        end
    end

    // Each side runs while it and the other side, as seen here, are out
    logic wr_active;
    logic rd_active;

    assign wr_active = wr_out & rd_caught_stages[1];
    assign rd_active = rd_out & wr_caught_stages[1];

    // Storage
    logic [WIDTH-1:0] mem [DEPTH];

    // ============================================================
    // Write side
    // ============================================================

    logic [DEPTH_LOG2:0] wr_bin;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] wr_bin_next;
    logic [DEPTH_LOG2:0] rd_gray_meta;
    logic [DEPTH_LOG2:0] rd_gray_sync;
    logic [DEPTH_LOG2:0] rd_bin_seen;
    logic                wr_accept;

    assign wr_ready    = wr_active;
    assign rd_bin_seen = gray_to_bin(rd_gray_sync);
    assign wr_level    = wr_active ? wr_bin - rd_bin_seen : '0;
    assign wr_full     = wr_level[DEPTH_LOG2];
    assign wr_accept   = wr_en & ~wr_full & wr_active;
    assign wr_bin_next = wr_bin + 1'b1;

    // Cleared only while both sides are in reset as seen here, which
    // gives the pointers their power-up value
    always_ff @(posedge wr_clk) begin
        if (!wr_out && !rd_caught_stages[1]) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_accept) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // Word gates, set where the write clock is core_clk
    if (GATE_STORAGE) begin : g_gated
        for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
            logic             word_clock;
            logic [WIDTH-1:0] word_data;

            ecr_clock_gate u_word_gate (
                .clk         (wr_clk),
                .enable      (wr_accept && (wr_bin[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry))),
                .test_enable (scan_en),
                .gclk        (word_clock)
            );

            always_ff @(posedge word_clock) begin
                word_data <= wr_data;
            end

            assign mem[entry] = word_data;
        end
    end else begin : g_plain
        always_ff @(posedge wr_clk) begin
            if (wr_accept) begin
                mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
            end
        end
    end

    // ============================================================
    // Read side
    // ============================================================

    logic [DEPTH_LOG2:0] rd_bin;
    logic [DEPTH_LOG2:0] rd_gray;
    logic [DEPTH_LOG2:0] rd_bin_next;
    logic [DEPTH_LOG2:0] wr_gray_meta;
    logic [DEPTH_LOG2:0] wr_gray_sync;
    logic [DEPTH_LOG2:0] wr_bin_seen;

    assign rd_ready    = rd_active;
    assign wr_bin_seen = gray_to_bin(wr_gray_sync);
    assign rd_level    = rd_active ? wr_bin_seen - rd_bin : '0;
    assign rd_empty    = (rd_level == '0);
    assign rd_data     = mem[rd_bin[DEPTH_LOG2-1:0]];
    assign rd_bin_next = rd_bin + 1'b1;

    always_ff @(posedge rd_clk) begin
        if (!rd_active) begin
            rd_bin  <= wr_bin_seen;
            rd_gray <= wr_gray_sync;
        end else if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // ============================================================
    // Pointer synchronizers
    // ============================================================

    // Not reset, so that a side in reset keeps following the other
    always_ff @(posedge rd_clk) begin
        wr_gray_meta <= wr_gray;
        wr_gray_sync <= wr_gray_meta;
    end

    always_ff @(posedge wr_clk) begin
        rd_gray_meta <= rd_gray;
        rd_gray_sync <= rd_gray_meta;
    end

    function automatic logic [DEPTH_LOG2:0] gray_to_bin(input logic [DEPTH_LOG2:0] gray);
        logic [DEPTH_LOG2:0] bin;
        bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
        for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
            bin[i] = bin[i+1] ^ gray[i];
        end
        return bin;
    endfunction

endmodule
