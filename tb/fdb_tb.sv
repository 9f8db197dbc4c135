// Self-checking top-level testbench of Tomball-FDB
`timescale 1ns/1ps

module fdb_tb;

  import fdb_pkg::*;
  import fdb_hash_pkg::*;
  import fdb_tb_pkg::*;

  localparam int LATENCY = 9;
  localparam int SLOT_PERIOD = 32;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_NS = 60.0;
  localparam int FILTER_LIFE = 1024;
  localparam int REFRESH_ROUND = 2816;

  // Edges counted from a reset release. Keys sampled at edges 1 to 4 get no result, lk_hold falls at
  // edge 290 and first announces a held cycle at edge 321, and the ring node takes frames from ring
  // edge 3. A release that meets a clock edge may take one edge more.
  localparam int KEY_FIRST_EDGE = 5;
  localparam int HOLD_FALL_EDGE = 290;
  localparam int HOLD_FIRST_EDGE = 321;
  localparam int RING_FIRST_EDGE = 3;
  localparam int RING_RELEASE_WINDOW = 3;

  // lk_hold and the result stations reset on the top's core reset, which follows rst_n low by up to
  // three edges, so until then they may still show their start state
  localparam int RESET_REACH = 3;

  // register map
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_STATUS = 16'h0004;
  localparam logic [11:0] REP_ID = 12'h000;
  localparam logic [11:0] REP_STATUS = 12'h004;
  localparam logic [11:0] REP_LOOKUPS = 12'h008;
  localparam logic [11:0] REP_HITS = 12'h00C;
  localparam logic [11:0] REP_ERRORS = 12'h010;
  localparam logic [11:0] REP_HELD = 12'h014;
  localparam logic [11:0] REP_LEARN_SENT = 12'h018;
  localparam logic [11:0] REP_LEARN_FILTERED = 12'h01C;
  localparam logic [11:0] REP_LEARN_NO_CREDIT = 12'h020;
  localparam logic [11:0] REP_PARITY_ERRORS = 12'h024;
  localparam logic [11:0] REP_RECORD_ERRORS = 12'h028;
  localparam logic [11:0] REP_RECORDS = 12'h02C;
  localparam logic [15:0] C_ID = 16'h8000;
  localparam logic [15:0] C_STATUS = 16'h8004;
  localparam logic [15:0] C_KEY_LO = 16'h8008;
  localparam logic [15:0] C_KEY_HI = 16'h800C;
  localparam logic [15:0] C_ENTRY = 16'h8010;
  localparam logic [15:0] C_POS = 16'h8014;
  localparam logic [15:0] C_CMD = 16'h8018;
  localparam logic [15:0] C_ERR_INJ = 16'h801C;
  localparam logic [15:0] C_MASTER_ERR = 16'h8020;
  localparam logic [15:0] C_LEARN_TAKEN = 16'h8040;
  localparam logic [15:0] C_INSERTS = 16'h8044;
  localparam logic [15:0] C_SPILLS = 16'h8048;
  localparam logic [15:0] C_PROMOTES = 16'h804C;
  localparam logic [15:0] C_MODIFIES = 16'h8050;
  localparam logic [15:0] C_DELETES = 16'h8054;
  localparam logic [15:0] C_LEARN_FULL = 16'h8058;
  localparam logic [15:0] C_LEARN_IN_FLIGHT = 16'h805C;
  localparam logic [15:0] C_LEARN_SAME = 16'h8060;
  localparam logic [15:0] C_MASTER_PARITY = 16'h8064;
  localparam logic [15:0] C_REFRESHES = 16'h8068;
  localparam logic [15:0] C_FLUSH_RECORDS = 16'h806C;
  localparam logic [15:0] C_OVF0_FREE = 16'h8070;
  localparam logic [15:0] C_OVF1_FREE = 16'h8074;
  localparam logic [15:0] N_STATUS = 16'hF000;
  localparam logic [15:0] N_FCS_ERRORS = 16'hF004;
  localparam logic [15:0] N_RESET_ERRORS = 16'hF008;
  localparam logic [15:0] N_BUSY_DROPS = 16'hF00C;

  localparam int CMD_READ_POS = 1;
  localparam int CMD_WRITE_KEY = 2;
  localparam int CMD_DELETE_KEY = 3;
  localparam int CMD_FLUSH = 4;
  localparam int CMD_FIND_KEY = 5;

  // ports
  real        period_ns = 0.8;
  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       half = 1'b0;
  logic [2:0] slice_number = 3'd0;
  logic [67:0] key_port [4];
  logic [19:0] res_port [4];
  logic       lk_hold;
  logic [80:0] ring_i = '0;
  logic [80:0] ring_o;
  logic [5:0] scan_out;

  fdb_top dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .key0       (key_port[0]),
    .key1       (key_port[1]),
    .key2       (key_port[2]),
    .key3       (key_port[3]),
    .half       (half),
    .slice_number (slice_number),
    .lk_hold    (lk_hold),
    .res0       (res_port[0]),
    .res1       (res_port[1]),
    .res2       (res_port[2]),
    .res3       (res_port[3]),
    .ring_i     (ring_i),
    .ring_o     (ring_o),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'b0),
    .scan_out   (scan_out)
  );

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  int     failures = 0;
  longint watchdog_cycles = 200000;

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL [cycle %0d, %s] %s", cycle, test_name, message);
    if (failures >= 8) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endtask

  // the node address as the interface gives it, {0x5, slice_number, half}
  localparam logic [3:0] NODE_FIXED = 4'h5;

  function automatic logic [7:0] node_address();
    return {NODE_FIXED, slice_number, half};
  endfunction

  function automatic logic [8:0] dest_of(int pipe, logic [5:0] tag);
    return {half, pipe[1:0], tag};
  endfunction

  function automatic logic [15:0] rep_reg(int pipe, logic [11:0] offset);
    return {pipe[3:0] + 4'd1, offset};
  endfunction

  function automatic key_t random_key();
    return {$urandom(), $urandom()} & {60{1'b1}};
  endfunction

  function automatic logic [51:0] random_residual();
    return {$urandom(), $urandom()} & {52{1'b1}};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reference table

  table_entry tab[key_t];
  longint cycle = 0;

  function automatic table_entry ref_get(key_t key);
    if (!tab.exists(key)) begin
      tab[key] = new(11'b0);
    end
    return tab[key];
  endfunction

  function automatic void ref_expect(key_t key, value_t value);
    table_entry entry;
    entry = ref_get(key);
    entry.final_from = -1;
    if (entry.last() != value) begin
      entry.versions.push_back(value);
    end
  endfunction

  function automatic void ref_settle(key_t key);
    table_entry entry;
    entry = ref_get(key);
    entry.final_from = cycle + 1;
    entry.loose = 0;
  endfunction

  // the table now holds value, whatever was seen before
  function automatic void ref_force(key_t key, value_t value);
    table_entry entry;
    entry = ref_get(key);
    entry.versions.delete();
    entry.versions.push_back(value);
    entry.floor_index = 0;
    entry.floor_cycle = -1;
    entry.final_from = cycle + 1;
    entry.loose = 0;
  endfunction

  // any version, in any order, until the key is forced or settled
  function automatic void ref_loose(key_t key);
    table_entry entry;
    entry = ref_get(key);
    entry.loose = 1;
  endfunction

  function automatic void ref_clear_all();
    foreach (tab[key]) begin
      ref_force(key, 11'b0);
    end
  endfunction

  function automatic bit ref_seen_last(key_t key);
    if (!tab.exists(key)) begin
      return 1;
    end
    return tab[key].seen_last();
  endfunction

  function automatic value_t ref_last(key_t key);
    if (!tab.exists(key)) begin
      return 11'b0;
    end
    return tab[key].last();
  endfunction

  // a learn that was expected but never happened
  function automatic void ref_drop_pending(key_t key);
    table_entry entry;
    entry = ref_get(key);
    if (entry.floor_index < entry.versions.size() - 1) begin
      void'(entry.versions.pop_back());
    end
  endfunction

  function automatic string versions_text(table_entry entry);
    string text;
    text = "";
    foreach (entry.versions[i]) begin
      text = {text, " [", value_text(entry.versions[i]), "]"};
    end
    return text;
  endfunction

  task automatic ref_check(key_t key, longint key_cycle, value_t value, int pipe);
    table_entry entry;
    int count;
    int index;
    if (!tab.exists(key)) begin
      if (value != 0) begin
        fail($sformatf("pipe %0d key %015h (cycle %0d) never written, got %s", pipe, key, key_cycle,
                       value_text(value)));
      end
      return;
    end
    entry = tab[key];
    entry.last_seen = value;
    entry.last_seen_cycle = key_cycle;
    count = entry.versions.size();
    if (entry.loose) begin
      foreach (entry.versions[i]) begin
        if (entry.versions[i] == value) begin
          return;
        end
      end
      fail($sformatf("pipe %0d key %015h (cycle %0d): %s, expected one of%s", pipe, key, key_cycle,
                     value_text(value), versions_text(entry)));
      return;
    end
    if (entry.final_from >= 0 && key_cycle >= entry.final_from) begin
      if (value != entry.last()) begin
        fail($sformatf("pipe %0d key %015h (cycle %0d): %s, expected %s", pipe, key, key_cycle,
                       value_text(value), value_text(entry.last())));
        return;
      end
      if (count > 1) begin
        entry.versions.delete();
        entry.versions.push_back(value);
      end
      entry.floor_index = 0;
      entry.floor_cycle = key_cycle;
      return;
    end
    if (key_cycle == entry.floor_cycle) begin
      if (value != entry.versions[entry.floor_index]) begin
        fail($sformatf("pipe %0d key %015h (cycle %0d): %s, another pipe saw %s in the same cycle",
                       pipe, key, key_cycle, value_text(value),
                       value_text(entry.versions[entry.floor_index])));
      end
      return;
    end
    index = entry.floor_index;
    while (index < count && entry.versions[index] != value) begin
      index++;
    end
    if (index == count) begin
      fail($sformatf("pipe %0d key %015h (cycle %0d): %s, expected from version %0d of%s", pipe, key,
                     key_cycle, value_text(value), entry.floor_index, versions_text(entry)));
      return;
    end
    entry.floor_index = index;
    entry.floor_cycle = key_cycle;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Key sources

  lookup_t  key_queue [4][$];
  bit       obey_hold [4] = '{1, 1, 1, 1};
  bit       background = 0;
  int       absent_percent = 20;
  int       own_sa_percent = 0;
  key_t     watch[$];
  int       watch_position [4] = '{0, 1, 2, 3};
  bit       probe_mode = 0;
  key_t     probe_key [256];
  int       probe_index [4];

  // learning pump: each pipe learns its own list at a paced rate, and spare cycles look up keys
  // whose learn has not been seen yet
  bit       pump_on = 0;
  int       pump_gap = 128;
  key_t     pump_keys [4][$];
  key_t     pump_all[$];
  int       pump_index [4];
  longint   pump_previous [4];
  longint   pump_last_sa [key_t];
  logic [5:0] pump_tag [key_t];
  int       pump_confirm = 0;

  bit       hold_history [64];
  bit       reset_seen = 0;
  bit       core_low = 1;
  longint   release_cycle = -1000;
  bit       release_on_edge = 0;
  bit       hold_first_pending = 0;
  bit       rst_at_posedge = 0;
  int       reset_low_cycles = 0;
  bit       started = 0;
  bit       hold_normal = 0;
  bit       hold_phase_known = 0;
  longint   hold_last_high = -1;

  pending_t expected_results [4][$];
  int       release_unanswered = 0;
  int       release_first_errors = 0;
  longint   presented_at [4];

  // statistics since the last core reset
  int       looked_up [4];
  int       hits [4];
  int       held [4];
  int       errors_seen [4];
  longint   latency_min = 1000;
  longint   latency_max = -1;
  longint   results_total = 0;

  // workload window
  longint   window_start = -1;
  longint   window_end = -1;
  int       answered [4];

  // parity injection
  bit       parity_pipe [4] = '{0, 0, 0, 0};
  longint   parity_first [4] = '{-1, -1, -1, -1};
  longint   parity_last [4] = '{-1, -1, -1, -1};
  int       parity_count [4] = '{0, 0, 0, 0};
  logic [7:0] parity_bucket [4];
  bit       parity_bucket_valid [4] = '{0, 0, 0, 0};

  // a key that the replicas hold twice, so its lookups end with the error bit
  bit       twice_key_valid = 0;
  key_t     twice_key;
  int       twice_hits [4] = '{0, 0, 0, 0};

  // last result of each pipe
  key_t     answer_key [4];
  longint   answer_cycle [4] = '{-1, -1, -1, -1};
  bit       answer_error [4];
  value_t   answer_value [4];

  // input cycle of the first hit of each key, and a bucket that must never give an error result
  longint   first_hit [key_t];
  bit       clean_bucket_valid = 0;
  logic [7:0] clean_bucket;

  // keys placed in given cycles, by cycle * 4 + pipe
  lookup_t  scheduled [longint];

  // counter timing: one key in every cycle of a pipe, and the edges at which rep0 counts events
  bit       stream_on [4] = '{0, 0, 0, 0};
  key_t     stream_key [4];
  bit       count_log_on = 0;
  longint   lookup_edges[$];
  longint   hit_edges[$];
  longint   error_edges[$];
  longint   held_edges[$];
  longint   slot_cycles[$];

  function automatic lookup_t bubble();
    lookup_t lookup;
    lookup.key = random_key();
    lookup.valid = 1'b0;
    lookup.sa = $urandom_range(1);
    lookup.tag = $urandom_range(63);
    lookup.checked = 1'b0;
    lookup.file_value = '0;
    return lookup;
  endfunction

  function automatic lookup_t make_lookup(key_t key, logic sa, logic [5:0] tag);
    lookup_t lookup;
    lookup.key = key;
    lookup.valid = 1'b1;
    lookup.sa = sa;
    lookup.tag = tag;
    lookup.checked = 1'b0;
    lookup.file_value = '0;
    return lookup;
  endfunction

  function automatic lookup_t background_lookup(int pipe);
    key_t key;
    value_t value;
    if (probe_mode) begin
      if (parity_bucket_valid[pipe]) begin
        return make_lookup(probe_key[parity_bucket[pipe]], 1'b0, $urandom_range(63));
      end
      key = probe_key[probe_index[pipe]];
      probe_index[pipe] = (probe_index[pipe] + 1) % 256;
      return make_lookup(key, 1'b0, $urandom_range(63));
    end
    if (watch.size() == 0 || $urandom_range(99) < absent_percent) begin
      key = random_key();
      if (tab.exists(key)) begin
        return bubble();
      end
      return make_lookup(key, 1'b0, $urandom_range(63));
    end
    // each pipe walks the whole list from its own place
    key = watch[watch_position[pipe] % watch.size()];
    watch_position[pipe] = watch_position[pipe] + 1;
    value = ref_last(key);
    // source lookups that are no learn candidate: static entries, or the pipe's own destination
    if ($urandom_range(99) < own_sa_percent && ref_seen_last(key) && value[10]) begin
      if (value[9]) begin
        return make_lookup(key, 1'b1, $urandom_range(63));
      end
      if (value[8] == half && value[7:6] == pipe[1:0]) begin
        return make_lookup(key, 1'b1, value[5:0]);
      end
    end
    return make_lookup(key, 1'b0, $urandom_range(63));
  endfunction

  function automatic lookup_t pump_lookup(int pipe, output bit found);
    key_t key;
    int size;
    found = 0;
    size = pump_keys[pipe].size();
    if (size > 0 && cycle - pump_previous[pipe] >= pump_gap) begin
      for (int tries = 0; tries < size; tries++) begin
        key = pump_keys[pipe][pump_index[pipe]];
        pump_index[pipe] = (pump_index[pipe] + 1) % size;
        if (!ref_seen_last(key) && cycle - pump_last_sa[key] > FILTER_LIFE + 80) begin
          pump_previous[pipe] = cycle;
          pump_last_sa[key] = cycle;
          found = 1;
          return make_lookup(key, 1'b1, pump_tag[key]);
        end
      end
    end
    size = probe_mode && parity_bucket_valid[pipe] ? 0 : pump_all.size();
    for (int tries = 0; tries < 8 && size > 0; tries++) begin
      key = pump_all[pump_confirm % size];
      pump_confirm++;
      if (!ref_seen_last(key)) begin
        found = 1;
        return make_lookup(key, 1'b0, $urandom_range(63));
      end
    end
    return bubble();
  endfunction

  function automatic lookup_t next_lookup(int pipe, bit held_cycle);
    bit found;
    lookup_t lookup;
    if (scheduled.exists(cycle * 4 + pipe)) begin
      lookup = scheduled[cycle * 4 + pipe];
      scheduled.delete(cycle * 4 + pipe);
      return lookup;
    end
    if (stream_on[pipe]) begin
      return make_lookup(stream_key[pipe], 1'b0, 6'(cycle));
    end
    if (held_cycle && obey_hold[pipe]) begin
      return bubble();
    end
    if (key_queue[pipe].size() > 0 && !held_cycle) begin
      return key_queue[pipe].pop_front();
    end
    if (pump_on) begin
      lookup = pump_lookup(pipe, found);
      if (found) begin
        return lookup;
      end
    end
    if (background) begin
      return background_lookup(pipe);
    end
    return bubble();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Result checks

  task automatic check_result(int pipe, longint now);
    logic [19:0] result;
    pending_t entry;
    value_t value;
    longint latency;
    result = res_port[pipe];
    while (expected_results[pipe].size() > 0 && expected_results[pipe][0].mode >= EXPECT_MAYBE &&
           now - expected_results[pipe][0].cycle > LATENCY) begin
      entry = expected_results[pipe].pop_front();
      release_unanswered += entry.mode == EXPECT_NONE;
    end
    if ($isunknown(result[RS_VALID])) begin
      if (started) begin
        fail($sformatf("res%0d valid is unknown", pipe));
      end
      return;
    end
    if (!result[RS_VALID]) begin
      if (expected_results[pipe].size() > 0 && expected_results[pipe][0].mode < EXPECT_MAYBE &&
          now - expected_results[pipe][0].cycle > LATENCY + 4) begin
        entry = expected_results[pipe].pop_front();
        fail($sformatf("pipe %0d key %015h of cycle %0d got no result", pipe, entry.key, entry.cycle));
      end
      return;
    end
    if (expected_results[pipe].size() == 0) begin
      fail($sformatf("pipe %0d result %05h without a key", pipe, result));
      return;
    end
    entry = expected_results[pipe].pop_front();
    latency = now - entry.cycle;
    results_total++;
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency != LATENCY) begin
      fail($sformatf("pipe %0d latency %0d for key of cycle %0d", pipe, latency, entry.cycle));
    end
    if ($isunknown(result)) begin
      fail($sformatf("pipe %0d result %05h has unknown bits", pipe, result));
      return;
    end
    if (result[RS_SA] != entry.sa || result[RS_TAG_LSB +: 6] != entry.tag) begin
      fail($sformatf("pipe %0d result sa/tag %0d/%0d, key had %0d/%0d", pipe, result[RS_SA],
                     result[RS_TAG_LSB +: 6], entry.sa, entry.tag));
    end
    answer_key[pipe] = entry.key;
    answer_cycle[pipe] = entry.cycle;
    answer_error[pipe] = result[RS_ERROR];
    answer_value[pipe] = result[RS_HIT] ? {1'b1, result[RS_STATIC], result[8:0]} : 11'b0;
    if (result[RS_ERROR]) begin
      if (result[10:0] != 0) begin
        fail($sformatf("pipe %0d error result with hit/static/dest %03h", pipe, result[10:0]));
      end
      case (entry.mode)
        EXPECT_LOOKUP: begin
          if (clean_bucket_valid && bucket_of(entry.key) == clean_bucket) begin
            fail($sformatf("pipe %0d key %015h of cycle %0d in bucket %0d: error result", pipe, entry.key,
                           entry.cycle, clean_bucket));
          end else if (twice_key_valid && entry.key == twice_key) begin
            twice_hits[pipe]++;
            looked_up[pipe]++;
          end else if (parity_pipe[pipe]) begin
            parity_count[pipe]++;
            if (parity_first[pipe] < 0) begin
              parity_first[pipe] = now;
            end
            parity_last[pipe] = now;
            if (parity_bucket_valid[pipe] && parity_bucket[pipe] != bucket_of(entry.key)) begin
              fail($sformatf("pipe %0d parity errors in buckets %0d and %0d", pipe, parity_bucket[pipe],
                             bucket_of(entry.key)));
            end
            parity_bucket[pipe] = bucket_of(entry.key);
            parity_bucket_valid[pipe] = 1;
            looked_up[pipe]++;
            errors_seen[pipe]++;
            if (count_log_on && pipe == 0) begin
              lookup_edges.push_back(entry.cycle + 5);
              error_edges.push_back(entry.cycle + 5);
            end
          end else begin
            fail($sformatf("pipe %0d key %015h of cycle %0d: unexpected error result", pipe, entry.key,
                           entry.cycle));
          end
        end
        EXPECT_ERROR, EXPECT_MAYBE: begin
          held[pipe]++;
          if (count_log_on && pipe == 0) begin
            held_edges.push_back(entry.cycle + 5);
          end
          release_first_errors += entry.cycle + 1 - release_cycle == KEY_FIRST_EDGE;
        end
        EXPECT_NONE: begin
          fail($sformatf("pipe %0d key sampled at edge %0d after rst_n rose got an error result, expected none",
                         pipe, entry.cycle + 1 - release_cycle));
        end
        default: begin
        end
      endcase
      return;
    end
    case (entry.mode)
      EXPECT_NONE: begin
        fail($sformatf("pipe %0d key sampled at edge %0d after rst_n rose was looked up, expected no result",
                       pipe, entry.cycle + 1 - release_cycle));
        return;
      end
      EXPECT_ERROR: begin
        fail($sformatf("pipe %0d key of held cycle %0d got no error bit", pipe, entry.cycle));
        return;
      end
      EXPECT_MAYBE: begin
        fail($sformatf("pipe %0d key of cycle %0d, right after a reset, was looked up", pipe, entry.cycle));
        return;
      end
      EXPECT_FLIGHT: begin
        return;
      end
      default: begin
      end
    endcase
    looked_up[pipe]++;
    value = result[RS_HIT] ? {1'b1, result[RS_STATIC], result[8:0]} : 11'b0;
    if (result[RS_HIT]) begin
      hits[pipe]++;
    end
    if (count_log_on && pipe == 0) begin
      lookup_edges.push_back(entry.cycle + 5);
      if (result[RS_HIT]) begin
        hit_edges.push_back(entry.cycle + 5);
      end
    end
    if (entry.cycle >= window_start && entry.cycle < window_end) begin
      answered[pipe]++;
    end
    if (entry.checked && value != entry.file_value) begin
      fail($sformatf("pipe %0d key %015h: %s, the case file expects %s", pipe, entry.key,
                     value_text(value), value_text(entry.file_value)));
    end
    if (value[10] && !first_hit.exists(entry.key)) begin
      first_hit[entry.key] = entry.cycle;
    end
    ref_check(entry.key, entry.cycle, value, pipe);
  endtask

  // file expectations of the next lookups pushed by the table_ops run
  bit     file_check_next = 0;
  value_t file_value_next;

  // The release is noted by whichever sees it first, the rst_n edge or the key process, so that a
  // key presented in the same time step gets the new count.
  function automatic void note_release();
    longint picoseconds;
    longint period_ps;
    if (!core_low) begin
      return;
    end
    core_low = 0;
    release_cycle = cycle;
    hold_first_pending = 0;
    picoseconds = longint'($realtime * 1000.0 + 0.5);
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    release_on_edge = (picoseconds - period_ps / 2) % period_ps == 0;
  endfunction

  function automatic void present_key(int pipe, lookup_t lookup, longint now);
    pending_t entry;
    key_port[pipe] = {lookup.valid, lookup.sa, lookup.tag, lookup.key};
    if (!lookup.valid) begin
      return;
    end
    presented_at[pipe] = now;
    entry.cycle = now;
    entry.key = lookup.key;
    entry.sa = lookup.sa;
    entry.tag = lookup.tag;
    entry.checked = lookup.checked;
    entry.file_value = lookup.file_value;
    if (!rst_n || reset_seen) begin
      return;
    end
    note_release();
    if (now + 1 - release_cycle < KEY_FIRST_EDGE) begin
      entry.mode = EXPECT_NONE;
    end else if (now + 1 - release_cycle == KEY_FIRST_EDGE && release_on_edge) begin
      entry.mode = EXPECT_MAYBE;
    end else if (now >= 2 && hold_history[(now - 2) % 64]) begin
      entry.mode = EXPECT_ERROR;
    end else begin
      entry.mode = EXPECT_LOOKUP;
    end
    expected_results[pipe].push_back(entry);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_at_posedge <= rst_n;
    reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;
  end

  always @(negedge rst_n) begin
    reset_seen = 1;
    core_low = 1;
    hold_normal = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      foreach (expected_results[pipe][i]) begin
        expected_results[pipe][i].mode = EXPECT_FLIGHT;
      end
    end
  end

  always @(posedge rst_n) begin
    note_release();
    for (int pipe = 0; pipe < 4; pipe++) begin
      looked_up[pipe] = 0;
      hits[pipe] = 0;
      held[pipe] = 0;
      errors_seen[pipe] = 0;
      twice_hits[pipe] = 0;
    end
  end

  always @(negedge clk) begin
    longint now;
    bit held_cycle;
    lookup_t lookup;
    now = cycle;

    // lk_hold
    if (started && $isunknown(lk_hold)) begin
      fail("lk_hold is unknown");
    end
    hold_history[now % 64] = (lk_hold === 1'b1);
    if (started && !rst_n && reset_low_cycles > RESET_REACH && lk_hold !== 1'b1) begin
      fail($sformatf("lk_hold low during core reset (%0d cycles low, released at %0d)", reset_low_cycles, release_cycle));
    end
    if (rst_n && !reset_seen) begin
      note_release();
      if (lk_hold === 1'b1) begin
        if (!hold_normal && now - release_cycle == HOLD_FALL_EDGE + release_on_edge + 1) begin
          fail($sformatf("lk_hold still high %0d edges after rst_n rose, it must fall at edge %0d",
                         now - release_cycle, HOLD_FALL_EDGE));
        end
        if (hold_normal && hold_first_pending) begin
          if (now - release_cycle != HOLD_FIRST_EDGE &&
              !(release_on_edge && now - release_cycle == HOLD_FIRST_EDGE + 1)) begin
            fail($sformatf("first held cycle announced at edge %0d after rst_n rose, expected %0d",
                           now - release_cycle, HOLD_FIRST_EDGE));
          end
          hold_first_pending = 0;
        end
        if (hold_normal) begin
          if (hold_phase_known && now - hold_last_high != SLOT_PERIOD) begin
            fail($sformatf("lk_hold high %0d cycles after the previous held cycle", now - hold_last_high));
          end
          hold_phase_known = 1;
        end
        hold_last_high = now;
      end else if (lk_hold === 1'b0) begin
        if (!hold_normal) begin
          if (now - release_cycle != HOLD_FALL_EDGE &&
              !(release_on_edge && now - release_cycle == HOLD_FALL_EDGE + 1)) begin
            fail($sformatf("lk_hold fell at edge %0d after rst_n rose, expected edge %0d", now - release_cycle,
                           HOLD_FALL_EDGE));
          end
          hold_normal = 1;
          hold_phase_known = 0;
          hold_first_pending = 1;
        end else if (hold_first_pending && now - release_cycle > HOLD_FIRST_EDGE + release_on_edge) begin
          fail($sformatf("no held cycle announced by edge %0d after rst_n rose", now - release_cycle));
          hold_first_pending = 0;
        end else if (hold_phase_known && now - hold_last_high > SLOT_PERIOD) begin
          fail("lk_hold missed a held cycle");
        end
      end
    end

    if (started && !rst_n && reset_low_cycles > RESET_REACH) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (res_port[pipe][RS_VALID] === 1'b1) begin
          fail($sformatf("res%0d valid %0d edges into a core reset", pipe, reset_low_cycles));
        end
      end
    end

    if (rst_n || reset_low_cycles > RESET_REACH) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        check_result(pipe, now);
      end
    end

    held_cycle = now >= 2 && hold_history[(now - 2) % 64];
    if (count_log_on && held_cycle) begin
      slot_cycles.push_back(now);
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (held_cycle && scheduled.exists(now * 4 + pipe)) begin
        fail($sformatf("pipe %0d key scheduled in held cycle %0d", pipe, now));
      end
      lookup = next_lookup(pipe, held_cycle);
      present_key(pipe, lookup, now);
    end
    reset_seen = 0;
  end

  // ---------------------------------------------------------------------------------------------
  // Register ring

  logic [80:0] ring_tx_queue[$];
  longint      arming_cycle = -1;
  logic [80:0] ring_responses[$];
  logic [80:0] ring_last_in = '0;
  longint      ring_cycle = 0;
  int          ring_noise_percent = 0;
  bit          ring_idle_noise = 0;
  int          ring_outstanding = 0;
  bit          ring_lenient = 0;
  bit          ring_reset_seen = 0;
  longint      ring_release = -1000;
  realtime     ring_rst_fall_time = 0.0;
  realtime     ring_posedge_time = 0.0;
  longint      ring_response_cycle = 0;
  int          ring_edges = 0;
  bit          ring_release_on_edge = 0;

  always @(posedge ring_clk) begin
    ring_posedge_time = $realtime;
    ring_edges <= ring_rst_n ? ring_edges + 1 : 0;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_seen = 1;
    ring_rst_fall_time = $realtime;
  end

  // ring_clk rises at 1.37 + 2.5 ns and then every 5 ns
  always @(posedge ring_rst_n) begin
    longint picoseconds;
    ring_release = ring_cycle;
    picoseconds = longint'($realtime * 1000.0 + 0.5);
    ring_release_on_edge = (picoseconds - 3870) % 5000 == 0;
  end

  function automatic logic [80:0] noise_frame();
    logic [63:0] body;
    body = {$urandom(), $urandom()};
    if ($urandom_range(3) == 0) begin
      body[63:56] = {NODE_FIXED, slice_number, ~half};
    end else begin
      while (body[63:57] == {NODE_FIXED, slice_number}) begin
        body[63:56] = $urandom_range(255);
      end
    end
    if ($urandom_range(1) == 0) begin
      return {1'b1, body, frame_fcs(body)};
    end
    return {1'b1, body, 16'($urandom())};
  endfunction

  task automatic check_ring_out(logic [80:0] out_frame, logic [80:0] in_frame);
    if ($isunknown(out_frame[80])) begin
      fail("ring_o valid is unknown");
      return;
    end
    if (in_frame[80] && in_frame[79:72] != node_address()) begin
      if (out_frame !== in_frame) begin
        fail($sformatf("frame %021h for another node left as %021h", in_frame, out_frame));
      end
      return;
    end
    if (in_frame[80]) begin
      if (out_frame[80]) begin
        fail($sformatf("command %021h for this node was not taken off the ring (out %021h)", in_frame,
                       out_frame));
      end
      return;
    end
    if (!out_frame[80]) begin
      return;
    end
    if (out_frame[79:72] != node_address() || !frame_fcs_good(out_frame) ||
        !(out_frame[71:64] inside {CTL_READ_RSP, CTL_WRITE_RSP, CTL_ERR_RESET, CTL_ERR_REG})) begin
      fail($sformatf("bad response frame %021h", out_frame));
      return;
    end
    if (ring_outstanding == 0 && !ring_lenient) begin
      fail($sformatf("response %021h with no command outstanding", out_frame));
    end
    ring_outstanding = 0;
    ring_responses.push_back(out_frame);
    ring_response_cycle = cycle;
  endtask

  always @(negedge ring_clk) begin
    logic [80:0] out_frame;
    logic [80:0] next;
    out_frame = ring_o;
    ring_cycle++;
    if (ring_reset_seen || !ring_rst_n) begin
      // A reset that falls in the same time step as a ring_clk edge may or may not be seen at that
      // edge, so ring_o must be idle only after an edge that came later than the fall.
      if (!ring_rst_n && ring_rst_fall_time < ring_posedge_time && out_frame[80] !== 1'b0) begin
        fail("ring_o not idle during ring reset");
      end
    end else if (ring_edges < RING_FIRST_EDGE ||
                 (ring_release_on_edge && ring_edges == RING_FIRST_EDGE && out_frame[80] === 1'b0)) begin
      if (started && out_frame[80] !== 1'b0) begin
        fail($sformatf("ring_o carries %021h after ring edge %0d of the release, the node runs from edge %0d",
                       out_frame, ring_edges, RING_FIRST_EDGE));
      end
    end else if (started) begin
      check_ring_out(out_frame, ring_last_in);
    end
    ring_reset_seen = 0;
    next = '0;
    if (ring_idle_noise) begin
      next[79:0] = {$urandom(), $urandom(), 16'($urandom())};
    end
    if (ring_tx_queue.size() > 0) begin
      next = ring_tx_queue.pop_front();
    end else if (ring_noise_percent > 0 && $urandom_range(99) < ring_noise_percent) begin
      next = noise_frame();
    end
    ring_i = next;
    ring_last_in = next;
    if (next[80] && next[79:72] == node_address() && next[71:64] == CTL_WRITE && next[63:48] == C_ERR_INJ &&
        next[18]) begin
      arming_cycle = cycle;
    end
  end

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic ring_send(logic [80:0] frame);
    ring_tx_queue.push_back(frame);
    if (frame[79:72] == node_address() && frame_fcs_good(frame)) begin
      ring_outstanding = 1;
    end
  endtask

  task automatic ring_wait(int timeout, output bit got, output logic [80:0] response);
    got = 0;
    response = '0;
    for (int count = 0; count < timeout; count++) begin
      if (ring_responses.size() > 0) begin
        response = ring_responses.pop_front();
        got = 1;
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  // One process serves every register access, so each call site keeps only a short wait.
  typedef enum int {
    CHECK_NONE,
    CHECK_OK,
    CHECK_VALUE,
    CHECK_ERROR
  } check_t;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    check_t      check;
    logic [31:0] value;
    logic [31:0] mask;
  } access_t;

  access_t     access_queue[$];
  int          access_issued = 0;
  int          access_done = 0;
  logic [7:0]  access_control;
  logic [31:0] access_data;

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data,
                             output logic [7:0] control, output logic [31:0] read_data,
                             input check_t check = CHECK_NONE, input logic [31:0] value = '0,
                             input logic [31:0] mask = '1);
    access_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    request.check = check;
    request.value = value;
    request.mask = mask;
    access_queue.push_back(request);
    access_issued++;
    ticket = access_issued;
    while (access_done < ticket) begin
      @(posedge ring_clk);
    end
    control = access_control;
    read_data = access_data;
  endtask

  initial begin : access_server
    access_t request;
    logic [80:0] response;
    bit got;
    forever begin
      while (access_queue.size() == 0) begin
        @(posedge ring_clk);
      end
      request = access_queue.pop_front();
      ring_send(make_frame(node_address(), request.write ? CTL_WRITE : CTL_READ, request.address,
                           request.data));
      ring_wait(4000, got, response);
      access_control = 8'h00;
      access_data = '0;
      if (!got) begin
        fail($sformatf("no response to %s of register %04h", request.write ? "write" : "read",
                       request.address));
      end else begin
        access_control = response[71:64];
        access_data = response[47:16];
        if (response[63:48] != request.address) begin
          fail($sformatf("response for register %04h to a request for %04h", response[63:48],
                         request.address));
        end
        if ((access_control == CTL_READ_RSP && request.write) ||
            (access_control == CTL_WRITE_RSP && !request.write)) begin
          fail($sformatf("response control %02h to a %s", access_control,
                         request.write ? "write" : "read"));
        end
        if (access_control == CTL_WRITE_RSP && access_data != request.data) begin
          fail($sformatf("write response of %04h carries %08h, not %08h", request.address,
                         access_data, request.data));
        end
        case (request.check)
          CHECK_OK, CHECK_VALUE: begin
            if (access_control != (request.write ? CTL_WRITE_RSP : CTL_READ_RSP)) begin
              fail($sformatf("%s of %04h answered %02h", request.write ? "write" : "read",
                             request.address, access_control));
            end else if (request.check == CHECK_VALUE &&
                         (access_data & request.mask) != (request.value & request.mask)) begin
              fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", request.address,
                             access_data, request.value, request.mask));
            end
          end
          CHECK_ERROR: begin
            if (access_control != CTL_ERR_REG) begin
              fail($sformatf("%s of %04h answered %02h, expected a register error",
                             request.write ? "write" : "read", request.address, access_control));
            end
          end
          default: begin
          end
        endcase
      end
      access_done++;
    end
  end

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [7:0] control;
    ring_access(0, address, '0, control, data, CHECK_OK);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [7:0] control;
    logic [31:0] echo;
    ring_access(1, address, data, control, echo, CHECK_OK);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] value, logic [31:0] mask = '1);
    logic [7:0] control;
    logic [31:0] data;
    ring_access(0, address, '0, control, data, CHECK_VALUE, value, mask);
  endtask

  task automatic reg_expect_error(bit write, logic [15:0] address);
    logic [7:0] control;
    logic [31:0] data;
    ring_access(write, address, 32'h5A5A_0000 | address, control, data, CHECK_ERROR);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Central engine commands

  task automatic do_set_key(key_t key);
    reg_write(C_KEY_LO, key[31:0]);
    reg_write(C_KEY_HI, {4'b0, key[59:32]});
  endtask

  task automatic central_command(int code, output logic [7:0] control);
    logic [31:0] echo;
    ring_access(1, C_CMD, code, control, echo);
  endtask

  task automatic do_write_key(key_t key, bit static_entry, logic [8:0] dest, bit expect_error = 0);
    logic [7:0] control;
    do_set_key(key);
    reg_write(C_ENTRY, {22'b0, static_entry, dest});
    if (!expect_error) begin
      ref_expect(key, {1'b1, static_entry, dest});
    end
    central_command(CMD_WRITE_KEY, control);
    if (expect_error) begin
      if (control != CTL_ERR_REG) begin
        fail($sformatf("WRITE_KEY %015h answered %02h, expected an error (bucket full)", key, control));
      end
    end else begin
      if (control != CTL_WRITE_RSP) begin
        fail($sformatf("WRITE_KEY %015h answered %02h", key, control));
      end
      ref_settle(key);
    end
  endtask

  task automatic do_delete_key(key_t key, bit expect_error = 0);
    logic [7:0] control;
    do_set_key(key);
    if (!expect_error) begin
      ref_expect(key, 11'b0);
    end
    central_command(CMD_DELETE_KEY, control);
    if (expect_error) begin
      if (control != CTL_ERR_REG) begin
        fail($sformatf("DELETE_KEY %015h answered %02h, expected an error (absent)", key, control));
      end
    end else begin
      if (control != CTL_WRITE_RSP) begin
        fail($sformatf("DELETE_KEY %015h answered %02h", key, control));
      end
      ref_settle(key);
    end
  endtask

  task automatic do_find_key(key_t key, output logic [31:0] entry, output logic [31:0] position);
    logic [7:0] control;
    do_set_key(key);
    central_command(CMD_FIND_KEY, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("FIND_KEY answered %02h", control));
    end
    reg_read(C_ENTRY, entry);
    reg_read(C_POS, position);
  endtask

  task automatic do_read_position(logic [7:0] bucket, logic [3:0] place, output key_t key,
                               output logic [31:0] entry, output logic [7:0] control);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(C_POS, {20'b0, place, bucket});
    central_command(CMD_READ_POS, control);
    reg_read(C_ENTRY, entry);
    reg_read(C_KEY_LO, low);
    reg_read(C_KEY_HI, high);
    key = {high[27:0], low};
  endtask

  // the key is where the reference says, and reads back through its position
  task automatic do_check_stored(key_t key, output logic [3:0] place);
    logic [31:0] entry;
    logic [31:0] position;
    logic [31:0] entry_back;
    logic [7:0] control;
    key_t key_back;
    value_t value;
    value = ref_last(key);
    do_find_key(key, entry, position);
    place = position[11:8];
    if (entry[10] != value[10] || (value[10] && entry[9:0] != value[9:0])) begin
      fail($sformatf("FIND_KEY %015h: entry %03h, expected %s", key, entry[10:0], value_text(value)));
      return;
    end
    if (!value[10]) begin
      return;
    end
    if (position[7:0] != bucket_of(key) || position[11:8] > 9) begin
      fail($sformatf("FIND_KEY %015h: position %03h, bucket should be %02h", key, position[11:0],
                     bucket_of(key)));
      return;
    end
    do_read_position(position[7:0], position[11:8], key_back, entry_back, control);
    if (control != CTL_WRITE_RSP || key_back != key || entry_back[10:0] != {1'b1, value[9:0]}) begin
      fail($sformatf("READ_POS %03h: %02h key %015h entry %03h, expected %015h %s", position[11:0],
                     control, key_back, entry_back[10:0], key, value_text(value)));
    end
  endtask

  // One process serves the table commands, so each call site keeps only a short wait.
  typedef enum int {
    OP_SET_KEY,
    OP_WRITE_KEY,
    OP_DELETE_KEY,
    OP_FIND_KEY,
    OP_READ_POS,
    OP_CHECK_STORED
  } operation_kind_t;

  typedef struct {
    operation_kind_t kind;
    key_t            key;
    bit              static_entry;
    logic [8:0]      dest;
    bit              expect_error;
    logic [7:0]      bucket;
    logic [3:0]      place;
  } operation_t;

  operation_t  operation_queue[$];
  int          operations_issued = 0;
  int          operations_done = 0;
  logic [31:0] operation_entry;
  logic [31:0] operation_position;
  key_t        operation_key;
  logic [7:0]  operation_control;
  logic [3:0]  operation_place;

  task automatic run_operation(operation_t operation);
    int ticket;
    operation_queue.push_back(operation);
    operations_issued++;
    ticket = operations_issued;
    while (operations_done < ticket) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic operation_t new_operation(operation_kind_t kind, key_t key);
    operation_t operation;
    operation.kind = kind;
    operation.key = key;
    operation.static_entry = 0;
    operation.dest = '0;
    operation.expect_error = 0;
    operation.bucket = '0;
    operation.place = '0;
    return operation;
  endfunction

  task automatic set_key(key_t key);
    run_operation(new_operation(OP_SET_KEY, key));
  endtask

  task automatic write_key(key_t key, bit static_entry, logic [8:0] dest, bit expect_error = 0);
    operation_t operation;
    operation = new_operation(OP_WRITE_KEY, key);
    operation.static_entry = static_entry;
    operation.dest = dest;
    operation.expect_error = expect_error;
    run_operation(operation);
  endtask

  task automatic delete_key(key_t key, bit expect_error = 0);
    operation_t operation;
    operation = new_operation(OP_DELETE_KEY, key);
    operation.expect_error = expect_error;
    run_operation(operation);
  endtask

  task automatic find_key(key_t key, output logic [31:0] entry, output logic [31:0] position);
    run_operation(new_operation(OP_FIND_KEY, key));
    entry = operation_entry;
    position = operation_position;
  endtask

  task automatic read_position(logic [7:0] bucket, logic [3:0] place, output key_t key,
                               output logic [31:0] entry, output logic [7:0] control);
    operation_t operation;
    operation = new_operation(OP_READ_POS, '0);
    operation.bucket = bucket;
    operation.place = place;
    run_operation(operation);
    key = operation_key;
    entry = operation_entry;
    control = operation_control;
  endtask

  task automatic check_stored(key_t key, output logic [3:0] place);
    run_operation(new_operation(OP_CHECK_STORED, key));
    place = operation_place;
  endtask

  initial begin : operation_server
    operation_t operation;
    forever begin
      while (operation_queue.size() == 0) begin
        @(posedge ring_clk);
      end
      operation = operation_queue.pop_front();
      case (operation.kind)
        OP_SET_KEY: do_set_key(operation.key);
        OP_WRITE_KEY: do_write_key(operation.key, operation.static_entry, operation.dest,
                                   operation.expect_error);
        OP_DELETE_KEY: do_delete_key(operation.key, operation.expect_error);
        OP_FIND_KEY: do_find_key(operation.key, operation_entry, operation_position);
        OP_READ_POS: do_read_position(operation.bucket, operation.place, operation_key, operation_entry,
                                      operation_control);
        OP_CHECK_STORED: do_check_stored(operation.key, operation_place);
        default: begin
        end
      endcase
      operations_done++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Sequencing tasks

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sweep(int timeout = 3000);
    int count;
    count = 0;
    while (!(rst_n && lk_hold === 1'b0 && hold_normal)) begin
      @(posedge clk);
      count++;
      if (count > timeout) begin
        fail("lk_hold never fell after reset");
        return;
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      key_port[pipe] = '0;
    end
    #(100.0);
    started = 1;
    rst_n = 1'b1;
    #(1.7);
    ring_rst_n = 1'b1;
    wait_sweep();
    ring_cycles(4);
  endtask

  task automatic lookup(int pipe, key_t key, logic sa = 0, logic [5:0] tag = 0);
    key_queue[pipe].push_back(make_lookup(key, sa, tag));
  endtask

  // presents a source lookup in the given cycle, or the next one if that is held
  task automatic present_at(int pipe, key_t key, logic [5:0] tag, longint target,
                            output longint presented);
    longint previous;
    while (cycle < target - 1) begin
      @(posedge clk);
    end
    previous = presented_at[pipe];
    lookup(pipe, key, 1'b1, tag);
    while (presented_at[pipe] == previous) begin
      @(posedge clk);
    end
    presented = presented_at[pipe];
    if (presented > target + 1) begin
      fail($sformatf("source lookup meant for cycle %0d presented in cycle %0d", target, presented));
    end
  endtask

  task automatic learn(int pipe, key_t key, logic [5:0] tag);
    ref_expect(key, {1'b1, 1'b0, dest_of(pipe, tag)});
    lookup(pipe, key, 1'b1, tag);
  endtask

  task automatic learn_at(int pipe, key_t key, logic [5:0] tag, longint target, output longint presented);
    ref_expect(key, {1'b1, 1'b0, dest_of(pipe, tag)});
    present_at(pipe, key, tag, target, presented);
  endtask

  task automatic watch_key(key_t key);
    foreach (watch[i]) begin
      if (watch[i] == key) begin
        return;
      end
    end
    watch.push_back(key);
  endtask

  // waits until a lookup has seen the key's last version, then holds the key to it
  task automatic wait_seen(key_t key, int timeout = 3000);
    int count;
    watch_key(key);
    count = 0;
    while (!ref_seen_last(key)) begin
      @(posedge clk);
      count++;
      if (count > timeout) begin
        fail($sformatf("key %015h never showed %s", key, value_text(ref_last(key))));
        ref_drop_pending(key);
        return;
      end
    end
    ref_settle(key);
  endtask

  // stops every key source and waits for the last results
  task automatic drain();
    background = 0;
    pump_on = 0;
    for (int count = 0; count < 2000; count++) begin
      if (key_queue[0].size() == 0 && key_queue[1].size() == 0 && key_queue[2].size() == 0 &&
          key_queue[3].size() == 0) begin
        break;
      end
      @(posedge clk);
    end
    cycles(LATENCY + 8);
  endtask

  // A write one byte past a counter must leave the counter alone, whatever its answer.
  task automatic misaligned_writes(int pipe, logic [11:0] offsets[$]);
    logic [7:0] control;
    logic [31:0] echo;
    foreach (offsets[i]) begin
      ring_access(1, rep_reg(pipe, offsets[i] | 12'h1), '0, control, echo);
    end
  endtask

  task automatic replica_counters_check(int pipe);
    misaligned_writes(pipe, '{REP_LOOKUPS, REP_HITS, REP_HELD, REP_ERRORS, REP_PARITY_ERRORS});
    reg_expect(rep_reg(pipe, REP_LOOKUPS), looked_up[pipe]);
    reg_expect(rep_reg(pipe, REP_HITS), hits[pipe]);
    reg_expect(rep_reg(pipe, REP_HELD), held[pipe]);
    reg_expect(rep_reg(pipe, REP_ERRORS), errors_seen[pipe] + twice_hits[pipe]);
    reg_expect(rep_reg(pipe, REP_PARITY_ERRORS), errors_seen[pipe]);
    reg_expect(rep_reg(pipe, REP_RECORD_ERRORS), 0);
  endtask

  task automatic read_counter(logic [15:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = data;
  endtask

  // Waits for a REFRESHES count of 10, 0 or 1 (mod 11), after which an injection lands on a way.
  task automatic wait_way_refresh(output int refreshes);
    read_counter(C_REFRESHES, refreshes);
    while (!((refreshes % 11) inside {10, 0, 1})) begin
      cycles(((21 - refreshes % 11) % 11) * SLOT_PERIOD);
      read_counter(C_REFRESHES, refreshes);
    end
  endtask

  // Arms ERR_INJ for the master copy and the replicas and waits until the engine has sent it.
  task automatic inject_and_wait(output logic [31:0] data, output bit sent);
    int armed;
    armed = cycle;
    reg_write(C_ERR_INJ, 32'hC);
    data = 32'h4;
    sent = 1'b1;
    while (data[2]) begin
      reg_read(C_ERR_INJ, data);
      if (cycle - armed > 3000) begin
        fail("ERR_INJ never cleared");
        sent = 1'b0;
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // common pieces of the runs

  task automatic pump_add(int pipe, key_t key, logic [5:0] tag);
    pump_keys[pipe].push_back(key);
    pump_all.push_back(key);
    pump_tag[key] = tag;
    pump_last_sa[key] = -100000;
    ref_expect(key, {1'b1, 1'b0, dest_of(pipe, tag)});
  endtask

  task automatic pump_clear();
    pump_on = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      pump_keys[pipe].delete();
      pump_index[pipe] = 0;
    end
    pump_all.delete();
  endtask

  // learns every pump key, then holds each to its learned value
  task automatic pump_run(int timeout);
    int remaining;
    longint start;
    start = cycle;
    pump_on = 1;
    forever begin
      cycles(256);
      remaining = 0;
      foreach (pump_all[i]) begin
        if (!ref_seen_last(pump_all[i])) begin
          remaining++;
        end
      end
      if (remaining == 0) begin
        break;
      end
      if (cycle - start > timeout) begin
        fail($sformatf("%0d of %0d learns not applied after %0d cycles", remaining, pump_all.size(),
                       timeout));
        break;
      end
    end
    pump_on = 0;
    foreach (pump_all[i]) begin
      if (ref_seen_last(pump_all[i])) begin
        ref_settle(pump_all[i]);
      end
    end
    $display("learned %0d keys in %0d cycles", pump_all.size(), cycle - start);
  endtask

  // a read that may still meet the core in reset
  task automatic reg_expect_settled(logic [15:0] address, logic [31:0] value);
    logic [7:0] control;
    logic [31:0] data;
    for (int tries = 0; tries < 40; tries++) begin
      ring_access(0, address, '0, control, data);
      if (control != CTL_ERR_RESET) begin
        break;
      end
      ring_cycles(10);
    end
    if (control != CTL_READ_RSP || data != value) begin
      fail($sformatf("read of %04h after a reset answered %02h %08h", address, control, data));
    end
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    ref_clear_all();
    pump_clear();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    ring_outstanding = 0;
    ring_tx_queue.delete();
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_outstanding = 0;
    ring_tx_queue.delete();
    ref_clear_all();
    pump_clear();
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // a few learned keys on every pipe and two static keys from the ring
  task automatic populate(int per_pipe);
    key_t key;
    for (int i = 0; i < per_pipe; i++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        key = random_key();
        pump_add(pipe, key, $urandom_range(63));
        watch_key(key);
      end
    end
    pump_gap = 64;
    pump_run(20000);
    pump_clear();
    for (int i = 0; i < 2; i++) begin
      key = random_key();
      write_key(key, 1'b1, $urandom_range(511));
      watch_key(key);
    end
  endtask

  // a learn on each pipe stores {half, pipe, tag} and reads back through its position
  task automatic learn_each_pipe();
    key_t key;
    logic [3:0] place;
    logic [5:0] tag;
    for (int pipe = 0; pipe < 4; pipe++) begin
      key = random_key();
      tag = $urandom_range(63);
      learn(pipe, key, tag);
      wait_seen(key);
      check_stored(key, place);
    end
  endtask

  // answer to a command that may meet a reset: a normal response with the right data, or an error
  // frame for a core in reset
  task automatic check_reset_response(logic [15:0] address, logic [31:0] value, bit allow_none,
                                      output logic [7:0] control);
    logic [80:0] response;
    bit got;
    control = 8'h00;
    ring_wait(3000, got, response);
    if (!got) begin
      if (!allow_none) begin
        fail($sformatf("no response to the read of %04h across a reset", address));
      end
      ring_outstanding = 0;
      return;
    end
    control = response[71:64];
    if (response[63:48] != address) begin
      fail($sformatf("response %021h carries register %04h, the request was %04h", response,
                     response[63:48], address));
    end else if (control == CTL_READ_RSP) begin
      if (response[47:16] != value) begin
        fail($sformatf("read of %04h across a reset gave %08h, expected %08h", address, response[47:16],
                       value));
      end
    end else if (control != CTL_ERR_RESET) begin
      fail($sformatf("read of %04h across a reset answered %02h", address, control));
    end
  endtask

  // ring cycles from a read request to its response
  task automatic measure_transfer(logic [15:0] address, output int length);
    logic [80:0] response;
    bit got;
    longint start;
    start = ring_cycle;
    ring_send(make_frame(node_address(), CTL_READ, address, '0));
    ring_wait(3000, got, response);
    length = ring_cycle - start;
    if (!got) begin
      fail("no response while measuring a transfer");
    end
    $display("read of %04h answered after %0d ring cycles", address, length);
  endtask

  // ---------------------------------------------------------------------------------------------
  // D2 (workload run): the key sources register lk_hold, present a key in every cycle that is not
  // held, and no lookup is lost. The lookup rate, the latency and its spread are printed.

  task automatic run_workload();
    key_t key;
    key_t fresh[$];
    logic [5:0] tag;
    real rate;
    real rate_min;
    int length;
    watchdog_cycles = 60000;
    start_up();
    background = 1;
    absent_percent = 20;
    for (int i = 0; i < 16; i++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        key = random_key();
        pump_add(pipe, key, $urandom_range(63));
        watch_key(key);
      end
    end
    pump_gap = 128;
    pump_run(20000);
    pump_clear();
    for (int i = 0; i < 4; i++) begin
      key = random_key();
      write_key(key, 1'b1, $urandom_range(511));
      watch_key(key);
    end

    // measured window
    own_sa_percent = 10;
    ring_noise_percent = 10;
    length = 4096;
    cycles(2);
    window_start = cycle + 1;
    window_end = window_start + length;
    for (int step = 0; step < 8; step++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        key = random_key();
        tag = $urandom_range(63);
        learn(pipe, key, tag);
        watch_key(key);
        fresh.push_back(key);
        cycles(length / 32);
      end
    end
    while (cycle < window_end + 2) begin
      cycles(1);
    end
    own_sa_percent = 0;
    foreach (fresh[i]) begin
      wait_seen(fresh[i]);
    end
    drain();
    background = 0;

    rate_min = 1.0e9;
    for (int pipe = 0; pipe < 4; pipe++) begin
      rate = answered[pipe] * 1000.0 / (length * period_ns);
      $display("pipe %0d answered %0d lookups in %0d cycles, %0.1f M/s", pipe, answered[pipe], length, rate);
      if (rate < rate_min) begin
        rate_min = rate;
      end
    end
    $display("FIGURE lookup_rate_mlps %0.1f", rate_min);
    if (rate_min < 1190.0) begin
      fail($sformatf("lookup rate %0.1f M/s is below 1190 M/s", rate_min));
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
      reg_expect(rep_reg(pipe, REP_LEARN_NO_CREDIT), 0);
      reg_expect(rep_reg(pipe, REP_STATUS), 32'h9, 32'hF);
    end
    reg_expect(C_LEARN_FULL, 0);
    reg_expect(C_INSERTS, 64 + 4 + fresh.size());
  endtask

  // ---------------------------------------------------------------------------------------------
  // Queued learn requests

  key_t       burst_keys [4][4];
  logic [5:0] burst_tags [4][4];

  // Source lookups of burst_keys[pipe][0 to 3] on every pipe in four consecutive cycles, four
  // cycles after a held cycle. The engine selects in the third cycle after the held one, and all
  // sixteen requests reach its queues before its next selection.
  task automatic learn_burst(output longint placed);
    longint last_high;
    longint held;
    last_high = hold_last_high;
    while (hold_last_high == last_high) begin
      @(posedge clk);
    end
    held = hold_last_high + 2;
    placed = held + 4;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int j = 0; j < 4; j++) begin
        schedule_key(pipe, placed + j, burst_keys[pipe][j], burst_tags[pipe][j]);
      end
    end
  endtask

  // Four requests waiting on every link are taken one per slot period, round robin from the link
  // after the one served last, so the records come in link order 2, 3, 0, 1 after a learn on pipe 1.
  // While they wait, the ring writes the last key of link 0 as a static entry and the last key of
  // link 1 with that request's own destination, so these two learns find nothing to do. Only the
  // burst keys are looked up, and their first hits give the order of the records.
  task automatic learn_order();
    key_t key;
    key_t static_key;
    key_t same_key;
    logic [8:0] static_dest;
    logic [8:0] same_dest;
    key_t saved_watch[$];
    key_t expected[$];
    key_t order[$];
    int saved_absent;
    logic [7:0] control;
    longint placed;
    logic [15:0] counters [4];
    int start_count [4];
    int end_count [4];
    int change [4];
    int position;
    counters = '{C_LEARN_TAKEN, C_INSERTS, C_LEARN_SAME, C_LEARN_IN_FLIGHT};

    // link 1 served last
    key = random_key();
    learn(1, key, $urandom_range(63));
    wait_seen(key);

    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int j = 0; j < 4; j++) begin
        burst_keys[pipe][j] = random_key();
        burst_tags[pipe][j] = $urandom_range(63);
      end
    end
    static_key = burst_keys[0][3];
    same_key = burst_keys[1][3];
    static_dest = $urandom_range(511);
    same_dest = dest_of(1, burst_tags[1][3]);
    foreach (counters[i]) begin
      read_counter(counters[i], start_count[i]);
    end

    saved_watch = watch;
    saved_absent = absent_percent;
    watch.delete();
    absent_percent = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int j = 0; j < 4; j++) begin
        key = burst_keys[pipe][j];
        watch.push_back(key);
        if (key != static_key && key != same_key) begin
          ref_expect(key, {2'b10, dest_of(pipe, burst_tags[pipe][j])});
        end
      end
    end

    // the static write is on its way as the requests arrive, the other one follows it
    set_key(static_key);
    reg_write(C_ENTRY, {22'b0, 1'b1, static_dest});
    learn_burst(placed);
    while (cycle < placed) begin
      @(posedge clk);
    end
    ref_expect(static_key, {2'b11, static_dest});
    central_command(CMD_WRITE_KEY, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("WRITE_KEY %015h answered %02h", static_key, control));
    end
    ref_settle(static_key);
    set_key(same_key);
    reg_write(C_ENTRY, {23'b0, same_dest});
    ref_expect(same_key, {2'b10, same_dest});
    central_command(CMD_WRITE_KEY, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("WRITE_KEY %015h answered %02h", same_key, control));
    end
    ref_settle(same_key);
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int j = 0; j < 4; j++) begin
        wait_seen(burst_keys[pipe][j]);
      end
    end
    while (cycle < placed + 20 * SLOT_PERIOD) begin
      cycles(16);
    end
    foreach (counters[i]) begin
      read_counter(counters[i], end_count[i]);
    end
    foreach (counters[i]) begin
      change[i] = end_count[i] - start_count[i];
    end
    $display("16 queued learns: %0d taken, %0d inserts with the two ring writes, %0d same, %0d in flight",
             change[0], change[1], change[2], change[3]);
    if (change[0] != 16 || change[1] != 16 || change[2] != 2 || change[3] != 0) begin
      fail("queued learns: expected 16 taken, 16 inserts, 2 same and none in flight");
    end

    // records in round robin order
    for (int k = 0; k < 16; k++) begin
      key = burst_keys[(2 + k) % 4][k / 4];
      if (key != static_key && key != same_key) begin
        expected.push_back(key);
      end
    end
    foreach (expected[i]) begin
      if (!first_hit.exists(expected[i])) begin
        fail($sformatf("learned key %015h never hit", expected[i]));
        return;
      end
      position = 0;
      while (position < order.size() && first_hit[order[position]] <= first_hit[expected[i]]) begin
        position++;
      end
      order.insert(position, expected[i]);
    end
    foreach (expected[i]) begin
      if (order[i] != expected[i]) begin
        for (int k = 0; k < 4; k++) begin
          for (int j = 0; j < 4; j++) begin
            $display("link %0d request %0d: key %015h first hit in cycle %0d", k, j, burst_keys[k][j],
                     first_hit.exists(burst_keys[k][j]) ? first_hit[burst_keys[k][j]] : -1);
          end
        end
        fail($sformatf("learn record %0d is key %015h, round robin gives %015h", i, order[i],
                       expected[i]));
        break;
      end
    end
    watch = saved_watch;
    absent_percent = saved_absent;
  endtask

  // ---------------------------------------------------------------------------------------------
  // D1 and D3 (learn run, half strap 1)

  task automatic run_learn();
    key_t first [4];
    logic [5:0] first_tag [4];
    longint learned_at [4];
    int sent [4];
    int filtered [4];
    int modifies;
    key_t key;
    logic [5:0] tag;
    logic [5:0] tags [4];
    logic [3:0] place;
    logic [31:0] entry;
    logic [31:0] position;
    longint duplicate_at;
    int winner;
    int loser;
    watchdog_cycles = 40000;
    start_up();
    background = 1;
    absent_percent = 10;
    ring_noise_percent = 10;
    modifies = 0;

    // D3 (learn run): a learn on each pipe stores {half, pipe, tag}
    for (int pipe = 0; pipe < 4; pipe++) begin
      first[pipe] = random_key();
      first_tag[pipe] = $urandom_range(63);
      learned_at[pipe] = cycle;
      learn(pipe, first[pipe], first_tag[pipe]);
      sent[pipe] = 1;
      filtered[pipe] = 0;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      wait_seen(first[pipe]);
    end

    // D1 (learn run): the key moves to pipe 1 and back to pipe 0
    key = first[0];
    tag = $urandom_range(63);
    learn(1, key, tag);
    sent[1]++;
    modifies++;
    wait_seen(key);

    // still inside the filter life of pipe 0's entry: dropped as filtered, the key stays on pipe 1
    if (cycle - learned_at[0] > FILTER_LIFE - 300) begin
      fail("move-back case started too late to test the filter");
    end
    lookup(0, key, 1'b1, first_tag[0]);
    filtered[0]++;
    cycles(200);
    check_stored(key, place);
    reg_expect(C_MODIFIES, modifies);
    reg_expect(rep_reg(0, REP_LEARN_FILTERED), filtered[0]);

    // D3 (learn run): the stored destinations read back through FIND_KEY and READ_POS
    for (int pipe = 1; pipe < 4; pipe++) begin
      check_stored(first[pipe], place);
    end
    reg_expect(C_INSERTS, 4);

    // after the filter life the move back is learned
    while (cycle < learned_at[0] + FILTER_LIFE + 100) begin
      cycles(16);
    end
    learn(0, key, first_tag[0]);
    sent[0]++;
    modifies++;
    wait_seen(key);
    check_stored(key, place);
    reg_expect(C_MODIFIES, modifies);

    // D1 (learn run): delete then relearn from the same pipe
    key = first[1];
    delete_key(key);
    check_stored(key, place);
    while (cycle < learned_at[1] + FILTER_LIFE + 100) begin
      cycles(16);
    end
    learn(1, key, first_tag[1]);
    sent[1]++;
    wait_seen(key);
    check_stored(key, place);

    // D1 (learn run): pipes 2 and 3 learn one key in the same cycle; one request is rejected in flight
    key = random_key();
    tags[2] = $urandom_range(63);
    tags[3] = $urandom_range(63);
    ref_expect(key, {1'b1, 1'b0, dest_of(2, tags[2])});
    ref_expect(key, {1'b1, 1'b0, dest_of(3, tags[3])});
    ref_loose(key);
    watch_key(key);
    @(posedge clk);
    lookup(2, key, 1'b1, tags[2]);
    lookup(3, key, 1'b1, tags[3]);
    duplicate_at = cycle;
    sent[2]++;
    sent[3]++;
    cycles(400);
    find_key(key, entry, position);
    if (entry[10:0] == {2'b10, dest_of(2, tags[2])}) begin
      winner = 2;
    end else if (entry[10:0] == {2'b10, dest_of(3, tags[3])}) begin
      winner = 3;
    end else begin
      fail($sformatf("duplicate learn stored entry %03h", entry[10:0]));
      winner = 2;
    end
    loser = 5 - winner;
    ref_force(key, {2'b10, dest_of(winner, tags[winner])});
    reg_expect(C_LEARN_IN_FLIGHT, 1);
    reg_expect(C_INSERTS, 6);

    // the loser's own filter entry holds it back until it expires
    lookup(loser, key, 1'b1, tags[loser]);
    filtered[loser]++;
    cycles(200);
    while (cycle < duplicate_at + FILTER_LIFE + 100) begin
      cycles(16);
    end
    learn(loser, key, tags[loser]);
    sent[loser]++;
    modifies++;
    wait_seen(key);
    check_stored(key, place);
    reg_expect(C_MODIFIES, modifies);

    learn_order();
    sent[1]++;
    for (int pipe = 0; pipe < 4; pipe++) begin
      sent[pipe] += 4;
    end

    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      misaligned_writes(pipe, '{REP_LEARN_SENT, REP_LEARN_FILTERED});
      reg_expect(rep_reg(pipe, REP_LEARN_SENT), sent[pipe]);
      reg_expect(rep_reg(pipe, REP_LEARN_FILTERED), filtered[pipe]);
      reg_expect(rep_reg(pipe, REP_LEARN_NO_CREDIT), 0);
      replica_counters_check(pipe);
    end
    reg_expect(C_LEARN_TAKEN, sent[0] + sent[1] + sent[2] + sent[3]);

    // R11 (learn run): a WRITE_KEY in S+1 after seven learns waits for the due refresh
    answer_time();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Spill and promote under lookups of every key of the bucket on all four pipes

  task automatic expect_free(int bank0, int bank1);
    reg_expect(C_OVF0_FREE, bank0);
    reg_expect(C_OVF1_FREE, bank1);
  endtask

  // Station moves that change one destination bit at a time, on every non-static entry of a full
  // bucket (ways and both hops). The ring first writes the other half's bit, which only a learn can
  // take away again. The tag bits then fall one by one on pipe 3 and rise one by one on pipe 2, and
  // the pipe bits change last. No destination comes back on its pipe within the filter life, and
  // each learn must give a modify.
  task automatic one_bit_moves(key_t movers[$], ref int modifies);
    int pipes [17] = '{3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 0, 1, 3};
    logic [5:0] tags [17] = '{6'h3F, 6'h3E, 6'h3C, 6'h38, 6'h30, 6'h20, 6'h00, 6'h00, 6'h01, 6'h03,
                              6'h07, 6'h0F, 6'h1F, 6'h3F, 6'h3F, 6'h3F, 6'h3F};
    int first;
    int last;
    longint start;
    start = cycle;
    foreach (movers[i]) begin
      write_key(movers[i], 1'b0, {~half, 2'd3, 6'h3F});
      modifies++;
    end

    // four learns at a time, one for each credit of the pipe
    foreach (pipes[step]) begin
      for (first = 0; first < movers.size(); first += 4) begin
        last = first + 3 < movers.size() ? first + 3 : movers.size() - 1;
        for (int i = first; i <= last; i++) begin
          learn(pipes[step], movers[i], tags[step]);
          modifies++;
        end
        for (int i = first; i <= last; i++) begin
          wait_seen(movers[i]);
        end
      end
    end
    reg_expect(C_MODIFIES, modifies);
    reg_expect(C_LEARN_SAME, 0);
    $display("%0d entries moved by one destination bit 17 times in %0d cycles", movers.size(),
             cycle - start);
  endtask

  task automatic run_spill();
    key_t keys [12];
    logic [7:0] bucket;
    logic [3:0] place;
    logic [3:0] hop_place [2];
    bit used [10];
    int free [2];
    int inserts;
    int spills;
    int promotes;
    int modifies;
    int deletes;
    int value;
    logic [5:0] tag;
    logic [15:0] counters [6];
    int expected [6];
    watchdog_cycles = 80000;
    counters = '{C_INSERTS, C_SPILLS, C_PROMOTES, C_MODIFIES, C_DELETES, C_LEARN_FULL};
    start_up();
    background = 1;
    absent_percent = 0;
    bucket = $urandom_range(255);
    for (int i = 0; i < 12; i++) begin
      keys[i] = key_in_bucket(bucket, random_residual());
      watch_key(keys[i]);
    end
    free[0] = 256;
    free[1] = 256;
    inserts = 0;
    spills = 0;
    promotes = 0;
    modifies = 0;
    deletes = 0;

    // eight ways
    for (int i = 0; i < 10; i++) begin
      used[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      write_key(keys[i], i == 3, $urandom_range(511));
      inserts++;
    end
    for (int i = 0; i < 8; i++) begin
      check_stored(keys[i], place);
      if (place > 7 || used[place]) begin
        fail($sformatf("way key %0d stored at place %0d", i, place));
      end else begin
        used[place] = 1;
      end
    end
    expect_free(256, 256);

    // every way holds a static entry for a while
    for (int i = 0; i < 8; i++) begin
      write_key(keys[i], 1'b1, $urandom_range(511));
      modifies++;
    end
    cycles(200);
    for (int i = 0; i < 8; i++) begin
      write_key(keys[i], i == 3, $urandom_range(511));
      modifies++;
    end

    // both hops: one from the ring, one learned
    write_key(keys[8], 1'b0, $urandom_range(511));
    spills++;
    check_stored(keys[8], hop_place[0]);
    write_key(keys[8], 1'b0, $urandom_range(511));
    modifies++;
    if (hop_place[0] == 8) begin
      expect_free(255, 256);
    end else begin
      expect_free(256, 255);
    end
    tag = $urandom_range(63);
    learn(2, keys[9], tag);
    wait_seen(keys[9]);
    spills++;
    check_stored(keys[9], hop_place[1]);
    if (!((hop_place[0] == 8 && hop_place[1] == 9) || (hop_place[0] == 9 && hop_place[1] == 8))) begin
      fail($sformatf("spilled keys at places %0d and %0d", hop_place[0], hop_place[1]));
    end
    expect_free(255, 255);
    reg_expect(C_SPILLS, spills);

    // a full bucket refuses a write and drops a learn
    write_key(keys[10], 1'b0, 9'h055, 1'b1);
    lookup(1, keys[11], 1'b1, 6'd9);
    cycles(400);
    reg_expect(C_LEARN_FULL, 1);

    // overflow entries change in place: a ring write and a station move
    write_key(keys[8], 1'b0, $urandom_range(511));
    modifies++;
    learn(0, keys[9], tag ^ 6'h21);
    wait_seen(keys[9]);
    modifies++;
    reg_expect(C_MODIFIES, modifies);
    check_stored(keys[8], place);
    check_stored(keys[9], place);

    // one destination bit at a time, every non-static way and both hops
    one_bit_moves('{keys[0], keys[1], keys[2], keys[4], keys[5], keys[6], keys[7], keys[8], keys[9]},
                  modifies);
    check_stored(keys[5], place);

    // deletes of way entries promote the hop entries
    for (int i = 0; i < 2; i++) begin
      delete_key(keys[i]);
      deletes++;
      promotes++;
      check_stored(keys[8], hop_place[0]);
      check_stored(keys[9], hop_place[1]);
      if ((hop_place[0] > 7) + (hop_place[1] > 7) != 1 - i) begin
        fail($sformatf("after %0d deletes, hop keys at places %0d and %0d", i + 1, hop_place[0],
                       hop_place[1]));
      end
    end
    expect_free(256, 256);
    reg_expect(C_PROMOTES, promotes);

    // a delete with no hop entry left promotes nothing
    delete_key(keys[2]);
    deletes++;
    reg_expect(C_PROMOTES, promotes);

    // refill the way, spill twice more, and delete the hop entries themselves
    write_key(keys[10], 1'b0, $urandom_range(511));
    write_key(keys[0], 1'b0, $urandom_range(511));
    write_key(keys[1], 1'b1, $urandom_range(511));
    inserts++;
    spills += 2;
    check_stored(keys[10], place);
    if (place > 7) begin
      fail($sformatf("a write into the free way went to place %0d", place));
    end
    check_stored(keys[0], hop_place[0]);
    check_stored(keys[1], hop_place[1]);
    if (hop_place[0] < 8 || hop_place[1] < 8) begin
      fail($sformatf("writes into a bucket with full ways went to places %0d and %0d", hop_place[0],
                     hop_place[1]));
    end
    delete_key(keys[1]);
    deletes++;
    check_stored(keys[0], place);
    delete_key(keys[0]);
    deletes++;
    expect_free(256, 256);
    delete_key(keys[1], 1'b1);
    delete_key(keys[11], 1'b1);

    drain();
    reg_expect(C_INSERTS, inserts);
    reg_expect(C_SPILLS, spills);
    reg_expect(C_MODIFIES, modifies);
    reg_expect(C_PROMOTES, promotes);
    read_counter(C_DELETES, value);
    if (value != deletes - promotes) begin
      fail($sformatf("DELETES %0d after %0d deletes, %0d of them promotes", value, deletes, promotes));
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end

    // counters clear on any write, here from values above zero that the reads above have left
    expected = '{inserts, spills, promotes, modifies, deletes - promotes, 1};
    foreach (counters[i]) begin
      reg_expect(counters[i], expected[i]);
      reg_write(counters[i], $urandom());
      reg_expect(counters[i], 0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // The model's table operations, played through the ring with lookups on all four pipes

  task automatic run_table_ops();
    int file;
    int count;
    string line;
    logic [127:0] word;
    key_t key;
    lookup_t lookup;
    int operations;
    watchdog_cycles = 150000;
    start_up();
    background = 1;
    absent_percent = 0;
    file = $fopen("tests/cases/table_ops.memh", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/table_ops.memh");
      return;
    end
    operations = 0;
    while (!$feof(file)) begin
      count = $fgets(line, file);
      if (count <= 0) begin
        break;
      end
      if (line.len() == 0 || line[0] == "/" || line[0] == "#" || line[0] == "@" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) begin
        continue;
      end
      key = word[59:0];
      operations++;
      case (word[127:124])
        4'd0: break;
        4'd1: begin
          watch_key(key);
          write_key(key, word[69], word[68:60], word[70]);
        end
        4'd2: begin
          watch_key(key);
          for (int pipe = 0; pipe < 4; pipe++) begin
            lookup = make_lookup(key, 1'b0, $urandom_range(63));
            lookup.checked = 1'b1;
            lookup.file_value = word[60] ? {1'b1, word[61], word[70:62]} : 11'b0;
            key_queue[pipe].push_back(lookup);
          end
          cycles(2);
        end
        4'd3: begin
          delete_key(key, word[60]);
        end
        default: begin
          fail($sformatf("unknown operation in table_ops.memh: %032h", word));
        end
      endcase
    end
    $fclose(file);
    $display("played %0d table operations", operations);
    if (operations == 0) begin
      fail("tests/cases/table_ops.memh holds no operation");
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Learn filter order and life on one pipe. Every bucket must be full, so that no request is
  // learned and each key stays a candidate.

  localparam int FILTER_KEYS = 34;

  task automatic schedule_key(int pipe, longint when, key_t key, logic [5:0] tag);
    if (when <= cycle + 1 || scheduled.exists(when * 4 + pipe)) begin
      fail($sformatf("pipe %0d cannot take a key in cycle %0d", pipe, when));
      return;
    end
    scheduled[when * 4 + pipe] = make_lookup(key, 1'b1, tag);
  endtask

  // The engine takes one request per slot period, so after the first four credits one key is sent
  // per period, each as a burst of two. Its credit comes back in S+3 and the key is placed in S+4
  // (five cycles after the held one). Thirty-four sends in 1,000 cycles replace the first two
  // entries while the rest are still live, and each key is then tried in the last cycle of its
  // life and in the first one after it.
  task automatic filter_order(int pipe, output int sends);
    key_t keys [FILTER_KEYS];
    logic [5:0] tags [FILTER_KEYS];
    longint first [FILTER_KEYS];
    longint last_high;
    longint held;
    longint at;
    int sent [2];
    int filtered [2];
    int no_credit [2];
    int refreshes [2];
    longint refresh_read [2];
    longint periods;
    for (int j = 0; j < FILTER_KEYS; j++) begin
      keys[j] = random_key();
      tags[j] = $urandom_range(63);
    end
    read_counter(rep_reg(pipe, REP_LEARN_SENT), sent[0]);
    read_counter(rep_reg(pipe, REP_LEARN_FILTERED), filtered[0]);
    read_counter(rep_reg(pipe, REP_LEARN_NO_CREDIT), no_credit[0]);
    read_counter(C_REFRESHES, refreshes[0]);
    refresh_read[0] = cycle;

    last_high = hold_last_high;
    while (hold_last_high == last_high) begin
      @(posedge clk);
    end
    held = hold_last_high + 2;

    // bursts: the first is sent, the second filtered as the candidate ahead
    for (int j = 0; j < FILTER_KEYS; j++) begin
      first[j] = (j < 4) ? held + 5 + 2 * j : held + SLOT_PERIOD * (j - 3) + 5;
      schedule_key(pipe, first[j], keys[j], tags[j]);
      schedule_key(pipe, first[j] + 1, keys[j], tags[j]);
    end

    // Keys 0 and 1 were replaced by 32 and 33 and find no credit; the others are still filtered.
    at = first[FILTER_KEYS - 1] + 6;
    for (int j = 0; j < FILTER_KEYS; j++) begin
      while ((at - held) % SLOT_PERIOD == 0) begin
        at++;
      end
      schedule_key(pipe, at, keys[j], tags[j]);
      at++;
    end

    // last live cycle and first cycle after the life
    for (int j = 2; j < FILTER_KEYS; j++) begin
      schedule_key(pipe, first[j] + FILTER_LIFE, keys[j], tags[j]);
      schedule_key(pipe, first[j] + FILTER_LIFE + 1, keys[j], tags[j]);
    end

    while (cycle < first[FILTER_KEYS - 1] + FILTER_LIFE + 200) begin
      cycles(16);
    end

    // every learn here finds its bucket full and makes no record, so a refresh fills every slot
    read_counter(C_REFRESHES, refreshes[1]);
    refresh_read[1] = cycle;
    periods = (refresh_read[1] - refresh_read[0]) / SLOT_PERIOD;
    if (refreshes[1] - refreshes[0] < periods - 2 || refreshes[1] - refreshes[0] > periods + 2) begin
      fail($sformatf("%0d refresh records in %0d slot periods of full-bucket learns", refreshes[1] - refreshes[0],
                     periods));
    end
    misaligned_writes(pipe, '{REP_LEARN_SENT, REP_LEARN_FILTERED, REP_LEARN_NO_CREDIT});
    read_counter(rep_reg(pipe, REP_LEARN_SENT), sent[1]);
    read_counter(rep_reg(pipe, REP_LEARN_FILTERED), filtered[1]);
    read_counter(rep_reg(pipe, REP_LEARN_NO_CREDIT), no_credit[1]);
    $display("pipe %0d filter: %0d sent, %0d filtered, %0d without credit", pipe, sent[1] - sent[0],
             filtered[1] - filtered[0], no_credit[1] - no_credit[0]);
    if (filtered[1] - filtered[0] != 3 * FILTER_KEYS - 4 ||
        sent[1] - sent[0] + no_credit[1] - no_credit[0] != 2 * FILTER_KEYS ||
        sent[1] - sent[0] < FILTER_KEYS || no_credit[1] - no_credit[0] < 2) begin
      fail($sformatf("pipe %0d filter order: %0d sent, %0d filtered, %0d without credit, expected %0d filtered and %0d others",
                     pipe, sent[1] - sent[0], filtered[1] - filtered[0], no_credit[1] - no_credit[0],
                     3 * FILTER_KEYS - 4, 2 * FILTER_KEYS));
    end
    sends = sent[1] - sent[0];
  endtask

  // ---------------------------------------------------------------------------------------------
  // Credit exhaustion, a full table with empty free lists, and the learn filter's life

  task automatic run_full();
    key_t key;
    key_t extra;
    logic [5:0] tag;
    int sent_before [4];
    int no_credit_before [4];
    int sent_after [4];
    int no_credit_after [4];
    int value;
    int total_dropped;
    int full_before;
    longint first_sa;
    longint other_sa;
    longint presented;
    key_t extra_other;
    int filtered_before [4];
    logic [3:0] place;
    key_t bucket_keys [10];
    logic [31:0] entry;
    logic [31:0] position;
    int way_key;
    logic [7:0] control;
    watchdog_cycles = 160000;
    start_up();
    absent_percent = 0;
    for (int bucket = 0; bucket < 256; bucket++) begin
      for (int i = 0; i < 10; i++) begin
        key = key_in_bucket(bucket, random_residual());
        pump_add((bucket * 10 + i) % 4, key, $urandom_range(63));
        if (bucket == 7) begin
          bucket_keys[i] = key;
        end
      end
    end

    // more candidates than credits: 16 source misses on every pipe in 16 cycles
    for (int pipe = 0; pipe < 4; pipe++) begin
      reg_expect(rep_reg(pipe, REP_STATUS), 32'h9, 32'hF);
    end
    @(posedge clk);
    for (int i = 0; i < 16; i++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        key = pump_keys[pipe][i];
        lookup(pipe, key, 1'b1, pump_tag[key]);
        pump_last_sa[key] = cycle;
      end
    end
    cycles(2500);
    total_dropped = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      read_counter(rep_reg(pipe, REP_LEARN_SENT), sent_after[pipe]);
      read_counter(rep_reg(pipe, REP_LEARN_NO_CREDIT), no_credit_after[pipe]);
      $display("pipe %0d: %0d sent, %0d dropped for lack of credit", pipe, sent_after[pipe],
               no_credit_after[pipe]);
      if (sent_after[pipe] + no_credit_after[pipe] != 16 || sent_after[pipe] < 4) begin
        fail($sformatf("pipe %0d: 16 candidates gave %0d sent and %0d without credit", pipe,
                       sent_after[pipe], no_credit_after[pipe]));
      end
      total_dropped += no_credit_after[pipe];
      reg_expect(rep_reg(pipe, REP_STATUS), 32'h9, 32'hF);
    end
    if (total_dropped == 0) begin
      fail("64 candidates in 16 cycles found a credit every time");
    end
    reg_expect(C_LEARN_TAKEN, 64 - total_dropped);
    read_counter(C_INSERTS, value);
    read_counter(C_SPILLS, full_before);
    if (value + full_before != 64 - total_dropped) begin
      fail($sformatf("%0d requests sent gave %0d inserts and %0d spills", 64 - total_dropped, value,
                     full_before));
    end
    foreach (pump_all[i]) begin
      if (!ref_seen_last(pump_all[i]) && pump_last_sa[pump_all[i]] > 0) begin
        pump_last_sa[pump_all[i]] = -100000;
      end
    end

    // fill every bucket: eight ways and both hops
    pump_gap = 112;
    pump_run(120000);
    expect_free(0, 0);
    reg_expect(C_INSERTS, 2048);
    reg_expect(C_SPILLS, 512);
    reg_expect(C_LEARN_FULL, 0);

    // A learn into a full bucket is dropped and counted, and the filter holds it for its life. Pipe 1
    // repeats its candidate just inside the life, pipe 2 just after it.
    extra = key_in_bucket(8'd7, random_residual());
    extra_other = key_in_bucket(8'd9, random_residual());
    tag = $urandom_range(63);
    read_counter(rep_reg(1, REP_LEARN_SENT), sent_before[1]);
    read_counter(rep_reg(2, REP_LEARN_SENT), sent_before[2]);
    read_counter(rep_reg(1, REP_LEARN_FILTERED), filtered_before[1]);
    read_counter(rep_reg(2, REP_LEARN_FILTERED), filtered_before[2]);
    present_at(1, extra, tag, cycle + 4, first_sa);
    present_at(2, extra_other, tag, first_sa + 2, other_sa);
    present_at(1, extra, tag, first_sa + FILTER_LIFE - 4, presented);
    present_at(2, extra_other, tag, other_sa + FILTER_LIFE + 4, presented);
    present_at(2, extra_other, tag, other_sa + FILTER_LIFE + 16, presented);
    cycles(400);
    misaligned_writes(1, '{REP_LEARN_SENT, REP_LEARN_FILTERED, REP_LEARN_NO_CREDIT});
    misaligned_writes(2, '{REP_LEARN_SENT, REP_LEARN_FILTERED, REP_LEARN_NO_CREDIT});
    reg_expect(rep_reg(1, REP_LEARN_SENT), sent_before[1] + 1);
    reg_expect(rep_reg(1, REP_LEARN_FILTERED), filtered_before[1] + 1);
    reg_expect(rep_reg(2, REP_LEARN_SENT), sent_before[2] + 2);
    reg_expect(rep_reg(2, REP_LEARN_FILTERED), filtered_before[2] + 1);
    reg_expect(C_LEARN_FULL, 3);
    write_key(extra, 1'b0, 9'h123, 1'b1);

    // learn filter order and life on every pipe, one at a time
    total_dropped = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      filter_order(pipe, value);
      total_dropped += value;
    end
    reg_expect(C_LEARN_FULL, 3 + total_dropped);

    // a delete promotes a hop entry and frees its overflow entry, which the next learn takes
    way_key = -1;
    for (int i = 0; i < 10 && way_key < 0; i++) begin
      find_key(bucket_keys[i], entry, position);
      if (entry[10] && position[11:8] < 8) begin
        way_key = i;
      end
    end
    if (way_key < 0) begin
      fail("no key of bucket 7 in a way");
      return;
    end
    delete_key(bucket_keys[way_key]);
    reg_expect(C_PROMOTES, 1);
    read_counter(C_OVF0_FREE, value);
    read_counter(C_OVF1_FREE, full_before);
    if (value + full_before != 1) begin
      fail($sformatf("after a promote the free lists hold %0d and %0d", value, full_before));
    end
    write_key(extra, 1'b0, 9'h0AB);
    check_stored(extra, place);
    expect_free(0, 0);

    // a delete of the hop 1 entry frees its bank 1 entry, which the next write takes
    read_position(8'd7, 4'd9, key, entry, control);
    if (control != CTL_WRITE_RSP || !entry[10]) begin
      fail($sformatf("READ_POS of hop 1 in bucket 7 answered %02h entry %03h", control, entry[10:0]));
      return;
    end
    delete_key(key);
    expect_free(0, 1);
    extra = key_in_bucket(8'd7, random_residual());
    write_key(extra, 1'b0, 9'h15C);
    check_stored(extra, place);
    if (place != 9) begin
      fail($sformatf("write into bucket 7 with hop 1 free went to place %0d", place));
    end
    expect_free(0, 0);

    // every request sent was taken
    drain();
    value = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      read_counter(rep_reg(pipe, REP_LEARN_SENT), full_before);
      value += full_before;
    end
    reg_expect(C_LEARN_TAKEN, value);
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Every ring command and register

  task automatic run_ring();
    logic [31:0] data;
    logic [7:0] control;
    logic [80:0] frame;
    logic [80:0] response;
    bit got;
    int count_before;
    key_t key;
    key_t key_back;
    logic [31:0] entry;
    logic [31:0] position;
    logic [3:0] place;
    logic [15:0] command_counts [4];
    int command_expected [4];
    watchdog_cycles = 60000;
    start_up();
    background = 1;
    absent_percent = 50;
    ring_noise_percent = 30;
    ring_idle_noise = 1;

    // identification and status
    reg_expect(TOP_ID, 32'hFDB0_0000);
    reg_expect(TOP_STATUS, {30'b0, half, 1'b0}, 32'hFFFF_FFFE);
    for (int pipe = 0; pipe < 4; pipe++) begin
      reg_expect(rep_reg(pipe, REP_ID), 32'hFDB1_0000 + pipe);
      reg_expect(rep_reg(pipe, REP_STATUS), 32'h9, 32'hF);
    end
    reg_expect(C_ID, 32'hFDBC_0000);
    reg_expect(C_STATUS, 32'h1, 32'h7);
    reg_expect(C_MASTER_ERR, 32'h0, 32'h8000_0000);
    reg_expect(N_STATUS, 32'h0, 32'h1);
    reg_expect(C_OVF0_FREE, 256);
    reg_expect(C_OVF1_FREE, 256);

    // read-write registers
    reg_write(C_KEY_LO, 32'hA5C3_0F96);
    reg_expect(C_KEY_LO, 32'hA5C3_0F96);
    reg_write(C_KEY_HI, 32'hFFFF_FFFF);
    reg_expect(C_KEY_HI, 32'h0FFF_FFFF, 32'h0FFF_FFFF);
    reg_write(C_KEY_HI, 32'h0123_4567);
    reg_expect(C_KEY_HI, 32'h0123_4567, 32'h0FFF_FFFF);
    reg_write(C_ENTRY, 32'h0000_02A5);
    reg_expect(C_ENTRY, 32'h0000_02A5, 32'h0000_03FF);
    reg_write(C_POS, 32'h0000_09C4);
    reg_expect(C_POS, 32'h0000_09C4, 32'h0000_0FFF);
    reg_write(C_ERR_INJ, 32'h9);
    reg_expect(C_ERR_INJ, 32'h9, 32'hF);
    reg_write(C_ERR_INJ, 32'h0);
    reg_expect(C_ERR_INJ, 32'h0, 32'hF);

    // counters clear on any write
    background = 0;
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int offset = 'h08; offset <= 'h2C; offset += 4) begin
        if (offset != 'h2C) begin
          reg_write(rep_reg(pipe, offset), $urandom());
          reg_expect(rep_reg(pipe, offset), 0);
        end
      end
      looked_up[pipe] = 0;
      hits[pipe] = 0;
      held[pipe] = 0;
      errors_seen[pipe] = 0;
    end
    for (int offset = 'h40; offset <= 'h6C; offset += 4) begin
      if (offset != 'h68) begin
        reg_write({4'h8, offset[11:0]}, $urandom());
        reg_expect({4'h8, offset[11:0]}, 0);
      end
    end
    refreshes_clear();
    for (int offset = 'h4; offset <= 'hC; offset += 4) begin
      reg_write({4'hF, offset[11:0]}, $urandom());
      reg_expect({4'hF, offset[11:0]}, 0);
    end
    background = 1;

    // read-only registers, unused addresses and targets
    reg_expect_error(1, TOP_ID);
    reg_expect_error(1, TOP_STATUS);
    reg_expect_error(0, 16'h0008);
    for (int pipe = 0; pipe < 4; pipe++) begin
      reg_expect_error(1, rep_reg(pipe, REP_ID));
      reg_expect_error(1, rep_reg(pipe, REP_STATUS));
      reg_expect_error(0, rep_reg(pipe, 12'h030));
      reg_expect_error(0, rep_reg(pipe, REP_HITS | 12'h2));
    end
    reg_expect_error(0, C_CMD);
    reg_expect_error(1, C_CMD);
    ring_access(1, C_CMD, 32'h7, control, data, CHECK_ERROR);
    reg_expect_error(1, C_ID);
    reg_expect_error(1, C_STATUS);
    reg_expect_error(1, C_MASTER_ERR);
    reg_expect_error(1, C_OVF0_FREE);
    reg_expect_error(1, C_OVF1_FREE);
    reg_expect_error(0, 16'h8078);
    reg_expect_error(0, 16'h80FC);
    reg_expect_error(1, N_STATUS);
    reg_expect_error(0, 16'hF010);
    for (int target = 5; target < 15; target++) begin
      if (target != 8) begin
        reg_expect_error(target[0], {target[3:0], 12'h000});
      end
    end

    // the commands
    key = random_key();
    watch_key(key);
    write_key(key, 1'b0, 9'h1C7);
    check_stored(key, place);
    write_key(key, 1'b1, 9'h0E2);
    check_stored(key, place);
    find_key(key, entry, position);
    read_position(position[7:0], position[11:8], key_back, entry, control);
    if (control != CTL_WRITE_RSP || key_back != key) begin
      fail("READ_POS of a stored key");
    end
    read_position(bucket_of(key), position[11:8] == 0 ? 4'd1 : 4'd0, key_back, entry, control);
    if (control != CTL_WRITE_RSP || entry[10]) begin
      fail($sformatf("READ_POS of a free way: %02h entry %03h", control, entry[10:0]));
    end
    delete_key(key);
    reg_write(C_POS, 32'h0000_05A3);
    find_key(key, entry, position);
    if (entry[10:0] != 0) begin
      fail($sformatf("FIND_KEY of a deleted key gives entry %03h", entry[10:0]));
    end
    if (position[11:0] != 12'h5A3) begin
      fail($sformatf("FIND_KEY of a deleted key changed POS from 5a3 to %03h", position[11:0]));
    end
    delete_key(key, 1'b1);
    central_command(CMD_FLUSH, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("FLUSH answered %02h", control));
    end
    for (int count = 0; count < 400; count++) begin
      reg_read(C_STATUS, data);
      if (!data[2]) begin
        break;
      end
    end
    if (data[2]) begin
      fail("flush of an empty table never ended");
    end

    // one insert, one modify, one delete and the flush's first record, which goes out on an empty
    // table too; each count reads the same twice and then clears on a write
    command_counts = '{C_INSERTS, C_MODIFIES, C_DELETES, C_FLUSH_RECORDS};
    command_expected = '{1, 1, 2, 1};
    foreach (command_counts[i]) begin
      reg_expect(command_counts[i], command_expected[i]);
      reg_expect(command_counts[i], command_expected[i]);
      reg_write(command_counts[i], $urandom());
      reg_expect(command_counts[i], 0);
    end

    // a response waits for an idle frame
    ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
    for (int i = 0; i < 40; i++) begin
      ring_tx_queue.push_back(noise_frame());
    end
    ring_wait(3000, got, response);
    if (!got || response[47:16] != 32'hFDBC_0000) begin
      fail("read behind a train of frames for other nodes");
    end

    // a bad FCS is dropped and counted
    read_counter(N_FCS_ERRORS, count_before);
    frame = make_frame(node_address(), CTL_READ, TOP_ID, '0);
    frame[3] = ~frame[3];
    ring_send(frame);
    ring_cycles(300);
    if (ring_responses.size() != 0) begin
      fail("a command with a bad FCS was answered");
      ring_responses.delete();
    end
    reg_expect(N_FCS_ERRORS, count_before + 1);

    // a command while one is outstanding is dropped and counted
    read_counter(N_BUSY_DROPS, count_before);
    ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
    ring_send(make_frame(node_address(), CTL_READ, TOP_ID, '0));
    ring_wait(3000, got, response);
    if (!got || response[63:48] != C_ID || response[47:16] != 32'hFDBC_0000) begin
      fail($sformatf("first of two back-to-back commands answered %021h", response));
    end
    ring_cycles(300);
    if (ring_responses.size() != 0) begin
      fail("the second of two back-to-back commands was answered");
      ring_responses.delete();
    end
    reg_expect(N_BUSY_DROPS, count_before + 1);
    reg_expect(N_RESET_ERRORS, 0);

    other_slices();
    clear_meets_event();

    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end
  endtask

  // REFRESHES counts on through the ring run, since every slot after the start-up hold has carried a
  // refresh and nothing else has reached the engine. Two reads in a row must not lower it, and a
  // write must leave only the refreshes of the few periods since. A slot's refresh may be counted
  // up to a period before the slot, hence the margin of two.
  task automatic refreshes_clear();
    int first;
    int second;
    int cleared;
    int slots;
    longint start;
    longint written;
    start = cycle;
    read_counter(C_REFRESHES, first);
    read_counter(C_REFRESHES, second);
    slots = (start - release_cycle - HOLD_FIRST_EDGE) / SLOT_PERIOD;
    if (first < slots - 2) begin
      fail($sformatf("REFRESHES reads %0d after %0d slot periods of refreshes", first, slots));
    end
    if (second < first || second > first + (cycle - start) / SLOT_PERIOD + 2) begin
      fail($sformatf("REFRESHES reads %0d and then %0d within %0d cycles", first, second,
                     cycle - start));
    end
    written = cycle;
    reg_write(C_REFRESHES, $urandom());
    read_counter(C_REFRESHES, cleared);
    if (cleared > (cycle - written) / SLOT_PERIOD + 2) begin
      fail($sformatf("REFRESHES reads %0d %0d cycles after a clearing write, %0d before it", cleared,
                     cycle - written, second));
    end
    $display("REFRESHES read %0d, %0d, and %0d after a write", first, second, cleared);
  endtask

  // R5 (ring run): commands for another slice of this half, or for this slice of the other half,
  // pass through unchanged and unanswered. Writes among them would clear this node's counters or
  // change KEY_LO if this node took them, and a bad FCS among them would be counted.
  task automatic other_slices();
    logic [7:0] address;
    logic [7:0] addresses[$];
    logic [80:0] frame;
    logic [31:0] key_low;
    int fcs_errors;
    int busy_drops;
    int sent;
    if (slice_number == 0) begin
      fail("the ring run needs a non-zero slice number (+slice=N)");
    end
    if (node_address() != {4'h5, slice_number, half}) begin
      fail($sformatf("node address %02h", node_address()));
    end
    reg_read(C_KEY_LO, key_low);
    read_counter(N_FCS_ERRORS, fcs_errors);
    read_counter(N_BUSY_DROPS, busy_drops);
    if (fcs_errors == 0 || busy_drops == 0) begin
      fail("the node's counters must be away from zero before the frames for other slices");
    end
    for (int other = 0; other < 8; other++) begin
      if (other != slice_number) begin
        addresses.push_back({4'h5, 3'(other), half});
      end
    end
    addresses.push_back({4'h5, slice_number, ~half});
    sent = 0;
    foreach (addresses[i]) begin
      address = addresses[i];
      ring_tx_queue.push_back(make_frame(address, CTL_READ, TOP_ID, '0));
      ring_tx_queue.push_back(make_frame(address, CTL_WRITE, C_KEY_LO, ~key_low));
      ring_tx_queue.push_back(make_frame(address, CTL_WRITE, N_FCS_ERRORS, '0));
      ring_tx_queue.push_back(make_frame(address, CTL_WRITE, N_BUSY_DROPS, '0));
      frame = make_frame(address, CTL_READ, N_STATUS, '0);
      frame[0] = ~frame[0];
      ring_tx_queue.push_back(frame);
      sent += 5;
    end
    ring_cycles(sent + 300);
    if (ring_responses.size() != 0) begin
      fail($sformatf("%0d responses to commands for other slices, first %021h", ring_responses.size(),
                     ring_responses[0]));
      ring_responses.delete();
    end
    reg_expect(C_KEY_LO, key_low);
    reg_expect(N_FCS_ERRORS, fcs_errors);
    reg_expect(N_BUSY_DROPS, busy_drops);
    $display("node %02h passed %0d frames for %0d other nodes unanswered", node_address(), sent,
             addresses.size());
  endtask

  // ---------------------------------------------------------------------------------------------
  // Counter events in the cycle of their clearing write (ring run). A replica clears a counter at
  // the edge ending cycle r+1 for a write on rb_req_i in cycle r, and a read in cycle r includes
  // the events up to the edge ending r. Lookup events of a pipe 0 key of top cycle c are counted
  // at edge c+5, learn events at c+6 and record events at h+2 for a held cycle h.
  //
  // A frame reaches rb_req_i a fixed number of core cycles after it enters ring_i, for a given
  // phase of ring_clk against clk. That phase repeats every four ring cycles (25 core cycles), so
  // we read LOOKUPS once against a key in every cycle, find the cycle of that read, and then send
  // every write and read in ring cycles of the same phase.

  localparam int EVENT_LOOKUP = 0;
  localparam int EVENT_HIT = 1;
  localparam int EVENT_ERROR = 2;
  localparam int EVENT_HELD = 3;
  localparam int EVENT_SLOT = 4;

  longint timing_ring = -1;
  longint timing_request = -1;

  function automatic longint request_cycle(longint ring);
    return timing_request + 25 * (ring - timing_ring) / 4;
  endfunction

  // the first ring cycle of the measured phase that leaves time to place keys before it
  function automatic longint next_timed_ring();
    return timing_ring + 4 * ((ring_cycle + 3 - timing_ring) / 4 + 1);
  endfunction

  function automatic int slot_phase(longint at);
    return int'(((at - hold_last_high - 2) % SLOT_PERIOD + SLOT_PERIOD) % SLOT_PERIOD);
  endfunction

  function automatic int count_in(longint edges[$], longint first, longint last);
    int count;
    count = 0;
    foreach (edges[i]) begin
      if (edges[i] >= first && edges[i] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int events_between(int kind, longint first, longint last);
    case (kind)
      EVENT_LOOKUP: return count_in(lookup_edges, first, last);
      EVENT_HIT: return count_in(hit_edges, first, last);
      EVENT_ERROR: return count_in(error_edges, first, last);
      EVENT_HELD: return count_in(held_edges, first, last);
      default: return count_in(slot_cycles, first - 2, last - 2);
    endcase
  endfunction

  // a command sent in a given ring cycle, answered before the next one
  task automatic timed_access(longint ring, bit write, logic [15:0] address, logic [31:0] data,
                              output logic [31:0] value);
    logic [80:0] response;
    bit got;
    while (ring_cycle < ring - 1) begin
      @(posedge ring_clk);
    end
    if (ring_cycle != ring - 1 || ring_tx_queue.size() != 0) begin
      fail($sformatf("a command meant for ring cycle %0d missed it", ring));
    end
    ring_send(make_frame(node_address(), write ? CTL_WRITE : CTL_READ, address, data));
    ring_wait(3000, got, response);
    value = response[47:16];
    if (!got || response[71:64] != (write ? CTL_WRITE_RSP : CTL_READ_RSP)) begin
      fail($sformatf("timed %s of %04h answered %021h", write ? "write" : "read", address, response));
    end
    ring_cycles(12);
  endtask

  // LOOKUPS against a key in every cycle: the count read gives the cycle of the read's request
  task automatic measure_request_cycle(key_t key);
    int base;
    int count;
    longint ring;
    logic [31:0] value;
    stream_on[0] = 0;
    cycles(40);
    read_counter(rep_reg(0, REP_LOOKUPS), base);
    ring_cycles(12);
    lookup_edges.delete();
    count_log_on = 1;
    stream_key[0] = key;
    stream_on[0] = 1;
    cycles(100);
    for (int tries = 0; tries < 8 && timing_ring < 0; tries++) begin
      ring = ring_cycle + 3 + tries;
      timed_access(ring, 0, rep_reg(0, REP_LOOKUPS), '0, value);
      count = value - base;
      if (count >= 1 && count < lookup_edges.size() &&
          lookup_edges[count] == lookup_edges[count - 1] + 1) begin
        timing_ring = ring;
        timing_request = lookup_edges[count - 1];
      end
    end
    if (timing_ring < 0) begin
      fail("no read of LOOKUPS placed its request in a core cycle");
      return;
    end
    $display("a frame entering ring_i in ring cycle %0d reaches rep0 in cycle %0d", timing_ring,
             timing_request);
  endtask

  // Clears a rep0 counter at an edge with an event of the given kind, and reads it back. Every
  // event from that edge to the read counts, the one at the clear's own edge included.
  task automatic clear_with_event(string name, logic [11:0] offset, int kind);
    longint ring;
    longint clear_edge;
    longint read_request;
    logic [31:0] value;
    logic [31:0] echo;
    int phase;
    int expected;
    ring = next_timed_ring();
    forever begin
      clear_edge = request_cycle(ring) + 1;
      phase = slot_phase(clear_edge);
      if ((kind == EVENT_HELD && phase == 5) || (kind == EVENT_SLOT && phase == 2) ||
          (kind < EVENT_HELD && phase != 5)) begin
        break;
      end
      ring += 4;
    end
    timed_access(ring, 1, rep_reg(0, offset), $urandom(), echo);
    ring = next_timed_ring();
    timed_access(ring, 0, rep_reg(0, offset), '0, value);
    read_request = request_cycle(ring);
    expected = events_between(kind, clear_edge, read_request);
    $display("%s: cleared at edge %0d, read at %0d: %0d, expected %0d", name, clear_edge, read_request,
             value, expected);
    if (events_between(kind, clear_edge, clear_edge) != 1) begin
      fail($sformatf("%s: no event at the clear's edge %0d", name, clear_edge));
    end else if (value != expected) begin
      fail($sformatf("%s reads %0d after a clear that met an event, expected %0d with that event kept",
                     name, value, expected));
    end
  endtask

  // Learn events come from source lookups placed for one write: a fresh key, a key just sent (filter),
  // and a fifth fresh key after four that took every credit within one slot period.
  task automatic clear_with_learn(string name, logic [11:0] offset, int shift, output key_t learned[$]);
    longint ring;
    longint clear_edge;
    longint read_request;
    logic [31:0] value;
    logic [31:0] echo;
    key_t key;
    logic [5:0] tag;
    int phase;
    int expected;
    // no source lookup in a held cycle, and no credit back between the five of LEARN_NO_CREDIT
    ring = next_timed_ring() + 4;
    forever begin
      clear_edge = request_cycle(ring) + 1;
      phase = slot_phase(clear_edge);
      if (offset == REP_LEARN_NO_CREDIT ? phase inside {[12 : 28]} :
          phase inside {[20 : 28]}) begin
        break;
      end
      ring += 4;
    end
    tag = $urandom_range(63);
    case (offset)
      REP_LEARN_FILTERED: begin
        key = random_key();
        schedule_key(0, clear_edge - 6 - 12, key, tag);
        schedule_key(0, clear_edge - 6 + shift, key, tag);
        learned.push_back(key);
        ref_expect(key, {1'b1, 1'b0, dest_of(0, tag)});
      end
      REP_LEARN_NO_CREDIT: begin
        for (int i = 4; i >= 1; i--) begin
          key = random_key();
          schedule_key(0, clear_edge - 6 - i, key, tag);
          learned.push_back(key);
          ref_expect(key, {1'b1, 1'b0, dest_of(0, tag)});
        end
        schedule_key(0, clear_edge - 6 + shift, random_key(), tag);
      end
      default: begin
        key = random_key();
        schedule_key(0, clear_edge - 6 + shift, key, tag);
        learned.push_back(key);
        ref_expect(key, {1'b1, 1'b0, dest_of(0, tag)});
      end
    endcase
    timed_access(ring, 1, rep_reg(0, offset), $urandom(), echo);
    ring = next_timed_ring();
    timed_access(ring, 0, rep_reg(0, offset), '0, value);
    read_request = request_cycle(ring);
    expected = shift >= 0 && read_request >= clear_edge + shift;
    $display("%s: cleared at edge %0d, event at %0d, read at %0d: %0d, expected %0d", name, clear_edge,
             clear_edge + shift, read_request, value, expected);
    if (value != expected) begin
      fail($sformatf("%s reads %0d after a clear at edge %0d with an event at %0d, expected %0d", name,
                     value, clear_edge, clear_edge + shift, expected));
    end
  endtask

  task automatic clear_meets_event();
    key_t present;
    key_t learned[$];
    logic [7:0] bad_bucket;
    int refreshes;
    logic [31:0] data;
    ring_noise_percent = 0;
    ring_idle_noise = 0;

    // a rep0 word with bad parity, so that ERRORS and PARITY_ERRORS have events
    for (int bucket = 0; bucket < 256; bucket++) begin
      probe_key[bucket] = key_in_bucket(bucket, random_residual());
    end
    parity_pipe[0] = 1;
    for (int tries = 0; tries < 3 && !parity_bucket_valid[0]; tries++) begin
      wait_way_refresh(refreshes);
      reg_write(C_ERR_INJ, 32'h4);
      cycles(8 * SLOT_PERIOD);
      reg_expect(C_ERR_INJ, 32'h0, 32'h4);
      probe_mode = 1;
      background = 1;
      for (int count = 0; count < 4 && !parity_bucket_valid[0]; count++) begin
        cycles(256);
      end
      background = 0;
      probe_mode = 0;
    end
    if (!parity_bucket_valid[0]) begin
      fail("no rep0 parity error to count");
      return;
    end
    bad_bucket = parity_bucket[0];
    present = key_in_bucket(bad_bucket + 8'd1, random_residual());
    write_key(present, 1'b1, 9'h0A5);
    drain();

    measure_request_cycle(present);
    if (timing_ring < 0) begin
      return;
    end
    clear_with_event("LOOKUPS", REP_LOOKUPS, EVENT_LOOKUP);
    clear_with_event("HITS", REP_HITS, EVENT_HIT);
    clear_with_event("HELD", REP_HELD, EVENT_HELD);
    clear_with_event("RECORDS", REP_RECORDS, EVENT_SLOT);
    stream_key[0] = probe_key[bad_bucket];
    cycles(20);
    clear_with_event("ERRORS", REP_ERRORS, EVENT_ERROR);
    clear_with_event("PARITY_ERRORS", REP_PARITY_ERRORS, EVENT_ERROR);
    stream_on[0] = 0;
    cycles(64);
    clear_with_learn("LEARN_SENT", REP_LEARN_SENT, -1, learned);
    clear_with_learn("LEARN_SENT", REP_LEARN_SENT, 0, learned);
    cycles(8 * SLOT_PERIOD);
    clear_with_learn("LEARN_FILTERED", REP_LEARN_FILTERED, 0, learned);
    cycles(8 * SLOT_PERIOD);
    reg_expect(rep_reg(0, REP_STATUS), 32'h9, 32'hF);
    clear_with_learn("LEARN_NO_CREDIT", REP_LEARN_NO_CREDIT, 0, learned);
    count_log_on = 0;
    lookup_edges.delete();
    hit_edges.delete();
    error_edges.delete();
    held_edges.delete();
    slot_cycles.delete();

    // the learned keys arrive, and rep0's counters start again from zero
    background = 1;
    absent_percent = 0;
    foreach (learned[i]) begin
      wait_seen(learned[i]);
    end
    background = 0;
    drain();
    for (int offset = 'h08; offset < 'h2C; offset += 4) begin
      reg_write(rep_reg(0, offset), 0);
    end
    looked_up[0] = 0;
    hits[0] = 0;
    held[0] = 0;
    errors_seen[0] = 0;
    reg_expect(rep_reg(0, REP_LOOKUPS), 0);
    background = 1;
    absent_percent = 50;
  endtask

  // ---------------------------------------------------------------------------------------------
  // D4 (flush run): learns during the flush walk, into buckets it has passed and buckets ahead of it

  task automatic run_flush();
    key_t key;
    key_t statics[$];
    key_t behind;
    key_t ahead;
    logic [31:0] status;
    logic [7:0] control;
    logic [3:0] place;
    int walk;
    int records;
    int deletes;
    int removed;
    int sent_before;
    int filtered_before;
    key_t filter_key;
    longint filter_at;
    int entry_sent;
    int entry_filtered;
    int entry_no_credit;
    int full_before;
    int fillers;
    key_t entry_key;
    longint entry_at;
    longint start;
    key_t locked;
    int locked_bucket;
    int in_flight;
    int inserts;
    int value;
    watchdog_cycles = 200000;
    start_up();
    background = 1;
    absent_percent = 0;

    // one learned entry in every bucket, and buckets 200 and 201 full with overflow entries
    for (int bucket = 0; bucket < 256; bucket++) begin
      key = key_in_bucket(bucket, random_residual());
      pump_add(bucket % 4, key, $urandom_range(63));
      watch_key(key);
    end
    for (int bucket = 200; bucket < 202; bucket++) begin
      for (int i = 0; i < 9; i++) begin
        key = key_in_bucket(bucket, random_residual());
        pump_add(i % 4, key, $urandom_range(63));
        watch_key(key);
      end
    end
    pump_gap = 112;
    pump_run(40000);
    removed = pump_all.size();
    for (int i = 0; i < 4; i++) begin
      key = key_in_bucket(8'(3 + 80 * i), random_residual());
      write_key(key, 1'b1, $urandom_range(511));
      watch_key(key);
      statics.push_back(key);
    end
    expect_free(254, 254);

    // every learned key goes, the static ones stay
    foreach (pump_all[i]) begin
      ref_expect(pump_all[i], 11'b0);
    end
    // a key in pipe 0's filter entry 29 just before the flush
    // The filter fills its entries in turn from the first request after reset, so pipe 0 first sends
    // requests into the full bucket 201 until the next one is its thirtieth, modulo 32, since the
    // reset. Every request is spaced past one slot period, so none waits for a credit.
    read_counter(rep_reg(0, REP_LEARN_SENT), entry_sent);
    read_counter(rep_reg(0, REP_LEARN_FILTERED), entry_filtered);
    read_counter(rep_reg(0, REP_LEARN_NO_CREDIT), entry_no_credit);
    read_counter(C_LEARN_FULL, full_before);
    fillers = (29 - entry_sent % 32 + 32) % 32;
    for (int i = 0; i < fillers; i++) begin
      lookup(0, key_in_bucket(8'd201, random_residual()), 1'b1, 6'(i));
      cycles(SLOT_PERIOD + 4);
    end
    entry_key = key_in_bucket(8'd200, random_residual());
    lookup(0, entry_key, 1'b1, 6'd29);
    entry_at = cycle;
    cycles(LATENCY + 4);
    reg_expect(rep_reg(0, REP_LEARN_SENT), entry_sent + fillers + 1);
    reg_expect(rep_reg(0, REP_LEARN_NO_CREDIT), entry_no_credit);
    $display("pipe 0 sent %0d requests before the key under test", entry_sent + fillers);

    // a candidate into a full bucket enters pipe 1's filter just before the flush
    filter_key = key_in_bucket(8'd200, random_residual());
    read_counter(rep_reg(1, REP_LEARN_SENT), sent_before);
    read_counter(rep_reg(1, REP_LEARN_FILTERED), filtered_before);
    lookup(1, filter_key, 1'b1, 6'd5);
    filter_at = cycle;

    start = cycle;
    central_command(CMD_FLUSH, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("FLUSH answered %02h", control));
    end
    reg_read(C_STATUS, status);
    if (!status[2]) begin
      fail("flush not active right after the command");
    end

    // the walk's first record has cleared every filter, so the candidate is sent again
    cycles(100);
    if (cycle - filter_at > FILTER_LIFE - 100 || cycle - entry_at > FILTER_LIFE - 100) begin
      fail("filter clear case started too late");
    end
    lookup(1, filter_key, 1'b1, 6'd5);
    lookup(0, entry_key, 1'b1, 6'd29);
    $display("key under test presented again %0d cycles after its request", cycle - entry_at);
    cycles(100);
    reg_expect(rep_reg(1, REP_LEARN_SENT), sent_before + 2);
    reg_expect(rep_reg(1, REP_LEARN_FILTERED), filtered_before);
    reg_expect(rep_reg(0, REP_LEARN_SENT), entry_sent + fillers + 2);
    reg_expect(rep_reg(0, REP_LEARN_FILTERED), entry_filtered);
    reg_expect(rep_reg(0, REP_LEARN_NO_CREDIT), entry_no_credit);

    // wait for the walk to pass bucket 48
    walk = 0;
    while (walk < 48) begin
      reg_read(C_STATUS, status);
      walk = status[15:8];
      if (!status[2] || cycle - start > 40000) begin
        fail($sformatf("flush walk ended or stalled at bucket %0d", walk));
        return;
      end
    end
    // every request into the full buckets reached the engine
    reg_expect(C_LEARN_FULL, full_before + fillers + 4);
    behind = key_in_bucket(8'(walk - 24), random_residual());
    ahead = key_in_bucket(8'd240, random_residual());
    watch_key(behind);
    watch_key(ahead);
    learn(0, behind, 6'd17);
    learn(3, ahead, 6'd42);
    wait_seen(behind);
    wait_seen(ahead);
    reg_read(C_STATUS, status);
    if (!status[2] || status[15:8] > 230) begin
      fail($sformatf("walk at bucket %0d once the learn ahead of it was applied", status[15:8]));
    end
    ref_expect(ahead, 11'b0);
    removed++;

    // D4 (flush run): a learn into the bucket under the walk is rejected as in flight. Buckets 200
    // and 201 hold ten entries each, so the walk stays on them for eight steps.
    read_counter(C_LEARN_IN_FLIGHT, in_flight);
    read_counter(C_INSERTS, inserts);
    while (walk < 200) begin
      reg_read(C_STATUS, status);
      walk = status[15:8];
      if (!status[2] || cycle - start > 60000) begin
        fail($sformatf("flush walk ended or stalled at bucket %0d", walk));
        return;
      end
    end
    if (walk > 201) begin
      fail($sformatf("walk seen first at bucket %0d, past the full buckets", walk));
      return;
    end
    locked = key_in_bucket(8'(walk), random_residual());
    watch_key(locked);
    lookup(2, locked, 1'b1, 6'd33);
    locked_bucket = walk;
    while (walk == locked_bucket) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        lookup(pipe, locked);
      end
      reg_read(C_STATUS, status);
      walk = status[15:8];
      if (cycle - start > 60000) begin
        fail($sformatf("flush walk stalled at bucket %0d", walk));
        return;
      end
    end
    read_counter(C_LEARN_IN_FLIGHT, value);
    read_counter(C_INSERTS, records);
    $display("learn into bucket %0d under the walk: LEARN_IN_FLIGHT %0d to %0d, INSERTS %0d to %0d",
             locked_bucket, in_flight, value, inserts, records);
    if (value != in_flight + 1 || records != inserts) begin
      fail($sformatf("a learn into bucket %0d under the walk was not rejected as in flight", locked_bucket));
    end

    // the walk ends
    while (status[2]) begin
      reg_read(C_STATUS, status);
      if (cycle - start > 90000) begin
        fail("flush walk never ended");
        return;
      end
    end
    $display("flush walk took %0d cycles", cycle - start);
    foreach (pump_all[i]) begin
      ref_settle(pump_all[i]);
    end
    ref_settle(ahead);
    ref_settle(behind);
    cycles(800);
    check_stored(behind, place);
    check_stored(ahead, place);
    check_stored(locked, place);
    check_stored(statics[0], place);
    expect_free(256, 256);
    read_counter(C_FLUSH_RECORDS, records);
    read_counter(C_DELETES, deletes);
    $display("flush sent %0d records for %0d entries", records, removed);
    if (records < 1 || records > 2048 || deletes < records) begin
      fail($sformatf("FLUSH_RECORDS %0d, DELETES %0d for %0d removed entries", records, deletes, removed));
    end
    loaded_refresh(behind);
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // R6 (flush run): a replica upset repaired under a flush with learns on all four pipes. The upset
  // must go into a word that only the refresh rewrites and that the refresh reaches soon, or the
  // run would last up to the whole bound. We therefore fill a band of buckets with eight
  // non-static ways each, where the refresh pointer will be when the walk gets there, and arm the
  // injection once the walk has passed the pointer. Learns pause while it is armed, so the next
  // entry written is a way that the walk clears, and the arming follows a refresh at once, so the
  // next refresh is still seven periods away. The learns then resume into buckets behind the walk.
  // Refresh records count from 0 after reset, one master word each, address by address (11 words).

  localparam int LOADED_BOUND = 22528 + 20;
  localparam int BAND_BUCKETS = 16;

  task automatic loaded_refresh(key_t behind);
    int pipe;
    int refreshes;
    int previous;
    int start_address;
    int band_start;
    int walk;
    int walk_armed;
    int base [4];
    int final_count [4];
    logic [15:0] counters [4];
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0] control;
    key_t key;
    key_t band[$];
    int bucket;
    int filled [256];
    int word;
    longint wait_start;
    longint repair;
    longint periods;
    longint derived;
    counters = '{C_REFRESHES, C_FLUSH_RECORDS, C_INSERTS, C_LEARN_TAKEN};
    pipe = $urandom_range(3);
    pump_clear();

    // the band starts where the walk over empty buckets, one refresh per step, meets the pointer
    read_counter(C_REFRESHES, refreshes);
    start_address = (refreshes % REFRESH_ROUND) / 11 + 4;
    band_start = start_address * 11 / 10;
    if (band_start + BAND_BUCKETS > 255) begin
      fail($sformatf("refresh pointer at address %0d leaves no room for the band", start_address - 4));
      return;
    end
    for (int b = band_start; b < band_start + BAND_BUCKETS; b++) begin
      for (int i = 0; i < 8; i++) begin
        key = key_in_bucket(8'(b), random_residual());
        pump_add(i % 4, key, $urandom_range(63));
        band.push_back(key);
      end
    end
    pump_gap = 64;
    pump_run(30000);
    pump_clear();
    read_counter(C_REFRESHES, refreshes);
    while ((refreshes % REFRESH_ROUND) / 11 < start_address) begin
      cycles(4 * SLOT_PERIOD);
      read_counter(C_REFRESHES, refreshes);
    end

    // the walk removes the band and the key learned behind the first walk
    foreach (band[i]) begin
      ref_expect(band[i], 11'b0);
    end
    ref_expect(behind, 11'b0);
    for (int b = 0; b < 256; b++) begin
      probe_key[b] = key_in_bucket(8'(b), random_residual());
    end
    probe_mode = 1;
    background = 1;
    parity_pipe[pipe] = 1;
    central_command(CMD_FLUSH, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("FLUSH answered %02h", control));
    end

    // wait until the walk is past the refresh pointer, then arm just after a refresh
    wait_start = cycle;
    forever begin
      reg_read(C_STATUS, status);
      walk = status[15:8];
      read_counter(C_REFRESHES, refreshes);
      if (walk > (refreshes % REFRESH_ROUND) / 11) begin
        break;
      end
      if (!status[2] || walk >= band_start + BAND_BUCKETS - 8 || cycle - wait_start > 40000) begin
        fail($sformatf("walk at bucket %0d, refresh at address %0d: the walk never passed the refresh in the band",
                       walk, (refreshes % REFRESH_ROUND) / 11));
        return;
      end
    end
    previous = refreshes;
    while (refreshes == previous) begin
      read_counter(C_REFRESHES, refreshes);
    end
    foreach (counters[i]) begin
      base[i] = 0;
    end
    reg_write(C_ERR_INJ, 32'h4 | pipe);
    walk_armed = walk;
    data = 32'h4;
    while (data[2]) begin
      reg_read(C_ERR_INJ, data);
      if (cycle - arming_cycle > 3000) begin
        fail("ERR_INJ never cleared during the flush");
        return;
      end
    end
    foreach (counters[i]) begin
      read_counter(counters[i], base[i]);
    end

    // learns on all four pipes, into buckets that the walk has passed
    filled = '{default: 0};
    for (int i = 0; i < 160; i++) begin
      bucket = i % (walk_armed - 1);
      if (filled[bucket] < 6) begin
        filled[bucket]++;
        pump_add(i % 4, key_in_bucket(8'(bucket), random_residual()), $urandom_range(63));
      end
    end
    pump_gap = 192;
    pump_on = 1;

    // repaired once the bad bucket has read clean for eight slot periods
    wait_start = cycle;
    while (parity_first[pipe] < 0 || cycle - parity_last[pipe] < 8 * SLOT_PERIOD) begin
      cycles(64);
      if (parity_first[pipe] < 0 && cycle - wait_start > 3000) begin
        fail($sformatf("no error result on pipe %0d after the injection during the flush", pipe));
        return;
      end
      if (cycle - arming_cycle > 4000 * SLOT_PERIOD) begin
        fail($sformatf("pipe %0d still reads its upset %0d slot periods after the injection under load",
                       pipe, (cycle - arming_cycle) / SLOT_PERIOD));
        return;
      end
    end
    foreach (counters[i]) begin
      read_counter(counters[i], final_count[i]);
    end
    pump_on = 0;
    repair = (parity_last[pipe] - LATENCY - arming_cycle + SLOT_PERIOD - 1) / SLOT_PERIOD;
    periods = (cycle - wait_start) / SLOT_PERIOD;
    word = int'(parity_bucket[pipe]) * 11 + 7;
    derived = 8 * (((word - previous - 1) % REFRESH_ROUND + REFRESH_ROUND) % REFRESH_ROUND + 1) + 20;
    $display("upset on pipe %0d in bucket %0d, walk at %0d and refresh %0d when armed: %0d error results",
             pipe, parity_bucket[pipe], walk_armed, refreshes, parity_count[pipe]);
    $display("about %0d slot periods from the armed ERR_INJ: %0d refreshes, %0d flush records, %0d inserts, %0d learns taken, at most %0d by the refresh spacing",
             periods, final_count[0] - base[0], final_count[1] - base[1], final_count[2] - base[2],
             final_count[3] - base[3], derived);
    $display("FIGURE refresh_repair_loaded_slots %0d", repair);
    if (repair > LOADED_BOUND) begin
      fail($sformatf("upset under load repaired after %0d slot periods, the bound is %0d", repair, LOADED_BOUND));
    end
    if (final_count[0] - base[0] < periods / 8 - 1) begin
      fail($sformatf("%0d refresh records in %0d slot periods under load, at most eight periods apart",
                     final_count[0] - base[0], periods));
    end
    if (final_count[1] - base[1] + final_count[2] - base[2] < periods / 2) begin
      fail("the flush and the learns did not fill the slots while the upset waited");
    end
    parity_pipe[pipe] = 0;
    parity_bucket_valid[pipe] = 0;
    probe_mode = 0;

    // the learns behind the walk stay, and the walk ends
    pump_run(30000);
    pump_clear();
    status = 32'h4;
    while (status[2]) begin
      reg_read(C_STATUS, status);
      if (cycle - wait_start > 100000) begin
        fail("second flush walk never ended");
        return;
      end
    end
    foreach (band[i]) begin
      ref_settle(band[i]);
    end
    ref_settle(behind);
  endtask

  // ---------------------------------------------------------------------------------------------
  // A bad overflow word in the master. Bucket HOP_BUCKET gets eight way entries and then one spill
  // into each bank, at index 0 of both (the first spills since reset). Its two hop keys then move
  // with sixteen queued learns from the other pipes, taken round robin, so the keys alternate and
  // every slot of that stretch carries a modify of an overflow entry. ERR_INJ bit 3 is armed
  // meanwhile, and the next of these words goes into the master with bad parity while every replica
  // gets it good. The master no longer finds that key, so its later learns count as full.

  localparam logic [7:0] HOP_BUCKET = 8'd128;

  task automatic master_hop_error(output key_t bad_key, output logic [3:0] bad_place,
                                  output logic [31:0] error_word, output int refreshes);
    bit sent;
    key_t key;
    key_t hop_keys [2];
    logic [5:0] tag;
    logic [31:0] data;
    logic [31:0] entry [2];
    logic [31:0] position [2];
    int good;
    int parity;
    logic [15:0] counters [4];
    int start_count [4];
    int end_count [4];
    int change [4];
    longint placed;
    counters = '{C_LEARN_TAKEN, C_MODIFIES, C_LEARN_FULL, C_LEARN_IN_FLIGHT};
    background = 1;
    absent_percent = 0;
    for (int i = 0; i < 8; i++) begin
      key = key_in_bucket(HOP_BUCKET, random_residual());
      pump_add(i % 4, key, $urandom_range(63));
      watch_key(key);
    end
    pump_gap = 64;
    pump_run(20000);
    pump_clear();

    // hop 0 learned on pipe 1 and hop 1 on pipe 0, which is then the link served last
    for (int k = 0; k < 2; k++) begin
      hop_keys[k] = key_in_bucket(HOP_BUCKET, random_residual());
      watch_key(hop_keys[k]);
      learn(1 - k, hop_keys[k], $urandom_range(63));
      wait_seen(hop_keys[k]);
    end

    // pipes 0 and 2 move hop key 0 and pipes 1 and 3 hop key 1, each with four tags
    foreach (counters[i]) begin
      read_counter(counters[i], start_count[i]);
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      tag = $urandom_range(63);
      for (int j = 0; j < 4; j++) begin
        burst_keys[pipe][j] = hop_keys[pipe % 2];
        burst_tags[pipe][j] = tag + 6'(j);
        ref_expect(hop_keys[pipe % 2], {2'b10, dest_of(pipe, burst_tags[pipe][j])});
      end
    end
    ref_loose(hop_keys[0]);
    ref_loose(hop_keys[1]);
    clean_bucket = HOP_BUCKET;
    clean_bucket_valid = 1;
    learn_burst(placed);
    while (cycle < placed) begin
      @(posedge clk);
    end
    inject_and_wait(data, sent);
    if (!sent) begin
      return;
    end
    read_counter(C_REFRESHES, refreshes);
    reg_write(C_ERR_INJ, 32'h0);
    while (cycle < placed + 20 * SLOT_PERIOD) begin
      cycles(16);
    end
    foreach (counters[i]) begin
      read_counter(counters[i], end_count[i]);
      change[i] = end_count[i] - start_count[i];
    end
    $display("16 queued station moves: %0d taken, %0d modifies, %0d full, %0d in flight", change[0],
             change[1], change[2], change[3]);
    if (change[0] != 16 || change[1] + change[2] != 16 || change[2] == 0 || change[3] != 0) begin
      fail("queued station moves: expected 16 taken, modifies until the injection, then full learns");
    end

    // the master finds the other hop key only, where it was spilled
    for (int k = 0; k < 2; k++) begin
      find_key(hop_keys[k], entry[k], position[k]);
    end
    if (entry[0][10] == entry[1][10]) begin
      fail($sformatf("FIND_KEY of the hop keys gives entries %03h and %03h, one should be lost",
                     entry[0][10:0], entry[1][10:0]));
      return;
    end
    good = entry[0][10] ? 0 : 1;
    bad_key = hop_keys[1 - good];
    bad_place = 4'(9 - good);
    if (position[good][11:0] != {4'(8 + good), HOP_BUCKET} || entry[good][9]) begin
      fail($sformatf("FIND_KEY of hop key %0d: position %03h entry %03h", good, position[good][11:0],
                     entry[good][10:0]));
    end
    error_word = {1'b1, 19'b0, bad_place, 8'h00};
    reg_expect(C_MASTER_ERR, error_word);
    read_counter(C_MASTER_PARITY, parity);
    if (parity < change[2]) begin
      fail($sformatf("MASTER_PARITY %0d after %0d learns that read the bad word", parity, change[2]));
    end

    // the replicas keep the last word sent for each key
    ref_force(hop_keys[good], {2'b10, entry[good][8:0]});
    ref_force(bad_key, tab[bad_key].last_seen);
    $display("hop %0d of bucket %0d bad in the master after %0d modifies, replicas hold %s",
             bad_place - 8, HOP_BUCKET, change[1], value_text(tab[bad_key].last_seen));
    if (!tab[bad_key].last_seen[10]) begin
      fail("the lost hop key was not seen in the replicas");
    end
    reg_write(C_MASTER_PARITY, 0);
    reg_expect(C_MASTER_PARITY, 0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Two bad hop entries in one master bucket (parity run). Two buckets are filled, eight ways and
  // both hops each, and one hop key of each moves in a learn burst while ERR_INJ bit 3 is armed, so
  // the next hop word written goes bad in the master alone. The bursts go on with the hops still
  // good until one bucket has both hop entries bad. WRITE_KEY of a new key into that bucket then
  // rewrites hop 0's entry alone and leaves hop 1's bad, and DELETE_KEY of an absent key clears
  // hop 1's entry and hop.

  task automatic two_bad_hops(logic [7:0] avoid);
    logic [7:0] buckets [2];
    key_t hop_keys [2][2];
    key_t moving [2];
    int moving_hop [2];
    bit bad [2][2];
    int done;
    key_t key;
    key_t key_back;
    logic [5:0] tag;
    logic [31:0] data;
    logic [31:0] entry;
    logic [31:0] position;
    logic [7:0] control;
    logic [3:0] place;
    longint placed;
    bit sent;
    int free_before;
    buckets = '{8'd40, 8'd200};
    for (int b = 0; b < 2; b++) begin
      if (buckets[b] == avoid || buckets[b] == HOP_BUCKET) begin
        buckets[b] = buckets[b] + 8'd7;
      end
    end
    for (int p = 0; p < 4; p++) begin
      parity_pipe[p] = 0;
    end
    clean_bucket_valid = 0;
    probe_mode = 0;
    background = 1;
    absent_percent = 0;

    // eight ways each, then hop 0 and hop 1
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 8; i++) begin
        key = key_in_bucket(buckets[b], random_residual());
        pump_add(i % 4, key, $urandom_range(63));
        watch_key(key);
      end
    end
    pump_gap = 64;
    pump_run(20000);
    pump_clear();
    for (int b = 0; b < 2; b++) begin
      for (int h = 0; h < 2; h++) begin
        hop_keys[b][h] = key_in_bucket(buckets[b], random_residual());
        learn(2 * b + h, hop_keys[b][h], $urandom_range(63));
        wait_seen(hop_keys[b][h]);
        find_key(hop_keys[b][h], entry, position);
        if (position[11:0] != {4'(8 + h), buckets[b]}) begin
          fail($sformatf("hop key %0d of bucket %0d found at %03h", h, buckets[b], position[11:0]));
          return;
        end
        bad[b][h] = 0;
      end
    end

    done = -1;
    for (int attempt = 0; attempt < 6 && done < 0; attempt++) begin
      for (int b = 0; b < 2; b++) begin
        moving_hop[b] = bad[b][0] ? 1 : 0;
        moving[b] = hop_keys[b][moving_hop[b]];
      end
      for (int pipe = 0; pipe < 4; pipe++) begin
        tag = $urandom_range(63);
        for (int j = 0; j < 4; j++) begin
          burst_keys[pipe][j] = moving[pipe % 2];
          burst_tags[pipe][j] = tag + 6'(j);
          ref_expect(moving[pipe % 2], {2'b10, dest_of(pipe, burst_tags[pipe][j])});
        end
      end
      ref_loose(moving[0]);
      ref_loose(moving[1]);
      learn_burst(placed);
      while (cycle < placed) begin
        @(posedge clk);
      end
      inject_and_wait(data, sent);
      if (!sent) begin
        return;
      end
      reg_write(C_ERR_INJ, 32'h0);
      while (cycle < placed + 20 * SLOT_PERIOD) begin
        cycles(16);
      end
      for (int b = 0; b < 2; b++) begin
        find_key(moving[b], entry, position);
        if (!entry[10]) begin
          bad[b][moving_hop[b]] = 1;
          ref_force(moving[b], tab[moving[b]].last_seen);
          $display("hop %0d of bucket %0d bad in the master, replicas hold %s", moving_hop[b], buckets[b],
                   value_text(tab[moving[b]].last_seen));
        end else begin
          ref_force(moving[b], {2'b10, entry[8:0]});
        end
        if (bad[b][0] && bad[b][1]) begin
          done = b;
        end
      end
    end
    if (done < 0) begin
      fail("no bucket got two bad hop entries in six learn bursts");
      return;
    end

    // both hop entries read back as bad
    for (int h = 0; h < 2; h++) begin
      read_position(buckets[done], 4'(8 + h), key_back, entry, control);
      if (control != CTL_ERR_REG) begin
        fail($sformatf("READ_POS of bad hop %0d of bucket %0d answered %02h", h, buckets[done], control));
      end
    end

    // WRITE_KEY takes hop 0's entry, whose old key the replicas then lose
    key = key_in_bucket(buckets[done], random_residual());
    watch_key(key);
    ref_expect(hop_keys[done][0], 11'b0);
    write_key(key, 1'b0, $urandom_range(511));
    expect_rewrite_flag(1, "WRITE_KEY over two bad hops");
    ref_settle(hop_keys[done][0]);
    check_stored(key, place);
    read_position(buckets[done], 4'd9, key_back, entry, control);
    $display("two bad hops in bucket %0d: WRITE_KEY went to place %0d, hop 1 then answers %02h", buckets[done],
             place, control);
    if (place != 8) begin
      fail($sformatf("WRITE_KEY into bucket %0d with both hop entries bad went to place %0d, not hop 0",
                     buckets[done], place));
    end
    if (control != CTL_ERR_REG) begin
      fail($sformatf("hop 1 of bucket %0d answered %02h after WRITE_KEY, it must stay bad", buckets[done],
                     control));
    end

    // DELETE_KEY of an absent key clears hop 1, whose entry goes back to the free list
    read_counter(C_OVF1_FREE, free_before);
    ref_expect(hop_keys[done][1], 11'b0);
    delete_key(key_in_bucket(buckets[done], random_residual()));
    expect_rewrite_flag(1, "DELETE_KEY of an absent key over a bad hop");
    ref_settle(hop_keys[done][1]);
    read_position(buckets[done], 4'd9, key_back, entry, control);
    if (control != CTL_WRITE_RSP || entry[10]) begin
      fail($sformatf("hop 1 of bucket %0d after DELETE_KEY: %02h entry %03h, expected a free hop",
                     buckets[done], control, entry[10:0]));
    end
    reg_expect(C_OVF1_FREE, free_before + 1);
    check_stored(key, place);
    check_stored(hop_keys[1 - done][bad[1 - done][0] ? 1 : 0], place);
  endtask

  // ---------------------------------------------------------------------------------------------
  // D7 (parity run): a parity error injected into each replica in turn, seen on its own pipe only,
  // and repaired by the refresh within 2,816 slot periods. R1 and R7 (parity run): a bad overflow
  // word and a bad way word in the master are counted, never reach a replica, and are rewritten by
  // WRITE_KEY and DELETE_KEY. R8 and R9 (parity run) start on the empty table. R8's word goes bad
  // in the first refresh round and is read in the next two.

  task automatic run_parity();
    bit sent;
    logic [31:0] data;
    longint armed_at [4];
    longint sent_at [4];
    longint repair;
    longint repair_max;
    longint master_armed;
    int attempts;
    key_t key_back;
    logic [31:0] entry;
    logic [7:0] control;
    int order[$];
    int pipe;
    bit waiting;
    key_t hop_key;
    logic [3:0] hop_place;
    logic [31:0] hop_error;
    int injected;
    int refreshes;
    int target;
    logic [3:0] place;
    key_t key;
    logic [7:0] bucket;
    watchdog_cycles = 2 * REFRESH_ROUND * SLOT_PERIOD + 40000;
    start_up();
    measure_ring_timing();
    free_word_inject();
    bad_hop_rewrites();
    master_hop_error(hop_key, hop_place, hop_error, injected);
    for (int bucket = 0; bucket < 256; bucket++) begin
      probe_key[bucket] = key_in_bucket(bucket, random_residual());
    end
    probe_key[HOP_BUCKET] = hop_key;
    probe_mode = 1;
    background = 1;
    order = '{0, 1, 2, 3};
    order.shuffle();

    // a record that rewrites a free overflow entry leaves no visible error, so arm again until one shows
    foreach (order[i]) begin
      pipe = order[i];
      parity_pipe[pipe] = 1;
      $display("injecting into the replica of pipe %0d", pipe);
      attempts = 0;
      sent_at[pipe] = 0;
      while (parity_first[pipe] < 0 && attempts < 6) begin
        attempts++;
        armed_at[pipe] = cycle;
        reg_write(C_ERR_INJ, 32'h4 | pipe);
        data = 32'h4;
        while (data[2]) begin
          reg_read(C_ERR_INJ, data);
          if (cycle - armed_at[pipe] > 3000) begin
            fail("ERR_INJ never cleared");
            return;
          end
        end
        sent_at[pipe] = cycle;
        while (parity_first[pipe] < 0 && cycle - sent_at[pipe] < 1200) begin
          cycles(16);
        end
      end
      if (parity_first[pipe] < 0) begin
        fail($sformatf("no parity error seen on pipe %0d after six injections", pipe));
        return;
      end
      $display("pipe %0d: first error result %0d cycles after the injection was armed", pipe,
               parity_first[pipe] - armed_at[pipe]);
    end

    // An injection into the master copy alone goes to no replica. The refresh reads the word again
    // only one round later, and finds it bad. Refreshes take the words of an address in the order
    // way 0 to 7, pointer, bank 0, bank 1, and the write reaches the engine one to four refreshes
    // after the count is read, so arming after a count of 10, 0 or 1 (mod 11) lands on a way.
    wait_way_refresh(refreshes);
    master_armed = cycle;
    inject_and_wait(data, sent);
    if (!sent) begin
      return;
    end
    if (data[3:0] != 4'h8) begin
      fail($sformatf("ERR_INJ reads %01h after the master injection was sent", data[3:0]));
    end
    reg_write(C_ERR_INJ, 32'h0);
    cycles(800);
    reg_expect(C_MASTER_PARITY, 0);
    reg_expect(C_MASTER_ERR, hop_error);

    // The refresh reaches the bad overflow word at its next pass over address 0 (steps 9 and 10 of a
    // round), counts it once and leaves the replicas' good word alone.
    target = REFRESH_ROUND * ((injected + REFRESH_ROUND - 11) / REFRESH_ROUND) + 11;
    read_counter(C_REFRESHES, refreshes);
    while (refreshes < target) begin
      cycles((target - refreshes) * SLOT_PERIOD / 2 + 64);
      read_counter(C_REFRESHES, refreshes);
    end
    reg_expect(C_MASTER_PARITY, 1);
    reg_expect(C_MASTER_ERR, hop_error);
    for (int p = 0; p < 4; p++) begin
      lookup(p, hop_key);
    end
    free_word_first_pass();

    // repaired once each bucket reads clean for three probe rounds
    waiting = 1;
    while (waiting) begin
      cycles(64);
      waiting = 0;
      for (int p = 0; p < 4; p++) begin
        if (cycle - parity_last[p] < 3 * 256 + LATENCY) begin
          waiting = 1;
          if (cycle - sent_at[p] > REFRESH_ROUND * SLOT_PERIOD + 2000) begin
            fail($sformatf("parity error on pipe %0d not repaired within the refresh bound", p));
            waiting = 0;
          end
        end
      end
    end
    repair_max = 0;
    for (int p = 0; p < 4; p++) begin
      repair = (parity_last[p] - LATENCY - armed_at[p] + SLOT_PERIOD - 1) / SLOT_PERIOD;
      $display("bucket %0d on pipe %0d repaired about %0d slot periods after injection, %0d error results",
               parity_bucket[p], p, repair, parity_count[p]);
      if (repair > REFRESH_ROUND + 8 || repair < REFRESH_ROUND - 1) begin
        fail($sformatf("pipe %0d repair took %0d slot periods, one refresh round is %0d", p, repair,
                       REFRESH_ROUND));
      end
      if (repair > repair_max) begin
        repair_max = repair;
      end
    end
    $display("FIGURE parity_repair_slots %0d", repair_max);

    // the free word and the way word are each counted once since the clear, and the way reads back
    // as bad
    while (cycle < master_armed + REFRESH_ROUND * SLOT_PERIOD + 400) begin
      cycles(64);
    end
    reg_expect(C_MASTER_PARITY, 2);
    reg_read(C_MASTER_ERR, data);
    $display("master parity error at place %0d, address %0d", data[11:8], data[7:0]);
    if (!data[31] || data[11:8] > 7) begin
      fail($sformatf("MASTER_ERR %08h after a master injection timed for a way", data));
    end else begin
      read_position(data[7:0], data[11:8], key_back, entry, control);
      if (control != CTL_ERR_REG) begin
        fail($sformatf("READ_POS of the word in MASTER_ERR %08h answered %02h", data, control));
      end

      // DELETE_KEY of an absent key clears the bad way of its bucket, so it is answered without error
      key = key_in_bucket(data[7:0], random_residual());
      delete_key(key);
      expect_rewrite_flag(1, "DELETE_KEY of an absent key over a bad way");
      read_position(data[7:0], data[11:8], key_back, entry, control);
      if (control != CTL_WRITE_RSP || entry[10]) begin
        fail($sformatf("READ_POS of the cleared way answered %02h entry %03h", control, entry[10:0]));
      end
    end

    // The refresh sent no write of the bad overflow word, so the master still holds it bad. The
    // injection flips only the parity bit and a record carries its own parity, so a refresh that
    // copied the word would have repaired the master and given the replicas the same data.
    read_position(HOP_BUCKET, hop_place, key_back, entry, control);
    if (control != CTL_ERR_REG) begin
      fail($sformatf("READ_POS of the bad hop %0d after its refresh answered %02h", hop_place - 8, control));
    end

    // WRITE_KEY of the lost hop key rewrites its bad overflow entry in place
    write_key(hop_key, 1'b0, $urandom_range(511));
    expect_rewrite_flag(1, "WRITE_KEY over a bad hop");
    check_stored(hop_key, place);
    if (place != hop_place) begin
      fail($sformatf("WRITE_KEY over the bad hop %0d went to place %0d", hop_place - 8, place));
    end

    // WRITE_KEY into an empty bucket with a bad way takes that way, not the lowest free one. The
    // injection is timed for a way as above, so it lands in the address after a count of 10 (mod 11)
    // or in the same address after 0 or 1.
    wait_way_refresh(refreshes);
    bucket = 8'((refreshes + 1) / 11);
    inject_and_wait(data, sent);
    if (!sent) begin
      return;
    end
    reg_write(C_ERR_INJ, 32'h0);
    key = key_in_bucket(bucket, random_residual());
    write_key(key, 1'b0, $urandom_range(511));
    expect_rewrite_flag(1, "WRITE_KEY over a bad way");
    reg_read(C_MASTER_ERR, data);
    check_stored(key, place);
    $display("WRITE_KEY into bucket %0d went to place %0d, MASTER_ERR %08h", bucket, place, data);
    if (!data[31] || data[7:0] != bucket || data[11:8] > 7 || place != data[11:8]) begin
      fail($sformatf("WRITE_KEY into bucket %0d with a bad way went to place %0d, MASTER_ERR %08h", bucket,
                     place, data));
    end
    two_bad_hops(bucket);
    drain();
    for (int p = 0; p < 4; p++) begin
      replica_counters_check(p);
    end
    free_word_next_pass();
  endtask

  // ---------------------------------------------------------------------------------------------
  // D6 (held run): keys in reset get no result, keys in the sweep and in held cycles get error
  // results at the fixed latency. Pipes 0 and 1 ignore lk_hold.

  task automatic run_held();
    key_t key;
    watchdog_cycles = 20000;
    obey_hold[0] = 0;
    obey_hold[1] = 0;
    background = 1;
    absent_percent = 30;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(30.0);
    started = 1;
    #(70.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_sweep();
    for (int pipe = 0; pipe < 4; pipe++) begin
      key = random_key();
      learn(pipe, key, $urandom_range(63));
      wait_seen(key);
    end
    cycles(1000);

    // a core reset in mid-traffic
    core_reset_pulse();
    wait_sweep();
    cycles(500);
    for (int pipe = 0; pipe < 4; pipe++) begin
      key = random_key();
      learn(pipe, key, $urandom_range(63));
      watch_key(key);
      wait_seen(key);
    end
    cycles(500);
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      $display("pipe %0d: %0d looked up, %0d held", pipe, looked_up[pipe], held[pipe]);
      replica_counters_check(pipe);
    end
    if (held[0] < 300 || held[1] < 300) begin
      fail("too few held keys seen");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reset cases: each reset alone in mid-traffic, the first access after each release, random
  // starts at the minimum length, and a reset in each core cycle of a ring transfer

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  int reset_answers = 0;
  longint phase_start = 0;

  function automatic string reset_text(int kind);
    case (kind)
      RESET_CORE: return "core reset";
      RESET_RING: return "ring reset";
      default: return "pair of resets";
    endcase
  endfunction

  task automatic reset_pulse(int kind);
    case (kind)
      RESET_CORE: core_reset_pulse();
      RESET_RING: ring_reset_pulse();
      default: both_reset_pulse();
    endcase
  endtask

  function automatic logic [80:0] passing_frame();
    logic [63:0] body;
    body = {$urandom(), $urandom()};
    body[63:56] = {NODE_FIXED, slice_number, ~half};
    return {1'b1, body, frame_fcs(body)};
  endfunction

  // registers whose reads the register map fixes
  function automatic logic [15:0] known_address(int choice);
    case (choice % 6)
      0: return C_ID;
      1: return TOP_ID;
      default: return rep_reg(choice % 6 - 2, REP_ID);
    endcase
  endfunction

  function automatic logic [31:0] value_at(logic [15:0] address);
    if (address == C_ID) begin
      return 32'hFDBC_0000;
    end
    if (address == TOP_ID) begin
      return 32'hFDB0_0000;
    end
    return 32'hFDB1_0000 + (address[15:12] - 1);
  endfunction

  function automatic logic [31:0] known_value(int choice);
    return value_at(known_address(choice));
  endfunction

  function automatic logic [80:0] known_read(int choice);
    return make_frame(node_address(), CTL_READ, known_address(choice), $urandom());
  endfunction

  // The usual answer, or with allow_reset a 0x9E frame that returns the command's data field
  function automatic bit response_fits(logic [80:0] response, logic [80:0] command, logic [31:0] value,
                                       bit allow_reset, logic [31:0] mask = '1);
    if (response[63:48] != command[63:48]) begin
      return 0;
    end
    if (allow_reset && response[71:64] == CTL_ERR_RESET) begin
      return response[47:16] == command[47:16];
    end
    if (command[71:64] == CTL_WRITE) begin
      return response[71:64] == CTL_WRITE_RSP && response[47:16] == command[47:16];
    end
    return response[71:64] == CTL_READ_RSP && (response[47:16] & mask) == (value & mask);
  endfunction

  // waits for the answer to a command that may meet the core in reset, and counts 0x9E answers
  task automatic expect_answer(logic [80:0] command, logic [31:0] value, bit allow_reset, string when,
                               output logic [7:0] control, input logic [31:0] mask = '1,
                               input int timeout = 400);
    logic [80:0] response;
    bit got;
    control = 8'h00;
    ring_wait(timeout, got, response);
    if (!got) begin
      fail($sformatf("no response to command %021h %s", command, when));
      ring_outstanding = 0;
    end else begin
      control = response[71:64];
      if (!response_fits(response, command, value, allow_reset, mask)) begin
        fail($sformatf("command %021h %s answered %021h", command, when, response));
      end else if (control == CTL_ERR_RESET) begin
        reset_answers++;
      end
    end
  endtask

  task automatic wait_core_seen();
    logic [31:0] data;
    for (int tries = 0; tries < 40; tries++) begin
      reg_read(N_STATUS, data);
      if (!data[0]) begin
        return;
      end
    end
    fail("the ring node still sees the core in reset 40 reads after the release");
  endtask

  // the state that every core reset leaves, with no learn since
  task automatic expect_core_reset_state();
    for (int pipe = 0; pipe < 4; pipe++) begin
      reg_expect(rep_reg(pipe, REP_STATUS), 32'h9, 32'hF);
    end
    reg_expect(C_STATUS, 32'h1, 32'h7);
    reg_expect(C_OVF0_FREE, 256);
    reg_expect(C_OVF1_FREE, 256);
  endtask

  task automatic expect_ring_reset_state();
    reg_expect(N_STATUS, 32'h0, 32'h1);
    reg_expect(N_FCS_ERRORS, 0);
    reg_expect(N_RESET_ERRORS, 0);
    reg_expect(N_BUSY_DROPS, 0);
  endtask

  // one bad FCS and one busy drop, so that the ring node's counters are away from zero
  task automatic ring_counters_up();
    logic [80:0] frame;
    logic [80:0] response;
    bit got;
    frame = make_frame(node_address(), CTL_READ, TOP_ID, '0);
    frame[0] = ~frame[0];
    ring_send(frame);
    ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
    ring_send(make_frame(node_address(), CTL_READ, TOP_ID, '0));
    ring_wait(400, got, response);
    if (!got || response[63:48] != C_ID) begin
      fail($sformatf("read behind a bad FCS answered %021h", response));
    end
    ring_cycles(40);
    ring_responses.delete();
  endtask

  task automatic fresh_pump_keys(int per_pipe);
    key_t key;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int i = 0; i < per_pipe; i++) begin
        key = random_key();
        pump_add(pipe, key, $urandom_range(63));
        watch_key(key);
      end
    end
  endtask

  // a WRITE_KEY that the engine may or may not apply
  task automatic prepare_write_key(output logic [80:0] command, output key_t key, output logic [8:0] dest);
    key = random_key();
    dest = $urandom_range(511);
    watch_key(key);
    set_key(key);
    reg_write(C_ENTRY, {23'b0, dest});
    ref_expect(key, {2'b10, dest});
    ref_loose(key);
    command = make_frame(node_address(), CTL_WRITE, C_CMD, CMD_WRITE_KEY);
  endtask

  task automatic resolve_write_key(key_t key, logic [8:0] dest, bit answered);
    logic [31:0] entry;
    logic [31:0] position;
    find_key(key, entry, position);
    if (entry[10]) begin
      if (entry[9:0] != {1'b0, dest}) begin
        fail($sformatf("WRITE_KEY across a ring reset stored %03h, expected %03h", entry[10:0], dest));
      end
      ref_force(key, {2'b10, dest});
    end else begin
      if (answered) begin
        fail($sformatf("WRITE_KEY %015h answered before a ring reset is not in the table", key));
      end
      ref_force(key, 11'b0);
    end
  endtask

  // A core reset alone in mid-traffic, with lookups on every pipe through it, learns and a ring
  // command in flight. Round 0 has a WRITE_KEY in flight and spilled entries, and reads a replica
  // STATUS at ring edge 5 after the release. Round 1 has a read in flight and round 2 reads
  // NODE_STATUS during the reset; both send a command at ring edge 1 after the release.
  task automatic core_reset_round(int round);
    key_t saved [4][$];
    logic [5:0] saved_tag [4][$];
    logic [80:0] command;
    logic [80:0] status_read;
    logic [3:0] place;
    key_t key;
    logic [8:0] dest;
    logic [7:0] bucket;
    logic [7:0] control;
    int free0;
    int free1;
    bit taken;
    realtime asserted;
    realtime released;
    int fcs_before;
    int reset_before;
    int pipe_read;
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = 0;
    end
    background = 1;
    absent_percent = 20;
    ring_noise_percent = 20;

    if (round == 0) begin
      // nine entries in an unused bucket, so one of them is spilled
      do begin
        bucket = $urandom_range(255);
        taken = 0;
        foreach (tab[stored]) begin
          taken |= ref_last(stored) != 0 && bucket_of(stored) == bucket;
        end
      end while (taken);
      for (int way = 0; way < 9; way++) begin
        key = key_in_bucket(bucket, random_residual());
        write_key(key, 1'b0, $urandom_range(511));
        watch_key(key);
      end
      read_counter(C_OVF0_FREE, free0);
      read_counter(C_OVF1_FREE, free1);
      if (free0 + free1 != 511) begin
        fail($sformatf("overflow banks hold %0d and %0d free entries after one spill", free0, free1));
      end
      ring_counters_up();
      prepare_write_key(command, key, dest);
    end else begin
      command = known_read(2 + $urandom_range(3));
    end
    read_counter(N_FCS_ERRORS, fcs_before);
    read_counter(N_RESET_ERRORS, reset_before);
    if (round == 0 && fcs_before == 0) begin
      fail("FCS_ERRORS did not count the bad frame");
    end
    reset_answers = 0;

    fresh_pump_keys(3);
    pump_gap = 24;
    pump_on = 1;
    cycles($urandom_range(100, 400));
    for (int pipe = 0; pipe < 4; pipe++) begin
      saved[pipe] = pump_keys[pipe];
      saved_tag[pipe].delete();
      foreach (saved[pipe][i]) begin
        saved_tag[pipe].push_back(pump_tag[saved[pipe][i]]);
      end
    end
    if (round < 2) begin
      ring_send(command);
      ring_cycles($urandom_range(round == 0 ? 4 : 8));
    end
    #(0.05 + $urandom_range(700) / 1000.0);

    // the 0x9E answers come within the reset: the node sees it within 3 ring cycles and answers in 3
    asserted = $realtime;
    released = asserted + RESET_NS;
    rst_n = 1'b0;
    ref_clear_all();
    pump_clear();
    ring_noise_percent = 0;
    if (round < 2) begin
      expect_answer(command, value_at(command[63:48]), 1, "in flight at a core reset, by the end of the reset", control, '1,
                    int'((released - $realtime) / RING_PERIOD_NS) - 1);
    end else begin
      ring_cycles(5);
      ring_send(make_frame(node_address(), CTL_READ, N_STATUS, '0));
    end

    // a command sampled at the first ring edge after the release
    while ($realtime + RING_PERIOD_NS < released) begin
      @(posedge ring_clk);
    end
    status_read = make_frame(node_address(), CTL_READ, rep_reg(0, REP_STATUS), $urandom());
    if (round > 0) begin
      ring_send(status_read);
    end
    #(released - $realtime);
    rst_n = 1'b1;

    if (round == 2) begin
      expect_answer(make_frame(node_address(), CTL_READ, N_STATUS, '0), 32'h1, 0,
                    "for NODE_STATUS during a core reset", control, 32'h1);
    end
    if (round > 0) begin
      expect_answer(status_read, 32'h0, 1, "at ring edge 1 after a core reset", control);
      if (control != CTL_ERR_RESET) begin
        fail($sformatf("command at ring edge 1 after a core reset answered %02h, expected 9e", control));
      end
    end else begin
      pipe_read = $urandom_range(3);
      repeat (4) @(posedge ring_clk);
      status_read = make_frame(node_address(), CTL_READ, rep_reg(pipe_read, REP_STATUS), '0);
      ring_send(status_read);
      expect_answer(status_read, 32'h8, 0, "at ring edge 5 after a core reset, in the sweep", control,
                    32'hF);
    end
    ring_noise_percent = 20;

    wait_sweep();
    cycles(20);
    reg_expect(N_STATUS, 32'h0, 32'h1);
    reg_expect(N_FCS_ERRORS, fcs_before);
    reg_expect(N_RESET_ERRORS, reset_before + reset_answers);
    expect_core_reset_state();

    // the keys in flight learn again, with another tag so that no filter entry can match
    for (int pipe = 0; pipe < 4; pipe++) begin
      foreach (saved[pipe][i]) begin
        learn(pipe, saved[pipe][i], saved_tag[pipe][i] ^ 6'h01);
      end
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      foreach (saved[pipe][i]) begin
        wait_seen(saved[pipe][i]);
      end
      check_stored(saved[pipe][0], place);
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = 1;
    end
  endtask

  // A ring reset of the minimum length, released between a falling and a rising ring edge, with
  // frames placed for edges 1 to 4 of the release. Edges 1 and 2 get a lost command or a frame for
  // another node, edge 3 or 4 the command that must be answered, the other a frame for another
  // node. A command sent during the reset is lost, and an optional command is in flight when it
  // starts. With_core asserts and releases rst_n at the same times.
  task automatic ring_first_frames(int round, bit with_core, bit has_flight, logic [80:0] flight,
                                   logic [31:0] flight_value, int lead, output bit flight_answered);
    logic [80:0] response;
    logic [80:0] answered;
    logic [80:0] frames [4];
    logic [31:0] value;
    logic [7:0] control;
    realtime asserted;
    int target;
    flight_answered = 0;
    if (has_flight) begin
      @(posedge ring_clk);
      ring_send(flight);
      ring_cycles(lead);
    end
    @(negedge ring_clk);
    #(0.1 + $urandom_range(2300) / 1000.0);
    asserted = $realtime;
    if (ring_responses.size() > 0) begin
      response = ring_responses.pop_front();
      flight_answered = 1;
      if (!response_fits(response, flight, flight_value, 0)) begin
        fail($sformatf("command %021h answered %021h before a ring reset", flight, response));
      end
    end
    ring_rst_n = 1'b0;
    if (with_core) begin
      rst_n = 1'b0;
      ref_clear_all();
      pump_clear();
    end
    ring_outstanding = 0;
    ring_tx_queue.delete();
    ring_cycles(3);
    ring_send(make_frame(node_address(), CTL_READ, N_BUSY_DROPS, '0));

    target = with_core ? 1 + round % 2 : round % 3;
    value = target == 0 ? 32'h0 : known_value(target);
    answered = make_frame(node_address(), CTL_READ, target == 0 ? N_STATUS : known_address(target),
                          $urandom());
    frames[0] = $urandom_range(1) ? make_frame(node_address(), CTL_READ, N_FCS_ERRORS, '0) : passing_frame();
    frames[1] = $urandom_range(1) ? make_frame(node_address(), CTL_READ, C_STATUS, '0) : passing_frame();
    frames[2] = round % 2 ? passing_frame() : answered;
    frames[3] = round % 2 ? answered : passing_frame();
    ring_cycles(9);
    ring_tx_queue.delete();
    foreach (frames[i]) begin
      ring_send(frames[i]);
    end
    #(asserted + RESET_NS - $realtime);
    ring_rst_n = 1'b1;
    if (with_core) begin
      rst_n = 1'b1;
    end

    expect_answer(answered, value, with_core,
                  $sformatf("at ring edge %0d after a %s", round % 2 ? 4 : 3, with_core ? "pair of resets" :
                            "ring reset"), control);
    ring_cycles(30);
    if (ring_responses.size() > 0) begin
      fail($sformatf("a second response %021h after a ring reset", ring_responses[0]));
      ring_responses.delete();
    end
  endtask

  // A ring reset alone in mid-traffic, with learns in flight and the ring node's counters away from
  // zero. Round 0 has a WRITE_KEY in flight, round 1 a read, round 2 nothing.
  task automatic ring_reset_round(int round);
    logic [80:0] command;
    key_t key;
    logic [8:0] dest;
    logic [3:0] place;
    bit answered;
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = pipe % 2;
    end
    background = 1;
    absent_percent = 20;
    ring_noise_percent = 20;
    ring_counters_up();
    if (round == 0) begin
      prepare_write_key(command, key, dest);
    end else begin
      command = known_read($urandom_range(5));
    end
    fresh_pump_keys(2);
    pump_gap = 24;
    pump_on = 1;
    cycles($urandom_range(100, 400));
    ring_first_frames(round, 0, round < 2, command, value_at(command[63:48]), $urandom_range(12), answered);
    expect_ring_reset_state();
    if (round == 0) begin
      resolve_write_key(key, dest, answered);
    end

    // the learns in flight at the ring reset are applied
    pump_run(20000);
    for (int pipe = 0; pipe < 4; pipe++) begin
      check_stored(pump_keys[pipe][0], place);
    end
    pump_clear();
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = 1;
    end
  endtask

  // A reset of the minimum length at a point of random traffic that the seed picks: random key
  // sources, learns, frames for other nodes and a command in flight. The block must then answer,
  // look up and learn as after any reset of that kind.
  task automatic random_start(int kind, int rounds);
    logic [80:0] command;
    logic [80:0] response;
    logic [31:0] value;
    key_t key;
    logic [8:0] dest;
    logic [7:0] control;
    bit answered;
    int choice;
    for (int round = 0; round < rounds; round++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        obey_hold[pipe] = $urandom_range(1);
      end
      background = 1;
      absent_percent = $urandom_range(10, 60);
      own_sa_percent = $urandom_range(20);
      ring_noise_percent = $urandom_range(40);
      fresh_pump_keys($urandom_range(1, 3));
      pump_gap = $urandom_range(16, 128);
      pump_on = 1;
      choice = $urandom_range(3);
      value = 32'h0;
      if (choice == 3) begin
        prepare_write_key(command, key, dest);
      end else if (choice == 2) begin
        command = make_frame(node_address(), CTL_WRITE, C_POS, $urandom_range(4095));
      end else begin
        command = known_read($urandom_range(5));
        value = value_at(command[63:48]);
      end
      cycles($urandom_range(600));
      if (choice > 0) begin
        ring_send(command);
      end
      cycles($urandom_range(100));
      #($urandom_range(799) / 1000.0);

      answered = 0;
      if (ring_responses.size() > 0) begin
        response = ring_responses.pop_front();
        answered = 1;
        if (!response_fits(response, command, value, 0)) begin
          fail($sformatf("command %021h answered %021h before a %s", command, response, reset_text(kind)));
        end
      end
      reset_pulse(kind);
      if (kind == RESET_CORE && choice > 0 && !answered) begin
        expect_answer(command, value, 1, "in flight at a core reset from a random start", control);
      end
      if (kind != RESET_CORE) begin
        ring_cycles(RING_RELEASE_WINDOW + 1);
      end
      if (kind != RESET_RING) begin
        wait_sweep();
      end
      wait_core_seen();
      reg_expect(TOP_ID, 32'hFDB0_0000);
      reg_expect(C_ID, 32'hFDBC_0000);
      if (kind == RESET_RING) begin
        expect_ring_reset_state();
        if (choice == 3) begin
          resolve_write_key(key, dest, answered);
        end
        pump_run(20000);
        pump_clear();
      end else begin
        expect_core_reset_state();
        learn_each_pipe();
      end
    end
    own_sa_percent = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = 1;
    end
  endtask

  // Steps a reset through one command's transfer, one core cycle at a time, from the ring edge that
  // takes the command to a few cycles past its response. Reads go to the engine, the top and the
  // replicas in turn, writes to KEY_LO.
  task automatic transfer_steps(int kind, bit write);
    logic [80:0] command;
    logic [80:0] next;
    logic [80:0] response;
    logic [31:0] value;
    logic [31:0] key_low;
    logic [31:0] read_back;
    realtime sampled;
    realtime phase;
    bit got;
    bit answered;
    logic [7:0] control;
    int steps;
    int reset_before;
    int discarded;

    // the longest transfer in core cycles
    steps = 0;
    for (int choice = 0; choice < (write ? 1 : 6); choice++) begin
      command = write ? make_frame(node_address(), CTL_WRITE, C_KEY_LO, $urandom()) : known_read(choice);
      @(posedge ring_clk);
      ring_send(command);
      sampled = $realtime + RING_PERIOD_NS;
      ring_wait(400, got, response);
      if (!got) begin
        fail("no response while measuring a transfer");
      end
      if (int'(($realtime - sampled) / period_ns) + 1 > steps) begin
        steps = int'(($realtime - sampled) / period_ns) + 1;
      end
    end
    steps += 6;
    key_low = command[47:16];

    reset_answers = 0;
    discarded = 0;
    read_counter(N_RESET_ERRORS, reset_before);
    phase_start = cycle;
    for (int step = 0; step < steps; step++) begin
      value = known_value(step);
      command = write ? make_frame(node_address(), CTL_WRITE, C_KEY_LO, $urandom()) : known_read(step);
      next = known_read(step + 1);
      phase = (63 + 100 * $urandom_range(6)) / 1000.0;
      @(posedge ring_clk);
      ring_send(command);
      sampled = $realtime + RING_PERIOD_NS;
      #(sampled + step * period_ns + phase - $realtime);

      answered = ring_responses.size() > 0;
      if (answered) begin
        response = ring_responses.pop_front();
        if (!response_fits(response, command, value, 0)) begin
          fail($sformatf("command %021h answered %021h", command, response));
        end
      end
      reset_pulse(kind);
      if (kind == RESET_CORE) begin
        if (!answered) begin
          expect_answer(command, value, 1, $sformatf("with a core reset %0d core cycles into its transfer", step),
                        control);
        end
        wait_core_seen();
        reg_expect(known_address(step + 1), known_value(step + 1));
      end else begin
        discarded += !answered;
        repeat (RING_FIRST_EDGE - 1) @(posedge ring_clk);
        ring_send(next);
        expect_answer(next, known_value(step + 1), kind == RESET_BOTH,
                      $sformatf("at ring edge 3 after a %s %0d core cycles into a transfer", reset_text(kind), step),
                      control);
        if (kind == RESET_BOTH) begin
          wait_core_seen();
          reg_expect(known_address(step + 2), known_value(step + 2));
        end else if (write) begin
          reg_read(C_KEY_LO, read_back);
          if (read_back != command[47:16] && (answered || read_back != key_low)) begin
            fail($sformatf("KEY_LO reads %08h after a write of %08h met a ring reset %0d core cycles into its transfer",
                           read_back, command[47:16], step));
          end
          key_low = read_back;
        end
      end
    end
    if (kind == RESET_CORE) begin
      reg_expect(N_RESET_ERRORS, reset_before + reset_answers);
      $display("%s in each of %0d core cycles of a %s: %0d answered 0x9E, %0d cycles", reset_text(kind),
               steps, write ? "write" : "read", reset_answers, cycle - phase_start);
    end else begin
      $display("%s in each of %0d core cycles of a %s: %0d responses discarded, %0d cycles", reset_text(kind),
               steps, write ? "write" : "read", discarded, cycle - phase_start);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets. Each is held for the minimum length, 12 ring clock periods.

  localparam int RESET_FILTER_KEYS = 16;
  localparam int RESET_FILTER_SPACING = 36;
  localparam int RESET_FILTER_PHASE = 425;

  // A core reset empties the learn filter. After a reset, one pipe sends total requests, the last
  // RESET_FILTER_KEYS of them as late as possible, and the core is reset again. Those keys are then
  // presented with the same tags, each within the filter life of its first request, and every one
  // must be learned. A key every 36 cycles never waits for a credit, and a total of 16 or 32 puts
  // the keys at the start or the end of the filter's write order.
  // The filter's time counter may restart with the reset. The keys under test are therefore sent
  // from cycle 425 after the release on (modulo the life), so that an entry wrongly kept through
  // the reset would still be live when its key comes back, whichever way the counter runs.
  task automatic filter_after_reset(int pipe, int total);
    key_t keys [RESET_FILTER_KEYS];
    logic [5:0] tags [RESET_FILTER_KEYS];
    longint first [RESET_FILTER_KEYS];
    longint start;
    longint presented;
    logic [3:0] place;
    key_t key;
    longint gap_min;
    longint gap_max;
    own_sa_percent = 0;
    pump_clear();
    #($urandom_range(799) / 1000.0);
    core_reset_pulse();
    wait_sweep();
    cycles(8);

    // fillers, all sent
    start = cycle;
    for (int j = 0; j < total - RESET_FILTER_KEYS; j++) begin
      key = random_key();
      learn_at(pipe, key, $urandom_range(63), start + RESET_FILTER_SPACING * j, presented);
    end
    if (total > RESET_FILTER_KEYS) begin
      cycles(RESET_FILTER_SPACING);
      reg_expect(rep_reg(pipe, REP_LEARN_SENT), total - RESET_FILTER_KEYS);
      reg_expect(rep_reg(pipe, REP_LEARN_NO_CREDIT), 0);
    end

    // the keys under test, then a core reset right behind the last request
    while ((cycle + 2 - release_cycle) % FILTER_LIFE != RESET_FILTER_PHASE) begin
      @(posedge clk);
    end
    start = cycle + 2;
    for (int j = 0; j < RESET_FILTER_KEYS; j++) begin
      keys[j] = random_key();
      tags[j] = $urandom_range(63);
      learn_at(pipe, keys[j], tags[j], start + RESET_FILTER_SPACING * j, first[j]);
    end
    cycles(8);
    #($urandom_range(799) / 1000.0);
    core_reset_pulse();
    wait_sweep();

    // the same keys and tags again, in the same order
    start = cycle + 2;
    gap_min = FILTER_LIFE;
    gap_max = 0;
    for (int j = 0; j < RESET_FILTER_KEYS; j++) begin
      learn_at(pipe, keys[j], tags[j], start + RESET_FILTER_SPACING * j, presented);
      gap_min = presented - first[j] < gap_min ? presented - first[j] : gap_min;
      gap_max = presented - first[j] > gap_max ? presented - first[j] : gap_max;
      if (presented - first[j] >= FILTER_LIFE) begin
        fail($sformatf("pipe %0d key %015h presented again %0d cycles after its request, past the filter life",
                       pipe, keys[j], presented - first[j]));
      end
    end
    for (int j = 0; j < RESET_FILTER_KEYS; j++) begin
      wait_seen(keys[j]);
    end

    // a hit with the new destination on every pipe, and one stored position
    for (int j = 0; j < RESET_FILTER_KEYS; j++) begin
      for (int other = 0; other < 4; other++) begin
        lookup(other, keys[j]);
      end
    end
    check_stored(keys[$urandom_range(RESET_FILTER_KEYS - 1)], place);
    reg_expect(rep_reg(pipe, REP_LEARN_SENT), RESET_FILTER_KEYS);
    reg_expect(rep_reg(pipe, REP_LEARN_FILTERED), 0);
    reg_expect(rep_reg(pipe, REP_LEARN_NO_CREDIT), 0);
    $display("pipe %0d: requests %0d to %0d after a reset learned again after the next one, %0d to %0d cycles after the first request",
             pipe, total - RESET_FILTER_KEYS + 1, total, gap_min, gap_max);
  endtask

  // D3 and D6 (reset_core run), D5 (reset_core run: a core reset in each cycle of a ring transfer),
  // and the learn filter emptied by a core reset
  task automatic run_reset_core();
    logic [7:0] control;
    int length;
    int reset_errors;
    logic [15:0] address;
    logic [31:0] value;
    watchdog_cycles = 160000;
    start_up();
    background = 1;
    absent_percent = 20;
    own_sa_percent = 10;
    ring_noise_percent = 20;
    populate(3);

    // a core reset alone in mid-traffic from a random start, with accesses in the first cycle after it
    cycles($urandom_range(300));
    #($urandom_range(799) / 1000.0);
    reset_errors = 0;
    ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
    ring_cycles($urandom_range(4));
    core_reset_pulse();
    check_reset_response(C_ID, 32'hFDBC_0000, 0, control);
    reset_errors += control == CTL_ERR_RESET;
    @(negedge clk);
    ring_send(make_frame(node_address(), CTL_READ, rep_reg(2, REP_ID), '0));
    check_reset_response(rep_reg(2, REP_ID), 32'hFDB1_0002, 0, control);
    reset_errors += control == CTL_ERR_RESET;
    wait_sweep();
    reg_expect(N_STATUS, 0, 1);

    // the table is empty, and learning stores the half and pipe again
    cycles(300);
    learn_each_pipe();

    // a core reset in each ring cycle of a transfer, reads and writes
    measure_transfer(C_ID, length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      address = (offset % 2) ? C_ID : rep_reg(offset % 4, REP_ID);
      value = (offset % 2) ? 32'hFDBC_0000 : 32'hFDB1_0000 + (offset % 4);
      ring_send(make_frame(node_address(), CTL_READ, address, '0));
      ring_cycles(offset);
      #($urandom_range(4999) / 1000.0);
      core_reset_pulse();
      check_reset_response(address, value, 0, control);
      reset_errors += control == CTL_ERR_RESET;
      if (offset % 3 == 0) begin
        wait_sweep();
      end else begin
        cycles($urandom_range(200));
      end
    end
    wait_sweep();
    reg_expect(N_RESET_ERRORS, reset_errors);
    $display("%0d of %0d commands met the core in reset", reset_errors, length + 5);
    learn_each_pipe();

    // R14 (reset_core run): NODE_STATUS read in the ring cycles around both edges of a core reset
    node_status_lag();

    phase_start = cycle;
    for (int round = 0; round < 3; round++) begin
      core_reset_round(round);
    end
    $display("core resets in mid-traffic: %0d cycles", cycle - phase_start);
    phase_start = cycle;
    random_start(RESET_CORE, 4);
    $display("core resets from random starts: %0d cycles", cycle - phase_start);
    transfer_steps(RESET_CORE, 0);
    transfer_steps(RESET_CORE, 1);

    // requests sent before a core reset do not filter the same keys after it
    phase_start = cycle;
    for (int pipe = 0; pipe < 4; pipe++) begin
      filter_after_reset(pipe, RESET_FILTER_KEYS);
      filter_after_reset(pipe, 2 * RESET_FILTER_KEYS);
    end
    $display("learn filter across core resets: %0d cycles", cycle - phase_start);
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end
  endtask

  // D5 (reset_ring run): a ring reset in each cycle of a transfer; a table write taken by the core,
  // a ring reset, then a read whose response must carry the read's data
  task automatic run_reset_ring();
    logic [7:0] control;
    logic [31:0] data;
    logic [31:0] entry;
    logic [31:0] position;
    logic [80:0] response;
    bit got;
    int length;
    int completed;
    key_t key;
    logic [8:0] dest;
    logic [15:0] address;
    logic [31:0] value;
    watchdog_cycles = 160000;
    start_up();
    background = 1;
    absent_percent = 20;
    ring_noise_percent = 20;
    populate(3);

    // a ring reset alone in mid-traffic; lookups carry on untouched
    cycles($urandom_range(300));
    #($urandom_range(4999) / 1000.0);
    ring_send(make_frame(node_address(), CTL_READ, TOP_ID, '0));
    ring_cycles($urandom_range(6));
    ring_reset_pulse();
    ring_send(make_frame(node_address(), CTL_READ, TOP_ID, '0));
    ring_wait(400, got, response);
    if (got && (response[71:64] != CTL_READ_RSP || response[47:16] != 32'hFDB0_0000)) begin
      fail($sformatf("command in the first ring cycle after a ring reset answered %021h", response));
    end
    if (!got) begin
      $display("the command in the first ring cycle after the ring reset was not taken");
      ring_outstanding = 0;
    end
    reg_expect(TOP_ID, 32'hFDB0_0000);
    reg_expect(N_FCS_ERRORS, 0);

    // a node register and a core register read in each of the first ring cycles after a ring reset;
    // a frame that comes before the node's release is lost
    for (int delay = 0; delay < 6; delay++) begin
      for (int target = 0; target < 2; target++) begin
        address = target ? TOP_ID : N_STATUS;
        value = target ? 32'hFDB0_0000 : 32'h0;
        #(0.5 + $urandom_range(3999) / 1000.0);
        ring_reset_pulse();
        ring_cycles(delay);
        ring_send(make_frame(node_address(), CTL_READ, address, '0));
        ring_wait(400, got, response);
        if (!got) begin
          ring_outstanding = 0;
          if (delay >= 4) begin
            fail($sformatf("read of %04h %0d ring cycles after a ring reset was not answered", address,
                           delay));
          end
        end else if (response[71:64] != CTL_READ_RSP || response[63:48] != address ||
                     response[47:16] != value) begin
          fail($sformatf("read of %04h %0d ring cycles after a ring reset answered %021h", address, delay,
                         response));
        end
      end
    end

    // a ring reset in each ring cycle of a transfer
    measure_transfer(rep_reg(1, REP_ID), length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      ring_send(make_frame(node_address(), CTL_READ, rep_reg(1, REP_ID), '0));
      ring_cycles(offset);
      #($urandom_range(4999) / 1000.0);
      ring_reset_pulse();
      while (ring_responses.size() > 0) begin
        response = ring_responses.pop_front();
        if (response[71:64] != CTL_READ_RSP || response[63:48] != rep_reg(1, REP_ID) ||
            response[47:16] != 32'hFDB1_0001) begin
          fail($sformatf("response %021h before a ring reset", response));
        end
      end
      ring_cycles(RING_RELEASE_WINDOW + 1);
      reg_expect(TOP_ID, 32'hFDB0_0000);
      reg_expect(rep_reg(2, REP_ID), 32'hFDB1_0002);
    end

    // a table write waits in the engine across a ring reset; the next read gets its own data
    completed = 0;
    measure_transfer(C_CMD, length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      key = random_key();
      dest = $urandom_range(511);
      watch_key(key);
      set_key(key);
      reg_write(C_ENTRY, {23'b0, dest});
      ref_expect(key, {2'b10, dest});
      ref_loose(key);
      ring_send(make_frame(node_address(), CTL_WRITE, C_CMD, CMD_WRITE_KEY));
      ring_cycles(offset);
      #($urandom_range(4999) / 1000.0);
      ring_reset_pulse();
      ring_cycles(RING_RELEASE_WINDOW + 1);
      ring_responses.delete();
      reg_expect(TOP_ID, 32'hFDB0_0000);
      reg_expect(rep_reg(0, REP_ID), 32'hFDB1_0000);
      find_key(key, entry, position);
      if (entry[10]) begin
        completed++;
        if (entry[9:0] != {1'b0, dest}) begin
          fail($sformatf("write across a ring reset stored %03h", entry[10:0]));
        end
        ref_force(key, {2'b10, dest});
      end else begin
        ref_force(key, 11'b0);
      end
    end
    $display("%0d of %0d table writes were taken before the ring reset", completed, length + 3);
    if (completed == 0) begin
      fail("no table write was completed across a ring reset");
    end

    phase_start = cycle;
    for (int round = 0; round < 3; round++) begin
      ring_reset_round(round);
    end
    $display("ring resets in mid-traffic: %0d cycles", cycle - phase_start);
    phase_start = cycle;
    random_start(RESET_RING, 4);
    $display("ring resets from random starts: %0d cycles", cycle - phase_start);
    transfer_steps(RESET_RING, 0);
    transfer_steps(RESET_RING, 1);
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end
  endtask

  // both resets together, from random starts and in each ring cycle of a transfer
  task automatic run_reset_both();
    logic [7:0] control;
    logic [80:0] response;
    bit got;
    bit flight_answered;
    int length;
    watchdog_cycles = 200000;
    // R13 (reset_both run): power-up from random contents with both resets at the minimum length
    power_up_random();
    background = 1;
    absent_percent = 20;
    ring_noise_percent = 20;
    populate(2);

    for (int round = 0; round < 3; round++) begin
      cycles($urandom_range(400));
      #($urandom_range(4999) / 1000.0);
      ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
      ring_cycles($urandom_range(8));
      both_reset_pulse();
      ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
      ring_wait(3000, got, response);
      if (got && !(response[71:64] == CTL_ERR_RESET ||
                   (response[71:64] == CTL_READ_RSP && response[47:16] == 32'hFDBC_0000))) begin
        fail($sformatf("command in the first cycle after both resets answered %021h", response));
      end
      if (!got) begin
        ring_outstanding = 0;
      end
      wait_sweep();
      reg_expect_settled(C_ID, 32'hFDBC_0000);
      reg_expect(N_STATUS, 0, 1);
      populate(1);
    end

    measure_transfer(C_ID, length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      ring_send(make_frame(node_address(), CTL_READ, C_ID, '0));
      ring_cycles(offset);
      #($urandom_range(4999) / 1000.0);
      ring_responses.delete();
      both_reset_pulse();
      ring_cycles(RING_RELEASE_WINDOW + 1);
      reg_expect_settled(TOP_ID, 32'hFDB0_0000);
      if (offset % 4 == 0) begin
        wait_sweep();
      end
    end
    wait_sweep();
    reg_expect(C_ID, 32'hFDBC_0000);
    learn_each_pipe();

    // frames and keys at the first edges after both releases
    phase_start = cycle;
    for (int round = 0; round < 2; round++) begin
      for (int pipe = 0; pipe < 4; pipe++) begin
        obey_hold[pipe] = 0;
      end
      cycles($urandom_range(100, 400));
      ring_first_frames(round, 1, 0, '0, '0, 0, flight_answered);
      wait_sweep();
      wait_core_seen();
      expect_core_reset_state();
      learn_each_pipe();
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = 1;
    end
    $display("first accesses after both resets: %0d cycles", cycle - phase_start);
    phase_start = cycle;
    random_start(RESET_BOTH, 4);
    $display("both resets from random starts: %0d cycles", cycle - phase_start);
    transfer_steps(RESET_BOTH, 0);
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      replica_counters_check(pipe);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // R10 (counter_clear run): every counter of the engine and the ring node is cleared at the edge at
  // which it counts an event, where the event is kept, and one edge later, where it is lost.
  //
  // Engine events are placed by the slot cycle S of upd_west_o, which follows a held top-level
  // cycle h in h+1. For an operation selected in S+2, LEARN_TAKEN counts at the edge ending S+3
  // and the other counters at the edge ending S+10, and ERR_INJ bit 2 clears at the edge ending
  // S+11. A write on the engine's rb_req_i in cycle r acts at the edge ending r+1, and every timed
  // frame reaches rb_req_i in the cycle that the ring run measured.

  localparam int TAKEN_EDGE = 3;
  localparam int DECIDE_EDGE = 10;
  localparam int BUILD_EDGE = 11;
  localparam int SECOND_DECIDE_EDGE = 19;
  localparam int FIRST_SLOT = 292;
  localparam logic [7:0] FULL_BUCKET = 8'd200;
  localparam logic [7:0] MASTER_BUCKET = 8'd201;

  bit counter_clear_after = 0;

  function automatic bit engine_slot(longint at);
    return ((at - hold_last_high - 3) % SLOT_PERIOD + SLOT_PERIOD) % SLOT_PERIOD == 0;
  endfunction

  // the timed ring cycle whose write acts at the given edge, or -1
  function automatic longint ring_for(longint clear_edge);
    longint offset;
    offset = clear_edge - 1 - timing_request;
    if (offset % 25 != 0) begin
      return -1;
    end
    return timing_ring + 4 * offset / 25;
  endfunction

  function automatic key_t fresh_key();
    key_t key;
    key = random_key();
    while (bucket_of(key) inside {FULL_BUCKET, MASTER_BUCKET} || tab.exists(key)) begin
      key = random_key();
    end
    return key;
  endfunction

  // the first timed ring cycle whose write acts at edge S + offset, for a slot S from earliest on
  task automatic plan_clear(int offset, longint earliest, output longint slot, output longint ring);
    ring = next_timed_ring();
    slot = request_cycle(ring) + 1 - offset;
    while (slot < earliest || !engine_slot(slot)) begin
      ring += 4;
      slot = request_cycle(ring) + 1 - offset;
    end
  endtask

  // Clears a counter in the given ring cycle and reads it at the next timed one. The read holds the
  // events from the clear's own edge to the edge ending its request cycle.
  task automatic timed_clear(string name, logic [15:0] address, longint ring, longint events[$]);
    logic [31:0] echo;
    logic [31:0] value;
    longint clear_edge;
    longint read_ring;
    longint read_request;
    int expected;
    clear_edge = request_cycle(ring) + 1;
    timed_access(ring, 1, address, $urandom(), echo);
    read_ring = next_timed_ring();
    timed_access(read_ring, 0, address, '0, value);
    read_request = request_cycle(read_ring);
    expected = count_in(events, clear_edge, read_request);
    $display("%s: event at edge %0d, cleared at %0d, read at %0d: %0d, expected %0d", name, events[0],
             clear_edge, read_request, value, expected);
    if (value != expected) begin
      fail($sformatf("%s reads %0d after a clear at edge %0d with an event at edge %0d, expected %0d",
                     name, value, clear_edge, events[0], expected));
    end
  endtask

  // One source lookup on pipe 0 in S-20, which the engine takes in S+2 and decides in S+9.
  task automatic learn_clear(string name, logic [15:0] address, int edge_offset, int shift, key_t key,
                             logic [5:0] tag, bit stored);
    longint slot;
    longint ring;
    longint events[$];
    plan_clear(edge_offset + shift, cycle + 64, slot, ring);
    if (stored) begin
      ref_expect(key, {1'b1, 1'b0, dest_of(0, tag)});
    end
    schedule_key(0, slot - 20, key, tag);
    events.push_back(slot + edge_offset);
    timed_clear(name, address, ring, events);
  endtask

  // Pipe 1 learns a key in the period before S, and pipe 0 asks for it in S-20, before the record
  // reaches the replicas. The engine takes the second request in S+2, while the key is in flight.
  task automatic in_flight_clear(int shift);
    longint slot;
    longint ring;
    longint events[$];
    key_t key;
    logic [5:0] tag;
    key = fresh_key();
    tag = $urandom_range(63);
    plan_clear(DECIDE_EDGE + shift, cycle + 96, slot, ring);
    ref_expect(key, {1'b1, 1'b0, dest_of(1, tag)});
    schedule_key(1, slot - SLOT_PERIOD - 20, key, tag);
    schedule_key(0, slot - 20, key, tag);
    events.push_back(slot + DECIDE_EDGE);
    timed_clear("LEARN_IN_FLIGHT", C_LEARN_IN_FLIGHT, ring, events);
  endtask

  task automatic refreshes_clear_edge(int shift);
    longint slot;
    longint ring;
    longint events[$];
    plan_clear(DECIDE_EDGE + shift, cycle + 64, slot, ring);
    for (int period = 0; period < 24; period++) begin
      events.push_back(slot + DECIDE_EDGE + period * SLOT_PERIOD);
    end
    timed_clear("REFRESHES", C_REFRESHES, ring, events);
  endtask

  // A learn that finds FULL_BUCKET full sends no record, so a refresh follows it in the same period
  // and counts at the edge ending S+19. Every later period of the idle engine is a refresh again.
  task automatic late_refresh_clear(int shift);
    longint slot;
    longint ring;
    longint events[$];
    plan_clear(SECOND_DECIDE_EDGE + shift, cycle + 64, slot, ring);
    schedule_key(0, slot - 20, key_in_bucket(FULL_BUCKET, random_residual()), $urandom_range(63));
    events.push_back(slot + SECOND_DECIDE_EDGE);
    for (int period = 1; period < 24; period++) begin
      events.push_back(slot + DECIDE_EDGE + period * SLOT_PERIOD);
    end
    timed_clear("REFRESHES after a learn without record", C_REFRESHES, ring, events);
  endtask

  // ERR_INJ bits 3 and 2, armed between the build of the last refresh and S+10, so that the insert
  // of a key into MASTER_BUCKET in that period writes its master way with bad parity.
  task automatic master_word_bad(output key_t key);
    longint slot;
    longint ring;
    logic [31:0] echo;
    logic [5:0] tag;
    key = key_in_bucket(MASTER_BUCKET, random_residual());
    tag = $urandom_range(63);
    plan_clear(-5, cycle + 64, slot, ring);
    ref_expect(key, {1'b1, 1'b0, dest_of(0, tag)});
    schedule_key(0, slot - 20, key, tag);
    timed_access(ring, 1, C_ERR_INJ, 32'hC, echo);
    reg_expect(C_ERR_INJ, 32'h8);
  endtask

  task automatic engine_counters_clear();
    key_t key;
    key_t learned[$];
    key_t bad_key;
    logic [5:0] tag;
    for (int shift = 0; shift < 2; shift++) begin
      refreshes_clear_edge(shift);
    end
    for (int shift = 0; shift < 2; shift++) begin
      learn_clear("LEARN_TAKEN", C_LEARN_TAKEN, TAKEN_EDGE, shift, fresh_key(), $urandom_range(63), 1);
    end
    for (int shift = 0; shift < 2; shift++) begin
      key = fresh_key();
      learned.push_back(key);
      learn_clear("INSERTS", C_INSERTS, DECIDE_EDGE, shift, key, $urandom_range(63), 1);
    end
    foreach (learned[i]) begin
      wait_seen(learned[i]);
    end

    // a station move on pipe 0: the key learned with one tag, asked for with another
    for (int shift = 0; shift < 2; shift++) begin
      tag = ref_last(learned[shift]);
      learn_clear("MODIFIES", C_MODIFIES, DECIDE_EDGE, shift, learned[shift], tag + 6'd1, 1);
    end
    for (int shift = 0; shift < 2; shift++) begin
      in_flight_clear(shift);
    end

    // eight ways of FULL_BUCKET, then its two hops, then two learns that find it full
    learned.delete();
    for (int way = 0; way < 8; way++) begin
      key = key_in_bucket(FULL_BUCKET, random_residual());
      learned.push_back(key);
      learn(way % 4, key, $urandom_range(63));
    end
    foreach (learned[i]) begin
      wait_seen(learned[i]);
    end
    for (int shift = 0; shift < 2; shift++) begin
      learn_clear("SPILLS", C_SPILLS, DECIDE_EDGE, shift, key_in_bucket(FULL_BUCKET, random_residual()),
                  $urandom_range(63), 1);
    end
    for (int shift = 0; shift < 2; shift++) begin
      learn_clear("LEARN_FULL", C_LEARN_FULL, DECIDE_EDGE, shift,
                  key_in_bucket(FULL_BUCKET, random_residual()), $urandom_range(63), 0);
    end
    for (int shift = 0; shift < 2; shift++) begin
      late_refresh_clear(shift);
    end

    // every later learn into MASTER_BUCKET reads the bad master way
    master_word_bad(bad_key);
    for (int shift = 0; shift < 2; shift++) begin
      learn_clear("MASTER_PARITY", C_MASTER_PARITY, DECIDE_EDGE, shift,
                  key_in_bucket(MASTER_BUCKET, random_residual()), $urandom_range(63), 1);
    end
    reg_expect(C_PROMOTES, 0);
  endtask

  // A flush walk over a table that holds only the keys placed for it. The walk starts in period P
  // at bucket 0, and learns alternate with its steps. Key A of pipe 0 is learned in P+1, and pipe 0
  // asks for it again after the first record has cleared the filters and before A's record is
  // applied. That request waits behind one of pipe 1 (P+3) and is taken in P+5, where it finds A
  // with its own destination (LEARN_SAME). From P+6 on the walk takes bucket j in P+3+j, and a
  // bucket with one learned key sends one record, counted in FLUSH_RECORDS and DELETES.
  task automatic walk_clear(int shift);
    longint same_slot;
    longint same_ring;
    longint start_slot;
    longint flush_ring;
    longint records[$];
    longint record_edge;
    longint same_events[$];
    key_t keys[$];
    key_t key;
    logic [5:0] tag;
    logic [31:0] echo;
    logic [31:0] status;
    int buckets[$];
    int bucket;
    plan_clear(DECIDE_EDGE + shift, cycle + 2500, same_slot, same_ring);
    start_slot = same_slot - 5 * SLOT_PERIOD;
    flush_ring = same_ring;
    while (request_cycle(flush_ring) > start_slot) begin
      flush_ring -= 4;
    end

    // A in bucket 5, the pipe 1 key in bucket 7, and two buckets whose records' clears are timed
    buckets = '{5, 7};
    bucket = 16;
    while (ring_for(start_slot + (3 + bucket) * SLOT_PERIOD + DECIDE_EDGE + shift) < 0) begin
      bucket++;
    end
    buckets.push_back(bucket);
    bucket += 12;
    while (ring_for(start_slot + (3 + bucket) * SLOT_PERIOD + DECIDE_EDGE + shift) < 0) begin
      bucket++;
    end
    buckets.push_back(bucket);
    foreach (buckets[i]) begin
      keys.push_back(key_in_bucket(buckets[i], random_residual()));
    end
    records.push_back(start_slot + DECIDE_EDGE);
    foreach (buckets[i]) begin
      records.push_back(start_slot + (3 + buckets[i]) * SLOT_PERIOD + DECIDE_EDGE);
    end

    for (int i = 2; i < 4; i++) begin
      learn(i, keys[i], $urandom_range(63));
    end
    for (int i = 2; i < 4; i++) begin
      wait_seen(keys[i]);
      ref_loose(keys[i]);
    end
    tag = $urandom_range(63);
    ref_expect(keys[0], {1'b1, 1'b0, dest_of(0, tag)});
    ref_loose(keys[0]);
    schedule_key(0, start_slot + 10, keys[0], tag);
    schedule_key(0, start_slot + SLOT_PERIOD + 10, keys[0], tag);
    tag = $urandom_range(63);
    ref_expect(keys[1], {1'b1, 1'b0, dest_of(1, tag)});
    ref_loose(keys[1]);
    schedule_key(1, start_slot + SLOT_PERIOD + 10, keys[1], tag);

    timed_access(flush_ring, 1, C_CMD, CMD_FLUSH, echo);
    same_events.push_back(same_slot + DECIDE_EDGE);
    timed_clear("LEARN_SAME", C_LEARN_SAME, same_ring, same_events);
    record_edge = records[3];
    timed_clear("FLUSH_RECORDS", C_FLUSH_RECORDS, ring_for(record_edge + shift), records[3:$]);
    record_edge = records[4];
    timed_clear("DELETES", C_DELETES, ring_for(record_edge + shift), records[4:$]);

    status = 32'h4;
    while (status[2]) begin
      cycles(8 * SLOT_PERIOD);
      reg_read(C_STATUS, status);
    end
    foreach (keys[i]) begin
      ref_force(keys[i], 11'b0);
    end
  endtask

  // ERR_INJ after a core reset. The first record, the refresh of bucket 0 way 0, is built in S0+10
  // and carries an injection for pipe 1 armed during the sweep, and bit 2 clears at the edge ending
  // S0+11. A write that arms pipe 2 at that edge wins, so the next record, the refresh of way 1,
  // carries an injection for pipe 2. A write one edge earlier comes after the first record was
  // built and is cleared with it. Bucket 0 then gives error results on pipe 1, and on pipe 2 only
  // when the second arming held.
  task automatic inject_at_clear(int shift);
    longint ring;
    longint write_edge;
    longint first_slot;
    longint release_at;
    key_t probe;
    logic [7:0] control;
    logic [31:0] echo;
    ring = next_timed_ring() + 80;
    forever begin
      write_edge = request_cycle(ring) + 1;
      first_slot = write_edge - BUILD_EDGE + shift;
      release_at = first_slot - FIRST_SLOT;
      if (release_at - 80 > cycle) begin
        break;
      end
      ring += 4;
    end

    // core reset, released at a falling edge of clk
    while (cycle < release_at - 75) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    ref_clear_all();
    #(RESET_NS);
    rst_n = 1'b1;
    note_release();
    if (release_cycle != release_at || release_on_edge) begin
      fail($sformatf("core released in cycle %0d, planned %0d", release_cycle, release_at));
    end
    cycles(40);
    control = CTL_ERR_RESET;
    while (control == CTL_ERR_RESET) begin
      ring_access(1, C_ERR_INJ, 32'h5, control, echo);
    end
    timed_access(ring, 1, C_ERR_INJ, 32'h6, echo);
    wait_sweep();
    if (!engine_slot(first_slot)) begin
      fail($sformatf("the first slot after the release at %0d is not in cycle %0d", release_at, first_slot));
    end

    for (int pipe = 1; pipe < 3; pipe++) begin
      parity_pipe[pipe] = 1;
      parity_count[pipe] = 0;
      parity_bucket_valid[pipe] = 0;
    end
    while (cycle < first_slot + 3 * SLOT_PERIOD) begin
      @(posedge clk);
    end
    probe = key_in_bucket(8'd0, random_residual());
    for (int count = 0; count < 40; count++) begin
      lookup(1, probe);
      lookup(2, probe);
    end
    drain();
    $display("ERR_INJ armed at edge %0d, bit 2 cleared at %0d: %0d error results on pipe 1, %0d on pipe 2",
             write_edge, first_slot + BUILD_EDGE, parity_count[1], parity_count[2]);
    if (parity_count[1] == 0) begin
      fail("the first record after the release carried no injection for pipe 1");
    end
    if ((parity_count[2] > 0) != (shift == 0)) begin
      fail($sformatf("ERR_INJ written at edge %0d, with bit 2 clearing at %0d: %0d error results on pipe 2, expected %s",
                     write_edge, first_slot + BUILD_EDGE, parity_count[2], shift == 0 ? "some" : "none"));
    end
    reg_expect(C_ERR_INJ, 32'h2);
  endtask

  // Ring node counters, from frames in consecutive ring cycles. A write taken in ring cycle t clears
  // at the edge ending t+1, where an event of the frame of t+1 is counted and kept. No frame can count
  // at the edge ending t, which carries the write itself. The latest bad FCS before the clear is in
  // t-1, and the latest busy drop in t-2, because the node must be idle again to take the write.
  task automatic node_clear(string name, logic [15:0] address, logic [80:0] frames[$], int responses,
                            int expected);
    int value;
    ring_lenient = 1;
    ring_cycles(4);
    ring_responses.delete();
    foreach (frames[i]) begin
      ring_tx_queue.push_back(frames[i]);
    end
    ring_cycles(frames.size() + 40);
    if (ring_responses.size() != responses) begin
      fail($sformatf("%s: %0d responses to %0d frames, expected %0d", name, ring_responses.size(),
                     frames.size(), responses));
    end
    ring_responses.delete();
    ring_outstanding = 0;
    ring_lenient = 0;
    read_counter(address, value);
    $display("%s reads %0d, expected %0d", name, value, expected);
    if (value != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
    end
  endtask

  function automatic logic [80:0] node_command(bit write, logic [15:0] address);
    return make_frame(node_address(), write ? CTL_WRITE : CTL_READ, address, write ? $urandom() : 32'h0);
  endfunction

  function automatic logic [80:0] bad_fcs();
    logic [80:0] frame;
    frame = node_command(0, N_STATUS);
    frame[0] = ~frame[0];
    return frame;
  endfunction

  task automatic node_counters_clear();
    logic [80:0] frames[$];
    frames = '{bad_fcs(), bad_fcs(), node_command(1, N_FCS_ERRORS)};
    node_clear("FCS_ERRORS, bad FCS in t-1", N_FCS_ERRORS, frames, 1, 0);
    frames = '{node_command(1, N_FCS_ERRORS), bad_fcs()};
    node_clear("FCS_ERRORS, bad FCS in t+1", N_FCS_ERRORS, frames, 1, 1);
    frames = '{node_command(0, N_STATUS), node_command(0, N_STATUS), 81'b0, node_command(1, N_BUSY_DROPS)};
    node_clear("BUSY_DROPS, busy drop in t-2", N_BUSY_DROPS, frames, 2, 0);
    frames = '{node_command(1, N_BUSY_DROPS), node_command(0, N_STATUS)};
    node_clear("BUSY_DROPS, busy drop in t+1", N_BUSY_DROPS, frames, 1, 1);
  endtask

  task automatic counter_clear_checks();
    watchdog_cycles = cycle + 150000;
    ring_noise_percent = 0;
    ring_idle_noise = 0;
    own_sa_percent = 0;
    background = 0;
    drain();
    measure_ring_timing();
    node_counters_clear();

    for (int shift = 0; shift < 2; shift++) begin
      inject_at_clear(shift);
    end

    // a clean table, which also repairs the replicas' bad words
    core_reset_pulse();
    wait_sweep();
    for (int pipe = 0; pipe < 4; pipe++) begin
      parity_pipe[pipe] = 0;
      parity_bucket_valid[pipe] = 0;
    end
    background = 1;
    absent_percent = 20;
    engine_counters_clear();
    core_reset_pulse();
    wait_sweep();
    for (int shift = 0; shift < 2; shift++) begin
      walk_clear(shift);
    end
    drain();
  endtask

  task automatic measure_ring_timing();
    if (timing_ring >= 0) begin
      return;
    end
    measure_request_cycle(fresh_key());
    stream_on[0] = 0;
    count_log_on = 0;
    lookup_edges.delete();
    hit_edges.delete();
    error_edges.delete();
    held_edges.delete();
    slot_cycles.delete();
    cycles(20);
  endtask

  task automatic run_counter_clear();
    start_up();
    counter_clear_checks();
  endtask

  // ---------------------------------------------------------------------------------------------
  // R8 (parity run): the master word of a free overflow entry goes bad. ERR_INJ bits 3 and 2 act
  // in the period of the pointer step just before the refresh of bank 0 at one address, and the
  // pointer step writes no entry word, so that refresh writes the master word with bad parity. The
  // next pass counts the word once and, since the free map holds the entry free, writes zero, so
  // the pass after it finds a good word.

  localparam int FREE_WORD_FIRST_INDEX = 8;

  logic [7:0] free_word_index;
  int         free_word_step = -1;

  // waits until REFRESHES reads at least the target
  task automatic wait_refreshes(int target);
    int refreshes;
    read_counter(C_REFRESHES, refreshes);
    while (refreshes < target) begin
      cycles((target - refreshes) * SLOT_PERIOD / 2 + 16);
      read_counter(C_REFRESHES, refreshes);
    end
  endtask

  task automatic free_word_inject();
    longint ring;
    longint last_slot;
    longint target_slot;
    longint arm_edge;
    logic [31:0] value;
    logic [31:0] echo;
    int count;
    int index;
    reg_expect(C_OVF0_FREE, 256);
    reg_expect(C_MASTER_PARITY, 0);

    // an idle engine refreshes in every period, and a count read in cycle r holds the refreshes
    // of the slots up to r-10
    ring = next_timed_ring();
    timed_access(ring, 0, C_REFRESHES, '0, value);
    count = value;
    last_slot = request_cycle(ring) - DECIDE_EDGE;
    while (!engine_slot(last_slot)) begin
      last_slot--;
    end

    // the next bank 0 refresh that leaves time to arm
    index = FREE_WORD_FIRST_INDEX;
    target_slot = last_slot + longint'(11 * index + 9 - count + 1) * SLOT_PERIOD;
    while (target_slot < cycle + 200) begin
      index++;
      target_slot = last_slot + longint'(11 * index + 9 - count + 1) * SLOT_PERIOD;
    end
    ring = next_timed_ring();
    arm_edge = request_cycle(ring) + 1;
    while (arm_edge < target_slot - 24) begin
      ring += 4;
      arm_edge = request_cycle(ring) + 1;
    end
    timed_access(ring, 1, C_ERR_INJ, 32'hC, echo);
    while (cycle < target_slot + BUILD_EDGE + 4) begin
      @(posedge clk);
    end
    reg_expect(C_ERR_INJ, 32'h8);
    reg_write(C_ERR_INJ, 32'h0);
    reg_expect(C_OVF0_FREE, 256);
    reg_expect(C_MASTER_PARITY, 0);
    free_word_index = 8'(index);
    free_word_step = 11 * index + 9;
    $display("free overflow word: ERR_INJ 0xC acts at edge %0d, refresh step %0d (bank 0 index %0d) in slot %0d",
             arm_edge, free_word_step, index, target_slot);
  endtask

  // The first pass after the injection, with MASTER_PARITY cleared while no other bad word lies
  // between the refresh and that step.
  task automatic free_word_first_pass();
    int target;
    int refreshes;
    int parity;
    int free_before;
    int free_after;
    logic [31:0] error;
    target = REFRESH_ROUND + free_word_step + 1;
    read_counter(C_OVF0_FREE, free_before);
    reg_write(C_MASTER_PARITY, 0);
    read_counter(C_REFRESHES, refreshes);
    if (refreshes >= target) begin
      fail($sformatf("REFRESHES %0d when MASTER_PARITY was cleared, past the first pass over bank 0 index %0d",
                     refreshes, free_word_index));
      return;
    end
    wait_refreshes(target);
    read_counter(C_MASTER_PARITY, parity);
    reg_read(C_MASTER_ERR, error);
    read_counter(C_OVF0_FREE, free_after);
    $display("first pass over the bad free word: MASTER_PARITY %0d, MASTER_ERR %08h, OVF0_FREE %0d before and %0d after",
             parity, error, free_before, free_after);
    if (parity != 1 || error != {1'b1, 19'b0, 4'd8, free_word_index}) begin
      fail($sformatf("after the first pass over bank 0 index %0d: MASTER_PARITY %0d and MASTER_ERR %08h, expected 1 and %08h",
                     free_word_index, parity, error, {1'b1, 19'b0, 4'd8, free_word_index}));
    end
    if (free_after != free_before) begin
      fail($sformatf("OVF0_FREE went from %0d to %0d over the refresh of a free entry", free_before, free_after));
    end
  endtask

  // The second pass reads a good word: neither MASTER_PARITY nor MASTER_ERR changes across it.
  task automatic free_word_next_pass();
    int target;
    int refreshes;
    int parity_before;
    int parity_after;
    int free_before;
    int free_after;
    logic [31:0] error_before;
    logic [31:0] error_after;
    target = 2 * REFRESH_ROUND + free_word_step + 1;
    wait_refreshes(target - 24);
    read_counter(C_MASTER_PARITY, parity_before);
    reg_read(C_MASTER_ERR, error_before);
    read_counter(C_OVF0_FREE, free_before);
    read_counter(C_REFRESHES, refreshes);
    if (refreshes >= target) begin
      fail($sformatf("REFRESHES %0d before the second pass over bank 0 index %0d, which was step %0d",
                     refreshes, free_word_index, target - 1));
      return;
    end
    wait_refreshes(target);
    read_counter(C_MASTER_PARITY, parity_after);
    reg_read(C_MASTER_ERR, error_after);
    read_counter(C_OVF0_FREE, free_after);
    $display("second pass over bank 0 index %0d: MASTER_PARITY %0d before and %0d after, MASTER_ERR %08h and %08h, OVF0_FREE %0d and %0d",
             free_word_index, parity_before, parity_after, error_before, error_after, free_before, free_after);
    if (parity_after != parity_before || error_after != error_before) begin
      fail($sformatf("the second pass over bank 0 index %0d found it bad again (MASTER_PARITY %0d to %0d, MASTER_ERR %08h)",
                     free_word_index, parity_before, parity_after, error_after));
    end
    if (free_after != free_before) begin
      fail($sformatf("OVF0_FREE went from %0d to %0d over the second pass", free_before, free_after));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // R9 (parity run): bucket 17 holds eight good ways, key A through hop 0 and key B through hop 1,
  // and both overflow words are bad in the master alone, from ERR_INJ bit 3 on the two spills. A
  // DELETE_KEY or WRITE_KEY of B finds no key and rewrites hop 0's word, and engine STATUS bit 3
  // tells the CPU. The CPU then deletes a key that is not in the bucket until the bit stays clear,
  // and repeats its own command.
  //
  // Spills take the lowest free entry of their bank, so five full buckets at the top of the table
  // first hold bank 0 entries 0 to 4 and bank 1 entries 0 and 1. A and B then land at bank 0 index 5
  // and bank 1 index 2, and those seven hops are deleted again, so that only A and B stay in the
  // banks. An entry freed at the wrong index then shows in the indices of the second start or in
  // the free counts. Bank 0 index 8 holds the bad free word of R8 meanwhile and is never reached.

  localparam logic [7:0] REWRITE_BUCKET = 8'd17;
  localparam int STATUS_REWRITE = 3;
  localparam int FILLER_BUCKETS = 5;
  localparam int FILLER_SECOND_HOPS = 2;
  localparam logic [7:0] FILLER_FIRST_BUCKET = 8'd250;

  // a WRITE_KEY or DELETE_KEY that rewrites a bad word is answered without the error bit
  localparam logic [7:0] REWRITE_ANSWER = CTL_WRITE_RSP;

  // a learn on pipe 0 whose spill writes its master word with bad parity
  task automatic learn_master_bad(key_t key, logic [5:0] tag);
    longint slot;
    longint ring;
    logic [31:0] echo;
    plan_clear(-5, cycle + 64, slot, ring);
    ref_expect(key, {1'b1, 1'b0, dest_of(0, tag)});
    schedule_key(0, slot - 20, key, tag);
    timed_access(ring, 1, C_ERR_INJ, 32'hC, echo);
    reg_expect(C_ERR_INJ, 32'h8);
    reg_write(C_ERR_INJ, 32'h0);
    while (cycle < slot + 2 * SLOT_PERIOD) begin
      @(posedge clk);
    end
    ref_settle(key);
  endtask

  // one lookup of the key on every pipe, answered in answer_error and answer_value
  task automatic look_up_all(key_t key);
    longint asked;
    bit done;
    asked = cycle;
    for (int pipe = 0; pipe < 4; pipe++) begin
      lookup(pipe, key);
    end
    done = 0;
    for (int count = 0; count < 200 && !done; count++) begin
      @(posedge clk);
      done = 1;
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (answer_key[pipe] != key || answer_cycle[pipe] < asked) begin
          done = 0;
        end
      end
    end
    if (!done) begin
      fail($sformatf("key %015h was not answered on every pipe", key));
    end
  endtask

  function automatic string answers_text();
    string text;
    text = "";
    for (int pipe = 0; pipe < 4; pipe++) begin
      text = {text, pipe == 0 ? "" : ", ", answer_error[pipe] ? "error" : value_text(answer_value[pipe])};
    end
    return text;
  endfunction

  function automatic bit all_answers(bit error, value_t value);
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (answer_error[pipe] != error || (!error && answer_value[pipe] != value)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic expect_rewrite_flag(bit expected, string what);
    logic [31:0] status;
    reg_read(C_STATUS, status);
    if (status[STATUS_REWRITE] != expected) begin
      fail($sformatf("engine STATUS %08h after %s, bit 3 must be %0d", status, what, expected));
    end
  endtask

  // the CPU's recovery, with the answers of its deletes packed from bits 7:0 up
  task automatic rewrite_recovery(key_t absent, output int deletes, output logic [31:0] answers);
    logic [31:0] status;
    logic [7:0] control;
    deletes = 0;
    answers = '0;
    reg_read(C_STATUS, status);
    while (status[STATUS_REWRITE] && deletes < 4) begin
      do_set_key(absent);
      central_command(CMD_DELETE_KEY, control);
      answers[8 * deletes +: 8] = control;
      deletes++;
      reg_read(C_STATUS, status);
    end
    if (status[STATUS_REWRITE]) begin
      fail("STATUS bit 3 still set after four deletes of a key that is not in the bucket");
    end
  endtask

  // A and B spilled over eight good ways, both bad in the master, and found on every pipe. A read
  // of the bucket gives hop 0 in MASTER_ERR, the first bad word, so A's index is read here and B's
  // once hop 0 is gone.
  task automatic bad_hop_start(key_t first, key_t second, logic [5:0] tags [2], output logic [7:0] index);
    logic [31:0] error;
    logic [31:0] entry;
    logic [7:0] control;
    key_t key_back;
    key_t fillers[$];
    string found [2];

    // the filler hops, then A and B
    reg_expect(C_OVF0_FREE, 256);
    reg_expect(C_OVF1_FREE, 256);
    for (int hop = 0; hop < FILLER_BUCKETS + FILLER_SECOND_HOPS; hop++) begin
      fillers.push_back(key_in_bucket(FILLER_FIRST_BUCKET + 8'(hop % FILLER_BUCKETS), random_residual()));
      pump_add(hop % 4, fillers[hop], $urandom_range(63));
    end
    pump_gap = 64;
    pump_run(20000);
    pump_clear();
    reg_expect(C_OVF0_FREE, 256 - FILLER_BUCKETS);
    reg_expect(C_OVF1_FREE, 256 - FILLER_SECOND_HOPS);
    learn_master_bad(first, tags[0]);
    learn_master_bad(second, tags[1]);
    foreach (fillers[hop]) begin
      do_delete_key(fillers[hop]);
    end
    for (int hop = 0; hop < 2; hop++) begin
      read_position(REWRITE_BUCKET, 4'(8 + hop), key_back, entry, control);
      reg_read(C_MASTER_ERR, error);
      if (control != CTL_ERR_REG || !error[31] || error[11:8] != 4'd8) begin
        fail($sformatf("READ_POS of hop %0d of bucket %0d answered %02h, MASTER_ERR %08h: the spills are not bad in the master",
                       hop, REWRITE_BUCKET, control, error));
      end
    end
    index = error[7:0];
    if (index != FILLER_BUCKETS) begin
      fail($sformatf("A spilled to bank 0 index %0d, the lowest free one was %0d", index, FILLER_BUCKETS));
    end
    reg_expect(C_OVF0_FREE, 255);
    reg_expect(C_OVF1_FREE, 255);
    look_up_all(first);
    found[0] = answers_text();
    look_up_all(second);
    found[1] = answers_text();
    $display("bucket %0d: eight ways, A at bank 0 index %0d and B through hop 1, both bad in the master; A on pipes 0 to 3: %s; B: %s",
             REWRITE_BUCKET, index, found[0], found[1]);
  endtask

  task automatic bad_hop_rewrites();
    key_t ways[$];
    key_t first;
    key_t second;
    key_t absent;
    logic [5:0] tags [2];
    logic [7:0] indices [2];
    logic [7:0] indices_again [2];
    logic [31:0] error;
    logic [7:0] control;
    logic [7:0] repeated;
    logic [31:0] status;
    logic [31:0] status_repeated;
    logic [31:0] answers;
    logic [31:0] entry;
    logic [31:0] position;
    logic [8:0] dest;
    int deletes;
    int free [2];
    value_t value;
    string found;
    for (int way = 0; way < 8 * (FILLER_BUCKETS + 1); way++) begin
      ways.push_back(key_in_bucket(way < 8 ? REWRITE_BUCKET : FILLER_FIRST_BUCKET + 8'(way / 8 - 1),
                                   random_residual()));
      pump_add(way % 4, ways[way], $urandom_range(63));
    end
    pump_gap = 64;
    pump_run(20000);
    pump_clear();
    first = key_in_bucket(REWRITE_BUCKET, random_residual());
    second = key_in_bucket(REWRITE_BUCKET, random_residual());
    absent = key_in_bucket(REWRITE_BUCKET, random_residual());
    tags[0] = $urandom_range(63);
    tags[1] = $urandom_range(63);
    bad_hop_start(first, second, tags, indices[0]);

    // DELETE_KEY of B clears hop 0, so the replicas lose A and keep B
    value = ref_last(second);
    ref_expect(first, 11'b0);
    do_set_key(second);
    central_command(CMD_DELETE_KEY, control);
    ref_settle(first);
    reg_read(C_STATUS, status);
    look_up_all(second);
    $display("DELETE_KEY of B answered %02h, engine STATUS %08h; B on pipes 0 to 3: %s", control, status,
             answers_text());
    if (control != REWRITE_ANSWER) begin
      fail($sformatf("DELETE_KEY of B over two bad hops answered %02h, expected %02h", control, REWRITE_ANSWER));
    end
    if (!status[STATUS_REWRITE]) begin
      fail($sformatf("engine STATUS %08h after a DELETE_KEY that rewrote a bad word, bit 3 must be set", status));
    end
    if (!all_answers(0, value)) begin
      fail($sformatf("B must still be found on every pipe after the DELETE_KEY, with %s", value_text(value)));
    end
    look_up_all(first);

    // recovery clears hop 1, and the repeated DELETE_KEY finds no B
    ref_expect(second, 11'b0);
    rewrite_recovery(absent, deletes, answers);
    repeated = '0;
    status_repeated = '0;
    if (deletes > 0) begin
      do_set_key(second);
      central_command(CMD_DELETE_KEY, repeated);
      reg_read(C_STATUS, status_repeated);
    end
    ref_settle(second);
    look_up_all(second);
    found = answers_text();
    reg_read(C_MASTER_ERR, error);
    indices[1] = error[7:0];
    read_counter(C_OVF0_FREE, free[0]);
    read_counter(C_OVF1_FREE, free[1]);
    $display("recovery: %0d deletes of an absent key answered %04h, the repeated DELETE_KEY of B %02h with STATUS %08h; B on pipes 0 to 3: %s; MASTER_ERR %08h (B at bank 1 index %0d); OVF0_FREE %0d, OVF1_FREE %0d",
             deletes, answers[15:0], repeated, status_repeated, found, error, indices[1], free[0], free[1]);
    if (error != {1'b1, 19'b0, 4'd9, 8'(FILLER_SECOND_HOPS)}) begin
      fail($sformatf("MASTER_ERR %08h after the recovery, expected B's word at bank 1 index %0d, the last bad word rewritten",
                     error, FILLER_SECOND_HOPS));
    end
    if (deletes != 2 || answers[15:0] != {CTL_ERR_REG, REWRITE_ANSWER}) begin
      fail($sformatf("recovery after DELETE_KEY of B: %0d deletes answered %04h, expected two answered %02h and %02h",
                     deletes, answers[15:0], REWRITE_ANSWER, CTL_ERR_REG));
    end
    if (repeated != CTL_ERR_REG || status_repeated[STATUS_REWRITE]) begin
      fail($sformatf("repeated DELETE_KEY of B answered %02h with STATUS %08h, expected %02h and bit 3 clear",
                     repeated, status_repeated, CTL_ERR_REG));
    end
    if (!all_answers(0, 11'b0)) begin
      fail("B must be absent on every pipe after the recovery");
    end
    if (free[0] != 256 || free[1] != 256) begin
      fail($sformatf("OVF0_FREE %0d and OVF1_FREE %0d after the recovery, expected 256 and 256", free[0], free[1]));
    end

    // the same start again, with tags that the learn filters do not hold
    tags[0] += 6'd1;
    tags[1] += 6'd1;
    bad_hop_start(first, second, tags, indices_again[0]);

    // WRITE_KEY of B rewrites hop 0 with B, so the replicas hold B twice
    dest = $urandom_range(511);
    twice_key = second;
    twice_key_valid = 1;
    ref_expect(first, 11'b0);
    do_set_key(second);
    reg_write(C_ENTRY, {22'b0, 1'b0, dest});
    central_command(CMD_WRITE_KEY, control);
    ref_settle(first);
    reg_read(C_STATUS, status);
    look_up_all(second);
    $display("WRITE_KEY of B answered %02h, engine STATUS %08h; B on pipes 0 to 3: %s", control, status,
             answers_text());
    if (control != REWRITE_ANSWER) begin
      fail($sformatf("WRITE_KEY of B over two bad hops answered %02h, expected %02h", control, REWRITE_ANSWER));
    end
    if (!status[STATUS_REWRITE]) begin
      fail($sformatf("engine STATUS %08h after a WRITE_KEY that rewrote a bad word, bit 3 must be set", status));
    end
    if (!all_answers(1, 11'b0)) begin
      fail("B in two places must give error results on every pipe");
    end

    // recovery clears hop 1, and the repeated WRITE_KEY modifies B in hop 0
    rewrite_recovery(absent, deletes, answers);
    twice_key_valid = 0;
    ref_force(second, {1'b1, 1'b0, dest});
    repeated = '0;
    status_repeated = '0;
    if (deletes > 0) begin
      do_set_key(second);
      reg_write(C_ENTRY, {22'b0, 1'b0, dest});
      central_command(CMD_WRITE_KEY, repeated);
      reg_read(C_STATUS, status_repeated);
    end
    ref_settle(second);
    look_up_all(second);
    found = answers_text();
    reg_read(C_MASTER_ERR, error);
    indices_again[1] = error[7:0];
    do_find_key(second, entry, position);
    read_counter(C_OVF0_FREE, free[0]);
    read_counter(C_OVF1_FREE, free[1]);
    $display("recovery: %0d deletes of an absent key answered %04h, the repeated WRITE_KEY of B %02h with STATUS %08h; B on pipes 0 to 3: %s, at place %0d; MASTER_ERR %08h; OVF0_FREE %0d, OVF1_FREE %0d",
             deletes, answers[15:0], repeated, status_repeated, found, position[11:8], error, free[0], free[1]);
    if (error != {1'b1, 19'b0, 4'd9, indices[1]} || indices_again[0] != indices[0]) begin
      fail($sformatf("the second start used bank 0 index %0d and MASTER_ERR %08h, the first index %0d and bank 1 index %0d",
                     indices_again[0], error, indices[0], indices[1]));
    end
    if (deletes != 2 || answers[15:0] != {CTL_ERR_REG, REWRITE_ANSWER}) begin
      fail($sformatf("recovery after WRITE_KEY of B: %0d deletes answered %04h, expected two answered %02h and %02h",
                     deletes, answers[15:0], REWRITE_ANSWER, CTL_ERR_REG));
    end
    if (repeated != CTL_WRITE_RSP || status_repeated[STATUS_REWRITE]) begin
      fail($sformatf("repeated WRITE_KEY of B answered %02h with STATUS %08h, expected %02h and bit 3 clear",
                     repeated, status_repeated, CTL_WRITE_RSP));
    end
    if (!all_answers(0, {1'b1, 1'b0, dest})) begin
      fail("B must be found exactly once on every pipe after the recovery and the repeated WRITE_KEY");
    end
    if (entry[10:0] != {1'b1, 1'b0, dest} || position[11:0] != {4'd8, REWRITE_BUCKET}) begin
      fail($sformatf("FIND_KEY of B: entry %03h at %03h, expected hop 0 of bucket %0d", entry[10:0],
                     position[11:0], REWRITE_BUCKET));
    end
    if (free[0] != 255 || free[1] != 256) begin
      fail($sformatf("OVF0_FREE %0d and OVF1_FREE %0d with B in hop 0, expected 255 and 256", free[0], free[1]));
    end

    // an empty table again, by the flush walk
    ref_expect(second, 11'b0);
    foreach (ways[way]) begin
      ref_expect(ways[way], 11'b0);
    end
    central_command(CMD_FLUSH, control);
    if (control != CTL_WRITE_RSP) begin
      fail($sformatf("FLUSH answered %02h", control));
    end
    status = 32'h4;
    while (status[2]) begin
      reg_read(C_STATUS, status);
    end
    ref_settle(second);
    foreach (ways[way]) begin
      ref_settle(ways[way]);
    end
    reg_expect(C_OVF0_FREE, 256);
    reg_expect(C_OVF1_FREE, 256);
    reg_expect(C_STATUS, 32'h0, 32'h8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // R11 (learn run): the longest answer time of a table command

  // A CMD write reaches the engine's rb_req_i in the cycle that request_cycle() gives for rep0, and
  // the engine's slot cycle S is three cycles after a cycle with lk_hold high.
  localparam int SLOT_FROM_HOLD = 3;
  localparam int ANSWER_LONGEST = 105;
  localparam int ANSWER_AFTER_SLOT = 10;
  localparam int REFERENCE_LEAD = 13;
  localparam int REFERENCE_ANSWER = 55;

  function automatic bit is_slot(longint at);
    return ((at - hold_last_high - SLOT_FROM_HOLD) % SLOT_PERIOD + SLOT_PERIOD) % SLOT_PERIOD == 0;
  endfunction

  // the ring cycle of the measured phase whose command reaches the engine in the given cycle
  function automatic longint ring_for_request(longint request);
    longint offset;
    offset = request - timing_request;
    if (offset % 25 != 0) begin
      return -1;
    end
    return timing_ring + 4 * (offset / 25);
  endfunction

  // a WRITE_KEY sent in the given ring cycle; gives the ring cycle of its response
  task automatic timed_write_key(longint ring, key_t key, output longint answer_ring);
    logic [80:0] response;
    bit got;
    while (ring_cycle < ring - 1) begin
      @(posedge ring_clk);
    end
    if (ring_cycle != ring - 1 || ring_tx_queue.size() != 0) begin
      fail($sformatf("a WRITE_KEY meant for ring cycle %0d missed it", ring));
    end
    ring_send(make_frame(node_address(), CTL_WRITE, C_CMD, CMD_WRITE_KEY));
    ring_wait(3000, got, response);
    answer_ring = ring_cycle;
    if (!got || response[71:64] != CTL_WRITE_RSP) begin
      fail($sformatf("timed WRITE_KEY %015h answered %021h", key, response));
    end
    ref_settle(key);
  endtask

  task automatic answer_time();
    key_t reference;
    key_t written;
    key_t burst [4][2];
    logic [5:0] tags [4][2];
    logic [8:0] dest;
    longint ring;
    longint request;
    longint slot;
    longint held;
    longint seventh;
    longint reference_ring;
    longint reference_answer;
    longint answer_ring;
    longint reference_applied;
    longint applied;
    int answer;
    int ring_shift;
    background = 0;
    pump_on = 0;
    ring_noise_percent = 0;
    drain();

    // where a frame reaches the engine; rep0 and the engine take bus requests in the same cycle
    measure_request_cycle(random_key());
    stream_on[0] = 0;
    count_log_on = 0;
    lookup_edges.delete();
    hit_edges.delete();
    error_edges.delete();
    held_edges.delete();
    slot_cycles.delete();
    if (timing_ring < 0) begin
      return;
    end

    // Reference on an idle engine: a WRITE_KEY 13 cycles before slot S is selected in S+2 and
    // answered in S+42, 55 cycles after the write. That is 50 cycles, exactly eight ring cycles,
    // shorter than the longest wait, so both answers cross to the ring alike.
    reference = random_key();
    dest = $urandom_range(511);
    set_key(reference);
    reg_write(C_ENTRY, {23'b0, dest});
    reference_ring = -1;
    ring = next_timed_ring() + 8;
    for (int tries = 0; tries < 40 && reference_ring < 0; tries++) begin
      if (is_slot(request_cycle(ring) + REFERENCE_LEAD)) begin
        reference_ring = ring;
      end
      ring += 4;
    end
    if (reference_ring < 0) begin
      fail("no ring cycle puts a WRITE_KEY 13 cycles before a slot");
      return;
    end
    request = request_cycle(reference_ring);
    slot = request + REFERENCE_LEAD;
    ref_expect(reference, {2'b10, dest});
    stream_key[1] = reference;
    stream_on[1] = 1;
    timed_write_key(reference_ring, reference, reference_answer);
    cycles(LATENCY + 4);
    stream_on[1] = 0;
    reference_applied = first_hit.exists(reference) ? first_hit[reference] : -1;
    if (reference_applied != slot + SLOT_PERIOD) begin
      fail($sformatf("WRITE_KEY at engine cycle %0d, 13 before slot %0d, applied in slot %0d, expected %0d",
                     request, slot, reference_applied, slot + SLOT_PERIOD));
      return;
    end

    // Eight learns wait on the four links, and the engine takes one per period from the slot after
    // the held cycle. After the seventh the next period goes to a due refresh.
    written = random_key();
    dest = $urandom_range(511);
    set_key(written);
    reg_write(C_ENTRY, {23'b0, dest});
    cycles(2 * SLOT_PERIOD);
    ring = -1;
    held = hold_last_high + 2;
    for (int tries = 0; tries < 40 && ring < 0; tries++) begin
      held += SLOT_PERIOD;
      seventh = held + 1 + 7 * SLOT_PERIOD;
      ring = ring_for_request(seventh + 1);
      if (ring >= 0 && (held + 4 <= cycle + 2 || ring <= ring_cycle + 2)) begin
        ring = -1;
      end
    end
    if (ring < 0) begin
      fail("no ring cycle puts a WRITE_KEY one cycle after a slot");
      return;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int j = 0; j < 2; j++) begin
        burst[pipe][j] = random_key();
        tags[pipe][j] = $urandom_range(63);
        ref_expect(burst[pipe][j], {1'b1, 1'b0, dest_of(pipe, tags[pipe][j])});
        schedule_key(pipe, held + 4 + j, burst[pipe][j], tags[pipe][j]);
      end
    end
    ref_expect(written, {2'b10, dest});
    stream_key[1] = written;
    stream_on[1] = 1;
    timed_write_key(ring, written, answer_ring);
    cycles(LATENCY + 4);
    stream_on[1] = 0;

    // the record's slot from the first hit, and the answer ten cycles after it
    request = seventh + 1;
    applied = first_hit.exists(written) ? first_hit[written] : -1;
    answer = int'(applied + ANSWER_AFTER_SLOT - request);
    ring_shift = int'((answer_ring - ring) - (reference_answer - reference_ring));
    $display("WRITE_KEY at engine cycle S+1 = %0d after seven learns: record in slot S+%0d, response on ring_o %0d ring cycles after the frame, %0d after the reference's",
             request, applied - seventh, answer_ring - ring, ring_shift);
    $display("FIGURE command_answer_cycles %0d", answer);
    if (applied < 0) begin
      fail($sformatf("WRITE_KEY %015h never hit", written));
    end else if (answer > ANSWER_LONGEST) begin
      fail($sformatf("WRITE_KEY answered %0d cycles after it reached the engine, above the longest wait of %0d",
                     answer, ANSWER_LONGEST));
    end else if (answer != ANSWER_LONGEST) begin
      fail($sformatf("WRITE_KEY in S+1 after seven learns answered after %0d cycles, expected exactly %0d",
                     answer, ANSWER_LONGEST));
    end
    if (ring_shift * 25 != (answer - REFERENCE_ANSWER) * 4) begin
      fail($sformatf("WRITE_KEY response %0d ring cycles after the reference's, expected %0d for an answer %0d cycles after its slot",
                     ring_shift, (answer - REFERENCE_ANSWER) * 4 / 25, ANSWER_AFTER_SLOT));
    end
    background = 1;
    absent_percent = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      for (int j = 0; j < 2; j++) begin
        wait_seen(burst[pipe][j]);
      end
    end
    drain();
  endtask

  // ---------------------------------------------------------------------------------------------
  // R13 (reset_both run): power-up from random register contents

  // Ones among the output bits that come straight from registers (results, ring_o, lk_hold).
  function automatic int output_ones();
    int ones;
    ones = $countones(ring_o) + $countones(lk_hold);
    for (int pipe = 0; pipe < 4; pipe++) begin
      ones += $countones(res_port[pipe]);
    end
    return ones;
  endfunction

  // The run list starts this run from the simulator's random initial values. Both resets then
  // fall together and are held for exactly the minimum length, and the first accesses after the
  // release follow the edge rules. A level held from time 0 gives the asynchronous reset flops no
  // edge, so they would wait for a clock edge; the resets therefore fall just after time 0, as
  // the level of a power-up reset acts in silicon.
  task automatic power_up_random();
    logic [80:0] frames [4];
    logic [80:0] answered;
    logic [7:0] control;
    realtime asserted;
    realtime released;
    int ones;
    int target;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int pipe = 0; pipe < 4; pipe++) begin
      key_port[pipe] = '0;
      obey_hold[pipe] = 0;
    end
    #(0.02);
    ones = output_ones();
    $display("power-up: %0d of 162 register output bits high before the resets", ones);
    if (ones == 0) begin
      fail("every register output is 0 before the power-up reset, so the run did not start from random contents (+verilator+rand+reset+2)");
    end
    // before the first falling clock edge, where the bench starts to judge results
    #($urandom_range(30, 700) / 1000.0);
    asserted = $realtime;
    released = asserted + RESET_NS;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    started = 1;
    background = 1;
    absent_percent = 100;
    reset_answers = 0;

    // frames for ring edges 1 to 4 of the release, as in the first-frame rounds
    while ($realtime + RING_PERIOD_NS < released) begin
      @(posedge ring_clk);
    end
    target = 1 + $urandom_range(1);
    answered = make_frame(node_address(), CTL_READ, known_address(target), $urandom());
    frames[0] = $urandom_range(1) ? make_frame(node_address(), CTL_READ, N_FCS_ERRORS, '0) : passing_frame();
    frames[1] = $urandom_range(1) ? make_frame(node_address(), CTL_READ, C_STATUS, '0) : passing_frame();
    frames[2] = $urandom_range(1) ? passing_frame() : answered;
    frames[3] = frames[2] == answered ? passing_frame() : answered;
    foreach (frames[i]) begin
      ring_send(frames[i]);
    end
    #(released - $realtime);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    expect_answer(answered, known_value(target), 1,
                  $sformatf("at ring edge %0d after power-up", frames[2] == answered ? 3 : 4), control);
    ring_cycles(30);
    if (ring_responses.size() > 0) begin
      fail($sformatf("a second response %021h after power-up", ring_responses[0]));
      ring_responses.delete();
    end

    // the state that both resets leave
    wait_sweep();
    wait_core_seen();
    expect_core_reset_state();
    reg_expect(N_FCS_ERRORS, 0);
    reg_expect(N_RESET_ERRORS, reset_answers);
    reg_expect(N_BUSY_DROPS, 0);
    for (int pipe = 0; pipe < 4; pipe++) begin
      obey_hold[pipe] = 1;
    end
    absent_percent = 20;
    ring_cycles(4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // R14 (reset_core run): NODE_STATUS around the edges of a core reset

  // A read taken off the ring at a ring edge reads the core reset as the node's synchronizer holds
  // it after that edge. The new state shows at the latest 3 clk plus 3 ring_clk periods after rst_n
  // falls and 5 clk plus 3 ring_clk periods after it rises, and never before the core reset has
  // passed its own registers (2 clk edges on assertion, 4 on release) and one ring edge has
  // sampled it.
  localparam real STATUS_ASSERT_MAX_NS = 3 * 0.8 + 3 * RING_PERIOD_NS;
  localparam real STATUS_RELEASE_MAX_NS = 5 * 0.8 + 3 * RING_PERIOD_NS;
  localparam real STATUS_ASSERT_MIN_NS = 1 * 0.8 + RING_PERIOD_NS;
  localparam real STATUS_RELEASE_MIN_NS = 3 * 0.8 + RING_PERIOD_NS;

  // sends a NODE_STATUS read that the node takes at the ring edge at the given time, which must be
  // a rising edge after the next one
  task automatic status_read_at(realtime taken, output logic [80:0] command);
    while ($realtime + 1.5 * RING_PERIOD_NS < taken) begin
      @(posedge ring_clk);
    end
    command = make_frame(node_address(), CTL_READ, N_STATUS, $urandom());
    ring_send(command);
  endtask

  task automatic status_answer(logic [80:0] command, realtime lag, bit asserted, real low_ns,
                               real high_ns, output bit seen);
    logic [7:0] control;
    logic [80:0] response;
    bit got;
    ring_wait(40, got, response);
    seen = response[16];
    if (!got || response[71:64] != CTL_READ_RSP || response[63:48] != N_STATUS) begin
      fail($sformatf("NODE_STATUS read %0.1f ns after rst_n %s answered %021h", lag,
                     asserted ? "fell" : "rose", response));
      ring_outstanding = 0;
    end else if (lag > high_ns && seen != asserted) begin
      fail($sformatf("NODE_STATUS reads %0d %0.2f ns after rst_n %s, beyond the stated lag of %0.1f ns",
                     seen, lag, asserted ? "fell" : "rose", high_ns));
    end else if (lag < low_ns && seen == asserted) begin
      fail($sformatf("NODE_STATUS reads %0d only %0.2f ns after rst_n %s, before the core reset can reach it (%0.1f ns)",
                     seen, lag, asserted ? "fell" : "rose", low_ns));
    end
  endtask

  task automatic node_status_lag();
    realtime fall;
    realtime rise;
    realtime edge_time;
    real lag;
    real assert_new_min;
    real assert_old_max;
    real release_new_min;
    real release_old_max;
    logic [80:0] command;
    bit seen;
    int saved_noise;
    saved_noise = ring_noise_percent;
    ring_noise_percent = 0;
    ring_cycles(20);
    ring_responses.delete();
    assert_new_min = 1000.0;
    assert_old_max = 0.0;
    release_new_min = 1000.0;
    release_old_max = 0.0;
    for (int step = 0; step < 24; step++) begin
      @(posedge ring_clk);
      lag = 0.2 + step * 1.05 + $urandom_range(800) / 1000.0;

      // a read taken lag ns after rst_n falls
      edge_time = $realtime + 6 * RING_PERIOD_NS;
      fall = edge_time - lag;
      if (edge_time - RING_PERIOD_NS < fall) begin
        status_read_at(edge_time, command);
        #(fall - $realtime);
        rst_n = 1'b0;
      end else begin
        #(fall - $realtime);
        rst_n = 1'b0;
        status_read_at(edge_time, command);
      end
      ref_clear_all();
      pump_clear();
      status_answer(command, lag, 1, STATUS_ASSERT_MIN_NS, STATUS_ASSERT_MAX_NS, seen);
      if (seen && lag < assert_new_min) assert_new_min = lag;
      if (!seen && lag > assert_old_max) assert_old_max = lag;

      // and one taken about lag ns after it rises, at the minimum length
      rise = fall + RESET_NS;
      while ($realtime + 2.0 * RING_PERIOD_NS < rise) begin
        @(posedge ring_clk);
      end
      edge_time = $realtime + RING_PERIOD_NS;
      while (edge_time < rise + lag) begin
        edge_time += RING_PERIOD_NS;
      end
      lag = edge_time - rise;
      if (edge_time - RING_PERIOD_NS < rise) begin
        status_read_at(edge_time, command);
        #(rise - $realtime);
        rst_n = 1'b1;
      end else begin
        #(rise - $realtime);
        rst_n = 1'b1;
        status_read_at(edge_time, command);
      end
      status_answer(command, lag, 0, STATUS_RELEASE_MIN_NS, STATUS_RELEASE_MAX_NS, seen);
      if (!seen && lag < release_new_min) release_new_min = lag;
      if (seen && lag > release_old_max) release_old_max = lag;
      ring_cycles(4);
    end
    $display("NODE_STATUS after rst_n falls: 0 up to %0.2f ns, 1 from %0.2f ns (stated at most %0.1f ns)",
             assert_old_max, assert_new_min, STATUS_ASSERT_MAX_NS);
    $display("NODE_STATUS after rst_n rises: 1 up to %0.2f ns, 0 from %0.2f ns (stated at most %0.1f ns)",
             release_old_max, release_new_min, STATUS_RELEASE_MAX_NS);
    wait_sweep();
    ring_noise_percent = saved_noise;
  endtask

  int  run_selected = 0;
  bit  run_finished = 0;

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("half=%d", half)) begin
    end
    if ($value$plusargs("slice=%d", slice_number)) begin
    end
    counter_clear_after = $test$plusargs("counter_clear");
    void'($urandom(seed));
    for (int pipe = 0; pipe < 4; pipe++) begin
      key_port[pipe] = '0;
      answered[pipe] = 0;
      probe_index[pipe] = pipe * 64;
      pump_index[pipe] = 0;
      pump_previous[pipe] = 0;
    end
    case (test_name)
      "workload": run_selected = 1;
      "learn": run_selected = 2;
      "spill": run_selected = 3;
      "table_ops": run_selected = 4;
      "full": run_selected = 5;
      "ring": run_selected = 6;
      "flush": run_selected = 7;
      "parity": run_selected = 8;
      "held": run_selected = 9;
      "reset_core": run_selected = 10;
      "reset_ring": run_selected = 11;
      "reset_both": run_selected = 12;
      "counter_clear": run_selected = 13;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        run_finished = 1;
      end
    endcase
  end

  // each run is its own process
  initial begin wait (run_selected == 1); run_workload(); run_finished = 1; end
  initial begin wait (run_selected == 2); run_learn(); run_finished = 1; end
  initial begin wait (run_selected == 3); run_spill(); run_finished = 1; end
  initial begin wait (run_selected == 4); run_table_ops(); run_finished = 1; end
  initial begin wait (run_selected == 5); run_full(); run_finished = 1; end
  initial begin wait (run_selected == 6); run_ring(); run_finished = 1; end
  initial begin wait (run_selected == 7); run_flush(); run_finished = 1; end
  initial begin wait (run_selected == 8); run_parity(); run_finished = 1; end
  initial begin wait (run_selected == 9); run_held(); run_finished = 1; end
  initial begin wait (run_selected == 10); run_reset_core(); run_finished = 1; end
  initial begin wait (run_selected == 11); run_reset_ring(); run_finished = 1; end
  initial begin wait (run_selected == 12); run_reset_both(); run_finished = 1; end
  initial begin wait (run_selected == 13); run_counter_clear(); run_finished = 1; end

  initial begin
    wait (run_finished);
    if (counter_clear_after && run_selected != 13) begin
      counter_clear_checks();
    end
    drain();
    for (int pipe = 0; pipe < 4; pipe++) begin
      foreach (expected_results[pipe][i]) begin
        if (expected_results[pipe][i].mode < EXPECT_MAYBE) begin
          fail($sformatf("pipe %0d key of cycle %0d still has no result", pipe,
                         expected_results[pipe][i].cycle));
        end
      end
    end
    if (release_unanswered > 0) begin
      $display("%0d keys at edges 1 to 4 after a core release without result, %0d error results at edge 5",
               release_unanswered, release_first_errors);
    end
    if (results_total > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("%0d lookups checked in %0d cycles", results_total, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
