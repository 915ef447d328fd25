# Bit-exact model

The model produces every stimulus of the analyzer's tests and the result stream the RTL must write for it. It is a static C++17 library, `libsamodel`, and a command-line tool, `samodel`. The testbench links the library and calls it in-process. The tool writes the same data to files.

Build it with `make model-build` (out of tree in `build/model/`) and test it with `make model-test`. `make accept` runs the full-size acceptance and writes `runs/accept-<date>.md`, with a letter added for a later run on the same day. `MODEL_ACCEPT_THREADS` sets its thread count (12 by default). Besides the float receiver with the design's algorithm, the BER runs use a second one with the per-symbol phase search that one phase per core cycle replaced (`FloatReceiver::Search::per_symbol_squared`), and the record gives both ratios.

## Library

Everything is in namespace `samodel`, and `samodel/samodel.hpp` includes all of it.

| Header | Contents |
|---|---|
| `case_file.hpp` | `Case`, `load_case()`, `parse_case()`, `format_case()`. A bad line throws `CaseError` naming the file and line |
| `pattern.hpp` | PRBS registers and checkers, Gray mapping, `Transmitter` |
| `channel.hpp` | `Channel` (carrier phase, noise, int8 quantization) and `Stimulus`, which yields the forwarded symbols block by block |
| `receiver.hpp` | `FixedReceiver` (bit-exact), `FloatReceiver` (double-precision reference), the fixed-point pieces in `samodel::fixed`, and `decode_block()` |
| `records.hpp` | Block, slip and void records, the header word and its CRC |
| `link.hpp` | `LinkEncoder` (4-bit words of all 17 pairs and the clock state per link cycle), `block_timing()`, `link_outcomes()` |
| `stream.hpp` | `expected_stream()`: the whole result stream of a case |

A typical harness loop:

```cpp
samodel::Case c = samodel::load_case(path);
samodel::LinkEncoder link(c);
samodel::LinkCycle cycle;
while (link.next(cycle)) drive_pins(cycle);             // cycle.word[pair], cycle.clock_l, cycle.clock_r
samodel::ExpectedStream expected = samodel::expected_stream(c);
compare(expected.words, words_read_from_the_design);
```

`FixedReceiver::run()` takes one block of one polarization and returns what the counting stage commits for it. Given a `BlockTrace`, it also records every intermediate value per symbol (phase, table index, derotated symbol, the 16 window sums, chosen phase and quadrant count of the symbol's core cycle, decision, rotation and the rotation the counting stage used), which is what an RTL probe should be compared with.

## Command line

| Command | Output |
|---|---|
| `samodel gen CASE DIR` | `symbols.bin` (XI, XQ, YI, YQ as int8 for every forwarded symbol, blocks back to back), `blocks.txt` (one line per block) and `expected.txt` (result stream, one hex word per line) |
| `samodel run CASE` | Per-block results of both polarizations, or the void cause |
| `samodel trace CASE BLOCK X\|Y` | Per-symbol trace of one block |
| `samodel accept` | Acceptance runs (`--threads`, `--out`, `--cases`, `--commit`, `--date`, `--esn0`, `--quick`) |

A reset in a case (`reset DOMAIN B C [N]`) holds its domain for N link cycles from cycle C of block B. Without N it lasts 16 link cycles, as long as the testbench holds a reset request. A link reset stops that side's framer but not its training. It voids the block it begins in with cause 9 or 10, and a block whose start-of-block cycle it covers with cause 12, because that side misses the start and the other side's start waits alone (`tests/cases/review_link_r_reset_across_blocks.case`). A reset that lies wholly in a gap costs nothing. A core reset drops every block that has started and not yet committed. The chain writes one void record with cause 13 for all of them, and when the reset falls inside a block the merger closes that block with a second one.

A lost right-side clock (`lost_clock r`) voids the block it stops in with cause 7 once the heartbeat times out, and the block before a gap when it stops by gap cycle 8. From gap cycle 12 on that block is intact. A stop over a start-of-block cycle voids that block with cause 12.

A lost forwarded clock (`lost_clock l`) takes the link PLL's lock, and with it both link clocks. The merger voids the block in flight with cause 8 within a few cycles, however short the stop, so a left-side stop never gives cause 6. The block before a gap is voided when the stop begins by gap cycle 12 and is intact from gap cycle 20 on. Neither side reports a start of block until its framer leaves reset after the relock, about 583 link cycles after the clock returns on the left and 708 on the right in the testbench (1,000 ns of lock time per PLL, then the edge clock start-up). A start that comes at most 8 cycles before the stop begins, during the stop, or less than 560 cycles after it ends therefore leaves no record (`tests/cases/lost_clock_mid_block.case`). These windows follow the testbench's PLL model. On the board they scale with the real lock time, which only hardware can show.

Training is followed cycle by cycle (`training_starts()`): the sweep slots that the reference's training runs allow, the descent to the centres, and the aligning start. A side is taken to find its reference in the first training stretch long enough to report the next start after it, at most four search taps late in the initial training. With minimum gaps and `training 0`, blocks 1 to 23 are void with cause 15 and block 24 is the first valid one. Block 0 of such a case, and any block whose start comes while both sides still search, writes no record.

A case whose outcome depends on clock phase, eye position or pipeline latency is refused with an error rather than given a guessed stream. These are:

* a link reset or lost right-side clock that begins or ends within 16 link cycles after a start-of-block cycle, or a link reset that begins within 16 link cycles of a block's first gap cycle,
* a lost right-side clock that begins at gap cycle 9, 10 or 11, or a stop shorter than 128 link cycles inside a block or by gap cycle 11,
* a lost forwarded clock that begins 9 to 23 link cycles after a start-of-block cycle or at gap cycle 13 to 19, or is followed by a start of block 560 to 739 link cycles after it ends,
* the first start of block after a lost forwarded clock when either `ppm` setting is not 0, because the relock restarts both edge clocks and whether a pair's word boundary moves (cause 2 or 3) then depends on their phase,
* a lost forwarded clock in a case with `stall`, before both sides are trained, or with another lost clock or a link or core reset from its beginning to 740 link cycles after its end,
* a core reset within 256 link cycles of a commit, from 48 link cycles before to 16 after a block start, or from 16 before to 64 after a block's end,
* training whose outcome changes with the cycle in which the reference is found (tried for every cycle of the window) or with the depth of the descent to the centres (24 to 119 taps, the range for any eye of 16 taps or more with 80 taps to a bit).

## Stimulus

The transmitter and the channel start at symbol 0 of block 0 and run without a break, so the symbols that fall in the gaps (two per gap cycle) are generated and dropped. Both polarizations share one carrier: frequency offset, Wiener phase noise, the constant rotation and injected phase steps apply to X and Y alike, while the additive noise of each is independent. A phase step that names a polarization (`slip B K S X` or `Y`) turns that polarization alone. Each PRBS generator starts from a state drawn from the case seed.
