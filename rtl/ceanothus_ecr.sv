// ============================================================
// ceanothus_ecr.sv  8-VSB decode, regenerate and echo cancel
// ============================================================

module ceanothus_ecr #(
    parameter int LANES = 12
) (
    // North: clock generator
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic        core_rst_n,

    // West: front end
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic        rx_valid,
    input  logic [9:0]  rx_sample_i,
    input  logic [9:0]  rx_sample_q,
    input  logic [7:0]  rx_soft,
    output logic        rx_clean_valid,
    output logic [10:0] rx_clean_i,
    output logic [10:0] rx_clean_q,

    // East: modulator
    input  logic        tx_clk,
    input  logic        tx_rst_n,
    output logic        tx_valid,
    output logic [2:0]  tx_symbol,
    output logic        tx_seg_sync,
    output logic        tx_field_sync,

    // South: AXI4-Lite registers
    input  logic        cfg_rst_n,
    input  logic        cfg_awvalid,
    output logic        cfg_awready,
    input  logic [11:0] cfg_awaddr,
    input  logic        cfg_wvalid,
    output logic        cfg_wready,
    input  logic [31:0] cfg_wdata,
    input  logic [3:0]  cfg_wstrb,
    output logic        cfg_bvalid,
    input  logic        cfg_bready,
    output logic [1:0]  cfg_bresp,
    input  logic        cfg_arvalid,
    output logic        cfg_arready,
    input  logic [11:0] cfg_araddr,
    output logic        cfg_rvalid,
    input  logic        cfg_rready,
    output logic [31:0] cfg_rdata,
    output logic [1:0]  cfg_rresp,

    // South: test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ============================================================
    // Resets
    // ============================================================

    logic core_rst_sync_n;
    logic cfg_rst_sync_n;
    logic rx_rst_sync_n;
    logic tx_rst_sync_n;

    ecr_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_sync_n)
    );

    ecr_reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (cfg_rst_sync_n)
    );

    ecr_reset_sync u_rx_reset (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rx_rst_sync_n)
    );

    ecr_reset_sync u_tx_reset (
        .clk       (tx_clk),
        .rst_n_in  (tx_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (tx_rst_sync_n)
    );

    // ============================================================
    // Receive interface and crossings
    // ============================================================

    logic        rxf_wr_en;
    logic [32:0] rxf_wr_data;
    logic        rxf_wr_ready;
    logic        rxf_rd_en;
    logic [32:0] rxf_rd_data;
    logic        rxf_rd_empty;
    logic        rxf_rd_ready;

    logic        clf_wr_en;
    logic [26:0] clf_wr_data;
    logic        clf_rd_en;
    logic [26:0] clf_rd_data;
    logic        clf_rd_empty;

    ecr_rx_if u_rx_if (
        .rx_clk         (rx_clk),
        .rst_n          (rx_rst_sync_n),
        .rx_valid       (rx_valid),
        .rx_sample_i    (rx_sample_i),
        .rx_sample_q    (rx_sample_q),
        .rx_soft        (rx_soft),
        .rxf_wr_en      (rxf_wr_en),
        .rxf_wr_data    (rxf_wr_data),
        .rxf_wr_ready   (rxf_wr_ready),
        .clf_rd_data    (clf_rd_data),
        .clf_empty      (clf_rd_empty),
        .clf_rd_en      (clf_rd_en),
        .rx_clean_valid (rx_clean_valid),
        .rx_clean_i     (rx_clean_i),
        .rx_clean_q     (rx_clean_q)
    );

    ecr_async_fifo #(
        .WIDTH      (33),
        .DEPTH_LOG2 (3)
    ) u_rx_fifo (
        .wr_clk          (rx_clk),
        .wr_domain_rst_n (rx_rst_sync_n),
        .wr_en           (rxf_wr_en),
        .wr_data         (rxf_wr_data),
        .wr_full         (),
        .wr_level        (),
        .wr_ready        (rxf_wr_ready),
        .rd_clk          (core_clk),
        .rd_domain_rst_n (core_rst_sync_n),
        .rd_en           (rxf_rd_en),
        .rd_data         (rxf_rd_data),
        .rd_empty        (rxf_rd_empty),
        .rd_level        (),
        .rd_ready        (rxf_rd_ready),
        .scan_en         (scan_en)
    );

    ecr_async_fifo #(
        .WIDTH        (27),
        .DEPTH_LOG2   (3),
        .GATE_STORAGE (1'b1)
    ) u_clean_fifo (
        .wr_clk          (core_clk),
        .wr_domain_rst_n (core_rst_sync_n),
        .wr_en           (clf_wr_en),
        .wr_data         (clf_wr_data),
        .wr_full         (),
        .wr_level        (),
        .wr_ready        (),
        .rd_clk          (rx_clk),
        .rd_domain_rst_n (rx_rst_sync_n),
        .rd_en           (clf_rd_en),
        .rd_data         (clf_rd_data),
        .rd_empty        (clf_rd_empty),
        .rd_level        (),
        .rd_ready        (),
        .scan_en         (scan_en)
    );

    // ============================================================
    // Slot schedule and framing
    // ============================================================

    logic       slot_start;
    logic [2:0] slot_phase;
    logic [9:0] slot_sample_i;
    logic [9:0] slot_sample_q;
    logic [7:0] slot_soft;
    logic       slot_valid;
    logic [3:0] slot_tag;

    ecr_slot_timer u_slot_timer (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .rxf_rd_data   (rxf_rd_data),
        .rxf_empty     (rxf_rd_empty),
        .rxf_rd_en     (rxf_rd_en),
        .slot_start    (slot_start),
        .slot_phase    (slot_phase),
        .slot_sample_i (slot_sample_i),
        .slot_sample_q (slot_sample_q),
        .slot_soft     (slot_soft),
        .slot_valid    (slot_valid),
        .slot_tag      (slot_tag)
    );

    logic       pos_strobe;
    logic [7:0] pos_soft;
    logic       pos_erasure;
    logic       pos_seg_lock;
    logic       pos_field_lock;
    logic [9:0] pos_sym;
    logic [8:0] pos_seg;
    logic       pos_field;
    logic       pos_field_sync;
    logic       pos_retimed;
    logic       seg_lock_lost;

    // The rx FIFO's read side is reset with the rx domain, so its reset
    // state tells the sync detector that symbols were lost.
    logic rxf_stream_ok;

    ecr_sync u_stream_sync (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     (rxf_rd_ready),
        .q     (rxf_stream_ok)
    );

    ecr_sync_detect u_sync_detect (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .slot_start     (slot_start),
        .slot_phase     (slot_phase),
        .slot_soft      (slot_soft),
        .slot_valid     (slot_valid),
        .stream_break   (!rxf_stream_ok),
        .pos_strobe     (pos_strobe),
        .pos_soft       (pos_soft),
        .pos_erasure    (pos_erasure),
        .pos_seg_lock   (pos_seg_lock),
        .pos_field_lock (pos_field_lock),
        .pos_sym        (pos_sym),
        .pos_seg        (pos_seg),
        .pos_field      (pos_field),
        .pos_field_sync (pos_field_sync),
        .pos_retimed    (pos_retimed),
        .seg_lock_lost  (seg_lock_lost)
    );

    // ============================================================
    // Decode chain
    // ============================================================

    logic        tdb_valid;
    logic [15:0] tdb_index;
    logic        tdb_field;
    logic [7:0]  tdb_byte;
    logic        tdb_good;

    ecr_trellis_dec u_trellis_dec (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .pos_strobe     (pos_strobe),
        .pos_soft       (pos_soft),
        .pos_erasure    (pos_erasure),
        .pos_seg_lock   (pos_seg_lock),
        .pos_field_lock (pos_field_lock),
        .pos_sym        (pos_sym),
        .pos_seg        (pos_seg),
        .pos_field      (pos_field),
        .pos_retimed    (pos_retimed),
        .tdb_valid      (tdb_valid),
        .tdb_index      (tdb_index),
        .tdb_field      (tdb_field),
        .tdb_byte       (tdb_byte),
        .tdb_good       (tdb_good)
    );

    logic       cwb_valid;
    logic [8:0] cwb_packet;
    logic [7:0] cwb_pos;
    logic [7:0] cwb_byte;
    logic       cwb_good;
    logic       cwb_field;

    ecr_deinterleave u_deinterleave (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .seg_lock   (pos_seg_lock),
        .tdb_valid  (tdb_valid),
        .tdb_index  (tdb_index),
        .tdb_field  (tdb_field),
        .tdb_byte   (tdb_byte),
        .tdb_good   (tdb_good),
        .cwb_valid  (cwb_valid),
        .cwb_packet (cwb_packet),
        .cwb_pos    (cwb_pos),
        .cwb_byte   (cwb_byte),
        .cwb_good   (cwb_good),
        .cwb_field  (cwb_field)
    );

    logic        cwr_req;
    logic [7:0]  cwr_addr;
    logic        cwr_ack;
    logic        cwr_rvalid;
    logic [31:0] cwr_rdata;
    logic        cwr_release;
    logic [1:0]  cwr_release_slot;
    logic [3:0]  cw_ready;
    logic [35:0] cw_packet;
    logic [3:0]  cw_field;
    logic        rs_done;
    logic [3:0]  rs_corrected;
    logic        rs_failed;

    ecr_rs_dec u_rs_dec (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .seg_lock         (pos_seg_lock),
        .cwb_valid        (cwb_valid),
        .cwb_packet       (cwb_packet),
        .cwb_pos          (cwb_pos),
        .cwb_byte         (cwb_byte),
        .cwb_good         (cwb_good),
        .cwb_field        (cwb_field),
        .cwr_req          (cwr_req),
        .cwr_addr         (cwr_addr),
        .cwr_ack          (cwr_ack),
        .cwr_rvalid       (cwr_rvalid),
        .cwr_rdata        (cwr_rdata),
        .cwr_release      (cwr_release),
        .cwr_release_slot (cwr_release_slot),
        .cw_ready         (cw_ready),
        .cw_packet        (cw_packet),
        .cw_field         (cw_field),
        .rs_done          (rs_done),
        .rs_corrected     (rs_corrected),
        .rs_failed        (rs_failed)
    );

    // ============================================================
    // Regeneration
    // ============================================================

    logic        rib_req;
    logic [15:0] rib_index;
    logic        rib_field;
    logic        rib_valid;
    logic [7:0]  rib_byte;

    ecr_interleave u_interleave (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .rib_req          (rib_req),
        .rib_index        (rib_index),
        .rib_field        (rib_field),
        .rib_valid        (rib_valid),
        .rib_byte         (rib_byte),
        .cwr_req          (cwr_req),
        .cwr_addr         (cwr_addr),
        .cwr_ack          (cwr_ack),
        .cwr_rvalid       (cwr_rvalid),
        .cwr_rdata        (cwr_rdata),
        .cwr_release      (cwr_release),
        .cwr_release_slot (cwr_release_slot),
        .cw_ready         (cw_ready),
        .cw_packet        (cw_packet),
        .cw_field         (cw_field)
    );

    logic       txf_wr_en;
    logic [6:0] txf_wr_data;
    logic [3:0] txf_wr_level;
    logic       txf_wr_ready;
    logic       txf_rd_en;
    logic [6:0] txf_rd_data;
    logic       txf_rd_empty;
    logic [3:0] txf_rd_level;
    logic       tx_running_tx;
    logic       tx_running;
    logic       ref_wr_en;
    logic [7:0] ref_wr_word;
    logic [9:0] ref_wr_index;
    logic       regen_running;
    logic       regen_aligned;
    logic       retime;

    ecr_regen u_regen (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .pos_strobe     (pos_strobe),
        .pos_seg_lock   (pos_seg_lock),
        .pos_field_lock (pos_field_lock),
        .pos_sym        (pos_sym),
        .pos_seg        (pos_seg),
        .pos_field      (pos_field),
        .pos_field_sync (pos_field_sync),
        .pos_retimed    (pos_retimed),
        .txf_wr_en      (txf_wr_en),
        .txf_wr_data    (txf_wr_data),
        .txf_wr_level   (txf_wr_level),
        .txf_wr_ready   (txf_wr_ready),
        .tx_running     (tx_running),
        .rib_req        (rib_req),
        .rib_index      (rib_index),
        .rib_field      (rib_field),
        .rib_valid      (rib_valid),
        .rib_byte       (rib_byte),
        .ref_wr_en      (ref_wr_en),
        .ref_wr_word    (ref_wr_word),
        .ref_wr_index   (ref_wr_index),
        .regen_running  (regen_running),
        .regen_aligned  (regen_aligned),
        .retime         (retime)
    );

    ecr_async_fifo #(
        .WIDTH        (7),
        .DEPTH_LOG2   (3),
        .GATE_STORAGE (1'b1)
    ) u_tx_fifo (
        .wr_clk          (core_clk),
        .wr_domain_rst_n (core_rst_sync_n),
        .wr_en           (txf_wr_en),
        .wr_data         (txf_wr_data),
        .wr_full         (),
        .wr_level        (txf_wr_level),
        .wr_ready        (txf_wr_ready),
        .rd_clk          (tx_clk),
        .rd_domain_rst_n (tx_rst_sync_n),
        .rd_en           (txf_rd_en),
        .rd_data         (txf_rd_data),
        .rd_empty        (txf_rd_empty),
        .rd_level        (txf_rd_level),
        .rd_ready        (),
        .scan_en         (scan_en)
    );

    ecr_tx_if u_tx_if (
        .tx_clk        (tx_clk),
        .rst_n         (tx_rst_sync_n),
        .txf_rd_data   (txf_rd_data),
        .txf_rd_empty  (txf_rd_empty),
        .txf_rd_level  (txf_rd_level),
        .txf_rd_en     (txf_rd_en),
        .tx_valid      (tx_valid),
        .tx_symbol     (tx_symbol),
        .tx_seg_sync   (tx_seg_sync),
        .tx_field_sync (tx_field_sync),
        .tx_running    (tx_running_tx)
    );

    ecr_sync u_tx_running_sync (
        .clk   (core_clk),
        .rst_n (core_rst_sync_n),
        .d     (tx_running_tx),
        .q     (tx_running)
    );

    // ============================================================
    // Echo canceller
    // ============================================================

    logic       ref_strobe;
    logic [7:0] ref_word;
    logic       cancel_enable;
    logic       adapt_enable;
    logic       erasure_adapt;
    logic [3:0] step;
    logic [9:0] bulk_delay;
    logic       coef_clear;
    logic       coef_read_req;
    logic [7:0] coef_read_index;
    logic       coef_read_q;
    logic       coef_read_ack;
    logic [19:0] coef_read_data;
    logic       cln_strobe;
    logic [10:0] cln_i;
    logic [10:0] cln_q;
    logic       cln_valid;

    ecr_ref_delay u_ref_delay (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .slot_start   (slot_start),
        .slot_phase   (slot_phase),
        .ref_wr_en    (ref_wr_en),
        .ref_wr_word  (ref_wr_word),
        .ref_wr_index (ref_wr_index),
        .regen_running (regen_running),
        .stream_break (!rxf_stream_ok),
        .bulk_delay   (bulk_delay),
        .ref_strobe   (ref_strobe),
        .ref_word     (ref_word)
    );

    ecr_canceller #(
        .LANES (LANES)
    ) u_canceller (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .slot_start      (slot_start),
        .slot_phase      (slot_phase),
        .slot_sample_i   (slot_sample_i),
        .slot_sample_q   (slot_sample_q),
        .slot_valid      (slot_valid),
        .ref_strobe      (ref_strobe),
        .ref_word        (ref_word),
        .cancel_enable   (cancel_enable),
        .adapt_enable    (adapt_enable),
        .erasure_adapt   (erasure_adapt),
        .step            (step),
        .coef_clear      (coef_clear),
        .coef_read_req   (coef_read_req),
        .coef_read_index (coef_read_index),
        .coef_read_q     (coef_read_q),
        .coef_read_ack   (coef_read_ack),
        .coef_read_data  (coef_read_data),
        .cln_strobe      (cln_strobe),
        .cln_i           (cln_i),
        .cln_q           (cln_q),
        .cln_valid       (cln_valid)
    );

    // The cleaned sample is written in phase 6, before the next slot
    // loads the slot bus, so it takes the capture count of its own slot.
    assign clf_wr_en   = cln_strobe;
    assign clf_wr_data = {slot_tag, cln_valid, cln_i, cln_q};

    // ============================================================
    // Registers
    // ============================================================

    ecr_regs #(
        .LANES (LANES)
    ) u_regs (
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_sync_n),
        .awvalid         (cfg_awvalid),
        .awready         (cfg_awready),
        .awaddr          (cfg_awaddr),
        .wvalid          (cfg_wvalid),
        .wready          (cfg_wready),
        .wdata           (cfg_wdata),
        .wstrb           (cfg_wstrb),
        .bvalid          (cfg_bvalid),
        .bready          (cfg_bready),
        .bresp           (cfg_bresp),
        .arvalid         (cfg_arvalid),
        .arready         (cfg_arready),
        .araddr          (cfg_araddr),
        .rvalid          (cfg_rvalid),
        .rready          (cfg_rready),
        .rdata           (cfg_rdata),
        .rresp           (cfg_rresp),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .cancel_enable   (cancel_enable),
        .adapt_enable    (adapt_enable),
        .erasure_adapt   (erasure_adapt),
        .step            (step),
        .bulk_delay      (bulk_delay),
        .coef_clear      (coef_clear),
        .seg_lock        (pos_seg_lock),
        .field_lock      (pos_field_lock),
        .tx_running      (tx_running),
        .regen_aligned   (regen_aligned),
        .rs_done         (rs_done),
        .rs_corrected    (rs_corrected),
        .rs_failed       (rs_failed),
        .retime          (retime),
        .seg_lock_lost   (seg_lock_lost),
        .coef_read_req   (coef_read_req),
        .coef_read_index (coef_read_index),
        .coef_read_q     (coef_read_q),
        .coef_read_ack   (coef_read_ack),
        .coef_read_data  (coef_read_data)
    );

    // ============================================================
    // Scan
    // ============================================================

    // Chains are stitched after placement; until then the outputs
    // are held low.
    assign scan_out = '0;

endmodule
