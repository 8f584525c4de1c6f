# Clock latency in ps at the instances' registers, early and late, by mode and corner;
# any is the widest of a mode's corners. Written by scripts/port_latency.sh from flat
# timing of the routed pair.
set port_latency {
  func {
    SS {clk_core {390.3 454.2} clk_ring {231.7 270.7}}
    TT {clk_core {315.1 366.3} clk_ring {186.8 218.6}}
    FF {clk_core {273.4 317.5} clk_ring {161.8 189.2}}
    any {clk_core {273.4 454.2} clk_ring {161.8 270.7}}
  }
  shift {
    SS {clk_core {390.3 454.2} clk_ring {231.7 270.7}}
    TT {clk_core {315.1 366.3} clk_ring {186.8 218.6}}
    FF {clk_core {273.4 317.5} clk_ring {161.8 189.2}}
    any {clk_core {273.4 454.2} clk_ring {161.8 270.7}}
  }
}
