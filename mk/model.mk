# Protocol models

# Keep the including Makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR     := build/model
MODEL_LIMIT   := 300
MODEL_THREADS := 4
MODELS        := frame_protocol admission_pipeline
RUMUR_FLAGS   := --pack-state off

# Rule changes that each model must reject, with the error it must report
#
# A case runs on one thread unless it says otherwise, which makes its trace the
# shortest and the same on every run.
MODEL_CASES := verdict_wait params_mark result_wait grant_drain unkept_end commit_stall commit_stall_drain \
               seg0_order reject_return loop_latency

verdict_wait.model  := frame_protocol
verdict_wait.edit   := s/MERGE_WAITS_FOR_VERDICT : true/MERGE_WAITS_FOR_VERDICT : false/
verdict_wait.expect := entry freed while its old frame is in flight

params_mark.model  := frame_protocol
params_mark.edit   := s/PARAMS_MARKS_PURGED     : true/PARAMS_MARKS_PURGED     : false/
params_mark.expect := read beat from the wrong slice or frame

result_wait.model  := frame_protocol
result_wait.edit   := s/GRANT_WAITS_FOR_RESULT  : true/GRANT_WAITS_FOR_RESULT  : false/
result_wait.expect := read beat before its decoder-model result is final

grant_drain.model  := frame_protocol
grant_drain.edit   := s/MERGE_DRAINS_GRANT      : true/MERGE_DRAINS_GRANT      : false/
grant_drain.expect := read beat without a grant

unkept_end.model  := frame_protocol
unkept_end.edit   := s/MERGE_HEARS_UNKEPT_END  : true/MERGE_HEARS_UNKEPT_END  : false/
unkept_end.expect := chunk end out of order

commit_stall.model  := frame_protocol
commit_stall.edit   := /^rule "merge commits"/{n;s/^  /  false \& /;}
commit_stall.expect := deadlock

# Turn deadlock detection off so that the drain property must catch the stall
commit_stall_drain.model  := frame_protocol
commit_stall_drain.edit   := $(commit_stall.edit)
commit_stall_drain.flags  := --deadlock-detection off
commit_stall_drain.threads := $(MODEL_THREADS)
commit_stall_drain.expect := liveness property "every frame drains" violated

seg0_order.model  := admission_pipeline
seg0_order.edit   := s/SEG0_START_FIRST     : true/SEG0_START_FIRST     : false/
seg0_order.expect := chunk end before its start decision

reject_return.model  := admission_pipeline
reject_return.edit   := s/REJECT_RETURNS_KEPT  : true/REJECT_RETURNS_KEPT  : false/
reject_return.expect := credit above its initial value

loop_latency.model  := admission_pipeline
loop_latency.edit   := s/LOOP_CYCLES          : 1/LOOP_CYCLES          : 2/
loop_latency.expect := dropped frame reserves words

# Build and run one verifier: name, model file, extra rumur flags
define model_build
rumur $(RUMUR_FLAGS) $(3) --output $(MODEL_DIR)/$(1).c $(2)
cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
@start=$$(date +%s); \
timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
echo $$? > $(MODEL_DIR)/$(1).status; \
echo "model: $(1) ran $$(( $$(date +%s) - start )) s, $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$(1).log)"
@if [ "$$(cat $(MODEL_DIR)/$(1).status)" = 124 ]; then echo "model: $(1) ran past $(MODEL_LIMIT) s" >&2; exit 1; fi
endef

# Check a model that must pass
define model_check
@echo "model: checking $(1)"
$(call model_build,$(1),models/$(1).m,--threads $(MODEL_THREADS))
@if [ "$$(cat $(MODEL_DIR)/$(1).status)" != 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
  grep -A3 -E 'failed|violated|deadlock|error' $(MODEL_DIR)/$(1).log | head -20 >&2; \
  echo "model: $(1) FAILED, see $(MODEL_DIR)/$(1).log" >&2; exit 1; fi
@echo "model: $(1) passed"

endef

# Check that a changed rule is caught
define model_case
@echo 'model: case $(1) on $($(1).model)'
sed -e '$($(1).edit)' models/$($(1).model).m > $(MODEL_DIR)/case_$(1).m
@if cmp -s models/$($(1).model).m $(MODEL_DIR)/case_$(1).m; then echo "model: case $(1) changed nothing" >&2; exit 1; fi
$(call model_build,case_$(1),$(MODEL_DIR)/case_$(1).m,--threads $(or $($(1).threads),1) $($(1).flags))
@if [ "$$(cat $(MODEL_DIR)/case_$(1).status)" = 0 ] || ! grep -qF '$($(1).expect)' $(MODEL_DIR)/case_$(1).log; then \
  echo 'model: case $(1) did not report: $($(1).expect)' >&2; echo "model: see $(MODEL_DIR)/case_$(1).log" >&2; exit 1; fi
@echo 'model: case $(1) caught: $($(1).expect)'

endef

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || { apt-get update -q && apt-get install -y -q rumur; }

model: model-tools
	@mkdir -p $(MODEL_DIR)
	$(foreach name,$(MODELS),$(call model_check,$(name)))
	$(foreach name,$(MODEL_CASES),$(call model_case,$(name)))
	@echo "model: $(words $(MODELS)) models passed, $(words $(MODEL_CASES)) rule changes caught"

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
