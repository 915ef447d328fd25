# Recovery chain: generated tables, unit testbench against the model, and
# out-of-context timing of its units

.PHONY: chain-tables chain-identity chain-metrics chain-unit chain-unit-selftest chain-unit-full chain-no-dsp chain-solver chain-ooc
TEST_TARGETS += chain-tables chain-identity chain-metrics chain-unit chain-unit-selftest chain-no-dsp chain-solver
FULL_TARGETS += chain-unit-full chain-ooc

CHAIN_BUILD := $(BUILD)/chain
CHAIN_BLOCK_SYMBOLS := 4096
CHAIN_RTL := rtl/chain/chain_pkg.sv $(filter-out rtl/chain/chain_pkg.sv,$(sort $(wildcard rtl/chain/*.sv)))
CHAIN_GENERATED := rtl/chain/gen/derotator_table.hex
CHAIN_BENCH := tb/unit/chain/chain_bench.cpp
CHAIN_MODEL := model/CMakeLists.txt $(sort $(shell find model/include model/src -type f 2>/dev/null))

# The committed tables must be what the generator writes now
chain-tables:
	@python3 rtl/gen_tables.py --check

# The identity behind the distances' one-adder error magnitude, checked
# against the specification's formula for every 18-bit rotated sum
chain-identity:
	@python3 tb/unit/chain/distance_identity.py

# One lane's test-phase metrics against the specification's distance for
# every 9-bit input pair, 16 phases and both modes (about 10 s to build, under
# a second to run); with one expected distance changed it has to fail
CHAIN_METRICS_RTL := rtl/chain/chain_pkg.sv rtl/chain/test_phase_metrics.sv tb/unit/chain/metrics_exhaustive.cpp

$(CHAIN_BUILD)/metrics_check.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" $(CHAIN_METRICS_RTL)

$(CHAIN_BUILD)/metrics_check: $(CHAIN_BUILD)/metrics_check.sha
	@verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module test_phase_metrics \
		-CFLAGS "-std=c++17 -O2" $(CHAIN_METRICS_RTL) --Mdir $(CHAIN_BUILD)/metrics_obj -o $(CURDIR)/$@ \
		>$(CHAIN_BUILD)/metrics_build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(CHAIN_BUILD)/metrics_build.log | head -n 20; \
		  echo "chain-metrics: build failed, log in $(CHAIN_BUILD)/metrics_build.log"; exit 1; }

chain-metrics: $(CHAIN_BUILD)/metrics_check
	@$(CHAIN_BUILD)/metrics_check
	@$(CHAIN_BUILD)/metrics_check --plant=1000003 >$(CHAIN_BUILD)/metrics_selftest.log 2>&1; \
	if [ $$? -eq 0 ]; then cat $(CHAIN_BUILD)/metrics_selftest.log; echo "chain-metrics: a changed distance passed"; exit 1; fi; \
	grep -q "^FAIL: 1 of" $(CHAIN_BUILD)/metrics_selftest.log || \
		{ cat $(CHAIN_BUILD)/metrics_selftest.log; echo "chain-metrics: the check failed for another reason"; exit 1; }; \
	echo "chain-metrics: a changed distance fails as it should"

# The model's unit test compares its own derotator table with this one
$(BUILD)/tables/derotator.txt: rtl/gen_tables.py $(CHAIN_GENERATED)
	@python3 rtl/gen_tables.py --model-table $@

model-build: $(BUILD)/tables/derotator.txt

# Unit testbench: analyzer_core alone, BLOCK_SYMBOLS 4,096, linked with the
# model library. Every input's content goes into the stamp.
chain_verilator = verilator --cc --exe --build -j 3 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module analyzer_core \
	-GBLOCK_SYMBOLS=$(1) -Irtl/chain \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -DBENCH_BLOCK_SYMBOLS=$(1)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
CHAIN_VERILATOR := $(call chain_verilator,$(CHAIN_BLOCK_SYMBOLS))

$(CHAIN_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(CHAIN_VERILATOR)' \
		$(CHAIN_RTL) $(CHAIN_GENERATED) $(CHAIN_BENCH) $(CHAIN_MODEL)

$(CHAIN_BUILD)/model/libsamodel.a: $(CHAIN_BUILD)/inputs.sha
	@mkdir -p $(@D)
	@cmake -S model -B $(CHAIN_BUILD)/model -DCMAKE_BUILD_TYPE=Release >$(CHAIN_BUILD)/model.log 2>&1 && \
	 cmake --build $(CHAIN_BUILD)/model --target samodel -j 3 >>$(CHAIN_BUILD)/model.log 2>&1 || \
		{ tail -n 30 $(CHAIN_BUILD)/model.log; echo "chain-unit: model build failed"; exit 1; }

$(CHAIN_BUILD)/bench: $(CHAIN_BUILD)/inputs.sha $(CHAIN_BUILD)/model/libsamodel.a
	@echo "chain-unit: verilator build"
	@start=$$(date +%s); \
	$(CHAIN_VERILATOR) $(CHAIN_RTL) $(CHAIN_BENCH) -LDFLAGS "$(CURDIR)/$(CHAIN_BUILD)/model/libsamodel.a" \
		--Mdir $(CHAIN_BUILD)/obj -o $(CURDIR)/$@ >$(CHAIN_BUILD)/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(CHAIN_BUILD)/build.log | head -n 30; \
		  echo "chain-unit: build failed, log in $(CHAIN_BUILD)/build.log"; exit 1; }; \
	echo "chain-unit: built in $$(( $$(date +%s) - start )) s"

# A pass is remembered for the stamp it ran against
chain-unit: $(CHAIN_BUILD)/bench
	@if cmp -s $(CHAIN_BUILD)/inputs.sha $(CHAIN_BUILD)/unit.pass; then \
		echo "chain-unit: inputs unchanged since it passed"; \
	else \
		rm -f $(CHAIN_BUILD)/unit.pass; \
		$(CHAIN_BUILD)/bench | tee $(CHAIN_BUILD)/unit.log; \
		test $${PIPESTATUS[0]} -eq 0 && cp $(CHAIN_BUILD)/inputs.sha $(CHAIN_BUILD)/unit.pass; \
	fi

# The comparison must catch a wrong word: with one model word flipped the
# bench has to fail
chain-unit-selftest: $(CHAIN_BUILD)/bench
	@$(CHAIN_BUILD)/bench --scenario=qam16_diff +flip_expected_word=30 >$(CHAIN_BUILD)/selftest.log 2>&1; \
	if [ $$? -eq 0 ]; then cat $(CHAIN_BUILD)/selftest.log; echo "chain-unit-selftest: a flipped word passed"; exit 1; fi; \
	grep -q "FAIL: word 30" $(CHAIN_BUILD)/selftest.log || \
		{ cat $(CHAIN_BUILD)/selftest.log; echo "chain-unit-selftest: the bench failed for another reason"; exit 1; }; \
	echo "chain-unit-selftest: a flipped word fails as it should"

# The same bench at the full block size of 65,536 symbols, outside CI (about
# 45 s to build and a minute to run)
CHAIN_FULL_BUILD := $(BUILD)/chain-full

chain-unit-full: $(CHAIN_BUILD)/model/libsamodel.a
	@mkdir -p $(CHAIN_FULL_BUILD)
	@$(call chain_verilator,65536) $(CHAIN_RTL) $(CHAIN_BENCH) \
		-LDFLAGS "$(CURDIR)/$(CHAIN_BUILD)/model/libsamodel.a" --Mdir $(CHAIN_FULL_BUILD)/obj \
		-o $(CURDIR)/$(CHAIN_FULL_BUILD)/bench >$(CHAIN_FULL_BUILD)/build.log 2>&1 || \
		{ grep -E "^%Error|error:" $(CHAIN_FULL_BUILD)/build.log | head -n 30; \
		  echo "chain-unit-full: build failed, log in $(CHAIN_FULL_BUILD)/build.log"; exit 1; }
	@$(CHAIN_FULL_BUILD)/bench | tee $(CHAIN_FULL_BUILD)/unit.log; test $${PIPESTATUS[0]} -eq 0

# The frequency solver alone against the specification's CORDIC and F
# formulas, with sums that need the sticky bit of the normalization, and the
# latency of F of Y against its limit (about 20 s)
CHAIN_SOLVER_RTL := rtl/chain/chain_pkg.sv rtl/chain/vector_cordic.sv rtl/chain/frequency_solver.sv \
	tb/unit/chain/solver_bench.sv

$(CHAIN_BUILD)/solver.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" $(CHAIN_SOLVER_RTL)

$(CHAIN_BUILD)/solver_sim: $(CHAIN_BUILD)/solver.sha
	@verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module solver_bench \
		$(CHAIN_SOLVER_RTL) --Mdir $(CHAIN_BUILD)/solver_obj -o $(CURDIR)/$@ >$(CHAIN_BUILD)/solver_build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(CHAIN_BUILD)/solver_build.log | head -n 20; \
		  echo "chain-solver: build failed, log in $(CHAIN_BUILD)/solver_build.log"; exit 1; }

chain-solver: $(CHAIN_BUILD)/solver_sim tb/unit/chain/solver_check.py
	@python3 tb/unit/chain/solver_check.py --sim $(CHAIN_BUILD)/solver_sim --cases $(CHAIN_BUILD)/solver_cases.txt

# The 16 test-phase rotations of a lane must be built without multiplier
# blocks: synthesize one lane's metrics and require a cell count with no
# MULT18X18D in it
$(CHAIN_BUILD)/metrics.sha: FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" $(CHAIN_RTL) $(CHAIN_GENERATED)

$(CHAIN_BUILD)/metrics.stat: $(CHAIN_BUILD)/metrics.sha
	@rm -f $@
	@yosys -q -l $(CHAIN_BUILD)/metrics.log -p "read_slang -Irtl/chain $(CHAIN_RTL) --top test_phase_metrics; \
		synth_ecp5 -top test_phase_metrics; tee -o $@.new stat" >/dev/null 2>&1 || \
		{ echo "chain-no-dsp: synthesis failed, log in $(CHAIN_BUILD)/metrics.log"; exit 1; }
	@mv $@.new $@

chain-no-dsp: $(CHAIN_BUILD)/metrics.stat
	@grep -qE "^ +[0-9]+ +LUT4" $< || { echo "chain-no-dsp: no cell counts in $<"; exit 1; }
	@if grep -qE "MULT18X18D|MULT9X9D|ALU54B" $<; then \
		grep -E "MULT18X18D|MULT9X9D|ALU54B" $<; echo "chain-no-dsp: the test-phase rotations use multiplier blocks"; exit 1; \
	fi
	@echo "chain-no-dsp: one lane's 16 test-phase rotations use no multiplier blocks ($$(grep -E '^ +[0-9]+ +LUT4' $< | awk '{print $$1}') LUT4)"

# Out-of-context place and route of the chain's units at 120 MHz (a third
# above the 90 MHz core clock), three seeds side by side, outside CI. Each unit
# gets build/chain/ooc/UNIT with its synthesis log and one report per seed;
# a seed that writes no report fails the target.
CHAIN_OOC_UNITS := phase_search frequency_estimator frequency_solver derotator quadrant_decoder slip_detector block_counter
CHAIN_OOC_FREQ := 120
CHAIN_OOC_SEEDS := 1 2 3

chain-ooc:
	@set -e; for unit in $(CHAIN_OOC_UNITS); do \
		out=$(CHAIN_BUILD)/ooc/$$unit; mkdir -p $$out; \
		echo "chain-ooc: $$unit"; \
		yosys -q -l $$out/synth.log -p "read_slang -Irtl/chain $(CHAIN_RTL) --top $$unit; \
			synth_ecp5 -top $$unit -json $$out/$$unit.json; stat" >/dev/null 2>&1 || \
			{ echo "chain-ooc: synthesis of $$unit failed, log in $$out/synth.log"; exit 1; }; \
		for seed in $(CHAIN_OOC_SEEDS); do \
			nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
				--freq $(CHAIN_OOC_FREQ) --seed $$seed --json $$out/$$unit.json \
				--report $$out/seed$$seed.json -l $$out/seed$$seed.log -q >/dev/null 2>&1 & \
		done; wait; \
		for seed in $(CHAIN_OOC_SEEDS); do \
			test -s $$out/seed$$seed.json || { echo "chain-ooc: $$unit seed $$seed wrote no report"; exit 1; }; \
			grep "Max frequency for clock" $$out/seed$$seed.log | tail -n 1 | sed "s/^/  seed $$seed: /"; \
		done; \
	done
