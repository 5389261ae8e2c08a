module refresh_ctrl (
  input  logic clk,
  input  logic rst,
  input  pinyon_pkg::timing_set_t cfg,
  input  logic cfg_valid,
  input  logic sr_req,
  input  logic in_sr,

  input  logic fire_prea,
  input  logic fire_sre,
  input  logic fire_srx,
  input  logic refreshed,

  output logic want_prea,
  output logic want_srx,
  output logic scheduling,
  output logic entering,
  output logic refresh_allowed,
  output logic running,
  output logic refresh_force,
  output logic refresh_owed,
  output logic [15:0] refresh_bank
);

  typedef enum logic [2:0] {
    MODE_INIT,
    MODE_START,
    MODE_RUN,
    MODE_ENTER,
    MODE_SELF,
    MODE_EXIT,
    MODE_WAKE
  } mode_t;

  mode_t mode;
  mode_t mode_next;
  logic [7:0] settle_count;
  logic loaded;
  logic [7:0] startup_wait;
  logic [7:0] self_count;
  logic [15:0] interval_count;
  logic [15:0] interval_last;
  logic interval_end;
  logic counting;
  logic [4:0] owed;
  logic [4:0] limit;

  // channel mode
  always_comb begin
    mode_next = mode;
    case (mode)
      MODE_INIT: begin
        if (fire_prea) begin
          mode_next = MODE_START;
        end else if (fire_srx) begin
          mode_next = MODE_WAKE;
        end
      end
      MODE_WAKE: begin
        if (fire_prea) begin
          mode_next = MODE_START;
        end
      end
      MODE_START, MODE_EXIT: begin
        if (settle_count == 8'd0) begin
          mode_next = MODE_RUN;
        end
      end
      MODE_RUN: begin
        if (sr_req) begin
          mode_next = MODE_ENTER;
        end
      end
      MODE_ENTER: begin
        if (fire_sre) begin
          mode_next = MODE_SELF;
        end else if (!sr_req) begin
          mode_next = MODE_RUN;
        end
      end
      MODE_SELF: begin
        if (fire_srx) begin
          mode_next = MODE_EXIT;
        end
      end
      default: begin
        mode_next = MODE_INIT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_INIT;
      running <= 1'b0;
    end else begin
      mode <= mode_next;
      running <= (mode_next == MODE_RUN) | (mode_next == MODE_ENTER);
    end
  end

  // a core reset can fall just after an SRX, ACT, RD, WR or REFPB reached the pins, and it clears the bank
  // state's spacing timers, so the first PREA after the load waits the largest of tXS, tRAS, tRTP, tWR and
  // tRFCpb (its own rules) and of tRRD, tFAW, tCCD_L, tCCD_S, tRTW and tWTR (those of the first ACT and
  // column command, which follow the PREA).
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
    end else begin
      loaded <= cfg_valid;
    end
  end

  // a tree of four compare levels, since a chain of ten misses the cycle
  function automatic logic [7:0] larger(input logic [7:0] first, input logic [7:0] second);
    return (first > second) ? first : second;
  endfunction

  assign startup_wait = larger(larger(larger(cfg.t_xs, cfg.t_ras), larger(cfg.t_rtp, cfg.t_wr)),
                               larger(larger(larger(cfg.t_rfcpb, cfg.t_rrd), larger(cfg.t_faw, cfg.t_ccd_l)),
                                      larger(larger(cfg.t_ccd_s, cfg.t_rtw), cfg.t_wtr)));

  // tRP after PREA and tXS after SRX, counted from the decision cycle. the pin pipeline delays every later command by the same three cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= '0;
    end else if (fire_prea) begin
      settle_count <= cfg.t_rp;
    end else if (fire_srx) begin
      settle_count <= cfg.t_xs;
    end else if ((mode == MODE_INIT) && cfg_valid && !loaded) begin
      settle_count <= startup_wait;
    end else if (settle_count != 8'd0) begin
      settle_count <= settle_count - 8'd1;
    end
  end

  // cycles since SRE
  always_ff @(posedge clk) begin
    if (rst) begin
      self_count <= '0;
    end else if (fire_sre) begin
      self_count <= 8'd1;
    end else if (self_count != 8'hff) begin
      self_count <= self_count + 8'd1;
    end
  end

  // a channel that a core reset left in self-refresh leaves it first, and sends PREA tXS after SRX.
  // tCKESR is counted again from the end of the reset.
  assign want_prea = cfg_valid & loaded & (settle_count == 8'd0) & (((mode == MODE_INIT) & ~in_sr) | (mode == MODE_WAKE));
  assign want_srx = (((mode == MODE_SELF) & ~sr_req) | ((mode == MODE_INIT) & in_sr & cfg_valid)) & (self_count >= cfg.t_ckesr);
  assign scheduling = mode == MODE_RUN;
  assign entering = mode == MODE_ENTER;
  assign refresh_allowed = (mode == MODE_RUN) | (mode == MODE_ENTER);

  // refresh interval
  assign counting = (mode != MODE_INIT) & (mode != MODE_SELF);
  assign interval_last = (cfg.t_refi == 16'd0) ? 16'd0 : cfg.t_refi - 16'd1;
  assign interval_end = counting & (interval_count == interval_last);

  always_ff @(posedge clk) begin
    if (rst || fire_prea || fire_srx || !counting || interval_end) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // owed refreshes
  // the count and the bank in turn follow the REFPB a cycle after its decision, off the row decision path.
  // the bank state masks the refreshed bank in that cycle, so the stale values cannot refresh twice.
  assign limit = (cfg.postpone == 4'd0) ? 5'd1 : 5'(cfg.postpone);

  always_ff @(posedge clk) begin
    if (rst || fire_sre) begin
      owed <= '0;
    end else begin
      owed <= owed + 5'(interval_end) - 5'(refreshed);
    end
  end

  assign refresh_force = owed >= limit;
  assign refresh_owed = owed != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_bank <= 16'd1;
    end else if (refreshed) begin
      refresh_bank <= {refresh_bank[14:0], refresh_bank[15]};
    end
  end

endmodule
