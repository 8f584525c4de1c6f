module talca_dot_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         batch_valid,
  input  logic [127:0] batch_slopes,
  input  logic         batch_first,
  input  logic         batch_last,
  input  logic         batch_abandon,
  input  logic [47:0]  batch_skip_frames,
  input  logic [12:0]  batch_skip_sweeps,
  output logic         batch_pop,

  input  logic         sweep_avail,
  input  logic         sweep_first,
  input  logic [127:0] sweep_data,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  output logic         sweep_pop,

  input  logic         out_pending,
  input  logic [8:0]   out_ptr,
  output logic         final_start,

  output logic         p_valid,
  output logic [7:0]   p_mode,
  output logic [35:0]  p_sum,
  output logic         p_first,
  output logic         p_final
);

  // sign extension of the 64 booth rows folded into one constant,
  // -(8 lanes * 2^16 * (4^0 + ... + 4^7)) modulo 2^36
  localparam logic [35:0] BOOTH_CONSTANT = 36'hD_5558_0000;

  // low product bits finished in D3, where their columns settle early
  localparam int LOW_WIDTH = 8;

  function automatic logic [35:0] majority(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // 3:2 compressor on whole rows, returns {carry, sum}
  function automatic logic [71:0] compress_3to2(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return {majority(a, b, c) << 1, a ^ b ^ c};
  endfunction

  // 4:2 compressor on whole rows, returns {carry, sum}; the lateral carry
  // depends on a, b and c alone, so nothing ripples along the row
  function automatic logic [71:0] compress_4to2(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c, input logic [35:0] d);
    logic [35:0] inner;
    logic [35:0] lateral;
    inner = a ^ b ^ c;
    lateral = majority(a, b, c) << 1;
    return {majority(inner, d, lateral) << 1, inner ^ d ^ lateral};
  endfunction

  // sweep control
  logic        active;
  logic [47:0] skip_frames;
  logic [12:0] skip_sweeps;
  logic        frames_waiting;
  logic        sweeps_waiting;
  logic        skipping;
  logic        skip_pop;
  logic        batch_discard;
  logic        pair_ready;
  logic        flags_match;
  logic        sweep_final;
  logic [7:0]  issue_mode;
  logic        behind_pass;
  logic        may_issue;
  logic        issue;
  logic        sweep_done;

  // batches dropped behind the head batch are paired before the next one: a
  // dropped first batch discards the stream up to and including a first
  // sweep, and a dropped later batch discards one later sweep of its frame or
  // gives up at a first sweep
  assign frames_waiting = skip_frames != 48'd0;
  assign sweeps_waiting = skip_sweeps != 13'd0;
  assign skipping = frames_waiting | sweeps_waiting;
  assign skip_pop = sweep_avail & (frames_waiting | (sweeps_waiting & ~sweep_first));
  assign pair_ready = batch_valid & sweep_avail & ~skipping & ~active;
  assign flags_match = batch_first == sweep_first;
  assign sweep_final = batch_last & ~batch_abandon;
  assign issue_mode = active ? rd_addr + 8'd1 : 8'd0;
  assign behind_pass = ~out_pending | ({1'b0, issue_mode} < out_ptr);

  // every sweep but a final one trails a pending output pass, so that a sweep
  // of an abandoned frame can't overwrite modes still unread; a final sweep
  // waits for the pass to end before its mode 0 and then runs unheld
  assign may_issue = sweep_final ? (active | ~out_pending) : behind_pass;
  assign issue = (active | (pair_ready & flags_match)) & may_issue;
  assign sweep_done = issue & (issue_mode == 8'd255);

  assign batch_discard = pair_ready & ~flags_match & ~batch_first;
  assign sweep_pop = sweep_done | skip_pop | (pair_ready & ~flags_match & batch_first);
  assign batch_pop = sweep_done | batch_discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      skip_frames <= 48'd0;
      skip_sweeps <= 13'd0;
      rd_en <= 1'b0;
    end else begin
      if (issue)
        active <= ~sweep_done;
      if (sweep_done | batch_discard) begin
        skip_frames <= batch_skip_frames;
        skip_sweeps <= batch_skip_sweeps;
      end else if (frames_waiting & sweep_avail) begin
        if (sweep_first)
          skip_frames <= skip_frames - 48'd1;
      end else if (sweeps_waiting & sweep_avail) begin
        skip_sweeps <= sweep_first ? 13'd0 : skip_sweeps - 13'd1;
      end
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      rd_addr <= issue_mode;
  end

  // pipeline tags
  logic d1_valid;
  logic d1_start;
  logic d2_valid;
  logic d2_start;
  logic d3_valid;
  logic d2_first;
  logic d2_final;
  logic d3_first;
  logic d3_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
      d1_start <= 1'b0;
      d2_valid <= 1'b0;
      d2_start <= 1'b0;
      d3_valid <= 1'b0;
      p_valid <= 1'b0;
      p_mode <= 8'd0;
      final_start <= 1'b0;
    end else begin
      d1_valid <= rd_en;
      d1_start <= rd_en & (rd_addr == 8'd0);
      d2_valid <= d1_valid;
      d2_start <= d1_start;
      d3_valid <= d2_valid;
      p_valid <= d3_valid;
      if (p_valid)
        p_mode <= p_mode + 8'd1;
      final_start <= p_valid & p_final & (p_mode == 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    d3_first <= d2_first;
    d3_final <= d2_final;
    p_first <= d3_first;
    p_final <= d3_final;
  end

  // stage clock gates
  logic slope_clk;
  logic correction_clk;
  logic tree_clk;
  logic merge_clk;

  talca_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (d1_start | rst),
    .test_enable (scan_mode),
    .gated_clk   (slope_clk)
  );

  talca_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (d2_start | rst),
    .test_enable (scan_mode),
    .gated_clk   (correction_clk)
  );

  talca_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (d2_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (tree_clk)
  );

  talca_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (d3_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (merge_clk)
  );

  // booth digits of the sweep's slopes, taken when its mode 0 leaves D1; the
  // batch stays at the head of the queue until the sweep issues mode 255, and
  // recoding here keeps the encoder out of D2
  logic [7:0] digit_one [8];
  logic [7:0] digit_two [8];
  logic [7:0] digit_negative [8];

  always_ff @(posedge slope_clk) begin
    d2_first <= batch_first;
    d2_final <= sweep_final;
  end

  for (genvar k = 0; k < 8; k++) begin : lane
    logic [16:0] recoded;

    assign recoded = {batch_slopes[16*k +: 16], 1'b0};

    for (genvar j = 0; j < 8; j++) begin : digit
      logic [2:0] triple;

      assign triple = recoded[2*j +: 3];

      always_ff @(posedge slope_clk) begin
        digit_one[k][j] <= triple[1] ^ triple[0];
        digit_two[k][j] <= (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
        digit_negative[k][j] <= triple[2] & ~(triple[1] & triple[0]);
      end
    end
  end

  // D2: booth radix-4 rows, slope as multiplier
  logic [35:0] partial [8][8];

  for (genvar k = 0; k < 8; k++) begin : select
    logic [15:0] coefficient;

    assign coefficient = sweep_data[16*k +: 16];

    for (genvar j = 0; j < 8; j++) begin : digit
      logic [16:0] magnitude;
      logic [16:0] selected;

      assign magnitude = ({17{digit_one[k][j]}} & {coefficient[15], coefficient}) | ({17{digit_two[k][j]}} & {coefficient, 1'b0});
      assign selected = magnitude ^ {17{digit_negative[k][j]}};
      assign partial[k][j] = 36'({~selected[16], selected[15:0]}) << (2 * j);
    end
  end

  // D2 level 1: four lanes of one booth digit
  logic [35:0] level1_sum [8][2];
  logic [35:0] level1_carry [8][2];

  for (genvar j = 0; j < 8; j++) begin : level1
    for (genvar h = 0; h < 2; h++) begin : half
      assign {level1_carry[j][h], level1_sum[j][h]} = compress_4to2(partial[4*h][j], partial[4*h+1][j], partial[4*h+2][j], partial[4*h+3][j]);
    end
  end

  // D2 level 2: all eight lanes of one booth digit
  logic [35:0] level2_sum [8];
  logic [35:0] level2_carry [8];

  for (genvar j = 0; j < 8; j++) begin : level2
    assign {level2_carry[j], level2_sum[j]} = compress_4to2(level1_sum[j][0], level1_carry[j][0], level1_sum[j][1], level1_carry[j][1]);
  end

  // D2 level 3: digit pairs, eight rows into the D2 register
  logic [20:0] pair_sum [4];
  logic [17:0] pair_carry [4];

  for (genvar i = 0; i < 4; i++) begin : level3
    logic [35:0] sum;
    logic [35:0] carry;

    assign {carry, sum} = compress_4to2(level2_sum[2*i], level2_carry[2*i], level2_sum[2*i+1], level2_carry[2*i+1]);

    always_ff @(posedge tree_clk) begin
      pair_sum[i] <= sum[4*i+20 : 4*i];
      pair_carry[i] <= carry[4*i+21 : 4*i+4];
    end
  end

  // the negation increments of the booth rows are constant over a sweep, so
  // they are summed once per sweep into the ninth row instead of the tree
  logic [35:0] negation_row [8];

  for (genvar k = 0; k < 8; k++) begin : negation
    for (genvar j = 0; j < 8; j++) begin : digit
      assign negation_row[k][2*j] = digit_negative[k][j];
      assign negation_row[k][2*j+1] = 1'b0;
    end
    assign negation_row[k][35:16] = 20'd0;
  end

  logic [35:0] negation_sum [2];
  logic [35:0] negation_carry [2];
  logic [35:0] negation_merge_sum;
  logic [35:0] negation_merge_carry;
  logic [17:0] negation_total;
  logic [17:0] negation_count;

  assign {negation_carry[0], negation_sum[0]} = compress_4to2(negation_row[0], negation_row[1], negation_row[2], negation_row[3]);
  assign {negation_carry[1], negation_sum[1]} = compress_4to2(negation_row[4], negation_row[5], negation_row[6], negation_row[7]);
  assign {negation_merge_carry, negation_merge_sum} = compress_4to2(negation_sum[0], negation_carry[0], negation_sum[1], negation_carry[1]);
  assign negation_total = negation_merge_sum[17:0] + negation_merge_carry[17:0];

  always_ff @(posedge correction_clk) begin
    negation_count <= negation_total;
  end

  // D3: nine rows to two
  logic [35:0] row_sum [4];
  logic [35:0] row_carry [4];
  logic [35:0] correction;

  for (genvar i = 0; i < 4; i++) begin : rows
    assign row_sum[i] = 36'(pair_sum[i]) << (4 * i);
    assign row_carry[i] = 36'(pair_carry[i]) << (4 * i + 4);
  end

  assign correction = BOOTH_CONSTANT | 36'(negation_count);

  logic [35:0] levela_sum [3];
  logic [35:0] levela_carry [3];
  logic [35:0] levelb_sum [2];
  logic [35:0] levelb_carry [2];
  logic [35:0] merge_sum;
  logic [35:0] merge_carry;

  assign {levela_carry[0], levela_sum[0]} = compress_3to2(row_sum[0], row_carry[0], row_sum[1]);
  assign {levela_carry[1], levela_sum[1]} = compress_3to2(row_carry[1], row_sum[2], row_carry[2]);
  assign {levela_carry[2], levela_sum[2]} = compress_3to2(row_sum[3], row_carry[3], correction);
  assign {levelb_carry[0], levelb_sum[0]} = compress_3to2(levela_sum[0], levela_carry[0], levela_sum[1]);
  assign {levelb_carry[1], levelb_sum[1]} = compress_3to2(levela_carry[1], levela_sum[2], levela_carry[2]);
  assign {merge_carry, merge_sum} = compress_4to2(levelb_sum[0], levelb_carry[0], levelb_sum[1], levelb_carry[1]);

  // final adder, low part in D3
  logic [LOW_WIDTH:0]    low_total;
  logic [LOW_WIDTH-1:0]  low_sum;
  logic                  low_carry;
  logic [34-LOW_WIDTH:0] high_stored;
  logic [35-LOW_WIDTH:0] high_sum;
  logic [35-LOW_WIDTH:0] high_carry;

  assign low_total = {1'b0, merge_sum[LOW_WIDTH-1:0]} + {1'b0, merge_carry[LOW_WIDTH-1:0]};

  always_ff @(posedge merge_clk) begin
    low_sum <= low_total[LOW_WIDTH-1:0];
    low_carry <= low_total[LOW_WIDTH];
    high_stored <= merge_sum[34:LOW_WIDTH];
    high_carry <= merge_carry[35:LOW_WIDTH];
  end

  // bit 35 of the sum row comes from the constant row alone and is always set
  assign high_sum = {1'b1, high_stored};

  // D4: final adder, high part, as a sklansky prefix tree whose position 0
  // carries the low part's carry
  localparam int HIGH_WIDTH = 36 - LOW_WIDTH;
  localparam int PREFIX_LEVELS = 5;

  logic [HIGH_WIDTH-1:0] half_sum;
  logic [HIGH_WIDTH:0]   group_generate [PREFIX_LEVELS+1];
  logic [HIGH_WIDTH:0]   group_propagate [PREFIX_LEVELS+1];

  assign half_sum = high_sum ^ high_carry;
  assign group_generate[0] = {high_sum & high_carry, low_carry};
  assign group_propagate[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : prefix
    for (genvar i = 0; i <= HIGH_WIDTH; i++) begin : column
      if ((i >> level) % 2 == 1) begin : merge
        localparam int LOWER = ((i >> level) << level) - 1;

        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOWER]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
      end else begin : hold
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  assign p_sum = {half_sum ^ group_generate[PREFIX_LEVELS][HIGH_WIDTH-1:0], low_sum};

  // invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!active | (batch_valid & sweep_avail));
      assert (!issue | sweep_avail);
      assert (!batch_pop | batch_valid);
      assert (!sweep_pop | sweep_avail);
    end
  end

endmodule
