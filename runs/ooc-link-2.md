# Out-of-context timing and area of link_rx, second round

The training controllers held the per-pair sweep trackers, and every clock of the receiver missed its out-of-context target by a wide margin (`runs/ooc-link.md`). This round replaced the trackers with an eye memory and a serial scan, and cut the long paths of the training, framer and merger with registered stages. The figures below come from `make ooc-link` (Yosys 0.69 `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` on seeds 1 to 3 side by side, link_l and link_r at 166.7 MHz, core at 120 MHz) and from `make link-area` (the same synthesis with the hierarchy kept). Both use the IO stand-in (`IO_CELLS=0`), so paths out of the IOLOGIC are not in them. The "before" run is the receiver of commit 6cfae53 with this round's `ooc-link` settings.

## Area

Logic cells count one per LUT4 and two per carry cell, as nextpnr packs them.

| Module | Logic before | Logic after | FF before | FF after | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|
| link_train, left (9 pairs) | 2,163 | 1,584 | 1,115 | 945 | 0 | 0 |
| link_eye, left | | 297 | | 314 | | 1 |
| link_train, right (8 pairs) | 1,962 | 1,439 | 1,006 | 866 | 0 | 0 |
| link_eye, right | | 293 | | 305 | | 1 |
| link_framer, X | 525 | 555 | 275 | 296 | 0 | 0 |
| link_framer, Y | 386 | 375 | 177 | 178 | 0 | 0 |
| link_fifo, each of four | 236 | 274 | 217 | 216 | 1 | 1 |
| link_fifo_pair, each of two | 98 | 99 | 7 | 10 | 0 | 0 |
| link_merge | 410 | 414 | 309 | 344 | 0 | 0 |
| link_rx total | 7,550 | 7,218 | 5,008 | 5,376 | 4 | 6 |

nextpnr packs the whole receiver into 7,627 TRELLIS_COMB (8,208 before), 5,287 TRELLIS_FF and 6 DP16KD.

Training and eye memory together went from 2,163 to 1,881 logic cells on the left and from 1,962 to 1,732 on the right. Removing the trackers alone saves about 570 cells per side (found by synthesizing the old controller without them), so the scan's three run trackers, its address and result registers and the writes of the results cost about 290. The rest came from smaller per-pair state (word rotations instead of words, one probe-pass flag instead of nine, one-hot reference and probe selects). The fabric FIFOs grew by about 40 cells each, because every half now shows the word behind its pending pop, and the flip-flop count rose with the new pipeline registers. The receiver is still about two and a half times its estimate of 2,800 LUTs, and it takes 6 block RAMs against 4.

## Timing

| Seed | link_l before | link_l after | link_r before | link_r after | core before | core after |
|---|---|---|---|---|---|---|
| 1 | 110.79 | 147.28 | 114.55 | 159.21 | 99.70 | 128.55 |
| 2 | 113.70 | 147.38 | 111.46 | 167.87 | 95.70 | 124.30 |
| 3 | 114.26 | 140.67 | 117.11 | 163.88 | 97.01 | 108.65 |
| target | 166.7 | 166.7 | 166.7 | 166.7 | 120.0 | 120.0 |

Figures are nextpnr's routed Fmax in MHz. The core clock meets its target on seeds 1 and 2, link_r on seed 2, and link_l on none. Every clock meets its real frequency on every seed.

Before, the link paths ran from a pair's steady count through the reference's priority encoder into the follow, load and sweep registers, 12 LUTs deep. The core path ran from a FIFO head through the merger's decision into the other side's FIFO queue, 10 LUTs and 7.9 ns of routing. We took them apart in this order:

* The reference is picked one cycle after its 16th steady cycle, from a registered one-hot choice. All per-pair flags (training, steady, own word, start of block) are formed from the input word a cycle ahead, beside the register that holds it, and the reference and the probed pair are selected with one-hot masks.
* Position, goal and next-tap comparisons are registered. A step is held for a cycle after a step or a new goal, so they are always current. The next-tap comparisons are two cycles old, which the four-cycle slot and a third blocked cycle after a sweep's load allow.
* The framer keeps the landmarks of the block position (header, index, check word, nominal end) as flags and checks the header CRC a nibble at a time.
* The merger's pops are registered in the FIFO pair and reach the RAM queues a cycle later, so the decision never drives a queue. Each half shows the word behind its pending pop. The merger registers the flags and codes of a void and encodes the cause two cycles later.

The remaining critical paths, seeds 1 and 3:

```
sclk_l  u_framer_x.count > header_ok > framed_training > next_pending_cause > at_end > next_open > queue   (6.79 ns seed 1, 7.11 ns seed 3)
sclk_r  u_framer_y.count > late > at_end > data_training > queue                                          (6.28 ns seed 1)
clk_core u_fifo_y.pending > read_parity > y_words > x_mark > mismatch > index_valid                        (9.20 ns seed 3, 7.37 of it routing)
```

On link_l and link_r the framer's queue decision is now the limit: from the queue count and the block state to the four queue words, five LUTs and about 4.5 ns of routing. A ring buffer in place of the shifting queue was tried and lost 35 to 45 MHz on link_r, because the write position then depends on the first push, so it was dropped. The core path is the merger's void decision behind the FIFO window, and it moves by up to 20 MHz from seed to seed with no change in the core logic (the previous commit of this round gave 130.50, 124.46 and 126.06 MHz). Three quarters of every remaining path is routing.

## What was not done

The link_l and link_r targets are missed on every seed but one. Closing them needs the framer's queue decision split over two cycles, which changes when words reach the FIFO, and the training's descent step made independent of the nine-pair OR of the pairs still above their centre. Neither was tried. No routed run of the whole device was made in this round, so the IOLOGIC-to-fabric paths are still unchecked.
