// Stack spill store: one 64x28 macro with its port registers, clock gate and read capture.
module stack_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [24:0] write_data,
  output logic [24:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [5:0]  address_q;
  logic [24:0] write_data_q;
  logic        ram_clk;
  logic [27:0] ram_data;

  // PORT REGISTERS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= access;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // MACRO

  clock_gate u_gate (
    .clk         (clk),
    .enable      (access_q || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x28 u_ram (
    .clk     (ram_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   ({3'b000, write_data_q}),
    .rd_out  (ram_data)
  );

  // READ CAPTURE

  always_ff @(posedge clk) begin
    read_data <= ram_data[24:0];
  end

endmodule
