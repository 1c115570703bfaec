`timescale 1ns / 1ps

`ifndef SMOKE_LIMIT_US
`define SMOKE_LIMIT_US 1000
`endif

module smoke_top;

  // action codes shared with the harness
  localparam int ACTION_END = 0;
  localparam int ACTION_FRAME = 1;
  localparam int ACTION_WRITE = 2;
  localparam int ACTION_READ = 3;
  localparam int ACTION_COMMIT = 4;
  localparam int ACTION_JOB = 5;
  localparam int ACTION_WAIT = 6;
  localparam int ACTION_SYNC = 7;
  localparam int ACTION_HOST_RATE = 11;
  localparam int ACTION_STALL = 12;
  localparam int ACTION_COMMAND = 13;
  localparam int ACTION_PORT_IDLE = 16;
  localparam int ACTION_READY = 17;
  localparam int ACTION_FILL_WAIT = 20;
  localparam int ACTION_PACE = 22;

  localparam int EVENT_RESET_START = 1;
  localparam int EVENT_RESET_END = 2;
  localparam int EVENT_COMMIT_DONE = 8;

  localparam int RX_A = 0;
  localparam int RX_B = 1;
  localparam int TX = 2;
  localparam int SEARCH = 3;
  localparam int HRAM = 4;
  localparam int BRIDGE = 5;

  // board
  logic clk25 = 1'b0;
  logic rst_n = 1'b0;

  always #20 clk25 = ~clk25;

  wire rgmii_a_rx_clk, rgmii_a_rx_ctl;
  wire [3:0] rgmii_a_rxd;
  wire rgmii_a_tx_clk, rgmii_a_tx_ctl;
  wire [3:0] rgmii_a_txd;
  wire rgmii_b_rx_clk, rgmii_b_rx_ctl;
  wire [3:0] rgmii_b_rxd;
  wire rgmii_b_tx_clk, rgmii_b_tx_ctl;
  wire [3:0] rgmii_b_txd;
  wire mdc, phy_a_rst_n, phy_b_rst_n;
  wire mdio;
  wire [7:0] hr_dq;
  wire hr_rwds, hr_cs_n, hr_ck;
  wire ft_clk, ft_txe_n, ft_rxf_n, ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n, ft_rst_n;
  wire [31:0] ft_data;
  wire [3:0] ft_be;

  knn_top dut (
    .clk25, .rst_n,
    .rgmii_a_rx_clk, .rgmii_a_rx_ctl, .rgmii_a_rxd, .rgmii_a_tx_clk, .rgmii_a_tx_ctl, .rgmii_a_txd,
    .rgmii_b_rx_clk, .rgmii_b_rx_ctl, .rgmii_b_rxd, .rgmii_b_tx_clk, .rgmii_b_tx_ctl, .rgmii_b_txd,
    .mdc, .mdio, .phy_a_rst_n, .phy_b_rst_n,
    .hr_dq, .hr_rwds, .hr_cs_n, .hr_ck,
    .ft_clk, .ft_data, .ft_be, .ft_txe_n, .ft_rxf_n, .ft_wr_n, .ft_rd_n, .ft_oe_n, .ft_siwu_n, .ft_rst_n
  );

  // The domain resets are the only nets read from inside the design. They
  // keep their names in the synthesized netlist, so both runs use them.
  wire [5:0] domain_reset = {dut.bridge_reset, dut.hram_reset, dut.search_reset, dut.tx_reset, dut.rx_b_reset,
                             dut.rx_a_reset};
  wire bridge_in_reset = dut.bridge_reset;

  rgmii_phy #(.NAME("phy A"), .MDIO_ADDRESS(5'd1)) phy_a (
    .phy_reset_n(phy_a_rst_n),
    .rx_clk(rgmii_a_rx_clk), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
    .tx_clk(rgmii_a_tx_clk), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd),
    .mdc, .mdio
  );

  rgmii_phy #(.NAME("phy B"), .MDIO_ADDRESS(5'd2)) phy_b (
    .phy_reset_n(phy_b_rst_n),
    .rx_clk(rgmii_b_rx_clk), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd),
    .tx_clk(rgmii_b_tx_clk), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd),
    .mdc, .mdio
  );

  hyperram memory (.dq(hr_dq), .rwds(hr_rwds), .cs_n(hr_cs_n), .ck(hr_ck));

  ft601_host host (
    .ft_clk, .ft_data, .ft_be, .ft_txe_n, .ft_rxf_n, .ft_wr_n, .ft_rd_n, .ft_oe_n, .ft_siwu_n, .ft_rst_n,
    .bridge_in_reset(bridge_in_reset)
  );

  // run log, read back by the harness
  int log_file;
  bit started = 1'b0;

  function automatic int model_errors();
    return phy_a.errors + phy_b.errors + memory.errors + host.errors;
  endfunction

  task automatic log_fail(input string message);
    $fdisplay(log_file, "fail %0.3f %s", $realtime, message);
    $display("%0t FAIL smoke: %s", $time, message);
  endtask

  // pin checks
  int problems = 0;

  task automatic complain(input string message);
    problems++;
    if (problems <= 20)
      $display("%0t FAIL smoke pins: %s", $time, message);
  endtask

  function automatic bit any_x(input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  // each group of pins is checked from the end of its own domain's reset
  bit [5:0] released = 6'h0;
  realtime release_time [6];
  logic [5:0] previous_reset = 6'h3F;

  always @(domain_reset) begin
    for (int domain = 0; domain < 6; domain++) begin
      if (started && domain_reset[domain] === 1'b1 && previous_reset[domain] !== 1'b1)
        $fdisplay(log_file, "event %0d %0d %0.3f", EVENT_RESET_START, domain, $realtime);
      if (started && domain_reset[domain] === 1'b0 && previous_reset[domain] === 1'b1)
        $fdisplay(log_file, "event %0d %0d %0.3f", EVENT_RESET_END, domain, $realtime);
      if (started && domain_reset[domain] === 1'b0 && !released[domain]) begin
        released[domain] = 1'b1;
        release_time[domain] = $realtime;
      end
    end
    previous_reset = domain_reset;
  end

  wire [11:0] transmit_pins = {rgmii_a_tx_clk, rgmii_a_tx_ctl, rgmii_a_txd, rgmii_b_tx_clk, rgmii_b_tx_ctl,
                               rgmii_b_txd};
  wire [2:0] management_pins = {mdc, phy_a_rst_n, phy_b_rst_n};
  wire [1:0] hyperram_control = {hr_cs_n, hr_ck};
  wire [8:0] hyperram_data = {hr_dq, hr_rwds};
  wire [3:0] bridge_control = {ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n};
  wire [35:0] bridge_data = {ft_data, ft_be};

  task automatic check_control(input string group, input logic [63:0] value, input int width);
    string bits;
    bit unknown;
    bits = "";
    unknown = 1'b0;
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, $sformatf("%b", value[i])};
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        unknown = 1'b1;
    end
    if (unknown)
      complain($sformatf("%s unknown: %s", group, bits));
  endtask

  // a value counts once it has settled, so zero-time steps between two
  // drivers or two gates are not reported
  always @(transmit_pins) if (released[TX]) #0.1 check_control("RGMII transmit pins", 64'(transmit_pins), 12);
  always @(management_pins) if (released[SEARCH]) #0.1 check_control("mdc or a PHY reset", 64'(management_pins), 3);
  always @(hyperram_control) if (released[HRAM]) #0.1 check_control("hr_cs_n or hr_ck", 64'(hyperram_control), 2);
  always @(bridge_control) if (released[BRIDGE]) #0.1 check_control("FT601 strobes", 64'(bridge_control), 4);
  always @(ft_rst_n) if (started) #0.1 check_control("ft_rst_n", 64'(ft_rst_n), 1);

  // a pin that is unknown from the release on never changes, so each group is also checked when its window opens
  task automatic check_groups();
    if (released[TX])
      check_control("RGMII transmit pins", 64'(transmit_pins), 12);
    if (released[SEARCH])
      check_control("mdc or a PHY reset", 64'(management_pins), 3);
    if (released[HRAM])
      check_control("hr_cs_n or hr_ck", 64'(hyperram_control), 2);
    if (released[BRIDGE])
      check_control("FT601 strobes", 64'(bridge_control), 4);
    if (started)
      check_control("ft_rst_n", 64'(ft_rst_n), 1);
    if (released[HRAM] && any_x(64'(hyperram_data), 9))
      complain($sformatf("HyperRAM DQ %b RWDS %b unknown", hr_dq, hr_rwds));
    if (released[BRIDGE] && any_x(64'(bridge_data), 36))
      complain($sformatf("ft_data %h ft_be %b unknown", ft_data, ft_be));
    if (released[SEARCH] && mdio === 1'bx)
      complain("mdio unknown");
  endtask

  always @(released) #0.1 check_groups();

  // data buses may float while nobody drives them but are never unknown
  always @(hyperram_data)
    if (released[HRAM])
      #0.1 if (any_x(64'(hyperram_data), 9)) complain($sformatf("HyperRAM DQ %b RWDS %b unknown", hr_dq, hr_rwds));

  always @(bridge_data)
    if (released[BRIDGE])
      #0.1 if (any_x(64'(bridge_data), 36)) complain($sformatf("ft_data %h ft_be %b unknown", ft_data, ft_be));

  always @(mdio)
    if (released[SEARCH])
      #0.1 if (mdio === 1'bx) complain("mdio unknown");

  // Every HyperRAM transaction is checked at each CK edge, where the device
  // samples. The FPGA drives DQ through the command, so Z fails there too.
  int hyperram_transactions = 0;
  longint hyperram_edges = 0;
  int transaction_edge = 0;
  realtime first_transaction = -1.0;

  always @(negedge hr_cs_n)
    if (released[HRAM]) begin
      hyperram_transactions++;
      transaction_edge = 0;
      if (first_transaction < 0) begin
        first_transaction = $realtime;
        $display("%0t note smoke: first HyperRAM transaction, %0.3f us after the HyperRAM reset ended", $time,
                 ($realtime - release_time[HRAM]) / 1000.0);
      end
    end

  always @(hr_ck)
    if (released[HRAM] && hr_cs_n === 1'b0) begin
      transaction_edge++;
      hyperram_edges++;
      if (transaction_edge <= 6 && $isunknown(hr_dq))
        complain($sformatf("HyperRAM command edge %0d of transaction %0d with DQ %b", transaction_edge,
                           hyperram_transactions, hr_dq));
      else if (any_x(64'(hyperram_data), 9))
        complain($sformatf("HyperRAM edge %0d of transaction %0d with DQ %b RWDS %b", transaction_edge,
                           hyperram_transactions, hr_dq, hr_rwds));
    end

  // upstream records, split only so far as the director needs to know what
  // has arrived; the harness judges them from the log
  logic [31:0] record [0:40];
  int record_length = 0;
  int record_position = 0;
  int closings_received = 0;
  int dump_slots = 0;
  int dump_received = 0;
  bit read_is_poll [$];
  logic [31:0] poll_answers [$];

  task automatic take_upstream(input logic [31:0] word);
    $fdisplay(log_file, "upstream %08h %0.3f", word, $realtime);
    if (record_position == 0)
      case (word[31:28])
        4'h1: record_length = 9;
        4'h2: record_length = 8;
        4'h3: record_length = 6;
        4'h4, 4'h5, 4'hF: record_length = 2;
        4'h6: record_length = 1 + 2 * int'(word[20:16]);
        default: record_length = 1;
      endcase
    record[record_position] = word;
    record_position++;
    if (record_position < record_length)
      return;
    record_position = 0;
    case (record[0][31:28])
      4'h2, 4'h3: closings_received++;
      4'h4: begin
        dump_slots = record[0][3:0] == 4'h0 ? int'(record[1][14:0]) + int'(record[1][30:16]) : 0;
        dump_received = 0;
        if (dump_slots == 0)
          closings_received++;
      end
      4'h6: begin
        dump_received += int'(record[0][20:16]);
        if (dump_received >= dump_slots)
          closings_received++;
      end
      4'h5: begin
        closings_received++;
        if (read_is_poll.size() != 0 && read_is_poll.pop_front())
          poll_answers.push_back(record[1]);
      end
      default: ;
    endcase
  endtask

  always @(posedge ft_clk)
    while (host.upstream.size() != 0)
      take_upstream(host.upstream.pop_front());

  // point frames, one queue per port, leaving at least frame_spacing apart
  byte unsigned frame_bytes_a [$];
  byte unsigned frame_bytes_b [$];
  int frame_lengths_a [$];
  int frame_lengths_b [$];
  int frame_options_a [$];
  int frame_options_b [$];
  bit busy_a = 1'b0;
  bit busy_b = 1'b0;
  real frame_spacing = 20000.0;
  int disruptions [2];

  always @(posedge domain_reset[RX_A]) if (phy_a.frame_active) disruptions[0]++;
  always @(posedge domain_reset[RX_B]) if (phy_b.frame_active) disruptions[1]++;

  task automatic send_frames(input int port);
    realtime next_start;
    int length;
    int crc_flip, error_at, gap;
    int disruptions_before;
    next_start = 0;
    forever begin
      while ((port == 0 ? frame_lengths_a.size() : frame_lengths_b.size()) == 0)
        #(100);
      if (port == 0)
        busy_a = 1'b1;
      else
        busy_b = 1'b1;
      if ($realtime < next_start)
        #(next_start - $realtime);
      next_start = $realtime + frame_spacing;
      disruptions_before = disruptions[port];
      if (port == 0) begin
        length = frame_lengths_a.pop_front();
        crc_flip = frame_options_a.pop_front();
        error_at = frame_options_a.pop_front();
        gap = frame_options_a.pop_front();
        phy_a.frame_buffer.delete();
        for (int i = 0; i < length; i++)
          phy_a.frame_buffer.push_back(frame_bytes_a.pop_front());
        phy_a.send_frame(crc_flip, error_at, gap);
      end else begin
        length = frame_lengths_b.pop_front();
        crc_flip = frame_options_b.pop_front();
        error_at = frame_options_b.pop_front();
        gap = frame_options_b.pop_front();
        phy_b.frame_buffer.delete();
        for (int i = 0; i < length; i++)
          phy_b.frame_buffer.push_back(frame_bytes_b.pop_front());
        phy_b.send_frame(crc_flip, error_at, gap);
      end
      $fdisplay(log_file, "frame_done %0d %0d %0.3f", port, disruptions[port] != disruptions_before, $realtime);
      if (port == 0)
        busy_a = frame_lengths_a.size() != 0;
      else
        busy_b = frame_lengths_b.size() != 0;
    end
  endtask

  initial fork
    send_frames(0);
    send_frames(1);
  join_none

  task automatic wait_ports_idle();
    while (frame_lengths_a.size() != 0 || frame_lengths_b.size() != 0 || busy_a || busy_b)
      #(100);
  endtask

  // host access
  int expected_closings = 0;
  real command_timeout = 2000000.0;

  task automatic host_write(input int address, input int value);
    host.send(32'h1000_0000 | (address & 16'hFFFF));
    host.send(value);
  endtask

  task automatic host_read(input int address, output int value);
    realtime deadline;
    $fdisplay(log_file, "note_read %04h", address[15:0]);
    expected_closings++;
    read_is_poll.push_back(1'b1);
    host.send(32'h2000_0000 | (address & 16'hFFFF));
    deadline = $realtime + command_timeout;
    while (poll_answers.size() == 0 && $realtime <= deadline)
      @(posedge ft_clk);
    if (poll_answers.size() == 0) begin
      log_fail($sformatf("no response to a read of 0x%04x", address));
      value = 0;
    end else begin
      value = poll_answers.pop_front();
    end
  endtask

  task automatic poll(input int address, input int mask, input int expected, input real limit, input string what);
    int value;
    realtime deadline;
    deadline = $realtime + limit;
    forever begin
      host_read(address, value);
      if ((value & mask) == (expected & mask))
        return;
      if ($realtime > deadline) begin
        log_fail($sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address,
                           value, expected, mask));
        return;
      end
      #(2000);
    end
  endtask

  task automatic wait_job_space();
    int value;
    realtime deadline;
    deadline = $realtime + 50000000.0;
    forever begin
      host_read(16'h0002, value);
      if (((value >> 1) & 7) < 3)
        return;
      if ($realtime > deadline) begin
        log_fail("job queue never drained");
        return;
      end
      #(5000);
    end
  endtask

  // director
  int script_file;
  string script_path;
  string log_path;
  int code;
  int arguments [8];
  real value;
  int closings;
  int length;
  int byte_value;
  int status_value;
  int fields;

  initial begin
    if (!$value$plusargs("script=%s", script_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("FAIL smoke: +script and +log are required");
      $finish;
    end
    script_file = $fopen(script_path, "r");
    log_file = $fopen(log_path, "w");
    if (script_file == 0 || log_file == 0) begin
      $display("FAIL smoke: cannot open %s or %s", script_path, log_path);
      $finish;
    end

    rst_n = 1'b0;
    #(1000);
    rst_n = 1'b1;
    started = 1'b1;
    for (int domain = 0; domain < 6; domain++)
      if (domain_reset[domain] === 1'b0) begin
        released[domain] = 1'b1;
        release_time[domain] = $realtime;
      end

    forever begin
      fields = $fscanf(script_file, "%d %d %d %d %d %d %d %d %d %f %d %d", code, arguments[0], arguments[1],
                       arguments[2], arguments[3], arguments[4], arguments[5], arguments[6], arguments[7], value,
                       closings, length);
      if (fields != 12) begin
        log_fail("the action script ends without its last action");
        break;
      end
      $fdisplay(log_file, "action %0d", code);
      expected_closings += closings;

      case (code)
        ACTION_END: break;

        ACTION_FRAME: begin
          for (int i = 0; i < length; i++) begin
            fields = $fscanf(script_file, "%h", byte_value);
            if (arguments[0] == 0)
              frame_bytes_a.push_back(byte_value[7:0]);
            else
              frame_bytes_b.push_back(byte_value[7:0]);
          end
          if (arguments[0] == 0) begin
            frame_options_a.push_back(arguments[2]);
            frame_options_a.push_back(arguments[3]);
            frame_options_a.push_back(arguments[4]);
            frame_lengths_a.push_back(length);
          end else begin
            frame_options_b.push_back(arguments[2]);
            frame_options_b.push_back(arguments[3]);
            frame_options_b.push_back(arguments[4]);
            frame_lengths_b.push_back(length);
          end
          if (arguments[5] != 0)
            wait_ports_idle();
        end

        ACTION_WRITE: host_write(arguments[0], arguments[1]);

        ACTION_READ: begin
          read_is_poll.push_back(1'b0);
          host.send(32'h2000_0000 | (arguments[0] & 16'hFFFF));
        end

        ACTION_COMMAND: host.send(arguments[0]);

        // the commit is done once STATUS shows the other search buffer
        ACTION_COMMIT: begin
          realtime deadline;
          int buffer_before;
          wait_ports_idle();
          poll(16'h0025, 32'h7FFF_7FFF, arguments[6] | (arguments[7] << 16), 200000.0, "fill before commit");
          host_read(16'h0002, status_value);
          $fdisplay(log_file, "fill_valid %0d", (status_value >> 6) & 1);
          buffer_before = (status_value >> 7) & 1;
          wait_job_space();
          host_write(16'h0004, 1);
          deadline = $realtime + 60000000.0;
          forever begin
            #(1000);
            host_read(16'h0002, status_value);
            if (((status_value >> 7) & 1) != buffer_before) begin
              $fdisplay(log_file, "event %0d 0 %0.3f", EVENT_COMMIT_DONE, $realtime);
              break;
            end
            if ($realtime > deadline) begin
              log_fail("the commit never completed");
              break;
            end
          end
        end

        ACTION_JOB: begin
          wait_job_space();
          host_write(16'h0004, arguments[0]);
        end

        ACTION_WAIT: #(value);

        ACTION_SYNC: begin
          realtime deadline;
          deadline = $realtime + value;
          while (expected_closings != closings_received && $realtime < deadline)
            #(1000);
          if (expected_closings != closings_received)
            log_fail($sformatf("%0d expected records still missing after %0.0f us",
                               expected_closings - closings_received, value / 1000.0));
        end

        ACTION_HOST_RATE: host.set_rate(value);

        ACTION_PACE: frame_spacing = value;

        ACTION_STALL: host.stall(value);

        ACTION_PORT_IDLE: wait_ports_idle();

        ACTION_READY: begin
          realtime deadline;
          deadline = $realtime + value;
          while ((domain_reset[RX_A] !== 1'b0 || domain_reset[RX_B] !== 1'b0 || domain_reset[BRIDGE] !== 1'b0)
                 && $realtime < deadline)
            #(1000);
          poll(16'h0002, 32'h0000_0700, 32'h0000_0700, value, "ports and HyperRAM ready");
          $display("%0t note smoke: ports and HyperRAM ready", $time);
        end

        ACTION_FILL_WAIT: poll(16'h0025, 32'h7FFF_7FFF, arguments[6] | (arguments[7] << 16), 200000.0,
                               "fill level");

        default: log_fail($sformatf("action %0d is not supported by the smoke director", code));
      endcase
    end

    finish_run();
  end

  // the model errors of the board reset itself are left out, see the docs
  int errors_at_start = 0;
  initial begin
    #(1000);
    errors_at_start = model_errors();
  end

  task automatic finish_run();
    check_groups();
    for (int domain = 0; domain < 6; domain++)
      if (!released[domain])
        complain($sformatf("domain %0d never left reset, so its pins were not checked", domain));
    if (hyperram_transactions == 0)
      complain("no HyperRAM transaction was seen");
    $fdisplay(log_file, "finish %0d", model_errors() - errors_at_start);
    $fclose(log_file);
    $display("%0t note smoke: %0d HyperRAM transactions and %0d CK edges checked, the first at %0.3f us", $time,
             hyperram_transactions, hyperram_edges, first_transaction / 1000.0);
    $display("%0t note smoke: domain resets ended at rx_a %0.3f, rx_b %0.3f, tx %0.3f, search %0.3f, hram %0.3f and bridge %0.3f us",
             $time, release_time[RX_A] / 1000.0, release_time[RX_B] / 1000.0, release_time[TX] / 1000.0,
             release_time[SEARCH] / 1000.0, release_time[HRAM] / 1000.0, release_time[BRIDGE] / 1000.0);
    if (problems == 0)
      $display("PASS smoke pins: no unknown control output or data bus from the end of reset to %0.3f us",
               $realtime / 1000.0);
    else
      $display("FAIL smoke pins: %0d problems", problems);
    $finish;
  endtask

  // a run that never ends fails
  initial begin
    #(`SMOKE_LIMIT_US * 1000.0);
    log_fail($sformatf("simulation time limit of %0d us reached", `SMOKE_LIMIT_US));
    complain("time limit reached");
    finish_run();
  end

endmodule
