// Central engine partition: the master copy of the slice and the source of every update record.
// A free-running slot counter paces one record per 32 cycles; the engine fills it from a ring
// command, the flush walk, the merged learn queues or a refresh, and the record is written into
// the master SRAMs with the same wavefront as in the replicas. After reset all eleven macros are
// swept to zero while the slot outputs are held high.
module fdb_central
  import fdb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [69:0]  lrn0_i,
  input  logic [69:0]  lrn1_i,
  input  logic [69:0]  lrn2_i,
  input  logic [69:0]  lrn3_i,
  output logic [3:0]   lrn_credit_o,
  output logic [129:0] upd_west_o,
  output logic [129:0] upd_east_o,
  output logic         slot_o,
  input  logic [49:0]  rb_req_i,
  output logic [33:0]  rb_rsp_o,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset port register; it drives the partition's synchronous reset tree
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // slot counter phases
  localparam logic [4:0] PHASE_SLOT_AHEAD = 5'd27;
  localparam logic [4:0] PHASE_WAY_WRITE  = 5'd0;
  localparam logic [4:0] PHASE_OVF_WRITE  = 5'd1;

  // input port registers
  logic [3:0][69:0] learn_port_q;
  logic [49:0]      req_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      learn_port_q <= '0;
      req_q        <= '0;
    end else begin
      learn_port_q[0] <= lrn0_i;
      learn_port_q[1] <= lrn1_i;
      learn_port_q[2] <= lrn2_i;
      learn_port_q[3] <= lrn3_i;
      req_q           <= rb_req_i;
    end
  end

  // slot counter, sweep and start-up hold
  logic [4:0] phase_q;
  logic [8:0] sweep_count_q;
  logic       sweeping;
  logic       starting_q;

  assign sweeping = !sweep_count_q[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q       <= '0;
      sweep_count_q <= '0;
      starting_q    <= 1'b1;
    end else begin
      phase_q <= phase_q + 5'd1;
      if (sweeping) begin
        sweep_count_q <= sweep_count_q + 9'd1;
      end
      if (!sweeping && phase_q == PHASE_SLOT_AHEAD) begin
        starting_q <= 1'b0;
      end
    end
  end

  // slot_o leads the slot bit of the update ports by four cycles
  logic [2:0] slot_delay_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_o       <= 1'b1;
      slot_delay_q <= '1;
    end else begin
      slot_o       <= starting_q || (phase_q == PHASE_SLOT_AHEAD);
      slot_delay_q <= {slot_delay_q[1:0], slot_o};
    end
  end

  // learn queues
  logic [3:0]       learn_valid;
  logic [3:0][68:0] learn_data;
  logic [3:0]       learn_take;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    fdb_central_queue u_queue (
      .clk        (clk),
      .rst_n      (reset_n),
      .push       (learn_port_q[i][LR_VALID]),
      .push_data  (learn_port_q[i][68:0]),
      .pop        (learn_take[i]),
      .head_valid (learn_valid[i]),
      .head_data  (learn_data[i])
    );
  end

  // master SRAMs
  logic [7:0]        way_ce;
  logic [7:0]        way_we;
  logic [7:0]        main_addr;
  logic [63:0]       way_wdata;
  logic [7:0][63:0]  way_rdata;
  logic              ptr_ce;
  logic              ptr_we;
  logic [31:0]       ptr_wdata;
  logic [31:0]       ptr_rdata;
  logic [1:0]        ovf_ce;
  logic [1:0]        ovf_we;
  logic [1:0][7:0]   ovf_addr;
  logic [63:0]       ovf_wdata;
  logic [1:0][63:0]  ovf_rdata;

  fdb_sram_256x64 u_way0 (.clk(clk), .ce(way_ce[0]), .we(way_we[0]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[0]));
  fdb_sram_256x64 u_way1 (.clk(clk), .ce(way_ce[1]), .we(way_we[1]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[1]));
  fdb_sram_256x64 u_way2 (.clk(clk), .ce(way_ce[2]), .we(way_we[2]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[2]));
  fdb_sram_256x64 u_way3 (.clk(clk), .ce(way_ce[3]), .we(way_we[3]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[3]));
  fdb_sram_256x64 u_way4 (.clk(clk), .ce(way_ce[4]), .we(way_we[4]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[4]));
  fdb_sram_256x64 u_way5 (.clk(clk), .ce(way_ce[5]), .we(way_we[5]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[5]));
  fdb_sram_256x64 u_way6 (.clk(clk), .ce(way_ce[6]), .we(way_we[6]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[6]));
  fdb_sram_256x64 u_way7 (.clk(clk), .ce(way_ce[7]), .we(way_we[7]), .addr(main_addr), .wdata(way_wdata), .rdata(way_rdata[7]));
  fdb_sram_256x32 u_ptr  (.clk(clk), .ce(ptr_ce), .we(ptr_we), .addr(main_addr), .wdata(ptr_wdata), .rdata(ptr_rdata));
  fdb_sram_256x64 u_ovf0 (.clk(clk), .ce(ovf_ce[0]), .we(ovf_we[0]), .addr(ovf_addr[0]), .wdata(ovf_wdata), .rdata(ovf_rdata[0]));
  fdb_sram_256x64 u_ovf1 (.clk(clk), .ce(ovf_ce[1]), .we(ovf_we[1]), .addr(ovf_addr[1]), .wdata(ovf_wdata), .rdata(ovf_rdata[1]));

  // engine
  logic [127:0]    record;
  logic            record_valid;
  logic            read_main;
  logic [7:0]      read_bucket;
  logic            read_ovf;
  logic [1:0][7:0] read_ovf_index;
  logic [1:0]      ovf_any_free;
  logic [1:0][7:0] ovf_first_free;
  logic [1:0][8:0] ovf_free_count;
  logic [1:0]      ovf_refresh_free;
  logic [7:0]      refresh_index;
  logic            cmd_pending;
  logic [2:0]      cmd_code;
  logic            cmd_take;
  logic            cmd_done;
  logic            cmd_error;
  logic            cmd_rewrote;
  logic [59:0]     reg_key;
  logic [10:0]     reg_entry;
  logic [11:0]     reg_pos;
  logic            key_we;
  logic [59:0]     key_wdata;
  logic            entry_we;
  logic [10:0]     entry_wdata;
  logic            pos_we;
  logic [11:0]     pos_wdata;
  logic            flush_start;
  logic            flush_active;
  logic [7:0]      flush_bucket;
  logic            inject_armed;
  logic [1:0]      inject_pipe;
  logic            inject_master;
  logic            inject_sent;
  logic            record_master_bad;
  logic [11:0]     count_pulse;
  logic            master_err_we;
  logic [11:0]     master_err_place;

  fdb_central_engine u_engine (
    .clk              (clk),
    .rst_n            (reset_n),
    .phase            (phase_q),
    .run              (!starting_q),
    .learn_valid      (learn_valid),
    .learn_data       (learn_data),
    .learn_take       (learn_take),
    .cmd_pending      (cmd_pending),
    .cmd_code         (cmd_code),
    .cmd_take         (cmd_take),
    .cmd_done         (cmd_done),
    .cmd_error        (cmd_error),
    .cmd_rewrote      (cmd_rewrote),
    .reg_key          (reg_key),
    .reg_entry        (reg_entry),
    .reg_pos          (reg_pos),
    .key_we           (key_we),
    .key_wdata        (key_wdata),
    .entry_we         (entry_we),
    .entry_wdata      (entry_wdata),
    .pos_we           (pos_we),
    .pos_wdata        (pos_wdata),
    .flush_start      (flush_start),
    .flush_active     (flush_active),
    .flush_bucket     (flush_bucket),
    .inject_armed     (inject_armed),
    .inject_pipe      (inject_pipe),
    .inject_master    (inject_master),
    .inject_sent      (inject_sent),
    .count_pulse      (count_pulse),
    .master_err_we    (master_err_we),
    .master_err_place (master_err_place),
    .ovf_any_free     (ovf_any_free),
    .ovf_first_free   (ovf_first_free),
    .ovf_refresh_free (ovf_refresh_free),
    .refresh_index    (refresh_index),
    .read_main        (read_main),
    .read_bucket      (read_bucket),
    .read_ovf         (read_ovf),
    .read_ovf_index   (read_ovf_index),
    .way_rdata        (way_rdata),
    .ptr_rdata        (ptr_rdata),
    .ovf_rdata        (ovf_rdata),
    .record           (record),
    .record_master_bad (record_master_bad),
    .record_valid     (record_valid)
  );

  // The master takes the record with the replica wavefront, ways and pointer in the slot cycle and
  // the overflow banks one cycle later, so the next operation reads the new version.
  logic commit_main;
  logic commit_ovf;

  assign commit_main = record_valid && (phase_q == PHASE_WAY_WRITE);
  assign commit_ovf  = record_valid && (phase_q == PHASE_OVF_WRITE);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_we[w] = sweeping || (commit_main && record[RC_WAY_WE] && record[RC_WAY +: 3] == 3'(w));
      way_ce[w] = way_we[w] || read_main;
    end
    ptr_we = sweeping || (commit_main && record[RC_PTR_WE]);
    ptr_ce = ptr_we || read_main;
    for (int k = 0; k < 2; k++) begin
      ovf_we[k] = sweeping || (commit_ovf && record[RC_OVF_WE] && record[RC_OVF_BANK] == 1'(k));
      ovf_ce[k] = ovf_we[k] || read_ovf;
    end
  end

  always_comb begin
    if (sweeping) begin
      main_addr   = sweep_count_q[7:0];
      ovf_addr[0] = sweep_count_q[7:0];
      ovf_addr[1] = sweep_count_q[7:0];
    end else if (commit_main || commit_ovf) begin
      main_addr   = record[RC_BUCKET +: 8];
      ovf_addr[0] = record[RC_OVF_IDX +: 8];
      ovf_addr[1] = record[RC_OVF_IDX +: 8];
    end else begin
      main_addr   = read_bucket;
      ovf_addr[0] = read_ovf_index[0];
      ovf_addr[1] = read_ovf_index[1];
    end
  end

  // ERR_INJ bit 3 corrupts the master copy only, so that the parity check on master reads can be tested
  logic [63:0] master_entry;

  assign master_entry = record[RC_ENTRY +: 64] ^ {record_master_bad, 63'b0};
  assign way_wdata = sweeping ? '0 : master_entry;
  assign ptr_wdata = sweeping ? '0 : {record[RC_PTR_PAR], 13'b0, record[RC_PTR +: 18]};
  assign ovf_wdata = (sweeping || record[RC_OVF_CLEAR]) ? '0 : master_entry;

  // overflow free lists change when the record's overflow write lands
  logic [1:0] ovf_take;
  logic [1:0] ovf_give;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      ovf_take[k] = ovf_we[k] && !sweeping && !record[RC_OVF_CLEAR] && (record[RC_KIND +: 3] == KIND_SPILL);
      ovf_give[k] = ovf_we[k] && !sweeping && record[RC_OVF_CLEAR];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_free
    fdb_central_free_map u_free_map (
      .clk         (clk),
      .rst_n       (reset_n),
      .take        (ovf_take[k]),
      .take_index  (record[RC_OVF_IDX +: 8]),
      .give        (ovf_give[k]),
      .give_index  (record[RC_OVF_IDX +: 8]),
      .any_free    (ovf_any_free[k]),
      .first_free  (ovf_first_free[k]),
      .free_count  (ovf_free_count[k]),
      .query_index (refresh_index),
      .query_free  (ovf_refresh_free[k])
    );
  end

  // register bus
  logic [33:0] rsp;

  fdb_central_regs u_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .req              (req_q),
    .rsp              (rsp),
    .cmd_pending      (cmd_pending),
    .cmd_code         (cmd_code),
    .cmd_take         (cmd_take),
    .cmd_done         (cmd_done),
    .cmd_error        (cmd_error),
    .cmd_rewrote      (cmd_rewrote),
    .key              (reg_key),
    .entry            (reg_entry),
    .pos              (reg_pos),
    .key_we           (key_we),
    .key_wdata        (key_wdata),
    .entry_we         (entry_we),
    .entry_wdata      (entry_wdata),
    .pos_we           (pos_we),
    .pos_wdata        (pos_wdata),
    .flush_start      (flush_start),
    .flush_active     (flush_active),
    .flush_bucket     (flush_bucket),
    .inject_armed     (inject_armed),
    .inject_pipe      (inject_pipe),
    .inject_master    (inject_master),
    .inject_sent      (inject_sent),
    .count_pulse      (count_pulse),
    .master_err_we    (master_err_we),
    .master_err_place (master_err_place),
    .sweep_done       (!sweeping),
    .ovf0_free        (ovf_free_count[0]),
    .ovf1_free        (ovf_free_count[1])
  );

  // output port registers
  logic [129:0] update;

  assign update = {slot_delay_q[2], slot_delay_q[2] && record_valid, record};

  // One register set for each edge, kept apart: merged by synthesis, one flop drove both edges'
  // pins, so it could stand beside neither and the update bus lost its budget across the engine.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) upd_west_o <= {1'b1, 129'b0};
    else          upd_west_o <= update;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) upd_east_o <= {1'b1, 129'b0};
    else          upd_east_o <= update;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lrn_credit_o <= '0;
      rb_rsp_o     <= '0;
    end else begin
      lrn_credit_o <= learn_take;
      rb_rsp_o     <= rsp;
    end
  end

  // scan chains are stitched at insertion
  assign scan_out = '0;

endmodule
