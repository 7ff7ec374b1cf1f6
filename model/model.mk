# Protocol models of the record-update ordering (make model)

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_RUN = $(MODEL_DIR)/run.sh $(MODEL_BUILD)

MESSAGES = $(MODEL_DIR)/sfu_messages.m
RMW = $(MODEL_DIR)/sfu_rmw.m

# The liveness proof runs on one thread, so the cycle model proves it at a
# shorter read and bitmap latency and checks safety at the specified ones.
RMW_PROGRESS = READ_LATENCY=2 BITMAP_LATENCY=1

MODEL_CHECKS = \
	model-messages \
	model-messages-wide \
	model-rmw \
	model-rmw-progress \
	model-messages-mutants \
	model-rmw-mutants

.PHONY: model $(MODEL_CHECKS)

model: $(MODEL_CHECKS)

# correct rules

model-messages:
	$(MODEL_RUN) messages $(MESSAGES) full pass

model-messages-wide:
	$(MODEL_RUN) messages_wide $(MESSAGES) safety pass INDEX_COUNT=2 PORT=0 QUEUE_DEPTH=2

model-rmw:
	$(MODEL_RUN) rmw $(RMW) safety pass

model-rmw-progress:
	$(MODEL_RUN) rmw_progress $(RMW) full pass $(RMW_PROGRESS)

# each broken rule must be found; a failing liveness proof takes far longer
# than a passing one, so only the message model checks the waiting append

model-messages-mutants:
	$(MODEL_RUN) messages_late_free $(MESSAGES) safety \
		"pixel fuses into an index freed after its window was rendered" MUTANT=2
	$(MODEL_RUN) messages_empty_queue_drop $(MESSAGES) safety \
		"map full while an index is free" MUTANT=3
	$(MODEL_RUN) messages_append_waits $(MESSAGES) full \
		"engine can return to idle" MUTANT=4
	$(MODEL_RUN) messages_free_any_invalid $(MESSAGES) safety \
		"no index held by two in-flight entries that may write it" MUTANT=5
	$(MODEL_RUN) messages_pick_drops_entry $(MESSAGES) safety \
		"over a record changed since its read" MUTANT=6
	$(MODEL_RUN) messages_clear_before_write $(MESSAGES) safety \
		"a record in use has its bitmap bit set" MUTANT=7

model-rmw-mutants:
	$(MODEL_RUN) rmw_no_mutual_compare $(RMW) safety \
		"no index held by two in-flight entries that may write it" MUTANT=1
	$(MODEL_RUN) rmw_late_free $(RMW) safety \
		"pixel fuses into an index freed after its window was rendered" MUTANT=2
	$(MODEL_RUN) rmw_empty_queue_drop $(RMW) safety \
		"map full while an index is free" MUTANT=3
	$(MODEL_RUN) rmw_free_any_invalid $(RMW) safety \
		"no index held by two in-flight entries that may write it" MUTANT=5
	$(MODEL_RUN) rmw_pick_drops_entry $(RMW) safety \
		"over a record changed since its read" MUTANT=6
	$(MODEL_RUN) rmw_clear_before_write $(RMW) safety \
		"a record in use has its bitmap bit set" MUTANT=7
