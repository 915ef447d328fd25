`verilator_config

// Word fields and marks that a stage does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/stats/*" -match "Bits of*"

// The kept allocator state, copy roles and capture state see the core reset as data
lint_off -rule SYNCASYNCNET -file "*rtl/stats/*"

// The second histogram plane's binning flags equal the first's
lint_off -rule PINCONNECTEMPTY -file "*rtl/stats/histograms.sv"
