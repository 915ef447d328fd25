// A side's link FIFO: even and odd words in two FIFOs with their own Gray
// pointers, so the reader can take two words a cycle while each pointer moves
// one step. The read port shows the next two words in order.
//
// A flush is started from the read side. The request is synchronized to the
// writer, which accepts no word while it sees it. Once that pause is seen back
// in the read domain and the write pointers have settled, both read pointers
// are set to the write pointers and the request is dropped. No reset clears a
// pointer or a parity bit.
module link_fifo_pair (
    input  logic        wclk,
    input  logic        wrst,
    input  logic        write_valid,
    input  logic [35:0] write_data,
    output logic        write_ready,

    input  logic             rclk,
    input  logic             rrst,
    output logic [1:0][35:0] read_words,
    output logic [1:0][4:0]  read_kinds,
    output logic [1:0]       read_count,
    input  logic [1:0]       read_pop,
    input  logic             flush_start,
    output logic             flush_busy,
    // Read window of the next cycle, without the flush and the reset
    output logic [1:0]       next_valid,
    output logic [1:0][4:0]  next_kinds
);
    logic [1:0]       full_next;
    logic [1:0]       front_valid;
    logic [1:0][35:0] front;
    logic [1:0][4:0]  front_kind;
    logic [1:0][9:0]  synced_write_ptr;
    logic [1:0]       pop;
    logic             flush_copy;
    logic [1:0][1:0]  count_next;
    logic [1:0][1:0][4:0] kinds_next;

    // Write side
    logic write_parity = 1'b0;
    logic paused;
    logic flush_request = 1'b0;

    link_sync u_request (.clk(wclk), .d(flush_request), .q(paused));

    // The full flag of the half that takes the next word, registered
    logic full_selected = 1'b0;

    assign write_ready = !wrst && !paused && !full_selected;

    always_ff @(posedge wclk) begin
        if (write_valid && write_ready)
            write_parity <= !write_parity;
        full_selected <= full_next[write_valid && write_ready ? !write_parity : write_parity];
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
        link_fifo u_fifo (
            .wclk(wclk),
            .write(write_valid && write_ready && write_parity == 1'(half)),
            .write_data(write_data),
            .full_next(full_next[half]),
            .rclk(rclk),
            .pop(pop[half]),
            .flush(flush_copy),
            .front_valid(front_valid[half]),
            .front(front[half]),
            .front_kind(front_kind[half]),
            .synced_write_ptr(synced_write_ptr[half]),
            .count_next(count_next[half]),
            .kinds_next(kinds_next[half])
        );
    end

    // Read window. A pop is registered here (pending) and reaches the halves
    // a cycle later, so the merger's decision never drives a queue. Each half
    // therefore shows the word behind the one it is dropping, and the window
    // starts in the half that holds the next word once pending is done.
    logic       read_parity = 1'b0;
    logic [1:0] pending = '0;
    logic       next_parity;

    // Halves popped by a window pop of count words that starts at parity
    function automatic logic [1:0] half_pops(input logic [1:0] count, input logic parity);
        logic [1:0] pops;
        pops = '0;
        if (count != 2'd0) begin
            pops[parity] = 1'b1;
            pops[!parity] = count == 2'd2;
        end
        return pops;
    endfunction

    always_comb begin
        pop = half_pops(pending, read_parity);

        next_parity = read_parity ^ (pending == 2'd1);
        read_words[0] = front[next_parity];
        read_words[1] = front[!next_parity];
        read_kinds[0] = front_kind[next_parity];
        read_kinds[1] = front_kind[!next_parity];
        if (flush_busy || rrst || !front_valid[next_parity])
            read_count = 2'd0;
        else if (front_valid[!next_parity])
            read_count = 2'd2;
        else
            read_count = 2'd1;
    end

    always_ff @(posedge rclk)
        pending <= read_pop;

    // Next read parity, and the window one cycle ahead from this cycle's pop
    // for the merger's registered clock enable terms
    logic            parity_next, window_parity_next;
    logic [1:0]      pop_next, valid_after;
    logic [1:0][4:0] kind_after;

    always_comb begin
        parity_next = flush_copy ? synced_write_ptr[0][0] ^ synced_write_ptr[1][0] : next_parity;
        pop_next = half_pops(read_pop, parity_next);
        for (int half = 0; half < 2; half++) begin
            valid_after[half] = count_next[half] > 2'(pop_next[half]);
            kind_after[half] = pop_next[half] ? kinds_next[half][1] : kinds_next[half][0];
        end

        window_parity_next = parity_next ^ (read_pop == 2'd1);
        next_valid = {valid_after[!window_parity_next], valid_after[window_parity_next]};
        next_kinds[0] = kind_after[window_parity_next];
        next_kinds[1] = kind_after[!window_parity_next];
    end

    // Flush sequence in the read domain
    typedef enum logic [1:0] {IDLE, REQUEST, SETTLE, RELEASE} flush_state_t;
    flush_state_t flush_state = IDLE;
    logic         paused_r;
    logic [1:0]   settle = '0;

    link_sync u_paused (.clk(rclk), .d(paused), .q(paused_r));

    assign flush_busy = flush_state != IDLE || flush_start;
    assign flush_copy = flush_state == SETTLE && settle == 2'd3;

    always_ff @(posedge rclk)
        read_parity <= parity_next;

    always_ff @(posedge rclk) begin
        if (rrst) begin
            flush_state <= IDLE;
            flush_request <= 1'b0;
            settle <= '0;
        end else begin
            unique case (flush_state)
                IDLE:
                    if (flush_start) begin
                        flush_request <= 1'b1;
                        flush_state <= REQUEST;
                    end
                REQUEST:
                    if (paused_r) begin
                        settle <= '0;
                        flush_state <= SETTLE;
                    end
                // Two-flop pointer copies may trail the pause by a cycle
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
            endcase
        end
    end
endmodule
