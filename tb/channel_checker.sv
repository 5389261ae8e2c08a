module channel_checker
  import pinyon_pkg::*;
  import bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input logic sample_clk,
  input logic core_rst_n,
  input logic hresetn,
  input logic req_valid,
  input logic req_ready,
  input logic [63:0] req_data,
  input logic wd_valid,
  input logic wd_ready,
  input logic [255:0] wd_data,
  input logic [2:0] row_cmd,
  input logic [3:0] row_bank,
  input logic [16:0] row_addr,
  input logic [1:0] col_cmd,
  input logic [3:0] col_bank,
  input logic [8:0] col_addr,
  input logic [31:0] col_tag,
  input logic [255:0] wdata,
  input logic wdata_valid,
  input logic rate_lo,
  input timing_set_t pending_set,
  input timing_set_t pending_low_set,
  input timing_set_t alternate_set,
  input logic alternate_valid,
  input int wait_limit
);

  // Outputs are judged only once a reset has lasted its specified minimum length, because ck_core
  // may stop while the clock switch changes source and the outputs then hold their last values.
  localparam real RESET_SETTLE_NS = 34.2;
  // the bench does not know which cycle of the startup PREA or SRX starts the refresh interval
  localparam int REFRESH_SLACK = 4;
  // an entry counts as a hit older than a miss only once its row, line and predecessors have been
  // settled for this long, so that the selector's view of it cannot lag the pins
  localparam int HIT_SETTLE = 2 * PICK_LAG + 2;

  typedef struct {
    logic [63:0] word;
    int arrival;
    int arrival_order;
    int write_index;
    int ready;
    int wait_from;
    bit reported;
  } request_record_t;

  typedef struct {
    int cycle;
    logic [2:0] command;
    logic [3:0] bank;
    logic [16:0] row;
    int earliest;
  } row_record_t;

  typedef struct {
    int cycle;
    logic [3:0] bank;
    logic [31:0] tag;
  } precharge_record_t;

  typedef struct {
    int due;
    int alternate_due;
    logic [255:0] data;
    logic [31:0] tag;
  } wdata_expect_t;

  int cycle;
  int error_count;
  int printed;
  int print_limit;
  real reset_start;
  bit in_reset;
  bit startup;
  bit prea_seen;
  int prea_cycle;

  // The DRAM keeps its self-refresh state and rate across a core reset, so a channel that was in
  // self-refresh owes SRX before its startup PREA. dram_known is 0 until the power-on reset ends.
  bit dram_known;
  bit srx_first;
  bit srx_seen;
  int reset_end;

  // hresetn low during a core reset makes a system reset, which also resets the DRAM
  bit system_reset;

  timing_set_t active_set;
  timing_set_t rule;
  bit alternate_live;
  bit resolved_alternate;

  request_record_t waiting[$];
  int arrival_order;
  int writes_accepted;
  int lines_accepted;
  int lines_released;
  logic [255:0] line_store[int];
  wdata_expect_t wdata_expected[$];

  // command log for the directed checks, with the first cycle that the timing rules allowed
  row_record_t row_log[$];
  int arrival_at[logic [31:0]];
  int column_at[logic [31:0]];
  int column_earliest[logic [31:0]];
  logic [63:0] word_of[logic [31:0]];

  // PREs over a waiting hit that only self-refresh entry can explain, and the last column command
  // to each bank and row
  precharge_record_t unexplained_pre[$];
  int last_row_column[logic [20:0]];

  // figures and counters read by the test sequences
  int requests_served;
  int max_outstanding;
  int max_lines_held;
  int column_commands;
  int owed_peak;

  // bank state and command history
  bit bank_open[BANKS];
  logic [16:0] open_row[BANKS];
  int last_act[BANKS];
  int last_pre[BANKS];
  int last_refpb[BANKS];
  int last_read[BANKS];
  int last_write[BANKS];
  int last_group_column[GROUPS];
  int last_column;
  int last_any_read;
  int last_any_write;
  int last_any_pre;
  int last_any_refpb;
  int act_history[4];
  int last_sre;
  int last_srx;
  logic sre_rate_lo;
  bit self_refresh;
  int sre_count;
  int srx_count;

  // refresh account
  bit refresh_running;
  int refresh_start;
  int refresh_early_start;
  int refresh_paid;
  int next_refresh_bank;

  // direction
  int previous_type;
  int last_of_type[2];
  int issued_ready[2][$];
  int issued_at[2][$];

  // After a core reset with the DRAM in self-refresh both SRX and the startup PREA may start the
  // refresh count, so a REFPB is judged from the earlier and the postponement limit from the later.
  function automatic int owed_at(input int when, input bit from_early = 0);
    int start;
    start = from_early ? refresh_early_start : refresh_start;
    if (!refresh_running || when < start) begin
      return 0;
    end
    return (when - start) / int'(rule.t_refi) - refresh_paid;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (printed < print_limit) begin
      printed++;
      $display("ERROR ch%0d cycle %0d (%0t): %0s", CHANNEL, cycle, $realtime, message);
    end
  endtask

  // a few more messages for each case of a run
  task automatic new_case();
    print_limit = printed + 10;
  endtask

  function automatic int later(input int earliest, input int then, input int limit);
    if (then != NEVER && then + limit > earliest) begin
      return then + limit;
    end
    return earliest;
  endfunction

  // From P of a switch to low rate the bench counts ck_lo cycles, while ck_core still runs at least
  // 8 ck_hi cycles, so a tCKESR that spans the switch is credited with 4 cycles.
  function automatic int ckesr_credit();
    return (sre_rate_lo === 1'b0 && rate_lo === 1'b1) ? 4 : 0;
  endfunction

  // cycles from the last ACT of a bank to the PRE of that bank after it (NEVER without one), and
  // whether that PRE's first legal cycle was the ACT's cycle plus 6
  function automatic int pre_after_act(input int bank, output bit floor_binds);
    int act;
    int spacing;
    act = NEVER;
    spacing = NEVER;
    floor_binds = 0;
    foreach (row_log[i]) begin
      if (row_log[i].bank == 4'(bank) && row_log[i].command == ROW_ACT) begin
        act = row_log[i].cycle;
      end else if (row_log[i].bank == 4'(bank) && row_log[i].command == ROW_PRE && act != NEVER) begin
        spacing = row_log[i].cycle - act;
        floor_binds = row_log[i].earliest == act + 6;
      end
    end
    return spacing;
  endfunction

  // ACT to PRE of a bank: the larger of tRAS and 6 cycles
  function automatic int ras_limit();
    return (rule.t_ras > 8'd6) ? int'(rule.t_ras) : 6;
  endfunction

  task automatic at_least(input int then, input int limit, input string rule_name, input string what);
    if (then != NEVER && cycle - then < limit) begin
      fail($sformatf("%0s: %0s %0d cycles after, limit %0d", rule_name, what, cycle - then, limit));
    end
  endtask

  task automatic clear_dram_state();
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 0;
      open_row[b] = '0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_refpb[b] = NEVER;
      last_read[b] = NEVER;
      last_write[b] = NEVER;
    end
    for (int g = 0; g < GROUPS; g++) begin
      last_group_column[g] = NEVER;
    end
    for (int i = 0; i < 4; i++) begin
      act_history[i] = NEVER;
    end
    last_column = NEVER;
    last_any_read = NEVER;
    last_any_write = NEVER;
    last_any_pre = NEVER;
    last_any_refpb = NEVER;
    self_refresh = 0;
    last_sre = NEVER;
    last_srx = NEVER;
  endtask

  // The block forgets its requests and its refresh count at a core reset. The DRAM keeps its open
  // banks, its command history and its self-refresh state.
  task automatic clear_state();
    waiting.delete();
    row_log.delete();
    arrival_at.delete();
    column_at.delete();
    column_earliest.delete();
    word_of.delete();
    unexplained_pre.delete();
    last_row_column.delete();
    line_store.delete();
    wdata_expected.delete();
    arrival_order = 0;
    writes_accepted = 0;
    lines_accepted = 0;
    lines_released = 0;
    refresh_running = 0;
    refresh_paid = 0;
    next_refresh_bank = 0;
    previous_type = -1;
    for (int t = 0; t < 2; t++) begin
      last_of_type[t] = NEVER;
      issued_ready[t].delete();
      issued_at[t].delete();
    end
    prea_seen = 0;
    prea_cycle = NEVER;
    srx_first = 0;
    srx_seen = 0;
    startup = 1;
  endtask

  initial begin
    cycle = 0;
    error_count = 0;
    printed = 0;
    print_limit = 30;
    in_reset = 0;
    dram_known = 0;
    system_reset = 0;
    requests_served = 0;
    max_outstanding = 0;
    max_lines_held = 0;
    column_commands = 0;
    owed_peak = 0;
    sre_count = 0;
    srx_count = 0;
    resolved_alternate = 0;
    alternate_live = 0;
    clear_dram_state();
    clear_state();
  end

  function automatic bit idle();
    return waiting.size() == 0 && wdata_expected.size() == 0;
  endfunction

  function automatic int outstanding();
    return waiting.size();
  endfunction

  function automatic int lines_held();
    return lines_accepted - lines_released;
  endfunction

  task automatic take_request();
    request_record_t record;
    record.word = req_data;
    record.arrival = cycle;
    record.arrival_order = arrival_order;
    record.write_index = -1;
    record.ready = cycle;
    record.wait_from = cycle;
    record.reported = 0;
    arrival_order++;
    arrival_at[req_data[31:0]] = cycle;
    word_of[req_data[31:0]] = req_data;
    if (req_data[REQ_WRITE_BIT]) begin
      record.write_index = writes_accepted;
      writes_accepted++;
      if (!line_store.exists(record.write_index)) begin
        record.ready = NEVER;
      end
    end
    foreach (waiting[i]) begin
      if (waiting[i].word[31:0] == req_data[31:0]) begin
        fail($sformatf("bench: tag %h sent twice", req_data[31:0]));
      end
    end
    waiting.push_back(record);
    if (held_by_line(waiting.size() - 1)) begin
      waiting[waiting.size()-1].wait_from = NEVER;
    end
    if (waiting.size() > QUEUE_SLOTS) begin
      fail($sformatf("capacity: %0d requests held, the queue has %0d slots", waiting.size(), QUEUE_SLOTS));
    end
    if (waiting.size() > max_outstanding) begin
      max_outstanding = waiting.size();
    end
  endtask

  task automatic take_line();
    foreach (waiting[i]) begin
      if (waiting[i].write_index == lines_accepted) begin
        waiting[i].ready = cycle;
      end
    end
    foreach (waiting[i]) begin
      if (waiting[i].wait_from == NEVER && !held_by_line(i)) begin
        waiting[i].wait_from = cycle;
      end
    end
    line_store[lines_accepted] = wd_data;
    lines_accepted++;
    if (lines_held() > LINE_SLOTS) begin
      fail($sformatf("capacity: %0d lines held, the block has %0d", lines_held(), LINE_SLOTS));
    end
    if (lines_held() > max_lines_held) begin
      max_lines_held = lines_held();
    end
  endtask

  task automatic check_fields();
    if (row_cmd == 3'd7) begin
      fail("row bus: code 7 driven");
    end
    if (row_cmd == ROW_NOP && (row_bank != 0 || row_addr != 0)) begin
      fail("row bus: NOP with nonzero fields");
    end
    if (row_cmd != ROW_NOP && row_cmd != ROW_ACT && row_addr != 0) begin
      fail($sformatf("row bus: %0s with nonzero address", row_name(row_cmd)));
    end
    if ((row_cmd == ROW_PREA || row_cmd == ROW_SRE || row_cmd == ROW_SRX) && row_bank != 0) begin
      fail($sformatf("row bus: %0s with nonzero bank", row_name(row_cmd)));
    end
    if (col_cmd == COL_NOP && (col_bank != 0 || col_addr != 0 || col_tag != 0)) begin
      fail("column bus: NOP with nonzero fields");
    end
  endtask

  function automatic logic [3:0] bank_of(input int index);
    return waiting[index].word[REQ_BANK_LSB+:BANK_BITS];
  endfunction

  function automatic logic [16:0] row_of(input int index);
    return waiting[index].word[REQ_ROW_LSB+:ROW_BITS];
  endfunction

  // waiting entry that hits its open row with its line, no predecessor and an ACT that the selector has seen
  function automatic bit settled_hit(input int index);
    logic [3:0] bank;
    logic [16:0] row;
    bank = bank_of(index);
    row = row_of(index);
    if (!bank_open[bank] || open_row[bank] != row || last_act[bank] + HIT_SETTLE > cycle) begin
      return 0;
    end
    if (waiting[index].ready == NEVER || waiting[index].ready + HIT_SETTLE > cycle) begin
      return 0;
    end
    if (last_row_column.exists({bank, row}) && last_row_column[{bank, row}] + HIT_SETTLE > cycle) begin
      return 0;
    end
    for (int i = 0; i < index; i++) begin
      if (bank_of(i) == bank && row_of(i) == row) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A row miss to the bank that has waited miss_age cycles and has its line, with no settled hit
  // older than it in the channel, may have raised a close request.
  function automatic bit aged_miss_waits(input logic [3:0] bank);
    bit hit_ahead;
    hit_ahead = 0;
    foreach (waiting[i]) begin
      if (!hit_ahead && bank_of(i) == bank && row_of(i) != open_row[bank] && waiting[i].ready != NEVER
          && waiting[i].arrival + int'(rule.miss_age) <= cycle) begin
        return 1;
      end
      hit_ahead |= settled_hit(i);
    end
    return 0;
  endfunction

  function automatic bit refresh_may_force(input logic [3:0] bank);
    return bank == next_refresh_bank[3:0] && owed_at(cycle + REFRESH_SLACK, 1) >= int'(rule.postpone);
  endfunction

  // A PRE over a waiting hit needs a close request. One from a forced refresh or an aged miss is
  // credited whenever it may have been due. A channel entering self-refresh closes its banks and
  // opens none, so a PRE that only self-refresh entry can explain is judged by what follows it.
  task automatic check_precharge_hit();
    precharge_record_t record;
    int hit;
    hit = -1;
    foreach (waiting[i]) begin
      if (hit < 0 && bank_of(i) == row_bank && row_of(i) == open_row[row_bank]
          && waiting[i].arrival + PICK_LAG <= cycle) begin
        hit = i;
      end
    end
    if (hit < 0 || refresh_may_force(row_bank) || aged_miss_waits(row_bank)) begin
      return;
    end
    record.cycle = cycle;
    record.bank = row_bank;
    record.tag = waiting[hit].word[31:0];
    unexplained_pre.push_back(record);
  endtask

  task automatic settle_precharges(input string what);
    foreach (unexplained_pre[i]) begin
      fail($sformatf("close request: PRE of bank %0d in cycle %0d over tag %h, no aged miss or forced refresh, %0s",
                     unexplained_pre[i].bank, unexplained_pre[i].cycle, unexplained_pre[i].tag, what));
    end
    unexplained_pre.delete();
  endtask

  task automatic finish_checks();
    settle_precharges("and no SRE by the end of the run");
  endtask

  // A write without its line holds back itself and every later request to its bank and row, so
  // their wait bound counts from the line's arrival.
  function automatic bit held_by_line(input int index);
    for (int i = 0; i <= index; i++) begin
      if (waiting[i].ready == NEVER && bank_of(i) == bank_of(index) && row_of(i) == row_of(index)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic check_column();
    int index;
    int earliest;
    logic [63:0] word;
    logic [1:0] expected_command;
    earliest = NEVER;
    earliest = later(earliest, last_act[col_bank], int'(rule.t_rcd));
    earliest = later(earliest, last_group_column[col_bank[3:2]], int'(rule.t_ccd_l));
    earliest = later(earliest, last_column, int'(rule.t_ccd_s));
    earliest = later(earliest, col_cmd == COL_WR ? last_any_read : last_any_write,
                     int'(col_cmd == COL_WR ? rule.t_rtw : rule.t_wtr));
    column_at[col_tag] = cycle;
    column_earliest[col_tag] = earliest;
    settle_precharges("then a column command before any SRE");
    if (self_refresh) begin
      fail("self-refresh: column command between SRE and SRX");
    end
    if (!bank_open[col_bank]) begin
      fail($sformatf("bank state: column command to closed bank %0d", col_bank));
    end
    at_least(last_act[col_bank], rule.t_rcd, "tRCD", "column command after ACT");
    at_least(last_group_column[col_bank[3:2]], rule.t_ccd_l, "tCCD_L", "column command in the group");
    at_least(last_column, rule.t_ccd_s, "tCCD_S", "column command");
    if (col_cmd == COL_WR) begin
      at_least(last_any_read, rule.t_rtw, "tRTW", "WR after a read");
    end else begin
      at_least(last_any_write, rule.t_wtr, "tWTR", "read after WR");
    end

    // scoreboard
    index = -1;
    foreach (waiting[i]) begin
      if (index < 0 && waiting[i].word[31:0] == col_tag) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("scoreboard: column command with unknown tag %h", col_tag));
      return;
    end
    word = waiting[index].word;
    expected_command = word[REQ_WRITE_BIT] ? COL_WR : (word[REQ_SEV_BIT] ? COL_RDS : COL_RD);
    if (col_cmd != expected_command) begin
      fail($sformatf("scoreboard: tag %h issued as command %0d, expected %0d", col_tag, col_cmd, expected_command));
    end
    if (col_bank != word[REQ_BANK_LSB+:BANK_BITS] || col_addr != word[REQ_COL_LSB+:COL_BITS]) begin
      fail($sformatf("scoreboard: tag %h issued to bank %0d column %0d, requested bank %0d column %0d",
                     col_tag, col_bank, col_addr, word[REQ_BANK_LSB+:BANK_BITS], word[REQ_COL_LSB+:COL_BITS]));
    end
    if (bank_open[col_bank] && open_row[col_bank] != word[REQ_ROW_LSB+:ROW_BITS]) begin
      fail($sformatf("scoreboard: tag %h for row %h issued while row %h is open",
                     col_tag, word[REQ_ROW_LSB+:ROW_BITS], open_row[col_bank]));
    end
    for (int i = 0; i < index; i++) begin
      if (waiting[i].word[REQ_BANK_LSB+:BANK_BITS] == word[REQ_BANK_LSB+:BANK_BITS]
          && waiting[i].word[REQ_ROW_LSB+:ROW_BITS] == word[REQ_ROW_LSB+:ROW_BITS]) begin
        fail($sformatf("order: tag %h issued ahead of older tag %h to the same bank and row",
                       col_tag, waiting[i].word[31:0]));
        break;
      end
    end
    if (word[REQ_WRITE_BIT]) begin
      int write_index;
      wdata_expect_t expect_entry;
      write_index = waiting[index].write_index;
      if (!line_store.exists(write_index)) begin
        fail($sformatf("binding: WR of tag %h before its line (write %0d) arrived", col_tag, write_index));
      end else begin
        expect_entry.data = line_store[write_index];
        line_store.delete(write_index);
        lines_released++;
        expect_entry.tag = col_tag;
        expect_entry.due = cycle + int'(acting_set(active_set).wl);
        expect_entry.alternate_due = alternate_live ? cycle + int'(acting_set(alternate_set).wl)
                                                    : expect_entry.due;
        wdata_expected.push_back(expect_entry);
      end
    end
    check_direction(word, waiting[index].ready);
    last_row_column[{col_bank, word[REQ_ROW_LSB+:ROW_BITS]}] = cycle;
    waiting.delete(index);
    requests_served++;
    column_commands++;
  endtask

  task automatic check_row();
    row_record_t record;
    record.cycle = cycle;
    record.command = row_cmd;
    record.bank = row_bank;
    record.row = row_addr;
    record.earliest = NEVER;
    if (row_cmd == ROW_ACT) begin
      record.earliest = later(record.earliest, last_pre[row_bank], int'(rule.t_rp));
      record.earliest = later(record.earliest, last_refpb[row_bank], int'(rule.t_rfcpb));
      record.earliest = later(record.earliest, act_history[0], int'(rule.t_rrd));
      record.earliest = later(record.earliest, act_history[3], int'(rule.t_faw));
      record.earliest = later(record.earliest, last_srx, int'(rule.t_xs));
    end else if (row_cmd == ROW_PRE) begin
      record.earliest = later(record.earliest, last_act[row_bank], ras_limit());
      record.earliest = later(record.earliest, last_read[row_bank], int'(rule.t_rtp));
      record.earliest = later(record.earliest, last_write[row_bank], int'(rule.t_wr));
    end
    row_log.push_back(record);
    if (self_refresh && row_cmd != ROW_SRX) begin
      if (row_cmd == ROW_PREA) begin
        fail("self-refresh: PREA to a DRAM in self-refresh");
      end else begin
        fail($sformatf("self-refresh: %0s between SRE and SRX", row_name(row_cmd)));
      end
      // take the DRAM as out of self-refresh from here, so that one fault is reported once
      self_refresh = 0;
    end
    case (row_cmd)
      ROW_ACT: begin
        settle_precharges("then an ACT before any SRE");
        if (bank_open[row_bank]) begin
          fail($sformatf("bank state: ACT to open bank %0d", row_bank));
        end
        at_least(last_pre[row_bank], rule.t_rp, "tRP", "ACT after precharge");
        at_least(last_refpb[row_bank], rule.t_rfcpb, "tRFCpb", "ACT after REFPB");
        at_least(act_history[0], rule.t_rrd, "tRRD", "ACT after ACT");
        at_least(act_history[3], rule.t_faw, "tFAW", "ACT after the fourth ACT back");
        at_least(last_srx, rule.t_xs, "tXS", "ACT after SRX");
      end
      ROW_PRE, ROW_PREA: begin
        if (row_cmd == ROW_PREA) begin
          at_least(last_srx, rule.t_xs, "tXS", "PREA after SRX");
          // after a core reset in self-refresh the startup PREA comes tXS + 1 cycles after the SRX
          // (Interface, Resets), by the set that the load after the reset delivered
          if (startup && srx_seen && !prea_seen && cycle - last_srx != int'(acting_set(active_set).t_xs) + 1
              && !(alternate_live && cycle - last_srx == int'(acting_set(alternate_set).t_xs) + 1)) begin
            fail($sformatf("reset: startup PREA %0d cycles after the SRX, tXS %0d, expected tXS + 1", cycle - last_srx,
                           acting_set(active_set).t_xs));
          end
        end
        if (row_cmd == ROW_PRE && !bank_open[row_bank]) begin
          fail($sformatf("bank state: PRE to closed bank %0d", row_bank));
        end
        if (row_cmd == ROW_PRE && bank_open[row_bank]) begin
          check_precharge_hit();
        end
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b] && (row_cmd == ROW_PREA || b == row_bank)) begin
            // a PRE follows the bank's ACT by at least the larger of tRAS and 6 cycles (Interface, Scheduling)
            at_least(last_act[b], (row_cmd == ROW_PRE) ? ras_limit() : int'(rule.t_ras), "tRAS",
                     $sformatf("%0s of bank %0d after ACT", row_name(row_cmd), b));
            at_least(last_read[b], rule.t_rtp, "tRTP", $sformatf("%0s of bank %0d after a read", row_name(row_cmd), b));
            at_least(last_write[b], rule.t_wr, "tWR", $sformatf("%0s of bank %0d after WR", row_name(row_cmd), b));
          end
        end
      end
      ROW_REFPB: begin
        if (bank_open[row_bank]) begin
          fail($sformatf("bank state: REFPB to open bank %0d", row_bank));
        end
        at_least(last_pre[row_bank], rule.t_rp, "tRP", "REFPB after precharge");
        at_least(last_refpb[row_bank], rule.t_rfcpb, "tRFCpb", "REFPB after REFPB");
        at_least(last_srx, rule.t_xs, "tXS", "REFPB after SRX");
        if (row_bank != next_refresh_bank[3:0]) begin
          fail($sformatf("refresh: REFPB to bank %0d, bank %0d is next in turn", row_bank, next_refresh_bank));
        end
        if (owed_at(cycle + REFRESH_SLACK, 1) < 1) begin
          fail("refresh: REFPB with no refresh owed");
        end
      end
      ROW_SRE: begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b]) begin
            fail($sformatf("bank state: SRE with bank %0d open", b));
          end
        end
        at_least(last_any_pre, rule.t_rp, "tRP", "SRE after precharge");
        at_least(last_any_refpb, rule.t_rfcpb, "tRFCpb", "SRE after REFPB");
      end
      ROW_SRX: begin
        if (!self_refresh) begin
          fail("self-refresh: SRX outside self-refresh");
        end
        // The sequence loads the new set before SRX, so SRX keeps the new set's tCKESR. After a
        // core reset the set is the one loaded for the rate that was kept.
        at_least(last_sre, int'(acting_set(startup ? active_set : pending_set).t_ckesr) - ckesr_credit(), "tCKESR",
                 "SRX after SRE");
        if (startup) begin
          at_least(reset_end, int'(acting_set(active_set).t_ckesr) - ckesr_credit(), "tCKESR",
                   "SRX after the end of the core reset");
        end
      end
      default: ;
    endcase
  endtask

  task automatic apply_column();
    if (col_cmd == COL_WR) begin
      last_write[col_bank] = cycle;
      last_any_write = cycle;
    end else begin
      last_read[col_bank] = cycle;
      last_any_read = cycle;
    end
    last_group_column[col_bank[3:2]] = cycle;
    last_column = cycle;
  endtask

  task automatic apply_dram_row();
    case (row_cmd)
      ROW_ACT: begin
        bank_open[row_bank] = 1;
        open_row[row_bank] = row_addr;
        last_act[row_bank] = cycle;
        act_history[3] = act_history[2];
        act_history[2] = act_history[1];
        act_history[1] = act_history[0];
        act_history[0] = cycle;
      end
      ROW_PRE: begin
        bank_open[row_bank] = 0;
        last_pre[row_bank] = cycle;
        last_any_pre = cycle;
      end
      ROW_PREA: begin
        for (int b = 0; b < BANKS; b++) begin
          bank_open[b] = 0;
          last_pre[b] = cycle;
        end
        last_any_pre = cycle;
      end
      ROW_REFPB: begin
        last_refpb[row_bank] = cycle;
        last_any_refpb = cycle;
      end
      ROW_SRE: begin
        self_refresh = 1;
        last_sre = cycle;
        sre_rate_lo = rate_lo;
        sre_count++;
      end
      ROW_SRX: begin
        self_refresh = 0;
        last_srx = cycle;
        srx_count++;
      end
      default: ;
    endcase
  endtask

  task automatic apply_row();
    apply_dram_row();
    case (row_cmd)
      ROW_PREA: begin
        if (!prea_seen) begin
          prea_seen = 1;
          prea_cycle = cycle;
          if (!refresh_running) begin
            refresh_early_start = cycle;
          end
          refresh_running = 1;
          refresh_start = cycle;
          refresh_paid = 0;
        end
      end
      ROW_REFPB: begin
        refresh_paid++;
        next_refresh_bank = (next_refresh_bank + 1) % BANKS;
      end
      ROW_SRE: begin
        refresh_running = 0;
        refresh_paid = 0;
        unexplained_pre.delete();
      end
      ROW_SRX: begin
        refresh_running = 1;
        refresh_start = cycle;
        refresh_early_start = cycle;
        refresh_paid = 0;
        if (startup) begin
          srx_seen = 1;
        end else begin
          active_set = pending_set;
          alternate_live = 0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic check_wdata();
    bit matched;
    matched = 0;
    if (wdata_expected.size() > 0) begin
      wdata_expect_t head;
      head = wdata_expected[0];
      if (alternate_live && head.due != head.alternate_due) begin
        int first_due;
        first_due = (head.due < head.alternate_due) ? head.due : head.alternate_due;
        if (cycle == first_due) begin
          bit first_is_active;
          first_is_active = (first_due == head.due);
          // the first write after the load shows which set the load delivered
          if (wdata_valid == first_is_active) begin
            resolved_alternate = 0;
          end else begin
            active_set = alternate_set;
            resolved_alternate = 1;
          end
          alternate_live = 0;
          foreach (wdata_expected[i]) begin
            if (resolved_alternate) begin
              wdata_expected[i].due = wdata_expected[i].alternate_due;
            end
            wdata_expected[i].alternate_due = wdata_expected[i].due;
          end
          head = wdata_expected[0];
        end
      end
      if (cycle == head.due) begin
        if (!wdata_valid) begin
          fail($sformatf("write data: missing for the WR of tag %h", head.tag));
        end else if (wdata != head.data) begin
          fail($sformatf("write data: WR of tag %h carries data other than its line", head.tag));
        end
        matched = 1;
        void'(wdata_expected.pop_front());
      end else if (cycle > head.due && cycle > head.alternate_due) begin
        fail($sformatf("write data: missing for the WR of tag %h", head.tag));
        void'(wdata_expected.pop_front());
      end
    end
    if (wdata_valid && !matched) begin
      fail("write data: phy_wdata_valid without a WR WL cycles before");
    end
  endtask

  function automatic bit waited_throughout(input int kind, input int first, input int last);
    int covered;
    bit progress;
    if (first > last) begin
      return 0;
    end
    covered = first;
    do begin
      progress = 0;
      foreach (waiting[i]) begin
        if ((waiting[i].word[REQ_WRITE_BIT] ? 1 : 0) == kind && waiting[i].ready != NEVER
            && waiting[i].ready + PICK_LAG <= covered) begin
          return 1;
        end
      end
      foreach (issued_ready[kind][i]) begin
        if (issued_ready[kind][i] != NEVER && issued_ready[kind][i] + PICK_LAG <= covered
            && issued_at[kind][i] - PICK_LAG > covered) begin
          covered = issued_at[kind][i] - PICK_LAG;
          progress = 1;
        end
      end
    end while (progress && covered <= last);
    return covered > last;
  endfunction

  task automatic check_direction(input logic [63:0] word, input int ready);
    int now_type;
    int other_type;
    now_type = (col_cmd == COL_WR) ? 1 : 0;
    other_type = 1 - now_type;

    // a return inside dir_hold of the last command of this type, with the other type waiting
    if (previous_type == other_type && last_of_type[now_type] != NEVER
        && cycle - last_of_type[now_type] < int'(rule.dir_hold)
        && waited_throughout(other_type, last_of_type[now_type] + 1, cycle - PICK_LAG)) begin
      fail($sformatf("direction: back to %0s %0d cycles after the last one, %0s waiting throughout, dir_hold %0d",
                     now_type ? "writes" : "reads", cycle - last_of_type[now_type],
                     other_type ? "writes" : "reads", rule.dir_hold));
    end
    last_of_type[now_type] = cycle;
    previous_type = now_type;
    issued_ready[now_type].push_back(ready);
    issued_at[now_type].push_back(cycle);
    while (issued_at[now_type].size() > 0 && issued_at[now_type][0] < cycle - 1024) begin
      void'(issued_ready[now_type].pop_front());
      void'(issued_at[now_type].pop_front());
    end
  endtask

  // directed checks, run once the directed stream has drained

  // A command that the rules hold back until PICK_LAG cycles after its request or later must issue
  // exactly when they allow it, since the selector has seen its request by then.
  task automatic expect_first_legal(input string what, input int at, input int earliest, input int arrival);
    if (earliest >= arrival + PICK_LAG) begin
      if (at != earliest) begin
        fail($sformatf("first legal cycle: %0s in cycle %0d, legal from cycle %0d", what, at, earliest));
      end
    end else if (at > arrival + PICK_LAG) begin
      fail($sformatf("first legal cycle: %0s %0d cycles after its request, legal from cycle %0d", what,
                     at - arrival, earliest));
    end
  endtask

  // The ACT that opened the request's row and the PRE before it, when they came after the request,
  // must each issue in the first cycle that the timing rules allow, and so must its column command.
  task automatic check_first_legal(input logic [31:0] tag);
    logic [3:0] bank;
    int arrival;
    int column;
    int act_index;
    int pre_index;
    if (!column_at.exists(tag)) begin
      fail($sformatf("first legal cycle: tag %h never issued", tag));
      return;
    end
    bank = word_of[tag][REQ_BANK_LSB+:BANK_BITS];
    arrival = arrival_at[tag];
    column = column_at[tag];
    act_index = -1;
    pre_index = -1;
    for (int i = row_log.size() - 1; i >= 0 && pre_index < 0; i--) begin
      if (row_log[i].cycle >= column || row_log[i].cycle <= arrival) begin
        continue;
      end
      if (row_log[i].command == ROW_ACT && row_log[i].bank == bank) begin
        if (act_index >= 0) begin
          break;
        end
        act_index = i;
      end else if (act_index >= 0 && (row_log[i].command == ROW_PREA
                                       || (row_log[i].command == ROW_PRE && row_log[i].bank == bank))) begin
        pre_index = i;
      end
    end
    if (pre_index >= 0 && row_log[pre_index].command == ROW_PRE) begin
      expect_first_legal($sformatf("PRE of bank %0d for tag %h", bank, tag), row_log[pre_index].cycle,
                         row_log[pre_index].earliest, arrival);
    end
    if (act_index >= 0) begin
      expect_first_legal($sformatf("ACT of bank %0d for tag %h", bank, tag), row_log[act_index].cycle,
                         row_log[act_index].earliest, arrival);
    end
    expect_first_legal($sformatf("column command of tag %h", tag), column, column_earliest[tag], arrival);
  endtask

  // The miss waits behind younger hits to the open row until it has waited miss_age cycles, and its
  // close request then stops the hits, so the PRE comes once the last hit is tRTP old.
  task automatic check_aged_miss();
    logic [31:0] miss;
    logic [3:0] bank;
    int arrival;
    int precharge;
    bit hit_waiting;
    miss = '0;
    foreach (word_of[tag]) begin
      if (tag[31:28] == PHASE_AGED) begin
        miss = tag;
      end
    end
    if (miss == 0) begin
      fail("aged miss: no miss in the directed stream");
      return;
    end
    bank = word_of[miss][REQ_BANK_LSB+:BANK_BITS];
    arrival = arrival_at[miss];
    precharge = NEVER;
    foreach (row_log[i]) begin
      if (precharge == NEVER && row_log[i].cycle > arrival
          && (row_log[i].command == ROW_PREA || (row_log[i].command == ROW_PRE && row_log[i].bank == bank))) begin
        precharge = row_log[i].cycle;
      end
    end
    hit_waiting = 0;
    foreach (word_of[tag]) begin
      if (tag[31:28] == PHASE_HOT && arrival_at[tag] > arrival && arrival_at[tag] + PICK_LAG <= precharge
          && column_at.exists(tag) && column_at[tag] > precharge) begin
        hit_waiting = 1;
      end
    end
    if (precharge == NEVER) begin
      fail($sformatf("aged miss: bank %0d never precharged for tag %h", bank, miss));
    end else if (!hit_waiting) begin
      fail("aged miss: no hit waited at the PRE, the stimulus does not test the rule");
    end else if (precharge - arrival < int'(rule.miss_age)) begin
      fail($sformatf("aged miss: bank %0d precharged %0d cycles after the miss arrived, hits waiting, miss_age %0d",
                     bank, precharge - arrival, rule.miss_age));
    end else if (precharge - arrival > int'(rule.miss_age) + 2 * PICK_LAG + int'(rule.t_rtp)) begin
      fail($sformatf("aged miss: bank %0d precharged %0d cycles after the miss arrived, miss_age %0d", bank,
                     precharge - arrival, rule.miss_age));
    end
  endtask

  // The lone write may be picked once it has waited dir_wait cycles, and reaches the pins at the
  // earliest PICK_TO_PIN cycles after that.
  task automatic check_turn();
    logic [31:0] write_tag;
    int arrival;
    int column;
    write_tag = '0;
    foreach (word_of[tag]) begin
      if (tag[31:28] == PHASE_TURN_WRITE) begin
        write_tag = tag;
      end
    end
    if (write_tag == 0 || !column_at.exists(write_tag)) begin
      fail("direction: the lone write of the directed stream never issued");
      return;
    end
    arrival = arrival_at[write_tag];
    column = column_at[write_tag];
    if (column < arrival + int'(rule.dir_wait) + PICK_TO_PIN) begin
      fail($sformatf("direction: the lone write issued %0d cycles after its transfer under waiting reads, dir_wait %0d",
                     column - arrival, rule.dir_wait));
    end else if (column > arrival + int'(rule.dir_wait) + 2 * PICK_LAG + int'(rule.t_rtw)) begin
      fail($sformatf("direction: the lone write waited %0d cycles, dir_wait %0d", column - arrival, rule.dir_wait));
    end
  endtask

  task automatic check_high_watermark();
    int arrivals[$];
    int first_write;
    int reached;
    int needed;
    first_write = NEVER;
    needed = int'(rule.write_high);
    foreach (word_of[tag]) begin
      if (tag[31:28] == PHASE_HIGH_WRITE) begin
        arrivals.push_back(arrival_at[tag]);
        if (column_at.exists(tag) && (first_write == NEVER || column_at[tag] < first_write)) begin
          first_write = column_at[tag];
        end
      end
    end
    arrivals.sort();
    if (needed < 1 || arrivals.size() < needed || first_write == NEVER) begin
      fail("direction: too few writes in the directed stream to reach write_high");
      return;
    end
    reached = arrivals[needed-1];
    if (first_write > reached + 2 * PICK_LAG + int'(rule.t_rtw)) begin
      fail($sformatf("direction: first write %0d cycles after writes waiting reached write_high %0d", first_write - reached,
                     rule.write_high));
    end
  endtask

  task automatic check_directed();
    foreach (word_of[tag]) begin
      if (tag[31:28] == PHASE_BURST || tag[31:28] == PHASE_PAIR) begin
        check_first_legal(tag);
      end
    end
    check_aged_miss();
    check_turn();
    check_high_watermark();
  endtask

  // Commands may still leave in the first cycles of a core reset, before it reaches the logic. The
  // DRAM takes them, so they count for its state and history, but the requests behind them are gone.
  task automatic track_dram();
    if (row_cmd == ROW_SRX) begin
      if (!self_refresh) begin
        fail("self-refresh: SRX outside self-refresh");
      end
      at_least(last_sre, int'(acting_set(active_set).t_ckesr) - ckesr_credit(), "tCKESR", "SRX after SRE");
    end
    if (col_cmd != COL_NOP) begin
      apply_column();
    end
    apply_dram_row();
  endtask

  always @(posedge sample_clk) begin
    cycle++;
    rule = acting_set(alternate_live ? min_set(active_set, alternate_set) : active_set);

    if (!core_rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_start = $realtime;
        system_reset = 0;
        clear_state();
      end
      if (!hresetn) begin
        system_reset = 1;
      end
      active_set = rate_lo ? pending_low_set : pending_set;
      alternate_live = alternate_valid && !rate_lo;
      resolved_alternate = 0;
      if (dram_known) begin
        track_dram();
      end
      if ($realtime - reset_start >= RESET_SETTLE_NS) begin
        if (row_cmd != ROW_NOP || col_cmd != COL_NOP || wdata_valid) begin
          fail("reset: command or write data during core reset");
        end
        if (req_ready || wd_ready) begin
          fail("reset: ready during core reset");
        end
      end
    end else begin
      if (in_reset || !dram_known) begin
        if (system_reset) begin
          clear_dram_state();
        end
        srx_first = self_refresh;
        reset_end = cycle;
      end
      in_reset = 0;
      dram_known = 1;

      // transfers
      if (req_valid && req_ready) begin
        take_request();
      end
      if (wd_valid && wd_ready) begin
        take_line();
      end
      if (startup && (req_ready || wd_ready)) begin
        if (!prea_seen || cycle - prea_cycle < int'(rule.t_rp)) begin
          fail("reset: ready before PREA and tRP after core reset");
        end
        startup = 0;
      end

      check_fields();
      if (!prea_seen && (row_cmd != ROW_NOP || col_cmd != COL_NOP)) begin
        if (srx_first && !srx_seen) begin
          if (row_cmd != ROW_SRX || col_cmd != COL_NOP) begin
            fail($sformatf("reset: first command after a core reset in self-refresh is %0s, not SRX",
                           col_cmd != COL_NOP ? "a column command" : row_name(row_cmd)));
          end
        end else if (row_cmd != ROW_PREA || col_cmd != COL_NOP) begin
          fail($sformatf("reset: %0s command after core reset is %0s, not PREA", srx_first ? "second" : "first",
                         col_cmd != COL_NOP ? "a column command" : row_name(row_cmd)));
        end
      end
      if (row_cmd != ROW_NOP && col_cmd != COL_NOP) begin
        if (row_cmd == ROW_PREA || row_cmd == ROW_SRE || row_cmd == ROW_SRX
            || ((row_cmd == ROW_ACT || row_cmd == ROW_PRE || row_cmd == ROW_REFPB) && row_bank == col_bank)) begin
          fail($sformatf("same bank: %0s and a column command to bank %0d in one cycle", row_name(row_cmd), col_bank));
        end
      end

      if (col_cmd != COL_NOP) begin
        check_column();
      end
      if (row_cmd != ROW_NOP) begin
        check_row();
      end
      if (col_cmd != COL_NOP) begin
        apply_column();
      end
      if (row_cmd != ROW_NOP) begin
        apply_row();
      end

      if (owed_at(cycle - REFRESH_SLACK) > int'(rule.postpone) + 1) begin
        fail($sformatf("refresh: %0d refreshes owed, postponement limit %0d", owed_at(cycle - REFRESH_SLACK),
                       rule.postpone));
      end
      if (owed_at(cycle - REFRESH_SLACK) > owed_peak) begin
        owed_peak = owed_at(cycle - REFRESH_SLACK);
      end

      check_wdata();

      for (int i = 0; i < waiting.size() && cycle - waiting[i].arrival > wait_limit; i++) begin
        if (!waiting[i].reported && waiting[i].wait_from != NEVER && cycle - waiting[i].wait_from > wait_limit) begin
          fail($sformatf("wait: tag %h waiting for %0d cycles%0s", waiting[i].word[31:0], cycle - waiting[i].wait_from,
                         waiting[i].wait_from != waiting[i].arrival ? " since the line that held it arrived" : ""));
          waiting[i].reported = 1;
        end
      end
    end

    // idle write data, in a core reset too
    if (dram_known && !wdata_valid && wdata != 0) begin
      fail($sformatf("write data: nonzero without phy_wdata_valid%0s", core_rst_n ? "" : " during a core reset"));
    end
  end

endmodule
