# static IR drop across the two levels
# The top reaches the slice only through its vias from the TopMetal2 straps
# onto the slice's TopMetal1 pins, and the slice's sign-off is fed at exactly
# those points, listed in signoff/vbf_slice.toml. The levels' drops add, so
# their worst drops on each rail are summed against the whole limit. The
# worst drop of the top need not lie over a slice, so the sum is an upper
# bound.
IR := $(BUILD)/ir
IR_THREADS := 2
IR_LIMIT := 3
IR_SLICE_REPORT ?= $(BUILD)/signoff/vbf_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/vbf_top/report.json
IR_SLICE_NAME ?= vbf_slice
IR_TOP_NAME ?= vbf_top
IR_SLICE_DEF ?= $(SLICE)/final.def
IR_TOP_DEF ?= $(TOP)/final.def
IR_SLICE_CONFIG ?= signoff/vbf_slice.toml
SLICE_FEEDS = python3 scripts/slice_supply_feeds.py --slice-def $(IR_SLICE_DEF) --config $(IR_SLICE_CONFIG)
IR_SUM = python3 scripts/ir_sum.py --limit $(IR_LIMIT)

.PHONY: ir-sources check-ir-sources check-ir-sources-bad ir-slice check-ir-sum check-ir-sum-bad

# feed points of the slice
ir-sources:
	@$(call need,$(IR_TOP_DEF) $(IR_SLICE_DEF),2)
	$(SLICE_FEEDS) --top-def $(IR_TOP_DEF) --write

check-ir-sources:
	@$(call need,$(IR_TOP_DEF) $(IR_SLICE_DEF),2)
	$(SLICE_FEEDS) --top-def $(IR_TOP_DEF)

# every slice placed 10.58 um further north under the same grid
check-ir-sources-bad:
	@$(call need,$(TOP)/final.def $(SLICE)/final.def,2)
	@mkdir -p $(CHECKS_BAD)/ir_sources
	awk '$$1 == "-" && $$3 == "vbf_slice" { $$8 += 10580 } { print }' $(TOP)/final.def > $(CHECKS_BAD)/ir_sources/vbf_top.def
	@if $(SLICE_FEEDS) --top-def $(CHECKS_BAD)/ir_sources/vbf_top.def > $(CHECKS_BAD)/ir_sources/run.log 2>&1; then \
	  echo "check-ir-sources passed slices moved 10.58 um under the top's grid"; exit 1; fi
	@grep -m 1 '^FAIL .* missing from the configuration' $(CHECKS_BAD)/ir_sources/run.log | sed 's/^/fails as expected: /' \
	  || { echo "check-ir-sources failed on something else:"; tail -n 5 $(CHECKS_BAD)/ir_sources/run.log; exit 1; }

# The slice's power and drop alone, in a folder of its own.
ir-slice:
	@$(call need,$(SLICE)/final.def $(SLICE)/final.v,2)
	signoff run -j $(IR_THREADS) signoff/vbf_slice.toml --only power,ir --out $(IR)/slice

# sum of the levels' drops
check-ir-sum:
	$(IR_SUM) --report $(IR_SLICE_NAME) $(IR_SLICE_REPORT) --report $(IR_TOP_NAME) $(IR_TOP_REPORT)

# the top's drop on both rails raised to 3.2 %
check-ir-sum-bad:
	@$(call need,$(IR_TOP_REPORT),1)
	@mkdir -p $(CHECKS_BAD)/ir_sum
	sed -E 's/"text": "[0-9.e-]+ % \(at most ([0-9.]+)\), [0-9.e-]+ mV/"text": "3.2 % (at most \1), 38.4 mV/' \
	  $(IR_TOP_REPORT) > $(CHECKS_BAD)/ir_sum/vbf_top.json
	@test $$(grep -c '"text": "3.2 %' $(CHECKS_BAD)/ir_sum/vbf_top.json) -eq 2
	@if $(IR_SUM) --report vbf_slice $(IR_SLICE_REPORT) --report vbf_top $(CHECKS_BAD)/ir_sum/vbf_top.json \
	  > $(CHECKS_BAD)/ir_sum/run.log 2>&1; then \
	  echo "check-ir-sum passed a top that drops 3.2 %"; exit 1; fi
	@grep -m 1 '^FAIL .* together, over' $(CHECKS_BAD)/ir_sum/run.log | sed 's/^/fails as expected: /' \
	  || { echo "check-ir-sum failed on something else:"; cat $(CHECKS_BAD)/ir_sum/run.log; exit 1; }
