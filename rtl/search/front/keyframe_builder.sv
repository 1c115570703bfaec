module keyframe_builder
  import knn_pkg::*;
(
  input  logic clock,
  input  logic reset,

  input  logic start,
  input  logic [3:0] shift,
  input  logic scan_empty,

  output logic read_start,
  input  logic read_valid,
  input  logic read_ready,
  output logic read_ready_next,
  input  index_t read_index,
  input  point_t read_point,
  input  logic read_last,
  input  logic read_error,

  output logic [SLOT_ADDRESS_WIDTH-1:0] address_a,
  output logic write_a,
  output directory_slot_t write_data_a,
  input  directory_slot_t read_data_a,
  output logic [SLOT_ADDRESS_WIDTH-1:0] address_b,
  output logic write_b,
  output directory_slot_t write_data_b,

  output logic ref_write,
  output logic [INDEX_WIDTH-1:0] ref_address,
  output reference_t ref_data,

  output logic done,
  output logic aborted,
  output build_report_t report
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    READ,
    POINTS,
    ASSIGN,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    PROBE_IDLE,
    PROBE_WAIT,
    PROBE_HOLD,
    PROBE_SEEN,
    PROBE_EVALUATE,
    PROBE_WRITE
  } probe_state_t;

  state_t state;
  probe_state_t probe_state;
  logic placing;
  logic [3:0] voxel_shift;
  logic empty;
  logic inputs_done;
  logic failed;
  logic [SLOT_ADDRESS_WIDTH-1:0] sweep;
  logic sweep_done;

  // word stage
  logic word_valid;
  index_t word_index;
  point_t word_point;

  // key stage
  logic key_valid;
  key_t key_value;
  logic [SLOT_ADDRESS_WIDTH-1:0] key_home;
  reference_t key_reference;
  key_t word_key;
  logic [SLOT_ADDRESS_WIDTH-1:0] word_home;
  logic [9:0] offset_mask;
  logic take_word;
  logic take_key;
  logic word_taken;
  logic word_valid_next;
  logic inputs_done_next;

  // point under probe
  key_t probe_key;
  logic [SLOT_ADDRESS_WIDTH-1:0] probe_address;
  logic [SLOT_ADDRESS_WIDTH-1:0] probe_next;
  logic [SLOT_ADDRESS_WIDTH-1:0] probe_home;
  logic [4:0] probe_distance;
  reference_t probe_reference;
  directory_slot_t home_data;
  logic match;
  logic continues;
  logic inserting;
  logic write_slot;
  logic write_home;
  directory_slot_t slot_update;
  directory_slot_t home_update;

  // assign pipeline
  logic [2:0] assign_valid;
  logic [SLOT_ADDRESS_WIDTH-1:0] assign_address [3];
  logic [15:0] running;

  // scan read
  // The ready is registered by the front from read_ready_next, so it is raised only for a word stage that
  // will be empty. The probe of a point takes six cycles, which hides the lost cycle.
  assign word_taken = read_valid && read_ready;

  always_comb begin
    word_valid_next = word_valid && !take_word;
    inputs_done_next = inputs_done;
    if (state == READ) begin
      word_valid_next = 1'b0;
      inputs_done_next = 1'b0;
    end
    if (word_taken) begin
      if (read_last) inputs_done_next = 1'b1;
      if (!read_error && !(read_last && empty)) word_valid_next = 1'b1;
    end
  end

  // an error word is always the last, so a failed read also ends the points state
  assign read_ready_next = (state == READ || state == POINTS) && !inputs_done_next && !word_valid_next;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      word_valid <= 1'b0;
      inputs_done <= 1'b0;
      failed <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      inputs_done <= inputs_done_next;
      if (state == READ) failed <= 1'b0;
      if (word_taken && read_error) failed <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (word_taken) begin
      word_index <= read_index;
      word_point <= read_point;
    end
  end

  // key and home slot
  voxel_key word_voxel (
    .point(word_point),
    .shift(voxel_shift),
    .key(word_key)
  );

  assign offset_mask = 10'((11'd1 << voxel_shift) - 11'd1);

  home_slot word_slot (
    .key(word_key),
    .slot(word_home)
  );

  assign take_word = word_valid && (!key_valid || take_key);
  assign take_key = key_valid && (probe_state == PROBE_IDLE) && (state == POINTS);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) key_valid <= 1'b0;
    else if (state == READ) key_valid <= 1'b0;
    else if (take_word) key_valid <= 1'b1;
    else if (take_key) key_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (take_word) begin
      key_value <= word_key;
      key_home <= word_home;
      key_reference.valid <= 1'b1;
      key_reference.index <= word_index;
      key_reference.offset_x <= 10'(word_point.x) & offset_mask;
      key_reference.offset_y <= 10'(word_point.y) & offset_mask;
      key_reference.offset_z <= 10'(word_point.z) & offset_mask;
    end
  end

  // probe
  // writes of a point go out one cycle after its last read, so the next address never waits on the key compare
  // The slot is registered once more, and the key compare and the count's increment are formed beside it,
  // so that the evaluation only selects. probe_key is loaded in PROBE_IDLE alone, so it holds from the read
  // to the evaluation.
  directory_slot_t slot_seen;
  logic seen_match;
  logic [15:0] seen_count_next;

  always_ff @(posedge clock) begin
    slot_seen <= read_data_a;
    seen_match <= read_data_a.valid && (read_data_a.key == probe_key);
    seen_count_next <= read_data_a.count + 16'd1;
  end

  assign match = seen_match;
  assign continues = slot_seen.valid && !match && (probe_distance != 5'(PROBE_LIMIT - 1));
  assign inserting = !slot_seen.valid && !placing && (report.voxels != 13'(MAX_VOXELS));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      probe_state <= PROBE_IDLE;
      report <= '0;
      ref_write <= 1'b0;
    end else begin
      ref_write <= 1'b0;
      if (start) begin
        report <= '0;
        report.voxel_shift <= shift;
      end

      case (probe_state)
        PROBE_IDLE:
          if (take_key) probe_state <= PROBE_WAIT;

        PROBE_WAIT:
          probe_state <= PROBE_HOLD;

        PROBE_HOLD:
          probe_state <= PROBE_SEEN;

        PROBE_SEEN:
          probe_state <= PROBE_EVALUATE;

        PROBE_EVALUATE: begin
          probe_state <= continues ? PROBE_WAIT : PROBE_WRITE;
          if (!placing) report.probes <= report.probes + 24'd1;

          if (match && placing) begin
            ref_write <= 1'b1;
            report.points_placed <= report.points_placed + 16'd1;
          end
          if (inserting) begin
            report.voxels <= report.voxels + 13'd1;
            if (probe_distance > report.longest_displacement) report.longest_displacement <= probe_distance;
          end
          if (!placing && !slot_seen.valid && !inserting)
            report.dropped_full <= report.dropped_full + 16'd1;
          if (!placing && slot_seen.valid && !match && !continues)
            report.dropped_probe <= report.dropped_probe + 16'd1;
        end

        PROBE_WRITE:
          probe_state <= PROBE_IDLE;

        default:
          probe_state <= PROBE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (take_key) begin
      probe_key <= key_value;
      probe_address <= key_home;
      probe_next <= key_home + 1'b1;
      probe_home <= key_home;
      probe_distance <= '0;
      probe_reference <= key_reference;
    end

    if (probe_state == PROBE_EVALUATE) begin
      if (probe_distance == '0) home_data <= slot_seen;
      if (continues) begin
        probe_address <= probe_next;
        probe_next <= probe_next + 1'b1;
        probe_distance <= probe_distance + 1'b1;
      end

      write_slot <= match || inserting;
      slot_update <= slot_seen;
      if (match) begin
        slot_update.count <= seen_count_next;
      end else begin
        slot_update.valid <= 1'b1;
        slot_update.key <= probe_key;
        slot_update.count <= 16'd1;
        slot_update.start <= '0;
      end

      write_home <= inserting && (probe_distance != '0);
      home_update <= home_data;
      if (probe_distance > home_data.displacement) home_update.displacement <= probe_distance;
    end

    ref_address <= slot_seen.start + INDEX_WIDTH'(slot_seen.count);
    ref_data <= probe_reference;
  end

  // directory ports
  // The ports are registered, because the directory's 32 block RAMs spread over the die. Reads therefore
  // return a cycle later, which the probe states and the assign pipeline allow for.
  logic [SLOT_ADDRESS_WIDTH-1:0] address_a_next;
  logic write_a_next;
  directory_slot_t write_data_a_next;
  logic [SLOT_ADDRESS_WIDTH-1:0] address_b_next;
  logic write_b_next;
  directory_slot_t write_data_b_next;

  always_comb begin
    address_a_next = probe_address;
    write_a_next = 1'b0;
    write_data_a_next = slot_update;
    address_b_next = probe_home;
    write_b_next = 1'b0;
    write_data_b_next = home_update;

    case (state)
      CLEAR: begin
        address_a_next = {1'b0, sweep[SLOT_ADDRESS_WIDTH-2:0]};
        address_b_next = {1'b1, sweep[SLOT_ADDRESS_WIDTH-2:0]};
        write_a_next = 1'b1;
        write_b_next = 1'b1;
        write_data_a_next = '0;
        write_data_b_next = '0;
      end

      ASSIGN: begin
        address_a_next = sweep;
        address_b_next = assign_address[2];
        write_b_next = assign_valid[2] && read_data_a.valid;
        write_data_b_next = read_data_a;
        write_data_b_next.start = INDEX_WIDTH'(running);
        write_data_b_next.count = '0;
      end

      POINTS:
        case (probe_state)
          PROBE_IDLE:
            address_a_next = key_home;
          PROBE_EVALUATE:
            address_a_next = probe_next;
          PROBE_WRITE: begin
            write_a_next = write_slot;
            write_b_next = write_home;
          end
          default: ;
        endcase

      default: ;
    endcase
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= write_a_next;
      write_b <= write_b_next;
    end
  end

  always_ff @(posedge clock) begin
    address_a <= address_a_next;
    address_b <= address_b_next;
    write_data_a <= write_data_a_next;
    write_data_b <= write_data_b_next;
  end

  // sequence
  assign read_start = (state == READ);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= IDLE;
      placing <= 1'b0;
      sweep <= '0;
      sweep_done <= 1'b0;
      assign_valid <= '0;
      done <= 1'b0;
      aborted <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state <= CLEAR;
            placing <= 1'b0;
            sweep <= '0;
            aborted <= 1'b0;
          end

        CLEAR: begin
          sweep <= sweep + 1'b1;
          if (sweep == SLOT_ADDRESS_WIDTH'(DIRECTORY_SLOTS / 2 - 1)) state <= READ;
        end

        READ:
          state <= POINTS;

        POINTS:
          if (failed) begin
            state <= FINISH;
            aborted <= 1'b1;
          end else if (inputs_done && !word_valid && !key_valid && probe_state == PROBE_IDLE) begin
            if (placing) begin
              state <= FINISH;
            end else begin
              state <= ASSIGN;
              sweep <= '0;
              sweep_done <= 1'b0;
            end
          end

        ASSIGN: begin
          assign_valid <= {assign_valid[1:0], !sweep_done};
          if (!sweep_done) begin
            sweep <= sweep + 1'b1;
            if (sweep == '1) sweep_done <= 1'b1;
          end
          if (sweep_done && assign_valid == '0) begin
            state <= READ;
            placing <= 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
          done <= 1'b1;
        end

        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      voxel_shift <= shift;
      empty <= scan_empty;
    end
    assign_address[0] <= sweep;
    assign_address[1] <= assign_address[0];
    assign_address[2] <= assign_address[1];
    if (state == CLEAR) running <= '0;
    else if (state == ASSIGN && assign_valid[2] && read_data_a.valid) running <= running + read_data_a.count;
  end

endmodule
