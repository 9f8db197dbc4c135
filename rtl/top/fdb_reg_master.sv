// Core half of the ring crossing and master of the core register bus, all on clk.
// A ring command is taken when its synchronized request is seen, acknowledged by a four-phase
// handshake, and sent as one register bus request to the partitions and the top's own registers.
// The merged response is returned to the ring by a second four-phase handshake. When the ring is
// seen in reset, the command in progress is finished on the bus and its response is discarded.
module fdb_reg_master
  import fdb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       half,
  input  logic                       lk_hold,

  input  logic                       ring_rst_n,
  input  logic                       req_i,
  input  logic                       write_i,
  input  logic [15:0]                address_i,
  input  logic [31:0]                data_i,
  output logic                       ack_o,
  output logic                       rsp_req_o,
  output logic                       rsp_error_o,
  output logic [31:0]                rsp_data_o,
  input  logic                       rsp_ack_i,

  output logic [RBQ_W-1:0]           rb_req_o,
  input  logic [4:0][RBS_W-1:0]      rb_rsp_i
);

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    COMMAND,
    RESPOND,
    RELEASE
  } state_t;

  state_t state_q;

  // crossing synchronizers
  logic ring_running;
  logic req_seen;
  logic rsp_ack_seen;

  fdb_sync #(.RESET_VALUE(1'b0)) u_ring_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  fdb_sync #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_i),
    .q     (req_seen)
  );

  fdb_sync #(.RESET_VALUE(1'b1)) u_rsp_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rsp_ack_i),
    .q     (rsp_ack_seen)
  );

  // bus request
  logic        take;
  logic        bus_valid_q;
  logic        bus_write_q;
  logic [15:0] bus_address_q;
  logic [31:0] bus_data_q;

  assign take = (state_q == IDLE) && req_seen && ring_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bus_write_q   <= write_i;
      bus_address_q <= address_i;
      bus_data_q    <= data_i;
    end
  end

  assign rb_req_o = {bus_valid_q, bus_write_q, bus_address_q, bus_data_q};

  // top registers and unknown targets
  logic [3:0]  target;
  logic        partition_target;
  logic        top_hit;
  logic [31:0] top_read;
  logic        local_valid_q;
  logic        local_error_q;
  logic [31:0] local_data_q;

  assign target           = bus_address_q[15:12];
  assign partition_target = (target == RB_CENTRAL) || ((target >= RB_REP0) && (target <= RB_REP0 + 4'd3));
  assign top_hit          = (target == RB_TOP) && !bus_write_q && ((bus_address_q[11:0] == 12'h000) || (bus_address_q[11:0] == 12'h004));
  assign top_read         = (bus_address_q[11:0] == 12'h000) ? 32'hFDB0_0000 : {30'h0, half, lk_hold};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid_q <= 1'b0;
    end else begin
      local_valid_q <= bus_valid_q && !partition_target;
    end
  end

  always_ff @(posedge clk) begin
    local_error_q <= !top_hit;
    local_data_q  <= top_hit ? top_read : 32'h0;
  end

  // response merge
  logic             merged_valid;
  logic             merged_error;
  logic [31:0]      merged_data;
  logic [RBS_W-1:0] response;

  always_comb begin
    merged_valid = local_valid_q;
    merged_error = local_valid_q && local_error_q;
    merged_data  = local_valid_q ? local_data_q : 32'h0;
    for (int i = 0; i < 5; i++) begin
      response     = rb_rsp_i[i];
      merged_valid = merged_valid | response[RS_RVALID];
      merged_error = merged_error | (response[RS_RVALID] & response[RS_RERR]);
      merged_data  = merged_data | (response[31:0] & {32{response[RS_RVALID]}});
    end
  end

  // command sequence
  logic        ack_q;
  logic        done_q;
  logic        discard_q;
  logic        rsp_req_q;
  logic        rsp_error_q;
  logic [31:0] rsp_data_q;
  logic        finish;

  assign finish = (state_q == COMMAND) && done_q && !ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (take) begin
      ack_q <= 1'b1;
    end else if (!req_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (take) begin
      done_q <= 1'b0;
    end else if ((state_q == COMMAND) && merged_valid) begin
      done_q <= 1'b1;
    end
  end

  // The ring may be reset while a command waits on the bus. Its response is then dropped, and no
  // new request is taken until the bus has answered, so it cannot answer a later command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
    end else if (take) begin
      discard_q <= 1'b0;
    end else if ((state_q == COMMAND) && !ring_running) begin
      discard_q <= 1'b1;
    end
  end

  // Response data changes only in COMMAND, while rsp_req_q is low, and is never reset, so the
  // ring can take no cleared data even when the core is reset during the response handshake.
  always_ff @(posedge clk) begin
    if ((state_q == COMMAND) && merged_valid && !done_q) begin
      rsp_error_q <= merged_error;
      rsp_data_q  <= merged_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_req_q <= 1'b0;
    end else if (finish && !discard_q && ring_running) begin
      rsp_req_q <= 1'b1;
    end else if (rsp_ack_seen || !ring_running) begin
      rsp_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ARM;
    end else begin
      case (state_q)
        ARM: begin
          if (!req_seen && !rsp_ack_seen) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (take) begin
            state_q <= COMMAND;
          end
        end
        COMMAND: begin
          if (finish) begin
            if (discard_q || !ring_running) begin
              state_q <= IDLE;
            end else begin
              state_q <= RESPOND;
            end
          end
        end
        RESPOND: begin
          if (rsp_ack_seen || !ring_running) begin
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          if (!rsp_ack_seen) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= ARM;
        end
      endcase
    end
  end

  assign ack_o       = ack_q;
  assign rsp_req_o   = rsp_req_q;
  assign rsp_error_o = rsp_error_q;
  assign rsp_data_o  = rsp_data_q;

endmodule
