package fdb_pkg;

  // table geometry
  localparam int KEY_W      = 60;
  localparam int INDEX_W    = 8;
  localparam int RESIDUAL_W = 52;
  localparam int DEST_W     = 9;
  localparam int TAG_W      = 6;
  localparam int WAYS       = 8;
  localparam int BUCKETS    = 256;

  // key port: {valid, sa, tag, key}
  localparam int KEYPORT_W  = 68;
  localparam int KP_VALID   = 67;
  localparam int KP_SA      = 66;
  localparam int KP_TAG_LSB = 60;

  // result port: {valid, error, sa, tag, hit, static, dest}
  localparam int RES_W      = 20;
  localparam int RS_VALID   = 19;
  localparam int RS_ERROR   = 18;
  localparam int RS_SA      = 17;
  localparam int RS_TAG_LSB = 11;
  localparam int RS_HIT     = 10;
  localparam int RS_STATIC  = 9;

  // entry word: {parity, valid, static, dest, residual}
  localparam int ENTRY_W    = 64;
  localparam int EN_PARITY  = 63;
  localparam int EN_VALID   = 62;
  localparam int EN_STATIC  = 61;
  localparam int EN_DEST_LSB = 52;

  // pointer word: {parity, 13 zero bits, hop1 valid, hop1 index, hop0 valid, hop0 index}
  localparam int PTR_W        = 32;
  localparam int PT_PARITY    = 31;
  localparam int PT_HOP0_IDX  = 0;
  localparam int PT_HOP0_V    = 8;
  localparam int PT_HOP1_IDX  = 9;
  localparam int PT_HOP1_V    = 17;

  // update record
  localparam int REC_W        = 128;
  localparam int RC_ENTRY     = 0;    // [63:0]
  localparam int RC_PTR       = 64;   // [81:64] hop fields, [82] pointer parity
  localparam int RC_PTR_PAR   = 82;
  localparam int RC_BUCKET    = 83;   // [90:83]
  localparam int RC_OVF_IDX   = 91;   // [98:91]
  localparam int RC_WAY       = 99;   // [101:99]
  localparam int RC_WAY_WE    = 102;
  localparam int RC_OVF_BANK  = 103;
  localparam int RC_OVF_WE    = 104;
  localparam int RC_OVF_CLEAR = 105;
  localparam int RC_PTR_WE    = 106;
  localparam int RC_KIND      = 107;  // [109:107]
  localparam int RC_INJ_EN    = 110;
  localparam int RC_INJ_PIPE  = 111;  // [112:111]
  localparam int RC_FLT_CLEAR = 113;
  localparam int RC_CHECK     = 120;  // [127:120]

  localparam logic [2:0] KIND_NOP     = 3'd0;
  localparam logic [2:0] KIND_INSERT  = 3'd1;
  localparam logic [2:0] KIND_SPILL   = 3'd2;
  localparam logic [2:0] KIND_PROMOTE = 3'd3;
  localparam logic [2:0] KIND_MODIFY  = 3'd4;
  localparam logic [2:0] KIND_DELETE  = 3'd5;
  localparam logic [2:0] KIND_REFRESH = 3'd6;
  localparam logic [2:0] KIND_FLUSH   = 3'd7;

  // update port: {slot, valid, record}
  localparam int UPD_W        = 130;
  localparam int UP_VALID     = 128;
  localparam int UP_SLOT      = 129;

  // learn link: {valid, dest, key}
  localparam int LRN_W        = 70;
  localparam int LR_DEST_LSB  = 60;
  localparam int LR_VALID     = 69;
  localparam int LRN_CREDITS  = 4;

  // register bus request {valid, write, addr, wdata} and response {valid, err, rdata}
  localparam int RBQ_W        = 50;
  localparam int RQ_VALID     = 49;
  localparam int RQ_WRITE     = 48;
  localparam int RQ_ADDR_LSB  = 32;
  localparam int RBS_W        = 34;
  localparam int RS_RVALID    = 33;
  localparam int RS_RERR      = 32;

  // register bus targets, address bits [15:12]
  localparam logic [3:0] RB_TOP     = 4'h0;
  localparam logic [3:0] RB_REP0    = 4'h1;
  localparam logic [3:0] RB_CENTRAL = 4'h8;
  localparam logic [3:0] RB_RING    = 4'hF;

  // ring frame: {valid, address, control, register address, data, fcs}
  localparam int RING_W       = 81;
  // node address {NODE_ADDR_FIXED, slice_number, half}, 0x50 to 0x5F
  localparam logic [3:0] NODE_ADDR_FIXED = 4'h5;
  localparam logic [7:0] CTL_READ       = 8'h10;
  localparam logic [7:0] CTL_WRITE      = 8'h11;
  localparam logic [7:0] CTL_READ_RSP   = 8'h90;
  localparam logic [7:0] CTL_WRITE_RSP  = 8'h91;
  localparam logic [7:0] CTL_ERR_RESET  = 8'h9E;
  localparam logic [7:0] CTL_ERR_REG    = 8'h9F;

  // scan
  localparam int PART_CHAINS  = 4;
  localparam int TOP_CHAINS   = 6;

  function automatic logic even_parity(input logic [ENTRY_W-2:0] bits);
    return ^bits;
  endfunction

  // check bit i covers record bits j < 120 with j % 8 == i
  function automatic logic [7:0] record_check(input logic [119:0] bits);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 120; j++) begin
      check[j % 8] = check[j % 8] ^ bits[j];
    end
    return check;
  endfunction

  // CRC-CCITT (x^16 + x^12 + x^5 + 1), preset to ones, most significant bit first
  function automatic logic [15:0] frame_fcs(input logic [63:0] bits);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

endpackage
