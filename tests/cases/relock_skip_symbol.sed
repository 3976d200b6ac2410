# ============================================================
# relock_skip_symbol.sed  Bad case: relock skips one symbol
# ============================================================
# Every relock comparison that finds the timing unchanged makes the
# next step skip one symbol position, so the east pins run one symbol
# period early from then on.
/^    logic compare_match;$/a\
    logic relock_skip;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            relock_skip <= 1'b0;\
        end else if (compare_valid && compare_match && !load_busy) begin\
            relock_skip <= 1'b1;\
        end else if (step) begin\
            relock_skip <= 1'b0;\
        end\
    end
s/tx_sym <= segment_end ? 10'd0 : tx_sym + 10'd1;/tx_sym <= segment_end ? 10'd0 : tx_sym + 10'd1 + 10'(relock_skip);/
