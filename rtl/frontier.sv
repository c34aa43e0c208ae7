// Current and next frontier bitmaps and queues with their counts.
module frontier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_shift,

  input  logic [7:0]   offer_valid,             // egress transfer stage, two lanes a partition, ascending within each
  input  logic [103:0] offer_vertex,
  output logic [7:0]   offer_credit,            // takes of the last cycle

  input  logic         load_valid,
  input  logic [12:0]  load_vertex,
  output logic         load_take,

  input  logic         bitmap_read,
  input  logic [6:0]   bitmap_address,
  output logic [63:0]  bitmap_data,
  input  logic         queue_read,
  input  logic [7:0]   queue_address,
  output logic [63:0]  queue_data,

  input  logic         flush,
  output logic         flush_done,
  input  logic         swap,
  output logic         swap_done,
  output logic         ready,
  output logic [13:0]  current_count,
  output logic [13:0]  next_count
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam logic [13:0] QUEUE_ENTRIES = 14'd1024;

  typedef enum logic [2:0] {
    STATE_CLEAR_BOTH,
    STATE_COLLECT,
    STATE_FLUSH_WORDS,
    STATE_FLUSH_QUEUE,
    STATE_CLEAR_NEXT
  } state_t;

  state_t     state;
  logic       current;                          // which bitmap and queue are current
  logic [6:0] clear_address;

  // OFFER QUEUES
  // Results arrive from the egress transfer stage, up to two a partition a
  // cycle, and wait here for the take logic, so the take decision starts
  // from registers of this unit. The egress sends against credits, so a
  // queue never overflows. Only the free entries at the write pointer load,
  // and they load in every cycle, so their enables are registered.
  localparam int OFFER_DEPTH = 8;

  logic [10:0]  offer_entry [4][OFFER_DEPTH];
  logic [2:0]   offer_write [4];
  logic [2:0]   offer_read [4];
  logic [3:0]   offer_count [4];
  logic [7:0]   offer_open [4];                 // entries that load in this cycle
  logic [7:0]   head_valid;
  logic [103:0] head_vertex;
  logic [7:0]   take;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      head_valid[2*part] = (offer_count[part] != 4'd0);
      head_valid[2*part+1] = (offer_count[part] > 4'd1);
      head_vertex[26*part +: 13] = {2'(part), offer_entry[part][offer_read[part]]};
      head_vertex[26*part+13 +: 13] = {2'(part), offer_entry[part][offer_read[part] + 3'd1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int entry = 0; entry < OFFER_DEPTH; entry++) begin
        if (offer_open[part][entry]) begin
          offer_entry[part][entry] <= (offer_write[part] == 3'(entry)) ? offer_vertex[26*part +: 11]
                                                                      : offer_vertex[26*part+13 +: 11];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      logic [2:0] write_next;
      logic [3:0] count_next;
      write_next = offer_write[part] + 3'(offer_valid[2*part]) + 3'(offer_valid[2*part+1]);
      count_next = offer_count[part] + 4'(offer_valid[2*part]) + 4'(offer_valid[2*part+1])
                 - 4'(take[2*part]) - 4'(take[2*part+1]);
      if (!reset_n) begin
        offer_write[part] <= 3'd0;
        offer_read[part] <= 3'd0;
        offer_count[part] <= 4'd0;
        offer_open[part] <= 8'b0000_0011;
      end else begin
        offer_write[part] <= write_next;
        offer_read[part] <= offer_read[part] + 3'(take[2*part]) + 3'(take[2*part+1]);
        offer_count[part] <= count_next;
        offer_open[part] <= ((count_next < 4'd8) ? (8'd1 << write_next) : 8'd0)
                          | ((count_next < 4'd7) ? (8'd1 << 3'(write_next + 3'd1)) : 8'd0);
      end
    end
  end

  // OFFERS
  // A frontier load arrives one vertex a cycle as lane 0 of its partition.
  // Loads and results never overlap, because a load is taken only between
  // steps, so a load simply shuts out the egress offers. Its own take then
  // needs nothing but the state, which keeps the egress offers out of the
  // ingress paths.
  logic [3:0]  load_part;
  logic [12:0] candidate [8];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      load_part[part] = load_valid && (load_vertex[12:11] == 2'(part));
      candidate[2*part] = load_valid ? load_vertex : head_vertex[26*part +: 13];
      candidate[2*part+1] = head_vertex[26*part+13 +: 13];
    end
  end

  // WORD ASSEMBLY
  // Each partition's results ascend, so its bitmap bits are gathered into
  // one word at a time and every word is written once. A result in a new
  // word waits for the single write port.
  logic        word_valid [4];
  logic [6:0]  word_index [4];
  logic [63:0] word_bits [4];
  logic        filling;
  logic        accepting;

  assign filling = (next_count < QUEUE_ENTRIES);
  assign accepting = (state == STATE_COLLECT);

  // The take decision for the egress offers is formed from registers alone
  // and joined with the load's take only afterwards. A load goes to one
  // partition, so it is never refused, and its own flush needs no grant.
  logic [3:0] offer_flush;
  logic [3:0] offer_grant;
  logic       offer_accepting;
  logic [3:0] load_flush;
  logic [3:0] flush_wanted;
  logic [3:0] grant;
  logic [7:0] taken;

  assign offer_accepting = (state == STATE_COLLECT) && !load_valid;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      offer_flush[part] = head_valid[2*part] && word_valid[part]
                       && (word_index[part] != head_vertex[26*part+6 +: 7]);
      load_flush[part] = load_part[part] && word_valid[part]
                      && (word_index[part] != load_vertex[12:6]);
    end
    offer_grant = offer_flush & (~offer_flush + 4'd1);
    for (int part = 0; part < 4; part++) begin
      take[2*part] = offer_accepting && head_valid[2*part] && (!offer_flush[part] || offer_grant[part]);
      // While the queue fills, one result a partition keeps the append at
      // four a cycle
      take[2*part+1] = take[2*part] && head_valid[2*part+1] && !filling
                    && (head_vertex[26*part+19 +: 7] == head_vertex[26*part+6 +: 7]);
      taken[2*part] = take[2*part] || (load_take && load_part[part]);
      taken[2*part+1] = take[2*part+1];
    end
    flush_wanted = load_valid ? load_flush : offer_flush;
    grant = load_valid ? load_flush : offer_grant;
  end

  assign load_take = load_valid && (state == STATE_COLLECT);

  // BITMAP WRITE PORT
  // The write goes through a stage of registers, so the take decision and
  // the word select end there and not at the macro pins. A write lands in
  // the cycle after it is chosen, on the copy that is next in that cycle.
  // The last word of a flush lands while flush_done is high, a cycle before
  // a swap can be accepted, so it always lands on the copy it was chosen for.
  logic        bitmap_write;
  logic [6:0]  bitmap_write_address;
  logic [63:0] bitmap_write_data;
  logic [1:0]  flush_part;
  logic        stage_write;
  logic [6:0]  stage_address;
  logic [63:0] stage_data;
  logic        stage_both;                      // reset clear of both copies

  always_comb begin
    bitmap_write = 1'b0;
    bitmap_write_address = clear_address;
    bitmap_write_data = 64'd0;
    case (state)
      STATE_CLEAR_BOTH,
      STATE_CLEAR_NEXT: bitmap_write = 1'b1;
      STATE_FLUSH_WORDS: begin
        bitmap_write = word_valid[flush_part];
        bitmap_write_address = word_index[flush_part];
        bitmap_write_data = word_bits[flush_part];
      end
      default: begin
        for (int part = 0; part < 4; part++) begin
          if (grant[part] && accepting) begin
            bitmap_write = 1'b1;
            bitmap_write_address = word_index[part];
            bitmap_write_data = word_bits[part];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    stage_write <= bitmap_write;
    stage_address <= bitmap_write_address;
    stage_data <= bitmap_write_data;
    stage_both <= (state == STATE_CLEAR_BOTH);
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      logic [63:0] bits;
      bits = 64'd0;
      bits[candidate[2*part][5:0]] = 1'b1;
      if (taken[2*part+1]) begin
        bits[candidate[2*part+1][5:0]] = 1'b1;
      end
      if (!reset_n) begin
        word_valid[part] <= 1'b0;
      end else if (taken[2*part]) begin
        word_valid[part] <= 1'b1;
        word_index[part] <= candidate[2*part][12:6];
        word_bits[part] <= (word_valid[part] && !flush_wanted[part]) ? (word_bits[part] | bits) : bits;
      end else if ((state == STATE_FLUSH_WORDS) && (flush_part == 2'(part))) begin
        word_valid[part] <= 1'b0;
      end
    end
  end

  // QUEUE APPEND
  logic [12:0] staged [7];
  logic [2:0]  staged_count;
  logic [7:0]  queue_word;
  logic        queue_write;
  logic [63:0] queue_write_data;
  logic [12:0] staged_next [7];
  logic [2:0]  staged_next_count;

  // Takes are registered before they are appended and counted, so the
  // append runs one cycle behind the take. filling then sees a count that
  // can only be low, which at worst holds back a second result for a cycle,
  // and the room check below sees the exact count.
  logic [3:0]  append_valid;
  logic [12:0] append_vertex [4];
  logic [7:0]  append_take;
  logic        append_load;
  logic [3:0]  queue_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid <= 4'd0;
      append_take <= 8'd0;
      append_load <= 1'b0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        append_valid[part] <= taken[2*part];
      end
      append_take <= take;
      append_load <= load_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      append_vertex[part] <= candidate[2*part];
    end
  end

  assign offer_credit = append_take;

  // A load takes one vertex at a time, and the egress takes are counted
  // from their own copy after the append register.
  logic [3:0] taken_total;

  always_comb begin
    taken_total = 4'(append_load);
    for (int lane = 0; lane < 8; lane++) begin
      taken_total = taken_total + 4'(append_take[lane]);
    end
  end

  always_comb begin
    for (int appended = 0; appended < 4; appended++) begin
      queue_room[appended] = (next_count < QUEUE_ENTRIES - 14'(appended));
    end
  end

  always_comb begin
    logic [12:0] combined [7];
    logic [2:0]  position;
    logic [1:0]  appended;
    for (int entry = 0; entry < 7; entry++) begin
      combined[entry] = staged[entry];
    end
    position = staged_count;
    appended = 2'd0;
    for (int part = 0; part < 4; part++) begin
      if (append_valid[part] && queue_room[appended]) begin
        combined[position] = append_vertex[part];
        position = position + 3'd1;
        appended = appended + 2'd1;
      end
    end
    queue_write_data = {3'd0, combined[3], 3'd0, combined[2], 3'd0, combined[1], 3'd0, combined[0]};
    if (state == STATE_FLUSH_QUEUE) begin
      queue_write = (staged_count != 3'd0);
    end else begin
      queue_write = (position >= 3'd4);
    end
    staged_next_count = (queue_write && (state != STATE_FLUSH_QUEUE)) ? position - 3'd4 : position;
    for (int entry = 0; entry < 7; entry++) begin
      if (queue_write && (entry < 3)) begin
        staged_next[entry] = combined[entry + 4];
      end else begin
        staged_next[entry] = combined[entry];
      end
    end
  end

  // STATE
  assign ready = (state != STATE_CLEAR_BOTH);
  assign flush_done = (state == STATE_FLUSH_QUEUE);
  assign swap_done = (state == STATE_CLEAR_NEXT) && (clear_address == 7'd127);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_CLEAR_BOTH;
      current <= 1'b0;
      clear_address <= 7'd0;
      flush_part <= 2'd0;
      current_count <= 14'd0;
      next_count <= 14'd0;
      staged_count <= 3'd0;
      queue_word <= 8'd0;
    end else begin
      next_count <= next_count + 14'(taken_total);
      staged_count <= staged_next_count;
      if (queue_write) begin
        queue_word <= queue_word + 8'd1;
      end
      case (state)
        STATE_CLEAR_BOTH: begin
          clear_address <= clear_address + 7'd1;
          if (clear_address == 7'd127) begin
            state <= STATE_COLLECT;
          end
        end
        STATE_COLLECT: begin
          if (swap) begin
            state <= STATE_CLEAR_NEXT;
            current <= !current;
            current_count <= next_count;
            next_count <= 14'd0;
            queue_word <= 8'd0;
          end else if (flush) begin
            state <= STATE_FLUSH_WORDS;
            flush_part <= 2'd0;
          end
        end
        STATE_FLUSH_WORDS: begin
          flush_part <= flush_part + 2'd1;
          if (flush_part == 2'd3) begin
            state <= STATE_FLUSH_QUEUE;
          end
        end
        STATE_FLUSH_QUEUE: begin
          staged_count <= 3'd0;
          state <= STATE_COLLECT;
        end
        default: begin
          clear_address <= clear_address + 7'd1;
          if (clear_address == 7'd127) begin
            state <= STATE_COLLECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 7; entry++) begin
      staged[entry] <= staged_next[entry];
    end
  end

  // STAGE CHECKS
  // No write is chosen in the cycle that accepts a swap, and no read comes
  // while the last cleared word of reset is still in the stage.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_applied && reset_n) begin
      assert (!((state == STATE_COLLECT) && swap && bitmap_write));
      assert (!(stage_both && bitmap_read));
    end
  end

  // MEMORIES
  // Bitmap and queue x are current while current == x. The reset clear
  // writes both bitmaps at once.
  logic [63:0] bitmap_out [2];
  logic [63:0] queue_out [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_store
    logic is_current;
    logic reading;

    assign is_current = (current == 1'(copy));
    assign reading = is_current && !stage_both;

    sram_128x64 u_bitmap (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_shift (scan_shift),
      .enable     (reading ? bitmap_read : stage_write),
      .write      (!reading),
      .address    (reading ? bitmap_address : stage_address),
      .write_data (stage_data),
      .read_data  (bitmap_out[copy])
    );

    sram_256x64 u_queue (
      .clk        (clk),
      .test_mode  (test_mode),
      .scan_shift (scan_shift),
      .enable     (is_current ? queue_read : queue_write),
      .write      (!is_current),
      .address    (is_current ? queue_address : queue_word),
      .write_data (queue_write_data),
      .read_data  (queue_out[copy])
    );
  end

  assign bitmap_data = bitmap_out[current];
  assign queue_data = queue_out[current];

endmodule
