# Clock latency in ps at the instances' registers, early and late, by mode and corner;
# any is the widest of a mode's corners. Written by scripts/port_latency.sh from flat
# timing of the routed pair.
set port_latency {
  func {
    SS {clk_core {407.6 468.7} clk_ring {229.9 269.0}}
    TT {clk_core {320.8 368.6} clk_ring {186.5 218.3}}
    FF {clk_core {271.8 311.8} clk_ring {162.3 189.9}}
    any {clk_core {271.8 468.7} clk_ring {162.3 269.0}}
  }
  shift {
    SS {clk_core {407.6 468.7} clk_ring {229.9 269.0}}
    TT {clk_core {320.8 368.6} clk_ring {186.5 218.3}}
    FF {clk_core {271.8 311.8} clk_ring {162.3 189.9}}
    any {clk_core {271.8 468.7} clk_ring {162.3 269.0}}
  }
}
