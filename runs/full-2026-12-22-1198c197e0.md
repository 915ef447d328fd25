# Full-size run 2026-12-22, commit 1198c197e0

The whole design (`analyzer_top`) was placed and routed on the LFE5U-85F-8 in CABGA554 with the real constraints, from a clean tree. We ran seeds 1, 2, 3, 4 side by side, one nextpnr process each, with `--placer static` and no allow-fail or allow-unconstrained option. Seed 1 is the committed seed and its configuration was packed by ecppack. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).

The run failed. committed seed 1 does not meet timing; none of the other seeds meets timing.

## Utilization

| Resource | Synthesis | Placed (committed seed) | Device | Fill |
|---|---|---|---|---|
| LUT4 | 34960 | 59656 | 83640 | 71.3% |
| CCU2C carry cells | 10059 | | | |
| TRELLIS_FF | 50362 | 50362 | 83640 | 60.2% |
| DP16KD | 198 | 198 | 208 | 95.2% |
| MULT18X18D | 104 | 104 | 156 | 66.7% |
| EHXPLLL | 4 | 4 | 4 | 100.0% |
| IO | 84 | 84 | 365 | 23.0% |

The placed TRELLIS_COMB count includes the LUTs of carry cells and LUT RAM. The IO fill is against the device's 365 sites, of which the package bonds 259.

## Timing

Setup slack is the clock period less the critical path. Hold slack is the least of minimum arrival less hold requirement over the clock's endpoints, taken from nextpnr's timing report and its SDF, as nextpnr computes it (no clock skew).

| Seed | Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) | Result |
|---|---|---|---|---|---|---|
| 1 | clk_core | 90.00 | 71.69 | -2.837 | 0.408 | setup |
| 1 | clk_mem | 125.00 | 108.99 | -1.175 | 0.408 | setup |
| 1 | clocks.clk_osc | 25.00 | 285.80 | 36.501 | 0.541 | met |
| 1 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 193.80 | 2.840 | 0.409 | met |
| 1 | sclk_l | 125.00 | 159.39 | 1.726 | 0.408 | met |
| 1 | sclk_r | 125.00 | 138.72 | 0.791 | 0.408 | met |
| 2 | | | | | | run unreadable: nextpnr log does not end with 'Program finished normally.': the run crashed or was stopped |
| 3 | clk_core | 90.00 | 78.27 | -1.665 | 0.408 | setup |
| 3 | clk_mem | 125.00 | 122.99 | -0.131 | 0.327 | setup |
| 3 | clocks.clk_osc | 25.00 | 296.56 | 36.628 | 0.408 | met |
| 3 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 193.50 | 2.832 | 0.414 | met |
| 3 | sclk_l | 125.00 | 149.61 | 1.316 | 0.408 | met |
| 3 | sclk_r | 125.00 | 156.13 | 1.595 | 0.408 | met |
| 4 | | | | | | run unreadable: nextpnr log does not end with 'Program finished normally.': the run crashed or was stopped |

| Seed | nextpnr exit | Time (min) | Hold violations in log | Verdict |
|---|---|---|---|---|
| 1 | 1 | 20.5 | 0 | nextpnr exited with 1; clk_core: setup; clk_mem: setup |
| 2 | | | | unreadable |
| 3 | 1 | 32.2 | 0 | nextpnr exited with 1; clk_core: setup; clk_mem: setup |
| 4 | | | | unreadable |

## Worst paths

Critical path of each clock on seed 1, from nextpnr's report.

| Clock | From | To | Delay (ns) | Logic (ns) | Routing (ns) | Levels | Longest net | Marks |
|---|---|---|---|---|---|---|---|---|
| sclk_r | `link.u_lock_r.held_TRELLIS_FF_Q` | `link.u_train_r.follow_TRELLIS_FF_Q_3` | 7.21 | 1.66 | 5.55 | 7 | `link.lock_r` 2.33 ns, (66, 89) to (112, 91) | routing-dominated, long hop of 48 tiles |
| sclk_l | `link.u_train_l.gap_count_TRELLIS_FF_Q_3` | `link.u_train_l.follow_TRELLIS_FF_Q` | 6.27 | 1.66 | 4.62 | 7 | `link.u_train_l.goal_new_LUT4_B_Z_LUT4_D_Z_LUT4_Z_C[2]` 1.17 ns, (16, 87) to (12, 91) | routing-dominated |
| rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.read_gray_sync_TRELLIS_FF_Q_4` | `ethernet.receive_fifo.room_TRELLIS_FF_Q` | 5.16 | 1.98 | 3.18 | 8 | `ethernet.receive_fifo.room_TRELLIS_FF_Q_DI_LUT4_Z_D[0]` 0.84 ns, (80, 7) to (80, 6) | routing-dominated, 8 logic levels |
| clk_core | `core.chain_x.counter.rst_TRELLIS_FF_Q` | `source.copies[3].ce_rep_TRELLIS_FF_Q` | 13.95 | 1.66 | 12.29 | 7 | `rst_core` 4.61 ns, (74, 14) to (51, 92) | routing-dominated, long hop of 101 tiles |
| clk_mem | `ethernet.request_ram.memory.0.0` | `flash.result_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z_A_LUT4_Z_D_TRELLIS_FF_Q_2` | 9.18 | 4.82 | 4.36 | 4 | `flash_write_data[17]` 2.45 ns, (84, 20) to (43, 20) | long hop of 41 tiles |
| clocks.clk_osc | `clocks.start_r.stop_TRELLIS_FF_Q_DI_LUT4_C_Z_CCU2C_S1_S0_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` | `clocks.start_r.state_LUT4_A_Z_LUT4_Z_B_TRELLIS_FF_Q` | 3.50 | 1.12 | 2.38 | 4 | `clocks.start_r.state_LUT4_A_D_LUT4_Z_C[2]` 0.71 ns, (64, 42) to (63, 43) | routing-dominated |

## Clock crossings

Every path between clocks must end on a register named `cdc_*`, come from one register or pin with no logic merging several (an asynchronous reset excepted), and take less than the shorter of the two periods. The crossings are found by the same walk of the netlist as in the check of the synthesized design, with the register names of the synthesized netlist. The delay is the latest routed arrival (clock-to-out, logic and wire) that nextpnr reports at any bit of the capture register.

| From | To | Capture register | Bits | Routed delay (ns) | Bound (ns) |
|---|---|---|---|---|---|
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_busy` | 1 | 0.91 | 8.00 |
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_data` | 32 | 1.43 | 8.00 |
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_toggle_meta` | 1 | 0.94 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.pause_back_sync.cdc_meta` | 1 | 0.94 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.write_pointer_sync.cdc_meta` | 10 | 0.94 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.writer_reset_sync.cdc_meta` | 1 | 0.96 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.pause_sync.cdc_meta` | 1 | 0.96 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.read_pointer_sync.cdc_meta` | 11 | 1.16 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_count` | 15 | 1.26 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor` | 99 | 1.38 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_frozen_meta` | 1 | 0.97 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_start` | 14 | 1.20 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.g_half[0].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.25 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.g_half[1].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.01 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.u_request.cdc_meta` | 1 | 1.60 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.g_half[0].u_fifo.u_read_ptr.cdc_meta` | 10 | 0.97 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.g_half[1].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.15 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.u_request.cdc_meta` | 1 | 0.91 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_address` | 18 | 1.40 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_data` | 14 | 1.13 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_toggle_meta` | 1 | 1.16 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_write` | 1 | 0.92 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.pause_sync.cdc_meta` | 1 | 1.18 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.read_pointer_sync.cdc_meta` | 10 | 1.17 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.reader_reset_sync.cdc_meta` | 1 | 1.15 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.pause_back_sync.cdc_meta` | 1 | 0.96 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.write_pointer_sync.cdc_meta` | 11 | 0.97 | 8.00 |
| clk_mem | clk_core | `resets.core_sync.cdc_chain` | 3 | 6.52 | 8.00 |
| clk_mem | clk_core | `stats.capture.cdc_done_meta` | 1 | 0.97 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.cdc_chain` | 3 | 6.35 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.cdc_flush_meta` | 1 | 1.15 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.cdc_read_gray_meta` | 5 | 1.12 | 8.00 |
| clk_mem | sclk_l | `resets.link_l_sync.cdc_chain` | 3 | 5.68 | 8.00 |
| clk_mem | sclk_r | `resets.link_r_sync.cdc_chain` | 3 | 5.00 | 8.00 |
| clocks.core_pll.LOCK | clk_core | `resets.core_sync.cdc_chain` | 3 | 6.52 | none (asynchronous input) |
| clocks.core_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | clk_core | `link.u_lock_core.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | osc_clk$TRELLIS_IO_IN | `clocks.start_l.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | sclk_l | `link.u_lock_l.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.link_pll.LOCK | sclk_r | `link.u_lock_r.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.mem_pll.LOCK | clk_mem | `resets.mem_sync.cdc_chain` | 3 | 5.95 | none (asynchronous input) |
| clocks.right_pll.LOCK | clk_core | `link.u_lock_core.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | clk_mem | `ethernet.registers.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | osc_clk$TRELLIS_IO_IN | `clocks.start_r.cdc_lock_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | sclk_l | `link.u_lock_l.cdc_meta` | 1 | not timed | none (asynchronous input) |
| clocks.right_pll.LOCK | sclk_r | `link.u_lock_r.cdc_meta` | 1 | not timed | none (asynchronous input) |
| input | clk_core | `resets.core_sync.cdc_chain` | 3 | 6.52 | none (asynchronous input) |
| input | clk_core | `stats.capture.cdc_trigger_meta` | 1 | 4.80 | none (asynchronous input) |
| input | clk_mem | `resets.mem_sync.cdc_chain` | 3 | 5.95 | none (asynchronous input) |
| input | osc_clk$TRELLIS_IO_IN | `clocks.osc_reset.cdc_chain` | 3 | 6.38 | none (asynchronous input) |
| input | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.cdc_chain` | 3 | 6.35 | none (asynchronous input) |
| input | sclk_l | `resets.link_l_sync.cdc_chain` | 3 | 5.68 | none (asynchronous input) |
| input | sclk_r | `resets.link_r_sync.cdc_chain` | 3 | 5.00 | none (asynchronous input) |
| osc_clk$TRELLIS_IO_IN | sclk_l | `resets.link_l_sync.cdc_chain` | 3 | 5.68 | 8.00 |
| osc_clk$TRELLIS_IO_IN | sclk_r | `resets.link_r_sync.cdc_chain` | 3 | 5.00 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_ack_meta` | 1 | 0.99 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_write_gray_meta` | 5 | 1.13 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_writer_reset_meta` | 1 | 1.40 | 8.00 |
| sclk_l | clk_core | `link.cdc_left_pairs` | 171 | 1.56 | 8.00 |
| sclk_l | clk_core | `link.cdc_left_side` | 19 | 1.17 | 8.00 |
| sclk_l | clk_core | `link.u_beat_l.cdc_meta` | 1 | 1.16 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.g_half[0].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.13 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.g_half[1].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.12 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.u_paused.cdc_meta` | 1 | 1.18 | 8.00 |
| sclk_l | clk_core | `link.u_toggle_l.cdc_meta` | 1 | 1.12 | 8.00 |
| sclk_l | clk_core | `link.u_trained.cdc_meta` | 1 | 1.13 | 8.00 |
| sclk_r | clk_core | `link.cdc_right_pairs` | 152 | 1.35 | 8.00 |
| sclk_r | clk_core | `link.cdc_right_side` | 19 | 1.26 | 8.00 |
| sclk_r | clk_core | `link.u_beat_r.cdc_meta` | 1 | 1.12 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.g_half[0].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.17 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.g_half[1].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.11 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.u_paused.cdc_meta` | 1 | 0.85 | 8.00 |
| sclk_r | clk_core | `link.u_toggle_r.cdc_meta` | 1 | 0.98 | 8.00 |
| sclk_r | clk_core | `link.u_trained.cdc_meta` | 1 | 0.92 | 8.00 |

Pins captured in clk_mem without a cdc_ register (IO paths, not crossings): 2 registers, for example `ethernet.registers.mdio_in_meta`.

## Placement

![Placement of seed 1](full-2026-12-22-1198c197e0.png)

Each square is one tile, coloured by the unit that has most cells in it.

| Key | Unit | Colour | Cells |
|---|---|---|---|
| 1 | `core` | #1f77b4 | 65150 |
| 2 | `stats` | #ff7f0e | 17853 |
| 3 | `link` | #2ca02c | 12678 |
| 4 | `ethernet` | #d62728 | 7556 |
| 5 | `memory` | #9467bd | 5780 |
| 6 | `registers` | #8c564b | 1089 |
| 7 | `flash` | #e377c2 | 446 |
| 8 | `clocks` | #bcbd22 | 106 |
| 9 | `source` | #17becf | 35 |
| 10 | `resets` | #aec7e8 | 20 |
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

ecppack packed seed 1: 1775025 bytes.

## Not checked here

nextpnr does not model clock-network skew, and the LPF flow carries no input or output delays, so the interface timing budgets are not part of this run.

## What was run

`make -j4 pnr-full PNR_TIMEOUT=6000` from a clean clone of 1198c19, the design with this round's fixes to the slip detector and counting stage, the register bus claim, the playback reader, the configuration values, the lock synchronizers and the result FIFO, but before the reset copies and the merger's registered enable terms. Seeds 2 and 4 were still routing when the 100-minute limit stopped them (about 205,000 and 237,000 overused wires at the end), so they have no figures. No other full-size target was run on this tree.

## Against the run of 93d0f74

| Clock | 93d0f74 seeds 1 to 4 | 1198c19 seeds 1, 3 |
|---|---|---|
| clk_core (90) | 82.64, 71.26, 74.24, 77.66 | 71.69, 78.27 |
| clk_mem (125) | 120.67, 121.83, 116.63, 115.47 | 108.99, 122.99 |

The fixes of this round leave the limiting paths where they were: the core reset across the device into the merger's decision and on to the clock enable copies (13.95 ns on seed 1, `rst_core` 4.61 ns over 101 tiles), and the bridge's request RAM read into the flash writer (9.18 ns). The run of ad1c28d, with the reset copies, the merger's registered terms and the registered verify length, follows (`runs/full-2026-12-22-ad1c28defc.md`).
