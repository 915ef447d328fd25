// RGMII pin cells
//
// Receive data and control pass an input delay that matches the receive clock's
// insertion delay into the fabric and are captured by input DDR registers on
// that clock. Transmit data and control leave output DDR registers on the mem
// clock, and the transmit clock comes from clock_unit 90 degrees later.
module rgmii_io (
    input  logic       rgmii_rxc,
    input  logic       rgmii_rx_ctl,
    input  logic [3:0] rgmii_rxd,
    output logic       rgmii_tx_ctl,
    output logic [3:0] rgmii_txd,

    output logic       clk_eth_rx,
    output logic [4:0] rx_rise,
    output logic [4:0] rx_fall,

    input  logic       clk_mem,
    input  logic [4:0] tx_rise,
    input  logic [4:0] tx_fall
);
    assign clk_eth_rx = rgmii_rxc;

    // Receive: bit 4 is RX_CTL, bits 3:0 RXD
    logic [4:0] rx_pins, rx_delayed;
    assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar i = 0; i < 5; i++) begin : g_rx
        DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) rx_delay (.A(rx_pins[i]), .Z(rx_delayed[i]));
        IDDRX1F rx_register (.D(rx_delayed[i]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
    end

    // Transmit
    logic [4:0] tx_pins;
    for (genvar i = 0; i < 5; i++) begin : g_tx
        ODDRX1F tx_register (.SCLK(clk_mem), .RST(1'b0), .D0(tx_rise[i]), .D1(tx_fall[i]), .Q(tx_pins[i]));
    end
    assign rgmii_tx_ctl = tx_pins[4];
    assign rgmii_txd = tx_pins[3:0];
endmodule
