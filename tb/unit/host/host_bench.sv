// Unit bench top: RGMII pin cells, host_unit, domain resets and a core register stub
//
// The stub answers core addresses 0x1000 to 0x103C as plain registers and
// counts writes to 0x1044 at 0x1040, each after core_latency cycles, so the
// bench can count executions. Every other core address is left unclaimed.
module host_bench (
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        mdc,
    output logic        mdio_drive,
    output logic        mdio_out,
    input  logic        mdio_in,
    output logic        phy_reset_n,
    output logic        frame_led,

    input  logic        clk_mem,
    input  logic        clk_mem_txc,
    input  logic        clk_core,
    input  logic        reset_pin,
    input  logic        mem_reset_request,
    input  logic        core_reset_request,
    output logic        rst_mem,
    output logic        rst_core,
    output logic [3:0]  reset_request,
    input  logic [6:0]  core_latency,
    output logic [31:0] core_write_count,

    output logic        sdram_command_valid,
    input  logic        sdram_command_ready,
    output logic        sdram_command_write,
    output logic [24:2] sdram_command_address,
    output logic [8:0]  sdram_command_length,
    output logic        sdram_write_valid,
    input  logic        sdram_write_ready,
    output logic [31:0] sdram_write_data,
    input  logic        sdram_read_valid,
    output logic        sdram_read_ready,
    input  logic [31:0] sdram_read_data,

    input  logic        flash_ready,
    output logic        flash_request,
    output logic [2:0]  flash_command,
    output logic [31:0] flash_address,
    output logic        flash_write_valid,
    input  logic        flash_write_ready,
    output logic [31:0] flash_write_data,
    input  logic        flash_read_valid,
    output logic        flash_read_ready,
    input  logic [31:0] flash_read_data,
    input  logic        flash_done,
    input  logic [7:0]  flash_result,
    output logic        reboot_request,

    // Bridge side of the core crossing, for latency figures
    output logic        crossing_request,
    output logic        crossing_done
);
    assign crossing_request = host.crossing_request;
    assign crossing_done = host.crossing_done;

    // Resets: bench requests and the host's RESET_CTRL
    reset_sync mem_reset (.clk(clk_mem), .reset_in(reset_pin | mem_reset_request | reset_request[3]), .reset(rst_mem));
    reset_sync core_reset (.clk(clk_core), .reset_in(reset_pin | core_reset_request | reset_request[2]), .reset(rst_core));

    // Pins
    // The bench resolves the MDIO line itself
    logic       clk_eth_rx;
    logic [4:0] rx_rise, rx_fall, tx_rise, tx_fall;

    rgmii_io pins (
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

    ODDRX1F txc_out (.SCLK(clk_mem_txc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    // Core register stub
    logic        core_reg_request, core_reg_write, core_reg_ack;
    logic [17:0] core_reg_address;
    logic [31:0] core_reg_write_data, core_reg_read_data;
    logic [31:0] stub [16];
    logic [6:0]  countdown = '0;
    logic        pending_write = 1'b0;
    logic [17:0] pending_address = '0;
    logic [31:0] pending_data = '0;

    initial begin
        core_write_count = '0;
        for (int i = 0; i < 16; i++) stub[i] = '0;
    end

    logic claimed;
    assign claimed = core_reg_address >= 18'h1000 && core_reg_address <= 18'h1044;

    // The ack leaves core_latency cycles after the request
    logic        act;
    logic        act_write;
    logic [17:0] act_address;
    logic [31:0] act_data;
    always_comb begin
        act = 1'b0;
        act_write = pending_write;
        act_address = pending_address;
        act_data = pending_data;
        if (core_reg_request && claimed && core_latency == 7'd1) begin
            act = 1'b1;
            act_write = core_reg_write;
            act_address = core_reg_address;
            act_data = core_reg_write_data;
        end else if (countdown == 7'd1) begin
            act = 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        core_reg_ack <= 1'b0;
        core_reg_read_data <= '0;
        if (core_reg_request && claimed && !rst_core) begin
            countdown <= core_latency - 7'd1;
            pending_write <= core_reg_write;
            pending_address <= core_reg_address;
            pending_data <= core_reg_write_data;
        end else if (countdown != 0) begin
            countdown <= countdown - 7'd1;
        end
        if (act && !rst_core) begin
            core_reg_ack <= 1'b1;
            if (act_address < 18'h1040)
                core_reg_read_data <= act_write ? 32'd0 : stub[act_address[5:2]];
            else if (act_address == 18'h1040)
                core_reg_read_data <= act_write ? 32'd0 : core_write_count;
            if (act_write && act_address < 18'h1040)
                stub[act_address[5:2]] <= act_data;
            if (act_write && act_address == 18'h1044)
                core_write_count <= core_write_count + 32'd1;
        end
    end

    host_unit #(
        .BUILD_ID(32'h1234_5678),
        .PHY_RESET_TICKS(1),
        .LED_TICKS(2)
    ) host (
        .reset_pin(reset_pin),
        .clk_mem(clk_mem),
        .rst_mem(rst_mem),
        .clk_core(clk_core),
        .rst_core(rst_core),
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
        .frame_led(frame_led),
        .link_pll_locks(2'b11),
        .core_pll_lock(1'b1),
        .mem_pll_lock(1'b1),
        .reset_request(reset_request),
        .mem_reg_request(),
        .mem_reg_write(),
        .mem_reg_address(),
        .mem_reg_write_data(),
        .mem_reg_ack(1'b0),
        .mem_reg_claim(1'b0),
        .mem_reg_read_data(32'd0),
        .core_reg_request(core_reg_request),
        .core_reg_write(core_reg_write),
        .core_reg_address(core_reg_address),
        .core_reg_write_data(core_reg_write_data),
        .core_reg_ack(core_reg_ack),
        .core_reg_read_data(core_reg_read_data),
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
endmodule
