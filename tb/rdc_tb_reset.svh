// Bus accesses and clk_smp ports in the first cycles after each reset

  // reset situations
  localparam int PINS_SMP = 0;
  localparam int PINS_AHB = 1;
  localparam int PINS_TOGETHER = 2;
  localparam int PINS_SMP_FIRST = 3;
  localparam int PINS_AHB_FIRST = 4;

  // wait states allowed for a register access, for a table read, and for a
  // register access sampled at hclk edges 1 to 3 after hresetn
  localparam int WAIT_LIMIT = 20;
  localparam int TABLE_WAIT_LIMIT = 40;
  localparam int EARLY_WAIT_LIMIT = 13;

  function automatic string pins_name(int pins, int gap);
    case (pins)
      PINS_SMP:       return "rst_smp_n alone";
      PINS_AHB:       return "hresetn alone";
      PINS_TOGETHER:  return "both together";
      PINS_SMP_FIRST: return $sformatf("rst_smp_n, then hresetn %0.0f ns later", gap * hclk_period);
      default:        return $sformatf("hresetn, then rst_smp_n %0.0f ns later", gap * hclk_period);
    endcase
  endfunction

  // Three clk_smp periods last almost exactly two hclk periods, so the two
  // clocks repeat their relative phase every 40 ns. A reset pin falls at one of
  // these offsets after a rising clk_smp edge whose count is a multiple of 3,
  // and since 160 ns is four such patterns it rises at the same point. The
  // offsets are spread over the 40 ns, over the hclk period and over the
  // clk_smp period, and none lies within 0.3 ns of a clk_smp edge.
  localparam int OFFSETS = 10;
  real offset_list [OFFSETS] = '{0.6, 3.3, 7.4, 10.9, 14.8, 18.9, 25.0, 29.1, 33.0, 36.1};

  // A negative offset keeps the pins to falling hclk edges, for the tests that
  // time a reset against a transfer or a frame.
  localparam real HCLK_FALL = -1.0;

  // Each pin is low for the minimum length, or a fraction of a nanosecond more
  // where it must keep clear of a clock edge. The leading pin falls at `offset`
  // and the other one `gap` hclk cycles later, and they rise in the same order.
  task automatic minimum_resets(input int pins, input int gap = 0, input real offset = HCLK_FALL);
    bit      smp;
    bit      ahb;
    bit      smp_leads;
    realtime lead_low;
    realtime trail_low;

    smp = pins != PINS_AHB;
    ahb = pins != PINS_SMP;
    smp_leads = pins == PINS_SMP_FIRST;
    if (pins != PINS_SMP_FIRST && pins != PINS_AHB_FIRST) gap = 0;
    if (real'(gap) * hclk_period >= RESET_MIN_NS) miss($sformatf("bench: %0d hclk cycles between the pins", gap));

    if (offset < 0.0) begin
      @(negedge hclk);
    end else begin
      do @(negedge clk_smp); while (smp_edge % 3 != 2);
      @(posedge clk_smp);
      #(offset);
      clear_of_edges();
    end
    lead_low = $realtime;
    if (smp && (smp_leads || gap == 0)) assert_smp_reset();
    if (ahb && (!smp_leads || gap == 0)) assert_ahb_reset();
    if (gap > 0) begin
      reset_step(offset, lead_low + gap * hclk_period);
      trail_low = $realtime;
      if (smp_leads) assert_ahb_reset();
      else assert_smp_reset();
    end

    reset_step(offset, lead_low + RESET_MIN_NS);
    if (ahb && (!smp_leads || gap == 0)) release_ahb_reset();
    if (smp && (smp_leads || gap == 0)) release_smp_reset();
    if (gap > 0) begin
      reset_step(offset, trail_low + RESET_MIN_NS);
      if (smp_leads) release_ahb_reset();
      else release_smp_reset();
    end
  endtask

  // on to `target`, then clear of the clock edges or to a falling hclk edge
  task automatic reset_step(input real offset, input realtime target);
    if (offset < 0.0) begin
      while ($realtime < target - 0.001) @(negedge hclk);
    end else begin
      #(target - $realtime);
      clear_of_edges();
    end
  endtask

  // where a pin that has just moved stands against both clocks
  function automatic string release_phases();
    return $sformatf("%0.1f ns after clk_smp and %0.1f ns after hclk rose", $realtime - smp_rise_time,
                     $realtime - hclk_rise_time);
  endfunction

  // The resets and the output watch run here, beside the test process.
  bit    resets_busy = 0;
  int    resets_pins = PINS_SMP;
  int    resets_gap = 0;
  real   resets_offset = HCLK_FALL;
  bit    watch_busy = 0;
  string watch_what = "";

  initial begin
    forever begin
      wait (resets_busy);
      minimum_resets(resets_pins, resets_gap, resets_offset);
      resets_busy = 0;
    end
  end

  initial begin
    forever begin
      wait (watch_busy);
      watch_release(watch_what);
      watch_busy = 0;
    end
  end

  task automatic start_resets(input int pins, input int gap = 0, input real offset = HCLK_FALL);
    resets_pins = pins;
    resets_gap = gap;
    resets_offset = offset;
    resets_busy = 1;
  endtask

  // One read or write whose address phase is sampled at hclk edge `hclk_edge`
  // after hresetn rises, or after rst_smp_n when hresetn stays high. A write
  // is read back once both sides are out of reset.
  task automatic access_at_edge(input int pins, input int gap, input real offset, input int hclk_edge, input bit write);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int          response;
    int          kind;
    int          after;
    int          limit;
    int          line;
    string       what;

    value = 0;
    if (write) begin
      line = 8 * hclk_edge + 1;
      address = weight_address(0, line);
      do value = $urandom_range(1, 255); while (value[7:0] == weight_model[0][line]);
    end else if (hclk_edge == 2) begin
      address = ADDRESS_ID;
    end else if (hclk_edge == 1 && pins == PINS_AHB) begin
      address = weight_address(1, 3);
    end else begin
      address = table_address(1, 100);
    end

    start_resets(pins, gap, offset);
    if (pins == PINS_SMP) @(posedge rst_smp_n);
    else @(posedge hresetn);
    what = $sformatf("%s, %s at hclk edge %0d, %s rising %s", pins_name(pins, gap), direction_name(write), hclk_edge,
                     pins == PINS_SMP ? "rst_smp_n" : "hresetn", release_phases());

    // The master holds an address phase from one falling hclk edge to the
    // next, so after a rise while hclk is high it waits for the falling edge.
    if (hclk) @(negedge hclk);
    repeat (hclk_edge - 1) @(negedge hclk);
    ahb_now = 1;
    ahb_transfer(write, address, value, 3'b010, data, response);
    wait (!resets_busy);

    after = ahb_address_rise - (pins == PINS_SMP ? smp_release_rise : hreset_release_rise);
    if (after != hclk_edge) miss($sformatf("bench: %s sampled at hclk edge %0d", what, after));
    kind = transfer_class();
    if (check_transfer(kind, write, address, mirror_read(address), data, response, what) && write) begin
      mirror_write(address, value);
    end
    limit = (!write && address >= ADDRESS_TABLE0) ? TABLE_WAIT_LIMIT : WAIT_LIMIT;
    if (ahb_wait_cycles > limit) miss($sformatf("%s: %0d wait states, at most %0d allowed", what, ahb_wait_cycles, limit));
    $display("[%0.3f ns] %s: class %0d, %s after %0d wait states", $realtime, what, kind, response_name(response),
             ahb_wait_cycles);

    smp_cycles(8);
    if (write) check_register(address, {what, ", read back"});
  endtask

  // Masters drive IDLE in reset, as AHB-Lite requires, but the slave is
  // selected with a weight write on the other pins.
  task automatic bus_during_reset(input int pins);
    logic [31:0] value;
    value = {24'h0, ~weight_model[0][5]};
    start_resets(pins);
    @(negedge hresetn);
    repeat (2) @(negedge hclk);
    hsel = 1;
    htrans = 2'b00;
    haddr = weight_address(0, 5);
    hwrite = 1;
    hsize = 3'b010;
    hwdata = value;
    repeat (3) @(negedge hclk);
    hsel = 0;
    wait (!resets_busy);
    smp_cycles(8);
    check_register(weight_address(0, 5), {pins_name(pins, 0), ", write driven during hresetn"});
  endtask

  // 10. AHB read and write at hclk edges 1, 2 and 3 after every reset situation,
  // released at every offset
  task automatic test_reset_access();
    int pins_list [7] = '{PINS_AHB, PINS_SMP, PINS_TOGETHER, PINS_SMP_FIRST, PINS_SMP_FIRST, PINS_AHB_FIRST,
                          PINS_AHB_FIRST};
    int gap_list [7] = '{0, 0, 0, 1, 4, 1, 4};

    stream_on = 1;
    psum_noise = 1;
    write_register(table_address(1, 100), $urandom | 32'h1);
    write_register(weight_address(0, 5), 32'h3c);
    bus_during_reset(PINS_AHB);

    foreach (pins_list[i]) begin
      foreach (offset_list[o]) begin
        for (int hclk_edge = 1; hclk_edge <= 3; hclk_edge++) begin
          for (int write = 0; write < 2; write++) begin
            if (weight_model[1][3] == 0) write_register(weight_address(1, 3), $urandom_range(1, 255));
            access_at_edge(pins_list[i], gap_list[i], offset_list[o], hclk_edge, write[0]);
          end
        end
      end
    end
    report_outputs("reset_access");
    print_figures();
  endtask

  // Outputs after clk_smp edges 1 to 5 after rst_smp_n rises. The pins driven
  // at edges 1 and 2 must leave no trace, pat_out shows the pat_in of edge 3
  // after edge 4, and the psum_in of edge 3 passes to psum_out at edge 5.
  task automatic watch_release(input string what);
    int         after;
    bit [127:0] pattern;
    @(posedge rst_smp_n);
    do begin
      @(negedge clk_smp);
      after = smp_edge - smp_release_edge + 1;
      pattern = after >= 4 ? pattern_history[(smp_edge - 1) % 16] : 128'h0;
      if (pat_out !== pattern) begin
        miss($sformatf("%s: pat_out after clk_smp edge %0d: expected %032h, seen %032h", what, after, pattern, pat_out));
      end
      if (after == 5) begin
        if (psum_out_valid !== 1'b1 || psum_out_data !== first_sampled_psum) begin
          miss($sformatf("%s: psum_out after clk_smp edge 5: expected the psum_in of edge 3, valid %06h, seen valid=%b data=%06h",
                         what, first_sampled_psum, psum_out_valid, psum_out_data));
        end
      end else if (psum_out_valid !== 1'b0 || psum_out_data !== 24'h0) begin
        miss($sformatf("%s: psum_out after clk_smp edge %0d: expected valid 0 and data 0, seen valid=%b data=%06h", what,
                       after, psum_out_valid, psum_out_data));
      end
    end while (after < 5);
  endtask

  // Sample bus, psum_in and seq_start driven live in the reset and at edges 1
  // and 2, then STATUS read. With `start` a seq_start at edge 3 in IDLE must
  // set START_IGNORED, and without it the flag stays clear.
  task automatic ports_after_reset(input int pins, input int gap, input real offset, input bit start);
    string what;
    what = $sformatf("%s at offset %0.1f ns", pins_name(pins, gap), offset);
    $display("[%0.3f ns] clk_smp ports after %s, seq_start %s edge 3", $realtime, what, start ? "also at" : "not at");
    drive_ignored_edges = 1;
    start_at_first_sampled_edge = start;
    watch_what = what;
    watch_busy = 1;
    start_resets(pins, gap, offset);
    @(posedge rst_smp_n);
    $display("[%0.3f ns] rst_smp_n rose %s", $realtime, release_phases());
    wait (!resets_busy && !watch_busy);
    drive_ignored_edges = 0;
    start_at_first_sampled_edge = 0;
    smp_cycles(4);
    if (start) check_status({"after ", what, ", seq_start in the reset and at edges 1 to 3"});
    else check_status({"after ", what, ", seq_start in the reset and at edges 1 and 2"});
  endtask

  // A sequence soon after the reset in which lines 0, 8, 16 and 24 read the
  // first frames written after it, so a beat taken at edge 1 or 2, or a first
  // beat not counted as beat 0, changes the sums. The other lines read two
  // frames back.
  task automatic sequence_after_reset(input string what);
    int start_edge;
    int first_frame;
    int pointer;

    clear_status();
    start_edge = smp_edge + 400;
    first_frame = int'(sample_index) + (start_edge - smp_edge) / 4 + 1;
    pointer = first_frame + 4;
    if (pointer > 126) miss($sformatf("bench: pointer %0d for the sequence after %s", pointer, what));
    for (int p = 0; p < 4; p++) write_register(weight_address(0, 8 * p), 200 - 20 * p);
    for (int p = 0; p < 4; p++) write_register(table_address(0, 8 * p), {13'(64 * pointer), 12'h0, 7'h0});
    write_ctrl({19'h0, 5'd3, 4'd0, 2'b00, 1'b0, 1'b1});
    wait_state(STATE_READY);
    if (smp_edge > start_edge - 3) miss($sformatf("bench: configuration after %s ended at edge %0d, after the start", what, smp_edge));
    pulse_seq_start(start_edge);
    wait_sequence_end();
    check_status({"after the sequence that follows ", what});
  endtask

  // hresetn alone over the last frame of a sequence: the back-to-back start
  // sampled under it is taken, a STATUS read at hclk edge 1 after it is
  // served, and stream, pattern and psum chain run on
  task automatic hresetn_in_last_frame();
    logic [31:0] data;
    int          response;
    int          started;

    configure(0, 6, 1, 16, 20);
    started = sequences_started;
    pulse_seq_start();
    wait_last_frame();
    start_resets(PINS_AHB);
    pulse_seq_start(smp_edge + 2);
    if (hresetn) miss("bench: seq_start of the last frame sampled outside hresetn");
    @(posedge hresetn);
    ahb_now = 1;
    ahb_transfer(0, ADDRESS_STATUS, 0, 3'b010, data, response);
    void'(check_transfer(transfer_class(), 0, ADDRESS_STATUS, mirror_read(ADDRESS_STATUS), data, response,
                         "STATUS read at hclk edge 1 after hresetn in a sequence"));
    wait (!resets_busy);
    wait_sequence_end();
    if (sequences_started != started + 2) begin
      miss($sformatf("%0d sequences after a back-to-back seq_start under hresetn, expected 2", sequences_started - started));
    end
    check_status("after hresetn over the last frame of a sequence");
  endtask

  // The stream and the psum chain run on across hresetn alone, and the
  // per-edge checks of the model see every clk_smp output.
  task automatic ports_across_hresetn(input real offset);
    string what;
    what = $sformatf("hresetn alone at offset %0.1f ns", offset);
    start_resets(PINS_AHB, 0, offset);
    @(posedge hresetn);
    $display("[%0.3f ns] clk_smp ports across %s, hresetn rising %s", $realtime, what, release_phases());
    wait (!resets_busy);
    smp_cycles(4);
    check_status({"after ", what});
  endtask

  // 11. clk_smp ports after rst_smp_n alone and with hresetn, and across hresetn
  // alone, each released at every offset
  task automatic test_reset_ports();
    stream_on = 1;
    psum_chain = 1;
    psum_noise = 1;
    for (int l = 0; l < LINES; l++) write_register(table_address(0, l), {13'(64 * 2), 12'h0, 7'h0});
    start_stream();

    foreach (offset_list[o]) ports_after_reset(PINS_SMP, 0, offset_list[o], o % 2);
    sequence_after_reset("rst_smp_n alone");
    foreach (offset_list[o]) ports_after_reset(PINS_TOGETHER, 0, offset_list[o], (o + 1) % 2);
    sequence_after_reset("both together");
    foreach (offset_list[o]) ports_after_reset(PINS_SMP_FIRST, 2, offset_list[o], o % 2);
    foreach (offset_list[o]) ports_after_reset(PINS_AHB_FIRST, 2, offset_list[o], (o + 1) % 2);
    foreach (offset_list[o]) ports_across_hresetn(offset_list[o]);
    hresetn_in_last_frame();
    report_outputs("reset_ports");
    print_figures();
  endtask

  // AHB outputs just ahead of every hclk edge while hresetn is low. The
  // per-cycle monitor samples at the falling edge only, which misses an
  // hreadyout that is low at the first rising edge and high from there on.
  task automatic watch_reset_edges(input string what);
    int edges;
    @(negedge hresetn);
    #(hclk_rise_time + hclk_period - 0.5 - $realtime);
    edges = 0;
    while (!hresetn) begin
      edges++;
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
        miss($sformatf("%s: at hclk edge %0d in the reset expected hreadyout 1, hresp 0, hrdata 0, seen %b %b %08h", what,
                       edges, hreadyout, hresp, hrdata));
      end
      #(hclk_period);
    end
  endtask

  // An address phase for hclk edge 1 after hresetn rises, which may be at any
  // phase of hclk
  task automatic address_at_first_edge();
    if (hclk) @(negedge hclk);
    ahb_now = 1;
  endtask

  // An ID read or a refused write sampled at hclk edge 1 after hresetn
  function automatic void check_first_edge(input string what, input bit write, input logic [31:0] data,
                                           input int response);
    string fault;
    if (ahb_address_rise - hreset_release_rise != 1) begin
      miss($sformatf("bench: %s sampled at hclk edge %0d", what, ahb_address_rise - hreset_release_rise));
    end
    fault = "";
    if (write && (response != RESP_ERROR || data !== 32'h0)) begin
      fault = $sformatf("expected ERROR with hrdata 0, seen %s with %08h", response_name(response), data);
    end else if (!write && (response != RESP_OKAY || data !== ID_VALUE)) begin
      fault = $sformatf("expected OKAY with %08h, seen %s with %08h", ID_VALUE, response_name(response), data);
    end else if (ahb_wait_cycles > EARLY_WAIT_LIMIT) begin
      fault = $sformatf("%s, at most %0d wait states allowed", response_name(response), EARLY_WAIT_LIMIT);
    end
    if (fault != "") miss($sformatf("%s: %s (%0d wait states)", what, fault, ahb_wait_cycles));
    $display("[%0.3f ns] %s: %s after %0d wait states", $realtime, what, response_name(response), ahb_wait_cycles);
  endfunction

  // A WEIGHT write sampled at hclk edge 1 or 2 after hresetn rises is held in
  // the slave when hresetn falls again just after the falling edge that
  // follows edge 2. The write had not reached the clk_smp side, so it is
  // dropped. An ID read at edge 1 after the second reset must be served.
  task automatic write_held_over_reset(input int hclk_edge);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int          response;
    int          write_response;
    int          after;
    int          line;
    string       what;

    line = $urandom_range(0, LINES - 1);
    address = weight_address(1, line);
    value = {24'h0, ~weight_model[1][line]};
    what = $sformatf("WEIGHT write at hclk edge %0d after hresetn, cut by hresetn after edge 2", hclk_edge);

    start_resets(PINS_AHB);
    @(posedge hresetn);
    start_reset_agent(0, 1, 1, hclk_period / 2.0 + 1.0, 0);
    repeat (hclk_edge - 1) @(negedge hclk);
    fork
      watch_reset_edges(what);
      begin
        ahb_now = 1;
        ahb_transfer(1, address, value, 3'b010, data, write_response);
        after = ahb_address_rise - hreset_release_rise;
        @(posedge hresetn);
        address_at_first_edge();
        ahb_transfer(0, ADDRESS_ID, 0, 3'b010, data, response);
      end
    join
    wait_reset_agent();
    wait (!resets_busy);

    if (after != hclk_edge) miss($sformatf("bench: %s sampled at hclk edge %0d", what, after));
    if (write_response != RESP_ABORT) begin
      miss($sformatf("%s: ended with %s before the reset", what, response_name(write_response)));
    end
    check_first_edge($sformatf("ID read at hclk edge 1 after the reset that cut a write at edge %0d", hclk_edge), 0, data,
                     response);
    check_register(address, {what, ", dropped"});
  endtask

  // Waits for the end of the first frame of an event, where the sequencer
  // starts to fetch the next event's words on port 1 of that event's table.
  // The last event is left out, so RUN outlasts a round, and a sequence that
  // has ended is started again.
  task automatic wait_prefetch(output int fetched);
    int frames;
    frames = sequence_frames;
    forever begin
      @(posedge clk_smp);
      if (sequence_frames != frames && run_active && run_offset == 1 && run_event < int'(events_model)) break;
      if (state_model == STATE_READY && !start_pending) pulse_seq_start();
      frames = sequence_frames;
    end
    fetched = run_event + 1;
  endtask

  // Waits for a point of RUN ahead of its last event with at least four frames
  // left in the running event, and returns that event. Its own table is free
  // until the first frame of the next event has ended, because the prefetch in
  // between fetches the next event from the other role's table.
  task automatic wait_quiet_table(output int running);
    forever begin
      @(posedge clk_smp);
      if (state_model == STATE_READY && !start_pending) pulse_seq_start();
      if (run_active && run_event < int'(events_model) && run_offset < int'(length_model[run_event]) - 4
          && role_model[run_event] != role_model[run_event + 1]) break;
    end
    running = run_event;
  endtask

  // Returns at a rising hclk edge such that the address phase that starts at
  // the next falling edge is sampled in the late or the early half of a
  // clk_smp period. Consecutive hclk edges fall in opposite halves.
  task automatic align_accept(input bit late);
    real since;
    forever begin
      @(posedge hclk);
      since = $realtime + hclk_period - smp_rise_time;
      since -= smp_period * $floor(since / smp_period);
      if ((since >= smp_period / 2.0) == late) break;
    end
  endtask

  // The request is captured at the fifth clk_smp edge after the hclk edge that
  // flips its toggle, after four synchronizer flops and the start. hresetn
  // asserts the hclk reset at once and passes two more flops, so the third
  // clk_smp edge after its fall is the first to see hclk in reset. Both counts
  // follow the flops of rdc_regs and must change with them.
  localparam int CAPTURE_EDGES = 5;
  localparam int DROP_EDGES = 3;

  // The prefetch holds port 1 from the second to the 34th clk_smp edge after
  // wait_prefetch returns, so a read that meets it still waits at the 35th.
  localparam int PREFETCH_EDGES = 35;

  // A read of `read_address` cut by hresetn `cycles` hclk cycles and `phase` ns
  // after its accept. At hclk edge 1 after the rise comes an ID read, or a
  // WEIGHT write that RUN refuses. The clk_smp edges at which the read is
  // captured and at which it is dropped are returned.
  task automatic read_cut(input logic [12:0] read_address, input int cycles, input real phase, input bit write,
                          output bit cut, output int capture_edge, output int drop_edge);
    logic [12:0] address;
    logic [31:0] value;
    logic [31:0] data;
    int          response;
    int          role;
    int          line;
    realtime     request_time;
    int          request_edge;
    int          fall_edge;
    string       what;

    role = $urandom_range(0, 1);
    line = $urandom_range(0, LINES - 1);
    address = write ? weight_address(role, line) : ADDRESS_ID;
    value = {24'h0, ~weight_model[role][line]};
    what = $sformatf("at hclk edge 1 after a read of %04h cut %0d hclk cycles and %0.1f ns after its accept",
                     read_address, cycles, phase);
    if (write) what = {"WEIGHT write in RUN ", what};
    else what = {"ID read ", what};

    fork
      watch_reset_edges(what);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        request_time = $realtime;
        request_edge = smp_edge;
        @(negedge hresetn);
        fall_edge = smp_edge;
      end
      begin
        start_reset_agent(0, 1, cycles + 1, phase, 0);
        ahb_transfer(0, read_address, 0, 3'b010, data, response);
        if (request_time < ahb_sample_time + 0.5 * hclk_period || request_time > ahb_sample_time + 1.5 * hclk_period) begin
          miss($sformatf("bench: the edges of the read of %04h counted from the wrong hclk edge", read_address));
        end
        cut = response == RESP_ABORT;
        if (!cut) begin
          void'(check_transfer(CLASS_NORMAL, 0, read_address, mirror_read(read_address), data, response,
                               "read ended before hresetn"));
          if (ahb_wait_cycles > TABLE_WAIT_LIMIT) begin
            miss($sformatf("read of %04h: %0d wait states, at most %0d allowed", read_address, ahb_wait_cycles,
                           TABLE_WAIT_LIMIT));
          end
        end
        @(posedge hresetn);
        address_at_first_edge();
        ahb_transfer(write, address, value, 3'b010, data, response);
      end
    join
    wait_reset_agent();

    capture_edge = request_edge + CAPTURE_EDGES;
    drop_edge = fall_edge + DROP_EDGES;
    check_first_edge(what, write, data, response);
    if (write) check_register(address, {what, ", read back"});
  endtask

  // A read of a word of the event under prefetch, which waits for the
  // prefetch. `waited` tells that it was dropped while waiting.
  task automatic read_cut_in_prefetch(input int cycles, input real phase, input bit write, output bit cut,
                                      output bit waited);
    int fetched;
    int port_free;
    int capture_edge;
    int drop_edge;

    wait_prefetch(fetched);
    port_free = smp_edge + PREFETCH_EDGES;
    read_cut(table_address(role_model[fetched], 32 * fetched + $urandom_range(0, LINES - 1)), cycles, phase, write,
             cut, capture_edge, drop_edge);
    waited = cut && drop_edge >= capture_edge + 2 && drop_edge <= port_free;
  endtask

  // 12. hresetn over a write held at hclk edge 1 or 2, over table reads that
  // wait for the prefetch or are in the table read pipeline, and over weight reads
  task automatic test_reset_cut();
    real         phase_list [4] = '{2.5, 7.5, 12.5, 17.5};
    logic [12:0] address;
    int          fetched;
    int          running;
    int          plain;
    int          rounds;
    int          pairs;
    int          cut_count;
    int          capture_edge;
    int          drop_edge;
    int          waiting;
    int          piped;
    int          pending;
    bit          cut;
    bit          waited;

    hready_high_in_reset = 1;
    stream_on = 1;
    psum_noise = 1;
    for (int round = 0; round < 8; round++) write_held_over_reset(1 + round % 2);

    // a table read in READY, then one that meets the prefetch
    configure(1, 5, 16, 16, 16);
    check_register(table_address(1, 32 + 7), "in READY");
    plain = ahb_wait_cycles;
    wait_prefetch(fetched);
    address = table_address(role_model[fetched], 32 * fetched + 7);
    check_register(address, "in the prefetch");
    $display("[%0.3f ns] table read: %0d wait states in READY, %0d in the prefetch", $realtime, plain, ahb_wait_cycles);
    if (ahb_wait_cycles < plain + 10) miss("bench: the table read did not wait for the prefetch");

    // reads cut over the prefetch, the edge-1 transfer alternating
    rounds = 0;
    cut_count = 0;
    waiting = 0;
    for (int cycles = 3; cycles <= 18; cycles++) begin
      foreach (phase_list[p]) begin
        for (int write = 0; write < 2; write++) begin
          read_cut_in_prefetch(cycles, phase_list[p], write[0], cut, waited);
          rounds++;
          cut_count += cut;
          waiting += waited;
        end
      end
    end
    $display("reset_cut: %0d of %0d table reads cut by hresetn", cut_count, rounds);

    // Reads with no prefetch in their way are in the read pipeline at the
    // second to fourth clk_smp edge after their capture, and a weight read is
    // pending at the second. Each kind is accepted at both phases of hclk
    // against clk_smp, since the window moves by half a clk_smp period.
    pairs = 0;
    piped = 0;
    pending = 0;
    for (int cycles = 3; cycles <= 5; cycles++) begin
      foreach (phase_list[p]) begin
        for (int write = 0; write < 2; write++) begin
          wait_quiet_table(running);
          align_accept(write[0]);
          address = table_address(role_model[running], 32 * running + $urandom_range(0, LINES - 1));
          read_cut(address, cycles, phase_list[p], write[0], cut, capture_edge, drop_edge);
          piped += cut && drop_edge >= capture_edge + 2 && drop_edge <= capture_edge + 4;

          wait_quiet_table(running);
          align_accept(write[0]);
          address = weight_address($urandom_range(0, 1), $urandom_range(0, LINES - 1));
          read_cut(address, cycles, phase_list[p], !write[0], cut, capture_edge, drop_edge);
          pending += cut && drop_edge == capture_edge + 2;
          pairs++;
        end
      end
    end
    $display("reset_cut: cut in their window %0d of %0d table reads waiting for the prefetch, %0d of %0d in the table read pipeline, %0d of %0d weight reads pending",
             waiting, rounds, piped, pairs, pending, pairs);
    if (waiting == 0) miss("reset_cut: no cut reached a table read waiting for the prefetch");
    if (piped == 0) miss("reset_cut: no cut reached a read in the table read pipeline");
    if (pending == 0) miss("reset_cut: no cut reached a pending weight read");

    wait_sequence_end();
    check_status("after the reads cut by hresetn");
    report_outputs("reset_cut");
    print_figures();
  endtask
