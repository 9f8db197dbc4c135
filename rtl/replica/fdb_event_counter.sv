// 32-bit event counter, cleared by a register write
module fdb_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic [31:0] base;

  // an event in the clearing cycle is kept
  assign base = clear ? 32'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else if (clear || event_pulse) begin
      count <= base + {31'd0, event_pulse};
    end
  end

endmodule
