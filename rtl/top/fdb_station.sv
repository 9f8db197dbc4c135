// Pipeline register station; the top control bits reset to zero, the payload has no reset.
// Stations are kept in synthesis, because several of them hold equal data at separate places.
module fdb_station #(
  parameter int WIDTH     = 2,
  parameter int CONTROL_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic                       reset_n_q;
  logic [CONTROL_W-1:0]       control_q;
  logic [WIDTH-CONTROL_W-1:0] payload_q;

  // The station takes the reset through a register of its own, so the reset net that spans the
  // die ends at one flop beside each station and not at every control bit.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      control_q <= '0;
    end else begin
      control_q <= d[WIDTH-1 -: CONTROL_W];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    payload_q <= d[WIDTH-CONTROL_W-1:0];
  end

  assign q = {control_q, payload_q};

endmodule
