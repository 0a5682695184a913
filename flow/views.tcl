source [file join [file dirname [info script]] config.tcl]

read_db $build/final/frt.odb
set block [ord::get_db_block]
set views $build/views
file mkdir $views

# ABSTRACT
# Every layer that the block uses becomes one obstruction over the whole outline, so the parent routes over
# the block only above M7 and reaches the pins from outside the edges.
write_abstract_lef -bloat_occupied_layers $views/frt.lef

# pin and obstruction layers
set lef [open $views/frt.lef]
set pin_layers {}
set obstruction_layers {}
set section ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*PIN \S+} $line]} {
        set section PIN
    } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
        set section SUPPLY
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section OBS
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        switch $section {
            PIN { lappend pin_layers $layer }
            OBS { lappend obstruction_layers $layer }
        }
    }
}
close $lef
set pin_layers [lsort -unique $pin_layers]
set obstruction_layers [lsort -unique $obstruction_layers]
puts "abstract: signal pins on $pin_layers, obstructions on $obstruction_layers"
if {![llength $pin_layers] || ![llength $obstruction_layers]} {
    error "abstract has no signal pins or no obstructions"
}
foreach layer $pin_layers {
    if {$layer ni [list $pin_layer_north_south $pin_layer_west]} {
        error "abstract has a signal pin on $layer"
    }
}
foreach layer $obstruction_layers {
    if {[scan $layer M%d level] == 1 && $level > 7} {
        error "abstract has an obstruction on $layer"
    }
}

# NETLISTS
# Fillers and taps have no logic view, so the plain netlist leaves them out. The netlist with supplies keeps them.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
    }
}
set physical_only [lsort -unique $physical_only]
puts "left out of frt.v: $physical_only"
write_verilog -remove_cells $physical_only $views/frt.v
write_verilog -include_pwr_gnd $views/frt_pg.v

# PARASITICS
# The platform has one rule set, so a single SPEF serves every corner.
file delete $views/frt.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/frt.spef
if {![file exists $views/frt.spef] || [file size $views/frt.spef] == 0} {
    error "no parasitics were extracted"
}
