# Full build and sign-off

SIGNOFF_LOGS := build/signoff_logs
# Extra arguments to the sign-off command, such as --record for a run that
# the run table keeps
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff signoff-summary signoff-summary-fault signoff-build signoff-slice \
  signoff-tree signoff-top-route signoff-top signoff-slice-check signoff-top-check signoff-scripts

# Build both levels from synthesis to GDS, run the sign-off command on each
# and the own scripts, and list every step's result.  Every step runs even
# after one fails, and the target fails unless each step passed.
#
# The steps run side by side where their inputs allow.  Once the
# partition's clock tree views exist, the top is built through detailed
# route while the partition is routed, finished and signed off.  The top is
# then finished on the routed partition's views, and its sign-off and the
# own scripts run side by side.  The top's sign-off waits for the
# partition's, whose verdict its levels check reads.
SIGNOFF_STEPS = slice-tree-views slice-build top-route top-build slice-signoff top-signoff $(SIGNOFF_SCRIPTS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.result
	$(MAKE) --no-print-directory -j3 signoff-build
	@$(MAKE) --no-print-directory signoff-summary

# List each step's result and fail unless every step passed
# The sign-off command's verdict line goes on after SIGNOFF PASS with the
# level's name and its counts.
signoff-summary:
	@echo "signoff: results"
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(SIGNOFF_LOGS)/$$step.result 2>/dev/null || echo "not run"); \
	  printf '  %-22s %s\n' $$step "$$result"; \
	  case "$$result" in pass|"SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	done; exit $$status

# Check of the result list on a damaged copy
# A copy of the last run's results gets an open verdict at the top and
# loses the four-state result, and the list must fail.
SIGNOFF_FAULT_LOGS := build/signoff_logs_fault
signoff-summary-fault:
	@rm -rf $(SIGNOFF_FAULT_LOGS) && mkdir -p $(SIGNOFF_FAULT_LOGS)
	cp $(SIGNOFF_LOGS)/*.result $(SIGNOFF_FAULT_LOGS)/
	echo "SIGNOFF OPEN lautoka_vsa: planted" > $(SIGNOFF_FAULT_LOGS)/top-signoff.result
	rm -f $(SIGNOFF_FAULT_LOGS)/four-state.result
	@if $(MAKE) --no-print-directory signoff-summary SIGNOFF_LOGS=$(SIGNOFF_FAULT_LOGS); then \
	  echo "signoff-summary-fault: FAIL, the damaged results passed"; exit 1; \
	else echo "signoff-summary-fault: PASS, the damaged results failed"; fi

# Record one step: run a command, keep its log, its times and a one-line result
define signoff_step
	@echo "signoff: $(1) started $$(date -u +%H:%M:%S)"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo pass > $(SIGNOFF_LOGS)/$(1).result; \
	  else echo "fail (see $(SIGNOFF_LOGS)/$(1).log)" > $(SIGNOFF_LOGS)/$(1).result; fi
	@echo "signoff: $(1) ended $$(date -u +%H:%M:%S): $$(cat $(SIGNOFF_LOGS)/$(1).result)"
endef

# The sign-off command prints its verdict on the last line
define signoff_verdict
	@echo "signoff: $(1) started $$(date -u +%H:%M:%S)"
	@signoff run $(2) $(SIGNOFF_RUN_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	  tail -1 $(SIGNOFF_LOGS)/$(1).log > $(SIGNOFF_LOGS)/$(1).result
	@echo "signoff: $(1) ended $$(date -u +%H:%M:%S): $$(cat $(SIGNOFF_LOGS)/$(1).result)"
endef

# The own scripts read both levels' builds
SIGNOFF_SCRIPTS = check-die check-m7 check-slvt check-views flat-timing clock-report scan-shift-slice \
  scan-shift-top four-state counters-units gating-bench speed-grade-bench credit-cdc-bench check-handoff

# The top's sub-makes leave out the partition's views as prerequisites,
# which the steps ahead of them built, so that the two levels' makes never
# run one stage at once
SIGNOFF_TOP_MAKE = $(MAKE) --no-print-directory TOP_TREE_DEP= TOP_FINAL_DEP=

signoff-build: signoff-top-check signoff-slice-check signoff-scripts

signoff-tree:
	$(call signoff_step,slice-tree-views,$(MAKE) --no-print-directory slice-tree-views)

signoff-slice: signoff-tree
	$(call signoff_step,slice-build,$(MAKE) --no-print-directory slice-final slice-views)

signoff-top-route: signoff-tree
	$(call signoff_step,top-route,$(SIGNOFF_TOP_MAKE) top-route)

signoff-top: signoff-slice signoff-top-route
	$(call signoff_step,top-build,$(SIGNOFF_TOP_MAKE) top-final)

signoff-slice-check: signoff-slice
	$(call signoff_verdict,slice-signoff,signoff/vsa_slice.toml --record)

signoff-top-check: signoff-top signoff-slice-check
	$(call signoff_verdict,top-signoff,signoff/lautoka_vsa.toml --record)

signoff-scripts: signoff-top
	$(call signoff_step,check-die,$(MAKE) --no-print-directory top-check-die)
	$(call signoff_step,check-m7,$(MAKE) --no-print-directory top-check-m7)
	$(call signoff_step,check-slvt,$(MAKE) --no-print-directory top-check-slvt)
	$(call signoff_step,check-views,$(MAKE) --no-print-directory check-slice-views)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,clock-report,$(MAKE) --no-print-directory clock-report)
	$(call signoff_step,scan-shift-slice,$(MAKE) --no-print-directory scan-shift-slice)
	$(call signoff_step,scan-shift-top,$(MAKE) --no-print-directory scan-shift-top)
	$(call signoff_step,four-state,$(MAKE) --no-print-directory four-state)
	$(call signoff_step,counters-units,$(MAKE) --no-print-directory counters-units)
	$(call signoff_step,gating-bench,$(MAKE) --no-print-directory gating-bench)
	$(call signoff_step,speed-grade-bench,$(MAKE) --no-print-directory speed-grade-bench)
	$(call signoff_step,credit-cdc-bench,$(MAKE) --no-print-directory credit-cdc-bench)
	$(call signoff_step,check-handoff,$(MAKE) --no-print-directory check-handoff)
