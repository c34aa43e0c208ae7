`timescale 1ns/1ps

module wrapper_test_mode_tb;

  localparam int NEVER_WRITTEN_CYCLES = 400;
  localparam int FUNCTION_WORDS = 32;
  localparam int ERROR_LIMIT = 40;

  logic clk;
  logic test_mode;
  logic scan_shift;
  int unsigned cycle;
  int unsigned errors;
  int unsigned test_data_changes;
  int unsigned checked_cycles;

  // Source vector bank and frontier bitmap
  logic        source_enable;
  logic        source_write;
  logic [7:0]  source_address;
  logic [63:0] source_write_data;
  logic [63:0] source_read_data;
  logic        bitmap_enable;
  logic        bitmap_write;
  logic [6:0]  bitmap_address;
  logic [63:0] bitmap_write_data;
  logic [63:0] bitmap_read_data;

  // Accumulator bank and visited store
  logic        accumulator_read_enable;
  logic [6:0]  accumulator_read_address;
  logic        accumulator_write_enable;
  logic [6:0]  accumulator_write_address;
  logic [63:0] accumulator_write_data;
  logic [63:0] accumulator_read_data;
  logic        visited_read_enable;
  logic [5:0]  visited_read_address;
  logic        visited_write_enable;
  logic [5:0]  visited_write_address;
  logic [63:0] visited_write_data;
  logic [63:0] visited_read_data;

  sram_256x64 u_source (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_shift (scan_shift),
    .enable     (source_enable),
    .write      (source_write),
    .address    (source_address),
    .write_data (source_write_data),
    .read_data  (source_read_data)
  );

  sram_128x64 u_bitmap (
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_shift (scan_shift),
    .enable     (bitmap_enable),
    .write      (bitmap_write),
    .address    (bitmap_address),
    .write_data (bitmap_write_data),
    .read_data  (bitmap_read_data)
  );

  regfile_128x64 u_accumulator (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_shift    (scan_shift),
    .read_enable   (accumulator_read_enable),
    .read_address  (accumulator_read_address),
    .read_data     (accumulator_read_data),
    .write_enable  (accumulator_write_enable),
    .write_address (accumulator_write_address),
    .write_data    (accumulator_write_data)
  );

  regfile_64x64 u_visited (
    .clk           (clk),
    .test_mode     (test_mode),
    .scan_shift    (scan_shift),
    .read_enable   (visited_read_enable),
    .read_address  (visited_read_address),
    .read_data     (visited_read_data),
    .write_enable  (visited_write_enable),
    .write_address (visited_write_address),
    .write_data    (visited_write_data)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // The test register is the wrapper's own four flops, so the bench compares
  // against them by name. In the register files their value after each edge
  // follows the macro's inputs, which the bench varies every cycle.
  function automatic void check_test_mode(string name, logic [63:0] read_data, logic [3:0] test_data);
    if ($isunknown(test_data)) fail($sformatf("%s: test register %b is unknown", name, test_data));
    if ($isunknown(read_data)) fail($sformatf("%s: read data %h has unknown bits in test mode", name, read_data));
    else if (read_data !== {16{test_data}})
      fail($sformatf("%s: read data %h in test mode, test register %h", name, read_data, test_data));
  endfunction

  function automatic void check_all();
    check_test_mode("sram_256x64", source_read_data, u_source.test_data);
    check_test_mode("sram_128x64", bitmap_read_data, u_bitmap.test_data);
    check_test_mode("regfile_128x64", accumulator_read_data, u_accumulator.test_data);
    check_test_mode("regfile_64x64", visited_read_data, u_visited.test_data);
    checked_cycles++;
  endfunction

  // STIMULUS
  task automatic random_reads();
    source_enable = 1'b1;
    source_write = 1'b0;
    source_address = 8'($urandom);
    source_write_data = {$urandom, $urandom};
    bitmap_enable = 1'b1;
    bitmap_write = 1'b0;
    bitmap_address = 7'($urandom);
    bitmap_write_data = {$urandom, $urandom};
    accumulator_read_enable = 1'b1;
    accumulator_read_address = 7'($urandom);
    accumulator_write_enable = 1'b0;
    accumulator_write_address = 7'($urandom);
    accumulator_write_data = {$urandom, $urandom};
    visited_read_enable = 1'b1;
    visited_read_address = 6'($urandom);
    visited_write_enable = 1'b0;
    visited_write_address = 6'($urandom);
    visited_write_data = {$urandom, $urandom};
  endtask

  task automatic write_word(int unsigned index);
    source_enable = 1'b1;
    source_write = 1'b1;
    source_address = 8'(index);
    source_write_data = {32'h5A000000 | index, 32'h00A50000 | index};
    bitmap_enable = 1'b1;
    bitmap_write = 1'b1;
    bitmap_address = 7'(index);
    bitmap_write_data = {32'h3C000000 | index, 32'h00C30000 | index};
    accumulator_read_enable = 1'b0;
    accumulator_write_enable = 1'b1;
    accumulator_write_address = 7'(index);
    accumulator_write_data = {32'h69000000 | index, 32'h00960000 | index};
    visited_read_enable = 1'b0;
    visited_write_enable = 1'b1;
    visited_write_address = 6'(index);
    visited_write_data = {32'h0F000000 | index, 32'h00F00000 | index};
  endtask

  task automatic read_word(int unsigned index);
    random_reads();
    source_address = 8'(index);
    bitmap_address = 7'(index);
    accumulator_read_address = 7'(index);
    visited_read_address = 6'(index);
  endtask

  // Read data of function mode, one edge after the address
  task automatic check_function(int unsigned index);
    if (source_read_data !== {32'h5A000000 | index, 32'h00A50000 | index})
      fail($sformatf("sram_256x64: word %0d reads %h in function", index, source_read_data));
    if (bitmap_read_data !== {32'h3C000000 | index, 32'h00C30000 | index})
      fail($sformatf("sram_128x64: word %0d reads %h in function", index, bitmap_read_data));
    if (accumulator_read_data !== {32'h69000000 | index, 32'h00960000 | index})
      fail($sformatf("regfile_128x64: word %0d reads %h in function", index, accumulator_read_data));
    if (visited_read_data !== {32'h0F000000 | index, 32'h00F00000 | index})
      fail($sformatf("regfile_64x64: word %0d reads %h in function", index, visited_read_data));
  endtask

  initial begin
    logic [3:0] previous;
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    test_data_changes = 0;
    checked_cycles = 0;

    // CAPTURE ON NEVER-WRITTEN MACROS
    // The first edge loads the test registers, as a scan load would.
    test_mode = 1'b1;
    scan_shift = 1'b0;
    random_reads();

    // The top's wrappers run their test registers as a ring, so their scan
    // load is a deposit.
    force u_source.test_data = 4'b0110;
    force u_bitmap.test_data = 4'b1001;
    #0.1;
    release u_source.test_data;
    release u_bitmap.test_data;
    @(negedge clk);
    previous = u_source.test_data;
    for (int index = 0; index < NEVER_WRITTEN_CYCLES; index++) begin
      random_reads();
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_all();
      if (u_source.test_data !== previous) test_data_changes++;
      previous = u_source.test_data;
    end

    // SHIFT, ENABLES HELD OFF
    for (int index = 0; index < 20; index++) begin
      scan_shift = 1'b1;
      random_reads();
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_all();
    end
    scan_shift = 1'b0;

    // FUNCTION, WRITTEN WORDS READ BACK
    test_mode = 1'b0;
    for (int index = 0; index < FUNCTION_WORDS; index++) begin
      write_word(index);
      @(posedge clk);
      cycle++;
      @(negedge clk);
    end
    for (int index = 0; index < FUNCTION_WORDS; index++) begin
      read_word(index);
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_function(index);
    end

    // CAPTURE ON WRITTEN WORDS
    test_mode = 1'b1;
    for (int index = 0; index < FUNCTION_WORDS; index++) begin
      read_word(index);
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_all();
    end

    if (test_data_changes < NEVER_WRITTEN_CYCLES / 4)
      fail($sformatf("the test register changed in only %0d of %0d cycles", test_data_changes,
                     NEVER_WRITTEN_CYCLES));
    $display("%0d cycles checked in test mode on four wrappers, test register changed %0d times, %0d errors",
             checked_cycles, test_data_changes, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
