module bucket_streamer
  import knn_pkg::*;
  import back_pkg::*;
#(
  parameter int QUEUE_LOG2 = 4,
  parameter int HEADERS_AHEAD = 16,
  parameter int STREAMING_AHEAD = 4
) (
  input  logic clock,
  input  logic reset,

  input  logic [3:0] voxel_shift,
  input  logic [2:0] cap_rung,
  input  logic census_mode,
  input  logic [DISTANCE_WIDTH-1:0] match_seed,
  input  logic pass_raise,
  input  logic pass_cutoff,
  input  logic tail_raise,
  input  logic tail_cutoff,
  input  logic [ROOM_WIDTH-1:0] tail_room,

  input  logic query_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  query_t query,  // query_valid stands for the valid bit
  /* verilator lint_on UNUSEDSIGNAL */
  // the probe engine's tail mark of the query, kept apart until query_t carries it
  input  logic query_tail_mark,
  input  logic query_last,
  output logic query_space,

  input  logic bucket_valid,
  output logic bucket_ready,
  input  bucket_t bucket,
  input  logic bucket_last,

  output logic read_valid,
  output logic [INDEX_WIDTH-1:0] read_address,
  output logic [BANK_BITS-1:0] read_bank,
  input  logic read_grant,
  input  logic [STORED_WIDTH-1:0] read_data,

  output lane_word_t lane_word,
  output logic [DISTANCE_WIDTH-1:0] lane_seed,

  input  logic [LANES_PER_STREAM-1:0] lane_need,
  input  logic lane_header_done,
  input  logic lane_end_done,
  input  logic [LANES_PER_STREAM-1:0] lane_shadow_valid,

  output logic census_valid,
  input  logic census_ready,
  output logic [2:0] census_lanes,
  output logic [2:0] census_queries,
  output logic [15:0] census_count,

  output logic [2:0] result_rung,
  output logic result_unsearched,
  output logic [1:0] result_cause,

  output logic [HELD_WIDTH-1:0] held_words,

  output logic word_issued,
  output logic idle
);

  // pass settings
  // They are registered in every stream, so that the front's registers drive only wires across the die.
  // They change between jobs, long before the first query of the next job reaches a stream.
  logic [3:0] shift_setting;
  logic [2:0] rung_setting;
  logic census_setting;
  logic [DISTANCE_WIDTH-1:0] seed_setting;
  logic limit_setting;

  always_ff @(posedge clock) begin
    shift_setting <= voxel_shift;
    rung_setting <= cap_rung;
    census_setting <= census_mode;
    seed_setting <= match_seed;
    limit_setting <= match_seed != '1;
  end

  assign lane_seed = seed_setting;

  // pass time bound and tail bound
  // The switches and the room change during a pass, so they are registered with a reset, and a batch
  // reads them one cycle after the front.
  logic raise_setting;
  logic cutoff_setting;
  logic tail_raise_setting;
  logic tail_cutoff_setting;
  logic [ROOM_WIDTH-1:0] room_setting;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      raise_setting <= 1'b0;
      cutoff_setting <= 1'b0;
      tail_raise_setting <= 1'b0;
      tail_cutoff_setting <= 1'b0;
      room_setting <= '1;
    end else begin
      raise_setting <= pass_raise;
      cutoff_setting <= pass_cutoff;
      tail_raise_setting <= tail_raise;
      tail_cutoff_setting <= tail_cutoff;
      room_setting <= tail_room;
    end
  end

  localparam int LANE_COUNT = LANES_PER_STREAM;
  localparam int STRIDE_WIDTH = 13;
  localparam int REMAIN_WIDTH = 18;
  localparam int WINDOW_WIDTH = 20;
  localparam int OFFSET_WIDTH = 10;
  localparam int AGE_WIDTH = 16;
  localparam int FLIGHT_WIDTH = 6;
  localparam int QUERY_QUEUE_LOG2 = 3;

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    RUNNING,
    ENDING
  } state_t;

  // age is the running word count when the decision was taken
  typedef struct packed {
    logic own;
    logic capped;
    logic lengthy;
    logic [AGE_WIDTH-1:0] age;
    logic [2:0] below;
    logic [2:0] covered;
    logic [INDEX_WIDTH-1:0] start;
    logic [15:0] count;
    logic [STRIDE_WIDTH-1:0] stride;
    point_t base;
  } entry_t;

  function automatic coord_t key_base(input logic [KEY_AXIS_WIDTH-1:0] key, input logic [3:0] shift);
    case (shift)
      4'd7: return {key[8:0], 7'b0};
      4'd8: return {key[7:0], 8'b0};
      4'd9: return {key[6:0], 9'b0};
      default: return {key[5:0], 10'b0};
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEY_AXIS_WIDTH-1:0] coordinate_key(input coord_t coordinate, input logic [3:0] shift);
    case (shift)
      4'd7: return coordinate[15:7];
      4'd8: return {coordinate[15], coordinate[15:8]};
      4'd9: return {{2{coordinate[15]}}, coordinate[15:9]};
      default: return {{3{coordinate[15]}}, coordinate[15:10]};
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [2:0] lane_total(input logic [LANE_COUNT-1:0] lanes);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      total = total + 3'(lanes[lane]);
    end
    return total;
  endfunction

  // min(n, C) of a bucket, C when the count is above the cap
  function automatic logic [15:0] bucket_words(input logic capped, input logic [15:0] count,
                                                input logic [TOP_CAP_SHIFT:0] cap);
    return capped ? 16'(cap) : count;
  endfunction

  // a box below the query is measured from its upper face, a box above from its lower face
  function automatic point_t face(input point_t base, input logic [2:0] below, input coord_t mask);
    face.x = below[0] ? base.x | mask : base.x;
    face.y = below[1] ? base.y | mask : base.y;
    face.z = below[2] ? base.z | mask : base.z;
  endfunction

  state_t state;
  coord_t voxel_mask;

  always_comb begin
    case (shift_setting)
      4'd7: voxel_mask = 16'h007F;
      4'd8: voxel_mask = 16'h00FF;
      4'd9: voxel_mask = 16'h01FF;
      default: voxel_mask = 16'h03FF;
    endcase
  end

  // returns from the lanes
  logic [LANE_COUNT-1:0] returned_need;
  logic returned_header;
  logic returned_end;
  logic returned_any;
  logic shadow_busy;

  // the lanes sit across the die, so their flags are ORed before the register

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      returned_need <= '0;
      returned_header <= 1'b0;
      returned_end <= 1'b0;
      returned_any <= 1'b0;
      shadow_busy <= 1'b0;
    end else begin
      returned_need <= lane_need;
      returned_header <= lane_header_done;
      returned_end <= lane_end_done;
      returned_any <= lane_need != '0;
      shadow_busy <= lane_shadow_valid != '0;
    end
  end

  // batch
  // Each query of a batch leaves the query queue in a load word of its own, one a cycle, starting in the
  // idle state. The queue holds one whole batch, because the front sends a batch only to a stream whose
  // queue is empty.
  typedef struct packed {
    logic last;
    logic tail_mark;
    logic unsearched;
    logic out_of_range;
    index_t index;
    point_t point;
  } queued_query_t;

  logic [LANE_COUNT-1:0] active_mask;
  logic [2:0] active_count;
  logic [KEY_AXIS_WIDTH-1:0] own_key [3];
  logic batch_out_of_range;
  // the probe engine sends no bucket for an out-of-range batch or one it accepted under the cutoff
  logic batch_bucketless;
  logic [2:0] batch_rung;
  logic batch_unsearched;
  logic batch_tail_raised;
  logic batch_tail_cut;
  // A stopped batch drops its buckets, as one started under the cutoff does. Its pending, prepared, next
  // and current buckets are cleared in its first stopped cycle, so it issues no slot from the cycle after
  // on. The slot decision does not read the stop, because it lies on the streamer's longest path.
  logic batch_stopped;
  logic last_seen;
  logic [3:0] batch_words;
  logic filled;
  queued_query_t query_head;
  logic query_empty;
  logic [LANE_COUNT-1:0] load_lane;
  logic load_open;
  logic slot_space;
  logic load_slot;

  lut_fifo #(
    .WIDTH($bits(queued_query_t)),
    .DEPTH_LOG2(QUERY_QUEUE_LOG2)
  ) query_queue (
    .clock(clock),
    .reset(reset),
    .write(query_valid),
    .write_data({query_last, query_tail_mark, query.unsearched, query.out_of_range, query.index, query.point}),
    .read(load_slot),
    .read_data(query_head),
    /* verilator lint_off PINCONNECTEMPTY */
    .count(),
    /* verilator lint_on PINCONNECTEMPTY */
    .empty(query_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign load_open = state == IDLE || state == LOADING;
  assign load_slot = load_open && !query_empty && slot_space;
  // With a distance limit a lane that holds fewer than eight entries can still refuse a bucket, so every
  // bucket is asked for from the first.
  assign filled = batch_words[3] || limit_setting;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      query_space <= 1'b0;
    end else begin
      query_space <= query_empty && !query_valid;
    end
  end

  // bucket intake
  // The ready is registered from the next state and from the pending count before this cycle's pop, so a
  // bucket offered while it is high always finds room. A batch that streams nothing drops its buckets.
  localparam int PENDING_LOG2 = 2;

  bucket_t pending [2**PENDING_LOG2];
  logic [PENDING_LOG2:0] pending_count;
  logic [PENDING_LOG2-1:0] pending_write_pointer;
  logic [PENDING_LOG2-1:0] pending_read_pointer;
  logic bucket_take;
  logic pending_push;
  logic pending_pop;
  logic [PENDING_LOG2:0] pending_level;
  bucket_t pending_head;
  state_t state_next;
  logic last_seen_next;

  assign bucket_take = bucket_valid && bucket_ready;
  assign pending_push = bucket_take && bucket.count != '0 && !batch_unsearched && !batch_stopped;
  assign pending_head = pending[pending_read_pointer];
  assign pending_level = pending_count + (PENDING_LOG2+1)'(pending_push);

  always_ff @(posedge clock) begin
    if (pending_push) begin
      pending[pending_write_pointer] <= bucket;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pending_count <= '0;
      pending_write_pointer <= '0;
      pending_read_pointer <= '0;
      bucket_ready <= 1'b0;
    end else begin
      if (pending_push) begin
        pending_write_pointer <= pending_write_pointer + 1'b1;
      end
      if (batch_stopped) begin
        pending_read_pointer <= pending_write_pointer;
        pending_count <= '0;
      end else begin
        if (pending_pop) begin
          pending_read_pointer <= pending_read_pointer + 1'b1;
        end
        if (pending_push && !pending_pop) begin
          pending_count <= pending_count + 1'b1;
        end else if (pending_pop && !pending_push) begin
          pending_count <= pending_count - 1'b1;
        end
      end
      bucket_ready <= (state_next == LOADING || state_next == RUNNING) && !last_seen_next
                      && pending_level < (PENDING_LOG2+1)'(2**PENDING_LOG2);
    end
  end

  // stride and box faces
  // The stride is the count over the rung's cap, rounded up. It is formed as the quotient plus a remainder
  // bit, so that the shift is done ahead of the carry chain.
  logic [7:0] rung_select;
  logic [15:0] remainder_mask;
  logic [TOP_CAP_SHIFT:0] cap_words;
  logic cap_open;
  logic [STRIDE_WIDTH-1:0] quotient;
  logic remainder;
  entry_t pending_entry;

  always_comb begin
    remainder_mask = '0;
    for (int rung = 0; rung < 8; rung++) begin
      rung_select[rung] = batch_rung == 3'(rung);
      if (rung != 0 && rung_select[rung]) begin
        remainder_mask = 16'((1 << (TOP_CAP_SHIFT - rung)) - 1);
      end
    end

    quotient = '0;
    for (int rung = 1; rung < 8; rung++) begin
      quotient = quotient | ({STRIDE_WIDTH{rung_select[rung]}}
                             & STRIDE_WIDTH'(pending_head.count >> (TOP_CAP_SHIFT - rung)));
    end
    remainder = (pending_head.count & remainder_mask) != '0;

    pending_entry.own = pending_head.own;
    // n > C exactly when the quotient is above one or one with a remainder, which is C < n at the intake
    pending_entry.capped = !(census_setting && pending_head.own) && (quotient[STRIDE_WIDTH-1:1] != '0
                                                                     || quotient[0] && remainder);
    pending_entry.age = '0;
    pending_entry.start = pending_head.start;
    pending_entry.count = pending_head.count;
    if (rung_select[0] || (census_setting && pending_head.own)) begin
      pending_entry.stride = STRIDE_WIDTH'(1);
    end else begin
      pending_entry.stride = quotient + STRIDE_WIDTH'(remainder);
    end
    pending_entry.lengthy = 1'b0;

    pending_entry.base.x = key_base(pending_head.key_x, shift_setting);
    pending_entry.base.y = key_base(pending_head.key_y, shift_setting);
    pending_entry.base.z = key_base(pending_head.key_z, shift_setting);
    pending_entry.covered[0] = pending_head.key_x == own_key[0];
    pending_entry.covered[1] = pending_head.key_y == own_key[1];
    pending_entry.covered[2] = pending_head.key_z == own_key[2];
    pending_entry.below[0] = $signed(pending_head.key_x) < $signed(own_key[0]);
    pending_entry.below[1] = $signed(pending_head.key_y) < $signed(own_key[1]);
    pending_entry.below[2] = $signed(pending_head.key_z) < $signed(own_key[2]);
  end

  // prepared bucket
  logic prepared_valid;
  entry_t prepared;
  logic prepared_take;

  // buckets taken while the queries load wait in pending, because the active mask is complete only after
  // the last load word
  assign pending_pop = pending_count != '0 && state == RUNNING && (!prepared_valid || prepared_take);

  always_ff @(posedge clock) begin
    if (pending_pop) begin
      prepared <= pending_entry;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      prepared_valid <= 1'b0;
    end else if (batch_stopped) begin
      prepared_valid <= 1'b0;
    end else if (pending_pop) begin
      prepared_valid <= 1'b1;
    end else if (prepared_take) begin
      prepared_valid <= 1'b0;
    end
  end

  // header issue
  // Without a limit, a bucket decided before eight words of the batch have streamed needs no header, since
  // no lane can be full yet, so it is answered with the active lanes at once.
  logic issued_empty;
  logic issued_full;
  logic [QUEUE_LOG2:0] issued_count;
  logic need_empty;
  entry_t issued_head;
  logic [LANE_COUNT-1:0] need_head;
  logic [AGE_WIDTH-1:0] streamed_count;

  logic current_valid;
  logic next_valid;
  logic current_window_reached;
  logic current_late;
  logic point_slot;
  logic own_queued;
  logic engine_idle;
  logic census_own;
  logic header_time;
  logic header_bypass;
  logic header_issue;
  logic recheck_issue;
  logic head_pop;
  entry_t issued_entry;
  logic running_slot;
  logic issued_room;
  logic header_open;
  logic header_idle;
  logic header_streaming;
  logic recheck_wanted;
  logic point_held;

  assign running_slot = state == RUNNING && slot_space;
  assign engine_idle = !current_valid && !next_valid;
  assign census_own = census_setting && prepared.own;
  assign issued_room = issued_count < (QUEUE_LOG2+1)'(STREAMING_AHEAD)
                       && !(next_valid && issued_count == (QUEUE_LOG2+1)'(STREAMING_AHEAD - 1));
  assign header_time = census_setting ? !own_queued && engine_idle
                       : engine_idle ? issued_count < (QUEUE_LOG2+1)'(HEADERS_AHEAD)
                                     : current_valid && (filled ? current_window_reached : current_late)
                                       && issued_room;

  // slot decision
  // The terms are split by whether a bucket is streaming, so that the registered flags of the current bucket
  // enter last. A recheck takes the slot ahead of a header, and a header ahead of a point.
  assign header_open = prepared_valid && !issued_full && !census_own && filled;
  assign header_idle = header_open && engine_idle
                       && (census_setting ? !own_queued : issued_count < (QUEUE_LOG2+1)'(HEADERS_AHEAD));
  assign header_streaming = header_open && !census_setting && issued_room;
  assign point_held = current_window_reached && (recheck_wanted || header_streaming);

  assign recheck_issue = running_slot && current_valid && current_window_reached && recheck_wanted;
  assign header_issue = running_slot && (header_idle || current_valid && current_window_reached
                                                        && !recheck_wanted && header_streaming);
  assign point_slot = running_slot && current_valid && !point_held;

  assign header_bypass = prepared_valid && !issued_full && (census_own || (header_time && !filled));
  assign prepared_take = header_bypass || header_issue;

  always_comb begin
    issued_entry = prepared;
    issued_entry.age = streamed_count;
    issued_entry.lengthy = 20'(prepared.count) >= (20'(prepared.stride) << RECHECK_SHIFT);
  end

  lut_fifo #(
    .WIDTH($bits(entry_t)),
    .DEPTH_LOG2(QUEUE_LOG2)
  ) issued_queue (
    .clock(clock),
    .reset(reset),
    .write(prepared_take),
    .write_data(issued_entry),
    .read(head_pop),
    .read_data(issued_head),
    .count(issued_count),
    .empty(issued_empty),
    .full(issued_full)
  );

  // headers in flight, so that a recheck answer can be told from the answers ahead of it
  logic [FLIGHT_WIDTH-1:0] headers_in_flight;
  logic [FLIGHT_WIDTH-1:0] recheck_ahead;
  logic recheck_ahead_clear;
  logic recheck_sent;
  logic recheck_answer;

  assign recheck_answer = returned_header && recheck_sent && recheck_ahead_clear;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      headers_in_flight <= '0;
    end else begin
      headers_in_flight <= headers_in_flight + FLIGHT_WIDTH'(recheck_issue || header_issue)
                           - FLIGHT_WIDTH'(returned_header);
    end
  end

  // the bit above the lanes says whether any lane needs the bucket
  logic need_head_any;

  lut_fifo #(
    .WIDTH(LANE_COUNT + 1),
    .DEPTH_LOG2(QUEUE_LOG2)
  ) need_queue (
    .clock(clock),
    .reset(reset),
    .write(header_bypass || (returned_header && !recheck_answer)),
    .write_data(header_bypass ? {active_count != '0, active_mask} : {returned_any, returned_need}),
    .read(head_pop),
    .read_data({need_head_any, need_head}),
    /* verilator lint_off PINCONNECTEMPTY */
    .count(),
    /* verilator lint_on PINCONNECTEMPTY */
    .empty(need_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full()  // every decision belongs to an entry of the issued queue, so this queue fills no sooner
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // decisions
  logic head_available;
  logic head_streamed;
  logic [2:0] contribution_lanes;
  logic contribution;
  logic next_free;
  logic head_ready;
  logic next_load;
  logic next_to_current;
  logic next_drop;

  assign head_available = !issued_empty && !need_empty;
  assign head_streamed = census_setting ? issued_head.own : need_head_any;
  assign contribution_lanes = issued_head.own ? active_count : lane_total(need_head);
  assign contribution = census_setting;
  assign next_free = !next_valid;
  assign head_ready = head_available && (!head_streamed || next_free);
  assign head_pop = head_ready && (!contribution || !census_valid || census_ready);
  assign next_load = head_pop && head_streamed;

  // a contribution waits in the output register until the census takes it
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      census_valid <= 1'b0;
    end else if (head_pop && contribution) begin
      census_valid <= 1'b1;
    end else if (census_ready) begin
      census_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (head_pop && contribution) begin
      census_lanes <= contribution_lanes;
      census_queries <= active_count;
      census_count <= issued_head.count;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      own_queued <= 1'b0;
    end else if (header_bypass && census_own) begin
      own_queued <= 1'b1;
    end else if (head_pop && census_setting && issued_head.own) begin
      own_queued <= 1'b0;
    end
  end

  // next bucket
  // a long bucket whose decision is older than the last few words is asked again before it streams, while
  // the bucket ahead of it streams its last words, and streams as decided when there is no time to ask
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t next;  // the count and the own flag are used before this point
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [REMAIN_WIDTH-1:0] next_remain;
  logic signed [WINDOW_WIDTH-1:0] next_window;
  logic signed [WINDOW_WIDTH-1:0] next_late;
  logic [RECHECK_SHIFT:0] next_fresh;
  logic next_aged;
  logic [AGE_WIDTH-1:0] head_age;
  logic next_checked;
  logic next_stale;

  assign head_age = streamed_count - issued_head.age;
  assign next_stale = next_valid && !census_setting && next.lengthy && !next_checked && next_aged;
  assign recheck_wanted = next_stale && !recheck_sent && !current_late;
  assign next_drop = recheck_answer && !returned_any;

  always_ff @(posedge clock) begin
    if (next_load) begin
      next <= issued_head;
      next_remain <= REMAIN_WIDTH'(issued_head.count) - REMAIN_WIDTH'(issued_head.stride);
      next_window <= WINDOW_WIDTH'(issued_head.count) - (WINDOW_WIDTH'(issued_head.stride) << WINDOW_SHIFT);
      next_late <= WINDOW_WIDTH'(issued_head.count) - (WINDOW_WIDTH'(issued_head.stride) << LATE_SHIFT);
    end
  end

  // words the next bucket's decision has still to fall behind before it counts as stale
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      next_fresh <= '0;
      next_aged <= 1'b1;
    end else if (next_load) begin
      if (head_age >= AGE_WIDTH'(1 << RECHECK_SHIFT)) begin
        next_fresh <= '0;
        next_aged <= 1'b1;
      end else begin
        next_fresh <= (RECHECK_SHIFT+1)'(1 << RECHECK_SHIFT) - head_age[RECHECK_SHIFT:0];
        next_aged <= 1'b0;
      end
    end else if (point_slot && !next_aged) begin
      next_fresh <= next_fresh - 1'b1;
      next_aged <= next_fresh == (RECHECK_SHIFT+1)'(1);
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      next_valid <= 1'b0;
      next_checked <= 1'b0;
      recheck_sent <= 1'b0;
      recheck_ahead <= '0;
      recheck_ahead_clear <= 1'b1;
    end else begin
      if (batch_stopped) begin
        next_valid <= 1'b0;
      end else if (next_load) begin
        next_valid <= 1'b1;
      end else if (next_to_current || next_drop) begin
        next_valid <= 1'b0;
      end

      if (next_load) begin
        next_checked <= 1'b0;
      end else if (recheck_answer) begin
        next_checked <= 1'b1;
      end

      if (recheck_issue) begin
        recheck_sent <= 1'b1;
        recheck_ahead <= headers_in_flight - FLIGHT_WIDTH'(returned_header);
        recheck_ahead_clear <= headers_in_flight == FLIGHT_WIDTH'(returned_header);
      end else if (recheck_answer) begin
        recheck_sent <= 1'b0;
      end else if (returned_header && recheck_sent) begin
        recheck_ahead <= recheck_ahead - 1'b1;
        recheck_ahead_clear <= recheck_ahead == FLIGHT_WIDTH'(1);
      end
    end
  end

  // current bucket
  // The last, window and late flags are compared one word ahead and registered, so that the slot decision
  // reads no comparator. A counter at most the stride is one that the step takes to zero or below, since the
  // counters never wrap. The next bucket moves up when no bucket streams or the current one takes its last
  // word.
  logic [INDEX_WIDTH-1:0] current_address;
  logic [STRIDE_WIDTH-1:0] current_stride;
  logic signed [REMAIN_WIDTH-1:0] current_remain;
  logic signed [WINDOW_WIDTH-1:0] current_window;
  logic signed [WINDOW_WIDTH-1:0] current_late_count;
  point_t current_base;
  logic current_last;
  logic next_ready;
  logic current_reload;
  logic current_step;
  logic current_finish;

  assign next_ready = next_valid && (!next_stale || (!recheck_sent && (!current_valid || current_late)));
  assign current_reload = next_ready && (!current_valid || current_last);
  assign current_step = current_reload && !current_valid || point_slot;
  assign next_to_current = current_reload && (!current_valid || point_slot);
  assign current_finish = point_slot && current_last;


  always_ff @(posedge clock) begin
    if (current_step) begin
      if (current_reload) begin
        current_address <= next.start;
        current_stride <= next.stride;
        current_remain <= next_remain;
        current_window <= next_window;
        current_late_count <= next_late;
        current_base <= next.base;
      end else begin
        current_address <= current_address + INDEX_WIDTH'(current_stride);
        current_remain <= current_remain - REMAIN_WIDTH'(current_stride);
        current_window <= current_window - WINDOW_WIDTH'(current_stride);
        current_late_count <= current_late_count - WINDOW_WIDTH'(current_stride);
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
      current_window_reached <= 1'b0;
      current_late <= 1'b0;
      streamed_count <= '0;
    end else begin
      if (batch_stopped) begin
        current_valid <= 1'b0;
      end else if (next_to_current) begin
        current_valid <= 1'b1;
      end else if (current_finish) begin
        current_valid <= 1'b0;
      end

      if (current_step) begin
        if (current_reload) begin
          current_last <= (next_remain <= 0);
          current_window_reached <= (next_window <= 0);
          current_late <= (next_late <= 0);
        end else begin
          current_last <= (current_remain <= $signed(REMAIN_WIDTH'(current_stride)));
          current_window_reached <= (current_window <= $signed(WINDOW_WIDTH'(current_stride)));
          current_late <= (current_late_count <= $signed(WINDOW_WIDTH'(current_stride)));
        end
      end

      if (point_slot) begin
        streamed_count <= streamed_count + 1'b1;
      end
    end
  end

  // remaining words
  // Every bucket taken adds min(n, C) words, each point word and a skipped or dropped bucket take its
  // words off again, and the last word of a bucket takes off what is left of its min(n, C). Each event
  // is registered and summed before it reaches the count, so that no slot decision feeds the adders or
  // enables a register of its own. The count is three cycles behind the events, and both directions
  // are, so it never goes below zero. A stopped batch clears it. The batch waiting behind the started
  // one has no bucket here yet.
  logic stoppable;
  logic stop_due;
  logic intake_taken;
  logic [15:0] intake_count;
  logic intake_own;  // a census own voxel, streamed without a cap
  logic word_closing;
  logic reload_taken;
  logic [15:0] streaming_budget;
  logic skip_taken;
  logic [15:0] skip_words;
  logic drop_taken;
  logic [15:0] drop_words;
  logic [HELD_WIDTH-1:0] added_words;
  logic [HELD_WIDTH-1:0] spent_words;
  logic [HELD_WIDTH-1:0] remaining_words;

  always_ff @(posedge clock) begin
    cap_open <= batch_rung == 3'd0;
    cap_words <= (TOP_CAP_SHIFT+1)'(1) << (TOP_CAP_SHIFT - 32'(batch_rung));
    intake_count <= bucket.count;
    intake_own <= bucket.own && census_setting;
    word_closing <= current_last;
    skip_words <= bucket_words(issued_head.capped, issued_head.count, cap_words);
    drop_words <= bucket_words(next.capped, next.count, cap_words);

    // what is left of min(n, C) of the bucket that streams, a word behind the slots
    if (reload_taken) begin
      streaming_budget <= drop_words;
    end else if (word_issued) begin
      streaming_budget <= streaming_budget - 1'b1;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      intake_taken <= 1'b0;
      reload_taken <= 1'b0;
      skip_taken <= 1'b0;
      drop_taken <= 1'b0;
      added_words <= '0;
      spent_words <= '0;
      remaining_words <= '0;
    end else begin
      // while a batch is stopped the count stays at zero, and events of the buckets it cleared are masked
      intake_taken <= pending_push;
      reload_taken <= next_to_current;
      skip_taken <= head_pop && !head_streamed && !batch_stopped;
      drop_taken <= next_drop && !batch_stopped;

      if (intake_taken && !batch_stopped) begin
        added_words <= HELD_WIDTH'(bucket_words(!cap_open && !intake_own && intake_count > 16'(cap_words),
                                                intake_count, cap_words));
      end else begin
        added_words <= '0;
      end

      if (batch_stopped) begin
        spent_words <= '0;
        remaining_words <= '0;
      end else begin
        spent_words <= (word_issued ? (word_closing ? HELD_WIDTH'(streaming_budget) : HELD_WIDTH'(1)) : '0)
                       + (skip_taken ? HELD_WIDTH'(skip_words) : '0) + (drop_taken ? HELD_WIDTH'(drop_words) : '0);
        remaining_words <= remaining_words + added_words - spent_words;
      end
    end
  end

  assign held_words = remaining_words;

  // stop
  // The doubled count is compared with the room the front leaves. A room of all ones is above every
  // doubled count, so no batch stops before the front starts the tail. A batch that has finished its
  // buckets and waits only to send its end word keeps its results.
  assign stoppable = state != IDLE && state != ENDING && !census_setting && !batch_unsearched
                     && !batch_out_of_range && !batch_stopped;
  assign stop_due = stoppable && {remaining_words, 1'b0} >= room_setting;

  // batch control
  logic end_in_flight;
  logic end_slot;
  logic batch_drained;

  assign end_slot = state == ENDING && !end_in_flight && !shadow_busy && slot_space;
  assign batch_drained = last_seen && pending_count == '0 && !prepared_valid && issued_empty
                         && !next_valid && !current_valid && !recheck_sent;

  always_comb begin
    state_next = state;
    last_seen_next = last_seen;
    case (state)
      IDLE: begin
        if (load_slot) begin
          if (!query_head.last) begin
            state_next = LOADING;
          end else begin
            state_next = query_head.out_of_range || query_head.unsearched ? ENDING : RUNNING;
          end
          last_seen_next = query_head.out_of_range || query_head.unsearched;
        end
      end
      LOADING: begin
        if (load_slot && query_head.last) begin
          state_next = batch_bucketless ? ENDING : RUNNING;
        end
      end
      RUNNING: begin
        if (batch_drained) begin
          state_next = ENDING;
        end
      end
      ENDING: begin
        if (end_slot) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase

    if (bucket_take && bucket_last) begin
      last_seen_next = 1'b1;
    end
  end

  // A batch takes its rung and its cutoff when its first query loads. A census batch is never raised or
  // cut off.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      load_lane <= LANE_COUNT'(1);
      active_mask <= '0;
      active_count <= '0;
      batch_out_of_range <= 1'b0;
      batch_bucketless <= 1'b0;
      batch_rung <= '0;
      batch_unsearched <= 1'b0;
      batch_tail_raised <= 1'b0;
      batch_tail_cut <= 1'b0;
      batch_stopped <= 1'b0;
      last_seen <= 1'b0;
      batch_words <= '0;
      end_in_flight <= 1'b0;
      result_rung <= '0;
      result_unsearched <= 1'b0;
      result_cause <= CAUSE_NONE;
      idle <= 1'b0;
      for (int axis = 0; axis < 3; axis++) begin
        own_key[axis] <= '0;
      end
    end else begin
      state <= state_next;
      last_seen <= last_seen_next;

      if (state == IDLE && load_slot) begin
        batch_out_of_range <= query_head.out_of_range;
        batch_bucketless <= query_head.out_of_range || query_head.unsearched;
        batch_rung <= (raise_setting || tail_raise_setting) && !census_setting ? 3'd7 : rung_setting;
        batch_unsearched <= !census_setting && (cutoff_setting || tail_cutoff_setting || query_head.unsearched);
        batch_tail_raised <= !census_setting && tail_raise_setting && !raise_setting && rung_setting != 3'd7;
        batch_tail_cut <= query_head.tail_mark || tail_cutoff_setting && !cutoff_setting;
        batch_words <= '0;
        own_key[0] <= coordinate_key(query_head.point.x, shift_setting);
        own_key[1] <= coordinate_key(query_head.point.y, shift_setting);
        own_key[2] <= coordinate_key(query_head.point.z, shift_setting);
      end else if (point_slot && !filled) begin
        batch_words <= batch_words + 1'b1;
      end

      if (load_slot) begin
        load_lane <= query_head.last ? LANE_COUNT'(1) : load_lane << 1;
        active_mask <= (state == IDLE ? '0 : active_mask) | load_lane;
        active_count <= (state == IDLE ? 3'd0 : active_count) + 3'd1;
      end

      if (end_slot) begin
        end_in_flight <= 1'b1;
        result_rung <= batch_rung;
        result_unsearched <= batch_unsearched && !batch_out_of_range || batch_stopped || stop_due;
        if (batch_stopped || stop_due) begin
          result_cause <= CAUSE_STOP;
        end else if (batch_unsearched && !batch_out_of_range) begin
          result_cause <= batch_tail_cut ? CAUSE_TAIL_CUTOFF : CAUSE_NONE;
        end else begin
          result_cause <= batch_tail_raised ? CAUSE_TAIL_RAISE : CAUSE_NONE;
        end
      end else if (returned_end) begin
        end_in_flight <= 1'b0;
      end

      if (end_slot) begin
        batch_stopped <= 1'b0;
      end else if (stop_due) begin
        batch_stopped <= 1'b1;
      end

      idle <= state == IDLE && !end_in_flight && query_empty && !query_valid && !census_valid;
    end
  end

  // slot into the read pipeline
  lane_word_t slot;
  logic queue_push;

  assign queue_push = load_slot || end_slot || running_slot && (current_valid || header_idle);

  always_comb begin
    slot = '0;
    slot.kind = WORD_NONE;
    if (load_slot) begin
      slot.kind = WORD_LOAD;
      slot.lanes = load_lane;
      slot.flag = query_head.out_of_range;
      slot.index = query_head.index;
      slot.point = query_head.point;
    end else if (recheck_issue) begin
      slot.kind = WORD_HEADER;
      slot.point = face(next.base, next.below, voxel_mask);
      slot.covered = next.covered;
    end else if (header_issue) begin
      slot.kind = WORD_HEADER;
      slot.point = face(prepared.base, prepared.below, voxel_mask);
      slot.covered = prepared.covered;
    end else if (point_slot) begin
      slot.kind = WORD_POINT;
      slot.point = current_base;
      slot.index = current_address;
    end else if (end_slot) begin
      slot.kind = WORD_END;
      slot.covered = 3'b111;
      slot.flag = !census_setting;
    end
  end

  // slot queue
  // The store answers a read request in the next cycle, from a register. A refused request is read again by
  // the store from its own copy in the cycle after, while the request behind it stays on the bus. Both are
  // held until the grant is seen, so the lanes see the slots in their order. A slot goes to the bus directly
  // while the queue is empty.
  localparam int SLOT_LOG2 = 3;

  typedef struct packed {
    logic point;
    logic [BANK_BITS-1:0] bank;
    lane_word_t word;
  } queued_slot_t;

  queued_slot_t slot_entry;
  queued_slot_t slot_head;
  queued_slot_t presented;
  lane_word_t answered;
  logic answered_point;
  logic presented_valid;
  logic answered_valid;
  logic refused;
  logic advance;
  logic slot_bypass;
  logic slot_write;
  logic slot_read;
  logic slot_empty;
  logic [SLOT_LOG2:0] slot_count;

  assign slot_entry = '{point: point_slot, bank: bank_of(current_address), word: slot};
  assign refused = answered_valid && answered_point && !read_grant;
  assign advance = !refused;
  assign slot_bypass = advance && slot_empty;
  assign slot_write = queue_push && !slot_bypass;
  assign slot_read = advance && !slot_empty;

  assign read_address = presented.word.index;
  assign read_bank = presented.bank;

  lut_fifo #(
    .WIDTH($bits(queued_slot_t)),
    .DEPTH_LOG2(SLOT_LOG2)
  ) slot_queue (
    .clock(clock),
    .reset(reset),
    .write(slot_write),
    .write_data(slot_entry),
    .read(slot_read),
    .read_data(slot_head),
    .count(slot_count),
    .empty(slot_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full()  // slot_space keeps one entry free for the write in the cycle after it is sampled
    /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clock) begin
    if (advance) begin
      presented <= slot_empty ? slot_entry : slot_head;
      answered <= presented.word;
      answered_point <= presented.point;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      presented_valid <= 1'b0;
      read_valid <= 1'b0;
      answered_valid <= 1'b0;
      slot_space <= 1'b0;
    end else begin
      if (advance) begin
        presented_valid <= !slot_empty || queue_push;
        read_valid <= slot_empty ? point_slot : slot_head.point;
        answered_valid <= presented_valid;
      end
      slot_space <= slot_count < (SLOT_LOG2+1)'(2**SLOT_LOG2 - 1);
    end
  end

  // words streamed, counted a cycle late
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      word_issued <= 1'b0;
    end else begin
      word_issued <= point_slot;
    end
  end

  // read pipeline, aligned with the store
  // a slot joins the pipeline in the cycle in which its grant is seen
  lane_word_t delay [1:READ_LATENCY-1];
  lane_word_t arriving;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        delay[stage] <= '0;
      end
      lane_word <= '0;
    end else begin
      delay[1] <= answered_valid && advance ? answered : '0;
      for (int stage = 2; stage < READ_LATENCY; stage++) begin
        delay[stage] <= delay[stage-1];
      end
      lane_word <= arriving;
    end
  end

  // reference coordinates are the voxel base with the offset in its low k bits
  always_comb begin
    arriving = delay[READ_LATENCY-1];
    if (arriving.kind == WORD_POINT) begin
      arriving.point.x = arriving.point.x | COORD_WIDTH'(read_data[OFFSET_WIDTH-1:0]);
      arriving.point.y = arriving.point.y | COORD_WIDTH'(read_data[2*OFFSET_WIDTH-1:OFFSET_WIDTH]);
      arriving.point.z = arriving.point.z | COORD_WIDTH'(read_data[3*OFFSET_WIDTH-1:2*OFFSET_WIDTH]);
      arriving.index = read_data[3*OFFSET_WIDTH +: INDEX_WIDTH];
    end
  end

endmodule
