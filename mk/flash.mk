# Flash writer: unit bench with the SPI flash and boot-selection models, its
# planted faults, and out-of-context timing

.PHONY: flash-unit flash-selftest ooc-flash
TEST_TARGETS += flash-unit flash-selftest
FULL_TARGETS += ooc-flash

FLASH_BUILD := $(BUILD)/flash
FLASH_RTL := rtl/host/flash_spi.sv rtl/host/flash_writer.sv
FLASH_MODELS := tb/models/spi_flash.cpp tb/models/spi_flash.hpp tb/models/rgmii_phy.cpp tb/models/rgmii_phy.hpp
FLASH_BENCH := tb/unit/flash/flash_bench.cpp
# A 20-bit poll limit (8.4 ms) keeps the timeout case short; the product uses 29 bits
FLASH_VERILATOR := verilator --cc --exe --build -j 3 -Wno-fatal -Wno-lint -Wno-style -GPOLL_LIMIT_BITS=20 \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

$(FLASH_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(FLASH_VERILATOR)' mk/flash.mk \
		$(FLASH_RTL) $(FLASH_MODELS) $(FLASH_BENCH)

# flash_bench_build: RTL folder, output name
define flash_bench_build
@mkdir -p $(FLASH_BUILD)
@echo "flash: verilator build of $(2)"
@$(FLASH_VERILATOR) --top-module flash_writer $(addprefix $(1)/,$(notdir $(FLASH_RTL))) $(FLASH_BENCH) \
	tb/models/spi_flash.cpp tb/models/rgmii_phy.cpp -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/models" \
	--Mdir $(FLASH_BUILD)/$(2)_obj -o $(CURDIR)/$(FLASH_BUILD)/$(2) >$(FLASH_BUILD)/$(2)_build.log 2>&1 || \
	{ rm -f $(FLASH_BUILD)/$(2); grep -E "^%Error|error:" $(FLASH_BUILD)/$(2)_build.log | head -n 20; \
	  echo "flash: build failed, log in $(FLASH_BUILD)/$(2)_build.log"; exit 1; }
endef

$(FLASH_BUILD)/flash_bench: $(FLASH_BUILD)/inputs.sha
	$(call flash_bench_build,rtl/host,flash_bench)

$(FLASH_BUILD)/unit.pass: $(FLASH_BUILD)/flash_bench
	@rm -f $@
	@timeout 120 $(FLASH_BUILD)/flash_bench all >$(FLASH_BUILD)/unit.log 2>&1 || \
		{ cat $(FLASH_BUILD)/unit.log | head -n 40; echo "flash-unit: failed, log in $(FLASH_BUILD)/unit.log"; exit 1; }
	@cat $(FLASH_BUILD)/unit.log
	@touch $@

flash-unit: $(FLASH_BUILD)/unit.pass

# Planted faults, each in its own copy of the RTL: page 0 programmed without
# the armed flag while the bench sends page 0 first (a partial primary must
# boot after some power loss), and the golden window opened (the refusals fail).
$(FLASH_BUILD)/planted-page0/flash_writer.sv: $(FLASH_BUILD)/inputs.sha
	@mkdir -p $(dir $@)
	@cp $(FLASH_RTL) $(dir $@)
	@sed -i 's/end else if (flash_address\[23:8\] == 16.d0 ? !armed : !first_invalid) begin/end else if (flash_address[23:8] == 16'"'"'d0 ? 1'"'"'b0 : !first_invalid) begin/' $@
	@! cmp -s $@ rtl/host/flash_writer.sv || { echo "flash-selftest: page 0 fault not planted"; exit 1; }

$(FLASH_BUILD)/planted-golden/flash_writer.sv: $(FLASH_BUILD)/inputs.sha
	@mkdir -p $(dir $@)
	@cp $(FLASH_RTL) $(dir $@)
	@sed -i 's/localparam logic \[31:0\] PRIMARY_END = 32.h0040_0000;/localparam logic [31:0] PRIMARY_END = 32'"'"'h0100_0000;/' $@
	@! cmp -s $@ rtl/host/flash_writer.sv || { echo "flash-selftest: golden fault not planted"; exit 1; }

$(FLASH_BUILD)/bench_page0: $(FLASH_BUILD)/planted-page0/flash_writer.sv
	$(call flash_bench_build,$(FLASH_BUILD)/planted-page0,bench_page0)

$(FLASH_BUILD)/bench_golden: $(FLASH_BUILD)/planted-golden/flash_writer.sv
	$(call flash_bench_build,$(FLASH_BUILD)/planted-golden,bench_golden)

$(FLASH_BUILD)/selftest.pass: $(FLASH_BUILD)/bench_page0 $(FLASH_BUILD)/bench_golden
	@rm -f $@
	@if FLASH_BENCH_PLANT=page0-first timeout 120 $(FLASH_BUILD)/bench_page0 power-loss >$(FLASH_BUILD)/selftest_page0.log 2>&1; then \
		echo "flash-selftest: the bench passed page 0 written first"; exit 1; fi
	@grep -q "partial primary boot" $(FLASH_BUILD)/selftest_page0.log || \
		{ echo "flash-selftest: page 0 first failed, but not with a partial primary boot"; exit 1; }
	@if timeout 120 $(FLASH_BUILD)/bench_golden golden >$(FLASH_BUILD)/selftest_golden.log 2>&1; then \
		echo "flash-selftest: the bench passed an open golden window"; exit 1; fi
	@grep -q "reaches the golden image" $(FLASH_BUILD)/selftest_golden.log || \
		{ echo "flash-selftest: open golden window failed, but not in the flash model's check"; exit 1; }
	@echo "flash-selftest: page 0 first gave $$(grep -c 'partial primary boot' $(FLASH_BUILD)/selftest_page0.log) partial primary boots, the open golden window $$(grep -c '^FAIL' $(FLASH_BUILD)/selftest_golden.log) failures"
	@touch $@

flash-selftest: $(FLASH_BUILD)/selftest.pass

# Out of context at 166.7 MHz, a third above the mem clock, on three seeds
ooc-flash:
	@flow/ooc.sh flash flash_writer 166.7 3
