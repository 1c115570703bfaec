`timescale 1ns / 1ps

module lane_tb;

  import knn_pkg::*;
  import back_pkg::*;

  localparam int LANE_COUNT = LANES_PER_STREAM;
  localparam int HOLD_LIMIT = 2000;
  localparam int DRAIN_LIMIT = 4000;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #6.667 clock = ~clock;

  lane_word_t word = '0;
  logic [DISTANCE_WIDTH-1:0] match_seed = '1;
  logic need [LANE_COUNT];
  logic header_done [LANE_COUNT];
  logic end_done [LANE_COUNT];
  logic shadow_valid [LANE_COUNT];
  logic read_select [LANE_COUNT];
  logic [2:0] read_entry [LANE_COUNT];
  logic shadow_release [LANE_COUNT];
  lane_read_t read_word [LANE_COUNT];

  for (genvar position = 0; position < LANE_COUNT; position++) begin : lanes
    distance_lane #(
      .POSITION(position)
    ) lane (
      .clock(clock),
      .reset(reset),
      .word(word),
      .match_seed(match_seed),
      .need(need[position]),
      .header_done(header_done[position]),
      .end_done(end_done[position]),
      .shadow_valid(shadow_valid[position]),
      .read_select(read_select[position]),
      .read_entry(read_entry[position]),
      .shadow_release(shadow_release[position]),
      .read_word(read_word[position])
    );
  end

  // random numbers
  `include "random_numbers.svh"

  function automatic longint square(longint value);
    return value * value;
  endfunction

  // checks
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  always @(posedge clock) cycle <= cycle + 1;

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at cycle %0d", message, cycle);
    errors++;
  endtask

  // end word gating, as in the bucket streamer
  logic end_sent = 1'b0;
  logic returned_end;
  logic shadow_busy;
  logic end_in_flight;
  logic any_shadow;

  always_comb begin
    any_shadow = 1'b0;
    for (int position = 0; position < LANE_COUNT; position++) any_shadow |= shadow_valid[position];
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      returned_end <= 1'b0;
      shadow_busy <= 1'b0;
      end_in_flight <= 1'b0;
    end else begin
      returned_end <= end_done[0];
      shadow_busy <= any_shadow;
      if (end_sent) end_in_flight <= 1'b1;
      else if (returned_end) end_in_flight <= 1'b0;
    end
  end

  // reference, the best eight by squared distance and index, and the need rule
  typedef struct packed {
    logic [31:0] query;
    logic out_of_range;
    logic [31:0] count;
    logic [NEIGHBORS-1:0][63:0] distance;
    logic [NEIGHBORS-1:0][31:0] index;
  } result_record_t;

  typedef struct packed {
    logic need;
    logic full;
    logic [63:0] box;
    logic [63:0] eighth;
  } need_record_t;

  longint best_distance [LANE_COUNT][NEIGHBORS];
  int best_index [LANE_COUNT][NEIGHBORS];
  int best_count [LANE_COUNT];
  int ends_expected [LANE_COUNT];

  // expected answers wait in one ring per lane, because Verilator 5.046 mixes up the queues of an array
  // of queues indexed in a loop
  localparam int RECORD_SLOTS = 64;

  need_record_t need_slots [LANE_COUNT][RECORD_SLOTS];
  int needs_written [LANE_COUNT];
  int needs_read [LANE_COUNT];
  result_record_t result_slots [LANE_COUNT][RECORD_SLOTS];
  int results_written [LANE_COUNT];
  int results_read [LANE_COUNT];

  // counts for the test lines
  int headers_answered = 0;
  int headers_skipped = 0;
  int results_checked = 0;
  int equal_distances = 0;
  int box_at_eighth = 0;
  int box_at_eighth_zero = 0;
  int box_below_eighth = 0;
  int box_above_eighth = 0;
  int drain_words = 0;
  int census_behind = 0;
  int held_cycles = 0;
  longint largest_distance = 0;

  function automatic void insert(int position, longint distance, int index);
    int place;
    place = best_count[position];
    for (int entry = best_count[position] - 1; entry >= 0; entry--) begin
      if (best_distance[position][entry] == distance) equal_distances++;
      if (distance < best_distance[position][entry]
          || distance == best_distance[position][entry] && index < best_index[position][entry]) place = entry;
    end
    if (place < NEIGHBORS) begin
      for (int entry = NEIGHBORS - 1; entry > place; entry--) begin
        best_distance[position][entry] = best_distance[position][entry-1];
        best_index[position][entry] = best_index[position][entry-1];
      end
      best_distance[position][place] = distance;
      best_index[position][place] = index;
      if (best_count[position] < NEIGHBORS) best_count[position]++;
    end
    if (distance > largest_distance) largest_distance = distance;
  endfunction

  // header answers and end answers
  need_record_t answer;

  always @(posedge clock) begin
    if (!reset) begin
      for (int position = 0; position < LANE_COUNT; position++) begin
        if (header_done[position]) begin
          if (needs_read[position] == needs_written[position]) begin
            fail($sformatf("lane %0d answered a header that was not sent", position));
          end else begin
            answer = need_slots[position][needs_read[position] % RECORD_SLOTS];
            needs_read[position]++;
            if (need[position] != answer.need)
              fail($sformatf("lane %0d need %0d, expected %0d with the box at %0d and the eighth entry at %0d",
                             position, need[position], answer.need, answer.box, answer.eighth));
            headers_answered++;
            if (!answer.need) headers_skipped++;
          end
        end
        if (end_done[position]) begin
          if (ends_expected[position] == 0)
            fail($sformatf("lane %0d answered an end word that was not sent", position));
          else
            ends_expected[position]--;
        end
      end
    end
  end

  // result readers, one per lane, each with a random delay before it reads
  typedef enum {
    READER_IDLE,
    READER_HOLD,
    READER_READ,
    READER_SETTLE
  } reader_state_t;

  int hold_minimum = 0;
  int hold_maximum = 12;

  for (genvar position = 0; position < LANE_COUNT; position++) begin : readers
    reader_state_t state = READER_IDLE;
    int hold = 0;
    int step = 0;
    result_record_t got;
    logic [1:0] select_before = '0;

    task automatic capture(int entry);
      if (entry == 0) begin
        got.query = 32'(read_word[position].query);
        got.out_of_range = read_word[position].out_of_range;
        got.count = 0;
      end
      if (read_word[position].valid) begin
        got.distance[entry] = 64'(read_word[position].neighbor.distance);
        got.index[entry] = 32'(read_word[position].neighbor.index);
        got.count++;
      end else begin
        got.distance[entry] = '1;
        got.index[entry] = '1;
      end
    endtask

    task automatic check_result();
      result_record_t expected;
      if (results_read[position] == results_written[position]) begin
        fail($sformatf("lane %0d gave a result for query %0d that was not expected", position, got.query));
        return;
      end
      expected = result_slots[position][results_read[position] % RECORD_SLOTS];
      results_read[position]++;
      results_checked++;
      if (got.query != expected.query || got.out_of_range != expected.out_of_range || got.count != expected.count)
        fail($sformatf("lane %0d result for query %0d, out of range %0d, %0d neighbors, expected query %0d, %0d, %0d",
                       position, got.query, got.out_of_range, got.count, expected.query, expected.out_of_range,
                       expected.count));
      for (int entry = 0; entry < NEIGHBORS; entry++)
        if (got.distance[entry] != expected.distance[entry] || got.index[entry] != expected.index[entry])
          fail($sformatf("lane %0d query %0d neighbor %0d is %0d at %0d, expected %0d at %0d", position,
                         expected.query, entry, $signed(got.index[entry]), $signed(got.distance[entry]),
                         $signed(expected.index[entry]), $signed(expected.distance[entry])));
    endtask

    // the stream's result words are ORed, so a lane that is not read must give zero
    always @(posedge clock) begin
      if (!reset && !select_before[1] && read_word[position] != '0)
        fail($sformatf("lane %0d drives a result word while it is not read", position));
      select_before <= {select_before[0], read_select[position]};
    end

    always @(posedge clock or posedge reset) begin
      if (reset) begin
        state <= READER_IDLE;
        read_select[position] <= 1'b0;
        read_entry[position] <= '0;
        shadow_release[position] <= 1'b0;
      end else begin
        shadow_release[position] <= 1'b0;
        case (state)
          READER_IDLE: begin
            if (shadow_valid[position]) begin
              state <= READER_HOLD;
              hold <= random_range(hold_minimum, hold_maximum);
            end
          end
          READER_HOLD: begin
            if (hold == 0) begin
              state <= READER_READ;
              read_select[position] <= 1'b1;
              read_entry[position] <= '0;
              step <= 0;
            end else begin
              hold <= hold - 1;
            end
          end
          READER_READ: begin
            // an entry's word leaves the lane two edges after the entry is selected, since the lane
            // registers the select and the entry first
            if (step > 1) capture(step - 2);
            if (step < NEIGHBORS - 1) read_entry[position] <= 3'(step + 1);
            if (step == NEIGHBORS - 1) read_select[position] <= 1'b0;
            if (step == NEIGHBORS + 1) begin
              check_result();
              shadow_release[position] <= 1'b1;
              state <= READER_SETTLE;
              hold <= 1;
            end
            step <= step + 1;
          end
          // the lane registers the release, so its shadow flag falls two edges later
          READER_SETTLE: begin
            if (hold == 0) state <= READER_IDLE;
            else hold <= hold - 1;
          end
          default: state <= READER_IDLE;
        endcase
      end
    end
  end

  // stimulus, driven 1 ns after a rising edge
  int drain_left = 0;
  bit previous_flagged = 0;

  task automatic tick();
    @(posedge clock);
    #1;
    if (drain_left > 0) drain_left--;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic send(lane_word_t value);
    word = value;
    end_sent = value.kind == WORD_END;
    if (drain_left > 0 && value.kind != WORD_NONE) drain_words++;
    tick();
    word = '0;
    end_sent = 1'b0;
  endtask

  // batch geometry, every query of a batch lies in one voxel
  int voxel;
  int key [3];
  int query_point [LANE_COUNT][3];
  int query_index [LANE_COUNT];
  bit query_out_of_range [LANE_COUNT];
  bit lane_active [LANE_COUNT];
  bit index_used [int];
  int points_sent = 0;

  function automatic int offset();
    case (random_range(0, 3))
      0: return 0;
      1: return voxel - 1;
      default: return random_range(0, voxel - 1);
    endcase
  endfunction

  // the coordinate of a neighbor box nearest to the own voxel, or the own voxel's base
  function automatic int face(int axis, int direction);
    if (direction > 0) return (key[axis] + 1) * voxel;
    if (direction < 0) return key[axis] * voxel - 1;
    return key[axis] * voxel;
  endfunction

  function automatic longint box_distance(int position, int direction [3]);
    longint total;
    total = 0;
    for (int axis = 0; axis < 3; axis++)
      if (direction[axis] != 0) total += square(longint'(face(axis, direction[axis]) - query_point[position][axis]));
    return total;
  endfunction

  function automatic int fresh_index();
    int index;
    do index = random_range(0, 32767); while (index_used.exists(index));
    index_used[index] = 1;
    return index;
  endfunction

  // a query differs from every earlier query of its batch in index and on each axis
  function automatic bit crowded(int position);
    for (int earlier = 0; earlier < position; earlier++) begin
      if (query_index[earlier] == query_index[position]) return 1;
      for (int axis = 0; axis < 3; axis++)
        if (query_point[earlier][axis] == query_point[position][axis]) return 1;
    end
    return 0;
  endfunction

  // load words and idle words between them
  int gap_percent = 0;
  bit spread_queries = 0;
  int load_words = 0;
  int loads_after_idle = 0;
  int lanes_passed = 0;
  int short_batches = 0;
  int lanes_left_idle = 0;
  bit plant_loads = 0;
  int batches_loaded = 0;

  // One load word a query goes to positions 0 to queries - 1 in order, and a reset may cut the batch after
  // cut_after of them.
  task automatic load_batch(bit out_of_range, int queries, int cut_after, output bit cut);
    lane_word_t value;
    int shift;
    int limit;

    // keys at both ends of the coordinate range come often, so that the 27 voxels touch -128 m and +128 m
    shift = random_range(7, 10);
    voxel = 1 << shift;
    limit = 1 << (15 - shift);
    for (int axis = 0; axis < 3; axis++) begin
      case (random_range(0, 7))
        0: key[axis] = -limit + 1;
        1: key[axis] = limit - 2;
        default: key[axis] = random_range(-limit + 1, limit - 2);
      endcase
    end

    for (int position = 0; position < LANE_COUNT; position++) begin
      lane_active[position] = position < queries;
      query_out_of_range[position] = out_of_range;
      do begin
        query_index[position] = random_range(0, 32767);
        for (int axis = 0; axis < 3; axis++) query_point[position][axis] = key[axis] * voxel + offset();
      end while (spread_queries && position < queries && crowded(position));
      best_count[position] = 0;
    end
    index_used.delete();
    points_sent = 0;
    cut = 0;
    if (queries < LANE_COUNT) begin
      short_batches++;
      lanes_left_idle += LANE_COUNT - queries;
    end

    for (int position = 0; position < queries; position++) begin
      if (position == cut_after) begin
        cut = 1;
        return;
      end
      if (position > 0 && chance(gap_percent)) begin
        idle(random_range(1, 3));
        loads_after_idle++;
      end
      value = '0;
      value.kind = WORD_LOAD;
      value.lanes[position] = 1'b1;
      value.index = index_t'(query_index[position]);
      value.point.x = coord_t'(query_point[position][0]);
      value.point.y = coord_t'(query_point[position][1]);
      value.point.z = coord_t'(query_point[position][2]);
      value.flag = out_of_range;
      load_words++;
      lanes_passed += position;
      send(value);
    end
    if (queries == cut_after) begin
      cut = 1;
      return;
    end
    if (chance(gap_percent)) idle(random_range(1, 3));

    // planted fault, lane 0 of one batch in 16 is expected to hold the query of the load word after its own
    if (plant_loads && queries > 1 && batches_loaded % 16 == 3) begin
      query_index[0] = query_index[1];
      query_point[0] = query_point[1];
    end
    batches_loaded++;
  endtask

  // a point enters the reference of every active lane
  task automatic send_point(int coordinate [3], int index);
    lane_word_t value;
    for (int position = 0; position < LANE_COUNT; position++)
      if (lane_active[position]) begin
        longint distance;
        distance = 0;
        for (int axis = 0; axis < 3; axis++)
          distance += square(longint'(coordinate[axis] - query_point[position][axis]));
        insert(position, distance, index);
      end
    value = '0;
    value.kind = WORD_POINT;
    value.index = index_t'(index);
    value.point.x = coord_t'(coordinate[0]);
    value.point.y = coord_t'(coordinate[1]);
    value.point.z = coord_t'(coordinate[2]);
    points_sent++;
    send(value);
  endtask

  task automatic send_header(int direction [3]);
    lane_word_t value;
    value = '0;
    value.kind = WORD_HEADER;
    value.index = index_t'(random());
    for (int axis = 0; axis < 3; axis++) value.covered[axis] = direction[axis] == 0;
    value.point.x = coord_t'(face(0, direction[0]));
    value.point.y = coord_t'(face(1, direction[1]));
    value.point.z = coord_t'(face(2, direction[2]));
    for (int position = 0; position < LANE_COUNT; position++) begin
      need_record_t expected;
      expected.box = box_distance(position, direction);
      expected.full = best_count[position] == NEIGHBORS;
      expected.eighth = expected.full ? best_distance[position][NEIGHBORS-1] : 0;
      expected.need = lane_active[position] && !(expected.full && expected.box > expected.eighth);
      if (lane_active[position] && expected.full) begin
        if (expected.box == expected.eighth) box_at_eighth++;
        if (expected.box == expected.eighth && best_index[position][NEIGHBORS-1] == 0) box_at_eighth_zero++;
        if (expected.box == expected.eighth - 1) box_below_eighth++;
        if (expected.box == expected.eighth + 1) box_above_eighth++;
      end
      if (needs_written[position] - needs_read[position] == RECORD_SLOTS) begin
        fail($sformatf("lane %0d has not answered %0d headers", position, RECORD_SLOTS));
      end else begin
        need_slots[position][needs_written[position] % RECORD_SLOTS] = expected;
        needs_written[position]++;
      end
    end
    send(value);
  endtask

  // the end word waits until the previous copy has come back and every shadow copy is released
  bit corrupt = 0;
  int results_pushed = 0;

  task automatic send_end(bit census, output bit stuck);
    lane_word_t value;
    int waited;
    waited = 0;
    stuck = 0;
    while (end_in_flight || shadow_busy) begin
      tick();
      waited++;
      if (waited == HOLD_LIMIT) begin
        fail($sformatf("end word held back for %0d cycles", HOLD_LIMIT));
        stuck = 1;
        return;
      end
    end
    held_cycles += waited;
    if (census && waited > 0 && previous_flagged) census_behind++;
    previous_flagged = !census;

    value = '0;
    value.kind = WORD_END;
    value.covered = 3'b111;
    value.flag = !census;
    value.index = index_t'(random());
    value.point = point_t'(48'({random(), random()}));
    for (int position = 0; position < LANE_COUNT; position++) begin
      ends_expected[position]++;
      if (!census && lane_active[position]) begin
        result_record_t expected;
        expected.query = query_index[position];
        expected.out_of_range = query_out_of_range[position];
        expected.count = best_count[position];
        for (int entry = 0; entry < NEIGHBORS; entry++) begin
          expected.distance[entry] = entry < best_count[position] ? best_distance[position][entry] : '1;
          expected.index[entry] = entry < best_count[position] ? best_index[position][entry] : '1;
        end
        if (corrupt && results_pushed % 64 == 5 && expected.count > 0) expected.distance[0]++;
        results_pushed++;
        if (results_written[position] - results_read[position] == RECORD_SLOTS) begin
          fail($sformatf("lane %0d has not given %0d results", position, RECORD_SLOTS));
        end else begin
          result_slots[position][results_written[position] % RECORD_SLOTS] = expected;
          results_written[position]++;
        end
      end
    end
    send(value);
    if (!census) drain_left = NEIGHBORS;
  endtask

  // Points lie anywhere in the 27 voxels, near a query so that equal distances are common, or on a box face.
  // Headers come once eight points have streamed. The batch stops after cut_after words when that is not
  // negative.
  task automatic random_body(bit census, int cut_after, output bit cut);
    int words;
    int target;
    int kind;
    int coordinate [3];
    int direction [3];

    cut = 0;
    words = chance(25) ? random_range(0, 10) : random_range(0, 60);
    if (census && chance(30)) words = random_range(0, 3);
    for (int sent = 0; sent < words; sent++) begin
      if (sent == cut_after) begin
        cut = 1;
        return;
      end
      if (points_sent >= NEIGHBORS && chance(20)) begin
        do begin
          for (int axis = 0; axis < 3; axis++) direction[axis] = random_range(-1, 1);
        end while (direction[0] == 0 && direction[1] == 0 && direction[2] == 0);
        send_header(direction);
      end else begin
        target = random_range(0, LANE_COUNT - 1);
        kind = random_range(0, 3);
        for (int axis = 0; axis < 3; axis++) begin
          direction[axis] = random_range(-1, 1);
          case (kind)
            0: coordinate[axis] = query_point[target][axis] + 4 * random_range(-2, 2);
            1: coordinate[axis] = direction[axis] != 0 ? face(axis, direction[axis]) : query_point[target][axis];
            default: coordinate[axis] = (key[axis] + direction[axis]) * voxel + offset();
          endcase
        end
        send_point(coordinate, fresh_index());
      end
      if (chance(15)) idle(random_range(1, 3));
    end
  endtask

  // Seven points sit at one query and the eighth at the nearest point of a neighbor box or one step from it. An
  // eighth entry at the box's distance often takes index 0, which a header's own zero index must not pass.
  task automatic boundary_body();
    int target;
    int variant;
    int axis;
    int index;
    int headers;
    int direction [3];
    int nearest [3];
    int coordinate [3];
    int covered_axes [$];
    int crossed_axes [$];

    do target = random_range(0, LANE_COUNT - 1); while (!lane_active[target]);
    do begin
      for (int a = 0; a < 3; a++) direction[a] = random_range(-1, 1);
    end while (direction[0] == 0 && direction[1] == 0 && direction[2] == 0);
    for (int a = 0; a < 3; a++) begin
      nearest[a] = direction[a] != 0 ? face(a, direction[a]) : query_point[target][a];
      if (direction[a] == 0) covered_axes.push_back(a);
      else crossed_axes.push_back(a);
    end

    variant = random_range(0, 2);
    for (int point = 0; point < NEIGHBORS; point++) begin
      index = -1;
      for (int a = 0; a < 3; a++) coordinate[a] = query_point[target][a];
      if (point == NEIGHBORS - 1) begin
        for (int a = 0; a < 3; a++) coordinate[a] = nearest[a];
        case (variant)
          0: if (!index_used.exists(0) && chance(50)) begin
            index_used[0] = 1;
            index = 0;
          end
          // one step back toward the query, so the box lies beyond the eighth entry
          1: begin
            axis = crossed_axes[random_range(0, crossed_axes.size() - 1)];
            coordinate[axis] -= direction[axis];
          end
          // one step along a covered axis, so the eighth entry lies beyond the box
          default: if (covered_axes.size() != 0) begin
            axis = covered_axes[random_range(0, covered_axes.size() - 1)];
            coordinate[axis] += coordinate[axis] < key[axis] * voxel + voxel - 1 ? 1 : -1;
          end
        endcase
      end
      if (index < 0) index = fresh_index();
      send_point(coordinate, index);
    end

    headers = random_range(1, 4);
    for (int header = 0; header < headers; header++) begin
      if (header > 0) begin
        do begin
          for (int a = 0; a < 3; a++) direction[a] = random_range(-1, 1);
        end while (direction[0] == 0 && direction[1] == 0 && direction[2] == 0);
      end
      send_header(direction);
    end
  endtask

  task automatic run_batch(bit boundary, bit census, bit out_of_range, int queries, int cut_loads, int cut_after,
                           output bit cut, output bit stuck);
    stuck = 0;
    load_batch(out_of_range, queries, cut_loads, cut);
    if (cut) return;
    if (boundary) boundary_body();
    else if (!out_of_range) random_body(census, cut_after, cut);
    if (!cut) send_end(census, stuck);
  endtask

  // tests
  int passed = 0;
  int failed = 0;
  int resets = 0;
  int resets_cutting = 0;
  int resets_in_drain = 0;
  int resets_with_shadow = 0;
  int resets_in_loads = 0;

  task automatic clear_expectations();
    for (int position = 0; position < LANE_COUNT; position++) begin
      needs_read[position] = needs_written[position];
      results_read[position] = results_written[position];
      ends_expected[position] = 0;
      best_count[position] = 0;
    end
    drain_left = 0;
    previous_flagged = 0;
  endtask

  // the reset lasts three to five cycles, and the caller drives the next word in the first cycle after it
  task automatic pulse_reset();
    resets++;
    if (drain_left > 0) resets_in_drain++;
    if (any_shadow) resets_with_shadow++;
    reset = 1'b1;
    word = '0;
    end_sent = 1'b0;
    idle(random_range(3, 5));
    clear_expectations();
    reset = 1'b0;
  endtask

  task automatic restart();
    reset = 1'b1;
    word = '0;
    end_sent = 1'b0;
    idle(4);
    clear_expectations();
    reset = 1'b0;
    tick();
  endtask

  // wait for every outstanding answer and result, then report what never came
  task automatic settle();
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = end_in_flight || any_shadow;
      for (int position = 0; position < LANE_COUNT; position++)
        pending |= results_read[position] != results_written[position]
                   || needs_read[position] != needs_written[position] || ends_expected[position] != 0;
      if (pending) tick();
      waited++;
    end while (pending && waited < DRAIN_LIMIT);
    idle(20);
    for (int position = 0; position < LANE_COUNT; position++) begin
      if (results_read[position] != results_written[position])
        fail($sformatf("lane %0d: %0d results never came", position,
                       results_written[position] - results_read[position]));
      if (needs_read[position] != needs_written[position])
        fail($sformatf("lane %0d: %0d header answers never came", position,
                       needs_written[position] - needs_read[position]));
      if (ends_expected[position] != 0)
        fail($sformatf("lane %0d: %0d end words never answered", position, ends_expected[position]));
    end
  endtask

  task automatic report(string name, string counts);
    if (errors == 0) begin
      $display("PASS %s (%s)", name, counts);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
    headers_answered = 0;
    headers_skipped = 0;
    results_checked = 0;
    equal_distances = 0;
    box_at_eighth = 0;
    box_at_eighth_zero = 0;
    box_below_eighth = 0;
    box_above_eighth = 0;
    drain_words = 0;
    census_behind = 0;
    held_cycles = 0;
    largest_distance = 0;
    resets = 0;
    resets_cutting = 0;
    resets_in_drain = 0;
    resets_with_shadow = 0;
    resets_in_loads = 0;
    load_words = 0;
    loads_after_idle = 0;
    lanes_passed = 0;
    short_batches = 0;
    lanes_left_idle = 0;
  endtask

  typedef enum {
    TEST_BOUNDARY,
    TEST_DRAIN,
    TEST_SLOW_READS,
    TEST_RESETS,
    TEST_LOAD_GAPS,
    TEST_OTHER_LOADS,
    TEST_SHORT_BATCHES,
    TEST_PLANTED,
    TEST_PLANTED_LOADS
  } test_t;

  // runs of census batches follow result batches, and one batch in twenty is out of range
  task automatic run_test(test_t test, int batches);
    string name;
    string counts;
    bit boundary;
    int reset_percent;
    int census_left;
    int census_batches;
    int out_of_range_batches;
    bit census;
    bit out_of_range;
    bit cut;
    bit stuck;
    int cut_after;
    int cut_loads;
    int queries;

    boundary = test == TEST_BOUNDARY;
    gap_percent = test == TEST_LOAD_GAPS ? 70 : 10;
    spread_queries = test == TEST_OTHER_LOADS || test == TEST_PLANTED_LOADS;
    reset_percent = test == TEST_RESETS ? 5 : 0;
    hold_minimum = test == TEST_SLOW_READS ? 20 : 0;
    hold_maximum = test == TEST_SLOW_READS ? 80 : 12;
    case (test)
      TEST_BOUNDARY: name = "need at the eighth entry's distance";
      TEST_DRAIN: name = "results drained behind the next batch";
      TEST_SLOW_READS: name = "slow result reads holding back the end word";
      TEST_RESETS: name = "resets in mid-batch and mid-drain";
      TEST_LOAD_GAPS: name = "idle words between load words";
      TEST_OTHER_LOADS: name = "load words of later lanes after a lane's own";
      TEST_SHORT_BATCHES: name = "batches of one to six queries";
      TEST_PLANTED_LOADS: name = "planted fault, query taken from the next load word";
      default: name = "planted fault, corrupted nearest distances";
    endcase
    if (test != TEST_DRAIN && test != TEST_RESETS) batches = batches / 6;

    restart();
    census_left = 0;
    census_batches = 0;
    out_of_range_batches = 0;
    for (int batch = 0; batch < batches; batch++) begin
      if (census_left == 0 && chance(5)) census_left = random_range(1, 6);
      census = census_left != 0 && !boundary;
      if (census_left != 0) census_left--;
      out_of_range = chance(5) && !boundary;
      census_batches += census;
      out_of_range_batches += out_of_range;

      case (test)
        TEST_SHORT_BATCHES: queries = random_range(1, LANE_COUNT - 1);
        TEST_OTHER_LOADS, TEST_PLANTED_LOADS: queries = random_range(2, LANE_COUNT);
        default: queries = chance(50) ? LANE_COUNT : random_range(1, LANE_COUNT - 1);
      endcase
      if (out_of_range) queries = 1;

      cut_loads = reset_percent != 0 && chance(reset_percent) ? random_range(1, queries) : -1;
      cut_after = reset_percent != 0 && chance(reset_percent) ? random_range(0, 12) : -1;
      run_batch(boundary, census, out_of_range, queries, cut_loads, cut_after, cut, stuck);
      if (stuck) begin
        restart();
        continue;
      end
      if (cut) begin
        resets_cutting++;
        if (cut_loads >= 0) resets_in_loads++;
        pulse_reset();
        continue;
      end
      idle(random_range(0, 2));

      // a reset while the results move to the shadow copies or wait there
      if (reset_percent != 0 && chance(reset_percent)) begin
        idle(random_range(0, 2 * NEIGHBORS));
        pulse_reset();
      end
    end
    settle();

    if (boundary) begin
      counts = $sformatf("%0d batches, %0d header answers, %0d boxes at the eighth entry's distance", batches,
                         headers_answered, box_at_eighth);
      counts = {counts, $sformatf(" (%0d with index 0 there), %0d one below, %0d one above", box_at_eighth_zero,
                                  box_below_eighth, box_above_eighth)};
    end else if (reset_percent != 0) begin
      counts = $sformatf("%0d batches, %0d resets, %0d cut a batch (%0d among its load words), %0d during a drain",
                         batches, resets, resets_cutting, resets_in_loads, resets_in_drain);
      counts = {counts, $sformatf(", %0d with a shadow copy waiting, each followed by a load word in its first cycle",
                                  resets_with_shadow)};
      counts = {counts, $sformatf(", %0d results", results_checked)};
    end else if (test == TEST_LOAD_GAPS || test == TEST_OTHER_LOADS || test == TEST_SHORT_BATCHES
                 || test == TEST_PLANTED_LOADS) begin
      counts = $sformatf("%0d batches, %0d census, %0d out of range, %0d results", batches, census_batches,
                         out_of_range_batches, results_checked);
      counts = {counts, $sformatf(", %0d load words, %0d after idle words, %0d passing a lane loaded before",
                                  load_words, loads_after_idle, lanes_passed)};
      counts = {counts, $sformatf(", %0d batches of fewer than %0d queries leaving %0d lanes idle", short_batches,
                                  LANE_COUNT, lanes_left_idle)};
    end else begin
      counts = $sformatf("%0d batches, %0d census, %0d out of range, %0d results", batches, census_batches,
                         out_of_range_batches, results_checked);
      counts = {counts, $sformatf(", %0d header answers (%0d not needed), %0d equal distances", headers_answered,
                                  headers_skipped, equal_distances)};
      counts = {counts, $sformatf(", %0d words during a drain, %0d census ends held behind a result batch",
                                  drain_words, census_behind)};
      counts = {counts, $sformatf(", %0d cycles of held end words, largest squared distance %0d", held_cycles,
                                  largest_distance)};
    end
    report(name, counts);
  endtask

  initial begin
    int seed;
    int seeds;
    int batches;
    test_t first;
    test_t last;

    seed = 1;
    seeds = 1;
    batches = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("batches=%d", batches));
    for (int position = 0; position < LANE_COUNT; position++) begin
      needs_written[position] = 0;
      needs_read[position] = 0;
      results_written[position] = 0;
      results_read[position] = 0;
      ends_expected[position] = 0;
      best_count[position] = 0;
    end

    // planted faults, the nearest distance of one result in 64 is off by one, or one lane is expected to
    // hold the query of the next load word
    first = TEST_BOUNDARY;
    last = TEST_SHORT_BATCHES;
    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
      seeds = 1;
      first = TEST_PLANTED;
      last = TEST_PLANTED;
    end
    if ($test$plusargs("plant_loads")) begin
      plant_loads = 1;
      seeds = 1;
      first = TEST_PLANTED_LOADS;
      last = TEST_PLANTED_LOADS;
    end

    for (int run = seed; run < seed + seeds; run++) begin
      random_state = 32'(run) * 32'h9E37_79B9 + 32'h1234_5678;
      if (random_state == 0) random_state = 1;
      $display("lane_tb, %0d lanes, seed %0d", LANE_COUNT, run);
      for (int test = int'(first); test <= int'(last); test++) run_test(test_t'(test), batches);
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
