module rpe_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,

  output logic         init_busy,
  output logic [7:0]   init_index,
  output logic         enable,
  output logic [7:0]   generation,
  output logic [7:0]   timeout_limit,
  input  logic [7:0]   coarse_time,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic         fill_entry_valid,
  output logic [1:0]   fill_way,
  output logic [40:0]  fill_key,
  output logic [127:0] fill_data,

  input  logic         miss_push,
  input  logic [7:0]   miss_tag,
  input  logic [5:0]   miss_extent,
  input  logic [40:0]  miss_key,
  output logic [3:0]   miss_count,

  input  logic         event_hit,
  input  logic         event_miss,
  input  logic         event_header,
  input  logic         event_ack,
  input  logic         event_drop,
  input  logic         event_residue,
  input  logic         event_timeout,
  input  logic         event_completion
);

  localparam logic [31:0] BLOCK_ID = 32'h5952_5045;
  localparam logic [7:0] TIMEOUT_RESET = 8'd200;
  localparam logic [7:0] TIMEOUT_MAX = 8'd240;

  localparam logic [7:0] TYPE_WRITE = 8'h01;
  localparam logic [7:0] TYPE_READ = 8'h02;
  localparam logic [7:0] TYPE_FILL_KEY = 8'h04;
  localparam logic [7:0] TYPE_FILL_DATA0 = 8'h05;
  localparam logic [7:0] TYPE_FILL_DATA1 = 8'h06;
  localparam logic [7:0] TYPE_FILL_DATA2 = 8'h07;
  localparam logic [7:0] TYPE_RESPONSE = 8'h82;
  localparam logic [7:0] TYPE_MISS = 8'h84;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_TIME = 8'h05;

  // init sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_index <= '0;
    end else if (init_busy) begin
      init_index <= init_index + 8'd1;
      init_busy <= (init_index != 8'd255);
    end
  end

  // port register and skid
  logic        packet_valid;
  logic [63:0] packet;
  logic        skid_valid;
  logic [63:0] skid_packet;
  logic        accept;
  logic        packet_done;
  logic        packet_load;
  logic        skid_load;
  logic        skid_valid_next;

  assign accept = cfg_in_valid & cfg_in_ready;
  assign packet_load = ~packet_valid | packet_done;
  assign skid_load = accept & ~packet_load;
  assign skid_valid_next = skid_valid ? ~packet_load : skid_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
      skid_valid <= 1'b0;
      cfg_in_ready <= 1'b0;
    end else begin
      if (packet_load) begin
        packet_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      cfg_in_ready <= ~init_busy & ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_load & skid_valid) begin
      packet <= skid_packet;
    end else if (packet_load & accept) begin
      packet <= cfg_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_packet <= cfg_in_data;
    end
  end

  // decode
  logic [7:0]  packet_type;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        is_write;
  logic        is_read;
  logic        is_fill;
  logic        is_unknown;
  logic        response_space;

  assign packet_type = packet[63:56];
  assign address = packet[55:48];
  assign write_data = packet[15:0];
  assign is_write = (packet_type == TYPE_WRITE);
  assign is_read = (packet_type == TYPE_READ);
  assign is_fill = (packet_type == TYPE_FILL_KEY) | (packet_type == TYPE_FILL_DATA0)
                 | (packet_type == TYPE_FILL_DATA1) | (packet_type == TYPE_FILL_DATA2);
  assign is_unknown = ~is_write & ~is_read & ~is_fill;

  // packets are handled in order, so a read waits for room for its response and a fill packet for the previous fill
  assign packet_done = packet_valid & ~(is_read & ~response_space) & ~(is_fill & fill_valid);

  logic register_write;

  assign register_write = packet_done & is_write;

  // events are registered on entry because their sources are spread over the die
  logic [7:0] event_pulses;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_pulses <= '0;
    end else begin
      event_pulses <= {event_completion, event_timeout, event_residue, event_drop,
                       event_ack, event_header, event_miss, event_hit};
    end
  end

  // registers
  logic [7:0] epoch;
  logic       status_timeout;
  logic       status_drop;
  logic       status_miss;
  logic       status_cfg_error;
  // The B0 respin taps status_select, status_write and read_data, so all three are
  // kept under their names.
  (* keep *) logic status_select;
  (* keep *) logic status_write;

  assign status_select = (address == ADDRESS_STATUS);
  assign status_write = register_write & status_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      generation <= '0;
      timeout_limit <= TIMEOUT_RESET;
      epoch <= '0;
    end else if (register_write) begin
      if (address == ADDRESS_CONTROL) begin
        enable <= write_data[0];
        generation <= write_data[15:8];
      end
      if (address == ADDRESS_TIMEOUT) begin
        timeout_limit <= (write_data[7:0] > TIMEOUT_MAX) ? TIMEOUT_MAX : write_data[7:0];
      end
      if (address == ADDRESS_EPOCH) begin
        epoch <= write_data[7:0];
      end
    end
  end

  // write-one-to-clear, with an event in the same cycle winning
  always_ff @(posedge clk) begin
    if (reset) begin
      status_timeout <= 1'b0;
      status_drop <= 1'b0;
      status_miss <= 1'b0;
      status_cfg_error <= 1'b0;
    end else begin
      status_timeout <= event_pulses[6] | (status_timeout & ~(status_write & write_data[0]));
      status_drop <= event_pulses[4] | (status_drop & ~(status_write & write_data[1]));
      status_miss <= event_pulses[1] | (status_miss & ~(status_write & write_data[3]));
      status_cfg_error <= (packet_done & is_unknown) | (status_cfg_error & ~(status_write & write_data[4]));
    end
  end

  // counters, 0x08 to 0x0F in the order of event_pulses
  logic [7:0][31:0] counters;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (reset) begin
        counters[i] <= '0;
      end else if (event_pulses[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

  // read data
  (* keep *) logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (address[7:3] == 5'b00001) begin
      read_data = counters[address[2:0]];
    end else if (address == ADDRESS_ID) begin
      read_data = BLOCK_ID;
    end else if (address == ADDRESS_CONTROL) begin
      read_data = {16'b0, generation, 7'b0, enable};
    end else if (address == ADDRESS_TIMEOUT) begin
      read_data = {24'b0, timeout_limit};
    end else if (address == ADDRESS_EPOCH) begin
      read_data = {24'b0, epoch};
    end else if (status_select) begin
      read_data = {27'b0, status_cfg_error, status_miss, 1'b0, status_drop, status_timeout};
    end else if (address == ADDRESS_TIME) begin
      read_data = {24'b0, coarse_time};
    end
  end

  // read responses, two entries in order: {address, read tag, data}
  logic [1:0]       response_count;
  logic [1:0][55:0] responses;
  logic             response_push;
  logic             response_pop;
  logic [55:0]      response_word;

  assign response_space = (response_count != 2'd2);
  assign response_push = packet_done & is_read;
  assign response_word = {address, packet[47:32], read_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      response_count <= '0;
    end else begin
      response_count <= response_count + 2'(response_push) - 2'(response_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (response_pop) begin
      responses[0] <= (response_count == 2'd2) ? responses[1] : response_word;
    end else if (response_push & (response_count == 2'd0)) begin
      responses[0] <= response_word;
    end
  end

  always_ff @(posedge clk) begin
    if (response_push & (response_count - 2'(response_pop) == 2'd1)) begin
      responses[1] <= response_word;
    end
  end

  // fill assembly: the last key stays for data packets that come without one
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= (fill_valid & ~fill_ready) | (packet_done & (packet_type == TYPE_FILL_DATA2));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_entry_valid <= 1'b0;
      fill_way <= '0;
      fill_key <= '0;
    end else if (packet_done & (packet_type == TYPE_FILL_KEY)) begin
      fill_entry_valid <= packet[55];
      fill_way <= packet[49:48];
      fill_key <= packet[40:0];
    end
  end

  always_ff @(posedge clk) begin
    if (packet_done & (packet_type == TYPE_FILL_DATA0)) begin
      fill_data[47:0] <= packet[47:0];
    end
    if (packet_done & (packet_type == TYPE_FILL_DATA1)) begin
      fill_data[95:48] <= packet[47:0];
    end
    if (packet_done & (packet_type == TYPE_FILL_DATA2)) begin
      fill_data[127:96] <= packet[31:0];
    end
  end

  // miss queue: {write tag, extent, key}
  logic [7:0][54:0] miss_entries;
  logic [2:0]       miss_write;
  logic [2:0]       miss_read;
  logic             miss_pop;

  for (genvar i = 0; i < 8; i++) begin : gen_miss
    logic entry_clk;

    rpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (miss_push & (miss_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [54:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {miss_tag, miss_extent, miss_key};
    end

    assign miss_entries[i] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_write <= '0;
      miss_read <= '0;
      miss_count <= '0;
    end else begin
      miss_write <= miss_write + 3'(miss_push);
      miss_read <= miss_read + 3'(miss_pop);
      miss_count <= miss_count + 4'(miss_push) - 4'(miss_pop);
    end
  end

  // cfg_out: responses and miss requests take turns
  logic        out_free;
  logic        response_available;
  logic        miss_available;
  logic        choose_response;
  logic        prefer_response;
  logic [54:0] miss_head;

  assign out_free = ~cfg_out_valid | cfg_out_ready;
  assign response_available = (response_count != 2'd0);
  assign miss_available = (miss_count != 4'd0);
  assign choose_response = response_available & (~miss_available | prefer_response);
  assign response_pop = out_free & choose_response;
  assign miss_pop = out_free & miss_available & ~choose_response;
  assign miss_head = miss_entries[miss_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
      prefer_response <= 1'b0;
    end else begin
      cfg_out_valid <= response_pop | miss_pop | ~out_free;
      if (response_pop | miss_pop) begin
        prefer_response <= miss_pop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_pop) begin
      cfg_out_data <= {TYPE_RESPONSE, responses[0]};
    end else if (miss_pop) begin
      cfg_out_data <= {TYPE_MISS, miss_head[54:47], miss_head[46:41], 1'b0, miss_head[40:0]};
    end
  end

endmodule
