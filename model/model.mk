# ===========================================================================
# model.mk : protocol and pipeline models, checked with Rumur
# ===========================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300
RUMUR_FLAGS   := --deadlock-detection stuck --threads $(MODEL_THREADS)
MODEL_CFLAGS  := -O2 -mcx16

# models that must pass
MODEL_PASS    := credit_protocol seq_pipeline

# variants with the rule that the specification replaced, and their expected failure
MODEL_FAIL    := credit_protocol_fifo seq_pipeline_report_only
credit_protocol_fifo.expect      := deadlock
seq_pipeline_report_only.expect  := two reports on one bank channel

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin
model: $(MODEL_PASS:%=$(MODEL_DIR)/%.pass) $(MODEL_FAIL:%=$(MODEL_DIR)/%.fail)

$(MODEL_DIR)/credit_protocol.m: model/credit_protocol.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/seq_pipeline.m: model/seq_pipeline.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_DIR)/credit_protocol_fifo.m: model/credit_protocol.m
	@mkdir -p $(@D)
	sed 's/^  PLAN_FIFO     : 0;/  PLAN_FIFO     : 1;/' $< > $@
	grep -q '^  PLAN_FIFO     : 1;' $@

$(MODEL_DIR)/seq_pipeline_report_only.m: model/seq_pipeline.m
	@mkdir -p $(@D)
	sed 's/^  REPORT_ONLY   : 0;/  REPORT_ONLY   : 1;/' $< > $@
	grep -q '^  REPORT_ONLY   : 1;' $@

# verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# a model passes only on the verifier's own "No error found"
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || true
	@grep -q 'No error found' $(MODEL_DIR)/$*.log || { echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tee $@

# a variant passes only when it shows its counterexample
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || true
	@grep -q '$($*.expect)' $(MODEL_DIR)/$*.log || { echo "model $*: expected counterexample not found, see $(MODEL_DIR)/$*.log"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | tee $@
