// Behavioural model of the kit's fakeram7_64x28 macro, whose kit view is an empty stub.
module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];

  // A write replaces the word, and the read port returns the word as it was before the edge.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 28'bx;
    end
  end

  // STACK ORDER
  // The macro serves only as an engine's stack spill store, clocked for a spill or a
  // refill. Every access must then write the next free word (word 0 after a core
  // reset) or read back the last word written. Edges without ce_in are not judged,
  // because the gate also opens in a core reset, which this model cannot see. The
  // first edge is skipped as well, because the port registers take their reset there.
  integer spilled = 0;
  reg     judged = 1'b0;
  reg     reported = 1'b0;
  reg     out_of_order;

  always @(posedge clk) begin
    if (judged && ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        out_of_order = addr_in != spilled[5:0] && addr_in != 6'd0;
      else
        out_of_order = spilled == 0 || addr_in != spilled[5:0] - 6'd1;
      if (out_of_order && !reported) begin
        reported <= 1'b1;
        $error("%s of word %0d with %0d words spilled, which is neither a spill nor a refill", we_in ? "write" : "read",
               addr_in, spilled);
      end
      if (we_in)
        spilled <= addr_in + 32'd1;
      else if (!out_of_order)
        spilled <= spilled - 1;
    end
    judged <= 1'b1;
  end

endmodule
