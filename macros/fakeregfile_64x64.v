// Behavioural model of the fakeregfile_64x64 two-port macro with its Liberty pin names.
module fakeregfile_64x64 (
  input  wire rclk,
  input  wire wclk,
  input  wire ren_in,
  input  wire [5:0] raddr_in,
  output reg [63:0] rdata_out,
  input  wire wen_in,
  input  wire [5:0] waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written in the same cycle is undefined in the macro, so the model returns X.
  // With ren_in low the read port's output is unknown too. Verilator turns an X into a constant, 0 unless
  // --x-assign says otherwise, which can pass for a held or an empty word. The X therefore lies over the
  // last output turned one place in a twisted ring, so that the word does not hold in a two-state
  // simulator either.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= {rdata_out[62:0], ~rdata_out[63]} ^ {64{1'bx}};
    end
  end

endmodule
