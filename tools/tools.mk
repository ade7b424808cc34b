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

# $(call simulate_random_start,SEED,MODULES): an RTL run in which every
# register below each of MODULES starts at a random value drawn from SEED.
# The simulator calls this option a trial and says so in its log.
simulate_random_start = $(SIMULATOR) sim --threads 2 --build-threads 2 --two-state=random:$(1) \
                        $(foreach module,$(2),--two-state-module $(module))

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

# $(call equivalence_rules,TARGET,TOP,NETLIST,SYNTH_DIR,FOLDER[,BOXES,SOURCES,STAMP]):
# proves a laid-out netlist equal to the RTL, with scan held off, from a
# reset of both domains long enough to pass the reset synchronizers.
# Registers that no reset sets may start anywhere, and an x that the RTL
# leaves open may take any value; without these the search runs out of
# time. The RTL's scan_out is tied low, so it leaves the reference, and
# the copy of the netlist keeps it as an internal wire. The modules named
# in BOXES stay black boxes, compared at their pins. SOURCES replaces the
# RTL, for example by a patched copy whose STAMP stands for its files. The
# checker refuses inputs in its own folder and paths through links, so the
# inputs are copied one folder below the real path of FOLDER. It drops the
# fill, tap and decap cells of a routed netlist itself.
define equivalence_rules
$(5)/in/reference.v: $(or $(8),$$(call content,$(or $(7),$(RTL_FILES)))) $(3) \
        $(call equivalence_renew,$(5),$(3) $(addprefix box:,$(6)) $(or $(7),$(RTL_FILES)))
	mkdir -p $(5)/in
	$(SYNTH) ref --top $(2) $(foreach box,$(6),--blackbox $(box)) \
	    $$(foreach lib,$$(LIBS) $$(MACRO_LIBS),--lib $$(lib)) \
	    --remove-port scan_out -o $$@ $(or $(7),$(RTL_FILES)) > $(5)/reference.log 2>&1
	sed -z -E -e 's/\n *scan_out,//' -e 's/,\n *scan_out\)/)/' \
	    -e 's/\n output (\[[0-9]+:0\] )?scan_out;/\n wire \1scan_out;/' $(3) > $(5)/in/netlist.v
	rm -rf $(5)/in/hints && cp -r $(4)/hints $(5)/in/hints
	printf '%s\n' $(3) $(addprefix box:,$(6)) $(or $(7),$(RTL_FILES)) > $(5)/inputs.txt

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
	    "budget_wall_s: 900" \
	    "report_json: report.json" > $$@

$(1): $(5)/job.yaml
	$$(call prove_equivalence,$(5),$(2))
endef

# $(call equivalence_renew,FOLDER,INPUTS): a prerequisite that is never up
# to date where the inputs that FOLDER lists differ from INPUTS, so that a
# netlist or sources older than the last reference still renew it
equivalence_renew = $(if $(wildcard $(1)/inputs.txt),$(if $(filter-out $(shell cat $(1)/inputs.txt),$(2))$\
                        $(filter-out $(2),$(shell cat $(1)/inputs.txt)),equivalence-inputs))

.PHONY: equivalence-inputs
equivalence-inputs:

# $(call prove_equivalence,FOLDER,NAME): runs the job of FOLDER, prints the
# checker's verdict lines and a summary, and leaves the verdict in plain
# words in FOLDER/verdict. Only exit 0 passes: 1 is a difference, and every
# other code, a time-out among them, is no answer.
prove_equivalence = ( cd -P $(1) && rm -f report.json status verdict && \
    { $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1; echo $$? > status; } && \
    if grep -qx 0 status; then tail -3 equivalence.log; else tail -20 equivalence.log; fi && \
    $(equivalence_summary) "$(2)" )

equivalence_summary = python3 -c 'import json, sys; \
    status = int(open("status").read()); \
    verdict = {0: "equivalent", 1: "not equivalent"}.get(status, "no answer"); \
    open("verdict", "w").write(verdict + "\n"); \
    report = json.load(open("report.json")); \
    points = report["comparison"]["compare_points_compared"]; \
    wall = report["resources"]["wall_s"]; \
    memory = report["resources"]["peak_rss_mb"]; \
    print(f"{sys.argv[1]}: {verdict}, {points} compare points, {wall:.0f} s, {memory} MB peak"); \
    sys.exit(status != 0)'

comma := ,
empty :=
space := $(empty) $(empty)

endif
