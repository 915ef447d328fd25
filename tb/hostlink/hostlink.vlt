`verilator_config
// The flash clock inside USRMCLK, which no top-level port shows
public_flat_rd -module "USRMCLK" -var "USRMCLKI"

// Behavioural primitives use delays, real time and unsized loops
lint_off -file "*tb/ecp5/*"

// Tristate control of reboot_n, low while the writer pulls it
public_flat_rd -module "OBZ" -var "T"
