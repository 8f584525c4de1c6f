source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list bterm $bterm]
  }
  return {}
}

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq ""} break
    if {$kind eq "bterm"} {
      return [$driver getName]
    }
    set cell [[$driver getInst] getMaster]
    if {[string match ICG* [$cell getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* [$cell getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan_stitch: [$inst getName] is clocked through [$cell getName]"
    }
  }
  error "scan_stitch: [$inst getName] has no clock port"
}

source $::env(FLOW_SCRIPTS)/synchronizers.tcl

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFL* $name]} {
    error "scan_stitch: [$inst getName] is a falling-edge flop and would need a lockup latch"
  }
  if {[string match SDFH* $name]} {
    dict lappend flops [clock_port $inst] $inst
  }
}

# A synchronizer's first stage is followed by its second in the chain, so that it
# feeds nothing but the second stage and never ends a chain.
set follows [synchronizer_stages $::env(RESULTS)/1_2_yosys.v]
dict for {first second} $follows {
  puts "scan_stitch: [$first getName] is followed by [$second getName]"
}
set seconds [dict values $follows]

# serpentine order over the placed flops, in bands of ten microns from the south
proc placement_order {insts} {
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set chain_plan [list clk_core $::env(SCAN_CHAINS_CORE) 0 clk_ring $::env(SCAN_CHAINS_RING) $::env(SCAN_CHAINS_CORE)]
if {[llength [dict keys $flops]] != 2} {
  error "scan_stitch: flops on clocks [dict keys $flops], expected clk_core and clk_ring"
}

set report [open $::env(REPORTS)/scan_chains.txt w]
foreach {clock count first_port} $chain_plan {
  set units {}
  foreach inst [placement_order [dict get $flops $clock]] {
    if {$inst in $seconds} continue
    if {[dict exists $follows $inst]} {
      lappend units [list $inst [dict get $follows $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  set total [llength [dict get $flops $clock]]
  set done 0
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [expr {$first_port + $chain}]
    set quota [expr {($total * ($chain + 1)) / $count}]
    set members {}
    while {$start < [llength $units] && ($done < $quota || $chain == $count - 1)} {
      foreach inst [lindex $units $start] {
        lappend members $inst
        incr done
      }
      incr start
    }

    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }

    # the tie cell that held the output in the RTL goes with its last load
    set scan_output [$block findBTerm "scan_out\[$port\]"]
    set old [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }

    puts $report "chain $port $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "scan_stitch: chain $port on $clock, [llength $members] flops"
  }
}
close $report

write_stage_db
