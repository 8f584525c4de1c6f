`timescale 1ns/1ps

module stream_recovery_tb;
  import talca_wfs_tb_pkg::*;

  localparam int MAX_FRAMES = 600;
  localparam int MAX_SWEEPS = 10240;
  localparam int QUADS = 64;
  localparam int LEAD_CYCLES = 1100;

  localparam int REQUIRED = 0;
  localparam int LOST = 1;

  // run settings
  string case_name = "A";
  int seed = 1;
  longint cycle_limit = 200000;
  int errors = 0;
  longint core_cycle = 0;
  bit running = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", core_cycle, message);
    if (errors == 30) $display("ERROR further errors not printed");
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  // pixels and coefficients are hashed from the seed, the frame and the position,
  // so that the expected results need no stored stream
  logic [63:0] key = 64'h0;
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] mix(input logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // full range, full range, dim, bright
  function automatic logic [47:0] quad_word(input int f, input int index);
    logic [63:0] style;
    logic [63:0] hash;
    style = mix(key ^ {8'h5A, 24'd0, 32'(f)});
    hash = mix(key ^ {8'h51, 24'(f), 32'(index)});
    case (style[1:0])
      2'd2: return hash[47:0] & 48'h03F03F03F03F;
      2'd3: return hash[47:0] | 48'h800800800800;
      default: return hash[47:0];
    endcase
  endfunction

  // lane magnitudes from 2^2 to 2^15 over the modes, as in the sign-off bench
  function automatic logic [127:0] coef_word(input int f, input int sweep, input int m);
    logic [127:0] word;
    int bits;
    word = {mix(key ^ {8'hC1, 24'(f), 8'(sweep), 16'(m), 8'd0}), mix(key ^ {8'hC0, 24'(f), 8'(sweep), 16'(m), 8'd0})};
    bits = 2 + (m * 5) % 14;
    for (int k = 0; k < LANES; k++) word[16*k +: 16] = 16'($signed(word[16*k +: 16]) >>> (15 - bits));
    return word;
  endfunction

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin : core_clock
    forever begin
      #0.471 clk_core = 1'b1;
      #0.470 clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #1.3;
    forever begin
      clk_ring = 1'b1;
      #2.5 clk_ring = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // dut
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  wire  [8:0]   scan_out;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_last = 1'b0;
  logic [47:0]  pix_in_data = '0;
  wire          pix_out_valid;
  wire          pix_out_last;
  wire  [47:0]  pix_out_data;
  wire          res_out_valid;
  wire  [10:0]  res_out_mode;
  wire  [23:0]  res_out_value;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [39:0]  ring_out_data;
  logic         coef_valid = 1'b0;
  logic         coef_first = 1'b0;
  logic [127:0] coef_data = '0;
  wire          coef_ready;

  talca_wfs dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .pix_in_valid  (pix_in_valid),
    .pix_in_last   (pix_in_last),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_data  (pix_out_data),
    .res_in_valid  (1'b0),
    .res_in_mode   (11'd0),
    .res_in_value  (24'd0),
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

  // frame and stream plan
  int          frames_total = 0;
  int          frame_kind [MAX_FRAMES];
  int          frame_gap [MAX_FRAMES];
  int          frame_stream [MAX_FRAMES];
  bit          frame_hold [MAX_FRAMES];
  logic [27:0] frame_flux [MAX_FRAMES];
  longint      frame_start [MAX_FRAMES];
  longint      frame_end [MAX_FRAMES];
  longint      frame_coef_time [MAX_FRAMES];
  bit          frame_done [MAX_FRAMES];
  int          frame_drops [MAX_FRAMES];
  int          sweep_frame [MAX_SWEEPS];
  int          sweep_number [MAX_SWEEPS];
  int          sweeps_total = 0;

  function automatic int add_frame(input int sweeps, input int gap, input int kind);
    int f;
    logic [27:0] flux;
    f = frames_total;
    if (f >= MAX_FRAMES || sweeps_total + sweeps > MAX_SWEEPS) begin
      fail("bench: plan tables full");
      return f;
    end
    frame_kind[f] = kind;
    frame_gap[f] = gap;
    frame_stream[f] = sweeps_total;
    frame_hold[f] = 1'b0;
    frame_start[f] = -1;
    frame_end[f] = -1;
    frame_coef_time[f] = -1;
    frame_done[f] = 1'b0;
    frame_drops[f] = 0;
    flux = '0;
    for (int i = 0; i < QUADS; i++) flux += 28'(quad_sum(quad_word(f, i)));
    frame_flux[f] = flux;
    for (int s = 0; s < sweeps; s++) begin
      sweep_frame[sweeps_total] = f;
      sweep_number[sweeps_total] = s;
      sweeps_total++;
    end
    frames_total++;
    return f;
  endfunction

  // mode table and register shadows
  logic [47:0] table_offset [MODES];
  logic [15:0] table_comp [MODES];
  logic [10:0] mode_base_now = '0;

  // expected results of frame f with the coefficient stream of frame coef_frame
  logic [23:0] expect_values [MODES];

  function automatic void compute_expect(input int f, input int coef_frame);
    longint accumulator [MODES];
    int slopes [LANES];
    logic [23:0] recip;
    logic [47:0] quad;
    logic [127:0] word;
    longint product;
    recip = (f == 0) ? 24'd0 : reciprocal({13'd0, 15'(QUADS)}, frame_flux[f - 1]);
    for (int m = 0; m < MODES; m++) accumulator[m] = 0;
    for (int b = 0; b < QUADS / 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        quad = quad_word(f, 4 * b + i);
        slopes[2*i] = scale_slope(quad_dx(quad), recip);
        slopes[2*i + 1] = scale_slope(quad_dy(quad), recip);
      end
      for (int m = 0; m < MODES; m++) begin
        word = coef_word(coef_frame, b, m);
        product = 0;
        for (int k = 0; k < LANES; k++) product += longint'(slopes[k]) * longint'($signed(word[16*k +: 16]));
        accumulator[m] += product;
      end
    end
    for (int m = 0; m < MODES; m++)
      expect_values[m] = output_value(accumulator[m][47:0], table_offset[m], table_comp[m]);
  endfunction

  // scoreboard
  logic [23:0] block_values [MODES];
  int          block_pos = 0;
  longint      block_start = 0;
  int          next_match = 0;
  int          blocks_seen = 0;

  function automatic bit block_equals();
    for (int m = 0; m < MODES; m++)
      if (block_values[m] !== expect_values[m]) return 1'b0;
    return 1'b1;
  endfunction

  // which neighbouring stream, if any, the block was computed with
  function automatic string diagnose(input int f);
    for (int g = f - 2; g <= f + 2; g++) begin
      if (g == f || g < 0 || g >= frames_total) continue;
      compute_expect(f, g);
      if (block_equals()) return $sformatf(", the block equals frame %0d computed with frame %0d's coefficient stream", f, g);
    end
    return "";
  endfunction

  function automatic void report_mismatch(input int f);
    int wrong;
    int shown;
    compute_expect(f, f);
    wrong = 0;
    shown = 0;
    for (int m = 0; m < MODES; m++) begin
      if (block_values[m] !== expect_values[m]) begin
        wrong++;
        if (shown++ < 3) fail($sformatf("frame %0d mode %0d: result %06x, expected %06x", f, m, block_values[m], expect_values[m]));
      end
    end
    fail($sformatf("frame %0d: %0d of %0d results wrong%s", f, wrong, MODES, diagnose(f)));
  endfunction

  // frames marked lost may be absent, and every frame that gives results is exact
  function automatic void match_block();
    blocks_seen++;
    for (int f = next_match; f < frames_total; f++) begin
      if (frame_end[f] < 0 || frame_end[f] >= block_start) break;
      compute_expect(f, f);
      if (block_equals()) begin
        frame_done[f] = 1'b1;
        next_match = f + 1;
        return;
      end
      if (frame_kind[f] == REQUIRED) begin
        report_mismatch(f);
        next_match = f + 1;
        return;
      end
    end
    fail($sformatf("results starting at cycle %0d belong to no frame", block_start));
  endfunction

  always @(posedge clk_core) begin : result_monitor
    if (running && res_out_valid) begin
      if (block_pos == 0) block_start = core_cycle;
      if (res_out_mode !== mode_base_now + 11'(block_pos))
        fail($sformatf("result mode %03x, expected %03x", res_out_mode, mode_base_now + 11'(block_pos)));
      block_values[block_pos] = res_out_value;
      block_pos++;
      if (block_pos == MODES) begin
        match_block();
        block_pos = 0;
      end
    end
  end

  // pixel driver: the alignment quad, then the planned frames
  bit     pix_enable = 1'b0;
  int     pix_frame = 0;
  int     pix_quad = 0;
  longint next_quad_cycle = 0;
  longint align_cycle = -1;
  longint hold_deadline = -1;
  longint hold_end = -1;

  // the most recent batch whose last quad was sent, for placing dropped batches
  int     batch_frame = -1;
  int     batch_index = -1;
  longint batch_time = -1;

  function automatic bit frame_may_start(input int f, input longint t);
    if (!frame_hold[f]) return 1'b1;
    if (frame_coef_time[f] >= 0 && t >= frame_coef_time[f] + LEAD_CYCLES) return 1'b1;
    return hold_deadline >= 0 && t >= hold_deadline;
  endfunction

  always @(posedge clk_core) begin : pixel_driver
    longint t;
    logic [63:0] noise;
    t = core_cycle + 1;
    noise = {random32(), random32()};
    pix_in_valid <= 1'b0;
    pix_in_last <= noise[48];
    pix_in_data <= noise[47:0];
    if (align_cycle == t) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= 1'b1;
    end else if (pix_enable && pix_frame < frames_total && t >= next_quad_cycle &&
                 (pix_quad != 0 || frame_may_start(pix_frame, t))) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= (pix_quad == QUADS - 1);
      pix_in_data <= quad_word(pix_frame, pix_quad);
      if (pix_quad == 0) begin
        frame_start[pix_frame] = t;
        if (frame_hold[pix_frame]) hold_end = t;
        frame_started(pix_frame, t);
      end
      if (pix_quad % 4 == 3) begin
        batch_frame = pix_frame;
        batch_index = pix_quad / 4;
        batch_time = t;
      end
      if (pix_quad == QUADS - 1) begin
        frame_end[pix_frame] = t;
        frame_ended(pix_frame, t);
        next_quad_cycle = t + 64 + frame_gap[pix_frame];
        pix_frame++;
        pix_quad = 0;
      end else begin
        next_quad_cycle = t + 64;
        pix_quad++;
      end
    end
  end

  // coefficient driver, with one pause at a set word
  bit     coef_enable = 1'b0;
  longint coef_pos = 0;
  longint pause_pos = -1;
  longint pause_until = 64'h7FFFFFFFFFFFFFFF;
  longint pause_reached = -1;

  always @(posedge clk_core) begin : coef_driver
    longint position;
    int sweep;
    position = coef_pos;
    if (coef_valid && coef_ready) begin
      sweep = int'(position >> 8);
      if (position[7:0] == 8'd0 && sweep_number[sweep] == 0) frame_coef_time[sweep_frame[sweep]] = core_cycle;
      position++;
    end
    if (position == pause_pos && pause_reached < 0) pause_reached = core_cycle;
    coef_pos = position;
    sweep = int'(position >> 8);
    if (coef_enable && sweep < sweeps_total && !(position == pause_pos && core_cycle + 1 < pause_until)) begin
      coef_valid <= 1'b1;
      coef_first <= sweep_number[sweep] == 0 && position[7:0] == 8'd0;
      coef_data <= coef_word(sweep_frame[sweep], sweep_number[sweep], int'(position[7:0]));
    end else begin
      coef_valid <= 1'b0;
      coef_first <= random32() % 2;
      coef_data <= {random32(), random32(), random32(), random32()};
    end
  end

  // dropped batches, from the slope unit's overflow pulse
  int     drops_total = 0;
  int     first_drop_frame = -1;
  int     first_drop_batch = -1;

  always @(posedge clk_core) begin : drop_monitor
    if (running && dut.overflow_pulse) begin
      if (batch_frame < 0 || core_cycle - batch_time > 32) begin
        fail("a batch was dropped with no batch just completed");
      end else begin
        if (drops_total == 0) begin
          first_drop_frame = batch_frame;
          first_drop_batch = batch_index;
        end
        frame_drops[batch_frame]++;
      end
      drops_total++;
    end
  end

  `include "talca_wfs_tb_ring.svh"

  task automatic write_entry(input logic [7:0] mode, input logic [47:0] offset, input logic [15:0] comp);
    reg_write(REG_TABLE_ADDR, {16'd0, mode});
    reg_write(REG_TABLE_COMP, {8'd0, comp});
    reg_write(REG_TABLE_LO, offset[23:0]);
    reg_write(REG_TABLE_HI, offset[47:24]);
    reg_write(REG_TABLE_CMD, 24'd1);
    table_offset[mode] = offset;
    table_comp[mode] = comp;
  endtask

  // power-on reset, table init, a few entries of the table and mode_base
  task automatic setup_block();
    logic [23:0] data;
    logic [7:0] mode;
    #0.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    running = 1'b1;
    reg_expect(REG_IDENT, IDENT, "ident");
    reg_write(REG_CONTROL, 24'd1);
    for (int i = 0; i < 100; i++) begin
      reg_read(REG_CONTROL, data);
      if (!data[0]) break;
    end
    if (data[0]) fail("table init did not finish");
    for (int m = 0; m < MODES; m++) begin
      table_offset[m] = '0;
      table_comp[m] = 16'h4000;
    end
    for (int i = 0; i < 8; i++) begin
      mode = 8'(random_range(0, 255));
      write_entry(mode, 48'($signed(random32())), 16'(random_range(16'h2000, 16'h6000)));
    end
    mode_base_now = 11'(random_range(0, 2047));
    reg_write(REG_MODE_BASE, {13'd0, mode_base_now});
    reg_expect(REG_MODE_BASE, {13'd0, mode_base_now}, "mode_base");
  endtask

  // the alignment quad follows the first word, and the first frame has four sweeps of lead
  task automatic start_streams();
    coef_enable = 1'b1;
    wait (frame_coef_time[0] >= 0);
    align_cycle = frame_coef_time[0] + 8;
    next_quad_cycle = frame_coef_time[0] + LEAD_CYCLES;
    pix_enable = 1'b1;
  endtask

  function automatic bit required_done();
    for (int f = 0; f < frames_total; f++)
      if (frame_kind[f] == REQUIRED && !frame_done[f]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_streams();
    longint deadline;
    wait (pix_frame >= frames_total);
    deadline = core_cycle + 30000;
    while (core_cycle < deadline && !required_done()) @(posedge clk_core);
    repeat (300) @(posedge clk_core);
  endtask

  // case settings
  int lost_first = 0;
  int lost_last = 0;
  int watch_frame = -1;
  int expect_drop_frame = -1;
  int expect_drop_batch = -1;
  int expect_drops = -1;
  int outage_frames = 514;
  longint hold_limit = 2300000;

  // Case A: the stream of frame K has 10 sweeps for 16 batches. The stream stops at
  // K's sweep 7 and resumes 376 cycles before batch 10 enters the queue, which
  // drops batch 10 behind batches 7 to 9.
  function automatic void plan_short_stream();
    int k;
    for (int f = 0; f < 3; f++) void'(add_frame(16, 0, REQUIRED));
    k = add_frame(10, 4096, LOST);
    void'(add_frame(16, 4096, LOST));
    for (int f = 0; f < 4; f++) void'(add_frame(16, 4096, REQUIRED));
    watch_frame = k;
    lost_first = k;
    lost_last = k + 1;
    pause_pos = longint'(frame_stream[k] + 7) * 256;
    expect_drop_frame = k;
    expect_drop_batch = 10;
  endfunction

  // Case B: the stream of frame K has 17 sweeps and K+1 follows K with no gap. The
  // stream stops at K's sweep 13 and resumes 376 cycles before K+1's batch 0
  // enters the queue, which drops that batch behind K's batches 13 to 15.
  function automatic void plan_long_stream();
    int k;
    for (int f = 0; f < 3; f++) void'(add_frame(16, 0, REQUIRED));
    k = add_frame(17, 0, REQUIRED);
    void'(add_frame(16, 4096, LOST));
    for (int f = 0; f < 4; f++) void'(add_frame(16, 4096, REQUIRED));
    watch_frame = k;
    lost_first = k + 1;
    lost_last = k + 1;
    pause_pos = longint'(frame_stream[k] + 13) * 256;
    expect_drop_frame = k + 1;
    expect_drop_batch = 0;
  endfunction

  // Case C: the stream stops at the first word of frame F while 514 frames pass
  // back to back (8,224 batches, three queued and 8,221 dropped), then sends every
  // frame's stream; the pixel stream waits until the stream has caught up.
  function automatic void plan_outage();
    int first;
    int f;
    for (f = 0; f < 3; f++) void'(add_frame(16, 0, REQUIRED));
    first = frames_total;
    for (f = 0; f < outage_frames; f++) void'(add_frame(16, 0, LOST));
    for (f = 0; f < 4; f++) void'(add_frame(16, 2000, REQUIRED));
    frame_hold[first + outage_frames] = 1'b1;
    watch_frame = first + outage_frames - 1;
    lost_first = first;
    lost_last = first + outage_frames - 1;
    pause_pos = longint'(frame_stream[first]) * 256;
    expect_drop_frame = first;
    expect_drop_batch = 3;
    expect_drops = 16 * outage_frames - 3;
  endfunction

  function automatic void frame_started(input int f, input longint t);
    if (f != watch_frame) return;
    if (case_name == "A") pause_until = t + 64 * 43 + 7 - 376;
    if (case_name == "B") pause_until = t + 64 * QUADS + 64 * 3 + 7 - 376;
  endfunction

  function automatic void frame_ended(input int f, input longint t);
    if (f != watch_frame || case_name != "C") return;
    pause_until = t + 64;
    hold_deadline = t + hold_limit;
  endfunction

  // the pause held the stream, and the drops fell where the case puts them
  task automatic check_scenario();
    int dropped_frames;
    if (pause_reached < 0 || pause_reached >= pause_until)
      fail($sformatf("scenario: the stream reached the pause at cycle %0d, not before its end at cycle %0d",
                     pause_reached, pause_until));
    if (first_drop_frame != expect_drop_frame || first_drop_batch != expect_drop_batch)
      fail($sformatf("scenario: first dropped batch is batch %0d of frame %0d, expected batch %0d of frame %0d",
                     first_drop_batch, first_drop_frame, expect_drop_batch, expect_drop_frame));
    if (expect_drops >= 0 && drops_total != expect_drops)
      fail($sformatf("scenario: %0d batches dropped, expected %0d", drops_total, expect_drops));
    dropped_frames = 0;
    for (int f = 0; f < frames_total; f++) begin
      if (frame_drops[f] == 0) continue;
      dropped_frames++;
      if (f < lost_first || f > lost_last)
        fail($sformatf("scenario: %0d batches of frame %0d dropped, outside the lost frames %0d to %0d",
                       frame_drops[f], f, lost_first, lost_last));
    end
    reg_expect(REG_ABANDONED, 24'(dropped_frames), "abandoned_frames");
  endtask

  function automatic void report_frames();
    int exact;
    int missing;
    int lost;
    exact = 0;
    missing = 0;
    lost = 0;
    for (int f = 0; f < frames_total; f++) begin
      if (frame_done[f]) exact++;
      else if (frame_kind[f] == LOST) lost++;
      else if (missing++ < 8) fail($sformatf("frame %0d gave no exact results", f));
    end
    if (block_pos != 0) fail($sformatf("%0d results of an unfinished block at the end", block_pos));
    note($sformatf("%0d frames: %0d exact, %0d lost (allowed %0d to %0d), %0d required frames without exact results",
                   frames_total, exact, lost, lost_first, lost_last, missing));
    note($sformatf("%0d batches dropped, the first batch %0d of frame %0d; %0d result blocks",
                   drops_total, first_drop_batch, first_drop_frame, blocks_seen));
    if (hold_end >= 0) note($sformatf("the pixel stream paused for %0d cycles after the outage", hold_end - frame_end[watch_frame]));
  endfunction

  task automatic end_run();
    report_frames();
    if (errors == 0) begin
      $display("CASE %s PASS", case_name);
      $finish;
    end else begin
      $display("CASE %s FAIL (%0d errors)", case_name, errors);
      $fatal(1, "case %s failed", case_name);
    end
  endtask

  initial begin : watchdog
    forever begin
      #10000;
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: case %s still running at cycle %0d", case_name, core_cycle));
        end_run();
      end
    end
  end

  initial begin : main
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    rng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int i = 0; i < 8; i++) void'(random32());
    key = {random32(), random32()};
    $display("case %s, seed %0d", case_name, seed);
    case (case_name)
      "A": plan_short_stream();
      "B": plan_long_stream();
      "C": begin
        plan_outage();
        cycle_limit = 5000000;
      end
      default: begin
        fail({"unknown case ", case_name});
        end_run();
      end
    endcase
    setup_block();
    start_streams();
    finish_streams();
    check_scenario();
    end_run();
  end

endmodule
