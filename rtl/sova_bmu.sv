// Branch metrics of one sample against the 16 expected levels, registered
module sova_bmu
  import sova_pkg::*;
(
  input  logic                      clk,
  input  logic [7:0]                sample,
  input  logic [127:0]              levels,
  input  logic                      absent,
  output logic [16*BRANCH_BITS-1:0] branch
);

  for (genvar k = 0; k < 16; k++) begin : g_level
    logic [8:0]             difference;
    logic [8:0]             distance;
    logic [BRANCH_BITS-1:0] clamped;
    logic [BRANCH_BITS-1:0] metric_q;

    // Nine-bit signed difference, so -128 against 127 still fits
    assign difference = {sample[7], sample} - {levels[8*k+7], levels[8*k +: 8]};
    assign distance = difference[8] ? -difference : difference;
    assign clamped = (distance[8:6] != 3'd0) ? 6'd63 : distance[5:0];

    always_ff @(posedge clk) begin
      metric_q <= absent ? 6'd0 : clamped;
    end

    assign branch[BRANCH_BITS*k +: BRANCH_BITS] = metric_q;
  end

endmodule
