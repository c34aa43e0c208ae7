// Step sequence, barrier count and step summary.
module step_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  partition_ready,
  input  logic        frontier_ready,
  output logic        engine_ready,

  input  logic        step_start,
  input  logic        frontier_loaded,
  input  logic        step_end,
  input  logic        beat_held,
  input  logic        visited_clear,
  output logic        stream_open,
  output logic        stream_open_next,        // loads the ingress's copy
  output logic [1:0]  stream_kind,
  output logic        step_finished,

  input  logic        push,
  input  logic        streamed,
  output logic        fetch_start,
  output logic        fetch_start_next,
  output logic        fetch_push,
  input  logic        fetch_done,

  input  logic [3:0]  edge_records,
  input  logic [3:0]  dropped,
  input  logic [11:0] retired,                  // three bits a partition

  output logic        sweep_start,
  input  logic [3:0]  sweep_done,
  input  logic        drained,

  output logic        flush,
  input  logic        flush_done,
  output logic        swap,
  input  logic        swap_done,
  input  logic [13:0] result_count,

  output logic        summary_request,
  output logic [59:0] summary_record,          // fields below the kind
  input  logic        summary_sent
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam logic [1:0] STREAM_PULL = 2'd0;
  localparam logic [1:0] STREAM_PUSH = 2'd1;
  localparam logic [1:0] STREAM_STREAMED = 2'd2;

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_START,
    STATE_STREAM,
    STATE_BARRIER,
    STATE_SWEEP,
    STATE_FLUSH,
    STATE_SUMMARY,
    STATE_SWAP
  } state_t;

  state_t state;

  // BARRIER COUNT
  // Rises when a record goes to the gather and falls when its update is
  // written or dropped. The three terms are registered before the sum, so
  // the count runs one cycle behind the records it covers.
  logic [3:0]  accepted;
  logic [3:0]  dropped_q;
  logic [4:0]  retired_total;
  logic [11:0] outstanding;
  logic [11:0] outstanding_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted <= 4'd0;
      dropped_q <= 4'd0;
      retired_total <= 5'd0;
    end else begin
      accepted <= edge_records;
      dropped_q <= dropped;
      retired_total <= 5'(retired[2:0]) + 5'(retired[5:3]) + 5'(retired[8:6]) + 5'(retired[11:9]);
    end
  end

  assign outstanding_next = outstanding + 12'(accepted) - 12'(dropped_q) - 12'(retired_total);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 12'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  // A zero count with nothing in the accepted register means nothing is
  // outstanding, because the count cannot go below zero. The barrier can
  // pass one cycle later than the unregistered count would allow, never
  // earlier.
  logic settled;

  assign settled = (outstanding == 12'd0) && (accepted == 4'd0);

  // VISITED CLEAR
  // A start waits until the partitions have dropped ctl_ready for the clear
  // and raised it again.
  logic visited_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      visited_wait <= 1'b0;
    end else if (visited_clear) begin
      visited_wait <= 1'b1;
    end else if (partition_ready == 4'b0000) begin
      visited_wait <= 1'b0;
    end
  end

  // SEQUENCE
  // stream_open is kept as its own register, equal to state == STATE_STREAM,
  // because it heads the ingress decode path.
  logic       frontier_load;
  logic [3:0] swept;

  assign engine_ready = (state != STATE_INIT);
  assign flush = (state == STATE_FLUSH);
  assign swap = (state == STATE_SWAP);
  assign summary_request = (state == STATE_SUMMARY);
  assign fetch_push = push;

  always_comb begin
    stream_open_next = stream_open;
    if (!reset_n) begin
      stream_open_next = 1'b0;
    end else if ((state == STATE_START) && (partition_ready == 4'b1111) && !visited_wait) begin
      stream_open_next = 1'b1;
    end else if ((state == STATE_STREAM) &&
                 ((stream_kind == STREAM_STREAMED) ? step_end : (fetch_done && !beat_held))) begin
      stream_open_next = 1'b0;
    end
  end

  // Fetch reads the first queue word of a push step a cycle ahead of its start
  assign fetch_start_next = (state == STATE_START) && (partition_ready == 4'b1111) && !visited_wait && !streamed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_INIT;
      stream_kind <= STREAM_PULL;
      frontier_load <= 1'b0;
      swept <= 4'd0;
      fetch_start <= 1'b0;
      sweep_start <= 1'b0;
      step_finished <= 1'b0;
      stream_open <= 1'b0;
    end else begin
      fetch_start <= 1'b0;
      sweep_start <= 1'b0;
      step_finished <= 1'b0;
      swept <= swept | sweep_done;
      case (state)
        STATE_INIT: begin
          if ((partition_ready == 4'b1111) && frontier_ready) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (step_start) begin
            state <= STATE_START;
          end else if (frontier_loaded) begin
            frontier_load <= 1'b1;
            state <= STATE_FLUSH;
          end
        end
        STATE_START: begin
          if ((partition_ready == 4'b1111) && !visited_wait) begin
            frontier_load <= 1'b0;
            if (streamed) begin
              stream_kind <= STREAM_STREAMED;
            end else begin
              stream_kind <= push ? STREAM_PUSH : STREAM_PULL;
              fetch_start <= 1'b1;
            end
            stream_open <= 1'b1;
            state <= STATE_STREAM;
          end
        end
        STATE_STREAM: begin
          if ((stream_kind == STREAM_STREAMED) ? step_end : (fetch_done && !beat_held)) begin
            stream_open <= 1'b0;
            state <= STATE_BARRIER;
          end
        end
        STATE_BARRIER: begin
          if (settled && !beat_held) begin
            sweep_start <= 1'b1;
            swept <= 4'd0;
            state <= STATE_SWEEP;
          end
        end
        STATE_SWEEP: begin
          if ((swept == 4'b1111) && drained) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          if (flush_done && frontier_load) begin
            state <= STATE_SWAP;
          end else if (flush_done) begin
            state <= STATE_SUMMARY;
          end
        end
        STATE_SUMMARY: begin
          if (summary_sent) begin
            state <= STATE_SWAP;
          end
        end
        default: begin
          if (swap_done) begin
            step_finished <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // SUMMARY
  logic [31:0] applied;
  logic [11:0] step_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied <= 32'd0;
      step_number <= 12'd0;
    end else if (state == STATE_START) begin
      applied <= 32'd0;
    end else begin
      applied <= applied + 32'(retired_total);
      if (summary_sent) begin
        step_number <= step_number + 12'd1;
      end
    end
  end

  assign summary_record = {step_number, applied, (result_count > 14'd1024), (stream_kind == STREAM_PUSH), result_count};

  // RETIREMENT LATENCY
  // A record accepted with nothing else outstanding must be written or
  // dropped by cycle 14 after its handshake. Its write shows here three
  // cycles later, through the partition's output register, the link and the
  // count's input register, so the bound is 17 with probe_age equal to the
  // cycle number.
  logic       probing;
  logic [4:0] probe_age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probing <= 1'b0;
      probe_age <= 5'd0;
    end else if (!probing) begin
      probing <= (accepted == 4'd1) && (outstanding == 12'd0);
      probe_age <= 5'd4;
    end else begin
      probing <= (accepted == 4'd0) && (outstanding_next != 12'd0);
      probe_age <= probe_age + 5'd1;
    end
  end

  // The check starts once the reset has reached this unit, because until
  // then reset_n and the probe hold their power-up values. The flag is
  // check-only and has no reset, so its start value is given here.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_applied && reset_n && probing) begin
      assert (probe_age <= 5'd17);
    end
  end

endmodule
