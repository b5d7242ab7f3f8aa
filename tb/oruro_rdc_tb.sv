// Self-checking top-level testbench of oruro_rdc
module oruro_rdc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 32;
  localparam int LANES = LINES / 4;
  localparam logic [31:0] ID_VALUE = 32'h5244_2001;
  localparam real RESET_MIN_NS = 160.0;

  // clocks and resets
  logic clk_smp = 1'b0;
  logic hclk = 1'b0;
  logic rst_smp_n = 1'b0;
  logic hresetn = 1'b0;
  real  smp_period = 13.333;
  real  hclk_period = 20.0;
  real  hclk_offset = 3.1;

  // clk_smp pins
  logic               smp_valid = 1'b0;
  logic               smp_first = 1'b0;
  logic [LINES*3-1:0] smp_data = '0;
  logic               psum_in_valid = 1'b0;
  logic [23:0]        psum_in_data = '0;
  logic [127:0]       pat_in = '0;
  logic               seq_start = 1'b0;
  logic               psum_out_valid;
  logic [23:0]        psum_out_data;
  logic [127:0]       pat_out;

  // AHB pins
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready = 1'b1;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // scan held off
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  oruro_rdc dut (
    .clk_smp        (clk_smp),
    .hclk           (hclk),
    .rst_smp_n      (rst_smp_n),
    .hresetn        (hresetn),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .psum_in_valid  (psum_in_valid),
    .psum_in_data   (psum_in_data),
    .pat_in         (pat_in),
    .psum_out_valid (psum_out_valid),
    .psum_out_data  (psum_out_data),
    .pat_out        (pat_out),
    .seq_start      (seq_start),
    .hsel           (hsel),
    .hwrite         (hwrite),
    .hready         (hready),
    .haddr          (haddr),
    .htrans         (htrans),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // misses and the verdict
  int    misses = 0;
  string test_name = "workload";
  int    seed = 1;

  function automatic void miss(string text);
    misses++;
    $display("[%0.3f ns] MISS %s", $realtime, text);
    if (misses >= 60) begin
      $display("BENCH FAIL (%0d misses, stopped)", misses);
      $error("bench stopped after %0d misses", misses);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", misses);
      $error("%0d misses", misses);
    end
    $finish;
  endtask

  `include "rdc_tb_model.svh"
  `include "rdc_tb_ahb.svh"
  `include "rdc_tb_cases.svh"
  `include "rdc_tb_tests.svh"
  `include "rdc_tb_reset.svh"

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", smp_period));
    forever #(smp_period / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    if ($value$plusargs("seed=%d", seed)) begin
      hclk_offset = 1.0 + real'($urandom(seed) % 17000) / 1000.0;
    end
    #(hclk_offset);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // watchdog
  initial begin
    #(2.0e6);
    miss("watchdog: the run did not finish within 2 ms");
    finish_bench();
  end

  // test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    bench_init();
    power_up();
    case (test_name)
      "workload":     test_workload();
      "head":         test_head();
      "sequences":    test_sequences();
      "write_table":  test_write_table();
      "reset_smp":    test_reset_smp();
      "reset_ahb":    test_reset_ahb();
      "reset_both":   test_reset_both();
      "table_reset":  test_table_reset();
      "errors":       test_errors();
      "reset_access": test_reset_access();
      "reset_ports":  test_reset_ports();
      "reset_cut":    test_reset_cut();
      default:        miss($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
