module probe_engine
  import knn_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic [3:0] shift,
  input  logic census_mode,
  input  logic cutoff,
  input  logic cutoff_tail,

  input  logic in_valid,
  output logic in_ready,
  input  batch_t in_batch,
  input  key_t in_key,

  output logic [SLOT_ADDRESS_WIDTH-1:0] address_a,
  input  directory_slot_t read_data_a,
  output logic [SLOT_ADDRESS_WIDTH-1:0] address_b,
  input  directory_slot_t read_data_b,

  output logic [STREAMS-1:0] query_valid,
  output query_t query,
  output logic query_last,
  input  logic [STREAMS-1:0] query_space,
  output logic [STREAMS-1:0] bucket_valid,
  input  logic [STREAMS-1:0] bucket_ready,
  output bucket_t [STREAMS-1:0] bucket,
  output logic [STREAMS-1:0] bucket_last,

  output logic idle
);

  localparam int NEIGHBORS_SEARCHED = 27;
  localparam int STREAM_BITS = $clog2(STREAMS);
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int CENSUS_OWN_LIMIT = 64;

  typedef logic [4:0] position_t;
  typedef logic [STREAM_BITS-1:0] stream_t;
  typedef logic signed [KEY_AXIS_WIDTH-1:0] axis_t;

  // bucket order
  function automatic logic [NEIGHBORS_SEARCHED-1:0][5:0] neighbor_offsets();
    int n;
    n = 0;
    neighbor_offsets = '0;
    for (int group = 0; group <= 3; group++)
      for (int dz = -1; dz <= 1; dz++)
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++)
            if (int'(dx != 0) + int'(dy != 0) + int'(dz != 0) == group) begin
              neighbor_offsets[n] = {2'(dz), 2'(dy), 2'(dx)};
              n++;
            end
  endfunction

  localparam logic [NEIGHBORS_SEARCHED-1:0][5:0] OFFSET = neighbor_offsets();

  function automatic key_t neighbor_key(key_t key, position_t position);
    logic [5:0] offset;
    offset = OFFSET[position];
    return {axis_t'(key[26:18] + {{7{offset[1]}}, offset[1:0]}),
            axis_t'(key[17:9] + {{7{offset[3]}}, offset[3:2]}),
            axis_t'(key[8:0] + {{7{offset[5]}}, offset[5:4]})};
  endfunction

  typedef struct packed {
    position_t position;
    logic buffer;
    key_t key;
    logic [SLOT_ADDRESS_WIDTH-1:0] home;
  } request_t;

  typedef struct packed {
    position_t position;
    logic buffer;
    key_t key;
    logic [SLOT_ADDRESS_WIDTH-1:0] address;
    logic [SLOT_ADDRESS_WIDTH-1:0] next_address;
    logic [4:0] left;
    logic first;
  } lookup_t;

  typedef struct packed {
    logic [INDEX_WIDTH-1:0] start;
    logic [15:0] count;
  } found_t;

  // result buffers
  logic [1:0] buffer_busy;
  stream_t buffer_stream [2];
  logic [1:0] buffer_bare;
  key_t buffer_key [2];
  logic [1:0][NEIGHBORS_SEARCHED-1:0] done;
  logic [1:0][NEIGHBORS_SEARCHED-1:0] found;
  logic issue_buffer;
  logic emit_buffer;

  // stream slots
  // The free flags are registered, so the stream taken in the last cycle is masked out. A stream also
  // stays taken while its queries are on the bus, since its queue reports them a cycle late.
  logic [STREAMS-1:0] pending;
  logic [STREAMS-1:0][QUEUE_BITS:0] queue_count;
  logic [STREAMS-1:0] stream_free;
  logic [STREAMS-1:0] accepted;
  stream_t chosen_stream;
  logic any_free;
  logic accept;
  logic generating;
  logic sending;
  logic probed;
  logic unsearched;
  logic tail_mark;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stream_free <= '0;
      accepted <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_free[s] <= query_space[s] && !query_valid[s] && !pending[s]
                          && (queue_count[s] <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - NEIGHBORS_SEARCHED - 2));
        accepted[s] <= accept && (chosen_stream == stream_t'(s));
      end
    end
  end

  always_comb begin
    chosen_stream = '0;
    any_free = 1'b0;
    for (int s = STREAMS - 1; s >= 0; s--)
      if (stream_free[s] && !accepted[s]) begin
        chosen_stream = stream_t'(s);
        any_free = 1'b1;
      end
  end

  assign in_ready = any_free && !buffer_busy[issue_buffer] && !generating && !sending;
  assign accept = in_valid && in_ready;

  // a batch accepted after the cutoff is treated as an out-of-range one, without lookups or buckets
  assign unsearched = cutoff && !in_batch.queries[0].out_of_range;
  assign tail_mark = unsearched && cutoff_tail;
  assign probed = !in_batch.queries[0].out_of_range && !cutoff;

  always_ff @(posedge clock) begin
    if (accept) begin
      buffer_stream[issue_buffer] <= chosen_stream;
      buffer_bare[issue_buffer] <= !probed;
      buffer_key[issue_buffer] <= in_key;
    end
  end

  // query sender
  // The first query leaves with the accept and the others follow from the batch register in position
  // order, one a cycle. A position of the register follows the scheduler until it holds a query still to
  // be sent, so that no single enable fans out to the whole register.
  query_t [LANES_PER_STREAM-1:1] held_queries;
  logic [LANES_PER_STREAM-1:1] unsent;
  logic [LANES_PER_STREAM-1:1] send_now;
  logic send_last;
  stream_t send_stream;
  logic send_unsearched;
  logic send_tail_mark;
  query_t next_query;

  // the unsent positions are contiguous, so the lowest is sent and the last has none above it
  assign send_now = unsent & ~(unsent << 1);
  assign send_last = (send_now & ~(unsent >> 1)) != '0;

  always_comb begin
    next_query = '0;
    for (int p = 1; p < LANES_PER_STREAM; p++) begin
      next_query = next_query | (send_now[p] ? held_queries[p] : '0);
    end
    next_query.unsearched = send_unsearched;
    next_query.tail_mark = send_tail_mark;
    if (!sending) begin
      next_query = in_batch.queries[0];
      next_query.unsearched = unsearched;
      next_query.tail_mark = tail_mark;
    end
  end

  always_ff @(posedge clock) begin
    for (int p = 1; p < LANES_PER_STREAM; p++) begin
      if (!unsent[p]) begin
        held_queries[p] <= in_batch.queries[p];
      end
    end
    if (!sending) begin
      send_stream <= chosen_stream;
      send_unsearched <= unsearched;
      send_tail_mark <= tail_mark;
    end
    query <= next_query;
    query_last <= sending ? send_last : in_batch.count == 3'd1;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      unsent <= '0;
      sending <= 1'b0;
      query_valid <= '0;
    end else begin
      if (accept) begin
        for (int p = 1; p < LANES_PER_STREAM; p++) begin
          unsent[p] <= 3'(p) < in_batch.count;
        end
        sending <= in_batch.count != 3'd1;
      end else begin
        unsent <= unsent & ~send_now;
        if (send_last) begin
          sending <= 1'b0;
        end
      end

      for (int s = 0; s < STREAMS; s++) begin
        query_valid[s] <= sending ? send_stream == stream_t'(s) : accept && chosen_stream == stream_t'(s);
      end
    end
  end

  // key generators
  // port a looks up the even positions and port b the odd ones
  logic [1:0] generator_active;
  position_t generator_position [2];
  logic generator_buffer;
  key_t generator_key;
  logic signed [KEY_AXIS_WIDTH-1:0] key_high;
  logic [2:0] at_low;
  logic [2:0] at_high;

  logic [1:0] candidate_valid;
  position_t candidate_position [2];
  logic [1:0] candidate_buffer;
  key_t candidate_key [2];
  logic [1:0] candidate_present;

  logic [1:0] request_valid;
  request_t request [2];
  logic [1:0] spare_valid;
  request_t spare [2];
  logic [1:0] take;
  logic [1:0] request_move;
  logic [1:0] candidate_move;
  logic [SLOT_ADDRESS_WIDTH-1:0] candidate_home [2];

  assign key_high = KEY_AXIS_WIDTH'((10'd1 << (5'd15 - 5'(shift))) - 10'd1);
  assign generating = |generator_active;

  for (genvar g = 0; g < 2; g++) begin : generator
    key_t next_key;
    logic [5:0] offset;
    logic in_range;

    // a step of -1 from the lowest axis key or +1 from the highest leaves the key range
    always_comb begin
      next_key = neighbor_key(generator_key, generator_position[g]);
      offset = OFFSET[generator_position[g]];
      in_range = 1'b1;
      for (int a = 0; a < 3; a++) begin
        if (offset[2 * a +: 2] == 2'b11 && at_low[a]) in_range = 1'b0;
        if (offset[2 * a +: 2] == 2'b01 && at_high[a]) in_range = 1'b0;
      end
    end

    request_t candidate_request;

    assign candidate_request = '{position: candidate_position[g], buffer: candidate_buffer[g],
                                 key: candidate_key[g], home: candidate_home[g]};

    home_slot candidate_slot (
      .key(candidate_key[g]),
      .slot(candidate_home[g])
    );

    // a spare entry behind each request lets the candidate move on registered flags alone, so the ring's
    // take decision does not reach back into the key generator
    assign request_move[g] = candidate_valid[g] && candidate_present[g] && !spare_valid[g];
    assign candidate_move[g] = candidate_valid[g] && (!candidate_present[g] || request_move[g]);

    always_ff @(posedge clock or posedge reset) begin
      if (reset) begin
        generator_active[g] <= 1'b0;
        candidate_valid[g] <= 1'b0;
        request_valid[g] <= 1'b0;
        spare_valid[g] <= 1'b0;
      end else begin
        if (accept && probed) begin
          generator_active[g] <= 1'b1;
          generator_position[g] <= position_t'(g);
        end else if (generator_active[g] && (!candidate_valid[g] || candidate_move[g])) begin
          generator_position[g] <= generator_position[g] + 5'd2;
          if (generator_position[g] >= 5'(NEIGHBORS_SEARCHED - 2)) generator_active[g] <= 1'b0;
        end

        if (generator_active[g] && (!candidate_valid[g] || candidate_move[g])) candidate_valid[g] <= 1'b1;
        else if (candidate_move[g]) candidate_valid[g] <= 1'b0;

        if (take[g]) begin
          request_valid[g] <= spare_valid[g] || request_move[g];
          spare_valid[g] <= 1'b0;
        end else if (request_move[g]) begin
          request_valid[g] <= 1'b1;
          spare_valid[g] <= request_valid[g];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (!candidate_valid[g] || candidate_move[g]) begin
        candidate_position[g] <= generator_position[g];
        candidate_buffer[g] <= generator_buffer;
        candidate_key[g] <= next_key;
        candidate_present[g] <= in_range;
      end
      if (take[g] && spare_valid[g]) begin
        request[g] <= spare[g];
      end else if (request_move[g] && (take[g] || !request_valid[g])) begin
        request[g] <= candidate_request;
      end
      if (request_move[g] && request_valid[g] && !take[g]) begin
        spare[g] <= candidate_request;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      generator_buffer <= issue_buffer;
      generator_key <= in_key;
      at_low[0] <= signed'(in_key[26:18]) == -key_high - 1'b1;
      at_low[1] <= signed'(in_key[17:9]) == -key_high - 1'b1;
      at_low[2] <= signed'(in_key[8:0]) == -key_high - 1'b1;
      at_high[0] <= signed'(in_key[26:18]) == key_high;
      at_high[1] <= signed'(in_key[17:9]) == key_high;
      at_high[2] <= signed'(in_key[8:0]) == key_high;
    end
  end

  // probe rings
  // four lookups share each port in turn: one holds the registered address, one is in the block RAM, one
  // compares its slot and one decides on the registered compare, so neither the compare nor the address
  // routing to the RAMs limits the clock
  lookup_t issued [2];
  lookup_t reading [2];
  lookup_t late [2];
  lookup_t judged [2];
  logic [1:0] issued_valid;
  logic [1:0] reading_valid;
  logic [1:0] late_valid;
  logic [1:0] judged_valid;
  directory_slot_t slot_data [2];
  logic [1:0] match;
  logic [4:0] limit [2];
  logic [1:0] judged_match;
  logic [1:0] judged_occupied;
  logic [4:0] judged_limit [2];
  found_t judged_slot [2];
  logic [1:0] continues;
  logic [1:0] finish;

  assign slot_data[0] = read_data_a;
  assign slot_data[1] = read_data_b;
  assign address_a = issued[0].address;
  assign address_b = issued[1].address;

  // results per port
  found_t even_results [2 * 16];
  found_t odd_results [2 * 16];

  for (genvar g = 0; g < 2; g++) begin : ring
    always_comb begin
      match[g] = slot_data[g].valid && (slot_data[g].key == late[g].key);
      limit[g] = late[g].first ? slot_data[g].displacement : late[g].left;
      continues[g] = judged_valid[g] && judged_occupied[g] && !judged_match[g] && (judged_limit[g] != '0);
      finish[g] = judged_valid[g] && !continues[g];
      take[g] = !continues[g] && request_valid[g];
    end

    always_ff @(posedge clock or posedge reset) begin
      if (reset) begin
        issued_valid[g] <= 1'b0;
        reading_valid[g] <= 1'b0;
        late_valid[g] <= 1'b0;
        judged_valid[g] <= 1'b0;
      end else begin
        issued_valid[g] <= continues[g] || take[g];
        reading_valid[g] <= issued_valid[g];
        late_valid[g] <= reading_valid[g];
        judged_valid[g] <= late_valid[g];
      end
    end

    always_ff @(posedge clock) begin
      if (continues[g]) begin
        issued[g] <= judged[g];
        issued[g].address <= judged[g].next_address;
        issued[g].next_address <= judged[g].next_address + 1'b1;
        issued[g].left <= judged_limit[g] - 1'b1;
        issued[g].first <= 1'b0;
      end else begin
        issued[g].position <= request[g].position;
        issued[g].buffer <= request[g].buffer;
        issued[g].key <= request[g].key;
        issued[g].address <= request[g].home;
        issued[g].next_address <= request[g].home + 1'b1;
        issued[g].left <= '0;
        issued[g].first <= 1'b1;
      end
      reading[g] <= issued[g];
      late[g] <= reading[g];
      judged[g] <= late[g];
      judged_match[g] <= match[g];
      judged_occupied[g] <= slot_data[g].valid;
      judged_limit[g] <= limit[g];
      judged_slot[g] <= '{start: slot_data[g].start, count: slot_data[g].count};
    end
  end

  // finished lookups are registered before they update the flags and results
  logic [1:0] completed;
  logic [1:0] completed_found;
  position_t completed_position [2];
  logic [1:0] completed_buffer;
  found_t completed_slot [2];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) completed <= '0;
    else completed <= finish;
  end

  always_ff @(posedge clock) begin
    for (int g = 0; g < 2; g++) begin
      completed_found[g] <= judged_match[g];
      completed_position[g] <= judged[g].position;
      completed_buffer[g] <= judged[g].buffer;
      completed_slot[g] <= judged_slot[g];
    end
  end

  always_ff @(posedge clock)
    if (completed[0] && completed_found[0])
      even_results[{completed_buffer[0], completed_position[0][4:1]}] <= completed_slot[0];

  always_ff @(posedge clock)
    if (completed[1] && completed_found[1])
      odd_results[{completed_buffer[1], completed_position[1][4:1]}] <= completed_slot[1];

  // completion flags
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      done <= '0;
      found <= '0;
    end else begin
      if (accept) begin
        done[issue_buffer] <= probed ? '0 : '1;
        found[issue_buffer] <= '0;
      end
      for (int g = 0; g < 2; g++) begin
        if (candidate_move[g] && !candidate_present[g])
          done[candidate_buffer[g]][candidate_position[g]] <= 1'b1;
        if (completed[g]) begin
          done[completed_buffer[g]][completed_position[g]] <= 1'b1;
          found[completed_buffer[g]][completed_position[g]] <= completed_found[g];
        end
      end
    end
  end

  // emitter
  // a batch goes out once all its lookups are done, one present bucket per cycle in bucket order
  logic emitting;
  logic [1:0] all_done;
  logic [NEIGHBORS_SEARCHED-1:0] emit_mask;
  logic [NEIGHBORS_SEARCHED-1:0] lowest;
  logic [NEIGHBORS_SEARCHED-1:0] rest;
  position_t next_present;
  logic start_emit;
  logic finish_emit;

  always_comb begin
    lowest = emit_mask & (~emit_mask + 1'b1);
    rest = emit_mask & ~lowest;
    next_present = '0;
    for (int p = 0; p < NEIGHBORS_SEARCHED; p++)
      if (lowest[p]) next_present |= 5'(p);
    start_emit = !emitting && buffer_busy[emit_buffer] && all_done[emit_buffer];
    finish_emit = (start_emit && (found[emit_buffer] == '0)) || (emitting && (rest == '0));
  end

  logic selected_valid;
  logic selected_last;
  logic selected_terminator;
  position_t selected_position;
  logic selected_buffer;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      emitting <= 1'b0;
      all_done <= '0;
      emit_buffer <= 1'b0;
      issue_buffer <= 1'b0;
      buffer_busy <= '0;
      pending <= '0;
      selected_valid <= 1'b0;
      selected_terminator <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        all_done[b] <= (&done[b]) && !(accept && issue_buffer == 1'(b));
      if (accept) begin
        pending[chosen_stream] <= 1'b1;
        buffer_busy[issue_buffer] <= 1'b1;
        issue_buffer <= !issue_buffer;
      end

      selected_valid <= emitting;
      selected_terminator <= start_emit && (found[emit_buffer] == '0) && !buffer_bare[emit_buffer];
      if (start_emit) emitting <= (found[emit_buffer] != '0);
      if (finish_emit) begin
        emitting <= 1'b0;
        buffer_busy[emit_buffer] <= 1'b0;
        pending[buffer_stream[emit_buffer]] <= 1'b0;
        emit_buffer <= !emit_buffer;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start_emit) emit_mask <= found[emit_buffer];
    else if (emitting) emit_mask <= rest;
    selected_position <= next_present;
    selected_last <= (rest == '0);
    selected_buffer <= emit_buffer;
  end

  // bucket assembly
  found_t selected_found;
  bucket_t selected_bucket;
  logic push;
  bucket_t push_bucket;
  logic push_last;
  stream_t push_stream;

  always_comb begin
    selected_found = selected_position[0] ? odd_results[{selected_buffer, selected_position[4:1]}]
                                          : even_results[{selected_buffer, selected_position[4:1]}];
    // in census mode an own voxel above the limit goes out as an ordinary bucket
    selected_bucket.own = (selected_position == '0)
                          && (!census_mode || selected_found.count <= 16'(CENSUS_OWN_LIMIT));
    {selected_bucket.key_x, selected_bucket.key_y, selected_bucket.key_z} =
      neighbor_key(buffer_key[selected_buffer], selected_position);
    selected_bucket.start = selected_found.start;
    selected_bucket.count = selected_found.count;

    push = selected_valid || selected_terminator;
    push_last = selected_last || selected_terminator;
    push_stream = buffer_stream[selected_buffer];
    push_bucket = selected_bucket;
    if (selected_terminator) begin
      push_bucket.own = 1'b0;
      {push_bucket.key_x, push_bucket.key_y, push_bucket.key_z} = buffer_key[selected_buffer];
      push_bucket.start = '0;
      push_bucket.count = '0;
    end
  end

  // bucket queues toward the streams
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    bucket_queue #(.DEPTH(QUEUE_DEPTH)) queue (
      .clock(clock),
      .reset(reset),
      .push(push && (push_stream == stream_t'(s))),
      .push_bucket(push_bucket),
      .push_last(push_last),
      .count(queue_count[s]),
      .out_valid(bucket_valid[s]),
      .out_ready(bucket_ready[s]),
      .out_bucket(bucket[s]),
      .out_last(bucket_last[s])
    );
  end

  assign idle = (buffer_busy == '0) && !selected_valid && !selected_terminator
                && !sending && (query_valid == '0) && (queue_count == '0);

endmodule
