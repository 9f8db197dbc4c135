// Register bus target 8: the command registers, status, error injection and event counters.
// Reads and plain writes are answered in the next cycle. A CMD write that needs the table is handed
// to the engine and answered when the engine reports it done.
module fdb_central_regs
  import fdb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [49:0]  req,
  output logic [33:0]  rsp,

  output logic         cmd_pending,
  output logic [2:0]   cmd_code,
  input  logic         cmd_take,
  input  logic         cmd_done,
  input  logic         cmd_error,
  input  logic         cmd_rewrote,
  output logic [59:0]  key,
  output logic [10:0]  entry,
  output logic [11:0]  pos,
  input  logic         key_we,
  input  logic [59:0]  key_wdata,
  input  logic         entry_we,
  input  logic [10:0]  entry_wdata,
  input  logic         pos_we,
  input  logic [11:0]  pos_wdata,
  output logic         flush_start,
  input  logic         flush_active,
  input  logic [7:0]   flush_bucket,
  output logic         inject_armed,
  output logic [1:0]   inject_pipe,
  output logic         inject_master,
  input  logic         inject_sent,
  input  logic [11:0]  count_pulse,
  input  logic         master_err_we,
  input  logic [11:0]  master_err_place,
  input  logic         sweep_done,
  input  logic [8:0]   ovf0_free,
  input  logic [8:0]   ovf1_free
);

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_STATUS     = 12'h004;
  localparam logic [11:0] A_KEY_LO     = 12'h008;
  localparam logic [11:0] A_KEY_HI     = 12'h00C;
  localparam logic [11:0] A_ENTRY      = 12'h010;
  localparam logic [11:0] A_POS        = 12'h014;
  localparam logic [11:0] A_CMD        = 12'h018;
  localparam logic [11:0] A_ERR_INJ    = 12'h01C;
  localparam logic [11:0] A_MASTER_ERR = 12'h020;
  localparam logic [11:0] A_COUNTERS   = 12'h040;
  localparam logic [11:0] A_OVF0_FREE  = 12'h070;
  localparam logic [11:0] A_OVF1_FREE  = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'hFDBC0000;

  logic        request;
  logic        write;
  logic [11:0] offset;
  logic [31:0] wdata;
  logic        counter_hit;
  logic [3:0]  counter_index;

  assign request       = req[RQ_VALID] && (req[47:44] == RB_CENTRAL);
  assign write         = req[RQ_WRITE];
  assign offset        = req[43:32];
  assign wdata         = req[31:0];
  assign counter_hit   = (offset >= A_COUNTERS) && (offset < A_OVF0_FREE) && (offset[1:0] == 2'b00);
  assign counter_index = offset[5:2];

  // command state
  logic busy_q;
  logic cmd_pending_q;
  logic [2:0] cmd_code_q;

  // registers
  logic [59:0]       key_q;
  logic [10:0]       entry_q;
  logic [11:0]       pos_q;
  logic              inject_armed_q;
  logic [1:0]        inject_pipe_q;
  logic              inject_master_q;
  logic              master_err_seen_q;
  logic [11:0]       master_err_place_q;
  logic [11:0][31:0] counters_q;

  // write decode
  logic cmd_write;
  logic cmd_table;
  logic cmd_flush;

  assign cmd_write = request && write && (offset == A_CMD);
  assign cmd_table = (wdata[2:0] == 3'd1) || (wdata[2:0] == 3'd2) || (wdata[2:0] == 3'd3) || (wdata[2:0] == 3'd5);
  assign cmd_flush = (wdata[2:0] == 3'd4);
  assign flush_start = cmd_write && cmd_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q             <= 1'b0;
      cmd_pending_q      <= 1'b0;
      cmd_code_q         <= '0;
      key_q              <= '0;
      entry_q            <= '0;
      pos_q              <= '0;
      inject_armed_q     <= 1'b0;
      inject_pipe_q      <= '0;
      inject_master_q    <= 1'b0;
      master_err_seen_q  <= 1'b0;
      master_err_place_q <= '0;
    end else begin
      if (cmd_write && cmd_table) begin
        busy_q        <= 1'b1;
        cmd_pending_q <= 1'b1;
        cmd_code_q    <= wdata[2:0];
      end
      if (cmd_take) begin
        cmd_pending_q <= 1'b0;
      end
      if (cmd_done) begin
        busy_q <= 1'b0;
      end

      if (request && write && offset == A_KEY_LO) begin
        key_q[31:0] <= wdata;
      end else if (key_we) begin
        key_q[31:0] <= key_wdata[31:0];
      end
      if (request && write && offset == A_KEY_HI) begin
        key_q[59:32] <= wdata[27:0];
      end else if (key_we) begin
        key_q[59:32] <= key_wdata[59:32];
      end
      if (request && write && offset == A_ENTRY) begin
        entry_q <= wdata[10:0];
      end else if (entry_we) begin
        entry_q <= entry_wdata;
      end
      if (request && write && offset == A_POS) begin
        pos_q <= wdata[11:0];
      end else if (pos_we) begin
        pos_q <= pos_wdata;
      end

      if (request && write && offset == A_ERR_INJ) begin
        inject_armed_q <= wdata[2];
        inject_pipe_q  <= wdata[1:0];
        inject_master_q <= wdata[3];
      end else if (inject_sent) begin
        inject_armed_q <= 1'b0;
      end

      if (master_err_we) begin
        master_err_seen_q  <= 1'b1;
        master_err_place_q <= master_err_place;
      end
    end
  end

  // event counters; a write of any value clears one, and an event in the clearing cycle is kept
  logic [11:0] counter_clear;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      counter_clear[i] = request && write && counter_hit && (counter_index == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters_q <= '0;
    end else begin
      for (int i = 0; i < 12; i++) begin
        if (counter_clear[i]) begin
          counters_q[i] <= {31'b0, count_pulse[i]};
        end else if (count_pulse[i]) begin
          counters_q[i] <= counters_q[i] + 32'd1;
        end
      end
    end
  end

  // responses
  logic [31:0] rdata;
  logic        known;
  logic        writable;

  always_comb begin
    rdata    = '0;
    known    = 1'b1;
    writable = 1'b0;
    case (offset)
      A_ID: begin
        rdata = ID_VALUE;
      end
      A_STATUS: begin
        rdata = {16'b0, flush_bucket, 4'b0, cmd_rewrote && !busy_q, flush_active, busy_q, sweep_done};
      end
      A_KEY_LO: begin
        rdata    = key_q[31:0];
        writable = 1'b1;
      end
      A_KEY_HI: begin
        rdata    = {4'b0, key_q[59:32]};
        writable = 1'b1;
      end
      A_ENTRY: begin
        rdata    = {21'b0, entry_q};
        writable = 1'b1;
      end
      A_POS: begin
        rdata    = {20'b0, pos_q};
        writable = 1'b1;
      end
      A_CMD: begin
        known    = write;
        writable = 1'b1;
      end
      A_ERR_INJ: begin
        rdata    = {28'b0, inject_master_q, inject_armed_q, inject_pipe_q};
        writable = 1'b1;
      end
      A_MASTER_ERR: begin
        rdata = {master_err_seen_q, 19'b0, master_err_place_q};
      end
      A_OVF0_FREE: begin
        rdata = {23'b0, ovf0_free};
      end
      A_OVF1_FREE: begin
        rdata = {23'b0, ovf1_free};
      end
      default: begin
        known    = counter_hit;
        writable = counter_hit;
        if (counter_hit) begin
          rdata = counters_q[counter_index];
        end
      end
    endcase
  end

  always_comb begin
    rsp = '0;
    if (cmd_done) begin
      rsp[RS_RVALID] = 1'b1;
      rsp[RS_RERR]   = cmd_error;
    end else if (request && !(cmd_write && cmd_table)) begin
      rsp[RS_RVALID] = 1'b1;
      rsp[RS_RERR]   = !known || (write && !writable) || (cmd_write && !cmd_flush);
      rsp[31:0]      = write ? 32'b0 : rdata;
    end
  end

  assign cmd_pending  = cmd_pending_q;
  assign cmd_code     = cmd_code_q;
  assign key          = key_q;
  assign entry        = entry_q;
  assign pos          = pos_q;
  assign inject_armed = inject_armed_q;
  assign inject_pipe  = inject_pipe_q;
  assign inject_master = inject_master_q;

endmodule
