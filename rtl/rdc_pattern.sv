// Pattern bus pass-through, two register stages

module rdc_pattern (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] pat_in,
  output logic [127:0] pat_out
);

  logic [127:0] first_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= '0;
      pat_out <= '0;
    end else begin
      first_stage <= pat_in;
      pat_out <= first_stage;
    end
  end

endmodule
