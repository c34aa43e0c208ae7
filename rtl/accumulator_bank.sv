// Read-modify-write pipeline of one accumulator bank.
module accumulator_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_shift,
  input  logic [1:0]  semiring,
  input  logic        update_valid,
  input  logic [6:0]  update_row,
  input  logic [1:0]  update_entry,
  input  logic [15:0] update_value,     // stored form
  input  logic        sweep_read,       // read the row, then clear it
  input  logic        sweep_clear,      // clear the row without a read
  input  logic [6:0]  sweep_row,
  output logic [63:0] sweep_data,       // row read by a sweep, three cycles on
  output logic        retired           // an update is written this cycle
);

  // READ ADDRESS STAGE
  logic        read_update;
  logic        read_sweep;
  logic        read_clear;
  logic [6:0]  read_row;
  logic [1:0]  read_entry;
  logic [15:0] read_value;
  logic        sweep_request;

  assign sweep_request = sweep_read || sweep_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_update <= 1'b0;
      read_sweep <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_update <= update_valid;
      read_sweep <= sweep_read;
      read_clear <= sweep_request;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_request) begin
      read_row <= sweep_row;
    end else begin
      read_row <= update_row;
    end
    read_entry <= update_entry;
    read_value <= update_value;
  end

  // ARRAY READ STAGE
  // The update is placed in its entry of an otherwise zero word. Zero is
  // the identity of every sum, so all four entries combine at once later.
  logic        array_update;
  logic        array_clear;
  logic [6:0]  array_row;
  logic [63:0] array_word;
  logic [63:0] read_word;

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      if (read_update && (read_entry == entry[1:0])) begin
        read_word[16*entry +: 16] = read_value;
      end else begin
        read_word[16*entry +: 16] = 16'h0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_update <= 1'b0;
      array_clear <= 1'b0;
    end else begin
      array_update <= read_update;
      array_clear <= read_clear;
    end
  end

  always_ff @(posedge clk) begin
    array_row <= read_row;
    array_word <= read_word;
  end

  // COMBINE
  // Min-plus keeps the maximum of complements
  function automatic logic [63:0] combine_words(input logic [1:0] code, input logic [63:0] stored, input logic [63:0] update);
    logic [63:0] result;
    for (int entry = 0; entry < 4; entry++) begin
      logic [15:0] left;
      logic [15:0] right;
      logic [16:0] sum;

      left = stored[16*entry +: 16];
      right = update[16*entry +: 16];
      sum = {1'b0, left} + {1'b0, right};
      if (code[1]) begin
        result[16*entry +: 16] = sum[16] ? 16'hFFFF : sum[15:0];
      end else if (code[0]) begin
        result[16*entry +: 16] = left | right;
      end else begin
        result[16*entry +: 16] = (right > left) ? right : left;
      end
    end
    return result;
  endfunction

  // FORWARDING
  // The read for an update misses the writes of the two operations ahead
  // of it, one of which lands on the read's own edge. An update right behind
  // one to the same word keeps that update's base and folds its word into
  // the chain, which is exact because every sum is associative with zero as
  // identity, and leaves a single combine from registers in the write path.
  logic        modify_update;
  logic        modify_clear;
  logic [6:0]  modify_row;
  logic [63:0] modify_base;
  logic [63:0] modify_chain;

  logic        written;
  logic [6:0]  written_row;
  logic [63:0] written_data;
  logic        write_enable;
  logic [63:0] write_data;
  logic [63:0] array_read_data;
  logic [63:0] base_next;
  logic [63:0] chain_next;
  logic [63:0] carried_base;
  logic [63:0] carried_chain;
  logic [63:0] folded_chain;
  logic [63:0] merged;

  assign write_enable = modify_update || modify_clear;

  // A clear ahead of the update leaves nothing to carry
  assign carried_base = modify_base & {64{!modify_clear}};
  assign carried_chain = modify_chain & {64{!modify_clear}};

  assign folded_chain = combine_words(semiring, carried_chain, array_word);

  always_comb begin
    if (write_enable && (modify_row == array_row)) begin
      base_next = carried_base;
      chain_next = folded_chain;
    end else if (written && (written_row == array_row)) begin
      base_next = written_data;
      chain_next = array_word;
    end else begin
      base_next = array_read_data;
      chain_next = array_word;
    end
  end

  // MODIFY STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      modify_update <= 1'b0;
      modify_clear <= 1'b0;
    end else begin
      modify_update <= array_update;
      modify_clear <= array_clear;
    end
  end

  always_ff @(posedge clk) begin
    modify_row <= array_row;
    modify_base <= base_next;
    modify_chain <= chain_next;
  end

  assign merged = combine_words(semiring, modify_base, modify_chain);
  assign write_data = merged & {64{!modify_clear}};

  // WRITE HISTORY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      written_row <= modify_row;
      written_data <= write_data;
    end
  end

  // REGISTER FILE
  regfile_128x64 u_regfile (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_shift    (scan_shift),
    .read_enable   (read_update || read_sweep),
    .read_address  (read_row),
    .read_data     (array_read_data),
    .write_enable  (write_enable),
    .write_address (modify_row),
    .write_data    (write_data)
  );

  // No update is in flight when a sweep reads, so the forwarded base is
  // the whole word.
  assign sweep_data = modify_base;
  assign retired = modify_update;

  // SWEEP AND UPDATE EXCLUSION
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
      assert (!(sweep_request && (update_valid || read_update || array_update || modify_update)));
    end
  end

endmodule
