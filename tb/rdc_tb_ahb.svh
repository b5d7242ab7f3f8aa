// AHB-Lite master, bus monitor and register mirror

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORT = 2;
  localparam int RESP_TIMEOUT = 3;

  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_CTRL = 13'h004;
  localparam logic [12:0] ADDRESS_STATUS = 13'h008;
  localparam logic [12:0] ADDRESS_EVENT = 13'h040;
  localparam logic [12:0] ADDRESS_WEIGHT0 = 13'h100;
  localparam logic [12:0] ADDRESS_WEIGHT1 = 13'h180;
  localparam logic [12:0] ADDRESS_TABLE0 = 13'h800;
  localparam logic [12:0] ADDRESS_TABLE1 = 13'h1000;

  // hclk edges and reset times, to tell which answer a transfer may get
  localparam int CLASS_NORMAL = 0;
  localparam int CLASS_ERROR = 1;
  localparam int CLASS_EITHER = 2;

  int      hclk_rise_count = 0;
  realtime hclk_rise_time = 0.0;
  int      hreset_release_rise = -1000;
  int      smp_release_rise = -1000;
  realtime smp_assert_time = -1.0e6;
  realtime smp_release_time = -1.0e6;

  always @(posedge hclk) begin
    hclk_rise_count++;
    hclk_rise_time = $realtime;
  end

  // times of the last transfer
  int      ahb_address_rise = 0;
  realtime ahb_address_time = 0.0;
  realtime ahb_sample_time = 0.0;
  realtime ahb_done_time = 0.0;
  int      ahb_wait_cycles = 0;
  bit      hready_hold = 0;
  bit      hready_high_in_reset = 0;
  bit      hclk_checks_on = 0;
  bit      ahb_now = 0;

  // hready follows hreadyout except where a test stalls the bus or holds it high in reset
  always @(negedge hclk) hready <= hready_hold ? 1'b0 : (hready_high_in_reset && !hresetn) ? 1'b1 : hreadyout;

  always @(negedge hresetn) begin
    if (hready_high_in_reset) hready <= 1'b1;
  end

  // one transfer: address phase, data phase until hreadyout
  task automatic ahb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response);
    read_data = 0;
    if (ahb_now) ahb_now = 0;
    else @(negedge hclk);
    if (!hresetn) begin
      response = RESP_ABORT;
      return;
    end

    // address phase
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    ahb_address_time = $realtime;
    ahb_sample_time = hclk_rise_time + hclk_period;
    ahb_address_rise = hclk_rise_count + 1;
    @(negedge hclk);

    // data phase
    hsel = $urandom_range(0, 1);
    htrans = 2'b00;
    haddr = $urandom;
    hwrite = $urandom_range(0, 1);
    hsize = $urandom;
    hwdata = write ? data : $urandom;
    ahb_wait_cycles = 0;
    forever begin
      if (!hresetn) begin
        response = RESP_ABORT;
        hsel = 0;
        hwdata = $urandom;
        return;
      end
      if (hreadyout) begin
        read_data = hrdata;
        response = hresp ? RESP_ERROR : RESP_OKAY;
        break;
      end
      @(negedge hclk);
      ahb_wait_cycles++;
      if (ahb_wait_cycles > 400) begin
        miss($sformatf("AHB %s of %04h: no response after 400 hclk cycles", direction_name(write), address));
        response = RESP_TIMEOUT;
        return;
      end
    end
    ahb_done_time = $realtime;
    @(posedge hclk);
    hsel = 0;
    hwdata = $urandom;
  endtask

  // passive monitor of the slave's outputs
  bit          phase_active = 0;
  bit          phase_write = 0;
  logic [12:0] phase_address = 0;
  bit          error_first_seen = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_active <= 0;
    end else begin
      if (phase_active && hreadyout) phase_active <= 0;
      if (hsel && htrans[1] && hready) begin
        phase_active <= 1;
        phase_write <= hwrite;
        phase_address <= haddr;
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_checks_on) begin
      if (!hresetn) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
          miss($sformatf("AHB outputs during hresetn: expected hreadyout 1, hresp 0, hrdata 0, seen %b %b %08h", hreadyout, hresp, hrdata));
        end
        error_first_seen <= 0;
      end else if (!phase_active) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0) begin
          miss($sformatf("AHB outputs outside a data phase: expected hreadyout 1, hresp 0, hrdata 0, seen %b %b %08h", hreadyout, hresp, hrdata));
        end
        error_first_seen <= 0;
      end else begin
        if (hrdata !== 32'h0 && !(hreadyout && !hresp && !phase_write)) begin
          miss($sformatf("hrdata %08h outside the last cycle of an OKAY read (address %04h, %s, hreadyout %b, hresp %b)",
                         hrdata, phase_address, direction_name(phase_write), hreadyout, hresp));
        end
        if (hresp && !hreadyout) begin
          if (error_first_seen) miss($sformatf("ERROR response to %04h holds hreadyout low for more than one cycle", phase_address));
          error_first_seen <= 1;
        end else if (hresp && hreadyout) begin
          if (!error_first_seen) miss($sformatf("ERROR response to %04h without its first cycle (hresp 1, hreadyout 0)", phase_address));
          error_first_seen <= 0;
        end else begin
          if (error_first_seen) miss($sformatf("ERROR response to %04h not completed in its second cycle", phase_address));
          error_first_seen <= 0;
        end
      end
    end
  end

  // The answer that the last transfer may get. After hresetn rises, every
  // transfer is served, and one sampled at hclk edge 1, 2 or 3 waits in the
  // slave and is judged as one sampled at edge 4. After rst_smp_n rises, a
  // transfer taken up at the first hclk edge gets ERROR, and transfers are
  // served from 66.7 ns on.
  function automatic int transfer_class();
    realtime accepted;
    int      after_ahb;
    int      after_smp;
    int      held;
    after_ahb = ahb_address_rise - hreset_release_rise;
    held = (after_ahb >= 1 && after_ahb <= 3) ? 4 - after_ahb : 0;
    accepted = ahb_sample_time + held * hclk_period;
    after_smp = ahb_address_rise + held - smp_release_rise;
    if (smp_assert_time > smp_release_time || accepted < smp_release_time) begin
      if (accepted >= smp_assert_time + 2.0 * hclk_period) return CLASS_ERROR;
      if (ahb_done_time >= smp_assert_time) return CLASS_EITHER;
      return CLASS_NORMAL;
    end
    if (after_smp == 1) return CLASS_ERROR;
    if (accepted - smp_release_time <= 2.0 * smp_period + 2.0 * hclk_period) return CLASS_EITHER;
    return CLASS_NORMAL;
  endfunction

  // judge a transfer near a reset; returns 1 when it took effect
  function automatic bit check_transfer(input int kind, input bit write, input logic [12:0] address,
                                        input logic [31:0] expected, input logic [31:0] data, input int response,
                                        input string what);
    string text;
    text = $sformatf("%s %s %04h (hclk edge %0d after hresetn, %0d after rst_smp_n)", what, direction_name(write),
                     address, ahb_address_rise - hreset_release_rise, ahb_address_rise - smp_release_rise);
    case (kind)
      CLASS_ERROR: begin
        if (response != RESP_ERROR) miss($sformatf("%s: expected ERROR, seen %s with %08h", text, response_name(response), data));
        return 0;
      end
      CLASS_EITHER: begin
        if (response == RESP_OKAY && !write && data !== expected) begin
          miss($sformatf("%s: OKAY with %08h, expected %08h or ERROR", text, data, expected));
        end
        return response == RESP_OKAY;
      end
      default: begin
        if (response != RESP_OKAY || (!write && data !== expected)) begin
          miss($sformatf("%s: expected OKAY with %08h, seen %s with %08h", text, expected, response_name(response), data));
        end
        return response == RESP_OKAY;
      end
    endcase
  endfunction

  // register mirror
  function automatic logic [31:0] ctrl_value();
    return {19'h0, delay_model, events_model, 2'b00, head_model, arm_model};
  endfunction

  function automatic void mirror_write(logic [12:0] address, logic [31:0] data);
    int index;
    if (address == ADDRESS_CTRL) begin
      if (state_model == STATE_IDLE) begin
        head_model = data[1];
        events_model = data[7:4];
        delay_model = data[12:8];
        arm_model = data[0];
        if (data[0]) state_model = STATE_PREFETCH;
      end else begin
        arm_model = 0;
        if (state_model == STATE_READY) state_model = STATE_IDLE;
      end
    end else if (address == ADDRESS_STATUS) begin
      if (data[8]) clamp_model = 0;
      if (data[9]) ignored_model = 0;
      if (data[10]) miss_model = 0;
    end else if (address >= ADDRESS_EVENT && address < ADDRESS_EVENT + 64) begin
      index = (address - ADDRESS_EVENT) >> 2;
      length_model[index] = data[15:0];
      role_model[index] = data[16];
    end else if (address >= ADDRESS_WEIGHT0 && address < ADDRESS_WEIGHT0 + 4 * 2 * LINES) begin
      index = (address - ADDRESS_WEIGHT0) >> 2;
      weight_model[index / LINES][index % LINES] = data[7:0];
    end else if (address >= ADDRESS_TABLE0 && address < ADDRESS_TABLE1 + 13'h800) begin
      index = (address - ADDRESS_TABLE0) >> 2;
      table_model[index / 512][index % 512] = data;
      table_known[index / 512][index % 512] = 1;
    end
  endfunction

  function automatic logic [31:0] mirror_read(logic [12:0] address);
    int index;
    if (address == ADDRESS_ID) return ID_VALUE;
    if (address == ADDRESS_CTRL) return ctrl_value();
    if (address == ADDRESS_STATUS) return {21'h0, miss_model, ignored_model, clamp_model, 6'h0, 2'(state_model)};
    if (address >= ADDRESS_EVENT && address < ADDRESS_EVENT + 64) begin
      index = (address - ADDRESS_EVENT) >> 2;
      return {15'h0, role_model[index], length_model[index]};
    end
    if (address >= ADDRESS_WEIGHT0 && address < ADDRESS_WEIGHT0 + 4 * 2 * LINES) begin
      index = (address - ADDRESS_WEIGHT0) >> 2;
      return {24'h0, weight_model[index / LINES][index % LINES]};
    end
    index = (address - ADDRESS_TABLE0) >> 2;
    return table_model[index / 512][index % 512];
  endfunction

  function automatic string direction_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABORT: return "aborted by hresetn";
      default:    return "no response";
    endcase
  endfunction

  // word write with the expected response; the mirror follows an OKAY
  task automatic write_register(input logic [12:0] address, input logic [31:0] data, input int expected = RESP_OKAY,
                                input string what = "");
    logic [31:0] unused;
    int          response;
    ahb_transfer(1, address, data, 3'b010, unused, response);
    if (response != expected) begin
      miss($sformatf("write %04h = %08h%s: expected %s, seen %s (model state %0d)", address, data,
                     what == "" ? "" : {" (", what, ")"}, response_name(expected), response_name(response), state_model));
    end
    if (response == RESP_OKAY) mirror_write(address, data);
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data, output int response);
    ahb_transfer(0, address, 32'h0, 3'b010, data, response);
  endtask

  // read and compare with the mirror, or with a given value
  task automatic check_register(input logic [12:0] address, input string what = "", input bit use_value = 0,
                                input logic [31:0] value = 0);
    logic [31:0] data;
    logic [31:0] expected;
    int          response;
    read_register(address, data, response);
    expected = use_value ? value : mirror_read(address);
    if (response != RESP_OKAY) begin
      miss($sformatf("read %04h%s: expected OKAY, seen %s", address, what == "" ? "" : {" (", what, ")"}, response_name(response)));
    end else if (data !== expected) begin
      miss($sformatf("read %04h%s: expected %08h, seen %08h", address, what == "" ? "" : {" (", what, ")"}, expected, data));
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    int response;
    read_register(ADDRESS_STATUS, data, response);
    if (response != RESP_OKAY) begin
      miss($sformatf("STATUS read: expected OKAY, seen %s", response_name(response)));
      data = 32'hffff_ffff;
    end
  endtask

  // poll STATUS.STATE; the model takes the state that the design reports
  task automatic wait_state(input int state, input int limit_reads = 40);
    logic [31:0] data;
    for (int i = 0; i < limit_reads; i++) begin
      read_status(data);
      if (data[1:0] == 2'(state)) begin
        state_model = state;
        return;
      end
    end
    miss($sformatf("STATUS.STATE did not reach %0d, last read %08h", state, data));
  endtask

  // STATUS against the model, state included
  task automatic check_status(input string what);
    logic [31:0] data;
    read_status(data);
    if (data !== mirror_read(ADDRESS_STATUS)) begin
      miss($sformatf("STATUS %s: expected %08h (state %0d, clamp %0d, start_ignored %0d, psum_miss %0d), seen %08h",
                     what, mirror_read(ADDRESS_STATUS), state_model, clamp_model, ignored_model, miss_model, data));
    end
  endtask

  task automatic clear_status();
    write_register(ADDRESS_STATUS, 32'h0000_0700);
  endtask
