`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 200;

  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic shifting = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit history [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int cycles;
  int failed;
  int expected;
  int pin_errors;
  int select_errors;
  int select_checks;

  pinyon_sched dut (
    .ck_hi(1'b0),
    .ck_lo(1'b0),
    .core_rst_n(core_rst_n),
    .req0_valid(1'b0),
    .req0_ready(),
    .req0_data('0),
    .wd0_valid(1'b0),
    .wd0_ready(),
    .wd0_data('0),
    .phy0_row_cmd(),
    .phy0_row_bank(),
    .phy0_row_addr(),
    .phy0_col_cmd(),
    .phy0_col_bank(),
    .phy0_col_addr(),
    .phy0_col_tag(),
    .phy0_wdata(),
    .phy0_wdata_valid(),
    .req1_valid(1'b0),
    .req1_ready(),
    .req1_data('0),
    .wd1_valid(1'b0),
    .wd1_ready(),
    .wd1_data('0),
    .phy1_row_cmd(),
    .phy1_row_bank(),
    .phy1_row_addr(),
    .phy1_col_cmd(),
    .phy1_col_bank(),
    .phy1_col_addr(),
    .phy1_col_tag(),
    .phy1_wdata(),
    .phy1_wdata_valid(),
    .phy_rate_lo(),
    .slice_rate_lo(),
    .hclk(1'b0),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize('0),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths from the stitching stage's chain file
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $fatal(1, "no length given for chain %0d", k);
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has length %0d", k, length[k]);
      end
      longest = length[k] > longest ? length[k] : longest;
    end
  end

  always #5 scan_clk = ~scan_clk;

  // The tester holds test_mode, scan_en and both resets at 1 for the whole shift. The scan_shift
  // constraints rest on this: they set the same values by case analysis and drop the hold checks on
  // functional D inputs at the hclk and ck_core crossings.
  always @(posedge scan_clk) begin
    if (shifting && {test_mode, scan_en, core_rst_n, hresetn} !== 4'b1111) begin
      if (pin_errors < 5) begin
        $display("edge %0d: test_mode %b, scan_en %b, core_rst_n %b, hresetn %b during shift", cycles, test_mode,
          scan_en, core_rst_n, hresetn);
      end
      pin_errors++;
    end
  end

  // A random bit enters every chain before each rising edge. After the n-th edge, scan_out shows the bit
  // that entered before edge n - length + 1, inverted once for every register, since SDFH has only QN.
  initial begin
    cycles = 0;
    @(negedge scan_clk);
    shifting = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      history[k][1] = 1'($urandom);
      scan_in[k] = history[k][1];
    end
    while (cycles < longest + CHECKED_BITS) begin
      @(negedge scan_clk);
      cycles++;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycles >= length[k] && checked[k] < CHECKED_BITS) begin
          expected = int'(history[k][cycles - length[k] + 1]) ^ (length[k] % 2);
          if (scan_out[k] !== 1'(expected)) begin
            if (errors[k] < 5) begin
              $display("chain %0d: edge %0d, scan_out %b, expected %0d", k, cycles, scan_out[k], expected);
            end
            errors[k]++;
          end
          checked[k]++;
        end
        history[k][cycles + 1] = 1'($urandom);
        scan_in[k] = history[k][cycles + 1];
      end
    end

    shifting = 1'b0;

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d registers, %0d bits checked, %0d errors", k, length[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != CHECKED_BITS) begin
        failed++;
      end
    end
    $display("scan registers: %0d clock edges checked, %0d with SE low", select_checks, select_errors);
    if (pin_errors != 0) begin
      $display("FAIL: test pins or resets left their shift values at %0d edges", pin_errors);
      failed++;
    end
    if (select_checks == 0) begin
      $display("FAIL: no scan register edge was checked");
      failed++;
    end
    if (select_errors != 0) begin
      $display("FAIL: %0d scan register edges took the functional D input", select_errors);
      failed++;
    end
    if (failed != 0) begin
      $display("FAIL: %0d of %0d chains or shift checks", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS: %0d chains shifted", CHAINS);
    $finish;
  end

endmodule

module scan_select_check (
  input logic CLK,
  input logic SE
);

  // With SE high the register takes SI, so its functional D input is never captured. The check is bound into
  // every scan cell and kept to this one block: a version that also named each crossing register from %m at
  // start-up did not finish a Verilator build of the netlist in 100 minutes. run.sh finds the crossing
  // registers in the netlist and fails unless each is a scan cell, so that this check covers them.
  always @(posedge CLK) begin
    if (scan_shift_tb.shifting) begin
      scan_shift_tb.select_checks++;
      if (SE !== 1'b1) begin
        if (scan_shift_tb.select_errors < 5) begin
          $display("%m: SE %b at a clock edge during shift", SE);
        end
        scan_shift_tb.select_errors++;
      end
    end
  end

endmodule

bind SDFHx1_ASAP7_75t_L scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx1_ASAP7_75t_R scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx1_ASAP7_75t_SL scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx2_ASAP7_75t_L scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx2_ASAP7_75t_R scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx2_ASAP7_75t_SL scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx3_ASAP7_75t_L scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx3_ASAP7_75t_R scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx3_ASAP7_75t_SL scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx4_ASAP7_75t_L scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx4_ASAP7_75t_R scan_select_check u_select_check (.CLK(CLK), .SE(SE));
bind SDFHx4_ASAP7_75t_SL scan_select_check u_select_check (.CLK(CLK), .SE(SE));
