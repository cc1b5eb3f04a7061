model_dir := build/model_check
rumur_flags := --deadlock-detection stuck --pack-state off --set-capacity 1073741824
model_cc := cc -O2 -mcx16
model_time_limit := 300

pipeline_fixes := skip_hit_ways skip_taken_ways compare_edge3 replaced_hit_is_miss \
                  bypass_needs_credit reread_while_stalled decoders_stall_together
message_fixes := l1_resets_with_core registers_wait_for_core_idle \
                 request_drops_at_acknowledge clear_slots_at_drain_end \
                 allocate_in_request_order

model_passes := $(model_dir)/pipeline.pass $(model_dir)/messages.pass
model_failures := $(patsubst %,$(model_dir)/pipeline_without_%.fail,$(pipeline_fixes)) \
                  $(patsubst %,$(model_dir)/messages_without_%.fail,$(message_fixes)) \
                  $(model_dir)/messages_with_unrequested_returns.fail \
                  $(model_dir)/pipeline_with_short_drain_bound.fail

.PHONY: model
model: $(model_passes) $(model_failures)
	@echo "model: $(words $(model_passes)) models pass, $(words $(model_failures)) variants fail as expected"

$(model_dir):
	mkdir -p $@

# full models

$(model_dir)/pipeline.m: protocol/pipeline.m | $(model_dir)
	cp $< $@

$(model_dir)/messages.m: protocol/messages.m | $(model_dir)
	cp $< $@

# variants, each with one fix switched off

$(model_dir)/pipeline_without_%.m: protocol/pipeline.m | $(model_dir)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

$(model_dir)/messages_without_%.m: protocol/messages.m | $(model_dir)
	sed 's/^  $*: true;/  $*: false;/' $< > $@
	grep -q '^  $*: false;' $@

# Out-of-order allocation can only deadlock with three passes in two ways.
$(model_dir)/messages_without_allocate_in_request_order.m: protocol/messages.m | $(model_dir)
	sed 's/^  allocate_in_request_order: true;/  allocate_in_request_order: false;/; s/^  passes_in_flight: 2;/  passes_in_flight: 3;/' $< > $@
	grep -q '^  passes_in_flight: 3;' $@

# The drain bound itself must be seen to fail.
$(model_dir)/pipeline_with_short_drain_bound.m: protocol/pipeline.m | $(model_dir)
	sed 's/^  drain_bound: [0-9]*;/  drain_bound: 20;/' $< > $@
	grep -q '^  drain_bound: 20;' $@

$(model_dir)/messages_with_unrequested_returns.m: protocol/messages.m | $(model_dir)
	sed 's/^  l1_offers_unrequested_ids: false;/  l1_offers_unrequested_ids: true;/' $< > $@
	grep -q '^  l1_offers_unrequested_ids: true;' $@

# checkers

$(model_dir)/%.c: $(model_dir)/%.m
	rumur $(rumur_flags) --output $@ $<

$(model_dir)/%.checker: $(model_dir)/%.c
	$(model_cc) -o $@ $< -lpthread

# A full model must finish with no error. A variant must stop on an error of
# the model, so a time-out, a crash or a clean finish fails the check.

$(model_dir)/%.pass: $(model_dir)/%.checker
	timeout $(model_time_limit) $< > $(model_dir)/$*.log 2>&1 || { tail -30 $(model_dir)/$*.log; exit 1; }
	grep -q 'No error found' $(model_dir)/$*.log
	grep -E '^	[0-9]+ states' $(model_dir)/$*.log
	touch $@

$(model_dir)/%.fail: $(model_dir)/%.checker
	timeout $(model_time_limit) $< > $(model_dir)/$*.log 2>&1; test $$? -eq 1 || { tail -30 $(model_dir)/$*.log; exit 1; }
	grep -q 'error(s) found' $(model_dir)/$*.log
	grep -E -m1 'failed|deadlock' $(model_dir)/$*.log
	touch $@

.PRECIOUS: $(model_dir)/%.c $(model_dir)/%.checker $(model_dir)/pipeline_without_%.m $(model_dir)/messages_without_%.m
