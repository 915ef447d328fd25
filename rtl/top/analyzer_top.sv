// Symbol analyzer device top level, LFE5U-85F-8 CABGA554
//
// The top holds the clock and reset units, the link receiver and the recovery
// core, the statistics, the memory unit, the host interface and the flash
// writer, and the pins of every interface.
module analyzer_top #(
    parameter int BLOCK_SYMBOLS = 65536
) (
    // Board
    input  logic        osc_clk,
    input  logic        reset_n,
    input  logic        trigger_in,
    output logic        trigger_out,
    output logic        reboot_n,
    output logic [3:0]  led,

    // Link, left: X pairs, frame pair, forwarded clock (LVDS, P pins)
    input  logic        lvds_clock,
    input  logic        lvds_frame,
    input  logic [7:0]  lvds_x,

    // Link, right: Y pairs (LVDS, P pins)
    input  logic [7:0]  lvds_y,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    inout  wire  [15:0] sdram_dq,
    output logic [1:0]  sdram_dqm,

    // Ethernet PHY
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        mdc,
    inout  wire         mdio,
    output logic        phy_reset_n,

    // Configuration flash; its clock leaves through USRMCLK
    output logic        flash_cs_n,
    output logic        flash_mosi,
    input  logic        flash_miso
);
    // Clocks
    logic eclk_l, sclk_l, link_ready_l;
    logic eclk_r, sclk_r, link_ready_r;
    // The testbench reads the AND of the link PLL locks, and every domain
    // synchronizes the two locks apart
    (* keep *) logic link_pll_lock;
    logic [1:0] link_pll_locks;
    logic clk_core, core_pll_lock;
    logic clk_mem, mem_pll_lock;

    clock_unit clocks (
        .osc_clk(osc_clk),
        .lvds_clock(lvds_clock),
        .reset_pin(~reset_n),
        .eclk_l(eclk_l),
        .sclk_l(sclk_l),
        .link_ready_l(link_ready_l),
        .eclk_r(eclk_r),
        .sclk_r(sclk_r),
        .link_ready_r(link_ready_r),
        .link_pll_lock(link_pll_lock),
        .link_pll_locks(link_pll_locks),
        .clk_core(clk_core),
        .core_pll_lock(core_pll_lock),
        .clk_mem(clk_mem),
        .mem_pll_lock(mem_pll_lock),
        .sdram_clk(sdram_clk),
        .rgmii_txc(rgmii_txc)
    );

    // Resets. Each unit, and each chain, statistics and link FIFO part, takes
    // its own copy of the core and mem resets. Copy 0 serves the flops of this
    // level.
    localparam int CORE_COPIES = 14;
    localparam int MEM_COPIES = 3;

    logic rst_link_l, rst_link_r, rst_core, rst_mem;
    logic [CORE_COPIES-1:0] core_resets;
    logic [MEM_COPIES-1:0]  mem_resets;
    logic [3:0] reset_request;
    logic [3:0] host_reset_request;

    reset_unit #(
        .CORE_COPIES(CORE_COPIES),
        .MEM_COPIES(MEM_COPIES)
    ) resets (
        .reset_pin(~reset_n),
        .request(reset_request),
        .link_ready_l(link_ready_l),
        .link_ready_r(link_ready_r),
        .core_pll_lock(core_pll_lock),
        .mem_pll_lock(mem_pll_lock),
        .sclk_l(sclk_l),
        .sclk_r(sclk_r),
        .clk_core(clk_core),
        .clk_mem(clk_mem),
        .rst_link_l(rst_link_l),
        .rst_link_r(rst_link_r),
        .rst_core(core_resets),
        .rst_mem(mem_resets)
    );

    assign rst_core = core_resets[0];
    assign rst_mem = mem_resets[0];

    // Testbench access beside the register bridge. The testbench writes these
    // flops through the simulator's public access, and in hardware they only
    // ever hold their reset value. The register bridge carries the top-level
    // cases' register writes and counter reads. Only the writes around a core
    // reset, on every cycle of it and in the first cycle after it, which the
    // register bus answers busy, still come through regs_write (a write on
    // every core clock edge while it is high).
    // test_reset_request (link_l, link_r, core, mem) sits in the mem domain
    // beside the bridge's RESET_CTRL, with which it is ORed. It has no reset of its own, because
    // a mem request would otherwise clear itself through an asynchronous loop,
    // so the testbench sets and clears it.
    logic        regs_write      /*verilator public_flat_rw*/;
    logic [15:0] regs_address    /*verilator public_flat_rw*/;
    logic [31:0] regs_write_data /*verilator public_flat_rw*/;
    logic        test_stall      /*verilator public_flat_rw*/;
    logic [3:0]  test_reset_request /*verilator public_flat_rw*/;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            regs_write <= 1'b0;
            regs_address <= '0;
            regs_write_data <= '0;
            test_stall <= 1'b0;
        end else begin
            regs_write <= regs_write;
            regs_address <= regs_address;
            regs_write_data <= regs_write_data;
            test_stall <= test_stall;
        end
    end

    initial test_reset_request = '0;
    always_ff @(posedge clk_mem)
        test_reset_request <= test_reset_request;

    assign reset_request = test_reset_request | host_reset_request;

    // Core register port, driven by the register bus below
    logic        core_reg_request;
    logic        core_reg_write;
    logic [17:0] core_reg_address;
    logic [31:0] core_reg_write_data;

    // Link receiver
    logic        link_ce, link_ce_next;
    logic [2:0]  link_lane_valid;
    logic        link_block_start;
    logic        link_block_end;
    logic        link_block_void;
    logic [3:0]  link_void_cause;
    logic [31:0] link_block_index;
    logic [47:0] link_x_lanes;
    logic [47:0] link_y_lanes;
    logic [1:0]  trained;
    (* keep *) logic [31:0] link_status /*verilator public_flat_rd*/;
    logic        regs_link_read;
    logic [5:0]  regs_link_select;

    link_rx #(
        .BLOCK_SYMBOLS(BLOCK_SYMBOLS)
    ) link (
        .lvds_x(lvds_x),
        .lvds_frame(lvds_frame),
        .lvds_y(lvds_y),
        .eclk_l(eclk_l),
        .sclk_l(sclk_l),
        .rst_link_l(rst_link_l),
        .eclk_r(eclk_r),
        .sclk_r(sclk_r),
        .rst_link_r(rst_link_r),
        .link_pll_locks(link_pll_locks),
        .clk_core(clk_core),
        .rst_core(core_resets[1]),
        .rst_core_fifo(core_resets[13:12]),
        .stall(test_stall),
        .ce(link_ce),
        .ce_next(link_ce_next),
        .lane_valid(link_lane_valid),
        .block_start(link_block_start),
        .block_end(link_block_end),
        .block_void(link_block_void),
        .void_cause(link_void_cause),
        .block_index(link_block_index),
        .x_lanes(link_x_lanes),
        .y_lanes(link_y_lanes),
        .trained(trained),
        .status_select(regs_link_read ? regs_link_select : 6'd0),
        .status_word(link_status)
    );

    // Core stream: the link or playback, as CORE_SOURCE selects at a block boundary
    logic        ce /*verilator public_flat_rd*/;
    // Clock enable copies: 15 for the core, 6 for the statistics
    logic [20:0] ce_copies;
    logic [2:0]  lane_valid;
    logic        block_start;
    logic        block_end;
    logic        block_void;
    logic [3:0]  void_cause;
    logic [31:0] block_index;
    logic [47:0] x_lanes;
    logic [47:0] y_lanes;
    logic        play_enable, play_ce, play_ce_next, play_block_start, play_block_end, play_block_void, play_in_block;
    logic [2:0]  play_lane_valid;
    logic [3:0]  play_void_cause;
    logic [31:0] play_block_index;
    logic [47:0] play_x_lanes, play_y_lanes;
    logic        playback_selected;
    logic        start_hold;
    (* keep *) logic        source_reg_ack;
    (* keep *) logic [31:0] source_reg_read_data;

    core_source_select #(
        .COPIES(21)
    ) source (
        .clk(clk_core),
        .rst(core_resets[2]),
        .reg_request(core_reg_request),
        .reg_write(core_reg_write),
        .reg_address(core_reg_address),
        .reg_write_data(core_reg_write_data),
        .reg_ack(source_reg_ack),
        .reg_read_data(source_reg_read_data),
        .start_hold(start_hold),
        .playback_selected(playback_selected),
        .play_enable(play_enable),
        .link_ce(link_ce),
        .link_ce_next(link_ce_next),
        .link_lane_valid(link_lane_valid),
        .link_block_start(link_block_start),
        .link_block_end(link_block_end),
        .link_block_void(link_block_void),
        .link_void_cause(link_void_cause),
        .link_block_index(link_block_index),
        .link_x_lanes(link_x_lanes),
        .link_y_lanes(link_y_lanes),
        .play_ce(play_ce),
        .play_ce_next(play_ce_next),
        .play_lane_valid(play_lane_valid),
        .play_block_start(play_block_start),
        .play_block_end(play_block_end),
        .play_block_void(play_block_void),
        .play_void_cause(play_void_cause),
        .play_block_index(play_block_index),
        .play_x_lanes(play_x_lanes),
        .play_y_lanes(play_y_lanes),
        .play_in_block(play_in_block),
        .ce(ce),
        .ce_copies(ce_copies),
        .lane_valid(lane_valid),
        .block_start(block_start),
        .block_end(block_end),
        .block_void(block_void),
        .void_cause(void_cause),
        .block_index(block_index),
        .x_lanes(x_lanes),
        .y_lanes(y_lanes)
    );

    // Core registers
    logic [5:0]  phase_ctrl;
    logic        counter_clear;
    logic        counter_hold;
    logic        regs_counter_read;
    logic [5:0]  regs_counter_address;
    logic        commit_block, commit_void;
    logic [3:0]  commit_cause;
    logic [31:0] commit_index;
    (* keep *) logic [31:0] results_dropped /*verilator public_flat_rd*/;
    (* keep *) logic [47:0] counter_data /*verilator public_flat_rd*/;

    // Core register port, driven by the register bus. The testbench's write
    // flops share it around a core reset, so a write from them is a request on
    // every cycle that regs_write is high.
    logic        core_reg_ack;
    logic [31:0] core_reg_read_data;
    logic        bus_request;
    logic        bus_write;
    logic [17:0] bus_address;
    logic [31:0] bus_write_data;
    logic        regs_ack;
    logic [31:0] regs_read_data;

    // Mem-domain register port of the bridge
    logic        mem_reg_request;
    logic        mem_reg_write;
    logic [15:0] mem_reg_address;
    logic [31:0] mem_reg_write_data;
    logic        mem_reg_ack, mem_reg_claim;
    logic [31:0] mem_reg_read_data;

    assign core_reg_request = bus_request | regs_write;
    assign core_reg_write = bus_write | regs_write;
    assign core_reg_address = regs_write ? {2'b00, regs_address} : bus_address;
    assign core_reg_write_data = regs_write ? regs_write_data : bus_write_data;

    core_regs registers (
        .clk(clk_core),
        .rst(core_resets[3]),
        .reg_request(core_reg_request),
        .reg_write(core_reg_write),
        .reg_address(core_reg_address),
        .reg_write_data(core_reg_write_data),
        .reg_ack(regs_ack),
        .reg_read_data(regs_read_data),
        .phase_ctrl(phase_ctrl),
        .counter_clear(counter_clear),
        .counter_hold(counter_hold),
        .counter_read(regs_counter_read),
        .counter_address(regs_counter_address),
        .counter_data(counter_data),
        .commit_block(commit_block),
        .commit_void(commit_void),
        .commit_cause(commit_cause),
        .commit_index(commit_index),
        .results_dropped(results_dropped),
        .link_status_read(regs_link_read),
        .link_status_select(regs_link_select),
        .link_status_word(link_status)
    );

    // Recovery core. The counter snapshot of the core registers uses its
    // counter read port, which rests at counter 0, and the testbench reads the
    // result stream here and counter 0 around a core reset.
    (* keep *) logic        res_valid    /*verilator public_flat_rd*/;
    (* keep *) logic [31:0] res_data     /*verilator public_flat_rd*/;
    (* keep *) logic        res_last     /*verilator public_flat_rd*/;
    (* keep *) logic [6:0]  core_error_flags /*verilator public_flat_rd*/;
    chain_pkg::marks_t stream_marks, tap_marks;
    logic signed [8:0] x_tap_i [3], x_tap_q [3], y_tap_i [3], y_tap_q [3];
    logic              x_slip, y_slip;
    logic [1:0]        x_slip_step, y_slip_step;
    logic [15:0]       x_slip_start, y_slip_start;
    logic              verdict_valid, verdict_void;
    chain_pkg::tag_t   verdict_tag;
    logic [31:0]       verdict_index;

    analyzer_core core (
        .clk(clk_core),
        .rst(core_resets[4]),
        .chain_rst(core_resets[6:5]),
        .ce_copies(ce_copies[14:0]),
        .lane_valid(lane_valid),
        .block_start(block_start),
        .block_end(block_end),
        .block_void(block_void),
        .void_cause(void_cause),
        .block_index(block_index),
        .x_lanes(x_lanes),
        .y_lanes(y_lanes),
        .phase_ctrl(phase_ctrl),
        .counter_clear(counter_clear),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_last(res_last),
        .counter_address(regs_counter_read ? regs_counter_address : 6'd0),
        .counter_data(counter_data),
        .counter_hold(counter_hold),
        .commit_block(commit_block),
        .commit_void(commit_void),
        .commit_cause(commit_cause),
        .commit_index(commit_index),
        .error_flags(core_error_flags),
        .stream_marks(stream_marks),
        .tap_marks(tap_marks),
        .x_tap_i(x_tap_i),
        .x_tap_q(x_tap_q),
        .y_tap_i(y_tap_i),
        .y_tap_q(y_tap_q),
        .x_slip(x_slip),
        .x_slip_step(x_slip_step),
        .x_slip_start(x_slip_start),
        .y_slip(y_slip),
        .y_slip_step(y_slip_step),
        .y_slip_start(y_slip_start),
        .verdict_valid(verdict_valid),
        .verdict_tag(verdict_tag),
        .verdict_void(verdict_void),
        .verdict_index(verdict_index)
    );

    // Statistics: histograms, error vectors, capture ring and trigger, on the
    // core register bus, with the ring's drain port on the memory unit and
    // start_hold on the playback source
    logic        stats_reg_ack;
    logic [31:0] stats_reg_read_data;
    logic [14:0] drain_address;
    logic [35:0] drain_data;
    logic        drain_frozen;
    logic        drain_done;


    statistics stats (
        .clk(clk_core),
        .rst(core_resets[7]),
        .part_rst(core_resets[9:8]),
        .ce_copies(ce_copies[20:15]),
        .lane_valid(lane_valid),
        .block_start(block_start),
        .block_end(block_end),
        .block_void(block_void),
        .x_lanes(x_lanes),
        .y_lanes(y_lanes),
        .qam16(phase_ctrl[0]),
        .stream_marks(stream_marks),
        .start_hold(start_hold),
        .tap_marks(tap_marks),
        .x_i(x_tap_i),
        .x_q(x_tap_q),
        .y_i(y_tap_i),
        .y_q(y_tap_q),
        .x_slip(x_slip),
        .x_slip_step(x_slip_step),
        .x_slip_start(x_slip_start),
        .y_slip(y_slip),
        .y_slip_step(y_slip_step),
        .y_slip_start(y_slip_start),
        .verdict_valid(verdict_valid),
        .verdict_tag(verdict_tag),
        .verdict_void(verdict_void),
        .verdict_index(verdict_index),
        .reg_request(core_reg_request),
        .reg_write(core_reg_write),
        .reg_address(core_reg_address),
        .reg_write_data(core_reg_write_data),
        .reg_ack(stats_reg_ack),
        .reg_read_data(stats_reg_read_data),
        .trigger_in(trigger_in),
        .trigger_out(trigger_out),
        .clk_mem(clk_mem),
        .drain_address(drain_address),
        .drain_data(drain_data),
        .drain_frozen(drain_frozen),
        .drain_done(drain_done)
    );

    // SDRAM controller, event log, capture drain and playback, on the bridge's
    // mem register port and host port
    logic        memory_reg_ack, memory_reg_claim;
    logic [31:0] memory_reg_read_data;
    logic        play_running;
    logic        host_cmd_valid, host_cmd_ready, host_cmd_write;
    logic [22:0] host_cmd_address;
    logic [8:0]  host_cmd_length;
    logic        host_write_valid, host_write_ready, host_read_valid, host_read_ready;
    logic [31:0] host_write_data, host_read_data;
    logic [15:0] sdram_dq_out, sdram_dq_in;
    logic        sdram_dq_drive;

    mem_unit #(
        .BLOCK_SYMBOLS(BLOCK_SYMBOLS)
    ) memory (
        .clk_mem(clk_mem),
        .rst_mem(rst_mem),
        .clk_core(clk_core),
        .rst_core(core_resets[10]),
        .reg_request(mem_reg_request),
        .reg_write(mem_reg_write),
        .reg_address(mem_reg_address),
        .reg_write_data(mem_reg_write_data),
        .reg_ack(memory_reg_ack),
        .reg_claim(memory_reg_claim),
        .reg_read_data(memory_reg_read_data),
        .host_cmd_valid(host_cmd_valid),
        .host_cmd_ready(host_cmd_ready),
        .host_cmd_write(host_cmd_write),
        .host_cmd_address(host_cmd_address),
        .host_cmd_length(host_cmd_length),
        .host_write_valid(host_write_valid),
        .host_write_ready(host_write_ready),
        .host_write_data(host_write_data),
        .host_read_valid(host_read_valid),
        .host_read_ready(host_read_ready),
        .host_read_data(host_read_data),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_last(res_last),
        .counter_clear(counter_clear),
        .results_dropped(results_dropped),
        .drain_frozen(drain_frozen),
        .drain_done(drain_done),
        .drain_address(drain_address),
        .drain_data(drain_data),
        .play_enable(play_enable),
        .play_start_hold(start_hold),
        .play_ce(play_ce),
        .play_ce_next(play_ce_next),
        .play_lane_valid(play_lane_valid),
        .play_block_start(play_block_start),
        .play_block_end(play_block_end),
        .play_block_void(play_block_void),
        .play_void_cause(play_void_cause),
        .play_block_index(play_block_index),
        .play_x_lanes(play_x_lanes),
        .play_y_lanes(play_y_lanes),
        .play_in_block(play_in_block),
        .play_running(play_running),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .dq_out_pin(sdram_dq_out),
        .dq_drive_pin(sdram_dq_drive),
        .dq_in_pin(sdram_dq_in)
    );

    // The data bus buffers sit here, because an inout through the hierarchy
    // would leave scope cells behind after flattening
    for (genvar i = 0; i < 16; i++) begin : g_sdram_dq
        BB dq_buffer (.I(sdram_dq_out[i]), .T(~sdram_dq_drive), .O(sdram_dq_in[i]), .B(sdram_dq[i]));
    end

    logic unused_memory;
    assign unused_memory = playback_selected;


    // Flash writer and reboot timer, on the bridge's command, register and reboot ports
    logic        flash_ready;
    logic        flash_request;
    logic [2:0]  flash_command;
    logic [31:0] flash_address;
    logic        flash_write_valid;
    logic        flash_write_ready;
    logic [31:0] flash_write_data;
    logic        flash_read_valid;
    logic        flash_read_ready;
    logic [31:0] flash_read_data;
    logic        flash_done;
    logic [7:0]  flash_result;
    logic        flash_reg_ack;
    logic [31:0] flash_reg_read_data;
    logic        reboot_request;
    logic        reboot_pull;
    logic        flash_spi_clock;


    flash_writer flash (
        .clk(clk_mem),
        .rst(mem_resets[1]),
        .flash_ready(flash_ready),
        .flash_request(flash_request),
        .flash_command(flash_command),
        .flash_address(flash_address),
        .flash_write_valid(flash_write_valid),
        .flash_write_ready(flash_write_ready),
        .flash_write_data(flash_write_data),
        .flash_read_valid(flash_read_valid),
        .flash_read_ready(flash_read_ready),
        .flash_read_data(flash_read_data),
        .flash_done(flash_done),
        .flash_result(flash_result),
        .reg_request(mem_reg_request),
        .reg_write(mem_reg_write),
        .reg_address(mem_reg_address),
        .reg_write_data(mem_reg_write_data),
        .reg_ack(flash_reg_ack),
        .reg_read_data(flash_reg_read_data),
        .reboot_request(reboot_request),
        .reboot_pull(reboot_pull),
        .spi_clock(flash_spi_clock),
        .spi_cs_n(flash_cs_n),
        .spi_mosi(flash_mosi),
        .spi_miso(flash_miso)
    );

    USRMCLK flash_clock (.USRMCLKI(flash_spi_clock), .USRMCLKTS(1'b0));

    // reboot_n is open drain to the board's PROGRAMN net
    OBZ reboot_buffer (.I(1'b0), .T(~reboot_pull), .O(reboot_n));


    // Ethernet MAC, register bridge and register bus
    logic        clk_eth_rx;
    logic [4:0]  rx_rise, rx_fall, tx_rise, tx_fall;
    logic        mdio_out, mdio_drive, mdio_in;
    logic        host_frame_led;

    assign core_reg_ack = regs_ack | stats_reg_ack | source_reg_ack;
    assign core_reg_read_data = regs_read_data | stats_reg_read_data | source_reg_read_data;

    rgmii_io ethernet_pins (
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd(rgmii_txd),
        .clk_eth_rx(clk_eth_rx),
        .rx_rise(rx_rise),
        .rx_fall(rx_fall),
        .clk_mem(clk_mem),
        .tx_rise(tx_rise),
        .tx_fall(tx_fall)
    );

    // An inout through a submodule would leave a scope cell behind after flattening
    BB mdio_buffer (.I(mdio_out), .T(~mdio_drive), .O(mdio_in), .B(mdio));

    assign mem_reg_ack = flash_reg_ack | memory_reg_ack;
    assign mem_reg_claim = memory_reg_claim;
    assign mem_reg_read_data = flash_reg_read_data | memory_reg_read_data;

    host_unit ethernet (
        .reset_pin(~reset_n),
        .clk_mem(clk_mem),
        .rst_mem(mem_resets[2]),
        .clk_core(clk_core),
        .rst_core(core_resets[11]),
        .clk_eth_rx(clk_eth_rx),
        .rx_rise(rx_rise),
        .rx_fall(rx_fall),
        .tx_rise(tx_rise),
        .tx_fall(tx_fall),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_drive(mdio_drive),
        .mdio_in(mdio_in),
        .phy_reset_n(phy_reset_n),
        .frame_led(host_frame_led),
        .link_pll_locks(link_pll_locks),
        .core_pll_lock(core_pll_lock),
        .mem_pll_lock(mem_pll_lock),
        .reset_request(host_reset_request),
        .mem_reg_request(mem_reg_request),
        .mem_reg_write(mem_reg_write),
        .mem_reg_address(mem_reg_address),
        .mem_reg_write_data(mem_reg_write_data),
        .mem_reg_ack(mem_reg_ack),
        .mem_reg_claim(mem_reg_claim),
        .mem_reg_read_data(mem_reg_read_data),
        .core_reg_request(bus_request),
        .core_reg_write(bus_write),
        .core_reg_address(bus_address),
        .core_reg_write_data(bus_write_data),
        .core_reg_ack(core_reg_ack),
        .core_reg_read_data(core_reg_read_data),
        .sdram_command_valid(host_cmd_valid),
        .sdram_command_ready(host_cmd_ready),
        .sdram_command_write(host_cmd_write),
        .sdram_command_address(host_cmd_address),
        .sdram_command_length(host_cmd_length),
        .sdram_write_valid(host_write_valid),
        .sdram_write_ready(host_write_ready),
        .sdram_write_data(host_write_data),
        .sdram_read_valid(host_read_valid),
        .sdram_read_ready(host_read_ready),
        .sdram_read_data(host_read_data),
        .flash_ready(flash_ready),
        .flash_request(flash_request),
        .flash_command(flash_command),
        .flash_address(flash_address),
        .flash_write_valid(flash_write_valid),
        .flash_write_ready(flash_write_ready),
        .flash_write_data(flash_write_data),
        .flash_read_valid(flash_read_valid),
        .flash_read_ready(flash_read_ready),
        .flash_read_data(flash_read_data),
        .flash_done(flash_done),
        .flash_result(flash_result),
        .reboot_request(reboot_request)
    );

    // Status LEDs
    // led[1] is lit for 0.1 s after each committed block, seen as a block
    // record (0xB1) at the start of a result record.
    localparam logic [23:0] BLOCK_LED_CYCLES = 24'd9_000_000;

    // The result words leave a block RAM's output register, so they are taken
    // into flops of their own before any decode
    logic        record_start, led_valid, led_last, led_block;
    logic [23:0] block_led_count;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            led_valid <= 1'b0;
            led_last <= 1'b0;
            led_block <= 1'b0;
            record_start <= 1'b1;
            block_led_count <= '0;
        end else begin
            led_valid <= res_valid;
            led_last <= res_last;
            led_block <= res_data[31:24] == 8'hB1;
            if (led_valid)
                record_start <= led_last;
            if (led_valid && record_start && led_block)
                block_led_count <= BLOCK_LED_CYCLES;
            else if (block_led_count != 0)
                block_led_count <= block_led_count - 24'd1;
        end
    end

    assign led[0] = trained[0] & trained[1];
    assign led[1] = block_led_count != 0;
    assign led[2] = play_running;
    assign led[3] = host_frame_led;
endmodule
