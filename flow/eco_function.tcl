# Functional ECO on the released layout: ECO_START is the release's flow folder, and the change
# comes from eco_netlist.py. Every cell of the start stays where it is.
source flow/setup.tcl
package require json
set start_dir $::env(ECO_START)
read_libraries
read_db $start_dir/final.odb
apply_settings
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set handle [open $flow_dir/eco_change.json]
set change [json::json2dict [read $handle]]
close $handle
set eco_report [open $flow_dir/eco_function.rpt w]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

remove_fillers
set touched {}
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# REMOVED LOGIC
foreach name [dict get $change remove] {
    set inst [find_inst $name]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}

# START CELLS
# The cells of the start that remain. Later rounds hold them as they are.
set handle [open $flow_dir/eco_start_cells.txt w]
foreach inst [$block getInsts] {
    if {![regexp {__(fill|tapvpwrvgnd|decap)} [[$inst getMaster] getName]]} {
        puts $handle [$inst getName]
    }
}
close $handle

# NETS LEFT WITHOUT PINS
set emptied 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}

# NEW LOGIC AND REGISTERS
set added {}
foreach cell [concat [dict get $change add] [dict get $change flops]] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin name} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[dict get $cell master] has no pin $pin"
        }
        $iterm connect [net_named $name]
        lappend touched $name
    }
    lappend added $inst
}
set flops [lmap cell [dict get $change flops] {find_inst [dict get $cell name]}]

# CHANGED REGISTERS
foreach item [dict get $change reconnect] {
    set pin [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
    set old [$pin getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
    }
    $pin disconnect
    $pin connect [net_named [dict get $item net]]
}
puts $eco_report "netlist: [llength [dict get $change remove]] start cells removed, [llength $added] cells added\
    ([llength $flops] registers), [llength [dict get $change reconnect]] register inputs moved"

# FIRST PLACES
# Each new cell starts at the mean place of the start cells that it shares a net with, and a cell
# without such a neighbour at the mean of its new neighbours; a few rounds settle the new cells
# between their fixed anchors.
set is_new {}
foreach inst $added {
    dict set is_new [$inst getName] 1
}
set places {}
for {set round 0} {$round < 12} {incr round} {
    set next {}
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $is_new $name]} {
                    if {![dict exists $places $name]} continue
                    lassign [dict get $places $name] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set places $next
}
foreach inst $added {
    if {![dict exists $places [$inst getName]]} {
        error "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# LEGALIZE
# The start cells are locked, so that only the new cells move or take free sites.
proc lock_start {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc legalize {} {
    set locked [lock_start]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# GLOBAL PLACEMENT
# The mean places crowd the new logic into a few bins. Global placement with every start cell locked
# spreads the new cells from there to at most 55% density, and the start cells stay as they are.
# Two earlier tries (the mean places alone, then bins filled to 60% and 40%) left the global router
# with thousands of overflowing edges and the detailed router with 52,000 violations.
set locked [lock_start]
global_placement -skip_initial_place -skip_io -density 0.55
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize
set moves {}
foreach inst $added {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend moves [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
}
set moves [lsort -real $moves]
puts $eco_report "placement: new cells placed from their mean places by a median of\
    [format %.1f [lindex $moves [expr {[llength $moves] / 2}]]] um, at most [format %.1f [lindex $moves end]] um"

# RESET AND SCAN ENABLE
# A new register takes these from the nearest start register of the estimator that has the pin.
set estimator_registers {}
foreach inst [$block getInsts] {
    if {[string match u_chest.* [$inst getName]] && ![dict exists $is_new [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
        lappend estimator_registers $inst
    }
}
proc nearest_pin {inst pin_name} {
    lassign [$inst getLocation] x y
    set best ""
    foreach other $::estimator_registers {
        set pin [$other findITerm $pin_name]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $pin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no start register of the estimator has a connected $pin_name"
    }
    return [$best getNet]
}
foreach flop $flops {
    set net [nearest_pin $flop SCE]
    [$flop findITerm SCE] connect $net
    lappend touched [$net getName]
    if {[$flop findITerm RESET_B] ne "NULL"} {
        set net [nearest_pin $flop RESET_B]
        [$flop findITerm RESET_B] connect $net
        lappend touched [$net getName]
    }
}

# CLOCK LEAVES
# The new registers are cut into groups of at most 14 pins within 100 um (half perimeter), the
# size of the estimator's leaves. Each group gets a copy of the nearest leaf of the estimator's
# gated clock, fed from that leaf's input, so its insertion delay matches the leaves around it.
proc pin_groups {insts limit size} {
    set points [lmap inst $insts {concat [$inst getLocation] $inst}]
    set pending [list $points]
    set groups {}
    while {[llength $pending]} {
        set points [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $points] <= 1 || ($width + $height <= $limit && [llength $points] <= $size)} {
            lappend groups [lmap point $points {lindex $point 2}]
            continue
        }
        set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
        set half [expr {[llength $sorted] / 2}]
        lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
}
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_chest_clk [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}
if {![llength $leaves]} {
    error "no leaf of the estimator's clock found"
}
set copies {}
foreach group [pin_groups $flops [expr {100 * $dbu}] 14] {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set leaf ""
    foreach candidate $leaves {
        lassign [$candidate getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
            set leaf $candidate
            set leaf_distance $distance
        }
    }
    set copy [odb::dbInst_create $block [$leaf getMaster] clk_eco_leaf_[expr {[llength $copies] + 1}]]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set is_new [$copy getName] 1
    lappend copies $copy
    set parent [[$leaf findITerm A] getNet]
    set copy_net [odb::dbNet_create $block [$copy getName]_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $copy_net
    lappend touched [$parent getName] [$copy_net getName]
    foreach flop $group {
        [$flop findITerm CLK] connect $copy_net
    }
    puts $eco_report "clock: [$copy getName] ([[$leaf getMaster] getName]) drives [llength $group] registers, fed like [$leaf getName]"
}
legalize

# SCAN CHAINS
# Each new register joins a chain right after its nearest register of that chain, in a path that
# runs from there through its new neighbours and back to the chain's next flop. The clk chains
# (every chain but 0, the pclk chain of flow/scan_stitch.tcl) must stay within one flop of each
# other, so each takes its share of the new registers, and a register whose nearest chain is full
# goes to the nearest chain that still has room. Stitching each register into the chain of the
# estimator's registers nearest to it made chains of 853 to 1,026 flops in an earlier run.
set chains {}
set handle [open $start_dir/scan_chains.txt]
foreach line [split [string trim [read $handle]] \n] {
    regexp {^(\S+) (\S+)$} $line -> chain name
    dict lappend chains $chain $name
}
close $handle
set clk_chains [lsort -integer [lsearch -all -inline -not -exact [dict keys $chains] 0]]
set total [llength $flops]
foreach chain $clk_chains {
    incr total [llength [dict get $chains $chain]]
}
set share [expr {$total / [llength $clk_chains]}]
set extra [expr {$total % [llength $clk_chains]}]
set room {}
foreach chain [lsort -command {apply {{a b} {
    expr {[llength [dict get $::chains $b]] - [llength [dict get $::chains $a]]}
}}} $clk_chains] {
    set target [expr {$share + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    dict set room $chain [expr {$target - [llength [dict get $chains $chain]]}]
    if {[dict get $room $chain] < 0} {
        error "chain $chain is longer than its share of $target flops"
    }
}
set position {}
dict for {chain names} $chains {
    set index 0
    foreach name $names {
        dict set position $name [list $chain $index]
        incr index
    }
}
set candidates {}
foreach chain $clk_chains {
    set names [dict get $chains $chain]
    foreach name [lrange $names 0 end-1] {
        lappend candidates [list $name $chain {*}[[find_inst $name] getLocation]]
    }
}
set anchors {}
foreach flop $flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate name chain other_x other_y
        if {[dict get $room $chain] <= 0} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_chain $chain
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clk chain has room for [$flop getName]"
    }
    dict incr room $best_chain -1
    dict lappend anchors $best $flop
}
set inserted {}
dict for {anchor members} $anchors {
    lassign [dict get $position $anchor] chain index
    set next [find_inst [lindex [dict get $chains $chain] [expr {$index + 1}]]]
    set source [[$next findITerm SCD] getNet]
    lassign [[find_inst $anchor] getLocation] x y
    set path {}
    while {[llength $members]} {
        set best 0
        set best_distance -1
        for {set k 0} {$k < [llength $members]} {incr k} {
            lassign [[lindex $members $k] getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
        }
        set flop [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend path $flop
        lassign [$flop getLocation] x y
    }
    foreach flop $path {
        [$flop findITerm SCD] connect $source
        lappend touched [$source getName]
        set source [[$flop findITerm Q] getNet]
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $source
    lappend touched [$source getName]
    dict set inserted $anchor [lmap flop $path {$flop getName}]
}
set handle [open $flow_dir/scan_chains.txt w]
set lengths {}
dict for {chain names} $chains {
    set length 0
    foreach name $names {
        puts $handle "$chain $name"
        incr length
        if {[dict exists $inserted $name]} {
            foreach added_name [dict get $inserted $name] {
                puts $handle "$chain $added_name"
                incr length
            }
        }
    }
    lappend lengths $length
}
close $handle
puts $eco_report "scan: [llength $flops] registers joined after [dict size $anchors] start registers;\
    chain lengths [join $lengths { }]"

write_db $flow_dir/eco_function_placed.odb

# REROUTE
# Only the nets that the change touched lose their wires.
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts $eco_report "routing: wires of $rerouted nets removed"

# The global router routes only the nets without wires and takes the wires of the others as
# blockages, so it may end with some overflow next to the new logic, which the detailed router
# resolves. The incremental mode was tried first and ran its maze stage for over 20 minutes.
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $flow_dir/eco_function_congestion.rpt
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts $eco_report "netlist: $emptied nets left without pins and removed"
set_routing_layers -signal met1-met4 -clock met3-met4
detailed_route -output_drc $flow_dir/eco_function_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
for {set round 1} {$round <= 2} {incr round} {
    set antenna_nets [check_antennas -report_file $flow_dir/eco_function_antenna_$round.rpt]
    puts $eco_report "antennas before repair round $round: $antenna_nets nets"
    if {!$antenna_nets} break
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend held_nets $net
            $net setDoNotTouch 0
        }
    }
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }
    # The antenna repair legalizes its diodes itself, so the start cells are locked while it runs.
    set locked [lock_start]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            dict set is_new [$inst getName] 1
        }
    }
    legalize
    detailed_route -output_drc $flow_dir/eco_function_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $flow_dir/eco_function_antenna.rpt]
puts $eco_report "antennas after the change: $antenna_nets nets"

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
close $eco_report
puts [exec cat $flow_dir/eco_function.rpt]
save_checkpoint eco_function
