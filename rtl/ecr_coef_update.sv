// ============================================================
// ecr_coef_update.sv  Sign-error LMS coefficient update
// ============================================================

module ecr_coef_update (
    input  logic signed [19:0] coef,
    input  logic signed [5:0]  increment,
    input  logic               enable,
    input  logic               negative,
    input  logic               clear,
    output logic signed [19:0] updated
);

    logic signed [20:0] delta;
    logic signed [20:0] sum;

    always_comb begin
        if (!enable) begin
            delta = 21'sd0;
        end else if (negative) begin
            delta = -21'(increment);
        end else begin
            delta = 21'(increment);
        end
        sum = 21'(coef) + delta;
    end

    // Saturate to 20 bits; a clearing pass writes 0
    always_comb begin
        if (clear) begin
            updated = 20'sd0;
        end else if (sum > 21'sd524287) begin
            updated = 20'sd524287;
        end else if (sum < -21'sd524288) begin
            updated = -20'sd524288;
        end else begin
            updated = sum[19:0];
        end
    end

endmodule
