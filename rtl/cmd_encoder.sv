module cmd_encoder #(
  parameter int DEPTH = 48
) (
  input  logic clk,
  input  logic rst,
  input  logic system_reset,
  input  logic test_mode,
  input  logic [4:0] write_latency,

  input  logic [2:0] row_cmd_q,
  input  logic [15:0] row_bank_q,
  input  logic [16:0] row_addr_q,

  input  logic col_fire_q,
  input  logic [DEPTH-1:0] col_pick_q,
  input  logic col_write_q,
  input  logic [15:0] col_bank_q,
  input  logic [$clog2(DEPTH)-1:0] picked_id,
  input  logic [DEPTH*7-1:0] line,

  output logic queue_read_enable,
  output logic [5:0] queue_read_address,
  input  logic [63:0] queue_read_data,

  output logic line_read_enable,
  output logic [6:0] line_read_address,
  input  logic [255:0] line_read_data,
  output logic line_release,
  output logic [6:0] line_release_index,

  output logic write_data_busy,
  output logic in_sr,

  output logic [2:0] phy_row_cmd,
  output logic [3:0] phy_row_bank,
  output logic [16:0] phy_row_addr,
  output logic [1:0] phy_col_cmd,
  output logic [3:0] phy_col_bank,
  output logic [8:0] phy_col_addr,
  output logic [31:0] phy_col_tag,
  output logic [255:0] phy_wdata,
  output logic phy_wdata_valid
);

  import pinyon_pkg::*;

  localparam int CHAIN = 30;

  logic [6:0] picked_line;
  logic [3:0] row_bank_index;
  logic [3:0] picked_bank_index;

  logic [2:0] row_stage_cmd;
  logic [3:0] row_stage_bank;
  logic [16:0] row_stage_addr;

  logic col_stage_valid;
  logic [3:0] col_stage_bank;
  logic [6:0] col_stage_line;
  logic col_stage_write;

  logic [4:0] insert_position;
  logic insert;
  logic [CHAIN-1:0] chain_valid;
  logic [6:0] chain_line [CHAIN];
  logic read_pending;
  logic wdata_clk;

  // row bus
  always_comb begin
    row_bank_index = '0;
    for (int b = 0; b < 16; b++) begin
      row_bank_index = row_bank_index | ({4{row_bank_q[b]}} & 4'(b));
    end
  end

  always_ff @(posedge clk) begin
    row_stage_bank <= row_bank_index;
    row_stage_addr <= row_addr_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_stage_cmd <= ROW_NOP;
      phy_row_cmd <= ROW_NOP;
      phy_row_bank <= '0;
      phy_row_addr <= '0;
    end else begin
      row_stage_cmd <= row_cmd_q;
      phy_row_cmd <= row_stage_cmd;
      phy_row_bank <= row_stage_bank;
      phy_row_addr <= row_stage_addr;
    end
  end

  // in self-refresh from the cycle after SRE on the pins to the cycle of SRX on the pins. the flag
  // follows only commands that reached the pins, because a core reset drops those still in the
  // pipeline, and only a system reset clears it.
  always_ff @(posedge clk) begin
    if (system_reset) begin
      in_sr <= 1'b0;
    end else if (phy_row_cmd == ROW_SRE) begin
      in_sr <= 1'b1;
    end else if (phy_row_cmd == ROW_SRX) begin
      in_sr <= 1'b0;
    end
  end

  // picked entry
  always_comb begin
    picked_line = '0;
    for (int i = 0; i < DEPTH; i++) begin
      picked_line = picked_line | (line[i*7 +: 7] & {7{col_pick_q[i]}});
    end
  end

  always_comb begin
    picked_bank_index = '0;
    for (int b = 0; b < 16; b++) begin
      picked_bank_index = picked_bank_index | ({4{col_bank_q[b]}} & 4'(b));
    end
  end

  assign queue_read_enable = col_fire_q;
  assign queue_read_address = SLOT_BITS'(picked_id);

  // column stage, while the queue SRAM is read
  always_ff @(posedge clk) begin
    if (rst) begin
      col_stage_valid <= 1'b0;
    end else begin
      col_stage_valid <= col_fire_q;
    end
  end

  always_ff @(posedge clk) begin
    col_stage_bank <= picked_bank_index;
    col_stage_line <= picked_line;
    col_stage_write <= col_write_q;
  end

  // column bus
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_col_cmd <= COL_NOP;
      phy_col_bank <= '0;
      phy_col_addr <= '0;
      phy_col_tag <= '0;
    end else if (col_stage_valid) begin
      phy_col_cmd <= col_stage_write ? COL_WR : (queue_read_data[REQ_SEV_BIT] ? COL_RDS : COL_RD);
      phy_col_bank <= col_stage_bank;
      phy_col_addr <= queue_read_data[REQ_COL_LSB +: COL_BITS];
      phy_col_tag <= queue_read_data[REQ_TAG_LSB +: TAG_BITS];
    end else begin
      phy_col_cmd <= COL_NOP;
      phy_col_bank <= '0;
      phy_col_addr <= '0;
      phy_col_tag <= '0;
    end
  end

  // write latency chain. position 0 addresses the line SRAM, whose data then reaches phy_wdata WL cycles after the WR.
  assign insert_position = (write_latency < 5'd2) ? 5'd0 : write_latency - 5'd2;
  assign insert = col_stage_valid & col_stage_write;

  for (genvar k = 0; k < CHAIN; k++) begin : g_chain
    logic here;
    logic next_valid;
    logic [6:0] next_line;

    assign here = insert & (insert_position == 5'(k));

    if (k == CHAIN - 1) begin : g_last
      assign next_valid = 1'b0;
      assign next_line = '0;
    end else begin : g_inner
      assign next_valid = chain_valid[k+1];
      assign next_line = chain_line[k+1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chain_valid[k] <= 1'b0;
      end else begin
        chain_valid[k] <= here | next_valid;
      end
    end

    always_ff @(posedge clk) begin
      chain_line[k] <= here ? col_stage_line : next_line;
    end
  end

  assign line_read_enable = chain_valid[0];
  assign line_read_address = chain_line[0];
  assign line_release = chain_valid[0];
  assign line_release_index = chain_line[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= chain_valid[0];
    end
  end

  // write data register, gated while idle. reset opens the gate and clears it.
  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(read_pending | phy_wdata_valid | rst),
    .test_enable(test_mode),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    phy_wdata <= (read_pending && !rst) ? line_read_data : 256'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_wdata_valid <= 1'b0;
    end else begin
      phy_wdata_valid <= read_pending;
    end
  end

  assign write_data_busy = col_fire_q | col_stage_valid | (|chain_valid) | read_pending;

endmodule
