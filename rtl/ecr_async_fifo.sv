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

    input  logic                scan_en,
    input  logic                scan_mode
);

    localparam int DEPTH = 1 << DEPTH_LOG2;

    // Either reset clears both sides: each side's logic is reset by
    // both reset pins, released through a synchronizer in its own
    // clock. The FIFO is then empty and flushed until both are out.
    logic both_rst_n;
    logic wr_rst_n;
    logic rd_rst_n;

    assign both_rst_n = wr_domain_rst_n & rd_domain_rst_n;

    ecr_reset_sync u_wr_reset (
        .clk       (wr_clk),
        .rst_n_in  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (wr_rst_n)
    );

    ecr_reset_sync u_rd_reset (
        .clk       (rd_clk),
        .rst_n_in  (both_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rd_rst_n)
    );

    // Storage
    logic [WIDTH-1:0] mem [DEPTH];

    // Write side
    logic [DEPTH_LOG2:0] wr_bin;
    logic [DEPTH_LOG2:0] wr_gray;
    logic [DEPTH_LOG2:0] wr_bin_next;
    logic [DEPTH_LOG2:0] rd_gray_sync;
    logic [DEPTH_LOG2:0] rd_bin_seen;
    logic                wr_accept;

    assign wr_ready    = wr_rst_n;
    assign rd_bin_seen = gray_to_bin(rd_gray_sync);
    assign wr_level    = wr_bin - rd_bin_seen;
    assign wr_full     = wr_level[DEPTH_LOG2];
    assign wr_accept   = wr_en & ~wr_full;
    assign wr_bin_next = wr_bin + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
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

    // Read side
    logic [DEPTH_LOG2:0] rd_bin;
    logic [DEPTH_LOG2:0] rd_gray;
    logic [DEPTH_LOG2:0] rd_bin_next;
    logic [DEPTH_LOG2:0] wr_gray_sync;
    logic [DEPTH_LOG2:0] wr_bin_seen;

    assign rd_ready    = rd_rst_n;
    assign wr_bin_seen = gray_to_bin(wr_gray_sync);
    assign rd_level    = wr_bin_seen - rd_bin;
    assign rd_empty    = (rd_level == '0);
    assign rd_data     = mem[rd_bin[DEPTH_LOG2-1:0]];
    assign rd_bin_next = rd_bin + 1'b1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // Pointer synchronizers
    for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : g_sync
        ecr_sync u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_gray_sync[bit_index])
        );

        ecr_sync u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[bit_index]),
            .q     (rd_gray_sync[bit_index])
        );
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
