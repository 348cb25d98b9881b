module yelm_rpe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import yelm_rpe_tb_pkg::*;

  localparam int SLOTS = 1024;
  localparam int EXTENTS = 33;
  localparam int MESSAGES = 99;
  localparam int RING = 1024;
  localparam int WRITE_TAGS = 208;
  localparam int HOLD_FIRST_CHUNK = 16;
  localparam int HISTORY = 16;
  localparam int CHOICES = 8;
  localparam int FILL_LATENCY = 24;
  localparam int SWEEP_MIN = 256;
  localparam int SWEEP_MAX = 270;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int EVENT_LATENCY = 16;
  localparam int MEET_FIRST = -4;
  localparam int MEET_LAST = 12;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_MODEL = 1;
  localparam int CHECK_VALUE = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_ONCE = 4;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_WITHHOLD = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_HOLD_HIGH = 3;
  localparam int CREDIT_GRANT = 4;

  localparam int PHASE_OFF = 0;
  localparam int PHASE_RESET = 1;
  localparam int PHASE_SWEEP = 2;
  localparam int PHASE_ACTIVE = 3;

  // ports
  logic         clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ref_rst_n = 1'b1;
  logic         host_desc_valid = 1'b0;
  logic         host_desc_ready;
  logic [127:0] host_desc_data = '0;
  logic         host_cpl_valid;
  logic         host_cpl_ready = 1'b0;
  logic [63:0]  host_cpl_data;
  logic         rep_valid;
  logic [255:0] rep_data;
  logic         rep_credit = 1'b0;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [127:0] ack_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [63:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b0;
  logic [63:0]  cfg_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  yelm_rpe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ref_clk         (ref_clk),
    .ref_rst_n       (ref_rst_n),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .rep_valid       (rep_valid),
    .rep_data        (rep_data),
    .rep_credit      (rep_credit),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_data        (ack_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run control
  string  test_name = "workload";
  string  stepping_name = "a0";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  bit     seeded = 1'b0;
  longint trace_from = -1;
  longint trace_to = -1;
  bit     garbage = 1'b0;
  int     traffic_left = 0;
  int     traffic_gap = 0;
  longint traffic_next = 0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // clocks
  real     clk_period = 1.111;
  real     cycles_per_us = 900.09;
  realtime clk_high_time = 0.556;
  // times of the last rising edges, for drivers of the asynchronous inputs
  realtime clk_rise_last = 0;
  realtime ref_rise_last = 0;
  realtime clk_low_time = 0.555;

  // register model
  logic [7:0]  generation = '0;
  logic [7:0]  generation_before = '0;
  logic [7:0]  generation_retired = '0;
  longint      generation_cycle = 0;
  bit          enable = 1'b0;
  longint      enable_cycle = 0;
  int          timeout_ticks = 200;
  longint      timeout_cycle = 0;
  logic [31:0] epoch_word = '0;
  bit          stepping_b0 = 1'b0;
  bit          stepping_b1 = 1'b0;
  int          epoch_mix = 0;
  logic [7:0]  epoch_value [$];
  longint      epoch_written [$];
  longint      epoch_settled [$];
  longint      residue_seen_cycle = -1000;
  longint      residue_clear_cycle = -1000;
  bit          residue_clear_open = 1'b0;
  logic [4:0]  status_probe = '0;
  int          status_probes = 0;
  longint      cfg_last_accept = 0;
  logic [4:0]  status_set = '0;
  logic [4:0]  status_maybe = '0;
  logic [31:0] count_hit = '0;
  logic [31:0] count_miss = '0;
  logic [31:0] count_header = '0;
  logic [31:0] count_ack = '0;
  logic [31:0] count_drop = '0;
  logic [31:0] count_residue = '0;
  logic [31:0] count_timeout = '0;
  logic [31:0] count_completion = '0;
  int          count_open = 0;

  // fill assembly
  logic [40:0]  fill_key = '0;
  logic [1:0]   fill_way = '0;
  bit           fill_valid = 1'b0;
  logic [127:0] fill_bits = '0;

  // map history, newest state last
  int          history_count [256];
  longint      history_cycle [256][HISTORY];
  bit          history_valid [256][HISTORY][4];
  logic [32:0] history_tag [256][HISTORY][4];
  entry_t      history_data [256][HISTORY][4];

  // writes
  int          active_slots [$];
  int          cookie_slot [logic [47:0]];
  bit          write_used [SLOTS];
  descriptor_t write_desc [SLOTS];
  longint      write_accept [SLOTS];
  int          write_tag [SLOTS];
  int          write_extents [SLOTS];
  int          write_header_extent [SLOTS];
  int          write_header_replica [SLOTS];
  int          write_miss_extent [SLOTS];
  // miss requests not yet given to a write, oldest first (see resolve_misses)
  int          miss_wait_tag [$];
  int          miss_wait_extent [$];
  logic [40:0] miss_wait_key [$];
  longint      miss_wait_cycle [$];
  int          write_open [SLOTS];
  int          write_expired [SLOTS];
  int          write_races [SLOTS];
  longint      write_race_due [SLOTS];
  int          write_messages [SLOTS];
  int          write_msg_id [SLOTS][MESSAGES];
  logic [8:0]  write_msg_lap [SLOTS][MESSAGES];
  bit          write_done [SLOTS];
  bit          write_done_miss [SLOTS];
  longint      write_last_ack [SLOTS];
  longint      write_first_header [SLOTS];
  bit          write_measure [SLOTS];
  bit          write_no_deadline [SLOTS];
  int          write_ref_pulses [SLOTS];
  logic [39:0] extent_first [SLOTS][EXTENTS];
  logic [15:0] extent_length [SLOTS][EXTENTS];
  logic [28:0] extent_chunk [SLOTS][EXTENTS];
  logic [39:0] extent_offset [SLOTS][EXTENTS];
  bit          extent_known [SLOTS][EXTENTS];
  bit          extent_header_seen [SLOTS][EXTENTS];
  bit          extent_miss_seen [SLOTS][EXTENTS];
  int          choice_count [SLOTS][EXTENTS];
  bit          choice_hit [SLOTS][EXTENTS][CHOICES];
  entry_t      choice_entry [SLOTS][EXTENTS][CHOICES];
  bit          choice_ok [SLOTS][EXTENTS][CHOICES];
  int          next_slot = 0;
  int          cookies_done [logic [47:0]];
  bit          cookies_timeout [logic [47:0]];

  // scratch choices of one extent
  int          scratch_count = 0;
  bit          scratch_hit [CHOICES];
  entry_t      scratch_entry [CHOICES];
  bit          scratch_ok [CHOICES];

  // replica table entries
  bit          entry_live [RING];
  logic [8:0]  entry_lap [RING];
  logic [6:0]  entry_node [RING];
  int          entry_slot [RING];
  longint      entry_built [RING];
  longint      entry_left [RING];
  longint      entry_freed [RING];
  int          entry_timeout [RING];
  int          entry_pulses [RING];
  bit          entry_no_deadline [RING];
  int          ring_previous = RING - 1;
  logic [8:0]  lap_previous = 9'd511;
  longint      ring_previous_accept = 0;
  // live entries that the allocator passed before the last header
  int          ring_skipped = 0;
  int          ring_skipped_new_lap = 0;
  bit          ring_wrapped = 1'b0;
  logic [8:0]  entry_passed_lap [RING];
  longint      entry_passed_cycle [RING];

  // sequence numbers and credits
  logic [63:0] sequence_next [128];
  int          credit_balance = 0;
  longint      headers_since_reset = 0;
  longint      credits_since_reset = 0;

  // read responses
  logic [7:0]  read_address [$];
  logic [15:0] read_tag [$];
  int          read_check [$];
  logic [31:0] read_expect [$];
  realtime     read_time [$];
  longint      read_cycle [$];
  logic [4:0]  read_status_maybe [$];

  // coarse time
  realtime     rst_release_time = 0;
  realtime     segment_start [$];
  realtime     segment_end [$];
  int          ref_pulses = 0;
  realtime     tick_seen = 0;
  int          ticks_seen = 0;
  bit          time_known = 1'b0;
  logic [7:0]  time_last = '0;

  // state of the ports
  int          phase = PHASE_OFF;
  int          reset_edges = 0;
  int          sweep_edges = 0;
  int          sweep_measured = -1;
  int          resets_seen = 0;
  bit          cpl_held = 1'b0;
  logic [63:0] cpl_held_data = '0;
  bit          cfg_out_held = 1'b0;
  logic [63:0] cfg_out_held_data = '0;

  // measurement
  bit          measure_latency = 1'b0;
  int          hit_latency_worst = -1;
  int          completion_latency_worst = -1;
  bit          window_on = 1'b0;
  longint      window_cycles = 0;
  longint      window_headers = 0;
  longint      window_acks = 0;
  longint      window_gaps = 0;
  longint      window_ack_idle = 0;
  longint      window_ack_held = 0;
  longint      window_bank_acks [4];
  bit          ready_run_check = 1'b0;
  int          ready_low_run = 0;
  int          ready_low_worst = 0;
  logic [2:0]  ack_ready_history = '0;
  logic [2:0]  ack_accept_history = '0;
  bit          due_check = 1'b1;
  longint      due_epoch = 0;
  int          due_backlog = 0;
  longint      acks_accepted = 0;
  longint      completions_seen = 0;
  longint      headers_total = 0;

  // transport model
  int          ack_mode = 0;
  int          ack_delay_min = 1;
  int          ack_delay_max = 8;
  bit          ack_in_order = 1'b0;
  int          ack_depth = 24;
  int          ack_max_age = 160;
  int          percent_drop = 0;
  int          percent_duplicate = 0;
  int          percent_corrupt = 0;
  int          percent_corrupt_only = 0;
  int          percent_late = 0;
  int          percent_wrong_generation = 0;
  int          percent_immediate = 0;
  int          percent_reuse = 0;
  int          percent_stray = 0;
  int          drop_next = 0;
  int          hold_next = 0;
  bit          transport_on = 1'b1;
  bit          ack_flood = 1'b0;
  int          ack_spacing = 0;
  int          ack_bank = -1;
  longint      ack_last_accept = 0;
  logic [127:0] pool_data [$];
  longint      pool_release [$];
  longint      pool_born [$];
  logic [127:0] direct_data [$];
  longint      direct_when [$];
  logic [127:0] late_data [$];
  logic [47:0] late_cookie [$];
  logic [127:0] held_acks [$];
  logic [127:0] reuse_data [$];
  int          reuse_id [$];
  logic [8:0]  reuse_lap [$];
  longint      dropped_cookie = -1;
  int          dropped_id = -1;
  longint      dropped_cycle = 0;
  longint      held_cycle = 0;
  longint      descriptors_accepted = 0;
  longint      tick_seen_cycle = 0;

  // duplicates at a set gap
  bit          gap_watch = 1'b0;
  logic [127:0] ack_previous_data = '0;
  longint      ack_previous_cycle = -10;
  int          gap_copies [3];
  int          gap_banks [3][4];
  int          gap_last_entry [3];
  int          gap_first_entry [3];

  // acknowledgment placed against its timeout event
  logic [127:0] meet_data = '0;
  longint      meet_accept = -1;

  // late copies
  bit          late_run = 1'b0;
  longint      late_seen = 0;
  longint      late_bound_cycles = 0;
  int          late_lose_every = 0;
  int          copies_left = 0;
  logic [127:0] copies_data [$];
  int          copies_id [$];
  longint      copies_left_at [$];
  int          copies_group [$];
  int          copies_sent_group [logic [127:0]];
  longint      copies_sent_left [logic [127:0]];
  int          copies_delivered [3];
  int          copies_counted [3];
  real         copies_age_min [3];
  real         copies_age_max [3];
  logic [127:0] real_held_data [$];
  longint      real_held_when [$];
  logic [47:0] real_held_cookie [$];
  bit          real_held_check [$];
  logic [8:0]  late_lap = '0;
  longint      lap_first_cycle = -1;
  int          laps_seen = 0;
  longint      laps_cycles = 0;
  bit          copies_sent_passed [logic [127:0]];
  int          copies_kept_live [3];
  real         alias_age_min = 0.0;
  real         alias_age_max = 0.0;
  int          late_hold_writes = 0;
  bit          hold_cookie [logic [47:0]];
  bit          write_lost [SLOTS];
  int          lost_writes_open = 0;
  bit          hold_sent = 1'b0;

  // header cycles lost to live entries, measured while headers wait
  bit          late_measure = 1'b0;
  longint      late_last_header = -1;
  longint      late_headers = 0;
  longint      late_cycles = 0;
  longint      late_passes = 0;
  longint      late_idle = 0;
  longint      late_free = 0;
  longint      late_other = 0;
  longint      lap_start = -1;
  longint      lap_headers = 0;
  longint      lap_passes = 0;
  int          laps_measured = 0;
  longint      lap_shortest = 0;
  longint      lap_longest = 0;
  int          laps_held = 0;
  longint      held_live_min = 0;
  longint      held_live_max = 0;
  real         held_rate_worst = 0.0;
  real         held_rate_measured = 0.0;
  real         held_rate_expected = 0.0;
  longint      tags_in_use_most = 0;
  int          tags_lost_at_most = 0;

  // port drivers
  logic [127:0] desc_queue [$];
  longint      desc_when [$];
  bit          desc_active = 1'b0;
  logic [127:0] desc_current = '0;
  bit          desc_taken = 1'b0;
  int          desc_withdraw = 0;
  logic [63:0] cfg_queue [$];
  longint      cfg_when [$];
  int          cfg_check_queue [$];
  logic [31:0] cfg_expect_queue [$];
  bit          cfg_active = 1'b0;
  logic [63:0] cfg_current = '0;
  int          cfg_current_check = 0;
  logic [31:0] cfg_current_expect = '0;
  bit          cfg_taken = 1'b0;
  bit          ack_active = 1'b0;
  logic [127:0] ack_current = '0;
  bit          ack_taken = 1'b0;
  int          credit_policy = CREDIT_PROMPT;
  int          credit_grant = 0;
  longint      credit_due [$];
  int          credit_delay_max = 3;
  bit          credit_counted_flag = 1'b0;
  int          cpl_ready_mode = READY_ALWAYS;
  int          cfg_out_ready_mode = READY_ALWAYS;
  int          cpl_burst_left = 0;
  bit          cpl_burst_level = 1'b1;
  int          cfg_burst_left = 0;
  bit          cfg_burst_level = 1'b1;
  int          burst_low_max = 300;
  int          burst_high_max = 40;
  logic [31:0] cookie_counter = '0;
  bit feeding = 1'b0;
  int feed_extents_max = 2;

  // driven at the falling edge
  logic         ack_valid_next = 1'b0;
  logic [127:0] ack_data_next = '0;
  logic         desc_valid_next = 1'b0;
  logic [127:0] desc_data_next = '0;
  logic         cfg_valid_next = 1'b0;
  logic [63:0]  cfg_data_next = '0;
  logic         credit_next = 1'b0;
  logic         cpl_ready_next = 1'b0;
  logic         cfg_out_ready_next = 1'b0;

  class bench;

    function logic [31:0] rand32();
      logic [63:0] x;
      x = random_state;
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      random_state = x;
      return x[63:32] ^ x[31:0];
    endfunction

    function int rand_range(int low, int high);
      logic [31:0] span;
      if (high <= low) return low;
      span = 32'(high - low + 1);
      return low + int'(rand32() % span);
    endfunction

    function bit chance(int percent);
      return rand_range(0, 99) < percent;
    endfunction

    function logic [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    function void end_run();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30) $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
      if (errors == 30) begin
        $display("BENCH FAIL: too many errors, run stopped");
        end_run();
      end
    endfunction

    function void note(string message);
      $display("note cycle %0d: %s", cycle, message);
    endfunction

    function void trace(string message);
      if (cycle >= trace_from && cycle <= trace_to) $display("trace %0d: %s", cycle, message);
    endfunction

    function longint us_cycles(real microseconds);
      return longint'(microseconds * cycles_per_us);
    endfunction

    // map model

    function void map_clear();
      for (int s = 0; s < 256; s++) begin
        history_count[s] = 1;
        history_cycle[s][0] = cycle;
        for (int w = 0; w < 4; w++) begin
          history_valid[s][0][w] = 1'b0;
          history_tag[s][0][w] = '0;
          history_data[s][0][w] = '0;
        end
      end
    endfunction

    function void apply_fill();
      int set;
      int newest;
      int target;
      set = int'(fill_key[7:0]);
      if (history_count[set] == HISTORY) begin
        for (int i = 1; i < HISTORY; i++) begin
          history_cycle[set][i - 1] = history_cycle[set][i];
          for (int w = 0; w < 4; w++) begin
            history_valid[set][i - 1][w] = history_valid[set][i][w];
            history_tag[set][i - 1][w] = history_tag[set][i][w];
            history_data[set][i - 1][w] = history_data[set][i][w];
          end
        end
        history_count[set]--;
      end
      newest = history_count[set];
      for (int w = 0; w < 4; w++) begin
        history_valid[set][newest][w] = history_valid[set][newest - 1][w];
        history_tag[set][newest][w] = history_tag[set][newest - 1][w];
        history_data[set][newest][w] = history_data[set][newest - 1][w];
      end
      history_cycle[set][newest] = cycle;
      history_count[set]++;
      target = int'(fill_way);
      for (int w = 3; w >= 0; w--)
        if (history_valid[set][newest][w] && history_tag[set][newest][w] == fill_key[40:8]) target = w;
      if (fill_valid) begin
        history_valid[set][newest][target] = 1'b1;
        history_tag[set][newest][target] = fill_key[40:8];
        history_data[set][newest][target] = entry_t'(fill_bits);
      end else begin
        history_valid[set][newest][target] = 1'b0;
      end
    endfunction

    function logic [40:0] extent_key(int slot, int x);
      return map_key(write_desc[slot].volume, extent_chunk[slot][x]);
    endfunction

    function void scratch_add(bit hit, entry_t entry);
      for (int i = 0; i < scratch_count; i++)
        if (scratch_hit[i] == hit && (!hit || scratch_entry[i] == entry)) return;
      if (scratch_count < CHOICES) begin
        scratch_hit[scratch_count] = hit;
        scratch_entry[scratch_count] = hit ? entry : '0;
        scratch_ok[scratch_count] = 1'b1;
        scratch_count++;
      end
    endfunction

    // the map states that a lookup of this extent may have read
    function void load_choices(int slot, int x);
      logic [40:0] key;
      int set;
      int count;
      longint earliest;
      bit hit;
      entry_t entry;
      scratch_count = 0;
      if (extent_known[slot][x]) begin
        scratch_count = choice_count[slot][x];
        for (int i = 0; i < scratch_count; i++) begin
          scratch_hit[i] = choice_hit[slot][x][i];
          scratch_entry[i] = choice_entry[slot][x][i];
          scratch_ok[i] = choice_ok[slot][x][i];
        end
        return;
      end
      key = extent_key(slot, x);
      set = int'(key[7:0]);
      count = history_count[set];
      earliest = write_accept[slot] + 1 + x;
      for (int i = 0; i < count; i++) begin
        if (i > 0 && history_cycle[set][i] + 1 > cycle) continue;
        if (i < count - 1 && history_cycle[set][i + 1] + FILL_LATENCY < earliest) continue;
        hit = 1'b0;
        entry = '0;
        for (int w = 3; w >= 0; w--)
          if (history_valid[set][i][w] && history_tag[set][i][w] == key[40:8]) begin
            hit = 1'b1;
            entry = history_data[set][i][w];
          end
        if (!stepping_b0) begin
          scratch_add(hit, entry);
          continue;
        end

        // each possible EPOCH value
        for (int k = 0; k < epoch_value.size(); k++) begin
          if (k > 0 && epoch_written[k] + 1 > cycle) continue;
          if (k < epoch_value.size() - 1 && epoch_settled[k + 1] < write_accept[slot]) continue;
          scratch_add(hit && entry.epoch == epoch_value[k], entry);
        end
      end
    endfunction

    function void store_choices(int slot, int x);
      extent_known[slot][x] = 1'b1;
      choice_count[slot][x] = scratch_count;
      for (int i = 0; i < scratch_count; i++) begin
        choice_hit[slot][x][i] = scratch_hit[i];
        choice_entry[slot][x][i] = scratch_entry[i];
        choice_ok[slot][x][i] = scratch_ok[i];
      end
    endfunction

    function bit scratch_any(int kind);
      for (int i = 0; i < scratch_count; i++)
        if (scratch_ok[i]) begin
          case (kind)
            0: if (!scratch_hit[i]) return 1'b1;
            1: if (scratch_hit[i]) return 1'b1;
            2: if (!scratch_hit[i] || scratch_entry[i].count == 0) return 1'b1;
            3: if (scratch_hit[i] && scratch_entry[i].count == 0) return 1'b1;
            default: return 1'b1;
          endcase
        end
      return 1'b0;
    endfunction

    function void scratch_keep(int kind);
      for (int i = 0; i < scratch_count; i++)
        if (scratch_ok[i]) begin
          case (kind)
            0: scratch_ok[i] = !scratch_hit[i];
            1: scratch_ok[i] = scratch_hit[i];
            2: scratch_ok[i] = !scratch_hit[i] || scratch_entry[i].count == 0;
            3: scratch_ok[i] = scratch_hit[i] && scratch_entry[i].count == 0;
            default: ;
          endcase
        end
    endfunction

    function int scratch_headers(bit most);
      int result;
      int value;
      result = most ? 0 : 99;
      for (int i = 0; i < scratch_count; i++)
        if (scratch_ok[i]) begin
          value = scratch_hit[i] ? int'(scratch_entry[i].count) : 0;
          if (most ? value > result : value < result) result = value;
        end
      return result == 99 ? 0 : result;
    endfunction

    function bit header_matches_entry(int slot, int x, header_t h, entry_t entry);
      logic [39:0] target;
      int r;
      r = int'(h.replica);
      if (r >= int'(entry.count)) return 1'b0;
      if (h.count != entry.count || h.epoch != entry.epoch) return 1'b0;
      if (h.node != replica_node(entry, r)) return 1'b0;
      target = {replica_base(entry, r), 8'd0} + extent_offset[slot][x];
      if (h.target != target) return 1'b0;
      if (h.length != extent_length[slot][x]) return 1'b0;
      if (h.volume != write_desc[slot].volume || h.chunk != extent_chunk[slot][x]) return 1'b0;
      if (h.last != (x == write_extents[slot] - 1)) return 1'b0;
      return 1'b1;
    endfunction

    function void scratch_keep_header(int slot, int x, header_t h);
      for (int i = 0; i < scratch_count; i++)
        if (scratch_ok[i])
          scratch_ok[i] = scratch_hit[i] && header_matches_entry(slot, x, h, scratch_entry[i]);
    endfunction

    // writes

    function void split_extents(int slot);
      descriptor_t d;
      int shift;
      logic [40:0] size;
      logic [39:0] block;
      logic [39:0] chunk_first;
      logic [40:0] room;
      logic [40:0] left;
      logic [40:0] take;
      int n;
      d = write_desc[slot];
      shift = 11 + int'(d.chunk_code);
      size = 41'd1 << shift;
      block = d.lba;
      left = 41'(d.length) + 41'd1;
      n = 0;
      while (left != 0 && n < EXTENTS) begin
        chunk_first = (block >> shift) << shift;
        room = size - 41'(block - chunk_first);
        take = left < room ? left : room;
        extent_first[slot][n] = block;
        extent_length[slot][n] = 16'(take - 41'd1);
        extent_chunk[slot][n] = 29'(block >> shift);
        extent_offset[slot][n] = block - chunk_first;
        extent_known[slot][n] = 1'b0;
        extent_header_seen[slot][n] = 1'b0;
        extent_miss_seen[slot][n] = 1'b0;
        block = block + 40'(take);
        left = left - take;
        n++;
      end
      if (left != 0) fail("bench: write split into more than 33 extents");
      write_extents[slot] = n;
    endfunction

    function void accept_descriptor(logic [127:0] data);
      descriptor_t d;
      int slot;
      d = descriptor_t'(data);
      trace($sformatf("descriptor cookie %h volume %0d code %0d lba %h length %0d", d.cookie, d.volume, d.chunk_code, d.lba, d.length));
      slot = -1;
      for (int i = 0; i < SLOTS; i++) begin
        if (!write_used[(next_slot + i) % SLOTS]) begin
          slot = (next_slot + i) % SLOTS;
          break;
        end
      end
      if (slot < 0) begin
        fail("bench: no free write slot");
        return;
      end
      next_slot = (slot + 1) % SLOTS;
      if (cookie_slot.exists(d.cookie)) fail($sformatf("bench: cookie %h used twice", d.cookie));
      write_used[slot] = 1'b1;
      write_desc[slot] = d;
      write_accept[slot] = cycle;
      write_tag[slot] = -1;
      write_header_extent[slot] = -1;
      write_header_replica[slot] = 0;
      write_miss_extent[slot] = -1;
      write_open[slot] = 0;
      write_expired[slot] = 0;
      write_races[slot] = 0;
      write_race_due[slot] = 0;
      write_messages[slot] = 0;
      write_done[slot] = 1'b0;
      write_done_miss[slot] = 1'b0;
      write_last_ack[slot] = -1;
      write_first_header[slot] = -1;
      write_measure[slot] = measure_latency;
      write_no_deadline[slot] = 1'b0;
      write_ref_pulses[slot] = ref_pulses;
      split_extents(slot);
      cookie_slot[d.cookie] = slot;
      active_slots.push_back(slot);
      descriptors_accepted++;
      if (!enable && cycle > enable_cycle + 8) fail("descriptor accepted while CONTROL.ENABLE is clear");
    endfunction

    function bit header_fits(int slot, header_t h, bit apply);
      int x;
      int current;
      int replica;
      x = int'(h.extent);
      current = write_header_extent[slot];
      replica = write_header_replica[slot];
      if (write_tag[slot] >= 0 && write_tag[slot] != int'(h.write_tag)) return 1'b0;
      if (x >= write_extents[slot] || x < current) return 1'b0;
      if (h.volume != write_desc[slot].volume) return 1'b0;
      if (x == current) begin
        if (int'(h.replica) != replica) return 1'b0;
      end else begin
        if (h.replica != 0) return 1'b0;
        if (current >= 0) begin
          load_choices(slot, current);
          if (replica < scratch_headers(1'b0)) return 1'b0;
        end
        for (int j = current + 1; j < x; j++) begin
          load_choices(slot, j);
          if (extent_header_seen[slot][j] || !scratch_any(2)) return 1'b0;
          if (apply) begin
            scratch_keep(2);
            store_choices(slot, j);
          end
        end
      end
      if (extent_miss_seen[slot][x]) return 1'b0;
      load_choices(slot, x);
      scratch_keep_header(slot, x, h);
      if (!scratch_any(4)) return 1'b0;
      if (apply) begin
        store_choices(slot, x);
        if (current >= 0 && x != current) begin
          load_choices(slot, current);
          for (int i = 0; i < scratch_count; i++)
            if (scratch_ok[i] && scratch_headers(1'b1) != replica)
              scratch_ok[i] = scratch_hit[i] && int'(scratch_entry[i].count) == replica;
          store_choices(slot, current);
        end
        write_header_extent[slot] = x;
        write_header_replica[slot] = int'(h.replica) + 1;
        extent_header_seen[slot][x] = 1'b1;
      end
      return 1'b1;
    endfunction

    function bit miss_fits(int slot, int tag, int x, logic [40:0] key, bit apply);
      if (write_tag[slot] >= 0 && write_tag[slot] != tag) return 1'b0;
      if (x >= write_extents[slot] || x <= write_miss_extent[slot]) return 1'b0;
      if (extent_key(slot, x) != key) return 1'b0;
      if (extent_header_seen[slot][x]) return 1'b0;
      for (int j = write_miss_extent[slot] + 1; j < x; j++) begin
        load_choices(slot, j);
        if (extent_miss_seen[slot][j] || !scratch_any(1)) return 1'b0;
        if (apply) begin
          scratch_keep(1);
          store_choices(slot, j);
        end
      end
      load_choices(slot, x);
      if (!scratch_any(0)) return 1'b0;
      if (apply) begin
        scratch_keep(0);
        store_choices(slot, x);
        extent_miss_seen[slot][x] = 1'b1;
        write_miss_extent[slot] = x;
      end
      return 1'b1;
    endfunction

    function bit write_busy(int slot);
      for (int i = 0; i < write_messages[slot]; i++) begin
        int id;
        id = write_msg_id[slot][i];
        if (entry_live[id] && entry_slot[id] == slot && entry_lap[id] == write_msg_lap[slot][i] && !possibly_expired(id))
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // A header shows a tag that its write holds, since the write completes only after
    // every message of it is acknowledged or timed out; the check runs only then. A miss
    // request can leave after its write's completion, when the tag may already be reused.
    function void learn_tag(int slot, int tag, bit held);
      if (write_tag[slot] >= 0) return;
      if (held && !write_done[slot])
        foreach (active_slots[i]) begin
          int other;
          other = active_slots[i];
          if (other != slot && write_tag[other] == tag && write_busy(other))
            fail($sformatf("write tag %0d given to cookie %h while cookie %h still has live messages",
                           tag, write_desc[slot].cookie, write_desc[other].cookie));
        end
      write_tag[slot] = tag;
    endfunction

    // an older write sends no more headers once a younger one has sent one
    function void settle_headers(int slot);
      int current;
      current = write_header_extent[slot];
      if (current >= 0) begin
        load_choices(slot, current);
        for (int i = 0; i < scratch_count; i++)
          if (scratch_ok[i]) scratch_ok[i] = scratch_hit[i] && int'(scratch_entry[i].count) == write_header_replica[slot];
        store_choices(slot, current);
      end
      for (int x = current + 1; x < write_extents[slot]; x++) begin
        if (extent_miss_seen[slot][x]) continue;
        load_choices(slot, x);
        scratch_keep(2);
        store_choices(slot, x);
      end
    endfunction

    // remaining headers of a write, smallest or largest over the open lookups
    function int headers_remaining(int slot, bit most);
      int total;
      int current;
      current = write_header_extent[slot];
      total = 0;
      if (current >= 0) begin
        load_choices(slot, current);
        total = scratch_headers(most) - write_header_replica[slot];
        if (total < 0) total = 0;
      end
      for (int x = current + 1; x < write_extents[slot]; x++) begin
        load_choices(slot, x);
        if (extent_miss_seen[slot][x]) continue;
        total += scratch_headers(most);
      end
      return total;
    endfunction

    // messages

    function bit possibly_expired(int id);
      int ticks;
      if (entry_timeout[id] == 0) return 1'b0;
      ticks = entry_timeout[id] - (ref_pulses - entry_pulses[id]);
      if (ticks <= 0) return 1'b1;
      return cycle + 12 >= entry_built[id] + us_cycles(real'(ticks));
    endfunction

    function longint message_deadline(int id);
      longint base;
      if (entry_no_deadline[id] || timeout_ticks == 0) return NEVER;
      base = entry_left[id] > timeout_cycle ? entry_left[id] : timeout_cycle;
      return base + us_cycles(real'(timeout_ticks + 3) + 1.2 * real'(ref_pulses - entry_pulses[id])) + 80;
    endfunction

    function void expire_message(int id);
      int slot;
      slot = entry_slot[id];
      entry_live[id] = 1'b0;
      entry_freed[id] = cycle;
      count_timeout++;
      status_set[0] = 1'b1;
      if (slot >= 0) begin
        write_open[slot]--;
        write_expired[slot]++;
      end
    endfunction

    function void check_ring(header_t h, int slot);
      int id;
      int skipped;
      logic [8:0] lap_expected;
      id = int'(h.msg_id);
      skipped = (id - ring_previous - 1 + 2 * RING) % RING;
      ring_skipped = skipped;
      ring_wrapped = id <= ring_previous;
      ring_skipped_new_lap = ring_wrapped ? id : 0;
      for (int j = 1; j <= skipped; j++) begin
        int e;
        e = (ring_previous + j) % RING;
        entry_passed_lap[e] = ring_previous + j >= RING ? lap_previous + 9'd1 : lap_previous;
        entry_passed_cycle[e] = cycle;
        if (!entry_live[e] && entry_freed[e] + 4 < ring_previous_accept) begin
          fail($sformatf("allocator skipped free entry %0d (freed at cycle %0d) before entry %0d", e, entry_freed[e], id));
          break;
        end
      end
      lap_expected = id <= ring_previous ? lap_previous + 9'd1 : lap_previous;
      if (h.lap != lap_expected)
        fail($sformatf("entry %0d has lap %0d, expected %0d after entry %0d lap %0d", id, h.lap, lap_expected, ring_previous, lap_previous));
      if (entry_live[id]) begin
        if (possibly_expired(id)) expire_message(id);
        else fail($sformatf("entry %0d reused while its message is live (left at cycle %0d)", id, entry_left[id]));
      end
      ring_previous = id;
      lap_previous = h.lap;
      ring_previous_accept = slot >= 0 ? write_accept[slot] : cycle;
    endfunction

    function void process_header(logic [255:0] data);
      header_t h;
      int slot;
      int id;
      h = header_t'(data);
      id = int'(h.msg_id);
      slot = -1;
      trace($sformatf("header id %0d lap %0d node %0d gen %0d tag %0d ext %0d rep %0d count %0d seq %0d vol %0d chunk %h",
                      id, h.lap, h.node, h.generation, h.write_tag, h.extent, h.replica, h.count, h.sequence_number, h.volume, h.chunk));
      headers_total++;
      headers_since_reset++;
      count_header++;
      if (credit_balance <= 0) fail($sformatf("header on rep_valid without a credit (msg_id %0d)", id));
      else credit_balance--;
      if (h.fcs !== header_fcs(data))
        fail($sformatf("header FCS %h, expected %h (msg_id %0d)", h.fcs, header_fcs(data), id));
      if (h.reserved !== 2'b00) fail("header reserved bits 33:32 not zero");
      if (h.sequence_number !== sequence_next[h.node])
        fail($sformatf("node %0d sequence %0d, expected %0d", h.node, h.sequence_number, sequence_next[h.node]));
      sequence_next[h.node] = h.sequence_number + 64'd1;
      foreach (active_slots[i]) begin
        if (header_fits(active_slots[i], h, 1'b0)) begin
          slot = active_slots[i];
          for (int j = 0; j < i; j++) settle_headers(active_slots[j]);
          break;
        end
        if (headers_remaining(active_slots[i], 1'b0) > 0) begin
          fail($sformatf("header of msg_id %0d (tag %0d extent %0d) left while cookie %h accepted earlier still owes %0d headers",
                         id, h.write_tag, h.extent, write_desc[active_slots[i]].cookie, headers_remaining(active_slots[i], 1'b0)));
          break;
        end
      end
      check_ring(h, slot);
      begin
        int settled [$];
        foreach (active_slots[i]) begin
          if (active_slots[i] == slot) break;
          if (write_done[active_slots[i]]) settled.push_back(active_slots[i]);
        end
        foreach (settled[i]) try_finalize(settled[i]);
      end
      if (slot < 0) begin
        fail($sformatf("header matches no write: msg_id %0d node %0d tag %0d extent %0d replica %0d count %0d volume %0d chunk %0d target %h length %0d",
                       id, h.node, h.write_tag, h.extent, h.replica, h.count, h.volume, h.chunk, h.target, h.length));
        begin
          int set;
          set = int'(h.chunk[7:0]);
          for (int i = 0; i < history_count[set]; i++)
            for (int w = 0; w < 4; w++)
              trace($sformatf("  map set %0d state %0d from cycle %0d way %0d valid %0d tag %h count %0d node0 %0d",
                              set, i, history_cycle[set][i], w, history_valid[set][i][w], history_tag[set][i][w],
                              history_data[set][i][w].count, history_data[set][i][w].node0));
        end
      end else begin
        void'(header_fits(slot, h, 1'b1));
        learn_tag(slot, int'(h.write_tag), 1'b1);
        resolve_misses(1'b0);
        if (h.generation != generation &&
            !(h.generation == generation_before && write_accept[slot] <= generation_cycle + 4))
          fail($sformatf("header generation %0d, CONTROL.GENERATION is %0d", h.generation, generation));
        if (write_first_header[slot] < 0) begin
          write_first_header[slot] = cycle;
          if (write_measure[slot]) begin
            int latency;
            latency = int'(cycle - write_accept[slot]) - 1;
            if (latency > hit_latency_worst) hit_latency_worst = latency;
            if (latency > 12) fail($sformatf("first header %0d cycles after its descriptor, limit 12", latency));
          end
        end
      end
      entry_live[id] = 1'b1;
      entry_lap[id] = h.lap;
      entry_node[id] = h.node;
      entry_slot[id] = slot;
      entry_built[id] = slot >= 0 ? write_accept[slot] : cycle;
      entry_left[id] = cycle;
      entry_timeout[id] = timeout_ticks;
      entry_pulses[id] = slot >= 0 ? write_ref_pulses[slot] : ref_pulses;
      entry_no_deadline[id] = slot >= 0 ? write_no_deadline[slot] : 1'b1;
      if (slot >= 0) begin
        if (write_messages[slot] < MESSAGES) begin
          write_msg_id[slot][write_messages[slot]] = id;
          write_msg_lap[slot][write_messages[slot]] = h.lap;
          write_messages[slot]++;
        end
        if (write_done[slot]) begin
          // a header left after its write completed, so its message had timed out
          entry_live[id] = 1'b0;
          entry_freed[id] = cycle;
          count_timeout++;
          status_set[0] = 1'b1;
          write_expired[slot]++;
        end else begin
          write_open[slot]++;
        end
      end
      transport_header(h, slot);
      if (slot >= 0 && write_done[slot]) try_finalize(slot);
    endfunction

    function void process_ack(logic [127:0] data);
      ack_t a;
      int id;
      int slot;
      a = ack_t'(data);
      id = int'(a.msg_id);
      acks_accepted++;
      trace($sformatf("ack id %0d lap %0d node %0d gen %0d intact %0d live %0d entry lap %0d node %0d expired %0d",
                      id, a.lap, a.node, a.generation, ack_intact(data), entry_live[id], entry_lap[id], entry_node[id], possibly_expired(id)));
      if (!ack_intact(data)) begin
        count_residue++;
        if (stepping_b0) residue_event();
        return;
      end
      if (a.generation == generation && entry_live[id] && entry_lap[id] == a.lap && entry_node[id] == a.node) begin
        slot = entry_slot[id];
        entry_live[id] = 1'b0;
        entry_freed[id] = cycle;
        if (possibly_expired(id)) begin
          count_open++;
          status_maybe[1:0] = 2'b11;
          if (slot >= 0) begin
            write_open[slot]--;
            write_races[slot]++;
            if (message_deadline(id) > write_race_due[slot]) write_race_due[slot] = message_deadline(id);
          end
        end else begin
          count_ack++;
          if (slot >= 0) begin
            write_open[slot]--;
            write_last_ack[slot] = cycle;
          end
        end
      end else begin
        count_drop++;
        status_set[1] = 1'b1;
      end
    endfunction

    function void process_completion(logic [63:0] data);
      completion_t c;
      int slot;
      int most;
      int least;
      bit miss_certain;
      bit miss_possible;
      bit timeout_certain;
      bit timeout_possible;
      c = completion_t'(data);
      trace($sformatf("completion cookie %h flags %h miss %0d timeout %0d", c.cookie, c.flags, c.miss, c.timeout));
      completions_seen++;
      count_completion++;
      if (c.reserved !== 6'd0) fail("completion reserved bits 63:58 not zero");
      if (!cookie_slot.exists(c.cookie)) begin
        if (cookies_done.exists(c.cookie)) fail($sformatf("second completion for cookie %h", c.cookie));
        else fail($sformatf("completion for unknown cookie %h", c.cookie));
        return;
      end
      slot = cookie_slot[c.cookie];
      if (write_done[slot]) begin
        fail($sformatf("second completion for cookie %h", c.cookie));
        return;
      end
      if (c.flags !== write_desc[slot].flags)
        fail($sformatf("completion of cookie %h has flags %h, expected %h", c.cookie, c.flags, write_desc[slot].flags));

      // lookups are over, so every extent can be settled
      for (int x = 0; x < write_extents[slot]; x++) begin
        load_choices(slot, x);
        store_choices(slot, x);
      end

      // open messages must have timed out
      for (int i = 0; i < write_messages[slot]; i++) begin
        int id;
        id = write_msg_id[slot][i];
        if (entry_live[id] && entry_slot[id] == slot && entry_lap[id] == write_msg_lap[slot][i]) begin
          if (possibly_expired(id)) expire_message(id);
          else fail($sformatf("completion of cookie %h while message %0d (node %0d) is neither acknowledged nor timed out",
                              c.cookie, id, entry_node[id]));
        end
      end
      least = headers_remaining(slot, 1'b0);
      most = headers_remaining(slot, 1'b1);
      if (least > 0 && (timeout_ticks == 0 || cycle + 12 < write_accept[slot] + us_cycles(real'(timeout_ticks - (ref_pulses - write_ref_pulses[slot])))))
        fail($sformatf("completion of cookie %h before %0d of its headers left", c.cookie, least));

      miss_certain = 1'b0;
      miss_possible = 1'b0;
      for (int x = 0; x < write_extents[slot]; x++) begin
        load_choices(slot, x);
        if (extent_miss_seen[slot][x]) miss_certain = 1'b1;
        if (!extent_header_seen[slot][x] && scratch_any(0)) miss_possible = 1'b1;
      end
      if (c.miss && !miss_certain && !miss_possible) fail($sformatf("completion of cookie %h has miss set, no extent missed", c.cookie));
      if (!c.miss && miss_certain) fail($sformatf("completion of cookie %h has miss clear, an extent missed", c.cookie));

      // with miss set and no miss request seen, an extent that alone can have missed did
      if (c.miss && !miss_certain) begin
        int only;
        int possible;
        only = -1;
        possible = 0;
        for (int x = 0; x < write_extents[slot]; x++) begin
          load_choices(slot, x);
          if (!extent_header_seen[slot][x] && scratch_any(0)) begin
            only = x;
            possible++;
          end
        end
        if (possible == 1) begin
          load_choices(slot, only);
          scratch_keep(0);
          store_choices(slot, only);
        end
      end

      // with miss clear every extent hit, which settles lookups that met a fill
      if (!c.miss)
        for (int x = 0; x < write_extents[slot]; x++) begin
          load_choices(slot, x);
          scratch_keep(1);
          store_choices(slot, x);
        end

      timeout_certain = write_expired[slot] > 0 || least > 0;
      timeout_possible = timeout_certain || write_races[slot] > 0 || most > 0;
      if (c.timeout && !timeout_possible) fail($sformatf("completion of cookie %h has timeout set, no message timed out", c.cookie));
      if (!c.timeout && timeout_certain) fail($sformatf("completion of cookie %h has timeout clear, a message timed out", c.cookie));

      if (write_measure[slot] && write_last_ack[slot] >= 0 && write_open[slot] == 0) begin
        int latency;
        latency = int'(cycle - write_last_ack[slot]) - 1;
        if (latency > completion_latency_worst) completion_latency_worst = latency;
        if (latency > 6) fail($sformatf("completion %0d cycles after the last acknowledgment, limit 6", latency));
      end
      write_done[slot] = 1'b1;
      write_done_miss[slot] = c.miss;
      if (write_lost[slot]) begin
        write_lost[slot] = 1'b0;
        lost_writes_open--;
      end
      cookies_done[c.cookie] = int'(cycle);
      cookies_timeout[c.cookie] = c.timeout;
      try_finalize(slot);
      resolve_misses(1'b0);
    endfunction

    function void release_slot(int slot);
      foreach (active_slots[i])
        if (active_slots[i] == slot) begin
          active_slots.delete(i);
          break;
        end
      cookie_slot.delete(write_desc[slot].cookie);
      write_used[slot] = 1'b0;
    endfunction

    // settles a completed write once all of its outputs are known
    function void try_finalize(int slot);
      for (int x = 0; x < write_extents[slot]; x++) begin
        if (extent_miss_seen[slot][x]) continue;
        load_choices(slot, x);
        if (extent_header_seen[slot][x]) begin
          if (x == write_header_extent[slot] && scratch_headers(1'b0) > write_header_replica[slot]) return;
          continue;
        end
        if (scratch_any(0) || scratch_headers(1'b1) > 0) return;
      end
      finalize(slot, 1'b0);
    endfunction

    function void finalize(int slot, bit forced);
      int hits;
      int misses;
      hits = 0;
      misses = 0;
      for (int x = 0; x < write_extents[slot]; x++) begin
        load_choices(slot, x);
        if (extent_miss_seen[slot][x]) begin
          misses++;
        end else if (extent_header_seen[slot][x]) begin
          hits++;
          if (x == write_header_extent[slot] && scratch_headers(1'b0) > write_header_replica[slot])
            fail($sformatf("cookie %h extent %0d: %0d of its headers never left", write_desc[slot].cookie, x,
                           scratch_headers(1'b0) - write_header_replica[slot]));
        end else if (scratch_any(3)) begin
          hits++;
        end else if (scratch_any(0)) begin
          fail($sformatf("cookie %h extent %0d: no header and no miss request", write_desc[slot].cookie, x));
        end else begin
          fail($sformatf("cookie %h extent %0d: its headers never left", write_desc[slot].cookie, x));
        end
      end
      if (write_done_miss[slot] != (misses > 0))
        fail($sformatf("completion of cookie %h had miss %0d, %0d extents missed", write_desc[slot].cookie, write_done_miss[slot], misses));
      count_hit += 32'(hits);
      count_miss += 32'(misses);
      if (misses > 0) status_set[3] = 1'b1;
      release_slot(slot);
    endfunction

    function void finalize_all();
      int pending [$];
      resolve_misses(1'b1);
      pending = active_slots;
      foreach (pending[i]) begin
        if (!write_used[pending[i]]) continue;
        if (!write_done[pending[i]]) fail($sformatf("no completion for cookie %h", write_desc[pending[i]].cookie));
        else finalize(pending[i], 1'b1);
      end
    endfunction

    function void process_miss(logic [63:0] data);
      if (data[41] !== 1'b0) fail("miss request bit 41 not zero");
      miss_wait_tag.push_back(int'(data[55:48]));
      miss_wait_extent.push_back(int'(data[47:42]));
      miss_wait_key.push_back(data[40:0]);
      miss_wait_cycle.push_back(cycle);
      resolve_misses(1'b0);
    endfunction

    // Miss requests leave in lookup order and name the write only by its tag, which the
    // bench learns from the write's first header or miss request. When two open writes
    // share the key and either may have missed (an EPOCH write lets an extent in the
    // block use the old or the new value), the request waits until a header, a
    // completion or another miss request leaves one write that fits. Requests are given
    // out oldest first, so that a later request never settles an earlier one's write.
    // With settle set, the outputs have nothing more to tell, and the oldest write that
    // must miss, else the oldest that fits, takes the request.
    function bit extent_must_miss(int slot, int x);
      load_choices(slot, x);
      return !scratch_any(1);
    endfunction

    function void resolve_misses(bit settle);
      while (miss_wait_tag.size() > 0) begin
        int tag;
        int x;
        logic [40:0] key;
        int fits [$];
        tag = miss_wait_tag[0];
        x = miss_wait_extent[0];
        key = miss_wait_key[0];
        foreach (active_slots[i])
          if (miss_fits(active_slots[i], tag, x, key, 1'b0)) fits.push_back(active_slots[i]);
        if (fits.size() > 1) begin
          // The oldest write that fits looks up first, so if it must miss, the request
          // is its own. When settling, a write that must miss goes before one that may hit.
          int pick;
          pick = -1;
          foreach (fits[i])
            if (pick < 0 && extent_must_miss(fits[i], x) && (settle || i == 0)) pick = i;
          if (pick < 0 && !settle) return;
          if (pick > 0) fits[0] = fits[pick];
        end
        void'(miss_wait_tag.pop_front());
        void'(miss_wait_extent.pop_front());
        void'(miss_wait_key.pop_front());
        void'(miss_wait_cycle.pop_front());
        if (fits.size() == 0) begin
          fail($sformatf("miss request matches no write: tag %0d extent %0d key %h", tag, x, key));
          continue;
        end
        void'(miss_fits(fits[0], tag, x, key, 1'b1));
        learn_tag(fits[0], tag, 1'b0);
        if (write_done[fits[0]]) try_finalize(fits[0]);
      end
    endfunction

    // stepping B0 register model

    function void epoch_restart();
      epoch_value.delete();
      epoch_written.delete();
      epoch_settled.delete();
      epoch_value.push_back(8'd0);
      epoch_written.push_back(cycle);
      epoch_settled.push_back(cycle);
    endfunction

    function void epoch_write(logic [7:0] value);
      // drop values no write can read
      while (epoch_value.size() > 1 && epoch_settled[1] != NEVER) begin
        bit needed;
        needed = 1'b0;
        foreach (active_slots[i])
          if (write_accept[active_slots[i]] <= epoch_settled[1]) needed = 1'b1;
        if (needed) break;
        void'(epoch_value.pop_front());
        void'(epoch_written.pop_front());
        void'(epoch_settled.pop_front());
      end
      epoch_value.push_back(value);
      epoch_written.push_back(cycle);
      epoch_settled.push_back(NEVER);
    endfunction

    // writes settled by a later read
    function void settle_writes(longint read_accepted);
      for (int k = 0; k < epoch_value.size(); k++)
        if (epoch_settled[k] == NEVER && epoch_written[k] < read_accepted) epoch_settled[k] = cycle;
      if (residue_clear_open && residue_clear_cycle < read_accepted) residue_clear_open = 1'b0;
    endfunction

    function logic [7:0] map_epoch(logic [7:0] value);
      return stepping_b0 ? epoch_word[7:0] : value;
    endfunction

    // A failure is taken to reach STATUS within EVENT_LATENCY cycles of its acceptance,
    // and a clearing write before the response of the next read. Outcomes that depend
    // on the order inside those windows are masked until a quiet read settles them.
    function void residue_event();
      int k;
      residue_seen_cycle = cycle;
      status_set[2] = 1'b1;
      status_maybe[2] = residue_clear_open;
      k = 0;
      foreach (read_address[i])
        if (read_address[i] == REG_STATUS && read_check[i] == CHECK_MODEL) begin
          read_status_maybe[k][2] = 1'b1;
          k++;
        end
    endfunction

    function void residue_clear();
      status_maybe[2] = residue_seen_cycle + EVENT_LATENCY >= cycle;
      status_set[2] = 1'b0;
      residue_clear_cycle = cycle;
      residue_clear_open = 1'b1;
    endfunction

    // configuration

    function void register_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL: begin
          generation_before = generation;
          generation = data[15:8];
          generation_cycle = cycle;
          if (enable != data[0]) enable_cycle = cycle;
          enable = data[0];
        end
        REG_TIMEOUT: begin
          timeout_ticks = data[7:0] > 8'd240 ? 240 : int'(data[7:0]);
          timeout_cycle = cycle;
          due_epoch = cycle;
          for (int i = 0; i < RING; i++)
            if (entry_live[i] && timeout_ticks != 0 && (entry_timeout[i] == 0 || timeout_ticks < entry_timeout[i]))
              entry_timeout[i] = timeout_ticks;
        end
        REG_EPOCH: begin
          epoch_word = data;
          epoch_write(data[7:0]);
        end
        REG_STATUS: begin
          status_set = status_set & ~{data[4:3], 1'b0, data[1:0]};
          status_maybe = status_maybe & ~{data[4:3], 1'b0, data[1:0]};
          if (stepping_b0 && data[2]) residue_clear();
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] register_value(logic [7:0] address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return {16'd0, generation, 7'd0, enable};
        REG_TIMEOUT: return 32'(timeout_ticks);
        REG_EPOCH: return {24'd0, epoch_word[7:0]};
        default: return 32'd0;
      endcase
    endfunction

    function void accept_cfg(logic [63:0] data, int check, logic [31:0] expected);
      trace($sformatf("cfg_in %h", data));
      cfg_last_accept = cycle;
      case (data[63:56])
        CFG_WRITE: register_write(data[55:48], data[31:0]);
        CFG_READ: begin
          read_address.push_back(data[55:48]);
          read_tag.push_back(data[47:32]);
          read_check.push_back(check);
          read_time.push_back($realtime);
          read_cycle.push_back(cycle);
          if (check == CHECK_MODEL && data[55:48] inside {REG_ID, REG_CONTROL, REG_TIMEOUT, REG_EPOCH}) begin
            read_expect.push_back(register_value(data[55:48]));
          end else if (check == CHECK_MODEL && data[55:48] == REG_STATUS) begin
            read_expect.push_back({27'd0, status_set});
            if (stepping_b0 && residue_seen_cycle + EVENT_LATENCY >= cycle) read_status_maybe.push_back(status_maybe | 5'b00100);
            else read_status_maybe.push_back(status_maybe);
          end else begin
            read_expect.push_back(expected);
          end
        end
        CFG_FILL_KEY: begin
          fill_key = data[40:0];
          fill_way = data[49:48];
          fill_valid = data[55];
        end
        CFG_FILL_DATA0: fill_bits[47:0] = data[47:0];
        CFG_FILL_DATA1: fill_bits[95:48] = data[47:0];
        CFG_FILL_DATA2: begin
          fill_bits[127:96] = data[31:0];
          apply_fill();
        end
        default: status_set[4] = 1'b1;
      endcase
    endfunction

    // coarse time in ticks over the window in which the read sampled it
    function void time_range(realtime early, realtime late, output int low, output int high);
      realtime start;
      realtime stop;
      realtime tick;
      realtime margin;
      int first;
      low = 0;
      high = 0;
      margin = 4.0 * clk_period;
      for (int s = 0; s < segment_start.size(); s++) begin
        start = segment_start[s];
        stop = segment_end[s];
        if (stop < rst_release_time - 100.0) continue;
        first = int'((rst_release_time - start) / 1000.0) - 1;
        if (first < 1) first = 1;
        for (int k = first; k < 100000; k++) begin
          tick = start + 1000.0 * real'(k);
          if (tick - 10.0 > late) break;
          if (tick - 10.0 >= stop) break;
          if (tick + 60.0 < early && tick - 10.0 > rst_release_time + margin && tick + 60.0 < stop) low++;
          if (tick + 60.0 > rst_release_time - margin) high++;
        end
        // clearing the toggle at the start of ref_rst_n can take a ref_clk cycle and the crossing
        if (stop < late && stop + 12.0 + margin > rst_release_time) high++;
      end
    endfunction

    function void check_response(logic [63:0] data);
      logic [7:0] address;
      logic [15:0] tag;
      int check;
      logic [31:0] expected;
      logic [31:0] value;
      logic [31:0] mask;
      realtime early;
      longint early_cycle;
      int low;
      int high;
      if (read_address.size() == 0) begin
        fail($sformatf("read response with no read outstanding: %h", data));
        return;
      end
      address = read_address.pop_front();
      tag = read_tag.pop_front();
      check = read_check.pop_front();
      expected = read_expect.pop_front();
      early = read_time.pop_front();
      early_cycle = read_cycle.pop_front();
      value = data[31:0];
      if (data[55:48] !== address || data[47:32] !== tag) begin
        fail($sformatf("read response address %h tag %h, expected address %h tag %h", data[55:48], data[47:32], address, tag));
        return;
      end
      settle_writes(early_cycle);
      if (address == REG_STATUS) begin
        status_probe = value[4:0];
        status_probes++;
      end
      if (check == CHECK_VALUE) begin
        if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
        return;
      end
      if (check != CHECK_MODEL) return;
      mask = 32'hFFFF_FFFF;
      case (address)
        REG_ID, REG_CONTROL, REG_TIMEOUT, REG_EPOCH: begin
          if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
        end
        REG_STATUS: begin
          mask = ~{27'd0, read_status_maybe.pop_front()};
          if ((value & mask) !== (expected & mask))
            fail($sformatf("STATUS reads %h, expected %h (mask %h)", value, expected, mask));
          // quiet read settles RESIDUE
          if (stepping_b0 && status_maybe[2] && residue_clear_cycle < early_cycle &&
              residue_seen_cycle + EVENT_LATENCY < early_cycle) begin
            status_set[2] = value[2];
            status_maybe[2] = 1'b0;
          end
        end
        REG_TIME: begin
          if (time_known && value[7:0] != time_last) begin
            tick_seen = early;
            tick_seen_cycle = early_cycle;
            ticks_seen++;
          end
          time_known = 1'b1;
          time_last = value[7:0];
          time_range(early, $realtime, low, high);
          if (value[31:8] !== 24'd0 || ((int'(value[7:0]) - low + 256) % 256) > high - low)
            fail($sformatf("TIME reads %0d, expected %0d to %0d", value, low % 256, high % 256));
        end
        REG_HIT_COUNT: if (value !== count_hit) fail($sformatf("HIT_COUNT reads %0d, expected %0d", value, count_hit));
        REG_MISS_COUNT: if (value !== count_miss) fail($sformatf("MISS_COUNT reads %0d, expected %0d", value, count_miss));
        REG_HEADER_COUNT: if (value !== count_header) fail($sformatf("HEADER_COUNT reads %0d, expected %0d", value, count_header));
        REG_RESIDUE_COUNT: if (value !== count_residue) fail($sformatf("RESIDUE_COUNT reads %0d, expected %0d", value, count_residue));
        REG_COMPLETION_COUNT: if (value !== count_completion) fail($sformatf("COMPLETION_COUNT reads %0d, expected %0d", value, count_completion));
        REG_ACK_COUNT: begin
          int extra;
          extra = int'(value - count_ack);
          if (extra < 0 || extra > count_open) begin
            fail($sformatf("ACK_COUNT reads %0d, expected %0d to %0d", value, count_ack, count_ack + 32'(count_open)));
          end else begin
            count_ack += 32'(extra);
            count_timeout += 32'(count_open - extra);
            count_drop += 32'(count_open - extra);
            count_open = 0;
          end
        end
        REG_DROP_COUNT: begin
          if (value < count_drop || value > count_drop + 32'(count_open))
            fail($sformatf("DROP_COUNT reads %0d, expected %0d to %0d", value, count_drop, count_drop + 32'(count_open)));
        end
        REG_TIMEOUT_COUNT: begin
          if (value < count_timeout || value > count_timeout + 32'(count_open))
            fail($sformatf("TIMEOUT_COUNT reads %0d, expected %0d to %0d", value, count_timeout, count_timeout + 32'(count_open)));
        end
        default: if (value !== 32'd0) fail($sformatf("unlisted address %h reads %h", address, value));
      endcase
    endfunction

    function void process_cfg_out(logic [63:0] data);
      trace($sformatf("cfg_out %h", data));
      case (data[63:56])
        CFG_RESPONSE: check_response(data);
        CFG_MISS: process_miss(data);
        default: fail($sformatf("cfg_out packet of unknown type: %h", data));
      endcase
    endfunction

    // reset of the model

    function void model_reset();
      resolve_misses(1'b1);
      miss_wait_tag.delete();
      miss_wait_extent.delete();
      miss_wait_key.delete();
      miss_wait_cycle.delete();
      active_slots.delete();
      cookie_slot.delete();
      for (int i = 0; i < SLOTS; i++) write_used[i] = 1'b0;
      for (int i = 0; i < RING; i++) begin
        entry_live[i] = 1'b0;
        entry_freed[i] = cycle;
        entry_slot[i] = -1;
      end
      for (int i = 0; i < 128; i++) sequence_next[i] = '0;
      map_clear();
      ring_previous = RING - 1;
      lap_previous = 9'd511;
      ring_previous_accept = cycle;
      credit_balance = 0;
      headers_since_reset = 0;
      credits_since_reset = 0;
      read_address.delete();
      read_tag.delete();
      read_check.delete();
      read_expect.delete();
      read_time.delete();
      read_cycle.delete();
      read_status_maybe.delete();
      generation_retired = generation;
      generation = '0;
      generation_before = '0;
      generation_cycle = cycle;
      enable = 1'b0;
      enable_cycle = cycle;
      timeout_ticks = 200;
      timeout_cycle = cycle;
      epoch_word = '0;
      epoch_restart();
      residue_clear_open = 1'b0;
      status_set = '0;
      status_maybe = '0;
      count_hit = '0;
      count_miss = '0;
      count_header = '0;
      count_ack = '0;
      count_drop = '0;
      count_residue = '0;
      count_timeout = '0;
      count_completion = '0;
      count_open = 0;
      fill_key = '0;
      fill_way = '0;
      fill_valid = 1'b0;
      fill_bits = '0;
      due_epoch = cycle;
      due_backlog = 0;
      ack_ready_history = '0;
      ack_accept_history = '0;
      cpl_held = 1'b0;
      cfg_out_held = 1'b0;
      credit_due.delete();
      reuse_data.delete();
      reuse_id.delete();
      reuse_lap.delete();
      while (late_data.size() > 0) begin
        pool_data.push_back(late_data.pop_front());
        pool_release.push_back(cycle + 300 + rand_range(0, 200));
        pool_born.push_back(cycle + 300);
        void'(late_cookie.pop_front());
      end
    endfunction

    // monitor

    function void check_quiet_outputs(string where);
      if (host_desc_ready !== 1'b0 || host_cpl_valid !== 1'b0 || rep_valid !== 1'b0 ||
          ack_ready !== 1'b0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0)
        fail($sformatf("%s: ready or valid output not low (desc_ready %b cpl_valid %b rep_valid %b ack_ready %b cfg_in_ready %b cfg_out_valid %b)",
                       where, host_desc_ready, host_cpl_valid, rep_valid, ack_ready, cfg_in_ready, cfg_out_valid));
    endfunction

    function void due_scan();
      foreach (active_slots[i]) begin
        int slot;
        longint due;
        slot = active_slots[i];
        if (write_done[slot] || write_accept[slot] <= due_epoch || write_no_deadline[slot]) continue;
        if (headers_remaining(slot, 1'b1) != 0) continue;
        due = write_accept[slot] + 60 + write_extents[slot];
        if (due < due_epoch + due_backlog + 60) due = due_epoch + due_backlog + 60;
        if (write_last_ack[slot] + 40 > due) due = write_last_ack[slot] + 40;
        if (write_race_due[slot] > due) due = write_race_due[slot];
        for (int m = 0; m < write_messages[slot]; m++) begin
          int id;
          longint deadline;
          id = write_msg_id[slot][m];
          if (entry_live[id] && entry_slot[id] == slot && entry_lap[id] == write_msg_lap[slot][m]) begin
            deadline = message_deadline(id);
            if (deadline > due) due = deadline;
          end
        end
        if (cycle > due) begin
          fail($sformatf("completion of cookie %h overdue: accepted at cycle %0d, due by cycle %0d",
                         write_desc[slot].cookie, write_accept[slot], due));
          write_no_deadline[slot] = 1'b1;
        end
      end
    endfunction

    // transport engine model

    function int ack_bank_of(logic [127:0] data);
      ack_t a;
      a = ack_t'(data);
      return int'(a.msg_id[1:0]);
    endfunction

    function void pool_add(logic [127:0] data, int delay);
      pool_data.push_back(data);
      pool_release.push_back(cycle + longint'(delay));
      pool_born.push_back(cycle);
    endfunction

    function void transport_header(header_t h, int slot);
      logic [127:0] ack;
      int delay;
      bit reused;
      credit_due.push_back(cycle + longint'(rand_range(1, credit_delay_max)));
      if (!transport_on) return;
      ack = make_ack(h.msg_id, h.lap, h.node, h.generation, 62'(rand128()));
      if (late_run && late_header(h, slot, ack)) return;
      delay = rand_range(ack_delay_min, ack_delay_max);
      reused = 1'b0;
      for (int i = 0; i < reuse_id.size(); i++)
        if (reuse_id[i] == int'(h.msg_id) && reuse_lap[i] != h.lap) begin
          direct_data.push_front(reuse_data[i]);
          direct_when.push_front(0);
          reuse_data.delete(i);
          reuse_id.delete(i);
          reuse_lap.delete(i);
          reused = 1'b1;
          break;
        end
      if (reused && delay < 6) delay = 6;
      if (hold_next > 0) begin
        hold_next--;
        held_acks.push_back(ack);
        held_cycle = cycle;
        return;
      end
      if (drop_next > 0) begin
        drop_next--;
        if (slot >= 0) dropped_cookie = longint'(write_desc[slot].cookie);
        dropped_id = int'(h.msg_id);
        dropped_cycle = cycle;
        return;
      end
      if (chance(percent_drop)) return;
      if (ack_bank >= 0 && int'(h.msg_id[1:0]) != ack_bank) return;
      if (chance(percent_corrupt_only)) begin
        logic [127:0] bad;
        int flip;
        flip = rand_range(0, 127);
        bad = ack;
        bad[flip] = !bad[flip];
        pool_add(bad, delay);
        return;
      end
      if (slot >= 0 && chance(percent_late)) begin
        late_data.push_back(ack);
        late_cookie.push_back(write_desc[slot].cookie);
        return;
      end
      if (chance(percent_corrupt)) begin
        logic [127:0] bad;
        int flip;
        flip = rand_range(0, 127);
        bad = ack;
        bad[flip] = !bad[flip];
        pool_add(bad, delay);
        delay = delay + rand_range(0, 3);
      end
      if (chance(percent_wrong_generation)) begin
        ack_t other;
        other = ack_t'(ack);
        other.generation = other.generation ^ 8'(rand_range(1, 255));
        pool_add(seal_ack(other), delay);
        delay = delay + rand_range(0, 3);
      end
      if (chance(percent_immediate)) begin
        direct_data.push_back(ack);
        direct_when.push_back(0);
      end else begin
        pool_add(ack, delay);
      end
      if (chance(percent_duplicate)) pool_add(ack, delay + rand_range(0, 40));
      if (chance(percent_reuse)) begin
        reuse_data.push_back(ack);
        reuse_id.push_back(int'(h.msg_id));
        reuse_lap.push_back(h.lap);
      end
    endfunction

    // a byte-identical copy accepted one or two edges after the first
    function void note_copy_gap(logic [127:0] data);
      ack_t a;
      int gap;
      gap = int'(cycle - ack_previous_cycle);
      if (gap_watch && data === ack_previous_data && gap >= 1 && gap <= 2) begin
        a = ack_t'(data);
        gap_copies[gap]++;
        gap_banks[gap][a.msg_id[1:0]]++;
        if (a.msg_id == 10'd1023) gap_last_entry[gap]++;
        if (a.msg_id == 10'd0) gap_first_entry[gap]++;
      end
      ack_previous_data = data;
      ack_previous_cycle = cycle;
    endfunction

    // Copies of every seventh acknowledgment are kept in three groups: sent at the
    // bound, sent when the entry is taken in the last lap before the bound, and sent
    // when the entry is taken again in the same lap. In the last two cases the new
    // message's own acknowledgment is held back behind the copy, 400 cycles or, at
    // the lap wrap, until the new message's write has completed. Under B1 a copy whose
    // entry is passed in that lap, live with a lost message, is sent as it is passed
    // and must be dropped.
    function bit late_header(header_t h, int slot, logic [127:0] ack);
      bit lost;
      bit held;
      late_seen++;
      late_account(h);
      lost = late_lose_every > 0 && late_seen % late_lose_every == 0;
      if (slot >= 0 && hold_cookie.exists(write_desc[slot].cookie)) lost = 1'b1;
      if (lost && slot >= 0 && !write_lost[slot]) begin
        write_lost[slot] = 1'b1;
        lost_writes_open++;
      end
      if (lost && !stepping_b1) return 1'b1;
      if (late_seen == 1) late_lap = h.lap;
      if (h.lap != late_lap) begin
        late_lap = h.lap;
        if (lap_first_cycle < 0) lap_first_cycle = cycle;
        else begin
          laps_seen++;
          laps_cycles = cycle - lap_first_cycle;
        end
      end
      if (!lost && copies_left > 0 && late_seen % 7 == 0) begin
        copies_data.push_back(ack);
        copies_id.push_back(int'(h.msg_id));
        copies_left_at.push_back(cycle);
        copies_group.push_back(copies_left % 3);
        copies_left--;
      end
      held = 1'b0;
      for (int i = 0; i < copies_data.size(); i++) begin
        ack_t copy;
        bit passed;
        if (copies_group[i] == 0) continue;
        passed = stepping_b1 && copies_id[i] != int'(h.msg_id) && entry_passed_cycle[copies_id[i]] == cycle;
        if (copies_id[i] != int'(h.msg_id) && !passed) continue;
        copy = ack_t'(copies_data[i]);
        if (copies_group[i] == 1 && (cycle < copies_left_at[i] + late_bound_cycles - 1100 ||
                                     cycle > copies_left_at[i] + late_bound_cycles)) continue;
        if (copies_group[i] == 2 && ((passed ? entry_passed_lap[copies_id[i]] : h.lap) != copy.lap ||
                                     cycle < copies_left_at[i] + RING)) continue;
        send_copy(i, passed);
        if (!passed && !lost) begin
          real_held_data.push_back(ack);
          real_held_when.push_back(cycle + (copies_group[i] == 2 ? 1000 : 400));
          real_held_cookie.push_back(slot >= 0 ? write_desc[slot].cookie : 48'd0);
          real_held_check.push_back(copies_group[i] == 2 && slot >= 0);
          held = 1'b1;
        end
        copies_delete(i);
        i--;
      end
      return lost || held;
    endfunction

    // Each live entry passed costs one header cycle while headers wait. A lap starts
    // when the head is at entry 0, which is the first header of the lap less its
    // entry, since the entries before it were passed one a cycle.
    function void late_account(header_t h);
      longint idle;
      longint lap_cycles;
      real measured;
      real expected;
      if (!late_measure) return;
      if (late_last_header < 0) begin
        late_last_header = cycle;
        return;
      end
      idle = cycle - late_last_header - 1;
      late_last_header = cycle;
      late_headers++;
      late_cycles += idle + 1;
      late_passes += ring_skipped;
      late_idle += idle;
      if (stepping_b1 && idle != ring_skipped && late_free + late_other == 0)
        fail($sformatf("header of entry %0d %0d cycles after the one before, with %0d live entries passed between them",
                       h.msg_id, idle + 1, ring_skipped));
      if (idle < ring_skipped) late_free += ring_skipped - idle;
      else late_other += idle - ring_skipped;
      if (!ring_wrapped) begin
        lap_passes += ring_skipped;
        lap_headers++;
        return;
      end
      lap_passes += ring_skipped - ring_skipped_new_lap;
      if (lap_start >= 0) begin
        lap_cycles = cycle - longint'(h.msg_id) - lap_start;
        laps_measured++;
        if (stepping_b1 && lap_cycles < RING && (laps_measured == 1 || lap_cycles < lap_shortest))
          fail($sformatf("lap %0d took %0d cycles, under %0d", h.lap - 9'd1, lap_cycles, RING));
        if (laps_measured == 1 || lap_cycles < lap_shortest) lap_shortest = lap_cycles;
        if (lap_cycles > lap_longest) lap_longest = lap_cycles;
        if (lap_passes >= 200) begin
          measured = 1000.0 * real'(lap_headers) / real'(lap_cycles);
          expected = 1000.0 * real'(RING - lap_passes) / real'(RING);
          if (laps_held == 0 || lap_passes < held_live_min) held_live_min = lap_passes;
          if (lap_passes > held_live_max) held_live_max = lap_passes;
          if (measured - expected > held_rate_worst || expected - measured > held_rate_worst)
            held_rate_worst = measured > expected ? measured - expected : expected - measured;
          held_rate_measured += measured;
          held_rate_expected += expected;
          laps_held++;
        end
      end
      lap_start = cycle - longint'(h.msg_id);
      lap_passes = ring_skipped_new_lap;
      lap_headers = 1;
    endfunction

    function void send_copy(int i, bit passed = 1'b0);
      copies_sent_group[copies_data[i]] = copies_group[i];
      copies_sent_left[copies_data[i]] = copies_left_at[i];
      copies_sent_passed[copies_data[i]] = passed;
      direct_data.push_back(copies_data[i]);
      direct_when.push_back(0);
    endfunction

    function void copies_delete(int i);
      copies_data.delete(i);
      copies_id.delete(i);
      copies_left_at.delete(i);
      copies_group.delete(i);
    endfunction

    // the first group at the bound, and the held acknowledgments when due
    function void late_step();
      for (int i = 0; i < copies_data.size(); i++) begin
        if (copies_group[i] == 1 && cycle >= copies_left_at[i] + late_bound_cycles)
          fail($sformatf("bench: entry %0d not taken in the last lap before the bound", copies_id[i]));
        if (copies_group[i] < 2 && cycle >= copies_left_at[i] + late_bound_cycles) begin
          send_copy(i);
          copies_delete(i);
          i--;
        end
      end
      for (int i = 0; i < real_held_data.size(); i++) begin
        if (real_held_check[i] && cookies_done.exists(real_held_cookie[i])) real_held_when[i] = cycle;
        if (real_held_when[i] > cycle) continue;
        if (real_held_check[i] && !cookies_done.exists(real_held_cookie[i]))
          fail($sformatf("lap wrap: cookie %h not complete 1,000 cycles after the copy was sent, so the copy was not counted for it",
                         real_held_cookie[i]));
        direct_data.push_back(real_held_data[i]);
        direct_when.push_back(0);
        real_held_data.delete(i);
        real_held_when.delete(i);
        real_held_cookie.delete(i);
        real_held_check.delete(i);
        i--;
      end
    endfunction

    // hold writes, measurement window and write tags in use, once a cycle
    function void late_watch(longint start);
      longint in_use;
      if (!late_measure && cycle >= start + 2 * RING) begin
        late_measure = 1'b1;
        late_last_header = -1;
        lap_start = -1;
      end
      if (late_hold_writes > 0 && !hold_sent && cycle >= start + late_bound_cycles - 6 * RING) begin
        for (int w = 0; w < late_hold_writes; w++) begin
          descriptor_t d;
          d = new_write(12'd1, 0, 40'(HOLD_FIRST_CHUNK * 2048 + 2047), 65536);
          hold_cookie[d.cookie] = 1'b1;
          send_now(d);
        end
        hold_sent = 1'b1;
      end
      in_use = descriptors_accepted - completions_seen;
      if (in_use > tags_in_use_most) begin
        tags_in_use_most = in_use;
        tags_lost_at_most = lost_writes_open;
      end
    endfunction

    // the prediction for a copy as it is accepted
    function void judge_late_copy(logic [127:0] data);
      ack_t a;
      int group;
      int id;
      bit counted;
      bit passed;
      real age;
      longint left;
      a = ack_t'(data);
      id = int'(a.msg_id);
      group = copies_sent_group[data];
      left = copies_sent_left[data];
      passed = copies_sent_passed[data];
      age = real'(cycle - left) / cycles_per_us;
      copies_sent_group.delete(data);
      copies_sent_left.delete(data);
      copies_sent_passed.delete(data);
      counted = ack_intact(data) && a.generation == generation && entry_live[id] && entry_lap[id] == a.lap &&
                entry_node[id] == a.node;
      if (copies_delivered[group] == 0 || age < copies_age_min[group]) copies_age_min[group] = age;
      if (copies_delivered[group] == 0 || age > copies_age_max[group]) copies_age_max[group] = age;
      copies_delivered[group]++;
      if (counted) copies_counted[group]++;
      if (passed) begin
        copies_kept_live[group]++;
        if (counted)
          fail($sformatf("copy for entry %0d lap %0d counted %0.1f us after its header, while its entry is held by a lost message",
                         id, a.lap, age));
        return;
      end
      if (group < 2 && counted)
        fail($sformatf("copy for entry %0d lap %0d meets its entry live in the same lap %0.1f us after its header",
                       id, a.lap, age));
      if (group == 2 && !counted)
        fail($sformatf("bench: copy for entry %0d lap %0d sent at the lap wrap finds the entry %s (lap %0d)",
                       id, a.lap, entry_live[id] ? "live" : "free", entry_lap[id]));
      if (group == 2 && counted && cycle <= left + late_bound_cycles)
        fail($sformatf("copy for entry %0d lap %0d counted against a new message %0.1f us after its header, inside the bound",
                       id, a.lap, age));
      if (group == 2 && counted) begin
        if (copies_counted[2] == 1 || age < alias_age_min) alias_age_min = age;
        if (age > alias_age_max) alias_age_max = age;
        if (stepping_b1 && cycle - left < longint'(512 * RING))
          fail($sformatf("copy for entry %0d lap %0d counted against a new message %0d cycles after its header, under 512 laps of 1,024 cycles",
                         id, a.lap, cycle - left));
      end
    endfunction

    function logic [127:0] stray_ack();
      logic [9:0] id;
      id = 10'(rand32());
      return make_ack(id, lap_previous + 9'd256, 7'(rand32()), generation, 62'(rand128()));
    endfunction

    function int pool_pick();
      int eligible [$];
      if (pool_data.size() == 0) return -1;
      if (ack_mode == 1) begin
        if (pool_data.size() >= ack_depth) return rand_range(0, pool_data.size() - 1);
        for (int i = 0; i < pool_data.size(); i++)
          if (pool_born[i] + ack_max_age <= cycle) return i;
        return -1;
      end
      for (int i = 0; i < pool_data.size(); i++)
        if (pool_release[i] <= cycle) begin
          if (ack_in_order) return i;
          eligible.push_back(i);
        end
      if (eligible.size() == 0) return -1;
      return eligible[rand_range(0, eligible.size() - 1)];
    endfunction

    // other drivers

    function bit ready_level(int mode, inout int left, inout bit level);
      case (mode)
        READY_ALWAYS: return 1'b1;
        READY_NEVER: return 1'b0;
        READY_RANDOM: return chance(50);
        READY_ONCE: return 1'b1;
        default: begin
          if (left <= 0) begin
            level = !level;
            left = level ? rand_range(1, burst_high_max) : rand_range(20, burst_low_max);
          end
          left--;
          return level;
        end
      endcase
    endfunction

    // reset drivers

    // rst_n and ref_rst_n change at least 4% of a clk period away from every rising
    // edge of clk and ref_clk, so that no edge samples the old and the new value in one
    // time step. A change aimed into that window waits until it is past.
    task off_edges();
      realtime guard;
      realtime wait_for;
      realtime since;
      // half a picosecond less, so that a time 4% past an edge counts as past
      guard = 0.04 * clk_period - 0.0005;
      for (int i = 0; i < 8; i++) begin
        wait_for = 0.0;
        since = $realtime - clk_rise_last;
        if (since < guard) wait_for = guard - since;
        else if (clk_period - since < guard) wait_for = clk_period - since + guard;
        since = $realtime - ref_rise_last;
        if (since < guard && guard - since > wait_for) wait_for = guard - since;
        else if (10.0 - since < guard && 10.0 - since + guard > wait_for) wait_for = 10.0 - since + guard;
        if (wait_for == 0.0) return;
        #(wait_for < 0.001 ? 0.001 : wait_for);
      end
      fail("bench: no time away from the clock edges for a reset input");
    endtask

    task rst_assert();
      off_edges();
      rst_n = 1'b0;
    endtask

    task rst_release();
      off_edges();
      rst_n = 1'b1;
      rst_release_time = $realtime;
    endtask

    task ref_assert();
      off_edges();
      ref_rst_n = 1'b0;
      ref_pulses++;
      if (segment_end.size() > 0) segment_end[segment_end.size() - 1] = $realtime;
    endtask

    task ref_release();
      off_edges();
      ref_rst_n = 1'b1;
      segment_start.push_back($realtime);
      segment_end.push_back(1.0e15);
      while (segment_start.size() > 4 && segment_end[0] < rst_release_time - 2000.0) begin
        void'(segment_start.pop_front());
        void'(segment_end.pop_front());
      end
    endtask

    // rst_n for a number of clk periods, from a random point in a cycle
    task pulse_rst(int cycles);
      @(posedge clk);
      #(real'(rand_range(50, 950)) * clk_period / 1000.0);
      rst_assert();
      #(real'(cycles) * clk_period);
      rst_release();
    endtask

    task pulse_ref(int ref_cycles);
      #(real'(rand_range(0, 9999)) / 1000.0);
      ref_assert();
      #(10.0 * real'(ref_cycles));
      ref_release();
    endtask

    task pulse_both(int cycles, int ref_cycles, realtime skew);
      realtime at [4];
      int order [4];
      realtime now;
      at[0] = 0.0;
      at[1] = skew;
      at[2] = real'(cycles) * clk_period;
      at[3] = skew + 10.0 * real'(ref_cycles);
      for (int i = 0; i < 4; i++) order[i] = i;
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3 - i; j++)
          if (at[order[j]] > at[order[j + 1]]) begin
            int swap;
            swap = order[j];
            order[j] = order[j + 1];
            order[j + 1] = swap;
          end
      now = 0.0;
      for (int i = 0; i < 4; i++) begin
        if (at[order[i]] > now) #(at[order[i]] - now);
        now = at[order[i]];
        case (order[i])
          0: rst_assert();
          1: ref_assert();
          2: rst_release();
          default: ref_release();
        endcase
      end
    endtask

    // stimulus helpers

    task step(int cycles = 1);
      repeat (cycles) @(negedge clk);
    endtask

    task wait_active(int limit = 2000);
      int waited;
      waited = 0;
      while (phase != PHASE_ACTIVE) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail("block never left reset");
          end_run();
        end
      end
    endtask

    task push_cfg(logic [63:0] packet, int check = CHECK_NONE, logic [31:0] expected = '0, longint when = 0);
      push_cfg_now(packet, check, expected, when);
    endtask

    function void push_cfg_now(logic [63:0] packet, int check = CHECK_NONE, logic [31:0] expected = '0, longint when = 0);
      cfg_queue.push_back(packet);
      cfg_when.push_back(when);
      cfg_check_queue.push_back(check);
      cfg_expect_queue.push_back(expected);
    endfunction

    task reg_write(logic [7:0] address, logic [31:0] data);
      push_cfg(cfg_write(address, data));
    endtask

    task reg_read(logic [7:0] address, int check = CHECK_MODEL, logic [31:0] expected = '0);
      push_cfg(cfg_read(address, 16'(rand32())), check, expected);
    endtask

    task fill(logic [40:0] key, int way, bit valid, entry_t entry);
      push_cfg(cfg_fill_key(key, way, valid));
      push_cfg(cfg_fill_data(0, entry));
      push_cfg(cfg_fill_data(1, entry));
      push_cfg(cfg_fill_data(2, entry));
    endtask

    function descriptor_t new_write(logic [11:0] volume, int chunk_code, logic [39:0] lba, int blocks);
      descriptor_t d;
      cookie_counter++;
      d.cookie = {16'(rand32()), cookie_counter};
      d.chunk_code = 4'(chunk_code);
      d.volume = volume;
      d.length = 16'(blocks - 1);
      d.flags = 8'(rand32());
      d.lba = lba;
      return d;
    endfunction

    task send(descriptor_t d, longint when = 0);
      send_now(d, when);
    endtask

    function void send_now(descriptor_t d, longint when = 0);
      desc_queue.push_back(d);
      desc_when.push_back(when);
    endfunction

    function entry_t random_entry(int count);
      entry_t entry;
      entry = make_entry(count, rand_range(0, 127), rand_range(0, 127), rand_range(0, 127),
                         rand32(), rand32(), rand32(), 8'(rand32()));
      if (stepping_b0) entry.epoch = chance(epoch_mix) ? epoch_word[7:0] ^ 8'h5A : epoch_word[7:0];
      return entry;
    endfunction

    // A completed write may still owe a miss request for an extent that could also have
    // hit an entry of count 0. Once the ports are quiet, no request is coming.
    function bit write_expects_output(int slot);
      if (!write_done[slot]) return 1'b1;
      for (int x = 0; x < write_extents[slot]; x++) begin
        if (extent_miss_seen[slot][x]) continue;
        load_choices(slot, x);
        if (extent_header_seen[slot][x]) begin
          if (x == write_header_extent[slot] && scratch_headers(1'b0) > write_header_replica[slot]) return 1'b1;
          continue;
        end
        if (scratch_headers(1'b1) > 0 || !scratch_any(3)) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit outputs_busy();
      if (desc_queue.size() > 0 || desc_active || cfg_queue.size() > 0 || cfg_active) return 1'b1;
      if (read_address.size() > 0) return 1'b1;
      foreach (active_slots[i]) if (write_expects_output(active_slots[i])) return 1'b1;
      if (pool_data.size() > 0 || direct_data.size() > 0 || late_data.size() > 0 || ack_active) return 1'b1;
      if (rep_valid === 1'b1 || host_cpl_valid === 1'b1 || cfg_out_valid === 1'b1) return 1'b1;
      return 1'b0;
    endfunction


    // every queue drained and every write settled
    // outputs_busy without the writes' expected outputs
    function bit inputs_or_outputs_busy();
      if (desc_queue.size() > 0 || desc_active || cfg_queue.size() > 0 || cfg_active) return 1'b1;
      if (read_address.size() > 0 || traffic_left > 0 || feeding) return 1'b1;
      if (pool_data.size() > 0 || direct_data.size() > 0 || late_data.size() > 0 || ack_active) return 1'b1;
      if (rep_valid === 1'b1 || host_cpl_valid === 1'b1 || cfg_out_valid === 1'b1) return 1'b1;
      foreach (active_slots[i]) if (!write_done[active_slots[i]]) return 1'b1;
      return 1'b0;
    endfunction

    task wait_quiet(int limit = 30000);
      longint start;
      int still;
      int idle;
      start = cycle;
      still = 0;
      idle = 0;
      while (still < 40) begin
        @(negedge clk);
        if (outputs_busy() || traffic_left > 0 || feeding) still = 0;
        else still++;
        // a miss request that fits two writes is settled once every other output is idle
        if (miss_wait_tag.size() > 0 && !inputs_or_outputs_busy()) idle++;
        else idle = 0;
        if (idle >= 40) begin
          resolve_misses(1'b1);
          idle = 0;
        end
        if (cycle - start > limit) begin
          fail($sformatf("not quiet after %0d cycles: %0d writes open, %0d reads open, %0d acks queued, desc queue %0d",
                         limit, active_slots.size(), read_address.size(), pool_data.size() + direct_data.size() + late_data.size(),
                         desc_queue.size()));
          foreach (active_slots[i]) begin
            int slot;
            slot = active_slots[i];
            $display("  open write cookie %h accepted %0d tag %0d done %0d miss %0d extents %0d messages %0d live %0d header extent %0d replica %0d miss extent %0d",
                     write_desc[slot].cookie, write_accept[slot], write_tag[slot], write_done[slot], write_done_miss[slot], write_extents[slot],
                     write_messages[slot], write_open[slot], write_header_extent[slot], write_header_replica[slot], write_miss_extent[slot]);
            for (int x = 0; x < write_extents[slot]; x++) begin
              load_choices(slot, x);
              for (int c = 0; c < scratch_count; c++)
                $display("    extent %0d key %h choice %0d ok %0d hit %0d count %0d", x, extent_key(slot, x), c, scratch_ok[c], scratch_hit[c], scratch_entry[c].count);
            end
          end
          finalize_all();
          return;
        end
      end
      finalize_all();
    endtask

    task check_registers();
      int stray;
      stray = percent_stray;
      percent_stray = 0;
      wait_quiet();
      reg_read(REG_ID);
      reg_read(REG_CONTROL);
      reg_read(REG_TIMEOUT);
      reg_read(REG_EPOCH);
      reg_read(REG_HIT_COUNT);
      reg_read(REG_MISS_COUNT);
      reg_read(REG_HEADER_COUNT);
      reg_read(REG_ACK_COUNT);
      reg_read(REG_DROP_COUNT);
      reg_read(REG_RESIDUE_COUNT);
      reg_read(REG_TIMEOUT_COUNT);
      reg_read(REG_COMPLETION_COUNT);
      reg_read(REG_STATUS);
      reg_read(REG_TIME);
      reg_read(8'(rand_range(16, 255)));
      wait_quiet();
      percent_stray = stray;
    endtask

    task set_generation(bit enabled = 1'b1);
      logic [7:0] next;
      next = 8'(rand_range(1, 255));
      while (next == generation || next == generation_retired) next = 8'(rand_range(1, 255));
      reg_write(REG_CONTROL, {16'd0, next, 7'd0, enabled});
    endtask

    // both resets asserted just after time zero, so that they fall
    task power_on();
      #(real'(rand_range(1000, 3000)) / 1000.0);
      rst_assert();
      ref_assert();
      #(real'(rand_range(45, 80)));
      ref_release();
      #(real'(rand_range(5, 30)));
      rst_release();
      wait_active();
    endtask

    // both resets, then CONTROL
    task power_up(int timeout = 200, int credits = 64);
      power_on();
      set_generation();
      if (timeout != 200) reg_write(REG_TIMEOUT, 32'(timeout));
      credit_policy = CREDIT_PROMPT;
      credit_grant = credits;
      wait_quiet();
    endtask

    // after a mid-run rst_n: new generation, credits back
    task recover(int timeout = 200, int credits = 64);
      wait_active();
      set_generation();
      if (timeout != 200) reg_write(REG_TIMEOUT, 32'(timeout));
      credit_policy = CREDIT_PROMPT;
      credit_grant = credits;
    endtask

    function void transport_defaults();
      ack_mode = 0;
      ack_delay_min = 1;
      ack_delay_max = 8;
      ack_in_order = 1'b0;
      percent_drop = 0;
      percent_duplicate = 0;
      percent_corrupt = 0;
      percent_corrupt_only = 0;
      percent_late = 0;
      percent_wrong_generation = 0;
      percent_immediate = 0;
      percent_reuse = 0;
      percent_stray = 0;
      drop_next = 0;
      hold_next = 0;
      transport_on = 1'b1;
      ack_flood = 1'b0;
      ack_spacing = 0;
      ack_bank = -1;
    endfunction

    function void transport_flush();
      pool_data.delete();
      pool_release.delete();
      pool_born.delete();
      direct_data.delete();
      direct_when.delete();
      late_data.delete();
      late_cookie.delete();
    endfunction

    // map content used by several runs

    // volumes 1 to 4, chunks 0 to 15 of 2,048 blocks, three replicas each
    task fill_workload_map(int replicas = 3);
      for (int volume = 1; volume <= 4; volume++)
        for (int chunk = 0; chunk < 16; chunk++) begin
          entry_t entry;
          logic [40:0] key;
          entry = random_entry(replicas);
          key = map_key(12'(volume), 29'(chunk));
          fill(key, volume - 1, 1'b1, entry);
        end
    endtask

    function descriptor_t workload_write(int extents);
      int volume;
      int chunk;
      int offset;
      int blocks;
      volume = rand_range(1, 4);
      chunk = rand_range(0, 16 - extents);
      offset = rand_range(0, 2047);
      if (extents == 1) blocks = rand_range(1, 2048 - offset);
      else blocks = (2048 - offset) + 2048 * (extents - 2) + rand_range(1, 2048);
      return new_write(12'(volume), 0, 40'(chunk * 2048 + offset), blocks);
    endfunction

    // runs


    // one acknowledgment lost in a stream that keeps rep_valid high
    task lost_in_stream(longint limit);
      longint start;
      int headers;
      int gaps;
      longint cycles;
      dropped_cookie = -1;
      drop_next = 1;
      start = cycle;
      window_cycles = 0;
      window_headers = 0;
      window_acks = 0;
      window_gaps = 0;
      window_on = 1'b1;
      while (dropped_cookie < 0 || !cookies_done.exists(48'(dropped_cookie))) begin
        step(1);
        if (cycle - start > limit) begin
          fail("write with the lost acknowledgment did not complete while the stream ran");
          break;
        end
      end
      step(1000);
      window_on = 1'b0;
      headers = int'(window_headers);
      gaps = int'(window_gaps);
      cycles = window_cycles;
      $display("lost acknowledgment: write completed after %0d cycles, %0d headers in %0d cycles, %0d cycles without a header",
               cycle - start - 1000, headers, cycles, gaps);
      if (gaps > int'(cycles / 1000) + 2)
        fail($sformatf("header stream lost %0d cycles around one lost acknowledgment", gaps));
    endtask

    // Three messages are lost while counted acknowledgments are accepted in every cycle
    // for 13 us, and each must expire within TIMEOUT + 6 us of its header. The
    // acknowledgments return in order behind a backlog of about 80, built at half rate
    // first, because on B1 every live entry that the head passes costs a header cycle,
    // which would otherwise leave a gap at the port in which a waiting event goes.
    task expiry_behind_ack_stream();
      int timeout;
      longint start;
      longint bound;
      longint accepted_before;
      logic [31:0] acks_before;
      logic [31:0] timeouts_before;
      logic [47:0] lost_cookie [$];
      longint lost_header [$];
      bit lost_late [$];
      timeout = 2;
      bound = us_cycles(real'(timeout + 6));
      reg_write(REG_TIMEOUT, 32'(timeout));
      check_registers();
      acks_before = count_ack;
      timeouts_before = count_timeout;
      accepted_before = acks_accepted;

      // backlog
      transport_defaults();
      ack_in_order = 1'b1;
      ack_delay_min = 4;
      ack_delay_max = 4;
      ack_spacing = 2;
      feed_extents_max = 2;
      feeding = 1'b1;
      step(160);
      ack_spacing = 0;
      step(100);

      // stream with three losses 1 us apart
      window_cycles = 0;
      window_headers = 0;
      window_acks = 0;
      window_gaps = 0;
      window_ack_idle = 0;
      window_ack_held = 0;
      for (int b = 0; b < 4; b++) window_bank_acks[b] = 0;
      window_on = 1'b1;
      start = cycle;
      for (int i = 0; i < 3; i++) begin
        dropped_cookie = -1;
        drop_next = 1;
        while (dropped_cookie < 0) step(1);
        lost_cookie.push_back(48'(dropped_cookie));
        lost_header.push_back(dropped_cycle);
        lost_late.push_back(1'b0);
        step(int'(us_cycles(1.0)));
      end
      while (cycle < start + us_cycles(13.0)) begin
        step(1);
        foreach (lost_cookie[i])
          if (!lost_late[i] && !cookies_done.exists(lost_cookie[i]) && cycle > lost_header[i] + bound) begin
            fail($sformatf("lost message of cookie %h not expired %0d us after its header, under a stream of counted acknowledgments",
                           lost_cookie[i], timeout + 6));
            lost_late[i] = 1'b1;
          end
      end
      window_on = 1'b0;
      feeding = 1'b0;
      $display("ack stream: %0d cycles, %0d acknowledgments accepted (banks %0d %0d %0d %0d), %0d cycles with ack_ready low, %0d without one offered, %0d cycles without a header",
               window_cycles, window_acks, window_bank_acks[0], window_bank_acks[1], window_bank_acks[2], window_bank_acks[3],
               window_ack_held, window_ack_idle, window_gaps);
      if (window_ack_idle != 0) fail($sformatf("bench: acknowledgment stream ran dry in %0d cycles", window_ack_idle));
      foreach (lost_cookie[i]) begin
        if (!cookies_done.exists(lost_cookie[i])) continue;
        $display("lost message %0d: completed %0.2f us after its header (TIMEOUT %0d, bound %0d us)", i,
                 real'(longint'(cookies_done[lost_cookie[i]]) - lost_header[i]) / cycles_per_us, timeout, timeout + 6);
        if (!write_done_timeout(lost_cookie[i])) fail($sformatf("write of cookie %h completed without timeout", lost_cookie[i]));
      end
      wait_quiet();
      check_registers();
      if (count_ack - acks_before != 32'(acks_accepted - accepted_before) || count_timeout - timeouts_before != 32'd3)
        fail($sformatf("ack stream: %0d acknowledgments accepted, ACK_COUNT rose by %0d and TIMEOUT_COUNT by %0d (3 lost)",
                       acks_accepted - accepted_before, count_ack - acks_before, count_timeout - timeouts_before));
    endtask

    task run_workload();
      longint dropped_start;
      int headers_b;
      int gaps_b;
      longint cycles_b;
      power_up(6, 64);
      fill_workload_map(3);
      wait_quiet();

      // latency without contention
      ack_delay_min = 0;
      ack_delay_max = 0;
      ack_in_order = 1'b1;
      percent_immediate = 100;
      measure_latency = 1'b1;
      for (int i = 0; i < 10; i++) begin
        send(workload_write(i < 8 ? 1 : 2));
        wait_quiet();
      end
      measure_latency = 1'b0;
      $display("FIGURE hit_latency_cycles %0d", hit_latency_worst);
      $display("FIGURE completion_latency_cycles %0d", completion_latency_worst);

      // steady state, acknowledgments jittered and out of order
      transport_defaults();
      ack_mode = 1;
      ack_depth = 24;
      ack_max_age = 160;
      feed_extents_max = 2;
      feeding = 1'b1;
      step(3000);
      window_cycles = 0;
      window_headers = 0;
      window_acks = 0;
      window_gaps = 0;
      window_on = 1'b1;
      step(16000);
      window_on = 1'b0;
      $display("FIGURE replica_per_kcycle %0d", (window_headers * 1000 + window_cycles / 2) / window_cycles);
      $display("FIGURE ack_per_kcycle %0d", (window_acks * 1000 + window_cycles / 2) / window_cycles);
      if (window_gaps != 0) fail($sformatf("rep_valid low in %0d cycles of the steady window", window_gaps));

      lost_in_stream(us_cycles(12.0));
      feeding = 1'b0;
      wait_quiet();
      check_registers();

      expiry_behind_ack_stream();
    endtask

    task directed_registers();
      // reset values before CONTROL is written
      power_on();
      reg_read(REG_ID);
      reg_read(REG_CONTROL);
      reg_read(REG_TIMEOUT);
      reg_read(REG_EPOCH);
      reg_read(REG_STATUS);
      for (int a = 8; a < 16; a++) reg_read(8'(a));
      reg_read(8'h06);
      reg_read(8'h07);
      reg_read(8'hFF);
      wait_quiet();

      // host_desc_ready stays low until ENABLE
      send(new_write(12'd7, 0, 40'd100, 1));
      step(40);
      if (active_slots.size() != 0) fail("descriptor accepted before ENABLE");
      set_generation();
      wait_quiet();
      credit_grant = 64;

      // read only and unlisted registers ignore writes
      reg_write(REG_ID, 32'h1234_5678);
      reg_write(REG_TIME, 32'hFF);
      reg_write(REG_HIT_COUNT, 32'hFFFF);
      reg_write(REG_COMPLETION_COUNT, 32'h55);
      reg_write(8'h06, 32'hFFFF_FFFF);
      reg_write(8'h40, 32'hFFFF_FFFF);
      reg_read(REG_ID);
      reg_read(REG_HIT_COUNT);
      reg_read(REG_COMPLETION_COUNT);
      reg_read(8'h06);
      reg_read(8'h40);
      reg_read(REG_TIME);

      // write then read of one register, back to back
      for (int i = 0; i < 6; i++) begin
        logic [31:0] value;
        value = {24'd0, 8'(rand32())};
        reg_write(REG_EPOCH, value);
        reg_read(REG_EPOCH, CHECK_VALUE, value);
      end
      for (int i = 0; i < 7; i++) begin
        logic [7:0] written;
        case (i)
          0: written = 8'd239;
          1: written = 8'd240;
          2: written = 8'd241;
          3: written = 8'd255;
          4: written = 8'd0;
          5: written = 8'd1;
          default: written = 8'd200;
        endcase
        reg_write(REG_TIMEOUT, {24'd0, written});
        reg_read(REG_TIMEOUT, CHECK_VALUE, written > 8'd240 ? 32'd240 : {24'd0, written});
      end
      reg_write(REG_CONTROL, {16'hABCD, generation, 8'h01});
      reg_read(REG_CONTROL);
      reg_write(REG_CONTROL, {16'h0000, generation, 8'h01});
      reg_read(REG_CONTROL);
      reg_write(REG_EPOCH, 32'hDEAD_BE5A);
      reg_read(REG_EPOCH);
      reg_write(REG_EPOCH, 32'h0000_0033);
      reg_read(REG_EPOCH);
      wait_quiet();

      // packets of unknown type
      reg_read(REG_STATUS);
      push_cfg({8'h00, 56'h12_3456_789A_BCDE});
      reg_read(REG_STATUS);
      push_cfg({8'h03, 56'(rand128())});
      push_cfg({8'h81, 56'(rand128())});
      push_cfg({8'h82, 56'(rand128())});
      push_cfg({8'hFF, 56'(rand128())});
      reg_read(REG_STATUS);
      reg_write(REG_STATUS, 32'h0000_0007);
      reg_read(REG_STATUS);
      reg_write(REG_STATUS, 32'h0000_0010);
      reg_read(REG_STATUS);
      wait_quiet();

      // read packets with stray bits, write packets with stray bits
      push_cfg({CFG_READ, REG_ID, 16'h5A5A, 32'hFFFF_FFFF}, CHECK_VALUE, ID_VALUE);
      push_cfg({CFG_WRITE, REG_EPOCH, 16'hFFFF, 32'h0000_0077});
      reg_read(REG_EPOCH, CHECK_VALUE, 32'h77);
      wait_quiet();
      check_registers();
    endtask

    task directed_fills();
      entry_t e [8];
      logic [40:0] k [8];
      for (int i = 0; i < 8; i++) e[i] = random_entry(rand_range(1, 3));

      // four keys of set 0x21, one per way
      for (int i = 0; i < 4; i++) begin
        k[i] = map_key(12'(40 + i), 29'h121);
        fill(k[i], i, 1'b1, e[i]);
      end
      wait_quiet();
      for (int i = 0; i < 4; i++) send(new_write(12'(40 + i), 0, 40'h121 * 2048 + 40'(i * 10), 8));
      wait_quiet();

      // refill of a key held in another way writes that way
      e[4] = random_entry(3);
      fill(k[0], 2, 1'b1, e[4]);
      wait_quiet();
      for (int i = 0; i < 4; i++) send(new_write(12'(40 + i), 0, 40'h121 * 2048 + 40'(100 + i), 3));
      wait_quiet();

      // two fills of one new key, back to back, naming ways 1 and 3
      k[5] = map_key(12'd50, 29'h121);
      e[5] = random_entry(2);
      e[6] = random_entry(3);
      fill(k[5], 1, 1'b1, e[5]);
      fill(k[5], 3, 1'b1, e[6]);
      wait_quiet();
      send(new_write(12'd50, 0, 40'h121 * 2048, 5));
      for (int i = 0; i < 4; i++) send(new_write(12'(40 + i), 0, 40'h121 * 2048 + 40'(200 + i), 3));
      wait_quiet();

      // invalidate the key in way 1, and the named way when the key is absent
      fill(k[5], 0, 1'b0, e[5]);
      fill(map_key(12'd99, 29'h121), 2, 1'b0, e[5]);
      wait_quiet();
      send(new_write(12'd50, 0, 40'h121 * 2048 + 5, 5));
      for (int i = 0; i < 4; i++) send(new_write(12'(40 + i), 0, 40'h121 * 2048 + 40'(300 + i), 3));
      wait_quiet();

      // data packets without a key packet reuse the last key
      e[7] = random_entry(3);
      fill(k[3], 3, 1'b1, e[3]);
      push_cfg(cfg_fill_data(0, e[7]));
      push_cfg(cfg_fill_data(1, e[7]));
      push_cfg(cfg_fill_data(2, e[7]));
      wait_quiet();
      send(new_write(12'(43), 0, 40'h121 * 2048 + 400, 3));
      wait_quiet();

      // stray bits in fill packets are ignored
      begin
        logic [63:0] packet;
        entry_t entry;
        entry = random_entry(2);
        packet = cfg_fill_key(map_key(12'd60, 29'h77), 1, 1'b1);
        packet[54:50] = 5'h1F;
        packet[47:41] = 7'h7F;
        push_cfg(packet);
        packet = cfg_fill_data(0, entry);
        packet[55:48] = 8'hFF;
        push_cfg(packet);
        packet = cfg_fill_data(1, entry);
        packet[55:48] = 8'hA5;
        push_cfg(packet);
        packet = cfg_fill_data(2, entry);
        packet[55:32] = 24'hFFFFFF;
        push_cfg(packet);
        wait_quiet();
        send(new_write(12'd60, 0, 40'h77 * 2048 + 9, 2));
        wait_quiet();
      end
    endtask

    task directed_extents();
      entry_t entry;
      // hit, hit, miss with acknowledgments held back
      fill(map_key(12'd5, 29'd10), 0, 1'b1, random_entry(3));
      fill(map_key(12'd5, 29'd11), 1, 1'b1, random_entry(2));
      fill(map_key(12'd5, 29'd13), 0, 1'b1, random_entry(0));
      fill(map_key(12'd5, 29'd14), 0, 1'b1, random_entry(1));
      wait_quiet();
      ack_delay_min = 150;
      ack_delay_max = 300;
      send(new_write(12'd5, 0, 40'd10 * 2048 + 40'd1000, 2048 * 2));
      wait_quiet();
      // miss first, then hits; one silent entry; all miss
      send(new_write(12'd5, 0, 40'd9 * 2048 + 40'd2000, 2048 + 100));
      send(new_write(12'd5, 0, 40'd12 * 2048 + 40'd7, 2048 * 2 + 5));
      send(new_write(12'd5, 0, 40'd13 * 2048, 2048));
      send(new_write(12'd6, 0, 40'd13 * 2048, 2048 * 3));
      wait_quiet();
      transport_defaults();

      // node orders (A,B)(A,B), (A,B,C)(B,C,A) and one node three times
      fill(map_key(12'd8, 29'd0), 0, 1'b1, make_entry(2, 5, 9, 0, rand32(), rand32(), 0, map_epoch(8'd1)));
      fill(map_key(12'd8, 29'd1), 0, 1'b1, make_entry(2, 5, 9, 0, rand32(), rand32(), 0, map_epoch(8'd2)));
      fill(map_key(12'd8, 29'd2), 0, 1'b1, make_entry(2, 5, 9, 0, rand32(), rand32(), 0, map_epoch(8'd3)));
      fill(map_key(12'd8, 29'd3), 0, 1'b1, make_entry(3, 1, 2, 3, rand32(), rand32(), rand32(), map_epoch(8'd4)));
      fill(map_key(12'd8, 29'd4), 0, 1'b1, make_entry(3, 2, 3, 1, rand32(), rand32(), rand32(), map_epoch(8'd5)));
      fill(map_key(12'd8, 29'd5), 0, 1'b1, make_entry(3, 127, 127, 127, rand32(), rand32(), rand32(), map_epoch(8'd6)));
      fill(map_key(12'd8, 29'd6), 0, 1'b1, make_entry(3, 0, 127, 0, 32'hFFFF_FFFF, 32'h0, 32'h8000_0000, map_epoch(8'hFF)));
      wait_quiet();
      send(new_write(12'd8, 0, 40'd0, 2048 * 3));
      send(new_write(12'd8, 0, 40'd3 * 2048 + 5, 2048 * 4 - 10));
      send(new_write(12'd8, 0, 40'd3 * 2048 + 17, 2048 * 2));
      send(new_write(12'd8, 0, 40'd1 * 2048 + 1, 2048 * 2 - 2));
      wait_quiet();

      // 33 extents, and the end of the block range
      for (int c = 0; c < 34; c++)
        if (c % 3 != 1) fill(map_key(12'd9, 29'(c + 200)), c % 4, 1'b1, random_entry(rand_range(0, 3)));
      wait_quiet();
      send(new_write(12'd9, 0, 40'd200 * 2048 + 40'd1, 65536));
      send(new_write(12'd9, 0, 40'd200 * 2048, 65536));
      fill(map_key(12'd10, 29'h1FFF_FFFF), 0, 1'b1, random_entry(3));
      fill(map_key(12'd10, 29'd0), 0, 1'b1, random_entry(2));
      wait_quiet();
      send(new_write(12'd10, 0, 40'hFF_FFFF_FC00, 3000));
      wait_quiet();

      // large chunks, offsets and bases that wrap
      for (int code = 1; code < 16; code += 2) begin
        logic [28:0] chunk;
        logic [39:0] lba;
        chunk = 29'(rand32()) >> (code);
        entry = make_entry(3, rand_range(0, 127), rand_range(0, 127), rand_range(0, 127), 32'hFFFF_FF00 | 32'(rand32() & 32'hFF), rand32(), rand32(), map_epoch(8'(rand32())));
        fill(map_key(12'(code + 100), chunk), code % 4, 1'b1, entry);
        wait_quiet();
        lba = (40'(chunk) << (11 + code)) + (40'(rand32()) & ((40'd1 << (11 + code)) - 1));
        send(new_write(12'(code + 100), code, lba, rand_range(1, 65536)));
        wait_quiet();
      end

      // EPOCH changed before a lookup
      reg_write(REG_EPOCH, 32'h0000_00A7);
      send(new_write(12'd8, 0, 40'd4 * 2048 + 100, 50));
      reg_read(REG_EPOCH);
      wait_quiet();
    endtask

    task run_config();
      directed_registers();
      directed_fills();

      // ENABLE cleared: no descriptor is taken
      reg_write(REG_CONTROL, {16'd0, generation, 8'h00});
      wait_quiet();
      send(new_write(12'd8, 0, 40'd0, 10));
      step(100);
      if (active_slots.size() != 0) fail("descriptor accepted with ENABLE clear");
      reg_write(REG_CONTROL, {16'd0, generation, 8'h01});
      wait_quiet();

      // a new generation while quiet
      set_generation();
      wait_quiet();
      check_registers();

      status_meetings();
      if (stepping_b0) residue_cases();
      check_registers();
    endtask

    // event of a STATUS bit
    function logic [127:0] status_event_ack(int bit_index);
      logic [127:0] ack;
      int flip;
      ack = stray_ack();
      if (bit_index == 2) begin
        flip = rand_range(0, 127);
        ack[flip] = !ack[flip];
      end
      return ack;
    endfunction

    // one event against one packet
    task status_meeting(int bit_index, bit clear, int offset, output bit seen);
      longint at;
      int probes;
      wait_quiet();
      reg_write(REG_STATUS, 32'd1 << bit_index);
      wait_quiet();
      at = cycle + 8;
      direct_data.push_back(status_event_ack(bit_index));
      direct_when.push_back(at - 1);
      if (clear) push_cfg(cfg_write(REG_STATUS, 32'd1 << bit_index), CHECK_NONE, '0, at + offset - 1);
      else push_cfg(cfg_read(REG_STATUS, 16'(rand32())), CHECK_NONE, '0, at + offset - 1);
      probes = status_probes;
      wait_quiet();
      if (ack_last_accept != at || cfg_last_accept != at + offset)
        fail($sformatf("bench: STATUS meeting accepted at cycles %0d and %0d, planned %0d and %0d",
                       ack_last_accept, cfg_last_accept, at, at + offset));
      if (clear) begin
        probes = status_probes;
        reg_read(REG_STATUS, CHECK_NONE);
        wait_quiet();
      end
      if (status_probes == probes) fail("bench: STATUS meeting got no read response");
      seen = status_probe[bit_index];
    endtask

    // The event is placed against a read and against a clearing write at each offset.
    // A read and a write accepted at the same offset are executed in the same cycle, so
    // the first offset at which a read sees the event is the first at which a write comes
    // after it. The write one offset earlier meets the event and must leave the bit set.
    task status_meetings();
      for (int bit_index = 1; bit_index <= 2; bit_index++) begin
        bit seen [MEET_LAST - MEET_FIRST + 1];
        bit kept [MEET_LAST - MEET_FIRST + 1];
        int read_from;
        int clear_from;
        string pattern_seen;
        string pattern_kept;
        pattern_seen = "";
        pattern_kept = "";
        for (int offset = MEET_FIRST; offset <= MEET_LAST; offset++) begin
          status_meeting(bit_index, 1'b0, offset, seen[offset - MEET_FIRST]);
          status_meeting(bit_index, 1'b1, offset, kept[offset - MEET_FIRST]);
          pattern_seen = {pattern_seen, seen[offset - MEET_FIRST] ? "1" : "0"};
          pattern_kept = {pattern_kept, kept[offset - MEET_FIRST] ? "1" : "0"};
        end
        $display("STATUS bit %0d, event against a read at offsets %0d to %0d: %s, against a clearing write: %s",
                 bit_index, MEET_FIRST, MEET_LAST, pattern_seen, pattern_kept);
        if (bit_index == 2 && !stepping_b0) begin
          foreach (seen[i])
            if (seen[i] || kept[i]) begin
              fail("STATUS bit 2 set in stepping A0");
              break;
            end
          continue;
        end

        // one step in each sweep
        read_from = MEET_LAST + 1;
        clear_from = MEET_LAST + 1;
        for (int i = MEET_LAST - MEET_FIRST; i >= 0; i--) begin
          if (seen[i]) read_from = MEET_FIRST + i;
          if (!kept[i]) clear_from = MEET_FIRST + i;
        end
        for (int i = 0; i <= MEET_LAST - MEET_FIRST; i++) begin
          if (seen[i] != (MEET_FIRST + i >= read_from)) begin
            fail($sformatf("STATUS bit %0d: reads around its event are not 0 and then 1 (%s)", bit_index, pattern_seen));
            break;
          end
          if (kept[i] != (MEET_FIRST + i < clear_from)) begin
            fail($sformatf("STATUS bit %0d: clearing writes around its event are not 1 and then 0 (%s)", bit_index, pattern_kept));
            break;
          end
        end
        if (read_from == MEET_FIRST || read_from > MEET_LAST || clear_from == MEET_FIRST || clear_from > MEET_LAST)
          fail($sformatf("STATUS bit %0d: the sweep does not reach both outcomes", bit_index));
        else if (clear_from == read_from - 1)
          fail($sformatf("STATUS bit %0d: a clearing write in the cycle of its event left it clear", bit_index));
        else if (clear_from != read_from)
          fail($sformatf("STATUS bit %0d: a write at offset %0d comes after the event, a read only from offset %0d", bit_index, clear_from, read_from));
      end
      wait_quiet();
      reg_write(REG_STATUS, 32'h0000_0006);
      reg_read(REG_STATUS);
      wait_quiet();
    endtask

    task residue_cases();
      logic [31:0] epoch_now;
      logic [31:0] timeout_now;

      // set by a failure
      reg_write(REG_STATUS, 32'h0000_001F);
      reg_read(REG_STATUS);
      wait_quiet();
      direct_data.push_back(status_event_ack(2));
      direct_when.push_back(0);
      wait_quiet();
      reg_read(REG_STATUS);
      reg_read(REG_RESIDUE_COUNT);
      wait_quiet();
      direct_data.push_back(status_event_ack(1));
      direct_when.push_back(0);
      wait_quiet();
      reg_read(REG_STATUS);

      // writes that leave it set
      epoch_now = {24'd0, epoch_word[7:0]};
      timeout_now = 32'(timeout_ticks);
      reg_write(REG_STATUS, 32'h0000_001B);
      reg_read(REG_STATUS);
      reg_write(REG_STATUS, 32'hFFFF_FFFB);
      reg_read(REG_STATUS);
      reg_write(REG_CONTROL, {16'd0, generation, 8'h05});
      reg_write(REG_EPOCH, 32'h0000_0004);
      reg_write(REG_EPOCH, epoch_now);
      reg_write(REG_TIMEOUT, 32'h0000_0004);
      reg_write(REG_TIMEOUT, timeout_now);
      reg_write(REG_ID, 32'h0000_0004);
      reg_write(REG_RESIDUE_COUNT, 32'h0000_0004);
      reg_write(8'h06, 32'h0000_0004);
      reg_write(8'h14, 32'h0000_0004);
      reg_write(8'h84, 32'h0000_0004);
      reg_read(REG_STATUS);
      wait_quiet();

      // clearing writes
      reg_write(REG_STATUS, 32'h0000_0004);
      reg_read(REG_STATUS);
      direct_data.push_back(status_event_ack(2));
      direct_when.push_back(0);
      wait_quiet();
      reg_read(REG_STATUS);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_read(REG_STATUS);
      wait_quiet();

      // clear while idle (DR-8)
      transport_defaults();
      percent_corrupt = 30;
      for (int i = 0; i < 12; i++) send(new_write(12'(40 + i % 4), 0, 40'h121 * 2048 + 40'(i), 3));
      wait_quiet();
      transport_defaults();
      step(3000);
      reg_read(REG_STATUS);
      wait_quiet();
      step(3000);
      reg_write(REG_STATUS, 32'h0000_0004);
      step(3000);
      reg_read(REG_STATUS);
      wait_quiet();
      if (status_probe[2] !== 1'b0) fail("STATUS.RESIDUE not cleared by a write while the block was idle");
    endtask

    // the descriptor driver sends these writes while the run goes on
    function void random_traffic(int writes, int gap_max);
      traffic_left = writes;
      traffic_gap = gap_max;
      traffic_next = cycle;
    endfunction

    function void traffic_step();
      descriptor_t d;
      if (feeding && desc_queue.size() < 6) send_now(workload_write(rand_range(1, feed_extents_max)));
      if (traffic_left > 0 && desc_queue.size() < 4 && cycle >= traffic_next) begin
        d = workload_write(chance(80) ? 1 : rand_range(2, 3));
        if (chance(15)) d.volume = 12'(rand_range(9, 12));
        send_now(d);
        traffic_left--;
        traffic_next = cycle + longint'(rand_range(0, traffic_gap));
        if (chance(3)) push_cfg_now(cfg_read(REG_ID, 16'(rand32())), CHECK_MODEL);
        if (chance(2)) push_cfg_now(cfg_read(REG_TIMEOUT, 16'(rand32())), CHECK_MODEL);
      end
    endfunction

    // one bank's sub-acknowledgments held, then sent back to back while headers keep
    // coming, so that the bank's new messages are built while it is read in every cycle
    task bank_floods();
      transport_defaults();
      feed_extents_max = 1;
      feeding = 1'b1;
      step(200);
      for (int round = 0; round < 12; round++) begin
        int bank;
        int held;
        bank = round % 4;
        held = rand_range(40, 100);
        hold_next = held;
        held_acks.delete();
        while (held_acks.size() < held) step(1);
        while (held_acks.size() > 0) begin
          ack_t a;
          a = ack_t'(held_acks[0]);
          if (int'(a.msg_id[1:0]) == bank) begin
            direct_data.push_back(held_acks[0]);
            direct_when.push_back(0);
          end else begin
            pool_add(held_acks[0], rand_range(1, 40));
          end
          void'(held_acks.pop_front());
        end
        step(rand_range(80, 160));
      end
      feeding = 1'b0;
      wait_quiet();
      check_registers();
    endtask

    // Every message's acknowledgment is sent twice, the copy exactly one or two
    // cycles after the first was accepted, in ring order over the wrap. A write's
    // messages are acknowledged four cycles apart or more, so a copy counted again
    // would complete its write while a later replica is still open.
    task duplicate_gaps();
      logic [31:0] drops_before;
      int duplicates;
      reg_write(REG_TIMEOUT, 32'd200);
      reg_write(REG_STATUS, 32'h0000_001F);
      wait_quiet();
      reg_read(REG_DROP_COUNT);
      reg_read(REG_STATUS);
      wait_quiet();
      drops_before = count_drop;
      duplicates = 0;
      for (int gap = 1; gap <= 2; gap++) begin
        int sent;
        longint start;
        transport_defaults();
        ack_spacing = gap;
        hold_next = 1 << 30;
        held_acks.delete();
        gap_watch = 1'b1;
        sent = 0;
        start = cycle;
        while (sent < 1100) begin
          if (held_acks.size() < 12 && desc_queue.size() == 0 && !desc_active) send_now(workload_write(1));
          if (held_acks.size() > 0 && direct_data.size() == 0 && !ack_active && cycle >= ack_last_accept + 3) begin
            direct_data.push_back(held_acks[0]);
            direct_when.push_back(0);
            direct_data.push_back(held_acks.pop_front());
            direct_when.push_back(0);
            sent++;
          end
          step(1);
          if (cycle - start > 40000) begin
            fail($sformatf("duplicates at a gap of %0d: only %0d sent in 40,000 cycles", gap, sent));
            break;
          end
        end
        hold_next = 0;
        while (held_acks.size() > 0) begin
          direct_data.push_back(held_acks.pop_front());
          direct_when.push_back(0);
        end
        wait_quiet();
        gap_watch = 1'b0;
        duplicates += sent;
        $display("duplicates %0d cycle after the first copy: %0d reached, banks %0d %0d %0d %0d, entry 1023 %0d times, entry 0 %0d times",
                 gap, gap_copies[gap], gap_banks[gap][0], gap_banks[gap][1], gap_banks[gap][2], gap_banks[gap][3],
                 gap_last_entry[gap], gap_first_entry[gap]);
        if (gap_copies[gap] < 100 || gap_last_entry[gap] == 0 || gap_first_entry[gap] == 0 ||
            gap_banks[gap][0] == 0 || gap_banks[gap][1] == 0 || gap_banks[gap][2] == 0 || gap_banks[gap][3] == 0)
          fail($sformatf("duplicates at a gap of %0d cycles not reached at 100 messages, every bank and the wrap", gap));
      end
      transport_defaults();
      if (count_drop != drops_before + 32'(duplicates))
        fail($sformatf("bench: %0d drops predicted for %0d duplicates", count_drop - drops_before, duplicates));
      if (!status_set[1]) fail("bench: STATUS.DROP not predicted after the duplicates");
      reg_read(REG_DROP_COUNT, CHECK_VALUE, drops_before + 32'(duplicates));
      reg_read(REG_STATUS);
      check_registers();
    endtask

    task run_acks();
      string part;
      power_up(2, 64);
      fill_workload_map(3);
      for (int volume = 1; volume <= 4; volume++)
        for (int chunk = 0; chunk < 16; chunk += 3)
          fill(map_key(12'(volume), 29'(chunk)), volume - 1, 1'b1, random_entry(chunk % 4));
      wait_quiet();
      if ($value$plusargs("part=%s", part) && part == "duplicates") begin
        duplicate_gaps();
        return;
      end

      // duplicates, losses, corruption, late and stray acknowledgments
      transport_defaults();
      ack_delay_min = 0;
      ack_delay_max = 30;
      percent_drop = 4;
      percent_duplicate = 10;
      percent_corrupt = 6;
      percent_corrupt_only = 3;
      percent_late = 4;
      percent_wrong_generation = 5;
      percent_immediate = 15;
      percent_stray = 8;
      random_traffic(500, 12);
      wait_quiet();
      check_registers();

      // a duplicate delivered after its entry is reused
      transport_defaults();
      ack_delay_min = 2;
      ack_delay_max = 20;
      percent_reuse = 2;
      random_traffic(900, 2);
      wait_quiet();
      if (reuse_id.size() > 40) note($sformatf("%0d held duplicates not yet delivered", reuse_id.size()));
      reuse_data.delete();
      reuse_id.delete();
      reuse_lap.delete();

      // back to back duplicates and acknowledgments in the cycle after their header
      transport_defaults();
      percent_immediate = 100;
      percent_duplicate = 50;
      random_traffic(200, 6);
      wait_quiet();
      check_registers();

      // Only messages in bank 0 are acknowledged, three cycles apart. The rest stay live
      // until they time out, so the ring places most new messages in bank 0 and the timeout
      // pointer must force its reads of that bank, often while A-IN is empty.
      transport_defaults();
      ack_spacing = 3;
      ack_bank = 0;
      feed_extents_max = 3;
      feeding = 1'b1;
      step(6000);
      feeding = 1'b0;
      wait_quiet();
      check_registers();

      bank_floods();

      // A fifth of the acknowledgments lost in a full stream, so that both event slots
      // fill behind counted acknowledgments. Every loss must still expire in its window.
      reg_write(REG_TIMEOUT, 32'd1);
      wait_quiet();
      transport_defaults();
      ack_mode = 1;
      ack_depth = 24;
      ack_max_age = 160;
      percent_drop = 20;
      feed_extents_max = 2;
      feeding = 1'b1;
      step(6000);
      feeding = 1'b0;
      wait_quiet();
      check_registers();

      duplicate_gaps();
    endtask

    function bit write_done_timeout(logic [47:0] cookie);
      return cookies_timeout.exists(cookie) && cookies_timeout[cookie];
    endfunction

    task wait_cookie(logic [47:0] cookie, longint limit, string what);
      longint start;
      start = cycle;
      while (!cookies_done.exists(cookie)) begin
        step(1);
        if (cycle - start > limit) begin
          fail($sformatf("%s: no completion after %0d cycles", what, limit));
          return;
        end
      end
    endtask

    // An acknowledgment that meets the timeout event of its own message at the match.
    // The timeout pointer's phase is taken from the completion of a message that timed
    // out, and the acknowledgment is aimed at offsets around the predicted event. The
    // offset reached is measured from the ports: the event cycle from the completion of
    // a message that timed out, and the match cycle from the acceptance cycle plus the
    // latency that acknowledged messages show. Each offset from -4 to +4 must be reached
    // twice. Up to 0 the acknowledgment is counted, from +1 the timeout.
    task ack_timeout_collisions();
      descriptor_t d;
      longint event_cycle;
      int event_id;
      int window;
      longint visit;
      longint tick_two;
      int reached [9];
      int trials;
      int match_latency;
      bit latency_known;
      reg_write(REG_TIMEOUT, 32'd1);
      wait_quiet();
      transport_defaults();
      drop_next = 1;
      d = workload_write(1);
      send(d);
      wait_cookie(d.cookie, us_cycles(5.0), "lost message with TIMEOUT 1");
      event_cycle = longint'(cookies_done[d.cookie]) - 4;
      event_id = dropped_id;
      reg_read(REG_ACK_COUNT);
      wait_quiet();
      foreach (reached[i]) reached[i] = 0;
      match_latency = 2;
      latency_known = 1'b0;
      trials = 0;
      while (trials < 60) begin
        int aim;
        int offset;
        int id;
        longint built;
        bit usable;
        bit acknowledged;
        logic [31:0] acks_before;
        logic [31:0] timeouts_before;
        logic [31:0] drops_before;
        ack_t held;
        aim = 99;
        for (int k = 0; k < 9; k++) if (reached[k] < 2 && aim == 99) aim = k - 4;
        if (aim == 99) break;
        trials++;
        find_tick();
        wait_quiet();
        acks_before = count_ack;
        timeouts_before = count_timeout;
        drops_before = count_drop;
        hold_next = 1;
        held_acks.delete();
        d = workload_write(1);
        send(d);
        while (held_acks.size() == 0) step(1);
        held = ack_t'(held_acks[0]);
        id = int'(held.msg_id);
        built = held_cycle - 2;

        // the first pass after two tick boundaries, kept clear of the boundary
        tick_two = tick_seen_cycle;
        while (tick_two <= built) tick_two += us_cycles(1.0);
        tick_two += us_cycles(1.0);
        window = ((id >> 2) - (event_id >> 2) + 256) % 256;
        visit = event_cycle + 7 * window;
        while (visit < tick_two - 16) visit += 1792;
        usable = visit >= tick_two + 16;
        meet_data = held_acks[0];
        meet_accept = -1;
        direct_data.push_back(held_acks.pop_front());
        direct_when.push_back(usable ? visit + aim - match_latency - 1 : visit - 60);
        wait_cookie(d.cookie, us_cycles(6.0), "collision of an acknowledgment and its timeout");
        if (!cookies_done.exists(d.cookie) || meet_accept < 0) break;
        acknowledged = !write_done_timeout(d.cookie);
        if (acknowledged) begin
          int latency;
          latency = int'(longint'(cookies_done[d.cookie]) - 4 - meet_accept);
          if (latency_known && latency != match_latency)
            fail($sformatf("acknowledgment counted %0d cycles after its acceptance, %0d before", latency, match_latency));
          match_latency = latency;
          latency_known = 1'b1;
        end else begin
          if (longint'(cookies_done[d.cookie]) - 4 != visit)
            fail($sformatf("bench: timeout event at cycle %0d, predicted %0d", longint'(cookies_done[d.cookie]) - 4, visit));
          event_cycle = longint'(cookies_done[d.cookie]) - 4;
          event_id = id;
        end
        offset = int'(meet_accept + match_latency - visit);
        if (!usable) begin
          $display("acknowledgment %0d cycles from the timeout event: not counted, the pass is too close to a tick", offset);
          wait_quiet();
          continue;
        end
        if (!latency_known) begin
          $display("acknowledgment %0d cycles from the timeout event: not counted, match latency not yet known", offset);
          wait_quiet();
          continue;
        end
        $display("acknowledgment %0d cycles from the timeout event: %s", offset, acknowledged ? "acknowledged" : "timed out");
        if (offset >= -4 && offset <= 4) reached[offset + 4]++;
        if (acknowledged != (offset <= 0))
          fail($sformatf("acknowledgment %0d cycles from the timeout event of its message %s", offset,
                         acknowledged ? "was counted" : "lost to the timeout"));

        // one decrement for the write, counted once as acknowledged or as timed out
        reg_read(REG_ACK_COUNT);
        reg_read(REG_TIMEOUT_COUNT);
        reg_read(REG_DROP_COUNT);
        wait_quiet();
        if (count_ack - acks_before != (acknowledged ? 1 : 0) || count_timeout - timeouts_before != (acknowledged ? 0 : 1) ||
            count_drop - drops_before != (acknowledged ? 0 : 1))
          fail($sformatf("offset %0d: ACK_COUNT, TIMEOUT_COUNT and DROP_COUNT rose by %0d, %0d and %0d", offset,
                         count_ack - acks_before, count_timeout - timeouts_before, count_drop - drops_before));
      end
      meet_data = '0;
      $display("acknowledgments reached at offsets -4 to +4 from the timeout event: %0d %0d %0d %0d %0d %0d %0d %0d %0d in %0d trials",
               reached[0], reached[1], reached[2], reached[3], reached[4], reached[5], reached[6], reached[7], reached[8], trials);
      foreach (reached[k])
        if (reached[k] < 2) fail($sformatf("offset %0d from the timeout event reached %0d times, expected 2", k - 4, reached[k]));
      wait_quiet();
      check_registers();

      // The same meeting, with the entry taken again by the next message right after
      // it. A timeout event that was not cancelled would expire the new message.
      reg_write(REG_TIMEOUT, 32'd2);
      wait_quiet();
      for (int trial = 0; trial < 6; trial++) begin
        descriptor_t next;
        longint taken;
        int offset;
        int id;
        offset = trial % 2;
        hold_next = 1;
        held_acks.delete();
        d = workload_write(1);
        send(d);
        while (held_acks.size() == 0) step(1);
        begin
          ack_t held;
          longint built;
          longint spacing;
          held = ack_t'(held_acks[0]);
          id = int'(held.msg_id);
          built = held_cycle - 2;
          tick_two = tick_seen_cycle;
          while (tick_two <= built) tick_two += us_cycles(1.0);
          tick_two += 2 * us_cycles(1.0);
          window = ((id >> 2) - (event_id >> 2) + 256) % 256;
          visit = event_cycle + 7 * window;
          while (visit < tick_two + 2) visit += 1792;
          direct_data.push_back(held_acks.pop_front());
          direct_when.push_back(visit + offset - 3);
          // 1,023 messages take every other entry, the last of them claiming the
          // head at about the meeting, so that the next write takes the entry again
          taken = visit + offset - 4 + trial / 2;
          spacing = (taken - 40 - cycle) / 1022;
          if (spacing < 2) begin
            note("not enough time to bring the ring round before the meeting");
            spacing = 2;
          end
          for (int i = 0; i < 1022; i++) send(workload_write(1), cycle + 1 + i * spacing);
          send(workload_write(1), taken - 1);
          next = workload_write(1);
          send(next, taken + 1);
          taken = taken + 2;
          wait_cookie(next.cookie, us_cycles(8.0), "write built in the entry of a message that met its timeout");
          if (cookie_slot.exists(next.cookie) && write_accept[cookie_slot[next.cookie]] != taken)
            note($sformatf("write meant for the reused entry accepted at cycle %0d, not %0d", write_accept[cookie_slot[next.cookie]], taken));
          if (ring_previous != id) note($sformatf("bench: entry %0d not reached, last header took entry %0d", id, ring_previous));
          wait_quiet();
          if (write_done_timeout(d.cookie)) begin
            event_cycle = longint'(cookies_done[d.cookie]) - 4;
            event_id = id;
          end
        end
      end
      check_registers();
    endtask

    task run_timeouts();
      descriptor_t d;
      longint start;
      int first_id;
      power_up(0, 64);
      fill_workload_map(1);
      wait_quiet();

      // TIMEOUT of 0 keeps a lost message forever, until a timeout is set
      transport_defaults();
      drop_next = 1;
      d = workload_write(1);
      send(d);
      step(us_cycles(6.0));
      if (cookies_done.exists(d.cookie)) fail("message timed out with TIMEOUT at 0");
      reg_write(REG_TIMEOUT, 32'd2);
      wait_cookie(d.cookie, us_cycles(4.0), "lost message after TIMEOUT set to 2");
      wait_quiet();

      // small timeouts with losses in light traffic
      for (int t = 1; t <= 3; t += 2) begin
        reg_write(REG_TIMEOUT, 32'(t));
        wait_quiet();
        transport_defaults();
        percent_drop = 15;
        percent_late = 10;
        percent_corrupt_only = 5;
        ack_delay_max = 40;
        random_traffic(60, 40);
        wait_quiet(us_cycles(12.0));
      end
      check_registers();

      // a timeout event waiting behind a stream of acknowledgments must not hit
      // the next message built in the same entry
      reg_write(REG_TIMEOUT, 32'd2);
      wait_quiet();
      transport_defaults();
      ack_delay_min = 0;
      ack_delay_max = 3;
      hold_next = 1;
      held_acks.delete();
      d = workload_write(1);
      send(d);
      while (held_acks.size() == 0) step(1);
      begin
        ack_t held;
        held = ack_t'(held_acks[0]);
        first_id = int'(held.msg_id);
      end
      write_no_deadline[cookie_slot[d.cookie]] = 1'b1;
      for (int i = 0; i < RING; i++) if (entry_live[i]) entry_no_deadline[i] = 1'b1;
      start = cycle;
      ack_flood = 1'b1;
      // about 1,000 messages over 5.5 us, so the ring comes back to the held entry later
      for (int i = 0; i < 1015; i++) begin
        send(workload_write(1));
        step(int'(us_cycles(5.4)) / 1015);
      end
      while (cycle < start + us_cycles(5.6)) step(1);
      direct_data.push_back(held_acks.pop_front());
      direct_when.push_back(0);
      step(4);
      while (ring_previous != first_id) begin
        send(workload_write(1));
        step(1);
        if (cycle > start + us_cycles(9.0)) begin
          fail("ring did not come back to the held entry");
          break;
        end
      end
      ack_flood = 1'b0;
      $display("held entry %0d reused at cycle %0d, %0d cycles after the first message", first_id, cycle, cycle - start);
      wait_quiet();
      check_registers();

      ack_timeout_collisions();

      // the longest timeout still expires, with light traffic around it
      reg_write(REG_TIMEOUT, 32'd255);
      reg_read(REG_TIMEOUT, CHECK_VALUE, 32'd240);
      wait_quiet();
      transport_defaults();
      drop_next = 1;
      dropped_cookie = -1;
      d = workload_write(1);
      send(d);
      start = cycle;
      while (dropped_cookie < 0) step(1);
      if (48'(dropped_cookie) != d.cookie) fail("bench: lost acknowledgment taken from another write");
      ack_delay_max = 40;
      percent_duplicate = 10;
      percent_corrupt = 8;
      percent_wrong_generation = 5;
      percent_immediate = 20;
      percent_stray = 2;
      random_traffic(500, 400);
      while (!cookies_done.exists(d.cookie)) begin
        step(1);
        if (cycle - start > us_cycles(245.0)) begin
          fail("message with TIMEOUT 240 did not expire within 243 us");
          break;
        end
      end
      $display("TIMEOUT 240: lost message expired after %0.1f us", real'(cycle - start) / cycles_per_us);
      traffic_left = 0;
      wait_quiet();
      check_registers();

      // one acknowledgment lost in sustained traffic
      reg_write(REG_TIMEOUT, 32'd2);
      fill_workload_map(3);
      wait_quiet();
      transport_defaults();
      ack_mode = 1;
      ack_depth = 24;
      ack_max_age = 160;
      feed_extents_max = 1;
      feeding = 1'b1;
      step(1500);
      lost_in_stream(us_cycles(7.0));
      feeding = 1'b0;
      wait_quiet();
      check_registers();
    endtask

    // The ring turns at full rate for more than 512 laps while copies of some
    // acknowledgments are held and sent late (see late_header).
    task run_late_acks();
      longint start;
      real bound_us;
      int timeout;
      real live_average;
      real rate_measured;
      real rate_expected;
      timeout = 200;
      void'($value$plusargs("timeout=%d", timeout));
      power_up(timeout, 64);

      // three replicas on one node, so an entry taken 512 laps later has the copy's node
      for (int volume = 1; volume <= 4; volume++)
        for (int chunk = 0; chunk < 16; chunk++) begin
          entry_t entry;
          entry = random_entry(3);
          entry.node0 = 7'd5;
          entry.node1 = 7'd5;
          entry.node2 = 7'd5;
          fill(map_key(12'(volume), 29'(chunk)), volume - 1, 1'b1, entry);
        end

      // +hold=N sends N writes of 33 extents, 99 messages each, six laps before the
      // bound and loses all their acknowledgments, so their entries stay live across the
      // laps of the copies while the writes hold only N tags
      void'($value$plusargs("hold=%d", late_hold_writes));
      if (late_hold_writes > 0)
        for (int chunk = HOLD_FIRST_CHUNK; chunk < HOLD_FIRST_CHUNK + 33; chunk++)
          fill(map_key(12'd1, 29'(chunk)), 0, 1'b1, random_entry(3));
      wait_quiet();

      bound_us = clk_period < 1.05 ? 520.0 : 580.0;
      late_bound_cycles = us_cycles(bound_us);
      transport_defaults();
      ack_in_order = 1'b1;
      feed_extents_max = 2;
      // +lose=N loses every Nth acknowledgment, so lost messages stay live until they
      // time out and the head passes over them
      void'($value$plusargs("lose=%d", late_lose_every));
      late_run = 1'b1;
      late_seen = 0;
      copies_left = 3 * 48;
      feeding = 1'b1;
      start = cycle;
      while (copies_left > 0 || copies_data.size() > 0 || real_held_data.size() > 0) begin
        late_step();
        step(1);
        late_watch(start);
        if (cycle > start + late_bound_cycles + us_cycles(80.0)) begin
          fail($sformatf("late copies: %0d not sent, %0d acknowledgments still held", copies_data.size(), real_held_data.size()));
          break;
        end
      end
      late_measure = 1'b0;
      feeding = 1'b0;

      // A TIMEOUT of 1 expires the lost messages at their next check, so that the run
      // does not wait up to 240 us for them.
      if (late_lose_every > 0 || late_hold_writes > 0) begin
        step(100);
        reg_write(REG_TIMEOUT, 32'd1);
      end
      wait_quiet();
      late_run = 1'b0;

      $display("late copies sent at the bound of %0.0f us: %0d, %0.1f to %0.1f us after their header, %0d counted",
               bound_us, copies_delivered[0], copies_age_min[0], copies_age_max[0], copies_counted[0]);
      $display("late copies sent when the entry was taken in the last lap before the bound: %0d, %0.1f to %0.1f us after their header, %0d counted",
               copies_delivered[1], copies_age_min[1], copies_age_max[1], copies_counted[1]);
      $display("late copies sent when the entry was taken again in the same lap: %0d, %0.1f to %0.1f us after their header, %0d counted",
               copies_delivered[2], copies_age_min[2], copies_age_max[2], copies_counted[2]);
      $display("late copies sent as their entry was passed live with a lost message: %0d in the last lap before the bound, %0d at the lap wrap",
               copies_kept_live[1], copies_kept_live[2]);
      $display("lap wrap: %0d copies counted against a new message %0.1f to %0.1f us after their header, 512 laps of 1,024 cycles %0.1f us",
               copies_counted[2], alias_age_min, alias_age_max, 512.0 * real'(RING) / cycles_per_us);
      if (laps_seen > 0)
        $display("ring: %0d laps in %0d cycles, %0.1f cycles a lap, 512 laps in %0.1f us",
                 laps_seen, laps_cycles, real'(laps_cycles) / real'(laps_seen),
                 512.0 * real'(laps_cycles) / real'(laps_seen) / cycles_per_us);
      $display("ring: shortest lap %0d cycles, longest %0d, over %0d laps measured while headers waited",
               lap_shortest, lap_longest, laps_measured);
      live_average = late_headers + late_passes > 0 ? real'(RING) * real'(late_passes) / real'(late_headers + late_passes) : 0.0;
      rate_measured = late_cycles > 0 ? 1000.0 * real'(late_headers) / real'(late_cycles) : 0.0;
      rate_expected = 1000.0 * (real'(RING) - live_average) / real'(RING);
      $display("allocator: %0d live entries passed, %0d header cycles lost, %0d entries passed at no header cycle, %0d cycles lost with no entry passed",
               late_passes, late_idle, late_free, late_other);
      $display("headers per 1,000 cycles: %0.2f over %0d cycles, (1,024 - N) / 1,024 gives %0.2f for N = %0.2f live",
               rate_measured, late_cycles, rate_expected, live_average);
      if (laps_held > 0)
        $display("laps with at least 200 entries live: %0d, N = %0d to %0d, headers per 1,000 cycles %0.2f, (1,024 - N) / 1,024 gives %0.2f, worst lap %0.2f apart",
                 laps_held, held_live_min, held_live_max, held_rate_measured / real'(laps_held),
                 held_rate_expected / real'(laps_held), held_rate_worst);
      $display("write tags: at most %0d of %0d in use, %0d of them by writes waiting for a lost acknowledgment",
               tags_in_use_most, WRITE_TAGS, tags_lost_at_most);

      for (int group = 0; group < 3; group++)
        if (copies_delivered[group] != 48)
          fail($sformatf("late copies: %0d of group %0d accepted, expected 48", copies_delivered[group], group));
      if (copies_counted[0] + copies_counted[1] != 0 || copies_counted[2] != 48 - copies_kept_live[2])
        fail("late copies: counted other than at the lap wrap");
      if (tags_in_use_most >= WRITE_TAGS)
        fail($sformatf("write tags ran out (%0d in use), so the run measured the join tracker and not the allocator", tags_in_use_most));
      if (stepping_b1) begin
        if (laps_measured < 3) fail($sformatf("bench: %0d laps measured", laps_measured));
        if (late_free > 0) fail($sformatf("%0d live entries passed at no header cycle while headers waited", late_free));
        if (late_other > 0) fail($sformatf("%0d header cycles lost while no live entry was passed", late_other));
        if (rate_measured < rate_expected - 0.05 || rate_measured > rate_expected + 0.05)
          fail($sformatf("%0.2f headers per 1,000 cycles, %0.2f expected", rate_measured, rate_expected));
        if (late_hold_writes > 0 && laps_held < 3)
          fail($sformatf("%0d laps with at least 200 entries live, expected 3 or more", laps_held));
        if (laps_held > 0 && held_rate_worst > 0.05)
          fail($sformatf("headers per 1,000 cycles %0.2f from (1,024 - N) / 1,024 in a lap with at least 200 entries live", held_rate_worst));
      end
      check_registers();
    endtask

    task wait_intake_stops();
      longint last;
      int still;
      last = descriptors_accepted;
      still = 0;
      while (still < 800) begin
        step(1);
        if (descriptors_accepted != last) still = 0;
        else still++;
        last = descriptors_accepted;
      end
    endtask

    // holds acknowledgments until the ingress stops, and returns the writes in progress
    task exhaust_tags_into(output int result);
      longint first;
      transport_defaults();
      hold_next = 100000;
      held_acks.delete();
      first = descriptors_accepted;
      // one write in five also misses in the chunk after its last hit
      for (int i = 0; i < 300; i++) begin
        if (chance(20)) send(new_write(12'(rand_range(1, 4)), 0, 40'd15 * 2048 + 40'(rand_range(1000, 2047)), 1100));
        else send(workload_write(1));
      end
      wait_intake_stops();
      check_intake_stopped();
      result = int'(descriptors_accepted - first);
      $display("write tags: %0d writes in progress at once", result);
      if (result != WRITE_TAGS) fail($sformatf("%0d writes in progress at once, JOIN_ENTRIES is %0d", result, WRITE_TAGS));
      check_tags_held(result);
    endtask

    function void check_intake_stopped();
      if (desc_queue.size() == 0 && !desc_active)
        fail("bench: every write sent was accepted, so the write tags never ran out");
    endfunction

    // the writes in progress hold the tags 0 to JOIN_ENTRIES - 1, one each
    function void check_tags_held(int tags);
      bit held [];
      held = new[tags];
      foreach (active_slots[i]) begin
        int tag;
        tag = write_tag[active_slots[i]];
        if (tag < 0 || tag >= tags || held[tag]) begin
          fail($sformatf("cookie %h holds write tag %0d, %0d writes in progress hold tags 0 to %0d once each",
                         write_desc[active_slots[i]].cookie, tag, tags, tags - 1));
          return;
        end
        held[tag] = 1'b1;
      end
    endfunction

    // frees the tags in random order while completions are held back
    task release_held(int cpl_mode, int spread);
      hold_next = 0;
      cpl_ready_mode = cpl_mode;
      burst_low_max = 300;
      burst_high_max = 10;
      while (held_acks.size() > 0) pool_add(held_acks.pop_front(), rand_range(1, spread));
      step(spread + 1500);
      cpl_ready_mode = READY_ALWAYS;
      wait_quiet();
    endtask

    // Every write tag becomes done while host_cpl_ready is low: first at the lookup of a
    // count-0 entry, then at the acknowledgment of a one-replica entry, each behind a
    // missed extent that the tracker must remember. The first few done go straight to the
    // completion unit and free their tags, which the last writes take.
    task park_every_tag(int tags);
      logic [47:0] parked [$];
      longint start;
      int missing;
      string how;
      for (int c = 0; c < 4; c++) begin
        fill(map_key(12'd5, 29'(101 + 2 * c)), c, 1'b1, random_entry(0));
        fill(map_key(12'd5, 29'(109 + 2 * c)), c, 1'b1, random_entry(1));
      end
      wait_quiet();
      transport_defaults();
      for (int path = 0; path < 2; path++) begin
        cpl_ready_mode = READY_NEVER;
        if (path == 1) begin
          hold_next = tags;
          held_acks.delete();
        end
        for (int i = 0; i < tags + 8; i++) begin
          int missed;
          missed = rand_range(1, 1000);
          send(new_write(12'd5, 0, 40'(101 + 8 * path + 2 * (i % 4)) * 2048 - 40'(missed), missed + rand_range(1, 1000)));
        end
        wait_intake_stops();
        check_intake_stopped();
        if (path == 1) begin
          while (held_acks.size() > 0) pool_add(held_acks.pop_front(), rand_range(1, 300));
          wait_intake_stops();
        end

        // Every write accepted so far is done and waits for the port. The writes still
        // queued are accepted behind them, so their deadlines start after the drain.
        parked.delete();
        foreach (active_slots[i]) parked.push_back(write_desc[active_slots[i]].cookie);
        cpl_ready_mode = READY_ALWAYS;
        due_check = 1'b0;
        start = cycle;
        missing = parked.size();
        while (missing > 0 && cycle - start < 3000) begin
          step(1);
          missing = 0;
          foreach (parked[i]) if (!cookies_done.exists(parked[i])) missing++;
        end
        due_epoch = cycle;
        due_check = 1'b1;
        how = path == 0 ? "at the lookup" : "at the acknowledgment";
        $display("parked writes: %0d done %s with host_cpl_ready low, completed %0d cycles after it rose",
                 parked.size(), how, cycle - start);
        if (missing > 0)
          fail($sformatf("%0d of %0d writes done while host_cpl_ready was low never completed", missing, parked.size()));
        wait_quiet();
      end
    endtask

    // Every tag in use, and every write but the one with the highest tag acknowledged and
    // completed. One-replica writes then keep finishing faster than the host takes
    // completions. Once acknowledged, the held write must complete behind at most the
    // completions of the other tags, and not wait until the load ends.
    task completion_under_load(int tags);
      logic [47:0]  cookies [$];
      logic [127:0] kept;
      logic [47:0]  kept_cookie;
      int           kept_tag;
      int           kept_index;
      int           missing;
      longint       start;
      longint       taken;
      fill(map_key(12'd8, 29'd0), 0, 1'b1, random_entry(1));
      wait_quiet();
      transport_defaults();
      ack_delay_min = 0;
      ack_delay_max = 4;

      // every tag in use, each write with its acknowledgment held
      hold_next = tags;
      held_acks.delete();
      for (int i = 0; i < tags; i++) begin
        descriptor_t d;
        d = new_write(12'd8, 0, 40'(rand_range(0, 2000)), rand_range(1, 40));
        cookies.push_back(d.cookie);
        send(d);
      end
      start = cycle;
      while (held_acks.size() < tags && cycle - start < 3000) step(1);
      if (held_acks.size() < tags) fail($sformatf("bench: %0d of %0d writes sent their header", held_acks.size(), tags));

      // all but the highest tag acknowledged and completed
      kept_tag = -1;
      kept_index = 0;
      kept_cookie = '0;
      foreach (held_acks[i]) begin
        ack_t a;
        int slot;
        a = ack_t'(held_acks[i]);
        slot = entry_slot[a.msg_id];
        if (slot >= 0 && write_tag[slot] > kept_tag) begin
          kept_tag = write_tag[slot];
          kept_index = i;
          kept_cookie = write_desc[slot].cookie;
        end
      end
      kept = held_acks[kept_index];
      held_acks.delete(kept_index);
      while (held_acks.size() > 0) pool_add(held_acks.pop_front(), rand_range(1, 40));
      start = cycle;
      missing = 1;
      while (missing > 0 && cycle - start < 5000) begin
        step(1);
        missing = 0;
        foreach (cookies[i]) if (cookies[i] != kept_cookie && !cookies_done.exists(cookies[i])) missing++;
      end
      if (missing > 0) fail($sformatf("%0d acknowledged writes did not complete", missing));

      // host_cpl_ready high in short bursts, about one cycle in eleven
      cpl_ready_mode = READY_BURSTS;
      burst_low_max = 20;
      burst_high_max = 3;
      for (int i = 0; i < 3000; i++) begin
        if (desc_queue.size() < 8) send(new_write(12'd8, 0, 40'(rand_range(0, 2000)), rand_range(1, 40)));
        step(1);
      end
      direct_data.push_back(kept);
      direct_when.push_back(0);
      start = cycle;
      taken = completions_seen;
      while (!cookies_done.exists(kept_cookie) && cycle - start < 20000) begin
        if (desc_queue.size() < 8) send(new_write(12'd8, 0, 40'(rand_range(0, 2000)), rand_range(1, 40)));
        step(1);
      end
      $display("completion under load: tag %0d completed %0d cycles after its acknowledgment, %0d completions taken meanwhile",
               kept_tag, cycle - start, completions_seen - taken);
      if (!cookies_done.exists(kept_cookie) || cycle - start > 5000)
        fail($sformatf("write tag %0d acknowledged at cycle %0d did not complete within 5,000 cycles while %0d other completions were taken",
                       kept_tag, start, completions_seen - taken));

      // the queued writes go in while completions are still held back, so that none of
      // them is given a deadline behind the backlog
      while (desc_queue.size() > 0 || desc_active) step(1);
      step(20);
      cpl_ready_mode = READY_ALWAYS;
      wait_quiet();
    endtask

    // every write tag done alone behind completions held at the port, in random order
    task done_one_at_a_time(int tags);
      logic [47:0] cookies [$];
      longint start;
      int missing;
      fill(map_key(12'd6, 29'd0), 0, 1'b1, random_entry(1));
      wait_quiet();
      transport_defaults();

      // four writes done at the lookup wait for the port
      cpl_ready_mode = READY_NEVER;
      for (int i = 0; i < 4; i++) send(new_write(12'd7, 0, 40'(i) * 2048, 1));
      step(100);

      // every tag in use, each write with one acknowledgment held
      hold_next = tags;
      held_acks.delete();
      for (int i = 0; i < tags; i++) begin
        descriptor_t d;
        d = new_write(12'd6, 0, 40'(rand_range(0, 2000)), rand_range(1, 40));
        cookies.push_back(d.cookie);
        send(d);
      end
      start = cycle;
      while (held_acks.size() < tags && cycle - start < 3000) step(1);
      if (held_acks.size() < tags) fail($sformatf("bench: %0d of %0d writes sent their header", held_acks.size(), tags));

      // one write done, then one completion taken
      while (held_acks.size() > 0) begin
        int pick;
        pick = rand_range(0, held_acks.size() - 1);
        direct_data.push_back(held_acks[pick]);
        direct_when.push_back(0);
        held_acks.delete(pick);
        while (direct_data.size() > 0 || ack_active) step(1);
        step(12);
        cpl_ready_mode = READY_ONCE;
        while (cpl_ready_mode == READY_ONCE) step(1);
      end
      cpl_ready_mode = READY_ALWAYS;
      start = cycle;
      missing = cookies.size();
      while (missing > 0 && cycle - start < 200) begin
        step(1);
        missing = 0;
        foreach (cookies[i]) if (!cookies_done.exists(cookies[i])) missing++;
      end
      $display("writes done one at a time: %0d, the last completed %0d cycles after host_cpl_ready rose", cookies.size(), cycle - start);
      if (missing > 0)
        fail($sformatf("%0d of %0d writes done one at a time with host_cpl_ready low never completed", missing, cookies.size()));
      wait_quiet();
    endtask

    task run_backpressure();
      int tags_in_use;
      int tags_again;
      power_up(200, 0);
      fill_workload_map(3);
      wait_quiet();

      // credits withheld until the egress FIFO and the pipeline are full
      credit_policy = CREDIT_WITHHOLD;
      for (int i = 0; i < 60; i++) send(workload_write(1));
      step(2500);
      if (headers_since_reset != 0) fail("header sent without credits");
      $display("credits withheld: %0d of 60 descriptors accepted", 60 - desc_queue.size() - (desc_active ? 1 : 0));
      for (int i = 0; i < 6; i++) begin
        longint earlier;
        int grant;
        case (i)
          0: grant = 1;
          1: grant = 2;
          2: grant = 7;
          3: grant = 30;
          4: grant = 63;
          default: grant = 64;
        endcase
        earlier = headers_since_reset;
        credit_grant = grant;
        credit_policy = CREDIT_GRANT;
        step(grant + 250);
        if (headers_since_reset - earlier != grant)
          fail($sformatf("%0d credits released %0d headers", grant, headers_since_reset - earlier));
      end
      credit_due.delete();
      credit_policy = CREDIT_PROMPT;
      credit_grant = 64;
      wait_quiet();

      // credits beyond 511 are lost
      step(20);
      credit_due.delete();
      credit_grant = 600;
      credit_policy = CREDIT_GRANT;
      step(620);
      begin
        longint earlier;
        longint last;
        int still;
        earlier = headers_since_reset;
        for (int i = 0; i < 200; i++) send(workload_write(1));
        last = -1;
        still = 0;
        while (still < 600) begin
          step(1);
          if (headers_since_reset != last) still = 0;
          else still++;
          last = headers_since_reset;
        end
        if (headers_since_reset - earlier != 511)
          fail($sformatf("%0d headers left on 600 credits, expected 511", headers_since_reset - earlier));
      end
      credit_due.delete();
      credit_policy = CREDIT_PROMPT;
      credit_grant = 64;
      wait_quiet();

      // every write tag in use, twice, with the tags freed in random order in between
      exhaust_tags_into(tags_in_use);
      reg_write(REG_TIMEOUT, 32'd2);
      release_held(READY_BURSTS, 4000);
      reg_write(REG_TIMEOUT, 32'd200);
      wait_quiet();
      exhaust_tags_into(tags_again);
      if (tags_again != tags_in_use) fail($sformatf("%0d writes in progress at once after the tags were freed, %0d before", tags_again, tags_in_use));
      release_held(READY_RANDOM, 1500);
      park_every_tag(tags_in_use);
      done_one_at_a_time(tags_in_use);
      completion_under_load(tags_in_use);

      // a burst of misses with cfg_out_ready low
      cfg_out_ready_mode = READY_NEVER;
      send(new_write(12'd200, 0, 40'd5, 65536));
      send(new_write(12'd201, 0, 40'd0, 2048 * 16));
      send(new_write(12'd1, 0, 40'd100, 2048 * 3));
      for (int i = 0; i < 6; i++) reg_read(REG_ID);
      send(new_write(12'd202, 2, 40'd0, 8192 * 20));
      step(3000);
      cfg_out_ready_mode = READY_BURSTS;
      burst_low_max = 60;
      burst_high_max = 8;
      step(2000);
      cfg_out_ready_mode = READY_ALWAYS;
      wait_quiet();

      // completions held back for long bursts
      transport_defaults();
      ack_delay_min = 0;
      ack_delay_max = 4;
      cpl_ready_mode = READY_BURSTS;
      burst_low_max = 400;
      burst_high_max = 20;
      random_traffic(500, 0);
      step(12000);
      cpl_ready_mode = READY_ALWAYS;
      wait_quiet();

      // everything pushing back at random
      cpl_ready_mode = READY_RANDOM;
      cfg_out_ready_mode = READY_RANDOM;
      credit_policy = CREDIT_RANDOM;
      desc_withdraw = 10;
      percent_stray = 5;
      random_traffic(400, 3);
      step(6000);
      cpl_ready_mode = READY_ALWAYS;
      cfg_out_ready_mode = READY_ALWAYS;
      credit_policy = CREDIT_PROMPT;
      desc_withdraw = 0;
      wait_quiet();
      check_registers();
    endtask

    task run_fills();
      logic [40:0] keys [$];
      entry_t entry;
      power_up(200, 64);
      directed_fills();
      fill_workload_map(3);
      wait_quiet();
      if (stepping_b0) epoch_mix = 15;

      // a fill and a lookup of its key, the lookup 0 to 40 cycles after the fill
      for (int delay = 0; delay <= 40; delay += (delay < 16 ? 1 : 8)) begin
        logic [40:0] key;
        key = map_key(12'd20, 29'(300 + delay));
        if (delay % 2 == 0) begin
          fill(key, delay % 4, 1'b1, random_entry(3));
          wait_quiet();
        end
        fill(key, (delay + 1) % 4, 1'b1, random_entry(2));
        while (cfg_queue.size() > 0 || cfg_active) step(1);
        send(new_write(12'd20, 0, 40'(300 + delay) * 2048 + 40'(delay), 10), cycle + delay);
        wait_quiet();
      end

      // fills of a few sets during a stream of lookups of those sets
      for (int volume = 21; volume < 29; volume++)
        for (int chunk = 0; chunk < 4; chunk++) keys.push_back(map_key(12'(volume), 29'(chunk)));
      transport_defaults();
      ack_delay_max = 6;
      begin
        int writes;
        int fills;
        longint next_write;
        longint next_fill;
        writes = 0;
        fills = 0;
        next_write = cycle;
        next_fill = cycle;
        while (writes < 300 || fills < 160) begin
          int pick;
          if (writes < 300 && cycle >= next_write) begin
            pick = writes % keys.size();
            send(new_write(keys[pick][40:29], 0, 40'(keys[pick][28:0]) * 2048 + 40'(rand_range(0, 2000)), rand_range(1, 40)));
            writes++;
            next_write = cycle + rand_range(2, 8);
          end
          if (fills < 160 && cycle >= next_fill) begin
            pick = rand_range(0, keys.size() - 1);
            fill(keys[pick], rand_range(0, 3), chance(85), random_entry(rand_range(0, 3)));
            fills++;
            next_fill = cycle + rand_range(4, 20);
          end
          step(1);
        end
      end
      wait_quiet();
      check_registers();
    endtask

    task run_review();
      power_up(200, 64);
      directed_extents();
      review_context();
      if (stepping_b0) epoch_cases();
    endtask

    function entry_t entry_with_epoch(int count, logic [7:0] epoch);
      entry_t entry;
      entry = random_entry(count);
      entry.epoch = epoch;
      return entry;
    endfunction

    function void expect_lookups(logic [31:0] hits_before, logic [31:0] misses_before, int hits, int misses, string what);
      if (count_hit - hits_before != 32'(hits) || count_miss - misses_before != 32'(misses))
        fail($sformatf("bench: %s gave %0d hits and %0d misses, planned %0d and %0d",
                       what, count_hit - hits_before, count_miss - misses_before, hits, misses));
    endfunction

    task epoch_cases();
      logic [31:0] hits;
      logic [31:0] misses;
      logic [7:0] current;
      logic [7:0] other;

      // epochs one bit apart
      reg_write(REG_EPOCH, 32'h0000_00C3);
      reg_read(REG_EPOCH);
      reg_write(REG_STATUS, 32'h0000_001F);
      wait_quiet();
      for (int b = 0; b < 8; b++)
        fill(map_key(12'd76, 29'(b)), b % 4, 1'b1, entry_with_epoch(rand_range(1, 3), 8'hC3 ^ (8'd1 << b)));
      fill(map_key(12'd76, 29'd8), 0, 1'b1, entry_with_epoch(3, 8'hC3));
      fill(map_key(12'd76, 29'd9), 1, 1'b1, entry_with_epoch(0, 8'h43));
      fill(map_key(12'd76, 29'd10), 2, 1'b1, entry_with_epoch(0, 8'hC3));
      wait_quiet();
      reg_read(REG_STATUS);
      hits = count_hit;
      misses = count_miss;
      send(new_write(12'd76, 0, 40'd5, 2048 * 11 - 10));
      wait_quiet();
      expect_lookups(hits, misses, 2, 9, "epochs one bit from EPOCH");
      check_registers();

      // missed way keeps its data
      reg_write(REG_EPOCH, 32'h0000_00C2);
      reg_read(REG_EPOCH);
      wait_quiet();
      hits = count_hit;
      misses = count_miss;
      send(new_write(12'd76, 0, 40'd7, 2048 * 2 - 7));
      wait_quiet();
      expect_lookups(hits, misses, 1, 1, "EPOCH moved to the epoch of a missed entry");

      // refill after an epoch miss
      current = 8'h3C;
      reg_write(REG_EPOCH, {24'd0, current});
      reg_read(REG_EPOCH);
      for (int w = 0; w < 4; w++)
        fill(map_key(12'(80 + w), 29'h40), w, 1'b1, entry_with_epoch(rand_range(1, 3), w == 2 ? current ^ 8'h11 : current));
      wait_quiet();
      hits = count_hit;
      misses = count_miss;
      for (int w = 0; w < 4; w++) send(new_write(12'(80 + w), 0, 40'h40 * 2048 + 40'(w), 4));
      wait_quiet();
      expect_lookups(hits, misses, 3, 1, "set 0x40 before the refill");
      fill(map_key(12'd82, 29'h40), 0, 1'b1, entry_with_epoch(3, current));
      wait_quiet();
      hits = count_hit;
      misses = count_miss;
      for (int w = 0; w < 4; w++) send(new_write(12'(80 + w), 0, 40'h40 * 2048 + 40'(10 + w), 4));
      wait_quiet();
      expect_lookups(hits, misses, 4, 0, "set 0x40 after the refill");
      check_registers();

      // EPOCH written in traffic
      other = current ^ 8'h5A;
      for (int c = 0; c < 8; c++)
        fill(map_key(12'd77, 29'(c)), c % 4, 1'b1, entry_with_epoch(rand_range(0, 3), c % 2 == 0 ? current : other));
      wait_quiet();
      transport_defaults();
      ack_delay_max = 20;
      for (int i = 0; i < 160; i++) begin
        if (i == 60) reg_write(REG_EPOCH, {24'd0, other});
        if (i == 100) reg_read(REG_EPOCH);
        send(new_write(12'd77, 0, 40'(rand_range(0, 5)) * 2048 + 40'(rand_range(0, 2047)), rand_range(1, 3000)));
        step(rand_range(0, 3));
      end
      wait_quiet();
      check_registers();
    endtask

    task review_context();
      for (int volume = 1; volume <= 4; volume++)
        for (int chunk = 0; chunk < 16; chunk++)
          fill(map_key(12'(volume), 29'(chunk)), volume - 1, 1'b1, random_entry(chunk == 15 ? 0 : 1));
      wait_quiet();

      // completions every other cycle against a descriptor in every cycle
      transport_defaults();
      ack_mode = 0;
      ack_delay_min = 2;
      ack_delay_max = 2;
      ack_in_order = 1'b1;
      ready_run_check = 1'b1;
      for (int i = 0; i < 600; i++) send(new_write(12'(rand_range(1, 4)), 0, 40'(rand_range(0, 14)) * 2048 + 40'(rand_range(0, 100)), 4));
      wait_quiet();
      ready_run_check = 1'b0;
      $display("host_desc_ready: longest low run %0d cycles", ready_low_worst);

      // a write that completes at once, accepted during a burst of completion reads
      for (int offset = -4; offset <= 12; offset++) begin
        descriptor_t burst [6];
        descriptor_t quick;
        longint release_cycle;
        transport_defaults();
        hold_next = 6;
        held_acks.delete();
        for (int i = 0; i < 6; i++) begin
          burst[i] = new_write(12'(rand_range(1, 4)), 0, 40'(rand_range(0, 14)) * 2048 + 40'(i), 1);
          send(burst[i]);
        end
        while (held_acks.size() < 6) step(1);
        step(10);
        release_cycle = cycle + 4;
        for (int i = 0; i < 6; i++) begin
          direct_data.push_back(held_acks[i]);
          direct_when.push_back(release_cycle);
        end
        if (offset % 2 == 0) quick = new_write(12'd30, 0, 40'(rand_range(0, 100000)), 1);
        else quick = new_write(12'(rand_range(1, 4)), 0, 40'd15 * 2048 + 40'(offset + 10), 1);
        send(quick, release_cycle + offset);
        wait_quiet();
      end
      check_registers();
    endtask

    // the same write before and after rst_n, with the old acknowledgment late
    task stale_after_reset();
      descriptor_t d;
      logic [127:0] stale;
      logic [7:0] old_generation;
      entry_t entry;
      transport_defaults();
      entry = make_entry(1, 5, 0, 0, rand32(), 0, 0, map_epoch(8'd3));
      fill(map_key(12'd33, 29'd1), 0, 1'b1, entry);
      wait_quiet();
      pulse_rst(4);
      recover();
      fill(map_key(12'd33, 29'd1), 0, 1'b1, entry);
      wait_quiet();
      old_generation = generation;
      hold_next = 1;
      held_acks.delete();
      d = new_write(12'd33, 0, 40'd2048 + 40'd3, 4);
      send(d);
      while (held_acks.size() == 0) step(1);
      stale = held_acks.pop_front();
      begin
        ack_t first;
        first = ack_t'(stale);
        if (first.msg_id != 0 || first.lap != 0) fail("first message after rst_n is not entry 0, lap 0");
      end
      send(workload_write(1));
      pulse_rst(4);
      recover();
      if (generation == old_generation) fail("bench: generation not changed");
      fill(map_key(12'd33, 29'd1), 0, 1'b1, entry);
      wait_quiet();
      hold_next = 1;
      held_acks.delete();
      d = new_write(12'd33, 0, 40'd2048 + 40'd3, 4);
      send(d);
      while (held_acks.size() == 0) step(1);
      direct_data.push_back(stale);
      direct_when.push_back(0);
      step(6);
      direct_data.push_back(held_acks.pop_front());
      direct_when.push_back(0);
      wait_quiet();
      check_registers();
    endtask

    // key and two data packets before rst_n, the last data packet after it
    task fill_split_by_reset();
      entry_t entry;
      logic [40:0] key;
      transport_defaults();
      key = map_key(12'd35, 29'd14);
      entry = make_entry(3, 4, 36, 59, rand32(), rand32(), rand32(), map_epoch(8'd7));
      push_cfg(cfg_fill_key(key, 1, 1'b1));
      push_cfg(cfg_fill_data(0, entry));
      push_cfg(cfg_fill_data(1, entry));
      while (cfg_queue.size() > 0 || cfg_active) step(1);
      step(2);
      pulse_rst(4);
      recover();
      push_cfg(cfg_fill_data(2, entry));
      wait_quiet();
      $display("fill split by rst_n: key and data 0 and 1 before it, data 2 after, so volume 35 chunk 14 must miss");
      send(new_write(12'd35, 0, 40'd14 * 2048 + 40'd100, 20));
      send(new_write(12'd0, 0, 40'd5, 20));
      wait_quiet();
      check_registers();
    endtask

    // an access waiting on every port through rst_n and its sweep
    task first_cycle_after_reset();
      longint headers_before;
      transport_defaults();
      transport_flush();
      @(posedge clk);
      #(0.3 * clk_period);
      rst_assert();
      cfg_queue.delete();
      cfg_when.delete();
      cfg_check_queue.delete();
      cfg_expect_queue.delete();
      push_cfg(cfg_read(REG_ID, 16'h0F0F), CHECK_VALUE, ID_VALUE);
      push_cfg(cfg_write(REG_CONTROL, {16'd0, 8'(rand_range(1, 255)), 8'h01}));
      direct_data.push_back(make_ack(10'd5, 9'd7, 7'd3, 8'd0, 62'(rand128())));
      direct_when.push_back(0);
      send(new_write(12'd34, 0, 40'd4096, 1));
      credit_policy = CREDIT_HOLD_HIGH;
      #(4.0 * clk_period);
      rst_release();
      wait_active();
      step(2);
      if (credits_since_reset != 1) fail($sformatf("%0d credits counted from the first cycle after the sweep", credits_since_reset));
      fill(map_key(12'd34, 29'd3), 0, 1'b1, make_entry(3, 1, 2, 3, rand32(), rand32(), rand32(), map_epoch(8'd9)));
      wait_quiet();
      headers_before = headers_since_reset;
      send(new_write(12'd34, 0, 40'd3 * 2048, 5));
      step(300);
      if (headers_since_reset - headers_before != 1)
        fail($sformatf("%0d headers on the one credit of the first cycle", headers_since_reset - headers_before));
      credit_policy = CREDIT_PROMPT;
      credit_grant = 64;
      wait_quiet();
      check_registers();
    endtask

    // random activity on every input before the first reset
    task random_start();
      rst_n = 1'b1;
      ref_rst_n = 1'b1;
      garbage = 1'b1;
      step(20 + int'($urandom % 300));
      garbage = 1'b0;
      step(1);
    endtask

    // RESIDUE through rst_n
    task residue_through_rst();
      direct_data.push_back(status_event_ack(2));
      direct_when.push_back(0);
      wait_quiet();
      reg_read(REG_STATUS);
      wait_quiet();
      @(posedge clk);
      #(0.3 * clk_period);
      rst_assert();
      push_cfg(cfg_read(REG_STATUS, 16'h0B0B), CHECK_MODEL);
      #(4.0 * clk_period);
      rst_release();
      recover();
      wait_quiet();
      if (status_probe[2] !== 1'b0) fail("STATUS.RESIDUE not cleared by rst_n");
      check_registers();
    endtask

    // RESIDUE through ref_rst_n alone
    task residue_through_ref_rst();
      direct_data.push_back(status_event_ack(2));
      direct_when.push_back(0);
      wait_quiet();
      pulse_ref(4);
      reg_read(REG_STATUS);
      wait_quiet();
      if (status_probe[2] !== 1'b1) fail("STATUS.RESIDUE lost through ref_rst_n");
    endtask

    task mid_traffic(int cycles);
      transport_defaults();
      percent_drop = 2;
      percent_duplicate = 5;
      if (stepping_b0) percent_corrupt = 3;
      percent_stray = 3;
      ack_delay_max = 40;
      cpl_ready_mode = chance(50) ? READY_ALWAYS : READY_RANDOM;
      random_traffic(cycles / 4, 3);
      step(cycles);
    endtask

    task reset_cleanup();
      traffic_left = 0;
      feeding = 1'b0;
      // requests still presented are withdrawn, which the ports allow while ready is low
      desc_active = 1'b0;
      cfg_active = 1'b0;
      desc_queue.delete();
      desc_when.delete();
      cfg_queue.delete();
      cfg_when.delete();
      cfg_check_queue.delete();
      cfg_expect_queue.delete();
      cpl_ready_mode = READY_ALWAYS;
      cfg_out_ready_mode = READY_ALWAYS;
    endtask

    task run_resets();
      random_start();
      pulse_both(4, 4, real'(rand_range(0, 3000)) / 1000.0);
      recover(200, 64);
      fill_workload_map(3);
      wait_quiet();
      check_registers();
      first_cycle_after_reset();
      if (stepping_b0) residue_through_rst();
      stale_after_reset();
      fill_split_by_reset();

      // rst_n alone in mid traffic, and once during its own sweep
      for (int i = 0; i < 6; i++) begin
        fill_workload_map(3);
        mid_traffic(rand_range(200, 1500));
        if (i == 3) begin
          pulse_rst(4);
          step(rand_range(20, 200));
        end
        pulse_rst(rand_range(4, 9));
        reset_cleanup();
        recover(200, 64);
        wait_quiet();
        check_registers();
      end

      // both resets together at their minimum length
      for (int i = 0; i < 3; i++) begin
        fill_workload_map(3);
        mid_traffic(rand_range(200, 800));
        @(posedge clk);
        #(real'(rand_range(0, 1000)) * clk_period / 1000.0);
        pulse_both(4, 4, real'(rand_range(0, 40000)) / 1000.0);
        reset_cleanup();
        recover(200, 64);
        wait_quiet();
        check_registers();
      end
    endtask

    task run_ref_resets();
      random_start();
      pulse_both(4, 4, real'(rand_range(0, 3000)) / 1000.0);
      recover(3, 64);
      fill_workload_map(3);
      wait_quiet();
      check_registers();
      if (stepping_b0) residue_through_ref_rst();

      // ref_rst_n alone in mid traffic, with short timeouts running
      for (int i = 0; i < 8; i++) begin
        transport_defaults();
        percent_drop = 3;
        percent_duplicate = 5;
        if (stepping_b0) percent_corrupt = 4;
        ack_delay_max = 30;
        random_traffic(150, 6);
        step(rand_range(100, 600));
        pulse_ref(i < 4 ? 4 : rand_range(4, 12));
        // the first cycle after the release
        reg_read(REG_TIME);
        reg_read(REG_CONTROL);
        send(workload_write(1));
        step(rand_range(200, 1200));
        wait_quiet(us_cycles(20.0));
        check_registers();
      end

      // both at once at their minimum length, released together and apart
      for (int i = 0; i < 4; i++) begin
        fill_workload_map(3);
        mid_traffic(rand_range(200, 800));
        if (i % 2 == 0) pulse_both(4, 4, 0.0);
        else pulse_both(36, 4, 0.0);
        reset_cleanup();
        recover(3, 64);
        wait_quiet();
        check_registers();
      end
    endtask

    // steps TIME reads, one a cycle, until the value changes
    task find_tick();
      int earlier;
      longint start;
      earlier = ticks_seen;
      time_known = 1'b0;
      start = cycle;
      while (ticks_seen == earlier) begin
        if (cfg_queue.size() < 2) push_cfg(cfg_read(REG_TIME, 16'(cycle)), CHECK_MODEL);
        step(1);
        if (cycle - start > us_cycles(1.5)) begin
          fail("TIME did not step within 1.5 us");
          break;
        end
      end
      while (cfg_queue.size() > 0 || cfg_active || read_address.size() > 0) step(1);
    endtask

    task run_phase();
      random_start();
      pulse_both(4, 4, 1.0);
      recover(200, 64);
      fill_workload_map(2);
      wait_quiet();
      for (int kind = 0; kind < 3; kind++) begin
        find_tick();
        for (int offset = -8; offset <= 8; offset++) begin
          realtime target;
          int ticks;
          ticks = int'(($realtime + 150.0 - tick_seen) / 1000.0) + 1;
          target = tick_seen + 1000.0 * real'(ticks) + real'(offset) * clk_period;
          while ($realtime + 20.0 < target) step(1);
          #(target - $realtime);
          case (kind)
            0: begin
              rst_assert();
              #(4.0 * clk_period);
              rst_release();
            end
            1: begin
              ref_assert();
              #40.0;
              ref_release();
            end
            default: pulse_both(4, 4, 0.0);
          endcase
          if (kind != 1) begin
            reset_cleanup();
            recover(200, 64);
            fill_workload_map(2);
          end
          step(int'(us_cycles(0.3)));
          reg_read(REG_TIME);
          reg_read(REG_CONTROL);
          send(workload_write(1));
          wait_quiet();
          // the next tick after the reset, found by reads in every cycle
          find_tick();
          reg_read(REG_TIME);
          wait_quiet();
        end
        check_registers();
      end
    endtask

    task run_random();
      int rounds;
      int action;
      power_up(rand_range(2, 10), 64);
      if (stepping_b0) epoch_mix = 15;
      fill_workload_map(3);
      for (int volume = 1; volume <= 4; volume++)
        for (int chunk = rand_range(0, 3); chunk < 16; chunk += rand_range(2, 6))
          fill(map_key(12'(volume), 29'(chunk)), volume - 1, 1'b1, random_entry(rand_range(0, 3)));
      wait_quiet();
      rounds = 10;
      for (int round = 0; round < rounds; round++) begin
        trace($sformatf("random round %0d", round));
        transport_defaults();
        ack_delay_min = rand_range(0, 4);
        ack_delay_max = ack_delay_min + rand_range(0, 60);
        ack_in_order = chance(30);
        percent_drop = rand_range(0, 4);
        percent_duplicate = rand_range(0, 15);
        percent_corrupt = rand_range(0, 8);
        percent_corrupt_only = rand_range(0, 2);
        percent_late = rand_range(0, 4);
        percent_wrong_generation = rand_range(0, 5);
        percent_immediate = rand_range(0, 30);
        percent_stray = rand_range(0, 8);
        cpl_ready_mode = rand_range(0, 3) == 3 ? READY_BURSTS : (chance(50) ? READY_RANDOM : READY_ALWAYS);
        cfg_out_ready_mode = chance(30) ? READY_RANDOM : READY_ALWAYS;
        burst_low_max = 100;
        burst_high_max = 30;
        credit_policy = chance(30) ? CREDIT_RANDOM : CREDIT_PROMPT;
        desc_withdraw = chance(30) ? 10 : 0;
        random_traffic(rand_range(100, 300), rand_range(0, 10));
        if (stepping_b0) begin
          // EPOCH swap and RESIDUE clear
          if (chance(50)) begin
            push_cfg_now(cfg_write(REG_EPOCH, {24'd0, epoch_word[7:0] ^ 8'h5A}), CHECK_NONE, '0, cycle + rand_range(50, 400));
            push_cfg_now(cfg_read(REG_EPOCH, 16'(rand32())), CHECK_MODEL);
          end
          if (chance(50)) push_cfg_now(cfg_write(REG_STATUS, 32'h0000_0004), CHECK_NONE, '0, cycle + rand_range(50, 400));
        end
        step(rand_range(400, 2000));
        action = rand_range(0, 5);
        trace($sformatf("random action %0d", action));
        case (action)
          0: begin
            pulse_rst(rand_range(4, 8));

            reset_cleanup();

            recover(rand_range(2, 10), 64);

            fill_workload_map(3);
          end
          1: pulse_ref(rand_range(4, 10));
          3: begin
            // many writes open at once, their acknowledgments back in random order
            hold_next = rand_range(200, 700);
            held_acks.delete();
            random_traffic(rand_range(150, 300), 1);
            while (traffic_left > 0) step(50);
            step(300);
            hold_next = 0;
            while (held_acks.size() > 0) pool_add(held_acks.pop_front(), rand_range(1, 800));
          end
          2: begin
            pulse_both(rand_range(4, 8), rand_range(4, 8), real'(rand_range(0, 30000)) / 1000.0);

            reset_cleanup();

            recover(rand_range(2, 10), 64);
            fill_workload_map(3);
          end
          default: ;
        endcase
        cpl_ready_mode = READY_ALWAYS;
        cfg_out_ready_mode = READY_ALWAYS;
        credit_policy = CREDIT_PROMPT;
        desc_withdraw = 0;
        wait_quiet(us_cycles(25.0));
        check_registers();
      end
    endtask

    // the typed-in case of the residue rule
    task check_reference();
      logic [255:0] packet;
      logic [127:0] ack;
      packet = '0;
      packet[255 -: 40] = 40'h6A6B6C6D6E;
      if (fcs_field(packet, 5) !== 32'h028313C2) fail("bench: FCS of 6A 6B 6C 6D 6E is not 02 83 13 C2");
      packet[215 -: 32] = 32'h028313C2;
      if (crc_register(packet, 9) !== RESIDUE_REFLECTED) fail("bench: residue of the typed-in case");
      ack = make_ack(10'd37, 9'd3, 7'd5, 8'd1, 62'h1234_5678_9ABC_DEF);
      if (!ack_intact(ack)) fail("bench: sealed acknowledgment fails its own residue");
      for (int b = 0; b < 128; b++) begin
        logic [127:0] bad;
        bad = ack;
        bad[b] ^= 1'b1;
        if (ack_intact(bad)) fail($sformatf("bench: flipped bit %0d passes the residue", b));
      end
    endtask

    function void sample_edge();
      cycle++;

      // reset and sweep
      if (rst_n === 1'b0) begin
        if (phase != PHASE_RESET) begin
            phase = PHASE_RESET;
          reset_edges = 0;
          trace("rst_n asserted");
          model_reset();
        end
        reset_edges++;
        if (reset_edges >= 2) check_quiet_outputs("rst_n asserted");
      end else if (phase == PHASE_RESET) begin
        phase = PHASE_SWEEP;
        sweep_edges = 0;
      end

      if (phase == PHASE_SWEEP) begin
        sweep_edges++;
        if (cfg_in_ready === 1'b1 || ack_ready === 1'b1) begin
          if (cfg_in_ready !== 1'b1 || ack_ready !== 1'b1)
            fail($sformatf("cfg_in_ready %b and ack_ready %b do not rise together after the sweep", cfg_in_ready, ack_ready));
          if (host_desc_ready !== 1'b0 || rep_valid !== 1'b0 || host_cpl_valid !== 1'b0 || cfg_out_valid !== 1'b0)
            fail("output high in the cycle the sweep ends");
          if (sweep_edges < SWEEP_MIN || sweep_edges > SWEEP_MAX)
            fail($sformatf("ready outputs rose %0d cycles after rst_n release, expected %0d to %0d", sweep_edges, SWEEP_MIN, SWEEP_MAX));
          if (sweep_measured >= 0 && (sweep_edges < sweep_measured - 1 || sweep_edges > sweep_measured + 1))
            fail($sformatf("sweep took %0d cycles, %0d after an earlier reset", sweep_edges, sweep_measured));
          sweep_measured = sweep_edges;
          resets_seen++;
          trace($sformatf("sweep ended after %0d cycles", sweep_edges));
          phase = PHASE_ACTIVE;
          map_clear();
        end else begin
          check_quiet_outputs("sweep");
          if (sweep_edges > SWEEP_MAX + 2) begin
            fail("ready outputs never rose after rst_n release");
            sweep_edges = -100000;
          end
        end
      end

      if (phase == PHASE_ACTIVE) begin
        // four-state and handshake rules
        if ($isunknown({host_desc_ready, host_cpl_valid, rep_valid, ack_ready, cfg_in_ready, cfg_out_valid}))
          fail("unknown value on a ready or valid output");
        if (host_desc_ready === 1'b1 && !enable && cycle > enable_cycle + 8)
          fail("host_desc_ready high while CONTROL.ENABLE is clear");
        if (cpl_held && (host_cpl_valid !== 1'b1 || host_cpl_data !== cpl_held_data))
          fail($sformatf("completion withdrawn or changed before it was taken (%h, was %h)", host_cpl_data, cpl_held_data));
        if (cfg_out_held && (cfg_out_valid !== 1'b1 || cfg_out_data !== cfg_out_held_data))
          fail($sformatf("cfg_out packet withdrawn or changed before it was taken (%h, was %h)", cfg_out_data, cfg_out_held_data));
        cpl_held = host_cpl_valid === 1'b1 && host_cpl_ready !== 1'b1;
        cpl_held_data = host_cpl_data;
        cfg_out_held = cfg_out_valid === 1'b1 && cfg_out_ready !== 1'b1;
        cfg_out_held_data = cfg_out_data;

        if (rep_valid === 1'b1) process_header(rep_data);
        // A sub-acknowledgment is held in A-IN for two cycles at most, so the skid can
        // fill only behind one accepted at one of the two edges before it.
        if (ack_ready === 1'b0 && ack_ready_history == 3'b111 &&
            !(ack_accept_history[0] && (ack_accept_history[1] || ack_accept_history[2])))
          fail($sformatf("ack_ready fell after acceptances %b at the three edges before (oldest first)", ack_accept_history));
        ack_ready_history = {ack_ready_history[1:0], ack_ready === 1'b1};
        ack_accept_history = {ack_accept_history[1:0], ack_valid && ack_ready === 1'b1};
        if (ack_valid && ack_ready === 1'b1) begin
          note_copy_gap(ack_data);
          if (ack_data === meet_data) meet_accept = cycle;
          if (late_run && copies_sent_group.exists(ack_data)) judge_late_copy(ack_data);
          ack_last_accept = cycle;
          ack_taken = 1'b1;
          process_ack(ack_data);
        end
        if (host_cpl_valid === 1'b1 && host_cpl_ready) process_completion(host_cpl_data);
        if (cfg_out_valid === 1'b1 && cfg_out_ready) process_cfg_out(cfg_out_data);
        if (host_desc_valid && host_desc_ready === 1'b1) begin
          desc_taken = 1'b1;
          accept_descriptor(host_desc_data);
        end
        if (cfg_in_valid && cfg_in_ready === 1'b1) begin
          cfg_taken = 1'b1;
          accept_cfg(cfg_in_data, cfg_current_check, cfg_current_expect);
        end
        if (rep_credit) begin
          credits_since_reset++;
          credit_counted_flag = 1'b1;
          if (credit_balance < 511) credit_balance++;
        end

        // measurement
        if (window_on) begin
          window_cycles++;
          if (rep_valid === 1'b1) window_headers++;
          else window_gaps++;
          if (ack_valid && ack_ready === 1'b1) window_acks++;
          if (!ack_valid) window_ack_idle++;
          else if (ack_ready !== 1'b1) window_ack_held++;
          else window_bank_acks[ack_bank_of(ack_data)]++;
        end
        if (ready_run_check && enable && host_desc_valid) begin
          if (host_desc_ready !== 1'b1) begin
            ready_low_run++;
            if (ready_low_run > ready_low_worst) ready_low_worst = ready_low_run;
            if (ready_low_run == 2) fail("host_desc_ready low for two cycles in a row");
          end else begin
            ready_low_run = 0;
          end
        end
        // A deadline holds only for writes accepted after the last backpressure, and not
        // before the writes open at its end could have completed at one a cycle.
        if (cpl_ready_mode != READY_ALWAYS || cfg_out_ready_mode != READY_ALWAYS || credit_policy != CREDIT_PROMPT) begin
          due_epoch = cycle;
          due_backlog = active_slots.size();
        end else if (due_check && cycle % 16 == 0)
          due_scan();
      end

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
        end_run();
      end
    endfunction

    function void drive_ack();
      int pick;
      if (ack_taken) begin
        ack_active = 1'b0;
        ack_taken = 1'b0;
      end
      for (int i = 0; i < late_cookie.size(); i++)
        if (cookies_done.exists(late_cookie[i])) begin
          pool_add(late_data[i], rand_range(1, 60));
          late_data.delete(i);
          late_cookie.delete(i);
          break;
        end
      if (!ack_active) begin
        if (direct_data.size() > 0 && direct_when[0] <= cycle) begin
          ack_current = direct_data.pop_front();
          void'(direct_when.pop_front());
          ack_active = 1'b1;
        end else begin
          pick = pool_pick();
          if (pick >= 0) begin
            ack_current = pool_data[pick];
            pool_data.delete(pick);
            pool_release.delete(pick);
            pool_born.delete(pick);
            ack_active = 1'b1;
          end else if (ack_flood || (percent_stray > 0 && chance(percent_stray))) begin
            ack_current = stray_ack();
            ack_active = 1'b1;
          end
        end
      end
      if (garbage) begin
        ack_valid_next = 1'($urandom);
        ack_data_next = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        ack_valid_next = ack_active && cycle + 1 >= ack_last_accept + longint'(ack_spacing);
        ack_data_next = ack_active ? ack_current : rand128();
      end
    endfunction

    function void drive_descriptor();
      bit withdrawn;
      withdrawn = 1'b0;
      traffic_step();
      if (desc_taken) begin
        desc_active = 1'b0;
        desc_taken = 1'b0;
      end
      if (desc_active && desc_withdraw > 0 && chance(desc_withdraw)) begin
        if (chance(50)) begin
          desc_queue.push_front(desc_current);
          desc_when.push_front(0);
        end else begin
          desc_queue.push_back(desc_current);
          desc_when.push_back(0);
        end
        desc_active = 1'b0;
        withdrawn = 1'b1;
      end
      if (!desc_active && !withdrawn && desc_queue.size() > 0 && desc_when[0] <= cycle) begin
        desc_current = desc_queue.pop_front();
        void'(desc_when.pop_front());
        desc_active = 1'b1;
      end
      if (garbage) begin
        desc_valid_next = 1'($urandom);
        desc_data_next = {$urandom, $urandom, $urandom, $urandom};
      end else begin
        desc_valid_next = desc_active;
        desc_data_next = desc_active ? desc_current : rand128();
      end
    endfunction

    function void drive_cfg();
      if (cfg_taken) begin
        cfg_active = 1'b0;
        cfg_taken = 1'b0;
      end
      if (!cfg_active && cfg_queue.size() > 0 && cfg_when[0] <= cycle) begin
        cfg_current = cfg_queue.pop_front();
        void'(cfg_when.pop_front());
        cfg_current_check = cfg_check_queue.pop_front();
        cfg_current_expect = cfg_expect_queue.pop_front();
        cfg_active = 1'b1;
      end
      if (garbage) begin
        cfg_valid_next = 1'($urandom);
        cfg_data_next = {$urandom, $urandom};
      end else begin
        cfg_valid_next = cfg_active;
        cfg_data_next = cfg_active ? cfg_current : {rand32(), rand32()};
      end
    endfunction

    function void drive_credit();
      bit give;
      give = 1'b0;
      case (credit_policy)
        CREDIT_HOLD_HIGH: begin
          give = 1'b1;
          if (credit_counted_flag) begin
            give = 1'b0;
            credit_policy = CREDIT_WITHHOLD;
          end
        end
        CREDIT_WITHHOLD: give = 1'b0;
        CREDIT_GRANT: begin
          give = credit_grant > 0;
          if (give) credit_grant--;
        end
        default: begin
          if (credit_grant > 0) begin
            give = 1'b1;
            credit_grant--;
          end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
            give = 1'b1;
            void'(credit_due.pop_front());
          end
          if (give && credit_policy == CREDIT_RANDOM && chance(40)) begin
            give = 1'b0;
            credit_grant++;
          end
        end
      endcase
      credit_counted_flag = 1'b0;
      credit_next = garbage ? 1'($urandom) : give;
    endfunction

    function void drive_ready();
      bit cpl_level;
      bit cfg_level;
      int left;
      bit level;
      // The burst state is copied in and out by hand. Passed straight to the inout
      // arguments, it left the readies high through every burst in the compiled bench.
      left = cpl_burst_left;
      level = cpl_burst_level;
      cpl_level = ready_level(cpl_ready_mode, left, level);
      cpl_burst_left = left;
      cpl_burst_level = level;
      if (cpl_ready_mode == READY_ONCE) cpl_ready_mode = READY_NEVER;
      left = cfg_burst_left;
      level = cfg_burst_level;
      cfg_level = ready_level(cfg_out_ready_mode, left, level);
      cfg_burst_left = left;
      cfg_burst_level = level;
      cpl_ready_next = garbage ? 1'($urandom) : cpl_level;
      cfg_out_ready_next = garbage ? 1'($urandom) : cfg_level;
    endfunction

    task main();
      void'($value$plusargs("test=%s", test_name));
      if ($value$plusargs("stepping=%s", stepping_name)) begin
        case (stepping_name)
          "a0": stepping_b0 = 1'b0;
          "b0": stepping_b0 = 1'b1;
          "b1": begin
            stepping_b0 = 1'b1;
            stepping_b1 = 1'b1;
          end
          default: fail($sformatf("unknown stepping %s", stepping_name));
        endcase
      end
      void'($value$plusargs("trace_from=%d", trace_from));
      void'($value$plusargs("trace_to=%d", trace_to));
      if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      void'(rand32());
      seeded = 1'b1;
      for (int i = 0; i < 128; i++) sequence_next[i] = '0;
      for (int i = 0; i < RING; i++) begin
        entry_live[i] = 1'b0;
        entry_slot[i] = -1;
        entry_freed[i] = 0;
        entry_passed_cycle[i] = -1;
      end
      map_clear();
      epoch_restart();
      segment_start.push_back(0.0);
      segment_end.push_back(0.0);
      check_reference();
      case (test_name)
        "workload": watchdog_cycles = 120000;
        "timeouts": watchdog_cycles = 1000000;
        "late_acks": watchdog_cycles = 1400000;
        "phase": watchdog_cycles = 260000;
        "random": watchdog_cycles = 300000;
        default: watchdog_cycles = 200000;
      endcase
      case (test_name)
        "workload": run_workload();
        "config": run_config();
        "review": run_review();
        "acks": run_acks();
        "timeouts": run_timeouts();
        "late_acks": run_late_acks();
        "backpressure": run_backpressure();
        "fills": run_fills();
        "resets": run_resets();
        "ref_resets": run_ref_resets();
        "phase": run_phase();
        "random": run_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("run %s, stepping %s: %0d cycles, %0d headers, %0d acknowledgments, %0d completions, %0d resets",
               test_name, stepping_name, cycle, headers_total, acks_accepted, completions_seen, resets_seen);
      end_run();
    endtask

  endclass

  bench tb = new;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.111;
    clk_high_time = real'(int'(clk_period * 500.0)) / 1000.0;
    clk_low_time = clk_period - clk_high_time;
    cycles_per_us = 1000.0 / clk_period;
    forever begin
      #(clk_low_time) clk = 1'b1;
      #(clk_high_time) clk = 1'b0;
    end
  end

  initial begin
    wait (seeded);
    #(real'(tb.rand_range(0, 9999)) / 1000.0);
    forever #5 ref_clk = ~ref_clk;
  end

  always @(posedge clk) begin
    clk_rise_last = $realtime;
    tb.sample_edge();
  end

  always @(posedge ref_clk) ref_rise_last = $realtime;

  always @(negedge clk) begin
    tb.drive_ack();
    ack_valid <= ack_valid_next;
    ack_data <= ack_data_next;
  end

  always @(negedge clk) begin
    tb.drive_descriptor();
    host_desc_valid <= desc_valid_next;
    host_desc_data <= desc_data_next;
  end

  always @(negedge clk) begin
    tb.drive_cfg();
    cfg_in_valid <= cfg_valid_next;
    cfg_in_data <= cfg_data_next;
  end

  always @(negedge clk) begin
    tb.drive_credit();
    rep_credit <= credit_next;
  end

  always @(negedge clk) begin
    tb.drive_ready();
    host_cpl_ready <= cpl_ready_next;
    cfg_out_ready <= cfg_out_ready_next;
  end

  initial tb.main();

endmodule
