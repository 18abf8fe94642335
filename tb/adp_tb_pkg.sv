// Stimulus, reference model and scoreboard of the top-level testbench
package adp_tb_pkg;

  import adp_pkg::*;

  // register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_ZONE        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_EQ_LAG      = 12'h00C;
  localparam logic [11:0] REG_STEP        = 12'h010;
  localparam logic [11:0] REG_TARGET      = 12'h014;
  localparam logic [11:0] REG_COEF_SETTLE = 12'h018;
  localparam logic [11:0] REG_TRIM        = 12'h01C;
  localparam logic [11:0] REG_CTX_LO      = 12'h020;
  localparam logic [11:0] REG_CTX_HI      = 12'h024;
  localparam logic [11:0] REG_WINDOWS     = 12'h028;
  localparam logic [11:0] REG_LOST_PAIRS  = 12'h02C;
  localparam logic [11:0] REG_WEIGHT0     = 12'h040;
  localparam logic [11:0] REG_COEF_ADDR   = 12'h080;
  localparam logic [11:0] REG_COEF_DATA   = 12'h084;
  localparam logic [31:0] ID_VALUE        = {16'h4E41, 8'(TAPS), 8'h03};

  // timing
  localparam int PERIOD_PAIRS = WINDOW + L_DRAIN;
  localparam int DETECTOR_LAG = 104;
  localparam int ERR_PIPE_BOUND = 9;
  localparam int UPDATE_BOUND = 256;
  localparam int SELECT_EDGE_RUNNING = 12;
  localparam int SELECT_EDGE_STOPPED = 9;
  localparam int FIRST_ACCESS_READY_EDGE = 8;
  localparam int SELECT_AFTER_UPDATE = 4;
  localparam real SELECT_BOUND_NS = 19.0;
  localparam int SELECT_CLEAR_SPAN = 48;
  localparam int SELECT_HELD_GAP = 44;
  localparam int SELECT_START_TO_BEAT = 4;
  localparam int SELECT_CLEAR_CYCLES = 43;
  localparam int SELECT_ACT_EDGE = SELECT_EDGE_STOPPED - SELECT_START_TO_BEAT;
  localparam int SETTLE_MAX = 15;
  localparam int REGISTER_ACK_EDGE = 5;
  localparam int COEF_ACK_EDGE = 9;
  localparam int RESET_START_EDGE = 4;
  localparam int RESET_RELEASE_EDGE = 4;
  localparam int ERROR_READY_EDGE = 3;
  localparam int ACCESS_WAITS = 3;
  localparam int NEXT_TAKE_CYCLES = 3;
  localparam int WRITE_ACT_EDGE = 4;
  localparam int UPDATE_PRIORITY_PAIRS = 4;
  localparam int DRAIN_PAIRS = 48;
  localparam int SELECT_DUE_SLACK = 64;
  localparam int DRAIN_END_PAIR = 2091;
  localparam int UPDATE_CYCLES = 81;
  localparam int FLOOR_UPDATE_CYCLES = 7;
  localparam int PAIR_RING = 4096;
  localparam int SAMPLE_RING = 2 * PAIR_RING;
  localparam int TARGET_BASE = 2 * TAPS;
  localparam int CASE_PERIOD_MAX = 16;
  localparam int CASE_SETS_MAX = 8;

  typedef enum int {
    STIM_RANDOM,
    STIM_GAPS,
    STIM_PREAMBLE,
    STIM_CONSTANT,
    STIM_EDGES,
    STIM_MARGINAL,
    STIM_SATURATE,
    STIM_CASE
  } stimulus_t;

  typedef enum int {ADAPT_INVALID, ADAPT_CHANGING, ADAPT_ACTIVE} adapt_t;

  function automatic longint rsr(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint modulus = longint'(1) <<< bits;
    longint folded = value & (modulus - 1);
    if (folded >= (modulus >>> 1)) return folded - modulus;
    return folded;
  endfunction

  function automatic int sext(logic [31:0] value, int bits);
    return int'(wrap(longint'(value), bits));
  endfunction

  // xorshift generator, so that runs repeat whatever the simulator seeds
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < longint'(percent);
    endfunction

    function logic [31:0] word();
      return next() >> 17;
    endfunction
  endclass

  // one coefficient set, expected or seen
  class coef_set;
    int coef[SET_COEFS];
    bit known[SET_COEFS];
    int previous[SET_COEFS];
    bit previous_known[SET_COEFS];
    int zone;
    bit is_load;
    int update_index;
    longint due_cycle;
    longint done_cycle;
    longint finish_cycle;
    longint last_beat_due;
    longint select_cycle;
    real setup_start_time;
    bit bridge_idle;
    bit take_known;
    bit was_invalid;
    bit held;
    longint change_end;
    longint previous_first_beat;

    function string describe();
      if (is_load) return $sformatf("load of zone %0d", zone);
      return $sformatf("update %0d of zone %0d", update_index, zone);
    endfunction
  endclass

  class adp_model;
    tb_random rng;
    stimulus_t mode;
    int errors;
    int max_reports;
    longint now;

    // registers in clk
    int eq_lag;
    int mu_e;
    int mu_t;
    int target_ref;
    int target_main;
    int coef_settle;
    int trim;
    logic [31:0] ctx_lo;
    logic [31:0] ctx_hi;
    logic [31:0] weight_reg[4];
    int coef_index;
    int coef_entry;
    int zone_reg;
    bit norm_floor;
    longint windows_done;
    longint lost_pairs;

    // coefficient memories
    int mem[ZONES][SET_COEFS];
    bit known[ZONES][SET_COEFS];
    bit ambiguous[ZONES];
    int alt[ZONES][SET_COEFS];
    bit alt_known[ZONES][SET_COEFS];

    // stimulus, by sample and by pair
    int x_ring[2][SAMPLE_RING];
    int y_ring[SAMPLE_RING];
    bit d_ring[SAMPLE_RING];
    int llr_ring[SAMPLE_RING];
    bit y_valid_ring[PAIR_RING];
    bit det_valid_ring[PAIR_RING];
    int noise;
    int invalid_percent;

    // directed case from the reference model: x00 x01 x10 x11 y0 y1 yv d0 d1 l0 l1 dv
    int case_period;
    int case_pattern[CASE_PERIOD_MAX][12];

    // adaptation
    adapt_t state;
    int active_zone;
    longint restart_pair;
    longint processed;
    int latest[SET_COEFS];
    int older[SET_COEFS];
    int window_index;
    int window_pos;
    int win_g[TARGET_TAPS];
    int win_w[16];
    int win_weight[CONTEXTS];
    int win_mu_e;
    int win_mu_t;
    int win_ref;
    int win_main;
    int gen_target[TARGET_TAPS];
    int sums[TAPS][2][CONTEXTS][2];
    longint target_grad[TARGET_TAPS];
    longint accumulated;
    longint lost_until;
    int updates_in_run;
    int floors;
    coef_set expected[$];
    coef_set dropped[$];
    longint reset_cycle;
    coef_set last_seen;

    function new(longint unsigned seed);
      rng = new(seed);
      mode = STIM_RANDOM;
      errors = 0;
      now = 0;
      accumulated = 0;
      floors = 0;
      updates_in_run = 0;
      window_index = 0;
      window_pos = -1;
      restart_pair = 0;
      active_zone = 0;
      reset_cycle = -1000;
      expected.delete();
      dropped.delete();
      clear_sums();
      for (int i = 0; i < SET_COEFS; i++) begin
        latest[i] = 0;
        older[i] = 0;
      end
      for (int m = 0; m < SAMPLE_RING; m++) begin
        x_ring[0][m] = 0;
        x_ring[1][m] = 0;
        y_ring[m] = 0;
        d_ring[m] = 0;
        llr_ring[m] = 0;
      end
      for (int n = 0; n < PAIR_RING; n++) begin
        y_valid_ring[n] = 0;
        det_valid_ring[n] = 0;
      end
      max_reports = 30;
      noise = 6;
      invalid_percent = 5;
      for (int e = 0; e < ZONES; e++) begin
        ambiguous[e] = 0;
        for (int i = 0; i < SET_COEFS; i++) begin
          mem[e][i] = 0;
          known[e][i] = 0;
          alt[e][i] = 0;
          alt_known[e][i] = 0;
        end
      end
      gen_target = '{24, -64, 256, 48, -16};
      reset_registers();
      state = ADAPT_INVALID;
      processed = 0;
      last_seen = null;
      lost_until = -1;
    endfunction

    function void report(string text);
      errors++;
      if (errors <= max_reports) $display("MISMATCH cycle %0d: %s", now, text);
    endfunction

    function void reset_registers();
      eq_lag = 10;
      mu_e = 16;
      mu_t = 12;
      target_ref = 256;
      target_main = 2;
      coef_settle = 8;
      trim = 0;
      ctx_lo = 32'h5555_5555;
      ctx_hi = 32'h5555_5555;
      for (int r = 0; r < 4; r++)
        for (int b = 0; b < 4; b++)
          weight_reg[r][8*b +: 8] = 8'(255 - 16 * (4 * r + b));
      coef_index = 0;
      coef_entry = 0;
      zone_reg = 0;
      norm_floor = 0;
      windows_done = 0;
      lost_pairs = 0;
    endfunction

    function int weight(int index);
      return int'(weight_reg[index / 4][8 * (index % 4) +: 8]);
    endfunction

    function int context_weight(int ctx);
      logic [1:0] code;
      code = ctx < 16 ? ctx_lo[2*ctx +: 2] : ctx_hi[2*(ctx-16) +: 2];
      case (code)
        2'd0: return 0;
        2'd1: return 1;
        2'd2: return 2;
        default: return 4;
      endcase
    endfunction

    // ring access
    function int sample_slot(longint m);
      return int'(((m % SAMPLE_RING) + SAMPLE_RING) % SAMPLE_RING);
    endfunction

    function int pair_slot(longint n);
      return int'(((n % PAIR_RING) + PAIR_RING) % PAIR_RING);
    endfunction

    function int x_of(int reader, longint m);
      return x_ring[reader][sample_slot(m)];
    endfunction

    function bit d_of(longint m);
      return d_ring[sample_slot(m)];
    endfunction

    function int a_of(longint m);
      return d_ring[sample_slot(m)] ? 1 : -1;
    endfunction

    // stimulus
    function void gen_pair(longint n);
      int slot;
      slot = pair_slot(n);
      if (mode == STIM_CASE) begin
        case_pair(n);
        return;
      end
      y_valid_ring[slot] = 1;
      det_valid_ring[slot] = 1;
      if (mode == STIM_GAPS) begin
        y_valid_ring[slot] = !rng.chance(invalid_percent);
        det_valid_ring[slot] = !rng.chance(invalid_percent);
      end
      for (int lane = 0; lane < 2; lane++) begin
        longint m;
        int s;
        m = 2 * n + lane;
        s = sample_slot(m);
        for (int r = 0; r < 2; r++) begin
          if (mode == STIM_SATURATE) begin
            int pick;
            pick = rng.range(0, 99);
            x_ring[r][s] = pick < 6 ? -64 : (pick < 9 ? 63 : rng.range(-3, 3));
          end else if (mode == STIM_MARGINAL) begin
            x_ring[r][s] = rng.chance(10) ? -64 : rng.range(-64, 63);
          end else begin
            x_ring[r][s] = rng.range(-64, 63);
          end
        end
        case (mode)
          STIM_PREAMBLE: d_ring[s] = (m % 4) < 2;
          STIM_CONSTANT: d_ring[s] = 1;
          default: d_ring[s] = rng.chance(50);
        endcase
        if (mode == STIM_MARGINAL || mode == STIM_SATURATE)
          llr_ring[s] = rng.range(-1, 1);
        else
          llr_ring[s] = rng.range(-32, 31);
      end
    endfunction

    function int ideal_of(longint m, int target[TARGET_TAPS]);
      int ideal;
      ideal = 0;
      for (int j = 0; j < TARGET_TAPS; j++) ideal += a_of(m - j) * target[j];
      return ideal;
    endfunction

    // period position of pair n in the current run, or -1
    function int position_of(longint n);
      if (state != ADAPT_ACTIVE || n < restart_pair) return -1;
      return int'((n - restart_pair) % PERIOD_PAIRS);
    endfunction

    // The equalized sample sits near the ideal one, so that the error stays
    // small and one wrong product still shows in the stepped coefficients.
    function void case_pair(longint n);
      int row;
      row = int'(n % case_period);
      y_valid_ring[pair_slot(n)] = case_pattern[row][6] != 0;
      det_valid_ring[pair_slot(n)] = case_pattern[row][11] != 0;
      for (int lane = 0; lane < 2; lane++) begin
        int s;
        s = sample_slot(2 * n + lane);
        x_ring[0][s] = case_pattern[row][lane];
        x_ring[1][s] = case_pattern[row][2 + lane];
        d_ring[s] = case_pattern[row][7 + lane] != 0;
        llr_ring[s] = case_pattern[row][9 + lane];
      end
    endfunction

    function void gen_y(longint n);
      int position;
      if (mode == STIM_CASE) begin
        for (int lane = 0; lane < 2; lane++)
          y_ring[sample_slot(2 * n + lane)] = case_pattern[int'(n % case_period)][4 + lane];
        return;
      end
      position = position_of(n);
      for (int lane = 0; lane < 2; lane++) begin
        longint m;
        int s;
        int ideal;
        int offset;
        m = 2 * n + lane;
        s = sample_slot(m);
        ideal = ideal_of(m, gen_target);
        case (mode)
          STIM_EDGES: begin
            offset = 0;
            if (position >= 0 && (position < 8 || (position >= WINDOW - 6 && position < WINDOW)))
              offset = rng.chance(50) ? 1 : -1;
            else if (position >= WINDOW)
              offset = rng.range(-8, 8);
            y_ring[s] = int'(sat(rsr(ideal, 3) + offset, 8));
          end
          STIM_MARGINAL: y_ring[s] = a_of(m - target_main) > 0 ? -100 : 100;
          STIM_SATURATE: y_ring[s] = rng.chance(50) ? -128 : 127;
          default: y_ring[s] = int'(sat(rsr(ideal, 3) + rng.range(-noise, noise), 8));
        endcase
      end
    endfunction

    function logic [27:0] x_word(longint n);
      logic [27:0] word;
      word[6:0] = 7'(x_of(0, 2 * n));
      word[13:7] = 7'(x_of(0, 2 * n + 1));
      word[20:14] = 7'(x_of(1, 2 * n));
      word[27:21] = 7'(x_of(1, 2 * n + 1));
      return word;
    endfunction

    function logic [15:0] y_word(longint n);
      return {8'(y_ring[sample_slot(2 * n + 1)]), 8'(y_ring[sample_slot(2 * n)])};
    endfunction

    function logic [1:0] det_word(longint n);
      return {d_of(2 * n + 1), d_of(2 * n)};
    endfunction

    function logic [11:0] llr_word(longint n);
      return {6'(llr_ring[sample_slot(2 * n + 1)]), 6'(llr_ring[sample_slot(2 * n)])};
    endfunction

    function bit y_valid(longint n);
      return y_valid_ring[pair_slot(n)];
    endfunction

    function bit det_valid(longint n);
      return det_valid_ring[pair_slot(n)];
    endfunction

    // adaptation
    function void process_up_to(longint last);
      while (processed <= last) begin
        process_pair(processed);
        processed++;
      end
    endfunction

    function void process_pair(longint n);
      longint relative;
      bit valid;
      if (state != ADAPT_ACTIVE || n < restart_pair) begin
        if (n <= lost_until && y_valid(n) && det_valid(n)) lost_pairs++;
        window_pos = -1;
        return;
      end
      relative = n - restart_pair;
      window_index = int'(relative / PERIOD_PAIRS);
      window_pos = int'(relative % PERIOD_PAIRS);
      valid = y_valid(n) && det_valid(n);
      if (window_pos == 0) latch_window();
      if (window_pos < WINDOW) begin
        if (valid) accumulate(n);
        if (window_pos == WINDOW - 1) finish_window();
      end else if (valid) begin
        lost_pairs++;
      end
    endfunction

    function void latch_window();
      for (int j = 0; j < TARGET_TAPS; j++) begin
        win_g[j] = older[TARGET_BASE + j];
        gen_target[j] = win_g[j];
      end
      for (int i = 0; i < 16; i++) win_w[i] = weight(i);
      for (int c = 0; c < CONTEXTS; c++) win_weight[c] = context_weight(c);
      win_mu_e = mu_e;
      win_mu_t = mu_t;
      win_ref = target_ref;
      win_main = target_main;
    endfunction

    function void accumulate(longint n);
      accumulated++;
      for (int lane = 0; lane < 2; lane++) begin
        longint m;
        int s;
        longint error;
        int magnitude;
        longint weighted;
        int ctx;
        m = 2 * n + lane;
        s = sample_slot(m);
        error = 8 * longint'(y_ring[s]) - ideal_of(m, win_g);
        magnitude = llr_ring[s] < 0 ? -llr_ring[s] : llr_ring[s];
        if (magnitude > 31) magnitude = 31;
        weighted = sat(rsr(error * win_w[magnitude >> 1], 7), EW_W);
        ctx = 0;
        for (int j = 0; j < 5; j++) ctx |= int'(d_of(m - j)) << (4 - j);
        for (int k = 0; k < TAPS; k++)
          for (int r = 0; r < 2; r++) begin
            longint product;
            product = sat(rsr(weighted * x_of(r, m - k), 4), PROD_W);
            sums[k][lane][ctx][r] = int'(wrap(sums[k][lane][ctx][r] + product, SUM_W));
          end
        for (int j = 0; j < TARGET_TAPS; j++)
          target_grad[j] = wrap(target_grad[j] + a_of(m - j) * weighted, GRAD_W);
      end
    endfunction

    function void clear_sums();
      for (int k = 0; k < TAPS; k++)
        for (int lane = 0; lane < 2; lane++)
          for (int c = 0; c < CONTEXTS; c++)
            for (int r = 0; r < 2; r++)
              sums[k][lane][c][r] = 0;
      for (int j = 0; j < TARGET_TAPS; j++) target_grad[j] = 0;
    endfunction

    function void finish_window();
      longint gradient[2][TAPS];
      longint stepped[TARGET_TAPS];
      coef_set next;
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < TAPS; k++) begin
          longint total;
          total = 0;
          for (int lane = 0; lane < 2; lane++)
            for (int c = 0; c < CONTEXTS; c++)
              total += win_weight[c] * longint'(sums[k][lane][c][r]);
          gradient[r][k] = wrap(total, GRAD_W);
        end
      next = new();
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < TAPS; k++)
          next.coef[r * TAPS + k] = int'(sat(latest[r * TAPS + k] - rsr(gradient[r][k], win_mu_e), COEF_W));
      for (int j = 0; j < TARGET_TAPS; j++)
        stepped[j] = sat(latest[TARGET_BASE + j] + rsr(target_grad[j], win_mu_t), COEF_W);
      next.last_beat_due = restart_pair + longint'(window_index) * PERIOD_PAIRS + DRAIN_END_PAIR + eq_lag +
                           DETECTOR_LAG + SET_COEFS + BEATS;
      if (4 * stepped[win_main] < win_ref) begin
        for (int j = 0; j < TARGET_TAPS; j++) next.coef[TARGET_BASE + j] = latest[TARGET_BASE + j];
        norm_floor = 1;
        floors++;
        next.last_beat_due += FLOOR_UPDATE_CYCLES;
      end else begin
        longint quotient;
        next.last_beat_due += UPDATE_CYCLES;
        quotient = (longint'(win_ref) * 4096) / stepped[win_main];
        for (int j = 0; j < TARGET_TAPS; j++)
          next.coef[TARGET_BASE + j] = int'(sat(rsr(stepped[j] * quotient, 12), COEF_W));
      end
      clear_sums();
      next.zone = active_zone;
      next.is_load = 0;
      next.update_index = window_index;
      next.due_cycle = now + ERR_PIPE_BOUND + L_DRAIN + UPDATE_BOUND + 16;
      next.finish_cycle = now;
      for (int i = 0; i < SET_COEFS; i++) begin
        next.known[i] = 1;
        next.previous[i] = mem[active_zone][i];
        next.previous_known[i] = known[active_zone][i];
        mem[active_zone][i] = next.coef[i];
        known[active_zone][i] = 1;
        older[i] = latest[i];
        latest[i] = next.coef[i];
      end
      ambiguous[active_zone] = 0;
      expected.push_back(next);
      windows_done++;
      updates_in_run++;
    endfunction

    // head/zone select, applied when its access starts
    function void select_zone(int zone);
      coef_set load;
      longint due;
      int unwritten;
      // a drain in progress runs to its end
      if (state == ADAPT_ACTIVE && window_pos >= WINDOW)
        lost_until = restart_pair + longint'(window_index) * PERIOD_PAIRS + PERIOD_PAIRS - 1;
      zone_reg = zone;
      active_zone = zone;
      state = ADAPT_CHANGING;
      window_pos = -1;
      load = new();
      load.zone = zone;
      load.is_load = 1;
      load.update_index = -1;
      due = now + 16 * 14 + SELECT_DUE_SLACK + BEATS + 8;
      if (expected.size() > 0 && expected[$].due_cycle + BEATS + 8 > due)
        due = expected[$].due_cycle + BEATS + 8;
      load.due_cycle = due;
      unwritten = 0;
      for (int i = 0; i < SET_COEFS; i++) begin
        load.coef[i] = mem[zone][i];
        load.known[i] = known[zone][i];
        if (!known[zone][i]) unwritten++;
      end
      expected.push_back(load);

      // firmware writes every coefficient of an entry before it selects it
      if (unwritten > 0)
        report($sformatf("select of entry %0d with %0d of its %0d coefficients never written", zone, unwritten, SET_COEFS));
    endfunction

    // a whole set seen on eq_coef
    function void set_seen(int coef[SET_COEFS], int zone, longint last_beat);
      coef_set head;
      bit match_main;
      bit match_alt;
      if (expected.size() == 0 && dropped.size() > 0 && now - reset_cycle <= 6) begin
        head = dropped.pop_front();
        for (int i = 0; i < SET_COEFS; i++)
          if (head.known[i] && coef[i] != head.coef[i])
            report($sformatf("%s, sent as rst_n fell, coefficient %0d is %0d, model %0d", head.describe(), i,
                             coef[i], head.coef[i]));
        return;
      end
      if (expected.size() == 0) begin
        report($sformatf("set for zone %0d sent while none was expected", zone));
        return;
      end
      head = expected.pop_front();
      if (zone != head.zone)
        report($sformatf("%s carries zone %0d", head.describe(), zone));
      match_main = 1;
      match_alt = head.is_load && ambiguous[head.zone];
      for (int i = 0; i < SET_COEFS; i++) begin
        if (head.known[i] && coef[i] != head.coef[i]) match_main = 0;
        if (match_alt && alt_known[head.zone][i] && coef[i] != alt[head.zone][i]) match_alt = 0;
      end
      if (!match_main && !match_alt) begin
        for (int i = 0; i < SET_COEFS; i++)
          if (head.known[i] && coef[i] != head.coef[i])
            report($sformatf("%s coefficient %0d is %0d, model %0d", head.describe(), i, coef[i], head.coef[i]));
      end
      head.done_cycle = last_beat;
      last_seen = head;
      if (!head.is_load) return;

      // the load fixes the restart and resolves any unknown words of the entry
      for (int i = 0; i < SET_COEFS; i++) begin
        mem[head.zone][i] = coef[i];
        known[head.zone][i] = 1;
        latest[i] = coef[i];
        older[i] = coef[i];
      end
      ambiguous[head.zone] = 0;
      for (int j = 0; j < TARGET_TAPS; j++) gen_target[j] = coef[TARGET_BASE + j];
      if (state == ADAPT_CHANGING && head.zone == active_zone && !pending_load()) begin
        state = ADAPT_ACTIVE;
        restart_pair = last_beat + coef_settle - X_FWD;
        updates_in_run = 0;
        clear_sums();
      end
    endfunction

    function int pending_load_count();
      int count;
      count = 0;
      foreach (expected[i]) if (expected[i].is_load) count++;
      return count;
    endfunction

    function bit pending_load();
      foreach (expected[i]) if (expected[i].is_load) return 1;
      return 0;
    endfunction

    // every expected set arrives in time
    function void check_due();
      while (expected.size() > 0 && expected[0].due_cycle < now) begin
        coef_set late;
        late = expected.pop_front();
        report($sformatf("%s never arrived (due by cycle %0d)", late.describe(), late.due_cycle));
      end
    endfunction

    // rst_n: registers reset, sets in flight cut off, memories kept
    function void clk_reset();
      foreach (expected[i]) begin
        if (!expected[i].is_load) make_ambiguous(expected[i]);
      end
      if (last_seen != null && !last_seen.is_load && now - last_seen.done_cycle < 64)
        make_ambiguous(last_seen);
      dropped = expected;
      reset_cycle = now;
      expected.delete();
      reset_registers();
      state = ADAPT_INVALID;
      window_pos = -1;
      lost_until = -1;
    endfunction

    // a coefficient write answered with an error may still have landed
    function void make_ambiguous_word(int entry, int index, int value);
      if (ambiguous[entry]) begin
        alt[entry][index] = value;
        alt_known[entry][index] = 1;
        return;
      end
      ambiguous[entry] = 1;
      for (int i = 0; i < SET_COEFS; i++) begin
        alt[entry][i] = mem[entry][i];
        alt_known[entry][i] = known[entry][i];
      end
      alt[entry][index] = value;
      alt_known[entry][index] = 1;
    endfunction

    function void make_ambiguous(coef_set item);
      ambiguous[item.zone] = 1;
      for (int i = 0; i < SET_COEFS; i++) begin
        alt[item.zone][i] = item.previous[i];
        alt_known[item.zone][i] = item.previous_known[i];
      end
    endfunction

    // APB registers
    function logic [31:0] register_image(logic [11:0] address);
      case (address)
        REG_ZONE: return 32'(zone_reg);
        REG_STATUS: return {31'b0, norm_floor};
        REG_EQ_LAG: return 32'(eq_lag);
        REG_STEP: return 32'(mu_e) | (32'(mu_t) << 8);
        REG_TARGET: return 32'(target_ref) | (32'(target_main) << 16);
        REG_COEF_SETTLE: return 32'(coef_settle);
        REG_TRIM: return 32'(trim);
        REG_CTX_LO: return ctx_lo;
        REG_CTX_HI: return ctx_hi;
        REG_WEIGHT0, REG_WEIGHT0 + 4, REG_WEIGHT0 + 8, REG_WEIGHT0 + 12:
          return weight_reg[(address - REG_WEIGHT0) / 4];
        REG_COEF_ADDR: return 32'(coef_index) | (32'(coef_entry) << 8);
        default: return 0;
      endcase
    endfunction

    function bit mapped(logic [11:0] address);
      case (address)
        REG_ID, REG_ZONE, REG_STATUS, REG_EQ_LAG, REG_STEP, REG_TARGET, REG_COEF_SETTLE, REG_TRIM,
        REG_CTX_LO, REG_CTX_HI, REG_WINDOWS, REG_LOST_PAIRS, REG_WEIGHT0, REG_WEIGHT0 + 4,
        REG_WEIGHT0 + 8, REG_WEIGHT0 + 12, REG_COEF_ADDR, REG_COEF_DATA: return 1;
        default: return 0;
      endcase
    endfunction

    function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      for (int b = 0; b < 4; b++) value[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old_value[8*b +: 8];
      return value;
    endfunction

    function bit write_refused(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (!mapped(word)) return 1;
      value = merge(register_image(word), data, strobe);
      case (word)
        REG_ID, REG_WINDOWS, REG_LOST_PAIRS: return 1;
        REG_EQ_LAG: return state != ADAPT_INVALID || value[3:0] < 4;
        REG_TARGET: return value[8:0] == 0 || value[18:16] > 4;
        REG_COEF_SETTLE: return value[3:0] == 0;
        REG_COEF_DATA: return coef_index > SET_COEFS - 1;
        default: return 0;
      endcase
    endfunction

    function void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] value;
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      if (write_refused(word, data, strobe)) return;
      value = merge(register_image(word), data, strobe);
      case (word)
        REG_ZONE: if (strobe[0]) select_zone(int'(value[5:0]));
        REG_STATUS: if (strobe[0] && data[0]) norm_floor = 0;
        REG_EQ_LAG: eq_lag = int'(value[3:0]);
        REG_STEP: begin
          mu_e = int'(value[4:0]);
          mu_t = int'(value[12:8]);
        end
        REG_TARGET: begin
          target_ref = int'(value[8:0]);
          target_main = int'(value[18:16]);
        end
        REG_COEF_SETTLE: coef_settle = int'(value[3:0]);
        REG_TRIM: trim = int'(value[15:0]);
        REG_CTX_LO: ctx_lo = value;
        REG_CTX_HI: ctx_hi = value;
        REG_WEIGHT0, REG_WEIGHT0 + 4, REG_WEIGHT0 + 8, REG_WEIGHT0 + 12:
          weight_reg[(word - REG_WEIGHT0) / 4] = value;
        REG_COEF_ADDR: begin
          coef_index = int'(value[5:0]);
          coef_entry = int'(value[13:8]);
        end
        REG_COEF_DATA: write_coefficient(data, strobe);
        default: ;
      endcase
    endfunction

    function void write_coefficient(logic [31:0] data, logic [3:0] strobe);
      logic [9:0] word;
      int entry;
      int index;
      entry = coef_entry;
      index = coef_index;
      word = 10'(mem[entry][index]);
      if (strobe[0]) word[7:0] = data[7:0];
      if (strobe[1]) word[9:8] = data[9:8];
      if (strobe[1:0] == 2'b11 || known[entry][index]) known[entry][index] = 1;
      mem[entry][index] = sext(32'(word), 10);
      if (ambiguous[entry]) alt[entry][index] = mem[entry][index];
      coef_index++;
      if (entry == active_zone && state != ADAPT_INVALID) begin
        state = ADAPT_INVALID;
        window_pos = -1;
      end
    endfunction

    // expected read data; mask marks the bits that are checked
    function void read_expect(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask,
                              output bit refused);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      value = 0;
      mask = 32'hFFFF_FFFF;
      refused = !mapped(word);
      if (refused) return;
      case (word)
        REG_ID: value = ID_VALUE;
        REG_ZONE: value = 32'(zone_reg) | (state != ADAPT_INVALID ? 32'h100 : 0);
        REG_STATUS: begin
          value = {30'b0, state != ADAPT_INVALID, norm_floor};
          mask = quiet() ? 32'hFFFF_FFFF : 32'hFFFF_FFF3;
        end
        REG_WINDOWS: value = 32'(windows_done);
        REG_LOST_PAIRS: value = 32'(lost_pairs);
        REG_COEF_DATA: begin
          if (coef_index > SET_COEFS - 1) begin
            refused = 1;
            return;
          end
          value = 32'(mem[coef_entry][coef_index]);
          if (!known[coef_entry][coef_index]) begin
            mask = 0;
            report($sformatf("read of entry %0d coefficient %0d, which was never written", coef_entry, coef_index));
          end
          coef_index++;
        end
        default: value = register_image(word);
      endcase
    endfunction

    // no update or select can be running
    function bit quiet();
      if (expected.size() > 0) return 0;
      if (state == ADAPT_INVALID) return 1;
      return state == ADAPT_ACTIVE && window_pos >= 350 && window_pos < WINDOW - 200;
    endfunction

    // a coefficient read back from an entry that may hold either of two sets
    function bit coefficient_matches(int entry, int index, int value);
      if (!ambiguous[entry]) return !known[entry][index] || value == mem[entry][index];
      if (value == mem[entry][index] && (!alt_known[entry][index] || value != alt[entry][index])) begin
        ambiguous[entry] = 0;
        return 1;
      end
      if (!alt_known[entry][index] || value == alt[entry][index]) begin
        if (value != mem[entry][index]) begin
          for (int i = 0; i < SET_COEFS; i++) begin
            mem[entry][i] = alt[entry][i];
            known[entry][i] = alt_known[entry][i];
          end
          ambiguous[entry] = 0;
        end
        return 1;
      end
      return value == mem[entry][index];
    endfunction

    function void set_entry(int entry, int coef[SET_COEFS]);
      for (int i = 0; i < SET_COEFS; i++) begin
        mem[entry][i] = coef[i];
        known[entry][i] = 1;
      end
      ambiguous[entry] = 0;
    endfunction
  endclass

endpackage
