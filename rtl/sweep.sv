// Clears, sweeps and compacts the accumulators and keeps the visited bits.
module sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_shift,
  input  logic [1:0]   semiring,
  input  logic         mask,
  input  logic         start,
  input  logic         visited_clear,
  input  logic [1:0]   credit,
  input  logic [255:0] bank_data,          // destination 16r+i in bits [16i+15:16i]
  output logic         bank_read,
  output logic         bank_clear,
  output logic [6:0]   bank_row,
  output logic [1:0]   result_valid,
  output logic [21:0]  result_vertex,
  output logic [31:0]  result_value,
  output logic         ready,
  output logic         done
);

  localparam int SLOTS = 4;          // rows in the read pipeline, the queue and the compactor
  localparam int QUEUE_ROWS = 3;
  localparam logic [4:0] CREDITS = 5'd16;

  typedef enum logic [2:0] {
    CLEAR_ALL,
    CLEAR_VISITED,
    IDLE,
    ISSUE,
    DRAIN
  } state_t;

  state_t     state;
  logic [6:0] row_count;
  logic [2:0] pending;               // rows issued and not yet compacted
  logic       issue;

  // ROW SEQUENCE
  assign issue = (state == ISSUE) && (pending < 3'(SLOTS));
  assign bank_read = issue;
  assign bank_clear = (state == CLEAR_ALL);
  assign bank_row = row_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_ALL;
      row_count <= '0;
      ready <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        CLEAR_ALL: begin
          row_count <= row_count + 1'b1;
          if (row_count == 7'd127) begin
            state <= IDLE;
            ready <= 1'b1;
          end
        end
        CLEAR_VISITED: begin
          if (row_count == 7'd63) begin
            state <= IDLE;
            ready <= 1'b1;
            row_count <= '0;
          end else begin
            row_count <= row_count + 1'b1;
          end
        end
        IDLE: begin
          if (start) begin
            state <= ISSUE;
          end else if (visited_clear) begin
            state <= CLEAR_VISITED;
            ready <= 1'b0;
          end
        end
        ISSUE: begin
          if (issue) begin
            row_count <= row_count + 1'b1;
            if (row_count == 7'd127) begin
              state <= DRAIN;
            end
          end
        end
        default: begin
          if (pending == '0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // READ PIPELINE
  // Bank words and visited bits of an issued row arrive together three
  // cycles after the issue.
  logic [2:0]  in_flight;
  logic        landing;
  logic [6:0]  land_row;
  logic        visited_read;
  logic [5:0]  visited_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] visited_read_data;    // upper half unused, written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] visited_word;

  assign landing = in_flight[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      visited_read <= 1'b0;
      land_row <= '0;
    end else begin
      in_flight <= {in_flight[1:0], issue};
      visited_read <= issue;
      land_row <= land_row + 7'(landing);
    end
  end

  always_ff @(posedge clk) begin
    visited_read_address <= row_count[6:1];
    visited_word <= visited_read_data[31:0];
  end

  // MASK AND VISITED UPDATE
  logic [15:0] visited;
  logic [15:0] nonzero;
  logic [15:0] emit;
  logic [15:0] visited_next;

  assign visited = land_row[0] ? visited_word[31:16] : visited_word[15:0];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      nonzero[index] = (bank_data[16*index +: 16] != 16'h0000);
    end
  end

  assign emit = nonzero & ~({16{mask}} & visited);
  assign visited_next = visited | ({16{mask}} & emit);

  // A word holds the visited bits of two rows, so it is written once both
  // rows have landed. The next frontier is kept by the top's frontier unit
  // from the results, so the upper half of the store carries no copy of it.
  logic        visited_write;
  logic [5:0]  visited_write_address;
  logic [63:0] visited_write_data;
  logic [15:0] even_visited;
  logic        clearing_visited;

  assign clearing_visited = (state == CLEAR_ALL) || (state == CLEAR_VISITED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visited_write <= 1'b0;
    end else begin
      visited_write <= clearing_visited || (landing && land_row[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (clearing_visited) begin
      visited_write_address <= row_count[5:0];
      visited_write_data <= '0;
    end else begin
      visited_write_address <= land_row[6:1];
      visited_write_data <= {32'h0, visited_next, even_visited};
    end
    if (landing && !land_row[0]) begin
      even_visited <= visited_next;
    end
  end

  regfile_64x64 u_visited (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_shift    (scan_shift),
    .read_enable   (visited_read),
    .read_address  (visited_read_address),
    .read_data     (visited_read_data),
    .write_enable  (visited_write),
    .write_address (visited_write_address),
    .write_data    (visited_write_data)
  );

  // ROW QUEUE
  // Every landed row is written at the tail, and the tail advances only
  // for a row with results. Empty rows retire here without storage.
  localparam logic [1:0] LAST_ROW_SLOT = 2'(QUEUE_ROWS - 1);

  logic [255:0] queue_data [QUEUE_ROWS];
  logic [15:0]  queue_emit [QUEUE_ROWS];
  logic [6:0]   queue_row [QUEUE_ROWS];
  logic [1:0]   queue_tail;
  logic [1:0]   queue_head;
  logic [1:0]   queue_count;
  logic         land_keep;
  logic         land_empty;
  logic         queue_pop;

  assign land_keep = landing && (emit != 16'h0000);
  assign land_empty = landing && (emit == 16'h0000);

  always_ff @(posedge clk) begin
    if (landing) begin
      queue_data[queue_tail] <= bank_data;
      queue_emit[queue_tail] <= emit;
      queue_row[queue_tail] <= land_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (land_keep) begin
        queue_tail <= (queue_tail == LAST_ROW_SLOT) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == LAST_ROW_SLOT) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + 2'(land_keep) - 2'(queue_pop);
    end
  end

  // COMPACTION
  // The current row's mask loses each entry as it is sent, and the next
  // row is loaded in the cycle that sends the last one.
  logic [255:0] current_data;
  logic [15:0]  current_emit;
  logic [6:0]   current_row;
  logic [15:0]  current_remaining;
  logic [15:0]  first_hot;
  logic [15:0]  second_hot;
  logic         first_found;
  logic         second_found;
  logic [3:0]   first_index;
  logic [3:0]   second_index;
  logic [4:0]   credits;
  logic         take_first;
  logic         take_second;
  logic         current_done;

  // One-hot picks of the two lowest entries keep the value select shallow
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic [15:0] lower;
      logic [15:0] lower_rest;

      lower = current_emit & ((16'd1 << index) - 16'd1);
      lower_rest = lower & (lower - 16'd1);
      first_hot[index] = current_emit[index] && (lower == 16'h0000);
      second_hot[index] = current_emit[index] && (lower != 16'h0000) && (lower_rest == 16'h0000);
    end
  end

  assign first_found = (current_emit != 16'h0000);
  assign second_found = (second_hot != 16'h0000);

  always_comb begin
    first_index = '0;
    second_index = '0;
    for (int index = 0; index < 16; index++) begin
      first_index = first_index | ({4{first_hot[index]}} & 4'(index));
      second_index = second_index | ({4{second_hot[index]}} & 4'(index));
    end
  end

  assign take_first = first_found && (credits != 5'd0);
  assign take_second = second_found && (credits[4:1] != 4'd0);

  assign current_remaining = current_emit & ~({16{take_first}} & first_hot) & ~({16{take_second}} & second_hot);

  assign current_done = first_found && (current_remaining == 16'h0000);
  assign queue_pop = (queue_count != '0) && (current_remaining == 16'h0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_emit <= '0;
    end else if (queue_pop) begin
      current_emit <= queue_emit[queue_head];
    end else begin
      current_emit <= current_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_data <= queue_data[queue_head];
      current_row <= queue_row[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 3'(issue) - 3'(land_empty) - 3'(current_done);
    end
  end

  // RESULT REGISTERS
  logic [15:0] first_value;
  logic [15:0] second_value;
  logic        complement;

  always_comb begin
    first_value = '0;
    second_value = '0;
    for (int index = 0; index < 16; index++) begin
      first_value = first_value | ({16{first_hot[index]}} & current_data[16*index +: 16]);
      second_value = second_value | ({16{second_hot[index]}} & current_data[16*index +: 16]);
    end
  end

  assign complement = (semiring == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else begin
      result_valid <= {take_second, take_first};
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      result_vertex[10:0] <= {current_row, first_index};
      result_value[15:0] <= first_value ^ {16{complement}};
    end
    if (take_second) begin
      result_vertex[21:11] <= {current_row, second_index};
      result_value[31:16] <= second_value ^ {16{complement}};
    end
  end

  // RESULT CREDITS
  logic [5:0] credits_next;

  assign credits_next = {1'b0, credits} - 6'(take_first) - 6'(take_second) + 6'(credit[0]) + 6'(credit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits_next[4:0];
    end
  end

  // CONTROL CHECKS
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
      assert (credits_next <= 6'(CREDITS));
      assert (!(start && (state != IDLE)));
      assert (!(visited_clear && ((state == ISSUE) || (state == DRAIN))));
      assert (!(start && visited_clear));
    end
  end

endmodule
