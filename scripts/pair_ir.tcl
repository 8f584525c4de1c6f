# Usage: run by scripts/pair_ir.py, which sets PAIR_IR_STEP (survey or solve) and the
# other PAIR_IR_ variables

read_db $::env(PAIR_IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# survey: the hardened instances and the supply shapes
if {$::env(PAIR_IR_STEP) eq "survey"} {
  set out [open $::env(PAIR_IR_SURVEY) w]
  puts $out "dbu [$block getDbUnitsPerMicron]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(PAIR_IR_MASTER)} continue
    set box [$inst getBBox]
    puts $out "inst [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$master getWidth] [$master getHeight]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          puts $out "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          puts $out "shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $out
  exit
}

# resistances
# The database carries the flow's values, so every layer is cleared first and only the
# values set here count. The platform's setRC.tcl is written in the Liberty's units, and
# no Liberty is read here, so those units are declared and only its set_layer_rc lines
# are run (set_wire_rc refuses to run without a Liberty, and the grid does not need it).
# Note that the solver takes a layer's set_layer_rc value over its setResistance value.
foreach layer [$tech getLayers] {
  $layer setResistance 0
}
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "set_layer_rc"} {
    eval $line
  }
}
close $file

# The platform gives M8 and M9 none. These are the extraction rules' values, as in the
# closing notes (section asap7, at 20,000 cells and more).
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  puts [format "pair_ir: %s %.4g ohm a square or cut" $name [[$tech findLayer $name] getResistance]]
}

# supplies
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(PAIR_IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}
set net [$block findNet $::env(PAIR_IR_NET)]

# hardened instances off the grid, their current drawn by sinks at their via arrays
foreach name $::env(PAIR_IR_INSTS) {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      $iterm disconnect
    }
  }
}
read_lef $::env(PAIR_IR_SINK_LEF)
set master [[ord::get_db] findMaster pair_ir_sink]
set half [expr {[$master getWidth] / 2}]
set count 0
set file [open $::env(PAIR_IR_SINKS)]
while {[gets $file line] >= 0} {
  lassign $line owner x y watts
  set sink [odb::dbInst_create $block $master ${owner}_array_[incr count]]
  $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
  $sink setPlacementStatus FIRM
  [$sink findITerm $::env(PAIR_IR_NET)] connect $net
  psm::set_inst_power $sink [sta::cmd_scene] $watts
}
close $file
puts "pair_ir: $count sinks"

# bump pads as the net's only pin, its old pins kept as wires
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set file [open $::env(PAIR_IR_SOURCES)]
while {[gets $file line] >= 0} {
  lassign $line layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
close $file
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(PAIR_IR_NET) -voltage_file $::env(PAIR_IR_VOLTAGES)
