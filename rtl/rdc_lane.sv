// One sample memory and the datapath behind its read port.
// Every valid beat writes the line's current and previous sample at {beat, frame index}. Sequence beats read the
// word at the engine's address, interpolate between its two samples by the fraction, and scale the result by the
// line's weight for the role that travels with the sample, in two multiplier stages with rounding.

module rdc_lane (
  input  logic        clk,
  input  logic        reset_retimed_n,
  input  logic        test_mode,
  input  logic        beat_valid,
  input  logic [1:0]  beat,
  input  logic [6:0]  frame_index,
  input  logic [11:0] current_sample,
  input  logic [11:0] previous_sample,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic [3:0]  fraction,
  input  logic [63:0] weights,
  input  logic        weight_role,
  input  logic [1:0]  weight_beat,
  output logic [15:0] contribution
);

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
    write_data <= {previous_sample, current_sample};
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

  always_ff @(posedge clk) begin
    interpolated <= blend;
    weight <= weights[8 * {weight_role, weight_beat} +: 8];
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
