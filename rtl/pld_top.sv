// Engine top with the always-on spine and its eight lane partitions.
module pld_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pm_clk,
  input  logic          pm_rst_n,

  // FILL STREAM
  input  logic [255:0]  fill_tdata,
  input  logic          fill_tvalid,
  input  logic          fill_tlast,
  output logic          fill_tready,

  // QUERY PORT
  input  logic [63:0]   qry_data,
  input  logic          qry_valid,
  output logic          qry_ready,

  // POWER MANAGER
  input  logic          pm_req,
  output logic          pm_ack,

  // RESULT SLOTS
  output logic [7:0]    res_valid,
  output logic [23:0]   res_count,
  output logic [1023:0] res_data,

  // SCAN
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // RESETS
  logic rst;
  logic pm_rst;

  pld_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  pld_reset_sync u_pm_reset_sync (
    .clk(pm_clk),
    .rst_n(pm_rst_n),
    .rst(pm_rst)
  );

  // POWER SEQUENCER
  logic request_seen;
  logic traffic_on;
  logic lanes_up;
  logic clamp_enable;
  logic lane_reset;
  logic lane_clock_on;
  logic rail_on;
  logic clear_state;
  logic queries_idle;
  logic counts_zero;
  logic fill_idle;
  logic spine_fill_idle;
  logic lanes_busy;
  logic accept;
  logic [3:0] relay_idle;
  logic [7:0] relay_busy;

  pld_power_seq u_power_seq (
    .clk(clk),
    .rst(rst),
    .pm_clk(pm_clk),
    .pm_rst(pm_rst),
    .pm_req(pm_req),
    .pm_ack(pm_ack),
    .queries_idle(queries_idle),
    .counts_zero(counts_zero),
    .fill_idle(fill_idle),
    .lanes_busy(lanes_busy),
    .request_seen(request_seen),
    .traffic_on(traffic_on),
    .lanes_up(lanes_up),
    .clamp_enable(clamp_enable),
    .lane_reset(lane_reset),
    .lane_clock_on(lane_clock_on),
    .rail_on(rail_on),
    .clear_state(clear_state)
  );

  assign accept = traffic_on && !request_seen;
  assign fill_idle = spine_fill_idle && relay_idle == '1;
  assign lanes_busy = relay_busy != '0;

  // FILL DISTRIBUTOR
  logic armed;
  logic [15:0] slot_busy;
  logic [7:0] port_lane;
  logic header_data;
  logic [3:0] header_slot;
  logic header_region;
  logic data_last;
  logic [3:0] data_last_slot;
  logic data_last_region;
  logic config_last;
  logic record_write;
  logic [3:0] record_slot;
  logic [23:0] record_tag;
  logic [31:0] record_base;
  logic [32:0] record_step;
  logic [47:0] record_span;
  logic [4:0] record_width;
  logic [16:0] record_count;
  logic record_ok;
  logic record_empty;
  logic [7:0] spine_fill_valid;
  logic spine_fill_half;
  logic spine_fill_region;
  logic [7:0] spine_fill_addr;
  logic spine_fill_last;
  logic [255:0] spine_fill_data;

  pld_fill u_fill (
    .clk(clk),
    .rst(rst),
    .fill_tdata(fill_tdata),
    .fill_tvalid(fill_tvalid),
    .fill_tlast(fill_tlast),
    .fill_tready(fill_tready),
    .lanes_up(lanes_up),
    .headers_allowed(accept),
    .slot_busy(slot_busy),
    .port_lane(port_lane),
    .armed(armed),
    .header_data(header_data),
    .header_slot(header_slot),
    .header_region(header_region),
    .data_last(data_last),
    .data_last_slot(data_last_slot),
    .data_last_region(data_last_region),
    .config_last(config_last),
    .record_write(record_write),
    .record_slot(record_slot),
    .record_tag(record_tag),
    .record_base(record_base),
    .record_step(record_step),
    .record_span(record_span),
    .record_width(record_width),
    .record_count(record_count),
    .record_ok(record_ok),
    .record_empty(record_empty),
    .lane_valid(spine_fill_valid),
    .lane_half(spine_fill_half),
    .lane_region(spine_fill_region),
    .lane_addr(spine_fill_addr),
    .lane_last(spine_fill_last),
    .lane_data(spine_fill_data),
    .idle(spine_fill_idle)
  );

  // DESCRIPTOR TABLE
  logic [15:0] desc_valid;
  logic [16*24-1:0] desc_tag;
  logic [16*32-1:0] desc_base;
  logic [16*33-1:0] desc_base_next;
  logic [16*33-1:0] desc_end;
  logic [16*5-1:0] desc_width;
  logic [16*17-1:0] desc_count;

  pld_desc_table u_desc_table (
    .clk(clk),
    .rst(rst),
    .clear(clear_state),
    .header_data(header_data),
    .header_slot(header_slot),
    .header_region(header_region),
    .data_last(data_last),
    .data_last_slot(data_last_slot),
    .data_last_region(data_last_region),
    .config_last(config_last),
    .record_write(record_write),
    .record_slot(record_slot),
    .record_tag(record_tag),
    .record_base(record_base),
    .record_step(record_step),
    .record_span(record_span),
    .record_width(record_width),
    .record_count(record_count),
    .record_ok(record_ok),
    .record_empty(record_empty),
    .armed(armed),
    .desc_valid(desc_valid),
    .desc_tag(desc_tag),
    .desc_base(desc_base),
    .desc_base_next(desc_base_next),
    .desc_end(desc_end),
    .desc_width(desc_width),
    .desc_count(desc_count)
  );

  // DISPATCHER
  logic [7:0] spine_cmd_valid;
  logic [1:0] spine_cmd_kind;
  logic spine_cmd_half;
  logic [3:0] spine_cmd_status;
  logic spine_cmd_start;
  logic [7:0] spine_cmd_entry;
  logic [1:0] spine_cmd_sample;
  logic [6:0] spine_cmd_rank;
  logic [31:0] spine_cmd_target;
  logic [31:0] spine_cmd_base;
  logic [4:0] spine_cmd_width;
  logic [16:0] spine_cmd_count;
  logic [15:0] end_pulse;
  logic [7:0] lane_active;

  pld_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .qry_data(qry_data),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .accept(accept),
    .desc_valid(desc_valid),
    .desc_tag(desc_tag),
    .desc_base(desc_base),
    .desc_base_next(desc_base_next),
    .desc_end(desc_end),
    .desc_width(desc_width),
    .desc_count(desc_count),
    .end_pulse(end_pulse),
    .cmd_valid(spine_cmd_valid),
    .cmd_kind(spine_cmd_kind),
    .cmd_half(spine_cmd_half),
    .cmd_status(spine_cmd_status),
    .cmd_start(spine_cmd_start),
    .cmd_entry(spine_cmd_entry),
    .cmd_sample(spine_cmd_sample),
    .cmd_rank(spine_cmd_rank),
    .cmd_target(spine_cmd_target),
    .cmd_base(spine_cmd_base),
    .cmd_width(spine_cmd_width),
    .cmd_count(spine_cmd_count),
    .slot_busy(slot_busy),
    .port_lane(port_lane),
    .lane_active(lane_active),
    .counts_zero(counts_zero),
    .queries_idle(queries_idle)
  );

  // RELAY STATIONS AND LANES
  // Lanes 0 to 3 form the upper row from west to east and lanes 4 to 7 the lower row, so
  // relay k serves lane k and lane k + 4.
  logic [1:0] column0_clk;
  logic column0_rst_n;
  logic [1:0] column0_fill_valid;
  logic column0_fill_half;
  logic column0_fill_region;
  logic [7:0] column0_fill_addr;
  logic column0_fill_last;
  logic [255:0] column0_fill_data;
  logic [1:0] column0_cmd_valid;
  logic [1:0] column0_cmd_kind;
  logic column0_cmd_half;
  logic [3:0] column0_cmd_status;
  logic column0_cmd_start;
  logic [7:0] column0_cmd_entry;
  logic [1:0] column0_cmd_sample;
  logic [6:0] column0_cmd_rank;
  logic [31:0] column0_cmd_target;
  logic [31:0] column0_cmd_base;
  logic [4:0] column0_cmd_width;
  logic [16:0] column0_cmd_count;
  logic column0_scan_en;
  logic [15:0] column0_scan_in;
  logic [1:0] column0_res_valid;
  logic [5:0] column0_res_count;
  logic [255:0] column0_res_data;
  logic [1:0] column0_res_half;
  logic [1:0] column0_busy;
  logic [15:0] column0_scan_out;
  logic [15:0] column0_chain_in;
  logic [15:0] column0_chain_out;
  logic [1:0] relay0_res_valid;
  logic [5:0] relay0_res_count;
  logic [255:0] relay0_res_data;
  logic [1:0] relay0_res_half;
  logic [1:0] column1_clk;
  logic column1_rst_n;
  logic [1:0] column1_fill_valid;
  logic column1_fill_half;
  logic column1_fill_region;
  logic [7:0] column1_fill_addr;
  logic column1_fill_last;
  logic [255:0] column1_fill_data;
  logic [1:0] column1_cmd_valid;
  logic [1:0] column1_cmd_kind;
  logic column1_cmd_half;
  logic [3:0] column1_cmd_status;
  logic column1_cmd_start;
  logic [7:0] column1_cmd_entry;
  logic [1:0] column1_cmd_sample;
  logic [6:0] column1_cmd_rank;
  logic [31:0] column1_cmd_target;
  logic [31:0] column1_cmd_base;
  logic [4:0] column1_cmd_width;
  logic [16:0] column1_cmd_count;
  logic column1_scan_en;
  logic [15:0] column1_scan_in;
  logic [1:0] column1_res_valid;
  logic [5:0] column1_res_count;
  logic [255:0] column1_res_data;
  logic [1:0] column1_res_half;
  logic [1:0] column1_busy;
  logic [15:0] column1_scan_out;
  logic [15:0] column1_chain_in;
  logic [15:0] column1_chain_out;
  logic [1:0] relay1_res_valid;
  logic [5:0] relay1_res_count;
  logic [255:0] relay1_res_data;
  logic [1:0] relay1_res_half;
  logic [1:0] column2_clk;
  logic column2_rst_n;
  logic [1:0] column2_fill_valid;
  logic column2_fill_half;
  logic column2_fill_region;
  logic [7:0] column2_fill_addr;
  logic column2_fill_last;
  logic [255:0] column2_fill_data;
  logic [1:0] column2_cmd_valid;
  logic [1:0] column2_cmd_kind;
  logic column2_cmd_half;
  logic [3:0] column2_cmd_status;
  logic column2_cmd_start;
  logic [7:0] column2_cmd_entry;
  logic [1:0] column2_cmd_sample;
  logic [6:0] column2_cmd_rank;
  logic [31:0] column2_cmd_target;
  logic [31:0] column2_cmd_base;
  logic [4:0] column2_cmd_width;
  logic [16:0] column2_cmd_count;
  logic column2_scan_en;
  logic [15:0] column2_scan_in;
  logic [1:0] column2_res_valid;
  logic [5:0] column2_res_count;
  logic [255:0] column2_res_data;
  logic [1:0] column2_res_half;
  logic [1:0] column2_busy;
  logic [15:0] column2_scan_out;
  logic [15:0] column2_chain_in;
  logic [15:0] column2_chain_out;
  logic [1:0] relay2_res_valid;
  logic [5:0] relay2_res_count;
  logic [255:0] relay2_res_data;
  logic [1:0] relay2_res_half;
  logic [1:0] column3_clk;
  logic column3_rst_n;
  logic [1:0] column3_fill_valid;
  logic column3_fill_half;
  logic column3_fill_region;
  logic [7:0] column3_fill_addr;
  logic column3_fill_last;
  logic [255:0] column3_fill_data;
  logic [1:0] column3_cmd_valid;
  logic [1:0] column3_cmd_kind;
  logic column3_cmd_half;
  logic [3:0] column3_cmd_status;
  logic column3_cmd_start;
  logic [7:0] column3_cmd_entry;
  logic [1:0] column3_cmd_sample;
  logic [6:0] column3_cmd_rank;
  logic [31:0] column3_cmd_target;
  logic [31:0] column3_cmd_base;
  logic [4:0] column3_cmd_width;
  logic [16:0] column3_cmd_count;
  logic column3_scan_en;
  logic [15:0] column3_scan_in;
  logic [1:0] column3_res_valid;
  logic [5:0] column3_res_count;
  logic [255:0] column3_res_data;
  logic [1:0] column3_res_half;
  logic [1:0] column3_busy;
  logic [15:0] column3_scan_out;
  logic [15:0] column3_chain_in;
  logic [15:0] column3_chain_out;
  logic [1:0] relay3_res_valid;
  logic [5:0] relay3_res_count;
  logic [255:0] relay3_res_data;
  logic [1:0] relay3_res_half;
  logic [7:0] scan_in_q;
  logic [7:0] scan_out_q;
  logic scan_pm_q;

  // LANE SCAN CHAINS
  // Chain j runs from its port register through lane j of every lane in order 0 to 7.
  assign column0_chain_in = {column3_chain_out[7:0], scan_in_q};
  assign column1_chain_in = column0_chain_out;
  assign column2_chain_in = column1_chain_out;
  assign column3_chain_in = column2_chain_out;

  pld_relay u_relay0 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clamp_enable(clamp_enable),
    .lane_reset(lane_reset),
    .lane_clock_on(lane_clock_on),
    .rail_on(rail_on),
    .fill_valid({spine_fill_valid[4], spine_fill_valid[0]}),
    .fill_half(spine_fill_half),
    .fill_region(spine_fill_region),
    .fill_addr(spine_fill_addr),
    .fill_last(spine_fill_last),
    .fill_data(spine_fill_data),
    .cmd_valid({spine_cmd_valid[4], spine_cmd_valid[0]}),
    .cmd_kind(spine_cmd_kind),
    .cmd_half(spine_cmd_half),
    .cmd_status(spine_cmd_status),
    .cmd_start(spine_cmd_start),
    .cmd_entry(spine_cmd_entry),
    .cmd_sample(spine_cmd_sample),
    .cmd_rank(spine_cmd_rank),
    .cmd_target(spine_cmd_target),
    .cmd_base(spine_cmd_base),
    .cmd_width(spine_cmd_width),
    .cmd_count(spine_cmd_count),
    .lane_active({lane_active[4], lane_active[0]}),
    .lane_clk(column0_clk),
    .lane_rst_n(column0_rst_n),
    .lane_fill_valid(column0_fill_valid),
    .lane_fill_half(column0_fill_half),
    .lane_fill_region(column0_fill_region),
    .lane_fill_addr(column0_fill_addr),
    .lane_fill_last(column0_fill_last),
    .lane_fill_data(column0_fill_data),
    .lane_cmd_valid(column0_cmd_valid),
    .lane_cmd_kind(column0_cmd_kind),
    .lane_cmd_half(column0_cmd_half),
    .lane_cmd_status(column0_cmd_status),
    .lane_cmd_start(column0_cmd_start),
    .lane_cmd_entry(column0_cmd_entry),
    .lane_cmd_sample(column0_cmd_sample),
    .lane_cmd_rank(column0_cmd_rank),
    .lane_cmd_target(column0_cmd_target),
    .lane_cmd_base(column0_cmd_base),
    .lane_cmd_width(column0_cmd_width),
    .lane_cmd_count(column0_cmd_count),
    .lane_scan_en(column0_scan_en),
    .lane_scan_in(column0_scan_in),
    .lane_res_valid(column0_res_valid),
    .lane_res_count(column0_res_count),
    .lane_res_data(column0_res_data),
    .lane_res_half(column0_res_half),
    .lane_busy(column0_busy),
    .lane_scan_out(column0_scan_out),
    .chain_in(column0_chain_in),
    .chain_out(column0_chain_out),
    .res_valid(relay0_res_valid),
    .res_count(relay0_res_count),
    .res_data(relay0_res_data),
    .res_half(relay0_res_half),
    .busy({relay_busy[4], relay_busy[0]}),
    .idle(relay_idle[0])
  );

  pld_relay u_relay1 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clamp_enable(clamp_enable),
    .lane_reset(lane_reset),
    .lane_clock_on(lane_clock_on),
    .rail_on(rail_on),
    .fill_valid({spine_fill_valid[5], spine_fill_valid[1]}),
    .fill_half(spine_fill_half),
    .fill_region(spine_fill_region),
    .fill_addr(spine_fill_addr),
    .fill_last(spine_fill_last),
    .fill_data(spine_fill_data),
    .cmd_valid({spine_cmd_valid[5], spine_cmd_valid[1]}),
    .cmd_kind(spine_cmd_kind),
    .cmd_half(spine_cmd_half),
    .cmd_status(spine_cmd_status),
    .cmd_start(spine_cmd_start),
    .cmd_entry(spine_cmd_entry),
    .cmd_sample(spine_cmd_sample),
    .cmd_rank(spine_cmd_rank),
    .cmd_target(spine_cmd_target),
    .cmd_base(spine_cmd_base),
    .cmd_width(spine_cmd_width),
    .cmd_count(spine_cmd_count),
    .lane_active({lane_active[5], lane_active[1]}),
    .lane_clk(column1_clk),
    .lane_rst_n(column1_rst_n),
    .lane_fill_valid(column1_fill_valid),
    .lane_fill_half(column1_fill_half),
    .lane_fill_region(column1_fill_region),
    .lane_fill_addr(column1_fill_addr),
    .lane_fill_last(column1_fill_last),
    .lane_fill_data(column1_fill_data),
    .lane_cmd_valid(column1_cmd_valid),
    .lane_cmd_kind(column1_cmd_kind),
    .lane_cmd_half(column1_cmd_half),
    .lane_cmd_status(column1_cmd_status),
    .lane_cmd_start(column1_cmd_start),
    .lane_cmd_entry(column1_cmd_entry),
    .lane_cmd_sample(column1_cmd_sample),
    .lane_cmd_rank(column1_cmd_rank),
    .lane_cmd_target(column1_cmd_target),
    .lane_cmd_base(column1_cmd_base),
    .lane_cmd_width(column1_cmd_width),
    .lane_cmd_count(column1_cmd_count),
    .lane_scan_en(column1_scan_en),
    .lane_scan_in(column1_scan_in),
    .lane_res_valid(column1_res_valid),
    .lane_res_count(column1_res_count),
    .lane_res_data(column1_res_data),
    .lane_res_half(column1_res_half),
    .lane_busy(column1_busy),
    .lane_scan_out(column1_scan_out),
    .chain_in(column1_chain_in),
    .chain_out(column1_chain_out),
    .res_valid(relay1_res_valid),
    .res_count(relay1_res_count),
    .res_data(relay1_res_data),
    .res_half(relay1_res_half),
    .busy({relay_busy[5], relay_busy[1]}),
    .idle(relay_idle[1])
  );

  pld_relay u_relay2 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clamp_enable(clamp_enable),
    .lane_reset(lane_reset),
    .lane_clock_on(lane_clock_on),
    .rail_on(rail_on),
    .fill_valid({spine_fill_valid[6], spine_fill_valid[2]}),
    .fill_half(spine_fill_half),
    .fill_region(spine_fill_region),
    .fill_addr(spine_fill_addr),
    .fill_last(spine_fill_last),
    .fill_data(spine_fill_data),
    .cmd_valid({spine_cmd_valid[6], spine_cmd_valid[2]}),
    .cmd_kind(spine_cmd_kind),
    .cmd_half(spine_cmd_half),
    .cmd_status(spine_cmd_status),
    .cmd_start(spine_cmd_start),
    .cmd_entry(spine_cmd_entry),
    .cmd_sample(spine_cmd_sample),
    .cmd_rank(spine_cmd_rank),
    .cmd_target(spine_cmd_target),
    .cmd_base(spine_cmd_base),
    .cmd_width(spine_cmd_width),
    .cmd_count(spine_cmd_count),
    .lane_active({lane_active[6], lane_active[2]}),
    .lane_clk(column2_clk),
    .lane_rst_n(column2_rst_n),
    .lane_fill_valid(column2_fill_valid),
    .lane_fill_half(column2_fill_half),
    .lane_fill_region(column2_fill_region),
    .lane_fill_addr(column2_fill_addr),
    .lane_fill_last(column2_fill_last),
    .lane_fill_data(column2_fill_data),
    .lane_cmd_valid(column2_cmd_valid),
    .lane_cmd_kind(column2_cmd_kind),
    .lane_cmd_half(column2_cmd_half),
    .lane_cmd_status(column2_cmd_status),
    .lane_cmd_start(column2_cmd_start),
    .lane_cmd_entry(column2_cmd_entry),
    .lane_cmd_sample(column2_cmd_sample),
    .lane_cmd_rank(column2_cmd_rank),
    .lane_cmd_target(column2_cmd_target),
    .lane_cmd_base(column2_cmd_base),
    .lane_cmd_width(column2_cmd_width),
    .lane_cmd_count(column2_cmd_count),
    .lane_scan_en(column2_scan_en),
    .lane_scan_in(column2_scan_in),
    .lane_res_valid(column2_res_valid),
    .lane_res_count(column2_res_count),
    .lane_res_data(column2_res_data),
    .lane_res_half(column2_res_half),
    .lane_busy(column2_busy),
    .lane_scan_out(column2_scan_out),
    .chain_in(column2_chain_in),
    .chain_out(column2_chain_out),
    .res_valid(relay2_res_valid),
    .res_count(relay2_res_count),
    .res_data(relay2_res_data),
    .res_half(relay2_res_half),
    .busy({relay_busy[6], relay_busy[2]}),
    .idle(relay_idle[2])
  );

  pld_relay u_relay3 (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clamp_enable(clamp_enable),
    .lane_reset(lane_reset),
    .lane_clock_on(lane_clock_on),
    .rail_on(rail_on),
    .fill_valid({spine_fill_valid[7], spine_fill_valid[3]}),
    .fill_half(spine_fill_half),
    .fill_region(spine_fill_region),
    .fill_addr(spine_fill_addr),
    .fill_last(spine_fill_last),
    .fill_data(spine_fill_data),
    .cmd_valid({spine_cmd_valid[7], spine_cmd_valid[3]}),
    .cmd_kind(spine_cmd_kind),
    .cmd_half(spine_cmd_half),
    .cmd_status(spine_cmd_status),
    .cmd_start(spine_cmd_start),
    .cmd_entry(spine_cmd_entry),
    .cmd_sample(spine_cmd_sample),
    .cmd_rank(spine_cmd_rank),
    .cmd_target(spine_cmd_target),
    .cmd_base(spine_cmd_base),
    .cmd_width(spine_cmd_width),
    .cmd_count(spine_cmd_count),
    .lane_active({lane_active[7], lane_active[3]}),
    .lane_clk(column3_clk),
    .lane_rst_n(column3_rst_n),
    .lane_fill_valid(column3_fill_valid),
    .lane_fill_half(column3_fill_half),
    .lane_fill_region(column3_fill_region),
    .lane_fill_addr(column3_fill_addr),
    .lane_fill_last(column3_fill_last),
    .lane_fill_data(column3_fill_data),
    .lane_cmd_valid(column3_cmd_valid),
    .lane_cmd_kind(column3_cmd_kind),
    .lane_cmd_half(column3_cmd_half),
    .lane_cmd_status(column3_cmd_status),
    .lane_cmd_start(column3_cmd_start),
    .lane_cmd_entry(column3_cmd_entry),
    .lane_cmd_sample(column3_cmd_sample),
    .lane_cmd_rank(column3_cmd_rank),
    .lane_cmd_target(column3_cmd_target),
    .lane_cmd_base(column3_cmd_base),
    .lane_cmd_width(column3_cmd_width),
    .lane_cmd_count(column3_cmd_count),
    .lane_scan_en(column3_scan_en),
    .lane_scan_in(column3_scan_in),
    .lane_res_valid(column3_res_valid),
    .lane_res_count(column3_res_count),
    .lane_res_data(column3_res_data),
    .lane_res_half(column3_res_half),
    .lane_busy(column3_busy),
    .lane_scan_out(column3_scan_out),
    .chain_in(column3_chain_in),
    .chain_out(column3_chain_out),
    .res_valid(relay3_res_valid),
    .res_count(relay3_res_count),
    .res_data(relay3_res_data),
    .res_half(relay3_res_half),
    .busy({relay_busy[7], relay_busy[3]}),
    .idle(relay_idle[3])
  );

  pld_lane u_lane0 (
    .clk(column0_clk[0]),
    .rst_n(column0_rst_n),
    .fill_valid(column0_fill_valid[0]),
    .fill_half(column0_fill_half),
    .fill_region(column0_fill_region),
    .fill_addr(column0_fill_addr),
    .fill_last(column0_fill_last),
    .fill_data(column0_fill_data),
    .cmd_valid(column0_cmd_valid[0]),
    .cmd_kind(column0_cmd_kind),
    .cmd_half(column0_cmd_half),
    .cmd_status(column0_cmd_status),
    .cmd_start(column0_cmd_start),
    .cmd_entry(column0_cmd_entry),
    .cmd_sample(column0_cmd_sample),
    .cmd_rank(column0_cmd_rank),
    .cmd_target(column0_cmd_target),
    .cmd_base(column0_cmd_base),
    .cmd_width(column0_cmd_width),
    .cmd_count(column0_cmd_count),
    .scan_en(column0_scan_en),
    .scan_in(column0_scan_in[7:0]),
    .res_valid(column0_res_valid[0]),
    .res_count(column0_res_count[2:0]),
    .res_data(column0_res_data[127:0]),
    .res_half(column0_res_half[0]),
    .busy(column0_busy[0]),
    .scan_out(column0_scan_out[7:0])
  );

  pld_lane u_lane1 (
    .clk(column1_clk[0]),
    .rst_n(column1_rst_n),
    .fill_valid(column1_fill_valid[0]),
    .fill_half(column1_fill_half),
    .fill_region(column1_fill_region),
    .fill_addr(column1_fill_addr),
    .fill_last(column1_fill_last),
    .fill_data(column1_fill_data),
    .cmd_valid(column1_cmd_valid[0]),
    .cmd_kind(column1_cmd_kind),
    .cmd_half(column1_cmd_half),
    .cmd_status(column1_cmd_status),
    .cmd_start(column1_cmd_start),
    .cmd_entry(column1_cmd_entry),
    .cmd_sample(column1_cmd_sample),
    .cmd_rank(column1_cmd_rank),
    .cmd_target(column1_cmd_target),
    .cmd_base(column1_cmd_base),
    .cmd_width(column1_cmd_width),
    .cmd_count(column1_cmd_count),
    .scan_en(column1_scan_en),
    .scan_in(column1_scan_in[7:0]),
    .res_valid(column1_res_valid[0]),
    .res_count(column1_res_count[2:0]),
    .res_data(column1_res_data[127:0]),
    .res_half(column1_res_half[0]),
    .busy(column1_busy[0]),
    .scan_out(column1_scan_out[7:0])
  );

  pld_lane u_lane2 (
    .clk(column2_clk[0]),
    .rst_n(column2_rst_n),
    .fill_valid(column2_fill_valid[0]),
    .fill_half(column2_fill_half),
    .fill_region(column2_fill_region),
    .fill_addr(column2_fill_addr),
    .fill_last(column2_fill_last),
    .fill_data(column2_fill_data),
    .cmd_valid(column2_cmd_valid[0]),
    .cmd_kind(column2_cmd_kind),
    .cmd_half(column2_cmd_half),
    .cmd_status(column2_cmd_status),
    .cmd_start(column2_cmd_start),
    .cmd_entry(column2_cmd_entry),
    .cmd_sample(column2_cmd_sample),
    .cmd_rank(column2_cmd_rank),
    .cmd_target(column2_cmd_target),
    .cmd_base(column2_cmd_base),
    .cmd_width(column2_cmd_width),
    .cmd_count(column2_cmd_count),
    .scan_en(column2_scan_en),
    .scan_in(column2_scan_in[7:0]),
    .res_valid(column2_res_valid[0]),
    .res_count(column2_res_count[2:0]),
    .res_data(column2_res_data[127:0]),
    .res_half(column2_res_half[0]),
    .busy(column2_busy[0]),
    .scan_out(column2_scan_out[7:0])
  );

  pld_lane u_lane3 (
    .clk(column3_clk[0]),
    .rst_n(column3_rst_n),
    .fill_valid(column3_fill_valid[0]),
    .fill_half(column3_fill_half),
    .fill_region(column3_fill_region),
    .fill_addr(column3_fill_addr),
    .fill_last(column3_fill_last),
    .fill_data(column3_fill_data),
    .cmd_valid(column3_cmd_valid[0]),
    .cmd_kind(column3_cmd_kind),
    .cmd_half(column3_cmd_half),
    .cmd_status(column3_cmd_status),
    .cmd_start(column3_cmd_start),
    .cmd_entry(column3_cmd_entry),
    .cmd_sample(column3_cmd_sample),
    .cmd_rank(column3_cmd_rank),
    .cmd_target(column3_cmd_target),
    .cmd_base(column3_cmd_base),
    .cmd_width(column3_cmd_width),
    .cmd_count(column3_cmd_count),
    .scan_en(column3_scan_en),
    .scan_in(column3_scan_in[7:0]),
    .res_valid(column3_res_valid[0]),
    .res_count(column3_res_count[2:0]),
    .res_data(column3_res_data[127:0]),
    .res_half(column3_res_half[0]),
    .busy(column3_busy[0]),
    .scan_out(column3_scan_out[7:0])
  );

  pld_lane u_lane4 (
    .clk(column0_clk[1]),
    .rst_n(column0_rst_n),
    .fill_valid(column0_fill_valid[1]),
    .fill_half(column0_fill_half),
    .fill_region(column0_fill_region),
    .fill_addr(column0_fill_addr),
    .fill_last(column0_fill_last),
    .fill_data(column0_fill_data),
    .cmd_valid(column0_cmd_valid[1]),
    .cmd_kind(column0_cmd_kind),
    .cmd_half(column0_cmd_half),
    .cmd_status(column0_cmd_status),
    .cmd_start(column0_cmd_start),
    .cmd_entry(column0_cmd_entry),
    .cmd_sample(column0_cmd_sample),
    .cmd_rank(column0_cmd_rank),
    .cmd_target(column0_cmd_target),
    .cmd_base(column0_cmd_base),
    .cmd_width(column0_cmd_width),
    .cmd_count(column0_cmd_count),
    .scan_en(column0_scan_en),
    .scan_in(column0_scan_in[15:8]),
    .res_valid(column0_res_valid[1]),
    .res_count(column0_res_count[5:3]),
    .res_data(column0_res_data[255:128]),
    .res_half(column0_res_half[1]),
    .busy(column0_busy[1]),
    .scan_out(column0_scan_out[15:8])
  );

  pld_lane u_lane5 (
    .clk(column1_clk[1]),
    .rst_n(column1_rst_n),
    .fill_valid(column1_fill_valid[1]),
    .fill_half(column1_fill_half),
    .fill_region(column1_fill_region),
    .fill_addr(column1_fill_addr),
    .fill_last(column1_fill_last),
    .fill_data(column1_fill_data),
    .cmd_valid(column1_cmd_valid[1]),
    .cmd_kind(column1_cmd_kind),
    .cmd_half(column1_cmd_half),
    .cmd_status(column1_cmd_status),
    .cmd_start(column1_cmd_start),
    .cmd_entry(column1_cmd_entry),
    .cmd_sample(column1_cmd_sample),
    .cmd_rank(column1_cmd_rank),
    .cmd_target(column1_cmd_target),
    .cmd_base(column1_cmd_base),
    .cmd_width(column1_cmd_width),
    .cmd_count(column1_cmd_count),
    .scan_en(column1_scan_en),
    .scan_in(column1_scan_in[15:8]),
    .res_valid(column1_res_valid[1]),
    .res_count(column1_res_count[5:3]),
    .res_data(column1_res_data[255:128]),
    .res_half(column1_res_half[1]),
    .busy(column1_busy[1]),
    .scan_out(column1_scan_out[15:8])
  );

  pld_lane u_lane6 (
    .clk(column2_clk[1]),
    .rst_n(column2_rst_n),
    .fill_valid(column2_fill_valid[1]),
    .fill_half(column2_fill_half),
    .fill_region(column2_fill_region),
    .fill_addr(column2_fill_addr),
    .fill_last(column2_fill_last),
    .fill_data(column2_fill_data),
    .cmd_valid(column2_cmd_valid[1]),
    .cmd_kind(column2_cmd_kind),
    .cmd_half(column2_cmd_half),
    .cmd_status(column2_cmd_status),
    .cmd_start(column2_cmd_start),
    .cmd_entry(column2_cmd_entry),
    .cmd_sample(column2_cmd_sample),
    .cmd_rank(column2_cmd_rank),
    .cmd_target(column2_cmd_target),
    .cmd_base(column2_cmd_base),
    .cmd_width(column2_cmd_width),
    .cmd_count(column2_cmd_count),
    .scan_en(column2_scan_en),
    .scan_in(column2_scan_in[15:8]),
    .res_valid(column2_res_valid[1]),
    .res_count(column2_res_count[5:3]),
    .res_data(column2_res_data[255:128]),
    .res_half(column2_res_half[1]),
    .busy(column2_busy[1]),
    .scan_out(column2_scan_out[15:8])
  );

  pld_lane u_lane7 (
    .clk(column3_clk[1]),
    .rst_n(column3_rst_n),
    .fill_valid(column3_fill_valid[1]),
    .fill_half(column3_fill_half),
    .fill_region(column3_fill_region),
    .fill_addr(column3_fill_addr),
    .fill_last(column3_fill_last),
    .fill_data(column3_fill_data),
    .cmd_valid(column3_cmd_valid[1]),
    .cmd_kind(column3_cmd_kind),
    .cmd_half(column3_cmd_half),
    .cmd_status(column3_cmd_status),
    .cmd_start(column3_cmd_start),
    .cmd_entry(column3_cmd_entry),
    .cmd_sample(column3_cmd_sample),
    .cmd_rank(column3_cmd_rank),
    .cmd_target(column3_cmd_target),
    .cmd_base(column3_cmd_base),
    .cmd_width(column3_cmd_width),
    .cmd_count(column3_cmd_count),
    .scan_en(column3_scan_en),
    .scan_in(column3_scan_in[15:8]),
    .res_valid(column3_res_valid[1]),
    .res_count(column3_res_count[5:3]),
    .res_data(column3_res_data[255:128]),
    .res_half(column3_res_half[1]),
    .busy(column3_busy[1]),
    .scan_out(column3_scan_out[15:8])
  );

  // COLLECTOR
  pld_collect u_collect (
    .clk(clk),
    .rst(rst),
    .in_valid({relay3_res_valid[1], relay2_res_valid[1], relay1_res_valid[1], relay0_res_valid[1],
         relay3_res_valid[0], relay2_res_valid[0], relay1_res_valid[0], relay0_res_valid[0]}),
    .in_count({relay3_res_count[5:3], relay2_res_count[5:3], relay1_res_count[5:3], relay0_res_count[5:3],
         relay3_res_count[2:0], relay2_res_count[2:0], relay1_res_count[2:0], relay0_res_count[2:0]}),
    .in_data({relay3_res_data[255:128], relay2_res_data[255:128], relay1_res_data[255:128], relay0_res_data[255:128],
         relay3_res_data[127:0], relay2_res_data[127:0], relay1_res_data[127:0], relay0_res_data[127:0]}),
    .in_half({relay3_res_half[1], relay2_res_half[1], relay1_res_half[1], relay0_res_half[1],
         relay3_res_half[0], relay2_res_half[0], relay1_res_half[0], relay0_res_half[0]}),
    .res_valid(res_valid),
    .res_count(res_count),
    .res_data(res_data),
    .end_pulse(end_pulse)
  );

  // SCAN PORT REGISTERS
  // Each lane chain ends on a data flop without reset, so the scan_out port
  // register takes the chains only in test mode and holds 0 in func.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_in_q <= '0;
      scan_out_q <= '0;
    end else begin
      scan_in_q <= scan_in[7:0];
      scan_out_q <= column3_chain_out[15:8] & {8{scan_mode}};
    end
  end

  always_ff @(posedge pm_clk) begin
    if (pm_rst) begin
      scan_pm_q <= 1'b0;
    end else begin
      scan_pm_q <= scan_in[8];
    end
  end

  assign scan_out = {scan_pm_q, scan_out_q};

endmodule
