// Merger and gearbox: pairs the X and Y blocks at the FIFO heads, reads
// both sides in lockstep, and turns two symbols per link word into three per
// core cycle for both chains. Cycles alternate between taking two words and
// keeping their last symbol, and taking one word behind that symbol, so a
// block of 3n + 1 symbols ends with the kept symbol alone.
//
// Between blocks every word that is not a start of block is dropped, two a
// cycle, so a side whose block was voided catches up with its partner at the
// next start. A start waits at most 32 cycles for its partner while the other
// FIFO is empty. Inside a block the stream stops (ce low) only while a word is
// missing; outside a block ce stays high with all lanes invalid so the chain
// drains. A block's last cycle is held until both end words are read, so
// block_end always comes with the last symbol.
module link_merge #(
    parameter int BLOCK_SYMBOLS = 65536
) (
    input  logic             clk,
    input  logic             rst,

    input  logic [1:0][35:0] x_words,
    input  logic [1:0][4:0]  x_kinds,
    input  logic [1:0]       x_count,
    output logic [1:0]       x_pop,
    output logic             x_flush,
    input  logic             x_flush_busy,
    input  logic [1:0]       x_next_valid,
    input  logic [1:0][4:0]  x_next_kinds,
    input  logic [1:0][35:0] y_words,
    input  logic [1:0][4:0]  y_kinds,
    input  logic [1:0]       y_count,
    output logic [1:0]       y_pop,
    output logic             y_flush,
    input  logic             y_flush_busy,
    input  logic [1:0]       y_next_valid,
    input  logic [1:0][4:0]  y_next_kinds,

    input  logic             lock,
    input  logic             x_heartbeat_lost,
    input  logic             y_heartbeat_lost,
    input  logic             x_trained,
    input  logic             y_trained,
    input  logic             stall,
    input  logic             stall_next,

    output logic             ce,
    output logic             ce_next,
    output logic [2:0]       lane_valid,
    output logic             block_start,
    output logic             block_end,
    output logic             block_void,
    output logic [3:0]       void_cause,
    output logic [31:0]      block_index,
    output logic [47:0]      x_lanes,
    output logic [47:0]      y_lanes,

    output logic [31:0]      blocks_ended,
    output logic [31:0]      blocks_voided,
    output logic [3:0]       last_cause
);
    localparam int BLOCK_WORDS = BLOCK_SYMBOLS / 2;
    localparam int WW = $clog2(BLOCK_WORDS + 1);
    // Word tags, which are also the bit numbers of a word's decoded kind
    localparam int TAG_DATA  = 0;
    localparam int TAG_START = 1;
    localparam int TAG_END   = 2;
    localparam int TAG_VOID  = 3;
    localparam int TAG_INDEX = 4;

    if (BLOCK_SYMBOLS % 3 != 1) begin : g_block_check
        $error("link_merge: BLOCK_SYMBOLS must be 3n + 1");
    end

    typedef enum logic [2:0] {M_RESUME, M_FLUSH, M_IDLE, M_BLOCK, M_UNLOCK} state_t;

    // Leading words of one side that are not a start of block, up to two
    function automatic logic [1:0] stale(input logic [1:0][4:0] k, input logic [1:0] n);
        if (n == 2'd0 || k[0][TAG_START])
            return 2'd0;
        if (n == 2'd2 && !k[1][TAG_START])
            return 2'd2;
        return 2'd1;
    endfunction

    // Leading data words of one side, up to two
    function automatic logic [1:0] data(input logic [1:0][4:0] k, input logic [1:0] n);
        if (n == 2'd0 || !k[0][TAG_DATA])
            return 2'd0;
        if (n == 2'd2 && k[1][TAG_DATA])
            return 2'd2;
        return 2'd1;
    endfunction

    state_t state = M_RESUME;
    logic   open = 1'b0;          // a block is in flight at the merger; no reset
    logic   chain_open;           // block_start presented, block_end not yet
    logic   flush_sent;
    logic [4:0] wait_count;
    logic   void_pending = 1'b0;
    logic [15:0] pending_causes;  // every cause seen in the cycle of the void
    logic [3:0] pending_cause;
    logic       cause_ready;
    logic [31:0] index;
    logic   index_valid;
    logic   got_end = 1'b0;
    logic [WW-1:0] words_in;
    logic   all_in;               // every data word of the block has been read

    // Gearbox: the symbol kept from the last two-word cycle
    logic [15:0] kept_x, kept_y;
    logic        kept;

    // Heads: the FIFO pair gives each word's tag decoded, one bit per tag
    logic [4:0] x_is, y_is;
    logic       x_here, y_here;

    assign x_is = x_kinds[0];
    assign y_is = y_kinds[0];
    assign x_here = x_count != 2'd0;
    assign y_here = y_count != 2'd0;

    // Output of this cycle
    logic       emit_void, emit_last, emit_full;
    logic [1:0] need;

    assign need = kept ? 2'd1 : 2'd2;

    always_comb begin
        emit_void = void_pending && cause_ready && !stall;
        emit_last = !emit_void && state == M_BLOCK && got_end && !void_pending && !stall;
        emit_full = !emit_void && state == M_BLOCK && !got_end && !void_pending && !stall && lock &&
                    data(x_kinds, x_count) >= need && data(y_kinds, y_count) >= need && !all_in;
    end

    // The value ce takes at the next edge outside a reset, for the core's
    // registered copies of it, is formed in one LUT from terms registered a
    // cycle ahead. It equals emit_void || emit_full || emit_last || !chain_open
    // whenever rst is low, which is the only time ce and the copies take it.
    // The head terms leave out the flush and the reset, because no flush runs
    // in M_BLOCK and ce_next is not used in a reset.
    function automatic logic window_data(input logic [1:0] valid, input logic [1:0][4:0] k, input logic one);
        return valid[0] && k[0][TAG_DATA] && (one || (valid[1] && k[1][TAG_DATA]));
    endfunction

    state_t state_next;
    logic   chain_open_next, void_pending_next, cause_ready_next, got_end_next, all_in_next, kept_next;
    // Configuration values are the terms of the merger's all-zero configuration
    logic   ce_fixed = 1'b1;          // ce is high whatever the heads show
    logic   ce_full = 1'b0;           // a full cycle is emitted if the heads hold the data
    logic   heads_data = 1'b0;        // both heads hold the data words needed

    always_ff @(posedge clk) begin
        ce_fixed <= (void_pending_next && cause_ready_next && !stall_next) ||
                    (state_next == M_BLOCK && got_end_next && !void_pending_next && !stall_next) || !chain_open_next;
        ce_full <= state_next == M_BLOCK && !got_end_next && !void_pending_next && !stall_next && !all_in_next;
        heads_data <= window_data(x_next_valid, x_next_kinds, kept_next) &&
                      window_data(y_next_valid, y_next_kinds, kept_next);
    end

    assign ce_next = ce_fixed || (ce_full && lock && heads_data);

    // Reads and decisions of this cycle. A void is decided from flags, which
    // hold back the pops; the flags and the void marks' codes are registered,
    // and the cause code is formed from them only when the void is written out.
    logic        void_now;
    logic        pair_start, timed_out, end_both, capture_index;
    logic [1:0]  x_data, y_data, broken_take;
    logic        broken, x_void, y_void, x_start_wait, y_start_wait;
    logic        lock_lost, x_beat_lost, y_beat_lost, x_mark, y_mark, mismatch, missing_trained, missing_untrained;

    assign x_data = data(x_kinds, x_count);
    assign y_data = data(y_kinds, y_count);
    assign x_void = x_here && x_is[TAG_VOID];
    assign y_void = y_here && y_is[TAG_VOID];
    assign broken = !all_in && ((x_data < need && x_data < x_count) || (y_data < need && y_data < y_count));
    assign broken_take = x_data < y_data ? x_data : y_data;
    assign x_start_wait = x_here && x_is[TAG_START] && !y_here;
    assign y_start_wait = y_here && y_is[TAG_START] && !x_here;

    always_comb begin
        x_pop = '0;
        y_pop = '0;
        pair_start = 1'b0;
        timed_out = 1'b0;
        end_both = 1'b0;
        capture_index = 1'b0;
        lock_lost = 1'b0;
        x_beat_lost = 1'b0;
        y_beat_lost = 1'b0;
        x_mark = 1'b0;
        y_mark = 1'b0;
        mismatch = 1'b0;
        missing_trained = 1'b0;
        missing_untrained = 1'b0;

        unique case (state)
            M_IDLE: begin
                x_pop = stale(x_kinds, x_count);
                y_pop = stale(y_kinds, y_count);
                if (lock && !void_pending) begin
                    if (x_here && x_is[TAG_START] && y_here && y_is[TAG_START]) begin
                        pair_start = 1'b1;
                        x_pop = 2'd1;
                        y_pop = 2'd1;
                    end else if ((x_start_wait || y_start_wait) && wait_count == 5'd31) begin
                        // The missing side's training state names the cause
                        timed_out = 1'b1;
                        x_pop = {1'b0, x_start_wait};
                        y_pop = {1'b0, y_start_wait};
                        missing_trained = x_start_wait ? y_trained : x_trained;
                        missing_untrained = !missing_trained;
                    end
                end
            end

            M_BLOCK:
                if (!void_pending && !got_end) begin
                    lock_lost = !lock;
                    y_beat_lost = y_count < need && y_heartbeat_lost;
                    if (x_here && x_is[TAG_INDEX]) begin
                        // The index is taken before anything the Y head shows
                        if (!lock_lost && !y_beat_lost) begin
                            capture_index = 1'b1;
                            x_pop = 2'd1;
                        end
                    end else begin
                        // A side whose clock stopped voids the block once the
                        // merger waits on it, even with a word left
                        x_beat_lost = x_count < need && x_heartbeat_lost;
                        // A void mark ends the block even while the other side is empty
                        x_mark = x_void;
                        // A Y length mark waits for X's next word, so X's index
                        // word, written at the same link cycle, is read first
                        y_mark = y_void && (x_here || x_count < need && x_heartbeat_lost ||
                                            (y_words[0][3:0] != 4'd4 && y_words[0][3:0] != 4'd5));
                        // Heads that cannot belong to the same block
                        mismatch = x_here && y_here && !x_void && !y_void &&
                                   !(x_is[TAG_DATA] && y_is[TAG_DATA] && !all_in) &&
                                   !(x_is[TAG_END] && y_is[TAG_END] && all_in);

                        if (lock_lost || y_beat_lost || x_beat_lost || x_mark || y_mark || mismatch) begin
                            x_pop = {1'b0, x_mark};
                            y_pop = {1'b0, y_mark};
                        end else if (x_here && y_here && x_is[TAG_END]) begin
                            end_both = 1'b1;
                            x_pop = 2'd1;
                            y_pop = 2'd1;
                        end else if (emit_full) begin
                            x_pop = need;
                            y_pop = need;
                        end else if (broken && x_here && y_here) begin
                            // A block word other than data among the needed words
                            // means the block ends early and will be voided by what
                            // follows, so its last data words are dropped
                            x_pop = broken_take;
                            y_pop = broken_take;
                        end
                    end
                end

            M_UNLOCK: begin
                x_pop = x_count;
                y_pop = y_count;
            end

            default: ;
        endcase

        void_now = lock_lost || y_beat_lost || x_beat_lost || x_mark || y_mark || mismatch ||
                   missing_trained || missing_untrained;
    end

    // Causes of the void. The flags and the heads' codes are registered every
    // cycle; the cycle after a void they are decoded into one bit per cause,
    // the cycle after that the smallest cause is encoded, and the void is
    // written out from then on.
    logic [7:0]  void_flags = '0; // 15, 12 missing, 12 mismatch, 8, 7, 6, X mark, Y mark
    logic [3:0]  x_code = '0, y_code = '0;
    logic        resume_void = 1'b0;
    logic        void_fresh = 1'b0, causes_known = 1'b0;
    logic [15:0] causes_held = '0;
    logic [3:0]  cause_code;

    always_ff @(posedge clk) begin
        void_flags <= {missing_untrained, missing_trained, mismatch, lock_lost, y_beat_lost,
                       x_beat_lost, x_mark, y_mark};
        x_code <= x_words[0][3:0];
        y_code <= y_words[0][3:0];
        resume_void <= !rst && state == M_RESUME && open;
        void_fresh <= !rst && (void_now || state == M_RESUME && open);
        if (void_fresh)
            causes_held <= pending_causes;
        causes_known <= void_fresh;
        pending_cause <= cause_code;
        cause_ready <= cause_ready_next;
    end

    assign cause_ready_next = (cause_ready || causes_known) && !emit_void && !rst;

    always_comb begin
        pending_causes = '0;
        pending_causes[x_code] = void_flags[1];
        pending_causes[y_code] = pending_causes[y_code] || void_flags[0];
        pending_causes[6] = pending_causes[6] || void_flags[2];
        pending_causes[7] = pending_causes[7] || void_flags[3];
        pending_causes[8] = pending_causes[8] || void_flags[4];
        pending_causes[12] = pending_causes[12] || void_flags[5] || void_flags[6];
        pending_causes[13] = pending_causes[13] || resume_void;
        pending_causes[15] = pending_causes[15] || void_flags[7];
        cause_code = '0;
        for (int c = 15; c >= 1; c--)
            if (causes_held[c])
                cause_code = 4'(c);
    end

    // Next state of the registers that the clock enable terms read
    always_comb begin
        state_next = state;
        chain_open_next = chain_open;
        void_pending_next = void_pending;
        got_end_next = got_end;
        all_in_next = all_in;
        kept_next = kept;

        if (emit_full && words_in == '0)
            chain_open_next = 1'b1;
        if (emit_void || emit_last)
            chain_open_next = 1'b0;
        if (emit_void)
            void_pending_next = 1'b0;
        if (emit_full) begin
            kept_next = !kept;
            all_in_next = words_in + WW'(need) == WW'(BLOCK_WORDS);
        end
        if (emit_last)
            kept_next = 1'b0;
        if (void_now) begin
            void_pending_next = 1'b1;
            kept_next = 1'b0;
        end

        unique case (state)
            M_RESUME: begin
                // A block cut by the core reset leaves one void record
                if (open)
                    void_pending_next = 1'b1;
                state_next = M_FLUSH;
            end

            M_FLUSH:
                if (flush_sent && !x_flush && !x_flush_busy && !y_flush_busy)
                    state_next = M_IDLE;

            M_IDLE: begin
                if (!lock)
                    state_next = M_UNLOCK;
                if (pair_start) begin
                    state_next = M_BLOCK;
                    got_end_next = 1'b0;
                    all_in_next = 1'b0;
                    kept_next = 1'b0;
                end
            end

            M_BLOCK: begin
                if (end_both)
                    got_end_next = 1'b1;
                if (emit_last)
                    state_next = M_IDLE;
                if (void_now)
                    state_next = lock ? M_IDLE : M_UNLOCK;
            end

            M_UNLOCK:
                if (lock)
                    state_next = M_FLUSH;

            default:
                state_next = M_FLUSH;
        endcase

        if (rst) begin
            state_next = M_RESUME;
            chain_open_next = 1'b0;
            void_pending_next = 1'b0;
            got_end_next = 1'b0;
            all_in_next = 1'b0;
            kept_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        state <= state_next;
        chain_open <= chain_open_next;
        void_pending <= void_pending_next;
        got_end <= got_end_next;
        all_in <= all_in_next;
        kept <= kept_next;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            flush_sent <= 1'b0;
            wait_count <= '0;
            index_valid <= 1'b0;
            words_in <= '0;
            x_flush <= 1'b0;
            y_flush <= 1'b0;
            ce <= 1'b0;
            lane_valid <= '0;
            block_start <= 1'b0;
            block_end <= 1'b0;
            block_void <= 1'b0;
            void_cause <= '0;
            block_index <= '1;
            blocks_ended <= '0;
            blocks_voided <= '0;
            last_cause <= '0;
        end else begin
            x_flush <= 1'b0;
            y_flush <= 1'b0;

            // Core stream
            ce <= ce_next;
            block_start <= emit_full && words_in == '0;
            block_end <= emit_void || emit_last;
            block_void <= emit_void;
            void_cause <= emit_void ? pending_cause : 4'd0;
            // A void record names the block only when its length was wrong
            // after a good header
            block_index <= index_valid && (!void_pending || pending_cause == 4'd4 || pending_cause == 4'd5) ?
                           index : 32'hFFFF_FFFF;
            lane_valid <= emit_full ? 3'b111 : emit_last ? 3'b001 : 3'b000;
            if (kept) begin
                x_lanes <= {x_words[0][15:0], x_words[0][31:16], kept_x};
                y_lanes <= {y_words[0][15:0], y_words[0][31:16], kept_y};
            end else begin
                x_lanes <= {x_words[1][31:16], x_words[0][15:0], x_words[0][31:16]};
                y_lanes <= {y_words[1][31:16], y_words[0][15:0], y_words[0][31:16]};
            end
            if (emit_last) begin
                x_lanes[15:0] <= kept_x;
                y_lanes[15:0] <= kept_y;
            end
            if (emit_void || emit_last)
                blocks_ended <= blocks_ended + 32'd1;
            if (emit_void) begin
                blocks_voided <= blocks_voided + 32'd1;
                last_cause <= pending_cause;
            end

            if (emit_full) begin
                kept_x <= x_words[1][15:0];
                kept_y <= y_words[1][15:0];
                words_in <= words_in + WW'(need);
            end

            if (void_now)
                open <= 1'b0;

            unique case (state)
                M_RESUME:
                    if (open)
                        open <= 1'b0;

                M_FLUSH:
                    if (!flush_sent) begin
                        x_flush <= 1'b1;
                        y_flush <= 1'b1;
                        flush_sent <= 1'b1;
                    end else if (!x_flush && !x_flush_busy && !y_flush_busy) begin
                        flush_sent <= 1'b0;
                    end

                M_IDLE: begin
                    if (pair_start) begin
                        open <= 1'b1;
                        words_in <= '0;
                        index_valid <= 1'b0;
                    end
                    if (timed_out)
                        index_valid <= 1'b0;
                    if ((x_here && x_is[TAG_START] && !y_here) || (y_here && y_is[TAG_START] && !x_here))
                        wait_count <= timed_out ? 5'd0 : wait_count + 5'd1;
                    else if (!((x_here && x_is[TAG_START]) || (y_here && y_is[TAG_START])))
                        wait_count <= '0;
                end

                M_BLOCK: begin
                    if (capture_index) begin
                        index <= x_words[0][31:0];
                        index_valid <= 1'b1;
                    end
                    if (emit_last)
                        open <= 1'b0;
                end

                default: ;
            endcase
        end
    end

`ifdef VERILATOR
    // The registered terms must give the enable of the decision in every
    // cycle outside a reset, and no flush may run while a block is read
    always_ff @(posedge clk) begin
        if (!rst && ce_next != (emit_void || emit_full || emit_last || !chain_open))
            $error("ce_next is %b where the decision gives %b", ce_next, !ce_next);
        if (!rst && state == M_BLOCK && (x_flush_busy || y_flush_busy))
            $error("a link FIFO flush runs while the merger reads a block");
    end
`endif
endmodule
