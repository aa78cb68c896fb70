# Simulator commands of the project's own checks (scripts/, tests/)

# $(call sim_run,TOP,SOURCES,LOG[,OPTIONS])
# Runs in four states; exits non-zero on $error, a failed assertion or a crash.
sim_run = $(SIM_TOOL) sim $(2) --top $(1) --threads $(THREADS) -notimingchecks --seed 1 $(4) > $(3) 2>&1

# The same from a random start of every register of MODULE, with SEED.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Gate-level runs take the kit's cell models without their specify blocks.
SIM_NETLIST := -nospecify

# Switching activity from TICK (ps) to the end of the run, as SAIF.
sim_activity = --activity $(1) --activity-from $(2)
