module window #(
  parameter int DEPTH = 48
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic [7:0] miss_age,

  input  logic alloc_valid,
  input  logic alloc_write,
  input  logic [3:0] alloc_bank,
  input  logic [16:0] alloc_row,
  input  logic alloc_hit,
  input  logic alloc_line_ready,
  input  logic [6:0] alloc_line,
  output logic [$clog2(DEPTH)-1:0] alloc_id,

  input  logic bind_valid,
  input  logic [$clog2(DEPTH)-1:0] bind_id,
  input  logic [6:0] bind_line,

  input  logic [3:0] incoming_bank,
  input  logic [16:0] incoming_row,

  input  logic [DEPTH-1:0] update_act,
  input  logic update_pre,
  input  logic update_prea,
  input  logic [15:0] update_bank,

  input  logic [DEPTH-1:0] leave,
  input  logic leave_q,

  output logic [DEPTH-1:0] valid,
  output logic [DEPTH-1:0] hit,
  output logic [DEPTH-1:0] hit_soon,
  output logic [DEPTH-1:0] has_pred,
  output logic [DEPTH-1:0] released,
  output logic [DEPTH-1:0] is_write,
  output logic [DEPTH-1:0] line_ready,
  output logic [DEPTH-1:0] aged,
  output logic [DEPTH*16-1:0] bank_onehot,
  output logic [DEPTH*17-1:0] row,
  output logic [DEPTH*7-1:0] line,
  output logic [DEPTH*DEPTH-1:0] older_than,
  output logic [$clog2(DEPTH)-1:0] issued_id
);

  localparam int ID_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] free_select;
  logic [DEPTH-1:0] free_ahead;
  logic [ID_BITS-1:0] free_ahead_id;
  logic [DEPTH-1:0] alloc_select;
  logic [DEPTH-1:0] bind_select;
  logic [DEPTH-1:0] tail;
  logic [DEPTH-1:0] incoming_match;
  logic [DEPTH-1:0] match;
  logic [15:0] incoming_bank_onehot;
  logic incoming_follows;
  logic [15:0] alloc_bank_onehot;
  logic alloc_has_pred;
  logic [ID_BITS-1:0] match_id;
  logic [ID_BITS-1:0] leave_id;

  // allocation target, chosen a cycle ahead among entries that are neither valid nor being written
  lowest_one #(.WIDTH(DEPTH)) u_free_pick (
    .request(~valid & ~alloc_select),
    .grant(free_ahead),
    .index(free_ahead_id),
    .found()
  );

  always_ff @(posedge clk) begin
    free_select <= free_ahead;
    alloc_id <= free_ahead_id;
  end

  assign alloc_select = alloc_valid ? free_select : '0;
  assign bind_select = bind_valid ? (DEPTH'(1) << bind_id) : '0;
  assign alloc_bank_onehot = 16'd1 << alloc_bank;

  // predecessor search for the request on the pins, a cycle ahead of its allocation.
  // a request of the same bank and row as the one allocated meanwhile follows that new entry.
  assign incoming_bank_onehot = 16'd1 << incoming_bank;
  assign incoming_follows = alloc_valid & (incoming_bank == alloc_bank) & (incoming_row == alloc_row);

  always_ff @(posedge clk) begin
    match <= incoming_follows ? alloc_select : incoming_match;
  end

  always_comb begin
    match_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match_id = match_id | ({ID_BITS{match[i]}} & ID_BITS'(i));
    end
  end

  assign alloc_has_pred = |match;

  // predecessor release, one cycle after the column pick
  always_comb begin
    leave_id = '0;
    for (int i = 0; i < DEPTH; i++) begin
      leave_id = leave_id | ({ID_BITS{leave[i]}} & ID_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    issued_id <= leave_id;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic field_clk;
    logic line_clk;
    logic [15:0] entry_bank;
    logic [16:0] entry_row;
    logic [6:0] entry_line;
    logic [ID_BITS-1:0] entry_pred;
    logic entry_write;
    logic [7:0] wait_count;
    logic same_bank_update;

    assign same_bank_update = |(entry_bank & update_bank);
    assign released[i] = leave_q & has_pred[i] & (entry_pred == issued_id);
    assign incoming_match[i] = valid[i] & tail[i] & ~leave[i] & (|(entry_bank & incoming_bank_onehot)) & (entry_row == incoming_row);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (alloc_select[i]) begin
        valid[i] <= 1'b1;
      end else if (leave[i]) begin
        valid[i] <= 1'b0;
      end
    end

    // an ACT marks only its own entry. later entries of that row take the hit when their predecessor leaves, and cannot issue before.
    always_ff @(posedge clk) begin
      if (alloc_select[i]) begin
        hit[i] <= alloc_hit;
      end else if (update_act[i] || released[i]) begin
        hit[i] <= 1'b1;
      end else if (update_prea || (update_pre && same_bank_update)) begin
        hit[i] <= 1'b0;
      end
    end

    assign hit_soon[i] = hit[i] | released[i];

    always_ff @(posedge clk) begin
      if (alloc_select[i]) begin
        has_pred[i] <= alloc_has_pred;
      end else if (released[i]) begin
        has_pred[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_select[i]) begin
        tail[i] <= 1'b1;
      end else if (alloc_valid && match[i]) begin
        tail[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_select[i]) begin
        line_ready[i] <= alloc_line_ready;
      end else if (bind_select[i]) begin
        line_ready[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_select[i]) begin
        wait_count <= miss_age;
      end else if (wait_count != 8'd0) begin
        wait_count <= wait_count - 8'd1;
      end
    end

    assign aged[i] = wait_count == 8'd0;

    // fields written once per allocation
    clock_gate u_field_gate (
      .clk(clk),
      .enable(alloc_select[i]),
      .test_enable(test_mode),
      .gclk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      entry_bank <= alloc_bank_onehot;
      entry_row <= alloc_row;
      entry_pred <= match_id;
      entry_write <= alloc_write;
    end

    clock_gate u_line_gate (
      .clk(clk),
      .enable(alloc_select[i] | bind_select[i]),
      .test_enable(test_mode),
      .gclk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      entry_line <= alloc_select[i] ? alloc_line : bind_line;
    end

    assign is_write[i] = entry_write;
    assign bank_onehot[i*16 +: 16] = entry_bank;
    assign row[i*17 +: 17] = entry_row;
    assign line[i*7 +: 7] = entry_line;
  end

  // age matrix, upper triangle only: bit (x, y) is set when x is older than y
  for (genvar x = 0; x < DEPTH; x++) begin : g_age_row
    assign older_than[x*DEPTH + x] = 1'b0;

    for (genvar y = x + 1; y < DEPTH; y++) begin : g_age_col
      logic ahead;

      always_ff @(posedge clk) begin
        if (alloc_select[y]) begin
          ahead <= 1'b1;
        end else if (alloc_select[x]) begin
          ahead <= 1'b0;
        end
      end

      assign older_than[y*DEPTH + x] = ahead;
      assign older_than[x*DEPTH + y] = ~ahead;
    end
  end

endmodule
