// Block framer of one side. It turns the aligned words into FIFO words:
// a start word, one data word per link cycle, and an end word or a void mark.
// On X the frame pair gives the header and the block end; on Y the block end
// is found by length and by training on every pair.
//
// A short queue lets the framer put out a pending void mark and a start word
// in one cycle while the FIFO takes one word a cycle. The words of a cycle are
// decided and registered, and join the queue in the next cycle, or go straight
// to the FIFO when the queue is empty. The queue, the words in flight, the
// open-block flag and a pending mark survive a link reset, so the block that a
// reset cuts is still closed by a void mark.
//
// The inputs and the reset are registered together on the way in, so the
// framer runs a cycle behind the training with the reset in step, and the
// side's reset flop drives one local flop instead of the framer's logic.
module link_framer #(
    parameter bit       IS_X        = 1'b1,
    parameter int       NPAIRS      = 9,
    parameter int       BLOCK_WORDS = 32768,
    parameter bit [3:0] RESET_CAUSE = 4'd9
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic [NPAIRS-1:0][3:0] words,
    input  logic [NPAIRS-1:0]      words_training,
    input  logic                   data_words_training,
    input  logic                   start,
    input  logic [3:0]             start_cause,

    output logic                   fifo_reset,
    output logic                   fifo_valid,
    output logic [35:0]            fifo_data,
    input  logic                   fifo_ready
);
    localparam logic [3:0] TAG_DATA  = 4'd0;
    localparam logic [3:0] TAG_START = 4'd1;
    localparam logic [3:0] TAG_END   = 4'd2;
    localparam logic [3:0] TAG_VOID  = 4'd3;
    localparam logic [3:0] TAG_INDEX = 4'd4;
    localparam int         PW        = $clog2(BLOCK_WORDS + 1);

    // CRC-16/CCITT-FALSE over one header nibble, most significant bit first
    function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] data);
        for (int i = 3; i >= 0; i--)
            crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[i]) ? 16'h1021 : 16'h0000);
        return crc;
    endfunction

    // Pair words to two symbols: t0..t3 of pair p are bits 2p and 2p+1 of
    // s0 and then of s1
    function automatic logic [31:0] pack(input logic [7:0][3:0] w);
        logic [7:0] i0, q0, i1, q1;
        for (int p = 0; p < 4; p++) begin
            {i0[2*p], i0[2*p+1], i1[2*p], i1[2*p+1]} = w[p];
            {q0[2*p], q0[2*p+1], q1[2*p], q1[2*p+1]} = w[p+4];
        end
        return {i0, q0, i1, q1};
    endfunction

    // Inputs and reset, registered together. The FIFO writer's reset is a
    // flop of its own, so the framer's reset net stays inside the framer.
    logic                   reset_q = 1'b1;
    logic                   fifo_reset_rep = 1'b1;
    logic [NPAIRS-1:0][3:0] words_q = '0;
    logic [NPAIRS-1:0]      words_training_q = '0;
    logic                   data_words_training_q = 1'b0;
    logic                   start_q = 1'b0;
    logic [3:0]             start_cause_q = '0;

    always_ff @(posedge clk) begin
        reset_q <= rst;
        fifo_reset_rep <= rst;
        words_q <= words;
        words_training_q <= words_training;
        data_words_training_q <= data_words_training;
        start_q <= start;
        start_cause_q <= start_cause;
    end

    assign fifo_reset = fifo_reset_rep;

    function automatic logic [35:0] mark(input logic [3:0] cause);
        return {TAG_VOID, 28'd0, cause};
    endfunction

    // Output queue: up to two words are decided per cycle, a control word
    // (slot a) ahead of a block word (slot b), and one leaves. The room flags
    // come from the queue count alone, a cycle ahead of the decision that
    // uses them, so they must allow for two words decided meanwhile: one more
    // word fits while the queue holds at most one, two while it is empty.
    logic [3:0][35:0] queue = '0;
    logic [2:0]       count = '0;
    logic [2:0]       total;
    logic [4:0][35:0] line;
    logic             room_1 = 1'b1, room_2 = 1'b1;
    logic             push_a, push_b;
    logic [35:0]      word_a, word_b;
    logic             push_a_q = 1'b0, push_b_q = 1'b0;
    logic [35:0]      word_a_q = '0, word_b_q = '0;
    logic             pop;

    // The queue with the words in flight behind it. The next queue is this
    // line with or without its first word, which the pop picks last.
    always_comb
        for (int e = 0; e < 5; e++) begin
            if (3'(e) < count)
                line[e] = queue[e[1:0]];
            else if (3'(e) == count)
                line[e] = push_a_q ? word_a_q : word_b_q;
            else
                line[e] = word_b_q;
        end

    assign total = count + 3'(push_a_q) + 3'(push_b_q);
    assign fifo_valid = total != '0 && !reset_q;
    assign fifo_data = line[0];
    assign pop = fifo_valid && fifo_ready;

    // Block state
    logic             active;
    logic [PW-1:0]    position;
    logic             at_end = 1'b0, in_header = 1'b1, header_short = 1'b1, header_last = 1'b0;
    logic             in_index = 1'b0;
    logic [15:0]      crc = '1;
    logic [63:0]      header;
    logic             header_ok;
    logic [31:0]      index;
    logic             index_due;
    logic             open = 1'b0;
    logic             pending = 1'b0;
    logic [3:0]       pending_cause = '0;
    logic             late = 1'b0;
    logic [5:0]       late_age;

    logic all_training, frame_training, cut_short, header_bad;
    logic [3:0] end_cause;

    always_comb begin
        all_training = data_words_training_q;
        frame_training = IS_X ? words_training_q[NPAIRS-1] && !in_header : all_training;
        cut_short = !at_end && frame_training;
        header_bad = IS_X && (header_short || !header_ok);
        end_cause = header_bad ? 4'd1 : at_end ? (frame_training ? 4'd0 : 4'd5) : 4'd4;
    end

    logic       next_active, next_open, next_pending, data_push, next_index_due, next_late;
    logic [3:0] next_pending_cause;

    always_comb begin
        push_a = 1'b0;
        push_b = 1'b0;
        word_a = mark(pending_cause);
        word_b = {TAG_DATA, pack(words_q[7:0])};
        next_active = active;
        next_open = open;
        next_pending = pending;
        next_pending_cause = pending_cause;
        next_index_due = index_due;
        next_late = late && late_age != '1;
        data_push = 1'b0;

        // A pending mark and an active block never meet: every rule that
        // leaves a mark pending also ends the block, and a block starts only
        // once the mark is out. So slot a is free whenever the block is active.
        if (pending && room_1) begin
            push_a = 1'b1;
            next_pending = 1'b0;
            next_open = 1'b0;
        end

        if (start_q) begin
            // A start inside a block cuts it short. A start with a cause is
            // followed by its void mark in the next cycle.
            next_active = 1'b0;
            if (room_2) begin
                if (active) begin
                    push_a = 1'b1;
                    word_a = mark(header_bad ? 4'd1 : 4'd4);
                end
                push_b = 1'b1;
                word_b = {TAG_START, 32'd0};
                next_open = 1'b1;
                next_active = start_cause_q == '0;
                if (start_cause_q != '0) begin
                    next_pending = 1'b1;
                    next_pending_cause = start_cause_q;
                end
            end else begin
                // No room for the start: it follows as soon as there is,
                // already voided, unless 64 cycles pass first
                next_late = 1'b1;
                if (active) begin
                    next_pending = 1'b1;
                    next_pending_cause = header_bad ? 4'd1 : 4'd4;
                end
            end
        end else if (late && !pending && room_2) begin
            push_a = 1'b1;
            word_a = {TAG_START, 32'd0};
            push_b = 1'b1;
            word_b = mark(4'd11);
            next_late = 1'b0;
        end else if (active) begin
            if (at_end || cut_short) begin
                // The index goes in one cycle and the end in the next; the
                // gap keeps the end condition standing meanwhile
                if (room_2) begin
                    if (IS_X && !header_bad && !index_due) begin
                        push_b = 1'b1;
                        word_b = {TAG_INDEX, index};
                        next_index_due = 1'b1;
                    end else begin
                        push_b = 1'b1;
                        word_b = end_cause == '0 ? {TAG_END, 32'd0} : mark(end_cause);
                        next_active = 1'b0;
                        next_open = 1'b0;
                    end
                end
            end else if (room_1) begin
                push_b = 1'b1;
                data_push = 1'b1;
            end else begin
                // Overflow: the mark goes in as soon as there is space
                next_active = 1'b0;
                next_pending = 1'b1;
                next_pending_cause = 4'd11;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset_q) begin
            active <= 1'b0;
            position <= '0;
            at_end <= 1'b0;
            in_header <= 1'b1;
            header_short <= 1'b1;
            header_last <= 1'b0;
            in_index <= 1'b0;
            header_ok <= 1'b0;
            index_due <= 1'b0;
            late <= 1'b0;
            if (open && !pending) begin
                pending <= 1'b1;
                pending_cause <= RESET_CAUSE;
            end
        end else begin
            active <= next_active;
            open <= next_open;
            pending <= next_pending;
            pending_cause <= next_pending_cause;
            index_due <= next_index_due;
            late <= next_late;
            late_age <= next_late && !late ? '0 : late_age + 6'd1;

            // Position and its landmarks: header words 0 to 15, index
            // words 4 to 11, the header check at 16 and the nominal end
            if (start_q) begin
                position <= '0;
                at_end <= 1'b0;
                in_header <= 1'b1;
                header_short <= 1'b1;
                header_last <= 1'b0;
                in_index <= 1'b0;
                header_ok <= 1'b0;
                index_due <= 1'b0;
                crc <= '1;
            end else if (data_push) begin
                position <= position + PW'(1);
                at_end <= position == PW'(BLOCK_WORDS - 1);
                in_header <= position < PW'(15);
                header_short <= position < PW'(16);
                header_last <= position == PW'(15);
                in_index <= position >= PW'(3) && position < PW'(11);
            end

            if (IS_X && data_push && in_header)
                header <= {header[59:0], words_q[NPAIRS-1]};
            if (IS_X && data_push && in_index)
                crc <= crc_nibble(crc, words_q[NPAIRS-1]);
            if (IS_X && header_last) begin
                header_ok <= header[63:48] == 16'hB5A3 && header[15:0] == crc;
                index <= header[47:16];
            end

            // Words decided in this cycle
            push_a_q <= push_a;
            push_b_q <= push_b;
            word_a_q <= word_a;
            word_b_q <= word_b;

            // Words decided in the cycle before join behind the queue
            for (int e = 0; e < 4; e++)
                queue[e] <= pop ? line[e + 1] : line[e];
            count <= total - 3'(pop);
            room_1 <= pop ? total <= 3'd2 : total <= 3'd1;
            room_2 <= pop ? total == 3'd1 : total == 3'd0;
        end
    end
endmodule
