// Runs of the testbench, one task per +test

  function automatic logic [12:0] event_address(int index);
    return ADDRESS_EVENT + 13'(4 * index);
  endfunction

  function automatic logic [12:0] weight_address(int role, int line);
    return ADDRESS_WEIGHT0 + 13'(4 * (role * LINES + line));
  endfunction

  function automatic logic [12:0] table_address(int role, int index);
    return (role == 0 ? ADDRESS_TABLE0 : ADDRESS_TABLE1) + 13'(4 * index);
  endfunction

  // delays between 24 and 100 samples that stay clear of the clamp for 100 frames
  function automatic logic [31:0] random_table_word();
    logic [12:0] seed_value;
    logic [11:0] slope;
    logic [6:0]  step;
    seed_value = 13'($urandom_range(24 * 64, 100 * 64));
    slope = 12'($signed($urandom_range(0, 400)) - 200);
    step = 7'($signed($urandom_range(0, 40)) - 20);
    return {seed_value, slope, step};
  endfunction

  // CTRL changes that move CHAIN_HEAD race the psum checks, so psum noise pauses
  task automatic write_ctrl(input logic [31:0] value, input int expected = RESP_OKAY, input string what = "CTRL");
    bit noise;
    noise = psum_noise;
    psum_noise = 0;
    smp_cycles(4);
    write_register(ADDRESS_CTRL, value, expected, what);
    smp_cycles(4);
    psum_noise = noise;
  endtask

  // back to IDLE from READY, or at the end of a run
  task automatic disarm();
    if (state_model == STATE_IDLE) return;
    write_register(ADDRESS_CTRL, ctrl_value() & ~32'h1, RESP_OKAY, "clear ARM");
    if (state_model == STATE_RUN) wait_sequence_end();
    wait_state(STATE_IDLE);
  endtask

  // events with alternating roles, both weight sets, tables, then ARM
  task automatic configure(input bit head, input int delay, input int event_count, input int length_low,
                           input int length_high, input bit arm = 1);
    disarm();
    for (int e = 0; e < event_count; e++) begin
      write_register(event_address(e), {15'h0, 1'(e % 2), 16'($urandom_range(length_low, length_high))});
    end
    for (int l = 0; l < LINES; l++) begin
      write_register(weight_address(0, l), $urandom_range(96, 255));
      write_register(weight_address(1, l), $urandom_range(0, 95));
    end
    for (int e = 0; e < event_count; e++) begin
      for (int l = 0; l < LINES; l++) write_register(table_address(e % 2, 32 * e + l), random_table_word());
    end
    write_ctrl({19'h0, 5'(delay), 4'(event_count - 1), 2'b00, head, arm});
    if (arm) wait_state(STATE_READY);
  endtask

  task automatic run_sequence();
    pulse_seq_start();
    wait_sequence_end();
  endtask

  // stream random samples long enough that every word a pointer reaches is known
  task automatic start_stream();
    stream_on = 1;
    wait_frames(130);
  endtask

  // the next last frame of a sequence, as the model sees it
  task automatic wait_last_frame();
    int limit;
    limit = smp_edge + 20000;
    while (in_last_frame) @(posedge clk_smp);
    while (!in_last_frame && smp_edge < limit) @(posedge clk_smp);
    if (!in_last_frame) miss("bench: the last frame was not reached");
  endtask

  task automatic report_outputs(string what);
    $display("%s: %0d psum_out samples checked, %0d with own sums, %0d sequences", what, outputs_seen, own_outputs_seen,
             sequences_started);
  endtask

  // 1. sustained workload at chain position 3
  task automatic test_workload();
    run_case("workload");
    if (beam_best_count < 100) miss($sformatf("sustained part too short: %0d beam samples", beam_best_count));
    if (beam_best_span % (beam_best_count - 1) == 0) begin
      $display("FIGURE beam_cycles %0d", beam_best_span / (beam_best_count - 1));
    end else begin
      $display("FIGURE beam_cycles %0.3f", real'(beam_best_span) / real'(beam_best_count - 1));
    end
    if (beam_best_span != 4 * (beam_best_count - 1)) miss("beam samples are not 4 cycles apart");

    // roles alternate with different weights, with psum traffic between sums
    stream_on = 1;
    psum_chain = 1;
    psum_noise = 1;
    configure(0, 9, 4, 16, 24);
    run_sequence();
    check_status("after the random workload");
    report_outputs("workload");
    print_figures();
  endtask

  // 2. chain head
  task automatic test_head();
    run_case("head", 1);

    // random configuration, psum_in noise must be ignored
    stream_on = 1;
    psum_noise = 1;
    configure(1, 0, 3, 16, 20);
    run_sequence();
    pulse_seq_start();
    wait_last_frame();
    pulse_seq_start();
    wait_sequence_end();
    check_status("after head sequences");
    report_outputs("head");
    print_figures();
  endtask

  // 3. sequence starts and ends
  task automatic test_sequences();
    run_case("back_to_back");

    // back to back with gaps between beats, the pulse at a random edge of the last frame
    stream_on = 1;
    stream_gaps = 1;
    psum_chain = 1;
    psum_noise = 1;
    configure(0, 9, 2, 16, 18);
    pulse_seq_start();
    repeat (3) begin
      wait_last_frame();
      pulse_seq_start(smp_edge + 2 + $urandom_range(0, 1));
    end
    wait_sequence_end();
    check_status("after back-to-back starts with gaps");
    $display("sequences with gaps: %0d started", sequences_started);

    // ARM cleared in the run: the pulse in the last frame is ignored, then IDLE
    clear_status();
    stream_gaps = 0;
    pulse_seq_start();
    wait_frames(3);
    write_register(ADDRESS_CTRL, ctrl_value() & ~32'h1, RESP_OKAY, "clear ARM in RUN");
    wait_last_frame();
    pulse_seq_start(smp_edge + 2);
    wait_sequence_end();
    if (state_model != STATE_IDLE || !ignored_model) miss("bench: model did not end in IDLE with START_IGNORED");
    check_status("after a cleared ARM and a pulse in the last frame");

    // one event, then all sixteen, back to back
    configure(0, 6, 1, 16, 24);
    pulse_seq_start();
    wait_last_frame();
    pulse_seq_start(smp_edge + 2);
    wait_sequence_end();
    configure(0, 3, 16, 16, 17);
    pulse_seq_start();
    wait_last_frame();
    pulse_seq_start(smp_edge + 2);
    wait_sequence_end();
    check_status("after one and sixteen events");

    // a seq_start at each edge of the drain after the last frame
    foreach (drain_delays[i]) begin
      configure(0, drain_delays[i], 1, 16, 16);
      for (int offset = 1; offset <= 12 + drain_delays[i]; offset++) drain_probe_at(offset, drain_delays[i]);
    end
    wait_frames(20);
    report_outputs("sequences");
    print_figures();
  endtask

  // One sequence, and a seq_start sampled at edge k3(last) + offset of its
  // last frame. RUN ends at edge k3(last) + 12 + PSUM_DELAY (Oruro-RDC ports
  // and registers, seq_start): a request sampled before it is ignored and sets
  // START_IGNORED, one sampled at it starts the next sequence. The model
  // decides which, and psum_out and STATUS are checked against it; here the
  // model's decision is checked against that edge.
  int drain_delays[2] = '{0, 5};

  task automatic drain_probe_at(input int offset, input int delay);
    int  started_before;
    bit  expect_start;
    clear_status();
    started_before = sequences_started;
    drain_probe = offset;
    pulse_seq_start();
    wait (drain_probe == 0);
    wait_smp_edge(sequence_end_edge + offset + 1);
    wait_sequence_end();
    expect_start = offset >= 12 + delay;
    if ((sequences_started - started_before == 2) != expect_start || ignored_model == expect_start) begin
      miss($sformatf("bench: seq_start at k3(last) + %0d with PSUM_DELAY %0d: model started %0d sequences, START_IGNORED %0d",
                     offset, delay, sequences_started - started_before, ignored_model));
    end
    check_status($sformatf("after a seq_start at k3(last) + %0d with PSUM_DELAY %0d", offset, delay));
  endtask

  // PREFETCH lasts at least LINES cycles from the ARM write; a write that ends
  // within that time of the ARM address phase, less the request crossing, has
  // landed in PREFETCH.
  task automatic prefetch_probe(input bit write, input logic [12:0] address, input logic [31:0] data, input int expected,
                                input string what);
    realtime     arm_time;
    logic [31:0] unused;
    int          response;
    write_register(ADDRESS_CTRL, ctrl_value() | 32'h1, RESP_OKAY, "ARM");
    arm_time = ahb_address_time;
    if (write) begin
      write_register(address, data, expected, {what, " in PREFETCH"});
    end else begin
      pulse_seq_start();
    end
    if ($realtime - arm_time > 3.0 * smp_period + LINES * smp_period) begin
      miss($sformatf("%s: %0.1f ns after ARM, PREFETCH may be over", what, $realtime - arm_time));
    end
    if (arm_model) begin
      wait_state(STATE_READY);
      write_register(ADDRESS_CTRL, ctrl_value() & ~32'h1, RESP_OKAY, "clear ARM in READY");
    end else begin
      wait_state(STATE_IDLE);
    end
    check_status({"after ", what, " in PREFETCH"});
  endtask

  // Event 0 words of table ROLE[0] rewritten in READY, the last one right before
  // seq_start, so the first frame must already use the new words. Each trial
  // waits a few cycles more, so the writes land at other distances from ARM.
  task automatic late_shadow_writes();
    int line;

    $display("[%0.3f ns] READY: event 0 words rewritten right before seq_start", $realtime);
    configure(0, 3, 1, 16, 16);
    for (int trial = 0; trial < 4; trial++) begin
      smp_cycles(1 + 9 * trial);
      for (int k = 0; k < 3; k++) begin
        line = k == 2 ? $urandom_range(0, LANES - 1) : $urandom_range(0, LINES - 1);
        write_register(table_address(role_model[0], line), random_table_word(), RESP_OKAY, "TABLE event 0 before seq_start");
      end
      run_sequence();
    end
    check_status("after late event 0 rewrites");
    disarm();
  endtask

  logic [31:0] field_patterns [2] = '{32'hfffe_aaaa, 32'hfffd_5555};

  // 4. write table by state
  task automatic test_write_table();
    logic [31:0] old_ctrl;
    int          index;

    stream_on = 1;
    psum_chain = 1;
    psum_noise = 1;

    // reset values and ID
    check_register(ADDRESS_ID);
    check_register(ADDRESS_CTRL);
    check_status("after reset");
    for (int e = 0; e < 16; e++) check_register(event_address(e));
    for (int l = 0; l < 2 * LINES; l++) check_register(ADDRESS_WEIGHT0 + 13'(4 * l));

    // IDLE: every field written and read back
    $display("[%0.3f ns] IDLE: every field written and read back", $realtime);
    // Every field bit is written as 1 and as 0 once, and the unused bits as 1.
    foreach (field_patterns[i]) begin
      write_ctrl(field_patterns[i] & ~32'h1);
      check_register(ADDRESS_CTRL);
    end
    foreach (field_patterns[i]) begin
      for (int e = 0; e < 16; e++) write_register(event_address(e), field_patterns[i] ^ (e[0] ? 32'h0001_0000 : 32'h0));
      for (int e = 0; e < 16; e++) check_register(event_address(e));
      for (int l = 0; l < 2 * LINES; l++) write_register(ADDRESS_WEIGHT0 + 13'(4 * l), field_patterns[i] ^ (l[0] ? 32'hff : 32'h0));
      for (int l = 0; l < 2 * LINES; l++) check_register(ADDRESS_WEIGHT0 + 13'(4 * l));
    end
    for (int e = 0; e < 16; e++) write_register(event_address(e), {15'($urandom), 1'($urandom), 16'($urandom_range(16, 65535))});
    write_register(event_address(3), 32'h0001_0010);
    write_register(event_address(9), 32'h0000_ffff);
    for (int e = 0; e < 16; e++) check_register(event_address(e));
    write_register(event_address(5), 32'h0000_000f, RESP_ERROR, "LENGTH 15");
    check_register(event_address(5));
    for (int i = 0; i < 8; i++) begin
      index = $urandom_range(0, 1023);
      write_register(table_address(index / 512, index % 512), $urandom);
      check_register(table_address(index / 512, index % 512));
    end

    // IDLE: seq_start ignored, STATUS write one to clear
    $display("[%0.3f ns] IDLE: seq_start ignored, STATUS write one to clear", $realtime);
    pulse_seq_start();
    check_status("after seq_start in IDLE");
    write_register(ADDRESS_STATUS, 32'hffff_f8ff);
    check_status("after writing zeros to the sticky bits");
    write_register(ADDRESS_STATUS, 32'h0000_0200);
    check_status("after clearing START_IGNORED");

    // configuration for the runs below
    configure(0, 3, 2, 60, 70, 0);
    start_stream();

    // PREFETCH rows
    $display("[%0.3f ns] PREFETCH rows", $realtime);
    old_ctrl = ctrl_value();
    prefetch_probe(1, ADDRESS_CTRL, old_ctrl & ~32'h1, RESP_OKAY, "CTRL clearing ARM");
    prefetch_probe(1, ADDRESS_CTRL, old_ctrl ^ 32'h0000_0010, RESP_ERROR, "CTRL other field");
    check_register(ADDRESS_CTRL);
    prefetch_probe(1, ADDRESS_CTRL, old_ctrl | 32'h1, RESP_ERROR, "CTRL unchanged with ARM");
    prefetch_probe(1, event_address(1), 32'h0000_0030, RESP_ERROR, "EVENT");
    check_register(event_address(1));
    prefetch_probe(1, weight_address(1, 4), 32'h0000_00a5, RESP_ERROR, "WEIGHT");
    check_register(weight_address(1, 4));
    prefetch_probe(1, table_address(0, 7), ~table_model[0][7], RESP_ERROR, "TABLE");
    check_register(table_address(0, 7));
    pulse_seq_start();
    check_status("with START_IGNORED set");
    prefetch_probe(1, ADDRESS_STATUS, 32'h0000_0200, RESP_OKAY, "STATUS clear");
    prefetch_probe(0, 0, 0, RESP_OKAY, "seq_start");
    if (sequences_started != 0) miss("bench: a sequence started from PREFETCH");
    wait_frames(30);
    check_status("no sequence after seq_start in PREFETCH");
    if (own_outputs_seen != 0) miss("own sums came out of a seq_start in PREFETCH");
    clear_status();

    // READY rows
    $display("[%0.3f ns] READY rows", $realtime);
    pulse_seq_start();
    write_register(ADDRESS_CTRL, ctrl_value() | 32'h1, RESP_OKAY, "ARM");
    wait_state(STATE_READY);
    write_register(ADDRESS_CTRL, ctrl_value() ^ 32'h0000_0100, RESP_ERROR, "CTRL other field in READY");
    write_register(ADDRESS_CTRL, ctrl_value(), RESP_ERROR, "CTRL unchanged with ARM in READY");
    check_register(ADDRESS_CTRL);
    write_register(event_address(0), 32'h0001_0020, RESP_ERROR, "EVENT in READY");
    check_register(event_address(0));
    check_status("with START_IGNORED set in READY");
    write_register(ADDRESS_STATUS, 32'h0000_0200, RESP_OKAY, "STATUS in READY");
    check_status("STATUS cleared in READY");
    write_register(ADDRESS_CTRL, ctrl_value() & ~32'h1, RESP_OKAY, "CTRL clearing ARM in READY");
    check_status("IDLE at once after ARM cleared in READY");
    write_register(ADDRESS_CTRL, ctrl_value() | 32'h1, RESP_OKAY, "ARM");
    wait_state(STATE_READY);

    // READY: weights and table words, including event 0 shadows, then a run
    $display("[%0.3f ns] READY: weights and table words, including event 0 shadows, then a run", $realtime);
    for (int l = 0; l < LINES; l += 3) write_register(weight_address(l % 2, l), $urandom_range(0, 255), RESP_OKAY, "WEIGHT in READY");
    for (int l = 0; l < LINES; l += 5) write_register(table_address(0, l), random_table_word(), RESP_OKAY, "TABLE event 0 in READY");
    write_register(table_address(1, 3), random_table_word(), RESP_OKAY, "TABLE other role in READY");
    write_register(table_address(1, 32 + 9), random_table_word(), RESP_OKAY, "TABLE event 1 in READY");
    check_register(table_address(0, 5));
    run_sequence();
    check_status("after the run with READY writes");

    // READY right after a drain: new weights apply to the next run
    $display("[%0.3f ns] READY right after a drain: new weights apply to the next run", $realtime);
    for (int l = 0; l < LINES; l++) write_register(weight_address(0, l), $urandom_range(0, 255), RESP_OKAY, "WEIGHT after drain");
    write_register(table_address(0, 17), random_table_word(), RESP_OKAY, "TABLE after drain");
    pulse_seq_start();

    // RUN rows
    $display("[%0.3f ns] RUN rows", $realtime);
    wait_frames(2);
    write_register(ADDRESS_CTRL, ctrl_value() ^ 32'h0000_0002, RESP_ERROR, "CTRL other field in RUN");
    write_register(ADDRESS_CTRL, ctrl_value(), RESP_ERROR, "CTRL unchanged with ARM in RUN");
    write_register(event_address(1), 32'h0001_0040, RESP_ERROR, "EVENT in RUN");
    write_register(weight_address(1, 0), ~weight_model[1][0], RESP_ERROR, "WEIGHT in RUN");
    write_register(table_address(1, 32 + 2), ~table_model[1][32 + 2], RESP_ERROR, "TABLE in RUN");
    check_register(ADDRESS_CTRL);
    check_register(event_address(1));
    check_register(weight_address(1, 0));
    check_register(table_address(1, 32 + 2));
    pulse_seq_start();
    check_status("seq_start in RUN");
    write_register(ADDRESS_STATUS, 32'h0000_0200, RESP_OKAY, "STATUS in RUN");
    check_status("STATUS cleared in RUN");
    wait_sequence_end();

    // drain: a pulse after the last frame is ignored
    $display("[%0.3f ns] drain: a pulse after the last frame is ignored", $realtime);
    pulse_seq_start();
    wait_last_frame();
    wait_smp_edge(smp_edge + 6);
    pulse_seq_start();
    wait_sequence_end();
    if (sequences_started != 3) miss($sformatf("expected 3 sequences, model counted %0d", sequences_started));
    check_status("after a pulse in the drain");

    // RUN: ARM cleared takes effect at the end
    $display("[%0.3f ns] RUN: ARM cleared takes effect at the end", $realtime);
    clear_status();
    pulse_seq_start();
    wait_frames(2);
    write_register(ADDRESS_CTRL, ctrl_value() & ~32'h1, RESP_OKAY, "CTRL clearing ARM in RUN");
    check_status("RUN goes on after ARM cleared");
    wait_sequence_end();
    check_status("IDLE after the run with ARM cleared");

    late_shadow_writes();

    // READY write table case
    report_outputs("write_table");
    run_case("rewrite_ready");
    print_figures();
  endtask

  // Reset pulses that start in a given hclk cycle of a transfer run here, beside
  // the test process.
  bit  agent_busy = 0;
  bit  agent_smp = 0;
  bit  agent_ahb = 0;
  bit  agent_align = 1;
  int  agent_cycles = 0;
  real agent_offset_ns = 0.0;
  real agent_length_ns = RESET_MIN_NS;

  initial begin
    forever begin
      wait (agent_busy);
      @(negedge hclk);
      repeat (agent_cycles) @(posedge hclk);
      #(agent_offset_ns);
      pulse_resets(agent_smp, agent_ahb, agent_length_ns, agent_align);
      agent_busy = 0;
    end
  end

  task automatic start_reset_agent(input bit smp, input bit ahb, input int cycles, input real offset_ns,
                                   input bit align = 1, input real length_ns = RESET_MIN_NS);
    agent_smp = smp;
    agent_ahb = ahb;
    agent_cycles = cycles;
    agent_offset_ns = offset_ns;
    agent_align = align;
    agent_length_ns = length_ns;
    agent_busy = 1;
  endtask

  task automatic wait_reset_agent();
    wait (!agent_busy);
  endtask

  function automatic real random_offset();
    return $urandom_range(0, int'(hclk_period * 1000.0) - 1) * 1.0e-3;
  endfunction

  // background AHB reads whose answers never change: ID and known table words
  bit traffic_on = 0;
  int traffic_okay = 0;
  int traffic_error = 0;

  bit traffic_busy = 0;

  initial begin
    forever begin
      wait (traffic_on);
      traffic_busy = 1;
      ahb_traffic();
      traffic_busy = 0;
    end
  end

  task automatic stop_traffic();
    traffic_on = 0;
    wait (!traffic_busy);
  endtask

  task automatic ahb_traffic();
    logic [31:0] data;
    logic [12:0] address;
    int          response;
    int          index;
    while (traffic_on) begin
      index = $urandom_range(0, 63);
      // Words never written since power-up read back whatever the macro holds.
      if ($urandom_range(0, 1) == 0 || !table_known[index / 32][index % 32]) begin
        address = ADDRESS_ID;
      end else begin
        address = table_address(index / 32, index % 32);
      end
      ahb_transfer(0, address, 0, 3'b010, data, response);
      if (response == RESP_OKAY) traffic_okay++;
      if (response == RESP_ERROR) traffic_error++;
      if (response != RESP_ABORT) void'(check_transfer(transfer_class(), 0, address, mirror_read(address), data, response, "background"));
    end
  endtask

  // a chain slice in the middle of a sequence
  task automatic busy_slice();
    stream_on = 1;
    psum_chain = 1;
    psum_noise = 1;
    configure(0, 9, 2, 30, 40);
    pulse_seq_start();
    wait_frames(12);
  endtask

  // A weight write in the first hclk cycle after a reset pin rises, then ID
  // reads back to back until one is served, then the weight read back.
  task automatic first_access_after_reset(input string what);
    logic [31:0] data;
    logic [31:0] value;
    int          response;
    int          kind;
    value = 32'h80 | $urandom_range(1, 127);
    ahb_now = 1;
    ahb_transfer(1, weight_address(1, LINES - 1), value, 3'b010, data, response);
    kind = transfer_class();
    if (check_transfer(kind, 1, weight_address(1, LINES - 1), 0, 0, response, {"first access after ", what})) begin
      mirror_write(weight_address(1, LINES - 1), value);
    end
    $display("first access after %s: class %0d, %s", what, kind, response_name(response));
    for (int i = 0; i < 12; i++) begin
      ahb_transfer(0, ADDRESS_ID, 0, 3'b010, data, response);
      kind = transfer_class();
      void'(check_transfer(kind, 0, ADDRESS_ID, ID_VALUE, data, response, {"access after ", what}));
      if (kind == CLASS_NORMAL) break;
    end
    if (kind != CLASS_NORMAL) miss($sformatf("bench: no access after %s was due to be served", what));
    check_register(weight_address(1, LINES - 1), {"first write after ", what});
  endtask

  // Cut a write or a read of a table word with a reset asserted in hclk cycle
  // `delay` of the transfer. The write lands whole or not at all and is never
  // replayed. A read is ERROR or a correct OKAY.
  task automatic crossing_reset(input bit smp, input bit write, input int delay);
    logic [12:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] data;
    logic [31:0] last_word;
    int          response;
    int          index;

    index = $urandom_range(64, 511);
    address = table_address(index % 2, index);
    old_word = $urandom;
    new_word = ~old_word ^ 32'h0101_0000;
    last_word = $urandom;
    write_register(address, old_word);
    start_reset_agent(smp, !smp, delay, random_offset());
    ahb_transfer(write, address, new_word, 3'b010, data, response);
    wait_reset_agent();
    if (!smp && response != RESP_ABORT) begin
      if (response == RESP_OKAY && !write && data !== old_word) miss($sformatf("read cut by hresetn in cycle %0d: OKAY with %08h, expected %08h", delay, data, old_word));
    end
    if (smp) begin
      if (response == RESP_OKAY && !write && data !== old_word) miss($sformatf("read cut by rst_smp_n in cycle %0d: OKAY with %08h, expected %08h", delay, data, old_word));
      if (response != RESP_OKAY && response != RESP_ERROR) miss($sformatf("transfer cut by rst_smp_n in cycle %0d: %s", delay, response_name(response)));
    end
    first_access_after_reset(smp ? "rst_smp_n" : "hresetn");

    // whole or not at all
    read_register(address, data, response);
    if (response != RESP_OKAY) miss($sformatf("table read after the reset: %s", response_name(response)));
    if (write) begin
      if (response == RESP_OKAY && data !== old_word && data !== new_word) begin
        miss($sformatf("write cut by %s in cycle %0d: table word %08h, expected old %08h or new %08h", smp ? "rst_smp_n" : "hresetn",
                       delay, data, old_word, new_word));
      end
    end else if (response == RESP_OKAY && data !== old_word) begin
      miss($sformatf("read cut by a reset in cycle %0d changed the word to %08h from %08h", delay, data, old_word));
    end

    // no replay
    write_register(address, last_word);
    smp_cycles(40);
    check_register(address, "no replay after a reset");
  endtask

  task automatic crossing_sweep(input bit smp);
    logic [31:0] data;
    int          response;
    int          cycles;
    read_register(ADDRESS_ID, data, response);
    cycles = ahb_wait_cycles + 1;
    $display("a read takes %0d hclk cycles; resets swept over cycles 0 to %0d", cycles, cycles + 1);
    for (int delay = 0; delay <= cycles + 1; delay++) crossing_reset(smp, 0, delay);
    for (int delay = 0; delay <= cycles + 1; delay++) begin
      repeat (2) crossing_reset(smp, 1, delay);
    end
  endtask

  // mid-traffic reset: stream, sequence, psum and AHB reads all running
  task automatic reset_in_traffic(input bit smp, input bit ahb);
    logic [31:0] data;
    busy_slice();
    traffic_on = 1;
    wait_frames(8 + $urandom_range(0, 8));
    #(random_offset());
    pulse_resets(smp, ahb, RESET_MIN_NS + $urandom_range(0, 200));
    smp_cycles(150);
    stop_traffic();
    if (ahb && !smp) wait_sequence_end();
    if (smp) begin
      check_register(ADDRESS_CTRL, "reset value");
      check_status("after rst_smp_n in traffic");
      for (int e = 0; e < 4; e++) check_register(event_address(e), "reset value");
      for (int l = 0; l < 4; l++) check_register(weight_address(l % 2, $urandom_range(0, LINES - 1)), "reset value");
    end else begin
      check_register(ADDRESS_CTRL, "kept through hresetn");
      check_status("after hresetn in traffic");
      for (int l = 0; l < 4; l++) check_register(weight_address(l % 2, $urandom_range(0, LINES - 1)), "kept through hresetn");
    end
    for (int i = 0; i < 4; i++) begin
      int word;
      word = $urandom_range(0, 63);
      // only words written since power-up have a known value
      if (table_known[i % 2][word]) check_register(table_address(i % 2, word), "table kept through reset");
    end
    $display("background reads: %0d OKAY, %0d ERROR", traffic_okay, traffic_error);

    // the slice works again: pass-through, then a full sequence
    clear_status();
    if (smp) begin
      // A short sequence at once reads words on both sides of the reset.
      for (int m = 0; m < 4; m++) begin
        write_register(weight_address(0, 8 * m + 7), 200);
        write_register(weight_address(0, 8 * m), 150);
        write_register(table_address(0, 8 * m + 7), {13'((24 + 12 * m) * 64), 12'h0, 7'h0});
      end
      write_ctrl({19'h0, 5'd9, 4'd0, 2'b00, 1'b0, 1'b1});
      wait_state(STATE_READY);
      run_sequence();
      check_status("short sequence after the reset");
      configure(0, 9, 2, 16, 20);
    end else if (state_model == STATE_IDLE) begin
      write_register(ADDRESS_CTRL, ctrl_value() | 32'h1);
      wait_state(STATE_READY);
    end
    run_sequence();
    check_status("sequence after the reset");
  endtask

  // 5. clk_smp reset
  task automatic test_reset_smp();
    reset_in_traffic(1, 0);

    // AHB while clk_smp is in reset is answered with ERROR
    assert_smp_reset();
    #(RESET_MIN_NS / 2.0);
    write_register(weight_address(0, 1), 32'h55, RESP_ERROR, "during rst_smp_n");
    begin
      logic [31:0] data;
      int          response;
      read_register(ADDRESS_ID, data, response);
      if (response != RESP_ERROR) miss($sformatf("read during rst_smp_n: expected ERROR, seen %s", response_name(response)));
    end
    #(RESET_MIN_NS / 2.0);
    clear_of_edges();
    release_smp_reset();
    if (hclk) @(negedge hclk);
    first_access_after_reset("rst_smp_n");
    check_register(weight_address(0, 1), "write during rst_smp_n");

    crossing_sweep(1);
    report_outputs("reset_smp");
    print_figures();
  endtask

  // 6. hclk reset
  task automatic test_reset_ahb();
    reset_in_traffic(0, 1);
    crossing_sweep(0);
    report_outputs("reset_ahb");
    print_figures();
  endtask

  // 7. both resets at the minimum length, alone and together, from a random start
  task automatic test_reset_both();
    reset_in_traffic(1, 1);
    for (int trial = 0; trial < 3; trial++) begin
      busy_slice();
      traffic_on = 1;
      smp_cycles($urandom_range(0, 200));
      #(random_offset());
      case (trial)
        0: pulse_resets(1, 0, RESET_MIN_NS, 0);
        1: pulse_resets(0, 1, RESET_MIN_NS, 0);
        default: begin
          start_reset_agent(0, 1, 0, $urandom_range(0, 80000) * 1.0e-3, 0);
          pulse_resets(1, 0, RESET_MIN_NS, 0);
          wait_reset_agent();
        end
      endcase
      smp_cycles(60);
      stop_traffic();
      if (trial != 1) begin
        check_register(ADDRESS_CTRL, "reset value");
        check_status("after the reset");
      end else begin
        wait_sequence_end();
        check_status("after hresetn");
      end
    end
    busy_slice();
    wait_sequence_end();
    check_status("sequence after the resets");
    report_outputs("reset_both");
    print_figures();
  endtask

  // 8. resets during table writes, then every word of both tables read back
  task automatic test_table_reset();
    logic [31:0] data;
    logic [31:0] candidate [2][512];
    bit          cut [2][512];
    int          response;
    int          index;
    int          role;
    int          bad;

    stream_on = 1;
    for (int r = 0; r < 2; r++) begin
      for (int a = 0; a < 512; a++) begin
        write_register(table_address(r, a), $urandom);
        cut[r][a] = 0;
      end
    end

    for (int trial = 0; trial < 24; trial++) begin
      index = $urandom_range(0, 511);
      role = $urandom_range(0, 1);
      data = $urandom;
      candidate[role][index] = data;
      start_reset_agent(trial % 3 != 1, trial % 3 != 0, $urandom_range(0, 12), random_offset());
      ahb_transfer(1, table_address(role, index), candidate[role][index], 3'b010, data, response);
      wait_reset_agent();
      if (response == RESP_OKAY) begin
        table_model[role][index] = candidate[role][index];
        cut[role][index] = 0;
      end else begin
        cut[role][index] = 1;
      end
      while (!rst_smp_n || !hresetn) @(negedge hclk);
      smp_cycles(20);
    end

    bad = 0;
    for (int r = 0; r < 2; r++) begin
      for (int a = 0; a < 512; a++) begin
        read_register(table_address(r, a), data, response);
        if (response != RESP_OKAY) begin
          miss($sformatf("table %0d word %03h: read %s", r, a, response_name(response)));
        end else if (data !== table_model[r][a] && !(cut[r][a] && data === candidate[r][a])) begin
          bad++;
          miss($sformatf("table %0d word %03h: expected %08h%s, seen %08h", r, a, table_model[r][a],
                         cut[r][a] ? $sformatf(" or %08h", candidate[r][a]) : "", data));
        end
      end
    end
    $display("table_reset: 1024 words read back, %0d wrong", bad);
    print_figures();
  endtask

  // 9. ERROR responses, clamp, misses, long delay, pass-through and chain head
  task automatic test_errors();
    logic [31:0] data;
    int          response;
    logic [12:0] unmapped [$] = '{13'h00c, 13'h010, 13'h03c, 13'h080, 13'h0fc, 13'h200, 13'h400, 13'h7fc, 13'h1800, 13'h1ffc};
    logic [31:0] weight_before;

    stream_on = 1;
    psum_noise = 1;

    // sizes and alignment
    write_register(weight_address(0, 2), 32'h3c);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(1, weight_address(0, 2), 32'h77, 3'(size), data, response);
      if (response != RESP_ERROR) miss($sformatf("write with hsize %0d: expected ERROR, seen %s", size, response_name(response)));
      ahb_transfer(0, ADDRESS_ID, 0, 3'(size), data, response);
      if (response != RESP_ERROR) miss($sformatf("read with hsize %0d: expected ERROR, seen %s", size, response_name(response)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1, weight_address(0, 2) + 13'(offset), 32'h77, 3'b010, data, response);
      if (response != RESP_ERROR) miss($sformatf("unaligned write +%0d: expected ERROR, seen %s", offset, response_name(response)));
      ahb_transfer(0, ADDRESS_ID + 13'(offset), 0, 3'b010, data, response);
      if (response != RESP_ERROR) miss($sformatf("unaligned read +%0d: expected ERROR, seen %s", offset, response_name(response)));
    end
    check_register(weight_address(0, 2), "after refused writes");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_transfer(1, unmapped[i], 32'hffff_ffff, 3'b010, data, response);
      if (response != RESP_ERROR) miss($sformatf("write to unmapped %04h: expected ERROR, seen %s", unmapped[i], response_name(response)));
      ahb_transfer(0, unmapped[i], 0, 3'b010, data, response);
      if (response != RESP_ERROR) miss($sformatf("read of unmapped %04h: expected ERROR, seen %s", unmapped[i], response_name(response)));
    end

    // ID write and short events
    write_register(ADDRESS_ID, 32'h0, RESP_ERROR, "ID");
    check_register(ADDRESS_ID);
    write_register(event_address(2), 32'h0001_000f, RESP_ERROR, "LENGTH 15");
    write_register(event_address(2), 32'h0001_0000, RESP_ERROR, "LENGTH 0");
    check_register(event_address(2));
    write_register(event_address(2), 32'h0001_0010, RESP_OKAY, "LENGTH 16");
    check_register(event_address(2));
    for (int e = 0; e < 16; e++) write_register(event_address(e), 32'h0000_0010);

    // an address phase with hready low is not taken
    weight_before = {24'h0, weight_model[1][6]};
    @(negedge hclk);
    hready_hold = 1;
    @(negedge hclk);
    hsel = 1;
    htrans = 2'b10;
    haddr = weight_address(1, 6);
    hwrite = 1;
    hsize = 3'b010;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwdata = ~weight_before;
    hready_hold = 0;
    @(negedge hclk);

    // IDLE and BUSY transfers get a zero-wait OKAY
    hsel = 1;
    htrans = 2'b00;
    haddr = weight_address(1, 6);
    hwrite = 1;
    @(negedge hclk);
    htrans = 2'b01;
    if (!hreadyout || hresp) miss("IDLE transfer not answered with a zero-wait OKAY");
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    if (!hreadyout || hresp) miss("BUSY transfer not answered with a zero-wait OKAY");
    check_register(weight_address(1, 6), "after hready low and IDLE/BUSY transfers");

    // idle pass-through of psum with noise on every cycle
    wait_frames(40);

    // PSUM_MISS: own sums fall due without psum_in
    configure(0, 3, 2, 16, 20);
    start_stream();
    psum_chain = 1;
    pulse_seq_start();
    wait_frames(10);
    psum_skip_due = 2;
    wait_sequence_end();
    if (!miss_model) miss("bench: no own sum was dropped");
    check_status("after own sums without psum_in");
    clear_status();

    // chain head ignores psum_in
    configure(1, 0, 2, 16, 20);
    pulse_seq_start();
    wait_sequence_end();
    check_status("chain head");
    report_outputs("errors");

    run_case("clamp");
    run_case("delay31");
    print_figures();
  endtask
