source [file join [file dirname [info script]] target_session.tcl]

read_db $odb
plant_case
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc area_um2 {master} {
    global micron
    return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# CELL CLASSES
# Fill and decap are spacers and taps are well taps in the kit's LEF; the names catch them should a LEF class differ.
set cells 0
set slvt_cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        continue
    } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} {
        incr taps
        set tap_area [expr {$tap_area + [area_um2 $master]}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt_cells
        }
    }
}
if {!$cells} {
    error "$odb holds no standard cells"
}

# SLVT SHARE
# Counted over standard cells without fill, decap, taps and macros.
set max_slvt_share 25
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
verdict slvt_share [expr {$slvt_share <= $max_slvt_share}] \
    [format "%.1f%%, %d of %d standard cells without fill, decap, taps and macros (at most %d%%)" \
    $slvt_share $slvt_cells $cells $max_slvt_share]

# UTILISATION
# Only the maximum fails. Below the target the distance is printed and recorded, because no cell is added to close it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilisation [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set distance [expr {$utilisation - $target_utilisation}]
set against [format "%.2f points %s the %d%% target" [expr {abs($distance)}] \
    [expr {$distance < 0 ? "short of" : "above"}] $target_utilisation]
verdict utilisation [expr {$utilisation <= $max_utilisation}] \
    [format "%.2f%%, %.1f um2 of cells, %.1f um2 of taps and %.1f um2 of macros over a %.1f um2 core, %s (at most %d%%)" \
    $utilisation $cell_area $tap_area $macro_area $core_area $against $max_utilisation]

# OUTLINE
# The ratio must round to 5.00.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {abs($aspect - 5.0) < 0.005}] \
    [format "die %.3f x %.3f um, %.3f:1 (5:1)" $die_width $die_height $aspect]

finish "area"
