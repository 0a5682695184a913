proc dbu_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_nearest {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "master $name is not loaded"
    }
    return [list [dbu_um [$master getWidth]] [dbu_um [$master getHeight]]]
}

proc macro_width {inst} {
    return [dbu_um [[$inst getMaster] getWidth]]
}

proc all_macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Macros of one master whose names hold the unit name, in the natural order of their names.
proc macros_by_pattern {block master unit} {
    set found {}
    foreach inst [all_macros $block] {
        if {[[$inst getMaster] getName] eq $master && [string match "*$unit*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Target density is the floor or the row fill plus a margin, whichever is higher.
proc placement_density {block} {
    global place_density place_density_margin
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [dbu_um [$box dx]] * [dbu_um [$box dy]]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
        }
    }
    set density [expr {min(0.92, max($place_density, $cell_area / $row_area + $place_density_margin))}]
    puts [format "row fill %.1f%%, placement density %.2f" [expr {100 * $cell_area / $row_area}] $density]
    return $density
}

# STRIP
# West to east: APB strip, replay pair, module 0 band, centre channel, module 1 band, replay pair.
proc strip_geometry {block} {
    global west_strip replay_channel centre_channel macro_halo macro_grid_x macro_grid_y lanes
    set core [$block getCoreArea]
    set core_x0 [dbu_um [$core xMin]]
    set core_y0 [dbu_um [$core yMin]]
    set core_x1 [dbu_um [$core xMax]]
    set core_y1 [dbu_um [$core yMax]]
    lassign [master_size fakeram_256x128] replay_width replay_height
    lassign [master_size fakeregfile_128x64] queue_width queue_height
    set replay0 [snap_up [expr {$core_x0 + $west_strip}] $macro_grid_x]
    set replay1 [snap_up [expr {$replay0 + $replay_width + $replay_channel}] $macro_grid_x]
    set replay3 [snap_down [expr {$core_x1 - $replay_width}] $macro_grid_x]
    set replay2 [snap_down [expr {$replay3 - $replay_channel - $replay_width}] $macro_grid_x]
    set band0_x0 [expr {$replay1 + $replay_width + $macro_halo}]
    set band1_x1 [expr {$replay2 - $macro_halo}]
    set centre_x [expr {($band0_x0 + $band1_x1) / 2}]
    set band_width [expr {($band1_x1 - $band0_x0 - $centre_channel) / 2}]
    return [dict create core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
        core_height [expr {$core_y1 - $core_y0}] \
        replay_width $replay_width replay_height $replay_height queue_height $queue_height \
        replay_x [list $replay0 $replay1 $replay2 $replay3] \
        replay_y [snap_up [expr {$core_y0 + $macro_halo}] $macro_grid_y] \
        band0_x0 $band0_x0 band1_x1 $band1_x1 centre_x $centre_x band_width $band_width \
        lane_pitch [expr {$band_width / $lanes}]]
}

proc band_x0 {strip module} {
    if {$module == 0} {
        return [dict get $strip band0_x0]
    }
    return [expr {[dict get $strip band1_x1] - [dict get $strip band_width]}]
}

proc band_centre {strip module} {
    return [expr {[band_x0 $strip $module] + [dict get $strip band_width] / 2}]
}

# x of a point in a lane, offset in lane widths from its centre.
proc lane_centre {strip module lane offset} {
    return [expr {[band_x0 $strip $module] + ($lane + 0.5 + $offset) * [dict get $strip lane_pitch]}]
}

# Macro pins lie on the west edge in R0, so MY turns them east, towards the centre for module 0.
proc centre_facing {module} {
    return [expr {$module == 0 ? "MY" : "R0"}]
}

# Pins go on the routing tracks of their layer, centred on the edge line.
proc edge_pin {name side position} {
    global pin_layer_north_south pin_layer_west die_width die_height
    set block [ord::get_db_block]
    if {[$block findBTerm $name] eq "NULL"} {
        error "port $name is not in the design"
    }
    switch $side {
        south {
            set x [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
            place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x 0] \
                -pin_size {0.024 0.24} -force_to_die_boundary
        }
        north {
            set x [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
            place_pin -pin_name $name -layer $pin_layer_north_south -location [list $x $die_height] \
                -pin_size {0.024 0.24} -force_to_die_boundary
        }
        west {
            set y [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
            place_pin -pin_name $name -layer $pin_layer_west -location [list 0 $y] \
                -pin_size {0.24 0.024} -force_to_die_boundary
        }
    }
}

# CUT COUNT
# Nets with pins on both sides of each vertical line, against the horizontal tracks (M2, M4, M6) that the
# macros and the supply grid leave at that line.
proc report_cuts {block file} {
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set x0 [dbu_um [$core xMin]]
    set x1 [dbu_um [$core xMax]]
    set height [dbu_um [$core dy]]
    set step 5.0
    set lines [expr {int(($x1 - $x0) / $step)}]
    set diff [lrepeat [expr {$lines + 2}] 0]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set xs {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set low [expr {int(floor(([dbu_um [tcl::mathfunc::min {*}$xs]] - $x0) / $step)) + 1}]
        set high [expr {int(ceil(([dbu_um [tcl::mathfunc::max {*}$xs]] - $x0) / $step)) - 1}]
        set low [expr {max($low, 1)}]
        set high [expr {min($high, $lines)}]
        if {$high < $low} {
            continue
        }
        lset diff $low [expr {[lindex $diff $low] + 1}]
        lset diff [expr {$high + 1}] [expr {[lindex $diff [expr {$high + 1}]] - 1}]
    }

    # Blockages by layer: macro obstructions up to M4, and the grid's special wires.
    set blocks {}
    foreach inst [all_macros $block] {
        set box [$inst getBBox]
        foreach layer {M2 M4} {
            dict lappend blocks $layer [list [dbu_um [$box xMin]] [dbu_um [$box xMax]] [dbu_um [$box getDY]]]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                set layer [[$wire getTechLayer] getName]
                if {$layer in {M2 M4 M6} && [$wire getDX] > [$wire getDY]} {
                    dict lappend blocks $layer [list [dbu_um [$wire xMin]] [dbu_um [$wire xMax]] [dbu_um [$wire getDY]]]
                }
            }
        }
    }

    set handle [open $file w]
    puts $handle [format "%8s %7s %7s %6s" x nets tracks share]
    set count 0
    set worst_share 0.0
    set worst_x 0.0
    for {set line 1} {$line <= $lines} {incr line} {
        set count [expr {$count + [lindex $diff $line]}]
        set x [expr {$x0 + $line * $step}]
        set tracks 0
        foreach layer {M2 M4 M6} {
            set pitch [dbu_um [[$tech findLayer $layer] getPitch]]
            set free [expr {$height / $pitch}]
            if {[dict exists $blocks $layer]} {
                foreach item [dict get $blocks $layer] {
                    lassign $item bx0 bx1 dy
                    if {$bx0 < $x && $x < $bx1} {
                        set free [expr {$free - ceil(($dy + $pitch) / $pitch)}]
                    }
                }
            }
            set tracks [expr {$tracks + max(0, int($free))}]
        }
        set share [expr {$tracks ? 100.0 * $count / $tracks : 100.0}]
        if {$share > $worst_share} {
            set worst_share $share
            set worst_x $x
        }
        puts $handle [format "%8.1f %7d %7d %5.1f%%" $x $count $tracks $share]
    }
    puts $handle [format "worst cut at x %.1f um: %.1f%% of its horizontal tracks" $worst_x $worst_share]
    close $handle
    puts [format "worst cut at x %.1f um: %.1f%% of its horizontal tracks" $worst_x $worst_share]
}
