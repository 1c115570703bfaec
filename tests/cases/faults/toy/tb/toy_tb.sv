module toy_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;
  logic [3:0] count;

  toy dut (.clock(clock), .reset(reset), .count(count));

  always #5 clock = ~clock;

  initial begin
    repeat (2) @(posedge clock);
    reset <= 1'b0;
    repeat (5) @(posedge clock);
    #1;
    if (count == 4'd5) $display("PASS toy");
    else $display("FAIL toy: count %0d, expected 5", count);
    $finish;
  end

endmodule
