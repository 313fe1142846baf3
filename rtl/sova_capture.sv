// Bus stages, block grid, block assignment and window broadcast.
// Both buses pass through stages A and B, and the reliability bus takes this
// copy's inserted slots on its way into stage B. The grid logic looks at the
// word in stage A, which is a block's completion word, decides which owned
// block completes there and whether its pair is free, and cuts the 64-symbol
// window out of stages A and B into the broadcast register.
module sova_capture
  import sova_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               smp_in_valid,
  input  logic               smp_in_sync,
  input  logic [639:0]       smp_in_data,
  input  logic               rel_in_valid,
  input  logic [639:0]       rel_in_data,
  output logic               smp_out_valid,
  output logic               smp_out_sync,
  output logic [639:0]       smp_out_data,
  output logic               rel_out_valid,
  output logic [639:0]       rel_out_data,

  input  logic [CHUNKS-1:0]  insert_chunk,
  input  logic [639:0]       insert_data,

  input  logic               capture_enable,
  input  logic [3:0]         copies,
  input  logic [2:0]         phase,

  output logic [TILES-1:0]   bcast_start,
  output logic [1:0]         bcast_pair,
  output logic [4:0]         bcast_slot,
  output logic [2:0]         bcast_align,
  output logic               bcast_absent,
  output logic [255:0]       bcast_first,
  output logic [255:0]       bcast_second,

  output logic               drained,
  output logic               grid_running,
  output logic [31:0]        count_accepted,
  output logic [31:0]        count_drop_break,
  output logic [31:0]        count_drop_busy,
  output logic [31:0]        count_realign
);

  localparam int BUS = SYMBOLS * 8;
  localparam int CHUNK = BUS / CHUNKS;
  localparam int WINDOW = 4 * CHUNK;
  localparam int PAIR_SPACING = 48;

  // Last insertion of an accepted block, counted from the cycle after acceptance
  localparam int DRAIN_CYCLES = 95;

  // Bus stage A
  logic [BUS-1:0] smp_a_data;
  logic           smp_a_valid;
  logic           smp_a_sync;
  logic [BUS-1:0] rel_a_data;
  logic           rel_a_valid;
  logic           rel_a_keep;

  // Each bus input goes to one flop. Words with rel_in_valid low are zeroed
  // behind stage A, so the valid port drives one flop and not 640 gates.
  always_ff @(posedge clk) begin
    smp_a_data <= smp_in_data;
    rel_a_data <= rel_in_data;
    rel_a_keep <= rel_in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_a_valid <= 1'b0;
      smp_a_sync <= 1'b0;
      rel_a_valid <= 1'b0;
    end else begin
      smp_a_valid <= smp_in_valid;
      smp_a_sync <= smp_in_sync;
      rel_a_valid <= rel_in_valid;
    end
  end

  // Bus stage B and insertion
  logic [BUS-1:0]    smp_b_data;
  logic [BUS-1:0]    rel_b_next;
  logic [CHUNKS-1:0] insert_live;

  assign insert_live = insert_chunk & {CHUNKS{rst_n}};

  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      rel_b_next[chunk*CHUNK +: CHUNK] = insert_live[chunk] ? insert_data[chunk*CHUNK +: CHUNK]
                                                : rel_a_data[chunk*CHUNK +: CHUNK] & {CHUNK{rel_a_keep}};
    end
  end

  always_ff @(posedge clk) begin
    smp_b_data <= smp_a_data;
    rel_out_data <= rel_b_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_out_valid <= 1'b0;
      smp_out_sync <= 1'b0;
      rel_out_valid <= 1'b0;
    end else begin
      smp_out_valid <= smp_a_valid;
      smp_out_sync <= smp_a_sync;
      rel_out_valid <= rel_a_valid | (|insert_chunk);
    end
  end

  assign smp_out_data = smp_b_data;

  // Grid state
  logic       grid_run;
  logic       grid_odd;
  logic       pending_valid;

  // Completion selects for the word on smp_in, registered for its cycle in stage A
  logic              keep_grid;
  logic [CHUNKS-1:0] advance_complete;
  logic              advance_pending;
  logic              restart_first;
  logic              restart_second;
  logic              restart_pending;
  logic [CHUNKS-1:0] restart_complete;

  // Word in stage A
  logic word_sync;
  logic restart;
  logic advance;
  logic in_grid;
  logic stream_break;
  logic word_odd;

  assign word_sync = smp_a_valid & smp_a_sync;
  assign restart = word_sync & ~(grid_run & keep_grid);
  assign advance = smp_a_valid & grid_run & ~restart;
  assign in_grid = restart | advance;
  assign stream_break = ~smp_a_valid & grid_run;
  assign word_odd = grid_odd & ~restart;

  // Completions by start chunk. An even grid word starts blocks at chunks 0, 2 and 4, an odd one at 1 and 3.
  logic [CHUNKS-1:0] complete;
  logic              completing;
  logic              new_pending;
  logic              abandon;
  logic [2:0]        align_code;
  logic              absent;

  // A new grid starts blocks 0, 1 and 2 at chunks 0, 2 and 4 of its first word
  assign restart_complete = {2'b00, restart_second, 1'b0, restart_first};
  assign complete = restart ? restart_complete : (advance ? advance_complete : '0);
  assign completing = |complete;
  assign new_pending = restart ? restart_pending : (advance & advance_pending);
  assign abandon = pending_valid & (restart | stream_break);
  assign align_code[0] = complete[1] | complete[3];
  assign align_code[1] = complete[2] | complete[3];
  assign align_code[2] = complete[4];
  assign absent = complete[0] & restart;

  // Block number of the next word's first block modulo every legal COPIES, as
  // one-hot rings, so that a word moves each ring by two or three places and
  // ownership is an AND-OR with the PHASE decode. Both outcomes of the word in
  // stage A are worked out, and the sync decision and COPIES only pick one.
  logic [2:0] own_follow_bank [COPIES_MIN:COPIES_MAX];
  logic [2:0] own_restart_bank [COPIES_MIN:COPIES_MAX];
  logic       keep_bank [COPIES_MIN:COPIES_MAX];
  logic [COPIES_MAX-1:0] phase_is;

  always_comb begin
    for (int index = 0; index < COPIES_MAX; index++) begin
      phase_is[index] = (phase == 3'(index));
    end
  end

  for (genvar count = COPIES_MIN; count <= COPIES_MAX; count++) begin : g_ring
    logic [count-1:0] ring;
    logic [count-1:0] follow;

    always_comb begin
      for (int place = 0; place < count; place++) begin
        follow[place] = grid_odd ? ring[(place + count - 2) % count] : ring[(place + count - 3) % count];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring <= count'(1);
      end else if (restart) begin
        ring <= count'(1) << (3 % count);
      end else if (in_grid) begin
        ring <= follow;
      end
    end

    always_comb begin
      for (int index = 0; index < 3; index++) begin
        own_follow_bank[count][index] = 1'b0;
        for (int place = 0; place < count; place++) begin
          own_follow_bank[count][index] = own_follow_bank[count][index] | (follow[place] & phase_is[(place + index) % count]);
        end
        own_restart_bank[count][index] = phase_is[(3 + index) % count];
      end
      keep_bank[count] = follow[0];
    end
  end

  logic [COPIES_MAX:COPIES_MIN] copies_is;
  logic       keep_follow;
  logic [2:0] own_follow;
  logic [2:0] own_restart;
  logic [2:0] own_first;
  logic       odd_next;
  logic [2:0] own_next;

  always_comb begin
    keep_follow = 1'b0;
    own_follow = 3'd0;
    own_restart = 3'd0;
    for (int count = COPIES_MIN; count <= COPIES_MAX; count++) begin
      copies_is[count] = (copies == 4'(count));
      keep_follow = keep_follow | (copies_is[count] & keep_bank[count]);
      own_follow = own_follow | ({3{copies_is[count]}} & own_follow_bank[count]);
      own_restart = own_restart | ({3{copies_is[count]}} & own_restart_bank[count]);
    end
    own_first = phase_is[2:0];
  end

  assign odd_next = restart | (grid_odd ^ in_grid);
  assign own_next = restart ? own_restart : own_follow;

  // Capture is tested here, in the cycle the start word is on smp_in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_grid <= 1'b0;
      advance_complete <= '0;
      advance_pending <= 1'b0;
      restart_first <= 1'b0;
      restart_second <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      keep_grid <= ~restart & grid_odd & keep_follow;
      advance_complete[0] <= capture_enable & ~odd_next & own_next[0];
      advance_complete[1] <= capture_enable & odd_next & own_next[0];
      advance_complete[2] <= capture_enable & ~odd_next & own_next[1];
      advance_complete[3] <= new_pending & ~odd_next;
      advance_complete[4] <= new_pending & odd_next;
      advance_pending <= capture_enable & (odd_next ? own_next[1] : own_next[2]);
      restart_first <= capture_enable & own_first[0];
      restart_second <= capture_enable & own_first[1];
      restart_pending <= capture_enable & own_first[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_run <= 1'b0;
      grid_odd <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (stream_break) begin
        grid_run <= 1'b0;
      end else if (restart) begin
        grid_run <= 1'b1;
      end
      grid_odd <= odd_next;
      pending_valid <= new_pending;
    end
  end

  assign grid_running = grid_run;

  // Rotation and pair spacing
  logic [7:0]         rotation;
  logic [2:0]         tile_index;
  logic [4:0]         slot_index;
  logic [1:0]         pair_index;
  logic [5:0]         pair_wait [TILES][PAIRS];
  logic [TILES*PAIRS-1:0] pair_busy;
  logic               busy;
  logic               accept;

  assign tile_index = rotation[2:0];
  assign slot_index = rotation[7:3];
  assign pair_index = 2'(slot_index % PAIRS);

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        pair_busy[tile*PAIRS+pair] = (pair_wait[tile][pair] != 6'd0);
      end
    end
  end

  assign busy = pair_busy[int'(tile_index)*PAIRS + int'(pair_index)];
  assign accept = completing & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 8'd0;
    end else if (completing) begin
      rotation <= rotation + 8'd1;
    end
  end

  // The timers take an acceptance one cycle late and load one less. The same
  // pair comes up again only after eight more completions, so no check sees
  // the missing cycle.
  logic       accepted;
  logic [2:0] accepted_tile;
  logic [1:0] accepted_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    accepted_tile <= tile_index;
    accepted_pair <= pair_index;
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (!rst_n) begin
          pair_wait[tile][pair] <= 6'd0;
        end else if (accepted && accepted_tile == 3'(tile) && accepted_pair == 2'(pair)) begin
          pair_wait[tile][pair] <= 6'(PAIR_SPACING - 2);
        end else if (pair_wait[tile][pair] != 6'd0) begin
          pair_wait[tile][pair] <= pair_wait[tile][pair] - 6'd1;
        end
      end
    end
  end

  // Window extraction
  logic [2*BUS-1:0]               stages;
  logic [CHUNKS-1:0][WINDOW-1:0]  window_at;
  logic [WINDOW-1:0]              window;
  logic [255:0]                   window_second;

  assign stages = {smp_a_data, smp_b_data};

  // Each select gets its own constant first chunk in {stage A, stage B}. With
  // a function call in the part-select base, Verilator's line-coverage build
  // took the base of the previous loop pass and cut every window a chunk low.
  for (genvar align = 0; align < CHUNKS; align++) begin : g_window
    localparam int FIRST = (align < 3) ? align + CHUNKS - 1 : align - 1;

    assign window_at[align] = {WINDOW{complete[align]}} & stages[FIRST*CHUNK +: WINDOW];
  end

  always_comb begin
    window = '0;
    for (int align = 0; align < CHUNKS; align++) begin
      window = window | window_at[align];
    end
  end

  // Broadcast register, W1 held one more cycle for its SRAM write
  always_ff @(posedge clk) begin
    bcast_first <= window[255:0];
    window_second <= window[511:256];
    bcast_second <= window_second;
    bcast_pair <= pair_index;
    bcast_slot <= slot_index;
    bcast_align <= align_code;
    bcast_absent <= absent;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_start <= '0;
    end else begin
      bcast_start <= accept ? (TILES'(1) << tile_index) : '0;
    end
  end

  // Drain and counters
  logic [6:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 7'd0;
    end else if (accepted) begin
      drain <= 7'(DRAIN_CYCLES - 1);
    end else if (drain != 7'd0) begin
      drain <= drain - 7'd1;
    end
  end

  // A block that completes in its start word was tested a cycle before, so its selects count as in flight
  assign drained = ~pending_valid & ~(|advance_complete) & ~restart_first & ~restart_second & ~accepted & (drain == 7'd0);

  // Counters take their events a cycle late, in four 8-bit parts. A part
  // steps when every part below it is full, and each full flag is registered
  // one event ahead, which keeps the 32-bit carry out of one cycle.
  logic [3:0] count_event;
  logic [7:0] count_part [4][4];
  logic [3:0] part_full [4];
  logic [3:0] part_step [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= 4'd0;
    end else begin
      count_event <= {restart, completing & busy, abandon, accept};
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      part_step[index][0] = count_event[index];
      for (int part = 1; part < 4; part++) begin
        part_step[index][part] = part_step[index][part-1] & part_full[index][part-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      for (int part = 0; part < 4; part++) begin
        if (!rst_n) begin
          count_part[index][part] <= 8'd0;
          part_full[index][part] <= 1'b0;
        end else begin
          if (part_step[index][part]) begin
            count_part[index][part] <= count_part[index][part] + 8'd1;
          end
          part_full[index][part] <= part_step[index][part] ? (count_part[index][part] == 8'hFE) : (count_part[index][part] == 8'hFF);
        end
      end
    end
  end

  assign count_accepted = {count_part[0][3], count_part[0][2], count_part[0][1], count_part[0][0]};
  assign count_drop_break = {count_part[1][3], count_part[1][2], count_part[1][1], count_part[1][0]};
  assign count_drop_busy = {count_part[2][3], count_part[2][2], count_part[2][1], count_part[2][0]};
  assign count_realign = {count_part[3][3], count_part[3][2], count_part[3][1], count_part[3][0]};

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
    if (rst_n === 1'b0) begin
      reset_edges <= reset_edges + 2'd1;
      checks_on <= checks_on || reset_edges == 2'd3;
    end else begin
      reset_edges <= 2'd0;
    end
  end

  // At most one owned completion per cycle
  completion_single: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $onehot0(complete));

  // A slot comes back after 256 completions, so one completion a cycle and one rotation step each keep it free for 256 cycles
  rotation_step: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $past(rst_n) |-> rotation == $past(rotation) + 8'($past(completing)));
`endif

endmodule
