# Picture of the metal-only ECO: the whole block with the ECO's nets and cells marked over the cells, the
# other wires left out, and a close view of the area that its cells and new nets span. Marking needs the
# GUI, so this runs with -gui on an offscreen display and ends with exit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
source $::env(PICTURE_MARKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $eco_cells {
    select -type Inst -name $name -highlight 0
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
foreach name $eco_nets {
    select -type Net -name $name -highlight 1
    if {![string match eco_* $name]} {
        continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}}

set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {double($value) / $dbu} }]
save_image -width 600 -area $area {*}$options $::env(PICTURE_ZOOM)
set die [$block getDieArea]
save_image -width 1000 -area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }] {*}$options $::env(PICTURE_PNG)
exit
