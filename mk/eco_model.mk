# CANCEL MODELS
# The patched message model and the context pipeline model run from the copy
# that eco-source builds, so they check what the patches in eco/ give.
ECO_SRC            ?= build/eco/src
CANCEL_MODEL_OUT   := build/model_cancel
CANCEL_MODEL_NAMES := coe_messages coe_context_pipe
CANCEL_MODEL_LIMIT := 300
CANCEL_MODEL_RUMUR := rumur --set-capacity 1000000000 --pack-state off

.PHONY: model-cancel model-cancel-bad-variants

model: model-cancel
model-bad-variants: model-cancel-bad-variants

model-cancel: $(CANCEL_MODEL_NAMES:%=$(CANCEL_MODEL_OUT)/%.log)

# eco-source rebuilds the whole copy every time, so a model is copied out only
# when it differs, to avoid a rerun of a verifier whose model has not changed.
$(CANCEL_MODEL_OUT)/%.m: eco-source
	mkdir -p $(CANCEL_MODEL_OUT)
	cmp -s $(ECO_SRC)/model/$*.m $@ || cp $(ECO_SRC)/model/$*.m $@

$(CANCEL_MODEL_OUT)/%.c: $(CANCEL_MODEL_OUT)/%.m
	$(CANCEL_MODEL_RUMUR) --output $@ $<

$(CANCEL_MODEL_OUT)/%.bin: $(CANCEL_MODEL_OUT)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

$(CANCEL_MODEL_OUT)/%.log: $(CANCEL_MODEL_OUT)/%.bin
	timeout $(CANCEL_MODEL_LIMIT) ./$< > $@.tmp; status=$$?; tail -n 8 $@.tmp; \
	  if [ $$status -eq 0 ]; then mv $@.tmp $@; else echo "$* failed ($$status)"; exit 1; fi

# BAD VARIANTS
# Each must fail. The first two are release 1.1's variants, run again on the
# patched message model.
CANCEL_MODEL_BAD := messages_no_drain messages_late_arm messages_no_disarm \
  context_pipe_late_note context_pipe_wake_ignored

$(CANCEL_MODEL_OUT)/messages_no_drain.m: $(CANCEL_MODEL_OUT)/coe_messages.m
	sed 's/^  DRAIN_RULE : true; /  DRAIN_RULE : false;/' $< > $@

$(CANCEL_MODEL_OUT)/messages_late_arm.m: $(CANCEL_MODEL_OUT)/coe_messages.m
	sed 's/^  ARM_BEFORE_PROBE : true; /  ARM_BEFORE_PROBE : false;/' $< > $@

$(CANCEL_MODEL_OUT)/messages_no_disarm.m: $(CANCEL_MODEL_OUT)/coe_messages.m
	sed 's/^  DISARM_ON_CANCEL : true; /  DISARM_ON_CANCEL : false;/' $< > $@

$(CANCEL_MODEL_OUT)/context_pipe_late_note.m: $(CANCEL_MODEL_OUT)/coe_context_pipe.m
	sed 's/^  NOTE_SEES_CANCEL : true; /  NOTE_SEES_CANCEL : false;/' $< > $@

$(CANCEL_MODEL_OUT)/context_pipe_wake_ignored.m: $(CANCEL_MODEL_OUT)/coe_context_pipe.m
	sed 's/^  CANCEL_SEES_WAKE : true; /  CANCEL_SEES_WAKE : false;/' $< > $@

model-cancel-bad-variants: $(CANCEL_MODEL_BAD:%=$(CANCEL_MODEL_OUT)/%.bin)
	for variant in $(CANCEL_MODEL_BAD); do \
	  timeout $(CANCEL_MODEL_LIMIT) ./$(CANCEL_MODEL_OUT)/$$variant.bin > $(CANCEL_MODEL_OUT)/$$variant.log; \
	  if [ $$? -ne 1 ]; then echo "$$variant was not caught"; exit 1; fi; \
	  grep -A 2 'error trace for' $(CANCEL_MODEL_OUT)/$$variant.log; \
	done
