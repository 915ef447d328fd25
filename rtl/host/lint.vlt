`verilator_config
// Lint waivers for rtl/host

// Settings, counters, FIFO pointers and crossing toggles start at configuration
// and are deliberately left out of every reset
lint_off -rule PROCASSINIT -file "*rtl/host/*.sv"

// The request header's reserved byte is never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_bridge.sv" -match "*'header'*"

// A payload word's RAM index is the datagram offset over four, below 256 words
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/eth_parser.sv" -match "*'word_offset'*"

// The eth_rx reset is also sampled by the mem side of the receive FIFO, and the
// core reset by the register crossing's core end, which answers busy during it
lint_off -rule SYNCASYNCNET -file "*rtl/host/host_unit.sv" -match "*rst_eth_rx*"
lint_off -rule SYNCASYNCNET -file "*rtl/host/host_unit.sv" -match "*rst_core*"
