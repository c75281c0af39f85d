# Flat timing across the partitions

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set flat_dir [setting FLAT_DIR build/flat]
set top_source [setting FLAT_TOP build/signoff/nfb_top]
set partition_source [setting FLAT_PARTITION build/signoff/nfb_slice]
set flat_modes [setting MODES "func shift"]
set flat_corners [setting CORNERS "slow typ fast"]
set partition_clock clk

# Partition ports by interface, named by the port lists of the partition's
# input and output delays
set group_ports {
  bicm_in    {bicm_valid bicm_cell[*]}
  bicm_ready {bicm_ready}
  req_in     {req_lanes[*] req_first}
  cell_out   {slice_ready cell_valid[*] cell_iq[*]}
  cfg_in     {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}
  cfg_rdata  {cfg_rdata[*]}
  scan_in    {scan_in[*] scan_en scan_mode}
  scan_out   {scan_out[*]}
}

# Lines of a constraint file, with the project's files that it sources
proc sdc_lines {path} {
  set in [open $path]
  set lines {}
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend lines {*}[sdc_lines $inner]
    } else {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

# A constraint's value or formula with the variables set before it
proc sdc_value {text values path} {
  regsub -all {\$(?:::)?(\w+)} $text {[dict get $values \1]} formula
  if {[catch {subst $formula} result]} {
    error "flat: unknown variable in $path: $text"
  }
  return $result
}

# Budgets of the partition's ports in a mode, from its constraints: the
# period, and for each group its direction, ports and -max and -min delays
proc read_budgets {mode} {
  set path [expr {$mode eq "func" ? "constraints/nfb_slice.sdc" : "constraints/nfb_slice_$mode.sdc"}]
  set values {}
  set period ""
  set groups {}
  set synthesis_only 0
  foreach line [sdc_lines $path] {
    # Skip the branch that synthesis alone reads, where the reset pin is
    # timed to the clock instead of bounded
    if {[string match {*synthesis_reset_timed*} $line]} {
      set synthesis_only 1
      continue
    }
    if {$synthesis_only} {
      if {[regexp {^\s*\}\s*else\s*\{} $line]} {
        set synthesis_only 0
      }
      continue
    }
    if {[regexp {^\s*set\s+(?:::)?(\w+)\s+([-0-9.]+)\s*$} $line -> name value]} {
      dict set values $name $value
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[expr\s+\{(.*)\}\]\s*$} $line -> name formula]} {
      dict set values $name [expr [sdc_value $formula $values $path]]
    }
    if {[regexp "create_clock -name $::partition_clock -period (\\S+)" $line -> value]} {
      set period [expr [sdc_value $value $values $path]]
    }
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} continue
    if {![regexp {^\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))\]\s*$} \
            $line -> direction side value list single]} {
      error "flat: unparsed delay in $path: $line"
    }
    if {[string index $value 0] eq "\$"} {
      set value [dict get $values [string range $value 1 end]]
    }
    set ports [join [concat $list $single]]
    set group ""
    dict for {name members} $::group_ports {
      if {$members eq $ports} { set group $name }
    }
    if {$group eq ""} { error "flat: no group for the ports {$ports} in $path" }
    dict set groups $group direction $direction
    dict set groups $group ports $ports
    dict set groups $group $side $value
  }
  if {$period eq ""} { error "flat: no period of $::partition_clock in $path" }

  # Limits on the arrival after the partition's mean clock arrival. An output
  # must arrive by the period less its -max, and not before minus its -min.
  set outside [setting BUDGET_OUTSIDE ""]
  set inside [setting BUDGET_INSIDE ""]
  dict for {group spec} $groups {
    foreach side {max min} {
      if {![dict exists $spec $side]} { error "flat: $group has no -$side delay in $path" }
    }
    if {[dict get $spec direction] eq "input"} {
      set late [expr {$outside ne "" ? $outside : [dict get $spec max]}]
      set early [dict get $spec min]
    } else {
      set late [expr {$inside ne "" ? $inside : $period - [dict get $spec max]}]
      set early [expr {0.0 - [dict get $spec min]}]
    }
    dict set groups $group late $late
    dict set groups $group early $early
  }
  list $period $groups
}

# Netlist and parasitics of a level at a corner: a sign-off run's own
# extraction of each corner, or a flow build's one nominal extraction, whose
# wire capacitance is then scaled as sign-off's corners are, 12% up at slow
# and down at fast
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
proc level_views {folder design corner} {
  if {[file exists $folder/layout/final.v]} {
    set views [list $folder/layout/final.v $folder/parasitics/$::cell_corner($corner).spef 1.0 sign-off]
  } else {
    set views [list $folder/$design.v $folder/$design.spef $::capacitance_scale($corner) flow]
  }
  foreach path [lrange $views 0 1] {
    if {![file exists $path]} { error "flat: $path is missing" }
  }
  return $views
}

proc corner_spef {source scale target} {
  set in [open $source]
  set text [read $in]
  close $in
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
    error "flat: no C_UNIT in $source"
  }
  set out [open $target w]
  puts -nonewline $out [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $text]
  close $out
}

# Name a path for the records: the kit and its flow by their variables, the
# rest relative to the checkout
proc shown_path {path} {
  if {[file pathtype $path] ne "absolute"} { return $path }
  set roots {}
  foreach name {FLOW_HOME PDK_ROOT} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      foreach root [lsort -unique [list [string trimright $::env($name) /] [file normalize $::env($name)]]] {
        lappend roots [list [string length $root] $root "\$$name/"]
      }
    }
  }
  if {![catch {file readlink build} target]} {
    set root [file normalize [file join [pwd] $target]]
    lappend roots [list [string length $root] $root build/]
  }
  lappend roots [list [string length [pwd]] [pwd] ""]
  foreach entry [lsort -integer -decreasing -index 0 $roots] {
    lassign $entry length root label
    if {[string first $root/ $path] == 0} {
      return $label[string range $path [expr {$length + 1}] end]
    }
  }
  return $path
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Read one session's results; every line must be known and the last must
# close the session
proc read_session {path} {
  set figures {}
  set in [open $path]
  set lines [split [string trim [read $in]] \n]
  close $in
  if {[lindex $lines end] ne "end"} { error "unfinished" }
  foreach line [lrange $lines 0 end-1] {
    set words [split $line]
    set key [lindex $words 0]
    set count [llength $words]
    if {$key in {setup_wns setup_tns hold_wns hold_tns unannotated} && $count == 2
        && [string is double -strict [lindex $words 1]]} {
      dict set figures $key [lindex $words 1]
    } elseif {$key eq "source" && $count == 6} {
      dict set figures source [lindex $words 1] [lrange $words 2 end]
    } elseif {$key eq "cells" && $count == 2} {
      dict set figures source cells [list [lindex $words 1] - - -]
    } elseif {$key eq "mean" && $count == 3 && [string is double -strict [lindex $words 2]]} {
      dict set figures mean [lindex $words 1] [lindex $words 2]
    } elseif {$key eq "inside" && $count == 6} {
      dict set figures inside [lindex $words 1] [lrange $words 2 end]
    } elseif {$key eq "reset" && $count == 3 && ([string is double -strict [lindex $words 2]] || [lindex $words 2] eq "none")} {
      dict set figures reset [lindex $words 1] [lindex $words 2]
    } elseif {$key eq "arrival" && $count == 4 && [lindex $words 3] in {none constant}} {
      dict set figures arrival [lindex $words 1] [lindex $words 2] [lindex $words 3]
    } elseif {$key eq "arrival" && $count == 7 && [string is double -strict [lindex $words 3]]
              && [string is double -strict [lindex $words 4]]} {
      dict set figures arrival [lindex $words 1] [lindex $words 2] [lrange $words 3 end]
    } else {
      error "unparsed line: $line"
    }
  }
  foreach key {setup_wns setup_tns hold_wns hold_tns unannotated source mean arrival inside reset} {
    if {$key eq "source" && ![dict exists $figures source cells]} { error "no cells" }
    if {![dict exists $figures $key]} { error "no $key" }
  }
  return $figures
}

# Gather the sessions into the report and judge them
proc summarize {} {
  global flat_dir flat_modes flat_corners top_source partition_source
  set passed 0
  set failed {}
  set slack_rows {}
  set inside_rows {}
  set reset_rows {}
  set budget_rows {}
  set earliest {}
  set instances {}
  set sources {}
  foreach mode $flat_modes {
    lassign [read_budgets $mode] period groups
    foreach corner $flat_corners {
      set session ${mode}_$corner
      if {![file exists $flat_dir/$session.txt]} {
        lappend failed "$session: no result, see $flat_dir/$session.log"
        lappend slack_rows [list $mode $corner - - - - FAIL]
        continue
      }
      if {[catch {read_session $flat_dir/$session.txt} figures]} {
        lappend failed "$session: $figures in $flat_dir/$session.txt"
        lappend slack_rows [list $mode $corner - - - - FAIL]
        continue
      }
      dict for {level views} [dict get $figures source] {
        lassign $views netlist spef scale origin
        if {$level eq "cells"} {
          dict set sources $level [shown_path [file dirname $netlist]] 1
        } else {
          dict set sources $level "[shown_path $netlist], parasitics from [shown_path [file dirname $spef]] ($origin)" 1
        }
      }

      # Slack and parasitics
      set status PASS
      foreach {key text} {setup_wns "setup slack" hold_wns "hold slack"} {
        if {[dict get $figures $key] < 0} {
          lappend failed "$session: $text [dict get $figures $key] ns"
          set status FAIL
        } else {
          incr passed
        }
      }
      if {[dict get $figures unannotated] > 0} {
        lappend failed "$session: [dict get $figures unannotated] loaded drivers without parasitics"
        set status FAIL
      } else {
        incr passed
      }
      lappend slack_rows [list $mode $corner [dict get $figures setup_wns] [dict get $figures setup_tns] \
        [dict get $figures hold_wns] [dict get $figures hold_tns] $status]
      dict for {instance values} [dict get $figures inside] {
        lappend inside_rows [list $mode $corner $instance {*}$values]
      }
      lappend reset_rows [list $mode $corner {*}[dict values [dict get $figures reset]]]

      # Port arrivals against the budgets, late and early
      dict for {group spec} $groups {
        set late_limit [dict get $spec late]
        set early_limit [dict get $spec early]
        set row [list $group [expr {[dict get $spec direction] eq "input" ? "in" : "out"}] $mode $corner \
          [format %.3f $late_limit] [format %.3f $early_limit]]
        set status PASS
        if {![dict exists $figures arrival $group]} {
          lappend failed "$session: no arrivals of $group"
          lappend budget_rows [concat $row FAIL]
          continue
        }
        dict for {instance values} [dict get $figures arrival $group] {
          if {$instance ni $instances} { lappend instances $instance }
          if {$values eq "constant"} {
            lappend row "constant"
            continue
          }
          if {$values eq "none"} {
            lappend failed "$session: a pin of $instance $group has no path from $::partition_clock"
            lappend row -
            set status FAIL
            continue
          }
          lassign $values late early late_port early_port
          lappend row [format "%.3f/%.3f" $late $early]
          if {$late > $late_limit} {
            lappend failed [format "%s: %s arrives %.3f ns after the mean clock, over its %.3f ns" \
              $session $late_port $late $late_limit]
            set status FAIL
          } else {
            incr passed
          }
          if {$early < $early_limit} {
            lappend failed [format "%s: %s arrives %.3f ns after the mean clock, under its %.3f ns" \
              $session $early_port $early $early_limit]
            set status FAIL
          } else {
            incr passed
          }
          if {![dict exists $earliest $group] || $early < [lindex [dict get $earliest $group] 0]} {
            dict set earliest $group [list $early $early_limit "$early_port ($session)"]
          }
        }
        lappend budget_rows [concat $row $status]
      }
    }
  }

  # Tables
  set lines {}
  set layout_name [file tail $top_source]
  if {$layout_name ne "nfb_top"} { set layout_name "$layout_name, a layout of nfb_top," }
  lappend lines "Flat timing of $layout_name with nfb_slice in [join $instances {, }]" ""
  dict for {level names} $sources {
    lappend lines "$level: [join [dict keys $names] {; }]"
  }
  lappend lines "" "Slack (ns)" ""
  lappend lines [format "%-6s %-5s %9s %9s %9s %9s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" status]
  foreach row $slack_rows {
    lappend lines [format "%-6s %-5s %9s %9s %9s %9s  %s" {*}$row]
  }
  lappend lines "" "Worst slack inside each partition, register to register, and on paths through its pins (ns)" "" \
    [format "%-6s %-5s %-9s %12s %12s %12s %12s" mode corner instance "inside setup" "inside hold" "pins setup" "pins hold"]
  foreach row $inside_rows {
    lappend lines [format "%-6s %-5s %-9s %12s %12s %12s %12s" {*}$row]
  }

  set budget_lines [list \
    "Port arrivals at the partitions against their budgets, generated by scripts/flat_timing.tcl" \
    "(make flat-timing); do not edit. Each cell gives the latest/earliest arrival (ns)" \
    "after the instance's mean clock arrival, at the partition's port buffer. An arrival" \
    "must be no later than its late limit and no earlier than its early limit." ""]
  dict for {level names} $sources {
    lappend budget_lines "$level: [join [dict keys $names] {; }]"
  }
  set head [format "%-10s %-3s %-5s %-5s %7s %7s" group dir mode corner late early]
  foreach instance $instances { append head [format " %15s" $instance] }
  lappend budget_lines "" "$head  status"
  foreach row $budget_rows {
    set text [format "%-10s %-3s %-5s %-5s %7s %7s" {*}[lrange $row 0 5]]
    foreach value [lrange $row 6 end-1] { append text [format " %15s" $value] }
    lappend budget_lines "$text  [lindex $row end]"
  }
  lappend budget_lines "" "Reset: worst setup slack from rst_n through each partition's pin, against the bound" \
    "of the top's constraints: one clk period in func, 10 ns in shift (ns)" ""
  set head [format "%-6s %-5s" mode corner]
  foreach instance $instances { append head [format " %9s" $instance] }
  lappend budget_lines $head
  foreach row $reset_rows {
    set text [format "%-6s %-5s" {*}[lrange $row 0 1]]
    foreach value [lrange $row 2 end] { append text [format " %9s" $value] }
    lappend budget_lines $text
  }
  lappend budget_lines "" "Earliest arrival of each group over modes, corners and instances (ns)" "" \
    [format "%-10s %8s %8s  %s" group earliest limit pin]
  dict for {group values} $earliest {
    lassign $values early limit pin
    lappend budget_lines [format "%-10s %8.3f %8.3f  %s" $group $early $limit $pin]
  }
  set out [open $flat_dir/flat_budgets.txt w]
  puts $out [join $budget_lines \n]
  close $out

  lappend lines "" {*}$budget_lines ""
  foreach failure $failed { lappend lines "FAIL $failure" }
  lappend lines "[format %d $passed] passed, [llength $failed] failed"

  # Report with every session's paths behind the tables
  set out [open $flat_dir/flat_timing.rpt w]
  puts $out [join $lines \n]
  foreach mode $flat_modes {
    foreach corner $flat_corners {
      if {![file exists $flat_dir/${mode}_$corner.rpt]} continue
      set in [open $flat_dir/${mode}_$corner.rpt]
      puts $out "\n[string repeat = 79]\n[read $in]"
      close $in
    }
  }
  close $out
  puts [join $lines \n]
  puts "flat: report in $flat_dir/flat_timing.rpt, budget table in $flat_dir/flat_budgets.txt"
  exit [expr {[llength $failed] > 0}]
}

# Without a mode, gather the sessions that were run
if {![info exists ::env(MODE)]} {
  if {[catch summarize message]} {
    puts "FAIL flat: $message"
    exit 1
  }
}

# Time one mode at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
source flow/lib/kit.tcl
source flow/nfb_slice/setup.tcl
set partition_srams $macros
source flow/nfb_top/setup.tcl
set partition $partition_master
set instances [lsort -dictionary [dict keys $partition_slots]]
set srams [lsort -unique [concat [lsearch -all -inline -not -exact $macros $partition] $partition_srams]]
set session ${mode}_$corner
lassign [read_budgets $mode] period groups

file mkdir $flat_dir
puts "flat: $mode mode at the $corner corner, partitions [join $instances {, }]"

# Find both levels' netlists and this corner's parasitics
set top_views [level_views $top_source nfb_top $corner]
set partition_views [level_views $partition_source $partition $corner]
puts "flat: top from $top_views"
puts "flat: partition from $partition_views"

# Read both netlists on this corner's cells, keeping the partitions as
# instances of the hierarchy for their parasitics
read_kit_lefs $srams
load_corners [list $corner] $srams
read_verilog [lindex $partition_views 0]
read_verilog [lindex $top_views 0]
link_design -hier nfb_top

# Read the top's parasitics ahead of the partitions'. A net that crosses a
# partition's edge is joined into one network only in that order. Read the
# other way round, such nets were timed with the wrong load and no warning.
# A flow build's nominal file is read from a copy scaled to the corner.
file mkdir $flat_dir/$session
set spefs {}
foreach {name views} [list nfb_top $top_views $partition $partition_views] {
  lassign $views netlist spef scale
  if {$scale != 1.0} {
    corner_spef $spef $scale $flat_dir/$session/$name.spef
    set spef $flat_dir/$session/$name.spef
  }
  dict set spefs $name $spef
}
read_spef [dict get $spefs nfb_top]
foreach instance $instances {
  read_spef -path $instance [dict get $spefs $partition]
}
file delete -force $flat_dir/$session

# Count the drivers that have loads but no parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}

# Constraints of the mode, with the tree's latencies
set clock_tree_built 1
read_sdc [expr {$mode eq "func" ? "constraints/nfb_top.sdc" : "constraints/nfb_top_$mode.sdc"}]
set_propagated_clock [all_clocks]

# Slack
set figures [list \
  setup_wns [format %.3f [worst_slack -max]] \
  setup_tns [format %.3f [total_negative_slack -max]] \
  hold_wns [format %.3f [worst_slack -min]] \
  hold_tns [format %.3f [total_negative_slack -min]] \
  unannotated [llength $unannotated]]
puts "flat: $figures"

# Worst slack of the paths that a filter selects, or none
proc path_slack {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { return none }
  format %.3f $worst
}

# Slack inside each partition and across its pins
set data_patterns [concat {*}[dict values $group_ports]]
set inside {}
foreach instance $instances {
  set cells [get_cells $instance/*]
  set pins [get_pins [lmap pattern $data_patterns { string cat $instance/ $pattern }]]
  dict set inside $instance [list \
    [path_slack max -from $cells -to $cells] [path_slack min -from $cells -to $cells] \
    [path_slack max -through $pins] [path_slack min -through $pins]]
  puts "flat: $instance inside and across its pins, setup and hold [dict get $inside $instance]"
}

# Reset of each partition, from the port through the partition's pin, against
# the bound of the mode's constraints
set resets {}
foreach instance $instances {
  dict set resets $instance [path_slack max -from [get_ports rst_n] -through [get_pins $instance/rst_n]]
  puts "flat: $instance reset, setup [dict get $resets $instance]"
}

# Rising clock arrival at a register's clock pin, midway between early and late
proc clock_latency {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($::partition_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Mean clock arrival at each partition's registers and at the top's own
set latencies {}
foreach pin [all_registers -rise_clock $partition_clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} continue
  set latency [clock_latency $pin]
  if {$latency eq ""} continue
  set owner top
  foreach instance $instances {
    if {[string match $instance/* [get_full_name $pin]]} { set owner $instance }
  }
  dict lappend latencies $owner $latency
}
set means {}
foreach owner [concat top $instances] {
  if {![dict exists $latencies $owner]} { error "flat: no register of $owner on $partition_clock" }
  dict set means $owner [mean [dict get $latencies $owner]]
  puts [format "flat: %s mean clock arrival %.3f ns over %d registers" $owner [dict get $means $owner] [llength [dict get $latencies $owner]]]
}

# Latest and earliest arrival at a data pin from the clock's rising edge
proc data_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set late ""
  set early ""
  foreach {-> values} [regexp -all -inline "\\($::partition_clock \\^\\) (\[^\n\]*)" $text] {
    foreach {edge range} $values {
      lassign [split $range :] low high
      if {[string is double -strict $high] && ($late eq "" || $high > $late)} { set late $high }
      if {[string is double -strict $low] && ($early eq "" || $low < $early)} { set early $low }
    }
  }
  list $late $early
}

# Arrival at each partition pin against its partition's mean clock
# arrival. An input is read at the partition's port buffer, past the pin,
# and an output at the buffer's output, ahead of the pin; both buffers stand
# at their pins. A pin held constant by the mode has no arrival.
set arrivals {}
dict for {group spec} $groups {
  set direction [dict get $spec direction]
  foreach instance $instances {
    set worst {}
    set found 0
    set timed 0
    set ports [get_pins -quiet [lmap pattern [dict get $spec ports] { string cat $instance/ $pattern }]]
    if {![llength $ports]} { error "flat: no pins of $group on $instance" }
    foreach port $ports {
      if {$worst eq "none"} break
      set inner [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == $direction"]
      foreach pin $inner {
        incr found
        if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
        incr timed
        lassign [data_arrival $pin] late early
        if {$late eq ""} {
          set worst none
          break
        }
        set late [expr {$late - [dict get $means $instance]}]
        set early [expr {$early - [dict get $means $instance]}]
        if {![llength $worst]} {
          set worst [list $late $early [get_full_name $port] [get_full_name $port] [get_full_name $pin] [get_full_name $pin]]
        }
        if {$late > [lindex $worst 0]} {
          lset worst 0 $late
          lset worst 2 [get_full_name $port]
          lset worst 4 [get_full_name $pin]
        }
        if {$early < [lindex $worst 1]} {
          lset worst 1 $early
          lset worst 3 [get_full_name $port]
          lset worst 5 [get_full_name $pin]
        }
      }
    }
    if {!$found} { error "flat: no pin inside $instance behind its $group pins" }
    if {!$timed} { set worst constant }
    dict set arrivals $group $instance $worst
  }
}

# Paths for the report
set fields {slew capacitance input_pins}
set report $flat_dir/$session.rpt
set out [open $report w]
puts $out "Flat timing, $mode mode, $corner corner\n"
puts $out "Top: [join [lrange $top_views 0 1]] ([lindex $top_views 3])"
puts $out "Partition: [join [lrange $partition_views 0 1]] ([lindex $partition_views 3])\n"
puts $out "Setup WNS [dict get $figures setup_wns] ns, TNS [dict get $figures setup_tns] ns, hold WNS [dict get $figures hold_wns] ns, TNS [dict get $figures hold_tns] ns"
puts $out "Loaded drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 9]\n"
dict for {owner value} $means { puts $out [format "Mean clock arrival, %-9s %.3f ns" $owner $value] }
close $out
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields $fields -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields $fields -digits 3 >> $report
foreach instance $instances {
  set cells [get_cells $instance/*]
  report_checks -path_delay max -from $cells -to $cells -fields $fields -digits 3 >> $report
  report_checks -path_delay min -from $cells -to $cells -fields $fields -digits 3 >> $report
}
dict for {group row} $arrivals {
  dict for {instance worst} $row {
    if {$worst ni {constant none}} {
      report_checks -path_delay max -through [get_pins [lindex $worst 4]] -fields $fields -digits 3 >> $report
      report_checks -path_delay min -through [get_pins [lindex $worst 5]] -fields $fields -digits 3 >> $report
    }
  }
}

# Results for the summary, one line an item, closed by a last line once
# the session has run to its end
set lines {}
dict for {key value} $figures { lappend lines "$key $value" }
foreach {level views} [list top $top_views partition $partition_views] {
  lappend lines "source $level [join $views]"
}
lappend lines "cells [cell_lib $corner]"
dict for {owner value} $means { lappend lines [format "mean %s %.4f" $owner $value] }
dict for {instance values} $inside { lappend lines "inside $instance [join $values]" }
dict for {instance value} $resets { lappend lines "reset $instance $value" }
dict for {group row} $arrivals {
  dict for {instance worst} $row {
    if {$worst in {constant none}} {
      lappend lines "arrival $group $instance $worst"
    } else {
      lappend lines [format "arrival %s %s %.4f %.4f %s %s" $group $instance {*}[lrange $worst 0 3]]
    }
  }
}
lappend lines end
set out [open $flat_dir/$session.txt w]
puts $out [join $lines \n]
close $out
puts "flat: wrote $flat_dir/$session.txt and $report"
