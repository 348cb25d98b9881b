module yelm_rpe #(
  parameter int JOIN_ENTRIES = 208
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,

  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [127:0] host_desc_data,

  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [63:0]  host_cpl_data,

  output logic         rep_valid,
  output logic [255:0] rep_data,
  input  logic         rep_credit,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [127:0] ack_data,

  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic [63:0]  cfg_in_data,

  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic [63:0]  cfg_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_BITS = 8;

  // resets
  logic reset;
  logic ref_reset;

  rpe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  rpe_reset_sync u_ref_reset_sync (
    .clk       (ref_clk),
    .rst_n     (ref_rst_n),
    .test_mode (test_mode),
    .reset     (ref_reset)
  );

  // coarse time
  logic [7:0] coarse_time;

  rpe_timer u_timer (
    .clk         (clk),
    .reset       (reset),
    .ref_clk     (ref_clk),
    .ref_reset   (ref_reset),
    .coarse_time (coarse_time)
  );

  // configuration and status
  logic         init_busy;
  logic [7:0]   init_index;
  logic         enable;
  logic [7:0]   generation;
  logic [7:0]   timeout_limit;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_entry_valid;
  logic [1:0]   fill_way;
  logic [40:0]  fill_key;
  logic [127:0] fill_data;
  logic         miss_push;
  logic [7:0]   miss_tag;
  logic [5:0]   miss_extent;
  logic [40:0]  miss_key;
  logic [3:0]   miss_count;
  logic         event_hit;
  logic         event_miss;
  logic         event_header;
  logic         event_ack;
  logic         event_drop;
  logic         event_residue;
  logic         event_timeout;
  logic         event_completion;

  rpe_config u_config (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .init_busy        (init_busy),
    .init_index       (init_index),
    .enable           (enable),
    .generation       (generation),
    .timeout_limit    (timeout_limit),
    .coarse_time      (coarse_time),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_entry_valid (fill_entry_valid),
    .fill_way         (fill_way),
    .fill_key         (fill_key),
    .fill_data        (fill_data),
    .miss_push        (miss_push),
    .miss_tag         (miss_tag),
    .miss_extent      (miss_extent),
    .miss_key         (miss_key),
    .miss_count       (miss_count),
    .event_hit        (event_hit),
    .event_miss       (event_miss),
    .event_header     (event_header),
    .event_ack        (event_ack),
    .event_drop       (event_drop),
    .event_residue    (event_residue),
    .event_timeout    (event_timeout),
    .event_completion (event_completion)
  );

  // host ingress
  logic                alloc_valid;
  logic [TAG_BITS-1:0] alloc_tag;
  logic                release_valid;
  logic [TAG_BITS-1:0] release_tag;
  logic                context_write_valid;
  logic [TAG_BITS-1:0] context_write_tag;
  logic [127:0]        context_write_data;
  logic                context_hold_full;
  logic                write_valid;
  logic                write_ready;
  logic [TAG_BITS-1:0] write_tag;
  logic [127:0]        write_descriptor;

  rpe_host_ingress #(
    .JOIN_ENTRIES (JOIN_ENTRIES)
  ) u_host_ingress (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .enable              (enable),
    .host_desc_valid     (host_desc_valid),
    .host_desc_ready     (host_desc_ready),
    .host_desc_data      (host_desc_data),
    .alloc_valid         (alloc_valid),
    .alloc_tag           (alloc_tag),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .context_write_valid (context_write_valid),
    .context_write_tag   (context_write_tag),
    .context_write_data  (context_write_data),
    .context_hold_full   (context_hold_full),
    .write_valid         (write_valid),
    .write_ready         (write_ready),
    .write_tag           (write_tag),
    .write_descriptor    (write_descriptor)
  );

  // extent splitter
  logic        lookup_valid;
  logic [40:0] lookup_key;
  logic [56:0] lookup_extent;
  logic        lookup_hold;
  logic [3:0]  extent_count;

  rpe_extent_splitter u_extent_splitter (
    .clk              (clk),
    .reset            (reset),
    .write_valid      (write_valid),
    .write_ready      (write_ready),
    .write_tag        (write_tag),
    .write_descriptor (write_descriptor),
    .lookup_hold      (lookup_hold),
    .extent_count     (extent_count),
    .miss_count       (miss_count),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_extent    (lookup_extent)
  );

  // map cache
  logic         compare_valid;
  logic         compare_hit;
  logic [126:0] compare_entry;
  logic [40:0]  compare_key;
  logic [56:0]  compare_extent;

  rpe_map_cache u_map_cache (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_index       (init_index),
    .lookup_valid     (lookup_valid),
    .lookup_key       (lookup_key),
    .lookup_extent    (lookup_extent),
    .lookup_hold      (lookup_hold),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_entry_valid (fill_entry_valid),
    .fill_way         (fill_way),
    .fill_key         (fill_key),
    .fill_data        (fill_data),
    .compare_valid    (compare_valid),
    .compare_hit      (compare_hit),
    .compare_entry    (compare_entry),
    .compare_key      (compare_key),
    .compare_extent   (compare_extent)
  );

  // remap, tracker increment and extent queue
  logic                increment_valid;
  logic [TAG_BITS-1:0] increment_tag;
  logic [1:0]          increment_count;
  logic                increment_last;
  logic                increment_miss;
  logic                extent_valid;
  logic                extent_ready;
  logic [222:0]        extent_data;

  rpe_remap u_remap (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .compare_valid   (compare_valid),
    .compare_hit     (compare_hit),
    .compare_entry   (compare_entry),
    .compare_key     (compare_key),
    .compare_extent  (compare_extent),
    .increment_valid (increment_valid),
    .increment_tag   (increment_tag),
    .increment_count (increment_count),
    .increment_last  (increment_last),
    .increment_miss  (increment_miss),
    .miss_push       (miss_push),
    .miss_tag        (miss_tag),
    .miss_extent     (miss_extent),
    .miss_key        (miss_key),
    .event_hit       (event_hit),
    .event_miss      (event_miss),
    .extent_valid    (extent_valid),
    .extent_ready    (extent_ready),
    .extent_data     (extent_data),
    .extent_count    (extent_count)
  );

  // message builder
  logic         table_alloc_ready;
  logic [9:0]   table_alloc_id;
  logic [8:0]   table_alloc_lap;
  logic         table_alloc_take;
  logic         table_write_valid;
  logic [9:0]   table_write_id;
  logic [31:0]  table_write_entry;
  logic [3:0]   table_queue_full;
  logic         header_ahead;
  logic [255:0] header_data;
  logic [6:0]   fifo_free;

  rpe_message_builder u_message_builder (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .init_busy         (init_busy),
    .init_index        (init_index),
    .generation        (generation),
    .coarse_time       (coarse_time),
    .extent_valid      (extent_valid),
    .extent_ready      (extent_ready),
    .extent_data       (extent_data),
    .table_alloc_ready (table_alloc_ready),
    .table_alloc_id    (table_alloc_id),
    .table_alloc_lap   (table_alloc_lap),
    .table_alloc_take  (table_alloc_take),
    .table_write_valid (table_write_valid),
    .table_write_id    (table_write_id),
    .table_write_entry (table_write_entry),
    .table_queue_full  (table_queue_full),
    .fifo_free         (fifo_free),
    .header_ahead      (header_ahead),
    .header_data       (header_data)
  );

  // egress FIFO and replica port
  rpe_egress_fifo u_egress_fifo (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .init_busy    (init_busy),
    .header_ahead (header_ahead),
    .header_data  (header_data),
    .fifo_free    (fifo_free),
    .rep_valid    (rep_valid),
    .rep_data     (rep_data),
    .rep_credit   (rep_credit),
    .event_header (event_header)
  );

  // acknowledgment ingress
  logic       ack_in_valid;
  logic [9:0] ack_in_id;
  logic [8:0] ack_in_lap;
  logic [6:0] ack_in_node;
  logic [7:0] ack_in_generation;
  logic       ack_in_stall;
  logic       ack_read_valid;
  logic       ack_read_intact;

  rpe_ack_ingress u_ack_ingress (
    .clk               (clk),
    .reset             (reset),
    .init_busy         (init_busy),
    .ack_valid         (ack_valid),
    .ack_ready         (ack_ready),
    .ack_data          (ack_data),
    .ack_in_stall      (ack_in_stall),
    .ack_in_valid      (ack_in_valid),
    .ack_in_id         (ack_in_id),
    .ack_in_lap        (ack_in_lap),
    .ack_in_node       (ack_in_node),
    .ack_in_generation (ack_in_generation),
    .ack_read_valid    (ack_read_valid),
    .ack_read_intact   (ack_read_intact),
    .event_residue     (event_residue)
  );

  // replica table
  logic                decrement_valid;
  logic [TAG_BITS-1:0] decrement_tag;
  logic                decrement_timeout;

  rpe_replica_table u_replica_table (
    .clk               (clk),
    .reset             (reset),
    .generation        (generation),
    .timeout_limit     (timeout_limit),
    .coarse_time       (coarse_time),
    .table_alloc_ready (table_alloc_ready),
    .table_alloc_id    (table_alloc_id),
    .table_alloc_lap   (table_alloc_lap),
    .table_alloc_take  (table_alloc_take),
    .table_write_valid (table_write_valid),
    .table_write_id    (table_write_id),
    .table_write_entry (table_write_entry),
    .table_queue_full  (table_queue_full),
    .ack_in_valid      (ack_in_valid),
    .ack_in_id         (ack_in_id),
    .ack_in_lap        (ack_in_lap),
    .ack_in_node       (ack_in_node),
    .ack_in_generation (ack_in_generation),
    .ack_in_stall      (ack_in_stall),
    .ack_read_valid    (ack_read_valid),
    .ack_read_intact   (ack_read_intact),
    .decrement_valid   (decrement_valid),
    .decrement_tag     (decrement_tag),
    .decrement_timeout (decrement_timeout),
    .event_ack         (event_ack),
    .event_drop        (event_drop),
    .event_timeout     (event_timeout)
  );

  // join tracker
  logic                done_valid;
  logic                done_ready;
  logic [TAG_BITS-1:0] done_tag;
  logic [1:0]          done_status;

  rpe_join_tracker #(
    .JOIN_ENTRIES (JOIN_ENTRIES)
  ) u_join_tracker (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .increment_valid   (increment_valid),
    .increment_tag     (increment_tag),
    .increment_count   (increment_count),
    .increment_last    (increment_last),
    .increment_miss    (increment_miss),
    .decrement_valid   (decrement_valid),
    .decrement_tag     (decrement_tag),
    .decrement_timeout (decrement_timeout),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_tag          (done_tag),
    .done_status       (done_status)
  );

  // completion and host context
  rpe_completion u_completion (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .context_write_valid (context_write_valid),
    .context_write_tag   (context_write_tag),
    .context_write_data  (context_write_data),
    .context_hold_full   (context_hold_full),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_tag            (done_tag),
    .done_status         (done_status),
    .release_valid       (release_valid),
    .release_tag         (release_tag),
    .host_cpl_valid      (host_cpl_valid),
    .host_cpl_ready      (host_cpl_ready),
    .host_cpl_data       (host_cpl_data),
    .event_completion    (event_completion)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
