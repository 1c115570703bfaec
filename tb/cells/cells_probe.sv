module cells_probe (
  input logic clock,
  input logic reset,
  input logic enable,
  input logic [31:0] stimulus_a,
  input logic [31:0] stimulus_b,
  input logic [31:0] stimulus_c,
  output logic [511:0] observed
);

  // multipliers
  logic signed [35:0] product_signed;
  logic [35:0] product_unsigned;
  logic signed [27:0] product_mixed;
  logic [41:0] product_wide;

  always_ff @(posedge clock) begin
    product_signed <= $signed(stimulus_a[17:0]) * $signed(stimulus_b[17:0]);
    product_unsigned <= stimulus_a[17:0] * stimulus_c[17:0];
    product_mixed <= $signed(stimulus_b[13:0]) * $signed({1'b0, stimulus_c[12:0]});
    product_wide <= stimulus_a[23:0] * stimulus_b[17:0];
  end

  // block memories of each width
  logic [17:0] memory18 [1024];
  logic [8:0] memory9 [2048];
  logic [3:0] memory4 [4096];
  logic [1:0] memory2 [8192];
  logic memory1 [16384];
  logic [35:0] memory36 [512];
  logic [17:0] read18, read18_through;
  logic [8:0] read9;
  logic [3:0] read4;
  logic [1:0] read2;
  logic read1;
  logic [35:0] read36;
  logic [17:0] read18_registered;

  always_ff @(posedge clock) begin
    if (stimulus_c[31]) memory18[stimulus_a[9:0]] <= stimulus_b[17:0];
    read18 <= memory18[stimulus_b[27:18]];
  end

  always_ff @(posedge clock) begin
    read18_registered <= read18;
  end

  logic [17:0] through_memory [1024];
  always_ff @(posedge clock) begin
    if (stimulus_c[30]) begin
      through_memory[stimulus_a[19:10]] <= stimulus_c[17:0];
      read18_through <= stimulus_c[17:0];
    end else begin
      read18_through <= through_memory[stimulus_a[19:10]];
    end
  end

  always_ff @(posedge clock) begin
    if (stimulus_c[29]) memory9[stimulus_a[10:0]] <= stimulus_b[8:0];
    read9 <= memory9[stimulus_c[10:0]];
  end

  always_ff @(posedge clock) begin
    if (stimulus_c[28]) memory4[stimulus_a[11:0]] <= stimulus_b[3:0];
    read4 <= memory4[stimulus_c[11:0]];
  end

  always_ff @(posedge clock) begin
    if (stimulus_c[27]) memory2[stimulus_a[12:0]] <= stimulus_b[1:0];
    read2 <= memory2[stimulus_c[12:0]];
  end

  always_ff @(posedge clock) begin
    if (stimulus_c[26]) memory1[stimulus_a[13:0]] <= stimulus_b[0];
    read1 <= memory1[stimulus_c[13:0]];
  end

  always_ff @(posedge clock) begin
    if (stimulus_c[25]) memory36[stimulus_a[8:0]] <= {stimulus_b[3:0], stimulus_c};
    read36 <= memory36[stimulus_b[8:0]];
  end

  // byte-enabled memory
  logic [17:0] byte_memory [1024];
  logic [17:0] byte_read;
  always_ff @(posedge clock) begin
    if (stimulus_c[24]) byte_memory[stimulus_a[29:20]][8:0] <= stimulus_b[8:0];
    if (stimulus_c[23]) byte_memory[stimulus_a[29:20]][17:9] <= stimulus_b[17:9];
    byte_read <= byte_memory[stimulus_c[29:20]];
  end

  // two write ports into one row of a block RAM in the same edge
  logic [8:0] dual_memory [2048];
  logic [8:0] dual_read_a;
  logic [8:0] dual_read_b;
  logic [10:0] dual_address;

  assign dual_address = stimulus_a[10:0];

  always @(posedge clock) begin
    if (stimulus_c[19]) dual_memory[dual_address] <= stimulus_b[8:0];
    dual_read_a <= dual_memory[dual_address];
  end

  always @(posedge clock) begin
    if (stimulus_c[18]) dual_memory[dual_address ^ 11'h1] <= stimulus_b[17:9];
    dual_read_b <= dual_memory[dual_address ^ 11'h1];
  end

  // initialised read-only memories
  logic [17:0] table18 [1024];
  logic [8:0] table9 [2048];
  logic [3:0] table4 [4096];
  logic [17:0] table18_read;
  logic [8:0] table9_read;
  logic [3:0] table4_read;

  initial begin
    for (int i = 0; i < 1024; i++) table18[i] = 18'((i * 40503) >> 5);
    for (int i = 0; i < 2048; i++) table9[i] = 9'((i * 40503) >> 3);
    for (int i = 0; i < 4096; i++) table4[i] = 4'((i * 97) >> 2);
  end

  always_ff @(posedge clock) begin
    table18_read <= table18[stimulus_a[9:0]];
    table9_read <= table9[stimulus_b[10:0]];
    table4_read <= table4[stimulus_c[11:0]];
  end

  // distributed memories
  logic [3:0] small_memory [16];
  logic [7:0] medium_memory [32];
  always_ff @(posedge clock) begin
    if (stimulus_c[22]) small_memory[stimulus_a[3:0]] <= stimulus_b[3:0];
    if (stimulus_c[21]) medium_memory[stimulus_a[8:4]] <= stimulus_b[11:4];
  end

  // arithmetic and registers
  logic [31:0] accumulator;
  logic [31:0] difference;
  logic less, equal, greater_signed;
  logic [7:0] set_register;
  logic [7:0] synchronous_register;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      accumulator <= 32'h1234_5678;
    else if (enable)
      accumulator <= accumulator + stimulus_a;

  always_ff @(posedge clock or posedge reset)
    if (reset)
      set_register <= 8'hA5;
    else
      set_register <= set_register ^ stimulus_b[7:0];

  always_ff @(posedge clock) begin
    difference <= stimulus_a - stimulus_b;
    less <= stimulus_a < stimulus_c;
    equal <= stimulus_a[15:0] == stimulus_b[15:0];
    greater_signed <= $signed(stimulus_b) > $signed(stimulus_c);
    if (stimulus_c[20])
      synchronous_register <= 8'h3C;
    else if (enable)
      synchronous_register <= stimulus_c[7:0];
  end

  assign observed = {
    product_signed, product_unsigned, product_mixed, product_wide,
    read18 ^ read18_registered ^ read18_through, read9, read4, read2, read1, read36 ^ {18'h0, byte_read},
    table18_read, table9_read, table4_read,
    small_memory[stimulus_b[23:20]], medium_memory[stimulus_b[28:24]],
    accumulator ^ difference, less, equal, greater_signed, set_register, synchronous_register,
    dual_read_a, dual_read_b
  };

endmodule
