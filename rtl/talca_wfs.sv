module talca_wfs (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         pix_in_valid,
  input  logic         pix_in_last,
  input  logic [47:0]  pix_in_data,
  output logic         pix_out_valid,
  output logic         pix_out_last,
  output logic [47:0]  pix_out_data,

  input  logic         res_in_valid,
  input  logic [10:0]  res_in_mode,
  input  logic [23:0]  res_in_value,
  output logic         res_out_valid,
  output logic [10:0]  res_out_mode,
  output logic [23:0]  res_out_value,

  input  logic         ring_in_valid,
  input  logic [39:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [39:0]  ring_out_data,

  input  logic         coef_valid,
  input  logic         coef_first,
  input  logic [127:0] coef_data,
  output logic         coef_ready
);

  logic         rst_core;
  logic         rst_ring;
  logic         rst_core_port;
  logic         rst_ring_port;

  logic         coef_seen;
  logic         pixel_running;
  logic         quad_valid;
  logic         quad_last;
  logic [47:0]  quad_data;

  logic         recip0_req;
  logic [27:0]  recip0_num;
  logic [27:0]  recip0_den;
  logic         recip0_done;
  logic         recip1_req;
  logic [27:0]  recip1_num;
  logic [27:0]  recip1_den;
  logic         recip1_done;
  logic [23:0]  recip_result;

  logic         batch_valid;
  logic [127:0] batch_slopes;
  logic         batch_first;
  logic         batch_last;
  logic         batch_abandon;
  logic [47:0]  batch_skip_frames;
  logic [12:0]  batch_skip_sweeps;
  logic         batch_pop;
  logic         overflow_pulse;
  logic         abandon_pulse;

  logic         sweep_avail;
  logic         sweep_first;
  logic [127:0] sweep_data;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic         sweep_pop;

  logic         p_valid;
  logic [7:0]   p_mode;
  logic [35:0]  p_sum;
  logic         p_first;
  logic         p_final;
  logic         final_start;
  logic         out_pending;
  logic [8:0]   out_ptr;

  logic [8:0]   written_ptr;
  logic         out_rd_req;
  logic [7:0]   out_rd_mode;
  logic         out_rd_grant;
  logic [47:0]  out_rd_data;

  logic         tbl_out_req;
  logic [7:0]   tbl_out_addr;
  logic         tbl_out_grant;
  logic         tbl_gain_req;
  logic         tbl_gain_we;
  logic [7:0]   tbl_gain_addr;
  logic [63:0]  tbl_gain_wdata;
  logic         tbl_gain_grant;
  logic         tbl_reg_req;
  logic         tbl_reg_we;
  logic [7:0]   tbl_reg_addr;
  logic [63:0]  tbl_reg_wdata;
  logic         tbl_reg_grant;
  logic         tbl_init_start;
  logic         tbl_init_busy;
  logic [63:0]  tbl_rdata;

  logic         cap_valid;
  logic [7:0]   cap_mode;
  logic [31:0]  cap_diff;
  logic         pass_done;
  logic         gain_late_pulse;
  logic         gain_busy;

  logic         res_push;
  logic [7:0]   res_push_mode;
  logic [23:0]  res_push_value;
  logic         res_full;

  logic [10:0]  mode_base;
  logic [3:0]   probe_count;
  logic [63:0]  probe_mode_flat;
  logic [127:0] probe_scale_flat;
  logic [4:0]   window_frames;
  logic [23:0]  dither_pattern;
  logic [3:0]   alpha_shift;
  logic [5:0]   gain_shift;
  logic [191:0] probe_gain_flat;
  logic [127:0] probe_comp_flat;

  logic         bus_req;
  logic [7:0]   bus_addr;
  logic         bus_we;
  logic [23:0]  bus_wdata;
  logic         bus_ack;
  logic [23:0]  bus_rdata;

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // resets
  talca_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .rst      (rst_core),
    .rst_port (rst_core_port)
  );

  talca_reset_sync u_ring_reset_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .scan_mode(scan_mode),
    .rst      (rst_ring),
    .rst_port (rst_ring_port)
  );

  // pixel path
  talca_pixel_port u_pixel_port (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_port     (rst_core_port),
    .pix_in_valid (pix_in_valid),
    .pix_in_last  (pix_in_last),
    .pix_in_data  (pix_in_data),
    .coef_seen    (coef_seen),
    .pix_out_valid(pix_out_valid),
    .pix_out_last (pix_out_last),
    .pix_out_data (pix_out_data),
    .quad_valid   (quad_valid),
    .quad_last    (quad_last),
    .quad_data    (quad_data),
    .pixel_running(pixel_running)
  );

  talca_slope_unit u_slope_unit (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_mode     (scan_mode),
    .quad_valid    (quad_valid),
    .quad_last     (quad_last),
    .quad_data     (quad_data),
    .recip0_req    (recip0_req),
    .recip0_num    (recip0_num),
    .recip0_den    (recip0_den),
    .recip0_done   (recip0_done),
    .recip_result  (recip_result),
    .batch_valid   (batch_valid),
    .batch_slopes  (batch_slopes),
    .batch_first   (batch_first),
    .batch_last    (batch_last),
    .batch_abandon (batch_abandon),
    .batch_skip_frames (batch_skip_frames),
    .batch_skip_sweeps (batch_skip_sweeps),
    .batch_pop     (batch_pop),
    .overflow_pulse(overflow_pulse),
    .abandon_pulse (abandon_pulse)
  );

  talca_reciprocal u_reciprocal (
    .clk         (clk_core),
    .rst         (rst_core),
    .recip0_req  (recip0_req),
    .recip0_num  (recip0_num),
    .recip0_den  (recip0_den),
    .recip1_req  (recip1_req),
    .recip1_num  (recip1_num),
    .recip1_den  (recip1_den),
    .recip0_done (recip0_done),
    .recip1_done (recip1_done),
    .recip_result(recip_result)
  );

  // coefficient stream and dot product
  talca_coef_buffer u_coef_buffer (
    .clk        (clk_core),
    .rst        (rst_core),
    .rst_port   (rst_core_port),
    .scan_mode  (scan_mode),
    .coef_valid (coef_valid),
    .coef_first (coef_first),
    .coef_data  (coef_data),
    .coef_ready (coef_ready),
    .coef_seen  (coef_seen),
    .sweep_avail(sweep_avail),
    .sweep_first(sweep_first),
    .sweep_data (sweep_data),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .sweep_pop  (sweep_pop)
  );

  talca_dot_unit u_dot_unit (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_mode    (scan_mode),
    .batch_valid  (batch_valid),
    .batch_slopes (batch_slopes),
    .batch_first  (batch_first),
    .batch_last   (batch_last),
    .batch_abandon(batch_abandon),
    .batch_skip_frames (batch_skip_frames),
    .batch_skip_sweeps (batch_skip_sweeps),
    .batch_pop    (batch_pop),
    .sweep_avail  (sweep_avail),
    .sweep_first  (sweep_first),
    .sweep_data   (sweep_data),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .sweep_pop    (sweep_pop),
    .out_pending  (out_pending),
    .out_ptr      (out_ptr),
    .final_start  (final_start),
    .p_valid      (p_valid),
    .p_mode       (p_mode),
    .p_sum        (p_sum),
    .p_first      (p_first),
    .p_final      (p_final)
  );

  talca_accumulator u_accumulator (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_mode   (scan_mode),
    .p_valid     (p_valid),
    .p_mode      (p_mode),
    .p_sum       (p_sum),
    .p_first     (p_first),
    .p_final     (p_final),
    .out_rd_req  (out_rd_req),
    .out_rd_mode (out_rd_mode),
    .out_rd_grant(out_rd_grant),
    .out_rd_data (out_rd_data),
    .written_ptr (written_ptr)
  );

  // output pass and result chain
  talca_output_unit u_output_unit (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_mode      (scan_mode),
    .final_start    (final_start),
    .gain_busy      (gain_busy),
    .tbl_init_busy  (tbl_init_busy),
    .written_ptr    (written_ptr),
    .out_pending    (out_pending),
    .out_ptr        (out_ptr),
    .out_rd_req     (out_rd_req),
    .out_rd_mode    (out_rd_mode),
    .out_rd_grant   (out_rd_grant),
    .out_rd_data    (out_rd_data),
    .tbl_out_req    (tbl_out_req),
    .tbl_out_addr   (tbl_out_addr),
    .tbl_out_grant  (tbl_out_grant),
    .tbl_rdata      (tbl_rdata),
    .cap_valid      (cap_valid),
    .cap_mode       (cap_mode),
    .cap_diff       (cap_diff),
    .pass_done      (pass_done),
    .gain_late_pulse(gain_late_pulse),
    .res_push       (res_push),
    .res_push_mode  (res_push_mode),
    .res_push_value (res_push_value),
    .res_full       (res_full)
  );

  talca_result_chain u_result_chain (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_port      (rst_core_port),
    .res_in_valid  (res_in_valid),
    .res_in_mode   (res_in_mode),
    .res_in_value  (res_in_value),
    .res_out_valid (res_out_valid),
    .res_out_mode  (res_out_mode),
    .res_out_value (res_out_value),
    .mode_base     (mode_base),
    .res_push      (res_push),
    .res_push_mode (res_push_mode),
    .res_push_value(res_push_value),
    .res_full      (res_full)
  );

  // mode table and gain estimator
  talca_mode_table u_table (
    .clk           (clk_core),
    .rst           (rst_core),
    .tbl_out_req   (tbl_out_req),
    .tbl_out_addr  (tbl_out_addr),
    .tbl_out_grant (tbl_out_grant),
    .tbl_gain_req  (tbl_gain_req),
    .tbl_gain_we   (tbl_gain_we),
    .tbl_gain_addr (tbl_gain_addr),
    .tbl_gain_wdata(tbl_gain_wdata),
    .tbl_gain_grant(tbl_gain_grant),
    .tbl_reg_req   (tbl_reg_req),
    .tbl_reg_we    (tbl_reg_we),
    .tbl_reg_addr  (tbl_reg_addr),
    .tbl_reg_wdata (tbl_reg_wdata),
    .tbl_reg_grant (tbl_reg_grant),
    .tbl_init_start(tbl_init_start),
    .tbl_init_busy (tbl_init_busy),
    .gain_busy     (gain_busy),
    .tbl_rdata     (tbl_rdata)
  );

  talca_gain_estimator u_gain_estimator (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_mode       (scan_mode),
    .cap_valid       (cap_valid),
    .cap_mode        (cap_mode),
    .cap_diff        (cap_diff),
    .pass_done       (pass_done),
    .probe_count     (probe_count),
    .probe_mode_flat (probe_mode_flat),
    .probe_scale_flat(probe_scale_flat),
    .window_frames   (window_frames),
    .dither_pattern  (dither_pattern),
    .alpha_shift     (alpha_shift),
    .gain_shift      (gain_shift),
    .gain_busy       (gain_busy),
    .probe_gain_flat (probe_gain_flat),
    .probe_comp_flat (probe_comp_flat),
    .recip1_req      (recip1_req),
    .recip1_num      (recip1_num),
    .recip1_den      (recip1_den),
    .recip1_done     (recip1_done),
    .recip_result    (recip_result),
    .tbl_gain_req    (tbl_gain_req),
    .tbl_gain_we     (tbl_gain_we),
    .tbl_gain_addr   (tbl_gain_addr),
    .tbl_gain_wdata  (tbl_gain_wdata),
    .tbl_gain_grant  (tbl_gain_grant),
    .tbl_rdata       (tbl_rdata)
  );

  // registers and ring
  talca_regs u_regs (
    .clk             (clk_core),
    .rst             (rst_core),
    .bus_req         (bus_req),
    .bus_addr        (bus_addr),
    .bus_we          (bus_we),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .overflow_pulse  (overflow_pulse),
    .abandon_pulse   (abandon_pulse),
    .gain_late_pulse (gain_late_pulse),
    .pass_done       (pass_done),
    .gain_busy       (gain_busy),
    .coef_seen       (coef_seen),
    .pixel_running   (pixel_running),
    .mode_base       (mode_base),
    .probe_count     (probe_count),
    .probe_mode_flat (probe_mode_flat),
    .probe_scale_flat(probe_scale_flat),
    .window_frames   (window_frames),
    .dither_pattern  (dither_pattern),
    .alpha_shift     (alpha_shift),
    .gain_shift      (gain_shift),
    .probe_gain_flat (probe_gain_flat),
    .probe_comp_flat (probe_comp_flat),
    .tbl_reg_req     (tbl_reg_req),
    .tbl_reg_we      (tbl_reg_we),
    .tbl_reg_addr    (tbl_reg_addr),
    .tbl_reg_wdata   (tbl_reg_wdata),
    .tbl_reg_grant   (tbl_reg_grant),
    .tbl_rdata       (tbl_rdata),
    .tbl_init_start  (tbl_init_start),
    .tbl_init_busy   (tbl_init_busy)
  );

  talca_ring_node u_ring_node (
    .clk           (clk_ring),
    .rst           (rst_ring),
    .rst_port      (rst_ring_port),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_we        (bus_we),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .core_rst      (rst_core)
  );

endmodule
