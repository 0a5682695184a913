# expect: macro_orientation
set victim [lindex [macros_by_pattern $block fakeram_256x128 {}] 1]
$victim setPlacementStatus PLACED
$victim setOrient MY
$victim setPlacementStatus FIRM

# expect: pin_sides
place_pin -pin_name apb_clk -layer M5 -location [list 100.012 $die_height] -pin_size {0.024 0.24} -force_to_die_boundary

# expect: keepout
set buffer_macro [lindex [macros_by_pattern $block fakeregfile_64x64 u_elastic_buffer0] 0]
foreach inst [$block getInsts] {
    if {[string match INV* [[$inst getMaster] getName]]} {
        set box [$buffer_macro getBBox]
        $inst setLocation [expr {[$box xMin] - 500}] [$box yMin]
        break
    }
}

# expect: scan_chains
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# expect: routing_layers
set max_routing_layer M8

# expect: pin_order
place_pin -pin_name {pl_data[0]} -layer M5 -location [list 400.012 $die_height] -pin_size {0.024 0.24} -force_to_die_boundary

# expect: macro_position
set queue_macro [lindex [macros_by_pattern $block fakeregfile_128x64 u_delivery_queue] 0]
$queue_macro setPlacementStatus PLACED
set column [lindex [macros_by_pattern $block fakeregfile_64x64 u_elastic_buffer1] 0]
$queue_macro setLocation [[$column getBBox] xMin] [[$queue_macro getBBox] yMin]
$queue_macro setPlacementStatus FIRM
