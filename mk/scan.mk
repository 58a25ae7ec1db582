# Scan shift simulation

# Keep the including Makefile's default goal
SCAN_SAVED_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

# Netlists, or databases that the check writes a netlist from
SCAN_SLICE_RESULTS ?= $(CURDIR)/build/vsa_slice/results/asap7/vsa_slice/base
SCAN_TOP_RESULTS   ?= $(CURDIR)/build/lautoka_vsa/results/asap7/lautoka_vsa/base
SCAN_SLICE_NETLIST ?= $(SCAN_SLICE_RESULTS)/6_final.v
SCAN_TOP_NETLIST   ?= $(SCAN_TOP_RESULTS)/6_final.v

# Databases as the chains were stitched
# The stitch splits the chains by place after global placement, and
# legalization later moves flip-flops across the splits, so the check reads
# the places from there.
SCAN_SLICE_PLACEMENT ?= $(SCAN_SLICE_RESULTS)/3_3_place_gp.odb
SCAN_TOP_PLACEMENT   ?= $(SCAN_TOP_RESULTS)/3_3_place_gp.odb

SCAN_WORK      ?= $(CURDIR)/build/scan_shift
SCAN_SIMULATOR ?= verilator
SCAN_THREADS   ?= 2
SCAN_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS       = $(foreach flavour,L R SL,$(SCAN_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(SCAN_LEF_DIR)/fakeram7_128x64.lef

SCAN_SHIFT = $(PYTHON) tests/scan_shift/scan_shift.py --lef $(SCAN_LEFS) \
  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

# Planted faults, each with a message that the check must print
SCAN_FAULTS     := skip gate
SCAN_TOP_FAULTS := swap end plain
skip.expect  := scan flip-flops on no chain
gate.expect  := shift FAIL
swap.expect  := that the stitch plan puts on other chains
end.expect   := the first stage of a synchronizer
plain.expect := without scan and without an asynchronous set or reset

.PHONY: scan-shift-slice scan-shift-top scan-shift-fault scan-shift-fault-top

scan-shift-slice:
	$(SCAN_SHIFT) --level slice --netlist $(SCAN_SLICE_NETLIST) --placement $(SCAN_SLICE_PLACEMENT) \
	  --work $(SCAN_WORK)/slice

scan-shift-top:
	$(SCAN_SHIFT) --level top --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  --placement $(SCAN_TOP_PLACEMENT) --work $(SCAN_WORK)/top

# Write a netlist from a database, or copy a netlist
define scan_netlist
@test -f '$(1)' || { echo 'scan-shift-fault: missing $(1)' >&2; exit 1; }
@case '$(1)' in \
  *.odb) SCAN_ODB='$(1)' SCAN_NETLIST='$(2)' openroad -no_init -no_splash -exit -threads 1 tests/scan_shift/write_netlist.tcl ;; \
  *) cp '$(1)' '$(2)' ;; \
esac
endef

# Run the check on a damaged copy, which it must fail
# The arguments are the fault, the level, the netlist to damage, the
# arguments of the check and those of the planting script.
define scan_fault
@echo 'scan-shift-fault: planting $(1)'
@mkdir -p $(SCAN_WORK)/fault_$(1)
PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tests/scan_shift/plant_fault.py --fault $(1) --netlist $(3) $(5) \
  --out $(SCAN_WORK)/fault_$(1)/$(2)_$(1).v --lef $(SCAN_LEFS)
@if $(SCAN_SHIFT) --level $(2) --netlist $(SCAN_WORK)/fault_$(1)/$(2)_$(1).v $(4) \
    --work $(SCAN_WORK)/fault_$(1) > $(SCAN_WORK)/fault_$(1).log 2>&1; then \
  cat $(SCAN_WORK)/fault_$(1).log; echo 'scan-shift-fault: $(1) passed the check' >&2; exit 1; fi
@cat $(SCAN_WORK)/fault_$(1).log
@if ! grep -qF '$($(1).expect)' $(SCAN_WORK)/fault_$(1).log; then \
  echo 'scan-shift-fault: $(1) failed without reporting: $($(1).expect)' >&2; exit 1; fi
@echo 'scan-shift-fault: $(1) caught: $($(1).expect)'

endef

# Netlists to damage, and what the check and the planting script read with them
SCAN_FAULT_SLICE = $(SCAN_WORK)/fault_netlist.v
SCAN_FAULT_TOP   = $(SCAN_WORK)/fault_top_netlist.v
SCAN_SLICE_FAULT_CHECK = --placement $(SCAN_SLICE_PLACEMENT)
SCAN_TOP_FAULT_CHECK   = --slice-netlist $(SCAN_FAULT_SLICE) --placement $(SCAN_TOP_PLACEMENT)
SCAN_TOP_FAULT_PLANT   = --slice-netlist $(SCAN_FAULT_SLICE)

scan-shift-fault:
	@mkdir -p $(SCAN_WORK)
	$(call scan_netlist,$(SCAN_SLICE_NETLIST),$(SCAN_FAULT_SLICE))
	$(foreach fault,$(SCAN_FAULTS),$(call scan_fault,$(fault),slice,$(SCAN_FAULT_SLICE),$(SCAN_SLICE_FAULT_CHECK)))
	@echo "scan-shift-fault: $(words $(SCAN_FAULTS)) planted faults caught"

scan-shift-fault-top:
	@mkdir -p $(SCAN_WORK)
	$(call scan_netlist,$(SCAN_SLICE_NETLIST),$(SCAN_FAULT_SLICE))
	$(call scan_netlist,$(SCAN_TOP_NETLIST),$(SCAN_FAULT_TOP))
	$(foreach fault,$(SCAN_TOP_FAULTS),$(call scan_fault,$(fault),top,$(SCAN_FAULT_TOP),$(SCAN_TOP_FAULT_CHECK),$(SCAN_TOP_FAULT_PLANT)))
	@echo "scan-shift-fault-top: $(words $(SCAN_TOP_FAULTS)) planted faults caught"

.DEFAULT_GOAL := $(SCAN_SAVED_GOAL)
