  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random() % 100 < 32'(percent);
  endfunction
