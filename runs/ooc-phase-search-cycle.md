# Out-of-context timing: phase search with one phase per core cycle

One `phase_search` instance, the phase search of one polarization, was placed and routed alone on the LFE5U-85F-8 (CABGA554) at 120 MHz, a third above the 90 MHz core clock, with `flow/ooc.sh phase_search_cycle phase_search 120 3` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`, seeds 1 to 3 side by side). The RTL is that of commit f3d2a7e, which chooses one test phase per core cycle and uses the L1 distance. Every seed meets 120 MHz after routing, with at least 1.13 ns of slack.

| Seed | Fmax (MHz) | Critical path |
|---|---|---|
| 1 | 138.83 | leave memory's output register, through the block mask, to a phase's tap difference, 7.20 ns (1.82 logic, 5.38 routing) |
| 2 | 162.21 | write address through the leave memory's read-address subtraction and four LUTs that Yosys placed at the block RAM, to a register beside it, 6.16 ns (1.94 logic, 4.22 routing) |
| 3 | 141.42 | the same path as seed 2, 7.07 ns (2.00 logic, 5.07 routing) |

```
Info:              DP16KD:       5/    208     2%
Info:          MULT18X18D:       9/    156     5%
Info:          TRELLIS_FF:    8252/  83640     9%
Info:        TRELLIS_COMB:   11022/  83640    13%
Info:        TRELLIS_RAMW:      69/  10455     0%
```

Yosys counts 3,552 LUT4, 2,643 CCU2C, 8,252 TRELLIS_FF, 69 TRELLIS_DPR16X4, 5 DP16KD and 9 MULT18X18D (the final rotations, three per lane as before).

## Area before and after

The first step synthesized the cycle change alone (the squared distance kept) against the RTL before it, then both changes together. The per-unit figures come from Yosys with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten -nowidelut`). There TRELLIS_COMB is counted as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4, which is a little below what nextpnr packs from the flattened netlist. The packed totals in the last rows come from the same synthesis as `flow/ooc.sh` followed by `nextpnr-ecp5 --pack-only`. Before is commit e172401, the last one with the per-symbol search.

| Unit, one polarization | Before: COMB | FF | DP16KD | MULT | Cycle only: COMB | FF | DP16KD | MULT | Cycle and L1: COMB | FF | DP16KD | MULT |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| test_phase_metrics (3 lanes) | 9,702 | 7,059 | 0 | 0 | 9,726 | 7,059 | 0 | 0 | 5,700 | 6,003 | 0 | 0 |
| window_sums | 4,634 | 2,821 | 0 | 0 | 2,066 | 876 | 0 | 0 | 2,067 | 884 | 0 | 0 |
| phase_argmin (3 before, 1 after) | 1,302 | 669 | 0 | 0 | 392 | 209 | 0 | 0 | 392 | 209 | 0 | 0 |
| chain_ram (window taps, centre delay) | 982 | 2,019 | 11 | 0 | 496 | 809 | 5 | 0 | 496 | 809 | 5 | 0 |
| phase_decision (3 lanes) | 447 | 369 | 0 | 9 | 447 | 369 | 0 | 9 | 447 | 369 | 0 | 9 |
| phase_search (unwrap, markers) | 90 | 193 | 0 | 0 | 73 | 125 | 0 | 0 | 73 | 117 | 0 | 0 |
| Total, hierarchy kept | 17,157 | 13,130 | 11 | 9 | 13,200 | 9,447 | 5 | 9 | 9,175 | 8,391 | 5 | 9 |
| Packed by nextpnr, flattened | 19,548 | 12,277 | 11 | 9 | | | | | 11,022 | 8,252 | 5 | 9 |

The cycle change alone saves 3,957 cells and 3,683 flip-flops per polarization, nearly all of it in the window sums (one running sum set instead of three, and the cycle sums in the delay memories instead of 48 distances a cycle) and in the argmin (one instead of three). The L1 distance then removes the square tables and their adders, another 4,025 cells. Packed, one polarization falls from 19,548 to 11,022 TRELLIS_COMB, so the two phase searches together give back about 17,050 of the device's 83,640 logic cells. The block RAMs fall from 11 to 5 per polarization because a delay-memory word now holds 16 cycle sums of 9 bits instead of 48 distances of 8 bits.

The worst paths are now in the window sums' taps, three quarters of them routing: a delay memory's output through the block comparison to the 16 tap differences, and the leave memory's read address. The old search's worst paths, from a window tag to the per-lane tap selection, are gone with the lane shifts (`runs/ooc-phase_search.md` had 129.45, 137.85 and 125.72 MHz).

## Not run

The cycle change alone was synthesized but not placed and routed. The whole core and the full design were not placed and routed with the new phase search in this round.
