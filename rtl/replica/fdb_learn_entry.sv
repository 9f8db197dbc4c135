// One learn filter entry: key and destination of a sent request, with its write time.
// The stored fields sit behind a clock gate because they change only when a request is sent.
// The entry stays live until the free-running time counter comes round to its write time again,
// which is exactly 1,024 cycles after the write.
module fdb_learn_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic        clear,
  input  logic [9:0]  now,
  input  logic [68:0] write_data,
  input  logic [68:0] probe,
  output logic        live,
  output logic        match
);

  logic        gated_clk;
  logic [68:0] stored;
  logic [9:0]  written_at;
  logic        expire;

  fdb_clock_gate u_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored <= write_data;
    written_at <= now;
  end

  // expiry
  assign expire = (written_at == now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (clear) begin
      live <= 1'b0;
    end else if (write) begin
      live <= 1'b1;
    end else if (expire) begin
      live <= 1'b0;
    end
  end

  assign match = (stored == probe);

endmodule
