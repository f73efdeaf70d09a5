# ==============================================================================
# drop_ports.tcl  --  netlist copy without the named output ports
# ==============================================================================

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh drop_ports.tcl TOP INPUT OUTPUT PORT.."
    exit 2
}
lassign $argv top input output
set ports [lrange $argv 3 end]

set source [open $input r]
set text [read $source]
close $source

# ------------------------------------------------------------------------------
# Top module header
# ------------------------------------------------------------------------------

set list_start -1
set start 0
while {[regexp -indices -lineanchor -start $start {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text match name]} {
    if {[string range $text {*}$name] eq $top} {
        set list_start [lindex $match 1]
        break
    }
    set start [lindex $match 1]
}
if {$list_start < 0} {
    puts stderr "drop_ports: no module $top in $input"
    exit 1
}
set list_end [string first ");" $text $list_start]
set module_end [string first "endmodule" $text $list_end]
if {$list_end < 0 || $module_end < 0} {
    puts stderr "drop_ports: no end of the header or body of $top in $input"
    exit 1
}

set names {}
foreach name [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ","] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}

# ------------------------------------------------------------------------------
# Declarations
# ------------------------------------------------------------------------------

# Each port becomes a wire of the same range, so the cells that drive it stay
# connected and nothing else in the body changes.
set lines [split [string range $text [expr {$list_end + 2}] [expr {$module_end - 1}]] "\n"]
set found [dict create]
set index 0
foreach line $lines {
    if {[regexp {^(\s*)output\s+(wire\s+)?(\[[^]]*\]\s*)?(\S+)\s*;\s*$} $line -> indent -> range name]
        && $name in $ports} {
        lset lines $index "${indent}wire [string trim $range] $name;"
        dict incr found $name
    }
    incr index
}
foreach port $ports {
    if {![dict exists $found $port] || [dict get $found $port] != 1} {
        puts stderr "drop_ports: output $port of $top is not declared exactly once in $input"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

set sink [open $output w]
puts -nonewline $sink [string range $text 0 $list_start]
puts -nonewline $sink "[join $names {, }]);"
puts -nonewline $sink [join $lines "\n"]
puts -nonewline $sink [string range $text $module_end end]
close $sink
puts "drop_ports: [join $ports { }] taken off $top"
