`verilator_config

// Word fields and marks that a stage does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/stats/*" -match "Bits of*"

// The kept allocator state, copy roles and capture state see the core reset as data
lint_off -rule SYNCASYNCNET -file "*rtl/stats/*"
