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
  logic [3:0]  test_data;
  logic        test_select;     // registered test_mode, kept out of the chains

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
  // from four scan flops instead and capture sees no unknown bit. The flops
  // run as a twisted ring in function, because the top's macro inputs come
  // too late for a parity tree ahead of them. The select is registered here
  // from test_mode, so it starts beside the macro and not at the top's
  // synchroniser.
  always_ff @(posedge clk) begin
    test_select <= test_mode;
    test_data <= {test_data[2:0], ~test_data[3]};
  end

  assign read_data = test_select ? {16{test_data}} : macro_read_data;

endmodule
