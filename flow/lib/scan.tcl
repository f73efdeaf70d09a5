# ==============================================================================
# scan.tcl  --  swap flip-flops for their scan twins
# ==============================================================================

# The kit's scan_replace does not work on this library, so each flip-flop
# is rebuilt as its SDF twin in place. SDFH and SDFL keep the QN output of
# DFFHQN and DFFLQN, so the stored polarity does not change.
#
# Until the chains are stitched, SI takes the flip-flop's own QN. That adds
# no net or cell, and keeps SI out of the paths that the crossing
# exceptions name by their D pins. In shift mode each flip-flop toggles.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::level(scan_enable)]
if {$enable_port eq "NULL"} {
    error "scan: no port $::level(scan_enable)"
}
set enable_net [$enable_port getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.)$} [$master getName] -> edge drive vt]} {
        if {[regexp {^DFF} [$master getName]]} {
            lappend refused [$inst getName]
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set output [[$inst findITerm QN] getNet]

    set scan [odb::dbInst_create $block $twin scan_swap]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $output
    odb::dbInst_destroy $inst

    $scan rename $name
    $scan setLocation {*}$location
    $scan setOrient $orient
    if {$status ne "NONE"} {
        $scan setPlacementStatus $status
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}

# A flip-flop without a scan twin would leave a hole in a chain
if {[llength $refused] > 0} {
    error "scan: [llength $refused] flip-flops have no scan twin, such as [lindex $refused 0]"
}
puts "scan: $swapped flip-flops swapped for their scan twins"
