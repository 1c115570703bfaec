module skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic clock,
  input  logic reset,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries and a registered count, so that both readies and valids leave registers
  logic [1:0][WIDTH-1:0] words;
  logic [1:0] count;
  logic head;
  logic push;
  logic pop;

  assign in_ready = count != 2'd2;
  assign out_valid = count != '0;
  assign out_data = words[head];
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      count <= '0;
      head <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (pop) head <= !head;
    end
  end

  always_ff @(posedge clock)
    if (push) words[head ^ count[0]] <= in_data;

endmodule
