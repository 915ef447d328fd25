# Host tool: protocol unit tests and their planted faults

.PHONY: tool-test tool-selftest
TEST_TARGETS += tool-test tool-selftest

TOOL_BUILD := $(BUILD)/tool
TOOL_FILES := $(sort $(wildcard tools/*.py tools/sahost/*.py tools/tests/*.py))
TOOL_UNITTEST := PYTHONDONTWRITEBYTECODE=1 timeout 300 python3 -m unittest discover -s tests -t .

$(TOOL_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(python3 --version 2>&1)" mk/tool.mk $(TOOL_FILES)

$(TOOL_BUILD)/test.pass: $(TOOL_BUILD)/inputs.sha
	@echo "tool: python3 -m unittest"
	@rm -f $@
	@cd tools && $(TOOL_UNITTEST) >$(CURDIR)/$(TOOL_BUILD)/test.log 2>&1 || \
		{ tail -n 30 $(TOOL_BUILD)/test.log; echo "tool: unit tests failed, log in $(TOOL_BUILD)/test.log"; exit 1; }
	@tail -n 3 $(TOOL_BUILD)/test.log | head -n 1
	@touch $@

tool-test: $(TOOL_BUILD)/test.pass

# Each planted fault must fail the tests named with it: requests encoded
# little-endian (the byte tables), and answers taken without their nonces
# (a foreign answer is accepted).
TOOL_PLANTS := encoding nonces

$(TOOL_BUILD)/selftest.pass: $(TOOL_BUILD)/inputs.sha
	@rm -f $@
	@set -e; for plant in $(TOOL_PLANTS); do \
		copy=$(TOOL_BUILD)/planted-$$plant; rm -rf $$copy; mkdir -p $$copy; cp -r tools/. $$copy/; \
		case $$plant in \
		encoding) sed -i 's/^_REQUEST = struct.Struct(">/_REQUEST = struct.Struct("</' $$copy/sahost/protocol.py; \
			expect=test_read_request_bytes ;; \
		nonces) sed -i 's/^        if response.opcode != request.opcode or response.host_nonce != request.host_nonce:/        if response.opcode != request.opcode:/' $$copy/sahost/session.py; \
			expect=test_answers_for_other_nonces_or_numbers_are_ignored ;; \
		esac; \
		if cmp -s tools/sahost/protocol.py $$copy/sahost/protocol.py && cmp -s tools/sahost/session.py $$copy/sahost/session.py; then \
			echo "tool-selftest: the $$plant fault could not be planted"; exit 1; fi; \
		if (cd $$copy && $(TOOL_UNITTEST)) >$$copy.log 2>&1; then \
			echo "tool-selftest: the tests passed with the $$plant fault planted"; exit 1; fi; \
		grep -q "^FAIL: $$expect" $$copy.log || { echo "tool-selftest: $$plant failed, but not in $$expect"; exit 1; }; \
		echo "tool-selftest: $$plant fault caught by $$expect"; \
	done
	@touch $@

tool-selftest: $(TOOL_BUILD)/selftest.pass

# End to end: the host tool against analyzer_top in Verilator over a UDP
# socket on 127.0.0.1, outside CI (a build of the whole top and minutes of
# simulation). hostlink-selftest flips one bit of every response payload and
# must see the tool's checks fail.
.PHONY: hostlink hostlink-selftest
FULL_TARGETS += hostlink hostlink-selftest

HOSTLINK_BUILD := $(BUILD)/hostlink
HOSTLINK_RTL := $(sort $(shell sed -e 's://.*$$::' -e '/^[[:space:]]*$$/d' -e '/^[+-]/d' flow/rtl.f 2>/dev/null) \
                       $(shell find rtl -type f 2>/dev/null))
HOSTLINK_SOURCES := tb/hostlink/hostlink.cpp tb/models/rgmii_phy.cpp tb/models/spi_flash.cpp
HOSTLINK_VERILATOR := verilator --cc --exe --build --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	--top-module analyzer_top -GBLOCK_SYMBOLS=4096 -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/tb/models" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

$(HOSTLINK_BUILD)/inputs.sha: FORCE
	@flow/stamp.sh $@ --text "$$(verilator --version)" --text '$(HOSTLINK_VERILATOR)' mk/tool.mk flow/rtl.f \
		$(HOSTLINK_RTL) $(sort $(wildcard tb/ecp5/*.sv)) $(HOSTLINK_SOURCES) tb/hostlink/hostlink.vlt \
		tb/models/rgmii_phy.hpp tb/models/spi_flash.hpp

$(HOSTLINK_BUILD)/hostlink: $(HOSTLINK_BUILD)/inputs.sha
	@echo "hostlink: verilator build of analyzer_top"
	@$(HOSTLINK_VERILATOR) tb/hostlink/hostlink.vlt $(sort $(wildcard tb/ecp5/*.sv)) -f flow/rtl.f $(HOSTLINK_SOURCES) \
		--Mdir $(HOSTLINK_BUILD)/obj -o $(CURDIR)/$@ >$(HOSTLINK_BUILD)/build.log 2>&1 || \
		{ rm -f $@; grep -E "^%Error|error:" $(HOSTLINK_BUILD)/build.log | head -n 20; \
		  echo "hostlink: build failed, log in $(HOSTLINK_BUILD)/build.log"; exit 1; }

hostlink: $(HOSTLINK_BUILD)/hostlink
	@tb/hostlink/run.sh $< $(HOSTLINK_BUILD)/logs

hostlink-selftest: $(HOSTLINK_BUILD)/hostlink
	@if tb/hostlink/run.sh $< $(HOSTLINK_BUILD)/logs-corrupt --corrupt --quiet-seconds 30 >$(HOSTLINK_BUILD)/selftest.log 2>&1; then \
		cat $(HOSTLINK_BUILD)/selftest.log; echo "hostlink-selftest: the checks passed corrupted responses"; exit 1; fi
	@grep -q "FAIL version" $(HOSTLINK_BUILD)/selftest.log || \
		{ cat $(HOSTLINK_BUILD)/selftest.log; echo "hostlink-selftest: failed, but not on the corrupted version word"; exit 1; }
	@echo "hostlink-selftest: corrupted responses failed $$(grep -c FAIL $(HOSTLINK_BUILD)/selftest.log) checks"
