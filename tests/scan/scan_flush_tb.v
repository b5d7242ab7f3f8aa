// Scan flush: shift a pattern through every chain in shift mode and compare what comes out.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam integer CHAINS = 8;
  localparam integer LONGEST = 1000;
  localparam integer PATTERN = 64;

  reg          clk = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         psum_out_valid;
  wire [23:0]  psum_out_data;
  wire [127:0] pat_out;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;

  // Shift mode: both clocks from one 25 MHz source, resets released, bypasses on.
  oruro_rdc dut (
    .clk_smp(clk), .hclk(clk), .rst_smp_n(1'b1), .hresetn(1'b1),
    .smp_valid(1'b0), .smp_first(1'b0), .smp_data(96'd0),
    .psum_in_valid(1'b0), .psum_in_data(24'd0), .pat_in(128'd0),
    .psum_out_valid(psum_out_valid), .psum_out_data(psum_out_data), .pat_out(pat_out),
    .seq_start(1'b0),
    .hsel(1'b0), .haddr(13'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0),
    .hready(1'b1), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #20 clk = ~clk;

  integer chain;
  integer cycle;
  integer length [0:CHAINS-1];
  integer total = 0;
  integer misses = 0;
  integer expected_total;
  reg [PATTERN-1:0] pattern [0:CHAINS-1];
  reg [LONGEST+PATTERN+1:0] seen [0:CHAINS-1];

  initial begin
    if (!$value$plusargs("flops=%d", expected_total)) begin
      $display("SCAN FAIL: no +flops=N given");
      $fatal(1);
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      pattern[chain] = {$random, $random};
      length[chain] = -1;
    end

    // Flush with zeros, then one marker bit, then the pattern, then zeros
    for (cycle = 0; cycle < 2 * LONGEST + PATTERN + 2; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle == LONGEST)
          scan_in[chain] = 1'b1;
        else if (cycle > LONGEST && cycle <= LONGEST + PATTERN)
          scan_in[chain] = pattern[chain][cycle - LONGEST - 1];
        else
          scan_in[chain] = 1'b0;
        if (cycle >= LONGEST) begin
          if (scan_out[chain] === 1'b1 && length[chain] < 0)
            length[chain] = cycle - LONGEST;
          if (length[chain] >= 0 && cycle - LONGEST - length[chain] >= 1 &&
              cycle - LONGEST - length[chain] <= PATTERN &&
              scan_out[chain] !== pattern[chain][cycle - LONGEST - length[chain] - 1]) begin
            misses = misses + 1;
            $display("SCAN MISS chain %0d bit %0d: %b", chain, cycle - LONGEST - length[chain] - 1, scan_out[chain]);
          end
        end else if (cycle >= LONGEST - 8 && scan_out[chain] !== 1'b0) begin
          misses = misses + 1;
          $display("SCAN MISS chain %0d: %b after a flush of zeros", chain, scan_out[chain]);
        end
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops", chain, length[chain]);
      if (length[chain] < 1) begin
        misses = misses + 1;
        $display("SCAN MISS chain %0d: the marker never came out", chain);
      end
      total = total + length[chain];
    end
    if (total != expected_total) begin
      misses = misses + 1;
      $display("SCAN MISS: the chains hold %0d flops, the netlist has %0d scan flops", total, expected_total);
    end
    if (misses == 0)
      $display("SCAN PASS: %0d chains, %0d flops, every pattern bit intact", CHAINS, total);
    else
      $fatal(1, "SCAN FAIL: %0d misses", misses);
    $finish;
  end

endmodule
