// Engine pair with forward and backward units, register buffer, merge and packing
//
// A block starts when the tile hands the pair its first window word, and
// every later step runs at a fixed cycle from there. Each step has its own
// counter, which the step before it starts, so a new block can enter a unit
// while the previous block still occupies the next one. Blocks alternate a
// parity bit that picks the chunk registers and the direction of the buffer.
// Forward symbol n reaches the sample register at S + 2 + n, backward symbol
// n at S + 99 - n, and block symbol j leaves the merge at S + 86 - j.
module sova_pair
  import sova_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [127:0]    levels,
  input  logic [1:0]      shift,

  input  logic            start,
  input  logic [4:0]      start_slot,
  input  logic [2:0]      start_align,
  input  logic            start_absent,
  input  logic            answer,
  input  logic [1:0]      answer_kind,
  input  logic            answer_register,
  input  logic [255:0]    window,

  output logic [1:0]      request_valid,
  output logic [1:0][5:0] request_address,
  output logic [1:0][2:0] request_code,
  input  logic [1:0]      request_grant,

  output logic            packed_valid,
  output logic [1:0]      packed_index,
  output logic [4:0]      packed_slot,
  output logic [63:0]     packed_word,
  input  logic            packed_grant,

  output logic            read_valid,
  output logic [4:0]      read_slot,
  output logic [2:0]      read_align
);

  // Clock gate
  logic busy;
  logic gated_clk;

  sova_clkgate u_clkgate (
    .clk         (clk),
    .enable      (busy || start || reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Block parity
  logic parity_next;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      parity_next <= 1'b0;
    end else if (start) begin
      parity_next <= !parity_next;
    end
  end

  // Forward read, window symbols 0 to 47. The counter gives the symbol in
  // the sample register, and the position ({register, byte}) picks the one
  // after it.
  logic       forward_active;
  logic [5:0] forward_symbol;
  logic       forward_parity;
  logic       forward_absent;
  logic [4:0] forward_slot;
  logic [2:0] forward_align;
  logic       forward_last;
  logic [4:0] forward_position;

  assign forward_last = forward_active && forward_symbol == 6'd47;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      forward_active <= 1'b0;
    end else if (start) begin
      forward_active <= 1'b1;
    end else if (forward_last) begin
      forward_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      forward_symbol <= '0;
      forward_position <= {parity_next, 4'd1};
      forward_parity <= parity_next;
      forward_absent <= start_absent;
      forward_slot <= start_slot;
      forward_align <= start_align;
    end else if (forward_active) begin
      forward_symbol <= forward_symbol + 6'd1;
      forward_position <= forward_position + 5'd1;
    end
  end

  // Forward store, block symbols 0 to 31
  logic       store_start;
  logic       store_active;
  logic [4:0] store_symbol;
  logic       store_parity;

  assign store_start = forward_active && forward_symbol == 6'd17;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      store_active <= 1'b0;
    end else if (store_start) begin
      store_active <= 1'b1;
    end else if (store_symbol == 5'd31) begin
      store_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store_start) begin
      store_symbol <= '0;
      store_parity <= forward_parity;
    end else if (store_active) begin
      store_symbol <= store_symbol + 5'd1;
    end
  end

  // Backward read, window symbols 63 down to 17. The counter gives the
  // symbol being picked.
  logic       backward_start;
  logic       backward_active;
  logic [5:0] backward_symbol;
  logic       backward_parity;
  logic [4:0] backward_slot;
  logic [2:0] backward_align;
  logic [4:0] backward_position;

  assign backward_start = forward_active && forward_symbol == 6'd32;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      backward_active <= 1'b0;
    end else if (backward_start) begin
      backward_active <= 1'b1;
    end else if (backward_symbol == 6'd17) begin
      backward_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (backward_start) begin
      backward_symbol <= 6'd63;
      backward_parity <= forward_parity;
      backward_slot <= forward_slot;
      backward_align <= forward_align;
    end else if (backward_active) begin
      backward_symbol <= backward_symbol - 6'd1;
    end
  end

  // Merge, block symbols 31 down to 0, then two stages and the output
  logic       merge_start;
  logic       merge_active;
  logic [4:0] merge_symbol;
  logic       merge_parity;
  logic [4:0] merge_slot;
  logic [2:0] merge_align;
  logic [2:0] stage_active;
  logic [2:0][4:0] stage_symbol;

  assign backward_position = {backward_parity ^ !backward_symbol[4], backward_symbol[3:0]};

  assign merge_start = backward_active && backward_symbol == 6'd47;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      merge_active <= 1'b0;
    end else if (merge_start) begin
      merge_active <= 1'b1;
    end else if (merge_symbol == 5'd0) begin
      merge_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (merge_start) begin
      merge_symbol <= 5'd31;
      merge_parity <= backward_parity;
      merge_slot <= backward_slot;
      merge_align <= backward_align;
    end else if (merge_active) begin
      merge_symbol <= merge_symbol - 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_active <= '0;
    end else begin
      stage_active <= {stage_active[1:0], merge_active};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_symbol <= {stage_symbol[1:0], merge_symbol};
  end

  // Window read requests. Channel 0 carries the forward unit's reads and
  // channel 1 the backward unit's, because at a spacing of 48 the last read
  // of one block and the first read of the next fall in one cycle. The
  // channel number is the upper bit of the read kind.
  logic [1:0]      event_valid;
  logic [1:0]      event_kind;
  logic [1:0][4:0] event_slot;
  logic [1:0]      event_register;
  logic [1:0]      pending_valid;
  logic [1:0]      pending_kind;
  logic [1:0][4:0] pending_slot;
  logic [1:0]      pending_register;

  assign event_valid[0] = start || (forward_active && forward_symbol == 6'd15);
  assign event_kind[0] = start ? READ_FORWARD_CHUNK1[0] : READ_BOTH_WORD1[0];
  assign event_slot[0] = start ? start_slot : forward_slot;
  assign event_register[0] = start ? !parity_next : forward_parity;

  assign event_valid[1] = forward_active && (forward_symbol == 6'd30 || forward_last);
  assign event_kind[1] = forward_last ? READ_BACKWARD_CHUNK1[0] : READ_BACKWARD_CHUNK2[0];
  assign event_slot[1] = forward_slot;
  assign event_register[1] = forward_last ? forward_parity : !forward_parity;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [1:0] kind;
    logic [4:0] slot;

    assign request_valid[c] = event_valid[c] || pending_valid[c];
    assign kind = {1'(c), pending_valid[c] ? pending_kind[c] : event_kind[c]};
    assign slot = pending_valid[c] ? pending_slot[c] : event_slot[c];
    assign request_address[c] = {slot, kind[1] ^ kind[0]};
    assign request_code[c] = {kind, pending_valid[c] ? pending_register[c] : event_register[c]};

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        pending_valid[c] <= 1'b0;
      end else begin
        pending_valid[c] <= request_valid[c] && !request_grant[c];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (event_valid[c]) begin
        pending_kind[c] <= event_kind[c];
        pending_slot[c] <= event_slot[c];
        pending_register[c] <= event_register[c];
      end
    end
  end

  // Chunk register loads, chunk 0 with the start and the rest as answers
  logic [1:0] forward_load;
  logic       forward_high;
  logic [1:0] backward_load;
  logic       forward_answer;
  logic       backward_answer;

  assign forward_answer = answer && (answer_kind == READ_FORWARD_CHUNK1 || answer_kind == READ_BOTH_WORD1);
  assign backward_answer = answer && answer_kind != READ_FORWARD_CHUNK1;
  assign forward_high = answer && answer_kind == READ_FORWARD_CHUNK1;

  for (genvar r = 0; r < 2; r++) begin : g_load
    assign forward_load[r] = (start && parity_next == 1'(r)) || (forward_answer && answer_register == 1'(r));
    assign backward_load[r] = backward_answer && answer_register == 1'(r);
  end

  // Forward unit
  logic [DECISION_BITS-1:0] decision;

  sova_fwd u_fwd (
    .clk           (gated_clk),
    .levels        (levels),
    .load          (forward_load),
    .load_high     (forward_high),
    .word          (window),
    .read_position (forward_position),
    .bypass        (start),
    .absent        (forward_absent && forward_symbol[5:4] == 2'd0),
    .first         (forward_active && forward_symbol == 6'd0),
    .decision      (decision)
  );

  // Backward unit
  logic [4*METRIC_BITS-1:0] backward_metric;

  sova_bwd u_bwd (
    .clk           (gated_clk),
    .levels        (levels),
    .load          (backward_load),
    .load_high     (answer_kind[0]),
    .word          (window),
    .read_position (backward_position),
    .first         (backward_active && backward_symbol == 6'd63),
    .metric        (backward_metric)
  );

  // Register buffer. Each block runs the other way, so the next block
  // writes every entry only after this block has read it.
  logic [DECISION_BITS-1:0] stored;

  sova_fbuf u_fbuf (
    .clk         (gated_clk),
    .write       (store_active),
    .write_entry (store_symbol ^ {5{store_parity}}),
    .write_data  (decision),
    .read_entry  (merge_symbol ^ {5{merge_parity}}),
    .read_data   (stored)
  );

  // Merge
  logic [7:0] reliability;

  sova_merge u_merge (
    .clk         (gated_clk),
    .shift       (shift),
    .decision    (stored),
    .metric      (backward_metric),
    .reliability (reliability)
  );

  // Packing
  sova_pack u_pack (
    .clk         (gated_clk),
    .reset       (reset),
    .reliability (reliability),
    .complete    (stage_active[2] && stage_symbol[2][2:0] == 3'd0),
    .index       (stage_symbol[2][4:3]),
    .slot        (merge_slot),
    .grant       (packed_grant),
    .valid       (packed_valid),
    .word_index  (packed_index),
    .word_slot   (packed_slot),
    .word        (packed_word)
  );

  // Collector read, one cycle ahead of the tile's output register
  assign read_valid = stage_active[1] && stage_symbol[1] == 5'd0;
  assign read_slot = merge_slot;
  assign read_align = merge_align;

  assign busy = forward_active || store_active || backward_active || merge_active
             || (stage_active != 3'd0) || packed_valid || (pending_valid != 2'd0);

  // Chunk bookkeeping for the checks below. A register is full from its
  // load to the last pick of its chunk.
  logic       forward_reading;
  logic       backward_reading;
  logic       forward_register;
  logic       backward_register;
  logic [1:0] forward_full;
  logic [1:0] backward_full;
  logic [1:0] forward_done;
  logic [1:0] backward_done;

  assign forward_reading = forward_active && !forward_last;
  assign backward_reading = backward_active;
  assign forward_register = forward_position[4];
  assign backward_register = backward_position[4];

  for (genvar r = 0; r < 2; r++) begin : g_full
    assign forward_done[r] = forward_reading && forward_register == 1'(r) && forward_position[3:0] == 4'd15;
    assign backward_done[r] = backward_reading && backward_register == 1'(r)
                           && (backward_position[3:0] == 4'd0 || backward_symbol == 6'd17);

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        forward_full[r] <= 1'b0;
        backward_full[r] <= 1'b0;
      end else begin
        forward_full[r] <= (forward_full[r] && !forward_done[r]) || forward_load[r];
        backward_full[r] <= (backward_full[r] && !backward_done[r]) || backward_load[r];
      end
    end
  end

`ifndef SYNTHESIS
  // A random power-up can leave a few inactive values in the reset pipeline
  // before the reset arrives, so the checks start once it has held for four
  // edges.
  logic [1:0] reset_edges;
  logic       checks_on;

  initial begin
    reset_edges = 2'd0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      reset_edges <= reset_edges + 2'd1;
      checks_on <= checks_on || reset_edges == 2'd3;
    end else begin
      reset_edges <= 2'd0;
    end
  end

  // Every chunk register is loaded before its first use
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   forward_reading |-> forward_full[forward_register]);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   backward_reading |-> backward_full[backward_register]);

  // No chunk register is overwritten while in use
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   forward_load[0] |-> !forward_full[0] || forward_done[0]);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   forward_load[1] |-> !forward_full[1] || forward_done[1]);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   backward_load[0] |-> !backward_full[0] || backward_done[0]);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   backward_load[1] |-> !backward_full[1] || backward_done[1]);

  // One block per unit at a time, and one open request per channel
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   start |-> !forward_active || forward_last);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   store_start |-> !store_active);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   backward_start |-> !backward_active);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   merge_start |-> !merge_active && stage_active == 3'd0);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   event_valid[0] |-> !pending_valid[0]);
  assert property (@(posedge gated_clk) disable iff (!checks_on || reset !== 1'b0)
                   event_valid[1] |-> !pending_valid[1]);
`endif

endmodule
