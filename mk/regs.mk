# Core registers: unit bench of core_regs and its self-test

.PHONY: regs-unit regs-selftest
TEST_TARGETS += regs-unit regs-selftest

REGS_BUILD := $(BUILD)/regs
REGS_SOURCES := rtl/top/core_regs.sv tb/unit/regs/regs_bench.sv
REGS_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
REGS_SEEDS := 1 2 3

$(REGS_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(REGS_VERILATOR)' $(REGS_SOURCES)

$(REGS_BUILD)/regs_bench: $(REGS_BUILD)/inputs.sha
	@echo "regs: verilator build of regs_bench"
	@$(REGS_VERILATOR) --top-module regs_bench $(REGS_SOURCES) --Mdir $(REGS_BUILD)/obj -o $(CURDIR)/$@ \
		>$(REGS_BUILD)/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(REGS_BUILD)/build.log | head -n 20; \
		  echo "regs: build failed, log in $(REGS_BUILD)/build.log"; exit 1; }

regs-unit: $(REGS_BUILD)/regs_bench
	@for seed in $(REGS_SEEDS); do \
		$(REGS_BUILD)/regs_bench +seed=$$seed >$(REGS_BUILD)/seed$$seed.log 2>&1 || \
			{ grep -E "FAIL|Error" $(REGS_BUILD)/seed$$seed.log | head -n 20; \
			  echo "regs-unit: seed $$seed failed, log in $(REGS_BUILD)/seed$$seed.log"; exit 1; }; \
		grep "^regs_bench: PASS" $(REGS_BUILD)/seed$$seed.log; \
	done

# Each planted fault must make the bench fail with a wrong value: commits
# during the copy (1), a shifted link status table (2), a hold one cycle late (3)
regs-selftest: $(REGS_BUILD)/regs_bench
	@for plant in 1 2 3; do \
		if $(REGS_BUILD)/regs_bench +plant=$$plant >$(REGS_BUILD)/plant$$plant.log 2>&1; then \
			echo "regs-selftest: plant $$plant passed the bench"; exit 1; fi; \
		grep -q "^FAIL .*expected" $(REGS_BUILD)/plant$$plant.log || \
			{ echo "regs-selftest: plant $$plant failed for another reason, log in $(REGS_BUILD)/plant$$plant.log"; exit 1; }; \
	done
	@echo "regs-selftest: all three planted faults were caught"
