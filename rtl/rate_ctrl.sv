module rate_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic system_reset,
  input  logic go_pending,
  input  logic go_target_lo,
  output logic go_take,
  output logic load_request,
  output logic load_rate_lo,
  input  logic load_done,
  input  logic in_sr0,
  input  logic in_sr1,
  input  logic running0,
  input  logic running1,
  output logic accept_en,
  output logic sr_req,
  output logic phy_rate_lo,
  output logic slice_rate_lo,
  output logic clock_select_lo,
  output logic busy
);

  typedef enum logic [3:0] {
    STATE_START,
    STATE_START_LOAD,
    STATE_START_RUN,
    STATE_IDLE,
    STATE_ENTER_SR,
    STATE_RATE_HOLD,
    STATE_SWITCH,
    STATE_LOAD,
    STATE_WAIT_LOAD,
    STATE_EXIT_SR
  } state_t;

  localparam logic [4:0] RATE_HOLD_CYCLES = 5'd8;

  // up to six ck_core edges of the old clock can still arrive after the select changes, so the
  // count of 22 leaves at least 16 edges of the new clock
  localparam logic [4:0] SWITCH_CYCLES = 5'd22;

  state_t state;
  logic [4:0] count;
  logic target_lo;
  logic switch_settling;
  logic both_in_sr;
  logic both_running;

  assign both_in_sr = in_sr0 & in_sr1;
  assign both_running = running0 & running1 & ~in_sr0 & ~in_sr1;
  assign go_take = (state == STATE_IDLE) & go_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_START;
      count <= '0;
      target_lo <= 1'b0;
      load_request <= 1'b0;
      load_rate_lo <= 1'b0;
      accept_en <= 1'b0;
      sr_req <= 1'b0;
      busy <= 1'b0;

      // a core reset alone keeps the rate and the switch
      if (system_reset) begin
        phy_rate_lo <= 1'b0;
        slice_rate_lo <= 1'b0;
        clock_select_lo <= 1'b0;
        switch_settling <= 1'b0;
      end
    end else begin
      load_request <= 1'b0;
      count <= count + 5'd1;

      case (state)
        // startup at the rate in use. a core reset that cut a rate sequence short after P
        // finishes the clock change first, with both channels still in self-refresh.
        STATE_START: begin
          target_lo <= phy_rate_lo;
          count <= '0;
          if (clock_select_lo != phy_rate_lo) begin
            state <= STATE_RATE_HOLD;
          end else if (switch_settling) begin
            state <= STATE_SWITCH;
          end else begin
            load_request <= 1'b1;
            load_rate_lo <= phy_rate_lo;
            state <= STATE_START_LOAD;
          end
        end

        STATE_START_LOAD: begin
          if (load_done) begin
            state <= STATE_START_RUN;
          end
        end

        STATE_START_RUN: begin
          if (both_running) begin
            accept_en <= 1'b1;
            state <= STATE_IDLE;
          end
        end

        // rate sequence
        STATE_IDLE: begin
          if (go_pending) begin
            target_lo <= go_target_lo;
            accept_en <= 1'b0;
            sr_req <= 1'b1;
            busy <= 1'b1;
            state <= STATE_ENTER_SR;
          end
        end

        STATE_ENTER_SR: begin
          if (both_in_sr) begin
            count <= '0;
            if (target_lo != phy_rate_lo) begin
              phy_rate_lo <= target_lo;
              slice_rate_lo <= target_lo;
              state <= STATE_RATE_HOLD;
            end else begin
              state <= STATE_LOAD;
            end
          end
        end

        STATE_RATE_HOLD: begin
          if (count == RATE_HOLD_CYCLES - 5'd1) begin
            clock_select_lo <= target_lo;
            switch_settling <= 1'b1;
            count <= '0;
            state <= STATE_SWITCH;
          end
        end

        STATE_SWITCH: begin
          if (count == SWITCH_CYCLES - 5'd1) begin
            switch_settling <= 1'b0;
            state <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          load_request <= 1'b1;
          load_rate_lo <= target_lo;
          state <= STATE_WAIT_LOAD;
        end

        STATE_WAIT_LOAD: begin
          if (load_done) begin
            sr_req <= 1'b0;
            state <= STATE_EXIT_SR;
          end
        end

        STATE_EXIT_SR: begin
          if (both_running) begin
            accept_en <= 1'b1;
            busy <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_START;
        end
      endcase
    end
  end

endmodule
