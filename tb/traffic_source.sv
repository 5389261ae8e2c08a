module traffic_source
  import pinyon_pkg::*;
  import bench_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int CAPACITY = 4096
) (
  input logic sample_clk,
  input logic drive_clk,
  input logic sender_rst_n,
  input logic enable,
  input logic drained,
  input logic line_hold,
  input logic req_ready,
  input logic wd_ready,
  output logic req_valid,
  output logic [63:0] req_data,
  output logic wd_valid,
  output logic [255:0] wd_data
);

  logic [95:0] entries[CAPACITY];
  int entry_count;
  int write_count;
  int write_entry[CAPACITY];
  int writes_before[CAPACITY+1];
  int write_transfer[CAPACITY];

  int cycle;
  int next_entry;
  bit offering;
  bit entry_loaded;
  int idle_left;
  bit drain_wait;
  int drained_ticks;
  int next_line;
  bit line_offering;
  int requests_sent;

  logic req_valid_next;
  logic [63:0] req_data_next;
  logic wd_valid_next;
  logic [255:0] wd_data_next;

  initial begin
    clear();
    cycle = 0;
    requests_sent = 0;
    req_valid = 0;
    req_data = '0;
    wd_valid = 0;
    wd_data = '0;
    req_valid_next = 0;
    req_data_next = '0;
    wd_valid_next = 0;
    wd_data_next = '0;
  end

  task automatic clear();
    entry_count = 0;
    write_count = 0;
    writes_before[0] = 0;
    next_entry = 0;
    next_line = 0;
    offering = 0;
    line_offering = 0;
    entry_loaded = 0;
    idle_left = 0;
    drain_wait = 0;
    drained_ticks = 0;
  endtask

  task automatic push(input logic [95:0] entry);
    if (entry_count >= CAPACITY) begin
      $display("ERROR bench: stream of channel %0d is full", CHANNEL);
      return;
    end
    entries[entry_count] = entry;
    if (entry[REQ_WRITE_BIT]) begin
      write_entry[write_count] = entry_count;
      write_transfer[write_count] = NEVER;
      write_count++;
    end
    entry_count++;
    writes_before[entry_count] = write_count;
  endtask

  task automatic load(input string path);
    logic [95:0] file_words[CAPACITY+1];
    int count;
    for (int i = 0; i <= CAPACITY; i++) begin
      file_words[i] = '0;
    end
    $readmemh(path, file_words);
    count = int'(file_words[0][31:0]);
    if (count == 0 || count > CAPACITY) begin
      $display("ERROR bench: %0s holds no stream", path);
    end
    for (int i = 1; i <= count && i <= CAPACITY; i++) begin
      push(file_words[i]);
    end
  endtask

  function automatic bit done();
    return next_entry == entry_count && !offering && next_line == write_count && !line_offering;
  endfunction

  always @(posedge sample_clk) begin
    cycle++;
    if (!sender_rst_n) begin
      offering = 0;
      line_offering = 0;
      entry_loaded = 0;
      idle_left = 0;
      drain_wait = 0;
      next_line = writes_before[next_entry];
    end else begin

      // requests
      if (offering && req_valid && req_ready) begin
        if (entries[next_entry][REQ_WRITE_BIT]) begin
          write_transfer[writes_before[next_entry]] = cycle;
        end
        next_entry++;
        requests_sent++;
        offering = 0;
        entry_loaded = 0;
      end
      if (!offering && enable && next_entry < entry_count) begin
        if (!entry_loaded) begin
          idle_left = int'(entries[next_entry][ENTRY_IDLE_LSB+:15]);
          drain_wait = entries[next_entry][ENTRY_DRAIN_BIT];
          drained_ticks = 0;
          entry_loaded = 1;
        end
        if (drain_wait) begin
          drained_ticks = drained ? drained_ticks + 1 : 0;
          if (drained_ticks >= 2) begin
            drain_wait = 0;
          end
        end
        if (!drain_wait) begin
          if (idle_left > 0) begin
            idle_left--;
          end else begin
            offering = 1;
          end
        end
      end

      // lines, in the order of their writes
      if (line_offering && wd_valid && wd_ready) begin
        next_line++;
        line_offering = 0;
      end
      if (!line_offering && enable && !line_hold && next_line < write_count) begin
        logic [7:0] delay;
        delay = entries[write_entry[next_line]][ENTRY_LINE_DELAY_LSB+:8];
        if (delay == LINE_EARLY) begin
          line_offering = 1;
        end else if (write_transfer[next_line] != NEVER && cycle >= write_transfer[next_line] + int'(delay)) begin
          line_offering = 1;
        end
      end
    end

    req_valid_next = offering;
    req_data_next = offering ? entries[next_entry][63:0] : '0;
    wd_valid_next = line_offering;
    wd_data_next = line_offering ? line_data(CHANNEL, entries[write_entry[next_line]][31:0]) : '0;
  end

  always @(posedge drive_clk) begin
    req_valid <= req_valid_next;
    req_data <= req_data_next;
    wd_valid <= wd_valid_next;
    wd_data <= wd_data_next;
  end

endmodule
