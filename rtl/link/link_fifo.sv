// One half of a side's link FIFO: 512 x 36 words in one block RAM, Gray
// pointers, and a first-word-fall-through head in the read domain.
//
// Neither pointer is cleared by a reset. The read side empties the FIFO only
// through flush, which copies the synchronized write pointer while the writer
// is held off by the enclosing pair.
module link_fifo (
    input  logic        wclk,
    input  logic        write,
    input  logic [35:0] write_data,
    output logic        full_next,

    input  logic        rclk,
    input  logic        pop,
    input  logic        flush,
    output logic        front_valid,
    output logic [35:0] front,
    output logic [4:0]  front_kind,
    output logic [9:0]  synced_write_ptr,
    // Head count and first two kinds of the next cycle
    output logic [1:0]       count_next,
    output logic [1:0][4:0]  kinds_next
);
    function automatic logic [9:0] to_gray(input logic [9:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [9:0] from_gray(input logic [9:0] value);
        logic [9:0] result;
        result[9] = value[9];
        for (int i = 8; i >= 0; i--)
            result[i] = result[i+1] ^ value[i];
        return result;
    endfunction

    logic [35:0] ram [512];

    logic [9:0] read_bin = '0;
    logic [9:0] read_gray = '0;
    logic [9:0] write_gray_r;
    logic [9:0] write_bin_r = '0;

    // Write side. A word is accepted against the accept pointer and written
    // to the RAM a cycle later; only then does the published pointer move.
    logic [9:0]  accept_bin = '0;
    logic [9:0]  write_bin = '0;
    logic [9:0]  write_gray = '0;
    logic [9:0]  read_gray_w;
    logic [9:0]  read_bin_w = '0;
    logic        write_q = 1'b0;
    logic [35:0] data_q;

    link_sync #(.WIDTH(10)) u_read_ptr (.clk(wclk), .d(read_gray), .q(read_gray_w));

    // The pair registers the full flag of the half it writes next, so full
    // comes from two cycles' old counts: it is raised at 510 words and at
    // most 511 of the 512 places are used
    assign full_next = accept_bin - read_bin_w >= 10'd510;

    always_ff @(posedge wclk) begin
        read_bin_w <= from_gray(read_gray_w);
        write_q <= write;
        data_q <= write_data;
        if (write)
            accept_bin <= accept_bin + 10'd1;
        if (write_q) begin
            ram[write_bin[8:0]] <= data_q;
            write_bin <= write_bin + 10'd1;
            write_gray <= to_gray(write_bin + 10'd1);
        end
    end

    // Read side: synchronized write pointer
    link_sync #(.WIDTH(10)) u_write_ptr (.clk(rclk), .d(write_gray), .q(write_gray_r));

    always_ff @(posedge rclk)
        write_bin_r <= from_gray(write_gray_r);

    assign synced_write_ptr = write_bin_r;

    // Head: the RAM output joins a three-word queue, so the slow RAM
    // clock-to-out never reaches the merger. The pair registers every pop, so
    // pop comes from a register: the queue drops the popped word at the end
    // of the cycle, and the front shown is the word behind it. A read is
    // issued from registered state only.
    logic [35:0] ram_out;
    logic        ram_out_valid = 1'b0;
    logic [35:0] queue [3];
    logic [4:0]  kind [3];        // the word's tag decoded, one bit per tag 0 to 4
    logic [1:0]  queue_count = '0;
    logic        take;
    logic        issue;

    assign issue = !flush && read_bin != write_bin_r && 3'(queue_count) - 3'(take) + 3'(ram_out_valid) <= 3'd2;
    assign front_valid = queue_count > 2'(take);
    assign front = take ? queue[1] : queue[0];
    assign front_kind = take ? kind[1] : kind[0];
    // The pair pops only a word it shows
    assign take = pop;

    always_ff @(posedge rclk)
        if (issue)
            ram_out <= ram[read_bin[8:0]];

    // The popped word leaves the front; the RAM word joins behind the rest
    logic [35:0] queue_next [3];
    logic [4:0]  kind_next [3];

    always_comb begin
        count_next = flush ? 2'd0 : queue_count - 2'(take) + 2'(ram_out_valid);
        for (int e = 0; e < 3; e++) begin
            logic [1:0] from;
            from = 2'(e) + 2'(take);
            queue_next[e] = queue[e];
            kind_next[e] = kind[e];
            if (!flush && from < queue_count) begin
                queue_next[e] = queue[from];
                kind_next[e] = kind[from];
            end else if (!flush && from == queue_count && ram_out_valid) begin
                queue_next[e] = ram_out;
                kind_next[e] = 5'(1 << ram_out[35:32]);
            end
        end
    end

    assign kinds_next[0] = kind_next[0];
    assign kinds_next[1] = kind_next[1];

    always_ff @(posedge rclk) begin
        queue <= queue_next;
        kind <= kind_next;
        queue_count <= count_next;
        if (flush) begin
            read_bin <= write_bin_r;
            read_gray <= to_gray(write_bin_r);
            ram_out_valid <= 1'b0;
        end else begin
            if (issue) begin
                read_bin <= read_bin + 10'd1;
                read_gray <= to_gray(read_bin + 10'd1);
            end
            ram_out_valid <= issue;
        end
    end
endmodule
