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

# ======================================================================
# Content stamps
# ======================================================================

# A source's stamp is rewritten only when its content changes, so a stage
# is redone for a changed file and not for a new date.
STAMPS := build/stamps
stamp   = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place timing picture early equivalence check-floorplan \
        test-check-floorplan ci-flow clean-flow check-vertex-side check-vertex-side-bad

synth: $(NETLIST)

$(NETLIST): $(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/register_names.py)
	$(run_synthesis)

# Layout stages, each leaving a database and a DEF
LAYOUT_COMMON := flow/settings.tcl flow/constraint_check.tcl
SPARE_PLAN    := flow/spare_plan.tcl flow/spare_mix.txt

$(FLOW)/floorplan.odb: $(NETLIST) $(call stamp,flow/floorplan.tcl flow/pins.tcl $(SPARE_PLAN) $(LAYOUT_COMMON))
	$(call run_layout,floorplan,floorplan)

$(FLOW)/scan_replace.odb: $(FLOW)/floorplan.odb $(call stamp,flow/scan_replace.tcl $(LAYOUT_COMMON))
	$(call run_layout,scan_replace,scan_replace)

$(FLOW)/grid.odb: $(FLOW)/scan_replace.odb $(call stamp,flow/grid.tcl flow/supplies.tcl $(LAYOUT_COMMON))
	$(call run_layout,grid,grid)

# Cells of the vertex unit and its pose parameters, for the placement fence
VERTEX_GROUPS := vertex control.pose_r control.pose_t control.focal control.center_x control.center_y control.znear

$(FLOW)/synth/vertex_cells.txt: $(NETLIST) $(call stamp,flow/area_breakdown.py)
	$(PYTHON) flow/area_breakdown.py $(NETLIST) --cells-of $(VERTEX_GROUPS) > $@

$(FLOW)/place_initial.odb: $(FLOW)/grid.odb $(FLOW)/synth/vertex_cells.txt $(call stamp,flow/place_initial.tcl flow/regions.tcl $(LAYOUT_COMMON))
	$(call run_layout,place_initial,place_initial)

$(FLOW)/scan_stitch.odb: $(FLOW)/place_initial.odb $(call stamp,flow/scan_stitch.tcl $(LAYOUT_COMMON))
	$(call run_layout,scan_stitch,scan_stitch)

$(FLOW)/place_global.odb: $(FLOW)/scan_stitch.odb $(call stamp,flow/place_global.tcl flow/supplies.tcl $(SDC_FUNC) $(LAYOUT_COMMON))
	$(call run_layout,place_global,place_global)
	$(call check_unmatched,$(FLOW)/place_global.log)

# Spare clusters after global placement, denser over these units
SPARE_UNITS := control setup raster zbuf

$(FLOW)/synth/dense_cells.txt: $(NETLIST) $(call stamp,flow/area_breakdown.py)
	$(PYTHON) flow/area_breakdown.py $(NETLIST) --cells-of $(SPARE_UNITS) > $@

$(FLOW)/spares.odb: $(FLOW)/place_global.odb $(FLOW)/synth/dense_cells.txt $(call stamp,flow/spares.tcl $(SPARE_PLAN) $(LAYOUT_COMMON))
	$(call run_layout,spares,spares)
	cat $(FLOW)/reports/spares.txt | head -n 8

$(FLOW)/place.odb: $(FLOW)/spares.odb $(call stamp,flow/place.tcl flow/supplies.tcl flow/regions.tcl $(SDC_FUNC) $(LAYOUT_COMMON))
	$(call run_layout,place,place)
	$(call check_unmatched,$(FLOW)/place.log)

floorplan: $(FLOW)/grid.odb

place: $(FLOW)/place.odb

# Placement timing, one mode and corner to a session
timing: $(TIMING)

$(FLOW)/reports/timing_%.txt: $(FLOW)/place.odb $(call stamp,flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT))
	$(call run_layout,timing,timing_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))
	$(call check_unmatched,$(FLOW)/timing_$*.log)
	@echo "$*: $$(tr '\n' ' ' < $@)"

picture: $(FLOW)/place.png

$(FLOW)/place.png: $(FLOW)/place.odb $(call stamp,flow/picture.py)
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

# The vertex unit on the previous-row macro's pin side
check-vertex-side: $(FLOW)/place.odb flow/unit_side.py
	$(PYTHON) flow/unit_side.py $(NETLIST) $(FLOW)/place.def --max-south 0 | tee $(FLOW)/reports/vertex_side.txt

# The check must fail on a vertex register south of the macro.
check-vertex-side-bad: flow/unit_side.py
	mkdir -p $(FLOW)
	! $(PYTHON) flow/unit_side.py tests/cases/unit_side/south.v tests/cases/unit_side/south.def --max-south 0 \
	  > $(FLOW)/vertex_side_bad.txt
	cat $(FLOW)/vertex_side_bad.txt
	grep -q 'FAIL  2 vertex cells south' $(FLOW)/vertex_side_bad.txt

# The flow's constraint check passes the spare flops' clock pins only in
# function mode, where their gates are shut, and fails on any other
# unclocked pin.
.PHONY: constraint-check-bad
constraint-check-bad: checks/constraint_findings.tcl flow/constraint_check.tcl
	mkdir -p $(FLOW)
	tclsh checks/constraint_findings.tcl tests/cases/constraints/spare_only.txt 1
	! tclsh checks/constraint_findings.tcl tests/cases/constraints/spare_only.txt 0 > $(FLOW)/constraint_shift.txt
	cat $(FLOW)/constraint_shift.txt
	grep -q ': 0 spare flop clock pins passed, 3 findings' $(FLOW)/constraint_shift.txt
	! tclsh checks/constraint_findings.tcl tests/cases/constraints/other_pin.txt 1 > $(FLOW)/constraint_other.txt
	cat $(FLOW)/constraint_other.txt
	grep -q 'setup.phase' $(FLOW)/constraint_other.txt
	grep -q 'dem_out_tdata' $(FLOW)/constraint_other.txt

ci: constraint-check-bad

# Constraints and taps of the placed block before routing
early: $(FLOW)/place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/place.def -j $(THREADS) --out build/signoff/early

equivalence: $(FLOW)/place.odb
	$(run_equivalence)

ci-flow: synth place timing check-floorplan test-check-floorplan check-vertex-side check-vertex-side-bad equivalence picture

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
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; false; }

# The goals wait for the whole run, since the outline goal needs a layout.
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

ci: model-test cases bench ci-flow early

# The own checks of later stages, each on its bad input
ci: check-clocks-bad check-cells-bad check-current-bad check-abstract-bad power-ratio-bad rc-correlation-bad

# ======================================================================
# Clock tree, routing and final views
# ======================================================================

BACKEND_THREADS := 8
FINAL           := $(FLOW)/final/$(TOP)
BACKEND_COMMON  := $(LAYOUT_COMMON) flow/corners.tcl tools/layout_hooks.tcl
ROUTE_TIMING    := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW)/reports/route_timing_$(mode)_$(corner).txt))
ROUTE_TIMING    += $(FLOW)/reports/route_timing_func_typical.txt

.PHONY: cts route gds final

$(FLOW)/cts.odb: $(FLOW)/place.odb $(call stamp,flow/cts.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,cts,cts,THREADS=$(BACKEND_THREADS))
	$(call check_unmatched,$(FLOW)/cts.log)
	cat $(FLOW)/reports/cts_clocks.txt

$(FLOW)/global_route.odb: $(FLOW)/cts.odb $(call stamp,flow/global_route.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,global_route,global_route,THREADS=$(BACKEND_THREADS))
	$(call check_unmatched,$(FLOW)/global_route.log)

$(FLOW)/route.odb: $(FLOW)/global_route.odb $(call stamp,flow/detailed_route.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,detailed_route,detailed_route,THREADS=$(BACKEND_THREADS))

# Last repair on the extracted routed block, an ECO of the routed database
$(FLOW)/route_repair.odb: $(FLOW)/route.odb $(call stamp,flow/route_repair.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,route_repair,route_repair,THREADS=$(BACKEND_THREADS))
	$(call check_unmatched,$(FLOW)/route_repair.log)

# Fill, supplies and the final database, DEF and netlist
$(FLOW)/final.odb: $(FLOW)/route_repair.odb $(call stamp,flow/finish.tcl flow/supplies.tcl $(LAYOUT_COMMON))
	$(call run_layout,finish,finish,THREADS=$(BACKEND_THREADS))

$(FINAL).gds: $(FLOW)/final.odb $(call stamp,flow/gds.py)
	$(PYTHON) flow/gds.py $(FINAL).def $@ --top $(TOP)

$(FINAL).png: $(FINAL).gds $(call stamp,flow/layout_picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py -rd gds_file=$< -rd png_file=$@

# Placement picture for the README, from the routed DEF
doc/placement.png: $(FLOW)/final.def $(call stamp,flow/placement_picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/placement_picture.py -rd def_file=$< -rd png_file=$@

# Extracted timing of the routed block, one mode and corner to a session
$(FLOW)/reports/route_timing_%.txt: $(FLOW)/final.odb $(call stamp,flow/route_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON))
	$(call run_layout,route_timing,route_timing_$*,THREADS=$(BACKEND_THREADS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))
	$(call check_unmatched,$(FLOW)/route_timing_$*.log)
	@echo "$*: $$(tr '\n' ' ' < $@)"

# Compare paths of the mask extent at the slow corner, with each path's
# data-path delay beside its slack
MASK_PATHS := $(FLOW)/reports/mask_paths_slow.txt

$(FLOW)/reports/mask_paths_%.txt: $(FLOW)/final.odb $(call stamp,flow/mask_paths.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,mask_paths,mask_paths_$*,THREADS=$(BACKEND_THREADS) CORNER=$* LAYOUT=$(FLOW)/final.def OUTPUT=$@)
	$(call check_unmatched,$(FLOW)/mask_paths_$*.log)
	cat $@

.PHONY: mask-paths
mask-paths: $(MASK_PATHS)

cts: $(FLOW)/cts.odb

route: $(FLOW)/route.odb

gds: $(FINAL).gds

final: $(FINAL).gds $(FINAL).png $(ROUTE_TIMING)

# ======================================================================
# Own checks
# ======================================================================

CHECKS       := build/checks
CELL_MODELS  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_MODELS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(sram)_c2_bm_bist.v) \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

XCHECK_BENCH := checks/reset_xcheck_tb.sv
XCHECK_CASES := $(sort $(wildcard tests/cases/reset_xcheck/*.args))
XCHECK_BUG   := tests/cases/reset_xcheck/dem_out_tvalid_without_reset.patch
XCHECK_BAD   := $(CHECKS)/xcheck_bad

# The netlist under the scan flush, the placed one by default. The stitch
# step's report gives the chain lengths that every netlist must keep.
SCAN_NETLIST ?= $(FLOW)/place.v
SCAN_REPORT  ?= $(FLOW)/reports/scan_chains.txt
SCAN_BENCH   := checks/scan_flush_tb.sv
SCAN_WORK    := $(CHECKS)/scan_flush_$(basename $(notdir $(SCAN_NETLIST)))
SCAN_BAD     := $(CHECKS)/scan_flush_bad
SCAN_SWAP    := 1:800 2:760

.PHONY: xcheck xcheck-bad scan-flush scan-flush-bad

$(FLOW)/place.v: $(FLOW)/place.odb ;

$(FLOW)/final.v: $(FLOW)/final.odb ;

$(FLOW)/reports/scan_chains.txt: $(FLOW)/scan_stitch.odb ;

# Four-state reset simulation of the RTL, one run for each reset case
xcheck:
	rm -rf $(CHECKS)/xcheck
	mkdir -p $(CHECKS)/xcheck
	test -n "$(XCHECK_CASES)"
	for case in $(XCHECK_CASES); do \
	  name=$$(basename $$case .args); \
	  log=$(CHECKS)/xcheck/$$name.log; \
	  $(call run_xcheck,$(RTL_FILES) $(KIT_MODELS) $(XCHECK_BENCH),$$log,$$(grep -v '^#' $$case)) \
	    || { grep -m 20 -A 1 'XCHECK' $$log; tail -n 3 $$log; exit 1; }; \
	  grep -q '^XCHECK PASS' $$log || { tail -n 20 $$log; exit 1; }; \
	  echo "$$name: $$(grep '^XCHECK PASS' $$log)"; \
	done

# The check must fail on RTL whose dem_out_tvalid register has no reset.
xcheck-bad:
	rm -rf $(XCHECK_BAD)
	mkdir -p $(XCHECK_BAD)
	cp -r rtl $(XCHECK_BAD)/rtl
	patch -s -p1 -d $(XCHECK_BAD) < $(XCHECK_BUG)
	! $(call run_xcheck,$(addprefix $(XCHECK_BAD)/,$(RTL_FILES)) $(KIT_MODELS) $(XCHECK_BENCH),$(XCHECK_BAD)/together.log,$$(grep -v '^#' tests/cases/reset_xcheck/together.args))
	grep -m 1 'XCHECK FAIL .*dem_out_tvalid unknown' $(XCHECK_BAD)/together.log
	grep '^XCHECK FAIL' $(XCHECK_BAD)/together.log

# Scan shift through every chain of a layout netlist, traced and simulated.
# SCAN_NETLIST=build/flow/final.v takes the routed netlist.
scan-flush: $(SCAN_NETLIST) $(SCAN_REPORT)
	rm -rf $(SCAN_WORK)
	mkdir -p $(SCAN_WORK)
	$(PYTHON) checks/scan_chains.py $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --plusargs $(SCAN_WORK)/chains.args > $(SCAN_WORK)/chains.txt
	cat $(SCAN_WORK)/chains.txt
	$(call run_scan_flush,$(SCAN_NETLIST) $(KIT_MODELS) $(SCAN_BENCH),$(SCAN_WORK)/flush.log,$$(cat $(SCAN_WORK)/chains.args)) \
	  || { grep -A 1 'SCAN FLUSH' $(SCAN_WORK)/flush.log; tail -n 3 $(SCAN_WORK)/flush.log; false; }
	grep '^SCAN FLUSH' $(SCAN_WORK)/flush.log
	grep -q '^chains traced' $(SCAN_WORK)/chains.txt
	grep -q '^SCAN FLUSH PASS' $(SCAN_WORK)/flush.log

# The check must fail on a netlist whose chains 1 and 2 cross.
scan-flush-bad: $(SCAN_NETLIST) $(SCAN_REPORT)
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	$(PYTHON) checks/scan_break.py $(SCAN_NETLIST) $(SCAN_BAD)/crossed.v --swap $(SCAN_SWAP)
	$(PYTHON) checks/scan_chains.py $(SCAN_BAD)/crossed.v --report $(SCAN_REPORT) \
	  --plusargs $(SCAN_BAD)/chains.args > $(SCAN_BAD)/chains.txt
	! grep -q '^chains traced' $(SCAN_BAD)/chains.txt
	! $(call run_scan_flush,$(SCAN_BAD)/crossed.v $(KIT_MODELS) $(SCAN_BENCH),$(SCAN_BAD)/flush.log,$$(cat $(SCAN_BAD)/chains.args))
	grep 'SCAN FLUSH FAIL  chain 1 .*stream of scan_in\[2\]' $(SCAN_BAD)/flush.log
	grep 'SCAN FLUSH FAIL  chain 2 .*stream of scan_in\[1\]' $(SCAN_BAD)/flush.log

ci: xcheck xcheck-bad scan-flush scan-flush-bad

# ======================================================================
# Port comparison with the release RTL
# ======================================================================

# Every run of the bench is repeated on the release RTL and on the RTL
# under test with a recorder bound to the block's ports. The runs and the
# clock period are those of the sign-off bench run.
RELEASE        := 18277d3
COMPARE        := build/compare
COMPARE_BENCH  := tb/arawana_pir_tb.sv checks/port_recorder.sv
COMPARE_RUNS   := $(shell $(PYTHON) -c 'import json; print(" ".join(entry.removeprefix("+test=") for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
COMPARE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
COMPARE_BUG    := tests/cases/compare/shade_rounding.patch

.PHONY: compare-release compare-release-bad

# Build and every run of one RTL version: $(call compare_version,RTL_FILES,DIR)
define compare_version
	$(call build_port_bench,$(KIT_MODELS) $(1) $(COMPARE_BENCH),$(2)/bench)
	rm -rf $(2)/runs
	mkdir -p $(2)/runs
	for run in $(COMPARE_RUNS); do \
	  $(call run_port_bench,$(2)/bench,+test=$$run +period_ns=$(COMPARE_PERIOD),$(2)/runs/$$run.rec,$(2)/runs/$$run.log) \
	    || echo "exit status $$?" >> $(2)/runs/$$run.log; \
	done
endef

# The release RTL is taken from its commit, so it needs the repository's
# history.
$(COMPARE)/release/runs.done: $(COMPARE_BENCH) $(wildcard tb/*.svh) design.json tools/tools.mk
	rm -rf $(COMPARE)/release
	mkdir -p $(COMPARE)/release
	git archive $(RELEASE) rtl | tar -x -C $(COMPARE)/release
	$(call compare_version,$$(ls $(COMPARE)/release/rtl/*.sv),$(COMPARE)/release)
	touch $@

compare-release: $(COMPARE)/release/runs.done checks/compare_ports.py
	$(call compare_version,$(RTL_FILES),$(COMPARE)/current)
	$(PYTHON) checks/compare_ports.py --runs "$(COMPARE_RUNS)" $(COMPARE)/release/runs $(COMPARE)/current/runs \
	  > $(COMPARE)/current/compare.txt || { cat $(COMPARE)/current/compare.txt; false; }
	cat $(COMPARE)/current/compare.txt

# The comparison must fail on release RTL whose shading lanes round the
# shade with a changed constant.
compare-release-bad: $(COMPARE)/release/runs.done checks/compare_ports.py
	rm -rf $(COMPARE)/bad
	mkdir -p $(COMPARE)/bad
	cp -r $(COMPARE)/release/rtl $(COMPARE)/bad/rtl
	patch -s -p1 -d $(COMPARE)/bad < $(COMPARE_BUG)
	$(call compare_version,$$(ls $(COMPARE)/bad/rtl/*.sv),$(COMPARE)/bad)
	! $(PYTHON) checks/compare_ports.py --runs "$(COMPARE_RUNS)" $(COMPARE)/release/runs $(COMPARE)/bad/runs \
	  > $(COMPARE)/bad/compare.txt
	cat $(COMPARE)/bad/compare.txt
	grep -q '^COMPARE FAIL' $(COMPARE)/bad/compare.txt
	grep -q '^workload  *FAIL .*readout window 0: [0-9]* of 4096 words differ' $(COMPARE)/bad/compare.txt

# ======================================================================
# Port comparison of surviving mutants
# ======================================================================

# The design and each surviving mutant of the sign-off draw repeat the
# bench runs and seeded random command sequences with the recorder bound
# to the block's ports. Odd seeds hold scan_en at 0 and even seeds toggle
# it, which opens the clock gates. Every port must match the design's.
MUTANTS          := mutant_4_pack_row_end mutant_19_bank2_read_register mutant_21_readout_gate_test_enable \
                    mutant_104_word_end
MUTANT_BUG       := bank2_read_bit_flip
MUTANT_COMPARE   := build/mutants
MUTANT_SEEDS     := 1 2 3 4 5 6 7 8
MUTANT_CYCLES    := 500000
RANDOM_BENCH     := checks/port_random_tb.sv checks/port_recorder.sv
MUTANT_RUNS      := $(COMPARE_RUNS) $(addprefix random_,$(MUTANT_SEEDS))

.PHONY: compare-mutants compare-mutants-bad

# Random sequences of one RTL version into its runs folder:
# $(call random_version,RTL_FILES,DIR)
define random_version
	$(call build_random_bench,$(KIT_MODELS) $(1) $(RANDOM_BENCH),$(2)/random)
	for seed in $(MUTANT_SEEDS); do \
	  scan=$$([ $$((seed % 2)) = 0 ] && echo +toggle_scan); \
	  $(call run_port_bench,$(2)/random,+seed=$$seed +cycles=$(MUTANT_CYCLES) $$scan +period_ns=$(COMPARE_PERIOD),$(2)/runs/random_$$seed.rec,$(2)/runs/random_$$seed.log) \
	    || echo "exit status $$?" >> $(2)/runs/random_$$seed.log; \
	done
endef

# Bench runs and random sequences compared with the design's:
# $(call compare_mutant,NAME)
define compare_mutant
	( status=0; \
	  $(PYTHON) checks/compare_ports.py --reference design --runs "$(COMPARE_RUNS)" \
	    $(MUTANT_COMPARE)/design/runs $(MUTANT_COMPARE)/$(1)/runs > $(MUTANT_COMPARE)/$(1)/compare.txt || status=1; \
	  $(PYTHON) checks/compare_ports.py --reference design --finished "SEQUENCE DONE" --runs "$(addprefix random_,$(MUTANT_SEEDS))" \
	    $(MUTANT_COMPARE)/design/runs $(MUTANT_COMPARE)/$(1)/runs >> $(MUTANT_COMPARE)/$(1)/compare.txt || status=1; \
	  exit $$status )
endef

$(MUTANT_COMPARE)/design/runs.done: $(RTL_FILES) $(COMPARE_BENCH) $(RANDOM_BENCH) $(wildcard tb/*.svh) design.json tools/tools.mk
	rm -rf $(MUTANT_COMPARE)/design
	mkdir -p $(MUTANT_COMPARE)/design
	$(call compare_version,$(RTL_FILES),$(MUTANT_COMPARE)/design)
	$(call random_version,$(RTL_FILES),$(MUTANT_COMPARE)/design)
	touch $@

# A patch that needs an offset or fuzz no longer describes its mutant.
$(MUTANT_COMPARE)/%/runs.done: tests/cases/mutants/%.patch $(RTL_FILES) $(COMPARE_BENCH) $(RANDOM_BENCH) $(wildcard tb/*.svh) design.json tools/tools.mk
	rm -rf $(MUTANT_COMPARE)/$*
	mkdir -p $(MUTANT_COMPARE)/$*
	cp -r rtl $(MUTANT_COMPARE)/$*/rtl
	patch -p1 -F0 -d $(MUTANT_COMPARE)/$* < $< > $(MUTANT_COMPARE)/$*/patch.log || { cat $(MUTANT_COMPARE)/$*/patch.log; false; }
	! grep -i 'offset\|fuzz' $(MUTANT_COMPARE)/$*/patch.log
	$(call compare_version,$(addprefix $(MUTANT_COMPARE)/$*/,$(RTL_FILES)),$(MUTANT_COMPARE)/$*)
	$(call random_version,$(addprefix $(MUTANT_COMPARE)/$*/,$(RTL_FILES)),$(MUTANT_COMPARE)/$*)
	touch $@

compare-mutants: $(MUTANT_COMPARE)/design/runs.done $(foreach mutant,$(MUTANTS),$(MUTANT_COMPARE)/$(mutant)/runs.done) checks/compare_ports.py
	echo "cycles compared: $$(awk '$$1 == "END" { sum += $$2 } END { print sum }' $(MUTANT_COMPARE)/design/runs/*.rec) for each mutant"
	status=0; \
	for mutant in $(MUTANTS); do \
	  $(call compare_mutant,$$mutant) || status=1; \
	  echo "$$mutant"; \
	  cat $(MUTANT_COMPARE)/$$mutant/compare.txt; \
	done; \
	exit $$status

# The comparison must see a planted change in bank 2's read data.
compare-mutants-bad: $(MUTANT_COMPARE)/design/runs.done $(MUTANT_COMPARE)/$(MUTANT_BUG)/runs.done checks/compare_ports.py
	! $(call compare_mutant,$(MUTANT_BUG))
	cat $(MUTANT_COMPARE)/$(MUTANT_BUG)/compare.txt
	grep -q '^COMPARE FAIL' $(MUTANT_COMPARE)/$(MUTANT_BUG)/compare.txt
	grep -q '^workload  *FAIL .*readout window 0: [0-9]* of 4096 words differ' $(MUTANT_COMPARE)/$(MUTANT_BUG)/compare.txt

# ======================================================================
# Unit comparison with the release RTL
# ======================================================================

# Each reworked unit runs beside its release version, renamed with a
# suffix, on the same seeded random stimulus, which reaches planes and
# ranges that the bench cases leave out (SUN_X is 0 in every case).
DIFF       := build/diff
DIFF_UNITS := setup raster vertex normal
DIFF_SEEDS := 1 2 3 4
DIFF_BUG   := tests/cases/diff/nx_rounding.patch
DIFF_RTL    = $(filter-out rtl/arawana_pir.sv,$(RTL_FILES))

.PHONY: diff-units diff-units-bad

$(DIFF)/release/done: $(COMPARE_BENCH)
	rm -rf $(DIFF)/release
	mkdir -p $(DIFF)/release
	git archive $(RELEASE) rtl | tar -x -C $(DIFF)/release
	sed -i -E 's/\<(pir_[a-z0-9_]+)\>/\1_release/g' $(DIFF)/release/rtl/*.sv
	touch $@

# Runs of one version against the release: $(call diff_runs,RTL,DIR,UNITS,SEEDS)
define diff_runs
	mkdir -p $(2)
	for unit in $(3); do \
	  $(call build_diff_bench,$(KIT_MODELS) $(1) $$(ls $(DIFF)/release/rtl/*.sv | grep -v arawana_pir) checks/diff/diff_$${unit}_tb.sv,diff_$${unit}_tb,$(2)/$${unit}) || exit 1; \
	  for seed in $(4); do \
	    extra=""; \
	    if [ $$unit = raster ]; then \
	      $(PYTHON) checks/diff/raster_stimulus.py --seed $$seed $(2)/raster_$$seed.txt || exit 1; \
	      extra="+stimulus=$(2)/raster_$$seed.txt"; \
	    fi; \
	    $(call run_diff_bench,$(2)/$${unit},$$seed,$$extra,$(2)/$${unit}_$$seed.log); \
	  done; \
	done
endef

diff-units: $(DIFF)/release/done checks/diff/diff_summary.py
	$(call diff_runs,$(DIFF_RTL),$(DIFF)/current,$(DIFF_UNITS),$(DIFF_SEEDS))
	$(PYTHON) checks/diff/diff_summary.py $(DIFF)/current --units "$(DIFF_UNITS)" --seeds "$(DIFF_SEEDS)" \
	  --ignore '$(DIFF_IGNORE)' | tee $(DIFF)/current/summary.txt
	grep -q '^DIFF UNITS PASS' $(DIFF)/current/summary.txt

# The comparison must fail on lanes that drop the nx rounding increment,
# which no bench case can see.
diff-units-bad: $(DIFF)/release/done checks/diff/diff_summary.py
	rm -rf $(DIFF)/bad
	mkdir -p $(DIFF)/bad
	cp -r rtl $(DIFF)/bad/rtl
	patch -s -p1 -d $(DIFF)/bad < $(DIFF_BUG)
	$(call diff_runs,$(addprefix $(DIFF)/bad/,$(DIFF_RTL)),$(DIFF)/bad/runs,raster,1)
	! $(PYTHON) checks/diff/diff_summary.py $(DIFF)/bad/runs --units raster --seeds 1 \
	  --ignore '$(DIFF_IGNORE)' > $(DIFF)/bad/summary.txt
	cat $(DIFF)/bad/summary.txt
	grep -q '^raster  *seed 1 *FAIL' $(DIFF)/bad/summary.txt

# ======================================================================
# Hand-off views
# ======================================================================

VIEWS        := build/views
VIEW_CORNERS := slow typical fast
VIEW_COMMON  := $(LAYOUT_COMMON) flow/corners.tcl flow/view_setup.tcl
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEFS   := $(VIEW_LIBS:.lib=.spef)
VIEW_SDCS    := $(foreach mode,$(MODES),$(VIEWS)/$(TOP).$(mode).sdc)

export VIEWS_BUILD := $(VIEWS)

.PHONY: views check-views check-views-bad check-clocks check-clocks-bad clock-sinks ir-pitches \
        check-cells check-cells-bad check-current check-current-bad signoff-ir

# The routed block is taken as it stands, and built first only where it
# is missing.
$(FLOW)/final.def:
	$(MAKE) $(FLOW)/final.odb

# Copy of the routed DEF, so that every view of one build comes from the
# same layout
$(VIEWS)/$(TOP).def: $(FLOW)/final.def
	mkdir -p $(VIEWS)/logs
	cp $< $@.copy
	mv $@.copy $@

# Abstract LEF, netlist, the SDC of each mode and the views' SDC
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).views.sdc $(VIEW_SDCS) &: \
    $(VIEWS)/$(TOP).def flow/view_abstract.tcl $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_COMMON)
	$(call run_view,view_abstract,abstract)

# SPEF and Liberty, one corner to a session
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP).def $(VIEWS)/$(TOP).views.sdc $(call stamp,flow/views.tcl $(VIEW_COMMON))
	$(call run_view,views,views_$*,CORNER=$*)

# Pin order along each edge, from the routed DEF
doc/pins.rst: $(VIEWS)/$(TOP).def checks/pin_order.py
	$(PYTHON) checks/pin_order.py $< -o $@

# GDS of the block with the kit's cells merged
$(VIEWS)/$(TOP).gds: $(FINAL).gds
	mkdir -p $(VIEWS)
	cp $< $@.copy
	mv $@.copy $@

# The SPEF files are kept, though other views are made from them.
.SECONDARY: $(VIEW_SPEFS)

views: $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_SPEFS) doc/pins.rst
	ls -l $^

# ======================================================================
# Abstract LEF
# ======================================================================

.PHONY: check-abstract check-abstract-bad

# The unread inputs are read from the block's unread_input allowances.
check-abstract: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).def checks/check_abstract.py
	$(PYTHON) checks/check_abstract.py $(VIEWS)/$(TOP).lef --def $(VIEWS)/$(TOP).def \
	  --block signoff/$(TOP).common.toml > $(VIEWS)/check_abstract.txt || { cat $(VIEWS)/check_abstract.txt; false; }
	cat $(VIEWS)/check_abstract.txt

# The check must fail on an abstract with an input without gate area, a
# TopMetal2 shape and no Metal5 obstruction.
check-abstract-bad: checks/check_abstract.py
	mkdir -p $(VIEWS)
	! $(PYTHON) checks/check_abstract.py tests/cases/abstract/bad_abstract.lef --unread 'cfg_awaddr[0]' \
	  > $(VIEWS)/check_abstract_bad.txt
	cat $(VIEWS)/check_abstract_bad.txt
	grep -q 'FAIL  gate area .*dem_in_tdata\[1\]' $(VIEWS)/check_abstract_bad.txt
	grep -q 'FAIL  OBS on .*missing Metal5' $(VIEWS)/check_abstract_bad.txt
	grep -q 'FAIL  nothing on TopMetal2 .*dem_out_tdata\[0\]' $(VIEWS)/check_abstract_bad.txt

# ======================================================================
# Liberty against the routed netlist
# ======================================================================

VIEW_COMPARE := $(VIEWS)/compare
VIEW_BAD     := $(VIEWS)/bad
VIEW_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_COMPARE)/$(corner).netlist.csv $(VIEW_COMPARE)/$(corner).model.csv)

# Port figures of the netlist with its SPEF, and of the model alone
$(VIEW_COMPARE)/%.netlist.csv: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/$(TOP).v flow/view_compare.tcl $(VIEW_COMMON)
	$(call run_view,view_compare,compare_$*_netlist,CORNER=$* SOURCE=netlist FIGURES=$@)

$(VIEW_COMPARE)/%.model.csv: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).v flow/view_compare.tcl $(VIEW_COMMON)
	$(call run_view,view_compare,compare_$*_model,CORNER=$* SOURCE=model MODEL=$< FIGURES=$@)

check-views: $(VIEW_FIGURES) checks/check_views.py
	$(PYTHON) checks/check_views.py \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_COMPARE)/$(corner).netlist.csv $(VIEW_COMPARE)/$(corner).model.csv) \
	  > $(VIEWS)/check_views.txt || { cat $(VIEWS)/check_views.txt; false; }
	cat $(VIEWS)/check_views.txt

# The check must fail on a slow model whose clock to output at
# dem_out_tdata[5] is 80 ps late.
check-views-bad: $(VIEW_COMPARE)/slow.netlist.csv $(VIEWS)/$(TOP)_slow.lib checks/check_views.py checks/shift_arc.py
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)
	$(PYTHON) checks/shift_arc.py $(VIEWS)/$(TOP)_slow.lib $(VIEW_BAD)/$(TOP)_slow.lib \
	  --pin 'dem_out_tdata[5]' --shift 0.080
	$(call run_view,view_compare,compare_slow_bad,CORNER=slow SOURCE=model MODEL=$(VIEW_BAD)/$(TOP)_slow.lib FIGURES=$(VIEW_BAD)/slow.model.csv)
	! $(PYTHON) checks/check_views.py --corner slow $(VIEW_COMPARE)/slow.netlist.csv $(VIEW_BAD)/slow.model.csv \
	  > $(VIEW_BAD)/check_views.txt
	cat $(VIEW_BAD)/check_views.txt
	grep -q 'FAIL  slow .*dem_out_tdata\[5\] .*output_max' $(VIEW_BAD)/check_views.txt

# ======================================================================
# Clock insertion delay and skew
# ======================================================================

CLOCK_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/clocks_$(corner).txt)

$(VIEWS)/clocks_%.txt: $(VIEWS)/$(TOP)_%.spef $(call stamp,flow/clock_report.tcl $(SDC_FUNC) $(VIEW_COMMON))
	$(call run_view,clock_report,clocks_$*,CORNER=$*)

# Every figure keeps 50 ps inside the specification's bounds at the slow
# corner, so that a metal change cannot break them.
check-clocks: $(CLOCK_REPORTS) checks/check_clocks.py
	$(PYTHON) checks/check_clocks.py --margin 0.05 $(CLOCK_REPORTS)

# Latest and earliest sinks with their paths through the tree, for diagnosis
clock-sinks: $(VIEWS)/$(TOP)_slow.spef flow/clock_sinks.tcl
	$(call run_view,clock_sinks,clock_sinks_slow,CORNER=slow)
	head -n 8 $(VIEWS)/clock_sinks_slow.txt

# The check must fail on a saved slow-corner report with 2.9 ns of insertion.
check-clocks-bad: checks/check_clocks.py
	mkdir -p $(VIEWS)
	! $(PYTHON) checks/check_clocks.py tests/cases/clocks/clocks_slow.txt > $(VIEWS)/check_clocks_bad.txt
	cat $(VIEWS)/check_clocks_bad.txt
	grep -q 'FAIL  clk .*insertion' $(VIEWS)/check_clocks_bad.txt

# ======================================================================
# Cell count
# ======================================================================

$(FLOW)/synth/summary.txt:
	$(MAKE) synth

check-cells: $(FLOW)/synth/summary.txt $(FLOW)/spares.odb checks/check_cells.py
	$(PYTHON) checks/check_cells.py $< --spares $(FLOW)/reports/spares.txt

# The check must fail on a count above the sign-off bar.
check-cells-bad: checks/check_cells.py
	mkdir -p $(VIEWS)
	! $(PYTHON) checks/check_cells.py tests/cases/cells/summary.txt > $(VIEWS)/check_cells_bad.txt
	cat $(VIEWS)/check_cells_bad.txt
	grep -q 'FAIL  logic cells' $(VIEWS)/check_cells_bad.txt
	! $(PYTHON) checks/check_cells.py tests/cases/cells/over_plan.txt > $(VIEWS)/check_cells_over_plan.txt
	cat $(VIEWS)/check_cells_over_plan.txt
	grep -q 'FAIL  logic cells .* above the planned size' $(VIEWS)/check_cells_over_plan.txt

# ======================================================================
# Strap current density
# ======================================================================

# The layout reads the technology LEF of the open flow's platform, whose
# DC limits equal the kit's.
IR_RUN    := build/signoff/ir
TECH_LEF   = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/RM_IHPSG13_$(sram)_c2_bm_bist.lef)

# Power and static drop of the routed block, which write the current of
# every supply segment
signoff-ir:
	signoff run $(SIGNOFF) --only power,ir -j $(THREADS) --out $(IR_RUN)

# Drop with the chip's TopMetal2 straps at other pitches, for integration.
# Each pitch gets a configuration of its own in the build folder.
IR_PITCHES := 400 800
IR_STUDY   := build/ir_pitch

ir-pitches: $(FLOW)/final.def signoff/power_sources.py
	mkdir -p $(IR_STUDY)
	for pitch in $(IR_PITCHES); do \
	  $(PYTHON) signoff/power_sources.py $(FLOW)/final.def $(IR_STUDY)/sources_$$pitch.toml --pitch $$pitch || exit 1; \
	  printf 'include = ["signoff/$(TOP).block.toml", "$(IR_STUDY)/sources_%s.toml"]\n\n[decks]\nextra_rules = false\n' \
	    $$pitch > $(IR_STUDY)/pitch_$$pitch.toml; \
	  signoff run $(IR_STUDY)/pitch_$$pitch.toml --only power,ir -j $(THREADS) --out build/signoff/ir_$$pitch \
	    > $(IR_STUDY)/pitch_$$pitch.log 2>&1; \
	  $(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	    print("pitch %s um: drop %.3f%% (%.2f mV)" % (sys.argv[2], figures["ir_drop_pct"], figures["ir_drop_mv"]))' \
	    build/signoff/ir_$$pitch/report.json $$pitch || { tail -n 20 $(IR_STUDY)/pitch_$$pitch.log; exit 1; }; \
	done > $(IR_STUDY)/drop.txt || { cat $(IR_STUDY)/drop.txt; false; }
	cat $(IR_STUDY)/drop.txt

# Widths come from the supply wiring of the DEF that the analysis read.
check-current: checks/check_current_density.py
	$(PYTHON) checks/check_current_density.py --lef $(TECH_LEF) --def $(IR_RUN)/layout/final.def \
	  $(addprefix --macro-lef ,$(SRAM_LEFS)) $(IR_RUN)/ir/VDD.current.csv $(IR_RUN)/ir/VSS.current.csv

# The check must fail on a Metal5 strap segment that carries 10 mA.
check-current-bad: checks/check_current_density.py
	mkdir -p $(VIEWS)
	! $(PYTHON) checks/check_current_density.py --lef $(TECH_LEF) \
	  tests/cases/current/VDD.current.csv > $(VIEWS)/check_current_bad.txt
	cat $(VIEWS)/check_current_bad.txt
	grep -q 'FAIL  VDD Metal5' $(VIEWS)/check_current_bad.txt

# ======================================================================
# Extraction against sign-off's
# ======================================================================

RC           := build/rc
RC_SIGNOFF   := build/signoff/rc
RC_CORNERS   := slow typical fast
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# Sign-off's names of the corners
SIGNOFF_CORNER_slow    := slow_1p08V_125C
SIGNOFF_CORNER_typical := typ_1p20V_25C
SIGNOFF_CORNER_fast    := fast_1p32V_m40C

.PHONY: signoff-parasitics rc-correlation rc-timing rc-correlation-bad

# The flow's extraction of the routed block at every corner, kept
$(RC)/flow_slow.spef $(RC)/flow_typical.spef $(RC)/flow_fast.spef &: $(FLOW)/final.def \
    $(call stamp,flow/rc_extract.tcl $(LAYOUT_COMMON))
	$(call run_layout,rc_extract,rc_extract,RC_BUILD=$(RC))

# Sign-off's parasitics of the same layout, with its timing of them
signoff-parasitics: $(FLOW)/final.def
	signoff run $(SIGNOFF) --only parasitics -j $(THREADS) --out $(RC_SIGNOFF)

$(RC)/correlation_%.txt: $(RC)/flow_%.spef checks/rc_correlation.py
	$(PYTHON) checks/rc_correlation.py $< $(RC_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$*).spef \
	  --def $(FLOW)/final.def --json $(RC)/correlation_$*.json > $@.new || { cat $@.new; false; }
	mv $@.new $@
	tail -n 4 $@

rc-correlation: $(foreach corner,$(RC_CORNERS),$(RC)/correlation_$(corner).txt)

# Libraries of the timing runs: the flow's, and the platform's cell
# library that sign-off reads with the kit's SRAM views
FAST_LIBS     := $(subst slow_1p08V_125C,fast_1p32V_m55C,$(subst stdcell_slow_1p08V_125C,stdcell_fast_1p32V_m40C,$(SLOW_LIBS)))
PLATFORM_slow := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(wordlist 2,99,$(SLOW_LIBS))
PLATFORM_fast := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(wordlist 2,99,$(FAST_LIBS))

# One run, compared with sign-off's own timing:
# $(call rc_timing_run,CORNER,NAME,SPEF,LIBERTY)
define rc_timing_run
	$(if $(4),LIBERTY="$(4)") MODE=func CORNER=$(1) SPEF=$(3) RC_PREFIX=$(RC)/timing_$(2) \
	  $(LAYOUT) flow/rc_timing.tcl > $(RC)/timing_$(2).log 2>&1 || { tail -n 20 $(RC)/timing_$(2).log; false; }
	$(PYTHON) checks/slack_compare.py $(RC)/timing_$(2).endpoints.tsv \
	  $(RC_SIGNOFF)/timing/func/$(SIGNOFF_CORNER_$(1))/sta.tsv --worst 5000 > $(RC)/timing_$(2).txt
	@echo "timing_$(2)"; sed -n 6,8p $(RC)/timing_$(2).txt
endef

# Endpoint slack on either extraction with either library
rc-timing: $(RC)/flow_slow.spef $(RC)/flow_fast.spef flow/rc_timing.tcl checks/slack_compare.py
	$(call rc_timing_run,slow,slow_flow_flow,$(RC)/flow_slow.spef,)
	$(call rc_timing_run,slow,slow_signoff_flow,$(RC_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef,)
	$(call rc_timing_run,slow,slow_flow_platform,$(RC)/flow_slow.spef,$(PLATFORM_slow))
	$(call rc_timing_run,slow,slow_signoff_platform,$(RC_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_slow).spef,$(PLATFORM_slow))
	$(call rc_timing_run,fast,fast_flow_flow,$(RC)/flow_fast.spef,)
	$(call rc_timing_run,fast,fast_signoff_flow,$(RC_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_fast).spef,)
	$(call rc_timing_run,fast,fast_flow_platform,$(RC)/flow_fast.spef,$(PLATFORM_fast))
	$(call rc_timing_run,fast,fast_signoff_platform,$(RC_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_fast).spef,$(PLATFORM_fast))

# The correlation must fail on a missing SPEF, on one cut inside a net,
# on one without nets and on one whose nets have no partner, and the
# slack comparison on an unparsed endpoint line.
rc-correlation-bad: checks/rc_correlation.py checks/slack_compare.py
	mkdir -p $(RC)
	$(PYTHON) checks/rc_correlation.py tests/cases/rc/estimate.spef tests/cases/rc/reference.spef > $(RC)/bad_none.txt
	! $(PYTHON) checks/rc_correlation.py tests/cases/rc/estimate.spef $(RC)/absent.spef > $(RC)/bad_absent.txt
	grep -q 'FAIL  cannot read .*absent.spef' $(RC)/bad_absent.txt
	! $(PYTHON) checks/rc_correlation.py tests/cases/rc/estimate.spef tests/cases/rc/truncated.spef > $(RC)/bad_truncated.txt
	grep -q 'FAIL  .*truncated.spef:48: file ends inside a net' $(RC)/bad_truncated.txt
	! $(PYTHON) checks/rc_correlation.py tests/cases/rc/estimate.spef tests/cases/rc/empty.spef > $(RC)/bad_empty.txt
	grep -q 'FAIL  .*empty.spef holds no net' $(RC)/bad_empty.txt
	! $(PYTHON) checks/rc_correlation.py tests/cases/rc/estimate.spef tests/cases/rc/unmatched.spef > $(RC)/bad_unmatched.txt
	grep -q "FAIL  33.33% of the reference's nets have no partner" $(RC)/bad_unmatched.txt
	! $(PYTHON) checks/slack_compare.py tests/cases/rc/bad_slack.tsv tests/cases/rc/bad_slack.tsv > $(RC)/bad_slack.txt
	grep -q 'FAIL  .*bad_slack.tsv:1: unparsed endpoint line' $(RC)/bad_slack.txt
	cat $(RC)/bad_absent.txt $(RC)/bad_truncated.txt $(RC)/bad_empty.txt $(RC)/bad_unmatched.txt $(RC)/bad_slack.txt

# ======================================================================
# Spare cells
# ======================================================================

SPARE_LIST  := $(VIEWS)/$(TOP).spares.csv
SPARE_CASES := tests/cases/spares
SPARE_BAD   := $(VIEWS)/spares_bad

.PHONY: spare-list check-spares check-spares-bad

# Hand-off list of every spare cell, from the routed DEF
$(SPARE_LIST): $(FLOW)/final.def flow/spare_list.py checks/check_spares.py flow/spare_mix.txt
	mkdir -p $(VIEWS)
	$(PYTHON) flow/spare_list.py $(FLOW)/final.def -o $@

spare-list: $(SPARE_LIST)

views: $(SPARE_LIST)

check-spares: $(SPARE_LIST) checks/check_spares.py
	$(PYTHON) checks/check_spares.py $(FLOW)/final.def --list $(SPARE_LIST) \
	  > $(VIEWS)/check_spares.txt || { cat $(VIEWS)/check_spares.txt; false; }
	cat $(VIEWS)/check_spares.txt

# The committed cases must equal their generator's output. The check must
# pass on the good case and fail on a removed cluster, a loaded spare
# output, a spare flop behind a unit clock gate, a spare flop on a running
# leaf, a tie net of nine loads, a spare gate on its tie-high net without
# a change list and a spare gate serving 17 flops.
check-spares-bad: checks/check_spares.py flow/spare_list.py flow/spare_mix.txt flow/settings.tcl \
                  $(SPARE_CASES)/make_cases.py
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	$(PYTHON) $(SPARE_CASES)/make_cases.py --out $(SPARE_BAD)/cases
	diff -r -x make_cases.py -x __pycache__ $(SPARE_CASES) $(SPARE_BAD)/cases
	$(PYTHON) checks/check_spares.py $(SPARE_CASES)/good.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/good.txt || { cat $(SPARE_BAD)/good.txt; false; }
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/cluster_removed.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/cluster_removed.txt
	cat $(SPARE_BAD)/cluster_removed.txt
	grep -q 'FAIL  cluster complete .*spare_c001_\* absent' $(SPARE_BAD)/cluster_removed.txt
	grep -q 'FAIL  distance .* beyond: ' $(SPARE_BAD)/cluster_removed.txt
	grep -q 'FAIL  hand-off count .*spare_c001_.* listed but not in the DEF' $(SPARE_BAD)/cluster_removed.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/output_loaded.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/output_loaded.txt
	cat $(SPARE_BAD)/output_loaded.txt
	grep -q 'FAIL  spare outputs open .*spare_c002_nand2_0/Y drives net' $(SPARE_BAD)/output_loaded.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/gated_leaf.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/gated_leaf.txt
	cat $(SPARE_BAD)/gated_leaf.txt
	grep -q 'FAIL  spare flop clocks .*spare_c001_flop_1 behind render_gate (sg13g2_slgcp_1) through net gclk_render, not a spare gate' \
	  $(SPARE_BAD)/gated_leaf.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/running_leaf.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/running_leaf.txt
	cat $(SPARE_BAD)/running_leaf.txt
	grep -q 'FAIL  spare flop clocks .*spare_c002_flop_0 on a running leaf: net clknet_1_1_clk reaches clk without a spare gate' \
	  $(SPARE_BAD)/running_leaf.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/tie_nine.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/tie_nine.txt
	cat $(SPARE_BAD)/tie_nine.txt
	grep -q 'FAIL  tie loads .*net spare_c001_lo_0 of spare_c001_tielo_0 has 9 loads' $(SPARE_BAD)/tie_nine.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/gate_tied_high.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/gate_tied_high.txt
	cat $(SPARE_BAD)/gate_tied_high.txt
	grep -q 'FAIL  spare gate enables .*spare_g01_cgate_0/GATE on its tie-high net spare_g01_hi_0, with no change list' \
	  $(SPARE_BAD)/gate_tied_high.txt
	grep -q 'FAIL  spare gate tie-high .*net spare_g01_hi_0 of spare_g01_tiehi_0 loads spare_g01_cgate_0/GATE' \
	  $(SPARE_BAD)/gate_tied_high.txt
	! $(PYTHON) checks/check_spares.py $(SPARE_CASES)/gate_seventeen.def --list $(SPARE_CASES)/spares.csv \
	  > $(SPARE_BAD)/gate_seventeen.txt
	cat $(SPARE_BAD)/gate_seventeen.txt
	grep -q 'FAIL  flops per spare gate .*limit 16: spare_g01_cgate_0 serves 17 flops' $(SPARE_BAD)/gate_seventeen.txt
	grep -q 'FAIL  flops per spare gate .*spare_g00_cgate_0 serves no flop' $(SPARE_BAD)/gate_seventeen.txt

ci: check-spares-bad

# ======================================================================
# Sign-off
# ======================================================================

SIGNOFF_RUN := build/signoff/$(TOP)

.PHONY: signoff own-checks scan-flush-routed signoff-release drc-extra power-groups power-branches

# The whole design from the sources to GDS and views, the sign-off
# command, then every own check, of which the strap current reads the
# sign-off run's supply currents. A failure of any of them fails the
# target at the end.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv from the run's figures.
SIGNOFF_FLAGS :=

signoff: final views doc/placement.png
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory own-checks IR_RUN=$(SIGNOFF_RUN) || status=1; \
	exit $$status

# Every check runs even when an earlier one failed, prints one line and
# keeps its log. The routed netlist's scan flush runs under its own name.
OWN_CHECKS := check-floorplan check-vertex-side xcheck check-views check-clocks check-abstract \
              check-cells check-current power-ratio spare-pool scan-flush-routed check-spares eco-masks-bad
OWN_LOGS   := $(CHECKS)/own

own-checks:
	rm -rf $(OWN_LOGS)
	mkdir -p $(OWN_LOGS)
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check, see $(OWN_LOGS)/$$check.log"; \
	  fi; \
	done | tee $(OWN_LOGS)/summary.txt
	test "$$(grep -c '^PASS' $(OWN_LOGS)/summary.txt)" = "$(words $(OWN_CHECKS))"

scan-flush-routed:
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(FLOW)/final.v

# The release bars on the same build, which leave nothing open
signoff-release:
	signoff run $(SIGNOFF) --release -j 8 --out build/signoff/release

# The kit's extra DRC rules on the routed block. They run on one core for
# over an hour, so they stay out of CI and of the whole run above.
drc-extra:
	signoff run signoff/$(TOP).drc.toml --only drc -j 4 --out build/signoff/drc_extra

# ======================================================================
# Power
# ======================================================================

# Standard-cell power of the routed block in the workload's full-load
# and idle windows, from a gate-level run of the bench on the routed
# netlist. The netlist is written with the DEF, which stands for both.
POWER         := build/power
POWER_CORNERS := typical slow fast
POWER_REPORTS := $(foreach window,load idle,$(foreach corner,$(POWER_CORNERS),$(FLOW)/reports/power_$(window)_$(corner).txt))
POWER_BENCH   := tb/arawana_pir_tb.sv $(wildcard tb/*.svh)
POWER_SOURCES := $(FLOW)/final.v $(KIT_MODELS) tb/arawana_pir_tb.sv

.PHONY: power-ratio power-ratio-bad

# Window times from a four-state run of the workload
$(POWER)/windows.txt: $(FLOW)/final.def $(POWER_BENCH)
	mkdir -p $(POWER)
	$(call run_gate_workload,$(POWER_SOURCES),$(POWER)/workload.log) \
	  || { tail -n 30 $(POWER)/workload.log; false; }
	grep -q '^BENCH PASS' $(POWER)/workload.log
	grep '^FIGURE' $(POWER)/workload.log > $@

$(POWER)/bench/bench: $(FLOW)/final.def $(POWER_BENCH) checks/power_dump_tb.sv
	$(call build_power_dump,$(POWER_SOURCES) checks/power_dump_tb.sv,$(POWER)/bench)

# The compiled run dumps from 10 ns before the load window, whose bounds
# are printed rounded to the ns, and must print the same windows.
$(POWER)/workload.vcd: $(POWER)/bench/bench $(POWER)/windows.txt
	$(call run_power_dump,$(POWER)/bench,$(POWER)/dump.log,$$(awk '$$2 == "load_start_ns" { print $$3 - 10 }' $(POWER)/windows.txt),$@.part) \
	  || { tail -n 30 $(POWER)/dump.log; false; }
	grep -q '^BENCH PASS' $(POWER)/dump.log
	grep '^FIGURE' $(POWER)/dump.log | diff $(POWER)/windows.txt -
	mv $@.part $@

# One session a window, each with every corner and two threads
$(FLOW)/reports/power_%_typical.txt $(FLOW)/reports/power_%_slow.txt $(FLOW)/reports/power_%_fast.txt: $(POWER)/workload.vcd flow/power.tcl \
    $(SDC_FUNC) $(LAYOUT_COMMON) flow/corners.tcl
	$(call run_power,$*,$(POWER)/power_$*.log,THREADS=2 DUMP=$(POWER)/workload.vcd BENCH_LOG=$(POWER)/dump.log)
	$(call check_unmatched,$(POWER)/power_$*.log)

# Goals of this release, tighter than the specification's limit: the idle
# share of the same run's full load, and full load not above release 1.5's
POWER_GOALS := --share-goal 5 --load-most typical=56.07

power-ratio: $(POWER_REPORTS) checks/check_power_ratio.py
	$(PYTHON) checks/check_power_ratio.py $(FLOW)/reports --corners $(POWER_CORNERS) $(POWER_GOALS) \
	  > $(POWER)/power_ratio.txt || { cat $(POWER)/power_ratio.txt; false; }
	cat $(POWER)/power_ratio.txt

# Idle and load power by cell group at the typical corner, with the leaf
# buffers of the spare flops apart (a report, not a check)
POWER_GROUPS := $(foreach window,load idle,$(POWER)/groups_$(window).txt)

$(POWER)/groups_%.txt: $(POWER)/workload.vcd flow/power_groups.tcl $(SDC_FUNC) $(LAYOUT_COMMON) flow/corners.tcl
	THREADS=2 WINDOW=$* DUMP=$(POWER)/workload.vcd BENCH_LOG=$(POWER)/dump.log OUTPUT=$@ \
	  $(LAYOUT) flow/power_groups.tcl > $(POWER)/groups_$*.log 2>&1 || { tail -n 30 $(POWER)/groups_$*.log; false; }
	$(call check_unmatched,$(POWER)/groups_$*.log)

power-groups: $(POWER_GROUPS)
	cat $(POWER_GROUPS)

# Clock tree power by clock, gated or ungated branch and role, with the
# buffers split by the spare flops in their fanout (a report)
POWER_BRANCHES := $(foreach window,load idle,$(POWER)/branches_$(window).txt)

$(POWER)/branches_%.txt: $(POWER)/workload.vcd flow/power_branches.tcl $(SDC_FUNC) $(LAYOUT_COMMON) flow/corners.tcl
	THREADS=2 WINDOW=$* DUMP=$(POWER)/workload.vcd BENCH_LOG=$(POWER)/dump.log OUTPUT=$@ \
	  $(LAYOUT) flow/power_branches.tcl > $(POWER)/branches_$*.log 2>&1 || { tail -n 30 $(POWER)/branches_$*.log; false; }
	$(call check_unmatched,$(POWER)/branches_$*.log)

power-branches: $(POWER_BRANCHES)
	cat $(POWER_BRANCHES)

# The check must fail on a report pair whose idle power is 20% of load.
power-ratio-bad: checks/check_power_ratio.py
	mkdir -p $(POWER)
	! $(PYTHON) checks/check_power_ratio.py tests/cases/power --corners typical $(POWER_GOALS) > $(POWER)/power_ratio_bad.txt
	cat $(POWER)/power_ratio_bad.txt
	grep -q 'FAIL  typical  idle .* 20.0% of load' $(POWER)/power_ratio_bad.txt
	grep -q 'FAIL  typical  idle share 20.00%, release goal at most 5.0%' $(POWER)/power_ratio_bad.txt

# The spare pool in the idle window, this release's goal
SPARE_POOL_MOST := 0.1

.PHONY: spare-pool spare-pool-bad

spare-pool: $(POWER)/branches_idle.txt checks/check_spare_pool.py
	$(PYTHON) checks/check_spare_pool.py $(POWER)/branches_idle.txt --most $(SPARE_POOL_MOST)

# The check must fail on release 1.5's pool, whose flops ran on every edge.
spare-pool-bad: checks/check_spare_pool.py
	mkdir -p $(POWER)
	! $(PYTHON) checks/check_spare_pool.py tests/cases/power/branches_idle.txt --most $(SPARE_POOL_MOST) \
	  > $(POWER)/spare_pool_bad.txt
	cat $(POWER)/spare_pool_bad.txt
	grep -q 'FAIL  spare pool 1.991 mW in 344 cells, idle window' $(POWER)/spare_pool_bad.txt

ci: spare-pool-bad
include eco/metal.mk
