source flow/setup.tcl
set results $::env(RESULTS_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef

read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $::env(SRAM_MACRO)} {
        regexp {(\d+)} [$inst getName] -> index
        dict set banks $index $inst
    }
}
if {[dict size $banks] != 8} {
    error "expected 8 SRAM banks, found [dict size $banks]"
}

set site_width 0.054
set row_height 0.27
if {[info exists ::env(SLOT_DEF)]} {
    # A grade of the released design keeps its slot in the port lane, so the outline is the released
    # one and the starting utilization follows from it.
    set slot [open $::env(SLOT_DEF)]
    set slot_lines [split [read $slot] \n]
    close $slot
    set slot_units [lindex [lsearch -inline -regexp $slot_lines {^UNITS DISTANCE MICRONS}] 3]
    regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} [lsearch -inline -regexp $slot_lines {^DIEAREA}] -> width height
    set width [expr {double($width) / $slot_units}]
    set height [expr {double($height) / $slot_units}]
} else {
    set start_area $cell_area
    if {[info exists ::env(SPARE_AREA)]} {
        set start_area [expr {$start_area + $::env(SPARE_AREA)}]
    }
    set core_area [expr {$start_area * 100.0 / $::env(CORE_UTILIZATION)}]
    set width [expr {$site_width * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_width)}]
    set height [expr {$row_height * round($width * $::env(CORE_ASPECT_RATIO) / $row_height)}]

    # an outline held since the RTL freeze replaces the derived one
    if {[info exists ::env(CORE_OUTLINE)]} {
        puts [format "derived core %.3f x %.3f um, held %s um" $width $height $::env(CORE_OUTLINE)]
        lassign $::env(CORE_OUTLINE) width height
    }
}
puts [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area $width $height \
          [expr {100.0 * $cell_area / ($width * $height)}]]

initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# Macro corners go on a 2.16 um grid in y and 0.432 um in x, the common multiples of the row height,
# the site and the M3 to M5 track pitches, so that every SRAM pin lies on a routing track.
set ram_master [[lindex [dict values $banks] 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set grid_x 0.432
set grid_y 2.16
set gap $::env(MACRO_GAP)
set north_outer [expr {$grid_y * floor(($height - $ram_height) / $grid_y)}]
set north_inner [expr {$grid_y * floor(($north_outer - $gap - $ram_height) / $grid_y)}]
set south_outer 0.0
set south_inner [expr {$grid_y * ceil(($ram_height + $gap) / $grid_y)}]
set rows_y [list $north_outer $north_inner $south_inner $south_outer]
set east_x [expr {$grid_x * floor(($width - $ram_width) / $grid_x)}]

dict for {index inst} $banks {
    set y [lindex $rows_y [expr {$index % 4}]]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location "0 $y" -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location "$east_x $y" -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

set band_bottom [expr {$south_inner + $ram_height + $::env(MACRO_HALO)}]
set band_top [expr {$north_inner - $::env(MACRO_HALO)}]
set spine_left [expr {$ram_width + $::env(MACRO_HALO)}]
set spine_right [expr {$east_x - $::env(MACRO_HALO)}]
puts [format "middle band %.2f to %.2f um (%.2f um high), spine %.2f to %.2f um" \
          $band_bottom $band_top [expr {$band_top - $band_bottom}] $spine_left $spine_right]

# taps, with rows kept clear of the SRAM edges
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# The SRAM inputs need about 50 ps of hold at every corner, so global placement leaves a strip along
# each pin edge free for the hold buffers that come after the clock tree. The blockage is soft,
# so the later legalizations can put those buffers there.
set end_cap [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
set near [expr {round($::env(MACRO_HALO) * $dbu) + 2 * $end_cap}]
set far [expr {$near + round($::env(SRAM_STRIP) * $dbu)}]
dict for {index inst} $banks {
    set box [$inst getBBox]
    if {$index < 4} {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMax] + $near}] [$box yMin] [expr {[$box xMax] + $far}] [$box yMax]]
    } else {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $far}] [$box yMin] [expr {[$box xMin] - $near}] [$box yMax]]
    }
    $blockage setSoft
}

# pins by edge
set band "[format %.2f $band_bottom]-[format %.2f $band_top]"
set spine "[format %.2f $spine_left]-[format %.2f $spine_right]"
set_io_pin_constraint -region left:$band -pin_names [get_ports {clk rst_n hdr_*}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {res_*}]
set spine_inner "[format %.2f [expr {$spine_left + $::env(PIN_MACRO_CLEARANCE)}]]-[format %.2f [expr {$spine_right - $::env(PIN_MACRO_CLEARANCE)}]]"
set_io_pin_constraint -region top:$spine_inner -pin_names [get_ports {lrn_* lrsp_*}]
set_io_pin_constraint -region bottom:$spine_inner -pin_names [get_ports {ahb_* hclk hresetn scan_*}]

# The grid's M5 straps run to the north and south edges, so the M5 pin slots on and beside them are closed.
set strap_pair [expr {2 * $::env(GRID_M5_WIDTH) + $::env(GRID_M5_SPACING)}]
set closed {}
for {set x $::env(GRID_M5_OFFSET)} {$x < $width} {set x [expr {$x + $::env(GRID_M5_PITCH)}]} {
    set stretch [format "%.3f-%.3f" [expr {$x - $::env(PIN_STRAP_CLEARANCE)}] [expr {$x + $strap_pair + $::env(PIN_STRAP_CLEARANCE)}]]
    lappend closed -exclude top:$stretch -exclude bottom:$stretch
}
if {[info exists ::env(SLOT_DEF)]} {
    # every pin's shape, layer and place as in the released slot
    set tech [ord::get_db_tech]
    set copied 0
    set first [lsearch -regexp $slot_lines {^PINS }]
    foreach line [lrange $slot_lines $first end] {
        if {[regexp {^\s*- (\S+) \+ NET } $line -> pin_name]} {
            set bterm [$block findBTerm $pin_name]
            if {$bterm eq "NULL"} { error "pin $pin_name of the slot is not a port of the design" }
        } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
            set shape [list $layer $x0 $y0 $x1 $y1]
        } elseif {[regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
            lassign $shape layer x0 y0 x1 y1
            set bpin [odb::dbBPin_create $bterm]
            set scale [expr {double($dbu) / $slot_units}]
            odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
                [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
            $bpin setPlacementStatus PLACED
            incr copied
        } elseif {[regexp {^END PINS} $line]} {
            break
        }
    }
    set ports [llength [$block getBTerms]]
    if {$copied != $ports} { error "$copied pins copied from the slot for $ports ports" }
    puts "$copied pins copied from $::env(SLOT_DEF)"
} else {
    place_pins -hor_layers M4 -ver_layers M5 {*}$closed
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
