`timescale 1ns / 1ps

module rgmii_phy #(
  parameter string NAME = "phy",
  parameter logic [4:0] MDIO_ADDRESS = 5'd1
) (
  input logic phy_reset_n,

  output logic rx_clk,
  output logic rx_ctl,
  output logic [3:0] rxd,

  input logic tx_clk,
  input logic tx_ctl,
  input logic [3:0] txd,

  input logic mdc,
  inout wire mdio
);

  // The PHY delays its receive clock by a quarter period (RGMII-ID), so the
  // data change 2 ns before each clock edge at the FPGA pins. The transmit
  // clock from the FPGA is delayed by 2 ns inside the PHY before sampling.
  // clock_skew may lie anywhere from 1.2 to 2.8 ns, the data valid window
  // that the receive budget assumes, and +rgmii_clock_skew_ns= sets it.
  real clock_skew = 2.0;
  real transmit_delay = 2.0;
  real setup_time = 1.0;
  real hold_time = 0.8;

  int errors = 0;

  task automatic report(input string message);
    errors++;
    $display("%0t ERROR %s: %s", $time, NAME, message);
  endtask

  // receive clock
  real nominal_period = 8.0;
  real ppm = 0.0;
  bit clock_stopped = 1'b0;
  realtime stop_until = 0;

  initial begin
    rx_clk = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'hD;
    void'($value$plusargs("rgmii_clock_skew_ns=%f", clock_skew));
    if (clock_skew < 1.2 || clock_skew > 2.8)
      report($sformatf("clock skew %0.2f ns is outside the assumed 1.2 to 2.8 ns", clock_skew));
  end

  // symbol stream, one byte a clock cycle: valid, error and data
  logic [9:0] symbols [$];
  int frames_sent = 0;
  realtime frame_start = 0;
  int frame_byte = -1;
  bit frame_active = 1'b0;
  longint cycles = 0;

  // in-band status while idle: link up, 1000 Mb/s, full duplex
  localparam logic [3:0] IDLE_STATUS = 4'b1101;

  real base_time = 0.0;
  longint base_half = 0;
  longint half_count = 0;
  real half_period;

  function automatic real current_half();
    return nominal_period / 2.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic set_ppm(input real value);
    ppm = value;
    base_time = $realtime;
    base_half = half_count;
  endtask

  task automatic stop_clock(input real duration);
    clock_stopped = 1'b1;
    stop_until = $realtime + duration;
  endtask

  logic [9:0] current;

  initial begin : receive_clock
    real target;
    half_period = current_half();
    base_time = $realtime;
    forever begin
      half_period = current_half();
      target = base_time + (half_count - base_half + 1) * half_period;
      if (target > $realtime)
        #(target - $realtime);
      half_count++;

      if (clock_stopped || phy_reset_n !== 1'b1) begin
        // a stopped clock loses the frame in progress
        symbols.delete();
        frame_active = 1'b0;
        frame_byte = -1;
        rx_ctl = 1'b0;
        rxd = IDLE_STATUS;
        rx_clk <= #(clock_skew) 1'b0;
        if (clock_stopped)
          wait ($realtime >= stop_until);
        else
          wait (phy_reset_n === 1'b1);
        clock_stopped = 1'b0;
        half_count = half_count | 1;
        base_time = $realtime;
        base_half = half_count;
        continue;
      end

      if (half_count % 2 == 0) begin
        if (symbols.size() != 0) begin
          current = symbols.pop_front();
        end else begin
          current = 10'h0;
          frame_active = 1'b0;
        end
        if (current[9])
          frame_byte++;
        cycles++;
        rx_ctl = current[9];
        rxd = current[9] || current[8] ? current[3:0] : IDLE_STATUS;
        rx_clk <= #(clock_skew) 1'b1;
      end else begin
        rx_ctl = current[9] ^ current[8];
        rxd = current[9] || current[8] ? current[7:4] : IDLE_STATUS;
        rx_clk <= #(clock_skew) 1'b0;
      end
    end
  end

  // frame check sequence, reflected CRC-32
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // Sends the frame in frame_buffer with preamble, SFD and FCS and waits
  // until it has left. A nonzero crc_flip inverts those FCS bits, error_at
  // asserts RX_ER on that byte of the frame, and a positive gap sets the
  // idle time after it.
  byte unsigned frame_buffer [$];

  task automatic send_frame(input logic [31:0] crc_flip, input int error_at, input int gap);
    logic [31:0] crc;
    logic [31:0] fcs;
    while (symbols.size() != 0 || clock_stopped || phy_reset_n !== 1'b1)
      #(1.0);
    crc = 32'hFFFFFFFF;
    frame_byte = -1;
    frame_active = 1'b1;
    frame_start = $realtime;
    for (int i = 0; i < 7; i++)
      symbols.push_back({2'b10, 8'h55});
    symbols.push_back({2'b10, 8'hD5});
    for (int i = 0; i < frame_buffer.size(); i++) begin
      crc = crc_step(crc, frame_buffer[i]);
      symbols.push_back({1'b1, i == error_at, frame_buffer[i]});
    end
    fcs = ~crc ^ crc_flip;
    for (int i = 0; i < 4; i++)
      symbols.push_back({2'b10, fcs[8 * i +: 8]});
    for (int i = 0; i < (gap > 0 ? gap : 12); i++)
      symbols.push_back(10'h0);
    frames_sent++;
    while (symbols.size() != 0)
      #(1.0);
  endtask

  // transmit side, sampled 2 ns after each edge of the forwarded clock
  realtime last_data_change = 0;
  realtime last_sample = -100;
  realtime last_rise = 0;
  bit seen_rise = 1'b0;

  // timing counts only while TX_CTL is active or changing, because the data
  // pins may move freely between frames
  logic last_control = 1'b0;

  always @(txd or tx_ctl) begin
    if ((tx_ctl !== last_control || tx_ctl === 1'b1) && $realtime - last_sample < hold_time && last_sample > 0)
      report($sformatf("transmit data changed %0.3f ns after the sampling point", $realtime - last_sample));
    last_data_change = $realtime;
  end

  logic [3:0] low_nibble;
  logic low_control;
  byte unsigned received [$];
  byte unsigned received_bytes [$];
  int received_lengths [$];
  bit received_good [$];
  realtime received_starts [$];
  realtime transmit_start = 0;
  int idle_cycles = 100;
  bit in_frame = 1'b0;
  bit frame_error = 1'b0;

  task automatic sample_check();
    if ((tx_ctl === 1'b1 || last_control === 1'b1) && $realtime - last_data_change < setup_time)
      report($sformatf("transmit data changed %0.3f ns before the sampling point", $realtime - last_data_change));
    if ($isunknown(tx_ctl) || tx_ctl === 1'b1 && $isunknown(txd))
      report("transmit data unknown at the sampling point");
    last_sample = $realtime;
    last_control = tx_ctl;
  endtask

  always @(posedge tx_clk) begin
    if (seen_rise && phy_reset_n === 1'b1) begin
      if ($realtime - last_rise < 7.9 || $realtime - last_rise > 8.1)
        report($sformatf("transmit clock period %0.3f ns", $realtime - last_rise));
    end
    seen_rise = 1'b1;
    last_rise = $realtime;
    #(transmit_delay);
    sample_check();
    low_nibble = txd;
    low_control = tx_ctl;
  end

  always @(negedge tx_clk) begin
    #(transmit_delay);
    if (seen_rise) begin
      sample_check();
      transmit_byte(low_control, low_control ^ tx_ctl, {txd, low_nibble});
    end
  end

  task automatic transmit_byte(input logic enable, input logic error, input logic [7:0] data);
    if (enable) begin
      if (!in_frame) begin
        if (idle_cycles < 12)
          report($sformatf("inter-frame gap of %0d byte times", idle_cycles));
        in_frame = 1'b1;
        frame_error = 1'b0;
        transmit_start = $realtime;
        received.delete();
      end
      if (error)
        frame_error = 1'b1;
      received.push_back(data);
    end else begin
      if (in_frame)
        finish_frame();
      in_frame = 1'b0;
      idle_cycles++;
    end
  endtask

  // the CRC over a frame and its own FCS leaves a fixed residue
  task automatic finish_frame();
    int start;
    int size;
    bit good;
    logic [31:0] crc;
    idle_cycles = 0;
    good = !frame_error;
    start = 0;
    while (start < received.size() && received[start] == 8'h55)
      start++;
    if (start != 7 || start >= received.size() || received[start] != 8'hD5) begin
      good = 1'b0;
      report("transmitted frame lacks seven preamble bytes and the SFD");
    end
    size = received.size() - start - 1;
    crc = 32'hFFFFFFFF;
    for (int i = start + 1; i < received.size(); i++) begin
      crc = crc_step(crc, received[i]);
      received_bytes.push_back(received[i]);
    end
    if (size < 64 || size > 1522 || crc != 32'hDEBB20E3)
      good = 1'b0;
    received_lengths.push_back(size > 0 ? size : 0);
    received_good.push_back(good);
    received_starts.push_back(transmit_start);
  endtask

  // management interface, clause 22 frames. Position 0 is the start bit
  // after the preamble, the PHY drives the second turnaround bit and the
  // read data after the rising edge before the master samples them.
  logic [15:0] registers [32];
  logic mdio_drive = 1'b0;
  logic mdio_value = 1'b0;
  int mdio_ones = 0;
  int position = -1;
  logic [12:0] header;
  logic [15:0] shift;
  realtime last_mdc_rise = 0;
  realtime mdc_rise_time = 0;
  realtime mdc_fall_time = 0;
  bit mdc_rise_seen = 1'b0;
  bit mdc_fall_seen = 1'b0;
  logic mdc_level = 1'bx;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  wire [1:0] operation = header[11:10];
  wire addressed = header[9:5] == MDIO_ADDRESS;

  initial begin
    foreach (registers[i])
      registers[i] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h4B4E;
    registers[3] = {11'h0, MDIO_ADDRESS};
  end

  // high and low time of mdc
  // Only edges between 0 and 1 are timed, and an unknown level forgets both
  // edges, because mdc is unknown before reset in the four-state run.
  always @(mdc) begin
    if (mdc === 1'b1 && mdc_level === 1'b0) begin
      if (mdc_fall_seen && $realtime - mdc_fall_time < 160.0)
        report($sformatf("MDC low time %0.1f ns is below 160 ns", $realtime - mdc_fall_time));
      mdc_rise_seen = 1'b1;
      mdc_rise_time = $realtime;
    end else if (mdc === 1'b0 && mdc_level === 1'b1) begin
      if (mdc_rise_seen && $realtime - mdc_rise_time < 160.0)
        report($sformatf("MDC high time %0.1f ns is below 160 ns", $realtime - mdc_rise_time));
      mdc_fall_seen = 1'b1;
      mdc_fall_time = $realtime;
    end else if (mdc !== 1'b0 && mdc !== 1'b1) begin
      mdc_rise_seen = 1'b0;
      mdc_fall_seen = 1'b0;
    end
    mdc_level = mdc;
  end

  always @(posedge mdc) begin
    if (last_mdc_rise > 0 && $realtime - last_mdc_rise < 399.0)
      report($sformatf("MDC period %0.1f ns is below 400 ns", $realtime - last_mdc_rise));
    last_mdc_rise = $realtime;

    if (position < 0) begin
      if (mdio === 1'b0 && mdio_ones >= 32) begin
        position = 0;
        header = 13'h0;
      end
      mdio_ones = mdio === 1'b1 ? mdio_ones + 1 : 0;
    end else begin
      position++;
      if (position <= 13)
        header = {header[11:0], mdio === 1'b1};
      if (position == 14 && operation == 2'b10 && addressed) begin
        shift = registers[header[4:0]];
        mdio_value <= #100 1'b0;
        mdio_drive <= #100 1'b1;
      end
      if (position >= 15 && position <= 30 && operation == 2'b10 && addressed) begin
        mdio_value <= #100 shift[15];
        shift = {shift[14:0], 1'b0};
      end
      if (position >= 16 && operation == 2'b01)
        shift = {shift[14:0], mdio === 1'b1};
      if (position == 31) begin
        if (operation == 2'b01 && addressed)
          registers[header[4:0]] = shift;
        mdio_drive <= #100 1'b0;
        position = -1;
        mdio_ones = 0;
      end
    end
  end

endmodule
