# ==============================================================================
# common.tcl  --  shared procedures of the layout flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: environment variable $name is not set"
    }
    return $::env($name)
}

set ::flow_level    [env_setting FLOW_LEVEL]
set ::flow_build    [env_setting FLOW_BUILD]
set ::flow_corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set ::platform_dir  [env_setting FLOW_PLATFORM]

# Level files: flow/LEVEL, or another release's folder of them
if {[info exists ::env(FLOW_LEVEL_DIR)] && $::env(FLOW_LEVEL_DIR) ne ""} {
    set ::flow_level_dir $::env(FLOW_LEVEL_DIR)
} else {
    set ::flow_level_dir flow/$::flow_level
}
source $::flow_level_dir/setup.tcl

# ------------------------------------------------------------------------------
# Kit and design views
# ------------------------------------------------------------------------------

# One corner, or several for the repair steps, where hold must be met at
# the fast corner while setup is met at the slow one
proc read_views {{corners ""}} {
    foreach lef [env_setting FLOW_LEF] {
        read_lef $lef
    }
    if {[llength $corners] == 0} {
        foreach lib [env_setting FLOW_LIBERTY_[string toupper $::flow_corner]] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [env_setting FLOW_LIBERTY_[string toupper $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_netlist {netlist} {
    read_views
    read_verilog $netlist
    link_design $::flow_level
}

proc read_stage {stage {corners ""}} {
    read_views $corners
    read_db $::flow_build/$stage.odb
}

set ::repair_corners {slow fast}

proc read_constraints {{mode func}} {
    set ::flow_mode $mode
    if {$mode eq "shift"} {
        read_sdc [env_setting FLOW_SDC_SHIFT]
    } else {
        read_sdc [env_setting FLOW_SDC]
    }
    source $::platform_dir/setRC.tcl
    set_dont_use $::level(dont_use)
}

proc save_stage {stage} {
    write_db $::flow_build/$stage.odb
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap down to a multiple of the given pitch
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc instance_area {instances} {
    set total 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $total
}

proc instances_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_to {file script} {
    sta::redirect_file_begin $file
    set failed [catch {uplevel 1 $script} message options]
    sta::redirect_file_end
    if {$failed} {
        return -options $options $message
    }
}

# ------------------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------------------

# A step calls flow_hook at fixed points. FLOW_HOOKS may name a file of
# procedures hook_NAME that add the tool's own commands there; without one,
# or without that procedure, the step goes on with the commands it has.
proc flow_hook {name} {
    if {![info exists ::flow_hooks_read]} {
        set ::flow_hooks_read 1
        if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
            uplevel #0 [list source $::env(FLOW_HOOKS)]
        }
    }
    if {[info procs ::hook_$name] eq ""} {
        return 0
    }
    uplevel #0 ::hook_$name
    return 1
}

# Repair on a routed design: the tool's own routed repair where a hook
# gives one, else timing repair with incremental global and detailed routing
# Slew and load repair. Both modes hold the test inputs constant, and
# repair passes over the nets of a constant, while sign-off holds the
# scan_en tree to the slew limit too. Their case analysis is therefore
# lifted while the repair runs.
proc design_repair {} {
    foreach port $::level(test_inputs) {
        unset_case_analysis [get_ports $port]
    }
    if {![flow_hook design_repair]} {
        repair_design -slew_margin $::level(slew_margin)
    }
    set value [expr {$::flow_mode eq "shift" ? 1 : 0}]
    foreach port $::level(test_inputs) {
        set_case_analysis $value [get_ports $port]
    }
}

# Nets between the given ports and the registers next to them. The cone
# search also returns the design itself, under an empty name, which is left
# out with the registers.
proc port_path_nets {patterns} {
    set nets {}
    foreach port [get_ports $patterns] {
        lappend nets [get_nets -of_objects $port]
        if {[get_property $port direction] eq "input"} {
            set ends  [get_fanout -from $port -endpoints_only -only_cells -flat]
            set cells [get_fanout -from $port -only_cells -flat]
        } else {
            set ends  [get_fanin -to $port -startpoints_only -only_cells -flat]
            set cells [get_fanin -to $port -only_cells -flat]
        }
        foreach cell $cells {
            if {[get_full_name $cell] eq "" || [lsearch -exact $ends $cell] >= 0} {
                continue
            }
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                lappend nets [get_nets -of_objects $pin]
            }
        }
    }
    return [lsort -unique $nets]
}

# Hold repair, with the buffer kinds that a level names kept out of it. A
# level that names hold_fast_ports keeps them out only on those ports'
# paths: the rest is repaired first, with those paths held.
proc repair_hold {} {
    set barred {}
    if {[info exists ::level(hold_dont_use)]} {
        foreach cell [get_lib_cells $::level(hold_dont_use)] {
            set name [get_name $cell]
            set listed 0
            foreach pattern $::level(dont_use) {
                if {[string match $pattern $name]} {
                    set listed 1
                }
            }
            if {!$listed} {
                lappend barred $cell
            }
        }
    }
    if {[info exists ::level(hold_fast_ports)] && [llength $barred] > 0} {
        set held [port_path_nets $::level(hold_fast_ports)]
        set_dont_touch $held
        repair_timing -hold -hold_margin $::level(hold_margin)
        unset_dont_touch $held
        puts "hold: [llength $held] nets of $::level(hold_fast_ports) held while the rest was repaired"
    }
    if {[llength $barred] > 0} {
        set_dont_use $barred
    }
    repair_timing -hold -hold_margin $::level(hold_margin)
    if {[llength $barred] > 0} {
        unset_dont_use $barred
    }
}

proc routed_repair {} {
    if {[flow_hook routed_repair]} {
        return
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    global_route -start_incremental
    design_repair
    repair_timing -setup -setup_margin $::level(setup_margin)
    repair_hold
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::flow_build/repair_drc.rpt
}
