`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;
  localparam int WINDOW = 256;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, resets released, functional inputs quiet
  talca_wfs dut (
    .clk_core     (clk),
    .clk_ring     (clk),
    .rst_core_n   (1'b1),
    .rst_ring_n   (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_in_valid (1'b0),
    .pix_in_last  (1'b0),
    .pix_in_data  (48'd0),
    .res_in_valid (1'b0),
    .res_in_mode  (11'd0),
    .res_in_value (24'd0),
    .ring_in_valid(1'b0),
    .ring_in_data (40'd0),
    .coef_valid   (1'b0),
    .coef_first   (1'b0),
    .coef_data    (128'd0)
  );

  reg in_bits [0:CHAINS*MAX_CYCLES-1];
  reg out_bits [0:CHAINS*MAX_CYCLES-1];
  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];

  integer seed = 1;
  integer cycles;
  integer errors = 0;

  // expected chain lengths and polarities, one line per chain
  task automatic read_chains;
    string path;
    integer file;
    integer port;
    integer flops;
    integer polarity;
    integer k;
    for (k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no +chains= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d\n", port, flops, polarity) == 3) begin
      length[port] = flops;
      invert[port] = polarity;
    end
    $fclose(file);
    for (k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $display("scan_shift: FAIL chain %0d has no length in %s", k, path);
        $fatal(1);
      end
    end
  endtask

  // the delay and polarity at which the output repeats the input over the last window
  task automatic measure(input integer k, output integer found, output integer polarity);
    integer delay;
    integer q;
    integer t;
    integer matched;
    found = -1;
    polarity = 0;
    for (delay = 1; delay <= cycles - WINDOW && found < 0; delay++) begin
      for (q = 0; q < 2 && found < 0; q++) begin
        matched = 1;
        for (t = cycles - WINDOW; t < cycles && matched; t++) begin
          if (out_bits[k*MAX_CYCLES + t] !== (in_bits[k*MAX_CYCLES + t - delay + 1] ^ q[0])) begin
            matched = 0;
          end
        end
        if (matched) begin
          found = delay;
          polarity = q;
        end
      end
    end
  endtask

  initial begin
    integer k;
    integer t;
    integer longest;
    integer wrong;
    integer first_wrong;
    integer measured;
    integer measured_invert;

    read_chains();
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d flops in a chain, the bench holds %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // shift a random stream into every chain at once
    for (t = 0; t < cycles; t++) begin
      for (k = 0; k < CHAINS; k++) begin
        scan_in[k] = $random(seed);
        in_bits[k*MAX_CYCLES + t] = scan_in[k];
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      for (k = 0; k < CHAINS; k++) begin
        out_bits[k*MAX_CYCLES + t] = scan_out[k];
      end
    end

    // each output bit against the input bit one chain length earlier
    for (k = 0; k < CHAINS; k++) begin
      wrong = 0;
      first_wrong = -1;
      for (t = length[k] - 1; t < cycles; t++) begin
        if (out_bits[k*MAX_CYCLES + t] !== (in_bits[k*MAX_CYCLES + t - length[k] + 1] ^ invert[k][0])) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
      end
      measure(k, measured, measured_invert);
      $display("scan_shift: chain %0d, %0d flops %0s, measured %0d %0s, %0d of %0d bits wrong",
        k, length[k], invert[k] ? "inverting" : "non-inverting",
        measured, measured < 0 ? "(no match)" : (measured_invert ? "inverting" : "non-inverting"),
        wrong, cycles - length[k] + 1);
      if (wrong > 0) begin
        $display("scan_shift: FAIL chain %0d, first wrong bit at shift cycle %0d", k, first_wrong);
        errors++;
      end
    end

    if (errors > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end
endmodule
