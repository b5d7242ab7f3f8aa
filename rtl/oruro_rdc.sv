// Oruro-RDC receive delay-and-sum slice

module oruro_rdc #(
  parameter int LINES = 32
) (
  input  logic               clk_smp,
  input  logic               hclk,
  input  logic               rst_smp_n,
  input  logic               hresetn,
  input  logic               smp_valid,
  input  logic               smp_first,
  input  logic [LINES*3-1:0] smp_data,
  input  logic               psum_in_valid,
  input  logic [23:0]        psum_in_data,
  input  logic [127:0]       pat_in,
  output logic               psum_out_valid,
  output logic [23:0]        psum_out_data,
  output logic [127:0]       pat_out,
  input  logic               seq_start,
  input  logic               hsel,
  input  logic               hwrite,
  input  logic               hready,
  input  logic [12:0]        haddr,
  input  logic [1:0]         htrans,
  input  logic [2:0]         hsize,
  input  logic [31:0]        hwdata,
  output logic               hreadyout,
  output logic               hresp,
  output logic [31:0]        hrdata,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int LANES = LINES / 4;

  logic                 smp_reset_n;
  logic                 smp_reset_retimed_n;
  logic                 hclk_reset_n;

  logic                 request_toggle;
  logic [12:0]          request_address;
  logic                 request_write;
  logic [2:0]           request_size;
  logic [31:0]          request_write_data;
  logic                 acknowledge_toggle;
  logic                 response_error;
  logic [31:0]          response_read_data;

  logic [1:0]           table_access_valid;
  logic                 table_access_write;
  logic [8:0]           table_access_address;
  logic [31:0]          table_access_write_data;
  logic [1:0]           prefetch_valid;
  logic [8:0]           prefetch_address;
  logic [1:0][31:0]     table_read_data;

  logic [1:0]           state;
  logic                 arm;
  logic                 chain_head;
  logic [3:0]           events;
  logic [4:0]           psum_delay;
  logic [3:0]           event_index;
  logic [3:0]           next_event;
  logic [15:0]          current_length;
  logic                 current_role;
  logic                 next_role;
  logic                 first_role;
  logic                 table_write;
  logic                 table_write_role;
  logic [8:0]           table_write_address;
  logic [31:0]          table_write_data;
  logic                 weight_write;
  logic [5:0]           weight_select;
  logic [7:0]           weight_write_data;
  logic [LINES*2-1:0]   weight_read_data;
  logic                 clamp_event;
  logic                 start_ignored_event;
  logic                 psum_miss_event;

  logic                 beat_valid;
  logic [1:0]           beat;
  logic [LINES/2-1:0]   lane_beat;
  logic [6:0]           frame_index;
  logic [LINES*3-1:0]   current_samples;

  logic                 step;
  logic [LANES-1:0]     boundary;
  logic                 shadow_write;
  logic [4:0]           shadow_line;
  logic [31:0]          shadow_word;
  logic                 weight_role;
  logic [1:0]           weight_beat;
  logic                 contribution_valid;
  logic                 contribution_first;
  logic                 contribution_last;
  logic                 sum_busy;
  logic [LANES-1:0]     clamp;
  logic [LINES*4-1:0]   contributions;

  // Resets
  rdc_reset_sync smp_reset (
    .clk             (clk_smp),
    .reset_pin_n     (rst_smp_n),
    .test_mode       (test_mode),
    .reset_n         (smp_reset_n),
    .reset_retimed_n (smp_reset_retimed_n)
  );

  rdc_reset_sync hclk_reset (
    .clk             (hclk),
    .reset_pin_n     (hresetn),
    .test_mode       (test_mode),
    .reset_n         (hclk_reset_n),
    .reset_retimed_n ()
  );

  // Register interface
  rdc_ahb ahb (
    .hclk               (hclk),
    .hreset_pin_n       (hresetn),
    .hreset_n           (hclk_reset_n),
    .smp_reset_n        (smp_reset_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .request_toggle     (request_toggle),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_size       (request_size),
    .request_write_data (request_write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  rdc_regs #(.LINES(LINES)) regs (
    .clk                     (clk_smp),
    .reset_n                 (smp_reset_n),
    .scan_en                 (scan_en),
    .hclk_reset_n            (hclk_reset_n),
    .request_toggle          (request_toggle),
    .request_address         (request_address),
    .request_write           (request_write),
    .request_size            (request_size),
    .request_write_data      (request_write_data),
    .acknowledge_toggle      (acknowledge_toggle),
    .response_error          (response_error),
    .response_read_data      (response_read_data),
    .table_access_valid      (table_access_valid),
    .table_access_write      (table_access_write),
    .table_access_address    (table_access_address),
    .table_access_write_data (table_access_write_data),
    .table0_read_data        (table_read_data[0]),
    .table1_read_data        (table_read_data[1]),
    .prefetch_active         (prefetch_valid),
    .state                   (state),
    .arm                     (arm),
    .chain_head              (chain_head),
    .events                  (events),
    .psum_delay              (psum_delay),
    .event_index             (event_index),
    .next_event              (next_event),
    .current_length          (current_length),
    .current_role            (current_role),
    .next_role               (next_role),
    .first_role              (first_role),
    .table_write             (table_write),
    .table_write_role        (table_write_role),
    .table_write_address     (table_write_address),
    .table_write_data        (table_write_data),
    .weight_write            (weight_write),
    .weight_select           (weight_select),
    .weight_write_data       (weight_write_data),
    .weight_read_data        (weight_read_data),
    .clamp_event             (clamp_event),
    .start_ignored_event     (start_ignored_event),
    .psum_miss_event         (psum_miss_event)
  );

  // Delay tables, one per role
  for (genvar role = 0; role < 2; role++) begin : delay_table
    rdc_table memory (
      .clk               (clk_smp),
      .reset_retimed_n   (smp_reset_retimed_n),
      .test_mode         (test_mode),
      .access_valid      (table_access_valid[role]),
      .access_write      (table_access_write),
      .access_address    (table_access_address),
      .access_write_data (table_access_write_data),
      .prefetch_valid    (prefetch_valid[role]),
      .prefetch_address  (prefetch_address),
      .read_data         (table_read_data[role])
    );
  end

  // Sequencer
  rdc_sequencer #(.LINES(LINES)) sequencer (
    .clk                 (clk_smp),
    .reset_n             (smp_reset_n),
    .arm                 (arm),
    .events              (events),
    .event_index         (event_index),
    .next_event          (next_event),
    .current_length      (current_length),
    .current_role        (current_role),
    .next_role           (next_role),
    .first_role          (first_role),
    .table_write         (table_write),
    .table_write_role    (table_write_role),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .seq_start           (seq_start),
    .beat_valid          (beat_valid),
    .beat                (beat),
    .prefetch_valid      (prefetch_valid),
    .prefetch_address    (prefetch_address),
    .prefetch_data_role0 (table_read_data[0]),
    .prefetch_data_role1 (table_read_data[1]),
    .step                (step),
    .boundary            (boundary),
    .shadow_write        (shadow_write),
    .shadow_line         (shadow_line),
    .shadow_word         (shadow_word),
    .weight_role         (weight_role),
    .weight_beat         (weight_beat),
    .contribution_valid  (contribution_valid),
    .contribution_first  (contribution_first),
    .contribution_last   (contribution_last),
    .sum_busy            (sum_busy),
    .state               (state),
    .start_ignored       (start_ignored_event)
  );

  // Sample capture
  rdc_capture #(.LINES(LINES)) capture (
    .clk              (clk_smp),
    .reset_n          (smp_reset_n),
    .smp_valid        (smp_valid),
    .smp_first        (smp_first),
    .smp_data         (smp_data),
    .beat_valid       (beat_valid),
    .beat             (beat),
    .lane_beat        (lane_beat),
    .frame_index      (frame_index),
    .current_samples  (current_samples)
  );

  // Lanes
  // Lane m holds lines m, m + LINES/4, m + LINES/2 and m + 3*LINES/4, one for each beat.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic        read_enable;
    logic [8:0]  read_address;
    logic [3:0]  fraction;

    rdc_delay_engine #(.LINES(LINES), .LANE(lane)) engine (
      .clk             (clk_smp),
      .reset_n         (smp_reset_n),
      .reset_retimed_n (smp_reset_retimed_n),
      .scan_en         (scan_en),
      .step            (step),
      .beat            (lane_beat[2*lane +: 2]),
      .frame_index     (frame_index),
      .boundary        (boundary[lane]),
      .shadow_write    (shadow_write),
      .shadow_line     (shadow_line),
      .shadow_word     (shadow_word),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .fraction        (fraction),
      .clamp           (clamp[lane])
    );

    rdc_lane #(.LINES(LINES), .LANE(lane)) datapath (
      .clk               (clk_smp),
      .reset_n           (smp_reset_n),
      .reset_retimed_n   (smp_reset_retimed_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .beat_valid        (beat_valid),
      .beat              (lane_beat[2*lane +: 2]),
      .frame_index       (frame_index),
      .current_sample    (current_samples[12*lane +: 12]),
      .read_enable       (read_enable),
      .read_address      (read_address),
      .fraction          (fraction),
      .weight_write      (weight_write),
      .weight_select     (weight_select),
      .weight_write_data (weight_write_data),
      .weight_read_data  (weight_read_data[8*lane +: 8]),
      .weight_role       (weight_role),
      .weight_beat       (weight_beat),
      .contribution      (contributions[16*lane +: 16])
    );
  end

  assign clamp_event = |clamp;

  // Beam sum and partial sum chain
  rdc_sum #(.LINES(LINES)) sum (
    .clk                (clk_smp),
    .reset_n            (smp_reset_n),
    .chain_head         (chain_head),
    .psum_delay         (psum_delay),
    .contributions      (contributions),
    .contribution_valid (contribution_valid),
    .contribution_first (contribution_first),
    .contribution_last  (contribution_last),
    .psum_in_valid      (psum_in_valid),
    .psum_in_data       (psum_in_data),
    .psum_out_valid     (psum_out_valid),
    .psum_out_data      (psum_out_data),
    .psum_miss          (psum_miss_event),
    .busy               (sum_busy)
  );

  // Pattern bus
  rdc_pattern pattern (
    .clk     (clk_smp),
    .reset_n (smp_reset_n),
    .pat_in  (pat_in),
    .pat_out (pat_out)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
