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
