// Event log: the core's result stream, whole records only, through a
// core-to-mem FIFO into the SDRAM ring at 0x040_0000.
//
// The core end takes a record only when the FIFO has room for the longest
// record at its first word, and publishes it with its last word, so the mem
// end sees whole records. A record without room, or one cut by a core reset or
// a flush, is dropped and counted. The mem end writes whatever words wait, up
// to the end of the current 64-byte block, and counts them as written once the
// transaction is in the SDRAM. A restart moves the count back to zero and, if
// it falls inside a record, discards the rest of that record first.
module event_log (
    // Core end
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        res_valid,
    input  logic [31:0] res_data,
    input  logic        res_last,
    input  logic        counter_clear,
    output logic [31:0] results_dropped,

    // Mem end
    input  logic        clk_mem,
    input  logic        rst_mem,
    input  logic        restart,
    output logic [31:0] words_written,

    // SDRAM port
    output logic        request_valid,
    output logic [22:0] request_address,
    output logic [4:0]  request_length,
    input  logic        grant,
    output logic [9:0]  write_level,
    input  logic        write_pop,
    output logic [31:0] write_data,
    input  logic        done
);
    localparam logic [22:0] RING_BASE = 23'h10_0000;
    localparam int LONGEST_RECORD = 22;

    // Core end: admit, write or drop each record
    typedef enum logic [1:0] {BETWEEN, ADMITTED, DROPPING} admit_t;

    admit_t      admit = BETWEEN;
    logic        fifo_ready, fifo_write, fifo_abort;
    logic [9:0]  fifo_free;
    logic        room;
    logic [31:0] dropped = '0;

    assign room = fifo_ready && fifo_free >= 10'(LONGEST_RECORD);

    always_comb begin
        fifo_write = 1'b0;
        fifo_abort = 1'b0;
        if (!rst_core && res_valid) begin
            if (admit == BETWEEN)
                fifo_write = room;
            else if (admit == ADMITTED) begin
                fifo_write = fifo_ready;
                fifo_abort = !fifo_ready;
            end
        end
    end

    // The admission state and the count are kept through a core reset. A reset
    // in the middle of an admitted record drops the rest of it.
    always_ff @(posedge clk_core) begin
        if (rst_core) begin
            if (admit == ADMITTED) begin
                admit <= DROPPING;
                dropped <= dropped + 1'b1;
            end
        end else begin
            if (res_valid) begin
                unique case (admit)
                    BETWEEN:
                        if (!room)
                            admit <= res_last ? BETWEEN : DROPPING;
                        else
                            admit <= res_last ? BETWEEN : ADMITTED;
                    ADMITTED:
                        admit <= res_last ? BETWEEN : (fifo_ready ? ADMITTED : DROPPING);
                    default:
                        admit <= res_last ? BETWEEN : DROPPING;
                endcase
            end

            if (counter_clear)
                dropped <= '0;
            else if (res_valid && ((admit == BETWEEN && !room) || fifo_abort))
                dropped <= dropped + 1'b1;
        end
    end

    assign results_dropped = dropped;

    // Result FIFO: 512 words of data and the record's last flag
    logic        fifo_valid, fifo_pop, fifo_blocked;
    logic [35:0] fifo_head;
    logic [9:0]  fifo_level;

    mem_async_fifo #(
        .WIDTH(36),
        .ADDRESS_BITS(9),
        .COMMIT(1'b1),
        .FLUSH_ON_WRITER_RESET(1'b0)
    ) results (
        .wclk(clk_core),
        .wrst(rst_core),
        .write(fifo_write),
        .write_commit(res_last),
        .write_abort(fifo_abort),
        .write_data({3'b000, res_last, res_data}),
        .write_ready(fifo_ready),
        .write_free(fifo_free),
        .rclk(clk_mem),
        .rrst(rst_mem),
        .pop(fifo_pop),
        .read_valid(fifo_valid),
        .read_data(fifo_head),
        .read_level(fifo_level),
        .read_blocked(fifo_blocked),
        .writer_in_reset()
    );

    // Mem end
    logic [31:0] written;
    logic [4:0]  in_flight;
    logic        busy, discard, at_boundary, restart_pending;
    logic [4:0]  block_left;

    assign block_left = 5'd16 - 5'(written[3:0]);
    assign request_valid = !rst_mem && !busy && !discard && !restart_pending && fifo_level != '0;
    assign request_address = RING_BASE | 23'(written[18:0]);
    assign request_length = 10'(block_left) <= fifo_level ? block_left : 5'(fifo_level);
    assign write_level = fifo_level;
    assign write_data = fifo_head[31:0];
    assign fifo_pop = write_pop || (discard && fifo_valid);
    assign words_written = written;

    always_ff @(posedge clk_mem or posedge rst_mem) begin
        if (rst_mem) begin
            written <= '0;
            in_flight <= '0;
            busy <= 1'b0;
            discard <= 1'b0;
            at_boundary <= 1'b1;
            restart_pending <= 1'b0;
        end else begin
            if (grant) begin
                busy <= 1'b1;
                in_flight <= request_length;
            end

            if (done) begin
                busy <= 1'b0;
                written <= written + 32'(in_flight);
            end

            if (fifo_pop) begin
                at_boundary <= fifo_head[32];
                if (discard && fifo_head[32])
                    discard <= 1'b0;
            end

            if (restart)
                restart_pending <= 1'b1;
            if (restart_pending && !busy) begin
                restart_pending <= 1'b0;
                written <= '0;
                discard <= !at_boundary;
            end
        end
    end

    logic unused;
    assign unused = fifo_blocked ^ ^fifo_head[35:33];
endmodule
