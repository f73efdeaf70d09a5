# ==============================================================================
# power.tcl  --  inversion_stf release 2.0 threshold swap settings
# ==============================================================================

# Floors: the routed layout's own sign-off slack in ps, the worst setup and
# hold over every mode and corner of the sign-off run that extracted it. The
# band above them is the specification's (section Power), and no changed
# cell may leave a path through it under floor plus band.
proc signoff_worst {kind} {
    set run [file dirname [file dirname [env_setting POWER_SPEF_SLOW]]]
    set files [glob -nocomplain $run/timing/*/*/sta.tsv]
    if {[llength $files] == 0} {
        error "power: no timing reports in $run"
    }
    set worst ""
    foreach file $files {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $kind} {
                set value [expr {[lindex $fields 2] * 1000.0}]
                if {$worst eq "" || $value < $worst} {
                    set worst $value
                }
            }
        }
        close $channel
    }
    if {$worst eq ""} {
        error "power: no worst $kind slack in $run"
    }
    return $worst
}
set ::power(setup_floor)  [signoff_worst max]
set ::power(hold_floor)   [signoff_worst min]
puts [format "power: floors %.3f ps setup, %.3f ps hold" $::power(setup_floor) $::power(hold_floor)]
set ::power(band)         10.0

# A register's clock pin load moves the clock arrivals that the port budgets
# refer to, so no register changes.
set ::power(registers)        0

# Nor does a cell between a port and its first register. Every port budget
# refers to a register that each session picks for itself, and flat timing
# picks a partition's: it read the swapped egress outputs 48 ps lower than
# the top alone and failed them by 29 ps.
set ::power(kept_port_cones)  *

# Batches in ps of setup slack above floor plus band
set ::power(tiers)        {200 100 50 25 10 0}

# Flat timing of the hierarchy refers the egress_ready budget to the mean
# clock arrival of all registers, which the partitions' set some 60 ps after
# the top's own, and read -10.1 ps on it where the top alone read +10.3 ps.
# Its input buffer and reset gate go to SLVT, at a cost in hold at the fast
# corner of the top alone.
set ::power(fast_port_paths)  {egress_ready}
set ::power(fast_port_hold)   3.0

