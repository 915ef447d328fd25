# SDRAM controller, arbiter, event log, capture drain and playback: unit bench,
# its self-test, full-length runs and out-of-context timing

.PHONY: mem-unit mem-selftest mem-full ooc-mem
TEST_TARGETS += mem-unit mem-selftest
FULL_TARGETS += mem-full

MEM_RTL := rtl/mem/mem_sync.sv rtl/mem/mem_fifo.sv rtl/mem/mem_async_fifo.sv rtl/mem/sdram_controller.sv \
           rtl/mem/sdram_arbiter.sv rtl/mem/sdram_host_port.sv rtl/mem/event_log.sv rtl/mem/capture_drain.sv \
           rtl/mem/playback_reader.sv rtl/mem/playback_source.sv rtl/mem/mem_regs.sv rtl/mem/mem_unit.sv
MEM_VERILATOR := verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
MEM_CI_SCENARIOS := init basic host stream drain evlog playback playback_odd arbiter load resets
MEM_FULL_SCENARIOS := playback_long load_long

build/mem/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(MEM_VERILATOR)' rtl/mem/lint.vlt $(MEM_RTL) \
		tb/unit/mem/mem_bench.cpp tb/unit/mem/sdram_model.hpp

build/mem/mem_bench: build/mem/inputs.sha
	@echo "mem: verilator build of mem_bench"
	@$(MEM_VERILATOR) --top-module mem_unit -GIO_CELLS=0 rtl/mem/lint.vlt $(MEM_RTL) tb/unit/mem/mem_bench.cpp \
		-CFLAGS "-std=c++17 -O2" --Mdir build/mem/bench_obj -o $(CURDIR)/$@ >build/mem/bench_build.log 2>&1 || \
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
