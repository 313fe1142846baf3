// Reset synchronizers and core reset distribution
module sova_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic apb_up
);

  logic core_sync_n;

  // Core reset
  sova_sync u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  // APB reset
  sova_sync u_apb_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_rst_n)
  );

  // APB reset as the core sees it
  sova_sync u_apb_core_sync (
    .clk      (clk),
    .async_in (presetn),
    .sync_out (apb_up)
  );

endmodule
