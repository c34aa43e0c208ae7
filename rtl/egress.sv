// Result buffers, result beats and the step summary.
module egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   res_valid,               // two lanes a partition, partition 0 lowest
  input  logic [87:0]  res_vertex,
  input  logic [127:0] res_value,
  output logic [7:0]   res_credit,

  output logic [7:0]   offer_valid,             // transfer stage to the frontier
  output logic [103:0] offer_vertex,
  input  logic [7:0]   offer_credit,            // the frontier's takes, one cycle late

  input  logic         summary_request,
  input  logic [59:0]  summary_record,          // summary fields below the kind
  output logic         summary_sent,
  output logic         drained,

  input  logic         port_open_next,
  output logic         result_open,             // result_tvalid before the port's reset gate
  input  logic         result_tready,
  output logic [511:0] result_tdata,
  output logic         result_tlast
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam logic [3:0] KIND_RESULT = 4'd5;

  typedef struct packed {
    logic [10:0] vertex;
    logic [15:0] value;
  } result_t;

  // RESULT BUFFERS
  // Each partition holds its 16 credits' worth of results in two banks of
  // eight, written and read alternately, so that results keep the
  // partition's ascending order and two move each way a cycle.
  result_t    store [4][2][8];
  logic [3:0] write_sequence [4];
  logic       oldest_bank [4];                  // bank of the oldest result
  logic [2:0] bank_read [4][2];                 // next read index of each bank
  logic [4:0] fill [4];
  result_t    head [4][2];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      result_t bank_head [2];
      for (int bank = 0; bank < 2; bank++) begin
        bank_head[bank] = store[part][bank][bank_read[part][bank]];
      end
      head[part][0] = bank_head[oldest_bank[part]];
      head[part][1] = bank_head[!oldest_bank[part]];
    end
  end

  // TRANSFER STAGE
  // The two oldest results of a partition move to the frontier's offer
  // queue through a register at each end, against credits for its entries,
  // so no path runs from here through the frontier's take logic. The
  // frontier returns a credit for each result it takes, one cycle after the
  // take. Eight credits cover the four-cycle loop at two results a cycle.
  localparam logic [3:0] OFFER_CREDITS = 4'd8;  // equal to the frontier's OFFER_DEPTH

  logic [3:0]  credit [4];
  logic [7:0]  send;
  logic        beat_open;
  logic [10:0] transfer_vertex [4][2];
  logic [1:0]  arrived [4];
  logic [4:0]  filled [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      send[2*part] = beat_open && (fill[part] != 5'd0) && (credit[part] != 4'd0);
      send[2*part+1] = send[2*part] && (fill[part] > 5'd1) && (credit[part] > 4'd1);
      arrived[part] = 2'(res_valid[2*part]) + 2'(res_valid[2*part+1]);
      filled[part] = fill[part] + 5'(arrived[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offer_valid <= 8'h00;
      for (int part = 0; part < 4; part++) begin
        credit[part] <= OFFER_CREDITS;
      end
    end else begin
      offer_valid <= send;
      for (int part = 0; part < 4; part++) begin
        credit[part] <= credit[part] - 4'(send[2*part]) - 4'(send[2*part+1])
                      + 4'(offer_credit[2*part]) + 4'(offer_credit[2*part+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      transfer_vertex[part][0] <= head[part][0].vertex;
      transfer_vertex[part][1] <= head[part][1].vertex;
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      offer_vertex[26*part +: 13] = {2'(part), transfer_vertex[part][0]};
      offer_vertex[26*part+13 +: 13] = {2'(part), transfer_vertex[part][1]};
    end
  end

  // A step's results are all in the next frontier once the buffers, the
  // transfer stage and the offer queues are empty.
  always_comb begin
    drained = (offer_valid == 8'h00);
    for (int part = 0; part < 4; part++) begin
      drained = drained && (fill[part] == 5'd0) && (credit[part] == OFFER_CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      logic [2:0] next_index;
      result_t    lane_result [2];
      next_index = write_sequence[part][3:1] + 3'(write_sequence[part][0]);
      lane_result[0] = {res_vertex[22*part +: 11], res_value[32*part +: 16]};
      lane_result[1] = {res_vertex[22*part+11 +: 11], res_value[32*part+16 +: 16]};
      // The first arrival goes to the bank of write_sequence, and a second
      // one, always lane 1, to the other bank
      for (int bank = 0; bank < 2; bank++) begin
        logic       first_bank;
        logic       write;
        logic [2:0] index;
        result_t    data;
        first_bank = (write_sequence[part][0] == 1'(bank));
        write = first_bank ? (res_valid[2*part +: 2] != 2'b00) : (res_valid[2*part +: 2] == 2'b11);
        index = first_bank ? write_sequence[part][3:1] : next_index;
        data = (first_bank && res_valid[2*part]) ? lane_result[0] : lane_result[1];
        if (write) begin
          store[part][bank][index] <= data;
        end
      end
    end
  end

  // A send on lane 1 always comes with one on lane 0
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (!reset_n) begin
        write_sequence[part] <= 4'd0;
        oldest_bank[part] <= 1'b0;
        bank_read[part][0] <= 3'd0;
        bank_read[part][1] <= 3'd0;
        fill[part] <= 5'd0;
      end else begin
        write_sequence[part] <= write_sequence[part] + 4'(arrived[part]);
        if (send[2*part+1]) begin
          bank_read[part][0] <= bank_read[part][0] + 3'd1;
          bank_read[part][1] <= bank_read[part][1] + 3'd1;
          fill[part] <= filled[part] - 5'd2;
        end else if (send[2*part]) begin
          oldest_bank[part] <= !oldest_bank[part];
          bank_read[part][oldest_bank[part]] <= bank_read[part][oldest_bank[part]] + 3'd1;
          fill[part] <= filled[part] - 5'd1;
        end else begin
          fill[part] <= filled[part];
        end
      end
    end
  end

  assign res_credit = send;

  // RESULT BEAT
  // Only the variable fields are registered. Kinds and the zero fields of
  // the records are formed at the port.
  localparam logic [3:0] KIND_SUMMARY = 4'd6;

  typedef struct packed {
    logic [7:0]       slot_valid;
    logic             last;
    logic [59:0]      first_fields;             // slot 0, wide enough for the summary
    logic [7:1][28:0] slot_fields;
  } beat_t;

  beat_t offered_beat;
  logic  offering;

  assign summary_sent = summary_request && beat_open && drained;
  assign offering = (send != 8'h00) || summary_sent;

  always_comb begin
    offered_beat.slot_valid = summary_sent ? 8'h01 : send;
    offered_beat.last = summary_sent;
    offered_beat.first_fields = summary_sent ? summary_record : {31'd0, head[0][0].value, 2'd0, head[0][0].vertex};
    for (int slot = 1; slot < 8; slot++) begin
      offered_beat.slot_fields[slot] = {head[slot/2][slot%2].value, 2'(slot/2), head[slot/2][slot%2].vertex};
    end
  end

  // OUTPUT BEATS
  // Two beat registers in a ring. A free register loads the offered beat in
  // every cycle and keeps the one of the cycle that offers it, so each
  // register's load enable is a registered free flag and never waits for
  // result_tready or a send. beat_open depends on registers alone.
  beat_t      beats [2];
  logic [1:0] beat_valid;
  logic [1:0] beat_free;                        // inverse of beat_valid, the load enables
  logic       write_beat;
  logic       read_beat;
  logic       result_valid;
  logic       consumed;
  logic [1:0] valid_next;
  logic       read_next;

  assign beat_open = (beat_valid != 2'b11);
  assign result_valid = beat_valid[read_beat];
  assign consumed = result_valid && result_tready;
  assign read_next = read_beat ^ consumed;

  always_comb begin
    valid_next = beat_valid;
    if (consumed) begin
      valid_next[read_beat] = 1'b0;
    end
    if (offering) begin
      valid_next[write_beat] = 1'b1;
    end
  end

  // result_open is a copy of the output beat's valid with the port's open
  // term folded in, so that only rst_n gates it at the pin.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 2'b00;
      beat_free <= 2'b11;
      write_beat <= 1'b0;
      read_beat <= 1'b0;
      result_open <= 1'b0;
    end else begin
      beat_valid <= valid_next;
      beat_free <= ~valid_next;
      write_beat <= write_beat ^ offering;
      read_beat <= read_next;
      result_open <= valid_next[read_next] && port_open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (beat_free[slot]) begin
        beats[slot] <= offered_beat;
      end
    end
  end

  beat_t result_beat;

  assign result_beat = beats[read_beat];

  // The beat registers take no reset, so tlast is masked while no beat is
  // valid to keep it known after reset.
  assign result_tlast = result_beat.last && result_valid;

  always_comb begin
    result_tdata = 512'd0;
    if (result_beat.slot_valid[0]) begin
      result_tdata[63:0] = {result_beat.last ? KIND_SUMMARY : KIND_RESULT, result_beat.first_fields};
    end
    for (int slot = 1; slot < 8; slot++) begin
      if (result_beat.slot_valid[slot]) begin
        result_tdata[64*slot +: 64] = {KIND_RESULT, 31'd0, result_beat.slot_fields[slot]};
      end
    end
  end

endmodule
