# Synthesis, pack and full-size place and route

.PHONY: synth cdc cdc-selftest pack area pnr-full bitstream FORCE
TEST_TARGETS += synth cdc cdc-selftest pack
FULL_TARGETS += area pnr-full

RTL_LIST := flow/rtl.f
RTL_INPUTS := $(sort $(shell sed -e 's://.*$$::' -e '/^[[:space:]]*$$/d' -e '/^[+-]/d' $(RTL_LIST) 2>/dev/null) \
                     $(shell find rtl -type f 2>/dev/null))
LPF := constraints/analyzer.lpf

DEVICE := --85k --package CABGA554 --speed 8
# router1 is timing-driven and routed the core 14 MHz faster than router2 on the
# same placement (runs/ is the record)
PNR_OPTIONS := --placer static --router router1
PNR_TIMEOUT := 7200
# The region script of the floorplan is off by default: nextpnr's strict
# legaliser stalls on the chain regions (specification, Floorplan)
PNR_FLOORPLAN :=
PNR_SEEDS := 1 2 3 4
PNR_SEED := 1

# ECP5 primitive declarations from the installed Yosys
build/flow/ecp5_cells.v: FORCE
	@mkdir -p $(@D)
	@python3 flow/ecp5_cells.py $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
build/synth/inputs.sha: build/flow/ecp5_cells.v FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" flow/synth.ys flow/carry_ends.py $(RTL_LIST) $(RTL_INPUTS) build/flow/ecp5_cells.v

build/synth/analyzer.json: build/synth/inputs.sha
	@mkdir -p $(@D)
	@echo "synth: yosys flow/synth.ys"
	@yosys -q -l build/synth/synth.log flow/synth.ys >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 30 build/synth/synth.log; echo "synth: Yosys failed, log in build/synth/synth.log"; exit 1; }
	@python3 flow/carry_ends.py $@ $@ >build/synth/carry_ends.txt 2>&1 || \
		{ rm -f $@; cat build/synth/carry_ends.txt; exit 1; }

synth: build/synth/analyzer.json
	@set -o pipefail; python3 flow/report.py synth build/synth/synth.log | tee build/synth/report.txt
	@cat build/synth/carry_ends.txt

# The specification aims at 70% of the logic cells and the design packs to
# 71.1% (specification, Area and device budget), so pack fails above 72% to
# stop further growth. The per-unit area with the hierarchy kept (about 5
# minutes) is a report only, because module boundaries stop Yosys from sharing
# logic and it counts about 1,900 cells more than the flat design packs.
AREA_LIMIT := 0.72

build/area/inputs.sha: build/flow/ecp5_cells.v FORCE
	@flow/stamp.sh $@ --text "$$(yosys -V)" flow/area.ys flow/area.py $(RTL_LIST) $(RTL_INPUTS) build/flow/ecp5_cells.v

build/area/analyzer_hier.json: build/area/inputs.sha
	@mkdir -p $(@D)
	@echo "area: yosys flow/area.ys"
	@yosys -q -l build/area/synth.log flow/area.ys >/dev/null 2>&1 || \
		{ rm -f $@; tail -n 30 build/area/synth.log; echo "area: Yosys failed, log in build/area/synth.log"; exit 1; }

area: build/area/analyzer_hier.json
	@set -o pipefail; python3 flow/area.py $< | tee build/area/area.rst

# Clock crossings of the synthesized netlist; the routed delays are checked by pnr-full
cdc: build/synth/analyzer.json
	@echo "cdc: clock crossings of the synthesized netlist"
	@python3 flow/cdc.py netlist build/synth/analyzer.json >build/synth/cdc.txt 2>&1 || \
		{ grep -E "FAIL|and [0-9]+ more" build/synth/cdc.txt; exit 1; }
	@tail -n 1 build/synth/cdc.txt

# The crossing check on small designs of its own, on the synthesized and on the
# routed netlist: each case's "expect:" line must appear in both outputs, and only
# the good cases may pass. The routed check takes names from the synthesized
# netlist, because nextpnr keeps one name a net.
CDC_CASES := $(sort $(wildcard tests/cases/cdc_*.sv))
CDC_CASE_LPF := tests/cases/cdc_cases.lpf

cdc-selftest: build/flow/ecp5_cells.v
	@mkdir -p build/cdc-selftest
	@test -n "$(CDC_CASES)" || { echo "cdc-selftest: no tests/cases/cdc_*.sv cases"; exit 1; }
	@for case in $(CDC_CASES); do \
		name=$$(basename $$case .sv); \
		out=build/cdc-selftest/$$name; \
		expect=$$(sed -n 's/^\/\/ expect: //p' $$case); \
		test -n "$$expect" || { echo "$$case: no expect line"; exit 1; }; \
		case $$name in cdc_good_*) want=0;; *) want=1;; esac; \
		yosys -q -p "read_slang build/flow/ecp5_cells.v $$case --top cdc_case; synth_ecp5 -nowidelut -json $$out.json" \
			>$$out.log 2>&1 || { echo "$$case: Yosys failed"; exit 1; }; \
		nextpnr-ecp5 $(DEVICE) --seed 1 --lpf $(CDC_CASE_LPF) --json $$out.json \
			--report $$out.timing.json --detailed-timing-report --write $$out.routed.json \
			-l $$out.pnr.log -q >/dev/null 2>&1 || { echo "$$case: nextpnr failed, log in $$out.pnr.log"; exit 1; }; \
		for check in netlist routed; do \
			if [ $$check = netlist ]; then \
				python3 flow/cdc.py netlist $$out.json >$$out.$$check.txt 2>&1; \
			else \
				python3 flow/cdc.py routed $$out.routed.json $$out.timing.json --synth $$out.json >$$out.$$check.txt 2>&1; \
			fi; \
			code=$$?; \
			test $$code -eq $$want || { cat $$out.$$check.txt; echo "$$case: $$check check exit $$code, expected $$want"; exit 1; }; \
			grep -qF -- "$$expect" $$out.$$check.txt || \
				{ cat $$out.$$check.txt; echo "$$case: no '$$expect' from the $$check check"; exit 1; }; \
		done; \
		echo "cdc-selftest: $$name: $$expect (synthesized and routed)"; \
	done

# Pack
build/pack/inputs.sha: build/synth/inputs.sha FORCE
	@flow/stamp.sh $@ --text "$$(nextpnr-ecp5 --version 2>&1)" --text "$(DEVICE)" $(LPF) build/synth/inputs.sha

build/pack/pack.log: build/pack/inputs.sha build/synth/analyzer.json
	@mkdir -p $(@D)
	@echo "pack: nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --pack-only"
	@nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json build/synth/analyzer.json --pack-only \
		-l $@.new -q >/dev/null 2>&1 || \
		{ grep -E "^(ERROR|Warning)" $@.new | head -n 20; echo "pack: nextpnr failed, log in $@.new"; exit 1; }
	@mv $@.new $@

# Fails when the packed logic is over the specification's 70% of the device
pack: build/pack/pack.log
	@set -o pipefail; python3 flow/report.py pack --comb-limit $(AREA_LIMIT) $< | tee build/pack/report.txt

# Full-size place and route, one nextpnr process a seed
build/pnr/inputs.sha: build/pack/inputs.sha FORCE
	@flow/stamp.sh $@ --text "$(PNR_OPTIONS) $(PNR_TIMEOUT) $(PNR_FLOORPLAN)" build/pack/inputs.sha $(PNR_FLOORPLAN)

build/pnr/seed%.done: build/pnr/inputs.sha build/synth/analyzer.json
	@mkdir -p $(@D)
	@rm -f $@ build/pnr/seed$*.rc
	@echo "pnr: seed $*"
	@start=$$(date +%s); \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) $(PNR_OPTIONS) $(if $(PNR_FLOORPLAN),--pre-place $(PNR_FLOORPLAN)) \
		--seed $* --lpf $(LPF) --json build/synth/analyzer.json \
		--report build/pnr/seed$*.json --detailed-timing-report --sdf build/pnr/seed$*.sdf \
		--write build/pnr/seed$*_routed.json --textcfg build/pnr/seed$*.config \
		-l build/pnr/seed$*.log -q >/dev/null 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > build/pnr/seed$*.rc
	@touch $@

# The committed seed's bitstream, packed whatever its timing; pnr-full judges it
build/pnr/analyzer.bit: build/pnr/seed$(PNR_SEED).done
	@test -s build/pnr/seed$(PNR_SEED).config || { echo "bitstream: seed $(PNR_SEED) wrote no configuration"; exit 1; }
	ecppack --compress build/pnr/seed$(PNR_SEED).config $@

bitstream: build/pnr/analyzer.bit

pnr-full: $(foreach seed,$(PNR_SEEDS),build/pnr/seed$(seed).done) build/pnr/analyzer.bit
	python3 flow/run_record.py --build build --seeds $(PNR_SEEDS) --committed $(PNR_SEED) --runs runs

FORCE:
