module ft601_bus #(
  parameter int COMMAND_DEPTH_LOG2 = 4
) (
  input  logic clock,
  input  logic reset,

  output logic [31:0] ft_data_out,
  output logic ft_data_oe,
  input  logic [31:0] ft_data_in,
  output logic [3:0] ft_be_out,
  output logic ft_be_oe,
  input  logic ft_txe_n,
  input  logic ft_rxf_n,
  output logic ft_wr_n,
  output logic ft_rd_n,
  output logic ft_oe_n,
  output logic ft_siwu_n,
  input  logic ft_clk_toggle,
  output logic clock_returned,

  input  logic upstream_valid,
  output logic upstream_ready,
  input  logic [31:0] upstream_data,
  input  logic upstream_mark,
  output logic mark_delivered,
  output logic upstream_empty,
  input  logic quiet,

  output logic downstream_valid,
  input  logic downstream_ready,
  output logic [31:0] downstream_data
);

  localparam int COMMAND_DEPTH = 1 << COMMAND_DEPTH_LOG2;
  localparam int READ_ENTRY_ROOM = 4;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE,
    BUS_WRITE_LEAVE,
    BUS_READ_ENTER,
    BUS_READ,
    BUS_READ_LEAVE
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_next;

  assign ft_be_out = 4'hF;
  assign ft_siwu_n = 1'b1;

  // input registers in the I/O cells
  logic txe_seen;
  logic rxf_seen;
  logic [31:0] data_seen;
  logic read_strobe_seen;
  logic read_strobe_n;

  IFS1P3BX txe_register (.D(ft_txe_n), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(txe_seen));
  IFS1P3BX rxf_register (.D(ft_rxf_n), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(rxf_seen));

  // The ft_data output registers have no reset, so that a reset cannot cut the
  // word on the pins before the chip's edge. Their input registers share the
  // I/O cell's one reset line and go without it too.
  for (genvar i = 0; i < 32; i++) begin : data_in_register
    IFS1P3DX pin (.D(ft_data_in[i]), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(data_seen[i]));
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) read_strobe_seen <= 1'b0;
    else read_strobe_seen <= !read_strobe_n;

  // ft_clk edges
  // PLL C can run on after ft_clk stops, and its edges then sample pins that no longer change. The toggle
  // of ft_clk is sampled with the pins, so an unchanged sample marks an edge without ft_clk. From the first
  // such edge the samples are not used until the domain is reset. Whether the edge of a transfer came is
  // known only from the next sample, so acceptances and command words are confirmed a cycle later.
  // The marker sample heads the longest paths of the bridge, so every register below is written as if the
  // edge came and takes live last, in its clock enable or in the one LUT in front of it.
  logic toggle_seen;
  logic toggle_before;
  logic primed;
  logic stopped;
  logic watching;
  logic live;

  always_ff @(posedge clock)
    toggle_seen <= ft_clk_toggle;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      toggle_before <= 1'b0;
      primed <= 1'b0;
      stopped <= 1'b0;
      watching <= 1'b0;
    end else begin
      toggle_before <= toggle_seen;
      primed <= 1'b1;
      if (primed && toggle_seen == toggle_before) stopped <= 1'b1;
      watching <= !stopped && !(primed && toggle_seen == toggle_before);
    end
  end

  assign live = watching && toggle_seen != toggle_before;
  assign clock_returned = stopped && toggle_seen != toggle_before;

  // downstream command words
  logic [31:0] command_memory [COMMAND_DEPTH];
  logic [COMMAND_DEPTH_LOG2-1:0] command_write_pointer;
  logic [COMMAND_DEPTH_LOG2-1:0] command_read_pointer;
  logic [COMMAND_DEPTH_LOG2:0] command_count;
  logic [COMMAND_DEPTH_LOG2:0] count_next;
  logic taken_sampled;
  logic take_pending;
  logic [31:0] take_word;
  logic taken;
  logic consumed;
  logic read_allowed;
  logic read_entry_allowed;
  logic read_allowed_next;
  logic read_entry_allowed_next;
  logic host_waiting;

  assign host_waiting = !rxf_seen;
  assign taken_sampled = read_strobe_seen && host_waiting && live;
  assign taken = take_pending && live;
  assign consumed = downstream_valid && downstream_ready;
  assign count_next = command_count + (COMMAND_DEPTH_LOG2 + 1)'(taken) - (COMMAND_DEPTH_LOG2 + 1)'(consumed);
  assign downstream_valid = command_count != '0;
  assign downstream_data = command_memory[command_read_pointer];

  always_ff @(posedge clock)
    take_word <= data_seen;

  always_ff @(posedge clock)
    if (taken) command_memory[command_write_pointer] <= take_word;

  // The read permissions are registered to keep the count off the strobes.
  // Reading goes on only while every word that can still arrive fits: the
  // one taken next cycle, the one the pins may take after it and the one
  // asked for then. A word waiting for its confirmation counts as arrived.
  // The count is compared with the limit for every change that a cycle can
  // bring, from one word out to three in, and the cycle's words then shift
  // the choice, so that no adder lies between the pin samples and the
  // permission registers.
  logic [4:0] read_room;
  logic [3:0] entry_room;
  logic [4:0] read_choice;
  logic [3:0] entry_choice;

  for (genvar change = -1; change <= 3; change++) begin : room
    assign read_room[change + 1] = command_count <= (COMMAND_DEPTH_LOG2 + 1)'(COMMAND_DEPTH - 2 - change);
    if (change <= 2) begin : entry
      assign entry_room[change + 1] = command_count <= (COMMAND_DEPTH_LOG2 + 1)'(COMMAND_DEPTH - READ_ENTRY_ROOM - change);
    end
  end

  always_comb begin
    read_choice = read_room;
    entry_choice = entry_room;
    if (!consumed) begin
      read_choice = read_choice >> 1;
      entry_choice = entry_choice >> 1;
    end
    if (taken) begin
      read_choice = read_choice >> 1;
      entry_choice = entry_choice >> 1;
    end
    if (taken_sampled) begin
      read_choice = read_choice >> 1;
      entry_choice = entry_choice >> 1;
    end
    if (!read_strobe_n) read_choice = read_choice >> 1;
    read_allowed_next = read_choice[0];
    read_entry_allowed_next = entry_choice[0];
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      command_write_pointer <= '0;
      command_read_pointer <= '0;
      command_count <= '0;
      take_pending <= 1'b0;
      read_allowed <= 1'b0;
      read_entry_allowed <= 1'b0;
    end else begin
      if (taken) command_write_pointer <= command_write_pointer + 1'b1;
      if (consumed) command_read_pointer <= command_read_pointer + 1'b1;
      command_count <= count_next;
      take_pending <= taken_sampled;
      read_allowed <= read_allowed_next;
      read_entry_allowed <= read_entry_allowed_next;
    end
  end

  // upstream replay buffer
  // One word every second edge leaves at most one word unconfirmed, so two
  // slots hold it and the word behind it, which its ft_txe_n sample selects.
  localparam int REPLAY_DEPTH = 2;
  localparam int SLOT_WIDTH = $clog2(REPLAY_DEPTH);
  localparam int POINTER_WIDTH = SLOT_WIDTH + 1;

  logic [31:0] replay_memory [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0] replay_mark;
  logic [POINTER_WIDTH-1:0] fill_pointer;
  logic [POINTER_WIDTH-1:0] accept_pointer;
  logic [POINTER_WIDTH-1:0] accept_following;
  logic [POINTER_WIDTH-1:0] fill_next;
  logic strobe;
  logic offered;
  logic pins_mark;
  logic offered_mark;
  logic accepted_mark;
  logic accepting;
  logic accepted;
  logic [POINTER_WIDTH-1:0] accept_live;
  logic words_waiting;
  logic write_allowed;
  logic drive_wanted;
  logic drive;
  logic push;
  logic room_live;
  logic room_held;

  assign push = upstream_valid && upstream_ready;
  assign accepting = offered && !txe_seen;
  assign accepted = accepting && live;
  assign accept_live = accepting ? accept_following : accept_pointer;
  assign fill_next = fill_pointer + POINTER_WIDTH'(push);
  assign words_waiting = accept_live != fill_pointer;
  assign room_live = POINTER_WIDTH'(fill_next - accept_live) < POINTER_WIDTH'(REPLAY_DEPTH);
  assign room_held = POINTER_WIDTH'(fill_next - accept_pointer) < POINTER_WIDTH'(REPLAY_DEPTH);

  // The txe_n sample of the last offer arrives in the cycle that loads the
  // pins for the edge after next, so the offer alternates with an idle edge
  // and is always the oldest word the chip has not taken.
  assign write_allowed = (bus_state == BUS_IDLE || bus_state == BUS_WRITE) && !(host_waiting && read_entry_allowed);
  assign drive_wanted = write_allowed && !strobe && words_waiting && !quiet;
  assign drive = drive_wanted && live;

  always_ff @(posedge clock)
    if (push) begin
      replay_memory[fill_pointer[SLOT_WIDTH-1:0]] <= upstream_data;
      replay_mark[fill_pointer[SLOT_WIDTH-1:0]] <= upstream_mark;
    end

  // The data registers load the selected word in every cycle and are read
  // by the chip only with ft_wr_n low. The replay memory starts at zero, so
  // the bus never carries an unknown value while it is driven. The word is
  // selected without live, because ft_wr_n stays high at every edge for
  // which live was low.
  logic [31:0] data_next;
  logic mark_next;

  initial
    for (int i = 0; i < REPLAY_DEPTH; i++) replay_memory[i] = '0;

  assign data_next = replay_memory[accept_live[SLOT_WIDTH-1:0]];
  assign mark_next = replay_mark[accept_live[SLOT_WIDTH-1:0]];

  for (genvar i = 0; i < 32; i++) begin : data_out_register
    OFS1P3DX pin (.D(data_next[i]), .SP(1'b1), .SCLK(clock), .CD(1'b0), .Q(ft_data_out[i]));
  end

  OFS1P3BX write_strobe_register (.D(!drive), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(ft_wr_n));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      fill_pointer <= '0;
      accept_pointer <= '0;
      accept_following <= POINTER_WIDTH'(1);
      strobe <= 1'b0;
      offered <= 1'b0;
      pins_mark <= 1'b0;
      offered_mark <= 1'b0;
      accepted_mark <= 1'b0;
      upstream_ready <= 1'b0;
    end else begin
      fill_pointer <= fill_next;
      if (live) begin
        accept_pointer <= accept_live;
        accept_following <= accept_live + 1'b1;
      end
      strobe <= drive;
      offered <= strobe;
      pins_mark <= drive && mark_next;
      offered_mark <= pins_mark;
      accepted_mark <= offered_mark && accepted;
      upstream_ready <= live ? room_live : room_held;
    end
  end

  // a marked word counts once the edge that took it is known to have come
  assign mark_delivered = accepted_mark && live;
  assign upstream_empty = fill_pointer == accept_pointer;

  // bus direction
  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_IDLE:
        if (host_waiting && read_entry_allowed) bus_next = BUS_READ_ENTER;
        else if (words_waiting) bus_next = BUS_WRITE;
      BUS_WRITE:
        if (host_waiting && read_entry_allowed) bus_next = BUS_WRITE_LEAVE;
      BUS_WRITE_LEAVE:
        bus_next = BUS_READ_ENTER;
      BUS_READ_ENTER:
        bus_next = BUS_READ;
      BUS_READ:
        if (!host_waiting || !read_allowed) bus_next = BUS_READ_LEAVE;
      BUS_READ_LEAVE:
        bus_next = BUS_IDLE;
      default:
        bus_next = BUS_IDLE;
    endcase
  end

  // The read strobes are decoded from the state and the rxf_n sample alone,
  // so that the pin registers on the bottom edge do not wait for the write side.
  logic read_strobe_next;
  logic output_enable_next;
  logic read_entering;
  logic read_staying;
  logic reading;

  assign read_entering = (bus_state == BUS_IDLE && host_waiting && read_entry_allowed) || bus_state == BUS_WRITE_LEAVE;
  assign read_staying = bus_state == BUS_READ_ENTER || (bus_state == BUS_READ && host_waiting && read_allowed);
  assign reading = (bus_state == BUS_READ_ENTER || bus_state == BUS_READ) && read_allowed && host_waiting;
  assign read_strobe_next = !(reading && live);
  assign output_enable_next = !(live && (read_entering || read_staying));

  OFS1P3BX read_strobe_register (.D(read_strobe_next), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(ft_rd_n));
  OFS1P3BX output_enable_register (.D(output_enable_next), .SP(1'b1), .SCLK(clock), .PD(reset), .Q(ft_oe_n));

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      bus_state <= BUS_IDLE;
      read_strobe_n <= 1'b1;
    end else begin
      if (live) bus_state <= bus_next;
      read_strobe_n <= read_strobe_next;
    end
  end

  // The output enables take the reset at the first edge in reset, with the
  // data, so that the word on the pins stays whole while ft_wr_n rises.
  always_ff @(posedge clock) begin
    if (reset) begin
      ft_data_oe <= 1'b0;
      ft_be_oe <= 1'b0;
    end else if (live) begin
      ft_data_oe <= bus_next == BUS_WRITE;
      ft_be_oe <= bus_next == BUS_WRITE;
    end
  end

endmodule
