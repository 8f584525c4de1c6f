module talca_reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        recip0_req,
  input  logic [27:0] recip0_num,
  input  logic [27:0] recip0_den,
  input  logic        recip1_req,
  input  logic [27:0] recip1_num,
  input  logic [27:0] recip1_den,
  output logic        recip0_done,
  output logic        recip1_done,
  output logic [23:0] recip_result
);

  logic        busy;
  logic        owner;
  logic [4:0]  step;
  logic        saturate;
  logic [27:0] divisor;
  logic [27:0] remainder;
  logic [23:0] quotient;
  logic        idle;
  logic        start;
  logic        start_owner;
  logic [27:0] start_num;
  logic [27:0] start_den;
  logic [28:0] trial;
  logic        trial_fits;
  logic        quotient_bit;
  logic        last_step;

  // arbitration, requester 0 first
  // The done cycle is not idle: the requester still shows its old req then.
  assign idle = !busy && !recip0_done && !recip1_done;
  assign start = idle && (recip0_req || recip1_req);
  assign start_owner = !recip0_req;
  assign start_num = start_owner ? recip1_num : recip0_num;
  assign start_den = start_owner ? recip1_den : recip0_den;

  // restoring division step
  assign trial = {remainder, 1'b0} - {1'b0, divisor};
  assign trial_fits = !trial[28];
  assign quotient_bit = saturate || trial_fits;
  assign last_step = step == 5'd23;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      owner <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      owner <= start_owner;
      step <= 5'd0;
    end else if (busy) begin
      busy <= !last_step;
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recip0_done <= 1'b0;
      recip1_done <= 1'b0;
    end else begin
      recip0_done <= busy && last_step && !owner;
      recip1_done <= busy && last_step && owner;
    end
  end

  // operands
  always_ff @(posedge clk) begin
    if (start) begin
      saturate <= start_num >= start_den;
      divisor <= start_den;
      remainder <= start_num;
    end else if (busy) begin
      remainder <= trial_fits ? trial[27:0] : {remainder[26:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quotient <= 24'd0;
    end else if (busy) begin
      quotient <= {quotient[22:0], quotient_bit};
    end
  end

  assign recip_result = quotient;

endmodule
