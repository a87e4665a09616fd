# ----------------------------------------------------------------------------
# kit_eco_extract.tcl    Parasitics of an ECO database, one rule set
# ----------------------------------------------------------------------------

source flow/settings.tcl
set database [expr {[info exists ::env(KIT_ECO_DB)] ? $::env(KIT_ECO_DB) : ""}]
set rules    [expr {[info exists ::env(KIT_ECO_RULES)] ? $::env(KIT_ECO_RULES) : ""}]
set spef     [expr {[info exists ::env(KIT_ECO_SPEF)] ? $::env(KIT_ECO_SPEF) : ""}]
foreach {name value} [list KIT_ECO_DB $database KIT_ECO_RULES $rules KIT_ECO_SPEF $spef] {
  if {$value eq ""} {
    error "kit_eco: $name is not set"
  }
}
foreach path [list $database $rules] {
  if {![file exists $path]} {
    error "kit_eco: no $path"
  }
}

# Extraction drops the router's patches from the database, so this session
# writes the parasitics only and never the database.
read_db $database
set_thread_count $thread_count
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef.new

# The extractor only warns when it finds no wires
if {![file exists $spef.new] || [file size $spef.new] == 0} {
  error "kit_eco: no parasitics written from $database"
}
file rename -force $spef.new $spef
puts "kit_eco: $spef from $database with [file tail $rules]"
