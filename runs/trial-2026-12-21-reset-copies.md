# Reset copy trials 2026-12-21, commits 6461db4 and def475f

These one-seed runs checked the fixes that followed the full-size run of 93d0f74 (`runs/full-2026-12-21-93d0f74c59.md`): registered copies of the core and mem resets, the flash writer's verify length registered whole off the bridge's request RAM, and then the link FIFO read sides' own reset copies and the merger's clock enable formed from terms registered a cycle ahead. Each netlist came from `make synth` in the working tree of its commit, and nextpnr-ecp5 0.11.1 ran on it with the real constraints, `--placer static --router router1 --seed 1` and no allow-fail option, one process beside the unit and top-level benches.

| Run | Commit | Logic cells packed | Result |
|---|---|---|---|
| 1 | 6461db4 | 59,476 (71.1%) | routed, 29 minutes in all |
| 2 | def475f | 59,611 (71.3%) | routed, 59 minutes of routing |

## Figures

| Clock (target MHz) | 93d0f74 seed 1, routed | Run 1 placed | Run 1 routed | Run 2 placed | Run 2 routed |
|---|---|---|---|---|---|
| clk_core (90) | 82.64 | 66.76 | 83.94 | 78.38 | 87.62 |
| clk_mem (125) | 120.67 | 84.78 | 106.41 | 92.17 | 120.53 |
| sclk_l (125) | 148.61 | 147.28 | 166.22 | 100.48 | 126.52 |
| sclk_r (125) | 146.58 | 122.96 | 157.13 | 111.87 | 142.23 |
| rgmii_rxc (125) | 229.36 | 169.64 | 216.45 | 202.10 | 204.25 |

The placed figures are nextpnr's estimates at the end of placement, before routing, and move by tens of percent between runs. Only routed figures can be set against the record.

```
ERROR: Max frequency for clock                 '$glbnet$clk_mem': 106.41 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_core': 83.94 MHz (FAIL at 90.00 MHz)
```

## Worst paths of run 1

| Clock | From | To | Delay (ns) | Logic (ns) | Levels | Longest net |
|---|---|---|---|---|---|---|
| clk_core | `resets.core_sync.g_copy[1].cdc_release_rep` | `source.copies[11].ce_rep` | 11.91 | 1.84 | 8 | `core_resets[1]` 3.05 ns, (59, 36) to (42, 79) |
| clk_mem | `ethernet.bridge.word_address` | a register of the mem port's read decode | 9.40 | 2.38 | 11 | 0.90 ns, (50, 15) to (45, 15) |
| sclk_l | `link.u_framer_x.in_header` | `link.u_framer_x.pending_cause` | 6.02 | 1.94 | 7 | 0.87 ns |
| sclk_r | `link.u_fifo_y.g_half[0].u_fifo.u_read_ptr.held` | `link.u_fifo_y.g_half[0].u_fifo.read_bin_w` | 6.36 | 2.02 | 9 | 0.72 ns |

The framers' write reset no longer leads either link clock, and both link clocks gained 10 to 18 MHz. The request RAM's read into the flash writer is no longer the worst mem path. The mem clock now fails on the bridge's register address through the mem port's read decode (the flash writer's, the host registers' and the memory unit's register hits) into the playback reader, eleven LUT levels of short routes, which no change here touched.

The core clock still fails through the merger's decision into the clock enable copies, behind the link's one core reset copy. Every reset copy was placed beside its synchronizer (the 12 core copies at (58, 35) and (59, 36)), because the copies share their clock, their asynchronous set and their data net, so the placer packs them into the same slices, and a driver inside the box of its thousands of loads gains no wirelength by moving. The copies thus cut each net's fanout but not its length. The routed crossing check of run 1 found 98 crossings and no problem, the longest reset crossing being 6.27 ns against 8.00.

Run 2 therefore gave the link FIFO read sides copies of their own and took both the reset and the FIFO heads' logic off the merger's `ce_next`, which is now one LUT after registers.

## Worst paths of run 2

| Clock | From | To | Delay (ns) | Logic (ns) | Levels | Longest net |
|---|---|---|---|---|---|---|
| clk_core | `resets.core_sync.g_copy[13].cdc_release_rep` | `link.u_merge.heads_data` | 11.41 | 2.56 | 12 | `core_resets[13]` 2.96 ns, (41, 20) to (41, 81) |
| clk_mem | `ethernet.bridge.word_address` | a register of the mem port's read decode | 8.30 | 2.20 | 10 | 0.85 ns |
| sclk_l | `link.u_framer_x.fifo_reset_rep` | `link.u_framer_x.pending_cause` | 7.90 | 1.58 | 5 | `link.x_write_reset` 4.29 ns, (54, 19) to (18, 77) |
| sclk_r | `link.u_framer_y.fifo_reset_rep` | `link.u_framer_y.pending_cause` | 7.03 | 1.58 | 5 | `link.y_write_reset` 3.90 ns, (54, 17) to (48, 92) |

The path into the copies of the clock enable is gone from the core clock. Its worst path now ends at the merger's new registered head term and begins at the Y FIFO read side's reset copy, again placed beside the synchronizer, 61 rows from the FIFO logic that takes it (the read count contains the read side's reset). The FIFO writer's reset copy of each framer was placed beside the link synchronizers too, and its route back into the framer through the FIFO's `write_ready` is now the worst path of both link clocks.

The routed crossing check of run 2 fails: the core reset request from the mem domain reaches the core synchronizer's flops, its copies among them, in 8.02 to 8.14 ns against the 8.00 ns bound (8 problems, 102 crossings). The bound is that of a data crossing, and it is the synchronizer's own placement (41, 20), not the copies, that makes the route long, since `cdc_chain` itself takes 8.11 ns.

## Not checked here

Only seed 1 was run. Placing each reset copy at its loads needs a placement constraint or a pre-place step that nextpnr's strict legaliser accepts, which was not tried.
