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

  // The divider and the frame on the wire take no reset and start from
  // configuration, so that a search or board reset never shortens an MDC level
  // or cuts a frame that a PHY is taking. Only the host side is reset.
  logic [$clog2(PERIOD)-1:0] phase;
  logic bit_start;
  logic sample_point;

  initial begin
    phase = '0;
    mdc = 1'b0;
  end

  assign bit_start = phase == '0;

  // Read bits are taken on the edge that raises mdc. Behind the two input flops
  // that is the pin two cycles earlier, 30 cycles after the previous rising
  // edge, so well after the PHY's 300 ns output delay and clear of its zero
  // hold time. 32 search cycles make MDC 426.7 ns, which keeps a margin on the
  // 400 ns least period of clause 22.
  assign sample_point = phase == ($clog2(PERIOD))'(HALF_PERIOD - 1);

  // clock divider
  always_ff @(posedge clock) begin
    phase <= phase == ($clog2(PERIOD))'(PERIOD - 1) ? '0 : phase + 1'b1;
    if (phase == ($clog2(PERIOD))'(HALF_PERIOD - 1)) mdc <= 1'b1;
    else if (phase == ($clog2(PERIOD))'(PERIOD - 1)) mdc <= 1'b0;
  end

  logic mdio_seen;

  cdc_sync mdio_sync (
    .clock(clock), .reset(reset),
    .data_in(mdio_in), .data_out(mdio_seen)
  );

  // command hand-over
  // The reset clears request asynchronously, at any phase of the clock when it
  // comes from rst_n, so the wire side takes it through two flops and takes the
  // command only from registers that no reset touches. A command is loaded
  // only while both flops, the frame and the previous cycle's start are clear,
  // so the registers never change between a request and its take.
  logic request;
  logic request_meta;
  logic request_seen;
  logic start_previous;
  logic accept;
  logic owned;
  logic [4:0] command_register;
  logic [4:0] command_phy;
  logic command_read;
  logic [15:0] command_data;

  logic [FRAME_BITS-1:0] frame;
  logic frame_read;
  logic [6:0] bit_count;
  logic active;

  initial begin
    request_meta = 1'b0;
    request_seen = 1'b0;
    start_previous = 1'b0;
    active = 1'b0;
    bit_count = '0;
    frame_read = 1'b0;
    mdio_out = 1'b0;
    mdio_oe = 1'b0;
  end

  assign accept = start && !start_previous && !request_meta && !request_seen && !active;

  always_ff @(posedge clock) begin
    start_previous <= start;
    if (accept) begin
      command_register <= register_address;
      command_phy <= phy_address;
      command_read <= read;
      command_data <= write_data;
    end
  end

  // host side
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      request <= 1'b0;
      owned <= 1'b0;
      busy <= 1'b0;
      read_data <= '0;
    end else begin
      if (accept) begin
        request <= 1'b1;
        owned <= 1'b1;
      end else if (active) begin
        request <= 1'b0;
      end
      busy <= start || request || request_meta || request_seen || active;

      // read data bits
      if (sample_point && owned && active && frame_read && bit_count > 7'(FIRST_DATA_BIT))
        read_data <= {read_data[14:0], mdio_seen};
    end
  end

  // frame, next bit after mdc falls
  always_ff @(posedge clock) begin
    request_meta <= request;
    request_seen <= request_meta;

    if (bit_start) begin
      if (active && bit_count == 7'(FRAME_BITS)) begin
        active <= 1'b0;
        bit_count <= '0;
        mdio_out <= 1'b1;
        mdio_oe <= 1'b0;
      end else if (active) begin
        mdio_out <= frame[FRAME_BITS-1];
        mdio_oe <= !frame_read || bit_count < 7'(DRIVEN_READ_BITS);
        frame <= {frame[FRAME_BITS-2:0], 1'b1};
        bit_count <= bit_count + 1'b1;
      end else if (request_seen) begin
        active <= 1'b1;
        frame_read <= command_read;
        mdio_out <= 1'b1;
        mdio_oe <= 1'b1;
        frame <= {31'h7FFF_FFFF, 2'b01, command_read ? 2'b10 : 2'b01, command_phy, command_register,
                  command_read ? 2'b11 : 2'b10, command_read ? 16'hFFFF : command_data, 1'b1};
        bit_count <= 7'd1;
      end
    end
  end

endmodule
