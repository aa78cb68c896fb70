# strict antenna check of the routed GDS
# OpenROAD's abstract of the slice has no antenna values, so the router sees
# no fault on nets that cross the slice's edge, and neither does sign-off. The
# kit's antenna deck also counts a diode that only a higher metal joins. A
# run-time copy of the deck counts a net's area on a layer only while no
# diode is joined up to that layer, and holds every net to the limits
# without diode. A cumulative metal ratio up to 220 against the limit of 200
# may stand.
ANTENNA := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STAND := 220
ANTENNA_LEVELS := vbf_slice vbf_top
# The ECO layouts' GDS keep the top cell of their level.
ANTENNA_ECO_LEVELS := vbf_slice_eco vbf_top_eco vbf_top_eco2 vbf_slice_b vbf_top_b
antenna_cell = $(if $(findstring slice,$(1)),vbf_slice,vbf_top)
ANTENNA_TIMEOUT := 4h

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '/"; do \
	  [ $$(grep -cF "$$edit" $@.new) -eq 1 ] || { echo "strict antenna deck: the kit's deck no longer takes the edit $$edit"; exit 1; }; \
	done
	mv $@.new $@

# $(call antenna_deck,GDS,TOP_CELL,NAME[,OPTIONS]) runs the strict deck on a
# GDS in the folder and leaves NAME.lyrdb only when the deck has finished
define antenna_deck
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) \
	  -rd topcell=$(2) -rd report=$(abspath $(ANTENNA)/$(3).new.lyrdb) -rd threads=$(THREADS) $(4) \
	  -rd log=$(abspath $(ANTENNA)/$(3).deck.log) > $(ANTENNA)/$(3).log 2>&1 \
	  || { tail -n 5 $(ANTENNA)/$(3).log; echo "the antenna deck did not finish on $(1)"; exit 1; }
	grep -q 'Executing rule Ant.i' $(ANTENNA)/$(3).log
	mv $(ANTENNA)/$(3).new.lyrdb $(ANTENNA)/$(3).lyrdb
endef

# $(call antenna_run,GDS,TOP_CELL,NAME)
# The GDS is copied first, because the layout may be rewritten while the
# deck runs, and the copy's date and hash are kept with the report.
define antenna_run
	@mkdir -p $(ANTENNA)
	test -s $(1) || { echo "missing input: $(1)"; exit 1; }
	cp -p $(1) $(ANTENNA)/$(3).gds
	{ echo "deck ran on $(1), written $$(date -u -r $(ANTENNA)/$(3).gds '+%Y-%m-%d %H:%M:%S UTC'),"; \
	  echo "sha256 $$(sha256sum $(ANTENNA)/$(3).gds | cut -d ' ' -f 1), deck started $$(date -u '+%Y-%m-%d %H:%M:%S UTC')"; } \
	  > $(ANTENNA)/$(3).source
	cat $(ANTENNA)/$(3).source
	$(call antenna_deck,$(ANTENNA)/$(3).gds,$(2),$(3))
endef

$(ANTENNA_LEVELS:%=$(ANTENNA)/stamps/%) $(ANTENNA_ECO_LEVELS:%=$(ANTENNA)/stamps/%): $(ANTENNA)/stamps/%: $(ANTENNA)/strict.drc FORCE
	$(call stamp,$(BUILD)/$*/final.gds $(ANTENNA)/strict.drc,$(THREADS))
$(ANTENNA_LEVELS:%=$(ANTENNA)/%.lyrdb) $(ANTENNA_ECO_LEVELS:%=$(ANTENNA)/%.lyrdb): $(ANTENNA)/%.lyrdb: $(ANTENNA)/stamps/%
	$(call antenna_run,$(BUILD)/$*/final.gds,$(call antenna_cell,$*),$*)

ANTENNA_REPORT = python3 scripts/antenna_report.py --stand $(ANTENNA_STAND)

.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict: $(ANTENNA_LEVELS:%=$(ANTENNA)/%.lyrdb)
	status=0; \
	for level in $(ANTENNA_LEVELS); do \
	  $(ANTENNA_REPORT) --level $$level --report $(ANTENNA)/$$level.lyrdb --source $(ANTENNA)/$$level.source || status=1; \
	done; \
	exit $$status

# the decks of every ECO layout, which make signoff runs beside the sign-off
# runs so that the ECO checks find them done
.PHONY: antenna-decks-eco
antenna-decks-eco: $(ANTENNA_ECO_LEVELS:%=$(ANTENNA)/%.lyrdb)

# the ECO slice and the top-level ECO layout that the ECO checks read
.PHONY: check-antenna-strict-eco
check-antenna-strict-eco: $(ANTENNA)/$(ECO_SLICE_NAME).lyrdb $(ANTENNA)/$(ECO_TOP).lyrdb
	status=0; \
	for level in $(ECO_SLICE_NAME) $(ECO_TOP); do \
	  $(ANTENNA_REPORT) --level $$level --report $(ANTENNA)/$$level.lyrdb --source $(ANTENNA)/$$level.source || status=1; \
	done; \
	exit $$status

# Four inverters with Metal1 wires on their inputs: 100 um (ratio about
# 100, clean), 200 um (about 208, may stand), 400 um (about 414, fails)
# and 400 um with a diode cell on it (clean). Exactly the 400 um wire
# without diode must fail.
ANTENNA_CASE_WIRES := 100 200 400 400:diode
ANTENNA_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(ANTENNA)/bad/case.gds: scripts/antenna_case.py $(ANTENNA_CELL_GDS)
	@mkdir -p $(@D)
	klayout -zz -r scripts/antenna_case.py -rd cells=$(ANTENNA_CELL_GDS) -rd wires='$(ANTENNA_CASE_WIRES)' -rd gds_out=$(@:.gds=.new.gds)
	mv $(@:.gds=.new.gds) $@

check-antenna-strict-bad: $(ANTENNA)/strict.drc $(ANTENNA)/bad/case.gds
	$(call antenna_run,$(ANTENNA)/bad/case.gds,antenna_case,bad/run)
	@if $(ANTENNA_REPORT) --level case --report $(ANTENNA)/bad/run.lyrdb > $(ANTENNA)/bad/report.log; then \
	  cat $(ANTENNA)/bad/report.log; echo "the strict antenna check passed a 400 um wire on an inverter input"; exit 1; fi
	@cat $(ANTENNA)/bad/report.log
	@grep -q 'FIGURE antenna_case_failing_gates 2$$' $(ANTENNA)/bad/report.log \
	  && grep -q '^STANDS metal ratio 20[0-9]' $(ANTENNA)/bad/report.log \
	  || { echo "the strict antenna check did not fail exactly the 400 um wire's two gates"; exit 1; }
	@echo "fails as expected: $$(grep '^RESULT' $(ANTENNA)/bad/report.log)"

# margin of each level
# The same deck with the metal limit lowered to 50 in a run-time copy of the
# kit's rule values lists every gate above 50, so its worst ratio shows how
# far the layout stays from 200. It runs on the copies that the check read.
ANTENNA_MARGIN_LIMIT := 50
ANTENNA_RULES := $(ANTENNA_DECKS)/sg13g2_tech_default.json

$(ANTENNA)/margin/rules.json: $(ANTENNA_RULES)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  assert rules["drc_rules"]["Ant_b"] == 200.0, "the kit no longer sets Ant_b to 200"; \
	  rules["drc_rules"]["Ant_b"] = $(ANTENNA_MARGIN_LIMIT); json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@

$(ANTENNA_LEVELS:%=$(ANTENNA)/margin/%.lyrdb): $(ANTENNA)/margin/%.lyrdb: $(ANTENNA)/%.lyrdb $(ANTENNA)/margin/rules.json
	cat $(ANTENNA)/$*.source
	$(call antenna_deck,$(ANTENNA)/$*.gds,$*,margin/$*,-rd drc_json_default=$(abspath $(ANTENNA)/margin/rules.json))

.PHONY: antenna-margin
antenna-margin: $(ANTENNA_LEVELS:%=$(ANTENNA)/margin/%.lyrdb)
	@for level in $(ANTENNA_LEVELS); do \
	  $(ANTENNA_REPORT) --level $$level --report $(ANTENNA)/margin/$$level.lyrdb --show 0 > $(ANTENNA)/margin/$$level.txt \
	    || { cat $(ANTENNA)/margin/$$level.txt; exit 1; }; \
	  sed -n 's/^FIGURE antenna_\([a-z_]*\)_flagged_gates/FIGURE antenna_\1_gates_over_$(ANTENNA_MARGIN_LIMIT)/p; /worst_metal_ratio/p' \
	    $(ANTENNA)/margin/$$level.txt; \
	done
