// Lane buffers, partition arbitration and the update queue occupancy copy.
module distributor #(
  parameter int UPDATE_QUEUE_DEPTH = 8,       // equal to spmv_partition's default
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
        logic [COUNT_BITS-1:0] fill_kept;
        logic [COUNT_BITS-1:0] fill_popped;
        logic [LANE_DEPTH-1:0] write_next;
        logic [LANE_DEPTH-1:0] open_kept;
        logic [LANE_DEPTH-1:0] open_popped;
        fill_kept = fill[lane] + COUNT_BITS'(in_update[lane]);
        fill_popped = fill_kept - COUNT_BITS'(1);
        write_next = in_update[lane] ? advance(write_entry[lane]) : write_entry[lane];
        open_kept = (fill_kept < COUNT_BITS'(LANE_DEPTH)) ? write_next : '0;
        open_popped = (fill_popped < COUNT_BITS'(LANE_DEPTH)) ? write_next : '0;
        fill[lane] <= pop[lane] ? fill_popped : fill_kept;
        read_entry[lane] <= pop[lane] ? advance(read_entry[lane]) : read_entry[lane];
        write_entry[lane] <= write_next;
        entry_open[lane] <= pop[lane] ? open_popped : open_kept;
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
  //
  // Both grants are searched side by side in the two halves of the order,
  // and the hold-back is tested per lane against pairs of heads that share
  // a bank, so that pop waits for neither a second search behind the first
  // nor a bank select behind the second.
  logic [OCCUPANCY_BITS-1:0] occupancy [4][4];
  logic [3:0]                full [4];
  logic [7:0]                upper_lanes [4];   // lanes at or after the pointer
  logic [7:0]                first [4];
  logic [7:0]                second [4];
  logic [7:0]                granted_second [4];
  logic                      send_first [4];
  logic                      send_second [4];
  logic [3:0]                first_bank [4];    // one-hot
  logic [3:0]                second_bank [4];   // one-hot, zero when held back
  logic [7:0]                same_bank [8];
  logic [7:0]                lane_full;         // the head's bank copy is full

  function automatic logic [7:0] lowest(logic [7:0] lanes);
    logic [7:0] result;
    logic       below;
    below = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      result[lane] = lanes[lane] && !below;
      below = below || lanes[lane];
    end
    return result;
  endfunction

  function automatic logic [7:0] second_lowest(logic [7:0] lanes);
    logic [7:0] result;
    logic       one_below;
    logic       two_below;
    one_below = 1'b0;
    two_below = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      result[lane] = lanes[lane] && one_below && !two_below;
      two_below = two_below || (one_below && lanes[lane]);
      one_below = one_below || lanes[lane];
    end
    return result;
  endfunction

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        same_bank[lane][other] = ((head_bank[lane] & head_bank[other]) != 4'd0);
      end
      lane_full[lane] = 1'b0;
      for (int part = 0; part < 4; part++) begin
        lane_full[lane] = lane_full[lane] || (head_part[lane][part] && ((head_bank[lane] & full[part]) != 4'd0));
      end
    end
  end

  always_comb begin
    pop = 8'h00;
    for (int part = 0; part < 4; part++) begin
      logic [7:0] asking;
      logic [7:0] upper;
      logic [7:0] lower;
      logic [7:0] upper_second;
      logic [7:0] held;
      for (int lane = 0; lane < 8; lane++) begin
        asking[lane] = head_part[lane][part];
      end
      upper = asking & upper_lanes[part];
      lower = asking & ~upper_lanes[part];
      upper_second = second_lowest(upper);
      first[part] = (upper != 8'h00) ? lowest(upper) : lowest(lower);
      if (upper_second != 8'h00) begin
        second[part] = upper_second;
      end else if (upper != 8'h00) begin
        second[part] = lowest(lower);
      end else begin
        second[part] = second_lowest(lower);
      end
      for (int lane = 0; lane < 8; lane++) begin
        held[lane] = lane_full[lane] && ((first[part] & same_bank[lane]) != 8'h00);
      end
      granted_second[part] = second[part] & ~held;
      first_bank[part] = 4'd0;
      second_bank[part] = 4'd0;
      for (int lane = 0; lane < 8; lane++) begin
        first_bank[part] = first_bank[part] | ({4{first[part][lane]}} & head_bank[lane]);
        second_bank[part] = second_bank[part] | ({4{granted_second[part][lane]}} & head_bank[lane]);
      end
      send_first[part] = (asking != 8'h00);
      send_second[part] = (granted_second[part] != 8'h00);
      pop = pop | first[part] | granted_second[part];
    end
  end

  // OCCUPANCY COPY
  // Same rule as the partition's update queue: one entry leaves in every
  // cycle that starts with entries or brings arrivals. The count and the
  // full flag are formed for none, one and two arrivals, and the grants
  // select last.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic                      arrive_first;
        logic                      arrive_second;
        logic [OCCUPANCY_BITS-1:0] occupancy_less;
        logic [OCCUPANCY_BITS-1:0] occupancy_more;
        arrive_first = send_first[part] && first_bank[part][bank];
        arrive_second = second_bank[part][bank];
        occupancy_less = (occupancy[part][bank] == '0) ? '0 : occupancy[part][bank] - 1'b1;
        occupancy_more = occupancy[part][bank] + 1'b1;
        if (!reset_n) begin
          occupancy[part][bank] <= '0;
          full[part][bank] <= 1'b0;
        end else if (arrive_first && arrive_second) begin
          occupancy[part][bank] <= occupancy_more;
          full[part][bank] <= (occupancy[part][bank] == OCCUPANCY_BITS'(UPDATE_QUEUE_DEPTH - 1));
        end else if (arrive_first || arrive_second) begin
          full[part][bank] <= (occupancy[part][bank] == OCCUPANCY_BITS'(UPDATE_QUEUE_DEPTH));
        end else begin
          occupancy[part][bank] <= occupancy_less;
          full[part][bank] <= ((OCCUPANCY_BITS + 1)'(occupancy[part][bank]) == (OCCUPANCY_BITS + 1)'(UPDATE_QUEUE_DEPTH + 1));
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

  // CONTROL CHECKS
  // The grants equal those of the serial search that they replace.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_applied <= 1'b1;
    end
  end

  function automatic logic [7:0] serial_lowest(logic [7:0] lanes);
    return lanes & (~lanes + 8'd1);
  endfunction

  always_ff @(posedge clk) begin
    if (reset_applied && reset_n) begin
      for (int part = 0; part < 4; part++) begin
        logic [7:0] asking;
        logic [7:0] upper;
        logic [7:0] rest;
        logic [7:0] expected_first;
        logic [7:0] expected_second;
        logic [3:0] expected_bank;
        for (int lane = 0; lane < 8; lane++) begin
          asking[lane] = head_part[lane][part];
        end
        upper = asking & upper_lanes[part];
        expected_first = (upper != 8'h00) ? serial_lowest(upper) : serial_lowest(asking);
        rest = asking & ~expected_first;
        expected_second = ((rest & upper) != 8'h00) ? serial_lowest(rest & upper) : serial_lowest(rest);
        expected_bank = 4'd0;
        for (int lane = 0; lane < 8; lane++) begin
          expected_bank = expected_bank | ({4{expected_second[lane]}} & head_bank[lane]);
        end
        assert (first[part] == expected_first);
        assert (second[part] == expected_second);
        assert (send_second[part] == ((expected_second != 8'h00) && ((first_bank[part] & expected_bank & full[part]) == 4'd0)));
      end
    end
  end

endmodule
