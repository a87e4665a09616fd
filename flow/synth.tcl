# ----------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of the flat netlist
# ----------------------------------------------------------------------------

source flow/settings.tcl
set out build/synth
file mkdir $out/lib

# ============================================================================
# Views
# ============================================================================
# ABC reads no compressed Liberty, so the mapping views are unpacked here.
set map_libs {}
foreach lib $cell_libs {
  if {![string match *_${synth_lib_tag}VT_* $lib]} continue
  set plain $out/lib/[file rootname [file tail [string map {.gz {}} $lib]]].lib
  exec gzip -cdf $lib > $plain
  lappend map_libs $plain
}
set seq_lib [lsearch -inline $map_libs *_SEQ_*]

foreach lib $map_libs {
  yosys read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $macro_libs {
  yosys read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# ============================================================================
# Elaboration
# ============================================================================
yosys read_slang --top $design -G MERGE_WAYS=$merge_ways {*}[lsort [glob rtl/*.sv]]
yosys hierarchy -check -top $design

# Register arrays are mapped to flops before synthesis proper, one flop
# per word and bit as the RTL declares them. The memory passes of synth would
# otherwise merge words and read registers, and the flops would no longer
# carry the names of the RTL's registers.
yosys proc
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys memory_collect
yosys memory_map

yosys synth -top $design -flatten -noabc
yosys opt_clean -purge

# Flops take the names of their registers, which the scan stage reads
yosys rename -wire -suffix _reg t:*DFF*

# A synchronizer's second flop can take the name of the top-level reset that
# it drives. It is named after its instance again, so that the scan stage
# can leave it out.
foreach sync $synchronizers {
  yosys tee -q -o $out/select.txt select -list w:$sync.stage %co:+\[D\] t:*DFF* %i
  set listing [open $out/select.txt]
  set cells [split [string trim [read $listing]] \n]
  close $listing
  if {[llength $cells] != 1} {
    error "$sync: expected one second flop, found [llength $cells]"
  }
  set cell [lindex [split [lindex $cells 0] /] end]
  if {$cell ne "$sync.reset_reg"} {
    yosys cd $design
    yosys rename $cell $sync.reset_reg
    yosys cd ..
  }
}
yosys select -clear

# ============================================================================
# Mapping
# ============================================================================
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt -undriven

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $port_buffer 0]"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
yosys abc -D $abc_delay_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
yosys opt_clean -purge

# ============================================================================
# Netlist clean-up
# ============================================================================
yosys setundef -zero
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Sign-off runs the RTL bench on the synthesized netlist, which needs the
# port buses whole, so a copy is written before the ports are split
yosys write_verilog -noattr -noexpr -nohex -nodec $out/${design}_buses.v
yosys splitnets -ports
yosys insbuf -buf {*}$port_buffer
yosys opt_clean -purge
yosys check -assert -mapped

yosys write_verilog -noattr -noexpr -nohex -nodec $out/$design.v

# ============================================================================
# Cell count
# ============================================================================
# Only the cell views are given, so the chip area excludes the macros.
set liberty_list {}
foreach lib $map_libs {
  lappend liberty_list -liberty $lib
}
yosys tee -q -o $out/stat.rpt stat {*}$liberty_list

set cells 0
set flops 0
set slvt 0
set macros 0
set area 0.0
set report [open $out/stat.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell]} {
    incr cells $count
    if {[string match *_SL $cell]} { incr slvt $count }
    if {[string match DFF* $cell]} { incr flops $count }
  } elseif {[regexp {^\s+(\d+)\s+\S*\s*(fakeram\S+)$} $line -> count cell]} {
    incr macros $count
  } elseif {[regexp {Chip area for module .*: ([\d.]+)} $line -> total]} {
    set area $total
  }
}
close $report

set summary [open $out/cells.rpt w]
puts $summary [format "%-16s %10d" cells $cells]
puts $summary [format "%-16s %10.1f" cell_area_um2 $area]
puts $summary [format "%-16s %10d" flops $flops]
puts $summary [format "%-16s %10d" macros $macros]
puts $summary [format "%-16s %10.3f" slvt_share [expr {$cells ? double($slvt) / $cells : 0.0}]]
close $summary
puts [exec cat $out/cells.rpt]
