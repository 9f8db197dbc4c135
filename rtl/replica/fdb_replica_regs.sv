// Register bus slave of a replica: ID, STATUS and the event counters.
// A request for this replica is answered in the cycle after it reaches this module, with the error
// bit for an unused or unaligned address and for a write to ID or STATUS. Writing a counter clears it.
module fdb_replica_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [49:0] request,
  input  logic [1:0]  pipe,
  input  logic        sweep_done,
  input  logic [2:0]  credits,
  input  logic [9:0]  events,
  output logic [33:0] response
);

  import fdb_pkg::*;

  localparam int COUNTERS = 10;
  localparam int LAST_WORD = COUNTERS + 1;

  logic                addressed;
  logic                write;
  logic [11:0]         offset;
  logic [9:0]          word;
  logic                known;
  logic                error;
  logic [COUNTERS-1:0] clear;
  logic [31:0]         count [COUNTERS];
  logic [31:0]         read_data;

  // decode
  assign addressed = request[RQ_VALID] & (request[RQ_ADDR_LSB+15:RQ_ADDR_LSB+12] == ({2'b00, pipe} + 4'd1));
  assign write = request[RQ_WRITE];
  assign offset = request[RQ_ADDR_LSB+11:RQ_ADDR_LSB];
  assign word = offset[11:2];
  assign known = (offset[1:0] == 2'b00) & (word <= 10'(LAST_WORD));
  assign error = ~known | (write & (word < 10'd2));

  // counters from offset 0x008
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign clear[i] = addressed & write & (offset[1:0] == 2'b00) & (word == 10'(i + 2));

    fdb_event_counter u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (clear[i]),
      .event_pulse (events[i]),
      .count       (count[i])
    );
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    case (word)
      10'd0:   read_data = 32'hFDB1_0000 | {30'd0, pipe};
      10'd1:   read_data = {28'd0, credits, sweep_done};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == 10'(i + 2)) begin
            read_data = count[i];
          end
        end
      end
    endcase
  end

  assign response = {addressed, addressed & error, (addressed & ~write & ~error) ? read_data : 32'd0};

endmodule
