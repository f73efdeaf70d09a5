# ==============================================================================
# floorplan.tcl  --  rx_port outline and lane fences
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline from the netlist's own area
# ------------------------------------------------------------------------------

# Every flip-flop becomes its scan twin after the floorplan, so the outline
# is sized for the scan netlist.
set cell_area  [instance_area [$block getInsts]]
set scan_area  0.0
set db         [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.)$} [$master getName] -> edge drive vt]} {
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [microns [expr {[$twin getWidth] - [$master getWidth]}]] \
            * [microns [$master getHeight]]}]
    }
}
set core_target [expr {($cell_area + $scan_area) / $::level(utilization)}]

set grid_x $::level(grid_x)
set grid_y $::level(grid_y)
set margin_x $grid_x
set margin_y $::level(row_pitch)
set core_width  [expr {sqrt($core_target * $::level(aspect))}]
set core_height [expr {$core_target / $core_width}]
set die_width   [expr {ceil(($core_width + 2 * $margin_x) / $grid_x) * $grid_x}]
set die_height  [expr {ceil(($core_height + 2 * $margin_y) / $grid_y) * $grid_y}]
puts [format "floorplan: the netlist's own outline would be %.3f x %.3f um" $die_width $die_height]

# The outline is fixed from RTL freeze on, and the sizing above only
# checks that the netlist still fits it
if {[info exists ::level(die_width)]} {
    set die_width  $::level(die_width)
    set die_height $::level(die_height)
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site      $::level(site)
source $::platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {($cell_area + $scan_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, die %.3f x %.3f um, utilization %.3f" \
    $cell_area $scan_area $die_width $die_height $start_utilization]
if {abs($start_utilization - $::level(utilization)) > $::level(utilization_tolerance)} {
    error [format "floorplan: utilization %.3f in the fixed outline, target %.2f" \
        $start_utilization $::level(utilization)]
}

# ------------------------------------------------------------------------------
# Lane fences
# ------------------------------------------------------------------------------

# The clock net of a flip-flop, traced back through clock gates
proc clock_source_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            break
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

proc is_register {inst} {
    return [regexp {^(S?DF|ICG)} [[$inst getMaster] getName]]
}

# Logic cells whose outputs lead to the given registers, back to the
# nearest registers, clock gates or ports
proc input_cone {registers} {
    set cone {}
    set seen [dict create]
    set pending $registers
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    continue
                }
                set source [$driver getInst]
                if {[dict exists $seen $source] || [is_register $source]} {
                    continue
                }
                dict set seen $source 1
                lappend cone $source
                lappend next $source
            }
        }
        set pending $next
    }
    return $cone
}

# Logic cells that the given registers feed, up to the nearest registers,
# clock gates or ports
proc output_cone {registers} {
    set cone {}
    set seen [dict create]
    set pending $registers
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                foreach sink [$net getITerms] {
                    if {![$sink isInputSignal]} {
                        continue
                    }
                    set load [$sink getInst]
                    if {[dict exists $seen $load] || [is_register $load]} {
                        continue
                    }
                    dict set seen $load 1
                    lappend cone $load
                    lappend next $load
                }
            }
        }
        set pending $next
    }
    return $cone
}

# A lane fence holds the lane receiver and the write side of its elastic
# buffer (storage, write pointer, read-pointer synchronizer and the rx_clk
# reset synchronizer) with the logic in front of them, and the buffer's
# read multiplexer. The storage's 2,112 outputs then end inside the fence,
# and only the 34-bit read word and the pointers cross its east edge. The
# core-side registers stay outside, just east of the fence beside the
# deskew logic.
proc lane_members {lane} {
    set lane_clock {}
    foreach inst [instances_matching "u_lane$lane.*"] {
        if {[is_register $inst]} {
            set lane_clock [clock_source_net $inst]
            break
        }
    }
    if {$lane_clock eq ""} {
        error "floorplan: no register found in u_lane$lane"
    }
    set registers {}
    foreach pattern [list "u_lane$lane.*" "u_ebuf$lane.*" "u_rx_reset_sync$lane.*"] {
        foreach inst [instances_matching $pattern] {
            if {[is_register $inst] && [clock_source_net $inst] eq $lane_clock} {
                lappend registers $inst
            }
        }
    }
    set storage {}
    foreach inst $registers {
        if {[string match "u_ebuf$lane.entries*" [$inst getName]]} {
            lappend storage $inst
        }
    }
    if {[llength $storage] == 0} {
        error "floorplan: no storage register found in u_ebuf$lane"
    }
    set members [concat $registers [input_cone $registers]]
    set known [dict create]
    foreach inst $members {
        dict set known $inst 1
    }
    foreach inst [output_cone $storage] {
        if {![dict exists $known $inst]} {
            lappend members $inst
        }
    }
    return $members
}

set band_height [expr {($core_y1 - $core_y0) / $::level(lanes)}]
set fence_height [expr {[snap [expr {$band_height - $::level(fence_gap)}] $::level(row_pitch)]}]
set ::lane_bands {}

for {set lane 0} {$lane < $::level(lanes)} {incr lane} {
    set members [lane_members $lane]
    set fence_width [expr {[instance_area $members] / $::level(fence_utilization) / $fence_height}]
    set fence_width [expr {ceil($fence_width / $::level(site_width)) * $::level(site_width)}]

    # Lane 0 is northmost, as at the top
    set band_top [expr {$core_y1 - $lane * $band_height}]
    set y1 [snap [expr {$band_top - $::level(fence_gap) / 2.0}] $::level(row_pitch)]
    set y0 [expr {$y1 - $fence_height}]
    set x0 $core_x0
    set x1 [expr {$core_x0 + $fence_width}]
    lappend ::lane_bands [list [expr {$band_top - $band_height}] $band_top]

    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region lane${lane}_group]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "floorplan: fence lane%d %.2f x %.2f um at (%.2f %.2f), %d cells" \
        $lane $fence_width $fence_height $x0 $y0 [llength $members]]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       $::level(tap_distance) \
    -tapcell_master $::level(tap_cell) \
    -endcap_master  $::level(tap_cell)
