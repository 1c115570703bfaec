module flow_crossings #(
  parameter bit RAW_CROSSING = 1'b0,
  parameter bit MIXED_BLOCK = 1'b0
) (
  input  logic clock_a,
  input  logic clock_b,
  input  logic clock_c,
  input  logic rst_n,
  output logic reset_out,
  output logic [3:0] result
);

  logic clock_p;
  logic clock_q;
  logic locked;
  logic reset_a;
  logic reset_b;
  logic reset_p;
  logic reset_q;
  logic [7:0] count_a;
  logic word_ready;
  logic [4:0] word_free;
  logic level_a;
  logic raw_a;
  logic word_valid;
  logic [7:0] word_data;
  logic word_end;
  logic [15:0] sum_b;
  logic [9:0] count_b;
  logic block_ready;
  logic [9:0] block_free;
  logic sum_busy;
  logic tick_p;
  logic sum_valid_p;
  logic [15:0] sum_p;
  logic block_valid;
  logic [15:0] block_data;
  logic block_end;
  logic [15:0] total_p;
  logic [3:0] ticks_p;
  logic enable_p;
  logic enable_q;
  logic request_ready;
  logic request_valid;
  logic [7:0] request_data;
  logic [7:0] request_sum_a;
  logic [7:0] stored_b;
  logic mixed_level;

  // pll: vco 800 MHz, 100 MHz on CLKOP and the same two vco periods (90 degrees) later on CLKOS
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(8),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(5),
    .CLKOS_FPHASE(0),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(clock_c),
    .CLKOP(clock_p),
    .CLKOS(clock_q),
    .CLKFB(clock_p),
    .CLKINTFB(),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(locked)
  );

  reset_sync reset_a_sync (.clock(clock_a), .async_reset(!rst_n), .reset(reset_a));
  reset_sync reset_b_sync (.clock(clock_b), .async_reset(!rst_n), .reset(reset_b));
  reset_sync reset_p_sync (.clock(clock_p), .async_reset(!rst_n || !locked), .reset(reset_p));
  reset_sync reset_q_sync (.clock(clock_q), .async_reset(!rst_n || !locked), .reset(reset_q));

  // domain a
  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a) count_a <= '0;
    else if (word_ready) count_a <= count_a + 1'b1;

  cdc_unit_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) words (
    .write_clock(clock_a), .write_reset(reset_a),
    .write_valid(1'b1), .write_ready(word_ready),
    .write_data(count_a), .write_end(count_a[1:0] == 2'd3), .write_discard(1'b0),
    .write_free(word_free),
    .read_clock(clock_b), .read_reset(reset_b),
    .read_valid(word_valid), .read_ready(1'b1),
    .read_data(word_data), .read_end(word_end)
  );

  cdc_pulse tick (
    .source_clock(clock_a), .source_pulse(count_a[2:0] == 3'd7),
    .destination_clock(clock_p), .destination_pulse(tick_p)
  );

  cdc_sync level (.clock(clock_a), .reset(reset_a), .data_in(ticks_p[3]), .data_out(level_a));

  always_ff @(posedge clock_a or posedge reset_a)
    if (reset_a) request_sum_a <= '0;
    else if (request_valid) request_sum_a <= request_sum_a + request_data;

  // raw copy: a flop and a RAM that another clock reaches without a synchronizer
  if (RAW_CROSSING) begin : raw
    logic [7:0] store [16];
    logic [3:0] write_pointer = '0;
    logic [3:0] read_pointer = '0;

    always_ff @(posedge clock_a) raw_a <= total_p[0];

    always_ff @(posedge clock_a) begin
      write_pointer <= write_pointer + 1'b1;
      store[write_pointer] <= count_a;
    end

    always_ff @(posedge clock_b) begin
      read_pointer <= read_pointer + 1'b1;
      stored_b <= store[read_pointer];
    end
  end else if (MIXED_BLOCK) begin : mixed
    // the capture register drives a pin, so it keeps no name of its own
    mixed_sync capture (
      .clock(clock_a), .level_in(ticks_p[2]), .sample_in(total_p[0]),
      .level_out(mixed_level), .sample_out(raw_a)
    );
    assign stored_b = '0;
  end else begin : synchronized
    assign raw_a = level_a;
    assign stored_b = '0;
  end

  if (!MIXED_BLOCK) begin : no_mixed
    assign mixed_level = 1'b0;
  end

  // domain b
  always_ff @(posedge clock_b or posedge reset_b)
    if (reset_b) begin
      sum_b <= '0;
      count_b <= '0;
    end else begin
      if (word_valid) sum_b <= sum_b + {word_end, word_data};
      if (block_ready) count_b <= count_b + 1'b1;
    end

  // every word a whole unit, like the HyperRAM request queue, so yosys merges
  // the write pointer with the committed pointer
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_unit_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) requests (
    .write_clock(clock_b), .write_reset(reset_b),
    .write_valid(1'b1), .write_ready(request_ready),
    .write_data(sum_b[7:0] ^ stored_b), .write_end(1'b1), .write_discard(1'b0),
    .write_free(),
    .read_clock(clock_a), .read_reset(reset_a),
    .read_valid(request_valid), .read_ready(1'b1),
    .read_data(request_data), .read_end()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_unit_fifo #(.WIDTH(16), .DEPTH_LOG2(9)) blocks (
    .write_clock(clock_b), .write_reset(reset_b),
    .write_valid(1'b1), .write_ready(block_ready),
    .write_data({sum_b[5:0], count_b}), .write_end(count_b[3:0] == 4'd15), .write_discard(1'b0),
    .write_free(block_free),
    .read_clock(clock_p), .read_reset(reset_p),
    .read_valid(block_valid), .read_ready(1'b1),
    .read_data(block_data), .read_end(block_end)
  );

  cdc_handshake #(.WIDTH(16)) sums (
    .source_clock(clock_b), .source_reset(reset_b),
    .source_valid(1'b1), .source_data(sum_b), .source_busy(sum_busy),
    .destination_clock(clock_p), .destination_reset(reset_p),
    .destination_valid(sum_valid_p), .destination_data(sum_p)
  );

  // domain p
  always_ff @(posedge clock_p or posedge reset_p)
    if (reset_p) begin
      total_p <= '0;
      ticks_p <= '0;
      enable_p <= 1'b0;
    end else begin
      if (sum_valid_p) total_p <= total_p ^ sum_p;
      if (block_valid) total_p <= total_p + block_data;
      if (tick_p) ticks_p <= ticks_p + 1'b1;
      enable_p <= block_end;
    end

  // domain q, half a cycle after the 90 degree edge like the HyperRAM clock enable
  always_ff @(negedge clock_q or posedge reset_q)
    if (reset_q) enable_q <= 1'b0;
    else enable_q <= enable_p;

  assign reset_out = rst_n;
  assign result = {raw_a, ^total_p, enable_q ^ sum_busy ^ request_ready,
                   ^{word_free, block_free, request_sum_a, mixed_level}};

endmodule
