set start_time [clock milliseconds]
read_db $::env(SCAN_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 16}]

# A synchronizer's first stage may feed only its second stage and a scan input,
# or the crossing check fails it.
set first_stage_pattern *sync_stage1*

# The root of a clock net is the port or clock gate above its buffers.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match ICG* $master]} {
      set source [clock_root [[$inst findITerm CLK] getNet]]
      return [list [$inst getName] [lindex $source 1]]
    }
    return [list [$inst getName] [$inst getName]]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Greedy nearest neighbour over a grid of bins. A ring r bins out is at
# least r bin widths away, which ends the search.
proc placement_order {names x y} {
  global position
  set count [llength $names]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach name $names {
    lappend xs [lindex $position($name) 0]
    lappend ys [lindex $position($name) 1]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]
  set size [expr {max(1000, int(2.0 * sqrt(double($width) * $height / $count)))}]
  set columns [expr {$width / $size + 1}]
  set rows [expr {$height / $size + 1}]

  array set bins {}
  foreach name $names {
    lassign $position($name) px py
    lappend bins([expr {($px - $x_min) / $size}],[expr {($py - $y_min) / $size}]) $name
  }

  set order {}
  while {$count > 0} {
    set column [expr {min($columns - 1, max(0, ($x - $x_min) / $size))}]
    set row [expr {min($rows - 1, max(0, ($y - $y_min) / $size))}]
    set best {}
    set best_distance 0
    for {set r 0} {$r <= $columns + $rows} {incr r} {
      for {set i [expr {$column - $r}]} {$i <= $column + $r} {incr i} {
        if {$i < 0 || $i >= $columns} {
          continue
        }
        if {abs($i - $column) == $r} {
          set step 1
        } else {
          set step [expr {max(1, 2 * $r)}]
        }
        for {set j [expr {$row - $r}]} {$j <= $row + $r} {incr j $step} {
          if {![info exists bins($i,$j)]} {
            continue
          }
          foreach name $bins($i,$j) {
            lassign $position($name) px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $name
              set best_distance $distance
              set best_bin $i,$j
            }
          }
        }
      }
      if {$best ne "" && $best_distance <= $r * $size} {
        break
      }
    }
    set index [lsearch -exact $bins($best_bin) $best]
    set bins($best_bin) [lreplace $bins($best_bin) $index $index]
    lappend order $best
    lassign $position($best) x y
    incr count -1
  }
  return $order
}

# 2-opt over each flop's nearest neighbours, with the first flop fixed where
# the branch is entered.
proc improve_order {order} {
  global position
  set count [llength $order]
  if {$count < 4} {
    return $order
  }
  foreach name $order {
    lassign $position($name) x($name) y($name)
  }

  # eight nearest neighbours from a grid of bins
  set x_min [tcl::mathfunc::min {*}[lmap name $order {set x($name)}]]
  set y_min [tcl::mathfunc::min {*}[lmap name $order {set y($name)}]]
  set x_max [tcl::mathfunc::max {*}[lmap name $order {set x($name)}]]
  set y_max [tcl::mathfunc::max {*}[lmap name $order {set y($name)}]]
  set size [expr {max(1000, int(sqrt(double($x_max - $x_min + 1) * ($y_max - $y_min + 1) / $count) * 1.5))}]
  array set bins {}
  foreach name $order {
    lappend bins([expr {($x($name) - $x_min) / $size}],[expr {($y($name) - $y_min) / $size}]) $name
  }
  foreach name $order {
    set column [expr {($x($name) - $x_min) / $size}]
    set row [expr {($y($name) - $y_min) / $size}]
    set candidates {}
    for {set reach 1} {[llength $candidates] < 9 && $reach < 64} {incr reach} {
      set candidates {}
      for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
          if {[info exists bins($i,$j)]} {
            lappend candidates {*}$bins($i,$j)
          }
        }
      }
    }
    set scored {}
    foreach other $candidates {
      if {$other ne $name} {
        lappend scored [list [expr {abs($x($other) - $x($name)) + abs($y($other) - $y($name))}] $other]
      }
    }
    set neighbours($name) [lmap entry [lrange [lsort -integer -index 0 $scored] 0 7] {lindex $entry 1}]
  }

  set index 0
  foreach name $order {
    set place($name) $index
    incr index
  }
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 1} {incr i} {
      set a [lindex $order $i]
      set b [lindex $order [expr {$i + 1}]]
      set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
      foreach c $neighbours($a) {
        set ac [expr {abs($x($a) - $x($c)) + abs($y($a) - $y($c))}]
        if {$ac >= $ab} {
          break
        }
        set j $place($c)
        if {$j > $i + 1} {
          # reverse i+1 .. j, which joins a to c and b to the flop after c
          set low [expr {$i + 1}]
          set high $j
          set gain [expr {$ab - $ac}]
          if {$j + 1 < $count} {
            set d [lindex $order [expr {$j + 1}]]
            set gain [expr {$gain + abs($x($c) - $x($d)) + abs($y($c) - $y($d)) - abs($x($b) - $x($d)) - abs($y($b) - $y($d))}]
          }
        } elseif {$j < $i} {
          # reverse j+1 .. i, which joins c to a and the flop after c to b
          set low [expr {$j + 1}]
          set high $i
          set e [lindex $order $low]
          set gain [expr {$ab - $ac + abs($x($c) - $x($e)) + abs($y($c) - $y($e)) - abs($x($e) - $x($b)) - abs($y($e) - $y($b))}]
        } else {
          continue
        }
        if {$gain > 0} {
          set segment [lreverse [lrange $order $low $high]]
          set order [lreplace $order[set order {}] $low $high {*}$segment]
          set k $low
          foreach name $segment {
            set place($name) $k
            incr k
          }
          set improved 1
          break
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

# Chains stitched before the final global placement are taken apart and
# stitched again in the new placement order.
set removed_latches 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_latch_* [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed_latches
  }
}
if {$removed_latches > 0} {
  puts "scan_stitch: $removed_latches lockup latches of earlier chains removed"
}

# scan flops by branch
array set branch_flops {}
array set clock_of_branch {}
set excluded_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set name [$inst getName]
    set flop($name) $inst
    set position($name) [center $inst]
    lassign [clock_root [[$inst findITerm CLK] getNet]] branch clock
    set branch_of($name) $branch
    set clock_of_branch($branch) $clock
    lappend branch_flops($branch) $name
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    incr excluded_count
  }
}
set flop_count [array size flop]
puts "scan_stitch: $flop_count scan flops in [array size branch_flops] branches, $excluded_count flops off the chains"

# start at the first scan input, or the core's north-west corner before the pins are placed
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMax]
set first_input [$block findBTerm {scan_in[0]}]
if {[$first_input getFirstPinPlacementStatus] ne "NONE"} {
  set box [$first_input getBBox]
  set x [$box xMin]
  set y [$box yMin]
}

# branches in placement order, each entered at its flop nearest the last one
set sequence {}
set remaining [lsort [array names branch_flops]]
while {[llength $remaining] > 0} {
  set best_branch {}
  set best_distance 0
  foreach branch $remaining {
    foreach name $branch_flops($branch) {
      lassign $position($name) px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_branch eq "" || $distance < $best_distance} {
        set best_branch $branch
        set best_distance $distance
      }
    }
  }
  set order [improve_order [placement_order $branch_flops($best_branch) $x $y]]

  # A first stage that ended its branch would feed a lockup latch, which the
  # crossing check takes as a second load, so the last other flop goes last.
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [string match $first_stage_pattern [lindex $order $last]]} {
    incr last -1
  }
  if {$last >= 0} {
    set order [list {*}[lreplace $order $last $last] [lindex $order $last]]
  }
  lappend sequence {*}$order
  lassign $position([lindex $order end]) x y
  set index [lsearch -exact $remaining $best_branch]
  set remaining [lreplace $remaining $index $index]
}

# cut into equal chains
set ends {}
for {set chain 1} {$chain <= $chain_count} {incr chain} {
  lappend ends [expr {($chain * $flop_count) / $chain_count - 1}]
}

# keep synchronizer first stages off the chain ends
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  set end [lindex $ends $chain]
  while {[string match $first_stage_pattern [lindex $sequence $end]]} {
    incr end -1
  }
  lset ends $chain $end
}
set segments {}
set start 0
foreach end $ends {
  lappend segments [lrange $sequence $start $end]
  set start [expr {$end + 1}]
}

# Segments go to the scan pins that are nearest their ends, improved by
# pairwise exchange. Unplaced pins keep the placement order.
proc pin_distance {segment pin} {
  global position pin_point
  lassign $position([lindex $segment 0]) x y
  lassign $pin_point(in,$pin) px py
  set distance [expr {abs($x - $px) + abs($y - $py)}]
  lassign $position([lindex $segment end]) x y
  lassign $pin_point(out,$pin) px py
  expr {$distance + abs($x - $px) + abs($y - $py)}
}

set pins_placed 1
for {set pin 0} {$pin < $chain_count} {incr pin} {
  foreach {side port} [list in scan_in out scan_out] {
    set bterm [$block findBTerm "$port\[$pin\]"]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      set pins_placed 0
      continue
    }
    set box [$bterm getBBox]
    set pin_point($side,$pin) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set segment_of_pin {}
for {set pin 0} {$pin < $chain_count} {incr pin} {
  lappend segment_of_pin $pin
}
if {$pins_placed} {
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $chain_count} {incr a} {
      for {set b [expr {$a + 1}]} {$b < $chain_count} {incr b} {
        set first [lindex $segments [lindex $segment_of_pin $a]]
        set second [lindex $segments [lindex $segment_of_pin $b]]
        set now [expr {[pin_distance $first $a] + [pin_distance $second $b]}]
        set swapped [expr {[pin_distance $second $a] + [pin_distance $first $b]}]
        if {$swapped < $now} {
          set held [lindex $segment_of_pin $a]
          lset segment_of_pin $a [lindex $segment_of_pin $b]
          lset segment_of_pin $b $held
          set improved 1
        }
      }
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie or buffer that no longer drives anything, and whatever fed it.
proc remove_dead_driver {net} {
  if {[$net getBTermCount] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set chain_file [open $::env(SCAN_CHAINS_FILE) w]
puts $chain_file "chain\tposition\tkind\tinstance\tbranch\tclock"
set latch_count 0
set lengths {}
set hop_length 0
set pin_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segment [lindex $segments [lindex $segment_of_pin $chain]]
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set previous_net [$scan_input getNet]
  set previous_name {}
  set position_in_chain 0
  set x {}

  foreach name $segment {
    set inst $flop($name)
    lassign $position($name) px py

    # lockup latch on a change of branch, clocked by the flop before it
    if {$previous_name ne "" && $branch_of($previous_name) ne $branch_of($name)} {
      set previous_inst $flop($previous_name)
      set latch_name "scan_lockup_latch_${chain}_$position_in_chain"
      set latch [odb::dbInst_create $block $latch_master $latch_name]
      set box [$previous_inst getBBox]
      $latch setLocation [$box xMax] [$box yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_output_${chain}_$position_in_chain"]
      [$latch findITerm Q] connect $previous_net
      set branch $branch_of($previous_name)
      puts $chain_file "$chain\t$position_in_chain\tlatch\t$latch_name\t$branch\t$clock_of_branch($branch)"
      incr position_in_chain
      incr latch_count
    }

    set scan_in_pin [$inst findITerm SI]
    $scan_in_pin disconnect
    $scan_in_pin connect $previous_net
    set branch $branch_of($name)
    puts $chain_file "$chain\t$position_in_chain\tflop\t$name\t$branch\t$clock_of_branch($branch)"
    incr position_in_chain
    if {$x ne ""} {
      set hop_length [expr {$hop_length + abs($px - $x) + abs($py - $y)}]
    }
    set x $px
    set y $py
    set previous_net [output_net $inst QN]
    set previous_name $name
  }

  # the last flop drives scan_out in place of the tie
  set tie_net [$scan_output getNet]
  $scan_output connect $previous_net
  remove_dead_driver $tie_net

  if {$pins_placed} {
    set pin_length [expr {$pin_length + [pin_distance $segment $chain]}]
  }
  lappend lengths [llength $segment]
}
close $chain_file

set micron [$block getDbUnitsPerMicron]
puts "scan_stitch: chain lengths $lengths"
puts "scan_stitch: $latch_count lockup latches"
puts [format "scan_stitch: %.0f um between flops and %.0f um to the pins, in placement" \
  [expr {double($hop_length) / $micron}] [expr {double($pin_length) / $micron}]]
puts [format "scan_stitch: %.1f s" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
write_db $::env(SCAN_OUTPUT_DB)
