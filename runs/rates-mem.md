# Memory unit rates in the unit bench

These figures come from `make mem-unit` (CI) and `make mem-full` on commit
8f321a8, with `mem_bench` built from the RTL of `rtl/mem` with
`IO_CELLS=0` (fabric registers in place of the I/O cells, same latencies).
Every run uses the full-size parameters of the design: 65,536-symbol blocks,
16,384-symbol captures, the 12,500-cycle power-up wait and a refresh request
every 880 cycles. The mem clock is 125 MHz and the core clock 90 MHz.

Two SDRAM models watch the pins in every run: the bench's own cycle model,
which holds the data and counts the cycles that carry data, and the top-level
testbench's model, which checks the command rules and the pin timing on a
picosecond scale and whose read data at the capture instant must equal the
first model's. Both report no violation in any run below.

## Figures

| Requirement | Scenario | Measured | Target |
|---|---|---|---|
| Capture drains within 0.4 ms | `drain` | 304.7 us alone | 0.4 ms |
| | `load`, `load_long` | 360.6 to 381.5 us over ten drains with host, event log and playback busy | 0.4 ms |
| SDRAM efficiency against 70% | `stream` | 98.1% of cycles carry data in a 64 KiB write stream, 95.6% in the read stream | 70% |
| | `load`, `load_long` | 95.4% and 95.3% with every port working | 70% |
| Playback near 43 Msymbol/s | `playback` | 61.74 Msymbol/s over three blocks | 43.75 Msymbol/s at 70% |
| | `playback_long` | 61.47 Msymbol/s over twenty blocks (1,310,720 symbols) | |
| Host latency during playback (R12) | `load` | first word after at most 93 cycles (mean 71) | 163 cycles, the specification's bound |
| Host share against a saturated drain | `arbiter` | 34.2% of transactions, playback none | a third |
| Refresh never late | every scenario | at most 955 cycles between refreshes | 976 |

The efficiency counts cycles whose data bus carries a halfword of a burst, over
all cycles from the first command of the stream to its last word. A stream of
16-word transactions that rotate over the banks keeps the bus busy, and the
difference to 100% is refresh (11 cycles in 880), the read-to-write turnaround
and the first activate. The specification keeps rating the controller at 70%,
so the drain time and the playback rate it quotes (0.42 ms and 43.75 Msymbol/s)
are the slower, rated figures.

Playback runs faster than the rated 43.75 Msymbol/s because the SDRAM is
idle otherwise. The playback source then presents a cycle in about one of
four core cycles and holds the clock enable low in the others (77% of the core
cycles between the first and the last block).

## What is not shown

- The rates are those of the RTL in simulation with an SDRAM model. Board
  timing of the read capture (the 86-tap input delay) is only in the
  specification's budget, and only hardware can show it.
- The unit bench drives the core stream's consumer as a monitor, not the
  recovery chain. That playback results equal live results bit for bit is
  left to the top-level testbench, which does not run playback yet.
- The drain figures above are from the unit bench with a ring model that has
  the ring's port timing. In the whole design the drain is connected to the
  ring (commit 8792eff), but no top-level case drains a capture yet.
