module rpe_join_tracker #(
  parameter int JOIN_ENTRIES = 208
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       alloc_valid,
  input  logic [7:0] alloc_tag,

  input  logic       increment_valid,
  input  logic [7:0] increment_tag,
  input  logic [1:0] increment_count,
  input  logic       increment_last,
  input  logic       increment_miss,

  input  logic       decrement_valid,
  input  logic [7:0] decrement_tag,
  input  logic       decrement_timeout,

  output logic       done_valid,
  input  logic       done_ready,
  output logic [7:0] done_tag,
  output logic [1:0] done_status
);

  // a write has at most 33 extents of 3 replicas, so 99 messages
  localparam int PENDING_BITS = 7;
  localparam int WORD_BITS = PENDING_BITS + 4;

  typedef struct packed {
    logic                    active;
    logic                    issue_done;
    logic                    miss;
    logic                    timeout;
    logic [PENDING_BITS-1:0] pending;
  } entry_t;

  localparam entry_t ENTRY_ALLOCATED = '{active: 1'b1, default: '0};

  entry_t [JOIN_ENTRIES-1:0] entries;
  logic   [JOIN_ENTRIES-1:0] waiting;

  // Index registers. Both updates are registered here as one-hot vectors beside the
  // entries, so that no tag decode sits in the update loop. The decrement register is
  // the A-MAT output register of the return path.
  logic                    increment_hold;
  logic [7:0]              increment_index;
  logic [JOIN_ENTRIES-1:0] increment_select;
  logic [1:0]              increment_amount;
  logic                    increment_ends;
  logic                    increment_missed;
  logic                    decrement_hold;
  logic [7:0]              decrement_index;
  logic [JOIN_ENTRIES-1:0] decrement_select;
  logic                    decrement_expired;

  always_ff @(posedge clk) begin
    if (reset) begin
      increment_hold <= 1'b0;
      decrement_hold <= 1'b0;
      increment_select <= '0;
      decrement_select <= '0;
    end else begin
      increment_hold <= increment_valid;
      decrement_hold <= decrement_valid;
      for (int e = 0; e < JOIN_ENTRIES; e++) begin
        increment_select[e] <= increment_valid & (increment_tag == 8'(e));
        decrement_select[e] <= decrement_valid & (decrement_tag == 8'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    increment_index <= increment_tag;
    increment_amount <= increment_count;
    increment_ends <= increment_last;
    increment_missed <= increment_miss;
    decrement_index <= decrement_tag;
    decrement_expired <= decrement_timeout;
  end

  // read both updated entries as an OR over the one-hot selects
  logic [WORD_BITS-1:0][JOIN_ENTRIES-1:0] columns;
  entry_t                                 increment_entry;
  entry_t                                 decrement_entry;

  always_comb begin
    for (int b = 0; b < WORD_BITS; b++) begin
      for (int e = 0; e < JOIN_ENTRIES; e++) begin
        columns[b][e] = entries[e][b];
      end
    end
    for (int b = 0; b < WORD_BITS; b++) begin
      increment_entry[b] = |(columns[b] & increment_select);
      decrement_entry[b] = |(columns[b] & decrement_select);
    end
  end

  // An increment and a decrement of one entry merge into the increment's update, whose
  // change to the count is then one of -1 to 3.
  logic       merged;
  logic [2:0] change;

  assign merged = increment_hold & decrement_hold & (increment_index == decrement_index);
  assign change = 3'(increment_amount) - 3'(merged);

  // Both zero tests work on the count as read, not on the adder outputs, to keep the
  // completion request short. A count can reach zero only by a change of 0 from 0 or
  // of -1 from 1.
  logic increment_upper_zero;
  logic decrement_upper_zero;
  logic increment_zero;
  logic decrement_zero;

  assign increment_upper_zero = (increment_entry.pending[PENDING_BITS-1:1] == '0);
  assign decrement_upper_zero = (decrement_entry.pending[PENDING_BITS-1:1] == '0);
  assign increment_zero = increment_upper_zero & (((change == 3'd0) & ~increment_entry.pending[0])
                        | ((change == 3'b111) & increment_entry.pending[0]));
  assign decrement_zero = decrement_upper_zero & decrement_entry.pending[0];

  // done candidates
  logic increment_done;
  logic decrement_done;

  assign increment_done = increment_hold & increment_entry.active & (increment_entry.issue_done | increment_ends) & increment_zero;
  assign decrement_done = decrement_hold & ~merged & decrement_entry.active & decrement_entry.issue_done & decrement_zero;

  // new words
  entry_t increment_next;
  entry_t decrement_next;

  always_comb begin
    increment_next.active = ~increment_done;
    increment_next.issue_done = increment_entry.issue_done | increment_ends;
    increment_next.miss = increment_entry.miss | increment_missed;
    increment_next.timeout = increment_entry.timeout | (merged & decrement_expired);
    increment_next.pending = increment_entry.pending + {{(PENDING_BITS-3){change[2]}}, change};
  end

  always_comb begin
    decrement_next.active = ~decrement_done;
    decrement_next.issue_done = decrement_entry.issue_done;
    decrement_next.miss = decrement_entry.miss;
    decrement_next.timeout = decrement_entry.timeout | decrement_expired;
    decrement_next.pending = decrement_entry.pending - PENDING_BITS'(1);
  end

  // completion requests, a waiting entry first, then a decrement, then an increment
  logic       backlog_valid;
  logic [7:0] backlog_tag;
  logic [1:0] backlog_status;
  logic       decrement_direct;
  logic       increment_direct;
  logic       decrement_wait;
  logic       increment_wait;

  assign backlog_status = {entries[backlog_tag].miss, entries[backlog_tag].timeout};
  assign decrement_direct = ~backlog_valid & decrement_done;
  assign increment_direct = ~backlog_valid & ~decrement_done & increment_done;
  assign decrement_wait = decrement_done & ~(decrement_direct & done_ready);
  assign increment_wait = increment_done & ~(increment_direct & done_ready);

  assign done_valid = backlog_valid | decrement_done | increment_done;

  always_comb begin
    if (backlog_valid) begin
      done_tag = backlog_tag;
      done_status = backlog_status;
    end else if (decrement_done) begin
      done_tag = decrement_index;
      done_status = {decrement_next.miss, decrement_next.timeout};
    end else begin
      done_tag = increment_index;
      done_status = {increment_next.miss, increment_next.timeout};
    end
  end

  // The backlog takes the first waiting entry after the one last loaded, with wrap, and
  // finds it from registers outside the update loop. New writes take the lowest free tags,
  // so a search from tag 0 would pass a high waiting tag for as long as they come.
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  logic [255:0]     waiting_all;
  logic [15:0]      group_any;
  logic [15:0][3:0] group_lowest;
  logic             waiting_any;
  logic [3:0]       last_group;
  logic [3:0]       last_index;
  logic [15:0]      last_group_bits;
  logic [15:0]      later_in_group;
  logic [15:0]      later_groups;
  logic [3:0]       first_group;
  logic [3:0]       later_group;
  logic [7:0]       next_waiting;
  logic             backlog_load;

  assign waiting_all = 256'(waiting);

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |waiting_all[16*g +: 16];
      group_lowest[g] = lowest_set(waiting_all[16*g +: 16]);
    end
  end

  assign waiting_any = |group_any;
  assign last_group = backlog_tag[7:4];
  assign last_index = backlog_tag[3:0];
  assign last_group_bits = waiting_all[16*last_group +: 16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      later_in_group[i] = last_group_bits[i] & (4'(i) > last_index);
      later_groups[i] = group_any[i] & (4'(i) > last_group);
    end
  end

  assign first_group = lowest_set(group_any);
  assign later_group = lowest_set(later_groups);

  always_comb begin
    if (|later_in_group) begin
      next_waiting = {last_group, lowest_set(later_in_group)};
    end else if (|later_groups) begin
      next_waiting = {later_group, group_lowest[later_group]};
    end else begin
      next_waiting = {first_group, group_lowest[first_group]};
    end
  end

  assign backlog_load = ~backlog_valid | done_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      backlog_valid <= 1'b0;
    end else if (backlog_load) begin
      backlog_valid <= waiting_any;
    end
  end

  always_ff @(posedge clk) begin
    if (backlog_load) begin
      backlog_tag <= next_waiting;
    end
  end

  // entries
  for (genvar e = 0; e < JOIN_ENTRIES; e++) begin : gen_entry
    logic   alloc_hit;
    logic   gated_clk;
    entry_t word;

    assign alloc_hit = alloc_valid & (alloc_tag == 8'(e));

    // the word is clocked only when one of the three updates names the entry
    rpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (alloc_hit | increment_select[e] | decrement_select[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (alloc_hit) begin
        word <= ENTRY_ALLOCATED;
      end else if (increment_select[e]) begin
        word <= increment_next;
      end else begin
        word <= decrement_next;
      end
    end

    assign entries[e] = word;

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting[e] <= 1'b0;
      end else if ((increment_select[e] & increment_wait) | (decrement_select[e] & decrement_wait)) begin
        waiting[e] <= 1'b1;
      end else if (backlog_load & (next_waiting == 8'(e))) begin
        waiting[e] <= 1'b0;
      end
    end
  end

endmodule
