source flow/setup.tcl
load_checkpoint pdn

# WELL TAPS
# A tap every 28 um in alternate rows keeps every cell within the kit's 15 um of one.
tapcell -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -distance 14 -tap_prefix TAP_

# SRAM PIN INVERTERS
# The macros' address and write-mask pins carry a 0.04 ns slew limit. Each one is driven by its own
# clock inverter from the wrapper, set in the nearest free place within six rows of the edge that
# holds the pin, fixed and kept by dont_touch so that repair neither moves nor resizes it. This
# follows the taps, since a tap site taken by an inverter would leave its neighbours untapped.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_spot {x y width step} {
    upvar rows rows taken taken site_width site_width row_height row_height
    for {set shift 0} {$shift < 200} {incr shift} {
        for {set row 0} {$row < 6} {incr row} {
            set bottom [expr {$y + $step * $row * $row_height}]
            if {![dict exists $rows $bottom]} continue
            foreach sign {1 -1} {
                set left [expr {$x + $sign * $shift * $site_width}]
                set right [expr {$left + $width}]
                set fits 0
                foreach segment [dict get $rows $bottom] {
                    lassign $segment row_left row_right orient
                    if {$left >= $row_left && $right <= $row_right} {
                        set fits 1
                        break
                    }
                }
                if {!$fits} continue
                set clear 1
                if {[dict exists $taken $bottom]} {
                    foreach span [dict get $taken $bottom] {
                        if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                            set clear 0
                            break
                        }
                    }
                }
                if {$clear} {
                    dict lappend taken $bottom [list $left $right]
                    return [list $left $bottom $orient]
                }
            }
        }
    }
    return {}
}

set core_left [$core xMin]
set core_bottom [$core yMin]
set inverters 0
set missing {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set outline [$sram getBBox]
    foreach pin [$sram getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [[$pin getMTerm] getName]]} continue
        set driver ""
        set net [$pin getNet]
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || ![regexp {__clkinv_(8|16)$} [[$driver getMaster] getName]]} {
            lappend missing "[$sram getName]/[[$pin getMTerm] getName]"
            continue
        }
        # Each pin inverter becomes a clkinv_16, the strongest there is, for the pin's slew limit.
        if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkinv_16"} {
            $driver setDoNotTouch 0
            $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
        }
        set shape [$pin getBBox]
        set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set width [[$driver getMaster] getWidth]
        set distances [list \
            W [expr {$pin_x - [$outline xMin]}] E [expr {[$outline xMax] - $pin_x}] \
            S [expr {$pin_y - [$outline yMin]}] N [expr {[$outline yMax] - $pin_y}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set column [expr {$core_left + $site_width * (($pin_x - $width / 2 - $core_left) / $site_width)}]
        set row [expr {$core_bottom + $row_height * (($pin_y - $core_bottom) / $row_height)}]
        switch $edge {
            W {
                set spot [free_spot [expr {$core_left + $site_width * (([$outline xMin] - $width - $core_left) / $site_width)}] $row $width 1]
            }
            E {
                set spot [free_spot [expr {$core_left + $site_width * (([$outline xMax] - $core_left + $site_width - 1) / $site_width)}] $row $width 1]
            }
            S {
                set spot [free_spot $column [expr {$core_bottom + $row_height * (([$outline yMin] - $core_bottom) / $row_height - 1)}] $width -1]
            }
            N {
                set spot [free_spot $column [expr {$core_bottom + $row_height * (([$outline yMax] - $core_bottom + $row_height - 1) / $row_height)}] $width 1]
            }
        }
        if {![llength $spot]} {
            error "no free row near [$sram getName]/[[$pin getMTerm] getName]"
        }
        $driver setOrient [lindex $spot 2]
        $driver setLocation [lindex $spot 0] [lindex $spot 1]
        $driver setPlacementStatus FIRM
        $driver setDoNotTouch 1
        incr inverters
    }
}

# REPORT
set report [open $flow_dir/pin_inverters.rpt w]
puts $report "pin_inverters $inverters"
puts $report "pins_without_inverter [llength $missing] [join $missing]"
close $report
puts [exec cat $flow_dir/pin_inverters.rpt]

# SUPPLIES
connect_supplies

save_checkpoint tap
