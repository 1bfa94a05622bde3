`timescale 1ps/1ps

package tsb_model;

  // SIZES AND LATENCIES
  localparam int LANES         = 4;
  localparam int LINES         = 25;            // 24 data lines and the frame line
  localparam int FRAME_LINE    = 24;
  localparam int MARK_PERIOD   = 127;
  localparam int DESKEW_DEPTH  = 40;
  localparam int TRIG_LATENCY  = 4;             // lane output to trig_out
  localparam int SMP_LATENCY   = 1028;          // lane output to smp_data
  localparam int PRETRIG       = SMP_LATENCY - TRIG_LATENCY;
  localparam int TS_LOAD_DELAY = 3;             // TS_HI data edge to the loaded count
  localparam int QUEUE_DEPTH   = 64;

  // COMMAND OPERATIONS AND TARGETS
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam int TARGET_TOP  = 0;
  localparam int TARGET_ALL  = 5;

  // TOP REGISTERS
  localparam int TOP_ID      = 8'h00;
  localparam int TOP_CTRL    = 8'h01;
  localparam int TOP_HOLDOFF = 8'h02;
  localparam int TOP_REORDER = 8'h03;
  localparam int TOP_THRESH0 = 8'h04;
  localparam int TOP_TS_LO   = 8'h08;
  localparam int TOP_TS_HI   = 8'h09;
  localparam int TOP_LOST    = 8'h0A;
  localparam int TOP_STATUS  = 8'h0B;
  localparam logic [31:0] ID_VALUE      = 32'h0054_5342;
  localparam logic [7:0]  REORDER_RESET = 8'hE4;

  // LANE REGISTERS
  localparam int LANE_CTRL    = 8'h00;
  localparam int LANE_STATUS  = 8'h01;
  localparam int LANE_DESKEW  = 8'h02;
  localparam int LANE_MARK    = 8'h03;
  localparam int LANE_GAIN    = 8'h04;
  localparam int LANE_OFFSET  = 8'h05;
  localparam int LANE_THRESH0 = 8'h08;
  localparam int LANE_SLIP0   = 8'h10;
  localparam int LANE_PHASE   = 8'h2F;
  localparam int LANE_ERRCNT0 = 8'h30;
  localparam logic [15:0] GAIN_RESET = 16'h4000;

  // lane STATUS bits
  localparam int ST_TRAINED   = 0;
  localparam int ST_OVERFLOW  = 1;
  localparam int ST_UNDERFLOW = 2;
  localparam int ST_FRAMEERR  = 3;
  localparam int ST_RUNNING   = 4;
  localparam int ST_HOLD      = 5;
  localparam int ST_RESTART   = 6;
  localparam int ST_NOLOCK    = 7;

  // RECORD KINDS
  localparam logic [3:0] KIND_TRIGGER  = 4'h1;
  localparam logic [3:0] KIND_RESPONSE = 4'h2;

  typedef struct packed {
    logic [11:0] value;
    logic        sense;          // 0 rising, 1 falling
  } thresh_t;

  typedef struct packed {
    logic          enable;
    logic [1:0]    mode;
    logic [31:0]   holdoff;
    thresh_t [3:0] lane;         // copies used by the level compares
    thresh_t [3:0] top;          // copies used by the interpolation
  } trig_cfg_t;

  typedef struct packed {
    logic        armed_a;
    logic        armed_b;
    logic        qualified;
    logic [32:0] holdoff_left;
    logic [11:0] last;           // last sample of the previous valid word
  } engine_t;

  typedef struct packed {
    logic        fired;
    logic [3:0]  position;
    logic [1:0]  engines;
    logic [7:0]  fraction;
    logic [15:0] fire_a;
    logic [15:0] fire_b;
    logic [15:0] candidate;
    logic        blocked;        // a candidate was held back by holdoff or enable
    logic [13:0] numerator;
    logic [13:0] divisor;
  } trig_t;

  // LINK
  // The pragma in the functions below keeps each one out of line, so that the
  // simulator compiles it once rather than at every call.
  function automatic logic prbs7_bit(int ui);
    /*verilator no_inline_task*/
    logic [6:0] state;
    logic       bit_out;
    state = 7'h7F;
    bit_out = 1'b0;
    for (int i = 0; i <= ui % MARK_PERIOD; i++) begin
      bit_out = state[6] ^ state[5];
      state = {state[5:0], bit_out};
    end
    return bit_out;
  endfunction

  function automatic logic [126:0] prbs7_table();
    /*verilator no_inline_task*/
    logic [126:0] table_bits;
    logic [6:0]   state;
    logic         bit_out;
    state = 7'h7F;
    for (int i = 0; i < MARK_PERIOD; i++) begin
      bit_out = state[6] ^ state[5];
      state = {state[5:0], bit_out};
      table_bits[i] = bit_out;
    end
    return table_bits;
  endfunction

  // Die p carries the time-ordered samples 4j + p of the channel word.
  function automatic logic [47:0] die_word(logic [191:0] channel, int die);
    /*verilator no_inline_task*/
    logic [47:0] word;
    for (int j = 0; j < 4; j++)
      word[12*j +: 12] = channel[12*(4*j + die) +: 12];
    return word;
  endfunction

  function automatic logic [191:0] channel_word(logic [47:0] dies [4]);
    /*verilator no_inline_task*/
    logic [191:0] channel;
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++)
        channel[12*(4*j + p) +: 12] = dies[p][12*j +: 12];
    return channel;
  endfunction

  // Bit of a link line in stream UI v (before skew), in data mode.
  function automatic logic data_line_bit(logic [47:0] word, int line, int ui_parity, logic mark);
    /*verilator no_inline_task*/
    if (line == FRAME_LINE)
      return mark && ui_parity == 0;
    return word[2*line + ui_parity];
  endfunction

  function automatic int max_skew(int skew [LINES]);
    /*verilator no_inline_task*/
    int m = 0;
    for (int l = 0; l < LINES; l++)
      if (skew[l] > m)
        m = skew[l];
    return m;
  endfunction

  function automatic int slip_for(int skew [LINES], int line);
    /*verilator no_inline_task*/
    return max_skew(skew) - skew[line];
  endfunction

  function automatic int phase_for(int skew [LINES]);
    /*verilator no_inline_task*/
    return max_skew(skew) & 1;
  endfunction

  // Aligns captured UIs (pin order, line l in bit l) with the given slips and
  // phase, and returns the words in the order they complete.
  function automatic void align_words(input logic [LINES-1:0] pins [], input int slip [LINES],
                                      input int phase, output logic [47:0] words [],
                                      output logic marks []);
    /*verilator no_inline_task*/
    int cycles = pins.size() / 2;
    words = new[cycles];
    marks = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      logic [47:0] word;
      logic        mark;
      for (int h = 0; h < 2; h++)
        for (int l = 0; l < LINES; l++) begin
          int u = 2*n + h - slip[l] - phase;
          logic b = (u >= 0) ? pins[u][l] : 1'b0;
          if (l == FRAME_LINE) begin
            if (h == 0)
              mark = b;
          end else begin
            word[2*l + h] = b;
          end
        end
      words[n] = word;
      marks[n] = mark;
    end
  endfunction

  // Deskew values from the four MARK counters. Returns 0 when the marks do not
  // lie within DESKEW_DEPTH of one another.
  function automatic bit deskew_from_marks(input int mark [LANES], output int deskew [LANES]);
    /*verilator no_inline_task*/
    for (int m = 0; m < LANES; m++) begin
      bit fits = 1;
      for (int k = 0; k < LANES; k++) begin
        deskew[k] = (mark[m] - mark[k] + MARK_PERIOD) % MARK_PERIOD;
        if (deskew[k] > DESKEW_DEPTH)
          fits = 0;
      end
      if (fits)
        return 1;
    end
    return 0;
  endfunction

  // CORRECTION AND LEVELS
  function automatic logic [11:0] correct(logic [11:0] x, logic [15:0] gain, logic [12:0] offset);
    /*verilator no_inline_task*/
    longint sum = longint'(x) + longint'($signed(offset));
    longint product = sum * longint'(gain);
    longint y = product >>> 14;
    if (y < 0)
      return 12'd0;
    if (y > 4095)
      return 12'd4095;
    return y[11:0];
  endfunction

  function automatic logic level(logic [11:0] y, thresh_t t);
    /*verilator no_inline_task*/
    return t.sense ? (y <= t.value) : (y >= t.value);
  endfunction

  function automatic logic [191:0] correct_word(logic [191:0] raw, logic [15:0] gain [4],
                                                logic [12:0] offset [4], logic [7:0] map);
    /*verilator no_inline_task*/
    logic [191:0] word;
    for (int m = 0; m < 16; m++) begin
      int lane = map[2*(m % 4) +: 2];
      word[12*m +: 12] = correct(raw[12*m +: 12], gain[lane], offset[lane]);
    end
    return word;
  endfunction

  // INTERPOLATION
  function automatic logic [7:0] fraction(int numerator, int divisor);
    /*verilator no_inline_task*/
    if (divisor <= 0 || numerator <= 0)
      return 8'd0;
    if (numerator >= divisor)
      return 8'd255;
    return 8'((256 * numerator) / divisor);
  endfunction

  // TRIGGER ENGINES
  function automatic trig_t engine_step(inout engine_t st, input logic [191:0] word,
                                        input logic valid, input trig_cfg_t cfg);
    /*verilator no_inline_task*/
    trig_t       r;
    logic        armed_a, armed_b;
    logic        qualified;
    logic        any_a;
    int          first;
    r = '0;

    if (!valid) begin
      st.armed_a = 0;
      st.armed_b = 0;
      st.qualified = 0;
      st.last = 0;
      if (st.holdoff_left != 0)
        st.holdoff_left = st.holdoff_left - 1;
      return r;
    end

    // armed recurrence
    armed_a = st.armed_a;
    armed_b = st.armed_b;
    for (int i = 0; i < 16; i++) begin
      logic [11:0] y = word[12*i +: 12];
      logic arm_a = level(y, cfg.lane[0]);
      logic fire_a = level(y, cfg.lane[1]);
      logic arm_b = level(y, cfg.lane[2]);
      logic fire_b = level(y, cfg.lane[3]);
      r.fire_a[i] = armed_a & fire_a;
      r.fire_b[i] = armed_b & fire_b;
      armed_a = ~arm_a | (armed_a & ~fire_a);
      armed_b = ~arm_b | (armed_b & ~fire_b);
    end

    // candidates
    qualified = st.qualified;
    for (int i = 0; i < 16; i++) begin
      case (cfg.mode)
        2'd0: r.candidate[i] = r.fire_a[i];
        2'd1: r.candidate[i] = r.fire_b[i];
        2'd2: r.candidate[i] = r.fire_a[i] | r.fire_b[i];
        default: r.candidate[i] = r.fire_b[i] & qualified;
      endcase
      if (r.fire_a[i])
        qualified = 1;
    end

    // one trigger per word, at the earliest candidate
    first = -1;
    for (int i = 15; i >= 0; i--)
      if (r.candidate[i])
        first = i;
    if (first >= 0 && cfg.enable && st.holdoff_left == 0) begin
      thresh_t     fire;
      logic [11:0] previous, current;
      int          n, d;
      r.fired = 1;
      r.position = 4'(first);
      r.engines = {r.fire_b[first], r.fire_a[first]};
      fire = r.fire_a[first] ? cfg.top[1] : cfg.top[3];
      previous = (first == 0) ? st.last : word[12*(first-1) +: 12];
      current = word[12*first +: 12];
      if (fire.sense) begin
        n = int'(previous) - int'(fire.value);
        d = int'(previous) - int'(current);
      end else begin
        n = int'(fire.value) - int'(previous);
        d = int'(current) - int'(previous);
      end
      r.numerator = 14'(n);
      r.divisor = 14'(d);
      r.fraction = fraction(n, d);
    end else if (first >= 0) begin
      r.blocked = 1;
    end

    // state for the next word
    any_a = 0;
    if (r.fired) begin
      for (int i = first + 1; i < 16; i++)
        any_a |= r.fire_a[i];
      st.qualified = any_a;
      st.holdoff_left = {1'b0, cfg.holdoff};
    end else begin
      st.qualified = st.qualified | (|r.fire_a);
      if (st.holdoff_left != 0)
        st.holdoff_left = st.holdoff_left - 1;
    end
    st.armed_a = armed_a;
    st.armed_b = armed_b;
    st.last = word[12*15 +: 12];
    return r;
  endfunction

  // RECORDS
  function automatic logic [127:0] trigger_record(logic [1:0] engines, logic [3:0] position,
                                                  logic [7:0] fraction_value, logic [63:0] stamp);
    /*verilator no_inline_task*/
    logic [127:0] rec = '0;
    rec[127:124] = KIND_TRIGGER;
    rec[77:76] = engines;
    rec[75:72] = position;
    rec[71:64] = fraction_value;
    rec[63:0] = stamp;
    return rec;
  endfunction

  function automatic logic [127:0] read_response(int target, int index, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [127:0] rec = '0;
    rec[127:124] = KIND_RESPONSE;
    rec[47:32] = {4'b0, 4'(target), 8'(index)};
    rec[31:0] = data;
    return rec;
  endfunction

  // COMMANDS
  function automatic logic [31:0] command_header(logic [1:0] op, int target, int index);
    /*verilator no_inline_task*/
    return {op, 14'b0, 4'b0, 4'(target), 8'(index)};
  endfunction

  // REGISTER MAP
  // Holds every written value and predicts what a read returns. A prediction
  // is exact only for registers whose value depends on writes alone.
  class tsb_regs;
    logic [31:0] top [16];
    logic [31:0] lane [LANES][256];
    bit          trained_bit [LANES];   // STATUS.TRAINED
    bit          nolock_bit [LANES];    // STATUS.NOLOCK

    function new();
      /*verilator no_inline_task*/
      reset();
    endfunction

    function void reset();
      /*verilator no_inline_task*/
      foreach (top[i])
        top[i] = '0;
      foreach (lane[k, i])
        lane[k][i] = '0;
      foreach (trained_bit[k]) begin
        trained_bit[k] = 0;
        nolock_bit[k] = 0;
      end
      top[TOP_ID] = ID_VALUE;
      top[TOP_REORDER] = {24'b0, REORDER_RESET};
      for (int k = 0; k < LANES; k++)
        lane[k][LANE_GAIN] = {16'b0, GAIN_RESET};
    endfunction

    static function logic [31:0] top_mask(int index);
      /*verilator no_inline_task*/
      case (index)
        TOP_CTRL:    return 32'h0000_0007;
        TOP_HOLDOFF: return 32'hFFFF_FFFF;
        TOP_REORDER: return 32'h0000_00FF;
        TOP_THRESH0, TOP_THRESH0 + 1, TOP_THRESH0 + 2, TOP_THRESH0 + 3: return 32'h0001_0FFF;
        default:     return 32'h0;
      endcase
    endfunction

    static function logic [31:0] lane_mask(int index);
      /*verilator no_inline_task*/
      if (index >= LANE_THRESH0 && index < LANE_THRESH0 + 4)
        return 32'h0001_0FFF;
      if (index >= LANE_SLIP0 && index < LANE_SLIP0 + LINES)
        return 32'h0000_0007;
      case (index)
        LANE_CTRL:   return 32'h0000_0002;
        LANE_DESKEW: return 32'h0000_003F;
        LANE_GAIN:   return 32'h0000_FFFF;
        LANE_OFFSET: return 32'h0000_1FFF;
        LANE_PHASE:  return 32'h0000_0001;
        default:     return 32'h0;
      endcase
    endfunction

    static function bit lane_mapped(int index);
      /*verilator no_inline_task*/
      return index <= LANE_OFFSET
          || (index >= LANE_THRESH0 && index < LANE_THRESH0 + 4)
          || (index >= LANE_SLIP0 && index < LANE_SLIP0 + LINES)
          || index == LANE_PHASE
          || (index >= LANE_ERRCNT0 && index < LANE_ERRCNT0 + 24);
    endfunction

    function void write(int target, int index, logic [31:0] data);
      /*verilator no_inline_task*/
      if (target == TARGET_TOP) begin
        if (index >= TOP_THRESH0 && index < TOP_THRESH0 + 4)
          for (int k = 0; k < LANES; k++)
            lane[k][LANE_THRESH0 + index - TOP_THRESH0] = data & top_mask(index);
        if (index < 16)
          top[index] = (top[index] & ~top_mask(index)) | (data & top_mask(index));
      end else if (target >= 1 && target <= TARGET_ALL) begin
        for (int k = 0; k < LANES; k++)
          if (target == TARGET_ALL || target == k + 1) begin
            lane[k][index] = data & lane_mask(index);
            if (index == LANE_CTRL && data[0])
              trained_bit[k] = 0;
          end
      end
    endfunction

    // SEARCH RESULTS
    // The end of a search writes the slips, the phase and NOLOCK, and sets
    // TRAINED. A TRAIN write in the same cycle drops the whole result, and
    // the write itself clears TRAINED.
    function void search_end(int k, int slip [LINES], int phase, bit unlocked, bit train_met);
      /*verilator no_inline_task*/
      if (train_met)
        return;
      for (int l = 0; l < LINES; l++)
        lane[k][LANE_SLIP0 + l] = slip[l];
      lane[k][LANE_PHASE] = phase;
      nolock_bit[k] = unlocked;
      trained_bit[k] = 1;
    endfunction

    function void trained(int k, int slip [LINES], int phase, bit unlocked = 0, bit train_met = 0);
      /*verilator no_inline_task*/
      search_end(k, slip, phase, unlocked, train_met);
    endfunction

    // A search that times out writes every slip and the phase as 0, whatever
    // it compared before the time-out.
    function void gave_up(int k, bit train_met = 0);
      /*verilator no_inline_task*/
      int zero [LINES];
      foreach (zero[l])
        zero[l] = 0;
      search_end(k, zero, 0, 1, train_met);
    endfunction

    // TRAINED and NOLOCK in place in STATUS
    function logic [31:0] search_status(int k);
      /*verilator no_inline_task*/
      return {24'b0, nolock_bit[k], 6'b0, trained_bit[k]};
    endfunction

    function bit predict(int target, int index, output logic [31:0] value);
      /*verilator no_inline_task*/
      value = '0;
      if (target == TARGET_TOP) begin
        case (index)
          TOP_TS_LO, TOP_TS_HI, TOP_LOST, TOP_STATUS: return 0;
          default: begin
            value = (index < 12) ? top[index] : 32'h0;
            return 1;
          end
        endcase
      end
      if (target < 1 || target > LANES)
        return 1;
      if (!lane_mapped(index))
        return 1;
      if (index == LANE_CTRL || index == LANE_STATUS || index == LANE_MARK
          || (index >= LANE_ERRCNT0 && index < LANE_ERRCNT0 + 24))
        return 0;
      value = lane[target - 1][index];
      return 1;
    endfunction
  endclass

  // LINK SOURCE
  // The four links' line bits, built from one channel waveform. Die p goes
  // to the link given by bits 2p+1:2p of its word's wiring.
  class link_source;
    int           words;
    logic [191:0] wave [];
    logic [7:0]   wiring [];
    bit           training [];        // by link * words + word
    int           skew [LANES][LINES];  // UI
    int           delay [LANES];      // core cycles
    logic [24:0]  stuck [LANES];      // lines held at 0
    logic [24:0]  flips [int];        // by stream UI * 4 + link
    int           flip_first [LANES]; // stream UIs of link k's first and last flip
    int           flip_last [LANES];
    bit           dropped [int];      // marks left out, by word * 4 + link
    logic [126:0] prbs;
    int           cache_tag [LANES][8];
    logic [47:0]  cache_word [LANES][8];

    function new(int size);
      words = size;
      wave = new[size];
      wiring = new[size];
      training = new[size * LANES];
      prbs = prbs7_table();
      for (int k = 0; k < LANES; k++) begin
        delay[k] = 0;
        stuck[k] = '0;
        flip_first[k] = 0;
        flip_last[k] = -1;
        for (int l = 0; l < LINES; l++)
          skew[k][l] = 0;
      end
      foreach (training[i])
        training[i] = 0;
      set_wiring(0, REORDER_RESET);
      fill_random(0, size, 0, 4095);
    endfunction

    function void clear_cache();
      foreach (cache_tag[k, s])
        cache_tag[k][s] = -1;
    endfunction

    function int die_on_link(int w, int k);
      for (int p = 0; p < 4; p++)
        if (wiring[w][2*p +: 2] == 2'(k))
          return p;
      return 0;
    endfunction

    function logic [47:0] link_word(int k, int w);
      int slot = w & 7;
      if (cache_tag[k][slot] != w) begin
        cache_tag[k][slot] = w;
        cache_word[k][slot] = die_word(wave[w], die_on_link(w, k));
      end
      return cache_word[k][slot];
    endfunction

    function logic stream_bit(int k, int line, int v);
      int w = v >>> 1;
      int h = v & 1;
      if (w >= words)
        return 1'b0;
      if (line == FRAME_LINE)
        return h == 0 && w % MARK_PERIOD == 0 && !dropped.exists(w * 4 + k);
      if (training[k * words + w])
        return prbs[v % MARK_PERIOD];
      return link_word(k, w)[2*line + h];
    endfunction

    // Lines of link k in pin UI u: the stream delayed by each line's skew and
    // by the link's delay.
    // The data lines of one skew share a word, so each word is looked up
    // once a UI, not once a line.
    function logic [24:0] bits(int k, int u);
      logic [24:0] b;
      logic [47:0] word [8];
      bit          known [8] = '{default: 0};
      bit          trains [8];
      for (int l = 0; l < LINES; l++) begin
        int d = skew[k][l];
        int v = u - d - 2 * delay[k];
        if (v < 0 || v >= 2 * words) begin
          b[l] = 1'b0;
        end else if (l == FRAME_LINE || d < 0 || d > 7) begin
          b[l] = stream_bit(k, l, v);
        end else begin
          if (!known[d]) begin
            known[d] = 1;
            trains[d] = training[k * words + (v >>> 1)];
            word[d] = trains[d] ? '0 : link_word(k, v >>> 1);
          end
          b[l] = trains[d] ? prbs[v % MARK_PERIOD] : word[d][2*l + (v & 1)];
        end
        if (v >= flip_first[k] && v <= flip_last[k] && v >= 0 && flips.exists(v * 4 + k))
          b[l] = b[l] ^ flips[v * 4 + k][l];
      end
      return b & ~stuck[k];
    endfunction

    static function int clamp12(int value);
      return value < 0 ? 0 : value > 4095 ? 4095 : value;
    endfunction

    function void set_sample(int w, int m, int value);
      logic [191:0] word;
      if (w < 0 || w >= words)
        return;
      word = wave[w];
      word[12*m +: 12] = 12'(clamp12(value));
      wave[w] = word;
    endfunction

    // The fills write whole words, one store each, since a run fills up to
    // all 163,840 words at its start.
    function void set_word(int w, logic [191:0] word);
      if (w >= 0 && w < words)
        wave[w] = word;
    endfunction

    function void fill_flat(int w0, int w1, int value);
      logic [191:0] word = {16{12'(clamp12(value))}};
      for (int w = w0; w < w1; w++)
        set_word(w, word);
      clear_cache();
    endfunction

    function void fill_random(int w0, int w1, int low, int high);
      for (int w = w0; w < w1; w++) begin
        logic [191:0] word;
        for (int m = 0; m < 16; m++)
          word[12*m +: 12] = 12'(clamp12(low + int'($urandom % (high - low + 1))));
        set_word(w, word);
      end
      clear_cache();
    endfunction

    function void fill_sine(int w0, int w1, real middle, real amplitude, real period, int noise);
      for (int w = w0; w < w1; w++) begin
        logic [191:0] word;
        for (int m = 0; m < 16; m++) begin
          real phase = 6.283185307 * real'(16 * w + m) / period;
          int  jitter = noise > 0 ? int'($urandom % (2 * noise + 1)) - noise : 0;
          word[12*m +: 12] = 12'(clamp12(int'(middle + amplitude * $sin(phase)) + jitter));
        end
        set_word(w, word);
      end
      clear_cache();
    endfunction

    function void fill_square(int w0, int w1, int low, int high, int period, int high_samples);
      for (int w = w0; w < w1; w++) begin
        logic [191:0] word;
        for (int m = 0; m < 16; m++)
          word[12*m +: 12] = 12'(clamp12(((16 * w + m) % period) < high_samples ? high : low));
        set_word(w, word);
      end
      clear_cache();
    endfunction

    // Samples in time order from sample m0 of word w.
    function void put_samples(int w, int m0, int values [$]);
      foreach (values[i])
        set_sample(w + (m0 + i) / 16, (m0 + i) % 16, values[i]);
      clear_cache();
    endfunction

    function void set_wiring(int w0, logic [7:0] map);
      for (int w = w0; w < words; w++)
        wiring[w] = map;
      clear_cache();
    endfunction

    function void set_training(int k, int w0, int w1, bit on);
      for (int w = w0; w < w1 && w < words; w++)
        if (w >= 0)
          training[k * words + w] = on;
    endfunction

    // Invert line l of link k in stream UI v.
    function void flip_bit(int k, int line, int v);
      logic [24:0] mask = flips.exists(v * 4 + k) ? flips[v * 4 + k] : '0;
      mask[line] = 1'b1;
      flips[v * 4 + k] = mask;
      if (flip_last[k] < flip_first[k] || v < flip_first[k])
        flip_first[k] = v;
      if (v > flip_last[k])
        flip_last[k] = v;
    endfunction

    // Slips and word phase that training must find on link k.
    function void rule(int k, output int slip [LINES], output int phase);
      int line_skew [LINES];
      for (int l = 0; l < LINES; l++)
        line_skew[l] = skew[k][l];
      for (int l = 0; l < LINES; l++)
        slip[l] = slip_for(line_skew, l);
      phase = phase_for(line_skew);
    endfunction

    // Cycles from the link's word to its aligned word.
    function real aligned_delay(int k);
      int line_skew [LINES];
      for (int l = 0; l < LINES; l++)
        line_skew[l] = skew[k][l];
      return real'(delay[k]) + real'(max_skew(line_skew) + phase_for(line_skew)) / 2.0;
    endfunction
  endclass

  // CONFIGURATION TIMING
  // A write accepted at edge e may reach words that leave the lanes from
  // e - early on, and reaches every word from e + late.
  class history #(type T = logic [7:0]);
    int edge_q[$];
    T   value_q[$];
    T   base;
    T   pending;
    int early;
    int late;

    function new(int early_cycles, int late_cycles);
      early = early_cycles;
      late = late_cycles;
    endfunction

    function void reset(T value);
      edge_q.delete();
      value_q.delete();
      base = value;
      pending = value;
    endfunction

    function void add(int edge_index, T value);
      edge_q.push_back(edge_index);
      value_q.push_back(value);
    endfunction

    // A write in force for every cycle from c on becomes the base value, so
    // that the lists stay short. No query of cycle c or later can tell.
    function void forget(int c);
      while (edge_q.size() > 0 && edge_q[0] + late <= c) begin
        base = value_q.pop_front();
        void'(edge_q.pop_front());
      end
    endfunction

    function void options(int c, ref T list[$]);
      T definite = base;
      list.delete();
      foreach (edge_q[i])
        if (edge_q[i] + late <= c)
          definite = value_q[i];
      list.push_back(definite);
      foreach (edge_q[i])
        if (edge_q[i] - early <= c && c < edge_q[i] + late) begin
          bit seen = 0;
          foreach (list[j])
            if (list[j] == value_q[i])
              seen = 1;
          if (!seen)
            list.push_back(value_q[i]);
        end
    endfunction
  endclass

  typedef struct packed {
    logic [15:0] gain;
    logic [12:0] offset;
  } correction_t;

  typedef thresh_t [3:0] thresholds_t;

  // The configuration that each word meets, from the writes and the edges
  // that accepted them. Thresholds take effect in the lanes and in the top
  // at different cycles.
  class config_tracker;
    history #(trig_cfg_t)   top;
    history #(thresholds_t) level;
    history #(logic [7:0])  map;
    history #(correction_t) correction [LANES];
    int          stamp_cycle[$];
    longint      stamp_value[$];
    logic [31:0] staged_low;
    bit          top_change;
    bit          level_change;
    bit          map_change;
    bit [3:0]    correction_change;
    bit          stamp_change;
    trig_cfg_t   top_value;
    thresholds_t level_value;
    logic [7:0]  map_value;
    correction_t correction_value [LANES];
    longint      stamp_load;

    function new();
      top = new(4, 20);
      level = new(4, 24);
      map = new(4, 20);
      foreach (correction[k])
        correction[k] = new(2, 40);
      reset();
    endfunction

    function void reset();
      trig_cfg_t top_reset = '0;
      top.reset(top_reset);
      level.reset('0);
      map.reset(REORDER_RESET);
      foreach (correction[k])
        correction[k].reset('{gain: GAIN_RESET, offset: '0});
      stamp_cycle.delete();
      stamp_value.delete();
      staged_low = '0;
    endfunction

    function void forget(int c);
      top.forget(c);
      level.forget(c);
      map.forget(c);
      foreach (correction[k])
        correction[k].forget(c);
    endfunction

    function void prepare(int target, int index, logic [31:0] data);
      top_value = top.pending;
      level_value = level.pending;
      map_value = map.pending;
      foreach (correction_value[k])
        correction_value[k] = correction[k].pending;
      top_change = 0;
      level_change = 0;
      map_change = 0;
      correction_change = '0;
      stamp_change = 0;
      if (target == TARGET_TOP) begin
        case (index)
          TOP_CTRL: begin
            top_value.enable = data[0];
            top_value.mode = data[2:1];
            top_change = 1;
          end
          TOP_HOLDOFF: begin
            top_value.holdoff = data;
            top_change = 1;
          end
          TOP_REORDER: begin
            map_value = data[7:0];
            map_change = 1;
          end
          TOP_THRESH0, TOP_THRESH0 + 1, TOP_THRESH0 + 2, TOP_THRESH0 + 3: begin
            top_value.top[index - TOP_THRESH0] = '{value: data[11:0], sense: data[16]};
            level_value[index - TOP_THRESH0] = '{value: data[11:0], sense: data[16]};
            top_change = 1;
            level_change = 1;
          end
          TOP_TS_LO:
            staged_low = data;
          TOP_TS_HI: begin
            stamp_load = {data, staged_low};
            stamp_change = 1;
          end
          default: ;
        endcase
      end else if (target >= 1 && target <= TARGET_ALL) begin
        for (int k = 0; k < LANES; k++)
          if (target == TARGET_ALL || target == k + 1) begin
            if (index == LANE_GAIN) begin
              correction_value[k].gain = data[15:0];
              correction_change[k] = 1;
            end
            if (index == LANE_OFFSET) begin
              correction_value[k].offset = data[12:0];
              correction_change[k] = 1;
            end
          end
      end
      top.pending = top_value;
      level.pending = level_value;
      map.pending = map_value;
      foreach (correction_value[k])
        correction[k].pending = correction_value[k];
    endfunction

    function void commit(int edge_index);
      if (top_change)
        top.add(edge_index, top_value);
      if (level_change)
        level.add(edge_index, level_value);
      if (map_change)
        map.add(edge_index, map_value);
      foreach (correction_change[k])
        if (correction_change[k])
          correction[k].add(edge_index, correction_value[k]);
      if (stamp_change) begin
        stamp_cycle.push_back(edge_index + TS_LOAD_DELAY);
        stamp_value.push_back(stamp_load);
      end
    endfunction

    function bit stamp_at(int x, output longint value);
      int found = -1;
      foreach (stamp_cycle[i])
        if (stamp_cycle[i] <= x)
          found = i;
      value = 0;
      if (found < 0)
        return 0;
      value = stamp_value[found] + longint'(x - stamp_cycle[found]);
      return 1;
    endfunction
  endclass

  // SELF-TEST
  function automatic int selftest();
    int errors = 0;
    logic [126:0] prbs = prbs7_table();

    // PRBS-7: 64 ones and 63 zeros in a period, and no shorter period
    begin
      int ones = 0;
      for (int i = 0; i < MARK_PERIOD; i++)
        ones += prbs[i];
      if (ones != 64)
        errors++;
      for (int p = 1; p < MARK_PERIOD; p++) begin
        bit same = 1;
        for (int i = 0; i < MARK_PERIOD; i++)
          if (prbs[i] != prbs[(i + p) % MARK_PERIOD])
            same = 0;
        if (same)
          errors++;
      end
      if (prbs7_bit(0) != 1'b0 || prbs7_bit(130) != prbs[3])
        errors++;
    end

    // correction
    if (correct(12'd100, 16'h4000, 13'd10) != 12'd110) errors++;
    if (correct(12'd1000, 16'h2000, 13'd0) != 12'd500) errors++;
    if (correct(12'd4095, 16'hFFFF, 13'd0) != 12'd4095) errors++;
    if (correct(12'd3, 16'h4000, -13'sd5) != 12'd0) errors++;
    if (correct(12'd1001, 16'h2000, 13'd0) != 12'd500) errors++;
    if (correct(12'd2000, 16'h6000, -13'sd100) != 12'd2850) errors++;

    // levels
    if (level(12'd2000, '{value: 12'd2000, sense: 1'b0}) != 1) errors++;
    if (level(12'd1999, '{value: 12'd2000, sense: 1'b0}) != 0) errors++;
    if (level(12'd2000, '{value: 12'd2000, sense: 1'b1}) != 1) errors++;
    if (level(12'd2001, '{value: 12'd2000, sense: 1'b1}) != 0) errors++;

    // fraction rules
    if (fraction(10, 10) != 255) errors++;
    if (fraction(0, 10) != 0) errors++;
    if (fraction(-3, 10) != 0) errors++;
    if (fraction(5, 0) != 0) errors++;
    if (fraction(5, -2) != 0) errors++;
    if (fraction(5, 10) != 128) errors++;
    if (fraction(1, 3) != 85) errors++;
    if (fraction(4094, 4095) != 255) errors++;

    // engines
    begin
      engine_t     st = '0;
      trig_cfg_t   cfg = '0;
      trig_t       r;
      logic [191:0] word;
      cfg.enable = 1;
      cfg.lane[0] = '{value: 12'd1000, sense: 1'b0};
      cfg.lane[1] = '{value: 12'd2000, sense: 1'b0};
      cfg.lane[2] = '{value: 12'd3000, sense: 1'b1};
      cfg.lane[3] = '{value: 12'd2500, sense: 1'b1};
      cfg.top = cfg.lane;

      // rising A at sample 5, falling B at sample 12
      for (int i = 0; i < 16; i++)
        word[12*i +: 12] = (i < 5) ? 12'd500 : (i < 9) ? 12'd3500 : (i < 12) ? 12'd3100 : 12'd2400;
      word[12*4 +: 12] = 12'd1900;
      r = engine_step(st, word, 1, cfg);
      if (!r.fired || r.position != 5 || r.engines != 2'b01 || r.fire_b != 16'h1000) errors++;
      if (r.fraction != fraction(100, 1600)) errors++;

      // mode 3: A then B in one word triggers at B
      cfg.mode = 3;
      st = '0;
      r = engine_step(st, word, 1, cfg);
      if (!r.fired || r.position != 12 || r.engines != 2'b10 || st.qualified) errors++;

      // B before A in one word gives nothing but qualifies the next B
      for (int i = 0; i < 16; i++)
        word[12*i +: 12] = (i < 2) ? 12'd3500 : (i < 10) ? 12'd500 : 12'd2100;
      r = engine_step(st, word, 1, cfg);
      if (r.fired || r.fire_b != 16'h0004 || r.fire_a != 16'h0400 || !st.qualified) errors++;
      for (int i = 0; i < 16; i++)
        word[12*i +: 12] = (i < 4) ? 12'd3500 : 12'd2400;
      r = engine_step(st, word, 1, cfg);
      if (!r.fired || r.position != 4 || r.engines != 2'b10 || r.fraction != 8'd232) errors++;

      // A and B at the same sample do not qualify that B
      cfg.lane[2] = '{value: 12'd1500, sense: 1'b0};
      cfg.lane[3] = '{value: 12'd2000, sense: 1'b0};
      cfg.top = cfg.lane;
      st = '0;
      for (int i = 0; i < 16; i++)
        word[12*i +: 12] = (i < 8) ? 12'd500 : 12'd3000;
      r = engine_step(st, word, 1, cfg);
      if (r.fired || r.fire_a != 16'h0100 || r.fire_b != 16'h0100 || !st.qualified) errors++;
      r = engine_step(st, word, 1, cfg);
      if (!r.fired || r.position != 8 || r.engines != 2'b11 || r.fraction != 8'd153) errors++;

      // holdoff of 2 blocks two words
      cfg.mode = 0;
      cfg.holdoff = 2;
      st = '0;
      for (int i = 0; i < 16; i++)
        word[12*i +: 12] = (i % 4 < 2) ? 12'd500 : 12'd3000;
      for (int n = 0; n < 6; n++) begin
        r = engine_step(st, word, 1, cfg);
        if (r.fired != (n % 3 == 0)) errors++;
      end

      // an invalid word disarms
      st = '0;
      for (int i = 0; i < 16; i++)
        word[12*i +: 12] = 12'd500;
      r = engine_step(st, word, 1, cfg);
      r = engine_step(st, word, 0, cfg);
      if (st.armed_a || st.armed_b) errors++;
    end

    // link round trip through skews, slips and the word phase
    begin
      int           skew [LINES];
      int           slip [LINES];
      int           phase;
      logic [47:0]  sent [40];
      logic [LINES-1:0] pins [];
      logic [47:0]  got [];
      logic         marks [];
      int           offset;
      for (int l = 0; l < LINES; l++)
        skew[l] = (l * 5 + 3) % 8;
      for (int n = 0; n < 40; n++)
        sent[n] = {$urandom, $urandom};
      pins = new[80];
      for (int u = 0; u < 80; u++) begin
        logic [LINES-1:0] bits;
        for (int l = 0; l < LINES; l++) begin
          int v = u - skew[l];
          bits[l] = (v < 0) ? 1'b0 : data_line_bit(sent[v / 2], l, v % 2, (v / 2) % 7 == 0);
        end
        pins[u] = bits;
      end
      for (int l = 0; l < LINES; l++)
        slip[l] = slip_for(skew, l);
      phase = phase_for(skew);
      align_words(pins, slip, phase, got, marks);
      offset = (max_skew(skew) + phase) / 2;
      for (int n = offset; n < 40; n++) begin
        if (got[n] != sent[n - offset]) errors++;
        if (marks[n] != ((n - offset) % 7 == 0)) errors++;
      end
    end

    // dies back to the channel, and the reorder with each lane's correction
    begin
      logic [191:0] channel;
      logic [47:0]  dies [4];
      logic [15:0]  gain [4] = '{16'h4000, 16'h2000, 16'h4000, 16'h8000};
      logic [12:0]  offset [4] = '{13'd0, 13'd0, 13'd100, 13'd0};
      logic [191:0] word;
      for (int m = 0; m < 16; m++)
        channel[12*m +: 12] = 12'(100 * m + 7);
      for (int p = 0; p < 4; p++)
        dies[p] = die_word(channel, p);
      if (channel_word(dies) != channel) errors++;
      word = correct_word(channel, gain, offset, 8'h1B);
      if (word[11:0] != 12'd14 || word[12*1 +: 12] != 12'd207 || word[12*2 +: 12] != 12'd103
          || word[12*3 +: 12] != 12'd307) errors++;
    end

    // deskew rule across the wrap of the counter
    begin
      int mark [LANES] = '{120, 10, 126, 3};
      int deskew [LANES];
      if (!deskew_from_marks(mark, deskew)) errors++;
      if (deskew[0] != 17 || deskew[1] != 0 || deskew[2] != 11 || deskew[3] != 7) errors++;
      mark = '{0, 40, 80, 120};
      if (deskew_from_marks(mark, deskew)) errors++;
    end

    // formats
    if (command_header(OP_WRITE, 3, 8'h2F) != 32'h4000_032F) errors++;
    if (command_header(OP_READ, 0, 8'h0B) != 32'h8000_000B) errors++;
    if (read_response(2, 8'h03, 32'h1234_5678) != {4'h2, 76'b0, 16'h0203, 32'h1234_5678}) errors++;
    if (trigger_record(2'd3, 4'd15, 8'hAB, 64'h0123_4567_89AB_CDEF)
        != {4'h1, 46'b0, 2'd3, 4'd15, 8'hAB, 64'h0123_4567_89AB_CDEF}) errors++;

    // register map
    begin
      tsb_regs     regs = new();
      logic [31:0] value;
      bit          exact;
      exact = regs.predict(TARGET_TOP, TOP_ID, value);
      if (!exact || value != ID_VALUE) errors++;
      regs.write(TARGET_TOP, TOP_THRESH0 + 2, 32'hFFFF_FFFF);
      exact = regs.predict(3, LANE_THRESH0 + 2, value);
      if (!exact || value != 32'h0001_0FFF) errors++;
      regs.write(TARGET_ALL, LANE_GAIN, 32'h1234_ABCD);
      exact = regs.predict(4, LANE_GAIN, value);
      if (!exact || value != 32'h0000_ABCD) errors++;
      regs.write(TARGET_TOP, TOP_ID, 32'h0);
      exact = regs.predict(TARGET_TOP, TOP_ID, value);
      if (value != ID_VALUE) errors++;
      exact = regs.predict(TARGET_ALL, LANE_GAIN, value);
      if (!exact || value != 0) errors++;
      exact = regs.predict(2, 8'h06, value);
      if (!exact || value != 0) errors++;
    end
    return errors;
  endfunction

endpackage
