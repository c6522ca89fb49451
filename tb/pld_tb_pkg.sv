`timescale 1ns/1ps

package pld_tb_pkg;

  localparam int REGION_BITS = 65536;
  localparam int REGION_WORDS = 256;
  localparam longint unsigned DOC_LIMIT = 64'h1_0000_0000;

  // CODES AND TIMES OF THE INTERFACE
  localparam int OP_DECODE = 0;
  localparam int OP_SKIP = 1;
  localparam int OP_STOP = 2;
  localparam logic [3:0] ST_ENDED = 4'd1;
  localparam logic [3:0] ST_REPLACED = 4'd2;
  localparam logic [3:0] ST_NOT_RESIDENT = 4'd3;
  localparam logic [3:0] ST_STOPPED = 4'd4;
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_DATA = 4'd2;
  localparam int DESC_DELAY = 16;
  localparam int MAX_OUTSTANDING = 14;    // open queries a lane may ever hold
  localparam int READY_OPEN = 12;         // open queries on one lane that close the query port two cycles later

  // BENCH LIMITS
  localparam int D = pld_pkg::DECODE_WIDTH;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int PAYLOAD_LAG = 3;         // edges from the cycle of an end beat to the payload that waits for it
  // A core reset acts from the third clk edge after rst_n falls, so slots and
  // ports are judged idle from that cycle on.
  localparam int RESET_ACT = 3;
  localparam int LANE_RESET = 16;
  localparam int READY_AFTER_RESET = 64;
  localparam int REQUEST_SEEN = 2;        // clk edges from the pm_clk edge that samples pm_req to the one that sees it
  localparam int SKIP_BOUND = 18;
  localparam int ALIVE_TO_READY = 28;     // clk edges from the pm_clk edge that ends a pm_clk reset to qry_ready
  localparam int RATE_LIMIT = 7200;
  localparam int IDLE_WINDOW = 2400;
  localparam int IDLE_SETTLE = 100;      // cycles for the lane clock hold-off before the idle window
  localparam int WINDOW_WORDS = 220;      // high words of the stream window run, one posting each
  localparam int WINDOW_HEAD = 20;        // posting beats before the steady part of its stream
  localparam int WINDOW_TAIL = 10;        // and after it

  // MACRO ENABLE WINDOWS
  // Buffer macros are numbered 4 * region + 2 * half + slice, and the pointer
  // macros of halves 0 and 1 are 8 and 9.
  localparam int LANE_MACROS = 10;
  localparam int WRITE_LAG = 4;          // payload beat accepted at edge a: buffer enabled in cycle a + 4
  localparam int SAMPLE_LAG = 10;        // pointer writes from cycle a + 10 of a high payload beat
  localparam int SAMPLE_TAIL = 7;        // and up to 7 cycles later, behind the sampler's queue
  localparam int READ_LAG = 5;           // query accepted at edge t: reads from cycle t + 5
  localparam int READ_TAIL = 6;          // and until 6 cycles before its end beat is on the slot

  // MACRO WATCHERS
  // In a build with the watchers bound into the macro models, each marks its
  // macro's enable at every edge of the macro's clock. The lane and macro
  // numbers come from the instance path, which is the same in the RTL and in
  // the netlists.
  bit [LANE_MACROS-1:0] macro_marks [8] = '{default: '0};
  bit [LANE_MACROS-1:0] macro_present [8] = '{default: '0};
  string macro_misnamed [$];

  function automatic int path_digit(string path, string key);
    for (int i = 0; i + key.len() < path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key && path[i + key.len()] inside {["0":"9"]})
        return path[i + key.len()] - "0";
    return -1;
  endfunction

  function automatic bit path_has(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1;
    return 0;
  endfunction

  function automatic void macro_register(string path, output int lane, output int index);
    int region = path_digit(path, "g_region[");
    int half = path_digit(path, "g_half[");
    int slice = path_digit(path, "g_slice[");
    lane = path_digit(path, "u_lane");
    index = -1;
    if (path_has(path, "u_pointers") && half >= 0)
      index = 8 + half;
    else if (path_has(path, "u_buffer") && region >= 0 && half >= 0 && slice >= 0)
      index = 4 * region + 2 * half + slice;
    if (lane < 0 || lane > 7 || index < 0 || index >= LANE_MACROS || macro_present[lane][index]) begin
      macro_misnamed.push_back(path);
      lane = -1;
      return;
    end
    macro_present[lane][index] = 1'b1;
  endfunction

  // RANDOM NUMBERS

  // A private generator keeps every run identical in both simulators.
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned rng32();
    longint unsigned product;
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    product = rng_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
    repeat (8)
      void'(rng32());
  endfunction

  // uniform in 0 .. limit-1
  function automatic longint unsigned rng_below(longint unsigned limit);
    longint unsigned wide;
    if (limit <= 1)
      return 0;
    if (limit <= DOC_LIMIT) begin
      wide = {32'd0, rng32()} * limit;
      return wide >> 32;
    end
    wide[63:32] = rng32();
    wide[31:0] = rng32();
    return wide % limit;
  endfunction

  function automatic longint unsigned rng_range(longint unsigned low, longint unsigned high);
    return low + rng_below(high - low + 1);
  endfunction

  function automatic bit rng_chance(int percent);
    return rng_below(100) < longint'(percent);
  endfunction

  function automatic bit [255:0] rng_word();
    bit [255:0] word;
    for (int k = 0; k < 8; k++)
      word[32*k +: 32] = rng32();
    return word;
  endfunction

  // POSTING LIST AND ITS ENCODING

  class posting_list;
    int id;
    int unsigned tag;
    int unsigned base;
    int unsigned width;
    int unsigned count;
    int unsigned last_bucket;
    int unsigned doc[];
    bit [255:0] high_word[];
    bit [255:0] low_word[];

    function int unsigned bucket(int index);
      return (doc[index] - base) >> width;
    endfunction

    function int unsigned position(int index);
      return bucket(index) + index;
    endfunction

    function void encode();
      int unsigned high_bits;
      int unsigned low_bits;
      int unsigned mask;
      count = doc.size();
      last_bucket = count == 0 ? 0 : bucket(count - 1);
      high_bits = count + last_bucket;
      low_bits = count * width;
      high_word = new[count == 0 ? 0 : (high_bits + 255) / 256];
      low_word = new[(low_bits + 255) / 256];
      mask = width == 0 ? 0 : (32'hFFFF_FFFF >> (32 - width));
      for (int i = 0; i < count; i++) begin
        int unsigned p = position(i);
        int unsigned low = (doc[i] - base) & mask;
        high_word[p >> 8][p & 255] = 1'b1;
        for (int j = 0; j < width; j++) begin
          int unsigned b = i * width + j;
          low_word[b >> 8][b & 255] = low[j];
        end
      end

      // Bits past the last field are left as noise: nothing may read them.
      for (int unsigned b = low_bits; b < low_word.size() * 256; b++)
        low_word[b >> 8][b & 255] = rng32() & 1;
    endfunction

    function bit fits();
      if (count > 0 && base > doc[0])
        return 0;
      for (int i = 1; i < count; i++)
        if (doc[i] <= doc[i - 1])
          return 0;
      return width <= 24 && count <= REGION_BITS &&
             count + last_bucket <= REGION_BITS && count * width <= REGION_BITS;
    endfunction

    // first index whose document is at or above target
    function int lower_bound(int unsigned target);
      int low = 0;
      int high = count;
      while (low < high) begin
        int middle = (low + high) / 2;
        if (doc[middle] < target)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // first index whose high part is at or above b
    function int first_in_bucket(longint unsigned b);
      int low = 0;
      int high = count;
      while (low < high) begin
        int middle = (low + high) / 2;
        if (bucket(middle) < b)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    // position of cleared bit c in the high region
    function int unsigned zero_position(int unsigned c);
      return c + first_in_bucket(longint'(c) + 1);
    endfunction

    function longint unsigned skip_bucket(int unsigned target);
      if (target < base)
        return 0;
      return (target - base) >> width;
    endfunction

    // A skip whose first result is the first posting of its bucket, in the
    // high word that its sampled pointer names, is held to the skip bound.
    function bit skip_qualifies(int unsigned target);
      longint unsigned b = skip_bucket(target);
      int first;
      int word;
      if (count == 0 || b > last_bucket)
        return 0;
      first = first_in_bucket(b);
      if (first >= count || lower_bound(target) != first)
        return 0;
      if (b == 0)
        word = 0;
      else
        word = zero_position(128 * ((b - 1) >> 7)) >> 8;
      return (position(first) >> 8) == word;
    endfunction
  endclass

  // Builds a list from documents drawn with a mean gap, stopping where the
  // next posting would break a region limit or pass 2^32-1.
  function automatic posting_list make_list(int id, int unsigned tag, int wanted, int unsigned width,
                                            int unsigned base, longint unsigned gap, int jump_percent);
    posting_list list = new;
    int unsigned documents[$];
    longint unsigned x = longint'(base) + rng_below(gap);
    list.id = id;
    list.tag = tag & 24'hFF_FFFF;
    list.base = base;
    list.width = width;
    for (int i = 0; i < wanted; i++) begin
      longint unsigned h;
      longint unsigned step;
      if (x >= DOC_LIMIT)
        break;
      h = (x - base) >> width;
      if (h + i + 1 > REGION_BITS || (i + 1) * width > REGION_BITS)
        break;
      documents.push_back(x[31:0]);
      step = 1 + rng_below(2 * gap);
      if (jump_percent > 0 && rng_chance(jump_percent))
        step += rng_below((gap << width) * 8 + 1);
      x += step;
    end
    list.doc = new[documents.size()];
    foreach (documents[i])
      list.doc[i] = documents[i];
    list.encode();
    return list;
  endfunction

  function automatic posting_list list_from(int id, int unsigned tag, int unsigned width, int unsigned base,
                                            int unsigned documents[$]);
    posting_list list = new;
    list.id = id;
    list.tag = tag & 24'hFF_FFFF;
    list.base = base;
    list.width = width;
    list.doc = new[documents.size()];
    foreach (documents[i])
      list.doc[i] = documents[i];
    list.encode();
    return list;
  endfunction

  // Builds a list whose high region has its set bits at the given positions.
  // Postings of one bucket take the low parts 0, 1, 2 and so on.
  function automatic posting_list list_from_positions(int id, int unsigned tag, int unsigned width,
                                                      int unsigned base, int unsigned positions[$]);
    int unsigned documents[$];
    int unsigned previous = 0;
    int unsigned rank = 0;
    foreach (positions[i]) begin
      int unsigned bucket = positions[i] - i;
      rank = (i > 0 && bucket == previous) ? rank + 1 : 0;
      previous = bucket;
      documents.push_back(base + (bucket << width) + rank);
    end
    return list_from(id, tag, width, base, documents);
  endfunction

  // FILL PACKETS

  class fill_packet;
    bit [255:0] beat[$];
    int kind;
    int lane;
    int half;
    int region;
    int list_id = -1;
    int list_words;
    longint not_before;
    longint header_cycle = -1;
    longint done_cycle = -1;
  endclass

  function automatic bit [255:0] data_header(int lane, int half, int region);
    bit [255:0] word = '0;
    word[3:0] = PKT_DATA;
    word[10:8] = lane;
    word[12] = half;
    word[16] = region;
    return word;
  endfunction

  function automatic bit [255:0] descriptor_record(int lane, int half, int unsigned tag, int unsigned base,
                                                   int unsigned count, int unsigned last_bucket,
                                                   int unsigned width, bit valid);
    bit [255:0] word = '0;
    word[31:0] = base;
    word[55:32] = tag;
    word[80:64] = count;
    word[111:96] = last_bucket;
    word[116:112] = width;
    word[120] = valid;
    word[130:128] = lane;
    word[136] = half;
    return word;
  endfunction

  function automatic bit [255:0] list_record(posting_list list, int lane, int half);
    return descriptor_record(lane, half, list.tag, list.base, list.count, list.last_bucket, list.width, 1'b1);
  endfunction

  // QUERIES AND THEIR EXPECTED RESULTS

  class query_item;
    bit [63:0] word;
    longint not_before;
  endclass

  class gap_query;
    int op;
    int unsigned target;
    int enough;                         // postings awaited before the next query replaces it
    int gap;                            // gap that a decode must cross, or -1
    int after;                          // first index past that gap
  endclass

  // MODEL OF ONE HALF

  class half_model;
    bit valid;
    int list_id = -1;
    int unsigned tag;
    int unsigned count;                 // descriptor fields
    int unsigned base;
    int unsigned width;
    int unsigned last_bucket;
    int unsigned held_set;              // set and cleared bits of the words the last high packet wrote
    int unsigned held_clear;
    bit written[2];
    int content[2] = '{-1, -1};
    longint pending_cycle[$];
    bit [255:0] pending_record[$];
    int busy_ids[$];
    int hold_ids[$];
  endclass

  function automatic bit [63:0] query_word(int op, int lane, int unsigned tag, int unsigned target);
    bit [63:0] word = '0;
    word[31:0] = target;
    word[55:32] = tag;
    word[58:56] = lane;
    word[61:60] = op;
    return word;
  endfunction

  class expect_item;
    int id;
    int lane;
    int half = -1;
    int op;
    int unsigned target;
    posting_list list;
    int first;
    int total;
    int pos;
    logic [3:0] status;
    bit replaceable;
    longint accept_cycle;
    longint hold_payload_cycle = 64'h3FFF_FFFF_FFFF_FFFF;
    bit qualifies;
    int first_latency = -1;
    bit closed;
    longint end_cycle = NEVER;
    bit pointer_read;                   // the stream starts from a sampled pointer
    bit streams;                        // a half matches and the lane gets a DECODE or SKIP
    int unsigned width;
    int beat_cycle[$];                  // cycles of its beats after the accept edge
    int beat_count[$];
  endclass

  typedef struct {
    longint cycle;
    int lane;
    bit [LANE_MACROS-1:0] marks;
  } macro_record;

  // BENCH

  class pld_bench;

    virtual pld_tb_bus bus;
    real period_ns = 0.714;
    real pm_period_ns = 10.004;
    int unsigned seed = 1;
    string test_name = "";

    function new(virtual pld_tb_bus bus);
      this.bus = bus;
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("test=%s", test_name));
      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++)
          half_state[lane][half] = new;
    endfunction

    // BENCH STATE

    event tick_done;
    event pm_tick;
    longint cyc = 0;
    longint cycle_limit = 300000;
    realtime last_pm_edge = 0;
    realtime last_tick_time = 0;
    int errors = 0;
    bit finished = 0;
    bit checking = 0;
    bit pm_checking = 0;

    posting_list lists[int];
    posting_list list_by_tag[int];
    int next_list_id = 1;
    int unsigned tag_counter = 1;
    half_model half_state[8][2];

    expect_item board[8][$];
    expect_item by_id[int];
    expect_item last_item[8];
    int next_query_id = 0;

    longint postings_seen = 0;
    longint queries_accepted = 0;
    longint replaced_seen = 0;
    bit window_open = 0;
    longint window_postings = 0;
    longint window_fill_beats = 0;
    int worst_skip = -1;
    int skips_measured = 0;

    // slot outputs between beats
    logic [2:0] held_count [8] = '{default: '0};
    logic [127:0] held_data [8] = '{default: '0};

    // macro enable windows
    bit macros_judged = 0;              // off while a power-up holds the lanes in reset
    expect_item readers [8][$];
    longint buffer_writes [8][4][$];    // enable cycles, by 2 * region + half
    longint high_beats [8][2][$];       // acceptance edges of high payload beats
    macro_record pending_marks [$];

    // reset and power state as the bench sees it
    longint reset_assert_cycle = 0;
    longint reset_release_cycle = -1;
    longint ready_low_until = 0;
    bit parked_phase = 0;
    bit engine_up = 0;
    bit up_pending = 0;
    longint up_deadline = NEVER;
    realtime request_edge = 0;          // pm_clk edge that samples the request
    realtime edge_time = 0;             // clk edge that starts the current cycle
    bit drain_armed = 0;
    bit ready_seen_since_fall = 0;
    bit ack_due = 0;
    realtime ack_deadline = 0;
    realtime core_release_time = 0;
    realtime pm_release_time = 0;
    realtime pm_reset_time = 0;
    logic req_at_edge = 1'b0;
    bit reset_with_request_low = 0;     // a core reset met a low request since the request last rose
    int pm_reset_edges = 0;
    int pm_release_edges = 1000;
    bit ack_before_pm_reset = 0;
    logic last_ack = 1'b0;
    bit allow_ack_dip = 0;
    int ack_rises = 0;
    int ack_falls = 0;
    int ack_dips = 0;
    bit stale_reported = 0;
    bit ready_seen_any = 0;
    longint lower_cycle = 0;

    // REPORTING

    function void finish_run();
      if (finished)
        return;
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endfunction

    function void fail(string text);
      if (finished)
        return;
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cyc, text);
      if (errors >= 10)
        finish_run();
    endfunction

    // An inconsistency of the bench's own stimulus, never of the design.
    function void bench_error(string text);
      $display("BENCH FAIL cycle %0d: stimulus error: %s", cyc, text);
      errors++;
      finish_run();
    endfunction

    function string status_name(logic [3:0] status);
      case (status)
        ST_ENDED: return "ENDED";
        ST_REPLACED: return "REPLACED";
        ST_NOT_RESIDENT: return "NOT_RESIDENT";
        ST_STOPPED: return "STOPPED";
        default: return $sformatf("code %0d", status);
      endcase
    endfunction

    function string item_name(expect_item item);
      string op = item.op == 0 ? "DECODE" : (item.op == 1 ? "SKIP" : "STOP");
      return $sformatf("query %0d %s %0d on lane %0d half %0d accepted at %0d", item.id, op, item.target,
                       item.lane, item.half, item.accept_cycle);
    endfunction

    // MODEL

    function void model_clear(bit memory_lost);
      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++) begin
          half_model h = half_state[lane][half];
          h.valid = 0;
          h.list_id = -1;
          h.written[0] = 0;
          h.written[1] = 0;
          h.held_set = 0;
          h.held_clear = 0;
          if (memory_lost) begin
            h.content[0] = -1;
            h.content[1] = -1;
          end
          h.pending_cycle.delete();
          h.pending_record.delete();
        end
    endfunction

    function void flush_board();
      for (int lane = 0; lane < 8; lane++) begin
        for (int k = 0; k < board[lane].size(); k++)
          board[lane][k].end_cycle = cyc + RESET_ACT + READ_TAIL;
        board[lane].delete();
        last_item[lane] = null;
        for (int half = 0; half < 2; half++) begin
          half_state[lane][half].busy_ids.delete();
          half_state[lane][half].hold_ids.delete();
        end
      end
      by_id.delete();
    endfunction

    function void apply_record(int lane, int half, bit [255:0] record);
      half_model h = half_state[lane][half];
      int unsigned width = record[116:112];
      int unsigned count = record[80:64];
      bit ok = record[120] && width <= 24 && (count == 0 || (h.written[0] && (width == 0 || h.written[1])));
      h.valid = ok;
      h.tag = record[55:32];
      h.list_id = -1;
      h.count = count;
      h.base = record[31:0];
      h.width = width;
      h.last_bucket = record[111:96];
      if (ok && count > 0 && h.held_set > 0) begin
        int id = h.content[0];
        posting_list list;
        if (id < 0 || (width > 0 && h.content[1] != id) || !lists.exists(id))
          bench_error($sformatf("record for lane %0d half %0d is valid over regions of unknown content", lane, half));
        list = lists[id];

        // A count above the set bits written keeps the list's B, L and at
        // least its last bucket, the only such records whose outcome is given.
        if (list.base != record[31:0] || list.width != width || list.count != h.held_set ||
            (count > h.held_set ? record[111:96] < list.last_bucket :
                                  list.count != count || list.last_bucket != record[111:96]))
          bench_error($sformatf("record for lane %0d half %0d does not match list %0d", lane, half, id));
        h.list_id = id;
      end
    endfunction

    function longint unsigned bucket_of(int unsigned target, int unsigned base, int unsigned width);
      if (target < base)
        return 0;
      return (target - base) >> width;
    endfunction

    function void apply_updates(longint edge_cycle);
      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++) begin
          half_model h = half_state[lane][half];
          while (h.pending_cycle.size() > 0 && h.pending_cycle[0] <= edge_cycle) begin
            apply_record(lane, half, h.pending_record[0]);
            void'(h.pending_cycle.pop_front());
            void'(h.pending_record.pop_front());
          end
        end
    endfunction

    function void model_query(bit [63:0] word, longint edge_cycle);
      expect_item item = new;
      int tag = word[55:32];
      item.id = next_query_id++;
      item.lane = word[58:56];
      item.op = word[61:60] >= 2 ? 2 : word[61:60];
      item.target = word[31:0];
      item.accept_cycle = edge_cycle;
      if (item.op == 2)
        item.status = ST_STOPPED;
      else begin
        if (half_state[item.lane][0].valid && half_state[item.lane][0].tag == tag)
          item.half = 0;
        else if (half_state[item.lane][1].valid && half_state[item.lane][1].tag == tag)
          item.half = 1;
        if (item.half < 0)
          item.status = ST_NOT_RESIDENT;
        else begin
          half_model h = half_state[item.lane][item.half];
          h.busy_ids.push_back(item.id);
          item.status = ST_ENDED;
          item.width = h.width;
          if (h.count > 0) begin
            posting_list list = h.list_id >= 0 ? lists[h.list_id] : null;
            int unsigned held = h.count < h.held_set ? h.count : h.held_set;
            longint unsigned b = bucket_of(item.target, h.base, h.width);
            item.list = list;

            // A start past the bits written ends at once, with no posting.
            if (item.op == 0) begin
              if (item.target < h.count) begin
                item.streams = 1;
                item.pointer_read = 1;
                if (item.target < held) begin
                  item.first = item.target;
                  item.total = held - item.target;
                  item.replaceable = 1;
                end
              end
            end else if (b <= h.last_bucket) begin
              item.streams = 1;
              item.pointer_read = b > 0;
              if (b > 0 ? b - 1 < h.held_clear : held > 0) begin
                item.first = list == null ? 0 : list.lower_bound(item.target);
                item.total = held - item.first;
                item.replaceable = 1;
                item.qualifies = h.count == held && list.skip_qualifies(item.target);
              end
            end
            if (item.streams)
              readers[item.lane].push_back(item);
          end
        end
      end
      board[item.lane].push_back(item);
      by_id[item.id] = item;
      last_item[item.lane] = item;
      queries_accepted++;
    endfunction

    // packet being accepted
    int fill_kind = 0;
    int fill_lane = 0;
    int fill_half = 0;
    int fill_region = 0;
    int fill_payload = 0;
    int unsigned fill_set_bits = 0;
    bit fill_mid_packet = 0;
    bit [255:0] fill_records[$];

    function void model_fill_beat(fill_packet packet, int index, longint edge_cycle);
      bit [255:0] beat = packet.beat[index];
      bit last = index == packet.beat.size() - 1;
      if (index == 0) begin
        packet.header_cycle = edge_cycle;
        if (request_closed())
          fail("fill header accepted after the power-down request was seen");
        fill_kind = beat[3:0];
        fill_payload = 0;
        fill_set_bits = 0;
        fill_records.delete();
        if (fill_kind == PKT_DATA) begin
          half_model h;
          fill_lane = beat[10:8];
          fill_half = beat[12];
          fill_region = beat[16];
          h = half_state[fill_lane][fill_half];
          h.valid = 0;
          h.list_id = -1;
          h.pending_cycle.delete();
          h.pending_record.delete();
          h.written[fill_region] = 0;
          h.hold_ids = h.busy_ids;
          if (last)
            h.written[fill_region] = 1;
        end
      end else if (fill_kind == PKT_DATA) begin
        half_model h = half_state[fill_lane][fill_half];
        if (fill_payload == 0)
          foreach (h.hold_ids[k])
            if (by_id.exists(h.hold_ids[k]) && by_id[h.hold_ids[k]].hold_payload_cycle > edge_cycle)
              by_id[h.hold_ids[k]].hold_payload_cycle = edge_cycle;
        if (fill_payload < REGION_WORDS) begin
          h.content[fill_region] = -2;
          fill_set_bits += $countones(beat);
          buffer_writes[fill_lane][2 * fill_region + fill_half].push_back(edge_cycle + WRITE_LAG);
          if (fill_region == 0)
            high_beats[fill_lane][fill_half].push_back(edge_cycle);
        end
        fill_payload++;
        if (last) begin
          h.written[fill_region] = 1;
          if (fill_region == 0) begin
            int words = fill_payload < REGION_WORDS ? fill_payload : REGION_WORDS;
            h.held_set = fill_set_bits;
            h.held_clear = 256 * words - fill_set_bits;
          end
          if (packet.list_id >= 0 && fill_payload >= packet.list_words)
            h.content[fill_region] = packet.list_id;
        end
      end else if (fill_kind == PKT_CONFIG) begin
        fill_records.push_back(beat);
        if (last) begin
          armed_from = edge_cycle + 1;
          armed_until = edge_cycle + DESC_DELAY - 1;
        end
        if (last)
          foreach (fill_records[k]) begin
            half_model h = half_state[fill_records[k][130:128]][fill_records[k][136]];
            h.pending_cycle.push_back(edge_cycle + DESC_DELAY);
            h.pending_record.push_back(fill_records[k]);
          end
      end
      fill_mid_packet = !last;
      if (last)
        packet.done_cycle = edge_cycle;
    endfunction

    // RESULT SLOTS

    function void close_item(expect_item item);
      half_model h;
      void'(board[item.lane].pop_front());
      by_id.delete(item.id);
      item.closed = 1;
      item.end_cycle = cyc;
      if (item.half >= 0) begin
        h = half_state[item.lane][item.half];
        foreach (h.busy_ids[k])
          if (h.busy_ids[k] == item.id) begin
            h.busy_ids.delete(k);
            break;
          end
      end
      if (cyc + PAYLOAD_LAG > item.hold_payload_cycle)
        fail($sformatf("a data payload beat was accepted at %0d before the end beat of %s", item.hold_payload_cycle,
                       item_name(item)));
    endfunction

    function void handle_beat(int lane, int count, logic [127:0] data);
      expect_item item;
      if (board[lane].size() == 0) begin
        fail($sformatf("slot %0d: beat of count %0d with no open query", lane, count));
        return;
      end
      item = board[lane][0];
      item.beat_cycle.push_back(cyc - item.accept_cycle);
      item.beat_count.push_back(count);
      if (count == 0) begin
        logic [3:0] status = data[3:0];
        if (data[127:4] != 0)
          fail($sformatf("slot %0d: end beat with data bits above the status set: %h", lane, data));
        if (status == item.status && (status != ST_ENDED || item.pos == item.total)) begin
        end else if (status == ST_REPLACED && item.replaceable && board[lane].size() > 1)
          replaced_seen++;
        else
          fail($sformatf("slot %0d: %s ended %s after %0d of %0d postings, expected %s", lane, item_name(item),
                         status_name(status), item.pos, item.total, status_name(item.status)));
        close_item(item);
        return;
      end
      if (count > D) begin
        fail($sformatf("slot %0d: count %0d above the decode width", lane, count));
        return;
      end
      if (item.pos + count > item.total) begin
        fail($sformatf("slot %0d: %s gave %0d postings past its %0d", lane, item_name(item), item.pos + count - item.total,
                       item.total));
        return;
      end
      if (item.pos == 0) begin
        item.first_latency = cyc - item.accept_cycle;
        if (item.qualifies) begin
          skips_measured++;
          if (item.first_latency > worst_skip)
            worst_skip = item.first_latency;
        end
      end
      for (int j = 0; j < count; j++) begin
        int unsigned expected = item.list.doc[item.first + item.pos];
        if (data[32*j +: 32] !== expected) begin
          fail($sformatf("slot %0d: %s posting %0d is %0d, expected %0d", lane, item_name(item), item.pos,
                         data[32*j +: 32], expected));
          return;
        end
        item.pos++;
      end
      for (int b = 32 * count; b < 128; b++)
        if (data[b] !== 1'b0) begin
          fail($sformatf("slot %0d: beat of count %0d has bit %0d set above its postings", lane, count, b));
          break;
        end
      postings_seen += count;
      if (window_open)
        window_postings += count;
    endfunction

    // Between beats a slot holds its last beat, and a core reset clears it.
    function void monitor_results();
      if ($isunknown(bus.res_valid)) begin
        fail($sformatf("res_valid unknown: %b", bus.res_valid));
        return;
      end
      if (!bus.rst_n)
        foreach (held_count[lane]) begin
          held_count[lane] = '0;
          held_data[lane] = '0;
        end
      for (int lane = 0; lane < 8; lane++) begin
        logic [2:0] count = bus.res_count[3*lane +: 3];
        logic [127:0] data = bus.res_data[128*lane +: 128];
        if (bus.res_valid[lane]) begin
          if ($isunknown(count) || $isunknown(data))
            fail($sformatf("slot %0d: unknown count or data in a valid beat", lane));
          else
            handle_beat(lane, count, data);
          held_count[lane] = count;
          held_data[lane] = data;
        end else if (count !== held_count[lane] || data !== held_data[lane])
          fail($sformatf("slot %0d: count %0d data %h between beats, expected %0d %h", lane, count, data,
                         held_count[lane], held_data[lane]));
      end
    endfunction

    // MACRO ENABLES

    function string macro_name(int index);
      if (index >= 8)
        return $sformatf("pointer macro of half %0d", index - 8);
      if (index >= 4)
        return $sformatf("low macro of half %0d slice %0d", (index >> 1) & 1, index & 1);
      return $sformatf("high macro of half %0d slice %0d", (index >> 1) & 1, index & 1);
    endfunction

    function bit macro_allowed(longint x, int lane, int index);
      int half = index >= 8 ? index - 8 : (index >> 1) & 1;
      int region = index >> 2;
      if (index < 8) begin
        for (int k = 0; k < buffer_writes[lane][2 * region + half].size(); k++)
          if (buffer_writes[lane][2 * region + half][k] == x)
            return 1;
      end else begin
        for (int k = 0; k < high_beats[lane][half].size(); k++)
          if (x >= high_beats[lane][half][k] + SAMPLE_LAG && x <= high_beats[lane][half][k] + SAMPLE_LAG + SAMPLE_TAIL)
            return 1;
      end
      for (int k = 0; k < readers[lane].size(); k++) begin
        expect_item item = readers[lane][k];
        if (item.half != half)
          continue;
        if (index >= 8) begin
          if (item.pointer_read && x == item.accept_cycle + READ_LAG)
            return 1;
        end else if (region == 0 || item.width > 0) begin
          if (x >= item.accept_cycle + READ_LAG && x + READ_TAIL <= item.end_cycle)
            return 1;
        end
      end
      return 0;
    endfunction

    // The marks of a cycle are judged READ_TAIL cycles later, once every end
    // beat that could still cover them has been seen.
    function void check_macros();
      for (int lane = 0; lane < 8; lane++) begin
        if (macro_marks[lane] != '0 && checking && macros_judged)
          pending_marks.push_back('{cyc - 1, lane, macro_marks[lane]});
        macro_marks[lane] = '0;
      end
      while (pending_marks.size() > 0 && pending_marks[0].cycle + READ_TAIL < cyc) begin
        macro_record record = pending_marks.pop_front();
        for (int index = 0; index < LANE_MACROS; index++)
          if (record.marks[index] && !macro_allowed(record.cycle, record.lane, index))
            fail($sformatf("lane %0d: %s enabled in cycle %0d with no write or read of its own", record.lane,
                           macro_name(index), record.cycle));
      end

      // forget windows that no mark can reach any more
      for (int lane = 0; lane < 8; lane++) begin
        for (int k = 0; k < 4; k++)
          while (buffer_writes[lane][k].size() > 0 && buffer_writes[lane][k][0] + 4 * READ_TAIL < cyc)
            void'(buffer_writes[lane][k].pop_front());
        for (int half = 0; half < 2; half++)
          while (high_beats[lane][half].size() > 0 &&
                 high_beats[lane][half][0] + SAMPLE_LAG + SAMPLE_TAIL + 4 * READ_TAIL < cyc)
            void'(high_beats[lane][half].pop_front());
        for (int k = readers[lane].size() - 1; k >= 0; k--)
          if (readers[lane][k].end_cycle + 4 * READ_TAIL < cyc)
            readers[lane].delete(k);
      end
    endfunction

    // PORT RULES

    // The request is seen by the REQUEST_SEEN-th clk edge after the pm_clk edge
    // that samples it, and closes the ports from the cycle after that edge. The
    // margin keeps an edge that lands exactly on the bound out of the check.
    function bit request_closed();
      return bus.pm_req && drain_armed && edge_time > request_edge + REQUEST_SEEN * period_ns + 0.0005;
    endfunction

    function void check_ports();
      if ($isunknown(bus.qry_ready) || $isunknown(bus.fill_tready)) begin
        fail("qry_ready or fill_tready unknown");
        return;
      end
      if (!bus.rst_n && cyc >= reset_assert_cycle + RESET_ACT) begin
        if (bus.qry_ready || bus.fill_tready || bus.res_valid != 0)
          fail($sformatf("core reset: qry_ready %b fill_tready %b res_valid %b", bus.qry_ready, bus.fill_tready, bus.res_valid));
      end
      if (bus.rst_n && cyc <= ready_low_until && (bus.qry_ready || bus.fill_tready))
        fail($sformatf("ports open before the lanes' reset can have ended (until %0d)", ready_low_until));
      if (parked_phase && (bus.qry_ready || bus.fill_tready || bus.res_valid != 0))
        fail($sformatf("lanes parked: qry_ready %b fill_tready %b res_valid %b", bus.qry_ready, bus.fill_tready, bus.res_valid));
      if (request_closed() && bus.qry_ready)
        fail("qry_ready high after the power-down request was seen");
      if (bus.rst_n && !bus.pm_req && bus.qry_ready)
        ready_seen_since_fall = 1;
      if (bus.qry_ready)
        ready_seen_any = 1;
      if (up_pending && bus.rst_n && !bus.pm_req) begin
        if (bus.qry_ready) begin
          engine_up = 1;
          up_pending = 0;
          macros_judged = 1;
        end else if (cyc > up_deadline) begin
          fail("qry_ready did not rise in time after a reset or power-up");
          up_pending = 0;
        end
      end
    endfunction

    // ENGINE MODEL
    // A cycle model of the power sequencer, its synchronizers and both ready
    // registers, stepped at every clock edge from the port inputs alone. The
    // end of a drain is the one step that no port shows, so the model waits in
    // DRAIN and takes the park from the rise of pm_ack or from a core reset.
    // Each domain reads the other's registers as they were before an edge that
    // both clocks share.

    localparam int SEQ_PARKED = 0;
    localparam int SEQ_PU_RESET = 1;
    localparam int SEQ_PU_RELEASE = 2;
    localparam int SEQ_PU_UNCLAMP = 3;
    localparam int SEQ_RUN = 4;
    localparam int SEQ_DRAIN = 5;
    localparam int FLAG_UNKNOWN = 2;

    // clk domain
    bit core_meta = 0;
    bit core_settled = 0;
    bit request_meta = 0;
    bit request_sync = 0;
    bit alive_meta = 0;
    bit alive_sync = 0;
    int low_count = 0;
    int seq_state = SEQ_PARKED;
    int seq_step = 0;
    bit traffic_on = 0;
    bit lanes_up = 0;
    int ack_flag = 0;                   // 0, 1 or FLAG_UNKNOWN
    int ack_flag_before = 0;
    realtime clk_model_time = -1;

    // pm_clk domain
    bit pm_meta = 0;
    bit pm_settled = 0;
    bit request_port = 0;
    bit request_port_before = 0;
    bit alive_port = 0;
    bit alive_port_before = 0;
    int ack_meta = 0;
    int ack_sync = 0;
    int ack_out = 0;
    realtime pm_model_time = -1;
    longint clk_edges = 0;
    longint clk_edges_at_pm_edge = 0;   // clk edges at or before the last pm_clk edge

    // ready registers and what they read in the current cycle
    bit near_limit = 0;
    bit data_wait = 0;
    bit config_wait = 0;
    int wait_slot = 0;
    bit qry_ready_next = 0;
    bit fill_ready_next = 0;
    bit expect_valid = 0;
    int open_now [8];
    bit busy_now [16];
    bit lane_port_now [8];
    bit port_beat = 0;
    bit port_header = 0;
    bit port_last = 0;
    int port_type = 0;
    int port_slot = 0;
    bit port_beat_next = 0;
    bit port_header_next = 0;
    bit port_last_next = 0;
    int port_type_next = 0;
    int port_slot_next = 0;
    longint armed_from = NEVER;
    longint armed_until = -1;

    function string seq_name();
      case (seq_state)
        SEQ_PARKED: return "parked";
        SEQ_PU_RESET: return "power-up, lanes in reset";
        SEQ_PU_RELEASE: return "power-up, lanes released";
        SEQ_PU_UNCLAMP: return "power-up, clamps open";
        SEQ_RUN: return "running";
        default: return "draining";
      endcase
    endfunction

    function void model_clk_edge();
      bit rst = !core_settled;
      bit request_now = pm_model_time == $realtime ? request_port_before : request_port;
      bit alive_now = pm_model_time == $realtime ? alive_port_before : alive_port;
      bit low_long = low_count == 4;
      int next = seq_state;
      bit clear = 0;
      ack_flag_before = ack_flag;
      clk_model_time = $realtime;
      clk_edges++;
      if (pm_model_time == $realtime)
        clk_edges_at_pm_edge = clk_edges;

      case (seq_state)
        SEQ_PARKED:
          if (alive_sync && low_long && !request_sync) begin
            next = SEQ_PU_RESET;
            clear = 1;
          end
        SEQ_PU_RESET:
          if (request_sync)
            next = SEQ_PARKED;
          else if (seq_step == 19) begin
            next = SEQ_PU_RELEASE;
            clear = 1;
          end
        SEQ_PU_RELEASE:
          if (request_sync)
            next = SEQ_PARKED;
          else if (seq_step == 1) begin
            next = SEQ_PU_UNCLAMP;
            clear = 1;
          end
        SEQ_PU_UNCLAMP:
          if (request_sync)
            next = SEQ_PARKED;
          else if (seq_step == 1)
            next = SEQ_RUN;
        SEQ_RUN:
          if (request_sync) begin
            next = SEQ_DRAIN;
            clear = 1;
          end
        default: ;
      endcase

      // acknowledge flag
      if (rst) begin
        if (!request_sync)
          ack_flag = 0;
      end else if (seq_state == SEQ_RUN)
        ack_flag = 0;
      else if (seq_state == SEQ_PARKED && request_sync)
        ack_flag = 1;
      else if (seq_state == SEQ_DRAIN && request_sync && ack_flag == 0)
        ack_flag = FLAG_UNKNOWN;
      else if (seq_state == SEQ_DRAIN && !request_sync)
        bench_error("the request fell during a drain, whose end the model cannot place");

      // sequence
      if (rst) begin
        seq_state = SEQ_PARKED;
        seq_step = 0;
        traffic_on = 0;
        lanes_up = 0;
      end else begin
        seq_state = next;
        seq_step = clear ? 0 : (seq_step == 31 ? 31 : seq_step + 1);
        traffic_on = next == SEQ_RUN;
        lanes_up = next == SEQ_RUN || next == SEQ_DRAIN;
      end

      // request low timer and synchronizers
      if (rst || request_sync)
        low_count = 0;
      else if (!low_long)
        low_count++;
      alive_sync = !rst && alive_meta;
      alive_meta = !rst && alive_now;
      request_sync = request_meta;
      request_meta = request_now;
      core_settled = core_meta;
      core_meta = bus.rst_n;
    endfunction

    function void model_pm_edge();
      bit pm_rst = !pm_settled;
      int flag = clk_model_time == $realtime ? ack_flag_before : ack_flag;
      request_port_before = request_port;
      alive_port_before = alive_port;
      pm_model_time = $realtime;
      clk_edges_at_pm_edge = clk_edges;
      ack_out = pm_rst ? 0 : ack_sync;
      ack_sync = ack_meta;
      ack_meta = flag;
      alive_port = !pm_rst;
      request_port = bus.pm_req;
      pm_settled = pm_meta;
      pm_meta = bus.pm_rst_n;
    endfunction

    // pm_ack has risen at the end of a drain: the lanes are parked.
    function void model_parked();
      seq_state = SEQ_PARKED;
      traffic_on = 0;
      lanes_up = 0;
      ack_flag = 1;
      ack_meta = 1;
      ack_sync = 1;
      ack_out = 1;
    endfunction

    function void check_ack_model();
      if (ack_out == FLAG_UNKNOWN) begin
        if (bus.pm_ack === 1'b1)
          model_parked();
      end else if (bus.pm_ack !== ack_out[0])
        fail($sformatf("pm_ack %b, expected %0d (engine %s)", bus.pm_ack, ack_out, seq_name()));
    endfunction

    // Open queries, busy halves and the fill port register in this cycle, as
    // the ready registers read them.
    function void port_snapshot();
      foreach (open_now[k]) begin
        open_now[k] = board[k].size();
        lane_port_now[k] = 0;
      end
      foreach (busy_now[s])
        busy_now[s] = 0;
      foreach (board[k])
        for (int i = 0; i < board[k].size(); i++) begin
          expect_item item = board[k][i];
          if (item.accept_cycle <= cyc - 1)
            busy_now[2 * k + (item.half > 0 ? 1 : 0)] = 1;
          if (item.accept_cycle == cyc)
            lane_port_now[k] = 1;
        end
      port_beat = port_beat_next;
      port_header = port_header_next;
      port_last = port_last_next;
      port_type = port_type_next;
      port_slot = port_slot_next;
      port_beat_next = 0;
    endfunction

    // Values of qry_ready and fill_tready in the next cycle.
    function void predict_ports(bit next_is_header);
      bit accept = traffic_on && !request_sync;
      bit arriving = bus.fill_tready === 1'b1 && bus.fill_tvalid;
      bit header = port_beat && port_header;
      bit starts = header && !port_last;
      bit armed = cyc >= armed_from && cyc <= armed_until;
      bit boundary = arriving ? bus.fill_tlast : next_is_header;
      bit near = 0;
      bit data_next;
      bit config_next;
      expect_valid = 1;
      if (!core_settled) begin
        qry_ready_next = 0;
        fill_ready_next = 0;
        near_limit = 0;
        data_wait = 0;
        config_wait = 0;
        wait_slot = 0;
        return;
      end
      foreach (open_now[k])
        if (open_now[k] >= READY_OPEN)
          near = 1;
      data_next = (starts && port_type == PKT_DATA && (busy_now[port_slot] || lane_port_now[port_slot >> 1]))
                  || (data_wait && busy_now[wait_slot]);
      config_next = (starts && port_type == PKT_CONFIG && armed) || (config_wait && armed);
      qry_ready_next = accept && !near_limit;
      fill_ready_next = lanes_up && !data_next && !config_next && !(arriving && next_is_header) && !(!accept && boundary);
      near_limit = near;
      data_wait = data_next;
      config_wait = config_next;
      if (header)
        wait_slot = port_slot;
    endfunction

    // Until a core reset acts, the ports follow beats that the bench has
    // already given up, so those cycles are left out.
    function void check_port_model();
      if (!expect_valid || (cyc > reset_assert_cycle && cyc < reset_assert_cycle + RESET_ACT))
        return;
      if (bus.qry_ready !== qry_ready_next)
        fail($sformatf("qry_ready %b, expected %b (engine %s)", bus.qry_ready, qry_ready_next, seq_name()));
      if (bus.fill_tready !== fill_ready_next)
        fail($sformatf("fill_tready %b, expected %b (engine %s)", bus.fill_tready, fill_ready_next, seq_name()));
    endfunction

    // DRIVERS

    fill_packet fill_queue[$];
    fill_packet fill_now;
    int fill_index = 0;
    bit fill_presented = 0;
    int fill_gap_percent = 0;
    longint fill_beats_accepted = 0;

    query_item query_queue[$];
    bit query_presented = 0;
    bit inputs_held = 0;                // idle query word, for a quiet port
    int query_gap_percent = 0;
    int queued_for_lane[8];

    function void drive_fill();
      if (!fill_presented) begin
        if (fill_now == null && fill_queue.size() > 0 && fill_queue[0].not_before <= cyc + 1) begin
          fill_now = fill_queue.pop_front();
          fill_index = 0;
        end
        if (fill_now != null && !(fill_gap_percent > 0 && rng_chance(fill_gap_percent))) begin
          bus.fill_tdata = fill_now.beat[fill_index];
          bus.fill_tlast = fill_index == fill_now.beat.size() - 1;
          bus.fill_tvalid = 1'b1;
          fill_presented = 1;
        end else begin
          bus.fill_tvalid = 1'b0;
          bus.fill_tlast = 1'b0;
        end
      end
      // A beat taken before the core reset acts is lost with it, and the packet
      // starts again from its header.
      if (fill_presented && bus.fill_tready === 1'b1 && !bus.rst_n) begin
        fill_index = 0;
        fill_presented = 0;
      end
      if (fill_presented && bus.fill_tready === 1'b1) begin
        port_beat_next = 1;
        port_header_next = fill_mid_packet == 0;
        port_last_next = bus.fill_tlast;
        port_type_next = bus.fill_tdata[3:0];
        port_slot_next = {bus.fill_tdata[10:8], bus.fill_tdata[12]};
        model_fill_beat(fill_now, fill_index, cyc + 1);
        fill_beats_accepted++;
        if (window_open)
          window_fill_beats++;
        fill_presented = 0;
        fill_index++;
        if (fill_index == fill_now.beat.size())
          fill_now = null;
      end
    endfunction

    function void drive_query();
      if (!query_presented) begin
        if (query_queue.size() > 0 && query_queue[0].not_before <= cyc + 1 &&
            !(query_gap_percent > 0 && rng_chance(query_gap_percent))) begin
          bus.qry_data = query_queue[0].word;
          bus.qry_valid = 1'b1;
          query_presented = 1;
        end else begin
          bus.qry_valid = 1'b0;
          if (!inputs_held) begin
            bus.qry_data[63:32] = rng32();
            bus.qry_data[31:0] = rng32();
          end
        end
      end
      // A query taken before the core reset acts is lost with it, so it is offered again.
      if (query_presented && bus.qry_ready === 1'b1 && !bus.rst_n)
        query_presented = 0;
      if (query_presented && bus.qry_ready === 1'b1) begin
        query_item item = query_queue.pop_front();
        if (request_closed())
          fail("query accepted after the power-down request was seen");
        queued_for_lane[item.word[58:56]]--;
        model_query(item.word, cyc + 1);
        query_presented = 0;
      end
    endfunction

    function void fill_abort();
      fill_now = null;
      fill_presented = 0;
      fill_mid_packet = 0;
      bus.fill_tvalid = 1'b0;
      bus.fill_tlast = 1'b0;
      fill_queue.delete();
    endfunction

    function void query_abort();
      query_presented = 0;
      bus.qry_valid = 1'b0;
      query_queue.delete();
      foreach (queued_for_lane[k])
        queued_for_lane[k] = 0;
    endfunction

    // CYCLE AND PM_CLK STEPS

    function void cycle_step();
      bit next_is_header;
      cyc++;
      if (cyc > cycle_limit) begin
        fail("watchdog: the run passed its cycle budget");
        finish_run();
      end
      if (!checking && cyc >= reset_assert_cycle + 4 && !bus.rst_n)
        checking = 1;

      // open queries of this cycle, before its end beats close them
      port_snapshot();
      foreach (open_now[k])
        if (checking && open_now[k] > MAX_OUTSTANDING)
          fail($sformatf("lane %0d has %0d open queries, more than %0d", k, open_now[k], MAX_OUTSTANDING));

      // Beats still on their way when rst_n falls are not judged.
      if (checking && (bus.rst_n || cyc >= reset_assert_cycle + RESET_ACT))
        monitor_results();
      check_macros();
      if (checking) begin
        check_ports();
        check_port_model();
      end
      apply_updates(cyc + 1);
      next_is_header = !fill_mid_packet;
      drive_query();
      drive_fill();
      predict_ports(next_is_header);
    endfunction

    function void on_ack_rise();
      ack_rises++;
      if ($test$plusargs("trace"))
        $display("  pm_ack rises at %0d, pm_req %b rst_n %b pm_rst_n %b", cyc, req_at_edge, bus.rst_n, bus.pm_rst_n);
      if (!req_at_edge && !(ack_before_pm_reset && pm_release_edges <= 4))
        fail("pm_ack rose without a request");
      if (!req_at_edge)
        return;
      foreach (board[k])
        if (board[k].size() > 0)
          fail($sformatf("pm_ack rose while lane %0d has %0d queries without end beats", k, board[k].size()));
      if (fill_mid_packet)
        fail("pm_ack rose inside a fill packet");
      model_clear(1);

      // The bench may already have lowered the request on seeing pm_ack.
      if (bus.pm_req)
        parked_phase = 1;
    endfunction

    function void on_ack_fall();
      if ($test$plusargs("trace"))
        $display("  pm_ack falls at %0d, pm_req %b rst_n %b pm_rst_n %b", cyc, req_at_edge, bus.rst_n, bus.pm_rst_n);
      if (!bus.pm_rst_n)
        return;
      ack_falls++;
      if (req_at_edge) begin
        if (allow_ack_dip && ready_seen_any)
          ack_dips++;
        else
          fail("pm_ack fell while pm_req is high");
        return;
      end
      if (!ready_seen_since_fall && !reset_with_request_low)
        fail("pm_ack fell before the engine accepted traffic again");
      if (last_pm_edge > ack_deadline)
        fail($sformatf("pm_ack fell %0.1f ns after its deadline", last_pm_edge - ack_deadline));
      ack_due = 0;
    endfunction

    function void pm_step();
      if (!bus.pm_rst_n) begin
        if (last_pm_edge > pm_reset_time)
          pm_reset_edges++;
        pm_release_edges = 0;
      end else begin
        pm_reset_edges = 0;
        if (last_pm_edge > pm_release_time && pm_release_edges < 1000)
          pm_release_edges++;
      end
      if (!pm_checking && !bus.pm_rst_n && pm_reset_edges >= 3)
        pm_checking = 1;
      if (!pm_checking)
        return;
      if ($isunknown(bus.pm_ack)) begin
        fail("pm_ack unknown");
        return;
      end
      if (!bus.pm_rst_n && pm_reset_edges >= 3 && bus.pm_ack)
        fail("pm_ack high during pm_rst_n");
      check_ack_model();
      if (bus.pm_ack && !last_ack)
        on_ack_rise();
      if (!bus.pm_ack && last_ack)
        on_ack_fall();
      if (bus.pm_ack && !req_at_edge && bus.pm_rst_n && ack_due && last_pm_edge > ack_deadline && !stale_reported) begin
        fail("pm_ack still high past its deadline after pm_req fell");
        stale_reported = 1;
      end
      if (bus.pm_rst_n && pm_release_edges >= 3 && ack_before_pm_reset && parked_phase && req_at_edge && !bus.pm_ack && bus.rst_n &&
          $realtime > core_release_time + 3 * pm_period_ns)
        fail("pm_ack did not return within 3 pm_clk cycles after pm_rst_n");
      if (bus.pm_rst_n && pm_release_edges >= 4)
        ack_before_pm_reset = 0;
      last_ack = bus.pm_ack;
    endfunction

    task clock_loop();
      forever begin
        @(posedge bus.clk);
        model_clk_edge();
        edge_time = $realtime;
        #(period_ns * 0.1);
        cycle_step();
        last_tick_time = $realtime;
        -> tick_done;
      end
    endtask

    task pm_loop();
      forever begin
        @(posedge bus.pm_clk);
        model_pm_edge();
        last_pm_edge = $realtime;
        req_at_edge = bus.pm_req;
        #(1.0);
        pm_step();
        -> pm_tick;
      end
    endtask

    // STIMULUS HELPERS

    task cycles(int count);
      repeat (count)
        @(tick_done);
    endtask

    // The handle test stands alone, since the two-state simulator gave a
    // handle compared with null the wrong value inside a longer chain of ||.
    function bit quiet();
      if (fill_now != null)
        return 0;
      if (fill_queue.size() > 0 || query_queue.size() > 0 || query_presented)
        return 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (board[lane].size() > 0)
          return 0;
        for (int half = 0; half < 2; half++)
          if (half_state[lane][half].pending_cycle.size() > 0)
            return 0;
      end
      return 1;
    endfunction

    task settle(int limit = 100000);
      int waited = 0;
      while (!quiet()) begin
        @(tick_done);
        waited++;
        if (waited > limit) begin
          for (int lane = 0; lane < 8; lane++)
            if (board[lane].size() > 0)
              $display("  lane %0d: %0d open, first %s with %0d of %0d postings", lane, board[lane].size(),
                       item_name(board[lane][0]), board[lane][0].pos, board[lane][0].total);
          $display("  fill queue %0d, query queue %0d", fill_queue.size(), query_queue.size());
          fail("timeout: the engine did not settle");
          finish_run();
        end
      end
    endtask

    task wait_ack(logic value, int limit, string what);
      int waited = 0;
      while (bus.pm_ack !== value) begin
        @(tick_done);
        waited++;
        if (waited > limit) begin
          fail($sformatf("timeout waiting for pm_ack = %b (%s)", value, what));
          finish_run();
        end
      end
    endtask

    function int unsigned fresh_tag();
      tag_counter++;
      return (tag_counter * 24'h9E3779) & 24'hFF_FFFF;
    endfunction

    function posting_list keep_list(posting_list list);
      lists[list.id] = list;
      list_by_tag[list.tag] = list;
      return list;
    endfunction

    function posting_list new_list(int wanted, int unsigned width, int unsigned base, longint unsigned gap,
                                             int jump_percent = 0);
      return keep_list(make_list(next_list_id++, fresh_tag(), wanted, width, base, gap, jump_percent));
    endfunction

    function posting_list fixed_list(int unsigned width, int unsigned base, int unsigned documents[$]);
      return keep_list(list_from(next_list_id++, fresh_tag(), width, base, documents));
    endfunction

    function fill_packet data_packet(posting_list list, int lane, int half, int region,
                                               int pad_words = 0, longint not_before = 0);
      fill_packet packet = new;
      packet.kind = PKT_DATA;
      packet.lane = lane;
      packet.half = half;
      packet.region = region;
      packet.not_before = not_before;
      packet.beat.push_back(data_header(lane, half, region));
      if (list != null) begin
        packet.list_id = list.id;
        if (region == 0) begin
          foreach (list.high_word[k])
            packet.beat.push_back(list.high_word[k]);
          packet.list_words = list.high_word.size();
        end else begin
          foreach (list.low_word[k])
            packet.beat.push_back(list.low_word[k]);
          packet.list_words = list.low_word.size();
        end
      end

      // High words past the list must stay zero; low words past it are noise.
      for (int k = 0; k < pad_words; k++)
        packet.beat.push_back(list != null && region == 0 && packet.beat.size() <= REGION_WORDS ? '0 : rng_word());
      return packet;
    endfunction

    function fill_packet config_packet(bit [255:0] records[$], longint not_before = 0);
      fill_packet packet = new;
      bit [255:0] header = '0;
      header[3:0] = PKT_CONFIG;
      packet.kind = PKT_CONFIG;
      packet.not_before = not_before;
      packet.beat.push_back(header);
      foreach (records[k])
        packet.beat.push_back(records[k]);
      return packet;
    endfunction

    function fill_packet record_packet(bit [255:0] record, longint not_before = 0);
      bit [255:0] records[$];
      records.push_back(record);
      return config_packet(records, not_before);
    endfunction

    function void send_data(posting_list list, int lane, int half, int pad_words = 0);
      if (list.count > 0) begin
        fill_queue.push_back(data_packet(list, lane, half, 0, pad_words));
        if (list.width > 0)
          fill_queue.push_back(data_packet(list, lane, half, 1, pad_words));
      end
    endfunction

    function fill_packet send_list(posting_list list, int lane, int half, int pad_words = 0);
      fill_packet packet = record_packet(list_record(list, lane, half));
      send_data(list, lane, half, pad_words);
      fill_queue.push_back(packet);
      return packet;
    endfunction

    function void query(int op, int lane, int unsigned tag, int unsigned target, longint not_before = 0);
      query_item item = new;
      item.word = query_word(op, lane, tag, target);
      item.word[59] = rng32() & 1;
      item.word[63:62] = rng32() & 3;
      item.not_before = not_before;
      query_queue.push_back(item);
      queued_for_lane[lane]++;
    endfunction

    task wait_accepted(int limit = 20000);
      int waited = 0;
      while (query_queue.size() > 0 || query_presented) begin
        @(tick_done);
        if (++waited > limit) begin
          fail("timeout: a query was not accepted");
          finish_run();
        end
      end
    endtask

    task wait_packet(fill_packet packet, int limit = 20000);
      int waited = 0;
      while (packet.done_cycle < 0) begin
        @(tick_done);
        if (++waited > limit) begin
          fail("timeout: a fill packet was not accepted");
          finish_run();
        end
      end
    endtask

    // drive a pm_clk-domain input away from a pm_clk edge
    task pm_guard();
      realtime next_edge = last_pm_edge + pm_period_ns;
      if ((next_edge - $realtime < 0.2 && next_edge - $realtime > -0.2) || $realtime - last_pm_edge < 0.2)
        #(0.5);
    endtask

    task raise_request();
      pm_guard();
      if ($test$plusargs("trace"))
        $display("  raise at %0d %0t", cyc, $realtime);
      bus.pm_req = 1'b1;
      reset_with_request_low = 0;
      engine_up = 0;
      up_pending = 0;
      drain_armed = 1;
      request_edge = last_pm_edge + pm_period_ns;
    endtask

    task lower_request();
      realtime sample_edge;
      pm_guard();
      sample_edge = last_pm_edge + pm_period_ns;
      if ($test$plusargs("trace"))
        $display("  lower at %0d %0t", cyc, $realtime);
      bus.pm_req = 1'b0;
      lower_cycle = cyc;
      macros_judged = 0;
      if (!bus.rst_n)
        reset_with_request_low = 1;
      drain_armed = 0;
      parked_phase = 0;
      ready_seen_since_fall = 0;
      stale_reported = 0;
      if (bus.pm_ack === 1'b1) begin
        ack_due = 1;
        ack_deadline = $realtime + 3 * pm_period_ns + 64 * period_ns;
      end
      ready_low_until = cyc + longint'((sample_edge - $realtime) / period_ns) + LANE_RESET;
      up_pending = 1;
      up_deadline = cyc + longint'((3 * pm_period_ns + 64 * period_ns) / period_ns) + 4;
    endtask

    task power_down(int limit = 20000);
      raise_request();
      wait_ack(1'b1, limit, "power-down");
    endtask

    task power_up(int limit = 400);
      lower_request();
      wait_ack(1'b0, limit, "power-up");
      while (!engine_up) begin
        @(tick_done);
        if (!up_pending && !engine_up) begin
          fail("engine did not come up after power-up");
          finish_run();
        end
      end
    endtask

    task core_reset_assert();
      // Assert after a clk step, so that the cycle count names the first edge that
      // sees it. An edge and a delay stand in for tick_done, which Verilator can
      // let through at once when the caller has just woken on pm_tick.
      if ($realtime != last_tick_time) begin
        @(posedge bus.clk);
        #(period_ns * 0.15);
      end
      bus.rst_n = 1'b0;
      reset_assert_cycle = cyc;
      macros_judged = 0;
      if (!bus.pm_req)
        reset_with_request_low = 1;
      engine_up = 0;
      up_pending = 0;
      fill_abort();
      flush_board();
      model_clear(1);
    endtask

    task core_reset_release();
      bus.rst_n = 1'b1;
      reset_release_cycle = cyc;
      core_release_time = $realtime;
      ready_low_until = cyc + LANE_RESET;
      if (bus.pm_req)
        parked_phase = 1;
      else begin
        up_pending = 1;
        up_deadline = cyc + READY_AFTER_RESET;
        if (!bus.pm_rst_n)
          up_deadline = NEVER;
        else if (pm_release_time + 3 * pm_period_ns > $realtime)
          up_deadline += longint'((pm_release_time + 3 * pm_period_ns - $realtime) / period_ns) + 1;
        if (ack_due || bus.pm_ack === 1'b1) begin
          ack_due = 1;
          ack_deadline = $realtime + 3 * pm_period_ns + 64 * period_ns;
        end
      end
    endtask

    task core_reset(int length);
      core_reset_assert();
      cycles(length);
      core_reset_release();
    endtask

    task wait_engine_up(int limit = 2000);
      int waited = 0;
      while (!engine_up) begin
        @(tick_done);
        if (++waited > limit) begin
          fail("timeout waiting for the engine to accept traffic");
          finish_run();
        end
      end
    endtask

    task pm_reset_assert();
      @(pm_tick);
      ack_before_pm_reset = bus.pm_ack;
      bus.pm_rst_n = 1'b0;
      pm_reset_time = $realtime;
    endtask

    task pm_reset_release();
      bus.pm_rst_n = 1'b1;
      pm_release_time = $realtime;
      if (ack_due)
        ack_deadline = $realtime + 3 * pm_period_ns + 64 * period_ns;
      // A request lowered inside the reset starts the power-up only once the
      // pm_clk domain is out of it, and pm_ack shows the parked lanes until then.
      if (!bus.pm_req && ack_before_pm_reset) begin
        ack_due = 1;
        ack_deadline = $realtime + 6 * pm_period_ns + 64 * period_ns;
      end
      if (up_pending && bus.rst_n)
        up_deadline = cyc + longint'(3 * pm_period_ns / period_ns) + READY_AFTER_RESET;
    endtask

    task pm_reset(int length);
      pm_reset_assert();
      repeat (length)
        @(pm_tick);
      pm_reset_release();
    endtask

    task start_engine();
      bus.rst_n = 1'b0;
      bus.pm_rst_n = 1'b0;
      reset_assert_cycle = 0;
      repeat (5)
        @(pm_tick);
      bus.pm_rst_n = 1'b1;
      pm_release_time = $realtime;
      @(tick_done);
      core_reset_release();
      wait_engine_up();
    endtask

    // pick a target that the sampled word of its bucket serves
    function int unsigned qualifying_target(posting_list list);
      for (int attempt = 0; attempt < 60; attempt++) begin
        int j = rng_below(list.count);
        longint unsigned b = list.bucket(j);
        int first = list.first_in_bucket(b);
        longint unsigned low = longint'(list.base) + (b << list.width);
        longint unsigned target;
        if (first > 0 && longint'(list.doc[first - 1]) + 1 > low)
          low = longint'(list.doc[first - 1]) + 1;
        if (b == 0)
          low = first > 0 ? longint'(list.doc[first - 1]) + 1 : 0;
        if (low > list.doc[first])
          continue;
        target = rng_range(low, list.doc[first]);
        if (list.skip_qualifies(target))
          return target;
      end
      return list.doc[0];
    endfunction

    function int unsigned random_target(posting_list list, int op);
      int r = rng_below(100);
      if (op == 0) begin
        if (list == null || list.count == 0)
          return rng_below(8);
        if (r < 50)
          return rng_below(list.count / 4 + 1);
        if (r < 80)
          return rng_below(list.count + 4);
        if (r < 95)
          return list.count - 1 + rng_below(3);
        return rng32();
      end
      if (list == null || list.count == 0)
        return rng32();
      if (r < 40) begin
        longint unsigned x = longint'(list.doc[rng_below(list.count)]);
        x += rng_below(5);
        if (x < 2)
          return 0;
        if (x - 2 > 32'hFFFF_FFFF)
          return 32'hFFFF_FFFF;
        return x - 2;
      end
      if (r < 60)
        return qualifying_target(list);
      if (r < 75)
        return rng_range(list.base, list.doc[list.count - 1]);
      if (r < 82)
        return list.base > 0 ? rng_below(list.base) : 0;
      if (r < 88)
        return list.doc[list.count - 1] + (list.doc[list.count - 1] < 32'hFFFF_FFFF ? 1 : 0);
      if (r < 91)
        return 0;
      if (r < 94)
        return 32'hFFFF_FFFF;
      return rng32();
    endfunction

    // a random list that fits one half
    function posting_list random_list(int max_count);
      int unsigned width = rng_below(25);
      int count = rng_chance(8) ? 0 : 1 + rng_below(max_count);
      longint unsigned gap = longint'(1) << rng_below(width + 3);
      int unsigned base = rng_chance(30) ? rng_below(1000) : rng32();
      int unsigned shift = rng_below(4);
      int jump = rng_chance(30) ? rng_below(20) : 0;
      if (base >= 1000)
        base = base >> shift;
      if (gap == 0)
        gap = 1;
      if (rng_chance(20))
        gap = 1 + rng_below(4);
      return new_list(count, width, base, gap, jump);
    endfunction

    // RUN: WORKLOAD

    posting_list lane_list[8];
    bit workload_active = 0;

    task workload_filler();
      int lane = 0;
      int region = 0;
      while (workload_active) begin
        if (fill_queue.size() < 2) begin
          fill_packet packet = data_packet(null, lane, 1, region, REGION_WORDS);
          fill_queue.push_back(packet);
          lane = (lane + 1) % 8;
          if (lane == 0)
            region = 1 - region;
        end
        @(tick_done);
      end
    endtask

    task workload_issuer();
      while (workload_active) begin
        for (int lane = 0; lane < 8; lane++) begin
          bit needed = 0;
          if (queued_for_lane[lane] > 0)
            continue;
          if (board[lane].size() == 0)
            needed = 1;
          else if (board[lane].size() == 1 && board[lane][0].total - board[lane][0].pos <= 6 * D)
            needed = 1;
          if (needed) begin
            posting_list list = lane_list[lane];
            int index = rng_below(list.count / 16);
            if (rng_chance(50))
              query(OP_DECODE, lane, list.tag, index);
            else
              query(OP_SKIP, lane, list.tag, list.doc[index] - (index > 0 ? rng_below(3) : 0));
          end
        end
        @(tick_done);
      end
    endtask

    task run_workload();
      longint window = 4000;
      longint start;
      longint rate;
      start_engine();
      for (int lane = 0; lane < 8; lane++) begin
        int unsigned width = 5 + rng_below(4);
        int count = 3000 + rng_below(1500);
        lane_list[lane] = new_list(count, width, rng32() >> 2, longint'(1) << width);
        void'(send_list(lane_list[lane], lane, 0));
      end
      settle();
      workload_active = 1;
      fork
        workload_filler();
        workload_issuer();
      join_none
      cycles(400);
      window_open = 1;
      start = cyc;
      power_window(1, "workload");
      cycles(window);
      power_window(0, "workload");
      window_open = 0;
      workload_active = 0;
      cycles(2);
      settle();
      rate = window_postings * 1000 / window;
      $display("workload: %0d postings and %0d fill beats in %0d cycles from %0d, %0d streams replaced",
               window_postings, window_fill_beats, window, start, replaced_seen);
      $display("FIGURE engine_postings_per_kcycle %0d", rate);
      if (rate < RATE_LIMIT * D)
        fail($sformatf("decode rate %0d per kcycle is under %0d", rate, RATE_LIMIT * D));
      if (window_fill_beats < window * 9 / 10)
        fail($sformatf("the fill wrote only %0d beats in the window", window_fill_beats));
    endtask

    // RUN: SKIP LATENCY

    task run_skip_latency();
      int widths[8] = '{0, 3, 7, 12, 24, 5, 9, 16};
      posting_list resident[8][2];
      start_engine();
      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++) begin
          int unsigned width = half == 0 ? widths[lane] : widths[7 - lane];
          int count = width == 24 ? 2000 : 600 + rng_below(2400);
          longint unsigned gap = (longint'(1) << width) / 2 + 1 + rng_below(longint'(1) << width);
          resident[lane][half] = new_list(count, width, rng32() >> 3, gap, lane % 3 == 0 ? 10 : 0);
          void'(send_list(resident[lane][half], lane, half));
        end
      settle();
      cycles(20);
      for (int i = 0; i < 160; i++) begin
        int lane = i % 8;
        int half = (i / 8) % 2;
        posting_list list = resident[lane][half];
        int unsigned target = rng_chance(85) ? qualifying_target(list) : random_target(list, OP_SKIP);
        expect_item item;
        query(OP_SKIP, lane, list.tag, target);
        wait_accepted();
        item = last_item[lane];
        while (!item.closed && item.pos == 0)
          @(tick_done);
        if (!item.closed)
          query(OP_STOP, lane, 0, 0);
        settle();
        cycles(3);
      end
      $display("skip_latency: %0d qualifying skips measured", skips_measured);
      if (skips_measured < 100)
        fail($sformatf("only %0d qualifying skips were measured", skips_measured));
      $display("FIGURE skip_cycles %0d", worst_skip);
      if (worst_skip > SKIP_BOUND)
        fail($sformatf("forward skip took %0d cycles, bound %0d", worst_skip, SKIP_BOUND));
    endtask

    // RUN: STREAM WINDOW

    // Word w holds one set bit, at 256w + r(w), so with B = 0 and L = 0 the
    // list is x(w) = 256w + r(w) - w. Bit 255 followed by bit 0 of the next
    // word would give one document number twice, so that pair is not drawn.
    function posting_list sparse_word_list(int words);
      int unsigned documents[$];
      int r = 0;
      for (int w = 0; w < words; w++) begin
        r = (w > 0 && r == 255) ? rng_range(1, 255) : rng_below(256);
        documents.push_back(256 * w + r - w);
      end
      return fixed_list(0, 0, documents);
    endfunction

    // A DECODE from index 0 on an idle lane. The window's four places each
    // turn over in five cycles, a read and four cycles to the window, so the
    // steady part of the stream passes a word every 1.25 cycles.
    task stream_window(int lane, int half, int words);
      posting_list list = sparse_word_list(words);
      fill_packet packet;
      expect_item item;
      int cycle[$];
      int count[$];
      int first;
      int last;
      int span;
      int postings = 0;

      if (!list.fits() || list.count != words || list.high_word.size() != words)
        bench_error("the list of one posting a word does not fit its half");
      packet = send_list(list, lane, half);
      wait_packet(packet);
      query(OP_DECODE, lane, list.tag, 0, packet.done_cycle + DESC_DELAY);
      wait_accepted();
      item = last_item[lane];
      settle();

      // every posting, then ENDED
      if (!item.closed || item.half != half || item.status != ST_ENDED || item.total != words ||
          item.pos != words || item.beat_count.size() == 0 || item.beat_count[$] != 0) begin
        fail($sformatf("lane %0d half %0d: %s gave %0d of %0d postings and %0d beats", lane, half, item_name(item),
                       item.pos, words, item.beat_count.size()));
        return;
      end

      // posting beats of the steady part
      foreach (item.beat_count[k])
        if (item.beat_count[k] > 0) begin
          cycle.push_back(item.beat_cycle[k]);
          count.push_back(item.beat_count[k]);
        end
      first = WINDOW_HEAD;
      last = cycle.size() - 1 - WINDOW_TAIL;
      if (last - first < words / 2) begin
        fail($sformatf("lane %0d half %0d: %0d posting beats for %0d words leave no steady part", lane, half,
                       cycle.size(), words));
        return;
      end
      span = cycle[last] - cycle[first];
      for (int k = first + 1; k <= last; k++)
        postings += count[k];
      $display("stream_window: lane %0d half %0d, %0d words, steady spacing %0.3f cycles a word (%0d postings in %0d cycles)",
               lane, half, words, real'(span) / postings, postings, span);

      // 1.25 cycles a word, and one cycle for rounding
      if (4 * span > 5 * postings + 4)
        fail($sformatf("lane %0d half %0d: %0d postings took %0d cycles in the steady part, above 1.25 cycles a word",
                       lane, half, postings, span));
    endtask

    task run_stream_window();
      int lane;
      int half;
      start_engine();
      stream_window(0, 0, WINDOW_WORDS);
      stream_window(5, 1, WINDOW_WORDS);

      // a third lane and half from the seed
      lane = rng_below(8);
      half = rng_below(2);
      stream_window(lane, half, WINDOW_WORDS);
    endtask

    // RUN: RANDOM

    int unsigned lane_tags[8][$];

    function void remember_tag(int lane, int unsigned tag);
      lane_tags[lane].push_back(tag);
      if (lane_tags[lane].size() > 8)
        void'(lane_tags[lane].pop_front());
    endfunction

    function void random_query(int lane);
      int op = rng_below(100) < 45 ? OP_DECODE : OP_SKIP;
      int unsigned tag;
      posting_list list = null;
      int r = rng_below(100);
      if (r < 80 && lane_tags[lane].size() > 0)
        tag = lane_tags[lane][lane_tags[lane].size() - 1 - rng_below(lane_tags[lane].size() < 3 ? lane_tags[lane].size() : 3)];
      else if (r < 90 && lane_tags[(lane + 1) % 8].size() > 0)
        tag = lane_tags[(lane + 1) % 8][0];
      else
        tag = rng32() & 24'hFF_FFFF;
      if (list_by_tag.exists(tag))
        list = list_by_tag[tag];
      query(op, lane, tag, random_target(list, op));
    endfunction

    function void random_refill();
      int lane = rng_below(8);
      int half = rng_below(2);
      posting_list list = random_list(rng_chance(15) ? 6000 : 1500);
      void'(send_list(list, lane, half, rng_chance(20) ? rng_below(4) : 0));
      remember_tag(lane, list.tag);
    endfunction

    function void odd_packet();
      int lane = rng_below(8);
      int half = rng_below(2);
      int r = rng_below(5);
      if (r == 0) begin
        fill_packet packet = new;
        int kinds[5] = '{0, 3, 4, 7, 15};
        bit [255:0] header = '0;
        header[3:0] = kinds[rng_below(5)];
        header[10:8] = lane;
        header[12] = half;
        packet.beat.push_back(header);
        repeat (rng_below(6))
          packet.beat.push_back(rng_chance(50) ? rng_word() : data_header(lane, half, 0));
        fill_queue.push_back(packet);
      end else if (r == 1) begin
        fill_queue.push_back(data_packet(null, lane, half, 1));
      end else if (r == 2) begin
        posting_list list = lane_tags[lane].size() > 0 ? list_by_tag[lane_tags[lane][$]] : null;
        if (list != null) begin
          bit [255:0] record = list_record(list, lane, half);
          if (rng_chance(50))
            record[120] = 1'b0;
          else
            record[116:112] = 25 + rng_below(7);
          fill_queue.push_back(record_packet(record));
        end
      end else begin
        int unsigned width = rng_below(25);
        posting_list list = new_list(0, width, rng32(), 1);
        void'(send_list(list, lane, half));
        remember_tag(lane, list.tag);
      end
    endfunction

    task run_random();
      longint finish;
      start_engine();
      fill_gap_percent = 10;
      query_gap_percent = 5;
      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++) begin
          posting_list list = random_list(1500);
          void'(send_list(list, lane, half));
          remember_tag(lane, list.tag);
        end
      settle();
      finish = cyc + 24000;
      while (cyc < finish) begin
        int r = rng_below(100);
        if (r < 6) begin
          if (fill_queue.size() < 4)
            random_refill();
        end else if (r < 8)
          odd_packet();
        else if (r < 12) begin
          int lane = rng_below(8);
          repeat (4 + rng_below(18))
            random_query(lane);
        end else if (r < 16) begin
          int op = OP_STOP + rng_below(2);
          int lane = rng_below(8);
          int unsigned tag = rng32();
          query(op, lane, tag, rng32());
        end else
          random_query(rng_below(8));
        cycles(rng_chance(70) ? rng_below(6) : rng_below(60));
        while (query_queue.size() > 24)
          @(tick_done);
      end
      settle();
      $display("random: %0d queries, %0d postings, %0d replaced", queries_accepted, postings_seen, replaced_seen);
    endtask

    // RUN: LIMITS

    function void list_queries(posting_list list, int lane, int unsigned extra_targets[$]);
      query(OP_DECODE, lane, list.tag, 0);
      query(OP_DECODE, lane, list.tag, list.count > 0 ? list.count - 1 : 0);
      query(OP_DECODE, lane, list.tag, list.count);
      query(OP_DECODE, lane, list.tag, 32'hFFFF_FFFF);
      query(OP_SKIP, lane, list.tag, 0);
      query(OP_SKIP, lane, list.tag, 32'hFFFF_FFFF);
      foreach (extra_targets[k])
        query(OP_SKIP, lane, list.tag, extra_targets[k]);
      for (int k = 0; k < 12; k++)
        query(k % 2, lane, list.tag, random_target(list, k % 2));
    endfunction

    task check_list(posting_list list, int lane, int unsigned extra_targets[$]);
      list_queries(list, lane, extra_targets);
      settle();
    endtask

    // list of the given set bits, in the narrowest width that keeps every run of them in one bucket
    function posting_list position_list(int unsigned base, int unsigned positions[$]);
      posting_list list;
      int run = 0;
      int longest = 0;
      int unsigned width = 0;
      foreach (positions[i]) begin
        run = (i > 0 && positions[i] == positions[i - 1] + 1) ? run + 1 : 1;
        if (run > longest)
          longest = run;
      end
      while ((1 << width) < longest)
        width++;
      list = keep_list(list_from_positions(next_list_id++, fresh_tag(), width, base, positions));
      if (!list.fits())
        bench_error("a position list does not fit one half");
      foreach (positions[i])
        if (list.position(i) != positions[i]) begin
          bench_error("a position list does not hold its own set bits");
          break;
        end
      return list;
    endfunction

    function void add_word(ref int unsigned positions[$], int word, bit [255:0] set_bits);
      for (int j = 0; j < 256; j++)
        if (set_bits[j])
          positions.push_back(256 * word + j);
    endfunction

    // The same query on every lane. Each first beat is awaited, so that no
    // stream is replaced before its first posting has been checked.
    task query_all_lanes(int op, int unsigned tag, int unsigned target);
      int waited = 0;
      bit waiting = 1;
      for (int lane = 0; lane < 8; lane++)
        query(op, lane, tag, target);
      wait_accepted();
      while (waiting) begin
        waiting = 0;
        for (int lane = 0; lane < 8; lane++)
          if (!last_item[lane].closed && last_item[lane].pos == 0)
            waiting = 1;
        if (waiting) begin
          @(tick_done);
          if (++waited > 2000) begin
            fail("timeout waiting for the first beat of a query on every lane");
            finish_run();
          end
        end
      end
    endtask

    task stop_all_lanes();
      for (int lane = 0; lane < 8; lane++)
        query(OP_STOP, lane, 0, 0);
      settle();
    endtask

    // Word b-1 holds a posting at bit 2 and the next one in byte b, with the
    // bytes between them cleared. A skip to the first finds its cleared bit at
    // bit 1, and the first set bit after it lies in byte 0, not in byte b.
    task byte_gap_skips();
      int unsigned positions[$];
      int first[$];
      posting_list list;
      for (int b = 1; b < 32; b++) begin
        first.push_back(positions.size());
        positions.push_back(256 * (b - 1) + 2);
        positions.push_back(256 * (b - 1) + 8 * b + 3);
        if (8 * b + 5 < 256)
          positions.push_back(256 * (b - 1) + 8 * b + 5);
      end
      positions.push_back(256 * 31 + 2);
      list = position_list(rng32() >> 4, positions);
      for (int lane = 0; lane < 8; lane++)
        void'(send_list(list, lane, lane % 2));
      settle();
      foreach (first[k])
        query_all_lanes(OP_SKIP, list.tag, list.doc[first[k]]);
      stop_all_lanes();
    endtask

    // Each case word puts one sample of the given kind and order on a byte
    // edge: the sampled bit is bit 0 of its byte, and the byte before it holds
    // bits of the same kind. A spacer word ahead of it sets the sample's rank
    // inside the word. The sample numbers of the cases are returned.
    function posting_list edge_sample_list(bit cleared, bit second, ref int unsigned samples[$]);
      int unsigned positions[$];
      int unsigned kind_count = 0;        // bits of the sampled kind in earlier words
      int word = 0;
      bit [255:0] kind_bits;
      bit [255:0] set_bits;
      samples.delete();
      for (int sample_byte = second ? 16 : 1; sample_byte < 32; sample_byte++) begin
        int span = 8 * sample_byte;           // bits before the sample
        int rank = second ? 128 + (span - 128) / 2 : (span > 131 ? 127 : span - 4);
        int spacer = (128 - int'((kind_count + rank) % 128)) % 128 + (cleared ? 128 : 0);

        // spacer
        kind_bits = '0;
        for (int i = 0; i < spacer; i++)
          kind_bits[i * 256 / spacer] = 1'b1;
        set_bits = cleared ? ~kind_bits : kind_bits;
        add_word(positions, word, set_bits);
        word++;
        kind_count += spacer;

        // case word
        kind_bits = '0;
        for (int i = 0; i + 1 < rank; i++)
          kind_bits[i * (span - 1) / (rank - 1)] = 1'b1;
        for (int i = span - 1; i < 256; i += (i < span) ? 1 : 2)
          kind_bits[i] = 1'b1;
        samples.push_back((kind_count + rank) / 128);
        kind_count += $countones(kind_bits);
        set_bits = cleared ? ~kind_bits : kind_bits;
        add_word(positions, word, set_bits);
        word++;
      end

      // trailing postings
      kind_bits = '0;
      for (int j = 0; j < 64; j += 2)
        kind_bits[j] = 1'b1;
      add_word(positions, word, kind_bits);
      return position_list(rng32() >> 8, positions);
    endfunction

    // Sampled pointers on byte edges, for both kinds and both samples of a
    // word, on every lane. A DECODE of index 128s and a SKIP of cleared bit
    // 128s start from sample s itself.
    task edge_samples();
      for (int second = 0; second < 2; second++) begin
        int unsigned set_samples[$];
        int unsigned cleared_samples[$];
        posting_list set_list = edge_sample_list(0, second, set_samples);
        posting_list cleared_list = edge_sample_list(1, second, cleared_samples);
        for (int lane = 0; lane < 8; lane++) begin
          void'(send_list(set_list, lane, 0));
          void'(send_list(cleared_list, lane, 1));
        end
        settle();
        foreach (set_samples[k])
          query_all_lanes(OP_DECODE, set_list.tag, 128 * set_samples[k]);
        foreach (cleared_samples[k])
          query_all_lanes(OP_SKIP, cleared_list.tag,
                          cleared_list.base + ((128 * cleared_samples[k] + 1) << cleared_list.width));
        stop_all_lanes();
      end
    endtask

    task run_limits();
      posting_list list;
      int unsigned documents[$];
      int unsigned targets[$];
      int unsigned no_targets[$];
      start_engine();

      // the list of the empty-bucket case, every target
      documents = '{3, 5, 9, 10, 17, 30, 31, 40, 63, 64};
      list = fixed_list(3, 0, documents);
      void'(send_list(list, 0, 0));
      settle();
      targets = '{33, 2, 16, 17, 45};
      foreach (targets[k]) begin
        query(OP_SKIP, 0, list.tag, targets[k]);
        settle();
      end
      for (int target = 0; target <= 70; target++)
        query(OP_SKIP, 0, list.tag, target);
      for (int index = 0; index <= 11; index++)
        query(OP_DECODE, 0, list.tag, index);
      settle();

      // L = 0 and L = 24
      list = new_list(1500, 0, 1000, 3);
      void'(send_list(list, 1, 0));
      settle();
      targets = '{70000, 999, 1000};
      check_list(list, 1, targets);
      list = new_list(2730, 24, 5, longint'(1) << 20);
      void'(send_list(list, 2, 1));
      settle();
      check_list(list, 2, no_targets);

      // L = 0 from base 0 with target 70,000
      list = new_list(3000, 0, 0, 15);
      void'(send_list(list, 3, 0));
      settle();
      targets = '{70000, 65535, 65536};
      check_list(list, 3, targets);

      // full high region, with beats past word 255 that must be ignored
      documents.delete();
      begin
        int needed = 29999;
        for (int y = 0; y < 35536; y++)
          if (rng_below(35536 - y) < needed) begin
            documents.push_back(500 + y);
            needed--;
          end
        documents.push_back(500 + 35536);
      end
      list = fixed_list(0, 500, documents);
      if (list.high_word.size() != REGION_WORDS)
        bench_error("full high region list does not fill the region");
      fill_queue.push_back(data_packet(list, 4, 0, 0, 20));
      void'(send_list(new_list(0, 0, 0, 1), 4, 1));
      fill_queue.push_back(record_packet(list_record(list, 4, 0)));
      settle();
      check_list(list, 4, no_targets);

      // full low region
      list = new_list(4096, 16, 77, 65536);
      if (list.count != 4096 || list.low_word.size() != REGION_WORDS)
        bench_error("full low region list does not fill the region");
      void'(send_list(list, 5, 1));
      settle();
      check_list(list, 5, no_targets);

      // n = 0
      list = new_list(0, 7, 123, 1);
      void'(send_list(list, 6, 0));
      settle();
      targets = '{122, 123, 124};
      check_list(list, 6, targets);

      // bases near 2^31 and a list ending at 2^32-1
      list = new_list(2000, 10, 32'h7FFF_FC00, 1000);
      void'(send_list(list, 7, 0));
      settle();
      targets = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h7FFF_FC00};
      check_list(list, 7, targets);
      documents.delete();
      for (int k = 1999; k >= 0; k--)
        documents.push_back(32'hFFFF_FFFF - k * 997);
      list = fixed_list(12, 32'hFFFF_FFFF - 1999 * 997 - 5, documents);
      void'(send_list(list, 7, 1));
      settle();
      targets = '{32'hFFFF_FFFE, 32'hFFFF_FFFF - 997, 32'hFFFF_FFFF - 996};
      check_list(list, 7, targets);

      // targets below a base whose bucket 0 ends past 2^32
      // Every such target lies in bucket 0 and gets the whole list. Its
      // difference to the base borrows, and the wrapped difference would name
      // a bucket past the last one.
      documents.delete();
      for (int k = 0; k < 200; k++)
        documents.push_back(32'hFFFF_FC01 + 5 * k);
      documents.push_back(32'hFFFF_FFFF);
      list = fixed_list(20, 32'hFFFF_FC00, documents);
      if (list.last_bucket != 0 || list.skip_bucket(32'hFFFF_FBFF) != 0)
        bench_error("the list below 2^32 does not keep every posting in bucket 0");
      void'(send_list(list, 6, 1));
      settle();
      targets = '{32'hFFFF_FBFF, 32'hFFFF_FC00 - (1 << 20), 32'hFFFF_FC00 - (1 << 20) - 1, 32'hFFEF_FC01,
                  32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_0400, 32'h0000_03FF, 1, 32'hFFFF_FC00,
                  32'hFFFF_FC02, 32'hFFFF_FFFE};
      foreach (targets[k]) begin
        query(OP_SKIP, 6, list.tag, targets[k]);
        settle();
      end
      check_list(list, 6, no_targets);

      // SKIP past the end: L = 8, last posting 100,000, target 200,000
      documents.delete();
      for (int k = 0; k < 400; k++)
        documents.push_back(k * 250);
      documents.push_back(100000);
      list = fixed_list(8, 0, documents);
      void'(send_list(list, 0, 1));
      settle();
      targets = '{200000, 100000, 100001, 99999};
      check_list(list, 0, targets);

      // empty buckets
      for (int k = 0; k < 3; k++) begin
        list = new_list(1500, 4 + k, rng32() >> 4, 2, 30);
        void'(send_list(list, 1 + k, 1));
        settle();
        targets.delete();
        for (int t = 0; t < 30; t++)
          targets.push_back(rng_range(list.base, list.doc[list.count - 1]));
        check_list(list, 1 + k, targets);
      end

      // invalid records, dropped packets and a low packet without payload
      list = new_list(800, 6, 4000, 40);
      void'(send_list(list, 5, 0));
      settle();
      begin
        bit [255:0] record = list_record(list, 5, 0);
        record[116:112] = 25;
        fill_queue.push_back(record_packet(record));
        settle();
        query(OP_DECODE, 5, list.tag, 0);
        settle();
        record[116:112] = 6;
        record[120] = 1'b0;
        fill_queue.push_back(record_packet(record));
        settle();
        query(OP_SKIP, 5, list.tag, 0);
        fill_queue.push_back(record_packet(list_record(list, 5, 0)));
        settle();
        query(OP_SKIP, 5, list.tag, list.doc[400]);
        settle();
      end
      for (int kind = 0; kind < 16; kind++)
        if (kind != PKT_CONFIG && kind != PKT_DATA) begin
          fill_packet packet = new;
          bit [255:0] header = data_header(5, 0, 0);
          header[3:0] = kind;
          packet.beat.push_back(header);
          packet.beat.push_back(list_record(list, 5, 0) ^ 1);
          packet.beat.push_back(data_header(5, 0, 1));
          packet.beat.push_back(rng_word());
          fill_queue.push_back(packet);
        end
      fill_queue.push_back(data_packet(null, 5, 0, 1));
      fill_queue.push_back(record_packet(list_record(list, 5, 0)));
      settle();
      check_list(list, 5, no_targets);

      // a skip past cleared bytes, sampled pointers on byte edges, and streams
      // across runs of empty high words
      byte_gap_skips();
      edge_samples();
      empty_word_runs();

      // descriptors longer than their lists, then the counts after resets
      overlong_descriptors();
      counts_cleared();
    endtask

    // Runs of 1 to 40 high words without a set bit lie between groups of
    // postings. A stream crosses each run with no posting to send for as many
    // cycles as the run is long, and must not end there.
    task empty_word_runs();
      int unsigned documents[$];
      int runs[6] = '{1, 2, 3, 5, 9, 40};
      int unsigned width = 2;
      int unsigned base = rng32() >> 8;
      longint unsigned bucket = 0;
      int first[$];
      posting_list list;
      foreach (runs[r]) begin
        first.push_back(documents.size());
        for (int k = 0; k < 60; k++) begin
          documents.push_back(base + (bucket << width) + rng_below(1 << width));
          bucket++;
        end
        bucket += 256 * runs[r] + 256;
      end
      for (int k = 0; k < 60; k++) begin
        documents.push_back(base + (bucket << width) + rng_below(1 << width));
        bucket++;
      end
      list = fixed_list(width, base, documents);
      if (!list.fits())
        bench_error("the list with empty high words does not fit one half");
      for (int lane = 0; lane < 8; lane++)
        void'(send_list(list, lane, lane % 2));
      settle();
      for (int lane = 0; lane < 8; lane++)
        query(OP_DECODE, lane, list.tag, 0);
      settle();
      foreach (first[k]) begin
        for (int lane = 0; lane < 8; lane++)
          query(lane % 2 == 0 ? OP_SKIP : OP_DECODE, lane, list.tag,
                lane % 2 == 0 ? list.doc[first[k] + 30] : first[k] + 30);
        settle();
      end
    endtask

    // RUN: LIMITS, DESCRIPTORS LONGER THAN THEIR LISTS

    function string beat_text(expect_item item, int k);
      if (k >= item.beat_cycle.size())
        return "none";
      return $sformatf("%0d postings %0d cycles after its accept edge", item.beat_count[k], item.beat_cycle[k]);
    endfunction

    // Beats are compared in cycles after each query's accept edge.
    function void same_cycles(expect_item item, expect_item reference, string rule);
      int k = 0;
      while (k < item.beat_cycle.size() && k < reference.beat_cycle.size() &&
             item.beat_cycle[k] == reference.beat_cycle[k] && item.beat_count[k] == reference.beat_count[k])
        k++;
      if (k < item.beat_cycle.size() || k < reference.beat_cycle.size())
        fail($sformatf("%s: beat %0d has %s, but %s, %s, gave %s", item_name(item), k, beat_text(item, k), rule,
                       item_name(reference), beat_text(reference, k)));
    endfunction

    int overlong_lanes[4] = '{1, 3, 4, 6};
    int overlong_halves[4] = '{0, 1, 1, 0};
    int quiet_lanes[4] = '{0, 2, 5, 7};
    posting_list short_lists[4];

    // Query k of each plan goes to its case lane, with nothing else on that
    // lane, so that its beats can be timed, and a random query goes to each
    // other lane.
    task overlong_rounds(int ops[4][$], int unsigned targets[4][$], ref expect_item items[4][$]);
      for (int k = 0; k < ops[0].size(); k++) begin
        for (int c = 0; c < 4; c++)
          query(ops[c][k], overlong_lanes[c], short_lists[c].tag, targets[c][k]);
        foreach (quiet_lanes[j]) begin
          int op = rng_below(2);
          query(op, quiet_lanes[j], lane_list[quiet_lanes[j]].tag, random_target(lane_list[quiet_lanes[j]], op));
        end
        wait_accepted();
        for (int c = 0; c < 4; c++)
          items[c].push_back(last_item[overlong_lanes[c]]);
        settle();
      end
    endtask

    function expect_item find_item(expect_item items[$], int op, int unsigned target);
      foreach (items[k])
        if (items[k].op == op && items[k].target == target)
          return items[k];
      bench_error($sformatf("no %0d %0d among the timed queries", op, target));
      return null;
    endfunction

    function void plan_add(ref int ops[$], ref int unsigned targets[$], input int op, input longint unsigned target);
      ops.push_back(op);
      targets.push_back(target > 32'hFFFF_FFFF ? 32'hFFFF_FFFF : target);
    endfunction

    // A long list first fills the high region, so that stale set bits and
    // sampled pointers lie past the words of the short list written after
    // it. Its configuration then gives n above the m postings written: m + 1,
    // m + 300, 65,536 and m + 2,000, with the short list's B, L and last
    // bucket, and then with a last bucket past the cleared bits written.
    task overlong_descriptors();
      int unsigned widths[4] = '{0, 3, 6, 11};
      int unsigned counts[4];
      int unsigned held_clear[4];
      int unsigned last_buckets[4];
      posting_list long_lists[4];
      posting_list other_lists[4];
      int ops[4][$];
      int unsigned targets[4][$];
      expect_item baseline[4][$];
      expect_item over[4][$];
      expect_item wide[4][$];
      expect_item again[4][$];

      foreach (overlong_lanes[c]) begin
        int lane = overlong_lanes[c];
        int half = overlong_halves[c];
        long_lists[c] = new_list(4000, 2, rng32() >> 4, 3);
        other_lists[c] = new_list(500, 5, rng32() >> 3, 40);
        void'(send_list(long_lists[c], lane, half));
        void'(send_list(other_lists[c], lane, 1 - half));
      end
      foreach (quiet_lanes[j]) begin
        lane_list[quiet_lanes[j]] = new_list(150, 4, rng32() >> 2, 20);
        void'(send_list(lane_list[quiet_lanes[j]], quiet_lanes[j], 0));
      end
      settle();
      foreach (overlong_lanes[c]) begin
        query(OP_DECODE, overlong_lanes[c], long_lists[c].tag, long_lists[c].count - 30);
        query(OP_SKIP, overlong_lanes[c], long_lists[c].tag, long_lists[c].doc[long_lists[c].count - 9]);
      end
      settle();

      // the short list, well formed first
      foreach (overlong_lanes[c]) begin
        int unsigned width = widths[c];
        short_lists[c] = new_list(150 + rng_below(100), width, rng32() >> 6, ((5 << width) >> 1) + 1);
        if (short_lists[c].high_word.size() + 8 > long_lists[c].high_word.size())
          bench_error("the short list does not leave stale words of the long one");
        void'(send_list(short_lists[c], overlong_lanes[c], overlong_halves[c]));
      end
      settle();

      foreach (overlong_lanes[c]) begin
        posting_list list = short_lists[c];
        int unsigned m = list.count;
        longint unsigned last_bucket_end = longint'(list.base) + ((longint'(list.last_bucket) + 1) << list.width);
        counts[c] = c == 0 ? m + 1 : (c == 1 ? m + 300 : (c == 2 ? 65536 : m + 2000));
        held_clear[c] = 256 * list.high_word.size() - m;
        last_buckets[c] = c == 2 ? 65535 : held_clear[c] + 40;
        plan_add(ops[c], targets[c], OP_DECODE, 0);
        plan_add(ops[c], targets[c], OP_DECODE, m / 2);
        plan_add(ops[c], targets[c], OP_DECODE, m - 2);
        plan_add(ops[c], targets[c], OP_DECODE, m - 1);
        plan_add(ops[c], targets[c], OP_DECODE, m);
        plan_add(ops[c], targets[c], OP_DECODE, m + 1);
        plan_add(ops[c], targets[c], OP_DECODE, (m + counts[c]) / 2);
        plan_add(ops[c], targets[c], OP_DECODE, counts[c] - 1);
        plan_add(ops[c], targets[c], OP_DECODE, counts[c]);
        plan_add(ops[c], targets[c], OP_DECODE, 32'hFFFF_FFFF);
        plan_add(ops[c], targets[c], OP_SKIP, 0);
        plan_add(ops[c], targets[c], OP_SKIP, list.doc[0]);
        plan_add(ops[c], targets[c], OP_SKIP, list.doc[m / 3] - 1);
        plan_add(ops[c], targets[c], OP_SKIP, list.doc[m / 2]);
        plan_add(ops[c], targets[c], OP_SKIP, list.doc[m - 1]);
        // in the last bucket, past the last posting, where the width leaves room
        plan_add(ops[c], targets[c], OP_SKIP, last_bucket_end - 1 > list.doc[m - 1] ? last_bucket_end - 1 : list.doc[m - 1] - 1);
        plan_add(ops[c], targets[c], OP_SKIP, last_bucket_end);
        plan_add(ops[c], targets[c], OP_SKIP, 32'hFFFF_FFFF);
      end
      overlong_rounds(ops, targets, baseline);

      // n above m, with the list's own last bucket
      foreach (overlong_lanes[c]) begin
        bit [255:0] record = list_record(short_lists[c], overlong_lanes[c], overlong_halves[c]);
        record[80:64] = counts[c];
        fill_queue.push_back(record_packet(record));
      end
      settle();
      overlong_rounds(ops, targets, over);
      foreach (overlong_lanes[c])
        foreach (over[c][k]) begin
          expect_item item = over[c][k];
          if (item.op == OP_DECODE && item.target >= short_lists[c].count && item.target < counts[c])
            same_cycles(item, find_item(over[c], OP_DECODE, counts[c]), "a DECODE with k >= n");
          else
            same_cycles(item, baseline[c][k], "with n = m");
        end

      // a last bucket past the cleared bits written as well
      foreach (overlong_lanes[c]) begin
        posting_list list = short_lists[c];
        bit [255:0] record = list_record(list, overlong_lanes[c], overlong_halves[c]);
        longint unsigned base = list.base;
        record[80:64] = counts[c];
        record[111:96] = last_buckets[c];
        fill_queue.push_back(record_packet(record));
        ops[c].delete();
        targets[c].delete();
        plan_add(ops[c], targets[c], OP_SKIP, base + ((longint'(list.last_bucket) + 1) << list.width));
        plan_add(ops[c], targets[c], OP_SKIP, base + (longint'(held_clear[c]) << list.width));
        plan_add(ops[c], targets[c], OP_SKIP, base + ((longint'(held_clear[c]) + 1) << list.width));
        plan_add(ops[c], targets[c], OP_SKIP, base + (longint'(last_buckets[c]) << list.width) + ((1 << list.width) >> 1));
        plan_add(ops[c], targets[c], OP_SKIP, base + ((longint'(last_buckets[c]) + 1) << list.width));
        plan_add(ops[c], targets[c], OP_SKIP, list.doc[list.count / 2]);
        plan_add(ops[c], targets[c], OP_DECODE, list.count - 1);
      end
      settle();
      overlong_rounds(ops, targets, wide);
      foreach (overlong_lanes[c]) begin
        expect_item past_bucket = wide[c][4];
        same_cycles(wide[c][2], past_bucket, "a SKIP past the last bucket");
        same_cycles(wide[c][3], past_bucket, "a SKIP past the last bucket");
        same_cycles(wide[c][5], find_item(baseline[c], OP_SKIP, wide[c][5].target), "with n = m");
        same_cycles(wide[c][6], find_item(baseline[c], OP_DECODE, wide[c][6].target), "with n = m");
      end

      // A high packet without payload keeps the counts. Its header clears the
      // descriptor, which is written again.
      foreach (overlong_lanes[c]) begin
        bit [255:0] record = list_record(short_lists[c], overlong_lanes[c], overlong_halves[c]);
        record[80:64] = counts[c];
        fill_queue.push_back(data_packet(null, overlong_lanes[c], overlong_halves[c], 0));
        fill_queue.push_back(record_packet(record));
        ops[c].delete();
        targets[c].delete();
        plan_add(ops[c], targets[c], OP_DECODE, short_lists[c].count - 1);
        plan_add(ops[c], targets[c], OP_DECODE, short_lists[c].count);
        plan_add(ops[c], targets[c], OP_SKIP, short_lists[c].doc[short_lists[c].count - 1]);
      end
      settle();
      overlong_rounds(ops, targets, again);
      foreach (overlong_lanes[c]) begin
        same_cycles(again[c][0], find_item(baseline[c], OP_DECODE, again[c][0].target), "with n = m");
        same_cycles(again[c][1], find_item(over[c], OP_DECODE, counts[c]), "a DECODE with k >= n");
        same_cycles(again[c][2], find_item(baseline[c], OP_SKIP, again[c][2].target), "with n = m");
      end

      // The same halves with no reset: the short list well formed again, then
      // a new list; the other halves keep theirs.
      foreach (overlong_lanes[c])
        fill_queue.push_back(record_packet(list_record(short_lists[c], overlong_lanes[c], overlong_halves[c])));
      settle();
      foreach (overlong_lanes[c])
        query(OP_DECODE, overlong_lanes[c], short_lists[c].tag, 0);
      settle();
      foreach (overlong_lanes[c]) begin
        posting_list fresh = new_list(700, 4 + c, rng32() >> 3, 20);
        void'(send_list(fresh, overlong_lanes[c], overlong_halves[c]));
        short_lists[c] = fresh;
      end
      settle();
      foreach (overlong_lanes[c])
        query(OP_DECODE, overlong_lanes[c], short_lists[c].tag, 0);
      settle();
      foreach (overlong_lanes[c]) begin
        int unsigned no_targets[$];
        list_queries(short_lists[c], overlong_lanes[c], no_targets);
        query(OP_DECODE, overlong_lanes[c], other_lists[c].tag, 0);
      end
      settle();
      foreach (overlong_lanes[c]) begin
        int unsigned no_targets[$];
        list_queries(other_lists[c], overlong_lanes[c], no_targets);
      end
      settle();
    endtask

    // The written counts are 0 after a core reset and after a power-down, so
    // with a high packet without payload alone every query ends at once.
    task counts_cleared();
      posting_list list = new_list(300, 0, rng32() >> 4, 3);
      for (int round = 0; round < 2; round++) begin
        if (round == 0) begin
          core_reset(LANE_RESET);
          wait_engine_up();
        end else begin
          power_down();
          cycles(20);
          power_up();
        end
        fill_queue.push_back(data_packet(null, 2, 1, 0));
        fill_queue.push_back(record_packet(list_record(list, 2, 1)));
        settle();
        query(OP_DECODE, 2, list.tag, 0);
        query(OP_DECODE, 2, list.tag, list.count - 1);
        query(OP_SKIP, 2, list.tag, 0);
        query(OP_SKIP, 2, list.tag, list.doc[100]);
        query(OP_SKIP, 2, list.tag, list.doc[list.count - 1]);
        settle();
      end
    endtask

    // RUN: GAPS

    // Builds a list whose high region has its set bits at the given positions,
    // with low parts spread over each bucket.
    function posting_list spread_list(int unsigned width, int unsigned positions[$]);
      int unsigned documents[$];
      int unsigned base = rng32() >> 8;
      int i = 0;
      while (i < positions.size()) begin
        int unsigned bucket = positions[i] - i;
        int run = 1;
        longint unsigned share;
        while (i + run < positions.size() && positions[i + run] - (i + run) == bucket)
          run++;
        share = (longint'(1) << width) / run;
        if (share == 0)
          bench_error("a bucket holds more postings than its low parts can tell apart");
        for (int j = 0; j < run; j++)
          documents.push_back(base + (bucket << width) + j * share + rng_below(share));
        i += run;
      end
      return fixed_list(width, base, documents);
    endfunction

    gap_query gap_plan [8][$];
    posting_list gap_lists [8];
    bit gap_crossed [8][2][8];

    function void plan_query(int lane, int op, int unsigned target, int enough, int gap = -1, int after = 0);
      gap_query item = new;
      item.op = op;
      item.target = target;
      item.enough = enough;
      item.gap = gap;
      item.after = after;
      gap_plan[lane].push_back(item);
    endfunction

    // Clusters of postings with runs of whole empty high words between them:
    // 8 to 11 words, 1 to 3, 32 to 47 and 4 to 7. A list that fills the
    // region goes on with smaller clusters 7 to 13 words apart, up to a dense
    // word close to its end, and 3 to 5 empty words before the last cluster
    // in word 255. The first index of each cluster after a named run is
    // returned.
    function posting_list gap_list(int variant, int unsigned width, bit whole_region, ref int first[$]);
      int unsigned positions[$];
      int runs[4] = '{8 + variant % 4, 1 + variant % 3, 32 + (5 * variant) % 16, 4 + variant % 4};
      int word = 1;
      int dense_word = 251 - variant % 3;
      int unsigned start;
      int count;
      first.delete();

      // Clusters of 128 postings start on a sampled set bit, so that a
      // decode near a run does not walk from the cluster before it.
      first.push_back(0);
      for (int k = 0; k < 128; k++)
        positions.push_back(16 + 4 * (variant % 8) + 3 * k);
      foreach (runs[r]) begin
        word += runs[r] + 1;
        start = 256 * word + rng_below(200);
        first.push_back(positions.size());
        for (int k = 0; k < 128; k++)
          positions.push_back(start + 2 * k);
        word = positions[$] >> 8;
      end
      if (!whole_region)
        return spread_list(width, positions);

      word += 7 + rng_below(7);
      while (word < dense_word - 20) begin
        start = 256 * word + rng_below(200);
        count = 16 + rng_below(9);
        for (int k = 0; k < count; k++)
          positions.push_back(start + 2 * k);
        word += 7 + rng_below(7);
      end

      // the last of them ends on a sample as well
      start = 256 * word + rng_below(200);
      count = 128 + (128 - positions.size() % 128) % 128;
      for (int k = 0; k < count; k++)
        positions.push_back(start + 2 * k);

      // dense word: at L > 0 runs of up to 2^L adjacent set bits
      start = 256 * dense_word + 8;
      first.push_back(positions.size());
      for (int k = 0; width == 0 ? 2 * k < 240 : k + (k >> width) < 240; k++)
        positions.push_back(start + (width == 0 ? 2 * k : k + (k >> width)));

      first.push_back(positions.size());
      start = 256 * 255 + rng_below(236);
      for (int k = 0; k < 10; k++)
        positions.push_back(start + 2 * k);
      return spread_list(width, positions);
    endfunction

    // Every lane runs query r of its plan, and the next query goes in once
    // each stream has given the postings that show it crossed its gap.
    task run_plans(int half);
      int rounds = gap_plan[0].size();
      for (int r = 0; r < rounds; r++) begin
        int waited = 0;
        bit waiting = 1;
        for (int lane = 0; lane < 8; lane++)
          query(gap_plan[lane][r].op, lane, gap_lists[lane].tag, gap_plan[lane][r].target);
        wait_accepted();
        while (waiting) begin
          waiting = 0;
          for (int lane = 0; lane < 8; lane++) begin
            expect_item item = last_item[lane];
            int enough = gap_plan[lane][r].enough < item.total ? gap_plan[lane][r].enough : item.total;
            if (!item.closed && item.pos < enough)
              waiting = 1;
          end
          if (waiting) begin
            @(tick_done);
            if (++waited > 5000) begin
              fail("timeout waiting for streams to cross their gaps");
              finish_run();
            end
          end
        end
        for (int lane = 0; lane < 8; lane++) begin
          expect_item item = last_item[lane];
          gap_query step = gap_plan[lane][r];
          if (step.gap >= 0 && item.op == OP_DECODE && item.first < step.after && item.first + item.pos > step.after)
            gap_crossed[lane][half][step.gap] = 1;
        end
      end
      settle();
      for (int lane = 0; lane < 8; lane++)
        gap_plan[lane].delete();
    endtask

    // Decodes from an index just before each gap and from the first index
    // after it, and skips to targets before, inside and after it.
    function void plan_gaps(int lane, posting_list list, int first[$]);
      plan_query(lane, OP_DECODE, 0, list.count);
      for (int g = 1; g < first.size(); g++) begin
        int last = first[g] - 1;
        int next = first[g];
        bit final_gap = g == first.size() - 1;
        int unsigned middle = list.doc[last] + 1 + rng_below(list.doc[next] - list.doc[last] - 1);
        plan_query(lane, OP_DECODE, last - 2, final_gap ? list.count : 5, g, next);
        plan_query(lane, OP_DECODE, last, final_gap ? list.count : 3, g, next);
        plan_query(lane, OP_DECODE, next, final_gap ? list.count : 2);
        plan_query(lane, OP_SKIP, list.doc[last], final_gap ? list.count : 3);
        plan_query(lane, OP_SKIP, list.doc[last] + 1, final_gap ? list.count : 2);
        plan_query(lane, OP_SKIP, middle, final_gap ? list.count : 2);
        plan_query(lane, OP_SKIP, list.doc[next] - 1, final_gap ? list.count : 2);
        plan_query(lane, OP_SKIP, list.doc[next], final_gap ? list.count : 2);
      end
    endfunction

    task run_gaps();
      int firsts [8][2][$];
      posting_list half_lists [8][2];
      start_engine();
      for (int half = 0; half < 2; half++)
        for (int lane = 0; lane < 8; lane++) begin
          int unsigned width = half == 0 ? (lane % 2 == 0 ? 0 : lane) : 2 + lane;
          half_lists[lane][half] = gap_list(lane + 3 * half, width, half == 1, firsts[lane][half]);
          if (!half_lists[lane][half].fits() || (half == 1 && half_lists[lane][half].high_word.size() != REGION_WORDS))
            bench_error("a list with empty high words does not fit its half");
        end
      for (int lane = 0; lane < 8; lane++)
        void'(send_list(half_lists[lane][0], lane, 0));
      settle();

      // half 1 fills while half 0 streams
      for (int lane = 0; lane < 8; lane++)
        void'(send_list(half_lists[lane][1], lane, 1));
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 8; lane++) begin
          gap_lists[lane] = half_lists[lane][half];
          plan_gaps(lane, gap_lists[lane], firsts[lane][half]);
        end
        run_plans(half);
      end

      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++)
          for (int g = 1; g < firsts[lane][half].size(); g++)
            if (!gap_crossed[lane][half][g])
              fail($sformatf("lane %0d half %0d: no decode gave a posting past gap %0d", lane, half, g));
      $display("gaps: %0d queries, %0d postings, %0d replaced", queries_accepted, postings_seen, replaced_seen);
    endtask

    // RUN: RACES

    task race_header(int lane, int half, int offset, int op, ref bit covered[int]);
      posting_list old_list = lane_list[lane];
      int count = 1200 + rng_below(400);
      int unsigned width = 4 + rng_below(3);
      posting_list fresh = new_list(count, width, rng32() >> 2, 24);
      longint start = cyc + 12;
      longint query_cycle = start + (offset < 0 ? -offset : 0);
      longint header_cycle = start + (offset > 0 ? offset : 0);
      fill_packet header_packet = data_packet(fresh, lane, half, 0, 0, header_cycle);
      expect_item item;
      query(op, lane, old_list.tag, op == OP_DECODE ? rng_below(20) : old_list.doc[rng_below(20)], query_cycle);
      fill_queue.push_back(header_packet);
      fill_queue.push_back(data_packet(fresh, lane, half, 1));
      fill_queue.push_back(record_packet(list_record(fresh, lane, half)));
      wait_accepted();
      item = last_item[lane];
      wait_packet(header_packet);
      if (header_packet.header_cycle - item.accept_cycle == offset)
        covered[offset] = 1;
      settle();
      lane_list[lane] = fresh;
      query(OP_DECODE, lane, fresh.tag, rng_below(50));
      settle();
    endtask

    // A configuration-only packet moves the resident list to a new tag, or a
    // new list is written, and a query races the update at tc + delay.
    task race_config(int lane, int half, int delay, bit ask_new, bit with_data, ref bit covered[int]);
      posting_list current = lane_list[lane];
      posting_list fresh = current;
      int unsigned old_tag = current.tag;
      int unsigned new_tag = fresh_tag();
      fill_packet packet;
      if (with_data) begin
        fresh = new_list(600, 5, rng32() >> 2, 20);
        new_tag = fresh.tag;
        send_data(fresh, lane, half);
        packet = record_packet(list_record(fresh, lane, half));
      end else begin
        packet = record_packet(list_record(current, lane, half));
        packet.beat[1][55:32] = new_tag;
      end
      fill_queue.push_back(packet);
      wait_packet(packet);
      query(OP_DECODE, lane, ask_new ? new_tag : old_tag, rng_below(30), packet.done_cycle + delay);
      wait_accepted();
      if (last_item[lane].accept_cycle - packet.done_cycle == delay)
        covered[delay] = 1;
      settle();
      if (!with_data) begin
        current.tag = new_tag;
        list_by_tag[new_tag] = current;
      end
      lane_list[lane] = fresh;
    endtask

    task race_cancel(int lane, int half, int delay, int other, ref bit covered[int]);
      posting_list list = new_list(700, 5, rng32() >> 2, 16);
      posting_list fresh = new_list(700, 5, rng32() >> 2, 16);
      fill_packet packet;
      fill_packet header_packet;
      int header_lane = other == 2 ? (lane + 1) % 8 : lane;
      int header_half = other == 1 ? 1 - half : half;
      packet = send_list(list, lane, half);
      wait_packet(packet);
      header_packet = data_packet(fresh, header_lane, header_half, rng_below(2), 0, packet.done_cycle + delay);
      fill_queue.push_back(header_packet);
      if (delay == DESC_DELAY)
        query(OP_DECODE, lane, list.tag, 0, packet.done_cycle + DESC_DELAY);
      query(OP_SKIP, lane, list.tag, list.doc[10], packet.done_cycle + DESC_DELAY + 4);
      wait_packet(header_packet);
      if (header_packet.header_cycle - packet.done_cycle == delay)
        covered[delay + 100 * other] = 1;
      settle();
      query(OP_DECODE, lane, list.tag, 5);
      settle();
    endtask

    task run_races();
      bit covered[int];
      int missing = 0;
      start_engine();
      for (int lane = 0; lane < 8; lane++) begin
        lane_list[lane] = new_list(1500, 5, rng32() >> 2, 24);
        void'(send_list(lane_list[lane], lane, lane >= 4 ? 1 : 0));
      end
      settle();

      // query against a data header of its half
      for (int offset = -3; offset <= 8; offset++) begin
        for (int attempt = 0; attempt < 3 && !covered.exists(offset); attempt++)
          race_header(0, 0, offset, offset % 2 == 0 ? OP_DECODE : OP_SKIP, covered);
        race_header(4, 1, offset, OP_SKIP, covered);
      end
      for (int offset = -3; offset <= 8; offset++)
        if (!covered.exists(offset)) begin
          fail($sformatf("query against data header at offset %0d was never reached", offset));
          missing++;
        end
      covered.delete();

      // query against its own list's configuration packet
      for (int delay = 14; delay <= 18; delay++)
        for (int variant = 0; variant < 3; variant++)
          race_config(1, 0, delay, variant != 1, variant == 2, covered);
      for (int delay = 14; delay <= 18; delay++)
        if (!covered.exists(delay))
          fail($sformatf("query at tc+%0d was never reached", delay));
      covered.delete();

      // delayed update against a data header
      for (int delay = 1; delay <= DESC_DELAY; delay++)
        race_cancel(2, delay % 2, delay, 0, covered);
      race_cancel(2, 0, 1, 1, covered);
      race_cancel(2, 1, 1, 2, covered);
      race_cancel(3, 0, 3, 1, covered);
      for (int delay = 1; delay <= DESC_DELAY; delay++)
        if (!covered.exists(delay))
          fail($sformatf("data header at tc+%0d was never reached", delay));
      covered.delete();

      // two skips on one half while its data packet waits
      for (int gap = 1; gap <= 8; gap *= 2) begin
        posting_list old_list = lane_list[3];
        posting_list fresh = new_list(1500, 6, rng32() >> 2, 40);
        longint start = cyc + 12;
        fill_packet header_packet = data_packet(fresh, 3, 0, 0, 0, start + gap + 1);
        query(OP_SKIP, 3, old_list.tag, old_list.doc[3], start);
        query(OP_SKIP, 3, old_list.tag, old_list.doc[5 + gap], start + gap);
        fill_queue.push_back(header_packet);
        fill_queue.push_back(data_packet(fresh, 3, 0, 1));
        fill_queue.push_back(record_packet(list_record(fresh, 3, 0)));
        settle();
        lane_list[3] = fresh;
        query(OP_SKIP, 3, fresh.tag, fresh.doc[100]);
        settle();
      end

      // queries to a streaming lane, STOP on a busy and an idle lane
      query(OP_STOP, 6, 0, 0);
      settle();
      for (int delay = 1; delay <= 40; delay += 3) begin
        posting_list list = lane_list[5];
        int unsigned tag;
        query(OP_DECODE, 5, list.tag, rng_below(20));
        tag = rng_chance(80) ? list.tag : fresh_tag();
        query(delay % 4 == 0 ? OP_STOP : delay % 2, 5, tag, random_target(list, delay % 2), cyc + delay + 2);
        settle();
      end
      query(OP_DECODE, 6, lane_list[6].tag, 0);
      query(OP_STOP, 6, 0, 0, cyc + 30);
      query(OP_STOP, 6, 0, 0);
      settle();

      // a burst of back-to-back queries to one lane
      begin
        int peak = 0;
        repeat (40)
          query(OP_DECODE, 6, lane_list[6].tag, random_target(lane_list[6], OP_DECODE));
        while (query_queue.size() > 0 || query_presented) begin
          @(tick_done);
          if (board[6].size() > peak)
            peak = board[6].size();
        end
        settle();
        $display("races: burst reached %0d open queries on lane 6", peak);
      end

      // the same tag in both halves
      begin
        posting_list first = new_list(900, 5, rng32() >> 2, 30);
        posting_list second = new_list(700, 7, rng32() >> 2, 90);
        bit [255:0] record;
        second.tag = first.tag;
        void'(send_list(first, 7, 0));
        void'(send_list(second, 7, 1));
        settle();
        query(OP_DECODE, 7, first.tag, 10);
        query(OP_SKIP, 7, first.tag, first.doc[100]);
        settle();
        record = list_record(first, 7, 0);
        record[120] = 1'b0;
        fill_queue.push_back(record_packet(record));
        settle();
        query(OP_DECODE, 7, first.tag, 3);
        settle();
        fill_queue.push_back(record_packet(list_record(first, 7, 0)));
        settle();
        query(OP_DECODE, 7, first.tag, 7);
        settle();
      end

      // refills of one half, and skips on one half while the other fills
      for (int round = 0; round < 3; round++) begin
        posting_list list = new_list(round == 1 ? 3000 : 500, 3 + 2 * round, rng32() >> 3, 8 << round);
        posting_list busy = lane_list[0];
        void'(send_list(list, 0, 1));
        repeat (30) begin
          query(OP_SKIP, 0, busy.tag, random_target(busy, OP_SKIP));
          cycles(8);
        end
        settle();
        query(OP_DECODE, 0, list.tag, 0);
        query(OP_SKIP, 0, list.tag, random_target(list, OP_SKIP), cyc + 200);
        settle();
      end
      $display("races: %0d queries, %0d replaced", queries_accepted, replaced_seen);
    endtask

    // RUN: POWER

    task resend_all(int count = 400);
      for (int lane = 0; lane < 8; lane++) begin
        int wanted = count + rng_below(count);
        int unsigned width = 4 + rng_below(6);
        lane_list[lane] = new_list(wanted, width, rng32() >> 2, 32);
        void'(send_list(lane_list[lane], lane, 0));
      end
    endtask

    task run_power();
      start_engine();
      resend_all();
      settle();
      for (int round = 0; round < 14; round++) begin
        int delay = round % 9;
        posting_list stale = lane_list[round % 8];
        posting_list fresh = new_list(300, 5, rng32() >> 2, 30);
        fill_packet held;

        // traffic, a packet in flight and the request after a query
        for (int lane = 0; lane < 8; lane++)
          query(lane % 2, lane, lane_list[lane].tag, random_target(lane_list[lane], lane % 2));
        void'(send_list(fresh, round % 8, 1));
        wait_accepted();
        cycles(delay);
        if (round == 4) begin
          raise_request();
          while (bus.qry_ready)
            @(tick_done);
          held = record_packet(list_record(lane_list[2], 2, 0));
          fill_queue.push_back(held);
        end else begin
          raise_request();
          for (int k = 0; k < 6; k++)
            query(k % 3, k, lane_list[k].tag, rng_below(100));
        end
        wait_ack(1'b1, 20000, "power-down");
        cycles(20 + rng_below(200));
        power_up();
        settle();
        if (round == 4 && held.header_cycle <= lower_cycle)
          fail("held configuration header was not carried across the power-down");
        query(OP_DECODE, 2, lane_list[2].tag, 0);
        query(OP_DECODE, round % 8, stale.tag, 0);
        query(OP_SKIP, (round + 1) % 8, fresh.tag, 0);
        settle();
        resend_all();
        settle();
        for (int lane = 0; lane < 8; lane++)
          query(OP_SKIP, lane, lane_list[lane].tag, random_target(lane_list[lane], OP_SKIP));
        settle();
      end

      // pm_req rising again in each cycle of a power-up
      for (int step = 1; step <= 10; step++) begin
        power_down();
        cycles(10);
        allow_ack_dip = 1;
        lower_request();
        ready_seen_any = 0;
        repeat (step)
          @(pm_tick);
        if (bus.pm_ack === 1'b1) begin
          bit early = step <= 1;
          raise_request();
          repeat (12)
            @(pm_tick);
          if (bus.pm_ack !== 1'b1)
            fail($sformatf("pm_ack not back to 1 after a request %0d pm_clk cycles into a power-up", step));
          if (early && (ready_seen_any || ack_dips > 0))
            fail("a request one pm_clk cycle into a power-up did not keep the lanes parked");
          $display("power: request %0d pm_clk cycles into a power-up: ready %0d, pm_ack dips %0d", step,
                   ready_seen_any, ack_dips);
        end else
          $display("power: power-up ended within %0d pm_clk cycles", step);
        allow_ack_dip = 0;
        ack_dips = 0;
        if (bus.pm_req) begin
          parked_phase = 1;
          power_up();
        end else
          wait_engine_up();
        resend_all(100);
        settle();
        for (int lane = 0; lane < 8; lane++)
          query(OP_DECODE, lane, lane_list[lane].tag, 0);
        settle();
      end
      $display("power: %0d pm_ack rises, %0d falls", ack_rises, ack_falls);
    endtask

    // RUN: IDLE

    // Opens and closes the window whose activity gives power, and prints its
    // times. A build with DUMP_WINDOW dumps the window alone: the dump opens with
    // the window, and since not every simulator can pause a dump, the run ends
    // with it.
`ifdef DUMP_WINDOW
    string dump_file = "window.vcd";
`endif

    function void power_window(bit open, string name);
      if (open) begin
        $display("FIGURE %s_from_ns %0.3f", name, $realtime);
`ifdef DUMP_WINDOW
        void'($value$plusargs("dump_file=%s", dump_file));
        $dumpfile(dump_file);
        $dumpvars;
`endif
      end else begin
        $display("FIGURE %s_to_ns %0.3f", name, $realtime);
`ifdef DUMP_WINDOW
        $dumpflush;
        finish_run();
`endif
      end
    endfunction

    // Resident lists in both halves of every lane, then a window with the lanes
    // powered, both clocks running and neither a query nor a fill beat.
    task run_idle();
      longint start;
      posting_list resident[8][2];
      start_engine();
      for (int lane = 0; lane < 8; lane++)
        for (int half = 0; half < 2; half++) begin
          resident[lane][half] = new_list(600 + rng_below(600), 3 + rng_below(8), rng32() >> 2, 24);
          void'(send_list(resident[lane][half], lane, half));
        end
      settle();
      for (int lane = 0; lane < 8; lane++)
        query(OP_DECODE, lane, resident[lane][lane % 2].tag, rng_below(20));
      settle();
      cycles(IDLE_SETTLE);

      // idle window
      inputs_held = 1;
      start = cyc;
      power_window(1, "idle");
      repeat (IDLE_WINDOW) begin
        @(tick_done);
        if (!quiet() || bus.qry_valid || bus.fill_tvalid || bus.pm_req)
          bench_error("stimulus during the idle window");
        if (bus.res_valid !== '0)
          fail($sformatf("idle: res_valid %b with no query", bus.res_valid));
        if (bus.qry_ready !== 1'b1 || bus.fill_tready !== 1'b1)
          fail($sformatf("idle: qry_ready %b fill_tready %b", bus.qry_ready, bus.fill_tready));
        if (bus.pm_ack !== 1'b0)
          fail($sformatf("idle: pm_ack %b with no request", bus.pm_ack));
      end
      power_window(0, "idle");
      inputs_held = 0;
      $display("idle: %0d cycles from %0d with no query and no fill beat", IDLE_WINDOW, start);
      $display("FIGURE idle_cycles %0d", IDLE_WINDOW);

      // every list still resident
      for (int half = 0; half < 2; half++) begin
        for (int lane = 0; lane < 8; lane++) begin
          posting_list list = resident[lane][half];
          query(OP_SKIP, lane, list.tag, random_target(list, OP_SKIP));
          query(OP_DECODE, lane, list.tag, list.count - 1 - rng_below(8));
        end
        settle();
      end
    endtask

    // RUN: RESETS

    task traffic_check(int count = 200);
      resend_all(count);
      settle();
      for (int lane = 0; lane < 8; lane++) begin
        query(OP_DECODE, lane, lane_list[lane].tag, rng_below(10));
        query(OP_SKIP, lane, lane_list[lane].tag, random_target(lane_list[lane], OP_SKIP));
      end
      settle();
    endtask

    task streams_running();
      for (int lane = 0; lane < 8; lane++)
        query(OP_DECODE, lane, lane_list[lane].tag, 0);
      wait_accepted();
      cycles(30);
    endtask

    task run_resets();
      posting_list probe;
      start_engine();
      traffic_check(1500);

      // rst_n alone during streams and inside a packet
      for (int round = 0; round < 3; round++) begin
        fill_packet first_packet;
        posting_list old_list = lane_list[round];
        streams_running();
        probe = new_list(2000, 8, rng32() >> 2, 200);
        void'(send_list(probe, 3, 1));
        cycles(5 + 7 * round);
        core_reset_assert();
        cycles(2);

        // held through the reset: a query and a data header
        query(OP_SKIP, round, old_list.tag, 0);
        probe = new_list(300, 4, rng32() >> 2, 20);
        void'(send_list(probe, round, 0));
        first_packet = fill_queue[0];
        cycles(14 + 10 * round);
        core_reset_release();
        wait_accepted(200);
        if (last_item[round].accept_cycle > reset_release_cycle + READY_AFTER_RESET + 1)
          fail("the held query was not accepted within 64 cycles of the reset");
        settle();
        if (first_packet.header_cycle < reset_release_cycle)
          fail("a fill header was accepted during the core reset");
        query(OP_DECODE, round, probe.tag, 0);
        settle();
        traffic_check(600);
      end

      // pm_rst_n alone while the lanes are off, then while running
      $display("resets: pm_rst_n alone at %0d", cyc);
      power_down();
      pm_reset(6);
      repeat (6)
        @(pm_tick);
      power_up();
      traffic_check();
      streams_running();
      pm_reset(5);
      for (int lane = 0; lane < 8; lane++)
        query(OP_SKIP, lane, lane_list[lane].tag, random_target(lane_list[lane], OP_SKIP));
      settle();
      pm_reset(4);
      traffic_check();

      // both resets together while off, released together and apart
      $display("resets: both resets while off at %0d", cyc);
      for (int round = 0; round < 3; round++) begin
        power_down();
        fork
          pm_reset(5 + round * 3);
          begin
            core_reset_assert();
            cycles(70 + (round == 2 ? 40 : 0));
            core_reset_release();
          end
        join
        repeat (8)
          @(pm_tick);
        if (bus.pm_ack !== 1'b1)
          fail("pm_ack did not return after both resets while off");
        power_up();
        traffic_check();
      end

      // rst_n alone while off
      $display("resets: rst_n alone while off at %0d", cyc);
      power_down();
      core_reset(20);
      repeat (6)
        @(pm_tick);
      if (bus.pm_ack !== 1'b1)
        fail("pm_ack did not return after a core reset while off");
      power_up();
      traffic_check();

      // core reset with pm_req high during a drain, and with pm_req low
      $display("resets: rst_n with pm_req high, then low, at %0d", cyc);
      streams_running();
      raise_request();
      cycles(6);
      core_reset(16);
      wait_ack(1'b1, 2000, "after a core reset with pm_req high");
      cycles(30);
      power_up();
      traffic_check();
      streams_running();
      core_reset(16);
      wait_engine_up();
      query(OP_SKIP, 0, lane_list[0].tag, 0);
      settle();
      traffic_check();
    endtask

    // RUN: MINIMUM RESETS


    task min_reset(int kind);
      if (kind == 0)
        core_reset(LANE_RESET);
      else if (kind == 1)
        pm_reset(4);
      else
        fork
          core_reset(LANE_RESET);
          pm_reset(4);
        join
    endtask

    task recover();
      posting_list list = new_list(60, 4, rng32() >> 2, 12);
      int lane = rng_below(8);
      if (bus.pm_req) begin
        wait_ack(1'b1, 3000, "recovery with pm_req high");
        cycles(10);
        power_up();
      end else begin
        wait_engine_up(3000);
        while (bus.pm_ack === 1'b1)
          @(tick_done);
      end
      void'(send_list(list, lane, rng_below(2)));
      settle();
      query(OP_DECODE, lane, list.tag, 0);
      query(OP_SKIP, lane, list.tag, list.doc[30]);
      settle();
    endtask

    task run_reset_min();
      int down_cycles;
      int up_cycles;
      longint start;
      start_engine();
      traffic_check(100);

      // at random times, alone and together
      $display("reset_min: resets at random times from %0d", cyc);
      for (int round = 0; round < 9; round++) begin
        streams_running();
        cycles(rng_below(40));
        if ($test$plusargs("trace"))
          $display("reset_min: kind %0d at %0d, pm_req %b pm_ack %b", round % 3, cyc, bus.pm_req, bus.pm_ack);
        min_reset(round % 3);
        if (round % 3 == 0)
          cycles(1);
        recover();
        traffic_check(100);
      end

      // pm_rst_n while parked, with the request lowered once the reset has
      // acted: the power-up waits for the pm_clk domain to leave its reset
      $display("reset_min: pm_rst_n while parked at %0d", cyc);
      for (int hold = 4; hold <= 7; hold++) begin
        longint alive_edge;
        power_down();
        cycles(5);
        pm_reset_assert();
        repeat (3)
          @(pm_tick);
        lower_request();
        repeat (hold - 3)
          @(pm_tick);
        pm_reset_release();
        repeat (3)
          @(pm_tick);
        alive_edge = clk_edges_at_pm_edge;
        wait_engine_up(200);
        $display("reset_min: pm_rst_n held %0d pm_clk cycles, qry_ready at clk edge %0d after the third pm_clk edge",
                 hold, cyc - alive_edge);
        if (cyc - alive_edge != ALIVE_TO_READY)
          fail($sformatf("qry_ready rose %0d clk edges after the pm_clk domain left its reset, not %0d",
                         cyc - alive_edge, ALIVE_TO_READY));
        recover();
      end

      // length of each handshake
      start = cyc;
      power_down();
      down_cycles = cyc - start;
      start = cyc;
      power_up();
      up_cycles = cyc - start;
      $display("reset_min: power-down %0d cycles, power-up %0d cycles", down_cycles, up_cycles);

      // rst_n in every clk cycle of both handshakes
      $display("reset_min: rst_n sweep at %0d", cyc);
      for (int offset = 0; offset <= down_cycles + 2; offset++) begin
        raise_request();
        cycles(offset);
        if ($test$plusargs("trace"))
          $display("  rst_n at power-down offset %0d, cycle %0d", offset, cyc);
        min_reset(0);
        recover();
      end
      for (int offset = 0; offset <= up_cycles + 2; offset++) begin
        power_down();
        cycles(5);
        lower_request();
        cycles(offset);
        if ($test$plusargs("trace"))
          $display("  rst_n at power-up offset %0d, cycle %0d", offset, cyc);
        min_reset(0);
        recover();
      end

      // pm_rst_n and both resets in every pm_clk cycle of both handshakes
      $display("reset_min: pm_rst_n and both resets sweep at %0d", cyc);
      for (int kind = 1; kind <= 2; kind++) begin
        for (int offset = 0; offset <= down_cycles * period_ns / pm_period_ns + 2; offset++) begin
          raise_request();
          repeat (offset)
            @(pm_tick);
          if ($test$plusargs("trace"))
            $display("  reset kind %0d at pm_clk offset %0d, cycle %0d, pm_req %b", kind, offset, cyc, bus.pm_req);
          min_reset(kind);
          recover();
        end
        for (int offset = 0; offset <= up_cycles * period_ns / pm_period_ns + 2; offset++) begin
          power_down();
          cycles(5);
          lower_request();
          repeat (offset)
            @(pm_tick);
          if ($test$plusargs("trace"))
            $display("  reset kind %0d at pm_clk offset %0d, cycle %0d, pm_req %b", kind, offset, cyc, bus.pm_req);
          min_reset(kind);
          recover();
        end
      end
      traffic_check(300);
    endtask

    // RUN SELECTION

    task run();
      bit macros_watched;
      fork
        clock_loop();
        pm_loop();
      join_none
      rng_seed(seed * 7919 + test_name.len());
      $display("FIGURE decode_width %0d", D);

      // A build with the macro watchers must show every macro of every lane.
      #1;
      foreach (macro_misnamed[k])
        fail($sformatf("macro watcher at %s names no lane macro", macro_misnamed[k]));
      macros_watched = macro_misnamed.size() > 0;
      foreach (macro_present[lane])
        if (macro_present[lane] != '0)
          macros_watched = 1;
      if (!macros_watched)
        $display("macro enables: this build has no macro watchers, so they are not judged");
      else
        foreach (macro_present[lane])
          if (macro_present[lane] != '1)
            fail($sformatf("lane %0d: macros %b have no watcher", lane, ~macro_present[lane]));
      case (test_name)
        "workload": run_workload();
        "skip_latency": run_skip_latency();
        "stream_window": run_stream_window();
        "random": run_random();
        "limits": run_limits();
        "gaps": run_gaps();
        "races": run_races();
        "power": run_power();
        "idle": run_idle();
        "resets": run_resets();
        "reset_min": run_reset_min();
        default: begin
          fail($sformatf("unknown test '%s'", test_name));
          finish_run();
        end
      endcase
      settle();
      cycles(20);
      foreach (board[k])
        if (board[k].size() > 0)
          fail($sformatf("lane %0d still has open queries", k));
      $display("%s: %0d cycles, %0d queries, %0d postings", test_name, cyc, queries_accepted, postings_seen);
      finish_run();
    endtask


  endclass

endpackage
