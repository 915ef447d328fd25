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
| `make test` | Pin check and its bad-input cases, I/O ring trial, lint (Verilator and `read_slang`), model unit tests (ctest), unit benches of the link, chain, statistics, memory, host, flash writer and core registers, the testbench models' self-tests, the host tool's tests, the top-level testbench on 4,096-symbol blocks (with zero and with random start values), synthesis, the crossing check and its own cases, pack, and the planted-bug check |
| `make full` | Per-unit area, full-size place and route on four seeds with routed crossing delays and the bitstream, out-of-context unit timing, full-length unit benches, the host tool against the RTL, netlist smoke test, line coverage and the four-state Icarus run |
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
- Top-level testbench at the pins against the model (`make tb-run`: 68 passed and 1 listed miss in CI at commit 1d7ca63; 71 passed and 1 listed miss with the cases of `make full` in the coverage run at commit 4babf9a), including histograms compared bin by bin after every merge, error-vector sums, captures drained through the SDRAM, playback of uploaded blocks, the bridge's Murphi counterexamples and planned cases through the RGMII PHY model, and a flash update with power cuts at every step through the SPI flash and boot-selection models. Every case also runs with random start values in every flop without one (`make tb-random-init`). The host tool drives a flash update into the real top level in Verilator (`make hostlink`).
- Unit benches against the model or their own reference: link, chain, statistics, memory, host, flash writer, core registers, and the self-tests of the SDRAM, RGMII PHY and SPI flash models, each seen to fail on planted bad inputs.
- Memory unit rates in full-length runs (`runs/rates-mem.md`, commit 8f321a8): a capture drains in 305 us (361 to 382 us under full load) against 0.4 ms, SDRAM efficiency 95 to 98% against 70%, playback 61.5 Msymbol/s (the requirement's figure is near 43), refresh never late.
- Pins: 84 ports on 102 of 259 pins, checked against the Trellis database, with every clock's FREQUENCY checked against the specification (`flow/pincheck.py`).
- CI (`.ci/run` in a clean checkout of commit 1d7ca63, empty HOME): 35 stages passed, 0 failed, in 829 s.
- Line coverage of `rtl/` over every case is 93.7% (`make tb-coverage` in the full-size run at commit 4babf9a), against 90%.
- Planted bugs: 12 planted rows (M001 to M014 less the two shown equivalent) in the chain, statistics, memory and host RTL, the constraints and the synthesis settings, each caught by its check (`make mutate`).

### Open

- Timing is not closed. The full-size place and route of commit 4babf9a (`runs/full-2026-12-21-4babf9aeae.md`, `--placer static --router router1`, no regions) routed seeds 1 and 3: on the committed seed 1 the core clock reached 89.29 MHz against 90 and the mem clock 92.61 MHz against 125, while both link clocks (158.5 and 157.8 MHz) and the PHY receive clock (152.8 MHz) met theirs; seed 3 reached 65.49 MHz core and 102.60 MHz mem. Seeds 2 and 4 were stopped while still routing after 72 minutes. The routed crossing check reported 71 problems that the netlist check of the same commit does not (see Known issues). The design packs to 73.3% of the logic cells there. The worst paths are long routes between units placed far apart at this fill, not logic depth (see Known issues), and no timed bitstream exists.
- Area: the whole design, every unit included, packs to 61,276 of 83,640 logic cells (73.3%) and 198 of 208 block RAMs in the full-size run of commit 4babf9a, over the specification's limit of about 70%. `make area` counts 58,476 cells (69.9%) with the hierarchy kept at the same commit; the specification's area table gives both and says why the packed figure decides. In that run the `area` target itself failed, because the synthesis report check had been moved under it by mistake (fixed in commit 40b36be).
- The four-state Icarus run (`make tb-icarus`, commits 25e6b51 and 4babf9a) fails: `trigger_out`, `flash_mosi` and the tristate control of `reboot_n` are unknown in every check after all domains leave reset, although every flop behind them has a reset or a configuration value in the RTL. The cause was not found. The netlist smoke test (`make tb-smoke-netlist`, commit 4babf9a) fails before the first clock, because the testbench's `DP16KD` model does not cover the 4,096 x 4 ports of the histogram banks.
- The joint-polarization search (the field upgrade) is specified but not built.

## Known issues

- **Timing.** The core clock's worst path on the committed seed runs from the link merger's block-start register across the device into the error-vector lanes' LUT-RAM write (11.20 ns against 11.11, 3.97 and 2.29 ns of it in two hops), and the mem clock's from the capture drain's FIFO write into the event log's result FIFO through two hops of 3.6 and 3.0 ns. The chain's clock enable and block markers fan out from the merger to every unit of both chains and the statistics, so the next fix is a registered copy of them per unit, decided a cycle earlier, and registers on the cross-unit handshakes of the memory unit. The trials before it (`runs/trial-2026-12-20-router-floorplan.md`) and this run show that region constraints cannot yet be used to hold units together at this size.
- **Routed crossing check.** On the routed netlist of commit 4babf9a the crossing check reported 71 problems where the check on the synthesized netlist found none: the register bus's held words captured by its `cdc_request_*` and `cdc_answer_data` registers (64), which the routed check did not recognise, the asynchronous reset assertions of the link resets (6), which the rules allow but the routed check does not exempt, and one held address bit captured by a statistics register that synthesis seems to have merged with the bus's capture register. Not yet worked through (`runs/full-2026-12-21-4babf9aeae.md`).
- **Units over their estimates.** The link receiver (about 2.4 times its 2,800 LUTs), the frequency path (74 multipliers against 36, because one product lane cannot keep up with back-to-back short blocks), the slip detectors and decoders, the error-vector statistics and the host unit are more than their estimates, and the histograms and error vectors use many more block RAMs than estimated. The specification's area table says where each one spends it. The block RAMs are nearly all used (198 of 208 at commit 3728040), which leaves little room to trade RAM for logic again.
- **Out-of-context margins.** Several units miss the third of margin out of context while meeting their real clocks there: the link domains (149 to 166 MHz against 166.7, `runs/ooc-link-3.md`), the memory unit's mem clock (135 to 139 MHz, `runs/ooc-mem.md`), the host unit's mem clock on two of three seeds (159 and 166.2 MHz, `runs/ooc-host.md`), the error vectors' commit engine (117.7 MHz on one seed, `runs/ooc-area-cuts.md`) and the slip detector and counting stage (`runs/ooc-freq-decoder-counter.md`). Seed-to-seed spread on one netlist is up to 30 MHz.
- **Floorplan.** nextpnr 0.11's strict legaliser cannot place a large region-constrained design in useful time, and smaller regions lowered the placed clock estimates, so the runs use no regions (`runs/trial-2026-12-20-router-floorplan.md`). The joint upgrade's crossing between the two phase searches is therefore not constrained (design review D13).
- **Histogram start hold.** The link merger does not take the histograms' start hold, so with 4,096-symbol blocks at the minimum gap the third block is not binned (`statistics_back_to_back.case`, a listed miss; design review D18). At full size this needs seven voided blocks in a row.
- **Link training.** A start of block that follows data by fewer than 10 training words leaves no record at all (design review D12). The eye scan makes a side that locks late in the front end's 4,096 training cycles align after block 0 has started (D8). Training from gaps alone takes 23 blocks (about 6 ms at full size).
- **16-QAM unwrap margin.** With one phase per core cycle and the L1 distance the unwrap has about 3 dB of margin below the 16-QAM operating points, against at least 3.5 dB before (D7), and 16-QAM with 4 test phases makes decision errors without noise at windows shorter than 63 symbols.
- **Slips at or before the quadrant lock** (about the first 40 symbols of a block) cannot be found, because the PRBS prediction does not exist yet. With one slip in every block's first 256 symbols, as the acceptance's four-span placement puts them, 95.7 to 96.4% of all injected slips are found; with slips placed uniformly, 99.92%. A slip in the last 7 symbols of a block cannot be declared.
- **Core resets and records.** A core reset can drop the result word being handed to the event log; when that word ends a record the log also drops the next one (counted once). A core reset inside a core burst write through the bridge leaves the words before it written.
- **Host interface limits.** A frame that arrives while the parser holds a request is dropped and counted in `RX_DROPPED`. An `SDRAM_DATA` read behind heavy traffic is answered 0 by the bridge although the access completes. If the core clock stops mid-access the bridge answers busy after 8,191 mem cycles and a write in flight may or may not have happened. The host tool keeps one request outstanding. `BUILD_ID` is not set by the flow. Planned bridge case 15 (sequence end) is not written, and cases 12, 17, 19 and 24 run only in the unit benches.
- **Flash.** After a mem reset with no flash fitted, flash commands and reboots are answered busy for 4.3 s. The verify does not cover page 0, which the host tool reads back instead. The invalidate of page 0 rests on the device skipping whatever comes before the image's sync word.
- **Testbench limits.** Verilator is two-state. The PLL model locks in 1 us, and the outcome of a lost clock rests on its dropping lock 1.5 input periods after the input stops. Jitter is on data edges only, so the per-gap eye tracking is not exercised. Host cases start the PHY reset timer at its end value and the flash busy times are shortened a thousandfold. The histogram comparison finds the RAMs by their scope names. No top-level case measures bridge latency during playback (R12, shown in the memory bench) or the event log's overflow (shown in the memory bench).
- **Checks that see less than they might.** nextpnr models no clock skew and the constraints carry no I/O delays, so the interface budgets (LVDS eye, SDRAM read capture, RGMII, SPI) are not checked by place and route; their assumed figures are in the specification. The crossing check on the netlist stops at dual-clock block RAMs, which rely on the FIFO protocol around them. Out-of-context figures are taken from the working tree of the time.
- **Refused stimuli.** The model refuses cases whose outcome depends on clock phase or pipeline latency (listed in the specification); the relock windows after a stopped forwarded clock come from the testbench PLL model and only hardware can show the real ones.
- **Hardware-only questions.** Eye training, the cascaded right-side PLL, the SDRAM and RGMII phases, the flash part and the golden-image fallback are shown only in simulation; no board exists.
- **Bridge nonce.** After reconfiguration the bridge nonce comes from a counter sampled when the open-session request arrives, so it has timing randomness only.
