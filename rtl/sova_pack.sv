// Packing of one pair's reliabilities into collector words
module sova_pack (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  reliability,
  input  logic        complete,
  input  logic [1:0]  index,
  input  logic [4:0]  slot,
  input  logic        grant,
  output logic        valid,
  output logic [1:0]  word_index,
  output logic [4:0]  word_slot,
  output logic [63:0] word
);

  // Symbols arrive highest first, so the last eight form a word
  logic [55:0] history;

  always_ff @(posedge clk) begin
    history <= {history[47:0], reliability};
  end

  // Waiting word
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (complete) begin
      valid <= 1'b1;
    end else if (grant) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      word <= {history, reliability};
      word_index <= index;
      word_slot <= slot;
    end
  end

`ifndef SYNTHESIS
  // A random power-up can leave a few inactive values in the reset pipeline
  // before the reset arrives, so the checks start once it has held for four
  // edges.
  logic [1:0] reset_edges;
  logic       checks_on;

  initial begin
    reset_edges = 2'd0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_edges <= reset_edges + 2'd1;
      checks_on <= checks_on || reset_edges == 2'd3;
    end else begin
      reset_edges <= 2'd0;
    end
  end

  // At most one waiting word
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) complete |-> !valid || grant);
`endif

endmodule
