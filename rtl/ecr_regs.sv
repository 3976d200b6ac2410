// ============================================================
// ecr_regs.sv  AXI4-Lite registers and core control copies
// ============================================================

module ecr_regs #(
    parameter int LANES = 16
) (
    // AXI4-Lite, cfg_clk
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        awvalid,
    output logic        awready,
    input  logic [11:0] awaddr,
    input  logic        wvalid,
    output logic        wready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    output logic        bvalid,
    input  logic        bready,
    output logic [1:0]  bresp,
    input  logic        arvalid,
    output logic        arready,
    input  logic [11:0] araddr,
    output logic        rvalid,
    input  logic        rready,
    output logic [31:0] rdata,
    output logic [1:0]  rresp,

    // Core side, core_clk
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        cancel_enable,
    output logic        adapt_enable,
    output logic        erasure_adapt,
    output logic [3:0]  step,
    output logic [9:0]  bulk_delay,
    output logic        coef_clear,
    input  logic        seg_lock,
    input  logic        field_lock,
    input  logic        tx_running,
    input  logic        regen_aligned,
    input  logic        rs_done,
    input  logic [3:0]  rs_corrected,
    input  logic        rs_failed,
    input  logic        retime,
    input  logic        seg_lock_lost,
    output logic        coef_read_req,
    output logic [7:0]  coef_read_index,
    output logic        coef_read_q,
    input  logic        coef_read_ack,
    input  logic [19:0] coef_read_data
);

    // ============================================================
    // Register map
    // ============================================================

    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CONTROL    = 12'h004;
    localparam logic [11:0] ADDR_BULK_DELAY = 12'h008;
    localparam logic [11:0] ADDR_STATUS     = 12'h00C;
    localparam logic [11:0] ADDR_RS_FIXED   = 12'h010;
    localparam logic [11:0] ADDR_RS_FAILED  = 12'h014;
    localparam logic [11:0] ADDR_RETIMES    = 12'h018;
    localparam logic [11:0] ADDR_LOCK_LOSS  = 12'h01C;
    localparam logic [11:0] ADDR_LANES      = 12'h024;

    localparam logic [31:0] ID_VALUE     = 32'h4543_5231;
    localparam int          TAPS         = LANES * 7;
    localparam logic [3:0]  STEP_RESET   = 4'd0;
    localparam logic [1:0]  RESP_OKAY    = 2'b00;
    localparam logic [1:0]  RESP_SLVERR  = 2'b10;
    localparam logic [1:0]  RESP_DECERR  = 2'b11;
    localparam int          READ_TIMEOUT = 64;

    // The core and cfg clocks are one synchronous pair, so the two
    // sides read each other's flops directly. Every flop that the
    // other side reads is reset synchronously in its own clock, so
    // that a reset of one side alone changes the crossing only at a
    // timed clock edge.
    logic cfg_reset;
    logic core_reset;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_reset <= 1'b1;
        end else begin
            cfg_reset <= 1'b0;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset <= 1'b1;
        end else begin
            core_reset <= 1'b0;
        end
    end

    // Each side's reset as the other side may read it: clocked only, so it
    // changes at edges. A toggle pair whose two sides are both in reset is
    // cleared. A cfg reset alone keeps its requests, so one that the core
    // has taken is answered in pairs, and a core reset alone ends them.
    logic cfg_in_reset;
    logic core_in_reset;

    always_ff @(posedge cfg_clk) begin
        cfg_in_reset <= cfg_reset;
    end

    always_ff @(posedge core_clk) begin
        core_in_reset <= core_reset;
    end

    // ============================================================
    // Address decode
    // ============================================================

    function automatic logic is_core_register(input logic [11:0] address);
        return address == ADDR_CONTROL
            || address == ADDR_BULK_DELAY
            || address == ADDR_RS_FIXED
            || address == ADDR_RS_FAILED
            || address == ADDR_RETIMES
            || address == ADDR_LOCK_LOSS;
    endfunction

    function automatic logic is_cfg_register(input logic [11:0] address);
        return address == ADDR_ID
            || address == ADDR_STATUS
            || address == ADDR_LANES;
    endfunction

    function automatic logic is_coefficient(input logic [11:0] address);
        return (address[11:10] == 2'b01 || address[11:10] == 2'b10)
            && address[1:0] == 2'b00
            && address[9:2] < TAPS;
    endfunction

    // ============================================================
    // Core side state read by the cfg side
    // ============================================================

    logic        core_ready;
    logic [4:0]  status_flags;
    logic [31:0] count_rs_fixed;
    logic [31:0] count_rs_failed;
    logic [31:0] count_retimes;
    logic [31:0] count_lock_loss;
    logic        write_ack_toggle;
    logic        write_ok;
    logic        coef_ack_toggle;
    logic        coef_ok;
    logic [19:0] coef_value;

    // ============================================================
    // cfg side: write channel
    // ============================================================

    logic        aw_held;
    logic [11:0] aw_address;
    logic        w_held;
    logic [31:0] w_data;
    logic [3:0]  w_strobe;
    logic        write_waiting;
    logic        write_req_toggle;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;

    // No handshake while the cfg side is in reset
    assign awready = !cfg_reset && !aw_held && !bvalid && !write_waiting;
    assign wready  = !cfg_reset && !w_held && !bvalid && !write_waiting;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            aw_held       <= 1'b0;
            aw_address    <= '0;
            w_held        <= 1'b0;
            w_data        <= '0;
            w_strobe      <= '0;
            write_waiting <= 1'b0;
            bvalid        <= 1'b0;
            bresp         <= RESP_OKAY;
        end else begin
            if (awvalid && awready) begin
                aw_held    <= 1'b1;
                aw_address <= awaddr;
            end

            if (wvalid && wready) begin
                w_held   <= 1'b1;
                w_data   <= wdata;
                w_strobe <= wstrb;
            end

            if (aw_held && w_held) begin
                aw_held <= 1'b0;
                w_held  <= 1'b0;
                if (is_core_register(aw_address)) begin
                    write_waiting <= 1'b1;
                end else begin
                    bvalid <= 1'b1;
                    bresp  <= is_cfg_register(aw_address) || is_coefficient(aw_address) ? RESP_OKAY : RESP_DECERR;
                end
            end

            if (write_waiting && write_ack_toggle == write_req_toggle) begin
                write_waiting <= 1'b0;
                bvalid        <= 1'b1;
                bresp         <= write_ok ? RESP_OKAY : RESP_SLVERR;
            end

            if (bvalid && bready) begin
                bvalid <= 1'b0;
            end
        end
    end

    // Request to the core, reset synchronously with the core
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset && core_in_reset) begin
            write_req_toggle <= 1'b0;
            write_address    <= ADDR_ID;
            write_data       <= '0;
            write_strobe     <= '0;
        end else if (!cfg_reset && aw_held && w_held && is_core_register(aw_address)) begin
            write_req_toggle <= ~write_req_toggle;
            write_address    <= aw_address;
            write_data       <= w_data;
            write_strobe     <= w_strobe;
        end
    end

    // ============================================================
    // cfg side: read channel
    // ============================================================

    logic        read_waiting;
    logic [6:0]  read_timer;
    logic        coef_req_toggle;
    logic [7:0]  coef_index;
    logic        coef_quadrature;
    logic        coef_idle;
    logic        coef_accept;
    logic        coef_deferred;
    logic [7:0]  deferred_index;
    logic        deferred_quadrature;
    logic        coef_issue;
    logic [31:0] read_value;
    logic [1:0]  read_response;

    assign arready = !cfg_reset && !rvalid && !read_waiting;

    // A coefficient read accepted while an earlier readback is still in
    // the core, one cut short by a cfg reset, waits for its answer and
    // is then issued.
    assign coef_idle   = coef_ack_toggle == coef_req_toggle;
    assign coef_accept = arvalid && arready && is_coefficient(araddr) && core_ready;
    assign coef_issue  = (coef_accept && coef_idle) || (coef_deferred && coef_idle);

    always_comb begin
        read_value    = '0;
        read_response = RESP_OKAY;
        case (araddr)
            ADDR_ID: begin
                read_value = ID_VALUE;
            end
            ADDR_LANES: begin
                read_value = LANES;
            end
            ADDR_STATUS: begin
                read_value = {27'd0, status_flags};
            end
            ADDR_CONTROL: begin
                read_value = {24'd0, step, 1'b0, erasure_adapt, adapt_enable, cancel_enable};
            end
            ADDR_BULK_DELAY: begin
                read_value = {22'd0, bulk_delay};
            end
            ADDR_RS_FIXED: begin
                read_value = count_rs_fixed;
            end
            ADDR_RS_FAILED: begin
                read_value = count_rs_failed;
            end
            ADDR_RETIMES: begin
                read_value = count_retimes;
            end
            ADDR_LOCK_LOSS: begin
                read_value = count_lock_loss;
            end
            default: begin
                read_response = RESP_DECERR;
            end
        endcase
        if (is_core_register(araddr) && !core_ready) begin
            read_value    = '0;
            read_response = RESP_SLVERR;
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            rvalid              <= 1'b0;
            rdata               <= '0;
            rresp               <= RESP_OKAY;
            read_waiting        <= 1'b0;
            read_timer          <= '0;
            coef_deferred       <= 1'b0;
            deferred_index      <= '0;
            deferred_quadrature <= 1'b0;
        end else begin
            if (coef_deferred && coef_idle) begin
                coef_deferred <= 1'b0;
            end

            if (arvalid && arready) begin
                if (coef_accept) begin
                    read_waiting        <= 1'b1;
                    read_timer          <= '0;
                    coef_deferred       <= !coef_idle;
                    deferred_index      <= araddr[9:2];
                    deferred_quadrature <= araddr[11];
                end else if (is_coefficient(araddr)) begin
                    rvalid <= 1'b1;
                    rdata  <= '0;
                    rresp  <= RESP_SLVERR;
                end else begin
                    rvalid <= 1'b1;
                    rdata  <= read_value;
                    rresp  <= read_response;
                end
            end

            // Bounded wait: a coefficient read ends with SLVERR when
            // the core does not answer in time.
            if (read_waiting) begin
                read_timer <= read_timer + 1'b1;
                if (!coef_deferred && coef_idle) begin
                    read_waiting <= 1'b0;
                    rvalid       <= 1'b1;
                    rdata        <= {{12{coef_value[19]}}, coef_value};
                    rresp        <= coef_ok ? RESP_OKAY : RESP_SLVERR;
                end else if (read_timer == READ_TIMEOUT - 1) begin
                    read_waiting  <= 1'b0;
                    coef_deferred <= 1'b0;
                    rvalid        <= 1'b1;
                    rdata        <= '0;
                    rresp        <= RESP_SLVERR;
                end
            end

            if (rvalid && rready) begin
                rvalid <= 1'b0;
            end
        end
    end

    // The index holds while the core has a request, across a cfg reset too
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset && core_in_reset) begin
            coef_req_toggle <= 1'b0;
            coef_index      <= '0;
            coef_quadrature <= 1'b0;
        end else if (!cfg_reset && coef_issue) begin
            coef_req_toggle <= ~coef_req_toggle;
            coef_index      <= coef_deferred ? deferred_index : araddr[9:2];
            coef_quadrature <= coef_deferred ? deferred_quadrature : araddr[11];
        end
    end

    // ============================================================
    // Core side: control copies and write requests
    // ============================================================

    logic write_seen_toggle;
    logic write_pending;

    assign write_pending = write_req_toggle != write_seen_toggle;

    // Control values are the core's own copies, reset by the core reset
    // only, so a cfg reset alone leaves the canceller running.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            write_seen_toggle <= cfg_in_reset ? 1'b0 : write_req_toggle;
            write_ack_toggle  <= cfg_in_reset ? 1'b0 : write_req_toggle;
            write_ok          <= 1'b0;
            cancel_enable     <= 1'b0;
            adapt_enable      <= 1'b0;
            erasure_adapt     <= 1'b0;
            step              <= STEP_RESET;
            bulk_delay        <= '0;
            coef_clear        <= 1'b0;
        end else begin
            coef_clear <= 1'b0;
            if (write_pending) begin
                write_seen_toggle <= write_req_toggle;
                write_ack_toggle  <= write_req_toggle;
                write_ok          <= 1'b1;
                if (write_address == ADDR_CONTROL && write_strobe[0]) begin
                    cancel_enable <= write_data[0];
                    adapt_enable  <= write_data[1];
                    erasure_adapt <= write_data[2];
                    step          <= write_data[7:4];
                end
                if (write_address == ADDR_BULK_DELAY) begin
                    if (write_strobe[0]) begin
                        bulk_delay[7:0] <= write_data[7:0];
                    end
                    if (write_strobe[1]) begin
                        bulk_delay[9:8] <= write_data[9:8];
                    end
                    coef_clear <= 1'b1;
                end
            end
        end
    end

    // ============================================================
    // Core side: status and event counters
    // ============================================================

    logic clear_rs_fixed;
    logic clear_rs_failed;
    logic clear_retimes;
    logic clear_lock_loss;

    assign clear_rs_fixed  = write_pending && write_address == ADDR_RS_FIXED;
    assign clear_rs_failed = write_pending && write_address == ADDR_RS_FAILED;
    assign clear_retimes   = write_pending && write_address == ADDR_RETIMES;
    assign clear_lock_loss = write_pending && write_address == ADDR_LOCK_LOSS;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            core_ready      <= 1'b0;
            status_flags    <= '0;
            count_rs_fixed  <= '0;
            count_rs_failed <= '0;
            count_retimes   <= '0;
            count_lock_loss <= '0;
        end else begin
            core_ready   <= 1'b1;
            status_flags <= {1'b1, regen_aligned, tx_running, field_lock, seg_lock};

            if (clear_rs_fixed) begin
                count_rs_fixed <= '0;
            end else if (rs_done && count_rs_fixed != '1) begin
                count_rs_fixed <= count_rs_fixed + rs_corrected;
            end

            if (clear_rs_failed) begin
                count_rs_failed <= '0;
            end else if (rs_done && rs_failed && count_rs_failed != '1) begin
                count_rs_failed <= count_rs_failed + 1'b1;
            end

            if (clear_retimes) begin
                count_retimes <= '0;
            end else if (retime && count_retimes != '1) begin
                count_retimes <= count_retimes + 1'b1;
            end

            if (clear_lock_loss) begin
                count_lock_loss <= '0;
            end else if (seg_lock_lost && count_lock_loss != '1) begin
                count_lock_loss <= count_lock_loss + 1'b1;
            end
        end
    end

    // ============================================================
    // Core side: coefficient readback
    // ============================================================

    logic coef_seen_toggle;

    assign coef_read_index = coef_index;
    assign coef_read_q     = coef_quadrature;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            coef_seen_toggle <= cfg_in_reset ? 1'b0 : coef_req_toggle;
            coef_ack_toggle  <= cfg_in_reset ? 1'b0 : coef_req_toggle;
            coef_ok          <= 1'b0;
            coef_value       <= '0;
            coef_read_req    <= 1'b0;
        end else if (coef_read_req && coef_read_ack) begin
            coef_read_req   <= 1'b0;
            coef_value      <= coef_read_data;
            coef_ok         <= 1'b1;
            coef_ack_toggle <= coef_seen_toggle;
        end else if (coef_req_toggle != coef_seen_toggle && !coef_read_req) begin
            coef_seen_toggle <= coef_req_toggle;
            coef_read_req    <= 1'b1;
        end
    end

endmodule
