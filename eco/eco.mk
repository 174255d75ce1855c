# ----------------------------------------------------------------------
# eco.mk    Release 1.3: the mask coverage ECO on the release 1.2 layout
# ----------------------------------------------------------------------
#
# The sources of release 1.2 stay in rtl/, model/ and tb/. The ECO's
# changes are patches in eco/mask_coverage/, applied here to a copy in
# build/eco/src, from which the ECO's bench, synthesis and layout start.

ECO         := build/eco

# The release 1.2 build. Target-specific values of FLOW and NETLIST reach
# the prerequisites of the ECO's stages, so these are fixed here.
FROZEN_FLOW    := $(FLOW)
FROZEN_NETLIST := $(NETLIST)
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/mask_coverage/*.patch))
ECO_COPIED  := $(RTL_FILES) $(sort $(wildcard model/*.py)) $(sort $(wildcard tb/*.sv tb/*.svh)) design.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

# The copy is rebuilt whole, and a patch that does not apply cleanly
# (a reject or an offset) fails it.
$(ECO_SRC)/applied: $(call stamp,$(ECO_COPIED) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$p > $(ECO_SRC)/$$(basename $$p).log 2>&1 \
	    || { cat $(ECO_SRC)/$$(basename $$p).log; exit 1; }; \
	  ! grep -E 'offset|fuzz|FAILED|saving rejects' $(ECO_SRC)/$$(basename $$p).log || exit 1; \
	done
	touch $@

# ======================================================================
# Synthesis of the patched RTL
# ======================================================================

ECO_FLOW    := $(ECO)/flow
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_FLOW)/synth/$(TOP).synth.v

ifndef ECO_OWN

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

# The same script and constraints as release 1.2, on the patched copy
$(ECO_NETLIST): FLOW      := $(ECO_FLOW)
$(ECO_NETLIST): NETLIST   := $(ECO_NETLIST)
$(ECO_NETLIST): SYNTH_DIR := $(ECO_FLOW)/synth
$(ECO_NETLIST): RTL_FILES := $(ECO_RTL)
# Synthesis is redone for a change of the patched RTL's content only.
$(call stamp,$(ECO_RTL)): $(ECO_SRC)/applied

$(ECO_NETLIST): $(call stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl)
	$(run_synthesis)

endif

# ======================================================================
# Model, cases and bench
# ======================================================================

# The copy's case folder is the repository's, so that the patched model
# reads and writes the committed cases in place.
define eco_case_link
	mkdir -p $(ECO_SRC)/tests
	ln -sfn $(CURDIR)/tests/cases $(ECO_SRC)/tests/cases
endef

.PHONY: eco-model-test eco-cases eco-bench eco-bench-12 eco-bench-12-bad

eco-model-test: $(ECO_SRC)/applied
	$(eco_case_link)
	$(PYTHON) $(ECO_SRC)/model/test_model.py

# The patched model writes every case, the mask coverage cases included,
# and none of them may differ from the committed files.
eco-cases: $(ECO_SRC)/applied
	$(eco_case_link)
	$(PYTHON) $(ECO_SRC)/model/make_cases.py
	test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; false; }

ECO_RUNS      := $(shell $(PYTHON) -c 'import json; print(" ".join(entry.removeprefix("+test=") for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_BENCH_TOP := $(ECO_SRC)/tb/arawana_pir_tb.sv
ECO_SUMMARY   := eco/mask_coverage/bench_12.py

# Every run of the patched bench on one RTL: $(call eco_bench_runs,RTL_FILES,DIR)
define eco_bench_runs
	$(call build_bench,$(KIT_MODELS) $(1) $(ECO_BENCH_TOP),$(ECO_SRC)/tb,$(2)/bench)
	rm -rf $(2)/runs
	mkdir -p $(2)/runs
	for run in $(ECO_RUNS); do \
	  $(call run_bench,$(2)/bench,+test=$$run +max_errors=100,$(2)/runs/$$run.log) \
	    || echo "exit status $$?" >> $(2)/runs/$$run.log; \
	done
endef

# The patched bench on the patched RTL: every run passes.
eco-bench: $(ECO_SRC)/applied $(ECO_SUMMARY)
	$(call eco_bench_runs,$(ECO_RTL),$(ECO)/bench)
	$(PYTHON) $(ECO_SUMMARY) --rtl 1.3 $(ECO)/bench/runs > $(ECO)/bench/summary.txt \
	  || { cat $(ECO)/bench/summary.txt; false; }
	cat $(ECO)/bench/summary.txt

# The patched bench on the release 1.2 RTL. A case whose window differs
# from the release 1.2 reading must fail there by exactly the pixels that
# its case.txt gives, and every other case and check must pass.
eco-bench-12: $(ECO_SRC)/applied $(ECO_SUMMARY)
	$(call eco_bench_runs,$(RTL_FILES),$(ECO)/bench_12)
	$(PYTHON) $(ECO_SUMMARY) --rtl 1.2 $(ECO)/bench_12/runs > $(ECO)/bench_12/summary.txt \
	  || { cat $(ECO)/bench_12/summary.txt; false; }
	cat $(ECO)/bench_12/summary.txt

# The same comparison on the runs of the patched RTL must fail, since
# there the cases pass.
eco-bench-12-bad: eco-bench
	! $(PYTHON) $(ECO_SUMMARY) --rtl 1.2 $(ECO)/bench/runs > $(ECO)/bench/summary_bad.txt
	cat $(ECO)/bench/summary_bad.txt
	grep -q '^mask_reset_core .*pass .*UNEXPECTED' $(ECO)/bench/summary_bad.txt

# The second make of the own checks takes the ECO's layout as built.
ifndef ECO_OWN

# ======================================================================
# Layout
# ======================================================================

# The ECO starts from the routed database of release 1.2, which make
# rebuilds from the frozen sources.
ECO_START     := $(FROZEN_FLOW)/final.odb
ECO_EDITS     := $(ECO_FLOW)/eco_edits.tcl
ECO_FINAL     := $(ECO_FLOW)/final/$(TOP)
ECO_REGISTERS := control.mask_extent_* normal.carry[[]0[]][[]1[6-9][]]* normal.carry[[]0[]][[]2[0-3][]]*
ECO_LIBS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(filter-out $(firstword $(SLOW_LIBS)),$(SLOW_LIBS))

.PHONY: eco-plan eco-layout eco-gds eco-final

eco-plan: $(ECO_EDITS)

eco-layout: $(ECO_FLOW)/final.odb

eco-gds: $(ECO_FINAL).gds

# The new flops sit beside the region copies that they load from.
$(ECO_EDITS): $(ECO_NETLIST) $(ECO_START) $(call stamp,flow/eco_cones.py)
	mkdir -p $(ECO_FLOW)/reports
	$(PYTHON) flow/eco_cones.py --new $(ECO_NETLIST) --start $(FROZEN_FLOW)/final.v --def $(FROZEN_FLOW)/final.def \
	  --lib $(ECO_LIBS) --registers $(foreach register,$(ECO_REGISTERS),'$(register)') \
	  --near 'control\.mask_extent_(w|h)\[(\d)\]\$$_DFFE_PP_=control.region_\1[\2]$$_DFFE_PP_' \
	         'control\.mask_extent_valid.*=control.region_w[0]$$_DFFE_PP_' \
	  --scan-twins sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2 \
	  --chains-in $(FROZEN_FLOW)/reports/scan_chains.txt --chains-out $(ECO_FLOW)/reports/scan_chains.txt \
	  --tcl $@.new --report $(ECO_FLOW)/reports/eco_plan.txt
	mv $@.new $@

$(ECO_FLOW)/reports/scan_chains.txt: $(ECO_EDITS) ;

$(ECO_FLOW)/final.odb: FLOW := $(ECO_FLOW)
$(ECO_FLOW)/final.odb: FLOW_BUILD := $(ECO_FLOW)
$(ECO_FLOW)/final.odb: NETLIST := $(ECO_NETLIST)
$(ECO_FLOW)/final.odb: $(ECO_EDITS) $(call stamp,flow/eco_layout.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,eco_layout,eco_layout,THREADS=$(BACKEND_THREADS) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS))
	$(call check_unmatched,$(ECO_FLOW)/eco_layout.log)
	cat $(ECO_FLOW)/reports/eco_plan.txt

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.def: $(ECO_FLOW)/final.odb ;

$(ECO_FINAL).gds: $(ECO_FLOW)/final.odb $(call stamp,flow/gds.py)
	$(PYTHON) flow/gds.py $(ECO_FINAL).def $@ --top $(TOP)

$(ECO_FINAL).png: $(ECO_FINAL).gds $(call stamp,flow/layout_picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_picture.py -rd gds_file=$< -rd png_file=$@

# Extracted timing of the ECO block, one mode and corner to a session
ECO_ROUTE_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/route_timing_$(mode)_$(corner).txt))

$(ECO_FLOW)/reports/route_timing_%.txt: FLOW := $(ECO_FLOW)
$(ECO_FLOW)/reports/route_timing_%.txt: FLOW_BUILD := $(ECO_FLOW)
$(ECO_FLOW)/reports/route_timing_%.txt: NETLIST := $(ECO_NETLIST)
$(ECO_FLOW)/reports/route_timing_%.txt: $(ECO_FLOW)/final.odb $(call stamp,flow/route_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(BACKEND_COMMON))
	$(call run_layout,route_timing,route_timing_$*,THREADS=$(BACKEND_THREADS) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))
	$(call check_unmatched,$(ECO_FLOW)/route_timing_$*.log)
	@echo "$*: $$(tr '\n' ' ' < $@)"

eco-final: $(ECO_FINAL).gds $(ECO_FINAL).png $(ECO_ROUTE_TIMING)

endif

# ======================================================================
# Sign-off configuration's design file
# ======================================================================

# The design file of the patched copy, with its paths from the root
.PHONY: eco-design
eco-design: $(ECO)/design.json

$(ECO)/design.json: $(ECO_SRC)/applied
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  fix = lambda p: p if p.startswith("tests/") else sys.argv[2] + "/" + p; \
	  d["files"] = [fix(p) for p in d["files"]]; d["inc"] = [fix(p) for p in d["inc"]]; \
	  b = d["bench"]; b["files"] = [fix(p) for p in b["files"]]; b["inc"] = [fix(p) for p in b["inc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@

# ======================================================================
# Equivalence of the ECO netlist with the patched RTL
# ======================================================================

# Two proofs in series: the patched synthesis against the patched RTL,
# then the ECO's routed netlist against that synthesis. Proved directly
# against the RTL, the routed netlist left points undecided within the
# budget. Clock gates are taken as enables, so a new flop on a gated leaf
# is a mismatch. The bad case moves the extent's valid flop onto a leaf
# behind the sweep unit's gate: the second proof must fail and name that
# flop's clock as the point that differs.
.PHONY: eco-equivalence eco-equivalence-bad

eco-equivalence: $(ECO_FLOW)/final.odb
	$(call prove_netlist,$(ECO_NETLIST),$(ECO_FLOW)/synth/stages,$(ECO)/proof_synth,$(ECO_RTL),$(ECO)/proof_synth.log)
	$(call prove_netlist,$(ECO_FLOW)/final.v,$(ECO_FLOW)/synth/stages,$(ECO)/proof_final,$(ECO_NETLIST),$(ECO)/proof_final.log)

eco-equivalence-bad: $(ECO_FLOW)/final.odb checks/reclock.py
	mkdir -p $(ECO)/gated_leaf
	$(PYTHON) checks/reclock.py $(ECO_FLOW)/final.v $(ECO)/gated_leaf/final.v \
	  --instance 'control.mask_extent_valid$$_DFFE_PP_' --like 'sweep.decide_first_row$$_DFFE_PP_'
	! $(call prove_netlist,$(ECO)/gated_leaf/final.v,$(ECO_FLOW)/synth/stages,$(ECO)/gated_leaf/proof,$(ECO_NETLIST),$(ECO)/gated_leaf/proof.log)
	$(call proof_names_clock,control.mask_extent_valid$$_DFFE_PP_,$(ECO)/gated_leaf/proof.log)

# ======================================================================
# Own checks on the ECO layout
# ======================================================================

# The views, clock, abstract, current, power and scan checks are the
# release's own targets, run by a second make on the ECO's files. The
# ECO's routed database is taken as it stands there.
ECO_SIGNOFF     := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_RUN := build/signoff/$(TOP)_eco
ECO_OWN_LOGS    := $(ECO)/checks/own
ECO_TAKEN       := $(ECO_NETLIST) $(ECO_FLOW)/reports/scan_chains.txt $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FINAL).gds $(ECO_FLOW)/synth/summary.txt
ECO_MAKE         = $(MAKE) --no-print-directory ECO_OWN=1 FLOW=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) \
                   RTL_FILES='$(ECO_RTL)' VIEWS=$(ECO)/views POWER=$(ECO)/power CHECKS=$(ECO)/checks \
                   IR_RUN=$(ECO_SIGNOFF_RUN) SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.txt \
                   $(addprefix -o ,$(ECO_TAKEN))

ECO_OWN_CHECKS := eco-check-floorplan eco-check-vertex-side eco-xcheck eco-check-views eco-check-clocks \
                  eco-check-abstract eco-check-cells eco-check-current eco-power-ratio eco-scan-flush-routed

.PHONY: eco-own-checks eco-views $(ECO_OWN_CHECKS)

# Starting utilization is that of the placement the ECO keeps. The
# vertex unit's cells are named as in the release's synthesis, whose
# cells the ECO layout keeps.
eco-check-floorplan:
	$(PYTHON) checks/check_floorplan.py $(ECO_FLOW)/final.def --start-def $(FROZEN_FLOW)/place.def

eco-check-vertex-side:
	$(PYTHON) flow/unit_side.py $(FROZEN_NETLIST) $(ECO_FLOW)/final.def --max-south 0

eco-xcheck:
	$(ECO_MAKE) xcheck

eco-check-views eco-check-clocks eco-check-abstract eco-check-current eco-power-ratio:
	$(ECO_MAKE) $(patsubst eco-%,%,$@)

eco-check-cells:
	$(PYTHON) checks/check_cells.py $(ECO_FLOW)/synth/summary.txt

eco-scan-flush-routed:
	$(ECO_MAKE) scan-flush SCAN_NETLIST=$(ECO_FLOW)/final.v

# Hand-off views of the ECO block
eco-views:
	$(ECO_MAKE) $(ECO)/views/$(TOP).gds $(ECO)/views/$(TOP).lef $(ECO)/views/$(TOP).v \
	  $(foreach mode,$(MODES),$(ECO)/views/$(TOP).$(mode).sdc) \
	  $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/$(TOP)_$(corner).lib $(ECO)/views/$(TOP)_$(corner).spef)

eco-own-checks:
	rm -rf $(ECO_OWN_LOGS)
	mkdir -p $(ECO_OWN_LOGS)
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(ECO_OWN_LOGS)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check, see $(ECO_OWN_LOGS)/$$check.log"; \
	  fi; \
	done | tee $(ECO_OWN_LOGS)/summary.txt
	test "$$(grep -c '^PASS' $(ECO_OWN_LOGS)/summary.txt)" = "$(words $(ECO_OWN_CHECKS))"

# ======================================================================
# Sign-off runs of the ECO alone
# ======================================================================

.PHONY: eco-bench-signoff eco-early eco-drc-extra

# The patched bench, coverage and mutants, as CI runs them
eco-bench-signoff: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco_bench

# Constraints of the ECO on its synthesized netlist
eco-early: $(ECO_NETLIST) $(ECO)/design.json
	signoff run $(ECO_SIGNOFF) --early $(ECO_NETLIST) -j $(THREADS) --out build/signoff/eco_early

# The kit's extra DRC rules on the ECO layout, once for the release
eco-drc-extra: $(ECO)/design.json
	signoff run signoff/$(TOP)_eco.drc.toml --only drc -j 4 --out build/signoff/eco_drc_extra

# The ECO's part of continuous integration
ci: eco-src eco-model-test eco-cases eco-bench-signoff eco-bench-12 eco-early

# Worst setup and hold into and out of the ECO's registers at each corner
ECO_PATHS := $(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/eco_paths_$(corner).txt)

$(ECO_FLOW)/reports/eco_paths_%.txt: FLOW := $(ECO_FLOW)
$(ECO_FLOW)/reports/eco_paths_%.txt: $(ECO_FLOW)/final.odb $(call stamp,flow/eco_paths.tcl)
	$(call run_layout,eco_paths,eco_paths_$*,FLOW_BUILD=$(ECO_FLOW) THREADS=$(BACKEND_THREADS) CORNER=$* LAYOUT=$(ECO_FLOW)/final.def OUTPUT=$@)
	cat $@

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)

# ======================================================================
# Port comparison of the ECO's surviving mutants
# ======================================================================

# Mutants 4 and 104 of the draw on the patched RTL write partly packed
# mask words. Their ports are compared with the patched design's over
# the patched bench's runs and the random sequences, which cut sweeps by
# both resets and by REGION_ERR.
ECO_MUTANTS := eco_mutant_4_pack_row_end eco_mutant_104_word_end

.PHONY: eco-compare-mutants eco-compare-mutants-bad

eco-compare-mutants eco-compare-mutants-bad: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) MUTANT_SOURCE=$(ECO_SRC)/rtl MUTANT_DESIGN='$(ECO_RTL)' \
	  MUTANTS='$(ECO_MUTANTS)' MUTANT_COMPARE=$(ECO)/mutants \
	  COMPARE_BENCH='$(ECO_SRC)/tb/arawana_pir_tb.sv checks/port_recorder.sv' PORT_BENCH_INCLUDE=$(ECO_SRC)/tb

# Placement picture of the ECO block for the README, its new cells in green
.PHONY: eco-picture
eco-picture: doc/placement_eco.png

doc/placement_eco.png: $(ECO_FLOW)/final.def $(call stamp,flow/placement_picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/placement_picture.py -rd def_file=$< -rd png_file=$@ \
	  -rd highlight='^(eco_mask_|control\.mask_extent_)'
