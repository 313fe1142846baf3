// Four-state add-compare-select with its metric register
//
// State j takes the modulo-512 minimum over i of metric[i] plus branch[i][j].
// One step leaves the metrics within 63 of each other, so compared sums lie
// within 126 and the sign of their 9-bit difference orders them exactly. The
// loop holds the add, the six compares and the select, and the one gate that
// starts a window from zero metrics.
module sova_acs
  import sova_pkg::*;
(
  input  logic                      clk,
  input  logic                      first,
  input  logic [16*BRANCH_BITS-1:0] branch,
  output logic [4*METRIC_BITS-1:0]  metric
);

  // Modulo compare, true when the candidate is strictly below the reference
  function automatic logic below(input logic [METRIC_BITS-1:0] reference,
                                 input logic [METRIC_BITS-1:0] candidate);
    logic [METRIC_BITS-1:0] gap;
    gap = candidate - reference;
    return gap[METRIC_BITS-1];
  endfunction

  logic [METRIC_BITS-1:0] previous [4];

  for (genvar i = 0; i < 4; i++) begin : g_previous
    assign previous[i] = first ? '0 : metric[METRIC_BITS*i +: METRIC_BITS];
  end

  for (genvar j = 0; j < 4; j++) begin : g_state
    logic [METRIC_BITS-1:0] sum [4];
    logic [3:0]             win;
    logic [METRIC_BITS-1:0] chosen;
    logic [METRIC_BITS-1:0] metric_q;

    for (genvar i = 0; i < 4; i++) begin : g_sum
      assign sum[i] = previous[i] + METRIC_BITS'(branch[BRANCH_BITS*(4*i+j) +: BRANCH_BITS]);
    end

    // Lowest index wins a tie, so exactly one bit is set
    assign win[0] = !below(sum[0], sum[1]) && !below(sum[0], sum[2]) && !below(sum[0], sum[3]);
    assign win[1] = below(sum[0], sum[1]) && !below(sum[1], sum[2]) && !below(sum[1], sum[3]);
    assign win[2] = below(sum[0], sum[2]) && below(sum[1], sum[2]) && !below(sum[2], sum[3]);
    assign win[3] = below(sum[0], sum[3]) && below(sum[1], sum[3]) && below(sum[2], sum[3]);

    always_comb begin
      chosen = '0;
      for (int i = 0; i < 4; i++) begin
        chosen = chosen | ({METRIC_BITS{win[i]}} & sum[i]);
      end
    end

    always_ff @(posedge clk) begin
      metric_q <= chosen;
    end

    assign metric[METRIC_BITS*j +: METRIC_BITS] = metric_q;
  end

endmodule
