#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
out=$root/build/bench/xcheck
kit=${FLOW_HOME:-}/platforms/asap7/verilog

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$kit/fakeram7_256x32.v" ] || fail "no $kit/fakeram7_256x32.v"
sources=$(ls "$rtl"/*/*.sv 2> /dev/null | tr '\n' ' ')
[ -n "$sources" ] || fail "no RTL under $rtl"
rm -rf "$out"
mkdir -p "$out"

# RTL TO PLAIN VERILOG
# Icarus reads the design after Yosys has elaborated it, and its multiplexers then spread an unknown select.
cat > "$out/cells.sv" << 'EOF'
(* blackbox *)
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF
timeout 600 yosys -q -l "$out/yosys.log" -p "
  read_slang --top oland_oct $out/cells.sv $kit/fakeram7_256x32.sv $kit/fakeram7_64x28.sv $sources
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/oland_oct.v
" > /dev/null || fail "yosys, see $out/yosys.log"

# MEMORY AND CELL MODELS
# The kit's 256x32 model ORs a write into the old word; the copy here replaces the word as the macro does.
# Its specify block is dropped because Icarus cannot parse the vector path delay in it.
sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' "$kit/fakeram7_256x32.v" > "$out/fakeram7_256x32.v"
grep -q "mem\[addr_in\] <= wd_in;" "$out/fakeram7_256x32.v" || fail "the kit's 256x32 model has changed"

# BENCH
cat > "$out/xcheck_tb.v" << 'EOF'
`timescale 1ns/1ps
module xcheck_tb;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg [63:0] s_pts_tdata = 64'h0;
  reg s_pts_tuser = 1'b0;
  reg s_pts_tlast = 1'b0;
  reg s_pts_tvalid = 1'b0;
  reg m_occ_tready = 1'b1;
  reg [7:0] ring_in_data = 8'h00;
  reg ring_in_valid = 1'b0;
  wire [7:0] scan_out;
  wire s_pts_tready;
  wire [31:0] m_occ_tdata;
  wire [3:0] m_occ_tkeep;
  wire [2:0] m_occ_tid;
  wire m_occ_tuser;
  wire m_occ_tlast;
  wire m_occ_tvalid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  reg checking = 1'b0;
  integer errors = 0;
  integer beats = 0;
  integer frames = 0;
  integer i;

  oland_oct dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'h00), .scan_out (scan_out),
    .s_pts_tdata (s_pts_tdata), .s_pts_tuser (s_pts_tuser), .s_pts_tlast (s_pts_tlast),
    .s_pts_tvalid (s_pts_tvalid), .s_pts_tready (s_pts_tready),
    .m_occ_tdata (m_occ_tdata), .m_occ_tkeep (m_occ_tkeep), .m_occ_tid (m_occ_tid),
    .m_occ_tuser (m_occ_tuser), .m_occ_tlast (m_occ_tlast), .m_occ_tvalid (m_occ_tvalid),
    .m_occ_tready (m_occ_tready),
    .ring_in_data (ring_in_data), .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data), .ring_out_valid (ring_out_valid)
  );

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever begin
      ring_clk = 1'b1;
      #5.006;
      ring_clk = 1'b0;
      #5.007;
    end
  end

  // CHECKS
  // Icarus gives $isunknown of a concatenation as 1 whatever its bits, so the reduction XOR is used instead.
  always @(posedge clk)
    if (checking) begin
      if (^{s_pts_tready, m_occ_tvalid, m_occ_tlast, m_occ_tuser, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("unknown control output at %0t ns: s_pts_tready %b m_occ_tvalid %b m_occ_tlast %b m_occ_tuser %b scan_out %b",
                   $time, s_pts_tready, m_occ_tvalid, m_occ_tlast, m_occ_tuser, scan_out);
      end
      if (m_occ_tvalid === 1'b1 && ^{m_occ_tid, m_occ_tkeep, m_occ_tdata} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("valid occupancy beat with unknown bits at %0t ns: %b %b %h", $time, m_occ_tid, m_occ_tkeep, m_occ_tdata);
      end
      if (m_occ_tvalid === 1'b1)
        beats = beats + 1;
    end

  always @(posedge ring_clk)
    if (checking) begin
      if (^ring_out_valid === 1'bx || ring_out_valid === 1'b1 && ^ring_out_data === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("unknown ring output at %0t ns: valid %b data %h", $time, ring_out_valid, ring_out_data);
      end
      if (ring_out_valid === 1'b1)
        frames = frames + 1;
    end

  // STIMULUS
  task ring_byte(input [7:0] value, input valid);
    begin
      @(posedge ring_clk);
      #1;
      ring_in_data = value;
      ring_in_valid = valid;
    end
  endtask

  task point(input [15:0] tile, input [15:0] x, input [15:0] y, input [15:0] z, input first, input last);
    begin
      s_pts_tdata = {tile, z, y, x};
      s_pts_tuser = first;
      s_pts_tlast = last;
      s_pts_tvalid = 1'b1;
      @(posedge clk);
      while (s_pts_tready !== 1'b1)
        @(posedge clk);
      #0.1;
      s_pts_tvalid = 1'b0;
    end
  endtask

  // Both resets from an unknown start, each at its minimum length, then every output is held known
  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(4 * 10.013);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (4)
      @(posedge ring_clk);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h86, 1'b1);
    ring_byte(8'h02, 1'b1);
    ring_byte(8'h00, 1'b0);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h87, 1'b1);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b0);
    repeat (30)
      @(posedge ring_clk);

    for (i = 0; i < 24; i = i + 1)
      point(16'h0100 + i / 8, 16'd40 * i, 16'd3000 - 16'd7 * i, 16'd77 * i, i % 8 == 0, i % 8 == 7);
    repeat (2000)
      @(posedge clk);

    ring_byte(8'h02, 1'b1);
    ring_byte(8'h0F, 1'b1);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b0);
    repeat (20)
      @(posedge ring_clk);

    $display("%0d occupancy beats and %0d ring bytes seen", beats, frames);
    if (beats == 0 || frames == 0)
      $display("XCHECK FAIL: the run produced no output to check");
    else if (errors != 0)
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    else
      $display("XCHECK PASS");
    $finish;
  end
endmodule
EOF

# RUN
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$out/xcheck_tb.v" "$out/oland_oct.v" "$out/fakeram7_256x32.v" \
  "$root/tb/models/fakeram7_64x28.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.v" > "$out/iverilog.log" 2>&1 \
  || fail "iverilog, see $out/iverilog.log"
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || fail "vvp ended with an error or ran out of time, see $out/xcheck.log"
tail -n 4 "$out/xcheck.log"
grep -qi "assert" "$out/xcheck.log" && fail "an assertion failed, see $out/xcheck.log"
grep -q "^XCHECK PASS$" "$out/xcheck.log" || fail "see $out/xcheck.log"
