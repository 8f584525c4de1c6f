module talca_gain_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         cap_valid,
  input  logic [7:0]   cap_mode,
  input  logic [31:0]  cap_diff,
  input  logic         pass_done,

  input  logic [3:0]   probe_count,
  input  logic [63:0]  probe_mode_flat,
  input  logic [127:0] probe_scale_flat,
  input  logic [4:0]   window_frames,
  input  logic [23:0]  dither_pattern,
  input  logic [3:0]   alpha_shift,
  input  logic [5:0]   gain_shift,

  output logic         gain_busy,
  output logic [191:0] probe_gain_flat,
  output logic [127:0] probe_comp_flat,

  output logic         recip1_req,
  output logic [27:0]  recip1_num,
  output logic [27:0]  recip1_den,
  input  logic         recip1_done,
  input  logic [23:0]  recip_result,

  output logic         tbl_gain_req,
  output logic         tbl_gain_we,
  output logic [7:0]   tbl_gain_addr,
  output logic [63:0]  tbl_gain_wdata,
  input  logic         tbl_gain_grant,
  input  logic [63:0]  tbl_rdata
);

  localparam logic [23:0] GAIN_RESET = 24'h400000;
  localparam logic [15:0] COMP_RESET = 16'h4000;

  typedef enum logic [2:0] {
    IDLE,
    DEMODULATE,
    MULTIPLY,
    SHIFT,
    FILTER_DIFF,
    FILTER_ADD,
    RECIPROCAL,
    TABLE
  } state_t;

  logic         gated_clk;
  state_t       state;

  logic [7:0]   probe_mode [8];
  logic [15:0]  probe_scale [8];
  logic [31:0]  capture [8];
  logic signed [39:0] demod [8];
  logic [23:0]  gain_state [8];
  logic [15:0]  comp [8];

  logic [3:0]   count;
  logic [2:0]   last;
  logic [4:0]   window;
  logic [4:0]   frame_index;
  logic [2:0]   probe;
  logic [3:0]   bit_index;
  logic [15:0]  multiplier;
  logic [5:0]   shift_left;
  logic signed [55:0] product;

  logic         dither_sign;
  logic signed [39:0] demod_base;
  logic signed [39:0] demod_term;
  logic signed [55:0] multiplicand;
  logic [15:0]  raw_gain;
  logic signed [25:0] filter_step;

  // table rewrite registers
  logic [7:0]   entry;
  logic         entry_write;
  logic [15:0]  comp_out;
  logic         comp_valid;
  logic         comp_free;
  logic [8:0]   target;
  logic [2:0]   segment;
  logic         segment_ready;
  logic         divide_running;
  logic [4:0]   divide_count;
  logic [7:0]   cursor;
  logic signed [16:0] value;
  logic signed [16:0] quotient;
  logic [7:0]   remainder;
  logic [7:0]   fraction;

  logic [7:0]   mode_low;
  logic [7:0]   mode_high;
  logic [7:0]   seg_length;
  logic signed [16:0] seg_delta;
  logic [15:0]  seg_magnitude;
  logic         in_low;
  logic         in_high;
  logic         in_segment;
  logic [8:0]   divide_trial;
  logic [8:0]   fraction_sum;
  logic [8:0]   fraction_wrap;
  logic         value_ready;
  logic [15:0]  ready_value;

  // clock gate
  talca_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (rst | cap_valid | pass_done | gain_busy),
    .test_enable(scan_mode),
    .gated_clk  (gated_clk)
  );

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      probe_mode[p] = probe_mode_flat[8*p +: 8];
      probe_scale[p] = probe_scale_flat[16*p +: 16];
      probe_gain_flat[24*p +: 24] = gain_state[p];
      probe_comp_flat[16*p +: 16] = comp[p];
    end
  end

  // probe count above 8 acts as 8, windows above 24 frames as 24
  assign count = probe_count[3] ? 4'd8 : probe_count;
  assign last = count[2:0] - 3'd1;
  assign window = (window_frames > 5'd24) ? 5'd24 : window_frames;
  assign gain_busy = (state != IDLE);

  // capture
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        capture[p] <= 32'd0;
      end
    end else if (cap_valid) begin
      for (int p = 0; p < 8; p++) begin
        if (cap_mode == probe_mode[p]) begin
          capture[p] <= cap_diff;
        end
      end
    end
  end

  // demodulation term
  assign dither_sign = dither_pattern[frame_index];
  assign demod_base = (frame_index == 5'd0) ? 40'sd0 : demod[probe];
  assign demod_term = 40'(signed'(capture[probe]));

  // raw gain and filter step
  assign multiplicand = 56'(demod[probe]);
  assign raw_gain = product[55] ? 16'd0 : ((product[55:16] != 40'd0) ? 16'hffff : product[15:0]);
  assign filter_step = signed'(product[25:0]) >>> alpha_shift;

  // update sequence
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      frame_index <= 5'd0;
      probe <= 3'd0;
      bit_index <= 4'd0;
      multiplier <= 16'd0;
      shift_left <= 6'd0;
      product <= 56'sd0;
      for (int p = 0; p < 8; p++) begin
        demod[p] <= 40'sd0;
        gain_state[p] <= GAIN_RESET;
        comp[p] <= COMP_RESET;
      end
    end else begin
      case (state)
        IDLE: begin
          probe <= 3'd0;
          if (pass_done && count != 4'd0) begin
            state <= DEMODULATE;
          end
        end
        DEMODULATE: begin
          demod[probe] <= demod_base + (dither_sign ? demod_term : ~demod_term) + 40'(!dither_sign);
          if (probe != last) begin
            probe <= probe + 3'd1;
          end else if (frame_index + 5'd1 >= window) begin
            probe <= 3'd0;
            bit_index <= 4'd15;
            multiplier <= probe_scale[0];
            product <= 56'sd0;
            frame_index <= 5'd0;
            state <= MULTIPLY;
          end else begin
            frame_index <= frame_index + 5'd1;
            state <= IDLE;
          end
        end
        MULTIPLY: begin
          product <= (product <<< 1) + (multiplier[15] ? multiplicand : 56'sd0);
          multiplier <= multiplier << 1;
          bit_index <= bit_index - 4'd1;
          if (bit_index == 4'd0) begin
            shift_left <= gain_shift;
            state <= SHIFT;
          end
        end
        SHIFT: begin
          if (shift_left >= 6'd8) begin
            product <= product >>> 8;
            shift_left <= shift_left - 6'd8;
          end else if (shift_left != 6'd0) begin
            product <= product >>> 1;
            shift_left <= shift_left - 6'd1;
          end else begin
            state <= FILTER_DIFF;
          end
        end
        FILTER_DIFF: begin
          product <= 56'({2'b00, raw_gain, 8'd0}) - 56'({2'b00, gain_state[probe]});
          state <= FILTER_ADD;
        end
        FILTER_ADD: begin
          // the filtered gain always lies between the old state and the new gain, so it needs no clamp
          gain_state[probe] <= gain_state[probe] + filter_step[23:0];
          state <= RECIPROCAL;
        end
        RECIPROCAL: begin
          if (recip1_done) begin
            comp[probe] <= (recip_result[23:16] != 8'd0) ? 16'hffff : recip_result[15:0];
            probe <= probe + 3'd1;
            bit_index <= 4'd15;
            multiplier <= probe_scale[probe + 3'd1];
            product <= 56'sd0;
            if (probe == last) begin
              state <= TABLE;
            end else begin
              state <= MULTIPLY;
            end
          end
        end
        default: begin
          if (entry_write && tbl_gain_grant && entry == 8'hff) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign recip1_req = (state == RECIPROCAL);
  assign recip1_num = 28'd4096;
  assign recip1_den = {4'd0, gain_state[probe]};

  // segment of the entry being prepared
  assign mode_low = probe_mode[segment];
  assign mode_high = probe_mode[segment + 3'd1];
  assign seg_length = mode_high - mode_low;
  assign seg_delta = 17'(comp[segment + 3'd1]) - 17'(comp[segment]);
  assign seg_magnitude = seg_delta[16] ? 16'(-seg_delta) : seg_delta[15:0];

  assign in_low = (target[7:0] <= probe_mode[0]);
  assign in_high = ~in_low & (target[7:0] >= probe_mode[last]);
  assign in_segment = (target[7:0] >= mode_low) & (target[7:0] < mode_high);

  assign divide_trial = {remainder, quotient[15]} - {1'b0, seg_length};
  assign fraction_sum = {1'b0, fraction} + {1'b0, remainder};
  assign fraction_wrap = fraction_sum - {1'b0, seg_length};

  always_comb begin
    value_ready = 1'b0;
    ready_value = value[15:0];
    if (target[8]) begin
      value_ready = 1'b0;
    end else if (in_low) begin
      value_ready = 1'b1;
      ready_value = comp[0];
    end else if (in_high) begin
      value_ready = 1'b1;
      ready_value = comp[last];
    end else begin
      value_ready = in_segment & segment_ready & (cursor == target[7:0]);
    end
  end

  assign comp_free = ~comp_valid | (entry_write & tbl_gain_grant);

  // table rewrite
  // the interpolation steps along a segment by adding the quotient and remainder
  // of delta / length, so only one division is made for each segment entered
  always_ff @(posedge gated_clk) begin
    if (rst || state != TABLE) begin
      entry <= 8'd0;
      entry_write <= 1'b0;
      comp_out <= 16'd0;
      comp_valid <= 1'b0;
      target <= 9'd0;
      segment <= 3'd0;
      segment_ready <= 1'b0;
      divide_running <= 1'b0;
      divide_count <= 5'd0;
      cursor <= 8'd0;
      value <= 17'sd0;
      quotient <= 17'sd0;
      remainder <= 8'd0;
      fraction <= 8'd0;
    end else begin
      // read then write each entry
      if (entry_write) begin
        entry_write <= 1'b0;
        if (tbl_gain_grant) begin
          entry <= entry + 8'd1;
        end
      end else if (comp_valid && tbl_gain_grant) begin
        entry_write <= 1'b1;
      end

      // hand the next value over
      if (value_ready && comp_free) begin
        comp_out <= ready_value;
        comp_valid <= 1'b1;
        target <= target + 9'd1;
      end else if (entry_write && tbl_gain_grant) begin
        comp_valid <= 1'b0;
      end

      // interpolation engine
      if (!target[8] && !in_low && !in_high) begin
        if (!in_segment) begin
          segment <= segment + 3'd1;
          segment_ready <= 1'b0;
        end else if (!segment_ready && !divide_running) begin
          divide_running <= 1'b1;
          divide_count <= 5'd16;
          quotient <= 17'(seg_magnitude);
          remainder <= 8'd0;
        end else if (!segment_ready && divide_count != 5'd0) begin
          divide_count <= divide_count - 5'd1;
          if (!divide_trial[8]) begin
            remainder <= divide_trial[7:0];
            quotient <= {1'b0, quotient[14:0], 1'b1};
          end else begin
            remainder <= {remainder[6:0], quotient[15]};
            quotient <= {1'b0, quotient[14:0], 1'b0};
          end
        end else if (!segment_ready) begin
          // floor division for a falling segment
          divide_running <= 1'b0;
          segment_ready <= 1'b1;
          cursor <= mode_low;
          value <= 17'(comp[segment]);
          fraction <= 8'd0;
          if (seg_delta[16] && remainder == 8'd0) begin
            quotient <= -quotient;
          end else if (seg_delta[16]) begin
            quotient <= ~quotient;
            remainder <= seg_length - remainder;
          end
        end else if (cursor != target[7:0]) begin
          cursor <= cursor + 8'd1;
          if (!fraction_wrap[8]) begin
            fraction <= fraction_wrap[7:0];
            value <= value + quotient + 17'sd1;
          end else begin
            fraction <= fraction_sum[7:0];
            value <= value + quotient;
          end
        end
      end
    end
  end

  assign tbl_gain_req = (state == TABLE) & (entry_write | comp_valid);
  assign tbl_gain_we = entry_write;
  assign tbl_gain_addr = entry;
  assign tbl_gain_wdata = {tbl_rdata[63:16], comp_out};

endmodule
