module talca_output_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        final_start,
  input  logic        gain_busy,
  input  logic        tbl_init_busy,
  input  logic [8:0]  written_ptr,
  output logic        out_pending,
  output logic [8:0]  out_ptr,
  output logic        out_rd_req,
  output logic [7:0]  out_rd_mode,
  input  logic        out_rd_grant,
  input  logic [47:0] out_rd_data,
  output logic        tbl_out_req,
  output logic [7:0]  tbl_out_addr,
  input  logic        tbl_out_grant,
  input  logic [63:0] tbl_rdata,
  output logic        cap_valid,
  output logic [7:0]  cap_mode,
  output logic [31:0] cap_diff,
  output logic        pass_done,
  output logic        gain_late_pulse,
  output logic        res_push,
  output logic [7:0]  res_push_mode,
  output logic [23:0] res_push_value,
  input  logic        res_full
);

  logic       pending;
  logic       started;
  logic       armed;
  logic       complete;
  logic       late_seen;
  logic [8:0] read_ptr;
  logic       read_req;
  logic       landing;
  logic [8:0] capture_ptr;
  logic [7:1] stage_valid;
  logic       advance;
  logic       capture;
  logic       flush;
  logic       granted;
  logic       busy;
  logic       started_next;
  logic [8:0] read_ptr_next;
  logic       readable;
  logic       begin_pass;
  logic       last_capture;

  // pass control
  // final_start is ignored while a pass is pending. A pass starts one cycle
  // after the previous pass_done at the earliest, so that a gain update
  // raised by that pass_done already shows on gain_busy.
  logic draining;

  assign busy = gain_busy || tbl_init_busy;
  assign begin_pass = final_start && !pending;
  assign last_capture = capture && capture_ptr == 9'd255;
  assign started_next = pending && (started || (!busy && !draining));

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else begin
      draining <= (draining && !pass_done) || last_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      started <= 1'b0;
    end else if (begin_pass) begin
      pending <= 1'b1;
      started <= 1'b0;
    end else begin
      pending <= pending && !last_capture;
      started <= started_next && !last_capture;
    end
  end

  // following the final sweep
  // Until the final sweep's own count starts, written_ptr shows an earlier
  // sweep near its end (or 0 after reset), so the pass arms on the first
  // count below 128. Completion is latched at 256 or when the count drops,
  // because a later sweep may restart the count.
  logic [8:0] written_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      complete <= 1'b0;
      written_last <= 9'd0;
    end else begin
      written_last <= written_ptr;
      if (begin_pass) begin
        armed <= 1'b0;
        complete <= 1'b0;
      end else begin
        armed <= armed || (pending && written_ptr[8:7] == 2'd0);
        complete <= complete || (armed && (written_ptr[8] || written_ptr < written_last));
      end
    end
  end

  // late gain update
  logic late;

  assign late = pending && !started && busy && armed && (complete || written_ptr != 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_seen <= 1'b0;
      gain_late_pulse <= 1'b0;
    end else begin
      late_seen <= !begin_pass && (late_seen || late);
      gain_late_pulse <= late && !late_seen;
    end
  end

  // read issue
  // Both reads are granted together or not at all. A read whose data finds
  // the first stage held is dropped, and reading resumes from that mode,
  // because a read has no side effect and out_ptr only counts captured modes.
  assign granted = read_req && out_rd_grant && tbl_out_grant;
  assign advance = !(stage_valid[7] && res_full);
  assign capture = landing && (advance || !stage_valid[1]);
  assign flush = landing && !capture;
  assign read_ptr_next = flush ? capture_ptr : read_ptr + 9'(granted);
  assign readable = armed && (complete || written_ptr > read_ptr_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= 9'd0;
      read_req <= 1'b0;
      landing <= 1'b0;
      capture_ptr <= 9'd0;
    end else if (begin_pass) begin
      read_ptr <= 9'd0;
      read_req <= 1'b0;
      landing <= 1'b0;
      capture_ptr <= 9'd0;
    end else begin
      read_ptr <= read_ptr_next;
      read_req <= !flush && started_next && !read_ptr_next[8] && readable && advance;
      landing <= granted && !flush;
      capture_ptr <= capture_ptr + 9'(capture);
    end
  end

  assign out_rd_req = read_req;
  assign out_rd_mode = read_ptr[7:0];
  assign tbl_out_req = read_req;
  assign tbl_out_addr = read_ptr[7:0];
  assign out_pending = pending;
  assign out_ptr = capture_ptr;

  // stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid[1] <= capture || (stage_valid[1] && !advance);
      if (advance) begin
        stage_valid[7:2] <= stage_valid[6:1];
      end
    end
  end

  // stage clocks
  // Each stage's data registers run only when a result moves in, which
  // both stops the pipeline when idle and holds it when the queue is full.
  logic [7:1] stage_load;
  logic [7:1] stage_clk;

  assign stage_load[1] = capture;
  assign stage_load[7:2] = {6{advance}} & stage_valid[6:1];

  for (genvar k = 1; k <= 7; k++) begin : g_stage_gate
    talca_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[k] || rst),
      .test_enable (scan_mode),
      .gated_clk   (stage_clk[k])
    );
  end

  // stage 1, read data
  logic [47:0] acc1;
  logic [47:0] offset1;
  logic [15:0] comp1;
  logic [7:0]  mode1;

  always_ff @(posedge stage_clk[1]) begin
    acc1 <= out_rd_data;
    offset1 <= tbl_rdata[63:16];
    comp1 <= tbl_rdata[15:0];
    mode1 <= capture_ptr[7:0];
  end

  // stage 2, difference
  logic [48:0] diff2;
  logic [15:0] comp2;
  logic [7:0]  mode2;

  always_ff @(posedge stage_clk[2]) begin
    diff2 <= {acc1[47], acc1} - {offset1[47], offset1};
    comp2 <= comp1;
    mode2 <= mode1;
  end

  // capture stream
  logic diff_fits;

  assign diff_fits = diff2[48:31] == {18{diff2[31]}};
  assign cap_valid = stage_valid[2] && advance;
  assign cap_mode = mode2;
  assign cap_diff = diff_fits ? diff2[31:0] : {diff2[48], {31{!diff2[48]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= cap_valid && mode2 == 8'd255;
    end
  end

  // stage 3, partial products down to two rows
  // A difference beyond 38 bits saturates the result for any nonzero
  // compensation, so it is clamped to 38 bits first. The sign bit weighs
  // -2^37, so its row is the inverted compensation plus one. 2^13 rounds
  // half up, and stage 6 corrects the tie to even.
  logic        diff_wide;
  logic [37:0] factor;
  logic [53:0] rows [18];
  logic [53:0] level1 [12];
  logic [53:0] level2 [8];
  logic [53:0] level3 [6];
  logic [53:0] level4 [4];
  logic [53:0] level5 [3];
  logic [53:0] level6 [2];

  assign diff_wide = diff2[48:37] != {12{diff2[37]}};
  assign factor = diff_wide ? {diff2[48], {37{!diff2[48]}}} : diff2[37:0];

  for (genvar i = 0; i < 16; i++) begin : g_rows
    assign rows[i] = comp2[i] ? (54'(factor[36:0]) << i) : 54'd0;
  end
  assign rows[16] = factor[37] ? {~{1'b0, comp2}, 37'd0} : 54'd0;
  assign rows[17] = {16'd0, factor[37], 23'd0, 1'b1, 13'd0};

  for (genvar j = 0; j < 6; j++) begin : g_level1
    assign level1[2*j] = rows[3*j] ^ rows[3*j+1] ^ rows[3*j+2];
    assign level1[2*j+1] = ((rows[3*j] & rows[3*j+1]) | (rows[3*j] & rows[3*j+2]) | (rows[3*j+1] & rows[3*j+2])) << 1;
  end

  for (genvar j = 0; j < 4; j++) begin : g_level2
    assign level2[2*j] = level1[3*j] ^ level1[3*j+1] ^ level1[3*j+2];
    assign level2[2*j+1] = ((level1[3*j] & level1[3*j+1]) | (level1[3*j] & level1[3*j+2]) | (level1[3*j+1] & level1[3*j+2])) << 1;
  end

  for (genvar j = 0; j < 2; j++) begin : g_level3
    assign level3[2*j] = level2[3*j] ^ level2[3*j+1] ^ level2[3*j+2];
    assign level3[2*j+1] = ((level2[3*j] & level2[3*j+1]) | (level2[3*j] & level2[3*j+2]) | (level2[3*j+1] & level2[3*j+2])) << 1;
  end
  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar j = 0; j < 2; j++) begin : g_level4
    assign level4[2*j] = level3[3*j] ^ level3[3*j+1] ^ level3[3*j+2];
    assign level4[2*j+1] = ((level3[3*j] & level3[3*j+1]) | (level3[3*j] & level3[3*j+2]) | (level3[3*j+1] & level3[3*j+2])) << 1;
  end

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
  assign level5[2] = level4[3];

  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

  logic [53:0] sum3;
  logic [53:0] carry3;
  logic [7:0]  mode3;

  always_ff @(posedge stage_clk[3]) begin
    sum3 <= level6[0];
    carry3 <= level6[1];
    mode3 <= mode2;
  end

  // stage 4, low half of the final adder
  logic [27:0] low_sum;
  logic [26:0] high_sum4;
  logic [26:0] high_carry4;
  logic [12:0] low4;
  logic        low_carry4;
  logic        tie4;
  logic [7:0]  mode4;

  assign low_sum = {1'b0, sum3[26:0]} + {1'b0, carry3[26:0]};

  always_ff @(posedge stage_clk[4]) begin
    high_sum4 <= sum3[53:27];
    high_carry4 <= carry3[53:27];
    low4 <= low_sum[26:14];
    low_carry4 <= low_sum[27];
    tie4 <= low_sum[13:0] == 14'd0;
    mode4 <= mode3;
  end

  // stage 5, high half of the final adder
  logic [39:0] quotient5;
  logic        tie5;
  logic [7:0]  mode5;

  always_ff @(posedge stage_clk[5]) begin
    quotient5 <= {high_sum4 + high_carry4 + 27'(low_carry4), low4};
    tie5 <= tie4;
    mode5 <= mode4;
  end

  // stage 6, round to even and saturate
  logic [39:0] even6;
  logic        value_fits;
  logic [23:0] value6;
  logic [7:0]  mode6;

  assign even6 = {quotient5[39:1], quotient5[0] && !tie5};
  assign value_fits = even6[39:23] == {17{even6[23]}};

  always_ff @(posedge stage_clk[6]) begin
    value6 <= value_fits ? even6[23:0] : {even6[39], {23{!even6[39]}}};
    mode6 <= mode5;
  end

  // stage 7, result to the queue
  always_ff @(posedge stage_clk[7]) begin
    res_push_value <= value6;
    res_push_mode <= mode6;
  end

  assign res_push = stage_valid[7] && !res_full;

  always @(posedge clk) begin
    if (!rst) begin
      capture_in_pass: assert (!capture || pending);
      read_in_range: assert (!read_req || !read_ptr[8]);
    end
  end

endmodule
