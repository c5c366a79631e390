# ==========================================================================
# model.mk   Protocol models, checked with Rumur
# ==========================================================================

BUILD_ROOT    ?= build
MODEL_BUILD   := $(BUILD_ROOT)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck \
                 --pack-state off --quiet
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

# ==========================================================================
# Cases
# ==========================================================================
# A case is one of the models with its constants as given or with one rule
# taken out. The first two must pass. Every other case must stop on its own
# error, which shows that the check behind it can fail.

MODEL_CASES :=

# name, model, edit of its constants, expected end
define model_case_body
MODEL_CASES += $(MODEL_BUILD)/$(1).result

$(MODEL_BUILD)/$(1).result: model/$(2).m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' model/$(2).m > $(MODEL_BUILD)/$(1).m
	if [ -n '$(3)' ] && cmp -s model/$(2).m $(MODEL_BUILD)/$(1).m; then \
	    echo "$(1): the edit changed nothing"; exit 1; \
	fi
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	    || status=$$$$?; \
	explored=$$$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$(1).log \
	    | sed 's/^[[:space:]]*//' || true); \
	if [ '$(4)' = pass ]; then \
	    [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	        || { echo "$(1): expected to pass, see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	else \
	    [ $$$$status -eq 1 ] && grep -qF '$(4)' $(MODEL_BUILD)/$(1).log \
	        || { echo "$(1): expected '$(4)', see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	fi; \
	printf '%-30s %-50s %s\n' '$(1)' '$(4)' "$$$$explored" > $$@
endef

model_case = $(call model_case_body,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)))

# --------------------------------------------------------------------------
# As specified
# --------------------------------------------------------------------------
$(eval $(call model_case,messages,messages,,pass))
$(eval $(call model_case,pipeline,pipeline,,pass))

# --------------------------------------------------------------------------
# Message model, one rule out
# --------------------------------------------------------------------------
$(eval $(call model_case,messages-short-core-reset,messages,\
    s/CORE_RESET_MIN *: 5/CORE_RESET_MIN : 2/,\
    status transfer acknowledged but never captured))
$(eval $(call model_case,messages-short-ring-reset,messages,\
    s/RING_RESET_MIN *: 5/RING_RESET_MIN : 2/,\
    status data changed under its request))
$(eval $(call model_case,messages-no-seen-low-rule,messages,\
    s/SEEN_LOW_RULE *: true/SEEN_LOW_RULE : false/;s/CORE_RESET_MIN *: 5/CORE_RESET_MIN : 3/,\
    status transfer acknowledged but never captured))
$(eval $(call model_case,messages-no-batch-reserve,messages,\
    s/RESERVE_BATCH *: true/RESERVE_BATCH : false/,\
    free count below zero))

# --------------------------------------------------------------------------
# Pipeline model, one rule out
# --------------------------------------------------------------------------
$(eval $(call model_case,pipeline-no-in-flight-block,pipeline,\
    s/BLOCK_IN_FLIGHT *: true/BLOCK_IN_FLIGHT : false/,\
    row read before its previous write))
$(eval $(call model_case,pipeline-write-at-merge,pipeline,\
    s/WRITE_EDGE *: 4/WRITE_EDGE : 3/,\
    SRAM port sees a read and a write in one cycle))
$(eval $(call model_case,pipeline-merge-oldest,pipeline,\
    s/MERGE_NEWEST *: true/MERGE_NEWEST : false/,\
    newest accepted update is in the table))
$(eval $(call model_case,pipeline-shorter-wait,pipeline,\
    s/WAIT_LIMIT *: 6/WAIT_LIMIT : 5/,\
    oldest queued update waits too long))

# ==========================================================================
# Target
# ==========================================================================
# The cases run one after another to hold the thread count at MODEL_THREADS.
.PHONY: model
.NOTPARALLEL: model

model: $(MODEL_CASES)
	cat $(MODEL_CASES)
