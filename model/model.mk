# Protocol model check

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_RUN = $(MODEL_DIR)/run_model.sh $(MODEL_BUILD)

PIPELINE_TWO_SETS = RAYS=3 SETS=2 LINES=6 BLOCKS=3 ERROR_RESPONSES=0
PIPELINE_INVALIDATE = RAYS=3 WORDS=2 ENTRIES=2 INVALIDATION=1 TURN_ARRIVAL=1
PIPELINE_THREE_SLOTS = RAYS=3 NODE_SLOTS=3
MESSAGES_HANDSHAKE = HANDSHAKE=1 INVALIDATION=0
PIPELINE_COLLIDE_FREE_HOLD = ERROR_RESPONSES=0 FREE_HOLD=1

.PHONY: model

# Each run stops after five minutes. Every broken rule (MUTANT) must fail
# with the error named in its pattern.
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@failed=0; \
	$(MODEL_RUN) pipeline_collide $(MODEL_DIR)/pipeline.m pass || failed=1; \
	$(MODEL_RUN) pipeline_two_sets $(MODEL_DIR)/pipeline.m pass $(PIPELINE_TWO_SETS) || failed=1; \
	$(MODEL_RUN) pipeline_invalidate $(MODEL_DIR)/pipeline.m pass $(PIPELINE_INVALIDATE) || failed=1; \
	$(MODEL_RUN) pipeline_three_slots $(MODEL_DIR)/pipeline.m pass $(PIPELINE_THREE_SLOTS) || failed=1; \
	$(MODEL_RUN) pipeline_collide_free_hold $(MODEL_DIR)/pipeline.m pass $(PIPELINE_COLLIDE_FREE_HOLD) || failed=1; \
	$(MODEL_RUN) pipeline_two_sets_free_hold $(MODEL_DIR)/pipeline.m pass $(PIPELINE_TWO_SETS) FREE_HOLD=1 || failed=1; \
	$(MODEL_RUN) pipeline_invalidate_free_hold $(MODEL_DIR)/pipeline.m pass $(PIPELINE_INVALIDATE) FREE_HOLD=1 || failed=1; \
	$(MODEL_RUN) messages $(MODEL_DIR)/messages.m pass || failed=1; \
	$(MODEL_RUN) messages_handshake $(MODEL_DIR)/messages.m pass $(MESSAGES_HANDSHAKE) || failed=1; \
	$(MODEL_RUN) pipeline_fill_without_victim $(MODEL_DIR)/pipeline.m 'deadlock' MUTANT=1 || failed=1; \
	$(MODEL_RUN) pipeline_fill_without_victim_free_hold $(MODEL_DIR)/pipeline.m 'deadlock' $(PIPELINE_COLLIDE_FREE_HOLD) MUTANT=1 || failed=1; \
	$(MODEL_RUN) pipeline_second_park_word $(MODEL_DIR)/pipeline.m 'holds another park word|answered twice' MUTANT=2 || failed=1; \
	$(MODEL_RUN) pipeline_credit_without_spare $(MODEL_DIR)/pipeline.m 'park credit|park overflow' MUTANT=3 || failed=1; \
	$(MODEL_RUN) pipeline_cam_without_allocation $(MODEL_DIR)/pipeline.m 'line in two (entries|ways)' MUTANT=4 || failed=1; \
	$(MODEL_RUN) pipeline_filled_at_fill_edge_0 $(MODEL_DIR)/pipeline.m 'joins a filled entry|freed twice|waiter on a free entry' MUTANT=5 || failed=1; \
	$(MODEL_RUN) pipeline_head_without_cam $(MODEL_DIR)/pipeline.m 'line in two (entries|ways)' MUTANT=6 || failed=1; \
	$(MODEL_RUN) pipeline_invalidate_early $(MODEL_DIR)/pipeline.m 'stale data' $(PIPELINE_INVALIDATE) MUTANT=7 || failed=1; \
	$(MODEL_RUN) pipeline_unknown_id_taken $(MODEL_DIR)/pipeline.m 'fill buffer out of step|line in two' MUTANT=8 || failed=1; \
	$(MODEL_RUN) pipeline_ready_in_frame $(MODEL_DIR)/pipeline.m 'park credit|park overflow' MUTANT=9 || failed=1; \
	$(MODEL_RUN) pipeline_no_hold $(MODEL_DIR)/pipeline.m 'replays without bound' MUTANT=10 || failed=1; \
	$(MODEL_RUN) pipeline_no_fill_condition $(MODEL_DIR)/pipeline.m 'held way lost its line' MUTANT=11 || failed=1; \
	$(MODEL_RUN) pipeline_turn_at_each_edge $(MODEL_DIR)/pipeline.m 'held way lost its line' MUTANT=12 TURN_ARRIVAL=2 || failed=1; \
	$(MODEL_RUN) pipeline_three_replays $(MODEL_DIR)/pipeline.m 'replays without bound' $(PIPELINE_TWO_SETS) REPLAY_BOUND=3 || failed=1; \
	$(MODEL_RUN) messages_link_not_reset $(MODEL_DIR)/messages.m 'read on the link|another line' MUTANT=1 || failed=1; \
	$(MODEL_RUN) messages_unknown_id_taken $(MODEL_DIR)/messages.m 'fill buffer out of step|has not returned' MUTANT=2 || failed=1; \
	$(MODEL_RUN) messages_no_waiting_list $(MODEL_DIR)/messages.m 'deadlock' MUTANT=3 || failed=1; \
	$(MODEL_RUN) messages_invalidate_early $(MODEL_DIR)/messages.m 'before the invalidation|held way lost its line' MUTANT=4 || failed=1; \
	$(MODEL_RUN) messages_second_park_word $(MODEL_DIR)/messages.m 'holds a park word|answer for a request' MUTANT=5 || failed=1; \
	$(MODEL_RUN) messages_beat_before_handshake $(MODEL_DIR)/messages.m 'read on the link|another line' $(MESSAGES_HANDSHAKE) MUTANT=6 || failed=1; \
	$(MODEL_RUN) messages_no_hold $(MODEL_DIR)/messages.m 'replays without bound' MUTANT=7 || failed=1; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
