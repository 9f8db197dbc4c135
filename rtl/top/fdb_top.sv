// Tomball-FDB slice: four lookup replicas and the central engine, with the top's pipe stations.
// Keys pass one west station, results one east station, and each pipe two crossing stations (keys of
// pipes 2 and 3, results of pipes 0 and 1), for 9 cycles from key port to result port on every pipe.
// The east update branch is delayed two cycles to match. The register ring node runs on ring_clk and
// reaches the partitions through a handshake crossing and a register bus with one station per partition.
module fdb_top
  import fdb_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [67:0] key0,
  input  logic [67:0] key1,
  input  logic [67:0] key2,
  input  logic [67:0] key3,
  input  logic        half,
  input  logic [2:0]  slice_number,
  output logic        lk_hold,
  output logic [19:0] res0,
  output logic [19:0] res1,
  output logic [19:0] res2,
  output logic [19:0] res3,
  input  logic [80:0] ring_i,
  output logic [80:0] ring_o,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int PARTITIONS = 5;
  localparam int CENTRAL    = 4;

  // core reset
  logic core_sync_rst_n;

  fdb_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_sync_rst_n)
  );

  // Partition reset stations, one placed at each partition, all loaded in the same cycle. Each
  // partition registers rst_n again at its port, and each pipeline station its station reset, so
  // the partitions' logic, the stations and the top's own logic leave reset at the same edge, and a
  // key that the west station accepts never reaches a replica still in reset.
  logic [PARTITIONS-1:0] partition_rst_n_q;
  logic                  top_rst_station_n_q;
  logic                  core_rst_n;

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_partition_reset
    (* keep *)
    always_ff @(posedge clk) begin
      partition_rst_n_q[i] <= core_sync_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_station_n_q <= core_sync_rst_n;
  end

  // Kept apart from the stations' reset registers, which take the same input: merged with one of
  // them, this register left the ring node's reset crossing without its name, and the merged flop
  // drove a station as well as the ring node, lk_hold and the register bus master.
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= top_rst_station_n_q;
  end

  // ring reset
  logic ring_reset_n;

  fdb_reset_sync u_ring_reset_sync (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_reset_n)
  );

  // half strap stations
  // The strap is static, so the two registers on its way to the east replicas change nothing that
  // a port shows, and each leg of the wire round the central strip gets a cycle of its own.
  logic half_west_q;
  logic half_east_q;

  (* keep *)
  always_ff @(posedge clk) begin
    half_west_q <= half;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    half_east_q <= half_west_q;
  end

  // key and result ports by pipe
  logic [3:0][KEYPORT_W-1:0] key_port;
  logic [3:0][KEYPORT_W-1:0] replica_key;
  logic [3:0][RES_W-1:0]     replica_result;
  logic [3:0][RES_W-1:0]     result_port;

  assign key_port = {key3, key2, key1, key0};
  assign res0     = result_port[0];
  assign res1     = result_port[1];
  assign res2     = result_port[2];
  assign res3     = result_port[3];

  // pipe stations
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    logic [KEYPORT_W-1:0] key_west;
    logic [RES_W-1:0]     result_east_d;

    fdb_station #(.WIDTH(KEYPORT_W), .CONTROL_W(1)) u_key_west (
      .clk   (clk),
      .rst_n (top_rst_station_n_q),
      .d     (key_port[p]),
      .q     (key_west)
    );

    if (p >= 2) begin : g_east_pipe
      logic [KEYPORT_W-1:0] key_cross_a;

      fdb_station #(.WIDTH(KEYPORT_W), .CONTROL_W(1)) u_key_cross_a (
        .clk   (clk),
        .rst_n (top_rst_station_n_q),
        .d     (key_west),
        .q     (key_cross_a)
      );

      fdb_station #(.WIDTH(KEYPORT_W), .CONTROL_W(1)) u_key_cross_b (
        .clk   (clk),
        .rst_n (top_rst_station_n_q),
        .d     (key_cross_a),
        .q     (replica_key[p])
      );

      assign result_east_d = replica_result[p];
    end else begin : g_west_pipe
      logic [RES_W-1:0] result_cross_a;

      assign replica_key[p] = key_west;

      fdb_station #(.WIDTH(RES_W), .CONTROL_W(1)) u_result_cross_a (
        .clk   (clk),
        .rst_n (top_rst_station_n_q),
        .d     (replica_result[p]),
        .q     (result_cross_a)
      );

      fdb_station #(.WIDTH(RES_W), .CONTROL_W(1)) u_result_cross_b (
        .clk   (clk),
        .rst_n (top_rst_station_n_q),
        .d     (result_cross_a),
        .q     (result_east_d)
      );
    end

    fdb_station #(.WIDTH(RES_W), .CONTROL_W(1)) u_result_east (
      .clk   (clk),
      .rst_n (top_rst_station_n_q),
      .d     (result_east_d),
      .q     (result_port[p])
    );
  end

  // update ports
  logic [UPD_W-1:0] engine_west;
  logic [UPD_W-1:0] engine_east;
  logic [UPD_W-1:0] update_west;
  logic [UPD_W-1:0] update_east;
  logic [UPD_W-1:0] update_east_a;
  logic [UPD_W-1:0] update_east_b;

  // Record bits 119 to 114 are zero by definition, and synthesis drives them from a constant in the
  // engine, whose timing model then has no arc on them. The top ties them here, so that no replica
  // pin or station register is timed from those outputs.
  localparam logic [UPD_W-1:0] RESERVED_BITS = {{(UPD_W - 120){1'b0}}, 6'b111111, 114'b0};

  assign update_west = engine_west & ~RESERVED_BITS;
  assign update_east = engine_east & ~RESERVED_BITS;

  fdb_station #(.WIDTH(UPD_W), .CONTROL_W(2)) u_update_east_a (
    .clk   (clk),
    .rst_n (top_rst_station_n_q),
    .d     (update_east),
    .q     (update_east_a)
  );

  fdb_station #(.WIDTH(UPD_W), .CONTROL_W(2)) u_update_east_b (
    .clk   (clk),
    .rst_n (top_rst_station_n_q),
    .d     (update_east_a),
    .q     (update_east_b)
  );

  // held-cycle warning
  logic slot;
  logic lk_hold_q;
  logic lk_hold_port_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lk_hold_q <= 1'b1;
    end else begin
      lk_hold_q <= slot;
    end
  end

  // The port has a register of its own, placed at the west edge, because lk_hold_q also drives the
  // register bus master and sat too far from the pin for the output budget. Both are kept, since
  // synthesis otherwise merges the two equal registers back into one. The netlist names this one
  // after the port (lk_hold$_DFF_P_).
  (* keep *)
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lk_hold_port_q <= 1'b1;
    end else begin
      lk_hold_port_q <= slot;
    end
  end

  assign lk_hold = lk_hold_port_q;

  // ring node and crossing
  logic        cross_req;
  logic        cross_write;
  logic [15:0] cross_address;
  logic [31:0] cross_data;
  logic        cross_ack;
  logic        cross_rsp_req;
  logic        cross_rsp_error;
  logic [31:0] cross_rsp_data;
  logic        cross_rsp_ack;

  fdb_ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .rst_n       (ring_reset_n),
    .half        (half),
    .slice_number (slice_number),
    .ring_i      (ring_i),
    .ring_o      (ring_o),
    .core_rst_n  (core_rst_n),
    .req_o       (cross_req),
    .write_o     (cross_write),
    .address_o   (cross_address),
    .data_o      (cross_data),
    .ack_i       (cross_ack),
    .rsp_req_i   (cross_rsp_req),
    .rsp_error_i (cross_rsp_error),
    .rsp_data_i  (cross_rsp_data),
    .rsp_ack_o   (cross_rsp_ack)
  );

  // register bus
  logic [RBQ_W-1:0]                 bus_request;
  logic [PARTITIONS-1:0][RBQ_W-1:0] partition_request;
  logic [PARTITIONS-1:0][RBS_W-1:0] partition_response;
  logic [PARTITIONS-1:0][RBS_W-1:0] station_response;

  fdb_reg_master u_reg_master (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .half        (half_west_q),
    .lk_hold     (lk_hold_q),
    .ring_rst_n  (ring_reset_n),
    .req_i       (cross_req),
    .write_i     (cross_write),
    .address_i   (cross_address),
    .data_i      (cross_data),
    .ack_o       (cross_ack),
    .rsp_req_o   (cross_rsp_req),
    .rsp_error_o (cross_rsp_error),
    .rsp_data_o  (cross_rsp_data),
    .rsp_ack_i   (cross_rsp_ack),
    .rb_req_o    (bus_request),
    .rb_rsp_i    (station_response)
  );

  // bus stations, one pair per partition
  for (genvar i = 0; i < PARTITIONS; i++) begin : g_bus
    fdb_station #(.WIDTH(RBQ_W), .CONTROL_W(1)) u_request (
      .clk   (clk),
      .rst_n (top_rst_station_n_q),
      .d     (bus_request),
      .q     (partition_request[i])
    );

    fdb_station #(.WIDTH(RBS_W), .CONTROL_W(1)) u_response (
      .clk   (clk),
      .rst_n (top_rst_station_n_q),
      .d     (partition_response[i]),
      .q     (station_response[i])
    );
  end

  // partitions
  logic [3:0][LRN_W-1:0] learn;
  logic [3:0]            learn_credit;

  // scan chains 0 to 3 run through rep0, rep1, rep2, rep3 and the central engine in that order
  logic [4:0][3:0] partition_scan_out;

  fdb_replica u_rep0 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[0]),
    .key_i        (replica_key[0]),
    .res_o        (replica_result[0]),
    .upd_i        (update_west),
    .lrn_o        (learn[0]),
    .lrn_credit_i (learn_credit[0]),
    .rb_req_i     (partition_request[0]),
    .rb_rsp_o     (partition_response[0]),
    .half_i       (half_west_q),
    .pipe_i       (2'd0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (partition_scan_out[0])
  );

  fdb_replica u_rep1 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[1]),
    .key_i        (replica_key[1]),
    .res_o        (replica_result[1]),
    .upd_i        (update_west),
    .lrn_o        (learn[1]),
    .lrn_credit_i (learn_credit[1]),
    .rb_req_i     (partition_request[1]),
    .rb_rsp_o     (partition_response[1]),
    .half_i       (half_west_q),
    .pipe_i       (2'd1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_out[0]),
    .scan_out     (partition_scan_out[1])
  );

  fdb_replica u_rep2 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[2]),
    .key_i        (replica_key[2]),
    .res_o        (replica_result[2]),
    .upd_i        (update_east_b),
    .lrn_o        (learn[2]),
    .lrn_credit_i (learn_credit[2]),
    .rb_req_i     (partition_request[2]),
    .rb_rsp_o     (partition_response[2]),
    .half_i       (half_east_q),
    .pipe_i       (2'd2),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_out[1]),
    .scan_out     (partition_scan_out[2])
  );

  fdb_replica u_rep3 (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[3]),
    .key_i        (replica_key[3]),
    .res_o        (replica_result[3]),
    .upd_i        (update_east_b),
    .lrn_o        (learn[3]),
    .lrn_credit_i (learn_credit[3]),
    .rb_req_i     (partition_request[3]),
    .rb_rsp_o     (partition_response[3]),
    .half_i       (half_east_q),
    .pipe_i       (2'd3),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_out[2]),
    .scan_out     (partition_scan_out[3])
  );

  fdb_central u_central (
    .clk          (clk),
    .rst_n        (partition_rst_n_q[CENTRAL]),
    .lrn0_i       (learn[0]),
    .lrn1_i       (learn[1]),
    .lrn2_i       (learn[2]),
    .lrn3_i       (learn[3]),
    .lrn_credit_o (learn_credit),
    .upd_west_o   (engine_west),
    .upd_east_o   (engine_east),
    .slot_o       (slot),
    .rb_req_i     (partition_request[CENTRAL]),
    .rb_rsp_o     (partition_response[CENTRAL]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_out[3]),
    .scan_out     (partition_scan_out[4])
  );

  // The top's own chains (4 on clk, 5 on ring_clk) are stitched at insertion.
  assign scan_out[3:0] = partition_scan_out[4];
  assign scan_out[5:4] = 2'b00;

endmodule
