# Whole-design synthesis with the hierarchy kept, for the per-unit area table

read_slang --keep-hierarchy build/flow/ecp5_cells.v -f flow/rtl.f --top analyzer_top
hierarchy -top analyzer_top
synth_ecp5 -nowidelut -noflatten -json build/area/analyzer_hier.json
