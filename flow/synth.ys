# Whole-design synthesis for the LFE5U-85F

read_slang build/flow/ecp5_cells.v -f flow/rtl.f --top analyzer_top
hierarchy -top analyzer_top

# Registered copies (names ending in _rep) are identical flops, which opt_merge
# would fold back into one. A keep on the flop itself stops that.
proc
setattr -set keep 1 w:*_rep %ci1 c:* %i

# Wide-LUT muxes (PFUMX, L6MUX21) are left out because their fixed slice pairing hurts placement at 61% fill.
# -cmp2softlogic would save about 1,000 packed cells, but its netlist failed the
# netlist smoke run (the link never trained), so it is not used.
synth_ecp5 -nowidelut -json build/synth/analyzer.json

# Each of the core's clock enable copies (COPIES of core_source_select in
# analyzer_top) must still be a flop of its own
select -assert-count 21 t:TRELLIS_FF n:*.ce_rep_TRELLIS_FF_Q %i

# So must each copy of a reset synchronizer's last stage: 14 core, 3 mem, and
# one each for link_l, link_r, the oscillator and eth_rx
select -assert-count 21 t:TRELLIS_FF n:*.cdc_release_rep_TRELLIS_FF_Q %i

# Every kept flop: those copies, the clock enable copies and the FIFO writer
# reset of each framer
select -assert-count 44 t:TRELLIS_FF a:keep %i w:*_rep %ci1 %i

stat
