source flow/load.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_verilog $::env(NETLIST)
link_design dobby_txd
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Flops are counted at the size of the scan twins that replace them before
# placement, a quarter larger.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is the outline of the sign-off limits, a 3:2 rectangle sized at RTL
# freeze for 52% utilization of the frozen design's cells and macros. The core
# is inset by the margin on every side.
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

# Rows are 0.27 um and sites 0.054 um, so the core must hold a whole number
# of both.
set row_height 0.27
set site_width 0.054
foreach {size step} [list $core_height $row_height $core_width $site_width] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "core size $size um is not a multiple of $step um"
    }
}

# The bank row spans the core: eight banks and four channels of at least the
# width that still takes a tap cell in every row.
set bank_width 16.72
set bank_height 42.0
set channel_minimum $::env(CHANNEL_MIN_WIDTH)
set halo $::env(MACRO_HALO)
set row_minimum [expr {8 * $bank_width + 4 * ($channel_minimum + 2 * $halo)}]
if {$core_width < $row_minimum} {
    error "core width $core_width um is below the bank row's $row_minimum um"
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height $utilization]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Signals stay on M1 to M7. M8 and M9 carry only the supply.
$block setMinRoutingLayer [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer $::env(TOP_SIGNAL_LAYER)] getRoutingLevel]

# pins
# The south edge carries every data interface in the neighbours' order. clk
# and rst_n sit in the middle of the north edge, where there is room and the
# clock trunk reaches both bands over the bank row in the same distance;
# reg_clk and reg_rst_n lead the register port, whose logic is all in their
# domain, and tck and trst_n lead the TAP.
proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [[ord::get_db_block] getBTerms] {
            set name [$port getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $matched]} { error "no port matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

# Pins are drawn straight into the database, since place_pin takes a
# noticeable time for each of the 673 pins. Each is 0.384 um of M5 on a track.
proc place_row {names left right y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
    set length [expr {round(0.384 * $units)}]
    set half [expr {round(0.012 * $units)}]
    set low [expr {$y > 0 ? round($y * $units) - $length : 0}]
    set pitch [expr {($right - $left) / max(1, [llength $names] - 1)}]
    set x $left
    foreach name $names {
        if {$name ne "-"} {
            set track [expr {round((0.012 + round(($x - 0.012) / 0.048) * 0.048) * $units)}]
            set pin [odb::dbBPin_create [$block findBTerm $name]]
            odb::dbBox_create $pin $layer [expr {$track - $half}] $low [expr {$track + $half}] [expr {$low + $length}]
            $pin setPlacementStatus PLACED
        }
        set x [expr {$x + $pitch}]
    }
}

set south [concat \
    [ports {l1_req_valid l1_req_ready l1_req_id* l1_req_level* l1_req_bx* l1_req_by*}] - \
    [ports {l1_rsp_valid l1_rsp_ready l1_rsp_id* l1_rsp_data*}] - \
    [ports {req_quad_en?0? req_q0_level* req_q0_x0* req_q0_x1* req_q0_y0* req_q0_y1*}] - \
    [ports {req_quad_en?1? req_q1_level* req_q1_x0* req_q1_x1* req_q1_y0* req_q1_y1*}] - \
    [ports {req_valid req_ready}] - \
    [ports {tex_valid tex_ready tex_quad_en*}] - \
    [ports {tex_data*}]]
place_row $south [expr {$margin + 1}] [expr {$die_width - $margin - 1}] 0

set register [concat [ports {reg_clk reg_rst_n}] [ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]]
set test [concat [ports {tck trst_n tms tdi tdo}] - [ports {scan_en scan_in* scan_out*}]]
set north_pitch 0.96
set centre [expr {$die_width / 2}]
place_row [ports {clk rst_n}] [expr {$centre - $north_pitch}] [expr {$centre + $north_pitch}] $die_height
place_row $register [expr {$centre - 4 * $north_pitch - [llength $register] * $north_pitch}] \
    [expr {$centre - 4 * $north_pitch}] $die_height
place_row $test [expr {$centre + 4 * $north_pitch}] \
    [expr {$centre + 4 * $north_pitch + [llength $test] * $north_pitch}] $die_height

# bank row
# Pair p holds row p of every block, half 0 on the left and half 1 on the
# right, facing the channel where the row's write registers and both banks'
# wrappers sit. Backs of neighbouring pairs abut and the outer banks are flush
# with the core, so no row beside a bank is narrower than a channel. Macros
# stand on a 2.16 um grid from the core's corner, eight rows and 45 M4
# tracks, so that every M4 pin is on a track, and the pin edge of each bank
# is centred on an M5 track; the snapping costs the channels 0.1 um.
proc on_track {x offset} {
    return [expr {$offset + ceil(($x - $offset) / 0.048 - 1e-6) * 0.048}]
}

set channel_width [expr {($core_width - 8 * $bank_width) / 4 - 0.1}]
set bank_y [expr {$margin + round(($core_height - $bank_height) / 2 / 2.16) * 2.16}]
set banks [lsort -dictionary [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
set x $margin
foreach name $banks {
    regexp {gen_bank\\?\[(\d+)} $name -> bank
    set half [expr {$bank % 2}]
    if {$half} {
        set x [on_track [expr {$x + $channel_width}] 0.0]
    } else {
        set x [on_track $x 0.008]
    }
    place_macro -macro_name $name -location [list $x $bank_y] \
        -orientation [lindex $::env(BANK_ORIENTATION) $half] -exact
    set x [expr {$x + $bank_width}]
}

# tag arrays
# The four arrays sit in the south band under the address unit's pins, each
# with its pins facing its own channel of full rows.
set tags [lsort -dictionary [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    $inst getName
}]]
set tag_width 6.08
set tag_height 16.8
set tag_pitch [expr {$tag_width + $channel_minimum + 2 * $halo + 2}]
set address_left [[lindex [[$block findBTerm req_quad_en\[0\]] getBPins] 0] getBBox]
set address_right [[lindex [[$block findBTerm req_ready] getBPins] 0] getBBox]
set address_centre [expr {([$address_left xMin] + [$address_right xMax]) / 2.0 / $units}]
set tag_x [expr {$address_centre - $tag_pitch - $tag_width}]
set tag_y [expr {$margin + round(($bank_y - $margin - $tag_height) / 2 / 2.16) * 2.16}]
foreach name $tags {
    regexp {gen_array\\?\[(\d+)} $name -> class
    place_macro -macro_name $name -location [list [on_track [expr {$tag_x + $class * $tag_pitch}] 0.0] $tag_y] \
        -orientation $::env(TAG_ORIENTATION) -exact
}

# rows and tap cells
# Rows are cut back by the halo around every macro, which is its placement keep-out.
tapcell -distance 25 \
    -tap_prefix TAP_ \
    -endcap_prefix PHY_EDGE_ \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

write_db $flow_dir/2_floorplan.odb
