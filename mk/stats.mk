# Statistics: unit testbench of the histograms, error vectors and capture
# ring against the model, and their out-of-context timing

.PHONY: stats-unit stats-unit-selftest stats-ooc
TEST_TARGETS += stats-unit stats-unit-selftest
FULL_TARGETS += stats-ooc

STATS_BUILD := $(BUILD)/stats
STATS_RTL := rtl/chain/chain_pkg.sv $(sort $(wildcard rtl/stats/*.sv))
STATS_BENCH := tb/unit/stats/stats_bench.cpp tb/unit/stats/stats_bench.vlt
STATS_MODEL := model/CMakeLists.txt $(sort $(shell find model/include model/src -type f 2>/dev/null))
STATS_VERILATOR := verilator --cc --exe --build -j 3 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module statistics \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

$(STATS_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(STATS_VERILATOR)' \
		$(STATS_RTL) $(STATS_BENCH) $(STATS_MODEL)

$(STATS_BUILD)/model/libsamodel.a: $(STATS_BUILD)/inputs.sha
	@mkdir -p $(@D)
	@cmake -S model -B $(STATS_BUILD)/model -DCMAKE_BUILD_TYPE=Release >$(STATS_BUILD)/model.log 2>&1 && \
	 cmake --build $(STATS_BUILD)/model --target samodel -j 3 >>$(STATS_BUILD)/model.log 2>&1 || \
		{ tail -n 30 $(STATS_BUILD)/model.log; echo "stats-unit: model build failed"; exit 1; }

$(STATS_BUILD)/bench: $(STATS_BUILD)/inputs.sha $(STATS_BUILD)/model/libsamodel.a
	@echo "stats-unit: verilator build"
	@$(STATS_VERILATOR) tb/unit/stats/stats_bench.vlt $(STATS_RTL) tb/unit/stats/stats_bench.cpp -LDFLAGS "$(CURDIR)/$(STATS_BUILD)/model/libsamodel.a" \
		--Mdir $(STATS_BUILD)/obj -o $(CURDIR)/$@ >$(STATS_BUILD)/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(STATS_BUILD)/build.log | head -n 30; \
		  echo "stats-unit: build failed, log in $(STATS_BUILD)/build.log"; exit 1; }

# Every scenario runs in CI, all of them in a few seconds. The configuration
# scenario sends no symbols, so the planted symbol of the self-test cannot
# reach it, and it runs in stats-unit only.
STATS_CI_SCENARIOS := blocks tags saturation vector_saturation reset short stalls capture
STATS_UNIT_SCENARIOS := $(STATS_CI_SCENARIOS) configuration

stats-unit: $(STATS_BUILD)/bench
	@if cmp -s $(STATS_BUILD)/inputs.sha $(STATS_BUILD)/unit.pass; then \
		echo "stats-unit: inputs unchanged since it passed"; \
	else \
		rm -f $(STATS_BUILD)/unit.pass; status=0; \
		for scenario in $(STATS_UNIT_SCENARIOS); do \
			$(STATS_BUILD)/bench --scenario=$$scenario | tee $(STATS_BUILD)/unit-$$scenario.log; \
			test $${PIPESTATUS[0]} -eq 0 || status=1; \
		done; \
		test $$status -eq 0 && cp $(STATS_BUILD)/inputs.sha $(STATS_BUILD)/unit.pass; \
	fi

# The comparisons must catch a wrong input: one symbol changed on its way
# into the design and not into the model has to fail each CI scenario
stats-unit-selftest: $(STATS_BUILD)/bench
	@for scenario in $(STATS_CI_SCENARIOS); do \
		$(STATS_BUILD)/bench --scenario=$$scenario --plant=100 >$(STATS_BUILD)/selftest-$$scenario.log 2>&1; \
		if [ $$? -eq 0 ]; then cat $(STATS_BUILD)/selftest-$$scenario.log; \
			echo "stats-unit-selftest: $$scenario passed with a planted symbol"; exit 1; fi; \
		grep -q "^FAIL: " $(STATS_BUILD)/selftest-$$scenario.log || \
			{ cat $(STATS_BUILD)/selftest-$$scenario.log; echo "stats-unit-selftest: $$scenario failed for another reason"; exit 1; }; \
	done; echo "stats-unit-selftest: a planted symbol fails $(STATS_CI_SCENARIOS) as it should"

# Out-of-context place and route at 120 MHz (a third above the core clock):
# one histogram plane, both histograms with their control, both error-vector
# planes and the capture ring, three seeds side by side each; then the capture
# ring at 166.7 MHz for its drain side on the mem clock (runs/ooc-stats.md)
STATS_OOC_UNITS := histogram_plane histograms error_vectors capture_ring

stats-ooc:
	@set -e; for unit in $(STATS_OOC_UNITS); do \
		echo "stats-ooc: $$unit"; flow/ooc.sh stats-$$unit $$unit 120 3; \
	done; \
	echo "stats-ooc: capture_ring at the mem clock's target"; flow/ooc.sh stats-capture_ring_mem capture_ring 166.7 3
