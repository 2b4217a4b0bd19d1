# SIMULATION START STATES
# Kept apart from tools.mk, which every stage of the flow hashes, so that a change here reruns no stage.
# $(call sim_random_start,SEED,MODULE) starts every register and memory bit of the module from a drawn value.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
