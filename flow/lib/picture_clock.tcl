# ==============================================================================
# picture_clock.tcl  --  picture of one clock tree in a routed DEF
# ==============================================================================

foreach lef $::env(FLOW_LEF) {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Only the tree's own nets and cells stand out: supplies and other signal
# nets are hidden, and the tree's buffers and gates are highlighted
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

set block [ord::get_db_block]
set root  $::env(FLOW_CLOCK_ROOT)

# Tree nets from the root through buffers, inverters and clock gates
set pending [list [$block findNet $root]]
set nets {}
set cells {}
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|AO22)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "picture: [llength $nets] nets and [llength $cells] cells in the tree of $root"

foreach name $nets {
    select -type Net -name $name -highlight 0
}
foreach name $cells {
    select -type Inst -name $name -highlight 1
}

set units [$block getDbUnitsPerMicron]
set area  $::env(FLOW_IMAGE_AREA)
save_image -area $area -width 1000 $::env(FLOW_IMAGE)

if {![file exists $::env(FLOW_IMAGE)]} {
    puts "picture: no image written"
    exit 1
}
