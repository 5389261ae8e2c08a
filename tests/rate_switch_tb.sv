`timescale 1ns / 1ps

`ifndef CK_CORE
`define CK_CORE dut.ck_core
`endif
`ifndef CK_FAR
`define CK_FAR `CK_CORE
`endif

`ifndef REPLAY

module rate_switch_tb;

  import pinyon_pkg::*;
  import bench_pkg::*;

  localparam real CORE_RESET_NS = 34.2;
  localparam int SWITCHES = 6;
  localparam bit [SWITCHES-1:0] TARGETS = 6'b001011;

  real period_ns;
  real half_period;
  real min_pulse_ns;
  real core_phase_ns;
  real ahb_phase_ns;
  logic reference_hi;
  logic reference_lo;
  logic hclk_reference;
  logic ck_hi;
  logic ck_lo;
  logic hclk;
  logic scan_clk;
  logic sample_clk;
  logic drive_clk;
  logic ahb_sample;
  logic ahb_drive;
  logic bench_lo;
  bit tick;

  logic core_rst_n;
  logic top_hresetn;
  logic hresetn_request;
  wire hresetn = top_hresetn & hresetn_request;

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
  wire [15:0] scan_out;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  timing_set_t pending_set;
  timing_set_t pending_low_set;
  timing_set_t alternate_set;
  logic source_enable;
  logic drained[2];

  traffic_source #(.CHANNEL(0)) u_source0 (
    .sample_clk(sample_clk),
    .drive_clk(drive_clk),
    .sender_rst_n(core_rst_n),
    .enable(source_enable),
    .drained(drained[0]),
    .line_hold(1'b0),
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
    .line_hold(1'b0),
    .req_ready(req1_ready),
    .wd_ready(wd1_ready),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .wd_valid(wd_valid[1]),
    .wd_data(wd_data[1])
  );

`ifndef TRACE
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
    .alternate_valid(1'b0),
    .wait_limit(4096)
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
    .alternate_valid(1'b0),
    .wait_limit(4096)
  );
`endif

`ifndef TRACE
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
`else
  assign hresetn_request = 1'b1;
`endif

  // clocks
  // The bench samples and drives at the phase of ck_core at the boundary, as the constraints assume,
  // so the clock pins lead its reference clocks by core_phase_ns. They are the references delayed by
  // whole periods less that phase, which gives the same edges since both clocks run freely.
  initial begin
    reference_hi = 0;
    reference_lo = 0;
    sample_clk = 0;
    drive_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.066667;
    end
    if (!$value$plusargs("core_phase_ns=%f", core_phase_ns)) begin
      core_phase_ns = 0.0;
    end
    half_period = period_ns / 2.0;
    forever begin
      #(half_period - 0.04);
      tick = !bench_lo || !reference_lo;
      if (tick) begin
        sample_clk = 1;
      end
      #0.02;
      sample_clk = 0;
      #0.02;
      reference_hi = 1;
      reference_lo = ~reference_lo;
      #0.1;
      if (tick) begin
        drive_clk = 1;
      end
      #(half_period - 0.1);
      reference_hi = 0;
      drive_clk = 0;
    end
  end

  always @(reference_hi) begin
    if (core_phase_ns == 0.0) begin
      ck_hi = reference_hi;
    end else begin
      ck_hi <= #(4.0 * period_ns - core_phase_ns) reference_hi;
    end
  end

  always @(reference_lo) begin
    if (core_phase_ns == 0.0) begin
      ck_lo = reference_lo;
    end else begin
      ck_lo <= #(4.0 * period_ns - core_phase_ns) reference_lo;
    end
  end

  initial begin
    hclk_reference = 0;
    ahb_sample = 0;
    ahb_drive = 0;
    if (!$value$plusargs("ahb_phase_ns=%f", ahb_phase_ns)) begin
      ahb_phase_ns = 0.0;
    end
    #0.311;
    forever begin
      #1.2;
      ahb_sample = 1;
      #0.05;
      hclk_reference = 1;
      #0.02;
      ahb_sample = 0;
      #0.18;
      ahb_drive = 1;
      #1.05;
      hclk_reference = 0;
      ahb_drive = 0;
    end
  end

  always @(hclk_reference) begin
    if (ahb_phase_ns == 0.0) begin
      hclk = hclk_reference;
    end else begin
      hclk <= #(5.0 - ahb_phase_ns) hclk_reference;
    end
  end

  initial begin
    scan_clk = 0;
    forever begin
      #5.0;
      scan_clk = ~scan_clk;
    end
  end

  int errors;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d (%0t): %0s", cycle, $realtime, message);
    end
  endtask

  // ck_core pulses at the switch output and at the far end of the tree, apart for the rate sequences
  wire [1:0] probe = {`CK_FAR, `CK_CORE};
  bit watching;
  bit in_sequence;
  real last_change[2];
  real shortest_high[2];
  real shortest_low[2];
  real sequence_high[2];
  real sequence_low[2];
  real reset_shortest[2];
  int short_pulses[2];
  real longest_low;
  real last_rise;
  int core_edges;
  real core_period;
  int new_clock_edge;
  int rate_change_edge;
  bit switch_pending;

  task automatic measure(input int index);
    real width;
    logic level;
    level = probe[index];
    width = $realtime - last_change[index];
    if (watching && core_rst_n) begin
      if (in_sequence) begin
        if (level === 1'b0 && width < sequence_high[index]) begin
          sequence_high[index] = width;
        end
        if (level === 1'b1 && width < sequence_low[index]) begin
          sequence_low[index] = width;
        end
      end else begin
        if (level === 1'b0 && width < shortest_high[index]) begin
          shortest_high[index] = width;
        end
        if (level === 1'b1 && width < shortest_low[index]) begin
          shortest_low[index] = width;
        end
      end
      if (index == 0 && level === 1'b1 && width > longest_low) begin
        longest_low = width;
      end
      // a clock path that shortens every low phase would fill the error list, so only the first are shown
      if (width < min_pulse_ns) begin
        short_pulses[index]++;
        if (short_pulses[index] <= 3) begin
          $display("ERROR cycle %0d (%0t): ck_core %0s pulse of %0.3f ns at the %0s, the limit is %0.3f ns", cycle,
                   $realtime, level ? "low" : "high", width, index ? "far register" : "switch output", min_pulse_ns);
        end
      end
      if (level !== 1'b0 && level !== 1'b1) begin
        fail($sformatf("ck_core unknown at the %0s", index ? "far register" : "switch output"));
      end
    end else if (watching && width < reset_shortest[index]) begin
      reset_shortest[index] = width;
    end
    last_change[index] = $realtime;
  endtask

  always @(probe[0]) begin
    measure(0);
    if (probe[0] === 1'b1) begin
      core_edges++;
      if (switch_pending && ($realtime - last_rise > core_period + 0.01 || $realtime - last_rise < core_period - 0.01)) begin
        new_clock_edge = core_edges;
        switch_pending = 0;
      end
      last_rise = $realtime;
    end
  end

  always @(probe[1]) begin
    measure(1);
  end

  // port-side account of each channel, which the sequences and the senders use
  wire [1:0] req_ready = {req1_ready, req0_ready};
  wire [1:0] wd_ready = {wd1_ready, wd0_ready};
  wire [1:0][2:0] row_cmd = {phy1_row_cmd, phy0_row_cmd};
  wire [1:0][1:0] col_cmd = {phy1_col_cmd, phy0_col_cmd};
  int accepted[2];
  int served[2];
  int total_served[2];
  int sre_count[2];
  int srx_count[2];
  bit dram_self_refresh[2];
  bit after_reset[2];

  function automatic int outstanding(input int channel);
    return accepted[channel] - served[channel];
  endfunction

  always @(posedge sample_clk) begin
    cycle++;
    for (int c = 0; c < 2; c++) begin
      if (!core_rst_n) begin
        accepted[c] = 0;
        served[c] = 0;
        after_reset[c] = 1;
      end else begin
        if (req_valid[c] && req_ready[c]) begin
          accepted[c]++;
        end
        if (col_cmd[c] !== COL_NOP) begin
          served[c]++;
          total_served[c]++;
        end
        // The DRAM keeps its state through a core reset, so one left in self-refresh must see SRX first.
        if (row_cmd[c] !== ROW_NOP && after_reset[c]) begin
          if (dram_self_refresh[c] && row_cmd[c] !== ROW_SRX) begin
            fail($sformatf("ch%0d: DRAM in self-refresh across the core reset, first command %0s, not SRX", c,
                           row_name(row_cmd[c])));
          end
          after_reset[c] = 0;
        end
        if (row_cmd[c] === ROW_SRE) begin
          sre_count[c]++;
          dram_self_refresh[c] = 1;
        end
        if (row_cmd[c] === ROW_SRX) begin
          srx_count[c]++;
          dram_self_refresh[c] = 0;
        end
      end
    end
  end

  // bench side
  logic last_rate;

  always @(negedge sample_clk) begin
    drained[0] = outstanding(0) == 0;
    drained[1] = outstanding(1) == 0;
    if (core_rst_n && phy_rate_lo !== last_rate) begin
      rate_change_edge = core_edges;
    end
    last_rate = phy_rate_lo;
    if (slice_rate_lo !== bench_lo && (slice_rate_lo === 1'b0 || slice_rate_lo === 1'b1)) begin
      bench_lo = slice_rate_lo;
    end
  end

`ifdef SDF_FILE
  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end
`endif

`ifdef TRACE
  // Icarus takes neither the checkers' unpacked structs nor their associative arrays, so the port
  // values that they sample are written once per cycle and checked by the replay below.
  integer trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "rate_switch.trace";
    end
    trace = $fopen(trace_name, "w");
  end

  always @(posedge sample_clk) begin
    $fwrite(trace, "%0.4f %b %b %b %h %h", $realtime, core_rst_n, hresetn, phy_rate_lo, pending_set, pending_low_set);
    $fwrite(trace, " %b %b %h %b %b %h %h %h %h %h %h %h %h %h %b", req_valid[0], req0_ready, req_data[0], wd_valid[0],
            wd0_ready, wd_data[0], phy0_row_cmd, phy0_row_bank, phy0_row_addr, phy0_col_cmd, phy0_col_bank,
            phy0_col_addr, phy0_col_tag, phy0_wdata, phy0_wdata_valid);
    $fwrite(trace, " %b %b %h %b %b %h %h %h %h %h %h %h %h %h %b\n", req_valid[1], req1_ready, req_data[1], wd_valid[1],
            wd1_ready, wd_data[1], phy1_row_cmd, phy1_row_bank, phy1_row_addr, phy1_col_cmd, phy1_col_bank,
            phy1_col_addr, phy1_col_tag, phy1_wdata, phy1_wdata_valid);
    if (core_rst_n && watching && ^{req0_ready, wd0_ready, phy0_row_cmd, phy0_row_bank, phy0_row_addr, phy0_col_cmd,
                                    phy0_col_bank, phy0_col_addr, phy0_col_tag, phy0_wdata, phy0_wdata_valid,
                                    req1_ready, wd1_ready, phy1_row_cmd, phy1_row_bank, phy1_row_addr,
                                    phy1_col_cmd, phy1_col_bank, phy1_col_addr, phy1_col_tag, phy1_wdata,
                                    phy1_wdata_valid, phy_rate_lo, slice_rate_lo} === 1'bx) begin
      fail("unknown value on a ck_core output");
    end
  end
`endif

  logic [31:0] timing_words[26];
  timing_set_t file_set[2];

  task automatic read_timing(input string name);
    logic [173:0] packed_set;
    $readmemh({"tests/cases/timing_", name, ".hex"}, timing_words);
    for (int s = 0; s < 2; s++) begin
      packed_set = {timing_words[14+6*s+5][13:0], timing_words[14+6*s+4], timing_words[14+6*s+3],
                    timing_words[14+6*s+2], timing_words[14+6*s+1], timing_words[14+6*s]};
      file_set[s] = timing_set_t'(packed_set[TIMING_SET_BITS-1:0]);
    end
  endtask

`ifndef TRACE
  task automatic ahb_wait();
    #0.001;
    while (u_ahb.busy()) begin
      @(posedge ahb_drive);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    u_ahb.push(u_ahb.transfer_op(address, 1, data, 0));
    ahb_wait();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    u_ahb.push(u_ahb.transfer_op(address, 0, 32'h0, 0));
    ahb_wait();
    data = u_ahb.last_rdata;
  endtask

`else
  // Icarus takes no part select of a queue entry, as ahb_master uses, so single transfers are driven here.
  int ahb_errors;

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] rdata);
    @(posedge ahb_drive);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    do @(posedge ahb_sample); while (hreadyout !== 1'b1);
    @(posedge ahb_drive);
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? data : 32'h0;
    do @(posedge ahb_sample); while (hreadyout !== 1'b1);
    rdata = hrdata;
    if (hresp !== 1'b0) begin
      ahb_errors++;
      $display("ERROR ahb (%0t): error response at address %h", $realtime, address);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 0, 32'h0, data);
  endtask

  initial begin
    ahb_errors = 0;
    hsel = 0;
    haddr = '0;
    htrans = '0;
    hwrite = 0;
    hsize = '0;
    hwdata = '0;
  end
`endif

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge drive_clk);
  endtask

  // one rate sequence under traffic
  task automatic switch_rate(input bit target_lo);
    logic [31:0] status;
    bit old_lo;
    int fall;
    int rise;
    int low_start;
    int sre[2];
    int waited;
    old_lo = phy_rate_lo;
    core_period = old_lo ? 2.0 * period_ns : period_ns;
    pending_set = file_set[target_lo];
    rate_change_edge = -1;
    new_clock_edge = -1;
    switch_pending = 0;
    if (outstanding(0) == 0 || outstanding(1) == 0) begin
      fail("a channel had no request queued at the go");
    end
    sre[0] = sre_count[0];
    sre[1] = sre_count[1];
    in_sequence = 1;
    ahb_write(ADDR_CTRL, {23'b0, 1'b1, 7'b0, target_lo});

    // the low window is the run of low ready signals that holds both SREs
    fall = -1;
    rise = -1;
    low_start = -1;
    waited = 0;
    while (rise < 0 && waited < 8000) begin
      @(negedge sample_clk);
      waited++;
      if (req0_ready || req1_ready || wd0_ready || wd1_ready) begin
        low_start = -1;
      end else if (low_start < 0) begin
        low_start = cycle;
      end
      if (fall < 0 && sre_count[0] != sre[0] && sre_count[1] != sre[1]) begin
        if (low_start < 0) begin
          fail("SRE issued while a ready signal was high");
        end
        fall = low_start;
      end
      if (fall >= 0 && rate_change_edge >= 0 && new_clock_edge < 0 && !switch_pending && target_lo != old_lo) begin
        switch_pending = 1;
      end
      if (fall >= 0 && (req0_ready || req1_ready || wd0_ready || wd1_ready)) begin
        rise = cycle;
        if (!(req_valid[0] && req_valid[1] && wd_valid[0] && wd_valid[1])) begin
          fail("a sender was not holding valid across the switch");
        end
      end
    end
    in_sequence = 0;
    if (rise < 0) begin
      fail("the ports never became ready after the go");
      return;
    end

    if (target_lo != old_lo) begin
      if (rate_change_edge < 0 || new_clock_edge < 0) begin
        fail("no change of rate or of the ck_core clock was seen");
      end else begin
        $display("switch to %0s rate: %0d ck_core edges from the rate outputs to the new clock, %0d %0s",
                 target_lo ? "low" : "full", new_clock_edge - rate_change_edge, core_edges - new_clock_edge,
                 "edges of the new clock before ready");
        if (new_clock_edge - rate_change_edge < 8) begin
          fail("ck_core changed source less than 8 cycles after the rate outputs");
        end
        if (core_edges - new_clock_edge < 16) begin
          fail("ready rose less than 16 cycles of the new clock after ck_core changed source");
        end
      end
    end
    if (phy_rate_lo !== target_lo) begin
      fail($sformatf("rate is %0d after a sequence towards %0d", phy_rate_lo, target_lo));
    end
    do begin
      repeat (6) @(posedge ahb_drive);
      ahb_read(ADDR_STATUS, status);
    end while (status[1]);
    if (status[0] != target_lo) begin
      fail($sformatf("STATUS shows rate %0d after a sequence towards %0d", status[0], target_lo));
    end
  endtask

  // A core reset of the minimum length once both channels are in self-refresh and the rate outputs
  // have changed, while ck_core is about to change source. The reset keeps the new rate and the
  // self-refresh state, so the block starts at low rate and each channel sends SRX before its PREA.
  task automatic reset_in_sequence();
    logic [31:0] status;
    logic [31:0] control;
    int sre[2];
    int srx[2];
    int waited;
    int reset_edge;
    bit switched_before;
    real first_rise;
    pending_set = file_set[1];
    sre[0] = sre_count[0];
    sre[1] = sre_count[1];
    core_period = period_ns;
    new_clock_edge = -1;
    switch_pending = 1;
    in_sequence = 1;
    ahb_write(ADDR_CTRL, {23'b0, 1'b1, 7'b0, 1'b1});
    waited = 0;
    while (!(sre_count[0] != sre[0] && sre_count[1] != sre[1] && phy_rate_lo === 1'b1) && waited < 8000) begin
      @(negedge sample_clk);
      waited++;
    end
    if (waited >= 8000) begin
      fail("the sequence before the core reset never reached the rate change");
      return;
    end
    wait_cycles(3);
    #0.37;

    // reset
    if (!dram_self_refresh[0] || !dram_self_refresh[1]) begin
      fail("a channel was not in self-refresh when the core reset started");
    end
    switched_before = new_clock_edge >= 0;
    pending_set = file_set[0];
    pending_low_set = file_set[1];
    core_rst_n = 0;
    #(CORE_RESET_NS);
    core_rst_n = 1;
    reset_edge = core_edges;
    srx[0] = srx_count[0];
    srx[1] = srx_count[1];
    $display("core reset of %0.1f ns after the rate outputs changed, %0s", CORE_RESET_NS,
             switched_before ? "after ck_core changed source" : "before ck_core changed source");

    // startup at the kept rate
    waited = 0;
    while (!(req0_ready && req1_ready && wd0_ready && wd1_ready) && waited < 8000) begin
      @(negedge sample_clk);
      waited++;
    end
    in_sequence = 0;
    if (waited >= 8000) begin
      fail("the ports never became ready after the core reset");
    end
    if (!switched_before) begin
      if (new_clock_edge < 0) begin
        fail("ck_core did not change to ck_lo after the core reset");
      end else if (new_clock_edge - reset_edge < 8) begin
        fail($sformatf("ck_core changed source %0d edges after the core reset ended, at least 8 expected",
                       new_clock_edge - reset_edge));
      end else begin
        $display("ck_core changed to ck_lo %0d edges after the core reset ended", new_clock_edge - reset_edge);
      end
    end
    switch_pending = 0;
    for (int c = 0; c < 2; c++) begin
      if (srx_count[c] - srx[c] != 1) begin
        fail($sformatf("ch%0d: %0d SRX between the core reset and ready, 1 expected", c, srx_count[c] - srx[c]));
      end
      if (dram_self_refresh[c]) begin
        fail($sformatf("ch%0d: ready rose with the DRAM in self-refresh", c));
      end
    end
    if (phy_rate_lo !== 1'b1 || slice_rate_lo !== 1'b1) begin
      fail($sformatf("rate outputs %b and %b after a core reset that found low rate", phy_rate_lo, slice_rate_lo));
    end
    @(posedge probe[0]);
    first_rise = $realtime;
    @(posedge probe[0]);
    if ($realtime - first_rise < 2.0 * period_ns - 0.01 || $realtime - first_rise > 2.0 * period_ns + 0.01) begin
      fail($sformatf("ck_core period %0.3f ns after the core reset, the low-rate period is %0.3f ns",
                     $realtime - first_rise, 2.0 * period_ns));
    end
    do begin
      repeat (6) @(posedge ahb_drive);
      ahb_read(ADDR_STATUS, status);
    end while (status[1]);
    if (status[0] != 1'b1) begin
      fail("STATUS does not show low rate after the core reset");
    end
    ahb_read(ADDR_CTRL, control);
    if (control !== 32'h1) begin
      fail($sformatf("CTRL reads %h after the core reset, rate_req 1 was written", control));
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    core_rst_n = 0;
    top_hresetn = 0;
    bench_lo = 0;
    source_enable = 0;
    drained[0] = 1;
    drained[1] = 1;
    watching = 0;
    in_sequence = 0;
    for (int p = 0; p < 2; p++) begin
      last_change[p] = 0.0;
      shortest_high[p] = 1.0e9;
      shortest_low[p] = 1.0e9;
      sequence_high[p] = 1.0e9;
      sequence_low[p] = 1.0e9;
      short_pulses[p] = 0;
      reset_shortest[p] = 1.0e9;
      accepted[p] = 0;
      served[p] = 0;
      total_served[p] = 0;
      sre_count[p] = 0;
      srx_count[p] = 0;
      dram_self_refresh[p] = 0;
      after_reset[p] = 1;
    end
    last_rise = 0.0;
    longest_low = 0.0;
    core_edges = 0;
    core_period = 1.0;
    switch_pending = 0;
    rate_change_edge = -1;
    new_clock_edge = -1;
    last_rate = 0;
    #1;
    min_pulse_ns = period_ns / 2.0 - 0.002;

    // bring up with programmed sets
    read_timing("rate");
    pending_set = file_set[0];
    pending_low_set = file_set[1];
    alternate_set = file_set[0];
    #(CORE_RESET_NS + 10.0);
    @(posedge ahb_drive);
    top_hresetn = 1;
    for (int i = 0; i < 7; i++) begin
      ahb_write(12'(4 * i), timing_words[i]);
      ahb_write(12'(12'h020 + 4 * i), timing_words[7+i]);
    end
    #0.37;
    core_rst_n = 1;
    wait (req0_ready && req1_ready && wd0_ready && wd1_ready);
    watching = 1;

    // traffic with a hot bank
    u_source0.load("tests/cases/rate_ch0.hex");
    u_source1.load("tests/cases/rate_ch1.hex");
    source_enable = 1;
    for (int i = 0; i < SWITCHES; i++) begin
      wait_cycles(120);
      switch_rate(TARGETS[i]);
    end
    wait_cycles(120);
    reset_in_sequence();

    while (!(u_source0.done() && u_source1.done() && drained[0] && drained[1])) begin
      @(posedge drive_clk);
    end
    wait_cycles(40);
`ifdef TRACE
    errors += ahb_errors;
`else
    errors += u_ahb.error_count;
    errors += u_checker0.error_count + u_checker1.error_count;
    if (u_checker0.outstanding() + u_checker1.outstanding() != 0) begin
      fail("requests never served");
    end
`endif
    for (int p = 0; p < 2; p++) begin
      $display("shortest ck_core pulses at the %0s: high %0.3f ns, low %0.3f ns, in rate sequences high %0.3f ns, %0s",
               p ? "far register" : "switch output", shortest_high[p], shortest_low[p], sequence_high[p],
               $sformatf("low %0.3f ns, %0d shorter than %0.3f ns", sequence_low[p], short_pulses[p], min_pulse_ns));
      errors += short_pulses[p];
    end
    $display("shortest ck_core pulse during core reset: %0.3f ns at the switch output, %0.3f ns at the far register",
             reset_shortest[0], reset_shortest[1]);
    $display("longest low time of ck_core: %0.3f ns", longest_low);
    $display("requests served: %0d and %0d, simulated time %0.1f ns", total_served[0], total_served[1], $realtime);
`ifdef TRACE
    $fclose(trace);
    $display("bench errors: %0d, the checkers run on the trace", errors);
`else
    if (errors == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("RATE SWITCH FAIL: %0d errors", errors);
    end
`endif
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog: still running after 200 us");
    $display("RATE SWITCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

`else

// checkers on the port trace of a netlist run
module rate_switch_replay;

  import pinyon_pkg::*;
  import bench_pkg::*;

  logic sample_clk;
  logic core_rst_n;
  logic hresetn;
  logic rate_lo;
  timing_set_t pending_set;
  timing_set_t pending_low_set;
  logic req_valid[2];
  logic req_ready[2];
  logic [63:0] req_data[2];
  logic wd_valid[2];
  logic wd_ready[2];
  logic [255:0] wd_data[2];
  logic [2:0] row_cmd[2];
  logic [3:0] row_bank[2];
  logic [16:0] row_addr[2];
  logic [1:0] col_cmd[2];
  logic [3:0] col_bank[2];
  logic [8:0] col_addr[2];
  logic [31:0] col_tag[2];
  logic [255:0] wdata[2];
  logic wdata_valid[2];

  channel_checker #(.CHANNEL(0)) u_checker0 (
    .sample_clk(sample_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_data(req_data[0]),
    .wd_valid(wd_valid[0]),
    .wd_ready(wd_ready[0]),
    .wd_data(wd_data[0]),
    .row_cmd(row_cmd[0]),
    .row_bank(row_bank[0]),
    .row_addr(row_addr[0]),
    .col_cmd(col_cmd[0]),
    .col_bank(col_bank[0]),
    .col_addr(col_addr[0]),
    .col_tag(col_tag[0]),
    .wdata(wdata[0]),
    .wdata_valid(wdata_valid[0]),
    .rate_lo(rate_lo),
    .pending_set(pending_set),
    .pending_low_set(pending_low_set),
    .alternate_set(pending_set),
    .alternate_valid(1'b0),
    .wait_limit(4096)
  );

  channel_checker #(.CHANNEL(1)) u_checker1 (
    .sample_clk(sample_clk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[1]),
    .wd_valid(wd_valid[1]),
    .wd_ready(wd_ready[1]),
    .wd_data(wd_data[1]),
    .row_cmd(row_cmd[1]),
    .row_bank(row_bank[1]),
    .row_addr(row_addr[1]),
    .col_cmd(col_cmd[1]),
    .col_bank(col_bank[1]),
    .col_addr(col_addr[1]),
    .col_tag(col_tag[1]),
    .wdata(wdata[1]),
    .wdata_valid(wdata_valid[1]),
    .rate_lo(rate_lo),
    .pending_set(pending_set),
    .pending_low_set(pending_low_set),
    .alternate_set(pending_set),
    .alternate_valid(1'b0),
    .wait_limit(4096)
  );

  integer trace;
  string trace_name;
  real when;
  int fields;
  int cycles;
  int errors;

  initial begin
    sample_clk = 0;
    cycles = 0;
    if (!$value$plusargs("trace=%s", trace_name)) begin
      trace_name = "rate_switch.trace";
    end
    trace = $fopen(trace_name, "r");
    if (trace == 0) begin
      $display("RATE SWITCH FAIL: no trace %0s", trace_name);
      $finish;
    end
    fields = $fscanf(trace, "%f %b %b %b %h %h", when, core_rst_n, hresetn, rate_lo, pending_set, pending_low_set);
    while (fields == 6) begin
      for (int c = 0; c < 2; c++) begin
        fields = $fscanf(trace, " %b %b %h %b %b %h %h %h %h %h %h %h %h %h %b", req_valid[c], req_ready[c], req_data[c],
                         wd_valid[c], wd_ready[c], wd_data[c], row_cmd[c], row_bank[c], row_addr[c], col_cmd[c],
                         col_bank[c], col_addr[c], col_tag[c], wdata[c], wdata_valid[c]);
        if (fields != 15) begin
          $display("RATE SWITCH FAIL: trace line %0d is short", cycles + 1);
          $finish;
        end
      end
      if (when > $realtime) begin
        #(when - $realtime);
      end
      sample_clk = 1;
      #0.01;
      sample_clk = 0;
      cycles++;
      fields = $fscanf(trace, "%f %b %b %b %h %h", when, core_rst_n, hresetn, rate_lo, pending_set, pending_low_set);
    end
    errors = u_checker0.error_count + u_checker1.error_count;
    if (u_checker0.outstanding() + u_checker1.outstanding() != 0) begin
      $display("ERROR requests never served: %0d and %0d", u_checker0.outstanding(),
               u_checker1.outstanding());
      errors++;
    end
    $display("checkers on %0d cycles: %0d and %0d requests served, %0d errors", cycles,
             u_checker0.requests_served, u_checker1.requests_served, errors);
    $finish;
  end

endmodule

`endif
