`verilator_config
// Lint waivers for rtl/mem

// FIFO pointers, toggles, settings and the event log's admission state are set
// at configuration and deliberately left out of every reset
lint_off -rule PROCASSINIT -file "*rtl/mem/*.sv"

// Outputs that a particular use of a FIFO or primitive leaves open
lint_off -rule PINCONNECTEMPTY -file "*rtl/mem/*.sv"

// The I/O-cell and fabric variants of the SDRAM pins each leave the other's
// signals unused; the row of a slot and the tag's valid bit are used only on entry
lint_off -rule UNUSEDSIGNAL -file "*rtl/mem/sdram_controller.sv"

// The flag word's oldest nibble leaves with the eighth read
lint_off -rule UNUSEDSIGNAL -file "*rtl/mem/capture_drain.sv" -match "*flag_word*"

// Synchronous resets of single-domain FIFOs and the event log's core end use
// the domain reset that other flops take asynchronously
lint_off -rule SYNCASYNCNET -file "*rtl/mem/*.sv"

// Registers use only some bits of the written word
lint_off -rule UNUSEDSIGNAL -file "*rtl/mem/*.sv" -match "*reg_write_data*"
