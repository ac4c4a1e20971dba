# Worst setup and hold path through each net that revision B added or changed, at one corner, on
# the parasitics that signoff extracted from revision B's layout.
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

# PATHS THROUGH THE CHANGED NETS
set changed [open $::env(REVB_FLOW)/changed_nets.tsv]
gets $changed
set nets {}
while {[gets $changed line] >= 0} {
  set name [lindex [split $line "\t"] 0]
  if {![string match spare_*_low $name]} {
    lappend nets [get_nets [string map {\\ {}} $name]]
  }
}
close $changed

set report_file $::env(REVB_FLOW)/reports/paths_$::env(MODE)_$corner.rpt
set report [open $report_file w]
puts $report "Worst setup (max) and hold (min) path through each changed net, mode $::env(MODE), corner $corner"
close $report
foreach net $nets {
  set report [open $report_file a]
  puts $report "\nnet [get_full_name $net]"
  close $report
  report_checks -through $net -path_delay max -format summary -digits 3 >> $report_file
  report_checks -through $net -path_delay min -format summary -digits 3 >> $report_file
}
