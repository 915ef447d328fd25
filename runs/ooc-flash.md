# Out-of-context timing of flash_writer

The flash writer with its SPI byte shifter was placed and routed alone with `make ooc-flash` (`flow/ooc.sh flash flash_writer 166.7 3`): Yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 166.7` on seeds 1 to 3. The target is the mem clock of 125 MHz plus a third. Its ports are fabric ports out of context, so the paths through the USRMCLK primitive and the bank 8 pins are not in these figures (the specification gives their budget with assumed figures).

## Result

The target is met on all three seeds.

| Commit | Change | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---|---|---|---|
| (first build, not committed) | | 170.53 | 181.19 | 180.60 |
| 3153c47 | chip-select gap after a reset, before the first status poll | 160.90 | 160.85 | 167.70 |
| c0cc7c4 | end of a transaction's data kept as a flag | 181.65 | 178.60 | 172.32 |
| target | | 166.7 | 166.7 | 166.7 |

Figures are nextpnr's routed Fmax. The unit bench's first run showed that the writer dropped chip select again 16 ns after a mem reset, against the flash's 50 ns deselect time, so a reset now enters the chip-select gap before the first status poll. That moved the placement, and two seeds missed on the payload handshake:

```
clk-to-q  0.40  0.40 Source flash_write_ready_..._TRELLIS_FF_Q_2.Q
logic     0.18  1.24 Source flash_write_ready_LUT4_Z_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z.F
...
logic     0.18  5.92 Source flash_write_valid_..._TRELLIS_FF_Q_CE_LUT4_Z.F
setup     0.00  6.22 Source flash_write_valid_..._TRELLIS_FF_Q_1.CE
1.48 ns logic, 4.74 ns routing
```

The payload ready compared the 23-bit byte count with the transaction's length, and the handshake then enabled the 32-bit word register. The end of the data is now a flag set when the last byte completes, so the ready is an AND of registered bits. The worst path of seed 3 now runs from a state flop through the launch decision into the chip-select enable, 1.48 ns of logic and 4.33 ns of routing.

## Size

From seed 1 of c0cc7c4:

| Cell | Count |
|---|---|
| LUT4 (synthesis) | 575 |
| CCU2C (synthesis, 2 LUTs each) | 97 |
| TRELLIS_COMB (placed) | 819 |
| TRELLIS_FF | 460 |
| DP16KD, MULT18X18D | 0 |

The requirements estimate 3,600 LUTs and 8 RAMs for the Ethernet MAC, register bridge and flash writer together. The writer needs no RAM, because page data streams between the bridge's payload handshakes and the shifter. Most of the flip-flops are the 32-bit address, verify length, verify CRC, running CRC, page word and read word registers, the 30-bit poll timer and the 17-bit reboot timer.

Not checked here: the paths to and from the pins, which only the place and route of the full design can show.
