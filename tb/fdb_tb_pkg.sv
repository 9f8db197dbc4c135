// Types, frame and key functions, and the reference table of the top-level testbench
package fdb_tb_pkg;

  import fdb_pkg::*;
  import fdb_hash_pkg::*;

  typedef logic [59:0] key_t;

  // reference value of a key: {present, static, destination}
  typedef logic [10:0] value_t;

  typedef struct {
    key_t       key;
    logic       valid;
    logic       sa;
    logic [5:0] tag;
    logic       checked;
    value_t     file_value;
  } lookup_t;

  // what a presented key must give
  typedef enum int {
    EXPECT_LOOKUP,    // a looked-up result without error
    EXPECT_ERROR,     // held or sweep: the error bit
    EXPECT_MAYBE,     // near a reset release: no result, or an error result
    EXPECT_FLIGHT,    // in flight when a core reset came: no result, or any result
    EXPECT_NONE       // sampled at the first edges after a core reset release: no result
  } expect_t;

  typedef struct {
    longint     cycle;
    key_t       key;
    logic       sa;
    logic [5:0] tag;
    expect_t    mode;
    logic       checked;
    value_t     file_value;
  } pending_t;

  // Class methods keep one copy of the hash and CRC loops, where package functions would be
  // expanded at every call.
  class tb_util;

    static function logic [7:0] bucket_of(key_t key);
      logic [59:0] hashed;
      hashed = fdb_hash(key);
      return hashed[7:0];
    endfunction

    static function key_t key_in_bucket(logic [7:0] bucket, logic [51:0] residual);
      return fdb_unhash({residual, bucket});
    endfunction

    static function logic [80:0] make_frame(logic [7:0] address, logic [7:0] control,
                                      logic [15:0] register, logic [31:0] data);
      logic [63:0] body;
      body = {address, control, register, data};
      return {1'b1, body, frame_fcs(body)};
    endfunction

    static function logic frame_fcs_good(logic [80:0] frame);
      return frame_fcs(frame[79:16]) == frame[15:0];
    endfunction

    static function string value_text(value_t value);
      if (!value[10]) begin
        return "miss";
      end
      return $sformatf("hit static=%0d dest=0x%03h", value[9], value[8:0]);
    endfunction

  endclass

  function automatic logic [7:0] bucket_of(key_t key);
    return tb_util::bucket_of(key);
  endfunction

  function automatic key_t key_in_bucket(logic [7:0] bucket, logic [51:0] residual);
    return tb_util::key_in_bucket(bucket, residual);
  endfunction

  function automatic logic [80:0] make_frame(logic [7:0] address, logic [7:0] control,
                                             logic [15:0] register, logic [31:0] data);
    return tb_util::make_frame(address, control, register, data);
  endfunction

  function automatic logic frame_fcs_good(logic [80:0] frame);
    return tb_util::frame_fcs_good(frame);
  endfunction

  function automatic string value_text(value_t value);
    return tb_util::value_text(value);
  endfunction

  // Versions of one key in the order the table takes them. A lookup may see any version at or after
  // the last one seen, and from final_from on only the last version.
  class table_entry;
    value_t versions[$];
    int     floor_index;
    longint floor_cycle;
    longint final_from;
    bit     loose;
    value_t last_seen;
    longint last_seen_cycle;

    function new(value_t value);
      versions.push_back(value);
      floor_index = 0;
      floor_cycle = -1;
      final_from = 0;
      loose = 0;
      last_seen = '0;
      last_seen_cycle = -1;
    endfunction

    function value_t last();
      return versions[versions.size() - 1];
    endfunction

    function bit seen_last();
      return floor_index == versions.size() - 1 && (versions.size() == 1 || floor_cycle >= 0);
    endfunction
  endclass

endpackage
