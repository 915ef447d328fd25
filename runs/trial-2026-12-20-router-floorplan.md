# Router and floorplan trials 2026-12-20, commit c3e5df7

These runs chose the router for `make pnr-full` and tried the floorplan's region script before the full-size runs. The netlist came from `flow/synth.ys` on a clean export of commit c3e5df7 (Yosys 0.69, `synth_ecp5 -nowidelut`). At that commit the statistics unit's register and drain ports were still tied off, so synthesis removed most of it, and the SDRAM and Ethernet units were not in the top. The netlist packed to 44,685 TRELLIS_COMB (53%), 34,129 flip-flops, 35 block RAMs and 92 multipliers. Every run used nextpnr-ecp5 0.11.1, the real constraints, seed 1 and no allow-fail option, one process each, side by side on a loaded machine.

## Runs

| Run | Placer | Regions | Router | Result |
|---|---|---|---|---|
| A | static | none | none (`--no-route`) | placed in 544 s of SA refinement after the static placer |
| B | static | chain halves, link corners (trial copy without the histogram regions, which matched no cell here) | none | still in strict legalisation of 37,628 cells after 30 minutes, stopped |
| C | static | none | router1 | routed, 573 s placement refinement, 573 s routing |
| D | static | none | router2 | routed, 382 s routing |
| E | HeAP | as B | none | still in the main analytical placer after 25 minutes, stopped |
| F | static | link corners only | none | placed |

An earlier run of B on the netlist of `runs/full-2026-12-20-b8e1b246f7.md` (82% full) also stayed in strict legalisation for more than 30 minutes and was stopped.

## Figures

| Clock (target MHz) | A placed | C routed, router1 | D routed, router2 | F placed, link regions |
|---|---|---|---|---|
| clk_core (90) | 67.97 | 88.87 | 74.42 | 70.06 |
| sclk_l (125) | 125.33 | 133.08 | 123.70 | 118.48 |
| sclk_r (125) | 104.52 | 119.53 | 110.64 | 85.84 |
| clk_mem (125) | 327.01 | 306.18 | 292.65 | 333.44 |

```
Info: Router1 time 572.64s
ERROR: Max frequency for clock '$glbnet$clk_core': 88.87 MHz (FAIL at 90.00 MHz)
Info: Router2 time 381.99s
ERROR: Max frequency for clock '$glbnet$clk_core': 74.42 MHz (FAIL at 90.00 MHz)
```

## What was decided

Both routers converged on a design at 53%, where router2 had not converged at 82%. router1 took half as long again but routed the core 14 MHz faster, because it is timing-driven and router2 here is not, so `make pnr-full` uses router1. The worst routed core path in C was 11 logic levels of the shared CORDIC's sticky-bit logic (11.25 ns), in D the merger's pop decision behind the core reset (13.44 ns). Both units have been reworked since (the solver's normalizer and the merger's registered pops).

The region script cannot be used at this size. nextpnr's strict legaliser searches for a free site around each cell's own position, so a cell that the global placer left outside its region is almost never moved into it, and B and E did not finish. With only the link regions the placement finished, but the right link clock's estimate fell from 104.5 to 85.8 MHz on the same seed. The full-size runs therefore use no regions. The script stays in `constraints/floorplan.py` and `make pnr-full PNR_FLOORPLAN=constraints/floorplan.py` runs it.

## Phase searches alone in regions (commit 9fb36e9)

Finding D13 of the design review asked whether the two phase searches alone, in strips beside the centre line (columns 33 to 62 and 64 to 93, rows 11 to 81), would legalise. Run G placed the netlist of commit 9fb36e9 (53,232 TRELLIS_COMB, 63%, the statistics, host and flash units in the top, no SDRAM unit) with only those two regions (17,041 and 17,145 cells), beside run H on the same netlist without regions. The placement finished, but the placer's estimate of the core clock fell from 68.49 MHz (H) to 49.67 MHz (G). The link clocks moved the other way (sclk_l 103.7 to 109.3 MHz, sclk_r 117.2 to 125.5 MHz), which the regions do not touch, so one seed says little about them. G was stopped in routing.

## Not checked

One seed only, so the differences between A and F may be partly seed noise. Hold was not judged in these trials. No bitstream was packed.
