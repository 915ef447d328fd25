// Host interface: Ethernet MAC, register bridge and register bus
//
// Frames are received in the eth_rx domain and pass a small FIFO into the mem
// domain, where the parser, the bridge, the transmitter and the mem registers
// run. The bridge reaches mem-domain registers directly and core registers
// through reg_crossing. SDRAM and flash requests leave on the arbiter's host
// port and the flash writer's command port. The pin cells are in rgmii_io.
module host_unit #(
    parameter logic [31:0] BUILD_ID = 32'h0,
    parameter logic [31:0] FEATURES = 32'h0,
    parameter int PHY_RESET_TICKS = 77,
    parameter int LED_TICKS = 763
) (
    input  logic         reset_pin,
    input  logic         clk_mem,
    input  logic         rst_mem,
    input  logic         clk_core,
    input  logic         rst_core,

    // RGMII after the pin cells
    input  logic         clk_eth_rx,
    input  logic [4:0]   rx_rise,
    input  logic [4:0]   rx_fall,
    output logic [4:0]   tx_rise,
    output logic [4:0]   tx_fall,

    output logic         mdc,
    output logic         mdio_out,
    output logic         mdio_drive,
    input  logic         mdio_in,
    output logic         phy_reset_n,
    output logic         frame_led,

    input  logic [1:0]   link_pll_locks,
    input  logic         core_pll_lock,
    input  logic         mem_pll_lock,
    output logic [3:0]   reset_request,

    // Mem register port of the other mem-domain units, their acks ORed
    output logic         mem_reg_request,
    output logic         mem_reg_write,
    output logic [15:0]  mem_reg_address,
    output logic [31:0]  mem_reg_write_data,
    input  logic         mem_reg_ack,
    input  logic         mem_reg_claim,
    input  logic [31:0]  mem_reg_read_data,

    // Core register port, acks of the core units ORed
    output logic         core_reg_request,
    output logic         core_reg_write,
    output logic [17:0]  core_reg_address,
    output logic [31:0]  core_reg_write_data,
    input  logic         core_reg_ack,
    input  logic [31:0]  core_reg_read_data,

    // SDRAM arbiter host port
    output logic         sdram_command_valid,
    input  logic         sdram_command_ready,
    output logic         sdram_command_write,
    output logic [24:2]  sdram_command_address,
    output logic [8:0]   sdram_command_length,
    output logic         sdram_write_valid,
    input  logic         sdram_write_ready,
    output logic [31:0]  sdram_write_data,
    input  logic         sdram_read_valid,
    output logic         sdram_read_ready,
    input  logic [31:0]  sdram_read_data,

    // Flash writer command port
    input  logic         flash_ready,
    output logic         flash_request,
    output logic [2:0]   flash_command,
    output logic [31:0]  flash_address,
    output logic         flash_write_valid,
    input  logic         flash_write_ready,
    output logic [31:0]  flash_write_data,
    input  logic         flash_read_valid,
    output logic         flash_read_ready,
    input  logic [31:0]  flash_read_data,
    input  logic         flash_done,
    input  logic [7:0]   flash_result,
    output logic         reboot_request
);
    // eth_rx reset
    logic [4:0] reset_requests;
    logic       rst_eth_rx;
    assign reset_request = reset_requests[3:0];

    reset_sync eth_rx_reset (
        .clk(clk_eth_rx),
        .reset_in(reset_pin | reset_requests[4] | ~phy_reset_n),
        .reset(rst_eth_rx)
    );

    // Receiver, eth_rx domain
    logic [7:0] rx_data;
    logic       rx_valid, rx_error;
    assign rx_data = {rx_fall[3:0], rx_rise[3:0]};
    assign rx_valid = rx_rise[4];
    assign rx_error = rx_rise[4] ^ rx_fall[4];

    logic       fifo_write, fifo_ready;
    logic [8:0] fifo_write_data;

    eth_rx_mac receiver (
        .clk(clk_eth_rx),
        .rst(rst_eth_rx),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .rx_error(rx_error),
        .fifo_write(fifo_write),
        .fifo_data(fifo_write_data),
        .fifo_ready(fifo_ready)
    );

    logic       fifo_valid, fifo_flushing;
    logic [8:0] fifo_read_data;

    host_rx_fifo receive_fifo (
        .clk_write(clk_eth_rx),
        .rst_write(rst_eth_rx),
        .write(fifo_write),
        .write_data(fifo_write_data),
        .write_ready(fifo_ready),
        .clk_read(clk_mem),
        .rst_read(rst_mem),
        .read_valid(fifo_valid),
        .read_data(fifo_read_data),
        .flushing(fifo_flushing)
    );

    // Parser and request RAM
    logic [47:0]  mac_address;
    logic [31:0]  ip_address;
    logic [15:0]  udp_port;
    logic         request_valid, request_arp, request_slot, request_taken;
    logic [47:0]  peer_mac;
    logic [31:0]  peer_ip;
    logic [15:0]  peer_port;
    logic [191:0] header;
    logic [10:0]  datagram_bytes;
    logic [8:0]   payload_words;
    logic [1:0]   slot_busy;
    logic         request_ram_write;
    logic [8:0]   request_ram_address;
    logic [31:0]  request_ram_data;
    logic         count_rx_good, count_rx_bad_fcs, count_rx_dropped;

    eth_parser parser (
        .clk(clk_mem),
        .rst(rst_mem),
        .in_valid(fifo_valid),
        .in_data(fifo_read_data),
        .flushing(fifo_flushing),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .udp_port(udp_port),
        .request_valid(request_valid),
        .request_arp(request_arp),
        .peer_mac(peer_mac),
        .peer_ip(peer_ip),
        .peer_port(peer_port),
        .header(header),
        .datagram_bytes(datagram_bytes),
        .payload_words(payload_words),
        .request_slot(request_slot),
        .request_taken(request_taken),
        .slot_busy(slot_busy),
        .ram_write(request_ram_write),
        .ram_address(request_ram_address),
        .ram_data(request_ram_data),
        .count_good(count_rx_good),
        .count_bad_fcs(count_rx_bad_fcs),
        .count_dropped(count_rx_dropped)
    );

    logic [8:0]  payload_address;
    logic [31:0] payload_data;

    host_ram request_ram (
        .clk(clk_mem),
        .write(request_ram_write),
        .write_address(request_ram_address),
        .write_data(request_ram_data),
        .read_address(payload_address),
        .read_data(payload_data)
    );

    // Bridge
    logic         cache_write;
    logic [8:0]   cache_write_address, cache_read_address;
    logic [31:0]  cache_write_data, cache_read_data;
    logic         tx_start, tx_arp, tx_slot, tx_done;
    logic [47:0]  tx_peer_mac, tx_our_mac;
    logic [31:0]  tx_peer_ip, tx_our_ip, tx_host_nonce, tx_bridge_nonce, tx_sequence;
    logic [15:0]  tx_peer_port, tx_our_port;
    logic [7:0]   tx_opcode, tx_status;
    logic [8:0]   tx_length;
    logic         own_ack, reboot_write;
    logic [31:0]  own_read_data;
    logic         crossing_request, crossing_write, crossing_done, crossing_busy;
    logic [17:0]  crossing_address;
    logic [31:0]  crossing_write_data, crossing_read_data;

    host_bridge bridge (
        .clk(clk_mem),
        .rst(rst_mem),
        .request_valid(request_valid),
        .request_arp(request_arp),
        .peer_mac(peer_mac),
        .peer_ip(peer_ip),
        .peer_port(peer_port),
        .header(header),
        .datagram_bytes(datagram_bytes),
        .payload_words(payload_words),
        .request_slot(request_slot),
        .request_taken(request_taken),
        .slot_busy(slot_busy),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .udp_port(udp_port),
        .payload_address(payload_address),
        .payload_data(payload_data),
        .cache_write(cache_write),
        .cache_address(cache_write_address),
        .cache_data(cache_write_data),
        .tx_start(tx_start),
        .tx_arp(tx_arp),
        .tx_peer_mac(tx_peer_mac),
        .tx_peer_ip(tx_peer_ip),
        .tx_peer_port(tx_peer_port),
        .tx_our_mac(tx_our_mac),
        .tx_our_ip(tx_our_ip),
        .tx_our_port(tx_our_port),
        .tx_opcode(tx_opcode),
        .tx_host_nonce(tx_host_nonce),
        .tx_bridge_nonce(tx_bridge_nonce),
        .tx_sequence(tx_sequence),
        .tx_status(tx_status),
        .tx_length(tx_length),
        .tx_slot(tx_slot),
        .tx_done(tx_done),
        .mem_request(mem_reg_request),
        .mem_write(mem_reg_write),
        .mem_address(mem_reg_address),
        .mem_write_data(mem_reg_write_data),
        .mem_ack(mem_reg_ack | own_ack),
        .mem_claim(mem_reg_claim),
        .mem_read_data(mem_reg_read_data | own_read_data),
        .reboot_write(reboot_write),
        .core_request(crossing_request),
        .core_write(crossing_write),
        .core_address(crossing_address),
        .core_write_data(crossing_write_data),
        .core_done(crossing_done),
        .core_busy(crossing_busy),
        .core_read_data(crossing_read_data),
        .sdram_command_valid(sdram_command_valid),
        .sdram_command_ready(sdram_command_ready),
        .sdram_command_write(sdram_command_write),
        .sdram_command_address(sdram_command_address),
        .sdram_command_length(sdram_command_length),
        .sdram_write_valid(sdram_write_valid),
        .sdram_write_ready(sdram_write_ready),
        .sdram_write_data(sdram_write_data),
        .sdram_read_valid(sdram_read_valid),
        .sdram_read_ready(sdram_read_ready),
        .sdram_read_data(sdram_read_data),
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

    host_ram response_cache (
        .clk(clk_mem),
        .write(cache_write),
        .write_address(cache_write_address),
        .write_data(cache_write_data),
        .read_address(cache_read_address),
        .read_data(cache_read_data)
    );

    // Transmitter
    logic [7:0] tx_data;
    logic       tx_valid, count_tx_frame;

    eth_tx transmitter (
        .clk(clk_mem),
        .rst(rst_mem),
        .start(tx_start),
        .arp(tx_arp),
        .peer_mac(tx_peer_mac),
        .peer_ip(tx_peer_ip),
        .peer_port(tx_peer_port),
        .our_mac(tx_our_mac),
        .our_ip(tx_our_ip),
        .our_port(tx_our_port),
        .opcode(tx_opcode),
        .host_nonce(tx_host_nonce),
        .bridge_nonce(tx_bridge_nonce),
        .sequence_number(tx_sequence),
        .status(tx_status),
        .length(tx_length),
        .slot(tx_slot),
        .done(tx_done),
        .cache_address(cache_read_address),
        .cache_data(cache_read_data),
        .tx_data(tx_data),
        .tx_valid(tx_valid),
        .count_frame(count_tx_frame)
    );

    // RGMII transmit: data low nibble on the rising edge, TX_CTL is TX_EN then TX_EN xor TX_ER
    assign tx_rise = {tx_valid, tx_data[3:0]};
    assign tx_fall = {tx_valid, tx_data[7:4]};

    // Mem registers
    host_regs #(
        .BUILD_ID(BUILD_ID),
        .FEATURES(FEATURES),
        .PHY_RESET_TICKS(PHY_RESET_TICKS),
        .LED_TICKS(LED_TICKS)
    ) registers (
        .clk(clk_mem),
        .rst(rst_mem),
        .reg_request(mem_reg_request),
        .reg_write(mem_reg_write),
        .reg_address(mem_reg_address),
        .reg_write_data(mem_reg_write_data),
        .reg_ack(own_ack),
        .reg_read_data(own_read_data),
        .mac_address(mac_address),
        .ip_address(ip_address),
        .udp_port(udp_port),
        .count_rx_good(count_rx_good),
        .count_rx_bad_fcs(count_rx_bad_fcs),
        .count_rx_dropped(count_rx_dropped),
        .count_tx_frame(count_tx_frame),
        .response_sent(tx_done),
        .reboot_write(reboot_write),
        .reset_request(reset_requests),
        .link_pll_locks(link_pll_locks),
        .core_pll_lock(core_pll_lock),
        .mem_pll_lock(mem_pll_lock),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_drive(mdio_drive),
        .mdio_in(mdio_in),
        .phy_reset_n(phy_reset_n),
        .frame_led(frame_led)
    );

    // Core register bus
    reg_crossing core_crossing (
        .clk_mem(clk_mem),
        .rst_mem(rst_mem),
        .request(crossing_request),
        .write(crossing_write),
        .address(crossing_address),
        .write_data(crossing_write_data),
        .done(crossing_done),
        .busy(crossing_busy),
        .read_data(crossing_read_data),
        .clk_core(clk_core),
        .rst_core(rst_core),
        .reg_request(core_reg_request),
        .reg_write(core_reg_write),
        .reg_address(core_reg_address),
        .reg_write_data(core_reg_write_data),
        .reg_ack(core_reg_ack),
        .reg_read_data(core_reg_read_data)
    );
endmodule
