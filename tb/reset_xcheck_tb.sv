`timescale 1ns/1ps

module reset_xcheck_tb;

  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         scan_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;
  logic         pix_in_valid;
  logic         pix_in_last;
  logic [47:0]  pix_in_data;
  wire          pix_out_valid;
  wire          pix_out_last;
  wire  [47:0]  pix_out_data;
  logic         res_in_valid;
  logic [10:0]  res_in_mode;
  logic [23:0]  res_in_value;
  wire          res_out_valid;
  wire  [10:0]  res_out_mode;
  wire  [23:0]  res_out_value;
  logic         ring_in_valid;
  logic [39:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [39:0]  ring_out_data;
  logic         coef_valid;
  logic         coef_first;
  logic [127:0] coef_data;
  wire          coef_ready;

`ifdef PAIR
  wire [8:0] scan_out_east;
  wire       coef_ready_east;

  talca_wfs_pair dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in_w     (scan_in),
    .scan_out_w    (scan_out),
    .scan_in_e     (scan_in),
    .scan_out_e    (scan_out_east),
    .pix_in_valid  (pix_in_valid),
    .pix_in_last   (pix_in_last),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_data  (pix_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_mode   (res_in_mode),
    .res_in_value  (res_in_value),
    .res_out_valid (res_out_valid),
    .res_out_mode  (res_out_mode),
    .res_out_value (res_out_value),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .coef_w_valid  (coef_valid),
    .coef_w_first  (coef_first),
    .coef_w_data   (coef_data),
    .coef_w_ready  (coef_ready),
    .coef_e_valid  (coef_valid),
    .coef_e_first  (coef_first),
    .coef_e_data   (coef_data),
    .coef_e_ready  (coef_ready_east)
  );

  localparam string LEVEL = "talca_wfs_pair";
  localparam int PORTS = 8;
`else
  talca_wfs dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pix_in_valid  (pix_in_valid),
    .pix_in_last   (pix_in_last),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_data  (pix_out_data),
    .res_in_valid  (res_in_valid),
    .res_in_mode   (res_in_mode),
    .res_in_value  (res_in_value),
    .res_out_valid (res_out_valid),
    .res_out_mode  (res_out_mode),
    .res_out_value (res_out_value),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .coef_valid    (coef_valid),
    .coef_first    (coef_first),
    .coef_data     (coef_data),
    .coef_ready    (coef_ready)
  );

  localparam string LEVEL = "talca_wfs";
  localparam int PORTS = 6;
`endif

  int errors = 0;
  bit [7:0] reported = '0;
  bit in_reset = 1'b0;
  bit running = 1'b0;
  bit core_pin_low = 1'b0;
  bit ring_pin_low = 1'b0;
  bit core_edge_seen = 1'b0;
  bit ring_edge_seen = 1'b0;
  int core_cycle = 0;

  // control outputs by name
  function automatic logic [8:0] port_value(input int index);
    case (index)
      0: return {8'd0, pix_out_valid};
      1: return {8'd0, pix_out_last};
      2: return {8'd0, res_out_valid};
      3: return {8'd0, ring_out_valid};
      4: return {8'd0, coef_ready};
      5: return scan_out;
`ifdef PAIR
      6: return {8'd0, coef_ready_east};
      7: return scan_out_east;
`endif
      default: return 9'd0;
    endcase
  endfunction

  function automatic string port_name(input int index);
    case (index)
      0: return "pix_out_valid";
      1: return "pix_out_last";
      2: return "res_out_valid";
      3: return "ring_out_valid";
      4: return LEVEL == "talca_wfs" ? "coef_ready" : "coef_w_ready";
      5: return LEVEL == "talca_wfs" ? "scan_out" : "scan_out_w";
      6: return "coef_e_ready";
      7: return "scan_out_e";
      default: return "?";
    endcase
  endfunction

  // the handshake outputs are registers cleared by the reset, so they are known from
  // the first rising edge of their own clock after the pin falls
  function automatic bit known_in_reset(input int index);
    case (index)
      0, 2, 4, 6: return core_edge_seen;
      3: return ring_edge_seen;
      5, 7: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit low_in_reset(input int index);
    case (index)
      0, 2, 4, 6: return core_pin_low;
      3: return ring_pin_low;
      5, 7: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void report(input int index, input logic [8:0] value, input string what);
    if (reported[index]) return;
    $display("ERROR %s: %s is %b %s, core cycle %0d", LEVEL, port_name(index), value, what, core_cycle);
    reported[index] = 1'b1;
    errors++;
  endfunction

  function automatic void check_ports();
    logic [8:0] value;
    for (int i = 0; i < PORTS; i++) begin
      value = port_value(i);
      if (running || known_in_reset(i)) begin
        if (^value === 1'bx) report(i, value, (core_pin_low || ring_pin_low) ? "during reset" : "after reset");
        else if (!running && low_in_reset(i) && value !== 9'd0) report(i, value, "during reset");
      end
    end
  endfunction

  always @(posedge clk_core) if (core_pin_low) core_edge_seen <= 1'b1;
  always @(posedge clk_ring) if (ring_pin_low) ring_edge_seen <= 1'b1;

  // sampled at every falling clock edge
  always @(negedge clk_core) begin
    core_cycle++;
    if (in_reset || running) check_ports();
  end

  always @(negedge clk_ring) begin
    if (in_reset || running) check_ports();
  end

  // clocks
  initial begin
    clk_core = 1'b0;
    forever #0.4705 clk_core = ~clk_core;
  end

  initial begin
    clk_ring = 1'b0;
    #1.3;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // data pins stay unknown throughout and no valid is raised; pix_in_last is
  // held at 0 because pix_out_last repeats it two cycles later
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    pix_in_valid = 1'b0;
    pix_in_last = 1'b0;
    pix_in_data = 'x;
    res_in_valid = 1'b0;
    res_in_mode = 'x;
    res_in_value = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    coef_valid = 1'b0;
    coef_first = 1'bx;
    coef_data = 'x;
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
  end

  initial begin
    // the pins fall before the first clock edge, so the design never runs unreset
    #0.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #0.05;
    core_pin_low = 1'b1;
    ring_pin_low = 1'b1;
    in_reset = 1'b1;

    // both pins at their minimum length
    fork
      repeat (16) @(posedge clk_core);
      repeat (4) @(posedge clk_ring);
    join
    @(negedge clk_core);
    #0.05;
    rst_core_n = 1'b1;
    core_pin_low = 1'b0;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_pin_low = 1'b0;

    // both synchronizers release after two edges of their own clock
    repeat (3) @(posedge clk_ring);
    @(negedge clk_core);
    in_reset = 1'b0;
    running = 1'b1;
    repeat (2000) @(posedge clk_core);

    if (errors != 0) $fatal(1, "RESET XCHECK FAIL %s (%0d ports)", LEVEL, errors);
    $display("RESET XCHECK PASS %s", LEVEL);
    $finish;
  end

endmodule
