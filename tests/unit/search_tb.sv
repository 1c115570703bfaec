`timescale 1ns / 1ps

module search_tb;

  import knn_pkg::*;

  localparam int SCAN_SLOTS = 32768;
  localparam int BUILD_LIMIT_CYCLES = 2_000_000;
  localparam int PASS_LIMIT_CYCLES = 4_000_000;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #6.667 clock = ~clock;

  // host side
  logic build_start = 1'b0;
  logic [3:0] voxel_shift_request = '0;
  logic pass_start = 1'b0;
  pass_parameters_t pass_parameters = '0;
  logic job_done;
  logic [3:0] job_status;
  build_report_t build_report;
  pass_report_t pass_report;
  logic keyframe_valid;
  logic [12:0] keyframe_voxels;

  // scan read
  scan_status_t scan_status = '0;
  logic read_start;
  logic [1:0] read_mode;
  logic read_valid = 1'b0;
  logic read_ready;
  index_t read_index = '0;
  logic [63:0] read_data = '0;
  logic read_last = 1'b0;
  logic read_error = 1'b0;

  // front to back
  logic ref_write;
  logic [INDEX_WIDTH-1:0] ref_address;
  reference_t ref_data;
  logic [3:0] voxel_shift;
  logic [2:0] cap_rung;
  logic census_mode;
  logic [STREAMS-1:0] query_valid;
  query_t query;
  logic query_last;
  logic [STREAMS-1:0] query_space;
  logic [STREAMS-1:0] bucket_valid;
  logic [STREAMS-1:0] bucket_ready;
  bucket_t [STREAMS-1:0] bucket;
  logic [STREAMS-1:0] bucket_last;
  logic census_clear;
  logic [CAP_RUNGS-1:0][31:0] census_sums;
  logic [31:0] words_streamed;
  logic back_idle;
  logic [DISTANCE_WIDTH-1:0] match_seed;
  logic pass_raise;
  logic pass_cutoff;
  logic tail_raise;
  logic tail_cutoff;
  logic [17:0] tail_room;
  logic [STREAMS-1:0][16:0] held_words;

  // results
  logic result_valid;
  logic result_ready = 1'b0;
  result_t result;
  logic [1:0] result_cause;

  // result records taken, as the packer reports them; this bench never holds the packer for FIFO room
  logic record_taken;
  logic packer_waiting = 1'b0;

  always_ff @(posedge clock or posedge reset)
    if (reset) record_taken <= 1'b0;
    else record_taken <= result_valid && result_ready;

  search_front front (.*);
  search_back back (.*);

  // random numbers
  `include "random_numbers.svh"

  // checks
  int errors = 0;
  string first_error = "";

  bit verbose = 0;
  int census_errors = 0;
  string first_census_error = "";

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at cycle %0d", message, cycle);
    if (verbose) $display("  error: %s at cycle %0d", message, cycle);
    errors++;
  endtask

  // the census sums only steer the rung, so they are reported apart from the results
  task automatic fail_census(string message);
    if (census_errors == 0) first_census_error = $sformatf("%s at cycle %0d", message, cycle);
    if (verbose) $display("  error: %s at cycle %0d", message, cycle);
    census_errors++;
  endtask

  longint cycle = 0;
  always @(posedge clock) cycle++;

  // expected results
  int expected_count [SCAN_SLOTS];
  bit expected_range [SCAN_SLOTS];
  int expected_index [SCAN_SLOTS][NEIGHBORS];
  int expected_distance [SCAN_SLOTS][NEIGHBORS];
  bit expected_query [SCAN_SLOTS];
  int seen [SCAN_SLOTS];
  int results_seen = 0;
  int ready_percent = 80;
  int census_expected_samples = 0;
  bit accepting_results = 0;

  // behavioural scan store, serving the orders of the specification
  logic [63:0] slots [SCAN_SLOTS];
  int count_a = 0;
  int count_b = 0;
  int stall_percent = 20;
  int order [$];
  int latency = 0;
  bit serving = 0;
  int cut_read = 0;
  int cut_words = 0;
  int reads_started = 0;
  int words_left = 0;

  function automatic void make_order(logic [1:0] mode);
    int next [2];
    int count [2];
    int port;
    logic [15:0] state;
    int offset [];
    int groups;
    order.delete();
    count = '{count_a, count_b};

    if (mode == READ_INDEX_ORDER) begin
      for (int i = 0; i < count_a; i++) order.push_back(i);
      for (int i = 0; i < count_b; i++) order.push_back(PORT_SLOTS + i);
    end else if (mode == READ_PASS_ORDER) begin
      next = '{0, 0};
      port = 0;
      while (next[0] < count[0] || next[1] < count[1]) begin
        if (next[port] >= count[port]) port ^= 1;
        for (int i = next[port]; i < next[port] + BURST_SLOTS && i < count[port]; i++)
          order.push_back(port * PORT_SLOTS + i);
        next[port] = next[port] + BURST_SLOTS < count[port] ? next[port] + BURST_SLOTS : count[port];
        port ^= 1;
      end
    end else begin
      // four consecutive slots in every group of 64, placed by the census generator
      groups = ((count_a > count_b ? count_a : count_b) + 63) / 64;
      offset = new[groups];
      state = 16'hACE1;
      for (int group = 0; group < groups; group++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        offset[group] = 4 * int'(state[3:0]);
      end
      for (int group = 0; group < groups; group++)
        for (int p = 0; p < 2; p++)
          for (int slot = 64 * group + offset[group]; slot < 64 * group + offset[group] + 4; slot++)
            if (slot < count[p]) order.push_back(p * PORT_SLOTS + slot);
    end
  endfunction

  always @(posedge clock) begin
    if (read_start) begin
      if (serving) fail("read_start while a scan read is in progress");
      make_order(read_mode);
      if (read_mode == READ_CENSUS) census_expected_samples = order.size();
      reads_started++;
      words_left = reads_started == cut_read ? cut_words : -1;
      serving <= 1'b1;
      latency <= 4 + int'(random() % 20);
    end

    if (read_valid && read_ready) begin
      read_valid <= 1'b0;
      if (read_last) serving <= 1'b0;
    end

    if (serving && !read_start && (!read_valid || read_ready) && !(read_valid && read_ready && read_last)) begin
      if (latency > 0) latency <= latency - 1;
      else if (!chance(stall_percent)) begin
        read_valid <= 1'b1;
        read_error <= 1'b0;
        if (words_left == 0) begin
          read_index <= '0;
          read_data <= '0;
          read_last <= 1'b1;
          read_error <= 1'b1;
        end else if (order.size() == 0) begin
          read_index <= '0;
          read_data <= '0;
          read_last <= 1'b1;
        end else begin
          read_index <= index_t'(order[0]);
          read_data <= slots[order[0]];
          read_last <= order.size() == 1;
          void'(order.pop_front());
          if (words_left > 0) words_left--;
        end
      end
    end
  end

  // results arrive in any order, each query exactly once
  always @(posedge clock) begin
    if (result_valid && result_ready) begin
      int query;
      query = int'(result.query);
      results_seen++;
      if (!accepting_results) fail($sformatf("result for query %0d outside a pass", query));
      else if (census_mode) fail($sformatf("result for query %0d during the census", query));
      else if (!expected_query[query]) fail($sformatf("result for query %0d, which is not in the scan", query));
      else if (seen[query] > 0) fail($sformatf("second result for query %0d", query));
      else begin
        if (result.out_of_range != expected_range[query])
          fail($sformatf("query %0d out_of_range %0d, expected %0d", query, result.out_of_range, expected_range[query]));
        if (int'(result.count) != expected_count[query])
          fail($sformatf("query %0d has %0d neighbors, expected %0d", query, result.count, expected_count[query]));
        for (int i = 0; i < NEIGHBORS && i < expected_count[query]; i++)
          if (int'(result.neighbors[i].index) != expected_index[query][i]
              || int'(result.neighbors[i].distance) != expected_distance[query][i])
            fail($sformatf("query %0d neighbor %0d is %0d at %0d, expected %0d at %0d", query, i,
                           result.neighbors[i].index, result.neighbors[i].distance, expected_index[query][i],
                           expected_distance[query][i]));
      end
      if (query >= 0 && query < SCAN_SLOTS) seen[query]++;
    end
    result_ready <= chance(ready_percent);
  end

  // a result offered must hold until taken
  logic previous_result_valid = 1'b0;
  logic previous_result_ready = 1'b0;
  result_t previous_result;

  always @(posedge clock) begin
    if (!reset && previous_result_valid && !previous_result_ready && (!result_valid || result != previous_result))
      fail("result withdrawn or changed before it was taken");
    previous_result_valid <= result_valid;
    previous_result_ready <= result_ready;
    previous_result <= result;
  end

  // jobs
  task automatic wait_job(int limit, output bit done);
    done = 0;
    for (int i = 0; i < limit && !done; i++) begin
      @(posedge clock);
      if (job_done) done = 1;
    end
    if (!done) fail($sformatf("job did not finish within %0d cycles", limit));
  endtask

  task automatic run_build(int shift, int status, int voxels, int placed, int dropped_full, int dropped_probe,
                           int longest, int probes);
    bit done;
    @(posedge clock);
    #1;
    voxel_shift_request = 4'(shift);
    build_start = 1'b1;
    @(posedge clock);
    #1;
    build_start = 1'b0;
    wait_job(BUILD_LIMIT_CYCLES, done);
    cut_read = 0;
    if (!done) return;
    if (int'(job_status) != status) fail($sformatf("build status %0d, expected %0d", job_status, status));
    if (status == int'(STATUS_ABORTED) && keyframe_valid) fail("keyframe valid after an aborted build");
    if (status != 0) return;
    if (int'(build_report.voxel_shift) != shift) fail($sformatf("build report k %0d", build_report.voxel_shift));
    if (int'(build_report.voxels) != voxels)
      fail($sformatf("build report voxels %0d, expected %0d", build_report.voxels, voxels));
    if (int'(build_report.points_placed) != placed)
      fail($sformatf("build report points placed %0d, expected %0d", build_report.points_placed, placed));
    if (int'(build_report.dropped_full) != dropped_full)
      fail($sformatf("build report dropped at 4,096 voxels %0d, expected %0d", build_report.dropped_full,
                     dropped_full));
    if (int'(build_report.dropped_probe) != dropped_probe)
      fail($sformatf("build report dropped at 32 probes %0d, expected %0d", build_report.dropped_probe,
                     dropped_probe));
    if (int'(build_report.longest_displacement) != longest)
      fail($sformatf("build report longest displacement %0d, expected %0d", build_report.longest_displacement,
                     longest));
    if (int'(build_report.probes) != probes)
      probe_note = $sformatf("probes reported %0d, model %0d", build_report.probes, probes);
    if (!keyframe_valid) fail("keyframe not valid after a complete build");
    if (int'(keyframe_voxels) != voxels) fail($sformatf("keyframe voxels %0d, expected %0d", keyframe_voxels, voxels));
  endtask

  string probe_note = "";
  int passes_checked = 0;

  task automatic run_pass(int status, int rung, int results, int out_of_range, int samples, longint sums [8],
                          int query_count);
    bit done;
    accepting_results = 1;
    results_seen = 0;
    census_expected_samples = -1;
    @(posedge clock);
    #1;
    pass_parameters.pass_sequence = random();
    pass_start = 1'b1;
    @(posedge clock);
    #1;
    pass_start = 1'b0;
    wait_job(PASS_LIMIT_CYCLES, done);
    repeat (20) @(posedge clock);
    accepting_results = 0;
    cut_read = 0;
    if (!done) return;
    if (int'(job_status) != status) fail($sformatf("pass status %0d, expected %0d", job_status, status));

    // an aborted pass may have given some results, and those were checked as they came
    if (status == int'(STATUS_ABORTED)) return;
    if (status != 0) begin
      if (results_seen != 0) fail("results from a refused pass");
      return;
    end
    for (int query = 0; query < SCAN_SLOTS; query++)
      if (expected_query[query] && seen[query] == 0) begin
        fail($sformatf("no result for query %0d", query));
        break;
      end
    if (results_seen != query_count) fail($sformatf("%0d results, expected %0d", results_seen, query_count));
    passes_checked++;
    if (int'(pass_report.cap_rung) != rung) fail($sformatf("pass rung %0d, expected %0d", pass_report.cap_rung, rung));
    if (int'(pass_report.results) != results)
      fail($sformatf("pass report results %0d, expected %0d", pass_report.results, results));
    if (int'(pass_report.out_of_range) != out_of_range)
      fail($sformatf("pass report out of range %0d, expected %0d", pass_report.out_of_range, out_of_range));
    if (int'(pass_report.census_samples) != samples)
      fail($sformatf("pass report census samples %0d, expected %0d", pass_report.census_samples, samples));
    if (census_expected_samples != samples)
      fail_census($sformatf("census read %0d slots, the specification samples %0d", census_expected_samples, samples));
    for (int r = 0; r < CAP_RUNGS; r++)
      if (longint'(census_sums[r]) != sums[r])
        fail_census($sformatf("census sum %0d is %0d, expected %0d", r, census_sums[r], sums[r]));
  endtask

  // case file
  int passed = 0;
  int failed = 0;
  int operations = 0;

  task automatic report(string name);
    if (errors == 0) begin
      $display("PASS %s (%0d jobs)%s", name, operations, probe_note == "" ? "" : {", note: ", probe_note});
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    if (passes_checked > 0) begin
      if (census_errors == 0) begin
        $display("PASS census sums, %s (%0d passes)", name, passes_checked);
        passed++;
      end else begin
        $display("FAIL census sums, %s: %0d errors, first: %s", name, census_errors, first_census_error);
        failed++;
      end
    end
    errors = 0;
    first_error = "";
    census_errors = 0;
    first_census_error = "";
    passes_checked = 0;
    probe_note = "";
    operations = 0;
  endtask

  task automatic restart();
    #1;
    reset = 1'b1;
    read_valid <= 1'b0;
    serving <= 0;
    cut_read = 0;
    order.delete();
    repeat (10) @(posedge clock);
    #1;
    reset = 1'b0;
    repeat (10) @(posedge clock);
  endtask

  initial begin
    string path;
    string line;
    string name;
    int file;
    int seed;
    bit in_case;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    verbose = $test$plusargs("verbose");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (!$value$plusargs("cases=%s", path)) $fatal(1, "search_tb: no +cases= file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "search_tb: cannot open %s", path);

    in_case = 0;
    while ($fgets(line, file) > 0) begin
      string word;
      int fields;
      word = "";
      void'($sscanf(line, "%s", word));

      if (word == "case") begin
        name = line.substr(5, line.len() - 2);
        in_case = 1;
        restart();
      end else if (word == "end") begin
        report(name);
        in_case = 0;
      end else if (word == "scan") begin
        int valid;
        logic [63:0] value;
        fields = $sscanf(line, "scan %d %d %d", valid, count_a, count_b);
        if (fields != 3) $fatal(1, "search_tb: bad scan line: %s", line);
        for (int i = 0; i < count_a + count_b; i++) begin
          if ($fscanf(file, "%h\n", value) != 1) $fatal(1, "search_tb: short scan in %s", name);
          slots[i < count_a ? i : PORT_SLOTS + i - count_a] = value;
        end
        scan_status = '0;
        scan_status.search_valid = valid[0];
        scan_status.search_count_a = 15'(count_a);
        scan_status.search_count_b = 15'(count_b);
      end else if (word == "cut") begin
        fields = $sscanf(line, "cut %d %d", cut_read, cut_words);
        if (fields != 2) $fatal(1, "search_tb: bad cut line: %s", line);
        reads_started = 0;
      end else if (word == "build") begin
        int values [8];
        fields = $sscanf(line, "build %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                         values[5], values[6], values[7]);
        if (fields != 8) $fatal(1, "search_tb: bad build line: %s", line);
        operations++;
        run_build(values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]);
      end else if (word == "pass") begin
        int values [20];
        longint sums [8];
        int query_count;
        fields = $sscanf(line, "pass %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                         values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7],
                         values[8], values[9], values[10], values[11], values[12], values[13], values[14], values[15],
                         values[16], values[17], values[18], values[19], sums[0], sums[1], sums[2], sums[3], sums[4],
                         sums[5], sums[6], sums[7]);
        if (fields != 28) $fatal(1, "search_tb: bad pass line: %s", line);
        operations++;
        pass_parameters = '0;
        {pass_parameters.r00, pass_parameters.r01, pass_parameters.r02} = {18'(values[0]), 18'(values[1]), 18'(values[2])};
        {pass_parameters.r10, pass_parameters.r11, pass_parameters.r12} = {18'(values[3]), 18'(values[4]), 18'(values[5])};
        {pass_parameters.r20, pass_parameters.r21, pass_parameters.r22} = {18'(values[6]), 18'(values[7]), 18'(values[8])};
        {pass_parameters.tx, pass_parameters.ty, pass_parameters.tz} = {16'(values[9]), 16'(values[10]), 16'(values[11])};
        pass_parameters.cap_min_rung = 3'(values[12]);
        pass_parameters.pass_budget = 24'(values[13]);
        pass_parameters.census_scale = 16'(values[14]);
        pass_parameters.census_limit = 20'd49152;
        pass_parameters.raise_limit = 20'd675000;
        pass_parameters.cutoff_limit = 20'd735000;
        pass_parameters.tail_raise_limit = 17'd30000;
        pass_parameters.tail_limit = 17'd66000;
        pass_parameters.tail_pace_limit = 17'd32768;

        for (int q = 0; q < SCAN_SLOTS; q++) begin
          expected_query[q] = 0;
          seen[q] = 0;
        end
        query_count = values[17];
        for (int i = 0; i < query_count; i++) begin
          int query, range, count;
          int neighbor [16];
          fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n", query, range, count,
                           neighbor[0], neighbor[1], neighbor[2], neighbor[3], neighbor[4], neighbor[5], neighbor[6],
                           neighbor[7], neighbor[8], neighbor[9], neighbor[10], neighbor[11], neighbor[12],
                           neighbor[13], neighbor[14], neighbor[15]);
          if (fields != 19) $fatal(1, "search_tb: bad result line in %s", name);
          expected_query[query] = 1;
          expected_range[query] = range[0];
          expected_count[query] = count;
          for (int n = 0; n < NEIGHBORS; n++) begin
            expected_index[query][n] = neighbor[2 * n];
            expected_distance[query][n] = neighbor[2 * n + 1];
          end
        end
        run_pass(values[15], values[16], values[17], values[18], values[19], sums, query_count);
      end else if (word != "") begin
        $fatal(1, "search_tb: unparsed line: %s", line);
      end
    end
    if (in_case) $fatal(1, "search_tb: case %s has no end", name);
    $fclose(file);

    if (passed + failed == 0) $fatal(1, "search_tb: no cases in %s", path);
    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
