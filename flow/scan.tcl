# ----------------------------------------------------------------------------
# scan.tcl    Scan flop swap and scan enable
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_db build/pdn/$design.odb
source flow/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Swap
# ============================================================================
proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The kit's scan flop has only QN, like the flops that synthesis chose, so
# the swap keeps every functional connection. odb swaps only masters with the
# same pins, so each flop is made again under its own name. SI stays open
# until the chains are stitched after global placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} continue
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# ============================================================================
# Checks
# ============================================================================
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![excluded [$inst getName]]} {
    error "flop [$inst getName] is left without scan"
  }
}
if {$kept != 4} {
  error "expected the four synchronizer flops, found $kept"
}
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
report_design_area

file mkdir build/scan
write_db build/scan/$design.odb
