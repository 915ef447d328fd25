# Decoder and counting stage: where the area goes

After the frequency path (`runs/ooc-frequency-path.md`) we went through the units behind the phase search: the decoder with its PRBS checkers, the slip detector, the counting stage with its slip FIFOs, and the RAM wrapper. Four changes were made, all bit-exact. Figures are Yosys 0.69 `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten -nowidelut`, per instance, before with the files of commit 9355145.

## Decoder

The decoder carried a 16-bit symbol index only to tell when each checker's register is full (the bit index reaches 15, 20, 23 or 31, one later for differential quadrant bits). Each of the three lanes formed its index with a 16-bit adder and compared it four times, which was most of the unit's 171 carry cells. The index is now 6 bits and held at 63 once it passes 60, above every degree, and each lane compares a 7-bit sum. The flags are the same for every symbol index a block can have. The one exception was a fault of the old form: in non-differential mode its test against the index -1 (0xFFFF) also matched symbol 65,535, so a quadrant checker could not count a match on the last symbol of a full block. The model counts it, and so does the RTL now. No testbench block reaches that index (they have 4,096 symbols), and this case is not covered by a test.

## Counting stage

The next slip's index was compared with the index of the next cycle's lanes, which came from the block marks through two 16-bit adders before the compare. The distance of the slip's index from the held index is now formed off the marks, and the marks only choose which of three small compares counts.

The eight bit and error counts started each block through a zero select at their adders' input, one LUT4 per bit, because Yosys cannot fold it into the carry cells. They are now cleared by their flip-flops' synchronous reset on the cycle before a block's first cycle reaches them, as the estimator's accumulators are (`runs/ooc-frequency-path.md`). They lose their asynchronous reset for this: after a core reset they hold stale counts until the next block's first cycle, which only a block without symbols could commit, and such a block is void.

## Slip detector

The whole core placed and routed out of context (`runs/ooc-frequency-path.md`) had its worst path from the detector's loop into the first symbol of a declared slip: the rotation it declares chose one of four first symbols and a 16-bit adder added the lane, all in the loop's own cycle. The end rule already forms that sum for every hypothesis, a cycle later from the same state, so the declared rotation is now registered and picks the end rule's sum. The adder and its multiplexer are gone and the loop ends at a 2-bit register.

| Unit | TRELLIS_COMB before | after | TRELLIS_FF before | after | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| quadrant_decoder with its 10 checkers | 1,113 | 898 | 494 | 484 | 0 | 0 |
| block_counter with its history and slip FIFOs | 1,259 | 1,072 | 580 | 580 | 1 | 0 |
| slip_detector (flattened, from `flow/ooc.sh`) | 965 | 926 | 611 | 597 | 0 | 0 |

Both chains together save 882 logic cells.

Out of context at 120 MHz (`flow/ooc.sh`, `--placer static`, seeds 1 to 3 side by side):

| Unit | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| quadrant_decoder | 134.55, 139.88, 139.00 | 165.43, 170.18, 161.29 | a checker's restart or prediction register to the lane outputs, 5.9 to 6.2 ns |
| block_counter | 105.90, 111.52, 112.13 | 127.29, 115.51, 116.27 | history marks into the error run or the quadrant excess, or the slip queue's LUT RAM through the distance compare to the slip match, 7.9 to 8.7 ns |
| slip_detector | 108.72, 108.40, 110.91 | 109.79, 115.26, 116.71 | the loop itself, rotation in force to the next state's counts and first flags, 8.6 to 9.1 ns (6.3 to 6.9 routing) |

The counting stage still misses 120 MHz on two seeds and the detector on all three. They meet the 90 MHz core clock with 2.4 and 2.0 ns to spare on their worst seeds. One of the counting stage's remaining paths starts at the slip queue's LUT RAM, whose head is read without a register. A registered head would need the slip match held one more cycle, and was not tried.

## Left as it is

| Unit | Logic cells | Why it stays |
|---|---|---|
| slip_detector, 2 | 926 (flattened) | Most of it is the new candidate prepared at the input for every rotation in force and every first lane (12 of them), which keeps the detector's loop to a choice. Cutting it puts the counting back into the loop that limits the unit's timing. |
| prbs_checker, 20 | 55 to 57 each | The register is flip-flops. The rest is the run count and the lock test for three bits a cycle, already reduced to flags. |
| slip_fifo, 5 | 67 to 192 each | The two 64-word FIFOs of each counting stage are LUT RAM with a read multiplexer (about 180 cells each). A block RAM would save about 600 cells for 4 block RAMs, but its read adds a cycle between a push and the head, and the record writer pops the slip log right after a block's verdict. That timing has not been worked through. |
| chain_ram, 14 | 47 to 192 each | In the hierarchical synthesis a block-RAM wrapper carries a read-during-write bypass (47 to 155 LUT4 with 107 to 451 flip-flops). The flattened build removes it where the read address is the write address plus a constant, as in the derotator's delay line and the counting stage's history. It stays for the estimator's window buffer (58 LUT4), whose addresses can meet when a block starts, and may stay for the phase search's memories. |

## Checks

`make chain-unit` (18 of 18 scenarios), `chain-unit-selftest` and `make tb-run` (49 passed, and two cases of other units listed as misses) passed with all four changes. Not run: `chain-unit-full`, and the whole core placed and routed.
