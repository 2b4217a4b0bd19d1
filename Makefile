include tools/tools.mk

TOP := saluda_sme
BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth/$(TOP).v
OPENROAD := openroad
PYTHON := python3

RTL_FILES := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

.PHONY: all synth floorplan scan pdn place image check-floorplan test-check-floorplan early clean FORCE

all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
image: $(BUILD)/place/$(TOP).png

# STAGE INPUTS
# A stage reruns when the content of its inputs or its command changes. Its stamp holds their hashes and is
# rewritten only when they differ, so dates alone never start a stage.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) $(TOOL_INPUTS)
INPUTS_floorplan := $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
INPUTS_scan := $(BUILD)/floorplan/$(TOP).odb flow/scan.tcl $(SETTINGS) tools/tools.mk
INPUTS_pdn := $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(SETTINGS) tools/tools.mk
INPUTS_place := $(BUILD)/pdn/$(TOP).odb flow/place.tcl flow/stitch.tcl flow/report_timing.tcl $(SETTINGS) \
    $(CONSTRAINTS) tools/tools.mk

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(RTL_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(TOP).odb
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb

# STAGES
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(SYNTH_RUN) $(BUILD)/synth $(RTL_FILES) > $(BUILD)/synth/log.txt 2>&1 || { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/log.txt

$(BUILD)/%/$(TOP).odb: $(BUILD)/%/inputs.sha
	$(PNR_RUN) -log $(BUILD)/$*/log.txt flow/$*.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$*/log.txt; exit 1; }
	@grep -E "^(floorplan|scan)" $(BUILD)/$*/log.txt || true

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	$(PNR_RUN) -log $(BUILD)/place/log.txt flow/place.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/place/log.txt; exit 1; }
	TIMING_STAGE=place TIMING_MODE=shift $(PNR_RUN) -log $(BUILD)/place/timing_shift.txt flow/report_timing.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/place/timing_shift.txt; exit 1; }
	@grep -E "^(stitch|density|timing|Design area)" $(BUILD)/place/log.txt $(BUILD)/place/timing_shift.txt || true

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb

$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -no_splash flow/image.tcl \
	    > $(BUILD)/place/image.log 2>&1 || { tail -20 $(BUILD)/place/image.log; exit 1; }

# CHECKS
check-floorplan: $(BUILD)/place/$(TOP).def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/$(TOP).def --scan-def $(BUILD)/scan/$(TOP).def \
	    --settings $(SETTINGS)

# Each case must fail with the line that its '# expect:' comment gives.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.def)

test-check-floorplan: $(BUILD)/scan/$(TOP).odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases in tests/cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    log=$(BUILD)/place/$$(basename $$case .def).log; \
	    if $(PYTHON) scripts/check_floorplan.py --def $$case --scan-def $(BUILD)/scan/$(TOP).def \
	        --settings $(SETTINGS) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    elif grep -qxF "$$expected" $$log; then \
	        echo "$$case: fails as expected: $$expected"; \
	    else \
	        echo "$$case: fails otherwise than expected"; grep FAIL $$log; exit 1; \
	    fi; \
	done

early: $(BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := function place check-floorplan test-check-floorplan early

.PHONY: ci function
function:
	signoff run signoff/$(TOP).toml --only lock,design,bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
