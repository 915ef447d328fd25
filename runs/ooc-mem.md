# Memory unit out of context

`make ooc-mem` on the RTL of commit 4114bba: `mem_unit` with `IO_CELLS=0` (fabric
registers in place of the SDRAM I/O cells, which cannot be placed out of
context), yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static --timing-allow-fail` on
seeds 1 to 3, one process each, with clk_mem at 166.7 MHz and clk_core at
120 MHz, a third above their clocks. The unit holds the SDRAM controller and
arbiter, the host port, the event log, the capture drain, the playback reader,
FIFO and source, and the mem-domain registers.

## Timing

| Seed | clk_mem (target 166.7 MHz) | clk_core (target 120 MHz) |
|---|---|---|
| 1 | 143.74 MHz, missed | 153.23 MHz |
| 2 | 142.67 MHz, missed | 153.82 MHz |
| 3 | 150.35 MHz, missed | 146.58 MHz |

clk_mem meets its 125 MHz clock by 14% on the worst seed but misses the
margin of a third that the out-of-context runs ask for. The first run was at
59 MHz: the FIFO levels, the arbiter's eligibility and the event log's request
formed one chain from a Gray pointer decode to the controller's next slot. The
runs in between registered, in turn, the pointer decodes, the eligibility (a
granted port sits out a cycle), the request lengths of every port, the FIFO
free counts, the drain's room, the write pops and the read pushes, each with
its unit bench passing:

| Step | clk_mem, seeds 1 and 2 |
|---|---|
| First complete unit | 59.3, 57.8 MHz |
| Pointer decodes, eligibility and event-log requests registered | 105.3, 102.1 MHz |
| Host port and playback request lengths registered | 115.2, 118.3 MHz |
| Drain room registered | 140.0, 137.9 MHz |
| FIFO free count with the write as a select only, bus driven while idle | 138.7, 130.3 MHz |
| Write pop at the low half, read words registered | 132.5, 129.8 MHz |
| Host write room registered | 142.8, 135.9 MHz |
| Playback slot list checked a cycle ahead, SDRAM_DATA answer limit (this record) | 143.7, 142.7, 150.4 MHz |
| Host read FIFO with a staged head (reverted) | 141.1, 138.8, 134.1 MHz |

The worst path left, on every seed, runs from the host read FIFO's block RAM
output into the register answer of ``SDRAM_DATA``, about 7.0 ns, of which 4.1 ns
are the RAM's clock-to-out. Staging that FIFO's head took the path away but
the next paths, from the controller's write engine and the playback reader
into the FIFOs, the arbiter and the event log, came out no faster on three
seeds, so the staged head was reverted to save its 66 flip-flops. No
multicycle or false path is used.

## Core clock: playback FIFO read side

In the routed run of the whole design the core clock's worst path ran from
the core reset through the playback FIFO's head into the playback source's
decision, back into the FIFO as the pop, and from there through the fetch
into the FIFO's read pointer, 11 LUT levels. Out of context the same loop was
the worst core path on seed 1 (6.53 ns, 4.87 ns of it routing):

```
play_fifo flush state -> read_valid -> source action -> fifo_pop -> take
  -> fetch -> play_fifo.read_gray CE
```

Three changes cut it, none of them visible at the FIFO's ports or in the
core stream:

- The FIFO's fetch no longer looks at this cycle's pop. The RAM's output
  register holds a fetched word while the head and the spare are both full,
  so it acts as a third place, and a fetch is decided from registered state
  alone. A pop every cycle is still served.
- The read-side reset no longer gates the pop, the fetch and the head. It
  sets the flush state asynchronously, and the flush lasts longer than the
  reset's flag, so `flushing` already covers both and the reset only drives
  asynchronous resets.
- The source's pop and its symbol-buffer write are decoded from the head and
  the registers directly instead of from the action, the gap count is
  reloaded throughout a block (where it is not looked at) and its end is a
  flop. A `sat -prove` in yosys showed the new pop and write equal to the
  old action-based ones for every input, and failed as expected on a copy
  with one term changed.

Same flow and settings as above, on the RTL of this record's commit:

| Seed | clk_core before | clk_core after | clk_mem before | clk_mem after |
|---|---|---|---|---|
| 1 | 153.23 MHz | 179.15 MHz | 143.74 MHz | 134.64 MHz |
| 2 | 153.82 MHz | 167.87 MHz | 142.67 MHz | 139.41 MHz |
| 3 | 146.58 MHz | 165.62 MHz | 150.35 MHz | 134.88 MHz |

The worst core path on seed 1 is now inside the source, from the FIFO's
flush state through `read_valid` and the source's decision to a clock
enable of its own registers (5.58 ns, 8 LUT levels placed within four
columns, 3.75 ns routing), and no longer reaches the FIFO's pointers. The
placed unit has 3,110 TRELLIS_COMB and 2,032 TRELLIS_FF against 3,096 and
2,031.

clk_mem lost 3 to 11% on these seeds although no mem-domain path was
changed: its worst paths run from the controller's transaction take into the
event log's grant (seeds 1 and 2) and from the playback FIFO's write side
into its RAM address (seed 3). A run with the source changes alone and the
FIFO as before gave 156.72 MHz for clk_core and 137.95 MHz for clk_mem on
seed 1, so we take the clk_mem loss for placement spread. clk_mem still
meets its 125 MHz clock by 7.7% on the worst seed, short of the margin of a
third. The whole design has not been placed and routed again with this
change.

Every scenario of `mem_bench` prints the same lines before and after the
change, cycle counts and rates included, and the top-level playback cases
(`playback_single`, `playback_blocks`, `playback_frequency`) and the reset
cases still match the model.

## Area

Placed, seed 1: 3,096 TRELLIS_COMB, 2,031 TRELLIS_FF and 6 DP16KD, against
the requirements' estimate of 3,000 LUTs and 8 RAMs for the SDRAM controller,
playback and event log. The design has no separate estimate for the register
block and the host port, which are counted here.

The modules come from a second synthesis that keeps the hierarchy
(`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`). Logic cells there are
LUT4 plus two per CCU2C, as nextpnr packs them. The modules add up to a little
more than the placed total, because a kept hierarchy cannot fold the constant
port ties (the arbiter keeps read checks for the two write-only ports and
write checks for the read-only one).

| Module | LUT4 | CCU2C | Logic cells | FF | DP16KD |
|---|---|---|---|---|---|
| SDRAM controller | 229 | 12 | 253 | 387 | 0 |
| Arbiter | 320 | 96 | 512 | 142 | 0 |
| Host port | 142 | 33 | 208 | 53 | 0 |
| Host write FIFO | 96 | 25 | 146 | 162 | 1 |
| Host read FIFO | 56 | 25 | 106 | 96 | 1 |
| Event log | 139 | 62 | 263 | 124 | 0 |
| Result FIFO (core to mem) | 199 | 25 | 249 | 162 | 1 |
| Capture drain | 152 | 19 | 190 | 103 | 0 |
| Drain FIFO | 95 | 25 | 145 | 162 | 1 |
| Playback reader | 288 | 71 | 430 | 164 | 0 |
| Playback FIFO (mem to core) | 213 | 30 | 273 | 171 | 2 |
| Playback source | 98 | 5 | 108 | 153 | 0 |
| Mem registers | 258 | 15 | 288 | 114 | 0 |
| Synchronizers (12) | 0 | 0 | 0 | 100 | 0 |
| All modules | 2,285 | 443 | 3,171 | 2,093 | 6 |

The controller's flip-flops include 70 fabric registers that stand for the I/O
cells in this run (38 output registers and the two input stages of the 16 data
inputs). The FIFOs use six block RAMs where the estimate allowed
eight, because the host FIFOs hold 512 words each (a burst is at most 256).
The staged heads of the FIFOs that the controller and the core read (96 flops
each) are the price of keeping the RAMs' clock-to-out off the controller's
write path and the core's stream.

## Not checked

- The SDRAM I/O cells (ODDRX1F, DELAYF, IDDRX1F) are not in this run. Their
  placement and the read capture's delay are checked only by the full-size
  place and route and, for the delay, on the board.
