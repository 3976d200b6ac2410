// ============================================================
// ecr_model_pkg.sv  Reference model of the translator core
// ============================================================

package ecr_model_pkg;

    // ============================================================
    // Frame constants
    // ============================================================

    localparam int SYMBOLS_PER_SEGMENT  = 832;
    localparam int DATA_SYMBOLS         = 828;
    localparam int SEGMENTS_PER_FIELD   = 313;
    localparam int SYMBOLS_PER_FIELD    = SYMBOLS_PER_SEGMENT * SEGMENTS_PER_FIELD;
    localparam int PACKETS_PER_FIELD    = 312;
    localparam int CODEWORD_BYTES       = 207;
    localparam int MESSAGE_BYTES        = 187;
    localparam int PARITY_BYTES         = 20;
    localparam int CORRECTABLE_BYTES    = 10;
    localparam int BYTES_PER_FIELD      = PACKETS_PER_FIELD * CODEWORD_BYTES;
    localparam int BRANCHES             = 52;
    localparam int BRANCH_STEP          = 4;
    localparam int INTERLEAVE_DELAY     = (BRANCHES - 1) * BRANCH_STEP * BRANCHES;
    localparam int TRELLIS_ENCODERS     = 12;
    localparam int REGEN_DELAY_SYMBOLS  = 54 * SYMBOLS_PER_SEGMENT;

    // ============================================================
    // Pseudo-random source
    // ============================================================

    // A private generator keeps every run identical across simulators,
    // and is not disturbed by a reseed of $urandom.
    class ecr_random;
        longint unsigned state;

        function new(longint unsigned seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0) begin
                state = 64'h1;
            end
            void'(next());
            void'(next());
        endfunction

        function longint unsigned next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int unsigned next32();
            longint unsigned value;
            value = next();
            return value[63:32];
        endfunction

        // uniform in 0 .. limit-1
        function int below(int limit);
            longint unsigned value;
            value = next();
            return int'((value[63:32] * longint'(limit)) >> 32);
        endfunction

        function byte unsigned next_byte();
            longint unsigned value;
            value = next();
            return value[63:56];
        endfunction

        // approximately normal, zero mean, unit variance (sum of 12 uniforms)
        function real gaussian();
            real sum;
            sum = 0.0;
            for (int i = 0; i < 12; i++) begin
                sum += real'(next32()) / 4294967296.0;
            end
            return sum - 6.0;
        endfunction
    endclass

    // ============================================================
    // GF(256) arithmetic
    // ============================================================

    // Field polynomial x^8 + x^4 + x^3 + x^2 + 1 (ATSC A/53 Part 2, section 5.3.1)
    int unsigned gf_exp [512];
    int unsigned gf_log [256];
    bit          gf_ready = 1'b0;

    function automatic void gf_init();
        int unsigned value;
        if (gf_ready) begin
            return;
        end
        value = 1;
        for (int i = 0; i < 255; i++) begin
            gf_exp[i] = value;
            gf_log[value] = i;
            value = value << 1;
            if (value[8]) begin
                value = value ^ 9'h11D;
            end
        end
        for (int i = 255; i < 512; i++) begin
            gf_exp[i] = gf_exp[i - 255];
        end
        gf_log[0] = 0;
        gf_ready = 1'b1;
    endfunction

    function automatic int unsigned gf_mul(int unsigned a, int unsigned b);
        if (a == 0 || b == 0) begin
            return 0;
        end
        return gf_exp[gf_log[a] + gf_log[b]];
    endfunction

    function automatic int unsigned gf_div(int unsigned a, int unsigned b);
        if (a == 0) begin
            return 0;
        end
        return gf_exp[gf_log[a] + 255 - gf_log[b]];
    endfunction

    function automatic int unsigned gf_pow_alpha(int power);
        int reduced;
        reduced = power % 255;
        if (reduced < 0) begin
            reduced += 255;
        end
        return gf_exp[reduced];
    endfunction

    // ============================================================
    // RS(207,187) code
    // ============================================================

    typedef byte unsigned codeword_t [CODEWORD_BYTES];

    // Generator roots alpha^0 .. alpha^19; g[i] is the coefficient of x^i.
    int unsigned rs_generator [PARITY_BYTES + 1];
    bit          rs_ready = 1'b0;

    function automatic void rs_init();
        if (rs_ready) begin
            return;
        end
        gf_init();
        for (int i = 0; i <= PARITY_BYTES; i++) begin
            rs_generator[i] = 0;
        end
        rs_generator[0] = 1;
        for (int root = 0; root < PARITY_BYTES; root++) begin
            for (int i = root + 1; i > 0; i--) begin
                rs_generator[i] = rs_generator[i - 1] ^ gf_mul(rs_generator[i], gf_exp[root]);
            end
            rs_generator[0] = gf_mul(rs_generator[0], gf_exp[root]);
        end
        rs_ready = 1'b1;
    endfunction

    // Bytes 0..186 hold the message, first byte sent is the highest power.
    function automatic void rs_encode(ref codeword_t word);
        int unsigned remainder [PARITY_BYTES];
        int unsigned feedback;
        rs_init();
        for (int i = 0; i < PARITY_BYTES; i++) begin
            remainder[i] = 0;
        end
        for (int i = 0; i < MESSAGE_BYTES; i++) begin
            feedback = word[i] ^ remainder[PARITY_BYTES - 1];
            for (int j = PARITY_BYTES - 1; j > 0; j--) begin
                remainder[j] = remainder[j - 1] ^ gf_mul(feedback, rs_generator[j]);
            end
            remainder[0] = gf_mul(feedback, rs_generator[0]);
        end
        for (int i = 0; i < PARITY_BYTES; i++) begin
            word[MESSAGE_BYTES + i] = byte'(remainder[PARITY_BYTES - 1 - i]);
        end
    endfunction

    function automatic bit rs_syndromes(const ref codeword_t word, output int unsigned syndrome [PARITY_BYTES]);
        bit any;
        rs_init();
        any = 1'b0;
        for (int j = 0; j < PARITY_BYTES; j++) begin
            int unsigned sum;
            int unsigned root;
            sum = 0;
            root = gf_exp[j];
            for (int i = 0; i < CODEWORD_BYTES; i++) begin
                sum = gf_mul(sum, root) ^ word[i];
            end
            syndrome[j] = sum;
            if (sum != 0) begin
                any = 1'b1;
            end
        end
        return any;
    endfunction

    // Bounded-distance decoder. Returns the number of corrected bytes,
    // or -1 when the word is not within ten bytes of a codeword (the
    // word is then left as received).
    function automatic int rs_decode(ref codeword_t word);
        int unsigned syndrome [PARITY_BYTES];
        int unsigned locator [PARITY_BYTES + 1];
        int unsigned previous [PARITY_BYTES + 1];
        int unsigned scratch [PARITY_BYTES + 1];
        int unsigned evaluator [PARITY_BYTES];
        int unsigned last_discrepancy;
        int          degree;
        int          shift;
        int          found;
        int          positions [CORRECTABLE_BYTES];
        int unsigned values [CORRECTABLE_BYTES];

        if (!rs_syndromes(word, syndrome)) begin
            return 0;
        end

        // Berlekamp-Massey
        for (int i = 0; i <= PARITY_BYTES; i++) begin
            locator[i] = 0;
            previous[i] = 0;
        end
        locator[0] = 1;
        previous[0] = 1;
        degree = 0;
        shift = 1;
        last_discrepancy = 1;
        for (int n = 0; n < PARITY_BYTES; n++) begin
            int unsigned discrepancy;
            discrepancy = syndrome[n];
            for (int i = 1; i <= degree; i++) begin
                discrepancy ^= gf_mul(locator[i], syndrome[n - i]);
            end
            if (discrepancy == 0) begin
                shift++;
            end else begin
                int unsigned factor;
                factor = gf_div(discrepancy, last_discrepancy);
                scratch = locator;
                for (int i = shift; i <= PARITY_BYTES; i++) begin
                    locator[i] ^= gf_mul(factor, previous[i - shift]);
                end
                if (2 * degree <= n) begin
                    degree = n + 1 - degree;
                    previous = scratch;
                    last_discrepancy = discrepancy;
                    shift = 1;
                end else begin
                    shift++;
                end
            end
        end
        if (degree > CORRECTABLE_BYTES) begin
            return -1;
        end
        for (int i = degree + 1; i <= PARITY_BYTES; i++) begin
            if (locator[i] != 0) begin
                return -1;
            end
        end

        // Evaluator, S(x) L(x) mod x^20
        for (int i = 0; i < PARITY_BYTES; i++) begin
            evaluator[i] = 0;
            for (int j = 0; j <= i && j <= degree; j++) begin
                evaluator[i] ^= gf_mul(locator[j], syndrome[i - j]);
            end
        end

        // Chien search over the 207 positions, then Forney
        found = 0;
        for (int index = 0; index < CODEWORD_BYTES; index++) begin
            int          power;
            int unsigned inverse;
            int unsigned sum;
            power = CODEWORD_BYTES - 1 - index;
            inverse = gf_pow_alpha(-power);
            sum = 0;
            for (int i = degree; i >= 0; i--) begin
                sum = gf_mul(sum, inverse) ^ locator[i];
            end
            if (sum == 0) begin
                int unsigned numerator;
                int unsigned derivative;
                if (found == CORRECTABLE_BYTES) begin
                    return -1;
                end
                numerator = 0;
                for (int i = PARITY_BYTES - 1; i >= 0; i--) begin
                    numerator = gf_mul(numerator, inverse) ^ evaluator[i];
                end
                derivative = 0;
                for (int i = degree - (degree % 2 == 0 ? 1 : 0); i >= 1; i -= 2) begin
                    derivative = gf_mul(derivative, gf_mul(inverse, inverse)) ^ locator[i];
                end
                if (derivative == 0) begin
                    return -1;
                end
                positions[found] = index;
                values[found] = gf_mul(gf_pow_alpha(power), gf_div(numerator, derivative));
                found++;
            end
        end
        if (found != degree) begin
            return -1;
        end
        for (int i = 0; i < found; i++) begin
            word[positions[i]] = word[positions[i]] ^ byte'(values[i]);
        end
        return found;
    endfunction

    // ============================================================
    // Randomizer and sync sequences
    // ============================================================

    localparam logic [15:0] RANDOMIZER_PRELOAD = 16'hF180;

    // Bit i-1 of the state is stage Xi.
    function automatic byte unsigned randomizer_output(logic [15:0] state);
        return {state[13], state[12], state[11], state[10], state[6], state[3], state[2], state[0]};
    endfunction

    function automatic logic [15:0] randomizer_step(logic [15:0] state);
        logic [15:0] next;
        logic        feedback;
        feedback = state[15];
        next = {state[14:0], feedback};
        next[1]  ^= feedback;
        next[3]  ^= feedback;
        next[6]  ^= feedback;
        next[7]  ^= feedback;
        next[11] ^= feedback;
        next[12] ^= feedback;
        next[13] ^= feedback;
        return next;
    endfunction

    bit pn511 [511];
    bit pn63  [63];
    bit vsb_mode [24];
    bit sequences_ready = 1'b0;

    function automatic void sequences_init();
        logic [23:0] mode_bits;
        if (sequences_ready) begin
            return;
        end
        pn511[0:8] = '{0, 0, 0, 0, 0, 0, 0, 1, 0};
        for (int n = 0; n + 9 < 511; n++) begin
            pn511[n + 9] = pn511[n + 7] ^ pn511[n + 6] ^ pn511[n + 4] ^ pn511[n + 3] ^ pn511[n + 1] ^ pn511[n];
        end
        pn63[0:5] = '{1, 1, 1, 0, 0, 1};
        for (int n = 0; n + 6 < 63; n++) begin
            pn63[n + 6] = pn63[n + 1] ^ pn63[n];
        end
        mode_bits = 24'b0000_1010_0101_1111_0101_1010;
        for (int i = 0; i < 24; i++) begin
            vsb_mode[i] = mode_bits[23 - i];
        end
        sequences_ready = 1'b1;
    endfunction

    // Binary sync symbol: 1 is +5 (z = 6), 0 is -5 (z = 1)
    function automatic int unsigned binary_symbol(bit value);
        return value ? 6 : 1;
    endfunction

    function automatic int unsigned segment_sync_symbol(int position);
        return (position == 0 || position == 3) ? 6 : 1;
    endfunction

    // Field sync symbol at a position from 0 to 819; the precode is
    // left to the caller. The middle PN63 is inverted in even fields.
    function automatic int unsigned field_sync_symbol(int position, bit even_field);
        sequences_init();
        if (position < 4) begin
            return segment_sync_symbol(position);
        end else if (position < 515) begin
            return binary_symbol(pn511[position - 4]);
        end else if (position < 578) begin
            return binary_symbol(pn63[position - 515]);
        end else if (position < 641) begin
            return binary_symbol(pn63[position - 578] ^ even_field);
        end else if (position < 704) begin
            return binary_symbol(pn63[position - 641]);
        end else if (position < 728) begin
            return binary_symbol(vsb_mode[position - 704]);
        end
        return binary_symbol(pn63[(position - 728) % 63]);
    endfunction

    // ============================================================
    // Interleave maps
    // ============================================================

    // Field byte n enters the air stream at n + 208 (n mod 52).
    function automatic int interleaved_index(int n);
        return n + BRANCH_STEP * BRANCHES * (n % BRANCHES);
    endfunction

    // Field byte carried at air index k; negative means the previous field.
    function automatic int field_byte_of_air(int k);
        return k - BRANCH_STEP * BRANCHES * (k % BRANCHES);
    endfunction

    typedef struct packed {
        int unsigned byte_index;
        int unsigned dibit;
        int unsigned encoder;
    } trellis_slot_t;

    // Data symbol s of data segment g to air byte, dibit and encoder
    function automatic trellis_slot_t trellis_slot(int g, int s);
        trellis_slot_t slot;
        int block;
        int row;
        int first_segment;
        int place;
        slot.encoder = (s + 4 * (g % 3)) % TRELLIS_ENCODERS;
        block = 69 * g + s / TRELLIS_ENCODERS;
        row = block / 4;
        slot.dibit = block % 4;
        first_segment = (48 * row) / DATA_SYMBOLS;
        place = (int'(slot.encoder) - 4 * first_segment) % TRELLIS_ENCODERS;
        if (place < 0) begin
            place += TRELLIS_ENCODERS;
        end
        slot.byte_index = TRELLIS_ENCODERS * row + place;
        return slot;
    endfunction

    // Air byte k, dibit d to data segment and data symbol
    function automatic void trellis_position(int k, int d, output int g, output int s);
        int row;
        int place;
        int encoder;
        int block;
        int offset;
        row = k / TRELLIS_ENCODERS;
        place = k % TRELLIS_ENCODERS;
        encoder = (place + 4 * ((48 * row) / DATA_SYMBOLS)) % TRELLIS_ENCODERS;
        block = 4 * row + d;
        g = block / 69;
        offset = (encoder - 4 * g) % TRELLIS_ENCODERS;
        if (offset < 0) begin
            offset += TRELLIS_ENCODERS;
        end
        s = TRELLIS_ENCODERS * (block % 69) + offset;
    endfunction

    // ============================================================
    // Trellis encoder bank
    // ============================================================

    class ecr_trellis_bank;
        bit precoder [TRELLIS_ENCODERS];
        bit state_1  [TRELLIS_ENCODERS];
        bit state_2  [TRELLIS_ENCODERS];

        function void clear();
            for (int e = 0; e < TRELLIS_ENCODERS; e++) begin
                precoder[e] = 0;
                state_1[e] = 0;
                state_2[e] = 0;
            end
        endfunction

        function void randomize_state(ecr_random source);
            for (int e = 0; e < TRELLIS_ENCODERS; e++) begin
                int unsigned value;
                value = source.next32();
                precoder[e] = value[0];
                state_1[e] = value[1];
                state_2[e] = value[2];
            end
        endfunction

        // One dibit through encoder e; returns z = 4 Z2 + 2 Z1 + Z0.
        function int unsigned encode(int e, bit x2, bit x1);
            bit z2;
            bit z0;
            z2 = x2 ^ precoder[e];
            precoder[e] = z2;
            z0 = state_2[e];
            state_2[e] = state_1[e] ^ x1;
            state_1[e] = z0;
            return {z2, x1, z0};
        endfunction
    endclass

    function automatic bit [1:0] byte_dibit(byte unsigned value, int d);
        logic [7:0] bits;
        bits = value;
        return bits[7 - 2 * d -: 2];
    endfunction

    function automatic byte unsigned invalid_pattern_byte(int b);
        return (b <= 10) ? 8'hFF : 8'h00;
    endfunction

    // ============================================================
    // Transmitter
    // ============================================================

    typedef struct {
        int field;
        int packet;
        int count;
    } error_plan_t;

    localparam int FIELD_STORE = 4;

    class ecr_transmitter;
        ecr_random       source;
        ecr_trellis_bank bank;

        int           field;
        int           segment;
        int           position;
        longint       symbol_count;

        // Per stored field: codewords as encoded, as sent on air, and
        // as a bounded-distance decoder returns them.
        int           stored_field [FIELD_STORE];
        byte unsigned original [FIELD_STORE][BYTES_PER_FIELD];
        byte unsigned air      [FIELD_STORE][BYTES_PER_FIELD];
        byte unsigned decoded  [FIELD_STORE][BYTES_PER_FIELD];
        int           outcome  [FIELD_STORE][PACKETS_PER_FIELD];

        byte unsigned air_stream [BYTES_PER_FIELD];
        int unsigned  tail [TRELLIS_ENCODERS];
        error_plan_t  plan [$];

        function new(longint unsigned seed, int first_field, int first_segment);
            source = new(seed);
            bank = new();
            bank.randomize_state(source);
            for (int i = 0; i < FIELD_STORE; i++) begin
                stored_field[i] = -1000;
            end
            for (int i = 0; i < TRELLIS_ENCODERS; i++) begin
                tail[i] = source.below(8);
            end
            make_field(first_field - 1);
            field = first_field;
            segment = first_segment;
            position = 0;
            symbol_count = 0;
            make_field(first_field);
            build_air_stream();
        endfunction

        function void add_errors(int at_field, int packet, int count);
            error_plan_t entry;
            entry.field = at_field;
            entry.packet = packet;
            entry.count = count;
            plan.push_back(entry);
        endfunction

        function bit holds(int at_field);
            return stored_field[slot_of(at_field)] == at_field;
        endfunction

        function int slot_of(int at_field);
            return ((at_field % FIELD_STORE) + FIELD_STORE) % FIELD_STORE;
        endfunction

        function void make_field(int at_field);
            int          slot;
            logic [15:0] randomizer;
            codeword_t   word;
            slot = slot_of(at_field);
            stored_field[slot] = at_field;
            randomizer = RANDOMIZER_PRELOAD;
            for (int p = 0; p < PACKETS_PER_FIELD; p++) begin
                for (int b = 0; b < MESSAGE_BYTES; b++) begin
                    word[b] = source.next_byte() ^ randomizer_output(randomizer);
                    randomizer = randomizer_step(randomizer);
                end
                rs_encode(word);
                for (int b = 0; b < CODEWORD_BYTES; b++) begin
                    original[slot][CODEWORD_BYTES * p + b] = word[b];
                end
                foreach (plan[i]) begin
                    if (plan[i].field == at_field && plan[i].packet == p) begin
                        corrupt(word, plan[i].count);
                    end
                end
                for (int b = 0; b < CODEWORD_BYTES; b++) begin
                    air[slot][CODEWORD_BYTES * p + b] = word[b];
                end
                outcome[slot][p] = rs_decode(word);
                for (int b = 0; b < CODEWORD_BYTES; b++) begin
                    decoded[slot][CODEWORD_BYTES * p + b] = word[b];
                end
            end
        endfunction

        function void corrupt(ref codeword_t word, input int count);
            bit hit [CODEWORD_BYTES];
            int done;
            for (int b = 0; b < CODEWORD_BYTES; b++) begin
                hit[b] = 0;
            end
            done = 0;
            while (done < count) begin
                int b;
                b = source.below(CODEWORD_BYTES);
                if (!hit[b]) begin
                    hit[b] = 1;
                    word[b] = word[b] ^ byte'(1 + source.below(255));
                    done++;
                end
            end
        endfunction

        function void build_air_stream();
            int slot;
            int previous;
            slot = slot_of(field);
            previous = slot_of(field - 1);
            for (int k = 0; k < BYTES_PER_FIELD; k++) begin
                int n;
                n = field_byte_of_air(k);
                if (n >= 0) begin
                    air_stream[k] = air[slot][n];
                end else begin
                    air_stream[k] = air[previous][n + BYTES_PER_FIELD];
                end
            end
        endfunction

        // Next symbol on air: z, and the segment and field sync flags
        function int unsigned next(output bit segment_start, output bit field_start);
            int unsigned z;
            segment_start = (position == 0);
            field_start = (position == 0 && segment == 0);
            if (position < 4) begin
                z = segment_sync_symbol(position);
            end else if (segment == 0) begin
                if (position < SYMBOLS_PER_SEGMENT - TRELLIS_ENCODERS) begin
                    z = field_sync_symbol(position, !field[0]);
                end else begin
                    z = tail[position - (SYMBOLS_PER_SEGMENT - TRELLIS_ENCODERS)];
                end
            end else begin
                trellis_slot_t slot;
                bit [1:0]      dibit;
                int            s;
                s = position - 4;
                slot = trellis_slot(segment - 1, s);
                dibit = byte_dibit(air_stream[slot.byte_index], slot.dibit);
                z = bank.encode(slot.encoder, dibit[1], dibit[0]);
                if (segment == SEGMENTS_PER_FIELD - 1 && s >= DATA_SYMBOLS - TRELLIS_ENCODERS) begin
                    tail[s - (DATA_SYMBOLS - TRELLIS_ENCODERS)] = z;
                end
            end

            symbol_count++;
            position++;
            if (position == SYMBOLS_PER_SEGMENT) begin
                position = 0;
                segment++;
                if (segment == SEGMENTS_PER_FIELD) begin
                    segment = 0;
                    field++;
                    make_field(field);
                    build_air_stream();
                end
            end
            return z;
        endfunction
    endclass
    // ============================================================
    // Canceller
    // ============================================================

    localparam int COEF_BITS    = 20;
    localparam int CLEAN_BITS   = 11;
    localparam int UNITY_C16    = 12288;
    localparam int MAX_STEP     = 2;

    function automatic int saturate(longint value, int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high) begin
            return int'(high);
        end
        if (value < low) begin
            return int'(low);
        end
        return int'(value);
    endfunction

    // Regressors of a reference word {valid, z}
    function automatic int regressor_estimate(int word);
        return word[3] ? 8 * (word & 7) - 23 : 0;
    endfunction

    function automatic int regressor_update(int word);
        return word[3] ? 2 * (word & 7) - 7 : 0;
    endfunction

    // The value of a control event is the CONTROL register word.
    localparam int EVENT_CONTROL = 0;
    localparam int EVENT_CLEAR   = 1;
    localparam int EVENT_OFFSET  = 2;

    // Bit-exact canceller: one call per slot, in slot order.
    class ecr_canceller_model;
        int taps;
        int coef_i [];
        int coef_q [];
        int history [];          // reference words of enabled slots, newest first
        int estimate_i;
        int estimate_q;
        int fill;
        bit enable_next;
        bit adapt_next;
        bit erasure_next;
        int step_next;
        int last_i;
        int last_q;
        bit last_valid;
        longint adapted_slots;   // enabled slots with adapt(n) = 1, not part of the state
        // Alignment of the reference and control changes scheduled by
        // slot, for a testbench that cannot see the slot boundaries
        int     offset;
        longint event_slot [$];
        int     event_kind [$];
        int     event_value [$];

        function new(int lanes);
            taps = 7 * lanes;
            coef_i = new[taps];
            coef_q = new[taps];
            history = new[taps + 3];
            clear_all();
            fill = 0;
            enable_next = 0;
            adapt_next = 0;
            erasure_next = 0;
            step_next = 0;
            last_i = 0;
            last_q = 0;
            last_valid = 0;
            adapted_slots = 0;
            estimate_i = 0;
            estimate_q = 0;
            foreach (history[i]) begin
                history[i] = 0;
            end
        endfunction

        function ecr_canceller_model copy();
            ecr_canceller_model twin;
            twin = new(taps / 7);
            twin.coef_i = coef_i;
            twin.coef_q = coef_q;
            twin.history = history;
            twin.estimate_i = estimate_i;
            twin.estimate_q = estimate_q;
            twin.fill = fill;
            twin.enable_next = enable_next;
            twin.adapt_next = adapt_next;
            twin.erasure_next = erasure_next;
            twin.step_next = step_next;
            twin.last_i = last_i;
            twin.last_q = last_q;
            twin.last_valid = last_valid;
            twin.adapted_slots = adapted_slots;
            twin.offset = offset;
            twin.event_slot = event_slot;
            twin.event_kind = event_kind;
            twin.event_value = event_value;
            return twin;
        endfunction

        function void schedule(longint at_slot, int kind, int value);
            event_slot.push_back(at_slot);
            event_kind.push_back(kind);
            event_value.push_back(value);
        endfunction

        // Events of a slot take effect from the next slot on; an event
        // scheduled for a slot that never ran acts after the next one.
        function void apply_events(longint at_slot);
            for (int i = 0; i < event_slot.size(); i++) begin
                if (event_slot[i] <= at_slot) begin
                    case (event_kind[i])
                        EVENT_CONTROL: set_control_word(event_value[i]);
                        EVENT_CLEAR:   clear_after_slot();
                        default:       offset = event_value[i];
                    endcase
                    event_slot.delete(i);
                    event_kind.delete(i);
                    event_value.delete(i);
                    i--;
                end
            end
        endfunction

        function bit same_as(ecr_canceller_model other);
            if (offset != other.offset || fill != other.fill || enable_next != other.enable_next
                || adapt_next != other.adapt_next || erasure_next != other.erasure_next
                || step_next != other.step_next || last_valid != other.last_valid
                || estimate_i != other.estimate_i || estimate_q != other.estimate_q
                || event_slot.size() != 0 || other.event_slot.size() != 0) begin
                return 0;
            end
            return coef_i == other.coef_i && coef_q == other.coef_q && history == other.history;
        endfunction

        // Start from a known state: coefficients read back while
        // adaptation was off, the words of the last enabled slots (newest
        // first) and the last cleaned sample with its valid flag.
        function void load_state(const ref int read_i [], const ref int read_q [], const ref int words [],
                                 input bit enable, input bit adapt, input bit erasure, input int step,
                                 input int clean_i, input int clean_q, input bit clean_valid);
            longint sum_i;
            longint sum_q;
            foreach (coef_i[k]) begin
                coef_i[k] = read_i[k];
                coef_q[k] = read_q[k];
            end
            foreach (history[k]) begin
                history[k] = words[k];
            end
            fill = taps + 3;
            set_controls(enable, adapt, erasure, step);
            last_i = clean_i;
            last_q = clean_q;
            last_valid = clean_valid;
            sum_i = 0;
            sum_q = 0;
            for (int k = 0; k < taps; k++) begin
                sum_i += longint'(coef_i[k] >>> 4) * regressor_estimate(history[k]);
                sum_q += longint'(coef_q[k] >>> 4) * regressor_estimate(history[k]);
            end
            estimate_i = int'(sum_i >>> 11);
            estimate_q = int'(sum_q >>> 11);
        endfunction

        function void clear_all();
            foreach (coef_i[k]) begin
                coef_i[k] = 0;
                coef_q[k] = 0;
            end
        endfunction

        // Controls sampled in this slot's phase 6, for the next slot
        function void set_controls(bit enable, bit adapt, bit erasure, int step);
            enable_next = enable;
            adapt_next = adapt;
            erasure_next = erasure;
            step_next = (step > MAX_STEP) ? MAX_STEP : step;
        endfunction

        // CONTROL bits: 0 CANCEL_EN, 1 ADAPT_EN, 2 ERASURE_ADAPT, 7:4 STEP
        function void set_control_word(int word);
            set_controls(word[0], word[1], word[2], (word >> 4) & 15);
        endfunction

        // Clear seen during this slot: zero coefficients after it, restart the fill
        function void clear_after_slot();
            clear_all();
            fill = 0;
        endfunction

        // valid is the slot's rx_valid, 0 for an erasure
        function void slot(int sample_i, int sample_q, bit valid, int word, output int clean_i,
                           output int clean_q);
            bit enable;
            bit adapt;
            bit erasure;
            int step;
            enable = enable_next;
            adapt = adapt_next;
            erasure = erasure_next;
            step = step_next;

            if (enable && fill >= taps) begin
                clean_i = saturate(longint'(sample_i) - estimate_i, CLEAN_BITS);
                clean_q = saturate(longint'(sample_q) - estimate_q, CLEAN_BITS);
            end else begin
                clean_i = sample_i;
                clean_q = sample_q;
            end

            if (enable) begin
                longint sum_i;
                longint sum_q;
                bit     update;
                int     sign_i;
                int     sign_q;

                for (int k = taps + 2; k > 0; k--) begin
                    history[k] = history[k - 1];
                end
                history[0] = word;

                // estimate of the next slot, from coefficients before this update
                sum_i = 0;
                sum_q = 0;
                for (int k = 0; k < taps; k++) begin
                    int r;
                    r = regressor_estimate(history[k]);
                    if (r != 0) begin
                        sum_i += longint'(coef_i[k] >>> 4) * r;
                        sum_q += longint'(coef_q[k] >>> 4) * r;
                    end
                end
                estimate_i = int'(sum_i >>> 11);
                estimate_q = int'(sum_q >>> 11);

                // The error of the previous slot drives the update, so an
                // erasure there holds it unless ERASURE_ADAPT is set.
                update = adapt && fill >= taps + 3 && (last_valid || erasure);
                if (adapt) begin
                    adapted_slots++;
                end
                if (update) begin
                    sign_i = (last_i >= 0) ? 1 : -1;
                    sign_q = (last_q >= 0) ? 1 : -1;
                    for (int k = 0; k < taps; k++) begin
                        int x;
                        x = regressor_update(history[k + 2]) <<< step;
                        if (x != 0) begin
                            coef_i[k] = saturate(longint'(coef_i[k]) + sign_i * x, COEF_BITS);
                            coef_q[k] = saturate(longint'(coef_q[k]) + sign_q * x, COEF_BITS);
                        end
                    end
                end
            end

            if (!enable) begin
                fill = 0;
            end else if (fill < taps + 3) begin
                fill++;
            end
            last_i = clean_i;
            last_q = clean_q;
            last_valid = valid;
        endfunction
    endclass

    // ============================================================
    // Echo path
    // ============================================================

    typedef struct {
        int  delay;              // symbols behind the newest transmitted symbol
        real gain_i;
        real gain_q;
    } echo_tap_t;

endpackage
