set kit $::env(PDK_ROOT)/sky130A/libs.ref
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff_dir $::env(HANDOFF_DIR)
} else {
    set handoff_dir build/handoff
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc differences {label found expected} {
    set missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
    set extra [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
    if {[llength $missing] || [llength $extra]} {
        set found_text {}
        if {[llength $missing]} {
            lappend found_text "missing [lrange $missing 0 9]"
        }
        if {[llength $extra]} {
            lappend found_text "extra [lrange $extra 0 9]"
        }
        fail "$label: [join $found_text {, }]"
    } else {
        puts "$label: [llength $found] pins as in the pin order"
    }
}

# EXPECTED PORTS
set handle [open flow/pin_order.txt]
set sides {}
foreach {side name} [read $handle] {
    dict set sides $name $side
}
close $handle
set expected [lsort [dict keys $sides]]
if {[llength $expected] != 237} {
    fail "flow/pin_order.txt lists [llength $expected] ports, not 237"
}

# ABSTRACT
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $handoff_dir/hull_eq.lef
set master [[ord::get_db] findMaster hull_eq]
if {$master eq "NULL"} {
    error "$handoff_dir/hull_eq.lef has no macro hull_eq"
}
set width [$master getWidth]
set height [$master getHeight]
set signal_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne "met5"} {
                    fail "supply pin $name has a shape on $layer"
                }
                continue
            }
            if {$layer ni {met1 met2 met3 met4}} {
                fail "pin $name is on $layer"
            }
            set side [expr {[dict exists $sides $name] ? [dict get $sides $name] : ""}]
            set edge 0
            switch $side {
                west {set edge [expr {[$box xMin] == 0}]}
                east {set edge [expr {[$box xMax] == $width}]}
                north {set edge [expr {[$box yMax] == $height}]}
                south {set edge [expr {[$box yMin] == 0}]}
            }
            if {!$edge} {
                fail "pin $name is not on the $side edge"
            }
        }
    }
    if {$type in {POWER GROUND}} {
        lappend supplies "$name $type"
    } else {
        lappend signal_pins $name
    }
}
differences "abstract" [lsort $signal_pins] $expected
if {[lsort $supplies] ne {{VGND GROUND} {VPWR POWER}}} {
    fail "abstract supply pins are $supplies"
}
set blocked {}
foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $blocked $layer]} {
        fail "abstract has no obstruction on $layer"
    }
}
if {[dict exists $blocked met5]} {
    fail "abstract obstructs met5 over its supply pins"
}

# TIMING VIEWS
set clock_latency {}
foreach corner $corners {
    set view $handoff_dir/hull_eq_$corner.lib
    if {[catch {read_liberty $view} message]} {
        fail "$view: $message"
        lappend clock_latency 0
        continue
    }
    set cell [get_lib_cells hull_eq_$corner/hull_eq]
    set names {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend names [get_name [$members next]]
            }
            $members finish
        } else {
            lappend names [get_name $port]
        }
    }
    $iterator finish
    differences "timing view $corner" [lsort $names] $expected

    set handle [open $view]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk"\) \{.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latency]} {
        fail "timing view $corner has no clock latency on clk"
        set latency 0
    }
    lappend clock_latency $latency
    puts "timing view $corner: clk latency $latency ns, [regexp -all {timing_type : setup_rising} $text] setup arcs, [regexp -all {timing_type : rising_edge} $text] clock-to-output arcs"
}
# A fast view with the slow latency means the corners were mixed in one session.
lassign $clock_latency slow typical fast
if {!($fast < $typical && $typical < $slow)} {
    fail "clk latency does not fall from slow to fast: $clock_latency"
}

# NETLIST, PARASITICS, CONSTRAINTS, LAYOUT
set handle [open $handoff_dir/hull_eq.v]
set text [read $handle]
close $handle
set names {}
foreach {match width name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
    if {[regexp {\[(\d+):(\d+)\]} $width -> high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend names "$name\[$bit\]"
        }
    } else {
        lappend names $name
    }
}
differences "netlist" [lsort $names] $expected
foreach corner $corners {
    set spef $handoff_dir/hull_eq_$corner.spef
    if {![file exists $spef] || [catch {exec grep -c {^\*D_NET} $spef} nets] || $nets == 0} {
        fail "$spef is missing or has no nets"
    } else {
        puts "$spef: $nets nets"
    }
}
foreach file {hull_eq_func.sdc hull_eq_shift.sdc hull_eq_physical.v hull_eq.gds} {
    if {![file exists $handoff_dir/$file] || [file size $handoff_dir/$file] == 0} {
        fail "$handoff_dir/$file is missing or empty"
    }
}

if {$failures} {
    error "$failures hand-off checks failed"
}
puts "hand-off views in $handoff_dir: every check passed"
