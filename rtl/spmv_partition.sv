// Hardened partition that accumulates and sweeps 2,048 destinations.
module spmv_partition #(
  parameter int UPDATE_QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  upd_valid,
  input  logic [21:0] upd_dst,
  input  logic [31:0] upd_value,
  input  logic [15:0] upd_weight,
  input  logic [1:0]  ctl_semiring,
  input  logic        ctl_mask,
  input  logic        ctl_visited_clear,
  input  logic        ctl_sweep_start,
  output logic        ctl_ready,
  output logic        ctl_sweep_done,
  output logic [2:0]  ctl_retired,
  output logic [1:0]  res_valid,
  output logic [21:0] res_vertex,
  output logic [31:0] res_value,
  input  logic [1:0]  res_credit,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // stitched to the scan flops after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // INPUT REGISTERS
  logic [1:0]  update_valid;
  logic [21:0] update_destination;
  logic [31:0] update_value;
  logic [15:0] update_weight;
  logic [1:0]  semiring;
  logic        mask;
  logic        visited_clear;
  logic        sweep_start;
  logic [1:0]  credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
      semiring <= '0;
      mask <= 1'b0;
      visited_clear <= 1'b0;
      sweep_start <= 1'b0;
      credit <= '0;
    end else begin
      update_valid <= upd_valid;
      semiring <= ctl_semiring;
      mask <= ctl_mask;
      visited_clear <= ctl_visited_clear;
      sweep_start <= ctl_sweep_start;
      credit <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    update_destination <= upd_dst;
    update_value <= upd_value;
    update_weight <= upd_weight;
  end

  // The arrays must not be written by the shift pattern
  logic scan_shift;

  assign scan_shift = test_mode && scan_en;
  assign scan_out = '0;

  // LANES
  logic [1:0]  lane_valid;
  logic [10:0] lane_destination [2];
  logic [15:0] lane_value [2];

  for (genvar index = 0; index < 2; index++) begin : g_lane
    lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .semiring        (semiring),
      .in_valid        (update_valid[index]),
      .in_destination  (update_destination[11*index +: 11]),
      .in_value        (update_value[16*index +: 16]),
      .in_weight       (update_weight[8*index +: 8]),
      .out_valid       (lane_valid[index]),
      .out_destination (lane_destination[index]),
      .out_value       (lane_value[index])
    );
  end

  // BANKS
  // Destination d sits in bank d[3:2], row d[10:4], entry d[1:0].
  localparam int ITEM_BITS = 25;

  logic [ITEM_BITS-1:0] lane_item [2];
  logic                 sweep_read;
  logic                 sweep_clear;
  logic [6:0]           sweep_row;
  logic [255:0]         sweep_data;
  logic [3:0]           retired;

  for (genvar index = 0; index < 2; index++) begin : g_item
    assign lane_item[index] = {lane_destination[index][10:4], lane_destination[index][1:0], lane_value[index]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]           arriving;
    logic                 head_valid;
    logic [ITEM_BITS-1:0] head;

    assign arriving[0] = lane_valid[0] && (lane_destination[0][3:2] == 2'(bank));
    assign arriving[1] = lane_valid[1] && (lane_destination[1][3:2] == 2'(bank));

    update_queue #(
      .DEPTH (UPDATE_QUEUE_DEPTH),
      .WIDTH (ITEM_BITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode  (test_mode),
      .scan_shift (scan_shift),
      .in_valid  (arriving),
      .in_data   ({lane_item[1], lane_item[0]}),
      .out_valid (head_valid),
      .out_data  (head)
    );

    accumulator_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .scan_shift   (scan_shift),
      .semiring     (semiring),
      .update_valid (head_valid),
      .update_row   (head[24:18]),
      .update_entry (head[17:16]),
      .update_value (head[15:0]),
      .sweep_read   (sweep_read),
      .sweep_clear  (sweep_clear),
      .sweep_row    (sweep_row),
      .sweep_data   (sweep_data[64*bank +: 64]),
      .retired      (retired[bank])
    );
  end

  // SWEEP
  sweep u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode    (test_mode),
    .scan_shift    (scan_shift),
    .semiring      (semiring),
    .mask          (mask),
    .start         (sweep_start),
    .visited_clear (visited_clear),
    .credit        (credit),
    .bank_data     (sweep_data),
    .bank_read     (sweep_read),
    .bank_clear    (sweep_clear),
    .bank_row      (sweep_row),
    .result_valid  (res_valid),
    .result_vertex (res_vertex),
    .result_value  (res_value),
    .ready         (ctl_ready),
    .done          (ctl_sweep_done)
  );

  // RETIRED UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_retired <= '0;
    end else begin
      ctl_retired <= 3'(retired[0]) + 3'(retired[1]) + 3'(retired[2]) + 3'(retired[3]);
    end
  end

endmodule
