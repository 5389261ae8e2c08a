`timescale 1ns / 1ps

module pinyon_sched_tb;

  import pinyon_pkg::*;
  import bench_pkg::*;

  localparam real CORE_RESET_NS = 34.2;
  localparam real AHB_RESET_NS = 20.0;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int MAX_CYCLES = 32768;

  // clocks and strobes
  real period_ns;
  real half_period;
  real hclk_phase;
  logic ck_hi;
  logic ck_lo;
  logic hclk;
  logic scan_clk;
  logic sample_clk;
  logic drive_clk;
  logic ahb_sample;
  logic ahb_drive;
  logic bench_lo;
  logic hclk_stop;
  bit tick;

  // resets and test pins
  logic core_rst_n;
  logic top_hresetn;
  logic hresetn_request;
  wire hresetn = top_hresetn & hresetn_request;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // channel ports
  logic req_valid[2];
  logic [63:0] req_data[2];
  logic wd_valid[2];
  logic [255:0] wd_data[2];
  wire req0_ready;
  wire req1_ready;
  wire wd0_ready;
  wire wd1_ready;
  wire [2:0] phy0_row_cmd;
  wire [3:0] phy0_row_bank;
  wire [16:0] phy0_row_addr;
  wire [1:0] phy0_col_cmd;
  wire [3:0] phy0_col_bank;
  wire [8:0] phy0_col_addr;
  wire [31:0] phy0_col_tag;
  wire [255:0] phy0_wdata;
  wire phy0_wdata_valid;
  wire [2:0] phy1_row_cmd;
  wire [3:0] phy1_row_bank;
  wire [16:0] phy1_row_addr;
  wire [1:0] phy1_col_cmd;
  wire [3:0] phy1_col_bank;
  wire [8:0] phy1_col_addr;
  wire [31:0] phy1_col_tag;
  wire [255:0] phy1_wdata;
  wire phy1_wdata_valid;
  wire phy_rate_lo;
  wire slice_rate_lo;

  // ahb
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // one slave on the bus
  assign hready = hreadyout;

  pinyon_sched dut (
    .ck_hi(ck_hi),
    .ck_lo(ck_lo),
    .core_rst_n(core_rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req0_ready),
    .req0_data(req_data[0]),
    .wd0_valid(wd_valid[0]),
    .wd0_ready(wd0_ready),
    .wd0_data(wd_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req1_ready),
    .req1_data(req_data[1]),
    .wd1_valid(wd_valid[1]),
    .wd1_ready(wd1_ready),
    .wd1_data(wd_data[1]),
    .phy0_row_cmd(phy0_row_cmd),
    .phy0_row_bank(phy0_row_bank),
    .phy0_row_addr(phy0_row_addr),
    .phy0_col_cmd(phy0_col_cmd),
    .phy0_col_bank(phy0_col_bank),
    .phy0_col_addr(phy0_col_addr),
    .phy0_col_tag(phy0_col_tag),
    .phy0_wdata(phy0_wdata),
    .phy0_wdata_valid(phy0_wdata_valid),
    .phy1_row_cmd(phy1_row_cmd),
    .phy1_row_bank(phy1_row_bank),
    .phy1_row_addr(phy1_row_addr),
    .phy1_col_cmd(phy1_col_cmd),
    .phy1_col_bank(phy1_col_bank),
    .phy1_col_addr(phy1_col_addr),
    .phy1_col_tag(phy1_col_tag),
    .phy1_wdata(phy1_wdata),
    .phy1_wdata_valid(phy1_wdata_valid),
    .phy_rate_lo(phy_rate_lo),
    .slice_rate_lo(slice_rate_lo),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // stimulus and checkers
  timing_set_t pending_set;
  timing_set_t pending_low_set;
  timing_set_t alternate_set;
  logic alternate_valid;
  int wait_limit;
  logic source_enable;
  logic drained[2];
  logic line_hold[2];

  traffic_source #(.CHANNEL(0)) u_source0 (
    .sample_clk(sample_clk),
    .drive_clk(drive_clk),
    .sender_rst_n(core_rst_n),
    .enable(source_enable),
    .drained(drained[0]),
    .line_hold(line_hold[0]),
    .req_ready(req0_ready),
    .wd_ready(wd0_ready),
    .req_valid(req_valid[0]),
    .req_data(req_data[0]),
    .wd_valid(wd_valid[0]),
    .wd_data(wd_data[0])
  );

  traffic_source #(.CHANNEL(1)) u_source1 (
    .sample_clk(sample_clk),
    .drive_clk(drive_clk),
    .sender_rst_n(core_rst_n),
    .enable(source_enable),
    .drained(drained[1]),
    .line_hold(line_hold[1]),
    .req_ready(req1_ready),
    .wd_ready(wd1_ready),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .wd_valid(wd_valid[1]),
    .wd_data(wd_data[1])
  );

  channel_checker #(.CHANNEL(0)) u_checker0 (
    .sample_clk(sample_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .req_valid(req_valid[0]),
    .req_ready(req0_ready),
    .req_data(req_data[0]),
    .wd_valid(wd_valid[0]),
    .wd_ready(wd0_ready),
    .wd_data(wd_data[0]),
    .row_cmd(phy0_row_cmd),
    .row_bank(phy0_row_bank),
    .row_addr(phy0_row_addr),
    .col_cmd(phy0_col_cmd),
    .col_bank(phy0_col_bank),
    .col_addr(phy0_col_addr),
    .col_tag(phy0_col_tag),
    .wdata(phy0_wdata),
    .wdata_valid(phy0_wdata_valid),
    .rate_lo(phy_rate_lo),
    .pending_set(pending_set),
    .pending_low_set(pending_low_set),
    .alternate_set(alternate_set),
    .alternate_valid(alternate_valid),
    .wait_limit(wait_limit)
  );

  channel_checker #(.CHANNEL(1)) u_checker1 (
    .sample_clk(sample_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .req_valid(req_valid[1]),
    .req_ready(req1_ready),
    .req_data(req_data[1]),
    .wd_valid(wd_valid[1]),
    .wd_ready(wd1_ready),
    .wd_data(wd_data[1]),
    .row_cmd(phy1_row_cmd),
    .row_bank(phy1_row_bank),
    .row_addr(phy1_row_addr),
    .col_cmd(phy1_col_cmd),
    .col_bank(phy1_col_bank),
    .col_addr(phy1_col_addr),
    .col_tag(phy1_col_tag),
    .wdata(phy1_wdata),
    .wdata_valid(phy1_wdata_valid),
    .rate_lo(phy_rate_lo),
    .pending_set(pending_set),
    .pending_low_set(pending_low_set),
    .alternate_set(alternate_set),
    .alternate_valid(alternate_valid),
    .wait_limit(wait_limit)
  );

  ahb_master u_ahb (
    .ahb_sample(ahb_sample),
    .ahb_drive(ahb_drive),
    .hclk(hclk),
    .hresetn(hresetn),
    .hresetn_request(hresetn_request),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  // ck_lo is ck_hi divided by two with rising edges aligned. The bench samples 40 ps before each
  // ck_core edge, observes 20 ps before it and drives 100 ps after it, following slice_rate_lo.
  initial begin
    ck_hi = 0;
    ck_lo = 0;
    sample_clk = 0;
    drive_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.066667;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period - 0.04);
      tick = !bench_lo || !ck_lo;
      if (tick) begin
        sample_clk = 1;
      end
      #0.02;
      sample_clk = 0;
      #0.02;
      ck_hi = 1;
      ck_lo = ~ck_lo;
      #0.1;
      if (tick) begin
        drive_clk = 1;
      end
      #(half_period - 0.1);
      ck_hi = 0;
      drive_clk = 0;
    end
  end

  // hclk starts at a phase of its own for each seed
  initial begin
    int phase_seed;
    hclk = 0;
    ahb_sample = 0;
    ahb_drive = 0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    hclk_phase = 0.1 + 0.137 * (phase_seed % 13);
    #(hclk_phase);
    forever begin
      #1.2;
      if (!hclk_stop) begin
        ahb_sample = 1;
      end
      #0.05;
      if (!hclk_stop) begin
        hclk = 1;
      end
      #0.02;
      ahb_sample = 0;
      #0.18;
      if (!hclk_stop) begin
        ahb_drive = 1;
      end
      #1.05;
      hclk = 0;
      ahb_drive = 0;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // run control
  string test_name;
  int seed;
  int unsigned random_state;
  int bench_errors;
  int bench_printed;
  int bench_print_limit;
  int cycle;
  bit finishing;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  task automatic fail(input string message);
    bench_errors++;
    if (bench_printed < bench_print_limit) begin
      bench_printed++;
      $display("ERROR bench cycle %0d (%0t): %0s", cycle, $realtime, message);
    end
  endtask

  function automatic int total_errors();
    return bench_errors + u_checker0.error_count + u_checker1.error_count + u_ahb.error_count;
  endfunction

  // timing sets
  logic [31:0] timing_words[26];
  timing_set_t file_set[2];
  timing_set_t reset_set[2];

  task automatic read_timing(input string name);
    logic [173:0] packed_set;
    for (int i = 0; i < 26; i++) begin
      timing_words[i] = '0;
    end
    $readmemh({"tests/cases/timing_", name, ".hex"}, timing_words);
    for (int s = 0; s < 2; s++) begin
      packed_set = {timing_words[14+6*s+5][13:0], timing_words[14+6*s+4], timing_words[14+6*s+3],
                    timing_words[14+6*s+2], timing_words[14+6*s+1], timing_words[14+6*s]};
      file_set[s] = timing_set_t'(packed_set[TIMING_SET_BITS-1:0]);
    end
    if (file_set[0].wl == 0) begin
      $display("ERROR bench: tests/cases/timing_%0s.hex did not load", name);
      bench_errors++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge drive_clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge ahb_drive);
  endtask

  task automatic ahb_wait();
    int guard;
    guard = 0;
    #0.001;
    while (u_ahb.busy()) begin
      @(posedge ahb_drive);
      guard++;
      if (guard > 20000) begin
        fail("ahb transfer never completed");
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    u_ahb.push(u_ahb.transfer_op(address, 1, data, expect_error));
    ahb_wait();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.push(u_ahb.transfer_op(address, 0, 32'h0, 0));
    ahb_wait();
    data = u_ahb.last_rdata;
  endtask

  task automatic program_timing();
    for (int i = 0; i < 7; i++) begin
      ahb_write(12'(4 * i), timing_words[i]);
      ahb_write(12'(12'h020 + 4 * i), timing_words[7+i]);
    end
  endtask

  task automatic wait_ready(input int limit);
    int count;
    count = 0;
    while (!(req0_ready && req1_ready && wd0_ready && wd1_ready)) begin
      @(posedge drive_clk);
      count++;
      if (count > limit) begin
        fail("ports never became ready");
        return;
      end
    end
  endtask

  real core_reset_start;

  task automatic core_reset(input real length_ns);
    #(0.05 + 0.001 * random_below(900));
    core_rst_n = 0;
    core_reset_start = $realtime;
    #(length_ns);
    core_rst_n = 1;
  endtask

  function automatic logic [31:0] set_word(input timing_set_t set, input int index);
    case (index)
      0: return {set.t_rrd, set.t_ras, set.t_rp, set.t_rcd};
      1: return {set.t_rtw, set.t_ccd_s, set.t_ccd_l, set.t_faw};
      2: return {3'b0, set.wl, set.t_wr, set.t_rtp, set.t_wtr};
      3: return {8'b0, set.t_ckesr, set.t_xs, set.t_rfcpb};
      4: return {12'b0, set.postpone, set.t_refi};
      5: return {8'b0, set.dir_hold, set.dir_wait, set.miss_age};
      default: return {18'b0, set.write_low, 2'b0, set.write_high};
    endcase
  endfunction

  task automatic program_set(input int index, input timing_set_t set);
    for (int i = 0; i < 7; i++) begin
      timing_words[7*index+i] = set_word(set, i);
      ahb_write(12'(32 * index + 4 * i), timing_words[7*index+i]);
    end
    file_set[index] = set;
  endtask

  // a new full-rate set, loaded by a core reset
  task automatic load_full_set(input timing_set_t set);
    program_set(0, set);
    pending_set = set;
    core_reset(CORE_RESET_NS);
    wait_ready(4000);
  endtask

  task automatic start(input string timing_name, input bit write_registers);
    read_timing("reset");
    reset_set[0] = file_set[0];
    reset_set[1] = file_set[1];
    read_timing(timing_name);
    pending_set = write_registers ? file_set[0] : reset_set[0];
    pending_low_set = write_registers ? file_set[1] : reset_set[1];
    alternate_set = reset_set[0];
    #(CORE_RESET_NS + 10.0);
    @(posedge ahb_drive);
    top_hresetn = 1;
    wait_hclk(2);
    if (write_registers) begin
      program_timing();
    end
    core_reset(0.0);
    wait_ready(4000);
  endtask

  task automatic run_traffic(input int limit);
    int count;
    count = 0;
    source_enable = 1;
    while (!(u_source0.done() && u_source1.done() && drained[0] && drained[1])) begin
      @(posedge drive_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("traffic did not finish in %0d cycles: %0d and %0d of %0d and %0d requests sent, %0d and %0d waiting",
                       limit, u_source0.requests_sent, u_source1.requests_sent, u_source0.entry_count,
                       u_source1.entry_count, u_checker0.outstanding(), u_checker1.outstanding()));
        return;
      end
    end
  endtask

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    wait_cycles(40);
    if (u_checker0.outstanding() != 0 || u_checker1.outstanding() != 0) begin
      fail($sformatf("%0d and %0d requests never served", u_checker0.outstanding(), u_checker1.outstanding()));
    end
    if (!u_checker0.idle() || !u_checker1.idle()) begin
      fail("write data still owed at the end");
    end
    u_checker0.finish_checks();
    u_checker1.finish_checks();
    $display("FIGURE cycles %0d", cycle);
    $display("requests served: %0d and %0d, column commands %0d and %0d, ahb transfers %0d",
             u_checker0.requests_served, u_checker1.requests_served, u_checker0.column_commands,
             u_checker1.column_commands, u_ahb.completed);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // per-cycle observation
  int transfer_cycle[2][int];
  int column_total[2];
  int column_total_at[2][MAX_CYCLES];
  int phase_count[2][16];
  int phase_first[2][16];
  int phase_last[2][16];
  int phase_nth[2][4][1024];
  logic last_phy_rate_lo;

  // command trace of channel 0 for +verbose
  bit verbose;
  logic last_ready[4];

  task automatic trace_cycle();
    logic ready[4];
    ready = '{req0_ready, wd0_ready, req1_ready, wd1_ready};
    for (int i = 0; i < 4; i++) begin
      if (ready[i] !== last_ready[i]) begin
        $display("%0d: %0s%0d_ready %0d", cycle, i % 2 ? "wd" : "req", i / 2, ready[i]);
      end
      last_ready[i] = ready[i];
    end
    if (req_valid[0] && req0_ready) begin
      $display("%0d: req0 %h", cycle, req_data[0]);
    end
    if (wd_valid[0] && wd0_ready) begin
      $display("%0d: wd0 line %0d", cycle, u_checker0.lines_accepted);
    end
    if (phy0_row_cmd != ROW_NOP) begin
      $display("%0d: phy0 %0s bank %0d row %h", cycle, row_name(phy0_row_cmd), phy0_row_bank, phy0_row_addr);
    end
    if (phy0_col_cmd != COL_NOP) begin
      $display("%0d: phy0 column command %0d bank %0d column %0d tag %h", cycle, phy0_col_cmd, phy0_col_bank,
               phy0_col_addr, phy0_col_tag);
    end
    if (phy0_wdata_valid) begin
      $display("%0d: phy0 wdata %h", cycle, phy0_wdata[31:0]);
    end
  endtask

  // core reset state, taken once the reset has reached the logic
  localparam int RESET_GRACE = 5;
  int reset_cycles;
  bit system_reset;
  logic kept_rate_lo;
  logic reset_rate_lo;
  bit reset_self_refresh[2];
  bit hold_valid_check;

  // rate sequence
  bit sequence_armed;
  bit sequence_target_lo;
  bit sequence_old_lo;
  int sequence_start;
  int sequence_fall;
  int sequence_rate_change;
  real sequence_rate_time;
  int sequence_rise;
  real sequence_rise_time;
  int sequence_sre[2];
  int sequence_srx[2];
  bit sequence_done;
  int sequences_completed;
  int low_run_start;

  always @(negedge sample_clk) begin
    logic ready_any;
    int index;
    cycle = u_checker0.cycle;
    index = cycle < MAX_CYCLES ? cycle : MAX_CYCLES - 1;
    drained[0] = u_checker0.idle();
    drained[1] = u_checker1.idle();

    // transfers and column commands
    if (req_valid[0] && req0_ready && core_rst_n) begin
      transfer_cycle[0][int'(req_data[0][31:0])] = cycle;
    end
    if (req_valid[1] && req1_ready && core_rst_n) begin
      transfer_cycle[1][int'(req_data[1][31:0])] = cycle;
    end
    for (int c = 0; c < 2; c++) begin
      logic [1:0] command;
      logic [31:0] tag;
      command = c ? phy1_col_cmd : phy0_col_cmd;
      tag = c ? phy1_col_tag : phy0_col_tag;
      if (command != COL_NOP && core_rst_n) begin
        int phase;
        phase = int'(tag[31:28]);
        column_total[c]++;
        if (phase_count[c][phase] == 0) begin
          phase_first[c][phase] = cycle;
        end
        if (phase < 4 && phase_count[c][phase] < 1024) begin
          phase_nth[c][phase][phase_count[c][phase]] = cycle;
        end
        phase_count[c][phase]++;
        phase_last[c][phase] = cycle;
        observe_latency(c, tag);
      end
      column_total_at[c][index] = column_total[c];
    end

    if (verbose) begin
      trace_cycle();
    end

    // rate outputs
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    system_reset = !core_rst_n && (system_reset || !hresetn);
    if (!u_checker0.dram_known || system_reset) begin
      kept_rate_lo = phy_rate_lo;
    end
    if (core_rst_n && phy_rate_lo !== slice_rate_lo) begin
      fail("slice_rate_lo differs from phy_rate_lo");
    end
    if (u_checker0.dram_known && !system_reset && phy_rate_lo !== last_phy_rate_lo) begin
      // in the first cycles of a reset the sequence may still reach P, and nothing else may change the rate
      if (reset_cycles > RESET_GRACE
          || (reset_cycles > 0 && !(sequence_armed && sequence_fall >= 0 && sequence_rate_change < 0))) begin
        fail($sformatf("rate: phy_rate_lo changed to %0d during a core reset, DRAM of channel 0 %0s, of channel 1 %0s",
                       phy_rate_lo, u_checker0.self_refresh ? "in self-refresh" : "active",
                       u_checker1.self_refresh ? "in self-refresh" : "active"));
      end else if (!sequence_armed || sequence_fall < 0 || sequence_rise >= 0) begin
        fail("phy_rate_lo changed outside a rate sequence");
      end else begin
        if (!u_checker0.self_refresh || !u_checker1.self_refresh) begin
          fail("phy_rate_lo changed while a channel was not in self-refresh");
        end
        if (sequence_rate_change >= 0) begin
          fail("phy_rate_lo changed twice in one rate sequence");
        end
        sequence_rate_change = cycle;
        sequence_rate_time = $realtime;
        kept_rate_lo = phy_rate_lo;
      end
    end
    last_phy_rate_lo = phy_rate_lo;
    if (reset_cycles == RESET_GRACE) begin
      reset_rate_lo = kept_rate_lo;
      reset_self_refresh[0] = u_checker0.self_refresh;
      reset_self_refresh[1] = u_checker1.self_refresh;
    end
    if (slice_rate_lo !== bench_lo && (slice_rate_lo === 1'b0 || slice_rate_lo === 1'b1)) begin
      bench_lo = slice_rate_lo;
    end

    // rate sequence steps
    ready_any = req0_ready || req1_ready || wd0_ready || wd1_ready;
    if (ready_any || !core_rst_n) begin
      low_run_start = -1;
    end else if (low_run_start < 0) begin
      low_run_start = cycle;
    end
    if (sequence_armed && core_rst_n && !sequence_done) begin
      if (sequence_fall < 0) begin
        if (u_checker0.sre_count != sequence_sre[0] || u_checker1.sre_count != sequence_sre[1]) begin
          if (low_run_start < 0) begin
            fail("SRE issued while a ready signal was high");
          end
          sequence_fall = low_run_start;
        end
      end else if (ready_any) begin
        sequence_rise = cycle;
        sequence_rise_time = $realtime;
        check_sequence_end();
        sequence_done = 1;
        sequences_completed++;
      end
      if (!sequence_done && cycle - sequence_start > 6000) begin
        fail("rate sequence did not finish in 6000 cycles");
        sequence_done = 1;
      end
    end
  end

  // A command bus that changes on a ck_hi edge between two ck_lo edges was driven at full rate.
  always @(phy0_row_cmd or phy0_col_cmd or phy1_row_cmd or phy1_col_cmd) begin
    if (u_checker0.dram_known && last_phy_rate_lo === 1'b1 && phy_rate_lo === 1'b1 && ck_hi === 1'b1
        && ck_lo === 1'b0) begin
      fail("rate: a command bus changed on a ck_hi edge between ck_lo edges while the DRAM runs at low rate");
    end
  end

  task automatic check_sequence_end();
    if (hold_valid_check && !(req_valid[0] && req_valid[1] && wd_valid[0] && wd_valid[1])) begin
      fail("a sender was not holding valid across the rate sequence");
    end
    check_release("ready rose", sequence_rise_time);
  endtask

  // what must hold once the sequence lets the ports be ready, by the time that ready rises or busy falls
  task automatic check_release(input string what, input real when);
    real old_period;
    real new_period;
    for (int c = 0; c < 2; c++) begin
      int sre;
      int srx;
      int last_srx;
      sre = c ? u_checker1.sre_count : u_checker0.sre_count;
      srx = c ? u_checker1.srx_count : u_checker0.srx_count;
      last_srx = c ? u_checker1.last_srx : u_checker0.last_srx;
      if (sre == sequence_sre[c] || srx == sequence_srx[c]) begin
        fail($sformatf("%0s before channel %0d went through SRE and SRX", what, c));
      end else if (cycle - last_srx < int'(acting_set(pending_set).t_xs)) begin
        fail($sformatf("%0s %0d cycles after SRX of channel %0d, tXS %0d", what, cycle - last_srx, c,
                       acting_set(pending_set).t_xs));
      end
    end
    if (phy_rate_lo !== sequence_target_lo) begin
      fail($sformatf("rate sequence ended at rate %0d, requested %0d", phy_rate_lo, sequence_target_lo));
    end
    if (sequence_target_lo != sequence_old_lo) begin
      old_period = sequence_old_lo ? 2.0 * period_ns : period_ns;
      new_period = sequence_target_lo ? 2.0 * period_ns : period_ns;
      if (sequence_rate_change < 0) begin
        fail("rate changed without a change of phy_rate_lo");
      end else if (when - sequence_rate_time < 8.0 * old_period + 16.0 * new_period - 0.1) begin
        fail($sformatf("%0s %0.2f ns after the rate outputs changed, the clock change needs %0.2f ns", what,
                       when - sequence_rate_time, 8.0 * old_period + 16.0 * new_period));
      end
    end else if (sequence_rate_change >= 0) begin
      fail("phy_rate_lo changed in a sequence without a rate change");
    end
  endtask

  // row-hit latency
  int latency_worst;
  int latency_samples;

  task automatic observe_latency(input int channel, input logic [31:0] tag);
    int latency;
    if (test_name != "latency" || tag[31:28] != 4'd1) begin
      return;
    end
    if (!transfer_cycle[channel].exists(int'(tag))) begin
      return;
    end
    latency = cycle - transfer_cycle[channel][int'(tag)];
    $display("row-hit read, channel %0d, tag %h: transfer to column command %0d cycles", channel, tag, latency);
    latency_samples++;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
  endtask

  // rate sequence control
  task automatic arm_sequence(input bit target_lo, input timing_set_t next_set);
    sequence_target_lo = target_lo;
    sequence_old_lo = phy_rate_lo;
    sequence_start = cycle;
    sequence_fall = -1;
    sequence_rate_change = -1;
    sequence_rise = -1;
    sequence_sre[0] = u_checker0.sre_count;
    sequence_sre[1] = u_checker1.sre_count;
    sequence_srx[0] = u_checker0.srx_count;
    sequence_srx[1] = u_checker1.srx_count;
    sequence_done = 0;
    pending_set = next_set;
    sequence_armed = 1;
  endtask

  task automatic rate_sequence(input bit target_lo, input timing_set_t next_set, input bit try_second_go);
    logic [31:0] status;
    logic [31:0] control;
    int polls;
    arm_sequence(target_lo, next_set);
    ahb_write(ADDR_CTRL, {23'b0, 1'b1, 7'b0, target_lo});
    ahb_read(ADDR_STATUS, status);
    if (!status[1]) begin
      fail("STATUS busy is 0 right after a go");
    end
    if (try_second_go) begin
      ahb_write(ADDR_CTRL, {23'b0, 1'b1, 7'b0, !target_lo}, 1);
      ahb_read(ADDR_CTRL, control);
      if (control[0] != target_lo || control[8]) begin
        fail($sformatf("CTRL reads %h after a go while busy", control));
      end
    end
    polls = 0;
    do begin
      wait_hclk(6);
      ahb_read(ADDR_STATUS, status);
      polls++;
      // STATUS lags by up to four hclk cycles, and the read itself takes two more
      if (status[1] && sequence_done && $realtime - sequence_rise_time > 6.0 * HCLK_PERIOD_NS + 3.0 * period_ns) begin
        fail("STATUS busy still 1 after the ports became ready");
        break;
      end
    end while (status[1] && polls < 2000);
    // busy falls when the sequence releases the ports, and a request port then stays low only while
    // WINDOW_DEPTH requests wait on its channel. A line port has no such bound to check, since the
    // block holds up to 128 lines and may hold fewer.
    if (!sequence_done) begin
      check_release("STATUS busy fell", $realtime);
      for (int c = 0; c < 2; c++) begin
        int held;
        held = c ? u_checker1.outstanding() : u_checker0.outstanding();
        if (held < WINDOW_DEPTH) begin
          fail($sformatf("STATUS busy fell before the ports became ready, %0d requests waiting on channel %0d, window %0d",
                         held, c, WINDOW_DEPTH));
        end
      end
      while (!sequence_done) @(posedge drive_clk);
    end
    wait_hclk(6);
    ahb_read(ADDR_STATUS, status);
    if (status[4:0] != {2'b00, 1'b1, 1'b0, target_lo}) begin
      fail($sformatf("STATUS reads %b after the rate sequence, expected rate %0d, loaded and nothing else",
                     status[4:0], target_lo));
    end
    sequence_armed = 0;
  endtask

  // random traffic
  int random_tag[2];

  task automatic random_stream(input int channel, input int count, input int rows, input int write_percent,
                               input int idle_percent, input int late_percent);
    for (int i = 0; i < count; i++) begin
      logic [95:0] entry;
      bit write;
      int bank;
      int idle;
      int delay;
      bank = (random_below(4) == 0) ? random_below(4) : random_below(16);
      write = random_below(100) < write_percent;
      idle = (random_below(100) < idle_percent) ? random_below(6) : 0;
      delay = (random_below(100) < late_percent) ? random_below(48) : 255;
      entry = '0;
      entry[REQ_WRITE_BIT] = write;
      entry[REQ_SEV_BIT] = random_below(6) == 0;
      entry[REQ_BANK_LSB+:4] = 4'(bank);
      entry[REQ_ROW_LSB+:17] = 17'(16'h4000 + 16 * channel + random_below(rows));
      entry[REQ_COL_LSB+:9] = 9'(random_below(512));
      entry[31:0] = {4'd4, 4'(channel), 24'(random_tag[channel])};
      random_tag[channel]++;
      entry[ENTRY_IDLE_LSB+:15] = 15'(idle);
      entry[ENTRY_LINE_DELAY_LSB+:8] = 8'(delay);
      entry[ENTRY_DRAIN_BIT] = random_below(300) == 0;
      if (channel == 0) begin
        u_source0.push(entry);
      end else begin
        u_source1.push(entry);
      end
    end
  endtask

  task automatic load_streams(input string name);
    u_source0.load({"tests/cases/", name, "_ch0.hex"});
    u_source1.load({"tests/cases/", name, "_ch1.hex"});
  endtask

  // tests
  task automatic test_workload();
    real read_bytes;
    real window_cycles;
    real mixed_cycles;
    real mixed_bytes;
    int window_start;
    int window_end;
    start("workload", 1);
    load_streams("workload");
    run_traffic(20000);
    window_cycles = 0.0;
    read_bytes = 0.0;
    for (int phase = 1; phase <= 2; phase++) begin
      int count;
      count = (phase_count[0][phase] < phase_count[1][phase]) ? phase_count[0][phase] : phase_count[1][phase];
      if (count < 128) begin
        fail($sformatf("workload phase %0d issued only %0d commands", phase, count));
        continue;
      end
      window_start = (phase_nth[0][phase][32] > phase_nth[1][phase][32]) ? phase_nth[0][phase][32] : phase_nth[1][phase][32];
      window_end = (phase_nth[0][phase][count-33] < phase_nth[1][phase][count-33]) ? phase_nth[0][phase][count-33]
                                                                                 : phase_nth[1][phase][count-33];
      for (int c = 0; c < 2; c++) begin
        read_bytes += 32.0 * (column_total_at[c][window_end] - column_total_at[c][window_start-1]);
      end
      window_cycles += window_end - window_start + 1;
      $display("streaming window of phase %0d: cycles %0d to %0d", phase, window_start, window_end);
      if (phase == 1) begin
        $display("FIGURE stream_start_ns %0.1f", 0.0 + window_start * period_ns);
      end else begin
        $display("FIGURE stream_end_ns %0.1f", 0.0 + window_end * period_ns);
      end
    end
    mixed_bytes = 32.0 * (phase_count[0][3] + phase_count[1][3]);
    window_start = (phase_first[0][3] < phase_first[1][3]) ? phase_first[0][3] : phase_first[1][3];
    window_end = (phase_last[0][3] > phase_last[1][3]) ? phase_last[0][3] : phase_last[1][3];
    mixed_cycles = window_end - window_start + 1;
    if (window_cycles > 0.0) begin
      $display("FIGURE bytes_per_cycle %0.2f", read_bytes / window_cycles);
      if (read_bytes / window_cycles < 64.0) begin
        fail($sformatf("%0.2f bytes per cycle in the streaming windows, 64 expected", read_bytes / window_cycles));
      end
    end
    $display("FIGURE mixed_bytes_per_cycle %0.2f", mixed_bytes / mixed_cycles);
  endtask

  task automatic test_latency();
    start("latency", 1);
    load_streams("latency");
    run_traffic(3000);
    if (latency_samples != 6) begin
      fail($sformatf("%0d row-hit reads measured, 6 expected", latency_samples));
    end
    $display("FIGURE row_hit_cycles %0d", latency_worst);
    if (latency_worst > 6) begin
      fail($sformatf("row-hit read took %0d cycles, the limit is 6", latency_worst));
    end

    load_streams("directed");
    run_traffic(8000);
    u_checker0.check_directed();
    u_checker1.check_directed();
  endtask

  task automatic test_backpressure();
    start("fast", 1);
    load_streams("backpressure");
    run_traffic(12000);
    for (int c = 0; c < 2; c++) begin
      int lines;
      int requests;
      lines = c ? u_checker1.max_lines_held : u_checker0.max_lines_held;
      requests = c ? u_checker1.max_outstanding : u_checker0.max_outstanding;
      $display("channel %0d held at most %0d lines and %0d requests", c, lines, requests);
      if (lines != LINE_SLOTS) begin
        fail($sformatf("channel %0d held at most %0d lines, the block holds %0d", c, lines, LINE_SLOTS));
      end
      if (requests < 32 || requests > QUEUE_SLOTS) begin
        fail($sformatf("channel %0d held at most %0d waiting requests, 32 to 64 expected", c, requests));
      end
    end
  endtask

  task automatic test_binding();
    start("fast", 1);
    load_streams("binding");
    run_traffic(8000);
  endtask

  task automatic test_collisions();
    wait_limit = 1024;
    start("collisions", 1);
    load_streams("collisions");
    run_traffic(20000);
  endtask

  task automatic test_ahb();
    start("reset", 0);
    u_ahb.load("tests/cases/ahb.hex");
    ahb_wait();
    if (u_ahb.completed < 300) begin
      fail($sformatf("only %0d ahb operations ran", u_ahb.completed));
    end
  endtask

  task automatic test_random();
    logic [31:0] status;
    case (seed)
      1: start("random1", 1);
      2: start("random2", 1);
      default: start("reset", 0);
    endcase
    for (int c = 0; c < 2; c++) begin
      random_stream(c, seed == 3 ? 700 : 500, seed == 1 ? 3 : 6, seed == 2 ? 45 : 35, 20, 25);
    end
    if (seed == 2) begin
      source_enable = 1;
      wait_cycles(100);
      rate_sequence(1, file_set[1], 0);
      wait_cycles(600);
      rate_sequence(0, file_set[0], 0);
    end
    fork
      run_traffic(30000);
      begin
        repeat (15) begin
          wait_hclk(30 + random_below(40));
          ahb_read(ADDR_STATUS, status);
          if (status[0] || status[1] || status[4:3] != 0 || !status[2]) begin
            fail($sformatf("STATUS reads %b with no rate sequence", status[4:0]));
          end
        end
      end
    join
  endtask

  task automatic test_rate();
    timing_set_t full_set;
    timing_set_t low_set;
    start("rate", 1);
    hold_valid_check = 1;
    full_set = file_set[0];
    low_set = file_set[1];
    load_streams("rate");
    source_enable = 1;
    wait_cycles(150);
    rate_sequence(1, low_set, 1);
    wait_cycles(200);
    rate_sequence(0, full_set, 0);
    wait_cycles(150);

    // same rate, new timing
    read_timing("rate_new");
    program_timing();
    rate_sequence(0, file_set[0], 1);
    wait_cycles(150);
    rate_sequence(1, file_set[1], 0);
    wait_cycles(100);
    rate_sequence(1, file_set[1], 0);
    wait_cycles(100);
    rate_sequence(0, file_set[0], 0);
    run_traffic(20000);
    if (sequences_completed != 6) begin
      fail($sformatf("%0d of 6 rate sequences completed", sequences_completed));
    end
    hold_valid_check = 0;
  endtask

  task automatic queue_request(input int channel, input bit write, input int bank, input int row, input int column,
                               input logic [31:0] tag, input int idle, input bit drain);
    logic [95:0] entry;
    entry = '0;
    entry[REQ_WRITE_BIT] = write;
    entry[REQ_BANK_LSB+:4] = 4'(bank);
    entry[REQ_ROW_LSB+:17] = 17'(row);
    entry[REQ_COL_LSB+:9] = 9'(column);
    entry[31:0] = tag;
    entry[ENTRY_IDLE_LSB+:15] = 15'(idle);
    entry[ENTRY_LINE_DELAY_LSB+:8] = LINE_EARLY;
    entry[ENTRY_DRAIN_BIT] = drain;
    if (channel == 0) begin
      u_source0.push(entry);
    end else begin
      u_source1.push(entry);
    end
  endtask

  // Reads in every cycle to any bank and one of eight rows are nearly all row misses, so an ACT or a
  // PRE is due in almost every cycle, and the refresh at the postponement limit must still get through.
  task automatic forced_refresh_case(input bit low_rate, input int count);
    timing_set_t set;
    int limit;
    set = reset_set[low_rate];
    limit = int'(set.postpone);
    case_begin($sformatf("forced refresh under row misses at %0s rate", low_rate ? "low" : "full"));
    rate_sequence(low_rate, set, 0);
    u_checker0.owed_peak = 0;
    u_checker1.owed_peak = 0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < count; i++) begin
        queue_request(c, 0, random_below(16), 32'h6000 + 16 * c + random_below(8), random_below(512),
                      {4'd11, 4'(c), 24'(i)}, 0, 0);
      end
    end
    run_traffic(8 * count);
    for (int c = 0; c < 2; c++) begin
      int peak;
      peak = c ? u_checker1.owed_peak : u_checker0.owed_peak;
      $display("channel %0d: at most %0d refreshes owed, postponement limit %0d", c, peak, limit);
      if (peak < limit) begin
        fail($sformatf("stimulus: channel %0d owed at most %0d refreshes, below the postponement limit %0d", c, peak,
                       limit));
      end
    end
    case_end();
  endtask

  task automatic test_refresh_force();
    start("reset", 0);
    forced_refresh_case(1, 1500);
    forced_refresh_case(0, 2000);
  endtask

  function automatic int act_count(input int channel, input int bank);
    int count;
    count = 0;
    if (channel == 0) begin
      foreach (u_checker0.row_log[i]) begin
        count += (u_checker0.row_log[i].command == ROW_ACT && u_checker0.row_log[i].bank == bank) ? 1 : 0;
      end
    end else begin
      foreach (u_checker1.row_log[i]) begin
        count += (u_checker1.row_log[i].command == ROW_ACT && u_checker1.row_log[i].bank == bank) ? 1 : 0;
      end
    end
    return count;
  endfunction

  task automatic first_legal(input int channel, input logic [31:0] tag);
    if (channel == 0) begin
      u_checker0.check_first_legal(tag);
    end else begin
      u_checker1.check_first_legal(tag);
    end
  endtask

  // Hits that wait behind an older request of their row keep the row open, a write without its line
  // holds back only its own row, and a lone miss still issues in the first cycles that the rules allow.
  task automatic test_close_hits();
    timing_set_t set;
    start("reset", 0);

    set = reset_set[0];
    set.t_ras = 8'd11;
    set.t_rtp = 8'd2;
    set.miss_age = 8'd1;
    set.t_refi = 16'hFFFF;
    load_full_set(set);
    case_begin("a read, a write and two reads of one row on a closed bank");
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 0, 0, 32'hCA54, 0, {4'd12, 4'(c), 24'd0}, 0, 1);
      queue_request(c, 1, 0, 32'hCA54, 100, {4'd12, 4'(c), 24'd1}, 0, 0);
      queue_request(c, 0, 0, 32'hCA54, 1, {4'd12, 4'(c), 24'd2}, 0, 0);
      queue_request(c, 0, 0, 32'hCA54, 2, {4'd12, 4'(c), 24'd3}, 0, 0);
    end
    run_traffic(2000);
    for (int c = 0; c < 2; c++) begin
      if (act_count(c, 0) != 1) begin
        fail($sformatf("channel %0d opened bank 0 %0d times for four requests to one row", c, act_count(c, 0)));
      end
    end
    case_end();

    // The line of the first write is held for longer than the wait bound, so only the write and the
    // read of its row may wait for it.
    load_full_set(reset_set[0]);
    case_begin("reads of other rows in the bank of a write without its line");
    line_hold = '{1, 1};
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 1, 7, 32'hA0, 0, {4'd13, 4'(c), 24'd0}, 0, 1);
      queue_request(c, 0, 7, 32'hA0, 1, {4'd13, 4'(c), 24'd1}, 8, 0);
      queue_request(c, 0, 7, 32'hB0, 2, {4'd13, 4'(c), 24'd2}, 9, 0);
      queue_request(c, 0, 7, 32'hB1, 3, {4'd13, 4'(c), 24'd3}, 9, 0);
      queue_request(c, 0, 7, 32'hB2, 4, {4'd13, 4'(c), 24'd4}, 9, 0);
    end
    fork
      run_traffic(8000);
      begin
        while (u_checker0.writes_accepted == 0 || u_checker1.writes_accepted == 0) begin
          @(posedge drive_clk);
        end
        wait_cycles(4500);
        line_hold = '{0, 0};
      end
    join
    case_end();

    set = reset_set[0];
    set.t_rp = 8'd3;
    set.t_rcd = 8'd3;
    set.t_ras = 8'd1;
    set.miss_age = 8'd2;
    set.t_refi = 16'hFFFF;
    load_full_set(set);
    case_begin("a lone read that misses an open row, miss_age 2");
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 0, 3, 32'h10, 0, {4'd14, 4'(c), 24'd0}, 0, 1);
      queue_request(c, 0, 3, 32'h20, 1, {4'd14, 4'(c), 24'd1}, 20, 1);
    end
    run_traffic(2000);
    for (int c = 0; c < 2; c++) begin
      first_legal(c, {4'd14, 4'(c), 24'd0});
      first_legal(c, {4'd14, 4'(c), 24'd1});
    end
    case_end();

    set = reset_set[0];
    set.t_rp = 8'd2;
    set.t_rcd = 8'd3;
    set.t_ras = 8'd60;
    set.miss_age = 8'd1;
    set.t_refi = 16'hFFFF;
    load_full_set(set);
    case_begin("a read that misses a row held open by tRAS, miss_age 1");
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 0, 13, 32'h98AC, 0, {4'd15, 4'(c), 24'd0}, 0, 1);
      queue_request(c, 0, 13, 32'h9B9F, 1, {4'd15, 4'(c), 24'd1}, 7, 0);
    end
    run_traffic(2000);
    for (int c = 0; c < 2; c++) begin
      first_legal(c, {4'd15, 4'(c), 24'd0});
      first_legal(c, {4'd15, 4'(c), 24'd1});
    end
    case_end();
  endtask

  // older hit against aged misses
  localparam int HIT_SLOT = 24;
  localparam int HIT_INDEX = 16'hFFF0;
  localparam int MISS_INDEX = 16'hFFF1;

  function automatic logic [31:0] older_hit_tag(input int channel, input int slot, input int index);
    return {4'd7, 4'(channel), 8'(slot), 16'(index)};
  endfunction

  function automatic bit issued_both(input int slot, input int index);
    return u_checker0.column_at.exists(older_hit_tag(0, slot, index))
           && u_checker1.column_at.exists(older_hit_tag(1, slot, index));
  endfunction

  task automatic wait_issued(input int slot, input int index, input string what, output bit stuck);
    stuck = 0;
    for (int i = 0; !issued_both(slot, index); i++) begin
      if (i == 3000) begin
        fail($sformatf("older hit: %0s of the case with the miss in slot %0d never issued", what, slot));
        stuck = 1;
        return;
      end
      @(posedge drive_clk);
    end
  endtask

  // Window slots are taken lowest first, so the requests ahead of the hit decide its slot and the
  // miss takes the lowest slot free at its arrival. A write held without its line and reads behind
  // it in bank 10 keep the slots below the miss, being neither hits nor counted misses. Reads of
  // one row of bank 5 fill the slots from the miss up to HIT_SLOT and have issued before the miss
  // is sent. The hit then waits tRCD after its ACT while the miss, in its bank, passes miss_age.
  task automatic older_hit_case(input int slot, output bit stuck);
    int row;
    int held;
    int behind;
    row = 32'h7000 + 4 * slot;
    held = (slot < HIT_SLOT) ? slot : HIT_SLOT;
    behind = (slot > HIT_SLOT) ? slot - HIT_SLOT - 1 : 0;
    case_begin($sformatf("hit in slot %0d older than an aged miss in slot %0d", HIT_SLOT, slot));
    line_hold = '{1, 1};

    // requests ahead of the miss
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < held; i++) begin
        queue_request(c, i == 0, 10, row, i, older_hit_tag(c, slot, i), 0, 0);
      end
      for (int i = held; i < HIT_SLOT; i++) begin
        queue_request(c, 0, 5, row + 1, i, older_hit_tag(c, slot, i), 0, 0);
      end
      queue_request(c, 0, 5, row + 2, 0, older_hit_tag(c, slot, HIT_INDEX), 0, 0);
      for (int i = HIT_SLOT + 1; i <= HIT_SLOT + behind; i++) begin
        queue_request(c, 0, 10, row, i, older_hit_tag(c, slot, i), 0, 0);
      end
    end
    if (held < HIT_SLOT) begin
      wait_issued(slot, HIT_SLOT - 1, "the last read of bank 5 ahead of the hit", stuck);
      if (stuck) begin
        return;
      end
    end

    // miss
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 0, 5, row + 3, 1, older_hit_tag(c, slot, MISS_INDEX), 0, 0);
    end
    wait_issued(slot, MISS_INDEX, "the miss", stuck);
    if (stuck) begin
      return;
    end
    line_hold = '{0, 0};
    run_traffic(4000);

    // stimulus check, the hit outlasted the miss's miss_age
    for (int c = 0; c < 2; c++) begin
      logic [31:0] hit;
      logic [31:0] miss;
      int waited;
      hit = older_hit_tag(c, slot, HIT_INDEX);
      miss = older_hit_tag(c, slot, MISS_INDEX);
      waited = c ? u_checker1.column_at[hit] - u_checker1.arrival_at[miss]
                 : u_checker0.column_at[hit] - u_checker0.arrival_at[miss];
      if (waited < int'(file_set[0].miss_age) + 2 * PICK_LAG) begin
        fail($sformatf("stimulus: channel %0d issued the hit %0d cycles after the miss in slot %0d arrived, miss_age %0d",
                       c, waited, slot, file_set[0].miss_age));
      end
    end
    case_end();
  endtask

  // An aged miss may close its bank only when no older hit waits anywhere in the channel. The hit
  // sits in one window slot and the miss is placed in every other slot in turn.
  task automatic test_older_hit();
    timing_set_t set;
    bit stuck;
    start("reset", 0);
    // tRCD holds the hit well past the miss's miss_age, and tRAS keeps any PRE of their bank until
    // the checker takes the hit as settled, so a close request that ignores the hit is reported.
    set = reset_set[0];
    set.t_rcd = 8'd48;
    set.t_ras = 8'd20;
    set.miss_age = 8'd16;
    set.t_refi = 16'hFFFF;
    load_full_set(set);
    source_enable = 1;
    for (int slot = 0; slot < WINDOW_DEPTH; slot++) begin
      if (slot != HIT_SLOT) begin
        older_hit_case(slot, stuck);
        if (stuck) begin
          return;
        end
      end
    end
  endtask

  // reads that meet a write held without its line
  localparam int LINE_HOLD_CYCLES = 4500;
  localparam int HOT_READS = 2400;
  localparam int MISS_POSITION = 20;

  function automatic logic [31:0] lineless_tag(input int channel, input int part, input int index);
    return {4'd13, 4'(channel), 8'(part), 16'(index)};
  endfunction

  function automatic int arrival_of(input int channel, input logic [31:0] tag);
    if (channel == 0) begin
      return u_checker0.arrival_at.exists(tag) ? u_checker0.arrival_at[tag] : NEVER;
    end
    return u_checker1.arrival_at.exists(tag) ? u_checker1.arrival_at[tag] : NEVER;
  endfunction

  function automatic int column_of(input int channel, input logic [31:0] tag);
    if (channel == 0) begin
      return u_checker0.column_at.exists(tag) ? u_checker0.column_at[tag] : NEVER;
    end
    return u_checker1.column_at.exists(tag) ? u_checker1.column_at[tag] : NEVER;
  endfunction

  function automatic bit open_on(input int channel, input int bank, input int row);
    if (channel == 0) begin
      return u_checker0.bank_open[bank] && u_checker0.open_row[bank] == 17'(row);
    end
    return u_checker1.bank_open[bank] && u_checker1.open_row[bank] == 17'(row);
  endfunction

  // both channels wait for a REFPB of the bank that leaves no refresh owed, so that its next refresh
  // is as far off as it gets. after a bank was held open, the REFPBs that catch up do not count.
  task automatic wait_refresh(input int bank);
    int next;
    next = (bank + 1) % BANKS;
    for (int i = 0; i < 12000; i++) begin
      @(posedge drive_clk);
      if (u_checker0.next_refresh_bank == next && u_checker1.next_refresh_bank == next
          && cycle - u_checker0.last_refpb[bank] < 8 && cycle - u_checker1.last_refpb[bank] < 8
          && u_checker0.owed_at(cycle) <= 0 && u_checker1.owed_at(cycle) <= 0) begin
        return;
      end
    end
    fail($sformatf("stimulus: no REFPB of bank %0d with no refresh owed on both channels in 12000 cycles", bank));
  endtask

  // line of the next write on each channel, held from that write's transfer
  int line_release;

  task automatic hold_line();
    int base[2];
    base = '{u_checker0.writes_accepted, u_checker1.writes_accepted};
    line_release = NEVER;
    for (int i = 0; i < 8000 && (u_checker0.writes_accepted == base[0] || u_checker1.writes_accepted == base[1]); i++) begin
      @(posedge drive_clk);
    end
    if (u_checker0.writes_accepted == base[0] || u_checker1.writes_accepted == base[1]) begin
      fail("stimulus: the write whose line is held never transferred");
    end
    wait_cycles(LINE_HOLD_CYCLES);
    line_release = cycle;
    line_hold = '{0, 0};
  endtask

  task automatic expect_open_at(input int channel, input logic [31:0] tag, input int bank, input int row);
    for (int i = 0; i < 8000 && arrival_of(channel, tag) == NEVER; i++) begin
      @(posedge drive_clk);
    end
    if (arrival_of(channel, tag) == NEVER) begin
      fail($sformatf("stimulus: tag %h never transferred on channel %0d", tag, channel));
    end else if (!open_on(channel, bank, row)) begin
      fail($sformatf("stimulus: bank %0d of channel %0d not open on row %h when tag %h arrived", bank, channel, row, tag));
    end
  endtask

  task automatic expect_served(input int channel, input logic [31:0] tag, input string what);
    int arrival;
    int column;
    arrival = arrival_of(channel, tag);
    column = column_of(channel, tag);
    if (arrival == NEVER || column == NEVER) begin
      fail($sformatf("%0s on channel %0d, tag %h, %0s", what, channel, tag,
                     arrival == NEVER ? "never transferred" : "never served"));
      return;
    end
    $display("channel %0d: %0s served %0d cycles after its transfer, %0s the held line", channel, what,
             column - arrival, column < line_release ? "before" : "after");
    if (column - arrival > wait_limit) begin
      fail($sformatf("wait: %0s on channel %0d served %0d cycles after its transfer, limit %0d, the held line came %0d cycles after it",
                     what, channel, column - arrival, wait_limit, line_release - arrival));
    end
  endtask

  // bank 7 is open on row 0xA0 when a write to that row arrives with its line held, and a read of
  // the row and reads of three other rows of the bank follow. only the write and the read behind it
  // may wait for the line.
  task automatic lineless_rows_case(input int part);
    case_begin($sformatf("reads of other rows behind a held write to the open row, %0s rate", phy_rate_lo ? "low" : "full"));
    wait_refresh(7);
    line_hold = '{1, 1};
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 0, 7, 32'hA0, 0, lineless_tag(c, part, 0), 0, 1);
      queue_request(c, 1, 7, 32'hA0, 1, lineless_tag(c, part, 1), 0, 1);
      queue_request(c, 0, 7, 32'hA0, 9, lineless_tag(c, part, 2), 9, 0);
      for (int i = 0; i < 3; i++) begin
        queue_request(c, 0, 7, 32'hB0 + i, 2 + i, lineless_tag(c, part, 3 + i), 9, 0);
      end
    end
    fork
      run_traffic(12000);
      hold_line();
      expect_open_at(0, lineless_tag(0, part, 2), 7, 32'hA0);
      expect_open_at(1, lineless_tag(1, part, 2), 7, 32'hA0);
    join
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 3; i++) begin
        expect_served(c, lineless_tag(c, part, 3 + i), $sformatf("read of bank 7 row %0h", 32'hB0 + i));
      end
    end
    case_end();
  endtask

  // bank 7 is open on row 0xA0 and bank 3 on row 0x30 when a write to row 0xA0 arrives with its line
  // held and a read of that row follows. reads of row 0x30 then come in every cycle for longer than
  // the hold, with one read of row 0x31 among them, which closes bank 3 once the older hits are gone.
  task automatic lineless_bank_case(input int part);
    logic [31:0] miss;
    logic [31:0] last;
    case_begin("a read of another row of a busy bank behind a held write to the open row of bank 7");
    wait_refresh(7);
    line_hold = '{1, 1};
    for (int c = 0; c < 2; c++) begin
      queue_request(c, 0, 7, 32'hA0, 0, lineless_tag(c, part, 0), 0, 1);
      queue_request(c, 0, 3, 32'h30, 0, lineless_tag(c, part, 1), 0, 0);
      queue_request(c, 1, 7, 32'hA0, 1, lineless_tag(c, part, 2), 0, 1);
      queue_request(c, 0, 7, 32'hA0, 9, lineless_tag(c, part, 3), 9, 0);
      for (int i = 0; i < HOT_READS; i++) begin
        queue_request(c, 0, 3, (i == MISS_POSITION) ? 32'h31 : 32'h30, (2 + i) % 512, lineless_tag(c, part, 4 + i),
                      (i == 0) ? 9 : 0, 0);
      end
    end
    fork
      run_traffic(16000);
      hold_line();
      expect_open_at(0, lineless_tag(0, part, 3), 7, 32'hA0);
      expect_open_at(1, lineless_tag(1, part, 3), 7, 32'hA0);
      expect_open_at(0, lineless_tag(0, part, 4 + MISS_POSITION), 3, 32'h30);
      expect_open_at(1, lineless_tag(1, part, 4 + MISS_POSITION), 3, 32'h30);
    join
    for (int c = 0; c < 2; c++) begin
      miss = lineless_tag(c, part, 4 + MISS_POSITION);
      last = lineless_tag(c, part, 3 + HOT_READS);
      expect_served(c, miss, "read of bank 3 row 31");
      if (column_of(c, last) < line_release) begin
        fail($sformatf("stimulus: the reads of bank 3 row 30 on channel %0d ended %0d cycles before the held line came",
                       c, line_release - column_of(c, last)));
      end
    end
    case_end();
  endtask

  task automatic test_lineless_hit();
    start("reset", 0);
    source_enable = 1;
    lineless_rows_case(0);
    lineless_bank_case(1);

    // at low rate the forced refresh of bank 7 closes it about 2,600 cycles after the reads arrive,
    // inside the wait bound, so this case cannot tell a held close request from a free one
    rate_sequence(1, reset_set[1], 0);
    lineless_rows_case(2);
  endtask

  task automatic reset_now();
    #0.001;
    core_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
  endtask

  // A read reaches the pins of channel 0 and core_rst_n falls 0 to 2 cycles later. tRTP is far above
  // the other terms of the startup wait, so only a wait that covers tRTP keeps the PREA legal.
  task automatic test_startup_reset();
    timing_set_t set;
    start("reset", 0);
    set = reset_set[0];
    set.t_rtp = 8'd250;
    set.t_ras = 8'd10;
    set.t_xs = 8'd10;
    set.t_wr = 8'd10;
    set.t_rfcpb = 8'd10;
    set.t_refi = 16'hFFFF;
    load_full_set(set);
    source_enable = 1;
    for (int delay = 0; delay < 3; delay++) begin
      bit reached;
      case_begin($sformatf("core reset %0d cycles after a read reaches the pins", delay));
      for (int c = 0; c < 2; c++) begin
        queue_request(c, 0, 3, 32'h155 + delay, delay, {4'd9, 4'(c), 24'(delay)}, 0, 1);
      end
      reached = 0;
      for (int i = 0; i < 2000 && !reached; i++) begin
        @(negedge sample_clk);
        #0.001;
        reached = phy0_col_cmd === COL_RD;
      end
      if (!reached) begin
        fail("stimulus: no read on channel 0 before the core reset");
      end
      repeat (delay) @(negedge sample_clk);
      if (!u_checker0.bank_open[3]) begin
        fail("stimulus: bank 3 of channel 0 closed at the core reset");
      end
      reset_now();
      wait_ready(4000);
      case_end();
    end
  endtask

  // Writes with their lines on channel 0 and a core reset in each cycle from a WR on the pins to
  // WL + 4 after it, at full rate and then at low rate.
  task automatic test_reset_wdata();
    int owed_at_reset;
    start("reset", 0);
    source_enable = 1;
    for (int low_rate = 0; low_rate < 2; low_rate++) begin
      int latency;
      latency = int'(reset_set[low_rate].wl);
      if (low_rate) begin
        rate_sequence(1, reset_set[1], 0);
      end
      case_begin($sformatf("core reset in each cycle of write data at %0s rate", low_rate ? "low" : "full"));
      owed_at_reset = 0;
      for (int delay = 0; delay <= latency + 4; delay++) begin
        bit reached;
        for (int i = 0; i < 8; i++) begin
          queue_request(0, 1, 4 * (i % 4) + delay % 4, 32'h300 + delay, i, {4'd10, 4'(low_rate), 8'(delay), 16'(i)}, 0,
                        i == 0);
        end
        reached = 0;
        for (int i = 0; i < 2000 && !reached; i++) begin
          @(negedge sample_clk);
          #0.001;
          reached = phy0_col_cmd === COL_WR;
        end
        if (!reached) begin
          fail("stimulus: no WR on channel 0 before the core reset");
        end
        repeat (delay) @(negedge sample_clk);
        owed_at_reset += u_checker0.wdata_expected.size() > 0 ? 1 : 0;
        reset_now();
        wait_ready(4000);
      end
      run_traffic(4000);
      if (owed_at_reset < latency) begin
        fail($sformatf("stimulus: only %0d core resets fell with write data owed", owed_at_reset));
      end
      case_end();
    end
  endtask

  // the commands that a spacing counts from reach the pins of channel 0, core_rst_n falls just after
  // the edge that ends the cycle of the last of them, and a request to the closed bank 5 is sent as
  // soon as the ports are ready. its first ACT or column command must keep the spacing from the
  // first of those commands, since the DRAM saw them.
  task automatic spacing_case(input string rule_name, input timing_set_t set, input int limit, input int first_bank,
                              input int count, input bit write_before, input bit write_after, input bit column_rule);
    int seen[$];
    int after;
    string what;
    what = column_rule ? "column command" : "ACT";

    // the checker judges commands before the load by the new set, so let every spacing run out first
    wait_cycles(300);
    load_full_set(set);
    case_begin($sformatf("%0s %0d across a core reset", rule_name, limit));
    for (int i = 0; i < count; i++) begin
      queue_request(0, write_before, first_bank + 4 * i, 32'h500 + i, i, {4'd14, 4'd0, 24'(i)}, 0, i == 0);
    end
    for (int i = 0; i < 2000 && seen.size() < count; i++) begin
      @(negedge sample_clk);
      #0.001;
      if (column_rule ? phy0_col_cmd != COL_NOP : phy0_row_cmd == ROW_ACT) begin
        seen.push_back(cycle);
      end
    end
    if (seen.size() < count) begin
      fail($sformatf("stimulus: %0d of %0d %0ss on channel 0 before the core reset", seen.size(), count, what));
      case_end();
      return;
    end

    // reset just after the edge that ends the last of them
    @(posedge ck_hi);
    #0.01;
    core_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    queue_request(0, write_after, 5, 32'h5A5, 7, {4'd14, 4'd0, 24'hFFFFFF}, 0, 0);

    // first command of the rule after it
    after = NEVER;
    for (int i = 0; i < 4000 && after == NEVER; i++) begin
      @(negedge sample_clk);
      #0.001;
      if (column_rule ? phy0_col_cmd != COL_NOP : phy0_row_cmd == ROW_ACT) begin
        after = cycle;
      end
    end
    if (after == NEVER) begin
      fail($sformatf("no %0s on channel 0 in 4000 cycles after the core reset", what));
    end else begin
      $display("case %0s: first %0s after the core reset in cycle %0d, %0d cycles after the one in cycle %0d", case_name,
               what, after, after - seen[0], seen[0]);
      if (after - seen[0] < limit) begin
        fail($sformatf("%0s: first %0s after a core reset %0d cycles after the one before it, limit %0d", rule_name, what,
                       after - seen[0], limit));
      end
    end
    run_traffic(2000);
    case_end();
  endtask

  // startup terms are short, so that only a startup wait that covers the spacing under test keeps
  // the first commands after the reset legal. tCCD_S is raised alone, above tCCD_L, so that a wait
  // that covers tCCD_L only is seen.
  task automatic test_reset_spacing();
    timing_set_t base;
    timing_set_t set;
    start("reset", 0);
    source_enable = 1;
    base = reset_set[0];
    base.t_xs = 8'd10;
    base.t_ras = 8'd10;
    base.t_rtp = 8'd10;
    base.t_wr = 8'd10;
    base.t_rfcpb = 8'd10;
    base.t_rp = 8'd10;
    base.t_rcd = 8'd10;
    base.wl = 5'd6;
    base.dir_hold = 8'd24;
    base.t_refi = 16'hFFFF;

    set = base;
    set.t_rrd = 8'd250;
    spacing_case("tRRD", set, 250, 3, 1, 0, 0, 0);

    set = base;
    set.t_faw = 8'd255;
    spacing_case("tFAW", set, 255, 0, 4, 0, 0, 0);

    set = base;
    set.t_ccd_s = 8'd250;
    spacing_case("tCCD_S", set, 250, 3, 1, 0, 0, 1);

    set = base;
    set.t_ccd_l = 8'd250;
    spacing_case("tCCD_L", set, 250, 4, 1, 0, 0, 1);

    set = base;
    set.t_wtr = 8'd250;
    set.dir_hold = 8'd255;
    spacing_case("tWTR", set, 250, 3, 1, 1, 0, 1);

    set = base;
    set.t_rtw = 8'd250;
    set.dir_hold = 8'd255;
    spacing_case("tRTW", set, 250, 3, 1, 0, 1, 1);
  endtask

  // Short and zero timing values (Interface, Registers and Scheduling).
  // A read of another row follows a read to a closed bank in the next cycle, with tRAS below 6 and
  // tRCD and tRTP at 0, so that only the rule that a PRE follows the bank's ACT by at least the
  // larger of tRAS and 6 cycles holds the PRE for the second read back; the checker judges that rule
  // on every PRE.
  // Then a core reset finds both channels in self-refresh with tXS 0 in the set of the rate in use.
  // tXS 0 acts as 1, so the startup PREA comes 2 cycles after the SRX (Interface, Resets).
  task automatic test_short_timing();
    timing_set_t set;
    logic [7:0] ras_values[2] = '{8'd0, 8'd5};
    int sre[2];
    bit reached;
    start("reset", 0);
    source_enable = 1;
    foreach (ras_values[k]) begin
      set = reset_set[0];
      set.t_ras = ras_values[k];
      set.t_rcd = 8'd0;
      set.t_rtp = 8'd0;
      set.t_rp = 8'd0;
      set.t_refi = 16'hFFFF;
      load_full_set(set);
      case_begin($sformatf("a read of another row right behind a read to a closed bank, tRAS %0d", set.t_ras));
      for (int c = 0; c < 2; c++) begin
        queue_request(c, 0, 6, 32'h160 + k, 0, {4'd15, 4'(c), 8'hE0, 16'(2 * k)}, 0, 1);
        queue_request(c, 0, 6, 32'h170 + k, 1, {4'd15, 4'(c), 8'hE0, 16'(2 * k + 1)}, 0, 0);
      end
      run_traffic(2000);
      for (int c = 0; c < 2; c++) begin
        int spacing;
        bit floor_binds;
        spacing = c ? u_checker1.pre_after_act(6, floor_binds) : u_checker0.pre_after_act(6, floor_binds);
        $display("case %0s: channel %0d PRE of bank 6 %0d cycles after its ACT", case_name, c, spacing);
        if (!floor_binds) begin
          fail($sformatf("stimulus: on channel %0d the PRE of bank 6 was not held by the 6-cycle floor", c));
        end
      end
      case_end();
    end

    // every timing field of both sets 0, except tCKESR, which keeps the DRAM in self-refresh long
    // enough for the reset to land, and tREFI, which keeps refreshes out of the way
    set = '0;
    set.t_ckesr = 8'd200;
    set.t_refi = 16'hFFFF;
    set.postpone = reset_set[0].postpone;
    set.wl = reset_set[0].wl;
    set.miss_age = reset_set[0].miss_age;
    set.dir_wait = reset_set[0].dir_wait;
    set.dir_hold = reset_set[0].dir_hold;
    set.write_high = reset_set[0].write_high;
    set.write_low = reset_set[0].write_low;
    program_set(0, set);
    program_set(1, set);
    wait_cycles(100);
    case_begin("core reset in self-refresh with every timing field 0 but tCKESR");
    sre[0] = u_checker0.sre_count;
    sre[1] = u_checker1.sre_count;
    arm_sequence(0, set);
    ahb_write(ADDR_CTRL, 32'h100);
    reached = 0;
    for (int i = 0; i < 4000 && !reached; i++) begin
      @(negedge sample_clk);
      reached = u_checker0.sre_count != sre[0] && u_checker1.sre_count != sre[1];
    end
    if (!reached) begin
      fail("stimulus: both channels never issued SRE after the go");
    end
    wait_cycles(10);
    kept_state_reset(32'h0, CORE_RESET_NS);
    if (reset_rate_lo !== 1'b0 || !reset_self_refresh[0] || !reset_self_refresh[1]) begin
      fail("stimulus: the core reset did not find both DRAMs in self-refresh at full rate");
    end
    for (int c = 0; c < 2; c++) begin
      if ((c ? u_checker1.srx_count : u_checker0.srx_count) == 0) begin
        fail($sformatf("stimulus: no SRX on channel %0d after the core reset", c));
      end
      random_stream(c, 40, 4, 35, 30, 20);
    end
    run_traffic(4000);
    case_end();
  endtask

  // cases of a run, each with its own error count and a few messages of its own
  string case_name;
  int case_errors;

  task automatic case_begin(input string name);
    case_name = name;
    case_errors = total_errors();
    bench_print_limit = bench_printed + 10;
    u_checker0.new_case();
    u_checker1.new_case();
    $display("case %0s: starts in cycle %0d", name, cycle);
  endtask

  task automatic case_end();
    $display("case %0s: %0d errors", case_name, total_errors() - case_errors);
  endtask

  task automatic wait_served(input int count, input int limit);
    int base[2];
    int waited;
    base[0] = u_checker0.requests_served;
    base[1] = u_checker1.requests_served;
    waited = 0;
    while (u_checker0.requests_served - base[0] < count || u_checker1.requests_served - base[1] < count) begin
      @(posedge drive_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d and %0d requests served in %0d cycles after the core reset, %0d expected",
                       u_checker0.requests_served - base[0], u_checker1.requests_served - base[1], limit, count));
        return;
      end
    end
  endtask

  // A core reset keeps the rate and the DRAM's self-refresh state. The block must come back at the
  // rate that phy_rate_lo showed when the reset reached the logic, with the set of that rate, and
  // serve traffic at it. CTRL keeps the rate_req that software wrote.
  task automatic kept_state_reset(input logic [31:0] control, input real length_ns);
    logic expected_lo;
    fork
      core_reset(length_ns);
      begin
        @(negedge core_rst_n);
        pending_set = file_set[0];
        pending_low_set = file_set[1];
      end
    join
    sequence_armed = 0;
    expected_lo = reset_rate_lo;
    $display("case %0s: reset at %0s rate, DRAM of channel 0 %0s, of channel 1 %0s", case_name,
             expected_lo ? "low" : "full", reset_self_refresh[0] ? "in self-refresh" : "active",
             reset_self_refresh[1] ? "in self-refresh" : "active");
    wait_ready(4000);
    if (phy_rate_lo !== expected_lo) begin
      fail($sformatf("rate: phy_rate_lo is %0d after the core reset, the reset found %0d", phy_rate_lo, expected_lo));
    end
    expect_register(ADDR_CTRL, control);
    wait_hclk(8);
    expect_register(ADDR_STATUS, {29'b0, 1'b1, 1'b0, expected_lo});
  endtask

  // Core reset in one step of a rate sequence, each step found at the ports:
  // 1 ready low, 2 first SRE, 3 phy_rate_lo changed, 4 inside the clock change,
  // 5 new clock before SRX (to low rate) or the first SRX (to full rate), 6 ready high again.
  // In steps 2 and 5 channel 0 is idle at the go and channel 1 has just started a burst of row
  // misses, whose ACTs hold its PREs back by tRAS, so that the reset finds one channel in
  // self-refresh and the other not.
  task automatic reset_in_step(input int step, input bit target_lo);
    bit start_lo;
    bit expected_lo;
    bit lopsided;
    bit reached;
    int sre[2];
    int srx[2];
    int waited;
    int low_cycles;
    real old_period;
    real new_period;
    start_lo = !target_lo;
    if (phy_rate_lo !== start_lo) begin
      rate_sequence(start_lo, file_set[start_lo], 0);
    end
    lopsided = step == 2 || (step == 5 && !target_lo);
    for (int c = 0; c < 2; c++) begin
      random_stream(c, lopsided ? 40 : 140, 4, 35, 30, 20);
    end
    wait_cycles(60 + random_below(60));
    if (lopsided) begin
      for (waited = 0; waited < 3000 && !(u_source0.done() && u_source1.done() && drained[0] && drained[1]); waited++) begin
        @(posedge drive_clk);
      end
      random_stream(1, 32, 64, 0, 0, 0);
      wait_cycles(14);
    end
    case_begin($sformatf("core reset in step %0d of a sequence to %0s rate", step, target_lo ? "low" : "full"));
    if (u_checker0.outstanding() + u_checker1.outstanding() == 0) begin
      fail("no request in flight at the go");
    end
    old_period = start_lo ? 2.0 * period_ns : period_ns;
    new_period = target_lo ? 2.0 * period_ns : period_ns;
    sre[0] = u_checker0.sre_count;
    sre[1] = u_checker1.sre_count;
    srx[0] = u_checker0.srx_count;
    srx[1] = u_checker1.srx_count;
    arm_sequence(target_lo, file_set[target_lo]);
    ahb_write(ADDR_CTRL, {23'b0, 1'b1, 7'b0, target_lo});

    // find the step
    reached = 0;
    low_cycles = 0;
    for (waited = 0; waited < 6000 && !reached; waited++) begin
      @(negedge sample_clk);
      #0.001;
      case (step)
        1: begin
          low_cycles = (req0_ready || req1_ready || wd0_ready || wd1_ready) ? 0 : low_cycles + 1;
          reached = low_cycles >= 2;
        end
        2: reached = u_checker0.sre_count != sre[0] || u_checker1.sre_count != sre[1];
        3, 4: reached = phy_rate_lo === target_lo;
        5: reached = target_lo ? phy_rate_lo === target_lo
                                : (u_checker0.srx_count != srx[0] || u_checker1.srx_count != srx[1]);
        default: reached = sequence_done;
      endcase
    end
    if (!reached) begin
      fail($sformatf("step %0d of the rate sequence never came", step));
    end
    if (step == 4) begin
      #(8.0 * old_period + 2.0 * new_period);
    end else if (step == 5 && target_lo) begin
      #(8.0 * old_period + 30.0 * new_period);
    end

    kept_state_reset({31'b0, target_lo}, CORE_RESET_NS);
    for (int c = 0; c < 2; c++) begin
      random_stream(c, 40, 4, 35, 30, 20);
    end
    wait_served(24, 4000);
    expected_lo = step >= 3 ? target_lo : start_lo;
    if (reset_rate_lo !== expected_lo) begin
      fail($sformatf("stimulus: the reset in step %0d came at rate %0d", step, reset_rate_lo));
    end
    if ((step == 1 && (reset_self_refresh[0] || reset_self_refresh[1]))
        || (step == 2 && !(reset_self_refresh[0] && !reset_self_refresh[1]))
        || (step == 5 && !target_lo && !(!reset_self_refresh[0] && reset_self_refresh[1]))
        || (step >= 3 && step <= 4 && !(reset_self_refresh[0] && reset_self_refresh[1]))
        || (step == 5 && target_lo && !(reset_self_refresh[0] && reset_self_refresh[1]))
        || (step == 6 && (reset_self_refresh[0] || reset_self_refresh[1]))) begin
      fail($sformatf("stimulus: the reset in step %0d found self-refresh %0d and %0d", step, reset_self_refresh[0],
                     reset_self_refresh[1]));
    end
    case_end();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // each step once towards low rate and once towards full rate, ordered so that few extra
  // sequences are needed to reach the starting rate
  localparam bit STEP_TARGETS[12] = '{1, 1, 1, 0, 1, 0, 0, 0, 0, 1, 0, 1};

  task automatic test_resets();
    bit step_targets[12];
    logic [31:0] status;
    bit reached;
    start("fast", 1);
    for (int c = 0; c < 2; c++) begin
      random_stream(c, 1400, 4, 40, 15, 30);
    end
    source_enable = 1;

    // core reset alone with a line or write unbound, then an ahb read
    wait_cycles(300 + random_below(50));
    for (int i = 0; i < 1000 && u_checker0.lines_accepted == u_checker0.writes_accepted; i++) begin
      @(posedge drive_clk);
    end
    if (u_checker0.lines_accepted == u_checker0.writes_accepted) begin
      fail("no write or line was unbound at the core reset");
    end
    core_reset(CORE_RESET_NS);
    u_ahb.push(u_ahb.transfer_op(ADDR_STATUS, 0, 0, 0));
    ahb_wait();
    wait_ready(3000);
    wait_cycles(300);

    // hresetn alone, then a dropped go
    #(0.3 + 0.001 * random_below(2000));
    top_hresetn = 0;
    #(AHB_RESET_NS);
    top_hresetn = 1;
    wait_cycles(20);
    expect_register(12'h000, reset_set[0].t_rcd | (32'(reset_set[0].t_rp) << 8) | (32'(reset_set[0].t_ras) << 16)
                                 | (32'(reset_set[0].t_rrd) << 24));
    pending_set = reset_set[0];
    u_ahb.push(u_ahb.transfer_op(ADDR_CTRL, 1, 32'h100, 0));
    wait_hclk(2);
    top_hresetn = 0;
    #(AHB_RESET_NS);
    top_hresetn = 1;
    ahb_wait();
    wait_cycles(300);
    do begin
      wait_hclk(8);
      ahb_read(ADDR_STATUS, status);
    end while (status[1]);
    wait_ready(3000);

    // programmed set again
    program_timing();
    rate_sequence(0, file_set[0], 0);
    wait_cycles(200);

    // core reset alone at low rate in mid-traffic
    rate_sequence(1, file_set[1], 0);
    wait_cycles(200);
    case_begin("core reset alone at low rate in mid-traffic");
    if (u_checker0.outstanding() + u_checker1.outstanding() == 0) begin
      fail("no request in flight at the core reset");
    end
    kept_state_reset(32'h1, 2.0 * CORE_RESET_NS);
    if (reset_rate_lo !== 1'b1 || reset_self_refresh[0] || reset_self_refresh[1]) begin
      fail("stimulus: the core reset did not find both DRAMs active at low rate");
    end
    wait_served(24, 4000);
    case_end();

    // core reset inside a sequence that keeps the low rate
    wait_cycles(100);
    case_begin("core reset inside a sequence at low rate");
    arm_sequence(1, file_set[1]);
    ahb_write(ADDR_CTRL, 32'h101);
    wait_cycles(20 + random_below(40));
    kept_state_reset(32'h1, CORE_RESET_NS);
    wait_served(24, 4000);
    case_end();

    // core reset at low rate with hclk stopped
    wait_cycles(100);
    case_begin("core reset at low rate with hclk stopped");
    if (u_checker0.outstanding() + u_checker1.outstanding() == 0) begin
      fail("no request in flight at the core reset");
    end
    wait_hclk(1);
    hclk_stop = 1;
    fork
      kept_state_reset(32'h1, CORE_RESET_NS);
      begin
        int startup_terms[4];
        int startup_wait;
        int restart;
        int first_command[2];
        bit offered;
        bit reported;

        // The load after a core reset needs hclk, so no port may be ready and no command may leave
        // until hclk runs again (Interface, Resets).
        @(posedge core_rst_n);
        offered = 0;
        reported = 0;
        for (int i = 0; i < 100; i++) begin
          @(negedge sample_clk);
          #0.001;
          offered |= req_valid[0] || req_valid[1] || wd_valid[0] || wd_valid[1];
          if (reported) begin
            continue;
          end
          if (req0_ready || wd0_ready || req1_ready || wd1_ready) begin
            fail($sformatf("hclk stopped: req0_ready %b wd0_ready %b req1_ready %b wd1_ready %b, %0d cycles after reset",
                           req0_ready, wd0_ready, req1_ready, wd1_ready, i));
            reported = 1;
          end
          if (phy0_row_cmd != ROW_NOP || phy0_col_cmd != COL_NOP || phy0_wdata_valid
              || phy1_row_cmd != ROW_NOP || phy1_col_cmd != COL_NOP || phy1_wdata_valid) begin
            fail($sformatf({"hclk stopped: %0s and column command %0d on channel 0, %0s and %0d on channel 1, ",
                            "write data valid %b and %b, before any load"}, row_name(phy0_row_cmd), phy0_col_cmd,
                           row_name(phy1_row_cmd), phy1_col_cmd, phy0_wdata_valid, phy1_wdata_valid));
            reported = 1;
          end
          if (phy_rate_lo !== 1'b1 || slice_rate_lo !== 1'b1) begin
            fail($sformatf("hclk stopped: phy_rate_lo %b slice_rate_lo %b after a core reset at low rate", phy_rate_lo,
                           slice_rate_lo));
            reported = 1;
          end
        end
        if (!offered) begin
          fail("stimulus: no sender offered a transfer while hclk was stopped");
        end

        // startup wait counted from the load
        hclk_stop = 0;
        restart = cycle;
        startup_terms = '{int'(file_set[1].t_xs), int'(file_set[1].t_ras), int'(file_set[1].t_wr),
                          int'(file_set[1].t_rfcpb)};
        startup_wait = 0;
        foreach (startup_terms[i]) begin
          if (startup_terms[i] > startup_wait) begin
            startup_wait = startup_terms[i];
          end
        end
        first_command = '{NEVER, NEVER};
        for (int i = 0; i < 2000 && (first_command[0] == NEVER || first_command[1] == NEVER); i++) begin
          @(negedge sample_clk);
          #0.001;
          if (first_command[0] == NEVER && (phy0_row_cmd != ROW_NOP || phy0_col_cmd != COL_NOP)) begin
            first_command[0] = cycle;
          end
          if (first_command[1] == NEVER && (phy1_row_cmd != ROW_NOP || phy1_col_cmd != COL_NOP)) begin
            first_command[1] = cycle;
          end
        end
        for (int c = 0; c < 2; c++) begin
          if (first_command[c] == NEVER) begin
            fail($sformatf("channel %0d issued no command in 2000 cycles after hclk started again", c));
          end else if (first_command[c] - restart < startup_wait) begin
            fail($sformatf("channel %0d issued its first command %0d cycles after hclk started again, startup wait %0d",
                           c, first_command[c] - restart, startup_wait));
          end
        end
      end
    join
    if (reset_rate_lo !== 1'b1 || reset_self_refresh[0] || reset_self_refresh[1]) begin
      fail("stimulus: the core reset did not find both DRAMs active at low rate");
    end
    wait_served(24, 4000);
    case_end();

    // back to full rate for the rest
    rate_sequence(0, file_set[0], 0);
    wait_cycles(200);

    // core reset with hclk stopped
    wait_hclk(1);
    hclk_stop = 1;
    wait_cycles(5);
    core_reset(CORE_RESET_NS);
    wait_cycles(400);
    if (req0_ready || req1_ready || wd0_ready || wd1_ready) begin
      fail("ports ready after a core reset with hclk stopped");
    end
    if (u_checker0.requests_served + u_checker1.requests_served == 0) begin
      fail("no traffic before the resets");
    end
    hclk_stop = 0;
    wait_ready(3000);
    wait_cycles(200);

    // both resets together
    pending_set = reset_set[0];
    u_ahb.push({OP_RESET, 4'b1100, 4'd2, 4'd2, 4'h0, 12'h018, 32'h00000614, 64'h0});
    @(negedge hresetn);
    #0.001;
    core_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    ahb_wait();
    expect_register(12'h018, 32'h00000614);
    expect_register(12'h004, {reset_set[0].t_rtw, reset_set[0].t_ccd_s, reset_set[0].t_ccd_l, reset_set[0].t_faw});
    wait_ready(3000);
    run_traffic(30000);

    // core reset in each step of a rate sequence, towards each rate
    read_timing("steps");
    program_timing();
    rate_sequence(0, file_set[0], 0);
    step_targets = STEP_TARGETS;
    foreach (step_targets[i]) begin
      reset_in_step(i % 6 + 1, step_targets[i]);
    end

    // system reset with both DRAMs in self-refresh and the rate changing
    if (phy_rate_lo !== 1'b0) begin
      rate_sequence(0, file_set[0], 0);
    end
    for (int c = 0; c < 2; c++) begin
      random_stream(c, 100, 4, 35, 30, 20);
    end
    wait_cycles(80);
    case_begin("system reset in step 3 of a sequence to low rate");
    arm_sequence(1, file_set[1]);
    ahb_write(ADDR_CTRL, 32'h101);
    for (int i = 0; i < 6000 && phy_rate_lo !== 1'b1; i++) begin
      @(posedge drive_clk);
    end
    if (phy_rate_lo !== 1'b1 || !u_checker0.self_refresh || !u_checker1.self_refresh) begin
      fail("stimulus: the system reset did not find both DRAMs in self-refresh after P");
    end
    pending_set = reset_set[0];
    pending_low_set = reset_set[1];
    fork
      begin
        top_hresetn = 0;
        #(AHB_RESET_NS);
        top_hresetn = 1;
      end
      begin
        #0.3;
        core_rst_n = 0;
        #(CORE_RESET_NS);
        core_rst_n = 1;
      end
    join
    sequence_armed = 0;
    wait_ready(4000);
    if (phy_rate_lo !== 1'b0) begin
      fail("rate: a system reset did not return the block to full rate");
    end
    expect_register(ADDR_CTRL, 32'h0);
    wait_hclk(8);
    expect_register(ADDR_STATUS, 32'h4);
    wait_served(24, 4000);
    case_end();
    run_traffic(30000);

    // An ACT reaches the pins of channel 0 in the cycle before core_rst_n falls. The startup set
    // has tRAS far above tWR and tRFCpb, so only a startup wait that includes tRAS keeps the PREA
    // legal for the open bank.
    read_timing("startup");
    program_timing();
    rate_sequence(0, file_set[0], 0);
    for (int c = 0; c < 2; c++) begin
      random_stream(c, 200, 64, 30, 0, 10);
    end
    wait_cycles(100 + random_below(40));
    case_begin("core reset just after an ACT");
    reached = 0;
    for (int i = 0; i < 2000 && !reached; i++) begin
      @(negedge sample_clk);
      #0.001;
      reached = phy0_row_cmd === ROW_ACT;
    end
    if (!reached) begin
      fail("stimulus: no ACT on channel 0 before the core reset");
    end
    kept_state_reset(32'h0, CORE_RESET_NS);
    if (reset_rate_lo !== 1'b0 || reset_self_refresh[0] || reset_self_refresh[1]) begin
      fail("stimulus: the core reset did not find both DRAMs active at full rate");
    end
    for (int c = 0; c < 2; c++) begin
      random_stream(c, 40, 4, 35, 30, 20);
    end
    wait_served(24, 4000);
    case_end();
    run_traffic(30000);
  endtask

  task automatic test_loads();
    read_timing("reset");
    reset_set[0] = file_set[0];
    start("load", 1);

    // hresetn in each hclk cycle of a load
    for (int offset = 0; offset < 10; offset++) begin
      read_timing("load");
      program_timing();
      pending_set = file_set[0];
      alternate_set = reset_set[0];
      alternate_valid = 1;
      core_reset(CORE_RESET_NS);
      wait_hclk(offset);
      top_hresetn = 0;
      #(AHB_RESET_NS);
      top_hresetn = 1;
      wait_ready(4000);
      loads_traffic(offset);
      run_traffic(4000);
      $display("hresetn %0d hclk cycles after core reset: channel 0 loaded the %0s set, channel 1 the %0s set", offset,
               u_checker0.resolved_alternate ? "reset" : "programmed",
               u_checker1.resolved_alternate ? "reset" : "programmed");
      if (u_checker0.resolved_alternate != u_checker1.resolved_alternate) begin
        fail("the two channels loaded different timing sets");
      end
    end
    alternate_valid = 0;

    // second core reset in each cycle of a load
    read_timing("load");
    program_timing();
    pending_set = file_set[0];
    for (int offset = 0; offset < 12; offset++) begin
      int errors_before;
      real release_time;
      bit with_hresetn;
      errors_before = total_errors();
      with_hresetn = offset % 4 == 3;
      core_reset(CORE_RESET_NS);
      release_time = $realtime;
      wait_cycles(offset);
      if (with_hresetn) begin
        pending_set = reset_set[0];
        alternate_set = file_set[0];
        alternate_valid = 1;
        // a system reset, so the core reset lasts its minimum length after hresetn falls
        fork
          core_reset(CORE_RESET_NS + 1.0);
          begin
            #0.7;
            top_hresetn = 0;
            #(AHB_RESET_NS);
            top_hresetn = 1;
          end
        join
      end else begin
        core_reset(CORE_RESET_NS);
      end
      wait_ready(4000);
      loads_traffic(16 + offset);
      run_traffic(4000);
      $display("second core reset %0.3f ns after the first ended%0s: %0d errors", core_reset_start - release_time,
               with_hresetn ? ", with hresetn" : "", total_errors() - errors_before);
      alternate_valid = 0;
      if (with_hresetn) begin
        program_timing();
        pending_set = file_set[0];
      end
    end

    // every WL field value, each loaded by a core reset
    for (int latency = 0; latency < 32; latency++) begin
      timing_set_t latency_set;
      logic [7:0] write_recovery;
      write_recovery = (int'(file_set[0].t_wr) > latency) ? file_set[0].t_wr : 8'(latency + 1);
      latency_set = file_set[0];
      latency_set.wl = (latency < 2) ? 5'd2 : 5'(latency);
      latency_set.t_wr = write_recovery;
      ahb_write(12'h008, {3'b0, 5'(latency), write_recovery, timing_words[2][15:0]});
      pending_set = latency_set;
      core_reset(CORE_RESET_NS);
      wait_ready(4000);
      latency_traffic(latency);
      run_traffic(4000);
    end
    pending_set = file_set[0];
    ahb_write(12'h008, timing_words[2]);
  endtask

  // writes over four bank groups, so that several lines are in flight at once
  task automatic latency_traffic(input int latency);
    for (int c = 0; c < 2; c++) begin
      logic [95:0] entry;
      for (int i = 0; i < 8; i++) begin
        entry = '0;
        entry[REQ_WRITE_BIT] = i != 3;
        entry[REQ_BANK_LSB+:4] = 4'(4 * (i % 4) + latency % 4);
        entry[REQ_ROW_LSB+:17] = 17'(32'h200 + latency);
        entry[REQ_COL_LSB+:9] = 9'(i);
        entry[31:0] = {4'd5, 4'(c), 8'(32 + latency), 16'(i)};
        entry[ENTRY_LINE_DELAY_LSB+:8] = LINE_EARLY;
        if (c == 0) begin
          u_source0.push(entry);
        end else begin
          u_source1.push(entry);
        end
      end
    end
  endtask

  task automatic loads_traffic(input int round);
    for (int c = 0; c < 2; c++) begin
      logic [95:0] entry;
      for (int i = 0; i < 10; i++) begin
        entry = '0;
        entry[REQ_WRITE_BIT] = (i == 0) || (random_below(2) == 0);
        entry[REQ_BANK_LSB+:4] = 4'((round + i) % 16);
        entry[REQ_ROW_LSB+:17] = 17'(32'h100 + round);
        entry[REQ_COL_LSB+:9] = 9'(i);
        entry[31:0] = {4'd5, 4'(c), 8'(round), 16'(i)};
        entry[ENTRY_LINE_DELAY_LSB+:8] = 8'hFF;
        entry[ENTRY_IDLE_LSB+:15] = (i == 1) ? 15'd40 : 15'd0;
        if (c == 0) begin
          u_source0.push(entry);
        end else begin
          u_source1.push(entry);
        end
      end
    end
  endtask

  // The next test of a run starts from a system reset, which returns the rate, the DRAM state and
  // every register to their power-up values.
  task automatic restart();
    source_enable = 0;
    line_hold = '{0, 0};
    wait_limit = 4096;
    hold_valid_check = 0;
    sequence_armed = 0;
    alternate_valid = 0;
    hclk_stop = 0;
    u_source0.clear();
    u_source1.clear();
    wait_cycles(20);
    top_hresetn = 0;
    #0.3;
    core_rst_n = 0;
  endtask

  // watchdog
  real watchdog_ns;

  initial begin
    string tests[$];
    int first;
    if (!$value$plusargs("test=%0s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);

    // a run may name several tests, separated by commas
    first = 0;
    watchdog_ns = 0.0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        watchdog_ns += tests[$] == "resets" ? 120000.0 : 60000.0;
        first = i + 1;
      end
    end

    core_rst_n = 0;
    top_hresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    bench_lo = 0;
    hclk_stop = 0;
    source_enable = 0;
    line_hold = '{0, 0};
    alternate_valid = 0;
    wait_limit = 4096;
    bench_errors = 0;
    bench_printed = 0;
    bench_print_limit = 30;
    hold_valid_check = 0;
    reset_cycles = 0;
    system_reset = 0;
    cycle = 0;
    finishing = 0;
    sequence_armed = 0;
    sequence_done = 0;
    sequences_completed = 0;
    low_run_start = -1;
    latency_worst = 0;
    latency_samples = 0;
    last_phy_rate_lo = 0;
    drained[0] = 1;
    drained[1] = 1;
    random_tag[0] = 0;
    random_tag[1] = 0;
    for (int c = 0; c < 2; c++) begin
      column_total[c] = 0;
      for (int p = 0; p < 16; p++) begin
        phase_count[c][p] = 0;
        phase_first[c][p] = 0;
        phase_last[c][p] = 0;
      end
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.066667;
    end
    $display("test %0s, seed %0d, ck_hi period %0.6f ns", test_name, seed, period_ns);
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) begin
        restart();
        $display("test %0s starts in cycle %0d", test_name, cycle);
      end
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "backpressure": test_backpressure();
        "binding": test_binding();
        "collisions": test_collisions();
        "ahb": test_ahb();
        "resets": test_resets();
        "loads": test_loads();
        "rate": test_rate();
        "random": test_random();
        "refresh_force": test_refresh_force();
        "close_hits": test_close_hits();
        "older_hit": test_older_hit();
        "startup_reset": test_startup_reset();
        "reset_wdata": test_reset_wdata();
        "lineless_hit": test_lineless_hit();
        "reset_spacing": test_reset_spacing();
        "short_timing": test_short_timing();
        default: fail($sformatf("unknown test %0s", test_name));
      endcase
    end
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %0s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
