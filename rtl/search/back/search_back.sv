module search_back
  import knn_pkg::*;
  import back_pkg::*;
#(
  parameter int STREAM_COUNT = STREAMS
) (
  input  logic clock,
  input  logic reset,

  input  logic ref_write,
  input  logic [INDEX_WIDTH-1:0] ref_address,
  input  reference_t ref_data,

  input  logic [3:0] voxel_shift,
  input  logic [2:0] cap_rung,
  input  logic census_mode,
  input  logic [DISTANCE_WIDTH-1:0] match_seed,
  input  logic pass_raise,
  input  logic pass_cutoff,
  /* verilator lint_off UNUSEDSIGNAL */
  // temporary: the streamers take the tail switches and the room once they stop batches
  input  logic tail_raise,
  input  logic tail_cutoff,
  input  logic [17:0] tail_room,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STREAM_COUNT-1:0][16:0] held_words,

  input  logic [STREAM_COUNT-1:0] query_valid,
  input  query_t query,
  input  logic query_last,
  output logic [STREAM_COUNT-1:0] query_space,

  input  logic [STREAM_COUNT-1:0] bucket_valid,
  output logic [STREAM_COUNT-1:0] bucket_ready,
  input  bucket_t [STREAM_COUNT-1:0] bucket,
  input  logic [STREAM_COUNT-1:0] bucket_last,

  input  logic census_clear,
  output logic [CAP_RUNGS-1:0][31:0] census_sums,
  output logic [31:0] words_streamed,
  output logic back_idle,

  output logic result_valid,
  input  logic result_ready,
  output result_t result,
  output logic [1:0] result_cause
);

  localparam int LANE_TOTAL = STREAM_COUNT * LANES_PER_STREAM;

  // reference store
  logic [STREAM_COUNT-1:0] read_valid;
  logic [STREAM_COUNT-1:0][INDEX_WIDTH-1:0] read_address;
  logic [STREAM_COUNT-1:0][BANK_BITS-1:0] read_bank;
  logic [STREAM_COUNT-1:0] read_grant;
  logic [STREAM_COUNT-1:0][STORED_WIDTH-1:0] read_data;

  reference_store #(
    .STREAM_COUNT(STREAM_COUNT)
  ) store (
    .clock(clock),
    .reset(reset),
    .write(ref_write),
    .write_address(ref_address),
    .write_data(ref_data),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_bank(read_bank),
    .read_grant(read_grant),
    .read_data(read_data)
  );

  // temporary: held at zero until the streamers count their held words and the collector passes on the
  // streams' causes, so the front's pacing sees idle streams and no record has a tail cause
  assign held_words = '0;
  assign result_cause = '0;

  // streams and lanes
  lane_word_t [STREAM_COUNT-1:0] lane_word;
  logic [STREAM_COUNT-1:0][DISTANCE_WIDTH-1:0] lane_seed;
  logic [STREAM_COUNT-1:0][2:0] batch_rung;
  logic [STREAM_COUNT-1:0] batch_unsearched;
  logic [STREAM_COUNT-1:0][LANES_PER_STREAM-1:0] lane_need;
  /* verilator lint_off UNUSEDSIGNAL */
  // lanes of a stream run in step, so the first lane alone reports headers and ends
  logic [STREAM_COUNT-1:0][LANES_PER_STREAM-1:0] lane_header_done;
  logic [STREAM_COUNT-1:0][LANES_PER_STREAM-1:0] lane_end_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STREAM_COUNT-1:0][LANES_PER_STREAM-1:0] lane_shadow_valid;
  logic [LANE_TOTAL-1:0] read_select;
  logic [2:0] read_entry;
  logic [LANE_TOTAL-1:0] shadow_release;
  lane_read_t [LANE_TOTAL-1:0] lane_read;

  logic [STREAM_COUNT-1:0] census_valid;
  logic [STREAM_COUNT-1:0] census_ready;
  logic [STREAM_COUNT-1:0][2:0] census_lanes;
  logic [STREAM_COUNT-1:0][2:0] census_queries;
  logic [STREAM_COUNT-1:0][15:0] census_count;
  logic [STREAM_COUNT-1:0] word_issued;
  logic [STREAM_COUNT-1:0] stream_idle;

  for (genvar stream = 0; stream < STREAM_COUNT; stream++) begin : streams
    bucket_streamer streamer (
      .clock(clock),
      .reset(reset),
      .voxel_shift(voxel_shift),
      .cap_rung(cap_rung),
      .census_mode(census_mode),
      .match_seed(match_seed),
      .pass_raise(pass_raise),
      .pass_cutoff(pass_cutoff),
      .query_valid(query_valid[stream]),
      .query(query),
      .query_last(query_last),
      .query_space(query_space[stream]),
      .bucket_valid(bucket_valid[stream]),
      .bucket_ready(bucket_ready[stream]),
      .bucket(bucket[stream]),
      .bucket_last(bucket_last[stream]),
      .read_valid(read_valid[stream]),
      .read_address(read_address[stream]),
      .read_bank(read_bank[stream]),
      .read_grant(read_grant[stream]),
      .read_data(read_data[stream]),
      .lane_word(lane_word[stream]),
      .lane_seed(lane_seed[stream]),
      .lane_need(lane_need[stream]),
      .lane_header_done(lane_header_done[stream][0]),
      .lane_end_done(lane_end_done[stream][0]),
      .lane_shadow_valid(lane_shadow_valid[stream]),
      .census_valid(census_valid[stream]),
      .census_ready(census_ready[stream]),
      .census_lanes(census_lanes[stream]),
      .census_queries(census_queries[stream]),
      .census_count(census_count[stream]),
      .result_rung(batch_rung[stream]),
      .result_unsearched(batch_unsearched[stream]),
      .word_issued(word_issued[stream]),
      .idle(stream_idle[stream])
    );

    for (genvar position = 0; position < LANES_PER_STREAM; position++) begin : lanes
      localparam int LANE = stream * LANES_PER_STREAM + position;

      distance_lane #(
        .POSITION(position)
      ) lane (
        .clock(clock),
        .reset(reset),
        .word(lane_word[stream]),
        .match_seed(lane_seed[stream]),
        .need(lane_need[stream][position]),
        .header_done(lane_header_done[stream][position]),
        .end_done(lane_end_done[stream][position]),
        .shadow_valid(lane_shadow_valid[stream][position]),
        .read_select(read_select[LANE]),
        .read_entry(read_entry),
        .shadow_release(shadow_release[LANE]),
        .read_word(lane_read[LANE])
      );
    end
  end

  // census
  logic census_busy;

  census_accumulator #(
    .STREAM_COUNT(STREAM_COUNT)
  ) census (
    .clock(clock),
    .reset(reset),
    .clear(census_clear),
    .contribution_valid(census_valid),
    .contribution_ready(census_ready),
    .contribution_lanes(census_lanes),
    .contribution_queries(census_queries),
    .contribution_count(census_count),
    .sums(census_sums),
    .busy(census_busy)
  );

  // words streamed
  logic [$clog2(STREAM_COUNT+1)-1:0] issued_total;
  logic [$clog2(STREAM_COUNT+1)-1:0] issued_next;
  logic [32:0] words_next;

  always_comb begin
    issued_next = '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      issued_next = issued_next + $bits(issued_next)'(word_issued[stream]);
    end
    words_next = {1'b0, words_streamed} + 33'(issued_total);
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      issued_total <= '0;
      words_streamed <= '0;
    end else begin
      issued_total <= issued_next;

      if (census_clear) begin
        words_streamed <= '0;
      end else if (words_next[32]) begin
        words_streamed <= '1;
      end else begin
        words_streamed <= words_next[31:0];
      end
    end
  end

  // results
  logic collector_busy;

  result_collector #(
    .STREAM_COUNT(STREAM_COUNT)
  ) collector (
    .clock(clock),
    .reset(reset),
    .shadow_valid(lane_shadow_valid),
    .batch_rung(batch_rung),
    .batch_unsearched(batch_unsearched),
    .read_word(lane_read),
    .read_select(read_select),
    .read_entry(read_entry),
    .shadow_release(shadow_release),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result(result),
    .busy(collector_busy)
  );

  // registered, since the front takes it only after four steady cycles
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= &stream_idle && query_valid == '0 && !census_busy && !collector_busy;
    end
  end

endmodule
