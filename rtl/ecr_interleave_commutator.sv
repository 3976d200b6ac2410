// ============================================================
// ecr_interleave_commutator.sv  Branch pointers and RAM addresses
// ============================================================

module ecr_interleave_commutator #(
    parameter bit DESCENDING = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       step,
    input  logic       load,
    input  logic [5:0] load_branch,
    output logic       ready,
    output logic [2:0] ram_select,
    output logic [8:0] word_addr,
    output logic [1:0] lane,
    output logic       pass,
    output logic       wrapped,
    output logic [5:0] leaving_branch
);

    localparam int BRANCHES = 52;

    // Branches are placed by length L in words. Each RAM holds a run of
    // lengths, the longest at word 0, so the base is T(top) - T(L).
    function automatic logic [BRANCHES*9-1:0] base_table();
        logic [BRANCHES*9-1:0] table_bits;
        int                    top;
        table_bits = '0;
        for (int length = 1; length < BRANCHES; length++) begin
            if (length >= 41) begin
                top = 51;
            end else if (length >= 26) begin
                top = 40;
            end else begin
                top = 25;
            end
            table_bits[length*9 +: 9] = 9'((top * (top + 1) - length * (length + 1)) / 2);
        end
        return table_bits;
    endfunction

    localparam logic [BRANCHES*9-1:0] BASE_TABLE = base_table();

    // ------------------------------------------------------------
    // Branch counter
    // ------------------------------------------------------------

    logic [5:0] branch_next;
    logic [5:0] branch_now;

    assign branch_now = load ? load_branch : branch_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            branch_next <= '0;
        end else if (step) begin
            branch_next <= (branch_now == 6'd51) ? 6'd0 : branch_now + 6'd1;
        end
    end

    // ------------------------------------------------------------
    // Stage 1: branch and length
    // ------------------------------------------------------------

    logic       stage1_valid;
    logic [5:0] stage1_branch;
    logic [5:0] stage1_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= step;
        end
    end

    always_ff @(posedge clk) begin
        if (step) begin
            stage1_branch <= branch_now;
            stage1_length <= DESCENDING ? 6'd51 - branch_now : branch_now;
        end
    end

    // ------------------------------------------------------------
    // Stage 2: pointer and table lookup
    // ------------------------------------------------------------

    logic [7:0]  pointer [BRANCHES];
    logic [51:0] wrap_seen;

    // Each branch's pointer and wrap flag are registers of their own
    // generate block below, since an array written under 52 clocks
    // becomes a memory in synthesis and in the sign-off's proofs.

    logic       stage2_valid;
    logic [5:0] stage2_branch;
    logic [7:0] stage2_pointer;
    logic [8:0] stage2_base;
    logic [5:0] stage2_last_word;
    logic [2:0] stage2_select;
    logic       stage2_wrapped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            stage2_branch    <= stage1_branch;
            stage2_pointer   <= pointer[stage1_branch];
            stage2_base      <= BASE_TABLE[stage1_length*9 +: 9];
            stage2_last_word <= stage1_length - 6'd1;
            stage2_wrapped   <= wrap_seen[stage1_branch];
            stage2_select[0] <= stage1_length >= 6'd41;
            stage2_select[1] <= (stage1_length >= 6'd26) && (stage1_length < 6'd41);
            stage2_select[2] <= (stage1_length >= 6'd1) && (stage1_length < 6'd26);
        end
    end

    // ------------------------------------------------------------
    // Stage 3: address and pointer update
    // ------------------------------------------------------------

    logic stage2_pass;
    logic stage2_at_end;
    logic stage2_write;

    assign stage2_pass   = (stage2_select == 3'b000);
    assign stage2_at_end = (stage2_pointer == {stage2_last_word, 2'b11});
    assign stage2_write  = stage2_valid && !stage2_pass;

    // Each branch's pointer is clocked only when the branch is written,
    // once in 52 bytes, in place of an enable on every core cycle
    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
        logic       branch_clock;
        logic [7:0] branch_pointer;
        logic       branch_wrapped;

        ecr_clock_gate u_pointer_gate (
            .clk         (clk),
            .enable      (stage2_write && (stage2_branch == 6'(branch))),
            .test_enable (scan_en),
            .gclk        (branch_clock)
        );

        always_ff @(posedge branch_clock or negedge rst_n) begin
            if (!rst_n) begin
                branch_pointer <= '0;
                branch_wrapped <= 1'b0;
            end else if (stage2_at_end) begin
                branch_pointer <= '0;
                branch_wrapped <= 1'b1;
            end else begin
                branch_pointer <= stage2_pointer + 8'd1;
            end
        end

        assign pointer[branch]   = branch_pointer;
        assign wrap_seen[branch] = branch_wrapped;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= stage2_valid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_select     <= '0;
            word_addr      <= '0;
            lane           <= '0;
            pass           <= 1'b0;
            wrapped        <= 1'b0;
            leaving_branch <= '0;
        end else if (stage2_valid) begin
            ram_select     <= stage2_select;
            word_addr      <= stage2_base + {3'b000, stage2_pointer[7:2]};
            lane           <= stage2_pointer[1:0];
            pass           <= stage2_pass;
            wrapped        <= stage2_wrapped;
            leaving_branch <= stage2_branch;
        end
    end

endmodule
