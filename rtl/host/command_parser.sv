module command_parser #(
  parameter int RESPONSE_TIMEOUT = 256
) (
  input  logic clock,
  input  logic reset,

  input  logic command_valid,
  output logic command_ready,
  input  logic [31:0] command_data,

  output logic request_valid,
  output logic [3:0] request_tag,
  output logic [31:0] request_errors,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic request_busy,

  input  logic response_valid,
  input  logic [3:0] response_tag,
  input  logic [31:0] response_data,
  input  logic search_down,

  output logic reply_valid,
  input  logic reply_ready,
  output logic [15:0] reply_address,
  output logic [31:0] reply_data,
  output logic upstream_quiet
);

  localparam logic [15:0] COMMAND_WRITE = 16'h1000;
  localparam logic [15:0] COMMAND_READ = 16'h2000;
  localparam logic [31:0] UNDEFINED = 32'hDEAD_BEEF;
  localparam logic [15:0] RESET_CONTROL = 16'h0003;
  localparam int SEARCH_RESET_BIT = 3;
  localparam int BRIDGE_RESET_BIT = 5;

  typedef enum logic [2:0] {
    COMMAND,
    DATA,
    ISSUE,
    WAIT,
    SETTLE
  } parser_state_t;

  parser_state_t state;

  // The tag keeps counting through a bridge reset, so that a response to a
  // request sent before the reset is never taken for the answer to a new one.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] next_tag = '0;
  logic [3:0] sent_tag = '0;
  /* verilator lint_on PROCASSINIT */

  logic [31:0] errors;
  logic reset_control_addressed;
  logic cut;
  logic [$clog2(RESPONSE_TIMEOUT)-1:0] cut_timer;
  logic response_matches;

  // Command words are decoded as they are taken, a cycle before use, to keep
  // the compare off the state logic.
  logic held;
  logic [31:0] held_word;
  logic held_write;
  logic held_read;
  logic held_reset_control;
  logic consume;

  assign consume = held && (state == COMMAND || state == DATA);
  assign command_ready = !held || consume;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      held <= 1'b0;
      held_write <= 1'b0;
      held_read <= 1'b0;
      held_reset_control <= 1'b0;
    end else if (command_valid && command_ready) begin
      held <= 1'b1;
      held_write <= command_data[31:16] == COMMAND_WRITE;
      held_read <= command_data[31:16] == COMMAND_READ;
      held_reset_control <= command_data[15:0] == RESET_CONTROL;
    end else if (consume) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clock)
    if (command_valid && command_ready) held_word <= command_data;

  // upstream quiet before a bridge reset
  // No upstream word is driven from the answer to a RESET_CONTROL write of the
  // bridge bit until that reset, which starts well within this wait. No word
  // is then on the pins when the reset starts, so every record is either whole
  // at the host or counted as dropped. The wait ends by itself only if the
  // reset never comes.
  logic [$clog2(RESPONSE_TIMEOUT)-1:0] quiet_timer;
  logic bridge_reset_acknowledged;

  assign bridge_reset_acknowledged = state == WAIT && response_matches && request_write
                                     && reset_control_addressed && request_data[BRIDGE_RESET_BIT];

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      upstream_quiet <= 1'b0;
      quiet_timer <= '0;
    end else if (bridge_reset_acknowledged) begin
      upstream_quiet <= 1'b1;
      quiet_timer <= '0;
    end else if (upstream_quiet) begin
      quiet_timer <= quiet_timer + 1'b1;
      if (quiet_timer == '1) upstream_quiet <= 1'b0;
    end
  end

  assign request_valid = state == ISSUE && !request_busy && (request_write || !reply_valid);
  assign request_tag = next_tag;
  assign request_errors = errors;
  assign response_matches = response_valid && response_tag == sent_tag;

  always_ff @(posedge clock)
    if (request_valid) begin
      next_tag <= next_tag + 1'b1;
      sent_tag <= next_tag;
    end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state <= COMMAND;
      errors <= '0;
      request_write <= 1'b0;
      request_address <= '0;
      reset_control_addressed <= 1'b0;
      request_data <= '0;
      reply_valid <= 1'b0;
      reply_address <= '0;
      reply_data <= '0;
      cut <= 1'b0;
      cut_timer <= '0;
    end else begin
      if (reply_valid && reply_ready) reply_valid <= 1'b0;

      case (state)
        COMMAND: begin
          if (held) begin
            request_address <= held_word[15:0];
            reset_control_addressed <= held_reset_control;
            if (held_write) begin
              request_write <= 1'b1;
              state <= DATA;
            end else if (held_read) begin
              request_write <= 1'b0;
              request_data <= '0;
              state <= ISSUE;
            end else begin
              errors <= errors + 1'b1;
            end
          end
        end

        DATA: begin
          if (held) begin
            request_data <= held_word;
            state <= ISSUE;
          end
        end

        ISSUE: begin
          if (request_valid) begin
            errors <= '0;
            cut <= 1'b0;
            cut_timer <= '0;
            state <= WAIT;
          end
        end

        WAIT: begin
          // A search reset can lose the response, so the access is given up a
          // while after the reset has ended.
          if (search_down) begin
            cut <= 1'b1;
            cut_timer <= '0;
          end else if (cut) begin
            cut_timer <= cut_timer + 1'b1;
          end

          if (response_matches || (cut && !search_down && cut_timer == '1)) begin
            if (!request_write) begin
              reply_valid <= 1'b1;
              reply_address <= request_address;
              reply_data <= response_matches ? response_data : UNDEFINED;
            end
            cut <= 1'b0;
            cut_timer <= '0;
            if (request_write && reset_control_addressed && request_data[SEARCH_RESET_BIT])
              state <= SETTLE;
            else
              state <= COMMAND;
          end
        end

        // The next access waits until the search reset it asked for is over,
        // since a request that meets the reset can lose its response.
        SETTLE: begin
          cut_timer <= cut_timer + 1'b1;
          if (search_down) cut <= 1'b1;
          if ((cut && !search_down) || (!cut && cut_timer == '1)) state <= COMMAND;
        end

        default: state <= COMMAND;
      endcase
    end
  end

endmodule
