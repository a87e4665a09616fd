# ----------------------------------------------------------------------------
# eco_swaps.tcl    Reading back the ECO's swap lists
# ----------------------------------------------------------------------------

# Each line holds a database instance name and its new master, as a Tcl list
proc apply_swaps {path} {
  set list [open $path]
  while {[gets $list line] >= 0} {
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  close $list
}
