source [file join [file dirname [info script]] config.tcl]

read_db $build/4_place.odb
write_def $build/4_place.def
