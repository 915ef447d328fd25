# Out-of-context timing of the statistics

The statistics units were placed and routed alone with `make stats-ooc`, which runs `flow/ooc.sh stats-UNIT UNIT 120 3` for each unit, and the capture ring once more at 166.7 MHz for its mem side: Yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120` on seeds 1 to 3 side by side. The target is the 90 MHz core clock plus a third, and for the capture ring's drain side the 125 MHz mem clock plus a third. The units are one histogram plane (`histogram_plane`), both planes with their allocator, merge, sweep and swap control (`histograms`), both error-vector planes with their commit engine (`error_vectors`) and the capture ring (`capture_ring`, core clock and mem clock). The register decoder in `statistics` was not run alone.

## Result

Every unit meets 120 MHz on all three seeds at commit 9d30c23, and the capture ring's mem side meets 166.7 MHz at fe3faaf. Figures are nextpnr's routed Fmax in MHz, seeds 1, 2 and 3.

| Commit | Change | histogram_plane | histograms | error_vectors | capture_ring clk | capture_ring clk_mem |
|---|---|---|---|---|---|---|
| 49d57df | first build | 96.97, 95.65, 94.40 | 86.44, 86.95, 91.02 | 59.56, 63.54, 63.40 | 94.16, 95.50, 99.65 | 104.66, 107.53, 112.26 |
| 0983b64 | merge in two stages, RAMs without read-first emulation, capture write and drain-read stages, error-vector lane values registered | 104.91, 108.74, 114.88 | 93.79, 88.06, 88.13 | 89.07, 90.46, 89.73 | 99.55, 91.25, 93.67 | 138.08, 133.24, 145.52 |
| c3e5df7 | histogram word written a cycle after it is formed, three forwarded; error-vector read and add in two cycles; capture lane count at its input | 129.84, 141.20, 139.55 | 117.33, 111.98, 105.73 | 110.79, 108.13, 109.05 | 113.49, 108.85, 109.46 | 142.84, 141.16, 136.52 |
| 2d20dc4 | allocation from registered ready sets; five-cycle commit steps; low-bit compares of the post-trigger count | (unchanged) | 121.40, 120.26, 112.33 | 129.27, 116.04, 123.49 | 100.21, 109.17, 111.56 | 145.41, 144.03, 142.33 |
| 53f053c | forwarding hits a stage early; kept error-vector copy in block RAM; capture gearbox behind a register stage | 138.12, 148.54, 139.47 | 120.11, 120.74, 119.02 | 105.60, 122.53, 113.56 | 128.63, 124.07, 128.52 | 140.83, 135.83, 145.07 |
| 9d30c23 | merge adds two lanes, then the third with the copy; kept entry's valid bit applied to the chosen value | 154.77, 157.18, 159.18 | 123.00, 120.50, 132.24 | 137.23, 130.70, 138.70 | (unchanged) | (unchanged) |
| fe3faaf | every drain RAM word registered before the final pick (run at 166.7 MHz) | (unchanged) | (unchanged) | (unchanged) | 135.59, 136.59, 133.51 | 182.62, 179.37, 175.10 |
| target | | 120 | 120 | 120 | 120 | 120, then 166.7 |

The first build closed its read-modify-write loops, its merge adder and its commit arithmetic in single cycles that also crossed RAM or distributed-RAM outputs, and routing took 70 to 80% of every worst path. Yosys also emulated read-first behaviour for every block RAM, which put a register and a bypass multiplexer on each write port:

```
Adding SRST signal on $auto$mem.cc:1646:emulate_read_first$1807 ($dff) from module histogram_plane (D = \merged_word [11:8], ...
```

Each RAM is now declared `no_rw_check`. The histogram forwards its own three writes in flight, so a read that meets a write of the same bin may return anything, and no other user reads an address in the cycle it is written. The remaining fixes split each loop at a register and add forwarding where a value is read back: the histogram word is written a cycle after it is formed and the hit flags are found a stage earlier, the error-vector lanes read in one cycle and add in the next with the write forwarded, and the commit steps grew from four to six cycles. The last paths of the error-vector unit ran from the commit's point through the kept entries' valid bits into 714 flip-flops; the valid bit is now registered once per lane and applied to the chosen value. A read-modify-write of the working copy in one cycle again, now that the commit no longer reads it, was tried on top of 9d30c23 and not kept: it saved 1,006 flip-flops but no logic cells (5,116 TRELLIS_COMB against 5,085) and seed 2 fell to 112.30 MHz.

At 9d30c23 the worst paths are these. In `histograms`, the context lookup of a verdict's block tag through the verdict decision into the waiting merge's registers (1.8 to 2.0 ns of logic, 5.7 to 6.5 ns of routing). In `histogram_plane`, a lane bank's RAM output (4.4 ns clock-to-out) through the set multiplexer into the read register. In `error_vectors`, the summed step value through the low-half add into the result and overflow registers (2.5 ns of logic, 4.7 to 5.1 ns of routing). In `capture_ring` on the core clock, the post-trigger count through the accepted-symbol decision into the count of written symbols (2.6 ns of logic, 5.1 to 5.4 ns of routing).

The mem side of the capture ring first read the drain through two four-way stages straight from the RAM outputs, whose clock-to-out is 4.3 ns without the output register, and reached 135.8 to 145.1 MHz. Synthesis does not absorb a second register into the RAM (`REGMODE_B` stays `NOREG`), so every RAM word is now registered in the fabric (576 flip-flops) before the final pick, with the same three-cycle latency, and the mem side reaches 175.1 to 182.6 MHz. `flow/ooc.sh` takes one target for all clocks, so that run's core-clock figures are judged against 120 MHz.

## Size

From seed 1 of the last run of each unit (nextpnr's placed counts; LUT4 and carry cells from Yosys):

| Unit | LUT4 | CCU2C | TRELLIS_COMB | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| histogram_plane (one polarization) | 994 | 72 | 1,184 | 593 | 0 | 40 | 0 |
| histograms (both, with control) | 2,342 | 186 | 2,864 | 1,422 | 8 | 80 | 0 |
| error_vectors (both) | 2,763 | 510 | 5,085 | 4,160 | 188 | 26 | 12 |
| capture_ring | 1,367 | 155 | 1,747 | 1,616 | 0 | 32 | 0 |
| first build (49d57df), all three | 6,992 | 1,094 | not recorded | 3,976 | 376 | 114 | 12 |

Against the estimates of the requirements:

| Unit | Estimate per unit | Built per unit (TRELLIS_COMB) | RAMs estimated, built | Multipliers estimated, built |
|---|---|---|---|---|
| Constellation histogram | 1,300 LUTs | 1,184 per plane, 1,432 with half the control | 24 to 32, 40 | 0, 0 |
| Error-vector statistics | 1,200 LUTs | about 2,540 per polarization (including 94 distributed-RAM cells of 16 x 4) | 2, 13 | 12, 6 |
| Capture ring and trigger | 1,500 LUTs | 1,747 | 32, 32 | 0, 0 |

The histogram plane is within its estimate with eight RAMs more, because each bank is five RAMs of 4,096 x 4 instead of four of 1,024 x 18, which saves the read multiplexers (2,422 LUT4 for both histograms from 4,740 at ffc108e). The error-vector unit is twice its estimate. Every symbol of every lane updates a 119-bit entry by read-modify-write, and a block's sums must wait for its verdict while the next block accumulates. The kept copy in block RAM (12 RAMs per polarization) replaced a second distributed-RAM set and its set multiplexers and took the unit from 7,421 TRELLIS_COMB (seed 1 at c3e5df7) to 5,081 (53f053c).

## Not checked

The paths between the statistics and the chain taps, the register bus and the drain engine, and the crossings' routed delays, which only the full design's place and route shows.
