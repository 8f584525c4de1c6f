module talca_result_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        res_in_valid,
  input  logic [10:0] res_in_mode,
  input  logic [23:0] res_in_value,
  output logic        res_out_valid,
  output logic [10:0] res_out_mode,
  output logic [23:0] res_out_value,
  input  logic [10:0] mode_base,
  input  logic        res_push,
  input  logic [7:0]  res_push_mode,
  input  logic [23:0] res_push_value,
  output logic        res_full
);

  // input register
  logic        in_valid;
  logic [10:0] in_mode;
  logic [23:0] in_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_mode <= 11'd0;
      in_value <= 24'd0;
    end else begin
      in_valid <= res_in_valid;
      in_mode <= res_in_mode;
      in_value <= res_in_value;
    end
  end

  // local queue, entry 0 is the head
  logic        entry_valid [4];
  logic [7:0]  entry_mode [4];
  logic [23:0] entry_value [4];
  logic        insert;
  logic        take_new [4];
  logic        take_next [4];

  assign insert = !in_valid && entry_valid[0];

  assign take_new[0] = res_push && (insert ? entry_valid[0] && !entry_valid[1] : !entry_valid[0]);
  assign take_new[1] = res_push && (insert ? entry_valid[1] && !entry_valid[2] : entry_valid[0] && !entry_valid[1]);
  assign take_new[2] = res_push && (insert ? entry_valid[2] && !entry_valid[3] : entry_valid[1] && !entry_valid[2]);
  assign take_new[3] = res_push && (insert ? entry_valid[3] : entry_valid[2] && !entry_valid[3]);
  assign take_next[0] = insert && entry_valid[1];
  assign take_next[1] = insert && entry_valid[2];
  assign take_next[2] = insert && entry_valid[3];
  assign take_next[3] = 1'b0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= take_new[i] || take_next[i] || (!insert && entry_valid[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (take_new[i]) begin
        entry_mode[i] <= res_push_mode;
        entry_value[i] <= res_push_value;
      end else if (take_next[i]) begin
        entry_mode[i] <= entry_mode[(i + 1) % 4];
        entry_value[i] <= entry_value[(i + 1) % 4];
      end
    end
  end

  assign res_full = entry_valid[3];

  // output register, upstream results first
  always_ff @(posedge clk) begin
    if (rst_port) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= in_valid || entry_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      res_out_mode <= in_mode;
      res_out_value <= in_value;
    end else begin
      res_out_mode <= mode_base + 11'(entry_mode[0]);
      res_out_value <= entry_value[0];
    end
  end


  always @(posedge clk) begin
    if (!rst) begin
      push_when_full: assert (!(res_push && res_full));
    end
  end

endmodule
