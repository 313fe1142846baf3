// Window SRAM port of one tile.
// A new block's W0 goes to the tile straight from the broadcast register and
// is written at 2 x slot, and W1 follows at 2 x slot + 1 one cycle later.
// Writes win the SRAM, so the tile's read requests wait in a queue of four.
// Read data passes through a held SRAM output and a read data register, and
// gives way on the window port to a new block's W0.
module sova_winport
  import sova_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_pair,
  input  logic [4:0]   start_slot,
  input  logic [2:0]   start_align,
  input  logic         start_absent,
  input  logic [255:0] start_data,
  input  logic [255:0] second_data,

  input  logic         wrq_valid,
  input  logic [5:0]   wrq_addr,
  input  logic [4:0]   wrq_tag,

  output logic         win_valid,
  output logic         win_start,
  output logic [1:0]   win_pair,
  output logic [4:0]   win_slot,
  output logic [2:0]   win_align,
  output logic         win_absent,
  output logic [4:0]   win_tag,
  output logic [255:0] win_data,

  output logic         sram_ce,
  output logic         sram_we,
  output logic [5:0]   sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata
);

  localparam int QUEUE_DEPTH = 4;

  // Second window word
  logic       second_write;
  logic [4:0] second_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_write <= 1'b0;
    end else begin
      second_write <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_slot <= start_slot;
    end
  end

  // Read request queue
  logic [5:0] queue_addr [QUEUE_DEPTH];
  logic [4:0] queue_tag [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign queue_push = wrq_valid;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr[queue_tail] <= wrq_addr;
      queue_tag[queue_tail] <= wrq_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Read pipeline: SRAM output, then the read data register
  logic         sram_held;
  logic [4:0]   sram_tag;
  logic         data_valid;
  logic [4:0]   data_tag;
  logic [255:0] data_word;
  logic         data_send;
  logic         data_load;
  logic         write_now;

  assign write_now = start | second_write;
  assign data_send = data_valid & ~start;
  assign data_load = sram_held & (~data_valid | data_send);
  assign queue_pop = ~write_now & (queue_count != 3'd0) & (~sram_held | data_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_held <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sram_held <= queue_pop | (sram_held & ~data_load);
      data_valid <= data_load | (data_valid & ~data_send);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      sram_tag <= queue_tag[queue_head];
    end
  end

  logic data_clk;

  sova_clkgate u_data_clkgate (
    .clk         (clk),
    .enable      (data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_tag <= sram_tag;
    data_word <= sram_rdata;
  end

  // SRAM
  assign sram_ce = write_now | queue_pop;
  assign sram_we = write_now;
  assign sram_addr = start ? {start_slot, 1'b0} : second_write ? {second_slot, 1'b1} : queue_addr[queue_head];
  assign sram_wdata = start ? start_data : second_data;

  // Window port
  assign win_valid = start | data_valid;
  assign win_start = start;
  assign win_pair = start_pair;
  assign win_slot = start_slot;
  assign win_align = start_align;
  assign win_absent = start_absent;
  assign win_tag = data_tag;
  assign win_data = start ? start_data : data_word;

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

  queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(queue_push && queue_count == 3'(QUEUE_DEPTH) && !queue_pop));

  writes_apart: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(start && second_write));

  // Answers leave in order, so the request of ten cycles ago has been answered once only younger ones are in flight
  answer_in_time: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    $past(wrq_valid, 10) |->
      4'(queue_count) + 4'(sram_held) + 4'(data_valid & ~data_send) <=
      4'($past(wrq_valid, 1)) + 4'($past(wrq_valid, 2)) + 4'($past(wrq_valid, 3)) +
      4'($past(wrq_valid, 4)) + 4'($past(wrq_valid, 5)) + 4'($past(wrq_valid, 6)) +
      4'($past(wrq_valid, 7)) + 4'($past(wrq_valid, 8)) + 4'($past(wrq_valid, 9)));
`endif

endmodule
