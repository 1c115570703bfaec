module reference_store
  import knn_pkg::*;
  import back_pkg::*;
#(
  parameter int STREAM_COUNT = STREAMS
) (
  input  logic clock,
  input  logic reset,

  input  logic write,
  input  logic [INDEX_WIDTH-1:0] write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  reference_t write_data,  // every word inside a bucket is valid, so the valid bit is not stored
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [STREAM_COUNT-1:0] read_valid,
  input  logic [STREAM_COUNT-1:0][INDEX_WIDTH-1:0] read_address,
  input  logic [STREAM_COUNT-1:0][BANK_BITS-1:0] read_bank,  // bank_of(read_address), formed by the streamer
  output logic [STREAM_COUNT-1:0] read_grant,
  output logic [STREAM_COUNT-1:0][STORED_WIDTH-1:0] read_data
);

  // builder writes
  // A write is registered on entry, so that the builder's registers, which lie with the front, reach no
  // grant or bank enable in the cycle they change. Builds and searches never run together.
  logic held_write;
  logic [INDEX_WIDTH-1:0] held_address;
  logic [STORED_WIDTH-1:0] held_data;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      held_write <= 1'b0;
    end else begin
      held_write <= write;
    end
  end

  always_ff @(posedge clock) begin
    held_address <= write_address;
    held_data <= write_data[STORED_WIDTH-1:0];
  end

  localparam int ROW_BITS = INDEX_WIDTH - BANK_BITS;
  localparam int PORTS = 2;
  localparam int MEMBERS = (STREAM_COUNT + PORTS - 1) / PORTS;

  // The grant leaves in a register, so a streamer learns it a cycle after its request and has already put
  // the request behind it on its bus. A refused request is therefore kept here and tried again in the next
  // cycle in place of the bus, which the streamer holds until it sees the answer.
  logic [STREAM_COUNT-1:0] grant;
  logic [STREAM_COUNT-1:0] retry_valid;
  logic [STREAM_COUNT-1:0][INDEX_WIDTH-1:0] retry_address;
  logic [STREAM_COUNT-1:0][BANK_BITS-1:0] retry_bank;
  logic [STREAM_COUNT-1:0] request_valid;
  logic [STREAM_COUNT-1:0][INDEX_WIDTH-1:0] request_address;
  logic [STREAM_COUNT-1:0][BANK_BITS-1:0] request_bank;

  always_comb begin
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      request_valid[stream] = retry_valid[stream] || read_valid[stream];
      request_address[stream] = retry_valid[stream] ? retry_address[stream] : read_address[stream];
      request_bank[stream] = retry_valid[stream] ? retry_bank[stream] : read_bank[stream];
    end
  end

  // stream s reads through port s mod 2 of every bank, and each port serves one read a group per cycle
  logic [PORTS-1:0][MEMBERS-1:0] member_valid;
  logic [PORTS-1:0][MEMBERS-1:0][BANK_BITS-1:0] member_bank;
  logic [PORTS-1:0][MEMBERS-1:0][GROUP_BITS-1:0] member_group;
  logic [PORTS-1:0][MEMBERS-1:0][ROW_BITS-1:0] member_row;
  logic [PORTS-1:0][MEMBERS-1:0] member_grant;
  logic [PORTS-1:0][$clog2(MEMBERS+1)-1:0] priority_first;

  always_comb begin
    member_valid = '0;
    member_bank = '0;
    member_row = '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      member_valid[stream % PORTS][stream / PORTS] = request_valid[stream];
      member_bank[stream % PORTS][stream / PORTS] = request_bank[stream];
      member_row[stream % PORTS][stream / PORTS] = request_address[stream][INDEX_WIDTH-1:BANK_BITS];
    end

    // a builder write takes port A of its bank, and reads wait on port A for that cycle
    if (held_write) begin
      member_valid[0] = '0;
      member_valid[0][0] = 1'b1;
      member_bank[0][0] = bank_of(held_address);
      member_row[0][0] = held_address[INDEX_WIDTH-1:BANK_BITS];
    end

    for (int port = 0; port < PORTS; port++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        member_group[port][member] = group_of(member_bank[port][member]);
      end
    end
  end

  // arbitration
  logic [PORTS-1:0] port_conflict;

  always_comb begin
    member_grant = '0;
    port_conflict = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int member = 0; member < MEMBERS; member++) begin
        member_grant[port][member] = member_valid[port][member];
        for (int other = 0; other < MEMBERS; other++) begin
          if (other != member
              && (other + MEMBERS - int'(priority_first[port])) % MEMBERS
                 < (member + MEMBERS - int'(priority_first[port])) % MEMBERS
              && member_valid[port][member]
              && member_valid[port][other]
              && member_group[port][other] == member_group[port][member]) begin
            member_grant[port][member] = 1'b0;
            port_conflict[port] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      priority_first <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_conflict[port]) begin
          priority_first[port] <= priority_first[port] == $clog2(MEMBERS+1)'(MEMBERS - 1)
                                  ? '0 : priority_first[port] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      grant[stream] = member_grant[stream % PORTS][stream / PORTS] && !(held_write && stream % PORTS == 0);
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      read_grant <= '0;
      retry_valid <= '0;
    end else begin
      read_grant <= grant;
      retry_valid <= request_valid & ~grant;
    end
  end

  always_ff @(posedge clock) begin
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      if (!retry_valid[stream]) begin
        retry_address[stream] <= read_address[stream];
        retry_bank[stream] <= read_bank[stream];
      end
    end
  end

  // bank port registers
  // every bank of a group takes the row of the group's one read on that port
  logic [PORTS-1:0][GROUPS-1:0][ROW_BITS-1:0] group_row;
  logic [PORTS-1:0][REFERENCE_BANKS-1:0] port_hit;
  logic [PORTS-1:0][REFERENCE_BANKS-1:0] latch_hit;
  logic [PORTS-1:0][REFERENCE_BANKS-1:0] word_hit;
  logic [REFERENCE_BANKS-1:0] bank_write;
  // one copy of the write word a group, so that each drives the 24 block RAMs of one row
  logic [GROUPS-1:0][STORED_WIDTH-1:0] group_write_word;

  always_ff @(posedge clock) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_row[port][group] <= member_row[port][0];
        for (int member = 1; member < MEMBERS; member++) begin
          if (member_grant[port][member] && member_group[port][member] == GROUP_BITS'(group)) begin
            group_row[port][group] <= member_row[port][member];
          end
        end
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_write_word[group] <= held_data;
    end
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      bank_write <= '0;
      port_hit <= '0;
      latch_hit <= '0;
      word_hit <= '0;
    end else begin
      for (int bank = 0; bank < REFERENCE_BANKS; bank++) begin
        bank_write[bank] <= held_write && bank_of(held_address) == BANK_BITS'(bank);
        for (int port = 0; port < PORTS; port++) begin
          port_hit[port][bank] <= 1'b0;
          for (int member = 0; member < MEMBERS; member++) begin
            if (member_grant[port][member] && member_bank[port][member] == BANK_BITS'(bank)
                && !(held_write && port == 0)) begin
              port_hit[port][bank] <= 1'b1;
            end
          end
        end
      end

      // the hits follow each read through the block RAM latch and output register
      latch_hit <= port_hit;
      word_hit <= latch_hit;
    end
  end

  // banks
  logic [PORTS-1:0][REFERENCE_BANKS-1:0][STORED_WIDTH-1:0] bank_word;

  for (genvar bank = 0; bank < REFERENCE_BANKS; bank++) begin : banks
    localparam int GROUP = int'(group_of(BANK_BITS'(bank)));

    reference_bank #(
      .WIDTH(STORED_WIDTH)
    ) bank_memory (
      .clock(clock),
      .address_a(group_row[0][GROUP]),
      .write_a(bank_write[bank]),
      .data_a(group_write_word[GROUP]),
      .read_a(bank_word[0][bank]),
      .address_b(group_row[1][GROUP]),
      .read_b(bank_word[1][bank])
    );
  end

  // group words
  // a port reads at most one bank of a group per cycle, so the group's banks are ORed per port
  logic [PORTS-1:0][GROUPS-1:0][STORED_WIDTH-1:0] group_word;
  logic [PORTS-1:0][GROUPS-1:0][STORED_WIDTH-1:0] group_next;

  always_comb begin
    group_next = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank < REFERENCE_BANKS; bank++) begin
        if (word_hit[port][bank]) begin
          group_next[port][group_of(BANK_BITS'(bank))] = group_next[port][group_of(BANK_BITS'(bank))]
                                                         | bank_word[port][bank];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    group_word <= group_next;
  end

  // stream selects
  // the select waits out the port register, the block RAM latch and output register and the group word
  localparam int SELECT_STAGES = 4;

  logic [STREAM_COUNT-1:0][SELECT_STAGES-1:0][GROUPS-1:0] stream_group;
  logic [STREAM_COUNT-1:0][STORED_WIDTH-1:0] data_next;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      stream_group <= '0;
    end else begin
      for (int stream = 0; stream < STREAM_COUNT; stream++) begin
        stream_group[stream][0] <= '0;
        if (grant[stream]) begin
          stream_group[stream][0][member_group[stream % PORTS][stream / PORTS]] <= 1'b1;
        end
        for (int stage = 1; stage < SELECT_STAGES; stage++) begin
          stream_group[stream][stage] <= stream_group[stream][stage-1];
        end
      end
    end
  end

  // a stream that did not read gets zero
  always_comb begin
    data_next = '0;
    for (int stream = 0; stream < STREAM_COUNT; stream++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (stream_group[stream][SELECT_STAGES-1][group]) begin
          data_next[stream] = data_next[stream] | group_word[stream % PORTS][group];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    read_data <= data_next;
  end

endmodule
