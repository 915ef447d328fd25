# Top level: pin check, its negative cases and the I/O ring trial

.PHONY: pincheck pincheck-negative io-ring
TEST_TARGETS += pincheck pincheck-negative io-ring

TOP_BUILD := $(BUILD)/top
TOP_LPF := constraints/analyzer.lpf
TOP_SV := rtl/top/analyzer_top.sv
TOP_SPEC := doc/specification.rst
TOP_IODB = $(shell python3 flow/pincheck.py --show-database 2>/dev/null)
TOP_BAD_CASES = $(sort $(wildcard tests/cases/pincheck_bad_*.lpf tests/cases/pincheck_bad_*.sv))

# Each target keeps the SHA-256 of its inputs' content and reruns only when it changes.
# A missing input (the device database included) makes sha256sum fail, and the target with it.

pincheck:
	@mkdir -p $(TOP_BUILD)
	@set -eo pipefail; \
	test -n "$(TOP_IODB)" || { echo "pincheck: Trellis device database not found"; exit 1; }; \
	hash=$$(sha256sum flow/pincheck.py $(TOP_LPF) $(TOP_SV) $(TOP_SPEC) $(TOP_IODB) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(TOP_BUILD)/pincheck.sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "pincheck: inputs unchanged since it passed"; exit 0; fi; \
	rm -f $(TOP_BUILD)/pincheck.sha256; \
	python3 flow/pincheck.py --lpf $(TOP_LPF) --top $(TOP_SV) --spec $(TOP_SPEC) | tee $(TOP_BUILD)/pincheck.log; \
	echo "$$hash" > $(TOP_BUILD)/pincheck.sha256

# Every bad case must be rejected with the message on its "expect:" line. An LPF
# case is the real file with one fault, so it may differ from it by its two
# header lines and at most two more diff lines.
pincheck-negative:
	@mkdir -p $(TOP_BUILD)
	@set -eo pipefail; \
	test -n "$(TOP_IODB)" || { echo "pincheck-negative: Trellis device database not found"; exit 1; }; \
	test -n "$(TOP_BAD_CASES)" || { echo "pincheck-negative: no tests/cases/pincheck_bad_* cases"; exit 1; }; \
	hash=$$(sha256sum flow/pincheck.py $(TOP_LPF) $(TOP_SV) $(TOP_SPEC) $(TOP_IODB) $(TOP_BAD_CASES) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(TOP_BUILD)/pincheck-negative.sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "pincheck-negative: inputs unchanged since it passed"; exit 0; fi; \
	rm -f $(TOP_BUILD)/pincheck-negative.sha256; \
	for case in $(TOP_BAD_CASES); do \
		expect=$$(sed -n -e 's/^# expect: //p' -e 's/^\/\/ expect: //p' $$case); \
		test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
		case $$case in \
		*.lpf) \
			changed=$$(diff $(TOP_LPF) $$case | grep -c '^[<>]' || true); \
			test $$changed -le 4 || { echo "$$case: $$changed diff lines from $(TOP_LPF), bring it up to date"; exit 1; }; \
			arguments="--lpf $$case --top $(TOP_SV)";; \
		*.sv) \
			arguments="--lpf $(TOP_LPF) --top $$case";; \
		esac; \
		log=$(TOP_BUILD)/$$(basename $$case).log; \
		if python3 flow/pincheck.py $$arguments --spec $(TOP_SPEC) > $$log 2>&1; then \
			echo "$$case: pincheck passed a bad input"; exit 1; fi; \
		grep -qF -- "$$expect" $$log || { cat $$log; echo "$$case: rejected, but not with '$$expect'"; exit 1; }; \
		echo "pincheck-negative: $$case rejected: $$expect"; \
	done; \
	echo "$$hash" > $(TOP_BUILD)/pincheck-negative.sha256

# I/O ring trial: the clock unit, the LVDS pins with DELAYF and IDDRX2F and a few
# flops per side, placed and routed on the full device with the real constraints.
# Constraints for ports the trial lacks are ignored by nextpnr; a clock net
# constraint that finds no net fails the run, except rgmii_rxc.
TOP_RING_SOURCES := rtl/top/reset_sync.sv rtl/top/edge_clock_start.sv rtl/top/clock_unit.sv rtl/top/io_ring_trial.sv
TOP_ECP5_CELLS = $(shell yosys-config --datdir)/ecp5/cells_bb.v

io-ring:
	@mkdir -p $(TOP_BUILD)/io-ring
	@set -eo pipefail; \
	hash=$$(sha256sum mk/top.mk $(TOP_RING_SOURCES) $(TOP_LPF) $(TOP_ECP5_CELLS) | sha256sum | cut -c1-64); \
	hash=$$(printf '%s %s %s' "$$hash" "$$(yosys -V)" "$$(nextpnr-ecp5 --version 2>&1)" | sha256sum | cut -c1-64); \
	if [ "$$(cat $(TOP_BUILD)/io-ring.sha256 2>/dev/null)" = "$$hash" ]; then \
		echo "io-ring: inputs unchanged since it passed"; exit 0; fi; \
	rm -f $(TOP_BUILD)/io-ring.sha256; \
	echo "io-ring: yosys synth_ecp5"; \
	yosys -q -l $(TOP_BUILD)/io-ring/synth.log \
		-p "read_slang -v $(TOP_ECP5_CELLS) $(TOP_RING_SOURCES) --top io_ring_trial; synth_ecp5 -top io_ring_trial -json $(TOP_BUILD)/io-ring/trial.json" \
		> /dev/null; \
	echo "io-ring: nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1"; \
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --lpf $(TOP_LPF) \
		--json $(TOP_BUILD)/io-ring/trial.json --report $(TOP_BUILD)/io-ring/report.json \
		--textcfg $(TOP_BUILD)/io-ring/trial.config -l $(TOP_BUILD)/io-ring/pnr.log -q > /dev/null 2>&1 || \
		{ grep -E "^ERROR" $(TOP_BUILD)/io-ring/pnr.log; echo "io-ring: nextpnr failed"; exit 1; }; \
	log=$(TOP_BUILD)/io-ring/pnr.log; \
	if grep "ignoring clock constraint" $$log | grep -v "'rgmii_rxc'"; then echo "io-ring: clock constraint on a missing net"; exit 1; fi; \
	if grep -E "Max frequency.*FAIL" $$log; then echo "io-ring: timing failed"; exit 1; fi; \
	grep -q "Promoted 'eclk_l' to bank 6" $$log || { echo "io-ring: eclk_l is not the bank 6 edge clock"; exit 1; }; \
	grep -q "Promoted 'eclk_r' to bank 3" $$log || { echo "io-ring: eclk_r is not the bank 3 edge clock"; exit 1; }; \
	grep -q "EHXPLLL: *4/ *4" $$log || { echo "io-ring: four PLLs expected"; exit 1; }; \
	grep -E "Max frequency|EHXPLLL:|ECLKSYNCB:|CLKDIVF:|DCCA:|Promoted" $$log | sed 's/^Info: *//'; \
	echo "$$hash" > $(TOP_BUILD)/io-ring.sha256
