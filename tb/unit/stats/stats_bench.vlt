`verilator_config
// Testbench-only preload of the cumulative error-vector sums: the bench writes
// the RAMs' arrays directly to start near the saturation limits
public_flat_rw -module "stats_ram" -var "memory"
public_flat_rd -module "error_vectors" -var "latest_copy"
