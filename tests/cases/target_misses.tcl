set block [ord::get_db_block]
set db [ord::get_db]

# expect: slvt_share
set counted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        lappend counted $inst
    }
}
set wanted [expr {int(0.30 * [llength $counted])}]
set slvt 0
foreach inst $counted {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
foreach inst $counted {
    if {$slvt >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL swapped]} {
        continue
    }
    set master [$db findMaster $swapped]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr slvt
    }
}
if {$slvt < $wanted} {
    error "planted case: only $slvt of $wanted cells could be swapped to SLVT"
}

# expect: outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 5 * [$die dy] / 4}]]

# expect: utilisation
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] / 2}]]

# CLOCK CHAINS
# Thirty buffers ahead of one register's clock pin, placed on the register, add far more than any budget allows.
proc plant_clock_chain {inst} {
    global block db
    set clock_pin [$inst findITerm CLK]
    set previous [$clock_pin getNet]
    $clock_pin disconnect
    set buffer [$db findMaster BUFx2_ASAP7_75t_R]
    lassign [$inst getLocation] x y
    set tag [$inst getId]
    for {set index 0} {$index < 30} {incr index} {
        set cell [odb::dbInst_create $block $buffer planted_clock_${tag}_$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $previous
        set previous [odb::dbNet_create $block planted_clock_${tag}_$index]
        [$cell findITerm Y] connect $previous
    }
    $clock_pin connect $previous
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "planted case: no instance $name"
    }
    return $inst
}

# expect: rx_clk0_insertion rx_clk0_lane_spread rx_clk0_module_spread lane_spread lane_receive_slack
plant_clock_chain [find_inst {u_rx_capture0/capture_data\[17\]_reg}]
# expect: rx_clk1_insertion rx_clk1_lane_spread rx_clk1_module_spread
plant_clock_chain [find_inst {u_rx_capture1/capture_data\[150\]_reg}]

# The TX output register of tx_data0[50] is found from the pin, through the port buffer and any inverter.
# expect: core_clk_insertion core_clk_skew lane_transmit_slack
set net [[$block findBTerm {tx_data0[50]}] getNet]
set register ""
for {set step 0} {$step < 6} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "planted case: tx_data0\[50\] has no driver at step $step"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
        break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    if {[llength $inputs] != 1} {
        error "planted case: [$driver getName] on the path to tx_data0\[50\] has [llength $inputs] inputs"
    }
    set net [lindex $inputs 0]
}
if {$register eq ""} {
    error "planted case: no register drives tx_data0\[50\]"
}
plant_clock_chain $register

# expect: host_clk_insertion host_clk_skew
foreach inst [$block getInsts] {
    if {[string match u_host_packer/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        plant_clock_chain $inst
        break
    }
}
