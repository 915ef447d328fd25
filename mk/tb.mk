# Top-level testbench: Verilator harness against the bit-exact model

.PHONY: tb-build tb-run tb-random-init tb-selftest tb-models tb-full-cases tb-coverage tb-icarus tb-smoke-netlist tb-dp16kd
TEST_TARGETS += tb-models tb-runner-check tb-run tb-random-init tb-selftest tb-dp16kd
FULL_TARGETS += tb-full-cases tb-coverage tb-icarus tb-smoke-netlist

# CI blocks are 4,096 symbols; every case sets block_symbols to match
TB_BLOCK_SYMBOLS := 4096
TB_JOBS ?= 3
TB_BUILD_JOBS ?= 3
TB_TIMEOUT ?= 600
# Cases of over about 40 s each run in make full, to keep the CI within its
# budget: the histogram readout through the bridge (34 bursts behind the
# register bus, about 1.9 ms simulated), the two multi-block playbacks, the
# playback latency case (three uploaded blocks, about 1.1 ms) and the resets
# with live traffic other than mem (50 to 60 s each, 0.5 ms with gaps long
# enough for the histogram merges)
TB_FULL_CASES := tests/cases/statistics_bridge_readout.case tests/cases/playback_blocks.case \
                 tests/cases/playback_frequency.case tests/cases/playback_latency.case \
                 tests/cases/live_reset_core.case tests/cases/live_reset_eth_rx.case \
                 tests/cases/live_reset_link_l.case tests/cases/live_reset_link_r.case
TB_CASES := $(sort $(filter-out tests/cases/accept_% tests/cases/pincheck_% $(TB_FULL_CASES),$(wildcard tests/cases/*.case)))
TB_SMOKE := tests/cases/smoke.case

# Every file under rtl/ is an input, because Verilator also finds modules through the list's +incdir+
TB_RTL := $(sort $(shell sed -e 's://.*$$::' -e '/^[[:space:]]*$$/d' -e '/^[+-]/d' flow/rtl.f 2>/dev/null) \
                 $(shell find rtl -type f 2>/dev/null))
TB_PRIMITIVES := $(sort $(wildcard tb/ecp5/*.sv))
TB_HARNESS := $(sort $(wildcard tb/harness/*.cpp tb/harness/*.hpp)) tb/harness/tb.vlt \
              tb/models/sdram_model.cpp tb/models/rgmii_phy.cpp tb/models/spi_flash.cpp $(sort $(wildcard tb/models/*.hpp))
TB_MODEL := model/CMakeLists.txt $(sort $(shell find model/include model/src -type f 2>/dev/null))
TB_RUNNER := tb/scripts/run_cases.py

# Verilator settings shared by the normal and coverage builds. Delays in the
# primitive models need --timing. Flops without an initial value start at zero
# as after configuration (the runner's --init random seeds them instead), and
# the four-state Icarus run looks for unknown control values.
TB_VERILATOR := verilator --cc --exe --build --timing --pins-inout-enables -j $(TB_BUILD_JOBS) \
	--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	--top-module analyzer_top -GBLOCK_SYMBOLS=$(TB_BLOCK_SYMBOLS) +define+TB_CLOCK_HOOK \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tb/harness -I$(CURDIR)/tb/models -DTB_BLOCK_SYMBOLS=$(TB_BLOCK_SYMBOLS)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
TB_SOURCES := tb/harness/tb.vlt $(TB_PRIMITIVES) -f flow/rtl.f $(filter %.cpp,$(TB_HARNESS))

# Behavioural models of the board's parts (SDRAM, RGMII PHY, SPI flash and
# boot selection). Each self-test runs a legal sequence and one planted fault
# per rule, and fails unless the model reports every one of them.
TB_MODELS := $(sort $(wildcard tb/models/*_model.cpp tb/models/rgmii_phy.cpp tb/models/spi_flash.cpp))
TB_MODEL_HEADERS := $(sort $(wildcard tb/models/*.hpp))
TB_MODEL_TESTS := sdram rgmii flash

build/tb/models/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(g++ --version | head -n 1)" mk/tb.mk $(TB_MODELS) $(TB_MODEL_HEADERS) \
		$(foreach test,$(TB_MODEL_TESTS),tb/models/$(test)_selftest.cpp)

build/tb/models/%_selftest: build/tb/models/inputs.sha
	@g++ -std=c++17 -O2 -Wall -Wextra -Itb/models -o $@ tb/models/$*_selftest.cpp $(TB_MODELS) \
		>build/tb/models/$*_build.log 2>&1 || { cat build/tb/models/$*_build.log | head -n 30; \
		echo "tb: build of the $* model self-test failed"; exit 1; }

tb-models: $(foreach test,$(TB_MODEL_TESTS),build/tb/models/$(test)_selftest)
	@for test in $(TB_MODEL_TESTS); do \
		build/tb/models/$${test}_selftest >build/tb/models/$${test}.log 2>&1; status=$$?; \
		grep -E "selftest: (FAIL|PASS$$)|caught|legal run|sender|receiver|power loss in" build/tb/models/$${test}.log; \
		[ $$status -eq 0 ] || { echo "tb: $$test model self-test failed, log in build/tb/models/$$test.log"; exit 1; }; \
	done

# Model library, built by its own CMake project
build/tb/model/libsamodel.a: build/tb/inputs.sha
	@mkdir -p $(@D)
	@cmake -S model -B build/tb/model -DCMAKE_BUILD_TYPE=Release >build/tb/model.log 2>&1 && \
	 cmake --build build/tb/model --target samodel -j 3 >>build/tb/model.log 2>&1 || \
		{ tail -n 30 build/tb/model.log; echo "tb: model build failed, log in build/tb/model.log"; exit 1; }

build/tb/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" mk/tb.mk \
		flow/rtl.f $(TB_RTL) $(TB_PRIMITIVES) $(TB_HARNESS) $(TB_MODEL)

build/tb/sim: build/tb/inputs.sha build/tb/model/libsamodel.a
	@echo "tb: verilator build (BLOCK_SYMBOLS=$(TB_BLOCK_SYMBOLS))"
	@start=$$(date +%s); \
	$(TB_VERILATOR) $(TB_SOURCES) -LDFLAGS "$(CURDIR)/build/tb/model/libsamodel.a" \
		--Mdir build/tb/obj -o $(CURDIR)/$@ >build/tb/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" build/tb/build.log | head -n 30; \
		  echo "tb: build failed, log in build/tb/build.log"; exit 1; }; \
	echo "tb: built in $$(( $$(date +%s) - start )) s"

tb-build: build/tb/sim

tb-run: build/tb/sim
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/logs --jobs $(TB_JOBS) \
		--timeout $(TB_TIMEOUT) $(TB_CASES)

tb-full-cases: build/tb/sim
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/logs-full --jobs $(TB_JOBS) \
		--timeout $(TB_TIMEOUT) $(TB_FULL_CASES)

# Every case again with random start values in every flop without an initial
# value (seeded by the case's own seed), as a stand-in for flops whose value at
# configuration the design must not depend on
tb-random-init: build/tb/sim
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/logs-random --jobs $(TB_JOBS) \
		--timeout $(TB_TIMEOUT) --init random $(TB_CASES)

# The comparisons must catch a wrong word: the smoke case with one expected
# bit flipped (word 1, the first record's block index) has to fail, and so
# must a statistics case with one expected bin or one expected sum off by one,
# the flash update with a wrong CRC in its verify request, and the event log
# read back through the bridge against a stream with one word changed.
tb-selftest: build/tb/sim tb-selftest-bridge
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest --jobs 1 --timeout $(TB_TIMEOUT) \
		--expect-fail --expect-detail "word 1 bits 31:0 block_index: expected 1 (0x00000001), got 0" \
		--extra +flip_expected_word=1 $(TB_SMOKE)
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest-histogram --jobs 1 --timeout $(TB_TIMEOUT) \
		--expect-fail --expect-detail "1 bins differ, first copy 0 (active) Y bin 2584" \
		--extra +flip_statistics=histogram tests/cases/statistics_blocks.case
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest-sums --jobs 1 --timeout $(TB_TIMEOUT) \
		--expect-fail --expect-detail "1 words differ, first X point 5 sum of eQ" \
		--extra +flip_statistics=sums tests/cases/statistics_blocks.case
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest-host --jobs 1 --timeout $(TB_TIMEOUT) \
		--expect-fail --expect-detail "verify: answered verify failed, expected OK" \
		--extra +plant_host=verify_crc tests/cases/flash_update.case
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest-event-log --jobs 1 --timeout $(TB_TIMEOUT) \
		--expect-fail --expect-detail "event log record 1 differs from stream record 1" \
		--extra +plant_host=event_log_word tests/cases/event_log_order.case
	@python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest-listed-miss --jobs 1 --timeout $(TB_TIMEOUT) \
		--extra +flip_expected_word=1 tests/cases/statistics_back_to_back.case >build/tb/selftest-listed-miss.txt; \
	status=$$?; cat build/tb/selftest-listed-miss.txt; \
	if [[ $$status -eq 0 ]] || ! grep -q "^FAIL statistics_back_to_back .*not with the listed failure" build/tb/selftest-listed-miss.txt; then \
		echo "tb-selftest: a listed miss that fails for another reason was not failed"; exit 1; fi; \
	echo "tb-selftest: the listed miss with a wrong expected word failed the run, as it must"

# The runner's verdicts on listed misses, with stand-in simulators: a listed
# miss passes the run only with its own failure text, never after another
# failure, a crash or a timeout
.PHONY: tb-runner-check
tb-runner-check:
	@python3 tb/scripts/run_cases_check.py

# Register access through the bridge and the bridge cases at the pins: each
# planted fault (a flipped snapshot or event-log word, a mode write held back
# past block 0, or one wrong expectation in a case) must fail with its message
tb_comma := ,
TB_PLANT = @python3 $(TB_RUNNER) --simulator build/tb/sim --logs build/tb/selftest-bridge --jobs 1 --timeout $(TB_TIMEOUT) \
	--expect-fail --extra +plant_host=$(1) --expect-detail "$(2)" tests/cases/$(3).case

.PHONY: tb-selftest-bridge
tb-selftest-bridge: build/tb/sim
	$(call TB_PLANT,snapshot,counter 0 (x.t0.bits): expected 12165$(tb_comma) got 12164,smoke)
	$(call TB_PLANT,event_log,event log through the bridge: event log word 65,smoke)
	$(call TB_PLANT,event_log,event log word 43 (record 1 on),statistics_reset_mem)
	$(call TB_PLANT,mode_late,after block 0 began at 44.768 us,qpsk_differential)
	$(call TB_PLANT,core_reset_count,CAP_MISSED rose by 1 across the core reset,bridge_core_reset)
	$(call TB_PLANT,mem_reset_resend_ok,resend of the cut burst write: answered state-lost,bridge_mem_reset_long)
	$(call TB_PLANT,sequence_late_ok,late copy of number 3 of the old session: answered state-lost,bridge_sequence_end)
	$(call TB_PLANT,back_to_back_count,CAP_MISSED rose by 59$(tb_comma) expected 60,bridge_back_to_back)
	$(call TB_PLANT,update_flags_kept,erase after a mem reset in the invalidate: answered refused,flash_update_mem_reset)
	$(call TB_PLANT,play_blocks,PLAY_BLOCKS reads 0 after stop 0,playback_stop_sweep)
	$(call TB_PLANT,reset_value,reset values after configuration: 0x00001204 reads 0x00000000 (reset value 0x00000001),statistics_status_reset_value)

# Line coverage of rtl/ over every case
build/tb/coverage/sim: build/tb/inputs.sha build/tb/model/libsamodel.a
	@mkdir -p $(@D)
	@echo "tb: verilator coverage build"
	@$(TB_VERILATOR) --coverage-line $(TB_SOURCES) -LDFLAGS "$(CURDIR)/build/tb/model/libsamodel.a" \
		--Mdir build/tb/coverage/obj -o $(CURDIR)/$@ >build/tb/coverage/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" build/tb/coverage/build.log | head -n 30; exit 1; }

tb-coverage: build/tb/coverage/sim
	@rm -rf build/tb/coverage/runs
	@python3 $(TB_RUNNER) --simulator build/tb/coverage/sim --logs build/tb/coverage/runs \
		--jobs $(TB_JOBS) --timeout $(TB_TIMEOUT) --coverage-dir build/tb/coverage/runs $(TB_CASES) $(TB_FULL_CASES) || true
	@python3 tb/scripts/coverage_report.py --target 90 --output build/tb/coverage/report.txt build/tb/coverage/runs/*.dat

# Four-state run: Icarus on the RTL as Yosys elaborates it, no unknown control
# value after reset, then the same run with an unknown forced onto a LED, which
# the check must report
build/tb/icarus/inputs.sha: build/flow/ecp5_cells.v FORCE
	@flow/stamp.sh $@ --text "$$(iverilog -V 2>&1 | head -n 1)" --text "$$(yosys -V)" tb/icarus/elaborate.ys \
		tb/icarus/reset_values.py flow/rtl.f $(TB_RTL) build/flow/ecp5_cells.v $(TB_PRIMITIVES) tb/icarus/fourstate_tb.sv

build/tb/icarus/fourstate.vvp: build/tb/icarus/inputs.sha
	@echo "tb: yosys tb/icarus/elaborate.ys, iverilog four-state bench"
	@rm -f $@ build/tb/icarus/elaborated.json build/tb/icarus/started.json build/tb/icarus/analyzer_rtl.v
	@yosys -q -l build/tb/icarus/elaborate.log tb/icarus/elaborate.ys >/dev/null 2>&1 || \
		{ grep -iE "error" build/tb/icarus/elaborate.log | head -n 20; echo "tb: elaboration failed"; exit 1; }
	@python3 tb/icarus/reset_values.py build/tb/icarus/elaborated.json build/tb/icarus/started.json
	@yosys -q -l build/tb/icarus/write.log -p "read_json build/tb/icarus/started.json; write_verilog -noattr build/tb/icarus/analyzer_rtl.v" \
		>/dev/null 2>&1 || { tail -n 20 build/tb/icarus/write.log; echo "tb: writing the elaborated Verilog failed"; exit 1; }
	@iverilog -g2012 -o $@ -s fourstate_tb tb/icarus/fourstate_tb.sv $(TB_PRIMITIVES) build/tb/icarus/analyzer_rtl.v \
		>build/tb/icarus/build.log 2>&1 || { rm -f $@; grep -v "sorry: Case unique" build/tb/icarus/build.log | head -n 30; \
		echo "tb: Icarus build failed, log in build/tb/icarus/build.log"; exit 1; }

tb-icarus: build/tb/icarus/fourstate.vvp
	@vvp -n $< >build/tb/icarus/run.log 2>&1; grep "^fourstate:" build/tb/icarus/run.log | head -n 12
	@grep -q "^fourstate: PASS" build/tb/icarus/run.log || { echo "tb: four-state run failed, log in build/tb/icarus/run.log"; exit 1; }
	@vvp -n $< +inject_x=led >build/tb/icarus/inject.log 2>&1; \
		grep -q "^fourstate: FAIL" build/tb/icarus/inject.log && grep -q "^fourstate: unknown at .* led" build/tb/icarus/inject.log || \
		{ echo "tb: the four-state check missed the unknown forced onto led[2], log in build/tb/icarus/inject.log"; exit 1; }
	@echo "tb: four-state check reported the unknown forced onto led[2]"

# Smoke case on the synthesized netlist with the Yosys ECP5 cell models. The
# generated code is compiled without optimisation and in small functions,
# because gcc spends over an hour on the netlist's evaluation otherwise.
TB_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
TB_NETLIST_PRIMITIVES := $(filter-out tb/ecp5/BB.sv tb/ecp5/OBZ.sv,$(TB_PRIMITIVES))

build/tb/netlist/synth.sha: build/flow/ecp5_cells.v FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" tb/netlist/synth.ys flow/rtl.f $(TB_RTL) build/flow/ecp5_cells.v

build/tb/netlist/sim.sha: build/tb/netlist/synth.sha FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" mk/tb.mk tb/netlist/netlist.vlt build/tb/netlist/synth.sha \
		$(TB_NETLIST_PRIMITIVES) $(TB_HARNESS) $(TB_MODEL)

build/tb/netlist/analyzer_netlist.v: build/tb/netlist/synth.sha
	@mkdir -p $(@D)
	@echo "tb: yosys tb/netlist/synth.ys"
	@yosys -q -l build/tb/netlist/synth.log tb/netlist/synth.ys >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 20 build/tb/netlist/synth.log; echo "tb: netlist synthesis failed"; exit 1; }

# The Yosys DP16KD is a black box, so our model replaces it in a copy of the cell models
TB_CELLS_WITHOUT_DP16KD = awk '/^\(\* blackbox \*\)$$/ { held = $$0; next } \
	      /^module DP16KD\(/ { skip = 1; held = ""; next } \
	      skip && /^endmodule/ { skip = 0; next } \
	      !skip { if (held != "") print held; held = ""; print }' $(TB_CELLS)/cells_sim.v >$@ && \
	! grep -q "^module DP16KD" $@ || { echo "tb: DP16KD still in $@"; exit 1; }

build/tb/netlist/cells_sim.v: build/tb/netlist/sim.sha
	@mkdir -p $(@D)
	@$(TB_CELLS_WITHOUT_DP16KD)

# DP16KD model check: memories of every setting the design uses (and the
# other widths), synthesized by Yosys and run against their RTL with random
# ports, then a setting the model does not cover, which must stop the run
TB_DP16KD := build/tb/dp16kd

$(TB_DP16KD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" --text "$$(verilator --version)" mk/tb.mk tb/ecp5/DP16KD.sv \
		tb/netlist/dp16kd_cases.sv tb/netlist/dp16kd_check.sv tb/netlist/dp16kd_plant.sv

$(TB_DP16KD)/cases_netlist.v: $(TB_DP16KD)/inputs.sha
	@yosys -q -l $(TB_DP16KD)/synth.log -p "read_slang tb/netlist/dp16kd_cases.sv --top dp16kd_cases; \
		hierarchy -top dp16kd_cases; synth_ecp5 -nowidelut -top dp16kd_cases; rename dp16kd_cases dp16kd_cases_netlist; \
		write_verilog -noattr $@" >/dev/null 2>&1 || { rm -f $@; tail -n 20 $(TB_DP16KD)/synth.log; echo "tb: synthesis of the DP16KD cases failed"; exit 1; }

$(TB_DP16KD)/cells_sim.v: $(TB_DP16KD)/inputs.sha
	@$(TB_CELLS_WITHOUT_DP16KD)

$(TB_DP16KD)/check: $(TB_DP16KD)/cases_netlist.v $(TB_DP16KD)/cells_sim.v
	@verilator --binary --timing -j $(TB_BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module dp16kd_check -I$(TB_CELLS) \
		tb/ecp5/DP16KD.sv $(TB_DP16KD)/cells_sim.v $(TB_DP16KD)/cases_netlist.v tb/netlist/dp16kd_cases.sv tb/netlist/dp16kd_check.sv \
		--Mdir $(TB_DP16KD)/obj -o $(CURDIR)/$@ >$(TB_DP16KD)/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(TB_DP16KD)/build.log | head -n 20; echo "tb: build of the DP16KD check failed"; exit 1; }

$(TB_DP16KD)/plant: $(TB_DP16KD)/inputs.sha
	@verilator --binary --timing -j $(TB_BUILD_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module dp16kd_plant \
		tb/ecp5/DP16KD.sv tb/netlist/dp16kd_plant.sv --Mdir $(TB_DP16KD)/plant_obj -o $(CURDIR)/$@ >$(TB_DP16KD)/plant_build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(TB_DP16KD)/plant_build.log | head -n 20; echo "tb: build of the DP16KD plant failed"; exit 1; }

tb-dp16kd: $(TB_DP16KD)/check $(TB_DP16KD)/plant
	@$(TB_DP16KD)/check >$(TB_DP16KD)/check.log 2>&1; grep "^dp16kd:" $(TB_DP16KD)/check.log | tail -n 6
	@grep -q "^dp16kd: PASS" $(TB_DP16KD)/check.log || { echo "tb: DP16KD model check failed, log in $(TB_DP16KD)/check.log"; exit 1; }
	@! $(TB_DP16KD)/plant >$(TB_DP16KD)/plant.log 2>&1 && grep -q "REGMODE OUTREG and NOREG, only NOREG is modelled" $(TB_DP16KD)/plant.log && \
		echo "dp16kd: REGMODE_A OUTREG stops the run, as it must" || \
		{ cat $(TB_DP16KD)/plant.log; echo "tb: the DP16KD model ran with a setting it does not cover"; exit 1; }

build/tb/netlist/sim: build/tb/netlist/sim.sha build/tb/netlist/analyzer_netlist.v build/tb/netlist/cells_sim.v build/tb/model/libsamodel.a
	@echo "tb: verilator build of the netlist"
	@verilator --cc --exe --build --timing -j 3 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
		--top-module analyzer_top +define+TB_CLOCK_HOOK -I$(TB_CELLS) tb/netlist/netlist.vlt \
		$(TB_NETLIST_PRIMITIVES) build/tb/netlist/cells_sim.v build/tb/netlist/analyzer_netlist.v $(filter %.cpp,$(TB_HARNESS)) \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/tb/harness -I$(CURDIR)/tb/models -DTB_NETLIST -DTB_BLOCK_SYMBOLS=$(TB_BLOCK_SYMBOLS)" \
		--output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		-LDFLAGS "$(CURDIR)/build/tb/model/libsamodel.a" \
		--Mdir build/tb/netlist/obj -o $(CURDIR)/$@ >build/tb/netlist/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" build/tb/netlist/build.log | head -n 30; exit 1; }

tb-smoke-netlist: build/tb/netlist/sim tb-dp16kd
	@python3 tb/netlist/dp16kd_configs.py build/tb/netlist/analyzer_netlist.v $(TB_DP16KD)/cases_netlist.v
	@python3 $(TB_RUNNER) --simulator build/tb/netlist/sim --logs build/tb/netlist/logs --jobs 1 \
		--timeout 3600 $(TB_SMOKE)
