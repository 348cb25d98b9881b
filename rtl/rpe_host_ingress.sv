module rpe_host_ingress #(
  parameter int JOIN_ENTRIES = 208
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_busy,
  input  logic         enable,

  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [127:0] host_desc_data,

  output logic         alloc_valid,
  output logic [7:0]   alloc_tag,
  input  logic         release_valid,
  input  logic [7:0]   release_tag,

  output logic         context_write_valid,
  output logic [7:0]   context_write_tag,
  output logic [127:0] context_write_data,
  input  logic         context_hold_full,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [7:0]   write_tag,
  output logic [127:0] write_descriptor
);

  localparam int LEVELS = $clog2(JOIN_ENTRIES);

  logic                    ready_q;
  logic                    accept;
  logic                    held_valid;
  logic                    held_valid_next;
  logic                    accepted_q;
  logic [7:0]              held_tag;
  logic [127:0]            held_descriptor;
  logic                    descriptor_clk;
  logic [JOIN_ENTRIES-1:0] free_tags;
  logic [JOIN_ENTRIES-1:0] prefix_free [LEVELS+1];
  logic [JOIN_ENTRIES-1:0] lower_free;
  logic [JOIN_ENTRIES-1:0] first_free;
  logic [7:0]              first_free_tag;

  assign accept = host_desc_valid & ready_q;

  // first free tag
  // the prefix OR is written as a Sklansky tree, so its depth is log2 of the entries.
  always_comb begin
    prefix_free[0] = free_tags;
    for (int level = 0; level < LEVELS; level++) begin
      prefix_free[level+1] = prefix_free[level];
      for (int i = 0; i < JOIN_ENTRIES; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix_free[level+1][i] = prefix_free[level][i] | prefix_free[level][((i >> level) << level) - 1];
        end
      end
    end
  end

  assign lower_free = {prefix_free[LEVELS][JOIN_ENTRIES-2:0], 1'b0};

  assign first_free = free_tags & ~lower_free;

  always_comb begin
    first_free_tag = '0;
    for (int i = 0; i < JOIN_ENTRIES; i++) begin
      if (first_free[i]) begin
        first_free_tag = first_free_tag | 8'(i);
      end
    end
  end

  // free tag vector
  always_ff @(posedge clk) begin
    if (reset) begin
      free_tags <= '1;
    end else begin
      for (int i = 0; i < JOIN_ENTRIES; i++) begin
        if (accept && first_free[i]) begin
          free_tags[i] <= 1'b0;
        end else if (release_valid && release_tag == 8'(i)) begin
          free_tags[i] <= 1'b1;
        end
      end
    end
  end

  // descriptor register
  rpe_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    held_descriptor <= host_desc_data;
    held_tag        <= first_free_tag;
  end

  assign held_valid_next = accept | (held_valid & ~write_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      accepted_q <= accept;
    end
  end

  // ready for the next cycle
  // ready stays low while the descriptor register is occupied, because the splitter's take is
  // not known a cycle ahead. A descriptor is therefore accepted at most every second cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~init_busy & enable & ~context_hold_full & ~held_valid_next & ((|free_tags) | release_valid);
    end
  end

  assign host_desc_ready = ready_q;

  // tracker allocation and host context
  assign alloc_valid         = accepted_q;
  assign alloc_tag           = held_tag;
  assign context_write_valid = accepted_q;
  assign context_write_tag   = held_tag;
  assign context_write_data  = held_descriptor;

  // descriptor to the splitter
  assign write_valid      = held_valid;
  assign write_tag        = held_tag;
  assign write_descriptor = held_descriptor;

endmodule
