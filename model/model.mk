MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuck

model_passes := protocol protocol_warps protocol_pad_timeout protocol_early_pad pipeline
model_failures := protocol_no_idle protocol_no_pad pipeline_stale_window

.PHONY: model model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(model_passes:%=$(MODEL_BUILD)/%.pass) $(model_failures:%=$(MODEL_BUILD)/%.fail)

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

# model variants
$(MODEL_BUILD)/protocol.m: model/protocol.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/protocol_warps.m: model/protocol.m | $(MODEL_BUILD)
	sed -e 's/^  WARPS: false;/  WARPS: true;/' -e 's/^  QUERIES: 4;/  QUERIES: 3;/' $< > $@

$(MODEL_BUILD)/protocol_pad_timeout.m: model/protocol.m | $(MODEL_BUILD)
	sed -e 's/^  EARLY_PAD: true;/  EARLY_PAD: false;/' $< > $@

$(MODEL_BUILD)/protocol_early_pad.m: model/protocol.m | $(MODEL_BUILD)
	sed -e 's/^  PAD_TIMEOUT_FIRES: true;/  PAD_TIMEOUT_FIRES: false;/' $< > $@

$(MODEL_BUILD)/protocol_no_idle.m: model/protocol.m | $(MODEL_BUILD)
	sed -e 's/^  BATCH_IDLE_FIRES: true;/  BATCH_IDLE_FIRES: false;/' $< > $@

$(MODEL_BUILD)/protocol_no_pad.m: model/protocol.m | $(MODEL_BUILD)
	sed -e 's/^  PAD_TIMEOUT_FIRES: true;/  PAD_TIMEOUT_FIRES: false;/' -e 's/^  EARLY_PAD: true;/  EARLY_PAD: false;/' $< > $@

$(MODEL_BUILD)/pipeline.m: model/pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline_stale_window.m: model/pipeline.m | $(MODEL_BUILD)
	sed -e 's/^  WINDOW_FOLLOWS_HEAD: true;/  WINDOW_FOLLOWS_HEAD: false;/' $< > $@

# translate and compile
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# a pass needs a finished run without error or deadlock
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep 'states, .* rules fired' $(MODEL_BUILD)/$*.log
	touch $@

# these variants remove a timer or a bypass and must find the stated error
$(MODEL_BUILD)/protocol_no_idle.fail: expected := deadlock
$(MODEL_BUILD)/protocol_no_pad.fail: expected := deadlock
$(MODEL_BUILD)/pipeline_stale_window.fail: expected := head passes an address that holds a live ray\|the top never counts more free slots

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	! timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q 'error trace for' $(MODEL_BUILD)/$*.log
	grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | grep -q '$(expected)'
	touch $@
