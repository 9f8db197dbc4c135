// Four-state check: no control output of fdb_top is unknown once reset has acted
`timescale 1ns/1ps

module fdb_x_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [67:0] key [4];
  logic [19:0] res0;
  logic [19:0] res1;
  logic [19:0] res2;
  logic [19:0] res3;
  logic [9:0]  control;
  logic        lk_hold;
  logic [80:0] ring_i;
  logic [80:0] ring_o;
  logic [5:0]  scan_out;
  integer      cycle = 0;
  integer      failures = 0;

  fdb_top dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .key0       (key[0]),
    .key1       (key[1]),
    .key2       (key[2]),
    .key3       (key[3]),
    .half       (1'b0),
    .slice_number (3'd0),
    .lk_hold    (lk_hold),
    .res0       (res0),
    .res1       (res1),
    .res2       (res2),
    .res3       (res3),
    .ring_i     (ring_i),
    .ring_o     (ring_o),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (6'b0),
    .scan_out   (scan_out)
  );

  always #0.4 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // idle inputs: valid low, payload unknown
  initial begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      key[pipe] = {1'b0, {67{1'bx}}};
    end
    ring_i = {1'b0, {80{1'bx}}};
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // Reset has acted after 20 core cycles; from then on every control output must be 0 or 1.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 20) begin
      control = {lk_hold, res0[19:18], res1[19:18], res2[19:18], res3[19:18], ring_o[80]};
      if ($isunknown(control)) begin
        failures = failures + 1;
        $display("X_CHECK FAIL cycle %0d: lk_hold %b, res0-3 valid/error %b %b %b %b, ring_o valid %b",
                 cycle, control[9], control[8:7], control[6:5], control[4:3], control[2:1], control[0]);
      end
    end
    if (failures > 20 || cycle == 800) begin
      if (failures == 0) begin
        $display("X_CHECK PASS after %0d cycles", cycle);
      end else begin
        $display("X_CHECK FAIL %0d unknown control outputs", failures);
      end
      $finish;
    end
  end

endmodule
