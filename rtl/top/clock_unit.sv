// Clock generation for the link, core and mem domains
//
// The forwarded 250 MHz clock enters the link PLL in the upper-left corner,
// which drives the left ECLKSYNCB and CLKDIVF. Its edge clock cannot reach the
// right banks, so a second PLL in the lower-right corner is fed from it over
// the primary clock network and drives the right ECLKSYNCB and CLKDIVF. The
// 25 MHz oscillator feeds the mem PLL (upper right, on its own input pin) and,
// through the primary network, the core PLL (lower left).
module clock_unit (
    input  logic osc_clk,
    input  logic lvds_clock,
    input  logic reset_pin,

    output logic eclk_l,
    output logic sclk_l,
    output logic link_ready_l,
    output logic eclk_r,
    output logic sclk_r,
    output logic link_ready_r,
    output logic link_pll_lock,
    output logic [1:0] link_pll_locks,

    output logic clk_core,
    output logic core_pll_lock,
    output logic clk_mem,
    output logic mem_pll_lock,

    output logic sdram_clk,
    output logic rgmii_txc
);
    // PLL settings come from ecppll and are within its PFD (3.125 to 400 MHz)
    // and VCO (400 to 800 MHz) limits:
    //   link and right PLLs  250 MHz in, PFD 250, VCO 500, CLKOP and CLKOS /2
    //   mem PLL              25 MHz in, PFD 25, VCO 625, three outputs /5
    //   core PLL             25 MHz in, /5 to a 5 MHz PFD, x18, VCO 630, /7

    // Oscillator on the primary network
    logic clk_osc;
    DCCA osc_buffer (.CLKI(osc_clk), .CE(1'b1), .CLKO(clk_osc));

    logic rst_osc;
    reset_sync osc_reset (.clk(clk_osc), .reset_in(reset_pin), .reset(rst_osc));

    // Link PLL, left side
    logic link_op, link_os, link_lock_l;
    (* FREQUENCY_PIN_CLKI = "250" *) (* FREQUENCY_PIN_CLKOP = "250" *) (* FREQUENCY_PIN_CLKOS = "250" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(2),
        .CLKOS_CPHASE(0),
        .CLKOS_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) link_pll (
        .CLKI(lvds_clock), .CLKFB(link_op), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(link_op), .CLKOS(link_os), .CLKOS2(), .CLKOS3(),
        .LOCK(link_lock_l), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Right PLL, fed over the primary network
    logic link_feed, right_op, link_lock_r;
    DCCA link_feed_buffer (.CLKI(link_os), .CE(1'b1), .CLKO(link_feed));

    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "250" *) (* FREQUENCY_PIN_CLKOP = "250" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_DIV(2),
        .CLKOP_CPHASE(0),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) right_pll (
        .CLKI(link_feed), .CLKFB(right_op), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(right_op), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(link_lock_r), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    assign link_pll_lock = link_lock_l & link_lock_r;
    assign link_pll_locks = {link_lock_r, link_lock_l};

    // Edge clocks and dividers, left
    logic stop_l, divider_reset_l;
    edge_clock_start start_l (
        .clk(clk_osc), .reset(rst_osc), .pll_lock(link_lock_l),
        .stop(stop_l), .divider_reset(divider_reset_l), .ready(link_ready_l)
    );
    ECLKSYNCB eclk_sync_l (.ECLKI(link_op), .STOP(stop_l), .ECLKO(eclk_l));
    CLKDIVF #(.DIV("2.0")) divider_l (.CLKI(eclk_l), .RST(divider_reset_l), .ALIGNWD(1'b0), .CDIVX(sclk_l));

    // Edge clocks and dividers, right
    logic stop_r, divider_reset_r;
    edge_clock_start #(.LOCKS(2)) start_r (
        .clk(clk_osc), .reset(rst_osc), .pll_lock(link_pll_locks),
        .stop(stop_r), .divider_reset(divider_reset_r), .ready(link_ready_r)
    );
    ECLKSYNCB eclk_sync_r (.ECLKI(right_op), .STOP(stop_r), .ECLKO(eclk_r));
    CLKDIVF #(.DIV("2.0")) divider_r (.CLKI(eclk_r), .RST(divider_reset_r), .ALIGNWD(1'b0), .CDIVX(sclk_r));

    // Mem PLL: 125 MHz, 90 degrees for the RGMII transmit clock, 180 degrees for the SDRAM clock.
    // A phase step is one eighth of a VCO cycle, and a 125 MHz period is 5 VCO cycles,
    // so 90 degrees is CPHASE +1 and FPHASE 2 from CLKOP, and 180 degrees is CPHASE +2 and FPHASE 4.
    logic clk_mem_txc, clk_mem_sdram;
    (* FREQUENCY_PIN_CLKI = "25" *) (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *) (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(4),
        .FEEDBK_PATH("CLKOP")
    ) mem_pll (
        .CLKI(osc_clk), .CLKFB(clk_mem), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_mem), .CLKOS(clk_mem_txc), .CLKOS2(clk_mem_sdram), .CLKOS3(),
        .LOCK(mem_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Forwarded clocks through output DDR cells
    ODDRX1F sdram_clock_out (.SCLK(clk_mem_sdram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));
    ODDRX1F rgmii_clock_out (.SCLK(clk_mem_txc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

    // Core PLL
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "25" *) (* FREQUENCY_PIN_CLKOP = "90" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .CLKOP_DIV(7),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) core_pll (
        .CLKI(clk_osc), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(core_pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
endmodule
