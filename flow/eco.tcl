source flow/load.tcl
source flow/tree.tcl
source flow/names.tcl
source flow/eco_procs.tcl
load_stage $::env(ECO_INPUT)
rename_clashing_instances
read_tree_constraints

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

set_thread_count $::env(FLOW_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::diodes 0

# New cells are named after the pass, so that a second pass adds no name that the first one took.
set ::prefix "eco_[string map {_eco {}} $::env(ECO_OUTPUT)]"

# FIRST ROUND
remove_fillers
record_layout
check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antenna_0.rpt
global_route -start_incremental
add_antenna_diodes $reports/$::env(ECO_OUTPUT)_antenna_0.rpt

# EXTRACTED PARASITICS
# Global-route estimates missed long detours by up to 100 fF, which left slew and setup misses that
# only the extracted wires show. The repair below works on the extracted layout, with capacitance
# 12% up at the slow corner and 12% down at the fast one, as sign-off scales it. Placement
# estimates are made first, so that the nets which repair adds or changes get a wire model; without
# one, a fanout buffer was sized for no wire and slewed 2.2 ns once routed.
estimate_parasitics -placement
read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/$::env(ECO_INPUT)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/$::env(ECO_OUTPUT)_before.rpt

# REPAIR
# The test-mode input is held by case analysis in every constraint set, and repair skips a held
# net, so its slew is repaired with the hold lifted.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports test_mode]

# LEFTOVER SLEW AND CAPACITANCE
# repair_design finds its violations on the extracted wires but sizes the cure on estimated ones,
# which left an SRAM output over its 64 fF, SRAM inputs over their 0.6 ns of slew, and long nets
# from small drivers over the limits. Each pin still over gets a buffer beside it: a load pin
# its own buffer, and a driver a strong one that takes over all its loads.
set drivers [dict create]
set loads [dict create]
foreach entry [over_limit_pins {max_slew max_capacitance}] {
  lassign $entry pin_name iterm
  set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$iterm isInputSignal]} {
    dict set loads $key [list $pin_name $iterm]
  } else {
    dict set drivers $key [list $pin_name $iterm]
  }
}

set leftover_buffers 0
dict for {key entry} $drivers {
  lassign $entry pin_name iterm
  foreach load [[$iterm getNet] getITerms] {
    dict unset loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [sta_pin $pin_name]] \
    -location [pin_location $iterm] -buffer_name "${::prefix}_driver_buffer_$leftover_buffers"
  incr leftover_buffers
}
dict for {key entry} $loads {
  lassign $entry pin_name iterm
  set pin [sta_pin $pin_name]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [pin_location $iterm] -buffer_name "${::prefix}_load_buffer_$leftover_buffers"
  incr leftover_buffers
}
puts "buffers for leftover slew and capacitance: $leftover_buffers"
# Removing a buffer merges two routed nets, and on run R23's routing the incremental global route
# then stopped at the first such merge (GRT-0703, a pin with no segment of the merged route), so
# the repair keeps every existing buffer and only resizes, swaps pins and adds buffers.
repair_timing -setup -setup_margin 0.1 -max_buffer_percent 2 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
place_changed_cells
remove_changed_wires
global_route -end_incremental -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt
route_changed_nets 1

repeat_antenna_rounds 1

save_stage $::env(ECO_OUTPUT)
