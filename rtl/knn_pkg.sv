/* verilator lint_off UNUSEDPARAM */
package knn_pkg;

  // sizes
  localparam int COORD_WIDTH = 16;
  localparam int INDEX_WIDTH = 15;
  localparam int KEY_AXIS_WIDTH = 9;
  localparam int KEY_WIDTH = 27;
  localparam int SLOT_ADDRESS_WIDTH = 13;
  localparam int DIRECTORY_SLOTS = 8192;
  localparam int MAX_VOXELS = 4096;
  localparam int PROBE_LIMIT = 32;
  localparam int REFERENCE_WORDS = 32768;
  localparam int REFERENCE_BANKS = 32;
  localparam int REFERENCE_WIDTH = 46;
  localparam int STREAMS = 4;
  localparam int LANES_PER_STREAM = 7;
  localparam int LANES = STREAMS * LANES_PER_STREAM;
  localparam int NEIGHBORS = 8;
  localparam int DISTANCE_WIDTH = 24;
  localparam int PORT_SLOTS = 16384;
  localparam int BURST_SLOTS = 16;
  localparam int CAP_RUNGS = 8;
  localparam int SCHEDULER_WINDOW = 1024;

  // census sample: the LFSR state of group 0, whose low four bits place its first sample
  localparam logic [15:0] CENSUS_FIRST_STATE = 16'h59C3;

  // pass time bound: search cycles a result record takes to drain at the specified host rate
  localparam int DRAIN_CYCLES = 18;

  // record types
  localparam logic [3:0] RECORD_RESULT = 4'h1;
  localparam logic [3:0] RECORD_PASS_END = 4'h2;
  localparam logic [3:0] RECORD_BUILD = 4'h3;
  localparam logic [3:0] RECORD_DUMP = 4'h4;
  localparam logic [3:0] RECORD_READ = 4'h5;
  localparam logic [3:0] RECORD_DUMP_BLOCK = 4'h6;
  localparam logic [3:0] RECORD_RESYNC = 4'hF;
  localparam logic [31:0] RESYNC_WORD = 32'h5AC3E10F;

  // job operations and status
  localparam logic [3:0] JOB_COMMIT = 4'd1;
  localparam logic [3:0] JOB_BUILD = 4'd2;
  localparam logic [3:0] JOB_PASS = 4'd3;
  localparam logic [3:0] JOB_DUMP = 4'd4;

  localparam logic [3:0] STATUS_COMPLETE = 4'd0;
  localparam logic [3:0] STATUS_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_NO_KEYFRAME = 4'd2;
  localparam logic [3:0] STATUS_NO_SCAN = 4'd3;

  // scan read modes
  localparam logic [1:0] READ_INDEX_ORDER = 2'd0;
  localparam logic [1:0] READ_PASS_ORDER = 2'd1;
  localparam logic [1:0] READ_CENSUS = 2'd2;

  // home slot constants, bit i of the key selects hash_constant[i]
  localparam logic [KEY_WIDTH-1:0][12:0] HASH_CONSTANT = {
    13'h00D9, 13'h0C6D, 13'h11A4, 13'h0F1A, 13'h111B, 13'h0798, 13'h1F92, 13'h1539, 13'h0257,
    13'h0951, 13'h1DD8, 13'h1CFC, 13'h04D1, 13'h13C8, 13'h11C1, 13'h13B6, 13'h027A, 13'h08DD,
    13'h12CA, 13'h024E, 13'h1152, 13'h1FDA, 13'h1E55, 13'h0002, 13'h0C9C, 13'h1173, 13'h1C24
  };

  typedef logic signed [COORD_WIDTH-1:0] coord_t;
  typedef logic [INDEX_WIDTH-1:0] index_t;
  typedef logic [KEY_WIDTH-1:0] key_t;

  typedef struct packed {
    coord_t z;
    coord_t y;
    coord_t x;
  } point_t;

  typedef struct packed {
    logic [7:0] flags;
    logic [7:0] intensity;
    point_t point;
  } slot_word_t;

  typedef struct packed {
    logic valid;
    index_t index;
    logic [9:0] offset_z;
    logic [9:0] offset_y;
    logic [9:0] offset_x;
  } reference_t;

  typedef struct packed {
    logic valid;
    logic [4:0] displacement;
    logic [15:0] count;
    logic [INDEX_WIDTH-1:0] start;
    key_t key;
  } directory_slot_t;

  // unsearched and tail_mark are set by the probe engine or the streamer, never stored in the scheduler.
  // tail_mark goes with unsearched when the probe engine's cutoff was tail_cutoff alone.
  typedef struct packed {
    logic valid;
    logic unsearched;
    logic tail_mark;
    logic out_of_range;
    index_t index;
    point_t point;
  } query_t;

  typedef struct packed {
    logic [2:0] count;
    query_t [LANES_PER_STREAM-1:0] queries;
  } batch_t;

  typedef struct packed {
    logic own;
    logic signed [KEY_AXIS_WIDTH-1:0] key_z;
    logic signed [KEY_AXIS_WIDTH-1:0] key_y;
    logic signed [KEY_AXIS_WIDTH-1:0] key_x;
    logic [INDEX_WIDTH-1:0] start;
    logic [15:0] count;
  } bucket_t;

  typedef struct packed {
    index_t index;
    logic [DISTANCE_WIDTH-1:0] distance;
  } neighbor_t;

  typedef struct packed {
    index_t query;
    logic [3:0] count;
    logic out_of_range;
    logic unsearched;
    logic [2:0] rung;
    neighbor_t [NEIGHBORS-1:0] neighbors;
  } result_t;

  typedef struct packed {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] udp_port;
  } port_config_t;

  typedef struct packed {
    logic [31:0] packets;
    logic [31:0] crc_errors;
    logic [31:0] filtered;
    logic [31:0] malformed;
    logic [31:0] invalid_points;
    logic [31:0] overflow_packets;
    logic [31:0] sequence_gaps;
    logic [31:0] last_frame;
    logic [31:0] clock_losses;
    logic [31:0] arp_replies;
  } port_counters_t;

  typedef struct packed {
    logic fill_valid;
    logic search_valid;
    logic search_buffer;
    logic [14:0] search_count_a;
    logic [14:0] search_count_b;
    logic [14:0] fill_count_a;
    logic [14:0] fill_count_b;
    logic [31:0] excess_a;
    logic [31:0] excess_b;
    logic hram_ready;
  } scan_status_t;

  typedef struct packed {
    logic signed [17:0] r00, r01, r02, r10, r11, r12, r20, r21, r22;
    coord_t tx, ty, tz;
    logic match_enable;
    logic [15:0] match_distance;
    logic [2:0] cap_min_rung;
    logic [23:0] pass_budget;
    logic [15:0] census_scale;
    logic [19:0] census_limit;
    logic [19:0] raise_limit;
    logic [19:0] cutoff_limit;
    logic [16:0] tail_raise_limit;
    logic [16:0] tail_limit;
    logic [16:0] tail_pace_limit;
    logic [31:0] pass_sequence;
  } pass_parameters_t;

  typedef struct packed {
    logic [3:0] voxel_shift;
    logic [12:0] voxels;
    logic [15:0] points_placed;
    logic [15:0] dropped_full;
    logic [15:0] dropped_probe;
    logic [4:0] longest_displacement;
    logic [23:0] probes;
  } build_report_t;

  typedef struct packed {
    logic [31:0] results;
    logic [31:0] out_of_range;
    logic [2:0] cap_rung;
    logic census_cut;
    logic [15:0] census_samples;
    logic [31:0] words_streamed;
    logic [19:0] raise_cycle;
    logic [19:0] cutoff_cycle;
    logic [19:0] last_query_cycle;
  } pass_report_t;

endpackage
