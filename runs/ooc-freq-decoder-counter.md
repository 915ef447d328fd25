# Decoder and counting stage: where the area goes

After the frequency path (`runs/ooc-frequency-path.md`) we went through the units behind the phase search: the decoder with its PRBS checkers, the slip detector, the counting stage with its slip FIFOs, and the RAM wrapper. Two cuts were made, both bit-exact. Figures are Yosys 0.69 `read_slang --keep-hierarchy` and `synth_ecp5 -noflatten -nowidelut`, per instance, before with the files of commit 9355145.

## Decoder

The decoder carried a 16-bit symbol index only to tell when each checker's register is full (the bit index reaches 15, 20, 23 or 31, one later for differential quadrant bits). Each of the three lanes formed its index with a 16-bit adder and compared it four times, which was most of the unit's 171 carry cells. The index is now 6 bits and held at 63 once it passes 60, above every degree, and each lane compares a 7-bit sum. The flags are the same for every symbol index a block can have. The one exception was a fault of the old form: in non-differential mode its test against the index -1 (0xFFFF) also matched symbol 65,535, so a quadrant checker could not count a match on the last symbol of a full block. The model counts it, and so does the RTL now. No testbench block reaches that index (they have 4,096 symbols), and this case is not covered by a test.

## Counting stage

The next slip's index was compared with the index of the next cycle's lanes, which came from the block marks through two 16-bit adders before the compare. The distance of the slip's index from the held index is now formed off the marks, and the marks only choose which of three small compares counts.

| Unit | TRELLIS_COMB before | after | TRELLIS_FF before | after | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| quadrant_decoder with its 10 checkers | 1,113 | 898 | 494 | 484 | 0 | 0 |
| block_counter with its history and slip FIFOs | 1,259 | 1,215 | 580 | 580 | 1 | 0 |

Both chains together save 518 logic cells.

Out of context at 120 MHz (`flow/ooc.sh`, `--placer static`, seeds 1 to 3 side by side):

| Unit | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| quadrant_decoder | 134.55, 139.88, 139.00 | 165.43, 170.18, 161.29 | a checker's restart or prediction register to the lane outputs, 5.9 to 6.2 ns |
| block_counter | 105.90, 111.52, 112.13 | 109.03, 118.85, 116.67 | slip queue's read pointer through its LUT RAM and the distance compare to the slip match, or the slip match into the error counts, 8.4 to 9.2 ns |

The counting stage still misses 120 MHz on every seed. It meets the 90 MHz core clock with 1.9 ns to spare on the worst seed. Its remaining path starts at the slip queue's LUT RAM, whose head is read without a register. A registered head would need the slip match held one more cycle, and was not tried.

## Left as it is

| Unit | Logic cells | Why it stays |
|---|---|---|
| slip_detector, 2 | 955 and 963 | Most of it is the new candidate prepared at the input for every rotation in force and every first lane (12 of them), which keeps the detector's loop to a choice. Cutting it puts the counting back into the loop that limits the unit's timing. |
| prbs_checker, 20 | 55 to 57 each | The register is flip-flops. The rest is the run count and the lock test for three bits a cycle, already reduced to flags. |
| slip_fifo, 5 | 67 to 192 each | The two 64-word FIFOs of each counting stage are LUT RAM with a read multiplexer (about 180 cells each). A block RAM would save about 600 cells for 4 block RAMs, but its read adds a cycle between a push and the head, and the record writer pops the slip log right after a block's verdict. That timing has not been worked through. |
| chain_ram, 14 | 47 to 192 each | In the hierarchical synthesis a block-RAM wrapper carries a read-during-write bypass (47 to 155 LUT4 with 107 to 451 flip-flops). The flattened build removes it where the read address is the write address plus a constant, as in the derotator's delay line and the counting stage's history. It stays for the estimator's window buffer (58 LUT4), whose addresses can meet when a block starts, and may stay for the phase search's memories. |

## Checks

`make chain-unit` (18 of 18 scenarios), `chain-unit-selftest` and `make tb-run` passed with both changes. Not run: `chain-unit-full`, and the whole core placed and routed.
