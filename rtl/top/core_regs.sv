// Core-domain registers: PHASE_CTRL, COUNTER_CTRL, the counter snapshot and
// the link status words, on the core register port.
//
// A snapshot request holds the core's record writer, so no block commits,
// then walks the counters one word a cycle into a 64-word RAM that the SNAP_
// registers read. The core's counters come through its counter read port, and
// the void counters per cause and the last block index are kept here from the
// core's commit pulses. A LINK_ read turns the address into a status select
// of the link receiver and is answered with its word three cycles later.
module core_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_request,
    input  logic        reg_write,
    input  logic [17:0] reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_ack,
    output logic [31:0] reg_read_data,
    output logic [5:0]  phase_ctrl,
    output logic        counter_clear,

    // Core counters: commit hold, read port and commit pulses
    output logic        counter_hold,
    output logic        counter_read,
    output logic [5:0]  counter_address,
    input  logic [47:0] counter_data,
    input  logic        commit_block,
    input  logic        commit_void,
    input  logic [3:0]  commit_cause,
    input  logic [31:0] commit_index,
    input  logic [31:0] results_dropped,

    // Link receiver status port
    output logic        link_status_read,
    output logic [5:0]  link_status_select,
    input  logic [31:0] link_status_word
);
    localparam logic [17:0] PHASE_CTRL = 18'h1000;
    localparam logic [17:0] COUNTER_CTRL = 18'h1100;

    // 16-QAM, differential, 16 test phases, 64-symbol window
    localparam logic [5:0] PHASE_CTRL_RESET = 6'b00_00_11;

    // Copy steps 0 to 53, one snapshot word each; the last word is written
    // two cycles after its step
    localparam logic [5:0] LAST_STEP = 6'd53;
    localparam logic [5:0] FINAL_WRITE = 6'd55;

    // Only the low bits of a write are register bits
    logic unused_write_bits;
    assign unused_write_bits = ^reg_write_data[31:6];

    // Address decode
    logic snap_range, link_range, ours;
    assign snap_range = reg_address[17:8] == 10'h011;
    assign link_range = reg_address[17:8] == 10'h015;
    assign ours = reg_address == PHASE_CTRL || snap_range || link_range;

    typedef enum logic [2:0] {IDLE, SNAP_READ, LINK_SELECT, LINK_READ, COPY} state_t;
    state_t state;

    logic take;
    assign take = reg_request && ours && state == IDLE;

    // PHASE_CTRL keeps its value through every reset and takes its reset value
    // only at configuration. Writes are ignored while the core is in reset.
    initial phase_ctrl = PHASE_CTRL_RESET;

    always_ff @(posedge clk) begin
        if (!rst && take && reg_write && reg_address == PHASE_CTRL)
            phase_ctrl <= reg_write_data[5:0];
    end

    // Link status select for each named LINK_ register
    logic [5:0] select_of_address;
    logic       named_link;

    always_comb begin
        select_of_address = 6'd0;
        named_link = 1'b1;
        unique casez (reg_address[7:2])
            6'h01: select_of_address = 6'd0;
            6'h02: select_of_address = 6'd1;
            6'h03: select_of_address = 6'd2;
            6'h04: select_of_address = 6'd3;
            6'b010???: select_of_address = {3'b001, reg_address[4:2]};
            6'h18: select_of_address = 6'd16;
            6'b100???: select_of_address = {3'b011, reg_address[4:2]};
            default: named_link = 1'b0;
        endcase
    end

    // Copy steps: the 16 tributary counters as low and high words (steps 0
    // to 31, snapshot words 16 to 47), the void counters of causes 0 to 15
    // (words 48 to 63), valid and void blocks and the slips of X and Y, then
    // the last index and the dropped results
    typedef enum logic [1:0] {FROM_CORE, FROM_VOIDS, FROM_INDEX, FROM_DROPPED} source_t;

    typedef struct packed {
        source_t    source;
        logic       high;
        logic [5:0] word;
    } step_t;

    logic [5:0] step;
    step_t      step_now, step_issued, step_written;
    logic       issued, written;
    logic [5:0] step_address;

    always_comb begin
        step_now = '{source: FROM_CORE, high: step[0], word: 6'd16 + step};
        step_address = {2'b00, step[4:1]};
        if (step[5]) begin
            step_now.high = 1'b0;
            if (step[4] == 1'b0) begin
                step_now.source = FROM_VOIDS;
                step_now.word = {2'b11, step[3:0]};
            end else begin
                step_address = {4'b0100, step[1:0]};
                unique case (step[2:0])
                    3'd0: step_now.word = 6'd1;
                    3'd1: step_now.word = 6'd3;
                    3'd2: step_now.word = 6'd5;
                    3'd3: step_now.word = 6'd6;
                    3'd4: step_now = '{source: FROM_INDEX, high: 1'b0, word: 6'd4};
                    default: step_now = '{source: FROM_DROPPED, high: 1'b0, word: 6'd7};
                endcase
            end
        end
    end

    // Void records per cause and the last committed index, kept through every
    // reset. A clear empties the count table through its seen flags in one
    // cycle, and a commit in the cycle of a clear counts after it.
    logic [31:0] void_counts [16];
    logic [15:0] void_seen;
    logic [31:0] last_index;
    logic [3:0]  void_address;
    logic [31:0] void_count;

    // A commit never lands while the copy reads this table, so the two share
    // one read address
    assign void_address = commit_void ? commit_cause : step_written.word[3:0];
    assign void_count = void_seen[void_address] && !counter_clear ? void_counts[void_address] : 32'd0;

    initial begin
        void_seen = '0;
        last_index = 32'hffff_ffff;
    end

    always_ff @(posedge clk) begin
        if (commit_void)
            void_counts[commit_cause] <= void_count + 32'd1;
    end

    always_ff @(posedge clk) begin
        if (counter_clear)
            void_seen <= commit_void ? 16'(1) << commit_cause : 16'd0;
        else if (commit_void)
            void_seen[commit_cause] <= 1'b1;

        if (commit_block)
            last_index <= commit_index;
        else if (counter_clear)
            last_index <= 32'hffff_ffff;
    end

    // Snapshot RAM, indexed by address bits 7:2 of the SNAP_ registers. Its
    // configuration value is the snapshot of cleared counters.
    (* ram_style = "block" *) logic [31:0] snapshot [64];
    logic [31:0] snapshot_word;
    logic [31:0] copy_data;

    initial begin
        for (int i = 0; i < 64; i++) snapshot[i] = 32'd0;
        snapshot[4] = 32'hffff_ffff;
    end

    always_comb begin
        unique case (step_written.source)
            FROM_CORE: copy_data = step_written.high ? 32'(counter_data[47:32]) : counter_data[31:0];
            FROM_VOIDS: copy_data = void_count;
            FROM_INDEX: copy_data = last_index;
            default: copy_data = results_dropped;
        endcase
    end

    always_ff @(posedge clk) begin
        if (written) snapshot[step_written.word] <= copy_data;
    end

    always_ff @(posedge clk) begin
        if (take && !reg_write) snapshot_word <= snapshot[reg_address[7:2]];
    end

    // Access sequencer. A snapshot write is answered after its last word is in
    // the RAM, 57 cycles after the request, and a clear asked for with it
    // acts in that cycle, while no commit has landed since the copy.
    logic clear_after_copy;
    logic named_read;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            reg_ack <= 1'b0;
            reg_read_data <= '0;
            counter_clear <= 1'b0;
            counter_hold <= 1'b0;
            counter_read <= 1'b0;
            counter_address <= '0;
            link_status_read <= 1'b0;
            link_status_select <= '0;
            clear_after_copy <= 1'b0;
            named_read <= 1'b0;
            step <= '0;
            step_issued <= '0;
            step_written <= '0;
            issued <= 1'b0;
            written <= 1'b0;
        end else begin
            reg_ack <= 1'b0;
            reg_read_data <= '0;
            counter_clear <= 1'b0;

            // copy pipeline: address out, counter back, word written
            counter_address <= step_address;
            step_issued <= step_now;
            step_written <= step_issued;
            issued <= state == COPY && step <= LAST_STEP;
            written <= issued;

            unique case (state)
                IDLE: begin
                    step <= '0;
                    if (take) begin
                        if (reg_write && reg_address == COUNTER_CTRL && reg_write_data[0]) begin
                            state <= COPY;
                            counter_hold <= 1'b1;
                            counter_read <= 1'b1;
                            clear_after_copy <= reg_write_data[1];
                        end else if (!reg_write && snap_range) begin
                            state <= SNAP_READ;
                        end else if (!reg_write && link_range) begin
                            state <= LINK_SELECT;
                            link_status_read <= 1'b1;
                            link_status_select <= select_of_address;
                            named_read <= named_link;
                        end else begin
                            reg_ack <= 1'b1;
                            if (!reg_write && reg_address == PHASE_CTRL)
                                reg_read_data <= {26'd0, phase_ctrl};
                            counter_clear <= reg_write && reg_address == COUNTER_CTRL && reg_write_data[1];
                        end
                    end
                end

                SNAP_READ: begin
                    reg_ack <= 1'b1;
                    reg_read_data <= snapshot_word;
                    state <= IDLE;
                end

                // the receiver registers its word one cycle after the select
                LINK_SELECT: state <= LINK_READ;

                LINK_READ: begin
                    reg_ack <= 1'b1;
                    reg_read_data <= named_read ? link_status_word : 32'd0;
                    link_status_read <= 1'b0;
                    state <= IDLE;
                end

                COPY: begin
                    step <= step + 6'd1;
                    if (step == FINAL_WRITE) begin
                        reg_ack <= 1'b1;
                        counter_clear <= clear_after_copy;
                        counter_hold <= 1'b0;
                        counter_read <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end
endmodule
