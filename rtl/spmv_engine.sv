// Semiring sparse matrix-vector engine of one HBM3E channel.
module spmv_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         edge_tvalid,
  output logic         edge_tready,
  input  logic [511:0] edge_tdata,
  input  logic         edge_tlast,              // packet framing, read in the discard state

  output logic         result_tvalid,
  input  logic         result_tready,
  output logic [511:0] result_tdata,
  output logic         result_tlast,

  output logic         fetch_arvalid,
  input  logic         fetch_arready,
  output logic [35:0]  fetch_araddr,
  output logic [7:0]   fetch_arlen,
  output logic [3:0]   fetch_arid,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         scan_frame
);

  // CLOCKS AND RESETS
  logic       top_clk;
  logic [3:0] partition_clk;
  logic       reset_sync;
  logic [3:0] partition_rst_n;
  logic       scan_enable;
  logic       test_mode_sync;
  logic       scan_shift;
  logic       port_open;
  logic       port_open_next;

  clock_control u_clock_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .top_clk         (top_clk),
    .partition_clk   (partition_clk),
    .reset_sync      (reset_sync),
    .scan_enable     (scan_enable),
    .test_mode_sync  (test_mode_sync),
    .scan_shift      (scan_shift),
    .scan_frame      (scan_frame),
    .port_open       (port_open),
    .port_open_next  (port_open_next)
  );

  // PORT GATE
  // The raw reset closes the three handshakes at the pins from the first
  // cycle of reset, and port_open keeps them closed until the reset has
  // reached the units. Inside, only port_open gates the incoming side: a
  // unit may count a transfer that the pin withheld in the two cycles
  // before its reset arrives, and the reset then clears it, so rst_n has
  // no path into the units' state.
  logic edge_valid;
  logic fetch_ready;
  logic result_ready;

  assign edge_valid = edge_tvalid && port_open;
  assign fetch_ready = fetch_arready && port_open;
  assign result_ready = result_tready && port_open;

  // INGRESS
  logic         edge_ready;
  logic [1:0]   semiring;
  logic         mask;
  logic [1:0]   direction_mode;
  logic [13:0]  threshold;
  logic [29:0]  edge_base;
  logic [23:0]  edge_beats;
  logic [29:0]  rowptr_base;
  logic         visited_clear;
  logic         engine_ready;
  logic         stream_open;
  logic         stream_open_next;
  logic [1:0]   stream_kind;
  logic         step_finished;
  logic         step_start;
  logic         step_end;
  logic         frontier_loaded;
  logic         beat_held;
  logic [3:0]   edge_records;
  logic         owed_after;
  logic         request_rowptr;
  logic [2:0]   request_slot;
  logic [25:0]  head_vertex;
  logic [1:0]   head_rowptr;
  logic         head_pop;
  logic         response_beat;
  logic         rowptr_valid;
  logic [31:0]  rowptr_first;
  logic [13:0]  rowptr_degree;
  logic [1:0]   gather_count;
  logic         gather_valid;
  logic [7:0]   lane_valid;
  logic [103:0] lane_source;
  logic [103:0] lane_destination;
  logic [63:0]  lane_weight;
  logic         vector_write;
  logic [7:0]   vector_row;
  logic [511:0] vector_data;
  logic         bitmap_read;
  logic [6:0]   bitmap_address;
  logic [63:0]  bitmap_data;
  logic         load_valid;
  logic [12:0]  load_vertex;
  logic         load_take;

  ingress u_ingress (
    .clk              (top_clk),
    .rst_n            (reset_sync),
    .edge_tvalid      (edge_valid),
    .edge_tdata       (edge_tdata),
    .edge_tlast       (edge_tlast),
    .edge_ready       (edge_ready),
    .port_open_next   (port_open_next),
    .semiring         (semiring),
    .mask             (mask),
    .direction        (direction_mode),
    .threshold        (threshold),
    .edge_base        (edge_base),
    .edge_beats       (edge_beats),
    .rowptr_base      (rowptr_base),
    .fetch_id         (fetch_arid),
    .visited_clear    (visited_clear),
    .engine_ready     (engine_ready),
    .stream_open      (stream_open),
    .stream_open_next (stream_open_next),
    .stream_kind      (stream_kind),
    .step_finished    (step_finished),
    .step_start       (step_start),
    .step_end         (step_end),
    .frontier_loaded  (frontier_loaded),
    .beat_held        (beat_held),
    .edge_records     (edge_records),
    .owed_after       (owed_after),
    .request_rowptr   (request_rowptr),
    .request_slot     (request_slot),
    .head_vertex      (head_vertex),
    .head_rowptr      (head_rowptr),
    .head_pop         (head_pop),
    .response_beat    (response_beat),
    .rowptr_valid     (rowptr_valid),
    .rowptr_first     (rowptr_first),
    .rowptr_degree    (rowptr_degree),
    .gather_count     (gather_count),
    .gather_valid     (gather_valid),
    .lane_valid       (lane_valid),
    .lane_source      (lane_source),
    .lane_destination (lane_destination),
    .lane_weight      (lane_weight),
    .vector_write     (vector_write),
    .vector_row       (vector_row),
    .vector_data      (vector_data),
    .bitmap_read      (bitmap_read),
    .bitmap_address   (bitmap_address),
    .bitmap_data      (bitmap_data),
    .load_valid       (load_valid),
    .load_vertex      (load_vertex),
    .load_take        (load_take)
  );

  assign edge_tready = edge_ready && rst_n;

  // GATHER
  logic         gather_room;
  logic         issue_last;
  logic         gathered_valid;
  logic [7:0]   gathered_update;
  logic [103:0] gathered_destination;
  logic [127:0] gathered_value;
  logic [63:0]  gathered_weight;
  logic [3:0]   dropped;

  gather u_gather (
    .clk             (top_clk),
    .rst_n           (reset_sync),
    .test_mode       (test_mode_sync),
    .scan_shift      (scan_shift),
    .semiring        (semiring),
    .in_valid        (gather_valid),
    .in_lane_valid   (lane_valid),
    .in_source       (lane_source),
    .in_destination  (lane_destination),
    .in_weight       (lane_weight),
    .count           (gather_count),
    .room            (gather_room),
    .issue_last      (issue_last),
    .vector_write    (vector_write),
    .vector_row      (vector_row),
    .vector_data     (vector_data),
    .out_valid       (gathered_valid),
    .out_update      (gathered_update),
    .out_destination (gathered_destination),
    .out_value       (gathered_value),
    .out_weight      (gathered_weight),
    .dropped         (dropped)
  );

  // DISTRIBUTOR
  logic [7:0]   corner_valid;
  logic [87:0]  corner_dst;
  logic [127:0] corner_value;
  logic [63:0]  corner_weight;

  distributor u_distributor (
    .clk            (top_clk),
    .rst_n          (reset_sync),
    .issue_last     (issue_last),
    .room           (gather_room),
    .in_valid       (gathered_valid),
    .in_update      (gathered_update),
    .in_destination (gathered_destination),
    .in_value       (gathered_value),
    .in_weight      (gathered_weight),
    .upd_valid      (corner_valid),
    .upd_dst        (corner_dst),
    .upd_value      (corner_value),
    .upd_weight     (corner_weight)
  );

  // PARTITIONS
  logic [7:0]   result_credit;
  logic         sweep_start;
  logic [3:0]   partition_ready;
  logic [3:0]   sweep_done;
  logic [11:0]  retired;
  logic [7:0]   result_valid_in;
  logic [87:0]  result_vertex_in;
  logic [127:0] result_value_in;

  logic [1:0]  upd_valid [4];
  logic [21:0] upd_dst [4];
  logic [31:0] upd_value [4];
  logic [15:0] upd_weight [4];
  logic [1:0]  ctl_semiring [4];
  logic        ctl_mask [4];
  logic        ctl_visited_clear [4];
  logic        ctl_sweep_start [4];
  logic [1:0]  res_credit [4];
  logic        ctl_ready [4];
  logic        ctl_sweep_done [4];
  logic [2:0]  ctl_retired [4];
  logic [1:0]  res_valid [4];
  logic [21:0] res_vertex [4];
  logic [31:0] res_value [4];

  for (genvar part = 0; part < 4; part++) begin : g_link
    partition_link u_link (
      .clk               (top_clk),
      .rst_n             (reset_sync),
      .partition_rst_n   (partition_rst_n[part]),
      .in_upd_valid      (corner_valid[2*part +: 2]),
      .in_upd_dst        (corner_dst[22*part +: 22]),
      .in_upd_value      (corner_value[32*part +: 32]),
      .in_upd_weight     (corner_weight[16*part +: 16]),
      .in_semiring       (semiring),
      .in_mask           (mask),
      .in_visited_clear  (visited_clear),
      .in_sweep_start    (sweep_start),
      .in_res_credit     (result_credit[2*part +: 2]),
      .upd_valid         (upd_valid[part]),
      .upd_dst           (upd_dst[part]),
      .upd_value         (upd_value[part]),
      .upd_weight        (upd_weight[part]),
      .ctl_semiring      (ctl_semiring[part]),
      .ctl_mask          (ctl_mask[part]),
      .ctl_visited_clear (ctl_visited_clear[part]),
      .ctl_sweep_start   (ctl_sweep_start[part]),
      .res_credit        (res_credit[part]),
      .ctl_ready         (ctl_ready[part]),
      .ctl_sweep_done    (ctl_sweep_done[part]),
      .ctl_retired       (ctl_retired[part]),
      .res_valid         (res_valid[part]),
      .res_vertex        (res_vertex[part]),
      .res_value         (res_value[part]),
      .out_ready         (partition_ready[part]),
      .out_sweep_done    (sweep_done[part]),
      .out_retired       (retired[3*part +: 3]),
      .out_res_valid     (result_valid_in[2*part +: 2]),
      .out_res_vertex    (result_vertex_in[22*part +: 22]),
      .out_res_value     (result_value_in[32*part +: 32])
    );
  end

  // Chains run from scan_in through partitions 3 to 0. The top's own
  // segment, from partition 0 to scan_out, is stitched after synthesis.
  logic [7:0] chain [5];

  assign chain[4] = scan_in;
  assign scan_out = 8'h00;

  spmv_partition u_part0 (
    .clk               (partition_clk[0]),
    .rst_n             (partition_rst_n[0]),
    .upd_valid         (upd_valid[0]),
    .upd_dst           (upd_dst[0]),
    .upd_value         (upd_value[0]),
    .upd_weight        (upd_weight[0]),
    .ctl_semiring      (ctl_semiring[0]),
    .ctl_mask          (ctl_mask[0]),
    .ctl_visited_clear (ctl_visited_clear[0]),
    .ctl_sweep_start   (ctl_sweep_start[0]),
    .ctl_ready         (ctl_ready[0]),
    .ctl_sweep_done    (ctl_sweep_done[0]),
    .ctl_retired       (ctl_retired[0]),
    .res_valid         (res_valid[0]),
    .res_vertex        (res_vertex[0]),
    .res_value         (res_value[0]),
    .res_credit        (res_credit[0]),
    .test_mode         (test_mode_sync),
    .scan_en           (scan_enable),
    .scan_in           (chain[1]),
    .scan_out          (chain[0])
  );

  spmv_partition u_part1 (
    .clk               (partition_clk[1]),
    .rst_n             (partition_rst_n[1]),
    .upd_valid         (upd_valid[1]),
    .upd_dst           (upd_dst[1]),
    .upd_value         (upd_value[1]),
    .upd_weight        (upd_weight[1]),
    .ctl_semiring      (ctl_semiring[1]),
    .ctl_mask          (ctl_mask[1]),
    .ctl_visited_clear (ctl_visited_clear[1]),
    .ctl_sweep_start   (ctl_sweep_start[1]),
    .ctl_ready         (ctl_ready[1]),
    .ctl_sweep_done    (ctl_sweep_done[1]),
    .ctl_retired       (ctl_retired[1]),
    .res_valid         (res_valid[1]),
    .res_vertex        (res_vertex[1]),
    .res_value         (res_value[1]),
    .res_credit        (res_credit[1]),
    .test_mode         (test_mode_sync),
    .scan_en           (scan_enable),
    .scan_in           (chain[2]),
    .scan_out          (chain[1])
  );

  spmv_partition u_part2 (
    .clk               (partition_clk[2]),
    .rst_n             (partition_rst_n[2]),
    .upd_valid         (upd_valid[2]),
    .upd_dst           (upd_dst[2]),
    .upd_value         (upd_value[2]),
    .upd_weight        (upd_weight[2]),
    .ctl_semiring      (ctl_semiring[2]),
    .ctl_mask          (ctl_mask[2]),
    .ctl_visited_clear (ctl_visited_clear[2]),
    .ctl_sweep_start   (ctl_sweep_start[2]),
    .ctl_ready         (ctl_ready[2]),
    .ctl_sweep_done    (ctl_sweep_done[2]),
    .ctl_retired       (ctl_retired[2]),
    .res_valid         (res_valid[2]),
    .res_vertex        (res_vertex[2]),
    .res_value         (res_value[2]),
    .res_credit        (res_credit[2]),
    .test_mode         (test_mode_sync),
    .scan_en           (scan_enable),
    .scan_in           (chain[3]),
    .scan_out          (chain[2])
  );

  spmv_partition u_part3 (
    .clk               (partition_clk[3]),
    .rst_n             (partition_rst_n[3]),
    .upd_valid         (upd_valid[3]),
    .upd_dst           (upd_dst[3]),
    .upd_value         (upd_value[3]),
    .upd_weight        (upd_weight[3]),
    .ctl_semiring      (ctl_semiring[3]),
    .ctl_mask          (ctl_mask[3]),
    .ctl_visited_clear (ctl_visited_clear[3]),
    .ctl_sweep_start   (ctl_sweep_start[3]),
    .ctl_ready         (ctl_ready[3]),
    .ctl_sweep_done    (ctl_sweep_done[3]),
    .ctl_retired       (ctl_retired[3]),
    .res_valid         (res_valid[3]),
    .res_vertex        (res_vertex[3]),
    .res_value         (res_value[3]),
    .res_credit        (res_credit[3]),
    .test_mode         (test_mode_sync),
    .scan_en           (scan_enable),
    .scan_in           (chain[4]),
    .scan_out          (chain[3])
  );

  // FETCH
  logic        fetch_done;
  logic        fetch_start;
  logic        fetch_start_next;
  logic        fetch_push;
  logic        queue_read;
  logic [7:0]  queue_address;
  logic [63:0] queue_data;
  logic [13:0] current_count;
  logic [13:0] next_count;
  logic        fetch_open;

  fetch u_fetch (
    .clk             (top_clk),
    .rst_n           (reset_sync),
    .start           (fetch_start),
    .start_next      (fetch_start_next),
    .push            (fetch_push),
    .edge_base       (edge_base),
    .edge_beats      (edge_beats),
    .rowptr_base     (rowptr_base),
    .frontier_count  (current_count),
    .queue_read      (queue_read),
    .queue_address   (queue_address),
    .queue_data      (queue_data),
    .beat_handshake  (edge_valid && edge_ready),
    .response_beat   (response_beat),
    .rowptr_valid    (rowptr_valid),
    .rowptr_first    (rowptr_first),
    .rowptr_degree   (rowptr_degree),
    .request_rowptr  (request_rowptr),
    .request_slot    (request_slot),
    .head_vertex     (head_vertex),
    .head_rowptr     (head_rowptr),
    .head_pop        (head_pop),
    .owed_after      (owed_after),
    .done            (fetch_done),
    .port_open_next  (port_open_next),
    .arvalid         (fetch_open),
    .arready         (fetch_ready),
    .araddr          (fetch_araddr),
    .arlen           (fetch_arlen)
  );

  assign fetch_arvalid = fetch_open && rst_n;

  // FRONTIER
  logic [7:0]   offer_valid;
  logic [103:0] offer_vertex;
  logic [7:0]   offer_credit;
  logic         flush;
  logic         flush_done;
  logic         swap;
  logic         swap_done;
  logic         frontier_ready;

  frontier u_frontier (
    .clk            (top_clk),
    .rst_n          (reset_sync),
    .test_mode      (test_mode_sync),
    .scan_shift     (scan_shift),
    .offer_valid    (offer_valid),
    .offer_vertex   (offer_vertex),
    .offer_credit   (offer_credit),
    .load_valid     (load_valid),
    .load_vertex    (load_vertex),
    .load_take      (load_take),
    .bitmap_read    (bitmap_read),
    .bitmap_address (bitmap_address),
    .bitmap_data    (bitmap_data),
    .queue_read     (queue_read),
    .queue_address  (queue_address),
    .queue_data     (queue_data),
    .flush          (flush),
    .flush_done     (flush_done),
    .swap           (swap),
    .swap_done      (swap_done),
    .ready          (frontier_ready),
    .current_count  (current_count),
    .next_count     (next_count)
  );

  // DIRECTION
  logic push;
  logic streamed;

  direction u_direction (
    .clk            (top_clk),
    .rst_n          (reset_sync),
    .mode           (direction_mode),
    .threshold      (threshold),
    .frontier_count (current_count),
    .push           (push),
    .streamed       (streamed)
  );

  // EGRESS
  logic        summary_request;
  logic [59:0] summary_record;
  logic        summary_sent;
  logic        drained;
  logic        result_open;

  egress u_egress (
    .clk             (top_clk),
    .rst_n           (reset_sync),
    .res_valid       (result_valid_in),
    .res_vertex      (result_vertex_in),
    .res_value       (result_value_in),
    .res_credit      (result_credit),
    .offer_valid     (offer_valid),
    .offer_vertex    (offer_vertex),
    .offer_credit    (offer_credit),
    .summary_request (summary_request),
    .summary_record  (summary_record),
    .summary_sent    (summary_sent),
    .drained         (drained),
    .port_open_next  (port_open_next),
    .result_open     (result_open),
    .result_tready   (result_ready),
    .result_tdata    (result_tdata),
    .result_tlast    (result_tlast)
  );

  assign result_tvalid = result_open && rst_n;

  // STEP CONTROL
  step_control u_step_control (
    .clk             (top_clk),
    .rst_n           (reset_sync),
    .partition_ready (partition_ready),
    .frontier_ready  (frontier_ready),
    .engine_ready    (engine_ready),
    .step_start      (step_start),
    .frontier_loaded (frontier_loaded),
    .step_end        (step_end),
    .beat_held       (beat_held),
    .visited_clear   (visited_clear),
    .stream_open     (stream_open),
    .stream_open_next (stream_open_next),
    .stream_kind     (stream_kind),
    .step_finished   (step_finished),
    .push            (push),
    .streamed        (streamed),
    .fetch_start     (fetch_start),
    .fetch_start_next (fetch_start_next),
    .fetch_push      (fetch_push),
    .fetch_done      (fetch_done),
    .edge_records    (edge_records),
    .dropped         (dropped),
    .retired         (retired),
    .sweep_start     (sweep_start),
    .sweep_done      (sweep_done),
    .drained         (drained),
    .flush           (flush),
    .flush_done      (flush_done),
    .swap            (swap),
    .swap_done       (swap_done),
    .result_count    (next_count),
    .summary_request (summary_request),
    .summary_record  (summary_record),
    .summary_sent    (summary_sent)
  );

endmodule
