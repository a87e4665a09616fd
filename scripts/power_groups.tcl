# ----------------------------------------------------------------------------
# power_groups.tcl    Cell roles and clock tree depth for power groups
# ----------------------------------------------------------------------------

source flow/settings.tcl

# TT views of every flavor, since the ECOs swap cells to RVT twins
set libs $macro_libs
foreach lib $cell_libs {
  foreach vt {LVT RVT SLVT} {
    lappend libs [regsub {_(LVT|SLVT)_SS_} $lib _${vt}_SS_]
  }
}
foreach lib [lsort -unique $libs] {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# Every cell but taps and fill needs a Liberty view
set physical {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unknown {}
dict for {name master} $masters {
  if {![$master isBlock] && ![regexp $physical [$master getType]] && [get_lib_cells -quiet */$name] eq ""} {
    lappend unknown $name
  }
}
if {[llength $unknown]} {
  error "no Liberty for [join $unknown {, }]"
}

proc plain {name} { string map {\\ {}} $name }

# Registers, as sign-off's power check counts them
set registers {}
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}

# Clock network, breadth first from the port
set clock_port [$block findBTerm $::env(POWER_CLOCK)]
if {$clock_port eq "NULL"} {
  error "no port $::env(POWER_CLOCK)"
}
set depth {}
set front [list [$clock_port getNet]]
set level 0
while {[llength $front]} {
  incr level
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[dict exists $registers $name] || [[$inst getMaster] isBlock] || [dict exists $depth $name]} continue
      dict set depth $name $level
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set front $next
}

# Units
# The flattened netlist names registers and macros after their unit, and
# most other cells not at all. A flop that synthesis named after a
# top-level net takes the unit of the RTL register behind that net. Each
# unnamed data-path cell takes the unit of the nearest named cell that it
# feeds, found breadth first backwards.
set aliases {}
set stream [open $::env(POWER_ALIASES)]
foreach line [split [read $stream] \n] {
  if {$line ne ""} {
    dict set aliases {*}[split $line \t]
  }
}
close $stream
set unit {}
set origin {}
set front {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string first . $name] > 0} {
    dict set unit $name [lindex [split $name .] 0]
    dict set origin $name name
    lappend front $inst
  } elseif {[dict exists $registers $name]} {
    regsub {_reg$} $name "" net
    dict set unit $name [expr {[dict exists $aliases $net] ? [dict get $aliases $net] : "(top level)"}]
    dict set origin $name net
    lappend front $inst
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set owner [dict get $unit [plain [$inst getName]]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set name [plain [$source getName]]
        if {[dict exists $unit $name] || [dict exists $registers $name] || [dict exists $depth $name]} continue
        if {[[$source getMaster] isBlock]} continue
        dict set unit $name $owner
        dict set origin $name fanout
        lappend next $source
      }
    }
  }
  set front $next
}

# One row per instance
set table [open $::env(POWER_CELLS) w]
puts $table "instance\tmaster\trole\tdepth\tunit\tfrom"
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  set level ""
  if {[$master isBlock]} {
    set role macro
  } elseif {[dict exists $registers $name]} {
    set role register
  } elseif {[dict exists $depth $name]} {
    set level [dict get $depth $name]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set role clock_buffer
    } else {
      set role clock_gate
    }
  } elseif {[regexp $physical [$master getType]]} {
    set role physical
  } else {
    set role logic
  }
  set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : ""}]
  set from [expr {[dict exists $origin $name] ? [dict get $origin $name] : ""}]
  puts $table [join [list $name [$master getName] $role $level $owner $from] \t]
}
close $table
puts "POWER CELLS [llength [$block getInsts]] instances, [dict size $registers] registers, [dict size $depth] clock cells"
