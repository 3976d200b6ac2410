// ============================================================
// ecr_interleavers_tb.sv  Unit test of the byte interleavers
// ============================================================

`timescale 1ns/1ps

module ecr_interleavers_tb;

    parameter int SEED         = 1;
    parameter int ACK_WAIT_MAX = 8;
    parameter int READ_DELAY   = 2;

    localparam int FIELD_BYTES  = 64584;
    localparam int PACKET_BYTES = 207;
    localparam int BRANCHES     = 52;
    localparam int DELAY_BYTES  = 10608;
    localparam int LATENCY_MAX  = 24;

    // Receive stream: whole first field, then into the second
    localparam int RX_BYTES      = FIELD_BYTES + 12000;
    localparam int LOCK_OFF_FROM = 20000;
    localparam int LOCK_OFF_TO   = 20500;
    localparam int BAD_AT        = 40000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6.25 clk = ~clk;

    int unsigned cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    int errors = 0;

    function automatic logic [7:0] codeword_byte(int field, int packet, int position);
        int unsigned mixed;
        mixed = (field * FIELD_BYTES + packet * PACKET_BYTES + position + 1) * 32'd2654435761;
        return mixed[20:13];
    endfunction

    // Reference interleaver: branch j is a FIFO of 4j bytes, kept as a ring.
    // A place not yet written gives 0, or, when the request's codeword
    // position b is given, the invalid-packet pattern byte of position
    // (b - j) mod 207, the byte that would have entered 208 j bytes earlier.
    class interleaver_model;
        logic [7:0] ring [BRANCHES][4*BRANCHES];
        bit         written [BRANCHES][4*BRANCHES];
        int         head [BRANCHES];

        function new();
            for (int branch = 0; branch < BRANCHES; branch++) begin
                head[branch] = 0;
                for (int place = 0; place < 4 * BRANCHES; place++) begin
                    ring[branch][place]    = 8'd0;
                    written[branch][place] = 1'b0;
                end
            end
        endfunction

        function logic [7:0] shift(int branch, logic [7:0] entering, int position = -1);
            logic [7:0] leaving;
            if (branch == 0) begin
                return entering;
            end
            leaving = ring[branch][head[branch]];
            if (!written[branch][head[branch]] && position >= 0) begin
                leaving = (((position - branch + PACKET_BYTES) % PACKET_BYTES) <= 10) ? 8'hFF : 8'h00;
            end
            written[branch][head[branch]] = 1'b1;
            ring[branch][head[branch]] = entering;
            head[branch] = (head[branch] + 1) % (4 * branch);
            return leaving;
        endfunction
    endclass

    // ============================================================
    // Deinterleaver
    // ============================================================

    logic        seg_lock = 1'b0;
    logic        tdb_valid = 1'b0;
    logic [15:0] tdb_index = '0;
    logic        tdb_field = 1'b0;
    logic [7:0]  tdb_byte = '0;
    logic        tdb_good = 1'b0;

    logic        cwb_valid;
    logic [8:0]  cwb_packet;
    logic [7:0]  cwb_pos;
    logic [7:0]  cwb_byte;
    logic        cwb_good;
    logic        cwb_field;

    ecr_deinterleave u_deinterleave (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .seg_lock   (seg_lock),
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

    typedef struct {
        int         packet;
        int         position;
        logic       field;
        logic       good;
        logic [7:0] value;
        int unsigned sent;
    } rx_expect_t;

    rx_expect_t rx_expected [$];
    int         rx_checked = 0;
    int         rx_good_seen = 0;
    int         rx_field_crossings = 0;
    int         rx_latency_max = 0;
    bit         rx_done = 1'b0;

    interleaver_model rx_source = new();

    task automatic run_receive_stream();
        int run;
        run = 0;

        for (int stream_byte = 0; stream_byte < RX_BYTES; stream_byte++) begin
            int         field;
            int         index;
            int         source;
            int         source_field;
            int         source_index;
            int         gap;
            logic [7:0] interleaved;
            logic       good;
            logic       lock;
            rx_expect_t wanted;

            field = stream_byte / FIELD_BYTES;
            index = stream_byte % FIELD_BYTES;

            // Interleave
            interleaved = rx_source.shift(index % BRANCHES, codeword_byte(field, index / PACKET_BYTES, index % PACKET_BYTES));

            // Channel state
            lock = !(stream_byte >= LOCK_OFF_FROM && stream_byte < LOCK_OFF_TO);
            good = !(stream_byte >= BAD_AT && stream_byte < BAD_AT + 3);

            // Expected codeword byte, 10,608 bytes back
            source       = stream_byte - DELAY_BYTES;
            source_field = (source >= 0) ? source / FIELD_BYTES : -1;
            source_index = (source + FIELD_BYTES) % FIELD_BYTES;
            wanted.packet   = source_index / PACKET_BYTES;
            wanted.position = source_index % PACKET_BYTES;
            wanted.field    = source_field[0];
            wanted.good     = good && lock && (run >= DELAY_BYTES);
            wanted.value    = wanted.good ? codeword_byte(source_field, wanted.packet, wanted.position) : 8'd0;
            run = (good && lock) ? ((run < DELAY_BYTES) ? run + 1 : run) : 0;

            @(posedge clk);
            #1;
            wanted.sent = cycle;
            rx_expected.push_back(wanted);
            seg_lock  = lock;
            tdb_valid = 1'b1;
            tdb_index = 16'(index);
            tdb_field = field[0];
            tdb_byte  = interleaved;
            tdb_good  = good;
            @(posedge clk);
            #1;
            tdb_valid = 1'b0;
            tdb_byte  = 8'hxx;

            // Mostly the bus limit, sometimes slower
            gap = ($urandom_range(0, 3) == 0) ? $urandom_range(3, 30) : 2;
            repeat (gap) @(posedge clk);
        end
        repeat (20) @(posedge clk);
        rx_done = 1'b1;
    endtask

    always @(negedge clk) begin
        if (rst_n && cwb_valid) begin
            rx_expect_t wanted;
            if (rx_expected.size() == 0) begin
                $display("ERROR deinterleave: output without input at cycle %0d", cycle);
                errors++;
            end else begin
                wanted = rx_expected.pop_front();
                if (cycle - wanted.sent > rx_latency_max) begin
                    rx_latency_max = cycle - wanted.sent;
                end
                if (cwb_packet !== 9'(wanted.packet) || cwb_pos !== 8'(wanted.position) ||
                    cwb_field !== wanted.field || cwb_good !== wanted.good || cwb_byte !== wanted.value) begin
                    if (errors < 20) begin
                        $display("ERROR deinterleave byte %0d: got packet %0d pos %0d field %0d good %0d byte %02h, want %0d %0d %0d %0d %02h",
                                 rx_checked, cwb_packet, cwb_pos, cwb_field, cwb_good, cwb_byte,
                                 wanted.packet, wanted.position, wanted.field, wanted.good, wanted.value);
                    end
                    errors++;
                end
                if (wanted.good) begin
                    rx_good_seen++;
                end
                if (wanted.good && wanted.packet == 0 && wanted.position == 0) begin
                    rx_field_crossings++;
                end
                rx_checked++;
            end
        end
    end

    // ============================================================
    // Interleaver
    // ============================================================

    logic        rib_req = 1'b0;
    logic [15:0] rib_index = '0;
    logic        rib_field = 1'b0;
    logic        rib_valid;
    logic [7:0]  rib_byte;

    logic        cwr_req;
    logic [7:0]  cwr_addr;
    logic        cwr_ack = 1'b0;
    logic        cwr_rvalid = 1'b0;
    logic [31:0] cwr_rdata = '0;
    logic        cwr_release;
    logic [1:0]  cwr_release_slot;
    logic [3:0]  cw_ready = '0;
    logic [35:0] cw_packet = '0;
    logic [3:0]  cw_field = '0;

    ecr_interleave u_interleave (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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

    // ------------------------------------------------------------
    // Codeword buffer model
    // ------------------------------------------------------------

    logic [31:0] cw_words [256];
    int          tx_fill_kind [4];

    // Kind 0 is a valid packet. Kinds 1 to 3 leave it not ready, with the
    // wrong field parity or with a stale packet index.
    task automatic fill_slot(int packet, logic field, bit random_kind = 1'b1);
        int slot;
        int kind;
        slot = packet % 4;
        kind = ($urandom_range(0, 9) < 7 || !random_kind) ? 0 : $urandom_range(1, 3);
        for (int position = 0; position < PACKET_BYTES; position++) begin
            cw_words[64 * slot + position / 4][8 * (position % 4) +: 8] = codeword_byte(field, packet, position);
        end
        cw_ready[slot]           = (kind != 1);
        cw_field[slot]           = (kind == 2) ? ~field : field;
        cw_packet[9 * slot +: 9] = 9'((kind == 3) ? (packet + 308) % 312 : packet);
        tx_fill_kind[slot]       = kind;
    endtask

    // Read port: ack after a random wait, data a fixed time after ack.
    // Inputs change at the falling edge and are sampled at the next rising one.
    int tx_reads = 0;
    bit tx_slowest_read = 1'b0;

    initial begin
        forever begin
            @(negedge clk);
            if (rst_n && cwr_req) begin
                logic [7:0] address;
                repeat (tx_slowest_read ? ACK_WAIT_MAX : $urandom_range(0, ACK_WAIT_MAX)) @(negedge clk);
                tx_slowest_read = 1'b0;
                address = cwr_addr;
                cwr_ack = 1'b1;
                @(negedge clk);
                cwr_ack = 1'b0;
                repeat (READ_DELAY - 1) @(negedge clk);
                cwr_rvalid = 1'b1;
                cwr_rdata  = cw_words[address];
                tx_reads++;
                @(negedge clk);
                cwr_rvalid = 1'b0;
                cwr_rdata  = 32'hxxxxxxxx;
            end
        end
    end

    // ------------------------------------------------------------
    // Requests and reference
    // ------------------------------------------------------------

    interleaver_model tx_reference = new();
    int         tx_checked = 0;
    int         tx_valid_bytes = 0;
    int         tx_pattern_bytes = 0;
    int         tx_releases_expected = 0;
    int         tx_releases_seen = 0;
    int         tx_latency_max = 0;
    int         tx_reload_latency_max = 0;
    bit         tx_done = 1'b0;

    // A run of requests from a start index, with the transmit field
    // parity following index wraps
    task automatic request_run(int start_index, int field, int count, ref int previous, ref bit packet_valid);
        int index;
        index = start_index;
        for (int request = 0; request < count; request++) begin
            int          packet;
            int          position;
            int          slot;
            int          branch;
            int unsigned taken;
            int          latency;
            bit          reload;
            logic [7:0]  entering;
            logic [7:0]  leaving;
            bit          release_expected;

            packet   = index / PACKET_BYTES;
            position = index % PACKET_BYTES;
            slot     = packet % 4;
            branch   = index % BRANCHES;
            reload   = (index != 0) && (index != previous + 1);

            // Codeword buffer keeps two packets ahead. A reload lands on a
            // valid packet whose read is acknowledged last, the worst case.
            if (reload) begin
                fill_slot(packet, field[0], 1'b0);
                tx_slowest_read = 1'b1;
                fill_slot((packet + 1) % 312, (packet == 311) ? ~field[0] : field[0]);
            end
            if (position == 0) begin
                fill_slot((packet + 2) % 312, (packet >= 310) ? ~field[0] : field[0]);
            end

            if (position == 0 || reload) begin
                packet_valid = cw_ready[slot] && cw_packet[9 * slot +: 9] == 9'(packet) && cw_field[slot] == field[0];
            end
            entering = packet_valid ? codeword_byte(field, packet, position) : ((position <= 10) ? 8'hFF : 8'h00);
            leaving = tx_reference.shift(branch, entering, position);
            release_expected = packet_valid && position == PACKET_BYTES - 1;

            @(posedge clk);
            #1;
            rib_req   = 1'b1;
            rib_index = 16'(index);
            rib_field = field[0];
            taken     = cycle;
            do begin
                @(negedge clk);
                if (cwr_release && !rib_valid) begin
                    $display("ERROR interleave: release without answer at cycle %0d", cycle);
                    errors++;
                end
            end while (!rib_valid);
            latency = cycle - taken;

            if (rib_byte !== leaving || cwr_release !== release_expected ||
                (release_expected && cwr_release_slot !== 2'(slot))) begin
                if (errors < 20) begin
                    $display("ERROR interleave index %0d: got %02h release %0d slot %0d, want %02h release %0d slot %0d",
                             index, rib_byte, cwr_release, cwr_release_slot, leaving, release_expected, slot);
                end
                errors++;
            end
            if (latency > LATENCY_MAX) begin
                $display("ERROR interleave index %0d: latency %0d", index, latency);
                errors++;
            end
            if (reload) begin
                tx_reload_latency_max = (latency > tx_reload_latency_max) ? latency : tx_reload_latency_max;
            end else begin
                tx_latency_max = (latency > tx_latency_max) ? latency : tx_latency_max;
            end
            if (cwr_release) begin
                tx_releases_seen++;
                cw_ready[cwr_release_slot] = 1'b0;
            end
            tx_releases_expected += release_expected;
            tx_valid_bytes       += packet_valid;
            tx_pattern_bytes     += !packet_valid;
            tx_checked++;

            if ($urandom_range(0, 2) == 0) begin
                @(posedge clk);
                #1;
                rib_req   = 1'b0;
                rib_index = 16'hxxxx;
                repeat ($urandom_range(0, 12)) @(posedge clk);
            end

            previous = index;
            index++;
            if (index == FIELD_BYTES) begin
                index = 0;
                field++;
            end
        end
        rib_req = 1'b0;
    endtask

    task automatic run_transmit_stream();
        int previous;
        bit packet_valid;
        previous     = -10;
        packet_valid = 1'b0;

        // Start mid-field, cross into the next field past the full delay
        request_run(FIELD_BYTES - 3000, 0, 3000 + DELAY_BYTES + 1500, previous, packet_valid);

        // Jumps forward and back, mid-packet
        request_run(30001, 1, 900, previous, packet_valid);
        request_run(5000, 1, 900, previous, packet_valid);

        // New field start out of sequence
        request_run(0, 0, 600, previous, packet_valid);
        tx_done = 1'b1;
    endtask

    // ============================================================
    // Sequence
    // ============================================================

    initial begin
        void'($urandom(SEED));
        for (int word = 0; word < 256; word++) begin
            cw_words[word] = '0;
        end
        repeat (5) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);

        fork
            run_receive_stream();
            run_transmit_stream();
        join

        if (rx_expected.size() != 0) begin
            $display("ERROR deinterleave: %0d bytes never came out", rx_expected.size());
            errors++;
        end
        if (rx_checked != RX_BYTES) begin
            $display("ERROR deinterleave: %0d of %0d bytes checked", rx_checked, RX_BYTES);
            errors++;
        end
        if (rx_field_crossings < 2) begin
            $display("ERROR deinterleave: no good field boundary seen");
            errors++;
        end
        if (tx_releases_seen != tx_releases_expected) begin
            $display("ERROR interleave: %0d releases, %0d expected", tx_releases_seen, tx_releases_expected);
            errors++;
        end

        $display("deinterleave: %0d bytes checked, %0d good, latency %0d cycles",
                 rx_checked, rx_good_seen, rx_latency_max);
        $display("interleave: %0d requests checked (%0d valid, %0d pattern), %0d reads, %0d releases",
                 tx_checked, tx_valid_bytes, tx_pattern_bytes, tx_reads, tx_releases_seen);
        $display("interleave: latency at most %0d cycles, %0d after a reload (ack wait up to %0d, read delay %0d)",
                 tx_latency_max, tx_reload_latency_max, ACK_WAIT_MAX, READ_DELAY);
        if (errors == 0) begin
            $display("ecr_interleavers_tb: 2 passed, 0 failed");
            $finish;
        end else begin
            $display("ecr_interleavers_tb: %0d errors", errors);
            $fatal(1, "ecr_interleavers_tb failed");
        end
    end

    // Watchdog
    initial begin
        #(12.5 * 2_000_000);
        $fatal(1, "ecr_interleavers_tb: timeout");
    end

endmodule
