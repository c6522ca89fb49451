`timescale 1ns/1ps

module pld_tb;

  import pld_tb_pkg::*;

  pld_tb_bus bus ();
  pld_bench bench;
  real period_ns = 0.714;
  real pm_period_ns = 10.004;
  int unsigned seed = 1;
  wire [8:0] scan_out;

  // DRIVEN INPUTS
  // The bench class drives these through its virtual interface. On a netlist
  // the two-state simulator evaluated the logic that reads such a member only
  // once, at time 0, so the query decode never saw a lane number. A process
  // copies every driven input into a plain variable in the same time step.
  logic rst_n;
  logic pm_rst_n;
  logic [255:0] fill_tdata;
  logic fill_tvalid;
  logic fill_tlast;
  logic [63:0] qry_data;
  logic qry_valid;
  logic pm_req;

  initial forever begin
    rst_n = bus.rst_n;
    pm_rst_n = bus.pm_rst_n;
    fill_tdata = bus.fill_tdata;
    fill_tvalid = bus.fill_tvalid;
    fill_tlast = bus.fill_tlast;
    qry_data = bus.qry_data;
    qry_valid = bus.qry_valid;
    pm_req = bus.pm_req;
    @(bus.rst_n or bus.pm_rst_n or bus.fill_tdata or bus.fill_tvalid or bus.fill_tlast
      or bus.qry_data or bus.qry_valid or bus.pm_req);
  end

  pld_top dut (
    .clk(bus.clk),
    .rst_n(rst_n),
    .pm_clk(bus.pm_clk),
    .pm_rst_n(pm_rst_n),
    .fill_tdata(fill_tdata),
    .fill_tvalid(fill_tvalid),
    .fill_tlast(fill_tlast),
    .fill_tready(bus.fill_tready),
    .qry_data(qry_data),
    .qry_valid(qry_valid),
    .qry_ready(bus.qry_ready),
    .pm_req(pm_req),
    .pm_ack(bus.pm_ack),
    .res_valid(bus.res_valid),
    .res_count(bus.res_count),
    .res_data(bus.res_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) bus.clk = ~bus.clk;
  end

  // pm_clk drifts against clk and starts at a phase taken from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(0.5 + ((seed * 37) % 91) * 0.1);
    forever begin
      bus.pm_clk = 1'b1;
      #(pm_period_ns / 2.0);
      bus.pm_clk = 1'b0;
      #(pm_period_ns / 2.0);
    end
  end

  // ASSERTIONS AFTER RESET
  // The lanes' reset comes from a top register, which starts at random in
  // the gate-level runs, so the lanes' own assertions stay off until the
  // engine first accepts a query after the core reset.
  initial begin
    $assertoff;
    wait (bus.rst_n === 1'b1);
    wait (bus.qry_ready === 1'b1);
    $asserton;
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
