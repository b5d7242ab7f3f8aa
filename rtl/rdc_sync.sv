// Multi-flop synchronizer for a level or toggle from another clock domain

module rdc_sync #(parameter int STAGES = 2) (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= '0;
    end else if (clear) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], d};
    end
  end

  assign q = stages[STAGES-1];

endmodule
