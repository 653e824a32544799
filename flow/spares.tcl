# Spare cell groups for a later change in metal alone
#
# Sourced after the first global placement, so that the places near the AHB slave, the register
# block and its used register come from where the placer put them. Groups stand on a grid of
# SPARE_PITCH over the middle band and the spine, at twice the density within SPARE_DENSE_REACH of
# the AHB slave and the register block, with more near used until SPARE_USED_FLOPS clk flops lie
# within SPARE_USED_REACH of it, less 5 um for the legalizer's moves. Logic inputs are tied to the group's tie cells and outputs left
# open; logic and tie cells are dont_touch. The flops stay free for the clock tree, take the
# clock port's net, scan_en and a tie-low D, and the stitch that follows puts them on the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(SPARE_PITCH)
set dense_reach $::env(SPARE_DENSE_REACH)
set used_reach $::env(SPARE_USED_REACH)
set used_flops $::env(SPARE_USED_FLOPS)
set site_width 0.054
set row_height 0.27

proc um {value} { return [expr {double($value) / $::dbu}] }

# band and spine from the SRAM places
set west_right 0.0
set east_left [um [$die xMax]]
set south_top 0.0
set north_bottom [um [$die yMax]]
set middle [expr {[um [$die yMax]] / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == 0} {
        set west_right [expr {max($west_right, [um [$box xMax]])}]
    } else {
        set east_left [expr {min($east_left, [um [$box xMin]])}]
    }
    if {[um [$box yMax]] < $middle} {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
}
set halo $::env(MACRO_HALO)
set spine_left [expr {$west_right + $halo}]
set spine_right [expr {$east_left - $halo}]
set band_bottom [expr {$south_top + $halo}]
set band_top [expr {$north_bottom - $halo}]

# centres of gravity of placed cells
proc centre {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        lassign [$inst getLocation] ix iy
        set x [expr {$x + [um $ix]}]
        set y [expr {$y + [um $iy]}]
        incr count
    }
    if {$count == 0} { error "spares: no placed cell matches $pattern" }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set ahb [centre {^u_control\.u_ahb\.}]
set csr [centre {^u_control\.u_csr\.}]
set used [centre {^u_control\.u_csr\.used\\\[}]
puts [format "spares: AHB slave at (%.1f, %.1f), register block at (%.1f, %.1f), used at (%.1f, %.1f)" \
          {*}$ahb {*}$csr {*}$used]

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# points of a span, centred, a pitch apart
proc spread {low high step} {
    set count [expr {max(1, int(floor(($high - $low) / $step)))}]
    set first [expr {$low + ($high - $low - ($count - 1) * $step) / 2.0}]
    set points {}
    for {set i 0} {$i < $count} {incr i} { lappend points [expr {$first + $i * $step}] }
    return $points
}

# grid over the spine and the band
set points {}
set spine_columns [spread $spine_left $spine_right $pitch]
foreach y [spread 0.0 [um [$die yMax]] $pitch] {
    if {$y > $band_bottom && $y < $band_top} continue
    foreach x $spine_columns { lappend points [list $x $y] }
}
set band_rows [spread $band_bottom $band_top $pitch]
foreach y $band_rows {
    foreach x [spread 0.0 [um [$die xMax]] $pitch] { lappend points [list $x $y] }
}

# twice the density near the AHB slave and the register block: a point half a pitch above each
set dense {}
foreach point $points {
    lassign $point x y
    set extra [list $x [expr {$y + $pitch / 2.0}]]
    if {[lindex $extra 1] > [um [$die yMax]] - $pitch / 4.0} continue
    if {min([distance $extra $ahb], [distance $extra $csr]) <= $dense_reach} { lappend dense $extra }
}
set points [concat $points $dense]

# clk flops near used: two a group, counted with a margin for legalization
proc flops_near {points reach} {
    set count 0
    foreach point $points {
        if {[distance $point $::used] <= $reach} { incr count 2 }
    }
    return $count
}
set near_reach [expr {$used_reach - 5.0}]
set ring 0
while {[flops_near $points $near_reach] < $used_flops} {
    set angle [expr {$ring * 2.39996}]
    set radius [expr {6.0 + 2.0 * $ring}]
    lappend points [list [expr {[lindex $used 0] + $radius * cos($angle)}] [expr {[lindex $used 1] + $radius * sin($angle)}]]
    incr ring
    if {$ring > 20} { error "spares: no room for $used_flops clk flops near used" }
}

# the groups nearest the AHB slave also get hclk flops
set by_ahb [lsort -real -index 1 [lmap point $points { list $point [distance $point $ahb] }]]
set fabric_groups [lrange [lmap item $by_ahb { lindex $item 0 }] 0 [expr {$::env(SPARE_HCLK_GROUPS) - 1}]]

# one group: kind, master, count
set group_cells {
    flop SDFHx1_ASAP7_75t_R 2
    nand NAND2x1_ASAP7_75t_R 3
    nor NOR2x1_ASAP7_75t_R 3
    aoi AOI22x1_ASAP7_75t_R 2
    oai OAI21x1_ASAP7_75t_R 2
    xor XOR2x1_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 3
    buf BUFx4_ASAP7_75t_R 2
    delay HB1xp67_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
set tied_high {nand aoi oai}
set clk_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_width [expr {round($::env(SPARE_GROUP_WIDTH) / $site_width) * $site_width}]

# cells of a group in rows from its corner, on the site grid
proc place_cell {inst} {
    set width [um [[$inst getMaster] getWidth]]
    if {$::cursor_x + $width > $::row_width + 1e-6} {
        set ::cursor_x 0.0
        set ::cursor_y [expr {$::cursor_y + $::row_height}]
    }
    set x [expr {round(($::corner_x + $::cursor_x) * $::dbu)}]
    set y [expr {round(($::corner_y + $::cursor_y) * $::dbu)}]
    $inst setLocation $x $y
    $inst setOrient [expr {round($::corner_y / $::row_height + $::cursor_y / $::row_height) % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus FIRM
    set ::cursor_x [expr {$::cursor_x + $width}]
}

set ::spare_insts {}
set report [open $::env(RESULTS_DIR)/spares.rpt w]
puts $report "# group x_um y_um cells clk_flops hclk_flops"
set index 0
foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
    set group [format spare_g%02d $index]
    set corner_x [expr {$site_width * round(([lindex $point 0] - $row_width / 2) / $site_width)}]
    set corner_y [expr {$row_height * round(([lindex $point 1] - 2 * $row_height) / $row_height)}]
    set cursor_x 0.0
    set cursor_y 0.0
    set high [odb::dbNet_create $block ${group}_high]
    set low [odb::dbNet_create $block ${group}_low]
    set cells $group_cells
    set hclk_flops 0
    if {[lsearch -exact $fabric_groups $point] >= 0} {
        lappend cells hflop SDFHx1_ASAP7_75t_R 2
        set hclk_flops 2
    }
    set count 0
    foreach {kind master_name number} $cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block $master ${group}_$kind$i]
            place_cell $inst
            lappend ::spare_insts $inst
            incr count
            switch $kind {
                tiehi { [$inst findITerm H] connect $high }
                tielo { [$inst findITerm L] connect $low }
                flop - hflop {
                    [$inst findITerm CLK] connect [expr {$kind eq "flop" ? $clk_net : $hclk_net}]
                    [$inst findITerm D] connect $low
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm QN] connect [odb::dbNet_create $block ${group}_$kind${i}_qn]
                }
                default {
                    set tie [expr {[lsearch -exact $tied_high $kind] >= 0 ? $high : $low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie }
                    }
                }
            }
            if {$kind ni {flop hflop}} { $inst setDoNotTouch 1 }
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    puts $report [format "%s %.2f %.2f %d 2 %d" $group [lindex $point 0] [lindex $point 1] $count $hclk_flops]
    incr index
}
close $report
global_connect
puts [format "spares: %d groups, %d cells, %d dense, %d near used, hclk flops in %d groups" \
          $index [llength $::spare_insts] [llength $dense] $ring [llength $fabric_groups]]

# legalized with the design: the placer works round them, the legalizer may move them
proc release_spares {} {
    foreach inst $::spare_insts { $inst setPlacementStatus PLACED }
}
