// Unknown valids at one tile's ports, bound into every sova_tile by xcheck_tb
module xcheck_tile_monitor (
  input logic clk,
  input logic win_valid,
  input logic wrq_valid,
  input logic col_valid,
  input logic col_rd_valid
);

  int samples = 0;
  int unknown_win = 0;
  int unknown_wrq = 0;
  int unknown_col = 0;
  int unknown_col_rd = 0;
  int collector_words = 0;

  initial xcheck_tb.tile_monitors++;

  always @(negedge clk) begin
    if (xcheck_tb.core_checking) begin
      samples++;
      unknown_win += $isunknown(win_valid);
      unknown_wrq += $isunknown(wrq_valid);
      unknown_col += $isunknown(col_valid);
      unknown_col_rd += $isunknown(col_rd_valid);
      collector_words += (col_valid === 1'b1);
    end
  end

  always @(xcheck_tb.report_tiles) begin
    if (samples > 0 && unknown_win + unknown_wrq + unknown_col + unknown_col_rd == 0) begin
      $display("PASS %m: win_valid, wrq_valid, col_valid and col_rd_valid known in all %0d samples, %0d collector words",
               samples, collector_words);
    end else begin
      $display("FAIL %m: unknown in %0d of %0d samples: win_valid %0d, wrq_valid %0d, col_valid %0d, col_rd_valid %0d",
               unknown_win + unknown_wrq + unknown_col + unknown_col_rd, samples,
               unknown_win, unknown_wrq, unknown_col, unknown_col_rd);
      xcheck_tb.tile_unknown++;
    end
  end

endmodule
