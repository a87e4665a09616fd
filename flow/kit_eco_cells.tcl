# ----------------------------------------------------------------------------
# kit_eco_cells.tcl    Banned cells replaced on the frozen database
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl
set start [clock seconds]

read_db $kit_input
source flow/kit_eco_load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Kit LEF
# ============================================================================
# The database holds the libraries of the frozen flow, and a library of the
# same name cannot be read into it again. The kit's LEF is read into a
# scratch database instead, and each of its cells must match the
# database's master in size, pins and pin boxes.
proc pin_boxes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $pins]
}

set scratch [odb::dbDatabase_create]
odb::read_lef $scratch $tech_lef
set kit_masters {}
foreach vt {R L SL} {
  set path $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  if {![file exists $path]} {
    error "kit_eco: no kit LEF $path"
  }
  odb::read_lef $scratch $path
}
set compared 0
foreach lib [$scratch getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    dict set kit_masters $name 1
    if {[dict exists $banned $name]} {
      error "kit_eco: the kit LEF still holds the banned cell $name"
    }
    set frozen [$db findMaster $name]
    if {$frozen eq "NULL"} continue
    if {[$frozen getWidth] != [$master getWidth] || [$frozen getHeight] != [$master getHeight]} {
      error "kit_eco: $name differs in size between the kit LEF and the database"
    }
    if {[pin_boxes $frozen] ne [pin_boxes $master]} {
      error "kit_eco: $name differs in pins between the kit LEF and the database"
    }
    incr compared
  }
}
odb::dbDatabase_destroy $scratch
puts "kit_eco: $compared kit LEF cells equal the database's masters"

# ============================================================================
# Banned instances
# ============================================================================
set found [banned_instances]
puts "kit_eco: [llength $found] banned instances in $kit_input"

# Pins of a cell in the frozen flow's Liberty, with direction and function
proc frozen_pins {cell} {
  regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt
  set family [dict get {R RVT L LVT SL SLVT} $vt]
  foreach path [glob -nocomplain $::liberty_dir/asap7sc7p5t_*_${family}_SS_nldm_*] {
    if {[string match *.gz $path]} {
      set handle [open $path rb]
      set text [zlib gunzip [read $handle]]
    } else {
      set handle [open $path]
      set text [read $handle]
    }
    close $handle
    set first [string first "cell ($cell)" $text]
    if {$first < 0} continue
    set last [string first "\n  cell (" $text [expr {$first + 1}]]
    set body [string range $text $first [expr {$last < 0 ? "end" : $last}]]
    set pins {}
    foreach {match name} [regexp -all -inline -indices {\spin \((\w+)\)} $body] {
      set name [string range $body {*}$name]
      set text_of_pin [string range $body [lindex $match 0] [expr {[lindex $match 0] + 600}]]
      if {![regexp {direction : (\w+);} $text_of_pin -> direction]} {
        error "kit_eco: no direction for $cell/$name"
      }
      set function ""
      regexp {function : "([^"]*)";} $text_of_pin -> function
      dict set pins $name [list $direction $function]
    }
    return $pins
  }
  error "kit_eco: $cell not found in the frozen Liberty"
}

# Pins of a cell in the kit's Liberty
proc kit_pins {cell} {
  set lib_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set pins {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set function [expr {$direction eq "output" ? [$port function] : ""}]
    dict set pins [get_property $port name] [list $direction $function]
  }
  return $pins
}

proc output_of {pins} {
  return [lindex [dict keys [dict filter $pins script {name info} { expr {[lindex $info 0] eq "output"} }]] 0]
}

proc inputs_of {pins} {
  return [lsort [dict keys [dict filter $pins script {name info} { expr {[lindex $info 0] eq "input"} }]]]
}

# A Liberty function evaluated on one input assignment
proc evaluate {function values} {
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $values &]}]
  set text [subst $text]
  if {![regexp {^[01()!*+^ ]*$} $text]} {
    error "kit_eco: cannot evaluate function $function"
  }
  return [expr [string map {* && + ||} $text] ? 1 : 0]
}

# A network of gates evaluated on one input assignment. Each gate is its
# master, a dict from its input pins to signals, and the signal that its
# output pin drives.
proc evaluate_gates {gates values} {
  foreach gate $gates {
    lassign $gate master inputs output
    set pins [kit_pins $master]
    set local {}
    dict for {pin signal} $inputs {
      dict set local $pin [dict get $values $signal]
    }
    dict for {pin info} $pins {
      if {[lindex $info 0] eq "output"} {
        dict set values $output [evaluate [lindex $info 1] $local]
      }
    }
  }
  return $values
}

# Every input assignment gives the banned cell's output
proc same_function {banned_pins gates output} {
  set inputs [inputs_of $banned_pins]
  set function [lindex [dict get $banned_pins $output] 1]
  for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
    set values {}
    set bit 0
    foreach input $inputs {
      dict set values $input [expr {($row >> $bit) & 1}]
      incr bit
    }
    set expected [evaluate $function $values]
    set values [evaluate_gates $gates $values]
    if {[dict get $values $output] != $expected} {
      return 0
    }
  }
  return 1
}

# Allowed cells of a stem and Vt, smallest first
proc allowed_cells {stem vt} {
  set cells {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${stem}(x\\d+(p\\d+)?|xp\\d+)f?_ASAP7_75t_${vt}\$" $name]} continue
      if {[dict exists $::banned $name] || ![dict exists $::kit_masters $name]} continue
      if {[kit_pins $name] eq ""} continue
      lappend cells [list $name [$master getWidth]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $cells] { lindex $entry 0 }]
}

# The smallest allowed cell of one stem whose pins and function match
proc smallest_equivalent {cell banned_pins} {
  regexp {^(.+?)xp33_ASAP7_75t_(R|L|SL)$} $cell -> stem vt
  set output [output_of $banned_pins]
  foreach candidate [allowed_cells $stem $vt] {
    set pins [kit_pins $candidate]
    if {[lsort [dict keys $pins]] ne [lsort [dict keys $banned_pins]]} continue
    set inputs [dict create]
    foreach input [inputs_of $banned_pins] {
      dict set inputs $input $input
    }
    if {[same_function $banned_pins [list [list $candidate $inputs $output]] $output]} {
      return $candidate
    }
  }
  return ""
}

proc smallest_cell {stem vt} {
  set names [allowed_cells $stem $vt]
  if {[llength $names] == 0} {
    error "kit_eco: no allowed ${stem} cell of Vt $vt"
  }
  return [lindex $names 0]
}

# An AOI or OAI cell as AND or OR gates into a NOR or NAND, the inputs
# grouped by their letter, and A2O1A1I as AO21 into NAND2
proc decomposition {cell banned_pins} {
  regexp {^(.+?)xp33_ASAP7_75t_(R|L|SL)$} $cell -> stem vt
  set output [output_of $banned_pins]
  set gates {}
  if {$stem eq "A2O1A1I"} {
    lappend gates [list [smallest_cell AO21 $vt] {A1 A1 A2 A2 B B} internal0]
    lappend gates [list [smallest_cell NAND2 $vt] {A internal0 B C} $output]
    return $gates
  }
  if {![regexp {^(AOI|OAI)\d+$} $stem -> kind]} {
    return ""
  }
  set groups {}
  foreach input [inputs_of $banned_pins] {
    dict lappend groups [string index $input 0] $input
  }
  set inner [expr {$kind eq "AOI" ? "AND" : "OR"}]
  set outer [expr {$kind eq "AOI" ? "NOR" : "NAND"}]
  set terms {}
  set index 0
  foreach letter [lsort [dict keys $groups]] {
    set members [dict get $groups $letter]
    if {[llength $members] == 1} {
      lappend terms [lindex $members 0]
      continue
    }
    set inputs {}
    foreach member $members pin {A B C D} {
      if {$member eq ""} break
      dict set inputs $pin $member
    }
    lappend gates [list [smallest_cell $inner[llength $members] $vt] $inputs internal$index]
    lappend terms internal$index
    incr index
  }
  set inputs {}
  foreach term $terms pin {A B C D} {
    if {$term eq ""} break
    dict set inputs $pin $term
  }
  lappend gates [list [smallest_cell $outer[llength $terms] $vt] $inputs $output]
  return $gates
}

# ============================================================================
# Replacement
# ============================================================================
# Fill comes out of the whole core and goes back in the final stage
remove_fillers
if {[llength $found] > 0} {
  start_edits
}
set before [snapshot]

# A banned master has no view in the kit, and the timer's callback on
# swapMaster then stops on a segmentation fault. Each banned instance is
# removed and its replacement made afresh, under the same name where one
# cell replaces it. Its pins keep their nets, and internal nets join the
# gates of a decomposition. New gates stand on the banned cell's place until
# the placer legalizes them.
set plans {}
set rows {}
foreach inst $found {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![dict exists $plans $cell]} {
    set banned_pins [frozen_pins $cell]
    set output [output_of $banned_pins]
    set replacement [smallest_equivalent $cell $banned_pins]
    if {$replacement ne ""} {
      set inputs {}
      foreach input [inputs_of $banned_pins] {
        dict set inputs $input $input
      }
      dict set plans $cell [list [list $replacement $inputs $output]]
    } else {
      set gates [decomposition $cell $banned_pins]
      if {$gates eq "" || ![same_function $banned_pins $gates $output]} {
        error "kit_eco: no allowed equivalent for $cell"
      }
      dict set plans $cell $gates
    }
  }
  set plan [dict get $plans $cell]

  set signals {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set signals [[$pin getMTerm] getName] $net
      $pin disconnect
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set names {}
  set index 0
  foreach gate $plan {
    lassign $gate master inputs output
    set gate_name [expr {[llength $plan] == 1 ? $name : "${name}_kit$index"}]
    set gate_inst [odb::dbInst_create $block [$db findMaster $master] $gate_name]
    $gate_inst setOrient $orient
    $gate_inst setLocation {*}$location
    $gate_inst setPlacementStatus PLACED
    set gate_output [output_of [kit_pins $master]]
    dict for {pin signal} [dict merge $inputs [list $gate_output $output]] {
      if {![dict exists $signals $signal]} {
        dict set signals $signal [odb::dbNet_create $block ${name}_kit_$signal]
      }
      [$gate_inst findITerm $pin] connect [dict get $signals $signal]
    }
    lappend names "$master $gate_name"
    incr index
  }
  lappend rows [list $name $cell [join $names {, }]]
}

set left [banned_instances]
if {[llength $left] > 0} {
  error "kit_eco: [llength $left] banned instances left, first [[lindex $left 0] getName]"
}
check_timing_views

set touched 0
if {[llength $found] > 0} {
  legalize $before
  set touched [close_edits $before]
}
trunk_rule_on
set changes [change_counts $before]
file mkdir $kit_eco_dir/cells
write_db $kit_eco_dir/cells/$design.odb

# ============================================================================
# Report
# ============================================================================
set out [open $kit_eco_dir/reports/banned.rpt.new w]
puts $out "# Banned instances of $kit_input against $kit_dir/banned.txt"
puts $out [format "%-24s %s" banned_cells [dict size $banned]]
puts $out [format "%-24s %s" banned_instances [llength $found]]
puts $out [format "%-24s %s" banned_left [llength $left]]
foreach {name value} $changes {
  puts $out [format "%-24s %s" $name $value]
}
puts $out [format "%-24s %s" nets_touched $touched]
puts $out [format "%-24s %s" minutes [expr {([clock seconds] - $start) / 60}]]
puts $out ""
foreach row $rows {
  puts $out [format "%-50s %-28s %s" {*}$row]
}
close $out
file rename -force $kit_eco_dir/reports/banned.rpt.new $kit_eco_dir/reports/banned.rpt
puts "kit_eco: [llength $found] banned instances replaced, $touched nets to route again"
