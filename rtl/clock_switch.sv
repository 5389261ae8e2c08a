module clock_switch (
  input  logic ck_hi,
  input  logic ck_lo,
  input  logic scan_clk,
  input  logic reset_n,
  input  logic ahb_reset_n,
  input  logic test_mode,
  input  logic select_lo,
  output logic ck_core,
  output logic system_reset_hi
);

  localparam int QUIET_CYCLES = 8;

  logic hi_reset;
  logic hi_ahb_reset;
  logic select_lo_in_hi;
  logic want_lo;
  logic grant_lo;
  logic grant_lo_in_lo;
  logic lo_active_in_hi;
  logic [QUIET_CYCLES-1:0] quiet;
  logic arm_hi_n;
  logic enable_hi;
  logic enable_lo;
  logic gated_hi;
  logic gated_lo;
  logic switched_clock;

  // core and system resets, taken on the ck_hi side alone
  reset_sync u_hi_reset_sync (
    .clk(ck_hi),
    .reset_n(reset_n),
    .test_mode(test_mode),
    .reset(hi_reset)
  );

  reset_sync u_hi_ahb_reset_sync (
    .clk(ck_hi),
    .reset_n(ahb_reset_n),
    .test_mode(test_mode),
    .reset(hi_ahb_reset)
  );

  // a core reset alone leaves the switch as it is. the switch returns to ck_hi only on a system
  // reset, which is hresetn seen low during a core reset, and which lasts until the core reset ends.
  // the flag sets itself from any start state, so it needs no reset of its own. the ck_lo side only
  // follows the grant: a reset taken there separately could stop ck_core while ck_hi keeps the grant.
  always_ff @(posedge ck_hi) begin
    system_reset_hi <= hi_reset & (system_reset_hi | hi_ahb_reset);
  end

  // ck_hi side decides, ck_lo side follows the grant
  synchronizer #(.WIDTH(1)) u_select_sync (
    .clk(ck_hi),
    .data_in(select_lo),
    .data_out(select_lo_in_hi)
  );

  synchronizer #(.WIDTH(1)) u_grant_sync (
    .clk(ck_lo),
    .data_in(grant_lo),
    .data_out(grant_lo_in_lo)
  );

  synchronizer #(.WIDTH(1)) u_active_sync (
    .clk(ck_hi),
    .data_in(grant_lo_in_lo),
    .data_out(lo_active_in_hi)
  );

  assign want_lo = select_lo_in_hi & ~system_reset_hi;

  // a grant withdrawn early can still reach the ck_lo side, so ck_hi is enabled only after the grant
  // and its echo have both been low for QUIET_CYCLES cycles. the shift register fills by itself and
  // needs no reset.
  always_ff @(posedge ck_hi) begin
    quiet <= {quiet[QUIET_CYCLES-2:0], ~grant_lo & ~lo_active_in_hi};
  end

  always_ff @(posedge ck_hi) begin
    grant_lo <= want_lo & (grant_lo | (arm_hi_n & ~enable_hi & (&quiet)));
  end

  always_ff @(posedge ck_hi) begin
    arm_hi_n <= ~(~want_lo & ~grant_lo & (&quiet));
  end

  // enables change only while their own clock is low
  DFFLQNx1_ASAP7_75t_R u_enable_hi (
    .CLK(ck_hi),
    .D(arm_hi_n),
    .QN(enable_hi)
  );

  DFFLQNx1_ASAP7_75t_R u_enable_lo (
    .CLK(ck_lo),
    .D(~grant_lo_in_lo),
    .QN(enable_lo)
  );

  // gating and merge
  AND2x2_ASAP7_75t_R u_gate_hi (
    .A(ck_hi),
    .B(enable_hi),
    .Y(gated_hi)
  );

  AND2x2_ASAP7_75t_R u_gate_lo (
    .A(ck_lo),
    .B(enable_lo),
    .Y(gated_lo)
  );

  OR2x2_ASAP7_75t_R u_or (
    .A(gated_hi),
    .B(gated_lo),
    .Y(switched_clock)
  );

  clock_mux u_test_mux (
    .clock0(switched_clock),
    .clock1(scan_clk),
    .select(test_mode),
    .clock_out(ck_core)
  );

endmodule
