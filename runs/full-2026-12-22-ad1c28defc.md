# Full-size run 2026-12-22, commit ad1c28defc

The whole design (`analyzer_top`) was placed and routed on the LFE5U-85F-8 in CABGA554 with the real constraints, from a clean tree. We ran seeds 1, 2, 3, 4 side by side, one nextpnr process each, with `--placer static` and no allow-fail or allow-unconstrained option. Seed 1 is the committed seed and its configuration was packed by ecppack. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).

The run failed. committed seed 1 does not meet timing; none of the other seeds meets timing.

## Utilization

| Resource | Synthesis | Placed (committed seed) | Device | Fill |
|---|---|---|---|---|
| LUT4 | 34882 | 59602 | 83640 | 71.3% |
| CCU2C carry cells | 10069 | | | |
| TRELLIS_FF | 50384 | 50384 | 83640 | 60.2% |
| DP16KD | 198 | 198 | 208 | 95.2% |
| MULT18X18D | 104 | 104 | 156 | 66.7% |
| EHXPLLL | 4 | 4 | 4 | 100.0% |
| IO | 84 | 84 | 365 | 23.0% |

The placed TRELLIS_COMB count includes the LUTs of carry cells and LUT RAM. The IO fill is against the device's 365 sites, of which the package bonds 259.

## Timing

Setup slack is the clock period less the critical path. Hold slack is the least of minimum arrival less hold requirement over the clock's endpoints, taken from nextpnr's timing report and its SDF, as nextpnr computes it (no clock skew).

| Seed | Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) | Result |
|---|---|---|---|---|---|---|
| 1 | clk_core | 90.00 | 88.94 | -0.132 | 0.408 | setup |
| 1 | clk_mem | 125.00 | 94.02 | -2.636 | 0.408 | setup |
| 1 | clocks.clk_osc | 25.00 | 303.77 | 36.708 | 0.490 | met |
| 1 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 226.65 | 3.588 | 0.409 | met |
| 1 | sclk_l | 125.00 | 155.64 | 1.575 | 0.408 | met |
| 1 | sclk_r | 125.00 | 156.84 | 1.624 | 0.408 | met |
| 2 | clk_core | 90.00 | 88.12 | -0.237 | 0.408 | setup |
| 2 | clk_mem | 125.00 | 113.37 | -0.821 | 0.408 | setup |
| 2 | clocks.clk_osc | 25.00 | 286.29 | 36.507 | 0.409 | met |
| 2 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 194.97 | 2.871 | 0.408 | met |
| 2 | sclk_l | 125.00 | 137.85 | 0.746 | 0.408 | met |
| 2 | sclk_r | 125.00 | 150.60 | 1.360 | 0.408 | met |
| 3 | clk_core | 90.00 | 91.02 | 0.125 | 0.408 | met |
| 3 | clk_mem | 125.00 | 114.72 | -0.717 | 0.327 | setup |
| 3 | clocks.clk_osc | 25.00 | 249.44 | 35.991 | 0.409 | met |
| 3 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 204.46 | 3.109 | 0.409 | met |
| 3 | sclk_l | 125.00 | 155.23 | 1.558 | 0.408 | met |
| 3 | sclk_r | 125.00 | 150.47 | 1.354 | 0.408 | met |
| 4 | clk_core | 90.00 | 95.18 | 0.605 | 0.408 | met |
| 4 | clk_mem | 125.00 | 120.00 | -0.333 | 0.408 | setup |
| 4 | clocks.clk_osc | 25.00 | 301.20 | 36.680 | 0.409 | met |
| 4 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 214.09 | 3.329 | 0.411 | met |
| 4 | sclk_l | 125.00 | 156.72 | 1.619 | 0.408 | met |
| 4 | sclk_r | 125.00 | 151.61 | 1.404 | 0.408 | met |

| Seed | nextpnr exit | Time (min) | Hold violations in log | Verdict |
|---|---|---|---|---|
| 1 | 1 | 75.2 | 0 | nextpnr exited with 1; clk_core: setup; clk_mem: setup |
| 2 | 1 | 21.7 | 0 | nextpnr exited with 1; clk_core: setup; clk_mem: setup |
| 3 | 1 | 47.1 | 0 | nextpnr exited with 1; clk_mem: setup |
| 4 | 1 | 46.6 | 0 | nextpnr exited with 1; clk_mem: setup |

## Worst paths

Critical path of each clock on seed 1, from nextpnr's report.

| Clock | From | To | Delay (ns) | Logic (ns) | Routing (ns) | Levels | Longest net | Marks |
|---|---|---|---|---|---|---|---|---|
| sclk_r | `lvds_y[0]$tr_io$IOL` | `link.u_train_r.sob_ahead_TRELLIS_FF_Q` | 6.38 | 1.22 | 5.16 | 4 | `link.right_capture[1]` 3.40 ns, (126, 53) to (79, 72) | routing-dominated, long hop of 66 tiles |
| sclk_l | `link.u_train_l.run2_TRELLIS_FF_Q` | `link.u_train_l.follow_TRELLIS_FF_Q_2` | 6.43 | 1.66 | 4.77 | 7 | `link.u_train_l.any_sob_LUT4_B_Z_LUT4_Z_D_LUT4_D_C[2]` 1.37 ns, (13, 83) to (8, 88) | routing-dominated |
| rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.read_gray_sync_TRELLIS_FF_Q_3` | `ethernet.receive_fifo.room_TRELLIS_FF_Q` | 4.41 | 1.98 | 2.43 | 8 | `ethernet.receive_fifo.room_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S1_CIN_CCU2C_COUT_B0` 0.64 ns, (104, 4) to (104, 5) | 8 logic levels |
| clk_core | `resets.core_sync.g_copy[13].cdc_release_rep_TRELLIS_FF_Q` | `link.u_merge.heads_data_TRELLIS_FF_Q` | 11.24 | 2.38 | 8.87 | 11 | `core_resets[13]` 2.61 ns, (44, 45) to (48, 86) | routing-dominated, long hop of 45 tiles, 11 logic levels |
| clk_mem | `ethernet.bridge.is_flash_r_LUT4_C_Z_LUT4_A_Z_TRELLIS_FF_CE_Q_LUT4_D_1_Z_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_Q` | `ethernet.bridge.stream_index_TRELLIS_FF_Q_7` | 10.64 | 2.02 | 8.62 | 9 | `ethernet.bridge.cache_write_next_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_D_1_Z_LUT4_D_Z` 2.47 ns, (84, 16) to (88, 60) | routing-dominated, long hop of 48 tiles, 9 logic levels |
| clocks.clk_osc | `clocks.start_l.stop_TRELLIS_FF_Q_DI_LUT4_D_Z_CCU2C_S1_COUT_CCU2C_CIN_S1_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2` | `clocks.start_l.state_LUT4_A_Z_LUT4_Z_1_B_TRELLIS_FF_Q` | 3.29 | 0.94 | 2.36 | 3 | `clocks.start_l.state_LUT4_A_D[3]` 1.08 ns, (47, 41) to (46, 42) | routing-dominated |

## Clock crossings

Every path between clocks must end on a register named `cdc_*`, come from one register or pin with no logic merging several (an asynchronous reset excepted), and take less than the shorter of the two periods. The crossings are found by the same walk of the netlist as in the check of the synthesized design, with the register names of the synthesized netlist. The delay is the latest routed arrival (clock-to-out, logic and wire) that nextpnr reports at any bit of the capture register.

| From | To | Capture register | Bits | Routed delay (ns) | Bound (ns) |
|---|---|---|---|---|---|
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_busy` | 1 | 0.99 | 8.00 |
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_data` | 32 | 1.62 | 8.00 |
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_toggle_meta` | 1 | 1.12 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.pause_back_sync.cdc_meta` | 1 | 0.92 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.write_pointer_sync.cdc_meta` | 10 | 1.11 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.writer_reset_sync.cdc_meta` | 1 | 0.92 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.pause_sync.cdc_meta` | 1 | 0.92 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.read_pointer_sync.cdc_meta` | 11 | 1.14 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_count` | 15 | 1.42 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor` | 99 | 1.34 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_frozen_meta` | 1 | 1.15 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_start` | 14 | 1.15 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.g_half[0].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.11 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.g_half[1].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.36 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.u_request.cdc_meta` | 1 | 0.91 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.g_half[0].u_fifo.u_read_ptr.cdc_meta` | 10 | 0.92 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.g_half[1].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.02 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.u_request.cdc_meta` | 1 | 0.91 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_address` | 18 | 1.91 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_data` | 14 | 1.74 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_toggle_meta` | 1 | 0.92 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_write` | 1 | 1.17 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.pause_sync.cdc_meta` | 1 | 0.92 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.read_pointer_sync.cdc_meta` | 10 | 1.15 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.reader_reset_sync.cdc_meta` | 1 | 1.17 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.pause_back_sync.cdc_meta` | 1 | 1.02 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.write_pointer_sync.cdc_meta` | 11 | 1.12 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.cdc_chain` | 2 | 6.80 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[0].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[10].cdc_release_rep` | 1 | 6.80 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[11].cdc_release_rep` | 1 | 6.80 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[12].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[13].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[1].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[2].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[3].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[4].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[5].cdc_release_rep` | 1 | 6.83 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[6].cdc_release_rep` | 1 | 6.83 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[7].cdc_release_rep` | 1 | 6.80 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[8].cdc_release_rep` | 1 | 7.08 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.g_copy[9].cdc_release_rep` | 1 | 6.80 | 8.00 |
| clk_mem | clk_core | `stats.capture.cdc_done_meta` | 1 | 0.92 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.cdc_chain` | 2 | 5.60 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.g_copy[0].cdc_release_rep` | 1 | 5.81 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.cdc_flush_meta` | 1 | 1.10 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.cdc_read_gray_meta` | 5 | 1.11 | 8.00 |
| clk_mem | sclk_l | `resets.link_l_sync.cdc_chain` | 2 | 6.83 | 8.00 |
| clk_mem | sclk_l | `resets.link_l_sync.g_copy[0].cdc_release_rep` | 1 | 6.83 | 8.00 |
| clk_mem | sclk_r | `resets.link_r_sync.cdc_chain` | 2 | 7.02 | 8.00 |
| clk_mem | sclk_r | `resets.link_r_sync.g_copy[0].cdc_release_rep` | 1 | 7.02 | 8.00 |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.cdc_chain` | 2 | 6.80 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[0].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[10].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[11].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[12].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[13].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[1].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[2].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[3].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[4].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[5].cdc_release_rep` | 1 | 6.83 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[6].cdc_release_rep` | 1 | 6.83 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[7].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[8].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.g_copy[9].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | clk_core | `link.u_lock_core.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | osc_clk$TRELLIS_IO_IN | `clocks.start_l.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | sclk_l | `link.u_lock_l.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | sclk_r | `link.u_lock_r.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `resets.mem_sync.cdc_chain` | 2 | 7.45 | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `resets.mem_sync.g_copy[0].cdc_release_rep` | 1 | 7.45 | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `resets.mem_sync.g_copy[1].cdc_release_rep` | 1 | 7.45 | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `resets.mem_sync.g_copy[2].cdc_release_rep` | 1 | 7.45 | none (asynchronous input) |
| clocks.right_pll.LOCK | clk_core | `link.u_lock_core.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | osc_clk$TRELLIS_IO_IN | `clocks.start_r.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | sclk_l | `link.u_lock_l.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | sclk_r | `link.u_lock_r.cdc_meta` | 1 | not timed | none (asynchronous input) |
| input | clk_core | `resets.core_sync.cdc_chain` | 2 | 6.80 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[0].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[10].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[11].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[12].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[13].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[1].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[2].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[3].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[4].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[5].cdc_release_rep` | 1 | 6.83 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[6].cdc_release_rep` | 1 | 6.83 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[7].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[8].cdc_release_rep` | 1 | 7.08 | none (asynchronous input) |
| input | clk_core | `resets.core_sync.g_copy[9].cdc_release_rep` | 1 | 6.80 | none (asynchronous input) |
| input | clk_core | `stats.capture.cdc_trigger_meta` | 1 | 6.60 | none (asynchronous input) |
| input | clk_mem | `resets.mem_sync.cdc_chain` | 2 | 7.45 | none (asynchronous input) |
| input | clk_mem | `resets.mem_sync.g_copy[0].cdc_release_rep` | 1 | 7.45 | none (asynchronous input) |
| input | clk_mem | `resets.mem_sync.g_copy[1].cdc_release_rep` | 1 | 7.45 | none (asynchronous input) |
| input | clk_mem | `resets.mem_sync.g_copy[2].cdc_release_rep` | 1 | 7.45 | none (asynchronous input) |
| input | osc_clk$TRELLIS_IO_IN | `clocks.osc_reset.cdc_chain` | 2 | 7.58 | none (asynchronous input) |
| input | osc_clk$TRELLIS_IO_IN | `clocks.osc_reset.g_copy[0].cdc_release_rep` | 1 | 7.75 | none (asynchronous input) |
| input | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.cdc_chain` | 2 | 5.60 | none (asynchronous input) |
| input | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.g_copy[0].cdc_release_rep` | 1 | 5.81 | none (asynchronous input) |
| input | sclk_l | `resets.link_l_sync.cdc_chain` | 2 | 6.83 | none (asynchronous input) |
| input | sclk_l | `resets.link_l_sync.g_copy[0].cdc_release_rep` | 1 | 6.83 | none (asynchronous input) |
| input | sclk_r | `resets.link_r_sync.cdc_chain` | 2 | 7.02 | none (asynchronous input) |
| input | sclk_r | `resets.link_r_sync.g_copy[0].cdc_release_rep` | 1 | 7.02 | none (asynchronous input) |
| osc_clk$TRELLIS_IO_IN | sclk_l | `resets.link_l_sync.cdc_chain` | 2 | 6.83 | 8.00 |
| osc_clk$TRELLIS_IO_IN | sclk_l | `resets.link_l_sync.g_copy[0].cdc_release_rep` | 1 | 6.83 | 8.00 |
| osc_clk$TRELLIS_IO_IN | sclk_r | `resets.link_r_sync.cdc_chain` | 2 | 7.02 | 8.00 |
| osc_clk$TRELLIS_IO_IN | sclk_r | `resets.link_r_sync.g_copy[0].cdc_release_rep` | 1 | 7.02 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_ack_meta` | 1 | 0.96 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_write_gray_meta` | 5 | 0.94 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_writer_reset_meta` | 1 | 1.15 | 8.00 |
| sclk_l | clk_core | `link.cdc_left_pairs` | 171 | 1.67 | 8.00 |
| sclk_l | clk_core | `link.cdc_left_side` | 19 | 1.39 | 8.00 |
| sclk_l | clk_core | `link.u_beat_l.cdc_meta` | 1 | 0.92 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.g_half[0].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.41 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.g_half[1].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.18 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.u_paused.cdc_meta` | 1 | 0.91 | 8.00 |
| sclk_l | clk_core | `link.u_toggle_l.cdc_meta` | 1 | 0.94 | 8.00 |
| sclk_l | clk_core | `link.u_trained.cdc_meta` | 1 | 1.34 | 8.00 |
| sclk_r | clk_core | `link.cdc_right_pairs` | 152 | 1.33 | 8.00 |
| sclk_r | clk_core | `link.cdc_right_side` | 19 | 1.33 | 8.00 |
| sclk_r | clk_core | `link.u_beat_r.cdc_meta` | 1 | 1.11 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.g_half[0].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.10 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.g_half[1].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.20 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.u_paused.cdc_meta` | 1 | 0.76 | 8.00 |
| sclk_r | clk_core | `link.u_toggle_r.cdc_meta` | 1 | 0.92 | 8.00 |
| sclk_r | clk_core | `link.u_trained.cdc_meta` | 1 | 1.01 | 8.00 |

Pins captured in clk_mem without a cdc_ register (IO paths, not crossings): 2 registers, for example `ethernet.registers.mdio_in_meta`.

## Placement

![Placement of seed 1](full-2026-12-22-ad1c28defc.png)

Each square is one tile, coloured by the unit that has most cells in it.

| Key | Unit | Colour | Cells |
|---|---|---|---|
| 1 | `core` | #1f77b4 | 65182 |
| 2 | `stats` | #ff7f0e | 17683 |
| 3 | `link` | #2ca02c | 12668 |
| 4 | `ethernet` | #d62728 | 7412 |
| 5 | `memory` | #9467bd | 5896 |
| 6 | `registers` | #8c564b | 1087 |
| 7 | `flash` | #e377c2 | 447 |
| 8 | `source` | #bcbd22 | 151 |
| 9 | `clocks` | #17becf | 114 |
| 10 | `resets` | #aec7e8 | 41 |
| 11 | `ethernet_pins` | #ffbb78 | 5 |
| 12 | `top` | #98df8a | 3 |
| 13 | `g_sdram_dq[0]` | #ff9896 | 1 |
| 14 | `g_sdram_dq[10]` | #c5b0d5 | 1 |
| 15 | `g_sdram_dq[11]` | #c49c94 | 1 |
| 16 | `g_sdram_dq[12]` | #dbdb8d | 1 |
| grey | `g_sdram_dq[13]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[14]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[15]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[1]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[2]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[3]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[4]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[5]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[6]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[7]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[8]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[9]` | #7f7f7f | 1 |

## Bitstream

ecppack packed seed 1: 1790648 bytes.

## Not checked here

nextpnr does not model clock-network skew, and the LPF flow carries no input or output delays, so the interface timing budgets are not part of this run.

## What was run

`make -j4 pnr-full PNR_TIMEOUT=6000` from a clean clone of ad1c28d, and in the same tree, once synthesis had finished, `tb-smoke-netlist`, `tb-icarus`, `tb-full-cases`, `tb-coverage`, `hostlink`, `hostlink-selftest`, `area`, `ooc-flash`, `chain-unit-full`, `mem-full`, `host-unit-full`, `stats-ooc` and `chain-ooc`, each of which exited 0. The netlist smoke case matched the model on this netlist, the four-state run passed its 3,939 checks, `tb-full-cases` passed 8 of 8, the coverage build ran 95 cases (94 passed and the listed miss `statistics_back_to_back`) at 95.5% of `rtl/` lines, and the host tool's flash update booted the new image. `chain-ooc` and `stats-ooc` are reports: the slip detector gave 114.32, 119.37 and 111.86 MHz against 120, every other chain and statistics unit met its target, and the capture ring's mem side 175.10 to 182.62 MHz against 166.7.

## Against the earlier runs

| Clock | 93d0f74 seeds 1 to 4 | 1198c19 seeds 1, 3 | ad1c28d seeds 1 to 4 |
|---|---|---|---|
| clk_core (90) | 82.64, 71.26, 74.24, 77.66 | 71.69, 78.27 | 88.94, 88.12, 91.02, 95.18 |
| clk_mem (125) | 120.67, 121.83, 116.63, 115.47 | 108.99, 122.99 | 94.02, 113.37, 114.72, 120.00 |
| sclk_l (125) | 148.61, 117.54, 172.65, 151.45 | 159.39, 149.61 | 155.64, 137.85, 155.23, 156.72 |
| sclk_r (125) | 146.58, 157.60, 150.94, 152.81 | 138.72, 156.13 | 156.84, 150.60, 150.47, 151.61 |

The core clock meets 90 MHz on seeds 3 and 4, for the first time, and misses by 0.13 and 0.24 ns on seeds 1 and 2. The routed crossing check of seed 1 found 139 crossings, the reset copies included, and no problem; the longest bounded crossing is the core reset request from the mem domain at 7.08 ns against 8.00.

## Cause and next fix

The core reset's copies cut each net's fanout, and the merger's clock enable decision now starts at registers, which moved the core clock from 71 to 83 MHz to 88 to 95 MHz. The core paths left are the merger's word-pairing logic behind the Y FIFO read side's reset copy, which nextpnr still places beside its synchronizer (seed 1, 11.24 ns with 2.61 ns on `core_resets[13]`), and the record writer's room check through `group_end` into the snapshot overrun flag (seed 2, 11.35 ns).

The mem clock now fails on every seed, each time on a different path of 8.3 to 10.6 ns: the bridge's cache write decision into its stream index with a hop of 48 tiles (seeds 1 and 2, 10.64 and 8.82 ns), the mem register port's address decode through the memory unit's window write into the playback reader (seed 3, 8.72 ns, the path the one-seed trial of def475f also showed), and the event log's pop through the result FIFO's read side, split between (4, 11) and (8, 45) (seed 4, 8.33 ns). The request RAM path into the flash writer is gone. The next fixes are a registered address decode in the memory unit's register block, the bridge's cache write decided a cycle ahead, the result FIFO's read side kept next to its reader, and reset copies placed at their loads by a placement constraint, which nextpnr's legaliser would have to accept.
