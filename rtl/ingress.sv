// Edge stream port, record decode and configuration packets.
module ingress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         edge_tvalid,
  input  logic [511:0] edge_tdata,
  input  logic         edge_tlast,
  output logic         edge_ready,              // edge_tready before the port's reset gate
  input  logic         port_open_next,

  output logic [1:0]   semiring,
  output logic         mask,
  output logic [1:0]   direction,
  output logic [13:0]  threshold,
  output logic [29:0]  edge_base,
  output logic [23:0]  edge_beats,
  output logic [29:0]  rowptr_base,
  output logic [3:0]   fetch_id,
  output logic         visited_clear,

  input  logic         engine_ready,
  input  logic         stream_open,
  input  logic         stream_open_next,
  input  logic [1:0]   stream_kind,             // 0 pull, 1 push, 2 streamed
  input  logic         step_finished,
  output logic         step_start,
  output logic         step_end,
  output logic         frontier_loaded,
  output logic         beat_held,
  output logic [3:0]   edge_records,

  input  logic         owed_after,              // fetch beats still owed after this edge
  input  logic         request_rowptr,
  input  logic [2:0]   request_slot,            // record of the requested vertex in its row-pointer beat
  input  logic [25:0]  head_vertex,             // two oldest fetch requests
  input  logic [1:0]   head_rowptr,
  input  logic         head_pop,
  output logic         response_beat,
  output logic         rowptr_valid,
  output logic [31:0]  rowptr_first,
  output logic [13:0]  rowptr_degree,

  input  logic [1:0]   gather_count,
  output logic         gather_valid,
  output logic [7:0]   lane_valid,
  output logic [103:0] lane_source,
  output logic [103:0] lane_destination,
  output logic [63:0]  lane_weight,
  output logic         vector_write,
  output logic [7:0]   vector_row,
  output logic [511:0] vector_data,

  output logic         bitmap_read,
  output logic [6:0]   bitmap_address,
  input  logic [63:0]  bitmap_data,
  output logic         load_valid,
  output logic [12:0]  load_vertex,
  input  logic         load_take
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // STREAM COPY
  // The decode starts from this unit's own copy of stream_open, because
  // step_control sits too far away for the record paths into the gather
  // and the distributor.
  logic stream_local;

  (* keep *) always_ff @(posedge clk) begin
    stream_local <= stream_open_next;
  end

  localparam logic [3:0] KIND_EDGE = 4'd1;
  localparam logic [3:0] KIND_CONFIG = 4'd3;
  localparam logic [3:0] KIND_STEP_END = 4'd4;

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_VECTOR = 8'h02;
  localparam logic [7:0] OP_FRONTIER = 8'h03;
  localparam logic [7:0] OP_START = 8'h04;
  localparam logic [7:0] OP_RESTART = 8'h05;

  localparam logic [1:0] STREAM_PUSH = 2'd1;
  localparam logic [1:0] STREAM_STREAMED = 2'd2;

  typedef enum logic [2:0] {
    MODE_INIT,
    MODE_DISCARD,
    MODE_CONFIG,
    MODE_VECTOR,
    MODE_FRONTIER,
    MODE_STEP
  } mode_t;

  mode_t mode;
  mode_t mode_next;

  // INGRESS REGISTER
  logic         handshake;
  logic         beat_valid;
  logic [511:0] beat;
  logic         beat_leave;

  assign handshake = edge_tvalid && edge_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= handshake || (beat_valid && !beat_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      beat <= edge_tdata;
    end
  end

  // PACKET FRAMING
  // Only a whole one-beat packet ends the discard state: a beat with
  // edge_tlast high that directly follows another beat taken with edge_tlast
  // high. Both flags are cleared by the reset, so the first beat taken after
  // a release never counts as the start of a packet. Fetch data carries
  // edge_tlast low, and the rest of an interrupted packet has it high on its
  // last beat only, so nothing that drains after a reset is a whole one-beat
  // packet.
  logic beat_last;                              // edge_tlast of the beat held
  logic beat_first;                             // the beat taken before it had edge_tlast high

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_last <= 1'b0;
      beat_first <= 1'b0;
    end else if (handshake) begin
      beat_last <= edge_tlast;
      beat_first <= beat_last;
    end
  end

  // The edge records to apply are found on the port and registered with the
  // beat, because found on the register they held up the merge in the
  // gather. A beat taken while the oldest fetch request pops answers the
  // second one. It never answers a request created in the same cycle,
  // because a response follows its request's address handshake.
  logic [7:0] record_edge;

  always_ff @(posedge clk) begin
    if (handshake) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic       is_edge;
        logic [1:0] requested;
        is_edge = (edge_tdata[64*lane+60 +: 4] == KIND_EDGE);
        for (int request = 0; request < 2; request++) begin
          requested[request] = !head_rowptr[request] && (edge_tdata[64*lane +: 13] == head_vertex[13*request +: 13]);
        end
        if (stream_kind == STREAM_PUSH) begin
          record_edge[lane] <= is_edge && (head_pop ? requested[1] : requested[0]);
        end else begin
          record_edge[lane] <= is_edge;
        end
      end
    end
  end

  assign beat_held = beat_valid;

  // HEADER FIELDS
  logic        header;
  logic [7:0]  opcode;
  logic [7:0]  register_address;
  logic [29:0] value;                           // bits 31 and 30 are never used

  assign header = (beat[63:60] == KIND_CONFIG);
  assign opcode = beat[7:0];
  assign register_address = beat[15:8];
  assign value = beat[45:16];

  // PAYLOAD COUNTERS
  logic [7:0]  vector_count;
  logic [7:0]  vector_count_next;
  logic [13:0] frontier_remaining;
  logic [4:0]  frontier_entry;
  logic [4:0]  frontier_entry_next;
  logic        frontier_beat_done;

  assign load_valid = beat_valid && (mode == MODE_FRONTIER);
  assign frontier_entry_next = frontier_entry + 5'd1;
  assign frontier_beat_done = load_take && ((frontier_entry == 5'd31) || (frontier_remaining == 14'd1));

  always_comb begin
    if (beat_valid && (mode == MODE_CONFIG) && header && (opcode == OP_VECTOR)) begin
      vector_count_next = 8'd0;
    end else if (beat_valid && (mode == MODE_VECTOR)) begin
      vector_count_next = vector_count + 8'd1;
    end else begin
      vector_count_next = vector_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      vector_count <= 8'd0;
      frontier_entry <= 5'd0;
      frontier_remaining <= 14'd0;
    end else begin
      vector_count <= vector_count_next;
      if (beat_valid && (mode == MODE_CONFIG) && header && (opcode == OP_FRONTIER)) begin
        frontier_remaining <= value[13:0];
        frontier_entry <= 5'd0;
      end else if (load_take) begin
        frontier_remaining <= frontier_remaining - 14'd1;
        frontier_entry <= frontier_entry_next;
      end
    end
  end

  // The vertex on offer is kept in its own register, loaded from the port
  // with a new beat and from the next entry on each take, so that the
  // frontier never waits for the entry select. A frontier payload beat is
  // only taken once the previous one has left.
  always_ff @(posedge clk) begin
    if (handshake) begin
      load_vertex <= edge_tdata[12:0];
    end else if (load_take) begin
      load_vertex <= beat[16*frontier_entry_next +: 13];
    end
  end

  // The bitmap word for a payload beat is read while the beat is still on
  // the port, so that the masked beat can be written from this register.
  assign bitmap_read = (mode_next == MODE_VECTOR);
  assign bitmap_address = vector_count_next[7:1];

  // VECTOR PAYLOAD
  logic [15:0] zero;
  logic [31:0] members;

  assign zero = (semiring == 2'd0) ? 16'hFFFF : 16'h0000;
  assign members = vector_count[0] ? bitmap_data[63:32] : bitmap_data[31:0];

  assign vector_write = beat_valid && (mode == MODE_VECTOR);
  assign vector_row = vector_count;

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      vector_data[16*entry +: 16] = members[entry] ? beat[16*entry +: 16] : zero;
    end
  end

  // RECORD DECODE
  logic       streaming;
  logic       response;
  logic       rowptr_beat;
  logic       step_leave;
  logic [7:0] step_end_records;

  assign streaming = beat_valid && (mode == MODE_STEP) && stream_local;
  assign response = streaming && (stream_kind != STREAM_STREAMED);
  assign rowptr_beat = (stream_kind == STREAM_PUSH) && request_rowptr;

  // The step's own release term is used wherever the mode is already known
  // to be MODE_STEP. That keeps the frontier load handshake out of the
  // decode paths into gather, fetch and the barrier count.
  assign step_leave = beat_valid && stream_local && (gather_count != 2'd2);

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_source[13*lane +: 13] = beat[64*lane +: 13];
      lane_destination[13*lane +: 13] = beat[64*lane+13 +: 13];
      lane_weight[8*lane +: 8] = beat[64*lane+26 +: 8];
      lane_valid[lane] = streaming && record_edge[lane];
      step_end_records[lane] = (beat[64*lane+60 +: 4] == KIND_STEP_END);
    end
  end

  // Only the record of the requested vertex is read from a row-pointer beat
  assign rowptr_valid = step_leave && response && rowptr_beat;
  assign rowptr_first = beat[64*request_slot+13 +: 32];
  assign rowptr_degree = beat[64*request_slot+45 +: 14];

  assign response_beat = step_leave && response;
  assign gather_valid = step_leave && streaming && (lane_valid != 8'h00);
  assign step_end = step_leave && streaming && (stream_kind == STREAM_STREAMED) && (step_end_records != 8'h00);

  always_comb begin
    edge_records = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      edge_records = edge_records + 4'(lane_valid[lane] && step_leave);
    end
  end

  // BEAT RELEASE
  always_comb begin
    case (mode)
      MODE_FRONTIER: beat_leave = beat_valid && frontier_beat_done;
      MODE_STEP:     beat_leave = step_leave;
      MODE_INIT:     beat_leave = 1'b0;
      default:       beat_leave = beat_valid;
    endcase
  end

  // CONFIGURATION
  logic config_beat;

  assign config_beat = beat_valid && (mode == MODE_CONFIG) && header;
  assign step_start = config_beat && (opcode == OP_START);
  assign frontier_loaded = (config_beat && (opcode == OP_FRONTIER) && (value[13:0] == 14'd0))
                        || ((mode == MODE_FRONTIER) && load_take && (frontier_remaining == 14'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      semiring <= 2'd0;
      mask <= 1'b0;
      direction <= 2'd0;
      threshold <= 14'd0;
      edge_base <= 30'd0;
      edge_beats <= 24'd0;
      rowptr_base <= 30'd0;
      fetch_id <= 4'd0;
      visited_clear <= 1'b0;
    end else begin
      visited_clear <= 1'b0;
      if (config_beat && (opcode == OP_WRITE)) begin
        case (register_address)
          8'h00: semiring <= value[1:0];
          8'h01: mask <= value[0];
          8'h02: direction <= value[1:0];
          8'h03: threshold <= value[13:0];
          8'h04: edge_base <= value[29:0];
          8'h05: edge_beats <= value[23:0];
          8'h06: rowptr_base <= value[29:0];
          8'h07: fetch_id <= value[3:0];
          8'h08: visited_clear <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // MODE
  // Codes 6 and 7 are never loaded
  /* verilator lint_off CASEINCOMPLETE */
  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_INIT: begin
        if (engine_ready) begin
          mode_next = MODE_DISCARD;
        end
      end
      MODE_DISCARD: begin
        if (beat_valid && beat_first && beat_last && header && (opcode == OP_RESTART)) begin
          mode_next = MODE_CONFIG;
        end
      end
      MODE_CONFIG: begin
        if (config_beat) begin
          case (opcode)
            OP_VECTOR:   mode_next = MODE_VECTOR;
            OP_FRONTIER: begin
              if (value[13:0] == 14'd0) begin
                mode_next = MODE_STEP;
              end else begin
                mode_next = MODE_FRONTIER;
              end
            end
            OP_START:    mode_next = MODE_STEP;
            default:     ;
          endcase
        end
      end
      MODE_VECTOR: begin
        if (beat_valid && (vector_count == 8'd255)) begin
          mode_next = MODE_CONFIG;
        end
      end
      MODE_FRONTIER: begin
        if (load_take && (frontier_remaining == 14'd1)) begin
          mode_next = MODE_STEP;
        end
      end
      MODE_STEP: begin
        if (step_finished) begin
          mode_next = MODE_CONFIG;
        end
      end
    endcase
  end
  /* verilator lint_on CASEINCOMPLETE */

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= MODE_INIT;
    end else begin
      mode <= mode_next;
    end
  end

  // READY
  // A start packet and a step end are seen on the port itself, because the
  // beat behind them must not be taken before the step has run.
  logic port_start;
  logic port_step_end;
  logic beat_valid_next;
  logic stream_room;

  assign port_start = (edge_tdata[63:60] == KIND_CONFIG) && (edge_tdata[7:0] == OP_START);

  always_comb begin
    port_step_end = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      port_step_end = port_step_end || (edge_tdata[64*lane+60 +: 4] == KIND_STEP_END);
    end
  end

  assign beat_valid_next = handshake || (beat_valid && !beat_leave);

  // A streamed step takes nothing after the beat that carries its step end
  logic stream_closed;
  logic stream_closed_next;

  assign stream_closed_next = (mode_next == MODE_STEP) && (stream_closed || (handshake && port_step_end));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_closed <= 1'b0;
    end else begin
      stream_closed <= stream_closed_next;
    end
  end

  // The gather queue count is taken before this cycle's issue, which can
  // only leave more room than assumed.
  assign stream_room = !beat_valid_next || ((2'(gather_count) + 2'(beat_leave)) < 2'd2);

  logic ready_next;

  always_comb begin
    case (mode_next)
      MODE_DISCARD,
      MODE_VECTOR:   ready_next = 1'b1;
      MODE_CONFIG:   ready_next = !(handshake && port_start);
      MODE_FRONTIER: ready_next = !beat_valid_next;
      MODE_STEP: begin
        if (stream_kind == STREAM_STREAMED) begin
          ready_next = stream_local && stream_room && !stream_closed_next;
        end else begin
          ready_next = stream_local && stream_room && owed_after;
        end
      end
      default:       ready_next = 1'b0;
    endcase
  end

  // The port's own open term is folded in here, so that only rst_n is left
  // to gate edge_tready at the pin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge_ready <= 1'b0;
    end else begin
      edge_ready <= ready_next && port_open_next;
    end
  end

  // CONTROL CHECKS
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_applied && reset_n) begin
      assert (stream_local == stream_open);
    end
  end

endmodule
