# ==============================================================================
# step_power.tcl  --  threshold swaps by slack on a signed-off layout
# ==============================================================================

source flow/lib/common.tcl
source flow/lib/timing.tcl

# Setup is judged at the slow corner and hold at the fast one, each on two
# extractions of the start layout: the sign-off command's and the flow's
# own, which the flow's reports and flat timing read. They differ on the
# top's long nets by up to 32 ps either way, so a swap must keep its paths
# clear of the band on both. Threshold swaps keep every footprint and pin,
# so the parasitics hold for the changed layout too.
foreach lef [env_setting FLOW_LEF] {
    read_lef $lef
}
define_corners slow fast flow_slow flow_fast
foreach {corner libraries} {slow SLOW fast FAST flow_slow SLOW flow_fast FAST} {
    foreach lib [env_setting FLOW_LIBERTY_$libraries] {
        read_liberty -corner $corner $lib
    }
}
read_db [env_setting POWER_START]
set ::clock_tree_built 1
read_spef -corner slow      [env_setting POWER_SPEF_SLOW]
read_spef -corner fast      [env_setting POWER_SPEF_FAST]
read_spef -corner flow_slow [env_setting POWER_SPEF_FLOW]
read_spef -corner flow_fast [env_setting POWER_SPEF_FLOW]
read_constraints

# Early and late paths are derated apart, as in sign-off
set_operating_conditions -analysis_type on_chip_variation

set ::power(ladder) {SL L R}
set ::power(eps)    0.001
set ::power(smallest_batch) 8
source $::flow_level_dir/power.tcl

set setup_limit [expr {$::power(setup_floor) + $::power(band)}]
set hold_limit  [expr {$::power(hold_floor) + $::power(band)}]

# ------------------------------------------------------------------------------
# Cell groups
# ------------------------------------------------------------------------------

proc flavour {master} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
        return ""
    }
    return $vt
}

proc with_flavour {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$vt target
    return $target
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Cells go by their database names, which keep the escapes of the DEF
proc db_name {inst} {
    return [[sta::sta_to_db_inst $inst] getName]
}

set cells [dict create]
foreach inst [get_cells *] {
    dict set cells [db_name $inst] $inst
}
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [db_name $inst] 1
}

# Clock network: every cell with an output on a functional clock, and
# every cell in the fan-in of a register, clock gate or block clock pin,
# which adds the scan clock's buffers and the clock mux selects
set clock_cells [dict create]
set clock_roots {}
dict for {name inst} $cells {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master isFiller] || [$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects $inst] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            dict set clock_cells $name 1
        } elseif {$direction eq "input" && ([$master isBlock] || [dict exists $registers $name] || [string match ICG* [$master getName]])} {
            lappend clock_roots [sta::sta_to_db_pin $pin]
        }
    }
}
foreach pin [all_registers -clock_pins] {
    lappend clock_roots [sta::sta_to_db_pin $pin]
}

set visited [dict create]
while {[llength $clock_roots] > 0} {
    set iterm [lindex $clock_roots end]
    set clock_roots [lrange $clock_roots 0 end-1]
    if {$iterm eq "NULL"} {
        error "flow: a clock pin has no database terminal"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set clock_cells [$inst getName] 1
    foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        # A clock gate passes the clock on its clock pin only
        if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
            continue
        }
        lappend clock_roots $input
    }
}
puts "power: [dict size $clock_cells] clock network cells, [dict size $registers] registers"

# Cells that a level keeps out: the cones between its ports and their
# first registers, forward from an input and back from an output
set kept [dict create]
proc keep_cone {term direction} {
    set nets [list [$term getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        if {$direction eq "forward"} {
            set next [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        } else {
            set driver [driver_of $net]
            set next [expr {$driver eq "" ? {} : [list $driver]}]
        }
        foreach iterm $next {
            set inst [$iterm getInst]
            if {[dict exists $::kept [$inst getName]]} {
                continue
            }
            dict set ::kept [$inst getName] 1
            if {[dict exists $::registers [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {$direction eq "forward" && [$other isOutputSignal] || $direction eq "back" && [$other isInputSignal]} {
                    lappend nets [$other getNet]
                }
            }
        }
    }
}

if {[info exists ::power(kept_port_cones)]} {
    foreach term [[ord::get_db_block] getBTerms] {
        set listed 0
        foreach pattern $::power(kept_port_cones) {
            if {[string match $pattern [$term getName]]} {
                set listed 1
            }
        }
        if {[$term getSigType] in {POWER GROUND} || !$listed} {
            continue
        }
        keep_cone $term [expr {[$term getIoType] eq "INPUT" ? "forward" : "back"}]
    }
    puts "power: [dict size $kept] cells kept in the cones of the ports"
}

# ------------------------------------------------------------------------------
# Slack through a cell
# ------------------------------------------------------------------------------

# The worst path through a cell passes one of its signal pins, so the
# least pin slack of each kind is the cell's
proc cell_slack {name} {
    set setup 1e9
    set hold  1e9
    foreach pin [get_pins -of_objects [dict get $::cells $name]] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        set value [get_property $pin slack_max]
        if {$value ne "INF" && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {$value ne "INF" && $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

# Paths that stood within the band keep at least their start slack, as
# does the worst path of each kind
proc floors_held {} {
    lassign [worst_slacks] setup hold
    if {$setup < $::start_setup - $::power(eps) || $hold < $::start_hold - $::power(eps)} {
        return 0
    }
    dict for {key value} $::near_ends {
        lassign $value pin start
        if {[get_property $pin slack_[lindex $key 0]] < $start - $::power(eps)} {
            return 0
        }
    }
    return 1
}

proc worst_slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ------------------------------------------------------------------------------
# Cells on paths near the floors, and their registers' clock leaf nets
# ------------------------------------------------------------------------------

set near [dict create]
set near_nets [dict create]
set near_ends [dict create]
set leaf_nets [dict create]
foreach {side limit} [list max $setup_limit min $hold_limit] {
    set ends [find_timing_paths -path_delay $side -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 10]
    foreach path_end $ends {
        set end [[$path_end path] pin]
        dict set near_ends [list $side [get_full_name $end]] [list $end [get_property $end slack_$side]]
        foreach pin [[$path_end path] pins] {
            if {![$pin is_top_level_port]} {
                dict set near [db_name [$pin instance]] 1
            }
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL"} {
                    dict set near_nets [$net getName] $net
                }
            }
        }
        foreach pin [list [$path_end startpoint] [[$path_end path] pin]] {
            set inst [$pin instance]
            if {[$pin is_top_level_port] || ![dict exists $registers [db_name $inst]]} {
                continue
            }
            set clock_pin [[sta::sta_to_db_inst $inst] findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                dict set leaf_nets [[$clock_pin getNet] getName] [$clock_pin getNet]
            }
        }
    }
    puts "power: [llength $ends] $side paths within the band"
}
# A cell's input load moves the delay of the net that drives it, and the
# timer carries the slowest transition of any input to a cell's output, so
# the loads of those paths' nets and the drivers of their cells' other
# inputs stay too
set loads [dict create]
dict for {name net} $near_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict set loads [[$iterm getInst] getName] 1
        }
    }
}
dict for {name value} $near {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne ""} {
            dict set loads [[$driver getInst] getName] 1
        }
    }
}
set leaf_registers [dict create]
dict for {name net} $leaf_nets {
    foreach iterm [$net getITerms] {
        dict set leaf_registers [[$iterm getInst] getName] 1
    }
}
puts "power: [dict size $near] cells on paths within the band, [dict size $loads] loads and drivers of their nets, [dict size $leaf_registers] registers on their clock leaf nets, [dict size $near_ends] endpoints"

# ------------------------------------------------------------------------------
# Candidates
# ------------------------------------------------------------------------------

set candidates {}
set skipped [dict create]
set status [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isFiller] || [string match TAPCELL* $master]} {
        continue
    }
    set reason ""
    if {[dict exists $clock_cells $name]} {
        set reason clock_network
    } elseif {[dict exists $kept $name]} {
        set reason port_cone
    } elseif {[dict exists $registers $name] && !$::power(registers)} {
        set reason register
    } elseif {[dict exists $leaf_registers $name]} {
        set reason leaf_register
    } elseif {[dict exists $near $name]} {
        set reason near_floor
    } elseif {[dict exists $loads $name]} {
        set reason near_floor_load
    } elseif {[flavour $master] eq [lindex $::power(ladder) end]} {
        set reason highest
    }
    dict set status $name [expr {$reason eq "" ? "candidate" : $reason}]
    if {$reason ne ""} {
        dict incr skipped "$reason [flavour $master]"
        continue
    }
    lappend candidates $name
}
dict for {key count} $skipped {
    puts "power: kept $count ($key)"
}
puts "power: [llength $candidates] candidates"

# Groups, areas and slack of the start layout, which the power breakdown
# sums the sign-off command's power table by
set channel [open $::flow_build/power_groups.tsv w]
puts $channel [join {instance master group area_um2 setup_ps hold_ps status} \t]
dict for {name inst} $cells {
    set db [sta::sta_to_db_inst $inst]
    set master [$db getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[$master getType] ne "CORE" || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    } elseif {[dict exists $clock_cells $name]} {
        set group clock
    } elseif {[dict exists $registers $name]} {
        set group register
    } else {
        set group logic
    }
    set area [format %.4f [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
    lassign [cell_slack $name] setup hold
    set state [expr {[dict exists $status $name] ? [dict get $status $name] : "-"}]
    puts $channel [join [list $name [$master getName] $group $area [format %.3f $setup] [format %.3f $hold] $state] \t]
}
close $channel

# ------------------------------------------------------------------------------
# Swaps in batches by slack
# ------------------------------------------------------------------------------

lassign [worst_slacks] start_setup start_hold
puts [format "power: start worst setup %.3f ps, hold %.3f ps" $start_setup $start_hold]

set original [dict create]
foreach name $candidates {
    dict set original $name [get_property [dict get $cells $name] ref_name]
}
set changed [dict create]
set locked [dict create]
set log [open $::flow_build/power_batches.txt w]
puts $log [format "%-6s %-6s %8s %8s %8s %12s %12s" pass tier tried backed reverted setup_ps hold_ps]

proc set_master {name master} {
    replace_cell [dict get $::cells $name] [lindex [get_lib_cells */$master] 0]
}

proc revert {name} {
    set_master $name [dict get $::original $name]
    dict unset ::changed $name
    dict set ::locked $name 1
}

# Paths that fell into the band are repaired by reverting the changed
# cells on them, those of the newest batch first, until none is left
proc repair_band {batch} {
    set total 0
    while {1} {
        set fallen {}
        foreach name [dict keys $::changed] {
            lassign [cell_slack $name] setup hold
            if {$setup < $::setup_limit || $hold < $::hold_limit} {
                lappend fallen $name
            }
        }
        if {[llength $fallen] == 0} {
            return $total
        }
        set newest [lmap name $fallen { expr {$name in $batch ? $name : [continue]} }]
        if {[llength $newest] > 0} {
            set fallen $newest
        }
        foreach name $fallen {
            revert $name
        }
        incr total [llength $fallen]
    }
}

# A batch goes on, and the paths that it took into the band are repaired.
# If it still moves a floor path, it goes back, and its halves are tried
# again down to a few cells, which then stay as they are.
proc try_batch {batch target} {
    foreach name $batch {
        set_master $name [with_flavour [dict get $::original $name] $target]
        dict set ::changed $name 1
    }
    set reverted [repair_band $batch]
    if {[floors_held]} {
        return [list 0 $reverted]
    }
    lassign [worst_slacks] setup hold
    foreach name $batch {
        if {[dict exists $::changed $name]} {
            set_master $name [dict get $::original $name]
            dict unset ::changed $name
        }
    }
    if {[llength $batch] <= $::power(smallest_batch)} {
        puts [format "power: %d cells stay, as they moved a path within the band (worst setup %.3f ps, hold %.3f ps)" [llength $batch] $setup $hold]
        foreach name $batch {
            dict set ::locked $name 1
        }
        return [list [llength $batch] $reverted]
    }
    set half [expr {[llength $batch] / 2}]
    set backed 0
    foreach part [list [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]] {
        lassign [try_batch $part $target] part_backed part_reverted
        incr backed $part_backed
        incr reverted $part_reverted
    }
    return [list $backed $reverted]
}

# One flavour step per pass: the highest flavour first, then the middle one
# for the cells that the highest could not take
foreach {pass target} {1 R 2 L} {
    if {$pass == 2} {
        set locked [dict create]
    }
    foreach tier $::power(tiers) {
        set batch {}
        foreach name $candidates {
            if {[dict exists $changed $name] || [dict exists $locked $name]} {
                continue
            }
            set now [get_property [dict get $cells $name] ref_name]
            set here [lsearch $::power(ladder) [flavour $now]]
            set there [lsearch $::power(ladder) $target]
            if {$there <= $here} {
                continue
            }
            lassign [cell_slack $name] setup hold
            if {$setup >= $setup_limit + $tier && $hold >= $hold_limit} {
                lappend batch $name
            }
        }
        if {[llength $batch] == 0} {
            continue
        }
        lassign [try_batch $batch $target] backed reverted
        lassign [worst_slacks] setup hold
        puts $log [format "%-6s %-6s %8d %8d %8d %12.3f %12.3f" $pass $tier [llength $batch] $backed $reverted $setup $hold]
        flush $log
    }
}
close $log

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

lassign [worst_slacks] end_setup end_hold
puts [format "power: end worst setup %.3f ps, hold %.3f ps, %d cells changed" $end_setup $end_hold [dict size $changed]]
if {![floors_held]} {
    error "flow: the swaps moved a path that stood within the band"
}

# ------------------------------------------------------------------------------
# Fast port paths
# ------------------------------------------------------------------------------

# A level may name ports whose cells up to their registers go to SLVT after
# the swaps, to give setup to a budget that flat timing of the hierarchy
# reads worse than the level alone. The hold that this costs must leave
# fast_port_hold ps at the fast corner on both extractions.
if {[info exists ::power(fast_port_paths)]} {
    foreach net [port_path_nets $::power(fast_port_paths)] {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $pin]
            set name [db_name $cell]
            set master [get_property $cell ref_name]
            if {[flavour $master] in {"" SL}} {
                continue
            }
            if {![dict exists $original $name]} {
                dict set original $name $master
                dict set cells $name $cell
            }
            set_master $name [with_flavour $master SL]
            dict set changed $name 1
            puts "power: $name from $master to SLVT on a fast port path"
        }
    }
    foreach corner {fast flow_fast} {
        set path_end [lindex [find_timing_paths -path_delay min -corner $corner -group_path_count 1] 0]
        set hold [sta::time_sta_ui [$path_end slack]]
        if {$hold < $::power(fast_port_hold)} {
            error [format "flow: the fast port paths leave hold at %.3f ps at corner %s" $hold $corner]
        }
    }
    lassign [worst_slacks] end_setup end_hold
    puts [format "power: with the fast port paths, worst setup %.3f ps, hold %.3f ps" $end_setup $end_hold]
}

set channel [open $::flow_build/power_cells.txt w]
foreach name [lsort [dict keys $changed]] {
    lassign [cell_slack $name] setup hold
    puts $channel [format "%-60s %-28s %-28s %10.3f %10.3f" $name [dict get $original $name] \
        [get_property [dict get $cells $name] ref_name] $setup $hold]
}
close $channel

save_stage patch
