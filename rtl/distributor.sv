// Lane buffers, partition arbitration and the update queue occupancy copy.
module distributor #(
  parameter int UPDATE_QUEUE_DEPTH = 14,      // equal to spmv_partition's default
  parameter int LANE_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue_last,
  output logic         room,

  input  logic         in_valid,
  input  logic [7:0]   in_update,
  input  logic [103:0] in_destination,
  input  logic [127:0] in_value,
  input  logic [63:0]  in_weight,

  output logic [7:0]   upd_valid,               // two lanes a partition, partition 0 lowest
  output logic [87:0]  upd_dst,
  output logic [127:0] upd_value,
  output logic [63:0]  upd_weight
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int COUNT_BITS = $clog2(LANE_DEPTH + 1);
  localparam int OCCUPANCY_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [12:0] destination;
    logic [15:0] value;
    logic [7:0]  weight;
  } update_t;

  // LANE BUFFERS
  // Rings with one-hot read and write pointers. A beat reserves one entry in
  // every lane when its last source read issues, because nothing stalls it
  // after that, and the entry is released when the update leaves or the
  // lane turns out empty. The free entry at the write pointer loads in every
  // cycle and keeps the update that arrives, so each entry's load enable is
  // a registered flag. No update arrives while a lane is full, because the
  // reservation stops it.
  update_t               buffer [8][LANE_DEPTH];
  logic [LANE_DEPTH-1:0] read_entry [8];
  logic [LANE_DEPTH-1:0] write_entry [8];
  logic [LANE_DEPTH-1:0] entry_open [8];
  update_t               head_entry [8];
  update_t               next_entry [8];
  logic [COUNT_BITS-1:0] fill [8];
  logic [COUNT_BITS-1:0] reserved [8];
  logic [7:0]            pop;
  update_t               arriving [8];
  logic [3:0]            head_part [8];         // partition of a non-empty lane's head, one-hot
  logic [3:0]            head_bank [8];         // update queue bank of the head, one-hot

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      arriving[lane].destination = in_destination[13*lane +: 13];
      arriving[lane].value = in_value[16*lane +: 16];
      arriving[lane].weight = in_weight[8*lane +: 8];
    end
  end

  function automatic logic [LANE_DEPTH-1:0] advance(logic [LANE_DEPTH-1:0] pointer);
    return {pointer[LANE_DEPTH-2:0], pointer[LANE_DEPTH-1]};
  endfunction

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [LANE_DEPTH-1:0] following;
      following = advance(read_entry[lane]);
      head_entry[lane] = '0;
      next_entry[lane] = '0;
      for (int entry = 0; entry < LANE_DEPTH; entry++) begin
        head_entry[lane] = head_entry[lane] | ({$bits(update_t){read_entry[lane][entry]}} & buffer[lane][entry]);
        next_entry[lane] = next_entry[lane] | ({$bits(update_t){following[entry]}} & buffer[lane][entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int entry = 0; entry < LANE_DEPTH; entry++) begin
        if (entry_open[lane][entry]) begin
          buffer[lane][entry] <= arriving[lane];
        end
      end
    end
  end

  // issue_last comes late from the gather's merge, so both outcomes are
  // formed first and issue_last only selects between them.
  logic [COUNT_BITS-1:0] reserved_kept [8];
  logic [COUNT_BITS-1:0] reserved_added [8];
  logic [COUNT_BITS-1:0] reserved_next [8];
  logic                  room_kept;
  logic                  room_added;
  logic                  room_next;

  // pop comes late from the arbitration as well, so each lane's count and
  // room are formed for both pop outcomes and pop selects last.
  always_comb begin
    room_kept = 1'b1;
    room_added = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      logic [COUNT_BITS-1:0] held;
      logic [COUNT_BITS-1:0] held_popped;
      logic [COUNT_BITS-1:0] held_added;
      held = reserved[lane] - COUNT_BITS'(in_valid && !in_update[lane]);
      held_popped = held - COUNT_BITS'(1);
      held_added = held + COUNT_BITS'(1);
      reserved_kept[lane] = pop[lane] ? held_popped : held;
      reserved_added[lane] = pop[lane] ? held : held_added;
      reserved_next[lane] = issue_last ? reserved_added[lane] : reserved_kept[lane];
      room_kept = room_kept && (pop[lane] ? (held_popped < COUNT_BITS'(LANE_DEPTH))
                                          : (held < COUNT_BITS'(LANE_DEPTH)));
      room_added = room_added && (pop[lane] ? (held < COUNT_BITS'(LANE_DEPTH))
                                            : (held_added < COUNT_BITS'(LANE_DEPTH)));
    end
    room_next = issue_last ? room_added : room_kept;
  end

  // The arbitration starts from decoded copies of each head's partition
  // and bank, kept for both pop outcomes, so that it waits for no fill
  // compare.
  logic [3:0] head_kept [8];
  logic [3:0] head_popped [8];
  logic [3:0] bank_kept [8];
  logic [3:0] bank_popped [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] arriving_part;
      logic [3:0] stored_part;
      logic [3:0] next_part;
      logic [3:0] arriving_bank;
      logic [3:0] stored_bank;
      logic [3:0] next_bank;
      arriving_part = in_update[lane] ? (4'd1 << arriving[lane].destination[12:11]) : 4'd0;
      stored_part = 4'd1 << head_entry[lane].destination[12:11];
      next_part = 4'd1 << next_entry[lane].destination[12:11];
      arriving_bank = 4'd1 << arriving[lane].destination[3:2];
      stored_bank = 4'd1 << head_entry[lane].destination[3:2];
      next_bank = 4'd1 << next_entry[lane].destination[3:2];
      head_kept[lane] = (fill[lane] == '0) ? arriving_part : stored_part;
      head_popped[lane] = (fill[lane] == COUNT_BITS'(1)) ? arriving_part : next_part;
      bank_kept[lane] = (fill[lane] == '0) ? arriving_bank : stored_bank;
      bank_popped[lane] = (fill[lane] == COUNT_BITS'(1)) ? arriving_bank : next_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room <= 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        fill[lane] <= '0;
        reserved[lane] <= '0;
        head_part[lane] <= 4'd0;
        head_bank[lane] <= 4'd0;
        read_entry[lane] <= LANE_DEPTH'(1);
        write_entry[lane] <= LANE_DEPTH'(1);
        entry_open[lane] <= LANE_DEPTH'(1);
      end
    end else begin
      room <= room_next;
      for (int lane = 0; lane < 8; lane++) begin
        logic [COUNT_BITS-1:0] fill_next;
        logic [LANE_DEPTH-1:0] write_next;
        fill_next = fill[lane] + COUNT_BITS'(in_update[lane]) - COUNT_BITS'(pop[lane]);
        write_next = in_update[lane] ? advance(write_entry[lane]) : write_entry[lane];
        fill[lane] <= fill_next;
        read_entry[lane] <= pop[lane] ? advance(read_entry[lane]) : read_entry[lane];
        write_entry[lane] <= write_next;
        entry_open[lane] <= (fill_next < COUNT_BITS'(LANE_DEPTH)) ? write_next : '0;
        reserved[lane] <= reserved_next[lane];
        head_part[lane] <= pop[lane] ? head_popped[lane] : head_kept[lane];
        head_bank[lane] <= pop[lane] ? bank_popped[lane] : bank_kept[lane];
      end
    end
  end

  // ARBITRATION
  // Each partition takes the first two heads at or after its own rotating
  // pointer. The second is held back when it would put a second update into
  // a bank whose queue copy is full. The lanes at or above the pointer are
  // searched first and the rest after them, which is the rotated order
  // without a barrel shift. The pointer is kept as the mask of those lanes,
  // so that no decode sits in front of the search. The full flags are
  // registered beside the occupancy copy.
  logic [OCCUPANCY_BITS-1:0] occupancy [4][4];
  logic [3:0]                full [4];
  logic [7:0]                upper_lanes [4];   // lanes at or after the pointer
  logic [7:0]                first [4];
  logic [7:0]                second [4];
  logic                      send_first [4];
  logic                      send_second [4];
  logic [3:0]                first_bank [4];    // one-hot
  logic [3:0]                second_bank [4];

  function automatic logic [7:0] lowest(logic [7:0] lanes);
    return lanes & (~lanes + 8'd1);
  endfunction

  always_comb begin
    pop = 8'h00;
    for (int part = 0; part < 4; part++) begin
      logic [7:0] asking;
      logic [7:0] upper;
      logic [7:0] rest;
      for (int lane = 0; lane < 8; lane++) begin
        asking[lane] = head_part[lane][part];
      end
      upper = asking & upper_lanes[part];
      first[part] = (upper != 8'h00) ? lowest(upper) : lowest(asking);
      rest = asking & ~first[part];
      second[part] = ((rest & upper) != 8'h00) ? lowest(rest & upper) : lowest(rest);
      first_bank[part] = 4'd0;
      second_bank[part] = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        first_bank[part] = first_bank[part] | ({4{first[part][lane]}} & head_bank[lane]);
        second_bank[part] = second_bank[part] | ({4{second[part][lane]}} & head_bank[lane]);
      end
      send_first[part] = (asking != 8'h00);
      send_second[part] = (second[part] != 8'h00)
                       && ((first_bank[part] & second_bank[part] & full[part]) == 4'd0);
      pop = pop | first[part] | (send_second[part] ? second[part] : 8'h00);
    end
  end

  // OCCUPANCY COPY
  // Same rule as the partition's update queue: one entry leaves in every
  // cycle that starts with entries or brings arrivals.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [OCCUPANCY_BITS:0] total;
        total = (OCCUPANCY_BITS + 1)'(occupancy[part][bank])
              + (OCCUPANCY_BITS + 1)'(send_first[part] && first_bank[part][bank])
              + (OCCUPANCY_BITS + 1)'(send_second[part] && second_bank[part][bank]);
        if (!reset_n) begin
          occupancy[part][bank] <= '0;
          full[part][bank] <= 1'b0;
        end else begin
          if (total != '0) begin
            occupancy[part][bank] <= OCCUPANCY_BITS'(total - 1'b1);
          end
          full[part][bank] <= (total == (OCCUPANCY_BITS + 1)'(UPDATE_QUEUE_DEPTH + 1));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (!reset_n) begin
        upper_lanes[part] <= 8'hFF;
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          if (send_second[part] ? second[part][lane] : first[part][lane]) begin
            upper_lanes[part] <= (lane == 7) ? 8'hFF : (8'hFE << lane);
          end
        end
      end
    end
  end

  // CORNER REGISTER
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      update_t chosen_first;
      update_t chosen_second;
      chosen_first = '0;
      chosen_second = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (first[part][lane]) begin
          chosen_first = chosen_first | head_entry[lane];
        end
        if (second[part][lane]) begin
          chosen_second = chosen_second | head_entry[lane];
        end
      end
      if (!reset_n) begin
        upd_valid[2*part +: 2] <= 2'b00;
      end else begin
        upd_valid[2*part +: 2] <= {send_second[part], send_first[part]};
      end
      upd_dst[22*part +: 22] <= {chosen_second.destination[10:0], chosen_first.destination[10:0]};
      upd_value[32*part +: 32] <= {chosen_second.value, chosen_first.value};
      upd_weight[16*part +: 16] <= {chosen_second.weight, chosen_first.weight};
    end
  end

endmodule
