// Four-entry queue of learn requests from one replica link.
module fdb_central_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [68:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [68:0] head_data
);

  logic [3:0][68:0] entries;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             accept;

  // a push into a full queue breaks the credit protocol and is dropped
  assign accept     = push && (count != 3'd4);
  assign head_valid = (count != 3'd0);
  assign head_data  = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (accept) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop && head_valid) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(accept) - 3'(pop && head_valid);
    end
  end

endmodule
