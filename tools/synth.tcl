# ==============================================================================
# synth.tcl  --  gatesyn synthesis of one level
# ==============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top       [setting SYNTH_TOP]
set netlist   [setting SYNTH_NETLIST]
set reports   [setting SYNTH_REPORTS]
set sdc       [setting SYNTH_SDC]
file mkdir $reports

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set_thread_count [setting SYNTH_THREADS 8]

# The first library sets the time unit, so the kit's cells go ahead of the
# macros, whose Liberty is in ns.
read_liberty {*}[setting SYNTH_LIBERTY]
if {[info exists ::env(SYNTH_MACRO_LIBERTY)] && $::env(SYNTH_MACRO_LIBERTY) ne ""} {
    read_liberty {*}$::env(SYNTH_MACRO_LIBERTY)
}
read_lef {*}[setting SYNTH_LEF]

set_dont_use [setting SYNTH_DONT_USE]

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach module [setting SYNTH_BLACKBOX none] {
    if {$module ne "none"} {
        lappend rtl_options -blackbox $module
    }
}
foreach assignment [setting SYNTH_PARAMETERS none] {
    if {$assignment ne "none"} {
        lappend rtl_options -parameter $assignment
    }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers stay as written, so that the sign-off structure check can pair
# every flip-flop with its source and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The design is flattened with a dot between levels, as the constraints and
# the sign-off tools name registers in the flat netlist.
set_flatten_separator .

set_clock_gating -cells [setting SYNTH_CLOCK_GATE]

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc

synthesize -effort [setting SYNTH_EFFORT medium]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $netlist
report_results                   > $reports/results.rpt
report_cell_usage -flat          > $reports/cells.rpt
report_checks -path_count 20     > $reports/paths.rpt
report_estimate -path_count 4    > $reports/estimate.rpt
write_register_record $reports/registers.tsv
