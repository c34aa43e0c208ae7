// Bank update queue that takes up to two updates a cycle and releases one.
module update_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 25
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,   // check arming only
  input  logic               scan_shift,  // disarms the check only
  input  logic [1:0]         in_valid,
  input  logic [2*WIDTH-1:0] in_data,     // lane 0 in the low half
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;

  logic [WIDTH-1:0] lane_data [2];

  assign lane_data[0] = in_data[WIDTH-1:0];
  assign lane_data[1] = in_data[2*WIDTH-1:WIDTH];

  // HEAD AND BYPASS
  // With the queue empty the oldest arrival leaves at once, lane 0 first.
  logic empty;

  assign empty = (count == '0);
  assign out_valid = !empty || (in_valid != 2'b00);

  always_comb begin
    if (!empty) begin
      out_data = entries[head];
    end else if (in_valid[0]) begin
      out_data = lane_data[0];
    end else begin
      out_data = lane_data[1];
    end
  end

  // STORE ARRIVALS
  logic store_first;
  logic store_second;
  logic [POINTER_BITS-1:0] tail_plus_one;
  logic [POINTER_BITS-1:0] tail_plus_two;
  logic [POINTER_BITS-1:0] second_slot;

  assign store_first = in_valid[0] && !empty;
  assign store_second = in_valid[1] && (!empty || in_valid[0]);

  assign tail_plus_one = (tail == LAST) ? '0 : tail + 1'b1;
  assign tail_plus_two = (tail_plus_one == LAST) ? '0 : tail_plus_one + 1'b1;
  assign second_slot = store_first ? tail_plus_one : tail;

  always_ff @(posedge clk) begin
    if (store_first) begin
      entries[tail] <= lane_data[0];
    end
    if (store_second) begin
      entries[second_slot] <= lane_data[1];
    end
  end

  // POINTERS AND OCCUPANCY
  // The distributor keeps an exact copy of this count, so the rule
  // next = count + arrivals - (count + arrivals > 0) must not change.
  logic [1:0] arrivals;
  logic [COUNT_BITS:0] count_next;

  assign arrivals = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign count_next = {1'b0, count} + (COUNT_BITS + 1)'(arrivals) - (COUNT_BITS + 1)'(out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (!empty) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      if (store_first && store_second) begin
        tail <= tail_plus_two;
      end else if (store_first || store_second) begin
        tail <= tail_plus_one;
      end
      count <= count_next[COUNT_BITS-1:0];
    end
  end

  // OVERFLOW CHECK
  // The checks arm once rst_n has been low on two edges in a row outside
  // test mode, and disarm at a shift pulse, after which the state is
  // whatever the chains loaded. In test mode the top's reset copy moves only
  // on the top's own pulses, so one scan-loaded low can span several edges.
  logic reset_low = 1'b0;
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n && !test_mode;
    if (scan_shift) begin
      reset_applied <= 1'b0;
    end else if (!rst_n && !test_mode && reset_low) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_applied && rst_n) begin
      assert (count_next <= (COUNT_BITS + 1)'(DEPTH));
    end
  end

endmodule
