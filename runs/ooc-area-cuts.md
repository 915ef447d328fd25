# Area cuts in the test-phase metrics and the error vectors

The test-phase metrics (one lane's 16 rotations and L1 distances, six instances in the design) and the two error-vector planes were the largest blocks after the link. Both were cut without changing any result. Each step was synthesized with the hierarchy kept (Yosys 0.69, `read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`) and packed by nextpnr-ecp5 0.11 from the flattened synthesis of `flow/ooc.sh` (`--out-of-context --pack-only`). Timing is `flow/ooc.sh UNIT TOP 120 3`, seeds 1 to 3 side by side, for the last step of each unit. The before figures come from the same commands on the two files as of commit 5e184fa.

## Where the area went

Every separate carry chain costs about four logic cells after packing on top of its CCU2C cells: one lane's metrics had 1,900 LUTs before packing and 2,366 logic cells after, with 116 chains. Sixteen 9-bit adders packed into 226 cells alone and into 178 cells when pairs of them shared a chain. In the metrics, the chains were the product graph (19 adders for each of yI and yQ), 30 rotated sums, 32 magnitude adders and 16 distance adders. In the error vectors, each lane added its 119-bit entry in five chains and read it through a 119-bit three-way multiplexer (forwarded write, stored entry or zero).

## Changes

Test-phase metrics (commits 76eea8d, 9d5e4b4, fb16afc):

- A product graph of 16 adders instead of 19: 5, 7 and 255 first, then 251, 245, 121, 113, 81, 71, 49, 37 and 25, and 237, 213 and 181 as 245 less 8, 32 and 64, and 99 as 113 less 14.
- The I magnitude's adder is folded into the distance add. The I operand and carry are lined up with the Q magnitude (in 16-QAM both are shifted up with the I carry below them, in QPSK the I carry is the carry-in), and saturation clears the operand and carry and sets bit 6.
- The I and Q products of a coefficient share one chain, five phases' rotated sums share one, and eight phases' Q magnitudes and distances share one each: 28 chains instead of 116 (35 with three sums and four magnitudes a chain at 9d5e4b4). The guard bits between the fields are `ce` (for a subtraction's carry-in) and `!ce` (to kill the carry), because Yosys splits a chain at a constant guard. The fields are only registered while `ce` is high.

Error vectors (commits 1c25834, 6f725ff):

- No forwarding multiplexer. The read of the stored entry is registered with a synchronous reset for an empty entry. When two consecutive symbols of a lane hit the same point, the read of the second misses the first one's write, so the first one's increment (kept in a register that is reset otherwise) is added once more with the second one. Both increments are summed a stage earlier in 9 and 15 bits.
- Each lane's count and error sums share one chain, its squares another and the paired increments a third (3 chains instead of 9), with `!ce` guard bits.
- The slicer's regions and the error's top three bits in gates instead of 36 small carry chains (21 logic cells of the step).

## Result

| Unit | Step | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB packed | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| test_phase_metrics, one lane | before (5e184fa) | 512 | 694 | 0 | 2,366 | 2,001 | 0 | 0 |
| | product graph, I adder folded (76eea8d) | 542 | 628 | 0 | 2,176 | 1,880 | 0 | 0 |
| | shared chains (9d5e4b4) | 543 | 642 | 0 | 1,969 | 1,879 | 0 | 0 |
| | longer shared chains (fb16afc) | 543 | 643 | 0 | 1,943 | 1,879 | 0 | 0 |
| error_vectors, both planes | before (5e184fa) | 2,759 | 510 | 188 | 5,091 | 4,160 | 26 | 12 |
| | no forwarding multiplexer (1c25834) | 2,035 | 666 | 188 | 4,762 | 4,436 | 26 | 12 |
| | shared chains, slicer in gates (6f725ff) | 2,032 | 660 | 188 | 4,605 | 4,436 | 26 | 12 |

With the hierarchy kept, LUT4 + 2 CCU2C + 4 DPR16X4 goes from 1,900 to 1,829 for a lane's metrics and from 4,531 to 4,104 for the error vectors. The packed figure falls further for the metrics because the chain ends only appear in packing. The six metric lanes give back 6 x 423 = 2,538 logic cells and the error vectors 486, 3,024 of the device's 83,640 (3.6%). The error vectors gain 276 flip-flops (the repeated increment and the summed step of every lane).

The parents were packed the same way from clean exports of 5e184fa and 629b604. Both chains (`analyzer_core`, six metric lanes) fall from 38,999 to 36,415 logic cells (30,882 to 30,146 flip-flops, 29 block RAMs and 92 multipliers in both), and the statistics (`statistics`) from 9,845 to 9,377 (7,304 to 7,592 flip-flops, 138 block RAMs and 12 multipliers in both).

Fmax in MHz at 120 MHz, seeds 1, 2 and 3:

| Unit | Before (5e184fa) | After |
|---|---|---|
| test_phase_metrics | 306.37, 302.11, 298.95 | 216.73, 224.27, 214.09 (9d5e4b4), 191.06, 195.66, 198.77 (fb16afc) |
| error_vectors | 141.56, 144.13, 143.99 | 144.09, 144.76, 148.72 (6f725ff) |

The metrics' worst path is now a distance chain, 5.23 ns on seed 1 at fb16afc (2.90 ns logic, 2.33 ns routing), where it was under 3.3 ns. Longer chains would save a few more cells and cost more of that margin. The error vectors' worst path is unchanged, the commit's summed value through the high-half add and the saturation into `result` (6.94 ns, 2.41 ns logic).

```
test_phase_metrics, seed 1:  TRELLIS_FF: 1879/83640   TRELLIS_COMB: 1943/83640
error_vectors, seed 1:       TRELLIS_FF: 4436/83640   TRELLIS_COMB: 4605/83640   DP16KD: 26/208   MULT18X18D: 12/156
```

## Checks

- `make chain-metrics` (new) runs one lane's metrics for every 9-bit input pair (262,144), 16 phases and both modes, 8,388,608 distances, with `ce` low on about one cycle in eight, against the specification's formula. It fails with one expected distance changed (part of the target) and with a wrong guard bit in the sums (4,552 distances).
- `make chain-identity` checks the magnitude parts for every 18-bit sum and the new last add for all 20,866 pairs of parts. A Q operand without the I carry in 16-QAM gives 2,080 mismatches, and a saturated part with its carry set 386.
- `make chain-unit chain-unit-selftest chain-no-dsp` pass (18 of 18 scenarios, 543 LUT4 and no multiplier blocks).
- `make stats-unit stats-unit-selftest` pass, 8 scenarios. With the repeated increment disabled the bench fails in the blocks, stalls and vector_saturation scenarios. The new slicer gates equal the old compares for all 512 inputs in both modes (a script, not committed).
- `make tb-run` after 1c25834: 49 passed, `statistics_back_to_back` a listed miss, and `review_matched_pairs_edge_at_tap0` failed. That case is the link training's, which was changed in the same hour, and it produces no block. After 9d5e4b4 and 6f725ff: 59 passed and the same listed miss, 0 failed (60 cases in 481 s). After fb16afc: 64 passed, 2 listed misses (the same one and a link training case added meanwhile), 0 failed (66 cases).

## Not done

The whole design was not placed and routed with these changes. The error vectors' commit path (the five-way value choice for three lanes, about 500 LUT4 by a count of its inputs, not measured) and the distributed RAM of the working copies (188 cells of 16 x 4, about 1,300 logic cells) were not changed. Moving the working copies into block RAM would save most of the latter but takes 24 more block RAMs, and the statistics and chains alone already use 167 of the 208.

## Working copies and the lag-64 delay in block RAM

The whole design packed into 60,027 of 83,640 logic cells at commit 5b73895. A distributed-RAM cell of 16 x 4 costs four logic cells after packing, so the two largest LUT RAMs were moved into block RAM: the error vectors' working copies (188 cells of 16 x 4 for both planes) and the frequency estimator's lag-64 delay (28 cells a polarization). The measurements use the same commands as above: `synth_ecp5 -nowidelut -noflatten` with the hierarchy kept for LUT4, CCU2C and DPR16X4, a pack of the flattened synthesis for the packed figure, and `flow/ooc.sh UNIT TOP 120 3` for timing.

### Error vectors (commit 4afab24)

A block RAM's read is registered and its clock-to-out is about 4.3 ns. A first try read the working copy in the cycle before the add, with the entry of the symbol just before taken from its registered result when both hit the same point. It packed into 3,920 logic cells but reached only 87.3, 81.0 and 79.2 MHz, because the RAM output fed the 63-bit count and error-sum chain directly:

```
clk-to-q  4.26  4.26 Source planes[0].lanes[1].work.0.1.DOB6
routing   1.31  6.57 Net planes[0].lanes[1].$28.sums_CCU2C_S1_25_B0
```

The RAM is now read a cycle earlier (from stage 2, beside the squares) and its word registered once more before the add. That read misses the writes of the two symbols before it. The entry written by the symbol just before is taken from `write_entry`, which already held every result for the kept copy, and the one written by the symbol before that from a new register, `older_entry`. A read that meets a write of the same entry in one cycle is undefined in the RAM (`no_rw_check`), and exactly in that case the read is not used. The three sources are registers that are reset when they are not chosen, so the entry is their OR and the repeated increment of the old design is gone. The OR costs a LUT a bit (714 LUT4 for the six lanes) and `older_entry` 714 flip-flops, 420 more in all once the repeated increment's registers are gone, so the saving is about half of the 1,300 cells the distributed RAM took.

### Error vectors with two block RAMs a lane (commit 3728040)

A pack of the whole design at commit ece178c (a clean export, `make pack`) came to 210 of the 208 block RAMs and 60,924 logic cells (72.8%). Without the 28 block RAMs above the design held 182, so four a lane for the working copies did not fit. The low 72 bits of each entry now fill two block RAMs and the other 47 bits stay in distributed RAM (12 cells of 16 x 4 a lane), read and written beside them with the same timing, so the forwarding is unchanged. That gives 12 block RAMs back and keeps 236 of the 657 cells. A pack of a clean export of commit 3728040 uses 198 of the 208 block RAMs and 61,344 logic cells (73.3%), with the other units' changes since ece178c.

### Frequency estimator (commit 25e6b51)

The lag-64 operand pair is the one 32 cycles back. The 32-word LUT RAM was written and read at one address. The block RAM has 64 words, is read 31 entries behind the write (address plus 33) and registered once more, so both ports never meet at one address, the delay stays 32 cycles and the RAM's clock-to-out ends at a flip-flop. The lag-64 terms only count from a block's 64th symbol, as before.

### Result

| Unit | Step | LUT4 | CCU2C | DPR16X4 | TRELLIS_COMB packed | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| error_vectors, both planes | before (5b73895) | 2,032 | 660 | 188 | 4,605 | 4,436 | 26 | 12 |
| | working copies in block RAM (4afab24) | 2,786 | 510 | 8 | 3,948 | 4,856 | 50 | 12 |
| | two block RAMs a lane, 47 bits in LUT RAM | 2,793 | 510 | 80 | 4,369 | 5,138 | 38 | 12 |
| frequency_estimator, one polarization | before (5b73895) | 315 | 550 | 28 | 1,828 | 2,993 | 2 | 28 |
| | lag-64 delay in block RAM (25e6b51) | 258 | 550 | 0 | 1,603 | 2,994 | 4 | 28 |

With four block RAMs a lane the error vectors gave back 657 packed logic cells for 24 block RAMs, and with two they give back 236 for 12. The two estimators give back 2 x 225 = 450 for 4, so 686 cells in all (0.8% of the device) for 16 block RAMs. By the count of `make area` (LUT4 + 2 CCU2C + 4 DPR16X4) the error vectors fall only from 4,104 to 3,838, because the OR of the three sources shows as LUT4 while the read multiplexing of the distributed RAM was hidden in its cells. The estimator falls from 1,527 to 1,358.

Fmax in MHz at 120 MHz, seeds 1, 2 and 3:

| Unit | Before | After |
|---|---|---|
| error_vectors | 144.09, 144.76, 148.72 (6f725ff, above) | 128.62, 128.32, 124.63 (4afab24), 123.44, 117.65, 132.47 (two block RAMs a lane) |
| frequency_estimator | 124.50, 122.64, 124.01 (`runs/ooc-frequency-path.md`) | 121.88, 125.16, 122.87 (25e6b51) |

The error vectors' worst path on seed 1 at 4afab24 is the commit engine's phase through the value choice into `lane_value` (7.78 ns, 1.08 ns logic and 6.30 ns routing), not the new lane path. With two block RAMs a lane, seed 2 misses 120 MHz on the same path (8.50 ns, 1.48 ns logic and 7.02 ns routing), which still leaves 2.6 ns at the 90 MHz core clock. The estimator's worst path is still the window buffer's RAM output into the pair's I+Q adder (7.99 to 8.21 ns, 5.3 ns of it logic).

```
error_vectors, seed 1:        Max frequency for clock 'clk': 128.62 MHz (PASS at 120.00 MHz)
frequency_estimator, seed 1:  Max frequency for clock 'clk': 121.88 MHz (PASS at 120.00 MHz)
```

### Checks

- `make stats-unit stats-unit-selftest` pass, 8 scenarios. With the entry of the symbol just before left out, the bench fails (180 snapshot words differ in block 0), and with the entry of the symbol before that left out it fails too (182 words).
- `make chain-unit chain-unit-selftest chain-solver` pass (18 of 18 scenarios, 167 solver cases). With the read 30 entries behind the write (a delay of 31 cycles) `chain-unit` fails in five scenarios.
- `make tb-run` with the eight statistics cases, `smoke` and `playback_blocks` after 4afab24: 9 passed, `statistics_back_to_back` the listed miss. With two block RAMs a lane (3728040), `make stats-unit stats-unit-selftest` pass again, and the same ten cases give 9 passed and the same listed miss. After 25e6b51, seven cases of the chain and statistics passed, and then every case: 68 passed, `statistics_back_to_back` the listed miss, 0 failed (69 cases in 124 s with 3 jobs).
- `make lint` failed at 4afab24 and 25e6b51 on a comment in `rtl/top/analyzer_top.sv` from commit 26d6cee that Verilator read as a pragma (`BADVLTPRAGMA`, line 103), and the top-level testbench did not build. With that one word changed in a clean export, lint passed, and the tb-run figures after 25e6b51 come from that export. Commit 9f08955 changed the word, and lint passes at 3728040.

### Not done

The slip FIFOs stay in distributed RAM. A block-RAM version of `slip_fifo` was built and reverted: it read the next head a cycle ahead at the read pointer plus the pop, and took the pushed word when that entry was written in the same cycle, so its ports and flags behaved exactly as before, and `make chain-unit chain-unit-selftest chain-solver` passed. One counting stage packed into 871 logic cells from 1,216 (two 64-word FIFOs, 2 more block RAMs), 690 cells for both. But the slip queue's head feeds the distance compare to the slip match without a register, and the RAM's 4.1 ns clock-to-out took `block_counter` out of context from 127.29, 115.51 and 116.27 MHz (`runs/ooc-freq-decoder-counter.md`) to 104.82, 99.16 and 95.59 MHz (9.5 to 10.5 ns, slip queue RAM output to the quadrant excess and `applied_slip`). A registered head needs the slip match held a cycle longer, which was not worked through. The slip log alone, popped by the record writer, could still move, once the writer's path from the head is timed in `analyzer_core`. Dropping the bypass of a word pushed into an empty FIFO did not fail `chain-unit`, so the bench does not read a head in the cycle after such a push. The 8-deep verdict queue was kept in LUT RAM in that version, because its 49-bit word would cost a bypass multiplexer about as large as the RAM.

The whole design was not placed and routed with these changes.
