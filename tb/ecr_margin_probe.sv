// ============================================================
// ecr_margin_probe.sv  Codeword buffer ready and read probe
// ============================================================

`timescale 1ns/1ps

module ecr_margin_probe (
    input logic        clk,
    input logic        plan,
    input logic        decide,
    input logic        slot_match,
    input logic [8:0]  packet_index,
    input logic        request_field,
    input logic [3:0]  cw_ready,
    input logic [35:0] cw_packet,
    input logic [3:0]  cw_field
);

    import ecr_tb_pkg::*;

    longint     edges = 0;
    logic [3:0] ready_before = '0;

    always @(posedge clk) begin
        edges++;
    end

    // Inputs are sampled at the falling edge, clear of the rising edge
    // that changes them. A ready bit seen here was set at the last rising
    // edge, and a packet decision takes effect at the next one.
    always @(negedge clk) begin
        for (int slot = 0; slot < 4; slot++) begin
            if (cw_ready[slot] === 1'b1 && ready_before[slot] !== 1'b1) begin
                buffer_event(1'b1, 1'b1, int'(cw_packet[9 * slot +: 9]), cw_field[slot], edges, $realtime);
            end
        end
        ready_before = cw_ready;

        if (plan === 1'b1 && decide === 1'b1) begin
            buffer_event(1'b0, slot_match === 1'b1, int'(packet_index), request_field, edges + 1, $realtime);
        end
    end

endmodule
