# Puts the abstract's pins in the port order of the interface document, bus bits from 0 up
# usage: tclsh handoff_lef_order.tcl RAW_LEF INTERFACE_RST LEF

lassign $argv raw_lef interface_file lef_file

# port table of the Ports section
set file [open $interface_file]
set lines [split [read $file] \n]
close $file
set start [lsearch -exact $lines Ports]
if {$start < 0 || ![string match ---* [lindex $lines [expr {$start + 1}]]]} {
    error "$interface_file: no Ports section"
}
set ports {}
set width [dict create]
set rulers 0
foreach line [lrange $lines $start end] {
    if {[string match ===* $line]} {
        incr rulers
        if {$rulers == 3} {
            break
        }
        continue
    }
    if {$rulers == 2} {
        if {![regexp {^``(\w+)``\s+(\d+)\s+(in|out)\s} $line -> name bits direction]} {
            error "$interface_file: can't read the port row '$line'"
        }
        lappend ports $name
        dict set width $name $bits
    }
}
if {$rulers != 3 || ![llength $ports]} {
    error "$interface_file: the port table has no rows"
}

# pin sections of the abstract
set file [open $raw_lef]
set lines [split [read $file] \n]
close $file
set head {}
set pins {}
set tail {}
set section head
set pin ""
foreach line $lines {
    if {$section ne "pin" && [regexp {^  PIN (\S+)$} $line -> pin]} {
        if {$section eq "tail"} {
            error "$raw_lef: PIN $pin stands after other sections"
        }
        set section pin
        set body [list $line]
        continue
    }
    if {$section eq "pin"} {
        lappend body $line
        if {$line eq "  END $pin"} {
            lappend pins [list $pin $body]
            set section between
        }
        continue
    }
    if {$section eq "between" && [string trim $line] ne ""} {
        set section tail
    }
    if {$section eq "head"} {
        lappend head $line
    } elseif {$section eq "tail"} {
        lappend tail $line
    }
}
if {$section eq "pin" || ![llength $pins]} {
    error "$raw_lef: pin sections are missing or cut short"
}

# order
set signal {}
set supply {}
set found [dict create]
foreach entry $pins {
    lassign $entry name body
    if {[lsearch -regexp $body {^\s+USE (POWER|GROUND) ;}] >= 0} {
        lappend supply [list [expr {$name eq "VDD" ? 0 : 1}] $name $body]
        continue
    }
    if {![regexp {^(\w+)(?:\[(\d+)\])?$} $name -> port bit]} {
        error "$raw_lef: can't read the pin name $name"
    }
    set index [lsearch -exact $ports $port]
    if {$index < 0} {
        error "$raw_lef: pin $name is not in the port table of $interface_file"
    }
    dict incr found $port
    lappend signal [list $index [expr {$bit eq "" ? 0 : $bit}] $body]
}
foreach port $ports {
    set count [expr {[dict exists $found $port] ? [dict get $found $port] : 0}]
    if {$count != [dict get $width $port]} {
        error "$raw_lef: $port has $count pins, the port table gives [dict get $width $port]"
    }
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $signal]]
set supply [lsort -integer -index 0 $supply]

set file [open $lef_file w]
puts $file "# Written by write_abstract_lef, pins sorted by scripts/handoff_lef_order.tcl"
puts $file [join $head \n]
foreach entry $ordered {
    puts $file [join [lindex $entry 2] \n]
}
foreach entry $supply {
    puts $file [join [lindex $entry 2] \n]
}
puts -nonewline $file [join $tail \n]
close $file
puts "[llength $ordered] signal and [llength $supply] supply pins in the order of [llength $ports] ports: $lef_file"
