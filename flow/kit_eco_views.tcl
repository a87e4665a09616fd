# ----------------------------------------------------------------------------
# kit_eco_views.tcl    Outline check, DEF, netlists and parasitics
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit_eco_common.tcl

set final $kit_eco_dir/final/$design.odb
read_db $final
source flow/kit_eco_load.tcl

# ============================================================================
# Outline and ports
# ============================================================================
# Die, core, and every port in order with its shapes must be those of the
# frozen database
proc outline_and_ports {block} {
  set figures {}
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    lappend figures $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach term [$block getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend figures [list [$term getName] [$term getIoType] [$term getSigType] $shapes]
  }
  return $figures
}

set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $kit_input
set frozen [outline_and_ports [[$frozen_db getChip] getBlock]]
set ours [outline_and_ports [ord::get_db_block]]
odb::dbDatabase_destroy $frozen_db
if {[llength $frozen] != [llength $ours]} {
  error "kit_eco: [llength $ours] outline and port entries against [llength $frozen] in $kit_input"
}
foreach old $frozen new $ours {
  if {$old ne $new} {
    error "kit_eco: $new differs from $kit_input ($old)"
  }
}
puts "kit_eco: outline and [expr {[llength $ours] - 4}] ports in order equal those of $kit_input"

# ============================================================================
# Views
# ============================================================================
# The DEF is written before extraction, which drops the router's patches
write_def $kit_eco_dir/final/$design.def
write_verilog $kit_eco_dir/final/$design.v
write_verilog -include_pwr_gnd $kit_eco_dir/final/${design}_pg.v

read_sdc constraints/$design.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $kit_eco_dir/final/$design.spef

if {![file exists $kit_eco_dir/final/$design.spef] || [file size $kit_eco_dir/final/$design.spef] == 0} {
  error "kit_eco: no parasitics written"
}
