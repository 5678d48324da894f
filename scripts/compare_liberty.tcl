set corner $::env(COMPARE_CORNER)
set results $::env(COMPARE_RESULTS)
set model $::env(COMPARE_MODEL)
set model_min $::env(COMPARE_MODEL_MIN)
set abstract $::env(COMPARE_ABSTRACT)
set work $::env(COMPARE_WORK)
if { $corner ni {ss tt ff} } {
  puts "compare_liberty: FAIL corner '$corner' is not ss, tt or ff"
  exit 1
}
foreach input [list $results/6_final.odb $results/6_final.spef $model $model_min $abstract] {
  if { ![file readable $input] } {
    puts "compare_liberty: FAIL cannot read $input"
    exit 1
  }
}
file mkdir $work

# TOLERANCE
# The model is written by the same timer from the same parasitics, input
# transition and libraries, so the two sides should differ only where the
# model's output tables are interpolated between their load points and where
# the slew at an output pin differs from the flat block's. Each comes to
# about a picosecond. A larger difference is a fault of the model or of the
# constraints it was written with.
set tolerance 2.0

# PORT GROUPS
# Label, port pattern and direction
set input_groups {
  {hdr_* hdr_* input}
  {s_axi_* s_axi_* input}
  {rst_n rst_n input}
  {axi_aresetn axi_aresetn input}
  {scan_in scan_in* input}
  {scan_en scan_en input}
  {test_mode test_mode input}
}
set output_groups {
  {hdr_ready hdr_ready output}
  {res_* res_* output}
  {s_axi_* s_axi_* output}
  {scan_out scan_out* output}
}

proc group_ports { pattern direction } {
  return [get_ports -quiet $pattern -filter "direction == $direction"]
}

proc in_ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# Worst slack of the paths that start at the ports, with the port, or {}
# without a path
proc worst_slack { ports side } {
  set worst {}
  foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [in_ps [$end slack]]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $worst
}

# Latest (max) or earliest (min) arrival at each port after the clock edge
# that launched it, {port delay}, for the ports that a clocked path reaches
proc clock_to_output { ports side } {
  set delays {}
  foreach port $ports {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] } {
          continue
        }
        set edge [expr { $mark eq "^" ? "rise" : "fall" }]
        set delay [in_ps [expr { [$path arrival] - [[sta::find_clock $clock] time $edge] }]]
        if { ![dict exists $delays $name]
             || ($side eq "max" ? $delay > [dict get $delays $name] : $delay < [dict get $delays $name]) } {
          dict set delays $name $delay
        }
      }
      $paths finish
    }
  }
  return $delays
}

# {delay port} of the latest (max) or earliest (min) port, or {}
proc extreme { delays side } {
  set found {}
  dict for { port delay } $delays {
    if { $found eq "" || ($side eq "max" ? $delay > [lindex $found 0] : $delay < [lindex $found 0]) } {
      set found [list $delay $port]
    }
  }
  return $found
}

# Input arrivals that the port delays give, {port {clock {max min}}}
proc input_arrivals { } {
  set arrivals {}
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {\(clock (prop|ideal)\)} [$path tag]] } {
          continue
        }
        if { [regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock] } {
          dict set arrivals [get_full_name $port] $clock $side [in_ps [$path arrival]]
        }
      }
      $paths finish
    }
  }
  return $arrivals
}

proc measure { side_name } {
  global input_groups output_groups figures port_delays
  foreach group $input_groups {
    lassign $group label pattern direction
    set ports [group_ports $pattern $direction]
    if { [llength $ports] == 0 } {
      puts "compare_liberty: FAIL no $direction port matches $pattern on the $side_name side"
      exit 1
    }
    dict set figures $side_name "$label ports" [llength $ports]
    dict set figures $side_name "$label setup slack" [worst_slack $ports max]
    dict set figures $side_name "$label hold slack" [worst_slack $ports min]
  }
  foreach group $output_groups {
    lassign $group label pattern direction
    set ports [group_ports $pattern $direction]
    if { [llength $ports] == 0 } {
      puts "compare_liberty: FAIL no $direction port matches $pattern on the $side_name side"
      exit 1
    }
    dict set figures $side_name "$label ports" [llength $ports]
    foreach side {max min} {
      set delays [clock_to_output $ports $side]
      dict set port_delays $side_name $label $side $delays
      dict set figures $side_name "$label clock to output $side" [extreme $delays $side]
    }
    dict set figures $side_name "$label worst port, max" {}
    dict set figures $side_name "$label worst port, min" {}
  }
}

# FLAT BLOCK
read_db $results/6_final.odb
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set corner_name [string toupper $corner]
suppress_message STA 1212
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_name}_nldm_2*.lib*] 0]
  }
}
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
foreach master [lsearch -all -inline $masters fakeram*] {
  read_liberty $lib_dir/$master.lib
}
read_spef $results/6_final.spef
set ::clock_tree_built 1

# CONSTRAINTS
# Both sides read the constraints that the models are written with, and
# take off the derates. write_timing_model sets the derates aside while it
# traces the arcs, so the model holds none and the top applies its own.
# The models hold no load either, and both sides are timed at the load of
# the functional constraints. It is set before the constraints, because once
# the timer has run OpenSTA keeps an output's old load in the reduced
# parasitics of its net.
set sdc [open flow/mandyas_acl.sdc]
set found [regexp {\nset_load (\S+) \[all_outputs\]} [read $sdc] -> load]
close $sdc
if { !$found } {
  puts "compare_liberty: FAIL flow/mandyas_acl.sdc sets no load on all outputs"
  exit 1
}
set_load $load [all_outputs]
read_sdc flow/mandyas_acl_views.sdc
unset_timing_derate
set flat_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

measure flat
set arrivals [input_arrivals]

# Clock insertion. write_timing_model takes its clock tree paths over every
# clock pin with a check, clock gates and SRAMs too, so the insertion that
# the model states is compared with the earliest early and the latest late
# rising arrival over those pins. The registers' own earliest, mean (which
# the port budgets count from) and latest are given for the notes.
set extremes {}
set latencies {}
foreach pin [all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    if { ![dict exists $extremes $clock min] || $early < [lindex [dict get $extremes $clock min] 0] } {
      dict set extremes $clock min [list $early [get_full_name $pin]]
    }
    if { ![dict exists $extremes $clock max] || $late > [lindex [dict get $extremes $clock max] 0] } {
      dict set extremes $clock max [list $late [get_full_name $pin]]
    }
    if { ![string match ICG* $cell] && ![string match fakeram* $cell] } {
      dict lappend latencies $clock [list $early $late]
    }
  }
}
foreach clock {clk axi_clk} {
  if { ![dict exists $latencies $clock] } {
    puts "compare_liberty: FAIL $clock reaches no register of the flat block"
    exit 1
  }
  set pairs [dict get $latencies $clock]
  set means [lmap pair $pairs { expr { ([lindex $pair 0] + [lindex $pair 1]) / 2 } }]
  dict set figures flat "$clock insertion min" [dict get $extremes $clock min]
  dict set figures flat "$clock insertion max" [dict get $extremes $clock max]
  dict set figures flat "$clock register insertion min" [list [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]]
  dict set figures flat "$clock register insertion mean" [list [expr { [tcl::mathop::+ {*}$means] / [llength $means] }]]
  dict set figures flat "$clock register insertion max" [list [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]]
}

# MODEL
# OpenROAD links a second design after a database only once the timer is
# cleared. The flat block's libraries stay loaded and go unused.
sta::clear_sta
read_lef $abstract
read_liberty -max $model
read_liberty -min $model_min
set cell [sta::find_liberty_cell mandyas_acl]
if { $cell eq "NULL" } {
  puts "compare_liberty: FAIL $model has no cell mandyas_acl"
  exit 1
}

# One instance of the model, every port on a top port of the same name
set declarations {}
set names {}
set ports [$cell liberty_port_iterator]
while { [$ports has_next] } {
  set port [$ports next]
  if { [$port is_bus_bit] } {
    continue
  }
  set name [$port name]
  set range ""
  if { [$port is_bus] } {
    set bits [$port member_iterator]
    set indices {}
    while { [$bits has_next] } {
      regexp {\[(\d+)\]$} [[$bits next] name] -> index
      lappend indices $index
    }
    $bits finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend names $name
}
$ports finish
set netlist [open $work/model_top_$corner.v w]
puts $netlist "module model_top ([join $names {, }]);"
puts $netlist [join $declarations \n]
puts $netlist "  mandyas_acl block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/model_top_$corner.v
link_design model_top

set model_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if { $model_ports ne $flat_ports } {
  set missing {}
  foreach port $flat_ports {
    if { $port ni $model_ports } {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $model_ports {
    if { $port ni $flat_ports } {
      lappend extra $port
    }
  }
  puts "compare_liberty: FAIL the model's ports differ from the block's, missing: [lrange $missing 0 9],\
    extra: [lrange $extra 0 9]"
  exit 1
}

# The same constraints again. The budgets count from the clock arrival at a
# register inside the block (the -reference_pin of the port delays), which
# the model does not have, so the SDC's input delays come out short by that
# latency. Every input is given the arrival it had on the flat side instead.
# The output delays enter none of the figures compared.
set ::clock_arrival::referenced {}
set_load $load [all_outputs]
read_sdc flow/mandyas_acl_views.sdc
unset_timing_derate
dict for { port clocks } $arrivals {
  dict for { clock sides } $clocks {
    foreach side {max min} {
      set_input_delay -clock $clock -$side [dict get $sides $side] [get_ports $port]
    }
  }
}

measure model

# Clock insertion as the model states it: the rising value of the min and
# max clock tree path arcs on each clock pin
set stream [open $model]
if { ![regexp {time_unit\s*: "1ps"} [read $stream 4000]] } {
  puts "compare_liberty: FAIL $model does not give its times in ps"
  exit 1
}
seek $stream 0
set clock ""
set arc ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^    pin\("([^"]+)"\)} $line -> pin] } {
    set clock [expr { $pin in {clk axi_clk} ? $pin : "" }]
    set sense ""
    continue
  }
  if { $clock eq "" } {
    continue
  }
  regexp {timing_sense : (\w+);} $line -> sense
  if { [regexp {timing_type : (min|max)_clock_tree_path;} $line -> side] && $sense eq "positive_unate" } {
    set arc $side
  }
  if { $arc ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value] } {
    dict set figures model "$clock insertion $arc" [list $value "clock tree path"]
    set arc ""
  }
}
close $stream
foreach clock {clk axi_clk} {
  foreach side {min max} {
    if { ![dict exists $figures model "$clock insertion $side"] } {
      puts "compare_liberty: FAIL $model gives no rising ${side}_clock_tree_path for $clock"
      exit 1
    }
  }
  foreach side {min mean max} {
    dict set figures model "$clock register insertion $side" {}
  }
}

# PORT BY PORT
# The port of each output group whose own latest, and own earliest, clock
# to output differs most between the two sides
set failures {}
foreach group $output_groups {
  set label [lindex $group 0]
  foreach side {max min} {
    set flat_delays [dict get $port_delays flat $label $side]
    set model_delays [dict get $port_delays model $label $side]
    foreach port [lsort -unique [concat [dict keys $flat_delays] [dict keys $model_delays]]] {
      if { ![dict exists $flat_delays $port] || ![dict exists $model_delays $port] } {
        lappend failures "$port: a clocked $side path on one side only"
      }
    }
    set worst {}
    dict for { port delay } $flat_delays {
      if { ![dict exists $model_delays $port] } {
        continue
      }
      set difference [expr { abs([dict get $model_delays $port] - $delay) }]
      if { $worst eq "" || $difference > [lindex $worst 0] } {
        set worst [list $difference $port]
      }
    }
    if { $worst eq "" } {
      continue
    }
    set name "$label worst port, $side"
    set port [lindex $worst 1]
    dict set figures flat $name [list [dict get $flat_delays $port] $port]
    dict set figures model $name [list [dict get $model_delays $port] $port]
  }
}

# TABLE
puts "compare_liberty: corner $corner, model $model, min library $model_min, load $load fF, tolerance $tolerance ps"
puts ""
puts [format "%-34s %9s %9s %10s  %s" "figure (ps)" flat model difference where]
foreach name [dict keys [dict get $figures flat]] {
  set flat [dict get $figures flat $name]
  set modelled [dict get $figures model $name]
  if { [string match "* ports" $name] } {
    if { $flat != $modelled } {
      lappend failures "$name: $flat on the block, $modelled on the model"
    }
    continue
  }
  if { [string match "* register insertion *" $name] } {
    puts [format "%-34s %9.1f %9s %10s" $name [lindex $flat 0] - -]
    continue
  }
  if { $flat eq "" && $modelled eq "" } {
    puts [format "%-34s %9s %9s %10s" $name none none -]
    continue
  }
  if { $flat eq "" || $modelled eq "" } {
    puts [format "%-34s %9s %9s %10s  FAIL" $name [expr { $flat eq "" ? "none" : [format %.1f [lindex $flat 0]] }] \
      [expr { $modelled eq "" ? "none" : [format %.1f [lindex $modelled 0]] }] -]
    lappend failures "$name: a path on one side only"
    continue
  }
  set difference [expr { [lindex $modelled 0] - [lindex $flat 0] }]
  set where [lindex $flat 1]
  set mark ""
  if { abs($difference) > $tolerance } {
    set mark "FAIL "
    lappend failures [format "%s: model %.1f (%s), flat %.1f (%s), difference %+.1f" $name \
      [lindex $modelled 0] [lindex $modelled 1] [lindex $flat 0] [lindex $flat 1] $difference]
  }
  puts [format "%-34s %9.1f %9.1f %+10.1f  %s%s" $name [lindex $flat 0] [lindex $modelled 0] $difference $mark $where]
}
puts ""

# VERDICT
foreach failure $failures {
  puts "compare_liberty: FAIL $failure"
}
if { [llength $failures] } {
  puts "compare_liberty: $corner: [llength $failures] differences outside $tolerance ps"
  exit 1
}
puts "compare_liberty: $corner: passed"
