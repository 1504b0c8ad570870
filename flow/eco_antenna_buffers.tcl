# ANTENNA BUFFERS THAT THE WIRES NO LONGER NEED, sourced by flow/eco.tcl in the judging rounds
# (ECO_MODE judge), in its session and with its variables: block, eco_report, flow_dir, eco_output,
# taken_out.
# The global route stage puts a buffer at a gate whose global-route wire on met3 or met4 the diode
# repair would not cover (flow/global_route.tcl). The rounds after it split long wires with
# repeaters, add and move cells and route again, so a buffer can end up at the end of a short wire,
# where it protects nothing and still costs its delay (run 34: antenna_buffer_53, 0.35 ns on the
# worst setup path at ss). Each judging round therefore checks every antenna buffer on the routed
# layout that it starts from. Without the buffer, each gate that it drives takes the wire of the
# buffer's input net. On each layer, check_antennas gives the buffer's input pin a ratio of that
# wire to the gates of its cluster; that ratio, times the gate area of every input on the input net
# over the driven gate's own, plus the gate's ratio on the buffer's output net, bounds the gate's
# ratio without the buffer. The buffer is not needed where that bound lies within what the diode
# repair covers on every metal layer (flow/antenna_rules.tcl, the rule that put it in) and within
# 70% of the limit on every cut layer, and where hold keeps its margin without the buffer's delay.
# A buffer taken out leaves its net to the round's reroute, whose antenna repair adds diodes where
# they are needed.
source flow/antenna_rules.tcl
set antenna_hold_margin 0.05

# The ratios of every pin on a net, from check_antennas: a dict of pin name to a dict of
# {layer kind} to {ratio limit}, for the limits that the technology sets (above 0).
proc pin_antenna_ratios {net} {
    global flow_dir eco_output
    set report $flow_dir/${eco_output}_antenna_buffer_net.rpt
    check_antennas -net [$net getName] -verbose -report_file $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set handle [open $flow_dir/${eco_output}_antenna_buffers.rpt a]
    puts -nonewline $handle $text
    close $handle
    set pins {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
        if {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} continue
        if {[regexp {^\s*Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)} $line -> limit kind]} {
            if {$pin eq ""} {
                error "antenna report of [$net getName]: a ratio before any pin"
            }
            set ratio [expr {[string match Cumulative* $kind] ? $cumulative : $partial}]
            if {$limit > 0} {
                dict set pins $pin [list $layer $kind] [list $ratio $limit]
            }
            continue
        }
        if {[regexp {Ratio|ratio} $line]} {
            error "antenna report of [$net getName]: unparsed line: $line"
        }
    }
    return $pins
}
proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}
# The worst hold margin of a cell at ss and ff: the slack of the fastest path through its output,
# less the cell's own delay on that path.
proc hold_margin_without {inst} {
    set margin 1e30
    set output [get_pins [$inst getName]/X]
    foreach corner {ss ff} {
        set path [lindex [find_timing_paths -through $output -path_delay min -corner $corner] 0]
        if {$path eq ""} continue
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_full_name $pin] eq "[$inst getName]/X" && $previous ne ""} {
                set margin [expr {min($margin, [get_property $path slack] - ([get_property $point arrival] - $previous))}]
            }
            set previous [get_property $point arrival]
        }
    }
    return $margin
}

file delete $flow_dir/${eco_output}_antenna_buffers.rpt
set buffers {}
foreach inst [$block getInsts] {
    if {[string match antenna_buffer_* [$inst getName]]} {
        lappend buffers $inst
    }
}
set buffers [lsort -dictionary -index 0 [lmap inst $buffers {list [$inst getName] $inst}]]
set candidates {}
set kept_wire 0
foreach entry $buffers {
    lassign $entry name inst
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    # A net that this round's long-wire mend made has no wire yet; the next round judges it.
    if {[$in_net getWire] in {NULL ""} || [$out_net getWire] in {NULL ""}} {
        incr kept_wire
        puts $eco_report "antenna buffer kept: $name, a net without wire in this round"
        continue
    }
    set in_ratios [pin_antenna_ratios $in_net]
    set out_ratios [pin_antenna_ratios $out_net]
    if {![dict exists $in_ratios $name/A]} {
        error "antenna buffer $name: check_antennas gives no ratio for its input pin"
    }
    set gate_total 0
    foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            set gate_total [expr {$gate_total + [lef_gate_area [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
        }
    }
    set worst 0
    set worst_text ""
    foreach iterm [$out_net getITerms] {
        if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
        set sink [$iterm getName /]
        set sink_area [lef_gate_area [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        set sink_ratios [expr {[dict exists $out_ratios $sink] ? [dict get $out_ratios $sink] : {}}]
        set keys [lsort -unique [concat [dict keys [dict get $in_ratios $name/A]] [dict keys $sink_ratios]]]
        foreach key $keys {
            lassign $key layer kind
            set ratio 0
            set limit ""
            if {[dict exists $in_ratios $name/A $key]} {
                lassign [dict get $in_ratios $name/A $key] in_ratio limit
                set ratio [expr {$in_ratio * $gate_total / $sink_area}]
            }
            if {[dict exists $sink_ratios $key]} {
                lassign [dict get $sink_ratios $key] out_ratio out_limit
                set ratio [expr {$ratio + $out_ratio}]
                if {$limit eq ""} {
                    set limit $out_limit
                }
            }
            if {$kind eq "Side area"} {
                set covered [diode_repair_limit $layer $limit]
            } else {
                set covered [expr {0.7 * $limit}]
            }
            if {$ratio / $covered > $worst} {
                set worst [expr {$ratio / $covered}]
                set worst_text "[format %.0f $ratio] on $layer ([string tolower $kind]) for $sink, [format %.0f $covered] covered"
            }
        }
    }
    if {$worst > 1} {
        incr kept_wire
        puts $eco_report "antenna buffer kept: $name, $worst_text"
        continue
    }
    lappend candidates [list $name $inst $worst_text]
}
puts $eco_report "antenna buffers: [llength $buffers] in the layout, $kept_wire needed by their wire, [llength $candidates] not"

# HOLD WITHOUT THE BUFFER
# In shift mode the margins are read once, before any buffer goes; in functional mode each buffer
# is judged on the timing left by those taken out before it.
read_shift_constraints
set shift_margins {}
foreach candidate $candidates {
    lassign $candidate name inst
    dict set shift_margins $name [hold_margin_without $inst]
}
read_mode_constraints constraints/func.sdc
set removed 0
foreach candidate $candidates {
    lassign $candidate name inst worst_text
    set margin [expr {min([dict get $shift_margins $name], [hold_margin_without $inst])}]
    if {$margin < $antenna_hold_margin} {
        puts $eco_report "antenna buffer kept: $name, its wire is covered ($worst_text), but hold would have [format %.3f $margin] ns without it"
        continue
    }
    lassign [take_out_cell $inst] keep moved
    incr removed
    incr taken_out
    puts $eco_report [format "antenna buffer taken out: %s, %s; hold %.3f ns without it; %d pins moved onto %s" \
        $name $worst_text $margin $moved $keep]
}
puts $eco_report "antenna buffers taken out: $removed"
puts $eco_report [slack_line "after the antenna buffers"]
