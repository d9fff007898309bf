# Murphi models of the link protocol and the transmit pipeline

MODEL_CHECK := model/murphi/check.sh
LINK_MODEL := model/murphi/link.m
PIPELINE_MODEL := model/murphi/pipeline.m

export MODEL_BUILD ?= build/murphi
export MODEL_THREADS ?= 4
export MODEL_TIMEOUT ?= 300

.PHONY: model model-faults

# checked configurations, each expected to report no error
model:
	@$(MODEL_CHECK) link $(LINK_MODEL) pass
	@$(MODEL_CHECK) link_errors $(LINK_MODEL) pass RESETS=0 ERRORS=2
	@$(MODEL_CHECK) link_progress $(LINK_MODEL) pass CHANNEL=1 PROGRESS=true
	@$(MODEL_CHECK) link_errors_progress $(LINK_MODEL) pass CHANNEL=1 RESETS=0 ERRORS=2 PROGRESS=true
	@$(MODEL_CHECK) pipeline $(PIPELINE_MODEL) pass
	@$(MODEL_CHECK) pipeline_stream $(PIPELINE_MODEL) pass NAKS=0 WORDS=0

# Each line below sets one rule back to a faulty form, in a configuration
# where the model must find it.
MODEL_FAULTS := \
  link_no_echo_wait:$(LINK_MODEL):ECHO_WAIT=false \
  link_header_from_accepted:$(LINK_MODEL):HEADER_FROM_DROPPED=false,CHANNEL=1,RESETS=0,ERRORS=2,PROGRESS=true \
  link_rollback_first:$(LINK_MODEL):COMMIT_BEFORE_ROLLBACK=false \
  link_replay_keeps_install:$(LINK_MODEL):CLEAR_REPLAYED_INSTALL=false \
  link_partial_install_kept:$(LINK_MODEL):VOID_PARTIAL_INSTALL=false \
  link_no_store_reserve:$(LINK_MODEL):RESERVE_STORE=false,CHANNEL=1,RESETS=0,ERRORS=2,PROGRESS=true \
  link_no_holdoff:$(LINK_MODEL):INIT_HOLDOFF=false,STRICT_HEADERS=false \
  link_open_epoch_zero:$(LINK_MODEL):RESTART_OPEN_EPOCH=0 \
  pipeline_permission_at_compress:$(PIPELINE_MODEL):RESERVE_AT_ISSUE=false,NAKS=0,WORDS=0 \
  pipeline_pending_hit_used:$(PIPELINE_MODEL):PENDING_HIT_IS_MISS=false \
  pipeline_no_read_through:$(PIPELINE_MODEL):READ_THROUGH=false,NAKS=0,WORDS=0 \
  pipeline_commit_rolled_back:$(PIPELINE_MODEL):COMMIT_SKIPS_ROLLED_BACK=false \
  pipeline_shadow_at_acceptance:$(PIPELINE_MODEL):SHADOW_AT_DECOMPRESSION=false,NAKS=0,WORDS=0

# faulty configurations, each expected to report an error
model-faults:
	@failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  IFS=: read -r name file settings <<< "$$fault"; \
	  $(MODEL_CHECK) $$name $$file fail $${settings//,/ } || failed=$$((failed + 1)); \
	done; \
	echo "model faults: $$failed not found"; \
	[ $$failed -eq 0 ]
