`timescale 1ns / 1ps

module tb_top;

  import "DPI-C" function int tb_start(input string scenario, input string options);
  import "DPI-C" function int tb_next_action(output int arguments[8], output real value);
  import "DPI-C" function int tb_frame_byte(input int index);
  import "DPI-C" function void tb_frame_done(input int port, input int lost, input real time_ns);
  import "DPI-C" function void tb_upstream_word(input int word, input real time_ns);
  import "DPI-C" function int tb_take_read(input int address, output int value);
  import "DPI-C" function void tb_note_read(input int address, input int tag);
  import "DPI-C" function void tb_expect_checked_read(input int address, input int expected);
  import "DPI-C" function void tb_transmit_byte(input int port, input int data);
  import "DPI-C" function void tb_transmit_end(input int port, input int good, input real time_ns,
                                               input real start_ns);
  import "DPI-C" function int tb_outstanding();
  import "DPI-C" function int tb_results_received();
  import "DPI-C" function void tb_commit_fill(output int count_a, output int count_b);
  import "DPI-C" function void tb_fill_valid(input int valid);
  import "DPI-C" function void tb_event(input int kind, input int argument, input real time_ns);
  import "DPI-C" function int tb_expected_slot(input int index, output longint word);
  import "DPI-C" function void tb_fail(input string message, input real time_ns);
  import "DPI-C" function void tb_note(input string message, input real time_ns);
  import "DPI-C" function int tb_finish(input int model_errors);
  import "DPI-C" function real tb_oscillator_ppm();
  import "DPI-C" function int tb_record_words(input int record_type);
  import "DPI-C" function int tb_dump_blocks();
  import "DPI-C" function int tb_resyncs();
  import "DPI-C" function int tb_scan_bursts();
  import "DPI-C" function void tb_pass_bound(input int raise_cycle, input int cutoff_cycle, input int census_taken,
                                             input int raise_limit, input int cutoff_limit, input int census_limit,
                                             input real time_ns);

  // action codes shared with the harness
  localparam int ACTION_END = 0;
  localparam int ACTION_FRAME = 1;
  localparam int ACTION_WRITE = 2;
  localparam int ACTION_READ = 3;
  localparam int ACTION_COMMIT = 4;
  localparam int ACTION_JOB = 5;
  localparam int ACTION_WAIT = 6;
  localparam int ACTION_SYNC = 7;
  localparam int ACTION_RESET = 8;
  localparam int ACTION_STOP_CLOCK = 9;
  localparam int ACTION_PPM = 10;
  localparam int ACTION_HOST_RATE = 11;
  localparam int ACTION_STALL = 12;
  localparam int ACTION_COMMAND = 13;
  localparam int ACTION_CHECK_MEMORY = 14;
  localparam int ACTION_PORT_BACK = 15;
  localparam int ACTION_PORT_IDLE = 16;
  localparam int ACTION_READY = 17;
  localparam int ACTION_ARM_RELEASE = 18;
  localparam int ACTION_MDIO = 19;
  localparam int ACTION_FILL_WAIT = 20;
  localparam int ACTION_RELEASE_READ = 21;
  localparam int ACTION_PACE = 22;
  localparam int ACTION_RESET_TWICE = 23;
  localparam int ACTION_WAIT_RECORDS = 24;
  localparam int ACTION_HOST_PAUSE = 25;
  localparam int ACTION_BRIDGE_STOP = 26;
  localparam int ACTION_RESYNC = 27;
  localparam int ACTION_BOARD_RESET = 28;
  localparam int ACTION_MDIO_RESET = 29;

  // trigger codes of a reset or a clock stop
  localparam int TRIGGER_NOW = 0;
  localparam int TRIGGER_PACKET = 1;
  localparam int TRIGGER_RECORDS = 2;
  localparam int TRIGGER_DELAY = 3;
  localparam int TRIGGER_HRAM_WRITE = 4;
  localparam int TRIGGER_WORDS = 5;
  localparam int TRIGGER_JOB_DONE = 6;
  localparam int TRIGGER_BUILD_READ = 7;
  localparam int TRIGGER_REPLY = 8;
  localparam int TRIGGER_CLOCK_EDGE = 9;
  localparam int TRIGGER_END_RECORD = 10;
  localparam int TRIGGER_DUMP_END = 11;
  localparam int TRIGGER_LAST_QUERY = 12;
  localparam int TRIGGER_LOCK = 20;
  localparam int TRIGGER_READ_START = 21;

  // event codes reported to the harness
  localparam int EVENT_RESET_START = 1;
  localparam int EVENT_RESET_END = 2;
  localparam int EVENT_PASS_START = 3;
  localparam int EVENT_HRAM_BUSY_AT_RESET = 4;
  localparam int EVENT_FRAME_AT_RESET = 5;
  localparam int EVENT_JOB_DONE = 7;
  localparam int EVENT_COMMIT_DONE = 8;
  localparam int EVENT_DUMP_DONE = 9;
  localparam int EVENT_BUILD_START = 10;
  localparam int EVENT_RESET_REQUEST = 11;
  localparam int EVENT_FORCED_RESET = 12;
  localparam int EVENT_LAST_QUERY = 13;
  localparam int EVENT_STOP = 14;
  localparam int EVENT_UPSTREAM_EPOCH = 20;
  localparam int EVENT_READ_AT_FALL = 21;
  localparam int EVENT_DUMP_READ_END = 22;
  localparam int EVENT_LOCK_LOSS = 23;
  localparam int EVENT_BOARD_RESET = 24;

  // board
  logic clk25 = 1'b0;
  logic rst_n = 1'b0;

  // The oscillator offset is set at time 0, before the PLLs measure their
  // input, and edges are placed from time 0 so that rounding never adds up.
  real oscillator_ppm = 0.0;
  real oscillator_half = 20.0;
  bit oscillator_set = 1'b0;

  initial begin : oscillator
    longint half_cycles;
    realtime target;
    half_cycles = 0;
    wait (oscillator_set);
    forever begin
      half_cycles++;
      target = half_cycles * oscillator_half;
      if (target > $realtime)
        #(target - $realtime);
      clk25 = ~clk25;
    end
  end

  wire rgmii_a_rx_clk, rgmii_a_rx_ctl;
  wire [3:0] rgmii_a_rxd;
  wire rgmii_a_tx_clk, rgmii_a_tx_ctl;
  wire [3:0] rgmii_a_txd;
  wire rgmii_b_rx_clk, rgmii_b_rx_ctl;
  wire [3:0] rgmii_b_rxd;
  wire rgmii_b_tx_clk, rgmii_b_tx_ctl;
  wire [3:0] rgmii_b_txd;
  wire mdc, phy_a_rst_n, phy_b_rst_n;
  wire phy_mdc;
  tri1 mdio;
  wire [7:0] hr_dq;
  wire hr_rwds, hr_cs_n, hr_ck;
  wire ft_clk, ft_txe_n, ft_rxf_n, ft_wr_n, ft_rd_n, ft_oe_n, ft_siwu_n, ft_rst_n;
  wire [31:0] ft_data;
  wire [3:0] ft_be;

  knn_top dut (.*);

  rgmii_phy #(.NAME("phy A"), .MDIO_ADDRESS(5'd1)) phy_a (
    .phy_reset_n(phy_a_rst_n),
    .rx_clk(rgmii_a_rx_clk), .rx_ctl(rgmii_a_rx_ctl), .rxd(rgmii_a_rxd),
    .tx_clk(rgmii_a_tx_clk), .tx_ctl(rgmii_a_tx_ctl), .txd(rgmii_a_txd),
    .mdc(phy_mdc), .mdio
  );

  rgmii_phy #(.NAME("phy B"), .MDIO_ADDRESS(5'd2)) phy_b (
    .phy_reset_n(phy_b_rst_n),
    .rx_clk(rgmii_b_rx_clk), .rx_ctl(rgmii_b_rx_ctl), .rxd(rgmii_b_rxd),
    .tx_clk(rgmii_b_tx_clk), .tx_ctl(rgmii_b_tx_ctl), .txd(rgmii_b_txd),
    .mdc(phy_mdc), .mdio
  );

  hyperram memory (.dq(hr_dq), .rwds(hr_rwds), .cs_n(hr_cs_n), .ck(hr_ck));

  ft601_host host (
    .ft_clk, .ft_data, .ft_be, .ft_txe_n, .ft_rxf_n, .ft_wr_n, .ft_rd_n, .ft_oe_n, .ft_siwu_n, .ft_rst_n,
    .bridge_in_reset(dut.bridge_reset)
  );

  // domain resets, watched from inside the design
  wire [5:0] domain_reset = {dut.bridge_reset, dut.hram_reset, dut.search_reset, dut.tx_reset, dut.rx_b_reset,
                             dut.rx_a_reset};
  logic [5:0] previous_reset = 6'h3F;
  bit started = 1'b0;
  int upstream_in_record = 0;

  // reset times, and the latency of the last RESET_CONTROL write that started a reset
  realtime reset_started [6] = '{default: -1.0};
  realtime reset_write_time [6] = '{default: -1.0};
  typedef struct {
    int domain;
    realtime at;
  } release_t;
  release_t reset_releases [$];
  realtime write_latency = -1.0;
  realtime latency_write_time = -1.0;

  // where an aimed reset must land
  int hram_aim = 0;
  int reply_aim = -1;
  bit release_access_due = 1'b0;
  int builds_started = 0;
  int reads_at_build_start = 0;

  // a planted fault of the testbench's own monitors, named by +plant
  string plant = "";

  bit mdc_high_short = 1'b0;
  bit mdc_low_short = 1'b0;
  bit mdio_data_high = 1'b0;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    mdc_high_short = plant == "mdc_high_short";
    mdc_low_short = plant == "mdc_low_short";
    mdio_data_high = plant == "mdio_data_high";
  end

  // MDC at the PHYs
  // The faults keep every rising edge of mdc and move its falling edge to one
  // search cycle after the rise (mdc_high_short) or one search cycle before the
  // next rise (mdc_low_short). MDC repeats every 32 search cycles, so the level
  // 31 cycles back is that of the next cycle.
  logic [31:0] mdc_history = '0;

  always @(posedge dut.search_clock)
    mdc_history <= {mdc_history[30:0], mdc};

  assign phy_mdc = mdc_high_short ? mdc && !mdc_history[0]
                 : mdc_low_short ? mdc || !mdc_history[30]
                 : mdc;

  // search cycles for which the host stops reading at the last query of a pass
  int host_pause_cycles = 0;
  realtime last_query_time = -1.0;
  int last_queries_seen = 0;

  // search clock period, measured
  realtime search_rise = -1.0;
  real search_period = 40.0 / 3.0;

  always @(posedge dut.search_clock) begin
    if (search_rise >= 0.0)
      search_period = $realtime - search_rise;
    search_rise = $realtime;
  end

  // the command words that the bridge reads while the parser waits for a search reset to end
  longint search_write_words = -1;

  function automatic void note_held_commands();
    tb_note($sformatf("%0d command words read from a RESET_CONTROL write of the search bit to the end of its reset",
                      host.downstream_count - search_write_words), $realtime);
    search_write_words = -1;
  endfunction

  function automatic string hram_place();
    if (!memory.selected)
      return "between transactions";
    if (!memory.is_read)
      return $sformatf("in a write burst after %0d data bytes", memory.data_bytes);
    return $sformatf("in a read burst after %0d data bytes", memory.data_bytes);
  endfunction

  function automatic void check_hram_landing();
    int build_reads;
    int build_bursts;
    build_reads = memory.reads - reads_at_build_start;
    build_bursts = 2 * tb_scan_bursts();
    if (hram_aim == 1) begin
      if (memory.selected && memory.is_read && memory.usable && memory.data_bytes > 0)
        tb_note($sformatf("HyperRAM reset in read burst %0d of the build after %0d data bytes", build_reads,
                          memory.data_bytes), $realtime);
      else
        tb_fail($sformatf("the HyperRAM reset aimed inside a read burst of the build came %s", hram_place()),
                $realtime);
    end else if (hram_aim == 2) begin
      if (!memory.selected && memory.last_was_read && build_reads >= 1 && build_reads < build_bursts)
        tb_note($sformatf("HyperRAM reset %0.1f ns after read burst %0d of the build, %0d bursts to go",
                          $realtime - memory.deselect_time, build_reads, build_bursts - build_reads), $realtime);
      else
        tb_fail($sformatf("the HyperRAM reset aimed between read bursts %0d and %0d of the build came %s",
                          build_reads, build_reads + 1, hram_place()), $realtime);
    end
    if (hram_aim != 0)
      release_access_due = 1'b1;
    hram_aim = 0;
  endfunction

  // The read waiting at the release must not reach the pins before the
  // controller accepts transfers again, 16 HyperRAM clocks after the release,
  // and is then delayed only by the ready flag crossing to the search domain
  // and the request crossing back, which 32 clocks more cover.
  task automatic check_release_access();
    realtime release_time;
    realtime fall;
    real clocks;
    bit seen;
    release_time = $realtime;
    seen = 1'b0;
    if (dut.dump_active !== 1'b1) begin
      tb_fail("no HyperRAM access was waiting when the HyperRAM reset ended", $realtime);
      return;
    end
    fork
      begin
        @(negedge hr_cs_n);
        fall = $realtime;
        seen = 1'b1;
      end
    join_none
    for (int i = 0; i < 100 && !seen; i++)
      #(10.0);
    if (!seen) begin
      tb_fail("the HyperRAM access due at the release did not start within 1 us", $realtime);
      return;
    end
    clocks = (fall - release_time) / (10.0 / (1.0 + oscillator_ppm * 1.0e-6));
    if (clocks < 15.99 || clocks > 48.01)
      tb_fail($sformatf("the HyperRAM access due at the release started %0.1f HyperRAM clocks after it, not 16 to 48",
                        clocks), $realtime);
    else
      tb_note($sformatf("the HyperRAM access due at the release started %0.1f HyperRAM clocks after it", clocks),
              fall);
  endtask

  function automatic void check_reply_cut();
    bit sending;
    if (reply_aim < 0)
      return;
    sending = reply_aim == 0 ? phy_a.in_frame : phy_b.in_frame;
    if (sending)
      tb_note($sformatf("transmit reset %0d bytes into the reply on port %s",
                        reply_aim == 0 ? phy_a.received.size() : phy_b.received.size(), reply_aim == 0 ? "A" : "B"),
              $realtime);
    else
      tb_fail($sformatf("the transmit reset aimed at a reply came while port %s sent nothing",
                        reply_aim == 0 ? "A" : "B"), $realtime);
    reply_aim = -1;
  endfunction

  // the read data of MDIO_STATUS, that of the last read and 0 after power-up and every search reset
  int mdio_read_data = 0;

  always @(domain_reset) begin
    for (int domain = 0; domain < 6; domain++) begin
      if (started && domain_reset[domain] === 1'b1 && previous_reset[domain] !== 1'b1) begin
        reset_started[domain] = $realtime;
        if (reset_write_time[domain] >= 0.0) begin
          write_latency = $realtime - reset_write_time[domain];
          latency_write_time = reset_write_time[domain];
          reset_write_time[domain] = -1.0;
        end
        if (domain == 2)
          check_reply_cut();
        if (domain == 3)
          mdio_read_data = 0;
        if (domain == 4)
          check_hram_landing();
        tb_event(EVENT_RESET_START, domain, $realtime);
        if (domain == 0)
          tb_event(EVENT_FRAME_AT_RESET, phy_a.frame_active ? phy_a.frame_byte : -1, $realtime);
        if (domain == 1)
          tb_event(EVENT_FRAME_AT_RESET, phy_b.frame_active ? phy_b.frame_byte : -1, $realtime);
        if (domain == 4)
          tb_event(EVENT_HRAM_BUSY_AT_RESET, memory.selected ? memory.data_bytes : -1, $realtime);
      end
      if (started && domain_reset[domain] === 1'b0 && previous_reset[domain] === 1'b1) begin
        reset_releases.push_back('{domain, $realtime});
        if (domain == 3 && search_write_words >= 0)
          note_held_commands();
        tb_event(EVENT_RESET_END, domain, $realtime);
        if (domain == 4 && release_access_due) begin
          release_access_due = 1'b0;
          fork
            check_release_access();
          join_none
        end
      end
    end
    previous_reset = domain_reset;
  end

  always @(posedge dut.hram_reset)
    if (memory.selected)
      memory.cut_short = 1'b1;

  always @(posedge dut.search_clock)
    if (started && dut.pass_start === 1'b1)
      tb_event(EVENT_PASS_START, 0, $realtime);

  // Pass time bound, watched from the pass start with M = T' + 18 (N - P). T is the pass cycle of end-of-pass
  // word 5, 0 in the cycle after pass_start, and P counts the record_taken pulses of the cycles before. T'
  // leaves out the cycles in which the packer waits for FIFO room while the virtual drain, a host taking a
  // record for 18 cycles from its record_taken pulse, has nothing left. A switch must rise BOUND_DELAY cycles
  // after the first cycle of the pass phase in which M reaches its limit, never earlier, and stay high until
  // the job ends. The census may take a query up to BOUND_DELAY cycles past CENSUS_LIMIT from its start.
  localparam int BOUND_DELAY = 1;
  localparam int DRAIN_CYCLES = 18;
  localparam int BOUND_TOP = 20'hFFFFF;

  bit bound_pass = 1'b0;
  bit bound_phase = 1'b0;
  longint bound_m;
  int drain_queue;
  int drain_timer;
  bit drain_taken;
  int bound_t;
  int bound_taken;
  int bound_limits [3];
  int switch_due [2];
  int switch_seen [2];
  bit switch_fell [2];
  int census_taken;
  int census_start;
  bit census_late;
  bit switch_outside = 1'b0;
  string switch_names [2] = '{"pass_raise", "pass_cutoff"};

  function automatic void end_bound_watch();
    if (plant != "bound_unreported" && plant != "bound_unwatched")
      tb_pass_bound(switch_seen[0] < 0 ? 0 : switch_seen[0] > BOUND_TOP ? BOUND_TOP : switch_seen[0],
                    switch_seen[1] < 0 ? 0 : switch_seen[1] > BOUND_TOP ? BOUND_TOP : switch_seen[1],
                    plant == "census_count" ? census_taken + 1 : census_taken,
                    plant == "limit_read" ? bound_limits[0] + 1 : bound_limits[0], bound_limits[1], bound_limits[2],
                    $realtime);
    bound_pass = 1'b0;
    bound_phase = 1'b0;
  endfunction

  // The last query of a pass is taken by the front outside the census. Its pass cycle is that of end-of-pass
  // word 16, and the host can pause its reads from it.
  task automatic last_query();
    realtime seen;
    seen = plant == "q_early" ? $realtime - 1.0e6 : $realtime;
    if (!bound_pass) begin
      tb_fail("the front took a last query outside a pass", $realtime);
      if (plant == "q_outside")
        tb_event(EVENT_LAST_QUERY, 0, seen);
      return;
    end
    last_query_time = $realtime;
    last_queries_seen++;
    if (plant != "q_lost")
      tb_event(EVENT_LAST_QUERY, plant == "q_cycle" ? bound_t + 1 : bound_t, seen);
    if (plant == "q_twice")
      tb_event(EVENT_LAST_QUERY, bound_t, seen);
    if (host_pause_cycles > 0) begin
      host.stall(host_pause_cycles * search_period);
      tb_note($sformatf("the host pauses its reads for %0d search cycles from the last query",
                        host_pause_cycles), $realtime);
    end
  endtask

  // stops of the tail bound
  // A stop decided while the stream has issued some but not all words of its current bucket is one in
  // mid-bucket. A stopped batch is still ending until its end word has been sent and the collector has read
  // the last of its lanes, which the stream's held cause tells apart from a later batch's.
  localparam logic [1:0] CAUSE_STOP = 2'd3;

  bit stop_ending [knn_pkg::STREAMS];

  function automatic void stop_seen(input int stream, input int words_in_bucket, input bit last_word,
                                    input bit streaming, input int words_left);
    bit middle;
    string place;
    middle = streaming && words_in_bucket > 0 && !last_word;
    if (plant == "stop_edge")
      middle = 1'b0;
    place = "";
    if (middle)
      place = " (mid-bucket)";
    tb_note($sformatf("stream %0d stopped its batch at pass cycle %0d, %0d words into its bucket%s, %0d words left",
                      stream, bound_t, words_in_bucket, place, words_left), $realtime);
    tb_event(EVENT_STOP, middle ? 1 : 0, $realtime);
  endfunction

  for (genvar stream = 0; stream < knn_pkg::STREAMS; stream++) begin : stop_watch
    int words_in_bucket = 0;

    always @(posedge dut.search_clock) begin
      if (!started || dut.search_reset !== 1'b0) begin
        words_in_bucket = 0;
      end else begin
        if (dut.back.streams[stream].streamer.stop_due === 1'b1)
          stop_seen(stream, words_in_bucket, dut.back.streams[stream].streamer.current_last === 1'b1,
                    dut.back.streams[stream].streamer.current_valid === 1'b1,
                    int'(dut.back.streams[stream].streamer.remaining_words));
        stop_ending[stream] = dut.back.streams[stream].streamer.batch_stopped === 1'b1
                              || dut.back.batch_cause[stream] === CAUSE_STOP
                                 && (dut.back.streams[stream].streamer.end_in_flight === 1'b1
                                     || dut.back.lane_shadow_valid[stream] != '0);
        if (dut.back.streams[stream].streamer.next_to_current === 1'b1)
          words_in_bucket = 0;
        else if (dut.back.streams[stream].streamer.point_slot === 1'b1)
          words_in_bucket++;
      end
    end
  end

  // the switch levels as the watch sees them, where a planted fault can change them
  logic raise_before = 1'b0;

  function automatic logic seen_raise();
    logic level;
    level = dut.front.pass_raise;
    if (plant == "raise_in_census" && !bound_phase)
      level = 1'b1;
    if (plant == "raise_early" && bound_phase)
      level = 1'b1;
    if (plant == "raise_late")
      level = raise_before;
    raise_before = dut.front.pass_raise;
    return level;
  endfunction

  function automatic void watch_switch(input int which, input logic level);
    if (level === 1'b1 && switch_seen[which] < 0) begin
      switch_seen[which] = bound_t;
      tb_note($sformatf("%s rose at pass cycle %0d with M at %0d after %0d records taken", switch_names[which],
                        bound_t, bound_m, bound_taken), $realtime);
      if (!bound_phase)
        tb_fail($sformatf("%s rose at pass cycle %0d, before the pass phase", switch_names[which], bound_t),
                $realtime);
      else if (switch_due[which] < 0 || bound_t < switch_due[which])
        tb_fail($sformatf("%s rose at pass cycle %0d, before M reached its limit of %0d (M is %0d)",
                          switch_names[which], bound_t, bound_limits[which], bound_m), $realtime);
      else if (bound_t > switch_due[which])
        tb_fail($sformatf("%s rose at pass cycle %0d, %0d cycles late", switch_names[which], bound_t,
                          bound_t - switch_due[which]), $realtime);
    end else if (level !== 1'b1 && switch_seen[which] >= 0 && !switch_fell[which]
                 && dut.front.state != dut.front.FINISH) begin
      tb_fail($sformatf("%s fell at pass cycle %0d, before the job ended", switch_names[which], bound_t), $realtime);
      switch_fell[which] = 1'b1;
    end else if (level !== 1'b1 && switch_due[which] >= 0 && bound_t == switch_due[which]) begin
      tb_fail($sformatf("%s is still low at pass cycle %0d, %0d cycle after M reached its limit of %0d",
                        switch_names[which], bound_t, BOUND_DELAY, bound_limits[which]), $realtime);
    end
  endfunction

  // the job's end is reported here, after the switch cycles of a pass
  always @(posedge dut.search_clock) begin
    if (!started || dut.search_reset !== 1'b0) begin
      bound_pass = 1'b0;
      bound_phase = 1'b0;
    end else if (dut.job_done === 1'b1) begin
      if (bound_pass || plant == "bound_on_build")
        end_bound_watch();
      tb_event(EVENT_JOB_DONE, int'(dut.job_status), $realtime);
    end else begin
      if (bound_pass) begin
        if (dut.front.state == dut.front.PASS_START)
          bound_phase = 1'b1;
        if (dut.front.state == dut.front.CENSUS_START)
          census_start = bound_t;
        for (int which = 0; which < 2; which++)
          if (bound_phase && switch_due[which] < 0 && bound_m >= bound_limits[which])
            switch_due[which] = bound_t + BOUND_DELAY;
        watch_switch(0, seen_raise());
        watch_switch(1, dut.front.pass_cutoff);
        if (dut.front.query_entering === 1'b1 && dut.front.census_mode === 1'b1) begin
          census_taken++;
          if (bound_t - census_start > (plant == "census_late" ? 0 : bound_limits[2]) + BOUND_DELAY
              && !census_late) begin
            census_late = 1'b1;
            tb_fail($sformatf("the census took a query %0d cycles after it started, past its limit of %0d",
                              bound_t - census_start, bound_limits[2]), $realtime);
          end
        end
        if (dut.front.query_entering === 1'b1 && dut.front.read_last === 1'b1 && dut.front.census_mode === 1'b0)
          last_query();
        drain_taken = dut.host.record_taken === 1'b1;
        if (drain_taken) begin
          bound_m -= DRAIN_CYCLES;
          bound_taken++;
        end
        if (!(dut.host.packer_waiting === 1'b1 && drain_queue == 0 && !drain_taken))
          bound_m++;
        if (bound_m > BOUND_TOP)
          bound_m = BOUND_TOP;
        if (drain_queue == 0) begin
          drain_timer = drain_taken ? 1 : 0;
        end else if (drain_timer == DRAIN_CYCLES - 1) begin
          drain_queue--;
          drain_timer = 0;
        end else begin
          drain_timer++;
        end
        drain_queue += drain_taken ? 1 : 0;
        bound_t++;
      end else if ((dut.front.pass_raise !== 1'b0 || dut.front.pass_cutoff !== 1'b0 || plant == "cutoff_outside")
                   && !switch_outside) begin
        switch_outside = 1'b1;
        tb_fail("pass_raise or pass_cutoff is high outside a pass", $realtime);
      end else if (dut.front.query_entering === 1'b1 && dut.front.read_last === 1'b1
                   && dut.front.census_mode === 1'b0) begin
        last_query();
      end
    end

    if (started && dut.search_reset === 1'b0 && dut.pass_start === 1'b1) begin
      bound_pass = 1'b1;
      bound_phase = 1'b0;
      bound_t = 0;
      bound_taken = 0;
      drain_queue = 0;
      drain_timer = 0;
      bound_m = DRAIN_CYCLES * (longint'(dut.front.scan_status.search_count_a)
                                + longint'(dut.front.scan_status.search_count_b));
      bound_limits = '{int'(dut.front.pass_parameters.raise_limit), int'(dut.front.pass_parameters.cutoff_limit),
                       int'(dut.front.pass_parameters.census_limit)};
      switch_due = '{-1, -1};
      switch_seen = '{-1, -1};
      switch_fell = '{1'b0, 1'b0};
      census_taken = 0;
      census_start = 0;
      census_late = 1'b0;
      switch_outside = 1'b0;
      raise_before = 1'b0;
    end
  end

  always @(posedge dut.search_clock)
    if (started && dut.build_start === 1'b1) begin
      if (plant == "q_outside")
        last_query();
      builds_started++;
      reads_at_build_start = memory.reads;
      tb_event(EVENT_BUILD_START, 0, $realtime);
    end

  int commits_done = 0;

  always @(posedge dut.search_clock)
    if (started && dut.commit_done === 1'b1) begin
      commits_done++;
      tb_event(EVENT_COMMIT_DONE, 0, $realtime);
    end

  always @(negedge dut.dump_active)
    if (started)
      tb_event(EVENT_DUMP_DONE, 0, $realtime);

  // upstream words go to the harness as they arrive
  int end_record_words = 0;
  int result_record_words = 0;
  int dump_blocks_seen = 0;
  longint forwarded_words = 0;

  int upstream_epoch = 0;

  initial
    forever begin
      wait (host.upstream.size() != 0);
      if (host.upstream_epochs[0] != upstream_epoch) begin
        upstream_epoch = host.upstream_epochs[0];
        tb_event(EVENT_UPSTREAM_EPOCH, upstream_epoch, $realtime);
      end
      void'(host.upstream_epochs.pop_front());
      tb_upstream_word(host.upstream.pop_front(), $realtime);
      end_record_words = tb_record_words(2);
      result_record_words = tb_record_words(1);
      dump_blocks_seen = tb_dump_blocks();
      forwarded_words++;
    end

  // frames transmitted by the design go to the harness
  task automatic forward_transmitted(input int port);
    int length;
    bit good;
    realtime start;
    if (port == 0) begin
      length = phy_a.received_lengths.pop_front();
      good = phy_a.received_good.pop_front();
      start = phy_a.received_starts.pop_front();
      for (int i = 0; i < length; i++)
        tb_transmit_byte(port, phy_a.received_bytes.pop_front());
    end else begin
      length = phy_b.received_lengths.pop_front();
      good = phy_b.received_good.pop_front();
      start = phy_b.received_starts.pop_front();
      for (int i = 0; i < length; i++)
        tb_transmit_byte(port, phy_b.received_bytes.pop_front());
    end
    tb_transmit_end(port, good, $realtime, start);
  endtask

  // from the start of the last frame sent to a port to the start of the next frame it transmits
  realtime reply_delay [2] = '{-1.0, -1.0};

  always @(phy_a.transmit_start) reply_delay[0] = phy_a.transmit_start - phy_a.frame_start;
  always @(phy_b.transmit_start) reply_delay[1] = phy_b.transmit_start - phy_b.frame_start;

  initial
    forever begin
      wait (phy_a.received_lengths.size() != 0 || phy_b.received_lengths.size() != 0);
      if (phy_a.received_lengths.size() != 0)
        forward_transmitted(0);
      if (phy_b.received_lengths.size() != 0)
        forward_transmitted(1);
    end

  // frames wait in one queue per port and leave back to back
  typedef struct {
    byte unsigned bytes[$];
    int crc_flip;
    int error_at;
    int gap;
  } frame_t;

  frame_t port_frames [2][$];
  bit port_busy [2];
  bit start_at_release [2];

  // frames of one port start at least this far apart, so that the point FIFOs never overflow
  real frame_spacing = 20000.0;

  task automatic port_sender(input int port);
    frame_t frame;
    bit lost;
    int losses_before;
    realtime next_start;
    next_start = 0;
    forever begin
      wait (port_frames[port].size() != 0);
      port_busy[port] = 1'b1;
      frame = port_frames[port].pop_front();
      // the frame starts with the first receive clock edge after the domain leaves reset
      if (start_at_release[port]) begin
        wait (domain_reset[port] === 1'b1);
        wait (domain_reset[port] === 1'b0);
        start_at_release[port] = 1'b0;
      end
      if ($realtime < next_start)
        #(next_start - $realtime);
      next_start = $realtime + frame_spacing;
      losses_before = port_disruptions[port];
      if (port == 0) begin
        phy_a.frame_buffer = frame.bytes;
        phy_a.send_frame(frame.crc_flip, frame.error_at, frame.gap);
      end else begin
        phy_b.frame_buffer = frame.bytes;
        phy_b.send_frame(frame.crc_flip, frame.error_at, frame.gap);
      end
      lost = port_disruptions[port] != losses_before;
      tb_frame_done(port, lost, $realtime);
      port_busy[port] = port_frames[port].size() != 0;
    end
  endtask

  // a reset of the receive domain or a stopped clock during a frame loses it
  int port_disruptions [2];

  always @(posedge dut.rx_a_reset) if (phy_a.frame_active) port_disruptions[0]++;
  always @(posedge dut.rx_b_reset) if (phy_b.frame_active) port_disruptions[1]++;
  always @(posedge phy_a.clock_stopped) if (phy_a.frame_active) port_disruptions[0]++;
  always @(posedge phy_b.clock_stopped) if (phy_b.frame_active) port_disruptions[1]++;

  initial fork
    port_sender(0);
    port_sender(1);
  join_none

  // host access
  real command_timeout = 2000000.0;

  task automatic host_write(input int address, input int value);
    host.send(32'h1000_0000 | (address & 16'hFFFF));
    host.send(value);
  endtask

  // a read lost to a bridge reset is sent again
  task automatic host_read(input int address, output int value);
    realtime deadline;
    int answer;
    tb_note_read(address, 1);
    host.send(32'h2000_0000 | (address & 16'hFFFF));
    deadline = $realtime + command_timeout;
    forever begin
      answer = tb_take_read(address, value);
      if (answer == 1)
        return;
      if (answer == 2) begin
        tb_note_read(address, 1);
        host.send(32'h2000_0000 | (address & 16'hFFFF));
      end
      @(posedge ft_clk);
      if ($realtime > deadline) begin
        tb_fail($sformatf("no response to a read of 0x%04x", address), $realtime);
        value = 0;
        return;
      end
    end
  endtask

  task automatic wait_ports_idle();
    wait (port_frames[0].size() == 0 && port_frames[1].size() == 0 && !port_busy[0] && !port_busy[1]);
  endtask

  // polls a register until its masked value matches
  task automatic poll(input int address, input int mask, input int expected, input real limit, input string what,
                      output bit ok);
    int value;
    realtime deadline;
    deadline = $realtime + limit;
    ok = 1'b0;
    forever begin
      host_read(address, value);
      if ((value & mask) == (expected & mask)) begin
        ok = 1'b1;
        return;
      end
      if ($realtime > deadline) begin
        tb_fail($sformatf("%s: register 0x%04x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, address,
                          value, expected, mask), $realtime);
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
      last_status = value;
      if (((value >> 1) & 7) < 3)
        return;
      if ($realtime > deadline) begin
        tb_fail("job queue never drained", $realtime);
        return;
      end
      #(5000);
    end
  endtask

  task automatic pulse_reset(input int domain);
    write_reset_mask(1 << domain);
  endtask

  // the bridge offers no word from the answer to a write of its bit until that reset starts
  task automatic write_reset_mask(input int mask);
    for (int domain = 0; domain < 6; domain++)
      if (mask[domain]) begin
        tb_event(EVENT_RESET_REQUEST, domain, $realtime);
        reset_write_time[domain] = $realtime;
      end
    if (mask[5])
      host.expect_quiet();
    if (mask[3])
      search_write_words = host.downstream_count + host.pending_commands();
    host_write(16'h0003, mask);
  endtask

  // Every clock here repeats its phases every 40 ns unless a ppm is set, so a
  // write sent a whole number of 40 ns after the measured one takes exactly
  // as long, as long as the bridge has no other command.
  function automatic realtime aligned_send(input realtime landing);
    real steps;
    steps = $floor((landing - write_latency - latency_write_time) / 40.0 + 0.5);
    return latency_write_time + 40.0 * steps;
  endfunction

  // on the build's own read bursts, inside one or in the gap between two
  task automatic aim_build_read(input int burst, input bit between);
    int builds_before;
    int ahead;
    realtime previous_rise;
    realtime rise;
    realtime send;
    builds_before = builds_started;
    if (between && write_latency < 0.0) begin
      tb_fail("a HyperRAM reset between read bursts needs an earlier RESET_CONTROL write to time it", $realtime);
      return;
    end
    wait (builds_started > builds_before);
    wait (memory.reads - reads_at_build_start >= burst);
    if (!between) begin
      @(negedge hr_cs_n);
      hram_aim = 1;
    end else begin
      @(posedge hr_cs_n);
      previous_rise = $realtime;
      @(posedge hr_cs_n);
      rise = $realtime;
      ahead = 1;
      do begin
        send = aligned_send(rise + ahead * (rise - previous_rise) + 20.0);
        ahead++;
      end while (send < $realtime);
      #(send - $realtime);
      hram_aim = 2;
    end
    pulse_reset(4);
    hold_hram_reset();
  endtask

  // The dump queued behind the cut build starts only after the build record
  // has left at one word every second bridge clock, which is about when a
  // single pulse ends. A second write sent as the reset starts holds the
  // domain for one write latency more, so the dump's read waits at the release.
  task automatic hold_hram_reset();
    // the first write's latency is taken at the reset start, before a second write may replace its time
    wait (reset_write_time[4] < 0.0);
    write_reset_mask(1 << 4);

    // the domain is already in reset, so this write starts no reset and gives no latency
    reset_write_time[4] = -1.0;
    @(posedge dut.search_clock iff dut.reset_request[4] === 1'b1);
    if (dut.resets.software_reset[4] !== 1'b1)
      tb_fail("the second HyperRAM reset write reached the reset controller after the first pulse had ended",
              $realtime);
    else
      tb_note("the second HyperRAM reset write reached the reset controller during the first pulse", $realtime);
  endtask

  // the middle of the reply to the next frame the port receives, a 72-byte frame of 576 ns
  task automatic aim_reply(input int port);
    int sent_before;
    realtime send;
    if (write_latency < 0.0 || reply_delay[port] < 0.0) begin
      tb_fail("a transmit reset aimed at a reply needs an earlier RESET_CONTROL write and reply to time it",
              $realtime);
      return;
    end
    sent_before = port == 0 ? phy_a.frames_sent : phy_b.frames_sent;
    wait ((port == 0 ? phy_a.frames_sent : phy_b.frames_sent) > sent_before);
    send = (port == 0 ? phy_a.frame_start : phy_b.frame_start) + reply_delay[port] + 288.0 - write_latency;
    if (send < $realtime) begin
      tb_fail("the transmit reset cannot reach the middle of the reply", $realtime);
      return;
    end
    #(send - $realtime);
    reply_aim = port;
    pulse_reset(2);
  endtask

  // A HyperRAM reset forced on its synchronizer at a chosen time before the
  // rising edge of hram_clk_90 in the middle of a read burst, because the
  // reset controller can only start it on a search clock edge.
  task automatic force_hram_reset(input int offset_ps);
    realtime rise;
    realtime period;
    wait (memory.selected && memory.is_read && memory.usable && memory.data_bytes >= 16);
    @(posedge dut.hram_clock_90);
    rise = $realtime;
    @(posedge dut.hram_clock_90);
    period = $realtime - rise;
    #(period - offset_ps / 1000.0);
    tb_event(EVENT_FORCED_RESET, offset_ps, $realtime);
    force dut.hram_reset_sync.chain = 3'b111;
    #(64.0 * search_period);
    release dut.hram_reset_sync.chain;
  endtask

  // the chip holds off upstream words from a given point until the search reset is over
  task automatic hold_for_search_reset();
    host.hold_upstream(1'b1);
    pulse_reset(3);
    wait (domain_reset[3] === 1'b1);
    wait (domain_reset[3] === 1'b0);
    #(2000.0);
    host.hold_upstream(1'b0);
  endtask

  task automatic aim_end_record(input int words);
    wait (end_record_words >= words);
    hold_for_search_reset();
  endtask

  task automatic aim_dump_end(input int blocks);
    wait (dump_blocks_seen >= blocks);
    host.hold_upstream(1'b1);
    wait (dut.dump_active === 1'b0);
    hold_for_search_reset();
  endtask

  // a search reset that many search cycles after the next last query, within the 40 ns pattern of the clocks,
  // and while a stopped batch is still ending when the scenario asks for it
  task automatic aim_last_query(input int cycles, input bit stopping);
    int seen_before;
    realtime send;
    real landed;
    int ending;
    if (write_latency < 0.0) begin
      tb_fail("a search reset aimed from the last query needs an earlier RESET_CONTROL write to time it", $realtime);
      return;
    end
    seen_before = last_queries_seen;
    wait (last_queries_seen > seen_before);
    send = aligned_send(last_query_time + (plant == "aim_late" ? cycles + 10 : cycles) * search_period);
    if (send < $realtime) begin
      tb_fail($sformatf("the search reset cannot reach %0d cycles after the last query", cycles), $realtime);
      return;
    end
    #(send - $realtime);
    pulse_reset(3);
    wait (domain_reset[3] === 1'b1);
    landed = ($realtime - last_query_time) / search_period;
    if (landed < cycles - 3.0 || landed > cycles + 3.0)
      tb_fail($sformatf("the search reset aimed %0d cycles after the last query came %0.1f cycles after it", cycles,
                        landed), $realtime);
    else
      tb_note($sformatf("search reset %0.1f search cycles after the last query", landed), $realtime);

    ending = 0;
    for (int stream = 0; stream < knn_pkg::STREAMS; stream++)
      if (stop_ending[stream] && plant != "stop_ended")
        ending++;
    if (stopping && ending == 0)
      tb_fail($sformatf("the search reset %0.1f cycles after the last query came while no stopped batch was ending",
                        landed), $realtime);
    else if (stopping)
      tb_note($sformatf("the search reset came while %0d stopped batches were ending", ending), $realtime);
  endtask

  // PLL C losing lock, forced on its lock output at a point of the upstream traffic, because only a lock loss
  // or a lost ft_clk starts a bridge reset with a word on the pins. The PLL's clocks keep running.
  localparam int LOCK_REFUSAL = 0;
  localparam int LOCK_WORD = 1;
  localparam int LOCK_END_RECORD = 2;
  localparam int END_RECORD_WORDS = 17;
  localparam int LOCK_EDGE = 3;
  localparam real LOCK_LOST_TIME = 1000.0;

  task automatic lose_bridge_lock(input int kind, input int value, input int words);
    longint count;
    realtime next_edge;
    count = host.upstream_count;
    wait (host.upstream_count >= count + words);
    case (kind)
      LOCK_REFUSAL: begin
        count = host.refused_words;
        wait (host.refused_words > count);
        #(2.0);
      end
      LOCK_WORD: begin
        do
          @(host.upstream_count);
        while (host.last_taken !== value);
        #(2.0);
      end
      LOCK_END_RECORD: begin
        wait (end_record_words == END_RECORD_WORDS - 1);
        @(host.upstream_count);
        #(1.0);
      end
      default: begin
        // The strobe of an offer that the chip will take rises at its pins value ps before its edge. The
        // bridge edge lags the chip's by about 1 ns here and the model's input delay is 3 ns, so the strobe
        // for the next edge is at the chip's pins 5 ns after an edge.
        forever begin
          @(posedge host.chip_clock);
          next_edge = $realtime + host.period;
          #(5.0);
          if (host.wr_n_seen === 1'b0 && host.ft_txe_n === 1'b0 && dut.bridge_reset === 1'b0)
            break;
        end
        count = host.window_offers;
        #(next_edge - host.input_delay - value / 1000.0 - $realtime);
      end
    endcase
    tb_event(EVENT_LOCK_LOSS, kind, $realtime);
    force dut.clocks.pll_c.LOCK = 1'b0;
    if (kind == LOCK_EDGE) begin
      #(next_edge + 0.1 - $realtime);
      if (host.window_offers == count)
        tb_fail($sformatf("the lock loss aimed %0d ps before an offer edge missed the chip's setup window", value),
                $realtime);
      else
        tb_note($sformatf("ft_wr_n rose at the chip's pins %0.2f ns before the edge of an offer it takes",
                          next_edge - host.wr_n_rise), $realtime);
    end
    #(LOCK_LOST_TIME);
    release dut.clocks.pll_c.LOCK;
  endtask

  // ft_clk held high right after the edge at which the chip moves a chosen word, upstream or downstream
  localparam int STOP_RESULT = 0;
  localparam int STOP_COMMAND = 1;

  int bridge_stops = 0;
  int resyncs_at_restart = 0;

  task automatic stop_bridge_clock(input int aim, input int first, input int second, input real duration);
    string place;
    if (aim == STOP_RESULT) begin
      forever begin
        @(forwarded_words);
        if (tb_results_received() == first - 1 && result_record_words == second)
          break;
        if (tb_results_received() >= first) begin
          tb_fail($sformatf("the ft_clk stop aimed at word %0d of result record %0d found the record whole", second,
                            first), $realtime);
          return;
        end
      end
      place = $sformatf("word %0d of result record %0d, after %0d offers refused", second, first,
                        host.refused_words);
    end else begin
      do
        @(host.downstream_count);
      while (host.last_moved !== first);
      if (host.pending_commands() == 0) begin
        tb_fail($sformatf("the ft_clk stop aimed after command word %08x found no later word waiting in the chip",
                          first), $realtime);
        return;
      end
      place = $sformatf("command word %08x, with %0d words still in the chip", first, host.pending_commands());
    end
    host.hold_clock(duration);
    wait (host.clock_held);
    tb_note($sformatf("ft_clk held high for %0.3f us after the edge of %s", duration / 1000.0, place), $realtime);
    wait (!host.clock_held);
    resyncs_at_restart = tb_resyncs();
    bridge_stops++;
  endtask

  // MDIO frame at the pins
  // A frame starts at the first MDC rising edge at which the chip drives mdio,
  // and bit k runs from the MDC falling edge before its k-th rising edge to the
  // next falling edge. The chip drives a write for all 64 bits and a read for
  // the first 46, and bit 35, the first opcode bit, tells them apart.
  localparam int MDIO_FRAME_BITS = 64;
  localparam int MDIO_DRIVEN_READ_BITS = 46;
  localparam int MDIO_OPCODE_BIT = 35;
  localparam real MDIO_BUSY_LIMIT = 28000.0;
  localparam real BOARD_RESET_TIME = 1000.0;

  int mdio_rises = 0;
  bit mdio_frame_read = 1'b1;
  realtime mdc_fall = -1.0;
  realtime mdc_rise = -1.0;
  real mdc_period = 1280.0 / 3.0;

  function automatic bit mdio_driven();
    return dut.mdio_pad.T === 1'b0;
  endfunction

  always @(negedge mdc)
    mdc_fall = $realtime;

  always @(posedge mdc) begin
    if (mdc_rise >= 0.0)
      mdc_period = $realtime - mdc_rise;
    mdc_rise = $realtime;
    if (mdio_rises > 0 && mdio_rises < MDIO_FRAME_BITS
        && ((mdio_frame_read && mdio_rises >= MDIO_DRIVEN_READ_BITS) || mdio_driven()))
      mdio_rises++;
    else begin
      mdio_rises = mdio_driven() && (mdio_rises == 0 || mdio_rises == MDIO_FRAME_BITS) ? 1 : 0;
      mdio_frame_read = 1'b1;
    end
    if (mdio_rises == MDIO_OPCODE_BIT)
      mdio_frame_read = mdio === 1'b1;
  end

  // the frame bit on the wire now, 0 when there is none
  function automatic int mdio_bit();
    if ($realtime - mdc_rise < mdc_period / 2.0 && mdio_rises > 0)
      return mdio_rises;
    if (mdio_rises == 0 || mdio_rises == MDIO_FRAME_BITS)
      return mdio_driven() ? 1 : 0;
    return mdio_rises + 1;
  endfunction

  // MDIO_COMMAND, then MDIO_STATUS until busy clears
  task automatic mdio_access(input bit read, input int phy, input int register_address, input int data,
                             input int expected);
    int status;
    bit ok;
    host_write(16'h0050, (data << 16) | (int'(read) << 10) | (phy << 5) | register_address);
    #(200);
    poll(16'h0051, 32'h0001_0000, 0, 200000.0, "MDIO access", ok);
    if (!ok)
      return;
    host_read(16'h0051, status);
    if (read) begin
      if (status[15:0] != expected[15:0])
        tb_fail($sformatf("MDIO read of PHY %0d register %0d gave 0x%04x, expected 0x%04x", phy, register_address,
                          status[15:0], expected[15:0]), $realtime);
      mdio_read_data = status[15:0];
      return;
    end
    if (status[15:0] != mdio_read_data[15:0])
      tb_fail($sformatf("MDIO_STATUS read data is 0x%04x after an MDIO write, the last read left 0x%04x",
                        status[15:0], mdio_read_data[15:0]), $realtime);
    if ((phy == 1 && phy_a.registers[register_address] !== data[15:0])
        || (phy == 2 && phy_b.registers[register_address] !== data[15:0]))
      tb_fail($sformatf("MDIO write of 0x%04x to PHY %0d register %0d left 0x%04x in the PHY", data[15:0], phy,
                        register_address, phy == 1 ? phy_a.registers[register_address]
                                                   : phy_b.registers[register_address]), $realtime);
  endtask

  // rst_n low, which resets every domain of the design and neither PHY
  realtime board_reset_time = -1.0;

  // A RESET_CONTROL write still on its way is lost or executed after the
  // reset, so its latency is not measured.
  task automatic board_reset(input real duration);
    tb_event(EVENT_BOARD_RESET, $rtoi(duration), $realtime);
    board_reset_time = $realtime;
    reset_write_time = '{default: -1.0};
    rst_n = 1'b0;
    #(duration);
    rst_n = 1'b1;
  endtask

  int phy_reset_falls = 0;

  always @(negedge phy_a_rst_n) if (started) phy_reset_falls++;
  always @(negedge phy_b_rst_n) if (started) phy_reset_falls++;

  // mdio_data_high: the PHYs see mdio high through the last eight data bits of the first write aimed at
  bit mdio_planted = 1'b0;

  task automatic force_mdio_high(input realtime first_fall);
    #(first_fall + (MDIO_FRAME_BITS - 8) * mdc_period + 1.0 - $realtime);
    force mdio = 1'b1;
    #(8.0 * mdc_period - 2.0);
    release mdio;
  endtask

  // A search reset (board 0) or a board reset that starts phase ns after the
  // MDC falling edge that begins bit frame_bit of an MDIO access, or after any
  // MDC falling edge with no access on the wire when frame_bit is 0. The board
  // reset starts when rst_n falls. The search reset's write is sent a whole
  // number of 40 ns after the measured one, and it lands within 3 search
  // cycles of its aim, as the latency of a write varies by a few cycles.
  logic [15:0] phy_before [2][32];

  task automatic mdio_reset(input bit board, input int frame_bit, input real phase, input bit read, input int phy,
                            input int register_address, input int data);
    realtime first_fall;
    realtime target;
    realtime send;
    realtime deadline;
    realtime landed;
    realtime sent;
    real tolerance;
    real error;
    real landed_phase;
    int landed_bit;
    int wire_bit;
    int falls_before;
    int status;
    bit data_seen;
    bit ignored_sent;
    logic [15:0] value;
    string kind;
    string place;
    string aim;
    string level;
    kind = board ? "board" : "search";
    if (!board && write_latency < 0.0) begin
      tb_fail("a search reset aimed at MDC needs an earlier RESET_CONTROL write to time it", $realtime);
      return;
    end
    if (mdio_bit() != 0) begin
      tb_fail("an MDIO frame was still on the wire when an aimed reset was due", $realtime);
      return;
    end
    if (phase >= mdc_period) begin
      tb_fail($sformatf("the aimed phase of %0.1f ns is not within the MDC period of %0.1f ns", phase, mdc_period),
              $realtime);
      return;
    end
    for (int i = 0; i < 32; i++) begin
      phy_before[0][i] = phy_a.registers[i];
      phy_before[1][i] = phy_b.registers[i];
    end
    falls_before = phy_reset_falls;

    // the falling edge that begins the aimed bit
    if (frame_bit == 0) begin
      @(negedge mdc);
      first_fall = $realtime;
      place = "with no MDIO access on the wire";
      aim = $sformatf("%0.1f ns after an MDC falling edge %s", phase, place);
    end else begin
      host_write(16'h0050, (data << 16) | (int'(read) << 10) | (phy << 5) | register_address);
      deadline = $realtime + 5000.0;
      while (!mdio_driven() && $realtime < deadline)
        @(posedge dut.search_clock);
      if (!mdio_driven()) begin
        tb_fail("the MDIO access aimed at never started on the wire", $realtime);
        return;
      end
      first_fall = mdc_fall;
      if (read)
        place = $sformatf("an MDIO read of PHY %0d register %0d", phy, register_address);
      else
        place = $sformatf("an MDIO write of 0x%04x to PHY %0d register %0d", data[15:0], phy, register_address);
      aim = $sformatf("%0.1f ns into bit %0d of %s", phase, frame_bit, place);
      if (mdio_data_high && !read && !mdio_planted) begin
        mdio_planted = 1'b1;
        fork
          force_mdio_high(first_fall);
        join_none
      end
    end
    target = first_fall + (frame_bit == 0 ? 0 : frame_bit - 1) * mdc_period + phase;

    if (board) begin
      tolerance = 1.0;
      if (target < $realtime) begin
        tb_fail($sformatf("the board reset cannot reach %s", aim), $realtime);
        return;
      end
      #(target - $realtime);
      fork
        board_reset(BOARD_RESET_TIME);
      join_none
    end else begin
      tolerance = 3.0 * search_period + 1.0;
      send = aligned_send(target);
      while (frame_bit == 0 && send < $realtime) begin
        target += mdc_period;
        send = aligned_send(target);
      end
      if (send < $realtime) begin
        tb_fail($sformatf("the search reset cannot reach %s", aim), $realtime);
        return;
      end
      #(send - $realtime);
      pulse_reset(3);
    end

    // where the reset landed, by time and by the frame bit on the wire
    wait (domain_reset[3] === 1'b1);
    landed = board ? board_reset_time : $realtime;
    wire_bit = mdio_bit();
    level = mdc === 1'b1 ? "high" : "low";
    if (frame_bit == 0) begin
      landed_bit = 0;
      landed_phase = landed - first_fall - mdc_period * $floor((landed - first_fall) / mdc_period);
      error = landed_phase - phase;
      if (error > mdc_period / 2.0)
        error -= mdc_period;
      if (error < -mdc_period / 2.0)
        error += mdc_period;
    end else begin
      landed_bit = $rtoi($floor((landed - first_fall) / mdc_period)) + 1;
      landed_phase = landed - first_fall - (landed_bit - 1) * mdc_period;
      error = landed - target;
    end
    if (error > tolerance || error < -tolerance || wire_bit != landed_bit)
      tb_fail($sformatf("the %s reset aimed %s came %0.1f ns into bit %0d with bit %0d on the wire", kind, aim,
                        landed_phase, landed_bit, wire_bit), $realtime);
    else if (frame_bit == 0)
      tb_note($sformatf("%s reset %0.1f ns after an MDC falling edge %s, MDC %s", kind, landed_phase, place, level),
              $realtime);
    else
      tb_note($sformatf("%s reset %0.1f ns into bit %0d of %s, MDC %s", kind, landed_phase, landed_bit, place, level),
              $realtime);

    // MDIO_STATUS from the end of the reset until busy clears
    if (board)
      wait (domain_reset === 6'b0);
    else
      wait (domain_reset[3] === 1'b0);
    data_seen = 1'b0;
    ignored_sent = 1'b0;
    forever begin
      sent = $realtime;
      host_read(16'h0051, status);
      if (status[15:0] != 0 && !data_seen) begin
        data_seen = 1'b1;
        tb_fail($sformatf("MDIO_STATUS read data is 0x%04x after the %s reset, expected 0", status[15:0], kind),
                $realtime);
      end
      if (!status[16]) begin
        if (mdio_bit() != 0)
          tb_fail($sformatf("MDIO_STATUS shows busy clear while bit %0d of the frame is on the wire", mdio_bit()),
                  $realtime);
        if (phy_a.position >= 0 || phy_b.position >= 0)
          tb_fail("MDIO_STATUS shows busy clear while the PHYs are still taking a frame", $realtime);
        tb_note($sformatf("MDIO_STATUS shows busy clear %0.1f us after the %s reset started",
                          ($realtime - landed) / 1000.0, kind), $realtime);
        break;
      end
      if (sent > landed + MDIO_BUSY_LIMIT) begin
        tb_fail($sformatf("MDIO_STATUS still shows busy %0.1f us after the %s reset started", (sent - landed) / 1000.0,
                          kind), $realtime);
        break;
      end

      // A write to the other PHY while 12 bits or more remain, which must be
      // ignored. Were it taken, busy would outlast the limit.
      if (!ignored_sent && mdio_bit() != 0 && mdio_bit() <= MDIO_FRAME_BITS - 12) begin
        ignored_sent = 1'b1;
        host_write(16'h0050, 32'h5A5A_0000 | ((phy == 1 ? 2 : 1) << 5) | ((register_address + 1) % 32));
        tb_note($sformatf("MDIO command written while busy, with bit %0d on the wire", mdio_bit()), $realtime);
      end
      #(1000.0);
    end

    // the PHY registers once the frame has ended, against those before the access
    if ($realtime < landed + MDIO_BUSY_LIMIT)
      #(landed + MDIO_BUSY_LIMIT - $realtime);
    if (phy_a.position >= 0 || phy_b.position >= 0)
      tb_fail($sformatf("PHY %s is still taking an MDIO frame %0.0f us after the %s reset",
                        phy_a.position >= 0 ? "A" : "B", MDIO_BUSY_LIMIT / 1000.0, kind), $realtime);
    for (int index = 0; index < 2; index++)
      for (int i = 0; i < 32; i++) begin
        value = index == 0 ? phy_a.registers[i] : phy_b.registers[i];
        if (frame_bit != 0 && !read && phy == index + 1 && register_address == i) begin
          if (value !== phy_before[index][i] && value !== data[15:0])
            tb_fail($sformatf("phy %s register %0d holds 0x%04x after %s cut in bit %0d, %s", index == 0 ? "A" : "B",
                              i, value, place, landed_bit,
                              $sformatf("neither its old value 0x%04x nor the value written", phy_before[index][i])),
                    $realtime);
          else if (value === data[15:0])
            tb_note($sformatf("phy %s register %0d holds the value written, 0x%04x", index == 0 ? "A" : "B", i,
                              value), $realtime);
          else
            tb_note($sformatf("phy %s register %0d holds its old value, 0x%04x", index == 0 ? "A" : "B", i, value),
                    $realtime);
        end else if (value !== phy_before[index][i])
          tb_fail($sformatf("phy %s register %0d changed from 0x%04x to 0x%04x after a %s reset %s",
                            index == 0 ? "A" : "B", i, phy_before[index][i], value, kind,
                            frame_bit == 0 ? place : {"in ", place}), $realtime);
      end
    if (phy_reset_falls != falls_before)
      tb_fail($sformatf("phy_a_rst_n or phy_b_rst_n fell in the %s reset", kind), $realtime);
    if (!phy_a.mdc_rise_seen || !phy_a.mdc_fall_seen || !phy_b.mdc_rise_seen || !phy_b.mdc_fall_seen)
      tb_fail("the PHY models time no MDC edge", $realtime);
  endtask

  // search cycles of the dump's read start and of cycle F, the first cycle of low ready after a HyperRAM reset
  longint search_cycle = 0;
  int dump_read_starts = 0;
  longint dump_start_cycle = 0;
  realtime dump_start_time = 0.0;
  int ready_falls = 0;
  longint ready_fall_cycle = 0;
  bit ready_seen = 1'b0;

  always @(posedge dut.search_clock) begin
    search_cycle++;
    if (started && dut.read_start === 1'b1 && dut.dump_active === 1'b1) begin
      dump_read_starts++;
      dump_start_cycle = search_cycle;
      dump_start_time = $realtime;
    end
    if (started && ready_seen && dut.scans.hram_ready_seen === 1'b0) begin
      ready_falls++;
      ready_fall_cycle = search_cycle;
    end
    ready_seen = dut.scans.hram_ready_seen === 1'b1;
    if (started && dut.dump_active === 1'b1 && dut.read_valid === 1'b1 && dut.read_ready === 1'b1
        && dut.read_last === 1'b1)
      tb_event(EVENT_DUMP_READ_END, int'(dut.read_error), $realtime);
  end

  // Every clock here repeats its phases every 40 ns, so a dump written a whole number of 40 ns after the
  // measured one to an idle job queue starts its read after the same time.
  int last_status = 0;
  realtime dump_sent = -1.0;
  bit dump_sent_idle = 1'b0;
  realtime dump_latency = -1.0;
  realtime dump_grid = -1.0;
  bit dump_aim_armed = 1'b0;
  realtime aimed_dump_sent = -1.0;

  task automatic send_dump();
    realtime send;
    if (dump_aim_armed && dump_latency >= 0.0) begin
      send = dump_grid + 40.0 * $ceil(($realtime - dump_grid) / 40.0);
      #(send - $realtime);
      aimed_dump_sent = $realtime;
      dump_aim_armed = 1'b0;
    end
    dump_sent = $realtime;
    dump_sent_idle = (last_status & 32'hF) == 0;
    host_write(16'h0004, 4);
  endtask

  always @(posedge dut.search_clock)
    if (started && dut.read_start === 1'b1 && dut.dump_active === 1'b1 && dump_sent >= 0.0) begin
      if (dump_sent_idle && dump_sent != aimed_dump_sent) begin
        dump_latency = $realtime - dump_sent;
        dump_grid = dump_sent;
      end
      dump_sent = -1.0;
    end

  // The HyperRAM reset is forced on its synchronizer 1 ns after a search clock edge E, as in force_hram_reset,
  // so that cycle F comes READY_LAG cycles after E and the read of the next dump starts offset cycles after F.
  localparam int READY_LAG = 3;

  task automatic aim_read_start(input int offset);
    int starts;
    int falls;
    realtime read_start;
    realtime force_time;
    longint force_cycle;
    starts = dump_read_starts;
    if (dump_latency < 0.0) begin
      tb_fail("a HyperRAM reset aimed at a read start needs an earlier dump written to an idle job queue to time it",
              $realtime);
      return;
    end
    wait (aimed_dump_sent >= 0.0);
    read_start = aimed_dump_sent + dump_latency;
    aimed_dump_sent = -1.0;
    force_time = read_start - (offset + READY_LAG) * search_period + 1.0;
    if (force_time < $realtime) begin
      tb_fail("the HyperRAM reset cannot come early enough for the read start it is aimed at", $realtime);
      return;
    end
    #(force_time - $realtime);
    if (dut.scans.hram_ready_seen !== 1'b1) begin
      tb_fail("the HyperRAM was not ready when the reset aimed at a read start came", $realtime);
      return;
    end
    falls = ready_falls;
    force_cycle = search_cycle;
    tb_note("HyperRAM reset forced on its synchronizer 1 ns after a search clock edge", $realtime);
    force dut.hram_reset_sync.chain = 3'b111;
    wait (dump_read_starts > starts && ready_falls > falls);
    tb_event(EVENT_READ_AT_FALL, int'(dump_start_cycle - ready_fall_cycle), $realtime);
    if (dump_start_cycle - ready_fall_cycle != offset)
      tb_fail($sformatf("the read aimed at %0d cycles after cycle F started %0d after it (F %0d after the force, %0.1f ns)",
                        offset,
                        dump_start_cycle - ready_fall_cycle, ready_fall_cycle - force_cycle,
                        dump_start_time - read_start), $realtime);
    else
      tb_note($sformatf("cycle F came %0d cycles after the forced reset", ready_fall_cycle - force_cycle), $realtime);
    if (force_time + 64.0 * search_period > $realtime)
      #(force_time + 64.0 * search_period - $realtime);
    release dut.hram_reset_sync.chain;
  endtask

  // A second write that reaches the reset controller while the first pulse
  // runs. The domain reset nets are probed, because no pin shows a receive
  // domain's reset and the others look idle.
  task automatic reset_twice(input int mask, input int cycles);
    realtime first_send;
    realtime first_landing;
    realtime second_landing;
    realtime pulse_end;
    int spacing;
    int releases_before;
    int releases [6];
    releases_before = reset_releases.size();
    first_send = $realtime;
    write_reset_mask(mask);
    @(posedge dut.search_clock iff dut.reset_request != 6'd0);
    first_landing = $realtime;
    if (first_send + cycles * search_period < $realtime) begin
      tb_fail("the first write reached the reset controller too late to aim the second", $realtime);
      return;
    end
    #(first_send + cycles * search_period - $realtime);
    write_reset_mask(mask);
    @(posedge dut.search_clock iff dut.reset_request != 6'd0);
    second_landing = $realtime;
    spacing = $rtoi((second_landing - first_landing) / search_period + 0.5);
    if (spacing < 66 || spacing > 82)
      tb_fail($sformatf("the second write reached the reset controller %0d search cycles after the first, not 66 to 82",
                        spacing), $realtime);
    else
      tb_note($sformatf("the second write reached the reset controller %0d search cycles after the first", spacing),
              $realtime);

    // the new pulse starts 16 cycles after the write and lasts 64
    pulse_end = second_landing + 80.0 * search_period;
    #(pulse_end - $realtime + 1000.0);
    releases = '{default: 0};
    for (int i = releases_before; i < reset_releases.size(); i++) begin
      automatic int domain = reset_releases[i].domain;
      if (!mask[domain])
        continue;
      releases[domain]++;
      if (reset_releases[i].at < pulse_end)
        tb_fail($sformatf("the %s domain left reset %0.0f ns before the second pulse ended", domain_name(domain),
                          pulse_end - reset_releases[i].at), reset_releases[i].at);
    end
    for (int domain = 0; domain < 6; domain++)
      if (mask[domain]) begin
        if (reset_started[domain] < first_landing)
          tb_fail($sformatf("the %s domain never entered reset", domain_name(domain)), $realtime);
        if (releases[domain] != 1)
          tb_fail($sformatf("the %s domain left reset %0d times, expected once", domain_name(domain),
                            releases[domain]), $realtime);
      end
  endtask

  function automatic string domain_name(input int domain);
    case (domain)
      0: return "rx_a";
      1: return "rx_b";
      2: return "tx";
      3: return "search";
      4: return "hram";
      default: return "bridge";
    endcase
  endfunction

  // measured clock rates, and the phases at which bridge clock edges meet the search clock
  longint search_rises = 0;
  realtime search_first = 0.0;
  realtime search_last = 0.0;
  longint bridge_rises = 0;
  realtime bridge_first = 0.0;
  realtime bridge_last = 0.0;
  bit [9:0] bridge_phases = '0;

  always @(posedge dut.search_clock)
    if (dut.search_locked === 1'b1) begin
      if (search_rises == 0)
        search_first = $realtime;
      search_rises++;
      search_last = $realtime;
    end

  always @(posedge ft_clk)
    if (search_rises > 1) begin
      if (bridge_rises == 0)
        bridge_first = $realtime;
      bridge_rises++;
      bridge_last = $realtime;
      bridge_phases[$rtoi(($realtime - search_last) / search_period * 10.0) % 10] = 1'b1;
    end

  // the measured rate of ft_clk starts again after a stop
  always @(posedge host.clock_held) begin
    bridge_rises = 0;
    bridge_phases = '0;
  end

  task automatic check_clocks();
    real measured;
    real search_offset;
    real bridge_offset;
    int phases;
    if (search_rises < 1000 || bridge_rises < 1000) begin
      tb_fail("too few clock edges to measure the clock rates", $realtime);
      return;
    end
    measured = (search_last - search_first) / (search_rises - 1);
    search_offset = (40.0 / 3.0 / measured - 1.0) * 1.0e6;
    measured = (bridge_last - bridge_first) / (bridge_rises - 1);
    bridge_offset = (10.0 / measured - 1.0) * 1.0e6;
    phases = $countones(bridge_phases);
    if (search_offset - oscillator_ppm > 1.0 || search_offset - oscillator_ppm < -1.0)
      tb_fail($sformatf("search clock at %0.2f ppm, the oscillator is set to %0.2f ppm", search_offset,
                        oscillator_ppm), $realtime);
    if (bridge_offset - host.ppm > 1.0 || bridge_offset - host.ppm < -1.0)
      tb_fail($sformatf("bridge clock at %0.2f ppm, set to %0.2f ppm", bridge_offset, host.ppm), $realtime);
    if (oscillator_ppm != host.ppm && phases != 10)
      tb_fail($sformatf("bridge clock edges met only %0d of 10 tenths of the search clock period", phases),
              $realtime);
    if (oscillator_ppm != 0.0 || host.ppm != 0.0)
      tb_note($sformatf("search clock at %0.2f ppm, bridge clock at %0.2f ppm, bridge edges in %0d of 10 phase bins",
                        search_offset, bridge_offset, phases), $realtime);
  endtask

  task automatic triggered_reset(input int domain, input int trigger, input int parameter_a, input int parameter_b);
    longint words_before;
    words_before = host.upstream_count;
    case (trigger)
      TRIGGER_PACKET: begin
        if (parameter_a == 0)
          wait (phy_a.frame_active && phy_a.frame_byte >= parameter_b);
        else
          wait (phy_b.frame_active && phy_b.frame_byte >= parameter_b);
      end
      TRIGGER_RECORDS: wait (tb_results_received() >= parameter_a);
      TRIGGER_DELAY: #(parameter_a * 1.0);
      TRIGGER_WORDS: wait (host.upstream_count >= words_before + parameter_a);
      TRIGGER_JOB_DONE: @(posedge dut.search_clock iff dut.job_done === 1'b1);
      TRIGGER_HRAM_WRITE: begin
        wait (memory.selected && !memory.is_read && memory.edge_count > 6);
        #(parameter_a * 1.0);
      end
      default: ;
    endcase
    if (domain >= 0)
      pulse_reset(domain);
  endtask

  task automatic release_read(input int domain, input int address, input int expected);
    wait (domain_reset[domain] === 1'b1);
    tb_expect_checked_read(address, expected);
    host.send(32'h2000_0000 | (address & 16'hFFFF));
  endtask

  task automatic triggered_stop(input int port, input real duration, input int trigger, input int byte_index);
    if (trigger == TRIGGER_PACKET) begin
      if (port == 0)
        wait (phy_a.frame_active && phy_a.frame_byte >= byte_index);
      else
        wait (phy_b.frame_active && phy_b.frame_byte >= byte_index);
    end
    if (port == 0)
      phy_a.stop_clock(duration);
    else
      phy_b.stop_clock(duration);
  endtask

  // memory layout of the search scan against the model
  task automatic check_memory(input int buffer);
    longint expected;
    logic [63:0] stored;
    int index;
    int slot;
    int mismatches;
    mismatches = 0;
    index = 0;
    forever begin
      slot = tb_expected_slot(index, expected) - 1;
      if (slot < 0)
        break;
      for (int i = 0; i < 8; i++)
        stored[8 * i +: 8] = memory.peek(buffer * 32'h40000 + 8 * slot + i);
      if (stored != expected) begin
        mismatches++;
        if (mismatches <= 5)
          tb_fail($sformatf("HyperRAM slot %0d of buffer %0d holds %016x, expected %016x", slot, buffer, stored,
                            expected), $realtime);
      end
      index++;
    end
    if (mismatches > 5)
      tb_fail($sformatf("%0d slots of buffer %0d differ", mismatches, buffer), $realtime);
  endtask

  // director
  int arguments[8];
  real value;
  int action;
  int register_value;
  int failures;
  int frame_length;
  frame_t frame;
  bit ok;
  string scenario;
  string options;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      $display("FAIL: no +scenario given");
      $finish;
    end
    if (!$value$plusargs("options=%s", options))
      options = "";
    if (tb_start(scenario, options) != 0) begin
      $display("FAIL: the scenario could not be read");
      $finish;
    end
    oscillator_ppm = tb_oscillator_ppm();
    oscillator_half = 20.0 / (1.0 + oscillator_ppm * 1.0e-6);
    oscillator_set = 1'b1;

    // board reset, then wait for the PLLs and the first receive clocks
    rst_n = 1'b0;
    #(1000);
    rst_n = 1'b1;
    started = 1'b1;

    forever begin
      action = tb_next_action(arguments, value);
      case (action)
        ACTION_END: break;

        ACTION_FRAME: begin
          frame.bytes.delete();
          for (int i = 0; i < arguments[1]; i++)
            frame.bytes.push_back(8'(tb_frame_byte(i)));
          frame.crc_flip = arguments[2];
          frame.error_at = arguments[3];
          frame.gap = arguments[4];
          port_frames[arguments[0]].push_back(frame);
          if (arguments[5] != 0)
            wait_ports_idle();
        end

        ACTION_WRITE: host_write(arguments[0], arguments[1]);

        ACTION_READ: begin
          tb_note_read(arguments[0], 0);
          host.send(32'h2000_0000 | (arguments[0] & 16'hFFFF));
        end

        ACTION_COMMAND: host.send(arguments[0]);

        // later packets belong to the next scan, so the commit must have
        // happened before they are sent
        ACTION_COMMIT: begin
          int count_a, count_b, commits_before;
          realtime deadline;
          wait_ports_idle();
          tb_commit_fill(count_a, count_b);
          poll(16'h0025, 32'h7FFF_7FFF, count_a | (count_b << 16), 200000.0, "fill before commit", ok);
          host_read(16'h0002, register_value);
          tb_fill_valid((register_value >> 6) & 1);
          wait_job_space();
          commits_before = commits_done;
          host_write(16'h0004, 1);
          deadline = $realtime + 60000000.0;
          while (commits_done == commits_before && $realtime < deadline)
            #(1000);
          if (commits_done == commits_before)
            tb_fail("the commit never completed", $realtime);
        end

        ACTION_JOB: begin
          wait_job_space();
          if (arguments[0] == 4)
            send_dump();
          else
            host_write(16'h0004, arguments[0]);
        end

        ACTION_WAIT: #(value);

        ACTION_SYNC: begin
          realtime deadline;
          deadline = $realtime + value;
          while (tb_outstanding() != 0 && $realtime < deadline)
            #(1000);
          if (tb_outstanding() != 0)
            tb_fail($sformatf("%0d expected records still missing after %0.0f us", tb_outstanding(), value / 1000.0),
                    $realtime);
        end

        ACTION_RESET: begin
          automatic int domain = arguments[0];
          automatic int trigger = arguments[1];
          automatic int first = arguments[2];
          automatic int second = arguments[3];
          automatic int third = arguments[4];
          case (trigger)
            TRIGGER_NOW: pulse_reset(domain);
            TRIGGER_BUILD_READ: fork aim_build_read(first, second != 0); join_none
            TRIGGER_REPLY: fork aim_reply(first); join_none
            TRIGGER_CLOCK_EDGE: fork force_hram_reset(first); join_none
            TRIGGER_END_RECORD: fork aim_end_record(first); join_none
            TRIGGER_DUMP_END: fork aim_dump_end(first); join_none
            TRIGGER_LAST_QUERY: fork aim_last_query(first, second != 0); join_none
            TRIGGER_LOCK: fork lose_bridge_lock(first, second, third); join_none
            TRIGGER_READ_START: begin
              dump_aim_armed = 1'b1;
              fork aim_read_start(first); join_none
            end
            default: fork triggered_reset(domain, trigger, first, second); join_none
          endcase
        end

        ACTION_STOP_CLOCK: begin
          automatic int port = arguments[0];
          automatic real duration = value;
          automatic int trigger = arguments[1];
          automatic int byte_index = arguments[2];
          fork
            triggered_stop(port, duration, trigger, byte_index);
          join_none
        end

        ACTION_PPM: begin
          if (arguments[0] == 0)
            phy_a.set_ppm(value);
          else if (arguments[0] == 1)
            phy_b.set_ppm(value);
          else begin
            host.set_ppm(value);
            bridge_rises = 0;
            bridge_phases = '0;
          end
        end

        ACTION_RESET_TWICE: reset_twice(arguments[0], arguments[1]);

        ACTION_BRIDGE_STOP: begin
          automatic int aim = arguments[0];
          automatic int first = arguments[1];
          automatic int second = arguments[2];
          automatic real duration = value;
          fork
            stop_bridge_clock(aim, first, second, duration);
          join_none
        end

        // the first resynchronization record after ft_clk has run again
        ACTION_RESYNC: begin
          realtime deadline;
          deadline = $realtime + value;
          while (bridge_stops < arguments[0] && $realtime < deadline)
            #(1000);
          if (bridge_stops < arguments[0])
            tb_fail("ft_clk was never held as aimed", $realtime);
          else begin
            deadline = $realtime + value;
            while (tb_resyncs() <= resyncs_at_restart && $realtime < deadline)
              #(1000);
            if (tb_resyncs() <= resyncs_at_restart)
              tb_fail($sformatf("no resynchronization record within %0.0f us after ft_clk ran again", value / 1000.0),
                      $realtime);
          end
        end

        ACTION_WAIT_RECORDS: wait (tb_results_received() >= arguments[0]);

        ACTION_HOST_RATE: host.set_rate(value);

        ACTION_HOST_PAUSE: host_pause_cycles = arguments[0];

        ACTION_PACE: frame_spacing = value;

        ACTION_STALL: host.stall(value);

        ACTION_CHECK_MEMORY: begin
          host_read(16'h0002, register_value);
          check_memory((register_value >> 7) & 1);
        end

        ACTION_PORT_BACK: begin
          realtime deadline;
          bit stopped;
          deadline = $realtime + value;
          wait (port_frames[arguments[0]].size() == 0 && !port_busy[arguments[0]]);
          forever begin
            stopped = arguments[0] == 0 ? phy_a.clock_stopped : phy_b.clock_stopped;
            if ((!stopped && domain_reset[arguments[0]] === 1'b0) || $realtime >= deadline)
              break;
            #(1000);
          end
          if (domain_reset[arguments[0]] !== 1'b0)
            tb_fail($sformatf("receive domain %0d still in reset", arguments[0]), $realtime);
          poll(16'h0002, 1 << (8 + arguments[0]), 1 << (8 + arguments[0]), 100000.0, "receive clock present", ok);
        end

        // both receive domains out of reset and the HyperRAM trained
        ACTION_READY: begin
          realtime deadline;
          deadline = $realtime + value;
          while ((domain_reset[0] !== 1'b0 || domain_reset[1] !== 1'b0 || domain_reset[5] !== 1'b0)
                 && $realtime < deadline)
            #(1000);
          poll(16'h0002, 32'h0000_0700, 32'h0000_0700, value, "ports and HyperRAM ready", ok);
        end

        ACTION_PORT_IDLE: wait_ports_idle();

        ACTION_ARM_RELEASE: start_at_release[arguments[0]] = 1'b1;

        // a read that waits in the bridge chip while the domain is in reset,
        // so that the design takes it in its first cycles out of reset
        ACTION_RELEASE_READ: begin
          automatic int domain = arguments[0];
          automatic int address = arguments[1];
          automatic int expected = arguments[2];
          fork
            release_read(domain, address, expected);
          join_none
        end

        ACTION_FILL_WAIT: begin
          int count_a, count_b;
          tb_commit_fill(count_a, count_b);
          poll(16'h0025, 32'h7FFF_7FFF, count_a | (count_b << 16), 200000.0, "fill level", ok);
        end

        ACTION_MDIO: mdio_access(arguments[0] != 0, arguments[1], arguments[2], arguments[3], arguments[4]);

        ACTION_BOARD_RESET: board_reset(value);

        ACTION_MDIO_RESET: mdio_reset(arguments[0] != 0, arguments[1], value, arguments[2] != 0, arguments[3],
                                      arguments[4], arguments[5]);

        default: tb_fail($sformatf("unknown action %0d", action), $realtime);
      endcase
    end

    check_clocks();
    host.check_patterns();
    failures = tb_finish(phy_a.errors + phy_b.errors + memory.errors + host.errors);
    $finish;
  end

  // registered settings and clears
  // Each stream holds the pass settings a cycle after the front, and the front's clears follow their start
  // states by a cycle. Neither may meet a query or a census contribution on its way in.
  for (genvar stream = 0; stream < 4; stream++) begin : stream_settings
    always @(posedge dut.search_clock)
      if (started && dut.back.streams[stream].streamer.query_valid === 1'b1
          && {dut.back.streams[stream].streamer.shift_setting, dut.back.streams[stream].streamer.rung_setting,
              dut.back.streams[stream].streamer.census_setting}
             !== {dut.voxel_shift, dut.cap_rung, dut.census_mode})
        tb_fail($sformatf("stream %0d took a query while its pass settings changed", stream), $realtime);
  end

  always @(posedge dut.search_clock)
    if (started && dut.front.scheduler_clear === 1'b1 && dut.front.transformed.valid === 1'b1)
      tb_fail("a query reached the scheduler while it was cleared", $realtime);

  always @(posedge dut.search_clock)
    if (started && dut.back.census_clear === 1'b1 && dut.back.census_valid !== '0)
      tb_fail("a census contribution arrived while the census was cleared", $realtime);

  // a run that never ends fails
  real time_limit_ms;
  initial begin
    if (!$value$plusargs("time_limit_ms=%f", time_limit_ms))
      time_limit_ms = 50.0;
    #(time_limit_ms * 1.0e6);
    tb_fail($sformatf("simulation time limit of %0.1f ms reached", time_limit_ms), $realtime);
    host.check_patterns();
    failures = tb_finish(phy_a.errors + phy_b.errors + memory.errors + host.errors);
    $finish;
  end

endmodule
