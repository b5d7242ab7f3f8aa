// Beam sum of the slice and the partial sum chain.
// The lane contributions of each beat go through a two-stage adder tree and are accumulated over the four beats of
// a frame. The own sum then waits in a FIFO, stamped with the cycle in which the partial sum from the slice above
// is due (CTRL.PSUM_DELAY after the write), and is added to psum_in in that cycle or dropped with a PSUM_MISS pulse.
// Partial sums with no own sum due pass through, so psum_in to psum_out is always three registers.

module rdc_sum #(
  parameter int LINES = 32
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               chain_head,
  input  logic [4:0]         psum_delay,
  input  logic [LINES*4-1:0] contributions,
  input  logic               contribution_valid,
  input  logic               contribution_first,
  input  logic               contribution_last,
  input  logic               psum_in_valid,
  input  logic [23:0]        psum_in_data,
  output logic               psum_out_valid,
  output logic [23:0]        psum_out_data,
  output logic               psum_miss,
  output logic               busy
);

  localparam int LANES = LINES / 4;
  localparam int HALF = (LANES + 1) / 2;

  logic signed [17:0] lower_group;
  logic signed [17:0] upper_group;
  logic signed [17:0] lower_half;
  logic signed [17:0] upper_half;
  logic               half_valid;
  logic               half_first;
  logic               half_last;
  logic signed [18:0] beat_sum;
  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic signed [20:0] frame_sum;
  logic               frame_done;

  logic [4:0]         cycle;
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [7:0][20:0]   entry_sum;
  logic [7:0][4:0]    entry_due;
  logic               empty;
  logic               due;
  logic signed [20:0] own_sum;

  logic               input_valid;
  logic [23:0]        input_data;
  logic               take_input;
  logic               take_own;
  logic [23:0]        input_term;
  logic [23:0]        with_own;
  logic               add_valid;
  logic [23:0]        add_data;

  // Adder tree, first stage
  always_comb begin
    lower_group = '0;
    upper_group = '0;
    for (int lane = 0; lane < HALF; lane++) begin
      lower_group = lower_group + 18'($signed(contributions[16*lane +: 16]));
    end
    for (int lane = HALF; lane < LANES; lane++) begin
      upper_group = upper_group + 18'($signed(contributions[16*lane +: 16]));
    end
  end

  always_ff @(posedge clk) begin
    lower_half <= lower_group;
    upper_half <= upper_group;
    half_first <= contribution_first;
    half_last <= contribution_last;
  end

  // Adder tree, second stage
  always_ff @(posedge clk) begin
    beat_sum <= 19'(lower_half) + 19'(upper_half);
    beat_first <= half_first;
    beat_last <= half_last;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      half_valid <= 1'b0;
      beat_valid <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      half_valid <= contribution_valid;
      beat_valid <= half_valid;
      frame_done <= beat_valid && beat_last;
    end
  end

  // Frame accumulation
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      frame_sum <= beat_first ? 21'(beat_sum) : frame_sum + 21'(beat_sum);
    end
  end

  // Own-sum FIFO
  // Entries are stamped with the due cycle modulo 32. An entry lives at most 32 cycles, so the stamp is never seen
  // early, and eight entries cover it because frames are at least four cycles apart.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      cycle <= cycle + 5'd1;
      if (frame_done) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (due) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done) begin
      entry_sum[write_pointer[2:0]] <= frame_sum;
      entry_due[write_pointer[2:0]] <= cycle + 5'd1 + psum_delay;
    end
  end

  assign empty = write_pointer == read_pointer;
  assign due = !empty && entry_due[read_pointer[2:0]] == cycle;
  assign own_sum = entry_sum[read_pointer[2:0]];

  // Partial sum in
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= psum_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= psum_in_data;
  end

  // Add
  assign take_input = input_valid && !chain_head;
  assign take_own = due && (chain_head || input_valid);
  assign psum_miss = due && !chain_head && !input_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= take_input || due && chain_head;
    end
  end

  // The sum with the own sum is formed before the due check is known, which then only picks the result.
  assign input_term = take_input ? input_data : 24'd0;
  assign with_own = input_term + 24'(own_sum);

  always_ff @(posedge clk) begin
    add_data <= take_own ? with_own : input_term;
  end

  // Partial sum out
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      psum_out_valid <= 1'b0;
      psum_out_data <= '0;
    end else begin
      psum_out_valid <= add_valid;
      psum_out_data <= add_data;
    end
  end

  assign busy = half_valid || beat_valid || frame_done || !empty;

endmodule
