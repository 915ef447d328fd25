# Symbol analyzer

A production symbol analyzer for coherent optical test sets on a Lattice LFE5U-85F (speed grade 8, CABGA554). It takes dual-polarization 16-QAM or QPSK symbols at 250 Msymbol/s from our receiver front end over 18 LVDS pairs, removes the residual frequency offset of each polarization, recovers the carrier phase by blind phase search at 90 MHz, decodes the symbols and counts bits, errors and cycle slips for every PRBS tributary, block by block. A block's results are committed only when the block ends valid. Constellation histograms, per-point error-vector statistics and a capture ring give the detail behind the counts. An SDRAM holds captures, the event log and uploaded waveforms, which play back through the same chain, and a gigabit Ethernet port carries registers, readout, uploads and flash updates.

The design is written in SystemVerilog and built with Yosys (`read_slang`, `synth_ecp5`) and nextpnr-ecp5. A bit-exact C++ model makes the stimulus and the expected results of every test, and a floating-point receiver with the same algorithm is its BER reference.

## Documents

- `doc/specification.rst`: the design as built, with every word length, rounding and tie rule that the model and the RTL share, the area table, the floorplan and the main sizes and margins.
- `doc/interface.rst`: ports and pins, register map, readout formats, the Ethernet register protocol and the outcome wherever requests meet.
- `doc/design_review.rst`: review findings, their fixes and the tests and runs that cover them.
- `runs/`: short records of the runs that decided something, failed ones too.

## Layout

| Folder | Contents |
|---|---|
| `rtl/top` | Top level, clock unit (four PLLs), edge-clock start-up, resets, core registers and counter snapshot |
| `rtl/link` | LVDS receiver: DELAYF and IDDRX2F per pair, training with its eye memory, framers, even/odd FIFOs, merger, gearbox |
| `rtl/chain` | Recovery chains: frequency estimator and solver, derotator, phase search, decoder with PRBS checkers, slip detector, counting, records |
| `rtl/stats` | Constellation histograms, error-vector statistics, capture ring and trigger |
| `rtl/mem` | SDRAM controller and arbiter, capture drain, event log, playback |
| `rtl/host` | RGMII MAC, IPv4/UDP, register bridge and register bus, flash writer |
| `constraints` | Pins, I/O standards and clocks; the floorplan's region script |
| `flow` | Synthesis scripts, area table, report parser, crossing check, pin check, planted-bug runner, run records |
| `model` | Bit-exact C++ model (`samodel` library and tool) and its unit tests; Murphi models in `model/murphi` |
| `tb` | Top-level Verilator testbench with our own ECP5 primitive, SDRAM, RGMII PHY and SPI flash models; unit benches in `tb/unit`; `tb/hostlink` runs the host tool against the RTL |
| `tools` | The host tool `satool.py` and its protocol package and tests |
| `tests/cases` | Test cases and stimulus settings written by the project |
| `tests/mutants` | The table of planted bugs |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make test

| Target | What it does |
|---|---|
| `make test` | Pin check and its bad-input cases, I/O ring trial, lint (Verilator and `read_slang`) with a tied-off top-level pin that must fail it, model unit tests (ctest), unit benches of the link, chain, statistics, memory, host, flash writer and core registers with their self-tests, the memory unit's block-boundary check and the host unit's port-depth check, the testbench models' self-tests and the DP16KD model check, the host tool's tests, the top-level testbench on 4,096-symbol blocks (with zero and with random start values), its self-tests and the case runner's own check, synthesis, the crossing check and its own netlist and routed cases, pack with its 72% limit, and the planted-bug check |
| `make full` | Per-unit area report, full-size place and route on four seeds with routed crossing delays and the bitstream, out-of-context unit timing, full-length unit benches, the cases too long for CI, the host tool against the RTL, the netlist smoke test, line coverage and the four-state Icarus run |
| `make accept` | The model's acceptance figures at full size (65,536-symbol blocks) |
| `make model` | The Murphi models of the register bridge, its pipeline and the flash update order, and their planted-bug variants (needs the Debian package `rumur`) |

`.ci/run` installs the Debian packages it needs that are missing, needs Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator and Icarus on PATH, passes with an empty HOME and closes with `N passed, N failed`. `build/` holds every generated file and may be a link to a cache folder. Each stage reruns when the content of its inputs changes. `make -j4 pnr-full` runs the four seeds side by side.

## Host tool

`tools/satool.py` runs the analyzer from a PC over its Ethernet port. It needs only Python 3 and its standard library. Every invocation opens its own session with the register bridge (a fresh host nonce), sends its requests one at a time, resends after a timeout and gives up after a deadline, so it never waits without bound. The protocol code lives in `tools/sahost/` and its unit tests in `tools/tests/` (`make tool-test`).

```
tools/satool.py [--host 192.168.10.10] [--port 17000] [--timeout 0.02] [--deadline 2] [--long-deadline 12] [-v] COMMAND ...
```

| Command | Does |
|---|---|
| `status` | Reads the identification, clock, SDRAM, playback, flash, core, histogram, capture and link status registers |
| `read ADDRESS [COUNT]` | Reads one word, or COUNT words as bursts of up to 256 |
| `write ADDRESS VALUE...` | Writes one word, or consecutive words as bursts |
| `counters` | Takes a counter snapshot (`COUNTER_CTRL` bit 0) and prints every `SNAP_` counter |
| `events [--from N] [--max W] [--slips]` | Prints the event log's block, slip and void records from word N up to `EVLOG_WRITTEN` (slip records only with `--slips`) |
| `histogram x\|y [--out FILE]` | Held histogram copy as 64 lines of 64 counts (CSV) |
| `evstats` | Error-vector snapshot: count, mean error and RMS error per constellation point |
| `capture C [--out FILE]` | Descriptor of capture C, and its symbols and flags into FILE |
| `upload SLOT symbols.bin [--block B] [--blocks blocks.txt] [--header-bad]` | Uploads block B of a `samodel gen` output into waveform slot SLOT with its table entry |
| `play FIRST COUNT [--loop]`, `stop` | Selects playback as the core source and starts or stops it |
| `flash-id`, `flash-read ADDRESS` | JEDEC ID, or one 256-byte flash page as hex |
| `flash-update IMAGE [--no-reboot]` | Writes IMAGE as the primary image and reboots |
| `reboot` | Reconfigures the device from the flash |

For example, after a run of blocks:

```
$ tools/satool.py counters
$ tools/satool.py events --slips
$ tools/satool.py histogram x --out hist_x.csv
$ tools/satool.py upload 0 out/symbols.bin --block 2 && tools/satool.py play 0 1
$ tools/satool.py -v flash-update analyzer.bit
```

`flash-update` checks the image first: it must fit the 4 MiB primary image and carry its sync word (FF FF BD B3) inside its first 256-byte page, because the writer's invalidate clears only page 0. It then sends the update in the writer's order: invalidate page 0, erase the blocks the image covers, program every page but page 0 (blank pages are skipped), verify with the CRC-32 of bytes 0x100 on, program page 0, read page 0 back and reboot. An update that is cut off, by a power loss, a mem reset or the tool itself, leaves the device booting its golden image, and running the same command again finishes it. The golden image at 0x400000 is written only by a JTAG programmer.

| Exit code | Meaning |
|---|---|
| 0 | Done |
| 1 | Other error (for example a file that cannot be read) |
| 2 | Usage error, or a request the bridge format cannot carry (for example an unaligned address) |
| 3 | No answer from the bridge before the deadline, resends included |
| 4 | Refused by the bridge or the flash writer: bad request, refused address, refused update order, verify failed, flash timeout (status 5 to 9) |
| 5 | Session lost (state-lost): a mem reset, a reconfiguration or another host took over. A request in flight may or may not have run, so read the device before repeating it |
| 6 | A check by the tool failed: an image without its sync word in page 0 or too large, an incomplete capture slot, a refused playback start, or page 0 reading back wrong after an update |
| 7 | Network error from the socket |

The 20 ms resend timeout is the specification's assumed figure for a direct link. Over a slower network raise `--timeout`. A flash erase keeps the bridge busy for up to 2 s, which the 12 s `--long-deadline` covers.

`make hostlink` (in `make full`) runs the tool against the RTL: `tb/hostlink/hostlink` simulates `analyzer_top` in Verilator with the testbench's RGMII PHY and SPI flash models and carries datagrams between a UDP socket on 127.0.0.1 and the PHY pins. `tb/hostlink/run.sh` then reads `VERSION`, writes and reads back `SCRATCH`, reads the flash ID, a page of the golden image and `FLASH_STATUS`, and runs `flash-update` with an 8-page test image, after which the harness sees `reboot_n` fall and the boot selection load the new image. One run simulates about 14 ms in under two minutes. Because a simulated millisecond takes seconds, the script runs the tool with `--timeout 20`. `make hostlink-selftest` flips one bit of every response payload and must see the checks fail. No board has been tried, so the PHY, the real network and the real flash part are shown only by their models.

## Status

Figures below name the commit and run they come from.

### Met

- Model acceptance at full size with the per-cycle phase search and the L1 distance (`runs/accept-2026-12-20d.md`, model at commit f3d2a7e): BER of the fixed-point receiver within 2.0% of the floating-point receiver of the same algorithm near 1e-3 in 16-QAM differential, 16-QAM non-differential and QPSK, and within 6.0% of the floating-point receiver of the earlier per-symbol search with the squared distance; 99.8 to 99.9% of slips after the quadrant lock found, 99.92% of all slips placed uniformly over the block; no false slip in 10^8 clean symbols in any mode; no frequency estimate failed.
- Murphi models (`make model`): the bridge protocol, its pipeline and the flash update order pass, and each of twelve planted protocol bugs is found.
- Every unit of the requirements is built and in the top level: LVDS receiver, both recovery chains, histograms, error-vector statistics, capture ring and trigger, SDRAM controller with arbiter, capture drain, event log and playback, Ethernet MAC with the register bridge and register bus, flash writer, counter snapshot and link status registers.
- Top-level testbench at the pins against the model: `make tb-run` passes 86 cases and the listed miss in CI at commit ad1c28d, and the coverage build of the full-size run of ad1c28d runs all 95 cases, 94 passed and the listed miss. Every case with the link on sets its mode and reads the counter snapshot and the event log through the RGMII PHY model and the register bridge; only the accesses around a core reset use the testbench's own register port (`tb/README.md` names them). The cases cover histograms compared bin by bin after every merge, error-vector sums, captures drained through the SDRAM, playback of uploaded blocks, the event log's order and drops, R12 latency at the pins, a reset of each domain alone with live blocks, the bridge's Murphi counterexamples and every planned bridge and flash case (1 to 24), and a flash update with power cuts at every step through the SPI flash and boot-selection models. Every case also runs with random start values in every flop without one (`make tb-random-init`). The host tool drives a flash update into the real top level in Verilator (`make hostlink`, passed at d5c1d74 and 93d0f74).
- Four-state run (`make tb-icarus`): no unknown value on any output pin, buffer enable, `reboot_n`, the domain resets, the core stream controls, the capture ring's state or the histograms' `start_hold` in 3,939 checks after reset (full-size runs of 93d0f74 and ad1c28d); an unknown forced onto `led[2]` is reported.
- Unit benches against the model or their own reference: link, chain, statistics, memory, host, flash writer, core registers, and the self-tests of the SDRAM, RGMII PHY, SPI flash and DP16KD models, each seen to fail on planted bad inputs.
- Memory unit rates in full-length runs (`runs/rates-mem.md`, commit b856fd4): a capture drains in 305 us alone, SDRAM efficiency 93.9 to 98.1% against 70%, playback 61.5 Msymbol/s (the requirement's figure is near 43), refresh never late. Under full load one drain of ten misses 0.4 ms (see Open).
- The core clock meets 90 MHz on seeds 3 and 4 of the full-size run of ad1c28d (`runs/full-2026-12-22-ad1c28defc.md`, 91.02 and 95.18 MHz), and the Ethernet receive clock, both link clocks and the oscillator clock meet their targets on every seed of that run (link clocks 137.85 to 156.84 MHz against 125, Ethernet receive 194.97 to 226.65 MHz). Hold is met on every clock of every seed.
- Pins: 84 ports on 102 of 259 pins, checked against the Trellis database, with every clock's FREQUENCY checked against the specification (`flow/pincheck.py`).
- Clock crossings: 133 crossings and no problem in the netlist check (CI at ad1c28d), and 139 and no problem in the routed check of seed 1 of the run of ad1c28d, the longest bounded one 7.08 ns against 8.00. Both counts include the reset copies, whose asynchronous set comes from other clocks, and every PLL lock is a launch of its own.
- CI (`.ci/run` in a clean checkout, empty HOME): 40 stages passed, 0 failed, in 687 s at commit ad1c28d, the commit of the full-size run, and in 621 s at commit 47c51b2. After the run, commit 3defb20 rewrites the link FIFO pair's read parity and pops in a form that Yosys proves equal to the one placed and routed (`equiv_induct`, 1,550 cells), and changes comments; lint, link-unit, tb-run, tb-random-init, cdc and pack (59,583 cells) pass on it, and CI passed 40 of 40 stages in 743 s at b417465. Other later commits change documents only.
- Line coverage of `rtl/` over every case is 95.5% (`make tb-coverage` in the full-size run of ad1c28d), against 90%.
- Netlist smoke run (`make tb-smoke-netlist`): the smoke case's records equal the model's on the synthesized netlist of ad1c28d with the Yosys cell models and our own DP16KD and MULT18X18D models.
- Planted bugs: 12 planted rows (M001 to M014 less the two shown equivalent) in the chain, statistics, memory and host RTL, the constraints and the synthesis settings, each caught by its check (`make mutate`).

### Open

- Timing is not closed. The full-size run of commit ad1c28d (`runs/full-2026-12-22-ad1c28defc.md`, `--placer static --router router1`, no regions) routed all four seeds: the core clock reached 88.94, 88.12, 91.02 and 95.18 MHz against 90 and the mem clock 94.02, 113.37, 114.72 and 120.00 MHz against 125, so no seed meets both and the committed seed 1 meets neither. The runs before it reached 82.64, 71.26, 74.24 and 77.66 MHz core and 120.67, 121.83, 116.63 and 115.47 MHz mem at 93d0f74 (`runs/full-2026-12-21-93d0f74c59.md`), and 71.69 and 78.27 MHz core and 108.99 and 122.99 MHz mem on the two seeds of 1198c19 that routed in 100 minutes (`runs/full-2026-12-22-1198c197e0.md`). No timed bitstream exists. This is the fourth well-founded attempt that has missed: registered enable copies, registered memory boundaries and Ethernet receive registers, the enable copies' reset taken off the decision, and now registered reset copies per unit, the merger's enable from registered terms and the verify length registered off the request RAM.
- Area: the design packs to 59,602 of 83,640 logic cells (71.3%) at commit ad1c28d, against the specification's aim of about 70%. It packed to 69.8% with `-cmp2softlogic`, but the netlist made with that option failed the netlist smoke run, so the option is not used (specification, Area and device budget). `make pack` fails above 72%. 198 of 208 block RAMs are used.
- Capture drain under full load: 367 to 402 us over ten drains in `mem_bench load` and `load_long` (commit b856fd4), so one drain of ten is 2.4 us over the requirement's 0.4 ms, because the host keeps its reserved third of the transactions while the drain runs (design review D20).
- Out-of-context margins below a third: the slip detector (114.32, 119.37 and 111.86 MHz on seeds 1 to 3 against 120, `chain-ooc` in the full-size run of ad1c28d; 106.8 to 117.7 MHz before its candidate closed at every block end), the host unit's mem clock on one seed of four (161.6 MHz, `runs/ooc-host-2.md`) and the link domains (149 to 166 MHz against 166.7, `runs/ooc-link-3.md`).
- `statistics_back_to_back.case` is a listed miss: with 4,096-symbol blocks at the minimum gap a block is shorter than a histogram merge, and the link source does not take the start hold, so the third block is not binned (design review D18).
- The joint-polarization search (the field upgrade) is specified but not built.

## Known issues

- **Timing paths.** In the run of ad1c28d the core clock misses on seeds 1 and 2 by 0.13 and 0.24 ns, through the merger's word pairing behind the Y FIFO read side's reset copy (11.24 ns) and through the record writer's room check into its snapshot overrun flag (11.35 ns). The mem clock fails on every seed on a different path of 8.3 to 10.6 ns: the bridge's cache write decision into its stream index (seeds 1 and 2), the mem register port's address decode through the memory unit's window write into the playback reader (seed 3) and the event log's pop through the result FIFO's read side, which was placed in two places (seed 4). The reset copies cut each net's fanout but not its length, because nextpnr places every copy beside its synchronizer (`runs/trial-2026-12-21-reset-copies.md`). The next fixes, listed in the run record, are a registered address decode in the memory unit's register block, the bridge's cache write decided a cycle ahead, the result FIFO's read side kept next to its reader, and a placement constraint for the reset copies that nextpnr's legaliser accepts.
- **`-cmp2softlogic`.** With it the netlist smoke run failed at 22b9f32 and d5c1d74 (the link never trained, both blocks void with cause 12), and without it 22b9f32 and 93d0f74 pass. Whether Yosys or the zero-delay netlist simulation of the link's divided clocks is at fault was not found. The full-size run of d5c1d74 was made with that option, so its figures belong to that netlist.
- **Host latency.** A single-word host read can wait 218 mem cycles (1.74 us) with the drain and the event log saturating the SDRAM (design review D20), because the arbiter's own transaction register holds a fifth transaction ahead of the host. The specification gives about 230 cycles. Counting a waiting transaction as the host's first pass would bring it back to four.
- **Units over their estimates.** The link receiver (about 2.6 times its 2,800 LUTs), the frequency path (74 multipliers against 36, because one product lane cannot keep up with back-to-back short blocks), the slip detectors and decoders, the error-vector statistics and the host unit are more than their estimates, and the histograms and error vectors use many more block RAMs than estimated. The specification's area table says where each one spends it. `make area` counts each unit with the hierarchy kept and comes out about 1,900 cells above the flat pack; it is a report only.
- **Floorplan.** nextpnr 0.11's strict legaliser cannot place a large region-constrained design in useful time, and smaller regions lowered the placed clock estimates, so the runs use no regions (`runs/trial-2026-12-20-router-floorplan.md`). The joint upgrade's crossing between the two phase searches is therefore not constrained (design review D13).
- **Link training.** A start of block that follows data by fewer than 10 training words leaves no record at all (design review D12). The eye scan makes a side that locks late in the front end's 4,096 training cycles align after block 0 has started (D8). Training from gaps alone takes 23 blocks (about 6 ms at full size).
- **16-QAM unwrap margin.** With one phase per core cycle and the L1 distance the unwrap has about 3 dB of margin below the 16-QAM operating points, against at least 3.5 dB before (D7), and 16-QAM with 4 test phases makes decision errors without noise at windows shorter than 63 symbols.
- **Slips at or before the quadrant lock** (about the first 40 symbols of a block) cannot be found, because the PRBS prediction does not exist yet. With one slip in every block's first 256 symbols, as the acceptance's four-span placement puts them, 95.7 to 96.4% of all injected slips are found; with slips placed uniformly, 99.92%. A slip in the last 7 symbols of a block cannot be declared.
- **Core resets and records.** A core reset can drop the result word being handed to the event log; when that word ends a record the log also drops the next one (counted once). A core reset inside a core burst write through the bridge leaves the words before it written.
- **Host interface limits.** A frame that arrives while the parser holds a request is dropped and counted in `RX_DROPPED`. An `SDRAM_DATA` access that the memory unit has claimed waits for its word without a time limit, as the bridge's SDRAM burst engine does, so a fault that stopped the SDRAM host port would hold the bridge until a mem reset. The memory unit's register block still drops a second request that comes while one waits, which the bridge, waiting for every answer, can no longer send. If the core clock stops mid-access the bridge answers busy after 8,191 mem cycles and a write in flight may or may not have happened. The host tool keeps one request outstanding. `BUILD_ID` is not set by the flow. The sequence-end case lowers the testbench host's last number to 3, so the bridge's own end of the number space is not reached at the pins. A frame within about 2 us of the resets' release is not stored (the receive FIFO is not ready), and the harness resends its first open.
- **Flash.** After a mem reset with no flash fitted, flash commands and reboots are answered busy for 4.3 s. The verify does not cover page 0, which the host tool reads back instead. The invalidate of page 0 rests on the device skipping whatever comes before the image's sync word. A flash timeout can come one status poll after the 2^29 cycles.
- **Checks that rest on one part of a fix.** After a block voided before its first cycle, the slip detector's fix alone makes every case at the pins pass (`slip_after_void_*`, `slip_after_two_voids`), so the counting stage's drop of a finished block's queued slip is shown only by the chain bench (`void_after_end_slip`). The result FIFO's two-sample pointer rule has no test, because Verilator has no skew between bits. BLOCK_SYMBOLS must be at least 3,072 by the reasoning in the specification; the chain bench saw a wrong word at 2,850 and none at 2,925 on one seed. The audit of configuration values covered every reset branch that reads state and a first-edge trace of the flops with one, not every pipeline flop without one: data pipelines in the link trainer and the eye scan were judged harmless because they are written before use. `playback_stop_sweep.case` times its stops from the playback reader's internal state and fails, rather than passes, if those names change; `statistics_status_reset_value.case` fails before the fix only with random start values, on its own seed (eight other seeds were tried by hand).
- **Testbench limits.** Verilator is two-state, and the four-state run sends training words only, so it shows nothing about the chain under blocks; the error-vector unit's per-point valid flags are unknown there after a core reset until the next block start. The PLL model locks in 1 us, and the outcome of a lost clock rests on its dropping lock 1.5 input periods after the input stops. Jitter is on data edges only, so the per-gap eye tracking is not exercised. Host cases start the PHY reset timer at its end value (the 10 ms hold is not simulated) and the flash busy times are shortened a thousandfold. The histogram comparison finds the RAMs by their scope names. The event log's ring wrap (524,288 words) and its overflow without a reset are shown only in the memory bench. `live_reset_mem.case` depends on a record starting within 8 core cycles of the reset's end. Reset cases with statistics use long block gaps. The netlist smoke run uses its own synthesis, so the carry trim of the bitstream's netlist is not simulated.
- **Checks that see less than they might.** nextpnr models no clock skew and the constraints carry no I/O delays, so the interface budgets (LVDS eye, SDRAM read capture, RGMII, SPI) are not checked by place and route; their assumed figures are in the specification. The routed crossing check takes the latest arrival nextpnr reports at a capture register, which for the reset synchronizers includes the reset pin (up to 7.2 ns against 8). Block RAM inputs are not checked as register inputs. `mem-boundaries` and `host-port-depth` check paths inside the memory and host units and their ports, not paths between other units. Out-of-context figures are taken from the working tree of the time.
- **Refused stimuli.** The model refuses cases whose outcome depends on clock phase or pipeline latency (listed in the specification); the relock windows after a stopped forwarded clock come from the testbench PLL model and only hardware can show the real ones.
- **Hardware-only questions.** Eye training, the cascaded right-side PLL, the SDRAM and RGMII phases, the flash part and the golden-image fallback are shown only in simulation; no board exists.
- **Bridge nonce.** After reconfiguration the bridge nonce comes from a counter sampled when the open-session request arrives, so it has timing randomness only.
- **PHY reset and resets.** `reset_request` drives the reset synchronizers' asynchronous inputs through two LUT levels; its counter only counts down, so a glitch can only drop the request for an instant.
