// Dual-clock FIFO in block RAM with Gray pointers, a first-word-fall-through
// head, and a flush that the read side runs as a four-phase handshake.
//
// Neither pointer is touched by a reset. The reader empties the FIFO only by a
// flush: it raises a request, the writer stops accepting while it sees it, and
// once the pause is seen back and the pointer copies have settled the read
// pointer takes the write pointer. A flush runs after every read-side reset and,
// with FLUSH_ON_WRITER_RESET, after every write-side reset. Each side sees the
// other's reset state through two flops and shows full or empty meanwhile.
// With COMMIT the writer publishes its pointer only with a word marked
// write_commit, and a write-side reset drops the words written since.
module mem_async_fifo #(
    parameter int WIDTH = 36,
    parameter int ADDRESS_BITS = 9,
    parameter bit COMMIT = 1'b0,
    parameter bit FLUSH_ON_WRITER_RESET = 1'b1
) (
    input  logic             wclk,
    input  logic             wrst,
    input  logic             write,
    input  logic             write_commit,
    input  logic             write_abort,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_ready,
    output logic [ADDRESS_BITS:0] write_free,

    input  logic             rclk,
    input  logic             rrst,
    input  logic             pop,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    output logic [ADDRESS_BITS:0] read_level,
    output logic             read_blocked,
    output logic             writer_in_reset
);
    localparam int DEPTH = 1 << ADDRESS_BITS;
    localparam int PW = ADDRESS_BITS + 1;

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] value);
        logic [PW-1:0] result;
        result[PW-1] = value[PW-1];
        for (int i = PW - 2; i >= 0; i--)
            result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    // A word is never read in the cycle it is written, so synthesis needs no
    // bypass around the block RAM
    (* no_rw_check *) logic [WIDTH-1:0] ram [DEPTH];

    // Write side
    logic [PW-1:0] accept_bin = '0;
    logic [PW-1:0] commit_bin = '0;
    logic [PW-1:0] write_gray = '0;
    logic [PW-1:0] read_gray = '0;
    logic [PW-1:0] read_gray_w;
    logic [PW-1:0] read_bin_w = '0;
    logic          flush_request = 1'b0;
    logic          paused;
    logic          reader_reset_flag, reader_in_reset_w;
    logic          writer_reset_flag;

    mem_sync #(.WIDTH(PW)) read_pointer_sync (.clk(wclk), .d(read_gray), .q(read_gray_w));
    mem_sync pause_sync (.clk(wclk), .d(flush_request), .q(paused));
    mem_sync reader_reset_sync (.clk(wclk), .d(reader_reset_flag), .q(reader_in_reset_w));

    // Pointers are decoded into registers, so each side counts from a copy one cycle older
    always_ff @(posedge wclk)
        read_bin_w <= from_gray(read_gray_w);
    // Free places are registered for the next cycle from this cycle's write
    // and the read pointer copy, which can only be behind
    logic [PW-1:0] free_q = '0;
    logic          room_left = 1'b0;
    logic          write_taken;

    assign write_free = free_q;
    assign write_ready = !wrst && !writer_reset_flag && !reader_in_reset_w && !paused && room_left;
    assign write_taken = write && write_ready;

    // The write of this cycle only selects between two precomputed counts
    logic [PW-1:0] free_now;
    assign free_now = PW'(DEPTH) - (accept_bin - read_bin_w);

    always_ff @(posedge wclk) begin
        free_q <= write_taken ? free_now - 1'b1 : free_now;
        room_left <= write_taken ? free_now > PW'(1) : free_now != '0;
    end

    always_ff @(posedge wclk or posedge wrst)
        if (wrst)
            writer_reset_flag <= 1'b1;
        else
            writer_reset_flag <= 1'b0;

    // The RAM is written from registers of its own, so that the writer's
    // logic can sit away from the block RAM
    logic                    ram_write = 1'b0;
    logic [ADDRESS_BITS-1:0] ram_address;
    logic [WIDTH-1:0]        ram_word;

    always_ff @(posedge wclk) begin
        ram_write <= write_taken;
        ram_address <= accept_bin[ADDRESS_BITS-1:0];
        ram_word <= write_data;
    end

    always_ff @(posedge wclk)
        if (ram_write)
            ram[ram_address] <= ram_word;

    // The pointer is published with the RAM write. The reader's copy passes
    // three of its registers before a fetch can use it.

    always_ff @(posedge wclk) begin
        if (wrst || write_abort)
            accept_bin <= commit_bin;
        else if (write && write_ready)
            accept_bin <= accept_bin + 1'b1;
        if (!wrst && write && write_ready && (!COMMIT || write_commit))
            commit_bin <= accept_bin + 1'b1;
        write_gray <= to_gray(commit_bin);
    end

    // Read side
    logic [PW-1:0] read_bin = '0;
    logic [PW-1:0] write_gray_r;
    logic [PW-1:0] write_bin_r = '0;
    logic          paused_r;
    logic          flush_copy, flushing;

    mem_sync #(.WIDTH(PW)) write_pointer_sync (.clk(rclk), .d(write_gray), .q(write_gray_r));
    mem_sync pause_back_sync (.clk(rclk), .d(paused), .q(paused_r));
    mem_sync writer_reset_sync (.clk(rclk), .d(writer_reset_flag), .q(writer_in_reset));

    // A committed record moves the write pointer by several entries in one
    // edge, so several Gray bits change together and one read edge can take a
    // mix of old and new bits. With COMMIT a copy is taken only once two
    // successive samples agree. Commits come at least two core cycles apart
    // (the shortest record), which leaves two equal samples of every value.
    logic [PW-1:0] write_gray_last = '0;

    always_ff @(posedge rclk) begin
        write_gray_last <= write_gray_r;
        if (!COMMIT || write_gray_r == write_gray_last)
            write_bin_r <= from_gray(write_gray_r);
    end

    always_ff @(posedge rclk or posedge rrst)
        if (rrst)
            reader_reset_flag <= 1'b1;
        else
            reader_reset_flag <= 1'b0;

    // Head and a spare register behind it, with the RAM's output register as
    // a third place. Three places let a fetch be decided from registered
    // state alone and still keep up with a pop every cycle. The fetch is
    // decided a cycle ahead from the next state, so the RAM's enable and
    // address both come straight from flip-flops.
    logic             head_valid = 1'b0;
    logic             spare_valid = 1'b0;
    logic             fetched = 1'b0;
    logic             fetch = 1'b0;
    logic             take;
    logic [WIDTH-1:0] ram_data;
    logic [1:0]       staged;

    // New reads wait while either side is in reset, but a word already
    // counted into a granted transaction can still be popped. The read-side
    // reset sets the flush state asynchronously and the flush outlasts its
    // flag, so flushing stands for both and the reset stays off the pop path.
    assign read_blocked = writer_in_reset || flushing;
    assign read_valid = head_valid && !read_blocked;
    assign take = pop && head_valid && !flushing;

    // The level is registered, a cycle old
    always_ff @(posedge rclk)
        read_level <= read_blocked ? '0 : (write_bin_r - read_bin) + PW'(staged);
    assign staged = 2'(head_valid) + 2'(spare_valid) + 2'(fetched);

    // Next state of the places and pointers. Whether the next read pointer
    // still trails the write pointer is judged against this cycle's copy of
    // the write pointer, which can only be behind, and a flush leaves no
    // word for the cycle after it.
    logic          head_next, spare_next, fetched_next, fetch_next, flushing_next, more_next;
    logic [PW-1:0] read_bin_next;
    logic [PW-1:0] read_bin_after = PW'(1);

    always_comb begin
        head_next = head_valid;
        spare_next = spare_valid;
        // A fetched word waits in the RAM's register while both places are full
        fetched_next = fetch || (fetched && head_valid && spare_valid && !take);
        if (take || !head_valid) begin
            if (spare_valid) begin
                head_next = 1'b1;
                spare_next = fetched;
            end else begin
                head_next = fetched;
            end
        end else if (fetched && !spare_valid) begin
            spare_next = 1'b1;
        end
        read_bin_next = read_bin + PW'(fetch);
        more_next = fetch ? read_bin_after != write_bin_r : read_bin != write_bin_r;
        if (flush_copy) begin
            head_next = 1'b0;
            spare_next = 1'b0;
            fetched_next = 1'b0;
            read_bin_next = write_bin_r;
            more_next = 1'b0;
        end
        fetch_next = !flushing_next && more_next && !(fetched_next && head_next && spare_next);
    end

    always_ff @(posedge rclk)
        if (fetch)
            ram_data <= ram[read_bin[ADDRESS_BITS-1:0]];

    always_ff @(posedge rclk) begin
        read_bin <= read_bin_next;
        read_bin_after <= read_bin_next + 1'b1;
        if (flush_copy || fetch)
            read_gray <= to_gray(read_bin_next);
        head_valid <= head_next;
        spare_valid <= spare_next;
        fetched <= fetched_next;
    end

    always_ff @(posedge rclk or posedge rrst)
        if (rrst)
            fetch <= 1'b0;
        else
            fetch <= fetch_next;

    logic [WIDTH-1:0] head_q, spare;

    always_ff @(posedge rclk) begin
        if (take || !head_valid) begin
            head_q <= spare_valid ? spare : ram_data;
            if (spare_valid)
                spare <= ram_data;
        end else if (fetched && !spare_valid) begin
            spare <= ram_data;
        end
    end

    assign read_data = head_q;

    // Flush sequence, started after a read-side reset and, if set, after a
    // write-side reset
    typedef enum logic [2:0] {IDLE, START, REQUEST, SETTLE, RELEASE} flush_state_t;
    flush_state_t flush_state;
    logic [1:0]   settle;
    logic         writer_reset_seen;

    assign flushing = flush_state != IDLE;
    assign flush_copy = flush_state == SETTLE && settle == 2'd3;

    always_comb begin
        unique case (flush_state)
            IDLE: flushing_next = FLUSH_ON_WRITER_RESET && writer_reset_seen && !writer_in_reset;
            START, REQUEST, SETTLE: flushing_next = 1'b1;
            RELEASE: flushing_next = paused_r;
            default: flushing_next = 1'b0;
        endcase
    end

    always_ff @(posedge rclk or posedge rrst) begin
        if (rrst) begin
            flush_state <= START;
            flush_request <= 1'b0;
            settle <= '0;
            writer_reset_seen <= 1'b0;
        end else begin
            writer_reset_seen <= writer_in_reset;
            unique case (flush_state)
                IDLE:
                    if (FLUSH_ON_WRITER_RESET && writer_reset_seen && !writer_in_reset)
                        flush_state <= START;
                START:
                    if (!writer_in_reset) begin
                        flush_request <= 1'b1;
                        flush_state <= REQUEST;
                    end
                REQUEST:
                    if (paused_r) begin
                        settle <= '0;
                        flush_state <= SETTLE;
                    end
                // Pointer copies may trail the pause by three cycles
                SETTLE: begin
                    settle <= settle + 2'd1;
                    if (settle == 2'd3) begin
                        flush_request <= 1'b0;
                        flush_state <= RELEASE;
                    end
                end
                RELEASE:
                    if (!paused_r)
                        flush_state <= IDLE;
                default:
                    flush_state <= IDLE;
            endcase
        end
    end
endmodule
