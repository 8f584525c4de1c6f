module talca_mode_table (
  input  logic        clk,
  input  logic        rst,

  input  logic        tbl_out_req,
  input  logic [7:0]  tbl_out_addr,
  output logic        tbl_out_grant,

  input  logic        tbl_gain_req,
  input  logic        tbl_gain_we,
  input  logic [7:0]  tbl_gain_addr,
  input  logic [63:0] tbl_gain_wdata,
  output logic        tbl_gain_grant,

  input  logic        tbl_reg_req,
  input  logic        tbl_reg_we,
  input  logic [7:0]  tbl_reg_addr,
  input  logic [63:0] tbl_reg_wdata,
  output logic        tbl_reg_grant,

  input  logic        tbl_init_start,
  output logic        tbl_init_busy,
  input  logic        gain_busy,

  output logic [63:0] tbl_rdata
);

  localparam logic [63:0] INIT_ENTRY = 64'h0000_0000_0000_4000;

  logic       init_pending;
  logic       init_running;
  logic [7:0] init_addr;
  logic       init_write;

  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;

  // init waits for a running gain update, so the update's read-modify-write is never split
  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending <= 1'b0;
      init_running <= 1'b0;
      init_addr <= 8'd0;
    end else begin
      if (tbl_init_start && !init_running) begin
        init_pending <= 1'b1;
      end
      if (init_pending && !gain_busy) begin
        init_pending <= 1'b0;
        init_running <= 1'b1;
        init_addr <= 8'd0;
      end
      if (init_write) begin
        init_addr <= init_addr + 8'd1;
        if (init_addr == 8'hff) begin
          init_running <= 1'b0;
        end
      end
    end
  end

  assign tbl_init_busy = init_pending | init_running;

  // arbitration, output pass first, then init, gain update and register access
  assign tbl_out_grant = tbl_out_req;
  assign init_write = init_running & ~tbl_out_req;
  assign tbl_gain_grant = tbl_gain_req & ~tbl_out_req & ~init_running;
  assign tbl_reg_grant = tbl_reg_req & ~tbl_out_req & ~tbl_init_busy & ~gain_busy;

  always_comb begin
    macro_ce = 1'b1;
    macro_we = 1'b0;
    macro_addr = tbl_out_addr;
    macro_wdata = tbl_reg_wdata;
    if (tbl_out_req) begin
      macro_we = 1'b0;
    end else if (init_running) begin
      macro_we = 1'b1;
      macro_addr = init_addr;
      macro_wdata = INIT_ENTRY;
    end else if (tbl_gain_req) begin
      macro_we = tbl_gain_we;
      macro_addr = tbl_gain_addr;
      macro_wdata = tbl_gain_wdata;
    end else if (tbl_reg_grant) begin
      macro_we = tbl_reg_we;
      macro_addr = tbl_reg_addr;
    end else begin
      macro_ce = 1'b0;
    end
  end

  // No access once the core reset has begun. The requests come from flops that
  // the reset clears, and none of them may write the table on the way.
  talca_sram_256x64 u_mode_table (
    .clk  (clk),
    .ce   (macro_ce & ~rst),
    .we   (macro_we & ~rst),
    .addr (macro_addr),
    .wdata(macro_wdata),
    .rdata(tbl_rdata)
  );

endmodule
