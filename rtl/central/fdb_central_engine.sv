// Update engine of the master copy. Once per slot period it picks one operation (a ring command, a
// flush step, a learn request or a refresh), reads the bucket from the master SRAMs over a few
// cycles, decides and builds one update record for the next slot. An operation that yields no
// record is followed in the same period by a refresh, so every slot carries a record. After seven
// records of other kinds in a row the next period is a refresh, so a replica upset is repaired within
// a bounded time under any load.
module fdb_central_engine
  import fdb_pkg::*;
  import fdb_hash_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       phase,
  input  logic             run,

  input  logic [3:0]       learn_valid,
  input  logic [3:0][68:0] learn_data,
  output logic [3:0]       learn_take,

  input  logic             cmd_pending,
  input  logic [2:0]       cmd_code,
  output logic             cmd_take,
  output logic             cmd_done,
  output logic             cmd_error,
  output logic             cmd_rewrote,
  input  logic [59:0]      reg_key,
  input  logic [10:0]      reg_entry,
  input  logic [11:0]      reg_pos,
  output logic             key_we,
  output logic [59:0]      key_wdata,
  output logic             entry_we,
  output logic [10:0]      entry_wdata,
  output logic             pos_we,
  output logic [11:0]      pos_wdata,
  input  logic             flush_start,
  output logic             flush_active,
  output logic [7:0]       flush_bucket,
  input  logic             inject_armed,
  input  logic [1:0]       inject_pipe,
  input  logic             inject_master,
  output logic             inject_sent,
  output logic [11:0]      count_pulse,
  output logic             master_err_we,
  output logic [11:0]      master_err_place,

  input  logic [1:0]       ovf_any_free,
  input  logic [1:0][7:0]  ovf_first_free,
  input  logic [1:0]       ovf_refresh_free,
  output logic [7:0]       refresh_index,

  output logic             read_main,
  output logic [7:0]       read_bucket,
  output logic             read_ovf,
  output logic [1:0][7:0]  read_ovf_index,
  input  logic [7:0][63:0] way_rdata,
  input  logic [31:0]      ptr_rdata,
  input  logic [1:0][63:0] ovf_rdata,

  output logic [127:0]     record,
  output logic             record_master_bad,
  output logic             record_valid
);

  // operations, with ring commands under their CMD code
  localparam logic [2:0] OP_LEARN   = 3'd0;
  localparam logic [2:0] OP_READ    = 3'd1;
  localparam logic [2:0] OP_WRITE   = 3'd2;
  localparam logic [2:0] OP_DELETE  = 3'd3;
  localparam logic [2:0] OP_FLUSH   = 3'd4;
  localparam logic [2:0] OP_FIND    = 3'd5;
  localparam logic [2:0] OP_REFRESH = 3'd6;

  localparam logic [3:0] S_IDLE        = 4'd0;
  localparam logic [3:0] S_HASH        = 4'd1;
  localparam logic [3:0] S_READ        = 4'd2;
  localparam logic [3:0] S_CAPTURE     = 4'd3;
  localparam logic [3:0] S_OVF_READ    = 4'd4;
  localparam logic [3:0] S_OVF_CAPTURE = 4'd5;
  localparam logic [3:0] S_HOP_FLAGS   = 4'd6;
  localparam logic [3:0] S_DECIDE      = 4'd7;
  localparam logic [3:0] S_BUILD       = 4'd8;
  localparam logic [3:0] S_CHECK       = 4'd9;
  localparam logic [3:0] S_WAIT        = 4'd10;

  // slot period landmarks, counted in the phase of the slot counter
  localparam logic [4:0] PHASE_START  = 5'd2;
  localparam logic [4:0] PHASE_COMMIT = 5'd1;
  localparam logic [4:0] PHASE_APPLIED = 5'd8;

  // refresh share: at most this many other records between two refresh records
  localparam logic [2:0] REFRESH_GAP = 3'd7;

  // places of a bucket word
  localparam logic [3:0] PLACE_HOP0 = 4'd8;
  localparam logic [3:0] PLACE_PTR  = 4'd10;

  // counter pulses, in register order
  localparam int C_TAKEN     = 0;
  localparam int C_INSERT    = 1;
  localparam int C_SPILL     = 2;
  localparam int C_PROMOTE   = 3;
  localparam int C_MODIFY    = 4;
  localparam int C_DELETE    = 5;
  localparam int C_FULL      = 6;
  localparam int C_IN_FLIGHT = 7;
  localparam int C_SAME      = 8;
  localparam int C_PARITY    = 9;
  localparam int C_REFRESH   = 10;
  localparam int C_FLUSH     = 11;

  function automatic logic [2:0] lowest8(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [17:0] hop_set(input logic [17:0] hops, input logic bank, input logic [7:0] index);
    logic [17:0] result;
    result = hops;
    if (bank) begin
      result[17:9] = {1'b1, index};
    end else begin
      result[8:0] = {1'b1, index};
    end
    return result;
  endfunction

  function automatic logic [17:0] hop_clear(input logic [17:0] hops, input logic bank);
    logic [17:0] result;
    result = hops;
    if (bank) begin
      result[17:9] = '0;
    end else begin
      result[8:0] = '0;
    end
    return result;
  endfunction

  // sequencer state
  logic [3:0]  state_q;
  logic [2:0]  op_q;
  logic        refreshed_q;
  logic [59:0] key_q;
  logic [8:0]  dest_q;
  logic        static_q;
  logic [3:0]  place_q;
  logic [7:0]  bucket_q;
  logic [51:0] residual_q;
  logic        in_flight_q;
  logic [1:0]  last_link_q;

  // walks
  logic        flush_active_q;
  logic [7:0]  flush_bucket_q;
  logic        flush_first_q;
  logic        flush_turn_q;
  logic [7:0]  refresh_addr_q;
  logic [3:0]  refresh_step_q;
  logic [2:0]  refresh_gap_q;

  // in-flight key and command completion
  logic        flight_valid_q;
  logic [59:0] flight_key_q;
  logic        window_q;
  logic        cmd_wait_q;
  logic        cmd_wait_error_q;
  logic        rewrote_q;

  // words read and their flags
  logic [7:0][63:0] way_word_q;
  logic [31:0]      ptr_word_q;
  logic [1:0][63:0] ovf_word_q;
  logic [7:0]       way_ok_q;
  logic [7:0]       way_valid_q;
  logic [7:0]       way_static_q;
  logic [7:0]       way_match_q;
  logic [7:0]       way_same_q;
  logic             ptr_ok_q;
  logic [1:0]       hop_valid_q;
  logic [1:0]       hop_ok_q;
  logic [1:0]       hop_entry_q;
  logic [1:0]       hop_static_q;
  logic [1:0]       hop_match_q;
  logic [1:0]       hop_same_q;
  logic             step_free_q;

  // decision
  logic        dec_record;
  logic [2:0]  dec_kind;
  logic [2:0]  dec_way;
  logic        dec_way_we;
  logic        dec_bank;
  logic [7:0]  dec_ovf_index;
  logic        dec_ovf_we;
  logic        dec_ovf_clear;
  logic        dec_ptr_we;
  logic [17:0] dec_ptr;
  logic [62:0] dec_entry;
  logic        dec_filter_clear;
  logic [11:0] dec_count;
  logic        dec_flight;
  logic        dec_cmd_now;
  logic        dec_cmd_wait;
  logic        dec_cmd_error;
  logic        dec_rewrote;
  logic        dec_entry_we;
  logic [10:0] dec_entry_wdata;
  logic        dec_pos_we;
  logic [11:0] dec_pos_wdata;
  logic        dec_key_we;
  logic        dec_bad;
  logic [11:0] dec_bad_place;
  logic        dec_flush_next;

  logic        rec_record_q;
  logic [2:0]  rec_kind_q;
  logic [2:0]  rec_way_q;
  logic        rec_way_we_q;
  logic        rec_bank_q;
  logic [7:0]  rec_ovf_index_q;
  logic        rec_ovf_we_q;
  logic        rec_ovf_clear_q;
  logic        rec_ptr_we_q;
  logic [17:0] rec_ptr_q;
  logic [62:0] rec_entry_q;
  logic        rec_filter_clear_q;
  logic [59:0] unhash_in_q;

  logic [119:0] body_q;
  logic         body_record_q;
  logic         body_master_bad_q;
  logic         record_master_bad_q;
  logic [59:0]  unhash_key_q;
  logic         done_pending_q;
  logic         done_error_q;
  logic         done_key_we_q;
  logic         done_entry_we_q;
  logic [10:0]  done_entry_q;
  logic         done_pos_we_q;
  logic [11:0]  done_pos_q;
  logic         done_pending2_q;
  logic         done_error2_q;
  logic         done_key_we2_q;
  logic         done_entry_we2_q;
  logic [10:0]  done_entry2_q;
  logic         done_pos_we2_q;
  logic [11:0]  done_pos2_q;

  logic [127:0] record_q;
  logic         record_valid_q;

  // link choice, round robin after the last served link
  logic [1:0]  pick;
  logic [68:0] pick_data;
  logic        any_learn;

  always_comb begin
    pick = last_link_q;
    for (int n = 4; n >= 1; n--) begin
      if (learn_valid[2'(32'(last_link_q) + n)]) begin
        pick = 2'(32'(last_link_q) + n);
      end
    end
  end

  assign pick_data = learn_data[pick];
  assign any_learn = |learn_valid;

  logic start;
  logic refresh_due;
  logic choose_cmd;
  logic choose_flush;
  logic choose_learn;

  // A due refresh goes ahead of commands too, so the repair bound does not depend on the CPU.
  assign start        = (state_q == S_IDLE) && run && (phase == PHASE_START);
  assign refresh_due  = (refresh_gap_q == REFRESH_GAP);
  assign choose_cmd   = !refresh_due && cmd_pending;
  assign choose_flush = !refresh_due && !choose_cmd && flush_active_q && (flush_turn_q || !any_learn);
  assign choose_learn = !refresh_due && !choose_cmd && !choose_flush && any_learn;

  always_comb begin
    learn_take = '0;
    if (start && choose_learn) begin
      learn_take[pick] = 1'b1;
    end
  end

  assign cmd_take = start && choose_cmd;

  // master read ports
  assign read_main   = (state_q == S_READ);
  assign read_bucket = bucket_q;
  assign read_ovf    = (state_q == S_OVF_READ);

  always_comb begin
    if (op_q == OP_REFRESH) begin
      read_ovf_index[0] = bucket_q;
      read_ovf_index[1] = bucket_q;
    end else begin
      read_ovf_index[0] = ptr_word_q[7:0];
      read_ovf_index[1] = ptr_word_q[16:9];
    end
  end

  // hash of the operation's key
  logic [59:0] hashed;

  assign hashed = fdb_hash(key_q);

  // flags of the bucket words
  logic [7:0]  way_ok;
  logic [7:0]  way_valid;
  logic [7:0]  way_static;
  logic [7:0]  way_match;
  logic [7:0]  way_same;
  logic        ptr_ok;
  logic [1:0]  hop_ok;
  logic [1:0]  hop_entry;
  logic [1:0]  hop_static;
  logic [1:0]  hop_match;
  logic [1:0]  hop_same;
  logic [63:0] way_word;
  logic [63:0] ovf_word;

  // Each word is copied out before its fields are taken, because Icarus rejects a constant
  // select after a variable index.
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_word      = way_word_q[w];
      way_ok[w]     = !(^way_word);
      way_valid[w]  = way_word[EN_VALID];
      way_static[w] = way_word[EN_STATIC];
      way_match[w]  = (way_word[51:0] == residual_q);
      way_same[w]   = (way_word[60:52] == dest_q);
    end
    ptr_ok = !(^ptr_word_q) && (ptr_word_q[30:18] == '0);
    for (int k = 0; k < 2; k++) begin
      ovf_word      = ovf_word_q[k];
      hop_ok[k]     = !(^ovf_word);
      hop_entry[k]  = ovf_word[EN_VALID];
      hop_static[k] = ovf_word[EN_STATIC];
      hop_match[k]  = (ovf_word[51:0] == residual_q);
      hop_same[k]   = (ovf_word[60:52] == dest_q);
    end
  end

  // decision
  logic [7:0]  way_free;
  logic [7:0]  way_bad;
  logic [7:0]  way_flush;
  logic [1:0]  hop_bad;
  logic [1:0]  hop_live;
  logic [1:0]  hop_open;
  logic [1:0]  hop_flush;
  logic        way_found;
  logic        hop_found;
  logic [2:0]  found_way;
  logic        found_hop;
  logic        found_static;
  logic        found_same;
  logic [2:0]  free_way;
  logic [2:0]  bad_way;
  logic [2:0]  flush_way;
  logic        open_hop;
  logic        live_hop;
  logic        flush_hop;
  logic        bad_hop;
  logic [62:0] new_entry;
  logic [17:0] hops;
  logic [2:0]  step_way;
  logic        step_bank;
  logic        read_place_hop;
  logic [63:0] read_word;
  logic        read_bad;
  logic [63:0] found_way_word;
  logic [63:0] found_hop_word;
  logic [63:0] live_hop_word;
  logic [63:0] step_way_word;
  logic [63:0] step_hop_word;

  always_comb begin
    way_free  = way_ok_q & ~way_valid_q;
    way_bad   = ~way_ok_q;
    way_flush = way_ok_q & way_valid_q & ~way_static_q;
    hop_bad   = hop_valid_q & ~hop_ok_q;
    hop_live  = hop_valid_q & hop_ok_q & hop_entry_q;
    hop_open  = {2{ptr_ok_q}} & ~hop_valid_q & ovf_any_free;
    hop_flush = hop_live & ~hop_static_q;
    way_found = |way_match_q;
    hop_found = |hop_match_q;
    found_way = lowest8(way_match_q);
    found_hop = !hop_match_q[0];
    found_static = way_found ? way_static_q[found_way] : hop_static_q[found_hop];
    found_same   = way_found ? way_same_q[found_way] : hop_same_q[found_hop];
    free_way  = lowest8(way_free);
    bad_way   = lowest8(way_bad);
    flush_way = lowest8(way_flush);
    open_hop  = !hop_open[0];
    live_hop  = !hop_live[0];
    flush_hop = !hop_flush[0];
    bad_hop   = !hop_bad[0];
    new_entry = {1'b1, static_q, dest_q, residual_q};
    hops      = ptr_word_q[17:0];
    step_way  = refresh_step_q[2:0];
    step_bank = (refresh_step_q == 4'd10);
    found_way_word = way_word_q[found_way];
    found_hop_word = ovf_word_q[found_hop];
    live_hop_word  = ovf_word_q[live_hop];
    step_way_word  = way_word_q[step_way];
    step_hop_word  = ovf_word_q[step_bank];
    read_place_hop = place_q[3];
    if (read_place_hop) begin
      read_word = hop_valid_q[place_q[0]] ? ovf_word_q[place_q[0]] : '0;
      read_bad  = !ptr_ok_q || hop_bad[place_q[0]];
    end else begin
      read_word = way_word_q[place_q[2:0]];
      read_bad  = !way_ok_q[place_q[2:0]];
    end
  end

  always_comb begin
    dec_record       = 1'b0;
    dec_kind         = KIND_NOP;
    dec_way          = '0;
    dec_way_we       = 1'b0;
    dec_bank         = 1'b0;
    dec_ovf_index    = '0;
    dec_ovf_we       = 1'b0;
    dec_ovf_clear    = 1'b0;
    dec_ptr_we       = 1'b0;
    dec_ptr          = hops;
    dec_entry        = '0;
    dec_filter_clear = 1'b0;
    dec_count        = '0;
    dec_flight       = 1'b0;
    dec_cmd_now      = 1'b0;
    dec_cmd_wait     = 1'b0;
    dec_cmd_error    = 1'b0;
    dec_rewrote      = 1'b0;
    dec_entry_we     = 1'b0;
    dec_entry_wdata  = '0;
    dec_pos_we       = 1'b0;
    dec_pos_wdata    = '0;
    dec_key_we       = 1'b0;
    dec_flush_next   = 1'b0;

    // A refresh checks only the words it rewrites, every other operation the whole bucket.
    dec_bad       = 1'b0;
    dec_bad_place = '0;
    if (op_q == OP_REFRESH) begin
      if (refresh_step_q < 4'd8 && !way_ok_q[step_way]) begin
        dec_bad       = 1'b1;
        dec_bad_place = {1'b0, step_way, bucket_q};
      end else if (refresh_step_q > 4'd8 && !hop_ok_q[step_bank]) begin
        dec_bad       = 1'b1;
        dec_bad_place = {PLACE_HOP0 + 4'(step_bank), bucket_q};
      end else if (!ptr_ok_q) begin
        dec_bad       = 1'b1;
        dec_bad_place = {PLACE_PTR, bucket_q};
      end
    end else begin
      if (|way_bad) begin
        dec_bad       = 1'b1;
        dec_bad_place = {1'b0, bad_way, bucket_q};
      end else if (!ptr_ok_q) begin
        dec_bad       = 1'b1;
        dec_bad_place = {PLACE_PTR, bucket_q};
      end else if (|hop_bad) begin
        dec_bad       = 1'b1;
        dec_bad_place = {PLACE_HOP0 + 4'(bad_hop), read_ovf_index[bad_hop]};
      end
    end
    dec_count[C_PARITY] = dec_bad;

    case (op_q)
      OP_LEARN: begin
        if (in_flight_q) begin
          dec_count[C_IN_FLIGHT] = 1'b1;
        end else if ((way_found || hop_found) && (found_static || found_same)) begin
          dec_count[C_SAME] = 1'b1;
        end else if (way_found) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_MODIFY;
          dec_way_we          = 1'b1;
          dec_way             = found_way;
          dec_entry           = new_entry;
          dec_count[C_MODIFY] = 1'b1;
        end else if (hop_found) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_MODIFY;
          dec_ovf_we          = 1'b1;
          dec_bank            = found_hop;
          dec_ovf_index       = read_ovf_index[found_hop];
          dec_entry           = new_entry;
          dec_count[C_MODIFY] = 1'b1;
        end else if (|way_free) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_INSERT;
          dec_way_we          = 1'b1;
          dec_way             = free_way;
          dec_entry           = new_entry;
          dec_count[C_INSERT] = 1'b1;
        end else if (|hop_open) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_SPILL;
          dec_ovf_we          = 1'b1;
          dec_bank            = open_hop;
          dec_ovf_index       = ovf_first_free[open_hop];
          dec_ptr_we          = 1'b1;
          dec_ptr             = hop_set(hops, open_hop, ovf_first_free[open_hop]);
          dec_entry           = new_entry;
          dec_count[C_SPILL]  = 1'b1;
        end else begin
          dec_count[C_FULL] = 1'b1;
        end
        dec_flight = dec_record;
      end

      OP_WRITE: begin
        dec_entry = new_entry;
        if (way_found) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_MODIFY;
          dec_way_we          = 1'b1;
          dec_way             = found_way;
          dec_count[C_MODIFY] = 1'b1;
        end else if (hop_found) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_MODIFY;
          dec_ovf_we          = 1'b1;
          dec_bank            = found_hop;
          dec_ovf_index       = read_ovf_index[found_hop];
          dec_count[C_MODIFY] = 1'b1;
        end else if (|way_bad) begin
          dec_record          = 1'b1;
          dec_rewrote         = 1'b1;
          dec_kind            = KIND_INSERT;
          dec_way_we          = 1'b1;
          dec_way             = bad_way;
          dec_count[C_INSERT] = 1'b1;
        end else if (|hop_bad) begin
          dec_record          = 1'b1;
          dec_rewrote         = 1'b1;
          dec_kind            = KIND_INSERT;
          dec_ovf_we          = 1'b1;
          dec_bank            = bad_hop;
          dec_ovf_index       = read_ovf_index[bad_hop];
          dec_count[C_INSERT] = 1'b1;
        end else if (!ptr_ok_q) begin
          // The pointer is rewritten empty; the overflow entries that it named stay allocated.
          dec_record          = 1'b1;
          dec_rewrote         = 1'b1;
          dec_kind            = KIND_INSERT;
          dec_ptr_we          = 1'b1;
          dec_ptr             = '0;
          dec_way_we          = |way_free;
          dec_way             = free_way;
          dec_count[C_INSERT] = |way_free;
          dec_cmd_error       = !(|way_free);
        end else if (|way_free) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_INSERT;
          dec_way_we          = 1'b1;
          dec_way             = free_way;
          dec_count[C_INSERT] = 1'b1;
        end else if (|hop_open) begin
          dec_record          = 1'b1;
          dec_kind            = KIND_SPILL;
          dec_ovf_we          = 1'b1;
          dec_bank            = open_hop;
          dec_ovf_index       = ovf_first_free[open_hop];
          dec_ptr_we          = 1'b1;
          dec_ptr             = hop_set(hops, open_hop, ovf_first_free[open_hop]);
          dec_count[C_SPILL]  = 1'b1;
        end else begin
          dec_cmd_error = 1'b1;
        end
        dec_flight   = dec_record;
        dec_cmd_wait = dec_record;
        dec_cmd_now  = !dec_record;
      end

      OP_DELETE: begin
        if (way_found || (!hop_found && |way_bad)) begin
          dec_record  = 1'b1;
          dec_rewrote = !way_found;
          dec_way_we  = 1'b1;
          dec_way     = way_found ? found_way : bad_way;
          if (|hop_live) begin
            dec_kind             = KIND_PROMOTE;
            dec_entry            = live_hop_word[62:0];
            dec_ovf_we           = 1'b1;
            dec_ovf_clear        = 1'b1;
            dec_bank             = live_hop;
            dec_ovf_index        = read_ovf_index[live_hop];
            dec_ptr_we           = 1'b1;
            dec_ptr              = hop_clear(hops, live_hop);
            dec_count[C_PROMOTE] = 1'b1;
          end else begin
            dec_kind            = KIND_DELETE;
            dec_count[C_DELETE] = 1'b1;
          end
        end else if (hop_found || |hop_bad) begin
          dec_record          = 1'b1;
          dec_rewrote         = !hop_found;
          dec_kind            = KIND_DELETE;
          dec_ovf_we          = 1'b1;
          dec_ovf_clear       = 1'b1;
          dec_bank            = hop_found ? found_hop : bad_hop;
          dec_ovf_index       = read_ovf_index[dec_bank];
          dec_ptr_we          = 1'b1;
          dec_ptr             = hop_clear(hops, dec_bank);
          dec_count[C_DELETE] = 1'b1;
        end else if (!ptr_ok_q) begin
          dec_record          = 1'b1;
          dec_rewrote         = 1'b1;
          dec_kind            = KIND_DELETE;
          dec_ptr_we          = 1'b1;
          dec_ptr             = '0;
          dec_count[C_DELETE] = 1'b1;
        end else begin
          dec_cmd_error = 1'b1;
        end
        dec_flight   = dec_record;
        dec_cmd_wait = dec_record;
        dec_cmd_now  = !dec_record;
      end

      OP_READ: begin
        dec_cmd_now     = 1'b1;
        dec_cmd_error   = read_bad || (place_q > 4'd9);
        dec_entry_we    = !dec_cmd_error;
        dec_entry_wdata = read_word[62:52];
        dec_key_we      = !dec_cmd_error;
      end

      OP_FIND: begin
        dec_cmd_now  = 1'b1;
        dec_entry_we = 1'b1;
        if (way_found) begin
          dec_entry_wdata = {1'b1, found_way_word[61:52]};
          dec_pos_we      = 1'b1;
          dec_pos_wdata   = {1'b0, found_way, bucket_q};
        end else if (hop_found) begin
          dec_entry_wdata = {1'b1, found_hop_word[61:52]};
          dec_pos_we      = 1'b1;
          dec_pos_wdata   = {PLACE_HOP0 + 4'(found_hop), bucket_q};
        end
      end

      OP_FLUSH: begin
        dec_record       = (|way_flush) || (|hop_flush) || flush_first_q;
        dec_kind         = KIND_FLUSH;
        dec_filter_clear = flush_first_q;
        dec_way_we       = |way_flush;
        dec_way          = flush_way;
        if (|hop_flush) begin
          dec_ovf_we    = 1'b1;
          dec_ovf_clear = 1'b1;
          dec_bank      = flush_hop;
          dec_ovf_index = read_ovf_index[flush_hop];
          dec_ptr_we    = 1'b1;
          dec_ptr       = hop_clear(hops, flush_hop);
        end
        dec_count[C_FLUSH]  = dec_record;
        dec_count[C_DELETE] = dec_record;
        dec_flush_next      = ((way_flush & (way_flush - 8'd1)) == '0) && (hop_flush != 2'b11);
      end

      default: begin
        dec_record           = 1'b1;
        dec_kind             = KIND_REFRESH;
        dec_ptr_we           = ptr_ok_q;
        dec_count[C_REFRESH] = 1'b1;
        if (refresh_step_q < 4'd8) begin
          dec_way_we = way_ok_q[step_way];
          dec_way    = step_way;
          dec_entry  = step_way_word[62:0];
        end else if (refresh_step_q > 4'd8) begin
          // A bad word of a free overflow entry is rewritten as zero, which every free entry
          // holds. No hop names that entry, so no command could ever rewrite it.
          dec_ovf_we    = hop_ok_q[step_bank] || step_free_q;
          dec_bank      = step_bank;
          dec_ovf_index = bucket_q;
          dec_entry     = (hop_ok_q[step_bank] || !step_free_q) ? step_hop_word[62:0] : '0;
        end
      end
    endcase
  end

  // record body
  logic        inject;
  logic [63:0] entry_word;
  logic [119:0] body;

  assign inject     = inject_armed && rec_record_q && (rec_way_we_q || (rec_ovf_we_q && !rec_ovf_clear_q));
  assign entry_word = {^rec_entry_q, rec_entry_q};
  // An injection into the master leaves the broadcast word good and only the master copy bad.
  assign body = {6'b0, rec_filter_clear_q, (inject && !inject_master) ? inject_pipe : 2'b00, inject && !inject_master, rec_kind_q, rec_ptr_we_q,
                 rec_ovf_clear_q, rec_ovf_we_q, rec_bank_q, rec_way_we_q, rec_way_q, rec_ovf_index_q, bucket_q,
                 ^rec_ptr_q, rec_ptr_q, entry_word};

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q          <= S_IDLE;
      op_q             <= OP_REFRESH;
      refreshed_q      <= 1'b0;
      in_flight_q      <= 1'b0;
      last_link_q      <= 2'd3;
      flush_active_q   <= 1'b0;
      flush_bucket_q   <= '0;
      flush_first_q    <= 1'b0;
      flush_turn_q     <= 1'b0;
      refresh_addr_q   <= '0;
      refresh_step_q   <= '0;
      refresh_gap_q    <= '0;
      flight_valid_q   <= 1'b0;
      window_q         <= 1'b0;
      cmd_wait_q       <= 1'b0;
      cmd_wait_error_q <= 1'b0;
      rewrote_q        <= 1'b0;
      rec_record_q     <= 1'b0;
      body_record_q    <= 1'b0;
      done_pending_q   <= 1'b0;
      done_pending2_q  <= 1'b0;
      record_q         <= '0;
      record_valid_q   <= 1'b0;
      body_master_bad_q   <= 1'b0;
      record_master_bad_q <= 1'b0;
      cmd_done         <= 1'b0;
      cmd_error        <= 1'b0;
      key_we           <= 1'b0;
      entry_we         <= 1'b0;
      pos_we           <= 1'b0;
      inject_sent      <= 1'b0;
      count_pulse      <= '0;
      master_err_we    <= 1'b0;
    end else begin
      cmd_done      <= 1'b0;
      cmd_error     <= 1'b0;
      key_we        <= 1'b0;
      entry_we      <= 1'b0;
      pos_we        <= 1'b0;
      inject_sent   <= 1'b0;
      count_pulse   <= '0;
      master_err_we <= 1'b0;

      if (cmd_take || flush_start) begin
        rewrote_q <= 1'b0;
      end

      if (flush_start && !flush_active_q) begin
        flush_active_q <= 1'b1;
        flush_bucket_q <= '0;
        flush_first_q  <= 1'b1;
      end

      // application window of the record sent at the last slot
      if (phase == PHASE_APPLIED && window_q) begin
        window_q       <= 1'b0;
        flight_valid_q <= 1'b0;
        if (cmd_wait_q) begin
          cmd_wait_q <= 1'b0;
          cmd_done   <= 1'b1;
          cmd_error  <= cmd_wait_error_q;
        end
      end

      case (state_q)
        S_IDLE: begin
          if (start) begin
            state_q     <= S_HASH;
            refreshed_q <= 1'b0;
            if (choose_cmd) begin
              op_q     <= cmd_code;
              key_q    <= reg_key;
              dest_q   <= reg_entry[8:0];
              static_q <= reg_entry[9];
              place_q  <= reg_pos[11:8];
              bucket_q <= reg_pos[7:0];
            end else if (choose_flush) begin
              op_q         <= OP_FLUSH;
              flush_turn_q <= 1'b0;
            end else if (choose_learn) begin
              op_q                 <= OP_LEARN;
              key_q                <= pick_data[59:0];
              dest_q               <= pick_data[68:60];
              static_q             <= 1'b0;
              last_link_q          <= pick;
              flush_turn_q         <= 1'b1;
              count_pulse[C_TAKEN] <= 1'b1;
            end else begin
              op_q        <= OP_REFRESH;
              refreshed_q <= 1'b1;
              // a due refresh stands in for a flush step, so the learns keep every other period
              if (refresh_due && flush_active_q) begin
                flush_turn_q <= 1'b0;
              end
            end
          end
        end

        S_HASH: begin
          state_q     <= S_READ;
          residual_q  <= hashed[59:8];
          // A learn into the bucket under the flush walk is rejected like a key in flight. Without
          // this, learns of one key from several pipes can hold the walk on a bucket indefinitely.
          in_flight_q <= (op_q == OP_LEARN) && ((flight_valid_q && (key_q == flight_key_q))
                                                || (flush_active_q && (hashed[7:0] == flush_bucket_q)));
          case (op_q)
            OP_READ:    bucket_q <= bucket_q;
            OP_FLUSH:   bucket_q <= flush_bucket_q;
            OP_REFRESH: bucket_q <= refresh_addr_q;
            default:    bucket_q <= hashed[7:0];
          endcase
        end

        S_READ: begin
          state_q <= S_CAPTURE;
        end

        S_CAPTURE: begin
          state_q    <= S_OVF_READ;
          way_word_q <= way_rdata;
          ptr_word_q <= ptr_rdata;
        end

        S_OVF_READ: begin
          state_q      <= S_OVF_CAPTURE;
          way_ok_q     <= way_ok;
          way_match_q  <= way_ok & way_match & way_valid;
          way_same_q   <= way_same;
          way_valid_q  <= way_valid;
          way_static_q <= way_static;
          ptr_ok_q       <= ptr_ok;
          hop_valid_q[0] <= ptr_ok && ptr_word_q[PT_HOP0_V];
          hop_valid_q[1] <= ptr_ok && ptr_word_q[PT_HOP1_V];
        end

        S_OVF_CAPTURE: begin
          state_q    <= S_HOP_FLAGS;
          ovf_word_q <= ovf_rdata;
        end

        S_HOP_FLAGS: begin
          state_q      <= S_DECIDE;
          hop_ok_q     <= hop_ok;
          hop_same_q   <= hop_same;
          hop_entry_q  <= hop_entry;
          hop_static_q <= hop_static;
          hop_match_q  <= hop_valid_q & hop_ok & hop_entry & hop_match;
          step_free_q  <= ovf_refresh_free[step_bank];
        end

        S_DECIDE: begin
          state_q            <= S_BUILD;
          rec_record_q       <= dec_record;
          rec_kind_q         <= dec_kind;
          rec_way_q          <= dec_way;
          rec_way_we_q       <= dec_way_we;
          rec_bank_q         <= dec_bank;
          rec_ovf_index_q    <= dec_ovf_index;
          rec_ovf_we_q       <= dec_ovf_we;
          rec_ovf_clear_q    <= dec_ovf_clear;
          rec_ptr_we_q       <= dec_ptr_we;
          rec_ptr_q          <= dec_ptr;
          rec_entry_q        <= dec_entry;
          rec_filter_clear_q <= dec_filter_clear;
          unhash_in_q        <= {read_word[51:0], bucket_q};
          count_pulse        <= dec_count;
          master_err_we      <= dec_bad;
          master_err_place   <= dec_bad_place;
          done_pending_q     <= dec_cmd_now;
          done_error_q       <= dec_cmd_error;
          done_key_we_q      <= dec_key_we;
          done_entry_we_q    <= dec_entry_we;
          done_entry_q       <= dec_entry_wdata;
          done_pos_we_q      <= dec_pos_we;
          done_pos_q         <= dec_pos_wdata;
          if (dec_rewrote) begin
            rewrote_q <= 1'b1;
          end
          if (dec_cmd_wait) begin
            cmd_wait_q       <= 1'b1;
            cmd_wait_error_q <= dec_cmd_error;
          end
          if (dec_flight) begin
            flight_valid_q <= 1'b1;
            flight_key_q   <= key_q;
          end
          if (op_q == OP_FLUSH) begin
            flush_first_q <= 1'b0;
            if (dec_flush_next) begin
              flush_bucket_q <= flush_bucket_q + 8'd1;
              if (flush_bucket_q == 8'd255) begin
                flush_active_q <= 1'b0;
              end
            end
          end
          if (op_q == OP_REFRESH) begin
            refresh_gap_q <= '0;
            if (refresh_step_q == 4'd10) begin
              refresh_step_q <= '0;
              refresh_addr_q <= refresh_addr_q + 8'd1;
            end else begin
              refresh_step_q <= refresh_step_q + 4'd1;
            end
          end else if (dec_record) begin
            refresh_gap_q <= refresh_gap_q + 3'd1;
          end
        end

        S_BUILD: begin
          state_q         <= S_CHECK;
          body_q          <= body;
          body_record_q   <= rec_record_q;
          body_master_bad_q <= inject && inject_master;
          unhash_key_q    <= fdb_unhash(unhash_in_q);
          done_pending2_q <= done_pending_q;
          done_error2_q   <= done_error_q;
          done_key_we2_q  <= done_key_we_q;
          done_entry_we2_q <= done_entry_we_q;
          done_entry2_q   <= done_entry_q;
          done_pos_we2_q  <= done_pos_we_q;
          done_pos2_q     <= done_pos_q;
          inject_sent     <= inject;
        end

        S_CHECK: begin
          done_pending2_q <= 1'b0;
          cmd_done        <= done_pending2_q;
          cmd_error       <= done_error2_q;
          key_we          <= done_key_we2_q;
          key_wdata       <= unhash_key_q;
          entry_we        <= done_entry_we2_q;
          entry_wdata     <= done_entry2_q;
          pos_we          <= done_pos_we2_q;
          pos_wdata       <= done_pos2_q;
          if (body_record_q) begin
            record_q       <= {record_check(body_q), body_q};
            record_master_bad_q <= body_master_bad_q;
            record_valid_q <= 1'b1;
            state_q        <= S_WAIT;
          end else if (!refreshed_q) begin
            op_q        <= OP_REFRESH;
            refreshed_q <= 1'b1;
            state_q     <= S_HASH;
          end else begin
            state_q <= S_WAIT;
          end
        end

        default: begin
          if (phase == PHASE_COMMIT) begin
            state_q        <= S_IDLE;
            record_valid_q <= 1'b0;
            window_q       <= record_valid_q;
          end
        end
      endcase
    end
  end

  assign flush_active = flush_active_q;
  assign flush_bucket = flush_bucket_q;
  assign record       = record_q;
  assign record_master_bad = record_master_bad_q;
  assign record_valid = record_valid_q;
  assign cmd_rewrote  = rewrote_q;
  assign refresh_index = refresh_addr_q;

endmodule
