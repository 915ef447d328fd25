// Crossing check case: the lock of a PLL on clock a taken into clock b through two flops
// without a cdc_ name, beside a toggle of clock a through a proper synchronizer
// expect: unsynchronized crossing pll.LOCK -> clock_b
module cdc_case (
    input  logic clock_a,
    input  logic clock_b,
    output logic result
);
    logic feedback, lock, lock_first, lock_second;
    logic toggle_a = 1'b0;
    logic cdc_toggle_meta, toggle_b;

    (* FREQUENCY_PIN_CLKI = "125" *) (* FREQUENCY_PIN_CLKOP = "125" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(clock_a), .CLKFB(feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
        .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    always_ff @(posedge clock_a)
        toggle_a <= !toggle_a;

    always_ff @(posedge clock_b) begin
        lock_first <= lock;
        lock_second <= lock_first;
        cdc_toggle_meta <= toggle_a;
        toggle_b <= cdc_toggle_meta;
        result <= lock_second ^ toggle_b;
    end
endmodule
