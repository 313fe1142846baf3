// Placement of staged blocks into the reliability bus.
// A staged block is two chunks, which go to chunks c0 and c0 + 1 of the
// reliability word that carries the block's symbols. For c0 of 3 both land in
// the first insertion cycle, for c0 of 0 to 2 both in the second, and for c0
// of 4 the block straddles two words and takes one chunk in each. The chunk
// masks are registered a cycle ahead so that only the data select remains.
module sova_insert
  import sova_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [TILES-1:0][255:0]      staged,
  input  logic [TILES-1:0][2:0]        staged_align,
  input  logic [TILES-1:0]             first_next,
  input  logic [TILES-1:0]             second_next,

  output logic [CHUNKS-1:0]            insert_chunk,
  output logic [639:0]                 insert_data
);

  localparam int CHUNK = SYMBOLS * 8 / CHUNKS;

  // Chunk masks for block chunks 0 (low) and 1 (high), for each tile
  logic [TILES-1:0][CHUNKS-1:0] low_place_next;
  logic [TILES-1:0][CHUNKS-1:0] high_place_next;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      low_place_next[tile] = '0;
      high_place_next[tile] = '0;
      if (first_next[tile]) begin
        case (staged_align[tile])
          3'd3: begin
            low_place_next[tile][3] = 1'b1;
            high_place_next[tile][4] = 1'b1;
          end
          3'd4: begin
            low_place_next[tile][4] = 1'b1;
          end
          default: begin
          end
        endcase
      end
      if (second_next[tile]) begin
        case (staged_align[tile])
          3'd0: begin
            low_place_next[tile][0] = 1'b1;
            high_place_next[tile][1] = 1'b1;
          end
          3'd1: begin
            low_place_next[tile][1] = 1'b1;
            high_place_next[tile][2] = 1'b1;
          end
          3'd2: begin
            low_place_next[tile][2] = 1'b1;
            high_place_next[tile][3] = 1'b1;
          end
          3'd4: begin
            high_place_next[tile][0] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // One block inserts at a time, so the tile select and the chunk masks are kept apart
  logic [TILES-1:0]  tile_select;
  logic [CHUNKS-1:0] low_place;
  logic [CHUNKS-1:0] high_place;
  logic [CHUNKS-1:0] low_any;
  logic [CHUNKS-1:0] high_any;

  always_comb begin
    low_any = '0;
    high_any = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      low_any = low_any | low_place_next[tile];
      high_any = high_any | high_place_next[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_select <= '0;
      low_place <= '0;
      high_place <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        tile_select[tile] <= |{low_place_next[tile], high_place_next[tile]};
      end
      low_place <= low_any;
      high_place <= high_any;
    end
  end

  // Collector bus and chunk placement
  logic [255:0] collector;

  always_comb begin
    collector = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      collector = collector | ({256{tile_select[tile]}} & staged[tile]);
    end
  end

  always_comb begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      insert_data[chunk*CHUNK +: CHUNK] = ({CHUNK{low_place[chunk]}} & collector[127:0]) | ({CHUNK{high_place[chunk]}} & collector[255:128]);
    end
  end

  assign insert_chunk = low_place | high_place;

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

  single_tile: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) $onehot0(tile_select));

  apart_chunks: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (low_place & high_place) == '0);
`endif

endmodule
