// Single-clock FIFO in block RAM with a first-word-fall-through head and a
// fill level, which can be popped every cycle. The pointers are cleared by the reset of their own domain, which
// is the only domain that uses them.
module mem_fifo #(
    parameter int WIDTH = 32,
    parameter int ADDRESS_BITS = 9,
    parameter bit STAGED = 1'b0
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic [ADDRESS_BITS:0] free,

    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head,
    output logic [ADDRESS_BITS:0] level
);
    localparam int DEPTH = 1 << ADDRESS_BITS;

    logic [WIDTH-1:0] ram [DEPTH];
    logic [ADDRESS_BITS:0] write_pointer, read_pointer;

    always_ff @(posedge clk)
        if (write)
            ram[write_pointer[ADDRESS_BITS-1:0]] <= write_data;

    // Head. Unstaged, the RAM's output register is the head and is refilled in
    // the cycle that pops it. Staged, the RAM word lands in a head or spare
    // register first, so the reader never sees the RAM's clock-to-out.
    logic             fetch, fetched, spare_valid;
    logic [WIDTH-1:0] ram_data;
    logic [1:0]       staged;

    if (STAGED) begin : g_staged
        assign staged = 2'(head_valid) + 2'(spare_valid) + 2'(fetched);
        assign fetch = read_pointer != write_pointer && staged - 2'(pop) < 2'd2;
    end else begin : g_direct
        assign staged = 2'(head_valid);
        assign fetch = read_pointer != write_pointer && (!head_valid || pop);
    end

    always_ff @(posedge clk)
        if (fetch)
            ram_data <= ram[read_pointer[ADDRESS_BITS-1:0]];

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            fetched <= 1'b0;
        end else begin
            if (write)
                write_pointer <= write_pointer + 1'b1;
            if (fetch)
                read_pointer <= read_pointer + 1'b1;

            if (!STAGED) begin
                if (fetch)
                    head_valid <= 1'b1;
                else if (pop)
                    head_valid <= 1'b0;
            end else begin
                fetched <= fetch;
                if (pop || !head_valid) begin
                    if (spare_valid) begin
                        head_valid <= 1'b1;
                        spare_valid <= fetched;
                    end else begin
                        head_valid <= fetched;
                    end
                end else if (fetched) begin
                    spare_valid <= 1'b1;
                end
            end
        end
    end

    if (STAGED) begin : g_head
        logic [WIDTH-1:0] head_q, spare;

        always_ff @(posedge clk) begin
            if (pop || !head_valid) begin
                head_q <= spare_valid ? spare : ram_data;
                if (spare_valid)
                    spare <= ram_data;
            end else if (fetched) begin
                spare <= ram_data;
            end
        end

        assign head = head_q;
    end else begin : g_head_direct
        assign head = ram_data;
    end

    assign free = (ADDRESS_BITS+1)'(DEPTH) - (write_pointer - read_pointer);
    assign level = (write_pointer - read_pointer) + (ADDRESS_BITS+1)'(staged);
endmodule
