# ----------------------------------------------------------------------------
# views.tcl    DEF, netlists and parasitics of the final database
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/final/$design.odb
source flow/load.tcl

# Read back, the ports of one bus form one bus port again. The DEF is written
# before extraction, which drops the router's patches.
write_def build/final/$design.def
write_verilog build/final/$design.v
write_verilog -include_pwr_gnd build/final/${design}_pg.v

# Parasitics with the kit's extraction rules
read_sdc constraints/$design.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/final/$design.spef

# The extractor only warns when it finds no wires
if {![file exists build/final/$design.spef] || [file size build/final/$design.spef] == 0} {
  error "no parasitics written"
}
