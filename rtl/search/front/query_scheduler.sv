module query_scheduler
  import knn_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic [3:0] shift,
  input  logic clear,

  /* verilator lint_off UNUSEDSIGNAL */
  input  query_t query,  // the unsearched flag and the tail mark are set later, at a batch start
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0] query_space,

  output logic batch_valid,
  input  logic batch_ready,
  output batch_t batch,
  output key_t batch_key,

  output logic empty
);

  localparam int WINDOW_BITS = $clog2(SCHEDULER_WINDOW);
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  typedef logic [WINDOW_BITS-1:0] slot_t;

  typedef struct packed {
    logic live;
    logic out_of_range;
    index_t index;
    point_t point;
  } window_entry_t;

  typedef struct packed {
    logic has_next;
    slot_t next;
  } link_t;

  typedef struct packed {
    logic valid;
    key_t key;
    slot_t tail;
  } group_t;

  typedef struct packed {
    window_entry_t entry;
    key_t key;
    slot_t home;
    slot_t slot;
  } insertion_t;

  typedef struct packed {
    slot_t home;
    group_t group;
  } written_t;

  typedef enum logic [2:0] {
    CLEARING,
    INSERTING,
    SCANNING,
    WALKING,
    INVALIDATING
  } mode_t;

  mode_t mode;

  // window memories
  // a read that meets a write on the same address is undefined, so such reads are avoided or bypassed
  (* no_rw_check *)
  window_entry_t window_memory [SCHEDULER_WINDOW];
  (* no_rw_check *)
  link_t link_memory [SCHEDULER_WINDOW];
  (* no_rw_check *)
  group_t group_memory [SCHEDULER_WINDOW];

  slot_t window_write_address, window_read_address;
  logic window_write;
  window_entry_t window_write_data, window_ram_data, window_read_data;

  slot_t link_write_address, link_read_address;
  logic link_write;
  link_t link_write_data, link_ram_data;
  logic link_has_next;

  slot_t group_write_address, group_read_address;
  logic group_write;
  group_t group_write_data, group_ram_data, group_read_data;

  // every read is registered once more in the fabric, only the walk's next pointer is taken straight from the RAM
  always_ff @(posedge clock) begin
    if (window_write) window_memory[window_write_address] <= window_write_data;
    window_ram_data <= window_memory[window_read_address];
    window_read_data <= window_ram_data;
  end

  always_ff @(posedge clock) begin
    if (link_write) link_memory[link_write_address] <= link_write_data;
    link_ram_data <= link_memory[link_read_address];
    link_has_next <= link_ram_data.has_next;
  end

  always_ff @(posedge clock) begin
    if (group_write) group_memory[group_write_address] <= group_write_data;
    group_ram_data <= group_memory[group_read_address];
    group_read_data <= group_ram_data;
  end

  // input queue
  logic [63:0] queue_memory [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write, queue_read;
  logic [QUEUE_BITS:0] queue_count;
  logic queue_pop;
  window_entry_t queue_head;
  key_t queue_key;
  slot_t queue_home;

  always_ff @(posedge clock)
    if (query.valid) queue_memory[queue_write] <= {query.out_of_range, query.index, query.point};

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (query.valid) queue_write <= queue_write + 1'b1;
      if (queue_pop) queue_read <= queue_read + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS + 1)'(query.valid) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  assign query_space = 5'(QUEUE_DEPTH) - 5'(queue_count);

  always_comb begin
    queue_head = {1'b1, queue_memory[queue_read]};
  end

  voxel_key queue_voxel (
    .point(queue_head.point),
    .shift(shift),
    .key(queue_key)
  );

  home_slot #(.WIDTH(WINDOW_BITS)) queue_slot (
    .key(queue_key),
    .slot(queue_home)
  );

  // window pointers
  logic [WINDOW_BITS:0] head, tail, tail_next;
  logic [WINDOW_BITS:0] occupancy;
  logic tail_step;
  logic issue_wanted;
  insertion_t stage [1:3];
  logic [3:1] stage_valid;
  logic pipeline_busy;

  assign issue_wanted = !batch_valid && (occupancy != '0);
  assign pipeline_busy = |stage_valid;
  assign queue_pop = (mode == INSERTING) && !issue_wanted && (queue_count != '0)
                     && (occupancy != (WINDOW_BITS + 1)'(SCHEDULER_WINDOW));

  // insertion pipeline
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], queue_pop};
    end
  end

  always_ff @(posedge clock) begin
    stage[1] <= '{entry: queue_head, key: queue_key, home: queue_home, slot: head[WINDOW_BITS-1:0]};
    stage[2] <= stage[1];
    stage[3] <= stage[2];
  end

  // group lookup
  // the two table writes that land after a read are bypassed, and the choice is made a stage early
  written_t written;
  logic written_valid;
  slot_t found_tail;
  group_t inserted;
  logic found_hit;
  logic insert_group;
  logic bypass_newer;
  logic bypass_older;
  logic bypass_valid;
  slot_t bypass_tail;
  logic bypass_hit;

  always_comb begin
    insert_group = stage_valid[3] && !stage[3].entry.out_of_range;
    inserted = '{valid: 1'b1, key: stage[3].key, tail: stage[3].slot};
    bypass_newer = insert_group && (stage[3].home == stage[2].home);
    bypass_older = written_valid && (written.home == stage[2].home);
    found_tail = bypass_valid ? bypass_tail : group_read_data.tail;
    found_hit = bypass_valid ? bypass_hit : group_read_data.valid && (group_read_data.key == stage[3].key);
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      written_valid <= 1'b0;
      bypass_valid <= 1'b0;
    end else begin
      written_valid <= insert_group;
      bypass_valid <= bypass_newer || bypass_older;
    end
  end

  always_ff @(posedge clock) begin
    written <= '{home: stage[3].home, group: inserted};
    bypass_tail <= bypass_newer ? stage[3].slot : written.group.tail;
    bypass_hit <= bypass_newer ? (stage[3].key == stage[2].key) : (written.group.key == stage[2].key);
  end

  // issue state
  logic [WINDOW_BITS:0] committed;
  logic oldest_valid;
  logic scanning;
  logic [WINDOW_BITS:0] scan_next;
  logic scan_issued;
  logic scan_ready;
  logic scan_read;
  logic scan_found;
  logic walk_start;
  logic walk_primed;
  slot_t walk_address [2];
  logic [2:0] walk_count;
  logic walk_continue;
  logic walk_end;
  logic [1:0] invalidate_step;
  slot_t last_slot;
  slot_t clear_address;
  key_t walk_key;
  slot_t walk_home;

  voxel_key walk_voxel (
    .point(window_read_data.point),
    .shift(shift),
    .key(walk_key)
  );

  home_slot #(.WIDTH(WINDOW_BITS)) batch_slot (
    .key(batch_key),
    .slot(walk_home)
  );

  // oldest query
  // the tail steps over issued slots whenever the read port is free, so the oldest query is usually known in advance
  assign scanning = (mode == INSERTING || mode == SCANNING || mode == INVALIDATING) && !oldest_valid;
  assign walk_start = ((mode == INSERTING) && !clear && issue_wanted && !pipeline_busy && oldest_valid)
                      || ((mode == SCANNING) && oldest_valid);

  // reads run ahead of the tail, and the data two cycles later always belongs to the tail
  assign scan_found = scanning && scan_ready && window_read_data.live;
  assign scan_read = scanning && !scan_found && (scan_next != committed);

  // group walk
  // the next pointer goes from the RAM output straight back to the address, while the decision on
  // each slot is taken from the registered copy two cycles after its read, so reads past the end are discarded
  assign walk_continue = link_has_next && (walk_count != 3'(LANES_PER_STREAM - 1))
                         && !window_read_data.out_of_range;
  assign walk_end = (mode == WALKING) && walk_primed && !walk_continue;
  assign tail_step = (scanning && scan_ready && !window_read_data.live) || walk_end;

  // memory ports
  always_comb begin
    window_write = 1'b0;
    window_write_address = stage[3].slot;
    window_write_data = stage[3].entry;
    window_read_address = scanning ? scan_next[WINDOW_BITS-1:0] : tail[WINDOW_BITS-1:0];

    link_write = 1'b0;
    link_write_address = found_tail;
    link_write_data = '{has_next: 1'b1, next: stage[3].slot};
    link_read_address = tail[WINDOW_BITS-1:0];

    group_write = 1'b0;
    group_write_address = stage[3].home;
    group_write_data = inserted;
    group_read_address = stage[1].home;

    case (mode)
      CLEARING: begin
        link_write = 1'b1;
        link_write_address = clear_address;
        link_write_data = '0;
        group_write = 1'b1;
        group_write_address = clear_address;
        group_write_data = '0;
      end

      INSERTING: begin
        window_write = stage_valid[3];
        link_write = insert_group && found_hit;
        group_write = insert_group;
      end

      WALKING: begin
        window_write = walk_primed;
        window_write_address = walk_address[1];
        window_write_data = '0;
        link_write = walk_primed;
        link_write_address = walk_address[1];
        link_write_data = '0;
        window_read_address = link_ram_data.next;
        link_read_address = link_ram_data.next;
      end

      INVALIDATING: begin
        group_read_address = walk_home;
        group_write_address = walk_home;
        group_write_data = '0;
        group_write = (invalidate_step == 2'd2) && group_read_data.valid && (group_read_data.tail == last_slot);
      end

      default: ;
    endcase
  end

  // mode sequence
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      mode <= INSERTING;
      head <= '0;
      tail <= '0;
      tail_next <= 1;
      occupancy <= '0;
      committed <= '0;
      oldest_valid <= 1'b0;
      scan_next <= '0;
      scan_issued <= 1'b0;
      scan_ready <= 1'b0;
      clear_address <= '0;
      invalidate_step <= '0;
      batch_valid <= 1'b0;
      walk_primed <= 1'b0;
      walk_count <= '0;
    end else begin
      if (batch_valid && batch_ready) batch_valid <= 1'b0;
      if (queue_pop) head <= head + 1'b1;
      if (mode == INSERTING && stage_valid[3]) committed <= committed + 1'b1;
      occupancy <= occupancy + (WINDOW_BITS + 1)'(queue_pop) - (WINDOW_BITS + 1)'(tail_step);
      if (tail_step) begin
        tail <= tail_next;
        tail_next <= tail_next + 1'b1;
      end

      scan_issued <= scan_read;
      scan_ready <= scanning && !scan_found && scan_issued;
      if (scan_found) oldest_valid <= 1'b1;
      if (scan_read) scan_next <= scan_next + 1'b1;
      else if (!scanning) scan_next <= tail_step ? tail_next : tail;

      case (mode)
        CLEARING: begin
          clear_address <= clear_address + 1'b1;
          if (clear_address == '1) mode <= INSERTING;
        end

        INSERTING:
          if (clear) begin
            mode <= CLEARING;
            clear_address <= '0;
            head <= '0;
            tail <= '0;
            tail_next <= 1;
            occupancy <= '0;
            committed <= '0;
            oldest_valid <= 1'b0;
            scan_next <= '0;
            scan_issued <= 1'b0;
            scan_ready <= 1'b0;
          end else if (walk_start) begin
            mode <= WALKING;
            walk_primed <= 1'b0;
            walk_count <= '0;
          end else if (issue_wanted && !pipeline_busy) begin
            mode <= SCANNING;
          end

        SCANNING:
          if (walk_start) begin
            mode <= WALKING;
            walk_primed <= 1'b0;
            walk_count <= '0;
          end else if (!oldest_valid && !scan_issued && !scan_ready && tail == head) begin
            mode <= INSERTING;
          end

        WALKING:
          if (!walk_primed) begin
            walk_primed <= 1'b1;
          end else if (walk_continue) begin
            walk_count <= walk_count + 1'b1;
          end else begin
            mode <= link_has_next || window_read_data.out_of_range ? INSERTING : INVALIDATING;
            invalidate_step <= '0;
            batch_valid <= 1'b1;
            oldest_valid <= 1'b0;
          end

        INVALIDATING: begin
          invalidate_step <= invalidate_step + 1'b1;
          if (invalidate_step == 2'd2) mode <= INSERTING;
        end

        default:
          mode <= INSERTING;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    walk_address[0] <= window_read_address;
    walk_address[1] <= walk_address[0];

    if (walk_start) begin
      batch.count <= '0;
      for (int i = 0; i < LANES_PER_STREAM; i++) batch.queries[i].valid <= 1'b0;
    end

    if (mode == WALKING && walk_primed) begin
      last_slot <= walk_address[1];
      batch.count <= walk_count + 1'b1;
      batch.queries[walk_count] <= '{
        valid: 1'b1,
        unsearched: 1'b0,
        tail_mark: 1'b0,
        out_of_range: window_read_data.out_of_range,
        index: window_read_data.index,
        point: window_read_data.point
      };
      if (walk_count == '0) batch_key <= walk_key;
    end
  end

  assign empty = (mode == INSERTING) && (queue_count == '0) && !pipeline_busy && (occupancy == '0) && !batch_valid;

endmodule
