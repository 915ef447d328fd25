// SDRAM subsystem: controller and arbiter, host port, event log, capture
// drain and playback, with the mem-domain registers. The event log and the
// playback FIFO reach into the core domain; everything else runs on clk_mem.
module mem_unit #(
    parameter bit IO_CELLS = 1'b1,
    parameter int INIT_CYCLES = 12500,
    parameter int REFRESH_INTERVAL = 880,
    parameter int BLOCK_SYMBOLS = 65536,
    parameter int DRAIN_LATENCY = 3,
    parameter int PLAYBACK_GAP = 256
) (
    input  logic             clk_mem,
    input  logic             rst_mem,
    input  logic             clk_core,
    input  logic             rst_core,

    // Mem-domain register port
    input  logic             reg_request,
    input  logic             reg_write,
    input  logic [15:0]      reg_address,
    input  logic [31:0]      reg_write_data,
    output logic             reg_ack,
    output logic             reg_claim,
    output logic [31:0]      reg_read_data,

    // Host port (bridge window at 0x1000_0000)
    input  logic             host_cmd_valid,
    output logic             host_cmd_ready,
    input  logic             host_cmd_write,
    input  logic [22:0]      host_cmd_address,
    input  logic [8:0]       host_cmd_length,
    input  logic             host_write_valid,
    output logic             host_write_ready,
    input  logic [31:0]      host_write_data,
    output logic             host_read_valid,
    input  logic             host_read_ready,
    output logic [31:0]      host_read_data,

    // Result stream from the core, and the count of dropped records
    input  logic             res_valid,
    input  logic [31:0]      res_data,
    input  logic             res_last,
    input  logic             counter_clear,
    output logic [31:0]      results_dropped,

    // Capture ring, second port on clk_mem
    input  logic             drain_frozen,
    output logic             drain_done,
    output logic [14:0]      drain_address,
    input  logic [35:0]      drain_data,

    // Playback core stream
    input  logic             play_enable,
    input  logic             play_start_hold,
    output logic             play_ce,
    output logic             play_ce_next,
    output logic [2:0]       play_lane_valid,
    output logic             play_block_start,
    output logic             play_block_end,
    output logic             play_block_void,
    output logic [3:0]       play_void_cause,
    output logic [31:0]      play_block_index,
    output logic [47:0]      play_x_lanes,
    output logic [47:0]      play_y_lanes,
    output logic             play_in_block,
    output logic             play_running,

    // SDRAM pins
    output logic             sdram_cke,
    output logic             sdram_cs_n,
    output logic             sdram_ras_n,
    output logic             sdram_cas_n,
    output logic             sdram_we_n,
    output logic [1:0]       sdram_ba,
    output logic [12:0]      sdram_a,
    output logic [1:0]       sdram_dqm,
    output logic [15:0]      dq_out_pin,
    output logic             dq_drive_pin,
    input  logic [15:0]      dq_in_pin
);
    localparam int EVLOG = 0;
    localparam int DRAIN = 1;
    localparam int HOST = 2;
    localparam int PLAY = 3;

    // Controller and arbiter
    logic             initialized;
    logic             txn_valid, txn_taken, txn_write;
    logic [1:0]       txn_port;
    logic [22:0]      txn_address;
    logic [3:0]       controller_write_select, write_select;
    logic [3:0]       txn_last_word;
    logic [31:0]      controller_write_data, read_data;
    logic [3:0]       controller_write_pop, controller_read_push, controller_done;

    logic [3:0]       request_valid, request_write, grant, write_pop, read_push, done;
    logic [3:0][22:0] request_address;
    logic [3:0][4:0]  request_length;
    logic [3:0][9:0]  write_level, read_room;
    logic [3:0][31:0] write_data;

    sdram_controller #(
        .IO_CELLS(IO_CELLS),
        .INIT_CYCLES(INIT_CYCLES),
        .REFRESH_INTERVAL(REFRESH_INTERVAL)
    ) controller (
        .clk(clk_mem),
        .rst(rst_mem),
        .initialized(initialized),
        .txn_valid(txn_valid),
        .txn_taken(txn_taken),
        .txn_port(txn_port),
        .txn_write(txn_write),
        .txn_address(txn_address),
        .txn_last_word(txn_last_word),
        .write_select(controller_write_select),
        .write_data(controller_write_data),
        .write_pop(controller_write_pop),
        .read_push(controller_read_push),
        .read_data(read_data),
        .done(controller_done),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .dq_out_pin(dq_out_pin),
        .dq_drive_pin(dq_drive_pin),
        .dq_in_pin(dq_in_pin)
    );

    sdram_arbiter arbiter (
        .clk(clk_mem),
        .rst(rst_mem),
        .request_valid(request_valid),
        .request_write(request_write),
        .request_address(request_address),
        .request_length(request_length),
        .grant(grant),
        .write_level(write_level),
        .read_room(read_room),
        .write_pop(write_pop),
        .write_select(write_select),
        .write_data(write_data),
        .read_push(read_push),
        .done(done),
        .txn_valid(txn_valid),
        .txn_taken(txn_taken),
        .txn_port(txn_port),
        .txn_write(txn_write),
        .txn_address(txn_address),
        .txn_last_word(txn_last_word),
        .controller_write_select(controller_write_select),
        .controller_write_data(controller_write_data),
        .controller_write_pop(controller_write_pop),
        .controller_read_push(controller_read_push),
        .controller_done(controller_done)
    );

    // Registers
    logic        window_valid, window_write, window_done;
    logic [22:0] window_address;
    logic [31:0] window_write_data, window_read_data;
    logic [31:0] evlog_written;
    logic        evlog_restart;
    logic        play_start, play_stop, play_loop, play_cut, play_refused;
    logic [6:0]  play_first, play_count, play_slot;
    logic [31:0] play_blocks;

    mem_regs registers (
        .clk(clk_mem),
        .rst(rst_mem),
        .reg_request(reg_request),
        .reg_write(reg_write),
        .reg_address(reg_address),
        .reg_write_data(reg_write_data),
        .reg_ack(reg_ack),
        .reg_claim(reg_claim),
        .reg_read_data(reg_read_data),
        .initialized_in(initialized),
        .window_valid(window_valid),
        .window_write(window_write),
        .window_address(window_address),
        .window_write_data(window_write_data),
        .window_done_in(window_done),
        .window_read_data_in(window_read_data),
        .evlog_written_in(evlog_written),
        .evlog_restart(evlog_restart),
        .play_start(play_start),
        .play_stop(play_stop),
        .play_first(play_first),
        .play_count(play_count),
        .play_loop(play_loop),
        .play_running_in(play_running),
        .play_slot_in(play_slot),
        .play_cut_in(play_cut),
        .play_refused_in(play_refused),
        .play_blocks_in(play_blocks)
    );

    // Event log
    assign request_write[EVLOG] = 1'b1;
    assign read_room[EVLOG] = '0;

    event_log evlog (
        .clk_core(clk_core),
        .rst_core(rst_core),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_last(res_last),
        .counter_clear(counter_clear),
        .results_dropped(results_dropped),
        .clk_mem(clk_mem),
        .rst_mem(rst_mem),
        .restart_in(evlog_restart),
        .words_written(evlog_written),
        .request_valid(request_valid[EVLOG]),
        .request_address(request_address[EVLOG]),
        .request_length(request_length[EVLOG]),
        .grant_in(grant[EVLOG]),
        .write_level(write_level[EVLOG]),
        .write_pop(write_pop[EVLOG]),
        .write_select(write_select[EVLOG]),
        .write_data(write_data[EVLOG]),
        .done_in(done[EVLOG])
    );

    // Capture drain
    assign request_write[DRAIN] = 1'b1;
    assign read_room[DRAIN] = '0;

    capture_drain #(.DRAIN_LATENCY(DRAIN_LATENCY)) drain (
        .clk(clk_mem),
        .rst(rst_mem),
        .enable_in(initialized),
        .drain_frozen(drain_frozen),
        .drain_done(drain_done),
        .drain_address(drain_address),
        .drain_data(drain_data),
        .request_valid(request_valid[DRAIN]),
        .request_address(request_address[DRAIN]),
        .request_length(request_length[DRAIN]),
        .grant_in(grant[DRAIN]),
        .write_level(write_level[DRAIN]),
        .write_pop(write_pop[DRAIN]),
        .write_select(write_select[DRAIN]),
        .write_data(write_data[DRAIN]),
        .done_in(done[DRAIN]),
        .busy()
    );

    // Host
    sdram_host_port host (
        .clk(clk_mem),
        .rst(rst_mem),
        .initialized_in(initialized),
        .cmd_valid(host_cmd_valid),
        .cmd_ready(host_cmd_ready),
        .cmd_write(host_cmd_write),
        .cmd_address(host_cmd_address),
        .cmd_length(host_cmd_length),
        .write_valid(host_write_valid),
        .write_ready(host_write_ready),
        .write_data(host_write_data),
        .read_valid(host_read_valid),
        .read_ready(host_read_ready),
        .read_data(host_read_data),
        .window_valid_in(window_valid),
        .window_write_in(window_write),
        .window_address_in(window_address),
        .window_write_data_in(window_write_data),
        .window_done(window_done),
        .window_read_data(window_read_data),
        .request_valid(request_valid[HOST]),
        .request_write(request_write[HOST]),
        .request_address(request_address[HOST]),
        .request_length(request_length[HOST]),
        .grant_in(grant[HOST]),
        .write_level(write_level[HOST]),
        .write_pop(write_pop[HOST]),
        .write_select(write_select[HOST]),
        .port_write_data(write_data[HOST]),
        .read_room(read_room[HOST]),
        .read_push(read_push[HOST]),
        .port_read_data(read_data)
    );

    // Playback: reader, FIFO into the core, source
    logic        play_fifo_write, play_fifo_ready;
    logic [35:0] play_fifo_data;
    logic [10:0] play_fifo_free;
    logic        play_fifo_valid, play_fifo_pop, play_writer_reset;
    logic [35:0] play_fifo_head;

    assign request_write[PLAY] = 1'b0;
    assign write_level[PLAY] = '0;
    assign write_data[PLAY] = '0;

    playback_reader #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) reader (
        .clk(clk_mem),
        .rst(rst_mem),
        .enable_in(initialized),
        .start_in(play_start),
        .stop_in(play_stop),
        .first_slot_in(play_first),
        .slot_count_in(play_count),
        .loop_in(play_loop),
        .running(play_running),
        .slot(play_slot),
        .cut(play_cut),
        .refused(play_refused),
        .blocks_sent(play_blocks),
        .request_valid(request_valid[PLAY]),
        .request_address(request_address[PLAY]),
        .request_length(request_length[PLAY]),
        .grant_in(grant[PLAY]),
        .read_room(read_room[PLAY]),
        .read_push_in(read_push[PLAY]),
        .read_data_in(read_data),
        .fifo_write(play_fifo_write),
        .fifo_data(play_fifo_data),
        .fifo_ready(play_fifo_ready),
        .fifo_free(play_fifo_free)
    );

    mem_async_fifo #(
        .WIDTH(36),
        .ADDRESS_BITS(10),
        .COMMIT(1'b0),
        .FLUSH_ON_WRITER_RESET(1'b1)
    ) play_fifo (
        .wclk(clk_mem),
        .wrst(rst_mem),
        .write(play_fifo_write),
        .write_commit(1'b1),
        .write_abort(1'b0),
        .write_data(play_fifo_data),
        .write_ready(play_fifo_ready),
        .write_free(play_fifo_free),
        .rclk(clk_core),
        .rrst(rst_core),
        .pop(play_fifo_pop),
        .read_valid(play_fifo_valid),
        .read_data(play_fifo_head),
        .read_level(),
        .read_blocked(),
        .writer_in_reset(play_writer_reset)
    );

    playback_source #(.GAP_CYCLES(PLAYBACK_GAP)) source (
        .clk(clk_core),
        .rst(rst_core),
        .enable(play_enable),
        .start_hold(play_start_hold),
        .fifo_valid(play_fifo_valid),
        .fifo_data(play_fifo_head),
        .fifo_pop(play_fifo_pop),
        .writer_in_reset(play_writer_reset),
        .ce(play_ce),
        .ce_next(play_ce_next),
        .lane_valid(play_lane_valid),
        .block_start(play_block_start),
        .block_end(play_block_end),
        .block_void(play_block_void),
        .void_cause(play_void_cause),
        .block_index(play_block_index),
        .x_lanes(play_x_lanes),
        .y_lanes(play_y_lanes),
        .in_block(play_in_block)
    );
endmodule
