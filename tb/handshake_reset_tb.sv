// Core and APB resets swept across the configuration and status handshakes of sova_cfgsync
module handshake_reset_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HIGH = 352;
  localparam int CLK_LOW = 353;
  localparam int PERIOD = CLK_LOW + CLK_HIGH;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK_FIRST_RISE = 6234;
  localparam int CORE_RESET_PS = 25640;
  localparam int APB_RESET_PS = 40000;
  localparam int POWER_UP_PS = 60001;
  localparam int START_CYCLES = 40;
  localparam int SWEEP_SPAN_PS = 70000;
  localparam int SWEEP_STEP_PS = 50;
  localparam int SETTLE_TAKES = 4;
  localparam longint SETTLE_LIMIT_PS = 2_000_000;
  localparam longint WATCHDOG_PS = 10_000_000_000;
  localparam int SHOWN = 5;

  // Rising clk and pclk edges lie at 3 and 4 ps modulo 5 ps, and each reset
  // starts 3 ps plus a multiple of 50 ps after one of them. With the lengths
  // used here, no reset pin then changes at an edge that samples it.
  localparam int SWEEP_FIRST_PS = 3;

  localparam int STATUS = 0;
  localparam int CONFIG = 1;
  localparam int CORE = 0;
  localparam int APB = 1;

  localparam logic [31:0] LEVELS_RESET = 32'h6020E0A0;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial begin
    #(PCLK_FIRST_RISE - PCLK_HALF);
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Resets and handshakes, connected as in nereid_sova
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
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
    .scan_en           (1'b0),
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

  // Core side
  // The counters step every cycle, so every load of sts_hold changes it.
  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      count_accepted <= '0;
      count_drop_break <= '0;
      count_drop_busy <= '0;
      count_realign <= '0;
      grid_running <= 1'b0;
      drained <= 1'b1;
    end else begin
      count_accepted <= count_accepted + 32'd1;
      count_drop_break <= count_drop_break + 32'd3;
      count_drop_busy <= count_drop_busy + 32'd5;
      count_realign <= count_realign + 32'd7;
      grid_running <= count_accepted[6];
      drained <= ~run_enable;
    end
  end

  // APB side
  // A write at least every third pclk cycle keeps a snapshot pending, and
  // each write changes every register, so every load of cfg_hold changes it.
  int write_number;
  int write_wait;

  always @(posedge pclk) begin
    if (apb_rst_n !== 1'b1) begin
      reg_written <= 1'b0;
      reg_enable <= 1'b0;
      reg_copies <= 4'd4;
      reg_phase <= 3'd0;
      reg_shift <= 2'd2;
      reg_levels <= {4{LEVELS_RESET}};
      write_wait <= 0;
    end else if (write_wait == 0) begin
      write_number = write_number + 1;
      reg_written <= 1'b1;
      reg_enable <= write_number[0];
      reg_copies <= write_number[4:1];
      reg_phase <= write_number[7:5];
      reg_shift <= write_number[9:8];
      reg_levels <= {write_number, ~write_number, write_number, ~write_number};
      write_wait <= $urandom_range(2);
    end else begin
      reg_written <= 1'b0;
      write_wait <= write_wait - 1;
    end
  end

  // Handshake records, indexed by STATUS and CONFIG
  bit checking = 1'b0;
  string held_name [2] = '{"sts_hold", "cfg_hold"};
  string request_name [2] = '{"sts_req", "cfg_req"};
  string receiver_name [2] = '{"the APB side", "the core"};
  longint last_write [2] = '{-1_000_000, -1_000_000};
  longint last_take [2] = '{-1_000_000, -1_000_000};
  longint request_rise [2];
  int writes [2];
  int takes [2];
  int unstable [2];
  int requests [2];
  int cut [2];
  int lost [2];
  int unknown = 0;
  bit taken [2];
  bit core_edge_in_reset;
  bit apb_edge_in_reset;

  // Last reset, for the reports
  string reset_name [2] = '{"core", "APB"};
  int reset_kind;
  longint reset_start;
  int reset_length;

  function automatic string last_reset();
    return $sformatf("last reset: %s, %0d ps from %0d ps", reset_name[reset_kind], reset_length, reset_start);
  endfunction

  function automatic void held_written(int side, longint now);
    writes[side]++;
    if (now - last_take[side] < PERIOD) begin
      unstable[side]++;
      if (unstable[side] <= SHOWN) begin
        $display("FAIL %s stable: written at %0d ps, %0d ps after %s took it at %0d ps (%s)",
                 held_name[side], now, now - last_take[side], receiver_name[side], last_take[side],
                 last_reset());
      end
    end
    last_write[side] = now;
  endfunction

  function automatic void held_taken(int side, longint now, bit request_up);
    takes[side]++;
    if (request_up) begin
      taken[side] = 1'b1;
    end
    if (now - last_write[side] < PERIOD) begin
      unstable[side]++;
      if (unstable[side] <= SHOWN) begin
        $display("FAIL %s stable: written at %0d ps, %0d ps before %s took it at %0d ps (%s)",
                 held_name[side], last_write[side], now - last_write[side], receiver_name[side], now,
                 last_reset());
      end
    end
    last_take[side] = now;
  endfunction

  function automatic void request_changed(int side, logic value, bit sender_reset);
    if (!checking) begin
      return;
    end
    if (value === 1'b1) begin
      requests[side]++;
      request_rise[side] = $time;
      taken[side] = 1'b0;
    end else if (value !== 1'b0) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("FAIL unknown: %s is %b at %0d ps", request_name[side], value, $time);
      end
    end else if (sender_reset) begin
      cut[side]++;
    end else if (!taken[side]) begin
      lost[side]++;
      if (lost[side] <= SHOWN) begin
        $display("FAIL %s lost: rose at %0d ps and fell at %0d ps without a take (%s)", request_name[side],
                 request_rise[side], $time, last_reset());
      end
    end
  endfunction

  function automatic void known(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("FAIL unknown: %s is %b at %0d ps", name, value, $time);
      end
    end
  endfunction

  // Values just before each edge. A request changes only at an edge of its
  // own clock, after these blocks have noted whether that edge was in reset.
  always @(posedge clk) begin
    core_edge_in_reset = (core_rst_n !== 1'b1);
    if (checking) begin
      known("core_rst_n", core_rst_n);
      known("sts_launch", u_cfgsync.sts_launch);
      known("cfg_take", u_cfgsync.cfg_take);
      if (u_cfgsync.sts_launch === 1'b1) begin
        held_written(STATUS, $time);
      end
      if (u_cfgsync.cfg_take === 1'b1 && core_rst_n === 1'b1) begin
        held_taken(CONFIG, $time, u_cfgsync.cfg_req === 1'b1);
      end
    end
  end

  always @(posedge pclk) begin
    apb_edge_in_reset = (apb_rst_n !== 1'b1);
    if (checking) begin
      known("apb_rst_n", apb_rst_n);
      known("cfg_launch", u_cfgsync.cfg_launch);
      known("sts_take", u_cfgsync.sts_take);
      if (u_cfgsync.cfg_launch === 1'b1) begin
        held_written(CONFIG, $time);
      end
      if (u_cfgsync.sts_take === 1'b1 && apb_rst_n === 1'b1) begin
        held_taken(STATUS, $time, u_cfgsync.sts_req === 1'b1);
      end
    end
  end

  always @(u_cfgsync.sts_req) begin
    request_changed(STATUS, u_cfgsync.sts_req, core_edge_in_reset);
  end

  always @(u_cfgsync.cfg_req) begin
    request_changed(CONFIG, u_cfgsync.cfg_req, apb_edge_in_reset);
  end

  // Transfer cycles that start after both sides left their last reset, so
  // the run can show that a sweep spans a whole one
  longint previous_rise [2] = '{0, 0};
  longint longest_cycle [2] = '{0, 0};
  longint quiet_from = 0;
  int resets_seen = 0;

  always @(posedge u_cfgsync.sts_req) begin
    note_cycle(STATUS);
  end

  always @(posedge u_cfgsync.cfg_req) begin
    note_cycle(CONFIG);
  end

  function automatic void note_cycle(int side);
    if (checking && previous_rise[side] >= quiet_from) begin
      if ($time - previous_rise[side] > longest_cycle[side]) begin
        longest_cycle[side] = $time - previous_rise[side];
      end
    end
    previous_rise[side] = $time;
  endfunction

  // Reset pulse and settling
  bit reset_acted;
  int missed = 0;
  int stalls = 0;
  int least_after [2] = '{1 << 30, 1 << 30};
  int resets [2];

  always @(negedge core_rst_n) begin
    reset_acted |= (reset_kind == CORE);
  end

  always @(negedge apb_rst_n) begin
    reset_acted |= (reset_kind == APB);
  end

  task automatic pulse(int kind, int length);
    reset_kind = kind;
    reset_start = $time;
    reset_length = length;
    reset_acted = 1'b0;
    resets[kind]++;
    resets_seen++;
    quiet_from = WATCHDOG_PS;
    if (kind == CORE) begin
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      #(length);
      presetn = 1'b1;
    end
  endtask

  // The reset must reach its side, and both handshakes must then run
  // several transfers
  task automatic settle();
    int first [2];
    longint deadline;
    for (int edge_count = 0; edge_count < 4 && !reset_acted; edge_count++) begin
      @(posedge pclk);
    end
    if (!reset_acted) begin
      missed++;
      if (missed <= SHOWN) begin
        $display("FAIL reset missed: %s reset of %0d ps from %0d ps did not reach its side",
                 reset_name[reset_kind], reset_length, reset_start);
      end
    end
    wait (core_rst_n === 1'b1 && apb_rst_n === 1'b1);
    quiet_from = $time;
    first = takes;
    deadline = $time + SETTLE_LIMIT_PS;
    while ((takes[STATUS] - first[STATUS] < SETTLE_TAKES || takes[CONFIG] - first[CONFIG] < SETTLE_TAKES)
           && $time < deadline) begin
      @(posedge pclk);
    end
    for (int side = 0; side < 2; side++) begin
      if (takes[side] - first[side] < least_after[side]) begin
        least_after[side] = takes[side] - first[side];
      end
    end
    if (takes[STATUS] - first[STATUS] < SETTLE_TAKES || takes[CONFIG] - first[CONFIG] < SETTLE_TAKES) begin
      stalls++;
      if (stalls <= SHOWN) begin
        $display("FAIL handshakes stalled: %0d status and %0d configuration takes in %0d ns after reset (%s)",
                 takes[STATUS] - first[STATUS], takes[CONFIG] - first[CONFIG], SETTLE_LIMIT_PS / 1000,
                 last_reset());
      end
    end
  endtask

  // One reset of each start across a transfer, from a rise of its request
  int sweeps = 0;

  task automatic sweep(int kind, int anchor, int length);
    int pulses = 0;
    for (int offset = SWEEP_FIRST_PS; offset < SWEEP_SPAN_PS; offset += SWEEP_STEP_PS) begin
      if (anchor == STATUS) begin
        @(posedge u_cfgsync.sts_req);
      end else begin
        @(posedge u_cfgsync.cfg_req);
      end
      #(offset);
      pulse(kind, length);
      settle();
      pulses++;
    end
    sweeps++;
    $display("sweep %0d: %0d %s resets of %0d ps, starting %0d to %0d ps after a rise of %s", sweeps, pulses,
             reset_name[kind], length, SWEEP_FIRST_PS, SWEEP_FIRST_PS + (pulses - 1) * SWEEP_STEP_PS,
             request_name[anchor]);
  endtask

  task automatic sweep_both(int kind, int length);
    sweep(kind, STATUS, length);
    sweep(kind, CONFIG, length);
  endtask

  // Run
  initial begin
    int core_reset_ps;
    int apb_reset_ps;
    int longer;
    string only;
    if (!$value$plusargs("core_reset_ps=%d", core_reset_ps)) begin
      core_reset_ps = CORE_RESET_PS;
    end
    if (!$value$plusargs("apb_reset_ps=%d", apb_reset_ps)) begin
      apb_reset_ps = APB_RESET_PS;
    end
    if (!$value$plusargs("longer=%d", longer)) begin
      longer = 1;
    end
    if (!$value$plusargs("sweep=%s", only)) begin
      only = "all";
    end
    $display("core reset %0d ps, APB reset %0d ps, sweeps: %s%s", core_reset_ps, apb_reset_ps, only,
             longer && only != "apb" ? ", with longer core resets" : "");

    // Both resets from power-up
    #POWER_UP_PS;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (core_rst_n === 1'b1 && apb_rst_n === 1'b1);
    repeat (START_CYCLES) @(posedge pclk);
    checking = 1'b1;
    taken = '{1'b1, 1'b1};

    if (only == "all" || only == "core") begin
      sweep_both(CORE, core_reset_ps);
      if (longer) begin
        sweep_both(CORE, core_reset_ps + CLK_LOW);
        sweep_both(CORE, core_reset_ps + 2 * PCLK_HALF);
        sweep_both(CORE, 2 * core_reset_ps);
      end
    end
    if (only == "all" || only == "apb") begin
      sweep_both(APB, apb_reset_ps);
    end
    finish_run();
  end

  initial begin
    #WATCHDOG_PS;
    $display("FAIL watchdog: the run did not finish within %0d ns", WATCHDOG_PS / 1000);
    $fatal(1, "handshake_reset_tb: watchdog");
  end

  // Verdict
  int failures = 0;

  function automatic void verdict(bit pass, string line);
    $display("%s %s", pass ? "PASS" : "FAIL", line);
    failures += !pass;
  endfunction

  task automatic finish_run();
    for (int side = 0; side < 2; side++) begin
      if (unstable[side] > SHOWN) begin
        $display("FAIL %s stable: %0d violations in all", held_name[side], unstable[side]);
      end
      verdict(unstable[side] == 0 && takes[side] > 0,
              $sformatf("%s stable: %0d of %0d takes and %0d writes within %0d ps of each other",
                        held_name[side], unstable[side], takes[side], writes[side], PERIOD));
      if (lost[side] > SHOWN) begin
        $display("FAIL %s lost: %0d in all", request_name[side], lost[side]);
      end
      verdict(lost[side] == 0 && requests[side] > 0,
              $sformatf("%s taken: %0d of %0d requests fell untaken, %0d cut by their sender's reset",
                        request_name[side], lost[side], requests[side], cut[side]));
      verdict(longest_cycle[side] > 0 && longest_cycle[side] < SWEEP_SPAN_PS,
              $sformatf("%s cycle: longest %0d ps, within the sweep span of %0d ps", request_name[side],
                        longest_cycle[side], SWEEP_SPAN_PS));
    end
    verdict(resets_seen > 0 && missed == 0,
            $sformatf("resets: %0d of %0d pulses (%0d core, %0d APB) missed their side", missed, resets_seen,
                      resets[CORE], resets[APB]));
    verdict(resets_seen > 0 && stalls == 0 && least_after[STATUS] > 0 && least_after[CONFIG] > 0,
            $sformatf("handshakes after resets: %0d resets, each followed by at least %0d status and %0d %s",
                      resets_seen, least_after[STATUS], least_after[CONFIG], "configuration takes"));
    verdict(unknown == 0, $sformatf("known: %0d unknown handshake controls", unknown));

    if (failures > 0) begin
      $error("handshake_reset_tb: %0d items failed", failures);
    end else begin
      $display("handshake_reset_tb: every item passed");
    end
    $finish;
  endtask

endmodule
