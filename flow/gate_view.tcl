# ----------------------------------------------------------------------------
# gate_view.tcl    Run-time copy of a sequential view for shift-mode timing
# ----------------------------------------------------------------------------

# The clock gate's falling-only arc carries a condition that, with scan_en
# held at 1 in shift mode, disables its default arc, so OpenSTA passes no
# rising edge and the generated clk_ctl loses its source latency (108 ps of
# false hold misses at FF). A run-time copy of such a view, written under
# folder, drops the condition, as sign-off does. A view without the
# condition is returned as it is.
proc open_gate_view {path folder} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {[regsub -all $pattern $text {\1} patched] == 0} {
    return $path
  }
  set copy $folder/[file tail $path]
  file mkdir $folder
  set handle [open $copy.[pid] w]
  puts -nonewline $handle $patched
  close $handle
  file rename -force $copy.[pid] $copy
  return $copy
}
