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

    // Each side takes its own domain's synchronized reset. The read
    // side's reset reaches the write side as rd_open, which falls with
    // the reset and rises only after the write side has answered a
    // token sent after the fall. The write side's reset reaches the read
    // side through a catch in the read clock, whose first stage takes a
    // reset of any width. Either way a side sees the other domain's
    // reset asserted and released at its own edges. Pointers are never
    // reset under a running side: a writer in reset holds its pointer,
    // and a reader that is closed or sees the writer in reset flushes to
    // the writer's.
    logic wr_rst_n;
    logic rd_rst_n;

    assign wr_rst_n = wr_domain_rst_n;
    assign rd_rst_n = rd_domain_rst_n;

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

    // The catch is cleared by the write domain's reset but set from
    // wr_out, because a writer in reset clears its pointer up to the
    // edge at which wr_out rises. The read side therefore sees the
    // release one stage later than the assertion, after its pointer
    // synchronizer has settled on the cleared pointer.
    logic       wr_caught;
    logic [2:0] wr_caught_stages;
    logic       wr_seen_out;

    always_ff @(posedge rd_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_caught <= 1'b0;
        end else begin
            wr_caught <= wr_out;
        end
    end

    always_ff @(posedge rd_clk) begin
        wr_caught_stages <= {wr_caught_stages[1:0], wr_caught};
    end

    assign wr_seen_out = wr_caught_stages[1] & wr_caught_stages[2];

    // ============================================================
    // Read side opening
    // ============================================================

    // A write accepted before the write side sees rd_open fall, or
    // still in the pointer synchronizer when the reader leaves reset,
    // would otherwise be read. So once rd_open has fallen the reader
    // toggles rd_token and stays closed, flushing, until the token comes
    // back. The write side returns it through three stages, one more
    // than its view of rd_open, so the last write it can accept before
    // seeing rd_open low is in its pointer when the token leaves. The
    // reader takes the token back through three stages, one more than
    // its pointer synchronizer, and opens at the next edge with that
    // pointer settled. Token and arming flag keep their values through
    // a read-domain reset and are cleared only while both domains are
    // in reset.
    logic       rd_open;
    logic       rd_token;
    logic       rd_armed;
    logic       token_meta;
    logic [1:0] token_stages;
    logic       echo_meta;
    logic [1:0] echo_stages;
    logic       token_back;
    logic       rd_opening;

    assign token_back = (echo_stages[1] == rd_token);
    assign rd_opening = rd_out & rd_armed & token_back;

    always_ff @(posedge rd_clk) begin
        if (!rd_out && !wr_seen_out) begin
            rd_token <= 1'b0;
            rd_armed <= 1'b0;
        end else if (!rd_open && !rd_armed && token_back) begin
            rd_token <= ~rd_token;
            rd_armed <= 1'b1;
        end else if (rd_opening) begin
            rd_armed <= 1'b0;
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_open <= 1'b0;
        end else if (rd_opening) begin
            rd_open <= 1'b1;
        end
    end

    always_ff @(posedge wr_clk) begin
        token_meta   <= rd_token;
        token_stages <= {token_stages[0], token_meta};
    end

    always_ff @(posedge rd_clk) begin
        echo_meta   <= token_stages[1];
        echo_stages <= {echo_stages[0], echo_meta};
    end

    logic open_meta;
    logic open_seen;

    always_ff @(posedge wr_clk) begin
        open_meta <= rd_open;
        open_seen <= open_meta;
    end

    // Each side runs while it is out of reset and the other side, as
    // seen here, runs too
    logic wr_active;
    logic rd_active;

    assign wr_active = wr_out & open_seen;
    assign rd_active = rd_open & wr_seen_out;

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

    // Cleared only while the writer is in reset and sees the reader
    // closed, which gives the pointers their power-up value
    always_ff @(posedge wr_clk) begin
        if (!wr_out && !open_seen) begin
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
