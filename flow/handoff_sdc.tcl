# ----------------------------------------------------------------------------
# handoff_sdc.tcl    Block constraints of one mode, as read
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/handoff_kit.tcl
set handoff_db [handoff_setting HANDOFF_DB]

set mode [handoff_setting HANDOFF_MODE]
set sdc  $handoff_dir/${design}_$mode.sdc
set spef $handoff_dir/${design}_SS.spef
if {![file exists constraints/$mode.sdc]} {
  error "handoff: no constraints for mode $mode"
}
if {![file exists $spef]} {
  error "handoff: no parasitics $spef"
}

read_db $handoff_db
read_corner SS
read_spef $spef

# Port delays count from the register nearest the mean clock arrival, as in
# sign-off, which needs the propagated tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $sdc.new

set file [open $sdc.new]
set text [read $file]
close $file
file delete $sdc.new

set header [list \
  "# $design constraints of mode $mode, written by flow/handoff_sdc.tcl from" \
  "# constraints/$mode.sdc on the SS parasitics. Times are in ps, loads in fF." \
  "# Port delays refer to the register nearest the mean clock arrival at SS."]
set file [open $sdc w]
puts $file [join $header \n]
puts -nonewline $file $text
close $file
view_written "SDC $mode" $sdc
