// Shifts a random pattern into every scan chain and checks that it leaves at the traced length
//
// Each chain's length and polarity come from the netlist trace (+expect=FILE,
// one hex word a chain, polarity in bit 31). Since every ASAP7 scan flop
// passes its bit on inverted, a chain of n flops gives out[t] = in[t - n]
// xor the polarity. Where that fails, the checker searches every length for
// the pattern and reports what did come out.
module scan_shift_checker #(
  parameter int CHAINS = 4,
  parameter int WINDOW = 256,
  parameter int MAX_LENGTH = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [31:0] expected [CHAINS];
  logic        driven [CHAINS][MAX_LENGTH + WINDOW];
  logic        seen [CHAINS][MAX_LENGTH + WINDOW];
  int          cycles;
  int          failures = 0;

  // The pattern goes in at the falling edge, and scan_out is sampled just
  // before it, one rising edge after the bit before left the last flop.
  task automatic shift(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        driven[chain][cycle] = 1'($urandom);
        scan_in[chain] = driven[chain][cycle];
      end
    end
  endtask

  // Whether out[t] = in[t - length] xor polarity over the last WINDOW cycles
  function automatic bit comes_out(int chain, int length, bit polarity);
    for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (driven[chain][cycle - length] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run();
    string file;
    int longest = 0;
    if (!$value$plusargs("expect=%s", file)) begin
      $display("FAIL inputs: no +expect=FILE");
      $error("scan shift: no expected lengths");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 'x;
    end
    $readmemh(file, expected);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain])) begin
        $display("FAIL inputs: %s has no line for chain %0d", file, chain);
        $error("scan shift: expected lengths incomplete");
        $finish;
      end
      longest = expected[chain][30:0] > longest ? expected[chain][30:0] : longest;
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $display("FAIL inputs: longest traced chain %0d flops, outside 1 to %0d", longest, MAX_LENGTH);
      $error("scan shift: no usable chain length");
      $finish;
    end

    scan_in = '0;
    cycles = longest + WINDOW;
    shift(cycles);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = expected[chain][30:0];
      bit polarity = expected[chain][31];
      int found = -1;
      bit found_polarity;
      if (length > 0 && comes_out(chain, length, polarity)) begin
        $display("PASS chain %0d: %0d random bits out after %0d flops, %s", chain, WINDOW, length,
                 polarity ? "inverted" : "not inverted");
        continue;
      end
      for (int trial = 1; trial <= cycles - WINDOW && found < 0; trial++) begin
        for (int trial_polarity = 0; trial_polarity < 2; trial_polarity++) begin
          if (found < 0 && comes_out(chain, trial, trial_polarity[0])) begin
            found = trial;
            found_polarity = trial_polarity[0];
          end
        end
      end
      if (found < 0) begin
        $display("FAIL chain %0d: the pattern did not come out (traced %0d flops)", chain, length);
      end else begin
        $display("FAIL chain %0d: the pattern came out after %0d flops, %s, traced %0d, %s", chain, found,
                 found_polarity ? "inverted" : "not inverted", length, polarity ? "inverted" : "not inverted");
      end
      failures++;
    end

    if (failures > 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  endtask

endmodule
