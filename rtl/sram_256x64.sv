// Wrapper of the kit's 256x64 single-port SRAM.
module sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,       // read data from the test register
  input  logic        scan_shift,      // holds the enables off
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic [73:0] macro_inputs;    // enables, addresses and write data
  logic [3:0]  test_data;
  logic [3:0]  test_parity;

  assign macro_inputs = {enable, write, address, write_data};

  logic enable_gated;
  logic write_gated;

  assign enable_gated = enable & ~scan_shift;
  assign write_gated = write & ~scan_shift;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_gated),
    .we_in   (write_gated),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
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
