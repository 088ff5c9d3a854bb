module firetail_rge_tb;

  localparam int CASES = 6;
  localparam int CASE_WORDS = 16384;
  localparam int MAX_SLOTS = 30;
  localparam int MAX_SENT = 512;
  localparam int ERROR_LINES = 30;

  localparam int WORKLOAD = 0;
  localparam int EDGES = 1;
  localparam int COLLIDE = 2;
  localparam int FREQ = 3;
  localparam int CONFIG = 4;
  localparam int GENERATED = 5;

  localparam int PACE_FULL = 0;
  localparam int PACE_QUARTER = 1;
  localparam int PACE_BURSTS = 2;
  localparam int PACE_SPARSE = 3;
  localparam int PACE_HALF = 4;

  localparam int PAUSE_DRAIN = -1;

  localparam logic [5:0] ADDR_TARGET = 6'h08;
  localparam logic [5:0] ADDR_STATUS = 6'h10;
  localparam logic [5:0] ADDR_SLOT_COUNT = 6'h11;
  localparam logic [5:0] ADDR_RECORD_COUNT = 6'h12;
  localparam logic [5:0] ADDR_OVERRUN_COUNT = 6'h13;
  localparam logic [5:0] ADDR_SHORT_COUNT = 6'h14;
  localparam logic [5:0] ADDR_PEAK_DROP_COUNT = 6'h15;
  localparam logic [5:0] ADDR_INFO = 6'h1F;

  localparam logic [31:0] CODE_RESET = 32'h0040_0000;
  localparam logic [31:0] CODE_MASK = 32'h00FF_07FF;
  localparam logic [31:0] TARGET_MASK = 32'h0000_1FFF;

  // clocks and ports

  real core_period = 7.0;
  real core_skew = 1.05;
  real reg_period = 20.0;
  real reg_phase = 2.3;
  real reg_skew = 2.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic slot_strobe = 1'b0;
  logic mac_ready = 1'b0;
  logic mac_valid;
  logic [63:0] mac_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  firetail_rge dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .slot_strobe (slot_strobe),
    .mac_valid   (mac_valid),
    .mac_data    (mac_data),
    .mac_ready   (mac_ready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // run control

  string test_name = "";
  string case_directory = "tests/cases";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  real watchdog_ns = 3.0e6;

  task automatic fail(input string text);
    errors++;
    if (errors <= ERROR_LINES)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    else if (errors == ERROR_LINES + 1)
      $display("ERROR at %0.1f ns: further errors are counted, not printed", $realtime);
  endtask

  task automatic note(input string text);
    $display("NOTE at %0.1f ns: %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test %s: %0d slots sent, %0d records compared, %0d register accesses", test_name, sent_count,
             records_compared, reg_served);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // own random streams, so that a reseeded simulator replays the same stimulus

  logic [31:0] random_state [4];

  function automatic logic [31:0] random_next(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_next(stream) % 32'(high - low + 1));
  endfunction

  // case files

  logic [63:0] case_data [0:CASES*CASE_WORDS-1];
  string case_names [CASES];
  bit case_loaded [CASES];
  int case_slots [CASES];
  int slot_base [CASES][MAX_SLOTS];
  int slot_records [CASES][MAX_SLOTS];
  int slot_drops [CASES][MAX_SLOTS];
  bit slot_analysed [CASES][MAX_SLOTS];

  function automatic logic [31:0] slot_code(input int index, input int slot, input int lane);
    return case_data[index * CASE_WORDS + slot_base[index][slot] + lane][31:0];
  endfunction

  function automatic logic [12:0] slot_target(input int index, input int slot);
    return case_data[index * CASE_WORDS + slot_base[index][slot] + 8][12:0];
  endfunction

  function automatic logic [23:0] slot_sample(input int index, input int slot, input int number);
    return case_data[index * CASE_WORDS + slot_base[index][slot] + 9 + number][23:0];
  endfunction

  function automatic logic [63:0] slot_record(input int index, input int slot, input int number);
    return case_data[index * CASE_WORDS + slot_base[index][slot] + 522 + number];
  endfunction

  function automatic logic [12:0] power_step(input logic [12:0] target, input logic [12:0] logp);
    int difference;
    difference = int'(target) - int'(logp);
    if (difference > 4095)
      difference = 4095;
    if (difference < -4096)
      difference = -4096;
    return 13'(difference);
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("code %0d peak %0d tag %0d hyp %0d frac %0d pstep %0d logp %0d step %0d",
                     record[63:61], record[60:59], record[58], record[57:51],
                     $signed(record[50:42]), $signed(record[41:26]), record[25:13], $signed(record[12:0]));
  endfunction

  task automatic load_case(input int index);
    int base;
    int position;
    int count;
    int records;
    string path;
    logic [63:0] word;

    if (case_loaded[index])
      return;
    base = index * CASE_WORDS;
    for (int number = 0; number < CASE_WORDS; number++)
      case_data[base + number] = '1;
    path = {case_directory, "/", case_names[index], ".hex"};
    $readmemh(path, case_data, base);

    word = case_data[base];
    if (word == 0 || word > MAX_SLOTS) begin
      fail($sformatf("case %s: missing, empty or malformed (slot count word %h)", path, word));
      finish_run();
    end
    count = int'(word);
    position = 1;
    for (int slot = 0; slot < count; slot++) begin
      if (position + 522 > CASE_WORDS) begin
        fail($sformatf("case %s: slot %0d runs past the end of the file", path, slot));
        finish_run();
      end
      slot_base[index][slot] = position;
      records = int'(case_data[base + position + 521]);
      if (records > 32 || position + 522 + records > CASE_WORDS) begin
        fail($sformatf("case %s: slot %0d gives %0d records", path, slot, records));
        finish_run();
      end
      slot_records[index][slot] = records;

      for (int number = 0; number < 9; number++)
        if (case_data[base + position + number][63:32] != 0)
          fail($sformatf("case %s: slot %0d configuration word %0d is wider than 32 bits", path, slot, number));
      for (int number = 0; number < 512; number++)
        if (case_data[base + position + 9 + number][63:24] != 0)
          fail($sformatf("case %s: slot %0d sample %0d is malformed", path, slot, number));

      // the bench re-derives TAG and STEP, so both must follow the record rules
      for (int number = 0; number < records; number++) begin
        word = case_data[base + position + 522 + number];
        if (word[58] != 1'(slot))
          fail($sformatf("case %s: slot %0d record %0d has TAG %0d", path, slot, number, word[58]));
        if (word[12:0] != power_step(case_data[base + position + 8][12:0], word[25:13]))
          fail($sformatf("case %s: slot %0d record %0d has STEP %0d for TARGET %0d and LOGP %0d", path, slot,
                         number, $signed(word[12:0]), case_data[base + position + 8][12:0], word[25:13]));
      end
      position += 522 + records;
    end
    case_slots[index] = count;
    case_loaded[index] = 1'b1;
    if (errors != 0)
      finish_run();
  endtask

  // reference records of one slot

  localparam int ANGLES [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  function automatic logic [15:0] vector_angle(input longint x_start, input longint y_start);
    longint x;
    longint y;
    longint x_next;
    logic [15:0] angle;
    if (x_start < 0) begin
      x = -x_start;
      y = -y_start;
      angle = 16'h8000;
    end else begin
      x = x_start;
      y = y_start;
      angle = 16'h0000;
    end
    for (int step = 0; step < 14; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
        angle = angle + 16'(ANGLES[step]);
      end else begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
        angle = angle - 16'(ANGLES[step]);
      end
      x = x_next;
    end
    return angle;
  endfunction

  function automatic logic [12:0] log_power(input logic [31:0] word);
    int leading;
    logic [31:0] shifted;
    if (word == 0)
      return 13'd0;
    leading = 31;
    while (!word[leading])
      leading--;
    shifted = word << (31 - leading);
    return 13'(256 * leading) + 13'(shifted[30:23]);
  endfunction

  function automatic logic [8:0] fraction(input longint left, input longint centre, input longint right);
    longint rise;
    longint fall;
    longint numerator;
    longint denominator;
    longint quotient;
    rise = centre - left;
    fall = centre - right;
    denominator = rise + fall;
    if (denominator == 0)
      return 9'd0;
    numerator = 256 * (rise >= fall ? rise - fall : fall - rise);
    quotient = (numerator + denominator) / (2 * denominator);
    return rise >= fall ? 9'(quotient) : 9'(-quotient);
  endfunction

  int reference_slots = 0;

  task automatic reference_slot(input int index, input int slot, input bit fill);
    int sample_i [512];
    int sample_q [512];
    bit chip [96];
    longint sum_i [128][2];
    longint sum_q [128][2];
    longint word [128];
    longint total;
    longint level;
    longint left;
    longint right;
    logic [10:0] state;
    logic [31:0] code;
    logic [63:0] record;
    logic [63:0] records [8][4];
    logic [15:0] phase [2];
    int peaks [8];
    int drops;
    int count;
    int sample_number;
    int base;

    if (slot_analysed[index][slot])
      return;
    for (int number = 0; number < 512; number++) begin
      sample_i[number] = int'($signed(slot_sample(index, slot, number)[11:0]));
      sample_q[number] = int'($signed(slot_sample(index, slot, number)[23:12]));
    end

    drops = 0;
    for (int lane = 0; lane < 8; lane++) begin
      code = slot_code(index, slot, lane);
      state = code[10:0];
      for (int step = 0; step < 96; step++) begin
        chip[step] = state[0];
        state = {state[0] ^ state[2], state[10:1]};
      end

      // correlation and bank words
      total = 0;
      for (int hypothesis = 0; hypothesis < 128; hypothesis++) begin
        word[hypothesis] = 0;
        for (int repetition = 0; repetition < 2; repetition++) begin
          sum_i[hypothesis][repetition] = 0;
          sum_q[hypothesis][repetition] = 0;
          for (int offset = 0; offset < 192; offset++) begin
            sample_number = hypothesis + 192 * repetition + offset;
            if (chip[offset >> 1]) begin
              sum_i[hypothesis][repetition] -= sample_i[sample_number];
              sum_q[hypothesis][repetition] -= sample_q[sample_number];
            end else begin
              sum_i[hypothesis][repetition] += sample_i[sample_number];
              sum_q[hypothesis][repetition] += sample_q[sample_number];
            end
          end
          word[hypothesis] += (sum_i[hypothesis][repetition] * sum_i[hypothesis][repetition]
                               + sum_q[hypothesis][repetition] * sum_q[hypothesis][repetition]) >> 8;
        end
        total += word[hypothesis];
      end
      level = ((total >> 7) * longint'(code[23:16])) >> 4;

      // peaks and their records
      peaks[lane] = 0;
      for (int hypothesis = 0; hypothesis < 128; hypothesis++) begin
        if (word[hypothesis] > level
            && (hypothesis == 0 || word[hypothesis] > word[hypothesis - 1])
            && (hypothesis == 127 || word[hypothesis] >= word[hypothesis + 1])) begin
          if (peaks[lane] < 4) begin
            left = hypothesis == 0 ? word[hypothesis] : word[hypothesis - 1];
            right = hypothesis == 127 ? word[hypothesis] : word[hypothesis + 1];
            for (int repetition = 0; repetition < 2; repetition++)
              phase[repetition] = vector_angle(sum_i[hypothesis][repetition], sum_q[hypothesis][repetition]);
            record[63:61] = 3'(lane);
            record[60:59] = 2'(peaks[lane]);
            record[58] = 1'(slot);
            record[57:51] = 7'(hypothesis);
            record[50:42] = fraction(left, word[hypothesis], right);
            record[41:26] = phase[1] - phase[0];
            record[25:13] = log_power(32'(word[hypothesis]));
            record[12:0] = power_step(slot_target(index, slot), record[25:13]);
            records[lane][peaks[lane]] = record;
          end
          peaks[lane]++;
        end
      end
      if (peaks[lane] > 4)
        drops += peaks[lane] - 4;
    end

    // records in output order
    count = 0;
    base = index * CASE_WORDS + slot_base[index][slot] + 522;
    for (int peak = 0; peak < 4; peak++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (peak < peaks[lane]) begin
          if (fill)
            case_data[base + count] = records[lane][peak];
          else if (count >= slot_records[index][slot] || case_data[base + count] != records[lane][peak])
            fail($sformatf("case %s slot %0d record %0d: the bench's reference gives %h (%s), the file %h", case_names[index],
                           slot, count, records[lane][peak], describe(records[lane][peak]), case_data[base + count]));
          count++;
        end
      end
    end
    if (fill) begin
      case_data[base - 1] = 64'(count);
      slot_records[index][slot] = count;
    end else if (count != slot_records[index][slot]) begin
      fail($sformatf("case %s slot %0d: the bench's reference gives %0d records, the file %0d", case_names[index], slot,
                     count, slot_records[index][slot]));
    end
    slot_drops[index][slot] = drops;
    slot_analysed[index][slot] = 1'b1;
    reference_slots++;
  endtask

  // generated slots

  localparam int GENERATED_SLOTS = 29;
  localparam int STYLE_WEAK = 1;
  localparam int STYLE_STRONG = 2;
  localparam int STYLE_CROWDED = 3;
  localparam int STYLE_QUIET = 4;
  localparam int STYLE_NOISE = 5;

  int generated_count = 0;

  function automatic real random_real(input int stream);
    return real'(random_next(stream)) / 4294967296.0;
  endfunction

  task automatic generate_slot(input int style, output int slot);
    int base;
    int terminals;
    int lane;
    int delay;
    int noise;
    int position;
    int value_i;
    int value_q;
    real amplitude;
    real phase;
    real frequency;
    real signal_i [512];
    real signal_q [512];
    bit chip [96];
    logic [10:0] state;
    logic [10:0] seeds [8];

    slot = generated_count % GENERATED_SLOTS;
    generated_count++;
    slot_base[GENERATED][slot] = slot * 560;
    base = GENERATED * CASE_WORDS + slot * 560;
    slot_analysed[GENERATED][slot] = 1'b0;

    // codes, thresholds and target
    for (int number = 0; number < 8; number++) begin
      seeds[number] = 11'(random_range(3, 1, 2047));
      if (style == STYLE_QUIET && random_range(3, 0, 3) == 0)
        seeds[number] = '0;
      // noise slots give each code a seed of its own
      for (int other = 0; style == STYLE_NOISE && other < number; other++)
        if (seeds[other] == seeds[number]) begin
          seeds[number] = 11'(random_range(3, 1, 2047));
          other = -1;
        end
      case_data[base + number] = {32'h0, 8'h00,
                                  8'(style == STYLE_NOISE ? 16 : random_range(3, style == STYLE_CROWDED ? 16 : 40, 255)),
                                  5'h00, seeds[number]};
    end
    case_data[base + 8] = 64'(random_range(3, 0, 8191));

    for (int number = 0; number < 512; number++) begin
      signal_i[number] = 0.0;
      signal_q[number] = 0.0;
    end
    case (style)
      STYLE_WEAK: terminals = random_range(3, 1, 10);
      STYLE_STRONG: terminals = random_range(3, 1, 3);
      STYLE_CROWDED: terminals = random_range(3, 10, 24);
      STYLE_QUIET: terminals = random_range(3, 0, 2);
      STYLE_NOISE: terminals = 0;
      default: terminals = random_range(3, 2, 14);
    endcase
    for (int number = 0; number < terminals; number++) begin
      lane = random_range(3, 0, style == STYLE_CROWDED ? 2 : 7);
      delay = random_range(3, 0, 127);
      case (style)
        STYLE_WEAK: amplitude = 0.5 + 4.0 * random_real(3);
        STYLE_STRONG: amplitude = 300.0 + 1500.0 * random_real(3);
        STYLE_QUIET: amplitude = 0.3 + 2.0 * random_real(3);
        default: amplitude = 2.0 * $pow(150.0, random_real(3));
      endcase
      phase = 6.283185307 * random_real(3);
      frequency = (random_real(3) - 0.5) / 192.0;
      state = seeds[lane];
      for (int step = 0; step < 96; step++) begin
        chip[step] = state[0];
        state = {state[0] ^ state[2], state[10:1]};
      end
      for (int offset = 0; offset < 384; offset++) begin
        position = delay + offset;
        signal_i[position] += (chip[(offset % 192) >> 1] ? -amplitude : amplitude)
                              * $cos(phase + 6.283185307 * frequency * position);
        signal_q[position] += (chip[(offset % 192) >> 1] ? -amplitude : amplitude)
                              * $sin(phase + 6.283185307 * frequency * position);
      end
    end

    // rounded and saturated samples
    if (style == STYLE_NOISE)
      noise = 1500;
    else
      noise = style == STYLE_WEAK || style == STYLE_QUIET ? random_range(3, 0, 2) : random_range(3, 0, 40);
    for (int number = 0; number < 512; number++) begin
      value_i = int'(signal_i[number]) + (noise == 0 ? 0 : random_range(0, -noise, noise));
      value_q = int'(signal_q[number]) + (noise == 0 ? 0 : random_range(0, -noise, noise));
      value_i = value_i > 2047 ? 2047 : (value_i < -2048 ? -2048 : value_i);
      value_q = value_q > 2047 ? 2047 : (value_q < -2048 ? -2048 : value_q);
      case_data[base + 9 + number] = {40'h0, 12'(value_q), 12'(value_i)};
    end
    reference_slot(GENERATED, slot, 1'b1);
  endtask

  // exact halves with an exact quotient estimate

  localparam int RECIPROCALS [16] = '{248, 234, 221, 210, 200, 191, 182, 174, 167, 161, 155, 149, 144, 139, 134, 130};
  localparam longint WORD_MASK = 64'hFF_FFFF;

  function automatic longint shift_word(input longint value, input int amount);
    return (amount >= 0 ? value << amount : value >> -amount) & WORD_MASK;
  endfunction

  // t of the divide, before the remainder check
  function automatic longint quotient_estimate(input longint numerator, input longint denominator);
    int lead;
    longint normal;
    longint dividend;
    longint reciprocal;
    lead = 62;
    while (!denominator[lead])
      lead--;
    normal = shift_word(denominator, 23 - lead);
    dividend = shift_word(numerator, 15 - lead);
    reciprocal = longint'(RECIPROCALS[(normal >> 19) & 15]) << 15;
    dividend = ((dividend * reciprocal) >> 23) & WORD_MASK;
    normal = ((normal * reciprocal) >> 23) & WORD_MASK;
    dividend = ((dividend * (((longint'(2) << 23) - normal) & WORD_MASK)) >> 23) & WORD_MASK;
    return dividend >> 15;
  endfunction

  function automatic longint square_root(input longint value);
    longint root;
    root = longint'($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  function automatic longint window_sum(input int slot, input logic [95:0] chips, input int hypothesis,
                                        input int repetition, input int part);
    longint total;
    logic [23:0] sample;
    int value;
    total = 0;
    for (int offset = 0; offset < 192; offset++) begin
      sample = slot_sample(GENERATED, slot, hypothesis + 192 * repetition + offset);
      value = part == 0 ? int'($signed(sample[11:0])) : int'($signed(sample[23:12]));
      total += chips[offset >> 1] ? -value : value;
    end
    return total;
  endfunction

  function automatic longint repetition_power(input int slot, input logic [95:0] chips, input int hypothesis,
                                              input int repetition);
    longint sum_i;
    longint sum_q;
    sum_i = window_sum(slot, chips, hypothesis, repetition, 0);
    sum_q = window_sum(slot, chips, hypothesis, repetition, 1);
    return (sum_i * sum_i + sum_q * sum_q) >> 8;
  endfunction

  function automatic longint bank_word(input int slot, input logic [95:0] chips, input int hypothesis);
    return repetition_power(slot, chips, hypothesis, 0) + repetition_power(slot, chips, hypothesis, 1);
  endfunction

  function automatic void put_sample(input int slot, input int number, input int value_i, input int value_q);
    case_data[GENERATED * CASE_WORDS + slot_base[GENERATED][slot] + 9 + number] = {40'h0, 12'(value_q), 12'(value_i)};
  endfunction

  // I moves by a step in [low, high] and Q is set, so that the repetition's power becomes power
  function automatic bit reach_power(input longint sum_i, input longint low, input longint high, input longint power,
                                     output longint step, output longint sum_q);
    longint nearest;
    longint magnitude;
    longint rest;
    if (power < 0)
      return 1'b0;
    nearest = square_root(256 * power);
    for (int distance = 0; distance < 60; distance++) begin
      magnitude = nearest - distance;
      rest = 256 * power - magnitude * magnitude;
      sum_q = rest > 0 ? square_root(rest) : 0;
      if (sum_q * sum_q < rest)
        sum_q++;
      if (sum_q > 2047 || magnitude * magnitude + sum_q * sum_q > 256 * power + 255)
        continue;
      for (int sign = 1; sign >= -1; sign -= 2) begin
        step = sign * magnitude - sum_i;
        if (step >= low && step <= high)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // two terminals one sample apart on code 0 give the peak and its neighbours, which are then set exactly by
  // sample h - 1, the first of the left window, and sample h + 384, the last of the right one
  task automatic exact_half_slot(output int slot);
    int base;
    int peak;
    int left_sign;
    int right_sign;
    int right_sample;
    int chosen_early;
    int chosen_late;
    longint centre;
    longint rise;
    longint fall;
    longint reach_left;
    longint reach_right;
    longint target_rise;
    longint target_fall;
    longint scale;
    longint quotient;
    longint sum_i;
    longint other;
    longint step;
    longint sum_q;
    logic [10:0] state;
    logic [95:0] chips;
    logic [63:0] record;
    bit built;
    bit reachable;

    slot = generated_count % GENERATED_SLOTS;
    generated_count++;
    slot_base[GENERATED][slot] = slot * 560;
    base = GENERATED * CASE_WORDS + slot * 560;
    built = 1'b0;

    for (int attempt = 0; attempt < 6 && !built; attempt++) begin
      for (int number = 0; number < 8; number++)
        case_data[base + number] = {32'h0, 8'h00, 8'(number == 0 ? 128 : random_range(3, 40, 255)), 5'h00,
                                    11'(random_range(3, 1, 2047))};
      case_data[base + 8] = 64'(random_range(3, 0, 8191));
      state = case_data[base][10:0];
      for (int step_number = 0; step_number < 96; step_number++) begin
        chips[step_number] = state[0];
        state = {state[0] ^ state[2], state[10:1]};
      end
      peak = random_range(3, 20, 100);
      left_sign = chips[0] ? -1 : 1;
      right_sign = chips[95] ? -1 : 1;

      // amplitudes from which both neighbours reach an exact estimate
      reachable = 1'b0;
      for (int early = 300; early < 1000 && !reachable; early += 17) begin
        for (int late = early * 6 / 10; late < early && !reachable; late += 13) begin
          for (int number = 0; number < 512; number++) begin
            sum_i = 0;
            if (number >= peak && number <= peak + 383)
              sum_i += chips[((number - peak) % 192) >> 1] ? -early : early;
            if (number >= peak + 1 && number <= peak + 384)
              sum_i += chips[((number - peak - 1) % 192) >> 1] ? -late : late;
            put_sample(slot, number, int'(sum_i), 0);
          end
          centre = bank_word(slot, chips, peak);
          rise = centre - bank_word(slot, chips, peak - 1);
          fall = centre - bank_word(slot, chips, peak + 1);

          // one sample moves a sum by up to 2047, which moves its power by about 15 times the sum
          sum_i = window_sum(slot, chips, peak - 1, 0, 0);
          reach_left = (sum_i < 0 ? -sum_i : sum_i) * 15;
          sum_i = window_sum(slot, chips, peak + 1, 1, 0);
          reach_right = (sum_i < 0 ? -sum_i : sum_i) * 15 * (2000 - late) / 2048;
          if (rise <= 0 || fall <= 0)
            continue;

          // a = (256 + k) m and b = (256 - k) m give T = k D, a half for an odd k
          for (longint m = (rise + fall - reach_left - reach_right) / 512;
               m <= (rise + fall + reach_left + reach_right) / 512 && !reachable; m++) begin
            if (m < 1)
              continue;
            for (longint k = 1; k < 256 && !reachable; k += 2) begin
              target_rise = (256 + k) * m;
              target_fall = (256 - k) * m;
              if (target_rise < rise - reach_left || target_rise > rise + reach_left
                  || target_fall < fall - reach_right || target_fall > fall + reach_right)
                continue;
              if (quotient_estimate(512 * k * m, 512 * m) == k) begin
                reachable = 1'b1;
                scale = m;
                quotient = k;
                chosen_early = early;
                chosen_late = late;
              end
            end
          end
        end
      end
      if (!reachable)
        continue;

      // left neighbour through the first repetition of h - 1
      sum_i = window_sum(slot, chips, peak - 1, 0, 0);
      other = repetition_power(slot, chips, peak - 1, 1);
      if (!reach_power(sum_i, -2047, 2047, centre - (256 + quotient) * scale - other, step, sum_q))
        continue;
      put_sample(slot, peak - 1, int'(step) * left_sign, int'(sum_q) * left_sign);

      // right neighbour through the second repetition of h + 1
      right_sample = int'($signed(slot_sample(GENERATED, slot, peak + 384)[11:0]));
      sum_i = window_sum(slot, chips, peak + 1, 1, 0);
      other = repetition_power(slot, chips, peak + 1, 0);
      if (!reach_power(sum_i, right_sign > 0 ? -2048 - right_sample : right_sample - 2047,
                       right_sign > 0 ? 2047 - right_sample : right_sample + 2048,
                       centre - (256 - quotient) * scale - other, step, sum_q))
        continue;
      put_sample(slot, peak + 384, right_sample + int'(step) * right_sign, int'(sum_q) * right_sign);

      // the peak must be kept, with FRAC (quotient + 1) / 2
      slot_analysed[GENERATED][slot] = 1'b0;
      reference_slot(GENERATED, slot, 1'b1);
      if (centre - bank_word(slot, chips, peak - 1) != (256 + quotient) * scale
          || centre - bank_word(slot, chips, peak + 1) != (256 - quotient) * scale)
        continue;
      for (int number = 0; number < slot_records[GENERATED][slot]; number++) begin
        record = slot_record(GENERATED, slot, number);
        if (record[63:61] == 0 && record[57:51] == 7'(peak) && record[50:42] == 9'((quotient + 1) / 2))
          built = 1'b1;
      end
      if (built)
        note($sformatf("generated slot %0d: code 0 peaks at %0d with a = %0d and b = %0d, terminals %0d and %0d",
                       slot, peak, (256 + quotient) * scale, (256 - quotient) * scale, chosen_early, chosen_late));
    end
    if (!built)
      fail("no exact half with an exact quotient estimate could be built");
  endtask

  // all codes zero and full-scale samples, for a slot that is cut and never detected
  task automatic blank_slot(output int slot);
    int base;
    slot = generated_count % GENERATED_SLOTS;
    generated_count++;
    slot_base[GENERATED][slot] = slot * 560;
    base = GENERATED * CASE_WORDS + slot * 560;
    slot_analysed[GENERATED][slot] = 1'b0;
    for (int number = 0; number < 8; number++)
      case_data[base + number] = 64'h0000_0000_0010_0000;
    case_data[base + 8] = '0;
    for (int number = 0; number < 512; number++)
      case_data[base + 9 + number] = {40'h0, 12'h7FF, 12'h7FF};
    case_data[base + 521] = '0;
    slot_records[GENERATED][slot] = 0;
  endtask

  // state cleared by the core reset

  typedef struct packed {
    logic [63:0] record;
    logic [15:0] sent;
    logic [15:0] ordinal;
    logic [7:0] index;
    logic last;
  } expect_t;

  expect_t expected [$];

  int sent_count = 0;
  int sent_case [MAX_SENT];
  int sent_slot [MAX_SENT];
  int sent_epoch [MAX_SENT];
  bit sent_known [MAX_SENT];
  bit sent_accepted [MAX_SENT];
  longint sent_last_edge [MAX_SENT];
  int filling = -1;
  int epoch = 0;

  int ordinal_count = 0;
  int ordinal_records [MAX_SENT];
  logic [12:0] ordinal_target [MAX_SENT];
  bit ordinal_started [MAX_SENT];
  bit target_ready [MAX_SENT];
  int target_jobs [$];

  int records_since_reset = 0;
  int records_compared = 0;
  int expected_overrun = 0;
  int expected_short = 0;
  int expected_drops = 0;
  longint slot_cycles = 0;

  logic [31:0] model_code [8];
  logic [12:0] model_target = '0;
  bit follow_target = 1'b0;
  bit check_overrun = 1'b0;
  bit code_busy = 1'b0;

  task automatic clear_core_state();
    expected.delete();
    target_jobs.delete();
    epoch++;
    filling = -1;
    ordinal_count = 0;
    records_since_reset = 0;
    expected_overrun = 0;
    expected_short = 0;
    expected_drops = 0;
    for (int number = 0; number < MAX_SENT; number++) begin
      ordinal_started[number] = 1'b0;
      target_ready[number] = 1'b0;
    end
    for (int lane = 0; lane < 8; lane++)
      model_code[lane] = CODE_RESET;
    model_target = '0;
  endtask

  always @(negedge core_rst_n)
    clear_core_state();

  // core domain monitor

  longint cycle = 0;
  real core_edge_time = 0.0;
  int core_reset_edges = 0;
  int core_release_edges = 8;
  bit core_reset_seen = 1'b0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  real last_taken_time = 0.0;
  logic [63:0] previous_data = '0;
  logic [63:0] last_accepted = '0;
  bit have_last = 1'b0;
  bit power_up = 1'b1;

  always @(negedge core_rst_n)
    core_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;

    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else if (core_release_edges < 8) begin
      core_release_edges++;
    end

    if (!core_rst_n && (core_reset_edges >= 2 || !power_up) && mac_valid)
      fail("mac_valid high during the core reset");
    if (core_rst_n && core_release_edges <= 2 && !power_up && mac_valid)
      fail($sformatf("mac_valid high %0d cycles after the core reset", core_release_edges));

    if (core_rst_n && previous_valid && !previous_ready && !core_reset_seen) begin
      if (!mac_valid)
        fail($sformatf("mac_valid fell at cycle %0d without mac_ready", cycle));
      else if (mac_data != previous_data)
        fail($sformatf("mac_data changed at cycle %0d while mac_valid waited for mac_ready: %h to %h",
                       cycle, previous_data, mac_data));
    end

    if (core_rst_n && mac_valid && mac_ready) begin
      last_taken_time = $realtime;
      accept_record(mac_data);
    end

    previous_valid = core_rst_n && mac_valid;
    previous_ready = mac_ready;
    previous_data = mac_data;
    if (core_rst_n)
      core_reset_seen = 1'b0;
    if (core_rst_n && core_release_edges >= 8)
      core_reset_edges = 0;
  end

  always @(mac_valid or mac_data)
    if (core_rst_n && !power_up && $realtime != core_edge_time)
      fail("mac_valid or mac_data changed between core_clk edges");

  task automatic mark_record(input expect_t item);
    if (item.index == 0)
      ordinal_started[item.ordinal] = 1'b1;
    if (item.last && cycle - sent_last_edge[item.sent] > slot_cycles)
      slot_cycles = cycle - sent_last_edge[item.sent];
  endtask

  task automatic accept_record(input logic [63:0] data);
    expect_t item;
    int found;

    records_since_reset++;
    records_compared++;
    if (expected.size() == 0) begin
      if (have_last && data == last_accepted)
        fail($sformatf("record accepted at cycle %0d repeats the previous one: %h (%s)", cycle, data, describe(data)));
      else
        fail($sformatf("record accepted at cycle %0d where none is expected: %h (%s)", cycle, data, describe(data)));
      last_accepted = data;
      have_last = 1'b1;
      return;
    end

    item = expected[0];
    if (data == item.record) begin
      void'(expected.pop_front());
      mark_record(item);
    end else begin
      found = 0;
      for (int number = 1; number < expected.size() && number < 64; number++)
        if (expected[number].record == data) begin
          found = number;
          break;
        end
      if (found != 0) begin
        fail($sformatf("%0d records lost before cycle %0d; the first is slot %0d record %0d: %h (%s)", found, cycle,
                       item.sent, item.index, item.record, describe(item.record)));
        repeat (found)
          void'(expected.pop_front());
        mark_record(expected.pop_front());
      end else if (have_last && data == last_accepted) begin
        fail($sformatf("record accepted at cycle %0d repeats the previous one: %h (%s)", cycle, data, describe(data)));
      end else begin
        fail($sformatf("record mismatch at cycle %0d, slot %0d record %0d: expected %h (%s), got %h (%s)", cycle,
                       item.sent, item.index, item.record, describe(item.record), data, describe(data)));
        void'(expected.pop_front());
        mark_record(item);
      end
    end
    last_accepted = data;
    have_last = 1'b1;
  endtask

  // register protocol monitor

  real reg_edge_time = 0.0;
  int reg_reset_edges = 0;
  bit reg_reset_seen = 1'b0;
  bit previous_req = 1'b0;
  bit previous_ack = 1'b0;
  bit request_open = 1'b0;
  logic [31:0] ack_data = '0;

  always @(negedge reg_rst_n)
    reg_reset_seen = 1'b1;

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;

    if (!reg_rst_n || reg_reset_seen) begin
      if (!reg_rst_n)
        reg_reset_edges++;
      if (!reg_rst_n && (reg_reset_edges >= 2 || !power_up) && (reg_ack || reg_rdata != 0))
        fail($sformatf("reg_ack %0d and reg_rdata %h during the register reset", reg_ack, reg_rdata));
      request_open = reg_rst_n && reg_req;
      if (reg_rst_n) begin
        reg_reset_seen = 1'b0;
        reg_reset_edges = 0;
      end
    end else begin
      if (reg_req && !previous_req)
        request_open = 1'b1;
      if (reg_ack && !previous_ack) begin
        if (!previous_req || !request_open)
          fail($sformatf("reg_ack rose without an open request (address %h)", reg_addr));
        request_open = 1'b0;
        ack_data = reg_rdata;
        if (reg_we && reg_rdata != 0)
          fail($sformatf("reg_rdata %h with the acknowledge of a write to %h", reg_rdata, reg_addr));
      end
      if (reg_ack && previous_ack && reg_rdata != ack_data)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", ack_data, reg_rdata));
      if (!reg_ack && previous_ack && previous_req)
        fail("reg_ack fell while reg_req was still high");
    end

    previous_req = reg_req && reg_rst_n;
    previous_ack = reg_ack && reg_rst_n;
  end

  always @(reg_ack or reg_rdata)
    if (reg_rst_n && !reg_reset_seen && !power_up && $realtime != reg_edge_time)
      fail("reg_ack or reg_rdata changed between reg_clk edges");

  // one thread serves every access, which keeps Verilator from inlining the handshake at each call

  typedef struct packed {
    logic write;
    logic [5:0] address;
    logic [31:0] data;
    logic [7:0] hold;
    logic immediate;
    logic check;
  } access_t;

  access_t reg_requests [$];
  string reg_texts [$];
  int reg_issued = 0;
  int reg_served = 0;
  logic [31:0] reply_data [1024];
  bit reply_done [1024];
  bit reg_aborted = 1'b0;
  int reg_timeout = 64;

  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    reg_aborted = 1'b1;
  end

  function automatic void update_model(input logic [5:0] address, input logic [31:0] data);
    if (address < 8)
      model_code[address[2:0]] = data & CODE_MASK;
    else if (address == ADDR_TARGET)
      model_target = data[12:0];
  endfunction

  // immediate raises reg_req at once, for a caller standing just after a reg_clk edge
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done,
                            input int hold = 0, input bit immediate = 1'b0);
    int ticket;
    ticket = reg_issued;
    reg_requests.push_back({write, address, data, 8'(hold), immediate, 1'b0});
    reg_texts.push_back("");
    reg_issued++;
    wait (reg_served > ticket);
    read_data = reply_data[ticket % 1024];
    done = reply_done[ticket % 1024];
  endtask

  function automatic bit reg_idle();
    return reg_served == reg_issued;
  endfunction

  initial begin : register_server
    access_t request;
    string text;
    int waited;
    int ticket;

    forever begin
      wait (reg_served != reg_issued);
      request = reg_requests.pop_front();
      text = reg_texts.pop_front();
      ticket = reg_served % 1024;
      reply_done[ticket] = 1'b0;
      reply_data[ticket] = '0;
      if (!request.immediate) begin
        @(posedge reg_clk);
        #(reg_skew);
      end
      while (!reg_rst_n) begin
        @(posedge reg_clk);
        #(reg_skew);
      end

      reg_aborted = 1'b0;
      reg_we = request.write;
      reg_addr = request.address;
      reg_wdata = request.write ? request.data : random_next(2);
      if (request.check)
        reg_wdata = request.data ^ random_next(2);
      reg_req = 1'b1;

      waited = 0;
      while (!reg_aborted) begin
        @(negedge reg_clk);
        if (reg_aborted || reg_ack)
          break;
        if (core_rst_n && reg_rst_n)
          waited++;
        if (waited > reg_timeout) begin
          fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of %s", reg_timeout,
                         request.write ? "write" : "read", register_name(request.address)));
          finish_run();
        end
      end

      if (!reg_aborted) begin
        reply_data[ticket] = reg_rdata;
        reply_done[ticket] = 1'b1;
        if (request.write)
          update_model(request.address, request.data);
        for (int count = 0; count <= int'(request.hold); count++) begin
          @(posedge reg_clk);
          #(reg_skew);
        end
        if (!reg_aborted) begin
          reg_req = 1'b0;
          reg_we = random_next(2) % 2 == 0;
          reg_addr = 6'(random_next(2));
          reg_wdata = random_next(2);
          waited = 0;
          while (!reg_aborted) begin
            @(negedge reg_clk);
            if (!reg_ack)
              break;
            waited++;
            if (waited > reg_timeout) begin
              fail($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell", reg_timeout));
              finish_run();
            end
          end
        end
      end
      if (request.check && !reply_done[ticket])
        fail($sformatf("read of %s for %s was cut by a register reset", register_name(request.address), text));
      else if (request.check && reply_data[ticket] != request.data)
        fail($sformatf("%s %s reads %h, expected %h", register_name(request.address), text, reply_data[ticket],
                       request.data));
      reg_served++;
    end
  end

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of %h to %h was cut by a register reset", data, address));
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %h was cut by a register reset", address));
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] value, input string what);
    int ticket;
    ticket = reg_issued;
    reg_requests.push_back({1'b0, address, value, 8'd0, 1'b0, 1'b1});
    reg_texts.push_back(what);
    reg_issued++;
    wait (reg_served > ticket);
  endtask

  function automatic string register_name(input logic [5:0] address);
    if (address < 8)
      return $sformatf("CODE%0d", address);
    case (address)
      ADDR_TARGET: return "TARGET";
      ADDR_STATUS: return "STATUS";
      ADDR_SLOT_COUNT: return "SLOT_COUNT";
      ADDR_RECORD_COUNT: return "RECORD_COUNT";
      ADDR_OVERRUN_COUNT: return "OVERRUN_COUNT";
      ADDR_SHORT_COUNT: return "SHORT_COUNT";
      ADDR_PEAK_DROP_COUNT: return "PEAK_DROP_COUNT";
      ADDR_INFO: return "INFO";
      default: return $sformatf("unmapped %h", address);
    endcase
  endfunction

  // larger checks in one thread

  localparam int SERVICE_CONFIG = 0;
  localparam int SERVICE_COUNTERS = 1;
  localparam int SERVICE_DRAIN = 2;
  localparam int SERVICE_FREE_BUFFER = 3;
  localparam int SERVICE_INFO = 4;

  int service_kinds [$];
  int service_arguments [$];
  string service_texts [$];
  int services_issued = 0;
  int services_served = 0;

  task automatic service(input int kind, input int argument, input string text);
    int ticket;
    ticket = services_issued;
    service_kinds.push_back(kind);
    service_arguments.push_back(argument);
    service_texts.push_back(text);
    services_issued++;
    wait (services_served > ticket);
  endtask

  task automatic expect_config(input string when);
    service(SERVICE_CONFIG, 0, when);
  endtask

  task automatic expect_counters(input string when);
    service(SERVICE_COUNTERS, 0, when);
  endtask

  task automatic wait_drained(input int limit, input string what);
    service(SERVICE_DRAIN, limit, what);
  endtask

  task automatic wait_free_buffer();
    service(SERVICE_FREE_BUFFER, 0, "");
  endtask

  task automatic read_info();
    service(SERVICE_INFO, 0, "");
  endtask

  // a slot's TARGET is written once the previous slot's detection has started
  initial begin : target_follower
    int ordinal;
    logic [31:0] count;
    forever begin
      wait (target_jobs.size() != 0);
      ordinal = target_jobs[0];
      if (ordinal_target[ordinal] != model_target) begin
        if (ordinal > 0 && ordinal_records[ordinal - 1] == 0) begin
          count = '0;
          while (count < 32'(ordinal)) begin
            reg_read(ADDR_SLOT_COUNT, count);
            @(posedge reg_clk);
          end
        end else if (ordinal > 0) begin
          wait (ordinal_started[ordinal - 1] || target_jobs.size() == 0);
        end
        if (target_jobs.size() != 0) begin
          reg_write(ADDR_TARGET, 32'(ordinal_target[ordinal]));
          $display("TARGET %0d written for detected slot %0d at cycle %0d", ordinal_target[ordinal], ordinal, cycle);
        end
      end
      if (target_jobs.size() != 0) begin
        target_ready[ordinal] = 1'b1;
        void'(target_jobs.pop_front());
      end
    end
  end

  // core inputs

  int ready_percent = 100;

  initial begin : ready_driver
    wait (core_skew > 0.0);
    forever begin
      @(posedge core_clk);
      #(core_skew);
      if (ready_percent >= 100)
        mac_ready = 1'b1;
      else if (ready_percent <= 0)
        mac_ready = 1'b0;
      else
        mac_ready = random_range(1, 0, 99) < ready_percent;
    end
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #(core_skew);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  task automatic idle_until(input longint edge_number);
    while (cycle + 1 < edge_number)
      next_cycle();
  endtask

  // inputs hold for one edge only
  task automatic drive(input bit valid, input bit strobe, input logic [23:0] sample);
    logic [31:0] noise;
    noise = random_next(0);
    smp_valid = valid;
    slot_strobe = strobe;
    smp_i = valid ? sample[11:0] : noise[11:0];
    smp_q = valid ? sample[23:12] : noise[27:16];
    next_cycle();
    smp_valid = 1'b0;
    slot_strobe = 1'b0;
  endtask

  task automatic code_sync(input int index, input int slot);
    logic [31:0] value;
    wait (!code_busy);
    code_busy = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      value = slot_code(index, slot, lane);
      if ((value & CODE_MASK) != model_code[lane])
        reg_write(6'(lane), value);
    end
    code_busy = 1'b0;
  endtask

  task automatic code_prefetch(input int index, input int slot, input int delay);
    fork
      begin
        idle(delay);
        code_sync(index, slot);
      end
    join_none
  endtask

  task automatic learn_acceptance(input int id);
    logic [31:0] count;
    int start_epoch;
    start_epoch = sent_epoch[id];
    repeat (20)
      @(posedge core_clk);
    reg_read(ADDR_OVERRUN_COUNT, count);
    if (start_epoch != epoch)
      return;
    if (count[15:0] == 16'(expected_overrun)) begin
      sent_accepted[id] = 1'b1;
    end else if (count[15:0] == 16'(expected_overrun + 1)) begin
      sent_accepted[id] = 1'b0;
      expected_overrun++;
    end else begin
      fail($sformatf("OVERRUN_COUNT reads %0d after the strobe of slot %0d, expected %0d or %0d", count[15:0], id,
                     expected_overrun, expected_overrun + 1));
      sent_accepted[id] = 1'b0;
    end
    sent_known[id] = 1'b1;
  endtask

  task automatic push_slot(input int id);
    int index;
    int slot;
    int ordinal;
    logic [12:0] target;
    logic [63:0] record;
    expect_t item;

    index = sent_case[id];
    slot = sent_slot[id];
    ordinal = ordinal_count;
    target = follow_target ? slot_target(index, slot) : model_target;
    reference_slot(index, slot, 1'b0);
    ordinal_records[ordinal] = slot_records[index][slot];
    ordinal_count++;
    expected_drops += slot_drops[index][slot];
    for (int number = 0; number < slot_records[index][slot]; number++) begin
      record = slot_record(index, slot, number);
      record[58] = ordinal[0];
      record[12:0] = power_step(target, record[25:13]);
      item.record = record;
      item.sent = 16'(id);
      item.ordinal = 16'(ordinal);
      item.index = 8'(number);
      item.last = number == slot_records[index][slot] - 1;
      expected.push_back(item);
    end
  endtask

  function automatic bit sample_gap(input int pace, input int number, inout int burst);
    case (pace)
      PACE_QUARTER: return number % 4 != 0;
      PACE_HALF: return number % 2 != 0;
      PACE_SPARSE: return random_range(0, 0, 3) != 0;
      PACE_BURSTS: begin
        if (burst > 0) begin
          burst--;
          return 1'b0;
        end
        burst = random_range(0, 1, 64);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // records are expected once all 512 samples arrive and the strobe found a buffer

  typedef struct packed {
    int index;
    int slot;
    int count;
    int pace;
    int with_strobe;
    int pause_at;
    int pause_cycles;
    int extra;
    int guard;
    int next_index;
    int next_slot;
    int prefetch_delay;
    int reset_after;
    int prompt;
  } slot_request_t;

  slot_request_t slot_requests [$];
  int slots_issued = 0;
  int slots_served = 0;

  task automatic send_slot(input int index, input int slot, input int count = 512, input int pace = PACE_FULL,
                           input bit with_strobe = 1'b1, input int pause_at = -2, input int pause_cycles = 0,
                           input int extra = 0, input bit guard = 1'b1, input int next_index = -1,
                           input int next_slot = 0, input int prefetch_delay = 1, input int reset_after = -1,
                           input bit prompt = 1'b0);
    int ticket;
    ticket = slots_issued;
    slot_requests.push_back({index, slot, count, pace, int'(with_strobe), pause_at, pause_cycles, extra, int'(guard),
                             next_index, next_slot, prefetch_delay, reset_after, int'(prompt)});
    slots_issued++;
    wait (slots_served > ticket);
  endtask

  initial begin : slot_server
    slot_request_t request;
    longint strobe_edge;
    int id;
    int ordinal;
    int number;
    int burst;
    int gap_cycles;
    int waited;
    bit complete;

    forever begin
      wait (slots_served != slots_issued);
      request = slot_requests.pop_front();

      if (sent_count >= MAX_SENT) begin
        fail("too many slots for the bench's tables");
        finish_run();
      end
      id = sent_count;
      sent_count++;
      sent_case[id] = request.index;
      sent_slot[id] = request.slot;
      sent_epoch[id] = -1;
      sent_known[id] = 1'b0;
      sent_accepted[id] = 1'b0;
      complete = request.count >= 512;

      // a prompt slot strobes in the cycle after the previous slot's last drive, so its codes are written before
      if (complete) begin
        code_sync(request.index, request.slot);
        if (!request.prompt)
          next_cycle();
      end
      if (filling >= 0) begin
        wait (sent_known[filling] || sent_epoch[filling] != epoch);
        if (sent_epoch[filling] == epoch && sent_accepted[filling])
          expected_short++;
        filling = -1;
      end

      ordinal = ordinal_count;
      if (follow_target && complete) begin
        ordinal_target[ordinal] = slot_target(request.index, request.slot);
        ordinal_records[ordinal] = slot_records[request.index][request.slot];
        target_ready[ordinal] = 1'b0;
        target_jobs.push_back(ordinal);
      end

      // strobe
      number = 0;
      burst = 0;
      gap_cycles = 0;
      sent_epoch[id] = epoch;
      if (request.with_strobe && request.count > 0) begin
        drive(1'b1, 1'b1, slot_sample(request.index, request.slot, 0));
        number = 1;
      end else begin
        drive(1'b0, 1'b1, '0);
      end
      strobe_edge = cycle;
      if (check_overrun) begin
        fork
          learn_acceptance(id);
        join_none
      end else begin
        sent_accepted[id] = 1'b1;
        sent_known[id] = 1'b1;
      end
      if (request.next_index >= 0)
        code_prefetch(request.next_index, request.next_slot, request.prefetch_delay);
      if (request.reset_after >= 0)
        core_reset_pulse(request.reset_after, random_range(3, 1, 30));

      // samples
      while (number < request.count && number < 512) begin
        if (number == request.pause_at) begin
          if (request.pause_cycles == PAUSE_DRAIN) begin
            waited = 0;
            while (expected.size() != 0 && waited < 30000) begin
              drive(1'b0, 1'b0, '0);
              waited++;
            end
            if (expected.size() != 0)
              fail($sformatf("records of earlier slots still missing after %0d cycles without samples of slot %0d",
                             waited, id));
            else
              note($sformatf("records of earlier slots arrived within %0d cycles while slot %0d paused", waited, id));
          end else begin
            idle(request.pause_cycles);
          end
          request.pause_at = -2;
        end
        if (number == 511 && follow_target && request.guard) begin
          waited = 0;
          while (!target_ready[ordinal]) begin
            drive(1'b0, 1'b0, '0);
            waited++;
          end
          if (waited != 0)
            note($sformatf("last sample of slot %0d held %0d cycles until TARGET was written", id, waited));
        end
        if (sample_gap(request.pace, gap_cycles, burst)) begin
          drive(1'b0, 1'b0, '0);
          gap_cycles++;
          continue;
        end
        gap_cycles++;
        drive(1'b1, 1'b0, slot_sample(request.index, request.slot, number));
        number++;
      end
      sent_last_edge[id] = cycle;

      if (!complete) begin
        filling = id;
        $display("SLOT %0d: %s slot %0d, strobe at cycle %0d, cut after %0d samples", id, case_names[request.index],
                 request.slot, strobe_edge, number);
      end else begin
        wait (sent_known[id] || sent_epoch[id] != epoch);
        if (sent_epoch[id] == epoch && sent_accepted[id]) begin
          push_slot(id);
          $display("SLOT %0d: %s slot %0d, strobe at cycle %0d, last sample at cycle %0d, detected slot %0d with %0d records",
                   id, case_names[request.index], request.slot, strobe_edge, sent_last_edge[id], ordinal_count - 1,
                   slot_records[request.index][request.slot]);
        end else if (sent_epoch[id] == epoch) begin
          $display("SLOT %0d: %s slot %0d, strobe at cycle %0d, last sample at cycle %0d, dropped at the strobe", id,
                   case_names[request.index], request.slot, strobe_edge, sent_last_edge[id]);
        end else begin
          $display("SLOT %0d: %s slot %0d, strobe at cycle %0d, last sample at cycle %0d, lost to a core reset", id,
                   case_names[request.index], request.slot, strobe_edge, sent_last_edge[id]);
        end
        for (int more = 0; more < request.extra; more++)
          drive(1'b1, 1'b0, 24'(random_next(0)));
      end
      slots_served++;
    end
  end

  // resets

  bit reset_busy = 1'b0;

  task automatic core_reset_pulse(input int delay, input int length);
    reset_busy = 1'b1;
    fork
      begin
        idle(delay);
        core_rst_n = 1'b0;
        idle(length);
        core_reset_release();
        reset_busy = 1'b0;
      end
    join_none
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(core_skew);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(reg_skew);
    reg_rst_n = 1'b1;
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    idle(12);
    fork
      reg_reset_release();
      begin
        idle(3);
        core_reset_release();
      end
    join
    idle(12);
    power_up = 1'b0;
  endtask

  // registers

  int lane_hyps = 8;

  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] pattern;
    bit done;

    for (int address = 0; address < 64; address++) begin
      reg_read(6'(address), data);
      if (address < 8 && data != CODE_RESET)
        fail($sformatf("%s reads %h after reset", register_name(6'(address)), data));
      else if (address >= 8 && address != int'(ADDR_INFO) && data != 0)
        fail($sformatf("%s reads %h after reset", register_name(6'(address)), data));
    end
    read_info();

    // field widths
    for (int lane = 0; lane < 8; lane++) begin
      reg_write(6'(lane), 32'hFFFF_FFFF);
      reg_expect(6'(lane), CODE_MASK, {register_name(6'(lane)), " written with ones"});
    end
    reg_write(ADDR_TARGET, 32'hFFFF_FFFF);
    reg_expect(ADDR_TARGET, TARGET_MASK, "TARGET written with ones");

    // address decode
    for (int lane = 0; lane < 8; lane++)
      reg_write(6'(lane), {8'h00, 8'(8'h11 * (lane + 1)), 5'h00, 11'(11'h123 + lane * 11'h0F1)});
    reg_write(ADDR_TARGET, 32'h0000_0A5A);

    // read-only and unmapped writes
    for (int address = 9; address < 64; address++) begin
      pattern = random_next(3) | 32'h0000_0101;
      reg_access(1'b1, 6'(address), pattern, data, done);
    end
    for (int address = 9; address < 64; address++) begin
      reg_read(6'(address), data);
      if (address == int'(ADDR_INFO)) begin
        if (data != {16'h0000, 8'h01, 8'(lane_hyps)})
          fail($sformatf("INFO reads %h after writes", data));
      end else if (data != 0) begin
        fail($sformatf("%s reads %h after a write", register_name(6'(address)), data));
      end
    end
    expect_config("after writes to other addresses");

    // walking ones
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      reg_write(6'(bit_number % 8), 32'h1 << bit_number);
      reg_expect(6'(bit_number % 8), (32'h1 << bit_number) & CODE_MASK, "CODE with one bit set");
      reg_write(ADDR_TARGET, 32'h1 << bit_number);
      reg_expect(ADDR_TARGET, (32'h1 << bit_number) & TARGET_MASK, "TARGET with one bit set");
    end
  endtask

  initial begin : service_server
    int kind;
    int argument;
    string text;
    int waited;
    logic [31:0] data;

    forever begin
      wait (services_served != services_issued);
      kind = service_kinds.pop_front();
      argument = service_arguments.pop_front();
      text = service_texts.pop_front();
      case (kind)
        SERVICE_CONFIG: begin
          for (int lane = 0; lane < 8; lane++)
            reg_expect(6'(lane), model_code[lane], text);
          reg_expect(ADDR_TARGET, 32'(model_target), text);
        end

        SERVICE_COUNTERS: begin
          reg_expect(ADDR_SLOT_COUNT, 32'(ordinal_count % 65536), text);
          reg_expect(ADDR_RECORD_COUNT, 32'(records_since_reset % 65536), text);
          reg_expect(ADDR_OVERRUN_COUNT, 32'(expected_overrun % 65536), text);
          reg_expect(ADDR_SHORT_COUNT, 32'(expected_short % 65536), text);
          reg_expect(ADDR_PEAK_DROP_COUNT, 32'(expected_drops % 65536), text);
          reg_expect(ADDR_STATUS, 32'h0, text);
        end

        SERVICE_DRAIN: begin
          waited = 0;
          while (expected.size() != 0 && waited < argument) begin
            next_cycle();
            waited++;
          end
          if (expected.size() != 0) begin
            fail($sformatf("%s: %0d records missing after %0d cycles; the next is slot %0d record %0d: %h (%s)", text,
                           expected.size(), argument, expected[0].sent, expected[0].index, expected[0].record,
                           describe(expected[0].record)));
            expected.delete();
          end
          idle(300);
        end

        SERVICE_FREE_BUFFER: begin
          reg_read(ADDR_STATUS, data);
          waited = 0;
          while (data[1:0] == 2'b11 && waited < 2000) begin
            reg_read(ADDR_STATUS, data);
            waited++;
          end
          if (data[1:0] == 2'b11)
            fail("no capture buffer became free");
          next_cycle();
        end

        SERVICE_INFO: begin
          reg_read(ADDR_INFO, data);
          lane_hyps = int'(data[7:0]);
          if (data[31:16] != 0 || data[15:8] != 8'd1 || lane_hyps == 0 || lane_hyps > 128) begin
            fail($sformatf("INFO reads %h: expected version 1 and a count of hypotheses a lane", data));
            lane_hyps = 8;
          end
        end

        default: fail($sformatf("unknown service %0d", kind));
      endcase
      services_served++;
    end
  end

  // tests

  // with the previous slots gone, a new slot takes buffer 0 and only its correlation runs
  task automatic status_after_strobe();
    idle(100);
    if (expected.size() == 0)
      reg_expect(ADDR_STATUS, 32'h0000_0005, "while the only slot is captured and correlated");
  endtask

  // passes x cycles and drain tail of the slot budget, which takes no credit for correlation during capture
  task automatic correlation_budget(output int cycles);
    case (lane_hyps)
      6: cycles = 22 * 199 + 24;
      8: cycles = 16 * 201 + 32;
      12: cycles = 11 * 203 + 48;
      default: begin
        fail($sformatf("the slot budget gives no correlation time for LANE_HYPS %0d", lane_hyps));
        cycles = 48000 / lane_hyps;
      end
    endcase
  endtask

  task automatic wait_correlation_end();
    logic [31:0] status;
    status = 32'h4;
    while (status[2])
      reg_read(ADDR_STATUS, status);
  endtask

  // a slot alone must leave correlation within the budget after its last sample
  task automatic correlation_time(input int id);
    int budget;
    correlation_budget(budget);
    wait_correlation_end();
    if (cycle - sent_last_edge[id] > budget)
      fail($sformatf("correlation of slot %0d ended %0d cycles after its last sample, beyond the budget of %0d", id,
                     cycle - sent_last_edge[id], budget));
    else
      note($sformatf("correlation of slot %0d ended within %0d cycles of its last sample", id,
                     cycle - sent_last_edge[id]));
  endtask

  task automatic test_workload();
    longint start;
    int period;

    read_info();
    period = 48000 / lane_hyps;
    follow_target = 1'b1;
    code_sync(WORKLOAD, 0);
    next_cycle();
    start = cycle + 20;
    for (int slot = 0; slot < case_slots[WORKLOAD]; slot++) begin
      if (cycle + 1 > start + slot * period)
        note($sformatf("strobe of slot %0d is %0d cycles late", slot, cycle + 1 - (start + slot * period)));
      idle_until(start + slot * period);
      if (expected.size() == 0)
        fork
          status_after_strobe();
        join_none
      if (slot + 1 < case_slots[WORKLOAD])
        send_slot(WORKLOAD, slot, .next_index(WORKLOAD), .next_slot(slot + 1));
      else
        send_slot(WORKLOAD, slot);
      correlation_time(sent_count - 1);
    end
    wait_drained(4 * period, "workload");
    expect_counters("after the workload");
    $display("FIGURE slot_cycles %0d", slot_cycles);
    $display("FIGURE lane_hyps %0d", lane_hyps);

    // slot budget
    if (slot_cycles * lane_hyps > 48000)
      fail($sformatf("slot_cycles %0d x LANE_HYPS %0d is %0d, above the slot budget of 48000", slot_cycles, lane_hyps,
                     slot_cycles * lane_hyps));
  endtask

  task automatic test_overrun();
    logic [31:0] status;
    int accepted_third;

    read_info();
    reg_write(ADDR_TARGET, 32'(slot_target(WORKLOAD, 0)));
    check_overrun = 1'b1;
    ready_percent = 0;

    // both buffers held
    send_slot(WORKLOAD, 0);
    idle(60);
    send_slot(WORKLOAD, 1);
    idle(48000 / lane_hyps);
    if (!sent_accepted[0] || !sent_accepted[1])
      fail("a slot was dropped while a buffer was free");
    reg_read(ADDR_STATUS, status);
    if (status[1] != 1'b1 || status[5] != 1'b1)
      fail($sformatf("STATUS reads %h while both slots wait for the MAC", status));

    // the third may take the first buffer if it was released; the fourth and fifth find none
    send_slot(WORKLOAD, 2);
    accepted_third = sent_accepted[2];
    note($sformatf("third slot %s", accepted_third ? "accepted" : "dropped"));
    idle(40);
    send_slot(WORKLOAD, 3, .pace(PACE_HALF));
    idle(10);
    send_slot(WORKLOAD, 0, .with_strobe(1'b0), .extra(20));
    if (sent_accepted[3] || sent_accepted[4])
      fail("a slot was accepted while both buffers were held by slots waiting for the MAC");

    // the second slot waits for detection; a third one accepted correlates but cannot write back
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b11 || status[2] != 1'(accepted_third) || status[3] != 1'b1 || status[5] != 1'b1
        || status[31:6] != 0)
      fail($sformatf("STATUS reads %h with both buffers held and a record waiting", status));
    reg_expect(ADDR_RECORD_COUNT, 32'h0, "RECORD_COUNT while the MAC refuses records");
    reg_expect(ADDR_OVERRUN_COUNT, 32'(expected_overrun), "OVERRUN_COUNT while both buffers are held");

    // link released with gaps
    ready_percent = 35;
    idle(3000);
    ready_percent = 100;
    wait_drained(40000, "records held by back-pressure");

    // slots after recovery
    send_slot(WORKLOAD, 1);
    wait_free_buffer();
    send_slot(WORKLOAD, 2);
    wait_drained(5 * 48000 / lane_hyps, "slots after the overrun");
    for (int id = 5; id < sent_count; id++)
      if (!sent_accepted[id])
        fail($sformatf("slot %0d was dropped after the link recovered", id));
    expect_counters("after the overrun");

    write_back_stall();
  endtask

  // sixteen records fill the record FIFO, so the next slot, with one pass, frees its buffer but holds the peak
  // store, the slot after it waits for detection, and the one after that correlates into unscanned banks
  task automatic write_back_stall();
    logic [31:0] status;
    int first;
    int detected;
    int budget;

    first = sent_count;
    detected = ordinal_count;
    if (slot_records[CONFIG][0] != 16 || slot_records[EDGES][4] == 0)
      fail("the write-back stall needs config slot 0 with 16 records and edges slot 4 with a few");
    ready_percent = 0;
    send_slot(CONFIG, 0);
    send_slot(EDGES, 4);
    wait_free_buffer();
    send_slot(WORKLOAD, 1);
    wait_free_buffer();
    send_slot(WORKLOAD, 2);

    correlation_budget(budget);
    idle(2 * budget);
    reg_read(ADDR_STATUS, status);
    if (status != 32'h0000_003F)
      fail($sformatf("STATUS reads %h while a correlation waits for the scan of the slot before it", status));
    reg_expect(ADDR_SLOT_COUNT, 32'(detected + 2), "SLOT_COUNT while detection waits for the peak store");
    reg_expect(ADDR_RECORD_COUNT, 32'(records_since_reset), "RECORD_COUNT while the MAC refuses records");

    ready_percent = 50;
    idle(400);
    ready_percent = 100;
    wait_drained(6 * 48000 / lane_hyps, "slots after the write-back stall");
    for (int id = first; id < sent_count; id++)
      if (!sent_accepted[id])
        fail($sformatf("slot %0d was dropped in the write-back stall", id));
    expect_counters("after the write-back stall");
  endtask

  task automatic test_short();
    int blank;
    read_info();
    reg_write(ADDR_TARGET, 32'(slot_target(WORKLOAD, 1)));
    check_overrun = 1'b1;

    // short, then full
    code_sync(WORKLOAD, 1);
    send_slot(WORKLOAD, 0, .count(200));
    send_slot(WORKLOAD, 1);

    // short while the previous correlates
    send_slot(WORKLOAD, 2, .count(100));
    send_slot(WORKLOAD, 3);

    // short after its correlation started
    wait (ordinal_started[1]);
    next_cycle();
    code_sync(WORKLOAD, 1);
    send_slot(WORKLOAD, 0, .count(511));
    send_slot(WORKLOAD, 1);

    // empty slot
    wait_free_buffer();
    code_sync(WORKLOAD, 2);
    send_slot(WORKLOAD, 3, .count(0));
    send_slot(WORKLOAD, 2, .pace(PACE_HALF));

    wait_drained(6 * 48000 / lane_hyps, "short slots");
    for (int id = 0; id < sent_count; id++)
      if (!sent_accepted[id])
        fail($sformatf("slot %0d was dropped at its strobe", id));
    expect_counters("after short slots");

    // cut while the first pass drains the second repetition, then a slot at once
    blank_slot(blank);
    for (int count = 385; count <= 389; count += 2) begin
      code_sync(GENERATED, blank);
      send_slot(GENERATED, blank, .count(count));
      send_slot(WORKLOAD, 1);
      wait_drained(2 * 48000 / lane_hyps, "slot after a cut in the first pass");
    end
    for (int id = 0; id < sent_count; id++)
      if (!sent_accepted[id])
        fail($sformatf("slot %0d was dropped at its strobe", id));
    expect_counters("after cuts in the first pass");
  endtask

  // Every cycle in which slot_strobe is high is a strobe. A strobe that cuts a slot short is followed at once by
  // more strobes, and the last of them opens a full slot, which must be correlated, detected and estimated in the
  // buffer that the cut slots freed.
  task automatic strobes_after_cut(input int first_count, input int strobes, input int second_count,
                                   input string what);
    int full;
    full = sent_count + strobes + 1;  // the full slot's number
    code_sync(WORKLOAD, 1);
    next_cycle();
    send_slot(WORKLOAD, 0, .count(first_count));
    for (int number = 0; number < strobes; number++)
      send_slot(WORKLOAD, 2 + number % 2, .count(number == 0 ? second_count : 0));
    send_slot(WORKLOAD, 1, .prompt(1'b1));
    if (sent_slot[full] != 1 || sent_last_edge[full] - 511 != sent_last_edge[full - 1] + 1)
      fail($sformatf("%s: the full slot's strobe did not follow the previous strobe at once", what));
    wait_drained(4 * 48000 / lane_hyps, what);
    expect_counters(what);
  endtask

  task automatic test_strobes();
    int slot;
    read_info();
    check_overrun = 1'b0;
    follow_target = 1'b0;
    reg_write(ADDR_TARGET, 32'(slot_target(WORKLOAD, 1)));

    // a slot of three samples cut by a strobe without a sample, and one with a sample
    strobes_after_cut(3, 1, 0, "a strobe without a sample after a cut, then a full slot at once");
    strobes_after_cut(3, 1, 1, "a strobe with a sample after a cut, then a full slot at once");

    // three strobes in a row, and a cut after the correlation stalled on a longer fill
    strobes_after_cut(3, 2, 0, "two strobes after a cut, then a full slot at once");
    strobes_after_cut(100, 1, 0, "a strobe after a cut at 100 samples, then a full slot at once");

    // the same in buffer 1, while a slot that the MAC refuses holds buffer 0
    generate_slot(STYLE_NOISE, slot);
    if (slot_records[GENERATED][slot] <= 16)
      fail($sformatf("the noise slot has %0d records, too few to hold its buffer", slot_records[GENERATED][slot]));
    reg_write(ADDR_TARGET, 32'(slot_target(GENERATED, slot)));
    ready_percent = 0;
    send_slot(GENERATED, slot);
    wait_correlation_end();
    fork
      begin
        idle(2000);
        ready_percent = 100;
      end
    join_none
    strobes_after_cut(3, 1, 0, "a strobe after a cut in buffer 1, then a full slot at once");
    for (int id = 0; id < sent_count; id++)
      if (!sent_accepted[id])
        fail($sformatf("slot %0d was dropped at its strobe", id));

    // both buffers take slots again
    send_slot(WORKLOAD, 1);
    idle(200);
    check_overrun = 1'b1;
    send_slot(WORKLOAD, 2);
    wait_drained(4 * 48000 / lane_hyps, "two slots after the strobes");
    if (!sent_accepted[sent_count - 1])
      fail("a slot was dropped while the first slot was correlated, so a buffer is still held");
    expect_counters("after consecutive strobes");
  endtask

  // STATUS bit 5 holds while any record waits in the record FIFO, so that STATUS reads 0 only once the last record
  // has been taken. STATUS is read back to back, with reg_clk switched to the core period, the fastest that the
  // integration notes allow.
  bit status_reads_on = 1'b0;
  int status_reads = 0;
  real zero_read_times [$];

  task automatic status_reader();
    logic [31:0] data;
    while (status_reads_on) begin
      reg_read(ADDR_STATUS, data);
      status_reads++;
      if (data[5:0] == 0)
        zero_read_times.push_back($realtime);
    end
  endtask

  task automatic test_record_wait();
    int slot;
    int early;
    real first_early;
    read_info();
    follow_target = 1'b0;
    reg_period = core_period;
    repeat (4)
      @(posedge reg_clk);
    for (int round = 0; round < 3; round++) begin
      generate_slot(STYLE_NOISE, slot);
      note($sformatf("noise slot %0d gives %0d records", slot, slot_records[GENERATED][slot]));
      reg_write(ADDR_TARGET, 32'(slot_target(GENERATED, slot)));
      send_slot(GENERATED, slot);
      zero_read_times.delete();
      status_reads = 0;
      status_reads_on = 1'b1;
      fork
        status_reader();
      join_none
      wait_drained(4 * 48000 / lane_hyps, "noise slot");
      status_reads_on = 1'b0;
      while (!reg_idle())
        next_cycle();
      early = 0;
      foreach (zero_read_times[number])
        if (zero_read_times[number] <= last_taken_time) begin
          if (early == 0)
            first_early = zero_read_times[number];
          early++;
        end
      if (zero_read_times.size() == 0)
        fail("STATUS never read 0 after the noise slot's records left");
      if (early != 0)
        fail($sformatf("%0d STATUS reads of 0 ended before the last record was taken at %0.1f ns, the first at %0.1f ns",
                       early, last_taken_time, first_early));
      else
        note($sformatf("%0d STATUS reads, none of 0 before the last record was taken at %0.1f ns", status_reads,
                       last_taken_time));
    end
    expect_counters("after noise slots");
  endtask

  task automatic test_config();
    read_info();
    follow_target = 1'b1;
    if (case_slots[CONFIG] < 2)
      fail("the config case needs at least two slots");

    code_sync(CONFIG, 0);
    for (int slot = 0; slot < case_slots[CONFIG]; slot++) begin
      if (slot >= 2)
        wait_free_buffer();

      // next codes during capture, and slot 2 captured before TARGET changes for it
      if (slot + 1 < case_slots[CONFIG])
        send_slot(CONFIG, slot, .guard(slot != 2), .next_index(CONFIG), .next_slot(slot + 1), .prefetch_delay(40));
      else
        send_slot(CONFIG, slot, .guard(slot != 2));
    end
    wait_drained(6 * 48000 / lane_hyps, "config");
    expect_counters("after the config slots");

    // reverse order
    for (int slot = case_slots[CONFIG] - 1; slot >= 0; slot--) begin
      wait_free_buffer();
      send_slot(CONFIG, slot, .pace(PACE_HALF));
    end
    wait_drained(6 * 48000 / lane_hyps, "config in reverse");
    expect_counters("after the config slots in reverse");
  endtask

  task automatic test_edges();
    int cases [3];
    int total;
    cases = '{EDGES, COLLIDE, FREQ};
    read_info();
    follow_target = 1'b1;
    total = 0;
    foreach (cases[number]) begin
      for (int slot = 0; slot < case_slots[cases[number]]; slot++) begin
        if (total >= 2)
          wait_free_buffer();
        send_slot(cases[number], slot);
        total++;
      end
    end
    wait_drained(6 * 48000 / lane_hyps, "edge cases");
    expect_counters("after the edge cases");
  endtask

  // core reset during an access
  task automatic core_reset_in_access(input logic [5:0] address, input logic [31:0] value, input real offset,
                                      input int length);
    logic [31:0] data;
    bit done;
    fork
      reg_access(1'b1, address, value, data, done);
      begin
        wait (reg_req);
        #(offset);
        core_rst_n = 1'b0;
        idle(length);
        core_reset_release();
      end
    join
    if (!done)
      fail($sformatf("write to %s did not complete across a core reset", register_name(address)));
  endtask

  bit agent_done = 1'b0;

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit done;
    int sweep [8];
    int accepted_before;

    sweep = '{300, 2000, 10, 100, 200, 320, 600, 1000};

    read_info();
    reg_write(ADDR_TARGET, 32'(slot_target(WORKLOAD, 0)));

    // reset mid-slot, write pending
    send_slot(WORKLOAD, 0);
    while (!ordinal_started[0])
      next_cycle();
    agent_done = 0;
    fork
      begin
        wait (records_since_reset >= 12);
        wait (reg_idle());
        core_reset_in_access(6'h03, 32'h0012_0345, 3.0, 40);
        agent_done = 1;
      end
    join_none
    send_slot(WORKLOAD, 1, .pace(PACE_QUARTER));
    wait (agent_done == 1);
    expect_config("after a core reset with a write in flight");
    if (model_code[3] != 32'h0012_0345)
      fail("the write held over the core reset was not performed");
    expect_counters("after a core reset in traffic");

    // samples without a strobe
    for (int number = 0; number < 300; number++)
      drive(1'b1, 1'b0, slot_sample(WORKLOAD, 1, number));
    send_slot(WORKLOAD, 2);
    idle(200);
    send_slot(WORKLOAD, 3, .with_strobe(1'b0));
    wait_drained(4 * 48000 / lane_hyps, "slots after the core reset");
    expect_counters("after slots following a core reset");

    // reset with acknowledge held
    ready_percent = 0;
    send_slot(WORKLOAD, 0);
    wait (mac_valid);
    idle(200);
    fork
      reg_access(1'b0, ADDR_STATUS, '0, status, done, 12);
      begin
        wait (reg_ack);
        idle(5);
        core_rst_n = 1'b0;
        idle(20);
        core_reset_release();
      end
    join
    if (!done || status[5] != 1'b1 || status[31:6] != 0)
      fail($sformatf("STATUS read %h (done %0d) with a record waiting", status, done));
    ready_percent = 100;
    idle(50);

    // reset across a write
    for (int phase = 0; phase < 7; phase++) begin
      core_reset_in_access(6'h05, 32'h0033_0100 + phase, 3.0 + 9.0 * phase, 3 + phase);
      reg_read(6'h05, data);
      if (data != 32'h0033_0100 + phase && data != CODE_RESET)
        fail($sformatf("CODE5 reads %h after a core reset in a write of %h", data, 32'h0033_0100 + phase));
      model_code[5] = data;
      for (int lane = 0; lane < 8; lane++)
        if (lane != 5)
          reg_expect(6'(lane), CODE_RESET, "CODE after a core reset");
    end

    // reset sweep over a slot, from its capture to its records
    foreach (sweep[point]) begin
      accepted_before = records_since_reset;
      send_slot(WORKLOAD, point % 4);
      if (point < 2) begin
        idle(sweep[point]);
        note($sformatf("core reset %0d cycles after the last sample", sweep[point]));
      end else begin
        wait_correlation_end();
        idle(sweep[point]);
        note($sformatf("core reset %0d cycles after the end of correlation, %0d records of the slot accepted",
                       sweep[point], records_since_reset - accepted_before));
      end
      core_rst_n = 1'b0;
      idle(2 + point);
      core_reset_release();
      send_slot(WORKLOAD, (point + 1) % 4);
      wait_drained(2 * 48000 / lane_hyps, "slot after a core reset in the sweep");
    end

    // core works afterwards
    reg_write(ADDR_TARGET, 32'(slot_target(WORKLOAD, 1)));
    send_slot(WORKLOAD, 1);
    wait_drained(2 * 48000 / lane_hyps, "slot after the core resets");
    expect_counters("at the end");
  endtask

  // register reset during a write
  task automatic reg_reset_in_write(input logic [5:0] address, input logic [31:0] value, input real offset);
    string outcome;
    logic [31:0] old;
    logic [31:0] data;
    bit done;
    old = model_code[address[2:0]];
    fork
      reg_access(1'b1, address, value, data, done);
      begin
        wait (reg_req);
        #(offset);
        reg_rst_n = 1'b0;
        repeat (2)
          @(posedge reg_clk);
        reg_reset_release();
      end
    join
    reg_read(address, data);
    outcome = done ? "acknowledged and performed" : "not acknowledged and not performed";
    if (!done && data == (value & CODE_MASK))
      outcome = "performed and not acknowledged";
    note($sformatf("register reset %0.1f ns into a write of %s, %s", offset, register_name(address), outcome));
    if (done && data != (value & CODE_MASK))
      fail($sformatf("%s reads %h after an acknowledged write of %h", register_name(address), data, value));
    else if (data != (value & CODE_MASK) && data != old)
      fail($sformatf("%s reads %h after a write of %h cut by a register reset (old %h)", register_name(address),
                     data, value, old));
    model_code[address[2:0]] = data;
  endtask

  task automatic reg_reset_experiments(input int round);
    logic [31:0] data;
    logic [31:0] old;
    bit done;
    longint low;
    longint high;

    for (int phase = 0; phase < 8; phase++)
      reg_reset_in_write(6'(4 + phase % 4), 32'h0055_0000 + 32'(round * 16 + phase), 1.0 + 18.0 * phase);

    // request during the reset
    old = model_code[6];
    @(posedge reg_clk);
    #(reg_skew);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(reg_skew);
    reg_we = 1'b1;
    reg_addr = 6'h06;
    reg_wdata = 32'h0077_0777;
    reg_req = 1'b1;
    repeat (3)
      @(posedge reg_clk);
    #(reg_skew);
    reg_req = 1'b0;
    reg_reset_release();
    reg_expect(6'h06, old, "CODE6 after a request made during the register reset");

    // counter read cut short
    fork
      reg_access(1'b0, ADDR_RECORD_COUNT, '0, data, done);
      begin
        wait (reg_req);
        #(25.0);
        reg_rst_n = 1'b0;
        @(posedge reg_clk);
        reg_reset_release();
      end
    join
    low = records_since_reset;
    reg_read(ADDR_RECORD_COUNT, data);
    high = records_since_reset;
    if (data < low || data > high)
      fail($sformatf("RECORD_COUNT reads %0d, expected %0d to %0d", data, low, high));
  endtask

  bit experiments_done = 1'b0;

  task automatic test_reg_reset();
    int period;
    longint start;

    read_info();
    period = 48000 / lane_hyps;
    reg_write(ADDR_TARGET, 32'(slot_target(WORKLOAD, 0)));
    ready_percent = 80;
    code_sync(WORKLOAD, 0);
    next_cycle();
    start = cycle + 10;
    for (int slot = 0; slot < case_slots[WORKLOAD]; slot++) begin
      idle_until(start + slot * period);
      experiments_done = 1'b0;
      fork
        begin
          idle(40);
          reg_reset_experiments(slot);
          if (slot + 1 < case_slots[WORKLOAD])
            code_sync(WORKLOAD, slot + 1);
          experiments_done = 1'b1;
        end
      join_none
      send_slot(WORKLOAD, slot);
      while (!experiments_done)
        next_cycle();
    end
    idle(2000);
    reg_reset_experiments(9);
    wait_drained(4 * period, "traffic across register resets");
    expect_counters("after register resets");
  endtask

  task automatic test_reset_access();
    logic [31:0] data;
    bit done;
    int phase_cycles;

    check_register_map();

    for (int phase = 0; phase < 7; phase++) begin
      // core reset; the access starts in the first reg_clk cycle after the release, or before it
      core_rst_n = 1'b0;
      idle(6 + phase);
      if (phase % 2 == 0) begin
        core_reset_release();
        @(posedge reg_clk);
        #(reg_skew);
        reg_access(1'b1, 6'(phase), 32'h0021_0400 + phase, data, done, 0, 1'b1);
      end else begin
        fork
          begin
            @(posedge reg_clk);
            #(reg_skew);
            reg_access(1'b1, 6'(phase), 32'h0021_0400 + phase, data, done, 0, 1'b1);
          end
          begin
            idle(phase);
            core_reset_release();
          end
        join
      end
      if (!done)
        fail("write in the first cycle after a core reset did not complete");
      expect_config($sformatf("after core reset %0d", phase));
      expect_counters($sformatf("after core reset %0d", phase));

      // access in the release cycle
      reg_rst_n = 1'b0;
      idle(3 + phase);
      @(posedge reg_clk);
      #(reg_skew);
      reg_rst_n = 1'b1;
      reg_access(1'b1, ADDR_TARGET, 32'(16'h0100 + phase), data, done, 0, 1'b1);
      if (!done)
        fail("write in the first cycle after a register reset did not complete");
      expect_config($sformatf("after register reset %0d", phase));

      // both resets
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      idle(5);
      phase_cycles = phase;
      fork
        begin
          idle(phase_cycles);
          core_reset_release();
        end
        begin
          repeat (1 + phase_cycles % 3)
            @(posedge reg_clk);
          #(reg_skew);
          reg_rst_n = 1'b1;
          reg_access(1'b0, ADDR_TARGET, '0, data, done, 0, 1'b1);
        end
      join
      if (!done || data != 0)
        fail($sformatf("TARGET read in the first cycle after both resets gives %h (done %0d)", data, done));
      expect_config($sformatf("after both resets %0d", phase));
    end

    // core works afterwards
    follow_target = 1'b1;
    send_slot(WORKLOAD, 3);
    wait_drained(2 * 48000 / lane_hyps, "slot after the resets");
    expect_counters("at the end");
  endtask

  task automatic test_slow();
    read_info();
    follow_target = 1'b1;
    code_sync(WORKLOAD, 0);

    // quarter rate
    send_slot(WORKLOAD, 0, .pace(PACE_QUARTER), .next_index(WORKLOAD), .next_slot(1));

    // pause until the previous slot drains
    send_slot(WORKLOAD, 1, .pace(PACE_QUARTER), .pause_at(10), .pause_cycles(PAUSE_DRAIN),
              .next_index(WORKLOAD), .next_slot(2));

    // bursts and a long pause
    send_slot(WORKLOAD, 2, .pace(PACE_BURSTS), .pause_at(300), .pause_cycles(2500),
              .next_index(WORKLOAD), .next_slot(3));

    // strobe alone, late first sample
    wait_free_buffer();
    send_slot(WORKLOAD, 3, .pace(PACE_HALF), .with_strobe(1'b0), .pause_at(0), .pause_cycles(1500));

    wait_drained(6 * 48000 / lane_hyps, "slow samples");
    expect_counters("after slow samples");
  endtask

  task automatic test_datapath();
    int slot;
    read_info();
    follow_target = 1'b1;
    for (int number = 0; number < 12; number++) begin
      generate_slot(number % 5, slot);
      if (number >= 2)
        wait_free_buffer();
      send_slot(GENERATED, slot, .pace(number % 3 == 2 ? PACE_SPARSE : PACE_FULL));
    end

    // halves that round up with no correction
    for (int number = 0; number < 2; number++) begin
      exact_half_slot(slot);
      wait_free_buffer();
      send_slot(GENERATED, slot);
    end
    wait_drained(6 * 48000 / lane_hyps, "generated slots");
    expect_counters("after generated slots");
  endtask

  // background register reads
  bit background_on = 1'b0;

  task automatic background_reads();
    logic [31:0] data;
    logic [5:0] address;
    longint low;
    longint high;
    int low_slots;
    int start_epoch;
    bit done;
    while (background_on) begin
      repeat (random_range(3, 1, 60))
        @(posedge reg_clk);
      case (random_range(3, 0, 5))
        0: address = ADDR_STATUS;
        1: address = ADDR_RECORD_COUNT;
        2: address = ADDR_SLOT_COUNT;
        3: address = 6'(random_range(3, 0, 8));
        4: address = ADDR_INFO;
        default: address = 6'(random_range(3, 16, 21));
      endcase
      start_epoch = epoch;
      low = records_since_reset;
      low_slots = 0;
      for (int ordinal = 0; ordinal < ordinal_count; ordinal++)
        low_slots += ordinal_started[ordinal];
      reg_access(1'b0, address, '0, data, done);
      high = records_since_reset;
      if (!done || start_epoch != epoch || !core_rst_n)
        continue;
      if (address >= ADDR_STATUS && address <= ADDR_PEAK_DROP_COUNT && address != ADDR_STATUS && data[31:16] != 0)
        fail($sformatf("%s reads %h", register_name(address), data));
      if (address == ADDR_STATUS && data[31:6] != 0)
        fail($sformatf("STATUS reads %h", data));
      if (address == ADDR_RECORD_COUNT && (data < 32'(low % 65536) || data > 32'(high % 65536)))
        fail($sformatf("RECORD_COUNT reads %0d, expected %0d to %0d", data, low, high));
      if (address == ADDR_SLOT_COUNT && (int'(data) < low_slots || int'(data) > ordinal_count))
        fail($sformatf("SLOT_COUNT reads %0d, expected %0d to %0d", data, low_slots, ordinal_count));
      if (address < 8 && data != model_code[address[2:0]])
        fail($sformatf("%s reads %h, expected %h", register_name(address), data, model_code[address[2:0]]));
      if (address == ADDR_TARGET && data != 32'(model_target))
        fail($sformatf("TARGET reads %h, expected %h", data, model_target));
      if (address == ADDR_INFO && data != {16'h0000, 8'h01, 8'(lane_hyps)})
        fail($sformatf("INFO reads %h", data));
    end
  endtask

  task automatic ready_changes();
    while (background_on) begin
      case (random_range(1, 0, 4))
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        3: ready_percent = 0;
        default: ready_percent = random_range(1, 5, 95);
      endcase
      idle(ready_percent == 0 ? random_range(1, 100, 3000) : random_range(1, 200, 2500));
    end
    ready_percent = 100;
  endtask

  task automatic test_random(input int slots, input int resets);
    int index;
    int slot;
    int count;
    int reset_slot [2];
    int target_epoch;

    read_info();
    reg_write(ADDR_TARGET, 32'(random_range(3, 0, 8191)));
    target_epoch = epoch;
    check_overrun = 1'b1;
    background_on = 1'b1;
    fork
      background_reads();
      ready_changes();
    join_none
    reset_slot[0] = resets > 0 ? random_range(3, 1, slots / 2) : -1;
    reset_slot[1] = resets > 1 ? random_range(3, slots / 2 + 1, slots - 2) : -1;

    for (int number = 0; number < slots; number++) begin
      index = random_range(3, 0, CASES - 1);
      if (index == GENERATED)
        generate_slot(random_range(3, 0, 4), slot);
      else
        slot = random_range(3, 0, case_slots[index] - 1);
      count = random_range(3, 0, 99) < 12 && number < slots - 1 ? random_range(3, 0, 511) : 512;
      case (random_range(3, 0, 5))
        0: idle(0);
        1: idle(1);
        2: idle(random_range(3, 2, 300));
        default: idle(random_range(3, 300, 3000));
      endcase

      // after a core reset TARGET is rewritten before the next slot, so it holds for every detected slot
      while (reset_busy)
        next_cycle();
      if (target_epoch != epoch) begin
        reg_write(ADDR_TARGET, 32'(random_range(3, 0, 8191)));
        target_epoch = epoch;
      end

      send_slot(index, slot, .count(count), .pace(random_range(3, 0, 4)), .with_strobe(random_range(3, 0, 1) == 1),
                .pause_at(random_range(3, 0, 9) == 0 ? random_range(3, 0, 511) : -2),
                .pause_cycles(random_range(3, 1, 2000)), .extra(random_range(3, 0, 3) == 0 ? random_range(3, 1, 50) : 0),
                .reset_after((number == reset_slot[0] || number == reset_slot[1]) ? random_range(3, 1, 1500) : -1));
    end
    while (reset_busy)
      next_cycle();
    background_on = 1'b0;
    idle(3100);
    ready_percent = 100;
    wait_drained(12 * 48000 / lane_hyps, "random traffic");
    while (!reg_idle())
      next_cycle();
    expect_counters("after random traffic");
  endtask

  // main

  initial begin : main
    bit needed [CASES];
    case_names = '{"workload", "edges", "collide", "freq", "config", "generated"};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("period_ns=%f", core_period));
    core_skew = core_period * 0.15;
    random_state[0] = 32'h9E37_79B9 ^ 32'(seed);
    random_state[1] = 32'h85EB_CA6B ^ 32'(seed * 3);
    random_state[2] = 32'hC2B2_AE35 ^ 32'(seed * 5);
    random_state[3] = 32'h27D4_EB2F ^ 32'(seed * 7);
    for (int number = 0; number < CASES; number++) begin
      case_loaded[number] = 1'b0;
      case_slots[number] = 0;
    end
    for (int number = 0; number < CASES; number++)
      for (int slot = 0; slot < MAX_SLOTS; slot++)
        slot_analysed[number][slot] = 1'b0;
    clear_core_state();

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "config": needed = '{0, 0, 0, 0, 1, 0};
      "edges": needed = '{0, 1, 1, 1, 0, 0};
      "overrun": needed = '{1, 1, 0, 0, 1, 0};
      "random", "random_reset": needed = '{1, 1, 1, 1, 1, 0};
      default: needed = '{1, 0, 0, 0, 0, 0};
    endcase
    for (int number = 0; number < CASES; number++)
      if (needed[number])
        load_case(number);
    for (int number = 0; number < CASES; number++)
      for (int slot = 0; slot < case_slots[number]; slot++)
        reference_slot(number, slot, 1'b0);
    if (errors != 0)
      finish_run();
    note($sformatf("the bench's reference agrees with all %0d case slots", reference_slots));

    next_cycle();
    reset_all();

    case (test_name)
      "workload": test_workload();
      "overrun": test_overrun();
      "short": begin
        test_short();
        test_strobes();
      end
      "config": test_config();
      "edges": test_edges();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_access": test_reset_access();
      "slow": test_slow();
      "datapath": begin
        test_datapath();
        test_record_wait();
      end
      "random": test_random(14, 0);
      "random_reset": test_random(14, 2);
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
