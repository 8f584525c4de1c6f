  // register ring, one node and no other traffic
  task automatic ring_access(input logic [1:0] kind, input logic [7:0] addr, input logic [23:0] data,
                             output logic [1:0] status, output logic [23:0] result);
    result = '0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      status = 2'b11;
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = {kind, 2'b00, 4'd0, addr, data};
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      for (int i = 0; i < 4000 && status == 2'b11; i++) begin
        @(posedge clk_ring);
        if (ring_out_valid && ring_out_data[39:38] == KIND_RESPONSE) begin
          status = ring_out_data[37:36];
          result = ring_out_data[23:0];
        end
      end
      if (status != STATUS_RETRY) return;
      repeat (4) @(posedge clk_ring);
    end
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [23:0] data);
    logic [1:0] status;
    logic [23:0] result;
    ring_access(KIND_WRITE, addr, data, status, result);
    if (status != STATUS_DONE) fail($sformatf("register write %02x = %06x ended with status %0d", addr, data, status));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [23:0] data);
    logic [1:0] status;
    ring_access(KIND_READ, addr, 24'd0, status, data);
    if (status != STATUS_DONE) fail($sformatf("register read %02x ended with status %0d", addr, status));
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [23:0] expected, input string what);
    logic [23:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register %02x (%s) reads %06x, expected %06x", addr, what, data, expected));
  endtask
