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
	signoff run $(SIGNOFF) --early $(FLOW)/place.def -j $(THREADS) --out build/signoff/early

equivalence: $(FLOW)/place.odb
	$(run_equivalence)

ci-flow: synth place timing check-floorplan test-check-floorplan equivalence picture

clean-flow:
	rm -rf $(FLOW)

# ======================================================================
# Model, bench and continuous integration
# ======================================================================

.PHONY: model-test cases bench ci

model-test:
	$(PYTHON) model/test_model.py

# Regenerates tests/cases; the files must not change.
cases:
	$(PYTHON) model/make_cases.py
	git diff --exit-code -- tests/cases

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/bench

ci: model-test cases bench ci-flow early

# ======================================================================
# Clock tree, routing and final views
# ======================================================================

BACKEND_THREADS := 8
FINAL           := $(FLOW)/final/$(TOP)
BACKEND_COMMON  := $(LAYOUT_COMMON) flow/corners.tcl tools/layout_hooks.tcl
ROUTE_TIMING    := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/reports/route_timing_$(mode)_$(corner).txt))

.PHONY: cts route gds final

$(FLOW)/cts.odb: $(FLOW)/place.odb flow/cts.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON)
	$(call run_layout,cts,cts,THREADS=$(BACKEND_THREADS))
	$(call check_unmatched,$(FLOW)/cts.log)
	cat $(FLOW)/reports/cts_clocks.txt

$(FLOW)/global_route.odb: $(FLOW)/cts.odb flow/global_route.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON)
	$(call run_layout,global_route,global_route,THREADS=$(BACKEND_THREADS))
	$(call check_unmatched,$(FLOW)/global_route.log)

$(FLOW)/route.odb: $(FLOW)/global_route.odb flow/detailed_route.tcl $(SDC_FUNC) $(BACKEND_COMMON)
	$(call run_layout,detailed_route,detailed_route,THREADS=$(BACKEND_THREADS))

# Fill, supplies and the final database, DEF and netlist
$(FLOW)/final.odb: $(FLOW)/route.odb flow/finish.tcl flow/supplies.tcl $(LAYOUT_COMMON)
	$(call run_layout,finish,finish,THREADS=$(BACKEND_THREADS))

$(FINAL).gds: $(FLOW)/final.odb flow/gds.py
	$(PYTHON) flow/gds.py $(FINAL).def $@ --top $(TOP)

$(FINAL).png: $(FINAL).gds flow/layout_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py -rd gds_file=$< -rd png_file=$@

# Extracted timing of the routed block, one mode and corner to a session
$(FLOW)/reports/route_timing_%.txt: $(FLOW)/final.odb flow/route_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON)
	$(call run_layout,route_timing,route_timing_$*,THREADS=$(BACKEND_THREADS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))
	$(call check_unmatched,$(FLOW)/route_timing_$*.log)
	@echo "$*: $$(tr '\n' ' ' < $@)"

cts: $(FLOW)/cts.odb

route: $(FLOW)/route.odb

gds: $(FINAL).gds

final: $(FINAL).gds $(FINAL).png $(ROUTE_TIMING)
