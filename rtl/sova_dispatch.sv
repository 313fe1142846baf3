// Window port of the tile, with block starts, read answers and read requests
module sova_dispatch
  import sova_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       win_valid,
  input  logic                       win_start,
  input  logic [1:0]                 win_pair,
  input  logic [4:0]                 win_slot,
  input  logic [2:0]                 win_align,
  input  logic                       win_absent,
  input  logic [4:0]                 win_tag,
  input  logic [255:0]               win_data,

  output logic                       wrq_valid,
  output logic [5:0]                 wrq_addr,
  output logic [4:0]                 wrq_tag,

  output logic [PAIRS-1:0]           start,
  output logic [4:0]                 start_slot,
  output logic [2:0]                 start_align,
  output logic                       start_absent,
  output logic [PAIRS-1:0]           answer,
  output logic [1:0]                 answer_kind,
  output logic                       answer_register,
  output logic [255:0]               window,

  input  logic [PAIRS-1:0][1:0]      request_valid,
  input  logic [PAIRS-1:0][1:0][5:0] request_address,
  input  logic [PAIRS-1:0][1:0][2:0] request_code,
  output logic [PAIRS-1:0][1:0]      request_grant
);

  // Input register
  logic       valid_q;
  logic       start_q;
  logic [1:0] pair_q;
  logic [4:0] tag_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_q <= win_start;
    pair_q <= win_pair;
    start_slot <= win_slot;
    start_align <= win_align;
    start_absent <= win_absent;
    tag_q <= win_tag;
    window <= win_data;
  end

  // Decode per pair, the tag read as {pair, kind, register}
  assign answer_kind = tag_q[2:1];
  assign answer_register = tag_q[0];

  for (genvar p = 0; p < PAIRS; p++) begin : g_decode
    assign start[p] = valid_q && start_q && pair_q == 2'(p);
    assign answer[p] = valid_q && !start_q && tag_q[4:3] == 2'(p);
  end

  // Request arbiter, lowest pair and channel first
  logic       request_any;
  logic [5:0] address_next;
  logic [4:0] tag_next;

  always_comb begin
    request_any = 1'b0;
    address_next = '0;
    tag_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      for (int c = 0; c < 2; c++) begin
        request_grant[p][c] = request_valid[p][c] && !request_any;
        if (request_grant[p][c]) begin
          address_next = request_address[p][c];
          tag_next = {2'(p), request_code[p][c]};
        end
        request_any = request_any || request_valid[p][c];
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      wrq_valid <= 1'b0;
    end else begin
      wrq_valid <= request_any;
    end
  end

  always_ff @(posedge clk) begin
    wrq_addr <= address_next;
    wrq_tag <= tag_next;
  end

  // Read bookkeeping for the checks below. An answer on the pins 3 to 10
  // cycles after its request reaches the input register 4 to 11 cycles
  // after the request left the output register.
  logic [31:0]      outstanding;
  logic [31:0]      issued;
  logic [31:0]      answered;
  logic [11:1]      issue_valid;
  logic [11:1][4:0] issue_tag;

  assign issued = wrq_valid ? 32'd1 << wrq_tag : 32'd0;
  assign answered = (valid_q && !start_q) ? 32'd1 << tag_q : 32'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      issue_valid <= '0;
    end else begin
      outstanding <= (outstanding | issued) & ~answered;
      issue_valid <= {issue_valid[10:1], wrq_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_tag <= {issue_tag[10:1], wrq_tag};
  end

  logic early;

  always_comb begin
    early = 1'b0;
    for (int k = 1; k <= 3; k++) begin
      early = early || (issue_valid[k] && issue_tag[k] == tag_q && valid_q && !start_q);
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

  // A read answer matches an outstanding request and comes within its
  // window, and a tag is not reused while its request is open
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
                   valid_q && !start_q |-> outstanding[tag_q]);
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
                   !early);
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
                   issue_valid[11] |-> !outstanding[issue_tag[11]] || answered[issue_tag[11]]);
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
                   wrq_valid |-> !outstanding[wrq_tag]);
`endif

endmodule
