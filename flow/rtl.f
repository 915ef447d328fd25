// RTL sources of analyzer_top, one path a line from the repository root
// Packages come first. Lint, synthesis and the testbenches read this list.
+incdir+rtl/chain

rtl/chain/chain_pkg.sv
rtl/host/host_pkg.sv

rtl/top/reset_sync.sv
rtl/top/reset_unit.sv
rtl/top/edge_clock_start.sv
rtl/top/clock_unit.sv
rtl/top/core_regs.sv

rtl/link/link_sync.sv
rtl/link/link_fifo.sv
rtl/link/link_fifo_pair.sv
rtl/link/link_eye.sv
rtl/link/link_train.sv
rtl/link/link_framer.sv
rtl/link/link_merge.sv
rtl/link/link_rx.sv

rtl/chain/chain_ram.sv
rtl/chain/cos_sin_rom.sv
rtl/chain/vector_cordic.sv
rtl/chain/frequency_solver.sv
rtl/chain/frequency_estimator.sv
rtl/chain/derotator.sv
rtl/chain/test_phase_metrics.sv
rtl/chain/window_sums.sv
rtl/chain/phase_argmin.sv
rtl/chain/phase_search.sv
rtl/chain/phase_decision.sv
rtl/chain/quadrant_decoder.sv
rtl/chain/prbs_checker.sv
rtl/chain/slip_detector.sv
rtl/chain/slip_fifo.sv
rtl/chain/block_counter.sv
rtl/chain/recovery_chain.sv
rtl/chain/analyzer_core.sv

rtl/stats/stats_ram.sv
rtl/stats/histogram_bank.sv
rtl/stats/histogram_plane.sv
rtl/stats/histograms.sv
rtl/stats/error_vectors.sv
rtl/stats/capture_ring.sv
rtl/stats/statistics.sv

rtl/host/flash_spi.sv
rtl/host/flash_writer.sv

rtl/mem/mem_sync.sv
rtl/mem/mem_fifo.sv
rtl/mem/mem_async_fifo.sv
rtl/mem/sdram_controller.sv
rtl/mem/sdram_arbiter.sv
rtl/mem/sdram_host_port.sv
rtl/mem/event_log.sv
rtl/mem/capture_drain.sv
rtl/mem/playback_reader.sv
rtl/mem/playback_source.sv
rtl/mem/mem_regs.sv
rtl/mem/mem_unit.sv
rtl/mem/core_source_select.sv

rtl/host/host_rx_fifo.sv
rtl/host/eth_rx_mac.sv
rtl/host/eth_parser.sv
rtl/host/host_ram.sv
rtl/host/host_bridge.sv
rtl/host/eth_tx.sv
rtl/host/host_regs.sv
rtl/host/reg_crossing.sv
rtl/host/host_unit.sv
rtl/host/rgmii_io.sv

rtl/top/analyzer_top.sv
