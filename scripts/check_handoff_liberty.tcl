# Flat timing of a level's boundary for its Liberty check

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set corner $::env(CORNER)
set out_path $::env(OUT)
source flow/lib/kit.tcl
source flow/$layout/setup.tcl
file delete -force $out_path

# Load the hand-off netlist at this corner alone, macros by their Liberty
load_corners [list $corner] $macros
read_verilog $::env(NETLIST)
link_design $design

# Take the hand-off constraints without the port budgets, the inputs'
# drivers and the reset pins' bounds, none of which a timing model holds.
# Written constraints give a bound on several ports as a list of get_ports.
set file [open $::env(SDC)]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set flat_sdc [file rootname $out_path].sdc
set out [open $flat_sdc w]
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]
      || [regexp {^\s*set_(max|min)_delay\M.*-from\s+(\[list\s+)?\[get_ports} $line]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $out
puts "flat: $dropped lines of $::env(SDC) left out"
read_sdc $flat_sdc

# Launch every data input at each clock's edge, and end every output there
set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [lmap clock_port $clock_ports { get_full_name $clock_port }]} {
    lappend data_inputs $port
  }
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
read_spef $::env(SPEF)
puts "flat: [llength $data_inputs] data inputs, [llength [all_outputs]] outputs, clocks [lmap clock [all_clocks] { get_name $clock }]"

# Record the worst value of each port arc, as a timing model states it: for
# inputs the data delay less the capture clock's latency plus the check's
# margin, for outputs the arrival after the clock edge. SI units come back.
set out [open $out_path.new w]
puts $out "kind\tport\ttransition\tclock_port\tvalue_ns\tendpoint"
set count 0
foreach clock [all_clocks] {
  set clock_port [get_full_name [get_property $clock sources]]
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {kind delay} {setup max hold min} {
        set worst {}
        set endpoint {}
        foreach path_end [find_timing_paths -from $clock -${transition}_through $port -to $clock \
                            -path_delay $delay -group_path_count 200 -endpoint_path_count 1] {
          if {![$path_end is_check]} continue
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {$kind eq "setup"} {
            set value [expr {($arrival - $latency + $margin) * 1e9}]
          } else {
            set value [expr {($latency - $arrival + $margin) * 1e9}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
            set endpoint [get_full_name [$path_end pin]]
          }
        }
        if {$worst ne ""} {
          puts $out [format "%s\t%s\t%s\t%s\t%.5f\t%s" $kind $name $transition $clock_port $worst $endpoint]
          incr count
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {kind delay} {output_max max output_min min} {
        foreach path_end [find_timing_paths -from $clock -${transition}_to $port \
                            -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {![$path_end is_output_delay]} continue
          puts $out [format "%s\t%s\t%s\t%s\t%.5f\t%s" $kind $name $transition $clock_port \
                       [expr {[$path_end data_arrival_time] * 1e9}] [get_full_name [$path_end startpoint]]]
          incr count
        }
      }
    }
  }
}
puts $out "end\t$count"
close $out
file rename -force $out_path.new $out_path
puts "flat: $count port values at $corner in $out_path"
