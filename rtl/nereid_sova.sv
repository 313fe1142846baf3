// Nereid-SOVA macro: bus stages, eight tiles with their SRAMs, APB registers
module nereid_sova
  import sova_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         smp_in_valid,
  input  logic         smp_in_sync,
  input  logic [639:0] smp_in_data,
  input  logic         rel_in_valid,
  input  logic [639:0] rel_in_data,
  output logic         smp_out_valid,
  output logic         smp_out_sync,
  output logic [639:0] smp_out_data,
  output logic         rel_out_valid,
  output logic [639:0] rel_out_data
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_up;

  sova_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .core_rst_n (core_rst_n),
    .apb_rst_n  (apb_rst_n),
    .apb_up     (apb_up)
  );

  // APB registers
  logic         reg_written;
  logic         reg_enable;
  logic [3:0]   reg_copies;
  logic [2:0]   reg_phase;
  logic [1:0]   reg_shift;
  logic [127:0] reg_levels;
  logic         status_idle;
  logic         status_running;
  logic         status_grid;
  logic [31:0]  status_accepted;
  logic [31:0]  status_drop_break;
  logic [31:0]  status_drop_busy;
  logic [31:0]  status_realign;

  sova_apb u_apb (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .reg_written       (reg_written),
    .reg_enable        (reg_enable),
    .reg_copies        (reg_copies),
    .reg_phase         (reg_phase),
    .reg_shift         (reg_shift),
    .reg_levels        (reg_levels),
    .status_idle       (status_idle),
    .status_running    (status_running),
    .status_grid       (status_grid),
    .status_accepted   (status_accepted),
    .status_drop_break (status_drop_break),
    .status_drop_busy  (status_drop_busy),
    .status_realign    (status_realign)
  );

  // Crossings and running configuration
  logic         drained;
  logic         grid_running;
  logic [31:0]  count_accepted;
  logic [31:0]  count_drop_break;
  logic [31:0]  count_drop_busy;
  logic [31:0]  count_realign;
  logic         run_enable;
  logic [3:0]   run_copies;
  logic [2:0]   run_phase;
  logic [1:0]   run_shift;
  logic [127:0] run_levels;

  sova_cfgsync u_cfgsync (
    .scan_en           (scan_en),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .reg_written       (reg_written),
    .reg_enable        (reg_enable),
    .reg_copies        (reg_copies),
    .reg_phase         (reg_phase),
    .reg_shift         (reg_shift),
    .reg_levels        (reg_levels),
    .status_idle       (status_idle),
    .status_running    (status_running),
    .status_grid       (status_grid),
    .status_accepted   (status_accepted),
    .status_drop_break (status_drop_break),
    .status_drop_busy  (status_drop_busy),
    .status_realign    (status_realign),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .apb_up            (apb_up),
    .drained           (drained),
    .grid_running      (grid_running),
    .count_accepted    (count_accepted),
    .count_drop_break  (count_drop_break),
    .count_drop_busy   (count_drop_busy),
    .count_realign     (count_realign),
    .run_enable        (run_enable),
    .run_copies        (run_copies),
    .run_phase         (run_phase),
    .run_shift         (run_shift),
    .run_levels        (run_levels)
  );

  // Bus stages and block dispatch
  logic [CHUNKS-1:0] insert_chunk;
  logic [639:0]      insert_data;
  logic [TILES-1:0]  bcast_start;
  logic [1:0]        bcast_pair;
  logic [4:0]        bcast_slot;
  logic [2:0]        bcast_align;
  logic              bcast_absent;
  logic [255:0]      bcast_first;
  logic [255:0]      bcast_second;

  sova_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .smp_in_valid     (smp_in_valid),
    .smp_in_sync      (smp_in_sync),
    .smp_in_data      (smp_in_data),
    .rel_in_valid     (rel_in_valid),
    .rel_in_data      (rel_in_data),
    .smp_out_valid    (smp_out_valid),
    .smp_out_sync     (smp_out_sync),
    .smp_out_data     (smp_out_data),
    .rel_out_valid    (rel_out_valid),
    .rel_out_data     (rel_out_data),
    .insert_chunk     (insert_chunk),
    .insert_data      (insert_data),
    .capture_enable   (run_enable),
    .copies           (run_copies),
    .phase            (run_phase),
    .bcast_start      (bcast_start),
    .bcast_pair       (bcast_pair),
    .bcast_slot       (bcast_slot),
    .bcast_align      (bcast_align),
    .bcast_absent     (bcast_absent),
    .bcast_first      (bcast_first),
    .bcast_second     (bcast_second),
    .drained          (drained),
    .grid_running     (grid_running),
    .count_accepted   (count_accepted),
    .count_drop_break (count_drop_break),
    .count_drop_busy  (count_drop_busy),
    .count_realign    (count_realign)
  );

  // Tiles with their window and collector ports
  logic [TILES-1:0][255:0] staged;
  logic [TILES-1:0][2:0]   staged_align;
  logic [TILES-1:0]        first_next;
  logic [TILES-1:0]        second_next;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic         win_valid;
    logic         win_start;
    logic [1:0]   win_pair;
    logic [4:0]   win_slot;
    logic [2:0]   win_align;
    logic         win_absent;
    logic [4:0]   win_tag;
    logic [255:0] win_data;
    logic         wrq_valid;
    logic [5:0]   wrq_addr;
    logic [4:0]   wrq_tag;
    logic         col_valid;
    logic [6:0]   col_addr;
    logic [63:0]  col_data;
    logic         col_rd_valid;
    logic [4:0]   col_rd_slot;
    logic [2:0]   col_rd_align;
    logic [3:0]   tile_scan_in;
    logic [3:0]   tile_scan_out;
    logic         win_ce;
    logic         win_we;
    logic [5:0]   win_addr;
    logic [255:0] win_wdata;
    logic [255:0] win_rdata;
    logic         col_ce;
    logic         col_we;
    logic [6:0]   col_sram_addr;
    logic [63:0]  col_wdata;
    logic [63:0]  col_rdata;

    // Top chain 2k runs through tile chains 0 and 1, chain 2k + 1 through 2 and 3
    assign tile_scan_in[0] = scan_in[2*tile];
    assign tile_scan_in[1] = tile_scan_out[0];
    assign tile_scan_in[2] = scan_in[2*tile+1];
    assign tile_scan_in[3] = tile_scan_out[2];
    assign scan_out[2*tile] = tile_scan_out[1];
    assign scan_out[2*tile+1] = tile_scan_out[3];

    sova_winport u_winport (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .start        (bcast_start[tile]),
      .start_pair   (bcast_pair),
      .start_slot   (bcast_slot),
      .start_align  (bcast_align),
      .start_absent (bcast_absent),
      .start_data   (bcast_first),
      .second_data  (bcast_second),
      .wrq_valid    (wrq_valid),
      .wrq_addr     (wrq_addr),
      .wrq_tag      (wrq_tag),
      .win_valid    (win_valid),
      .win_start    (win_start),
      .win_pair     (win_pair),
      .win_slot     (win_slot),
      .win_align    (win_align),
      .win_absent   (win_absent),
      .win_tag      (win_tag),
      .win_data     (win_data),
      .sram_ce      (win_ce),
      .sram_we      (win_we),
      .sram_addr    (win_addr),
      .sram_wdata   (win_wdata),
      .sram_rdata   (win_rdata)
    );

    sova_sram_win u_sram_win (
      .clk   (clk),
      .ce    (win_ce),
      .we    (win_we),
      .addr  (win_addr),
      .wdata (win_wdata),
      .rdata (win_rdata)
    );

    sova_tile u_tile (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .scan_in      (tile_scan_in),
      .scan_out     (tile_scan_out),
      .cfg_level    (run_levels),
      .cfg_shift    (run_shift),
      .win_valid    (win_valid),
      .win_start    (win_start),
      .win_pair     (win_pair),
      .win_slot     (win_slot),
      .win_align    (win_align),
      .win_absent   (win_absent),
      .win_tag      (win_tag),
      .win_data     (win_data),
      .wrq_valid    (wrq_valid),
      .wrq_addr     (wrq_addr),
      .wrq_tag      (wrq_tag),
      .col_valid    (col_valid),
      .col_addr     (col_addr),
      .col_data     (col_data),
      .col_rd_valid (col_rd_valid),
      .col_rd_slot  (col_rd_slot),
      .col_rd_align (col_rd_align)
    );

    sova_colport u_colport (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .col_valid    (col_valid),
      .col_addr     (col_addr),
      .col_data     (col_data),
      .col_rd_valid (col_rd_valid),
      .col_rd_slot  (col_rd_slot),
      .col_rd_align (col_rd_align),
      .sram_ce      (col_ce),
      .sram_we      (col_we),
      .sram_addr    (col_sram_addr),
      .sram_wdata   (col_wdata),
      .sram_rdata   (col_rdata),
      .staged       (staged[tile]),
      .staged_align (staged_align[tile]),
      .first_next   (first_next[tile]),
      .second_next  (second_next[tile])
    );

    sova_sram_col u_sram_col (
      .clk   (clk),
      .ce    (col_ce),
      .we    (col_we),
      .addr  (col_sram_addr),
      .wdata (col_wdata),
      .rdata (col_rdata)
    );
  end

  // Insertion into the reliability bus
  sova_insert u_insert (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .staged       (staged),
    .staged_align (staged_align),
    .first_next   (first_next),
    .second_next  (second_next),
    .insert_chunk (insert_chunk),
    .insert_data  (insert_data)
  );

endmodule
