source [file join [file dirname [info script]] target_session.tcl]

read_db $odb
set block [ord::get_db_block]

# An unrouted net would extract as no load at all, so every signal net with two or more pins must carry wires.
set routed 0
set unrouted 0
set first ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    } else {
        incr unrouted
        if {$first eq ""} {
            set first [$net getName]
        }
    }
}
if {$unrouted} {
    error "$odb has $unrouted unrouted signal nets ($first), so it cannot be extracted"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $out_dir frt.spef]
write_spef $spef.partial

# The extractor reports an empty result only as a warning, so the nets written are counted.
if {![file exists $spef.partial]} {
    error "extraction of $odb wrote no SPEF"
}
set handle [open $spef.partial]
set written 0
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr written
    }
}
close $handle
if {$written < $routed} {
    error "SPEF of $odb holds $written nets of the $routed routed ones"
}
file rename -force $spef.partial $spef
puts "parasitics of $written nets of $odb written to $spef"
