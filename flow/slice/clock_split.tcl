# CLOCK SLEW BY SPLIT LEAVES
# A buffered register leaf whose slowest clock pin is over the goal at SS (ps) has its registers
# split in two along their longer side: the half further from the buffer takes a copy of it, fed
# from the same net above and placed at the half's centre, and a buffer that drives registers
# alone moves to the centre of the other half. New cells and nets are named from the prefix.
# Slice run 23 read 83.1 ps at TT (88.1 at SS) at u_table.block[468]_reg/CLK: a BUFx16f with
# 15.8 ps at its output drove 10 registers and a tree load spread over 26 x 18 um, and the wire
# added 23.6 ps of delay and brought the slew at the far register to 79.3 ps (TT, sign-off's
# parasitics). The registers had been 15 x 10 um apart when the tree was built.
proc split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc split_register_pin {iterm} {
  return [expr {![$iterm isOutputSignal] && [regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]] &&
    [[$iterm getMTerm] getName] eq "CLK"}]
}
proc split_centre {group} {
  set cx 0.0
  set cy 0.0
  foreach point $group {
    set cx [expr {$cx + [lindex $point 1]}]
    set cy [expr {$cy + [lindex $point 2]}]
  }
  return [list [expr {round($cx / [llength $group])}] [expr {round($cy / [llength $group])}]]
}
proc split_register_leaves {split_goal prefix} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver [split_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![split_register_pin $iterm]} continue
      lappend sinks $iterm
      set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {[llength $sinks] >= 4 && $worst > $split_goal} {
      lappend leaves [list [$net getName] $worst]
    }
  }
  set splits 0
  foreach leaf_entry $leaves {
    lassign $leaf_entry leaf_name worst
    set leaf [$block findNet $leaf_name]
    set sinks [lmap iterm [$leaf getITerms] {expr {[split_register_pin $iterm] ? $iterm : [continue]}}]
    set driver [split_driver $leaf]
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - sx sy
      lappend points [list $iterm $sx $sy]
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    lassign [$driver getLocation] dx dy
    lassign [split_centre $first] fx fy
    lassign [split_centre $second] sx sy
    if {abs($fx - $dx) + abs($fy - $dy) > abs($sx - $dx) + abs($sy - $dy)} {
      set far $first
      lassign [list $fx $fy] cx cy
      lassign [list $sx $sy] nx ny
    } else {
      set far $second
      lassign [list $sx $sy] cx cy
      lassign [list $fx $fy] nx ny
    }
    # A buffer with other loads (the tree builder's dummy load) stays, and the near half takes a
    # copy of its own at its centre too
    set moved ""
    if {[llength $sinks] == [llength [$leaf getITerms]] - 1} {
      $driver setLocation $nx $ny
      set moved [format ", %s moved to (%.1f, %.1f) um" [$driver getName] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
    } else {
      set near [expr {$far eq $first ? $second : $first}]
      set near_copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_near_$splits]
      $near_copy setLocation $nx $ny
      $near_copy setPlacementStatus PLACED
      set near_net [odb::dbNet_create $block ${prefix}_near_net_$splits]
      $near_net setSigType CLOCK
      [$near_copy findITerm A] connect $parent
      [$near_copy findITerm Y] connect $near_net
      foreach point $near {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $near_net
      }
      set moved [format ", %d take %s at (%.1f, %.1f) um" [llength $near] [$near_copy getName] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}]]
    }
    set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$splits]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block ${prefix}_net_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $copy_net
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr splits
    utl::info FLW 715 [format "clock slew %.1f ps at SS on %s (%d registers): %d of them take %s at (%.1f, %.1f) um%s" \
      $worst $leaf_name [llength $sinks] [llength $far] [$copy getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] $moved]
  }
  utl::info FLW 716 "$splits register leaves split for clock slew at SS over $split_goal ps"
  return $splits
}
