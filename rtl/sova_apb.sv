// APB3 register file.
// Transfers complete without wait states once the APB side is out of reset.
// Refused accesses end with PSLVERR and change nothing. Status and counters
// are the last snapshot that the status handshake brought from the core.
module sova_apb
  import sova_pkg::*;
(
  input  logic         pclk,
  input  logic         apb_rst_n,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic         reg_written,
  output logic         reg_enable,
  output logic [3:0]   reg_copies,
  output logic [2:0]   reg_phase,
  output logic [1:0]   reg_shift,
  output logic [127:0] reg_levels,

  input  logic         status_idle,
  input  logic         status_running,
  input  logic         status_grid,
  input  logic [31:0]  status_accepted,
  input  logic [31:0]  status_drop_break,
  input  logic [31:0]  status_drop_busy,
  input  logic [31:0]  status_realign
);

  localparam logic [31:0] ID_VALUE = {16'h5356, 8'h01, 8'(PAIRS)};
  localparam logic [31:0] LEVELS_RESET = 32'h6020E0A0;
  localparam logic [3:0] COPIES_RESET = 4'd4;
  localparam logic [1:0] SHIFT_RESET = 2'd2;

  // Address decode
  logic       word_aligned;
  logic [9:0] word;
  logic       at_id;
  logic       at_ctrl;
  logic       at_status;
  logic       at_lane;
  logic       at_scale;
  logic [3:0] at_levels;
  logic       at_counter;
  logic       at_config;
  logic       mapped;

  assign word_aligned = (apb_addr[1:0] == 2'd0);
  assign word = apb_addr[11:2];
  assign at_id = word_aligned & (word == 10'h000);
  assign at_ctrl = word_aligned & (word == 10'h001);
  assign at_status = word_aligned & (word == 10'h002);
  assign at_lane = word_aligned & (word == 10'h003);
  assign at_scale = word_aligned & (word == 10'h004);
  assign at_counter = word_aligned & (word[9:2] == 8'h04);

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      at_levels[index] = word_aligned & (word == 10'h008 + 10'(index));
    end
  end

  assign at_config = at_lane | at_scale | (|at_levels);
  assign mapped = at_id | at_ctrl | at_status | at_counter | at_config;

  // Write checks
  logic copies_legal;
  logic phase_legal;
  logic config_open;
  logic refused;
  logic access;

  assign copies_legal = (apb_wdata[3:0] >= 4'(COPIES_MIN)) & (apb_wdata[3:0] <= 4'(COPIES_MAX));
  assign phase_legal = ({1'b0, apb_wdata[10:8]} < apb_wdata[3:0]);
  assign config_open = ~reg_enable & status_idle;

  always_comb begin
    refused = ~mapped;
    if (apb_write) begin
      if (at_id || at_status || at_counter) begin
        refused = 1'b1;
      end
      if (at_config && !config_open) begin
        refused = 1'b1;
      end
      if (at_lane && !(copies_legal && phase_legal)) begin
        refused = 1'b1;
      end
    end
  end

  assign apb_ready = apb_rst_n;
  assign access = apb_sel & apb_enable & apb_rst_n;
  assign apb_slverr = access & refused;
  assign reg_written = access & apb_write & ~refused;

  // Registers
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      reg_enable <= 1'b0;
      reg_copies <= COPIES_RESET;
      reg_phase <= 3'd0;
      reg_shift <= SHIFT_RESET;
      reg_levels <= {4{LEVELS_RESET}};
    end else if (reg_written) begin
      if (at_ctrl) begin
        reg_enable <= apb_wdata[0];
      end
      if (at_lane) begin
        reg_copies <= apb_wdata[3:0];
        reg_phase <= apb_wdata[10:8];
      end
      if (at_scale) begin
        reg_shift <= apb_wdata[1:0];
      end
      for (int index = 0; index < 4; index++) begin
        if (at_levels[index]) begin
          reg_levels[32*index +: 32] <= apb_wdata;
        end
      end
    end
  end

  // Read data
  always_comb begin
    apb_rdata = '0;
    if (!refused) begin
      if (at_id) begin
        apb_rdata = ID_VALUE;
      end
      if (at_ctrl) begin
        apb_rdata[0] = reg_enable;
      end
      if (at_status) begin
        apb_rdata[2:0] = {status_grid, status_running, status_idle};
      end
      if (at_lane) begin
        apb_rdata[3:0] = reg_copies;
        apb_rdata[10:8] = reg_phase;
      end
      if (at_scale) begin
        apb_rdata[1:0] = reg_shift;
      end
      for (int index = 0; index < 4; index++) begin
        if (at_levels[index]) begin
          apb_rdata = reg_levels[32*index +: 32];
        end
      end
      if (at_counter) begin
        case (word[1:0])
          2'd0: apb_rdata = status_accepted;
          2'd1: apb_rdata = status_drop_break;
          2'd2: apb_rdata = status_drop_busy;
          default: apb_rdata = status_realign;
        endcase
      end
    end
  end

endmodule
