`timescale 1ns / 1ps

module bridge_tb;

  localparam int WORDS = 6000;
  localparam int COMMANDS = 300;
  localparam int DRAIN_LIMIT = 200000;

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #5 clock = ~clock;

  logic [31:0] ft_data_out;
  logic ft_data_oe;
  logic [31:0] ft_data_in = '0;
  logic [3:0] ft_be_out;
  logic ft_be_oe;
  logic ft_txe_n = 1'b1;
  logic ft_rxf_n = 1'b1;
  logic ft_wr_n;
  logic ft_rd_n;
  logic ft_oe_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic ft_siwu_n;
  logic upstream_empty;
  logic clock_returned;
  /* verilator lint_on UNUSEDSIGNAL */

  logic upstream_valid = 1'b0;
  logic upstream_ready;
  logic [31:0] upstream_data = '0;
  logic upstream_mark = 1'b0;
  logic mark_delivered;
  logic quiet = 1'b0;
  logic downstream_valid;
  logic downstream_ready = 1'b0;
  logic [31:0] downstream_data;

  // ft_clk never stops here, so its marker toggles at every edge
  logic ft_clk_toggle = 1'b0;

  always @(posedge clock) ft_clk_toggle <= !ft_clk_toggle;

  ft601_bus dut (.*);

  // random numbers
  `include "random_numbers.svh"

  // word n of a test carries n in its low half, and every fifth word is marked
  logic [15:0] test_tag = '0;

  function automatic logic [31:0] word_value(int index);
    return {test_tag, 16'(index)};
  endfunction

  function automatic bit word_marked(int index);
    return index % 5 == 4;
  endfunction

  // planted fault, one expected word in 64 is changed
  bit corrupt = 0;

  function automatic logic [31:0] expected_value(int index);
    if (corrupt && index % 64 == 63) return word_value(index) ^ 32'h0000_8000;
    return word_value(index);
  endfunction

  // checks
  int errors = 0;
  string first_error = "";
  longint cycle = 0;

  task automatic fail(string message);
    if (errors == 0) first_error = $sformatf("%s at cycle %0d", message, cycle);
    errors++;
  endtask

  // ft_txe_n patterns
  typedef enum int {
    TXE_LOW,
    TXE_SINGLE,
    TXE_DOUBLE,
    TXE_RANDOM,
    TXE_FIFO
  } txe_mode_t;

  txe_mode_t txe_mode = TXE_LOW;
  int txe_gap = 0;
  int txe_high_left = 0;
  int chip_level = 0;
  int chip_depth = 64;
  int chip_packet = 16;
  int chip_credit_percent = 30;
  int chip_credit = 0;
  bit chip_full = 0;

  // source and sink state
  bit sending = 0;
  int words_sent = 0;
  int words_taken = 0;
  int marks_taken = 0;
  int marks_seen = 0;
  longint last_take_cycle = -10;
  bit last_take_marked = 0;
  int refusals = 0;
  int refusals_then_low = 0;
  int valid_percent = 80;
  int quiet_percent = 0;

  int commands_queued = 0;
  int commands_taken = 0;
  int commands_delivered = 0;
  int command_percent = 2;
  int ready_percent = 70;
  logic [31:0] commands [$];
  bit oe_seen = 0;
  bit refused_before = 0;

  function automatic logic [31:0] command_value(int index);
    return {16'hC0DE ^ test_tag, 16'(index)};
  endfunction

  always @(posedge clock) begin
    if (!reset) begin
      // a delivery mark follows the marked word two cycles after the edge that took it
      if (mark_delivered) begin
        marks_seen++;
        if (last_take_cycle != cycle - 2 || !last_take_marked)
          fail($sformatf("delivery mark without a marked word taken at the edge before (%0d words taken)",
                         words_taken));
      end

      // an upstream word moves when ft_wr_n and ft_txe_n are both low at the edge
      if (ft_wr_n === 1'b0 && ft_oe_n === 1'b0) fail("ft_wr_n low while ft_oe_n is low");
      if (ft_wr_n === 1'b0 && ft_txe_n === 1'b0) begin
        if (!ft_data_oe || !ft_be_oe || ft_be_out !== 4'hF) fail("upstream word taken while the bus is not driven");
        if (words_taken >= words_sent) begin
          fail($sformatf("word %h taken, but only %0d words were sent", ft_data_out, words_sent));
        end else if (ft_data_out !== expected_value(words_taken)) begin
          fail($sformatf("word %0d is %h, expected %h", words_taken, ft_data_out, expected_value(words_taken)));
        end
        last_take_cycle = cycle;
        last_take_marked = word_marked(words_taken);
        if (word_marked(words_taken)) marks_taken++;
        words_taken++;
      end
      // a refusal followed by a low edge is the case where a second word on its way could be taken
      if (refused_before && ft_txe_n === 1'b0) refusals_then_low++;
      refused_before = ft_wr_n === 1'b0 && ft_txe_n === 1'b1;
      if (refused_before) refusals++;

      // downstream command words
      if (ft_rd_n === 1'b0 && ft_oe_n === 1'b0 && oe_seen && ft_rxf_n === 1'b0) begin
        void'(commands.pop_front());
        commands_taken++;
      end
      if (ft_rd_n === 1'b0 && ft_oe_n !== 1'b0) fail("ft_rd_n low without ft_oe_n");
      if (ft_data_oe && ft_oe_n === 1'b0) fail("bus driven by both sides");
      oe_seen = ft_oe_n === 1'b0;
      if (downstream_valid && downstream_ready) begin
        if (downstream_data !== command_value(commands_delivered))
          fail($sformatf("command %0d is %h, expected %h", commands_delivered, downstream_data,
                         command_value(commands_delivered)));
        commands_delivered++;
      end
      if (sending && commands_queued < COMMANDS && chance(command_percent)) begin
        commands.push_back(command_value(commands_queued));
        commands_queued++;
      end
      ft_rxf_n <= commands.size() == 0;
      ft_data_in <= commands.size() != 0 ? commands[0] : 32'h0;
      downstream_ready <= chance(ready_percent);

      // the chip's ft_txe_n
      case (txe_mode)
        TXE_LOW: ft_txe_n <= 1'b0;
        TXE_SINGLE, TXE_DOUBLE: begin
          if (txe_high_left != 0) begin
            txe_high_left--;
            ft_txe_n <= 1'b1;
          end else if (txe_gap != 0) begin
            txe_gap--;
            ft_txe_n <= 1'b0;
          end else begin
            txe_high_left = txe_mode == TXE_SINGLE ? 0 : 1;
            txe_gap = random_range(0, 12);
            ft_txe_n <= 1'b1;
          end
        end
        TXE_RANDOM: ft_txe_n <= chance(30);
        TXE_FIFO: begin
          if (ft_wr_n === 1'b0 && ft_txe_n === 1'b0) chip_level++;
          chip_credit += random_range(0, 2 * chip_credit_percent);
          if (chip_credit >= 100 * chip_packet) begin
            chip_credit -= 100 * chip_packet;
            chip_level = chip_level > chip_packet ? chip_level - chip_packet : 0;
          end
          if (chip_level >= chip_depth) chip_full = 1;
          else if (chip_level <= chip_depth - chip_packet) chip_full = 0;
          ft_txe_n <= chip_full;
        end
        default: ft_txe_n <= 1'b0;
      endcase

      // the word source
      if (upstream_valid && upstream_ready) words_sent++;
      if (!upstream_valid || upstream_ready) begin
        upstream_valid <= sending && words_sent < WORDS && chance(valid_percent);
        upstream_data <= word_value(words_sent);
        upstream_mark <= word_marked(words_sent);
      end
      quiet <= chance(quiet_percent);
    end
    cycle <= cycle + 1;
  end

  // tests
  int passed = 0;
  int failed = 0;

  task automatic report(string name);
    if (errors == 0) begin
      $display("PASS %s (%0d words, %0d refused strobes, %0d followed by a low edge, %0d marks, %0d commands)",
               name, words_taken, refusals, refusals_then_low, marks_seen, commands_delivered);
      passed++;
    end else begin
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
      failed++;
    end
    errors = 0;
    first_error = "";
  endtask

  task automatic run_test(string name, txe_mode_t mode, int valid, int quiet_chance);
    int waited;

    test_tag = test_tag + 16'h0101;
    txe_mode = mode;
    valid_percent = valid;
    quiet_percent = quiet_chance;
    words_sent = 0;
    words_taken = 0;
    marks_taken = 0;
    marks_seen = 0;
    refusals = 0;
    refusals_then_low = 0;
    commands_queued = 0;
    commands_taken = 0;
    commands_delivered = 0;
    chip_level = 0;
    chip_credit = 0;
    chip_full = 0;
    sending = 1;

    waited = 0;
    while ((words_taken < WORDS || commands_delivered < commands_queued || commands_queued == 0)
           && waited < DRAIN_LIMIT) begin
      @(posedge clock);
      waited++;
    end
    sending = 0;
    txe_mode = TXE_LOW;
    quiet_percent = 0;
    repeat (20) @(posedge clock);
    #1;

    if (waited >= DRAIN_LIMIT)
      fail($sformatf("%0d of %0d words and %0d of %0d commands after %0d cycles", words_taken, WORDS,
                     commands_delivered, commands_queued, DRAIN_LIMIT));
    if (words_taken != WORDS) fail($sformatf("%0d words taken, %0d sent", words_taken, WORDS));
    if (marks_seen != marks_taken) fail($sformatf("%0d delivery marks for %0d marked words", marks_seen, marks_taken));
    report(name);
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    $display("bridge_tb, seed %0d", seed);

    reset = 1'b1;
    repeat (4) @(posedge clock);
    #1;
    reset = 1'b0;
    repeat (4) @(posedge clock);
    #1;

    if ($test$plusargs("corrupt")) begin
      corrupt = 1;
      run_test("planted fault, corrupted expected words", TXE_RANDOM, 80, 0);
    end else begin
      run_test("ft_txe_n low throughout", TXE_LOW, 100, 0);
      run_test("ft_txe_n high for single edges", TXE_SINGLE, 90, 0);
      run_test("ft_txe_n high for two edges", TXE_DOUBLE, 90, 0);
      run_test("ft_txe_n high at random edges, with quiet cycles", TXE_RANDOM, 70, 5);
      run_test("a 64-word chip FIFO emptied 16 words at a time", TXE_FIFO, 100, 0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(int'(failed != 0));
  end

  import "DPI-C" function void tb_exit(int code);

endmodule
