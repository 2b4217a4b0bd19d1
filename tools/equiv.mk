# EQUIVALENCE
# Kept apart from tools.mk, which every stage of the flow hashes, so that a change here reruns no stage.
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1200
EQUIV_LIBS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lib/, sg13g2_stdcell_slow_1p08V_125C.lib \
    RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib)

# Functional mode only. The chains are stitched in layout and the RTL ties scan_out to 0, so the port is taken off
# both designs.
EQUIV_CONSTANTS := scan_en=0 test_mode=0
EQUIV_REMOVED_PORTS := scan_out

EQUIV_REFERENCE = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS)
EQUIV_JOB = $(PYTHON) tools/equiv_job.py write $(addprefix --lib ,$(EQUIV_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)
EQUIV_VERDICT = $(PYTHON) tools/equiv_job.py verdict
