# Rumur runs of the transport and pipeline models, outside CI: make -C model

BUILD ?= ../build/model
THREADS ?= 3
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

# per run: model, optional sed edit of one constant, expected verifier line
RUNS = messages pipeline pipeline_credits \
       messages_rearm_keeps_gen messages_long_lifetime pipeline_no_w_tag pipeline_no_write_search pipeline_no_entry_lock \
       pipeline_no_replace_lock pipeline_search_draining

# three QPs in one bank, run on its own: make -C model pipeline_one_bank
LONG_RUNS = pipeline_one_bank

messages.model = tpe_messages.m
messages.expect = No error found

messages_rearm_keeps_gen.model = tpe_messages.m
messages_rearm_keeps_gen.edit = s/^  REARM_NEW_GEN : true;/  REARM_NEW_GEN : false;/
messages_rearm_keeps_gen.expect = stale timeout passed the generation check

messages_long_lifetime.model = tpe_messages.m
messages_long_lifetime.edit = s/^  MAX_AGE : 4;/  MAX_AGE : 6;/
messages_long_lifetime.expect = packet ahead by the window or more

pipeline.model = tpe_pipeline.m
pipeline.expect = No error found

pipeline_one_bank.model = tpe_pipeline.m
pipeline_one_bank.edit = s/^  ONE_BANK : false;/  ONE_BANK : true;/
pipeline_one_bank.expect = No error found

pipeline_credits.model = tpe_pipeline.m
pipeline_credits.edit = s/^  TIMER_SLOTS : 8;/  TIMER_SLOTS : 2;/
pipeline_credits.expect = No error found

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

# the message model ends in a failed QP, which has no successor but a no-op
messages.deadlock = stuck
messages_rearm_keeps_gen.deadlock = stuck
messages_long_lifetime.deadlock = stuck

.PHONY: model $(RUNS) $(LONG_RUNS)
model: $(RUNS)

# A variant must fail with its expected message, and a run passes only on
# the verifier's own "No error found".
$(RUNS) $(LONG_RUNS):
	@mkdir -p $(BUILD)
	cp $($@.model) $(BUILD)/$@.m
	@if [ -n '$($@.edit)' ]; then \
	  sed -i '$($@.edit)' $(BUILD)/$@.m && ! cmp -s $($@.model) $(BUILD)/$@.m \
	  || { echo "$@: variant edit did not apply"; exit 1; }; fi
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(or $($@.deadlock),stuttering) \
	  --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; end=$$(date +%s); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$@.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  echo "$@: exit $$status, $$((end - start)) s, $$states"; \
	  grep -q '$($@.expect)' $(BUILD)/$@.log || { echo "$@: expected '$($@.expect)', see $(BUILD)/$@.log"; exit 1; }
