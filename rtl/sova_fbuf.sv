// Register buffer of forward decisions, 32 entries
module sova_fbuf
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic                     write,
  input  logic [4:0]               write_entry,
  input  logic [DECISION_BITS-1:0] write_data,
  input  logic [4:0]               read_entry,
  output logic [DECISION_BITS-1:0] read_data
);

  logic [DECISION_BITS-1:0] entry [32];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_entry] <= write_data;
    end
  end

  assign read_data = entry[read_entry];

endmodule
