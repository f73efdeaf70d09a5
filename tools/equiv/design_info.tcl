# ==============================================================================
# design_info.tcl  --  sources or clocks of a design description
# ==============================================================================

package require json

lassign $argv file field
set channel [open $file r]
set design [json::json2dict [read $channel]]
close $channel

switch -- $field {
    files {
        puts [join [dict get $design files] " "]
    }
    clocks {
        set clocks {}
        foreach clock [dict get $design clocks] {
            lappend clocks [dict get $clock port]
        }
        puts [join $clocks " "]
    }
    default {
        puts stderr "design_info: unknown field $field"
        exit 1
    }
}
