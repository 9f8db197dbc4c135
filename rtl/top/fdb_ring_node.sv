// Register ring node and the ring half of the core crossing, all on ring_clk.
// Every frame is forwarded one cycle later, except a command for this node, which is taken off and
// either answered here (addresses 0xF000 to 0xFFFF) or passed to the core by a four-phase handshake.
// One command is held at a time, and its response goes out in the first cycle whose incoming frame
// is idle. While the core is seen in reset, a core command is answered with a 0x9E error frame.
module fdb_ring_node
  import fdb_pkg::*;
(
  input  logic              ring_clk,
  input  logic              rst_n,
  input  logic              half,
  input  logic [2:0]        slice_number,
  input  logic [RING_W-1:0] ring_i,
  output logic [RING_W-1:0] ring_o,

  input  logic              core_rst_n,
  output logic              req_o,
  output logic              write_o,
  output logic [15:0]       address_o,
  output logic [31:0]       data_o,
  input  logic              ack_i,
  input  logic              rsp_req_i,
  input  logic              rsp_error_i,
  input  logic [31:0]       rsp_data_i,
  output logic              rsp_ack_o
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    PENDING,
    REQUEST,
    ACK_LOW,
    WAIT_RESPONSE,
    SEND
  } state_t;

  state_t state_q;

  // crossing synchronizers
  logic core_running;
  logic ack_seen;
  logic rsp_req_seen;

  fdb_sync #(.RESET_VALUE(1'b0)) u_core_rst_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  fdb_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack_i),
    .q     (ack_seen)
  );

  fdb_sync #(.RESET_VALUE(1'b1)) u_rsp_req_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (rsp_req_i),
    .q     (rsp_req_seen)
  );

  // The synchronizer outputs show their reset values for two cycles after our reset, so the
  // node decides nothing that depends on them until this delay has run out.
  logic [1:0] settle_q;
  logic       settled;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // incoming frame
  logic [7:0]  node_address;
  logic        in_valid;
  logic [7:0]  in_address;
  logic [7:0]  in_control;
  logic        for_node;
  logic        fcs_good;
  logic        is_command;
  logic        fcs_drop;
  logic        take;
  logic        busy;
  logic        accept;
  logic        busy_drop;

  assign node_address = {NODE_ADDR_FIXED, slice_number, half};
  assign in_valid     = ring_i[80];
  assign in_address   = ring_i[79:72];
  assign in_control   = ring_i[71:64];
  assign for_node     = in_valid && (in_address == node_address);
  assign fcs_good     = frame_fcs(ring_i[79:16]) == ring_i[15:0];
  assign is_command   = (in_control == CTL_READ) || (in_control == CTL_WRITE);
  assign fcs_drop     = for_node && !fcs_good;
  assign take         = for_node && fcs_good && is_command;
  assign busy         = state_q != IDLE;
  assign accept       = take && !busy;
  assign busy_drop    = take && busy;

  // held command
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] data_q;
  logic        local_target;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      write_q   <= in_control == CTL_WRITE;
      address_q <= ring_i[63:48];
    end
  end

  assign local_target = ring_i[63:60] == RB_RING;

  // node registers
  logic [31:0] fcs_errors_q;
  logic [31:0] reset_errors_q;
  logic [31:0] busy_drops_q;
  logic        local_step;
  logic [31:0] local_read;
  logic        local_known;
  logic        local_writable;
  logic        local_error;
  logic        clear_fcs_errors;
  logic        clear_reset_errors;
  logic        clear_busy_drops;

  assign local_step = (state_q == LOCAL) && settled;

  always_comb begin
    local_read     = 32'h0;
    local_known    = 1'b1;
    local_writable = 1'b1;
    case (address_q[11:0])
      12'h000: begin
        local_read     = {31'h0, !core_running};
        local_writable = 1'b0;
      end
      12'h004: local_read = fcs_errors_q;
      12'h008: local_read = reset_errors_q;
      12'h00C: local_read = busy_drops_q;
      default: local_known = 1'b0;
    endcase
  end

  assign local_error        = !local_known || (write_q && !local_writable);
  assign clear_fcs_errors   = local_step && write_q && (address_q[11:0] == 12'h004);
  assign clear_reset_errors = local_step && write_q && (address_q[11:0] == 12'h008);
  assign clear_busy_drops   = local_step && write_q && (address_q[11:0] == 12'h00C);

  // crossing handshake
  logic clean;
  logic abort;
  logic capture;
  logic req_q;
  logic rsp_ack_q;

  assign clean   = !ack_seen && !rsp_req_seen && !rsp_ack_q;
  assign abort   = !core_running && settled && ((state_q == PENDING) || (state_q == REQUEST) || (state_q == ACK_LOW) || (state_q == WAIT_RESPONSE));
  assign capture = (state_q == WAIT_RESPONSE) && core_running && rsp_req_seen;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (abort) begin
      req_q <= 1'b0;
    end else if ((state_q == PENDING) && settled && clean) begin
      req_q <= 1'b1;
    end else if ((state_q == REQUEST) && ack_seen) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      rsp_ack_q <= 1'b0;
    end else if (capture) begin
      rsp_ack_q <= 1'b1;
    end else if (!rsp_req_seen) begin
      rsp_ack_q <= 1'b0;
    end
  end

  // Data is written only while req_q is low and the core has seen it low, which keeps it
  // stable for the whole request. A response other than a good read carries the command's data.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      data_q <= ring_i[47:16];
    end else if (local_step && !write_q && !local_error) begin
      data_q <= local_read;
    end else if (capture && !write_q && !rsp_error_i) begin
      data_q <= rsp_data_i;
    end
  end

  // command sequence
  logic error_reset_q;
  logic error_register_q;
  logic in_idle;

  assign in_idle = !in_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      error_reset_q    <= 1'b0;
      error_register_q <= 1'b0;
    end else if (abort) begin
      state_q          <= SEND;
      error_reset_q    <= 1'b1;
      error_register_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            if (local_target) begin
              state_q <= LOCAL;
            end else begin
              state_q <= PENDING;
            end
          end
        end
        LOCAL: begin
          if (settled) begin
            state_q          <= SEND;
            error_reset_q    <= 1'b0;
            error_register_q <= local_error;
          end
        end
        PENDING: begin
          if (settled && clean) begin
            state_q <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state_q <= ACK_LOW;
          end
        end
        ACK_LOW: begin
          if (!ack_seen) begin
            state_q <= WAIT_RESPONSE;
          end
        end
        WAIT_RESPONSE: begin
          if (capture) begin
            state_q          <= SEND;
            error_reset_q    <= 1'b0;
            error_register_q <= rsp_error_i;
          end
        end
        SEND: begin
          if (in_idle) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // counters
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      fcs_errors_q <= 32'h0;
    end else if (clear_fcs_errors) begin
      fcs_errors_q <= {31'h0, fcs_drop};
    end else if (fcs_drop) begin
      fcs_errors_q <= fcs_errors_q + 32'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      reset_errors_q <= 32'h0;
    end else if (clear_reset_errors) begin
      reset_errors_q <= 32'h0;
    end else if (abort) begin
      reset_errors_q <= reset_errors_q + 32'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      busy_drops_q <= 32'h0;
    end else if (clear_busy_drops) begin
      busy_drops_q <= {31'h0, busy_drop};
    end else if (busy_drop) begin
      busy_drops_q <= busy_drops_q + 32'd1;
    end
  end

  // response frame
  logic [7:0]  response_control;
  logic [63:0] response_body;
  logic        send;

  always_comb begin
    if (error_reset_q) begin
      response_control = CTL_ERR_RESET;
    end else if (error_register_q) begin
      response_control = CTL_ERR_REG;
    end else if (write_q) begin
      response_control = CTL_WRITE_RSP;
    end else begin
      response_control = CTL_READ_RSP;
    end
  end

  assign response_body = {node_address, response_control, address_q, data_q};
  assign send          = (state_q == SEND) && in_idle;

  // outgoing frame
  logic        out_valid_q;
  logic [79:0] out_payload_q;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send || (in_valid && !fcs_drop && !take);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send) begin
      out_payload_q <= {response_body, frame_fcs(response_body)};
    end else begin
      out_payload_q <= ring_i[79:0];
    end
  end

  assign ring_o    = {out_valid_q, out_payload_q};
  assign req_o     = req_q;
  assign write_o   = write_q;
  assign address_o = address_q;
  assign data_o    = data_q;
  assign rsp_ack_o = rsp_ack_q;

endmodule
