set level $::env(CELLS_LEVEL)
set database $::env(CELLS_ODB)
set logs [expr {[info exists ::env(CELLS_LOGS)] ? $::env(CELLS_LOGS) : ""}]
set hold_limit 8.0
set slvt_limit 25.0
set passed 0
set failed 0

proc result {ok item figure} {
  global level
  if {$ok} {
    incr ::passed
    puts "PASS $level: $item: $figure"
  } else {
    incr ::failed
    puts "FAIL $level: $item: $figure"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# DATABASE
if {![file exists $database]} {
  result 0 database "missing $database"
  finish
}
if {[catch {read_db $database} message]} {
  result 0 database "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  result 0 database "$database holds [$block getName], not $level"
  finish
}

# CELLS
# Logic is every standard cell with a function, tie cells included. Taps, fill and decap
# (CORE SPACER in the kit) are physical only and count in neither figure, and macros and
# hardened slices are measured at their own level.
set logic_area 0.0
set logic_count 0
set vt_counts {R 0 L 0 SL 0}
set unknown_vt {}
set hold_names {}
set hold_area 0.0
set repair_count 0
set not_buffers {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    if {![$master isBlock]} {
      incr physical
    }
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend unknown_vt "[$inst getName] ([$master getName], $type)"
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  } else {
    lappend unknown_vt "[$inst getName] ([$master getName])"
  }

  # Hold repair names each buffer that it inserts hold<N>; the slice's hold stage names its delay
  # cells slice_hold_<N>, and the top's trim its shift hold delay cells trim_shift_<N>
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr repair_count
  }
  if {[regexp {^(hold[0-9]+|slice_hold_[0-9]+|trim_shift_[0-9]+)$} [$inst getName]]} {
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend hold_names [$inst getName]
      set hold_area [expr {$hold_area + $area}]
    } else {
      lappend not_buffers "[$inst getName] ([$master getName])"
    }
  }
}
puts "INFO $level: $database: $logic_count logic cells, [format %.1f $logic_area] um2, $physical tap, fill and decap cells left out"
result [expr {$logic_count > 0 && ![llength $unknown_vt]}] "cell classes" \
  [expr {[llength $unknown_vt] ? "unclassified: [join [lrange $unknown_vt 0 5] {, }]" : "$logic_count cells, each R, L or SL"}]

# HOLD BUFFERS
set hold_count [llength $hold_names]
set share [percent $hold_area $logic_area]
result [expr {$logic_count > 0 && $share < $hold_limit}] "hold buffers" \
  "$hold_count cells, [format %.1f $hold_area] um2, [format %.2f $share]% of the cell area (under $hold_limit%)"
result [expr {![llength $not_buffers]}] "hold names" \
  [expr {[llength $not_buffers] ? "named like hold buffers but not buffers: [join [lrange $not_buffers 0 5] {, }]" : "every hold cell is a buffer or delay cell"}]

# The flow's logs say whether hold repair inserted anything. The database holds hold<N> cells
# if and only if it did, so that a change in the repair's naming cannot hide them from the share
# above. The logged number is not compared with the database's: at the top, the tree stage logged
# 751 (RSZ-0032) where the database then held 2,935 hold<N> cells, so it is not one a cell.
if {$logs ne ""} {
  set inserted 0
  set found 0
  foreach log $logs {
    if {![file exists $log]} {
      result 0 "hold log" "missing $log"
      continue
    }
    incr found
    set channel [open $log]
    foreach {-> count} [regexp -all -inline {RSZ-0032\] Inserted ([0-9]+) hold buffers} [read $channel]] {
      incr inserted $count
    }
    close $channel
  }
  if {$found == [llength $logs]} {
    result [expr {($repair_count > 0) == ($inserted > 0)}] "hold log" \
      "the flow's logs report $inserted inserted (RSZ-0032), the database holds $repair_count hold<N> cells"
  }
} else {
  puts "INFO $level: no flow log given, so the hold buffer count is not compared with the flow's"
}

# THRESHOLD VOLTAGE
set slvt [dict get $vt_counts SL]
set slvt_share [percent $slvt $logic_count]
result [expr {$logic_count > 0 && $slvt_share <= $slvt_limit}] "SLVT" \
  "$slvt of $logic_count cells, [format %.2f $slvt_share]% (at most $slvt_limit%); RVT [dict get $vt_counts R], LVT [dict get $vt_counts L]"

finish
