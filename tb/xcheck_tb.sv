// Four-state reset check: no control output of the macro and no tile port valid is unknown after reset
//
// Both resets are held for their minimum lengths with the clocks running
// (+core_reset_cycles=N holds rst_n longer), and every input is unknown
// while its reset lasts. After that the bus data, the reliability data while
// rel_in_valid is low and the APB signals other than apb_sel while it is low
// stay unknown. smp_in_sync is driven, because smp_out_sync repeats it
// whether or not the word is valid. The testbench then enables capture over
// APB and runs a stream of unknown samples, so that blocks travel the whole
// pipeline and are inserted while the control outputs are watched on every
// clk cycle.
module xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HIGH = 352;
  localparam int CLK_LOW = 353;
  localparam int PCLK_HALF = 5000;
  localparam int CORE_RESET_CYCLES = 37;
  localparam int APB_RESET_CYCLES = 4;
  localparam int STREAM_CYCLES = 400;
  localparam int DRAIN_CYCLES = 160;
  localparam int STATUS_POLLS = 40;
  localparam longint WATCHDOG_PS = 20_000_000;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  // Pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'bx;
  logic apb_enable = 1'bx;
  logic apb_write = 1'bx;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic smp_in_valid = 1'bx;
  logic smp_in_sync = 1'bx;
  logic [639:0] smp_in_data = 'x;
  logic rel_in_valid = 1'bx;
  logic [639:0] rel_in_data = 'x;
  logic smp_out_valid;
  logic smp_out_sync;
  logic [639:0] smp_out_data;
  logic rel_out_valid;
  logic [639:0] rel_out_data;

  nereid_sova dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .smp_in_valid (smp_in_valid),
    .smp_in_sync  (smp_in_sync),
    .smp_in_data  (smp_in_data),
    .rel_in_valid (rel_in_valid),
    .rel_in_data  (rel_in_data),
    .smp_out_valid(smp_out_valid),
    .smp_out_sync (smp_out_sync),
    .smp_out_data (smp_out_data),
    .rel_out_valid(rel_out_valid),
    .rel_out_data (rel_out_data)
  );

  // Every tile, in the RTL and in the netlist alike
  bind sova_tile xcheck_tile_monitor u_xcheck (.*);

  // Clocks
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  always #PCLK_HALF pclk = ~pclk;

  // Watch
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_smp_out_valid = 0;
  int unknown_smp_out_sync = 0;
  int unknown_rel_out_valid = 0;
  int unknown_apb_ready = 0;
  int unknown_apb_slverr = 0;
  int inserted_words = 0;
  bit enabled = 1'b0;
  bit configured = 1'b0;
  logic [31:0] last_status;

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples++;
      unknown_smp_out_valid += $isunknown(smp_out_valid);
      unknown_smp_out_sync += $isunknown(smp_out_sync);
      unknown_rel_out_valid += $isunknown(rel_out_valid);
      inserted_words += (rel_out_valid === 1'b1);
    end
    if (apb_checking) begin
      apb_samples++;
      unknown_apb_ready += $isunknown(apb_ready);
      unknown_apb_slverr += $isunknown(apb_slverr);
    end
  end

  // APB transfer, driven away from the pclk edges; when idle the bus
  // floats but for apb_sel
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 'x;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_ready !== 1'b1);
    read_data = apb_rdata;
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 'x;
    apb_write = 'x;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  // Core reset and stream. rst_n changes at the falling clk edge, away
  // from the edge that samples it.
  initial begin
    int core_reset_cycles;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = CORE_RESET_CYCLES;
    end
    repeat (core_reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    smp_in_valid = 1'b0;
    smp_in_sync = 1'b0;
    rel_in_valid = 1'b0;
    core_checking = 1'b1;

    wait (configured);
    @(negedge clk);
    smp_in_valid = 1'b1;
    smp_in_sync = 1'b1;
    @(negedge clk);
    smp_in_sync = 1'b0;
    repeat (STREAM_CYCLES - 1) @(negedge clk);
    smp_in_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    finish_run();
  end

  // APB reset and enable
  initial begin
    logic [31:0] read_data;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_sel = 1'b0;
    apb_checking = 1'b1;

    apb_transfer(1'b1, CTRL, 32'h1, read_data);
    for (int poll = 0; poll < STATUS_POLLS && !enabled; poll++) begin
      apb_transfer(1'b0, STATUS, 'x, read_data);
      enabled = (read_data[1] === 1'b1);
    end
    last_status = read_data;
    configured = 1'b1;
  end

  // A transfer that never completes would hang the run
  initial begin
    #WATCHDOG_PS;
    $display("FAIL watchdog: the run did not finish within %0d ns", WATCHDOG_PS / 1000);
    $error("xcheck: watchdog");
    $finish;
  end

  // Verdict
  int failures = 0;

  function automatic void verdict(string item, int unknown, int samples);
    if (samples > 0 && unknown == 0) begin
      $display("PASS %s: known in all %0d samples after reset", item, samples);
    end else begin
      $display("FAIL %s: unknown in %0d of %0d samples after reset", item, unknown, samples);
      failures++;
    end
  endfunction

  event report_tiles;
  int tile_monitors = 0;
  int tile_unknown = 0;

  task automatic finish_run();
    int tiles;
    int tile_failures;
    if (enabled) begin
      $display("PASS capture enable: STATUS.RUNNING set");
    end else begin
      $display("FAIL capture enable: STATUS.RUNNING not set after %0d reads (last 0x%h)", STATUS_POLLS,
               last_status);
      failures++;
    end
    verdict("smp_out_valid", unknown_smp_out_valid, core_samples);
    verdict("smp_out_sync", unknown_smp_out_sync, core_samples);
    verdict("rel_out_valid", unknown_rel_out_valid, core_samples);
    verdict("apb_ready", unknown_apb_ready, apb_samples);
    verdict("apb_slverr", unknown_apb_slverr, apb_samples);

    // Each tile's monitor prints its own line and counts itself.
    -> report_tiles;
    #1;
    tiles = tile_monitors;
    tile_failures = tile_unknown;
    if (tiles == 8 && tile_failures == 0) begin
      $display("PASS tile port valids: known in all 8 tiles");
    end else begin
      $display("FAIL tile port valids: %0d of %0d tiles with an unknown valid", tile_failures, tiles);
      failures++;
    end

    // A run in which nothing was inserted did not exercise the pipeline.
    if (inserted_words > 0) begin
      $display("PASS stream: %0d words with rel_out_valid after %0d cycles of unknown samples",
               inserted_words, STREAM_CYCLES);
    end else begin
      $display("FAIL stream: %0d words with rel_out_valid", inserted_words);
      failures++;
    end

    if (failures > 0) begin
      $error("xcheck: %0d items failed", failures);
    end else begin
      $display("xcheck: every item passed");
    end
    $finish;
  endtask

endmodule
