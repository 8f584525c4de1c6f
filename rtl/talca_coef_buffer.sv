module talca_coef_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_mode,

  input  logic         coef_valid,
  input  logic         coef_first,
  input  logic [127:0] coef_data,
  output logic         coef_ready,
  output logic         coef_seen,

  output logic         sweep_avail,
  output logic         sweep_first,
  output logic [127:0] sweep_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  input  logic         sweep_pop
);

  // pin registers
  logic         ready_q;
  logic         accept;
  logic         word_valid;
  logic         word_first;
  logic [127:0] word_data;

  assign coef_ready = ready_q;
  assign accept = coef_valid & coef_ready;

  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= accept;
    word_first <= coef_first;
    word_data <= coef_data;
  end

  // write side
  logic       store;
  logic [7:0] store_addr;
  logic       store_last;
  logic [1:0] write_bank;
  logic [7:0] write_count;
  logic [3:0] bank_full;
  logic [3:0] bank_first;
  logic [1:0] head;

  assign store = word_valid & (coef_seen | word_first);
  assign store_addr = word_first ? 8'd0 : write_count;
  assign store_last = store_addr == 8'd255;

  // ready counts the word in the pin register and a word taken whenever
  // ready is high as stored, plus one more, and ignores a pop in this cycle;
  // the estimate is never behind the true position, because a first word
  // only moves it back, and it keeps coef_valid off the ready path
  logic [1:0] in_flight;
  logic [8:0] reach;
  logic [1:0] next_bank;
  logic       ready_next;

  assign in_flight = {1'b0, word_valid} + {1'b0, ready_q};
  assign reach = {1'b0, write_count} + {7'd0, in_flight};
  assign next_bank = write_bank + 2'd1;
  assign ready_next = ~bank_full[write_bank] & (~reach[8] | ~bank_full[next_bank]);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_seen <= 1'b0;
      write_bank <= 2'd0;
      write_count <= 8'd0;
      head <= 2'd0;
    end else begin
      if (word_valid & word_first)
        coef_seen <= 1'b1;
      if (store)
        write_count <= store_addr + 8'd1;
      if (store & store_last)
        write_bank <= next_bank;
      if (sweep_pop)
        head <= head + 2'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : state
    always_ff @(posedge clk) begin
      if (rst)
        bank_full[i] <= 1'b0;
      else if (store & store_last & (write_bank == i))
        bank_full[i] <= 1'b1;
      else if (sweep_pop & (head == i))
        bank_full[i] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (store & (store_addr == 8'd0) & (write_bank == i))
        bank_first[i] <= word_first;
    end
  end

  assign sweep_avail = bank_full[head];
  assign sweep_first = bank_first[head];

  // read side; the head may move on the edge that registers the last address
  logic [1:0] read_bank;
  logic [1:0] data_bank;
  logic       data_valid;

  always_ff @(posedge clk) begin
    read_bank <= head;
    data_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    if (rst)
      data_valid <= 1'b0;
    else
      data_valid <= rd_en;
  end

  // banks
  logic [3:0]   reading;
  logic [3:0]   writing;
  logic [3:0]   bank_ce;
  logic [7:0]   bank_addr [4];
  logic [127:0] bank_rdata [4];

  for (genvar i = 0; i < 4; i++) begin : port
    assign reading[i] = rd_en & (read_bank == i);
    assign writing[i] = store & (write_bank == i);
    assign bank_ce[i] = reading[i] | writing[i];
    assign bank_addr[i] = reading[i] ? rd_addr : store_addr;
  end

  talca_sram_256x128 u_coef_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (writing[0]),
    .addr  (bank_addr[0]),
    .wdata (word_data),
    .rdata (bank_rdata[0])
  );

  talca_sram_256x128 u_coef_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (writing[1]),
    .addr  (bank_addr[1]),
    .wdata (word_data),
    .rdata (bank_rdata[1])
  );

  talca_sram_256x128 u_coef_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (writing[2]),
    .addr  (bank_addr[2]),
    .wdata (word_data),
    .rdata (bank_rdata[2])
  );

  talca_sram_256x128 u_coef_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (writing[3]),
    .addr  (bank_addr[3]),
    .wdata (word_data),
    .rdata (bank_rdata[3])
  );

  // D1 register
  logic data_clk;

  talca_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sweep_data <= bank_rdata[data_bank];
  end

  // invariants
  always @(posedge clk) begin
    if (!rst) begin
      assert (!store | !bank_full[write_bank]);
      assert (!sweep_pop | bank_full[head]);
      assert ((reading & writing) == 4'd0);
    end
  end

endmodule
