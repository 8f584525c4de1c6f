# Clock latency in ps at the instances' registers, early and late, by mode and corner;
# any is the widest of a mode's corners. Written by scripts/port_latency.sh from flat
# timing of the routed pair.
set port_latency {
  func {
    SS {clk_core {404.1 470.5} clk_ring {231.4 270.2}}
    TT {clk_core {323.9 376.7} clk_ring {186.5 218.0}}
    FF {clk_core {278.2 323.4} clk_ring {161.5 188.7}}
    any {clk_core {278.2 470.5} clk_ring {161.5 270.2}}
  }
  shift {
    SS {clk_core {404.1 470.5} clk_ring {231.4 270.2}}
    TT {clk_core {323.9 376.7} clk_ring {186.5 218.0}}
    FF {clk_core {278.2 323.4} clk_ring {161.5 188.7}}
    any {clk_core {278.2 470.5} clk_ring {161.5 270.2}}
  }
}
