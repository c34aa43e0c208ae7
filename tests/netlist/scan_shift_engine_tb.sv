// Scan shift, group pulses and capture of the top's scan-inserted netlist.
`timescale 1ns/1ps
`include "scan_shift_engine_state.svh"
module scan_shift_engine_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 5;                    // top, then u_part0 to u_part3
  localparam real PERIOD = 1.0;                 // core clock
  localparam int PREAMBLE = 3;                  // frames before the first checked one
  localparam int STALL_CYCLES = 40;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         scan_frame;
  logic         edge_tready;
  logic         result_tvalid;
  logic [511:0] result_tdata;
  logic         result_tlast;
  logic         fetch_arvalid;
  logic [35:0]  fetch_araddr;
  logic [7:0]   fetch_arlen;
  logic [3:0]   fetch_arid;

  spmv_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .edge_tvalid   (1'b0),
    .edge_tready   (edge_tready),
    .edge_tdata    (512'b0),
    .edge_tlast    (1'b0),
    .result_tvalid (result_tvalid),
    .result_tready (1'b1),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .fetch_arvalid (fetch_arvalid),
    .fetch_arready (1'b0),
    .fetch_araddr  (fetch_araddr),
    .fetch_arlen   (fetch_arlen),
    .fetch_arid    (fetch_arid),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_frame    (scan_frame)
  );

  always #(PERIOD / 2) clk = ~clk;

  // GROUP CLOCKS
  logic [GROUPS-1:0] group_clock;

  assign group_clock = {dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk, `TOP_GROUP_CLOCK};

  int rising [GROUPS] = '{default: 0};

  for (genvar group = 0; group < GROUPS; group++) begin : g_rising
    always @(posedge group_clock[group]) begin
      rising[group]++;
    end
  end

  // SETTINGS
  string mode = "capture";
  int frames = 0;
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;
  int unsigned seed = 1;
  int unsigned start_seed;                      // default: seed
  int wrong_chain = -1;                         // inverts one expected bit, to show a failure
  int wrong_sample = -1;
  string vcd_file = "";
  int vcd_frames = 0;

  // PATTERN
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] advance(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [7:0] sent [];
  logic [7:0] seen [];
  int capture_frame = -1;                       // frame whose scan_en change starts the capture

  // START STATE
  // The phase counter, the scan enable register and the test_mode
  // synchroniser take random values, 5 to 7 included, with no reset. The
  // start seed is separate from the pattern seed, so that runs that must
  // capture the same pattern can start from different states.
  logic [2:0] start_phase;
  logic       start_enable;
  logic [1:0] start_sync;

  initial begin
    int value;

    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    start_seed = seed;
    void'($value$plusargs("start_seed=%d", start_seed));
    void'($value$plusargs("wrong_chain=%d", wrong_chain));
    void'($value$plusargs("wrong_sample=%d", wrong_sample));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("vcd_frames=%d", vcd_frames));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN_TB missing +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN_TB missing +inverted%0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    void'($urandom(start_seed));
    start_phase = 3'($urandom);
    start_enable = 1'($urandom);
    start_sync = 2'($urandom);
    `START_STATE(start_phase, start_enable, start_sync)
    $display("SCAN_TB start seed %0d phase %0d enable %0d sync %0d", start_seed, start_phase, start_enable,
             start_sync);

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 ^ (seed * 32'd2654435761) ^ (32'(chain) << 24) ^ 32'(chain + 1);
    end

    if (mode == "capture") begin
      capture_frame = PREAMBLE + 2 * longest;
      frames = capture_frame + longest + 4 + 16;
    end else if (vcd_file != "") begin
      frames = PREAMBLE + vcd_frames;
    end else if (frames <= PREAMBLE) begin
      $display("SCAN_TB mode %s needs +frames above %0d", mode, PREAMBLE);
      $finish;
    end
    sent = new[frames];
    seen = new[frames];
  end

  // FRAME SCHEDULE
  // Relative to the capture frame C: C+1 and C+3 are withheld, because
  // scan_en changes in C and in C+2, and C+2 carries the two capture pulses.
  function automatic int expected_pulses(input int frame);
    if (capture_frame < 0 || frame <= capture_frame || frame > capture_frame + 3) begin
      return 1;
    end
    return (frame == capture_frame + 2) ? 2 : 0;
  endfunction

  function automatic bit expected_offset(input int frame, input int group, input int offset);
    if (expected_pulses(frame) == 2) begin
      return offset <= 1;
    end
    return offset == group;
  endfunction

  // A bit sent in frame f takes its first shift in partition 3's slot of
  // that frame and is at scan_out in frame f + length - 1. Bits still in a
  // chain at the capture are overwritten. In frame C the scan enable
  // register falls on partition 3's edge, ahead of the sample, so scan_out is
  // already held low there and the bit due in C is checked as a port sample.
  function automatic bit clean_source(input int source, input int chain);
    if (source < PREAMBLE) begin
      return 1'b0;
    end
    if (capture_frame < 0) begin
      return 1'b1;
    end
    return (source + length[chain] - 1 < capture_frame) || (source >= capture_frame + 4);
  endfunction

  // FRAMES
  int frame = -1;
  int offset = 0;
  int cycles = 0;
  int quiet = 0;
  logic frame_marker;
  logic marker_known = 1'b0;
  int pulse_count [GROUPS] = '{default: 0};
  int sampled_total [GROUPS] = '{default: 0};
  int pulse_errors = 0;
  int frame_errors = 0;
  int port_errors = 0;
  bit stalled = 1'b0;

  task automatic close_frame(input int number);
    for (int group = 0; group < GROUPS; group++) begin
      if (number >= PREAMBLE && pulse_count[group] != expected_pulses(number)) begin
        if (pulse_errors < 10) begin
          $display("SCAN_TB pulse_error frame %0d group %0d pulses %0d expected %0d",
                   number, group, pulse_count[group], expected_pulses(number));
        end
        pulse_errors++;
      end
      pulse_count[group] = 0;
    end
    if (number >= PREAMBLE && offset != 5) begin
      if (frame_errors < 10) begin
        $display("SCAN_TB frame_error frame %0d cycles %0d", number, offset);
      end
      frame_errors++;
    end
  endtask

  task automatic drive_frame(input int number);
    logic [7:0] bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = lfsr[chain][0];
      lfsr[chain] = advance(lfsr[chain]);
    end
    sent[number] = bits;
    scan_in = bits;
    if (number == capture_frame) begin
      scan_en = 1'b0;
    end else if (number == capture_frame + 2) begin
      scan_en = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    #0.1;
    cycles++;
    for (int group = 0; group < GROUPS; group++) begin
      sampled_total[group] += group_clock[group];
    end

    if (marker_known && scan_frame !== frame_marker) begin
      if (frame >= 0) begin
        close_frame(frame);
      end
      frame++;
      offset = 0;
      quiet = 0;
      if (frame == frames) begin
        finish_run();
      end
      if (vcd_file != "" && frame == PREAMBLE) begin
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
      end
      fork
        begin
          automatic int number = frame;
          #1.4;
          drive_frame(number);
        end
      join_none
    end
    frame_marker = scan_frame;
    marker_known = !$isunknown(scan_frame);

    for (int group = 0; group < GROUPS; group++) begin
      if (group_clock[group] === 1'b1 && frame >= 0) begin
        pulse_count[group]++;
        if (frame >= PREAMBLE && !expected_offset(frame, group, offset)) begin
          if (pulse_errors < 10) begin
            $display("SCAN_TB pulse_error frame %0d group %0d at cycle %0d of the frame", frame, group, offset);
          end
          pulse_errors++;
        end
      end
    end

    // scan_out is low while the internal scan enable is low, which the
    // schedule gives from partition 3's edge in C to the same edge in C+2.
    if (capture_frame >= 0 && offset == 3 && (frame == capture_frame + 1 || frame == capture_frame + 2)) begin
      #0.5;
      if (scan_out !== 8'h00) begin
        if (port_errors < 4) begin
          $display("SCAN_TB port_error frame %0d scan_out %b with the internal scan enable low", frame, scan_out);
        end
        port_errors++;
      end
    end

    if (offset == 4 && frame >= 0 && frame < frames) begin
      #0.4;
      seen[frame] = scan_out;
      if (frame == capture_frame && scan_out !== 8'h00) begin
        if (port_errors < 4) begin
          $display("SCAN_TB port_error frame %0d scan_out %b after the scan enable register fell", frame, scan_out);
        end
        port_errors++;
      end
    end
    offset++;

    quiet++;
    if (quiet > STALL_CYCLES && !stalled) begin
      stalled = 1'b1;
      $display("SCAN_TB stalled at frame %0d: scan_frame has not inverted for %0d cycles", frame, STALL_CYCLES);
      finish_run();
    end
  end

  // RESULTS
  task automatic finish_run();
    int checked_frames = (frame < frames) ? frame : frames;

    for (int group = 0; group < GROUPS; group++) begin
      if (rising[group] != sampled_total[group]) begin
        $display("SCAN_TB glitch group %0d rising edges %0d, clk cycles with the clock high %0d",
                 group, rising[group], sampled_total[group]);
        pulse_errors++;
      end
    end
    $display("SCAN_TB frames %0d pulse_errors %0d frame_errors %0d port_errors %0d stalled %0d",
             checked_frames, pulse_errors, frame_errors, port_errors, stalled);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors = 0;
      int checked = 0;
      int first_error = -1;
      int measured = -1;
      string unload = "";

      for (int number = PREAMBLE; number < checked_frames; number++) begin
        int source = number - (length[chain] - 1);
        logic [7:0] earlier;
        logic [7:0] bits;
        if (source >= 0 && clean_source(source, chain)) begin
          earlier = sent[source];
          bits = seen[number];
          checked++;
          if (bits[chain] !== (earlier[chain] ^ (inverted[chain] != 0) ^ (chain == wrong_chain && number == wrong_sample))) begin
            errors++;
            if (first_error < 0) begin
              first_error = number;
            end
          end
        end
      end

      // The shortest delay that explains every bit seen before the capture
      for (int delay = 0; delay < 2 * longest && measured < 0; delay++) begin
        int matched = 0;
        bit wrong = 1'b0;
        for (int number = PREAMBLE + delay; number < checked_frames && !wrong; number++) begin
          logic [7:0] earlier;
          logic [7:0] bits;
          if (number - delay < PREAMBLE || (capture_frame >= 0 && number >= capture_frame)) begin
            continue;
          end
          earlier = sent[number - delay];
          bits = seen[number];
          if (bits[chain] !== (earlier[chain] ^ (inverted[chain] != 0))) begin
            wrong = 1'b1;
          end
          matched++;
        end
        if (!wrong && matched >= 64) begin
          measured = delay + 1;
        end
      end

      if (capture_frame >= 0 && checked_frames > capture_frame + 3 + length[chain]) begin
        for (int position = length[chain] - 1; position >= 0; position--) begin
          logic [7:0] bits = seen[capture_frame + 3 + (length[chain] - 1 - position)];
          unload = {unload, $isunknown(bits[chain]) ? "x" : (bits[chain] ? "1" : "0")};
        end
      end

      $display("SCAN_TB chain %0d length %0d inverted %0d checked %0d shift_errors %0d first_error %0d measured %0d",
               chain, length[chain], inverted[chain], checked, errors, first_error, measured);
      if (unload != "") begin
        $display("SCAN_TB unload %0d %s", chain, unload);
      end
    end
    $display("SCAN_TB done %0d cycles", cycles);
    $finish;
  endtask

endmodule
