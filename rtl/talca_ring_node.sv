module talca_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  input  logic        ring_in_valid,
  input  logic [39:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [39:0] ring_out_data,

  output logic        bus_req,
  output logic [7:0]  bus_addr,
  output logic        bus_we,
  output logic [23:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [23:0] bus_rdata,
  input  logic        core_rst
);

  localparam logic [1:0] KIND_RESPONSE = 2'b10;
  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_RETRY = 2'b01;
  localparam logic [1:0] STATUS_CORE_RESET = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACK_LOW,
    SETTLE
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [39:0] in_data;
  logic        next_valid;
  logic [39:0] next_data;

  logic        ack_sync;
  logic        core_in_reset;
  logic        failed;
  logic        response_waiting;
  logic [1:0]  response_status;

  logic [1:0]  in_kind;
  logic [3:0]  in_hop;
  logic        is_request;
  logic        is_response;
  logic        node_busy;
  logic        take;

  // synchronizers
  talca_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk(clk),
    .rst(rst),
    .d  (bus_ack),
    .q  (ack_sync)
  );

  // assume the core is in reset until its flag says otherwise
  talca_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk(clk),
    .rst(rst),
    .d  (core_rst),
    .q  (core_in_reset)
  );

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_data <= 40'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // slot decode
  assign in_kind = in_data[39:38];
  assign in_hop = in_data[35:32];
  assign is_request = in_valid & ~in_kind[1];
  assign is_response = in_valid & (in_kind == KIND_RESPONSE);
  assign node_busy = (state != IDLE) | response_waiting;
  assign take = is_request & (in_hop == 4'd0) & ~core_in_reset & ~node_busy;

  always_comb begin
    next_valid = in_valid;
    next_data = in_data;
    if (is_request) begin
      if (in_hop != 4'd0) begin
        next_data[35:32] = in_hop - 4'd1;
      end else if (core_in_reset) begin
        next_data[39:32] = {KIND_RESPONSE, STATUS_CORE_RESET, 4'd0};
      end else if (node_busy) begin
        next_data[39:32] = {KIND_RESPONSE, STATUS_RETRY, 4'd0};
      end else begin
        next_valid = 1'b0;
      end
    end else if (is_response) begin
      next_data[35:32] = in_hop + 4'd1;
    end else if (!in_valid && response_waiting) begin
      next_valid = 1'b1;
      next_data = {KIND_RESPONSE, response_status, 4'd0, bus_addr, bus_wdata};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_data <= 40'd0;
    end else begin
      ring_out_data <= next_data;
    end
  end


  // four-phase transfer to the core
  // The request fields have no reset. The core can still capture them after a
  // ring reset has cleared bus_req, so they stay put until the next request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bus_req <= 1'b0;
      failed <= 1'b0;
      response_waiting <= 1'b0;
      response_status <= STATUS_DONE;
    end else begin
      if (!in_valid && response_waiting) begin
        response_waiting <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
            bus_req <= 1'b1;
            bus_addr <= in_data[31:24];
            bus_we <= in_kind[0];
            bus_wdata <= in_data[23:0];
            failed <= 1'b0;
          end
        end
        REQUEST: begin
          if (core_in_reset) begin
            state <= ACK_LOW;
            bus_req <= 1'b0;
            failed <= 1'b1;
          end else if (ack_sync) begin
            state <= ACK_LOW;
            bus_req <= 1'b0;
            if (!bus_we) begin
              bus_wdata <= bus_rdata;
            end
          end
        end
        ACK_LOW: begin
          if (core_in_reset) begin
            failed <= 1'b1;
          end
          if (!ack_sync) begin
            state <= SETTLE;
          end
        end
        // one more cycle for the core-in-reset flag, which can cross a cycle
        // after ack falls when a core reset has already cleared the read data
        default: begin
          state <= IDLE;
          response_waiting <= 1'b1;
          response_status <= (failed | core_in_reset) ? STATUS_CORE_RESET : STATUS_DONE;
        end
      endcase
    end
  end

endmodule
