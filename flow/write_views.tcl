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

# LIBRARIES
# Each session loads the libraries of one corner only. With several corners
# loaded, the fast model gets the slow clock-to-output and hides hold at the top.
# The constraint runs pick their reference registers at the slow corner.
set corner [dict get {ss SS tt TT ff FF func SS shift SS} $run]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] 0]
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
if { $run in {func shift} } {
  read_sdc flow/mandyas_acl_$run.sdc
  write_sdc -no_timestamp $out/mandyas_acl_$run.sdc
  exit
}

# TIMING MODEL
read_sdc flow/mandyas_acl_views.sdc
write_timing_model -library_name mandyas_acl_$run -cell_name mandyas_acl $out/mandyas_acl_$run.lib
