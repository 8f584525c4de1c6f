module talca_pixel_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        pix_in_valid,
  input  logic        pix_in_last,
  input  logic [47:0] pix_in_data,
  input  logic        coef_seen,
  output logic        pix_out_valid,
  output logic        pix_out_last,
  output logic [47:0] pix_out_data,
  output logic        quad_valid,
  output logic        quad_last,
  output logic [47:0] quad_data,
  output logic        pixel_running
);

  typedef enum logic [1:0] {
    WAIT_COEF     = 2'd0,
    WAIT_BOUNDARY = 2'd1,
    RUN           = 2'd2
  } align_state_t;

  logic         in_valid;
  logic         in_last;
  logic [47:0]  in_data;
  align_state_t state;
  logic         seek_boundary;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      in_data <= 48'd0;
    end else begin
      in_valid <= pix_in_valid;
      in_last <= pix_in_last;
      in_data <= pix_in_data;
    end
  end

  // east output register
  always_ff @(posedge clk) begin
    if (rst_port) begin
      pix_out_valid <= 1'b0;
    end else begin
      pix_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pix_out_last <= in_last;
    pix_out_data <= in_data;
  end


  // realignment after reset
  // A quad that meets coef_seen = 1 in WAIT_COEF is judged as in WAIT_BOUNDARY.
  assign seek_boundary = (state == WAIT_BOUNDARY) || (state == WAIT_COEF && coef_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_COEF;
    end else if (seek_boundary && in_valid && in_last) begin
      state <= RUN;
    end else if (state == WAIT_COEF && coef_seen) begin
      state <= WAIT_BOUNDARY;
    end
  end

  assign pixel_running = state == RUN;

  // quad to the slope unit
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= in_valid && state == RUN;
    end
  end

  always_ff @(posedge clk) begin
    quad_last <= in_last;
    quad_data <= in_data;
  end

endmodule
