source [file join [file dirname [info script]] config.tcl]

# One corner per session. With several corners loaded, the fast model takes the slow clock-to-output times and
# hides hold problems at the parent.
set corner $::env(CORNER)
set views $build/views

define_corners $corner
foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
}
source $platform/liberty_suppressions.tcl

read_db $build/final/frt.odb
read_spef $views/frt_$corner.spef

# FUNCTIONAL CONSTRAINTS
# The hand-off SDC of the corner, without set_driving_cell: the model would count the clock port's driver into
# every arc, and the parent adds its own.
set source [open $views/frt_func_$corner.sdc]
set sdc_file $build/timing_model_$corner.sdc
set filtered [open $sdc_file w]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell} $line]} {
        if {[string index $line end] eq "\\"} {
            error "continued set_driving_cell line in frt_func_$corner.sdc"
        }
        continue
    }
    puts $filtered $line
}
close $source
close $filtered
read_constraints

# MODEL
file delete $views/frt_$corner.lib
write_timing_model -library_name frt_$corner -cell_name frt $views/frt_$corner.lib
