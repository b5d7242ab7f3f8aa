// clk_smp stimulus, reference model of the slice and output checks

  localparam int STATE_IDLE = 0;
  localparam int STATE_PREFETCH = 1;
  localparam int STATE_READY = 2;
  localparam int STATE_RUN = 3;

  // Own sums are due at k3 + 10 + PSUM_DELAY, and RUN ends at edge
  // k3(last) + 12 + PSUM_DELAY (Oruro-RDC ports and registers, seq_start):
  // a request sampled at that edge finds READY or IDLE, one sampled at the
  // edge before is ignored. The model judges an edge's request before it
  // updates the state, so it leaves RUN after the request of edge due + 1.
  localparam int DRAIN_AFTER_DUE = 1;

  // edge count of clk_smp
  int      smp_edge = 0;
  realtime smp_rise_time = 0.0;

  always @(posedge clk_smp) begin
    smp_edge++;
    smp_rise_time = $realtime;
  end

  // register mirror
  bit        arm_model;
  bit        head_model;
  bit [3:0]  events_model;
  bit [4:0]  delay_model;
  bit [15:0] length_model [16];
  bit        role_model [16];
  bit [7:0]  weight_model [2][LINES];
  bit [31:0] table_model [2][512];
  bit        table_known [2][512];
  int        state_model;
  bit        clamp_model;
  bit        ignored_model;
  bit        miss_model;

  // sample memory mirror, by line and sample index
  bit [23:0] sample_word [LINES][128];
  int        sample_known [LINES][128];
  bit [11:0] sample_previous [LINES];
  bit [6:0]  sample_index;
  int        stream_beat;

  // beats of the last cycles, to forget words that a reset may cut
  int        beat_edge_history [8];
  int        beat_slot_history [8];
  bit [6:0]  beat_index_history [8];
  int        beat_history_next;

  // A word whose write a reset may have cut holds old or new data, so an own
  // sum that reads one is not checked.
  localparam int WORD_UNWRITTEN = 0;
  localparam int WORD_KNOWN = 1;
  localparam int WORD_CUT = 2;

  // delay engines
  bit [26:0] engine_delay [LINES];
  bit [17:0] engine_slope [LINES];
  bit [6:0]  engine_step [LINES];

  // sequencer
  bit run_active;
  bit start_pending;
  bit chain_pending;
  bit in_last_frame;
  bit frame_in_run;
  bit frame_first;
  int frame_event;
  int run_event;
  int run_offset;
  int drain_edge;
  int sequence_end_edge;   // k3 of the last frame of the latest sequence
  int drain_probe;         // > 0: a seq_start at k3(last) + drain_probe of the next sequence end
  int sequences_started;
  int sequence_frames;

  typedef struct {
    int        clock_edge;
    bit [23:0] own;
    int        frame;
    bit        uncertain;
  } due_t;

  due_t due_queue [$];

  // psum_out expectations by load edge
  bit [23:0] expect_data [int];
  int        expect_input_edge [int];
  bit        expect_own [int];
  bit        expect_any [int];

  // stimulus controls
  bit stream_on;
  bit stream_gaps;
  bit stream_loose_first;
  bit first_after_reset;
  bit psum_chain;
  bit psum_noise;
  int psum_skip_due;
  int seq_start_edge;
  bit seq_start_edges [int];
  bit checks_on;

  // reset edges of clk_smp
  int smp_release_edge;
  bit smp_reset_seen;

  // Pins driven live in reset and at edges 1 and 2 after it, which the slice
  // must ignore; seq_start and psum_in then also come at edge 3
  bit        drive_ignored_edges;
  bit        start_at_first_sampled_edge;
  bit [23:0] first_sampled_psum;

  // pattern history by sampling edge
  bit [127:0] pattern_history [16];

  // figures
  int psum_latency_min;
  int psum_latency_max;
  int pattern_latency_min;
  int pattern_latency_max;
  int beam_first;
  int beam_last;
  int beam_count;
  int beam_best_span;
  int beam_best_count;
  int outputs_seen;
  int own_outputs_seen;
  int model_unknown_reads;
  int model_cut_reads;
  bit frame_uncertain;
  int unchecked_sums;

  // vector case in progress
  bit        file_mode;
  int        file_beat;
  int        file_beats;
  int        file_start_edge;
  bit [95:0] file_samples [$];
  bit [23:0] file_psum [int];
  bit [23:0] file_expected [int];
  int        file_frame_of_edge [int];

  function automatic void reset_register_model();
    arm_model = 0;
    head_model = 0;
    events_model = 0;
    delay_model = 0;
    for (int e = 0; e < 16; e++) begin
      length_model[e] = 16;
      role_model[e] = 0;
    end
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < LINES; l++) weight_model[r][l] = 0;
    end
    state_model = STATE_IDLE;
    clamp_model = 0;
    ignored_model = 0;
    miss_model = 0;
  endfunction

  function automatic void reset_sequence_model();
    run_active = 0;
    start_pending = 0;
    chain_pending = 0;
    in_last_frame = 0;
    frame_in_run = 0;
    frame_first = 0;
    frame_event = 0;
    run_event = 0;
    run_offset = 0;
    drain_edge = 0;
    sequence_end_edge = -1;
    drain_probe = 0;
    due_queue.delete();
    expect_data.delete();
    expect_input_edge.delete();
    expect_own.delete();
    expect_any.delete();
  endfunction

  task automatic bench_init();
    reset_register_model();
    reset_sequence_model();
    for (int r = 0; r < 2; r++) begin
      for (int a = 0; a < 512; a++) begin
        table_model[r][a] = 0;
        table_known[r][a] = 0;
      end
    end
    for (int l = 0; l < LINES; l++) begin
      for (int n = 0; n < 128; n++) begin
        sample_word[l][n] = 0;
        sample_known[l][n] = WORD_UNWRITTEN;
      end
      sample_previous[l] = 0;
      engine_delay[l] = 0;
      engine_slope[l] = 0;
      engine_step[l] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      beat_edge_history[i] = -100;
      beat_slot_history[i] = 0;
      beat_index_history[i] = 0;
    end
    for (int i = 0; i < 16; i++) pattern_history[i] = 0;
    beat_history_next = 0;
    sample_index = 0;
    stream_beat = 0;
    sequences_started = 0;
    sequence_frames = 0;
    stream_on = 0;
    stream_gaps = 0;
    stream_loose_first = 1;
    first_after_reset = 0;
    psum_chain = 0;
    psum_noise = 0;
    psum_skip_due = 0;
    seq_start_edge = -1;
    checks_on = 0;
    smp_release_edge = -100;
    smp_reset_seen = 0;
    drive_ignored_edges = 0;
    start_at_first_sampled_edge = 0;
    first_sampled_psum = 0;
    psum_latency_min = 1000;
    psum_latency_max = -1;
    pattern_latency_min = 1000;
    pattern_latency_max = -1;
    beam_first = 0;
    beam_last = -100;
    beam_count = 0;
    beam_best_span = 0;
    beam_best_count = 0;
    outputs_seen = 0;
    own_outputs_seen = 0;
    model_unknown_reads = 0;
    model_cut_reads = 0;
    unchecked_sums = 0;
    file_mode = 0;
    file_beat = 0;
    file_beats = 0;
    file_start_edge = 0;
  endtask

  // A clk_smp reset clears registers, pipeline and FIFO, and may cut the last
  // writes of the sample memories, so those words are forgotten.
  function automatic void model_reset_smp();
    reset_register_model();
    reset_sequence_model();
    for (int i = 0; i < 8; i++) begin
      if (beat_edge_history[i] >= smp_edge - 4) begin
        for (int m = 0; m < LANES; m++) begin
          sample_known[LANES * beat_slot_history[i] + m][beat_index_history[i]] = WORD_CUT;
        end
      end
    end
    for (int l = 0; l < LINES; l++) sample_previous[l] = 0;
    sample_index = 0;
    stream_beat = 0;
    first_after_reset = 1;
  endfunction

  // datapath of one frame
  function automatic bit [23:0] model_frame(bit first, int event_index, bit [6:0] index);
    int        role;
    int        sum;
    bit [26:0] delay;
    bit [17:0] slope;
    bit [6:0]  step;
    bit [31:0] word;
    int        integer_part;
    int        ptr;
    int        frac;
    bit [6:0]  address;
    int        s_new;
    int        s_old;
    int        value;
    int        contribution;

    role = role_model[event_index];
    sum = 0;
    for (int l = 0; l < LINES; l++) begin
      if (first) begin
        word = table_model[role][{event_index[3:0], l[4:0]}];
        if (!table_known[role][{event_index[3:0], l[4:0]}]) model_unknown_reads++;
        delay = {2'b00, word[31:19], 12'b0};
        slope = {word[18:7], 6'b0};
        step = word[6:0];
      end else begin
        delay = engine_delay[l];
        slope = engine_slope[l];
        step = engine_step[l];
      end

      integer_part = $signed(delay[26:18]);
      if (integer_part < 1) begin
        ptr = 1;
        frac = 0;
        clamp_model = 1;
      end else if (integer_part > 126) begin
        ptr = 126;
        frac = 0;
        clamp_model = 1;
      end else begin
        ptr = integer_part;
        frac = delay[17:14];
      end

      address = index - 7'(ptr);
      if (sample_known[l][address] == WORD_UNWRITTEN) model_unknown_reads++;
      if (sample_known[l][address] == WORD_CUT) frame_uncertain = 1;
      s_new = $signed(sample_word[l][address][11:0]);
      s_old = $signed(sample_word[l][address][23:12]);
      value = s_new * (16 - frac) + s_old * frac;
      contribution = (value * int'(weight_model[role][l]) + 128) >>> 8;
      sum += contribution;

      engine_delay[l] = delay + {{9{slope[17]}}, slope};
      engine_slope[l] = slope + {{11{step[6]}}, step};
      engine_step[l] = step;
    end
    return sum[23:0];
  endfunction

  // sequencer at frame boundaries
  function automatic void frame_begin();
    if (start_pending) begin
      start_pending = 0;
      run_active = 1;
      run_event = 0;
      run_offset = 0;
      sequences_started++;
      state_model = STATE_RUN;
      $display("[%0.3f ns] sequence %0d starts at edge %0d", $realtime, sequences_started, smp_edge + 1);
    end
    frame_in_run = run_active;
    in_last_frame = 0;
    if (run_active) begin
      frame_event = run_event;
      frame_first = (run_offset == 0);
      in_last_frame = (run_event == int'(events_model)) && (run_offset == int'(length_model[run_event]) - 1);
    end
  endfunction

  function automatic void frame_end(int clock_edge);
    bit [23:0] own;
    int        due;
    if (frame_in_run) begin
      frame_uncertain = 0;
      own = model_frame(frame_first, frame_event, sample_index);
      due = clock_edge + 10 + int'(delay_model);
      due_queue.push_back('{clock_edge: due, own: own, frame: sequence_frames, uncertain: frame_uncertain});
      sequence_frames++;
      run_offset++;
      if (run_offset == int'(length_model[run_event])) begin
        run_offset = 0;
        run_event++;
      end
      if (run_event > int'(events_model)) begin
        run_event = 0;
        if (chain_pending) begin
          chain_pending = 0;
          sequences_started++;
        end else begin
          run_active = 0;
          drain_edge = due + DRAIN_AFTER_DUE;
          sequence_end_edge = clock_edge;
          if (drain_probe > 0) begin
            seq_start_edge = clock_edge + drain_probe;
            drain_probe = 0;
          end
        end
      end
    end
    frame_in_run = 0;
    in_last_frame = 0;
  endfunction

  // one beat of the sample bus; returns the beat number or -1 for no beat
  function automatic int drive_beat(int clock_edge, bit hold);
    bit [95:0] data;
    int        p;
    int        line;
    bit [11:0] cur;

    data = {$urandom, $urandom, $urandom};
    if (file_mode) begin
      file_beat = clock_edge - file_start_edge;
      hold = hold || file_beat < 0 || file_beat >= file_beats;
    end
    if (hold || !stream_on || (stream_gaps && $urandom_range(0, 4) == 0)) begin
      smp_valid = 0;
      smp_first = $urandom_range(0, 1);
      smp_data = data;
      return -1;
    end
    if (file_mode) data = file_samples[file_beat];

    // The beat count wraps and restarts at 0 after reset, so smp_first can be
    // left out of beat 0 in a random stream.
    p = stream_beat;
    smp_valid = 1;
    smp_first = (p == 0) && (file_mode || !stream_loose_first || (!first_after_reset && $urandom_range(0, 3) != 0));
    first_after_reset = 0;
    smp_data = data;
    if (p == 0) frame_begin();
    for (int m = 0; m < LANES; m++) begin
      line = LANES * p + m;
      cur = data[12 * m +: 12];
      sample_word[line][sample_index] = {sample_previous[line], cur};
      sample_known[line][sample_index] = WORD_KNOWN;
      sample_previous[line] = cur;
    end
    beat_edge_history[beat_history_next] = clock_edge;
    beat_slot_history[beat_history_next] = p;
    beat_index_history[beat_history_next] = sample_index;
    beat_history_next = (beat_history_next + 1) % 8;
    stream_beat = (p + 1) % 4;
    return p;
  endfunction

  // seq_start against the sequencer model
  function automatic bit start_in_ready();
    if (state_model == STATE_READY && !run_active && !start_pending) begin
      start_pending = 1;
      return 1;
    end
    return 0;
  endfunction

  function automatic void start_in_run();
    if (run_active && in_last_frame && arm_model && !chain_pending) chain_pending = 1;
    else ignored_model = 1;
  endfunction

  // psum_in at edge a and the psum_out it calls for at a + 2
  function automatic void drive_psum(int clock_edge, bit hold);
    bit        due;
    due_t      entry;
    bit        valid;
    bit [23:0] data;
    bit        predicted;
    bit [23:0] prediction;
    bit        own;

    while (due_queue.size() > 0 && due_queue[0].clock_edge < clock_edge) begin
      miss($sformatf("bench: own sum of sequence frame %0d was due at edge %0d and passed", due_queue[0].frame, due_queue[0].clock_edge));
      void'(due_queue.pop_front());
    end
    due = 0;
    if (due_queue.size() > 0 && due_queue[0].clock_edge == clock_edge) begin
      entry = due_queue.pop_front();
      due = 1;
    end

    data = $urandom;
    valid = 0;
    if (hold) begin
      valid = 0;
    end else if (file_mode) begin
      valid = file_psum.exists(clock_edge);
      if (valid) data = file_psum[clock_edge];
      else if (head_model && psum_noise) valid = ($urandom_range(0, 2) == 0);
    end else if (due) begin
      valid = psum_chain || head_model;
      if (psum_skip_due > 0 && !head_model) begin
        valid = 0;
        psum_skip_due--;
      end
    end else begin
      valid = psum_noise && ($urandom_range(0, 2) == 0);
    end
    if (drive_ignored_edges && clock_edge == smp_release_edge + 2) begin
      valid = 1;
      first_sampled_psum = data;
    end
    psum_in_valid = valid;
    psum_in_data = data;
    if (hold) return;

    predicted = 0;
    prediction = 0;
    own = 0;
    if (head_model) begin
      if (due) begin
        predicted = 1;
        prediction = entry.own;
        own = 1;
      end
    end else if (due && valid) begin
      predicted = 1;
      prediction = data + entry.own;
      own = 1;
    end else if (due) begin
      miss_model = 1;
    end else if (valid) begin
      predicted = 1;
      prediction = data;
    end

    if (file_mode) begin
      if (model_unknown_reads == 0) begin
        if (predicted != file_expected.exists(clock_edge + 2) || (predicted && prediction != file_expected[clock_edge + 2])) begin
          miss($sformatf("bench model and expected.txt disagree at edge %0d (frame %0d): model %s %06h, file %s %06h",
                         clock_edge + 2, file_frame_of_edge.exists(clock_edge) ? file_frame_of_edge[clock_edge] : -1,
                         predicted ? "valid" : "none", prediction,
                         file_expected.exists(clock_edge + 2) ? "valid" : "none",
                         file_expected.exists(clock_edge + 2) ? file_expected[clock_edge + 2] : 24'h0));
        end
      end
      if (file_expected.exists(clock_edge + 2)) begin
        expect_data[clock_edge + 2] = file_expected[clock_edge + 2];
        expect_input_edge[clock_edge + 2] = clock_edge;
        expect_own[clock_edge + 2] = due;
      end
    end else if (predicted) begin
      expect_data[clock_edge + 2] = prediction;
      expect_input_edge[clock_edge + 2] = clock_edge;
      expect_own[clock_edge + 2] = own;
      if (own && entry.uncertain) begin
        expect_any[clock_edge + 2] = 1;
        unchecked_sums++;
      end
    end
  endfunction

  // inputs for the next rising edge
  function automatic void drive_smp_inputs(int clock_edge);
    bit hold;
    bit start_now;
    bit started;
    int p;

    pat_in = {$urandom, $urandom, $urandom, $urandom};
    pattern_history[clock_edge % 16] = pat_in;

    if (!rst_smp_n) begin
      if (!smp_reset_seen) model_reset_smp();
      smp_reset_seen = 1;
      smp_valid = drive_ignored_edges | 1'($urandom_range(0, 1));
      smp_first = $urandom_range(0, 1);
      smp_data = {$urandom, $urandom, $urandom};
      psum_in_valid = drive_ignored_edges | 1'($urandom_range(0, 1));
      psum_in_data = $urandom;
      seq_start = drive_ignored_edges | 1'($urandom_range(0, 1));
      return;
    end
    smp_reset_seen = 0;
    hold = (clock_edge <= smp_release_edge + 1);

    // edges 1 and 2 after the release
    if (hold && drive_ignored_edges) begin
      smp_valid = 1;
      smp_first = $urandom_range(0, 1);
      smp_data = {$urandom, $urandom, $urandom};
      psum_in_valid = 1;
      psum_in_data = $urandom;
      seq_start = 1;
      return;
    end

    // seq_start, then the beat, then the frame end
    start_now = (clock_edge == seq_start_edge || seq_start_edges.exists(clock_edge) ||
                 (start_at_first_sampled_edge && clock_edge == smp_release_edge + 2)) && !hold;
    seq_start = start_now;
    started = 0;
    if (start_now) started = start_in_ready();
    p = drive_beat(clock_edge, hold);
    if (start_now && !started) start_in_run();
    if (p == 3) begin
      frame_end(clock_edge);
      sample_index++;
    end

    if (state_model == STATE_RUN && !run_active && clock_edge >= drain_edge) begin
      state_model = arm_model ? STATE_READY : STATE_IDLE;
    end

    drive_psum(clock_edge, hold);
  endfunction

  // outputs loaded at the last rising edge
  function automatic void check_smp_outputs(int clock_edge);
    bit [127:0] expected_pattern;
    int         latency;

    if (!checks_on) return;
    if (!rst_smp_n) begin
      if (psum_out_valid !== 1'b0 || psum_out_data !== 24'h0) begin
        miss($sformatf("psum_out during rst_smp_n at edge %0d: expected 0, seen valid=%b data=%06h", clock_edge, psum_out_valid, psum_out_data));
      end
      if (pat_out !== 128'h0) miss($sformatf("pat_out during rst_smp_n at edge %0d: expected 0, seen %032h", clock_edge, pat_out));
      return;
    end

    // psum_out
    if (expect_data.exists(clock_edge)) begin
      if (expect_any.exists(clock_edge) && psum_out_valid === 1'b1) begin
        expect_data[clock_edge] = psum_out_data;
        expect_any.delete(clock_edge);
      end
      if (psum_out_valid !== 1'b1 || psum_out_data !== expect_data[clock_edge]) begin
        miss($sformatf("psum_out at edge %0d (psum_in of edge %0d): expected valid %06h, seen valid=%b data=%06h%s",
                       clock_edge, expect_input_edge[clock_edge], expect_data[clock_edge], psum_out_valid, psum_out_data, psum_hint(clock_edge)));
      end else begin
        outputs_seen++;
        latency = clock_edge + 1 - expect_input_edge[clock_edge];
        if (latency < psum_latency_min) psum_latency_min = latency;
        if (latency > psum_latency_max) psum_latency_max = latency;
        if (expect_own[clock_edge]) begin
          own_outputs_seen++;
          if (clock_edge - beam_last > 16) begin
            beam_first = clock_edge;
            beam_count = 0;
          end
          beam_last = clock_edge;
          beam_count++;
          if (beam_count > beam_best_count) begin
            beam_best_count = beam_count;
            beam_best_span = clock_edge - beam_first;
          end
        end
      end
      expect_data.delete(clock_edge);
      expect_input_edge.delete(clock_edge);
      expect_own.delete(clock_edge);
    end else if (psum_out_valid !== 1'b0 || psum_out_data !== 24'h0) begin
      miss($sformatf("psum_out at edge %0d: expected no output (valid 0, data 0), seen valid=%b data=%06h%s",
                     clock_edge, psum_out_valid, psum_out_data, psum_hint(clock_edge)));
    end

    // pat_out, two stages behind pat_in and 0 until edge 4 after a reset
    expected_pattern = pattern_history[(clock_edge - 1) % 16];
    if (clock_edge <= smp_release_edge + 2) expected_pattern = 0;
    if (pat_out !== expected_pattern) begin
      miss($sformatf("pat_out at edge %0d: expected %032h (pat_in of edge %0d), seen %032h", clock_edge, expected_pattern, clock_edge - 1, pat_out));
    end
    if (clock_edge > smp_release_edge + 8) begin
      for (int d = 1; d <= 8; d++) begin
        if (pat_out === pattern_history[(clock_edge + 1 - d) % 16]) begin
          if (d < pattern_latency_min) pattern_latency_min = d;
          if (d > pattern_latency_max) pattern_latency_max = d;
          break;
        end
      end
    end
  endfunction

  // nearby expectation for a mismatch message
  function automatic string psum_hint(int clock_edge);
    for (int d = -3; d <= 3; d++) begin
      if (d != 0 && expect_data.exists(clock_edge + d) && psum_out_valid && expect_data[clock_edge + d] == psum_out_data) begin
        return $sformatf(" (matches the expectation of edge %0d)", clock_edge + d);
      end
    end
    return "";
  endfunction

  always @(negedge clk_smp) begin
    check_smp_outputs(smp_edge);
    drive_smp_inputs(smp_edge + 1);
  end

  // helpers for tests on clk_smp
  task automatic smp_cycles(int count);
    repeat (count) @(posedge clk_smp);
  endtask

  task automatic wait_smp_edge(int clock_edge);
    while (smp_edge < clock_edge) @(posedge clk_smp);
  endtask

  // seq_start two edges ahead, so the driver sees the request in time
  task automatic pulse_seq_start(int clock_edge = -1);
    if (clock_edge < 0) clock_edge = smp_edge + 3;
    seq_start_edge = clock_edge;
    wait_smp_edge(clock_edge + 1);
  endtask

  task automatic wait_frames(int count);
    smp_cycles(4 * count);
  endtask

  task automatic wait_sequence_end();
    int limit;
    limit = smp_edge + 40000;
    while (state_model == STATE_RUN || start_pending) begin
      @(posedge clk_smp);
      if (smp_edge > limit) begin
        miss("bench: sequence did not end");
        return;
      end
    end
    smp_cycles(4);
  endtask

  function automatic void print_figures();
    if (psum_latency_max >= 0) begin
      $display("FIGURE psum_latency %0d", psum_latency_max);
    end
    if (pattern_latency_max >= 0) begin
      $display("FIGURE pattern_latency %0d", pattern_latency_max);
      if (pattern_latency_min != pattern_latency_max) begin
        miss($sformatf("pattern latency varies from %0d to %0d", pattern_latency_min, pattern_latency_max));
      end
    end else if (checks_on) begin
      miss("pattern latency could not be measured");
    end
    if (psum_latency_min != 3 && psum_latency_max >= 0) begin
      miss($sformatf("psum latency from %0d to %0d, expected 3", psum_latency_min, psum_latency_max));
    end
    if (unchecked_sums != 0) $display("%0d own sums read words that a reset may have cut and were not checked", unchecked_sums);
    if (model_unknown_reads != 0) begin
      miss($sformatf("bench: the model read %0d words it does not know", model_unknown_reads));
    end
  endfunction
