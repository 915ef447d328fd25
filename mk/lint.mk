# Lint: Verilator on the whole design and a read_slang elaboration

.PHONY: lint lint-verilator lint-slang lint-selftest
TEST_TARGETS += lint lint-selftest

# Each unit may keep its own waivers next to its RTL
LINT_WAIVERS := flow/verilator.vlt $(sort $(shell find rtl -name '*.vlt' 2>/dev/null))

lint: lint-verilator lint-slang

lint-verilator: build/flow/ecp5_cells.v
	@mkdir -p build/lint
	@echo "lint: verilator --lint-only -Wall"
	@verilator --lint-only -Wall --top-module analyzer_top $(LINT_WAIVERS) \
		build/flow/ecp5_cells.v -f $(RTL_LIST) >build/lint/verilator.log 2>&1 || \
		{ grep -E "^%(Error|Warning)" build/lint/verilator.log | head -n 40; \
		  echo "lint: Verilator failed, log in build/lint/verilator.log"; exit 1; }

lint-slang: build/flow/ecp5_cells.v
	@mkdir -p build/lint
	@echo "lint: yosys read_slang"
	@yosys -q -l build/lint/slang.log -p "read_slang build/flow/ecp5_cells.v -f $(RTL_LIST) --top analyzer_top; hierarchy -check -top analyzer_top" \
		>/dev/null 2>&1 || \
		{ grep -E "error|ERROR" build/lint/slang.log | head -n 40; \
		  echo "lint: read_slang failed, log in build/lint/slang.log"; exit 1; }

# Lint must stop on a top-level pin left unread: a copy of the top with the
# capture trigger tied off at the statistics unit has to fail on trigger_in.
# The copy keeps the path's tail, so that the top's waivers apply to it.
LINT_PLANT := build/lint/selftest
lint-selftest: build/flow/ecp5_cells.v
	@mkdir -p $(LINT_PLANT)/rtl/top
	@sed 's/\.trigger_in(trigger_in)/.trigger_in(1'"'"'b0)/' rtl/top/analyzer_top.sv >$(LINT_PLANT)/rtl/top/analyzer_top.sv
	@cmp -s rtl/top/analyzer_top.sv $(LINT_PLANT)/rtl/top/analyzer_top.sv && \
		{ echo "lint-selftest: the trigger_in connection to tie off was not found"; exit 1; } || true
	@sed 's|^rtl/top/analyzer_top.sv$$|$(LINT_PLANT)/rtl/top/analyzer_top.sv|' $(RTL_LIST) >$(LINT_PLANT)/rtl.f
	@grep -qx "$(LINT_PLANT)/rtl/top/analyzer_top.sv" $(LINT_PLANT)/rtl.f || \
		{ echo "lint-selftest: analyzer_top.sv is not in $(RTL_LIST)"; exit 1; }
	@if verilator --lint-only -Wall --top-module analyzer_top $(LINT_WAIVERS) build/flow/ecp5_cells.v \
		-f $(LINT_PLANT)/rtl.f >$(LINT_PLANT)/verilator.log 2>&1; then \
		echo "lint-selftest: lint passed a top level with trigger_in tied off"; exit 1; fi
	@grep -q "Signal is not used: 'trigger_in'" $(LINT_PLANT)/verilator.log || \
		{ tail -n 20 $(LINT_PLANT)/verilator.log; echo "lint-selftest: lint failed, but not on trigger_in"; exit 1; }
	@echo "lint-selftest: a tied-off trigger_in fails lint"
