// Configuration and status crossings between pclk and clk.
// Configuration goes to the core as a snapshot of all registers over a
// four-phase handshake, sent after every accepted write, after the APB reset
// and when the core asks for one after its own reset. Status and counters
// come back over a second handshake that runs all the time. Each side holds
// the data it sends stable while its request is up. The core keeps the last
// snapshot and applies it to the running configuration as blocks allow.
module sova_cfgsync
  import sova_pkg::*;
(
  input  logic         scan_en,

  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         reg_written,
  input  logic         reg_enable,
  input  logic [3:0]   reg_copies,
  input  logic [2:0]   reg_phase,
  input  logic [1:0]   reg_shift,
  input  logic [127:0] reg_levels,
  output logic         status_idle,
  output logic         status_running,
  output logic         status_grid,
  output logic [31:0]  status_accepted,
  output logic [31:0]  status_drop_break,
  output logic [31:0]  status_drop_busy,
  output logic [31:0]  status_realign,

  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         apb_up,
  input  logic         drained,
  input  logic         grid_running,
  input  logic [31:0]  count_accepted,
  input  logic [31:0]  count_drop_break,
  input  logic [31:0]  count_drop_busy,
  input  logic [31:0]  count_realign,
  output logic         run_enable,
  output logic [3:0]   run_copies,
  output logic [2:0]   run_phase,
  output logic [1:0]   run_shift,
  output logic [127:0] run_levels
);

  localparam logic [31:0] LEVELS_RESET = 32'h6020E0A0;
  localparam logic [3:0] COPIES_RESET = 4'd4;
  localparam logic [1:0] SHIFT_RESET = 2'd2;
  localparam int FIELDS = 4 + 3 + 2 + 128;
  localparam logic [FIELDS-1:0] FIELDS_RESET = {COPIES_RESET, 3'd0, SHIFT_RESET, {4{LEVELS_RESET}}};
  localparam int REPORT = 4 + 4 * 32;

  logic cfg_req;
  logic cfg_req_sync;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic sts_req;
  logic sts_req_sync;
  logic sts_ack;
  logic sts_ack_sync;

  sova_sync u_cfg_req_sync (
    .clk      (clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_sync)
  );

  sova_sync u_cfg_ack_sync (
    .clk      (pclk),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_sync)
  );

  sova_sync u_sts_req_sync (
    .clk      (pclk),
    .async_in (sts_req),
    .sync_out (sts_req_sync)
  );

  sova_sync u_sts_ack_sync (
    .clk      (clk),
    .async_in (sts_ack),
    .sync_out (sts_ack_sync)
  );

  // Configuration, APB side
  logic              cfg_pending;
  logic              cfg_launch;
  logic [FIELDS:0]   cfg_hold;
  logic              core_wants;

  assign cfg_launch = cfg_pending & ~cfg_req & ~cfg_ack_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_req <= 1'b0;
      cfg_pending <= 1'b1;
    end else begin
      if (cfg_launch) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
      cfg_pending <= reg_written | core_wants | (cfg_pending & ~cfg_launch);
    end
  end

  always_ff @(posedge pclk) begin
    if (cfg_launch) begin
      cfg_hold <= {reg_enable, reg_copies, reg_phase, reg_shift, reg_levels};
    end
  end

  // Configuration, core side
  logic              cfg_take;
  logic              snap_enable;
  logic [FIELDS-1:0] snap_fields;
  logic              want;

  // Requests count only while presetn is seen high. Until the APB reset has
  // acted, the APB side runs from its power-up state and could send a random
  // snapshot to a core that left its own reset first.
  assign cfg_take = cfg_req_sync & ~cfg_ack & apb_up;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      want <= 1'b1;
      snap_enable <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync & apb_up;
      if (cfg_take) begin
        want <= 1'b0;
        snap_enable <= cfg_hold[FIELDS];
      end
    end
  end

  logic snap_clk;

  sova_clkgate u_snap_clkgate (
    .clk         (clk),
    .enable      (cfg_take || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!core_rst_n) begin
      snap_fields <= FIELDS_RESET;
    end else begin
      snap_fields <= cfg_hold[FIELDS-1:0];
    end
  end

  // Running configuration: enable at once, other fields only while idle
  logic [FIELDS-1:0] run_fields;
  logic              same;
  logic              idle;

  assign same = (snap_fields == run_fields);
  assign idle = ~run_enable & drained;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_enable <= 1'b0;
    end else begin
      run_enable <= same & snap_enable;
    end
  end

  logic run_clk;

  sova_clkgate u_run_clkgate (
    .clk         (clk),
    .enable      ((idle && !same) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (!core_rst_n) begin
      run_fields <= FIELDS_RESET;
    end else begin
      run_fields <= snap_fields;
    end
  end

  assign {run_copies, run_phase, run_shift, run_levels} = run_fields;

  // Status, core side
  logic              sts_launch;
  logic [REPORT-1:0] sts_hold;

  // No status leaves during a core reset, so a request that the APB side
  // still sees from before the reset carries the status from before it.
  // The hold register has no reset, so its gate needs none in its enable.
  assign sts_launch = ~sts_req & ~sts_ack_sync & core_rst_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sts_req <= 1'b0;
    end else if (sts_launch) begin
      sts_req <= 1'b1;
    end else if (sts_ack_sync) begin
      sts_req <= 1'b0;
    end
  end

  logic sts_hold_clk;

  sova_clkgate u_sts_hold_clkgate (
    .clk         (clk),
    .enable      (sts_launch),
    .test_enable (scan_en),
    .gated_clk   (sts_hold_clk)
  );

  always_ff @(posedge sts_hold_clk) begin
    sts_hold <= {want, grid_running, run_enable, idle, count_accepted, count_drop_break, count_drop_busy, count_realign};
  end

  // Status, APB side
  logic sts_take;

  assign sts_take = sts_req_sync & ~sts_ack;
  assign core_wants = sts_take & sts_hold[REPORT-1];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sts_ack <= 1'b0;
    end else begin
      sts_ack <= sts_req_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      status_grid <= 1'b0;
      status_running <= 1'b0;
      status_idle <= 1'b1;
      status_accepted <= 32'd0;
      status_drop_break <= 32'd0;
      status_drop_busy <= 32'd0;
      status_realign <= 32'd0;
    end else if (sts_take) begin
      {status_grid, status_running, status_idle} <= sts_hold[REPORT-2:REPORT-4];
      {status_accepted, status_drop_break, status_drop_busy, status_realign} <= sts_hold[127:0];
    end
  end

endmodule
