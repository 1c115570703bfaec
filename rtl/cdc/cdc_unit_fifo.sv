/* verilator lint_off PROCASSINIT */
module cdc_unit_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH_LOG2 = 10
) (
  input  logic write_clock,
  input  logic write_reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic write_end,
  input  logic write_discard,
  output logic [DEPTH_LOG2:0] write_free,

  input  logic read_clock,
  input  logic read_reset,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic read_end
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  // state bits that cross are flop outputs, never decodes
  typedef enum logic [2:0] {
    WRITE_RESET = 3'b000,
    WRITE_CLEAR = 3'b001,
    WRITE_SINK = 3'b010,
    WRITE_RUN = 3'b100
  } write_state_t;

  typedef enum logic [2:0] {
    READ_CLEAR = 3'b000,
    READ_RUN = 3'b010,
    READ_FINISH = 3'b011,
    READ_RESET = 3'b100
  } read_state_t;

  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // gray decode from the value and the parities of its four-bit blocks
  localparam int BLOCKS = (POINTER_WIDTH + 3) / 4;

  function automatic logic [BLOCKS-1:0] block_parities(input logic [POINTER_WIDTH-1:0] value);
    logic [BLOCKS-1:0] parity;
    parity = '0;
    for (int i = 0; i < POINTER_WIDTH; i++) parity[i / 4] ^= value[i];
    return parity;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] value,
                                                         input logic [BLOCKS-1:0] parity);
    logic [POINTER_WIDTH-1:0] binary;
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      binary[i] = ^(parity >> (i / 4 + 1));
      for (int j = i; j < POINTER_WIDTH && j / 4 == i / 4; j++) binary[i] ^= value[j];
    end
    return binary;
  endfunction

  // the RAM is split into banks of at most 512 words, each with a fabric
  // register behind its block RAM, so the bank multiplexer starts from a flop
  // rather than from the block RAM's slow clock-to-output
  localparam int BANK_LOG2 = DEPTH_LOG2 > 9 ? 9 : DEPTH_LOG2;
  localparam int BANKS = 1 << (DEPTH_LOG2 - BANK_LOG2);
  localparam int BANK_SELECT_WIDTH = DEPTH_LOG2 - BANK_LOG2 > 0 ? DEPTH_LOG2 - BANK_LOG2 : 1;

  write_state_t write_state;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] committed_pointer;
  logic [POINTER_WIDTH-1:0] snapshot = '0;
  logic snapshot_request = 1'b0;
  logic [1:0] clear_seen_count;
  logic write_running;

  read_state_t read_state;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_gray = '0;
  logic [POINTER_WIDTH-1:0] limit;
  logic snapshot_acknowledge;
  logic [1:0] run_seen_count;
  logic read_in_reset;
  logic read_running;
  logic consumer_mid_unit;

  // crossings
  logic reader_reset_seen;
  logic reader_running_seen;
  logic [POINTER_WIDTH-1:0] read_pointer_seen_gray;
  logic acknowledge_seen;
  logic writer_running_seen;
  logic request_seen;

  // the peer-state synchronizers are never reset, so that a reset on one
  // side cannot make the other side's state look idle before it is
  cdc_sync #(.WIDTH(2)) reader_state_sync (
    .clock(write_clock), .reset(1'b0),
    .data_in({read_in_reset, read_running}),
    .data_out({reader_reset_seen, reader_running_seen})
  );

  cdc_sync #(.WIDTH(POINTER_WIDTH)) read_pointer_sync (
    .clock(write_clock), .reset(write_reset),
    .data_in(read_pointer_gray), .data_out(read_pointer_seen_gray)
  );

  cdc_sync #(.WIDTH(1)) acknowledge_sync (
    .clock(write_clock), .reset(write_reset),
    .data_in(snapshot_acknowledge), .data_out(acknowledge_seen)
  );

  cdc_sync #(.WIDTH(2)) writer_state_sync (
    .clock(read_clock), .reset(1'b0),
    .data_in({write_running, snapshot_request}),
    .data_out({writer_running_seen, request_seen})
  );

  // write side
  logic [POINTER_WIDTH-1:0] read_pointer_held_gray;
  logic [BLOCKS-1:0] read_pointer_parity;
  logic [POINTER_WIDTH-1:0] read_pointer_seen;
  logic write_fire;
  logic reader_clear;
  logic writer_mid;
  logic writer_mid_after;

  // the read pointer is decoded over two registers, the parities of its
  // blocks first, because synthesis builds a one-cycle decode as an XOR
  // chain as long as the pointer. write_ready and write_free are registered
  // from the next state. the fill is registered a cycle behind, with and without the
  // word written in that cycle, so the word offered now only selects among
  // registers. a read pointer one cycle older only overstates the fill, so
  // the FIFO can never overrun.
  logic [POINTER_WIDTH-1:0] used;
  logic fired;
  logic [2:0] used_at_least;
  logic [POINTER_WIDTH-1:0] free_after [2];
  logic filled_but_one;
  logic filled;
  logic full_next;
  logic [POINTER_WIDTH-1:0] free_next;
  write_state_t write_state_next;

  assign used = write_pointer - read_pointer_seen;
  assign filled_but_one = fired ? used_at_least[2] : used_at_least[1];
  assign filled = fired ? used_at_least[1] : used_at_least[0];
  assign full_next = !write_running || (write_fire ? filled_but_one : filled);
  assign free_next = (full_next || filled) ? '0 : free_after[fired];

  always_ff @(posedge write_clock or posedge write_reset) begin
    if (write_reset) begin
      read_pointer_held_gray <= '0;
      read_pointer_parity <= '0;
      read_pointer_seen <= '0;
      fired <= 1'b0;
      used_at_least <= '0;
      free_after[0] <= '0;
      free_after[1] <= '0;
      write_ready <= 1'b0;
      write_free <= '0;
    end else begin
      read_pointer_held_gray <= read_pointer_seen_gray;
      read_pointer_parity <= block_parities(read_pointer_seen_gray);
      read_pointer_seen <= from_gray(read_pointer_held_gray, read_pointer_parity);
      fired <= write_fire;
      used_at_least <= {used >= POINTER_WIDTH'(DEPTH - 2), used >= POINTER_WIDTH'(DEPTH - 1),
                        used >= POINTER_WIDTH'(DEPTH)};
      free_after[0] <= POINTER_WIDTH'(DEPTH - 1) - used;
      free_after[1] <= POINTER_WIDTH'(DEPTH - 2) - used;
      write_ready <= (write_state_next[2] && !full_next) || write_state_next == WRITE_SINK;
      write_free <= free_next;
    end
  end

  assign write_running = write_state[2];
  assign write_fire = write_valid && write_ready && !write_discard;
  assign reader_clear = !reader_reset_seen && !reader_running_seen;
  // writer_mid follows write_pointer != committed_pointer without the compare
  assign writer_mid_after = write_discard ? 1'b0
                          : write_fire ? !write_end
                          : writer_mid;

  // the compare of the snapshot with the committed pointer is registered to
  // keep it off the snapshot's enable. it lags by one cycle, which is safe
  // because no snapshot can be taken in the cycle after one is taken, while
  // the request waits for its acknowledge.
  logic snapshot_behind = 1'b0;

  always_ff @(posedge write_clock)
    snapshot_behind <= snapshot != committed_pointer;

  // the snapshot is never reset asynchronously, so it holds still while a
  // reader that has not yet seen this side's reset might still sample it
  always_ff @(posedge write_clock) begin
    if (write_state == WRITE_CLEAR) begin
      snapshot <= '0;
      snapshot_request <= 1'b0;
    end else if (write_running && snapshot_request == acknowledge_seen && snapshot_behind) begin
      snapshot <= committed_pointer;
      snapshot_request <= ~snapshot_request;
    end
  end

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_RESET: if (!reader_running_seen) write_state_next = WRITE_CLEAR;
      WRITE_CLEAR: if (clear_seen_count == 2'd3 && reader_clear) write_state_next = WRITE_RUN;
      WRITE_RUN: begin
        if (reader_reset_seen && writer_mid_after) write_state_next = WRITE_SINK;
        else if (reader_reset_seen) write_state_next = WRITE_CLEAR;
      end
      WRITE_SINK: if (write_discard || (write_valid && write_end)) write_state_next = WRITE_CLEAR;
      default: write_state_next = WRITE_RESET;
    endcase
  end

  always_ff @(posedge write_clock or posedge write_reset) begin
    if (write_reset) begin
      write_state <= WRITE_RESET;
      write_pointer <= '0;
      committed_pointer <= '0;
      writer_mid <= 1'b0;
      clear_seen_count <= '0;
    end else begin
      write_state <= write_state_next;

      case (write_state)
        WRITE_CLEAR: begin
          write_pointer <= '0;
          committed_pointer <= '0;
          writer_mid <= 1'b0;
          clear_seen_count <= reader_clear ? clear_seen_count + 2'(clear_seen_count != 2'd3) : '0;
        end

        WRITE_RUN: begin
          writer_mid <= writer_mid_after;
          if (write_discard) write_pointer <= committed_pointer;
          else if (write_fire) begin
            write_pointer <= write_pointer + 1'b1;
            if (write_end) committed_pointer <= write_pointer + 1'b1;
          end
          if (reader_reset_seen) clear_seen_count <= '0;
        end

        default: ;
      endcase
    end
  end

  // read side
  logic fetch;
  logic consume;
  logic reader_mid_after;
  logic [2:0] in_flight;
  logic [2:0] queue_count;
  logic [WIDTH:0] queue [5];
  logic [WIDTH:0] memory_word;
  logic [BANK_SELECT_WIDTH-1:0] bank_select [2];
  logic [WIDTH:0] bank_stage [BANKS];

  // memory banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    logic [WIDTH:0] store [1 << BANK_LOG2];
    logic [WIDTH:0] bank_word;
    logic bank_write;

    if (BANKS > 1) begin : decode
      assign bank_write = write_pointer[DEPTH_LOG2-1:BANK_LOG2] == BANK_SELECT_WIDTH'(bank);
    end else begin : single
      assign bank_write = 1'b1;
    end

    always_ff @(posedge write_clock)
      if (write_fire && write_running && bank_write) store[write_pointer[BANK_LOG2-1:0]] <= {write_end, write_data};

    always_ff @(posedge read_clock)
      if (fetch) bank_word <= store[read_pointer[BANK_LOG2-1:0]];

    always_ff @(posedge read_clock)
      bank_stage[bank] <= bank_word;
  end

  // three stages in flight (block RAM, bank register, multiplexer) and a
  // five-word queue, so the fetch depends on registered occupancy only
  assign read_in_reset = read_state[2];
  assign read_running = read_state[1];
  assign fetch = read_running && read_pointer != limit
              && 4'(queue_count) + 4'(in_flight[0]) + 4'(in_flight[1]) + 4'(in_flight[2]) <= 4'd4;
  assign {read_end, read_data} = queue[0];
  assign consume = read_valid && read_ready;
  assign reader_mid_after = consume ? !read_end : consumer_mid_unit;

  always_ff @(posedge read_clock) begin
    bank_select[0] <= BANKS > 1 ? BANK_SELECT_WIDTH'(read_pointer >> BANK_LOG2) : '0;
    bank_select[1] <= bank_select[0];
    memory_word <= bank_stage[bank_select[1]];
  end

  always_ff @(posedge read_clock) begin
    if (consume)
      for (int entry = 0; entry < 4; entry++) queue[entry] <= queue[entry+1];
    if (in_flight[2]) queue[queue_count - 3'(consume)] <= memory_word;
  end

  // published pointer cleared only in the clear state, for the same reason as the snapshot
  always_ff @(posedge read_clock) begin
    if (read_state == READ_CLEAR) read_pointer_gray <= '0;
    else if (fetch) read_pointer_gray <= to_gray(read_pointer + 1'b1);
  end

  // read_valid is registered from the next count and state
  read_state_t read_state_next;
  logic [2:0] queue_count_next;

  assign queue_count_next = read_state == READ_CLEAR ? '0 : queue_count + 3'(in_flight[2]) - 3'(consume);

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      READ_RESET: if (!writer_running_seen) read_state_next = READ_CLEAR;
      READ_CLEAR: if (run_seen_count == 2'd3 && writer_running_seen) read_state_next = READ_RUN;
      // the writer has gone, so finish the unit the consumer is inside and drop the rest
      READ_RUN: begin
        if (!writer_running_seen && reader_mid_after) read_state_next = READ_FINISH;
        else if (!writer_running_seen) read_state_next = READ_CLEAR;
      end
      READ_FINISH: if (consume && read_end) read_state_next = READ_CLEAR;
      default: read_state_next = READ_RESET;
    endcase
  end

  always_ff @(posedge read_clock or posedge read_reset) begin
    if (read_reset) begin
      read_state <= READ_RESET;
      read_pointer <= '0;
      limit <= '0;
      snapshot_acknowledge <= 1'b0;
      run_seen_count <= '0;
      in_flight <= '0;
      queue_count <= '0;
      read_valid <= 1'b0;
      consumer_mid_unit <= 1'b0;
    end else begin
      read_state <= read_state_next;
      queue_count <= queue_count_next;
      read_valid <= queue_count_next != '0 && read_state_next[1];
      if (fetch) read_pointer <= read_pointer + 1'b1;
      in_flight <= {in_flight[1:0], fetch};

      if (consume) consumer_mid_unit <= !read_end;

      case (read_state)
        READ_CLEAR: begin
          read_pointer <= '0;
          limit <= '0;
          snapshot_acknowledge <= 1'b0;
          in_flight <= '0;
          consumer_mid_unit <= 1'b0;
          run_seen_count <= writer_running_seen ? run_seen_count + 2'(run_seen_count != 2'd3) : '0;
        end

        READ_RUN: begin
          if (request_seen != snapshot_acknowledge) begin
            limit <= snapshot;
            snapshot_acknowledge <= request_seen;
          end
          if (!writer_running_seen) run_seen_count <= '0;
        end

        default: ;
      endcase
    end
  end

endmodule
