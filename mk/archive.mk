# Release 1.1's routed top, from the archive

# The top of release 1.2 is release 1.1's routed database, unchanged.  Its
# DEF and constraints are kept compressed in archive/, with the partition
# abstract that the DEF was routed against and the places of the top's scan
# flip-flops when its chains were stitched.  The database is read back from
# the DEF against the new partition's abstract, which must equal the old one,
# and the flow's final report and GDS merge then run as for any variant.
ARCHIVE_DIR     := archive
ARCHIVE_WORK    := $(TOP_WORK)/archive
ARCHIVE_DEF     := $(ARCHIVE_WORK)/lautoka_vsa_1_1.def
ARCHIVE_SDC     := $(ARCHIVE_WORK)/lautoka_vsa_1_1.sdc
ARCHIVE_LEF     := $(ARCHIVE_DIR)/vsa_slice_1_1.lef
ARCHIVE_PLACES  := $(ARCHIVE_WORK)/lautoka_vsa_scan_places.txt
ARCHIVE_VARIANT := archive
TOP_ARCHIVE      = $(TOP_WORK)/results/asap7/lautoka_vsa/$(ARCHIVE_VARIANT)
TOP_ARCHIVE_FLOW = $(TOP_FLOW) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) FLOW_VARIANT=$(ARCHIVE_VARIANT)

# Unpack and check the archive
# The hashes are those of the files that run 23 wrote, before compression.
$(ARCHIVE_WORK)/unpacked: $(wildcard $(ARCHIVE_DIR)/*) FORCE
	@mkdir -p $(ARCHIVE_WORK)
	@for packed in $(ARCHIVE_DIR)/*.xz; do \
	  name=$$(basename $$packed .xz); \
	  xz -dc $$packed > $(ARCHIVE_WORK)/$$name.new || exit 1; \
	  cmp -s $(ARCHIVE_WORK)/$$name.new $(ARCHIVE_WORK)/$$name && rm $(ARCHIVE_WORK)/$$name.new || mv $(ARCHIVE_WORK)/$$name.new $(ARCHIVE_WORK)/$$name; \
	done
	@cmp -s $(ARCHIVE_LEF) $(ARCHIVE_WORK)/vsa_slice_1_1.lef || cp $(ARCHIVE_LEF) $(ARCHIVE_WORK)/
	cd $(ARCHIVE_WORK) && sha256sum --check --strict $(CURDIR)/$(ARCHIVE_DIR)/SHA256SUMS
	@cd $(ARCHIVE_WORK) && sha256sum lautoka_vsa_1_1.def lautoka_vsa_1_1.sdc vsa_slice_1_1.lef lautoka_vsa_scan_places.txt > unpacked.new
	@cmp -s $@.new $@ 2>/dev/null && rm $@.new || mv $@.new $@

.PHONY: archive-unpack archive-check-fault
archive-unpack: $(ARCHIVE_WORK)/unpacked

# Check the hash comparison on a copy of the DEF with one instance moved
ARCHIVE_FAULT := $(ARCHIVE_WORK)/fault
archive-check-fault: $(ARCHIVE_WORK)/unpacked
	rm -rf $(ARCHIVE_FAULT) && mkdir -p $(ARCHIVE_FAULT)
	cp $(ARCHIVE_SDC) $(ARCHIVE_WORK)/vsa_slice_1_1.lef $(ARCHIVE_PLACES) $(ARCHIVE_FAULT)/
	awk '!done && / PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&54"); done = 1 } { print }' \
	  $(ARCHIVE_DEF) > $(ARCHIVE_FAULT)/lautoka_vsa_1_1.def
	@if cd $(ARCHIVE_FAULT) && sha256sum --check --strict $(CURDIR)/$(ARCHIVE_DIR)/SHA256SUMS; then \
	  echo "archive-check-fault: the damaged copy passed"; exit 1; fi
	@echo "archive-check-fault: the damaged copy failed, as it must"

# Partition abstract against release 1.1's
# The top's floorplan, routing and pins stand only on an unchanged outline,
# pin set and obstruction set.
.PHONY: check-lef check-lef-fault
check-lef:
	$(PYTHON) eco/compare_lef.py $(ARCHIVE_LEF) $(SLICE_VIEWS)/vsa_slice.lef

# Check the comparison on a copy with one pin shape moved
LEF_FAULT := build/lef_fault
check-lef-fault:
	@mkdir -p $(LEF_FAULT)
	awk '!done && /^ *RECT / { sub(/RECT +[0-9.]+/, "RECT 0.001"); done = 1 } { print }' \
	  $(SLICE_VIEWS)/vsa_slice.lef > $(LEF_FAULT)/vsa_slice.lef
	@if $(PYTHON) eco/compare_lef.py $(ARCHIVE_LEF) $(LEF_FAULT)/vsa_slice.lef; then \
	  echo "check-lef-fault: the damaged copy passed"; exit 1; fi
	@echo "check-lef-fault: the damaged copy failed, as it must"

# Read the routed top back
# The database is written only from an unpacked archive that passed its hash
# check and on an abstract that passed its comparison.
TOP_ARCHIVE_DEP ?= $(SLICE_VIEWS)/vsa_slice.lef

$(TOP_ARCHIVE)/6_1_fill.odb: $(ARCHIVE_WORK)/unpacked $(TOP_ARCHIVE_DEP) flow/lautoka_vsa/archive_load.tcl
	$(PYTHON) eco/compare_lef.py $(ARCHIVE_LEF) $(SLICE_VIEWS)/vsa_slice.lef
	@mkdir -p $(TOP_ARCHIVE)
	$(TOP_ARCHIVE_FLOW) ARCHIVE_DEF=$(abspath $(ARCHIVE_DEF)) \
	  RUN_SCRIPT=$(CURDIR)/flow/lautoka_vsa/archive_load.tcl RUN_LOG_NAME_STEM=6_0_archive run
	cp $(ARCHIVE_SDC) $(TOP_ARCHIVE)/6_1_fill.sdc

# Final report, GDS, and the merge with the new partition's GDS
$(TOP_ARCHIVE)/6_final.gds: $(TOP_ARCHIVE)/6_1_fill.odb $(SLICE_DATABASES)/6_final.gds
	cp $(TOP_ARCHIVE)/6_1_fill.sdc $(TOP_ARCHIVE)/6_final.sdc
	$(TOP_ARCHIVE_FLOW) do-6_report do-gds
	$(call top_merge,$(TOP_ARCHIVE))

.PHONY: top-archive
top-archive: $(TOP_ARCHIVE)/6_final.gds

# Synthesis of the top's RTL
# Sign-off's equivalence check judges the archived top against this netlist,
# synthesized as release 1.1's was, on the new partition's views.
TOP_SYNTH_WORK    := $(TOP_WORK)/synth
TOP_SYNTH_RESULTS := $(TOP_SYNTH_WORK)/results/asap7/lautoka_vsa/base
TOP_SYNTH_FILES    = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/top/files.f | awk 'NF && !seen[$$1]++ { print $$1 }')

$(TOP_SYNTH_WORK)/synth.stamp: FORCE
	@mkdir -p $(@D)
	@cat $(TOP_SYNTH_FILES) flow/lautoka_vsa/config.mk flow/lautoka_vsa/lautoka_vsa.sdc \
	  $(SLICE_VIEWS)/vsa_slice.lef $(SLICE_VIEWS)/vsa_slice_slow.lib | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top-synth-check: inputs changed"; fi

$(TOP_SYNTH_RESULTS)/1_synth.odb: $(TOP_SYNTH_WORK)/synth.stamp
	$(TOP_FLOW) WORK_HOME=$(TOP_SYNTH_WORK) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
	  do-yosys-canonicalize do-yosys do-1_synth

.PHONY: top-synth-check
top-synth-check: $(TOP_SYNTH_RESULTS)/1_synth.odb
