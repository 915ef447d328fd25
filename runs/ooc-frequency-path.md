# Frequency path: two product lanes and one micro-rotation a cycle

The estimate is needed once a block, but the estimator used to form the fourth power and the three lag products of all three symbols of every cycle, with 14 multipliers a lane and a 3-lane adder tree in front of each of its six accumulators. The shared solver had a 16-stage pipelined CORDIC that took six sums in six cycles and then idled for a whole block. Both were sized for a rate the estimate never needed.

The estimator now writes the first 1,440 symbols of a block into a buffer (480 words of three symbols, two block RAMs) and two product lanes read them back two a cycle. The integer sums are order-free, so they equal the model's sums exactly. The sums are complete 733 cycles after the block's first symbol instead of 12 cycles after the 1,440th. The solver's CORDIC does one micro-rotation a cycle, with a normalizer that shifts one bit a cycle (a sticky bit keeps the case of a part that lands on exactly -2^16 exact) and takes the next sum while the rotator works. F of Y is ready at most 140 cycles after the sums. The derotator's delay line grew from 512 to 1,024 cycles to cover this, and the counting stage's history was cut from 1,024 to 512 cycles (1,536 symbols, still longer than the slip detector's 1,024-symbol deadline plus its pipeline), so a block's passage through the core stays 1,631 cycles.

The accumulators are cleared by their flip-flops' synchronous reset on the cycle before a block's first term arrives. A zero select at the adder input, as before, cost one LUT4 per bit (216 per estimator), because Yosys cannot fold it into the carry cells.

Two product lanes, not one, because of two limits. At one symbol a cycle the estimate would take 1,440 cycles, longer than a 4,096-symbol block (1,366 cycles) of the test configuration, so back-to-back blocks would queue. The delay line would also have to grow by about 1,000 cycles, which the block time below cannot absorb without cutting the history under the slip detector's deadline. The accumulators are 36 bits wide and the pair and term adders 27 bits. The exact bounds behind these widths come from all 65,536 symbol values: |zc| <= 4,096, |zd| <= 1,580 and |z|^2 <= 2^24.

## Block time

A block of 65,536 symbols takes 21,846 core cycles at the chain's input. Its record ends 1,631 cycles after its last symbol, in the unit testbench run of scenario `qam16_diff` with a cycle count added to `analyzer_core` (not committed). That is 1,024 cycles in the delay line, 73 in the phase search, decoder and detector stages, 512 in the history and 22 for the record's words. The sum is 23,477 cycles (260.9 us), against 65,664 x 4 ns = 262.7 us (23,639 cycles) per block on the link at the minimum gap, a margin of 162 cycles. The estimate of a block is ready (F of Y) at most 873 cycles after its first symbol and in 844 to 846 cycles in the unit testbench, and its first symbol reaches the derotator after 1,024 cycles. In every `chain-unit` scenario F of X came 317 to 319 and F of Y 365 to 367 cycles after the 1,440th symbol, against the checked limit of 512.

## Area

Yosys 0.69 `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten -nowidelut` of `analyzer_core`. Before is commit ca0af6b and after is the final RTL (the narrower adders, the solver's registered fit flag and the accumulators' synchronous clear came after 403a32a). Figures are per instance, with each unit's RAM wrappers (`chain_ram`) included: the estimator's lag-64 LUT RAM and window buffer, the derotator's delay line and cosine and sine tables, the counting stage's history.

| Unit | Instances | TRELLIS_COMB before | after | TRELLIS_FF before | after | DP16KD before | after | MULT18X18D before | after |
|---|---|---|---|---|---|---|---|---|---|
| frequency_estimator | 2 | 2,784 | 1,528 | 4,376 | 2,993 | 0 | 2 | 42 | 28 |
| frequency_solver with vector_cordic | 1 | 3,348 | 992 | 852 | 321 | 0 | 0 | 0 | 0 |
| derotator | 2 | 822 | 830 | 1,021 | 1,024 | 4 | 6 | 9 | 9 |
| block_counter (at 403a32a, later changes in `runs/ooc-freq-decoder-counter.md`) | 2 | 893 | 892 | 555 | 552 | 2 | 1 | 0 | 0 |
| Frequency path (2 estimators, solver, 2 derotators) | | 10,560 | 5,708 | 11,646 | 8,355 | 8 | 16 | 102 | 74 |

Per polarization, with half the solver, the frequency path is 2,854 logic cells, 37 multipliers and 8 block RAMs. The plan's figures are 1,800, 18 and 2. The design uses 6 block RAMs more in all (8 more in the frequency path, 2 fewer in the counting stages). The multipliers are 14 a lane in the estimator (5 for the fourth power and the ring test, 9 for the three lag products) and 3 a lane in the derotator.

In the hierarchical synthesis the delay line and the history each carry a read-during-write bypass (70 and 47 LUT4 with 180 and 119 flip-flops) that the flattened build removes, because there the read address is the write address plus two. The window buffer's bypass (58 LUT4) stays in both.

## Out-of-context timing

`flow/ooc.sh UNIT UNIT 120 3` (nextpnr-ecp5 0.11, `--out-of-context --placer static`, seeds 1 to 3 side by side) at 120 MHz, a third above the 90 MHz core clock. Before is ca0af6b. After is 403a32a for the derotator and the counting stage (the counting stage's later changes are in `runs/ooc-freq-decoder-counter.md`), and the final RTL for the estimator and the solver.

| Unit | Before, seeds 1, 2, 3 (MHz) | After, seeds 1, 2, 3 (MHz) | Worst path after |
|---|---|---|---|
| frequency_estimator | 147.51, 148.61, 136.31 | 124.50, 122.64, 124.01 | window buffer's block RAM output through the pair's symbol choice to the I+Q adder, 8.0 to 8.2 ns (5.2 to 5.3 logic) |
| frequency_solver | 120.80, 113.12, 121.12 | 147.56, 149.99, 148.94 | CORDIC y (or the fit flag) through the shifted operand to x, 6.7 to 6.8 ns |
| derotator | 169.09, 173.28, 180.57 | 175.59, 180.21, 176.34 | operand register into a multiplier, 5.6 to 5.7 ns |
| block_counter | 115.11, 116.73, 120.71 | 105.90, 111.52, 112.13 | block marks through the next-slip index compare to the rotation in force, 8.9 to 9.4 ns (3.4 logic) |

The first version of the serial solver ran at 104.26, 113.84 and 116.88 MHz: whether the held sum fits fed the hand-off, the normalizer's ready, the feed's take and the enables of 72 feed flip-flops in one cycle (9.59 ns, 7.40 of it routing). The fit flag is now a register, worked out for each next value of the held sum (loaded, shifted or held) in parallel.

The counting stage missed 120 MHz before this change on two seeds and now on all three, on the same path in its slip logic, which the history depth does not touch. It meets the 90 MHz core clock with 1.7 ns to spare on the worst seed. It is not fixed here.

## Checks

`make chain-unit` (18 of 18 scenarios against the model, which checks every block's frequency word and, in Verilator, that no block of 1,440 symbols or more is derotated before its own word is ready), `chain-unit-selftest`, `chain-identity`, `chain-no-dsp` and `make tb-run` passed on commit 403a32a (43 of 43 cases) and on the final RTL (49 of 50, and the statistics case listed as a miss). The new `make chain-solver` compares the solver alone with the specification's CORDIC and F formulas on 167 cases, among them sums that fit only through the sticky bit and sums at the bound of 720 x 2^25, and requires F of Y within 140 cycles. It failed 3 of 167 cases with the sticky bit removed and failed the latency check with the limit set to 139. The latency check of the unit bench failed, as it should, with its limit set to 300 cycles.

`make chain-unit-full` (18 scenarios with blocks of 65,536 symbols) passed on commit 9355145.

The whole core (`flow/ooc.sh analyzer_core analyzer_core 120 2`, commit 022e0cd, without the accumulators' synchronous clear) ran at 95.12 and 97.41 MHz on seeds 1 and 2, so it meets the 90 MHz core clock. Its worst path is the slip detector's loop into the slip's first symbol (10.3 to 10.5 ns, 7.2 to 7.5 of it routing), and no frequency-path unit is near it. It used 39,753 TRELLIS_COMB (47%), 30,912 TRELLIS_FF, 29 DP16KD and 92 MULT18X18D. At commit 2ddac1d, with the synchronous clears and the slip detector's change (`runs/ooc-freq-decoder-counter.md`), the core ran at 108.06 and 105.99 MHz on seeds 1 and 2 with 38,999 TRELLIS_COMB (46%). Its worst paths are then in the record writer and output FIFO of `analyzer_core` (9.3 to 9.4 ns, 5.8 to 6.7 of it routing).

Not run: the whole design placed and routed with these units.
