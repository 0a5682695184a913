source [file join [file dirname [info script]] config.tcl]

set corner $::env(CORNER)
set views $build/views
file mkdir $views

# The platform ships one rule set, which serves both corners; a kit with corner rules names them here.
set extraction_rules [dict create slow $platform/rcx_patterns.rules fast $platform/rcx_patterns.rules]

read_db $build/final/frt.odb

set spef $views/frt_$corner.spef
file delete $spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $spef

# nets written
set written 0
set handle [open $spef]
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr written
    }
}
close $handle
if {$written == 0} {
    file delete $spef
    error "no parasitics were extracted"
}
puts "parasitics, $corner corner: $written nets in $spef"
