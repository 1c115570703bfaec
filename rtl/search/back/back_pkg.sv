package back_pkg;

  import knn_pkg::*;

  // the store keeps the offsets and the index, since every word inside a bucket is valid
  localparam int STORED_WIDTH = REFERENCE_WIDTH - 1;

  // Word address a sits at row a div 32 of bank (a + a div 32 + a div 1024) mod 32. The skew moves a capped
  // bucket whose stride is a multiple of 32 to a new bank on every word, where a plain a mod 32 would keep it
  // on one bank for the whole bucket.
  localparam int BANK_BITS = $clog2(REFERENCE_BANKS);

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [INDEX_WIDTH-1:0] address);
    return address[4:0] + address[9:5] + address[14:10];
  endfunction

  // A port of the store reads one bank of each group per cycle. Each group holds eight banks, and no two
  // banks 1, 2, 4, 8 or 16 apart share a group, so two streams of a port stepping through consecutive
  // words settle at an offset where they never meet.
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [2*REFERENCE_BANKS-1:0] GROUP_TABLE = 64'hD34D_B6DB_2CB2_4924;

  function automatic logic [GROUP_BITS-1:0] group_of(input logic [BANK_BITS-1:0] bank);
    return GROUP_TABLE[2*bank +: 2];
  endfunction

  // cycles from a granted read request to its word at the streamer
  localparam int READ_LATENCY = 5;

  // the census counts the rungs below; rung r caps a bucket at 2^(10 - r)
  localparam int TOP_CAP_SHIFT = 10;

  // a recheck goes out while between 2^LATE_SHIFT and 2^WINDOW_SHIFT words of the current bucket are left,
  // so that its answer returns before the current bucket ends
  localparam int WINDOW_SHIFT = 5;
  localparam int LATE_SHIFT = 4;

  // a bucket of at least 2^RECHECK_SHIFT words is worth a second look before it streams
  localparam int RECHECK_SHIFT = 4;

  // tail bound: remaining words of a stream and the room the front leaves for them, doubled
  localparam int HELD_WIDTH = 17;
  localparam int ROOM_WIDTH = 18;

  // why a batch's records are raised, unsearched or stopped, when the pass switches are not the cause
  typedef enum logic [1:0] {
    CAUSE_NONE,
    CAUSE_TAIL_RAISE,
    CAUSE_TAIL_CUTOFF,
    CAUSE_STOP
  } cause_t;

  typedef enum logic [2:0] {
    WORD_NONE,
    WORD_POINT,
    WORD_HEADER,
    WORD_LOAD,
    WORD_END
  } word_kind_t;

  // point carries a reference coordinate, a header's face coordinates or a query
  typedef struct packed {
    word_kind_t kind;
    logic [LANES_PER_STREAM-1:0] lanes;
    logic [2:0] covered;
    logic flag;
    index_t index;
    point_t point;
  } lane_word_t;

  typedef enum logic [1:0] {
    TOKEN_NONE,
    TOKEN_POINT,
    TOKEN_HEADER,
    TOKEN_END
  } token_kind_t;

  typedef struct packed {
    token_kind_t kind;
    logic flag;
    logic [DISTANCE_WIDTH-1:0] distance;
    index_t index;
  } token_t;

  typedef struct packed {
    index_t query;
    logic out_of_range;
    logic valid;
    neighbor_t neighbor;
  } lane_read_t;

endpackage
