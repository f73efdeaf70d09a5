# ==============================================================================
# clock_stage_views.tcl  --  netlist and estimated SPEF of a clock-tree database
# ==============================================================================

# Stands in for the routed netlist and SPEF while a level has no routing.
# Parasitics are the placement estimates that the clock tree step timed with.

source flow/lib/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::flow_build/clock.odb"}]
if {![file exists $database]} {
    puts "clock_stage_views: no database $database"
    exit 2
}

read_views
read_db $database
read_sdc [env_setting FLOW_SDC]
source $::platform_dir/setRC.tcl

write_verilog $::flow_build/clock.v
estimate_parasitics -placement -spef_file $::flow_build/clock.spef

foreach file [list $::flow_build/clock.v $::flow_build/clock.spef] {
    if {![file exists $file] || [file size $file] == 0} {
        puts "clock_stage_views: $file not written"
        exit 2
    }
}
puts "clock_stage_views: $::flow_level netlist and SPEF from $database"
exit 0
