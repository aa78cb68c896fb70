# acquisition mutant under the front end's rest rule
# Sign-off's slice mutant that holds sample-counter bit 5 at 0 in the
# count's increment passes every testbench run. It differs from the design
# only on a strobe in the three cycles after the 1,025th, which the
# specification forbids, so the proof takes that rule as its one assumption.
# A copy of the package with 65 samples lets the same harness reach the end
# of an acquisition in a short run, and find the difference once the rule is
# dropped.
PROOF := $(BUILD)/mutant5
PROOF_SOURCES := tests/acquisition_rest.sby tests/acquisition_rest_proof.sv rtl/slice/vbf_acquisition.sv
PROOF_SAMPLES := $(shell sed -n 's/^ *localparam int SAMPLES = \([0-9]*\);.*/\1/p' rtl/vbf_pkg.sv)
PROOF_SHORT_SAMPLES := 65
PROOF_TIMEOUT := 900
COUNT5_MUTATION := s/count <= count + 1'b1;/count <= {count[COUNT_BITS-1:6], 1'b0, count[4:0]} + 1'b1;/
COUNT1_MUTATION := s/count <= count + 1'b1;/count <= {count[COUNT_BITS-1:2], 1'b0, count[0]} + 1'b1;/

# $(call acquisition_proof,CASE,MUTATION,SAMPLES,TASK,VERDICT)
define acquisition_proof
	@rm -rf $(PROOF)/$(1) && mkdir -p $(PROOF)/$(1)
	@cp $(PROOF_SOURCES) $(PROOF)/$(1)/
	@sed 's/^\( *localparam int SAMPLES = \)[0-9]*;/\1$(3);/' rtl/vbf_pkg.sv > $(PROOF)/$(1)/vbf_pkg.sv
	@grep -q '^ *localparam int SAMPLES = $(3);' $(PROOF)/$(1)/vbf_pkg.sv || { echo "$(1): SAMPLES not set to $(3)"; exit 1; }
	@sed -e 's/^module vbf_acquisition$$/module vbf_acquisition_mutant/' -e "$($(2))" \
	  rtl/slice/vbf_acquisition.sv > $(PROOF)/$(1)/vbf_acquisition_mutant.sv
	@[ $$(diff rtl/slice/vbf_acquisition.sv $(PROOF)/$(1)/vbf_acquisition_mutant.sv | grep -c '^>') -eq 2 ] \
	  || { echo "$(1): $(2) did not apply to rtl/slice/vbf_acquisition.sv"; exit 1; }
	@cd $(PROOF)/$(1) && timeout $(PROOF_TIMEOUT) sby -f acquisition_rest.sby $(4) > $(4).log 2>&1 || true
	@grep -q 'DONE ($(5), rc=' $(PROOF)/$(1)/$(4).log \
	  || { tail -n 5 $(PROOF)/$(1)/$(4).log; echo "$(1): the $(4) task did not end in $(5)"; exit 1; }
	@echo "$(1): $$(grep -m 1 -E 'summary: (successful proof|cover|counterexample)' $(PROOF)/$(1)/$(4).log \
	  | sed 's/.*summary: //'), $(5)"
	@line=$$(grep -m 1 -o 'failed assertion .* at acquisition_rest_proof.sv:[0-9]*' $(PROOF)/$(1)/$(4).log | sed 's/.*://' || true); \
	  [ -z "$$line" ] || echo "$(1): fails at $$(sed -n "$${line}p" tests/acquisition_rest_proof.sv | sed 's/^ *//')"
endef

.PHONY: prove-acquisition prove-acquisition-bad
prove-acquisition:
	$(call acquisition_proof,count5,COUNT5_MUTATION,$(PROOF_SAMPLES),prove,PASS)
	$(call acquisition_proof,reach,COUNT5_MUTATION,$(PROOF_SHORT_SAMPLES),reach,PASS)

# The proof must fail without the rule, and on a mutant that differs under it
# (count bit 1 held at 0, which moves every write).
prove-acquisition-bad:
	$(call acquisition_proof,without_rule,COUNT5_MUTATION,$(PROOF_SHORT_SAMPLES),open_rule,FAIL)
	$(call acquisition_proof,count1,COUNT1_MUTATION,$(PROOF_SAMPLES),differ,FAIL)
