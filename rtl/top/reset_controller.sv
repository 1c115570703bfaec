module reset_controller #(
  parameter int PULSE_CYCLES = 64
) (
  input  logic search_clock,
  input  logic board_reset_n,
  input  logic search_locked,
  input  logic hram_locked,
  input  logic [5:0] reset_request,
  input  logic [1:0] port_hold,
  output logic global_reset,
  output logic [5:0] domain_reset_request
);

  localparam int RX_A = 0;
  localparam int RX_B = 1;
  localparam int TX = 2;
  localparam int SEARCH = 3;
  localparam int HRAM = 4;
  localparam int BRIDGE = 5;

  logic power_reset;
  logic [5:0] software_reset;
  logic [5:0] pending;
  logic [4:0] delay;
  logic [$clog2(PULSE_CYCLES+1)-1:0] pulse_count [6];

  logic hram_locked_seen;

  assign power_reset = !board_reset_n || !search_locked;

  reset_sync global_sync (
    .clock(search_clock), .async_reset(power_reset), .reset(global_reset)
  );

  cdc_sync hram_lock_sync (
    .clock(search_clock), .reset(global_reset),
    .data_in(hram_locked), .data_out(hram_locked_seen)
  );

  // a pulse starts 16 cycles after the request, so the write's acknowledge reaches the bridge first
  always_ff @(posedge search_clock or posedge global_reset) begin
    if (global_reset) begin
      pending <= '0;
      delay <= '0;
    end else if (reset_request != 0) begin
      pending <= (delay == 0 ? '0 : pending) | reset_request;
      delay <= 5'd16;
    end else if (delay != 0) begin
      delay <= delay - 1'b1;
    end else begin
      pending <= '0;
    end
  end

  // software pulses, one counter per domain
  // A pulse that runs out while a new one for its domain waits out the delay
  // is held until the new one starts, so the domain stays in reset between them.
  for (genvar domain = 0; domain < 6; domain++) begin : pulse
    always_ff @(posedge search_clock or posedge global_reset) begin
      if (global_reset) begin
        pulse_count[domain] <= '0;
        software_reset[domain] <= 1'b0;
      end else if (pending[domain] && delay == 0) begin
        pulse_count[domain] <= ($clog2(PULSE_CYCLES+1))'(PULSE_CYCLES);
        software_reset[domain] <= 1'b1;
      end else if (pulse_count[domain] != 0) begin
        pulse_count[domain] <= pulse_count[domain] - 1'b1;
      end else if (!pending[domain] && !reset_request[domain]) begin
        software_reset[domain] <= 1'b0;
      end
    end
  end

  // requests are flop outputs, so each domain's reset_sync sees no glitch
  always_ff @(posedge search_clock or posedge global_reset) begin
    if (global_reset) domain_reset_request <= '1;
    else begin
      domain_reset_request[RX_A] <= software_reset[RX_A] || port_hold[0];
      domain_reset_request[RX_B] <= software_reset[RX_B] || port_hold[1];
      domain_reset_request[TX] <= software_reset[TX];
      domain_reset_request[SEARCH] <= software_reset[SEARCH];
      domain_reset_request[HRAM] <= software_reset[HRAM] || !hram_locked_seen;
      domain_reset_request[BRIDGE] <= software_reset[BRIDGE];
    end
  end

endmodule
