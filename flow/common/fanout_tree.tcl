# Buffer tree for a high-fanout signal that has no timing in the flow (scan_en). Repair buffers it
# as a chain of its own, where each buffer drives 40 loads and the next buffer, 34 deep at the top.
# The tree below clusters the loads by place, so the depth grows with the logarithm of the load
# count instead.

# Loads below a net through buffers, and the buffers on the way
proc fanout_tree_walk {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && [string match BUF* [$master getName]] && ![$inst isDoNotTouch]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# Splits points {x y object} along the longer side at the median until each group holds at most
# fanout points
proc fanout_tree_split {points fanout} {
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [fanout_tree_split [lrange $sorted $half end] $fanout]]
}

# Rebuilds the tree below net_name. The old buffers go, then each level groups its points by
# place and gives each group a buffer at its centroid, until the root's own fanout is reached.
# Returns the number of levels.
proc build_fanout_tree {net_name leaf_master upper_master fanout prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    utl::error FLW 481 "no net $net_name for a fanout tree"
  }
  lassign [fanout_tree_walk $root] loads buffers
  if {[llength $loads] < 2} {
    utl::error FLW 482 "net $net_name reaches [llength $loads] loads"
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  set points {}
  foreach iterm $loads {
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set level 0
  set count 0
  while {[llength $points] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_master : $upper_master}]]
    set next {}
    foreach group [fanout_tree_split $points $fanout] {
      set name ${prefix}_${level}_$count
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
    }
    utl::info FLW 483 "$net_name level $level: [llength $next] buffers"
    set points $next
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root
  }
  utl::info FLW 484 "$net_name: [llength $loads] loads under $level levels, [llength $buffers] old buffers removed"
  return $level
}
