`verilator_config
// Lint waivers for rtl/top

// Unused primitive outputs (PLL CLKOSx, INTLOCK, BB O) are left open by name
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/*.sv"

// The write port is as wide as the register bridge bus; these registers use the low bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/core_regs.sv" -match "*'write_data'*"

// The AND of the two link PLL locks is read by the testbench only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/analyzer_top.sv" -match "*'link_pll_lock'"

// Some units take their reset copy both as an asynchronous and as a
// synchronous reset (core registers, host unit, eth_rx)
lint_off -rule SYNCASYNCNET -file "*rtl/top/reset_sync.sv" -match "*cdc_release_rep*"
