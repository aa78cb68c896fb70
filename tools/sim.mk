# Simulator commands of the project's own checks (scripts/, tests/)

# $(call sim_run,TOP,SOURCES,LOG[,OPTIONS])
# Runs in four states; exits non-zero on $error, a failed assertion or a crash.
sim_run = $(SIM_TOOL) sim $(2) --top $(1) --threads $(THREADS) -notimingchecks --seed 1 $(4) > $(3) 2>&1

# The same from a random start of every register of MODULE, with SEED.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Gate-level runs take the kit's cell models without their specify blocks.
SIM_NETLIST := -nospecify

# $(call sim_window,TOP,SOURCES,LOG,SAIF,START,END,SCOPE[,OPTIONS])
# Switching activity of the instance SCOPE (top/dut) from START to END (ps) as
# SAIF, with the run stopped at END. A stopped run exits 1, so its status
# file decides: no error, and stopped at exactly END.
sim_window = rm -f $(4).status; \
	$(SIM_TOOL) sim $(2) --top $(1) --threads $(THREADS) -notimingchecks --seed 1 $(8) \
	  --activity $(4) --activity-scope $(subst /,.,$(7)) --activity-from $(5) -timeout $(6) \
	  --status $(4).status --status-ended > $(3) 2>&1 || true; \
	printf 'stopped 0\ntimeout %s\n' $(6) | cmp -s - $(4).status

# $(call sim_define,NAME) defines a text macro for the run's sources.
sim_define = +define+$(1)
