// Vector cases of tests/cases and the reset helpers

  // resets, each pin at least the minimum length
  task automatic assert_smp_reset();
    rst_smp_n = 0;
    smp_assert_time = $realtime;
  endtask

  // Edge numbers after a reset count from the pin, so the release keeps clear
  // of a rising clk_smp edge.
  task automatic release_smp_reset();
    while ($realtime - smp_rise_time < 0.3 || smp_rise_time + smp_period - $realtime < 0.3) #(0.5);
    rst_smp_n = 1;
    smp_release_edge = smp_edge + 1;
    smp_release_time = $realtime;
    smp_release_rise = hclk_rise_count;
  endtask

  // A pin that moves within a setup time ahead of a rising edge has no defined
  // edge number, and one that moves in the timestep of any edge races the
  // bench's own processes. The pin waits until it is 0.6 ns ahead of every
  // rising edge and 0.3 ns away from every other edge.
  function automatic bit near_edge(input realtime rise_time, input real period);
    real phase;
    phase = $realtime - rise_time;
    return phase < 0.3 || phase > period - 0.6 || (phase > period / 2.0 - 0.3 && phase < period / 2.0 + 0.3);
  endfunction

  task automatic clear_of_edges();
    while (near_edge(smp_rise_time, smp_period) || near_edge(hclk_rise_time, hclk_period)) #(0.25);
  endtask

  // the master is reset with the slave
  task automatic assert_ahb_reset();
    hresetn = 0;
    hsel = 0;
    htrans = 2'b00;
    hwdata = $urandom;
  endtask

  task automatic release_ahb_reset();
    hresetn = 1;
    hreset_release_rise = hclk_rise_count;
  endtask

  // The release falls on a falling hclk edge, so a transfer can start in the
  // first hclk cycle after it.
  task automatic pulse_resets(input bit smp, input bit ahb, input real length_ns = RESET_MIN_NS, input bit align = 1);
    if (smp) assert_smp_reset();
    if (ahb) assert_ahb_reset();
    #(length_ns);
    if (align) @(negedge hclk);
    if (ahb) release_ahb_reset();
    if (smp) release_smp_reset();
  endtask

  task automatic power_up();
    rst_smp_n = 0;
    hresetn = 0;
    #(2.5 * RESET_MIN_NS);
    checks_on = 1;
    hclk_checks_on = 1;
    @(negedge hclk);
    release_ahb_reset();
    #(smp_period * 1.37);
    release_smp_reset();
    smp_cycles(8);
  endtask

  // both domains reset, as a case expects
  task automatic reset_for_case();
    stream_on = 0;
    psum_chain = 0;
    psum_noise = 0;
    smp_cycles(2);
    @(negedge hclk);
    pulse_resets(1, 1, RESET_MIN_NS + 20.0);
    smp_cycles(6);
  endtask

  // case files
  function automatic int open_case_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) miss($sformatf("cannot open %s", path));
    return handle;
  endfunction

  typedef struct {
    int          frame;
    logic [12:0] address;
    logic [31:0] data;
  } ready_write_t;

  task automatic run_case(input string name, input bit noise = 0);
    string        folder;
    string        line;
    string        key;
    int           handle;
    int           value;
    int           frame;
    int           beat;
    int           chain_head;
    int           psum_delay;
    int           frames;
    int           outputs;
    int           lines;
    logic [12:0]  address;
    logic [31:0]  data;
    logic [95:0]  word;
    logic [23:0]  sum;
    ready_write_t ready_writes [$];
    int           starts [$];
    int           expected_clamp;
    int           expected_ignored;
    int           expected_miss;
    int           base;
    int           outputs_before;
    int           misses_before;
    logic [31:0]  status;

    folder = {"tests/cases/", name, "/"};
    misses_before = misses;
    $display("case %s", name);
    reset_for_case();

    // case.txt
    chain_head = -1;
    psum_delay = -1;
    frames = -1;
    outputs = -1;
    lines = -1;
    handle = open_case_file({folder, "case.txt"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "chain_head": chain_head = value;
          "psum_delay": psum_delay = value;
          "stream_frames": frames = value;
          "outputs": outputs = value;
          "lines": lines = value;
          default: ;
        endcase
      end
    end
    $fclose(handle);
    if (lines != LINES || frames < 0 || outputs < 0 || chain_head < 0 || psum_delay < 0) begin
      miss($sformatf("case %s: case.txt incomplete or for %0d lines", name, lines));
      return;
    end

    // configuration in IDLE
    handle = open_case_file({folder, "regs.txt"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%h %h", address, data) == 2) write_register(address, data, RESP_OKAY, {"regs.txt of ", name});
    end
    $fclose(handle);
    if (int'(head_model) != chain_head || int'(delay_model) != psum_delay) begin
      miss($sformatf("case %s: regs.txt disagrees with case.txt", name));
    end
    wait_state(STATE_READY);

    // samples, pulses and psum_in by edge
    file_samples.delete();
    handle = open_case_file({folder, "samples.hex"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%h", word) == 1) file_samples.push_back(word);
    end
    $fclose(handle);
    if (file_samples.size() != 4 * frames) miss($sformatf("case %s: %0d beats for %0d frames", name, file_samples.size(), frames));
    file_beats = file_samples.size();

    base = smp_edge + 40;
    file_start_edge = base;
    seq_start_edges.delete();
    handle = open_case_file({folder, "seq_start.txt"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %d", frame, beat) == 2) begin
        seq_start_edges[base + 4 * frame + beat] = 1;
        starts.push_back(base + 4 * frame + beat);
      end
    end
    $fclose(handle);

    file_psum.delete();
    file_frame_of_edge.delete();
    handle = open_case_file({folder, "psum_in.txt"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %h", frame, sum) == 2) begin
        file_psum[base + 4 * frame + 13 + psum_delay] = sum;
        file_frame_of_edge[base + 4 * frame + 13 + psum_delay] = frame;
      end
    end
    $fclose(handle);

    file_expected.delete();
    handle = open_case_file({folder, "expected.txt"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %h", frame, sum) == 2) begin
        file_expected[base + 4 * frame + 15 + psum_delay] = sum;
        file_frame_of_edge[base + 4 * frame + 13 + psum_delay] = frame;
      end
    end
    $fclose(handle);
    if (file_expected.size() != outputs) miss($sformatf("case %s: expected.txt holds %0d outputs, case.txt says %0d", name, file_expected.size(), outputs));

    handle = open_case_file({folder, "ready_writes.txt"});
    if (handle == 0) return;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %h %h", frame, address, data) == 3) ready_writes.push_back('{frame, address, data});
    end
    $fclose(handle);

    handle = open_case_file({folder, "flags.txt"});
    if (handle == 0) return;
    expected_clamp = -1;
    expected_ignored = -1;
    expected_miss = -1;
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        case (key)
          "clamp": expected_clamp = value;
          "start_ignored": expected_ignored = value;
          "psum_miss": expected_miss = value;
          default: ;
        endcase
      end
    end
    $fclose(handle);
    if (expected_clamp < 0 || expected_ignored < 0 || expected_miss < 0) miss($sformatf("case %s: flags.txt incomplete", name));

    // stream
    outputs_before = outputs_seen;
    psum_noise = noise;
    file_mode = 1;
    stream_on = 1;

    // READY writes, each one done before the next seq_start
    foreach (ready_writes[i]) begin
      wait_smp_edge(base + 4 * ready_writes[i].frame + 1);
      write_register(ready_writes[i].address, ready_writes[i].data, RESP_OKAY, {"ready_writes.txt of ", name});
      foreach (starts[j]) begin
        if (starts[j] > base + 4 * ready_writes[i].frame && starts[j] <= smp_edge + 1) begin
          miss($sformatf("case %s: READY write %0d completed after the seq_start of edge %0d", name, i, starts[j]));
          break;
        end
      end
    end

    wait_smp_edge(base + 4 * frames + 64 + psum_delay);
    stream_on = 0;
    file_mode = 0;
    psum_noise = 0;
    seq_start_edges.delete();
    if (outputs_seen - outputs_before != outputs) begin
      miss($sformatf("case %s: %0d psum_out samples matched, expected %0d", name, outputs_seen - outputs_before, outputs));
    end

    // sticky flags
    read_status(status);
    if (status[8] != expected_clamp[0] || status[9] != expected_ignored[0] || status[10] != expected_miss[0]) begin
      miss($sformatf("case %s: STATUS %08h, expected clamp %0d, start_ignored %0d, psum_miss %0d", name, status,
                     expected_clamp, expected_ignored, expected_miss));
    end
    if (clamp_model != expected_clamp[0] || ignored_model != expected_ignored[0] || miss_model != expected_miss[0]) begin
      miss($sformatf("case %s: bench model flags %0d %0d %0d differ from flags.txt", name, clamp_model, ignored_model, miss_model));
    end
    if (status[1:0] != 2'(STATE_READY)) miss($sformatf("case %s: STATUS.STATE %0d at the end, expected READY", name, status[1:0]));
    $display("case %s: %0d outputs checked, %0d misses", name, outputs_seen - outputs_before, misses - misses_before);
  endtask
