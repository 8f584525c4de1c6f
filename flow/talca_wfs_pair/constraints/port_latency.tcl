# Clock latency in ps at the instances' registers, early and late, by mode and corner;
# any is the widest of a mode's corners. Written by scripts/port_latency.sh from flat
# timing of the routed pair.
set port_latency {
  func {
    SS {clk_core {390.5 454.5} clk_ring {232.0 270.8}}
    TT {clk_core {315.3 366.6} clk_ring {187.0 218.6}}
    FF {clk_core {273.6 317.8} clk_ring {162.0 189.3}}
    any {clk_core {273.6 454.5} clk_ring {162.0 270.8}}
  }
  shift {
    SS {clk_core {390.5 454.5} clk_ring {232.0 270.8}}
    TT {clk_core {315.3 366.6} clk_ring {187.0 218.6}}
    FF {clk_core {273.6 317.8} clk_ring {162.0 189.3}}
    any {clk_core {273.6 454.5} clk_ring {162.0 270.8}}
  }
}
