set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set run $::env(VIEWS_RUN)
foreach input {6_final.odb 6_final.spef} {
  if { ![file readable $results/$input] } {
    puts "write_views: FAIL cannot read $results/$input"
    exit 1
  }
}
file mkdir $out
read_db $results/6_final.odb

# The cells' input pins have a capacitance range, and the timer takes its
# low end for early paths. write_timing_model gives late arcs only, so an
# output's clock to output comes from the high end, up to 11 ps later than
# the block's own early path at FF, which hides hold at the top. The min
# runs therefore time the block with each range closed to its low end, and
# their output arcs go into the min library (flow/merge_min_model.tcl).
proc min_capacitance_copy { library folder } {
  file mkdir $folder
  set copy $folder/[file rootname [file tail $library]]
  set input [open "|gzip -dcf $library"]
  set text [read $input]
  close $input
  set count [regsub -all {(capacitance_range \(\s*)([-0-9.eE+]+)(\s*,\s*)[-0-9.eE+]+} $text {\1\2\3\2} text]
  if { $count == 0 } {
    puts "write_views: FAIL $library has no capacitance range"
    exit 1
  }
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

# LIBRARIES
# Each session loads the libraries of one corner only. With several corners
# loaded, the fast model gets the slow clock-to-output and hides hold at the top.
# The constraint runs pick their reference registers at the slow corner.
set corner [dict get {ss SS tt TT ff FF ss_min SS tt_min TT ff_min FF func SS shift SS} $run]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set library [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] 0]
    if { [string match *_min $run] } {
      set library [min_capacitance_copy $library $::env(VIEWS_WORK)/lib_$run]
    }
    read_liberty $library
  }
}

# The SRAMs have a typical view only, which is read at every corner. Their
# arcs are typical-only, so the slow and fast models are estimates there.
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
foreach master [lsearch -all -inline $masters fakeram*] {
  read_liberty $lib_dir/$master.lib
}

read_spef $results/6_final.spef
set ::clock_tree_built 1

# CONSTRAINTS
# The pin skew is stated above the written constraints, which keep its
# inter-clock uncertainty but no comment.
if { $run in {func shift} } {
  read_sdc flow/mandyas_acl_$run.sdc
  write_sdc -no_timestamp $out/mandyas_acl_$run.sdc
  set stream [open $out/mandyas_acl_$run.sdc]
  set constraints [read $stream]
  close $stream
  set stream [open $out/mandyas_acl_$run.sdc w]
  puts $stream "# The rising edges of clk and axi_clk reach the block's pins within $pin_skew ps of each other, in either"
  puts $stream "# order, at every corner. Paths between the two clocks carry that skew in their inter-clock uncertainty."
  puts -nonewline $stream $constraints
  close $stream
  exit
}

# TIMING MODEL
read_sdc flow/mandyas_acl_views.sdc
if { [string match *_min $run] } {
  write_timing_model -library_name mandyas_acl_$run -cell_name mandyas_acl $::env(VIEWS_WORK)/mandyas_acl_${run}_capacitance.lib
} else {
  write_timing_model -library_name mandyas_acl_$run -cell_name mandyas_acl $out/mandyas_acl_$run.lib
}
