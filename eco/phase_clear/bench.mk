# ----------------------------------------------------------------------
# bench.mk    Release 1.5 bench on both RTLs and netlists
# ----------------------------------------------------------------------

ECO_BENCH_TOP := $(ECO_SRC)/tb/arawana_pir_tb.sv
ECO_SUMMARY   := $(ECO_CASE)/bench_14.py
ECO_RUNS      := $(COMPARE_RUNS)

.PHONY: eco-bench eco-bench-14 eco-bench-14-bad eco-compare eco-compare-bad eco-gate-case eco-gate-case-14

# ======================================================================
# Patched bench on both RTLs
# ======================================================================

# Every run of the patched bench on one RTL: $(call eco_bench_runs,RTL_FILES,DIR)
define eco_bench_runs
	$(call build_bench,$(KIT_MODELS) $(1) $(ECO_BENCH_TOP),$(ECO_SRC)/tb,$(2)/bench)
	rm -rf $(2)/runs
	mkdir -p $(2)/runs
	for run in $(ECO_RUNS); do \
	  $(call run_bench,$(2)/bench,+test=$$run +max_errors=100,$(2)/runs/$$run.log) \
	    || echo "exit status $$?" >> $(2)/runs/$$run.log; \
	done
	touch $(2)/runs.done
endef

$(ECO)/bench/runs.done: $(ECO_SRC)/applied
	$(call eco_bench_runs,$(ECO_RTL),$(ECO)/bench)

$(ECO)/bench_14/runs.done: $(ECO_SRC)/applied
	$(call eco_bench_runs,$(FROZEN_RTL),$(ECO)/bench_14)

# The patched bench on the patched RTL: every run passes.
eco-bench: $(ECO)/bench/runs.done $(ECO_SUMMARY)
	$(PYTHON) $(ECO_SUMMARY) --release 1.5 --runs "$(ECO_RUNS)" $(ECO)/bench/runs > $(ECO)/bench/summary.txt \
	  || { cat $(ECO)/bench/summary.txt; false; }
	cat $(ECO)/bench/summary.txt

# The patched bench on the release 1.4 RTL. The render after an odd
# history must fail by its cycle count and a QUEUE_LEVEL read, and every
# other case and check must pass.
eco-bench-14: $(ECO)/bench_14/runs.done $(ECO_SUMMARY)
	$(PYTHON) $(ECO_SUMMARY) --release 1.4 --runs "$(ECO_RUNS)" $(ECO)/bench_14/runs > $(ECO)/bench_14/summary.txt \
	  || { cat $(ECO)/bench_14/summary.txt; false; }
	cat $(ECO)/bench_14/summary.txt

# The release 1.4 summary must fail on the runs of the patched RTL, where
# the case passes, and on logs with a check failed outside the cases and
# a run without its verdict.
ECO_BENCH_BAD := tests/cases/phase_clear_bench

eco-bench-14-bad: $(ECO)/bench/runs.done $(ECO_SUMMARY)
	! $(PYTHON) $(ECO_SUMMARY) --release 1.4 --runs "$(ECO_RUNS)" $(ECO)/bench/runs > $(ECO)/bench/summary_bad.txt
	cat $(ECO)/bench/summary_bad.txt
	grep -q '^history  *narrow  *fail  *pass .*UNEXPECTED' $(ECO)/bench/summary_bad.txt
	! $(PYTHON) $(ECO_SUMMARY) --release 1.4 --runs "$(ECO_RUNS)" $(ECO_BENCH_BAD) > $(ECO)/bench/summary_bad_logs.txt
	cat $(ECO)/bench/summary_bad_logs.txt
	grep -q '^Other failed checks: 1$$' $(ECO)/bench/summary_bad_logs.txt
	grep -q '^Run peak: no verdict, expected BENCH PASS' $(ECO)/bench/summary_bad_logs.txt

# ======================================================================
# Port comparison with the release 1.4 RTL
# ======================================================================

# The twelve runs on both RTLs with the port recorder, once with the
# release 1.4 bench and once with the patched bench.
ECO_COMPARE    := $(ECO)/compare
ECO_PORT_BENCH := $(ECO_SRC)/tb/arawana_pir_tb.sv checks/port_recorder.sv

$(ECO_COMPARE)/bench_15/%/runs.done: COMPARE_BENCH      := $(ECO_PORT_BENCH)
$(ECO_COMPARE)/bench_15/%/runs.done: PORT_BENCH_INCLUDE := $(ECO_SRC)/tb

$(ECO_COMPARE)/bench_14/rtl_14/runs.done $(ECO_COMPARE)/bench_15/rtl_14/runs.done: $(ECO_SRC)/applied
	$(call compare_version,$(FROZEN_RTL),$(@D))
	touch $@

$(ECO_COMPARE)/bench_14/rtl_15/runs.done $(ECO_COMPARE)/bench_15/rtl_15/runs.done: $(ECO_SRC)/applied
	$(call compare_version,$(ECO_RTL),$(@D))
	touch $@

# Runs that differ from release 1.4, each with its cause. In the reverse
# run the render of sun_max follows that of reverse, which leaves setup's
# pairing odd. Release 1.4 keeps it, so that render takes one cycle more
# and the paced stream moves, with equal windows and registers. The narrow
# run's renders of narrow2, narrow3 and clamp_albedo follow an odd history
# as well, but their extra cycle does not reach the ports.
ECO_TIMING := --timing 'reverse=render of sun_max after the odd pairing that the render of reverse leaves'
ECO_FAILS  := --bench-fails 'narrow=render after an odd history, failing on release 1.4 by design'

# The comparison's own verdict is left to compare_14.py, which fails on
# a report without its closing line.
eco-compare: $(foreach bench,14 15,$(foreach rtl,14 15,$(ECO_COMPARE)/bench_$(bench)/rtl_$(rtl)/runs.done)) \
    $(ECO_CASE)/compare_14.py checks/compare_ports.py
	for bench in 14 15; do \
	  $(PYTHON) checks/compare_ports.py --reference 'release 1.4' --runs "$(COMPARE_RUNS)" \
	    $(ECO_COMPARE)/bench_$$bench/rtl_14/runs $(ECO_COMPARE)/bench_$$bench/rtl_15/runs \
	    > $(ECO_COMPARE)/bench_$$bench/compare.txt || true; \
	done
	$(PYTHON) $(ECO_CASE)/compare_14.py --runs "$(COMPARE_RUNS)" $(ECO_TIMING) \
	  $(ECO_COMPARE)/bench_14/compare.txt > $(ECO_COMPARE)/bench_14/summary.txt \
	  || { cat $(ECO_COMPARE)/bench_14/compare.txt $(ECO_COMPARE)/bench_14/summary.txt; false; }
	$(PYTHON) $(ECO_CASE)/compare_14.py --runs "$(COMPARE_RUNS)" $(ECO_TIMING) $(ECO_FAILS) \
	  $(ECO_COMPARE)/bench_15/compare.txt > $(ECO_COMPARE)/bench_15/summary.txt \
	  || { cat $(ECO_COMPARE)/bench_15/compare.txt $(ECO_COMPARE)/bench_15/summary.txt; false; }
	@echo "Release 1.4 bench, release 1.4 RTL against release 1.5 RTL"
	@cat $(ECO_COMPARE)/bench_14/summary.txt
	@echo
	@echo "Release 1.5 bench, release 1.4 RTL against release 1.5 RTL"
	@cat $(ECO_COMPARE)/bench_15/summary.txt

# The patched bench's report read with the expectations of the release
# 1.4 bench must fail on the narrow run.
eco-compare-bad: eco-compare
	! $(PYTHON) $(ECO_CASE)/compare_14.py --runs "$(COMPARE_RUNS)" $(ECO_TIMING) \
	  $(ECO_COMPARE)/bench_15/compare.txt > $(ECO_COMPARE)/bench_15/summary_bad.txt
	cat $(ECO_COMPARE)/bench_15/summary_bad.txt
	grep -q '^narrow  *identical  *bench .*UNEXPECTED' $(ECO_COMPARE)/bench_15/summary_bad.txt

# ======================================================================
# Render after an odd history on a routed netlist
# ======================================================================

# The narrow run reduced to the timing case, in four states with the
# kit's cell and SRAM models. ECO_GATE_NETLIST names the netlist that
# must pass.
ECO_GATE         := $(ECO)/gate
ECO_GATE_NETLIST ?= $(ECO_FLOW)/final.v

# $(call eco_gate_run,NETLIST,DIR)
define eco_gate_run
	rm -rf $(2)
	mkdir -p $(2)
	$(call run_gate_bench,$(1) $(KIT_MODELS) $(ECO_BENCH_TOP),$(ECO_SRC)/tb,+test=narrow +history_only +max_errors=100,$(2)/narrow.log) \
	  || echo "exit status $$?" >> $(2)/narrow.log
endef

# On the release 1.4 routed netlist the case must fail as on its RTL.
eco-gate-case-14: $(FROZEN_FLOW)/final.v $(ECO_SRC)/applied $(ECO_SUMMARY)
	$(call eco_gate_run,$(FROZEN_FLOW)/final.v,$(ECO_GATE)/release_14)
	$(PYTHON) $(ECO_SUMMARY) --release 1.4 --runs narrow --cases history $(ECO_GATE)/release_14 \
	  > $(ECO_GATE)/release_14/summary.txt || { cat $(ECO_GATE)/release_14/summary.txt; false; }
	cat $(ECO_GATE)/release_14/summary.txt

eco-gate-case: $(ECO_GATE_NETLIST) $(ECO_SRC)/applied $(ECO_SUMMARY)
	$(call eco_gate_run,$(ECO_GATE_NETLIST),$(ECO_GATE)/netlist)
	$(PYTHON) $(ECO_SUMMARY) --release 1.5 --runs narrow --cases history $(ECO_GATE)/netlist \
	  > $(ECO_GATE)/netlist/summary.txt || { cat $(ECO_GATE)/netlist/summary.txt; false; }
	echo "netlist $(ECO_GATE_NETLIST)" | cat - $(ECO_GATE)/netlist/summary.txt

# The RTL checks of the ECO's bench in continuous integration. The
# gate-level case needs a routed netlist, which CI does not build.
ci: eco-bench eco-bench-14 eco-bench-14-bad eco-compare eco-compare-bad
