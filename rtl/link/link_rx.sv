// LVDS link receiver: deserializers, training, framers and FIFOs of the two
// link sides, and the merger and gearbox that feed both recovery chains.
//
// Each pair runs through a DELAYF and an IDDRX2F in its own generate block
// (g_x[i], g_frame, g_y[i]). The left side (X pairs and the frame pair) runs
// on link_l and the right side (Y pairs) on link_r. Every crossing into the
// core domain goes through the side's FIFO pair, a two-flop synchronizer, or
// the status capture below.
module link_rx #(
    parameter int BLOCK_SYMBOLS = 65536,
    // 0 swaps the IO cells for fabric registers, for out-of-context timing only
    parameter bit IO_CELLS = 1'b1
) (
    input  logic [7:0]  lvds_x,
    input  logic        lvds_frame,
    input  logic [7:0]  lvds_y,

    input  logic        eclk_l,
    input  logic        sclk_l,
    input  logic        rst_link_l,
    input  logic        eclk_r,
    input  logic        sclk_r,
    input  logic        rst_link_r,
    input  logic [1:0]  link_pll_locks,

    input  logic        clk_core,
    input  logic        rst_core,
    // Copies of rst_core for the X and Y FIFO read sides
    input  logic [1:0]  rst_core_fifo,
    input  logic        stall,

    output logic        ce,
    output logic        ce_next,
    output logic [2:0]  lane_valid,
    output logic        block_start,
    output logic        block_end,
    output logic        block_void,
    output logic [3:0]  void_cause,
    output logic [31:0] block_index,
    output logic [47:0] x_lanes,
    output logic [47:0] y_lanes,
    output logic [1:0]  trained,

    input  logic [5:0]  status_select,
    output logic [31:0] status_word
);
    localparam int BLOCK_WORDS = BLOCK_SYMBOLS / 2;
    localparam int WATCHDOG = 4 * (BLOCK_WORDS + 256);

    // Pins: X pairs 0 to 7 and the frame pair 8 on the left, Y pairs on the right
    logic [8:0]      left_loadn, left_move, left_direction;
    logic [8:0][3:0] left_capture;
    logic [7:0]      right_loadn, right_move, right_direction;
    logic [7:0][3:0] right_capture;

    if (IO_CELLS) begin : g_io
        for (genvar i = 0; i < 8; i++) begin : g_x
            logic delayed;
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
                .A(lvds_x[i]), .LOADN(left_loadn[i]), .MOVE(left_move[i]),
                .DIRECTION(left_direction[i]), .Z(delayed), .CFLAG());
            IDDRX2F u_iddr (
                .D(delayed), .SCLK(sclk_l), .ECLK(eclk_l), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(left_capture[i][3]), .Q1(left_capture[i][2]),
                .Q2(left_capture[i][1]), .Q3(left_capture[i][0]));
        end

        if (1) begin : g_frame
            logic delayed;
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
                .A(lvds_frame), .LOADN(left_loadn[8]), .MOVE(left_move[8]),
                .DIRECTION(left_direction[8]), .Z(delayed), .CFLAG());
            IDDRX2F u_iddr (
                .D(delayed), .SCLK(sclk_l), .ECLK(eclk_l), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(left_capture[8][3]), .Q1(left_capture[8][2]),
                .Q2(left_capture[8][1]), .Q3(left_capture[8][0]));
        end

        for (genvar i = 0; i < 8; i++) begin : g_y
            logic delayed;
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
                .A(lvds_y[i]), .LOADN(right_loadn[i]), .MOVE(right_move[i]),
                .DIRECTION(right_direction[i]), .Z(delayed), .CFLAG());
            IDDRX2F u_iddr (
                .D(delayed), .SCLK(sclk_r), .ECLK(eclk_r), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(right_capture[i][3]), .Q1(right_capture[i][2]),
                .Q2(right_capture[i][1]), .Q3(right_capture[i][0]));
        end
    end else begin : g_standin
        // Out-of-context stand-in: a fabric shift register per pair whose
        // word order follows the tap count, so the delay controls stay live
        logic [8:0][3:0] left_shift = '0;
        logic [7:0][3:0] right_shift = '0;
        logic [8:0][6:0] left_tap = '0;
        logic [7:0][6:0] right_tap = '0;
        logic [8:0]      left_pins;

        assign left_pins = {lvds_frame, lvds_x};

        always_ff @(posedge sclk_l)
            for (int p = 0; p < 9; p++) begin
                left_shift[p] <= {left_shift[p][2:0], left_pins[p]};
                if (!left_loadn[p])
                    left_tap[p] <= '0;
                else if (left_move[p])
                    left_tap[p] <= left_direction[p] ? left_tap[p] - 7'd1 : left_tap[p] + 7'd1;
                left_capture[p] <= left_tap[p][6] ? left_shift[p] : {left_shift[p][0], left_shift[p][3:1]};
            end

        always_ff @(posedge sclk_r)
            for (int p = 0; p < 8; p++) begin
                right_shift[p] <= {right_shift[p][2:0], lvds_y[p]};
                if (!right_loadn[p])
                    right_tap[p] <= '0;
                else if (right_move[p])
                    right_tap[p] <= right_direction[p] ? right_tap[p] - 7'd1 : right_tap[p] + 7'd1;
                right_capture[p] <= right_tap[p][6] ? right_shift[p] : {right_shift[p][0], right_shift[p][3:1]};
            end
    end

    // Link PLL locks in each domain, synchronized apart and then combined
    logic [1:0] locks_l, locks_r, locks_core;
    logic       lock_l, lock_r, lock_core;

    link_sync #(.WIDTH(2)) u_lock_l (.clk(sclk_l), .d(link_pll_locks), .q(locks_l));
    link_sync #(.WIDTH(2)) u_lock_r (.clk(sclk_r), .d(link_pll_locks), .q(locks_r));
    link_sync #(.WIDTH(2)) u_lock_core (.clk(clk_core), .d(link_pll_locks), .q(locks_core));
    assign lock_l = &locks_l;
    assign lock_r = &locks_r;
    assign lock_core = &locks_core;

    // Left side: training, framer, FIFO write
    logic [8:0][3:0] left_words;
    logic [8:0]      left_words_training;
    logic            left_data_training;
    logic            left_start;
    logic [3:0]      left_cause;
    logic            left_trained;
    logic [2:0]      left_mode;
    logic [8:0][6:0] left_centre;
    logic [8:0][7:0] left_width;
    logic [8:0][1:0] left_slip, left_delay;
    logic [7:0]      left_realigns, left_restarts;
    logic            x_write_reset, x_write_valid, x_write_ready;
    logic [35:0]     x_write_data;

    link_train #(.NPAIRS(9), .WATCHDOG(WATCHDOG), .MISS_CAUSE(4'd2)) u_train_l (
        .clk(sclk_l), .lock(lock_l), .capture(left_capture),
        .loadn(left_loadn), .move(left_move), .direction(left_direction),
        .words(left_words), .words_training(left_words_training), .data_words_training(left_data_training), .start(left_start), .start_cause(left_cause), .trained(left_trained),
        .mode_out(left_mode), .centre_out(left_centre), .width_out(left_width),
        .slip_out(left_slip), .delay_out(left_delay),
        .realign_count(left_realigns), .restart_count(left_restarts));

    link_framer #(.IS_X(1'b1), .NPAIRS(9), .BLOCK_WORDS(BLOCK_WORDS), .RESET_CAUSE(4'd9)) u_framer_x (
        .clk(sclk_l), .rst(rst_link_l), .words(left_words), .words_training(left_words_training), .data_words_training(left_data_training),
        .start(left_start), .start_cause(left_cause),
        .fifo_reset(x_write_reset), .fifo_valid(x_write_valid), .fifo_data(x_write_data), .fifo_ready(x_write_ready));

    // Right side
    logic [7:0][3:0] right_words;
    logic [7:0]      right_words_training;
    logic            right_data_training;
    logic            right_start;
    logic [3:0]      right_cause;
    logic            right_trained;
    logic [2:0]      right_mode;
    logic [7:0][6:0] right_centre;
    logic [7:0][7:0] right_width;
    logic [7:0][1:0] right_slip, right_delay;
    logic [7:0]      right_realigns, right_restarts;
    logic            y_write_reset, y_write_valid, y_write_ready;
    logic [35:0]     y_write_data;

    link_train #(.NPAIRS(8), .WATCHDOG(WATCHDOG), .MISS_CAUSE(4'd3)) u_train_r (
        .clk(sclk_r), .lock(lock_r), .capture(right_capture),
        .loadn(right_loadn), .move(right_move), .direction(right_direction),
        .words(right_words), .words_training(right_words_training), .data_words_training(right_data_training), .start(right_start), .start_cause(right_cause), .trained(right_trained),
        .mode_out(right_mode), .centre_out(right_centre), .width_out(right_width),
        .slip_out(right_slip), .delay_out(right_delay),
        .realign_count(right_realigns), .restart_count(right_restarts));

    link_framer #(.IS_X(1'b0), .NPAIRS(8), .BLOCK_WORDS(BLOCK_WORDS), .RESET_CAUSE(4'd10)) u_framer_y (
        .clk(sclk_r), .rst(rst_link_r), .words(right_words), .words_training(right_words_training), .data_words_training(right_data_training),
        .start(right_start), .start_cause(right_cause),
        .fifo_reset(y_write_reset), .fifo_valid(y_write_valid), .fifo_data(y_write_data), .fifo_ready(y_write_ready));

    // FIFOs
    logic [1:0][35:0] x_words, y_words;
    logic [1:0][4:0]  x_kinds, y_kinds;
    logic [1:0]       x_count, y_count, x_pop, y_pop;
    logic             x_flush, y_flush, x_flush_busy, y_flush_busy;
    logic [1:0]       x_next_valid, y_next_valid;
    logic [1:0][4:0]  x_next_kinds, y_next_kinds;

    link_fifo_pair u_fifo_x (
        .wclk(sclk_l), .wrst(x_write_reset),
        .write_valid(x_write_valid), .write_data(x_write_data), .write_ready(x_write_ready),
        .rclk(clk_core), .rrst(rst_core_fifo[0]),
        .read_words(x_words), .read_kinds(x_kinds), .read_count(x_count), .read_pop(x_pop),
        .flush_start(x_flush), .flush_busy(x_flush_busy),
        .next_valid(x_next_valid), .next_kinds(x_next_kinds));

    link_fifo_pair u_fifo_y (
        .wclk(sclk_r), .wrst(y_write_reset),
        .write_valid(y_write_valid), .write_data(y_write_data), .write_ready(y_write_ready),
        .rclk(clk_core), .rrst(rst_core_fifo[1]),
        .read_words(y_words), .read_kinds(y_kinds), .read_count(y_count), .read_pop(y_pop),
        .flush_start(y_flush), .flush_busy(y_flush_busy),
        .next_valid(y_next_valid), .next_kinds(y_next_kinds));

    // Heartbeats: bit 3 of a free-running count in each link domain, watched
    // for 64 core cycles
    logic [3:0] beat_l = '0, beat_r = '0;
    logic       beat_l_core, beat_r_core;
    logic       beat_l_last = 1'b0, beat_r_last = 1'b0;
    logic [6:0] quiet_l = '0, quiet_r = '0;

    always_ff @(posedge sclk_l) beat_l <= beat_l + 4'd1;
    always_ff @(posedge sclk_r) beat_r <= beat_r + 4'd1;

    link_sync u_beat_l (.clk(clk_core), .d(beat_l[3]), .q(beat_l_core));
    link_sync u_beat_r (.clk(clk_core), .d(beat_r[3]), .q(beat_r_core));

    always_ff @(posedge clk_core) begin
        beat_l_last <= beat_l_core;
        beat_r_last <= beat_r_core;
        quiet_l <= beat_l_core != beat_l_last ? 7'd0 : quiet_l == 7'd64 ? quiet_l : quiet_l + 7'd1;
        quiet_r <= beat_r_core != beat_r_last ? 7'd0 : quiet_r == 7'd64 ? quiet_r : quiet_r + 7'd1;
    end

    // Training state seen in the core domain
    logic [1:0] trained_core;

    link_sync #(.WIDTH(2)) u_trained (.clk(clk_core), .d({right_trained, left_trained}), .q(trained_core));

    assign trained = trained_core;

    // Merger and gearbox; stall is registered here and so takes effect one
    // cycle after it is raised
    logic [31:0] blocks_ended, blocks_voided;
    logic        stall_q = 1'b0;

    always_ff @(posedge clk_core)
        stall_q <= stall;

    logic [3:0]  last_cause;

    link_merge #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_merge (
        .clk(clk_core), .rst(rst_core),
        .x_words(x_words), .x_kinds(x_kinds), .x_count(x_count), .x_pop(x_pop),
        .x_flush(x_flush), .x_flush_busy(x_flush_busy),
        .x_next_valid(x_next_valid), .x_next_kinds(x_next_kinds),
        .y_words(y_words), .y_kinds(y_kinds), .y_count(y_count), .y_pop(y_pop),
        .y_flush(y_flush), .y_flush_busy(y_flush_busy),
        .y_next_valid(y_next_valid), .y_next_kinds(y_next_kinds),
        .lock(lock_core),
        .x_heartbeat_lost(quiet_l == 7'd64), .y_heartbeat_lost(quiet_r == 7'd64),
        .x_trained(trained_core[0]), .y_trained(trained_core[1]),
        .stall(stall_q), .stall_next(stall),
        .ce(ce), .ce_next(ce_next), .lane_valid(lane_valid), .block_start(block_start), .block_end(block_end),
        .block_void(block_void), .void_cause(void_cause), .block_index(block_index),
        .x_lanes(x_lanes), .y_lanes(y_lanes),
        .blocks_ended(blocks_ended), .blocks_voided(blocks_voided), .last_cause(last_cause));

    // Status: each side publishes a snapshot every 256 link cycles with a
    // toggle. The core copies it two cycles after it sees the toggle move,
    // while the snapshot is held for the rest of the 256 cycles.
    logic [8:0][19:0] left_pairs, left_pairs_snapshot = '0, cdc_left_pairs = '0;
    logic [7:0][19:0] right_pairs, right_pairs_snapshot = '0, cdc_right_pairs = '0;
    logic [18:0]      left_side_snapshot = '0, cdc_left_side = '0;
    logic [18:0]      right_side_snapshot = '0, cdc_right_side = '0;
    logic [7:0]       publish_l = '0, publish_r = '0;
    logic             toggle_l = 1'b0, toggle_r = 1'b0;
    logic             toggle_l_core, toggle_r_core;
    logic [2:0]       seen_l = '0, seen_r = '0;

    always_comb begin
        for (int p = 0; p < 9; p++)
            left_pairs[p] = {left_delay[p], left_slip[p], 1'b0, left_centre[p], left_width[p]};
        for (int p = 0; p < 8; p++)
            right_pairs[p] = {right_delay[p], right_slip[p], 1'b0, right_centre[p], right_width[p]};
    end

    always_ff @(posedge sclk_l) begin
        publish_l <= publish_l + 8'd1;
        if (publish_l == '0) begin
            left_pairs_snapshot <= left_pairs;
            left_side_snapshot <= {left_mode, left_restarts, left_realigns};
            toggle_l <= !toggle_l;
        end
    end

    always_ff @(posedge sclk_r) begin
        publish_r <= publish_r + 8'd1;
        if (publish_r == '0) begin
            right_pairs_snapshot <= right_pairs;
            right_side_snapshot <= {right_mode, right_restarts, right_realigns};
            toggle_r <= !toggle_r;
        end
    end

    link_sync u_toggle_l (.clk(clk_core), .d(toggle_l), .q(toggle_l_core));
    link_sync u_toggle_r (.clk(clk_core), .d(toggle_r), .q(toggle_r_core));

    always_ff @(posedge clk_core) begin
        seen_l <= {seen_l[1:0], toggle_l_core};
        seen_r <= {seen_r[1:0], toggle_r_core};
        if (seen_l[2] != seen_l[1]) begin
            cdc_left_pairs <= left_pairs_snapshot;
            cdc_left_side <= left_side_snapshot;
        end
        if (seen_r[2] != seen_r[1]) begin
            cdc_right_pairs <= right_pairs_snapshot;
            cdc_right_side <= right_side_snapshot;
        end
    end

    always_ff @(posedge clk_core) begin
        unique casez (status_select)
            6'd0: status_word <= {12'd0, last_cause, 1'b0, cdc_right_side[18:16], 1'b0, cdc_left_side[18:16], 6'd0, trained_core};
            6'd1: status_word <= blocks_ended;
            6'd2: status_word <= blocks_voided;
            6'd3: status_word <= {cdc_right_side[15:0], cdc_left_side[15:0]};
            6'b001???: status_word <= {12'd0, cdc_left_pairs[status_select[2:0]]};
            6'd16: status_word <= {12'd0, cdc_left_pairs[8]};
            6'b011???: status_word <= {12'd0, cdc_right_pairs[status_select[2:0]]};
            default: status_word <= '0;
        endcase
    end
endmodule
