set out $::env(POWER_WINDOW_DIR)
file mkdir $out

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# ACTIVITY
# Sign-off's own activity is Tcl that fills ::so::activity and applies it to
# every pin. A window of our own comes as one density and duty per net, which
# every pin of the net takes.
proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

if {[info exists ::env(POWER_ACTIVITY)]} {
  namespace eval ::so {}
  source $::env(POWER_ACTIVITY)
} else {
  set source [open $::env(POWER_NET_ACTIVITY)]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line \t] net density duty
    set net_activity($net) [list $density $duty]
  }
  close $source
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      set net [plain [$pin net]]
      if {[info exists net_activity($net)]} {
        sta::set_power_pin_activity $pin {*}$net_activity($net)
      }
    }
  }
  foreach port [get_ports *] {
    set name [plain $port]
    if {[get_property $port direction] eq "input" && [info exists net_activity($name)]} {
      sta::set_power_input_port_activity $port {*}$net_activity($name)
    }
  }
}

proc pin_port {pin} {
  lindex [split [get_full_name $pin] /] end
}

proc instance_total {inst} {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  expr {[lindex $power 0] + [lindex $power 1] + [lindex $power 2]}
}

# Origin of every pin activity that the power uses, so that an unread window shows.
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
dict for {origin count} $origins {
  puts "ORIGIN $origin $count"
}

# REGISTERS
# The clock pin of a flop is CLK and of a latch its gate.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain $inst] $inst
}
set clock_pins {CLK GATE GATE_N}

# POWER OF EVERY LEAF INSTANCE
set table [open $out/instances.tsv w]
puts $table [join {instance master area_um2 register internal_w switching_w leakage_w total_w q_density q_duty} \t]
set total 0.0
set instances [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  dict set instances $name $inst
  set master [get_property $inst ref_name]
  set area 0.0
  if {[$inst liberty_cell] ne "NULL"} {
    set area [get_property [$inst liberty_cell] area]
  }
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set sum [expr {[lindex $power 0] + [lindex $power 1] + [lindex $power 2]}]
  set total [expr {$total + $sum}]
  set density ""
  set duty ""
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[pin_port $pin] in {Q GCLK}} {
      lassign [get_property $pin activity] density duty
    }
  }
  puts $table [join [list $name $master [format %.4f $area] [dict exists $registers $name] {*}[lrange $power 0 2] $sum $density $duty] \t]
}
close $table
puts "TOTAL_W $total"

# DOWNSIZING
# Each listed instance takes the smallest drive of its function, the power is
# summed again, and the masters are put back. Pin activities are kept across
# replace_cell, and the wires keep their parasitics. A dont_touch instance
# (the spares) keeps its master, since the database refuses the change.
proc downsized_power {resize column} {
  set changed {}
  set kept 0
  set source [open $resize]
  gets $source header
  set index [lsearch [split $header \t] $column]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields $index] ne "1"} continue
    if {![dict exists $::instances [lindex $fields 0]]} {
      error "resize list names [lindex $fields 0], which is not in the layout"
    }
    set inst [dict get $::instances [lindex $fields 0]]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      incr kept
      continue
    }
    lappend changed $inst [get_property $inst ref_name]
    replace_cell $inst [lindex $fields 3]
  }
  close $source
  set total 0.0
  foreach inst [sta::network_leaf_instances] {
    set total [expr {$total + [instance_total $inst]}]
  }
  foreach {inst master} $changed {
    replace_cell $inst $master
  }
  list [expr {[llength $changed] / 2}] $total $kept
}

if {[info exists ::env(POWER_RESIZE)]} {
  foreach column {upsized every} {
    lassign [downsized_power $::env(POWER_RESIZE) $column] count power kept
    puts "DOWNSIZED $column $count $power $kept"
  }
}

# CLOCK PINS OF THE REGISTERS
# Every register pin except the clock is held at zero activity with its duty
# kept, so the internal power left is what the clock pin draws by itself.
# Only the registers' own internal power is read from this pass. The duties
# are all read first, because each read after a change propagates the
# activity of the whole design again.
set held {}
dict for {name inst} $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[pin_port $pin] in $clock_pins} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out/clock_pins.tsv w]
puts $table [join {instance clock_pin_internal_w} \t]
dict for {name inst} $registers {
  puts $table [join [list $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]] \t]
}
close $table

# CONNECTIVITY
# One line per signal net: its name, then instance/pin/direction of every
# terminal, with PORT for a top-level pin.
if {[info exists ::env(POWER_NETS)]} {
  set block [ord::get_db_block]
  set table [open $::env(POWER_NETS) w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set fields [list [$net getName]]
    foreach iterm [$net getITerms] {
      lappend fields "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[$iterm getIoType]"
    }
    foreach bterm [$net getBTerms] {
      lappend fields "PORT/[$bterm getName]/[$bterm getIoType]"
    }
    puts $table [join $fields \t]
  }
  close $table
}

puts "POWER BREAKDOWN FINISHED"
