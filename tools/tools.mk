# ----------------------------------------------------------------------
# tools.mk    Tool commands of the implementation flow
# ----------------------------------------------------------------------

# ======================================================================
# Commands
# ======================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr -exit
EQUIVALENCE := $(PYTHON) tools/equivalence.py
VIEWER      := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit

# The layout tool's own commands, which layout stages call at hooks
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# ======================================================================
# Recipes
# ======================================================================

# Synthesis, failing on an SDC line that it could not run
define run_synthesis
	mkdir -p $(FLOW)/synth
	rm -rf $(FLOW)/synth/stages
	$(SYNTHESIS) tools/synth.tcl > $(FLOW)/synth/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW)/synth/synth.log; false; }
	! grep -E 'SDC-00[0-9].*constraints/' $(FLOW)/synth/synth.log
	$(PYTHON) tools/register_names.py --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --netlist $(SYNTH_DIR)/$(TOP).gates.v --out $(NETLIST) --table $(SYNTH_DIR)/renamed.tsv \
	  --work $(SYNTH_DIR)/reader $(RTL_FILES)
	$(SYNTHESIS) counts $(addprefix --lib ,$(SLOW_LIBS)) --top $(TOP) \
	  -o $(FLOW)/synth/cell_counts.txt $(NETLIST) > /dev/null 2>&1
	$(PYTHON) tools/cell_summary.py $(FLOW)/synth/cell_counts.txt > $(FLOW)/synth/summary.txt
	cat $(FLOW)/synth/summary.txt
endef

# One layout stage: $(call run_layout,STAGE,LOG,VARIABLES)
define run_layout
	mkdir -p $(FLOW)/reports
	$(3) $(LAYOUT) flow/$(1).tcl > $(FLOW)/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW)/$(2).log; false; }
endef

# The timer's warnings for a constraint whose object list is empty
define check_unmatched
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)
endef

# eqcheck of a layout netlist against the RTL, scan held off:
# $(call prove_netlist,NETLIST,STAGES,WORK,RTL,LOG)
define prove_netlist
	$(EQUIVALENCE) --top $(TOP) --netlist $(1) --stages $(2) \
	  --work $(3) $(addprefix --lib ,$(SLOW_LIBS)) --clock clk --clock cfg_clk \
	  --hold scan_en=0 --remove-port scan_out --threads $(THREADS) --budget 1200 \
	  --renamed $(dir $(2))renamed.tsv \
	  $(4) > $(5) 2>&1 || { tail -n 30 $(5); false; }
	tail -n 1 $(5)
endef

# The last layout netlist of the flow
run_equivalence = $(call prove_netlist,$(FLOW)/place.v,$(FLOW)/synth/stages,$(FLOW)/eqcheck,$(RTL_FILES),$(FLOW)/eqcheck.log)

# ======================================================================
# Own checks
# ======================================================================

SIMULATOR := poppy

# Four-state simulation, in which registers, latches and memories start
# unknown. The kit's cell library is read for the cells a design uses,
# with its timing blocks off, and the SRAM models in their functional form.
FOUR_STATE = $(SIMULATOR) sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads $(THREADS) \
             -v $(CELL_MODELS)

# Reset simulation of the RTL: $(call run_xcheck,SOURCES,LOG,PLUSARGS)
run_xcheck = $(FOUR_STATE) --top reset_xcheck_tb $(1) $(3) > $(2) 2>&1

# Scan shift through a netlist: $(call run_scan_flush,SOURCES,LOG,PLUSARGS)
run_scan_flush = $(FOUR_STATE) --top scan_flush_tb $(1) $(3) > $(2) 2>&1

# Bench compiled with the port recorder: $(call build_port_bench,SOURCES,DIR)
# Registers start random, with the seed of the sign-off bench run. Its
# include files come from PORT_BENCH_INCLUDE, tb by default.
define build_port_bench
	rm -rf $(2)
	mkdir -p $(2)
	$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module arawana_pir_tb \
	  -I$(or $(PORT_BENCH_INCLUDE),tb) -v $(CELL_MODELS) $(1) -j $(THREADS) --Mdir $(2) -o bench > $(2)/build.log 2>&1 \
	  || { tail -n 30 $(2)/build.log; false; }
endef

# Bench of a patched copy, whose include files come from the copy:
# $(call build_bench,SOURCES,INCLUDE_DIR,DIR). Registers start random,
# as in the sign-off bench run.
define build_bench
	rm -rf $(3)
	mkdir -p $(3)
	$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module arawana_pir_tb \
	  -I$(2) -v $(CELL_MODELS) $(1) -j $(THREADS) --Mdir $(3) -o bench > $(3)/build.log 2>&1 \
	  || { tail -n 30 $(3)/build.log; false; }
endef

# One run of that bench: $(call run_bench,DIR,PLUSARGS,LOG)
run_bench = timeout 300 $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1

# Random sequence driver compiled with the port recorder, registers
# starting as in the port bench: $(call build_random_bench,SOURCES,DIR)
define build_random_bench
	rm -rf $(2)
	mkdir -p $(2)
	$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module port_random_tb \
	  -v $(CELL_MODELS) $(1) -j $(THREADS) --Mdir $(2) -o bench > $(2)/build.log 2>&1 \
	  || { tail -n 30 $(2)/build.log; false; }
endef

# One run with its port record: $(call run_port_bench,DIR,PLUSARGS,RECORD,LOG)
# The time limit ends a run that hangs without advancing its cycles.
run_port_bench = timeout 300 $(1)/bench +verilator+seed+1 $(2) +port_record=$(3) > $(4) 2>&1

# Unit comparison bench: $(call build_diff_bench,SOURCES,TOP,DIR)
build_diff_bench = rm -rf $(3) && mkdir -p $(3) && { $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --top-module $(2) \
  -v $(CELL_MODELS) $(1) -j $(THREADS) --Mdir $(3) -o bench > $(3)/build.log 2>&1 \
  || { tail -n 30 $(3)/build.log; false; }; }

# One seed of a unit comparison, its exit status beside the log:
# $(call run_diff_bench,DIR,SEED,PLUSARGS,LOG)
run_diff_bench = timeout 300 $(1)/bench +verilator+seed+$(2) +verilator+quiet +seed=$(2) $(3) > $(4) 2>&1; echo $$? > $(4).status

# The simulator's own line at the end of a run
DIFF_IGNORE := ^- .*: Verilog \$$finish

# One stage of the hand-off views: $(call run_view,STAGE,LOG,VARIABLES)
define run_view
	mkdir -p $(VIEWS)/logs
	$(3) $(LAYOUT) flow/$(1).tcl > $(VIEWS)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(VIEWS)/logs/$(2).log; false; }
endef

# ======================================================================
# Power
# ======================================================================

# The workload on a netlist in four states: $(call run_gate_workload,SOURCES,LOG)
run_gate_workload = $(FOUR_STATE) --top arawana_pir_tb -Itb $(1) +test=workload > $(2) 2>&1

# One bench run on a netlist in four states, with the include files of a
# patched copy: $(call run_gate_bench,SOURCES,INCLUDE_DIR,PLUSARGS,LOG)
run_gate_bench = $(FOUR_STATE) --top arawana_pir_tb -I$(2) $(1) $(3) > $(4) 2>&1

# The workload compiled with a dump of the block: $(call build_power_dump,SOURCES,DIR)
# In compiled form the simulator ignores the level of $dumpvars and
# $dumpoff, so the depth is given here (harness, bench, block) and the
# dump runs to the end. Its SAIF counts the time before the dump opens,
# so activity is taken from the VCD. Nets named with a leading
# underscore are kept.
define build_power_dump
	rm -rf $(2)
	mkdir -p $(2)
	$(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
	  --trace-vcd --trace-underscore --trace-depth 3 --top-module power_dump_tb \
	  -Itb -v $(CELL_MODELS) $(1) -j $(THREADS) --Mdir $(2) -o bench > $(2)/build.log 2>&1 \
	  || { tail -n 30 $(2)/build.log; false; }
endef

# $(call run_power_dump,DIR,LOG,FROM_NS,VCD)
run_power_dump = $(1)/bench +test=workload +dump_from_ns=$(3) +dump_file=$(4) > $(2) 2>&1

# One window of the power analysis: $(call run_power,WINDOW,LOG,VARIABLES)
define run_power
	mkdir -p $(FLOW)/reports
	$(3) WINDOW=$(1) $(LAYOUT) flow/power.tcl > $(2) 2>&1 \
	  || { tail -n 30 $(2); false; }
endef
