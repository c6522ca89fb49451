// Dispatcher that looks queries up in the descriptors and sends one lane command a cycle.
module pld_dispatch
  import pld_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // QUERY PORTS
  input  logic [63:0]       qry_data,
  input  logic              qry_valid,
  output logic              qry_ready,

  input  logic              accept,

  // DESCRIPTORS, SLOT = 2 * LANE + HALF
  input  logic [15:0]       desc_valid,
  input  logic [16*24-1:0]  desc_tag,
  input  logic [16*32-1:0]  desc_base,
  input  logic [16*33-1:0]  desc_base_next,
  input  logic [16*33-1:0]  desc_end,
  input  logic [16*5-1:0]   desc_width,
  input  logic [16*17-1:0]  desc_count,

  // END BEATS FROM THE COLLECTOR
  input  logic [15:0]       end_pulse,

  // COMMAND TRANSPORT TO THE RELAYS
  output logic [7:0]        cmd_valid,
  output logic [1:0]        cmd_kind,
  output logic              cmd_half,
  output logic [3:0]        cmd_status,
  output logic              cmd_start,
  output logic [7:0]        cmd_entry,
  output logic [1:0]        cmd_sample,
  output logic [6:0]        cmd_rank,
  output logic [31:0]       cmd_target,
  output logic [31:0]       cmd_base,
  output logic [4:0]        cmd_width,
  output logic [16:0]       cmd_count,

  // STATUS
  output logic [15:0]       slot_busy,
  output logic [7:0]        port_lane,
  output logic [7:0]        lane_active,
  output logic              counts_zero,
  output logic              queries_idle
);

  // PORT REGISTER
  // The lane field is also kept one-hot, so that the descriptor select is an AND-OR.
  logic        ready_q;
  logic        port_valid;
  logic [63:0] port_data;
  logic [7:0]  port_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= qry_valid && ready_q;
    end
  end

  // The query is read only behind port_valid, so its register takes no
  // reset, which keeps the reset off every qry_data input path.
  always_ff @(posedge clk) begin
    port_data <= qry_data;
    port_select <= 8'd1 << qry_data[58:56];
  end

  assign qry_ready = ready_q;

  // QUERY FIELDS
  logic [31:0] target;
  logic [23:0] tag;
  logic [2:0]  lane;
  logic [1:0]  op;

  assign target = port_data[31:0];
  assign tag = port_data[55:32];
  assign lane = port_data[58:56];
  assign op = port_data[61:60];

  // LOOKUP, BOTH HALVES IN PARALLEL
  logic [1:0]  match;
  logic [1:0]  index_past;
  logic [1:0]  past_last;
  logic [1:0]  empty;
  logic [32:0] base_next [2];
  logic [31:0] base [2];
  logic [4:0]  width [2];
  logic [16:0] count [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [32:0] end_doc;
      logic [23:0] slot_tag;
      logic        slot_valid;
      base[h] = '0;
      width[h] = '0;
      count[h] = '0;
      base_next[h] = '0;
      end_doc = '0;
      slot_tag = '0;
      slot_valid = 1'b0;
      for (int k = 0; k < 8; k++) begin
        if (port_select[k]) begin
          base[h] = base[h] | desc_base[32*(2*k+h) +: 32];
          width[h] = width[h] | desc_width[5*(2*k+h) +: 5];
          count[h] = count[h] | desc_count[17*(2*k+h) +: 17];
          base_next[h] = base_next[h] | desc_base_next[33*(2*k+h) +: 33];
          end_doc = end_doc | desc_end[33*(2*k+h) +: 33];
          slot_tag = slot_tag | desc_tag[24*(2*k+h) +: 24];
          slot_valid = slot_valid | desc_valid[2*k+h];
        end
      end
      match[h] = slot_valid && slot_tag == tag;
      index_past[h] = {1'b0, target} >= {16'd0, count[h]};
      past_last[h] = {1'b0, target} >= end_doc;
      empty[h] = count[h] == '0;
    end
  end

  // LOOKUP STAGE
  // The descriptors are read here, at the edge after the port register, so the header and
  // configuration timing of the specification counts from this edge. The bucket and the
  // command fields follow one edge later.
  logic        hit;
  logic        half;
  logic        common;

  assign hit = match[0] || match[1];
  assign half = !match[0];
  assign common = !op[1] && hit;

  logic [7:0]  look_valid_q;
  logic [1:0]  look_op_q;
  logic        look_hit_q;
  logic        look_half_q;
  logic        look_common_q;
  logic [1:0]  look_index_past_q;
  logic [1:0]  look_past_last_q;
  logic [1:0]  look_empty_q;
  logic [32:0] look_base_next_q [2];
  logic [31:0] look_target_q;
  logic [31:0] look_base_q [2];
  logic [4:0]  look_width_q [2];
  logic [16:0] look_count_q [2];

  // Both halves are registered, and the command stage picks one and subtracts, so that
  // the tag compare and the bucket arithmetic fall in different cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid_q <= '0;
      look_op_q <= '0;
      look_hit_q <= 1'b0;
      look_half_q <= 1'b0;
      look_common_q <= 1'b0;
      look_index_past_q <= '0;
      look_past_last_q <= '0;
      look_empty_q <= '0;
      look_target_q <= '0;
      for (int h = 0; h < 2; h++) begin
        look_base_next_q[h] <= '0;
        look_base_q[h] <= '0;
        look_width_q[h] <= '0;
        look_count_q[h] <= '0;
      end
    end else begin
      look_valid_q <= port_valid ? (8'd1 << lane) : 8'd0;
      if (port_valid) begin
        look_op_q <= op;
        look_hit_q <= hit;
        look_half_q <= half;
        look_common_q <= common;
        look_index_past_q <= index_past;
        look_past_last_q <= past_last;
        look_empty_q <= empty;
        look_target_q <= target;
        for (int h = 0; h < 2; h++) begin
          look_base_next_q[h] <= base_next[h];
          look_base_q[h] <= base[h];
          look_width_q[h] <= width[h];
          look_count_q[h] <= count[h];
        end
      end
    end
  end

  // BUCKET
  // The borrow of the subtract says that the target lies below the first document past
  // bucket 0, so the SKIP starts at index 0.
  logic [33:0] difference;
  logic        below_first;
  logic [15:0] cleared;

  assign difference = {2'b00, look_target_q} - {1'b0, look_base_next_q[look_half_q]};
  assign below_first = difference[33];
  assign cleared = 16'(difference[31:0] >> look_width_q[look_half_q]);

  // COMMAND
  logic [1:0]  kind;
  logic [3:0]  status;
  logic        start;
  logic [7:0]  entry;
  logic [1:0]  sample;
  logic [6:0]  rank;

  always_comb begin
    kind = CMD_END;
    status = 4'd0;
    start = 1'b0;
    entry = '0;
    sample = '0;
    rank = '0;
    if (look_op_q[1]) begin
      kind = CMD_STOP;
    end else if (!look_hit_q) begin
      status = ST_NOT_RESIDENT;
    end else if (look_op_q == OP_DECODE) begin
      if (look_index_past_q[look_half_q]) begin
        status = ST_ENDED;
      end else begin
        kind = CMD_DECODE;
        entry = {1'b0, look_target_q[15:9]};
        sample = look_target_q[8:7];
        rank = look_target_q[6:0];
      end
    end else begin
      if (look_empty_q[look_half_q] || look_past_last_q[look_half_q]) begin
        status = ST_ENDED;
      end else if (below_first) begin
        kind = CMD_SKIP;
        start = 1'b1;
      end else begin
        kind = CMD_SKIP;
        entry = {1'b1, cleared[15:9]};
        sample = cleared[8:7];
        rank = cleared[6:0];
      end
    end
  end

  // DISPATCH STAGE
  logic [7:0]  stage_valid_q;
  logic        stage_half_q;
  logic [1:0]  stage_kind_q;
  logic [3:0]  stage_status_q;
  logic        stage_start_q;
  logic [7:0]  stage_entry_q;
  logic [1:0]  stage_sample_q;
  logic [6:0]  stage_rank_q;
  logic [31:0] stage_target_q;
  logic [31:0] stage_base_q;
  logic [4:0]  stage_width_q;
  logic [16:0] stage_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= '0;
      stage_half_q <= 1'b0;
      stage_kind_q <= '0;
      stage_status_q <= '0;
      stage_start_q <= 1'b0;
      stage_entry_q <= '0;
      stage_sample_q <= '0;
      stage_rank_q <= '0;
      stage_target_q <= '0;
      stage_base_q <= '0;
      stage_width_q <= '0;
      stage_count_q <= '0;
    end else begin
      stage_valid_q <= look_valid_q;
      if (look_valid_q != '0) begin
        stage_half_q <= look_common_q && look_half_q;
        stage_kind_q <= kind;
        stage_status_q <= status;
        stage_start_q <= start;
        stage_entry_q <= entry;
        stage_sample_q <= sample;
        stage_rank_q <= rank;
        stage_target_q <= look_common_q ? look_target_q : 32'd0;
        stage_base_q <= look_common_q ? look_base_q[look_half_q] : 32'd0;
        stage_width_q <= look_common_q ? look_width_q[look_half_q] : 5'd0;
        stage_count_q <= look_common_q ? look_count_q[look_half_q] : 17'd0;
      end
    end
  end

  // TRANSPORT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= '0;
      cmd_kind <= '0;
      cmd_half <= 1'b0;
      cmd_status <= '0;
      cmd_start <= 1'b0;
      cmd_entry <= '0;
      cmd_sample <= '0;
      cmd_rank <= '0;
      cmd_target <= '0;
      cmd_base <= '0;
      cmd_width <= '0;
      cmd_count <= '0;
    end else begin
      cmd_valid <= stage_valid_q;
      if (stage_valid_q != '0) begin
        cmd_kind <= stage_kind_q;
        cmd_half <= stage_half_q;
        cmd_status <= stage_status_q;
        cmd_start <= stage_start_q;
        cmd_entry <= stage_entry_q;
        cmd_sample <= stage_sample_q;
        cmd_rank <= stage_rank_q;
        cmd_target <= stage_target_q;
        cmd_base <= stage_base_q;
        cmd_width <= stage_width_q;
        cmd_count <= stage_count_q;
      end
    end
  end

  // OUTSTANDING COUNTS
  // Counts rise from the dispatch stage and fall one edge after the collector's end pulse.
  logic [15:0] end_seen_q;
  logic [3:0]  outstanding_q [16];
  logic [15:0] increment;
  logic [15:0] looking;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      increment[s] = stage_valid_q[s / 2] && stage_half_q == 1'(s % 2);
      looking[s] = look_valid_q[s / 2] && (look_common_q && look_half_q) == 1'(s % 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_seen_q <= '0;
    end else begin
      end_seen_q <= end_pulse;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (rst) begin
        outstanding_q[s] <= '0;
      end else if (increment[s] && !end_seen_q[s]) begin
        outstanding_q[s] <= outstanding_q[s] + 4'd1;
      end else if (!increment[s] && end_seen_q[s]) begin
        outstanding_q[s] <= outstanding_q[s] - 4'd1;
      end
    end
  end

  // STATUS
  always_comb begin
    counts_zero = 1'b1;
    for (int s = 0; s < 16; s++) begin
      slot_busy[s] = outstanding_q[s] != '0 || increment[s] || looking[s];
      if (outstanding_q[s] != '0) begin
        counts_zero = 1'b0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      port_lane[k] = port_valid && lane == 3'(k);
      lane_active[k] = outstanding_q[2*k] != '0 || outstanding_q[2*k+1] != '0;
    end
  end

  assign queries_idle = !ready_q && !port_valid && look_valid_q == '0 && stage_valid_q == '0;

  // READY
  // Ready falls once a lane holds NEAR_LIMIT queries, counting those still in the port
  // register and the two dispatch stages. The flag is registered to keep the counts off the
  // ready path, so up to three more queries can arrive before ready falls, which keeps a lane
  // within MAX_OUTSTANDING.
  localparam int NEAR_LIMIT = MAX_OUTSTANDING - 3;

  logic [7:0] near_q;
  logic [5:0] lane_total [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_total[k] = 6'(outstanding_q[2*k]) + 6'(outstanding_q[2*k+1])
                      + 6'(stage_valid_q[k]) + 6'(look_valid_q[k]) + 6'(port_lane[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst) begin
        near_q[k] <= 1'b0;
      end else begin
        near_q[k] <= lane_total[k] >= 6'(NEAR_LIMIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept && near_q == '0;
    end
  end

endmodule
