module mdio_master #(
  parameter int HALF_PERIOD = 16
) (
  input  logic clock,
  input  logic reset,

  input  logic start,
  input  logic [4:0] register_address,
  input  logic [4:0] phy_address,
  input  logic read,
  input  logic [15:0] write_data,
  output logic busy,
  output logic [15:0] read_data,

  output logic mdc,
  output logic mdio_out,
  output logic mdio_oe,
  input  logic mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int DRIVEN_READ_BITS = 46;
  localparam int FIRST_DATA_BIT = 48;
  localparam int PERIOD = 2 * HALF_PERIOD;

  // clock divider
  logic [$clog2(PERIOD)-1:0] phase;
  logic bit_start;
  logic sample_point;

  assign bit_start = phase == '0;

  // Read bits are taken on the edge that raises mdc. Behind the two input flops
  // that is the pin two cycles earlier, 30 cycles after the previous rising
  // edge, so well after the PHY's 300 ns output delay and clear of its zero
  // hold time. 32 search cycles make MDC 426.7 ns, which keeps a margin on the
  // 400 ns least period of clause 22.
  assign sample_point = phase == ($clog2(PERIOD))'(HALF_PERIOD - 1);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      phase <= '0;
      mdc <= 1'b0;
    end else begin
      phase <= phase == ($clog2(PERIOD))'(PERIOD - 1) ? '0 : phase + 1'b1;
      if (phase == ($clog2(PERIOD))'(HALF_PERIOD - 1)) mdc <= 1'b1;
      else if (phase == ($clog2(PERIOD))'(PERIOD - 1)) mdc <= 1'b0;
    end
  end

  logic mdio_seen;

  cdc_sync mdio_sync (
    .clock(clock), .reset(reset),
    .data_in(mdio_in), .data_out(mdio_seen)
  );

  // frame
  logic [FRAME_BITS-1:0] frame;
  logic frame_read;
  logic frame_pending;
  logic [6:0] bit_count;
  logic active;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      busy <= 1'b0;
      frame_pending <= 1'b0;
      active <= 1'b0;
      frame <= '0;
      frame_read <= 1'b0;
      bit_count <= '0;
      mdio_out <= 1'b1;
      mdio_oe <= 1'b0;
      read_data <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        frame_pending <= 1'b1;
        frame_read <= read;
        frame <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                  read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
      end

      // next bit after mdc falls
      if (bit_start) begin
        if (frame_pending || active) begin
          frame_pending <= 1'b0;
          if (bit_count == 7'(FRAME_BITS)) begin
            active <= 1'b0;
            busy <= 1'b0;
            bit_count <= '0;
            mdio_out <= 1'b1;
            mdio_oe <= 1'b0;
          end else begin
            active <= 1'b1;
            mdio_out <= frame[FRAME_BITS-1];
            mdio_oe <= !frame_read || bit_count < 7'(DRIVEN_READ_BITS);
            frame <= {frame[FRAME_BITS-2:0], 1'b1};
            bit_count <= bit_count + 1'b1;
          end
        end
      end

      // read data bits
      if (sample_point && active && frame_read && bit_count > 7'(FIRST_DATA_BIT))
        read_data <= {read_data[14:0], mdio_seen};
    end
  end

endmodule
