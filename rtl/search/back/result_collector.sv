module result_collector
  import knn_pkg::*;
  import back_pkg::*;
#(
  parameter int STREAM_COUNT = STREAMS
) (
  input  logic clock,
  input  logic reset,

  input  logic [STREAM_COUNT*LANES_PER_STREAM-1:0] shadow_valid,
  input  logic [STREAM_COUNT-1:0][2:0] batch_rung,
  input  logic [STREAM_COUNT-1:0] batch_unsearched,
  input  logic [STREAM_COUNT-1:0][1:0] batch_cause,
  input  lane_read_t [STREAM_COUNT*LANES_PER_STREAM-1:0] read_word,
  output logic [STREAM_COUNT*LANES_PER_STREAM-1:0] read_select,
  output logic [2:0] read_entry,
  output logic [STREAM_COUNT*LANES_PER_STREAM-1:0] shadow_release,

  output logic result_valid,
  input  logic result_ready,
  output result_t result,
  output logic [1:0] result_cause,

  output logic busy
);

  localparam int LANE_TOTAL = STREAM_COUNT * LANES_PER_STREAM;
  localparam int CAPTURE_DELAY = 3;

  typedef enum logic [1:0] {
    SEEK,
    READ,
    DRAIN
  } state_t;

  state_t state;

  // lanes with results, seen one cycle late
  logic [LANE_TOTAL-1:0] waiting;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      waiting <= '0;
    end else begin
      waiting <= shadow_valid;
    end
  end

  // round robin from the lane after the last one served
  // the subtraction finds the first waiting lane at or after the start along one carry chain
  logic [LANE_TOTAL-1:0] start;
  logic [2*LANE_TOTAL-1:0] doubled;
  logic [2*LANE_TOTAL-1:0] first;
  logic [LANE_TOTAL-1:0] chosen;

  always_comb begin
    doubled = {waiting, waiting};
    first = doubled & ~(doubled - (2*LANE_TOTAL)'(start));
    chosen = first[2*LANE_TOTAL-1:LANE_TOTAL] | first[LANE_TOTAL-1:0];
  end

  // read the eight entries of one lane, one per cycle
  logic [LANE_TOTAL-1:0] serving;
  logic [STREAM_COUNT-1:0] serving_stream;
  logic [CAPTURE_DELAY-1:0] capture_track;
  logic [CAPTURE_DELAY-1:0][2:0] capture_entry;
  lane_read_t [STREAM_COUNT-1:0] stream_word;
  lane_read_t [STREAM_COUNT-1:0] stream_next;
  lane_read_t gathered;

  // a released lane clears its flag three cycles later, which is before the result it gave is taken,
  // so the lane is never chosen twice
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= SEEK;
      start <= LANE_TOTAL'(1);
      serving <= '0;
      serving_stream <= '0;
      read_select <= '0;
      read_entry <= '0;
      shadow_release <= '0;
      capture_track <= '0;
      capture_entry <= '0;
      result_valid <= 1'b0;
    end else begin
      shadow_release <= '0;
      capture_track <= {capture_track[CAPTURE_DELAY-2:0], state == READ};
      capture_entry <= {capture_entry[CAPTURE_DELAY-2:0], read_entry};

      if (result_valid && result_ready) begin
        result_valid <= 1'b0;
      end

      case (state)
        SEEK: begin
          if (!result_valid && waiting != '0) begin
            state <= READ;
            serving <= chosen;
            for (int stream = 0; stream < STREAM_COUNT; stream++) begin
              serving_stream[stream] <= chosen[stream * LANES_PER_STREAM +: LANES_PER_STREAM] != '0;
            end
            read_select <= chosen;
            read_entry <= '0;
            start <= {chosen[LANE_TOTAL-2:0], chosen[LANE_TOTAL-1]};
          end
        end
        READ: begin
          read_entry <= read_entry + 1'b1;
          if (read_entry == 3'(NEIGHBORS - 1)) begin
            state <= DRAIN;
            read_select <= '0;
            shadow_release <= serving;
          end
        end
        DRAIN: begin
          if (capture_track == '0) begin
            state <= SEEK;
            result_valid <= 1'b1;
          end
        end
        default: state <= SEEK;
      endcase
    end
  end

  // lanes that are not read give zero, so each stage is an OR
  always_comb begin
    stream_next = '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      for (int lane = 0; lane < LANES_PER_STREAM; lane++) begin
        stream_next[stream] = stream_next[stream] | read_word[stream * LANES_PER_STREAM + lane];
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stream_word <= '0;
    end else begin
      stream_word <= stream_next;
    end
  end

  always_comb begin
    gathered = '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      gathered = gathered | stream_word[stream];
    end
  end

  // the streamer holds its batch's rung, flag and cause until every lane of the batch has been released
  logic [2:0] served_rung;
  logic served_unsearched;
  logic [1:0] served_cause;

  always_comb begin
    served_rung = '0;
    served_unsearched = 1'b0;
    served_cause = '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      if (serving_stream[stream]) begin
        served_rung = served_rung | batch_rung[stream];
        served_unsearched = served_unsearched | batch_unsearched[stream];
        served_cause = served_cause | batch_cause[stream];
      end
    end
  end

  // A stopped batch is unsearched but has streamed words, so the neighbors of every unsearched result are
  // dropped. The flag is taken through two local registers, which the first capture, three cycles into the
  // read, already finds settled, so that the streamers' wires reach no neighbor register.
  logic [STREAM_COUNT-1:0] unsearched_held;
  logic dropping;

  always_ff @(posedge clock) begin
    unsearched_held <= batch_unsearched;
    dropping <= (serving_stream & unsearched_held) != '0;
  end

  always_ff @(posedge clock) begin
    if (capture_track[CAPTURE_DELAY-1]) begin
      result.neighbors[capture_entry[CAPTURE_DELAY-1]] <= dropping ? '0 : gathered.neighbor;
      if (capture_entry[CAPTURE_DELAY-1] == '0) begin
        result.query <= gathered.query;
        result.out_of_range <= gathered.out_of_range;
        result.unsearched <= served_unsearched;
        result.rung <= served_unsearched ? 3'd0 : served_rung;
        result.count <= 4'(gathered.valid && !dropping);
        result_cause <= served_cause;
      end else begin
        result.count <= result.count + 4'(gathered.valid && !dropping);
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= state != SEEK || result_valid || waiting != '0;
    end
  end

endmodule
