module talca_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         bus_req,
  input  logic [7:0]   bus_addr,
  input  logic         bus_we,
  input  logic [23:0]  bus_wdata,
  output logic         bus_ack,
  output logic [23:0]  bus_rdata,

  input  logic         overflow_pulse,
  input  logic         abandon_pulse,
  input  logic         gain_late_pulse,
  input  logic         pass_done,
  input  logic         gain_busy,
  input  logic         coef_seen,
  input  logic         pixel_running,

  output logic [10:0]  mode_base,
  output logic [3:0]   probe_count,
  output logic [63:0]  probe_mode_flat,
  output logic [127:0] probe_scale_flat,
  output logic [4:0]   window_frames,
  output logic [23:0]  dither_pattern,
  output logic [3:0]   alpha_shift,
  output logic [5:0]   gain_shift,
  input  logic [191:0] probe_gain_flat,
  input  logic [127:0] probe_comp_flat,

  output logic         tbl_reg_req,
  output logic         tbl_reg_we,
  output logic [7:0]   tbl_reg_addr,
  output logic [63:0]  tbl_reg_wdata,
  input  logic         tbl_reg_grant,
  input  logic [63:0]  tbl_rdata,
  output logic         tbl_init_start,
  input  logic         tbl_init_busy
);

  localparam logic [23:0] IDENT = 24'h570801;

  localparam logic [7:0] ADDR_IDENT = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_MODE_BASE = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ABANDONED = 8'h04;
  localparam logic [7:0] ADDR_GAIN_LATE = 8'h05;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h06;
  localparam logic [7:0] ADDR_PROBE_COUNT = 8'h08;
  localparam logic [7:0] ADDR_WINDOW = 8'h09;
  localparam logic [7:0] ADDR_DITHER = 8'h0a;
  localparam logic [7:0] ADDR_ALPHA = 8'h0b;
  localparam logic [7:0] ADDR_GAIN_SHIFT = 8'h0c;
  localparam logic [7:0] ADDR_TABLE_ADDR = 8'h30;
  localparam logic [7:0] ADDR_TABLE_COMP = 8'h31;
  localparam logic [7:0] ADDR_OFFSET_LO = 8'h32;
  localparam logic [7:0] ADDR_OFFSET_HI = 8'h33;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h34;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE,
    TABLE_READ,
    ACK
  } state_t;

  state_t       state;
  logic         req_sync;
  logic [7:0]   addr;
  logic         write;
  logic [23:0]  wdata;

  logic         overflow;
  logic [15:0]  abandoned_frames;
  logic [15:0]  gain_late;
  logic [23:0]  frame_count;
  logic [7:0]   table_addr;
  logic [15:0]  table_comp;
  logic [23:0]  table_offset_lo;
  logic [23:0]  table_offset_hi;
  logic [7:0]   probe_mode [8];
  logic [15:0]  probe_scale [8];

  logic         estimator_reg;
  logic         table_cmd;
  logic         do_write;
  logic         clear_abandoned;
  logic         clear_gain_late;
  logic [23:0]  read_value;

  talca_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk(clk),
    .rst(rst),
    .d  (bus_req),
    .q  (req_sync)
  );

  // address classes
  assign estimator_reg = (addr[7:3] == 5'b00001) | (addr[7:4] == 4'b0001);
  assign table_cmd = (addr == ADDR_TABLE_CMD) & write & ((wdata == 24'd1) | (wdata == 24'd2));

  // estimator settings wait for a running update so that it sees one consistent set
  assign do_write = (state == EXECUTE) & write & ~(estimator_reg & gain_busy);

  // transfer sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bus_ack <= 1'b0;
      addr <= 8'd0;
      write <= 1'b0;
      wdata <= 24'd0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= EXECUTE;
            addr <= bus_addr;
            write <= bus_we;
            wdata <= bus_wdata;
          end
        end
        EXECUTE: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (table_cmd) begin
            state <= TABLE;
          end else if (!write || do_write) begin
            state <= ACK;
            bus_ack <= 1'b1;
          end
        end
        TABLE: begin
          if (tbl_reg_grant) begin
            if (tbl_reg_we) begin
              state <= ACK;
              bus_ack <= req_sync;
            end else begin
              state <= TABLE_READ;
            end
          end else if (!req_sync) begin
            state <= IDLE;
          end
        end
        TABLE_READ: begin
          state <= ACK;
          bus_ack <= req_sync;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            bus_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // table access
  assign tbl_reg_req = (state == TABLE);
  assign tbl_reg_we = (wdata[1:0] == 2'd1);
  assign tbl_reg_addr = table_addr;
  assign tbl_reg_wdata = {table_offset_hi, table_offset_lo, table_comp};
  assign tbl_init_start = do_write & (addr == ADDR_CONTROL) & wdata[0];

  // settings
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_base <= 11'd0;
      probe_count <= 4'd0;
      window_frames <= 5'd1;
      dither_pattern <= 24'd0;
      alpha_shift <= 4'd0;
      gain_shift <= 6'd0;
      table_addr <= 8'd0;
      table_comp <= 16'd0;
      table_offset_lo <= 24'd0;
      table_offset_hi <= 24'd0;
      for (int p = 0; p < 8; p++) begin
        probe_mode[p] <= 8'd0;
        probe_scale[p] <= 16'd0;
      end
    end else if (state == TABLE_READ) begin
      table_comp <= tbl_rdata[15:0];
      table_offset_lo <= tbl_rdata[39:16];
      table_offset_hi <= tbl_rdata[63:40];
    end else if (do_write) begin
      case (addr)
        ADDR_MODE_BASE: mode_base <= wdata[10:0];
        ADDR_PROBE_COUNT: probe_count <= wdata[3:0];
        ADDR_WINDOW: window_frames <= (wdata[4:0] == 5'd0) ? 5'd1 : wdata[4:0];
        ADDR_DITHER: dither_pattern <= wdata;
        ADDR_ALPHA: alpha_shift <= wdata[3:0];
        ADDR_GAIN_SHIFT: gain_shift <= wdata[5:0];
        ADDR_TABLE_ADDR: table_addr <= wdata[7:0];
        ADDR_TABLE_COMP: table_comp <= wdata[15:0];
        ADDR_OFFSET_LO: table_offset_lo <= wdata;
        ADDR_OFFSET_HI: table_offset_hi <= wdata;
        default: begin
          if (addr[7:3] == 5'b00010) begin
            probe_mode[addr[2:0]] <= wdata[7:0];
          end
          if (addr[7:3] == 5'b00011) begin
            probe_scale[addr[2:0]] <= wdata[15:0];
          end
        end
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      probe_mode_flat[8*p +: 8] = probe_mode[p];
      probe_scale_flat[16*p +: 16] = probe_scale[p];
    end
  end

  // status and counters
  assign clear_abandoned = do_write & (addr == ADDR_ABANDONED);
  assign clear_gain_late = do_write & (addr == ADDR_GAIN_LATE);

  // an event in the cycle of a clearing write is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
      abandoned_frames <= 16'd0;
      gain_late <= 16'd0;
      frame_count <= 24'd0;
    end else begin
      if (overflow_pulse) begin
        overflow <= 1'b1;
      end else if (do_write && addr == ADDR_STATUS && wdata[0]) begin
        overflow <= 1'b0;
      end

      if (abandon_pulse) begin
        if (clear_abandoned) begin
          abandoned_frames <= 16'd1;
        end else if (abandoned_frames != 16'hffff) begin
          abandoned_frames <= abandoned_frames + 16'd1;
        end
      end else if (clear_abandoned) begin
        abandoned_frames <= 16'd0;
      end

      if (gain_late_pulse) begin
        if (clear_gain_late) begin
          gain_late <= 16'd1;
        end else if (gain_late != 16'hffff) begin
          gain_late <= gain_late + 16'd1;
        end
      end else if (clear_gain_late) begin
        gain_late <= 16'd0;
      end

      if (pass_done) begin
        frame_count <= frame_count + 24'd1;
      end
    end
  end

  // read data
  always_comb begin
    read_value = 24'd0;
    case (addr)
      ADDR_IDENT: read_value = IDENT;
      ADDR_CONTROL: read_value = {23'd0, tbl_init_busy};
      ADDR_MODE_BASE: read_value = {13'd0, mode_base};
      ADDR_STATUS: read_value = {20'd0, pixel_running, coef_seen, gain_busy, overflow};
      ADDR_ABANDONED: read_value = {8'd0, abandoned_frames};
      ADDR_GAIN_LATE: read_value = {8'd0, gain_late};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_PROBE_COUNT: read_value = {20'd0, probe_count};
      ADDR_WINDOW: read_value = {19'd0, window_frames};
      ADDR_DITHER: read_value = dither_pattern;
      ADDR_ALPHA: read_value = {20'd0, alpha_shift};
      ADDR_GAIN_SHIFT: read_value = {18'd0, gain_shift};
      ADDR_TABLE_ADDR: read_value = {16'd0, table_addr};
      ADDR_TABLE_COMP: read_value = {8'd0, table_comp};
      ADDR_OFFSET_LO: read_value = table_offset_lo;
      ADDR_OFFSET_HI: read_value = table_offset_hi;
      default: begin
        case (addr[7:3])
          5'b00010: read_value = {16'd0, probe_mode[addr[2:0]]};
          5'b00011: read_value = {8'd0, probe_scale[addr[2:0]]};
          5'b00100: read_value = probe_gain_flat[24*addr[2:0] +: 24];
          5'b00101: read_value = {8'd0, probe_comp_flat[16*addr[2:0] +: 16]};
          default: read_value = 24'd0;
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rdata <= 24'd0;
    end else if (state == EXECUTE && !write) begin
      bus_rdata <= read_value;
    end
  end

endmodule
