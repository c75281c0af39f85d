# Block outline in the hand-off LEF

set layout $::env(BLOCK)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : $layout}]
set build $::env(BUILD_DIR)
set source_lef $::env(LEF)
set handoff_lef $::env(OUT)

read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [[$block getDieAreaPolygon] getPoints]
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
puts "outline: die of $design has [llength $outline] corners"

# Cut a rectilinear polygon into rectangles along the y of its corners, and
# join slabs that span the same x. With inside 0 the rectangles fill the
# polygon's bounding box outside it instead.
proc slab_rectangles {points inside} {
  set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set left [lindex $xs 0]
  set right [lindex $xs end]
  set count [llength $points]
  set rectangles {}
  set open {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x0 y0
      lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
      if {$x0 == $x1 && ($y0 > $middle) != ($y1 > $middle)} {
        lappend crossings $x0
      }
    }
    set crossings [lsort -integer $crossings]
    if {!$inside} {
      set crossings [list $left {*}$crossings $right]
    }
    set spans {}
    foreach {x0 x1} $crossings {
      if {$x0 < $x1} {
        lappend spans [list $x0 $x1]
      }
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
      } else {
        dict set next $span $bottom
      }
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $rectangles
}

# Parts of rectangle a outside rectangle b
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set pieces {}
  if {$ay0 < $by0} { lappend pieces [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend pieces [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$ax0 < $bx0} { lappend pieces [list $ax0 $y0 $bx0 $y1] }
  if {$bx1 < $ax1} { lappend pieces [list $bx1 $y0 $ax1 $y1] }
  return $pieces
}

proc microns {value} {
  set text [format %.4f [expr {double($value) / $::dbu}]]
  regsub {\.?0+$} $text {} text
  return $text
}

proc rect_line {rectangle} {
  return "     RECT  [join [lmap value $rectangle { microns $value }]] ;"
}

# Take the L as rectangles, and the neighbour's notch, which reaches out past
# the bounding box where it meets its edge, so that no blockage grown past the
# die is left over the neighbour
set origin_x [$die xMin]
set origin_y [$die yMin]
set points [lmap point $outline { list [expr {[lindex $point 0] - $origin_x}] [expr {[lindex $point 1] - $origin_y}] }]
set overlap [slab_rectangles $points 1]
set width [$die dx]
set height [$die dy]
set notch {}
foreach rectangle [slab_rectangles $points 0] {
  lassign $rectangle x0 y0 x1 y1
  if {$x0 == 0} { set x0 [expr {-$width}] }
  if {$y0 == 0} { set y0 [expr {-$height}] }
  if {$x1 == $width} { set x1 [expr {2 * $width}] }
  if {$y1 == $height} { set y1 [expr {2 * $height}] }
  lappend notch [list $x0 $y0 $x1 $y1]
}
puts "outline: [llength $overlap] overlap rectangles [join [lmap rectangle $overlap { lmap value $rectangle { microns $value } }] {, }]"
puts "outline: [llength $notch] notch rectangles"

# Copy the LEF with the overlap rectangles first in the obstructions, and
# every other blockage cut back out of the notch
set overlap_lines [list "    LAYER OVERLAP ;" {*}[lmap rectangle $overlap { rect_line $rectangle }]]
set file [open $source_lef]
set lines [split [read $file] \n]
close $file
set output {}
set in_obstruction 0
set found_obstruction 0
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\M} $line]} {
    set in_obstruction 1
    set found_obstruction 1
    lappend output $line {*}$overlap_lines
    continue
  }
  if {!$found_obstruction && [regexp "^END $design\\M" $line]} {
    set found_obstruction 1
    lappend output "  OBS" {*}$overlap_lines "  END"
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^\s*(POLYGON|RECT\s+MASK)\M} $line]} {
    error "outline: cannot cut this obstruction: $line"
  }
  if {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set blockage [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    set pieces [list $blockage]
    foreach hole $notch {
      set pieces [concat {*}[lmap piece $pieces { subtract $piece $hole }]]
    }
    if {$pieces ne [list $blockage]} {
      incr cut
    }
    foreach piece $pieces {
      lappend output [rect_line $piece]
    }
    continue
  }
  lappend output $line
}
if {!$found_obstruction} {
  error "outline: no macro $design in $source_lef"
}
set out [open $handoff_lef w]
puts -nonewline $out [join $output \n]
close $out
puts "outline: $cut blockages cut back out of the notch"
puts "outline: wrote $handoff_lef"
