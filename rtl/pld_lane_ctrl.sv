// Command register, start walk, stream cursor and end beats of one lane.
module pld_lane_ctrl
  import pld_pkg::*;
#(
  parameter int D = DECODE_WIDTH
) (
  input  logic clk,
  input  logic rst_n,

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
  input  logic [16:0] written_set [2],
  input  logic [16:0] written_clear [2],

  // COMMAND STATE FOR THE DATAPATH
  output logic flush,
  output logic [4:0] width,
  output logic half,
  output logic [31:0] base,
  output logic [31:0] threshold,
  output logic skip,

  // POINTER READ
  output logic pr_ce,
  output logic [7:0] pr_entry,
  input  logic [63:0] pr_data,

  // HIGH-WORD READ
  output logic hr_ce,
  output logic [7:0] hr_addr,
  output logic rd_valid,
  output logic rd_stream,
  output logic rd_set,
  output logic [8:0] rd_from,
  output logic [14:0] rd_side,

  // RANKED WORDS
  input  logic w2_valid,
  input  logic w2_stream,
  input  logic [255:0] w2_bits,
  input  logic [287:0] w2_prefix,
  input  logic rank_active,

  // START SELECT
  input  logic start_valid,
  input  logic [7:0] start_word,
  input  logic sd_valid,
  input  logic sd_found,
  input  logic [6:0] sd_rank_next,
  input  logic [7:0] sd_word,
  input  logic [4:0] sd_index,
  input  logic se_valid,
  input  logic [7:0] se_word,
  input  logic [7:0] se_offset,
  input  logic se_next_found,
  input  logic [7:0] se_next_offset,
  input  logic select_active,

  // STREAM CURSOR
  output logic sl_valid,
  output logic [2:0] sl_count,
  output logic [2:0] sl_from_current,
  output logic [8:0] sl_rank,
  output logic [7:0] sl_word,
  output logic [16:0] sl_index,
  output logic [255:0] cur_bits,
  output logic [287:0] cur_prefix,
  output logic [255:0] nxt_bits,
  output logic [287:0] nxt_prefix,

  // FIRST POSTING
  output logic fast_read,
  output logic fast_valid,
  output logic [21:0] fast_address,
  output logic [21:0] fast_address_next, // plus one slice
  output logic [16:0] fast_high_base,
  output logic [7:0] fast_high_add,
  input  logic unpack_active,

  // RESULT
  input  logic group_valid,
  input  logic [2:0] group_count,
  input  logic [127:0] group_data,
  output logic res_valid,
  output logic [2:0] res_count,
  output logic [127:0] res_data,
  output logic res_half,
  output logic active
);

  // COMMAND REGISTER
  logic c_new;
  logic [1:0] c_kind;
  logic c_half;
  logic [3:0] c_status;
  logic c_start;
  logic [7:0] c_entry;
  logic [1:0] c_sample;
  logic [6:0] c_rank;
  logic [31:0] c_target;
  logic [31:0] c_base;
  logic [4:0] c_width;
  logic [16:0] c_count;

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      c_kind <= cmd_kind;
      c_half <= cmd_half;
      c_status <= cmd_status;
      c_start <= cmd_start;
      c_entry <= cmd_entry;
      c_sample <= cmd_sample;
      c_rank <= cmd_rank;
      c_target <= cmd_target;
      c_base <= cmd_base;
      c_width <= cmd_width;
      c_count <= cmd_count;
    end
  end

  logic is_query;
  logic set_mode;                  // rank set bits, for a DECODE or a start at position 0
  logic [15:0] key;                // index k of a DECODE, cleared-bit number c of a SKIP
  logic [6:0] first_rank;

  // BITS HELD
  // A descriptor can count more postings than its high region holds. The
  // stream then stops at the last set bit written, and a DECODE or SKIP whose
  // start lies past the bits written ends at once, so no posting is formed
  // from words outside the list.
  logic [16:0] held;
  logic [16:0] count_limit;
  logic start_past;

  assign key = c_start ? 16'd0 : {c_entry[6:0], c_sample, c_rank};
  assign held = written_set[c_half];
  assign count_limit = (c_count > held) ? held : c_count;
  assign start_past = ((c_kind == CMD_DECODE) & ({1'b0, key} >= held))
                    | ((c_kind == CMD_SKIP) & (c_start ? (held == 17'd0) : ({1'b0, key} >= written_clear[c_half])));

  assign is_query = ((c_kind == CMD_DECODE) | (c_kind == CMD_SKIP)) & ~start_past;
  assign set_mode = (c_kind == CMD_DECODE) | c_start;
  assign first_rank = c_start ? 7'd0 : c_rank;

  // Values used late in the command are registered in the cycle after capture.
  logic [31:0] c_threshold;
  logic [21:0] c_key_width;
  logic c_key_in_list;
  logic [16:0] c_limit;

  always_ff @(posedge clk) begin
    if (c_new) begin
      c_threshold <= (c_target >= c_base) ? c_target - c_base : 32'd0;
      c_key_width <= 22'(key) * 22'(c_width);
      c_key_in_list <= {1'b0, key} < count_limit;
      c_limit <= count_limit;
    end
  end

  assign flush = c_new;
  assign width = c_width;
  assign half = c_half;
  assign base = c_base;
  assign threshold = c_threshold;
  assign skip = c_kind == CMD_SKIP;

  // LAUNCH
  logic launch;

  assign launch = c_new & is_query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_new <= 1'b0;
    end else begin
      c_new <= cmd_valid;
    end
  end

  // POINTER READ
  logic p_valid;
  logic p_start;

  assign pr_ce = launch & ~c_start;
  assign pr_entry = c_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      p_start <= c_start;
    end
  end

  // HIGH-WORD READS
  // The sampled word, the words of the walk, the stream's first word and the
  // words the stream fetches ahead take turns on the half's high bank.
  logic [15:0] sample;
  logic walk_issue;
  logic first_issue;
  logic fetch_issue;
  logic [7:0] first_mark;
  logic done;
  logic f_active;
  logic [8:0] f_addr;
  logic [2:0] f_inflight;
  logic [2:0] fifo_used;

  assign sample = p_start ? 16'd0 : pr_data[16*c_sample +: 16];
  assign walk_issue = sd_valid & ~sd_found & (sd_word != 8'd255) & ~flush;
  assign first_issue = se_valid & ~flush;
  assign fast_read = first_issue;
  assign first_mark = (~set_mode & se_next_found) ? se_next_offset : se_offset;
  assign fetch_issue = f_active & ~f_addr[8] & ({1'b0, fifo_used} + {1'b0, f_inflight} < 4'd4) & ~done & ~flush & ~first_issue;

  logic [7:0] issue_addr;
  logic issue_stream;
  logic [8:0] issue_from;
  logic [14:0] issue_side;

  always_comb begin
    issue_addr = f_addr[7:0];
    issue_stream = 1'b1;
    issue_from = 9'd0;
    issue_side = 15'd0;
    if (p_valid) begin
      issue_addr = sample[15:8];
      issue_stream = 1'b0;
      issue_from = {1'b0, sample[7:0]};
      issue_side = {sample[15:8], first_rank};
    end else if (walk_issue) begin
      issue_addr = sd_word + 8'd1;
      issue_stream = 1'b0;
      issue_from = 9'd0;
      issue_side = {sd_word + 8'd1, sd_rank_next};
    end else if (first_issue) begin
      issue_addr = se_word;
      issue_from = {1'b0, first_mark} + 9'd1;
    end
  end

  assign hr_ce = ((p_valid | walk_issue) & ~flush) | first_issue | fetch_issue;
  assign hr_addr = issue_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= hr_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (hr_ce) begin
      rd_stream <= issue_stream;
      rd_set <= issue_stream | set_mode;
      rd_from <= issue_from;
      rd_side <= issue_side;
    end
  end

  // FIRST POSTING
  // The index of the first posting is 256w + z - c for a SKIP, so the
  // low-bit address is (256w - c)L + 8bL + eL for the found bit e of byte b.
  // The first term is formed with the word's ranks and the second as soon as
  // the byte is known, so only eL is left for the cycle into the macro.
  logic [21:0] sd_key_product;
  logic [21:0] byte_product;
  logic [21:0] se_key_product;
  logic [21:0] se_key_product_next;
  logic [18:0] se_limit;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      sd_key_product <= set_mode ? c_key_width : {14'(start_word * c_width), 8'd0} - c_key_width;
    end
  end

  assign byte_product = set_mode ? sd_key_product : sd_key_product + {9'd0, 10'(sd_index * c_width), 3'd0};

  always_ff @(posedge clk) begin
    if (sd_valid) begin
      se_key_product <= byte_product;
      se_key_product_next <= byte_product + 22'd128;
      se_limit <= {2'b00, c_limit} + {3'b000, key} - {3'b000, sd_word, 8'd0};
    end
  end

  logic first_in_list;
  logic [16:0] first_index;

  always_comb begin
    first_in_list = ~se_limit[18] & ((se_limit[17:8] != 10'd0) | (se_offset < se_limit[7:0]));
    first_index = {1'b0, se_word, se_offset} - {1'b0, key};
    if (set_mode) begin
      fast_valid = first_issue & c_key_in_list;
      fast_address = se_key_product;
      fast_address_next = se_key_product_next;
      fast_high_base = {1'b0, se_word, se_offset} - {1'b0, key};
      fast_high_add = 8'd0;
    end else begin
      fast_valid = first_issue & se_next_found & first_in_list;
      fast_address = se_key_product + 22'(se_offset[2:0] * c_width);
      fast_address_next = se_key_product_next + 22'(se_offset[2:0] * c_width);
      fast_high_base = {1'b0, key} - {9'd0, se_offset};
      fast_high_add = se_next_offset;
    end
  end

  // STREAM START
  logic si_valid;
  logic [16:0] si_index;
  logic [7:0] si_word;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      si_valid <= 1'b0;
    end else begin
      si_valid <= first_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (first_issue) begin
      si_word <= se_word;
      if (set_mode) begin
        si_index <= {1'b0, key} + 17'd1;
      end else begin
        si_index <= first_index + {16'd0, se_next_found};
      end
    end
  end

  // WORD WINDOW
  // Slot 0 holds the current word and slot 1 the next, and the others hold
  // words fetched ahead. Words enter at the first free slot and leave from slot 0.
  // A used-up word leaves even while slot 1 is empty, so that its place can
  // read ahead again.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0] slot_valid;
  logic [255:0] slot_bits [SLOTS];
  logic [287:0] slot_prefix [SLOTS];
  logic push;
  logic shift;

  assign push = w2_valid & w2_stream;

  always_comb begin
    fifo_used = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      fifo_used = fifo_used + {2'b00, slot_valid[i]};
    end
  end

  logic [SLOTS-1:0] kept_valid;
  logic [SLOTS-1:0] next_valid;
  logic [SLOTS-1:0] load;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      kept_valid[i] = shift ? ((i < SLOTS - 1) ? slot_valid[(i + 1) % SLOTS] : 1'b0) : slot_valid[i];
    end
    for (int i = 0; i < SLOTS; i++) begin
      load[i] = push & ~kept_valid[i] & ((i == 0) | kept_valid[(i + SLOTS - 1) % SLOTS]);
      next_valid[i] = kept_valid[i] | load[i];
    end
  end

  logic fin;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || fin) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (load[i]) begin
        slot_bits[i] <= w2_bits;
        slot_prefix[i] <= w2_prefix;
      end else if (shift && i < SLOTS - 1) begin
        slot_bits[i] <= slot_bits[(i + 1) % SLOTS];
        slot_prefix[i] <= slot_prefix[(i + 1) % SLOTS];
      end
    end
  end

  // FETCH AHEAD
  always_ff @(posedge clk) begin
    if (!rst_n || flush || fin) begin
      f_active <= 1'b0;
      f_inflight <= 3'd0;
    end else begin
      if (si_valid) begin
        f_active <= 1'b1;
      end
      f_inflight <= f_inflight + {2'b00, first_issue | fetch_issue} - {2'b00, push};
    end
  end

  always_ff @(posedge clk) begin
    if (si_valid) begin
      f_addr <= {1'b0, si_word} + 9'd1;
    end else if (fetch_issue) begin
      f_addr <= f_addr + 9'd1;
    end
  end

  // STREAM CURSOR
  // Each cycle takes up to D set bits from the current word and, past its
  // end, from the next one. This compare and shift is the only loop.
  logic st_active;
  logic st_end;
  logic [8:0] st_rank;             // set bits of the current word already taken
  logic [16:0] st_index;           // index of the next posting
  logic [16:0] st_remain;          // postings left
  logic [7:0] st_word;

  logic [8:0] cur_total;
  logic [8:0] nxt_total;
  logic [8:0] available;
  logic [2:0] avail_small;
  logic [2:0] remain_small;
  logic [2:0] next_small;
  logic [2:0] take;
  logic run;
  logic consumed;

  always_comb begin
    cur_total = slot_prefix[0][9*31 +: 9];
    nxt_total = slot_prefix[1][9*31 +: 9];
    available = cur_total - st_rank;
    avail_small = (available >= 9'(D)) ? 3'(D) : available[2:0];
    remain_small = (st_remain >= 17'(D)) ? 3'(D) : st_remain[2:0];
    next_small = ~slot_valid[1] ? 3'd0 : ((nxt_total >= 9'(D)) ? 3'(D) : nxt_total[2:0]);
    run = st_active & ~st_end & slot_valid[0] & (st_remain != 17'd0) & ~flush;
    take = 3'd0;
    if (run) begin
      if (avail_small >= remain_small) begin
        take = remain_small;
      end else if (avail_small + next_small >= remain_small) begin
        take = remain_small;
      end else begin
        take = avail_small + next_small;
      end
    end
    consumed = run & (available <= 9'(take));
    shift = consumed & (st_remain != 17'(take));
    done = st_active & ((st_remain == 17'd0) | st_end);
  end

  assign sl_valid = take != 3'd0;
  assign sl_count = take;
  assign sl_from_current = avail_small;
  assign sl_rank = st_rank;
  assign sl_word = st_word;
  assign sl_index = st_index;
  assign cur_bits = slot_bits[0];
  assign cur_prefix = slot_prefix[0];
  assign nxt_bits = slot_bits[1];
  assign nxt_prefix = slot_prefix[1];

  always_ff @(posedge clk) begin
    if (!rst_n || flush || fin) begin
      st_active <= 1'b0;
      st_end <= 1'b0;
    end else if (si_valid) begin
      st_active <= 1'b1;
      st_end <= 1'b0;
    end else if (consumed && !slot_valid[1] && st_word == 8'd255) begin
      st_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (si_valid) begin
      st_rank <= 9'd0;
      st_index <= si_index;
      st_remain <= (si_index < c_limit) ? c_limit - si_index : 17'd0;
      st_word <= si_word;
    end else if (run) begin
      st_rank <= shift ? 9'(take - avail_small) : st_rank + 9'(take);
      st_index <= st_index + 17'(take);
      st_remain <= st_remain - 17'(take);
      st_word <= st_word + {7'd0, shift};
    end
  end

  // END BEATS
  // Every command gives one end beat, and up to two are queued a cycle: the
  // REPLACED of the open query and the command's own. One leaves each cycle,
  // so no more than three wait, and all have left before the first posting
  // of a query arrives 9 cycles after its command.
  logic open;
  logic open_half;
  logic [4:0] end_queue [4];
  logic [1:0] end_write;
  logic [1:0] end_read;
  logic [2:0] end_count;
  logic [1:0] end_push;
  logic [4:0] push_first;
  logic [4:0] push_second;
  logic end_pop;
  logic start_idle;

  assign start_idle = ~c_new & ~p_valid & ~rd_valid & ~rank_active & ~select_active & ~si_valid;
  assign fin = open & start_idle & (~st_active | done) & ~unpack_active & ~sl_valid;

  logic [3:0] command_status;

  assign command_status = (c_kind == CMD_STOP) ? ST_STOPPED : (start_past ? ST_ENDED : c_status);

  always_comb begin
    end_push = 2'd0;
    push_first = 5'd0;
    push_second = 5'd0;
    if (c_new) begin
      if (open) begin
        end_push = 2'd1;
        push_first = {open_half, ST_REPLACED};
      end
      if (c_kind == CMD_STOP || c_kind == CMD_END || start_past) begin
        if (end_push == 2'd0) begin
          push_first = {c_half, command_status};
        end else begin
          push_second = {c_half, command_status};
        end
        end_push = end_push + 2'd1;
      end
    end else if (fin) begin
      end_push = 2'd1;
      push_first = {open_half, ST_ENDED};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      end_write <= 2'd0;
      end_read <= 2'd0;
      end_count <= 3'd0;
    end else begin
      if (c_new) begin
        open <= is_query;
      end else if (fin) begin
        open <= 1'b0;
      end
      end_write <= end_write + end_push;
      end_read <= end_read + {1'b0, end_pop};
      end_count <= end_count + {1'b0, end_push} - {2'b00, end_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (c_new) begin
      open_half <= c_half;
    end
    if (end_push != 2'd0) begin
      end_queue[end_write] <= push_first;
    end
    if (end_push == 2'd2) begin
      end_queue[end_write + 2'd1] <= push_second;
    end
  end

  // OUTPUT REGISTER
  // A group still in the merger when a new command arrives belongs to the
  // replaced query and is dropped.
  logic send_group;

  assign end_pop = end_count != 3'd0;
  assign send_group = group_valid & ~flush & ~end_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= end_pop | send_group;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pop) begin
      res_count <= 3'd0;
      res_data <= {124'd0, end_queue[end_read][3:0]};
      res_half <= end_queue[end_read][4];
    end else if (send_group) begin
      res_count <= group_count;
      res_data <= group_data;
      res_half <= c_half;
    end else begin
      res_count <= 3'd0;
      res_data <= 128'd0;
    end
  end

  assign active = c_new | open | p_valid | rd_valid | rank_active | select_active | si_valid | st_active | unpack_active | end_pop | res_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(group_valid && end_pop && !flush));
      assert ({1'b0, end_count} + {2'b00, end_push} <= 4'd4);
    end
  end

endmodule
