const
  COMMANDS: 10;
  COMMAND_DEPTH: 8;
  READ_ENTRY_ROOM: 4;

  -- words that may still arrive once read_allowed is registered
  READ_ROOM: 2;

  DONE: COMMANDS + 1;

type
  command_t: 1..COMMANDS;
  next_t: 1..COMMANDS + 1;
  sent_t: 0..COMMANDS;
  slot_t: 0..COMMAND_DEPTH - 1;
  count_t: 0..COMMAND_DEPTH;
  bus_t: enum {BUS_IDLE, BUS_WRITE, BUS_WRITE_LEAVE, BUS_READ_ENTER, BUS_READ, BUS_READ_LEAVE};

var
  -- chip: the host has written words 1 to chip_sent, the chip hands out chip_head next
  chip_sent: sent_t;
  chip_head: next_t;
  chip_rxf_n: boolean;
  oe_was_low: boolean;
  chip_took: boolean;

  -- pin registers
  rd_n: boolean;
  oe_n: boolean;
  read_strobe_seen: boolean;
  rxf_seen: boolean;
  data_seen: command_t;

  -- command fifo
  command_memory: array [slot_t] of command_t;
  write_pointer: slot_t;
  read_pointer: slot_t;
  command_count: count_t;
  read_allowed: boolean;
  read_entry_allowed: boolean;

  -- bus direction and the write side, which offers every second clock
  bus_state: bus_t;
  strobe: boolean;
  data_oe: boolean;

  -- parser
  parser_next: next_t;

startstate
begin
  chip_sent := 0;
  chip_head := 1;
  chip_rxf_n := true;
  oe_was_low := false;
  chip_took := false;
  rd_n := true;
  oe_n := true;
  read_strobe_seen := false;
  rxf_seen := true;
  undefine data_seen;
  undefine command_memory;
  write_pointer := 0;
  read_pointer := 0;
  command_count := 0;
  read_allowed := false;
  read_entry_allowed := false;
  bus_state := BUS_IDLE;
  strobe := false;
  data_oe := false;
  parser_next := 1;
end;

-- One rising edge of ft_clk. host_writes puts one more word into the chip,
-- upstream_waiting says that the replay buffer holds a word not yet taken,
-- parser_ready that the command parser takes a word in this cycle.
ruleset host_writes: boolean; upstream_waiting: boolean; parser_ready: boolean do
  rule "edge"
    host_writes -> chip_sent < COMMANDS
  ==>
  var
    taken: boolean;
    consumed: boolean;
    count_next: 0..COMMAND_DEPTH + 2;
    host_has_data: boolean;
    write_allowed: boolean;
    drive: boolean;
    bus_next: bus_t;
    read_entering: boolean;
    read_staying: boolean;
    read_strobe_next: boolean;
    transfer: boolean;
  begin
    -- combinational logic of the cycle before the edge
    taken := read_strobe_seen & !rxf_seen;
    consumed := command_count != 0 & parser_ready;
    count_next := command_count + (taken ? 1 : 0) - (consumed ? 1 : 0);
    host_has_data := !rxf_seen;

    assert taken = chip_took "the bridge and the chip disagree on a word taken";
    assert count_next <= COMMAND_DEPTH "command fifo overflow";

    if consumed then
      assert command_memory[read_pointer] = parser_next "command word out of order";
      parser_next := parser_next + 1;
      undefine command_memory[read_pointer];
      read_pointer := (read_pointer + 1) % COMMAND_DEPTH;
    end;
    if taken then
      command_memory[write_pointer] := data_seen;
      write_pointer := (write_pointer + 1) % COMMAND_DEPTH;
    end;

    write_allowed := (bus_state = BUS_IDLE | bus_state = BUS_WRITE) & !(host_has_data & read_entry_allowed);
    drive := write_allowed & upstream_waiting & !strobe;

    bus_next := bus_state;
    switch bus_state
      case BUS_IDLE:
        if host_has_data & read_entry_allowed then bus_next := BUS_READ_ENTER;
        elsif upstream_waiting then bus_next := BUS_WRITE;
        end;
      case BUS_WRITE:
        if host_has_data & read_entry_allowed then bus_next := BUS_WRITE_LEAVE; end;
      case BUS_WRITE_LEAVE:
        bus_next := BUS_READ_ENTER;
      case BUS_READ_ENTER:
        bus_next := BUS_READ;
      case BUS_READ:
        if !host_has_data | !read_allowed then bus_next := BUS_READ_LEAVE; end;
      case BUS_READ_LEAVE:
        bus_next := BUS_IDLE;
    end;
    read_entering := (bus_state = BUS_IDLE & host_has_data & read_entry_allowed) | bus_state = BUS_WRITE_LEAVE;
    read_staying := bus_state = BUS_READ_ENTER | (bus_state = BUS_READ & host_has_data & read_allowed);
    read_strobe_next := !((bus_state = BUS_READ_ENTER | bus_state = BUS_READ) & read_allowed & host_has_data);

    -- the chip at the edge
    assert !(strobe & !oe_n) "ft_wr_n low while ft_oe_n is low";
    assert !(data_oe & !oe_n) "bus driven from both ends";
    assert strobe -> data_oe "word offered on an undriven bus";
    assert !(!rd_n & oe_n) "ft_rd_n low without ft_oe_n";
    transfer := !rd_n & !oe_n & oe_was_low & !chip_rxf_n;
    cover "word taken while the parser stalls" transfer & command_count >= COMMAND_DEPTH - 2;
    cover "fifo full" count_next = COMMAND_DEPTH;
    cover "read left for room" bus_state = BUS_READ & host_has_data & !read_allowed;
    cover "read ends on ft_rxf_n high" bus_state = BUS_READ & !host_has_data;
    if transfer then
      data_seen := chip_head;
      chip_head := chip_head + 1;
    else
      undefine data_seen;
    end;
    chip_took := transfer;
    oe_was_low := !oe_n;
    if host_writes then chip_sent := chip_sent + 1; end;
    rxf_seen := chip_rxf_n;
    chip_rxf_n := chip_head > chip_sent;
    read_strobe_seen := !rd_n;

    -- registers at the edge
    command_count := count_next;
    read_allowed := count_next + (rd_n ? 0 : 1) + READ_ROOM <= COMMAND_DEPTH;
    read_entry_allowed := count_next + READ_ENTRY_ROOM <= COMMAND_DEPTH;
    bus_state := bus_next;
    rd_n := read_strobe_next;
    oe_n := !(read_entering | read_staying);
    strobe := drive;
    data_oe := bus_next = BUS_WRITE;
  end;
end;

invariant "parser never ahead of the host"
  parser_next <= chip_head;

liveness "every command word reaches the parser"
  parser_next = DONE;
