# Wires and slack of each partition interface

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set layout $::env(BLOCK)
set design [setting DESIGN $layout]
set build $::env(BUILD_DIR)
set stage [setting STAGE finish]
set out [setting OUT $build/interface_paths_$stage.txt]
source flow/lib/kit.tcl
source flow/lib/constraints.tcl
source flow/lib/layout.tcl
source flow/$layout/setup.tcl
set budget_dir [setting BUDGET_VIEWS ""]
if {$budget_dir ne ""} {
  foreach partition [lsearch -all -inline -not -glob $macros RM_IHPSG13_*] {
    dict set ::budget_view_dirs $partition $budget_dir
  }
}

# Time the stage at the slow corner on the flow's extraction
read_db $build/$stage.odb
load_corners slow $macros
set_kit_rc
set ::clock_tree_built 1
read_block_constraints
set spef $build/${stage}_slow.spef
if {![file exists $spef]} { error "interfaces: $spef is missing" }
read_spef $spef
read_block_constraints
set block [ord::get_db_block]

set groups {
  bicm_in    {bicm_valid bicm_cell}
  bicm_ready {bicm_ready}
  req_in     {req_lanes req_first}
  cell_out   {slice_ready cell_valid cell_iq}
  cfg_in     {cfg_sel cfg_write cfg_addr cfg_wdata}
  cfg_rdata  {cfg_rdata}
  scan_in    {scan_in scan_en scan_mode}
  scan_out   {scan_out}
  reset      {rst_n}
}
set chain_masters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

# Length of a net's routed wire in microns
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  ord::dbu_to_microns [$wire getLength]
}
proc is_chain {inst} {
  foreach pattern $::chain_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# Walk from a partition pin through the buffers of its chain to the first
# other cell, summing the wire and counting the stages on the way. A shared
# net counts with its whole tree.
proc chain_from {iterm} {
  set length 0.0
  set stages 0
  set net [$iterm getNet]
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set length [expr {$length + [net_length $net]}]
    if {[$iterm isInputSignal]} {
      set next ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set next [$pin getInst] }
      }
      if {$next eq "" || ![is_chain $next]} break
      incr stages
      set net [[$next findITerm A] getNet]
    } else {
      set longest ""
      set best -1.0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal] || ![is_chain [$pin getInst]] || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set candidate [[[$pin getInst] findITerm X] getNet]
        if {[net_length $candidate] > $best} { set best [net_length $candidate]; set longest [$pin getInst] }
      }
      set loads [lmap pin [$net getITerms] {
        if {![$pin isInputSignal] || [[[$pin getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        set pin
      }]
      if {$longest eq "" || [llength $loads] > 1} break
      incr stages
      set net [[$longest findITerm X] getNet]
    }
  }
  list $length $stages
}

# Tabulate each instance's groups: the longest chain, its stages and the
# least setup slack at the pins, which counts against the partition's budget
set views [expr {$budget_dir eq "" ? "the partition's timing views" : "the partition's budget views"}]
set lines [list "Partition interfaces of $layout at $stage, slow corner, flow extraction, $views" ""]
lappend lines [format "%-9s %-10s %5s %10s %7s %9s" instance interface pins "longest um" stages "slack ns"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  dict for {group stems} $groups {
    set longest 0.0
    set stages 0
    set slack ""
    set pins 0
    foreach iterm [$inst getITerms] {
      regsub {\[\d+\]$} [[$iterm getMTerm] getName] "" stem
      if {$stem ni $stems || [$iterm getNet] eq "NULL"} continue
      incr pins
      lassign [chain_from $iterm] length count
      if {$length > $longest} { set longest $length; set stages $count }
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} { set slack $value }
    }
    if {$slack eq ""} { set slack "-" } else { set slack [format %.3f $slack] }
    lappend lines [format "%-9s %-10s %5d %10.0f %7d %9s" [$inst getName] $group $pins $longest $stages $slack]
  }
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "interfaces: written to $out"
