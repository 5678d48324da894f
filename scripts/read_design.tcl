# DESIGN FROM A DATABASE OR A DEF
# A DEF carries no library, so the platform's technology, its cells and the
# SRAM shapes that the DEF names are read first.
proc read_design { check path } {
  if { ![file readable $path] } {
    puts "$check: FAIL cannot read $path"
    exit 1
  }
  if { [string match *.odb $path] } {
    read_db $path
    return
  }
  set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
  set lef_dir $flow_home/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  set file [open $path]
  set text [read $file]
  close $file
  foreach shape [lsort -unique [regexp -all -inline {fakeram\w+} $text]] {
    read_lef $lef_dir/$shape.lef
  }
  read_def $path
}
