// ============================================================
// ecr_canceller.sv  Echo canceller, sign-error LMS
// ============================================================

module ecr_canceller #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        slot_start,
    input  logic [2:0]  slot_phase,
    input  logic [9:0]  slot_sample_i,
    input  logic [9:0]  slot_sample_q,
    input  logic        slot_valid,

    input  logic        ref_strobe,
    input  logic [7:0]  ref_word,

    input  logic        cancel_enable,
    input  logic        adapt_enable,
    input  logic        erasure_adapt,
    input  logic [3:0]  step,
    input  logic        coef_clear,

    input  logic        coef_read_req,
    input  logic [7:0]  coef_read_index,
    input  logic        coef_read_q,
    output logic        coef_read_ack,
    output logic [19:0] coef_read_data,

    output logic        cln_strobe,
    output logic [10:0] cln_i,
    output logic [10:0] cln_q,
    output logic        cln_valid
);

    localparam int TAPS      = 7 * LANES;
    localparam int FILL_MAX  = TAPS + 3;
    localparam int GROUPS    = (LANES + 3) / 4;
    localparam int LANE_BITS = $clog2(LANES);

    // ========================================================
    // Slot controls
    // ========================================================

    logic       control_enable;
    logic       control_adapt;
    logic       control_erasure;
    logic [1:0] control_step;
    logic [1:0] step_limited;
    logic       last_phase;

    assign last_phase = (slot_phase == 3'd6);
    assign step_limited = (step > 4'd2) ? 2'd2 : step[1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_enable <= 1'b0;
            control_adapt <= 1'b0;
            control_erasure <= 1'b0;
            control_step <= 2'd0;
        end else if (last_phase) begin
            control_enable <= cancel_enable;
            control_adapt <= adapt_enable;
            control_erasure <= erasure_adapt;
            control_step <= step_limited;
        end
    end

    // ========================================================
    // Slot enable and ring cycles
    // ========================================================

    logic sweep_active;
    logic start_enable;
    logic slot_enabled;
    logic slot_ring;

    // A slot that starts during a sweep runs disabled, so the rings stay home.
    assign start_enable = control_enable && !sweep_active;
    assign slot_ring = (slot_phase != 3'd7) && (slot_start ? start_enable : slot_enabled);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_enabled <= 1'b0;
        end else if (slot_start) begin
            slot_enabled <= start_enable;
        end
    end

    // ========================================================
    // Fill count and clear
    // ========================================================

    logic [7:0] fill;
    logic       clear_seen;
    logic       estimate_ready;
    logic       adapt_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 8'd0;
            clear_seen <= 1'b0;
        end else if (last_phase) begin
            clear_seen <= 1'b0;
            if (!slot_enabled || coef_clear || clear_seen) begin
                fill <= 8'd0;
            end else if (fill != 8'(FILL_MAX)) begin
                fill <= fill + 8'd1;
            end
        end else if (coef_clear) begin
            clear_seen <= 1'b1;
        end
    end

    assign estimate_ready = (fill >= 8'(TAPS));
    assign adapt_ready = (fill == 8'(FILL_MAX));

    // ========================================================
    // Sweep and clearing pass
    // ========================================================

    logic [2:0] sweep_phase;
    logic [4:0] quiet;
    logic       read_wait;
    logic       clear_pending;
    logic       clear_pass;
    logic       pass_start;
    logic       clear_now;
    logic       sweep_go;
    logic       ring_cycle;
    logic [2:0] pass_phase;

    assign sweep_go = !sweep_active && (read_wait || clear_pending) && !slot_ring
                      && (!control_enable || quiet == 5'd16);
    assign pass_start = (slot_start && slot_ring) || (sweep_active && sweep_phase == 3'd0);
    assign clear_now = pass_start ? clear_pending : clear_pass;
    assign ring_cycle = slot_ring || sweep_active;
    assign pass_phase = sweep_active ? sweep_phase : slot_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet <= 5'd16;
        end else if (slot_start) begin
            quiet <= 5'd0;
        end else if (quiet != 5'd16) begin
            quiet <= quiet + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_phase <= 3'd0;
        end else if (sweep_active) begin
            sweep_active <= (sweep_phase != 3'd6);
            sweep_phase <= (sweep_phase == 3'd6) ? 3'd0 : sweep_phase + 3'd1;
        end else if (sweep_go) begin
            sweep_active <= 1'b1;
        end
    end

    // Reset leaves a clear pending, so a sweep zeroes the unreset coefficients.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            clear_pass <= 1'b0;
        end else begin
            clear_pending <= coef_clear || (clear_pending && !pass_start);
            if (pass_start) begin
                clear_pass <= clear_pending;
            end
        end
    end

    // ========================================================
    // Update controls
    // ========================================================

    logic       update_on;
    logic [1:0] update_step;
    logic       error_negative_i;
    logic       error_negative_q;
    logic       error_valid;

    // An erased sample carries no error, so the slot that uses it does
    // not adapt unless CONTROL asks for the earlier rule.
    assign update_on = slot_ring && control_adapt && adapt_ready && (error_valid || control_erasure);
    assign update_step = last_phase ? step_limited : control_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_negative_i <= 1'b0;
            error_negative_q <= 1'b0;
            error_valid <= 1'b0;
        end else if (last_phase) begin
            error_negative_i <= cln_i[10];
            error_negative_q <= cln_q[10];
            error_valid <= cln_valid;
        end
    end

    // ========================================================
    // Reference word and window tail
    // ========================================================

    logic [3:0]         word;
    logic [3:0]         tail         [2];
    logic [3:0]         arith_symbol [LANES];
    logic [3:0]         next_symbol  [LANES];
    logic [3:0]         last_symbol  [LANES];
    logic signed [19:0] readback_value     [LANES];
    logic signed [5:0]  readback_increment [LANES];
    logic               readback_i         [LANES];
    logic               readback_q         [LANES];
    logic signed [23:0] lane_sum_i   [LANES];
    logic signed [23:0] lane_sum_q   [LANES];

    always_ff @(posedge clk) begin
        if (ref_strobe) begin
            word <= ref_word[3:0];
        end
    end

    always_ff @(posedge clk) begin
        if (slot_ring && slot_phase == 3'd0) begin
            tail[0] <= last_symbol[LANES - 1];
            tail[1] <= tail[0];
        end
    end

    // ========================================================
    // Sum pipeline tokens
    // ========================================================

    logic sum_enable;
    logic sum_first;
    logic sum_last;
    logic group_load;
    logic total_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_enable <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            group_load <= 1'b0;
            total_load <= 1'b0;
        end else begin
            sum_enable <= slot_ring;
            sum_first <= slot_ring && slot_phase == 3'd0;
            sum_last <= slot_ring && last_phase;
            group_load <= sum_last;
            total_load <= group_load;
        end
    end

    // ========================================================
    // Lanes
    // ========================================================

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [3:0] symbol_in;
        logic [3:0] update_symbol;

        if (lane == 0) begin : g_first
            assign symbol_in = next_symbol[LANES - 1];
        end else begin : g_chain
            assign symbol_in = arith_symbol[lane - 1];
        end

        // Lanes near the end take the update symbol from lanes 0 and 1 one cycle
        // early, or from the tail at the slot boundary.
        if (lane + 2 < LANES) begin : g_ahead
            assign update_symbol = next_symbol[lane + 2];
        end else begin : g_wrap
            assign update_symbol = last_phase ? tail[lane + 2 - LANES]
                                              : arith_symbol[lane + 2 - LANES];
        end

        ecr_canceller_lane u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .ring_enable      (ring_cycle),
            .slot_enable      (slot_ring),
            .sum_enable       (sum_enable),
            .sum_first        (sum_first),
            .symbol_in        (symbol_in),
            .symbol_override  (word),
            .use_override     ((lane == 0) && last_phase),
            .update_symbol    (update_symbol),
            .update_step      (update_step),
            .update_on        (update_on),
            .error_negative_i (error_negative_i),
            .error_negative_q (error_negative_q),
            .clear_now        (clear_now),
            .arith_symbol     (arith_symbol[lane]),
            .next_symbol      (next_symbol[lane]),
            .last_symbol      (last_symbol[lane]),
            .readback_i         (readback_i[lane]),
            .readback_q         (readback_q[lane]),
            .readback_value     (readback_value[lane]),
            .readback_increment (readback_increment[lane]),
            .lane_sum_i       (lane_sum_i[lane]),
            .lane_sum_q       (lane_sum_q[lane])
        );
    end

    // ========================================================
    // Adder tree
    // ========================================================

    logic signed [25:0] group_next_i [GROUPS];
    logic signed [25:0] group_next_q [GROUPS];
    logic signed [25:0] group_i      [GROUPS];
    logic signed [25:0] group_q      [GROUPS];
    logic signed [29:0] total_i;
    logic signed [29:0] total_q;
    logic signed [18:0] estimate_i;
    logic signed [18:0] estimate_q;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_next_i[g] = 26'sd0;
            group_next_q[g] = 26'sd0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            group_next_i[lane / 4] = group_next_i[lane / 4] + 26'(lane_sum_i[lane]);
            group_next_q[lane / 4] = group_next_q[lane / 4] + 26'(lane_sum_q[lane]);
        end
    end

    always_ff @(posedge clk) begin
        if (group_load) begin
            group_i <= group_next_i;
            group_q <= group_next_q;
        end
    end

    always_comb begin
        total_i = 30'sd0;
        total_q = 30'sd0;
        for (int g = 0; g < GROUPS; g++) begin
            total_i = total_i + 30'(group_i[g]);
            total_q = total_q + 30'(group_q[g]);
        end
    end

    always_ff @(posedge clk) begin
        if (total_load) begin
            estimate_i <= total_i[29:11];
            estimate_q <= total_q[29:11];
        end
    end

    // ========================================================
    // Cleaned sample
    // ========================================================

    logic               use_estimate;
    logic signed [19:0] difference_i;
    logic signed [19:0] difference_q;

    function automatic logic [10:0] saturate_11(input logic signed [19:0] value);
        if (value > 20'sd1023) begin
            return 11'h3ff;
        end else if (value < -20'sd1024) begin
            return 11'h400;
        end else begin
            return value[10:0];
        end
    endfunction

    assign use_estimate = slot_enabled && estimate_ready;
    assign difference_i = 20'($signed(slot_sample_i)) - (use_estimate ? 20'(estimate_i) : 20'sd0);
    assign difference_q = 20'($signed(slot_sample_q)) - (use_estimate ? 20'(estimate_q) : 20'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cln_i <= 11'd0;
            cln_q <= 11'd0;
            cln_valid <= 1'b0;
            cln_strobe <= 1'b0;
        end else begin
            cln_strobe <= (slot_phase == 3'd5);
            if (slot_phase == 3'd3) begin
                cln_i <= saturate_11(difference_i);
                cln_q <= saturate_11(difference_q);
                cln_valid <= slot_valid;
            end
        end
    end

    // ========================================================
    // Coefficient readback
    // ========================================================

    logic [2:0] read_row;
    logic [7:0] read_lane_index;
    logic [LANE_BITS-1:0] read_lane;
    logic [2:0] read_phase;
    logic       read_select_q;
    logic       read_take;
    logic       read_zero;
    logic       read_accept;
    logic       read_hit;

    always_comb begin
        read_row = 3'd0;
        for (int row = 1; row < 7; row++) begin
            if (coef_read_index >= 8'(row * LANES)) begin
                read_row = 3'(row);
            end
        end
        read_lane_index = coef_read_index - 8'(read_row * LANES);
    end

    assign read_accept = coef_read_req && !read_wait && !read_take && !coef_read_ack;
    assign read_hit = read_wait && ring_cycle && pass_phase == read_phase;

    // Only the lane being read drives its entry, and the others give 0
    logic signed [19:0] lanes_value;
    logic signed [5:0]  lanes_increment;

    always_comb begin
        lanes_value = 20'sd0;
        lanes_increment = 6'sd0;
        for (int lane = 0; lane < LANES; lane++) begin
            readback_i[lane] = read_wait && !read_select_q && read_lane == LANE_BITS'(lane);
            readback_q[lane] = read_wait && read_select_q && read_lane == LANE_BITS'(lane);
            lanes_value = lanes_value | readback_value[lane];
            lanes_increment = lanes_increment | readback_increment[lane];
        end
    end

    // The tap's entry and the terms of its update are captured in the
    // read cycle, and the update is formed again in the take cycle, so
    // that the lane selection stays off the update's path.
    logic signed [19:0] capture_value;
    logic signed [5:0]  capture_increment;
    logic               capture_update;
    logic               capture_negative;
    logic               capture_clear;
    logic signed [19:0] capture_updated;

    always_ff @(posedge clk) begin
        if (read_hit) begin
            capture_value <= lanes_value;
            capture_increment <= lanes_increment;
            capture_update <= update_on;
            capture_negative <= read_select_q ? error_negative_q : error_negative_i;
            capture_clear <= clear_now;
        end
    end

    ecr_coef_update u_readback_update (
        .coef      (capture_value),
        .increment (capture_increment),
        .enable    (capture_update),
        .negative  (capture_negative),
        .clear     (capture_clear),
        .updated   (capture_updated)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 1'b0;
            read_take <= 1'b0;
            read_zero <= 1'b0;
            read_lane <= '0;
            read_phase <= 3'd0;
            read_select_q <= 1'b0;
            coef_read_ack <= 1'b0;
            coef_read_data <= 20'd0;
        end else begin
            coef_read_ack <= read_take;
            read_take <= 1'b0;
            // An index of N or more is answered with 0
            if (read_take) begin
                coef_read_data <= read_zero ? 20'd0 : capture_updated;
            end
            if (read_accept) begin
                read_lane <= read_lane_index[LANE_BITS-1:0];
                read_phase <= 3'd6 - read_row;
                read_select_q <= coef_read_q;
                read_zero <= (coef_read_index >= 8'(TAPS));
                read_wait <= (coef_read_index < 8'(TAPS));
                read_take <= (coef_read_index >= 8'(TAPS));
            end else if (read_hit) begin
                read_wait <= 1'b0;
                read_take <= 1'b1;
                read_zero <= 1'b0;
            end
        end
    end

endmodule
