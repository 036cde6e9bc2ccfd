// Reference functions of the testbench

`timescale 1ns/1ps

package dse_tb_model_pkg;

  import dse_pkg::*;

  typedef logic [DATA_W-1:0] beat_t;

  typedef struct {
    logic [NUM_PREDICATES-1:0][COLUMN_W-1:0] column;
    logic [NUM_PREDICATES-1:0][OP_W-1:0]     op;
    logic [NUM_PREDICATES-1:0][31:0]         mask;
    logic [NUM_PREDICATES-1:0][31:0]         value;
    logic [TRUTH_BITS-1:0]                   truth;
  } settings_t;

  // Random numbers
  // The bench keeps its own generator so that a run repeats exactly
  // whatever the simulator does with $urandom.
  longint unsigned rng_state = 64'h0123_4567_89AB_CDEF;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h6A09_E667_F3BC_C909;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic logic [31:0] rand32();
    longint unsigned x;
    longint unsigned product;
    x = rng_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(rand32() % limit);
  endfunction

  function automatic beat_t rand_beat();
    beat_t beat;
    for (int word = 0; word < DATA_W / 32; word++)
      beat[32*word +: 32] = rand32();
    return beat;
  endfunction

  // CRC-32C, bitwise
  // The reference functions below are kept out of line, because the
  // simulator would otherwise copy their unrolled bodies into every caller.
  function automatic logic [31:0] crc_beat(logic [31:0] crc, beat_t beat);
    /* verilator no_inline_task */
    for (int k = 0; k < DATA_W; k++)
      crc = (crc[0] ^ beat[k]) ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    return crc;
  endfunction

  // Check against the standard check value of "123456789"
  function automatic bit crc_self_test();
    beat_t text;
    logic [31:0] crc;
    text = '0;
    text[71:0] = 72'h39_3837_3635_3433_3231;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < 72; k++)
      crc = (crc[0] ^ text[k]) ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    return ~crc == 32'hE306_9283;
  endfunction

  // Filter
  function automatic bit predicate(logic [31:0] word, logic [OP_W-1:0] op,
                                   logic [31:0] mask, logic [31:0] value);
    /* verilator no_inline_task */
    logic [31:0] masked;
    masked = word & mask;
    case (op)
      OP_EQ:   return masked == value;
      OP_NE:   return masked != value;
      OP_LT:   return masked < value;
      OP_LE:   return masked <= value;
      OP_GT:   return masked > value;
      OP_GE:   return masked >= value;
      OP_TRUE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit row_matches(settings_t settings, beat_t low, beat_t high);
    /* verilator no_inline_task */
    logic [31:0] columns [COLUMNS];
    logic [NUM_PREDICATES-1:0] index;
    for (int c = 0; c < COLUMNS / 2; c++) begin
      columns[c] = low[32*c +: 32];
      columns[c + COLUMNS / 2] = high[32*c +: 32];
    end
    for (int p = 0; p < NUM_PREDICATES; p++)
      index[p] = predicate(columns[settings.column[p]], settings.op[p], settings.mask[p], settings.value[p]);
    return settings.truth[index];
  endfunction

  // Settings that select no row, as after rst_apb_n
  function automatic settings_t zero_settings();
    settings_t settings;
    settings.column = '0;
    settings.op = '0;
    settings.mask = '0;
    settings.value = '0;
    settings.truth = '0;
    return settings;
  endfunction

  // Random predicate with a useful chance of being true
  function automatic void random_predicate(ref settings_t settings, input int p);
    logic [31:0] mask;
    case (rand_below(4))
      0: mask = 32'hFFFF_FFFF;
      1: mask = 32'h0000_0003 << rand_below(30);
      2: mask = 32'h0000_000F << rand_below(28);
      default: mask = rand32();
    endcase
    settings.column[p] = COLUMN_W'(rand_below(COLUMNS));
    settings.op[p] = OP_W'(rand_below(8));
    settings.mask[p] = mask;
    settings.value[p] = rand_below(8) == 0 ? rand32() : rand32() & mask;
  endfunction

  // Random settings whose truth table has about percent% ones
  function automatic settings_t random_settings(int percent);
    settings_t settings;
    settings = zero_settings();
    for (int p = 0; p < NUM_PREDICATES; p++)
      random_predicate(settings, p);
    for (int index = 0; index < TRUTH_BITS; index++)
      settings.truth[index] = rand_below(100) < percent;
    return settings;
  endfunction

  // Random predicates over a truth table of ones, so every row matches
  function automatic settings_t every_row_settings();
    settings_t settings;
    settings = zero_settings();
    for (int p = 0; p < NUM_PREDICATES; p++)
      random_predicate(settings, p);
    settings.truth = '1;
    return settings;
  endfunction

  // Settings that match when the top bit of one column is 0
  function automatic settings_t top_bit_settings(int column);
    settings_t settings;
    settings = zero_settings();
    for (int p = 0; p < NUM_PREDICATES; p++) begin
      settings.column[p] = COLUMN_W'(rand_below(COLUMNS));
      settings.op[p] = OP_W'(rand_below(8));
      settings.mask[p] = rand32();
      settings.value[p] = rand32();
    end
    settings.column[0] = COLUMN_W'(column);
    settings.op[0] = OP_EQ;
    settings.mask[0] = 32'h8000_0000;
    settings.value[0] = 32'h0;
    for (int index = 0; index < TRUTH_BITS; index++)
      settings.truth[index] = index[0];
    return settings;
  endfunction

endpackage
