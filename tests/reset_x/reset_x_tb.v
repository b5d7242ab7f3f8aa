// Four-state reset check: every output is known in every cycle after both resets have acted.
`timescale 1ns/1ps
module reset_x_tb;

  reg          clk_smp = 1'b0;
  reg          hclk = 1'b0;
  reg          rst_smp_n = 1'b0;
  reg          hresetn = 1'b0;
  reg          smp_valid = 1'b0;
  reg          smp_first = 1'b0;
  reg  [95:0]  smp_data = 96'd0;
  reg          psum_in_valid = 1'b0;
  reg  [23:0]  psum_in_data = 24'd0;
  reg  [127:0] pat_in = 128'd0;
  reg          seq_start = 1'b0;
  reg          hsel = 1'b0;
  reg  [12:0]  haddr = 13'd0;
  reg  [1:0]   htrans = 2'd0;
  reg          hwrite = 1'b0;
  reg  [2:0]   hsize = 3'd2;
  reg  [31:0]  hwdata = 32'd0;
  reg          hready = 1'b1;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [7:0]   scan_in = 8'd0;
  wire         psum_out_valid;
  wire [23:0]  psum_out_data;
  wire [127:0] pat_out;
  wire         hreadyout;
  wire         hresp;
  wire [31:0]  hrdata;
  wire [7:0]   scan_out;

  oruro_rdc dut (
    .clk_smp(clk_smp), .hclk(hclk), .rst_smp_n(rst_smp_n), .hresetn(hresetn),
    .smp_valid(smp_valid), .smp_first(smp_first), .smp_data(smp_data),
    .psum_in_valid(psum_in_valid), .psum_in_data(psum_in_data), .pat_in(pat_in),
    .psum_out_valid(psum_out_valid), .psum_out_data(psum_out_data), .pat_out(pat_out),
    .seq_start(seq_start),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #6.6665 clk_smp = ~clk_smp;
  always #10 hclk = ~hclk;

  integer cycle;
  integer misses = 0;

  // outputs that must be known
  task check_outputs;
    begin
      if (^{hreadyout, hresp} === 1'bx) begin
        $display("RESET-X MISS cycle %0d: hreadyout=%b hresp=%b", cycle, hreadyout, hresp);
        misses = misses + 1;
      end
      if (^{psum_out_valid, psum_out_data} === 1'bx) begin
        $display("RESET-X MISS cycle %0d: psum_out_valid=%b psum_out_data=%h", cycle, psum_out_valid, psum_out_data);
        misses = misses + 1;
      end
      if (^pat_out === 1'bx) begin
        $display("RESET-X MISS cycle %0d: pat_out=%h", cycle, pat_out);
        misses = misses + 1;
      end
      if (^hrdata === 1'bx) begin
        $display("RESET-X MISS cycle %0d: hrdata=%h", cycle, hrdata);
        misses = misses + 1;
      end
      if (^scan_out === 1'bx) begin
        $display("RESET-X MISS cycle %0d: scan_out=%b", cycle, scan_out);
        misses = misses + 1;
      end
    end
  endtask

  initial begin
    // both resets held for the minimum length, inputs idle
    #160;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;

    // a sample stream and an idle bus after release
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk_smp);
      smp_valid = 1'b1;
      smp_first = (cycle % 4) == 0;
      smp_data = {3{cycle[31:0]}};
      pat_in = {4{cycle[31:0]}};
      check_outputs;
    end

    if (misses == 0)
      $display("RESET-X PASS: outputs known in all 400 clk_smp cycles after reset");
    else
      $fatal(1, "RESET-X FAIL: %0d unknown outputs after reset", misses);
    $finish;
  end

endmodule
