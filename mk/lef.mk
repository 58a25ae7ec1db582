# Partition abstract against an earlier release's

# The comparison lists every difference in outline, pins and obstructions
# between two abstracts.  The earlier abstract is a build result of that
# release's own commit, so its path is given on the command line.
REFERENCE_LEF ?=

.PHONY: check-lef check-lef-fault
check-lef:
	@test -n "$(REFERENCE_LEF)" || { echo "check-lef: set REFERENCE_LEF to the earlier release's abstract" >&2; exit 1; }
	$(PYTHON) eco/compare_lef.py $(REFERENCE_LEF) $(SLICE_VIEWS)/vsa_slice.lef

# Check the comparison on a copy with one pin shape moved
LEF_FAULT := build/lef_fault
check-lef-fault:
	@test -n "$(REFERENCE_LEF)" || { echo "check-lef-fault: set REFERENCE_LEF to the earlier release's abstract" >&2; exit 1; }
	@mkdir -p $(LEF_FAULT)
	awk '!done && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1 } { print }' \
	  $(REFERENCE_LEF) > $(LEF_FAULT)/vsa_slice.lef
	@if $(PYTHON) eco/compare_lef.py $(REFERENCE_LEF) $(LEF_FAULT)/vsa_slice.lef; then \
	  echo "check-lef-fault: the damaged copy passed"; exit 1; fi
	@echo "check-lef-fault: the damaged copy failed, as it must"
