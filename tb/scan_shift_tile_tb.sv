// Scan shift through the four chains of the stitched sova_tile netlist
module scan_shift_tile_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SHIFT_HALF = 5000;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #SHIFT_HALF clk = ~clk;

  // Functional inputs are held at 0, since scan_en selects SI everywhere
  sova_tile dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cfg_level    ('0),
    .cfg_shift    ('0),
    .win_valid    (1'b0),
    .win_start    (1'b0),
    .win_pair     ('0),
    .win_slot     ('0),
    .win_align    ('0),
    .win_absent   (1'b0),
    .win_tag      ('0),
    .win_data     ('0),
    .wrq_valid    (),
    .wrq_addr     (),
    .wrq_tag      (),
    .col_valid    (),
    .col_addr     (),
    .col_data     (),
    .col_rd_valid (),
    .col_rd_slot  (),
    .col_rd_align ()
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial u_checker.run();
endmodule
