module talca_wfs_pair_tb;
  import talca_wfs_tb_pkg::*;

  localparam int FRAMES = 3;
  localparam int QUADS = 64;
  localparam int SWEEPS = 16;

  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.941;
  int core_high_ps = 470;
  int core_low_ps = 471;
  real ring_phase_ns = 1.0;
  bit settings_ready = 1'b0;
  int errors = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin : core_clock
    wait (settings_ready);
    forever begin
      #(real'(core_low_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (settings_ready);
    #(ring_phase_ns);
    forever begin
      clk_ring = 1'b1;
      #2.5;
      clk_ring = 1'b0;
      #2.5;
    end
  end

  // dut
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_last = 1'b0;
  logic [47:0]  pix_in_data = '0;
  wire          pix_out_valid;
  wire          pix_out_last;
  wire  [47:0]  pix_out_data;
  logic         res_in_valid = 1'b0;
  logic [10:0]  res_in_mode = '0;
  logic [23:0]  res_in_value = '0;
  wire          res_out_valid;
  wire  [10:0]  res_out_mode;
  wire  [23:0]  res_out_value;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
  logic         ring_in_own = 1'b0;
  wire          ring_out_valid;
  wire  [39:0]  ring_out_data;
  logic         coef_valid [2] = '{1'b0, 1'b0};
  logic         coef_first [2] = '{1'b0, 1'b0};
  logic [127:0] coef_data [2];
  wire          coef_ready [2];
  wire  [8:0]   scan_out_w;
  wire  [8:0]   scan_out_e;

  talca_wfs_pair dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in_w     (9'd0),
    .scan_out_w    (scan_out_w),
    .scan_in_e     (9'd0),
    .scan_out_e    (scan_out_e),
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
    .coef_w_valid  (coef_valid[0]),
    .coef_w_first  (coef_first[0]),
    .coef_w_data   (coef_data[0]),
    .coef_w_ready  (coef_ready[0]),
    .coef_e_valid  (coef_valid[1]),
    .coef_e_first  (coef_first[1]),
    .coef_e_data   (coef_data[1]),
    .coef_e_ready  (coef_ready[1])
  );

  // frames: frame 0 is a lone alignment quad, the others have QUADS quads
  logic [47:0] quad_data [1 + FRAMES * QUADS];
  logic        quad_last [1 + FRAMES * QUADS];
  longint      quad_time [1 + FRAMES * QUADS];
  int quads_total = 1 + FRAMES * QUADS;
  logic [127:0] coef_words [2][SWEEPS * 256];
  logic [47:0] table_offset [2][MODES];
  logic [15:0] table_comp [2][MODES];
  logic [10:0] mode_base [2];

  // pixel driver
  bit pix_enable = 1'b0;
  int next_quad = 0;
  longint next_quad_cycle = 0;

  always @(posedge clk_core) begin : pixel_driver
    if (pix_enable && next_quad < quads_total && core_cycle + 1 >= next_quad_cycle) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= quad_last[next_quad];
      pix_in_data <= quad_data[next_quad];
      quad_time[next_quad] <= core_cycle + 1;
      next_quad_cycle <= core_cycle + 65;
      next_quad <= next_quad + 1;
    end else begin
      pix_in_valid <= 1'b0;
      pix_in_last <= random32() % 2;
      pix_in_data <= {random32(), random32()};
    end
  end

  // coefficient drivers, one stream per instance, always valid
  bit coef_enable = 1'b0;
  int coef_pos [2] = '{0, 0};
  bit coef_started [2] = '{1'b0, 1'b0};

  always @(posedge clk_core) begin : coef_driver
    int position;
    for (int side = 0; side < 2; side++) begin
      position = coef_pos[side];
      if (coef_valid[side] && coef_ready[side]) begin
        if (coef_first[side] && !coef_started[side]) begin
          coef_started[side] <= 1'b1;
        end
        position++;
      end
      coef_pos[side] <= position;
      if (coef_enable && position < FRAMES * SWEEPS * 256) begin
        coef_valid[side] <= 1'b1;
        coef_first[side] <= position % (SWEEPS * 256) == 0;
        coef_data[side] <= coef_words[side][position % (SWEEPS * 256)];
      end else begin
        coef_valid[side] <= 1'b0;
        coef_first[side] <= 1'b0;
        coef_data[side] <= {random32(), random32(), random32(), random32()};
      end
    end
  end

  // upstream results
  int upstream_pct = 0;

  always @(posedge clk_core) begin : upstream_driver
    res_in_valid <= random_range(0, 99) < upstream_pct;
    res_in_mode <= random32();
    res_in_value <= random32();
  end

  // ring driver: own requests, forward traffic that passes both nodes
  int ring_traffic_pct = 15;
  int own_count = 0;
  int own_served = 0;
  logic [39:0] own_word;

  function automatic logic [39:0] forward_word();
    logic [39:0] word;
    word = {random32(), random32()};
    case (random_range(0, 2))
      0: begin
        word[39:38] = random32() % 2;
        word[37:36] = 2'b00;
        word[35:32] = 4'(random_range(2, 15));
      end
      1: begin
        word[39:38] = KIND_RESPONSE;
        word[37:36] = 2'(random_range(0, 2));
      end
      default: word[39:38] = KIND_OTHER;
    endcase
    return word;
  endfunction

  always @(posedge clk_ring) begin : ring_driver
    if (own_served != own_count) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= own_word;
      ring_in_own <= 1'b1;
      own_served <= own_served + 1;
    end else if (random_range(0, 99) < ring_traffic_pct) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= forward_word();
      ring_in_own <= 1'b0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {random32(), random32()};
      ring_in_own <= 1'b0;
    end
  end

  // core monitor: both chains pass in exactly four cycles
  logic [3:0]  h_pix_valid = '0;
  logic [3:0]  h_pix_last;
  logic [47:0] h_pix_data [4];
  logic [3:0]  h_res_valid = '0;
  logic [10:0] h_res_mode [4];
  logic [23:0] h_res_value [4];
  logic [3:0]  h_rst = '1;
  int core_release = 0;
  int core_low_edges = 0;
  int upstream_passed = 0;
  int quads_passed = 0;

  // local results of each instance, in arrival order
  logic [23:0] local_value [2][FRAMES * MODES];
  longint      local_time [2][FRAMES * MODES];
  int          local_count [2] = '{0, 0};

  always @(posedge clk_core) begin : core_monitor
    logic rst_now;
    int side;
    int offset;
    rst_now = !rst_core_n || core_release < 2;
    if (!rst_core_n) core_release <= 0;
    else if (core_release < 2) core_release <= core_release + 1;
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;

    if (h_pix_valid[3] && h_rst == 4'd0 && !rst_now) begin
      if (!pix_out_valid || pix_out_last !== h_pix_last[3] || pix_out_data !== h_pix_data[3])
        fail($sformatf("pix_out %0d/%0d/%012x, expected the quad %012x of four cycles earlier", pix_out_valid,
                       pix_out_last, pix_out_data, h_pix_data[3]));
      else quads_passed++;
    end else if (pix_out_valid && !rst_now) begin
      fail("pix_out_valid without a quad four cycles earlier");
    end

    if (h_res_valid[3] && h_rst == 4'd0 && !rst_now) begin
      if (!res_out_valid || res_out_mode !== h_res_mode[3] || res_out_value !== h_res_value[3])
        fail($sformatf("res_out %0d/%03x/%06x, expected the upstream result %03x/%06x of four cycles earlier",
                       res_out_valid, res_out_mode, res_out_value, h_res_mode[3], h_res_value[3]));
      else upstream_passed++;
    end else if (res_out_valid && !rst_now) begin
      side = -1;
      for (int s = 0; s < 2; s++)
        if (11'(res_out_mode - mode_base[s]) < 11'd256) side = s;
      if (side < 0) begin
        fail($sformatf("local result with mode %03x from neither instance", res_out_mode));
      end else begin
        offset = local_count[side];
        if (offset >= FRAMES * MODES) fail("more local results than frames");
        else if (11'(res_out_mode - mode_base[side]) != 11'(offset % MODES))
          fail($sformatf("%s result mode %03x out of order, expected %03x", side == 0 ? "west" : "east",
                         res_out_mode, 11'(mode_base[side] + 11'(offset % MODES))));
        else begin
          local_value[side][offset] = res_out_value;
          local_time[side][offset] = core_cycle;
          local_count[side]++;
        end
      end
    end

    h_rst = {h_rst[2:0], rst_now};
    h_pix_valid = {h_pix_valid[2:0], pix_in_valid};
    h_pix_last = {h_pix_last[2:0], pix_in_last};
    h_res_valid = {h_res_valid[2:0], res_in_valid};
    for (int i = 3; i > 0; i--) begin
      h_pix_data[i] = h_pix_data[i - 1];
      h_res_mode[i] = h_res_mode[i - 1];
      h_res_value[i] = h_res_value[i - 1];
    end
    h_pix_data[0] = pix_in_data;
    h_res_mode[0] = res_in_mode;
    h_res_value[0] = res_in_value;
    core_cycle <= core_cycle + 1;
  end

  // ring monitor: forward traffic passes in four ring cycles, responses tell their node by hop
  logic [3:0]  r_valid = '0;
  logic [3:0]  r_own = '0;
  logic [39:0] r_data [4];
  logic [3:0]  r_rst = '1;
  int ring_release = 0;
  int ring_low_edges = 0;
  int core_low_ring_edges = 0;
  logic [39:0] responses [$];
  int forwarded = 0;

  always @(posedge clk_ring) begin : ring_monitor
    logic rst_now;
    logic [39:0] expected;
    rst_now = !rst_ring_n || ring_release < 2;
    if (!rst_ring_n) ring_release <= 0;
    else if (ring_release < 2) ring_release <= ring_release + 1;
    ring_low_edges <= rst_ring_n ? 0 : ring_low_edges + 1;
    core_low_ring_edges <= rst_core_n ? 0 : core_low_ring_edges + 1;

    if (rst_now && ring_out_valid && ring_cycle > 0) fail("ring_out_valid in ring reset");
    if (r_valid[3] && !r_own[3] && r_rst == 4'd0 && !rst_now) begin
      expected = r_data[3];
      if (expected[39] == 1'b0) expected[35:32] = expected[35:32] - 4'd2;
      else if (expected[39:38] == KIND_RESPONSE) expected[35:32] = expected[35:32] + 4'd2;
      if (!ring_out_valid || ring_out_data !== expected)
        fail($sformatf("ring_out %0d/%010x, expected %010x forwarded through both nodes", ring_out_valid,
                       ring_out_data, expected));
      else forwarded++;
    end else if (ring_out_valid && !rst_now) begin
      if (ring_out_data[39:38] != KIND_RESPONSE || ring_out_data[35:32] > 4'd1)
        fail($sformatf("ring_out %010x is no response of either node", ring_out_data));
      else responses.push_back(ring_out_data);
    end

    r_rst = {r_rst[2:0], rst_now};
    r_valid = {r_valid[2:0], ring_in_valid};
    r_own = {r_own[2:0], ring_in_own};
    for (int i = 3; i > 0; i--) r_data[i] = r_data[i - 1];
    r_data[0] = ring_in_data;
    ring_cycle <= ring_cycle + 1;
  end

  // register access to node 0 (west) or 1 (east); the response leaves the pair with hop 1 - node
  task automatic node_access(input int node, input logic [1:0] kind, input logic [7:0] addr,
                             input logic [23:0] data, output logic [23:0] result);
    logic [39:0] response;
    longint deadline;
    for (int attempt = 0; attempt < 200; attempt++) begin
      responses.delete();
      @(negedge clk_ring);
      own_word = {kind, 2'b00, 4'(node), addr, data};
      own_count++;
      deadline = ring_cycle + 4000;
      while (responses.size() == 0 && ring_cycle < deadline) @(posedge clk_ring);
      if (responses.size() == 0) begin
        fail($sformatf("no response from node %0d", node));
        return;
      end
      response = responses.pop_front();
      if (response[35:32] != 4'(1 - node) || response[31:24] != addr) begin
        fail($sformatf("response %010x to a request for node %0d, address %02x", response, node, addr));
        return;
      end
      if (response[37:36] == STATUS_DONE) begin
        if (kind == KIND_WRITE && response[23:0] != data) fail($sformatf("write response %010x lacks its data", response));
        result = response[23:0];
        return;
      end
      @(posedge clk_ring);
    end
    fail($sformatf("node %0d kept refusing address %02x", node, addr));
  endtask

  task automatic node_write(input int node, input logic [7:0] addr, input logic [23:0] data);
    logic [23:0] result;
    node_access(node, KIND_WRITE, addr, data, result);
  endtask

  task automatic node_expect(input int node, input logic [7:0] addr, input logic [23:0] expected);
    logic [23:0] result;
    result = ~expected;
    node_access(node, KIND_READ, addr, 24'd0, result);
    if (result !== expected)
      fail($sformatf("node %0d register %02x reads %06x, expected %06x", node, addr, result, expected));
  endtask

  // expected results of one instance for frame f (f = 1 has R = 0)
  logic [23:0] expect_values [MODES];

  function automatic void compute_expect(input int side, input int f);
    longint accumulator [MODES];
    int slopes [LANES];
    logic [23:0] recip;
    logic [27:0] flux;
    logic [47:0] quad;
    longint product;
    recip = '0;
    if (f > 1) begin
      flux = '0;
      for (int i = 0; i < QUADS; i++) flux += 28'(quad_sum(quad_data[1 + (f - 2) * QUADS + i]));
      recip = reciprocal(28'(QUADS), flux);
    end
    for (int m = 0; m < MODES; m++) accumulator[m] = 0;
    for (int b = 0; b < SWEEPS; b++) begin
      for (int i = 0; i < 4; i++) begin
        quad = quad_data[1 + (f - 1) * QUADS + 4 * b + i];
        slopes[2 * i] = scale_slope(quad_dx(quad), recip);
        slopes[2 * i + 1] = scale_slope(quad_dy(quad), recip);
      end
      for (int m = 0; m < MODES; m++) begin
        product = 0;
        for (int k = 0; k < LANES; k++)
          product += longint'(slopes[k]) * longint'($signed(coef_words[side][256 * b + m][16 * k +: 16]));
        accumulator[m] += product;
      end
    end
    for (int m = 0; m < MODES; m++)
      expect_values[m] = output_value(accumulator[m][47:0], table_offset[side][m], table_comp[side][m]);
  endfunction

  task automatic run_workload();
    logic [7:0] entry;
    logic [47:0] offset;
    logic [15:0] comp;
    int wrong;
    longint latency;

    // data: each instance gets its own coefficients and table entries
    for (int q = 0; q < quads_total; q++) begin
      quad_data[q] = {random32(), random32()};
      quad_last[q] = q == 0 || q % QUADS == 0;
    end
    for (int side = 0; side < 2; side++) begin
      for (int w = 0; w < SWEEPS * 256; w++)
        for (int k = 0; k < LANES; k++)
          coef_words[side][w][16 * k +: 16] = 16'(random_range(-512, 511));
      for (int m = 0; m < MODES; m++) begin
        table_offset[side][m] = '0;
        table_comp[side][m] = 16'h4000;
      end
    end
    mode_base[0] = 11'h100 + 11'(random_range(0, 255));
    mode_base[1] = 11'h500 + 11'(random_range(0, 255));

    // both resets at their minimum length, falling after time 0
    #0.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (2) @(posedge clk_core);
    fork
      begin
        while (core_low_edges < 16 || core_low_ring_edges < 4) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        while (ring_low_edges < 4) @(posedge clk_ring);
        repeat (2) @(posedge clk_core);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
      end
    join

    // hop 0 reaches the west instance and hop 1 the east one
    node_expect(0, REG_IDENT, IDENT);
    node_expect(1, REG_IDENT, IDENT);
    node_write(0, REG_MODE_BASE, {13'd0, mode_base[0]});
    node_write(1, REG_MODE_BASE, {13'd0, mode_base[1]});
    node_write(0, REG_DITHER, 24'h0A0A0A);
    node_write(1, REG_DITHER, 24'h0B0B0B);
    node_expect(0, REG_MODE_BASE, {13'd0, mode_base[0]});
    node_expect(1, REG_MODE_BASE, {13'd0, mode_base[1]});
    node_expect(0, REG_DITHER, 24'h0A0A0A);
    node_expect(1, REG_DITHER, 24'h0B0B0B);

    for (int side = 0; side < 2; side++) begin
      node_write(side, REG_CONTROL, 24'd1);
      for (int i = 0; i < 3; i++) begin
        entry = 8'(random_range(0, 255));
        offset = 48'($signed({random32(), random32()}) >>> 28);
        comp = 16'(random32());
        table_offset[side][entry] = offset;
        table_comp[side][entry] = comp;
        node_write(side, REG_TABLE_ADDR, {16'd0, entry});
        node_write(side, REG_TABLE_COMP, {8'd0, comp});
        node_write(side, REG_TABLE_LO, offset[23:0]);
        node_write(side, REG_TABLE_HI, offset[47:24]);
        node_write(side, REG_TABLE_CMD, 24'd1);
      end
    end

    // both streams lead the pixels by a full buffer
    coef_enable = 1'b1;
    while (!coef_started[0] || !coef_started[1]) @(posedge clk_core);
    next_quad_cycle = core_cycle + 1100;
    pix_enable = 1'b1;
    upstream_pct = 10;
    while (next_quad < quads_total) @(posedge clk_core);
    repeat (800) @(posedge clk_core);
    upstream_pct = 0;
    repeat (8) @(posedge clk_core);

    // every frame of both instances, exact
    for (int side = 0; side < 2; side++) begin
      if (local_count[side] != FRAMES * MODES)
        fail($sformatf("%s instance gave %0d results, expected %0d", side == 0 ? "west" : "east", local_count[side],
                       FRAMES * MODES));
      for (int f = 1; f <= FRAMES && f * MODES <= local_count[side]; f++) begin
        compute_expect(side, f);
        wrong = 0;
        for (int m = 0; m < MODES; m++) begin
          if (local_value[side][(f - 1) * MODES + m] !== expect_values[m]) begin
            if (wrong++ < 3)
              fail($sformatf("%s frame %0d mode %0d: %06x, expected %06x", side == 0 ? "west" : "east", f, m,
                             local_value[side][(f - 1) * MODES + m], expect_values[m]));
          end
        end
        latency = local_time[side][f * MODES - 1] - quad_time[f * QUADS];
        $display("%s frame %0d: %0d results, latency %0d cycles", side == 0 ? "west" : "east", f, MODES, latency);
      end
    end
    node_expect(0, REG_FRAME_COUNT, 24'(FRAMES));
    node_expect(1, REG_FRAME_COUNT, 24'(FRAMES));
    if (upstream_passed == 0 || forwarded == 0) fail("no upstream result or ring word passed both instances");
    $display("%0d quads, %0d upstream results and %0d ring words passed both instances", quads_passed,
             upstream_passed, forwarded);
  endtask

  initial begin : watchdog
    wait (settings_ready);
    forever begin
      #1000;
      if (core_cycle > 100000) begin
        $display("ERROR watchdog at cycle %0d", core_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ps = core_low_ps / 2;
    core_low_ps = core_low_ps - core_high_ps;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++) void'(random32());
    ring_phase_ns = real'(random_range(100, 4900)) / 1000.0;
    settings_ready = 1'b1;
    $display("pair run %s, seed %0d, clk_core %0d ps, clk_ring 5000 ps", test_name, seed, core_low_ps + core_high_ps);
    if (test_name == "workload") run_workload();
    else fail({"unknown test ", test_name});
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
