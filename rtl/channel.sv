module channel #(
  parameter int WINDOW_DEPTH = 48
) (
  input  logic clk,
  input  logic rst,
  input  logic system_reset,
  input  logic test_mode,
  input  pinyon_pkg::timing_set_t cfg,
  input  logic cfg_valid,
  input  logic accept_en,
  input  logic sr_req,
  output logic in_sr,
  output logic running,

  input  logic req_valid,
  output logic req_ready,
  input  logic [63:0] req_data,

  input  logic wd_valid,
  output logic wd_ready,
  input  logic [255:0] wd_data,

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

  localparam int ID_BITS = $clog2(WINDOW_DEPTH);

  // allocation
  logic alloc_valid;
  logic alloc_write;
  logic [3:0] alloc_bank;
  logic [16:0] alloc_row;
  logic alloc_hit;
  logic alloc_line_ready;
  logic [6:0] alloc_line;
  logic [ID_BITS-1:0] alloc_id;
  logic [ID_BITS-1:0] issued_id;
  logic bind_valid;
  logic [ID_BITS-1:0] bind_id;
  logic [6:0] bind_line;

  // window
  logic [WINDOW_DEPTH-1:0] valid;
  logic [WINDOW_DEPTH-1:0] hit;
  logic [WINDOW_DEPTH-1:0] hit_soon;
  logic [WINDOW_DEPTH-1:0] has_pred;
  logic [WINDOW_DEPTH-1:0] released;
  logic [WINDOW_DEPTH-1:0] is_write;
  logic [WINDOW_DEPTH-1:0] line_ready;
  logic [WINDOW_DEPTH-1:0] aged;
  logic [WINDOW_DEPTH*16-1:0] bank_onehot;
  logic [WINDOW_DEPTH*17-1:0] row;
  logic [WINDOW_DEPTH*7-1:0] line;
  logic [WINDOW_DEPTH*WINDOW_DEPTH-1:0] older_than;

  // bank state
  logic [15:0] bank_open;
  logic [16*17-1:0] open_row;
  logic [15:0] close_req;
  logic [15:0] close_req_next;
  logic [15:0] col_ok;
  logic [3:0] group_ok;
  logic [15:0] act_ok;
  logic [15:0] ref_ok;
  logic [15:0] pre_ok;
  logic read_ok;
  logic write_ok;
  logic act_spacing_ok;

  // refresh and mode
  logic want_prea;
  logic want_srx;
  logic scheduling;
  logic entering;
  logic refresh_allowed;
  logic refresh_force;
  logic refresh_owed;
  logic [15:0] refresh_bank;

  // decisions
  logic [WINDOW_DEPTH-1:0] col_pick;
  logic [15:0] col_bank_q;
  logic [3:0] col_group_q;
  logic col_write_q;
  logic [WINDOW_DEPTH-1:0] col_pick_q;
  logic col_fire_q;
  logic fire_prea;
  logic fire_sre;
  logic fire_srx;
  logic [WINDOW_DEPTH-1:0] act_pick_q;
  logic [2:0] row_cmd_q;
  logic [15:0] row_bank_q;
  logic [15:0] pre_ref_bank_q;
  logic [15:0] closing_q;
  logic [16:0] row_addr_q;

  // memory ports
  logic queue_write_enable;
  logic [5:0] queue_write_address;
  logic [63:0] queue_write_data;
  logic queue_read_enable;
  logic [5:0] queue_read_address;
  logic [63:0] queue_read_data;
  logic line_write_enable;
  logic [6:0] line_write_address;
  logic [255:0] line_write_data;
  logic line_read_enable;
  logic [6:0] line_read_address;
  logic [255:0] line_read_data;
  logic line_release;
  logic [6:0] line_release_index;
  logic write_data_busy;

  req_ingress #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_req_ingress (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .accept_en(accept_en),
    .running(running),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .entry_leave(col_fire_q),
    .row_cmd(row_cmd_q),
    .row_bank(row_bank_q),
    .row_addr(row_addr_q),
    .bank_open(bank_open),
    .open_row(open_row),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_bank(alloc_bank),
    .alloc_row(alloc_row),
    .alloc_hit(alloc_hit),
    .alloc_id(alloc_id),
    .queue_write_enable(queue_write_enable),
    .queue_write_address(queue_write_address),
    .queue_write_data(queue_write_data)
  );

  line_ingress #(.WINDOW_DEPTH(WINDOW_DEPTH)) u_line_ingress (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .accept_en(accept_en),
    .running(running),
    .wd_valid(wd_valid),
    .wd_ready(wd_ready),
    .wd_data(wd_data),
    .line_release(line_release),
    .line_release_index(line_release_index),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_id(alloc_id),
    .alloc_line_ready(alloc_line_ready),
    .alloc_line(alloc_line),
    .bind_valid(bind_valid),
    .bind_id(bind_id),
    .bind_line(bind_line),
    .line_write_enable(line_write_enable),
    .line_write_address(line_write_address),
    .line_write_data(line_write_data)
  );

  window #(.DEPTH(WINDOW_DEPTH)) u_window (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .miss_age(cfg.miss_age),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_bank(alloc_bank),
    .alloc_row(alloc_row),
    .alloc_hit(alloc_hit),
    .alloc_line_ready(alloc_line_ready),
    .alloc_line(alloc_line),
    .alloc_id(alloc_id),
    .bind_valid(bind_valid),
    .bind_id(bind_id),
    .bind_line(bind_line),
    .incoming_bank(req_data[pinyon_pkg::REQ_BANK_LSB +: pinyon_pkg::BANK_BITS]),
    .incoming_row(req_data[pinyon_pkg::REQ_ROW_LSB +: pinyon_pkg::ROW_BITS]),
    .update_act(act_pick_q),
    .update_pre(row_cmd_q == pinyon_pkg::ROW_PRE),
    .update_prea(row_cmd_q == pinyon_pkg::ROW_PREA),
    .update_bank(pre_ref_bank_q),
    .leave(col_pick),
    .leave_q(col_fire_q),
    .valid(valid),
    .hit(hit),
    .hit_soon(hit_soon),
    .has_pred(has_pred),
    .released(released),
    .is_write(is_write),
    .line_ready(line_ready),
    .aged(aged),
    .bank_onehot(bank_onehot),
    .row(row),
    .line(line),
    .older_than(older_than),
    .issued_id(issued_id)
  );

  bank_state u_bank_state (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .row_cmd(row_cmd_q),
    .row_bank(row_bank_q),
    .pre_ref_bank(pre_ref_bank_q),
    .closing(closing_q),
    .row_addr(row_addr_q),
    .col_fire_q(col_fire_q),
    .col_write_q(col_write_q),
    .col_bank_q(col_bank_q),
    .col_group_q(col_group_q),
    .close_req_next(close_req_next),
    .bank_open(bank_open),
    .open_row(open_row),
    .close_req(close_req),
    .col_ok(col_ok),
    .group_ok(group_ok),
    .act_ok(act_ok),
    .ref_ok(ref_ok),
    .pre_ok(pre_ok),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .act_spacing_ok(act_spacing_ok)
  );

  refresh_ctrl u_refresh_ctrl (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .cfg_valid(cfg_valid),
    .sr_req(sr_req),
    .in_sr(in_sr),
    .fire_prea(fire_prea),
    .fire_sre(fire_sre),
    .fire_srx(fire_srx),
    .refreshed(row_cmd_q == pinyon_pkg::ROW_REFPB),
    .want_prea(want_prea),
    .want_srx(want_srx),
    .scheduling(scheduling),
    .entering(entering),
    .refresh_allowed(refresh_allowed),
    .running(running),
    .refresh_force(refresh_force),
    .refresh_owed(refresh_owed),
    .refresh_bank(refresh_bank)
  );

  selector #(.DEPTH(WINDOW_DEPTH)) u_selector (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .valid(valid),
    .hit(hit),
    .hit_soon(hit_soon),
    .has_pred(has_pred),
    .released(released),
    .is_write(is_write),
    .line_ready(line_ready),
    .aged(aged),
    .bank_onehot(bank_onehot),
    .row(row),
    .older_than(older_than),
    .bank_open(bank_open),
    .close_req(close_req),
    .col_ok(col_ok),
    .group_ok(group_ok),
    .act_ok(act_ok),
    .ref_ok(ref_ok),
    .pre_ok(pre_ok),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .act_spacing_ok(act_spacing_ok),
    .want_prea(want_prea),
    .want_srx(want_srx),
    .scheduling(scheduling),
    .entering(entering),
    .refresh_allowed(refresh_allowed),
    .refresh_force(refresh_force),
    .refresh_owed(refresh_owed),
    .refresh_bank(refresh_bank),
    .write_data_busy(write_data_busy),
    .alloc_valid(alloc_valid),
    .alloc_write(alloc_write),
    .alloc_line_ready(alloc_line_ready),
    .bind_valid(bind_valid),
    .col_pick(col_pick),
    .col_pick_q(col_pick_q),
    .col_fire_q(col_fire_q),
    .col_write_q(col_write_q),
    .col_bank_q(col_bank_q),
    .col_group_q(col_group_q),
    .fire_prea(fire_prea),
    .fire_sre(fire_sre),
    .fire_srx(fire_srx),
    .act_pick_q(act_pick_q),
    .row_cmd_q(row_cmd_q),
    .row_bank_q(row_bank_q),
    .pre_ref_bank_q(pre_ref_bank_q),
    .closing_q(closing_q),
    .row_addr_q(row_addr_q),
    .close_req_next(close_req_next)
  );

  cmd_encoder #(.DEPTH(WINDOW_DEPTH)) u_cmd_encoder (
    .clk(clk),
    .rst(rst),
    .system_reset(system_reset),
    .test_mode(test_mode),
    .write_latency(cfg.wl),
    .row_cmd_q(row_cmd_q),
    .row_bank_q(row_bank_q),
    .row_addr_q(row_addr_q),
    .col_fire_q(col_fire_q),
    .col_pick_q(col_pick_q),
    .col_write_q(col_write_q),
    .col_bank_q(col_bank_q),
    .picked_id(issued_id),
    .line(line),
    .queue_read_enable(queue_read_enable),
    .queue_read_address(queue_read_address),
    .queue_read_data(queue_read_data),
    .line_read_enable(line_read_enable),
    .line_read_address(line_read_address),
    .line_read_data(line_read_data),
    .line_release(line_release),
    .line_release_index(line_release_index),
    .write_data_busy(write_data_busy),
    .in_sr(in_sr),
    .phy_row_cmd(phy_row_cmd),
    .phy_row_bank(phy_row_bank),
    .phy_row_addr(phy_row_addr),
    .phy_col_cmd(phy_col_cmd),
    .phy_col_bank(phy_col_bank),
    .phy_col_addr(phy_col_addr),
    .phy_col_tag(phy_col_tag),
    .phy_wdata(phy_wdata),
    .phy_wdata_valid(phy_wdata_valid)
  );

  // memories
  queue_ram u_queue_ram (
    .clk(clk),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_write_data)
  );

  for (genvar q = 0; q < 4; q++) begin : g_line_ram
    line_ram u_line_ram (
      .clk(clk),
      .read_enable(line_read_enable),
      .read_address(line_read_address),
      .read_data(line_read_data[q*64 +: 64]),
      .write_enable(line_write_enable),
      .write_address(line_write_address),
      .write_data(line_write_data[q*64 +: 64])
    );
  end

endmodule
