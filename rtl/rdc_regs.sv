// Register file of the clk_smp domain and the receiving half of the register crossing.
// When the request toggle arrives through four flops we capture the transfer together with its address decode,
// and in the next cycle we judge it against the sequencer state and either write, read or refuse it. Weights live
// in the lanes and are reached over a narrow broadcast, and table words are read on port 1 of the table macros
// between prefetches. The answer is held in registers without reset and the acknowledge toggle flips with it, so
// the hclk side only samples settled data.

module rdc_regs #(parameter int LINES = 32) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 hclk_reset_n,
  input  logic                 request_toggle,
  input  logic [12:0]          request_address,
  input  logic                 request_write,
  input  logic [2:0]           request_size,
  input  logic [31:0]          request_write_data,
  output logic                 acknowledge_toggle,
  output logic                 response_error,
  output logic [31:0]          response_read_data,
  output logic [1:0]           table_access_valid,
  output logic                 table_access_write,
  output logic [8:0]           table_access_address,
  output logic [31:0]          table_access_write_data,
  input  logic [31:0]          table0_read_data,
  input  logic [31:0]          table1_read_data,
  input  logic [1:0]           prefetch_active,
  input  logic [1:0]           state,
  output logic                 arm,
  output logic                 chain_head,
  output logic [3:0]           events,
  output logic [4:0]           psum_delay,
  input  logic [3:0]           event_index,
  input  logic [3:0]           next_event,
  output logic [15:0]          current_length,
  output logic                 current_role,
  output logic                 next_role,
  output logic                 first_role,
  output logic                 table_write,
  output logic                 table_write_role,
  output logic [8:0]           table_write_address,
  output logic [31:0]          table_write_data,
  output logic                 weight_write,
  output logic [5:0]           weight_select,
  output logic [7:0]           weight_write_data,
  input  logic [LINES*2-1:0]   weight_read_data,
  input  logic                 clamp_event,
  input  logic                 start_ignored_event,
  input  logic                 psum_miss_event
);

  localparam int LANES = LINES / 4;
  localparam logic [1:0]  IDLE = 2'd0;
  localparam logic [31:0] IDENTITY = {16'h5244, 8'(LINES), 8'h01};

  logic        hclk_running;
  logic        request_seen;
  logic        busy;
  logic        start;
  logic        decode_pending;
  logic        table_waiting;
  logic [2:0]  read_pipe;
  logic        weight_pending;
  logic        complete;

  logic        request_line_mapped;
  logic        request_low_page;
  logic [10:2] command_address;
  logic        table_role;
  logic        command_write;
  logic        command_misformed;
  logic [31:0] command_write_data;
  logic        id_hit;
  logic        ctrl_hit;
  logic        status_hit;
  logic        event_hit;
  logic        weight_hit;
  logic        table_hit;

  logic        mapped;
  logic        clears_arm_only;
  logic        refused;
  logic        error;
  logic        accepted;
  logic        written;
  logic        register_read;
  logic        weight_read;
  logic        table_read_ready;
  logic        table_read;

  logic        ctrl_clock;
  logic [15:0] length_store [16];
  logic [15:0] role_store;
  logic        clamp;
  logic        start_ignored;
  logic        psum_miss;

  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] event_value;
  logic [7:0]  weight_value;
  logic [31:0] register_value;
  logic [31:0] table_read_data;

  // View of the hclk side
  rdc_sync #(.STAGES(2)) hclk_reset_view (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (1'b0),
    .d       (hclk_reset_n),
    .q       (hclk_running)
  );

  rdc_sync #(.STAGES(4)) request_sync (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (!hclk_running),
    .d       (request_toggle),
    .q       (request_seen)
  );

  // Request capture and address decode
  // The decode is taken straight from the latched transfer, which is as still as its data while the toggle crosses.
  assign busy = decode_pending | table_waiting | read_pipe != 3'b000 | weight_pending;
  assign start = hclk_running & (request_seen != acknowledge_toggle) & !busy;

  assign request_line_mapped = 32'(request_address[6:2]) < LINES;
  assign request_low_page = request_address[12:8] == 5'b00000;

  always_ff @(posedge clk) begin
    if (start) begin
      command_address <= request_address[10:2];
      table_role <= request_address[12];
      command_write <= request_write;
      command_misformed <= request_size != 3'b010 || request_address[1:0] != 2'b00;
      command_write_data <= request_write_data;
      id_hit <= request_low_page && request_address[7:2] == 6'd0;
      ctrl_hit <= request_low_page && request_address[7:2] == 6'd1;
      status_hit <= request_low_page && request_address[7:2] == 6'd2;
      event_hit <= request_low_page && request_address[7:6] == 2'b01;
      weight_hit <= request_address[12:8] == 5'b00001 && request_line_mapped;
      table_hit <= request_address[12] != request_address[11] && request_line_mapped;
    end
  end

  // Write rules by state
  assign mapped = id_hit | ctrl_hit | status_hit | event_hit | weight_hit | table_hit;
  assign clears_arm_only = !command_write_data[0]
                         && command_write_data[1] == chain_head
                         && command_write_data[7:4] == events
                         && command_write_data[12:8] == psum_delay;
  assign refused = id_hit
                 | event_hit & (state != IDLE | command_write_data[15:4] == 12'd0)
                 | ctrl_hit & state != IDLE & !clears_arm_only
                 | (weight_hit | table_hit) & state[0];
  assign error = command_misformed | !mapped | command_write & refused;
  assign accepted = decode_pending & !error;
  assign written = accepted & command_write;
  assign register_read = accepted & !command_write;
  assign weight_read = register_read & weight_hit;

  // Table access
  // A read waits while the prefetch runs on its table, since both use port 1. The table terms skip the full
  // error decode because table_write feeds the shadow write enables.
  assign table_write = decode_pending & table_hit & !command_misformed & command_write & !state[0];
  assign table_read_ready = decode_pending & table_hit & !command_misformed & !command_write | table_waiting;
  assign table_read = table_read_ready & !prefetch_active[table_role];

  assign table_access_valid[0] = (table_write | table_read) & !table_role;
  assign table_access_valid[1] = (table_write | table_read) & table_role;
  assign table_access_write = command_write;
  assign table_access_address = command_address[10:2];
  assign table_access_write_data = command_write_data;
  assign table_write_role = table_role;
  assign table_write_address = command_address[10:2];
  assign table_write_data = command_write_data;

  // Weight broadcast
  // The write strobe is registered to give the wires to the lanes a whole cycle, and select and data stay
  // still until the next transfer.
  assign weight_select = command_address[7:2];
  assign weight_write_data = command_write_data[7:0];

  // Access sequence
  // A read still waiting for the prefetch, in the table read pipeline or for the weights is dropped while we see
  // hclk in reset: the hclk side asked for it before its reset and waits for no answer, so none may reach it.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decode_pending <= 1'b0;
      table_waiting <= 1'b0;
      read_pipe <= '0;
      weight_pending <= 1'b0;
      weight_write <= 1'b0;
    end else begin
      decode_pending <= start;
      table_waiting <= table_read_ready & !table_read & hclk_running;
      read_pipe <= {read_pipe[1:0], table_read} & {3{hclk_running}};
      weight_pending <= weight_read & hclk_running;
      weight_write <= written & weight_hit;
    end
  end

  assign complete = decode_pending & !(register_read & (table_hit | weight_hit)) | read_pipe[2] | weight_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (!hclk_running) begin
      acknowledge_toggle <= 1'b0;
    end else if (complete) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // Response
  assign table_read_data = table_role ? table1_read_data : table0_read_data;

  always_comb begin
    weight_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      weight_value = weight_value | weight_read_data[8*lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      response_error <= error;
      response_read_data <= read_pipe[2] ? table_read_data : weight_pending ? {24'd0, weight_value} : register_value;
    end
  end

  // Read data
  assign ctrl_value = {19'd0, psum_delay, events, 2'd0, chain_head, arm};
  assign status_value = {21'd0, psum_miss, start_ignored, clamp, 6'd0, state};
  assign event_value = {15'd0, role_store[command_address[5:2]], length_store[command_address[5:2]]};
  assign register_value = {32{register_read}} & ({32{id_hit}} & IDENTITY
                                                | {32{ctrl_hit}} & ctrl_value
                                                | {32{status_hit}} & status_value
                                                | {32{event_hit}} & event_value);

  // Control register
  rdc_clock_gate ctrl_gate (
    .clk         (clk),
    .enable      (written & ctrl_hit),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock or negedge reset_n) begin
    if (!reset_n) begin
      arm <= 1'b0;
      chain_head <= 1'b0;
      events <= '0;
      psum_delay <= '0;
    end else begin
      arm <= command_write_data[0];
      chain_head <= command_write_data[1];
      events <= command_write_data[7:4];
      psum_delay <= command_write_data[12:8];
    end
  end

  // Event lengths and roles
  for (genvar e = 0; e < 16; e++) begin : event_register
    logic        event_clock;
    logic [15:0] length_stored;
    logic        role;

    rdc_clock_gate gate (
      .clk         (clk),
      .enable      (written & event_hit & command_address[5:2] == 4'(e)),
      .test_enable (scan_en),
      .gated_clk   (event_clock)
    );

    // LENGTH is stored with bit 4 inverted so that these flops reset to zero like every other gated flop. A
    // simulator that starts with reset already low gives a gated flop neither a reset edge nor a clock.
    always_ff @(posedge event_clock or negedge reset_n) begin
      if (!reset_n) begin
        length_stored <= '0;
        role <= 1'b0;
      end else begin
        length_stored <= command_write_data[15:0] ^ 16'd16;
        role <= command_write_data[16];
      end
    end

    assign length_store[e] = length_stored ^ 16'd16;
    assign role_store[e] = role;
  end

  // Event lookup for the sequencer
  assign current_length = length_store[event_index];
  assign current_role = role_store[event_index];
  assign next_role = role_store[next_event];
  assign first_role = role_store[0];

  // Sticky status, an event in the same cycle as a clear wins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clamp <= 1'b0;
      start_ignored <= 1'b0;
      psum_miss <= 1'b0;
    end else begin
      clamp <= clamp_event | clamp & !(written & status_hit & command_write_data[8]);
      start_ignored <= start_ignored_event | start_ignored & !(written & status_hit & command_write_data[9]);
      psum_miss <= psum_miss_event | psum_miss & !(written & status_hit & command_write_data[10]);
    end
  end

endmodule
