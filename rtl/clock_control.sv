// Group clock gates, scan frame sequencing and reset distribution.
module clock_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,
  output logic             top_clk,
  output logic [3:0]       partition_clk,
  output logic             reset_sync,         // each unit registers its own copy
  output logic             scan_enable,        // internal scan enable
  output logic             test_mode_sync,
  output logic             scan_shift,         // SRAM write protection
  output logic             scan_frame,
  output logic             port_open,          // no reset on its way to the units
  output logic             port_open_next      // port_open of the coming cycle
);

  // TEST MODE SYNCHRONISER
  // This and every other register on the ungated clk (phase counter, scan
  // enable register, withheld frame flag and scan_frame) are not scanned,
  // because they must run while the groups shift.
  logic test_mode_q;

  synchroniser u_test_mode_sync (
    .clk (clk),
    .d   (test_mode),
    .q   (test_mode_q)
  );

  // PHASE COUNTER
  // The gates latch their enables while clk is low, so every enable is
  // decoded from the phase of the coming cycle. Group g then pulses on the
  // edge that starts phase g (top 0, partition k at k+1).
  logic [2:0] phase;
  logic [2:0] phase_next;

  always_comb begin
    if (!test_mode_q || phase >= 3'd4) begin
      phase_next = 3'd0;
    end else begin
      phase_next = phase + 3'd1;
    end
  end

  // keep, with the copies below, because both load phase_next and synthesis
  // would merge them.
  (* keep *) always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // SCAN ENABLE REGISTER
  // The port is sampled once a frame, on the edge of partition 3's pulse.
  // Every gate stays closed for the frame after a change, so that the new
  // value reaches all groups before their next pulse.
  logic scan_enable_q;
  logic frame_withheld;
  logic scan_enable_next;
  logic withheld_next;

  always_comb begin
    if (!test_mode_q) begin
      scan_enable_next = 1'b0;
      withheld_next = 1'b0;
    end else if (phase_next == 3'd4) begin
      scan_enable_next = scan_en;
      withheld_next = (scan_en != scan_enable_q);
    end else begin
      scan_enable_next = scan_enable_q;
      withheld_next = frame_withheld;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    scan_enable_q <= scan_enable_next;
    frame_withheld <= withheld_next;
  end

  // FRAME MARKER
  // scan_frame inverts on the edge that starts phase 0 and then holds for the
  // frame, so the tester reads it on the same terms as scan_out.
  always_ff @(posedge clk) begin
    if (!test_mode_q) begin
      scan_frame <= 1'b0;
    end else if (phase_next == 3'd0) begin
      scan_frame <= !scan_frame;
    end
  end

  // GATE ENABLE REGISTERS
  // Copies of the phase counter, the scan enable register and the withheld
  // frame flag that feed only the root gates' enables. The flow clocks them
  // on the ungated leaf of the scan enable register, beside it, so that each
  // enable is launched after the root gates' clock pins and has half a cycle
  // or more before their next edge. The originals stay on the tree with the
  // registers that they feed, since the scan enable's multicycle hold counts
  // from the same edge as the flops' SE pins. Each copy loads the next state
  // of its original, computed from the original, so that it equals the
  // original from the first edge on, from any power-up state. Copies that
  // counted on their own kept any difference they started with while
  // test_mode_q stayed high.
  (* keep *) logic [2:0] gate_phase;
  (* keep *) logic       gate_scan_enable;
  (* keep *) logic       gate_withheld;

  (* keep *) always_ff @(posedge clk) begin
    gate_phase <= phase_next;
    gate_scan_enable <= scan_enable_next;
    gate_withheld <= withheld_next;
  end

  // The coming phase is decoded again from the copy, beside the gates.
  logic [2:0] gate_phase_next;

  always_comb begin
    if (!test_mode_q || gate_phase >= 3'd4) begin
      gate_phase_next = 3'd0;
    end else begin
      gate_phase_next = gate_phase + 3'd1;
    end
  end

  // GROUP ENABLES
  // Bit 0 is the top's group, bit k+1 partition k's.
  logic [4:0] group_enable;

  // Outside test mode the scan enable register clears one edge after
  // test_mode_q, and at power-up it may hold any value. While it reads high
  // there every gate stays closed, so that no group shifts on leaving test
  // mode and the groups never shift together.
  always_comb begin
    if (!test_mode_q) begin
      group_enable = gate_scan_enable ? 5'b00000 : 5'b11111;
    end else if (gate_withheld) begin
      group_enable = 5'b00000;
    end else if (gate_scan_enable) begin
      group_enable = 5'b00001 << gate_phase_next;
    end else if (gate_phase_next <= 3'd1) begin
      group_enable = 5'b11111;
    end else begin
      group_enable = 5'b00000;
    end
  end

  // ROOT GATES
  clock_gate u_top_gate (
    .clk         (clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (top_clk)
  );

  for (genvar index = 0; index < 4; index++) begin : g_partition_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[index+1]),
      .test_enable (1'b0),
      .gated_clk   (partition_clk[index])
    );
  end

  assign scan_enable = scan_enable_q;
  assign test_mode_sync = test_mode_q;
  assign scan_shift = test_mode_q && scan_enable_q;

  // TEST MODE CHECKS
  // The shift SDCs rest on these for their multicycles on scan_en, the scan
  // enable register and scan_frame.
  always_ff @(posedge clk) begin
    if ($past(test_mode_q) && (phase != 3'd4)) begin
      scan_enable_slot: assert (scan_enable_q == $past(scan_enable_q));
    end
  end

  // The register changes at most once a frame, so a value that differs from
  // the one five edges back marks the frame after a change. Test mode must
  // have held for four edges, so that the clear on leaving it does not count.
  always_ff @(posedge clk) begin
    if (test_mode_q && $past(test_mode_q, 4) && (scan_enable_q != $past(scan_enable_q, 5))) begin
      scan_enable_withheld: assert (group_enable == 5'b00000);
    end
  end

  always_ff @(posedge clk) begin
    if ($past(test_mode_q)) begin
      scan_frame_edge: assert ((scan_frame != $past(scan_frame)) == (phase == 3'd0));
    end
  end

  // The gate enable registers load their originals' next state, so they
  // agree with them from the first edge on, whatever the power-up state. The
  // shift SDC's multicycles on the root gate enables rest on this.
  logic copies_loaded = 1'b0;

  always_ff @(posedge clk) begin
    copies_loaded <= 1'b1;
    if (copies_loaded) begin
      gate_copies: assert (gate_phase == phase && gate_scan_enable == scan_enable_q
                           && gate_withheld == frame_withheld);
    end
  end

  // RESET
  // Plain registers, so the internal reset asserts and releases on top_clk
  // edges. Each top unit and each partition link registers its own copy of
  // reset_sync, one level deeper, so that all units leave reset together.
  // The copies sit in the units and carry keep, as do port_copy and
  // reset_seen (equal to the synchroniser's first stage), because synthesis
  // merges equal registers within a module and, once flattened, across units.
  synchroniser u_reset_sync (
    .clk (top_clk),
    .d   (rst_n),
    .q   (reset_sync)
  );

  logic port_copy;

  (* keep *) always_ff @(posedge top_clk) begin
    port_copy <= reset_sync;
  end

  // PORT GATE
  // A reset pulse of one cycle has left the pin before the synchroniser
  // and the copies have reset the units, and meanwhile the units would
  // still complete handshakes from their old state. The ports therefore
  // stay closed until the copies have acted. reset_seen samples the pin
  // beside the synchroniser and drives only this gate, on the same
  // maximum-delay bound as the pin itself.
  logic reset_seen;

  (* keep *) always_ff @(posedge top_clk) begin
    reset_seen <= rst_n;
  end

  assign port_open = reset_seen && reset_sync && port_copy;

  // The units fold this into their handshake output registers, so that the
  // pin gate is a single rst_n term. It samples rst_n like reset_seen.
  assign port_open_next = rst_n && reset_seen && reset_sync;

endmodule
