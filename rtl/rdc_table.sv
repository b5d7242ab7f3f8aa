// Delay table memory with registered macro inputs and read capture at the dout1 pins

module rdc_table (
  input  logic        clk,
  input  logic        reset_retimed_n,
  input  logic        test_mode,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_address,
  input  logic [31:0] access_write_data,
  input  logic        prefetch_valid,
  input  logic [8:0]  prefetch_address,
  output logic [31:0] read_data
);

  logic        port0_enable;
  logic [8:0]  port0_address;
  logic [31:0] port0_write_data;
  logic        port1_enable;
  logic [8:0]  port1_address;
  logic [31:0] port1_read_data;

  // Chip selects
  // Port 0 only writes. AHB reads share port 1 with the prefetch, and the register file never issues a read in a
  // cycle with a prefetch of this table.
  always_ff @(posedge clk) begin
    if (!reset_retimed_n) begin
      port0_enable <= 1'b0;
      port1_enable <= 1'b0;
    end else begin
      port0_enable <= access_valid && access_write;
      port1_enable <= prefetch_valid || access_valid && !access_write;
    end
  end

  // Address and data
  always_ff @(posedge clk) begin
    port0_address <= access_address;
    port0_write_data <= access_write_data;
    port1_address <= prefetch_valid ? prefetch_address : access_address;
  end

  rdc_sram_512x32 memory (
    .clk              (clk),
    .test_mode        (test_mode),
    .port0_enable     (port0_enable),
    .port0_write      (1'b1),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (),
    .port1_enable     (port1_enable),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data)
  );

  // Read data leaves the macro half a cycle late, so these flops take dout1 with nothing else on the net.
  always_ff @(posedge clk) begin
    read_data <= port1_read_data;
  end

endmodule
