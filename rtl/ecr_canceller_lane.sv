// ============================================================
// ecr_canceller_lane.sv  Seven-tap canceller lane
// ============================================================

module ecr_canceller_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               ring_enable,
    input  logic               slot_enable,
    input  logic               sum_enable,
    input  logic               sum_first,

    input  logic [3:0]         symbol_in,
    input  logic [3:0]         symbol_override,
    input  logic               use_override,
    input  logic [3:0]         update_symbol,
    input  logic [1:0]         update_step,

    input  logic               update_on,
    input  logic               error_negative_i,
    input  logic               error_negative_q,
    input  logic               clear_now,

    output logic [3:0]         arith_symbol,
    output logic [3:0]         next_symbol,
    output logic [3:0]         last_symbol,
    input  logic               readback_i,
    input  logic               readback_q,
    output logic signed [19:0] readback_value,
    output logic signed [5:0]  readback_increment,
    output logic signed [23:0] lane_sum_i,
    output logic signed [23:0] lane_sum_q
);

    // ========================================================
    // Clock gates
    // ========================================================

    logic window_clock;
    logic sum_clock;

    ecr_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gclk        (window_clock)
    );

    ecr_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_enable),
        .test_enable (scan_en),
        .gclk        (sum_clock)
    );

    // ========================================================
    // Window ring
    // ========================================================

    logic [3:0] window [7];

    always_ff @(posedge window_clock) begin
        for (int i = 0; i < 6; i++) begin
            window[i] <= window[i + 1];
        end
        window[6] <= symbol_in;
    end

    assign arith_symbol = use_override ? symbol_override : window[0];
    assign next_symbol = window[1];
    assign last_symbol = window[0];

    // ========================================================
    // Increment, one ring cycle ahead
    // ========================================================

    logic signed [3:0] update_level;
    logic signed [5:0] increment;

    always_comb begin
        if (update_symbol[3]) begin
            update_level = {~update_symbol[2], update_symbol[1:0], 1'b1};
        end else begin
            update_level = 4'sd0;
        end
    end

    always_ff @(posedge window_clock) begin
        increment <= 6'(update_level) <<< update_step;
    end

    // ========================================================
    // Coefficient store
    // ========================================================

    // Entry e holds the coefficients of row 6 - e. They are read and
    // written back in the pass cycle of phase e, the only cycle in which
    // the entry's clock gate opens.
    //
    // The entry in turn is a one-hot register that advances in every
    // pass cycle, so the selection comes straight from flops. Passes are
    // always whole, so it points at entry 0 whenever no pass runs.

    logic signed [19:0] coef_i [7];
    logic signed [19:0] coef_q [7];
    logic [6:0]         entry_turn;
    logic signed [19:0] read_i;
    logic signed [19:0] read_q;
    logic signed [19:0] next_i;
    logic signed [19:0] next_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_turn <= 7'b0000001;
        end else if (ring_enable) begin
            entry_turn <= {entry_turn[5:0], entry_turn[6]};
        end
    end

    // Read: AND-OR over the entries
    always_comb begin
        read_i = 20'sd0;
        read_q = 20'sd0;
        for (int e = 0; e < 7; e++) begin
            read_i = read_i | (coef_i[e] & {20{entry_turn[e]}});
            read_q = read_q | (coef_q[e] & {20{entry_turn[e]}});
        end
    end

    ecr_coef_update u_update_i (
        .coef      (read_i),
        .increment (increment),
        .enable    (update_on),
        .negative  (error_negative_i),
        .clear     (clear_now),
        .updated   (next_i)
    );

    ecr_coef_update u_update_q (
        .coef      (read_q),
        .increment (increment),
        .enable    (update_on),
        .negative  (error_negative_q),
        .clear     (clear_now),
        .updated   (next_q)
    );

    // Write back: one clock gate per entry, open in its pass cycle only
    for (genvar e = 0; e < 7; e++) begin : g_entry
        logic               entry_clock;
        logic signed [19:0] entry_i;
        logic signed [19:0] entry_q;

        ecr_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (ring_enable && entry_turn[e]),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_i <= next_i;
            entry_q <= next_q;
        end

        assign coef_i[e] = entry_i;
        assign coef_q[e] = entry_q;
    end

    // Readback of the entry in turn. The outputs stay at 0 unless this
    // lane is being read, so the long wires to the readback do not
    // follow the entries in every pass cycle.
    assign readback_value = (read_i & {20{readback_i}}) | (read_q & {20{readback_q}});
    assign readback_increment = increment & {6{readback_i || readback_q}};

    // ========================================================
    // Products
    // ========================================================

    // The regressor 8 * s - 23 of symbol s is 1 + 8a + 16b with a and b
    // small, so each product is a sum of three shifted copies of the
    // coefficient.
    function automatic logic signed [21:0] scale(
        input logic signed [15:0] coef,
        input logic        [3:0]  symbol
    );
        logic signed [21:0] base;
        logic signed [21:0] eights;
        logic signed [21:0] sixteens;
        base = 22'(coef);
        case (symbol[2:0])
            3'd0, 3'd2: eights = -(base <<< 3);
            3'd4, 3'd6: eights = base <<< 3;
            default:    eights = 22'sd0;
        endcase
        case (symbol[2:0])
            3'd0, 3'd1: sixteens = -(base <<< 4);
            3'd5, 3'd6: sixteens = base <<< 4;
            3'd7:       sixteens = base <<< 5;
            default:    sixteens = 22'sd0;
        endcase
        if (!symbol[3]) begin
            return 22'sd0;
        end
        return base + eights + sixteens;
    endfunction

    logic signed [21:0] product_i;
    logic signed [21:0] product_q;

    always_ff @(posedge window_clock) begin
        product_i <= scale(read_i[19:4], arith_symbol);
        product_q <= scale(read_q[19:4], arith_symbol);
    end

    // ========================================================
    // Lane sums
    // ========================================================

    always_ff @(posedge sum_clock) begin
        if (sum_first) begin
            lane_sum_i <= 24'(product_i);
            lane_sum_q <= 24'(product_q);
        end else begin
            lane_sum_i <= lane_sum_i + 24'(product_i);
            lane_sum_q <= lane_sum_q + 24'(product_q);
        end
    end

endmodule
