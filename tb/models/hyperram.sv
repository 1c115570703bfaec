`timescale 1ns / 1ps

module hyperram #(
  parameter string NAME = "hyperram",
  parameter int BYTES = 8 * 1024 * 1024
) (
  inout wire [7:0] dq,
  inout wire rwds,
  input logic cs_n,
  input logic ck
);

  // Timing of a 100 MHz device, assumed figures. The latency counts from
  // the third command clock, so with the fixed double latency of the
  // power-on configuration the first data byte is taken or driven on the
  // fifteenth rising edge of CK after CS# falls.
  real clock_to_data = 3.0;
  real input_setup = 1.0;
  real input_hold = 1.0;
  real select_high = 10.0;
  real read_write_recovery = 40.0;
  real select_low_limit = 4000.0;
  real clock_half_minimum = 4.5;
  real power_up = 150000.0;
  int latency_clocks = 12;

  int errors = 0;
  bit trace = 1'b0;
  // set by the testbench when the controller's reset cuts the transaction short
  bit cut_short = 1'b0;
  int transactions = 0;
  int reads = 0;
  int writes = 0;
  longint bytes_read = 0;
  longint bytes_written = 0;
  int unwritten_reads = 0;

  task automatic report(input string message);
    errors++;
    $display("%0t ERROR %s: %s", $time, NAME, message);
  endtask

  initial begin
    trace = $test$plusargs("hyperram_trace");
    if ($value$plusargs("hyperram_latency_clocks=%d", latency_clocks))
      $display("%s: latency of %0d clocks from the plusarg", NAME, latency_clocks);
    if ($value$plusargs("hyperram_clock_to_data=%f", clock_to_data))
      $display("%s: clock to data %0.2f ns from the plusarg", NAME, clock_to_data);
  end

  // bytes never written read as a pattern of their address
  logic [7:0] memory [BYTES];
  bit written [BYTES];

  function automatic logic [7:0] stored(input int byte_address);
    return written[byte_address] ? memory[byte_address] : 8'(byte_address * 37 + 11);
  endfunction

  logic [7:0] dq_value = 8'h00;
  logic dq_drive = 1'b0;
  logic rwds_value = 1'b0;
  logic rwds_drive = 1'b0;

  assign dq = dq_drive ? dq_value : 8'bz;
  assign rwds = rwds_drive ? rwds_value : 1'bz;

  // bus state
  bit selected = 1'b0;
  int edge_count = 0;
  logic [47:0] command;
  bit is_read;
  int address;
  int start_address;
  int data_bytes;
  bit usable;
  realtime select_time = 0;
  realtime deselect_time = -1000;
  bit last_was_read = 1'b0;
  realtime last_dq_change = 0;
  realtime last_rwds_change = 0;
  realtime last_clock_edge = -100;
  realtime last_rise = 0;

  // the first data edge, counting the first rising edge as edge 1
  function automatic int first_data_edge();
    return 2 * (2 + latency_clocks) + 1;
  endfunction

  always @(dq) begin
    if (!dq_drive && selected && $realtime - last_clock_edge < input_hold && edge_count > 0)
      check_hold("DQ");
    last_dq_change = $realtime;
  end

  always @(rwds) begin
    if (!rwds_drive && selected && $realtime - last_clock_edge < input_hold && edge_count >= first_data_edge())
      check_hold("RWDS");
    last_rwds_change = $realtime;
  end

  task automatic check_hold(input string pin);
    if (is_read && edge_count > 6)
      return;
    report($sformatf("%s changed %0.3f ns after a CK edge", pin, $realtime - last_clock_edge));
  endtask

  always @(negedge cs_n) begin
    if (cs_n === 1'b0) begin
      if ($realtime < power_up)
        report($sformatf("access %0.1f us after power-up, before the %0.0f us wait", $realtime / 1000.0,
                         power_up / 1000.0));
      if (ck !== 1'b0)
        report("CS# fell while CK was not low");
      if ($realtime - deselect_time < select_high)
        report($sformatf("CS# high for %0.1f ns", $realtime - deselect_time));
      if (last_was_read && $realtime - deselect_time < read_write_recovery)
        report($sformatf("CS# high for %0.1f ns after a read, below the recovery time", $realtime - deselect_time));
      selected = 1'b1;
      select_time = $realtime;
      edge_count = 0;
      command = '0;
      usable = 1'b0;
      data_bytes = 0;
      transactions++;
      rwds_value <= #(clock_to_data) 1'b1;
      rwds_drive <= #(clock_to_data) 1'b1;
    end
  end

  always @(posedge cs_n) begin
    if (selected && cut_short) begin
      if (trace)
        $display("%0t %s: transaction cut by a controller reset after %0d data bytes", $time, NAME, data_bytes);
      last_was_read = is_read;
    end else if (selected) begin
      if (ck !== 1'b0)
        report("CS# rose while CK was not low");
      if ($realtime - select_time > select_low_limit)
        report($sformatf("CS# low for %0.1f ns", $realtime - select_time));
      if (edge_count > 0 && edge_count < 6)
        report($sformatf("transaction ended after %0d command bytes", edge_count));
      if (usable && data_bytes % 8 != 0)
        report($sformatf("%s of %0d bytes at 0x%06x is not whole 8-byte slots", is_read ? "read" : "write",
                         data_bytes, start_address));
      if (usable && data_bytes == 0)
        report("transaction without data");
      last_was_read = usable && is_read;
      if (trace)
        $display("%0t %s: CS# high after %0d CK edges, %0d data bytes", $time, NAME, edge_count, data_bytes);
    end
    selected = 1'b0;
    cut_short = 1'b0;
    deselect_time = $realtime;
    dq_drive <= 1'b0;
    rwds_drive <= 1'b0;
  end

  always @(ck) begin
    if (ck === 1'b1 && last_rise > 0 && selected && $realtime - last_rise < 9.9)
      report($sformatf("CK period %0.3f ns", $realtime - last_rise));
    if (selected && edge_count > 0 && (ck === 1'b0 || ck === 1'b1)
        && $realtime - last_clock_edge < clock_half_minimum)
      report($sformatf("CK %s for %0.3f ns while CS# is low", ck ? "low" : "high", $realtime - last_clock_edge));
    if (ck === 1'b1)
      last_rise = $realtime;
    if (selected && (ck === 1'b0 || ck === 1'b1)) begin
      clock_edge(ck);
    end else if (selected) begin
      report("CK unknown while selected");
    end
    last_clock_edge = $realtime;
  end

  // values are captured now and driven after the delay
  task automatic drive_later(input logic [7:0] value, input logic strobe);
    fork
      begin
        #(clock_to_data);
        dq_value = value;
        dq_drive = 1'b1;
        rwds_value = strobe;
      end
    join_none
  endtask

  task automatic check_setup(input bit with_strobe);
    if ($realtime - last_dq_change < input_setup)
      report($sformatf("DQ changed %0.3f ns before a CK edge", $realtime - last_dq_change));
    if (with_strobe && $realtime - last_rwds_change < input_setup)
      report($sformatf("RWDS changed %0.3f ns before a CK edge", $realtime - last_rwds_change));
  endtask

  task automatic clock_edge(input logic level);
    edge_count++;

    // command and address
    if (edge_count <= 6) begin
      if (edge_count == 1 && level != 1'b1)
        report("first CK edge of a transaction is not rising");
      check_setup(1'b0);
      if ($isunknown(dq))
        report("DQ unknown during the command");
      command = {command[39:0], dq};
      if (trace)
        $display("%0t %s: command edge %0d %s byte %02x", $time, NAME, edge_count, level ? "rising" : "falling", dq);
      if (edge_count == 6)
        decode();
      return;
    end

    if (!usable)
      return;

    if (edge_count == 6 + 1 && is_read) begin
      rwds_value <= #(clock_to_data) 1'b0;
    end
    if (edge_count == 6 + 1 && !is_read) begin
      rwds_drive <= #(clock_to_data) 1'b0;
    end

    if (edge_count < first_data_edge())
      return;

    if (address >= BYTES) begin
      report("burst runs past the end of the device");
      usable = 1'b0;
      return;
    end

    if (is_read) begin
      if (!written[address])
        unwritten_reads++;
      drive_later(stored(address), level);
      bytes_read++;
    end else begin
      check_setup(1'b1);
      if ($isunknown(rwds))
        report("RWDS unknown during write data");
      else if (rwds === 1'b0) begin
        if ($isunknown(dq))
          report("DQ unknown during write data");
        memory[address] = dq;
        written[address] = 1'b1;
        if (trace)
          $display("%0t %s: edge %0d writes %02x at 0x%06x", $time, NAME, edge_count, dq, address);
      end
      bytes_written++;
    end
    if (address / 128 != start_address / 128 && address % 128 == 0)
      report($sformatf("burst from 0x%06x crosses a 128-byte boundary", start_address));
    address++;
    data_bytes++;
  endtask

  task automatic decode();
    is_read = command[47];
    usable = 1'b1;
    if (command[46]) begin
      report("register space access, the power-on configuration is expected to stay");
      usable = 1'b0;
    end
    if (!command[45]) begin
      report("wrapped burst requested");
      usable = 1'b0;
    end
    if (command[15:3] != 13'h0)
      report("reserved command bits set");
    if (command[44:16] >= 29'(BYTES / 16))
      report($sformatf("address beyond the 64 Mbit device, command %012x", command));
    start_address = 2 * int'({command[44:16], command[2:0]});
    address = start_address;
    if (is_read)
      reads++;
    else
      writes++;
    if (usable && is_read && rwds !== 1'b1)
      report("RWDS not high from the device during the command, contention on RWDS");
  endtask

  // a driven pin that reads back another value is driven from both ends
  always @(dq)
    if (dq_drive && dq !== dq_value && selected)
      #0.1 if (dq_drive && dq !== dq_value) report("DQ driven by the FPGA during read data");

  always @(rwds)
    if (rwds_drive && rwds !== rwds_value && selected)
      #0.1 if (rwds_drive && rwds !== rwds_value) report("RWDS driven by the FPGA while the device drives it");

  function automatic logic [7:0] peek(input int byte_address);
    return stored(byte_address);
  endfunction

  function automatic bit peek_written(input int byte_address);
    return written[byte_address];
  endfunction

endmodule
