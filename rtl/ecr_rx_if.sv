// ============================================================
// ecr_rx_if.sv  Receive pin capture and cleaned-sample output
// ============================================================

module ecr_rx_if (
    input  logic                rx_clk,
    input  logic                rst_n,

    input  logic                rx_valid,
    input  logic [9:0]          rx_sample_i,
    input  logic [9:0]          rx_sample_q,
    input  logic [7:0]          rx_soft,

    input  logic                rxf_wr_ready,
    output logic                rxf_wr_en,
    output logic [32:0]         rxf_wr_data,

    input  logic [26:0]         clf_rd_data,
    input  logic                clf_empty,
    output logic                clf_rd_en,

    output logic                rx_clean_valid,
    output logic [10:0]         rx_clean_i,
    output logic [10:0]         rx_clean_q
);

    // ============================================================
    // Input capture
    // ============================================================

    // Each symbol carries the count of its capture edge through the
    // core, so that its cleaned sample leaves at a fixed edge whatever
    // the crossings did to the timing of its arrival.
    logic       in_loaded;
    logic       in_valid;
    logic [3:0] symbol_count;
    logic [9:0] in_sample_i;
    logic [9:0] in_sample_q;
    logic [7:0] in_soft;

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_loaded    <= 1'b0;
            in_valid     <= 1'b0;
            symbol_count <= '0;
        end else begin
            in_loaded    <= 1'b1;
            in_valid     <= rx_valid;
            symbol_count <= symbol_count + 4'd1;
        end
    end

    always_ff @(posedge rx_clk) begin
        in_sample_i <= rx_sample_i;
        in_sample_q <= rx_sample_q;
        in_soft     <= rx_soft;
    end

    // Every captured symbol is written, erasures included, so the core
    // side sees exactly one entry per rx_clk period.
    assign rxf_wr_en   = rxf_wr_ready & in_loaded;
    assign rxf_wr_data = {symbol_count, in_valid, in_sample_i, in_sample_q, in_soft};

    // ============================================================
    // Cleaned-sample release
    // ============================================================

    // The head entry is taken when its capture count is six behind the
    // current one, so its output register loads at capture edge + 7.
    // An entry that is later than that is dropped, one that is earlier
    // waits.
    localparam logic [3:0] RELEASE_AGE = 4'd6;

    logic [3:0] head_age;
    logic       head_due;
    logic       head_late;
    logic       take;

    assign head_age  = symbol_count - clf_rd_data[26:23];
    assign head_due  = ~clf_empty & (head_age == RELEASE_AGE);
    assign head_late = ~clf_empty & (head_age > RELEASE_AGE);
    assign take      = head_due;
    assign clf_rd_en = head_due | head_late;

    // Output registers
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_clean_valid <= 1'b0;
            rx_clean_i     <= '0;
            rx_clean_q     <= '0;
        end else if (take) begin
            rx_clean_valid <= clf_rd_data[22];
            rx_clean_i     <= clf_rd_data[21:11];
            rx_clean_q     <= clf_rd_data[10:0];
        end else begin
            rx_clean_valid <= 1'b0;
            rx_clean_i     <= '0;
            rx_clean_q     <= '0;
        end
    end

endmodule
