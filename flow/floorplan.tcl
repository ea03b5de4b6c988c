# Floorplan of tsf_slice
source flow/read_libraries.tcl
source flow/scan_rules.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design tsf_slice
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set mouth $::env(CHANNEL_MOUTH)

# Cell area with scan flops
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_exempt $inst]} {
        set twin_master [$db findMaster $twin]
        set scan_area [expr {$scan_area + double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu - $area}]
    }
}

# Outline
foreach library [$db getLibs] {
    set found [$library findSite CoreSite]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core is sized from the first synthesis of the release, 65% utilization at an aspect of 1.6
# (52% up to release 1.2), and kept at that size, so that small changes of the netlist leave the outline.
set rows [expr {int(round($::env(CORE_HEIGHT) / $row_height))}]
set sites [expr {int(round($::env(CORE_WIDTH) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_right [expr {$core_right + $margin_x}]
set die_top [expr {$core_top + $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Macro rows
proc macro {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\/ /} [$inst getName]]
        if {[[$inst getMaster] isBlock] && ($name eq $prefix || [string match $prefix/* $name])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros under $prefix"
    }
    return [lindex $found 0]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc on_site {x} {
    upvar site_width site_width core_left core_left
    expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}
}

lassign [size_of [macro u_buffer_y1]] buffer_width buffer_height
set row_x $core_left
set channels {}
foreach plane {1 2 3} {
    place_at [macro u_buffer_y$plane] $row_x [expr {$core_top - $buffer_height}] R0
    place_at [macro u_buffer_x$plane] $row_x $core_bottom MX
    set row_x [expr {$row_x + $buffer_width}]
    if {$plane < 3} {
        lappend channels $row_x
        set row_x [on_site [expr {$row_x + $channel}]]
    }
}

set band_bottom [expr {$core_bottom + $buffer_height}]
set band_top [expr {$core_top - $buffer_height}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# Output buffers back to back at the east end of the band
lassign [size_of [macro u_output/u_ram_high]] output_width output_height
set output_x [expr {$core_right - $output_width}]
place_at [macro u_output/u_ram_high] $output_x [expr {$band_middle + $halo}] MX
place_at [macro u_output/u_ram_low] $output_x [expr {$band_middle - $halo - $output_height}] R0

# Keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Channels stay free for buffers and routes, so the placer is kept out of them and their mouths.
foreach left $channels {
    set right [on_site [expr {$left + $channel}]]
    create_blockage -soft -region [list $left [expr {$band_top - $mouth}] $right $core_top]
    create_blockage -soft -region [list $left $core_bottom $right [expr {$band_bottom + $mouth}]]
}

# Pins
# Every signal pin goes where the pin plan has it (scripts/plan_pins.py, from release 1.2's order on
# each edge); the supply pins come with the grid.
set footprint [open $::env(PIN_PLAN)]
set pin ""
set placed 0
while {[gets $footprint line] >= 0} {
    if {[regexp {^PIN (\S+)$} $line -> pin]} {
        set layer ""
    } elseif {[regexp {^USE (POWER|GROUND) ;$} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
        set pin ""
    }
}
close $footprint
set ports [llength [get_ports -filter "direction != inout" *]]
if {$placed != $ports} {
    error "the footprint places $placed pins, the design has $ports signal ports"
}

# Figures
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "scan_growth_um2 %.1f" $scan_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um %.2f x %.2f" $die_right $die_top]
puts $report [format "utilization_with_scan %.4f" [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
