// One sample memory and the datapath behind its read port.
// Every valid beat writes the line's current sample and the one it held from the previous frame at {beat, frame
// index}. Sequence beats read the word at the engine's address, interpolate between its two samples by the
// fraction, and scale the result by the line's own weight for the role that travels with the sample, in two
// multiplier stages with rounding. The lane keeps the weights of its four lines and answers register reads of them.

module rdc_lane #(
  parameter int LINES = 32,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_retimed_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic [1:0]  beat,
  input  logic [6:0]  frame_index,
  input  logic [11:0] current_sample,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic [3:0]  fraction,
  input  logic        weight_write,
  input  logic [5:0]  weight_select,
  input  logic [7:0]  weight_write_data,
  output logic [7:0]  weight_read_data,
  input  logic        weight_role,
  input  logic [1:0]  weight_beat,
  output logic [15:0] contribution
);

  localparam int LANES = LINES / 4;

  logic [3:0][11:0]   previous_samples;
  logic [7:0][7:0]    weights;
  logic [3:0]         line_hit;
  logic [7:0]         selected_weight;
  logic               write_enable;
  logic [8:0]         write_address;
  logic [23:0]        write_data;
  logic [31:0]        read_data;
  logic [23:0]        read_word;
  logic [3:0]         fraction_read;
  logic [3:0]         fraction_captured;
  logic signed [11:0] newer;
  logic signed [11:0] older;
  logic signed [15:0] blend;
  logic signed [15:0] interpolated;
  logic [7:0]         weight;
  logic signed [19:0] low_product;
  logic signed [19:0] high_product;
  logic signed [23:0] product;

  // Previous samples, one gated group per beat
  for (genvar slot = 0; slot < 4; slot++) begin : group
    logic        group_clk;
    logic [11:0] held;

    rdc_clock_gate gate (
      .clk         (clk),
      .enable      (beat_valid && beat == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge reset_n) begin
      if (!reset_n) begin
        held <= '0;
      end else begin
        held <= current_sample;
      end
    end

    assign previous_samples[slot] = held;
  end

  // Write port
  always_ff @(posedge clk) begin
    if (!reset_retimed_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {beat, frame_index};
    write_data <= {previous_samples[beat], current_sample};
  end

  rdc_sram_512x32 memory (
    .clk              (clk),
    .test_mode        (test_mode),
    .port0_enable     (write_enable),
    .port0_write      (1'b1),
    .port0_address    (write_address),
    .port0_write_data ({8'd0, write_data}),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (read_data)
  );

  // Read capture
  // These flops are the only load on dout1, because the data arrives half a cycle after the edge.
  always_ff @(posedge clk) begin
    read_word <= read_data[23:0];
  end

  always_ff @(posedge clk) begin
    fraction_read <= fraction;
    fraction_captured <= fraction_read;
  end

  // Interpolation
  // We use 16 - f = 1 + sum over clear bits of f, so v is the newer sample plus four shifted picks of either sample.
  assign newer = read_word[11:0];
  assign older = read_word[23:12];

  always_comb begin
    blend = 16'(newer);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      blend = blend + (16'(fraction_captured[bit_index] ? older : newer) <<< bit_index);
    end
  end

  // Weights of the four lines
  // The select is {role, line}, and the weight of role r for the line of slot p sits at weights[4r+p].
  for (genvar slot = 0; slot < 4; slot++) begin : line_weights
    assign line_hit[slot] = weight_select[4:0] == 5'(LANES * slot + LANE);

    for (genvar role = 0; role < 2; role++) begin : role_weight
      logic       weight_clk;
      logic [7:0] stored;

      rdc_clock_gate gate (
        .clk         (clk),
        .enable      (weight_write && line_hit[slot] && weight_select[5] == 1'(role)),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
      );

      always_ff @(posedge weight_clk or negedge reset_n) begin
        if (!reset_n) begin
          stored <= '0;
        end else begin
          stored <= weight_write_data;
        end
      end

      assign weights[4 * role + slot] = stored;
    end
  end

  // Weight read-back
  // A lane that does not hold the selected line answers 0, so the register file can OR the lanes together.
  always_comb begin
    selected_weight = '0;
    for (int slot = 0; slot < 4; slot++) begin
      selected_weight = selected_weight | {8{line_hit[slot]}} & weights[{weight_select[5], 2'(slot)}];
    end
  end

  always_ff @(posedge clk) begin
    weight_read_data <= selected_weight;
  end

  always_ff @(posedge clk) begin
    interpolated <= blend;
    weight <= weights[{weight_role, weight_beat}];
  end

  // Weighting and rounding
  always_ff @(posedge clk) begin
    low_product <= interpolated * $signed({1'b0, weight[3:0]});
    high_product <= interpolated * $signed({1'b0, weight[7:4]});
  end

  assign product = (24'(high_product) <<< 4) + 24'(low_product) + 24'sd128;

  always_ff @(posedge clk) begin
    contribution <= product[23:8];
  end

endmodule
