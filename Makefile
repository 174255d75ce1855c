# ----------------------------------------------------------------------
# Makefile    Build targets of arawana_pir
# ----------------------------------------------------------------------

TOP     := arawana_pir
THREADS := 4
PYTHON  ?= python3

# ======================================================================
# Sources
# ======================================================================

RTL_TOP   := rtl/$(TOP).sv
RTL_FILES := $(RTL_TOP) $(filter-out $(RTL_TOP),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC  := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc
SIGNOFF   := signoff/$(TOP).toml

KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS     := 1P_512x64 1P_512x32 2P_256x32 1P_256x64 1P_256x32
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

# ======================================================================
# Implementation flow
# ======================================================================

FLOW    := build/flow
NETLIST := $(FLOW)/synth/$(TOP).synth.v
MODES   := func shift
CORNERS := slow fast
TIMING  := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/reports/timing_$(mode)_$(corner).txt))

export TOP THREADS
export RTL_FILES
export SDC_FUNC SDC_SHIFT NETLIST
export SYNTH_DIR  := $(FLOW)/synth
export FLOW_BUILD := $(FLOW)

include tools/tools.mk

.PHONY: synth floorplan place timing picture early equivalence check-floorplan \
        test-check-floorplan ci-flow clean-flow

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	$(run_synthesis)

# Layout stages, each leaving a database and a DEF
LAYOUT_COMMON := flow/settings.tcl

$(FLOW)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/pins.tcl $(LAYOUT_COMMON)
	$(call run_layout,floorplan,floorplan)

$(FLOW)/scan_replace.odb: $(FLOW)/floorplan.odb flow/scan_replace.tcl $(LAYOUT_COMMON)
	$(call run_layout,scan_replace,scan_replace)

$(FLOW)/grid.odb: $(FLOW)/scan_replace.odb flow/grid.tcl flow/supplies.tcl $(LAYOUT_COMMON)
	$(call run_layout,grid,grid)

$(FLOW)/place_initial.odb: $(FLOW)/grid.odb flow/place_initial.tcl $(LAYOUT_COMMON)
	$(call run_layout,place_initial,place_initial)

$(FLOW)/scan_stitch.odb: $(FLOW)/place_initial.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call run_layout,scan_stitch,scan_stitch)

$(FLOW)/place.odb: $(FLOW)/scan_stitch.odb flow/place.tcl flow/supplies.tcl $(SDC_FUNC) $(LAYOUT_COMMON)
	$(call run_layout,place,place)
	$(call check_unmatched,$(FLOW)/place.log)

floorplan: $(FLOW)/grid.odb

place: $(FLOW)/place.odb

# Placement timing, one mode and corner to a session
timing: $(TIMING)

$(FLOW)/reports/timing_%.txt: $(FLOW)/place.odb flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_layout,timing,timing_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))
	$(call check_unmatched,$(FLOW)/timing_$*.log)
	@echo "$*: $$(tr '\n' ' ' < $@)"

picture: $(FLOW)/place.png

$(FLOW)/place.png: $(FLOW)/place.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW)/place.def -rd png_file=$@

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW)/place.odb
	$(PYTHON) checks/check_floorplan.py $(FLOW)/place.def

# The check must fail on a floorplan that breaks its targets.
test-check-floorplan:
	mkdir -p $(FLOW)
	! $(PYTHON) checks/check_floorplan.py tests/cases/floorplan/bad_floorplan.def \
	  > $(FLOW)/check_floorplan_bad.txt
	grep -q 'FAIL  macro orientation' $(FLOW)/check_floorplan_bad.txt
	grep -q 'FAIL  east west partners' $(FLOW)/check_floorplan_bad.txt
	grep -q 'FAIL  scan chain count' $(FLOW)/check_floorplan_bad.txt

# Constraints and taps of the placed block before routing
early: $(FLOW)/place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/place.def

equivalence: $(FLOW)/place.odb
	$(run_equivalence)

ci-flow: synth place timing check-floorplan test-check-floorplan equivalence picture

clean-flow:
	rm -rf $(FLOW)
