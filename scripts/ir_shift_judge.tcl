set folder [lindex $argv 0]
set levels [lindex $argv 1]
set workloads {shift func}
set factor 1.25
set total_limit 3.0
set shares {rop_top 2.0 rop_slice 0.4}
set passed 0
set failed 0

proc result {ok item figure} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $figure"
  } else {
    incr ::failed
    puts "FAIL $item: $figure"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc pct {volts} {
  return [format %.3f [expr {100.0 * $volts / $::supply}]]
}

# RESULTS
# Every level and workload must have its file with every figure
foreach level $levels {
  foreach workload $workloads {
    set path $folder/${level}_$workload.ir
    if {![file exists $path]} {
      result 0 "$level $workload" "missing $path"
      continue
    }
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
      set key [lindex $line 0]
      dict set figures $level $workload $key [lrange $line 1 end]
    }
    close $channel
    set keys {power_w supply_v drop_VDD_v drop_VSS_v parasitics activity}
    if {$level eq "rop_top"} {
      lappend keys pins_VDD_v pins_VSS_v
    }
    foreach key $keys {
      if {![dict exists $figures $level $workload $key]} {
        result 0 "$level $workload" "no $key in $path"
      }
    }
  }
}
if {$failed} {
  finish
}
set supply [dict get $figures [lindex $levels 0] shift supply_v]

# SCALING
# Static drop is linear in current. Each workload is judged at 1.25 times its own power, so the
# higher workload sets the figure, and each level's share and the sum hold at 1.25 times.
foreach level $levels {
  foreach workload $workloads {
    dict set figures $level $workload scale $factor
    puts [format "INFO %s %s: %.2f mW; parasitics %s; activity %s" $level $workload \
      [expr {1e3 * [dict get $figures $level $workload power_w]}] \
      [dict get $figures $level $workload parasitics] [dict get $figures $level $workload activity]]
  }
}

# TABLE
puts [format "%-9s %-5s %-4s %9s %10s %9s %12s" level mode rail "power mW" "own power" "x1.25" "pins x1.25"]
foreach level $levels {
  foreach workload $workloads {
    foreach net {VDD VSS} {
      set drop [dict get $figures $level $workload drop_${net}_v]
      set pins "-"
      if {$level eq "rop_top"} {
        set pins "[pct [expr {$factor * [dict get $figures $level $workload pins_${net}_v]}]]%"
      }
      puts [format "%-9s %-5s %-4s %9.2f %9s%% %8s%% %12s" $level $workload $net \
        [expr {1e3 * [dict get $figures $level $workload power_w]}] [pct $drop] \
        [pct [expr {$factor * $drop}]] $pins]
    }
  }
}

# SHARES
# Each level's share of the drop at the workload's own power, so 1.25 times it here
foreach level $levels {
  set limit [expr {$factor * [dict get $shares $level]}]
  foreach net {VDD VSS} {
    set worst 0.0
    foreach workload $workloads {
      set drop [expr {[dict get $figures $level $workload scale] * [dict get $figures $level $workload drop_${net}_v]}]
      if {$drop >= $worst} {
        set worst $drop
        set which $workload
      }
    }
    result [expr {[pct $worst] <= $limit}] "$level $net share" "[pct $worst]% ($which), at most $limit%"
  }
}

# TOTAL
# The slice's own drop comes on top of the top's drop at the slices' pins
if {"rop_top" in $levels && "rop_slice" in $levels} {
  foreach net {VDD VSS} {
    set worst 0.0
    foreach workload $workloads {
      set slice [expr {[dict get $figures rop_slice $workload scale] * [dict get $figures rop_slice $workload drop_${net}_v]}]
      set pins [expr {[dict get $figures rop_top $workload scale] * [dict get $figures rop_top $workload pins_${net}_v]}]
      set top [expr {[dict get $figures rop_top $workload scale] * [dict get $figures rop_top $workload drop_${net}_v]}]
      set drop [expr {max($slice + $pins, $top)}]
      if {$drop >= $worst} {
        set worst $drop
        set which "$workload: slice [pct $slice]% + top at its pins [pct $pins]%, top cells [pct $top]%"
      }
    }
    result [expr {[pct $worst] <= $total_limit}] "$net total" "[pct $worst]% ($which), at most $total_limit%"
  }
} else {
  result 0 total "the sum needs both levels, not only $levels"
}

finish
