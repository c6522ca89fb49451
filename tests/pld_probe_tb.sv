`timescale 1ns/1ps

// LANE MACRO ENABLES
module pld_lane_probe #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       cmd_valid,
  input logic [1:0] cmd_kind,
  input logic       cmd_half,
  input logic [7:0] buffer_ce,       // region, half, slice
  input logic [7:0] buffer_we,
  input logic [1:0] pointer_ce,      // half
  input logic [1:0] pointer_we
);

  localparam logic [1:0] CMD_DECODE = 2'd0;
  localparam logic [1:0] CMD_SKIP = 2'd1;

  // A macro of a half may be read only while the lane's latest command is a
  // DECODE or SKIP on that half. Writes come from the fill words.
  bit reading;
  bit reading_half;
  bit out_of_reset = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      out_of_reset <= 0;
      reading <= 0;
    end else begin
      out_of_reset <= 1;
      if (out_of_reset) begin
        for (int m = 0; m < 8; m++)
          if (buffer_ce[m] === 1'b1 && buffer_we[m] !== 1'b1)
            assert (reading && reading_half == ((m >> 1) & 1))
            else $error("probe: lane %0d buffer region %0d half %0d slice %0d enabled with no write and no query on its half",
                        LANE, m >> 2, (m >> 1) & 1, m & 1);
        for (int h = 0; h < 2; h++)
          if (pointer_ce[h] === 1'b1 && pointer_we[h] !== 1'b1)
            assert (reading && reading_half == h)
            else $error("probe: lane %0d pointer half %0d enabled with no write and no query on its half", LANE, h);
        assert (!$isunknown({buffer_ce, pointer_ce}))
        else $error("probe: lane %0d macro enable unknown: buffer %b pointer %b", LANE, buffer_ce, pointer_ce);
      end
      if (cmd_valid === 1'b1) begin
        reading <= cmd_kind == CMD_DECODE || cmd_kind == CMD_SKIP;
        reading_half <= cmd_half;
      end
    end
  end

endmodule

module pld_probe_tb;

  pld_tb tb ();

  wire clk = tb.bus.clk;
  wire scan_mode = tb.dut.scan_mode;

  // LANE SCAN ENABLES
  // Timing exception: with scan_mode low every lane's scan_en stays 0, so no
  // lane captures scan_in and scan_out reaches only the scan ports.
  wire [7:0] lane_scan_en = {tb.dut.u_lane7.scan_en, tb.dut.u_lane6.scan_en, tb.dut.u_lane5.scan_en,
                             tb.dut.u_lane4.scan_en, tb.dut.u_lane3.scan_en, tb.dut.u_lane2.scan_en,
                             tb.dut.u_lane1.scan_en, tb.dut.u_lane0.scan_en};

  scan_enable_off: assert property (@(posedge clk) !scan_mode |-> lane_scan_en == 8'd0)
    else $error("probe: lane scan_en %b with scan_mode low", lane_scan_en);

  // SYNCHRONIZERS IN A CORE RESET
  // The core reset clears every clk-domain register, the stages of the pm_clk
  // alive flag included. The request synchronizer has no reset by design.
  wire core_reset = tb.dut.u_reset_sync.rst;
  wire [1:0] alive_stages = {tb.dut.u_power_seq.u_sync_alive.q, tb.dut.u_power_seq.u_sync_alive.meta};

  alive_cleared: assert property (@(posedge clk) $past(core_reset) |-> alive_stages == 2'b00)
    else $error("probe: pm_clk alive flag stages %b one edge into a core reset", alive_stages);

  // MACRO ENABLES
  `define LANE_PROBE(k) \
    pld_lane_probe #(.LANE(k)) u_probe``k ( \
      .clk(tb.dut.u_lane``k``.clk), \
      .rst_n(tb.dut.u_lane``k``.rst_n), \
      .cmd_valid(tb.dut.u_lane``k``.cmd_valid), \
      .cmd_kind(tb.dut.u_lane``k``.cmd_kind), \
      .cmd_half(tb.dut.u_lane``k``.cmd_half), \
      .buffer_ce({tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[1].g_slice[1].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[1].g_slice[0].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[0].g_slice[1].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[0].g_slice[0].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[1].g_slice[1].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[1].g_slice[0].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[0].g_slice[1].u_sram.u_macro.ce_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[0].g_slice[0].u_sram.u_macro.ce_in}), \
      .buffer_we({tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[1].g_slice[1].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[1].g_slice[0].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[0].g_slice[1].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[1].g_half[0].g_slice[0].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[1].g_slice[1].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[1].g_slice[0].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[0].g_slice[1].u_sram.u_macro.we_in, \
                  tb.dut.u_lane``k``.u_buffer.g_region[0].g_half[0].g_slice[0].u_sram.u_macro.we_in}), \
      .pointer_ce({tb.dut.u_lane``k``.u_pointers.g_half[1].u_sram.u_macro.ce_in, tb.dut.u_lane``k``.u_pointers.g_half[0].u_sram.u_macro.ce_in}), \
      .pointer_we({tb.dut.u_lane``k``.u_pointers.g_half[1].u_sram.u_macro.we_in, tb.dut.u_lane``k``.u_pointers.g_half[0].u_sram.u_macro.we_in}) \
    );

  `LANE_PROBE(0)
  `LANE_PROBE(1)
  `LANE_PROBE(2)
  `LANE_PROBE(3)
  `LANE_PROBE(4)
  `LANE_PROBE(5)
  `LANE_PROBE(6)
  `LANE_PROBE(7)

endmodule
