# PROTOCOL MODELS

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur

# Runs that must finish without an error
MODEL_PASSES := fence fence_rogue issue

# Runs of the issue model with the tracker as first planned, which must
# stop on the timing invariant
MODEL_CATCHES := issue_plan issue_ready

MODEL_SAFETY := invariant "every PIM command meets every constraint" failed

MODEL_RUNS := $(MODEL_PASSES) $(MODEL_CATCHES)
.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)

.PHONY: model
model: $(MODEL_PASSES:%=$(MODEL_BUILD)/%.pass) $(MODEL_CATCHES:%=$(MODEL_BUILD)/%.caught)
	@cat $^
	@echo "model: $(words $^) passed, 0 failed"

$(MODEL_BUILD):
	mkdir -p $@

# VARIANTS

$(MODEL_BUILD)/fence.m: $(MODEL_SOURCE)/fence.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/fence_rogue.m: $(MODEL_SOURCE)/fence.m | $(MODEL_BUILD)
	sed 's/^  ROGUE_SCHEDULER : false;/  ROGUE_SCHEDULER : true;/' $< > $@
	grep -q '^  ROGUE_SCHEDULER : true;' $@

$(MODEL_BUILD)/issue.m: $(MODEL_SOURCE)/issue.m | $(MODEL_BUILD)
	cp $< $@

# Both fixes removed, tRRD pinned at 3
$(MODEL_BUILD)/issue_plan.m: $(MODEL_SOURCE)/issue.m | $(MODEL_BUILD)
	sed -e 's/^  READY_FROM_NEXT_STATE : true;/  READY_FROM_NEXT_STATE : false;/' \
	    -e 's/^  OUTPUT_BYPASS : true;/  OUTPUT_BYPASS : false;/' \
	    -e 's/^  WATCH_ONLY : 0;/  WATCH_ONLY : 6;/' \
	    -e 's/^  WATCH_VALUE : 0;/  WATCH_VALUE : 3;/' $< > $@
	test $$(grep -c -e '^  READY_FROM_NEXT_STATE : false;' -e '^  OUTPUT_BYPASS : false;' \
	    -e '^  WATCH_ONLY : 6;' -e '^  WATCH_VALUE : 3;' $@) -eq 4

# Bypass kept, ready bits still blind to the output register
$(MODEL_BUILD)/issue_ready.m: $(MODEL_SOURCE)/issue.m | $(MODEL_BUILD)
	sed -e 's/^  READY_FROM_NEXT_STATE : true;/  READY_FROM_NEXT_STATE : false;/' \
	    -e 's/^  WATCH_ONLY : 0;/  WATCH_ONLY : 6;/' \
	    -e 's/^  WATCH_VALUE : 0;/  WATCH_VALUE : 3;/' $< > $@
	test $$(grep -c -e '^  READY_FROM_NEXT_STATE : false;' \
	    -e '^  WATCH_ONLY : 6;' -e '^  WATCH_VALUE : 3;' $@) -eq 3

# VERIFIERS

# One thread for the runs that must fail, so that the trace is a shortest one.
$(MODEL_CATCHES:%=$(MODEL_BUILD)/%.c): MODEL_RUN_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(or $(MODEL_RUN_THREADS),$(MODEL_THREADS)) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# RUNS

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then \
	    echo "model: $* failed with status $$status, see $(MODEL_BUILD)/$*.log"; \
	    grep -A 2 'error trace for the error' $(MODEL_BUILD)/$*.log; \
	    exit 1; \
	  fi
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log \
	  | sed 's/^[[:space:]]*/$*: /' > $@.new
	@test -s $@.new && mv $@.new $@

$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: checking that $* is caught"
	@timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "model: $* ended with status $$status instead of an error, see $(MODEL_BUILD)/$*.log"; \
	    exit 1; \
	  fi
	@grep -q '$(MODEL_SAFETY)' $(MODEL_BUILD)/$*.log
	@grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_BUILD)/$*.log \
	  | sed 's/^[[:space:]]*/$*: caught after /' > $@.new
	@test -s $@.new && mv $@.new $@
