module talca_wfs_pair (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in_w,
  output logic [8:0]   scan_out_w,
  input  logic [8:0]   scan_in_e,
  output logic [8:0]   scan_out_e,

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

  input  logic         coef_w_valid,
  input  logic         coef_w_first,
  input  logic [127:0] coef_w_data,
  output logic         coef_w_ready,

  input  logic         coef_e_valid,
  input  logic         coef_e_first,
  input  logic [127:0] coef_e_data,
  output logic         coef_e_ready
);

  // abutment between the two instances
  logic         mid_pix_valid;
  logic         mid_pix_last;
  logic [47:0]  mid_pix_data;
  logic         mid_res_valid;
  logic [10:0]  mid_res_mode;
  logic [23:0]  mid_res_value;
  logic         mid_ring_valid;
  logic [39:0]  mid_ring_data;

  talca_wfs u_west (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in_w),
    .scan_out      (scan_out_w),
    .pix_in_valid  (pix_in_valid),
    .pix_in_last   (pix_in_last),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (mid_pix_valid),
    .pix_out_last  (mid_pix_last),
    .pix_out_data  (mid_pix_data),
    .res_in_valid  (res_in_valid),
    .res_in_mode   (res_in_mode),
    .res_in_value  (res_in_value),
    .res_out_valid (mid_res_valid),
    .res_out_mode  (mid_res_mode),
    .res_out_value (mid_res_value),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(mid_ring_valid),
    .ring_out_data (mid_ring_data),
    .coef_valid    (coef_w_valid),
    .coef_first    (coef_w_first),
    .coef_data     (coef_w_data),
    .coef_ready    (coef_w_ready)
  );

  talca_wfs u_east (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in_e),
    .scan_out      (scan_out_e),
    .pix_in_valid  (mid_pix_valid),
    .pix_in_last   (mid_pix_last),
    .pix_in_data   (mid_pix_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_data  (pix_out_data),
    .res_in_valid  (mid_res_valid),
    .res_in_mode   (mid_res_mode),
    .res_in_value  (mid_res_value),
    .res_out_valid (res_out_valid),
    .res_out_mode  (res_out_mode),
    .res_out_value (res_out_value),
    .ring_in_valid (mid_ring_valid),
    .ring_in_data  (mid_ring_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .coef_valid    (coef_e_valid),
    .coef_first    (coef_e_first),
    .coef_data     (coef_e_data),
    .coef_ready    (coef_e_ready)
  );

endmodule
