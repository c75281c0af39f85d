# Slack by path class

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set classes_dir [setting CLASSES_DIR build/classes]
set top_source [setting CLASSES_TOP build/signoff/nfb_top]
set partition_source [setting CLASSES_PARTITION build/signoff/nfb_slice]
set abstract_dir [setting CLASSES_ABSTRACT build/nfb_slice/abstract]
set grade [setting GRADE 150]

# Derates of the constraints, for the estimate of what on-chip variation
# costs a path
set late_derate 1.05
set early_derate 0.95

# More loaded drivers without parasitics than this fail the session
set unannotated_limit 5

# Read one session's figures; the last line must close the session
proc read_figures {path} {
  set figures {}
  set in [open $path]
  set lines [split [string trim [read $in]] \n]
  close $in
  if {[lindex $lines end] ne "end"} { error "unfinished" }
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    switch -- [lindex $fields 0]/[llength $fields] {
      class/7 { dict set figures class [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 end] }
      session/6 { dict set figures session [lrange $fields 1 end] }
      default { error "unparsed line: $line" }
    }
  }
  if {![dict exists $figures session]} { error "no session line" }
  return $figures
}

proc corner_order {a b} {
  expr {[lsearch {slow typ fast} $a] - [lsearch {slow typ fast} $b]}
}

# Gather the sessions into one table a level and mode, with the worst
# setup slack at the slowest corner and the worst hold slack at the fastest,
# for the grade that was run and any other whose sessions are there
proc summarize {} {
  global classes_dir grade
  set levels [setting LEVELS "nfb_slice nfb_top flat"]
  set modes [setting MODES "func shift"]
  set corners [lsort -command corner_order [setting CORNERS "slow fast"]]
  set slowest [lindex $corners 0]
  set fastest [lindex $corners end]
  set grades [list $grade]
  foreach path [glob -nocomplain -directory $classes_dir *.tsv] {
    set other [lindex [split [file rootname [file tail $path]] _] end]
    if {$other ni $grades} { lappend grades $other }
  }
  set grades [lsort $grades]

  # Sessions
  set failed {}
  set sessions {}
  set lines [list "Slack by path class, read by scripts/slack_classes.tcl (make slack-classes)" "" \
    [format "%-9s %-5s %-5s %5s %9s %9s %9s %9s %7s" level mode corner grade "setup" "TNS" "hold" "TNS" "time s"]]
  foreach level $levels {
    foreach mode $modes {
      foreach session_grade $grades {
        foreach corner $corners {
          set session ${level}_${mode}_${corner}_$session_grade
          set path $classes_dir/$session.tsv
          if {![file exists $path]} {
            if {$session_grade eq $grade} { lappend failed "$session: no result, see $classes_dir/$session.log" }
            continue
          }
          if {[catch {read_figures $path} figures]} {
            lappend failed "$session: $figures in $path"
            continue
          }
          dict set sessions [list $level $mode $corner $session_grade] [dict get $figures class]
          lappend lines [format "%-9s %-5s %-5s %5s %9s %9s %9s %9s %7s" $level $mode $corner $session_grade \
            {*}[dict get $figures session]]
        }
      }
    }
  }

  # Classes
  lappend lines "" "Worst slack (ns) and failing endpoints of each class, setup at the $slowest corner and hold at the $fastest"
  foreach level $levels {
    foreach mode $modes {
      set classes {}
      foreach session_grade $grades {
        foreach corner [list $slowest $fastest] {
          set key [list $level $mode $corner $session_grade]
          if {![dict exists $sessions $key]} continue
          foreach class [dict keys [dict get $sessions $key]] {
            if {$class ni $classes} { lappend classes $class }
          }
        }
      }
      if {![llength $classes]} continue
      set head [format "%-36s" "$level, $mode"]
      foreach session_grade $grades { append head [format " %9s %5s" "setup $session_grade" fail] }
      foreach session_grade $grades { append head [format " %9s %5s" "hold $session_grade" fail] }
      lappend lines "" $head
      foreach class $classes {
        set text [format "%-36s" $class]
        foreach {corner delay} [list $slowest max $fastest min] {
          foreach session_grade $grades {
            set key [list $level $mode $corner $session_grade]
            set values {- -}
            if {[dict exists $sessions $key $class $delay]} {
              set values [lmap index {0 2} { lindex [dict get $sessions $key $class $delay] $index }]
            }
            append text [format " %9s %5s" {*}$values]
          }
        }
        lappend lines $text
      }
    }
  }
  lappend lines ""
  foreach message $failed { lappend lines "FAIL $message" }
  lappend lines "slack classes: [dict size $sessions] sessions read, [llength $failed] failed"
  set out [open $classes_dir/summary.txt w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  puts "slack classes: summary in $classes_dir/summary.txt"
  exit [expr {[llength $failed] > 0}]
}

# Without a level, gather the sessions that were run
if {![info exists ::env(LEVEL)]} {
  if {[catch summarize message]} {
    puts "FAIL classes: $message"
    exit 1
  }
}

set level $::env(LEVEL)
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$level ni {nfb_slice nfb_top flat}} { error "classes: unknown level $level" }
if {$mode ni {func shift}} { error "classes: unknown mode $mode" }
if {$corner ni {slow typ fast}} { error "classes: unknown corner $corner" }
set session ${level}_${mode}_${corner}_$grade
set started [clock milliseconds]
file mkdir $classes_dir
file delete $classes_dir/$session.tsv
puts "classes: $level, $mode mode, $corner corner, grade $grade"

source flow/lib/kit.tcl
source flow/nfb_slice/setup.tcl
set partition_srams $macros
source flow/nfb_top/setup.tcl
set partition $partition_master
set instances [lsort -dictionary [dict keys $partition_slots]]
set top_srams [lsearch -all -inline -not -exact $macros $partition]

# Netlist and parasitics of a level from its sign-off run
proc level_views {folder} {
  set views [list $folder/layout/final.v $folder/parasitics/$::cell_corner($::corner).spef]
  foreach path $views {
    if {![file exists $path]} { error "classes: $path is missing" }
  }
  return $views
}

# Read the netlists on this corner's cells: the partition alone, the top
# with the partition's timing views, or both netlists linked as one
# hierarchy, each partition instance with its own parasitics
set spefs {}
switch $level {
  nfb_slice {
    lassign [level_views $partition_source] netlist spef
    read_kit_lefs $partition_srams
    load_corners [list $corner] $partition_srams
    read_verilog $netlist
    link_design $partition
    lappend spefs [list $spef]
    set srams $partition_srams
  }
  nfb_top {
    lassign [level_views $top_source] netlist spef
    set abstract_lef $abstract_dir/$partition.lef
    set abstract_lib $abstract_dir/${partition}_$corner.lib
    foreach path [list $abstract_lef $abstract_lib] {
      if {![file exists $path]} { error "classes: $path is missing" }
    }
    read_kit_lefs $top_srams
    read_lef $abstract_lef
    load_corners [list $corner] $top_srams
    read_liberty $abstract_lib
    read_verilog $netlist
    link_design nfb_top
    lappend spefs [list $spef]
    set srams $top_srams
  }
  flat {
    lassign [level_views $top_source] top_netlist top_spef
    lassign [level_views $partition_source] partition_netlist partition_spef
    set srams [lsort -unique [concat $top_srams $partition_srams]]
    read_kit_lefs $srams
    load_corners [list $corner] $srams
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design -hier nfb_top

    # The top's parasitics go first, so that a net across a partition's
    # edge is joined into one network
    lappend spefs [list $top_spef]
    foreach instance $instances {
      lappend spefs [list $partition_spef $instance]
    }
  }
}
proc read_parasitics {} {
  foreach item $::spefs {
    lassign $item spef instance
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics
puts "classes: read [join [lsort -unique [lmap item $spefs { lindex $item 0 }]] {, }]"

# Count the drivers that have loads but no parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > $unannotated_limit} {
  error "classes: [llength $unannotated] loaded drivers without parasitics, such as [lrange $unannotated 0 4]"
}

# Constraints of the mode at the grade's period, timed as sign-off times
# them. The parasitics are read again afterwards, as sign-off does, since
# the port budgets asked for arrivals before the loads were final.
set grade_sdc constraints/grade_$grade.sdc
if {![file exists $grade_sdc]} { error "classes: $grade_sdc is missing" }
source $grade_sdc
set sdc_level [expr {$level eq "nfb_slice" ? "nfb_slice" : "nfb_top"}]
set sdc [expr {$mode eq "func" ? "constraints/$sdc_level.sdc" : "constraints/${sdc_level}_$mode.sdc"}]
set clock_tree_built 1
suppress_message STA 1010
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics
set_cmd_units -time ns
set period [format %.3f [get_property [get_clocks clk] period]]
puts "classes: $sdc at clk $period ns"

# Objects whose pattern must match at this level
proc must {what objects} {
  if {![llength $objects]} { error "classes: no $what at $::level" }
  return $objects
}

# Owner of a cell: a partition instance, or the top
proc owner {name} {
  if {$::level eq "flat" && [regexp {^([^/]+)/} $name -> head] && $head in $::instances} {
    return $head
  }
  return ""
}

# Unit of a cell by its name: its first level, or the first two below
# u_slice_mem and for the top's mapper, with the skids, the reset
# synchronizers, the clock gates and the spares each taken together
proc unit {name module} {
  regsub {^[^/]+/} $name {} name
  set levels [split $name .]
  if {[string match clockgate* $name]} { return clock_gates }
  if {[string match spare_* $name]} { return spares }
  if {[regexp {^u_\w*reset_sync\.} $name]} { return reset_sync }
  if {$module eq "nfb_top" && [regexp {^(g_stream\[\d+\]|u_l1_skid|u_l1_edge_skid)\.} $name]} { return skids }
  if {[lindex $levels 0] eq "u_slice_mem" || [string match u_preamble.u_mapper.* $name]} {
    return [join [lrange $levels 0 1] .]
  }
  if {[llength $levels] > 1 && [regexp {^[ug]_} [lindex $levels 0]]} { return [lindex $levels 0] }
  return $module
}

# Cells of the level, by kind
set sram_cells {}
set flops {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {$master in $srams} {
    dict lappend sram_cells $master $cell
  } elseif {$master ne $partition} {
    lappend flops $cell
  }
}
set gates [get_cells -hierarchical -filter "ref_name =~ *lgcp*" *]

# Starts and ends of each unit by the clock of its registers, the
# partition's and the top's apart. A unit's class takes only paths within
# one clock, since the crossings have classes of their own.
proc module_of {name} {
  expr {$::level eq "nfb_slice" || [owner $name] ne "" ? "slice" : "top"}
}
proc clock_of {pins} {
  set names {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  }
  join [lsort -unique $names] +
}
set launch_pins {}
set cell_clocks {}
foreach cell $flops {
  set name [get_full_name $cell]
  set pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  set clock [clock_of $pins]
  dict set cell_clocks $name $clock
  dict lappend launch_pins [list [module_of $name] $clock] {*}$pins
}
set asynchronous {}
foreach pin [all_registers -async_pins] { dict set asynchronous [get_full_name $pin] 1 }
set unit_ends {}
foreach pin [all_registers -data_pins] {
  if {[dict exists $asynchronous [get_full_name $pin]]} continue
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $cell_clocks $name]} continue
  set module [module_of $name]
  set unit [unit $name [expr {$module eq "slice" ? $partition : "nfb_top"}]]
  dict lappend unit_ends [list $module $unit [dict get $cell_clocks $name]] $pin
}
foreach cell $gates {
  set name [get_full_name $cell]
  set clock [clock_of [get_pins -of_objects $cell -filter "is_clock == 1"]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} { dict lappend unit_ends [list [module_of $name] clock_gates $clock] $pin }
  }
}

# Pins of the SRAMs of a kind: the clock, and the address, data, mask and
# enable inputs
proc sram_pins {master patterns} {
  set found {}
  foreach cell [dict get $::sram_cells $master] {
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin lib_pin_name]
      foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend found $pin; break }
      }
    }
  }
  must "$master pins $patterns" $found
}

# Ports other than the clocks
proc data_ports {direction} {
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  lmap port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
    if {[get_full_name $port] in $clocks} continue
    set port
  }
}

# Classes: a name and one or more filters of find_timing_paths, whose
# paths are merged by endpoint
set classes {}
foreach master $srams {
  if {![dict exists $sram_cells $master]} { error "classes: no $master at $level" }
  set kind [regsub {^RM_IHPSG13_1P_(\w+?)_c2.*$} $master {\1}]
  dict set classes "sram_read/$kind" [list [list -from [sram_pins $master A_CLK]]]
  dict set classes "sram_in/$kind" [list [list -to [sram_pins $master {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN}]]]
}
set unit_filters {}
foreach key [lsort -index 0 [lsort -index 1 [dict keys $unit_ends]]] {
  lassign $key module unit clock
  if {$clock eq "" || ![dict exists $launch_pins [list $module $clock]]} continue
  dict lappend unit_filters ${module}_reg/$unit [list -from [dict get $launch_pins [list $module $clock]] -to [dict get $unit_ends $key]]
}
set classes [dict merge $classes $unit_filters]
switch $level {
  nfb_slice {
    dict set classes slice_pins/in [list [list -from [must "input ports" [data_ports in]]]]
    dict set classes slice_pins/out [list [list -to [must "output ports" [data_ports out]]]]
  }
  nfb_top {
    set inputs {}
    set clocks {}
    foreach instance $instances {
      foreach pin [must "pins of $instance" [get_pins $instance/*]] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![get_property $pin is_clock]} { lappend inputs $pin }
        if {[get_property $pin is_clock]} { lappend clocks $pin }
      }
    }
    dict set classes slice_pins/in [list [list -to [must "partition inputs" $inputs]]]
    dict set classes slice_pins/out [list [list -from [must "partition clocks" $clocks]]]
  }
  flat {
    set inputs {}
    set outputs {}
    foreach instance $instances {
      foreach pin [must "pins of $instance" [get_pins $instance/*]] {
        if {[get_property $pin name] eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
      }
    }
    dict set classes slice_pins/in [list [list -through [must "partition inputs" $inputs]]]
    dict set classes slice_pins/out [list [list -through [must "partition outputs" $outputs]]]
  }
}
if {$level ne "nfb_slice"} {
  set bicm {}
  set ifft {}
  set other_inputs {}
  set other_outputs {}
  foreach port [data_ports in] {
    if {[string match bicm_* [get_full_name $port]]} { lappend bicm $port } else { lappend other_inputs $port }
  }
  foreach port [data_ports out] {
    if {[string match ifft_* [get_full_name $port]]} { lappend ifft $port } else { lappend other_outputs $port }
  }
  dict set classes ports/bicm_in [list [list -from [must "BICM inputs" $bicm]]]
  dict set classes ports/ifft_out [list [list -to [must "IFFT outputs" $ifft]]]
  dict set classes ports/other [list [list -from [must "other inputs" $other_inputs]] \
    [list -to [must "other outputs" $other_outputs]]]
  dict set classes cross/clk_to_reg_clk [list [list -from [get_clocks clk] -to [must "clock reg_clk" [get_clocks reg_clk]]]]
  dict set classes cross/reg_clk_to_clk [list [list -from [get_clocks reg_clk] -to [get_clocks clk]]]
}
dict set classes async/reset [list [list -to [must "asynchronous pins" [all_registers -async_pins]]]]
puts "classes: [dict size $classes] classes, [llength $flops] registers, [llength $gates] clock gates"

# Worst path to each endpoint that a filter passes: {name {slack filter}}
proc endpoint_slacks {delay filters} {
  set found {}
  set index 0
  foreach filter $filters {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
        dict set found $name [list $slack $index [get_property $end endpoint]]
      }
    }
    incr index
  }
  return $found
}

# Worst slack, total negative slack, failing and timed endpoints
proc slack_figures {found} {
  set worst ""
  set total 0.0
  set failing 0
  dict for {name values} $found {
    set slack [lindex $values 0]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} { return [list - - 0 0] }
  list [format %.3f $worst] [format %.3f $total] $failing [dict size $found]
}

# Stages of a path from its full report, in ns: launch and capture edges,
# clock arrivals at the launching and capturing pins, the launching arc
# (clock to output, or a port's outside delay and its driver), the logic
# cells and their delay, the wires, and the capture side's adders
proc path_stages {text delay} {
  set start ""
  set start_port 0
  regexp {Startpoint: (\S+)( \(input port)?} $text -> start start_port
  set start_port [expr {$start_port ne ""}]
  set section launch
  set points {}
  set capture_points {}
  set stages [dict create launch_edge 0.0 capture_edge 0.0 outside "" uncertainty 0.0 crpr 0.0 check 0.0 check_kind - slack ""]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set stages slack $value
      break
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+data arrival time$} $line]} {
      if {$section eq "launch"} { set section capture }
      continue
    }
    if {[regexp {^\s+(-?[0-9.]+)\s+data required time$} $line]} {
      set section done
      continue
    }
    if {$section eq "done" || ![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) ([ ^v]) (.*)$} $line -> value time mark rest]} continue
    set rest [string trim $rest]
    if {$mark ne " " && [regexp {^(\S+) \(([^()]*)\)$} $rest -> pin cell]} {
      if {$section eq "launch"} {
        lappend points [list $pin $cell $value $time]
      } else {
        lappend capture_points [list $pin $cell $value $time]
      }
      continue
    }
    switch -glob -- $rest {
      "clock * edge)" {
        dict set stages ${section}_edge $time
      }
      "input external delay" {
        dict set stages outside $value
        dict set stages outside_at [llength $points]
        dict set stages outside_time $time
      }
      "max_delay" - "min_delay" {
        dict set stages capture_edge $time
      }
      "clock uncertainty" { dict set stages uncertainty $value }
      "clock reconvergence pessimism" { dict set stages crpr $value }
      "clock source latency" - "clock network delay*" {}
      default {
        if {$section eq "capture"} {
          dict set stages check [expr {[dict get $stages check] + $value}]
          dict set stages check_kind [regsub {^library } $rest {}]
        }
      }
    }
  }

  # Launching point: a port's outside delay, or the start's clock pin
  # followed by its output
  set launch_edge [dict get $stages launch_edge]
  set data_at ""
  if {$start_port} {
    set at [dict get $stages outside_at]
    dict set stages launch [expr {[dict get $stages outside_time] - [dict get $stages outside] - $launch_edge}]
    set port [lindex $points $at]
    dict set stages launch_arc [expr {[dict get $stages outside] + [lindex $port 2]}]
    set data_at [expr {$at + 1}]
    set derated_arc [lindex $port 2]
  } else {
    set index 0
    foreach point $points {
      if {[string first $start/ [lindex $point 0]] == 0} break
      incr index
    }
    if {$index >= [llength $points]} { error "classes: no pin of $start in its path" }
    set next [lindex $points [expr {$index + 1}]]
    if {[string first $start/ [lindex $next 0]] == 0} {
      dict set stages launch [expr {[lindex $points $index 3] - $launch_edge}]
      dict set stages launch_arc [lindex $next 2]
      set data_at [expr {$index + 2}]
    } else {
      set point [lindex $points $index]
      dict set stages launch [expr {[lindex $point 3] - [lindex $point 2] - $launch_edge}]
      dict set stages launch_arc [lindex $point 2]
      set data_at [expr {$index + 1}]
    }
    set derated_arc [dict get $stages launch_arc]
  }

  # Cells and wires: a point on the same cell as the one before it ends a
  # cell's arc, any other a wire
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous [lindex $points [expr {$data_at - 1}] 0]
  foreach point [lrange $points $data_at end] {
    lassign $point pin cell value
    if {[string first / $pin] > 0 && [file dirname $pin] eq [file dirname $previous]} {
      incr cells
      set cell_delay [expr {$cell_delay + $value}]
    } else {
      set wire_delay [expr {$wire_delay + $value}]
    }
    set previous $pin
  }
  dict set stages cells $cells
  dict set stages cell_delay $cell_delay
  dict set stages wire_delay $wire_delay

  # Capture: the clock's arrival at the capturing pin, or at the port
  # budget's reference pin
  set capture_edge [dict get $stages capture_edge]
  dict set stages capture 0.0
  if {[llength $capture_points]} {
    dict set stages capture [expr {[lindex $capture_points end 3] - $capture_edge}]
  }
  dict set stages edge [expr {$capture_edge - $launch_edge}]

  # What on-chip variation costs: the late side's delays times 0.05/1.05
  # and the early side's times 0.05/0.95, before the pessimism that the
  # clocks' common path gives back
  set late [expr {($::late_derate - 1.0) / $::late_derate}]
  set early [expr {(1.0 - $::early_derate) / $::early_derate}]
  set data_side [expr {[dict get $stages launch] + $derated_arc + $cell_delay + $wire_delay}]
  set clock_side [dict get $stages capture]
  if {$delay eq "max"} {
    dict set stages ocv [expr {$data_side * $late + $clock_side * $early}]
  } else {
    dict set stages ocv [expr {$data_side * $early + $clock_side * $late}]
  }

  # The stages must add up to the reported slack
  set arrival [expr {[dict get $stages launch] + [dict get $stages launch_arc] + $cell_delay + $wire_delay}]
  set required [expr {[dict get $stages edge] + [dict get $stages capture] + [dict get $stages uncertainty] \
    + [dict get $stages crpr] + [dict get $stages check]}]
  set sum [expr {$delay eq "max" ? $required - $arrival : $arrival - $required}]
  dict set stages rest [expr {[dict get $stages slack] - $sum}]
  return $stages
}

# Report of the worst path of a class, the one to its worst endpoint
proc worst_path {delay filter endpoint} {
  set narrowed {}
  foreach {key value} $filter {
    if {$key ne "-to"} { lappend narrowed $key $value }
  }
  with_output_to_variable text [list report_checks -path_delay $delay {*}$narrowed -to $endpoint \
    -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded -fields {input_pins} -digits 4]
  set worst ""
  foreach block [split [regsub -all {\n\s*\nStartpoint:} $text "\n\x01Startpoint:"] \x01] {
    if {![regexp {(-?[0-9.]+)\s+slack} $block -> slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $block] }
  }
  if {$worst eq ""} { error "classes: no path reported to [get_full_name $endpoint]" }
  lindex $worst 1
}

# Slack of every class, then the endpoints that no class reaches
set results {}
set reached {}
set paths {}
foreach delay {max min} {
  dict for {class filters} $classes {
    set found [endpoint_slacks $delay $filters]
    dict set results $class $delay [slack_figures $found]
    dict for {name values} $found { dict set reached $delay $name 1 }
    if {[dict size $found]} {
      set worst ""
      dict for {name values} $found {
        if {$worst eq "" || [lindex $values 0] < [lindex $worst 0]} { set worst $values }
      }
      lassign $worst slack index endpoint
      set text [worst_path $delay [lindex $filters $index] $endpoint]
      dict set paths $class $delay [list [path_stages $text $delay] $text]
    }
    puts "classes: $class $delay [dict get $results $class $delay]"
  }
  set all [endpoint_slacks $delay {{}}]
  set other {}
  dict for {name values} $all {
    if {![dict exists $reached $delay $name]} { dict set other $name $values }
  }
  dict set results other $delay [slack_figures $other]
  dict set coverage $delay [list [dict size $all] [dict size $other]]
  if {[dict size $other]} {
    set worst ""
    dict for {name values} $other {
      if {$worst eq "" || [lindex $values 0] < [lindex $worst 0]} { set worst $values }
    }
    set text [worst_path $delay {} [lindex $worst 2]]
    dict set paths other $delay [list [path_stages $text $delay] $text]
  }
  dict set overall $delay [list [format %.3f [worst_slack -$delay]] [format %.3f [total_negative_slack -$delay]]]
  puts "classes: $delay, [dict size $all] endpoints, [dict size $other] in no class, worst [dict get $overall $delay]"
}

# Tables
set class_names [concat [dict keys $classes] other]
set lines [list "Slack by path class: $level, $mode mode, $corner corner, clk period $period ns (grade $grade)" ""]
switch $level {
  nfb_slice { lappend lines "Partition: [join [level_views $partition_source] {, }]" }
  nfb_top {
    lappend lines "Top: [join [level_views $top_source] {, }]"
    lappend lines "Partition views: $abstract_lef, $abstract_lib"
  }
  flat {
    lappend lines "Top: [join [level_views $top_source] {, }]"
    lappend lines "Partition in [join $instances {, }]: [join [level_views $partition_source] {, }]"
  }
}
lappend lines "Constraints: $sdc after $grade_sdc"
lappend lines "Loaded drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 4]"
foreach {delay text} {max Setup min Hold} {
  lassign [dict get $overall $delay] worst total
  lassign [dict get $coverage $delay] ends outside
  lappend lines "$text: worst slack $worst, total negative slack $total, $ends endpoints, $outside of them in no class"
}
foreach {delay text} {max "Setup (max)" min "Hold (min)"} {
  lappend lines "" [format "%-36s %9s %9s %7s %9s" $text "worst" "total" "failing" "endpoints"]
  foreach class $class_names {
    lappend lines [format "%-36s %9s %9s %7s %9s" $class {*}[dict get $results $class $delay]]
  }
}
lappend lines "" \
  "Each class's worst path, in ns. The arrival is launch + arc + cell + wire, where launch is" \
  "the clock's arrival at the starting register (or at a port budget's reference pin) and arc" \
  "its clock to output (or the port's outside delay and driver). The required time is edge +" \
  "capture + uncertainty + CRPR + check, signed as the timer adds them, where capture is the" \
  "clock's arrival at the capturing pin and check its setup, hold, recovery or removal time or" \
  "the port's outside delay. OCV estimates the derates' cost as the late side's delays times" \
  "0.05/1.05 plus the early side's times 0.05/0.95, before CRPR gives some of it back."
set columns [format "%-36s %7s %7s %7s %7s %5s %7s %7s %7s %7s %7s %7s %7s" \
  class slack edge launch arc cells cell wire capture check uncert CRPR OCV]
foreach {delay text} {max Setup min Hold} {
  lappend lines "" "$text" $columns
  foreach class $class_names {
    if {![dict exists $paths $class $delay]} {
      lappend lines [format "%-36s %7s" $class none]
      continue
    }
    set stages [lindex [dict get $paths $class $delay] 0]
    set values {}
    foreach key {slack edge launch launch_arc cells cell_delay wire_delay capture check uncertainty crpr ocv} {
      set value [dict get $stages $key]
      if {$key ne "cells"} { set value [format %.3f $value] }
      lappend values $value
    }
    lappend lines [format "%-36s %7s %7s %7s %7s %5s %7s %7s %7s %7s %7s %7s %7s" $class {*}$values]
  }
  lappend lines "" "$text paths"
  foreach class $class_names {
    if {![dict exists $paths $class $delay]} continue
    set text [lindex [dict get $paths $class $delay] 1]
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    set kind [dict get [lindex [dict get $paths $class $delay] 0] check_kind]
    lappend lines [format "%-36s %s -> %s (%s)" $class $start $end $kind]
  }
}

# Stages that do not add up to the slack mean a report that was misread
set misread {}
dict for {class sides} $paths {
  dict for {delay item} $sides {
    set rest [dict get [lindex $item 0] rest]
    if {abs($rest) > 0.005} { lappend misread "$class $delay by [format %.3f $rest] ns" }
  }
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
lappend lines "" [format "Session time %.0f s" $seconds]

set table $classes_dir/$session.txt
set out [open $table w]
puts $out [join $lines \n]
close $out
set out [open $classes_dir/$session.rpt w]
foreach delay {max min} {
  foreach class $class_names {
    if {![dict exists $paths $class $delay]} continue
    puts $out "[string repeat = 79]\n$class, [expr {$delay eq "max" ? "setup" : "hold"}]\n"
    puts $out [lindex [dict get $paths $class $delay] 1]
  }
}
close $out
if {[llength $misread]} {
  error "classes: path stages that do not add up to the slack: [join $misread {; }]"
}

# Figures for the summary, closed by a last line once the session is done
set out [open $classes_dir/$session.tsv w]
puts $out [join [concat session [dict get $overall max] [dict get $overall min] [format %.0f $seconds]] \t]
foreach class $class_names {
  foreach delay {max min} {
    puts $out [join [concat class $class $delay [dict get $results $class $delay]] \t]
  }
}
puts $out end
close $out

# Summary
foreach {delay text} {max setup min hold} {
  set rows {}
  foreach class $class_names {
    lassign [dict get $results $class $delay] worst total failing
    if {$worst ne "-"} { lappend rows [list $class $worst $total $failing] }
  }
  puts "classes: $text, worst first"
  foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
    puts [format "  %-36s %8s %9s %6s" {*}$row]
  }
}
puts [format "classes: wrote %s and %s.rpt in %.0f s" $table $classes_dir/$session $seconds]
