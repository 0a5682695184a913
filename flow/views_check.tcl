source [file join [file dirname [info script]] config.tcl]

# Port slack of one corner in the functional mode, either of the parent that reads frt by its abstract and timing
# model (VIEW=model) or of the block itself on its layout and parasitics (VIEW=block), both from the hand-off SDC.
set corner $::env(CORNER)
set view $::env(VIEW)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/frt_$corner.lib"}]
set out $::env(OUT)
set sdc $views/frt_func_$corner.sdc

define_corners $corner
foreach file [corner_liberty $corner] {
    read_liberty -corner $corner $file
}
source $platform/liberty_suppressions.tcl

if {$view eq "model"} {
    # PARENT
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $views/frt.lef
    read_liberty -corner $corner $model
    read_verilog $root/checks/views_top.v
    link_design frt_top
    set master [[[ord::get_db_block] findInst u_frt] getMaster]
    if {[$master getName] ne "frt" || ![$master isBlock]} {
        error "u_frt is not bound to the frt abstract"
    }

    # The block's own exceptions name pins inside it, which the parent does not see. They are left out, since
    # an exception with an empty list would widen to every path of its clock.
    set handle [open $sdc]
    set inner_variables {}
    set kept {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^set (\w+) \[get_pins} $line -> variable]} {
            lappend inner_variables $variable
            continue
        }
        if {[string first get_pins $line] >= 0} {
            continue
        }
        set inner 0
        foreach variable $inner_variables {
            if {[regexp "\\\$$variable\\M" $line]} {
                set inner 1
            }
        }
        if {!$inner} {
            lappend kept $line
        }
    }
    close $handle
    set parent_sdc [file rootname $out].sdc
    set handle [open $parent_sdc w]
    puts $handle [join $kept "\n"]
    close $handle
    read_sdc $parent_sdc
} elseif {$view eq "block"} {
    # BLOCK
    read_db $build/final/frt.odb
    read_spef $views/frt_$corner.spef
    read_sdc $sdc
} else {
    error "VIEW must be model or block"
}

# PORT SLACK
# Clock ports and ports under case analysis have no port timing of their own and are left out. Unconstrained ends
# read as a dash.
set untimed {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend untimed [get_full_name $source]
    }
}
set handle [open $sdc]
while {[gets $handle line] >= 0} {
    if {[regexp {^set_case_analysis \S+ \[get_ports (\S+)\]} $line -> port]} {
        lappend untimed $port
    }
}
close $handle
puts "not compared: [lsort -unique $untimed]"

proc slack_text {port side} {
    set value [get_property $port slack_$side]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return -
    }
    return [format %.1f $value]
}

# An input that reaches no endpoint, such as an unread APB bit, shows its input delays as slack.
proc unread {port} {
    set setup [get_property $port slack_max]
    return [expr {[get_property $port direction] eq "input" && [string is double $setup] && $setup < 0
        && ![llength [get_fanout -from $port -endpoints_only -flat]]}]
}

proc write_slack {file title} {
    global untimed
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $untimed} {
            continue
        }
        set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
        if {[unread $port]} {
            lappend rows "$name $direction - -"
        } else {
            lappend rows "$name $direction [slack_text $port max] [slack_text $port min]"
        }
    }
    set handle [open $file w]
    puts $handle "# port direction setup hold, ps; $title"
    puts $handle [join [lsort -dictionary -unique $rows] "\n"]
    close $handle
    puts "port slack written to $file"
}

report_worst_slack -max
report_worst_slack -min
write_slack $out "$view view, $corner corner, hand-off SDC"

# The timing model carries no derate, since write_timing_model sets the SDC's derates aside, so the model is
# also held to the block with derates off on both sides.
unset_timing_derate
write_slack [file rootname $out]_no_derate.txt "$view view, $corner corner, hand-off SDC without derates"
