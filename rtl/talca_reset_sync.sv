module talca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic rst_port
);

  logic stage1;
  logic stage2;
  logic timed1;
  logic timed2;

  // the only asynchronous flops of the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // The domain's flops take the reset from timed2, so a reset starts at one
  // clock edge for all of them. stage2 rises asynchronously, so timed1 can go
  // metastable and feeds timed2 alone.
  always_ff @(posedge clk) begin
    timed1 <= stage2;
    timed2 <= timed1;
  end

  // handshake output registers clear as soon as the pin falls and leave reset
  // with the rest of the domain
  assign rst = scan_mode ? ~rst_n : timed2;
  assign rst_port = scan_mode ? ~rst_n : stage2 | timed2;

endmodule
