# ----------------------------------------------------------------------
# metal.mk    Metal-only change of the routed base
# ----------------------------------------------------------------------
#
# A later fix of the routed block that uses spare cells and changes metal
# and vias only. Its change list names the spare pins and nets that it
# joins (the format of flow/eco_metal.tcl), and is given on the command
# line:
#
#   make eco-layout ECO_CHANGES=path/changes.txt
#
# The base is this release's routed database. The stage fails on any
# changed instance, the spare check on a used spare that the list leaves
# out, and the mask comparison on a changed base layer or a moved cell.

ECO         := build/eco
ECO_CHANGES ?=
ECO_FLOW    := $(ECO)/flow
ECO_START   := $(FLOW)/final.odb
ECO_FINAL   := $(ECO_FLOW)/final/$(TOP)
BASE_GDS    := $(FINAL).gds

.PHONY: eco-layout eco-gds eco-paths eco-needs-changes

eco-needs-changes:
	@test -n "$(ECO_CHANGES)" || { echo "ECO_CHANGES names no change list"; false; }
	@test -f "$(ECO_CHANGES)" || { echo "no change list $(ECO_CHANGES)"; false; }

eco-layout: $(ECO_FLOW)/final.odb

eco-gds: $(ECO_FINAL).gds

$(ECO_FLOW)/final.odb: $(ECO_START) $(call stamp,$(ECO_CHANGES) flow/eco_metal.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON)) | eco-needs-changes
	$(call run_layout,eco_metal,eco_metal,FLOW=$(ECO_FLOW) FLOW_BUILD=$(ECO_FLOW) THREADS=$(BACKEND_THREADS) \
	  ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES))
	$(call check_unmatched,$(ECO_FLOW)/eco_metal.log)
	cat $(ECO_FLOW)/reports/eco_changes.txt

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.def $(ECO_FINAL).def: $(ECO_FLOW)/final.odb ;

$(ECO_FINAL).gds: $(ECO_FLOW)/final.odb $(call stamp,flow/gds.py)
	$(PYTHON) flow/gds.py $(ECO_FINAL).def $@ --top $(TOP)

# Setup and hold through each net of the change list at each corner
ECO_PATHS := $(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/eco_paths_$(corner).txt)

$(ECO_FLOW)/reports/eco_paths_%.txt: $(ECO_FLOW)/final.odb $(call stamp,flow/eco_paths.tcl $(ECO_CHANGES))
	mkdir -p $(ECO_FLOW)/reports
	FLOW_BUILD=$(ECO_FLOW) THREADS=$(BACKEND_THREADS) CORNER=$* LAYOUT=$(ECO_FLOW)/final.def OUTPUT=$@ \
	  ECO_CHANGES=$(ECO_CHANGES) $(LAYOUT) flow/eco_paths.tcl > $(ECO_FLOW)/eco_paths_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/eco_paths_$*.log; false; }
	cat $@

eco-paths: $(ECO_PATHS)

include eco/checks.mk

# The base synthesis with a change's logic, its synthesized netlist for
# sign-off: make eco-netlist ECO_SYNTH_CHANGES=path/synth_changes.txt
ECO_SYNTH_CHANGES ?=
ECO_NETLIST       := $(ECO_FLOW)/patched/$(TOP).synth.v

.PHONY: eco-netlist

eco-netlist: $(ECO_NETLIST)

$(ECO_NETLIST): $(NETLIST) $(call stamp,$(ECO_SYNTH_CHANGES) flow/eco_netlist.py)
	@test -n "$(ECO_SYNTH_CHANGES)" || { echo "ECO_SYNTH_CHANGES names no change list"; false; }
	mkdir -p $(@D)
	$(PYTHON) flow/eco_netlist.py $(NETLIST) $(ECO_SYNTH_CHANGES) -o $@
