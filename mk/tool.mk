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
