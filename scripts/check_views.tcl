# ----------------------------------------------------------------------------
# check_views.tcl    Hand-off views read back, one step a session
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/handoff_kit.tcl

set step [handoff_setting CHECK_STEP]
set out  [handoff_setting CHECK_OUT]
file mkdir $out

# The driver fails a step on any warning or error between these marks
proc begin {what} { puts "check: begin $what" }
proc end {what}   { puts "check: end $what" }

proc view {name} {
  set path $::handoff_dir/$name
  if {![file exists $path] || [file size $path] == 0} {
    error "check: missing or empty view $path"
  }
  return $path
}

proc direction {type} {
  return [string map {input input output output inout inout} [string tolower $type]]
}

proc write_ports {name ports} {
  set file [open $::out/ports_$name.txt w]
  puts $file [join [lsort $ports] \n]
  close $file
}

# The block's netlist on the kit's views, linked
proc read_block {netlist corner} {
  foreach lef $::view_lefs {
    read_lef $lef
  }
  read_corner $corner
  set path [view $netlist]
  begin "netlist $netlist"
  read_verilog $path
  link_design $::design
  end "netlist $netlist"
  check_timing_views

  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    lappend ports "[$term getName] [direction [$term getIoType]] [string tolower [$term getSigType]]"
  }
  puts "check: $netlist has [llength $ports] ports and [llength [[ord::get_db_block] getInsts]] instances"
  return $ports
}

switch -glob $step {
  abstract {
    # ==========================================================================
    # Abstract and timing models
    # ==========================================================================
    read_lef $tech_lef
    set lef [view $design.lef]
    begin "abstract $lef"
    read_lef $lef
    end "abstract $lef"
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || ![$master isBlock]} {
      error "check: the abstract holds no block $design"
    }

    set ports {}
    set signals {}
    foreach mterm [$master getMTerms] {
      set type [string tolower [$mterm getSigType]]
      lappend ports "[$mterm getName] [direction [$mterm getIoType]] $type"
      if {$type ni {power ground}} {
        dict set signals [$mterm getName] [direction [$mterm getIoType]]
      }
    }
    foreach supply {VDD VSS} {
      if {[lsearch -glob $ports "$supply inout *"] < 0} {
        error "check: the abstract has no supply pin $supply"
      }
    }
    write_ports abstract $ports
    puts [format "check: abstract %.3f x %.3f um, %d signal pins" \
      [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [dict size $signals]]

    # Each corner's model has exactly the abstract's signal pins
    foreach corner $corners {
      set model [view ${design}_$corner.lib]
      begin "Liberty $model"
      read_liberty $model
      end "Liberty $model"
      set cell [get_lib_cells -quiet ${design}_$corner/$design]
      if {$cell eq ""} {
        error "check: $model holds no cell $design"
      }
      set bits {}
      foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        dict set bits [get_name $pin] [sta::get_property $pin direction]
      }
      foreach {name dir} $signals {
        if {![dict exists $bits $name] || [dict get $bits $name] ne $dir} {
          error "check: $model lacks the $dir pin $name"
        }
      }
      if {[dict size $bits] != [dict size $signals]} {
        error "check: $model has [dict size $bits] pins, the abstract [dict size $signals]"
      }

      set timed {}
      set roles {}
      foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
        dict set timed [get_name [$arcs to]] 1
      }
      set untimed {}
      foreach name [dict keys $signals] {
        if {![dict exists $timed $name]} {
          lappend untimed $name
        }
      }
      puts "check: model $corner arcs [join [lmap {role count} $roles { string cat "$role $count" }] {, }]"
      puts "check: model $corner [llength $untimed] of [dict size $signals] pins without an arc: [lsort -dictionary $untimed]"
      write_ports untimed_$corner $untimed
    }

    # A top level with the block as its only instance
    set wires {}
    foreach {name dir} $signals {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {[dict exists $wires $base]} {
          lassign [dict get $wires $base] dir high low
          dict set wires $base [list $dir [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
        } else {
          dict set wires $base [list $dir $bit $bit]
        }
      } else {
        dict set wires $name [list $dir {} {}]
      }
    }
    set declarations {}
    set connections {}
    dict for {name wire} $wires {
      lassign $wire dir high low
      lappend declarations "  $dir [expr {$high eq {} ? {} : "\[$high:$low\] "}]$name;"
      lappend connections "    .$name\($name\)"
    }
    set top $out/handoff_top.v
    set file [open $top w]
    puts $file "module handoff_top ([join [dict keys $wires] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design u_block (\n[join $connections ",\n"]\n  );"
    puts $file "endmodule"
    close $file

    begin "top level $top"
    read_verilog $top
    link_design handoff_top
    end "top level $top"
    set inst [[ord::get_db_block] findInst u_block]
    set connected 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        incr connected
      }
    }
    if {$connected != [dict size $signals]} {
      error "check: the top level connects $connected of [dict size $signals] block pins"
    }
    if {[[lindex [get_cells u_block] 0] liberty_cell] eq "NULL"} {
      error "check: the top level finds no timing model for $design"
    }
    puts "check: top level links $design with $connected pins on the abstract and the model"
  }

  netlist_* {
    # ==========================================================================
    # Netlist with its parasitics at one corner
    # ==========================================================================
    set corner [string range $step 8 end]
    write_ports $step [read_block $design.v $corner]

    set spef [view ${design}_$corner.spef]
    begin "SPEF $spef"
    read_spef $spef
    end "SPEF $spef"
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }

    # Only a driver whose net has no load may be left without parasitics,
    # which is the case of an input that nothing reads
    set counts {}
    set section ""
    set names {}
    foreach line [split $report \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        dict set counts $section $count
      } elseif {[string trim $line] ne ""} {
        if {$section eq ""} {
          error "check: unread annotation line: $line"
        }
        dict lappend names $section [string trim $line]
      }
    }
    foreach section {unannotated {partially unannotated}} {
      if {![dict exists $counts $section]} {
        error "check: the annotation report has no count of $section drivers"
      }
      set listed [expr {[dict exists $names $section] ? [llength [dict get $names $section]] : 0}]
      if {$listed != [dict get $counts $section]} {
        error "check: the annotation report counts [dict get $counts $section] $section drivers and lists $listed"
      }
    }
    if {[dict get $counts {partially unannotated}] > 0} {
      error "check: [dict get $counts {partially unannotated}] nets partly without parasitics: [lrange [dict get $names {partially unannotated}] 0 9]"
    }
    set loadless {}
    set bare {}
    if {[dict exists $names unannotated]} {
      foreach name [dict get $names unannotated] {
        set block [ord::get_db_block]
        set driver [$block findBTerm $name]
        if {$driver eq "NULL"} {
          set driver [$block findITerm $name]
        }
        if {$driver eq "NULL"} {
          error "check: the annotation report names $name, which the netlist lacks"
        }
        set net [$driver getNet]
        set loads 0
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
          }
          foreach bterm [$net getBTerms] {
            incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
          }
        }
        if {$loads > 0} {
          lappend bare $name
        } else {
          lappend loadless $name
        }
      }
    }
    if {[llength $bare] > 0} {
      error "check: [llength $bare] nets with loads have no parasitics: [lrange $bare 0 9]"
    }
    puts "check: SPEF $corner annotates every net with a load; [llength $loadless] drivers without a load and without parasitics: [lsort -dictionary $loadless]"
  }

  pg {
    # ==========================================================================
    # Netlist with supply pins
    # ==========================================================================
    set ports [read_block ${design}_pg.v SS]
    foreach supply {VDD VSS} {
      if {[lsearch -glob $ports "$supply *"] < 0} {
        error "check: the netlist with supply pins has no port $supply"
      }
    }
    write_ports pg $ports

    # Every supply pin of every cell is tied to its rail. The link drops the
    # macros' supply connections, because their Liberty has no supply pins,
    # so the driver reads those in the netlist itself.
    set open 0
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          incr open
        }
      }
    }
    if {$open > 0} {
      error "check: $open supply pins of cells are not connected"
    }
    puts "check: every supply pin of the cells is connected"
    puts "check: macros [lsort $macros]"
  }

  sdc_* {
    # ==========================================================================
    # Constraints of one mode
    # ==========================================================================
    set mode [string range $step 4 end]
    read_block $design.v SS
    set sdc [view ${design}_$mode.sdc]
    begin "SDC $sdc"
    read_sdc $sdc
    end "SDC $sdc"
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {[llength $clocks] == 0} {
      error "check: $sdc defines no clock"
    }
    puts "check: SDC $mode clocks $clocks"
  }

  default {
    error "check: no step $step"
  }
}
