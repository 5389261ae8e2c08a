module pinyon_sched
  import pinyon_pkg::*;
#(
  parameter int WINDOW_DEPTH = 32
) (
  input  logic         ck_hi,
  input  logic         ck_lo,
  input  logic         core_rst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [63:0]  req0_data,
  input  logic         wd0_valid,
  output logic         wd0_ready,
  input  logic [255:0] wd0_data,
  output logic [2:0]   phy0_row_cmd,
  output logic [3:0]   phy0_row_bank,
  output logic [16:0]  phy0_row_addr,
  output logic [1:0]   phy0_col_cmd,
  output logic [3:0]   phy0_col_bank,
  output logic [8:0]   phy0_col_addr,
  output logic [31:0]  phy0_col_tag,
  output logic [255:0] phy0_wdata,
  output logic         phy0_wdata_valid,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [63:0]  req1_data,
  input  logic         wd1_valid,
  output logic         wd1_ready,
  input  logic [255:0] wd1_data,
  output logic [2:0]   phy1_row_cmd,
  output logic [3:0]   phy1_row_bank,
  output logic [16:0]  phy1_row_addr,
  output logic [1:0]   phy1_col_cmd,
  output logic [3:0]   phy1_col_bank,
  output logic [8:0]   phy1_col_addr,
  output logic [31:0]  phy1_col_tag,
  output logic [255:0] phy1_wdata,
  output logic         phy1_wdata_valid,

  output logic         phy_rate_lo,
  output logic         slice_rate_lo,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic ck_core;
  logic hclk_root;
  logic core_reset;
  logic ahb_reset;
  logic system_reset_hi;
  logic system_reset_core;
  logic system_reset;
  logic clock_select_lo;
  logic accept_en;
  logic sr_req;
  logic in_sr0;
  logic in_sr1;
  logic running0;
  logic running1;
  logic rate_busy;
  logic go_request;
  logic go_rate_lo;
  logic go_ack_hclk;
  logic core_reset_hclk;
  logic rate_lo_hclk;
  logic busy_hclk;
  logic loaded_hclk;
  logic in_sr0_hclk;
  logic in_sr1_hclk;
  logic go_pending;
  logic go_target_lo;
  logic go_take;
  logic load_request;
  logic load_rate_lo;
  logic load_done;
  logic cfg_valid;
  timing_set_t set0;
  timing_set_t set1;
  timing_set_t cfg0;
  timing_set_t cfg1;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks
  clock_switch u_clock_switch (
    .ck_hi(ck_hi),
    .ck_lo(ck_lo),
    .scan_clk(scan_clk),
    .reset_n(core_rst_n),
    .ahb_reset_n(hresetn),
    .test_mode(test_mode),
    .select_lo(clock_select_lo),
    .ck_core(ck_core),
    .system_reset_hi(system_reset_hi)
  );

  clock_mux u_hclk_test_mux (
    .clock0(hclk),
    .clock1(scan_clk),
    .select(test_mode),
    .clock_out(hclk_root)
  );

  // resets
  reset_sync u_core_reset_sync (
    .clk(ck_core),
    .reset_n(core_rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  // a system reset also clears the rate, the switch select and the self-refresh flags
  synchronizer #(.WIDTH(1)) u_system_reset_sync (
    .clk(ck_core),
    .data_in(system_reset_hi),
    .data_out(system_reset_core)
  );

  assign system_reset = core_reset & system_reset_core;

  reset_sync u_ahb_reset_sync (
    .clk(hclk_root),
    .reset_n(hresetn),
    .test_mode(test_mode),
    .reset(ahb_reset)
  );

  // registers and crossings
  ahb_regs u_ahb_regs (
    .hclk(hclk_root),
    .reset(ahb_reset),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .set0(set0),
    .set1(set1),
    .go_request(go_request),
    .go_rate_lo(go_rate_lo),
    .go_ack(go_ack_hclk),
    .core_reset_seen(core_reset_hclk),
    .status_rate_lo(rate_lo_hclk),
    .status_busy(busy_hclk),
    .status_loaded(loaded_hclk),
    .status_in_sr0(in_sr0_hclk),
    .status_in_sr1(in_sr1_hclk)
  );

  config_sync u_config_sync (
    .hclk(hclk_root),
    .set0(set0),
    .set1(set1),
    .go_request(go_request),
    .go_rate_lo(go_rate_lo),
    .go_ack_hclk(go_ack_hclk),
    .core_reset_hclk(core_reset_hclk),
    .rate_lo_hclk(rate_lo_hclk),
    .busy_hclk(busy_hclk),
    .loaded_hclk(loaded_hclk),
    .in_sr0_hclk(in_sr0_hclk),
    .in_sr1_hclk(in_sr1_hclk),
    .clk(ck_core),
    .rst(core_reset),
    .go_pending(go_pending),
    .go_target_lo(go_target_lo),
    .go_take(go_take),
    .load_request(load_request),
    .load_rate_lo(load_rate_lo),
    .load_done(load_done),
    .rate_lo(phy_rate_lo),
    .busy(rate_busy),
    .in_sr0(in_sr0),
    .in_sr1(in_sr1),
    .cfg0(cfg0),
    .cfg1(cfg1),
    .cfg_valid(cfg_valid)
  );

  rate_ctrl u_rate_ctrl (
    .clk(ck_core),
    .rst(core_reset),
    .system_reset(system_reset),
    .go_pending(go_pending),
    .go_target_lo(go_target_lo),
    .go_take(go_take),
    .load_request(load_request),
    .load_rate_lo(load_rate_lo),
    .load_done(load_done),
    .in_sr0(in_sr0),
    .in_sr1(in_sr1),
    .running0(running0),
    .running1(running1),
    .accept_en(accept_en),
    .sr_req(sr_req),
    .phy_rate_lo(phy_rate_lo),
    .slice_rate_lo(slice_rate_lo),
    .clock_select_lo(clock_select_lo),
    .busy(rate_busy)
  );

  // channels
  channel #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_channel0 (
    .clk(ck_core),
    .rst(core_reset),
    .system_reset(system_reset),
    .test_mode(test_mode),
    .cfg(cfg0),
    .cfg_valid(cfg_valid),
    .accept_en(accept_en),
    .sr_req(sr_req),
    .in_sr(in_sr0),
    .running(running0),
    .req_valid(req0_valid),
    .req_ready(req0_ready),
    .req_data(req0_data),
    .wd_valid(wd0_valid),
    .wd_ready(wd0_ready),
    .wd_data(wd0_data),
    .phy_row_cmd(phy0_row_cmd),
    .phy_row_bank(phy0_row_bank),
    .phy_row_addr(phy0_row_addr),
    .phy_col_cmd(phy0_col_cmd),
    .phy_col_bank(phy0_col_bank),
    .phy_col_addr(phy0_col_addr),
    .phy_col_tag(phy0_col_tag),
    .phy_wdata(phy0_wdata),
    .phy_wdata_valid(phy0_wdata_valid)
  );

  channel #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_channel1 (
    .clk(ck_core),
    .rst(core_reset),
    .system_reset(system_reset),
    .test_mode(test_mode),
    .cfg(cfg1),
    .cfg_valid(cfg_valid),
    .accept_en(accept_en),
    .sr_req(sr_req),
    .in_sr(in_sr1),
    .running(running1),
    .req_valid(req1_valid),
    .req_ready(req1_ready),
    .req_data(req1_data),
    .wd_valid(wd1_valid),
    .wd_ready(wd1_ready),
    .wd_data(wd1_data),
    .phy_row_cmd(phy1_row_cmd),
    .phy_row_bank(phy1_row_bank),
    .phy_row_addr(phy1_row_addr),
    .phy_col_cmd(phy1_col_cmd),
    .phy_col_bank(phy1_col_bank),
    .phy_col_addr(phy1_col_addr),
    .phy_col_tag(phy1_col_tag),
    .phy_wdata(phy1_wdata),
    .phy_wdata_valid(phy1_wdata_valid)
  );

endmodule
