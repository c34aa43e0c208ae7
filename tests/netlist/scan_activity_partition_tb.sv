// Random-pattern shift of the partition's netlist, dumped for the shift power analysis.
`timescale 1ns/1ps
module scan_activity_partition_tb;

  localparam real PERIOD = 5.0;                 // shift clock, 200 MHz

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [7:0]  previous = '0;

  spmv_partition dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .upd_valid         (2'b0),
    .upd_dst           (22'b0),
    .upd_value         (32'b0),
    .upd_weight        (16'b0),
    .ctl_semiring      (2'b0),
    .ctl_mask          (1'b0),
    .ctl_visited_clear (1'b0),
    .ctl_sweep_start   (1'b0),
    .ctl_ready         (),
    .ctl_sweep_done    (),
    .ctl_retired       (),
    .res_valid         (),
    .res_vertex        (),
    .res_value         (),
    .res_credit        (2'b0),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  int cycles = 300;
  int unsigned seed = 1;
  int changes = 0;
  string vcd_file = "shift.vcd";

  initial begin
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    repeat (cycles) begin
      @(negedge clk);
      scan_in = 8'($urandom);
      if (scan_out != previous) begin
        changes++;
      end
      previous = scan_out;
    end
    $dumpflush;

    // The chains were filled from a random start, so scan_out must move.
    if (changes == 0) begin
      $display("SCAN_ACTIVITY FAIL scan_out never changed in %0d cycles", cycles);
    end else begin
      $display("SCAN_ACTIVITY done %0d cycles, scan_out changed in %0d", cycles, changes);
    end
    $finish;
  end

endmodule
