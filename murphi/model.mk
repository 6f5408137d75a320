# ============================================================================
# model.mk : Murphi protocol models (make model)
# ============================================================================

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 8
MODEL_DIR     := build/murphi

# Runs and the model constants each one overrides
MODEL_RUNS := message/errors message/restart message/restart-errors message/channels \
              pipeline/slots pipeline/channels

MODEL_SET_message_errors         := FEED_LENGTH=3 JUMP_LIMIT=0 ERROR_LIMIT=1 RESET_LIMIT=1 QUEUE_DEPTH=3
MODEL_SET_message_restart        := FEED_LENGTH=3 JUMP_LIMIT=1 ERROR_LIMIT=0 RESET_LIMIT=0
MODEL_SET_message_restart-errors := FEED_LENGTH=3 JUMP_LIMIT=1 ERROR_LIMIT=1 RESET_LIMIT=0 PARTIAL=false
MODEL_SET_message_channels       := CHANNELS=2 FEED_LENGTH=1 JUMP_LIMIT=0 ERROR_LIMIT=1 RESET_LIMIT=0 QUEUE_DEPTH=3
MODEL_SET_pipeline_slots         := CHANNELS=1 SLOTS=2
MODEL_SET_pipeline_channels      := CHANNELS=2 SLOTS=1

# Largest message run: about five minutes on 8 threads, so it stays out of make model
MODEL_SET_message_full := FEED_LENGTH=3 JUMP_LIMIT=1 ERROR_LIMIT=1 RESET_LIMIT=0 QUEUE_DEPTH=2 PARTIAL=true

# Counterexamples: the rule as first settled, and the expected failure
MODEL_TRACES := message/settled-error-report message/settled-report-after-restart \
                message/settled-absolute message/settled-additive-null \
                message/restart-in-window pipeline/no-write-back pipeline/no-result-bypass \
                pipeline/no-landing-bypass

MODEL_SET_message_settled-error-report         := FEED_LENGTH=3 JUMP_LIMIT=0 FIX_ERROR_REPORT=false
MODEL_SET_message_settled-report-after-restart := FEED_LENGTH=3 JUMP_LIMIT=1 QUEUE_DEPTH=2 FIX_ERROR_REPORT=false \
                                                  QUIET_ERRORS=true
MODEL_SET_message_settled-absolute             := FEED_LENGTH=3 JUMP_LIMIT=0 FIX_ABSOLUTE=false
MODEL_SET_message_settled-additive-null        := FEED_LENGTH=3 JUMP_LIMIT=0 FIX_ADDITIVE_NULL=false
MODEL_SET_message_restart-in-window            := FEED_LENGTH=3 JUMP_LIMIT=1 ERROR_LIMIT=0 RESTART_IN_WINDOW=true
MODEL_SET_pipeline_no-write-back               := CHANNELS=1 SLOTS=2 WRITE_UNCHANGED=false
MODEL_SET_pipeline_no-result-bypass            := CHANNELS=1 SLOTS=2 BYPASS_RESULT=false
MODEL_SET_pipeline_no-landing-bypass           := CHANNELS=1 SLOTS=2 BYPASS_LANDING=false

MODEL_EXPECT_message  := data:
MODEL_EXPECT_pipeline := forwarding:

model_key = $(subst /,_,$(patsubst $(MODEL_DIR)/%,%,$(basename $(1))))

.PHONY: model model-full model-traces
.PRECIOUS: $(MODEL_DIR)/message/%.m $(MODEL_DIR)/pipeline/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# Verifiers compile side by side, but runs go one at a time, since each takes MODEL_THREADS cores
model:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_THREADS) \
	  $(addprefix $(MODEL_DIR)/,$(addsuffix .verifier,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MODEL_DIR)/$$run.log || exit 1; \
	done

model-full:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MODEL_DIR)/message/full.log

model-traces:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(MODEL_THREADS) \
	  $(addprefix $(MODEL_DIR)/,$(addsuffix .verifier,$(MODEL_TRACES)))
	@for run in $(MODEL_TRACES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(MODEL_DIR)/$$run.trace || exit 1; \
	done

# Model source with the run's constants
define model_configure
	@mkdir -p $(@D)
	@cp $< $@.tmp
	@for setting in $(MODEL_SET_$(call model_key,$@)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i -E "s/^( *$$name *: *)[^;]*;/\1$$value;/" $@.tmp; \
	  grep -qE "^ *$$name *: *$$value;" $@.tmp || { echo "$@: no constant $$name" >&2; exit 1; }; \
	done
	@mv $@.tmp $@
endef

$(MODEL_DIR)/message/%.m: murphi/message.m murphi/model.mk
	$(model_configure)

$(MODEL_DIR)/pipeline/%.m: murphi/pipeline.m murphi/model.mk
	$(model_configure)

# Verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off \
	  --set-capacity 1073741824 --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Check: the run must end without an error and with every cover hit
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model $*"
	@if ./$< > $@.tmp 2>&1; then \
	  mv $@.tmp $@; \
	  grep -E '^[[:space:]]+[0-9]+ states' $@; \
	else \
	  mv $@.tmp $@.failed; \
	  grep -E 'failed|not hit|error|read of undefined' $@.failed | head -n 5; \
	  echo "model $* failed, trace in $@.failed" >&2; \
	  exit 1; \
	fi

# Counterexample: the run must fail on the expected check
$(MODEL_DIR)/%.trace: $(MODEL_DIR)/%.verifier
	@echo "trace $*"
	@if ./$< > $@.tmp 2>&1; then \
	  echo "model $* found no counterexample" >&2; \
	  exit 1; \
	fi
	@grep -E 'failed' $@.tmp | grep -qF "$(MODEL_EXPECT_$(firstword $(subst /, ,$*)))" || \
	  { echo "model $* failed on another check, see $@.tmp" >&2; exit 1; }
	@mv $@.tmp $@
	@grep -E 'failed' $@ | head -n 1
