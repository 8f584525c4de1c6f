# Flops of one leaf follow each other in a chain, so that a shift path crosses
# between leaves only where the chain moves on.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 32 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set next [[$driver findITerm $input] getNet]
      }
    }
    set net $next
  }
  error "scan_reorder: [$inst getName] has no clock port"
}

# serpentine over points in bands of ten microns from the south: {x y item}
proc serpentine {points} {
  set band [expr {10 * $::dbu}]
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# scan flops by clock and by leaf
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend leaves [list [clock_root $inst] [clock_driver $inst]] $inst
}

source $::env(FLOW_SCRIPTS)/synchronizers.tcl
set follows [synchronizer_stages $::env(RESULTS)/1_2_yosys.v]
set seconds [dict values $follows]

# the net that feeds a chain's first flop, past the port's input buffer
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$port\]"] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the pin that the last flop's output must reach: the port's output buffer or the port
proc chain_tail {port} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return $bterm
}

set chain_plan [list clk_core $::env(SCAN_CHAINS_CORE) 0 clk_ring $::env(SCAN_CHAINS_RING) $::env(SCAN_CHAINS_CORE)]
set report [open $::env(REPORTS)/scan_chains.txt w]
foreach {clock count first_port} $chain_plan {
  # leaves in serpentine order of their drivers, flops in serpentine order within a leaf
  set points {}
  dict for {key flops} $leaves {
    lassign $key root driver
    if {$root ne $clock} continue
    lassign [$driver getLocation] x y
    lappend points [list $x $y $driver]
  }
  set units {}
  set total 0
  foreach driver [serpentine $points] {
    set flops [dict get $leaves [list $clock $driver]]
    incr total [llength $flops]
    foreach inst [serpentine [lmap inst $flops {list {*}[$inst getLocation] $inst}]] {
      if {$inst in $seconds} continue
      if {[dict exists $follows $inst]} {
        lappend units [list $inst [dict get $follows $inst]]
      } else {
        lappend units [list $inst]
      }
    }
  }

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

    set tail [chain_tail $port]
    set previous [chain_head $port]
    set crossings 0
    set leaf ""
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$leaf ne "" && [clock_driver $inst] ne $leaf} {
        incr crossings
      }
      set leaf [clock_driver $inst]
    }
    $tail disconnect
    $tail connect $previous

    puts $report "chain $port $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "scan_reorder: chain $port on $clock, [llength $members] flops, $crossings changes of leaf"
  }
}
close $report
