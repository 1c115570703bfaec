module census_accumulator
  import knn_pkg::*;
  import back_pkg::*;
#(
  parameter int STREAM_COUNT = STREAMS
) (
  input  logic clock,
  input  logic reset,

  input  logic clear,

  input  logic [STREAM_COUNT-1:0] contribution_valid,
  output logic [STREAM_COUNT-1:0] contribution_ready,
  input  logic [STREAM_COUNT-1:0][2:0] contribution_lanes,
  input  logic [STREAM_COUNT-1:0][2:0] contribution_queries,
  input  logic [STREAM_COUNT-1:0][15:0] contribution_count,

  output logic [CAP_RUNGS-1:0][31:0] sums,
  output logic busy
);

  localparam int PRODUCT_WIDTH = 19;

  // one waiting contribution per stream
  logic [STREAM_COUNT-1:0] waiting;
  logic [STREAM_COUNT-1:0][2:0] waiting_lanes;
  logic [STREAM_COUNT-1:0][2:0] waiting_queries;
  logic [STREAM_COUNT-1:0][15:0] waiting_count;
  logic [STREAM_COUNT-1:0] take;
  logic [$clog2(STREAM_COUNT)-1:0] turn;
  logic [STREAM_COUNT-1:0] waiting_next;

  assign waiting_next = (waiting & ~take) | (contribution_valid & contribution_ready);

  always_comb begin
    take = '0;
    for (int offset = STREAM_COUNT - 1; offset >= 0; offset--) begin
      if (waiting[(int'(turn) + offset) % STREAM_COUNT]) begin
        take = '0;
        take[(int'(turn) + offset) % STREAM_COUNT] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      waiting <= '0;
      contribution_ready <= '0;
      turn <= '0;
    end else begin
      waiting <= waiting_next;
      contribution_ready <= ~waiting_next;
      if (take != '0) begin
        turn <= turn == $clog2(STREAM_COUNT)'(STREAM_COUNT - 1) ? '0 : turn + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      if (contribution_valid[stream] && contribution_ready[stream]) begin
        waiting_lanes[stream] <= contribution_lanes[stream];
        waiting_queries[stream] <= contribution_queries[stream];
        waiting_count[stream] <= contribution_count[stream];
      end
    end
  end

  // selected contribution
  logic selected_valid;
  logic [2:0] selected_lanes;
  logic [2:0] selected_queries;
  logic [15:0] selected_count;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= take != '0;
    end
  end

  always_ff @(posedge clock) begin
    selected_lanes <= '0;
    selected_queries <= '0;
    selected_count <= '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      if (take[stream]) begin
        selected_lanes <= waiting_lanes[stream];
        selected_queries <= waiting_queries[stream];
        selected_count <= waiting_count[stream];
      end
    end
  end

  // needing lanes times the count for rung 0, and queries times the count
  // or the cap for the capped rungs, which count every present bucket
  logic product_valid;
  logic [2:0] product_queries;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [PRODUCT_WIDTH-1:0] query_product;
  logic [CAP_RUNGS-1:1] capped;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= selected_valid;
    end
  end

  always_ff @(posedge clock) begin
    product <= (selected_lanes[0] ? PRODUCT_WIDTH'(selected_count) : '0)
               + (selected_lanes[1] ? PRODUCT_WIDTH'(selected_count) << 1 : '0)
               + (selected_lanes[2] ? PRODUCT_WIDTH'(selected_count) << 2 : '0);
    query_product <= (selected_queries[0] ? PRODUCT_WIDTH'(selected_count) : '0)
                     + (selected_queries[1] ? PRODUCT_WIDTH'(selected_count) << 1 : '0)
                     + (selected_queries[2] ? PRODUCT_WIDTH'(selected_count) << 2 : '0);
    product_queries <= selected_queries;
    for (int rung = 1; rung < CAP_RUNGS; rung++) begin
      capped[rung] <= selected_count >= 16'(1 << (TOP_CAP_SHIFT - rung));
    end
  end

  // sums
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      sums <= '0;
    end else if (clear) begin
      sums <= '0;
    end else if (product_valid) begin
      sums[0] <= sums[0] + 32'(product);
      for (int rung = 1; rung < CAP_RUNGS; rung++) begin
        if (capped[rung]) begin
          sums[rung] <= sums[rung] + (32'(product_queries) << (TOP_CAP_SHIFT - rung));
        end else begin
          sums[rung] <= sums[rung] + 32'(query_product);
        end
      end
    end
  end

  // registered, so that it follows the waiting flags by a cycle as the streamers' idle flags do
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= waiting != '0 || selected_valid || product_valid;
    end
  end

endmodule
