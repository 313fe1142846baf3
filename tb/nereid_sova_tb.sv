// Self-checking testbench of nereid_sova, run with +case=NAME from tests/cases/
module nereid_sova_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int FORMAT = 2;
  localparam int MAX_CYCLES = 16384;
  localparam int POOL_SIZE = 4096;
  localparam int MAX_INSERTS = 65536;
  localparam int MAX_APB = 1024;
  localparam int INFO_SIZE = 16;
  localparam int APB_SAMPLE = 4000;

  localparam int INFO_FORMAT = 0;
  localparam int INFO_CYCLES = 1;
  localparam int INFO_PERIOD = 2;
  localparam int INFO_PCLK_RISE = 3;
  localparam int INFO_PCLK = 4;
  localparam int INFO_WINDOW = 5;
  localparam int INFO_WINDOW_CYCLES = 6;
  localparam int INFO_INSERTS = 7;
  localparam int INFO_APB = 8;
  localparam int INFO_WATCHDOG_NS = 9;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RESET = 3;
  localparam int OP_RELEASE = 4;

  // Case files
  logic [31:0] info [INFO_SIZE];
  logic [127:0] stim [MAX_CYCLES];
  logic [127:0] pool [POOL_SIZE];
  logic [19:0] expected [MAX_CYCLES];
  logic [151:0] inserts [MAX_INSERTS];
  logic [139:0] script [MAX_APB];

  // Pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic smp_in_valid = 1'b0;
  logic smp_in_sync = 1'b0;
  logic [639:0] smp_in_data = '0;
  logic rel_in_valid = 1'b0;
  logic [639:0] rel_in_data = '0;
  logic smp_out_valid;
  logic smp_out_sync;
  logic [639:0] smp_out_data;
  logic rel_out_valid;
  logic [639:0] rel_out_data;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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

  string case_name;
  int period_ps;
  int cycles;
  int cycle_count = -1;
  int errors = 0;
  int report_limit = 20;
  int apb_done = 0;
  int apb_accesses = 0;
  bit loaded = 1'b0;
  bit core_finished = 1'b0;
  bit apb_finished = 1'b0;

  int insert_next = 0;
  int rel_checks = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  longint window_symbols = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= report_limit)
      $display("ERROR %s", message);
  endfunction

  function automatic logic [639:0] word_of(logic [127:0] entry, int first);
    logic [639:0] word;
    for (int chunk = 0; chunk < 5; chunk++)
      word[128 * chunk +: 128] = pool[entry[4 + 12 * (first + chunk) +: 12]];
    return word;
  endfunction

  // Loading
  task automatic load();
    string prefix;
    real period_ns;
    prefix = {"tests/cases/", case_name};
    $readmemh({prefix, ".info.hex"}, info);
    $readmemh({prefix, ".stim.hex"}, stim);
    $readmemh({prefix, ".pool.hex"}, pool);
    $readmemh({prefix, ".expect.hex"}, expected);
    $readmemh({prefix, ".insert.hex"}, inserts);
    $readmemh({prefix, ".apb.hex"}, script);

    // Each file carries a marker in its last entry, so a short or missing file fails here.
    if (info[INFO_SIZE - 1] != 32'hA5A5A5A5 || stim[MAX_CYCLES - 1] != {8{16'hA5A5}}
        || pool[POOL_SIZE - 1] != {8{16'hA5A5}} || expected[MAX_CYCLES - 1] != 20'h5A5A5
        || inserts[MAX_INSERTS - 1] != {19{8'hA5}} || script[MAX_APB - 1] != {4'h5, {17{8'hA5}}})
      fail($sformatf("case %s is incomplete", case_name));
    if (info[INFO_FORMAT] != FORMAT)
      fail($sformatf("case %s has format %0d", case_name, info[INFO_FORMAT]));

    period_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = real'(info[INFO_PERIOD]) / 1000.0;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps != int'(info[INFO_PERIOD]))
      fail($sformatf("clk period %0d ps, the case is timed for %0d ps", period_ps, info[INFO_PERIOD]));
    cycles = int'(info[INFO_CYCLES]);
    if (cycles < 8 || cycles > MAX_CYCLES - 1)
      fail($sformatf("case %s has %0d cycles", case_name, cycles));
    apb_accesses = 0;
    for (int index = 0; index < int'(info[INFO_APB]); index++)
      if (script[index][3:0] == OP_WRITE || script[index][3:0] == OP_READ)
        apb_accesses++;
  endtask

  initial begin
    void'($value$plusargs("report_limit=%d", report_limit));
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    load();
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;
  end

  // Clocks
  initial begin
    wait (loaded);
    forever begin
      #(period_ps - period_ps / 2);
      clk = 1'b1;
      #(period_ps / 2);
      clk = 1'b0;
    end
  end

  initial begin
    wait (loaded);
    #(int'(info[INFO_PCLK_RISE]));
    forever begin
      pclk = 1'b1;
      #(int'(info[INFO_PCLK]) / 2);
      pclk = 1'b0;
      #(int'(info[INFO_PCLK]) - int'(info[INFO_PCLK]) / 2);
    end
  end

  // Bus side
  task automatic drive(int t);
    logic [127:0] entry;
    entry = stim[t];
    rst_n = entry[0];
    smp_in_valid = entry[1];
    smp_in_sync = entry[2];
    rel_in_valid = entry[3];
    smp_in_data = word_of(entry, 0);
    rel_in_data = word_of(entry, 5);
  endtask

  task automatic check_chunk(int t, int chunk, logic [1:0] code, logic [127:0] passing);
    logic [127:0] seen;
    logic [151:0] first;
    logic [151:0] second;
    int sample;
    seen = rel_out_data[128 * chunk +: 128];
    rel_checks++;
    case (code)
      2'd0: begin
        if (seen !== passing)
          fail($sformatf("cycle %0d rel_out_data chunk %0d: %032h, expected %032h (passed on)",
                         t, chunk, seen, passing));
      end
      2'd1: begin
        first = inserts[insert_next];
        insert_next++;
        sample = int'(first[151:128]);
        if (seen !== first[127:0]) begin
          fail($sformatf("cycle %0d rel_out_data chunk %0d: %032h, expected %032h (inserted, sample cycle %0d)",
                         t, chunk, seen, first[127:0], sample));
        end else begin
          if (t - sample > latency_max)
            latency_max = t - sample;
          if (t - sample < latency_min)
            latency_min = t - sample;
          if (t >= int'(info[INFO_WINDOW]) && t < int'(info[INFO_WINDOW]) + int'(info[INFO_WINDOW_CYCLES]))
            window_symbols += 16;
        end
      end
      2'd2: begin
        first = inserts[insert_next];
        insert_next++;
        if (seen !== passing && seen !== first[127:0])
          fail($sformatf("cycle %0d rel_out_data chunk %0d: %032h, expected %032h (passed on) or %032h",
                         t, chunk, seen, passing, first[127:0]));
      end
      default: begin
        first = inserts[insert_next];
        second = inserts[insert_next + 1];
        insert_next += 2;
        if (seen !== first[127:0] && seen !== second[127:0])
          fail($sformatf("cycle %0d rel_out_data chunk %0d: %032h, expected %032h or %032h",
                         t, chunk, seen, first[127:0], second[127:0]));
      end
    endcase
  endtask

  // Expect flags: [0] smp_out_valid, [1] smp_out_sync, [2] rel_out_valid,
  // [3] rel_out_valid either way, [4] valids defined, [5] smp_out_data
  // defined, [15:6] chunk codes, [16] rel_out_data defined
  task automatic check(int t);
    logic [19:0] flags;
    logic [127:0] source;
    logic [639:0] samples;
    logic [639:0] reliabilities;
    flags = expected[t];
    if (flags[4]) begin
      if (smp_out_valid !== flags[0])
        fail($sformatf("cycle %0d smp_out_valid %b, expected %b", t, smp_out_valid, flags[0]));
      if (smp_out_sync !== flags[1])
        fail($sformatf("cycle %0d smp_out_sync %b, expected %b", t, smp_out_sync, flags[1]));
      if (!flags[3] && rel_out_valid !== flags[2])
        fail($sformatf("cycle %0d rel_out_valid %b, expected %b", t, rel_out_valid, flags[2]));
    end
    if (flags[5]) begin
      source = stim[t - 2];
      samples = word_of(source, 0);
      for (int chunk = 0; chunk < 5; chunk++)
        if (smp_out_data[128 * chunk +: 128] !== samples[128 * chunk +: 128])
          fail($sformatf("cycle %0d smp_out_data chunk %0d: %032h, expected %032h",
                         t, chunk, smp_out_data[128 * chunk +: 128], samples[128 * chunk +: 128]));
    end
    if (flags[16]) begin
      source = stim[t - 2];
      reliabilities = source[3] ? word_of(source, 5) : '0;
      for (int chunk = 0; chunk < 5; chunk++)
        check_chunk(t, chunk, flags[6 + 2 * chunk +: 2], reliabilities[128 * chunk +: 128]);
    end
  endtask

  initial begin
    wait (loaded);
    drive(0);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      check(t);
      drive(t);
      cycle_count = t;
    end
    core_finished = 1'b1;
  end

  // APB side
  initial begin
    wait (loaded);
    for (int index = 0; index < int'(info[INFO_APB]); index++) begin
      logic [139:0] entry;
      entry = script[index];
      if (entry[3:0] == OP_RESET || entry[3:0] == OP_RELEASE) begin
        wait (cycle_count >= int'(entry[23:4]));
        @(negedge pclk);
        if (entry[3:0] == OP_RESET) begin
          presetn = 1'b0;
          repeat (int'(entry[67:36])) @(negedge pclk);
        end
        presetn = 1'b1;
      end
    end
  end

  // Each access starts at a falling pclk edge: straight after the one before
  // when its cycle has come, otherwise at the first falling edge after it.
  initial begin
    wait (loaded);
    @(negedge pclk);
    for (int index = 0; index < int'(info[INFO_APB]); index++) begin
      logic [139:0] entry;
      logic [31:0] rdata;
      logic slverr;
      int waits;
      entry = script[index];
      if (entry[3:0] != OP_WRITE && entry[3:0] != OP_READ)
        continue;
      if (cycle_count < int'(entry[23:4])) begin
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        wait (cycle_count >= int'(entry[23:4]));
        @(negedge pclk);
      end
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = (entry[3:0] == OP_WRITE);
      apb_addr = entry[35:24];
      apb_wdata = entry[67:36];
      @(negedge pclk);
      apb_enable = 1'b1;
      waits = 0;
      forever begin
        #(APB_SAMPLE);
        if (apb_ready === 1'b1)
          break;
        waits++;
        @(negedge pclk);
      end
      rdata = apb_rdata;
      slverr = apb_slverr;
      @(negedge pclk);
      apb_enable = 1'b0;

      if (waits != int'(entry[139:136]))
        fail($sformatf("APB %s %03h at cycle %0d: %0d wait states, expected %0d",
                       apb_write ? "write" : "read", entry[35:24], entry[23:4], waits, entry[139:136]));
      if (slverr !== entry[132])
        fail($sformatf("APB %s %03h at cycle %0d: PSLVERR %b, expected %b",
                       apb_write ? "write" : "read", entry[35:24], entry[23:4], slverr, entry[132]));
      if (!apb_write && (rdata < entry[99:68] || rdata > entry[131:100]))
        fail($sformatf("APB read %03h at cycle %0d: %08h, expected %08h to %08h",
                       entry[35:24], entry[23:4], rdata, entry[99:68], entry[131:100]));
      apb_done++;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_finished = 1'b1;
  end

  // End of the run
  initial begin
    wait (loaded);
    #(longint'(info[INFO_WATCHDOG_NS]) * 1000);
    $display("ERROR watchdog at cycle %0d: %0d of %0d APB accesses done", cycle_count, apb_done, apb_accesses);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (loaded);
    wait (core_finished && apb_finished);
    if (insert_next != int'(info[INFO_INSERTS]))
      fail($sformatf("%0d insert entries used, the case has %0d", insert_next, info[INFO_INSERTS]));
    if (info[INFO_WINDOW_CYCLES] != 0) begin
      $display("FIGURE symbols_per_cycle %0.3f", real'(window_symbols) / real'(info[INFO_WINDOW_CYCLES]));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency spread from %0d to %0d cycles", latency_min, latency_max));
    end
    $display("case %s: %0d cycles, %0d APB accesses, %0d rel_out_data chunks checked, %0d errors",
             case_name, cycles, apb_done, rel_checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
