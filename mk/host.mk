# Host interface: unit bench, its self-test, and out-of-context timing

.PHONY: host-unit host-unit-full host-selftest ooc-host
TEST_TARGETS += host-unit host-selftest
FULL_TARGETS += host-unit-full

HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/top/reset_sync.sv rtl/host/host_pkg.sv rtl/host/host_rx_fifo.sv rtl/host/eth_rx_mac.sv \
            rtl/host/eth_parser.sv rtl/host/host_ram.sv rtl/host/host_bridge.sv rtl/host/eth_tx.sv \
            rtl/host/host_regs.sv rtl/host/reg_crossing.sv rtl/host/host_unit.sv rtl/host/rgmii_io.sv
HOST_CELLS := tb/ecp5/IDDRX1F.sv tb/ecp5/DELAYG.sv tb/ecp5/ODDRX1F.sv tb/ecp5/BB.sv
HOST_BENCH := tb/unit/host/host_bench.sv tb/unit/host/host_bench.cpp tb/models/rgmii_phy.cpp tb/models/rgmii_phy.hpp
HOST_VERILATOR := verilator --cc --exe --build -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

# Every scenario runs in CI on seed 1 (a few seconds); make full repeats them with
# other seeds, which change the SDRAM port's stall pattern
HOST_SCENARIOS := frames session replay open bad busy late_open reboot commit_overlap reset_core \
                  reset_eth_rx reset_mem
HOST_FULL_SEEDS := 1 2 3 4 5 6 7 8

$(HOST_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(HOST_VERILATOR)' \
		rtl/host/lint.vlt $(HOST_RTL) $(HOST_CELLS) $(HOST_BENCH)

$(HOST_BUILD)/host_bench: $(HOST_BUILD)/inputs.sha
	@echo "host: verilator build of host_bench"
	@$(HOST_VERILATOR) --top-module host_bench rtl/host/lint.vlt $(HOST_CELLS) $(HOST_RTL) \
		tb/unit/host/host_bench.sv tb/unit/host/host_bench.cpp $(CURDIR)/tb/models/rgmii_phy.cpp \
		-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/models" \
		--Mdir $(HOST_BUILD)/obj -o $(CURDIR)/$@ >$(HOST_BUILD)/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(HOST_BUILD)/build.log | head -n 20; \
		  echo "host: build failed, log in $(HOST_BUILD)/build.log"; exit 1; }

host-unit: $(HOST_BUILD)/host_bench
	@tb/unit/host/run_scenarios.sh $(HOST_BUILD) "1" $(HOST_SCENARIOS)

host-unit-full: $(HOST_BUILD)/host_bench
	@tb/unit/host/run_scenarios.sh $(HOST_BUILD) "$(HOST_FULL_SEEDS)" $(HOST_SCENARIOS)

# The bench must fail when one expected value is flipped
host-selftest: $(HOST_BUILD)/host_bench
	@if HOST_BENCH_FLIP=1 $(HOST_BUILD)/host_bench session >$(HOST_BUILD)/selftest_session.log 2>&1; then \
		echo "host-selftest: the bench passed a flipped SCRATCH value"; exit 1; fi
	@grep -q "SCRATCH reads back" $(HOST_BUILD)/selftest_session.log || \
		{ echo "host-selftest: session failed for another reason, log in $(HOST_BUILD)/selftest_session.log"; exit 1; }
	@if HOST_BENCH_FLIP=1 $(HOST_BUILD)/host_bench frames >$(HOST_BUILD)/selftest_frames.log 2>&1; then \
		echo "host-selftest: the bench passed a flipped frame count"; exit 1; fi
	@grep -q "RX_FRAMES:" $(HOST_BUILD)/selftest_frames.log || \
		{ echo "host-selftest: frames failed for another reason, log in $(HOST_BUILD)/selftest_frames.log"; exit 1; }
	@echo "host-selftest: both flipped expectations were caught"

# Out of context at 166.7 MHz, a third above the 125 MHz clocks
ooc-host:
	@flow/ooc.sh host host_unit 166.7 3
