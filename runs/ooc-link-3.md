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

## Local copies of the link resets

A routed run of the whole design (commit 5b73895, `--placer static --router router1`, seed 1) gave sclk_l 122.0 MHz and sclk_r 132.1 MHz against 125 MHz. Both worst paths started at the side's reset flop (`link.rst_link_l`, `link.rst_link_r`), which is placed near the device centre, and crossed the device (4.3 ns of routing on the left, 3.7 ns on the right) into the framer's block state (`at_end`, `next_active`, `open`) and on to the reset input of `pending_cause`. The framer used the reset as a logic input, and the FIFO writer gated its ready flag with it.

Each framer now registers its reset together with the training's words, start flag and cause, and hands the registered reset to its FIFO writer. The side's reset flop drives one flop and nothing else, and every use of the reset in logic comes from the framer's own copy. Because the reset and the inputs move together, the framer behaves as before, one link cycle later: a start in the first cycle after the reset is still taken and a block cut by the reset still ends with cause 9 or 10. The pairs-to-FIFO latency grows by one link cycle, which the specification now states. The training controller, the only other link-domain logic, uses no reset.

Out of context the reset is an input port, which nextpnr does not time, so the run below cannot show the reset path itself. It shows that the change costs no Fmax elsewhere. The same three training-controller paths limit both link clocks before and after, and the framer has no path on the list. The "before" run is commit 9ccee14 again and gives the figures of this round exactly.

| Seed | link_l before | link_l after | link_r before | link_r after | core before | core after |
|---|---|---|---|---|---|---|
| 1 | 163.32 | 164.45 | 160.28 | 157.80 | 142.78 | 141.72 |
| 2 | 149.23 | 157.65 | 166.47 | 167.95 | 132.43 | 125.87 |
| 3 | 161.45 | 156.94 | 152.95 | 153.35 | 141.74 | 140.15 |
| target | 166.7 | 166.7 | 166.7 | 166.7 | 120.0 | 120.0 |

```
after, sclk_l seed 2  reference > ... > cause_q                6.34 ns
after, sclk_r seed 3  in_window > ... > probe_state            6.52 ns
after, sclk_l seed 3  probe_width_q > ... > follow             6.37 ns
```

The receiver went from 6,166 to 6,110 LUT4 and from 5,449 to 5,531 flip-flops (673 CCU2C and 6 DP16KD both times), the 82 flip-flops being the two input registers.

`make link-unit` (21 of 21), `make link-selftest` and `make tb-run` (68 passed, `statistics_back_to_back` the one listed miss) pass with the change, among them `reset_link_l`, `reset_link_r`, `reset_link_l_gap`, `reset_link_r_gap` and `review_link_r_reset_across_blocks`.

The simpler fix, a registered reset in front of an unchanged framer, was built as a trial copy to see which check holds the start rule. It drops a start in the first cycle after the reset, and the link bench's `reset_edge_l` and `reset_edge_r` scenarios fail on it ("block 1002 void with cause 12, expected valid"), while the five top-level reset cases above all pass on it. Those cases therefore do not reach that cycle, and the link bench is the only check of the rule.

The routed run of the whole design was not repeated, so the gain on the two link clocks at full size is still to be shown by the next `make pnr-full`.
