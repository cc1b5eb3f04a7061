read_db $::env(SCAN_INPUT_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The TAP holds the test setup and the reset synchronizers drive the domain
# resets during shift, so both stay off the chains.
set excluded_patterns {u_tap.* *.reset_stage1* *.reset_stage2*}

proc excluded {name} {
  foreach pattern $::excluded_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# flops to replace
set swaps {}
set excluded_count 0
set unswappable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|ASYNC_DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[excluded [$inst getName]]} {
    incr excluded_count
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    lappend swaps [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  } elseif {![string match SDF* $master_name]} {
    lappend unswappable "[$inst getName] ($master_name)"
  }
}
if {[llength $unswappable] > 0} {
  puts "error: [llength $unswappable] flops have no scan twin:"
  foreach entry [lrange $unswappable 0 19] {
    puts "  $entry"
  }
  exit 1
}

# swap by odb
# SDFH has two pins that DFFHQN lacks, so swapMaster refuses it (ODB-0045)
# and each flop is rebuilt under its own name instead.
foreach swap $swaps {
  lassign $swap inst scan_master
  set name [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable

  # SI joins the D net until stitching, which keeps the function whatever
  # scan_en does and gives the placer no shared tie net to pull on.
  [$scan_flop findITerm SI] connect $data
}

puts "scan_replace: [llength $swaps] flops swapped, $excluded_count excluded"
write_db $::env(SCAN_OUTPUT_DB)
