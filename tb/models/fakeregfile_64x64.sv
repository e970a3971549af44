module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  logic [63:0] read_word;

  // last access of each port, to find a read and a write of one word at one edge
  realtime read_time;
  realtime write_time;
  realtime clash_time;
  logic [5:0] read_address;
  logic [5:0] write_address;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
    clash_time = -2.0;
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == read_time && write_address == read_address) begin
        read_word <= 'x;
      end else begin
        read_word <= memory[raddr_in];
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == write_time && read_address == write_address) begin
        clash_time = write_time;
      end
    end
  end

  // a clash found after the read spoils the word until the next read
  assign rdata_out = clash_time == read_time ? 'x : read_word;

endmodule
