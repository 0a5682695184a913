source [file join [file dirname [info script]] config.tcl]

# Each session loads one corner only. With several corners loaded, the fast model takes the slow
# clock-to-output times and hides hold problems at the parent.
set corner $::env(CORNER)

# The flow itself reads no TT libraries, so the typical corner is added here.
dict set corner_tags typ TT
define_corners $corner
foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
}
source $platform/liberty_suppressions.tcl

read_db $build/final/frt.odb
read_spef $build/views/frt.spef

# FUNCTIONAL CONSTRAINTS
# The driving cell is dropped because the model would count the clock port's driver into every arc.
set source [open $root/constraints/frt_func.sdc]
set sdc_file $build/timing_model_$corner.sdc
set filtered [open $sdc_file w]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell} $line]} {
        if {[string index $line end] eq "\\"} {
            error "continued set_driving_cell line in frt_func.sdc"
        }
        continue
    }
    puts $filtered $line
}
close $source
close $filtered

set ::clock_tree_built 1
read_constraints

# MODEL
file delete $build/views/frt_$corner.lib
write_timing_model -library_name frt_$corner -cell_name frt $build/views/frt_$corner.lib
