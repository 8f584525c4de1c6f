`timescale 1ns/1ps

module reset_partial_tb;
  import talca_wfs_tb_pkg::*;

  localparam int LEAD_CYCLES = 1100;
  localparam logic [7:0] READ_ENTRY = 8'd5;
  localparam logic [7:0] TARGET_ENTRY = 8'd200;

  string case_name = "estimator";
  int errors = 0;
  longint core_cycle = 0;
  longint cycle_limit = 60000;
  longint watchdog_cycles = 100000;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

  logic [63:0] rng_state = 64'h2545F4914F6CDD1D;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  // clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  initial begin : core_clock
    forever begin
      #0.471 clk_core = 1'b1;
      #0.470 clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #1.3;
    forever begin
      clk_ring = 1'b1;
      #2.5 clk_ring = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // dut
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  wire  [8:0]   scan_out;
  logic         pix_in_valid = 1'b0;
  logic         pix_in_last = 1'b0;
  logic [47:0]  pix_in_data = '0;
  wire          pix_out_valid;
  wire          pix_out_last;
  wire  [47:0]  pix_out_data;
  wire          res_out_valid;
  wire  [10:0]  res_out_mode;
  wire  [23:0]  res_out_value;
  logic         ring_in_valid = 1'b0;
  logic [39:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [39:0]  ring_out_data;
  logic         coef_valid = 1'b0;
  logic         coef_first = 1'b0;
  logic [127:0] coef_data = '0;
  wire          coef_ready;

  talca_wfs dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .pix_in_valid  (pix_in_valid),
    .pix_in_last   (pix_in_last),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_last  (pix_out_last),
    .pix_out_data  (pix_out_data),
    .res_in_valid  (1'b0),
    .res_in_mode   (11'd0),
    .res_in_value  (24'd0),
    .res_out_valid (res_out_valid),
    .res_out_mode  (res_out_mode),
    .res_out_value (res_out_value),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .coef_valid    (coef_valid),
    .coef_first    (coef_first),
    .coef_data     (coef_data),
    .coef_ready    (coef_ready)
  );

  `include "talca_wfs_tb_ring.svh"

  // coefficient stream: random sweeps, a frame's first flag on every 16th
  bit     coef_enable = 1'b0;
  longint coef_pos = 0;
  longint first_word_cycle = -1;

  always @(posedge clk_core) begin : coef_driver
    if (coef_valid && coef_ready) begin
      if (coef_pos == 0) first_word_cycle = core_cycle;
      coef_pos++;
    end
    coef_valid <= coef_enable;
    coef_first <= coef_pos[11:0] == 12'd0;
    coef_data <= {random32(), random32(), random32(), random32()};
  end

  // pixel stream: the alignment quad, then one frame of 64 quads
  longint align_cycle = -1;
  longint frame_cycle = -1;

  always @(posedge clk_core) begin : pixel_driver
    longint t;
    t = core_cycle + 1;
    pix_in_valid <= 1'b0;
    pix_in_last <= 1'b0;
    pix_in_data <= {random32(), random32()};
    if (t == align_cycle) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= 1'b1;
    end else if (frame_cycle >= 0 && t >= frame_cycle && (t - frame_cycle) % 64 == 0 && (t - frame_cycle) / 64 < 64) begin
      pix_in_valid <= 1'b1;
      pix_in_last <= (t - frame_cycle) / 64 == 63;
    end
  end

  // mode table, read and written through the macro's model
  logic [63:0] snapshot [256];

  function automatic logic [63:0] table_word(input int entry);
    return dut.u_table.u_mode_table.u_macro.mem[entry];
  endfunction

  function automatic void load_table();
    for (int i = 0; i < 256; i++) dut.u_table.u_mode_table.u_macro.mem[i] = {48'(1000 + i), 16'h4000};
  endfunction

  function automatic void take_snapshot();
    for (int i = 0; i < 256; i++) snapshot[i] = table_word(i);
  endfunction

  function automatic void compare_table();
    int changed;
    changed = 0;
    for (int i = 0; i < 256; i++) begin
      if (table_word(i) !== snapshot[i]) begin
        changed++;
        if (changed <= 4)
          fail($sformatf("entry %0d changed during the core reset from %016x to %016x", i, snapshot[i], table_word(i)));
      end
    end
    if (changed != 0) fail($sformatf("%0d table entries changed after the first edge of the core reset", changed));
  endfunction

  task automatic power_on();
    #0.2;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);
    reg_expect(REG_IDENT, IDENT, "ident");
  endtask

  // one probe, so that the pass of the first frame starts a gain update
  task automatic start_frame();
    reg_write(REG_PROBE_MODE, 24'd40);
    reg_write(REG_PROBE_SCALE, 24'h004000);
    reg_write(REG_DITHER, 24'h000001);
    reg_write(REG_ALPHA_SHIFT, 24'd1);
    reg_write(REG_PROBE_COUNT, 24'd1);
    coef_enable = 1'b1;
    wait (first_word_cycle >= 0);
    align_cycle = first_word_cycle + 8;
    frame_cycle = first_word_cycle + LEAD_CYCLES;
  endtask

  // values that the held flops take without the reset; a force needs static variables,
  // and the state enums are forced bit by bit because their type can't be named here
  bit          hold_estimator = 1'b0;
  bit          hold_regs = 1'b0;
  bit          hold_address = 1'b0;
  logic [2:0]  state_before;
  logic [7:0]  addr_before;
  logic        write_before;
  logic [23:0] wdata_before;
  logic [7:0]  table_addr_before;

  // The reset reaches the held flops one edge after the rest. E0 is the first core
  // edge with the reset net at 1, and from E1 on every flop has the reset. The pin
  // goes low with the force, so the core stays in reset after the force ends.
  // Icarus takes the release of the reset net only in a plain initial block, so
  // every force is made here.
  bit     reset_request = 1'b0;
  bit     reset_done = 1'b0;
  longint edge_zero = -1;
  event   held;

  initial begin : partial_reset
    wait (reset_request);
    force dut.u_core_reset_sync.rst = 1'b1;
    rst_core_n = 1'b0;
    @(posedge clk_core);
    edge_zero = core_cycle;
    #0.05;
    take_snapshot();
    if (hold_estimator) begin
      force dut.u_gain_estimator.state[0] = state_before[0];
      force dut.u_gain_estimator.state[1] = state_before[1];
      force dut.u_gain_estimator.state[2] = state_before[2];
      force dut.u_gain_estimator.entry_write = 1'b1;
    end
    if (hold_regs) begin
      force dut.u_regs.state[0] = state_before[0];
      force dut.u_regs.state[1] = state_before[1];
      force dut.u_regs.state[2] = state_before[2];
      force dut.u_regs.addr = addr_before;
      force dut.u_regs.write = write_before;
      force dut.u_regs.wdata = wdata_before;
    end
    if (hold_address) force dut.u_regs.table_addr = table_addr_before;
    -> held;
    @(negedge clk_core);
    if (hold_estimator) begin
      release dut.u_gain_estimator.state[0];
      release dut.u_gain_estimator.state[1];
      release dut.u_gain_estimator.state[2];
      release dut.u_gain_estimator.entry_write;
    end
    if (hold_regs) begin
      release dut.u_regs.state[0];
      release dut.u_regs.state[1];
      release dut.u_regs.state[2];
      release dut.u_regs.addr;
      release dut.u_regs.write;
      release dut.u_regs.wdata;
    end
    if (hold_address) release dut.u_regs.table_addr;
    @(posedge clk_core);
    #0.05;
    release dut.u_core_reset_sync.rst;
    repeat (20) @(posedge clk_core);
    repeat (4) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);
    reset_done = 1'b1;
  end

  task automatic partial_reset_now();
    reset_request = 1'b1;
    @(held);
  endtask

  // a gain update reads entry 5 at E0, and its state and entry_write miss the reset there
  task automatic run_estimator();
    bit found;
    start_frame();
    found = 1'b0;
    while (!found && core_cycle < cycle_limit) begin
      @(negedge clk_core);
      found = dut.u_gain_estimator.tbl_gain_req && dut.u_gain_estimator.tbl_gain_grant &&
              !dut.u_gain_estimator.entry_write && dut.u_gain_estimator.comp_valid &&
              dut.u_gain_estimator.entry == READ_ENTRY;
    end
    if (!found) begin
      fail("the gain update never read entry 5");
      return;
    end
    state_before = dut.u_gain_estimator.state;
    hold_estimator = 1'b1;
    partial_reset_now();
    note($sformatf("E0 at cycle %0d: entry 5 read by the gain update, entry %0d, comp_out %04x after E0",
                   edge_zero, dut.u_gain_estimator.entry, dut.u_gain_estimator.comp_out));
    wait (reset_done);
  endtask

  // A table write from the ring waits for its grant behind a gain update or a table
  // init. The register block's transfer registers miss the reset at E0, and its
  // table address and data registers take it (keep_address holds the address too).
  task automatic run_ring_write(input bit behind_init, input bit keep_address);
    logic [1:0] status;
    logic [23:0] result;
    bit found;
    reg_write(REG_TABLE_ADDR, {16'd0, TARGET_ENTRY});
    reg_write(REG_TABLE_COMP, 24'h001234);
    reg_write(REG_TABLE_LO, 24'h00ABCD);
    reg_write(REG_TABLE_HI, 24'h000012);
    if (behind_init) begin
      reg_write(REG_CONTROL, 24'd1);
    end else begin
      start_frame();
      wait (dut.pass_done);
    end
    fork
      ring_access(KIND_WRITE, REG_TABLE_CMD, 24'd1, status, result);
      begin
        found = 1'b0;
        while (!found && core_cycle < cycle_limit) begin
          @(negedge clk_core);
          found = dut.u_regs.tbl_reg_req && !dut.u_regs.tbl_reg_grant;
        end
        if (!found) begin
          fail("the table write never waited for its grant");
        end else begin
          if (behind_init != dut.u_table.tbl_init_busy || behind_init == dut.gain_busy)
            fail($sformatf("the table write waits with tbl_init_busy %0d and gain_busy %0d", dut.u_table.tbl_init_busy,
                           dut.gain_busy));
          state_before = dut.u_regs.state;
          addr_before = dut.u_regs.addr;
          write_before = dut.u_regs.write;
          wdata_before = dut.u_regs.wdata;
          table_addr_before = dut.u_regs.table_addr;
          hold_regs = 1'b1;
          hold_address = keep_address;
          partial_reset_now();
          note($sformatf("E0 at cycle %0d: table write of entry %0d waiting, table_addr %0d and data %016x after E0",
                         edge_zero, table_addr_before, dut.u_regs.table_addr, dut.tbl_reg_wdata));
          wait (reset_done);
        end
      end
    join
    note($sformatf("the waiting table write ended with status %0d", status));
  endtask

  initial begin : watchdog
    forever begin
      #10000;
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: case %s still running at cycle %0d", case_name, core_cycle));
        end_run();
      end
    end
  end

  task automatic end_run();
    if (errors == 0) begin
      $display("CASE %s PASS", case_name);
      $finish;
    end else begin
      $display("CASE %s FAIL (%0d errors)", case_name, errors);
      $fatal(1, "case %s failed", case_name);
    end
  endtask

  initial begin : main
    if ($value$plusargs("case=%s", case_name)) ;
    $display("case %s", case_name);
    power_on();
    load_table();
    if (case_name == "estimator") run_estimator();
    else if (case_name == "ring_update") run_ring_write(1'b0, 1'b0);
    else if (case_name == "ring_init") run_ring_write(1'b1, 1'b1);
    else fail({"unknown case ", case_name});
    if (edge_zero >= 0) compare_table();
    note($sformatf("entry 0 reads %016x, entry %0d reads %016x", table_word(0), TARGET_ENTRY, table_word(TARGET_ENTRY)));
    end_run();
  end

endmodule
