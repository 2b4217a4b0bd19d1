include tools/tools.mk tools/equiv.mk tools/sim.mk

TOP := saluda_sme
BUILD := build

# RELEASE
# The stages below build release 3.2. Its pins keep the edges and the order of release 2.1's, read from that
# release's floorplan, which make rebuilds from its commit (section RELEASES BEFORE). Sign-off reads the RTL and the
# model with the testbench patched in a copy (section TESTBENCH PATCHES).
RELEASE_TOML := signoff/$(TOP).toml
SRC := $(BUILD)/src
RELEASE_BEFORE := 29ced36
BEFORE := $(BUILD)/release-2.1
RELEASE_PIN_DEF := $(BEFORE)/build/floorplan/$(TOP).def
RELEASE_1_1 := db56212
BEFORE_1_1 := $(BUILD)/release-1.1
RELEASE_1_1_DEF := $(BEFORE_1_1)/build/pdn/$(TOP).def
export RELEASE_PIN_DEF

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(BUILD)
export NETLIST := $(BUILD)/synth/$(TOP).v
OPENROAD := openroad
PYTHON := python3

RTL_FILES := $(shell if [ -f design.json ]; then $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl

.PHONY: all synth floorplan scan pdn place cts route hold reroute finish image check-floorplan test-check-floorplan \
    early clean FORCE

all: place

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
scan: $(BUILD)/scan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
hold: $(BUILD)/hold/$(TOP).odb
reroute: $(BUILD)/reroute/$(TOP).odb
finish: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png
image: $(BUILD)/place/$(TOP).png

# STAGE INPUTS
# A stage reruns when the content of its inputs or its command changes. Its stamp holds their hashes and is
# rewritten only when they differ, so dates alone never start a stage.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) $(TOOL_INPUTS)
INPUTS_floorplan := $(BUILD)/synth/$(TOP).v $(RELEASE_PIN_DEF) flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS) \
    tools/tools.mk
INPUTS_scan := $(BUILD)/floorplan/$(TOP).odb flow/scan.tcl $(SETTINGS) tools/tools.mk
INPUTS_pdn := $(BUILD)/scan/$(TOP).odb flow/pdn.tcl $(SETTINGS) tools/tools.mk
INPUTS_place := $(BUILD)/pdn/$(TOP).odb flow/place.tcl $(wildcard flow/regions/*.tcl) flow/stitch.tcl flow/scan_enable.tcl \
    flow/report_timing.tcl $(SETTINGS) \
    $(CONSTRAINTS) tools/tools.mk
INPUTS_cts := $(BUILD)/place/$(TOP).odb flow/cts.tcl flow/report_timing.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
INPUTS_route := $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/report_timing.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
INPUTS_hold := $(BUILD)/route/$(TOP).odb flow/eco/hold.tcl $(SETTINGS) $(CONSTRAINTS) tools/tools.mk
INPUTS_reroute := $(BUILD)/hold/$(TOP).odb flow/eco/route.tcl $(SETTINGS) tools/tools.mk
INPUTS_final := $(BUILD)/reroute/$(TOP).odb flow/finish.tcl $(SETTINGS) tools/tools.mk

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(RTL_FILES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v $(RELEASE_PIN_DEF)
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(TOP).odb
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(TOP).odb
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb
$(BUILD)/hold/inputs.sha: $(BUILD)/route/$(TOP).odb
$(BUILD)/reroute/inputs.sha: $(BUILD)/hold/$(TOP).odb
$(BUILD)/final/inputs.sha: $(BUILD)/reroute/$(TOP).odb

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
	@grep -E "^(stitch|density|timing|congestion|Design area)" $(BUILD)/place/log.txt $(BUILD)/place/timing_shift.txt || true

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb

# Each mode is timed in a session of its own, as sign-off does.
TIMING_MODES := func shift

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	$(PNR_RUN) -log $(BUILD)/cts/log.txt flow/cts.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/cts/log.txt; exit 1; }
	@for mode in $(TIMING_MODES); do \
	    TIMING_STAGE=cts TIMING_MODE=$$mode $(PNR_RUN) -log $(BUILD)/cts/timing_$$mode.txt flow/report_timing.tcl \
	        > /dev/null 2>&1 || { tail -20 $(BUILD)/cts/timing_$$mode.txt; exit 1; }; \
	done
	@grep -hE "^(cts|Design area|timing|clock)" $(BUILD)/cts/log.txt $(BUILD)/cts/timing_*.txt || true

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	$(PNR_RUN) -log $(BUILD)/route/log.txt flow/route.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/route/log.txt; exit 1; }
	@for mode in $(TIMING_MODES); do \
	    TIMING_STAGE=route TIMING_MODE=$$mode $(PNR_RUN) -log $(BUILD)/route/timing_$$mode.txt flow/report_timing.tcl \
	        > /dev/null 2>&1 || { tail -20 $(BUILD)/route/timing_$$mode.txt; exit 1; }; \
	done
	@grep -hE "^(route|Design area|timing|clock)" $(BUILD)/route/log.txt $(BUILD)/route/timing_*.txt || true

# ECO STAGE
# The last hold misses are mended on the routed database: delay cells at the endpoints, legalized with every other
# cell held, then only the touched nets are routed again.
$(BUILD)/hold/$(TOP).odb: $(BUILD)/hold/inputs.sha
	$(PNR_RUN) -log $(BUILD)/hold/log.txt flow/eco/hold.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/hold/log.txt; exit 1; }
	@grep -E "^eco: [0-9]+ delay" $(BUILD)/hold/log.txt

$(BUILD)/reroute/$(TOP).odb: $(BUILD)/reroute/inputs.sha
	ECO_FROM=hold ECO_TO=reroute $(PNR_RUN) -log $(BUILD)/reroute/log.txt flow/eco/route.tcl > /dev/null 2>&1 || \
	    { tail -20 $(BUILD)/reroute/log.txt; exit 1; }
	@for mode in $(TIMING_MODES); do \
	    TIMING_STAGE=reroute TIMING_MODE=$$mode $(PNR_RUN) -log $(BUILD)/reroute/timing_$$mode.txt \
	        flow/report_timing.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/reroute/timing_$$mode.txt; exit 1; }; \
	done
	@grep -hE "^eco:|DRT-0199|^timing" $(BUILD)/reroute/log.txt $(BUILD)/reroute/timing_*.txt

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(PNR_RUN) -log $(BUILD)/final/log.txt flow/finish.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/final/log.txt; exit 1; }
	@grep -E "^(Net|Corner|Percentage drop)" $(BUILD)/final/log.txt | paste - - - || true

# The GDS takes the kit's layouts of the cells and SRAMs in place of their LEF views. It and the picture are made
# from the DEF, which the database's stage writes with it.
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	$(PYTHON) flow/gds.py $(BUILD)/final/$(TOP).def $@ > $(BUILD)/final/gds.log 2>&1 || \
	    { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@cat $(BUILD)/final/gds.log

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -no_splash \
	    flow/image.tcl > $(BUILD)/final/image.log 2>&1 || { tail -20 $(BUILD)/final/image.log; exit 1; }

$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ $(OPENROAD) -exit -no_init -no_splash flow/image.tcl \
	    > $(BUILD)/place/image.log 2>&1 || { tail -20 $(BUILD)/place/image.log; exit 1; }

# CHECKS
# The placed layout and the final one, after the tree, repair and the ECO stage, are both held to the targets.
check-floorplan: $(BUILD)/place/$(TOP).def $(BUILD)/final/$(TOP).def
	@for stage in place final; do \
	    log=$(BUILD)/$$stage/check_floorplan.log; \
	    $(PYTHON) scripts/check_floorplan.py --def $(BUILD)/$$stage/$(TOP).def --scan-def $(BUILD)/scan/$(TOP).def \
	        --settings $(SETTINGS) > $$log 2>&1; \
	    status=$$?; \
	    echo "== $$stage"; grep -v "^pass:" $$log; \
	    test $$status -eq 0 || exit 1; \
	done

# Each case must fail with the line that its '# expect:' comment gives. A case marked '# role: scan' stands for the
# scan netlist as well as for the placed layout.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.def)

test-check-floorplan: $(BUILD)/scan/$(TOP).odb
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases in tests/cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$expected" || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    log=$(BUILD)/place/$$(basename $$case .def).log; \
	    scan_def=$(BUILD)/scan/$(TOP).def; \
	    if grep -qx "# role: scan" $$case; then scan_def=$$case; fi; \
	    if $(PYTHON) scripts/check_floorplan.py --def $$case --scan-def $$scan_def \
	        --settings $(SETTINGS) > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    elif grep -qxF "$$expected" $$log; then \
	        echo "$$case: fails as expected: $$expected"; \
	    else \
	        echo "$$case: fails otherwise than expected"; grep FAIL $$log; exit 1; \
	    fi; \
	done

# GATE-LEVEL NETLISTS
NETLIST_STAGES := place cts route

# The final stage writes its own netlist without fill cells.
$(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).odb

$(foreach stage,$(NETLIST_STAGES),$(BUILD)/$(stage)/$(TOP).v): $(BUILD)/%/$(TOP).v: $(BUILD)/%/$(TOP).odb \
    tests/scan/write_netlist.tcl
	NETLIST_DB=$< NETLIST_VERILOG=$@.new $(PNR_RUN) -log $(BUILD)/$*/netlist.txt tests/scan/write_netlist.tcl \
	    > /dev/null 2>&1 || { tail -20 $(BUILD)/$*/netlist.txt; exit 1; }
	@mv $@.new $@

KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, sg13g2_stdcell/verilog/sg13g2_udp.v \
    sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v)

.PHONY: scan-sim test-scan-sim xcheck test-xcheck

# SCAN SHIFT SIMULATION
# Any stage's netlist can be flushed, for example with SCAN_NETLIST=$(BUILD)/route/$(TOP).v.
SCAN_NETLIST := $(BUILD)/final/$(TOP).v
SCAN_DIR = $(BUILD)/scan-sim/$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/chain_lengths.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.f --order $(SCAN_DIR)/chains.txt
	@printf '%s\n' $(KIT_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	@$(call sim_check,scan_shift_tb,$(SCAN_DIR)/files.f $(SCAN_DIR)/chains.f) > $(SCAN_DIR)/log.txt 2>&1; \
	    status=$$?; \
	    grep -E "^(chain [0-9]+|scan shift): (PASS|FAIL)" $(SCAN_DIR)/log.txt \
	        || { tail -20 $(SCAN_DIR)/log.txt; echo "scan shift: FAIL, no result (exit $$status)"; }; \
	    test $$status -eq 0 && grep -q "^scan shift: PASS" $(SCAN_DIR)/log.txt

# Each case breaks the placed netlist, and its log must hold every line that its '# expect:' comments give.
SCAN_CASES := $(wildcard tests/cases/scan_*.txt)

test-scan-sim: $(BUILD)/place/$(TOP).v
	@test -n "$(SCAN_CASES)" || { echo "no scan cases in tests/cases"; exit 1; }
	@mkdir -p $(BUILD)/scan-sim/cases
	@$(PYTHON) tests/scan/chain_lengths.py $< $(BUILD)/scan-sim/cases/chains.f \
	    --order $(BUILD)/scan-sim/cases/chains.txt > $(BUILD)/scan-sim/cases/chains.log \
	    || { cat $(BUILD)/scan-sim/cases/chains.log; exit 1; }
	@for case in $(SCAN_CASES); do \
	    name=$$(basename $$case .txt); \
	    mkdir -p $(BUILD)/scan-sim/$$name; \
	    $(PYTHON) tests/scan/break_chain.py $< $(BUILD)/scan-sim/cases/chains.txt $$case \
	        $(BUILD)/scan-sim/$$name/$$name.v || exit 1; \
	    log=$(BUILD)/scan-sim/$$name.log; \
	    if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/scan-sim/$$name/$$name.v > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    test -s $$log.expect || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    while IFS= read -r expected; do \
	        grep -qF "$$expected" $$log || { echo "$$case: fails otherwise than expected"; grep FAIL $$log; exit 1; }; \
	    done < $$log.expect; \
	    echo "$$case: fails as expected"; grep FAIL $$log; \
	done

# RESET X CHECK
# XCHECK_SOURCE is the folder that holds the RTL, so that a case can run on a patched copy.
XCHECK_SOURCE := .
XCHECK_DIR := $(BUILD)/xcheck

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(XCHECK_SOURCE)/,$(RTL_FILES)) tests/xcheck/reset_xcheck_tb.sv \
	    > $(XCHECK_DIR)/files.f
	@$(call sim_check,reset_xcheck_tb,$(XCHECK_DIR)/files.f) > $(XCHECK_DIR)/log.txt 2>&1; \
	    status=$$?; \
	    grep -E "^(fault|xcheck): " $(XCHECK_DIR)/log.txt \
	        || { tail -20 $(XCHECK_DIR)/log.txt; echo "xcheck: FAIL, no result (exit $$status)"; }; \
	    test $$status -eq 0 && grep -q "^xcheck: PASS" $(XCHECK_DIR)/log.txt

# Each case is a patch of the RTL, applied to a copy, and fails like a scan case.
XCHECK_CASES := $(wildcard tests/cases/xcheck_*.patch)

test-xcheck:
	@test -n "$(XCHECK_CASES)" || { echo "no xcheck cases in tests/cases"; exit 1; }
	@for case in $(XCHECK_CASES); do \
	    copy=$(BUILD)/xcheck/$$(basename $$case .patch); \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp --parents $(RTL_FILES) $$copy/; \
	    patch --batch --forward --silent -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
	    log=$$copy.log; \
	    if $(MAKE) --no-print-directory xcheck XCHECK_SOURCE=$$copy XCHECK_DIR=$$copy > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    test -s $$log.expect || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    while IFS= read -r expected; do \
	        grep -qF "$$expected" $$log || { echo "$$case: fails otherwise than expected"; grep FAIL $$log; exit 1; }; \
	    done < $$log.expect; \
	    echo "$$case: fails as expected"; grep FAIL $$log; \
	done

# CUT WRITE CHECK
# The calibration block alone, with a core reset falling on the edge that starts a fabric write and the request
# registers left with a mix of old and new bits. No word other than the written one may change.
CUT_WRITE_SOURCE := rtl/sme_calib.sv
CUT_WRITE_DIR := $(BUILD)/cut-write

.PHONY: cut-write test-cut-write

cut-write:
	@mkdir -p $(CUT_WRITE_DIR)
	@printf '%s\n' $(KIT_MODELS) $(CUT_WRITE_SOURCE) > $(CUT_WRITE_DIR)/files.f
	@$(call sim_check,cut_write_tb,$(CUT_WRITE_DIR)/files.f tests/cut_write/files.f) > $(CUT_WRITE_DIR)/log.txt 2>&1; \
	    status=$$?; \
	    grep -E "^(fault|cut write): " $(CUT_WRITE_DIR)/log.txt \
	        || { tail -20 $(CUT_WRITE_DIR)/log.txt; echo "cut write: FAIL, no result (exit $$status)"; }; \
	    test $$status -eq 0 && grep -q "^cut write: PASS" $(CUT_WRITE_DIR)/log.txt

# Each case names a commit whose calibration block must fail the check with every line that its '# expect:'
# comments give.
CUT_WRITE_CASES := $(wildcard tests/cases/cut_write_*.txt)

test-cut-write:
	@test -n "$(CUT_WRITE_CASES)" || { echo "no cut write cases in tests/cases"; exit 1; }
	@for case in $(CUT_WRITE_CASES); do \
	    commit=$$(sed -n 's/^# commit: //p' $$case); \
	    test -n "$$commit" || { echo "$$case: no '# commit:' line"; exit 1; }; \
	    folder=$(CUT_WRITE_DIR)/$$(basename $$case .txt); \
	    mkdir -p $$folder; \
	    git show $$commit:rtl/sme_calib.sv > $$folder/sme_calib.sv || { echo "$$case: no calibration block"; exit 1; }; \
	    log=$$folder.log; \
	    if $(MAKE) --no-print-directory cut-write CUT_WRITE_SOURCE=$$folder/sme_calib.sv CUT_WRITE_DIR=$$folder \
	        > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

# ASSERTION CASES
# Each case is a patch of the RTL, applied to a copy, that makes the condition of one assertion arise. One bench
# run on the copy, named by the case's '# run:' line, must fail, and its log must hold every line that the case's
# '# expect:' comments give.
ASSERTION_CASES := $(wildcard tests/cases/assert_*.patch)
ASSERTION_DIR := $(BUILD)/assertions

.PHONY: test-assertions

test-assertions: $(SRC)/design.json
	@test -n "$(ASSERTION_CASES)" || { echo "no assertion cases in tests/cases"; exit 1; }
	@test -n "$(BENCH_FILES)" || { echo "no bench files in design.json"; exit 1; }
	@for case in $(ASSERTION_CASES); do \
	    copy=$(ASSERTION_DIR)/$$(basename $$case .patch); \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp --parents $(RTL_FILES) $$copy/; \
	    patch --batch --forward --silent -p1 -d $$copy < $$case || { echo "$$case: does not apply"; exit 1; }; \
	    run=$$(sed -n 's/^# run: //p' $$case); \
	    test -n "$$run" || { echo "$$case: no '# run:' line"; exit 1; }; \
	    printf '%s\n' $(KIT_MODELS) $(addprefix $$copy/,$(RTL_FILES)) $(addprefix $(SRC)/,$(BENCH_FILES)) \
	        > $$copy/files.f; \
	    log=$$copy.log; \
	    if $(call sim_check,saluda_sme_tb,$$copy/files.f) $$run > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    test -s $$log.expect || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    while IFS= read -r expected; do \
	        grep -qF "$$expected" $$log || { echo "$$case: fails otherwise than expected"; grep -m 5 -i error $$log; \
	            exit 1; }; \
	    done < $$log.expect; \
	    echo "$$case: fails as expected"; grep -m 1 -F "$$(head -1 $$log.expect)" $$log; \
	done

# EQUIVALENCE
# The check runs in the real folder behind the build link, which it needs, with its inputs one folder below. Any
# other netlist can be given with EQUIV_NETLIST, and EQUIV_DIR keeps its run apart.
# The reference is the RTL, whose synthesis guides the proof. The placement stage copies some clock gates, one for
# each cluster of their registers, and the check finds no partner for a copy's latch. Each copy is therefore joined
# back to its gate in a copy of the netlist first, once its clock, enable and test enable are seen to come from the
# gate's own sources with the same polarity, and the joined netlist is compared.
EQUIV_NETLIST := $(BUILD)/final/$(TOP).v
EQUIV_SOURCE := .
EQUIV_SYNTH := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv

.PHONY: equiv test-equiv

equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(TOP).v
	@mkdir -p $(EQUIV_DIR)/inputs
	@$(EQUIV_REFERENCE) --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v \
	    $(addprefix $(EQUIV_SOURCE)/,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/reference.log; echo "equiv: FAIL, no reference"; exit 1; }
	@JOIN_INPUT=$(EQUIV_NETLIST) JOIN_OUTPUT=$(EQUIV_DIR)/joined.v $(PNR_RUN) -log $(EQUIV_DIR)/join.log \
	    scripts/join_gate_copies.tcl > /dev/null 2>&1; \
	    status=$$?; grep "^join:" $(EQUIV_DIR)/join.log || tail -5 $(EQUIV_DIR)/join.log; test $$status -eq 0
	@$(EQUIV_JOB) --netlist $(EQUIV_DIR)/joined.v --dir $(EQUIV_DIR) --design design.json --hints $(EQUIV_SYNTH)/stages
	@(cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml) > $(EQUIV_DIR)/run.log 2>&1; \
	    $(EQUIV_VERDICT) --status $$? --report $(EQUIV_DIR)/report.json

# Each case changes a gate of the final netlist, and the check must fail with every line that its '# expect:'
# comments give.
EQUIV_CASES := $(wildcard tests/cases/equiv_*.txt)

test-equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(TOP).v
	@test -n "$(EQUIV_CASES)" || { echo "no equivalence cases in tests/cases"; exit 1; }
	@mkdir -p $(BUILD)/equiv/cases
	@for case in $(EQUIV_CASES); do \
	    name=$$(basename $$case .txt); \
	    $(PYTHON) tests/equiv/break_gate.py $< $$case $(BUILD)/equiv/cases/$$name.v || exit 1; \
	    log=$(BUILD)/equiv/cases/$$name.log; \
	    if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/equiv/cases/$$name.v \
	        EQUIV_DIR=$(BUILD)/equiv/cases/$$name > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    test -s $$log.expect || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    while IFS= read -r expected; do \
	        grep -qF "$$expected" $$log || { echo "$$case: fails otherwise than expected"; grep FAIL $$log; exit 1; }; \
	    done < $$log.expect; \
	    echo "$$case: fails as expected"; grep "^equiv:" $$log; \
	done

early: $(BUILD)/place/$(TOP).def
	signoff run $(RELEASE_TOML) --early $(BUILD)/place/$(TOP).def

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/route \
	    $(BUILD)/hold $(BUILD)/reroute $(BUILD)/final $(BUILD)/views $(SRC) $(BEFORE) $(BEFORE_1_1)

# BLOCK VIEWS
# The chip's views of the block, from the final database: abstract, timing models, netlists, parasitics and
# constraints. VIEWS_DB names another database folder, such as a copy of an earlier run. The database is read as it
# stands: the rules follow the DEF that the final stage writes beside it, so that make never reruns the flow for
# them.
VIEWS_DB := $(BUILD)/final
VIEWS_DIR := $(BUILD)/views
VIEWS_LAYOUT := $(VIEWS_DB)/$(TOP).def
VIEW_CORNERS := slow fast
VIEW_RCS := max min
VIEW_MODES := func shift

VIEW_SCRIPTS := flow/views/views.tcl $(SETTINGS) tools/tools.mk
VIEW_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)
VIEW_RULES := $(foreach rc,$(VIEW_RCS),$(VIEWS_DIR)/rc/$(rc).rules)
VIEW_SPEFS := $(foreach rc,$(VIEW_RCS),$(VIEWS_DIR)/$(TOP)_rc$(rc).spef)

# TIMING MODELS
# A model's stem is its corner, preceded by the mode for all but func, whose models keep the names that the chip
# already reads. The library, the model file and the timer's figures all take it.
model_stem = $(if $(filter func,$(1)),,$(1)_)$(2)
stem_mode = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
stem_corner = $(lastword $(subst _, ,$(1)))
VIEW_STEMS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_stem,$(mode),$(corner))))
VIEW_MODEL_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/work/$(mode)_model.sdc)
VIEW_LIBS := $(foreach stem,$(VIEW_STEMS),$(VIEWS_DIR)/$(TOP)_$(stem).lib)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_RULES) $(VIEW_SPEFS) \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
    $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v

.PHONY: views check-views test-check-views

views check-views test-check-views: PNR_THREADS = 4

views: $(VIEW_FILES)

$(VIEWS_DIR)/rc/%.rules: flow/views/rc_rules.tcl
	@mkdir -p $(@D)
	tclsh flow/views/rc_rules.tcl $* $@

$(VIEW_MODEL_SDCS): $(VIEWS_DIR)/work/%_model.sdc: flow/views/model_sdc.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	tclsh flow/views/model_sdc.tcl constraints/$*.sdc $@

$(VIEWS_DIR)/$(TOP)_rc%.spef: $(VIEWS_LAYOUT) $(VIEWS_DIR)/rc/%.rules flow/views/extract.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEW_ENV) VIEW_RC=$* $(PNR_RUN) -log $(VIEWS_DIR)/work/extract_$*.log flow/views/extract.tcl \
	    > /dev/null 2>&1 || { tail -20 $(VIEWS_DIR)/work/extract_$*.log; exit 1; }

# Each model is written in a session of its own, with only its corner's libraries loaded.
$(VIEW_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_LAYOUT) $(VIEW_SPEFS) $(VIEW_MODEL_SDCS) flow/views/liberty.tcl \
    $(VIEW_SCRIPTS)
	$(VIEW_ENV) VIEW_MODE=$(call stem_mode,$*) VIEW_CORNER=$(call stem_corner,$*) $(PNR_RUN) \
	    -log $(VIEWS_DIR)/work/liberty_$*.log flow/views/liberty.tcl > /dev/null 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/work/liberty_$*.log; exit 1; }
	@test -s $@ || { echo "views: the session wrote no $(@F)"; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_LAYOUT) flow/views/lef.tcl $(VIEW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEW_ENV) $(PNR_RUN) -log $(VIEWS_DIR)/work/lef.log flow/views/lef.tcl > /dev/null 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/work/lef.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_LAYOUT) $(VIEW_SPEFS) flow/views/sdc.tcl $(VIEW_SCRIPTS) $(CONSTRAINTS)
	$(VIEW_ENV) VIEW_MODE=$* $(PNR_RUN) -log $(VIEWS_DIR)/work/sdc_$*.log flow/views/sdc.tcl > /dev/null 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/work/sdc_$*.log; exit 1; }

# The stream, and the netlists with and without supply pins, are the final stage's own.
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_power.v: $(VIEWS_DIR)/%: $(VIEWS_LAYOUT)
	@mkdir -p $(@D)
	cp $(VIEWS_DB)/$* $@

# VIEW CHECK
# The timer's figures for each model, on the database that the views came from, against the abstract and models.
VIEW_TIMERS := $(foreach stem,$(VIEW_STEMS),$(VIEWS_DIR)/timer_$(stem).txt)

$(VIEW_TIMERS): $(VIEWS_DIR)/timer_%.txt: $(VIEWS_LAYOUT) $(VIEW_RULES) $(VIEW_MODEL_SDCS) flow/views/timer.tcl \
    $(VIEW_SCRIPTS)
	$(VIEW_ENV) VIEW_MODE=$(call stem_mode,$*) VIEW_CORNER=$(call stem_corner,$*) $(PNR_RUN) \
	    -log $(VIEWS_DIR)/work/timer_$*.log flow/views/timer.tcl > /dev/null 2>&1 || \
	    { tail -20 $(VIEWS_DIR)/work/timer_$*.log; exit 1; }
	@test -s $@ || { echo "views: the session wrote no $(@F)"; exit 1; }

# $(call view_models,FOLDER) names every model in the folder, by mode and corner.
view_models = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    --liberty $(mode):$(corner)=$(1)/$(TOP)_$(call model_stem,$(mode),$(corner)).lib))
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(VIEWS_LAYOUT) $(foreach mode,$(VIEW_MODES),\
    $(foreach corner,$(VIEW_CORNERS),\
    --timer $(mode):$(corner)=$(VIEWS_DIR)/timer_$(call model_stem,$(mode),$(corner)).txt))

check-views: views $(VIEW_TIMERS) $(VIEWS_LAYOUT)
	$(VIEW_CHECK) --lef $(VIEWS_DIR)/$(TOP).lef $(call view_models,$(VIEWS_DIR))

# Each case is an awk script that edits a copy of the view named on its '# edits:' line, and the check must fail on
# it with every line that its '# expect:' comments give. A case that prints nothing leaves the view out.
VIEW_CASES := $(wildcard tests/cases/views_*.awk)

test-check-views: views $(VIEW_TIMERS) $(VIEWS_LAYOUT)
	@test -n "$(VIEW_CASES)" || { echo "no view cases in tests/cases"; exit 1; }
	@mkdir -p $(VIEWS_DIR)/cases
	@for case in $(VIEW_CASES); do \
	    name=$$(basename $$case .awk); \
	    edited=$$(sed -n 's/^# edits: //p' $$case); \
	    test -f "$(VIEWS_DIR)/$$edited" || { echo "$$case: no view '$$edited' to edit"; exit 1; }; \
	    rm -rf $(VIEWS_DIR)/cases/$$name; \
	    mkdir -p $(VIEWS_DIR)/cases/$$name; \
	    cp $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEWS_DIR)/cases/$$name/; \
	    awk -f $$case $(VIEWS_DIR)/$$edited > $(VIEWS_DIR)/cases/$$name/$$edited || exit 1; \
	    if cmp -s $(VIEWS_DIR)/$$edited $(VIEWS_DIR)/cases/$$name/$$edited; then \
	        echo "$$case: leaves $$edited unchanged"; exit 1; \
	    fi; \
	    test -s $(VIEWS_DIR)/cases/$$name/$$edited || rm $(VIEWS_DIR)/cases/$$name/$$edited; \
	    log=$(VIEWS_DIR)/cases/$$name.log; \
	    if $(VIEW_CHECK) --lef $(VIEWS_DIR)/cases/$$name/$(TOP).lef $(call view_models,$(VIEWS_DIR)/cases/$$name) \
	        > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    test -s $$log.expect || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    while IFS= read -r expected; do \
	        grep -qF "$$expected" $$log || { echo "$$case: fails otherwise than expected"; cat $$log; exit 1; }; \
	    done < $$log.expect; \
	    echo "$$case: fails as expected"; grep -v "^views:" $$log | head -3; \
	done

# REPORTS
# The clock and scan enable reports read a final database with its SPEF as it stands, and write their logs and
# tables beside it. They take four threads so that they can run beside the flow.
REPORT_DB := $(BUILD)/final
SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)
UNIT_DEF := $(BUILD)/place/$(TOP).def
UNIT_IMAGE := runs/images/place_units.png
UNIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/, sg13g2_tech.lef sg13g2_stdcell.lef \
    RM_IHPSG13_1P_1024x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

.PHONY: report-clocks report-scan-enable worst-paths unit-image

report-clocks report-scan-enable test-report-clocks test-report-scan-enable: PNR_THREADS = 4

report-clocks: $(REPORT_DB)/$(TOP).spef
	@for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(REPORT_DB) $(PNR_RUN) -log $(REPORT_DB)/clocks_$$corner.log \
	        flow/report_clocks.tcl > /dev/null 2>&1; \
	    status=$$?; \
	    grep "^clocks " $(REPORT_DB)/clocks_$$corner.log || tail -20 $(REPORT_DB)/clocks_$$corner.log; \
	    test $$status -eq 0 || exit 1; \
	done

report-scan-enable: $(REPORT_DB)/$(TOP).spef
	@SCAN_ENABLE_DB=$(REPORT_DB) $(PNR_RUN) -log $(REPORT_DB)/scan_enable.log flow/report_scan_enable.tcl \
	    > /dev/null 2>&1; \
	    status=$$?; \
	    grep "^scan_en" $(REPORT_DB)/scan_enable.log || tail -20 $(REPORT_DB)/scan_enable.log; \
	    test $$status -eq 0

# The digest is reStructuredText for a run record, made from the timing reports that a sign-off run left.
worst-paths:
	@$(PYTHON) scripts/worst_paths.py $(SIGNOFF_RUN)

unit-image: $(UNIT_DEF) scripts/unit_image.py
	$(PYTHON) scripts/unit_image.py --def $(UNIT_DEF) $(addprefix --lef ,$(UNIT_LEFS)) --image $(UNIT_IMAGE)

# REPORT CASES
# A clock or scan enable case edits a copy of the final database, and a digest case a copy of the sign-off
# reports. The report must then fail with every line that the case's '# expect:' comments give.
REPORT_CASES_DIR := $(BUILD)/report-cases
CLOCK_CASES := $(wildcard tests/cases/clocks_*.tcl)
SCAN_ENABLE_CASES := $(wildcard tests/cases/scan_enable_*.tcl)
WORST_PATHS_CASES := $(wildcard tests/cases/worst_paths_*.txt)

.PHONY: test-report-clocks test-report-scan-enable test-worst-paths

# $(call expect_failure,CASE,LOG) holds a failed report's log to the case's expected lines.
expect_failure = \
    sed -n 's/^\(\#\|\/\/\) expect: //p' $(1) > $(2).expect; \
    test -s $(2).expect || { echo "$(1): no '\# expect:' line"; exit 1; }; \
    while IFS= read -r expected; do \
        grep -qF "$$expected" $(2) || { echo "$(1): fails otherwise than expected"; grep FAIL $(2); exit 1; }; \
    done < $(2).expect; \
    echo "$(1): fails as expected"; grep FAIL $(2)

# $(call break_database,CASE,FOLDER) writes the edited database and links the SPEF beside it.
break_database = \
    mkdir -p $(2); \
    BREAK_DB=$(REPORT_DB)/$(TOP).odb BREAK_CASE=$(1) BREAK_OUT=$(2)/$(TOP).odb $(PNR_RUN) -log $(2)/break.log \
        tests/reports/break_database.tcl > /dev/null 2>&1 || { tail -20 $(2)/break.log; exit 1; }; \
    ln -sf $(abspath $(REPORT_DB))/$(TOP).spef $(2)/$(TOP).spef

test-report-clocks: $(REPORT_DB)/$(TOP).spef
	@test -n "$(CLOCK_CASES)" || { echo "no clock report cases in tests/cases"; exit 1; }
	@for case in $(CLOCK_CASES); do \
	    folder=$(REPORT_CASES_DIR)/$$(basename $$case .tcl); \
	    $(call break_database,$$case,$$folder); \
	    log=$$folder/report.log; \
	    if CLOCK_CORNER=slow CLOCK_DB=$$folder $(PNR_RUN) -log $$log flow/report_clocks.tcl > /dev/null 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

test-report-scan-enable: $(REPORT_DB)/$(TOP).spef
	@test -n "$(SCAN_ENABLE_CASES)" || { echo "no scan enable report cases in tests/cases"; exit 1; }
	@for case in $(SCAN_ENABLE_CASES); do \
	    folder=$(REPORT_CASES_DIR)/$$(basename $$case .tcl); \
	    $(call break_database,$$case,$$folder); \
	    log=$$folder/report.log; \
	    if SCAN_ENABLE_DB=$$folder $(PNR_RUN) -log $$log flow/report_scan_enable.tcl > /dev/null 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

test-worst-paths:
	@test -n "$(WORST_PATHS_CASES)" || { echo "no worst path cases in tests/cases"; exit 1; }
	@for case in $(WORST_PATHS_CASES); do \
	    folder=$(REPORT_CASES_DIR)/$$(basename $$case .txt); \
	    $(PYTHON) tests/reports/break_timing.py $(SIGNOFF_RUN) $$case $$folder || exit 1; \
	    log=$$folder.log; \
	    if $(PYTHON) scripts/worst_paths.py $$folder > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

# POWER TABLE
# Power by kind, unit, clock gate and register group, from the per-instance power and activity of the sign-off
# command's last whole run. Each case breaks one input and must fail.
POWER_RUN := $(BUILD)/signoff/$(TOP)
POWER_DIR := $(BUILD)/power
POWER_TABLE_CASES := $(wildcard tests/cases/power_table_*)

.PHONY: power-table test-power-table
power-table:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_table.py --run $(POWER_RUN) --output $(POWER_DIR)/power-tables.rst

test-power-table:
	@test -n "$(POWER_TABLE_CASES)" || { echo "no power table cases in tests/cases"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@for case in $(POWER_TABLE_CASES); do \
	    case $$case in \
	        *.tsv) input=--instances ;; \
	        *.tcl) input=--activity ;; \
	        *.spef) input=--spef ;; \
	        *) echo "$$case: neither an instances, an activity nor a parasitics file"; exit 1 ;; \
	    esac; \
	    log=$(POWER_DIR)/$$(basename $$case).log; \
	    if $(PYTHON) scripts/power_table.py --run $(POWER_RUN) $$input $$case --output /dev/null > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

# UNIT CONNECTIONS
# Bits and workload toggles crossing between each pair of units in the synthesized netlist, for the placement
# record. The small case must give its expected pairs, and the broken ones must fail.
CONNECTION_DIR := $(BUILD)/connections
CONNECTION_CASES := tests/cases/unit_connections_unknown_cell.v tests/cases/unit_connections_bad_activity.tcl

.PHONY: connections test-connections
connections: $(BUILD)/synth/$(TOP).v $(BUILD)/floorplan/$(TOP).odb
	@mkdir -p $(CONNECTION_DIR)
	$(PYTHON) scripts/unit_connections.py --netlist $(BUILD)/synth/$(TOP).v --pins $(BUILD)/floorplan/$(TOP).def \
	    $(if $(wildcard $(POWER_RUN)/activity/activity.tcl),--activity $(POWER_RUN)/activity/activity.tcl) \
	    --out $(CONNECTION_DIR)/connections.rst --csv $(CONNECTION_DIR)/connections.csv

test-connections:
	@mkdir -p $(CONNECTION_DIR)
	@$(PYTHON) scripts/unit_connections.py --netlist tests/cases/unit_connections_small.v \
	    --out $(CONNECTION_DIR)/small.rst --csv $(CONNECTION_DIR)/small.csv
	@diff tests/cases/unit_connections_small.csv $(CONNECTION_DIR)/small.csv || \
	    { echo "tests/cases/unit_connections_small.v: pairs differ from the expected ones"; exit 1; }
	@echo "tests/cases/unit_connections_small.v: pairs as expected"
	@for case in $(CONNECTION_CASES); do \
	    case $$case in \
	        *.v) inputs="--netlist $$case" ;; \
	        *.tcl) inputs="--netlist tests/cases/unit_connections_small.v --activity $$case" ;; \
	    esac; \
	    log=$(CONNECTION_DIR)/$$(basename $$case).log; \
	    if $(PYTHON) scripts/unit_connections.py $$inputs --out /dev/null > $$log 2>&1; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    $(call expect_failure,$$case,$$log); \
	done

# REGION PLANS
# Each unit-region plan of flow/regions, and none, is placed and routed from this build's power grid in a folder of
# its own and taken through the sign-off command's power check, for the placement record (make -j 4 region-plans).
REGION_PLANS := none release_2_0 plan lane_strips input_path input_pins divider_units input_packed
REGION_DIR := $(BUILD)/regions

.PHONY: region-plans
region-plans: $(addprefix $(REGION_DIR)/,$(addsuffix /summary.txt,$(REGION_PLANS)))
	@cat $^

$(REGION_DIR)/%/summary.txt: $(BUILD)/pdn/$(TOP).odb
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -a $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(@D)/
	@ln -sfn $(abspath $(BEFORE)) $(@D)/release-2.1
	@ln -sfn $(abspath $(BEFORE_1_1)) $(@D)/release-1.1
	UNIT_REGIONS=$* $(MAKE) --no-print-directory BUILD=$(@D) PNR_THREADS=4 finish > $(@D)/flow.log 2>&1 || \
	    { tail -20 $(@D)/flow.log; exit 1; }
	signoff run $(RELEASE_TOML) --only power -D synth=$(@D)/synth -D final=$(@D)/final --out $(@D)/signoff-power -j 2 \
	    > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; exit 1; }
	@{ echo "plan $*"; \
	    grep -h "Final HPWL  " $(@D)/place/log.txt; \
	    grep -h "^egress:" $(@D)/place/log.txt; \
	    grep -h "^congestion:" $(@D)/place/log.txt; \
	    grep -h "^Total wire length =" $(@D)/route/log.txt; \
	    grep -h "^timing func" $(@D)/flow.log | tail -2; \
	    grep -h "^figures:" $(@D)/power.log; } > $@

# REGION DRAWS
# The placer's result moves with its draw, so each plan, and none, is also placed with several seeds (placement
# stage only, four threads, a folder each) and judged by the mean over the draws (make -j 3 region-draws).
REGION_SEEDS := 1 2 3
# input_anchored and ingress_pins lost to input_packed at every draw, by 2 to 6% of HPWL, and spike_packed and
# input_spike overflowed 29 to 133 gcell edges at placement, so these are only placed.
DRAW_PLANS := $(REGION_PLANS) input_anchored ingress_pins spike_packed input_spike
REGION_DRAWS := $(foreach plan,$(DRAW_PLANS),$(foreach seed,$(REGION_SEEDS),$(plan)-$(seed)))
DRAW_DIR := $(BUILD)/region-draws

.PHONY: region-draws
region-draws: $(addprefix $(DRAW_DIR)/,$(addsuffix /summary.txt,$(REGION_DRAWS)))
	@cat $^

$(DRAW_DIR)/%/summary.txt: $(BUILD)/pdn/$(TOP).odb
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -a $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(@D)/
	@ln -sfn $(abspath $(BEFORE)) $(@D)/release-2.1
	@ln -sfn $(abspath $(BEFORE_1_1)) $(@D)/release-1.1
	UNIT_REGIONS=$(patsubst %-$(lastword $(subst -, ,$*)),%,$*) PLACE_SEED=$(lastword $(subst -, ,$*)) \
	    $(MAKE) --no-print-directory BUILD=$(@D) PNR_THREADS=4 place > $(@D)/flow.log 2>&1 || \
	    { tail -20 $(@D)/flow.log; exit 1; }
	@{ echo "draw $*"; \
	    grep -h "Final HPWL  " $(@D)/place/log.txt; \
	    grep -h "^congestion:" $(@D)/place/log.txt; \
	    grep -h "^timing func slow" $(@D)/place/log.txt; } > $@

# CLOCK TREE STYLES
# Each style of the clock tree stage is built from this build's placement in a folder of its own, reported by
# group and taken through the sign-off command's power check, for the clock record (make -j 2 clock-trees).
CLOCK_STYLES := single trunk
CLOCK_DIR := $(BUILD)/clock-trees

.PHONY: clock-trees
clock-trees: $(addprefix $(CLOCK_DIR)/,$(addsuffix /summary.txt,$(CLOCK_STYLES)))
	@cat $^

$(CLOCK_DIR)/%/summary.txt: $(BUILD)/place/$(TOP).odb
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -a $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(@D)/
	@ln -sfn $(abspath $(BEFORE)) $(@D)/release-2.1
	@ln -sfn $(abspath $(BEFORE_1_1)) $(@D)/release-1.1
	CLOCK_TREE=$* $(MAKE) --no-print-directory BUILD=$(@D) PNR_THREADS=4 finish > $(@D)/flow.log 2>&1 || \
	    { tail -20 $(@D)/flow.log; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(@D) report-clocks >> $(@D)/flow.log 2>&1 || { tail -20 $(@D)/flow.log; exit 1; }
	signoff run $(RELEASE_TOML) --only power -D synth=$(@D)/synth -D final=$(@D)/final --out $(@D)/signoff-power -j 2 \
	    > $(@D)/power.log 2>&1 || { tail -20 $(@D)/power.log; exit 1; }
	$(PYTHON) scripts/power_table.py --run $(@D)/signoff-power --output $(@D)/power-tables.rst
	@{ echo "clock tree $*"; \
	    grep -h "^clocks " $(@D)/flow.log; \
	    grep -h "^timing func" $(@D)/flow.log | tail -2; \
	    grep -h "^figures:" $(@D)/power.log; } > $@

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := function resets-apart test-resets-apart shift-assertions test-shift-assertions finish check-floorplan \
    test-check-floorplan early views layout-check cut-write test-cut-write scan-sim test-scan-sim xcheck test-xcheck \
    test-assertions equiv test-equiv check-views test-check-views report-clocks test-report-clocks \
    report-scan-enable test-report-scan-enable ci-worst-paths test-ci-worst-paths test-connections \
    test-density

.PHONY: ci function layout-check
function: $(SRC)/design.json
	signoff run $(RELEASE_TOML) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# Routed-layout checks of the sign-off command on the final layout: legal macros, connected supplies, routed nets,
# router rules, constraints that match, slack, the committed views against the ones just built, and the ports and
# pin order against release 2.1's floorplan.
layout-check: $(BUILD)/final/$(TOP).gds views $(SRC)/design.json $(BUILD)/synth/$(TOP).v
	signoff run $(RELEASE_TOML) \
	    --only placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions,rebuilt,frozen \
	    --out $(BUILD)/signoff-layout

# The digest of the worst paths is made from the routed-layout checks' timing reports.
.PHONY: ci-worst-paths test-ci-worst-paths
ci-worst-paths:
	@$(MAKE) --no-print-directory worst-paths SIGNOFF_RUN=$(BUILD)/signoff-layout

test-ci-worst-paths:
	@$(MAKE) --no-print-directory test-worst-paths SIGNOFF_RUN=$(BUILD)/signoff-layout

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# DEPTH SWEEP
# The spike table depth is the design's sizing parameter. The full RTL is synthesized at each depth, with the
# top's default changed in a copy, and counted as the flow's synthesis counts it.
DEPTHS := 12 16 20 24 27 30 31 32 33 34 35 36 37 38 40 48 56 64
DEPTH_DIR := $(BUILD)/depth

.PHONY: depth-sweep
depth-sweep:
	@mkdir -p $(DEPTH_DIR)
	@for depth in $(DEPTHS); do \
	    folder=$(DEPTH_DIR)/$$depth; \
	    mkdir -p $$folder; \
	    sed "s/parameter int SPIKE_DEPTH = [0-9]*/parameter int SPIKE_DEPTH = $$depth/" rtl/$(TOP).sv > $$folder/$(TOP).sv; \
	    grep -q "parameter int SPIKE_DEPTH = $$depth\$$" $$folder/$(TOP).sv || { echo "depth-sweep: no default to change"; exit 1; }; \
	    $(SYNTH_RUN) $$folder/synth $(filter-out rtl/$(TOP).sv,$(RTL_FILES)) $$folder/$(TOP).sv > $$folder/log.txt 2>&1 || \
	        { tail -20 $$folder/log.txt; exit 1; }; \
	    echo "depth $$depth $$(tr '\n' ' ' < $$folder/synth/cell_counts.txt)"; \
	done | tee $(DEPTH_DIR)/counts.txt

# TESTBENCH PATCHES
# The testbench stays as released in 2.0, and what was added to it since is kept as patches, which make applies to
# a copy under $(SRC) beside copies of the RTL and the model. The copy's list of files names the copy, so that
# sign-off and the runs below read the patched testbench.
BENCH_PATCHES := tb/config.patch tb/resets_apart.patch tb/shift_assertions.patch
INPUTS_src := $(RTL_FILES) $(BENCH_FILES) design.json $(BENCH_PATCHES) scripts/patched_design.py

$(SRC)/design.json: $(SRC)/inputs.sha
	rm -rf $(SRC)/rtl $(SRC)/tb $(SRC)/model $@
	cp --parents $(RTL_FILES) $(BENCH_FILES) $(SRC)/
	for patch in $(BENCH_PATCHES); do \
	    patch --batch --forward --silent --no-backup-if-mismatch -p1 -d $(SRC) < $$patch || exit 1; \
	done
	$(PYTHON) scripts/patched_design.py design.json $(SRC) $@

# RUNS OUTSIDE THE SIGN-OFF LIST
# The sign-off command takes at most twelve runs of the testbench, and these two need a start state or clock periods
# of their own. resets-apart powers the design up from random start states and resets each domain alone, apart, in
# both orders, then reads ID, loads calibration and runs a shot, eight starts at a time. shift-assertions shifts the
# chains with every assertion of the RTL in force. Each test- target runs the same on the RTL with a case patch
# that undoes the mend, and must fail with every line that the case's '# expect:' comments give.
POWER_UP_STARTS := $(shell seq 1 32)
BENCH_JOBS := 8
BENCH_RUN_DIR := $(BUILD)/bench-runs
BENCH_RTL := .
BENCH_CASE := release
BENCH_CASE_DIR = $(BENCH_RUN_DIR)/$(BENCH_CASE)

.PHONY: resets-apart test-resets-apart shift-assertions test-shift-assertions

# The list names the kit's models, the RTL in BENCH_RTL and the patched testbench.
$(BENCH_RUN_DIR)/%/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(BENCH_RTL)/,$(RTL_FILES)) $(addprefix $(SRC)/,$(BENCH_FILES)) > $@

resets-apart: $(SRC)/design.json $(BENCH_CASE_DIR)/files.f
	@rm -f $(BENCH_CASE_DIR)/resets_apart_*
	@printf '%s\n' $(POWER_UP_STARTS) | xargs -P $(BENCH_JOBS) -I START sh -c \
	    '$(call sim_check,saluda_sme_tb,$(BENCH_CASE_DIR)/files.f) $(call sim_random_start,START,$(TOP)) \
	    +test=resets_apart +seed=START > $(BENCH_CASE_DIR)/resets_apart_START.log 2>&1; \
	    echo $$? > $(BENCH_CASE_DIR)/resets_apart_START.status'
	@failed=0; \
	for start in $(POWER_UP_STARTS); do \
	    log=$(BENCH_CASE_DIR)/resets_apart_$$start.log; \
	    if [ "$$(cat $(BENCH_CASE_DIR)/resets_apart_$$start.status 2>/dev/null)" = 0 ] && \
	        [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "resets apart, start $$start: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "resets apart, start $$start: FAIL"; grep -m 4 -E "^ERROR|BENCH FAIL" $$log; \
	    fi; \
	done; \
	echo "resets apart: $$failed of $(words $(POWER_UP_STARTS)) starts failed"; \
	test $$failed -eq 0

shift-assertions: $(SRC)/design.json $(BENCH_CASE_DIR)/files.f
	@log=$(BENCH_CASE_DIR)/shift.log; \
	$(call sim_check,saluda_sme_tb,$(BENCH_CASE_DIR)/files.f) +test=shift > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "shift with assertions: PASS"; \
	else echo "shift with assertions: FAIL (exit $$status)"; grep -m 5 -E "ERROR|FAIL" $$log; exit 1; fi

# $(call unmended_run,TARGET,CASE) runs the target on a copy of the RTL with the case patch applied.
unmended_run = \
    copy=$(BENCH_RUN_DIR)/$$(basename $(2) .patch)-rtl; \
    rm -rf $$copy; mkdir -p $$copy; \
    cp --parents $(RTL_FILES) $$copy/; \
    patch --batch --forward --silent -p1 -d $$copy < $(2) || { echo "$(2): does not apply"; exit 1; }; \
    log=$(BENCH_RUN_DIR)/$$(basename $(2) .patch).log; \
    if $(MAKE) --no-print-directory $(1) BENCH_RTL=$$copy BENCH_CASE=$$(basename $(2) .patch) > $$log 2>&1; then \
        echo "$(2): passed, but must fail"; exit 1; \
    fi; \
    $(call expect_failure,$(2),$$log)

test-resets-apart: $(SRC)/design.json
	@$(call unmended_run,resets-apart,tests/cases/bench_unmended_crossing.patch)

test-shift-assertions: $(SRC)/design.json
	@$(call unmended_run,shift-assertions,tests/cases/bench_assertions_in_shift.patch)

# RELEASES BEFORE
# Release 2.1 is rebuilt from its commit in a folder of its own, with its own Makefile, up to its floorplan, where
# its ports, pins and pin order are set. Its own pins come from release 1.1, which is rebuilt the same way from its
# commit up to its power grid and handed to release 2.1's Makefile.
.PHONY: release-2.1 release-1.1
release-2.1: $(RELEASE_PIN_DEF)
release-1.1: $(RELEASE_1_1_DEF)

$(RELEASE_PIN_DEF): | $(RELEASE_1_1_DEF)
	rm -rf $(BEFORE)
	mkdir -p $(BEFORE)/src
	git archive $(RELEASE_BEFORE) | tar -x -C $(BEFORE)/src
	$(MAKE) --no-print-directory -C $(BEFORE)/src floorplan BUILD=$(abspath $(BEFORE))/build \
	    BEFORE=$(abspath $(BEFORE_1_1)) > $(BEFORE)/log.txt 2>&1 || { tail -20 $(BEFORE)/log.txt; exit 1; }

$(RELEASE_1_1_DEF):
	rm -rf $(BEFORE_1_1)
	mkdir -p $(BEFORE_1_1)/src
	git archive $(RELEASE_1_1) | tar -x -C $(BEFORE_1_1)/src
	$(MAKE) --no-print-directory -C $(BEFORE_1_1)/src pdn BUILD=$(abspath $(BEFORE_1_1))/build > $(BEFORE_1_1)/log.txt \
	    2>&1 || { tail -20 $(BEFORE_1_1)/log.txt; exit 1; }

# SIGN-OFF
# Rebuilds every stage from the committed files, runs the whole sign-off command and then the project's own
# checks. Each step runs even when an earlier one failed, and the last line counts them.
SIGNOFF_STEPS := signoff-run resets-apart test-resets-apart shift-assertions test-shift-assertions check-floorplan \
    test-check-floorplan cut-write test-cut-write scan-sim test-scan-sim xcheck test-xcheck test-assertions equiv \
    test-equiv check-views test-check-views report-clocks test-report-clocks report-scan-enable \
    test-report-scan-enable worst-paths test-worst-paths power-table test-power-table connections \
    test-connections

.PHONY: signoff signoff-run
# The whole run holds the release bars, so that nothing may stay open. Eight cores keep its memory within the
# machine's beside a flow run.
SIGNOFF_CORES := 8

signoff-run: $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png views $(SRC)/design.json $(BUILD)/synth/$(TOP).v
	signoff run $(RELEASE_TOML) --release -j $(SIGNOFF_CORES)

signoff:
	$(MAKE) --no-print-directory clean
	$(MAKE) --no-print-directory finish
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PICTURES FOR THE RECORDS
# runs/images holds small pictures of the placed and routed layout, made here from the stage databases.
.PHONY: runs-images
runs-images: $(BUILD)/place/$(TOP).def $(BUILD)/final/$(TOP).odb
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=900 IMAGE_DEF=$(BUILD)/place/$(TOP).def IMAGE_FILE=runs/images/place.png \
	    $(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/place/image_small.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=900 IMAGE_DEF=$(BUILD)/final/$(TOP).def IMAGE_FILE=runs/images/route.png \
	    $(OPENROAD) -exit -no_init -no_splash flow/image.tcl > $(BUILD)/final/image_small.log 2>&1

# DENSITY
# The kit's density deck alone on the final GDS (four threads, 22 to 26 minutes), for the integration notes. The
# block carries no fill, so the deck's minimum densities are expected to fail: the target passes when the deck ran
# to its table of ten layers (exit 0 or 1), keeps the table and the rules that failed, and fails on any other end
# (make test-density: an empty GDS, on which the deck also ends with 1).
DENSITY_DIR := $(BUILD)/density
DENSITY_GDS := $(BUILD)/final/$(TOP).gds
DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: density test-density
density: $(DENSITY_GDS)
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	@$(PYTHON) $(DENSITY_DECK) --path=$(abspath $(DENSITY_GDS)) --topcell=$(TOP) --density_only --density_thr=4 \
	    --run_dir=$(abspath $(DENSITY_DIR))/run > $(DENSITY_DIR)/log.txt 2>&1; \
	    status=$$?; \
	    if [ $$status -gt 1 ]; then tail -20 $(DENSITY_DIR)/log.txt; echo "density: the deck ended with $$status"; exit 1; fi
	@grep -E "Density % =" $(DENSITY_DIR)/log.txt | sed 's/^.* : //' > $(DENSITY_DIR)/report.txt
	@grep -E "Violated rules are" $(DENSITY_DIR)/log.txt | sed 's/^.*Violated rules are : //' | tr -d "{}' " | \
	    tr , '\n' | sort | paste -sd ' ' | sed 's/^/failed rules: /' >> $(DENSITY_DIR)/report.txt || true
	@test $$(grep -c "Density % =" $(DENSITY_DIR)/report.txt) -eq 10 || \
	    { tail -20 $(DENSITY_DIR)/log.txt; echo "density: no table of ten layers in $(DENSITY_DIR)/log.txt"; exit 1; }
	@cat $(DENSITY_DIR)/report.txt

test-density:
	@if $(MAKE) --no-print-directory density DENSITY_GDS=tests/cases/density_empty.gds \
	    DENSITY_DIR=$(BUILD)/density-case > $(BUILD)/density-case.log 2>&1; then \
	    echo "test-density: passed on an empty GDS, but must fail"; exit 1; fi
	@grep -q "no table of ten layers" $(BUILD)/density-case.log || \
	    { tail -5 $(BUILD)/density-case.log; echo "test-density: failed on an empty GDS for another reason"; exit 1; }
	@echo "test-density: fails on an empty GDS, as it must"
