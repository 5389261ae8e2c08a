module selector #(
  parameter int DEPTH = 48
) (
  input  logic clk,
  input  logic rst,
  input  pinyon_pkg::timing_set_t cfg,

  input  logic [DEPTH-1:0] valid,
  input  logic [DEPTH-1:0] hit,
  input  logic [DEPTH-1:0] hit_soon,
  input  logic [DEPTH-1:0] has_pred,
  input  logic [DEPTH-1:0] released,
  input  logic [DEPTH-1:0] is_write,
  input  logic [DEPTH-1:0] line_ready,
  input  logic [DEPTH-1:0] aged,
  input  logic [DEPTH*16-1:0] bank_onehot,
  input  logic [DEPTH*17-1:0] row,
  input  logic [DEPTH*DEPTH-1:0] older_than,

  input  logic [15:0] bank_open,
  input  logic [15:0] close_req,
  input  logic [15:0] col_ok,
  input  logic [3:0] group_ok,
  input  logic [15:0] act_ok,
  input  logic [15:0] ref_ok,
  input  logic [15:0] pre_ok,
  input  logic read_ok,
  input  logic write_ok,
  input  logic act_spacing_ok,

  input  logic want_prea,
  input  logic want_srx,
  input  logic scheduling,
  input  logic entering,
  input  logic refresh_allowed,
  input  logic refresh_force,
  input  logic refresh_owed,
  input  logic [15:0] refresh_bank,
  input  logic write_data_busy,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  logic alloc_line_ready,
  input  logic bind_valid,

  output logic [DEPTH-1:0] col_pick,
  output logic [DEPTH-1:0] col_pick_q,
  output logic col_fire_q,
  output logic col_write_q,
  output logic [15:0] col_bank_q,
  output logic [3:0] col_group_q,

  output logic fire_prea,
  output logic fire_sre,
  output logic fire_srx,
  output logic [DEPTH-1:0] act_pick_q,
  output logic [2:0] row_cmd_q,
  output logic [15:0] row_bank_q,
  output logic [15:0] pre_ref_bank_q,
  output logic [15:0] closing_q,
  output logic [16:0] row_addr_q,

  output logic [15:0] close_req_next
);

  import pinyon_pkg::*;

  logic [DEPTH-1:0] counted;
  logic [DEPTH-1:0] col_candidate;
  logic [DEPTH-1:0] act_base;
  logic [DEPTH-1:0] act_candidate;
  logic [DEPTH-1:0] act_pick;
  logic [15:0] col_bank;
  logic [3:0] col_group;
  logic [DEPTH*4-1:0] group_onehot;
  logic col_fire;
  logic [15:0] act_bank;
  logic [15:0] pre_bank;
  logic fire_act;
  logic fire_pre;
  logic fire_ref;
  logic [DEPTH-1:0] counted_hit;
  logic [DEPTH-1:0] hit_ahead;
  logic [DEPTH-1:0] aged_miss;
  logic [15:0] has_hit;
  logic [15:0] has_candidate;
  logic [15:0] aged_close;
  logic [15:0] pre_ref_bank;
  logic read_go;
  logic write_go;
  logic act_enable;
  logic act_any;

  logic direction;
  logic [6:0] reads_waiting;
  logic [6:0] writes_waiting;
  logic [7:0] hold_count;
  logic [7:0] other_wait;
  logic [7:0] dir_wait_length;
  logic above_high;
  logic below_low;
  logic reads_any;
  logic writes_any;
  logic current_any;
  logic other_any;
  logic switch_over;
  logic idle_take;
  logic direction_next;
  logic read_in;
  logic read_out;
  logic write_in;
  logic write_out;

  logic [15:0] pre_close;
  logic [15:0] pre_miss;
  logic [15:0] pre_request;
  logic close_any;
  logic miss_any;
  logic force_go;
  logic force_wait;
  logic opportunistic_go;
  logic sre_go;
  logic take_force;
  logic take_close;
  logic take_act;
  logic take_miss;
  logic take_opportunistic;
  logic [2:0] row_cmd;

  // writes without their line neither issue nor hold a bank
  assign counted = ~is_write | line_ready;

  // column candidates
  assign read_go = ~direction & read_ok;
  assign write_go = direction & write_ok;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic bank_col_ready;
    logic bank_act_ready;
    logic group_col_ready;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_onehot[i*4 + g] = |bank_onehot[i*16 + g*4 +: 4];
    end

    assign bank_col_ready = |(bank_onehot[i*16 +: 16] & col_ok);
    assign group_col_ready = |(group_onehot[i*4 +: 4] & group_ok);
    assign bank_act_ready = |(bank_onehot[i*16 +: 16] & act_ok);
    assign col_candidate[i] = valid[i] & hit[i] & ~has_pred[i] & bank_col_ready & group_col_ready & (is_write[i] ? (line_ready[i] & write_go) : read_go);
    assign act_base[i] = valid[i] & ~hit[i] & ~has_pred[i] & counted[i];
    assign act_candidate[i] = act_base[i] & bank_act_ready & act_enable;
  end

  oldest_select #(.DEPTH(DEPTH)) u_col_select (
    .candidate(col_candidate),
    .older_than(older_than),
    .older_found(),
    .oldest(col_pick)
  );

  assign col_fire = |col_candidate;

  always_comb begin
    col_bank = '0;
    col_group = '0;
    for (int i = 0; i < DEPTH; i++) begin
      col_bank = col_bank | (bank_onehot[i*16 +: 16] & {16{col_pick[i]}});
      col_group = col_group | (group_onehot[i*4 +: 4] & {4{col_pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_fire_q <= 1'b0;
    end else begin
      col_fire_q <= col_fire;
    end
  end

  always_ff @(posedge clk) begin
    col_pick_q <= col_pick;
    col_write_q <= direction;
    col_bank_q <= col_bank;
    col_group_q <= col_group;
  end

  // activate candidates
  assign act_enable = scheduling & act_spacing_ok;
  assign act_any = |act_candidate;

  oldest_select #(.DEPTH(DEPTH)) u_act_select (
    .candidate(act_candidate),
    .older_than(older_than),
    .older_found(),
    .oldest(act_pick)
  );

  // per-bank view of the window
  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [DEPTH-1:0] member;

    for (genvar i = 0; i < DEPTH; i++) begin : g_member
      assign member[i] = bank_onehot[i*16 + b];
    end

    assign has_hit[b] = |(member & valid & hit_soon);
    assign has_candidate[b] = |(member & act_base);
    assign aged_close[b] = bank_open[b] & ~closing_q[b] & (|(member & aged_miss));
  end

  // aged misses with no older waiting hit in the channel. the older hit is an entry that can issue: not a write
  // without its line, and with no older entry of its bank and row still waiting (released covers the cycle in
  // which its predecessor's column command lets it go)
  assign counted_hit = valid & hit_soon & counted & (~has_pred | released);

  oldest_select #(.DEPTH(DEPTH)) u_hit_age (
    .candidate(counted_hit),
    .older_than(older_than),
    .older_found(hit_ahead),
    .oldest()
  );

  // the miss is an entry with no older entry in its bank and row whose hit flag is neither set nor being
  // set (hit_soon covers hit and the release by a predecessor, act_pick_q the entry of last cycle's ACT)
  always_ff @(posedge clk) begin
    aged_miss <= valid & ~hit_soon & ~has_pred & ~act_pick_q & counted & aged & ~hit_ahead;
  end

  assign close_req_next = {16{entering}} | (refresh_force ? refresh_bank : 16'd0) | aged_close;

  // read and write direction
  assign read_in = alloc_valid & ~alloc_write;
  assign read_out = col_fire_q & ~col_write_q;
  assign write_in = alloc_valid & alloc_write & alloc_line_ready;
  assign write_out = col_fire_q & col_write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_waiting <= '0;
      writes_waiting <= '0;
    end else begin
      reads_waiting <= reads_waiting + 7'(read_in) - 7'(read_out);
      writes_waiting <= writes_waiting + 7'(write_in) + 7'(bind_valid) - 7'(write_out);
    end
  end

  assign reads_any = reads_waiting != 7'd0;
  assign writes_any = writes_waiting != 7'd0;
  assign current_any = direction ? writes_any : reads_any;
  assign other_any = direction ? reads_any : writes_any;
  assign dir_wait_length = (cfg.dir_wait == 8'd0) ? 8'd1 : cfg.dir_wait;
  assign above_high = writes_waiting >= 7'(cfg.write_high);
  assign below_low = writes_waiting <= 7'(cfg.write_low);

  always_comb begin
    switch_over = 1'b0;
    if (other_any && !current_any) begin
      switch_over = 1'b1;
    end else if (other_any && hold_count == 8'd0) begin
      switch_over = (other_wait >= dir_wait_length)
                  | (~direction & above_high)
                  | (direction & below_low);
    end
  end

  // an idle channel takes its direction from the request being allocated
  assign idle_take = ~reads_any & ~writes_any & alloc_valid & (~alloc_write | alloc_line_ready);
  assign direction_next = idle_take ? alloc_write : (direction ^ switch_over);

  always_ff @(posedge clk) begin
    if (rst) begin
      direction <= 1'b0;
      hold_count <= '0;
      other_wait <= '0;
    end else begin
      direction <= direction_next;
      if (direction_next != direction) begin
        hold_count <= cfg.dir_hold;
      end else if (hold_count != 8'd0) begin
        hold_count <= hold_count - 8'd1;
      end
      if (direction_next != direction || !other_any) begin
        other_wait <= '0;
      end else if (other_wait != 8'hff) begin
        other_wait <= other_wait + 8'd1;
      end
    end
  end

  // row command priority
  assign pre_close = close_req & pre_ok;
  assign pre_miss = scheduling ? (pre_ok & ~has_hit & has_candidate) : 16'd0;
  assign close_any = |pre_close;
  assign miss_any = |pre_miss;
  assign force_go = refresh_allowed & refresh_force & (|(refresh_bank & ref_ok));
  // a forced refresh whose bank is closed holds the ACT and PRE of other banks until its REFPB
  assign force_wait = refresh_allowed & refresh_force & (|(refresh_bank & ~bank_open));
  assign opportunistic_go = scheduling & refresh_owed & (|(refresh_bank & ref_ok & ~has_candidate));
  assign sre_go = entering & (&ref_ok) & ~write_data_busy;

  assign fire_prea = want_prea;
  assign fire_srx = want_srx;
  assign fire_sre = sre_go;
  assign take_force = force_go & ~sre_go;
  assign take_close = close_any & ~sre_go & ~force_go & ~force_wait;
  assign take_act = act_any & ~force_go & ~force_wait & ~close_any;
  assign take_miss = miss_any & ~force_go & ~force_wait & ~close_any & ~act_any;
  assign take_opportunistic = opportunistic_go & ~force_go & ~close_any & ~act_any & ~miss_any;

  assign fire_act = take_act;
  assign fire_pre = take_close | take_miss;
  assign fire_ref = take_force | take_opportunistic;

  assign pre_request = close_any ? pre_close : pre_miss;

  lowest_one #(.WIDTH(16)) u_pre_pick (
    .request(pre_request),
    .grant(pre_bank),
    .index(),
    .found()
  );

  always_comb begin
    pre_ref_bank = '0;
    if (fire_ref) begin
      pre_ref_bank = refresh_bank;
    end else if (fire_pre) begin
      pre_ref_bank = pre_bank;
    end
  end

  always_comb begin
    row_cmd = ROW_NOP;
    if (fire_prea) begin
      row_cmd = ROW_PREA;
    end else if (fire_srx) begin
      row_cmd = ROW_SRX;
    end else if (fire_sre) begin
      row_cmd = ROW_SRE;
    end else if (fire_ref) begin
      row_cmd = ROW_REFPB;
    end else if (fire_pre) begin
      row_cmd = ROW_PRE;
    end else if (fire_act) begin
      row_cmd = ROW_ACT;
    end
  end

  always_ff @(posedge clk) begin
    act_pick_q <= fire_act ? act_pick : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_cmd_q <= ROW_NOP;
    end else begin
      row_cmd_q <= row_cmd;
    end
  end

  always_ff @(posedge clk) begin
    pre_ref_bank_q <= pre_ref_bank;
  end

  // banks closed last cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      closing_q <= '0;
    end else begin
      closing_q <= ((row_cmd == ROW_PRE) ? pre_bank : 16'd0) | {16{row_cmd == ROW_PREA}};
    end
  end

  // bank and row of an ACT come from the registered pick, a cycle after the decision.
  // every mask that must act in that cycle uses pre_ref_bank_q or the ACT command alone.
  always_comb begin
    act_bank = '0;
    row_addr_q = '0;
    for (int i = 0; i < DEPTH; i++) begin
      act_bank = act_bank | (bank_onehot[i*16 +: 16] & {16{act_pick_q[i]}});
      row_addr_q = row_addr_q | (row[i*17 +: 17] & {17{act_pick_q[i]}});
    end
  end

  assign row_bank_q = pre_ref_bank_q | act_bank;

endmodule
