# Idle power from gate-level runs of the final netlists, included by the project Makefile

# idle power
# Both levels' netlists and parasitics are written afresh from their final
# databases, so that a layout run that rewrites a level during the check
# cannot leave the simulation, the parasitics and the analysis on different
# versions. Each testbench run goes twice through the netlists: whole, where
# it must pass and gives its window, and again stopped at the window's end
# with activity from its start. The runs take the scan check's copy of the
# cell models, whose Q delay keeps flops behind the clock tree from taking
# their neighbour's new value. Zero-delay runs leave glitches out, which
# lowers full load more than idle. Both runs' activity is analysed at the
# slow and the typical corner, and the limit is held at slow.
POWER := $(CHECKS)/power
IDLE_LIMIT := 15
POWER_CORNERS := slow typ
POWER_JUDGED := slow
POWER_LEVELS := vbf_slice vbf_top
POWER_DB_vbf_slice := $(SLICE)/final.odb
POWER_DB_vbf_top := $(TOP)/final.odb
POWER_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
POWER_BENCH ?= tb/vbf_tb_pkg.sv tb/vbf_tb.sv
POWER_SOURCES = $(SCAN_MODELS) $(POWER)/vbf_slice.v $(POWER)/vbf_top.v rtl/vbf_pkg.sv $(POWER_BENCH)
POWER_SCOPE := vbf_tb/dut
POWER_NETLISTS = --top vbf_top --netlist $(POWER)/vbf_top.v --netlist $(POWER)/vbf_slice.v
POWER_WORKLOAD_BUSY := --busy u_sequencer.issue_valid --busy-share 0.24

# parasitics of each corner
# The rules hold one nominal model, the same tables that sign-off reads at
# every corner, so the extraction has no corner to choose. Sign-off takes its
# slow corner at max RC by scaling every capacitance of that extraction by
# 1.12, resistance unchanged. The slow analysis reads copies of the nominal
# SPEFs with their capacitance unit scaled the same way.
POWER_SLOW_CAPACITANCE := 1.12
power_spef_slow = $(POWER)/$(1)_slow.spef
power_spef_typ = $(POWER)/$(1).spef
POWER_PARASITICS_slow = extracted with $(POWER_RULES) at nominal RC, capacitance times $(POWER_SLOW_CAPACITANCE) \
	as sign-off takes max RC at its slow corner
POWER_PARASITICS_typ = extracted with $(POWER_RULES) at nominal RC, as sign-off takes its typical corner

# $(call power_run,RUN,BUSY_OPTIONS)
define power_run
	$(call sim_run,vbf_tb,$(POWER_SOURCES) +test=$(1) +period_ns=10,$(POWER)/$(1).log,$(SIM_NETLIST)) \
	  || { tail -n 20 $(POWER)/$(1).log; exit 1; }
	python3 scripts/bench_window.py --log $(POWER)/$(1).log --run $(1) > $(POWER)/$(1).window
	$(call sim_window,vbf_tb,$(POWER_SOURCES) +test=$(1) +period_ns=10,$(POWER)/$(1)_window.log,$(POWER)/$(1)_nets.saif,\
	  $$(cut -d ' ' -f 1 $(POWER)/$(1).window),$$(cut -d ' ' -f 2 $(POWER)/$(1).window),$(POWER_SCOPE),$(SIM_NETLIST)) \
	  || { echo "the $(1) run did not reach the end of its window"; tail -n 20 $(POWER)/$(1)_window.log; exit 1; }
	python3 scripts/netlist_activity.py pins --saif $(POWER)/$(1)_nets.saif --window $(POWER)/$(1).window \
	  --scope $(POWER_SCOPE) $(POWER_NETLISTS) $(2) --out $(POWER)/$(1).saif
	$(foreach corner,$(POWER_CORNERS),env CHECK_LIBS='$(LIBS_$(corner))' \
	  CHECK_SLICE_NETLIST=$(POWER)/vbf_slice.v CHECK_TOP_NETLIST=$(POWER)/vbf_top.v \
	  CHECK_SLICE_SPEF=$(call power_spef_$(corner),vbf_slice) CHECK_TOP_SPEF=$(call power_spef_$(corner),vbf_top) \
	  CHECK_PROPAGATED=1 CHECK_MODE=func CHECK_SDC=$(TOP_SDC) CHECK_SAIF=$(POWER)/$(1).saif \
	  CHECK_ORIGINS=$(POWER)/$(1)_$(corner)_origins.txt CHECK_POWER_JSON=$(POWER)/$(1)_$(corner).json \
	  $(PNR_RUN) scripts/flat_power.tcl > $(POWER)/$(1)_$(corner)_power.log 2>&1 \
	  || { tail -n 20 $(POWER)/$(1)_$(corner)_power.log; exit 1; };)
	$(foreach corner,$(POWER_CORNERS),python3 scripts/netlist_activity.py origins --saif $(POWER)/$(1).saif \
	  --origins $(POWER)/$(1)_$(corner)_origins.txt;)
endef

# The two runs go side by side, each simulation on one thread.
.PHONY: power-run-idle power-run-workload
power-run-idle:
	$(call power_run,idle,)

power-run-workload:
	$(call power_run,workload,$(POWER_WORKLOAD_BUSY))

# corners for the summary
power_corners = $(foreach corner,$(POWER_CORNERS),--corner $(corner) $(1)_$(corner).json $(2)_$(corner).json \
	--liberty $(corner) '$(LIBS_$(corner))' --parasitics $(corner) '$(POWER_PARASITICS_$(corner))')

check-power: $(SCAN_CELLS)
	@$(call need,$(POWER_DB_vbf_slice) $(POWER_DB_vbf_top) $(POWER_RULES) $(LIBS_slow) $(LIBS_typ),7)
	rm -rf $(POWER)
	@mkdir -p $(POWER)
	$(foreach level,$(POWER_LEVELS),env CHECK_DB=$(POWER_DB_$(level)) CHECK_RULES=$(POWER_RULES) \
	  CHECK_NETLIST=$(POWER)/$(level).v CHECK_SPEF=$(call power_spef_typ,$(level)) \
	  $(PNR_RUN) scripts/level_views.tcl > $(POWER)/$(level)_views.log 2>&1 || { tail -n 5 $(POWER)/$(level)_views.log; exit 1; };)
	$(foreach level,$(POWER_LEVELS),awk -v scale=$(POWER_SLOW_CAPACITANCE) 'scaled { print; next } \
	  $$1 == "*C_UNIT" && $$2 > 0 { $$2 *= scale; scaled = 1 } { print } END { exit !scaled }' \
	  $(call power_spef_typ,$(level)) > $(call power_spef_slow,$(level)) \
	  || { echo "no capacitance unit in $(call power_spef_typ,$(level))"; exit 1; };)
	$(MAKE) --no-print-directory --output-sync=target -j 2 power-run-idle power-run-workload THREADS=1
	top=$$(sha256sum $(POWER)/vbf_top.v | cut -c 1-12); slice=$$(sha256sum $(POWER)/vbf_slice.v | cut -c 1-12); \
	python3 scripts/idle_power.py $(call power_corners,$(POWER)/idle,$(POWER)/workload) \
	  --judge $(POWER_JUDGED) --limit $(IDLE_LIMIT) \
	  --idle-window $(POWER)/idle.window --full-window $(POWER)/workload.window \
	  --basis "activity of the final netlists, vbf_top $$top with vbf_slice $$slice four times, written from \
	$(POWER_DB_vbf_top) and $(POWER_DB_vbf_slice)"

# The full-load report given as the idle one, and the idle run's activity
# read against a top netlist with one buffer more than was simulated.
check-power-bad:
	@$(call need,$(foreach corner,$(POWER_CORNERS),$(POWER)/workload_$(corner).json) $(POWER)/idle_nets.saif $(POWER)/vbf_top.v,4)
	@mkdir -p $(CHECKS_BAD)/power
	@if python3 scripts/idle_power.py $(call power_corners,$(POWER)/workload,$(POWER)/workload) \
	  --judge $(POWER_JUDGED) --limit $(IDLE_LIMIT) \
	  --idle-window $(POWER)/workload.window --full-window $(POWER)/workload.window \
	  --basis 'bad input' > $(CHECKS_BAD)/power/full_as_idle.log 2>&1; then \
	  echo "the idle power check passed full load as idle"; exit 1; fi
	@grep -m 1 '^FAIL idle power at $(POWER_JUDGED) ' $(CHECKS_BAD)/power/full_as_idle.log | sed 's/^/fails as expected: /'
	sed 's/^endmodule/ sg13g2_buf_1 extra_buffer (.A(core_clk), .X(extra_net));\nendmodule/' $(POWER)/vbf_top.v \
	  > $(CHECKS_BAD)/power/vbf_top.v
	@if python3 scripts/netlist_activity.py pins --saif $(POWER)/idle_nets.saif --window $(POWER)/idle.window \
	  --scope $(POWER_SCOPE) --top vbf_top --netlist $(CHECKS_BAD)/power/vbf_top.v --netlist $(POWER)/vbf_slice.v \
	  --out $(CHECKS_BAD)/power/idle.saif > $(CHECKS_BAD)/power/extra_buffer.log 2>&1; then \
	  echo "the activity of the netlist runs passed a buffer that was not simulated"; exit 1; fi
	@tail -n 1 $(CHECKS_BAD)/power/extra_buffer.log | sed 's/^/fails as expected: /'
