`timescale 1ns/1ps

module spmv_tb;

  // SIZES
  localparam int SCRIPT_WORDS = 2048;
  localparam int STREAM_BEATS = 8192;
  localparam int MEMORY_RECORDS = 139264;
  localparam int REGION_WORDS = 16;
  localparam int EXPECT_WORDS = 64;
  localparam int RESULT_WORDS = 65536;
  localparam int IDLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 100;
  localparam int OUTSTANDING_LIMIT = 16;
  localparam int ROWPTR_BEATS = 1024;
  localparam int PORT_OPEN_EDGE = 135;
  localparam int FIRST_FETCH_EDGES = 5;      // after the start packet's handshake
  localparam int EMPTY_SUMMARY_EDGES = 151;  // pull step with EDGE_BEATS of 0

  // SCRIPT OPCODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_QUEUE = 8'h02;
  localparam logic [7:0] OP_STEP = 8'h03;
  localparam logic [7:0] OP_WAIT_FETCH = 8'h04;
  localparam logic [7:0] OP_WAIT_STEPS = 8'h05;
  localparam logic [7:0] OP_KNOBS = 8'h06;
  localparam logic [7:0] OP_HOLD = 8'h07;
  localparam logic [7:0] OP_WAIT_RESPONSES = 8'h08;
  localparam logic [7:0] OP_WAIT_RESULT_BEATS = 8'h09;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_SCAN = 8'h0C;
  localparam logic [7:0] OP_SEED = 8'h0D;
  localparam logic [7:0] OP_WATCHDOG = 8'h0E;
  localparam logic [7:0] OP_WAIT_FIFO = 8'h0F;
  localparam logic [7:0] OP_MEMORY = 8'h10;
  localparam logic [7:0] OP_FLOOR = 8'h11;
  localparam logic [7:0] OP_RESULT_FLOOR = 8'h12;
  localparam logic [7:0] OP_SWEEP_SPAN = 8'h13;
  localparam logic [7:0] OP_TAKE_SPAN = 8'h14;
  localparam logic [7:0] OP_FIRST_ACCESS = 8'h15;

  // RECORD KINDS
  localparam logic [3:0] KIND_PADDING = 4'd0;
  localparam logic [3:0] KIND_EDGE = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd3;
  localparam logic [3:0] KIND_STEP_END = 4'd4;
  localparam logic [3:0] KIND_RESULT = 4'd5;
  localparam logic [3:0] KIND_SUMMARY = 4'd6;

  // STEP DIRECTIONS
  localparam int DIRECTION_NONE = 0;
  localparam int DIRECTION_PULL = 1;
  localparam int DIRECTION_PUSH = 2;
  localparam int DIRECTION_STREAMED = 3;

  // EDGE BEAT SOURCES
  localparam logic [1:0] FROM_CONTROLLER = 2'd0;
  localparam logic [1:0] FROM_MEMORY = 2'd1;
  localparam logic [1:0] STALE = 2'd2;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         edge_tvalid;
  logic         edge_tready;
  logic [511:0] edge_tdata;
  logic         edge_tlast;
  logic         result_tvalid;
  logic         result_tready;
  logic [511:0] result_tdata;
  logic         result_tlast;
  logic         fetch_arvalid;
  logic         fetch_arready;
  logic [35:0]  fetch_araddr;
  logic [7:0]   fetch_arlen;
  logic [3:0]   fetch_arid;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_frame;

  spmv_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .edge_tvalid   (edge_tvalid),
    .edge_tready   (edge_tready),
    .edge_tdata    (edge_tdata),
    .edge_tlast    (edge_tlast),
    .result_tvalid (result_tvalid),
    .result_tready (result_tready),
    .result_tdata  (result_tdata),
    .result_tlast  (result_tlast),
    .fetch_arvalid (fetch_arvalid),
    .fetch_arready (fetch_arready),
    .fetch_araddr  (fetch_araddr),
    .fetch_arlen   (fetch_arlen),
    .fetch_arid    (fetch_arid),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_frame    (scan_frame)
  );

  // CLOCK
  real half_period = 0.5;

  initial begin
    real period_ns;
    clk = 1'b0;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // CASE DATA
  string        test_name;
  logic [63:0]  script_mem  [SCRIPT_WORDS];
  logic [512:0] stream_mem  [STREAM_BEATS];    // edge_tlast above the data
  logic [63:0]  memory_mem  [MEMORY_RECORDS];  // kind in the low four bits
  logic [63:0]  region_mem  [REGION_WORDS];
  logic [63:0]  expect_mem  [EXPECT_WORDS];
  logic [31:0]  results_mem [RESULT_WORDS];

  // BENCH STATE
  typedef struct packed {
    logic [511:0] data;
    logic         tlast;
    logic         burst_end;         // last response beat of a request
    logic [1:0]   source;
    logic         timed;             // counts toward the armed take span
    logic [31:0]  due;               // first cycle it may be presented
  } edge_beat_t;

  edge_beat_t   edge_fifo [$];
  int unsigned  cycle;
  int unsigned  errors;
  int unsigned  watchdog_limit;
  int unsigned  last_progress;
  int unsigned  script_pc;
  int unsigned  stream_next;
  logic [7:0]   memory_tile;

  logic [31:0]  edge_random;
  logic [31:0]  result_random;
  logic [31:0]  fetch_random;
  int unsigned  edge_gap;
  int unsigned  result_stall;
  int unsigned  fetch_stall;
  int unsigned  response_delay;
  int unsigned  edge_hold;
  int unsigned  result_hold;
  int unsigned  fetch_hold;

  // Controller's view of the engine, from the beats taken
  logic         discarding;
  logic         tlast_before;      // edge_tlast of the last beat taken since the reset
  logic         streamed_open;     // a streamed step takes beats up to its step end
  int unsigned  payload_left;
  logic [29:0]  edge_base;
  logic [23:0]  edge_beats;
  logic [29:0]  rowptr_base;
  logic [3:0]   fetch_id;
  int unsigned  controller_queued;
  int unsigned  controller_taken;
  int unsigned  release_cycle;
  logic         release_seen;
  int unsigned  top_pulses;          // since the release, counting only edges that sample rst_n high
  int unsigned  restart_edge;        // edge after the release that took the restart ending the discard
  int unsigned  restart_due;         // 0 when not checked
  int unsigned  first_fetch_due;     // edges after restart_edge, 0 when not checked
  int unsigned  first_result_due;

  // Fetch and stream phase of the current step
  int unsigned  step_direction;
  int unsigned  step_figure;
  int unsigned  figure_floor;
  int unsigned  steps_started;
  logic         fetch_open;
  int unsigned  responses_expected;
  int unsigned  responses_requested;
  int unsigned  responses_taken;
  int unsigned  edges_taken;
  int unsigned  first_edge_cycle;
  int unsigned  last_edge_cycle;
  realtime      first_edge_time;
  realtime      last_edge_time;
  logic [29:0]  pull_next;
  int unsigned  outstanding;

  // Result stream
  logic [15:0]  received [int unsigned];
  int unsigned  steps_done;
  int unsigned  steps_expected;
  int unsigned  expect_next;
  int unsigned  result_next;
  int unsigned  step_result_beats;
  int unsigned  step_result_records;
  int unsigned  first_result_cycle;
  int unsigned  last_result_cycle;
  int unsigned  result_floor;
  int unsigned  sweep_span_reference;
  int unsigned  sweep_span_mode;     // 1 records the next step's span, 2 holds the next step to it

  // Timed beats of one send, from the first one's handshake to the last one's
  int unsigned  take_skip;
  int unsigned  take_beats;
  int unsigned  take_expected;
  int unsigned  take_seen;
  int unsigned  take_first_cycle;
  logic         take_armed;

  // Step in progress, from its start packet's handshake to its summary
  logic         step_running;
  logic         state_shifted;       // scan shift since the last reset, state undefined
  int unsigned  start_cycle;
  logic         start_timed;         // no visited clear in front of the start, no test mode since
  logic         clear_pending;
  logic         fetch_seen;
  logic         result_seen;
  logic         push_fetch_timed;    // +check=push_fetch holds push steps to the stated edge as well

  // Port protocol history
  logic         result_waiting;
  logic [511:0] result_held_data;
  logic         result_held_last;
  logic         fetch_waiting;
  logic [35:0]  fetch_held_addr;
  logic [7:0]   fetch_held_len;
  logic [3:0]   fetch_held_id;

  // Test mode and the group clocks it gives
  int unsigned  test_cycles;
  int unsigned  functional_cycles;
  int unsigned  scan_enable_low_cycles;
  logic [1:0]   test_mode_sync;      // the engine's synchroniser, as the interface times it
  int unsigned  mode_edge;           // edges since the first that sampled test_mode high
  logic         gated;
  logic         scan_held;
  logic         frame_withheld;
  logic         top_pulse;
  logic         frame_expected;
  int unsigned  frame_changes;
  int unsigned  test_top_pulses;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) stop_run("too many errors");
  endfunction

  function automatic void stop_run(string reason);
    $display("ERROR cycle %0d: %s (script word %0d, step %0d of %0d started, %0d responses of %0d, fifo %0d)",
             cycle, reason, script_pc, steps_done, steps_started, responses_taken, responses_expected,
             edge_fifo.size());
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // MEMORY MODEL
  function automatic logic [511:0] memory_beat(logic [29:0] address);
    for (int region = 0; region + 1 < REGION_WORDS; region += 2) begin
      logic [7:0] tile = region_mem[region][63:56];
      logic [29:0] base = region_mem[region][29:0];
      logic [31:0] count = region_mem[region + 1][63:32];
      logic [31:0] offset = region_mem[region + 1][31:0];
      logic [29:0] index = address - base;
      if (tile == memory_tile && count != 0 && {2'b0, index} < count) begin
        logic [511:0] data;
        for (int slot = 0; slot < 8; slot++) begin
          logic [63:0] stored = memory_mem[8 * (offset + {2'b0, index}) + slot];
          data[64 * slot +: 64] = {stored[3:0], stored[63:4]};
        end
        return data;
      end
    end
    fail($sformatf("fetch of beat address %h, which holds no data", address));
    return '0;
  endfunction

  function automatic void accept_request();
    logic [29:0] address = fetch_araddr[35:6];
    int unsigned beats = fetch_arlen + 1;
    logic [29:0] edge_index = address - edge_base;
    logic [29:0] rowptr_index = address - rowptr_base;
    logic in_edges = {6'b0, edge_index} + beats <= {6'b0, edge_beats};
    logic in_rowptr = rowptr_index + beats <= ROWPTR_BEATS;

    if (fetch_araddr[5:0] != 0) fail($sformatf("fetch_araddr %h is not a multiple of 64", fetch_araddr));
    if (fetch_arlen > 63) fail($sformatf("fetch_arlen %0d is above 63", fetch_arlen));
    if (address[5:0] + beats > 64) fail($sformatf("burst at %h of %0d beats crosses 4 KiB", fetch_araddr, beats));
    if (fetch_arid != fetch_id) fail($sformatf("fetch_arid %h, FETCH_ID is %h", fetch_arid, fetch_id));
    if (outstanding >= OUTSTANDING_LIMIT) fail("more than 16 requests outstanding");
    if (!fetch_open) fail($sformatf("fetch request at %h outside a fetch phase", fetch_araddr));
    if (responses_requested + beats > responses_expected)
      fail($sformatf("request at %h for %0d beats exceeds the %0d beats the step needs",
                     fetch_araddr, beats, responses_expected));

    if (step_direction == DIRECTION_PULL) begin
      if (address != pull_next) fail($sformatf("pull request at beat %h, expected %h", address, pull_next));
      pull_next = address + beats;
    end
    if (!in_edges && !(in_rowptr && beats == 1))
      fail($sformatf("request at beat %h for %0d beats is in neither the edge nor the row-pointer array",
                     address, beats));

    for (int beat = 0; beat < beats; beat++) begin
      edge_beat_t response;
      response.data = memory_beat(address + beat);
      response.tlast = 1'b0;
      response.burst_end = beat == beats - 1;
      response.source = FROM_MEMORY;
      response.timed = 1'b0;
      response.due = cycle + response_delay + 1;
      edge_fifo.push_back(response);
    end
    responses_requested += beats;
    outstanding++;
  endfunction

  // EDGE STREAM ACCOUNTING
  // After a reset every beat is discarded until a restart taken as a whole
  // one-beat packet: edge_tlast high on its own beat and on the beat taken
  // just before it since the reset.
  function automatic void take_discarded_beat(edge_beat_t beat);
    logic [63:0] head = beat.data[63:0];
    if (beat.source == FROM_CONTROLLER) controller_taken++;
    if (beat.tlast && tlast_before && head[63:60] == KIND_CONFIG && head[7:0] == 8'h05) begin
      discarding = 1'b0;
      restart_edge = cycle - release_cycle;
      $display("edge stream: discard state ended by the restart taken on edge %0d after reset release",
               restart_edge);
      if (restart_due != 0 && restart_edge != restart_due)
        fail($sformatf("discard state ended on edge %0d after the release, expected %0d", restart_edge,
                       restart_due));
      restart_due = 0;
    end
  endfunction

  // The controller frames its own packets. A wrong edge_tlast outside the
  // discard state changes nothing in the engine, so the case is checked here.
  function automatic void check_framing(logic [511:0] data, logic tlast);
    logic [63:0] head = data[63:0];
    logic expected;
    logic step_end = 1'b0;
    for (int slot = 0; slot < 8; slot++)
      if (data[64 * slot + 60 +: 4] == KIND_STEP_END) step_end = 1'b1;
    if (payload_left != 0) expected = payload_left == 1;
    else if (streamed_open) expected = step_end;
    else if (head[63:60] != KIND_CONFIG) return;
    else if (head[7:0] == 8'h02) expected = 1'b0;
    else if (head[7:0] == 8'h03) expected = head[29:16] == 0;
    else expected = 1'b1;
    if (streamed_open && step_end) streamed_open = 1'b0;
    if (tlast != expected)
      fail($sformatf("controller beat %h with edge_tlast %0d, its packet gives %0d", head, tlast, expected));
  endfunction

  function automatic void take_controller_beat(logic [511:0] data, logic tlast);
    logic [63:0] head = data[63:0];
    controller_taken++;
    check_framing(data, tlast);
    if (payload_left != 0) begin
      payload_left--;
      return;
    end
    if (head[63:60] != KIND_CONFIG) return;
    case (head[7:0])
      8'h01: begin
        case (head[15:8])
          8'h04: edge_base = head[45:16];
          8'h05: edge_beats = head[39:16];
          8'h06: rowptr_base = head[45:16];
          8'h07: fetch_id = head[19:16];
          8'h08: clear_pending = 1'b1;
          default: ;
        endcase
      end
      8'h02: payload_left = 256;
      8'h03: payload_left = (int'(head[29:16]) + 31) / 32;
      8'h04: begin
        if (step_running) fail("start packet taken while a step is running");
        step_running = 1'b1;
        streamed_open = step_direction == DIRECTION_STREAMED;
        start_cycle = cycle;
        start_timed = !clear_pending && !test_mode;
        clear_pending = 1'b0;
        fetch_seen = 1'b0;
        result_seen = 1'b0;
      end
      default: ;
    endcase
  endfunction

  function automatic void take_response_beat(edge_beat_t beat);
    int unsigned edges = 0;
    for (int slot = 0; slot < 8; slot++)
      if (beat.data[64 * slot + 60 +: 4] == KIND_EDGE) edges++;
    if (responses_taken == 0) begin
      first_edge_cycle = cycle;
      first_edge_time = $realtime;
    end
    last_edge_cycle = cycle;
    last_edge_time = $realtime;
    responses_taken++;
    edges_taken += edges;
    if (beat.burst_end) outstanding--;
  endfunction

  // RESULT CHECKING
  function automatic void finish_step(logic [63:0] summary);
    logic [63:0] expected;
    int unsigned count;
    int unsigned relative;
    int unsigned mismatches = 0;

    if (expect_next + 1 >= EXPECT_WORDS || steps_done >= steps_started) begin
      fail("step summary with no step expected");
      received.delete();
      return;
    end
    expected = expect_mem[expect_next];
    count = expect_mem[expect_next + 1][31:0];
    relative = expected[59:48];

    // The model numbers steps from 0 after each reset, as the summary must
    if (summary[59:48] != 12'(relative))
      fail($sformatf("step number %0d, expected %0d", summary[59:48], relative));
    if (summary[47:0] != expected[47:0])
      fail($sformatf("step %0d summary: results %0d push %0d overflow %0d applied %0d, expected %0d %0d %0d %0d",
                     steps_done, summary[13:0], summary[14], summary[15], summary[47:16],
                     expected[13:0], expected[14], expected[15], expected[47:16]));

    for (int unsigned index = 0; index < count; index++) begin
      logic [31:0] entry = results_mem[result_next + index];
      int unsigned vertex = entry[28:16];
      if (!received.exists(vertex)) begin
        mismatches++;
        if (mismatches <= 8) fail($sformatf("step %0d: no result for vertex %0d (expected %h)",
                                             steps_done, vertex, entry[15:0]));
      end else begin
        if (received[vertex] != entry[15:0]) begin
          mismatches++;
          if (mismatches <= 8) fail($sformatf("step %0d: vertex %0d value %h, expected %h", steps_done,
                                               vertex, received[vertex], entry[15:0]));
        end
        received.delete(vertex);
      end
    end
    if (received.size() != 0) begin
      int unsigned vertex;
      void'(received.first(vertex));
      fail($sformatf("step %0d: %0d results not expected, first vertex %0d value %h", steps_done,
                     received.size(), vertex, received[vertex]));
    end

    $display("step %0d: %0d results, %s, %0d edges applied, %0d result beats", steps_done, count,
             summary[14] ? "push" : "pull", summary[47:16], step_result_beats + 1);
    if (result_floor != 0) print_result_figure();
    if (sweep_span_mode != 0) check_sweep_span();
    step_running = 1'b0;
    received.delete();
    expect_next += 2;
    result_next += count;
    steps_done++;
    step_result_beats = 0;
    step_result_records = 0;
  endfunction

  // Results per kilocycle from the first to the last beat that carries results
  function automatic void print_result_figure();
    int unsigned span = last_result_cycle - first_result_cycle + 1;
    int unsigned rate = step_result_records == 0 ? 0 : (step_result_records * 1000) / span;
    $display("%0d result records in %0d cycles of the result stream", step_result_records, span);
    $display("FIGURE sweep_results_per_kcycle %0d", rate);
    if (rate < result_floor)
      fail($sformatf("sweep_results_per_kcycle %0d is below its floor of %0d", rate, result_floor));
    result_floor = 0;
  endfunction

  // A sweep repeated from the same engine state must take the same cycles at
  // the result port. One that takes longer after a reset has lost result
  // credits or buffer entries that the reset should have returned.
  function automatic void check_sweep_span();
    int unsigned span = step_result_records == 0 ? 0 : last_result_cycle - first_result_cycle + 1;
    if (sweep_span_mode == 1) begin
      sweep_span_reference = span;
      $display("sweep span %0d cycles for %0d results, kept as reference", span, step_result_records);
    end else begin
      $display("sweep span %0d cycles for %0d results, reference %0d", span, step_result_records,
               sweep_span_reference);
      if (span == 0 || span != sweep_span_reference)
        fail($sformatf("repeated sweep took %0d cycles at the result port, the same sweep took %0d",
                       span, sweep_span_reference));
    end
    sweep_span_mode = 0;
  endfunction

  // A reset drops the step in progress. What it sent so far must still be correct.
  function automatic void abandon_step();
    logic [15:0] expected_values [int unsigned];
    int unsigned count;
    if (steps_done >= steps_started) begin
      fail("reset was to interrupt a step, but the step had finished");
      return;
    end
    count = expect_mem[expect_next + 1][31:0];
    for (int unsigned index = 0; index < count; index++)
      expected_values[results_mem[result_next + index][28:16]] = results_mem[result_next + index][15:0];
    foreach (received[vertex])
      if (!expected_values.exists(vertex) || expected_values[vertex] != received[vertex])
        fail($sformatf("interrupted step %0d: result for vertex %0d value %h is wrong", steps_done, vertex,
                       received[vertex]));
    $display("step %0d: interrupted by reset after %0d results", steps_done, received.size());
    received.delete();
    expect_next += 2;
    result_next += count;
    steps_done++;
    step_result_beats = 0;
    step_result_records = 0;
  endfunction

  function automatic void take_result_beat();
    int unsigned summaries = 0;
    int unsigned records = 0;
    logic [63:0] summary = '0;
    for (int slot = 0; slot < 8; slot++) begin
      logic [63:0] record = result_tdata[64 * slot +: 64];
      case (record[63:60])
        KIND_PADDING: if (record != 0) fail($sformatf("padding record %h is not zero", record));
        KIND_RESULT: begin
          int unsigned vertex = record[12:0];
          if (record[59:29] != 0) fail($sformatf("result record %h has unused bits set", record));
          if (received.exists(vertex)) fail($sformatf("vertex %0d reported twice in one step", vertex));
          received[vertex] = record[28:13];
          records++;
        end
        KIND_SUMMARY: begin
          summaries++;
          summary = record;
        end
        default: fail($sformatf("record of kind %0d on the result stream", record[63:60]));
      endcase
    end
    if (result_tlast && summaries != 1) fail($sformatf("beat with result_tlast holds %0d summaries", summaries));
    if (!result_tlast && summaries != 0) fail("summary record in a beat without result_tlast");
    if (records != 0) begin
      if (step_result_records == 0) first_result_cycle = cycle;
      last_result_cycle = cycle;
      step_result_records += records;
    end
    if (result_tlast) finish_step(summary);
    else step_result_beats++;
  endfunction

  // The timed beats must be taken in exactly the cycles that the case derives
  // from the gather and distributor rules.
  function automatic void take_timed_beat();
    int unsigned span;
    if (take_seen == 0) take_first_cycle = cycle;
    take_seen++;
    if (take_seen != take_beats) return;
    span = cycle - take_first_cycle + 1;
    $display("%0d timed edge beats taken in %0d cycles, expected %0d", take_beats, span, take_expected);
    if (span != take_expected)
      fail($sformatf("%0d timed edge beats taken in %0d cycles, expected %0d", take_beats, span, take_expected));
  endfunction

  // PORT ACTIVITY
  logic       edge_taken;
  logic       edge_present;
  edge_beat_t taken_beat;

  always @(posedge clk) begin
    cycle++;

    // Group clocks, from the test mode edge table. The first edge after the
    // synchronised test_mode falls carries no pulse while the scan enable
    // register is still set, because a pulse there would shift every group.
    gated = test_mode_sync[1];
    if (test_mode || gated) mode_edge++;
    else mode_edge = 0;
    if (!gated) top_pulse = !scan_held;
    else if (frame_withheld) top_pulse = 1'b0;
    else if (scan_held) top_pulse = (mode_edge - 2) % 5 == 0;
    else top_pulse = (mode_edge - 2) % 5 <= 1;

    // Reset gating
    if (!rst_n) begin
      if (edge_tready) fail("edge_tready high while rst_n is low");
      if (result_tvalid) fail("result_tvalid high while rst_n is low");
      if (fetch_arvalid) fail("fetch_arvalid high while rst_n is low");
    end

    // The edge port opens on the stated edge after a release. In test mode
    // that edge is counted in top group pulses, which the capture and
    // withheld frames make visible at the port.
    if (!release_seen && rst_n && edge_tready != (top_pulses >= PORT_OPEN_EDGE - 1))
      fail($sformatf("edge_tready %0d after %0d top group edges since the reset release, expected high from edge %0d",
                     edge_tready, top_pulses, PORT_OPEN_EDGE));
    if (top_pulse && rst_n) top_pulses++;

    // Edge stream
    edge_taken = edge_tvalid && edge_tready;
    if (edge_taken) begin
      taken_beat = edge_fifo.pop_front();
      last_progress = cycle;
      if (!release_seen) begin
        release_seen = 1'b1;
        $display("edge stream: first beat taken %0d cycles after reset release", cycle - release_cycle);
      end
      if (taken_beat.timed) take_timed_beat();
      if (discarding) take_discarded_beat(taken_beat);
      else begin
        case (taken_beat.source)
          FROM_CONTROLLER: take_controller_beat(taken_beat.data, taken_beat.tlast);
          FROM_MEMORY: take_response_beat(taken_beat);
          default: ;
        endcase
      end
      tlast_before = taken_beat.tlast;
    end

    // First handshakes of a step. Nothing may leave on the fetch or result
    // port before a start packet has been taken, so a stale request or
    // result after a reset fails here. A start with no visited clear in
    // front of it fetches and sweeps on the stated edges. After a scan shift
    // the state is undefined until the next reset, so the ports may show
    // anything in between.
    if (test_mode) start_timed = 1'b0;
    if (fetch_arvalid && rst_n) begin
      if (!step_running && !state_shifted) fail("fetch_arvalid high with no step started");
      else if (!fetch_seen) begin
        fetch_seen = 1'b1;
        if (start_timed && (step_direction == DIRECTION_PULL || push_fetch_timed)
            && cycle - start_cycle != FIRST_FETCH_EDGES)
          fail($sformatf("first fetch_arvalid %0d edges after the start packet, expected %0d",
                         cycle - start_cycle, FIRST_FETCH_EDGES));
      end
    end
    if (result_tvalid && rst_n) begin
      if (!step_running && !state_shifted) fail("result_tvalid high with no step started");
      else if (!result_seen) begin
        result_seen = 1'b1;
        if (start_timed && step_direction == DIRECTION_PULL && edge_beats == 0
            && cycle - start_cycle != EMPTY_SUMMARY_EDGES)
          fail($sformatf("first result beat of a pull step of no beats %0d edges after its start packet, expected %0d",
                         cycle - start_cycle, EMPTY_SUMMARY_EDGES));
      end
    end

    // First accesses after a reset, on the edges that the case derives from
    // the restart's edge and the stated first handshakes
    if (fetch_arvalid && rst_n && first_fetch_due != 0) begin
      if (cycle - release_cycle != restart_edge + first_fetch_due || !fetch_arready)
        fail($sformatf("first fetch request on edge %0d after the release (ready %0d), expected taken on edge %0d",
                       cycle - release_cycle, fetch_arready, restart_edge + first_fetch_due));
      $display("fetch: first request on edge %0d after reset release, restart on edge %0d", cycle - release_cycle,
               restart_edge);
      first_fetch_due = 0;
    end
    if (result_tvalid && rst_n && first_result_due != 0) begin
      if (cycle - release_cycle != restart_edge + first_result_due || !result_tready)
        fail($sformatf("first result beat on edge %0d after the release (ready %0d), expected taken on edge %0d",
                       cycle - release_cycle, result_tready, restart_edge + first_result_due));
      $display("result stream: first beat on edge %0d after reset release, restart on edge %0d",
               cycle - release_cycle, restart_edge);
      first_result_due = 0;
    end

    // Fetch requests
    if (fetch_waiting && rst_n && !state_shifted) begin
      if (!fetch_arvalid) fail("fetch_arvalid dropped before its handshake");
      else if (fetch_araddr != fetch_held_addr || fetch_arlen != fetch_held_len || fetch_arid != fetch_held_id)
        fail("fetch request changed before its handshake");
    end
    if (fetch_arvalid && fetch_arready) begin
      last_progress = cycle;
      accept_request();
    end
    fetch_waiting = rst_n && fetch_arvalid && !fetch_arready;
    fetch_held_addr = fetch_araddr;
    fetch_held_len = fetch_arlen;
    fetch_held_id = fetch_arid;

    // Result stream
    if (result_waiting && rst_n && !state_shifted) begin
      if (!result_tvalid) fail("result_tvalid dropped before its handshake");
      else if (result_tdata != result_held_data || result_tlast != result_held_last)
        fail("result beat changed before its handshake");
    end
    if (result_tvalid && result_tready) begin
      last_progress = cycle;
      take_result_beat();
    end
    result_waiting = rst_n && result_tvalid && !result_tready;
    result_held_data = result_tdata;
    result_held_last = result_tlast;

    // Test mode outputs
    if (test_mode) begin
      test_cycles++;
      functional_cycles = 0;
    end else begin
      functional_cycles++;
      test_cycles = 0;
    end
    if (scan_en && test_mode) scan_enable_low_cycles = 0;
    else scan_enable_low_cycles++;
    if (functional_cycles >= 4 && scan_frame) fail("scan_frame high outside test mode");
    if (scan_enable_low_cycles >= 20 && scan_out != 0) fail("scan_out active while scan is disabled");
    if (test_mode && scan_frame != frame_expected)
      fail($sformatf("scan_frame %0d after test mode edge %0d, expected %0d", scan_frame, mode_edge - 1,
                     frame_expected));

    // Group clock state after this edge
    if (test_mode && top_pulse) test_top_pulses++;
    if (gated && (mode_edge - 2) % 5 == 0) begin
      frame_expected = !frame_expected;
      frame_changes++;
    end
    if (gated && (mode_edge - 2) % 5 == 4) begin
      frame_withheld = scan_en != scan_held;
      scan_held = scan_en;
    end
    if (!gated) begin
      frame_expected = 1'b0;
      scan_held = 1'b0;
      frame_withheld = 1'b0;
    end
    test_mode_sync = {test_mode_sync[0], test_mode};

    // Drive the edge stream; a presented beat stays until taken
    edge_random = xorshift(edge_random);
    if (!(edge_tvalid && !edge_taken)) begin
      edge_present = edge_fifo.size() != 0 && edge_hold == 0 && edge_fifo[0].due <= cycle
                     && edge_random[7:0] >= edge_gap[7:0];
      edge_tvalid <= edge_present;
      if (edge_present) begin
        edge_tdata <= edge_fifo[0].data;
        edge_tlast <= edge_fifo[0].tlast;
      end
    end

    // Ready signals
    result_random = xorshift(result_random);
    fetch_random = xorshift(fetch_random);
    result_tready <= result_hold == 0 && result_random[7:0] >= result_stall[7:0];
    fetch_arready <= fetch_hold == 0 && fetch_random[7:0] >= fetch_stall[7:0];
    if (edge_hold != 0) edge_hold--;
    if (result_hold != 0) result_hold--;
    if (fetch_hold != 0) fetch_hold--;

    // Watchdogs
    if (cycle >= watchdog_limit) stop_run("watchdog: run too long");
    if (cycle - last_progress > IDLE_LIMIT && !test_mode) stop_run("watchdog: no transfer on any port");
  end

  // Reset asserts the port gating at once, before any clock edge.
  always @(negedge rst_n) begin
    #0.1;
    if (!rst_n && (edge_tready || result_tvalid || fetch_arvalid))
      fail("a valid or ready output stays high after rst_n falls");
  end

  // SCRIPT
  function automatic edge_beat_t stream_beat();
    edge_beat_t beat;
    if (stream_next >= STREAM_BEATS) stop_run("stream file too short");
    beat.data = stream_mem[stream_next][511:0];
    beat.tlast = stream_mem[stream_next][512];
    beat.burst_end = 1'b0;
    beat.source = FROM_CONTROLLER;
    beat.timed = 1'b0;
    beat.due = 0;
    stream_next++;
    return beat;
  endfunction

  task automatic queue_beats(int unsigned count);
    for (int unsigned index = 0; index < count; index++) begin
      edge_beat_t beat;
      beat = stream_beat();
      beat.timed = take_armed && index >= take_skip && index < take_skip + take_beats;
      edge_fifo.push_back(beat);
    end
    controller_queued += count;
    take_armed = 1'b0;
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic assert_reset(logic abandon);
    rst_n = 1'b0;
    state_shifted = 1'b0;

    // Data owed from before the reset still arrives, and the engine must ignore it.
    foreach (edge_fifo[index])
      if (edge_fifo[index].source == FROM_MEMORY) edge_fifo[index].source = STALE;
    if (abandon) abandon_step();
    else if (received.size() != 0) fail("results of an unfinished step at reset");
    received.delete();
    outstanding = 0;
    fetch_open = 1'b0;
    step_direction = DIRECTION_NONE;
    discarding = 1'b1;
    tlast_before = 1'b0;
    streamed_open = 1'b0;
    payload_left = 0;
    edge_base = '0;
    edge_beats = '0;
    rowptr_base = '0;
    fetch_id = '0;
    step_running = 1'b0;
    clear_pending = 1'b0;
    fetch_waiting = 1'b0;
    result_waiting = 1'b0;
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    release_seen = 1'b0;
    top_pulses = 0;
  endtask

  // With withdraw, the controller takes back the packet beat on offer when
  // rst_n falls, which the interface allows, so that nothing is owed ahead
  // of the restart. With ahead, it offers the next packet of its stream in
  // place of whatever was on offer, in front of the data still owed.
  task automatic apply_reset(int unsigned low_cycles, logic abandon, logic withdraw, logic ahead);
    assert_reset(abandon);
    if (withdraw) begin
      if (!edge_tvalid || edge_fifo.size() == 0 || edge_fifo[0].source != FROM_CONTROLLER)
        stop_run("no packet beat on offer to withdraw at the reset");
      void'(edge_fifo.pop_front());
      controller_queued--;
      edge_tvalid = 1'b0;
    end
    if (ahead) begin
      edge_fifo.push_front(stream_beat());
      controller_queued++;
      edge_tvalid = 1'b0;
    end
    wait_cycles(low_cycles);
    edge_hold = 0;
    result_hold = 0;
    fetch_hold = 0;
    release_reset();
  endtask

  // scan_en and scan_in change 4.5 ns after a frame's top edge, just after
  // partition 3's edge has sampled scan_en.
  //
  // With reset_inside, the reset is released in capture and scan_en is high
  // for one frame only. The two withheld frames that follow have no shift
  // pulse, so the state survives on a scan netlist as well, and the edge
  // port must open on the capture pulses alone.
  //
  // With leave_scanning as well, scan_en rises one frame before the end and
  // stays high while test_mode falls, so the engine leaves test mode inside
  // the withheld frame with its scan enable register set. The edge port then
  // opens in functional mode, and one group pulse too many on the way out
  // opens it an edge early.
  //
  // With release_at_entry, the reset covers only the two edges that every
  // group takes on entry, so the capture pulse on edge 3 is the first top
  // group edge after the release. Entered after a leave_scanning exit, it
  // shows whether frame 0 is withheld, because a missing pulse opens the edge
  // port a capture pulse late.
  localparam int INSIDE_RELEASE_CYCLE = 20;
  localparam int ENTRY_RELEASE_CYCLE = 1;
  localparam int INSIDE_SCAN_EDGE = 36;
  localparam int LEAVE_SCAN_CYCLES = 10;

  task automatic run_test_mode(int unsigned length, logic reset_inside, logic leave_scanning,
                               logic release_at_entry);
    logic [31:0] random = edge_random;
    int unsigned changes_before = frame_changes;
    int unsigned pulses_before = test_top_pulses;
    if (edge_fifo.size() != 0) stop_run("test mode entered with beats still queued");
    if (leave_scanning && (!reset_inside || length <= INSIDE_RELEASE_CYCLE + 5 || length % 5 != 1))
      stop_run($sformatf("test mode of %0d cycles cannot end in a withheld frame", length));
    if (release_at_entry && (!reset_inside || leave_scanning))
      stop_run("a release at test mode entry needs a reset inside and no scanning exit");
    result_hold = length + 20;
    fetch_hold = length + 20;
    test_mode = 1'b1;
    scan_en = 1'b0;
    if (reset_inside) assert_reset(1'b0);
    else state_shifted = 1'b1;

    for (int unsigned index = 0; index < length; index++) begin
      @(negedge clk);
      if (reset_inside && index == (release_at_entry ? ENTRY_RELEASE_CYCLE : INSIDE_RELEASE_CYCLE))
        release_reset();
      if (test_cycles >= 6 && (test_cycles - 6) % 5 == 0) begin
        if (leave_scanning && test_cycles >= length - 5) begin
          scan_en = 1'b1;
        end else if (reset_inside) begin
          scan_en = test_cycles == INSIDE_SCAN_EDGE;
        end else begin
          random = xorshift(random);
          if (random[1:0] == 0) scan_en = !scan_en;
          scan_in = random[15:8];
        end
      end
    end
    if (reset_inside && !leave_scanning && top_pulses < PORT_OPEN_EDGE)
      fail($sformatf("test mode ended %0d top group edges after the release, before the edge port was due",
                     top_pulses));
    if (leave_scanning && top_pulses + 2 >= PORT_OPEN_EDGE)
      fail($sformatf("test mode ended %0d top group edges after the release, too late to time the edge port",
                     top_pulses));

    test_mode = 1'b0;
    scan_in = '0;
    if (leave_scanning) wait_cycles(LEAVE_SCAN_CYCLES);
    scan_en = 1'b0;
    wait_cycles(10);
    $display("test mode: %0d cycles, %0d scan_frame changes, %0d top group edges", length,
             frame_changes - changes_before, test_top_pulses - pulses_before);
  endtask

  task automatic print_figure();
    int unsigned span = last_edge_cycle - first_edge_cycle + 1;
    int unsigned rate = (edges_taken * 1000) / span;
    string name;
    case (step_figure)
      1: name = "pull_edges_per_kcycle";
      2: name = "pull_random_order_edges_per_kcycle";
      3: name = "push_edges_per_kcycle";
      4: name = "pull_degree4_edges_per_kcycle";
      5: name = "pull_degree8_edges_per_kcycle";
      default: name = "pull_crowded_edges_per_kcycle";
    endcase
    $display("%0d edge records in %0d cycles of streaming", edges_taken, span);
    $display("FIGURE %s %0d", name, rate);
    if (rate < figure_floor) fail($sformatf("%s %0d is below its floor of %0d", name, rate, figure_floor));
    figure_floor = 0;
    if (step_figure == 1) begin
      $display("FIGURE pull_start_ns %0d", longint'(first_edge_time));
      $display("FIGURE pull_end_ns %0d", longint'(last_edge_time));
    end
  endtask

  initial begin
    logic [63:0] word;
    logic [55:0] argument;

    // Ports idle, reset held
    rst_n = 1'b0;
    edge_tvalid = 1'b0;
    edge_tdata = '0;
    edge_tlast = 1'b0;
    result_tready = 1'b0;
    fetch_arready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    cycle = 0;
    errors = 0;
    watchdog_limit = 100000;
    last_progress = 0;
    stream_next = 0;
    memory_tile = '0;
    edge_random = 32'h1;
    result_random = 32'h2;
    fetch_random = 32'h3;
    edge_gap = 0;
    result_stall = 0;
    fetch_stall = 0;
    response_delay = 0;
    edge_hold = 0;
    result_hold = 0;
    fetch_hold = 0;
    discarding = 1'b1;
    tlast_before = 1'b0;
    streamed_open = 1'b0;
    payload_left = 0;
    edge_base = '0;
    edge_beats = '0;
    rowptr_base = '0;
    fetch_id = '0;
    controller_queued = 0;
    controller_taken = 0;
    release_cycle = 0;
    release_seen = 1'b1;
    step_direction = DIRECTION_NONE;
    step_figure = 0;
    steps_started = 0;
    fetch_open = 1'b0;
    responses_expected = 0;
    responses_requested = 0;
    responses_taken = 0;
    edges_taken = 0;
    pull_next = '0;
    outstanding = 0;
    steps_done = 0;
    expect_next = 0;
    result_next = 0;
    step_result_beats = 0;
    step_result_records = 0;
    first_result_cycle = 0;
    last_result_cycle = 0;
    result_floor = 0;
    sweep_span_reference = 0;
    sweep_span_mode = 0;
    take_skip = 0;
    take_beats = 0;
    take_expected = 0;
    take_seen = 0;
    take_first_cycle = 0;
    take_armed = 1'b0;
    step_running = 1'b0;
    state_shifted = 1'b0;
    start_cycle = 0;
    start_timed = 1'b0;
    clear_pending = 1'b0;
    fetch_seen = 1'b0;
    result_seen = 1'b0;
    result_waiting = 1'b0;
    fetch_waiting = 1'b0;
    test_cycles = 0;
    functional_cycles = 0;
    scan_enable_low_cycles = 0;
    test_mode_sync = 2'b00;
    mode_edge = 0;
    gated = 1'b0;
    scan_held = 1'b0;
    frame_withheld = 1'b0;
    top_pulse = 1'b1;
    frame_expected = 1'b0;
    frame_changes = 0;
    test_top_pulses = 0;
    top_pulses = 0;
    restart_edge = 0;
    restart_due = 0;
    first_fetch_due = 0;
    first_result_due = 0;
    figure_floor = 0;

    begin
      string check;
      push_fetch_timed = $value$plusargs("check=%s", check) && check == "push_fetch";
    end

    // Case files
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int index = 0; index < SCRIPT_WORDS; index++) script_mem[index] = '0;
    for (int index = 0; index < REGION_WORDS; index++) region_mem[index] = '0;
    for (int index = 0; index < EXPECT_WORDS; index++) expect_mem[index] = '0;
    $readmemh({"tests/cases/", test_name, "/script.hex"}, script_mem);
    $readmemh({"tests/cases/", test_name, "/stream.hex"}, stream_mem);
    $readmemh({"tests/cases/", test_name, "/regions.hex"}, region_mem);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", test_name, "/results.hex"}, results_mem);
    $display("run %s", test_name);

    // A missing or truncated case file must not pass as an empty run
    steps_expected = 0;
    for (int index = 0; index + 1 < EXPECT_WORDS; index += 2)
      if (expect_mem[index][63:60] == KIND_SUMMARY) steps_expected++;
    if (script_mem[0][63:56] != OP_SEED || steps_expected == 0) stop_run("case files missing or empty");

    script_pc = 0;
    forever begin
      @(negedge clk);
      word = script_mem[script_pc];
      argument = word[55:0];
      case (word[63:56])
        OP_END: begin
          wait_cycles(20);
          if (edge_fifo.size() != 0) fail($sformatf("%0d edge beats never taken", edge_fifo.size()));
          if (received.size() != 0) fail("results after the last step");
          if (take_seen != take_beats) fail($sformatf("%0d of %0d timed edge beats taken", take_seen, take_beats));
          if (first_fetch_due != 0 || first_result_due != 0 || restart_due != 0)
            fail("a first access after a reset never came");
          if (steps_done == 0 || steps_done != steps_expected)
            fail($sformatf("%0d steps checked, the case has %0d", steps_done, steps_expected));
          $display("FIGURE cycles %0d", cycle);
          $display("%0d steps checked, %0d errors", steps_done, errors);
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL");
          $finish;
        end
        OP_SEND: begin
          queue_beats(argument[31:0]);
          while (controller_taken != controller_queued) @(negedge clk);
        end
        OP_QUEUE: queue_beats(argument[31:0]);
        OP_STEP: begin
          step_direction = argument[7:0];
          step_figure = argument[15:8];
          responses_expected = argument[47:16];
          responses_requested = 0;
          responses_taken = 0;
          edges_taken = 0;
          pull_next = edge_base;
          fetch_open = step_direction == DIRECTION_PULL || step_direction == DIRECTION_PUSH;
          steps_started++;
        end
        OP_WAIT_FETCH: begin
          while (responses_taken < responses_expected) @(negedge clk);
          fetch_open = 1'b0;
          if (outstanding != 0) fail($sformatf("%0d requests outstanding after the fetch phase", outstanding));
          if (step_figure != 0) print_figure();
        end
        OP_WAIT_STEPS: while (steps_done < argument[31:0]) @(negedge clk);
        OP_KNOBS: begin
          edge_gap = argument[7:0];
          result_stall = argument[15:8];
          fetch_stall = argument[23:16];
          response_delay = argument[31:24];
        end
        OP_HOLD: begin
          if (argument[0]) edge_hold = argument[39:8];
          if (argument[1]) result_hold = argument[39:8];
          if (argument[2]) fetch_hold = argument[39:8];
        end
        OP_WAIT_RESPONSES: while (responses_taken < argument[31:0]) @(negedge clk);
        OP_WAIT_RESULT_BEATS: while (step_result_beats < argument[31:0]) @(negedge clk);
        OP_WAIT_CYCLES: wait_cycles(argument[31:0]);
        OP_RESET: apply_reset(argument[15:0], argument[16], argument[17], argument[18]);
        OP_SCAN: run_test_mode(argument[31:0], argument[32], argument[33], argument[34]);
        OP_SEED: begin
          edge_random = xorshift(32'h9E3779B9 ^ argument[31:0]);
          result_random = xorshift(edge_random ^ 32'h85EBCA6B);
          fetch_random = xorshift(result_random ^ 32'hC2B2AE35);
        end
        OP_WATCHDOG: watchdog_limit = argument[31:0];
        OP_WAIT_FIFO: while (edge_fifo.size() > argument[31:0]) @(negedge clk);
        OP_MEMORY: begin
          memory_tile = argument[7:0];
          $readmemh($sformatf("tests/cases/tiles/tile%0d.hex", memory_tile), memory_mem);
        end
        OP_FLOOR: figure_floor = argument[31:0];
        OP_RESULT_FLOOR: result_floor = argument[31:0];
        OP_SWEEP_SPAN: sweep_span_mode = argument[1:0];
        OP_TAKE_SPAN: begin
          if (take_seen != take_beats) stop_run("a take span armed before the last one was taken");
          take_seen = 0;
          take_skip = argument[7:0];
          take_beats = argument[23:8];
          take_expected = argument[55:24];
          take_armed = 1'b1;
        end
        OP_FIRST_ACCESS: begin
          first_fetch_due = argument[15:0];
          first_result_due = argument[31:16];
          restart_due = argument[47:32];
        end
        default: stop_run($sformatf("unknown script word %h", word));
      endcase
      script_pc++;
    end
  end

endmodule
