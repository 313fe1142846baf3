// Backward trellis unit over window symbols 63 down to 17
//
// Like the forward unit it picks one sample a cycle from two chunk registers
// and registers the sample and its branch metrics ahead of the recursion. The
// recursion runs against the trellis, so state s takes the minimum over its
// successors t of branch[s][t] plus metric[t].
module sova_bwd
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic [127:0]             levels,
  input  logic [1:0]               load,
  input  logic                     load_high,
  input  logic [255:0]             word,
  input  logic [4:0]               read_position,
  input  logic                     first,
  output logic [4*METRIC_BITS-1:0] metric
);

  // Chunk registers
  logic [127:0] chunk [2];
  logic [127:0] chunk_in;

  assign chunk_in = load_high ? word[255:128] : word[127:0];

  always_ff @(posedge clk) begin
    if (load[0]) begin
      chunk[0] <= chunk_in;
    end
    if (load[1]) begin
      chunk[1] <= chunk_in;
    end
  end

  // Sample select by position {register, byte}
  logic [255:0] both;
  logic [7:0]   sample;

  assign both = {chunk[1], chunk[0]};
  assign sample = both[8*read_position +: 8];

  // Sample register. The first flag marks the picked sample, so it is
  // delayed twice.
  logic [7:0] sample_q;
  logic       first_sample;

  always_ff @(posedge clk) begin
    sample_q <= sample;
    first_sample <= first;
  end

  // Branch metrics, transposed for the recursion
  logic [16*BRANCH_BITS-1:0] branch;
  logic [16*BRANCH_BITS-1:0] reverse;
  logic                      first_q;

  sova_bmu u_bmu (
    .clk    (clk),
    .sample (sample_q),
    .levels (levels),
    .absent (1'b0),
    .branch (branch)
  );

  for (genvar s = 0; s < 4; s++) begin : g_from
    for (genvar t = 0; t < 4; t++) begin : g_to
      assign reverse[BRANCH_BITS*(4*t+s) +: BRANCH_BITS] = branch[BRANCH_BITS*(4*s+t) +: BRANCH_BITS];
    end
  end

  always_ff @(posedge clk) begin
    first_q <= first_sample;
  end

  sova_acs u_acs (
    .clk    (clk),
    .first  (first_q),
    .branch (reverse),
    .metric (metric)
  );

endmodule
