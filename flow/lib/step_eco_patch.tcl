# ==============================================================================
# step_eco_patch.tcl  --  patched netlist taken onto the released layout
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl
source flow/lib/functional_eco.tcl

read_views [expr {[info exists ::level(repair_corners)] ? $::level(repair_corners) : $::repair_corners}]
read_db [env_setting ECO_START]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::level(signal_layers) -clock $::level(clock_layers)

# ------------------------------------------------------------------------------
# Released cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The new netlist's gates are placed beside the cells that they feed, and
# only the nets whose pins change are routed again, from the released
# wiring. A level can hold more of its released cells in place.
set ::eco_netlist $::flow_build/patched.v
if {![flow_hook functional_patch]} {
    error "flow: no functional patch command for this tool"
}

# Released cells are held while new and resized cells are placed, so that
# they go into the sites that the fill leaves
proc eco_hold_released {status} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_released [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
            $inst setPlacementStatus $status
        }
    }
}
set ::eco_released $released
eco_hold_released FIRM
source $::flow_level_dir/patch.tcl
eco_hold_released PLACED

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set current [dict create]
foreach inst [$block getInsts] {
    dict set current [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set channel [open $::flow_build/patch_cells.txt w]
foreach name [lsort [dict keys $released]] {
    if {![dict exists $current $name]} {
        puts $channel "removed  $name [lindex [dict get $released $name] 0]"
    }
}
foreach name [lsort [dict keys $current]] {
    lassign [dict get $current $name] master x y
    if {![dict exists $released $name]} {
        puts $channel "added    $name $master"
        continue
    }
    lassign [dict get $released $name] old_master old_x old_y
    if {$old_master ne $master} {
        puts $channel "resized  $name $old_master $master"
    }
    if {$old_x != $x || $old_y != $y} {
        puts $channel "moved    $name $master [microns $old_x] [microns $old_y] [microns $x] [microns $y]"
    }
}
close $channel

write_timing_summary $::flow_build/patch_timing.rpt
save_stage patch
