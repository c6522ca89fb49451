// Collector and its mutated copy behind one relay station, with every other slot driven freely.
module collect_survivor (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic          clamp_enable,
  input  logic [1:0]    lane_res_valid,
  input  logic [5:0]    lane_res_count,
  input  logic [255:0]  lane_res_data,
  input  logic [1:0]    lane_res_half,
  input  logic [7:0]    free_valid,
  input  logic [23:0]   free_count,
  input  logic [1023:0] free_data,
  input  logic [7:0]    free_half
);

  // RELAY OF COLUMN 2, LOWER LANE ON SLOT 6
  logic [1:0]   relay_valid;
  logic [5:0]   relay_count;
  logic [255:0] relay_data;
  logic [1:0]   relay_half;

  pld_relay u_relay (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .clamp_enable(clamp_enable),
    .lane_reset(1'b0),
    .lane_clock_on(1'b0),
    .rail_on(1'b1),
    .fill_valid('0),
    .fill_half(1'b0),
    .fill_region(1'b0),
    .fill_addr('0),
    .fill_last(1'b0),
    .fill_data('0),
    .cmd_valid('0),
    .cmd_kind('0),
    .cmd_half(1'b0),
    .cmd_status('0),
    .cmd_start(1'b0),
    .cmd_entry('0),
    .cmd_sample('0),
    .cmd_rank('0),
    .cmd_target('0),
    .cmd_base('0),
    .cmd_width('0),
    .cmd_count('0),
    .lane_active('0),
    .lane_clk(),
    .lane_rst_n(),
    .lane_fill_valid(),
    .lane_fill_half(),
    .lane_fill_region(),
    .lane_fill_addr(),
    .lane_fill_last(),
    .lane_fill_data(),
    .lane_cmd_valid(),
    .lane_cmd_kind(),
    .lane_cmd_half(),
    .lane_cmd_status(),
    .lane_cmd_start(),
    .lane_cmd_entry(),
    .lane_cmd_sample(),
    .lane_cmd_rank(),
    .lane_cmd_target(),
    .lane_cmd_base(),
    .lane_cmd_width(),
    .lane_cmd_count(),
    .lane_scan_en(),
    .lane_scan_in(),
    .lane_res_valid(lane_res_valid),
    .lane_res_count(lane_res_count),
    .lane_res_data(lane_res_data),
    .lane_res_half(lane_res_half),
    .lane_busy('0),
    .lane_scan_out('0),
    .chain_in('0),
    .chain_out(),
    .res_valid(relay_valid),
    .res_count(relay_count),
    .res_data(relay_data),
    .res_half(relay_half),
    .busy(),
    .idle()
  );

  // SLOT INPUTS
  // Slots 2 and 6 come from the relay as in the top, the others are free and drive both copies.
  logic [7:0]    in_valid;
  logic [23:0]   in_count;
  logic [1023:0] in_data;
  logic [7:0]    in_half;

  always_comb begin
    in_valid = free_valid;
    in_count = free_count;
    in_data = free_data;
    in_half = free_half;
    in_valid[2] = relay_valid[0];
    in_valid[6] = relay_valid[1];
    in_count[3*2 +: 3] = relay_count[2:0];
    in_count[3*6 +: 3] = relay_count[5:3];
    in_data[128*2 +: 128] = relay_data[127:0];
    in_data[128*6 +: 128] = relay_data[255:128];
    in_half[2] = relay_half[0];
    in_half[6] = relay_half[1];
  end

  // COLLECTORS
  logic [7:0]    good_valid;
  logic [23:0]   good_count;
  logic [1023:0] good_data;
  logic [15:0]   good_end;
  logic [7:0]    mutant_valid;
  logic [23:0]   mutant_count;
  logic [1023:0] mutant_data;
  logic [15:0]   mutant_end;
  logic [7:0]    good_free;
  logic [7:0]    mutant_free;

  pld_collect u_good (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_count(in_count),
    .in_data(in_data),
    .in_half(in_half),
    .res_valid(good_valid),
    .res_count(good_count),
    .res_data(good_data),
    .end_pulse(good_end)
`ifdef ECO
    ,
    .end_free(good_free)
`endif
  );

  pld_collect_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_count(in_count),
    .in_data(in_data),
    .in_half(in_half),
    .res_valid(mutant_valid),
    .res_count(mutant_count),
    .res_data(mutant_data),
    .end_pulse(mutant_end)
`ifdef ECO
    ,
    .end_free(mutant_free)
`endif
  );

  // OUTPUTS EQUAL IN EVERY CYCLE
  // Every register starts at zero, as in the mutant check's own proofs.
  always_comb begin
    assert (good_valid == mutant_valid);
    assert (good_count == mutant_count);
    assert (good_data == mutant_data);
    assert (good_end == mutant_end);
`ifdef ECO
    assert (good_free == mutant_free);
`endif
  end

endmodule
