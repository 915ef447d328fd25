# Model acceptance run, 2026-12-20d

This run was made by `make accept` (`samodel accept`) on the model at commit f3d2a7e. Every block is 65,536 symbols, the linewidth-symbol product is 10^-5 and the frequency offset of each block is drawn uniformly from 10^-4 to 0.02 turn per symbol with a random sign. The stimuli are the `tests/cases/accept_*.case` files written by the same run. BER counts every tributary of both polarizations. As in the analyzer, a block whose slip queue overflowed (void cause 14) adds no bits or errors; the raw figures that include such blocks are given too.

## Operating points

The Es/N0 for a BER of 10^-3 was found by bisection on the fixed receiver's BER over the blocks whose frequency estimates did not fail and in which no tributary lost sync (see below), with 32 blocks per probe.

| Mode | Es/N0 (dB) | Probes (Es/N0: BER, blocks left out) |
|---|---|---|
| 16-QAM differential | 17.37 | 17.00: 1.51e-03, 0; 19.50: 5.25e-05, 0; 18.25: 3.34e-04, 0; 17.63: 7.12e-04, 0; 17.31: 1.06e-03, 0; 17.47: 8.74e-04, 0; 17.39: 9.59e-04, 0; 17.35: 1.02e-03, 0;  |
| 16-QAM non-differential | 17.18 | 17.00: 1.22e-03, 0; 19.50: 3.98e-05, 0; 18.25: 2.68e-04, 0; 17.63: 5.89e-04, 0; 17.31: 8.55e-04, 0; 17.16: 1.00e-03, 0; 17.23: 9.57e-04, 0; 17.20: 9.86e-04, 0;  |
| QPSK differential | 10.45 | 10.00: 1.79e-03, 0; 12.00: 9.59e-05, 0; 11.00: 4.85e-04, 0; 10.50: 9.53e-04, 0; 10.25: 1.33e-03, 0; 10.38: 1.11e-03, 0; 10.44: 1.03e-03, 0; 10.47: 9.86e-04, 0;  |

## BER of the fixed receiver against the float receiver

Both receivers decode the same int8 symbols with the same algorithm (one phase per core cycle, L1 distance). The interval is a 95% paired bootstrap over blocks. Target: the ratio within 10% of 1.

| Mode | Blocks | Bits (fixed) | Errors fixed | Errors float | BER fixed | BER float | Ratio | 95% interval | Voided fixed/float | Met |
|---|---|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | 800 | 419117558 | 411742 | 403870 | 9.824e-04 | 9.636e-04 | 1.0195 | 1.0152 to 1.0238 | 0/0 | yes |
| 16-QAM non-differential | 800 | 419119805 | 416458 | 408947 | 9.936e-04 | 9.757e-04 | 1.0184 | 1.0146 to 1.0220 | 0/0 | yes |
| QPSK differential | 800 | 209581192 | 213677 | 212360 | 1.020e-03 | 1.013e-03 | 1.0062 | 1.0027 to 1.0097 | 0/0 | yes |

The same comparison over the blocks in which neither receiver's frequency estimate failed on either polarization:

| Mode | Blocks kept | Bits | Errors fixed | Errors float | BER fixed | BER float | Ratio | 95% interval |
|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | 800 | 419117558 | 411742 | 403870 | 9.824e-04 | 9.636e-04 | 1.0195 | 1.0152 to 1.0238 |
| 16-QAM non-differential | 800 | 419119805 | 416458 | 408947 | 9.936e-04 | 9.757e-04 | 1.0184 | 1.0146 to 1.0220 |
| QPSK differential | 800 | 209581192 | 213677 | 212360 | 1.020e-03 | 1.013e-03 | 1.0062 | 1.0027 to 1.0097 |

And over the blocks that also have no tributary with its sync-lost flag set in either receiver (a checker locked to a wrong stream):

| Mode | Blocks kept | Bits | Errors fixed | Errors float | BER fixed | BER float | Ratio | 95% interval |
|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | 800 | 419117558 | 411742 | 403870 | 9.824e-04 | 9.636e-04 | 1.0195 | 1.0152 to 1.0238 |
| 16-QAM non-differential | 800 | 419119805 | 416458 | 408947 | 9.936e-04 | 9.757e-04 | 1.0184 | 1.0146 to 1.0220 |
| QPSK differential | 800 | 209581192 | 213677 | 212360 | 1.020e-03 | 1.013e-03 | 1.0062 | 1.0027 to 1.0097 |

| Mode | Tributaries with sync lost in blocks with good estimates, fixed | float |
|---|---|---|
| 16-QAM differential | 0 | 0 |
| 16-QAM non-differential | 0 | 0 |
| QPSK differential | 0 | 0 |

Raw figures, every block included:

| Mode | Bits | Errors fixed | Errors float | BER fixed | BER float |
|---|---|---|---|---|---|
| 16-QAM differential | 419117558 | 411742 | 403870 | 9.824e-04 | 9.636e-04 |
| 16-QAM non-differential | 419119805 | 416458 | 408947 | 9.936e-04 | 9.757e-04 |
| QPSK differential | 209581192 | 213677 | 212360 | 1.020e-03 | 1.013e-03 |

## BER against the float receiver with the per-symbol search

A second float receiver runs the phase search that the design used before one phase per core cycle: the clipped squared distance, one chosen phase and one unwrap step per symbol, and a window of 64 symbols centred on each symbol (`FloatReceiver::Search::per_symbol_squared`). It decodes the same symbols with the same estimator, so this ratio includes the cost of the per-cycle search and the L1 distance. Target: the ratio within 10% of 1.

| Mode | Errors fixed | Errors float, per symbol | BER float, per symbol | Ratio | 95% interval | Ratio, good estimates | 95% interval | Voided float | Met |
|---|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | 411742 | 388419 | 9.268e-04 | 1.0600 | 1.0553 to 1.0648 | 1.0600 | 1.0553 to 1.0648 | 0 | yes |
| 16-QAM non-differential | 416458 | 394205 | 9.406e-04 | 1.0565 | 1.0527 to 1.0602 | 1.0565 | 1.0527 to 1.0602 | 0 | yes |
| QPSK differential | 213677 | 205159 | 9.789e-04 | 1.0415 | 1.0375 to 1.0454 | 1.0415 | 1.0375 to 1.0454 | 0 | yes |

## Injected slips

Slips of 1 to 3 quarter turns are injected in two placements. In the first, each block carries four slips: one in its first 256 symbols, two in the middle at least 2,048 symbols apart, and one in its last 1,024 symbols. In the second, each block carries one slip at a symbol drawn uniformly over the whole block. A slip turns both polarizations, and each polarization's chain is scored on its own, so every injected slip gives two trials. A trial is found when a slip is declared with k0 within 16 symbols of the injected symbol and no more than 256 symbols after it. Slips at or before the quadrant lock kq cannot be seen by design and are listed apart. A block whose frequency estimate unwrapped wrongly (see below) is counted in every figure and its trials are also listed apart.

### Four slips per block, one in the first 256 symbols

| Mode | Category | Trials | Found | Fraction | 95% interval | Delay p50 | p99 | max | Wrong step |
|---|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | first 256 symbols | 691 | 691 | 1.0000 | 0.9945 to 1.0000 | 15 | 16 | 16 | 0 |
| 16-QAM differential | middle | 1600 | 1600 | 1.0000 | 0.9976 to 1.0000 | 15 | 15 | 16 | 0 |
| 16-QAM differential | last 1,024 symbols | 800 | 794 | 0.9925 | 0.9837 to 0.9966 | 15 | 15 | 16 | 0 |
| 16-QAM differential | at or before kq (missed by design) | 109 | 0 | 0.0000 | 0.0000 to 0.0340 | nan | nan | nan | 0 |
| 16-QAM differential | in blocks with a failed estimate | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM differential | in blocks with a tributary that lost sync | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM differential | after kq, good estimate, no sync lost | 3091 | 3085 | 0.9981 | 0.9958 to 0.9991 | 15 | 15 | 16 | 0 |
| 16-QAM differential | all after kq | 3091 | 3085 | 0.9981 | 0.9958 to 0.9991 | 15 | 15 | 16 | 0 |
| 16-QAM differential | all, kq slips included | 3200 | 3085 | 0.9641 | 0.9570 to 0.9700 | 15 | 15 | 16 | 0 |
| 16-QAM differential | false slips (no injected slip within 16) | 0 | | | | | | | |
| 16-QAM non-differential | first 256 symbols | 661 | 661 | 1.0000 | 0.9942 to 1.0000 | 15 | 16 | 16 | 0 |
| 16-QAM non-differential | middle | 1600 | 1600 | 1.0000 | 0.9976 to 1.0000 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | last 1,024 symbols | 800 | 796 | 0.9950 | 0.9872 to 0.9981 | 15 | 16 | 16 | 0 |
| 16-QAM non-differential | at or before kq (missed by design) | 139 | 7 | 0.0504 | 0.0246 to 0.1003 | 16 | 17 | 17 | 0 |
| 16-QAM non-differential | in blocks with a failed estimate | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM non-differential | in blocks with a tributary that lost sync | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM non-differential | after kq, good estimate, no sync lost | 3061 | 3057 | 0.9987 | 0.9966 to 0.9995 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | all after kq | 3061 | 3057 | 0.9987 | 0.9966 to 0.9995 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | all, kq slips included | 3200 | 3064 | 0.9575 | 0.9499 to 0.9640 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | false slips (no injected slip within 16) | 0 | | | | | | | |
| QPSK differential | first 256 symbols | 665 | 665 | 1.0000 | 0.9943 to 1.0000 | 15 | 16 | 16 | 0 |
| QPSK differential | middle | 1600 | 1600 | 1.0000 | 0.9976 to 1.0000 | 15 | 16 | 16 | 0 |
| QPSK differential | last 1,024 symbols | 800 | 796 | 0.9950 | 0.9872 to 0.9981 | 15 | 16 | 16 | 0 |
| QPSK differential | at or before kq (missed by design) | 135 | 0 | 0.0000 | -0.0000 to 0.0277 | nan | nan | nan | 0 |
| QPSK differential | in blocks with a failed estimate | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| QPSK differential | in blocks with a tributary that lost sync | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| QPSK differential | after kq, good estimate, no sync lost | 3065 | 3061 | 0.9987 | 0.9966 to 0.9995 | 15 | 16 | 16 | 0 |
| QPSK differential | all after kq | 3065 | 3061 | 0.9987 | 0.9966 to 0.9995 | 15 | 16 | 16 | 0 |
| QPSK differential | all, kq slips included | 3200 | 3061 | 0.9566 | 0.9489 to 0.9631 | 15 | 16 | 16 | 0 |
| QPSK differential | false slips (no injected slip within 16) | 0 | | | | | | | |

16-QAM differential: 1600 slips injected in 400 blocks, 0 of 800 estimates failed.
16-QAM non-differential: 1600 slips injected in 400 blocks, 0 of 800 estimates failed.
QPSK differential: 1600 slips injected in 400 blocks, 0 of 800 estimates failed.

### One slip per block, placed uniformly

| Mode | Category | Trials | Found | Fraction | 95% interval | Delay p50 | p99 | max | Wrong step |
|---|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | first 256 symbols | 4 | 4 | 1.0000 | 0.5101 to 1.0000 | 15 | 15 | 15 | 0 |
| 16-QAM differential | middle | 2354 | 2354 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 16 | 0 |
| 16-QAM differential | last 1,024 symbols | 40 | 40 | 1.0000 | 0.9124 to 1.0000 | 15 | 15 | 15 | 0 |
| 16-QAM differential | at or before kq (missed by design) | 2 | 0 | 0.0000 | 0.0000 to 0.6576 | nan | nan | nan | 0 |
| 16-QAM differential | in blocks with a failed estimate | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM differential | in blocks with a tributary that lost sync | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM differential | after kq, good estimate, no sync lost | 2398 | 2398 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 16 | 0 |
| 16-QAM differential | all after kq | 2398 | 2398 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 16 | 0 |
| 16-QAM differential | all, kq slips included | 2400 | 2398 | 0.9992 | 0.9970 to 0.9998 | 15 | 16 | 16 | 0 |
| 16-QAM differential | false slips (no injected slip within 16) | 0 | | | | | | | |
| 16-QAM non-differential | first 256 symbols | 8 | 8 | 1.0000 | 0.6756 to 1.0000 | 15 | 15 | 15 | 0 |
| 16-QAM non-differential | middle | 2352 | 2352 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | last 1,024 symbols | 40 | 38 | 0.9500 | 0.8350 to 0.9862 | 15 | 15 | 15 | 0 |
| 16-QAM non-differential | at or before kq (missed by design) | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM non-differential | in blocks with a failed estimate | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM non-differential | in blocks with a tributary that lost sync | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| 16-QAM non-differential | after kq, good estimate, no sync lost | 2400 | 2398 | 0.9992 | 0.9970 to 0.9998 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | all after kq | 2400 | 2398 | 0.9992 | 0.9970 to 0.9998 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | all, kq slips included | 2400 | 2398 | 0.9992 | 0.9970 to 0.9998 | 15 | 16 | 17 | 0 |
| 16-QAM non-differential | false slips (no injected slip within 16) | 0 | | | | | | | |
| QPSK differential | first 256 symbols | 14 | 14 | 1.0000 | 0.7847 to 1.0000 | 15 | 15 | 15 | 0 |
| QPSK differential | middle | 2352 | 2352 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 16 | 0 |
| QPSK differential | last 1,024 symbols | 32 | 32 | 1.0000 | 0.8928 to 1.0000 | 15 | 15 | 15 | 0 |
| QPSK differential | at or before kq (missed by design) | 2 | 0 | 0.0000 | 0.0000 to 0.6576 | nan | nan | nan | 0 |
| QPSK differential | in blocks with a failed estimate | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| QPSK differential | in blocks with a tributary that lost sync | 0 | 0 | nan | nan to nan | nan | nan | nan | 0 |
| QPSK differential | after kq, good estimate, no sync lost | 2398 | 2398 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 16 | 0 |
| QPSK differential | all after kq | 2398 | 2398 | 1.0000 | 0.9984 to 1.0000 | 15 | 16 | 16 | 0 |
| QPSK differential | all, kq slips included | 2400 | 2398 | 0.9992 | 0.9970 to 0.9998 | 15 | 16 | 16 | 0 |
| QPSK differential | false slips (no injected slip within 16) | 0 | | | | | | | |

16-QAM differential: 1200 slips injected in 1200 blocks, 0 of 2400 estimates failed.
16-QAM non-differential: 1200 slips injected in 1200 blocks, 0 of 2400 estimates failed.
QPSK differential: 1200 slips injected in 1200 blocks, 0 of 2400 estimates failed.

### Found over every injected slip

A slip at or before kq is missed whatever its size, so the fraction over every injected slip is lower than the fraction after kq by about the share of slips that fall there.

| Mode | Placement | Trials | At or before kq | Found | Fraction after kq | Fraction of all | 95% interval of all |
|---|---|---|---|---|---|---|---|
| 16-QAM differential | four spans | 3200 | 109 | 3085 | 0.9981 | 0.9641 | 0.9570 to 0.9700 |
| 16-QAM differential | uniform | 2400 | 2 | 2398 | 1.0000 | 0.9992 | 0.9970 to 0.9998 |
| 16-QAM non-differential | four spans | 3200 | 139 | 3064 | 0.9987 | 0.9575 | 0.9499 to 0.9640 |
| 16-QAM non-differential | uniform | 2400 | 0 | 2398 | 0.9992 | 0.9992 | 0.9970 to 0.9998 |
| QPSK differential | four spans | 3200 | 135 | 3061 | 0.9987 | 0.9566 | 0.9489 to 0.9631 |
| QPSK differential | uniform | 2400 | 2 | 2398 | 1.0000 | 0.9992 | 0.9970 to 0.9998 |

## False slips in clean symbols

No slips are injected. Target: no declared slip in 10^8 symbols. Failed estimates and sync-lost tributaries are counted per polarization and block.

| Mode | Symbols (each X and Y) | False slips | Blocks with a slip | Voided blocks | Failed estimates | Sync lost, good estimate | False slips, good estimate | False slips, good estimate and no sync lost | Met |
|---|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | 100007936 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |
| 16-QAM non-differential | 100007936 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |
| QPSK differential | 100007936 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | yes |

## Unwrap margin

The clean stimuli are run again at a lower Es/N0 (their first blocks only, the same symbols apart from the noise level). At every symbol the unwrap's estimate F k + bh/64 + q/4 turn is compared with the channel's carrier phase, and a change of the quarter turn between them is an unwrap slip, whether or not the detector declares it. A block whose frequency estimate failed cannot be followed by any phase search, so its slips are given apart. The window margin is the smallest window sum at least 5 test phases from the chosen one, minus the smallest sum, over the spread of the 16 sums, at the worst symbol of all blocks with a good estimate. No target applies.

| Mode | Es/N0 (dB) | Below the operating point (dB) | Symbols (X and Y) | Failed estimates | Unwrap slips in those blocks | Unwrap slips with a good estimate | Declared slips with a good estimate | Window margin |
|---|---|---|---|---|---|---|---|---|
| 16-QAM differential | 15.37 | 2.0 | 100007936 | 0 | 0 | 0 | 0 | 0.066 |
| 16-QAM differential | 14.37 | 3.0 | 100007936 | 0 | 0 | 0 | 1 | 0.003 |
| 16-QAM differential | 13.87 | 3.5 | 39321600 | 1 | 2183 | 0 | 2 | 0.002 |
| 16-QAM non-differential | 15.18 | 2.0 | 100007936 | 0 | 0 | 0 | 0 | 0.160 |
| 16-QAM non-differential | 14.18 | 3.0 | 100007936 | 2 | 11050 | 0 | 0 | 0.002 |
| QPSK differential | 8.45 | 2.0 | 100007936 | 0 | 0 | 0 | 0 | 0.247 |
| QPSK differential | 7.95 | 2.5 | 39321600 | 0 | 0 | 0 | 0 | 0.243 |
| QPSK differential | 7.45 | 3.0 | 100007936 | 1 | 1804 | 0 | 537 | 0.128 |

## Frequency estimate

The error is F minus the true offset. An estimate that is off by 2^15 units (half a lag-64 turn) or more has resolved a lag ambiguity wrongly and is counted as failed; the rms and maximum are taken over the others. The phase noise itself moves the apparent offset over the 1,440 estimator symbols, so a control run without phase noise isolates the estimator.

| Mode | Run | Estimates | Failed (fixed) | Failed (float) | rms (rad/symbol) | max (rad/symbol) |
|---|---|---|---|---|---|---|
| 16-QAM differential | BER run, linewidth 1e-5 | 1600 | 0 | 0 | 3.08e-04 | 1.03e-03 |
| 16-QAM differential | control, linewidth 0 | 800 | 0 | | 1.99e-04 | 6.05e-04 |
| 16-QAM non-differential | BER run, linewidth 1e-5 | 1600 | 0 | 0 | 3.21e-04 | 1.08e-03 |
| 16-QAM non-differential | control, linewidth 0 | 800 | 0 | | 2.07e-04 | 7.05e-04 |
| QPSK differential | BER run, linewidth 1e-5 | 1600 | 0 | 0 | 2.67e-04 | 8.74e-04 |
| QPSK differential | control, linewidth 0 | 800 | 0 | | 1.53e-04 | 4.49e-04 |

## Targets

| Target | Measured | Met |
|---|---|---|
| BER ratio within 10%, 16-QAM differential | 1.0195 (1.0152 to 1.0238) | yes |
| BER ratio within 10%, 16-QAM non-differential | 1.0184 (1.0146 to 1.0220) | yes |
| BER ratio within 10%, QPSK differential | 1.0062 (1.0027 to 1.0097) | yes |
| BER ratio within 10% of the per-symbol float receiver, 16-QAM differential | 1.0600 (1.0553 to 1.0648) | yes |
| BER ratio within 10% of the per-symbol float receiver, 16-QAM non-differential | 1.0565 (1.0527 to 1.0602) | yes |
| BER ratio within 10% of the per-symbol float receiver, QPSK differential | 1.0415 (1.0375 to 1.0454) | yes |
| 99% of slips after kq found within 256 symbols, four spans, 16-QAM differential | 0.9981 | yes |
| 99% of all injected slips found within 256 symbols, uniform, 16-QAM differential | 0.9992 | yes |
| 99% of slips after kq found within 256 symbols, four spans, 16-QAM non-differential | 0.9987 | yes |
| 99% of all injected slips found within 256 symbols, uniform, 16-QAM non-differential | 0.9992 | yes |
| 99% of slips after kq found within 256 symbols, four spans, QPSK differential | 0.9987 | yes |
| 99% of all injected slips found within 256 symbols, uniform, QPSK differential | 0.9992 | yes |
| No false slip in 10^8 symbols, 16-QAM differential | 0 | yes |
| No false slip in 10^8 symbols, 16-QAM non-differential | 0 | yes |
| No false slip in 10^8 symbols, QPSK differential | 0 | yes |
| Every frequency estimate resolved, 16-QAM differential | 0 of 2400 failed | yes |
| Every frequency estimate resolved, 16-QAM non-differential | 0 of 2400 failed | yes |
| Every frequency estimate resolved, QPSK differential | 0 of 2400 failed | yes |

Overall: every target met.

## Changes since the previous records

The tables above come from the tool, and this section was written after reading them. The run is on commit f3d2a7e, which replaces the per-symbol phase search with one chosen phase per core cycle and the L1 distance, with windows of 63, 33, 15 and 9 symbols in whole cycles. The float receiver of the first BER table follows the same algorithm. The second BER table uses a float receiver that keeps the search of `runs/accept-2026-12-20c.md`. Before this run its results were compared with those of the float receiver at commit e172401 (the last before the change) on six 65,536-symbol blocks in each of 16-QAM and QPSK, differential and not, and all 48 block-polarizations were equal in F, kq, slips, bits and errors.

The bisection put the operating points 0.03 to 0.04 dB higher than before (17.37, 17.18 and 10.45 dB against 17.33, 17.14 and 10.42 dB), as `runs/study-phase-search-area.md` predicted for this algorithm. Every `tests/cases/accept_*.case` file therefore changed its Es/N0, and each now says `window 63`. The stimuli are otherwise those of the previous records.

| Figure | accept-2026-12-20c (per symbol, squared distance) | this run |
|---|---|---|
| Operating points (dB) | 17.33, 17.14, 10.42 | 17.37, 17.18, 10.45 |
| BER ratio to the float receiver with the same algorithm | 1.0223, 1.0185, 1.0039 | 1.0195, 1.0184, 1.0062 |
| BER ratio to the float receiver with the per-symbol search | same receiver as above | 1.0600, 1.0565, 1.0415 |
| Four-span slips after kq found | 0.9981, 0.9987, 0.9987 | 0.9981, 0.9987, 0.9987 |
| Uniform slips found over every injected slip | 0.9992, 0.9992, 0.9992 | 0.9992, 0.9992, 0.9992 |
| Longest delay of a matched slip (symbols) | 16 (17 in the uniform 16-QAM non-diff run) | 16 (17 in both 16-QAM non-diff runs) |
| Matched slips with the wrong step | 0, 0, 0 | 0, 0, 0 |
| False slips in 10^8 clean symbols | 0, 0, 0 | 0, 0, 0 |

Both BER ratios are within 10% in every mode, with the whole 95% interval inside. The ratio against the per-symbol float receiver, 1.04 to 1.06, holds the cost of the L1 distance (the study measured 1.037 to 1.038 between the fixed receivers of the two algorithms on the same blocks) on top of the fixed receiver's own loss against its float receiver, 0.6 to 2%. The slip figures are those of the previous record. Every slip after kq that was not found again lies in the last 7 symbols of its block.

The unwrap-margin rows repeat the study's runs on the committed model, at 2, 3 and 3.5 dB below this run's operating points, which puts them 0.03 to 0.04 dB above the study's rows. No block with a good frequency estimate had an unwrap slip. The study's two slips of the same algorithm in block 97 X at 14.33 and 13.83 dB did not recur at 14.37 and 13.87 dB. The 16-QAM window margin is nevertheless close to zero at 3 dB below (0.003, and 0.002 at 3.5 dB) against 0.066 at 2 dB, where the per-symbol search had 0.036 at 3 dB in the study. We therefore take the 16-QAM unwrap margin as about 3 dB, down from at least 3.5 dB before, while QPSK keeps a window margin of 0.128 or more at 3 dB below. Every large unwrap count comes from a polarization-block whose frequency estimate failed (1, 2 and 1 of them, as many as in the study). The declared slips in blocks with a good estimate come from decision errors, not from the unwrap, which stayed in its quarter in those blocks: 537 at 3 dB below in QPSK, where the study found about 530 for every algorithm, and one or two in 16-QAM differential.

Not checked in this run: phase-search settings other than 16 phases and the 63-symbol window, and QPSK non-differential mode, as before. The unit tests show that 16-QAM with 4 test phases now makes decision errors without noise for every window shorter than 63 symbols (the per-symbol search was clean with 32 symbols), and with 8 test phases at the 9-symbol window. The margin rows rest on 10^8 polarization-symbols per point (3.9 x 10^7 at 3.5 and 2.5 dB) and on very few events.
