read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_trace: FAIL no design in $::env(CHECK_DB)"
  exit 1
}
set out_dir $::env(SCAN_DIR)
set failures 0

proc fail {message} {
  puts "scan_trace: FAIL $message"
  incr ::failures
}

# Scan inputs and chain ends reached from a net through buffers and inverters,
# each as {kind object inversions}.
proc next_loads {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $cell match kind]} {
      set step [expr {$kind eq "INV" ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_loads [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# chains from each scan input
set chain_file [open $out_dir/chains.txt w]
set member_file [open $out_dir/members.txt w]
set chained {}
for {set port 0} {$port < 9} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$port\] is not connected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  while {1} {
    set loads [next_loads $net 0]
    if {[llength $loads] != 1} {
      fail "chain $port has [llength $loads] successors after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object steps
    incr inversions $steps
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $chained $object]} {
      fail "chain $port loops at [$object getName]"
      break
    }
    dict set chained $object $port
    puts $member_file "$port $length [$object getName]"
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $port stops at the open output of [$object getName]"
      break
    }
  }
  if {$end ne "scan_out\[$port\]"} {
    fail "chain $port ends at '$end'"
  }
  puts $chain_file "$port $length [expr {$inversions % 2}]"
  puts "scan_trace: chain $port, $length flops, [expr {$inversions % 2 ? "inverting" : "non-inverting"}]"
}
close $chain_file
close $member_file

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

# The simulation sees the memories and the physical-only cells as empty modules.
set stub_file [open $out_dir/stubs.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {![dict exists $signals $name] || $index > [lindex [dict get $signals $name] 1]} {
      dict set signals $name [list $direction $index]
    }
  }
  if {![$master isBlock] && [dict size $signals] > 0} continue
  if {[dict size $signals]} {
    puts $stub_file "module [$master getName] ([join [dict keys $signals] {, }]);"
  } else {
    puts $stub_file "module [$master getName];"
  }
  dict for {name signal} $signals {
    lassign $signal direction index
    set range [expr {$index >= 0 ? "\[$index:0\] " : ""}]
    puts $stub_file "  $direction $range$name;"
  }
  puts $stub_file "endmodule"
}
close $stub_file

write_verilog $out_dir/netlist.v

if {$failures} {
  puts "scan_trace: $failures failures"
  exit 1
}
