`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input D0,
  input D1,
  input SCLK,
  input RST,
  output Q
);

  // Q is a register updated on both edges, so it never shows a zero-width pulse
  reg out;
  reg second_half;

  // Capture window of the input registers around the rising edge of SCLK,
  // assumed figures. An input that moves inside it leaves its register
  // undecided, and the half it feeds then starts at the other value and
  // settles late, which gives a short pulse. A change in the simulation step
  // of the edge itself is the launch from the same clock and does not count.
  real setup_time = 0.2;
  real hold_time = 0.2;
  real settle_time = 2.0;
  real same_step = 0.01;

  realtime rise_time;
  realtime change_time [0:1];
  reg value_before [0:1];
  reg value_now [0:1];
  reg undecided [0:1];
  reg other [0:1];
  integer half_count;

  initial begin
    out = 1'b0;
    second_half = 1'b0;
    rise_time = -1.0;
    change_time[0] = -1.0;
    change_time[1] = -1.0;
    value_now[0] = 1'b0;
    value_now[1] = 1'b0;
    undecided[0] = 1'b0;
    undecided[1] = 1'b0;
    half_count = 0;
  end

  // the half ends at the next edge of SCLK, unless it comes first
  task settle(input reg first, input reg final_value);
    integer half;
    begin
      half = half_count;
      out = first;
      fork
        begin
          #(settle_time);
          if (half_count == half)
            out = final_value;
        end
      join_none
    end
  endtask

  task input_change(input integer index, input reg value);
    begin
      if (RST !== 1'b1 && rise_time >= 0.0 && $realtime - rise_time > same_step
          && $realtime - rise_time < hold_time && value !== value_now[index]) begin
        undecided[index] = 1'b1;
        other[index] = value;
        if (index == 0 && SCLK === 1'b1)
          settle(value, out);
      end
      value_before[index] = value_now[index];
      value_now[index] = value;
      change_time[index] = $realtime;
    end
  endtask

  always @(D0) input_change(0, D0);
  always @(D1) input_change(1, D1);

  function setup_missed(input integer index);
    setup_missed = change_time[index] >= 0.0 && $realtime - change_time[index] > same_step
                   && $realtime - change_time[index] < setup_time && value_before[index] !== value_now[index];
  endfunction

  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      out <= 1'b0;
      second_half <= 1'b0;
      half_count = half_count + 1;
      undecided[0] = 1'b0;
      undecided[1] = 1'b0;
    end else if (SCLK) begin
      half_count = half_count + 1;
      rise_time = $realtime;
      undecided[0] = setup_missed(0);
      other[0] = value_before[0];
      undecided[1] = setup_missed(1);
      other[1] = value_before[1];
      second_half <= D1;
      if (undecided[0])
        settle(other[0], D0);
      else
        out <= D0;
    end else begin
      half_count = half_count + 1;
      if (undecided[1] && other[1] !== second_half)
        settle(other[1], second_half);
      else
        out <= second_half;
      undecided[1] = 1'b0;
    end

  assign Q = out;

endmodule
