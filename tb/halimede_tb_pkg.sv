// Formats, reference arithmetic and shared scoreboard state of the top-level testbench
package halimede_tb_pkg;

  typedef logic [95:0]       beat_t;
  typedef logic [3:0][95:0]  quad_t;
  typedef logic [383:0]      coef_t;
  typedef logic [511:0]      csi_t;

  localparam int GROUPS      = 256;
  localparam int GENERATIONS = 8;
  localparam int PATH_BYPASS = 1;
  localparam int PATH_FUNC   = 2;

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_GUARD    = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [7:0] MAP_IDENTITY = 8'hE4;

  // Errors
  int unsigned error_count;

  int unsigned beat_errors;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count - beat_errors <= 60)
      $display("[%0t] error: %s", $time, text);
  endfunction

  // Mismatching blocks usually come in runs, so only the first few are printed
  function automatic void beat_error(string text);
    beat_errors++;
    error_count++;
    if (beat_errors <= 12)
      $display("[%0t] error: %s", $time, text);
    else if (beat_errors == 13)
      $display("[%0t] error: further mismatching blocks are counted but not printed", $time);
  endfunction

  // Fixed-point helpers
  function automatic longint rnd(longint value, int shift);
    if (shift == 0)
      return value;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  function automatic logic [23:0] pack_bin(longint re, longint im);
    logic [11:0] re_bits;
    logic [11:0] im_bits;
    re_bits = re[11:0];
    im_bits = im[11:0];
    return {re_bits, im_bits};
  endfunction

  // Partition math: chain beats of one data group
  function automatic quad_t precode(coef_t word, quad_t x);
    /* verilator no_inline_task */
    quad_t y;
    longint wr [16];
    longint wi [16];
    longint xr [4];
    longint xi [4];
    longint sum_re;
    longint sum_im;
    for (int j = 0; j < 16; j++) begin
      wr[j] = longint'($signed(word[24 * j + 12 +: 12]));
      wi[j] = longint'($signed(word[24 * j +: 12]));
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        xr[k] = longint'($signed(x[k][24 * i + 12 +: 12]));
        xi[k] = longint'($signed(x[k][24 * i +: 12]));
      end
      for (int m = 0; m < 4; m++) begin
        sum_re = 0;
        sum_im = 0;
        for (int k = 0; k < 4; k++) begin
          sum_re += wr[4 * m + k] * xr[k] - wi[4 * m + k] * xi[k];
          sum_im += wr[4 * m + k] * xi[k] + wi[4 * m + k] * xr[k];
        end
        y[m][24 * i +: 24] = pack_bin(sat(rnd(sum_re, 11), 12), sat(rnd(sum_im, 11), 12));
      end
    end
    return y;
  endfunction

  // A muted chain carries zeros in every data bit, and the others what they would carry anyway
  function automatic bit chains_match(quad_t expected, quad_t actual, logic [3:0] mute);
    for (int m = 0; m < 4; m++)
      if (mute[m] ? actual[m] !== '0 : actual[m] !== expected[m])
        return 0;
    return 1;
  endfunction

  function automatic quad_t spatial_map(logic [7:0] map, quad_t x);
    quad_t y;
    for (int m = 0; m < 4; m++)
      y[m] = x[map[2 * m +: 2]];
    return y;
  endfunction

  // ZF engine numerics, bit exact
  function automatic int bit_length(longint value);
    int n;
    n = 0;
    while (value > 0) begin
      n++;
      value = value >>> 1;
    end
    return n;
  endfunction

  function automatic coef_t zf_precoder(csi_t csi, longint alpha, int out_shift);
    /* verilator no_inline_task */
    longint hr [4][4];
    longint hi [4][4];
    longint ar [4][8];
    longint ai [4][8];
    longint br [4][8];
    longint bi [4][8];
    longint re;
    longint im;
    longint p;
    longint mant;
    longint q;
    int e;
    coef_t word;

    for (int r = 0; r < 4; r++)
      for (int c = 0; c < 4; c++) begin
        hr[r][c] = longint'($signed(csi[32 * (4 * r + c) + 16 +: 16]));
        hi[r][c] = longint'($signed(csi[32 * (4 * r + c) +: 16]));
      end

    // Gram matrix plus regularization, and the augmented matrix
    for (int i = 0; i < 4; i++) begin
      re = 0;
      for (int c = 0; c < 4; c++)
        re += hr[i][c] * hr[i][c] + hi[i][c] * hi[i][c];
      ar[i][i] = sat(rnd(re, 18) + ((alpha < 1) ? 1 : alpha), 24);
      ai[i][i] = 0;
      for (int j = i + 1; j < 4; j++) begin
        re = 0;
        im = 0;
        for (int c = 0; c < 4; c++) begin
          re += hr[i][c] * hr[j][c] + hi[i][c] * hi[j][c];
          im += hi[i][c] * hr[j][c] - hr[i][c] * hi[j][c];
        end
        ar[i][j] = sat(rnd(re, 18), 24);
        ai[i][j] = sat(rnd(im, 18), 24);
        ar[j][i] = ar[i][j];
        ai[j][i] = sat(-ai[i][j], 24);
      end
      for (int c = 0; c < 4; c++) begin
        ar[i][4 + c] = rnd(hr[i][c], 3);
        ai[i][4 + c] = rnd(hi[i][c], 3);
      end
    end

    // Gauss-Jordan steps with a normalized reciprocal of the pivot
    for (int k = 0; k < 4; k++) begin
      p = (ar[k][k] < 1) ? 1 : ar[k][k];
      e = bit_length(p) - 16;
      mant = (e >= 0) ? (p >>> e) : (p <<< -e);
      q = (64'sd1 <<< 31) / mant;
      br = ar;
      bi = ai;
      for (int j = k + 1; j < 8; j++) begin
        br[k][j] = sat(rnd(ar[k][j] * q, 19 + e), 24);
        bi[k][j] = sat(rnd(ai[k][j] * q, 19 + e), 24);
      end
      for (int i = 0; i < 4; i++) begin
        if (i != k) begin
          for (int j = k + 1; j < 8; j++) begin
            re = ar[i][k] * br[k][j] - ai[i][k] * bi[k][j];
            im = ar[i][k] * bi[k][j] + ai[i][k] * br[k][j];
            br[i][j] = sat(ar[i][j] - rnd(re, 12), 24);
            bi[i][j] = sat(ai[i][j] - rnd(im, 12), 24);
          end
        end
      end
      ar = br;
      ai = bi;
    end

    // W[m][k] = conj(Y[k][m]), scaled to 12 bits
    for (int m = 0; m < 4; m++)
      for (int k = 0; k < 4; k++)
        word[24 * (4 * m + k) +: 24] = pack_bin(sat(rnd(ar[k][4 + m], out_shift), 12),
                                                sat(rnd(sat(-ai[k][4 + m], 24), out_shift), 12));
    return word;
  endfunction

  // Random beats from a small mixing function, so a block's data can be regenerated from its number
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Precoder generations. A generation is the set that one computation leaves in the shadow bank. A group of a
  // mixed generation may hold either of two words (a CSI record that raced the engine).
  coef_t gen_word  [GENERATIONS][GROUPS];
  coef_t gen_other [GENERATIONS][GROUPS];
  bit    gen_mixed [GENERATIONS];
  bit    gen_excluded [GENERATIONS];

  // What the scoreboard accepts for blocks that complete from now on
  int       gen_committed;
  int       gen_top;
  int       gen_floor;
  int       path_allowed;
  int       path_target;
  int       path_required;
  logic [7:0] map_committed;
  logic [7:0] map_next;

  // CHAIN_MUTE as the egress may read it at a block's first beat: the value surely in effect, and the value of a
  // write that may not have landed yet
  logic [3:0] mute_committed;
  logic [3:0] mute_next;

  // Per-group record version of a mixed generation (0 old, 1 new), for the order check
  bit       group_new [GROUPS];

  // Scoreboard results
  longint   latency_min;
  longint   latency_max;
  longint   checked_beats;
  longint   chain_drops [4];
  int       last_data_gen;
  int       last_path;
  longint   last_func_block_cycle;
  longint   path_change_cycle;
  longint   last_func_end_cycle;
  int       gen_blocks [GENERATIONS];
  int       path_blocks [3];
  longint   first_gen_cycle [GENERATIONS];

  // Every variable gets its value at time 0, because a gate-level start fills the bench's own state too
  function automatic void clear_scoreboard();
    error_count = 0;
    beat_errors = 0;
    for (int g = 0; g < GENERATIONS; g++) begin
      gen_mixed[g] = 0;
      gen_excluded[g] = 0;
      gen_blocks[g] = 0;
      first_gen_cycle[g] = -1;
    end
    for (int g = 0; g < GROUPS; g++)
      group_new[g] = 0;
    gen_committed = 0;
    gen_top = 0;
    gen_floor = 0;
    path_allowed = PATH_BYPASS;
    path_target = PATH_BYPASS;
    path_required = PATH_BYPASS;
    map_committed = MAP_IDENTITY;
    map_next = MAP_IDENTITY;
    mute_committed = '0;
    mute_next = '0;
    latency_min = 64'sh7fffffffffffffff;
    latency_max = 0;
    checked_beats = 0;
    for (int c = 0; c < 4; c++)
      chain_drops[c] = 0;
    for (int p = 0; p < 3; p++)
      path_blocks[p] = 0;
    last_data_gen = -1;
    last_path = 0;
    last_func_block_cycle = 0;
    path_change_cycle = 0;
    last_func_end_cycle = 0;
  endfunction

endpackage
