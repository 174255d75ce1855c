# ----------------------------------------------------------------------
# eco.mk    Release 1.5: metal-only ECO on the release 1.4 layout
# ----------------------------------------------------------------------
#
# The sources of release 1.4 stay in rtl/, model/ and tb/. The ECO's
# changes are patches in eco/phase_clear/, applied here to a copy in
# build/eco/src, from which the ECO's bench and synthesis start. The
# layout is the release 1.4 routed database, changed in metal and vias
# only, as eco/phase_clear/changes.txt lists.

ECO         := build/eco
ECO_CASE    := eco/phase_clear
ECO_CHANGES := $(ECO_CASE)/changes.txt

# The release 1.4 build. Target-specific values of FLOW and NETLIST reach
# the prerequisites of the ECO's stages, so these are fixed here.
FROZEN_FLOW    := $(FLOW)
FROZEN_NETLIST := $(NETLIST)
FROZEN_RTL     := $(RTL_FILES)
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_CASE)/*.patch))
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
ECO_RESYNTH := $(ECO_FLOW)/synth/$(TOP).synth.v
ECO_NETLIST := $(ECO_FLOW)/patched/$(TOP).synth.v

ifndef ECO_OWN

.PHONY: eco-synth eco-resynth

eco-synth: $(ECO_NETLIST)

eco-resynth: $(ECO_RESYNTH)

# The same script and constraints as release 1.4, on the patched copy.
# The cone of setup.phase in this netlist is the reference for the spare
# mapping. Elsewhere its structure differs from release 1.4's, and the
# sign-off equivalence left 27 vertex multiplier registers undecided
# against it, so the ECO is compared with the patched netlist below.
$(ECO_RESYNTH): FLOW      := $(ECO_FLOW)
$(ECO_RESYNTH): NETLIST   := $(ECO_RESYNTH)
$(ECO_RESYNTH): SYNTH_DIR := $(ECO_FLOW)/synth
$(ECO_RESYNTH): RTL_FILES := $(ECO_RTL)
# Synthesis is redone for a change of the patched RTL's content only.
$(call stamp,$(ECO_RTL)): $(ECO_SRC)/applied

$(ECO_RESYNTH): $(call stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl tools/register_names.py)
	$(run_synthesis)

# The release 1.4 synthesis with the change list's logic, the ECO's
# synthesized netlist for sign-off. The sign-off equivalence check proves
# the ECO's routed netlist equal to it, and the rtl check compares that
# routed netlist with the patched RTL.
ECO_SYNTH_CHANGES := $(ECO_CASE)/synth_changes.txt

$(ECO_NETLIST): $(FROZEN_NETLIST) $(call stamp,$(ECO_SYNTH_CHANGES) flow/eco_netlist.py)
	mkdir -p $(@D)
	$(PYTHON) flow/eco_netlist.py $(FROZEN_NETLIST) $(ECO_SYNTH_CHANGES) -o $@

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
# Layout
# ======================================================================

ifndef ECO_OWN

# The ECO starts from the routed database of release 1.4, which make
# rebuilds from the mainline sources.
ECO_START := $(FROZEN_FLOW)/final.odb
ECO_FINAL := $(ECO_FLOW)/final/$(TOP)

.PHONY: eco-layout eco-gds eco-final

eco-layout: $(ECO_FLOW)/final.odb

eco-gds: $(ECO_FINAL).gds

$(ECO_FLOW)/final.odb: FLOW       := $(ECO_FLOW)
$(ECO_FLOW)/final.odb: FLOW_BUILD := $(ECO_FLOW)
$(ECO_FLOW)/final.odb: NETLIST    := $(ECO_NETLIST)
$(ECO_FLOW)/final.odb: $(ECO_START) $(call stamp,$(ECO_CHANGES) flow/eco_metal.tcl flow/supplies.tcl $(SDC_FUNC) $(BACKEND_COMMON))
	$(call run_layout,eco_metal,eco_metal,THREADS=$(BACKEND_THREADS) ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES))
	$(call check_unmatched,$(ECO_FLOW)/eco_metal.log)
	cat $(ECO_FLOW)/reports/eco_changes.txt

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.def $(ECO_FINAL).def: $(ECO_FLOW)/final.odb ;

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

# Setup and hold through each net of the change list at each corner, and
# the block's worst setup path
ECO_PATHS := $(foreach corner,$(CORNERS),$(ECO_FLOW)/reports/eco_paths_$(corner).txt)

ifndef ECO_OWN
$(ECO_FLOW)/reports/eco_paths_%.txt: FLOW := $(ECO_FLOW)
$(ECO_FLOW)/reports/eco_paths_%.txt: $(ECO_FLOW)/final.odb $(call stamp,flow/eco_paths.tcl $(ECO_CHANGES))
	$(call run_layout,eco_paths,eco_paths_$*,FLOW_BUILD=$(ECO_FLOW) THREADS=$(BACKEND_THREADS) CORNER=$* \
	  LAYOUT=$(ECO_FLOW)/final.def OUTPUT=$@ ECO_CHANGES=$(ECO_CHANGES))
	cat $@
endif

.PHONY: eco-paths
eco-paths: $(ECO_PATHS)

# ======================================================================
# Own checks on the ECO layout
# ======================================================================

# The views, clock, abstract, current, power and scan checks are the
# release's own targets, run by a second make on the ECO's files. The
# ECO's routed database is taken as it stands there. Scan chains and
# placement are release 1.4's, which the ECO keeps.
ECO_SIGNOFF     := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_RUN := build/signoff/$(TOP)_eco
ECO_OWN_LOGS    := $(ECO)/checks/own
ECO_TAKEN       := $(ECO_NETLIST) $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v \
                   $(ECO_FLOW)/final/$(TOP).gds
ECO_MAKE         = $(MAKE) --no-print-directory ECO_OWN=1 FLOW=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) \
                   RTL_FILES='$(ECO_RTL)' VIEWS=$(ECO)/views POWER=$(ECO)/power CHECKS=$(ECO)/checks \
                   IR_RUN=$(ECO_SIGNOFF_RUN) SCAN_REPORT=$(FROZEN_FLOW)/reports/scan_chains.txt \
                   $(addprefix -o ,$(ECO_TAKEN))

# The second make takes the ECO's layout as given (-o), so its views and
# power would not follow a changed layout. Both are cleared when the
# layout's DEF changes.
ECO_TAKEN_STAMP := $(ECO)/taken.sha

ifndef ECO_OWN
$(ECO_TAKEN_STAMP): $(ECO_FLOW)/final.def
	if ! sha256sum $(ECO_FLOW)/final.def | cmp -s - $@; then \
	  rm -rf $(ECO)/views $(ECO)/power; \
	  sha256sum $(ECO_FLOW)/final.def > $@; \
	fi
endif

ECO_OWN_CHECKS := eco-check-floorplan eco-xcheck eco-check-views eco-check-clocks eco-check-abstract \
                  eco-check-cells eco-check-current eco-power-ratio eco-scan-flush-routed \
                  eco-check-spares eco-check-spares-bad eco-masks eco-masks-bad

.PHONY: eco-own-checks eco-views $(ECO_OWN_CHECKS)

# The ECO keeps release 1.4's placement, so the floorplan items are read
# from the ECO's routed DEF against the start placement.
eco-check-floorplan:
	$(PYTHON) checks/check_floorplan.py $(ECO_FLOW)/final.def --start-def $(FROZEN_FLOW)/place.def

eco-xcheck:
	$(ECO_MAKE) xcheck

eco-check-views eco-check-clocks eco-check-abstract eco-check-current eco-power-ratio: $(ECO_TAKEN_STAMP)
	$(ECO_MAKE) $(patsubst eco-%,%,$@)

# The ECO's logic cells are release 1.4's, with one spare mux in use.
eco-check-cells:
	$(PYTHON) checks/check_cells.py $(FROZEN_FLOW)/synth/summary.txt --spares $(FROZEN_FLOW)/reports/spares.txt

eco-scan-flush-routed: $(ECO_TAKEN_STAMP)
	$(ECO_MAKE) scan-flush SCAN_NETLIST=$(ECO_FLOW)/final.v

# Hand-off views of the ECO block
eco-views: $(ECO_TAKEN_STAMP)
	$(ECO_MAKE) $(ECO)/views/$(TOP).gds $(ECO)/views/$(TOP).lef $(ECO)/views/$(TOP).v \
	  $(foreach mode,$(MODES),$(ECO)/views/$(TOP).$(mode).sdc) \
	  $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/$(TOP)_$(corner).lib $(ECO)/views/$(TOP)_$(corner).spef)

eco-own-checks: $(ECO_TAKEN_STAMP)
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
include eco/checks.mk
include $(ECO_CASE)/bench.mk
ci: eco-early

# Placement picture of the ECO block for the README, with the instances of
# the change list and the two registers of the new path in green
.PHONY: eco-picture
eco-picture: doc/placement_phase_eco.png

doc/placement_phase_eco.png: $(ECO_FLOW)/final.def $(ECO_CHANGES) $(call stamp,flow/placement_picture.py)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/placement_picture.py -rd def_file=$< -rd png_file=$@ \
	  -rd highlight="^($$(awk '$$1 == "pin" { print $$2 }' $(ECO_CHANGES) | sort -u | paste -sd '|')|control\.render_start\\\$$_SDFF_PP0_|setup\.phase\\\$$_DFFE_PP_)\$$"
