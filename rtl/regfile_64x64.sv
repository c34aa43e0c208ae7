// Wrapper of the kit's 64x64 register file with full-word writes.
module regfile_64x64 (
  input  logic        clk,
  input  logic        test_mode,       // read data from the test register
  input  logic        scan_shift,      // holds both enables off
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_read_data;
  logic [77:0] macro_inputs;    // enables, addresses and write data
  logic [3:0]  test_data;
  logic [3:0]  test_parity;

  assign macro_inputs = {read_enable, read_address, write_enable, write_address, write_data};

  logic read_enable_gated;
  logic write_enable_gated;

  assign read_enable_gated = read_enable & ~scan_shift;
  assign write_enable_gated = write_enable & ~scan_shift;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable_gated),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (write_enable_gated),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // TEST MODE READ DATA
  // No scan pattern writes the macro, so in test mode the read data comes
  // from four scan flops instead and capture sees no unknown bit. In
  // function the flops take the parity of four interleaved slices of the
  // macro's inputs, which capture then observes.
  always_comb begin
    test_parity = '0;
    for (int index = 0; index < $bits(macro_inputs); index++) begin
      test_parity[index % 4] = test_parity[index % 4] ^ macro_inputs[index];
    end
  end

  always_ff @(posedge clk) begin
    test_data <= test_parity;
  end

  assign read_data = test_mode ? {16{test_data}} : macro_read_data;

endmodule
