// Forward trellis unit over window symbols 0 to 47
//
// The picked sample is registered, its branch metrics a cycle later and the
// forward metrics a cycle after that. The first sample bypasses the chunk
// registers, because its chunk is loaded in that same cycle. From the metric
// register we derive the best state and the other states' differences to it
// for the buffer.
module sova_fwd
  import sova_pkg::*;
(
  input  logic                     clk,
  input  logic [127:0]             levels,
  input  logic [1:0]               load,
  input  logic                     load_high,
  input  logic [255:0]             word,
  input  logic [4:0]               read_position,
  input  logic                     bypass,
  input  logic                     absent,
  input  logic                     first,
  output logic [DECISION_BITS-1:0] decision
);

  // Modulo compare, true when the candidate is strictly below the reference
  function automatic logic below(input logic [METRIC_BITS-1:0] reference,
                                 input logic [METRIC_BITS-1:0] candidate);
    logic [METRIC_BITS-1:0] gap;
    gap = candidate - reference;
    return gap[METRIC_BITS-1];
  endfunction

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

  // Sample register
  logic [7:0] sample_q;

  always_ff @(posedge clk) begin
    sample_q <= bypass ? word[7:0] : sample;
  end

  // Branch metrics and recursion
  logic [16*BRANCH_BITS-1:0] branch;
  logic                      first_q;
  logic [4*METRIC_BITS-1:0]  metric;

  sova_bmu u_bmu (
    .clk    (clk),
    .sample (sample_q),
    .levels (levels),
    .absent (absent),
    .branch (branch)
  );

  always_ff @(posedge clk) begin
    first_q <= first;
  end

  sova_acs u_acs (
    .clk    (clk),
    .first  (first_q),
    .branch (branch),
    .metric (metric)
  );

  // Best state, lowest on a tie
  logic [METRIC_BITS-1:0] state [4];
  logic [3:0]             win;
  logic [1:0]             best;

  for (genvar s = 0; s < 4; s++) begin : g_state
    assign state[s] = metric[METRIC_BITS*s +: METRIC_BITS];
  end

  assign win[0] = !below(state[0], state[1]) && !below(state[0], state[2]) && !below(state[0], state[3]);
  assign win[1] = below(state[0], state[1]) && !below(state[1], state[2]) && !below(state[1], state[3]);
  assign win[2] = below(state[0], state[2]) && below(state[1], state[2]) && !below(state[2], state[3]);
  assign win[3] = below(state[0], state[3]) && below(state[1], state[3]) && below(state[2], state[3]);

  assign best = {win[3] | win[2], win[3] | win[1]};

  // Differences to the best state, in the order best+1, best+2, best+3.
  // The metrics of one step lie within 63 of each other, so the low six
  // bits of the modulo difference are the clamped difference and no clamp
  // is built.
  logic [BRANCH_BITS-1:0] difference [3];

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      difference[k-1] = '0;
      for (int b = 0; b < 4; b++) begin
        difference[k-1] = difference[k-1]
                        | ({BRANCH_BITS{win[b]}}
                           & BRANCH_BITS'(state[(b+k)%4] - state[b]));
      end
    end
  end

  assign decision = {difference[2], difference[1], difference[0], best};

endmodule
