// ============================================================
// ecr_regs_counters_tb.sv  Event counters read over AXI4-Lite
// ============================================================

`timescale 1ps / 1ps

module ecr_regs_counters_tb;

    localparam longint T_CORE        = 64'd12500;
    localparam int     AXI_TIMEOUT   = 200;
    localparam logic [11:0] ADDR_CONTROL   = 12'h004;
    localparam logic [11:0] ADDR_RS_FIXED  = 12'h010;
    localparam logic [11:0] ADDR_RS_FAILED = 12'h014;
    localparam logic [11:0] ADDR_RETIMES   = 12'h018;
    localparam logic [11:0] ADDR_LOCK_LOSS = 12'h01C;

    // 2^22 events set bit 22 of every counter. RS_FIXED adds 15 per
    // packet, which carries it to bit 25.
    localparam int          EVENTS    = 1 << 22;
    localparam logic [3:0]  CORRECTED = 4'd15;

    // ============================================================
    // Clocks and resets
    // ============================================================

    // cfg_clk is core_clk divided by two, both changed in one update
    logic core_clk;
    logic cfg_clk;
    logic core_rst_n;
    logic cfg_rst_n;

    initial begin
        core_clk = 1'b0;
        cfg_clk  = 1'b0;
        forever begin
            #(T_CORE / 2);
            core_clk <= 1'b1;
            cfg_clk  <= ~cfg_clk;
            #(T_CORE / 2);
            core_clk <= 1'b0;
        end
    end

    initial begin
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        #100_000;
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
    end

    // ============================================================
    // Registers
    // ============================================================

    logic        awvalid;
    logic        awready;
    logic [11:0] awaddr;
    logic        wvalid;
    logic        wready;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic        bvalid;
    logic        bready;
    logic [1:0]  bresp;
    logic        arvalid;
    logic        arready;
    logic [11:0] araddr;
    logic        rvalid;
    logic        rready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        event_pulse;
    logic        cancel_enable;
    logic        adapt_enable;
    logic        erasure_adapt;

    ecr_regs u_regs (
        .cfg_clk         (cfg_clk),
        .cfg_rst_n       (cfg_rst_n),
        .awvalid         (awvalid),
        .awready         (awready),
        .awaddr          (awaddr),
        .wvalid          (wvalid),
        .wready          (wready),
        .wdata           (wdata),
        .wstrb           (wstrb),
        .bvalid          (bvalid),
        .bready          (bready),
        .bresp           (bresp),
        .arvalid         (arvalid),
        .arready         (arready),
        .araddr          (araddr),
        .rvalid          (rvalid),
        .rready          (rready),
        .rdata           (rdata),
        .rresp           (rresp),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .cancel_enable   (cancel_enable),
        .adapt_enable    (adapt_enable),
        .erasure_adapt   (erasure_adapt),
        .step            (),
        .bulk_delay      (),
        .coef_clear      (),
        .seg_lock        (1'b1),
        .field_lock      (1'b1),
        .tx_running      (1'b1),
        .regen_aligned   (1'b1),
        .rs_done         (event_pulse),
        .rs_corrected    (CORRECTED),
        .rs_failed       (1'b1),
        .retime          (event_pulse),
        .seg_lock_lost   (event_pulse),
        .coef_read_req   (),
        .coef_read_index (),
        .coef_read_q     (),
        .coef_read_ack   (1'b0),
        .coef_read_data  (20'd0)
    );

    int errors;

    initial errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR regs counters at %0t ps: %s", $time, text);
    endtask

    // ============================================================
    // Events
    // ============================================================

    // One event in every core cycle while events_left counts down
    int events_left;

    initial begin
        events_left = 0;
        event_pulse = 1'b0;
    end

    always @(posedge core_clk) begin
        event_pulse <= (events_left > 0);
        if (events_left > 0) begin
            events_left = events_left - 1;
        end
    end

    task automatic send_events(input int count);
        events_left = count;
        wait (events_left == 0);
        repeat (4) @(posedge core_clk);
    endtask

    // ============================================================
    // AXI4-Lite
    // ============================================================

    initial begin
        awvalid = 1'b0;
        awaddr  = '0;
        wvalid  = 1'b0;
        wdata   = '0;
        wstrb   = '0;
        bready  = 1'b0;
        arvalid = 1'b0;
        araddr  = '0;
        rready  = 1'b0;
    end

    // Inputs change 1 ns after a cfg_clk edge and outputs are sampled
    // there too, which is before the next edge.
    task automatic cfg_edge();
        @(posedge cfg_clk);
        #1000;
    endtask

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF);
        int   cycles;
        logic address_taken;
        logic data_taken;
        logic response_seen;

        cfg_edge();
        awaddr  = address;
        awvalid = 1'b1;
        wdata   = data;
        wstrb   = strobe;
        wvalid  = 1'b1;
        cycles  = 0;
        while ((awvalid || wvalid) && cycles < AXI_TIMEOUT) begin
            address_taken = awvalid && awready;
            data_taken    = wvalid && wready;
            cfg_edge();
            if (address_taken) awvalid = 1'b0;
            if (data_taken) wvalid = 1'b0;
            cycles++;
        end

        bready = 1'b1;
        response_seen = 1'b0;
        while (!response_seen && cycles < AXI_TIMEOUT) begin
            response_seen = bvalid;
            if (response_seen && bresp != 2'b00) begin
                fail($sformatf("write to 0x%03x answered %0d", address, bresp));
            end
            cfg_edge();
            cycles++;
        end
        bready  = 1'b0;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        if (!response_seen) begin
            fail($sformatf("write to 0x%03x not answered", address));
        end
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int   cycles;
        logic address_taken;
        logic data_seen;

        cfg_edge();
        araddr  = address;
        arvalid = 1'b1;
        cycles  = 0;
        address_taken = 1'b0;
        while (!address_taken && cycles < AXI_TIMEOUT) begin
            address_taken = arready;
            cfg_edge();
            cycles++;
        end
        arvalid = 1'b0;

        rready    = 1'b1;
        data_seen = 1'b0;
        data      = 'x;
        while (!data_seen && cycles < AXI_TIMEOUT) begin
            data_seen = rvalid;
            data      = rdata;
            if (data_seen && rresp != 2'b00) begin
                fail($sformatf("read of 0x%03x answered %0d", address, rresp));
            end
            cfg_edge();
            cycles++;
        end
        rready = 1'b0;
        if (!data_seen) begin
            fail($sformatf("read of 0x%03x not answered", address));
        end
    endtask

    task automatic expect_counters(input longint events, input string when);
        logic [31:0] value;
        logic [31:0] expected [4];
        string       names [4];
        logic [11:0] addresses [4];
        string       line;

        names     = '{"RS_FIXED", "RS_FAILED", "RETIMES", "LOCK_LOSS_COUNT"};
        addresses = '{ADDR_RS_FIXED, ADDR_RS_FAILED, ADDR_RETIMES, ADDR_LOCK_LOSS};
        expected  = '{32'(events * CORRECTED), 32'(events), 32'(events), 32'(events)};
        line = $sformatf("- %s:", when);
        for (int i = 0; i < 4; i++) begin
            axi_read(addresses[i], value);
            line = $sformatf("%s %s 0x%08x", line, names[i], value);
            if (value !== expected[i]) begin
                fail($sformatf("%s %s reads 0x%08x, expected 0x%08x", names[i], when, value, expected[i]));
            end
        end
        $display("%s", line);
    endtask

    // The core copies of the three CONTROL bits, and bits 3 to 0 of
    // CONTROL as read back (bit 3 reads 0)
    task automatic expect_control(input logic [2:0] want, input string when);
        logic [31:0] value;
        if ({erasure_adapt, adapt_enable, cancel_enable} !== want) begin
            fail($sformatf("ERASURE_ADAPT, ADAPT_EN, CANCEL_EN at the core %b %s, expected %b",
                           {erasure_adapt, adapt_enable, cancel_enable}, when, want));
        end
        axi_read(ADDR_CONTROL, value);
        if (value[3:0] !== {1'b0, want}) begin
            fail($sformatf("CONTROL reads 0x%08x %s, expected bits 3 to 0 %b",
                           value, when, {1'b0, want}));
        end
    endtask

    // ============================================================
    // Sequence
    // ============================================================

    initial begin
        wait (core_rst_n && cfg_rst_n);
        repeat (10) @(posedge core_clk);
        expect_counters(0, "after reset");

        send_events(EVENTS - 1);
        expect_counters(EVENTS - 1, "after 2^22 - 1 events");
        send_events(1);
        expect_counters(EVENTS, "after 2^22 events");

        // A write of any value clears a counter
        axi_write(ADDR_RS_FIXED, 32'hFFFF_FFFF);
        axi_write(ADDR_RS_FAILED, 32'hFFFF_FFFF);
        axi_write(ADDR_RETIMES, 32'hFFFF_FFFF);
        axi_write(ADDR_LOCK_LOSS, 32'hFFFF_FFFF);
        expect_counters(0, "after clearing");

        // Core copies of the CONTROL bits, ERASURE_ADAPT alone
        expect_control(3'b000, "after reset");
        axi_write(ADDR_CONTROL, 32'h0000_0004);
        expect_control(3'b100, "after writing 0x004");
        // Byte 0's strobe low: no CONTROL bit changes
        axi_write(ADDR_CONTROL, 32'h0000_0003, 4'b1110);
        expect_control(3'b100, "after writing 0x003 with byte 0's strobe low");
        axi_write(ADDR_CONTROL, 32'h0000_0003);
        expect_control(3'b011, "after writing 0x003");

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
