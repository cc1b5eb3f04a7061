source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M8 and M9 straps are 1.5 um wide on a 4 um pitch for each rail, VDD centred
# on x (or y) = 4k and VSS on 2 + 4k from the die origin, so that every 16 um
# bump pad covers four straps of each rail in both directions. pdngen counts
# the offset from the core, so 6 um less the core margin starts the pattern
# with VSS on 6 um and VDD on 8 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.3
set top_offset [expr {6.0 - $::env(CORE_MARGIN)}]
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 0.5 -pitch 4 -offset $top_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 0.5 -pitch 4 -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 break the V6 spacing rule, and those
# between M8 and M9 the GDS wire check, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# M5 and M6 straps over every macro tie its M4 supply stripes to the grid
# above. The core straps run up to the macro's edge: with a halo they stop
# short of the last row's outer rail, which then feeds its whole row alone.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_32x46} -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# bump pins
# Each point of the sign-off configuration's power sources lies on an M9 strap
# of its rail under a pad, and becomes a pin of the strap's width there.
set sources [exec python3 -c {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
print(" ".join(f"{net} {layer} {x} {y}" for net, points in power.items() for layer, x, y in points))
} $::env(BUMP_FILE)]
set half [expr {round(0.8 * $units)}]
foreach {name layer x y} $sources {
    set net [$block findNet $name]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set under {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set under $box }
        }
    }
    if {$under eq ""} { error "power source $name $layer ($x, $y) lies on no strap of $name" }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
        $port setSigType [$net getSigType]
        $port setIoType INOUT
        $port setSpecial
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {[$under xMin]}] [expr {$y - $half}] [expr {[$under xMax]}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
}

write_db $::env(STAGE_OUTPUT)
