# ===========================================================================
# slide_tag.mk : slide report tags reach no tracker output
# ===========================================================================

SLIDE_TAG_BUILD := $(BUILD)/proof/slide_tag
SLIDE_TAG_RTL   := rtl/spine/credit_track.sv tb/proof/slide_tag_wrap.sv
SLIDE_TAG_WALL  ?= 300

# ---------------------------------------------------------------------------
# Masked wrapper: reference and netlist
# ---------------------------------------------------------------------------
# The checker refuses a candidate of word-level cells (exit 3, "parameters on
# an instance"), so each masked wrapper is synthesized and its netlist is
# compared with both wrappers' references.
# $(1) variant, $(2) MASK_BANKS
define slide_tag_variant
	@rm -rf $(SLIDE_TAG_BUILD)/$(1) && mkdir -p $(SLIDE_TAG_BUILD)/$(1)
	@$(GATESYN) ref --top slide_tag_masked -G "MASK_BANKS=$(2)" -o $(SLIDE_TAG_BUILD)/$(1)/masked_ref.v \
	  --findings $(SLIDE_TAG_BUILD)/$(1)/masked_findings.txt $(SLIDE_TAG_RTL) \
	  > $(SLIDE_TAG_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(SLIDE_TAG_BUILD)/$(1)/ref.log; exit 1; }
	@$(GATESYN) --top slide_tag_masked -G "MASK_BANKS=$(2)" $(addprefix --lib ,$(EQCHECK_LIBS)) --same-polarity \
	  --threads $(EQCHECK_THREADS) -o $(SLIDE_TAG_BUILD)/$(1)/net.v $(SLIDE_TAG_RTL) \
	  > $(SLIDE_TAG_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(SLIDE_TAG_BUILD)/$(1)/synth.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# One check, its exit kept in the folder's exit file
# ---------------------------------------------------------------------------
# $(1) check, $(2) golden reference, $(3) golden top, $(4) netlist
define slide_tag_check
	@rm -rf $(SLIDE_TAG_BUILD)/$(1) && mkdir -p $(SLIDE_TAG_BUILD)/$(1)/in $(SLIDE_TAG_BUILD)/$(1)/out
	@cp $(2) $(SLIDE_TAG_BUILD)/$(1)/in/golden.v && cp $(2).boxes $(SLIDE_TAG_BUILD)/$(1)/in/golden.v.boxes
	@cp $(4) $(SLIDE_TAG_BUILD)/$(1)/in/net.v
	@libraries=$$(printf "'%s', " $(EQCHECK_LIBS) | sed 's/, $$//'); \
	sed -e "s|@GOLDEN_TOP@|$(3)|" -e "s|@LIBERTY_FILES@|$$libraries|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  -e "s|@WALL_SECONDS@|$(SLIDE_TAG_WALL)|" tools/eqcheck/slide_tag.yaml > $(SLIDE_TAG_BUILD)/$(1)/job.yaml
	@cd "$$(readlink -f $(SLIDE_TAG_BUILD)/$(1))" && start=$$(date +%s.%N); \
	$(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > exit; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	verdict=$$(grep -o 'Verdict: .*' run.log | tail -n 1 | cut -c1-120); \
	echo "eqcheck: slide tag $(1) exit $$(cat exit) in $$seconds s, $${verdict:-no verdict}"
endef

# ---------------------------------------------------------------------------
# Proof and its fault run
# ---------------------------------------------------------------------------
# Top mutant 26 changes only the tag of a slide report in bank 0. With bank
# 0's slide tags masked the tracker must equal the plain one, and with bank
# 1's masked it must differ at the staging register of ERR_INFO, so that a
# proof which passes on anything is seen. Each netlist is also checked
# against its own masked wrapper, which carries the claim to the RTL.
.PHONY: slide-tag-proof
slide-tag-proof: $(SLIDE_TAG_RTL) tools/eqcheck/slide_tag.yaml tools/slide_tag.mk
	@mkdir -p $(SLIDE_TAG_BUILD)
	@$(GATESYN) ref --top slide_tag_plain -o $(SLIDE_TAG_BUILD)/plain_ref.v \
	  --findings $(SLIDE_TAG_BUILD)/plain_findings.txt $(SLIDE_TAG_RTL) \
	  > $(SLIDE_TAG_BUILD)/plain_ref.log 2>&1 || { tail -20 $(SLIDE_TAG_BUILD)/plain_ref.log; exit 1; }
	$(call slide_tag_variant,bank0,2'b01)
	$(call slide_tag_variant,bank1,2'b10)
	$(call slide_tag_check,bank0_synth,$(SLIDE_TAG_BUILD)/bank0/masked_ref.v,slide_tag_masked,$(SLIDE_TAG_BUILD)/bank0/net.v)
	$(call slide_tag_check,bank0_plain,$(SLIDE_TAG_BUILD)/plain_ref.v,slide_tag_plain,$(SLIDE_TAG_BUILD)/bank0/net.v)
	$(call slide_tag_check,bank1_synth,$(SLIDE_TAG_BUILD)/bank1/masked_ref.v,slide_tag_masked,$(SLIDE_TAG_BUILD)/bank1/net.v)
	$(call slide_tag_check,bank1_plain,$(SLIDE_TAG_BUILD)/plain_ref.v,slide_tag_plain,$(SLIDE_TAG_BUILD)/bank1/net.v)
	@status=0; folder=$(SLIDE_TAG_BUILD); \
	for check in bank0_synth bank1_synth; do \
	  if [ "$$(cat $$folder/$$check/exit)" = 0 ]; then echo "slide-tag-proof: PASS $$check, the netlist equals its masked wrapper"; \
	  else echo "slide-tag-proof: FAIL $$check (see $$folder/$$check/run.log)"; status=1; fi; \
	done; \
	outputs=$$(grep -o '"top_outputs": *[0-9]*' $$folder/bank0_plain/out/report.json 2>/dev/null | head -n 1 | grep -o '[0-9]*$$'); \
	if [ "$$(cat $$folder/bank0_plain/exit)" = 0 ] && [ -n "$$outputs" ]; then \
	  echo "slide-tag-proof: PASS bank 0's slide tags masked, the tracker is unchanged at its $$outputs output bits"; \
	else echo "slide-tag-proof: FAIL bank 0's slide tags masked (see $$folder/bank0_plain/run.log)"; status=1; fi; \
	point=$$(grep -o 'Found difference for PO: [^ ]*' $$folder/bank1_plain/run.log | head -n 1 | cut -d' ' -f5); \
	if [ "$$(cat $$folder/bank1_plain/exit)" = 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $$folder/bank1_plain/run.log \
	   && [ "$${point%%[*}" = result_info ]; then \
	  echo "slide-tag-proof: PASS bank 1's slide tags masked fails as it must, first at $$point"; \
	else echo "slide-tag-proof: FAIL bank 1's slide tags masked did not fail at the staging register (see $$folder/bank1_plain/run.log)"; status=1; fi; \
	exit $$status
