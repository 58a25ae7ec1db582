# Full build and sign-off

SIGNOFF_LOGS := build/signoff_logs

.PHONY: signoff signoff-build signoff-slice signoff-top signoff-scripts

# Build both levels, run the sign-off command on each and the own scripts,
# and list every step's result.  Every step runs even after one fails, and
# the target fails unless each step passed.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.result
	$(MAKE) --no-print-directory signoff-build
	@echo "signoff: results"
	@status=0; for step in slice-build slice-signoff top-build top-signoff $(SIGNOFF_SCRIPTS); do \
	  result=$$(cat $(SIGNOFF_LOGS)/$$step.result 2>/dev/null || echo "not run"); \
	  printf '  %-22s %s\n' $$step "$$result"; \
	  case "$$result" in pass*|"SIGNOFF PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# Record one step: run a command, keep its log and a one-line result
define signoff_step
	@echo "signoff: $(1)"
	@if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo pass > $(SIGNOFF_LOGS)/$(1).result; \
	  else echo "fail (see $(SIGNOFF_LOGS)/$(1).log)" > $(SIGNOFF_LOGS)/$(1).result; fi
endef

# The sign-off command prints its verdict on the last line
define signoff_verdict
	@echo "signoff: $(1)"
	@signoff run $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	  tail -1 $(SIGNOFF_LOGS)/$(1).log > $(SIGNOFF_LOGS)/$(1).result
endef

SIGNOFF_SCRIPTS = check-die check-m7 check-slvt check-views flat-timing clock-report scan-shift-slice scan-shift-top four-state

signoff-build: signoff-slice signoff-top signoff-scripts

signoff-slice:
	$(call signoff_step,slice-build,$(MAKE) --no-print-directory slice-final slice-views)
	$(call signoff_verdict,slice-signoff,signoff/vsa_slice.toml)

signoff-top: signoff-slice
	$(call signoff_step,top-build,$(MAKE) --no-print-directory top-final)
	$(call signoff_verdict,top-signoff,signoff/lautoka_vsa.toml)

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
