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
