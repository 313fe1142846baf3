// Detector tile with PAIRS engine pairs behind one window port and one collector port
//
// The top hands each accepted block's first window word to the pair named
// with it, and the pair fetches the rest of its window through the tile's
// read requests. Reliabilities leave as 64-bit collector words, the oldest
// block first where several pairs have a word waiting. Every port is
// registered here.
module sova_tile
  import sova_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [127:0] cfg_level,
  input  logic [1:0]   cfg_shift,

  input  logic         win_valid,
  input  logic         win_start,
  input  logic [1:0]   win_pair,
  input  logic [4:0]   win_slot,
  input  logic [2:0]   win_align,
  input  logic         win_absent,
  input  logic [4:0]   win_tag,
  input  logic [255:0] win_data,

  output logic         wrq_valid,
  output logic [5:0]   wrq_addr,
  output logic [4:0]   wrq_tag,

  output logic         col_valid,
  output logic [6:0]   col_addr,
  output logic [63:0]  col_data,

  output logic         col_rd_valid,
  output logic [4:0]   col_rd_slot,
  output logic [2:0]   col_rd_align
);

  // Reset register
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // Configuration registers
  logic [127:0] levels;
  logic [1:0]   shift;

  always_ff @(posedge clk) begin
    levels <= cfg_level;
    shift <= cfg_shift;
  end

  // Window port
  logic [PAIRS-1:0]           start;
  logic [4:0]                 start_slot;
  logic [2:0]                 start_align;
  logic                       start_absent;
  logic [PAIRS-1:0]           answer;
  logic [1:0]                 answer_kind;
  logic                       answer_register;
  logic [255:0]               window;
  logic [PAIRS-1:0][1:0]      request_valid;
  logic [PAIRS-1:0][1:0][5:0] request_address;
  logic [PAIRS-1:0][1:0][2:0] request_code;
  logic [PAIRS-1:0][1:0]      request_grant;

  sova_dispatch u_dispatch (
    .clk             (clk),
    .reset           (reset),
    .win_valid       (win_valid),
    .win_start       (win_start),
    .win_pair        (win_pair),
    .win_slot        (win_slot),
    .win_align       (win_align),
    .win_absent      (win_absent),
    .win_tag         (win_tag),
    .win_data        (win_data),
    .wrq_valid       (wrq_valid),
    .wrq_addr        (wrq_addr),
    .wrq_tag         (wrq_tag),
    .start           (start),
    .start_slot      (start_slot),
    .start_align     (start_align),
    .start_absent    (start_absent),
    .answer          (answer),
    .answer_kind     (answer_kind),
    .answer_register (answer_register),
    .window          (window),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_code    (request_code),
    .request_grant   (request_grant)
  );

  // Engine pairs
  logic [PAIRS-1:0]        packed_valid;
  logic [PAIRS-1:0][1:0]   packed_index;
  logic [PAIRS-1:0][4:0]   packed_slot;
  logic [PAIRS-1:0][63:0]  packed_word;
  logic [PAIRS-1:0]        packed_grant;
  logic [PAIRS-1:0]        read_valid;
  logic [PAIRS-1:0][4:0]   read_slot;
  logic [PAIRS-1:0][2:0]   read_align;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    sova_pair u_pair (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .levels          (levels),
      .shift           (shift),
      .start           (start[p]),
      .start_slot      (start_slot),
      .start_align     (start_align),
      .start_absent    (start_absent),
      .answer          (answer[p]),
      .answer_kind     (answer_kind),
      .answer_register (answer_register),
      .window          (window),
      .request_valid   (request_valid[p]),
      .request_address (request_address[p]),
      .request_code    (request_code[p]),
      .request_grant   (request_grant[p]),
      .packed_valid    (packed_valid[p]),
      .packed_index    (packed_index[p]),
      .packed_slot     (packed_slot[p]),
      .packed_word     (packed_word[p]),
      .packed_grant    (packed_grant[p]),
      .read_valid      (read_valid[p]),
      .read_slot       (read_slot[p]),
      .read_align      (read_align[p])
    );
  end

  // Collector words. A block's words come out from index 3 down to 0 and
  // blocks reach a tile at least 8 cycles apart, so among waiting words the
  // lowest index always belongs to the oldest block.
  logic [6:0]  address_next;
  logic [63:0] data_next;

  always_comb begin
    address_next = '0;
    data_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      packed_grant[p] = packed_valid[p];
      for (int q = 0; q < PAIRS; q++) begin
        if (packed_valid[q] && (packed_index[q] < packed_index[p]
                                || (packed_index[q] == packed_index[p] && q < p))) begin
          packed_grant[p] = 1'b0;
        end
      end
      if (packed_grant[p]) begin
        address_next = {packed_slot[p], packed_index[p]};
        data_next = packed_word[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      col_valid <= 1'b0;
    end else begin
      col_valid <= packed_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    col_addr <= address_next;
    col_data <= data_next;
  end

  // Collector read of a finished block
  logic [4:0] read_slot_next;
  logic [2:0] read_align_next;

  always_comb begin
    read_slot_next = '0;
    read_align_next = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (read_valid[p]) begin
        read_slot_next = read_slot[p];
        read_align_next = read_align[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      col_rd_valid <= 1'b0;
    end else begin
      col_rd_valid <= read_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    col_rd_slot <= read_slot_next;
    col_rd_align <= read_align_next;
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
