# Rumur runs of the transport and pipeline models, outside CI: make -C model

BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# per run: model, optional sed edit of constants (one s/^.../ per line
# changed), expected verifier line
RUNS = messages pipeline pipeline_one_bank pipeline_one_bank_progress \
       pipeline_credits pipeline_one_bank_credits \
       messages_exhaust_armed \
       messages_rearm_keeps_gen messages_long_lifetime messages_exhaust_armed_timeout_dropped \
       pipeline_no_w_tag pipeline_no_write_search pipeline_no_entry_lock \
       pipeline_no_replace_lock pipeline_search_draining \
       pipeline_one_bank_no_w_tag pipeline_one_bank_no_write_search pipeline_one_bank_no_entry_lock \
       pipeline_one_bank_no_replace_lock pipeline_one_bank_search_draining

ONE_BANK = s/^  ONE_BANK : false;/  ONE_BANK : true;/

messages.model = tpe_messages.m
messages.expect = No error found

messages_rearm_keeps_gen.model = tpe_messages.m
messages_rearm_keeps_gen.edit = s/^  REARM_NEW_GEN : true;/  REARM_NEW_GEN : false;/
messages_rearm_keeps_gen.expect = stale timeout passed the generation check

messages_long_lifetime.model = tpe_messages.m
messages_long_lifetime.edit = s/^  MAX_AGE : 4;/  MAX_AGE : 6;/
messages_long_lifetime.expect = packet ahead by the window or more

# a QP that leaves RTS with its timer armed, as on a double-bit error
EXHAUST_ARMED = s/^  EXHAUST_DISARMS : true;/  EXHAUST_DISARMS : false;/

messages_exhaust_armed.model = tpe_messages.m
messages_exhaust_armed.edit = $(EXHAUST_ARMED)
messages_exhaust_armed.expect = No error found

messages_exhaust_armed_timeout_dropped.model = tpe_messages.m
messages_exhaust_armed_timeout_dropped.edit = $(EXHAUST_ARMED);s/^  OUT_OF_RTS_DISARMS : true;/  OUT_OF_RTS_DISARMS : false;/
messages_exhaust_armed_timeout_dropped.expect = liveness property "the timer of a failed QP ends disarmed" violated

pipeline.model = tpe_pipeline.m
pipeline.expect = No error found

pipeline_one_bank.model = tpe_pipeline.m
pipeline_one_bank.edit = $(ONE_BANK)
pipeline_one_bank.expect = No error found

pipeline_one_bank_progress.model = tpe_pipeline.m
pipeline_one_bank_progress.edit = $(ONE_BANK);s/^  CHECK_PROGRESS : SEQUENCER_STALLS;/  CHECK_PROGRESS : true;/
pipeline_one_bank_progress.expect = No error found

pipeline_credits.model = tpe_pipeline.m
pipeline_credits.edit = s/^  TIMER_SLOTS : 8;/  TIMER_SLOTS : 2;/
pipeline_credits.expect = No error found

pipeline_one_bank_credits.model = tpe_pipeline.m
pipeline_one_bank_credits.edit = $(ONE_BANK);$(pipeline_credits.edit)
pipeline_one_bank_credits.expect = No error found

pipeline_no_w_tag.model = tpe_pipeline.m
pipeline_no_w_tag.edit = s/^  W_TAG : true;/  W_TAG : false;/
pipeline_no_w_tag.expect = event missed an update of an earlier event on its QP

pipeline_no_write_search.model = tpe_pipeline.m
pipeline_no_write_search.edit = s/^  WRITE_SEARCH : true;/  WRITE_SEARCH : false;/
pipeline_no_write_search.expect = event missed an update of an earlier event on its QP

pipeline_no_entry_lock.model = tpe_pipeline.m
pipeline_no_entry_lock.edit = s/^  ENTRY_LOCK : true;/  ENTRY_LOCK : false;/
pipeline_no_entry_lock.expect = matched write-buffer entry left before the read passed D

pipeline_no_replace_lock.model = tpe_pipeline.m
pipeline_no_replace_lock.edit = s/^  REPLACE_LOCK : true;/  REPLACE_LOCK : false;/
pipeline_no_replace_lock.expect = event missed an update of an earlier event on its QP

pipeline_search_draining.model = tpe_pipeline.m
pipeline_search_draining.edit = s/^  SKIP_DRAINING : true;/  SKIP_DRAINING : false;/
pipeline_search_draining.expect = matched write-buffer entry left before the read passed D

# the same variants with all three QPs in bank 0
ONE_BANK_VARIANTS = no_w_tag no_write_search no_entry_lock no_replace_lock search_draining
$(foreach v,$(ONE_BANK_VARIANTS),$(eval pipeline_one_bank_$(v).model = tpe_pipeline.m))
$(foreach v,$(ONE_BANK_VARIANTS),$(eval pipeline_one_bank_$(v).edit = $(ONE_BANK);$(pipeline_$(v).edit)))
$(foreach v,$(ONE_BANK_VARIANTS),$(eval pipeline_one_bank_$(v).expect = $(pipeline_$(v).expect)))

# the message model ends in a failed QP, which has no successor but a no-op
messages.deadlock = stuck
messages_rearm_keeps_gen.deadlock = stuck
messages_long_lifetime.deadlock = stuck
messages_exhaust_armed.deadlock = stuck
messages_exhaust_armed_timeout_dropped.deadlock = stuck

.PHONY: model $(RUNS)
model: $(RUNS)

# A variant must fail with its expected message, and a run passes only on
# the verifier's own "No error found".
$(RUNS):
	@mkdir -p $(BUILD)
	cp $($@.model) $(BUILD)/$@.m
	@if [ -n '$($@.edit)' ]; then \
	  sed -i '$($@.edit)' $(BUILD)/$@.m; \
	  edits=$$(printf '%s\n' '$($@.edit)' | grep -o 's/^' | wc -l); \
	  changed=$$(diff $($@.model) $(BUILD)/$@.m | grep -c '^>'); \
	  [ "$$changed" -eq "$$edits" ] || { echo "$@: $$changed of $$edits variant edits applied"; exit 1; }; fi
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(or $($@.deadlock),stuttering) \
	  --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; end=$$(date +%s); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  echo "$@: exit $$status, $$((end - start)) s, $$states"; \
	  grep -q '$($@.expect)' $(BUILD)/$@.log || { echo "$@: expected '$($@.expect)', see $(BUILD)/$@.log"; exit 1; }
