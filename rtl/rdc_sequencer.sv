// Event sequencer of the slice.
// Arming prefetches event 0's delay words into the shadows, and seq_start in READY opens a sequence at the next
// frame. We count frames and events, flag the first frame of each event a frame ahead for every lane, prefetch the
// next event once an event's first frame has passed, and tag every sequence beat with its beat and role on its way
// to the adder tree. After the last frame we stay in RUN until the last own sum has left the slice.

module rdc_sequencer #(
  parameter int LINES = 32
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               arm,
  input  logic [3:0]         events,
  output logic [3:0]         event_index,
  output logic [3:0]         next_event,
  input  logic [15:0]        current_length,
  input  logic               current_role,
  input  logic               next_role,
  input  logic               first_role,
  input  logic               table_write,
  input  logic               table_write_role,
  input  logic [8:0]         table_write_address,
  input  logic [31:0]        table_write_data,
  input  logic               seq_start,
  input  logic               beat_valid,
  input  logic [1:0]         beat,
  output logic [1:0]         prefetch_valid,
  output logic [8:0]         prefetch_address,
  input  logic [31:0]        prefetch_data_role0,
  input  logic [31:0]        prefetch_data_role1,
  output logic               step,
  output logic [LINES/4-1:0] boundary,
  output logic               shadow_write,
  output logic [4:0]         shadow_line,
  output logic [31:0]        shadow_word,
  output logic               weight_role,
  output logic [1:0]         weight_beat,
  output logic               contribution_valid,
  output logic               contribution_first,
  output logic               contribution_last,
  input  logic               sum_busy,
  output logic [1:0]         state,
  output logic               start_ignored
);

  localparam int LANES = LINES / 4;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PREFETCH = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  logic             start_pin;
  logic [15:0]      frame_count;
  logic             last_of_event;
  logic             last_event;
  logic             last_frame;
  logic             open;
  logic             frame_active;
  logic             pending;
  logic             launch;
  logic             frame_start;
  logic             frame_end;
  logic             window;
  logic             repeat_start;
  logic             sequence_end;
  logic             chained;
  logic             drained;
  logic             first_frame;

  logic             fetch_begin;
  logic             fetch_active;
  logic [3:0]       fetch_event;
  logic             fetch_role;
  logic [4:0]       fetch_line;
  logic [2:0]       fetch_valid;
  logic [2:0][4:0]  fetch_line_pipe;
  logic             fetch_done;
  logic             notify;

  logic [5:0]       tag_valid;
  logic [2:0][1:0]  tag_beat;
  logic [2:0]       tag_role;
  logic [2:0]       tag_first;
  logic [2:0]       tag_last;

  // seq_start pin register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_pin <= 1'b0;
    end else begin
      start_pin <= seq_start;
    end
  end

  // Position in the sequence
  assign last_of_event = frame_count == current_length;
  assign last_event = event_index == events;
  assign last_frame = last_of_event && last_event;
  assign next_event = last_event ? 4'd0 : event_index + 4'd1;

  // Sequence beats
  assign launch = state == READY && arm && start_pin;
  assign frame_start = beat_valid && beat == 2'd0 && (open || launch);
  assign step = frame_start || beat_valid && beat != 2'd0 && frame_active;
  assign frame_end = step && beat == 2'd3;

  // Back-to-back start
  // A seq_start from beat 0 to beat 3 of the last frame is held until the frame ends, and ARM decides there.
  assign window = last_frame && (frame_active || frame_start);
  assign repeat_start = pending || start_pin && window;
  assign sequence_end = frame_end && last_frame;
  assign chained = repeat_start && arm;
  assign start_ignored = start_pin && !launch && !window || sequence_end && repeat_start && !arm;

  assign drained = !open && tag_valid == 6'd0 && !sum_busy;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (arm) begin
            state <= PREFETCH;
          end
        end
        PREFETCH: begin
          if (fetch_done) begin
            state <= arm ? READY : IDLE;
          end
        end
        READY: begin
          if (!arm) begin
            state <= IDLE;
          end else if (start_pin) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (drained) begin
            state <= arm ? READY : IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      open <= 1'b0;
      frame_active <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (launch) begin
        open <= 1'b1;
      end else if (sequence_end && !chained) begin
        open <= 1'b0;
      end
      if (beat_valid && beat == 2'd0) begin
        frame_active <= frame_start;
      end else if (frame_end) begin
        frame_active <= 1'b0;
      end
      if (sequence_end) begin
        pending <= 1'b0;
      end else if (start_pin && window) begin
        pending <= 1'b1;
      end
    end
  end

  // Frame and event counters
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      event_index <= 4'd0;
      frame_count <= 16'd1;
    end else if (frame_end) begin
      if (last_of_event) begin
        event_index <= next_event;
        frame_count <= 16'd1;
      end else begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // First-frame flags
  // Every lane gets its own copy of the flag, and keep stops synthesis from merging the copies back into one flop
  // that would drive all 32 lines.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_frame <= 1'b1;
    end else if (frame_end) begin
      first_frame <= last_of_event;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : copy
    logic flag;

    (* keep *)
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        flag <= 1'b1;
      end else if (frame_end) begin
        flag <= last_of_event;
      end
    end

    assign boundary[lane] = flag;
  end

  // Shadow prefetch
  assign fetch_begin = state == IDLE && arm || frame_end && first_frame;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetch_active <= 1'b0;
      fetch_line <= 5'd0;
      fetch_valid <= 3'd0;
    end else begin
      if (fetch_begin) begin
        fetch_active <= 1'b1;
        fetch_line <= 5'd0;
      end else if (fetch_active) begin
        fetch_active <= fetch_line != 5'(LINES - 1);
        fetch_line <= fetch_line + 5'd1;
      end
      fetch_valid <= {fetch_valid[1:0], fetch_active};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_begin) begin
      fetch_event <= state == RUN ? next_event : 4'd0;
      fetch_role <= state == RUN ? next_role : first_role;
    end
    fetch_line_pipe <= {fetch_line_pipe[1:0], fetch_line};
  end

  assign prefetch_valid = {fetch_active && fetch_role, fetch_active && !fetch_role};
  assign prefetch_address = {fetch_event, fetch_line};
  assign fetch_done = fetch_valid[2] && fetch_line_pipe[2] == 5'(LINES - 1);

  // Shadow write
  // A table write of event 0 and its role while READY goes to the shadow too, since event 0 was fetched already.
  assign notify = state == READY && table_write && table_write_role == first_role && table_write_address[8:5] == 4'd0;
  assign shadow_write = fetch_valid[2] || notify;
  assign shadow_line = fetch_valid[2] ? fetch_line_pipe[2] : table_write_address[4:0];
  assign shadow_word = !fetch_valid[2] ? table_write_data : fetch_role ? prefetch_data_role1 : prefetch_data_role0;

  // Beat tags
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= 6'd0;
    end else begin
      tag_valid <= {tag_valid[4:0], step};
    end
  end

  always_ff @(posedge clk) begin
    tag_beat <= {tag_beat[1:0], beat};
    tag_role <= {tag_role[1:0], current_role};
    tag_first <= {tag_first[1:0], tag_beat[2] == 2'd0};
    tag_last <= {tag_last[1:0], tag_beat[2] == 2'd3};
  end

  assign weight_role = tag_role[2];
  assign weight_beat = tag_beat[2];
  assign contribution_valid = tag_valid[5];
  assign contribution_first = tag_first[2];
  assign contribution_last = tag_last[2];

endmodule
