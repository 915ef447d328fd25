# Out-of-context timing and area of host_unit

The host unit (`rtl/host/host_unit.sv`: RGMII receiver, receive FIFO, frame parser, register bridge, transmitter, mem registers and the crossing to the core register port) was placed and routed alone with `flow/ooc.sh host host_unit 166.7 N`: Yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 166.7`, one process a seed. All three clocks (clk_mem, clk_eth_rx, clk_core) are constrained at 166.7 MHz, a third above 125 MHz, which puts core a long way above its 90 MHz. The pin cells (`rgmii_io.sv`) sit outside host_unit and are not in these figures.

## Result

clk_eth_rx and clk_core meet the target on every seed of the final run. clk_mem reaches 166.2, 168.5 and 159.0 MHz on seeds 1 to 3, so it meets the one-third margin (166.7 MHz) on seed 2 only and misses it by 0.3% and 4.6% on the others. The requirement of two seeds in three is not met. The second round below took clk_mem there from 127 to 135 MHz. The first round is kept after it.

### Second round

A routed trial of the whole design (commit 9fb36e9, seed 1) reached 114.4 MHz on clk_mem, with the worst path of 8.74 ns and 15 logic levels from the parser's held header into the bridge's `is_next_r`. That path was the sequence-number difference (a 33-bit subtraction) and its compares feeding one register stage. The checks now take two registered stages ahead of the decision: the difference, the nonce compares split in 16-bit halves, the header checks and the payload-length compares first, then their reductions to the rows of the decision table. The header and the protocol state do not change in the lookup, so the extra cycle changes no decision (specification, Bridge pipeline, which also gives the pipeline rule for the longer lookup).

Out of context the worst paths were spread over the whole unit once the bridge's were gone, each a few levels of logic with most of the delay in routing. These were registered one at a time, each run showing the next:

* The register ports' ack, busy flag and read data, and the mem port's 64-cycle limit, are registered before REG_WAIT acts on them, and the word's port is held from REG_PREPARE. A word takes one more mem cycle.
* host_regs registers the request on arrival and decodes the range and the written words into flags at the same time, and the read data is an AND-OR of the registers behind a one-hot select. It now acks two cycles after the request. The domain reset counters load a cycle after the write.
* The parser keeps the frame type, the payload word count, the minimum ARP length and the four tail bytes as registers for the mark, checks the fixed fields a cycle after each byte, and shifts the header and the return address in a cycle late. The last fixed field is byte 41, so a late mismatch cannot change a verdict, and the last header byte is still in place three cycles before the mark.
* The transmitter counts the frame down to its last byte, adds each checksum term a byte late and folds the sum in two steps, and marks the word boundaries and the start of the payload a byte ahead.
* The bridge's SDRAM read count ends on a stored last index, and the cache address and the write flag come from registers.

| Run (seeds 1 / 2 / 3) | clk_mem MHz | clk_eth_rx MHz | clk_core MHz | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| before (first round's committed RTL) | 130.17 / 135.19 / 126.90 | 184.64 / 210.75 / 198.29 | 210.22 / 221.43 / 219.11 | 4,029 | 2,637 |
| bridge checks in two stages, port outcome registered (commit of this round's first step) | 130.74 / 131.11 / 123.56 | 210.22 / 219.54 / 206.91 | 198.61 / 204.12 / 193.50 | 4,020 | 2,731 |
| all of the above, host_regs still holding unused address bits | 156.18 / 155.88 / 150.29 | 185.98 / 194.89 / 194.82 | 215.38 / 212.18 / 168.12 | 3,981 | 2,859 |
| final: the same logic with the unused bits removed | 166.22 / 168.52 / 159.01 | 219.20 / 215.38 / 204.04 | 226.71 / 207.68 / 225.68 | 3,978 | 2,859 |
| target | 166.7 | 166.7 | 166.7 | | |

Figures are from `flow/ooc.sh host host_unit 166.7 3` run under another folder name, three seeds side by side, with the packed counts of seed 1. The last two rows are logically the same design (synthesis removed the unused bits anyway, and the packed counts differ by three cells), yet their clk_mem figures differ by 6 to 9%, and clk_core once fell to 160.3 MHz on seed 3 with no change on its side. Placement alone moves the figures that much, so only the trend over several runs is meaningful, and the seed that meets 166.7 MHz does so by a margin well inside that spread.

The worst paths of the final run are 6.02 ns on seed 1 and 6.29 ns on seed 3, both from the parser's EtherType register through the frame-type compare into the expected-byte registers (1.65 ns of logic, 4.4 to 4.6 ns of routing), and 5.93 ns on seed 2 in the parser's capture decision. The payload word counter's enable, the accept decision at the mark, the bridge's decision register (its inputs include the flash writer's ready), the bridge's payload streamer enable and the transmitter's header multiplexer were each worst on one seed of the runs before, at 6.0 to 6.7 ns. Two further changes were tried and dropped because their runs came out lower (161.3 / 166.3 / 159.7 and 155.2 / 150.4 / 154.2 MHz), which is inside the spread above: the frame type compared as the EtherType is loaded, and the payload word count stepped a cycle after each RAM write.

### First round

| Step | clk_mem MHz | clk_eth_rx MHz | clk_core MHz |
|---|---|---|---|
| first build (seeds 1, 2) | 74.3 / 74.7 | 158.4 / 156.2 | 216.0 / 200.4 |
| request checks registered before the decision, parser sums checked a cycle later | 101.2 / 102.5 / 93.4 | 159.9 / 145.0 / 150.6 | 217.9 / 185.7 / 202.6 |
| FIFO room registered, UDP checksum check in three stages during the FCS bytes | 109.2 / 108.0 / 102.5 | 188.6 / 195.3 / 203.5 | 187.9 / 183.8 / 201.7 |
| payload word and REBOOT key check registered | 111.1 / 113.4 / 118.1 | 200.3 / 187.5 / 188.2 | 186.5 / 206.4 / 207.8 |
| opcode flags registered, transmit lengths set at the start, FCS a byte behind the output | 116.5 / 110.1 / 112.4 | 198.0 / 208.7 / 177.8 | 226.6 / 229.9 / 185.8 |
| decision registered (CHECK), cache writes and parser input registered | 124.3 / 122.3 / 120.3 | 213.8 / 179.6 / 194.3 | 207.6 / 202.3 / 204.6 |
| last word of a register burst known a cycle ahead | 124.3 / 127.3 / 123.0 | 221.1 / 219.6 / 201.1 | 182.9 / 235.6 / 210.3 |
| header word loaded a cycle ahead in the transmitter | 122.3 / 125.7 / 125.0 | 210.6 / 199.3 / 205.8 | 206.4 / 148.5 / 196.2 |
| committed RTL: payload word count from the parser, register outcome acted on a cycle later (REG_NEXT) (seeds 1, 2) | 130.2 / 135.2 | 184.6 / 210.8 | 210.2 / 221.4 |
| target | 166.7 | 166.7 | 166.7 |

Figures are nextpnr's routed Fmax for seeds 1 / 2 / 3; the first and last rows ran two seeds.

The first build missed 125 MHz by far. Its worst path ran from the held request's header through the bad-request checks (a 24-bit add for the burst end, the payload word count), the sequence comparisons and the decision into the engines' enables, 13.5 ns. The request's checks are now registered in the cycle after the bridge sees the request, the decision in the next, and the decision is carried out in a third (specification, Bridge pipeline). Only the bridge writes the protocol state, so nothing changes between these cycles. The next paths were the parser's one's-complement folds, which are now checked in a pipeline that finishes during the four FCS bytes that a good frame must carry after its datagram, and the transmitter's header multiplexer, which now loads the next 32-bit header word a cycle before its first byte is sent.

The worst path left on seed 1 (7.7 ns) runs from the register port's ack and the crossing's busy flag through the REG_WAIT decision into the payload streamer's enable; on seed 2 (7.4 ns) from the held request's header through the register access into the enables of host_regs' reset-request counters. Closing 166.7 MHz would need the register port's outcome and the mem register port's request registered once more; neither was tried.

## Size

Packed figures of the second round's final run (seed 1):

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          TRELLIS_FF:    2859/  83640     3%
Info: 	        TRELLIS_COMB:    3978/  83640     4%
Info: 	        TRELLIS_RAMW:       3/  10455     0%
```

The per-module figures below are from the first round (4,029 logic cells and 2,637 flip-flops packed), before the second round added about 220 flip-flops of pipeline registers.

Each module synthesized alone (`synth_ecp5 -nowidelut`, LUT4 / CCU2C / flip-flops):

| Module | LUT4 | CCU2C | FF | RAM |
|---|---|---|---|---|
| eth_tx | 849 | 59 | 200 | |
| host_bridge | 915 | 132 | 897 | |
| host_regs (identification, Ethernet, MDIO, resets) | 512 | 103 | 474 | |
| eth_parser | 331 | 112 | 595 | |
| eth_rx_mac | 114 | 13 | 63 | |
| reg_crossing | 60 | 12 | 207 | |
| host_rx_fifo | 38 | 9 | 51 | 3 LUT RAMs of 16 x 4 |
| request RAM and response cache | | | | 2 DP16KD |

The estimate for the Ethernet MAC, register bridge and flash writer together is 3,600 LUTs and 8 RAMs. The host unit alone packs to 4,029 logic cells and 2 block RAMs, and the flash writer adds about 770 LUT4 and CCU2C halves when synthesized alone (`rtl/host/flash_writer.sv`), so the three are about 4,800 against 3,600. The RAMs are well under the estimate: the receive FIFO is 16 entries of distributed RAM instead of a block RAM, and the request RAM and the response cache are one block RAM each, two slots of 256 words.

The largest parts are multiplexers, which cost about one LUT4 a selectable bit without wide-LUT muxes. The transmitter's header multiplexer selects among about 530 variable bits (IPv4 and UDP headers, the response header with both nonces and the sequence number, and the ARP reply's own layout) and costs about 560 LUT4 of the 849; the ARP layout alone is about 140. The bridge holds the response registers that the transmitter reads (about 250 bits, each loaded from the held request or the running request's return address) and the protocol state, and host_regs holds a read multiplexer over 15 registers and four 32-bit frame counters. One comparison of the sequence number against the last number replaced three 33-bit adders and comparators (1,175 to 946 LUT4 in the bridge), and a table of the first 64 byte positions replaced the parser's range comparators (183 to 112 CCU2C).

## Not checked

These runs time host_unit without its pin cells; the RGMII input and output timing is a budget in the specification and only hardware can show it. The clk_mem margin is measured out of context only. The full-size trial that found the 8.74 ns path ran before the second round, and the whole design has not been placed and routed again since. clk_mem meets 166.7 MHz out of context on one seed of three in the final run.
