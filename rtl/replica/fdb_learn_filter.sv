// Learn filter and credit count of the learn link.
// A candidate is compared with every entry and with the candidate one cycle ahead of it, and the
// match is registered. In the next cycle the decision masks entries that have since expired, been
// cleared or been overwritten, then sends the request if a credit is held and writes it over the
// oldest entry.
module fdb_learn_filter #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        candidate_valid,
  input  logic [68:0] candidate,
  input  logic        clear,
  input  logic        credit_return,
  output logic        send,
  output logic [68:0] request,
  output logic        filtered,
  output logic        no_credit,
  output logic [2:0]  credits
);

  import fdb_pkg::*;

  localparam int POSITION_W = $clog2(ENTRIES);

  logic [9:0]         now;
  logic               pending_valid;
  logic [68:0]        pending;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_q;
  logic               ahead_match;
  logic               ahead_match_q;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] written_q;
  logic [POSITION_W-1:0] oldest;
  logic               credit_held;

  // write time base
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= 10'd0;
    end else begin
      now <= now + 10'd1;
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    fdb_learn_entry u_entry (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .write      (write[i]),
      .clear      (clear),
      .now        (now),
      .write_data (pending),
      .probe      (candidate),
      .live       (live[i]),
      .match      (match[i])
    );
  end

  // compare stage
  assign ahead_match = (candidate == pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending <= candidate;
    match_q <= match;
    ahead_match_q <= ahead_match;
  end

  // decision stage
  // An entry written last cycle held older contents when this candidate was compared, so its
  // registered match is ignored and the candidate ahead stands in for it.
  assign filtered = pending_valid & (|(match_q & live & ~written_q) | (ahead_match_q & |written_q));
  assign credit_held = (credits != 3'd0);
  assign send = pending_valid & ~filtered & credit_held;
  assign no_credit = pending_valid & ~filtered & ~credit_held;
  assign request = pending;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_write
    assign write[i] = send & (oldest == POSITION_W'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
    end else if (clear) begin
      written_q <= '0;
    end else begin
      written_q <= write;
    end
  end

  // replacement order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (send) begin
      if (oldest == POSITION_W'(ENTRIES - 1)) begin
        oldest <= '0;
      end else begin
        oldest <= oldest + POSITION_W'(1);
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(LRN_CREDITS);
    end else if (send != credit_return) begin
      if (send) begin
        credits <= credits - 3'd1;
      end else begin
        credits <= credits + 3'd1;
      end
    end
  end

endmodule
