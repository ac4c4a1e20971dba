# Times a stage's database in the functional mode with one corner loaded, as sign-off does. Two
# corners in one session mix the forwarded clock's latencies, so the flow's own figures for the DAC
# bus and for hold are taken from here.
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner $::env(CORNER)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {$corner eq "slow"} {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set libraries $::env(ADDITIONAL_SLOW_LIBS)
} else {
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  set libraries $::env(ADDITIONAL_FAST_LIBS)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# The extraction scaled for the corner, as sign-off scales it, comes before the plain one.
if {[file exists $::env(FLOW_BUILD)/${stage}_$::env(CORNER).spef]} {
  read_spef $::env(FLOW_BUILD)/${stage}_$::env(CORNER).spef
} elseif {[file exists $::env(FLOW_BUILD)/$stage.spef]} {
  read_spef $::env(FLOW_BUILD)/$stage.spef
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set summary [open $reports/${stage}_$corner.rpt w]
proc line {text} {
  puts $text
  puts $::summary $text
}

# SLACK
line "stage $stage, corner $corner, functional mode"
line [format "%-22s %8.3f ns" "worst setup" [expr {[sta::worst_slack_cmd max] * 1e9}]]
line [format "%-22s %8.3f ns" "worst hold" [expr {[sta::worst_slack_cmd min] * 1e9}]]
line [format "%-22s %8.3f ns" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]

proc group_slack {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no path for $name"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  line [format "%-22s %8.3f ns" $name $slack]
}
group_slack "DAC bus" [all_registers] [get_ports dac_data*]
group_slack "ADC bus" [get_ports adc_data*] [all_registers]
group_slack "SPI in" [get_ports {spi_mosi spi_csn}] [all_registers]
group_slack "SPI out" [all_registers] [get_ports spi_miso]
group_slack "phase loop" [get_cells u_core.u_phase.phase1*] [get_cells u_core.u_phase.phase1*]
foreach table {hop log0 log1 shape sine0 sine1} {
  group_slack "$table read" [get_cells u_core.u_sram_$table.u_macro] [all_registers]
  group_slack "$table address" [all_registers] [get_cells u_core.u_sram_$table.u_macro]
}

# DAC PORT REGISTERS
# Their clock arrivals against the mean, as sign-off judges port registers.
source /opt/signoff/sdc.tcl
set latencies [dict get [::clock_arrival::latencies] clk]
set block [ord::get_db_block]
set arrivals {}
foreach pad [$block getInsts] {
  if {[string match pad_dac_data_* [$pad getName]]} {
    set register [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
    set pin [sta::find_pin "[$register getName]/CLK"]
    lappend arrivals [lindex [dict values [dict get $latencies $pin]] 0]
  }
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
line [format "%-22s %8.3f ns, %d registers within %.3f ns of it" "DAC register mean" [expr {$mean * 1e9}] \
  [llength $arrivals] [expr {$spread * 1e9}]]
close $summary

report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/${stage}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stage}_${corner}_hold.rpt
