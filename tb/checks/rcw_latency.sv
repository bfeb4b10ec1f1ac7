// ============================================================================
// rcw_latency.sv  Slave latency override and pic_done timing
// ============================================================================

// A second top level beside rcw_tb
module rcw_latency;

  localparam int MAX_PICTURES   = 4;
  localparam int HOLD_AFTER_END = 200;

  int ref_latency = -1;
  int dsp_latency = -1;
  bit dsp_hold    = 1'b0;

  initial begin
    void'($value$plusargs("ref_latency=%d", ref_latency));
    void'($value$plusargs("dsp_latency=%d", dsp_latency));
    dsp_hold = $test$plusargs("dsp_hold_to_end");
    if (ref_latency >= 0 || dsp_latency >= 0) begin
      $display("latency: slaves fixed at reference %0d and display %0d cycles (-1 leaves the bench's figure)",
               ref_latency, dsp_latency);
    end
    if (dsp_hold) begin
      $display("latency: display responses held until %0d cycles after the last beat is offered", HOLD_AFTER_END);
    end
  end

  // --------------------------------------------------------------------------
  // Latency override
  // --------------------------------------------------------------------------

  // +ref_latency and +dsp_latency fix a slave's response latency. The bench
  // sets both slaves once, after the ring checks and before the first burst,
  // so the figure is written again on every falling edge. The slaves read it
  // on rising edges.
  always @(negedge rcw_tb.clk) begin
    if (ref_latency >= 0) begin
      rcw_tb.u_ref.latency_min = ref_latency;
      rcw_tb.u_ref.latency_max = ref_latency;
    end
    if (dsp_latency >= 0) begin
      rcw_tb.u_dsp.latency_min = dsp_latency;
      rcw_tb.u_dsp.latency_max = dsp_latency;
    end
  end

  // +dsp_hold_to_end holds every display response until the stream has
  // ended, then lets the slave answer them on consecutive cycles. The last
  // beat is offered only when the back end reaches it, so the hold runs on
  // from there to let the end of the last CTU reach the display queue.
  always @(negedge rcw_tb.clk) begin
    if (dsp_hold && rcw_tb.armed && rcw_tb.u_backend.next < rcw_tb.beats) begin
      rcw_tb.u_dsp.hold_until = rcw_tb.cycle + HOLD_AFTER_END;
    end
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  rcw_latency_port #(.NAME("reference"), .DISPLAY(1'b0)) u_ref (
    .clk     (rcw_tb.clk),
    .rst_n   (rcw_tb.rst_n),
    .cycle   (rcw_tb.cycle),
    .awaddr  (rcw_tb.dut.ref_axi_awaddr),
    .awvalid (rcw_tb.dut.ref_axi_awvalid),
    .awready (rcw_tb.dut.ref_axi_awready),
    .wlast   (rcw_tb.dut.ref_axi_wlast),
    .wvalid  (rcw_tb.dut.ref_axi_wvalid),
    .wready  (rcw_tb.dut.ref_axi_wready),
    .bvalid  (rcw_tb.dut.ref_axi_bvalid),
    .bready  (rcw_tb.dut.ref_axi_bready)
  );

  rcw_latency_port #(.NAME("display"), .DISPLAY(1'b1)) u_dsp (
    .clk     (rcw_tb.clk),
    .rst_n   (rcw_tb.rst_n),
    .cycle   (rcw_tb.cycle),
    .awaddr  (rcw_tb.dut.dsp_axi_awaddr),
    .awvalid (rcw_tb.dut.dsp_axi_awvalid),
    .awready (rcw_tb.dut.dsp_axi_awready),
    .wlast   (rcw_tb.dut.dsp_axi_wlast),
    .wvalid  (rcw_tb.dut.dsp_axi_wvalid),
    .wready  (rcw_tb.dut.dsp_axi_wready),
    .bvalid  (rcw_tb.dut.dsp_axi_bvalid),
    .bready  (rcw_tb.dut.dsp_axi_bready)
  );

  // --------------------------------------------------------------------------
  // pic_done
  // --------------------------------------------------------------------------

  bit     done_seen     = 1'b0;
  longint done_at       = 0;
  int     done_lines    = 0;
  longint previous_done = -1;

  always @(posedge rcw_tb.clk) begin
    if (rcw_tb.rst_n && rcw_tb.armed && rcw_tb.dut.pic_done === 1'b1) begin
      done_seen = 1'b1;
      done_at   = rcw_tb.cycle;
    end
  end

  // Read on the falling edge, once the bench has counted the pulse on the
  // rising edge, so its own picture number and records are used
  always @(negedge rcw_tb.clk) begin
    int     picture;
    longint ref_port;
    longint dsp_port;
    longint ref_slave;
    longint dsp_slave;
    longint last;
    longint latest;
    if (done_seen) begin
      done_seen = 1'b0;
      picture   = rcw_tb.done_base + rcw_tb.done_count - 1;
      if (picture < 0 || picture >= MAX_PICTURES || rcw_tb.done_cycle[picture] != done_at) begin
        $display("latency: pic_done at cycle %0d is not the bench's record of picture %0d", done_at, picture);
      end else begin
        ref_port  = u_ref.last_response[picture];
        dsp_port  = u_dsp.last_response[picture];
        ref_slave = rcw_tb.u_ref.ack_cycle[picture];
        dsp_slave = rcw_tb.u_dsp.ack_cycle[picture];
        last      = (ref_port > dsp_port) ? ref_port : dsp_port;
        $display("latency: pic_done picture %0d at cycle %0d, last responses reference %0d display %0d, slave records %0d %0d, open bursts %0d %0d, latency %0d",
                 picture, done_at, ref_port, dsp_port, ref_slave, dsp_slave,
                 u_ref.open_bursts[picture], u_dsp.open_bursts[picture], done_at - last);

        // The latest of the picture's own last responses, those of earlier
        // pictures and the previous pulse
        latest = previous_done;
        for (int earlier = 0; earlier <= picture; earlier++) begin
          latest = (u_ref.last_response[earlier] > latest) ? u_ref.last_response[earlier] : latest;
          latest = (u_dsp.last_response[earlier] > latest) ? u_dsp.last_response[earlier] : latest;
        end
        $display("latency: pic_done picture %0d, %0d cycles after the latest event at cycle %0d, %0d after the previous pulse",
                 picture, done_at - latest, latest, (previous_done < 0) ? -1 : done_at - previous_done);
        done_lines = done_lines + 1;
      end
      previous_done = done_at;
    end
  end

  final begin
    $display("latency: %0d pic_done pulses timed", done_lines);
  end

endmodule
