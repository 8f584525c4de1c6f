module talca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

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

  // shift mode takes the reset straight from the pin
  assign rst = scan_mode ? ~rst_n : stage2;

endmodule
