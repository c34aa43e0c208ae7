// Source vector banks and the merged, in-order source read of each beat.
module gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_shift,
  input  logic [1:0]   semiring,

  input  logic         in_valid,
  input  logic [7:0]   in_lane_valid,
  input  logic [103:0] in_source,
  input  logic [103:0] in_destination,
  input  logic [63:0]  in_weight,
  output logic [1:0]   count,                   // beats waiting in the queue

  input  logic         room,                    // every lane buffer can take one more beat
  output logic         issue_last,

  input  logic         vector_write,
  input  logic [7:0]   vector_row,
  input  logic [511:0] vector_data,

  output logic         out_valid,
  output logic [7:0]   out_update,
  output logic [103:0] out_destination,
  output logic [127:0] out_value,
  output logic [63:0]  out_weight,
  output logic [3:0]   dropped
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Lane fields kept with a beat after decode
  typedef struct packed {
    logic [2:0]  bank;
    logic [1:0]  entry;
    logic [12:0] destination;
    logic [7:0]  weight;
  } lane_t;

  typedef struct packed {
    logic [7:0]      valid;
    logic [7:0]      pending;
    logic [7:0][7:0] row;
    logic [27:0]     same_word;                 // lane pairs i < j, row by row
    lane_t [7:0]     lanes;
  } beat_t;

  // MERGE
  // Records of one beat that share src[12:2] are served by one bank read.
  // A read is led by the lowest lane still waiting in its bank, so only the
  // pairs with a higher second lane are kept.
  function automatic int pair_index(int lane, int other);
    return lane * 7 - (lane * (lane - 1)) / 2 + (other - lane - 1);
  endfunction

  beat_t incoming;

  for (genvar lane = 0; lane < 8; lane++) begin : g_incoming
    assign incoming.row[lane] = in_source[13*lane+5 +: 8];
    assign incoming.lanes[lane].bank = in_source[13*lane+2 +: 3];
    assign incoming.lanes[lane].entry = in_source[13*lane +: 2];
    assign incoming.lanes[lane].destination = in_destination[13*lane +: 13];
    assign incoming.lanes[lane].weight = in_weight[8*lane +: 8];
    for (genvar other = lane + 1; other < 8; other++) begin : g_pair
      assign incoming.same_word[pair_index(lane, other)] = (in_source[13*lane+2 +: 11] == in_source[13*other+2 +: 11]);
    end
  end

  assign incoming.valid = in_lane_valid;
  assign incoming.pending = in_lane_valid;

  // QUEUE
  // Two beats, kept in place with a read pointer. An empty queue is
  // bypassed, and a beat enters it only when it needs more than one read of
  // some bank or the lane buffers are full. Only the pending mask of a
  // stored beat changes.
  beat_t      slots [2];
  logic [7:0] slot_pending [2];
  logic       read_slot;
  logic       write_slot;
  beat_t      head;
  logic       from_queue;

  always_comb begin
    head = from_queue ? slots[read_slot] : incoming;
    if (from_queue) begin
      head.pending = slot_pending[read_slot];
    end
  end

  // ISSUE
  logic       issue;
  logic [7:0] bank_enable;
  logic [7:0] bank_row [8];
  logic [7:0] served;
  logic [7:0] remaining;

  assign issue = room && (from_queue || in_valid);

  always_comb begin
    served = 8'h00;
    for (int bank = 0; bank < 8; bank++) begin
      logic [7:0] asking;
      logic [7:0] first;
      logic [7:0] word_lanes;
      for (int lane = 0; lane < 8; lane++) begin
        asking[lane] = head.pending[lane] && (head.lanes[lane].bank == 3'(bank));
      end
      first = asking & (~asking + 8'd1);
      word_lanes = 8'h00;
      bank_row[bank] = 8'h00;
      for (int lane = 0; lane < 8; lane++) begin
        if (first[lane]) begin
          word_lanes[lane] = 1'b1;
          for (int other = lane + 1; other < 8; other++) begin
            word_lanes[other] = head.same_word[pair_index(lane, other)];
          end
          bank_row[bank] = bank_row[bank] | head.row[lane];
        end
      end
      bank_enable[bank] = issue && (asking != 8'h00);
      if (issue) begin
        served = served | (asking & word_lanes);
      end
    end
  end

  assign remaining = head.pending & ~served;

  // A beat is done with this read exactly when no two of its pending lanes
  // want different words of one bank. This pairwise form gives issue_last
  // without waiting for the merge above.
  logic conflict;

  always_comb begin
    conflict = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = lane + 1; other < 8; other++) begin
        if (head.pending[lane] && head.pending[other]
            && (head.lanes[lane].bank == head.lanes[other].bank)
            && !head.same_word[pair_index(lane, other)]) begin
          conflict = 1'b1;
        end
      end
    end
  end

  assign issue_last = issue && !conflict;

  // from_queue is count != 0 in a register of its own, so that its fanout
  // over the head select stays off count, which the ingress reads.
  logic       store;
  logic [1:0] count_next;

  assign store = in_valid && (from_queue || !issue_last);
  assign count_next = count + 2'(store) - 2'(from_queue && issue_last);

  // A slot that holds no beat loads the incoming beat in every cycle, and
  // keeps it once the store counts it, so the load enables are registered
  // flags. The pending mask of a held beat also loads while it is the head.
  // The ingress sends no beat while both slots are held.
  logic       read_slot_next;
  logic [1:0] slot_open;
  logic [1:0] pending_open;

  assign read_slot_next = read_slot ^ (from_queue && issue_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      from_queue <= 1'b0;
      read_slot <= 1'b0;
      write_slot <= 1'b0;
      slot_open <= 2'b11;
      pending_open <= 2'b11;
    end else begin
      count <= count_next;
      from_queue <= (count_next != 2'd0);
      read_slot <= read_slot_next;
      if (store) begin
        write_slot <= !write_slot;
      end
      for (int slot = 0; slot < 2; slot++) begin
        slot_open[slot] <= (count_next == 2'd0) || ((count_next == 2'd1) && (read_slot_next != 1'(slot)));
        pending_open[slot] <= (count_next != 2'd2) || (read_slot_next == 1'(slot));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_open[slot]) begin
        slots[slot] <= incoming;
      end
      if (pending_open[slot]) begin
        if (from_queue && (read_slot == 1'(slot))) begin
          slot_pending[slot] <= remaining;
        end else begin
          slot_pending[slot] <= from_queue ? incoming.pending : remaining;
        end
      end
    end
  end

  // BANKS
  logic        read_enable [8];
  logic [7:0]  read_row [8];
  logic [63:0] read_data [8];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!reset_n) begin
        read_enable[bank] <= 1'b0;
      end else begin
        read_enable[bank] <= bank_enable[bank];
      end
      read_row[bank] <= bank_row[bank];
    end
  end

  // Vector loads write row k of every bank while no step runs
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_256x64 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_shift (scan_shift),
      .enable     (read_enable[bank] || vector_write),
      .write      (vector_write),
      .address    (vector_write ? vector_row : read_row[bank]),
      .write_data (vector_data[64*bank +: 64]),
      .read_data  (read_data[bank])
    );
  end

  // READ PIPELINE
  // Lane fields follow the read: address at the macro pins, read data out
  // of the macro, then registered read data.
  logic       access_valid;
  logic       access_last;
  logic [7:0] access_served;
  logic [7:0] access_lanes_valid;
  lane_t      access_lanes [8];

  logic       array_valid;
  logic       array_last;
  logic [7:0] array_served;
  logic [7:0] array_lanes_valid;
  lane_t      array_lanes [8];

  logic        data_valid;
  logic        data_last;
  logic [7:0]  data_served;
  logic [7:0]  data_lanes_valid;
  lane_t       data_lanes [8];
  logic [63:0] data_word [8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      array_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      array_valid <= access_valid;
      data_valid <= array_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_last <= issue_last;
    access_served <= served;
    access_lanes_valid <= head.valid;
    array_last <= access_last;
    array_served <= access_served;
    array_lanes_valid <= access_lanes_valid;
    data_last <= array_last;
    data_served <= array_served;
    data_lanes_valid <= array_lanes_valid;
    for (int lane = 0; lane < 8; lane++) begin
      access_lanes[lane] <= head.lanes[lane];
      array_lanes[lane] <= access_lanes[lane];
      data_lanes[lane] <= array_lanes[lane];
    end
    for (int bank = 0; bank < 8; bank++) begin
      data_word[bank] <= read_data[bank];
    end
  end

  // SOURCE VALUES
  // Values of a beat that needs several reads are held until its last one
  logic [15:0] zero;
  logic [15:0] lane_value [8];
  logic [15:0] value_held [8];

  assign zero = (semiring == 2'd0) ? 16'hFFFF : 16'h0000;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] word;
      word = data_word[data_lanes[lane].bank];
      if (data_served[lane]) begin
        lane_value[lane] = word[16*data_lanes[lane].entry +: 16];
      end else begin
        lane_value[lane] = value_held[lane];
      end
    end
  end

  // Each lane's zero flag is registered with the read data, so the drop
  // waits for no select, because the room and barrier counts downstream
  // depend on it. A lane with no read in a beat keeps its flag. A lane is
  // served only by an issued read, so the served mask alone enables the
  // hold registers.
  logic lane_zero [8];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (array_served[lane]) begin
        lane_zero[lane] <= (read_data[array_lanes[lane].bank][16*array_lanes[lane].entry +: 16] == zero);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (data_served[lane]) begin
        value_held[lane] <= lane_value[lane];
      end
    end
  end

  // RETIREMENT
  // An edge whose source holds the semiring's zero is dropped here
  assign out_valid = data_valid && data_last;

  always_comb begin
    dropped = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      out_update[lane] = out_valid && data_lanes_valid[lane] && !lane_zero[lane];
      out_destination[13*lane +: 13] = data_lanes[lane].destination;
      out_weight[8*lane +: 8] = data_lanes[lane].weight;
      out_value[16*lane +: 16] = lane_value[lane];
      dropped = dropped + 4'(out_valid && data_lanes_valid[lane] && !out_update[lane]);
    end
  end

endmodule
