package bench_pkg;

  import pinyon_pkg::*;

  localparam int NEVER = -1000000;
  localparam logic [7:0] LINE_EARLY = 8'hFF;

  // The bench sees an entry as waiting for the selector only from PICK_LAG cycles after it became
  // ready until PICK_LAG cycles before its command.
  localparam int PICK_LAG = 6;

  // selector pick to the command on the pins, cycles 2 to 5 of a row-hit read on an idle channel
  localparam int PICK_TO_PIN = 3;

  // WINDOW_DEPTH of pinyon_sched as built. The netlist keeps no parameter, so the bench holds its own copy.
  localparam int WINDOW_DEPTH = 32;

  // tag phases of the directed stream
  localparam logic [3:0] PHASE_BURST = 4'd2;
  localparam logic [3:0] PHASE_PAIR = 4'd3;
  localparam logic [3:0] PHASE_HOT = 4'd4;
  localparam logic [3:0] PHASE_AGED = 4'd6;
  localparam logic [3:0] PHASE_TURN_WRITE = 4'd8;
  localparam logic [3:0] PHASE_HIGH_WRITE = 4'd10;

  // stream entry fields
  localparam int ENTRY_DRAIN_BIT = 95;
  localparam int ENTRY_IDLE_LSB = 80;
  localparam int ENTRY_LINE_DELAY_LSB = 64;

  // ahb operation fields
  localparam logic [3:0] OP_TRANSFER = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_END = 4'd2;
  localparam logic [3:0] OP_RESET = 4'd3;

  localparam logic [11:0] ADDR_CTRL = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h044;

  function automatic logic [255:0] line_data(input int channel, input logic [31:0] tag);
    logic [255:0] data;
    logic [31:0] word;
    logic [31:0] seed;
    seed = tag ^ {channel[0], 31'b0};
    for (int j = 0; j < 8; j++) begin
      word = seed * 32'h9E3779B1 + 32'(j) * 32'h7F4A7C15;
      word = word ^ (word >> 16);
      data[32*j+:32] = word;
    end
    return data;
  endfunction

  function automatic timing_set_t min_set(input timing_set_t a, input timing_set_t b);
    timing_set_t result;
    result = a;
    result.t_rcd = (a.t_rcd < b.t_rcd) ? a.t_rcd : b.t_rcd;
    result.t_rp = (a.t_rp < b.t_rp) ? a.t_rp : b.t_rp;
    result.t_ras = (a.t_ras < b.t_ras) ? a.t_ras : b.t_ras;
    result.t_rrd = (a.t_rrd < b.t_rrd) ? a.t_rrd : b.t_rrd;
    result.t_faw = (a.t_faw < b.t_faw) ? a.t_faw : b.t_faw;
    result.t_ccd_l = (a.t_ccd_l < b.t_ccd_l) ? a.t_ccd_l : b.t_ccd_l;
    result.t_ccd_s = (a.t_ccd_s < b.t_ccd_s) ? a.t_ccd_s : b.t_ccd_s;
    result.t_rtw = (a.t_rtw < b.t_rtw) ? a.t_rtw : b.t_rtw;
    result.t_wtr = (a.t_wtr < b.t_wtr) ? a.t_wtr : b.t_wtr;
    result.t_rtp = (a.t_rtp < b.t_rtp) ? a.t_rtp : b.t_rtp;
    result.t_wr = (a.t_wr < b.t_wr) ? a.t_wr : b.t_wr;
    result.t_rfcpb = (a.t_rfcpb < b.t_rfcpb) ? a.t_rfcpb : b.t_rfcpb;
    result.t_xs = (a.t_xs < b.t_xs) ? a.t_xs : b.t_xs;
    result.t_ckesr = (a.t_ckesr < b.t_ckesr) ? a.t_ckesr : b.t_ckesr;
    result.t_refi = (a.t_refi > b.t_refi) ? a.t_refi : b.t_refi;
    result.postpone = (a.postpone > b.postpone) ? a.postpone : b.postpone;
    result.dir_hold = (a.dir_hold < b.dir_hold) ? a.dir_hold : b.dir_hold;
    return result;
  endfunction

  // the set as the block acts on it (Interface, Registers): timing fields of 0 act as 1, tRP, tRCD,
  // tRRD and tRFCpb below 2 act as 2, WL of 0 or 1 acts as 2 and a postponement limit of 0 as 1.
  // The policy fields are taken as written.
  function automatic logic [7:0] at_least_value(input logic [7:0] value, input logic [7:0] floor);
    return (value < floor) ? floor : value;
  endfunction

  function automatic timing_set_t acting_set(input timing_set_t raw);
    timing_set_t result;
    result = raw;
    result.t_rcd = at_least_value(raw.t_rcd, 8'd2);
    result.t_rp = at_least_value(raw.t_rp, 8'd2);
    result.t_ras = at_least_value(raw.t_ras, 8'd1);
    result.t_rrd = at_least_value(raw.t_rrd, 8'd2);
    result.t_faw = at_least_value(raw.t_faw, 8'd1);
    result.t_ccd_l = at_least_value(raw.t_ccd_l, 8'd1);
    result.t_ccd_s = at_least_value(raw.t_ccd_s, 8'd1);
    result.t_rtw = at_least_value(raw.t_rtw, 8'd1);
    result.t_wtr = at_least_value(raw.t_wtr, 8'd1);
    result.t_rtp = at_least_value(raw.t_rtp, 8'd1);
    result.t_wr = at_least_value(raw.t_wr, 8'd1);
    result.t_rfcpb = at_least_value(raw.t_rfcpb, 8'd2);
    result.t_xs = at_least_value(raw.t_xs, 8'd1);
    result.t_ckesr = at_least_value(raw.t_ckesr, 8'd1);
    result.wl = (raw.wl < 5'd2) ? 5'd2 : raw.wl;
    result.t_refi = (raw.t_refi == 16'd0) ? 16'd1 : raw.t_refi;
    result.postpone = (raw.postpone == 4'd0) ? 4'd1 : raw.postpone;
    return result;
  endfunction

  function automatic string row_name(input logic [2:0] command);
    case (command)
      ROW_NOP: return "NOP";
      ROW_ACT: return "ACT";
      ROW_PRE: return "PRE";
      ROW_PREA: return "PREA";
      ROW_REFPB: return "REFPB";
      ROW_SRE: return "SRE";
      ROW_SRX: return "SRX";
      default: return "code 7";
    endcase
  endfunction

endpackage
