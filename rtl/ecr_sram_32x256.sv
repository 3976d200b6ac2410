// ============================================================
// ecr_sram_32x256.sv  32x256 SRAM with registered read data
// ============================================================

module ecr_sram_32x256 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        en,
    input  logic        we,
    input  logic [3:0]  wmask,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] macro_dout;
    logic [31:0] port1_dout;
    logic        read_pending;
    logic        rdata_clock;

    // Port 0 only. Port 1 shares the clock, so its pins are timed, and
    // is never selected.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~en),
        .web0   (~we),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (macro_dout),
        .clk1   (clk),
        .csb1   (1'b1),
        .addr1  ('0),
        .dout1  (port1_dout)
    );

    always_ff @(posedge clk) begin
        read_pending <= en & ~we;
    end

    ecr_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gclk        (rdata_clock)
    );

    // Read data leaves the macro after the falling edge, so it is
    // registered here before any logic.
    always_ff @(posedge rdata_clock) begin
        rdata <= macro_dout;
    end

endmodule
