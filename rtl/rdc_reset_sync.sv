// Reset synchronizer with asynchronous assert and a retimed copy for macro chip selects

module rdc_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_retimed_n
);

  logic [1:0] release_stages;
  logic       retimed;

  // Release after two flops
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      release_stages <= '0;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // Test mode bypass
  assign reset_n = test_mode ? reset_pin_n : release_stages[1];

  // The retimed copy has no reset of its own, so it asserts one cycle late and only at a clock edge.
  always_ff @(posedge clk) begin
    retimed <= reset_n;
  end

  assign reset_retimed_n = test_mode ? reset_pin_n : retimed;

endmodule
