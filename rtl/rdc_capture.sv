// Sample bus registers at the west pins, beat and frame counting

module rdc_capture #(
  parameter int LINES = 32
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               smp_valid,
  input  logic               smp_first,
  input  logic [LINES*3-1:0] smp_data,
  output logic               beat_valid,
  output logic [1:0]         beat,
  output logic [LINES/2-1:0] lane_beat,
  output logic [6:0]         frame_index,
  output logic [LINES*3-1:0] current_samples
);

  logic [1:0]                 expected_beat;
  logic [1:0]                 input_beat;
  logic [LINES/4-1:0][1:0]    lane_beat_copies;

  // Beat count
  // The beat number is decided as the pins are sampled, so the engines see it straight from a flop.
  assign input_beat = smp_first ? 2'd0 : expected_beat;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat <= 2'd0;
      expected_beat <= 2'd0;
    end else begin
      beat_valid <= smp_valid;
      beat <= input_beat;
      if (smp_valid) begin
        expected_beat <= input_beat + 2'd1;
      end
    end
  end

  // Every lane gets its own copy of the beat, since one flop cannot drive the line selects of all engines and
  // lanes in one cycle. Keep stops synthesis from merging the copies.
  for (genvar lane = 0; lane < LINES / 4; lane++) begin : copy
    logic [1:0] lane_copy;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        lane_copy <= 2'd0;
      end else begin
        lane_copy <= input_beat;
      end
    end

    assign lane_beat_copies[lane] = lane_copy;
  end

  assign lane_beat = lane_beat_copies;

  always_ff @(posedge clk) begin
    current_samples <= smp_data;
  end

  // Sample index
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_index <= 7'd0;
    end else if (beat_valid && beat == 2'd3) begin
      frame_index <= frame_index + 7'd1;
    end
  end

endmodule
