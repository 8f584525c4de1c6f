// talca_wfs_pair_tb includes this file with TALCA_PAIR defined and drives one
// instance of the pair through the other, which only passes traffic on.
`ifdef TALCA_PAIR
module talca_wfs_pair_tb;
`else
module talca_wfs_tb;
`endif
  import talca_wfs_tb_pkg::*;

  localparam int MAX_FRAMES = 64;
  localparam int MAX_QUADS = 8192;
  localparam int MAX_SOURCES = 48;
  localparam int MAX_PLAN = 1024;
  localparam int MAX_EXPECT = 32768;
  localparam int MAX_BURSTS = 1024;
  localparam int MAX_CASE_REGS = 4096;

  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int FORBIDDEN = 2;

  localparam int EVENT_IMMEDIATE = 0;
  localparam int EVENT_TAKEN = 1;
  localparam int EVENT_RESPONSE = 2;
  localparam int EVENT_LOST = 3;

  localparam int LATENCY_LIMIT = 560;

`ifdef TALCA_PAIR
  localparam int NODES = 2;
`else
  localparam int NODES = 1;
`endif

  // position of the instance under test: nodes ahead of it and after it on the ring and chains
  int node = 0;
  int lead_nodes = 0;
  int trail_nodes = 0;
  int pass_depth = 2 * NODES;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 0.941;
  int core_high_ps = 470;
  int core_low_ps = 471;
  real ring_phase_ns = 1.0;
  bit settings_ready = 1'b0;
  longint cycle_limit = 400000;
  int errors = 0;
  bit latency_check = 1'b0;

  longint core_cycle = 0;
  longint ring_cycle = 0;
  int case_last_first = 0;
  int case_last_count = 0;

  // xorshift generator, so that a seed gives the same run on any simulator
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

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", core_cycle, message);
    if (errors == 40) $display("ERROR further errors not printed");
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  realtime ring_rise_time = 0.0;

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
      ring_rise_time = $realtime;
      #2.5;
      clk_ring = 1'b0;
      #2.5;
    end
  end

  // dut
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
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
  int           ring_in_tag = 0;
  wire          ring_out_valid;
  wire  [39:0]  ring_out_data;
  logic         coef_valid = 1'b0;
  logic         coef_first = 1'b0;
  logic [127:0] coef_data = '0;
  wire          coef_ready;

`ifdef TALCA_PAIR
  // the other instance's coefficient port, idle unless +test=workload streams to it
  logic         other_valid = 1'b0;
  logic         other_first = 1'b0;
  logic [127:0] other_data = '0;
  wire          coef_w_ready;
  wire          coef_e_ready;
  wire  [8:0]   scan_out_e;
  wire          other_ready = node == 0 ? coef_e_ready : coef_w_ready;

  assign coef_ready = node == 0 ? coef_w_ready : coef_e_ready;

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
    .coef_w_valid  (node == 0 ? coef_valid : other_valid),
    .coef_w_first  (node == 0 ? coef_first : other_first),
    .coef_w_data   (node == 0 ? coef_data : other_data),
    .coef_w_ready  (coef_w_ready),
    .coef_e_valid  (node == 1 ? coef_valid : other_valid),
    .coef_e_first  (node == 1 ? coef_first : other_first),
    .coef_e_data   (node == 1 ? coef_data : other_data),
    .coef_e_ready  (coef_e_ready)
  );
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
`endif

  // reset models: each domain leaves reset after the fourth rising edge of its clock
  localparam int RELEASE_EDGES = 4;
  int core_release_count = 0;
  int ring_release_count = 0;
  int core_low_core_edges = 0;
  int core_low_ring_edges = 0;
  int ring_low_core_edges = 0;
  int ring_low_ring_edges = 0;
  longint core_reset_end_cycle = 0;
  wire core_rst_internal = !rst_core_n || core_release_count < RELEASE_EDGES;
  wire ring_rst_internal = !rst_ring_n || ring_release_count < RELEASE_EDGES;

  // frames
  logic [47:0] quad_data [MAX_QUADS];
  logic        quad_last [MAX_QUADS];
  int          quad_gap [MAX_QUADS];
  int          quad_slot [MAX_QUADS];
  longint      quad_time [MAX_QUADS];
  int frames_total = 0;
  int quads_total = 0;
  int frame_first [MAX_FRAMES];
  int frame_len [MAX_FRAMES];
  logic [27:0] frame_flux [MAX_FRAMES];
  int frame_intent [MAX_FRAMES];
  int frame_kind [MAX_FRAMES];
  bit frame_zero_ok [MAX_FRAMES];
  bit frame_normal_ok [MAX_FRAMES];
  bit frame_matched [MAX_FRAMES];
  bit frame_full [MAX_FRAMES];
  int frame_variant [MAX_FRAMES];
  longint frame_result_end [MAX_FRAMES];
  int frame_source_base [MAX_FRAMES];
  bit frame_custom_pairing [MAX_FRAMES];
  bit frame_table_mix [MAX_FRAMES];
  int pair_source [MAX_FRAMES][32];
  int frame_plan_start [MAX_FRAMES];
  int frame_case_expect [MAX_FRAMES];
  bit realign_pending = 1'b0;
  bit core_reset_seen = 1'b0;

  // coefficient sources (256 words each) and the stream plan (one entry per sweep)
  logic [127:0] coef_words [MAX_SOURCES * 256];
  int  plan_source [MAX_PLAN];
  bit  plan_first [MAX_PLAN];
  int  plan_len = 0;

  // mode table and register shadows
  logic [47:0] table_offset [MODES];
  logic [15:0] table_comp [MODES];
  logic [47:0] mix_offset [MODES];
  logic [15:0] mix_comp [MODES];
  int mix_old_count = 0;
  bit          table_known [MODES];
  logic [10:0] mode_base_now = '0;
  logic [7:0]  shadow_table_addr = '0;
  logic [15:0] shadow_table_comp = '0;
  logic [23:0] shadow_table_lo = '0;
  logic [23:0] shadow_table_hi = '0;
  logic [3:0]  shadow_probe_count = '0;
  logic [4:0]  shadow_window = 5'd1;
  logic [3:0]  shadow_alpha = '0;
  logic [5:0]  shadow_gain_shift = '0;
  logic [23:0] shadow_dither = '0;
  logic [7:0]  shadow_probe_mode [8];
  logic [15:0] shadow_probe_scale [8];

  // gain estimator model
  logic [23:0] gain_state [8];
  logic [15:0] gain_comp_value [8];
  longint      gain_demod [8];
  longint      gain_capture [8];
  bit          gain_capture_held [8];
  int          gain_window_pos = 0;
  int          gain_updates = 0;

  // scoreboard
  logic [23:0] block_values [MODES];
  logic [10:0] block_modes [MODES];
  logic [23:0] expect_values [MODES];
  longint      expect_diff [MODES];
  int block_pos = 0;
  longint block_start_cycle = 0;
  int next_match_frame = 0;
  int complete_blocks = 0;
  int latency_max = 0;
  longint upstream_passed = 0;
  int local_results = 0;

  // directed cases
  logic [35:0] case_expect [MAX_EXPECT];
  int case_expect_total = 0;
  int case_regs_total = 0;
  int case_reads_total = 0;

  // pass-through latency figures
  logic [80:0] pix_fifo [$];
  logic [66:0] res_fifo [$];
  logic [79:0] ring_fifo [$];
  int pix_latency_max = 0;
  int res_latency_max = 0;
  int ring_latency_max = 0;

  // pixel driver
  bit pix_enable = 1'b0;
  int next_quad = 0;
  longint next_quad_cycle = 0;
  longint inject_quad_cycle = -1;
  // quads in groups of four, one batch, two cycles apart
  bit pix_grouped = 1'b0;
  int grouped_quads = 0;

  // cycles from quad q on the pins to the next quad: the pixel cadence, or the slope
  // unit's limit of two cycles within a group, whose first quad keeps its cadence time
  function automatic int quad_spacing(input int q);
    int spacing;
    spacing = 64;
    if (pix_grouped) spacing = (quad_slot[q] == 3 || quad_last[q]) ? 64 + 62 * quad_slot[q] : 2;
    if (quad_last[q]) spacing += quad_gap[q];
    return spacing;
  endfunction

  bit align_on_first = 1'b0;

  always @(posedge clk_core) begin : pixel_driver
    if (align_on_first && coef_valid && coef_ready && coef_first && next_quad < quads_total) begin
      // the quad reaches the pins one edge after the first coefficient word
      align_on_first <= 1'b0;
      pix_in_valid <= 1'b1;
      pix_in_last <= quad_last[next_quad];
      pix_in_data <= quad_data[next_quad];
      quad_time[next_quad] <= core_cycle + 1;
      next_quad_cycle <= core_cycle + 65;
      next_quad <= next_quad + 1;
    end else if (pix_enable && next_quad < quads_total && core_cycle + 1 >= next_quad_cycle) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= quad_last[next_quad];
      pix_in_data <= quad_data[next_quad];
      quad_time[next_quad] <= core_cycle + 1;
      next_quad_cycle <= core_cycle + 1 + quad_spacing(next_quad);
      if (next_quad > 0 && quad_time[next_quad - 1] == core_cycle - 1) grouped_quads <= grouped_quads + 1;
      next_quad <= next_quad + 1;
    end else if (inject_quad_cycle == core_cycle + 1) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= 1'b0;
      pix_in_data <= random128();
    end else begin
      pix_in_valid <= 1'b0;
      pix_in_last <= random32() % 2;
      pix_in_data <= random128();
    end
  end

  // coefficient driver
  bit coef_enable = 1'b0;
  longint coef_pos = 0;
  localparam int PAUSES = 5;
  longint pause_pos [PAUSES] = '{-1, -1, -1, -1, -1};
  longint pause_until [PAUSES] = '{0, 0, 0, 0, 0};
  longint pause_reached [PAUSES] = '{-1, -1, -1, -1, -1};
  bit coef_watch_first = 1'b0;
  int coef_first_total = 0;
  int coef_first_index = 0;
  int realigned_frame = 0;
  int realigned_first_word = 0;
  bit coef_first_seen = 1'b0;
  longint coef_first_cycle = 0;

  function automatic bit coef_paused(input longint position, input longint cycle);
    for (int i = 0; i < PAUSES; i++)
      if (position == pause_pos[i] && cycle < pause_until[i]) return 1'b1;
    return 1'b0;
  endfunction

  // the word offered in the first cycle after a core reset, and the edge that takes it
  bit coef_offered_after_reset = 1'b0;
  longint coef_taken_after_reset = -1;
  int coef_offers_after_reset = 0;

  // the coefficient port at the first edge of the last core reset
  longint core_reset_first_cycle = 0;
  bit coef_offered_at_reset = 1'b0;
  bit coef_taken_at_reset = 1'b0;
  bit coef_first_at_reset = 1'b0;
  int coef_resets_with_word = 0;

  always @(posedge clk_core) begin : coef_driver
    longint position;
    position = coef_pos;
    if (core_cycle == core_reset_end_cycle + RELEASE_EDGES && !core_rst_internal) coef_offered_after_reset <= coef_valid;
    if (coef_valid && coef_ready && !core_rst_internal && coef_taken_after_reset < 0)
      coef_taken_after_reset <= core_cycle;
    if (coef_valid && coef_ready) begin
      if (coef_first) coef_first_total <= coef_first_total + 1;
      // a word taken at the first edge of a reset is discarded with the reset
      if (coef_first && coef_watch_first && !core_rst_internal) begin
        coef_first_index <= coef_first_total;
        coef_watch_first <= 1'b0;
        coef_first_seen <= 1'b1;
        coef_first_cycle <= core_cycle;
      end
      position = position + 1;
    end
    for (int i = 0; i < PAUSES; i++)
      if (position == pause_pos[i] && pause_reached[i] < 0) pause_reached[i] <= core_cycle;
    coef_pos <= position;
    if (coef_enable && position < longint'(plan_len) * 256 && !coef_paused(position, core_cycle + 1)) begin
      coef_valid <= 1'b1;
      coef_first <= plan_first[position >> 8] && position[7:0] == 8'd0;
      coef_data <= coef_words[plan_source[position >> 8] * 256 + int'(position[7:0])];
    end else begin
      coef_valid <= 1'b0;
      coef_first <= random32() % 2;
      coef_data <= random128();
    end
  end

  // The other instance of the pair gets the same sweeps with their lanes rotated by
  // one, its own table and a mode_base 1,024 away, and is checked frame by frame.
  bit other_active = 1'b0;
  bit other_ring = 1'b0;
  bit other_enable = 1'b0;
  longint other_pos = 0;
  int coef_rotation = 0;
  logic [10:0] other_base = '0;
  logic [47:0] other_offset [MODES];
  logic [15:0] other_comp [MODES];
  logic [23:0] other_values [MAX_FRAMES][MODES];
  int other_blocks = 0;
  int other_count = 0;
  logic [39:0] other_responses [$];

  function automatic logic [127:0] rotate_lanes(input logic [127:0] word, input int rotation);
    return rotation != 0 ? {word[111:0], word[127:112]} : word;
  endfunction

`ifdef TALCA_PAIR
  always @(posedge clk_core) begin : other_driver
    longint position;
    position = other_pos;
    if (other_valid && other_ready) position = position + 1;
    other_pos <= position;
    if (other_enable && position < longint'(plan_len) * 256) begin
      other_valid <= 1'b1;
      other_first <= plan_first[position >> 8] && position[7:0] == 8'd0;
      other_data <= rotate_lanes(coef_words[plan_source[position >> 8] * 256 + int'(position[7:0])], 1);
    end else begin
      other_valid <= 1'b0;
      other_first <= random32() % 2;
      other_data <= random128();
    end
  end
`endif

  function automatic void other_result(input logic [10:0] mode, input logic [23:0] value);
    if (mode !== other_base + 11'(other_count))
      fail($sformatf("other instance: result mode %03x, expected %03x", mode, other_base + 11'(other_count)));
    if (other_blocks < MAX_FRAMES) other_values[other_blocks][other_count] = value;
    other_count++;
    if (other_count == MODES) begin
      other_blocks++;
      other_count = 0;
    end
  endfunction

  // upstream result driver
  longint burst_start [MAX_BURSTS];
  int burst_len [MAX_BURSTS];
  int burst_count = 0;
  int burst_index = 0;
  int burst_remaining = 0;
  int upstream_hole_pct = 0;
  int upstream_background_pct = 0;
  longint inject_result_cycle = -1;
  // a steady pattern that leaves one slot of every pattern_period free
  longint pattern_from = -1;
  longint pattern_to = -1;
  int pattern_period = 4;
  longint pattern_phase = 0;
  // a window in which every slot holds an upstream result
  longint hold_from = -1;
  longint hold_to = -1;

  always @(posedge clk_core) begin : upstream_driver
    int remaining;
    int index;
    bit send;
    remaining = burst_remaining;
    index = burst_index;
    while (index < burst_count && burst_start[index] <= core_cycle + 1) begin
      remaining += burst_len[index];
      index++;
    end
    send = 1'b0;
    if (remaining > 0 && random_range(0, 99) >= upstream_hole_pct) begin
      send = 1'b1;
      remaining--;
    end else if (inject_result_cycle == core_cycle + 1) begin
      send = 1'b1;
    end else if (core_cycle + 1 >= pattern_from && core_cycle + 1 < pattern_to &&
                 (core_cycle + 1 - pattern_phase) % pattern_period != 0) begin
      send = 1'b1;
    end else if (core_cycle + 1 >= hold_from && core_cycle + 1 < hold_to) begin
      send = 1'b1;
    end else if (upstream_background_pct > 0 && random_range(0, 99) < upstream_background_pct) begin
      send = 1'b1;
    end
    burst_index <= index;
    burst_remaining <= remaining;
    res_in_valid <= send;
    res_in_mode <= random32();
    res_in_value <= random32();
  end

  function automatic void add_burst(input longint start, input int length);
    if (burst_count >= MAX_BURSTS) begin
      fail("bench: too many upstream bursts");
      return;
    end
    burst_start[burst_count] = start;
    burst_len[burst_count] = length;
    burst_count++;
  endfunction

  // ring driver
  int ring_traffic_pct = 10;
  int own_request_count = 0;
  int own_request_served = 0;
  logic [39:0] own_request_word = '0;
  int own_request_tag = 0;

  function automatic logic [39:0] random_forward_word();
    logic [39:0] word;
    int choice;
    word = {random32(), random32()};
    choice = random_range(0, 9);
    if (choice < 4) begin
      word[39:38] = random32() % 2;
      word[37:36] = 2'b00;
      word[35:32] = 4'(random_range(NODES, 15));
    end else if (choice < 8) begin
      word[39:38] = KIND_RESPONSE;
      word[37:36] = 2'(random_range(0, 2));
    end else begin
      word[39:38] = KIND_OTHER;
    end
    return word;
  endfunction

  always @(posedge clk_ring) begin : ring_driver
    if (own_request_served != own_request_count) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= own_request_word;
      ring_in_own <= 1'b1;
      ring_in_tag <= own_request_tag;
      own_request_served <= own_request_served + 1;
    end else if (ring_traffic_pct > 0 && random_range(0, 99) < ring_traffic_pct) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= random_forward_word();
      ring_in_own <= 1'b0;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {random32(), random32()};
      ring_in_own <= 1'b0;
    end
  end

  // core monitor; index i of a history holds the value sampled i edges ago
  logic [4:1]  h_rst = '1;
  logic [4:1]  h_pix_valid = '0;
  logic [4:1]  h_pix_last;
  logic [47:0] h_pix_data [1:4];
  logic [4:1]  h_res_valid = '0;
  logic [10:0] h_res_mode [1:4];
  logic [23:0] h_res_value [1:4];

  function automatic bit core_reset_within(input int first, input int last);
    for (int i = first; i <= last; i++) if (h_rst[i]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin : core_monitor
    logic rst_now;
    logic [80:0] pix_entry;
    logic [66:0] res_entry;
    rst_now = core_rst_internal;

    if (!rst_core_n) core_release_count <= 0;
    else if (core_release_count < RELEASE_EDGES) core_release_count <= core_release_count + 1;
    core_low_core_edges <= rst_core_n ? 0 : core_low_core_edges + 1;
    ring_low_core_edges <= rst_ring_n ? 0 : ring_low_core_edges + 1;

    // The handshake registers are cleared at the first edge of a reset, so the
    // outputs seen at that edge still hold the cycle before and are checked as usual.
    if (h_rst[1] && core_cycle > 0) begin
      if (coef_ready) fail("coef_ready high while the core is in reset");
      if (pix_out_valid) fail("pix_out_valid high while the core is in reset");
      if (res_out_valid) fail("res_out_valid high while the core is in reset");
`ifdef TALCA_PAIR
      if (other_ready) fail("coef_ready of the other instance high while the core is in reset");
`endif
    end
    if (h_rst[2] && !h_rst[1] && !coef_ready) fail("coef_ready low in the second cycle after a core reset");
`ifdef TALCA_PAIR
    if (h_rst[2] && !h_rst[1] && !other_ready)
      fail("coef_ready of the other instance low in the second cycle after a core reset");
`endif

    // no word is taken from the edge after the first edge of a core reset until the reset ends
    if (h_rst[1] && core_cycle > 0 && coef_valid && coef_ready)
      fail($sformatf("coefficient word taken while the core is in reset (first edge of the reset at cycle %0d)",
                     core_reset_first_cycle));
`ifdef TALCA_PAIR
    if (h_rst[1] && core_cycle > 0 && other_valid && other_ready)
      fail($sformatf("other instance: coefficient word taken while the core is in reset (first edge at cycle %0d)",
                     core_reset_first_cycle));
`endif

    // pixel chain, exactly two cycles through each instance
    if (h_pix_valid[pass_depth] && !core_reset_within(1, pass_depth)) begin
      if (!pix_out_valid)
        fail($sformatf("quad %012x sampled %0d cycles ago did not leave pix_out", h_pix_data[pass_depth], pass_depth));
      else if (pix_out_data !== h_pix_data[pass_depth] || pix_out_last !== h_pix_last[pass_depth])
        fail($sformatf("pix_out %0d/%012x, expected %0d/%012x", pix_out_last, pix_out_data,
                       h_pix_last[pass_depth], h_pix_data[pass_depth]));
    end else if (pix_out_valid && !h_rst[1]) begin
      fail($sformatf("pix_out_valid without a quad %0d cycles earlier", pass_depth));
    end

    // result chain, upstream slots exactly two cycles through each instance
    if (h_res_valid[pass_depth] && !core_reset_within(1, pass_depth)) begin
      if (!res_out_valid)
        fail($sformatf("upstream result %03x/%06x did not leave res_out", h_res_mode[pass_depth],
                       h_res_value[pass_depth]));
      else if (res_out_mode !== h_res_mode[pass_depth] || res_out_value !== h_res_value[pass_depth])
        fail($sformatf("res_out %03x/%06x, expected upstream %03x/%06x", res_out_mode, res_out_value,
                       h_res_mode[pass_depth], h_res_value[pass_depth]));
      else upstream_passed++;
    end else if (res_out_valid && !h_rst[1]) begin
      if (core_reset_within(2, pass_depth)) fail("res_out_valid in the first cycles after a core reset");
      else if (other_active && 11'(res_out_mode - other_base) < 11'(MODES)) other_result(res_out_mode, res_out_value);
      else local_result(res_out_mode, res_out_value);
    end

    // first edge of a reset, after the last results before it
    if (rst_now && !core_reset_seen) begin
      core_reset_seen = 1'b1;
      core_reset_first_cycle = core_cycle;
      coef_offered_at_reset = coef_valid;
      coef_taken_at_reset = coef_valid && coef_ready;
      coef_first_at_reset = coef_first;
      on_core_reset();
      cut_results();
    end

    // latency measurement for the figure
    if (rst_now) begin
      pix_fifo.delete();
      res_fifo.delete();
    end else begin
      if (pix_out_valid && pix_fifo.size() > 0) begin
        pix_entry = pix_fifo.pop_front();
        if (pix_entry[48:0] == {pix_out_last, pix_out_data} && int'(core_cycle - pix_entry[80:49]) > pix_latency_max)
          pix_latency_max = int'(core_cycle - pix_entry[80:49]);
      end
      if (res_out_valid && res_fifo.size() > 0 && res_fifo[0][34:0] == {res_out_mode, res_out_value}) begin
        res_entry = res_fifo.pop_front();
        if (int'(core_cycle - res_entry[66:35]) > res_latency_max) res_latency_max = int'(core_cycle - res_entry[66:35]);
      end
      while (res_fifo.size() > 0 && core_cycle - res_fifo[0][66:35] > 16) void'(res_fifo.pop_front());
      if (pix_in_valid) pix_fifo.push_back({32'(core_cycle), pix_in_last, pix_in_data});
      if (res_in_valid) res_fifo.push_back({32'(core_cycle), res_in_mode, res_in_value});
    end

    h_rst = {h_rst[3:1], rst_now};
    h_pix_valid = {h_pix_valid[3:1], pix_in_valid};
    h_pix_last = {h_pix_last[3:1], pix_in_last};
    h_res_valid = {h_res_valid[3:1], res_in_valid};
    for (int i = 4; i > 1; i--) begin
      h_pix_data[i] = h_pix_data[i - 1];
      h_res_mode[i] = h_res_mode[i - 1];
      h_res_value[i] = h_res_value[i - 1];
    end
    h_pix_data[1] = pix_in_data;
    h_res_mode[1] = res_in_mode;
    h_res_value[1] = res_in_value;
    core_cycle <= core_cycle + 1;
  end

  // ring monitor and the node's own transfers
  logic [63:0] own_events [$];
  bit outstanding = 1'b0;
  logic [39:0] outstanding_word;
  int outstanding_tag = 0;
  bit outstanding_core_reset = 1'b0;
  int ring_awake_edges = 0;
  logic [15:0] core_rst_history = '1;
  logic [4:1]  r_rst = '1;
  // the first ring edge can come before the pins fall at power-on
  bit ring_pin_fallen = 1'b0;
  logic [4:1]  r_valid = '0;
  logic [4:1]  r_own = '0;
  int          r_tag [1:4];
  logic [39:0] r_data [1:4];
  int immediate_retries = 0;
  int immediate_core_resets = 0;

  function automatic void push_event(input int tag, input int kind, input logic [1:0] status,
                                     input logic [23:0] data);
    own_events.push_back({32'(tag), 2'(kind), status, 4'd0, data});
  endfunction

  function automatic bit ring_reset_within(input int first, input int last);
    for (int i = first; i <= last; i++) if (r_rst[i]) return 1'b1;
    return 1'b0;
  endfunction

  // every node lowers the hop of a request and raises that of a response
  function automatic logic [39:0] forwarded_word(input logic [39:0] word);
    logic [39:0] expected;
    expected = word;
    if (word[39] == 1'b0) expected[35:32] = word[35:32] - 4'(NODES);
    else if (word[39:38] == KIND_RESPONSE) expected[35:32] = word[35:32] + 4'(NODES);
    return expected;
  endfunction

  function automatic void check_forward(input logic [39:0] expected);
    if (!ring_out_valid)
      fail($sformatf("ring word %010x was not forwarded", expected));
    else if (ring_out_data !== expected)
      fail($sformatf("ring_out %010x, expected forwarded %010x", ring_out_data, expected));
  endfunction

  function automatic void own_request(input logic [39:0] word, input int tag, input bit answered);
    bit in_reset;
    bit out_of_reset;
    bit idle;
    int delay;
    string expectation;
    // the node decided two ring cycles before the slot reaches the pins for every node after it
    delay = 2 * trail_nodes;
    in_reset = core_rst_history[2 + delay] && core_rst_history[3 + delay] && core_rst_history[4 + delay];
    out_of_reset = core_rst_history[1 + delay +: 5] == 5'd0 && ring_awake_edges >= 6 + delay;
    idle = !outstanding;
    if (in_reset) expectation = "core reset";
    else if (out_of_reset && outstanding) expectation = "retry";
    else if (out_of_reset && idle) expectation = "taken";
    else if (outstanding) expectation = "refused";
    else expectation = "any";

    if (answered) begin
      if (ring_out_data[39:38] != KIND_RESPONSE || ring_out_data[35:32] != 4'(trail_nodes) ||
          ring_out_data[31:24] != word[31:24] ||
          (ring_out_data[37:36] != STATUS_RETRY && ring_out_data[37:36] != STATUS_CORE_RESET)) begin
        fail($sformatf("request %010x answered in its slot with %010x", word, ring_out_data));
      end else if (expectation == "taken" ||
                   (expectation == "core reset" && ring_out_data[37:36] != STATUS_CORE_RESET) ||
                   (expectation == "retry" && ring_out_data[37:36] != STATUS_RETRY)) begin
        fail($sformatf("request %010x got status %0d in its slot, expected %s", word,
                       ring_out_data[37:36], expectation));
      end
      if (ring_out_data[37:36] == STATUS_RETRY) immediate_retries++;
      else immediate_core_resets++;
      push_event(tag, EVENT_IMMEDIATE, ring_out_data[37:36], ring_out_data[23:0]);
    end else begin
      if (expectation == "core reset" || expectation == "retry" || expectation == "refused")
        fail($sformatf("request %010x was taken, expected %s", word, expectation));
      if (outstanding) push_event(outstanding_tag, EVENT_LOST, 2'b11, 24'd0);
      outstanding = 1'b1;
      outstanding_word = word;
      outstanding_tag = tag;
      outstanding_core_reset = core_rst_history[delay +: 7] != 7'd0;
      push_event(tag, EVENT_TAKEN, 2'b00, 24'd0);
    end
  endfunction

  function automatic void own_response(input logic [39:0] word);
    if (word[39:38] != KIND_RESPONSE || word[35:32] != 4'(trail_nodes)) begin
      fail($sformatf("ring_out %010x in a free slot is not a response of this node", word));
      return;
    end
    if (!outstanding) begin
      fail($sformatf("response %010x without an outstanding request", word));
      return;
    end
    if (word[31:24] != outstanding_word[31:24])
      fail($sformatf("response %010x does not echo address %02x", word, outstanding_word[31:24]));
    case (word[37:36])
      STATUS_DONE: begin
        if (outstanding_word[39:38] == KIND_WRITE && word[23:0] != outstanding_word[23:0])
          fail($sformatf("write response %010x does not echo data %06x", word, outstanding_word[23:0]));
      end
      STATUS_CORE_RESET: begin
        if (!outstanding_core_reset)
          fail($sformatf("response %010x reports a core reset that did not happen", word));
      end
      default: fail($sformatf("response %010x to a taken request has status %0d", word, word[37:36]));
    endcase
    outstanding = 1'b0;
    push_event(outstanding_tag, EVENT_RESPONSE, word[37:36], word[23:0]);
  endfunction

  always @(posedge clk_ring) begin : ring_monitor
    logic rst_now;
    logic [39:0] word;
    logic [79:0] entry;
    bit other_word;
    rst_now = ring_rst_internal;
    // a response of the other instance leaves with the hop of the nodes after it
    other_word = other_ring && ring_out_valid && ring_out_data[39:38] == KIND_RESPONSE &&
                 ring_out_data[35:32] == 4'(node);

    if (!rst_ring_n) ring_release_count <= 0;
    else if (ring_release_count < RELEASE_EDGES) ring_release_count <= ring_release_count + 1;
    core_low_ring_edges <= rst_core_n ? 0 : core_low_ring_edges + 1;
    ring_low_ring_edges <= rst_ring_n ? 0 : ring_low_ring_edges + 1;
    core_rst_history = {core_rst_history[14:0], core_rst_internal};
    ring_awake_edges = rst_now ? 0 : ring_awake_edges + 1;
    if (outstanding && core_rst_internal) outstanding_core_reset = 1'b1;

    // as in the core, the output register is cleared at the first edge of a reset
    if (r_rst[1] && ring_pin_fallen && ring_out_valid) fail("ring_out_valid high while the ring is in reset");

    if (r_valid[pass_depth] && r_own[pass_depth] && ring_reset_within(1, pass_depth))
      push_event(r_tag[pass_depth], EVENT_LOST, 2'b11, 24'd0);

    if (r_valid[pass_depth] && !ring_reset_within(1, pass_depth)) begin
      word = r_data[pass_depth];
      if (r_own[pass_depth] && r_tag[pass_depth] < 0) begin
        if (other_word) other_responses.push_back(ring_out_data);
        else if (ring_out_valid) own_response(ring_out_data);
      end else if (word[39] == 1'b0 && word[35:32] == 4'(lead_nodes)) begin
        if (!r_own[pass_depth]) fail("bench: stray request for this node");
        if (other_word) other_responses.push_back(ring_out_data);
        own_request(word, r_tag[pass_depth], ring_out_valid && !other_word);
      end else begin
        check_forward(forwarded_word(word));
      end
    end else if (!r_valid[pass_depth] && !ring_reset_within(1, pass_depth)) begin
      if (other_word) other_responses.push_back(ring_out_data);
      else if (ring_out_valid) own_response(ring_out_data);
    end else if (ring_out_valid && !r_rst[1]) begin
      fail("ring_out_valid in the first cycles after a ring reset");
    end

    if (rst_now && outstanding) begin
      outstanding = 1'b0;
      push_event(outstanding_tag, EVENT_LOST, 2'b11, 24'd0);
    end

    // latency measurement for the figure
    if (rst_now) begin
      ring_fifo.delete();
    end else if (ring_out_valid && ring_fifo.size() > 0 && ring_fifo[0][39:0] == ring_out_data) begin
      entry = ring_fifo.pop_front();
      if (int'(ring_cycle - entry[79:40]) > ring_latency_max) ring_latency_max = int'(ring_cycle - entry[79:40]);
    end
    while (ring_fifo.size() > 0 && ring_cycle - ring_fifo[0][79:40] > 8) void'(ring_fifo.pop_front());
    if (!rst_now && ring_in_valid && !ring_in_own) ring_fifo.push_back({ring_cycle, forwarded_word(ring_in_data)});

    r_rst = {r_rst[3:1], rst_now};
    if (!rst_ring_n) ring_pin_fallen = 1'b1;
    r_valid = {r_valid[3:1], ring_in_valid};
    r_own = {r_own[3:1], ring_in_own};
    for (int i = 4; i > 1; i--) begin
      r_tag[i] = r_tag[i - 1];
      r_data[i] = r_data[i - 1];
    end
    r_tag[1] = ring_in_tag;
    r_data[1] = ring_in_data;
    ring_cycle <= ring_cycle + 1;
  end

  // frame construction
  // pixel styles: full range, dim, bright, one lit pixel
  function automatic logic [47:0] random_quad(input int style);
    logic [47:0] quad;
    quad = {random32(), random32()};
    case (style)
      1: quad = quad & 48'h01F01F01F01F;
      2: quad = quad | 48'h800800800800;
      3: quad = {36'd0, quad[11:0] | 12'd1} << (12 * int'(quad[47:46]));
      default: ;
    endcase
    return quad;
  endfunction

  function automatic int new_frame(input int length, input int gap, input int intent);
    int f;
    f = frames_total;
    if (f >= MAX_FRAMES || quads_total + length > MAX_QUADS) begin
      fail("bench: frame tables full");
      return f;
    end
    frame_first[f] = quads_total;
    frame_len[f] = length;
    frame_intent[f] = intent;
    frame_kind[f] = realign_pending ? FORBIDDEN : intent;
    frame_zero_ok[f] = 1'b0;
    frame_normal_ok[f] = 1'b1;
    frame_matched[f] = 1'b0;
    frame_full[f] = 1'b0;
    frame_custom_pairing[f] = 1'b0;
    frame_table_mix[f] = 1'b0;
    frame_source_base[f] = 0;
    frame_plan_start[f] = plan_len;
    frame_case_expect[f] = -1;
    frame_flux[f] = '0;
    for (int i = 0; i < frame_len[f]; i++) begin
      quad_last[quads_total + i] = (i == frame_len[f] - 1);
      quad_gap[quads_total + i] = gap;
      quad_slot[quads_total + i] = i % 4;
    end
    frames_total++;
    return f;
  endfunction

  function automatic void finish_frame(input int f);
    logic [27:0] flux;
    flux = '0;
    for (int i = 0; i < frame_len[f]; i++) flux += 28'(quad_sum(quad_data[frame_first[f] + i]));
    frame_flux[f] = flux;
    quads_total = frame_first[f] + frame_len[f];
  endfunction

  function automatic void plan_sweep(input int source, input bit first);
    if (plan_len >= MAX_PLAN) begin
      fail("bench: stream plan full");
      return;
    end
    plan_source[plan_len] = source;
    plan_first[plan_len] = first;
    plan_len++;
  endfunction

  // a lone quad with pix_in_last gives the pixel port the boundary that it waits for after a reset
  function automatic int add_boundary_frame();
    int f;
    f = new_frame(1, 0, FORBIDDEN);
    quad_data[frame_first[f]] = random_quad(0);
    finish_frame(f);
    return f;
  endfunction

  function automatic int add_frame(input int length, input int gap, input int intent);
    int f;
    int style;
    int roll;
    f = new_frame(length, gap, intent);
    roll = random_range(0, 9);
    style = roll < 6 ? 0 : roll < 7 ? 1 : roll < 8 ? 2 : 3;
    for (int i = 0; i < frame_len[f]; i++) quad_data[frame_first[f] + i] = random_quad(style);
    finish_frame(f);
    for (int b = 0; b < (frame_len[f] + 3) / 4; b++) plan_sweep(b, b == 0);
    return f;
  endfunction

  // a frame with a coefficient stream of its own, sweep s from source base + s
  function automatic int add_streamed_frame(input int gap, input int intent, input int base, input int sweeps);
    int f;
    f = new_frame(64, gap, intent);
    for (int i = 0; i < frame_len[f]; i++) quad_data[frame_first[f] + i] = random_quad(0);
    finish_frame(f);
    for (int s = 0; s < sweeps; s++) plan_sweep(base + s, s == 0);
    frame_source_base[f] = base;
    return f;
  endfunction

  function automatic void make_coefficients(input int sources);
    int bits;
    int limit;
    for (int s = 0; s < sources; s++) begin
      for (int m = 0; m < MODES; m++) begin
        bits = 2 + (m * 5) % 14;
        limit = (1 << bits) - 1;
        for (int k = 0; k < LANES; k++)
          coef_words[s * 256 + m][16*k +: 16] = 16'(random_range(-limit - 1, limit));
      end
    end
  endfunction

  function automatic bit frame_sent(input int f);
    return next_quad > frame_first[f] + frame_len[f] - 1;
  endfunction

  function automatic longint frame_last_time(input int f);
    return quad_time[frame_first[f] + frame_len[f] - 1];
  endfunction

  function automatic int batch_source(input int f, input int b);
    if (frame_custom_pairing[f]) return pair_source[f][b];
    return frame_source_base[f] + b;
  endfunction

  // expected results of one frame from the pixels, the sweeps and the table
  function automatic void compute_expect(input int f, input bit zero);
    longint accumulator [MODES];
    int slopes [LANES];
    logic [23:0] recip;
    logic [127:0] word;
    longint product;
    int index;
    int source;
    for (int m = 0; m < MODES; m++) accumulator[m] = 0;
    if (!zero) begin
      recip = reciprocal({13'd0, 15'(frame_len[f - 1])}, frame_flux[f - 1]);
      for (int b = 0; b < (frame_len[f] + 3) / 4; b++) begin
        for (int k = 0; k < LANES; k++) slopes[k] = 0;
        for (int i = 0; i < 4; i++) begin
          index = 4 * b + i;
          if (index < frame_len[f]) begin
            slopes[2*i] = scale_slope(quad_dx(quad_data[frame_first[f] + index]), recip);
            slopes[2*i + 1] = scale_slope(quad_dy(quad_data[frame_first[f] + index]), recip);
          end
        end
        source = batch_source(f, b);
        for (int m = 0; m < MODES; m++) begin
          word = rotate_lanes(coef_words[source * 256 + m], coef_rotation);
          product = 0;
          for (int k = 0; k < LANES; k++)
            product += longint'(slopes[k]) * longint'($signed(word[16*k +: 16]));
          accumulator[m] += product;
        end
      end
    end
    for (int m = 0; m < MODES; m++) begin
      if (!table_known[m]) fail($sformatf("bench: table entry %0d used before it was written", m));
      expect_values[m] = output_value(accumulator[m][47:0], table_offset[m], table_comp[m]);
      expect_diff[m] = longint'($signed(accumulator[m][47:0])) - longint'($signed(table_offset[m]));
    end
  endfunction

  function automatic bit block_equals(input int length);
    for (int m = 0; m < length; m++)
      if (block_values[m] !== expect_values[m]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit case_block_equals(input int f, input int length);
    int base;
    base = frame_case_expect[f];
    for (int m = 0; m < length; m++)
      if (block_values[m] !== case_expect[base + m][23:0] || block_modes[m] !== case_expect[base + m][34:24])
        return 1'b0;
    return 1'b1;
  endfunction

  // a table init during the pass leaves each result with the old entry or the initialized one
  function automatic bit mixed_block_equals(input int f, input int length);
    logic [23:0] new_values [MODES];
    longint new_diff [MODES];
    logic [47:0] live_offset [MODES];
    logic [15:0] live_comp [MODES];
    compute_expect(f, 1'b0);
    new_values = expect_values;
    new_diff = expect_diff;
    live_offset = table_offset;
    live_comp = table_comp;
    table_offset = mix_offset;
    table_comp = mix_comp;
    compute_expect(f, 1'b0);
    table_offset = live_offset;
    table_comp = live_comp;
    mix_old_count = 0;
    for (int m = 0; m < length; m++) begin
      if (block_values[m] === new_values[m]) begin
        expect_values[m] = new_values[m];
        expect_diff[m] = new_diff[m];
      end else if (block_values[m] === expect_values[m]) begin
        mix_old_count++;
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // 1 when frame f matches with the previous frame's reciprocal, 2 with zero slopes, 0 no match
  function automatic int block_matches(input int f, input int length);
    bit normal_ok;
    if (frame_case_expect[f] >= 0) return case_block_equals(f, length) ? 1 : 0;
    if (frame_table_mix[f]) return mixed_block_equals(f, length) ? 1 : 0;
    normal_ok = frame_normal_ok[f] && f > 0;
    if (frame_zero_ok[f] && normal_ok && !frame_matched[f - 1]) normal_ok = 1'b0;
    if (normal_ok) begin
      compute_expect(f, 1'b0);
      if (block_equals(length)) return 1;
    end
    if (frame_zero_ok[f]) begin
      compute_expect(f, 1'b1);
      if (block_equals(length)) return 2;
    end
    return 0;
  endfunction

  function automatic void report_mismatch(input int f, input int length);
    int shown;
    int wrong;
    shown = 0;
    wrong = 0;
    if (frame_case_expect[f] >= 0) begin
      for (int m = 0; m < length; m++) begin
        if (block_values[m] !== case_expect[frame_case_expect[f] + m][23:0] ||
            block_modes[m] !== case_expect[frame_case_expect[f] + m][34:24]) begin
          wrong++;
          if (shown++ < 4)
            fail($sformatf("frame %0d mode %0d: result %03x/%06x, expected %03x/%06x", f, m,
                           block_modes[m], block_values[m], case_expect[frame_case_expect[f] + m][34:24],
                           case_expect[frame_case_expect[f] + m][23:0]));
        end
      end
    end else begin
      compute_expect(f, !(frame_normal_ok[f] && f > 0));
      for (int m = 0; m < length; m++) begin
        if (block_values[m] !== expect_values[m]) begin
          wrong++;
          if (shown++ < 4)
            fail($sformatf("frame %0d mode %0d: result %06x, expected %06x", f, m, block_values[m],
                           expect_values[m]));
        end
      end
    end
    fail($sformatf("frame %0d: %0d of %0d results wrong", f, wrong, length));
  endfunction

  function automatic void model_against_case(input int f);
    int base;
    base = frame_case_expect[f];
    compute_expect(f, frame_zero_ok[f] && !frame_normal_ok[f]);
    for (int m = 0; m < MODES; m++) begin
      if (expect_values[m] !== case_expect[base + m][23:0]) begin
        fail($sformatf("bench model and case disagree: frame %0d mode %0d, %06x against %06x", f, m,
                       expect_values[m], case_expect[base + m][23:0]));
        return;
      end
    end
  endfunction

  function automatic longint floor_div(input longint numerator, input longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0) quotient--;
    return quotient;
  endfunction

  // capture of one output pass, and the update at the end of a window
  function automatic void gain_step();
    int count;
    int window;
    longint capture;
    longint gain;
    longint state;
    longint low;
    longint high;
    count = shadow_probe_count > 4'd8 ? 8 : int'(shadow_probe_count);
    if (count == 0) return;
    if (gain_window_pos == 0) for (int p = 0; p < 8; p++) gain_demod[p] = 0;
    for (int p = 0; p < count; p++) begin
      capture = expect_diff[shadow_probe_mode[p]];
      if (capture > 64'sh7FFFFFFF) capture = 64'sh7FFFFFFF;
      if (capture < -64'sh80000000) capture = -64'sh80000000;
      // a probe whose mode the pass did not meet keeps its last capture
      if (gain_capture_held[p]) capture = gain_capture[p];
      gain_capture[p] = capture;
      gain_capture_held[p] = 1'b0;
      if (!shadow_dither[gain_window_pos]) capture = -capture;
      gain_demod[p] = longint'($signed(40'(gain_demod[p] + capture)));
    end
    gain_window_pos++;
    window = shadow_window > 5'd24 ? 24 : int'(shadow_window);
    if (gain_window_pos < window) return;
    gain_window_pos = 0;
    gain_updates++;
    for (int p = 0; p < count; p++) begin
      gain = (gain_demod[p] * longint'(shadow_probe_scale[p])) >>> shadow_gain_shift;
      if (gain < 0) gain = 0;
      if (gain > 65535) gain = 65535;
      state = longint'(gain_state[p]);
      state = state + (((gain <<< 8) - state) >>> shadow_alpha);
      if (state < 0) state = 0;
      if (state > 64'hFFFFFF) state = 64'hFFFFFF;
      gain_state[p] = state[23:0];
      gain_comp_value[p] = gain_comp(gain_state[p]);
    end
    for (int m = 0; m < MODES; m++) begin
      if (m <= int'(shadow_probe_mode[0])) begin
        table_comp[m] = gain_comp_value[0];
      end else if (m >= int'(shadow_probe_mode[count - 1])) begin
        table_comp[m] = gain_comp_value[count - 1];
      end else begin
        table_comp[m] = gain_comp_value[count - 1];
        for (int p = 0; p < count - 1; p++) begin
          low = shadow_probe_mode[p];
          high = shadow_probe_mode[p + 1];
          if (low <= m && m < high) begin
            table_comp[m] = 16'(longint'(gain_comp_value[p]) +
                                floor_div((longint'(gain_comp_value[p + 1]) - longint'(gain_comp_value[p])) * (m - low),
                                          high - low));
            break;
          end
        end
      end
    end
  endfunction

  function automatic void accept_block(input int f, input int length, input int variant);
    int latency;
    frame_matched[f] = 1'b1;
    frame_variant[f] = variant;
    next_match_frame = f + 1;
    if (length == MODES) begin
      frame_full[f] = 1'b1;
      frame_result_end[f] = core_cycle;
      complete_blocks++;
      latency = int'(core_cycle - frame_last_time(f));
      if (latency > latency_max) latency_max = latency;
      if (latency_check && latency > LATENCY_LIMIT)
        fail($sformatf("frame %0d latency %0d cycles, limit %0d", f, latency, LATENCY_LIMIT));
      if (frame_case_expect[f] >= 0) model_against_case(f);
      if (frame_table_mix[f]) note($sformatf("frame %0d: %0d modes read before the table init, %0d after", f,
                                             mix_old_count, MODES - mix_old_count));
      gain_step();
    end
  endfunction

  function automatic void match_block(input int length);
    int variant;
    for (int f = next_match_frame; f < frames_total; f++) begin
      if (!frame_sent(f) || frame_last_time(f) >= block_start_cycle) break;
      if (frame_kind[f] == FORBIDDEN) continue;
      variant = block_matches(f, length);
      if (variant != 0) begin
        accept_block(f, length, variant);
        return;
      end
      if (frame_kind[f] == REQUIRED) begin
        report_mismatch(f, length);
        next_match_frame = f + 1;
        return;
      end
    end
    fail($sformatf("%0d results starting at cycle %0d belong to no expected frame", length, block_start_cycle));
  endfunction

  function automatic void local_result(input logic [10:0] mode, input logic [23:0] value);
    logic [10:0] expected_mode;
    if (block_pos == 0) block_start_cycle = core_cycle;
    expected_mode = mode_base_now + 11'(block_pos);
    if (mode !== expected_mode)
      fail($sformatf("local result mode %03x, expected %03x", mode, expected_mode));
    block_values[block_pos] = value;
    block_modes[block_pos] = mode;
    block_pos++;
    local_results++;
    if (block_pos == MODES) begin
      match_block(MODES);
      block_pos = 0;
    end
  endfunction

  // a core reset cuts the current block and every frame not yet out
  function automatic void cut_results();
    if (block_pos > 0) begin
      match_block(block_pos);
      block_pos = 0;
    end
    for (int f = next_match_frame; f < frames_total; f++) frame_kind[f] = FORBIDDEN;
  endfunction

  // called by the core monitor at the first edge of a core reset
  function automatic void on_core_reset();
    realign_pending = 1'b1;
    coef_first_seen = 1'b0;
    coef_watch_first = 1'b1;
    mode_base_now = '0;
    shadow_table_addr = '0;
    shadow_table_comp = '0;
    shadow_table_lo = '0;
    shadow_table_hi = '0;
    shadow_probe_count = '0;
    shadow_window = 5'd1;
    shadow_alpha = '0;
    shadow_gain_shift = '0;
    shadow_dither = '0;
    for (int p = 0; p < 8; p++) begin
      shadow_probe_mode[p] = '0;
      shadow_probe_scale[p] = '0;
      gain_state[p] = 24'h400000;
      gain_comp_value[p] = 16'h4000;
      gain_demod[p] = 0;
      gain_capture[p] = 0;
      gain_capture_held[p] = 1'b0;
    end
    gain_window_pos = 0;
    gain_updates = 0;
    complete_blocks = 0;
  endfunction

  // the first processed frame follows the first boundary after coef_seen
  task automatic track_realignment();
    longint accepted;
    int boundary;
    int last;
    bit ambiguous;
    wait (coef_first_seen);
    accepted = coef_first_cycle;
    while (core_cycle <= accepted + 2) @(posedge clk_core);
    boundary = -1;
    for (int f = 0; f < frames_total; f++) begin
      last = frame_first[f] + frame_len[f] - 1;
      if (last < next_quad && quad_time[last] + 2 * lead_nodes < accepted) continue;
      boundary = f;
      break;
    end
    if (boundary < 0 || boundary + 1 >= frames_total) begin
      fail("bench: no frame left to realign on");
      return;
    end
    last = frame_first[boundary] + frame_len[boundary] - 1;
    // a last quad on the pins after the first word counts as the boundary, one in the same edge may or may not
    ambiguous = last < next_quad && quad_time[last] + 2 * lead_nodes == accepted;
    for (int f = next_match_frame; f <= boundary; f++) frame_kind[f] = FORBIDDEN;
    for (int f = boundary + 1; f < frames_total; f++) begin
      frame_kind[f] = frame_intent[f];
      frame_zero_ok[f] = 1'b0;
      frame_normal_ok[f] = 1'b1;
    end
    frame_zero_ok[boundary + 1] = 1'b1;
    frame_normal_ok[boundary + 1] = 1'b0;
    if (ambiguous) begin
      frame_kind[boundary + 1] = OPTIONAL;
      if (boundary + 2 < frames_total) frame_zero_ok[boundary + 2] = 1'b1;
    end
    realign_pending = 1'b0;
    realigned_frame = boundary + 1;
    realigned_first_word = coef_first_index;
    if (ambiguous) note($sformatf("coef_first accepted at cycle %0d, first processed frame %0d or %0d", accepted,
                                  boundary + 1, boundary + 2));
    else note($sformatf("coef_first accepted at cycle %0d, first processed frame %0d", accepted, boundary + 1));
  endtask

  int realign_requests = 0;
  int realign_served = 0;

  initial begin : realignment_server
    forever begin
      wait (realign_requests != realign_served);
      realign_served = realign_requests;
      track_realignment();
    end
  end

  // timing helpers
  task automatic core_wait(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  // a point between core edges and away from ring edges
  task automatic safe_point();
    realtime now;
    forever begin
      @(negedge clk_core);
      #0.05;
      now = $realtime;
      if (now - ring_rise_time > 0.1 && ring_rise_time + 5.0 - now > 0.1) break;
    end
  endtask

  // resets
  task automatic assert_core_reset();
    core_reset_seen = 1'b0;
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset_min();
    wait (core_low_core_edges >= 16 && core_low_ring_edges >= 4);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_reset_end_cycle = core_cycle;
    coef_offered_after_reset = 1'b0;
    coef_taken_after_reset = -1;
  endtask

  task automatic release_ring_reset_min();
    wait (ring_low_ring_edges >= 4 && ring_low_core_edges >= 8);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // a core reset in mid-traffic finds a coefficient word offered at its first edge
  function automatic void check_reset_in_traffic(input string run);
    if (!coef_offered_at_reset)
      fail($sformatf("%s: coef_valid low at the first edge of the core reset (cycle %0d), not in mid-traffic", run,
                     core_reset_first_cycle));
    else if (coef_taken_at_reset)
      coef_resets_with_word++;
  endfunction

  function automatic void check_words_at_reset(input string run, input int resets);
    note($sformatf("%s: %0d of %0d core resets took a coefficient word at their first edge", run,
                   coef_resets_with_word, resets));
    if (coef_resets_with_word == 0) fail($sformatf("%s: no core reset took a coefficient word at its first edge", run));
  endfunction

  task automatic core_reset_min();
    safe_point();
    assert_core_reset();
    release_core_reset_min();
  endtask

  task automatic ring_reset_min();
    safe_point();
    rst_ring_n = 1'b0;
    release_ring_reset_min();
    wait (!ring_rst_internal);
  endtask

  task automatic both_resets_min();
    safe_point();
    rst_ring_n = 1'b0;
    assert_core_reset();
    fork
      release_core_reset_min();
      release_ring_reset_min();
    join
    wait (!core_rst_internal && !ring_rst_internal);
  endtask

  // the pins fall after time 0, so that the synchronizers see an edge from any start state
  task automatic power_on_reset();
    #0.2;
    core_reset_seen = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_wait(2);
    fork
      release_core_reset_min();
      release_ring_reset_min();
    join
    wait (!core_rst_internal && !ring_rst_internal);
    core_wait(4);
  endtask

  // ring transfers of this node
  task automatic ring_request(input logic [39:0] word, output int tag);
    @(negedge clk_ring);
    own_request_word = word;
    own_request_word[35:32] = 4'(lead_nodes);
    own_request_tag = own_request_count + 1;
    tag = own_request_tag;
    own_request_count++;
    wait (own_request_served == own_request_count);
  endtask

  function automatic bit take_event(input int tag, output logic [63:0] event_word);
    for (int i = 0; i < own_events.size(); i++) begin
      if (int'(own_events[i][63:32]) == tag) begin
        event_word = own_events[i];
        own_events.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // event kind in [31:30], status in [29:28], data in [23:0]
  task automatic next_own_event(input int tag, output logic [31:0] event_word, input int timeout);
    longint deadline;
    logic [63:0] entry;
    deadline = ring_cycle + timeout;
    while (!take_event(tag, entry)) begin
      if (ring_cycle >= deadline) begin
        fail($sformatf("no ring response within %0d ring cycles", timeout));
        event_word = {2'(EVENT_LOST), 2'b11, 28'd0};
        return;
      end
      @(posedge clk_ring);
    end
    event_word = entry[31:0];
  endtask

  // status 2'b11 stands for a transfer lost in a ring reset
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] addr, input logic [23:0] wdata,
                             input int tries, output logic [1:0] status, output logic [23:0] rdata);
    logic [31:0] event_word;
    int attempt;
    int tag;
    attempt = 0;
    status = 2'b11;
    rdata = '0;
    forever begin
      ring_request({kind, 2'b00, 4'd0, addr, wdata}, tag);
      next_own_event(tag, event_word, 64);
      if (event_word[31:30] == 2'(EVENT_TAKEN)) begin
        next_own_event(tag, event_word, 4000);
        status = event_word[31:30] == 2'(EVENT_RESPONSE) ? event_word[29:28] : 2'b11;
        rdata = event_word[23:0];
        return;
      end
      if (event_word[31:30] != 2'(EVENT_IMMEDIATE)) return;
      status = event_word[29:28];
      rdata = event_word[23:0];
      attempt++;
      if (attempt >= tries) return;
      ring_wait(1 + attempt % 4);
    end
  endtask

  // register access to the other instance of the pair, retried while it refuses
  task automatic other_access(input logic [1:0] kind, input logic [7:0] addr, input logic [23:0] data,
                              output logic [23:0] result);
    logic [39:0] response;
    longint deadline;
    result = '0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      other_responses.delete();
      @(negedge clk_ring);
      own_request_word = {kind, 2'b00, 4'(1 - node), addr, data};
      own_request_tag = -1;
      own_request_count++;
      wait (own_request_served == own_request_count);
      deadline = ring_cycle + 4000;
      while (other_responses.size() == 0 && ring_cycle < deadline) @(posedge clk_ring);
      if (other_responses.size() == 0) begin
        fail($sformatf("other instance: no response to address %02x", addr));
        return;
      end
      response = other_responses.pop_front();
      if (response[31:24] != addr) begin
        fail($sformatf("other instance: response %010x to a request for address %02x", response, addr));
        return;
      end
      if (response[37:36] == STATUS_DONE) begin
        if (kind == KIND_WRITE && response[23:0] != data)
          fail($sformatf("other instance: write response %010x lacks its data", response));
        result = response[23:0];
        return;
      end
      ring_wait(2);
    end
    fail($sformatf("other instance kept refusing address %02x", addr));
  endtask

  task automatic other_write(input logic [7:0] addr, input logic [23:0] data);
    logic [23:0] result;
    other_access(KIND_WRITE, addr, data, result);
  endtask

  task automatic other_expect(input logic [7:0] addr, input logic [23:0] expected, input string what);
    logic [23:0] result;
    other_access(KIND_READ, addr, 24'd0, result);
    if (result !== expected)
      fail($sformatf("other instance: register %02x (%s) reads %06x, expected %06x", addr, what, result, expected));
  endtask

  task automatic setup_other();
    logic [7:0] entry;
    logic [47:0] offset;
    logic [15:0] comp;
    other_active = 1'b1;
    other_ring = 1'b1;
    other_base = mode_base_now + 11'd1024;
    other_expect(REG_IDENT, IDENT, "ident");
    other_write(REG_MODE_BASE, {13'd0, other_base});
    other_expect(REG_MODE_BASE, {13'd0, other_base}, "mode_base");
    other_write(REG_CONTROL, 24'd1);
    for (int m = 0; m < MODES; m++) begin
      other_offset[m] = '0;
      other_comp[m] = 16'h4000;
    end
    for (int i = 0; i < 3; i++) begin
      entry = 8'(random_range(0, 255));
      offset = random_offset();
      comp = 16'(random32());
      other_offset[entry] = offset;
      other_comp[entry] = comp;
      other_write(REG_TABLE_ADDR, {16'd0, entry});
      other_write(REG_TABLE_COMP, {8'd0, comp});
      other_write(REG_TABLE_LO, offset[23:0]);
      other_write(REG_TABLE_HI, offset[47:24]);
      other_write(REG_TABLE_CMD, 24'd1);
    end
    // this instance's registers are unchanged by the other's traffic
    reg_expect(REG_MODE_BASE, {13'd0, mode_base_now}, "mode_base beside the other instance");
  endtask

  // the other instance's blocks against the frames that this one completed, in order
  task automatic check_other();
    logic [47:0] live_offset [MODES];
    logic [15:0] live_comp [MODES];
    int block;
    int wrong;
    block = 0;
    live_offset = table_offset;
    live_comp = table_comp;
    table_offset = other_offset;
    table_comp = other_comp;
    coef_rotation = 1;
    for (int f = 0; f < frames_total; f++) begin
      if (!frame_full[f]) continue;
      if (block >= other_blocks) break;
      compute_expect(f, frame_case_expect[f] >= 0 ? frame_zero_ok[f] && !frame_normal_ok[f] : frame_variant[f] == 2);
      wrong = 0;
      for (int m = 0; m < MODES; m++) begin
        if (other_values[block][m] !== expect_values[m]) begin
          if (wrong < 3)
            fail($sformatf("other instance: frame %0d mode %0d: %06x, expected %06x", f, m, other_values[block][m],
                           expect_values[m]));
          wrong++;
        end
      end
      block++;
    end
    coef_rotation = 0;
    table_offset = live_offset;
    table_comp = live_comp;
    if (other_blocks != complete_blocks || other_count != 0)
      fail($sformatf("other instance: %0d result blocks and %0d results, expected %0d blocks", other_blocks,
                     other_count, complete_blocks));
    other_expect(REG_FRAME_COUNT, 24'(other_blocks), "frame_count");
    note($sformatf("other instance: %0d frames checked", block));
  endtask

  function automatic void note_write(input logic [7:0] addr, input logic [23:0] data);
    case (addr)
      REG_CONTROL: begin
        if (data[0]) begin
          for (int m = 0; m < MODES; m++) begin
            table_offset[m] = '0;
            table_comp[m] = 16'h4000;
            table_known[m] = 1'b1;
          end
        end
      end
      REG_MODE_BASE: mode_base_now = data[10:0];
      REG_PROBE_COUNT: shadow_probe_count = data[3:0];
      REG_WINDOW: shadow_window = data[4:0] == 5'd0 ? 5'd1 : data[4:0];
      REG_ALPHA_SHIFT: shadow_alpha = data[3:0];
      REG_GAIN_SHIFT: shadow_gain_shift = data[5:0];
      REG_DITHER: shadow_dither = data;
      REG_TABLE_ADDR: shadow_table_addr = data[7:0];
      REG_TABLE_COMP: shadow_table_comp = data[15:0];
      REG_TABLE_LO: shadow_table_lo = data;
      REG_TABLE_HI: shadow_table_hi = data;
      REG_TABLE_CMD: begin
        if (data == 24'd1) begin
          table_offset[shadow_table_addr] = {shadow_table_hi, shadow_table_lo};
          table_comp[shadow_table_addr] = shadow_table_comp;
          table_known[shadow_table_addr] = 1'b1;
        end else if (data == 24'd2) begin
          {shadow_table_hi, shadow_table_lo} = table_offset[shadow_table_addr];
          shadow_table_comp = table_comp[shadow_table_addr];
        end
      end
      default: begin
        if (addr >= REG_PROBE_MODE && addr < REG_PROBE_MODE + 8) shadow_probe_mode[addr - REG_PROBE_MODE] = data[7:0];
        if (addr >= REG_PROBE_SCALE && addr < REG_PROBE_SCALE + 8) shadow_probe_scale[addr - REG_PROBE_SCALE] = data[15:0];
      end
    endcase
  endfunction

  // one process makes every register access, so that call sites stay small
  int reg_op_count = 0;
  int reg_op_done = 0;
  logic [1:0] reg_op_kind;
  logic [7:0] reg_op_addr;
  logic [23:0] reg_op_data;
  int reg_op_tries;
  logic [1:0] reg_op_status;
  logic [23:0] reg_op_result;

  initial begin : register_server
    forever begin
      wait (reg_op_count != reg_op_done);
      ring_access(reg_op_kind, reg_op_addr, reg_op_data, reg_op_tries, reg_op_status, reg_op_result);
      if (reg_op_kind == KIND_WRITE && reg_op_status == STATUS_DONE) note_write(reg_op_addr, reg_op_data);
      reg_op_done++;
    end
  end

  task automatic reg_access(input logic [1:0] kind, input logic [7:0] addr, input logic [23:0] data,
                            input int tries, output logic [1:0] status, output logic [23:0] result);
    reg_op_kind = kind;
    reg_op_addr = addr;
    reg_op_data = data;
    reg_op_tries = tries;
    reg_op_count++;
    wait (reg_op_done == reg_op_count);
    status = reg_op_status;
    result = reg_op_result;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [23:0] data);
    logic [1:0] status;
    logic [23:0] rdata;
    reg_access(KIND_WRITE, addr, data, 400, status, rdata);
    if (status != STATUS_DONE)
      fail($sformatf("register write %02x = %06x ended with status %0d", addr, data, status));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [23:0] data);
    logic [1:0] status;
    reg_access(KIND_READ, addr, 24'd0, 400, status, data);
    if (status != STATUS_DONE) fail($sformatf("register read %02x ended with status %0d", addr, status));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [23:0] expected, input string what);
    logic [23:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register %02x (%s) reads %06x, expected %06x", addr, what, data, expected));
  endtask

  task automatic wait_control_idle();
    logic [23:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_CONTROL, data);
      if (!data[0]) return;
    end
    fail("table init did not finish");
  endtask

  task automatic wait_gain_idle();
    logic [23:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_STATUS, data);
      if (!data[1]) return;
    end
    fail("gain update did not finish");
  endtask

  task automatic write_entry(input logic [7:0] mode, input logic [47:0] offset, input logic [15:0] comp);
    reg_write(REG_TABLE_ADDR, mode);
    reg_write(REG_TABLE_COMP, comp);
    reg_write(REG_TABLE_LO, offset[23:0]);
    reg_write(REG_TABLE_HI, offset[47:24]);
    reg_write(REG_TABLE_CMD, 24'd1);
  endtask

  // other values in the data registers show that a table read writes nothing
  task automatic check_entry(input logic [7:0] mode);
    reg_write(REG_TABLE_ADDR, mode);
    reg_write(REG_TABLE_COMP, ~table_comp[mode]);
    reg_write(REG_TABLE_LO, ~table_offset[mode][23:0]);
    reg_write(REG_TABLE_CMD, 24'd2);
    reg_expect(REG_TABLE_COMP, {8'd0, table_comp[mode]}, "table_comp");
    reg_expect(REG_TABLE_LO, table_offset[mode][23:0], "table_offset_lo");
    reg_expect(REG_TABLE_HI, table_offset[mode][47:24], "table_offset_hi");
  endtask

  function automatic logic [47:0] random_offset();
    int kind;
    logic [47:0] value;
    kind = random_range(0, 3);
    value = {random32(), random32()};
    case (kind)
      0: value = 48'($signed(value[20:0]));
      1: value = 48'($signed(value[34:0]));
      2: value = {2'b00, 1'b1, 45'd0} + 48'($signed(value[9:0]));
      default: value = {2'b11, 46'd0} + 48'($signed(value[9:0]));
    endcase
    return value;
  endfunction

  // the alignment quad either follows the first word at once or after four sweeps of lead
  task automatic start_pixels_at_once();
    logic [23:0] data;
    if (coef_first_seen) fail("bench: the first coefficient word is already in");
    align_on_first = 1'b1;
    next_quad_cycle = 64'h7FFFFFFFFFFF;
    pix_enable = 1'b1;
    coef_enable = 1'b1;
    wait (coef_first_seen);
    reg_read(REG_STATUS, data);
    if (!data[2]) fail($sformatf("status %06x lacks coef_seen", data));
  endtask

  task automatic start_pixels();
    logic [23:0] data;
    wait (coef_first_seen);
    reg_read(REG_STATUS, data);
    if (data[3:2] != 2'b01) fail($sformatf("status %06x before the alignment quad, expected coef_seen only", data));
    @(negedge clk_core);
    // four sweeps of lead fill the buffer before the first quad
    next_quad_cycle = (coef_first_cycle + 1100 > core_cycle + 2) ? coef_first_cycle + 1100 : core_cycle + 2;
    pix_enable = 1'b1;
  endtask

  function automatic bit required_done();
    for (int f = 0; f < frames_total; f++)
      if (frame_kind[f] == REQUIRED && !frame_full[f]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_frames_done(input int timeout);
    longint deadline;
    wait (next_quad >= quads_total);
    deadline = core_cycle + timeout;
    while (core_cycle < deadline && !required_done()) @(posedge clk_core);
    core_wait(300);
  endtask

  // wait until quad index (within frame f) has been sampled at the pins
  task automatic wait_quad(input int f, input int index);
    while (next_quad <= frame_first[f] + index) @(posedge clk_core);
    @(posedge clk_core);
  endtask

  function automatic longint quad_sample_time(input int f, input int index);
    return quad_time[frame_first[f] + index];
  endfunction

  task automatic own_setup(input int sources, input int entries);
    logic [7:0] mode;
    power_on_reset();
    make_coefficients(sources);
    reg_expect(REG_IDENT, IDENT, "ident");
    reg_expect(REG_WINDOW, 24'd1, "window_frames");
    reg_write(REG_CONTROL, 24'd1);
    wait_control_idle();
    for (int i = 0; i < entries; i++) begin
      mode = 8'(random_range(0, 255));
      write_entry(mode, random_offset(), 16'(random32()));
    end
    reg_write(REG_MODE_BASE, 24'(random_range(0, 2047)));
    check_entry(mode);
  endtask

  function automatic int required_count(input int first, input int last);
    int count;
    count = 0;
    for (int f = first; f <= last; f++) count += frame_full[f];
    return count;
  endfunction

  task automatic check_counters(input int abandoned);
    reg_expect(REG_FRAME_COUNT, 24'(complete_blocks), "frame_count");
    reg_expect(REG_ABANDONED, 24'(abandoned), "abandoned_frames");
  endtask

  // directed cases
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  logic [31:0] case_sizes [6];
  logic [51:0] case_pix [MAX_QUADS];
  logic [131:0] case_coef [MAX_SOURCES * 256];
  logic [35:0] case_expect_file [MAX_EXPECT];
  logic [31:0] case_regs_file [MAX_CASE_REGS];
  logic [31:0] case_reads_file [256];
  int case_source_next = 0;

  task automatic load_case(input string name, output int first_frame, output int frame_count);
    string directory;
    int quads;
    int words;
    int frames;
    int results;
    int sources;
    int f;
    int quad;
    int start;
    directory = {"tests/cases/", name, "/"};
    first_frame = frames_total;
    frame_count = 0;
    foreach (case_sizes[i]) case_sizes[i] = '0;
    if (!file_exists({directory, "sizes.hex"})) begin
      fail({"case files missing: ", directory});
      return;
    end
    $readmemh({directory, "sizes.hex"}, case_sizes);
    case_regs_total = int'(case_sizes[0]);
    quads = int'(case_sizes[1]);
    words = int'(case_sizes[2]);
    frames = int'(case_sizes[3]);
    results = int'(case_sizes[4]);
    case_reads_total = int'(case_sizes[5]);
    sources = words / 256;
    if (quads == 0 || frames == 0 || words % 256 != 0 || results != 256 * frames ||
        quads + quads_total + 1 > MAX_QUADS || case_source_next + sources > MAX_SOURCES ||
        case_expect_total + results > MAX_EXPECT || case_regs_total > MAX_CASE_REGS) begin
      fail($sformatf("case %s: sizes %0d quads, %0d words, %0d frames, %0d results do not fit", name, quads,
                     words, frames, results));
      return;
    end
    if (case_regs_total > 0) $readmemh({directory, "regs.hex"}, case_regs_file, 0, case_regs_total - 1);
    $readmemh({directory, "pix.hex"}, case_pix, 0, quads - 1);
    $readmemh({directory, "coef.hex"}, case_coef, 0, words - 1);
    $readmemh({directory, "expect.hex"}, case_expect_file, 0, results - 1);
    if (case_reads_total > 0) $readmemh({directory, "regread.hex"}, case_reads_file, 0, case_reads_total - 1);

    for (int i = 0; i < words; i++) coef_words[(case_source_next * 256) + i] = case_coef[i][127:0];
    for (int i = 0; i < results; i++) case_expect[case_expect_total + i] = case_expect_file[i];

    void'(add_boundary_frame());
    first_frame = frames_total;
    quad = 0;
    for (int k = 0; k < frames; k++) begin
      start = quad;
      while (quad < quads && !case_pix[quad][48]) quad++;
      if (quad >= quads) begin
        fail($sformatf("case %s: pix.hex ends inside frame %0d", name, k));
        return;
      end
      quad++;
      f = new_frame(quad - start, 0, REQUIRED);
      // a partial last batch needs its gap, and short frames leave room for the gain update
      quad_gap[frame_first[f] + frame_len[f] - 1] = 64 * ((4 - frame_len[f] % 4) % 4) + (frame_len[f] < 64 ? 2048 : 0);
      for (int i = 0; i < frame_len[f]; i++) quad_data[frame_first[f] + i] = case_pix[start + i][47:0];
      finish_frame(f);
      frame_source_base[f] = case_source_next;
      frame_case_expect[f] = case_expect_total + 256 * k;
      for (int s = 0; s < sources; s++) plan_sweep(case_source_next + s, s == 0);
    end
    if (quad != quads) fail($sformatf("case %s: %0d quads after the last frame", name, quads - quad));
    case_source_next += sources;
    case_expect_total += results;
    frame_count = frames;
  endtask

  task automatic run_case(input string name, input bit reset_first);
    int first;
    int count;
    logic [23:0] data;
    if (reset_first) both_resets_min();
    else power_on_reset();
    load_case(name, first, count);
    if (count == 0) return;
    for (int i = 0; i < case_regs_total; i++) begin
      reg_write(case_regs_file[i][31:24], case_regs_file[i][23:0]);
      if (case_regs_file[i][31:24] == REG_CONTROL && case_regs_file[i][0]) wait_control_idle();
    end
    if (NODES > 1 && test_name == "workload") setup_other();
    coef_enable = 1'b1;
    other_enable = other_active;
    realign_requests++;
    start_pixels();
    wait_frames_done(20000);
    wait_gain_idle();
    for (int i = 0; i < case_reads_total; i++) begin
      reg_read(case_reads_file[i][31:24], data);
      if (data !== case_reads_file[i][23:0])
        fail($sformatf("case %s: register %02x reads %06x, expected %06x", name, case_reads_file[i][31:24],
                       data, case_reads_file[i][23:0]));
    end
    reg_expect(REG_FRAME_COUNT, 24'(count), "frame_count");
    note($sformatf("case %s: %0d frames checked, worst latency %0d cycles", name, count, latency_max));
    case_last_first = first;
    case_last_count = count;
  endtask

  // runs
  task automatic run_workload();
    real macs;
    int passthrough;
    int first;
    int last;
    latency_check = 1'b1;
    ring_traffic_pct = 5;
    fork
      begin
        // a few upstream words before the first output pass measure the result chain
        core_wait(40);
        for (int i = 0; i < 4; i++) begin
          @(negedge clk_core);
          inject_result_cycle = core_cycle + 3;
          core_wait(20);
        end
      end
    join_none
    run_case("workload", 1'b0);
    if (other_active) check_other();
    first = case_last_first;
    last = case_last_first + case_last_count - 1;
    if (case_last_count < 2 || !frame_full[first] || !frame_full[last]) begin
      fail("workload: figures need the first and the last frame's results");
      return;
    end
    macs = 512.0 * real'(frame_len[first]) * real'(case_last_count - 1) /
           real'(frame_result_end[last] - frame_result_end[first]);
    passthrough = pix_latency_max;
    if (res_latency_max > passthrough) passthrough = res_latency_max;
    if (ring_latency_max > passthrough) passthrough = ring_latency_max;
    if (pix_latency_max == 0 || res_latency_max == 0 || ring_latency_max == 0)
      fail("workload: a pass-through chain carried no traffic");
    $display("pass-through: pixel %0d, result %0d, ring %0d cycles", pix_latency_max, res_latency_max,
             ring_latency_max);
    if (macs < 7.99) fail($sformatf("workload: %0.3f MACs per cycle, back-to-back frames need 8", macs));
    $display("FIGURE macs_per_cycle %0.3f", macs);
    $display("FIGURE frame_latency_cycles %0d", latency_max);
    // the block's figure is per instance, so the pair prints its own sum apart
    if (NODES == 1) $display("FIGURE passthrough_cycles %0d", passthrough);
    else $display("pass-through of the pair: %0d cycles", passthrough);
  endtask

  // with grouped set, the second case's quads come in groups of four two cycles apart,
  // the slope unit's limit, at the cadence's rate: every quad must still be scaled
  task automatic run_cases(input string first_case, input string second_case, input bit grouped);
    latency_check = 1'b1;
    ring_traffic_pct = 10;
    run_case(first_case, 1'b0);
    pix_enable = 1'b0;
    pix_grouped = grouped;
    run_case(second_case, 1'b1);
    if (grouped) begin
      note($sformatf("cases: %0d quads two cycles after the previous one", grouped_quads));
      if (grouped_quads == 0) fail("cases: no quad came two cycles after the previous one");
    end
  endtask

  // upstream results: 1,792 a frame, first with the gap of a row of eight, then without
  task automatic run_upstream();
    int f;
    int first;
    int last;
    int abandoned;
    logic [23:0] data;
    ring_traffic_pct = 10;
    upstream_hole_pct = 2;
    own_setup(16, 6);
    coef_enable = 1'b1;
    void'(add_boundary_frame());
    first = frames_total;
    for (int i = 0; i < 2; i++) void'(add_frame(64, 2048, REQUIRED));
    for (int i = 0; i < 4; i++) void'(add_frame(64, i == 3 ? 4096 : 0, i == 0 ? REQUIRED : OPTIONAL));
    last = add_frame(64, 0, REQUIRED);
    realign_requests++;
    start_pixels();
    for (f = first; f < last; f++) begin
      wait_quad(f, frame_len[f] - 2);
      add_burst(quad_sample_time(f, frame_len[f] - 2) + 64 + random_range(0, 200), 1792);
    end
    wait_frames_done(30000);
    abandoned = 0;
    for (f = first; f <= last; f++) if (frame_kind[f] == OPTIONAL && !frame_matched[f]) abandoned++;
    note($sformatf("upstream: %0d results passed, %0d frames abandoned", upstream_passed, abandoned));
    if (abandoned == 0) fail("upstream: back-to-back frames with upstream results abandoned no frame");
    reg_read(REG_STATUS, data);
    if (!data[0]) fail("upstream: overflow status bit not set");
    check_counters(abandoned);
  endtask

  // The output pass of frame f runs while upstream results fill seven slots of every eight.
  // Once the pass has read its last mode, and before that mode reaches the end of the
  // pass (pass_done), every slot is filled until the next frame's final sweep has begun.
  // That frame's pass is then requested while the tail of frame f's pass is held, with no
  // gain update running yet. It may start only one cycle after frame f's pass_done, when
  // the gain update raised there shows on gain_busy, so it uses the new compensations and
  // counts once in gain_late.
  // The pattern's free slots keep one phase to the frame's last quad, which makes the
  // pass's timing the same in every run: the pass reads mode 255 about when the 244th
  // result of the frame leaves the instance, and two free slots later it ends. The hold
  // starts HOLD_DELAY cycles after that result leaves, in the middle of that window. A
  // hold that starts too early keeps the pass from reading mode 255, and the next frame
  // overflows the batch queue. One that starts too late finds the gain update already
  // run, and gain_late stays 0. Either fails the run.
  localparam int HOLD_AFTER_RESULTS = 244;
  localparam int HOLD_DELAY = 13;

  task automatic hold_pass_tail(input int f);
    wait_quad(f, frame_len[f] - 1);
    if (block_pos != 0) fail($sformatf("stalls: results of another frame still out when frame %0d ended", f));
    pattern_period = 8;
    pattern_phase = quad_sample_time(f, frame_len[f] - 1);
    pattern_from = core_cycle + 16;
    pattern_to = 64'h7FFFFFFFFFFF;
    while (block_pos < HOLD_AFTER_RESULTS) @(posedge clk_core);
    // results reach the bench two cycles later through each instance after this one
    hold_from = core_cycle + HOLD_DELAY - 2 * trail_nodes;
    hold_to = 64'h7FFFFFFFFFFF;
    pattern_to = hold_from;
    wait_quad(f + 1, frame_len[f + 1] - 1);
    core_wait(300);
    hold_to = core_cycle + 1;
    if (frame_full[f] || block_pos < HOLD_AFTER_RESULTS)
      fail($sformatf("stalls: the hold did not keep the last results of frame %0d (%0d out)", f, block_pos));
  endtask

  // upstream bursts stall the output pass at random phases, and a hold of the end of
  // one pass, with a gain update after every pass
  task automatic run_stalls();
    int first;
    int held;
    int length;
    longint last_time;
    logic [47:0] offset;
    logic [7:0] probe_mode;
    logic [23:0] data;
    ring_traffic_pct = 10;
    own_setup(17, 6);

    // two probes on modes with small coefficients, so that the offsets set their captures,
    // and a window of one frame
    for (int p = 0; p < 2; p++) begin
      probe_mode = p == 0 ? 8'd28 : 8'd112;
      offset = -((48'd1 << 27) + 48'(random32() % 32'h01000000));
      write_entry(probe_mode, offset, 16'(random_range(16'h3000, 16'h5000)));
      reg_write(REG_PROBE_MODE + 8'(p), {16'd0, probe_mode});
      reg_write(REG_PROBE_SCALE + 8'(p), 24'(random_range(16'h2000, 16'h4000)));
    end
    reg_write(REG_DITHER, 24'hFFFFFF);
    reg_write(REG_ALPHA_SHIFT, 24'd1);
    reg_write(REG_GAIN_SHIFT, 24'd28);
    reg_write(REG_PROBE_COUNT, 24'd2);

    void'(add_boundary_frame());
    first = frames_total;
    for (int i = 0; i < 4; i++) begin
      length = random_range(64, 67);
      void'(add_frame(length, 1024 + 64 * ((4 - length % 4) % 4), REQUIRED));
    end
    // the gap of a row of eight, then a frame whose final sweep finds the held tail
    held = add_frame(64, 2048, REQUIRED);
    void'(add_frame(64, 1024, REQUIRED));
    realign_requests++;
    start_pixels_at_once();
    for (int f = first; f < held; f++) begin
      wait_quad(f, frame_len[f] - 2);
      last_time = quad_sample_time(f, frame_len[f] - 2) + 64;
      for (int b = 0; b < 8; b++) add_burst(last_time + 40 * b + random_range(-20, 40), random_range(1, 40));
      add_burst(last_time + 240 + random_range(0, 60), random_range(8, 40));
    end
    hold_pass_tail(held);
    wait_frames_done(20000);
    wait_gain_idle();
    check_gain_registers();
    reg_read(REG_STATUS, data);
    if (data[0]) fail("stalls: overflow status bit set");
    check_counters(0);
    reg_expect(REG_GAIN_LATE, 24'd1, "gain_late after a pass requested while the previous one was held");
  endtask

  // register map: reset values, then address, value written and value read back
  task automatic map_read(input bit other, input logic [7:0] addr, output logic [23:0] data);
    if (other) other_access(KIND_READ, addr, 24'd0, data);
    else reg_read(addr, data);
  endtask

  task automatic map_write(input bit other, input logic [7:0] addr, input logic [23:0] data);
    logic [23:0] result;
    if (other) other_access(KIND_WRITE, addr, data, result);
    else reg_write(addr, data);
  endtask

  // the map of this instance, or of the other instance of the pair
  task automatic register_map_checks(input bit other);
    string who;
    logic [31:0] resets [$];
    logic [55:0] writes [$];
    logic [23:0] data;
    who = other ? "other instance: " : "";
    resets = '{{REG_IDENT, IDENT}, {REG_CONTROL, 24'd0}, {REG_MODE_BASE, 24'd0}, {REG_STATUS, 24'd0},
               {REG_ABANDONED, 24'd0}, {REG_GAIN_LATE, 24'd0}, {REG_FRAME_COUNT, 24'd0},
               {REG_PROBE_COUNT, 24'd0}, {REG_WINDOW, 24'd1}, {REG_DITHER, 24'd0}, {REG_ALPHA_SHIFT, 24'd0},
               {REG_GAIN_SHIFT, 24'd0}, {REG_TABLE_ADDR, 24'd0}, {REG_TABLE_COMP, 24'd0},
               {REG_TABLE_LO, 24'd0}, {REG_TABLE_HI, 24'd0}, {8'h07, 24'd0}, {8'h0D, 24'd0}, {8'h35, 24'd0},
               {8'h80, 24'd0}, {8'hFF, 24'd0}};
    for (int p = 0; p < 8; p++) begin
      resets.push_back({REG_PROBE_MODE + 8'(p), 24'd0});
      resets.push_back({REG_PROBE_SCALE + 8'(p), 24'd0});
      resets.push_back({REG_PROBE_GAIN + 8'(p), 24'h400000});
      resets.push_back({REG_PROBE_COMP + 8'(p), 24'h004000});
    end
    foreach (resets[i]) begin
      map_read(other, resets[i][31:24], data);
      if (data !== resets[i][23:0])
        fail($sformatf("%sregister %02x reads %06x after reset, expected %06x", who, resets[i][31:24], data,
                       resets[i][23:0]));
    end

    // field widths, read-only registers and unlisted addresses
    writes = '{{REG_MODE_BASE, 24'hFFFFFF, 24'h0007FF}, {REG_PROBE_COUNT, 24'hFFFFFF, 24'h00000F},
               {REG_PROBE_COUNT, 24'd12, 24'd12}, {REG_PROBE_COUNT, 24'd0, 24'd0},
               {REG_WINDOW, 24'hFFFFFF, 24'h00001F}, {REG_WINDOW, 24'd0, 24'd1},
               {REG_DITHER, 24'hFFFFFF, 24'hFFFFFF}, {REG_ALPHA_SHIFT, 24'hFFFFFF, 24'h00000F},
               {REG_GAIN_SHIFT, 24'hFFFFFF, 24'h00003F}, {REG_PROBE_MODE + 8'd5, 24'hFFFFFF, 24'h0000FF},
               {REG_PROBE_SCALE + 8'd3, 24'hFFFFFF, 24'h00FFFF}, {REG_PROBE_SCALE + 8'd3, 24'd0, 24'd0},
               {REG_TABLE_ADDR, 24'hFFFFFF, 24'h0000FF}, {REG_TABLE_COMP, 24'hFFFFFF, 24'h00FFFF},
               {REG_TABLE_LO, 24'hA5C3E1, 24'hA5C3E1}, {REG_TABLE_HI, 24'h1E3C5A, 24'h1E3C5A},
               {REG_IDENT, 24'h123456, IDENT}, {REG_PROBE_GAIN + 8'd2, 24'h123456, 24'h400000},
               {REG_PROBE_COMP + 8'd6, 24'h123456, 24'h004000}, {REG_FRAME_COUNT, 24'h123456, 24'd0},
               {REG_STATUS, 24'hFFFFFF, 24'd0}, {8'h07, 24'h123456, 24'd0}, {8'h3F, 24'h123456, 24'd0}};
    // read twice, because a read must not change a register
    foreach (writes[i]) begin
      map_write(other, writes[i][55:48], writes[i][47:24]);
      for (int k = 0; k < 2; k++) begin
        map_read(other, writes[i][55:48], data);
        if (data !== writes[i][23:0])
          fail($sformatf("%sregister %02x reads %06x after a write of %06x, expected %06x", who, writes[i][55:48],
                         data, writes[i][47:24], writes[i][23:0]));
      end
    end
    map_read(other, REG_TABLE_CMD, data);
  endtask

  task automatic check_gain_registers();
    for (int p = 0; p < 8; p++) begin
      reg_expect(REG_PROBE_GAIN + 8'(p), gain_state[p], "probe_gain");
      reg_expect(REG_PROBE_COMP + 8'(p), {8'd0, gain_comp_value[p]}, "probe_comp");
    end
  endtask

  // write one entry while the update after frame f runs, and check that it stands
  task automatic write_during_update(input int f, input bit retry_test, input logic [7:0] mode);
    logic [23:0] data;
    logic [47:0] offset;
    logic [15:0] comp;
    logic [31:0] event_word;
    int table_tag;
    int tag;
    offset = random_offset();
    comp = 16'(random32());
    while (!frame_full[f]) @(posedge clk_core);
    reg_write(REG_TABLE_ADDR, mode);
    reg_write(REG_TABLE_COMP, comp);
    reg_write(REG_TABLE_LO, offset[23:0]);
    reg_write(REG_TABLE_HI, offset[47:24]);
    reg_read(REG_STATUS, data);
    if (!data[1]) fail($sformatf("ring: gain_busy clear %0d cycles after frame %0d's results", core_cycle - frame_result_end[f], f));
    ring_request({KIND_WRITE, 2'b00, 4'd0, REG_TABLE_CMD, 24'd1}, table_tag);
    next_own_event(table_tag, event_word, 64);
    if (event_word[31:30] != 2'(EVENT_TAKEN)) fail("ring: table write during an update was not taken");
    if (retry_test) begin
      ring_wait(6);
      ring_request({KIND_READ, 2'b00, 4'd0, REG_IDENT, 24'd0}, tag);
      next_own_event(tag, event_word, 64);
      if (event_word[31:30] != 2'(EVENT_IMMEDIATE) || event_word[29:28] != STATUS_RETRY)
        fail("ring: a second request to a busy node did not get the retry status");
      ring_request({KIND_WRITE, 2'b00, 4'd0, REG_MODE_BASE, 24'h000555}, tag);
      next_own_event(tag, event_word, 64);
      if (event_word[31:30] != 2'(EVENT_IMMEDIATE) || event_word[29:28] != STATUS_RETRY)
        fail("ring: a second write to a busy node did not get the retry status");
    end
    next_own_event(table_tag, event_word, 4000);
    if (event_word[31:30] != 2'(EVENT_RESPONSE) || event_word[29:28] != STATUS_DONE)
      fail("ring: table write during an update did not complete");
    note_write(REG_TABLE_CMD, 24'd1);
    reg_read(REG_STATUS, data);
    if (data[1]) fail("ring: a table write completed while the update still ran");
    if (frame_sent(f + 1)) fail($sformatf("ring: table write finished after frame %0d ended", f + 1));
    check_entry(mode);
    check_gain_registers();
    reg_expect(REG_MODE_BASE, {13'd0, mode_base_now}, "mode_base after refused writes");
  endtask

  // A ring reset drops a table write that waits for a table init. The init
  // writes the 256 entries one in each cycle (no output pass runs here), so it
  // ends no earlier than 256 cycles after its request reached the node. The
  // ring reset must cut the write before that, and no request may reach the
  // core until the init has ended, since a new request also ends the wait.
  task automatic ring_reset_cuts_table_write(input int delay);
    logic [23:0] data;
    logic [31:0] event_word;
    logic [7:0] entry;
    longint init_cycle;
    longint reset_cycle;
    int tag;
    entry = 8'(random_range(0, 255));
    reg_write(REG_TABLE_ADDR, {16'd0, entry});
    reg_write(REG_TABLE_COMP, 24'h00ABCD);
    reg_write(REG_TABLE_LO, 24'h123456);
    reg_write(REG_TABLE_HI, 24'h000789);
    init_cycle = core_cycle;
    reg_write(REG_CONTROL, 24'd1);
    ring_request({KIND_WRITE, 2'b00, 4'd0, REG_TABLE_CMD, 24'd1}, tag);
    next_own_event(tag, event_word, 64);
    if (event_word[31:30] != 2'(EVENT_TAKEN)) fail("ring: table write during a table init was not taken");
    ring_wait(delay);
    safe_point();
    reset_cycle = core_cycle;
    rst_ring_n = 1'b0;
    release_ring_reset_min();
    wait (!ring_rst_internal);
    next_own_event(tag, event_word, 64);
    if (event_word[31:30] != 2'(EVENT_LOST)) fail("ring: a transfer taken before a ring reset was answered");
    // the core sees req fall within a ring period and three core edges of the pin
    if (reset_cycle + 9 >= init_cycle + 256)
      fail($sformatf("ring: the ring reset came %0d cycles after the table init was requested, too late to cut a waiting write",
                     reset_cycle - init_cycle));
    core_wait(512);
    reg_read(REG_CONTROL, data);
    if (data[0]) fail("ring: table init still running 512 cycles after a ring reset, so the cut write was not shown to be dropped");
    check_entry(entry);
    note($sformatf("ring: table write cut by a ring reset %0d cycles after the table init was requested", reset_cycle - init_cycle));
  endtask

  task automatic run_ring();
    int first;
    int f;
    int tag;
    logic [1:0] status;
    logic [23:0] data;
    logic [31:0] event_word;
    logic [7:0] probe_modes [8];
    logic [47:0] offset;
    logic [15:0] scale;
    int count;
    ring_traffic_pct = 25;
    power_on_reset();
    make_coefficients(16);
    register_map_checks(1'b0);
    if (NODES > 1) begin
      other_ring = 1'b1;
      register_map_checks(1'b1);
    end
    reg_write(REG_CONTROL, 24'd1);
    wait_control_idle();
    for (int i = 0; i < 6; i++) write_entry(8'(random_range(0, 255)), random_offset(), 16'(random32()));
    reg_write(REG_MODE_BASE, 24'(random_range(0, 2047)));

    // eight probes on modes with small coefficients, so that the offsets set their captures;
    // probe 2 saturates its capture, probe 5 clamps its gain at 0 and probe 6 at 65535
    count = 0;
    for (int m = 0; m < MODES; m += 14) begin
      if (count < 8 && random_range(0, 18 - m / 14) < 8 - count) probe_modes[count++] = 8'(m);
    end
    for (int p = 0; p < 8; p++) begin
      case (p)
        2: begin offset = -(48'd1 << 40); scale = 16'h1000; end
        5: begin offset = 48'd1 << 27; scale = 16'(random_range(16'h2000, 16'hC000)); end
        6: begin offset = -(48'd1 << 29); scale = 16'hFFFF; end
        default: begin offset = -((48'd1 << 27) + 48'(random32() % 32'h01000000)); scale = 16'(random_range(16'h2000, 16'hC000)); end
      endcase
      write_entry(probe_modes[p], offset, 16'(random_range(16'h3000, 16'h5000)));
      reg_write(REG_PROBE_MODE + 8'(p), {16'd0, probe_modes[p]});
      reg_write(REG_PROBE_SCALE + 8'(p), {8'd0, scale});
    end
    reg_write(REG_WINDOW, 24'd2);
    reg_write(REG_DITHER, {random32()} | 24'd3);
    reg_write(REG_ALPHA_SHIFT, 24'd1);
    reg_write(REG_GAIN_SHIFT, 24'd28);
    reg_write(REG_PROBE_COUNT, 24'd12);

    coef_enable = 1'b1;
    void'(add_boundary_frame());
    first = frames_total;
    for (int i = 0; i < 6; i++) void'(add_frame(64, 0, REQUIRED));
    realign_requests++;
    start_pixels();

    write_during_update(first + 1, 1'b1, 8'(random_range(0, 255)));

    // table init while an output pass runs
    f = first + 2;
    wait_quad(f, frame_len[f] - 1);
    mix_offset = table_offset;
    mix_comp = table_comp;
    frame_table_mix[f] = 1'b1;
    reg_write(REG_CONTROL, 24'd1);
    wait_control_idle();
    write_during_update(first + 3, 1'b0, 8'(random_range(0, 255)));

    // table init just before the final sweep: the output pass waits for it
    f = first + 5;
    wait_quad(f, 60);
    reg_write(REG_CONTROL, 24'd1);
    if (frame_sent(f)) fail("ring: table init started after the frame's last quad");
    wait_control_idle();

    wait_frames_done(20000);
    wait_gain_idle();
    check_gain_registers();
    reg_expect(REG_GAIN_LATE, 24'd1, "gain_late after a table init ahead of an output pass");
    reg_write(REG_GAIN_LATE, 24'd7);
    reg_expect(REG_GAIN_LATE, 24'd0, "gain_late after a write");
    check_counters(0);

    // a ring reset drops a table write that waits for a table init, at eight
    // points of the wait
    for (int delay = 3; delay <= 10; delay++) ring_reset_cuts_table_write(delay);

    // a transfer outstanding when the core enters reset comes back with the core-in-reset status
    reg_write(REG_CONTROL, 24'd1);
    ring_request({KIND_WRITE, 2'b00, 4'd0, REG_TABLE_CMD, 24'd2}, tag);
    next_own_event(tag, event_word, 64);
    if (event_word[31:30] != 2'(EVENT_TAKEN)) fail("ring: table read during a table init was not taken");
    ring_wait(2);
    safe_point();
    assert_core_reset();
    next_own_event(tag, event_word, 400);
    if (event_word[31:30] != 2'(EVENT_RESPONSE) || event_word[29:28] != STATUS_CORE_RESET)
      fail("ring: an outstanding transfer cut by a core reset did not return the core-in-reset status");

    // a request while the core is in reset is answered in its own slot
    ring_wait(5);
    ring_request({KIND_READ, 2'b00, 4'd0, REG_IDENT, 24'd0}, tag);
    next_own_event(tag, event_word, 64);
    if (event_word[31:30] != 2'(EVENT_IMMEDIATE) || event_word[29:28] != STATUS_CORE_RESET)
      fail("ring: a request during core reset did not get the core-in-reset status in its slot");
    release_core_reset_min();
    reg_access(KIND_READ, REG_MODE_BASE, 24'd0, 400, status, data);
    if (status != STATUS_DONE || data != 24'd0) fail("ring: mode_base not at its reset value after a core reset");
    reg_expect(REG_PROBE_COUNT, 24'd0, "probe_count after a core reset");
    reg_expect(REG_PROBE_GAIN, 24'h400000, "probe_gain after a core reset");
    note($sformatf("ring: %0d retry and %0d core-in-reset responses in their slots", immediate_retries,
                   immediate_core_resets));
  endtask

  // core reset in mid-sweep, then within the last 16 quads with the next frame's first sweep buffered
  task automatic run_realign();
    int first;
    int f;
    logic [10:0] base;
    logic [23:0] data;
    ring_traffic_pct = 10;
    own_setup(16, 6);
    base = mode_base_now;
    coef_enable = 1'b1;
    void'(add_boundary_frame());
    first = frames_total;
    for (int i = 0; i < 8; i++) void'(add_frame(64, 0, REQUIRED));
    realign_requests++;
    start_pixels();

    f = first + 1;
    wait_quad(f, random_range(20, 40));
    core_wait(random_range(0, 40));
    core_reset_min();
    check_reset_in_traffic("realign");
    realign_requests++;
    reg_write(REG_MODE_BASE, {13'd0, base});

    f = first + 4;
    // after a realignment the stream's frames pair with the pixel frames from realigned_frame on
    while (next_quad <= frame_first[f] + frame_len[f] - 16 ||
           coef_first_total <= realigned_first_word + (f + 1 - realigned_frame)) @(posedge clk_core);
    if (next_quad > frame_first[f] + frame_len[f] - 2)
      fail("realign: the next frame's first sweep came too late for a reset within the last 16 quads");
    wait_quad(f, frame_len[f] - 3);
    core_reset_min();
    check_reset_in_traffic("realign");
    check_words_at_reset("realign", 2);
    realign_requests++;
    reg_write(REG_MODE_BASE, {13'd0, base});
    wait_frames_done(20000);
    reg_read(REG_STATUS, data);
    if (data[3:2] != 2'b11) fail($sformatf("realign: status %06x lacks coef_seen and pixel_running", data));
    check_counters(0);
  endtask

  // resets of each domain, alone and together, across a ring transfer
  int transfer_cycles = 12;

  task automatic keep_frames_coming();
    while (quads_total - next_quad < 80) void'(add_frame(64, 0, REQUIRED));
  endtask

  task automatic reset_in_transfer(input int kind, input int delay);
    logic [23:0] value;
    logic [23:0] old_value;
    logic [23:0] data;
    logic [1:0] status;
    logic [31:0] event_word;
    bit written;
    int tag;
    value = random32();
    reg_read(REG_DITHER, old_value);
    ring_request({KIND_WRITE, 2'b00, 4'd0, REG_DITHER, value}, tag);
    @(posedge clk_ring);
    // counted from the edge at which the request reaches the node under test
    ring_wait(delay + 2 * lead_nodes);
    #(real'(random_range(5, 90)) * 0.05);
    safe_point();
    if (kind != 1) rst_ring_n = 1'b0;
    if (kind != 0) assert_core_reset();
    fork
      if (kind != 1) release_ring_reset_min();
      if (kind != 0) release_core_reset_min();
    join
    if (kind != 0) check_reset_in_traffic("resets");

    // a quad, an upstream result and a ring request in the first cycle after the reset ends
    if (kind != 0) begin
      inject_quad_cycle = core_reset_end_cycle + RELEASE_EDGES;
      inject_result_cycle = core_reset_end_cycle + RELEASE_EDGES;
    end
    if (kind != 1) repeat (RELEASE_EDGES - 1) @(posedge clk_ring);
    reg_access(KIND_READ, REG_DITHER, 24'd0, 1, status, data);

    // the cut transfer ends with a response or is lost with the ring reset
    written = 1'b0;
    next_own_event(tag, event_word, 600);
    if (event_word[31:30] == 2'(EVENT_TAKEN)) next_own_event(tag, event_word, 600);
    if (event_word[31:30] == 2'(EVENT_RESPONSE) && event_word[29:28] == STATUS_DONE) written = 1'b1;
    if (kind == 1 && event_word[31:30] == 2'(EVENT_LOST)) fail("resets: a core reset alone lost a ring transfer");
    if (kind == 1 && event_word[31:30] == 2'(EVENT_IMMEDIATE)) fail("resets: a transfer taken before a core reset was answered in its slot");

    // a word offered in the first cycle after a core reset is taken when coef_ready rises
    if (kind != 0 && coef_offered_after_reset) begin
      coef_offers_after_reset++;
      if (coef_taken_after_reset != core_reset_end_cycle + RELEASE_EDGES + 1)
        fail($sformatf("resets: the word offered in the first cycle after a core reset was taken %0d cycles after it",
                       coef_taken_after_reset - core_reset_end_cycle - RELEASE_EDGES));
    end

    if (status != STATUS_DONE) reg_read(REG_DITHER, data);
    if (kind == 0) begin
      if (written ? data !== value : (data !== value && data !== old_value))
        fail($sformatf("resets: dither_pattern %06x after a ring reset, written %06x over %06x (%s)", data, value,
                       old_value, written ? "done" : "cut"));
    end else if (data !== 24'd0) begin
      fail($sformatf("resets: dither_pattern %06x after a core reset, expected 0", data));
    end
  endtask

  // coef_ready still holds at the first edge of a reset, and the coef_first word taken there has no effect
  task automatic reset_on_first_word();
    logic [23:0] data;
    realtime now;
    longint deadline;
    deadline = core_cycle + 20000;
    forever begin
      keep_frames_coming();
      @(negedge clk_core);
      #0.05;
      now = $realtime;
      if (coef_valid && coef_first && coef_ready) begin
        // away from ring edges, as safe_point
        if (now - ring_rise_time <= 0.1 || ring_rise_time + 5.0 - now <= 0.1) #0.25;
        break;
      end
      if (core_cycle > deadline) begin
        fail("resets: no coef_first word was offered while coef_ready was high");
        return;
      end
    end
    note("resets: core reset at the edge that takes a coef_first word");
    assert_core_reset();
    release_core_reset_min();
    if (!coef_taken_at_reset || !coef_first_at_reset)
      fail("resets: the coef_first word was not taken at the first edge of the core reset");
    reg_read(REG_STATUS, data);
    if (data[2]) fail("resets: a coef_first word taken at the first edge of a core reset set coef_seen");
  endtask

  task automatic run_resets();
    logic [23:0] data;
    logic [1:0] status;
    longint start;
    logic [10:0] base;
    ring_traffic_pct = 20;
    upstream_background_pct = 5;
    own_setup(16, 6);
    base = mode_base_now;
    coef_enable = 1'b1;
    void'(add_boundary_frame());
    for (int i = 0; i < 2; i++) void'(add_frame(64, 0, REQUIRED));
    realign_requests++;
    start_pixels();

    // length of a transfer in ring cycles
    wait_quad(frames_total - 2, 10);
    start = ring_cycle;
    reg_read(REG_IDENT, data);
    transfer_cycles = int'(ring_cycle - start) + 4;
    if (transfer_cycles > 24) transfer_cycles = 24;
    note($sformatf("resets: a register read takes %0d ring cycles, reset points 0 to %0d", ring_cycle - start,
                   transfer_cycles));

    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= transfer_cycles; delay++) begin
        keep_frames_coming();
        reset_in_transfer(kind, delay);
      end
      if (kind == 0 && required_count(0, frames_total - 1) == 0)
        fail("resets: no frame completed while the ring was reset");
    end

    note($sformatf("resets: %0d core resets with a coefficient word offered in the first cycle after them",
                   coef_offers_after_reset));
    if (coef_offers_after_reset == 0) fail("resets: no coefficient word was offered in the first cycle after a core reset");
    check_words_at_reset("resets", 2 * (transfer_cycles + 1));
    reset_on_first_word();

    // realignment after the last core reset
    for (int i = 0; i < 3; i++) void'(add_frame(64, 0, REQUIRED));
    realign_requests++;
    reg_write(REG_MODE_BASE, {13'd0, base});
    wait_frames_done(20000);
    check_counters(0);
  endtask

  // overflow with the dropped batch the first, a middle and the last of a frame,
  // then a short stream
  longint schedule_start = 0;
  int schedule_frame = 0;

  function automatic longint predicted_time(input int f, input int index);
    longint time_value;
    time_value = schedule_start;
    for (int g = schedule_frame; g < f; g++)
      time_value += 64 * frame_len[g] + quad_gap[frame_first[g] + frame_len[g] - 1];
    return time_value + 64 * index;
  endfunction

  // the batch three ahead of the target holds the queue full: its sweep starts late
  // a margin ends the pause early enough that the queue holds three batches and drops none
  task automatic target_drop(input int f, input int batch, input int slot, input int margin);
    int sweep;
    longint drop_time;
    if (batch >= 3) sweep = frame_plan_start[f] + batch - 3;
    else sweep = frame_plan_start[f - 1] + (frame_len[f - 1] + 3) / 4 - 3 + batch;
    drop_time = predicted_time(f, 4 * batch + 3) + 8;
    pause_until[slot] = drop_time - 396 - margin;
    pause_pos[slot] = longint'(sweep) * 256;
  endtask

  task automatic run_overflow();
    int first;
    int targets [3];
    int hold;
    int short_stream;
    logic [23:0] data;
    ring_traffic_pct = 10;
    own_setup(32, 6);
    coef_enable = 1'b1;
    void'(add_boundary_frame());
    first = frames_total;
    void'(add_frame(64, 0, REQUIRED));
    targets[0] = add_frame(64, 2048, FORBIDDEN);
    targets[1] = add_frame(64, 2048, FORBIDDEN);
    targets[2] = add_frame(64, 2048, FORBIDDEN);
    hold = add_frame(64, 2048, REQUIRED);
    void'(add_frame(64, 0, REQUIRED));
    void'(add_frame(64, 0, REQUIRED));

    // A stream of 10 sweeps for 16 batches, followed by the next frame's stream.
    // Batch 10 is dropped, and the source never sends its sweep. Neighbouring
    // frames take their coefficients from different sources, so a frame paired
    // with a neighbour's stream fails.
    short_stream = add_streamed_frame(4096, FORBIDDEN, 16, 10);
    void'(add_streamed_frame(4096, OPTIONAL, 0, 16));
    for (int i = 0; i < 3; i++) void'(add_streamed_frame(4096, REQUIRED, i % 2 == 0 ? 16 : 0, 16));
    realign_requests++;
    start_pixels();

    wait_quad(first, 0);
    schedule_frame = first;
    schedule_start = quad_sample_time(first, 0);
    target_drop(targets[0], 0, 0, 0);
    target_drop(targets[1], 7, 1, 0);
    target_drop(targets[2], 15, 2, 0);
    target_drop(hold, 7, 3, 200);
    target_drop(short_stream, 10, 4, 0);

    for (int i = 0; i < 3; i++) begin
      while (!frame_sent(targets[i])) @(posedge clk_core);
      core_wait(1500);
      if (pause_reached[i] < 0 || pause_reached[i] >= pause_until[i])
        fail($sformatf("overflow: the coefficient pause for frame %0d did not take effect", targets[i]));
      reg_read(REG_STATUS, data);
      if (!data[0]) fail($sformatf("overflow: status bit not set after frame %0d", targets[i]));
      reg_expect(REG_ABANDONED, 24'(i + 1), "abandoned_frames");
    end
    while (!frame_sent(hold)) @(posedge clk_core);
    core_wait(1500);
    if (pause_reached[3] < 0 || pause_reached[3] >= pause_until[3])
      fail($sformatf("overflow: the coefficient pause for frame %0d did not take effect", hold));
    reg_expect(REG_ABANDONED, 24'd3, "abandoned_frames after a full queue that dropped nothing");
    while (!frame_sent(short_stream)) @(posedge clk_core);
    core_wait(1500);
    if (pause_reached[4] < 0 || pause_reached[4] >= pause_until[4])
      fail($sformatf("overflow: the coefficient pause for frame %0d did not take effect", short_stream));
    reg_expect(REG_ABANDONED, 24'd4, "abandoned_frames after the short stream");
    wait_frames_done(20000);
    reg_expect(REG_FRAME_COUNT, 24'(complete_blocks), "frame_count");

    // sticky bit and counter clear
    reg_write(REG_STATUS, 24'd1);
    reg_read(REG_STATUS, data);
    if (data[0]) fail("overflow: status bit did not clear on a write of 1");
    reg_write(REG_ABANDONED, 24'h000123);
    reg_expect(REG_ABANDONED, 24'd0, "abandoned_frames after a write");
  endtask

  // batch and sweep pairing with an extra and a missing sweep, then a long stream
  // whose next frame loses its first batch
  task automatic run_pairing();
    int first;
    int f;
    int spare;
    int stream [32];
    int count;
    int long_stream;
    logic [23:0] data;
    ring_traffic_pct = 10;
    spare = 16;
    own_setup(33, 6);
    void'(add_boundary_frame());
    first = frames_total;
    for (int k = 0; k < 7; k++) begin
      f = new_frame(64, 0, k == 3 ? FORBIDDEN : REQUIRED);
      for (int i = 0; i < frame_len[f]; i++) quad_data[frame_first[f] + i] = random_quad(0);
      finish_frame(f);
      count = 0;
      for (int b = 0; b < 16; b++) begin
        if (k == 1 && b == 5) stream[count++] = spare;
        if (k == 5 && b == 3) stream[count++] = spare;
        if (k == 3 && b == 9) continue;
        if (k == 5 && b == 10) continue;
        stream[count++] = b;
      end
      for (int s = 0; s < count; s++) plan_sweep(stream[s], s == 0);
      // batches meet the sweeps in stream order
      frame_custom_pairing[f] = 1'b1;
      for (int b = 0; b < 16; b++) pair_source[f][b] = b < count ? stream[b] : -1;
    end

    // 17 sweeps for 16 batches, and the next frame right after it. Its batch 0 is
    // dropped behind batches 13 to 15 of the long frame, whose extra sweep is still
    // in the stream. Neighbouring frames take their coefficients from different sources.
    long_stream = add_streamed_frame(0, REQUIRED, 0, 17);
    void'(add_streamed_frame(4096, FORBIDDEN, 17, 16));
    for (int i = 0; i < 3; i++) void'(add_streamed_frame(4096, REQUIRED, i % 2 == 0 ? 0 : 17, 16));
    realign_requests++;
    start_pixels_at_once();
    wait_quad(first, 0);
    schedule_frame = first;
    schedule_start = quad_sample_time(first, 0);
    target_drop(long_stream + 1, 0, 0, 0);

    while (!frame_sent(long_stream - 1)) @(posedge clk_core);
    core_wait(1000);
    reg_read(REG_STATUS, data);
    if (data[0]) fail("pairing: overflow status bit set");
    check_counters(0);
    wait_frames_done(20000);
    if (pause_reached[0] < 0 || pause_reached[0] >= pause_until[0])
      fail($sformatf("pairing: the coefficient pause for frame %0d did not take effect", long_stream));
    reg_read(REG_STATUS, data);
    if (!data[0]) fail("pairing: overflow status bit not set by the long stream");
    check_counters(1);
  endtask

  // probe 5 moved during the first output pass to a mode that the pass has
  // already read, then an output pass that advances only in one slot of four
  task automatic run_capture();
    int first;
    int f;
    int results;
    logic [7:0] probe_modes [6];
    logic [47:0] offset;
    ring_traffic_pct = 10;
    own_setup(16, 6);

    // probes on modes with small coefficients, so that the offsets set their captures
    probe_modes = '{8'd14, 8'd28, 8'd42, 8'd56, 8'd70, 8'd84};
    for (int p = 0; p < 6; p++) begin
      offset = -((48'd1 << 22) + 48'(random32() % 32'h00100000));
      write_entry(probe_modes[p], offset, 16'(random_range(16'h3000, 16'h5000)));
      reg_write(REG_PROBE_MODE + 8'(p), p == 5 ? 24'd255 : {16'd0, probe_modes[p]});
      reg_write(REG_PROBE_SCALE + 8'(p), 24'(random_range(16'h3000, 16'h5000)));
    end
    reg_write(REG_DITHER, {random32()} | 24'd1);
    reg_write(REG_ALPHA_SHIFT, 24'd1);
    reg_write(REG_GAIN_SHIFT, 24'd22);
    reg_write(REG_PROBE_COUNT, 24'd6);

    coef_enable = 1'b1;
    void'(add_boundary_frame());
    first = frames_total;
    for (int i = 0; i < 3; i++) void'(add_frame(64, 2048, REQUIRED));
    realign_requests++;
    start_pixels();

    // the first pass after reset meets neither mode of probe 5, so the update takes its reset capture
    while (block_pos < 90 && complete_blocks == 0) @(posedge clk_core);
    if (complete_blocks != 0) fail("capture: the first output pass ended before probe 5 was moved");
    reg_write(REG_PROBE_MODE + 8'd5, {16'd0, probe_modes[5]});
    results = block_pos;
    if (complete_blocks != 0 || results > 240)
      fail($sformatf("capture: probe 5 was moved after %0d results of the first pass, too late", results));
    gain_capture_held[5] = 1'b1;
    note($sformatf("capture: probe 5 moved after %0d results of the first pass", results));

    // upstream results in three slots of four through the whole pass of the second frame
    f = first + 1;
    wait_quad(f, frame_len[f] - 1);
    pattern_from = core_cycle + 16;
    pattern_to = core_cycle + 2400;
    wait_frames_done(20000);
    if (frame_full[f] && frame_result_end[f] - frame_last_time(f) < 900)
      fail($sformatf("capture: the upstream pattern held the output pass for only %0d cycles",
                     frame_result_end[f] - frame_last_time(f)));
    wait_gain_idle();
    check_gain_registers();
    check_counters(0);
  endtask

  // Assertions are checked from the end of the first reset of both domains on. Before
  // it the registers hold their start state, random in gate-level runs, and the
  // domains' own resets are registers too, so nothing is defined yet.
  initial begin : assertions_after_reset
    $assertoff;
    fork
      begin
        wait (!rst_core_n);
        wait (!core_rst_internal);
      end
      begin
        wait (!rst_ring_n);
        wait (!ring_rst_internal);
      end
    join
    $asserton;
  end

  // watchdog
  initial begin : watchdog
    wait (settings_ready);
    forever begin
      #1000;
      if (core_cycle > cycle_limit) begin
        $display("ERROR watchdog: run %s still going at cycle %0d", test_name, core_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  function automatic void final_checks();
    int missing;
    missing = 0;
    for (int f = 0; f < frames_total; f++) begin
      if (frame_kind[f] == REQUIRED && !frame_full[f]) begin
        if (missing++ < 6) fail($sformatf("frame %0d gave no complete results", f));
      end
    end
    if (block_pos != 0) fail($sformatf("%0d results of an unfinished frame at the end", block_pos));
    note($sformatf("%0d frames, %0d complete result blocks, %0d local results, %0d upstream results passed, worst latency %0d",
                   frames_total, complete_blocks, local_results, upstream_passed, latency_max));
  endfunction

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    if (NODES > 1 && $value$plusargs("node=%d", node)) ;
    lead_nodes = node;
    trail_nodes = NODES - 1 - node;
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_high_ps = core_low_ps / 2;
    core_low_ps = core_low_ps - core_high_ps;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++) void'(random32());
    ring_phase_ns = real'(random_range(100, 4900)) / 1000.0;
    for (int m = 0; m < MODES; m++) table_known[m] = 1'b0;
    settings_ready = 1'b1;
    $display("run %s, seed %0d, clk_core %0d ps, clk_ring 5000 ps", test_name, seed, core_low_ps + core_high_ps);
    if (NODES > 1) $display("instance under test: %s", node == 0 ? "west" : "east");
    if (node < 0 || node >= NODES) begin
      fail($sformatf("no instance at position %0d", node));
      end_run();
    end

    if (!(test_name inside {"workload", "upstream", "stalls", "ring", "cases", "corners", "gain", "realign",
                            "resets", "overflow", "pairing", "capture"})) begin
      fail({"unknown test ", test_name});
      end_run();
    end
  end

  task automatic end_run();
    final_checks();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // one process per run keeps each generated coroutine small
  initial begin
    wait (settings_ready);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "upstream") begin
      run_upstream();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "stalls") begin
      run_stalls();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "ring") begin
      run_ring();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "cases") begin
      run_cases("n33", "basic", 1'b1);
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "corners") begin
      run_cases("offsets", "slope_corners", 1'b0);
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "gain") begin
      run_cases("gain", "gain_window2", 1'b0);
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "realign") begin
      run_realign();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "resets") begin
      run_resets();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "overflow") begin
      run_overflow();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "pairing") begin
      run_pairing();
      end_run();
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "capture") begin
      run_capture();
      end_run();
    end
  end

endmodule

