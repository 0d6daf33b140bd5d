// Behavioural model of the fakeram_256x128 macro with its Liberty pin names.
module fakeram_256x128 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // A read returns the word before a write to it.
  // With ce_in low the output is unknown, as in the kit's models. Verilator turns an X into a constant,
  // 0 unless --x-assign says otherwise, which can pass for a held or an empty word. The X therefore lies
  // over the last output turned one place in a twisted ring, so that the word does not hold in a
  // two-state simulator either.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {rd_out[126:0], ~rd_out[127]} ^ {128{1'bx}};
    end
  end

endmodule
