// AHB-Lite slave on hclk and the sending half of the register crossing.
// We accept a transfer, latch its address and then its write data, flip the request toggle and hold hreadyout
// low until the acknowledge toggle comes back through four flops with an OKAY or an ERROR. While our view of
// the clk_smp reset shows that domain in reset, the handshake is held clear and every transfer gets the
// two-cycle ERROR response. A transfer that arrives while the reset synchronizer still holds us is kept in two
// flops cleared by the hresetn pin itself, and waits until we are out of reset and that view has settled.

module rdc_ahb (
  input  logic        hclk,
  input  logic        hreset_pin_n,
  input  logic        hreset_n,
  input  logic        smp_reset_n,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        request_toggle,
  output logic [12:0] request_address,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [31:0] request_write_data,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  logic       smp_running;
  logic       acknowledge_seen;
  logic [1:0] settle_stages;
  logic       settled;
  logic       early_accept;
  logic       early_held;
  logic       early_pending;
  logic       ready;
  logic       waiting;
  logic       accept;
  logic       latch_phase;
  logic       wait_phase;
  logic       acknowledged;
  logic       fail;
  logic       finish;

  // View of the clk_smp side
  rdc_sync #(.STAGES(2)) smp_reset_view (
    .clk     (hclk),
    .reset_n (hreset_n),
    .clear   (1'b0),
    .d       (smp_reset_n),
    .q       (smp_running)
  );

  rdc_sync #(.STAGES(4)) acknowledge_sync (
    .clk     (hclk),
    .reset_n (hreset_n),
    .clear   (!smp_running),
    .d       (acknowledge_toggle),
    .q       (acknowledge_seen)
  );

  // Settling of the clk_smp view
  // The view restarts from reset with us, so no transfer is judged before it has had its two edges.
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      settle_stages <= '0;
    end else begin
      settle_stages <= {settle_stages[0], 1'b1};
    end
  end

  assign settled = settle_stages[1];

  // Transfers while held in reset
  // These flops must work at hclk edges 1 and 2 after hresetn rises, while the synchronizer still holds the rest
  // of the slave, so the pin clears them without a synchronizer. They are 0 from the fall of hresetn, which
  // keeps hreadyout high through every reset. Their release needs no retiming: at an edge close to the rise of
  // the pin a master is still in reset and drives IDLE, so their input is 0 there and they stay 0 whichever way
  // the release falls. An accept at edge 1 is kept over edge 2 while the bus stalls its data phase, and both
  // flops clear at the first edge out of reset.
  always_ff @(posedge hclk or negedge hreset_pin_n) begin
    if (!hreset_pin_n) begin
      early_accept <= 1'b0;
      early_held <= 1'b0;
    end else begin
      early_accept <= accept & !hreset_n;
      early_held <= early_accept & !hready & !hreset_n;
    end
  end

  assign early_pending = early_accept | early_held;
  assign hreadyout = ready & !early_pending;

  // Data phase decode
  assign accept = hsel & htrans[1] & hready;
  assign latch_phase = !ready & !hresp & !waiting & settled;
  assign wait_phase = !ready & !hresp & waiting;
  assign acknowledged = acknowledge_seen == request_toggle;
  assign fail = (latch_phase | wait_phase) & (!smp_running | wait_phase & acknowledged & response_error);
  assign finish = wait_phase & smp_running & acknowledged & !response_error;

  // Response sequence
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      ready <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      hrdata <= '0;
    end else begin
      ready <= ready ? !(accept | early_pending) : hresp | finish;
      hresp <= fail | hresp & !ready;
      waiting <= (latch_phase | wait_phase & !acknowledged) & smp_running;
      hrdata <= finish ? response_read_data : '0;
    end
  end

  // Request toggle
  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      request_toggle <= 1'b0;
    end else if (!smp_running) begin
      request_toggle <= 1'b0;
    end else if (latch_phase) begin
      request_toggle <= !request_toggle;
    end
  end

  // The latched transfer has no reset, so a reset of either side never moves it under a clk_smp capture.
  always_ff @(posedge hclk) begin
    if (accept) begin
      request_address <= haddr;
      request_write <= hwrite;
      request_size <= hsize;
    end
  end

  always_ff @(posedge hclk) begin
    if (latch_phase) begin
      request_write_data <= hwdata;
    end
  end

endmodule
