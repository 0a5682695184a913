# Stops on a cell that shares its name with a net. A netlist reader cannot hold both (Yosys stops on the
# second), and a SPEF reader takes the net's node NAME:1 for a pin of the cell and drops it.
proc check_names {block} {
    set net_names [dict create]
    foreach net [$block getNets] {
        dict set net_names [$net getName] 1
    }
    set clashes {}
    foreach inst [$block getInsts] {
        if {[dict exists $net_names [$inst getName]]} {
            lappend clashes [$inst getName]
        }
    }
    if {[llength $clashes]} {
        error "[llength $clashes] cells named like nets, first [lrange $clashes 0 4]"
    }
    puts "no cell is named like a net"
}
