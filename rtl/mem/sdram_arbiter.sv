// Arbiter of the four SDRAM ports: event log, capture drain, host, playback.
//
// A port's transaction may be granted only when its words are ready: a write
// needs them in the port's write FIFO, a read needs room for them in its read
// sink, counting what earlier grants have claimed. The lowest-numbered port
// with an eligible transaction wins, except that an eligible host transaction
// that has seen two grants go to the event log or the drain wins the next one.
module sdram_arbiter (
    input  logic             clk,
    input  logic             rst,

    input  logic [3:0]       request_valid,
    input  logic [3:0]       request_write,
    input  logic [3:0][22:0] request_address,
    input  logic [3:0][4:0]  request_length,
    output logic [3:0]       grant,

    input  logic [3:0][9:0]  write_level,
    input  logic [3:0][9:0]  read_room,
    output logic [3:0]       write_pop,
    input  logic [3:0][31:0] write_data,
    output logic [3:0]       read_push,
    output logic [3:0]       done,

    // Controller side
    output logic             txn_valid,
    input  logic             txn_ready,
    output logic [1:0]       txn_port,
    output logic             txn_write,
    output logic [22:0]      txn_address,
    output logic [4:0]       txn_length,
    input  logic [1:0]       controller_write_port,
    output logic [31:0]      controller_write_data,
    input  logic             controller_write_pop,
    input  logic             controller_read_push,
    input  logic [1:0]       controller_read_port,
    input  logic             controller_done,
    input  logic [1:0]       controller_done_port
);
    localparam int HOST = 2;

    logic [3:0][5:0] claimed;
    logic [3:0][5:0] reserved;
    logic [3:0]      ready_now, eligible_q, eligible;
    logic [3:0][9:0] level_q, room_q;
    logic [3:0]      pop_q, push_q;
    logic [1:0]      host_passed;
    logic [1:0]      winner;

    // Eligibility is registered, from levels and room registered a cycle
    // earlier. The claims have already lost the pop or push of that cycle, so
    // it is added back. A port just granted sits out one cycle, so that its
    // next request is judged with the claims of the grant. Levels and room
    // only grow otherwise, so a registered yes stays true.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            if (request_write[p])
                ready_now[p] = request_valid[p]
                               && level_q[p] >= 10'(claimed[p]) + 10'(request_length[p]) + 10'(pop_q[p]);
            else
                ready_now[p] = request_valid[p]
                               && room_q[p] >= 10'(reserved[p]) + 10'(request_length[p]) + 10'(push_q[p]);
        end
    end

    always_ff @(posedge clk) begin
        level_q <= write_level;
        room_q <= read_room;
        pop_q <= write_pop;
        push_q <= read_push;
    end

    assign eligible = eligible_q & request_valid;

    always_comb begin

        if (eligible[HOST] && host_passed == 2'd2)
            winner = 2'(HOST);
        else if (eligible[0])
            winner = 2'd0;
        else if (eligible[1])
            winner = 2'd1;
        else if (eligible[2])
            winner = 2'd2;
        else
            winner = 2'd3;
    end

    assign txn_valid = eligible != '0;
    assign txn_port = winner;
    assign txn_write = request_write[winner];
    assign txn_address = request_address[winner];
    assign txn_length = request_length[winner];

    always_comb begin
        grant = '0;
        write_pop = '0;
        read_push = '0;
        done = '0;
        grant[winner] = txn_valid && txn_ready;
        write_pop[controller_write_port] = controller_write_pop;
        read_push[controller_read_port] = controller_read_push;
        done[controller_done_port] = controller_done;
    end

    assign controller_write_data = write_data[controller_write_port];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            claimed <= '0;
            reserved <= '0;
            host_passed <= '0;
            eligible_q <= '0;
        end else begin
            eligible_q <= ready_now & ~grant;
            for (int p = 0; p < 4; p++) begin
                claimed[p] <= claimed[p] + ((grant[p] && request_write[p]) ? 6'(request_length[p]) : 6'd0)
                              - 6'(write_pop[p]);
                reserved[p] <= reserved[p] + ((grant[p] && !request_write[p]) ? 6'(request_length[p]) : 6'd0)
                               - 6'(read_push[p]);
            end

            if (grant[HOST] || !eligible[HOST])
                host_passed <= '0;
            else if ((grant[0] || grant[1]) && host_passed != 2'd2)
                host_passed <= host_passed + 1'b1;
        end
    end
endmodule
