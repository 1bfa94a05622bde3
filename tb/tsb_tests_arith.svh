  // REFIRE SWEEP
  // An engine that has fired stays disarmed until a sample falls short of its
  // arm threshold, however long the input stays at its fire level. Engine E
  // under test fires first in the word, at sample s, and the probe engine F
  // fires alone at sample p. The record's engine field then shows whether E
  // fired again at p, and the mode selects F, so every word gives one trigger.
  localparam int REFIRE_LOW   = 500;     // short of every arm level
  localparam int REFIRE_MID   = 1500;    // between the arm and fire levels of E
  localparam int REFIRE_HIT   = 2200;    // the fire level of E, short of the arm level of F
  localparam int REFIRE_PROBE = 3100;    // the fire level of both
  localparam int REFIRE_GAP   = 60;

  bit         refire_capture = 0;
  logic [5:0] refire_seen[$];            // {engines, position} of each record
  logic [5:0] refire_expected[$];
  int         refire_words[$];

  always @(posedge core_clk)
    if (refire_capture && rec_valid === 1'b1 && rec_ready === 1'b1 && rec_data[127:124] == KIND_TRIGGER)
      refire_seen.push_back({rec_data[77:76], rec_data[75:72]});

  // Words ahead of each test word set the state that E carries into it.
  typedef enum {LEAD_ARMED, LEAD_DISARMED, LEAD_KEPT, LEAD_REARMED} refire_lead_t;

  function automatic void push_refire(int values [16], int position, logic [1:0] engines, refire_lead_t lead);
    case (lead)
      LEAD_ARMED:
        for (int i = 0; i < 16; i++)
          refire_words.push_back(REFIRE_LOW);
      LEAD_DISARMED:
        for (int i = 0; i < 16; i++)
          refire_words.push_back(i < 15 ? REFIRE_LOW : REFIRE_HIT);
      LEAD_KEPT:
        for (int i = 0; i < 32; i++)
          refire_words.push_back(i < 16 ? REFIRE_LOW : REFIRE_MID);
      default:
        for (int i = 0; i < 16; i++)
          refire_words.push_back(i < 15 ? REFIRE_HIT : REFIRE_LOW);
    endcase
    foreach (values[i])
      refire_words.push_back(values[i]);
    refire_expected.push_back({engines, 4'(position)});
  endfunction

  function automatic void build_refire(bit probe_is_b);
    logic [1:0] probe_only = probe_is_b ? 2'b10 : 2'b01;
    int         values [16];

    // E fires at s and stays at its fire level up to p
    for (int s = 0; s < 16; s++)
      for (int p = s + 1; p < 16; p++) begin
        foreach (values[i])
          values[i] = i < s ? REFIRE_MID : i < p ? REFIRE_HIT : i == p ? REFIRE_PROBE : REFIRE_MID;
        push_refire(values, p, probe_only, LEAD_ARMED);
      end

    // E fires at s, rearms at r and fires again with F at p
    for (int s = 0; s < 16; s++)
      for (int p = s + 2; p < 16; p++) begin
        int r = s + 1 + (7 * s + p) % (p - s - 1);
        foreach (values[i])
          values[i] = i < s ? REFIRE_MID : i < r ? REFIRE_HIT : i == r ? REFIRE_LOW
                    : i < p ? REFIRE_MID : i == p ? REFIRE_PROBE : REFIRE_MID;
        push_refire(values, p, 2'b11, LEAD_ARMED);
      end

    // the state carried in from the previous word
    for (int p = 0; p < 16; p++) begin
      foreach (values[i])
        values[i] = i < p ? REFIRE_MID : i == p ? REFIRE_PROBE : REFIRE_MID;
      push_refire(values, p, 2'b11, LEAD_ARMED);
      push_refire(values, p, 2'b11, LEAD_KEPT);
      push_refire(values, p, 2'b11, LEAD_REARMED);
      push_refire(values, p, probe_only, LEAD_DISARMED);
      foreach (values[i])
        values[i] = i < p ? REFIRE_HIT : i == p ? REFIRE_PROBE : REFIRE_MID;
      push_refire(values, p, probe_only, LEAD_DISARMED);
      if (p > 0) begin
        values[0] = REFIRE_LOW;
        for (int i = 1; i < p; i++)
          values[i] = REFIRE_MID;
        push_refire(values, p, 2'b11, LEAD_DISARMED);
      end
    end
  endfunction

  task automatic refire_sweep(inout int w);
    set_ctrl(0, 0);
    set_holdoff(0);
    w = now_word() + 8;
    src.fill_flat(w, w + 8000, REFIRE_LOW);
    wait_cycles(REFIRE_GAP);
    refire_seen.delete();
    refire_expected.delete();
    refire_capture = 1;

    for (int probe_is_b = 0; probe_is_b < 2; probe_is_b++) begin
      if (probe_is_b)
        set_engines(1000, 2000, 0, 2500, 3000, 0);
      else
        set_engines(2500, 3000, 0, 1000, 2000, 0);
      set_ctrl(1, probe_is_b);
      w = now_word() + REFIRE_GAP;
      refire_words.delete();
      build_refire(probe_is_b);
      src.put_samples(w, 0, refire_words);
      w = w + refire_words.size() / 16 + REFIRE_GAP;
      wait_word(w);
      set_ctrl(0, probe_is_b);
    end

    // records leave within a few cycles of their triggers
    wait_cycles(REFIRE_GAP);
    refire_capture = 0;
    if (refire_seen.size() != refire_expected.size())
      fail($sformatf("refire sweep: %0d trigger records, %0d words with a crossing of the probe engine",
                     refire_seen.size(), refire_expected.size()));
    foreach (refire_expected[i])
      if (i < refire_seen.size() && refire_seen[i] != refire_expected[i])
        fail($sformatf("refire sweep word %0d: record engines %0d position %0d, expected engines %0d position %0d",
                       i, refire_seen[i][5:4], refire_seen[i][3:0], refire_expected[i][5:4],
                       refire_expected[i][3:0]));
    note($sformatf("refire sweep: %0d records checked", refire_seen.size()));
  endtask

  // CORRECTION SWEEP
  // Runs of ones in GAIN against runs of ones in x + OFFSET give the longest
  // carry chains in the product, both sides of every rounding step and the
  // saturation above 4095. Each word is flat, so every sample position of
  // every lane sees each pair. Random corrections per lane follow.
  localparam int CORRECTION_GAP = 8;

  task automatic correction_block(logic [15:0] gain, int offset, bit high, inout int w);
    int count = 0;
    for (int low = 0; low < 13; low++)
      for (int top = low; top < 13; top++) begin
        int adjusted = (1 << (top + 1)) - (1 << low);
        if ((adjusted > 4095) == high) begin
          src.fill_flat(w + CORRECTION_GAP + count, w + CORRECTION_GAP + count + 1, adjusted - offset);
          count++;
        end
      end
    src.fill_flat(w, w + CORRECTION_GAP, 0);
    wait_word(w);
    write(TARGET_ALL, LANE_GAIN, {16'b0, gain});
    w = w + CORRECTION_GAP + count;
  endtask

  task automatic correction_sweep(inout int w);
    logic [15:0] gains[$];
    for (int n = 1; n <= 16; n++)
      gains.push_back(16'((1 << n) - 1));
    for (int low = 1; low < 16; low++)
      gains.push_back(16'hFFFF << low);
    gains.push_back(16'h5555);
    gains.push_back(16'hAAAA);
    gains.push_back(16'h3333);
    gains.push_back(16'hCCCC);

    set_ctrl(0, 0);
    w = now_word() + 8;
    src.fill_flat(w, w + REFIRE_GAP, 0);
    write(TARGET_ALL, LANE_OFFSET, 32'h0);
    w = now_word() + REFIRE_GAP;
    foreach (gains[i])
      correction_block(gains[i], 0, 0, w);
    src.fill_flat(w, w + REFIRE_GAP, 0);
    wait_word(w);
    write(TARGET_ALL, LANE_OFFSET, 32'd4095);
    w = now_word() + REFIRE_GAP;
    foreach (gains[i])
      correction_block(gains[i], 4095, 1, w);

    // random corrections, each lane its own
    for (int b = 0; b < 8; b++) begin
      src.fill_random(w, w + 64, 0, 4095);
      wait_word(w);
      for (int k = 0; k < LANES; k++) begin
        write(k + 1, LANE_GAIN, $urandom % 32'h1_0000);
        write(k + 1, LANE_OFFSET, $urandom % 32'h2000);
      end
      w = w + 64;
    end

    src.fill_flat(w, w + REFIRE_GAP, 2048);
    wait_word(w);
    write(TARGET_ALL, LANE_GAIN, 32'h4000);
    write(TARGET_ALL, LANE_OFFSET, 32'h0);
    w = w + REFIRE_GAP;
    wait_word(w);
  endtask
