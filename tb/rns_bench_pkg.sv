// ============================================================================
// rns_bench_pkg.sv  Testbench arithmetic model and constant sets
// ============================================================================

package rns_bench_pkg;

  localparam int MAX_LANES = 8;
  localparam int MAX_WORDS = MAX_LANES + 3;
  localparam int COEFFS    = 256;
  localparam int BANK_ROWS = 64;

  typedef logic [255:0]    beat_t;
  typedef longint unsigned word_t;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // xorshift64*, so every simulator draws the same sequence for a seed
  class Random;
    word_t state;

    function new(word_t seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function word_t next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned bits32();
      word_t value = next();
      return value[63:32];
    endfunction

    // uniform in low .. high
    function int range(int low, int high);
      word_t span = word_t'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function beat_t beat();
      beat_t value;
      for (int part = 0; part < 8; part++)
        value[32*part +: 32] = bits32();
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Modular arithmetic on 28-bit moduli
  // --------------------------------------------------------------------------

  function automatic word_t modulus(int k);
    return (word_t'(1) << 28) - (word_t'(k) << 17) + 1;
  endfunction

  function automatic word_t mulmod(word_t a, word_t b, word_t m);
    return ((a % m) * (b % m)) % m;
  endfunction

  function automatic word_t powmod(word_t base, word_t exponent, word_t m);
    word_t result = 1;
    base = base % m;
    while (exponent != 0) begin
      if (exponent[0])
        result = mulmod(result, base, m);
      base = mulmod(base, base, m);
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  // Miller-Rabin on bases 2, 3, 5 and 7 is exact below 3.2e9.
  function automatic bit is_prime(word_t n);
    word_t bases[4] = '{2, 3, 5, 7};
    word_t odd_part;
    word_t y;
    int    twos;
    bit    witness;

    if (n < 2)
      return 0;
    foreach (bases[b])
      if (n % bases[b] == 0)
        return n == bases[b];

    odd_part = n - 1;
    twos = 0;
    while (!odd_part[0]) begin
      odd_part = odd_part >> 1;
      twos++;
    end

    foreach (bases[b]) begin
      y = powmod(bases[b], odd_part, n);
      if (y == 1 || y == n - 1)
        continue;
      witness = 1;
      for (int step = 1; step < twos; step++) begin
        y = mulmod(y, y, n);
        if (y == n - 1) begin
          witness = 0;
          break;
        end
      end
      if (witness)
        return 0;
    end
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Montgomery reduction, two steps of 2^17
  // --------------------------------------------------------------------------

  function automatic word_t montgomery_step(word_t value, int k);
    word_t m = (~value + 1) & 64'h1_FFFF;
    return ((value + m) >> 17) + m * word_t'(2048 - k);
  endfunction

  function automatic word_t redc(word_t value, int k);
    word_t q = modulus(k);
    value = montgomery_step(value, k);
    value = montgomery_step(value, k);
    if (value >= q)
      value = value - q;
    return value;
  endfunction

  function automatic word_t slot_of(beat_t value, int slot);
    return word_t'(value[32*slot +: 32]);
  endfunction

  // --------------------------------------------------------------------------
  // Base extension from the bank rows of one set
  // --------------------------------------------------------------------------

  // Only the rows are read, as the lanes read them, so a wrong row layout
  // in a committed set shows up as a wrong result.
  function automatic beat_t extend(int lanes, beat_t rows[MAX_WORDS], beat_t load, output int alpha);
    word_t scaled[MAX_LANES];
    word_t sum;
    word_t accumulator;
    int    k_q;
    int    k_p;
    beat_t result = '0;

    sum = 0;
    for (int i = 0; i < lanes; i++) begin
      k_q = int'(slot_of(rows[0], i) >> 22) & 32'h3FF;
      scaled[i] = redc((slot_of(load, i) & 64'h0FFF_FFFF) * slot_of(rows[1], i), k_q);
      sum += (scaled[i] >> 16) * (slot_of(rows[0], i) & 64'hFFF);
    end
    alpha = int'((sum + (word_t'(1) << 22)) >> 23);

    for (int j = 0; j < lanes; j++) begin
      k_p = int'(slot_of(rows[0], j) >> 12) & 32'h3FF;
      accumulator = word_t'(alpha) * slot_of(rows[2], j);
      for (int d = 0; d < lanes; d++)
        accumulator += scaled[(j + d) % lanes] * slot_of(rows[3 + d], j);
      result[32*j +: 32] = 32'(redc(accumulator, k_p));
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Constant sets built from moduli
  // --------------------------------------------------------------------------

  class ConstantSet;
    int    lanes;
    int    k_q[MAX_LANES];
    int    k_p[MAX_LANES];
    word_t q[MAX_LANES];
    word_t p[MAX_LANES];
    beat_t rows[MAX_WORDS];

    function new(int lanes_in);
      lanes = lanes_in;
      foreach (rows[w])
        rows[w] = '0;
      foreach (k_q[i]) begin
        k_q[i] = 0;
        k_p[i] = 0;
        q[i] = 0;
        p[i] = 0;
      end
    endfunction

    // |Q / q_skip| mod m, skip = -1 for Q itself
    function word_t product_mod(int skip, word_t m);
      word_t value = 1;
      for (int i = 0; i < lanes; i++)
        if (i != skip)
          value = mulmod(value, q[i], m);
      return value;
    endfunction

    function void build();
      word_t r34;
      word_t scale;
      word_t recip;

      foreach (rows[w])
        rows[w] = '0;
      for (int i = 0; i < lanes; i++) begin
        q[i] = modulus(k_q[i]);
        p[i] = modulus(k_p[i]);
      end

      for (int j = 0; j < lanes; j++) begin
        recip = (word_t'(1) << 39) / q[j];
        rows[0][32*j +: 32] = {k_q[j][9:0], k_p[j][9:0], recip[11:0]};

        r34 = (word_t'(1) << 34) % q[j];
        scale = powmod(product_mod(j, q[j]), q[j] - 2, q[j]);
        rows[1][32*j +: 32] = 32'(mulmod(scale, r34, q[j]));

        r34 = (word_t'(1) << 34) % p[j];
        rows[2][32*j +: 32] = 32'((p[j] - mulmod(product_mod(-1, p[j]), r34, p[j])) % p[j]);

        for (int d = 0; d < lanes; d++)
          rows[3 + d][32*j +: 32] = 32'(mulmod(product_mod((j + d) % lanes, p[j]), r34, p[j]));
      end
    endfunction

    // x mod q_i of a number given as 16-bit digits, most significant first
    function beat_t residues(int digits[$]);
      beat_t value = '0;
      word_t r;
      for (int i = 0; i < lanes; i++) begin
        r = 0;
        foreach (digits[n])
          r = ((r << 16) + word_t'(digits[n])) % q[i];
        value[32*i +: 32] = 32'(r);
      end
      return value;
    endfunction

    // x mod p_j of the same number
    function beat_t residues_p(int digits[$]);
      beat_t value = '0;
      word_t r;
      for (int j = 0; j < lanes; j++) begin
        r = 0;
        foreach (digits[n])
          r = ((r << 16) + word_t'(digits[n])) % p[j];
        value[32*j +: 32] = 32'(r);
      end
      return value;
    endfunction
  endclass

  // k with 2^28 - k*2^17 + 1 prime, 0 < k < 1024
  function automatic void prime_ks(ref int ks[$]);
    ks.delete();
    for (int k = 1; k < 1024; k++)
      if (is_prime(modulus(k)))
        ks.push_back(k);
  endfunction

  function automatic ConstantSet random_set(int lanes, ref int ks[$], Random rng);
    ConstantSet made = new(lanes);
    int         chosen[$];
    int         pick;
    bit         taken;

    while (chosen.size() < 2 * lanes) begin
      pick = ks[rng.range(0, ks.size() - 1)];
      taken = 0;
      foreach (chosen[n])
        if (chosen[n] == pick)
          taken = 1;
      if (!taken)
        chosen.push_back(pick);
    end
    for (int i = 0; i < lanes; i++) begin
      made.k_q[i] = chosen[i];
      made.k_p[i] = chosen[lanes + i];
    end
    made.build();
    return made;
  endfunction

endpackage
