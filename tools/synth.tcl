# ===========================================================================
# synth.tcl   gatesyn script: scan-ready netlist of one level
# ===========================================================================

set design   $::env(DESIGN)
set out_dir  $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner in LVT, RVT and SLVT. The first file sets the time unit (ps),
# so the banks' view, in ns, comes last.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Flip-flops without a scan twin stay out, and so do the scan cells, which
# the layout puts in after the floorplan.
set_dont_use $::env(DONT_USE)
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------

# Registers keep the names and values of the source, also those that are
# constant or equal from reset on, so that the sign-off rtl check can pair
# them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No inferred clock gates. An inferred gate ties its test enable low, which
# stops its registers in scan shift, and its enable lacks the synchronized
# reset that every gate of the source carries.
set_clock_gating -off

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Kit cells that the source instantiates stay: clock gates, also those that
# are always enabled, and the tie cells and read terms of REVISION. Its
# spare ties drive nothing until a metal-only change connects them.
set instantiated_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $instantiated_cells]} {
    set_dont_touch $instantiated_cells
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

set_layout_estimate -figures {leak_price 0.12}
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

write_netlist $out_dir/$design.v
write_hints $out_dir/hints
