// ============================================================
// ecr_slot_probe.sv  Slot sample and core reset probe
// ============================================================

`timescale 1ns/1ps

module ecr_slot_probe (
    input logic       clk,
    input logic       rst_n,
    input logic       slot_start,
    input logic [9:0] slot_sample_i,
    input logic [9:0] slot_sample_q,
    input logic [7:0] slot_soft,
    input logic       slot_valid
);

    import ecr_tb_pkg::*;

    // Core domain reset intervals
    always @(negedge rst_n) begin
        core_reset_change(1'b1, $realtime);
    end

    always @(posedge rst_n) begin
        core_reset_change(1'b0, $realtime);
    end

    // Sampled at the falling edge, clear of the rising edge that loads
    // the slot bus
    always @(negedge clk) begin
        if (rst_n === 1'b1 && slot_start === 1'b1) begin
            slot_event($realtime, slot_valid, slot_sample_i, slot_sample_q, slot_soft);
        end
    end

endmodule
