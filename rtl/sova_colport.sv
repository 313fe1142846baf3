// Collector SRAM port of one tile.
// Packed words from the tile wait in a write queue of four and are written
// whenever the SRAM is not read. When the tile names a finished block, its
// four words are read in the next four cycles, word 3 first, and staged as
// one 256-bit block. A word still in the queue at that point is taken from
// the queue instead of the SRAM.
module sova_colport
  import sova_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         col_valid,
  input  logic [6:0]   col_addr,
  input  logic [63:0]  col_data,
  input  logic         col_rd_valid,
  input  logic [4:0]   col_rd_slot,
  input  logic [2:0]   col_rd_align,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [6:0]   sram_addr,
  output logic [63:0]  sram_wdata,
  input  logic [63:0]  sram_rdata,

  output logic [255:0] staged,
  output logic [2:0]   staged_align,
  output logic         first_next,
  output logic         second_next
);

  localparam int QUEUE_DEPTH = 4;

  // Write queue
  logic [6:0]             queue_addr [QUEUE_DEPTH];
  logic [63:0]            queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_full;
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic                   queue_pop;
  logic                   reading;

  assign queue_pop = ~reading & queue_full[queue_head];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;

    sova_clkgate u_clkgate (
      .clk         (clk),
      .enable      ((col_valid && queue_tail == 2'(entry)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Each entry is its own register, because Verilator flags one array
    // written under several gated clocks as MULTIDRIVEN.
    logic [6:0]  addr_q;
    logic [63:0] data_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= col_addr;
      data_q <= col_data;
    end

    assign queue_addr[entry] = addr_q;
    assign queue_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (col_valid && queue_tail == 2'(entry)) begin
          queue_full[entry] <= 1'b1;
        end else if (queue_pop && queue_head == 2'(entry)) begin
          queue_full[entry] <= 1'b0;
        end
      end
      if (col_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  // Read sequence, one bit per cycle from S + 87 to S + 92
  logic [5:0] read_step;
  logic [4:0] read_slot;
  logic [1:0] read_word;
  logic [1:0] stage_word;
  logic       staging;
  logic [6:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= 6'd0;
    end else begin
      read_step <= {read_step[4:0], col_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (col_rd_valid) begin
      read_slot <= col_rd_slot;
      staged_align <= col_rd_align;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_word <= 2'd3;
    end else if (col_rd_valid) begin
      read_word <= 2'd3;
    end else if (reading) begin
      read_word <= read_word - 2'd1;
    end
  end

  assign reading = |read_step[3:0];
  assign staging = |read_step[4:1];
  assign stage_word[0] = read_step[1] | read_step[3];
  assign stage_word[1] = read_step[1] | read_step[2];
  assign first_next = read_step[4];
  assign second_next = read_step[5];

  // SRAM
  assign sram_ce = reading | queue_full[queue_head];
  assign sram_we = ~reading;
  assign read_addr = {read_slot, read_word};
  assign sram_addr = reading ? read_addr : queue_addr[queue_head];
  assign sram_wdata = queue_data[queue_head];

  // Queue lookup in the read cycle, together with the word that enters the queue in it
  logic        lookup_hit;
  logic [63:0] lookup_data;
  logic        push_hit;
  logic        forward_hit;
  logic [63:0] forward_data;
  logic        forward_clk;

  assign push_hit = col_valid & (col_addr == read_addr);

  always_comb begin
    lookup_hit = push_hit;
    lookup_data = push_hit ? col_data : '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_full[entry] && queue_addr[entry] == read_addr) begin
        lookup_hit = 1'b1;
        lookup_data = lookup_data | queue_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= reading & lookup_hit;
    end
  end

  sova_clkgate u_forward_clkgate (
    .clk         (clk),
    .enable      (reading || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= lookup_data;
  end

  // Staging, from the SRAM or from the queue

  logic [63:0] staged_word [4];

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic word_clk;

    sova_clkgate u_clkgate (
      .clk         (clk),
      .enable      ((staging && stage_word == 2'(word)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [63:0] word_q;

    always_ff @(posedge word_clk) begin
      word_q <= forward_hit ? forward_data : sram_rdata;
    end

    assign staged_word[word] = word_q;
  end

  assign staged = {staged_word[3], staged_word[2], staged_word[1], staged_word[0]};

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

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(col_valid && queue_full[queue_tail] && !(queue_pop && queue_head == queue_tail)));

  reads_apart: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(col_rd_valid && |read_step));
`endif

endmodule
