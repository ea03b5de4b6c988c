# Scan flops in place of plain ones; chains are stitched after global placement
source flow/read_libraries.tcl
source flow/scan_rules.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Until the chains are stitched, each scan input takes the register's own output, so shift
# holds the state and the scan enable already reaches every register.
set swapped 0
set exempt {}
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    if {[scan_exempt $inst]} {
        lappend exempt [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    incr swapped
}

set report [open $::env(REPORTS_DIR)/scan_replace.rpt w]
puts $report "swapped $swapped"
puts $report "plain [llength $exempt]"
foreach name [lsort $exempt] {
    puts $report "  [string map {\\/ /} $name]"
}
close $report

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
