// Playback reader: sends the blocks of the listed waveform slots into the
// playback FIFO in the link framer's word format.
//
// For each slot it reads the table entry, writes a start word and, for a good
// header, the index word, streams the symbols in 16-word reads as the FIFO has
// room for them, and closes the block with an end word or a void mark once the
// last symbol has landed. A stop writes a void mark with cause 4 at once and
// drops the reads still in flight.
module playback_reader #(
    parameter int BLOCK_SYMBOLS = 65536
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        enable_in,

    // Settings and commands
    input  logic        start_in,
    input  logic        stop_in,
    input  logic [6:0]  first_slot_in,
    input  logic [6:0]  slot_count_in,
    input  logic        loop_in,
    output logic        running,
    output logic [6:0]  slot,
    output logic        cut,
    output logic        refused,
    output logic [31:0] blocks_sent,

    // SDRAM port
    output logic        request_valid,
    output logic [22:0] request_address,
    output logic [4:0]  request_length,
    input  logic        grant_in,
    output logic [9:0]  read_room,
    input  logic        read_push_in,
    input  logic [31:0] read_data_in,

    // Playback FIFO, write side
    output logic        fifo_write,
    output logic [35:0] fifo_data,
    input  logic        fifo_ready,
    input  logic [10:0] fifo_free
);
    localparam logic [3:0] TAG_DATA  = 4'd0;
    localparam logic [3:0] TAG_START = 4'd1;
    localparam logic [3:0] TAG_END   = 4'd2;
    localparam logic [3:0] TAG_VOID  = 4'd3;
    localparam logic [3:0] TAG_INDEX = 4'd4;

    localparam logic [22:0] TABLE_BASE = 23'h18_0000;
    localparam logic [22:0] WAVEFORM_BASE = 23'h1C_0000;

    typedef enum logic [2:0] {IDLE, TABLE, TABLE_WAIT, HEADER, INDEX, DATA, CLOSE, DROP} play_t;
    play_t state;

    logic [6:0]  slots_left;
    logic [1:0]  table_word;
    logic [31:0] block_index;
    logic [16:0] block_length;
    logic        header_good, short_block, long_block;
    logic [16:0] issued;
    logic [10:0] outstanding;
    logic        nothing_out;
    logic        stop_pending, start_pending;

    // Grants and read words are registered on entry, and everything below
    // counts them from these registers
    logic        grant, read_push, enable, start, stop;
    logic [31:0] read_data;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            grant <= 1'b0;
            read_push <= 1'b0;
            enable <= 1'b0;
            start <= 1'b0;
            stop <= 1'b0;
        end else begin
            grant <= grant_in;
            read_push <= read_push_in;
            enable <= enable_in;
            start <= start_in;
            stop <= stop_in;
        end

    always_ff @(posedge clk)
        read_data <= read_data_in;

    // Our request register and the arbiter's copy of it are a cycle each
    // behind, and the grant comes back through two registers, so a grant can
    // still arrive four cycles after a stop withdraws the request. The stop
    // takes effect only then, and the request stays as it was until it does.
    logic [2:0] stop_wait;
    logic       stop_ready;
    assign stop_ready = stop_wait == 3'd4;

    // The settings are copied on entry and the slot list is checked a cycle
    // later; a start waits at least that long
    logic [6:0] first_slot, slot_count;
    logic       loop, list_bad;

    always_ff @(posedge clk) begin
        first_slot <= first_slot_in;
        slot_count <= slot_count_in;
        loop <= loop_in;
        list_bad <= slot_count == '0 || 8'(first_slot) + 8'(slot_count) > 8'd100;
    end

    // The next slot is worked out ahead, so the FIFO's ready flag only
    // enables the step. Slot and count do not change while a block closes.
    logic       last_slot;
    logic [6:0] slot_after, slots_left_after;

    always_ff @(posedge clk) begin
        last_slot <= slots_left == 7'd1;
        slot_after <= slots_left == 7'd1 ? first_slot : slot + 1'b1;
        slots_left_after <= slots_left == 7'd1 ? slot_count : slots_left - 1'b1;
    end


    // Symbols still to be requested, and the next read's length, kept in registers
    logic [16:0] left;
    logic [4:0]  chunk;
    logic        chunk_ready;

    // The request leaves through registers, a cycle behind the state
    always_ff @(posedge clk or posedge rst)
        if (rst)
            request_valid <= 1'b0;
        else
            request_valid <= !stop_pending && ((state == TABLE) || (state == DATA && chunk_ready && left != '0));

    always_ff @(posedge clk) begin
        request_address <= state == TABLE ? TABLE_BASE | {14'd0, slot, 2'b00} : WAVEFORM_BASE + {slot, issued[15:0]};
        request_length <= state == TABLE ? 5'd4 : chunk;
    end
    always_ff @(posedge clk)
        read_room <= fifo_free[10] ? 10'h3ff : fifo_free[9:0];

    // End of block: end word, or a void mark as the link framer would write it
    logic [35:0] close_word;
    always_comb begin
        if (!header_good)
            close_word = {TAG_VOID, 28'd0, 4'd1};
        else if (short_block)
            close_word = {TAG_VOID, 28'd0, 4'd4};
        else if (long_block)
            close_word = {TAG_VOID, 28'd0, 4'd5};
        else
            close_word = {TAG_END, 32'd0};
    end

    // One FIFO write a cycle: landing symbols first, then the words of the state
    logic block_open;
    logic control_write;
    logic [35:0] control_word;

    always_comb begin
        control_write = 1'b0;
        control_word = {TAG_START, 32'd0};
        if (stop_pending) begin
            control_write = block_open && stop_ready;
            control_word = {TAG_VOID, 28'd0, 4'd4};
        end else begin
            unique case (state)
                HEADER: control_write = 1'b1;
                INDEX: begin
                    control_write = header_good;
                    control_word = {TAG_INDEX, block_index};
                end
                CLOSE: begin
                    control_write = nothing_out;
                    control_word = close_word;
                end
                default: ;
            endcase
        end
    end

    // While a stop is pending the control word is its void mark, so the
    // states do not take it as their own word
    logic symbol_landing, control_taken, state_word_taken;
    assign symbol_landing = read_push && block_open && !stop_pending;
    assign control_taken = control_write && !read_push && fifo_ready;
    assign state_word_taken = control_taken && !stop_pending;
    assign fifo_write = symbol_landing || control_taken;
    assign fifo_data = symbol_landing ? {TAG_DATA, read_data} : control_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            running <= 1'b0;
            slot <= '0;
            slots_left <= '0;
            cut <= 1'b0;
            refused <= 1'b0;
            blocks_sent <= '0;
            table_word <= '0;
            block_index <= '0;
            block_length <= '0;
            header_good <= 1'b0;
            short_block <= 1'b0;
            long_block <= 1'b0;
            issued <= '0;
            left <= '0;
            chunk <= '0;
            chunk_ready <= 1'b0;
            outstanding <= '0;
            nothing_out <= 1'b1;
            stop_pending <= 1'b0;
            start_pending <= 1'b0;
            block_open <= 1'b0;
            stop_wait <= '0;
        end else begin
            if (!stop_pending)
                stop_wait <= '0;
            else if (!stop_ready)
                stop_wait <= stop_wait + 1'b1;

            outstanding <= outstanding + (grant ? 11'(request_length) : 11'd0) - 11'(read_push);
            nothing_out <= outstanding + (grant ? 11'(request_length) : 11'd0) - 11'(read_push) == '0;

            // The next read's length, registered; a grant leaves it off for a cycle
            chunk <= left > 17'd16 ? 5'd16 : left[4:0];
            chunk_ready <= !grant;

            if (stop && running)
                stop_pending <= 1'b1;

            // A start waits for the reads of a stopped playback to land
            if (start && !running)
                start_pending <= 1'b1;
            if (stop)
                start_pending <= 1'b0;

            unique case (state)
                IDLE:
                    if (start_pending && enable && nothing_out && !stop_pending) begin
                        start_pending <= 1'b0;
                        if (list_bad) begin
                            refused <= 1'b1;
                        end else begin
                            refused <= 1'b0;
                            cut <= 1'b0;
                            running <= 1'b1;
                            blocks_sent <= '0;
                            slot <= first_slot;
                            slots_left <= slot_count;
                            state <= TABLE;
                        end
                    end
                TABLE:
                    if (grant) begin
                        table_word <= '0;
                        state <= TABLE_WAIT;
                    end
                TABLE_WAIT:
                    if (read_push) begin
                        table_word <= table_word + 1'b1;
                        unique case (table_word)
                            2'd0: block_index <= read_data;
                            // Symbols sent: the table's length, at most BLOCK_SYMBOLS
                            2'd1: begin
                                short_block <= read_data < 32'(BLOCK_SYMBOLS);
                                long_block <= read_data > 32'(BLOCK_SYMBOLS);
                                block_length <= read_data > 32'(BLOCK_SYMBOLS) ? 17'(BLOCK_SYMBOLS) : read_data[16:0];
                            end
                            2'd2: header_good <= read_data[0];
                            default: state <= HEADER;
                        endcase
                    end
                HEADER:
                    if (state_word_taken) begin
                        block_open <= 1'b1;
                        left <= block_length;
                        issued <= '0;
                        state <= INDEX;
                    end
                INDEX:
                    if (!header_good || state_word_taken)
                        state <= DATA;
                DATA: begin
                    if (grant) begin
                        issued <= issued + 17'(chunk);
                        left <= left - 17'(chunk);
                    end
                    if (left == '0 || (grant && left == 17'(chunk)))
                        state <= CLOSE;
                end
                CLOSE:
                    if (state_word_taken) begin
                        block_open <= 1'b0;
                        blocks_sent <= blocks_sent + 1'b1;
                        if (last_slot && !loop) begin
                            running <= 1'b0;
                            state <= IDLE;
                        end else begin
                            slots_left <= slots_left_after;
                            slot <= slot_after;
                            state <= TABLE;
                        end
                    end
                default:
                    state <= IDLE;
            endcase

            // A stop closes an open block with cause 4 and drops what is still in flight
            if (stop_pending && stop_ready && (!block_open || control_taken)) begin
                cut <= block_open;
                block_open <= 1'b0;
                running <= 1'b0;
                stop_pending <= 1'b0;
                state <= IDLE;
            end
        end
    end
endmodule
