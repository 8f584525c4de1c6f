module talca_slope_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         quad_valid,
  input  logic         quad_last,
  input  logic [47:0]  quad_data,
  output logic         recip0_req,
  output logic [27:0]  recip0_num,
  output logic [27:0]  recip0_den,
  input  logic         recip0_done,
  input  logic [23:0]  recip_result,
  output logic         batch_valid,
  output logic [127:0] batch_slopes,
  output logic         batch_first,
  output logic         batch_last,
  output logic         batch_abandon,
  output logic [47:0]  batch_skip_frames,
  output logic [12:0]  batch_skip_sweeps,
  input  logic         batch_pop,
  output logic         overflow_pulse,
  output logic         abandon_pulse
);

  // sums and differences
  logic [11:0] pixel0;
  logic [11:0] pixel1;
  logic [11:0] pixel2;
  logic [11:0] pixel3;
  logic [13:0] difference_x;
  logic [13:0] difference_y;
  logic [13:0] quad_sum;

  assign pixel0 = quad_data[11:0];
  assign pixel1 = quad_data[23:12];
  assign pixel2 = quad_data[35:24];
  assign pixel3 = quad_data[47:36];

  assign difference_x = (14'(pixel1) + 14'(pixel3)) - (14'(pixel0) + 14'(pixel2));
  assign difference_y = (14'(pixel0) + 14'(pixel1)) - (14'(pixel2) + 14'(pixel3));
  assign quad_sum = 14'(pixel0) + 14'(pixel1) + 14'(pixel2) + 14'(pixel3);

  // quad register
  // x goes to the multiplier first and y in the next cycle, so the register
  // frees every second cycle at best. It also holds the first quad of a
  // frame until the new reciprocal has arrived.
  logic        quad_held;
  logic        quad_phase;
  logic        quad_held_last;
  logic [13:0] quad_x;
  logic [13:0] quad_y;
  logic [13:0] quad_held_sum;
  logic        scale_ready;
  logic        quad_go;
  logic        quad_free;
  logic        quad_load;
  logic        quad_clk;

  assign scale_ready = !recip0_req;
  assign quad_go = quad_held && (quad_phase || scale_ready);
  assign quad_free = !quad_held || (quad_go && quad_phase);
  assign quad_load = quad_valid && quad_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_held <= 1'b0;
      quad_phase <= 1'b0;
    end else if (quad_load) begin
      quad_held <= 1'b1;
      quad_phase <= 1'b0;
    end else if (quad_go) begin
      quad_held <= !quad_phase;
      quad_phase <= !quad_phase;
    end
  end

  talca_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_load || rst),
    .test_enable (scan_mode),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    quad_held_last <= quad_last;
    quad_x <= difference_x;
    quad_y <= difference_y;
    quad_held_sum <= quad_sum;
  end

  // frame flux and reciprocal request
  // The flux and count registers drive the request operands, and they stay
  // frozen until done because the next frame's quads wait for the new scale.
  logic [27:0] frame_flux;
  logic [14:0] frame_length;
  logic [23:0] scale;
  logic        frame_end;

  assign frame_end = quad_go && !quad_phase && quad_held_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_flux <= 28'd0;
      frame_length <= 15'd0;
      recip0_req <= 1'b0;
      scale <= 24'd0;
    end else if (recip0_done) begin
      frame_flux <= 28'd0;
      frame_length <= 15'd0;
      recip0_req <= 1'b0;
      scale <= recip_result;
    end else if (quad_go && !quad_phase) begin
      frame_flux <= frame_flux + 28'(quad_held_sum);
      frame_length <= frame_length + 15'd1;
      recip0_req <= frame_end;
    end
  end

  assign recip0_num = {13'd0, frame_length};
  assign recip0_den = frame_flux;

  // multiply stage, partial products down to two rows
  // The signed difference is multiplied directly. Its sign bit weighs
  // -2^13, so that row is the inverted scale plus one. Rounding half away
  // from zero adds 2^12 to a positive product and 2^12 - 1 to a negative one
  // before the arithmetic shift.
  logic [13:0] operand;
  logic [37:0] partial [15];
  logic [37:0] level1 [10];
  logic [37:0] level2 [7];
  logic [37:0] level3 [5];
  logic [37:0] level4 [4];
  logic [37:0] level5 [3];
  logic [37:0] level6 [2];

  assign operand = quad_phase ? quad_y : quad_x;

  for (genvar i = 0; i < 13; i++) begin : g_partial
    assign partial[i] = operand[i] ? (38'(scale) << i) : 38'd0;
  end
  assign partial[13] = operand[13] ? {~{1'b0, scale}, 13'd0} : 38'd0;
  assign partial[14] = {24'd0, operand[13], !operand[13], {12{operand[13]}}};

  for (genvar j = 0; j < 5; j++) begin : g_level1
    assign level1[2*j] = partial[3*j] ^ partial[3*j+1] ^ partial[3*j+2];
    assign level1[2*j+1] = ((partial[3*j] & partial[3*j+1]) | (partial[3*j] & partial[3*j+2]) | (partial[3*j+1] & partial[3*j+2])) << 1;
  end

  for (genvar j = 0; j < 3; j++) begin : g_level2
    assign level2[2*j] = level1[3*j] ^ level1[3*j+1] ^ level1[3*j+2];
    assign level2[2*j+1] = ((level1[3*j] & level1[3*j+1]) | (level1[3*j] & level1[3*j+2]) | (level1[3*j+1] & level1[3*j+2])) << 1;
  end
  assign level2[6] = level1[9];

  for (genvar j = 0; j < 2; j++) begin : g_level3
    assign level3[2*j] = level2[3*j] ^ level2[3*j+1] ^ level2[3*j+2];
    assign level3[2*j+1] = ((level2[3*j] & level2[3*j+1]) | (level2[3*j] & level2[3*j+2]) | (level2[3*j+1] & level2[3*j+2])) << 1;
  end
  assign level3[4] = level2[6];

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  assign level5[2] = level4[3];

  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

  logic        rows_valid;
  logic        rows_is_y;
  logic        rows_last;
  logic [37:0] rows_sum;
  logic [37:0] rows_carry;
  logic        rows_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_valid <= 1'b0;
    end else begin
      rows_valid <= quad_go;
    end
  end

  talca_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (quad_go || rst),
    .test_enable (scan_mode),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows_is_y <= quad_phase;
    rows_last <= quad_held_last;
    rows_sum <= level6[0];
    rows_carry <= level6[1];
  end

  // multiply stage, final adder
  logic [24:0] product;
  logic        rounded_valid;
  logic        rounded_is_y;
  logic        rounded_last;
  logic [24:0] rounded;
  logic        rounded_clk;

  assign product = 25'((rows_sum + rows_carry) >> 13);

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= rows_valid;
    end
  end

  talca_clock_gate u_rounded_gate (
    .clk         (clk),
    .enable      (rows_valid || rst),
    .test_enable (scan_mode),
    .gated_clk   (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_is_y <= rows_is_y;
    rounded_last <= rows_last;
    rounded <= product;
  end

  // saturation
  logic        slope_fits;
  logic [15:0] slope;

  assign slope_fits = rounded[24:15] == {10{rounded[15]}};
  assign slope = slope_fits ? rounded[15:0] : {rounded[24], {15{!rounded[24]}}};

  // batch assembly
  // Lanes at and above the current position read as zero, so a short last
  // batch leaves its missing lanes at zero without clearing the registers.
  logic [2:0]   lane;
  logic [15:0]  lanes [7];
  logic [7:1]   lane_clk;
  logic         first_pending;
  logic         frame_abandoned;
  logic         frame_done;
  logic         batch_complete;
  logic [127:0] assembled;

  assign frame_done = rounded_valid && rounded_is_y && rounded_last;
  assign batch_complete = rounded_valid && (lane == 3'd7 || (rounded_is_y && rounded_last));

  for (genvar k = 0; k < 8; k++) begin : g_assembled
    if (k < 7) begin : g_stored
      assign assembled[16*k+15:16*k] = (lane == 3'(k)) ? slope : (lane > 3'(k) ? lanes[k] : 16'd0);
    end else begin : g_top
      assign assembled[16*k+15:16*k] = (lane == 3'(k)) ? slope : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane <= 3'd0;
    end else if (batch_complete) begin
      lane <= 3'd0;
    end else if (rounded_valid) begin
      lane <= lane + 3'd1;
    end
  end

  for (genvar k = 0; k < 7; k++) begin : g_lanes
    talca_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((rounded_valid && lane == 3'(k)) || rst),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk[k+1])
    );

    logic [15:0] stored;

    always_ff @(posedge lane_clk[k+1]) begin
      stored <= slope;
    end

    assign lanes[k] = stored;
  end

  // batch queue, entry 0 is the head
  logic         entry_valid [3];
  logic [127:0] entry_slopes [3];
  logic         entry_first [3];
  logic         entry_last [3];
  logic         entry_abandon [3];
  logic [47:0]  entry_skip_frames [3];
  logic [12:0]  entry_skip_sweeps [3];
  logic [2:0]   entry_clk;
  logic         pop;
  logic         drop;
  logic         push;

  assign pop = batch_pop && entry_valid[0];
  assign drop = batch_complete && entry_valid[2] && !pop;
  assign push = batch_complete && !drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_pending <= 1'b1;
      frame_abandoned <= 1'b0;
    end else if (batch_complete) begin
      first_pending <= frame_done;
      frame_abandoned <= !frame_done && (frame_abandoned || drop);
    end
  end

  logic take_new [3];
  logic take_next [3];

  assign take_new[0] = push && (pop ? entry_valid[0] && !entry_valid[1] : !entry_valid[0]);
  assign take_new[1] = push && (pop ? entry_valid[1] && !entry_valid[2] : entry_valid[0] && !entry_valid[1]);
  assign take_new[2] = push && (pop ? entry_valid[2] : entry_valid[1] && !entry_valid[2]);
  assign take_next[0] = pop && entry_valid[1];
  assign take_next[1] = pop && entry_valid[2];
  assign take_next[2] = 1'b0;

  for (genvar i = 0; i < 3; i++) begin : g_entry
    talca_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take_new[i] || take_next[i] || rst),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= take_new[i] || take_next[i] || (!pop && entry_valid[i]);
      end
    end

    logic [127:0] slopes;
    logic         first;
    logic         last;
    logic         abandon;

    always_ff @(posedge entry_clk[i]) begin
      if (take_next[i]) begin
        slopes <= entry_slopes[(i + 1) % 3];
        first <= entry_first[(i + 1) % 3];
        last <= entry_last[(i + 1) % 3];
        abandon <= entry_abandon[(i + 1) % 3];
      end else begin
        slopes <= assembled;
        first <= first_pending;
        last <= frame_done;
        abandon <= frame_done && frame_abandoned;
      end
    end

    assign entry_slopes[i] = slopes;
    assign entry_first[i] = first;
    assign entry_last[i] = last;
    assign entry_abandon[i] = abandon;
  end

  // batches dropped behind the tail
  // The dot unit pairs them with the stream by their first flags, as it pairs
  // queued batches. A dropped first batch counts a frame and restarts the
  // count of its frame's later batches. The frame count is wide enough that no
  // outage within the pixel cadence fills it.
  // A drop reaches the tail's counts a cycle late, so that the wide increment
  // starts from registers. No batch completes in the cycle after a drop, so the
  // counts still belong to the same entry, now in entry 2 or, after a pop, in
  // entry 1.
  logic        drop_first;
  logic        drop_later;
  logic [47:0] tail_skip_frames;
  logic [12:0] tail_skip_sweeps;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_first <= 1'b0;
      drop_later <= 1'b0;
    end else begin
      drop_first <= drop && first_pending;
      drop_later <= drop && !first_pending;
    end
  end

  always_comb begin
    tail_skip_frames = entry_skip_frames[2];
    tail_skip_sweeps = entry_skip_sweeps[2];
    if (drop_first) begin
      tail_skip_frames = entry_skip_frames[2] + 48'd1;
      tail_skip_sweeps = 13'd0;
    end else if (drop_later && entry_skip_sweeps[2] != 13'h1fff) begin
      tail_skip_sweeps = entry_skip_sweeps[2] + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (rst || take_new[i]) begin
        entry_skip_frames[i] <= 48'd0;
        entry_skip_sweeps[i] <= 13'd0;
      end else if (take_next[i] && i == 1) begin
        entry_skip_frames[i] <= tail_skip_frames;
        entry_skip_sweeps[i] <= tail_skip_sweeps;
      end else if (take_next[i]) begin
        entry_skip_frames[i] <= entry_skip_frames[(i + 1) % 3];
        entry_skip_sweeps[i] <= entry_skip_sweeps[(i + 1) % 3];
      end else if (i == 2) begin
        entry_skip_frames[i] <= tail_skip_frames;
        entry_skip_sweeps[i] <= tail_skip_sweeps;
      end
    end
  end

  assign batch_valid = entry_valid[0];
  assign batch_slopes = entry_slopes[0];
  assign batch_first = entry_first[0];
  assign batch_last = entry_last[0];
  assign batch_abandon = entry_abandon[0];
  assign batch_skip_frames = entry_skip_frames[0];
  assign batch_skip_sweeps = entry_skip_sweeps[0];

  // status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_pulse <= 1'b0;
      abandon_pulse <= 1'b0;
    end else begin
      overflow_pulse <= drop;
      abandon_pulse <= drop && !frame_abandoned;
    end
  end

  // quads may only arrive while the quad register can take them, and a drop
  // is counted before the next batch completes
  always @(posedge clk) begin
    if (!rst) begin
      quad_overrun: assert (!(quad_valid && !quad_free));
      drop_counted: assert (!((drop_first || drop_later) && batch_complete));
    end
  end

endmodule
