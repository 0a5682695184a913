source [file join [file dirname [info script]] config.tcl]
source $flow_dir/geometry.tcl

read_db $::env(MAP_ODB)
set block [ord::get_db_block]

# One line a cell: its unit (the first level of its name) and its box in um. Fill, taps and decaps are left
# out, and cells that the tools added outside the units count as clock or repair cells.
set handle [open $::env(MAP_FILE) w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f %.3f %.3f" 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name /] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {[regexp {^(clkbuf|clkload|cts_|macro_clock)} $name] || [string match ICG* $master_name]} {
        set unit clock
    } elseif {![string match u_* $unit]} {
        set unit other
    }
    set box [$inst getBBox]
    puts $handle [format "%s %.3f %.3f %.3f %.3f" $unit [dbu_um [$box xMin]] [dbu_um [$box yMin]] \
        [dbu_um [$box xMax]] [dbu_um [$box yMax]]]
}
close $handle
