// Free list of one overflow bank: a 256-bit map and a two-stage search for its lowest free entry.
module fdb_central_free_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic [7:0] take_index,
  input  logic       give,
  input  logic [7:0] give_index,
  output logic       any_free,
  output logic [7:0] first_free,
  output logic [8:0] free_count,
  input  logic [7:0] query_index,
  output logic       query_free
);

  logic [255:0]     free_map;
  logic [15:0]      group_any;
  logic [15:0][3:0] group_first;
  logic [15:0]      group_any_q;
  logic [15:0][3:0] group_first_q;
  logic [3:0]       group_pick;

  // map and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map   <= '1;
      free_count <= 9'd256;
    end else begin
      if (take) begin
        free_map[take_index] <= 1'b0;
      end
      if (give) begin
        free_map[give_index] <= 1'b1;
      end
      free_count <= free_count - 9'(take) + 9'(give);
    end
  end

  assign query_free = free_map[query_index];

  // stage 1: lowest free entry within each group of 16
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |free_map[16*g +: 16];
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (free_map[16*g + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q   <= '0;
      group_first_q <= '0;
    end else begin
      group_any_q   <= group_any;
      group_first_q <= group_first;
    end
  end

  // stage 2: lowest group with a free entry
  always_comb begin
    group_pick = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any_q[g]) begin
        group_pick = 4'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_free   <= 1'b0;
      first_free <= '0;
    end else begin
      any_free   <= |group_any_q;
      first_free <= {group_pick, group_first_q[group_pick]};
    end
  end

endmodule
