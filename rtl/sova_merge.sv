// Merge of forward differences and backward metrics into Gray-bit reliabilities
//
// Stage one adds the registered buffer entry to the backward metrics of each
// state and keeps the best sum for each value of each Gray bit. Stage two
// turns the two best sums of a bit into a sign-magnitude reliability. We add
// the raw backward metrics instead of normalized ones. Normalizing takes the
// same minimum off every state, and no clamp acts because the metrics lie
// within 63 of each other, so the difference of the two best sums is the same.
module sova_merge
  import sova_pkg::*;
(
  input  logic                          clk,
  input  logic [1:0]                    shift,
  input  logic [DECISION_BITS-1:0]      decision,
  input  logic [4*METRIC_BITS-1:0]      metric,
  output logic [7:0]                    reliability
);

  // Modulo compare, true when the candidate is strictly below the reference
  function automatic logic below(input logic [METRIC_BITS-1:0] reference,
                                 input logic [METRIC_BITS-1:0] candidate);
    logic [METRIC_BITS-1:0] gap;
    gap = candidate - reference;
    return gap[METRIC_BITS-1];
  endfunction

  function automatic logic [METRIC_BITS-1:0] smaller(input logic [METRIC_BITS-1:0] first_sum,
                                                     input logic [METRIC_BITS-1:0] second_sum);
    return below(first_sum, second_sum) ? second_sum : first_sum;
  endfunction

  // Sign and magnitude of one Gray bit, a tie giving 0 with magnitude 0
  function automatic logic [3:0] nibble(input logic [METRIC_BITS-1:0] zero,
                                        input logic [METRIC_BITS-1:0] one,
                                        input logic [1:0]             amount);
    logic [METRIC_BITS-1:0] gap;
    logic [7:0]             size;
    logic [7:0]             scaled;
    logic                   positive;
    gap = zero - one;
    positive = !gap[METRIC_BITS-1] && (gap != '0);
    size = gap[METRIC_BITS-1] ? 8'(-gap) : gap[7:0];
    scaled = size >> amount;
    return {positive, (scaled[7:3] != 5'd0) ? 3'd7 : scaled[2:0]};
  endfunction

  // Buffer entry register
  logic [DECISION_BITS-1:0] decision_q;

  always_ff @(posedge clk) begin
    decision_q <= decision;
  end

  // Forward differences per state
  logic [1:0]             best;
  logic [BRANCH_BITS-1:0] forward [4];

  assign best = decision_q[1:0];

  for (genvar v = 0; v < 4; v++) begin : g_forward
    logic [1:0] offset;

    assign offset = 2'(v) - best;

    always_comb begin
      case (offset)
        2'd1:    forward[v] = decision_q[7:2];
        2'd2:    forward[v] = decision_q[13:8];
        2'd3:    forward[v] = decision_q[19:14];
        default: forward[v] = '0;
      endcase
    end
  end

  // Stage one, sums and the best of each Gray-bit half
  logic [METRIC_BITS-1:0] total [4];
  logic [METRIC_BITS-1:0] high_zero_q;
  logic [METRIC_BITS-1:0] high_one_q;
  logic [METRIC_BITS-1:0] low_zero_q;
  logic [METRIC_BITS-1:0] low_one_q;

  for (genvar v = 0; v < 4; v++) begin : g_total
    assign total[v] = metric[METRIC_BITS*v +: METRIC_BITS] + METRIC_BITS'(forward[v]);
  end

  // Levels 0 to 3 have Gray codes 0, 1, 3 and 2, so bit 1 is set for levels
  // 2 and 3 and bit 0 for levels 1 and 2
  always_ff @(posedge clk) begin
    high_zero_q <= smaller(total[0], total[1]);
    high_one_q <= smaller(total[2], total[3]);
    low_zero_q <= smaller(total[0], total[3]);
    low_one_q <= smaller(total[1], total[2]);
  end

  // Stage two, reliabilities
  always_ff @(posedge clk) begin
    reliability <= {nibble(high_zero_q, high_one_q, shift), nibble(low_zero_q, low_one_q, shift)};
  end

endmodule
