// ============================================================
// ecr_slot_timer.sv  Seven-cycle symbol slot schedule
// ============================================================

module ecr_slot_timer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [32:0] rxf_rd_data,
    input  logic        rxf_empty,
    output logic        rxf_rd_en,

    output logic        slot_start,
    output logic [2:0]  slot_phase,
    output logic [9:0]  slot_sample_i,
    output logic [9:0]  slot_sample_q,
    output logic [7:0]  slot_soft,
    output logic        slot_valid,
    output logic [3:0]  slot_tag
);

    localparam logic [2:0] PHASE_LAST = 3'd6;
    localparam logic [2:0] PHASE_IDLE = 3'd7;

    logic slot_ending;
    logic start;

    assign slot_ending = (slot_phase == PHASE_LAST) || (slot_phase == PHASE_IDLE);
    assign start       = slot_ending & ~rxf_empty;
    assign rxf_rd_en   = start;
    assign slot_start  = (slot_phase == 3'd0);

    // Phase counter
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase <= PHASE_IDLE;
        end else if (start) begin
            slot_phase <= 3'd0;
        end else if (slot_phase != PHASE_IDLE) begin
            slot_phase <= slot_phase + 3'd1;
        end
    end

    // Entry held for the slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else if (start) begin
            slot_valid <= rxf_rd_data[28];
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            slot_sample_i <= rxf_rd_data[27:18];
            slot_sample_q <= rxf_rd_data[17:8];
            slot_soft     <= rxf_rd_data[7:0];
            slot_tag      <= rxf_rd_data[32:29];
        end
    end

endmodule
