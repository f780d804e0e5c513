package pmu_stim_pkg;

  // lane events follow the constant-weight generators of the thesis "Constant-weight
  // pseudorandom vector generators", sections 2.4 and 3.1. a lane owns a 16-bit word of
  // weight k, which a random control bit either shifts cyclically or shifts with its first
  // bit held. the weight never changes and the first bit, which fires the lane, is 1 at
  // rate k/n. lane rates are normalized to the busiest lane as p'_i = (p_i / p_1) * b.
  localparam int WORD_BITS = 16;

  class lane_source;
    int lanes;
    logic [WORD_BITS-1:0] word [];
    logic [1:0] amplitude [];
    logic [1:0] event_value [];
    longint unsigned state;
    longint unsigned pool;
    int pool_bits;

    function new(int lanes, longint unsigned seed);
      this.lanes = lanes;
      word = new[lanes];
      amplitude = new[lanes];
      event_value = new[lanes];
      state = (seed == 0) ? 64'h9E3779B97F4A7C15 : seed;
      pool = 0;
      pool_bits = 0;
      for (int i = 0; i < lanes; i++) begin
        word[i] = '0;
        amplitude[i] = 2'd0;
        event_value[i] = 2'd0;
      end
    endfunction

    // xorshift64, a word-wide linear feedback generator
    function longint unsigned next_word();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function logic [1:0] next_bits();
      logic [1:0] bits;
      if (pool_bits < 2) begin
        pool = next_word();
        pool_bits = 64;
      end
      bits = pool[1:0];
      pool = pool >> 2;
      pool_bits -= 2;
      return bits;
    endfunction

    function int below(int limit);
      return int'(next_word() % longint'(limit));
    endfunction

    // amplitude 0 draws a value from 1 to 3 at every event
    function void set_rate(int lane, int weight, logic [1:0] value);
      logic [WORD_BITS-1:0] pattern;
      int turn = below(WORD_BITS);
      if (weight >= WORD_BITS)
        pattern = '1;
      else if (weight <= 0)
        pattern = '0;
      else
        pattern = WORD_BITS'((32'd1 << weight) - 1);
      word[lane] = (pattern << turn) | (pattern >> (WORD_BITS - turn));
      amplitude[lane] = value;
    endfunction

    function void set_all(int weight, logic [1:0] value);
      for (int i = 0; i < lanes; i++)
        set_rate(i, weight, value);
    endfunction

    // relative weights drawn from 1 to 16, normalized to the busiest lane's rate
    function void set_profile(int first, int count, int busiest, logic [1:0] value);
      int relative [];
      int largest = 1;
      relative = new[count];
      for (int i = 0; i < count; i++) begin
        relative[i] = 1 + below(16);
        if (relative[i] > largest)
          largest = relative[i];
      end
      for (int i = 0; i < count; i++)
        set_rate(first + i, (relative[i] * busiest + largest / 2) / largest, value);
    endfunction

    function void step();
      for (int i = 0; i < lanes; i++) begin
        logic [WORD_BITS-1:0] x = word[i];
        logic [1:0] control = next_bits();
        if (control[0])
          x = {x[WORD_BITS-2:1], x[WORD_BITS-1], x[0]};
        else
          x = {x[WORD_BITS-2:0], x[WORD_BITS-1]};
        word[i] = x;
        if (!x[0])
          event_value[i] = 2'd0;
        else if (amplitude[i] != 2'd0)
          event_value[i] = amplitude[i];
        else
          event_value[i] = (control[1] ? 2'd3 : (next_bits()[0] ? 2'd2 : 2'd1));
      end
    endfunction
  endclass

endpackage
