// ============================================================
// ecr_tb_pkg.sv  Testbench records and scoreboards
// ============================================================

package ecr_tb_pkg;

    import ecr_model_pkg::*;

    // ============================================================
    // Reporting
    // ============================================================

    int    error_count = 0;
    string first_error = "";
    int    report_limit = 40;

    int    error_kinds [string];

    function automatic void fail(string message);
        string kind;
        kind = "";
        // group messages that differ only in their numbers
        for (int i = 0; i < message.len(); i++) begin
            bit number;
            number = message[i] >= "0" && message[i] <= "9";
            if (number && message[i] == "0" && i + 1 < message.len() && message[i + 1] == "x") begin
                i += 2;
                while (i < message.len() && ((message[i] >= "0" && message[i] <= "9")
                                             || (message[i] >= "a" && message[i] <= "f"))) begin
                    i++;
                end
                i--;
            end
            if (number) begin
                if (kind.len() == 0 || kind[kind.len() - 1] != "#") begin
                    kind = {kind, "#"};
                end
            end else begin
                kind = {kind, string'(message[i])};
            end
        end
        if (error_kinds.exists(kind)) begin
            error_kinds[kind]++;
        end else begin
            error_kinds[kind] = 1;
        end
        error_count++;
        if (error_count == 1) begin
            first_error = message;
            $display("BENCH FAIL: %s", message);
        end
        if (error_count <= report_limit) begin
            $error("%s", message);
        end
    endfunction

    function automatic void error_summary();
        foreach (error_kinds[kind]) begin
            $display("  %6d x %s", error_kinds[kind], kind);
        end
    endfunction

    function automatic void note(string message);
        $display("[%0t] %s", $time, message);
    endfunction

    // ============================================================
    // Codeword buffer events
    // ============================================================

    // Filled by the RTL probe, and left empty in a netlist build
    typedef struct {
        bit     ready;
        bit     found;
        int     packet;
        bit     parity;
        longint edge_index;
        real    time_ns;
    } buffer_event_t;

    buffer_event_t buffer_events [$];

    function automatic void buffer_event(bit ready, bit found, int packet, bit parity, longint edge_index,
                                         real time_ns);
        buffer_event_t entry;
        entry.ready = ready;
        entry.found = found;
        entry.packet = packet;
        entry.parity = parity;
        entry.edge_index = edge_index;
        entry.time_ns = time_ns;
        buffer_events.push_back(entry);
    endfunction

    // ============================================================
    // Core slots and resets
    // ============================================================

    // Filled by the slot probe, and left empty in a netlist build
    typedef struct {
        real        time_ns;
        logic       valid;
        logic [9:0] sample_i;
        logic [9:0] sample_q;
        logic [7:0] soft_symbol;
    } slot_event_t;

    slot_event_t slot_events [$];

    // Core domain reset intervals, end -1 while in reset
    real core_reset_from [$];
    real core_reset_to [$];

    function automatic void slot_event(real time_ns, logic valid, logic [9:0] sample_i, logic [9:0] sample_q,
                                       logic [7:0] soft_symbol);
        slot_event_t entry;
        entry.time_ns = time_ns;
        entry.valid = valid;
        entry.sample_i = sample_i;
        entry.sample_q = sample_q;
        entry.soft_symbol = soft_symbol;
        slot_events.push_back(entry);
    endfunction

    function automatic void core_reset_change(bit asserted, real time_ns);
        if (asserted) begin
            core_reset_from.push_back(time_ns);
            core_reset_to.push_back(-1.0);
        end else if (core_reset_to.size() > 0 && core_reset_to[$] < 0.0) begin
            core_reset_to[$] = time_ns;
        end else begin
            core_reset_from.push_back(0.0);
            core_reset_to.push_back(time_ns);
        end
    endfunction

    // True when the core domain was in reset at a time
    function automatic bit core_in_reset(real time_ns, output real from_ns, output real to_ns);
        for (int i = core_reset_from.size() - 1; i >= 0; i--) begin
            if (core_reset_from[i] <= time_ns && (core_reset_to[i] < 0.0 || time_ns < core_reset_to[i])) begin
                from_ns = core_reset_from[i];
                to_ns = core_reset_to[i];
                return 1;
            end
        end
        return 0;
    endfunction

    // ============================================================
    // Received stream record
    // ============================================================

    localparam int STREAM_RING = 1 << 20;
    localparam int VIRTUAL_REACH = 70 * SYMBOLS_PER_SEGMENT;
    localparam int EDGE_RING   = 1 << 17;

    typedef struct {
        longint stamp;           // abs stream index held, -1 when empty
        int     z;
        real    time_ns;         // rx edge that captured it
        longint edge_index;
    } stream_entry_t;

    typedef struct {
        longint stamp;           // rx edge index held
        longint stream;          // abs stream index driven, -1 for none
        bit     valid;
        int     sample_i;
        int     sample_q;
        int     soft_symbol;
        int     main_i;
        int     main_q;
        int     level;
    } edge_entry_t;

    typedef struct {
        longint first;
        longint last;
    } zone_t;

    class ecr_rx_record;
        stream_entry_t by_stream [STREAM_RING];
        edge_entry_t   by_edge   [EDGE_RING];
        zone_t         zones [$];    // abs stream ranges whose packets may be lost
        zone_t         erased [$];   // abs stream ranges of erased data symbols
        longint        first_edge = -1;
        longint        first_stream;
        real           start_ns;
        real           period_ns;

        function new();
            foreach (by_stream[i]) begin
                by_stream[i].stamp = -1;
            end
            foreach (by_edge[i]) begin
                by_edge[i].stamp = -1;
            end
        endfunction

        function void add_zone(longint first, longint last);
            zone_t zone;
            zone.first = first;
            zone.last = last;
            zones.push_back(zone);
        endfunction

        function bit in_zone(longint first, longint last);
            foreach (zones[i]) begin
                if (zones[i].last >= first && zones[i].first <= last) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        function void add_erased(longint first, longint last);
            zone_t zone;
            zone.first = first;
            zone.last = last;
            erased.push_back(zone);
        endfunction

        function bit in_erased(longint first, longint last);
            foreach (erased[i]) begin
                if (erased[i].last >= first && erased[i].first <= last) begin
                    return 1;
                end
            end
            return 0;
        endfunction

        // Stream index at an rx edge; edges before the first driven symbol
        // are extrapolated, because the stream ran before the bench joined it.
        longint        last_edge = -1;
        longint        last_stream;
        longint        epoch_edge [$];
        longint        epoch_stream [$];

        // A jump of the stream starts a new timing epoch.
        function void received(longint edge_index, longint stream);
            if (last_edge < 0 || stream != last_stream + (edge_index - last_edge)) begin
                epoch_edge.push_back(edge_index);
                epoch_stream.push_back(stream);
            end
            last_edge = edge_index;
            last_stream = stream;
        endfunction

        // Stream index at an rx edge in the present input timing, which
        // is extended backwards over the time before it began.
        function longint stream_at_edge(longint index);
            if (last_edge < 0) begin
                return -1;
            end
            return last_stream - (last_edge - index);
        endfunction

        // Capture time of a stream symbol: as received, else in the
        // timing of the latest epoch it can belong to
        function bit stream_time(longint index, output real time_ns);
            if (has_stream(index)) begin
                time_ns = by_stream[index % STREAM_RING].time_ns;
                return 1;
            end
            for (int i = epoch_edge.size() - 1; i >= 0; i--) begin
                if (index >= epoch_stream[i] - VIRTUAL_REACH || i == 0) begin
                    time_ns = start_ns + real'(epoch_edge[i] + (index - epoch_stream[i])) * period_ns;
                    return 1;
                end
            end
            return 0;
        endfunction

        function bit has_stream(longint index);
            return by_stream[index % STREAM_RING].stamp == index;
        endfunction

        function bit has_edge(longint index);
            return index >= 0 && by_edge[index % EDGE_RING].stamp == index;
        endfunction
    endclass

    function automatic longint stream_index(int field, int segment, int position);
        return longint'(field) * SYMBOLS_PER_FIELD + segment * SYMBOLS_PER_SEGMENT + position;
    endfunction

    // Abs stream index of the data segment that carries air byte k of a field
    function automatic longint air_byte_symbol(int field, int k);
        int segment;
        segment = k / CODEWORD_BYTES;
        return stream_index(field + segment / PACKETS_PER_FIELD, 1 + segment % PACKETS_PER_FIELD, 0);
    endfunction

    // ============================================================
    // Regenerated stream scoreboard
    // ============================================================

    typedef enum int {
        PACKET_VALID,            // must be sent as decoded
        PACKET_INVALID,          // must be the invalid-packet pattern (or 0x00 from an unwritten branch)
        PACKET_EITHER,           // decoded or invalid, consistently
        PACKET_UNJUDGED          // data symbols erased on air
    } packet_rule_t;

    localparam int EXTRA_LATE = 3 * SYMBOLS_PER_SEGMENT;

    class ecr_tx_checker;
        ecr_transmitter transmitter;
        ecr_rx_record   record;
        real            period_ns;

        // Transmit position, once anchored
        bit     anchored;
        bit     retime_allowed;
        bit     gap_allowed;
        bit     fresh_start;

        // The first start after a core reset is judged without the 0x00
        // of unwritten branches when exact_first_start is set
        bit     exact_first_start;
        bit     exact;
        int     field;
        int     segment;
        int     position;
        int     first_field_lock;

        // Encoder tracking
        bit     z2_known [TRELLIS_ENCODERS];
        bit     last_z2 [TRELLIS_ENCODERS];
        bit     state_known [TRELLIS_ENCODERS];
        int     state_seen [TRELLIS_ENCODERS];
        bit     s1 [TRELLIS_ENCODERS];
        bit     s2 [TRELLIS_ENCODERS];
        int     pending_z0 [TRELLIS_ENCODERS];
        int     byte_bits [TRELLIS_ENCODERS];
        int     byte_mask [TRELLIS_ENCODERS];
        bit     byte_known [TRELLIS_ENCODERS];
        int     tail [TRELLIS_ENCODERS];
        bit     tail_known;

        // Bytes of tx air positions below this are not judged (after a restart)
        longint unjudged_until;
        longint air_position;

        // Judged bits of each air byte of the first run through the
        // re-interleaver after an exact start
        longint start_air;
        int     start_masks [longint];

        // Figures
        real    delay_min;
        real    delay_max;
        longint symbols_checked;
        longint bytes_checked;
        longint bytes_valid;
        longint bytes_invalid;
        longint symbols_equal;
        longint symbols_compared;
        longint anchors;
        int     packets_seen_valid [longint];
        int     packets_seen_invalid [longint];
        bit     packets_mixed [longint];
        int     worst_case_field;
        bit     worst_case_seen [int];

        function new(ecr_transmitter source, ecr_rx_record received, real period);
            transmitter = source;
            record = received;
            period_ns = period;
            anchored = 0;
            retime_allowed = 0;
            gap_allowed = 0;
            fresh_start = 1;
            exact_first_start = 0;
            exact = 0;
            first_field_lock = -1000;
            delay_min = 1.0e12;
            delay_max = -1.0e12;
            symbols_checked = 0;
            bytes_checked = 0;
            bytes_valid = 0;
            bytes_invalid = 0;
            symbols_equal = 0;
            symbols_compared = 0;
            anchors = 0;
            unjudged_until = 0;
            worst_case_field = -1000;
            forget_encoders();
        endfunction

        function void forget_encoders();
            for (int e = 0; e < TRELLIS_ENCODERS; e++) begin
                z2_known[e] = 0;
                state_known[e] = 0;
                state_seen[e] = 0;
                byte_known[e] = 1;
                byte_bits[e] = 0;
                byte_mask[e] = 0;
            end
            tail_known = 0;
        endfunction

        function void unanchor();
            anchored = 0;
        endfunction

        // A field lock that retimes the position bus restarts the trellis
        // decoder's good count, so the bytes of the first data segment
        // after that field sync may be lost.
        function void field_lock_retime(int at_field);
            record.add_zone(stream_index(at_field, 0, 0), stream_index(at_field, 2, 0) - 1);
        endfunction

        // Packet rule from the receive history
        function packet_rule_t rule(int packet_field, int packet);
            longint first;
            longint last;
            if (packet_field < first_field_lock) begin
                return PACKET_INVALID;
            end
            first = air_byte_symbol(packet_field, CODEWORD_BYTES * packet) - 2 * SYMBOLS_PER_SEGMENT;
            last = air_byte_symbol(packet_field, CODEWORD_BYTES * packet + CODEWORD_BYTES - 1 + INTERLEAVE_DELAY)
                   + 2 * SYMBOLS_PER_SEGMENT + EXTRA_LATE;
            // An uncorrectable packet is sent as received, and what the
            // decoders make of erased symbols is not modelled here.
            if (record.in_erased(first, last)) begin
                return PACKET_UNJUDGED;
            end
            if (record.in_zone(first, last)) begin
                return PACKET_EITHER;
            end
            return PACKET_VALID;
        endfunction

        // Anchor at a transmitted segment start: find the received
        // segment start 54 segments earlier, within one symbol period.
        function bit anchor(real time_ns, bit field_flag);
            real    target;
            longint guess;
            target = time_ns - REGEN_DELAY_SYMBOLS * period_ns;
            guess = longint'($floor((target - record.start_ns) / period_ns));
            for (longint candidate = guess - 2; candidate <= guess + 2; candidate++) begin
                longint stream;
                real    delay;
                stream = record.stream_at_edge(candidate);
                if (stream < 0) begin
                    continue;
                end
                delay = (time_ns - (record.start_ns + real'(candidate) * period_ns)) / period_ns;
                if (stream % SYMBOLS_PER_SEGMENT == 0 && delay >= REGEN_DELAY_SYMBOLS - 1.001
                    && delay <= REGEN_DELAY_SYMBOLS + 1.001) begin
                    field = int'(stream / SYMBOLS_PER_FIELD);
                    segment = int'((stream % SYMBOLS_PER_FIELD) / SYMBOLS_PER_SEGMENT);
                    position = 0;
                    if (field_flag && segment != 0) begin
                        continue;
                    end
                    anchored = 1;
                    anchors++;
                    note($sformatf("transmit anchored at field %0d segment %0d, delay %0.3f symbol periods",
                                   field, segment, delay));
                    return 1;
                end
            end
            return 0;
        endfunction

        function void measure(real time_ns);
            real rx_time;
            real delay;
            if (!record.stream_time(stream_index(field, segment, position), rx_time)) begin
                return;
            end
            delay = (time_ns - rx_time) / period_ns;
            if (delay < delay_min) begin
                delay_min = delay;
            end
            if (delay > delay_max) begin
                delay_max = delay;
            end
            if (delay < REGEN_DELAY_SYMBOLS - 1.001 || delay > REGEN_DELAY_SYMBOLS + 1.001) begin
                fail($sformatf("received to regenerated delay %0.3f symbol periods at field %0d segment %0d, expected 44928 within one",
                               delay, field, segment));
            end
        endfunction

        // One symbol from the east pins
        bit waiting_for_segment = 0;

        function void symbol(bit valid, int z, bit seg_flag, bit field_flag, real time_ns);
            if (!valid) begin
                if (anchored) begin
                    if (!gap_allowed) begin
                        fail($sformatf("tx_valid fell at field %0d segment %0d symbol %0d", field, segment, position));
                    end
                    anchored = 0;
                end
                if (seg_flag || field_flag) begin
                    fail("sync flag while tx_valid is 0");
                end
                return;
            end

            if (anchored && retime_allowed
                && ((seg_flag && position != 0) || (field_flag && (segment != 0 || position != 0)))) begin
                note("transmit timing moved");
                anchored = 0;
            end

            if (!anchored) begin
                if (!seg_flag) begin
                    if (!waiting_for_segment) begin
                        fail($sformatf("transmit started away from a segment start at %0.1f ns", time_ns));
                    end
                    waiting_for_segment = 1;
                    return;
                end
                if (!anchor(time_ns, field_flag)) begin
                    fail($sformatf("no received segment start 44928 symbol periods (within one) before the transmitted one at %0.1f ns",
                                   time_ns));
                    waiting_for_segment = 1;
                    return;
                end
                waiting_for_segment = 0;
                forget_encoders();
                unjudged_until = fresh_start ? 0 : air_index_now() + INTERLEAVE_DELAY + 2 * CODEWORD_BYTES;
                exact = exact_first_start && fresh_start;
                if (exact) begin
                    start_air = air_index_now();
                    start_masks.delete();
                end
                fresh_start = 0;
            end

            symbols_checked++;
            check_flags(seg_flag, field_flag);
            if (position == 0) begin
                measure(time_ns);
            end
            if (position < 4) begin
                expect_symbol(z, segment_sync_symbol(position), "segment sync");
            end else if (segment == 0) begin
                field_sync(z);
            end else begin
                data_symbol(z);
            end
            compare_received(z);
            advance();
        endfunction

        function longint air_index_now();
            return longint'(field) * BYTES_PER_FIELD + (segment == 0 ? 0 : (segment - 1) * CODEWORD_BYTES);
        endfunction

        function void check_flags(bit seg_flag, bit field_flag);
            bit want_seg;
            bit want_field;
            want_seg = (position == 0);
            want_field = (position == 0 && segment == 0);
            if (seg_flag != want_seg || field_flag != want_field) begin
                fail($sformatf("sync flags %0d%0d at field %0d segment %0d symbol %0d, expected %0d%0d",
                               seg_flag, field_flag, field, segment, position, want_seg, want_field));
            end
        endfunction

        function void expect_symbol(int z, int want, string what);
            if (z != want) begin
                fail($sformatf("%s symbol at field %0d segment %0d symbol %0d: z = %0d, expected %0d",
                               what, field, segment, position, z, want));
            end
        endfunction

        function void field_sync(int z);
            if (position < 820) begin
                expect_symbol(z, field_sync_symbol(position, !field[0]), "field sync");
            end else if (tail_known) begin
                expect_symbol(z, tail[position - 820], "precode");
            end
        endfunction

        function void compare_received(int z);
            longint stream;
            stream = stream_index(field, segment, position);
            if (record.has_stream(stream)) begin
                symbols_compared++;
                if (record.by_stream[stream % STREAM_RING].z == z) begin
                    symbols_equal++;
                end
            end
        endfunction

        function void data_symbol(int z);
            trellis_slot_t slot;
            int            e;
            bit            z2;
            bit            z1;
            bit            z0;
            int            s;
            s = position - 4;
            slot = trellis_slot(segment - 1, s);
            e = slot.encoder;
            z2 = z[2];
            z1 = z[1];
            z0 = z[0];

            if (segment == SEGMENTS_PER_FIELD - 1 && s >= DATA_SYMBOLS - TRELLIS_ENCODERS) begin
                tail[s - (DATA_SYMBOLS - TRELLIS_ENCODERS)] = z;
                if (s == DATA_SYMBOLS - 1) begin
                    tail_known = 1;
                end
            end

            // Convolutional code: Z0 = S2, S1 <= S2, S2 <= S1 ^ X1
            if (state_known[e]) begin
                if (z0 != s2[e]) begin
                    fail($sformatf("Z0 breaks the trellis code at field %0d segment %0d symbol %0d (encoder %0d)",
                                   field, segment, position, e));
                    state_known[e] = 0;
                    state_seen[e] = 0;
                end else begin
                    bit old_s1;
                    old_s1 = s1[e];
                    s1[e] = s2[e];
                    s2[e] = old_s1 ^ z1;
                end
            end else if (state_seen[e] == 0) begin
                pending_z0[e] = z0;
                state_seen[e] = 1;
            end else begin
                // second step: S1 = Z0 now, S2 = Z0 before ^ X1 now
                s1[e] = z0;
                s2[e] = pending_z0[e] ^ z1;
                state_known[e] = 1;
            end

            // Bits of the byte
            if (slot.dibit == 0) begin
                byte_bits[e] = 0;
                byte_mask[e] = 0;
                byte_known[e] = 1;
            end
            byte_bits[e] = (byte_bits[e] << 2) | ((z2_known[e] ? (z2 ^ last_z2[e]) : 0) << 1) | z1;
            byte_mask[e] = (byte_mask[e] << 2) | (z2_known[e] ? 3 : 1);
            if (!z2_known[e]) begin
                byte_known[e] = 0;
            end
            z2_known[e] = 1;
            last_z2[e] = z2;

            // After an exact start the first byte of each encoder is
            // judged on the bits that its sent symbols carry, because
            // the precoder state and the dibits before the start are
            // not seen.
            if (slot.dibit == 3 && (byte_known[e] || exact)) begin
                judge_byte(slot.byte_index, byte_bits[e], byte_known[e] ? 8'hFF : byte_mask[e]);
            end
        endfunction

        function void judge_byte(int k, int value, int mask);
            int           n;
            int           packet_field;
            int           packet;
            int           b;
            int           slot;
            packet_rule_t packet_rule;
            byte unsigned decoded_byte;
            byte unsigned invalid_byte;
            longint       key;
            longint       air;
            string        bits;

            air = longint'(field) * BYTES_PER_FIELD + k;
            if (air < unjudged_until) begin
                return;
            end
            n = field_byte_of_air(k);
            packet_field = field;
            if (n < 0) begin
                n += BYTES_PER_FIELD;
                packet_field--;
            end
            packet = n / CODEWORD_BYTES;
            b = n % CODEWORD_BYTES;
            if (!transmitter.holds(packet_field)) begin
                return;
            end
            slot = transmitter.slot_of(packet_field);
            decoded_byte = transmitter.decoded[slot][n] & mask;
            invalid_byte = invalid_pattern_byte(b) & mask;
            packet_rule = rule(packet_field, packet);
            if (packet_rule == PACKET_UNJUDGED) begin
                return;
            end
            key = longint'(packet_field) * PACKETS_PER_FIELD + packet;
            bytes_checked++;
            if (exact && air >= start_air && air < start_air + INTERLEAVE_DELAY) begin
                start_masks[air] = mask;
            end
            value &= mask;
            bits = (mask == 8'hFF) ? "" : $sformatf(", bits 0x%02x", mask);

            if (value == decoded_byte && value != invalid_byte) begin
                bytes_valid++;
                if (packet_rule != PACKET_INVALID) begin
                    packets_seen_valid[key] = 1;
                end
            end else if (value == invalid_byte && value != decoded_byte) begin
                bytes_invalid++;
                if (packet_rule != PACKET_INVALID) begin
                    packets_seen_invalid[key] = 1;
                end
            end

            case (packet_rule)
                PACKET_VALID: begin
                    if (value != decoded_byte) begin
                        fail($sformatf("regenerated byte %0d of packet %0d of field %0d (tx field %0d air byte %0d%s): 0x%02x, expected 0x%02x%s",
                                       b, packet, packet_field, field, k, bits, value, transmitter.decoded[slot][n],
                                       value == invalid_byte ? " (invalid-packet pattern)" : ""));
                    end
                end
                PACKET_INVALID: begin
                    if (value != invalid_byte && (exact || value != 0)) begin
                        fail($sformatf("byte %0d of packet %0d of field %0d before the first field lock (tx field %0d air byte %0d, branch %0d%s): 0x%02x, expected the invalid-packet pattern 0x%02x",
                                       b, packet, packet_field, field, k, k % BRANCHES, bits, value,
                                       invalid_pattern_byte(b)));
                    end
                end
                default: begin
                    if (value != decoded_byte && value != invalid_byte) begin
                        fail($sformatf("byte %0d of packet %0d of field %0d%s: 0x%02x is neither the decoded 0x%02x nor the invalid pattern",
                                       b, packet, packet_field, bits, value, transmitter.decoded[slot][n]));
                    end
                end
            endcase
            if (packets_seen_valid.exists(key) && packets_seen_invalid.exists(key) && !packets_mixed.exists(key)) begin
                fail($sformatf("packet %0d of field %0d was sent partly decoded and partly as the invalid pattern",
                               packet, packet_field));
                packets_mixed[key] = 1;
            end
            if (packet_field == worst_case_field && b == CODEWORD_BYTES - 1 && value == decoded_byte
                && packet_rule == PACKET_VALID) begin
                worst_case_seen[packet] = 1;
            end
        endfunction

        function void advance();
            position++;
            if (position == SYMBOLS_PER_SEGMENT) begin
                position = 0;
                segment++;
                if (segment == SEGMENTS_PER_FIELD) begin
                    segment = 0;
                    field++;
                end
            end
        endfunction
    endclass

endpackage
