# ===========================================================================
# tools.mk   Synthesis, layout and equivalence tool commands
# ===========================================================================

ifndef tools_mk_included
tools_mk_included := 1

TOOLS_DIR       ?= tools

SYNTH           := gatesyn
LAYOUT          := laypnr
EQUIVALENCE     := eqcheck
SIMULATOR       := poppy

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,LOG): runs the synthesis script on the exported DESIGN,
# RTL_FILES, SDC_FILE and SYNTH_DIR.
synthesize = $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1

# $(call reference,TOP,FILES,BLACKBOXES,REMOVED_PORTS,OUT): the RTL as a flat
# word-level reference for the equivalence check.
reference = $(SYNTH) ref --top $(1) $(foreach box,$(3),--blackbox $(box)) \
    $(foreach lib,$(LIBS) $(MACRO_LIBS),--lib $(lib)) \
    $(foreach port,$(4),--remove-port $(port)) -o $(5) $(2)

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Command lines of the project's own checks; the scripts add the file list
# and the top.
SIMULATE_RTL     ?= $(SIMULATOR) sim --threads 2 --build-threads 2
SIMULATE_NETLIST ?= $(SIMULATOR) sim -nospecify --threads 4 --build-threads 4

# $(call simulate_random_start,SEED,MODULE): an RTL run in which every
# register below MODULE starts at a random value drawn from SEED. The
# simulator calls this option a trial and says so in its log.
simulate_random_start = $(SIMULATOR) sim --threads 2 --build-threads 2 --two-state=random:$(1) --two-state-module $(2)

# A netlist run whose flops start at random values and that writes the
# activity below {scope} from {from_ps} until it stops at {to_ps}, exiting 1.
# The power check fills in the fields in braces and adds the file list, the
# top and the plusargs.
SIMULATE_ACTIVITY ?= $(SIMULATE_NETLIST) -initreg random:1 --cache {cache} --activity {activity} \
                     --activity-scope {scope} --activity-from {from_ps} -timeout {to_ps}

# $(call build_traced_bench,FOLDER,FILES): the testbench as a C++ model
# with SAIF tracing, under the harness among FILES, as FOLDER/power_bench.
# The flow exports LIBS, which the C++ link would take as input.
build_traced_bench = env -u LIBS -u MACRO_LIBS $(SIMULATOR) verilate --cc --exe --build -j 2 --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
    --trace-saif --trace-underscore --prefix Vbench --top-module ppe_tb -o power_bench --Mdir $(1) \
    -Itb -Irtl $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG): one stage in a fresh session. The threads are
# pinned so that a stage repeats exactly.
layout = $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equivalence_rules,TARGET,TOP,NETLIST,SYNTH_DIR,FOLDER): proves a
# laid-out netlist equal to the RTL, with scan held off, from a reset of
# both domains long enough to pass the reset synchronizers. Registers that
# no reset sets may start anywhere, and an x that the RTL leaves open may
# take any value; without these the search runs out of time. The RTL's
# scan_out is tied low, so it leaves the reference as it has left the
# netlist. The checker refuses inputs in its own folder and paths through
# links, so the inputs are copied one folder below the real path of FOLDER.
define equivalence_rules
$(5)/in/reference.v: $$(call content,$(RTL_FILES)) $(3)
	mkdir -p $(5)/in
	$(SYNTH) ref --top $(2) $$(foreach lib,$$(LIBS) $$(MACRO_LIBS),--lib $$(lib)) \
	    --remove-port scan_out -o $$@ $(RTL_FILES) > $(5)/reference.log 2>&1
	cp $(3) $(5)/in/netlist.v
	rm -rf $(5)/in/hints && cp -r $(4)/hints $(5)/in/hints

$(5)/job.yaml: $(5)/in/reference.v $$(call content,$(TOOLS_DIR)/tools.mk)
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: $(2)" \
	    "verilog_design2_top: $(2)" \
	    "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(LIBS) $$(MACRO_LIBS)))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: [core_clk, ring_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "reset: {core_rst_n: 0, ring_rst_n: 0}" \
	    "reset_cycles: 8" \
	    "unset_registers: chosen_after_reset" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 900" > $$@

$(1): $(5)/job.yaml
	cd -P $(5) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	    || { tail -20 equivalence.log; exit 1; }
	tail -3 $(5)/equivalence.log
endef

comma := ,
empty :=
space := $(empty) $(empty)

endif
