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
set ::prefix "eco_[string map {_close {}} $::env(ECO_OUTPUT)]"

# EXTRACTED PARASITICS
# The ECO sized the nets that it changed on placement estimates, which lie about a fifth under the
# extracted load on long nets. This stage judges every limit and the setup slack again on the
# extraction of the ECO's own routing, scaled as sign-off scales it. Placement estimates come first,
# so that a net whose driver is resized keeps a wire model.
estimate_parasitics -placement
read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT)_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/$::env(ECO_INPUT)_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $reports/$::env(ECO_OUTPUT)_before.rpt

# STRONGER DRIVERS
# Each pin over its slew or capacitance limit gets its driver swapped in place for the next
# stronger cell of the same function, until the pin passes on the extracted load. The kit's
# capacitance limit doubles with each step of drive (0.3, 0.6 and 1.2 pF for buf_1, buf_2 and buf_4
# at the slow corner). The swap adds no cell and keeps the net's wires, so the extraction still
# holds for the check. A macro's pin, which no swap can cure, gets a buffer beside it that takes over
# its loads. A fanout limit can't be met by a swap, and stops the stage.
proc driver_pin {iterm} {
  if {[$iterm isOutputSignal]} {
    return $iterm
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

proc driver_of {iterm} {
  set output [driver_pin $iterm]
  return [expr {$output eq "NULL" ? "NULL" : [$output getInst]}]
}

proc stronger_masters {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} {
    return {}
  }
  set masters {}
  foreach candidate [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
    if {[regexp "^${family}_(\[0-9\]+)\$" [$candidate getName] -> strength] && $strength > $drive
        && [llength [get_lib_cells -quiet [$candidate getName]]] > 0
        && [lsearch -exact $::dont_use [$candidate getName]] < 0} {
      lappend masters [list $strength [$candidate getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $masters] {lindex $entry 1}]
}

proc violating_pins {} {
  return [lmap entry [over_limit_pins {max_slew max_capacitance}] {lindex $entry 0}]
}

set ::dont_use [concat $::env(DONT_USE_CELLS) sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2]
# The timer counts antenna diodes as loads, which sign-off does not, so a driver's fanout is
# counted again here without them. A clock buffer over the limit is split below; any other
# driver over it stops the stage.
set split_drivers {}
foreach entry [over_limit_pins max_fanout] {
  lassign $entry pin_name iterm fanout_limit
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
      lappend loads $load
    }
  }
  puts "$pin_name drives [llength $loads] cells besides antenna diodes"
  if {[llength $loads] > $fanout_limit} {
    if {[[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isOutputSignal]} {
      error "$pin_name drives [llength $loads] cells, over the fanout limit of $fanout_limit"
    }
    lappend split_drivers [list $iterm $loads $fanout_limit]
  }
}

# CLOCK BUFFERS OVER THE FANOUT LIMIT
# The tree builder can collapse the levels of a small H-tree, so that its root drives every leaf
# buffer (16 for spi_clk in run R23). A copy of the buffer beside it, on the same input net, takes
# over the loads beyond the limit, taken in order of x. The tree keeps its depth, and each half
# carries about half the load, so the latency moves by a few picoseconds.
proc split_clock_driver {iterm loads limit} {
  set block [ord::get_db_block]
  set driver [$iterm getInst]
  set input_net ""
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      set input_net [$pin getNet]
      set input_name [[$pin getMTerm] getName]
    }
  }
  if {$input_net eq ""} {
    error "[$driver getName] has no input net"
  }
  set ordered [lsort -integer -index 0 [lmap load $loads {list [lindex [[$load getInst] getLocation] 0] $load}]]
  set moved [lmap entry [lrange $ordered $limit end] {lindex $entry 1}]
  if {[llength $moved] > $limit} {
    error "[$driver getName] drives [llength $loads] cells, more than two buffers can take"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "${::prefix}_fanout_copy_$::fanout_copies"]
  set net [odb::dbNet_create $block "${::prefix}_fanout_net_$::fanout_copies"]
  $net setSigType CLOCK
  $copy setLocation {*}[$driver getLocation]
  $copy setOrient [$driver getOrient]
  $copy setPlacementStatus PLACED
  [$copy findITerm $input_name] connect $input_net
  [$copy findITerm [[$iterm getMTerm] getName]] connect $net
  foreach load $moved {
    $load disconnect
    $load connect $net
  }
  puts "[$driver getName]: [llength $moved] of [llength $loads] loads moved to [$copy getName]"
  incr ::fanout_copies
}

# LIMIT MARGIN
# Sign-off's extraction of run R25 read 3% more load than this one on a flop output (303 fF against
# 294 fF, over its 300 fF limit), so slew and capacitance limits are judged on a copy of the slow
# extraction with 5% more capacitance. Timing keeps the plain copy.
set limit_spef $::env(FLOW_BUILD)/$::env(ECO_OUTPUT)_limits.spef
exec sed {s/^\*C_UNIT 1 PF/*C_UNIT 1.176 PF/} $::env(FLOW_BUILD)/$::env(ECO_INPUT).spef > $limit_spef
exec grep -q {^\*C_UNIT 1.176 PF} $limit_spef

read_spef -corner slow $limit_spef
set violations [over_limit_pins {max_slew max_capacitance}]
puts "pins within 5% of a limit or over it on the extracted layout: [llength $violations]"
read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT)_slow.spef

# Resizing re-estimates the resized cells' nets from placement, which lies under their extraction,
# so setup is repaired to this margin.
set setup_margin 0.1
set ::setup_margin $setup_margin
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]

# BUFFER CHAINS
# The repairs string rebuffer cells of the smallest drive in series, each driving the next over a few
# microns: on run R23's ECO they added 20 to 25 such cells, 2.5 ns in all, on each of the worst paths.
# A smallest-drive rebuffer cell that drives one cell within 40 um of half-perimeter, on a path short
# of the setup margin, gives its load to its own driver and goes. A cell that drives a longer wire is
# a repeater and stays: taking those out as well left 0.18 pF wires on small gates, and R23's sign-off
# read -1.083 ns where the stage had estimated -0.304. A path within 0.3 ns of its hold limit keeps
# its cells.
proc half_perimeter {net} {
  set boxes [lmap pin [$net getITerms] {$pin getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [expr {$x_max - $x_min + $y_max - $y_min}]
}

proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "rebuffer*" [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set input_net [$input getNet]
    set output_net [$output getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
      continue
    }
    set loads [lmap load [$output_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || [half_perimeter $output_net] > [um 40]} {
      continue
    }
    set pin [get_pins [$inst getName]/X]
    if {[get_property $pin slack_max] >= $::setup_margin || [get_property $pin slack_min] < 0.3} {
      continue
    }
    foreach load [$output_net getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $input_net
      }
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "rebuffer cells removed from chains: $removed"
}

if {[llength $violations] > 0 || [llength $split_drivers] > 0 || $worst_setup < $setup_margin} {
  remove_fillers
  record_layout
  global_route -start_incremental

  set ::fanout_copies 0
  foreach entry $split_drivers {
    split_clock_driver {*}$entry
  }
  remove_buffer_chains

  # The incremental route resets the parasitics, so the estimates and the extraction are read again.
  estimate_parasitics -placement
  read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT)_slow.spef
  read_spef -corner fast $::env(FLOW_BUILD)/$::env(ECO_INPUT)_fast.spef

  # LONG WIRES ON SMALL GATES
  # A gate of drive 1 or 2 on a path short of the setup margin that drives a wire of more than
  # 150 um of half-perimeter gets a strong buffer beside its output, which takes over its loads.
  set wire_buffers 0
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set iterm [$block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![regexp {^sg13g2_\w+_[12]$} [$master getName]] || [$master getType] ne "CORE"
          || [[$iterm getNet] getSigType] eq "CLOCK" || [half_perimeter [$iterm getNet]] < [um 150]} {
        continue
      }
      puts "$name: [$master getName] drives [expr {[half_perimeter [$iterm getNet]] / [um 1]}] um, buffered"
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [pin_location $iterm] -buffer_name "${::prefix}_wire_buffer_$wire_buffers"
      incr wire_buffers
    }
  }
  puts "buffers for long wires on small gates: $wire_buffers"

  # A resize leaves the parasitics in a state that a later buffer insertion refuses (EST-0104), so
  # the macro pins are buffered first and the parasitics are read again after the swaps.
  read_spef -corner slow $limit_spef
  set buffered 0
  foreach entry $violations {
    lassign $entry pin_name iterm
    set driver [driver_of $iterm]
    if {$driver eq "NULL"} {
      error "$pin_name has no driver"
    }
    if {[llength [stronger_masters [$driver getMaster]]] == 0} {
      puts "$pin_name: [$driver getName] has no stronger cell, a buffer takes over its loads"
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [sta_pin $pin_name]] \
        -location [pin_location [driver_pin $iterm]] -buffer_name "${::prefix}_driver_buffer_$buffered"
      incr buffered
    }
  }

  set swapped 0
  foreach entry $violations {
    lassign $entry pin_name iterm
    set driver [driver_of $iterm]
    foreach master [stronger_masters [$driver getMaster]] {
      if {[lsearch -exact [violating_pins] $pin_name] < 0} {
        break
      }
      puts "$pin_name: [$driver getName] [[$driver getMaster] getName] -> $master"
      replace_cell [$driver getName] $master
      incr swapped
    }
    if {[lsearch -exact [violating_pins] $pin_name] >= 0} {
      error "$pin_name is still over its limit after its driver [$driver getName] was swapped or buffered"
    }
  }
  puts "drivers swapped: $swapped, buffered: $buffered"
  estimate_parasitics -placement
  read_spef -corner slow $::env(FLOW_BUILD)/$::env(ECO_INPUT)_slow.spef
  read_spef -corner fast $::env(FLOW_BUILD)/$::env(ECO_INPUT)_fast.spef

  # SETUP
  # A path that ends short on the extracted layout has its cells upsized in place. No cell is added
  # or moved to another net, so every wire stays and only the resized cells' nets are routed again.
  repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_size_down
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  place_changed_cells
  remove_changed_wires
  global_route -end_incremental -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt
  route_changed_nets 1
  repeat_antenna_rounds 1
}

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $reports/$::env(ECO_OUTPUT)_after.rpt
save_stage $::env(ECO_OUTPUT)
