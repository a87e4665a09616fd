# ----------------------------------------------------------------------------
# cts.tcl    Clock trunk, clock tree and setup repair at SS
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/place/$design.odb
source flow/load.tcl
read_sdc constraints/$design.sdc
relax_scan_enable

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_rc_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# ============================================================================
# Clock gates held back
# ============================================================================
# The tree builder would hang each gate below a leaf buffer, one stage
# deeper than the flops. Every gate but the control clock's is taken off the
# clock while the tree is built, and a register group's flops are put on the
# clock directly, so that the tree is built over the same sinks as without
# gates. Once it stands, the flops of each leaf are handed back to copies of
# their gates, which hang where the leaf buffer does.
set sram_gates {}
set register_gates {}
set gate_of {}
set register_master [[ord::get_db] findMaster $gate_cell]
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq $control_clock_gate} continue
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne $clock_net} {
    error "clock gate [$inst getName] is not on clk"
  }
  $pin disconnect
  set loads {}
  set drives_macro 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lappend loads $load
    if {[[[$load getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    if {[llength $loads] != 1} {
      error "SRAM clock gate [$inst getName] has [llength $loads] loads"
    }
    $inst swapMaster $sram_gate_master
    lappend sram_gates $inst
    continue
  }
  if {[llength $loads] == 0} {
    error "clock gate [$inst getName] drives nothing"
  }
  $inst swapMaster $register_master
  lappend register_gates $inst
  foreach load $loads {
    $load disconnect
    $load connect $clock_net
    dict set gate_of [[$load getInst] getName] $inst
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm $sram_clock_pin] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [lsearch -exact $sram_gates [$driver getInst]] < 0} {
    error "[$inst getName] has no clock gate of its own on $sram_clock_pin"
  }
}
puts "cts: [llength $sram_gates] SRAM gates and [llength $register_gates] register gates held back,\
  [dict size $gate_of] gated flops put on the clock"

# ============================================================================
# Trunk
# ============================================================================
# The clock enters at the north-west corner. A chain of strong buffers runs
# east below the north edge and then south to the centre of the clock sinks,
# where the tree builder takes over from the tap net.
set sinks [$clock_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach pin $sinks {
  set box [[$pin getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]

set port_box [$clock_port getBBox]
set entry_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $units}]
set entry_y [expr {$die_height - $trunk_inset}]
set east_length  [expr {abs($centre_x - $entry_x)}]
set south_length [expr {abs($entry_y - $centre_y)}]
set trunk_length [expr {$east_length + $south_length}]
set stages [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
puts [format "cts: sinks' centre (%.1f, %.1f) um, trunk %.1f um with %d buffers" \
  $centre_x $centre_y $trunk_length $stages]

set tap_net [odb::dbNet_create $block clk_tap]
$tap_net setSigType CLOCK
foreach pin $sinks {
  $pin disconnect
  $pin connect $tap_net
}

# The first buffer sits by the port. The last drives the tap net over the
# final step to the centre, where the tree's root buffer stands, since one
# more trunk buffer there only added a stage to every sink.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set input_net $clock_net
set trunk_nets [list $clock_net]
for {set stage 0} {$stage < $stages} {incr stage} {
  set along [expr {$stage * $trunk_length / $stages}]
  if {$along <= $east_length} {
    set x [expr {$entry_x + ($centre_x > $entry_x ? 1 : -1) * $along}]
    set y $entry_y
  } else {
    set x $centre_x
    set y [expr {$entry_y - ($along - $east_length)}]
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_$stage]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  if {$stage == $stages - 1} {
    [$buffer findITerm Y] connect $tap_net
  } else {
    set input_net [odb::dbNet_create $block clk_trunk_${stage}_net]
    $input_net setSigType CLOCK
    [$buffer findITerm Y] connect $input_net
    lappend trunk_nets $input_net
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Wide wires at double spacing on the trunk (settings: trunk_ndr_width)
create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Tree
# ============================================================================
# The control clock runs behind its gate, so its net is listed beside the
# tap net, or it would get no tree of its own.
set gate_net [[[$block findInst $control_clock_gate] findITerm GCLK] getNet]
set control_sinks {}
foreach pin [$gate_net getITerms] {
  if {[$pin isInputSignal]} {
    dict set control_sinks [[$pin getInst] getName] 1
  }
}
clock_tree_synthesis \
  -clk_nets        [list clk_tap [$gate_net getName]] \
  -root_buf        $tree_root_buffer \
  -buf_list        $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $tree_cluster_size \
  -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr       none \
  -dont_use_dummy_load \
  -repair_clock_nets

# The tree builder counts the control clock's gate on the tap net as a macro
# sink and builds the register tree behind a root buffer of its own, which
# then drives one load, the register tree's first buffer, and adds one stage
# to every clk register (22.4 ps at SS on run H's routed extraction). The
# register tree's net is joined to the tap net and that buffer goes.
set register_root ""
foreach pin [$tap_net getITerms] {
  if {![$pin isInputSignal]} continue
  set inst [$pin getInst]
  if {[string match clkbuf_regs_* [$inst getName]]} {
    if {$register_root ne ""} {
      error "two register roots on clk_tap"
    }
    set register_root $inst
  }
}
if {$register_root eq ""} {
  error "no register root buffer on clk_tap"
}
set register_net [[$register_root findITerm Y] getNet]
set register_loads {}
foreach pin [$register_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend register_loads $pin
  }
}
if {[llength $register_loads] != 1} {
  error "register root [$register_root getName] drives [llength $register_loads] loads, not one"
}
foreach pin $register_loads {
  $pin disconnect
  $pin connect $tap_net
}
set register_name [$register_root getName]
[$register_root findITerm A] disconnect
odb::dbInst_destroy $register_root
odb::dbNet_destroy $register_net
puts "cts: register root $register_name removed, its load on clk_tap"

# ============================================================================
# Leaves on their nearest branch
# ============================================================================
proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tree_leaves {net} {
  set leaves {}
  set drives_sink 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      set leaves [concat $leaves [tree_leaves [[$inst findITerm Y] getNet]]]
    } else {
      set drives_sink 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_sink && $driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    lappend leaves [$driver getInst]
  }
  return $leaves
}
set leaves [tree_leaves $tap_net]
if {[llength $leaves] == 0} {
  error "no leaf buffer found below clk_tap"
}

# Next to the macros the tree builder hangs some leaf buffers on a branch
# 40 to 120 um away, and the long net makes them the latest of the tree. A
# leaf further than the leaf reach from its branch buffer moves to a buffer
# of the same level within the reach, whose arrival the tree has balanced
# with its own branch, as long as that buffer keeps a modest fanout.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set reach [expr {round($tree_leaf_reach * $units)}]
set branches {}
foreach leaf $leaves {
  dict set branches [[[[$leaf findITerm A] getNet] getFirstOutput] getInst] 1
}
set branches [dict keys $branches]
set branch_master [[ord::get_db] findMaster $tree_root_buffer]
set moved 0
set far {}
foreach leaf $leaves {
  set input [$leaf findITerm A]
  set parent [[[$input getNet] getFirstOutput] getInst]
  if {[distance $leaf $parent] <= $reach} continue
  set best $parent
  foreach branch $branches {
    if {[distance $leaf $branch] < [distance $leaf $best]
        && [llength [[[$branch findITerm Y] getNet] getITerms]] <= $tree_branch_fanout} {
      set best $branch
    }
  }
  if {$best ne $parent && [distance $leaf $best] <= $reach} {
    puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" [$leaf getName] [$parent getName] \
      [expr {double([distance $leaf $parent]) / $units}] [$best getName] \
      [expr {double([distance $leaf $best]) / $units}]]
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    incr moved
    continue
  }
  dict lappend far $parent $leaf
}

# No branch lies within reach of the rest. Where the macros leave no tap
# of the tree near a group of sinks, the tree builder hangs the group's
# leaves on a branch 60 to 120 um away, and that one branch buffer then
# drives the whole span (121 um and 11 leaves in the third pass, whose
# sinks came 100 to 116 ps after the branch, against 50 ps on a near
# branch). The far leaves of one branch are grouped by the leaf reach, and
# each group gets a branch buffer of its own at its centre. The group keeps
# the tree's depth, its long wire carries one load, and its leaf nets stay
# short. Driven from the branch's own parent, the group of the third pass
# came 93 um from it and still 25 ps late on estimates; driven from one
# level higher, the long wires slowed that level's other branches by 20 ps.
set levels_above {}
foreach branch $branches {
  dict set levels_above [[[[$branch findITerm A] getNet] getFirstOutput] getInst] 1
}
set levels_above [dict keys $levels_above]
set added 0
dict for {parent group} $far {
  set grand [[[[$parent findITerm A] getNet] getFirstOutput] getInst]
  while {[llength $group] > 0} {
    # The seed is the leaf furthest from the branch; its group is every
    # far leaf of the branch within the reach of it
    set seed [lindex $group 0]
    foreach leaf $group {
      if {[distance $leaf $parent] > [distance $seed $parent]} {
        set seed $leaf
      }
    }
    set members {}
    set rest {}
    foreach leaf $group {
      if {[distance $leaf $seed] <= $reach} {
        lappend members $leaf
      } else {
        lappend rest $leaf
      }
    }
    set group $rest
    set sum_x 0
    set sum_y 0
    foreach leaf $members {
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set branch [odb::dbInst_create $block $branch_master clkbuf_group_$added]
    $branch setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $branch setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkbuf_group_${added}_net]
    $net setSigType CLOCK
    # The driver is the nearest buffer of the parent's level, which the tree
    # builder has balanced with the parent, so the group keeps the depth
    # and arrival of its old branch but has the shortest wire to it
    set driver $grand
    foreach candidate $levels_above {
      if {[distance $branch $candidate] < [distance $branch $driver]} {
        set driver $candidate
      }
    }
    [$branch findITerm A] connect [[$driver findITerm Y] getNet]
    [$branch findITerm Y] connect $net
    foreach leaf $members {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $net
    }
    puts [format "cts: %d leaves from %s (%.1f um from the furthest) on %s, driven from %s (%.1f um)" \
      $count [$parent getName] [expr {double([distance $seed $parent]) / $units}] [$branch getName] \
      [$driver getName] [expr {double([distance $branch $driver]) / $units}]]
    incr added
  }
}
puts "cts: $moved leaves moved to a nearer branch, $added groups of far leaves given a branch of their own"

# A buffer of the tree whose loads all moved away drives nothing but
# toggles with the clock: it goes, with its net. Its parent can be left
# without loads in turn (run C kept one level-5 buffer whose two branches
# had both lost every leaf to groups), so the removal walks up the tree
# until no buffer of it is idle.
proc idle_tree_buffers {block} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend idle $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  return $idle
}
set idle 0
for {set level 0} {1} {incr level} {
  set found [idle_tree_buffers $block]
  if {[llength $found] == 0} break
  foreach branch $found {
    set net [[$branch findITerm Y] getNet]
    puts "cts: idle buffer [$branch getName] removed (pass $level)"
    [$branch findITerm A] disconnect
    odb::dbInst_destroy $branch
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr idle
  }
}
puts "cts: $idle tree buffers left without a load removed"

# A leaf whose sinks spread over more than the split span is split in two
# along its longer side, each half on a leaf buffer at its centre fed like
# the first. The control clock's tree had one leaf of 26 sinks over 93 um,
# which missed the clock pin slew at TT by 1.4 ps and, at the kit update's
# capacitance, by 5.2 ps on the strongest buffer; run D had a register leaf
# of 49 um at 66.7 ps.
set gate_leaves [tree_leaves $gate_net]
set split_leaves {}
set register_twins {}
foreach leaf [concat $leaves $gate_leaves] {
  set net [[$leaf findITerm Y] getNet]
  set box [$net getTermBBox]
  if {double([$box dx] + [$box dy]) / $units <= $tree_split_leaf_span} continue
  set index [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lappend sinks [list $pin [lindex [pin_centre [$pin getInst]] $index]]
  }
  # The box holds the leaf buffer's own pin too, so a leaf of a sink or
  # two can span wide with nothing to split
  if {[llength $sinks] < 4} continue
  set sinks [lsort -integer -index 1 $sinks]
  set half [expr {[llength $sinks] / 2}]
  set twin [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_[llength $split_leaves]]
  set twin_net [odb::dbNet_create $block clkbuf_split_[llength $split_leaves]_net]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach entry [lrange $sinks $half end] {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $twin_net
  }
  foreach buffer [list $leaf $twin] part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set sum_x 0
    set sum_y 0
    foreach entry $part {
      lassign [pin_centre [[lindex $entry 0] getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "cts: %s split, %.1f um of sinks, %d of %d sinks on %s" [$leaf getName] \
    [expr {double([$box dx] + [$box dy]) / $units}] [expr {[llength $sinks] - $half}] [llength $sinks] [$twin getName]]
  lappend split_leaves $twin
  if {[lsearch -exact $leaves $leaf] >= 0} {
    lappend register_twins $twin
  }
}

# Only halves of clk leaves join the leaves that the gate copies, branch
# splits and SRAM gates are fed beside, so none of those can reach the
# control clock's tree
set leaves [concat $leaves $register_twins]

# A leaf whose sinks spread wide drives more wire than its buffer can turn
# within the clock pin slew limit at TT (82 ps at 18 fF of wire in the third
# pass), so such a leaf gets the stronger buffer.
set strong [[ord::get_db] findMaster $tree_wide_leaf_buffer]
set widened 0
foreach leaf [concat $leaves $gate_leaves] {
  set box [[[$leaf findITerm Y] getNet] getTermBBox]
  set span [expr {double([$box dx] + [$box dy]) / $units}]
  if {$span > $tree_wide_leaf_span && [[$leaf getMaster] getName] ne $tree_wide_leaf_buffer} {
    $leaf swapMaster $strong
    incr widened
  }
}
puts "cts: $widened wide leaves on $tree_wide_leaf_buffer"

# ============================================================================
# Clock gates on the register tree
# ============================================================================
# The gated flops below one branch buffer go to copies of their gates, fed
# from the branch's net like its leaf buffers and placed among their flops,
# so a gated flop passes as many stages as a free one. A leaf of one gate's
# flops alone becomes a copy in its place. The other flops of each gate
# there are split by location into copies of at most gate_copy_size flops
# and a leaf's span. Handed back leaf by leaf instead, the flops of up to six gates that
# placement mixes in one leaf made 1,189 copies of 6 flops on average, and
# split over the whole die the copies hung on distant branches and came
# 8 ps later. A leaf buffer left without flops goes.

# Items {object x y} in the given number of groups of near-equal size, by
# halving along the longer spread
proc split_by_location {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $items]
  set first [expr {$parts / 2}]
  set count [expr {round(double([llength $items]) * $first / $parts)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$count - 1}]] $first] \
                 [split_by_location [lrange $sorted $count end] [expr {$parts - $first}]]]
}

proc item_span {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set feeds {}
foreach leaf $leaves {
  dict lappend feeds [[$leaf findITerm A] getNet] $leaf
}
set span_limit [expr {round($gate_copy_span * $units)}]
set copies 0
set emptied 0
set used {}
set kept_leaves {}
dict for {feed feed_leaves} $feeds {
  set groups {}
  set pure {}
  foreach leaf $feed_leaves {
    set leaf_groups {}
    set free 0
    foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$pin isInputSignal]} continue
      set name [[$pin getInst] getName]
      if {[dict exists $gate_of $name]} {
        dict lappend leaf_groups [dict get $gate_of $name] [list $pin {*}[pin_centre [$pin getInst]]]
      } else {
        incr free
      }
    }
    if {$free == 0 && [dict size $leaf_groups] == 1
        && [llength [lindex [dict values $leaf_groups] 0]] <= $gate_copy_size
        && [item_span [lindex [dict values $leaf_groups] 0]] <= $span_limit} {
      lappend pure [list [lindex [dict keys $leaf_groups] 0] [lindex [dict values $leaf_groups] 0] $leaf]
      continue
    }
    dict for {gate members} $leaf_groups {
      dict lappend groups $gate {*}$members
    }
  }
  # A leaf of one gate's flops alone takes a copy of the gate in its place
  foreach entry $pure {
    lassign $entry gate members leaf
    dict lappend groups $gate [list leaf $leaf $members]
  }
  dict for {gate members} $groups {
    set whole [lsearch -all -inline -index 0 -exact $members leaf]
    set members [lsearch -all -inline -index 0 -not -exact $members leaf]
    set clusters {}
    foreach entry $whole {
      lappend clusters [lindex $entry 2]
    }
    if {[llength $members] > 0} {
      set parts [expr {int(ceil(double([llength $members]) / $gate_copy_size))}]
      while {1} {
        set split [split_by_location $members $parts]
        set wide 0
        foreach cluster $split {
          if {[item_span $cluster] > $span_limit} {
            set wide 1
          }
        }
        if {!$wide || $parts >= [llength $members]} break
        incr parts
      }
      set clusters [concat $clusters $split]
    }
    foreach cluster $clusters {
      if {![dict exists $used $gate]} {
        dict set used $gate 1
        set copy $gate
        set output [[$gate findITerm GCLK] getNet]
      } else {
        set copy [odb::dbInst_create $block $register_master [$gate getName]_[dict get $used $gate]]
        set output [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_[dict get $used $gate]]
        $output setSigType CLOCK
        [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
        [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
        [$copy findITerm GCLK] connect $output
        dict incr used $gate
        incr copies
      }
      [$copy findITerm CLK] connect $feed
      set sum_x 0
      set sum_y 0
      foreach member $cluster {
        lassign $member pin x y
        $pin disconnect
        $pin connect $output
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $copy setPlacementStatus PLACED
    }
  }
  foreach leaf $feed_leaves {
    set net [[$leaf findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1} {
      [$leaf findITerm A] disconnect
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
      incr emptied
    } else {
      lappend kept_leaves $leaf
    }
  }
}
set leaves $kept_leaves
foreach gate $register_gates {
  if {![dict exists $used $gate]} {
    error "no flop of clock gate [$gate getName] was found on a leaf"
  }
}
dict for {name gate} $gate_of {
  set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "gated flop $name is not behind a copy of its gate"
  }
  foreach terminal {ENA SE} {
    if {[[[$driver getInst] findITerm $terminal] getNet] ne [[$gate findITerm $terminal] getNet]} {
      error "gated flop $name is behind [[$driver getInst] getName], whose $terminal is not that of [$gate getName]"
    }
  }
}
set register_copies {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne $control_clock_gate
      && [lsearch -exact $sram_gates $inst] < 0} {
    lappend register_copies $inst
  }
}
puts "cts: [llength $register_gates] register gates in [llength $register_copies] copies, $emptied leaf buffers left without flops removed"

# A branch with copies beside its leaves drove up to 35 loads, which took
# its buffer from about 20 to 50 ps at SS. A branch net with more than
# tree_branch_fanout loads is split by location, each further part on a
# buffer of the branch's own cell. The new buffer is fed from the nearest
# buffer of the level above that drives fewer than half that many, so the
# depth stays: fed from the branch's own parent, one level-5 buffer took 11
# loads and its far ones came 43 ps after its output.
set uppers {}
foreach feed [dict keys $feeds] {
  set upper [[[[[$feed getFirstOutput] getInst] findITerm A] getNet] getFirstOutput]
  if {$upper ne "NULL"} {
    dict set uppers [$upper getInst] 1
  }
}
set uppers [dict keys $uppers]

# The SRAMs block M1 to M4, so a wire that runs straight across one, with
# its halo, must climb to M5 or M6 over it, where the signal nets that cross
# the SRAM columns crowd, or run round one of its ends. A distance on the
# clock tree counts such a run as the way round the nearer end.
set halo_x [expr {round([lindex $macro_halo 0] * $units)}]
set halo_y [expr {round([lindex $macro_halo 1] * $units)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                             [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
proc sram_detour {x0 y0 x1 y1} {
  set low_x  [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y  [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set detour 0
  foreach box $::sram_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$low_x < $box_x0 && $high_x > $box_x1 && $low_y >= $box_y0 && $high_y <= $box_y1} {
      incr detour [expr {2 * min($low_y - $box_y0, $box_y1 - $high_y)}]
    } elseif {$low_y < $box_y0 && $high_y > $box_y1 && $low_x >= $box_x0 && $high_x <= $box_x1} {
      incr detour [expr {2 * min($low_x - $box_x0, $box_x1 - $high_x)}]
    }
  }
  return $detour
}
proc across_sram {x0 y0 x1 y1} {
  foreach box $::sram_boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {(min($x0, $x1) < $box_x0 && max($x0, $x1) > $box_x1 && min($y0, $y1) >= $box_y0 && max($y0, $y1) <= $box_y1)
        || (min($y0, $y1) < $box_y0 && max($y0, $y1) > $box_y1 && min($x0, $x1) >= $box_x0 && max($x0, $x1) <= $box_x1)} {
      return 1
    }
  }
  return 0
}
proc route_distance {x0 y0 x1 y1} {
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) + [sram_detour $x0 $y0 $x1 $y1]}]
}

proc upper_for {uppers x y limit} {
  set best ""
  set best_distance 0
  foreach crowded {0 1} {
    foreach upper $uppers {
      if {!$crowded && [llength [[[$upper findITerm Y] getNet] getITerms]] > $limit} continue
      lassign [$upper getLocation] upper_x upper_y
      set distance [route_distance $upper_x $upper_y $x $y]
      if {$best eq "" || $distance < $best_distance} {
        set best $upper
        set best_distance $distance
      }
    }
    if {$best ne ""} break
  }
  return $best
}
set branch_splits 0
foreach feed [dict keys $feeds] {
  set loads {}
  foreach pin [$feed getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [list $pin {*}[pin_centre [$pin getInst]]]
    }
  }
  if {[llength $loads] <= $tree_branch_fanout} continue
  set branch [[$feed getFirstOutput] getInst]
  set parent [[$branch findITerm A] getNet]
  set parts [expr {int(ceil(double([llength $loads]) / $tree_branch_fanout))}]
  foreach part [lrange [split_by_location $loads $parts] 1 end] {
    set buffer [odb::dbInst_create $block [$branch getMaster] clkbuf_branch_$branch_splits]
    set net [odb::dbNet_create $block clkbuf_branch_${branch_splits}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $part {
      lassign $member pin x y
      $pin disconnect
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upper [upper_for $uppers $x $y [expr {$tree_branch_fanout / 2}]]
    [$buffer findITerm A] connect [expr {$upper eq "" ? $parent : [[$upper findITerm Y] getNet]}]
    incr branch_splits
  }
}
puts "cts: $branch_splits branch buffers added beside crowded branches"

set gap [expr {round(1.0 * $units)}]
foreach gate $sram_gates {
  set pin ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set pin $load
    }
  }
  set macro [$pin getInst]
  set box [$macro getBBox]
  lassign [$pin getAvgXY] found pin_x pin_y
  # The SRAM's inputs need about 50 ps of hold at FF, which took 1,806
  # delay cells (run I's tree stage, bare slack -31.8 to +27.6 ps, median
  # -4.3 ps), while its registered inputs leave setup to spare. The gate is
  # therefore fed one stage above the leaves, by the nearest lightly loaded
  # buffer of that level. Fed by the nearest leaf's own grandparent, 57 um
  # away, one gate delayed that buffer's other branches by 17.5 ps.
  set width [[$gate getMaster] getWidth]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo_x - $gap - $width}]
  } else {
    set x [expr {[$box xMax] + $halo_x + $gap}]
  }
  set upper [upper_for $uppers $x $pin_y [expr {$tree_branch_fanout / 2}]]
  if {$upper eq ""} {
    error "no tree buffer above the leaves for [$macro getName]"
  }
  set feed [[$upper findITerm Y] getNet]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  lassign [$upper getLocation] upper_x upper_y
  puts [format "cts: %s/%s on %s, fed by %s, %.1f um away" [$macro getName] $sram_clock_pin \
    [$gate getName] [$upper getName] [expr {double([route_distance $upper_x $upper_y $x $pin_y]) / $units}]]
}
global_connect
detailed_placement

# ============================================================================
# No net below the branches across an SRAM
# ============================================================================
# The tree builder clusters sinks and branches by distance alone, and the
# edits above hang leaves and copies by it, so a leaf or branch net can have
# its driver on one side of an SRAM and loads on the other. The placement
# estimate draws such a net straight over the SRAM, but the router may take
# it round the SRAM's end. In run T the global router took one branch net
# of 12 loads, 8 of them east of the stage SRAM and its buffer west of it,
# round the SRAM's south end: those 8 loads came 40 to 48 ps later on the
# routed extraction than on the tree's estimate, and their flops were the
# latest of the tree (341.6 ps at SS), 13.6 ps after any other. Every such
# net of the register tree is therefore taken apart:
#  - a flop across an SRAM from its leaf buffer or gate copy goes to a twin
#    of that driver (for a copy, on the same enable) at the centre of those
#    flops, fed from the driver's own feed; a driver with every flop across
#    moves to their centre instead;
#  - a leaf or gate copy across an SRAM from its branch buffer then goes to
#    the nearest branch buffer on its own side within the leaf reach that
#    drives fewer than tree_branch_fanout loads, or else, grouped by the leaf
#    reach, to a new buffer of the branch's cell at the group's centre, fed
#    like a split branch.
# Only the feeds of the levels above then cross an SRAM, each with few loads.
# Sides are judged on legal locations: the tree builder leaves buffers in
# the SRAMs' halos, and one on the halo's edge sees no SRAM between itself
# and a load beyond it.
proc sink_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [list $pin {*}[pin_centre [$pin getInst]]]
    }
  }
  return $loads
}
proc centre_of {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}
set leaf_drivers [concat $leaves $register_copies]
set side_twins 0
set side_moves 0
set side_new {}
foreach driver $leaf_drivers {
  set is_gate [string match ICG* [[$driver getMaster] getName]]
  set output [$driver findITerm [expr {$is_gate ? "GCLK" : "Y"}]]
  set input  [$driver findITerm [expr {$is_gate ? "CLK" : "A"}]]
  lassign [pin_centre $driver] driver_x driver_y
  set across {}
  set loads [sink_loads [$output getNet]]
  foreach load $loads {
    if {[across_sram $driver_x $driver_y [lindex $load 1] [lindex $load 2]]} {
      lappend across $load
    }
  }
  if {[llength $across] == 0} continue
  lassign [centre_of $across] x y
  if {[llength $across] == [llength $loads]} {
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    puts [format "cts: %s moved to its %d flops across an SRAM" [$driver getName] [llength $across]]
    incr side_moves
    continue
  }
  set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_side]
  set net [odb::dbNet_create $block [[$output getNet] getName]_side]
  $net setSigType CLOCK
  if {$is_gate} {
    foreach terminal {ENA SE} {
      [$twin findITerm $terminal] connect [[$driver findITerm $terminal] getNet]
    }
    [$twin findITerm CLK] connect [$input getNet]
    [$twin findITerm GCLK] connect $net
    lappend register_copies $twin
  } else {
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm Y] connect $net
    lappend leaves $twin
  }
  foreach load $across {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $net
  }
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend side_new $twin
  puts [format "cts: %d of %d flops of %s across an SRAM on %s" [llength $across] [llength $loads] \
    [$driver getName] [$twin getName]]
  incr side_twins
}
set leaf_drivers [concat $leaves $register_copies]

set branch_drivers {}
foreach driver $leaf_drivers {
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set branch [[$input getNet] getFirstOutput]
  if {$branch ne "NULL" && [string match clkbuf_* [[$branch getInst] getName]]} {
    dict set branch_drivers [$branch getInst] 1
  }
}
set branch_drivers [dict keys $branch_drivers]
set is_leaf_driver {}
foreach driver $leaf_drivers {
  dict set is_leaf_driver $driver 1
}
set rehung 0
set side_branches 0
foreach branch $branch_drivers {
  lassign [pin_centre $branch] branch_x branch_y
  set far {}
  foreach load [sink_loads [[$branch findITerm Y] getNet]] {
    lassign $load pin x y
    if {![dict exists $is_leaf_driver [$pin getInst]] || ![across_sram $branch_x $branch_y $x $y]} continue
    set best ""
    set best_distance 0
    foreach other $branch_drivers {
      if {$other eq $branch} continue
      lassign [pin_centre $other] other_x other_y
      if {[across_sram $other_x $other_y $x $y]} continue
      set distance [route_distance $other_x $other_y $x $y]
      if {$distance > $reach} continue
      if {[llength [sink_loads [[$other findITerm Y] getNet]]] >= $tree_branch_fanout} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $pin disconnect
      $pin connect [[$best findITerm Y] getNet]
      incr rehung
    } else {
      lappend far $load
    }
  }
  while {[llength $far] > 0} {
    set seed [lindex $far 0]
    set members {}
    set rest {}
    foreach load $far {
      if {[route_distance [lindex $seed 1] [lindex $seed 2] [lindex $load 1] [lindex $load 2]] <= $reach} {
        lappend members $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    lassign [centre_of $members] x y
    set buffer [odb::dbInst_create $block [$branch getMaster] clkbuf_side_$side_branches]
    set net [odb::dbNet_create $block clkbuf_side_${side_branches}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $members {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set upper [upper_for $uppers $x $y [expr {$tree_branch_fanout / 2}]]
    set feed [expr {$upper eq "" ? [[$branch findITerm A] getNet] : [[$upper findITerm Y] getNet]}]
    [$buffer findITerm A] connect $feed
    puts [format "cts: %d loads of %s across an SRAM on %s, fed from %s" [llength $members] \
      [$branch getName] [$buffer getName] [[[$feed getFirstOutput] getInst] getName]]
    incr side_branches
  }
}
set idle_after 0
while {1} {
  set found [idle_tree_buffers $block]
  if {[llength $found] == 0} break
  foreach buffer $found {
    set net [[$buffer findITerm Y] getNet]
    puts "cts: idle buffer [$buffer getName] removed"
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr idle_after
  }
}
puts "cts: across SRAMs, $side_twins leaf twins, $side_moves leaves moved, $rehung loads on a branch of\
  their side, $side_branches branch buffers added, $idle_after buffers left idle removed"

global_connect
detailed_placement

# Clock of every sink
# Every edit above rewires clock nets by location, so each flop and SRAM is
# traced back to the root: behind the control gate exactly when it was
# there before the tree.
proc behind_control_gate {pin} {
  set net [$pin getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[[$pin getInst] getName] has a clock pin on no net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $::control_clock_gate} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
}
set wrong_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
  } elseif {[regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {[behind_control_gate $pin] != [dict exists $control_sinks [$inst getName]]} {
    puts "cts: [$inst getName] is on the wrong clock"
    incr wrong_clock
  }
}
if {$wrong_clock > 0} {
  error "$wrong_clock clock sinks moved between clk and the control clock"
}


# ============================================================================
# Scan chains by clock leaf
# ============================================================================
# Placement stitched the chains by location, so a shift hop often ran
# between two leaves of the tree, and the hold margin had to cover the
# leaves' skew on every such hop. The chains are now stitched again leaf by
# leaf: the flops of one leaf follow each other, and a hop crosses leaves
# only where a chain moves on to its next leaf. Chains keep lengths within
# one flop of each other, so a leaf may be split between two chains.
proc pin_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set driver [$clock getFirstOutput]
  set leaf [expr {$driver eq "NULL" ? [$clock getName] : [[$driver getInst] getName]}]
  dict lappend groups $leaf $inst
}

# Leaves in order of their centre's x, then each leaf's flops by y
set ordered {}
dict for {leaf members} $groups {
  set sum_x 0
  foreach inst $members {
    incr sum_x [lindex [pin_xy $inst] 0]
  }
  lappend ordered [list $leaf [expr {$sum_x / [llength $members]}]]
}
set flops {}
foreach entry [lsort -integer -index 1 $ordered] {
  set members {}
  foreach inst [dict get $groups [lindex $entry 0]] {
    lappend members [list $inst {*}[pin_xy $inst]]
  }
  foreach member [lsort -integer -index 2 $members] {
    lappend flops [list {*}$member [lindex $entry 0]]
  }
}
set total [llength $flops]

# Each chain goes down the west half of its leaves and up the east half, so
# it starts and ends near its ports on the north edge. Inside a leaf the
# flops follow the nearest neighbour.
proc leaf_path {members x y} {
  set path {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend path [lindex $member 0]
    lassign [lrange $member 1 2] x y
  }
  return [list $path $x $y]
}

# Chain ends as placement left them: the net behind the scan_in port's
# buffers, and the first buffer ahead of the scan_out port
proc chain_head {port} {
  set net [$port getNet]
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        return $net
      }
      if {[$pin isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      error "no scan flop behind [$port getName]"
    }
    set net $next
  }
}
proc chain_tail {port} {
  set tail $port
  set net [$port getNet]
  while {1} {
    # A net that also feeds logic belongs to the function as well: the chain
    # is cut here, or the new tail flop would drive that logic too. The clean
    # run of the release found 59 registers so rewired through repair buffers
    # that served both the last flop's loads and the scan output.
    set loads [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $tail
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "nothing drives [$port getName]"
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $tail
    }
    set tail [$inst findITerm A]
    set net [$tail getNet]
  }
}
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [chain_head [$block findBTerm [string map {[ \\[ ] \\]} "scan_in\[$chain\]"]]]
  lappend tails [chain_tail [$block findBTerm [string map {[ \\[ ] \\]} "scan_out\[$chain\]"]]]
}

set hops_across 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $flops $first $last]

  set leaf_groups {}
  foreach member $members {
    dict lappend leaf_groups [lindex $member 3] $member
  }
  set sum_x 0
  foreach member $members {
    incr sum_x [lindex $member 1]
  }
  set middle_x [expr {$sum_x / [llength $members]}]
  set down {}
  set up {}
  dict for {leaf group} $leaf_groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set entry [list $leaf [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    if {[lindex $entry 1] < $middle_x} {
      lappend down $entry
    } else {
      lappend up $entry
    }
  }

  set net [lindex $heads $chain]
  set box [[[lindex [$net getITerms] 0] getInst] getBBox]
  lassign [list [$box xMin] [$box yMax]] x y
  foreach entry [concat [lsort -integer -decreasing -index 2 $down] [lsort -integer -index 2 $up]] {
    lassign [leaf_path [dict get $leaf_groups [lindex $entry 0]] $x $y] path x y
    foreach inst $path {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    incr hops_across
  }
  incr hops_across -1

  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $net
}

# Buffers that repair had put into the old hops may now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match clk* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [llength [$inst getITerms]] > 4} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
puts "scan: $removed buffers left without load were removed"
puts "scan: $total flops in $scan_chains chains over [dict size $groups] leaves, $hops_across hops between leaves"

# ============================================================================
# Repair after the tree
# ============================================================================
# The port budgets now count from the measured clock arrival
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
relax_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate copies load their enable nets, which placement buffered for one
# gate each
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

report_clock_latency -include_internal_latency > /dev/null
repair_timing -setup -skip_pin_swap -max_passes $setup_passes -setup_margin $setup_margin_ps

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================
file mkdir build/cts/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > build/cts/reports/setup.rpt
report_clock_skew > build/cts/reports/skew.rpt
tee -quiet -file build/cts/reports/summary.rpt {report_worst_slack -max}
tee -quiet -append -file build/cts/reports/summary.rpt {report_tns}
tee -quiet -append -file build/cts/reports/summary.rpt {report_design_area}

write_db build/cts/tree.odb
