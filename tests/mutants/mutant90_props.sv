module mutant90_props (
  input logic clk,
  input logic rst,
  input logic direction,
  input logic direction_next,
  input logic other_any,
  input logic [7:0] other_wait,
  input logic [7:0] hold_count
);

  logic first = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // start in reset, as every bench does
  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // The wait counter restarts on every change while the hold counter is loaded, so their sum never
  // passes 255. The saturating hold of other_wait is then never taken, which makes mutant 90 equivalent.
  always_comb begin
    if (reset_seen) begin
      assert ({1'b0, other_wait} + {1'b0, hold_count} <= 9'd255);
      assert (rst || !other_any || direction_next != direction || other_wait != 8'hff);
    end
  end

endmodule

bind selector mutant90_props u_mutant90_props (.*);
