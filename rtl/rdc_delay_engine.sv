// Delay recurrences of the four lines that share one sample memory, one line stepped in each beat.
// In beat p we take line p's delay, slope and step from its shadow in the first frame of an event and from its live
// registers otherwise, register the clamped read address and the fraction, and write the advanced state back.
// Every line's live state and shadow sit behind their own clock gates, so only the line of the beat is loaded.

module rdc_delay_engine #(
  parameter int LINES = 32,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reset_retimed_n,
  input  logic        scan_en,
  input  logic        step,
  input  logic [1:0]  beat,
  input  logic [6:0]  frame_index,
  input  logic        boundary,
  input  logic        shadow_write,
  input  logic [4:0]  shadow_line,
  input  logic [31:0] shadow_word,
  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic [3:0]  fraction,
  output logic        clamp
);

  localparam int LANES = LINES / 4;

  logic [3:0][31:0] shadow_words;
  logic [3:0][26:0] live_delays;
  logic [3:0][17:0] live_slopes;
  logic [3:0][6:0]  live_steps;
  logic [31:0]      shadow;
  logic [26:0]      delay;
  logic [17:0]      slope;
  logic [6:0]       slope_step;
  logic [26:0]      next_delay;
  logic [17:0]      next_slope;
  logic [8:0]       integer_part;
  logic             below;
  logic             above;
  logic [6:0]       unclamped_index;
  logic [6:0]       read_index;

  // Line state
  for (genvar slot = 0; slot < 4; slot++) begin : lines
    logic        shadow_clk;
    logic        live_clk;
    logic [31:0] word;
    logic [26:0] live_delay;
    logic [17:0] live_slope;
    logic [6:0]  live_step;

    rdc_clock_gate shadow_gate (
      .clk         (clk),
      .enable      (shadow_write && shadow_line == 5'(LANES * slot + LANE)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      word <= shadow_word;
    end

    rdc_clock_gate live_gate (
      .clk         (clk),
      .enable      (step && beat == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (live_clk)
    );

    always_ff @(posedge live_clk) begin
      live_delay <= next_delay;
      live_slope <= next_slope;
      live_step <= slope_step;
    end

    assign shadow_words[slot] = word;
    assign live_delays[slot] = live_delay;
    assign live_slopes[slot] = live_slope;
    assign live_steps[slot] = live_step;
  end

  // Recurrence step
  // The line is picked by beat before the shadow mux, so the first-frame flag loads 52 muxes instead of 208.
  assign shadow = shadow_words[beat];
  assign delay = boundary ? {2'b00, shadow[31:19], 12'd0} : live_delays[beat];
  assign slope = boundary ? {shadow[18:7], 6'd0} : live_slopes[beat];
  assign slope_step = boundary ? shadow[6:0] : live_steps[beat];
  assign next_delay = delay + {{9{slope[17]}}, slope};
  assign next_slope = slope + {{11{slope_step[6]}}, slope_step};

  // Pointer clamp
  // The subtraction runs beside the range checks, and the clamped indices come straight from frame_index.
  assign integer_part = delay[26:18];
  assign below = $signed(integer_part) < 9'sd1;
  assign above = $signed(integer_part) > 9'sd126;
  assign unclamped_index = frame_index - integer_part[6:0];
  assign read_index = below ? frame_index - 7'd1 : above ? frame_index - 7'd126 : unclamped_index;

  // Read request
  always_ff @(posedge clk) begin
    read_address <= {beat, read_index};
    fraction <= below || above ? 4'd0 : delay[17:14];
  end

  always_ff @(posedge clk) begin
    if (!reset_retimed_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= step;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clamp <= 1'b0;
    end else begin
      clamp <= step && (below || above);
    end
  end

endmodule
