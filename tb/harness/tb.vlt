`verilator_config
// Clocks and resets the harness watches
public_flat_rd -module "analyzer_top" -var "clk_core"
public_flat_rd -module "analyzer_top" -var "rst_core"
public_flat_rd -module "analyzer_top" -var "rst_link_l"
public_flat_rd -module "analyzer_top" -var "rst_link_r"
public_flat_rd -module "analyzer_top" -var "rst_mem"
public_flat_rd -module "analyzer_top" -var "link_pll_lock"
public_flat_rd -module "analyzer_top" -var "trained"
public_flat_rd -module "analyzer_top" -var "ce"
public_flat_rd -module "analyzer_top" -var "block_start"
public_flat_rd -module "analyzer_top" -var "block_end"
public_flat_rd -module "analyzer_top" -var "block_void"
public_flat_rd -module "analyzer_top" -var "void_cause"
public_flat_rd -module "analyzer_top" -var "block_index"

// Board pins that the top-level ports do not show in a two-state simulation:
// the flash clock inside USRMCLK and the tristate control of reboot_n
public_flat_rd -module "USRMCLK" -var "USRMCLKI"
public_flat_rd -module "OBZ" -var "T"

// Histogram copies and error-vector sums, compared with the model after
// every merge and commit
public_flat_rd -module "histograms" -var "merging"
public_flat_rd -module "histograms" -var "active_copy"
public_flat_rd -module "error_vectors" -var "writing_tail"
public_flat_rd -module "error_vectors" -var "latest_copy"
public_flat_rd -module "stats_ram" -var "memory"

// Playback reader state, which times the stops of the stop sweep
public_flat_rd -module "playback_reader" -var "state"
public_flat_rd -module "playback_reader" -var "issued"
public_flat_rd -module "playback_reader" -var "stop_pending"

// The PHY reset timer, started at its end value in host cases
public_flat_rw -module "host_regs" -var "phy_reset_count"
public_flat_rw -module "host_regs" -var "phy_reset_done"

// Behavioural primitives use delays, real time and unsized loops
lint_off -file "*tb/ecp5/*"
