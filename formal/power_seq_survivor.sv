// Power sequencer and its mutated copy on the same free inputs.
module power_seq_survivor (
  input  logic clk,
  input  logic rst,
  input  logic pm_clk,
  input  logic pm_rst,
  input  logic pm_req,
  input  logic queries_idle,
  input  logic counts_zero,
  input  logic fill_idle,
  input  logic lanes_busy
);

  logic [8:0] good_out;
  logic [8:0] mutant_out;

  pld_power_seq u_good (
    .clk(clk),
    .rst(rst),
    .pm_clk(pm_clk),
    .pm_rst(pm_rst),
    .pm_req(pm_req),
    .pm_ack(good_out[0]),
    .queries_idle(queries_idle),
    .counts_zero(counts_zero),
    .fill_idle(fill_idle),
    .lanes_busy(lanes_busy),
    .request_seen(good_out[1]),
    .traffic_on(good_out[2]),
    .lanes_up(good_out[3]),
    .clamp_enable(good_out[4]),
    .lane_reset(good_out[5]),
    .lane_clock_on(good_out[6]),
    .rail_on(good_out[7]),
    .clear_state(good_out[8])
  );

  pld_power_seq_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .pm_clk(pm_clk),
    .pm_rst(pm_rst),
    .pm_req(pm_req),
    .pm_ack(mutant_out[0]),
    .queries_idle(queries_idle),
    .counts_zero(counts_zero),
    .fill_idle(fill_idle),
    .lanes_busy(lanes_busy),
    .request_seen(mutant_out[1]),
    .traffic_on(mutant_out[2]),
    .lanes_up(mutant_out[3]),
    .clamp_enable(mutant_out[4]),
    .lane_reset(mutant_out[5]),
    .lane_clock_on(mutant_out[6]),
    .rail_on(mutant_out[7]),
    .clear_state(mutant_out[8])
  );

  // OUTPUTS EQUAL IN EVERY CYCLE
  // Every register starts at zero, as in the mutant check's own proofs.
  always_comb begin
    assert (good_out == mutant_out);
  end

endmodule
