# SDRAM controller, arbiter, event log, capture drain and playback: unit bench,
# its self-test, full-length runs and out-of-context timing

.PHONY: mem-unit mem-selftest mem-full ooc-mem mem-boundaries
TEST_TARGETS += mem-unit mem-selftest mem-boundaries
FULL_TARGETS += mem-full

MEM_RTL := rtl/mem/mem_sync.sv rtl/mem/mem_fifo.sv rtl/mem/mem_async_fifo.sv rtl/mem/sdram_controller.sv \
           rtl/mem/sdram_arbiter.sv rtl/mem/sdram_host_port.sv rtl/mem/event_log.sv rtl/mem/capture_drain.sv \
           rtl/mem/playback_reader.sv rtl/mem/playback_source.sv rtl/mem/mem_regs.sv rtl/mem/mem_unit.sv
MEM_VERILATOR := verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
MEM_CI_SCENARIOS := init basic host stream drain evlog playback playback_odd arbiter load resets window_load stop_close
MEM_FULL_SCENARIOS := playback_long load_long

build/mem/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(MEM_VERILATOR)' rtl/mem/lint.vlt $(MEM_RTL) \
		tb/unit/mem/mem_bench.cpp tb/unit/mem/sdram_model.hpp tb/models/sdram_model.cpp tb/models/sdram_model.hpp

build/mem/mem_bench: build/mem/inputs.sha
	@echo "mem: verilator build of mem_bench"
	@$(MEM_VERILATOR) --top-module mem_unit -GIO_CELLS=0 rtl/mem/lint.vlt $(MEM_RTL) tb/unit/mem/mem_bench.cpp \
		$(CURDIR)/tb/models/sdram_model.cpp -CFLAGS "-std=c++17 -O2" --Mdir build/mem/bench_obj -o $(CURDIR)/$@ >build/mem/bench_build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" build/mem/bench_build.log | head -n 20; \
		  echo "mem: build failed, log in build/mem/bench_build.log"; exit 1; }

mem-unit: build/mem/mem_bench
	@tb/unit/mem/run_scenarios.sh build/mem $(MEM_CI_SCENARIOS)

mem-full: build/mem/mem_bench
	@tb/unit/mem/run_scenarios.sh build/mem $(MEM_FULL_SCENARIOS)

# The bench must fail on a flipped expectation, and the model on a stricter tRCD
mem-selftest: build/mem/mem_bench
	@if MEM_BENCH_FLIP=1 build/mem/mem_bench playback >build/mem/selftest_flip.log 2>&1; then \
		echo "mem-selftest: mem_bench passed a flipped symbol"; exit 1; fi
	@grep -q "wrong symbols" build/mem/selftest_flip.log || { echo "mem-selftest: flip run failed for another reason"; exit 1; }
	@if MEM_MODEL_TRCD=3 build/mem/mem_bench host >build/mem/selftest_trcd.log 2>&1; then \
		echo "mem-selftest: the SDRAM model passed a tRCD of 2 against 3"; exit 1; fi
	@grep -q "model: .*tRCD" build/mem/selftest_trcd.log || { echo "mem-selftest: tRCD run failed for another reason"; exit 1; }
	@echo "mem-selftest: the bench caught the flipped symbol and the model the short tRCD"

# Out-of-context timing of the whole memory unit, a third above each clock:
# clk_mem at 166.7 MHz, clk_core at 120 MHz. The I/O cells cannot be placed out
# of context, so IO_CELLS=0 puts fabric registers in their place. The area per
# module comes from a second synthesis that keeps the hierarchy.
MEM_OOC := build/mem/ooc
MEM_OOC_SEEDS := 1 2 3 4

$(MEM_OOC)/inputs.sha: build/flow/ecp5_cells.v FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" --text "$$(nextpnr-ecp5 --version 2>&1)" --text "$(MEM_OOC_SEEDS)" \
		build/flow/ecp5_cells.v $(MEM_RTL)

$(MEM_OOC)/mem_unit.json: $(MEM_OOC)/inputs.sha
	@echo "ooc-mem: yosys synth_ecp5"
	@yosys -q -l $(MEM_OOC)/synth.log -p "read_slang build/flow/ecp5_cells.v $(MEM_RTL) --top mem_unit -G IO_CELLS=0; \
		synth_ecp5 -nowidelut -top mem_unit -json $@; stat" >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 20 $(MEM_OOC)/synth.log; echo "ooc-mem: synthesis failed"; exit 1; }
	@yosys -q -l $(MEM_OOC)/area.log -p "read_slang --keep-hierarchy build/flow/ecp5_cells.v $(MEM_RTL) --top mem_unit -G IO_CELLS=0; \
		synth_ecp5 -nowidelut -noflatten -top mem_unit; stat" >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 20 $(MEM_OOC)/area.log; echo "ooc-mem: hierarchical synthesis failed"; exit 1; }

$(MEM_OOC)/clocks.py: $(MEM_OOC)/inputs.sha
	@printf '%s\n' 'ctx.addClock("clk_mem", 166.67)' 'ctx.addClock("clk_core", 120.0)' >$@

$(MEM_OOC)/seed%.json: $(MEM_OOC)/mem_unit.json $(MEM_OOC)/clocks.py
	@echo "ooc-mem: nextpnr-ecp5 --out-of-context, seed $*"
	@nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --timing-allow-fail --seed $* \
		--pre-pack $(MEM_OOC)/clocks.py --json $< --report $@ -l $(MEM_OOC)/seed$*.log -q >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 20 $(MEM_OOC)/seed$*.log; echo "ooc-mem: seed $* failed"; exit 1; }

ooc-mem: $(foreach seed,$(MEM_OOC_SEEDS),$(MEM_OOC)/seed$(seed).json)
	@python3 flow/ooc_report.py ooc-mem $(MEM_OOC) $(MEM_OOC_SEEDS) --placed --modules mem_unit

# Paths between the unit's blocks: a register-to-register path from one block
# into another may pass one LUT at most, so a placement that spreads the
# blocks apart costs one long wire and no more. The check must also see the
# one-LUT paths, so it has to fail when no LUT is allowed.
MEM_BOUNDARIES := build/mem/boundaries

$(MEM_BOUNDARIES)/inputs.sha: build/flow/ecp5_cells.v FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" build/flow/ecp5_cells.v $(MEM_RTL)

$(MEM_BOUNDARIES)/mem_unit.json: $(MEM_BOUNDARIES)/inputs.sha
	@echo "mem-boundaries: yosys synth_ecp5 with the hierarchy kept, then flattened"
	@yosys -q -l $(MEM_BOUNDARIES)/synth.log -p "read_slang --keep-hierarchy build/flow/ecp5_cells.v $(MEM_RTL) \
		--top mem_unit -G IO_CELLS=0; synth_ecp5 -nowidelut -noflatten -top mem_unit; flatten; opt_clean; \
		write_json $@" >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 20 $(MEM_BOUNDARIES)/synth.log; echo "mem-boundaries: synthesis failed"; exit 1; }

mem-boundaries: $(MEM_BOUNDARIES)/mem_unit.json
	@python3 tb/unit/mem/boundaries.py $< --table $(MEM_BOUNDARIES)/table.md
	@if python3 tb/unit/mem/boundaries.py $< --limit 0 >$(MEM_BOUNDARIES)/limit0.log 2>&1; then \
		echo "mem-boundaries: the check passed with no LUT allowed, so it does not see the paths"; exit 1; fi
	@grep -q "deeper than 0" $(MEM_BOUNDARIES)/limit0.log || { echo "mem-boundaries: the no-LUT run failed for another reason"; exit 1; }
