module scan_writer (
  input  logic clock,
  input  logic reset,

  input  logic point_valid_a,
  output logic point_ready_a,
  input  logic [63:0] point_data_a,
  input  logic point_last_a,
  input  logic point_valid_b,
  output logic point_ready_b,
  input  logic [63:0] point_data_b,
  input  logic point_last_b,
  input  logic [63:0] time_now,

  input  logic commit_start,
  output logic commit_done,

  input  logic settled,
  input  logic hram_ready,
  input  logic [5:0] writes_done,

  output logic queue_valid,
  input  logic queue_ready,
  output logic [63:0] queue_data,
  output logic queue_end,
  output logic queue_discard,
  input  logic [9:0] queue_free,

  output logic fill_valid,
  output logic search_valid,
  output logic search_buffer,
  output logic [14:0] fill_count_a,
  output logic [14:0] fill_count_b,
  output logic [14:0] search_count_a,
  output logic [14:0] search_count_b,
  output logic [31:0] excess_a,
  output logic [31:0] excess_b,
  output logic [63:0] commit_time_a,
  output logic [63:0] commit_time_b
);


  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    EMIT_WAIT,
    EMIT_STREAM,
    FLUSH,
    DRAIN
  } state_t;

  state_t state;
  state_t return_state;
  logic packet_port;
  logic last_port;
  logic commit_pending;
  logic flush_port;

  // packets alternate between the ports when both have one waiting
  logic other_waiting;
  logic same_waiting;
  logic packet_begins;
  logic begin_port;

  assign other_waiting = last_port ? point_valid_a : point_valid_b;
  assign same_waiting = last_port ? point_valid_b : point_valid_a;
  assign packet_begins = state == IDLE && !commit_pending && (other_waiting || same_waiting);
  assign begin_port = other_waiting ? !last_port : last_port;

  // the port being taken
  logic take;
  /* verilator lint_off UNUSEDSIGNAL */ logic [63:0] taken_data; /* verilator lint_on UNUSEDSIGNAL */  // flags rebuilt below
  logic taken_last;
  logic [14:0] taken_count;
  logic taken_full;
  logic [63:0] slot_word;

  assign take = packet_port ? point_valid_b && point_ready_b : point_valid_a && point_ready_a;
  assign taken_data = packet_port ? point_data_b : point_data_a;
  assign taken_last = packet_port ? point_last_b : point_last_a;
  assign taken_count = packet_port ? fill_count_b : fill_count_a;
  // a count never passes 16,384, so its top bit alone marks a full port
  assign taken_full = taken_count[14];
  assign slot_word = {7'b0, packet_port, taken_data[55:0]};

  // burst emission
  // queue_valid is high exactly in the stream state. The word for burst
  // index i + 1 is loaded while index i is offered: the header on entry,
  // then the slot gathered at i.
  logic emit_port;
  logic [14:0] emit_base;
  logic [4:0] emit_slots;
  logic [4:0] emit_index;
  logic emit_published;
  logic emit_abort;
  logic [63:0] emit_header;
  logic link_ready;

  assign link_ready = settled && hram_ready;
  assign emit_header = {37'b0, emit_slots, 4'b0, !search_buffer, emit_base, 2'b00};
  assign emit_abort = queue_valid && (!queue_ready || !link_ready);
  assign emit_published = queue_valid && !emit_abort && queue_end;

  // burst gathering, 16 slots per port
  logic [63:0] gather [32];

  always_ff @(posedge clock) begin
    if (take && !taken_full) gather[{packet_port, taken_count[3:0]}] <= slot_word;
    if (state == EMIT_WAIT) queue_data <= emit_header;
    else if (queue_valid) queue_data <= gather[{emit_port, emit_index[3:0]}];
  end

  // Completions arrive as a Gray count. Until the link is settled after a
  // search reset, or while the HyperRAM is not ready, the issued count
  // follows it, and a burst still outstanding then is lost.
  logic [5:0] issued;
  logic [5:0] completed;
  logic burst_lost;
  logic all_complete;

  for (genvar i = 0; i < 6; i++) begin : gray_to_binary
    assign completed[i] = ^writes_done[5:i];
  end

  assign burst_lost = settled && !hram_ready && (issued != completed || emit_published);
  assign all_complete = issued == completed && !burst_lost;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) issued <= '0;
    else if (!settled || !hram_ready) issued <= completed;
    else if (emit_published) issued <= issued + 1'b1;
  end

  // packets, bursts and the commit
  logic commit_flip;
  logic [13:0] flush_count;

  assign flush_count = flush_port ? fill_count_b[13:0] : fill_count_a[13:0];

  // The flip is registered a cycle after the drain completes, to keep the
  // completion compare off the fill and search state enables. Nothing is
  // outstanding in DRAIN once the counts agree, so the condition still holds.
  always_ff @(posedge clock or posedge reset)
    if (reset) commit_flip <= 1'b0;
    else commit_flip <= state == DRAIN && all_complete && !commit_flip;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      return_state <= IDLE;
      packet_port <= 1'b0;
      last_port <= 1'b1;
      commit_pending <= 1'b0;
      flush_port <= 1'b0;
      emit_port <= 1'b0;
      emit_base <= '0;
      emit_slots <= '0;
      emit_index <= '0;
      point_ready_a <= 1'b0;
      point_ready_b <= 1'b0;
      queue_valid <= 1'b0;
      queue_end <= 1'b0;
      queue_discard <= 1'b0;
      commit_done <= 1'b0;
    end else begin
      queue_discard <= 1'b0;
      commit_done <= 1'b0;
      if (commit_start) commit_pending <= 1'b1;

      case (state)
        IDLE: begin
          if (commit_pending) begin
            flush_port <= 1'b0;
            state <= FLUSH;
          end else if (packet_begins) begin
            packet_port <= begin_port;
            last_port <= begin_port;
            point_ready_a <= !begin_port;
            point_ready_b <= begin_port;
            state <= TAKE;
          end
        end

        TAKE: begin
          if (take) begin
            if (!taken_full && taken_count[3:0] == 4'd15) begin
              emit_port <= packet_port;
              emit_base <= {packet_port, taken_count[13:4], 4'd0};
              emit_slots <= 5'd16;
              if (taken_last) return_state <= IDLE;
              else return_state <= TAKE;
              point_ready_a <= 1'b0;
              point_ready_b <= 1'b0;
              state <= EMIT_WAIT;
            end else if (taken_last) begin
              point_ready_a <= 1'b0;
              point_ready_b <= 1'b0;
              state <= IDLE;
            end
          end
        end

        FLUSH: begin
          if (flush_count[3:0] != 4'd0) begin
            emit_port <= flush_port;
            emit_base <= {flush_port, flush_count[13:4], 4'd0};
            emit_slots <= {1'b0, flush_count[3:0]};
            return_state <= FLUSH;
            state <= EMIT_WAIT;
          end else if (!flush_port) begin
            flush_port <= 1'b1;
          end else begin
            state <= DRAIN;
          end
        end

        EMIT_WAIT: begin
          emit_index <= '0;
          queue_end <= 1'b0;
          if (link_ready && queue_free > 10'(emit_slots)) begin
            queue_valid <= 1'b1;
            state <= EMIT_STREAM;
          end
        end

        // a burst cut by a reset is sent again whole once the link is back
        EMIT_STREAM: begin
          if (emit_abort) begin
            queue_discard <= 1'b1;
            queue_valid <= 1'b0;
            state <= EMIT_WAIT;
          end else if (queue_end) begin
            queue_valid <= 1'b0;
            state <= return_state;
            if (return_state == TAKE) begin
              point_ready_a <= !packet_port;
              point_ready_b <= packet_port;
            end
            if (return_state == FLUSH) flush_port <= !flush_port;
            if (return_state == FLUSH && flush_port) state <= DRAIN;
          end else begin
            emit_index <= emit_index + 1'b1;
            queue_end <= emit_index + 1'b1 == emit_slots;
          end
        end

        DRAIN: begin
          if (commit_flip) begin
            commit_pending <= 1'b0;
            commit_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          point_ready_a <= 1'b0;
          point_ready_b <= 1'b0;
          queue_valid <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // fill and search state
  logic time_seen_a;
  logic time_seen_b;
  logic [63:0] fill_time_a;
  logic [63:0] fill_time_b;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      // bursts reach the HyperRAM in order, so a burst left over from before
      // the reset is overwritten before any slot under the new fill count is read
      fill_valid <= 1'b1;
      search_valid <= 1'b0;
      search_buffer <= 1'b0;
      fill_count_a <= '0;
      fill_count_b <= '0;
      search_count_a <= '0;
      search_count_b <= '0;
      excess_a <= '0;
      excess_b <= '0;
      time_seen_a <= 1'b0;
      time_seen_b <= 1'b0;
      fill_time_a <= '0;
      fill_time_b <= '0;
      commit_time_a <= '0;
      commit_time_b <= '0;
    end else begin
      if (take && taken_full) begin
        if (packet_port) excess_b <= excess_b + 1'b1;
        else excess_a <= excess_a + 1'b1;
      end else if (take) begin
        if (packet_port) fill_count_b <= fill_count_b + 1'b1;
        else fill_count_a <= fill_count_a + 1'b1;
      end

      if (packet_begins && !begin_port && !time_seen_a) begin
        time_seen_a <= 1'b1;
        fill_time_a <= time_now;
      end
      if (packet_begins && begin_port && !time_seen_b) begin
        time_seen_b <= 1'b1;
        fill_time_b <= time_now;
      end

      if (commit_flip) begin
        search_valid <= fill_valid;
        fill_valid <= 1'b1;
        search_buffer <= !search_buffer;
        search_count_a <= fill_count_a;
        search_count_b <= fill_count_b;
        fill_count_a <= '0;
        fill_count_b <= '0;
        commit_time_a <= fill_time_a;
        commit_time_b <= fill_time_b;
        time_seen_a <= 1'b0;
        time_seen_b <= 1'b0;
        fill_time_a <= '0;
        fill_time_b <= '0;
      end else if (burst_lost) begin
        fill_valid <= 1'b0;
      end
    end
  end

endmodule
