module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] read_word;
  logic [63:0] memory [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word written at the same edge returns unknown data, as the macro does not define it
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        read_word <= 'x;
      end else begin
        read_word <= memory[raddr_in];
      end
    end
  end

  // Netlist runs with delays give the read data the view's clock-to-output (SRAM_READ_DELAY, in ns): without
  // it the word changes at rclk, and a load whose clock arrives later takes the next word.
`ifdef SRAM_READ_DELAY
  assign #(`SRAM_READ_DELAY) rdata_out = read_word;
`else
  assign rdata_out = read_word;
`endif

endmodule
