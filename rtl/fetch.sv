// Read requests for pull and push steps and the record of what each beat is.
module fetch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_next,               // start in the next cycle
  input  logic        push,
  input  logic [29:0] edge_base,
  input  logic [23:0] edge_beats,
  input  logic [29:0] rowptr_base,
  input  logic [13:0] frontier_count,

  output logic        queue_read,
  output logic [7:0]  queue_address,
  input  logic [63:0] queue_data,

  input  logic        beat_handshake,
  input  logic        response_beat,
  input  logic        rowptr_valid,
  input  logic [31:0] rowptr_first,
  input  logic [13:0] rowptr_degree,
  output logic        request_rowptr,
  output logic [2:0]  request_slot,
  output logic [25:0] head_vertex,              // two oldest requests, oldest in the low bits
  output logic [1:0]  head_rowptr,
  output logic        head_pop,
  output logic        owed_after,
  output logic        done,

  input  logic        port_open_next,
  output logic        arvalid,                  // fetch_arvalid before the port's reset gate
  input  logic        arready,
  output logic [35:0] araddr,
  output logic [7:0]  arlen
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int REQUESTS = 16;
  localparam int PENDING = 4;

  typedef struct packed {
    logic        rowptr;
    logic [12:0] vertex;
    logic [6:0]  beats;
  } request_t;

  typedef struct packed {
    logic [12:0] vertex;
    logic [29:0] address;
    logic [11:0] beats;
  } list_t;

  // ISSUE CHOICE
  logic        request_valid;
  logic        spare_valid;
  logic        active;
  logic        push_step;
  logic        slot_free;
  logic [4:0]  request_count;
  logic        create;
  logic        create_rowptr;
  logic [29:0] create_address;
  logic [6:0]  create_beats;
  logic [12:0] create_vertex;

  assign slot_free = !spare_valid && (request_count < 5'(REQUESTS));

  // Pull: the tile in bursts that stop at every 64-beat boundary
  logic [29:0] pull_address;
  logic [23:0] pull_remaining;
  logic [6:0]  pull_room;
  logic [6:0]  pull_burst;

  assign pull_room = 7'd64 - {1'b0, pull_address[5:0]};
  assign pull_burst = (pull_remaining < 24'(pull_room)) ? pull_remaining[6:0] : pull_room;

  // Push: edge lists first, then the next queued vertex's row pointer
  list_t       lists [PENDING];
  logic [2:0]  list_count;
  logic [2:0]  tracked;                         // row pointers asked for and lists not yet issued
  logic [6:0]  list_room;
  logic [6:0]  list_burst;
  logic        list_end;

  assign list_room = 7'd64 - {1'b0, lists[0].address[5:0]};
  assign list_burst = (lists[0].beats < 12'(list_room)) ? lists[0].beats[6:0] : list_room;
  assign list_end = (lists[0].beats == 12'(list_burst));

  logic [10:0] queue_index;
  logic [10:0] queue_length;
  logic        word_valid;
  logic        word_loading;
  logic [63:0] word;
  logic [12:0] queued_vertex;
  logic        rowptr_ready;

  assign queued_vertex = word[16*queue_index[1:0] +: 13];
  assign rowptr_ready = word_valid && (queue_index != queue_length) && (tracked != 3'(PENDING));

  // ROW POINTER ADDRESS
  // Each of a word's four vertices is added into the low ten bits of the
  // base as the word loads, and the registered carry picks the upper bits or
  // a registered copy of them plus one. The request then needs only the
  // word's entry select, because the add behind that select read -84 ps at
  // placement. The copy follows the base one cycle later, long before a push
  // step's first row pointer request.
  logic [10:0] word_low [4];                    // base low bits plus each entry's vertex, with carry
  logic [19:0] rowptr_high_next;
  logic [10:0] rowptr_low;
  logic [29:0] rowptr_address;

  assign rowptr_low = word_low[queue_index[1:0]];
  assign rowptr_address = {rowptr_low[10] ? rowptr_high_next : rowptr_base[29:10], rowptr_low[9:0]};

  always_ff @(posedge clk) begin
    rowptr_high_next <= rowptr_base[29:10] + 20'd1;
  end

  always_comb begin
    create = 1'b0;
    create_rowptr = 1'b0;
    create_address = pull_address;
    create_beats = pull_burst;
    create_vertex = queued_vertex;
    if (active && slot_free) begin
      if (!push_step) begin
        create = (pull_remaining != 24'd0);
      end else if (list_count != 3'd0) begin
        create = 1'b1;
        create_address = lists[0].address;
        create_beats = list_burst;
        create_vertex = lists[0].vertex;
      end else if (rowptr_ready) begin
        create = 1'b1;
        create_rowptr = 1'b1;
        create_address = rowptr_address;
        create_beats = 7'd1;
      end
    end
  end

  // ADDRESS CHANNEL
  // Two request registers in a ring. A free register loads the issue choice
  // in every cycle and keeps the request of the cycle that creates it, so
  // the load enables are registered free flags and arready reaches neither
  // them nor the issue choice. A new request waits while both are held.
  // arvalid is a copy of the output register's valid with the port's open
  // term folded in, so that only rst_n gates it at the pin.
  logic [35:0] channel_address [2];
  logic [7:0]  channel_length [2];
  logic [1:0]  channel_valid;
  logic [1:0]  channel_open;                    // inverse of channel_valid, the load enables
  logic        write_channel;
  logic        read_channel;
  logic        sent;
  logic [1:0]  channel_next;
  logic        read_next;

  assign request_valid = channel_valid[read_channel];
  assign spare_valid = (channel_valid == 2'b11);
  assign sent = request_valid && arready;
  assign read_next = read_channel ^ sent;
  assign araddr = channel_address[read_channel];
  assign arlen = channel_length[read_channel];

  always_comb begin
    channel_next = channel_valid;
    if (sent) begin
      channel_next[read_channel] = 1'b0;
    end
    if (create) begin
      channel_next[write_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      channel_valid <= 2'b00;
      channel_open <= 2'b11;
      write_channel <= 1'b0;
      read_channel <= 1'b0;
      arvalid <= 1'b0;
    end else begin
      channel_valid <= channel_next;
      channel_open <= ~channel_next;
      write_channel <= write_channel ^ create;
      read_channel <= read_next;
      arvalid <= channel_next[read_next] && port_open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (channel_open[channel]) begin
        channel_address[channel] <= {create_address, 6'd0};
        channel_length[channel] <= {1'b0, create_beats - 7'd1};
      end
    end
  end

  // OUTSTANDING REQUESTS
  // Responses come back in request order, so a ring in issue order says
  // what each beat is. The free entry at the write pointer loads the issue
  // choice in every cycle and keeps a created request, so each entry's load
  // enable is a registered flag and head_pop, which comes late from the
  // ingress, moves only the read pointer.
  request_t      requests [REQUESTS];
  logic [3:0]    request_write;
  logic [3:0]    request_read;
  logic [15:0]   request_open;
  request_t      request_head;
  request_t      request_second;
  logic [6:0]    head_received;
  logic [12:0]   request_vertex;

  assign request_head = requests[request_read];
  assign request_second = requests[request_read + 4'd1];
  assign request_rowptr = request_head.rowptr;
  assign request_vertex = request_head.vertex;
  assign request_slot = request_vertex[2:0];
  assign head_pop = response_beat && ((head_received + 7'd1) == request_head.beats);
  assign head_vertex = {request_second.vertex, request_head.vertex};
  assign head_rowptr = {request_second.rowptr, request_head.rowptr};

  request_t   created;
  logic [4:0] count_kept;
  logic [4:0] count_next;
  logic [3:0] write_next;

  assign created = {create_rowptr, create_vertex, create_beats};
  assign count_kept = request_count + 5'(create);
  assign count_next = head_pop ? count_kept - 5'd1 : count_kept;
  assign write_next = request_write + 4'(create);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REQUESTS; entry++) begin
      if (request_open[entry]) begin
        requests[entry] <= created;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_count <= 5'd0;
      request_write <= 4'd0;
      request_read <= 4'd0;
      request_open <= 16'd1;
      head_received <= 7'd0;
    end else begin
      request_count <= count_next;
      request_write <= write_next;
      request_read <= request_read + 4'(head_pop);
      request_open <= (count_next < 5'(REQUESTS)) ? (16'd1 << write_next) : 16'd0;
      if (head_pop) begin
        head_received <= 7'd0;
      end else if (response_beat) begin
        head_received <= head_received + 7'd1;
      end
    end
  end

  // BEATS OWED
  // Both handshakes arrive late from the ports, so each only loads a
  // register of its own, and the count takes them in the next cycle. The
  // beats owed now are the count plus those registers. An earlier form that
  // selected among four outcomes was mapped with the handshakes in front of
  // an adder's carry and read -43.0 ps from edge_tvalid at placement.
  logic [11:0] owed;                            // one cycle behind the handshakes
  logic [11:0] owed_added;                      // beats of last cycle's address handshake
  logic        owed_taken;                      // last cycle's response
  logic [11:0] owed_now;
  logic        owed_many;                       // owed_now above one
  logic        owed_one;                        // owed_now equal to one
  logic        address_handshake;
  logic        response_handshake;

  // Every beat taken while a fetch step runs is a response
  assign address_handshake = request_valid && arready;
  assign response_handshake = beat_handshake && active;
  assign owed_now = owed + owed_added - 12'(owed_taken);
  assign owed_after = address_handshake || owed_many || (owed_one && !response_handshake);

  // The two flags for the next cycle are formed for each pair of handshakes
  // from small compares alone, so that no adder or compare of the count
  // stands behind a handshake on the way to edge_tready.
  logic owed_zero;
  logic owed_two;
  logic length_zero;
  logic length_one;
  logic many_next;
  logic one_next;

  assign owed_zero = (owed_now == 12'd0);
  assign owed_two = (owed_now == 12'd2);
  assign length_zero = (arlen == 8'd0);
  assign length_one = (arlen == 8'd1);

  always_comb begin
    if (address_handshake && response_handshake) begin
      many_next = !((owed_zero && (length_zero || length_one)) || (owed_one && length_zero));
      one_next = (owed_zero && length_one) || (owed_one && length_zero);
    end else if (address_handshake) begin
      many_next = !(owed_zero && length_zero);
      one_next = owed_zero && length_zero;
    end else if (response_handshake) begin
      many_next = !(owed_one || owed_two);
      one_next = owed_two;
    end else begin
      many_next = owed_many;
      one_next = owed_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owed <= 12'd0;
      owed_added <= 12'd0;
      owed_taken <= 1'b0;
      owed_many <= 1'b0;
      owed_one <= 1'b0;
    end else begin
      owed <= owed_now;
      owed_added <= address_handshake ? 12'(arlen) + 12'd1 : 12'd0;
      owed_taken <= response_handshake;
      owed_many <= many_next;
      owed_one <= one_next;
    end
  end

  // PULL GENERATOR AND QUEUE READ
  // The first word is read in the cycle before the start pulse and loads on
  // the pulse, so a push step's first request leaves on the same edge as a
  // pull step's and is formed from registers.
  assign queue_read = (start_next && push && (frontier_count != 14'd0))
                   || (active && push_step && !word_valid && !word_loading && (queue_index != queue_length));
  assign queue_address = start_next ? 8'd0 : queue_index[9:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      push_step <= 1'b0;
      pull_remaining <= 24'd0;
      queue_index <= 11'd0;
      queue_length <= 11'd0;
      word_valid <= 1'b0;
      word_loading <= 1'b0;
    end else begin
      word_loading <= queue_read;
      if (start) begin
        active <= 1'b1;
        push_step <= push;
        pull_address <= edge_base;
        pull_remaining <= push ? 24'd0 : edge_beats;
        queue_index <= 11'd0;
        if (!push) begin
          queue_length <= 11'd0;
        end else if (frontier_count > 14'd1024) begin
          queue_length <= 11'd1024;
        end else begin
          queue_length <= frontier_count[10:0];
        end
        word_valid <= word_loading;
      end else begin
        if (done) begin
          active <= 1'b0;
        end
        if (create && !push_step) begin
          pull_address <= pull_address + 30'(pull_burst);
          pull_remaining <= pull_remaining - 24'(pull_burst);
        end
        if (word_loading) begin
          word_valid <= 1'b1;
        end else if (create && create_rowptr && (queue_index[1:0] == 2'd3)) begin
          word_valid <= 1'b0;
        end
        if (create && create_rowptr) begin
          queue_index <= queue_index + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_loading) begin
      word <= queue_data;
      for (int entry = 0; entry < 4; entry++) begin
        word_low[entry] <= {1'b0, rowptr_base[9:0]} + {1'b0, queue_data[16*entry+3 +: 10]};
      end
    end
  end

  // EDGE LISTS
  // A row pointer becomes a list of beats one cycle after it arrives
  logic        arrival_valid;
  logic [31:0] arrival_first;
  logic [13:0] arrival_degree;
  logic [12:0] arrival_vertex;
  logic [11:0] arrival_last;
  logic [11:0] arrival_beats;
  logic        list_push;
  logic        list_pop;
  list_t       arrival_list;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rowptr_valid;
    end
  end

  // Loaded in every cycle and read only under arrival_valid
  always_ff @(posedge clk) begin
    arrival_first <= rowptr_first;
    arrival_degree <= rowptr_degree;
    arrival_vertex <= request_vertex;
  end

  assign arrival_last = 12'((arrival_first[14:0] + {1'b0, arrival_degree} - 15'd1) >> 3);
  assign arrival_beats = arrival_last - 12'(arrival_first[14:3]) + 12'd1;
  assign arrival_list = {arrival_vertex, edge_base + 30'(arrival_first[31:3]), arrival_beats};
  assign list_push = arrival_valid && (arrival_degree != 14'd0);
  assign list_pop = create && push_step && !create_rowptr && list_end;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < PENDING; entry++) begin
      logic [2:0] tail;
      tail = list_count - 3'(list_pop);
      if (list_push && (3'(entry) == tail)) begin
        lists[entry] <= arrival_list;
      end else if (list_pop && (entry < PENDING - 1)) begin
        lists[entry] <= lists[(entry + 1) % PENDING];
      end else if ((entry == 0) && create && push_step && !create_rowptr) begin
        // Only a burst that is not the list's last gets here, and such a
        // burst always runs to the 64-beat boundary. The update then needs
        // no burst length.
        lists[0].address <= {lists[0].address[29:6] + 24'd1, 6'd0};
        lists[0].beats <= lists[0].beats - 12'(list_room);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_count <= 3'd0;
      tracked <= 3'd0;
    end else begin
      list_count <= list_count + 3'(list_push) - 3'(list_pop);
      tracked <= tracked + 3'(create && create_rowptr) - 3'(list_pop)
               - 3'(arrival_valid && (arrival_degree == 14'd0));
    end
  end

  // COMPLETION
  assign done = active && (pull_remaining == 24'd0) && (queue_index == queue_length)
             && (tracked == 3'd0) && (request_count == 5'd0);

  // CONTROL CHECKS
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  logic        start_expected;
  logic [11:0] owed_expected;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_expected <= 1'b0;
      owed_expected <= 12'd0;
    end else begin
      start_expected <= start_next;
      owed_expected <= owed_expected + (address_handshake ? 12'(arlen) + 12'd1 : 12'd0) - 12'(response_handshake);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_applied && reset_n) begin
      assert (start == start_expected);
      assert (owed_now == owed_expected);
      assert (owed_many == (owed_now > 12'd1));
      assert (owed_one == (owed_now == 12'd1));
      if (start && push && (frontier_count != 14'd0)) begin
        assert (word_loading);
      end
      if (create && create_rowptr) begin
        assert (rowptr_high_next == rowptr_base[29:10] + 20'd1);
        assert (rowptr_low == {1'b0, rowptr_base[9:0]} + {1'b0, queued_vertex[12:3]});
        assert (rowptr_address == rowptr_base + 30'(queued_vertex[12:3]));
      end
    end
  end

endmodule
