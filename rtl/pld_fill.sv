// Fill distributor that parses the fill stream into lane writes and descriptor records.
module pld_fill
  import pld_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // FILL STREAM PORTS
  input  logic [255:0] fill_tdata,
  input  logic         fill_tvalid,
  input  logic         fill_tlast,
  output logic         fill_tready,

  // SEQUENCER
  input  logic         lanes_up,
  input  logic         headers_allowed,

  // HALF STATUS FROM THE DISPATCHER
  input  logic [15:0]  slot_busy,    // count nonzero or a command in the dispatch stage, by lane and half
  input  logic [7:0]   port_lane,    // query in the port register, by lane

  // DESCRIPTOR TABLE
  input  logic         armed,
  output logic         header_data,
  output logic [3:0]   header_slot,
  output logic         header_region,
  output logic         data_last,
  output logic [3:0]   data_last_slot,
  output logic         data_last_region,
  output logic         config_last,
  output logic         record_write,
  output logic [3:0]   record_slot,
  output logic [23:0]  record_tag,
  output logic [31:0]  record_base,
  output logic [32:0]  record_step,
  output logic [47:0]  record_span,
  output logic [4:0]   record_width,
  output logic [16:0]  record_count,
  output logic         record_ok,
  output logic         record_empty,

  // TRANSPORT TO THE RELAYS
  output logic [7:0]   lane_valid,
  output logic         lane_half,
  output logic         lane_region,
  output logic [7:0]   lane_addr,
  output logic         lane_last,
  output logic [255:0] lane_data,

  output logic         idle
);

  // PORT REGISTER
  logic         ready_q;
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_tvalid && ready_q;
    end
  end

  // The beat is read only behind port_valid, so its register takes no reset,
  // which keeps the reset off every fill_tdata input path.
  always_ff @(posedge clk) begin
    port_data <= fill_tdata;
    port_last <= fill_tlast;
  end

  assign fill_tready = ready_q;

  // PACKET FRAMING
  // last_seen holds the tlast of the beat before the one in the port register.
  logic last_seen_q;
  logic is_header;
  logic next_is_header;
  logic [3:0] header_type;
  logic [3:0] port_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen_q <= 1'b1;
    end else if (port_valid) begin
      last_seen_q <= port_last;
    end
  end

  assign is_header = port_valid && last_seen_q;
  assign next_is_header = port_valid ? port_last : last_seen_q;
  assign header_type = port_data[3:0];
  assign port_slot = {port_data[10:8], port_data[12]};

  // PACKET STATE
  localparam logic [1:0] KIND_DROP = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  logic [1:0] kind_q;
  logic [2:0] packet_lane_q;
  logic       packet_half_q;
  logic       packet_region_q;
  logic [8:0] word_q;    // 256 marks a packet past the end of the region

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_q <= KIND_DROP;
      packet_lane_q <= '0;
      packet_half_q <= 1'b0;
      packet_region_q <= 1'b0;
      word_q <= '0;
    end else if (is_header) begin
      if (header_type == PKT_DATA) begin
        kind_q <= KIND_DATA;
      end else if (header_type == PKT_CONFIG) begin
        kind_q <= KIND_CONFIG;
      end else begin
        kind_q <= KIND_DROP;
      end
      packet_lane_q <= port_data[10:8];
      packet_half_q <= port_data[12];
      packet_region_q <= port_data[16];
      word_q <= '0;
    end else if (port_valid && kind_q == KIND_DATA && !word_q[8]) begin
      word_q <= word_q + 9'd1;
    end
  end

  // DESCRIPTOR EVENTS
  logic payload;
  logic ends_data;

  assign payload = port_valid && !last_seen_q;
  assign ends_data = is_header ? (header_type == PKT_DATA) : (kind_q == KIND_DATA);

  assign header_data = is_header && header_type == PKT_DATA;
  assign header_slot = port_slot;
  assign header_region = port_data[16];
  assign data_last = port_valid && port_last && ends_data;
  assign data_last_slot = is_header ? port_slot : {packet_lane_q, packet_half_q};
  assign data_last_region = is_header ? port_data[16] : packet_region_q;
  assign config_last = payload && port_last && kind_q == KIND_CONFIG;

  // RECORD STAGE
  // The derived bounds save the dispatcher an adder: b >= 1 exactly when target >= B + 2^L, and
  // b > last bucket exactly when target >= B + ((last bucket + 1) << L).
  logic [31:0] field_base;
  logic [4:0]  field_width;
  logic [16:0] field_count;
  logic [15:0] field_last_bucket;
  logic [47:0] span;

  assign field_base = port_data[31:0];
  assign field_width = port_data[116:112];
  assign field_count = port_data[80:64];
  assign field_last_bucket = port_data[111:96];
  assign span = {31'd0, {1'b0, field_last_bucket} + 17'd1} << field_width;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= 1'b0;
      record_slot <= '0;
      record_tag <= '0;
      record_base <= '0;
      record_step <= '0;
      record_span <= '0;
      record_width <= '0;
      record_count <= '0;
      record_ok <= 1'b0;
      record_empty <= 1'b0;
    end else begin
      record_write <= payload && kind_q == KIND_CONFIG;
      if (payload && kind_q == KIND_CONFIG) begin
        record_slot <= {port_data[130:128], port_data[136]};
        record_tag <= port_data[55:32];
        record_base <= field_base;
        record_step <= 33'd1 << field_width;
        record_span <= span;
        record_width <= field_width;
        record_count <= field_count;
        record_ok <= port_data[120] && field_width <= 5'd24;
        record_empty <= field_count == '0;
      end
    end
  end

  // PAYLOAD WAITS
  logic data_wait_q;
  logic config_wait_q;
  logic data_wait_next;
  logic config_wait_next;
  logic [3:0] wait_slot;
  logic starts_payload;

  assign starts_payload = is_header && !port_last;
  assign wait_slot = {packet_lane_q, packet_half_q};
  assign data_wait_next = (starts_payload && header_type == PKT_DATA
                           && (slot_busy[port_slot] || port_lane[port_data[10:8]]))
                          || (data_wait_q && slot_busy[wait_slot]);
  assign config_wait_next = (starts_payload && header_type == PKT_CONFIG && armed)
                            || (config_wait_q && armed);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_wait_q <= 1'b0;
      config_wait_q <= 1'b0;
    end else begin
      data_wait_q <= data_wait_next;
      config_wait_q <= config_wait_next;
    end
  end

  // READY
  // Ready is a port register, so it looks at the beat being accepted at this edge. A header
  // drops it for one cycle so that its payload never arrives before the header is decoded,
  // and once headers are refused it falls exactly at the packet boundary.
  logic arriving;
  logic header_arriving;
  logic boundary_next;
  logic ready_next;

  assign arriving = ready_q && fill_tvalid;
  assign header_arriving = arriving && next_is_header;
  assign boundary_next = arriving ? fill_tlast : next_is_header;
  assign ready_next = lanes_up
                      && !data_wait_next
                      && !config_wait_next
                      && !header_arriving
                      && !(!headers_allowed && boundary_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // PARSE STAGE
  logic         write;
  logic [7:0]   parse_valid_q;
  logic         parse_half_q;
  logic         parse_region_q;
  logic [7:0]   parse_addr_q;
  logic         parse_last_q;
  logic [255:0] parse_data_q;

  assign write = payload && kind_q == KIND_DATA && !word_q[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_valid_q <= '0;
      parse_half_q <= 1'b0;
      parse_region_q <= 1'b0;
      parse_addr_q <= '0;
      parse_last_q <= 1'b0;
      parse_data_q <= '0;
    end else begin
      parse_valid_q <= write ? (8'd1 << packet_lane_q) : 8'd0;
      if (write) begin
        parse_half_q <= packet_half_q;
        parse_region_q <= packet_region_q;
        parse_addr_q <= word_q[7:0];
        parse_last_q <= port_last || word_q[7:0] == 8'hff;
        parse_data_q <= port_data;
      end
    end
  end

  // TRANSPORT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_half <= 1'b0;
      lane_region <= 1'b0;
      lane_addr <= '0;
      lane_last <= 1'b0;
      lane_data <= '0;
    end else begin
      lane_valid <= parse_valid_q;
      if (parse_valid_q != '0) begin
        lane_half <= parse_half_q;
        lane_region <= parse_region_q;
        lane_addr <= parse_addr_q;
        lane_last <= parse_last_q;
        lane_data <= parse_data_q;
      end
    end
  end

  assign idle = !port_valid && last_seen_q && parse_valid_q == '0 && lane_valid == '0
                && !record_write && !data_wait_q && !config_wait_q && !armed;

endmodule
