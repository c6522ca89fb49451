// Sampled pointers taken from the high words while they are written.
module pld_fill_sampler (
  input  logic clk,
  input  logic rst_n,

  // FILL WORD
  input  logic f_valid,
  input  logic f_half,
  input  logic f_region,
  input  logic [7:0] f_addr,
  input  logic f_last,
  input  logic [255:0] f_data,

  // POINTER ENTRY WRITE
  output logic pw_valid,
  output logic pw_half,
  output logic [7:0] pw_entry,
  output logic [63:0] pw_data,

  // SET BITS WRITTEN
  output logic [16:0] written_set [2],
  output logic [16:0] written_clear [2],
  output logic busy
);

  // BYTE RANKS
  logic w2_valid;
  logic w2_stream;
  logic [14:0] w2_side;
  logic [255:0] w2_bits;
  logic [223:0] w2_local;
  logic [287:0] w2_prefix;
  logic ranking;

  pld_word_rank u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .rd_valid(f_valid & ~f_region),
    .rd_stream(1'b0),
    .rd_set(1'b1),
    .rd_from(9'd0),
    .rd_side({5'd0, f_half, f_last, f_addr}),
    .rd_data(f_data),
    .w2_valid(w2_valid),
    .w2_stream(w2_stream),
    .w2_side(w2_side),
    .w2_bits(w2_bits),
    .w2_local(w2_local),
    .w2_prefix(w2_prefix),
    .active(ranking)
  );

  logic s3_valid;
  logic [9:0] s3_side;
  logic [255:0] s3_bits;
  logic [287:0] s3_prefix;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      s3_side <= w2_side[9:0];
      s3_bits <= w2_bits;
      s3_prefix <= w2_prefix;
    end
  end

  // RUNNING SET COUNT
  // The count of set bits before each word restarts at word 0 of a packet.
  logic [7:0] s3_word;
  logic [8:0] set_count;
  logic [8:0] clear_count;
  logic [16:0] set_before;
  logic [16:0] clear_before;
  logic [16:0] set_total;

  assign s3_word = s3_side[7:0];
  assign set_count = s3_prefix[9*31 +: 9];
  assign clear_count = 9'd256 - set_count;
  assign set_before = (s3_word == 8'd0) ? 17'd0 : set_total;
  assign clear_before = {1'b0, s3_word, 8'd0} - set_before;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      set_total <= set_before + {8'd0, set_count};
    end
  end

  // A half's counts are taken at the last word of its high-region packet,
  // so a query can stop at the bits that are really in the memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_set[0] <= 17'd0;
      written_set[1] <= 17'd0;
      written_clear[0] <= 17'd0;
      written_clear[1] <= 17'd0;
    end else if (s3_valid && s3_side[8]) begin
      written_set[s3_side[9]] <= set_before + {8'd0, set_count};
      written_clear[s3_side[9]] <= clear_before + {8'd0, clear_count};
    end
  end

  // SAMPLE RANKS IN THIS WORD
  // Samples fall on every 128th bit of a kind, so a word holds at most two
  // of each kind, at ranks r and r + 128.
  logic [7:0] sample_rank [4];        // set 0, set 1, cleared 0, cleared 1
  logic [3:0] sample_take;
  logic [8:0] sample_number [4];
  logic [255:0] clear_bits;
  logic [319:0] sample_difference [4];

  always_comb begin
    logic [16:0] first_set;
    logic [16:0] first_clear;
    sample_rank[0] = {1'b0, 7'd0 - set_before[6:0]};
    sample_rank[1] = sample_rank[0] + 8'd128;
    sample_rank[2] = {1'b0, 7'd0 - clear_before[6:0]};
    sample_rank[3] = sample_rank[2] + 8'd128;
    sample_take[0] = {1'b0, sample_rank[0]} < set_count;
    sample_take[1] = {1'b0, sample_rank[1]} < set_count;
    sample_take[2] = {1'b0, sample_rank[2]} < clear_count;
    sample_take[3] = {1'b0, sample_rank[3]} < clear_count;
    first_set = set_before + {9'd0, sample_rank[0]};
    first_clear = clear_before + {9'd0, sample_rank[2]};
    sample_number[0] = first_set[15:7];
    sample_number[1] = first_set[15:7] + 9'd1;
    sample_number[2] = first_clear[15:7];
    sample_number[3] = first_clear[15:7] + 9'd1;
    clear_bits = ~s3_bits;
    for (int b = 0; b < 32; b++) begin
      logic [9:0] set_prefix;
      logic [9:0] clear_prefix;
      set_prefix = {1'b0, s3_prefix[9*b +: 9]};
      clear_prefix = 10'(8 * (b + 1)) - set_prefix;
      for (int x = 0; x < 4; x++) begin
        sample_difference[x][10*b +: 10] = ((x < 2) ? set_prefix : clear_prefix) - {2'b00, sample_rank[x]};
      end
    end
  end

  logic [4:0] rank_index [4];
  logic [7:0] rank_byte [4];
  logic [2:0] rank_in_byte [4];

  for (genvar x = 0; x < 4; x++) begin : g_sample
    pld_rank_byte u_rank_byte (
      .bits(x < 2 ? s3_bits : clear_bits),
      .difference(sample_difference[x]),
      .first_before(3'd0 - sample_rank[x][2:0]),
      .index(rank_index[x]),
      .byte_bits(rank_byte[x]),
      .byte_rank(rank_in_byte[x])
    );
  end

  logic s4_valid;
  logic [9:0] s4_side;
  logic [3:0] s4_take;
  logic [8:0] s4_number [4];
  logic [4:0] s4_index [4];
  logic [7:0] s4_byte [4];
  logic [2:0] s4_rank [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_side <= s3_side;
      s4_take <= sample_take;
      s4_number <= sample_number;
      s4_index <= rank_index;
      s4_byte <= rank_byte;
      s4_rank <= rank_in_byte;
    end
  end

  // SAMPLE POSITIONS
  logic [2:0] s4_bit [4];

  for (genvar x = 0; x < 4; x++) begin : g_bit
    pld_byte_select u_bit (
      .bits(s4_byte[x]),
      .rank(s4_rank[x]),
      .position(s4_bit[x])
    );
  end

  logic s5_valid;
  logic [9:0] s5_side;
  logic [3:0] s5_take;
  logic [8:0] s5_number [4];
  logic [15:0] s5_position [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_side <= s4_side;
      s5_take <= s4_take;
      s5_number <= s4_number;
      for (int x = 0; x < 4; x++) begin
        s5_position[x] <= {s4_side[7:0], s4_index[x], s4_bit[x]};
      end
    end
  end

  // ENTRY ASSEMBLY
  // Each kind fills four samples an entry. A full entry is written at once,
  // and the last word of a packet also writes the partial ones.
  logic [3:0] held [2];
  logic [6:0] held_entry [2];
  logic [63:0] held_data [2];
  logic [3:0] next_held [2];
  logic [6:0] next_entry [2];
  logic [63:0] next_data [2];
  logic [3:0] push_valid;
  logic [7:0] push_entry [4];
  logic [63:0] push_data [4];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      next_held[k] = (s5_side[7:0] == 8'd0) ? 4'd0 : held[k];
      next_entry[k] = held_entry[k];
      next_data[k] = held_data[k];
      push_valid[2*k] = 1'b0;
      push_valid[2*k+1] = 1'b0;
      push_entry[2*k] = 8'd0;
      push_entry[2*k+1] = 8'd0;
      push_data[2*k] = 64'd0;
      push_data[2*k+1] = 64'd0;
      for (int t = 0; t < 2; t++) begin
        logic [1:0] field;
        field = s5_number[2*k+t][1:0];
        if (s5_take[2*k+t]) begin
          next_entry[k] = s5_number[2*k+t][8:2];
          // Select the field with a constant part-select. A variable one
          // becomes a negative-offset select in a written-back netlist, which
          // a simulator can misread.
          for (int i = 0; i < 4; i++) begin
            if (field == 2'(i)) begin
              next_data[k][16*i +: 16] = s5_position[2*k+t];
            end
          end
          next_held[k][field] = 1'b1;
          if (field == 2'd3) begin
            push_valid[2*k] = 1'b1;
            push_entry[2*k] = {k[0], next_entry[k]};
            push_data[2*k] = next_data[k];
            next_held[k] = 4'd0;
          end
        end
      end
      if (s5_side[8] && next_held[k] != 4'd0) begin
        push_valid[2*k+1] = 1'b1;
        push_entry[2*k+1] = {k[0], next_entry[k]};
        push_data[2*k+1] = next_data[k];
        next_held[k] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held[0] <= 4'd0;
      held[1] <= 4'd0;
    end else if (s5_valid) begin
      held <= next_held;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      held_entry <= next_entry;
      held_data <= next_data;
    end
  end

  // WRITE QUEUE
  // The pointer macro has one port, so entries wait here. At most four are
  // pushed a cycle, on the last word of a packet.
  localparam int QUEUE_DEPTH = 8;

  logic [72:0] queue [QUEUE_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic [2:0] push_total;

  always_comb begin
    push_total = 3'd0;
    for (int p = 0; p < 4; p++) begin
      push_total = push_total + {2'b00, s5_valid & push_valid[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + push_total;
      read_pointer <= read_pointer + {2'b00, pw_valid};
      queue_count <= queue_count + {1'b0, push_total} - {3'b000, pw_valid};
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] slot;
    slot = write_pointer;
    for (int p = 0; p < 4; p++) begin
      if (s5_valid && push_valid[p]) begin
        queue[slot] <= {s5_side[9], push_entry[p], push_data[p]};
        slot = slot + 3'd1;
      end
    end
  end

  assign pw_valid = queue_count != 4'd0;
  assign pw_half = queue[read_pointer][72];
  assign pw_entry = queue[read_pointer][71:64];
  assign pw_data = queue[read_pointer][63:0];

  assign busy = ranking | s3_valid | s4_valid | s5_valid | pw_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ({1'b0, queue_count} + {2'b00, push_total} <= 5'(QUEUE_DEPTH));
    end
  end

endmodule
