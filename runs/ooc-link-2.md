# Out-of-context timing and area of link_rx, second round

The training controllers held the per-pair sweep trackers, and every clock of the receiver missed its out-of-context target by a wide margin (`runs/ooc-link.md`). This round replaced the trackers with an eye memory and a serial scan, and cut the long paths of the training, framer and merger with registered stages. The figures below come from `make ooc-link` (Yosys 0.69 `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static` on seeds 1 to 3 side by side, link_l and link_r at 166.7 MHz, core at 120 MHz) and from `make link-area` (the same synthesis with the hierarchy kept). Both use the IO stand-in (`IO_CELLS=0`), so paths out of the IOLOGIC are not in them. The "before" run is the receiver of commit 6cfae53 with this round's `ooc-link` settings.

## Area

Logic cells count one per LUT4 and two per carry cell, as nextpnr packs them.

| Module | Logic before | Logic after | FF before | FF after | DP16KD before | DP16KD after |
|---|---|---|---|---|---|---|
| link_train, left (9 pairs) | 2,163 | 1,579 | 1,115 | 945 | 0 | 0 |
| link_eye, left | | 298 | | 314 | | 1 |
| link_train, right (8 pairs) | 1,962 | 1,439 | 1,006 | 866 | 0 | 0 |
| link_eye, right | | 296 | | 305 | | 1 |
| link_framer, X | 525 | 555 | 275 | 296 | 0 | 0 |
| link_framer, Y | 386 | 375 | 177 | 178 | 0 | 0 |
| link_fifo, each of four | 236 | 299 | 217 | 231 | 1 | 1 |
| link_fifo_pair, each of two | 98 | 109 | 7 | 10 | 0 | 0 |
| link_merge | 410 | 393 | 309 | 344 | 0 | 0 |
| link_rx total | 7,550 | 7,314 | 5,008 | 5,436 | 4 | 6 |

nextpnr packs the whole receiver into 7,646 TRELLIS_COMB (8,208 before), 5,293 TRELLIS_FF and 6 DP16KD.

Training and eye memory together went from 2,163 to 1,877 logic cells on the left and from 1,962 to 1,735 on the right. Removing the trackers alone saves about 570 cells per side (found by synthesizing the old controller without them), so the scan's three run trackers, its address and result registers and the writes of the results cost about 290. The rest came from smaller per-pair state (word rotations instead of words, one probe-pass flag instead of nine, one-hot reference and probe selects). The fabric FIFOs grew by about 60 cells each, because every half now shows the word behind its pending pop and keeps each queued word's tag decoded, and the flip-flop count rose with the new pipeline registers. The receiver is still about two and a half times its estimate of 2,800 LUTs, and it takes 6 block RAMs against 4.

## Timing

| Seed | link_l before | link_l after | link_r before | link_r after | core before | core after |
|---|---|---|---|---|---|---|
| 1 | 110.79 | 157.95 | 114.55 | 156.54 | 99.70 | 135.15 |
| 2 | 113.70 | 154.70 | 111.46 | 164.91 | 95.70 | 135.45 |
| 3 | 114.26 | 164.39 | 117.11 | 162.97 | 97.01 | 136.56 |
| target | 166.7 | 166.7 | 166.7 | 166.7 | 120.0 | 120.0 |

Figures are nextpnr's routed Fmax in MHz. The core clock meets its target on every seed. link_l and link_r miss it on every seed, by 1.1 to 7.2% (0.06 to 0.46 ns over the 6.0 ns period). Every clock meets its real frequency on every seed with at least 23% to spare.

Before, the link paths ran from a pair's steady count through the reference's priority encoder into the follow, load and sweep registers, 12 LUTs deep. The core path ran from a FIFO head through the merger's decision into the other side's FIFO queue, 10 LUTs and 7.9 ns of routing. We took them apart in this order:

* The reference is picked one cycle after its 16th steady cycle, from a registered one-hot choice. All per-pair flags (training, steady, own word, start of block) are formed from the input word a cycle ahead, beside the register that holds it, and the reference and the probed pair are selected with one-hot masks.
* Position, goal and next-tap comparisons are registered. A step is held for a cycle after a step or a new goal, so they are always current. The next-tap comparisons are two cycles old, which the four-cycle slot and a third blocked cycle after a sweep's load allow.
* The framer keeps the landmarks of the block position (header, index, check word, nominal end) as flags and checks the header CRC a nibble at a time.
* The merger's pops are registered in the FIFO pair and reach the RAM queues a cycle later, so the decision never drives a queue. Each half shows the word behind its pending pop. The merger registers the flags and codes of a void and encodes the cause two cycles later.
* Each FIFO half decodes a word's tag into one bit per kind when the word joins its queue, so the merger tests single bits. This last step took the core clock from 108.65 to 136.56 MHz on seed 3.

The remaining critical paths, seeds 1 and 3:

```
sclk_l   u_framer_x.count > active > next_pending_cause > at_end > index_due > queue        (6.33 ns, seed 1)
sclk_l   u_train_l.slip > aligned > sob > any_sob                                         (6.46 ns, seed 2)
sclk_r   u_framer_y.count > late > data_push > at_end > queue                              (6.39 ns, seed 1)
clk_core u_fifo_x.queue_count > kind > pending > emit_full > chain_open                    (7.40 ns, seed 1)
```

On link_l and link_r the framer's queue decision is now the main limit: from the queue count and the block state to the four queue words, four or five LUTs and about 4.5 ns of routing. A ring buffer in place of the shifting queue was tried and lost 35 to 45 MHz on link_r, because the write position then depends on the first push, so it was dropped. The other link path is the start-of-block flag of any pair, from the bit-slip select through the compare and a nine-input OR. Before the tag decode the core clock moved by up to 20 MHz from seed to seed with no change in the core logic, so the core figures carry that spread too. Three quarters of every remaining path is routing.

## What was not done

The link_l and link_r targets are missed on every seed. Closing them needs the framer's queue decision split over two cycles, which changes when words reach the FIFO, and the any-pair start-of-block flag taken a cycle later, which moves the start-of-block window by a cycle. Neither was tried. No routed run of the whole device was made in this round, so the IOLOGIC-to-fabric paths are still unchecked.
