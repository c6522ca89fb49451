// Lane partition: list buffer, sampled pointers and the decode pipeline.
module pld_lane
  import pld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // FILL
  input  logic fill_valid,
  input  logic fill_half,
  input  logic fill_region,
  input  logic [7:0] fill_addr,
  input  logic fill_last,
  input  logic [255:0] fill_data,

  // COMMAND
  input  logic cmd_valid,
  input  logic [1:0] cmd_kind,
  input  logic cmd_half,
  input  logic [3:0] cmd_status,
  input  logic cmd_start,
  input  logic [7:0] cmd_entry,
  input  logic [1:0] cmd_sample,
  input  logic [6:0] cmd_rank,
  input  logic [31:0] cmd_target,
  input  logic [31:0] cmd_base,
  input  logic [4:0] cmd_width,
  input  logic [16:0] cmd_count,

  // RESULT
  output logic res_valid,
  output logic [2:0] res_count,
  output logic [127:0] res_data,
  output logic res_half,
  output logic busy,

  // SCAN
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int D = DECODE_WIDTH;

  // FILL REGISTER
  logic f_valid;
  logic f_half;
  logic f_region;
  logic [7:0] f_addr;
  logic f_last;
  logic [255:0] f_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      f_half <= fill_half;
      f_region <= fill_region;
      f_addr <= fill_addr;
      f_last <= fill_last;
      f_data <= fill_data;
    end
  end

  // SAMPLER
  logic pw_valid;
  logic pw_half;
  logic [7:0] pw_entry;
  logic [63:0] pw_data;
  logic sampler_busy;
  logic [16:0] written_set [2];
  logic [16:0] written_clear [2];

  pld_fill_sampler u_sampler (
    .clk(clk),
    .rst_n(rst_n),
    .f_valid(f_valid),
    .f_half(f_half),
    .f_region(f_region),
    .f_addr(f_addr),
    .f_last(f_last),
    .f_data(f_data),
    .pw_valid(pw_valid),
    .pw_half(pw_half),
    .pw_entry(pw_entry),
    .pw_data(pw_data),
    .written_set(written_set),
    .written_clear(written_clear),
    .busy(sampler_busy)
  );

  // MEMORIES
  logic pr_ce;
  logic [7:0] pr_entry;
  logic [63:0] pr_data;
  logic hr_ce;
  logic [7:0] hr_addr;
  logic [255:0] hr_data;
  logic lr_ce;
  logic [7:0] lr_addr0;
  logic [7:0] lr_addr1;
  logic [127:0] lr_slice0;
  logic [127:0] lr_slice1;
  logic flush;
  logic [4:0] width;
  logic half;

  pld_lane_pointers u_pointers (
    .clk(clk),
    .pw_valid(pw_valid),
    .pw_half(pw_half),
    .pw_entry(pw_entry),
    .pw_data(pw_data),
    .pr_ce(pr_ce),
    .pr_half(half),
    .pr_entry(pr_entry),
    .pr_data(pr_data)
  );

  pld_lane_buffer u_buffer (
    .clk(clk),
    .wr_valid(f_valid),
    .wr_half(f_half),
    .wr_region(f_region),
    .wr_addr(f_addr),
    .wr_data(f_data),
    .hr_ce(hr_ce),
    .hr_half(half),
    .hr_addr(hr_addr),
    .hr_data(hr_data),
    .lr_ce(lr_ce),
    .lr_half(half),
    .lr_addr0(lr_addr0),
    .lr_addr1(lr_addr1),
    .lr_slice0(lr_slice0),
    .lr_slice1(lr_slice1)
  );

  // WORD RANKS
  logic rd_valid;
  logic rd_stream;
  logic rd_set;
  logic [8:0] rd_from;
  logic [14:0] rd_side;
  logic w2_valid;
  logic w2_stream;
  logic [14:0] w2_side;
  logic [255:0] w2_bits;
  logic [223:0] w2_local;
  logic [287:0] w2_prefix;
  logic rank_active;

  pld_word_rank u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .rd_valid(rd_valid),
    .rd_stream(rd_stream),
    .rd_set(rd_set),
    .rd_from(rd_from),
    .rd_side(rd_side),
    .rd_data(hr_data),
    .w2_valid(w2_valid),
    .w2_stream(w2_stream),
    .w2_side(w2_side),
    .w2_bits(w2_bits),
    .w2_local(w2_local),
    .w2_prefix(w2_prefix),
    .active(rank_active)
  );

  // SELECT
  logic sd_valid;
  logic sd_found;
  logic [6:0] sd_rank_next;
  logic [7:0] sd_word;
  logic [4:0] sd_index;
  logic se_valid;
  logic [7:0] se_word;
  logic [7:0] se_offset;
  logic se_next_found;
  logic [7:0] se_next_offset;
  logic select_active;
  logic sl_valid;
  logic [2:0] sl_count;
  logic [2:0] sl_from_current;
  logic [8:0] sl_rank;
  logic [7:0] sl_word;
  logic [16:0] sl_index;
  logic [255:0] cur_bits;
  logic [287:0] cur_prefix;
  logic [255:0] nxt_bits;
  logic [287:0] nxt_prefix;
  logic g2_valid;
  logic [2:0] g2_count;
  logic [7:0] g2_word;
  logic [16:0] g2_index;
  logic [9*D-1:0] g2_position;

  pld_select #(.D(D)) u_select (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .start_valid(w2_valid & ~w2_stream),
    .start_word(w2_side[14:7]),
    .start_rank(w2_side[6:0]),
    .start_bits(w2_bits),
    .start_local(w2_local),
    .sd_valid(sd_valid),
    .sd_found(sd_found),
    .sd_rank_next(sd_rank_next),
    .sd_word(sd_word),
    .sd_index(sd_index),
    .se_valid(se_valid),
    .se_word(se_word),
    .se_offset(se_offset),
    .se_next_found(se_next_found),
    .se_next_offset(se_next_offset),
    .sl_valid(sl_valid),
    .sl_count(sl_count),
    .sl_from_current(sl_from_current),
    .sl_rank(sl_rank),
    .sl_word(sl_word),
    .sl_index(sl_index),
    .cur_bits(cur_bits),
    .cur_prefix(cur_prefix),
    .nxt_bits(nxt_bits),
    .nxt_prefix(nxt_prefix),
    .g2_valid(g2_valid),
    .g2_count(g2_count),
    .g2_word(g2_word),
    .g2_index(g2_index),
    .g2_position(g2_position),
    .active(select_active)
  );

  // UNPACK
  logic fast_read;
  logic fast_valid;
  logic [21:0] fast_address;
  logic [21:0] fast_address_next;
  logic [16:0] fast_high_base;
  logic [7:0] fast_high_add;
  logic u_valid;
  logic [2:0] u_count;
  logic [24*D-1:0] u_low;
  logic [32*D-1:0] u_shifted;
  logic unpack_active;

  pld_unpack #(.D(D)) u_unpack (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .width(width),
    .g2_valid(g2_valid),
    .g2_count(g2_count),
    .g2_word(g2_word),
    .g2_index(g2_index),
    .g2_position(g2_position),
    .fast_read(fast_read),
    .fast_valid(fast_valid),
    .fast_address(fast_address),
    .fast_address_next(fast_address_next),
    .fast_high_base(fast_high_base),
    .fast_high_add(fast_high_add),
    .lr_ce(lr_ce),
    .lr_addr0(lr_addr0),
    .lr_addr1(lr_addr1),
    .lr_slice0(lr_slice0),
    .lr_slice1(lr_slice1),
    .u_valid(u_valid),
    .u_count(u_count),
    .u_low(u_low),
    .u_shifted(u_shifted),
    .lr_busy(unpack_active)
  );

  // MERGE
  logic [31:0] base;
  logic [31:0] threshold;
  logic skip;
  logic group_valid;
  logic [2:0] group_count;
  logic [127:0] group_data;

  pld_merge #(.D(D)) u_merge (
    .u_valid(u_valid),
    .u_count(u_count),
    .u_low(u_low),
    .u_shifted(u_shifted),
    .base(base),
    .threshold(threshold),
    .skip(skip),
    .group_valid(group_valid),
    .group_count(group_count),
    .group_data(group_data)
  );

  // CONTROL
  logic ctrl_active;

  pld_lane_ctrl #(.D(D)) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_half(cmd_half),
    .cmd_status(cmd_status),
    .cmd_start(cmd_start),
    .cmd_entry(cmd_entry),
    .cmd_sample(cmd_sample),
    .cmd_rank(cmd_rank),
    .cmd_target(cmd_target),
    .cmd_base(cmd_base),
    .cmd_width(cmd_width),
    .cmd_count(cmd_count),
    .written_set(written_set),
    .written_clear(written_clear),
    .flush(flush),
    .width(width),
    .half(half),
    .base(base),
    .threshold(threshold),
    .skip(skip),
    .pr_ce(pr_ce),
    .pr_entry(pr_entry),
    .pr_data(pr_data),
    .hr_ce(hr_ce),
    .hr_addr(hr_addr),
    .rd_valid(rd_valid),
    .rd_stream(rd_stream),
    .rd_set(rd_set),
    .rd_from(rd_from),
    .rd_side(rd_side),
    .w2_valid(w2_valid),
    .w2_stream(w2_stream),
    .w2_bits(w2_bits),
    .w2_prefix(w2_prefix),
    .rank_active(rank_active),
    .start_valid(w2_valid & ~w2_stream),
    .start_word(w2_side[14:7]),
    .sd_valid(sd_valid),
    .sd_found(sd_found),
    .sd_rank_next(sd_rank_next),
    .sd_word(sd_word),
    .sd_index(sd_index),
    .se_valid(se_valid),
    .se_word(se_word),
    .se_offset(se_offset),
    .se_next_found(se_next_found),
    .se_next_offset(se_next_offset),
    .select_active(select_active),
    .sl_valid(sl_valid),
    .sl_count(sl_count),
    .sl_from_current(sl_from_current),
    .sl_rank(sl_rank),
    .sl_word(sl_word),
    .sl_index(sl_index),
    .cur_bits(cur_bits),
    .cur_prefix(cur_prefix),
    .nxt_bits(nxt_bits),
    .nxt_prefix(nxt_prefix),
    .fast_read(fast_read),
    .fast_valid(fast_valid),
    .fast_address(fast_address),
    .fast_address_next(fast_address_next),
    .fast_high_base(fast_high_base),
    .fast_high_add(fast_high_add),
    .unpack_active(unpack_active),
    .group_valid(group_valid),
    .group_count(group_count),
    .group_data(group_data),
    .res_valid(res_valid),
    .res_count(res_count),
    .res_data(res_data),
    .res_half(res_half),
    .active(ctrl_active)
  );

  assign busy = ctrl_active | f_valid | sampler_busy;

  // SCAN
  // The chains are stitched after placement, so the ports only stand in.
  assign scan_out = 8'd0;

endmodule
