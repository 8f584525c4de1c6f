# Clock latency in ps at the instances' registers, early and late, by mode and corner;
# any is the widest of a mode's corners. Written by scripts/port_latency.sh from flat
# timing of the routed pair.
set port_latency {
  func {
    SS {clk_core {405.5 471.8} clk_ring {226.4 263.1}}
    TT {clk_core {325.1 378.0} clk_ring {180.6 210.0}}
    FF {clk_core {279.2 324.4} clk_ring {154.6 179.3}}
    any {clk_core {279.2 471.8} clk_ring {154.6 263.1}}
  }
  shift {
    SS {clk_core {405.5 471.8} clk_ring {226.4 263.1}}
    TT {clk_core {325.1 378.0} clk_ring {180.6 210.0}}
    FF {clk_core {279.2 324.4} clk_ring {154.6 179.3}}
    any {clk_core {279.2 471.8} clk_ring {154.6 263.1}}
  }
}
