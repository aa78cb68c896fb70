# Spare cells of one level, included by the project Makefile

# The layout writes a record of the spares when it places them, and from then
# on nothing may move, resize or reconnect them. The top's port-buffer band
# row holds single spares of its own and is left out of the reach, so
# SPARES_BAND_Y is its y in um. Only a DEF after clock tree synthesis marks
# the clock nets, so a placed DEF fails the rule for the spare flops' clock.
SPARES_LEVEL ?= vbf_slice
SPARES_DEF ?= $(BUILD)/$(SPARES_LEVEL)/final.def
SPARES_RECORD ?= $(BUILD)/$(SPARES_LEVEL)/spares.tsv
SPARES_LEFS ?= $(CELL_LEF) $(BANK_LEF) $(if $(filter vbf_top%,$(SPARES_LEVEL)),$(SLICE_VIEW_LEF))
SPARES_BAND_Y ?= $(if $(filter vbf_top%,$(SPARES_LEVEL)),3.78)
SPARES_OUT ?= $(CHECKS)/spares
SPARES_REACH ?= $(or $(SPARE_REACH),150)
SPARES_CHECK = scripts/check_spares.py --level $(SPARES_LEVEL) $(foreach lef,$(SPARES_LEFS),--lef $(lef)) \
	--reach $(SPARES_REACH) $(if $(SPARES_BAND_Y),--band-row-y $(SPARES_BAND_Y))
SPARES_INPUTS = $(SPARES_DEF) $(SPARES_RECORD) $(SPARES_LEFS)

.PHONY: check-spares check-spares-bad

check-spares:
	@$(call need,$(SPARES_INPUTS),$(words _ _ $(SPARES_LEFS)))
	@mkdir -p $(SPARES_OUT)
	python3 $(SPARES_CHECK) --def $(SPARES_DEF) --record $(SPARES_RECORD) --report $(SPARES_OUT)/$(SPARES_LEVEL).rpt

# Each damaged copy, named by spares_bad.py, must fail with its finding. The
# copies that reconnect or move a spare carry the record along, so that only
# the rule under test can catch them.
SPARES_BAD = $(SPARES_OUT)/bad/$(SPARES_LEVEL)
SPARES_DAMAGE := reach:reach untied:untied scan_net:scan functional_net:scan scan_chain:scan \
	clock:clock resized:changed empty_record:input

check-spares-bad:
	@$(call need,$(SPARES_INPUTS),$(words _ _ $(SPARES_LEFS)))
	rm -rf $(SPARES_BAD)
	python3 scripts/spares_bad.py --def $(SPARES_DEF) --record $(SPARES_RECORD) --out $(SPARES_BAD)
	@for damage in $(SPARES_DAMAGE); do \
	  case=$${damage%%:*}; finding=$${damage#*:}; \
	  if python3 $(SPARES_CHECK) --def $(SPARES_BAD)/$$case.def --record $(SPARES_BAD)/$$case.tsv \
	    > $(SPARES_BAD)/$$case.log 2>&1; then \
	    echo "$$case: the spare check passed a damaged copy"; exit 1; fi; \
	  grep -m 1 "^FAIL $$finding: " $(SPARES_BAD)/$$case.log | sed "s/^/$$case: fails as expected: /" \
	    || { echo "$$case: the spare check failed on something else:"; grep '^FAIL' $(SPARES_BAD)/$$case.log; exit 1; }; \
	done
