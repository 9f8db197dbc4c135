// Lookup replica: one copy of the slice table that answers one key a cycle, five cycles after it arrives.
// The key is hashed into a bucket and a residual, the eight ways and the pointer are read and
// compared, then the two overflow entries that the pointer names. In the update slot the record's
// writes take the held key's own SRAM accesses, so a lookup sees a bucket wholly before or after it.
// Source-address misses and station moves pass the learn filter and leave on the credit-based learn link.
module fdb_replica #(
  parameter int LEARN_FILTER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [67:0]  key_i,
  output logic [19:0]  res_o,
  input  logic [129:0] upd_i,
  output logic [69:0]  lrn_o,
  input  logic         lrn_credit_i,
  input  logic [49:0]  rb_req_i,
  output logic [33:0]  rb_rsp_o,
  input  logic         half_i,
  input  logic [1:0]   pipe_i,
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

  import fdb_pkg::*;
  import fdb_hash_pkg::*;

  // port registers
  logic [67:0]  key_q;
  logic [129:0] upd_q;
  logic [49:0]  rb_req_q;
  logic         credit_q;
  logic         half_q;
  logic [1:0]   pipe_q;
  logic [19:0]  res_q;
  logic [69:0]  lrn_q;
  logic [33:0]  rb_rsp_q;

  // initialization sweep
  logic         sweep_done;
  logic [7:0]   sweep_addr;
  logic         sweeping;

  // record
  logic         slot;
  logic         record_valid;
  logic         check_ok;
  logic         apply;
  logic         inject;
  logic [63:0]  entry_word;
  logic [31:0]  pointer_word;
  logic         filter_clear;
  logic         overflow_slot_q;
  logic [1:0]   overflow_write_q;
  logic [7:0]   overflow_index_q;
  logic [63:0]  overflow_data_q;

  // memories
  logic [7:0]   table_addr;
  logic [7:0]   way_we;
  logic [63:0]  way_wdata;
  logic [63:0]  way_rdata [WAYS];
  logic         pointer_we;
  logic [31:0]  pointer_wdata;
  logic [31:0]  pointer_rdata;
  logic [7:0]   overflow_addr [2];
  logic [1:0]   overflow_we;
  logic [63:0]  overflow_wdata;
  logic [63:0]  overflow_rdata [2];

  // stage 2
  logic [59:0]  hash;
  logic         s2_valid;
  logic         s2_held;
  logic         s2_sa;
  logic [5:0]   s2_tag;
  logic [59:0]  s2_key;
  logic [51:0]  s2_residual;

  // stage 3
  logic [7:0]   way_hit;
  logic [7:0]   way_parity;
  logic         pointer_parity;
  logic         s3_valid;
  logic         s3_held;
  logic         s3_sa;
  logic [5:0]   s3_tag;
  logic [59:0]  s3_key;
  logic [51:0]  s3_residual;
  logic [7:0]   s3_way_hit;
  logic [WAYS-1:0][8:0] s3_way_dest;
  logic [7:0]   s3_way_static;
  logic         s3_parity;
  logic [1:0]   s3_hop_valid;

  // stage 4
  logic [1:0]   hop_hit_raw;
  logic [1:0]   hop_parity_raw;
  logic [1:0]   hop_hit;
  logic [1:0]   hop_parity;
  logic         way_any;
  logic         way_multi;
  logic [8:0]   way_dest;
  logic         way_static;
  logic         hop_any;
  logic [8:0]   hop_dest;
  logic         hop_static;
  logic         s4_valid;
  logic         s4_held;
  logic         s4_sa;
  logic [5:0]   s4_tag;
  logic [59:0]  s4_key;
  logic         s4_hit_any;
  logic         s4_multi;
  logic [8:0]   s4_dest;
  logic         s4_static;
  logic         s4_parity;

  // stage 5
  logic         error;
  logic         hit;
  logic [19:0]  result;
  logic [8:0]   own_dest;
  logic         candidate;

  // learn and registers
  logic         learn_send;
  logic [68:0]  learn_request;
  logic         learn_filtered;
  logic         learn_no_credit;
  logic [2:0]   credits;
  logic [9:0]   events;
  logic [33:0]  rb_response;

  // Input ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_q[KP_VALID] <= 1'b0;
      upd_q[UP_SLOT] <= 1'b0;
      upd_q[UP_VALID] <= 1'b0;
      rb_req_q[RQ_VALID] <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      key_q[KP_VALID] <= key_i[KP_VALID];
      upd_q[UP_SLOT] <= upd_i[UP_SLOT];
      upd_q[UP_VALID] <= upd_i[UP_VALID];
      rb_req_q[RQ_VALID] <= rb_req_i[RQ_VALID];
      credit_q <= lrn_credit_i;
    end
  end

  always_ff @(posedge clk) begin
    key_q[KP_VALID-1:0] <= key_i[KP_VALID-1:0];
    upd_q[REC_W-1:0] <= upd_i[REC_W-1:0];
    rb_req_q[RQ_VALID-1:0] <= rb_req_i[RQ_VALID-1:0];
    half_q <= half_i;
    pipe_q <= pipe_i;
  end

  // Initialization sweep
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_done <= 1'b0;
      sweep_addr <= 8'd0;
    end else if (!sweep_done) begin
      sweep_done <= (sweep_addr == 8'hFF);
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  assign sweeping = ~sweep_done;

  // Update record
  assign slot = upd_q[UP_SLOT];
  assign record_valid = slot & upd_q[UP_VALID];
  assign check_ok = (record_check(upd_q[119:0]) == upd_q[RC_CHECK+7:RC_CHECK]);
  assign apply = record_valid & check_ok & ~sweeping;
  assign inject = upd_q[RC_INJ_EN] & (upd_q[RC_INJ_PIPE+1:RC_INJ_PIPE] == pipe_q);
  assign entry_word = {upd_q[RC_ENTRY+63] ^ inject, upd_q[RC_ENTRY+62:RC_ENTRY]};
  assign pointer_word = {upd_q[RC_PTR_PAR], 13'd0, upd_q[RC_PTR+17:RC_PTR]};
  assign filter_clear = apply & upd_q[RC_FLT_CLEAR];

  // The overflow write lands one cycle after the way and pointer writes, in the held key's
  // overflow read, so the record's fields are carried for that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow_slot_q <= 1'b0;
      overflow_write_q <= 2'b00;
    end else begin
      overflow_slot_q <= slot;
      overflow_write_q[0] <= apply & upd_q[RC_OVF_WE] & ~upd_q[RC_OVF_BANK];
      overflow_write_q[1] <= apply & upd_q[RC_OVF_WE] & upd_q[RC_OVF_BANK];
    end
  end

  always_ff @(posedge clk) begin
    overflow_index_q <= upd_q[RC_OVF_IDX+7:RC_OVF_IDX];
    overflow_data_q <= upd_q[RC_OVF_CLEAR] ? 64'd0 : entry_word;
  end

  // Stage 2: hash and way and pointer access
  assign hash = fdb_hash(key_q[KEY_W-1:0]);

  always_comb begin
    if (sweeping) begin
      table_addr = sweep_addr;
    end else if (slot) begin
      table_addr = upd_q[RC_BUCKET+7:RC_BUCKET];
    end else begin
      table_addr = hash[INDEX_W-1:0];
    end
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_way_we
    assign way_we[i] = sweeping | (apply & upd_q[RC_WAY_WE] & (upd_q[RC_WAY+2:RC_WAY] == 3'(i)));
  end

  assign way_wdata = sweeping ? 64'd0 : entry_word;
  assign pointer_we = sweeping | (apply & upd_q[RC_PTR_WE]);
  assign pointer_wdata = sweeping ? 32'd0 : pointer_word;

  fdb_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[0]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[0])
  );

  fdb_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[1]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[1])
  );

  fdb_sram_256x64 u_way2 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[2]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[2])
  );

  fdb_sram_256x64 u_way3 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[3]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[3])
  );

  fdb_sram_256x64 u_way4 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[4]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[4])
  );

  fdb_sram_256x64 u_way5 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[5]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[5])
  );

  fdb_sram_256x64 u_way6 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[6]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[6])
  );

  fdb_sram_256x64 u_way7 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (way_we[7]),
    .addr  (table_addr),
    .wdata (way_wdata),
    .rdata (way_rdata[7])
  );

  fdb_sram_256x32 u_ptr (
    .clk   (clk),
    .ce    (1'b1),
    .we    (pointer_we),
    .addr  (table_addr),
    .wdata (pointer_wdata),
    .rdata (pointer_rdata)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= key_q[KP_VALID];
    end
  end

  always_ff @(posedge clk) begin
    s2_held <= slot | sweeping;
    s2_sa <= key_q[KP_SA];
    s2_tag <= key_q[KP_TAG_LSB+5:KP_TAG_LSB];
    s2_key <= key_q[KEY_W-1:0];
    s2_residual <= hash[KEY_W-1:INDEX_W];
  end

  // Stage 3: way compare and overflow access
  for (genvar i = 0; i < WAYS; i++) begin : g_way_match
    fdb_entry_match u_match (
      .word         (way_rdata[i]),
      .residual     (s2_residual),
      .hit          (way_hit[i]),
      .parity_error (way_parity[i])
    );
  end

  assign pointer_parity = ^pointer_rdata;

  always_comb begin
    if (sweeping) begin
      overflow_addr[0] = sweep_addr;
      overflow_addr[1] = sweep_addr;
    end else if (overflow_slot_q) begin
      overflow_addr[0] = overflow_index_q;
      overflow_addr[1] = overflow_index_q;
    end else begin
      overflow_addr[0] = pointer_rdata[PT_HOP0_IDX+7:PT_HOP0_IDX];
      overflow_addr[1] = pointer_rdata[PT_HOP1_IDX+7:PT_HOP1_IDX];
    end
  end

  assign overflow_we[0] = sweeping | overflow_write_q[0];
  assign overflow_we[1] = sweeping | overflow_write_q[1];
  assign overflow_wdata = sweeping ? 64'd0 : overflow_data_q;

  fdb_sram_256x64 u_ovf0 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (overflow_we[0]),
    .addr  (overflow_addr[0]),
    .wdata (overflow_wdata),
    .rdata (overflow_rdata[0])
  );

  fdb_sram_256x64 u_ovf1 (
    .clk   (clk),
    .ce    (1'b1),
    .we    (overflow_we[1]),
    .addr  (overflow_addr[1]),
    .wdata (overflow_wdata),
    .rdata (overflow_rdata[1])
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_held <= s2_held;
    s3_sa <= s2_sa;
    s3_tag <= s2_tag;
    s3_key <= s2_key;
    s3_residual <= s2_residual;
    s3_way_hit <= way_hit;
    s3_parity <= (|way_parity) | pointer_parity;
    s3_hop_valid[0] <= pointer_rdata[PT_HOP0_V];
    s3_hop_valid[1] <= pointer_rdata[PT_HOP1_V];
  end

  for (genvar i = 0; i < WAYS; i++) begin : g_way_fields
    always_ff @(posedge clk) begin
      s3_way_dest[i] <= way_rdata[i][EN_DEST_LSB+8:EN_DEST_LSB];
      s3_way_static[i] <= way_rdata[i][EN_STATIC];
    end
  end

  // Stage 4: overflow compare and final choice
  for (genvar b = 0; b < 2; b++) begin : g_hop_match
    fdb_entry_match u_match (
      .word         (overflow_rdata[b]),
      .residual     (s3_residual),
      .hit          (hop_hit_raw[b]),
      .parity_error (hop_parity_raw[b])
    );
  end

  assign hop_hit = s3_hop_valid & hop_hit_raw;
  assign hop_parity = s3_hop_valid & hop_parity_raw;

  always_comb begin
    way_any = 1'b0;
    way_multi = 1'b0;
    way_dest = 9'd0;
    way_static = 1'b0;
    for (int i = 0; i < WAYS; i++) begin
      way_multi = way_multi | (way_any & s3_way_hit[i]);
      way_any = way_any | s3_way_hit[i];
      way_dest = way_dest | (s3_way_hit[i] ? s3_way_dest[i] : 9'd0);
      way_static = way_static | (s3_way_hit[i] & s3_way_static[i]);
    end
  end

  assign hop_any = |hop_hit;
  assign hop_dest = hop_hit[0] ? overflow_rdata[0][EN_DEST_LSB+8:EN_DEST_LSB] : overflow_rdata[1][EN_DEST_LSB+8:EN_DEST_LSB];
  assign hop_static = hop_hit[0] ? overflow_rdata[0][EN_STATIC] : overflow_rdata[1][EN_STATIC];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_held <= s3_held;
    s4_sa <= s3_sa;
    s4_tag <= s3_tag;
    s4_key <= s3_key;
    s4_hit_any <= way_any | hop_any;
    s4_multi <= way_multi | (&hop_hit) | (way_any & hop_any);
    s4_dest <= way_any ? way_dest : hop_dest;
    s4_static <= way_any ? way_static : hop_static;
    s4_parity <= s3_parity | (|hop_parity);
  end

  // Stage 5: result
  assign error = s4_held | s4_parity | s4_multi;
  assign hit = s4_hit_any & ~error;
  assign result = {1'b1, error, s4_sa, s4_tag, hit, hit & s4_static, hit ? s4_dest : 9'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_q <= '0;
    end else begin
      res_q <= s4_valid ? result : 20'd0;
    end
  end

  // Learn candidate
  assign own_dest = {half_q, pipe_q, s4_tag};
  assign candidate = s4_valid & s4_sa & ~error & (~s4_hit_any | (~s4_static & (s4_dest != own_dest)));

  fdb_learn_filter #(
    .ENTRIES (LEARN_FILTER_ENTRIES)
  ) u_filter (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .candidate_valid (candidate),
    .candidate       ({own_dest, s4_key}),
    .clear           (filter_clear),
    .credit_return   (credit_q),
    .send            (learn_send),
    .request         (learn_request),
    .filtered        (learn_filtered),
    .no_credit       (learn_no_credit),
    .credits         (credits)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lrn_q <= '0;
    end else begin
      lrn_q <= learn_send ? {1'b1, learn_request} : 70'd0;
    end
  end

  // Registers and counters
  assign events[0] = s4_valid & ~s4_held;
  assign events[1] = s4_valid & hit;
  assign events[2] = s4_valid & ~s4_held & (s4_parity | s4_multi);
  assign events[3] = s4_valid & s4_held;
  assign events[4] = learn_send;
  assign events[5] = learn_filtered;
  assign events[6] = learn_no_credit;
  assign events[7] = s4_valid & ~s4_held & s4_parity;
  assign events[8] = record_valid & ~apply;
  assign events[9] = apply;

  fdb_replica_regs u_regs (
    .clk        (clk),
    .rst_n      (reset_n),
    .request    (rb_req_q),
    .pipe       (pipe_q),
    .sweep_done (sweep_done),
    .credits    (credits),
    .events     (events),
    .response   (rb_response)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_rsp_q <= '0;
    end else begin
      rb_rsp_q <= rb_response;
    end
  end

  // Output ports
  assign res_o = res_q;
  assign lrn_o = lrn_q;
  assign rb_rsp_o = rb_rsp_q;
  assign scan_out = 4'b0000;

endmodule
