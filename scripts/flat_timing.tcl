# Flat timing across the partitions

set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]
set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/nfb_top"}]
set partition_dir [expr {[info exists ::env(PARTITION_DIR)] ? $::env(PARTITION_DIR) : "build/nfb_slice"}]
set flat_modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift"}]
set flat_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typ fast"}]
set partition_clock clk

# Partition ports by interface, as constraints/nfb_slice_ports.sdc groups them
set port_groups {
  bicm_in    {input  {bicm_valid bicm_cell[*]}}
  bicm_ready {output {bicm_ready}}
  req_in     {input  {req_lanes[*] req_first}}
  cell_out   {output {slice_ready cell_valid[*] cell_iq[*]}}
  cfg_in     {input  {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}}
  cfg_rdata  {output {cfg_rdata[*]}}
}

# The flow extracts once, with the kit's nominal rules. Each corner scales the
# wire capacitance by the SPEF's unit, 12% up at slow and down at fast, as
# sign-off's corners do.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc corner_spef {source corner target} {
  set in [open $source]
  set text [read $in]
  close $in
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text line value unit]} {
    error "no C_UNIT in $source"
  }
  set scaled "*C_UNIT [expr {$value * $::capacitance_scale($corner)}] $unit"
  set out [open $target w]
  puts -nonewline $out [string map [list $line $scaled] $text]
  close $out
}

# Rising clock arrival at a register's clock pin, midway between early and late
proc clock_latency {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($::partition_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Budgets of the partition's ports, from its constraints
proc read_budgets {} {
  set in [open constraints/nfb_slice.sdc]
  set text [read $in]
  close $in
  regexp {create_clock -name clk -period ([0-9.]+)} $text -> period
  set in [open constraints/nfb_slice_ports.sdc]
  set text [read $in]
  close $in
  regexp {set budget_max ([0-9.]+)} $text -> outside
  regexp {set budget_min ([0-9.]+)} $text -> early
  set inside [expr {$period - $outside}]
  if {[info exists ::env(BUDGET_OUTSIDE)] && $::env(BUDGET_OUTSIDE) ne ""} { set outside $::env(BUDGET_OUTSIDE) }
  if {[info exists ::env(BUDGET_INSIDE)] && $::env(BUDGET_INSIDE) ne ""} { set inside $::env(BUDGET_INSIDE) }
  list $period $outside $inside $early
}

# Gather the sessions into the report and judge them
proc summarize {} {
  global flat_dir flat_modes flat_corners port_groups
  lassign [read_budgets] period outside inside early
  set passed 0
  set failed {}
  set slack_rows {}
  set budget_rows {}
  set worst {}
  set instances {}
  foreach mode $flat_modes {
    foreach corner $flat_corners {
      set session ${mode}_$corner
      if {![file exists $flat_dir/$session.txt]} {
        lappend failed "$session: no result, see $flat_dir/$session.log"
        lappend slack_rows [list $mode $corner - - - - FAIL]
        continue
      }
      set figures {}
      set in [open $flat_dir/$session.txt]
      foreach line [split [read $in] \n] {
        if {$line eq ""} continue
        set words [split $line]
        switch [lindex $words 0] {
          mean { dict set figures mean [lindex $words 1] [lindex $words 2] }
          arrival { dict set figures arrival [lindex $words 1] [lindex $words 2] [lrange $words 3 end] }
          default { dict set figures [lindex $words 0] [lindex $words 1] }
        }
      }
      close $in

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

      # Port arrivals against the budgets
      dict for {group spec} $port_groups {
        set budget [expr {[lindex $spec 0] eq "input" ? $outside : $inside}]
        set row [list $mode $corner $group [format %.3f $budget]]
        set status PASS
        dict for {instance values} [dict get $figures arrival $group] {
          if {$instance ni $instances} { lappend instances $instance }
          if {$values eq "none"} {
            lappend failed "$session: $instance $group has no path from $::partition_clock"
            lappend row -
            set status FAIL
            continue
          }
          lassign $values late least port
          lappend row [format %.3f $late]
          if {$late > $budget} {
            lappend failed [format "%s: %s arrives %.3f ns after the mean clock, over its %.3f ns" $session $port $late $budget]
            set status FAIL
          } else {
            incr passed
          }
          if {![dict exists $worst $group $instance] || $late > [lindex [dict get $worst $group $instance] 0]} {
            dict set worst $group $instance [list $late $session $port]
          }
          if {![dict exists $worst $group early] || $least < [lindex [dict get $worst $group early] 0]} {
            dict set worst $group early [list $least $session $port]
          }
        }
        lappend row $status
        lappend budget_rows $row
      }
    }
  }

  # Tables
  set lines {}
  lappend lines "Flat timing of nfb_top with the partition's netlist in [join $instances {, }]" ""
  lappend lines "Slack (ns)" ""
  lappend lines [format "%-6s %-5s %9s %9s %9s %9s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" status]
  foreach row $slack_rows {
    lappend lines [format "%-6s %-5s %9s %9s %9s %9s  %s" {*}$row]
  }
  set budget_head [format "%-6s %-5s %-10s %6s" mode corner group budget]
  foreach instance $instances { append budget_head [format " %9s" $instance] }
  lappend lines "" "Latest arrival at the partition pins after the partition's mean clock arrival (ns)" \
    [format "Budgets: inputs %.3f ns outside, outputs %.3f ns inside, of the %.3f ns period" $outside $inside $period] "" \
    "$budget_head  status"
  foreach row $budget_rows {
    set text [format "%-6s %-5s %-10s %6s" {*}[lrange $row 0 3]]
    foreach value [lrange $row 4 end-1] { append text [format " %9s" $value] }
    lappend lines "$text  [lindex $row end]"
  }
  set worst_head [format "%-10s %-6s %6s" group dir budget]
  foreach instance $instances { append worst_head [format " %9s" $instance] }
  lappend lines "" "Worst over modes and corners (ns), with the earliest input arrival beside the partition's [format %.1f $early] ns (not judged)" "" \
    "$worst_head  earliest  worst pin"
  dict for {group spec} $port_groups {
    set direction [lindex $spec 0]
    set budget [expr {$direction eq "input" ? $outside : $inside}]
    set text [format "%-10s %-6s %6.3f" $group [expr {$direction eq "input" ? "in" : "out"}] $budget]
    set pin {}
    set top ""
    foreach instance $instances {
      if {[dict exists $worst $group $instance]} {
        lassign [dict get $worst $group $instance] late session port
        append text [format " %9.3f" $late]
        if {$top eq "" || $late > $top} { set top $late; set pin "$port ($session)" }
      } else {
        append text [format " %9s" -]
      }
    }
    set least [expr {$direction eq "input" && [dict exists $worst $group early] ? [format %.3f [lindex [dict get $worst $group early] 0]] : "-"}]
    lappend lines "$text  [format %8s $least]  $pin"
  }
  lappend lines ""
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
  puts "flat: report in $flat_dir/flat_timing.rpt"
  exit [expr {[llength $failed] > 0}]
}

# Without a mode, gather the sessions that were run
if {![info exists ::env(MODE)]} {
  summarize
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
file mkdir $flat_dir
puts "flat: $mode mode at the $corner corner, partitions [join $instances {, }]"

# Read both netlists on this corner's cells, keeping the partitions as
# instances of the hierarchy for their parasitics
read_kit_lefs $srams
load_corners [list $corner] $srams
read_verilog $partition_dir/$partition.v
read_verilog $top_dir/nfb_top.v
link_design -hier nfb_top

# Read the top's parasitics ahead of the partitions'. A net that crosses a
# partition's edge is joined into one network only in that order. Read the
# other way round, such nets were timed with the wrong load and no warning.
file mkdir $flat_dir/$session
corner_spef $top_dir/nfb_top.spef $corner $flat_dir/$session/nfb_top.spef
corner_spef $partition_dir/$partition.spef $corner $flat_dir/$session/$partition.spef
read_spef $flat_dir/$session/nfb_top.spef
foreach instance $instances {
  read_spef -path $instance $flat_dir/$session/$partition.spef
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
  if {![dict exists $latencies $owner]} { error "no register of $owner on $partition_clock" }
  dict set means $owner [mean [dict get $latencies $owner]]
  puts [format "flat: %s mean clock arrival %.3f ns over %d registers" $owner [dict get $means $owner] [llength [dict get $latencies $owner]]]
}

# Arrival at each partition pin against its partition's mean clock
# arrival. An input is read at the partition's port buffer, past the pin,
# and an output at the buffer's output, ahead of the pin; both buffers stand
# at their pins.
set arrivals {}
dict for {group spec} $port_groups {
  lassign $spec direction patterns
  foreach instance $instances {
    set worst {}
    foreach port [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]] {
      set inner [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == $direction"]
      foreach pin $inner {
        lassign [data_arrival $pin] late early
        if {$late eq ""} continue
        set late [expr {$late - [dict get $means $instance]}]
        set early [expr {$early - [dict get $means $instance]}]
        if {![llength $worst] || $late > [lindex $worst 0]} {
          set worst [list $late [lindex $worst 1] [get_full_name $port] [get_full_name $pin]]
        }
        if {[lindex $worst 1] eq "" || $early < [lindex $worst 1]} {
          lset worst 1 $early
        }
      }
    }
    dict set arrivals $group $instance $worst
  }
}

# Results for the summary, one line an item
set worst_pins {}
set out [open $flat_dir/$session.txt w]
dict for {key value} $figures { puts $out "$key $value" }
dict for {owner value} $means { puts $out [format "mean %s %.4f" $owner $value] }
dict for {group row} $arrivals {
  dict for {instance worst} $row {
    if {[llength $worst]} {
      lassign $worst late early port
      puts $out [format "arrival %s %s %.4f %.4f %s" $group $instance $late $early $port]
      lappend worst_pins [lindex $worst 3]
    } else {
      puts $out "arrival $group $instance none"
    }
  }
}
close $out

# Paths for the report
set fields {slew capacitance input_pins}
set report $flat_dir/$session.rpt
set out [open $report w]
puts $out "Flat timing, $mode mode, $corner corner\n"
puts $out "Setup WNS [dict get $figures setup_wns] ns, TNS [dict get $figures setup_tns] ns, hold WNS [dict get $figures hold_wns] ns, TNS [dict get $figures hold_tns] ns"
puts $out "Loaded drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 9]\n"
dict for {owner value} $means { puts $out [format "Mean clock arrival, %-9s %.3f ns" $owner $value] }
close $out
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields $fields -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields $fields -digits 3 >> $report
foreach pin $worst_pins {
  report_checks -path_delay max -through [get_pins $pin] -fields $fields -digits 3 >> $report
}
puts "flat: wrote $flat_dir/$session.txt and $report"
