`timescale 1ns / 1ps

module store_tb;

  import knn_pkg::*;
  import back_pkg::*;

  localparam int STREAM_COUNT = STREAMS;
  localparam int PORTS = 2;
  localparam int BANK_BITS = $clog2(REFERENCE_BANKS);
  localparam int ROWS = REFERENCE_WORDS / REFERENCE_BANKS;
  localparam int GROUPS = 4;
  localparam int GROUP_BANKS = REFERENCE_BANKS / GROUPS;
  localparam int READ_SLOTS = 16;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #6.667 clock = ~clock;

  logic write = 1'b0;
  logic [INDEX_WIDTH-1:0] write_address = '0;
  reference_t write_data = '0;
  logic [STREAM_COUNT-1:0] read_valid = '0;
  logic [STREAM_COUNT-1:0][INDEX_WIDTH-1:0] read_address = '0;
  logic [STREAM_COUNT-1:0][BANK_BITS-1:0] read_bank = '0;
  logic [STREAM_COUNT-1:0] read_grant;
  logic [STREAM_COUNT-1:0][STORED_WIDTH-1:0] read_data;

  reference_store dut (.*);

  // random numbers
  `include "random_numbers.svh"

  // planted fault, the banks lose the skew and fall back to a mod 32
  bit plant_bank = 0;

  // word address a sits at row a[14:5] of bank a[4:0] + a[9:5] + a[14:10] (mod 32)
  function automatic int bank_of(int address);
    if (plant_bank) return address % REFERENCE_BANKS;
    return ((address & 31) + (address >> 5 & 31) + (address >> 10 & 31)) % REFERENCE_BANKS;
  endfunction

  function automatic int address_at(int row, int bank);
    for (int offset = 0; offset < REFERENCE_BANKS; offset++)
      if (bank_of(row * REFERENCE_BANKS + offset) == bank) return row * REFERENCE_BANKS + offset;
    return -1;
  endfunction

  // bank groups, bank 0 first
  localparam int GROUP_TABLE [REFERENCE_BANKS] = '{
    0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 3, 2, 0, 3, 2, 0, 3, 2, 1, 3, 2, 1, 3, 2, 1, 3, 0, 1, 3, 0, 1, 3
  };

  function automatic int group_of(int bank);
    return GROUP_TABLE[bank];
  endfunction

  // planted fault, the expected grants follow the XOR fold b[1:0] ^ b[3:2] ^ {b[4], b[4]}
  bit plant_group = 0;

  function automatic int expected_group(int address);
    int bank;
    bank = bank_of(address);
    return plant_group ? (bank & 3) ^ (bank >> 2 & 3) ^ (bank >> 4 & 1) * 3 : group_of(bank);
  endfunction

  int group_banks [GROUPS][$];
  int group_strides [5] = '{1, 2, 4, 8, 16};

  // checks
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at cycle %0d", message, cycle);
    errors++;
  endtask

  // shadow copy of the store
  logic [STORED_WIDTH-1:0] shadow [REFERENCE_WORDS];
  bit known [REFERENCE_WORDS];
  bit corrupt = 0;
  int words_written = 0;

  // requests, held until granted as the streamer's queue head holds them
  typedef enum {
    PATTERN_SWEEP,
    PATTERN_LIST,
    PATTERN_RANDOM,
    PATTERN_BUCKETS,
    PATTERN_ONE_BANK,
    PATTERN_SAME_GROUP,
    PATTERN_SPLIT_GROUPS
  } pattern_t;

  typedef enum {
    WRITES_OFF,
    WRITES_FILL,
    WRITES_LIST,
    WRITES_RANDOM,
    WRITES_SINGLE
  } writes_t;

  pattern_t pattern = PATTERN_RANDOM;
  writes_t writes = WRITES_OFF;
  bit requests_on = 0;
  bit requests_at_release = 0;
  int request_percent = 75;
  int write_percent = 25;
  int read_low = 0;
  int read_high = REFERENCE_WORDS - 1;
  int write_low = 0;
  int write_high = REFERENCE_WORDS - 1;
  int focus_bank = 0;
  int fill_order [REFERENCE_WORDS];
  int fill_next = 0;
  int fill_count = 0;
  int list_next [STREAM_COUNT];
  int list_left [STREAM_COUNT];
  int bucket_next [STREAM_COUNT];
  int bucket_left [STREAM_COUNT];
  int bucket_stride [STREAM_COUNT];
  int sweep_next [STREAM_COUNT];
  int sweep_left [STREAM_COUNT];
  int sweep_stride [STREAM_COUNT];
  int port_group [PORTS];
  int stream_group [STREAM_COUNT];
  int stream_bank [STREAM_COUNT];
  bit fixed_banks = 0;

  function automatic int row_and_bank(int bank);
    return address_at(random_range(0, ROWS - 1), bank);
  endfunction

  function automatic int bank_in(int group);
    return group_banks[group][random_range(0, GROUP_BANKS - 1)];
  endfunction

  // a bucket is a run of words from its start at a fixed stride, as under a pass cap
  function automatic int next_address(int stream);
    int span;
    int address;
    span = read_high - read_low + 1;
    case (pattern)
      PATTERN_SWEEP: begin
        address = sweep_next[stream];
        sweep_next[stream] = (sweep_next[stream] + sweep_stride[stream]) % REFERENCE_WORDS;
        sweep_left[stream]--;
        return address;
      end
      PATTERN_LIST: begin
        address = fill_order[list_next[stream]];
        list_next[stream] = (list_next[stream] + 1) % fill_count;
        list_left[stream]--;
        return address;
      end
      PATTERN_ONE_BANK: return address_at(random_range(read_low / REFERENCE_BANKS, read_high / REFERENCE_BANKS),
                                          focus_bank);
      PATTERN_SAME_GROUP: return row_and_bank(bank_in(port_group[stream % PORTS]));
      PATTERN_SPLIT_GROUPS: return row_and_bank(fixed_banks ? stream_bank[stream] : bank_in(stream_group[stream]));
      PATTERN_BUCKETS: begin
        if (bucket_left[stream] == 0) begin
          bucket_next[stream] = random_range(0, span - 1);
          bucket_left[stream] = random_range(1, 300);
          bucket_stride[stream] = chance(70) ? 1 : random_range(2, 8);
        end
        address = read_low + bucket_next[stream] % span;
        bucket_next[stream] += bucket_stride[stream];
        bucket_left[stream]--;
        return address;
      end
      default: return random_range(read_low, read_high);
    endcase
  endfunction

  // The store answers a request in the next cycle. The driver puts the next request on the bus meanwhile,
  // and holds it there while the answer is a refusal, because the store then tries the refused request
  // again from its own copy.
  logic [STREAM_COUNT-1:0] answer_valid = '0;
  logic [STREAM_COUNT-1:0][INDEX_WIDTH-1:0] answer_address = '0;

  function automatic bit requesting(int stream);
    return read_valid[stream] || answer_valid[stream];
  endfunction

  always @(posedge clock) begin
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      bit want;
      if (reset) begin
        answer_valid[stream] <= 1'b0;
      end else if (!answer_valid[stream] || read_grant[stream]) begin
        answer_valid[stream] <= read_valid[stream];
        answer_address[stream] <= read_address[stream];
      end
      if (reset) begin
        want = requests_at_release;
      end else if (!answer_valid[stream] || read_grant[stream]) begin
        want = requests_on && chance(request_percent) && !(pattern == PATTERN_SWEEP && sweep_left[stream] == 0)
               && !(pattern == PATTERN_LIST && list_left[stream] == 0);
      end else begin
        continue;
      end
      read_valid[stream] <= want;
      if (want) begin
        int address;
        address = next_address(stream);
        read_address[stream] <= INDEX_WIDTH'(address);
        read_bank[stream] <= BANK_BITS'(bank_of(address));
      end
    end

    // the low bits of a written word carry its address, so that no two words of a fill are equal
    write <= 1'b0;
    if (!reset && (writes == WRITES_FILL || writes == WRITES_LIST) && fill_next < fill_count) begin
      write <= 1'b1;
      write_address <= INDEX_WIDTH'(fill_order[fill_next]);
      write_data <= reference_t'(46'({random(), random()} << INDEX_WIDTH | 64'(fill_order[fill_next])));
      fill_next++;
    end else if (!reset && (writes == WRITES_RANDOM && chance(write_percent)
                            || writes == WRITES_SINGLE && chance(write ? 20 : write_percent))) begin
      write <= 1'b1;
      write_address <= INDEX_WIDTH'(random_range(write_low, write_high));
      write_data <= reference_t'(46'({random(), random()}));
    end
  end

  // a granted read returns its word READ_LATENCY cycles later, and a reset drops the reads in flight
  typedef struct packed {
    logic [31:0] address;
    logic checked;
    logic [63:0] due;
    logic [STORED_WIDTH-1:0] word;
  } read_record_t;

  read_record_t read_slots [STREAM_COUNT][READ_SLOTS];
  int reads_issued [STREAM_COUNT];
  int reads_done [STREAM_COUNT];
  int waited [STREAM_COUNT];

  int words_checked = 0;
  int first_cycle_reads = 0;
  int conflicts = 0;
  int write_stalls = 0;
  int grants_beside_writes = 0;
  int longest_wait = 0;
  bit after_reset = 0;
  int stream_words [STREAM_COUNT];

  // the member of each port that wins its next conflict, unknown after a reset
  int priority_member [PORTS];
  bit plant_priority = 0;
  int rotations = 0;
  bit write_before = 0;
  int grants_after_writes = 0;
  int granted_streams;
  int full_cycles = 0;

  // the store registers a builder write on entry, so a write acts in the cycle after it is presented
  bit held_write = 0;
  logic [INDEX_WIDTH-1:0] held_address;
  reference_t held_data;

  // the write held in the cycle of the requests that are answered now
  bit answered_write = 0;
  logic [INDEX_WIDTH-1:0] answered_write_address;
  bit answered_after_reset = 0;

  always @(posedge clock) begin
    if (reset) begin
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        reads_done[stream] = reads_issued[stream];
        waited[stream] = 0;
      end
      for (int port = 0; port < PORTS; port++) priority_member[port] = -1;
      after_reset = 1;
      answered_after_reset = 0;
      write_before = 0;
      held_write = 0;
    end else begin
      // words due now
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        if (reads_done[stream] != reads_issued[stream]) begin
          read_record_t record;
          record = read_slots[stream][reads_done[stream] % READ_SLOTS];
          if (record.due == 64'(cycle)) begin
            reads_done[stream]++;
            if (record.checked) begin
              words_checked++;
              stream_words[stream]++;
              if (read_data[stream] != record.word)
                fail($sformatf("stream %0d read %h at address %0d, expected %h", stream, read_data[stream],
                               record.address, record.word));
            end
          end
        end
      end

      // grants, one read a port and group each cycle
      for (int port = 0; port < PORTS; port++) begin
        int members [2];
        bit asking [2];
        bit granted [2];
        int bank [2];
        int group [2];
        int winner;

        for (int member = 0; member < 2; member++) begin
          members[member] = port + member * PORTS;
          asking[member] = answer_valid[members[member]];
          granted[member] = asking[member] && read_grant[members[member]];
          bank[member] = bank_of(int'(answer_address[members[member]]));
          group[member] = expected_group(int'(answer_address[members[member]]));
          if (!asking[member]) waited[members[member]] = 0;
        end

        if (answered_write && port == 0) begin
          for (int member = 0; member < 2; member++) begin
            if (granted[member]) fail($sformatf("stream %0d granted port A in a builder write", members[member]));
            else if (asking[member]) write_stalls++;
          end
        end else if (asking[0] && asking[1] && group[0] == group[1]) begin
          // the other member waits, and the priority turns after every conflict of the port
          conflicts++;
          if (granted[0] == granted[1]) begin
            fail($sformatf("streams %0d and %0d asked for group %0d (banks %0d and %0d) and %0d were granted",
                           members[0], members[1], group[0], bank[0], bank[1], int'(granted[0]) + int'(granted[1])));
          end else begin
            winner = granted[0] ? 0 : 1;
            if (priority_member[port] >= 0 && priority_member[port] != winner)
              fail($sformatf("stream %0d granted group %0d ahead of stream %0d, which had the priority",
                             members[winner], group[0], members[1 - winner]));
            if (priority_member[port] >= 0) rotations++;
            // planted fault, the expected priority stays with the first winner
            if (!plant_priority) priority_member[port] = 1 - winner;
            else if (priority_member[port] < 0) priority_member[port] = winner;
            waited[members[1 - winner]]++;
            if (waited[members[1 - winner]] > longest_wait) longest_wait = waited[members[1 - winner]];
            if (waited[members[1 - winner]] > 1)
              fail($sformatf("stream %0d waited %0d cycles for group %0d", members[1 - winner],
                             waited[members[1 - winner]], group[0]));
          end
        end else begin
          for (int member = 0; member < 2; member++)
            if (asking[member] && !granted[member])
              fail($sformatf("stream %0d refused group %0d (bank %0d) with the group free on its port",
                             members[member], group[member], bank[member]));
        end
      end

      // granted reads
      granted_streams = 0;
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        if (answer_valid[stream] && read_grant[stream]) begin
          read_record_t record;
          record.address = 32'(answer_address[stream]);
          record.word = shadow[answer_address[stream]];
          record.checked = known[answer_address[stream]]
                           && !(answered_write && answered_write_address == answer_address[stream]);
          record.due = 64'(cycle - 1 + READ_LATENCY);
          if (reads_issued[stream] - reads_done[stream] == READ_SLOTS) begin
            fail($sformatf("stream %0d has %0d reads in flight", stream, READ_SLOTS));
          end else begin
            read_slots[stream][reads_issued[stream] % READ_SLOTS] = record;
            reads_issued[stream]++;
          end
          if (answered_after_reset) first_cycle_reads++;
          if (answered_write && stream % PORTS == 1) grants_beside_writes++;
          if (write_before && !answered_write && stream % PORTS == 0) grants_after_writes++;
          granted_streams++;
          waited[stream] = 0;
        end
      end
      if (granted_streams == STREAM_COUNT) full_cycles++;
      answered_after_reset = after_reset;
      after_reset = 0;
      write_before = answered_write;

      // a write lands after the reads of its cycle
      if (held_write) begin
        shadow[held_address] = held_data[STORED_WIDTH-1:0];
        // planted fault, one word in 64 of the shadow copy has a flipped bit
        if (corrupt && words_written % 64 == 17) shadow[held_address][random_range(0, STORED_WIDTH - 1)] ^= 1'b1;
        known[held_address] = 1;
        words_written++;
      end
    end
    answered_write = held_write;
    answered_write_address = held_address;
    if (!reset) begin
      held_write = write;
      held_address = write_address;
      held_data = write_data;
    end
    cycle <= cycle + 1;
  end

  // tests
  int passed = 0;
  int failed = 0;

  task automatic report(string name, string counts);
    if (errors == 0) begin
      $display("PASS %s (%s)", name, counts);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
    words_checked = 0;
    first_cycle_reads = 0;
    conflicts = 0;
    write_stalls = 0;
    grants_beside_writes = 0;
    longest_wait = 0;
    rotations = 0;
    grants_after_writes = 0;
    full_cycles = 0;
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) @(posedge clock);
    #1;
  endtask

  // requests stop and the reads in flight return
  task automatic quiet();
    requests_on = 0;
    writes = WRITES_OFF;
    run_cycles(READ_LATENCY + 4);
  endtask

  function automatic void shuffle_fill(int count);
    for (int position = count - 1; position > 0; position--) begin
      int other;
      int value;
      other = random_range(0, position);
      value = fill_order[position];
      fill_order[position] = fill_order[other];
      fill_order[other] = value;
    end
  endfunction

  // The builder writes every word once in a random order, then each stream reads all of them from its own
  // starting point.
  task automatic fill_test(string name);
    bit sweeping;
    int waited;

    for (int address = 0; address < REFERENCE_WORDS; address++) fill_order[address] = address;
    shuffle_fill(REFERENCE_WORDS);
    fill_next = 0;
    fill_count = REFERENCE_WORDS;
    writes = WRITES_FILL;
    wait (fill_next == fill_count);
    quiet();

    pattern = PATTERN_SWEEP;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      sweep_next[stream] = stream * (REFERENCE_WORDS / STREAM_COUNT + 1);
      sweep_left[stream] = REFERENCE_WORDS;
      sweep_stride[stream] = 1;
    end
    request_percent = 90;
    requests_on = 1;
    waited = 0;
    do begin
      run_cycles(100);
      waited += 100;
      sweeping = 0;
      for (int stream = 0; stream < STREAM_COUNT; stream++) sweeping |= sweep_left[stream] != 0 || requesting(stream);
    end while (sweeping && waited < 4 * REFERENCE_WORDS);
    if (sweeping) fail("the streams did not read every word");
    quiet();
    report(name, $sformatf("%0d words written, %0d read back, %0d conflicts", REFERENCE_WORDS, words_checked,
                           conflicts));
  endtask

  // Every word of a few rows is written in a random order, and each stream then reads all of them back, so that a
  // write placed in another bank than its reads use returns a wrong word. The rows put a[9:5] and a[14:10] at both
  // ends, and row 0 keeps its words at bank a mod 32.
  task automatic write_bank_test(string name, int random_rows);
    int rows [$];
    int row;
    bit streaming;
    int waited;

    rows = '{0, 1, 31, 32, 33, 992, 1023};
    repeat (random_rows) begin
      do row = random_range(0, ROWS - 1); while (row inside {rows});
      rows.push_back(row);
    end
    fill_count = 0;
    foreach (rows[index]) begin
      for (int offset = 0; offset < REFERENCE_BANKS; offset++) begin
        fill_order[fill_count] = rows[index] * REFERENCE_BANKS + offset;
        fill_count++;
      end
    end
    shuffle_fill(fill_count);
    fill_next = 0;
    writes = WRITES_LIST;
    wait (fill_next == fill_count);
    quiet();

    pattern = PATTERN_LIST;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      list_next[stream] = stream * fill_count / STREAM_COUNT;
      list_left[stream] = fill_count;
      stream_words[stream] = 0;
    end
    request_percent = 90;
    requests_on = 1;
    waited = 0;
    do begin
      run_cycles(100);
      waited += 100;
      streaming = 0;
      for (int stream = 0; stream < STREAM_COUNT; stream++) streaming |= list_left[stream] != 0 || requesting(stream);
    end while (streaming && waited < 4 * fill_count);
    if (streaming) fail("the streams did not read every written word");
    quiet();
    for (int stream = 0; stream < STREAM_COUNT; stream++)
      if (stream_words[stream] != fill_count)
        fail($sformatf("stream %0d returned %0d of the %0d written words", stream, stream_words[stream], fill_count));
    report(name, $sformatf("%0d rows, %0d words written, %0d read back", rows.size(), fill_count, words_checked));
  endtask

  task automatic conflict_test(string name);
    pattern = PATTERN_BUCKETS;
    request_percent = 95;
    requests_on = 1;
    run_cycles(20000);
    pattern = PATTERN_ONE_BANK;
    for (int round = 0; round < 40; round++) begin
      focus_bank = random_range(0, REFERENCE_BANKS - 1);
      run_cycles(250);
    end
    quiet();
    report(name, $sformatf("%0d words read, %0d conflicts, longest wait in cycles %0d", words_checked, conflicts,
                           longest_wait));
  endtask

  // builds and passes never overlap, so the reads keep to one half while the writes go to the other
  task automatic write_test(string name);
    pattern = PATTERN_RANDOM;
    request_percent = 75;
    writes = WRITES_RANDOM;
    write_percent = 25;
    for (int half = 0; half < 4; half++) begin
      read_low = half % 2 == 0 ? 0 : REFERENCE_WORDS / 2;
      read_high = read_low + REFERENCE_WORDS / 2 - 1;
      write_low = half % 2 == 0 ? REFERENCE_WORDS / 2 : 0;
      write_high = write_low + REFERENCE_WORDS / 2 - 1;
      requests_on = 1;
      run_cycles(8000);
      requests_on = 0;
      run_cycles(READ_LATENCY + 4);
    end
    quiet();
    read_low = 0;
    read_high = REFERENCE_WORDS - 1;
    report(name, $sformatf("%0d words read, %0d port A requests held by a write, %0d port B grants beside a write",
                           words_checked, write_stalls, grants_beside_writes));
  endtask

  // requests wait at every stream while the reset ends, so that they meet the store in the first cycle after it
  task automatic reset_test(string name, int resets);
    request_percent = 85;
    requests_on = 1;
    for (int count = 0; count < resets; count++) begin
      case (random_range(0, 2))
        0: pattern = PATTERN_RANDOM;
        1: pattern = PATTERN_BUCKETS;
        default: pattern = PATTERN_ONE_BANK;
      endcase
      focus_bank = random_range(0, REFERENCE_BANKS - 1);
      run_cycles(random_range(1, 60));
      reset = 1'b1;
      requests_at_release = 1;
      run_cycles(random_range(3, 5));
      reset = 1'b0;
    end
    requests_at_release = 0;
    run_cycles(100);
    quiet();
    report(name, $sformatf("%0d resets, %0d words read, %0d of %0d requests granted in the first cycle after a reset",
                           resets, words_checked, first_cycle_reads, STREAM_COUNT * resets));
  endtask

  // Both members of each port read banks of one group, so that nearly every cycle of a port is a conflict.
  task automatic same_group_test(string name, int phases);
    pattern = PATTERN_SAME_GROUP;
    request_percent = 100;
    requests_on = 1;
    for (int phase = 0; phase < phases; phase++) begin
      for (int port = 0; port < PORTS; port++) port_group[port] = random_range(0, GROUPS - 1);
      run_cycles(200);
    end
    quiet();
    report(name, $sformatf("%0d words read, %0d conflicts, %0d priority turns, longest wait in cycles %0d",
                           words_checked, conflicts, rotations, longest_wait));
  endtask

  // The members of each port read different groups, and each stream of port B shares its group, or its bank,
  // with one stream of port A. The requests pause between phases, so that no request of one phase meets the
  // next.
  task automatic split_groups_test(string name, int phases);
    int first;
    int second;
    bit crossed;

    pattern = PATTERN_SPLIT_GROUPS;
    request_percent = 100;
    for (int phase = 0; phase < phases; phase++) begin
      first = random_range(0, GROUPS - 1);
      do second = random_range(0, GROUPS - 1); while (second == first);
      crossed = chance(50);
      stream_group[0] = first;
      stream_group[2] = second;
      stream_group[1] = crossed ? second : first;
      stream_group[3] = crossed ? first : second;
      fixed_banks = chance(50);
      stream_bank[0] = bank_in(first);
      stream_bank[2] = bank_in(second);
      stream_bank[1] = crossed ? stream_bank[2] : stream_bank[0];
      stream_bank[3] = crossed ? stream_bank[0] : stream_bank[2];
      requests_on = 1;
      run_cycles(200);
      requests_on = 0;
      run_cycles(2);
    end
    quiet();
    report(name, $sformatf("%0d words read, %0d cycles with all four streams granted, %0d conflicts", words_checked,
                           full_cycles, conflicts));
  endtask

  // Each round leaves out one of the strides 1, 4, 16, 32 and 96 in turn and gives the others to the four streams
  // in a random order, from random starts. A stream that loses a conflict wins the next one, so a round lasts at
  // most two cycles a word.
  task automatic stride_test(string name, int rounds, int words);
    int choices [5];
    int strides [STREAM_COUNT];
    int expected [STREAM_COUNT];
    int cycles;
    int longest;
    bit streaming;

    pattern = PATTERN_SWEEP;
    request_percent = 100;
    longest = 0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      stream_words[stream] = 0;
      expected[stream] = 0;
    end
    for (int round = 0; round < rounds; round++) begin
      choices = '{1, 4, 16, 32, 96};
      for (int stream = 0; stream < STREAM_COUNT; stream++) strides[stream] = choices[(round + 1 + stream) % 5];
      for (int stream = STREAM_COUNT - 1; stream > 0; stream--) begin
        int other;
        int value;
        other = random_range(0, stream);
        value = strides[stream];
        strides[stream] = strides[other];
        strides[other] = value;
      end
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        sweep_stride[stream] = strides[stream];
        sweep_next[stream] = random_range(0, REFERENCE_WORDS - 1);
        sweep_left[stream] = words;
        expected[stream] += words;
      end

      requests_on = 1;
      cycles = 0;
      do begin
        run_cycles(1);
        cycles++;
        streaming = 0;
        for (int stream = 0; stream < STREAM_COUNT; stream++) streaming |= sweep_left[stream] != 0 || requesting(stream);
      end while (streaming && cycles < 2 * words + 8);
      if (streaming)
        fail($sformatf("strides %0d, %0d, %0d and %0d still streaming after %0d cycles", strides[0], strides[1],
                       strides[2], strides[3], cycles));
      if (cycles > longest) longest = cycles;
      requests_on = 0;
      run_cycles(READ_LATENCY + 2);
    end
    quiet();
    for (int stream = 0; stream < STREAM_COUNT; stream++)
      if (stream_words[stream] != expected[stream])
        fail($sformatf("stream %0d returned %0d words of %0d", stream, stream_words[stream], expected[stream]));
    report(name, $sformatf("%0d rounds of %0d words a stream, %0d words read, %0d conflicts, longest round %0d cycles",
                           rounds, words, words_checked, conflicts, longest));
  endtask

  // Writes come one at a time, now and then two in a row, beside requests on every cycle, so that port A
  // requests meet the cycle after each write.
  // The package's bank group table against the table above and its rules: eight banks a group, banks 1, 2,
  // 4, 8 or 16 apart never in one group, and a stride of 32 words always moving to another group.
  task automatic group_table_test(string name, bit planted);
    int package_groups [REFERENCE_BANKS];
    int members [GROUPS];
    int checks;

    checks = 0;
    for (int group = 0; group < GROUPS; group++) members[group] = 0;
    for (int bank = 0; bank < REFERENCE_BANKS; bank++) package_groups[bank] = int'(back_pkg::group_of(BANK_BITS'(bank)));
    if (planted) begin
      package_groups[3] = package_groups[4];
      package_groups[4] = int'(back_pkg::group_of(BANK_BITS'(3)));
    end

    for (int bank = 0; bank < REFERENCE_BANKS; bank++) begin
      if (package_groups[bank] != group_of(bank))
        fail($sformatf("bank %0d is in group %0d of the package, expected %0d", bank, package_groups[bank], group_of(bank)));
      members[package_groups[bank]]++;
      foreach (group_strides[step]) begin
        checks++;
        if (package_groups[bank] == package_groups[(bank + group_strides[step]) % REFERENCE_BANKS])
          fail($sformatf("banks %0d and %0d, %0d apart, share group %0d", bank,
                         (bank + group_strides[step]) % REFERENCE_BANKS, group_strides[step], package_groups[bank]));
      end
    end
    for (int group = 0; group < GROUPS; group++)
      if (members[group] != GROUP_BANKS) fail($sformatf("group %0d has %0d banks", group, members[group]));
    for (int address = 0; address + 32 < REFERENCE_WORDS; address++) begin
      checks++;
      if (package_groups[int'(back_pkg::bank_of(INDEX_WIDTH'(address)))] == package_groups[int'(back_pkg::bank_of(INDEX_WIDTH'(address + 32)))])
        fail($sformatf("a stride of 32 from address %0d stays in group %0d", address,
                       package_groups[int'(back_pkg::bank_of(INDEX_WIDTH'(address)))]));
    end
    report(name, $sformatf("%0d checks", checks));
  endtask

  task automatic write_cycle_test(string name);
    pattern = PATTERN_RANDOM;
    request_percent = 100;
    writes = WRITES_SINGLE;
    write_percent = 30;
    for (int half = 0; half < 2; half++) begin
      read_low = half == 0 ? 0 : REFERENCE_WORDS / 2;
      read_high = read_low + REFERENCE_WORDS / 2 - 1;
      write_low = half == 0 ? REFERENCE_WORDS / 2 : 0;
      write_high = write_low + REFERENCE_WORDS / 2 - 1;
      requests_on = 1;
      run_cycles(5000);
      requests_on = 0;
      run_cycles(READ_LATENCY + 4);
    end
    quiet();
    read_low = 0;
    read_high = REFERENCE_WORDS - 1;
    report(name, $sformatf("%0d words read, %0d port A requests held by a write, %0d port A grants in the cycle after",
                           words_checked, write_stalls, grants_after_writes));
  endtask

  initial begin
    int seed;
    int seeds;

    seed = 1;
    seeds = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("seeds=%d", seeds));
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      reads_issued[stream] = 0;
      reads_done[stream] = 0;
      waited[stream] = 0;
      bucket_left[stream] = 0;
      stream_words[stream] = 0;
    end
    for (int bank = 0; bank < REFERENCE_BANKS; bank++) group_banks[group_of(bank)].push_back(bank);

    for (int run = seed; run < seed + seeds; run++) begin
      random_state = 32'(run) * 32'h9E37_79B9 + 32'h1234_5678;
      if (random_state == 0) random_state = 1;
      $display("store_tb, %0d streams, seed %0d", STREAM_COUNT, run);
      reset = 1'b1;
      run_cycles(4);
      reset = 1'b0;
      run_cycles(2);

      // planted faults
      if ($test$plusargs("corrupt")) begin
        corrupt = 1;
        fill_test("planted fault, corrupted shadow words");
        break;
      end
      if ($test$plusargs("plant_group")) begin
        plant_group = 1;
        same_group_test("planted fault, expected groups from the XOR fold", 5);
        break;
      end
      if ($test$plusargs("plant_bank")) begin
        plant_bank = 1;
        write_bank_test("planted fault, banks without the skew", 4);
        break;
      end
      if ($test$plusargs("plant_table")) begin
        group_table_test("planted fault, groups of banks 3 and 4 swapped", 1);
        break;
      end
      if ($test$plusargs("plant_priority")) begin
        plant_priority = 1;
        same_group_test("planted fault, expected priority never turns", 5);
        break;
      end

      group_table_test("bank group table and its rules", 0);
      fill_test("every word written once and read on each stream");
      write_bank_test("whole rows written and read back on each stream", 9);
      conflict_test("bucket reads and bank conflicts");
      write_test("reads beside builder writes on port A");
      reset_test("resets in mid-traffic", 100);
      same_group_test("both members of a port on one group", 40);
      split_groups_test("members on different groups beside the other port", 40);
      stride_test("strides 1, 4, 16, 32 and 96 from random starts", 40, 256);
      write_cycle_test("a builder write holding port A for its cycle only");
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
