# Full-size run 2026-12-21, commit 4babf9aeae

The whole design (`analyzer_top`) was placed and routed on the LFE5U-85F-8 in CABGA554 with the real constraints, from a clean tree. We ran seeds 1, 2, 3, 4 side by side, one nextpnr process each, with `--placer static` and no allow-fail or allow-unconstrained option. Seed 1 is the committed seed and its configuration was packed by ecppack. Tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1).

The run failed. committed seed 1 does not meet timing; none of the other seeds meets timing; clock-crossing problems: 71.

## Utilization

| Resource | Synthesis | Placed (committed seed) | Device | Fill |
|---|---|---|---|---|
| LUT4 | 34714 | 61276 | 83640 | 73.3% |
| CCU2C carry cells | 10085 | | | |
| TRELLIS_FF | 49090 | 49090 | 83640 | 58.7% |
| DP16KD | 198 | 198 | 208 | 95.2% |
| MULT18X18D | 104 | 104 | 156 | 66.7% |
| EHXPLLL | 4 | 4 | 4 | 100.0% |
| IO | 84 | 84 | 365 | 23.0% |

The placed TRELLIS_COMB count includes the LUTs of carry cells and LUT RAM. The IO fill is against the device's 365 sites, of which the package bonds 259.

## Timing

Setup slack is the clock period less the critical path. Hold slack is the least of minimum arrival less hold requirement over the clock's endpoints, taken from nextpnr's timing report and its SDF, as nextpnr computes it (no clock skew).

| Seed | Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) | Result |
|---|---|---|---|---|---|---|
| 1 | clk_core | 90.00 | 89.29 | -0.089 | 0.327 | setup |
| 1 | clk_mem | 125.00 | 92.61 | -2.798 | 0.408 | setup |
| 1 | clocks.clk_osc | 25.00 | 293.77 | 36.596 | 0.411 | met |
| 1 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 152.77 | 1.454 | 0.411 | met |
| 1 | sclk_l | 125.00 | 157.75 | 1.661 | 0.408 | met |
| 1 | sclk_r | 125.00 | 158.48 | 1.690 | 0.408 | met |
| 2 | | | | | | run unreadable: nextpnr log does not end with 'Program finished normally.': the run crashed or was stopped |
| 3 | clk_core | 90.00 | 65.49 | -4.159 | 0.408 | setup |
| 3 | clk_mem | 125.00 | 102.60 | -1.747 | 0.408 | setup |
| 3 | clocks.clk_osc | 25.00 | 315.86 | 36.834 | 0.408 | met |
| 3 | rgmii_rxc$TRELLIS_IO_IN | 125.00 | 124.19 | -0.052 | 0.408 | setup |
| 3 | sclk_l | 125.00 | 149.70 | 1.320 | 0.408 | met |
| 3 | sclk_r | 125.00 | 164.47 | 1.920 | 0.408 | met |
| 4 | | | | | | run unreadable: nextpnr log does not end with 'Program finished normally.': the run crashed or was stopped |

| Seed | nextpnr exit | Time (min) | Hold violations in log | Verdict |
|---|---|---|---|---|
| 1 | 1 | 39.7 | 0 | nextpnr exited with 1; clk_core: setup; clk_mem: setup |
| 2 | | | | unreadable |
| 3 | 1 | 33.9 | 0 | nextpnr exited with 1; clk_core: setup; clk_mem: setup; rgmii_rxc$TRELLIS_IO_IN: setup |
| 4 | | | | unreadable |

## Worst paths

Critical path of each clock on seed 1, from nextpnr's report.

| Clock | From | To | Delay (ns) | Logic (ns) | Routing (ns) | Levels | Longest net | Marks |
|---|---|---|---|---|---|---|---|---|
| sclk_r | `link.u_lock_r.held_TRELLIS_FF_Q` | `link.u_train_r.follow_TRELLIS_FF_Q` | 6.31 | 1.48 | 4.83 | 6 | `link.lock_r` 1.72 ns, (93, 88) to (115, 91) | routing-dominated |
| sclk_l | `link.u_fifo_x.g_half[1].u_fifo.u_read_ptr.held_TRELLIS_FF_Q_1` | `link.u_fifo_x.g_half[1].u_fifo.read_bin_w_TRELLIS_FF_Q_1` | 6.34 | 2.02 | 4.32 | 9 | `link.u_fifo_x.g_half[1].u_fifo.read_bin_w_TRELLIS_FF_Q_4_DI[1]` 0.85 ns, (30, 74) to (28, 73) | routing-dominated, 9 logic levels |
| rgmii_rxc$TRELLIS_IO_IN | `ethernet.receiver.data_TRELLIS_FF_Q_1` | `ethernet.receiver.end_status_LUT4_Z_2_B_CCU2C_COUT_A1_TRELLIS_FF_Q_2` | 6.55 | 1.48 | 5.07 | 6 | `ethernet.receive_fifo.write_data_LUT4_Z_3_C[0]` 2.98 ns, (124, 37) to (92, 6) | routing-dominated, long hop of 63 tiles |
| clk_mem | `memory.drain.fifo_write_LUT4_Z_D_LUT4_A_Z_LUT4_Z_B_LUT4_Z_C_LUT4_Z_D_LUT4_C_Z_TRELLIS_FF_DI` | `memory.evlog.results.spare_valid_TRELLIS_FF_Q` | 10.80 | 1.48 | 9.32 | 6 | `memory.evlog.fifo_pop` 3.60 ns, (12, 9) to (75, 23) | routing-dominated, long hop of 77 tiles |
| clk_core | `link.u_merge.block_start_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q` | `stats.error_vector.planes[0].lanes[1].work_lut.0.11$DPRAM_COMB1` | 11.20 | 2.47 | 8.73 | 42 | `stats.capture.count_TRELLIS_FF_Q_LSR[17]` 3.97 ns, (108, 47) to (64, 84) | routing-dominated, long hop of 81 tiles, carry chain (39 carry cells), 42 logic levels |
| clocks.clk_osc | `clocks.start_l.state_LUT4_A_Z_LUT4_Z_1_B_LUT4_D_Z_LUT4_D_Z_CCU2C_S0_S1_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q` | `clocks.start_l.state_LUT4_A_Z_LUT4_Z_A_TRELLIS_FF_Q` | 3.40 | 1.12 | 2.29 | 4 | `clocks.start_l.state_LUT4_A_Z_LUT4_Z_1_B_LUT4_D_Z_LUT4_D_Z_CCU2C_S0_S1_LUT4_B_Z_TRELLIS_FF_DI_Q[0]` 0.80 ns, (59, 40) to (60, 39) | routing-dominated |

## Clock crossings

Every path between clocks must end on a register named `cdc_*`, come from one register or pin with no logic merging several, and take less than the shorter of the two periods. The delay is the routed clock-to-out plus wire delay of the slowest bit.

| From | To | Capture register | Bits | Routed delay (ns) | Bound (ns) |
|---|---|---|---|---|---|
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_busy` | 1 | 0.92 | 8.00 |
| clk_core | clk_mem | `ethernet.core_crossing.cdc_answer_toggle_meta` | 1 | 0.91 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.pause_back_sync.cdc_meta` | 1 | 0.91 | 8.00 |
| clk_core | clk_mem | `memory.evlog.results.write_pointer_sync.cdc_meta` | 10 | 1.15 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.pause_sync.cdc_meta` | 1 | 0.94 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.read_pointer_sync.cdc_meta` | 11 | 1.12 | 8.00 |
| clk_core | clk_mem | `memory.play_fifo.reader_reset_sync.cdc_meta` | 1 | 1.01 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_count` | 15 | 1.23 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]` | 4 | 0.96 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]_LUT4_B_Z` | 1 | 1.38 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]_LUT4_B_Z_LUT4_D_Z` | 1 | 1.20 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_10_D` | 1 | 1.16 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_14_D` | 1 | 1.01 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_2_D` | 1 | 0.92 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[0]_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_9_D` | 1 | 0.94 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[1]` | 32 | 1.20 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[2]` | 14 | 1.14 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[3]` | 15 | 1.13 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[4]` | 14 | 1.12 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_descriptor[5]` | 14 | 1.24 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_frozen_meta` | 1 | 0.97 | 8.00 |
| clk_core | clk_mem | `stats.capture.cdc_start` | 14 | 1.27 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.g_half[0].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.13 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.g_half[1].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.12 | 8.00 |
| clk_core | sclk_l | `link.u_fifo_x.u_request.cdc_meta` | 1 | 0.94 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.g_half[0].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.21 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.g_half[1].u_fifo.u_read_ptr.cdc_meta` | 10 | 1.13 | 8.00 |
| clk_core | sclk_r | `link.u_fifo_y.u_request.cdc_meta` | 1 | 0.92 | 8.00 |
| clk_mem | clk_core | `ethernet.core_crossing.cdc_request_toggle_meta` | 1 | 0.98 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.pause_sync.cdc_meta` | 1 | 0.97 | 8.00 |
| clk_mem | clk_core | `memory.evlog.results.read_pointer_sync.cdc_meta` | 10 | 1.16 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.pause_back_sync.cdc_meta` | 1 | 0.91 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.write_pointer_sync.cdc_meta` | 11 | 0.94 | 8.00 |
| clk_mem | clk_core | `memory.play_fifo.writer_reset_sync.cdc_meta` | 1 | 0.91 | 8.00 |
| clk_mem | clk_core | `stats.capture.cdc_done_meta` | 1 | 0.96 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.cdc_flush_meta` | 1 | 1.11 | 8.00 |
| clk_mem | rgmii_rxc$TRELLIS_IO_IN | `ethernet.receive_fifo.cdc_read_gray_meta` | 5 | 1.12 | 8.00 |
| clocks.clk_osc | sclk_l | `resets.link_l_sync.cdc_chain` | 6 | 6.20 | 8.00 |
| clocks.clk_osc | sclk_r | `resets.link_r_sync.cdc_chain` | 6 | 6.76 | 8.00 |
| input | clk_core | `resets.core_sync.cdc_chain` | 4 | 6.56 | none (asynchronous input) |
| input | clk_core | `stats.capture.cdc_trigger_meta` | 1 | 5.36 | none (asynchronous input) |
| input | clk_mem | `resets.mem_sync.cdc_chain` | 4 | 7.72 | none (asynchronous input) |
| input | clocks.clk_osc | `clocks.osc_reset.cdc_chain` | 2 | 6.15 | none (asynchronous input) |
| input | rgmii_rxc$TRELLIS_IO_IN | `ethernet.eth_rx_reset.cdc_chain` | 4 | 5.85 | none (asynchronous input) |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_ack_meta` | 1 | 0.77 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_write_gray_meta` | 5 | 1.02 | 8.00 |
| rgmii_rxc$TRELLIS_IO_IN | clk_mem | `ethernet.receive_fifo.cdc_writer_reset_meta` | 1 | 0.96 | 8.00 |
| sclk_l | clk_core | `link.cdc_left_pairs` | 171 | 1.36 | 8.00 |
| sclk_l | clk_core | `link.cdc_left_side` | 19 | 1.12 | 8.00 |
| sclk_l | clk_core | `link.u_beat_l.cdc_meta` | 1 | 0.94 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.g_half[0].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.16 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.g_half[1].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.13 | 8.00 |
| sclk_l | clk_core | `link.u_fifo_x.u_paused.cdc_meta` | 1 | 0.92 | 8.00 |
| sclk_l | clk_core | `link.u_toggle_l.cdc_meta` | 1 | 0.77 | 8.00 |
| sclk_l | clk_core | `link.u_trained.cdc_meta` | 1 | 0.91 | 8.00 |
| sclk_r | clk_core | `link.cdc_right_pairs` | 152 | 1.71 | 8.00 |
| sclk_r | clk_core | `link.cdc_right_side` | 19 | 1.33 | 8.00 |
| sclk_r | clk_core | `link.u_beat_r.cdc_meta` | 1 | 0.94 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.g_half[0].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.18 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.g_half[1].u_fifo.u_write_ptr.cdc_meta` | 10 | 1.16 | 8.00 |
| sclk_r | clk_core | `link.u_fifo_y.u_paused.cdc_meta` | 1 | 1.12 | 8.00 |
| sclk_r | clk_core | `link.u_toggle_r.cdc_meta` | 1 | 1.12 | 8.00 |
| sclk_r | clk_core | `link.u_trained.cdc_meta` | 1 | 1.18 | 8.00 |

Pins captured in clk_core without a cdc_ register (IO paths, not crossings): 1 registers, for example `rst_core`.
Pins captured in clk_mem without a cdc_ register (IO paths, not crossings): 3 registers, for example `ethernet.registers.mdio_in_meta`.
Pins captured in clocks.clk_osc without a cdc_ register (IO paths, not crossings): 1 registers, for example `clocks.rst_osc`.
Pins captured in rgmii_rxc$TRELLIS_IO_IN without a cdc_ register (IO paths, not crossings): 1 registers, for example `ethernet.rst_eth_rx`.
cdc_ registers that no crossing path reaches (later synchronizer stages): 9.
FAIL: unsynchronized crossing clocks.clk_osc -> sclk_r: resets.link_r_sync.reset_in into link.rst_link_r_TRELLIS_FF_Q.LSR
FAIL: unsynchronized crossing clocks.clk_osc -> sclk_r: resets.link_r_sync.reset_in into link.rst_link_r_TRELLIS_FF_Q.LSR
FAIL: unsynchronized crossing clocks.clk_osc -> sclk_r: resets.link_r_sync.reset_in into link.rst_link_r_TRELLIS_FF_Q.LSR
FAIL: unsynchronized crossing clocks.clk_osc -> sclk_l: resets.link_l_sync.reset_in into link.rst_link_l_TRELLIS_FF_Q.LSR
FAIL: unsynchronized crossing clocks.clk_osc -> sclk_l: resets.link_l_sync.reset_in into link.rst_link_l_TRELLIS_FF_Q.LSR
FAIL: unsynchronized crossing clocks.clk_osc -> sclk_l: resets.link_l_sync.reset_in into link.rst_link_l_TRELLIS_FF_Q.LSR
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[0] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[31] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_1.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[22] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_10.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[21] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_11.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[20] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_12.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[19] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_13.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[18] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_14.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[17] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_15.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[16] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_16.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[15] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_17.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[14] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_18.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[13] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_19.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[30] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_2.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[12] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_20.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[11] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_21.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[10] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_22.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[9] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_23.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[8] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_24.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[7] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_25.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[6] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_26.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[5] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_27.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[4] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_28.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[3] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_29.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[29] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_3.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[2] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_30.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[1] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_31.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[28] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_4.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[27] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_5.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[26] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_6.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[25] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_7.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[24] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_8.M
FAIL: unsynchronized crossing clk_core -> clk_mem: ethernet.core_crossing.answer_data[23] into ethernet.core_crossing.cdc_answer_data_TRELLIS_FF_Q_9.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[1] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[2] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_1.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[11] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_10.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[12] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_11.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[13] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_12.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[15] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_13.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[16] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_14.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[17] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_15.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[0] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_16.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[3] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_2.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[4] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_3.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[5] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_4.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[6] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_5.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[7] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_6.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[8] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_7.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[9] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_8.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[10] into ethernet.core_crossing.cdc_request_address_TRELLIS_FF_Q_9.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[5] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[7] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_1.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[1] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_10.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[2] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_11.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[3] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_12.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[4] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_13.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[8] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_2.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[9] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_3.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[10] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_4.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[11] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_5.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[12] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_6.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[13] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_7.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[6] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_8.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_data[0] into ethernet.core_crossing.cdc_request_data_TRELLIS_FF_Q_9.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_write into ethernet.core_crossing.cdc_request_write_TRELLIS_FF_Q.M
FAIL: unsynchronized crossing clk_mem -> clk_core: ethernet.core_crossing.held_address[14] into stats.histogram.read_polarization_TRELLIS_FF_Q.M

## Placement

![Placement of seed 1](full-2026-12-21-4babf9aeae.png)

Each square is one tile, coloured by the unit that has most cells in it.

| Key | Unit | Colour | Cells |
|---|---|---|---|
| 1 | `core` | #1f77b4 | 66196 |
| 2 | `stats` | #ff7f0e | 17775 |
| 3 | `link` | #2ca02c | 12771 |
| 4 | `ethernet` | #d62728 | 6954 |
| 5 | `memory` | #9467bd | 5064 |
| 6 | `flash` | #8c564b | 1079 |
| 7 | `registers` | #e377c2 | 1058 |
| 8 | `clocks` | #bcbd22 | 102 |
| 9 | `resets` | #17becf | 40 |
| 10 | `source` | #aec7e8 | 18 |
| 11 | `top` | #ffbb78 | 7 |
| 12 | `ethernet_pins` | #98df8a | 5 |
| 13 | `g_sdram_dq[11]` | #ff9896 | 1 |
| 14 | `g_sdram_dq[12]` | #c5b0d5 | 1 |
| 15 | `g_sdram_dq[13]` | #c49c94 | 1 |
| 16 | `g_sdram_dq[14]` | #dbdb8d | 1 |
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
| grey | `g_sdram_dq[10]` | #7f7f7f | 1 |
| grey | `g_sdram_dq[0]` | #7f7f7f | 1 |

## Bitstream

ecppack packed seed 1: 1781366 bytes.

## Not checked here

nextpnr does not model clock-network skew, and the LPF flow carries no input or output delays, so the interface timing budgets are not part of this run.

## What the run shows and what follows

This is the first whole-design run with every unit of the requirements in the top. It was `make -k -j10 full` in a clean clone of commit 4babf9a, with `--placer static --router router1`. router1 was settled on because on the same placement it routed the core 14 MHz faster than router2 (`runs/trial-2026-12-20-router-floorplan.md`). No regions were used, because nextpnr's legaliser stalls on the floorplan's chain regions and smaller regions lowered the placed estimates (same record).

Seeds 1 and 3 routed, in 40 and 34 minutes. Seeds 2 and 4 were still routing after 72 minutes, with about 25,800 and 25,200 arcs left, and were stopped by hand so that the record could land, so they have no figures. Router1 converging on two seeds at 73.3% of the logic, where nothing routed at 82%, shows the area work paid for routability, but not for timing.

Timing is not met. On the committed seed the core clock misses by 0.089 ns and the mem clock by 2.8 ns, and seed 3 is far worse on the core (65.49 MHz). Every worst path is routing-dominated with a hop of 63 to 81 tiles between units placed apart:

- Core: the merger's block-start register fans out with the chain's clock enable to both chains and the statistics, here into an error-vector lane's LUT-RAM write across the device. Fix: a registered copy of the clock enable and the block markers in each unit, decided a cycle earlier in the merger.
- Mem: the capture drain's FIFO write into the event log's result FIFO, through the arbiter placed in the middle of the device (two hops of 3.6 and 3.0 ns). Fix: registers on the memory unit's cross-port handshakes.
- PHY receive clock on seed 3: the receiver's data runs 63 tiles from its pins to the receive FIFO. Fix: keep the receive FIFO's write side beside the pins.

The routed crossing check reported 71 problems, where the check on the synthesized netlist of the same commit found 66 crossings and none. 64 are the register bus's held request and answer words, captured by its `cdc_request_*` and `cdc_answer_data` registers, which the routed check did not recognise as `cdc_` captures. 6 are the asynchronous reset assertions of the link resets (the LSR of `link.rst_link_l` and `link.rst_link_r`), which the crossing rules allow but the routed check does not exempt. One is a held address bit captured by `stats.histogram.read_polarization`, which suggests that synthesis merged that register with the bus's capture register. These were not worked through before the record landed.

Other stages of the same `make full`: line coverage 93.7% over 72 cases (71 passed, 1 listed miss); `host-unit-full` 96 of 96; `chain-unit-full` 18 of 18; `mem-full` and `tb-full-cases` passed; `make hostlink` updated the flash from the host tool and booted the new image. `tb-icarus` failed (unknown `trigger_out`, `flash_mosi` and `reboot_n` control), `tb-smoke-netlist` failed in the testbench's `DP16KD` model, which does not cover the histogram banks' 4,096 x 4 ports, and the `area` target failed on the synthesis report check that had been moved under it by mistake (fixed in commit 40b36be); its table (58,476 cells with the hierarchy kept, 69.9%) is in the specification. Several out-of-context targets missed their third of margin, as their own records say.
