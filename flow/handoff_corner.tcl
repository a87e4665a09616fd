# ----------------------------------------------------------------------------
# handoff_corner.tcl    Parasitics and timing model at one corner
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/handoff_kit.tcl
set handoff_db [handoff_setting HANDOFF_DB]

# One corner a session, because with several corners loaded the model of the
# fast corner gets the clock-to-output of the slow one
set corner [handoff_setting HANDOFF_CORNER]
set spef   $handoff_dir/${design}_$corner.spef
set model  $handoff_dir/${design}_$corner.lib

read_db $handoff_db
read_corner $corner
check_timing_views

# ============================================================================
# Parasitics
# ============================================================================
# Extraction changes the database in memory only, which is never written
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_file
write_spef $spef
view_written "SPEF $corner" $spef

# ============================================================================
# Timing model
# ============================================================================
# Read back, so that the model rests on the parasitics as a reader sees them
read_spef $spef
read_sdc $handoff_dir/${design}_model.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $model.new

# The model gives the supply ports as signal inputs. They become supply pins
# at the corner's voltage, so that a top level does not take them for
# signals.
set file [open $model.new]
set text [read $file]
close $file
file delete $model.new

if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "handoff: the model has no nominal voltage"
}
set maps ""
foreach {name type value} [list VDD primary_power $voltage VSS primary_ground 0] {
  set pin "pin\\(\"?$name\"?\\) \\{\\s*direction : \[a-z\]+;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set supply "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
  if {[regsub $pin $text $supply text] != 1} {
    error "handoff: the model has no supply port $name"
  }
  append maps "  voltage_map ($name, $value);\n"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text
regsub {comment\s*:\s*"";} $text \
  "comment : \"$design at $corner on extracted parasitics, flow/handoff_corner.tcl\";" text

set file [open $model w]
puts -nonewline $file $text
close $file
view_written "Liberty $corner" $model
