// ============================================================================
// edec_tb_pkg.sv
// Testbench formats, CDF arithmetic and stream encoder
// ============================================================================

`timescale 1ns / 1ps

package edec_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // The bench does not read the top's parameter, so this value must follow
  // the bank count that the specification fixes for the design.
  localparam int NUM_BANKS      = 14;
  localparam int SET_ROWS       = 64 * NUM_BANKS;
  localparam int BEATS_PER_ROW  = 2;
  localparam int SET_BEATS      = SET_ROWS * BEATS_PER_ROW;
  localparam int NUM_THREADS    = 4;
  localparam int PROBABILITY_ONE = 32768;

  // A command's row field ends at row 1,023, so above 16 banks the last rows
  // of a set are moved only by save and restore. Every row that the bench
  // draws for a command lies below COMMAND_ROWS.
  localparam int ROW_FIELD_ROWS = 1024;
  localparam int COMMAND_ROWS   = (SET_ROWS < ROW_FIELD_ROWS) ? SET_ROWS : ROW_FIELD_ROWS;

  typedef bit [255:0] row_t;

  // --------------------------------------------------------------------------
  // Command and result codes
  // --------------------------------------------------------------------------
  localparam bit [1:0] MODE_ADAPTIVE = 2'd0;
  localparam bit [1:0] MODE_FIXED    = 2'd1;
  localparam bit [1:0] MODE_LITERAL  = 2'd2;
  localparam bit [1:0] MODE_CONTEXT  = 2'd3;

  localparam bit [1:0] KIND_SYMBOL   = 2'd0;
  localparam bit [1:0] KIND_CONTEXT  = 2'd1;
  localparam bit [1:0] KIND_ERROR    = 2'd2;

  localparam int ERROR_SIZE    = 1;
  localparam int ERROR_SLOT    = 2;
  localparam int ERROR_ROW     = 3;
  localparam int ERROR_STOPPED = 4;

  localparam bit [2:0] FLAG_SAVE    = 3'b001;
  localparam bit [2:0] FLAG_RESTORE = 3'b010;
  localparam bit [2:0] FLAG_RESTART = 3'b100;

  // --------------------------------------------------------------------------
  // AHB register map
  // --------------------------------------------------------------------------
  localparam bit [11:0] ADDRESS_ID              = 12'h000;
  localparam bit [11:0] ADDRESS_STATUS          = 12'h004;
  localparam bit [11:0] ADDRESS_SCRATCH         = 12'h008;
  localparam bit [11:0] ADDRESS_THREAD_STATE    = 12'h100;
  localparam bit [11:0] ADDRESS_ERROR           = 12'h104;
  localparam bit [11:0] ADDRESS_COUNTER_CONTROL = 12'h108;
  localparam bit [11:0] ADDRESS_CYCLES          = 12'h110;
  localparam bit [11:0] ADDRESS_SYMBOLS         = 12'h114;
  localparam bit [11:0] ADDRESS_READ_REFUSED    = 12'h11C;
  localparam bit [11:0] ADDRESS_WRITE_REFUSED   = 12'h124;
  localparam bit [11:0] ADDRESS_SWITCH_CYCLES   = 12'h134;
  localparam bit [11:0] ADDRESS_ENGINE_WAIT     = 12'h144;

  localparam bit [31:0] ID_VALUE                = 32'h45444543;

  // --------------------------------------------------------------------------
  // Command and result words
  // --------------------------------------------------------------------------
  function automatic bit [31:0] symbol_word(bit [1:0] mode, int thread, int size, int slot, int row);
    bit [31:0] word;
    if (row >= ROW_FIELD_ROWS)
      $fatal(1, "row %0d does not fit the command's row field", row);
    word         = '0;
    word[31:30]  = mode;
    word[29]     = thread[0];
    word[28:25]  = 4'(size - 1);
    word[24:22]  = 3'(slot);
    word[21:12]  = 10'(row);
    return word;
  endfunction

  function automatic bit [31:0] context_word(int thread, bit [2:0] flags);
    bit [31:0] word;
    word         = '0;
    word[31:30]  = MODE_CONTEXT;
    word[29]     = thread[0];
    word[24:22]  = flags;
    return word;
  endfunction

  function automatic bit [15:0] result_word(bit [1:0] kind, int thread, int value);
    bit [15:0] word;
    word         = '0;
    word[15:14]  = kind;
    word[13:12]  = 2'(thread);
    word[3:0]    = 4'(value);
    return word;
  endfunction

  function automatic string describe_command(bit [31:0] word);
    string mode_name;
    case (word[31:30])
      MODE_ADAPTIVE: mode_name = "adaptive";
      MODE_FIXED:    mode_name = "fixed";
      MODE_LITERAL:  mode_name = "literal";
      default:       mode_name = "context";
    endcase
    if (word[31:30] == MODE_CONTEXT)
      return $sformatf("%s flags %03b (%08h)", mode_name, word[24:22], word);
    if (word[31:30] == MODE_LITERAL)
      return $sformatf("%s (%08h)", mode_name, word);
    return $sformatf("%s row %0d slot %0d size %0d (%08h)", mode_name, word[21:12], word[24:22], int'(word[28:25]) + 1, word);
  endfunction

  function automatic string describe_result(bit [15:0] word);
    case (word[15:14])
      KIND_SYMBOL:  return $sformatf("symbol %0d thread %0d (%04h)", word[3:0], word[13:12], word);
      KIND_CONTEXT: return $sformatf("context complete flags %03b thread %0d (%04h)", word[2:0], word[13:12], word);
      KIND_ERROR:   return $sformatf("error %0d thread %0d (%04h)", word[3:0], word[13:12], word);
      default:      return $sformatf("kind 3 (%04h)", word);
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // The stimulus uses its own generator so that a run repeats exactly on
  // every simulator and netlist, whatever they do to $urandom.
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E3779B97F4A7C15 ^ (seed * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    function int between(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Packed row layout
  // --------------------------------------------------------------------------
  function automatic int unsigned probability_field(row_t row, int field);
    return int'(row[15*field +: 15]);
  endfunction

  function automatic int unsigned count_field(row_t row, int slot);
    return int'(row[225 + 6*slot +: 6]);
  endfunction

  function automatic int slot_count(int size);
    int slots;
    slots = 15 / (size - 1);
    return (slots > 5) ? 5 : slots;
  endfunction

  function automatic bit slot_valid(int size, int slot);
    return (slot <= 4) && (slot * (size - 1) + size - 1 <= 15);
  endfunction

  // Every set uses one row layout, as AV1's context tables do, so a row keeps
  // its alphabet size in every stream and every restored set.
  function automatic int row_size(int row);
    int unsigned mixed;
    mixed = (32'(row) * 32'd2654435761) >> 7;
    mixed = mixed % 100;
    if (mixed < 38) return 2;
    if (mixed < 48) return 3;
    if (mixed < 62) return 4;
    if (mixed < 67) return 5;
    if (mixed < 70) return 6;
    if (mixed < 79) return 8;
    if (mixed < 82) return 10;
    if (mixed < 84) return 11;
    if (mixed < 90) return 13;
    return 16;
  endfunction

  // --------------------------------------------------------------------------
  // AV1 symbol arithmetic
  // --------------------------------------------------------------------------
  function automatic int unsigned scaled_point(int unsigned range, int unsigned probability, int size, int index);
    return ((((range >> 8) * (probability >> 6)) >> 1) + 4 * (size - index - 1));
  endfunction

  function automatic int floor_log2(int unsigned value);
    int result;
    result = -1;
    while (value != 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  typedef int unsigned probabilities_t [16];

  function automatic probabilities_t row_probabilities(row_t row, int size, int slot);
    probabilities_t probability;
    for (int i = 0; i < 16; i++)
      probability[i] = 0;
    for (int i = 0; i < size - 1; i++)
      probability[i] = probability_field(row, slot * (size - 1) + i);
    return probability;
  endfunction

  function automatic probabilities_t literal_probabilities();
    probabilities_t probability;
    for (int i = 0; i < 16; i++)
      probability[i] = 0;
    probability[0] = 16384;
    return probability;
  endfunction

  function automatic row_t adapt_row(row_t row, int size, int slot, int symbol);
    int unsigned count;
    int          rate;
    int          field;
    int unsigned probability;
    count = count_field(row, slot);
    rate  = 3 + (count > 15) + (count > 31) + ((size > 3) ? 2 : 1);
    for (int i = 0; i < size - 1; i++) begin
      field       = slot * (size - 1) + i;
      probability = probability_field(row, field);
      if (i < symbol)
        probability = probability + ((PROBABILITY_ONE - probability) >> rate);
      else
        probability = probability - (probability >> rate);
      row[15*field +: 15] = 15'(probability);
    end
    if (count < 32)
      row[225 + 6*slot +: 6] = 6'(count + 1);
    return row;
  endfunction

  // --------------------------------------------------------------------------
  // Context set
  // --------------------------------------------------------------------------
  class context_set;
    row_t rows [SET_ROWS];

    function context_set copy();
      context_set duplicate;
      duplicate      = new();
      duplicate.rows = rows;
      return duplicate;
    endfunction

    // Distributions range from flat to strongly skewed, counts from fresh to
    // saturated, and unused fields carry noise that must survive adaptation.
    function void fill(random_source random);
      int          size;
      int          slots;
      int unsigned points [15];
      int unsigned value;
      int          skew;
      row_t        row;
      for (int r = 0; r < SET_ROWS; r++) begin
        size  = row_size(r);
        slots = slot_count(size);
        for (int k = 0; k < 4; k++)
          row[64*k +: 64] = random.next();
        row[255] = 1'b0;
        for (int s = 0; s < slots; s++) begin
          skew = random.below(4);
          for (int i = 0; i < size - 1; i++) begin
            value = 1 + random.below(32767);
            if (skew == 1)
              value = 32767 - (value >> 4);
            else if (skew == 2)
              value = value >> 5;
            points[i] = (value == 0) ? 1 : value;
          end
          for (int i = 0; i < size - 1; i++)
            for (int j = i + 1; j < size - 1; j++)
              if (points[j] > points[i]) begin
                value     = points[i];
                points[i] = points[j];
                points[j] = value;
              end
          for (int i = 0; i < size - 1; i++)
            row[15*(s*(size-1)+i) +: 15] = 15'(points[i]);
          // A count above 32 is legal and adapts at the slowest rate
          case (random.below(5))
            0:       row[225 + 6*s +: 6] = 6'd0;
            1:       row[225 + 6*s +: 6] = 6'd32;
            2:       row[225 + 6*s +: 6] = random.chance(10) ? 6'(random.between(33, 63)) : 6'd31;
            default: row[225 + 6*s +: 6] = 6'(random.below(33));
          endcase
        end
        rows[r] = row;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Arithmetic encoder
  // --------------------------------------------------------------------------
  // The encoder keeps the low end of the interval at the decoder's scale and
  // emits bytes with carry propagation, in the manner of the AV1 reference
  // encoder.  position counts the bits that the decoder has taken in.
  class range_encoder;
    bit [63:0]    low;
    int unsigned  range;
    int           pending;
    int unsigned  position;
    byte unsigned data [$];

    function new();
      low      = 0;
      range    = PROBABILITY_ONE;
      pending  = 15;
      position = 15;
    endfunction

    function void propagate_carry();
      int i;
      i = data.size() - 1;
      while (i >= 0) begin
        data[i] = data[i] + 1;
        if (data[i] != 0)
          return;
        i--;
      end
      $fatal(1, "encoder carry out of the tile");
    endfunction

    function void encode(int size, int symbol, probabilities_t probability);
      int unsigned upper;
      int unsigned lower;
      int          shift;
      upper = (symbol == 0) ? range : scaled_point(range, probability[symbol-1], size, symbol - 1);
      lower = scaled_point(range, probability[symbol], size, symbol);
      if (symbol == size - 1)
        lower = 0;
      if (upper <= lower)
        $fatal(1, "encoder given an empty interval: size %0d symbol %0d", size, symbol);
      low   = low + range - upper;
      range = upper - lower;
      if ((low >> pending) != 0) begin
        propagate_carry();
        low = low - (64'd1 << pending);
      end
      shift    = 15 - floor_log2(range);
      range    = range << shift;
      low      = low << shift;
      pending  = pending + shift;
      position = position + shift;
      while (pending >= 24) begin
        data.push_back(8'(low >> (pending - 8)));
        low     = low & ((64'd1 << (pending - 8)) - 1);
        pending = pending - 8;
      end
    endfunction

    // The flush picks the shortest code point in the final interval whose
    // last byte is odd, so a tile ends on a nonzero byte and the decoder reads
    // up to 14 zero bits past it.
    function void finish();
      int        tail;
      bit [63:0] point;
      tail  = pending % 8;
      point = (low + (64'd1 << tail) - 1) >> tail;
      if (point[0] == 1'b0)
        point = point + 1;
      point = point << tail;
      if (point >= low + range)
        $fatal(1, "encoder flush left the interval");
      if ((point >> pending) != 0) begin
        propagate_carry();
        point = point - (64'd1 << pending);
      end
      for (int j = 1; j <= (pending - tail) / 8; j++)
        data.push_back(8'(point >> (pending - 8*j)));
    endfunction

    function int unsigned finished_length();
      return data.size() + (pending - pending % 8) / 8;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Commands, beats and per-thread streams
  // --------------------------------------------------------------------------
  typedef struct {
    bit [31:0] word;
    bit [15:0] expected;
    bit        wait_idle;
    int        delay;
    int        probe;
    int        parity;
    int        gate;
    int        tile;
    longint    planned_edge;
  } command_t;

  typedef struct {
    bit [63:0] data;
    bit        last;
  } beat_t;

  typedef struct {
    int adaptive_percent;
    int fixed_percent;
    int literal_percent;
    int reuse_percent;
    int hot_percent;
    int hot_rows;
  } mix_t;

  class thread_stream;
    int            thread;
    random_source  random;
    context_set    model;
    range_encoder  encoder;
    bit            running;
    int            tiles_started;
    bit            trim_to_beats;
    command_t      commands [$];
    beat_t         beats [$];
    context_set    restores [$];
    context_set    saves [$];
    int            recent_rows [$];
    int            hot [$];
    int            symbols;

    function new(int thread_index, longint unsigned seed);
      thread  = thread_index;
      random  = new(seed * 7 + thread_index + 1);
      model   = new();
      running = 0;
      symbols = 0;
      for (int i = 0; i < 64; i++)
        hot.push_back(random.below(COMMAND_ROWS));
    endfunction

    function void push(bit [31:0] word, bit [15:0] expected);
      command_t command;
      command.word         = word;
      command.expected     = expected;
      command.wait_idle    = 0;
      command.delay        = 0;
      command.probe        = -1;
      command.parity       = -1;
      command.gate         = -1;
      command.tile         = tiles_started;
      command.planned_edge = -1;
      commands.push_back(command);
    endfunction

    function void remember(int row);
      recent_rows.push_front(row);
      if (recent_rows.size() > 8)
        void'(recent_rows.pop_back());
    endfunction

    // Tile bytes go out as whole beats, byte 0 in the low byte, and the last
    // beat is padded with zeros unless the tile fills it.
    function void close_tile();
      int          length;
      bit [63:0]   data;
      beat_t       beat;
      encoder.finish();
      length = encoder.data.size();
      for (int b = 0; b < (length + 7) / 8; b++) begin
        data = '0;
        for (int k = 0; k < 8; k++)
          if (8*b + k < length)
            data[8*k +: 8] = encoder.data[8*b + k];
        beat.data = data;
        beat.last = (b == (length + 7) / 8 - 1);
        beats.push_back(beat);
      end
      encoder = null;
    endfunction

    // A tile to be trimmed to whole beats is extended by literal bits until
    // its shortest flush ends exactly on a beat boundary.
    function void switch_context(bit [2:0] flags, context_set restore_set);
      if (flags[2] && encoder != null && trim_to_beats)
        while (encoder.finished_length() % 8 != 0)
          literal(random.below(2));
      push(context_word(thread, flags), result_word(KIND_CONTEXT, thread, flags));
      if (flags[0])
        saves.push_back(model.copy());
      if (flags[1]) begin
        restores.push_back(restore_set.copy());
        model = restore_set.copy();
      end
      if (flags[2]) begin
        if (encoder != null)
          close_tile();
        encoder = new();
        running = 1;
        tiles_started++;
      end
      recent_rows.delete();
    endfunction

    function void finish();
      if (encoder != null)
        close_tile();
    endfunction

    function void symbol(bit [1:0] mode, int row, int slot, int value);
      int size;
      size = row_size(row);
      encoder.encode(size, value, row_probabilities(model.rows[row], size, slot));
      if (mode == MODE_ADAPTIVE)
        model.rows[row] = adapt_row(model.rows[row], size, slot, value);
      push(symbol_word(mode, thread, size, slot, row), result_word(KIND_SYMBOL, thread, value));
      remember(row);
      symbols++;
    endfunction

    function void literal(int value);
      encoder.encode(2, value, literal_probabilities());
      push(symbol_word(MODE_LITERAL, thread, 2, 0, 0), result_word(KIND_SYMBOL, thread, value));
      remember(-1);
      symbols++;
    endfunction

    function void error(bit [31:0] word, int code);
      push(word, result_word(KIND_ERROR, thread, code));
      remember(-1);
    endfunction

    // Draw a symbol from the CDF itself, so the bit rate is that of the stream
    function int draw(int row, int slot);
      int             size;
      probabilities_t probability;
      int unsigned    point;
      size        = row_size(row);
      probability = row_probabilities(model.rows[row], size, slot);
      point       = random.below(PROBABILITY_ONE);
      for (int i = 0; i < size - 1; i++)
        if (point < PROBABILITY_ONE - probability[i])
          return i;
      return size - 1;
    endfunction

    function int pick_row(mix_t mix);
      int distance;
      if (random.chance(mix.reuse_percent) && recent_rows.size() > 0) begin
        distance = random.below(5);
        if (distance < recent_rows.size() && recent_rows[distance] >= 0)
          return recent_rows[distance];
      end
      if (random.chance(mix.hot_percent))
        return hot[random.below(mix.hot_rows)];
      return random.below(COMMAND_ROWS);
    endfunction

    function void random_symbol(mix_t mix);
      int choice;
      int row;
      int slot;
      choice = random.below(mix.adaptive_percent + mix.fixed_percent + mix.literal_percent);
      if (choice >= mix.adaptive_percent + mix.fixed_percent) begin
        literal(random.below(2));
        return;
      end
      row  = pick_row(mix);
      slot = random.below(slot_count(row_size(row)));
      symbol((choice < mix.adaptive_percent) ? MODE_ADAPTIVE : MODE_FIXED, row, slot, draw(row, slot));
    endfunction
  endclass

endpackage
