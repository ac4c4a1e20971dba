# Worst setup and hold path through each net that revision B added, at one corner, on the
# parasitics that signoff extracted from revision B's layout.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set libraries $::env(ADDITIONAL_SLOW_LIBS)
  set extraction slow_1p08V_125C
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set libraries $::env(ADDITIONAL_FAST_LIBS)
  set extraction fast_1p32V_m40C
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(REVB_FLOW)/7_final.odb

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(REVB_SIGNOFF)/parasitics/$extraction.spef

# PATHS THROUGH THE NEW NETS
set report [open $::env(REVB_FLOW)/reports/paths_$::env(MODE)_$corner.rpt w]
puts $report [format "%-26s %10s %10s  %s" net setup_ns hold_ns "worst setup path (start -> end)"]
set missing 0
foreach net [get_nets eco_*] {
  set name [get_full_name $net]
  set setup [find_timing_paths -through $net -path_delay max]
  set hold [find_timing_paths -through $net -path_delay min]
  if {![llength $setup] || ![llength $hold]} {
    puts $report "$name: no timed path"
    incr missing
    continue
  }
  set setup_path [lindex $setup 0]
  set hold_path [lindex $hold 0]
  set start [get_full_name [get_property $setup_path startpoint]]
  set end [get_full_name [get_property $setup_path endpoint]]
  puts $report [format "%-26s %10.3f %10.3f  %s -> %s" $name [get_property $setup_path slack] \
    [get_property $hold_path slack] $start $end]
}
close $report
if {$missing} {
  puts "ERROR $missing new nets without a timed path"
  exit 1
}
