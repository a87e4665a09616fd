# ----------------------------------------------------------------------------
# hold_twins.tcl    Hold repair by RVT twins on a routed database
# ----------------------------------------------------------------------------

# An RVT twin shares every pin shape and the layout but for the implant, so
# a swap slows its paths and needs no routing. Each path that misses hold,
# with a margin for the gap to sign-off's extraction, gets the RVT twin of
# its LVT and SLVT delay cells and of the buffers that drive it alone (one
# input pin or one output port). A path with neither gets an RVT launch
# flop, and failing that an RVT capture flop, whose SI hold time is 2 to 3
# ps shorter at low slew. Returns the swaps as database instance names and
# new masters.
proc hold_twin {inst} {
  set master [get_property $inst ref_name]
  if {![regsub {_ASAP7_75t_S?L$} $master {_ASAP7_75t_R} twin]} {
    return ""
  }
  return [get_lib_cells -quiet */$twin]
}

#
# Paths to output ports may be given a margin of their own. Their output
# delays count from the register nearest the mean clock arrival, which a
# session that reads its parasitics after the constraints picks apart from
# sign-off: in run C the flow read s_axil_rdata[31] in shift mode at FF
# 4.9 ps (frozen) and 5.5 ps (ECO) better than sign-off did. The sessions
# now read parasitics first, and the margin stays for what is left.
proc hold_twin_swaps {margin_ps label {port_margin_ps ""} {rounds 6}} {
  set swaps {}
  for {set round 0} {$round < $rounds} {incr round} {
    # A path search frees the paths of the one before, so each list is
    # read before the next search
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    set count [llength $paths]
    set chosen [hold_twin_candidates $paths {}]
    if {$port_margin_ps ne ""} {
      set paths [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $port_margin_ps]
      incr count [llength $paths]
      set chosen [hold_twin_candidates $paths $chosen]
    }
    dict for {name inst} $chosen {
      set cell [hold_twin $inst]
      set db_name [[sta::sta_to_db_inst $inst] getName]
      replace_cell $inst $cell
      lappend swaps [list $db_name [get_name $cell]]
    }
    puts "$label: hold round $round, $count paths within the margins, [dict size $chosen] swaps"
    if {[dict size $chosen] == 0} break
  }
  return $swaps
}

# The cells to swap on each path, added to the dictionary chosen
proc hold_twin_candidates {paths chosen} {
  foreach path $paths {
    set delays {}
    set launch ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} continue
      set master [get_property $inst ref_name]
      if {$launch eq ""} {
        set launch $inst
      }
      set net [get_nets -of_objects $pin]
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
      if {[string match HB* $master] || ([string match BUF* $master] && $loads == 1)} {
        lappend delays $inst
      }
    }
    set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
    set candidates [lmap inst $delays { expr {[hold_twin $inst] ne "" ? $inst : [continue]} }]
    foreach flop [list $launch $capture] {
      if {[llength $candidates] == 0 && $flop ne "" && [string match SDFH* [get_property $flop ref_name]]
          && [hold_twin $flop] ne ""} {
        set candidates [list $flop]
      }
    }
    foreach inst $candidates {
      dict set chosen [get_full_name $inst] $inst
    }
  }
  return $chosen
}
