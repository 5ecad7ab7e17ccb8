source flow/dfe_cluster/views.tcl
source flow/dfe_cluster/clock_lanes.tcl

read_db $::env(RESULTS)/3_place.odb
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [tiles_by_lane]
set clock_net [[$block findBTerm clk] getNet]

# clock sinks by lane: the tile, its strip and the gates there. The west block's flops hang on lane 0's
# root, as do any others placed there. A west block flop that placement put further east, near the
# reset tree's loads, hangs on the root of the lane above it, like the top's own reset stage.
set west_edge [[[dict get $tiles 0] getBBox] xMin]
proc nearest_lane {inst} {
    lassign [$inst getLocation] x
    if {$x < $::west_edge} {
        return 0
    }
    set best 0
    set best_distance inf
    dict for {lane tile} $::tiles {
        set box [$tile getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
        if {$distance < $best_distance} {
            set best $lane
            set best_distance $distance
        }
    }
    return $best
}
proc sink_lane {iterm} {
    set inst [$iterm getInst]
    set lane [lane_of [$inst getName]]
    if {$lane >= 0} {
        return $lane
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set loads {}
        foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$term isInputSignal]} {
                lappend loads [lane_of [[$term getInst] getName]]
            }
        }
        set loads [lsort -unique $loads]
        if {[llength $loads] == 1 && [lindex $loads 0] >= 0} {
            return [lindex $loads 0]
        }
    }
    return [nearest_lane $inst]
}

set lane_sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend lane_sinks [sink_lane $iterm] $iterm
}

# cells of the hand-built part
set trunk_cell BUFx16f_ASAP7_75t_L
set tree_cell BUFx12f_ASAP7_75t_L
set root_cell BUFx8_ASAP7_75t_L
set longest_hop [expr {round($::env(CLOCK_HOP) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set trunk_y [expr {[$core yMin] + 14 * $row_height}]
set placed_by_hand {}
set nets_by_hand {}

proc new_buffer {master name x y} {
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    set x [expr {$x - [$cell getWidth] / 2}]
    $inst setLocation $x [expr {$y - $y % [$cell getHeight]}]
    $inst setPlacementStatus PLACED
    lappend ::placed_by_hand $inst
    return $inst
}
# a net keeps apart from its driver's name, since a netlist may not give one name to a cell and a wire
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_wire]
    $net setSigType CLOCK
    lappend ::nets_by_hand $net
    return $net
}

# lane roots right under each tile's clock pin; each drives its tile and, through the tree builder, its strip
set lane_roots [dict create]
dict for {lane tile} $tiles {
    set pin [[$tile findITerm clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[[$tile getBBox] yMin] - $row_height}]
    set root [new_buffer $root_cell clock_lane_root_$lane $x $y]
    set net [odb::dbNet_create $block clock_lane_$lane]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm [concat [list [$tile findITerm clk]] [dict get $lane_sinks $lane]] {
        $iterm disconnect
        $iterm connect $net
    }
    dict set lane_roots $lane [list [$root findITerm A] $x $y]
}

# a hop longer than the longest allowed gets evenly spaced repeaters, the same number on every branch of a level
proc hop_length {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc drive {net from to input repeaters cell name} {
    lassign $from x0 y0
    lassign $to x1 y1
    for {set step 1} {$step <= $repeaters} {incr step} {
        set share [expr {double($step) / ($repeaters + 1)}]
        set repeater [new_buffer $cell ${name}_$step \
            [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        [$repeater findITerm A] connect $net
        set net [new_net ${name}_$step]
        [$repeater findITerm Y] connect $net
    }
    $input connect $net
}

# binary tree of four levels over the lanes. Each node sits where the wire to its leaves is equally
# long on both sides, so a node over one leaf balances against one over two.
proc plan {lanes level} {
    if {$level == 5} {
        lassign [dict get $::lane_roots [lindex $lanes 0]] input x y
        return [list leaf $input $x $y 0]
    }
    set half [expr {([llength $lanes] + 1) / 2}]
    set first [plan [lrange $lanes 0 $half-1] [expr {$level + 1}]]
    if {[llength $lanes] == 1} {
        return [list node $level [lindex $first 2] $::trunk_y [lindex $first 4] [list $first]]
    }
    set second [plan [lrange $lanes $half end] [expr {$level + 1}]]
    lassign $first - - x_first - below_first
    lassign $second - - x_second - below_second
    set x [expr {($x_first + $x_second + $below_second - $below_first) / 2}]
    set x [expr {max($x_first, min($x_second, $x))}]
    set below [expr {max($below_first + $x - $x_first, $below_second + $x_second - $x)}]
    return [list node $level $x $::trunk_y $below [list $first $second]]
}
proc longest_hops {plan lengths} {
    lassign $plan kind level x y below children
    foreach child $children {
        set length [hop_length [list $x $y] [lrange $child 2 3]]
        if {![dict exists $lengths $level] || [dict get $lengths $level] < $length} {
            dict set lengths $level $length
        }
        if {[lindex $child 0] eq "node"} {
            set lengths [longest_hops $child $lengths]
        }
    }
    return $lengths
}
proc build {plan path} {
    lassign $plan kind level x y below children
    set buffer [new_buffer $::tree_cell clock_tree_$path $x $y]
    set net [new_net clock_tree_$path]
    [$buffer findITerm Y] connect $net
    set repeaters [expr {int(ceil(double([dict get $::hop_lengths $level]) / $::longest_hop)) - 1}]
    set index 0
    foreach child $children {
        if {[lindex $child 0] eq "leaf"} {
            set input [lindex $child 1]
        } else {
            set input [[build $child $path$index] findITerm A]
        }
        drive $net [list $x $y] [lrange $child 2 3] $input $repeaters $::tree_cell clock_hop_$path$index
        incr index
    }
    return $buffer
}

set plan [plan [dict keys $tiles] 1]
set hop_lengths [longest_hops $plan {}]
set tree_root [build $plan 0]

# trunk from the clock pin to the root of the tree
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry [list [expr {[$core xMin] + 2 * $row_height}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set first [new_buffer $trunk_cell clock_trunk_0 {*}$entry]
[$first findITerm A] connect $clock_net
set trunk_net [new_net clock_trunk_0]
[$first findITerm Y] connect $trunk_net
set trunk_length [hop_length $entry [lrange $plan 2 3]]
drive $trunk_net $entry [lrange $plan 2 3] [$tree_root findITerm A] \
    [expr {int(ceil(double($trunk_length) / $longest_hop)) - 1}] $trunk_cell clock_trunk
puts [format "clock tree: trunk of %.1f um, root at %.1f um, longest hops by level %s" \
    [microns $trunk_length] [microns [lindex $plan 2]] \
    [dict map {level length} $hop_lengths { format %.1f [microns $length] }]]

# the hand-built part stays as placed and sized
detailed_placement
foreach inst $placed_by_hand {
    set_dont_touch [$inst getName]
}
foreach net $nets_by_hand {
    set_dont_touch [$net getName]
}

# the tree builder works below the lane roots and on pclk. Trees behind the clock gates come first,
# so that the second call sees their delay and balances the gated registers against the rest.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# With CLOCK_GATE_LEVELS = 1, the gated trees are built one nesting level a call, the innermost first: a
# gate behind another gate is then a sink whose own tree the outer call already sees, as the root call
# sees every gate's. In one call, the gates behind a histogram engine's gate were taken as plain sinks,
# and their registers came out up to 70 ps after the engine's memory at the slow corner.
proc gate_depth {inst} {
    set depth 0
    while 1 {
        set driver ""
        foreach term [[[$inst findITerm CLK] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return $depth
        }
        incr depth
        set inst $driver
    }
}
set gated_levels [list $gated_nets]
if {$::env(CLOCK_GATE_LEVELS)} {
    set by_depth [dict create]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            dict lappend by_depth [gate_depth $inst] [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    set gated_levels {}
    foreach depth [lsort -integer -decreasing [dict keys $by_depth]] {
        lappend gated_levels [dict get $by_depth $depth]
        puts "clock gates at nesting depth $depth: [llength [dict get $by_depth $depth]]"
    }
}
set root_nets [list pclk]
dict for {lane tile} $tiles {
    lappend root_nets clock_lane_$lane
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# flops and clock buffers stay off SLVT, which the tree builder and its balancing would otherwise pick
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew $::env(CLOCK_SKEW)
set clock_slew $::env(CLOCK_SLEW)
set slvt_clock_cells {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL CKINV*_ASAP7_75t_SL}
set_dont_use $slvt_clock_cells
set cts_options {}
run_hook before_cts
foreach nets [concat $gated_levels [list $root_nets]] {
    clock_tree_synthesis -clk_nets $nets -buf_list $clock_buffers -root_buf BUFx8_ASAP7_75t_L {*}$cts_options
}
report_cts -out_file $::env(REPORTS)/cts_tree.rpt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
run_hook balance_clock_tree
estimate_parasitics -placement

# histogram engines at their tiles' mean arrival, judged at the slow corner where skew binds; the lag
# cell's delay there is about 20 ps
set pulled [pull_histogram_gates slow BUFx4_ASAP7_75t_L 20.0 10.0]
if {[llength $pulled]} {
    puts "histogram gates: lanes [join $pulled {, }]"
    detailed_placement
    estimate_parasitics -placement
    dict for {lane row} [lane_clock_arrivals slow] {
        set tile_mean [expr {([dict get $row tile_early] + [dict get $row tile_late]) / 2.0}]
        puts [format "histogram gates: lane %d now %+.1f ps" $lane [expr {[histogram_arrival slow $lane] - $tile_mean}]]
    }
}

# each strip trails its tile by a few ps at the fast corner. Input hold at the tiles' sample pins is
# timed from the port budgets' mean arrival, taken early, against the tile's clock pin, taken late, with
# no common path between them, so a strip that leads its tile costs a hold buffer on every sample bit.
# A buffer goes in front of each branch of the strip's tree until the lag is met. A tile is never
# delayed, since the symbol outputs' hold runs the other way.
proc strip_branches {tile} {
    set iterm [$tile findITerm clk]
    set branches {}
    while 1 {
        set net [$iterm getNet]
        set loads {}
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {$term ne $iterm} {
                lappend loads [[$term getInst] getName]/[[$term getMTerm] getName]
            }
        }
        if {[llength $loads]} {
            lappend branches $loads
        }
        if {[string match clock_lane_* [$net getName]]} {
            return $branches
        }
        set iterm [$driver findITerm A]
    }
}
set strip_lag $::env(CLOCK_STRIP_LAG)
set lag_cell BUFx4_ASAP7_75t_L
# the lag cell's delay at the fast corner, in ps
set lag_step 12.0
set lag_buffers {}
for {set round 1} {$round <= 3} {incr round} {
    set moved {}
    dict for {lane row} [lane_clock_arrivals fast] {
        set offset [dict get $row offset]
        if {$offset >= $strip_lag - $lag_step / 2} continue
        set tile [dict get $tiles $lane]
        set location [lmap value [[$block findInst clock_lane_root_$lane] getLocation] { microns $value }]
        foreach loads [strip_branches $tile] {
            set buffer [insert_buffer -buffer_cell $lag_cell -load_pins $loads -location $location \
                -buffer_name clock_strip_lag_$lane -net_name clock_strip_lag_$lane]
            lappend lag_buffers [$buffer getName]
        }
        lappend moved [format "%d (%+.0f ps)" $lane $offset]
    }
    if {![llength $moved]} {
        break
    }
    puts "clock lag, round $round: lanes [join $moved {, }]"
    detailed_placement
    estimate_parasitics -placement
}
foreach buffer $lag_buffers {
    set_dont_touch $buffer
}
unset_dont_use $slvt_clock_cells
report_clock_tree cts_built
report_lane_clocks cts_built

set repair_design_options {}
run_hook before_repair
repair_design {*}$repair_design_options
repair_timing -setup
repair_hold_to $::env(HOLD_MARGIN)
detailed_placement
global_connect
check_layout
save_stage 4_cts

estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_lane_clocks cts
report_congestion
