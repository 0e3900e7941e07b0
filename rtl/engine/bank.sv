// Point bank: one 256x32 macro with its port registers, clock gate and read capture.
module bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [29:0] write_data,
  output logic [29:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [29:0] write_data_q;
  logic        ram_clk;
  logic [31:0] ram_data;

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

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   ({2'b00, write_data_q}),
    .rd_out  (ram_data)
  );

  // READ CAPTURE

  always_ff @(posedge clk) begin
    read_data <= ram_data[29:0];
  end

endmodule
