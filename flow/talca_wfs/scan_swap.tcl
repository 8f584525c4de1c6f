source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every plain flop becomes its mux-D scan twin with the same drive. The asynchronous
# flops of the reset synchronizers have no twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
foreach line $kept {
  puts "scan_swap: kept $line"
}

write_stage_db
