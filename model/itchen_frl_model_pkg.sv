// Itchen-FRL reference model
package itchen_frl_model_pkg;

  // characters and geometry
  localparam logic [16:0] CHAR_GAP = 17'h1_1C00;
  localparam logic [16:0] CHAR_IDLE = 17'h1_3C00;
  localparam int MAX_SLICES = 12;
  localparam int PACKET_BYTES = 504;
  localparam int PAYLOAD_BEATS = 63;
  localparam int BLOCK_BEATS = 25;
  localparam int STREAM_BEATS = 24;
  localparam int LANE_WORDS = 64;
  localparam int LANE_START_LEVEL = 16;
  localparam int POOL_WORDS = 2048;
  localparam int QUEUE_ENTRIES = 16;

  function automatic logic [16:0] char_sop(int slice);
    /* verilator no_inline_task */
    return 17'h1_BC00 | 17'(slice);
  endfunction

  function automatic bit is_sop(logic [16:0] character);
    /* verilator no_inline_task */
    return character[16:4] == 13'h1BC0;
  endfunction

  // words of a chunk in the pool
  function automatic int chunk_words(int chunk_size);
    /* verilator no_inline_task */
    return (chunk_size + 7) / 8;
  endfunction

  // payload byte of a test line
  // The first two bytes of every chunk carry the line's serial number, so a
  // checker can tell from the output which line a chunk came from.
  function automatic logic [7:0] line_byte(int serial, int slice, int index);
    /* verilator no_inline_task */
    logic [31:0] mix;
    if (index == 0)
      return serial[7:0];
    if (index == 1)
      return serial[15:8];
    mix = 32'(serial) * 32'h9E37_79B1 ^ 32'(slice) * 32'h85EB_CA77 ^ 32'(index) * 32'hC2B2_AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    return mix[23:16] ^ mix[7:0];
  endfunction

  // one DP word as the bench drives it
  typedef struct {
    logic [63:0] data;
    logic [7:0] valid;
    bit frame_start;
    bit line_start;
    bit slice_start;
    int serial;
    bit first;
    bit last;
    bit broken;
    bit stray;
  } dp_word_t;

  // line shapes, good and broken
  localparam int SHAPE_GOOD = 0;
  localparam int SHAPE_SHORT = 1;
  localparam int SHAPE_LONG = 2;
  localparam int SHAPE_EXTRA_CHUNK = 3;
  localparam int SHAPE_MISSING_CHUNK = 4;
  localparam int SHAPE_HOLE = 5;
  localparam int SHAPE_TRAILING_WORD = 6;

  // A chunk or a word after the line's last chunk is dropped and flagged,
  // but the complete line before it is kept.
  function automatic bit shape_breaks_line(int shape);
    /* verilator no_inline_task */
    return shape inside {SHAPE_SHORT, SHAPE_LONG, SHAPE_MISSING_CHUNK, SHAPE_HOLE};
  endfunction

  function automatic bit shape_has_stray(int shape);
    /* verilator no_inline_task */
    return shape inside {SHAPE_EXTRA_CHUNK, SHAPE_TRAILING_WORD};
  endfunction

  // Words of one line: a chunk for each slice, packed densely unless some
  // words are cut short at random, and idle words between at random.
  function automatic void line_words(int serial, int chunk_size, int slices, bit frame_start, int shape,
                                     int partial_percent, int idle_percent, ref dp_word_t words [$]);
    /* verilator no_inline_task */
    int chunks;
    int bytes;
    int index;
    int count;
    dp_word_t word;
    dp_word_t idle;
    int first_word;
    bit long_stray;
    idle = '{default: 0};
    first_word = words.size();
    long_stray = 0;
    chunks = slices;
    if (shape == SHAPE_EXTRA_CHUNK)
      chunks++;
    if (shape == SHAPE_MISSING_CHUNK)
      chunks--;
    for (int s = 0; s < chunks; s++) begin
      bytes = chunk_size;
      if (s == chunks - 1 && shape == SHAPE_SHORT)
        bytes -= 1 + $urandom_range(0, 6);
      if (s == 0 && shape == SHAPE_LONG)
        bytes += 8;
      index = 0;
      while (index < bytes) begin
        word = '{default: 0};
        count = bytes - index;
        if (count > 8)
          count = 8;
        if (partial_percent > 0 && $urandom_range(0, 99) < partial_percent)
          count = $urandom_range(1, count);
        for (int k = 0; k < 8; k++)
          word.data[8*k +: 8] = (k < count) ? line_byte(serial, s, index + k) : 8'($urandom);
        word.valid = 8'((1 << count) - 1);
        // Partial words can step over byte 8, so the hole goes in the word that holds it.
        if (shape == SHAPE_HOLE && s == 0 && index <= 8 && index + count > 8)
          word.valid = 8'hBF;
        word.slice_start = (index == 0);
        word.line_start = (index == 0 && s == 0);
        word.frame_start = (index == 0 && s == 0 && frame_start);
        word.serial = serial;
        word.first = (index == 0 && s == 0);
        word.last = (index + count >= bytes && s == chunks - 1 && shape != SHAPE_TRAILING_WORD);
        word.broken = shape_breaks_line(shape);
        word.stray = shape_has_stray(shape);
        words.push_back(word);
        if (shape == SHAPE_LONG && chunks == 1 && index + count == chunk_size)
          long_stray = 1;
        index += count;
        if (idle_percent > 0 && $urandom_range(0, 99) < idle_percent)
          words.push_back(idle);
      end
    end

    // full word with no marker after the last chunk
    if (shape == SHAPE_TRAILING_WORD) begin
      word = '{default: 0};
      word.data = {32'($urandom), 32'($urandom)};
      word.valid = 8'hFF;
      word.serial = serial;
      word.last = 1;
      word.stray = 1;
      words.push_back(word);
    end

    // With one slice the long chunk is also the line's last. Where its
    // extra bytes start a new word, that word is a stray after a complete
    // line, which keeps the line.
    if (long_stray)
      for (int i = first_word; i < words.size(); i++)
        if (words[i].serial == serial) begin
          words[i].broken = 0;
          words[i].stray = 1;
        end
  endfunction

  // GF(2^8), polynomial 0x11D
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(logic [7:0] base, int exponent);
    /* verilator no_inline_task */
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < exponent; i++)
      result = gf_mul(result, base);
    return result;
  endfunction

  // generator, coefficient k of x^k, monic
  function automatic void rs_generator(output logic [7:0] generator [9]);
    /* verilator no_inline_task */
    logic [7:0] next [9];
    logic [7:0] root;
    foreach (generator[k])
      generator[k] = 8'h00;
    generator[0] = 8'h01;
    for (int i = 0; i < 8; i++) begin
      root = gf_power(8'h02, i);
      foreach (next[k])
        next[k] = gf_mul(generator[k], root) ^ ((k > 0) ? generator[k-1] : 8'h00);
      generator = next;
    end
  endfunction

  // serial division circuit, one symbol a step
  function automatic logic [63:0] rs_serial_step(logic [63:0] state, logic [7:0] symbol);
    /* verilator no_inline_task */
    logic [7:0] generator [9];
    logic [7:0] register [8];
    logic [7:0] feedback;
    rs_generator(generator);
    for (int k = 0; k < 8; k++)
      register[k] = state[8*k +: 8];
    feedback = symbol ^ register[7];
    for (int k = 7; k > 0; k--)
      register[k] = register[k-1] ^ gf_mul(feedback, generator[k]);
    register[0] = gf_mul(feedback, generator[0]);
    for (int k = 0; k < 8; k++)
      state[8*k +: 8] = register[k];
    return state;
  endfunction

  // state register k holds the coefficient of x^k, parity byte k is x^(7-k)
  function automatic logic [63:0] rs_state_to_parity(logic [63:0] state);
    /* verilator no_inline_task */
    logic [63:0] parity;
    for (int k = 0; k < 8; k++)
      parity[8*k +: 8] = state[8*(7-k) +: 8];
    return parity;
  endfunction

  // Beat-wide encoder. The update over eight symbols is linear, so its
  // columns are found once by running the serial circuit on unit vectors.
  class rs_beat_encoder;
    logic [63:0] state_column [64];
    logic [63:0] data_column [64];
    logic [63:0] state;

    function new();
      /* verilator no_inline_task */
      logic [63:0] unit;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        unit = 64'h1 << bit_index;
        state_column[bit_index] = serial_beat(unit, 64'h0);
        data_column[bit_index] = serial_beat(64'h0, unit);
      end
      state = 64'h0;
    endfunction

    static function logic [63:0] serial_beat(logic [63:0] start, logic [63:0] beat_bytes);
      /* verilator no_inline_task */
      logic [63:0] value;
      value = start;
      for (int k = 0; k < 8; k++)
        value = rs_serial_step(value, beat_bytes[8*k +: 8]);
      return value;
    endfunction

    function void clear();
      /* verilator no_inline_task */
      state = 64'h0;
    endfunction

    function void add_beat(logic [63:0] beat_bytes);
      /* verilator no_inline_task */
      logic [63:0] next;
      next = 64'h0;
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (state[bit_index])
          next ^= state_column[bit_index];
        if (beat_bytes[bit_index])
          next ^= data_column[bit_index];
      end
      state = next;
    endfunction

    function logic [63:0] parity();
      /* verilator no_inline_task */
      return rs_state_to_parity(state);
    endfunction
  endclass

  // plain long division of m(x) x^8 by g(x), for the self-test
  function automatic logic [63:0] rs_long_division(logic [7:0] message [192]);
    /* verilator no_inline_task */
    logic [7:0] generator [9];
    logic [7:0] remainder [200];
    logic [7:0] factor;
    logic [63:0] parity;
    rs_generator(generator);
    foreach (remainder[i])
      remainder[i] = (i < 192) ? message[i] : 8'h00;
    for (int i = 0; i < 192; i++) begin
      factor = remainder[i];
      if (factor != 8'h00)
        for (int k = 0; k <= 8; k++)
          remainder[i + k] ^= gf_mul(factor, generator[8 - k]);
    end
    for (int k = 0; k < 8; k++)
      parity[8*k +: 8] = remainder[192 + k];
    return parity;
  endfunction

  // codeword value at alpha^i, symbol 0 the top coefficient
  function automatic logic [7:0] rs_syndrome(logic [7:0] message [192], logic [63:0] parity, int i);
    /* verilator no_inline_task */
    logic [7:0] point;
    logic [7:0] sum;
    point = gf_power(8'h02, i);
    sum = 8'h00;
    for (int j = 0; j < 200; j++)
      sum = gf_mul(sum, point) ^ ((j < 192) ? message[j] : parity[8*(j-192) +: 8]);
    return sum;
  endfunction

  // returns the number of mismatches over some random blocks
  function automatic int rs_self_test(int blocks);
    rs_beat_encoder encoder;
    logic [7:0] message [192];
    logic [63:0] beat_bytes;
    logic [63:0] serial_state;
    logic [63:0] expected;
    int errors;
    encoder = new();
    errors = 0;
    for (int block = 0; block < blocks; block++) begin
      foreach (message[i])
        message[i] = (block == 0) ? 8'(i == 0) : 8'($urandom);
      encoder.clear();
      serial_state = 64'h0;
      for (int beat = 0; beat < STREAM_BEATS; beat++) begin
        for (int k = 0; k < 8; k++)
          beat_bytes[8*k +: 8] = message[8*beat + k];
        encoder.add_beat(beat_bytes);
      end
      foreach (message[i])
        serial_state = rs_serial_step(serial_state, message[i]);
      expected = rs_long_division(message);
      if (encoder.parity() != expected || rs_state_to_parity(serial_state) != expected)
        errors++;
      for (int i = 0; i < 8; i++)
        if (rs_syndrome(message, expected, i) != 8'h00)
          errors++;
    end
    return errors;
  endfunction

  // core fields of one applied set
  typedef struct {
    int line_period;
    int line_active;
    int rc_size;
    int drain [MAX_SLICES];
    int threshold [MAX_SLICES];
    int delay [MAX_SLICES];
  } core_config_t;

  function automatic core_config_t core_config_reset();
    /* verilator no_inline_task */
    core_config_t config_value;
    config_value.line_period = 1000;
    config_value.line_active = 800;
    config_value.rc_size = 'hFFFFF;
    for (int s = 0; s < MAX_SLICES; s++) begin
      config_value.drain[s] = 0;
      config_value.threshold[s] = 'hFFFFF;
      config_value.delay[s] = 0;
    end
    return config_value;
  endfunction

  // staged or applied configuration of the whole block
  typedef struct {
    bit ingest_enable;
    bit rate;
    int chunk_size;
    int slices_per_line;
    int lines_per_frame;
    int region_base [MAX_SLICES];
    int region_size [MAX_SLICES];
    core_config_t core;
  } full_config_t;

  function automatic full_config_t config_default(int num_slices);
    /* verilator no_inline_task */
    full_config_t value;
    value.ingest_enable = 0;
    value.rate = 0;
    value.chunk_size = 480;
    value.slices_per_line = num_slices;
    value.lines_per_frame = 2160;
    for (int s = 0; s < MAX_SLICES; s++) begin
      value.region_size[s] = 2048 / num_slices;
      value.region_base[s] = s * (2048 / num_slices);
    end
    value.core = core_config_reset();
    return value;
  endfunction

  function automatic bit same_layout(full_config_t a, full_config_t b, int num_slices);
    /* verilator no_inline_task */
    if (a.chunk_size != b.chunk_size || a.slices_per_line != b.slices_per_line || a.lines_per_frame != b.lines_per_frame)
      return 0;
    for (int s = 0; s < num_slices; s++)
      if (a.region_base[s] != b.region_base[s] || a.region_size[s] != b.region_size[s])
        return 0;
    return 1;
  endfunction

  function automatic bit same_core(core_config_t a, core_config_t b, int num_slices);
    /* verilator no_inline_task */
    if (a.line_period != b.line_period || a.line_active != b.line_active || a.rc_size != b.rc_size)
      return 0;
    for (int s = 0; s < num_slices; s++)
      if (a.drain[s] != b.drain[s] || a.threshold[s] != b.threshold[s] || a.delay[s] != b.delay[s])
        return 0;
    return 1;
  endfunction

  // register images
  function automatic logic [31:0] image_of(full_config_t value, int address, int num_slices);
    /* verilator no_inline_task */
    int s;
    if (address == 8'h01)
      return {30'h0, value.rate, value.ingest_enable};
    if (address == 8'h08)
      return (32'(value.slices_per_line) << 16) | 32'(value.chunk_size);
    if (address == 8'h09)
      return 32'(value.lines_per_frame);
    if (address == 8'h0A)
      return (32'(value.core.line_active) << 16) | 32'(value.core.line_period);
    if (address == 8'h0B)
      return 32'(value.core.rc_size);
    s = (address - 'h10) / 4;
    case ((address - 'h10) % 4)
      0: return (32'(value.region_size[s]) << 16) | 32'(value.region_base[s]);
      1: return 32'(value.core.drain[s]);
      2: return 32'(value.core.threshold[s]);
      default: return 32'(value.core.delay[s]);
    endcase
  endfunction

  // Sink rate-buffer model of every slice, stepped once for each beat.
  class rate_model;
    core_config_t config_value;
    int lines_per_frame;
    longint fullness [MAX_SLICES];
    bit running [MAX_SLICES];
    longint started [MAX_SLICES];
    int fraction [MAX_SLICES];
    bit high_flag [MAX_SLICES];
    bit low_flag [MAX_SLICES];
    longint high_count [MAX_SLICES];
    longint low_count [MAX_SLICES];
    longint drained_bits [MAX_SLICES];
    longint beat;

    function new();
      /* verilator no_inline_task */
      config_value = core_config_reset();
      lines_per_frame = 2160;
      flush();
      clear_flags();
    endfunction

    function void flush();
      /* verilator no_inline_task */
      beat = 0;
      for (int s = 0; s < MAX_SLICES; s++) begin
        fullness[s] = 0;
        running[s] = 0;
        started[s] = 0;
        fraction[s] = 0;
      end
    endfunction

    function void clear_flags();
      /* verilator no_inline_task */
      for (int s = 0; s < MAX_SLICES; s++) begin
        high_flag[s] = 0;
        low_flag[s] = 0;
        high_count[s] = 0;
        low_count[s] = 0;
        drained_bits[s] = 0;
      end
    endfunction

    // drain phase of slice s in the current beat
    function bit draining(int s);
      /* verilator no_inline_task */
      longint offset;
      longint line;
      if (!running[s])
        return 0;
      offset = beat - (started[s] + 1 + config_value.delay[s]);
      if (offset < 0)
        return 0;
      line = offset / config_value.line_period;
      if (line >= lines_per_frame)
        return 0;
      return (offset % config_value.line_period) < config_value.line_active;
    endfunction

    // F + 8B <= T for a packet of the given bytes before the current beat
    function bit qualifies(int s, int bytes);
      /* verilator no_inline_task */
      return fullness[s] + 8 * bytes <= config_value.threshold[s];
    endfunction

    // Advance by one beat. payload_slice is -1 for any beat that is not
    // payload, and frame_start marks the first payload beat of a packet
    // with sequence number 0.
    // Beat n0 still drains as the model did before the restart, with the old
    // fraction, and the restart clears the fraction only after it. The
    // initial delay then counts from n0 + 1.
    function void step(int payload_slice, int payload_bytes, bit frame_start);
      /* verilator no_inline_task */
      longint result;
      int total;
      int drain;
      bit drain_beat;
      for (int s = 0; s < MAX_SLICES; s++) begin
        drain_beat = draining(s);
        drain = 0;
        if (drain_beat) begin
          total = fraction[s] + config_value.drain[s];
          drain = total >> 12;
          fraction[s] = total & 'hFFF;
        end
        // A model that has decoded its frame idles until the next restart,
        // so line timing applied later never wakes it.
        if (running[s] && beat >= started[s] + 1 + config_value.delay[s] +
            longint'(config_value.line_period) * lines_per_frame)
          running[s] = 0;
        if (s == payload_slice && frame_start) begin
          running[s] = 1;
          started[s] = beat;
          fraction[s] = 0;
        end
        result = fullness[s] - drain;
        if (s == payload_slice)
          result += 8 * payload_bytes;
        drained_bits[s] += drain;
        if (result > config_value.rc_size) begin
          high_flag[s] = 1;
          high_count[s]++;
          result = config_value.rc_size;
        end
        if (result < 0) begin
          if (drain_beat) begin
            low_flag[s] = 1;
            low_count[s]++;
          end
          result = 0;
        end
        fullness[s] = result;
      end
      beat++;
    endfunction
  endclass

  // Event counter that counts event slots and saturates at FFFF. An event
  // steps it at most once, and surely once when it comes more than two
  // slots after the last event that surely did.
  class slot_counter;
    int slot;
    longint cycles [$];
    realtime times [$];

    function new(int slot_cycles);
      /* verilator no_inline_task */
      slot = slot_cycles;
    endfunction

    function void clear();
      /* verilator no_inline_task */
      cycles.delete();
      times.delete();
    endfunction

    function void add(longint cycle, realtime at);
      /* verilator no_inline_task */
      cycles.push_back(cycle);
      times.push_back(at);
    endfunction

    // most and fewest steps from the events seen up to a time
    function int most(realtime limit);
      /* verilator no_inline_task */
      int count;
      count = 0;
      foreach (times[i])
        if (times[i] <= limit)
          count++;
      return (count > 'hFFFF) ? 'hFFFF : count;
    endfunction

    function int fewest(realtime limit);
      /* verilator no_inline_task */
      int count;
      longint last;
      count = 0;
      last = 0;
      foreach (times[i])
        if (times[i] <= limit && (count == 0 || cycles[i] - last > 2 * slot)) begin
          count++;
          last = cycles[i];
        end
      return (count > 'hFFFF) ? 'hFFFF : count;
    endfunction
  endclass

endpackage
