// Scan shift through the sixteen chains of the stitched macro, tiles included
module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SHIFT_HALF = 5000;

  logic clk = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #SHIFT_HALF clk = ~clk;

  // The tester shifts with one clock on clk and pclk. Functional inputs are
  // held at 0, since scan_en selects SI everywhere.
  nereid_sova dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (clk),
    .presetn      (1'b1),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_addr     ('0),
    .apb_wdata    ('0),
    .apb_rdata    (),
    .apb_ready    (),
    .apb_slverr   (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_in_valid (1'b0),
    .smp_in_sync  (1'b0),
    .smp_in_data  ('0),
    .rel_in_valid (1'b0),
    .rel_in_data  ('0),
    .smp_out_valid(),
    .smp_out_sync (),
    .smp_out_data (),
    .rel_out_valid(),
    .rel_out_data ()
  );

  scan_shift_checker #(.CHAINS(16)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial u_checker.run();
endmodule
