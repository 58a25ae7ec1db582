# Full build and sign-off

SIGNOFF_LOGS := build/signoff_logs
# Extra arguments to the sign-off command, such as --record for a run that
# the run table keeps
SIGNOFF_RUN_FLAGS ?=

.PHONY: signoff signoff-summary signoff-summary-fault signoff-build signoff-tree signoff-slice signoff-top-route signoff-top \
  signoff-base signoff-eco-synth signoff-slice-eco signoff-slice-check signoff-top-eco signoff-top-check signoff-scripts

# Build release 1.0's databases at both levels, apply the counter ECO of
# release 1.1 to them, run the sign-off command on each patched level and
# the own scripts, and list every step's result.  Every step runs even after
# one fails, and the target fails unless each step passed.
#
# The steps run side by side where their inputs allow: once the partition's
# clock tree views exist, the top is built through detailed route while the
# partition is routed and finished and release 1.1 is synthesized.  Once
# both levels of the base have passed their check, the partition is patched;
# the top's patch follows on the patched partition's views, beside the
# partition's sign-off, and the top's sign-off and the own scripts then run
# side by side.  The sub-makes of the two levels never
# share a stage: the top's are called without the partition's views as
# prerequisites, which the steps ahead of them built.
SIGNOFF_STEPS = slice-tree-views slice-build top-route top-build base-check eco-synth slice-eco slice-signoff \
  top-eco top-signoff $(SIGNOFF_SCRIPTS)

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

# The own scripts read the patched databases, the patched partition's views
# and the patched RTL
SIGNOFF_SCRIPTS = check-die check-m7 check-slvt check-views check-lef flat-timing clock-report scan-shift-slice \
  scan-shift-top four-state counters-units
SIGNOFF_ECO_DATABASES = TOP_RESULTS=$(TOP_ECO11) SLICE_FINAL_ODB=$(SLICE_ECO11)/6_final.odb
SIGNOFF_ECO_TIMING = TIMING_TOP=$(TOP_ECO11) TIMING_SLICE=$(SLICE_ECO11) TIMING_WORK=$(CURDIR)/build/timing_counters
SIGNOFF_ECO_SCAN = SCAN_SLICE_RESULTS=$(SLICE_ECO11) SCAN_TOP_RESULTS=$(TOP_ECO11) \
  SCAN_SLICE_PLACEMENT=$(SLICE_RESULTS)/3_3_place_gp.odb SCAN_TOP_PLACEMENT=$(TOP_RESULTS)/3_3_place_gp.odb \
  SCAN_WORK=$(CURDIR)/build/scan_shift_counters

# The top's sub-makes leave out the partition's views as prerequisites, and
# the patch steps leave out the release databases, which the steps ahead of
# them built
SIGNOFF_TOP_MAKE = $(MAKE) --no-print-directory TOP_TREE_DEP= TOP_FINAL_DEP=
SIGNOFF_ECO_MAKE = $(SIGNOFF_TOP_MAKE) ECO_SLICE_BASE_DEP= ECO_TOP_BASE_DEP= ECO_TOP_VIEWS_DEP= ECO_BASE_DEP=

signoff-build: signoff-top-check signoff-slice-check signoff-scripts

signoff-tree:
	$(call signoff_step,slice-tree-views,$(MAKE) --no-print-directory slice-tree-views)

signoff-slice: signoff-tree
	$(call signoff_step,slice-build,$(MAKE) --no-print-directory slice-final slice-views)

signoff-top-route: signoff-tree
	$(call signoff_step,top-route,$(SIGNOFF_TOP_MAKE) top-route)

signoff-top: signoff-slice signoff-top-route
	$(call signoff_step,top-build,$(SIGNOFF_TOP_MAKE) top-final)

signoff-base: signoff-top
	$(call signoff_step,base-check,$(SIGNOFF_ECO_MAKE) base-check)

signoff-eco-synth: signoff-tree
	$(call signoff_step,eco-synth,$(SIGNOFF_TOP_MAKE) eco-synth)

# The patch starts only on a base that has passed its check against
# release 1.0's figures.  The top's patch needs the patched partition's
# views, not its verdict, so the partition's sign-off runs beside it.
signoff-slice-eco: signoff-base signoff-eco-synth
	$(call signoff_step,slice-eco,$(SIGNOFF_ECO_MAKE) slice-counters slice-counters-views)

signoff-slice-check: signoff-slice-eco
	$(call signoff_verdict,slice-signoff,signoff/vsa_slice_eco.toml --record)

signoff-top-eco: signoff-top signoff-slice-eco
	$(call signoff_step,top-eco,$(SIGNOFF_ECO_MAKE) top-counters)

signoff-top-check: signoff-top-eco signoff-base
	$(call signoff_verdict,top-signoff,signoff/lautoka_vsa_eco.toml --record)

signoff-scripts: signoff-top-eco
	$(call signoff_step,check-die,$(MAKE) --no-print-directory top-check-die $(SIGNOFF_ECO_DATABASES))
	$(call signoff_step,check-m7,$(MAKE) --no-print-directory top-check-m7 $(SIGNOFF_ECO_DATABASES))
	$(call signoff_step,check-slvt,$(MAKE) --no-print-directory top-check-slvt $(SIGNOFF_ECO_DATABASES))
	$(call signoff_step,check-views,$(MAKE) --no-print-directory check-slice-views SLICE_VIEWS=$(SLICE_ECO11_VIEWS))
	$(call signoff_step,check-lef,$(MAKE) --no-print-directory eco-lef-check)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory flat-timing $(SIGNOFF_ECO_TIMING))
	$(call signoff_step,clock-report,$(MAKE) --no-print-directory clock-report $(SIGNOFF_ECO_TIMING))
	$(call signoff_step,scan-shift-slice,$(MAKE) --no-print-directory scan-shift-slice $(SIGNOFF_ECO_SCAN))
	$(call signoff_step,scan-shift-top,$(MAKE) --no-print-directory scan-shift-top $(SIGNOFF_ECO_SCAN))
	$(call signoff_step,four-state,$(MAKE) --no-print-directory four-state FOUR_STATE_ROOT=$(ECO_SRC) FOUR_STATE_DIR=build/four_state_counters)
	$(call signoff_step,counters-units,$(MAKE) --no-print-directory counters-units)
