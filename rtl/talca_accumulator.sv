module talca_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,

  input  logic        p_valid,
  input  logic [7:0]  p_mode,
  input  logic [35:0] p_sum,
  input  logic        p_first,
  input  logic        p_final,

  input  logic        out_rd_req,
  input  logic [7:0]  out_rd_mode,
  output logic        out_rd_grant,
  output logic [47:0] out_rd_data,

  output logic [8:0]  written_ptr
);

  // D4: read arbitration, the sweep wins its bank
  logic       sweep_read;
  logic       even_sweep;
  logic       odd_sweep;
  logic       even_ren;
  logic       odd_ren;
  logic [6:0] even_raddr;
  logic [6:0] odd_raddr;

  assign sweep_read = p_valid & ~p_first;
  assign even_sweep = sweep_read & ~p_mode[0];
  assign odd_sweep = sweep_read & p_mode[0];
  assign out_rd_grant = out_rd_req & ~(out_rd_mode[0] ? odd_sweep : even_sweep);
  assign even_ren = even_sweep | (out_rd_grant & ~out_rd_mode[0]);
  assign odd_ren = odd_sweep | (out_rd_grant & out_rd_mode[0]);
  assign even_raddr = even_sweep ? p_mode[7:1] : out_rd_mode[7:1];
  assign odd_raddr = odd_sweep ? p_mode[7:1] : out_rd_mode[7:1];

  // stage clock gates
  logic add_clk;
  logic write_clk;
  logic add_valid;

  talca_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (p_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (add_clk)
  );

  talca_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  // D5: accumulate
  logic        add_even;
  logic        add_odd;
  logic        add_final;
  logic [7:0]  add_mode;
  logic [35:0] product;
  logic        out_odd;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic [47:0] addend;
  logic [47:0] total;

  always_ff @(posedge clk) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= p_valid;
    add_even <= even_sweep;
    add_odd <= odd_sweep;
    add_final <= p_final;
    add_mode <= p_mode;
    out_odd <= out_rd_mode[0];
  end

  always_ff @(posedge add_clk) begin
    product <= p_sum;
  end

  // the bank selects are registered, so a first sweep's zero costs no gate
  assign addend = ({48{add_even}} & even_rdata[47:0]) | ({48{add_odd}} & odd_rdata[47:0]);
  assign total = addend + {{12{product[35]}}, product};
  assign out_rd_data = out_odd ? odd_rdata[47:0] : even_rdata[47:0];

  // D6: write
  logic        write_valid;
  logic        write_final;
  logic [7:0]  write_mode;
  logic [47:0] write_value;
  logic        even_wen;
  logic        odd_wen;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= add_valid;
    write_final <= add_final;
    write_mode <= add_mode;
  end

  always_ff @(posedge write_clk) begin
    write_value <= total;
  end

  assign even_wen = write_valid & ~write_mode[0];
  assign odd_wen = write_valid & write_mode[0];

  talca_regfile_128x64 u_acc_even (
    .clk   (clk),
    .ren   (even_ren),
    .raddr (even_raddr),
    .rdata (even_rdata),
    .wen   (even_wen),
    .waddr (write_mode[7:1]),
    .wdata ({16'd0, write_value})
  );

  talca_regfile_128x64 u_acc_odd (
    .clk   (clk),
    .ren   (odd_ren),
    .raddr (odd_raddr),
    .rdata (odd_rdata),
    .wen   (odd_wen),
    .waddr (write_mode[7:1]),
    .wdata ({16'd0, write_value})
  );

  // progress of the most recent final sweep, cleared as its mode 0 reaches D4
  logic final_restart;

  assign final_restart = p_valid & p_final & (p_mode == 8'd0);

  always_ff @(posedge clk) begin
    if (rst)
      written_ptr <= 9'd0;
    else if (final_restart)
      written_ptr <= 9'd0;
    else if (write_valid & write_final)
      written_ptr <= written_ptr + 9'd1;
  end

  // invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(even_sweep & out_rd_grant & ~out_rd_mode[0]));
      assert (!(odd_sweep & out_rd_grant & out_rd_mode[0]));
      assert (!(even_ren & even_wen & (even_raddr == write_mode[7:1])));
      assert (!(odd_ren & odd_wen & (odd_raddr == write_mode[7:1])));
      assert (!final_restart | !(add_valid & add_final) & !(write_valid & write_final));
    end
  end

endmodule
