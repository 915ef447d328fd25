# Out-of-context timing of link_rx, third round

After the second round (`runs/ooc-link-2.md`) link_l and link_r still missed 166.7 MHz, on two paths: the framer's queue decision and the flag that any pair shows the start-of-block word. This round took both apart. The figures come from `make -j3 ooc-link` with the settings of the second round (Yosys 0.69 `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`, seeds 1 to 3 side by side, the IO stand-in `IO_CELLS=0`). The "before" run is the receiver of commit 1c13d28, which already holds this round's training fix for a reference on a bit edge.

## Cause and fix

The framer decided up to two words a cycle against the room of its four-word output queue and wrote them into the queue in the same cycle, so one path ran from the queue count through the block state to every queue word. It now decides the words in one cycle and registers them; in the next they join the queue, or go straight to the FIFO when the queue is empty, so the pairs-to-FIFO latency is unchanged. The first version kept an exact count of the words in flight, but the count then ran from the decision back into itself (8 LUTs). The room flags now come from the queue count of the cycle before and allow for the two words that can be in flight, and the next queue is formed with and without a pop and picked by the pop last. Two rules let the decision drop terms: a void mark is never pending while a block is active (the link bench checks this in every cycle), so slot a is always free for an active block.

The any-pair start flag ran from the bit-slip select through the compare and a nine-input OR. Each pair's compare is now made a cycle ahead from the same bits and registered, and only the OR is left before the flag. A slip that the word-boundary check changes reaches the flag a cycle late, which can only touch the start after that change, and that start is voided for the change anyway.

Once the framer was off the list, the centring step came next, from the pairs' above-centre flags through a nine-input OR into the shared position. The step now goes by whether any followed pair was above its centre in the cycle before; after the last pair stops, one more step may come that moves no pair.

The same run of the top-level cases showed the reference keeping the rotation of the word after its 16th steady cycle (the listed miss `review_reference_word_after_steady_run`): the registered pick of the second round had added a cycle that the kept word did not follow. The kept word now comes three cycles behind the input, and that case passes.

## Result

| Seed | link_l before | link_l after | link_r before | link_r after | core before | core after |
|---|---|---|---|---|---|---|
| 1 | 160.33 | 163.32 | 153.30 | 160.28 | 138.54 | 142.78 |
| 2 | 150.88 | 149.23 | 158.25 | 166.47 | 148.10 | 132.43 |
| 3 | 147.30 | 161.45 | 167.39 | 152.95 | 132.03 | 141.74 |
| target | 166.7 | 166.7 | 166.7 | 166.7 | 120.0 | 120.0 |

Figures are nextpnr's routed Fmax in MHz. Both link clocks still miss the target on every seed after the change, by 2.0 to 10.5% on link_l and 0.1 to 8.2% on link_r, and before it link_r met it on seed 3 only. The seed spread (up to 30 MHz on one clock between seeds of one netlist) is larger than any single step of this round, so the steps were judged by the paths they removed as well as by Fmax. The same receiver with only the training changes and the old framer gave link_l 142.55, 153.02 and 145.48 MHz with the framer's queue decision critical on all three seeds, against 163.32, 149.23 and 161.45 with the split framer.

The receiver grew from 5,665 to 6,166 LUT4 and from 5,307 to 5,449 flip-flops (673 CCU2C and 6 DP16KD both times). The registered words and the queue line with and without a pop cost about 450 LUT4 and 140 flip-flops in the two framers.

The remaining paths are all in the training controller, seven or eight LUTs with three quarters routing:

```
sclk_l seed 1  run2 > in_window > search and probe conditions > probe_state     6.12 ns, 1.94 logic
sclk_r seed 2  probe_width_q > probe_mask > probe limits > goal_new > follow    6.01 ns
sclk_l seed 2  sob > any_sob > window > start_q > cause_q                        6.70 ns
sclk_r seed 3  run2 > in_window > goal_new > probe_state                         6.54 ns
```

They run from the gap and run flags through the mode-dependent step, search and probe conditions into the shared goal, follow and probe state, and from a pair's start flag through the window's all-found AND into the start's cause. Closing them needs the mode decoded into one-hot flags registered with the mode, the probe decisions taken a cycle ahead of the state they set, and the all-found test formed from the flags a cycle ahead, like the any-pair flag. None of this was tried.

## Checks

`make link-unit` (21 of 21), `make link-selftest` and `make tb-run` (65 passed, `statistics_back_to_back` the one listed miss) pass on the final receiver. Every link bench scenario on seed 1, and `initial` and `gaps` on seeds 1 to 7, give the same records at the same picoseconds and the same training-mode changes at the same link cycles as commit 1c13d28, so no cycle count in the specification moved. A bounded model check of the old framer against the split one (first exact-count version, every input free, from a link reset) ran without a difference to 11 cycles and was stopped there, so it does not cover the final framer or a whole block. No routed run of the whole device was made, so the IOLOGIC-to-fabric paths are still unchecked.
