`timescale 1ns/1ps
// Reference model of Nacalar-CIC at its pins
package nacalar_model_pkg;

  localparam int PORTS = 8;
  localparam int SEGMENTS = 4;
  localparam int CANDIDATES = 32;
  localparam int SELECTED = 12;
  localparam int BLOCK_CROSSINGS = 8;
  localparam int FIFO_DEPTH = 256;
  localparam int BUFFER_DEPTH = 256;
  localparam int COUNTER_MAX = 65535;
  localparam int TAG_RANGE = 4096;
  localparam logic [15:0] IDLE_WORD = 16'hFFF8;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1C_0001;

  // register map
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_WIDTH_LIMIT = 8'h01;
  localparam logic [7:0] ADDRESS_REGION = 8'h02;
  localparam logic [7:0] ADDRESS_BUSY = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMING = 8'h18;
  localparam logic [7:0] ADDRESS_WIDE_DROP = 8'h20;
  localparam logic [7:0] ADDRESS_CANDIDATE_LOSS = 8'h21;
  localparam logic [7:0] ADDRESS_TRUNCATED = 8'h22;
  localparam logic [7:0] ADDRESS_OUTPUT_ABORT = 8'h23;

  localparam logic [15:0] CONTROL_RESET = 16'h00FF;
  localparam logic [15:0] WIDTH_LIMIT_RESET = 16'h0010;
  localparam logic [15:0] REGION_RESET = 16'h0007;
  localparam int CONTROL_BEAT_PHASE = 8;
  localparam int CONTROL_INPUT_SOFT_RESET = 9;
  localparam int CONTROL_CORE_SOFT_RESET = 10;
  localparam int CONTROL_COUNTER_CLEAR = 11;

  // counter numbers, in register order from 0x10
  localparam int COUNTER_BUSY = 0;
  localparam int COUNTER_FRAMING = 8;
  localparam int COUNTER_WIDE_DROP = 16;
  localparam int COUNTER_CANDIDATE_LOSS = 17;
  localparam int COUNTER_TRUNCATED = 18;
  localparam int COUNTER_OUTPUT_ABORT = 19;
  localparam int COUNTERS = 20;

  // TAP instructions
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_TEST_MODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_BIST_CTRL = 4'b0011;
  localparam logic [3:0] INSTRUCTION_BIST_STATUS = 4'b0100;
  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;

  typedef enum int {RESET_CHIP, RESET_INPUT, RESET_CORE, RESET_TAP, RESET_MODE} reset_kind_e;

  typedef struct {
    logic [15:0] control;
    logic [15:0] width_limit;
    logic [15:0] region [SEGMENTS];
  } config_t;

  typedef struct {
    bit valid;
    int centre;
    int width;
  } cluster_t;

  typedef struct {
    cluster_t bottom [SEGMENTS];
    cluster_t top [SEGMENTS];
    int wide_drop;
  } boundary_t;

  typedef struct {
    bit valid;
    int bend;
    logic [15:0] word;
  } stub_t;

  typedef struct {
    stub_t stub [SEGMENTS];
    int wide_drop;
  } crossing_result_t;

  typedef struct {
    int block_number;
    int candidates;
    int lost;
    int count;
    bit truncated;
    int candidate_loss;
    logic [15:0] words [$];
  } block_result_t;

  // configuration fields
  function automatic config_t reset_config();
    config_t result;
    result.control = CONTROL_RESET;
    result.width_limit = WIDTH_LIMIT_RESET;
    for (int s = 0; s < SEGMENTS; s++)
      result.region[s] = REGION_RESET;
    return result;
  endfunction

  function automatic logic [7:0] port_enable_of(config_t configuration);
    return configuration.control[7:0];
  endfunction

  function automatic int offset_of(config_t configuration, int segment);
    logic signed [7:0] offset;
    offset = configuration.region[segment][15:8];
    return int'(offset);
  endfunction

  function automatic int window_of(config_t configuration, int segment);
    return int'(configuration.region[segment][2:0]);
  endfunction

  function automatic int width_limit_of(config_t configuration);
    return int'(configuration.width_limit[4:0]);
  endfunction

  function automatic logic [15:0] region_value(int offset, int window);
    logic [7:0] offset_bits;
    offset_bits = 8'(offset);
    return {offset_bits, 5'b0, 3'(window)};
  endfunction

  function automatic bit configs_equal(config_t left, config_t right);
    if (left.control != right.control || left.width_limit != right.width_limit)
      return 0;
    for (int s = 0; s < SEGMENTS; s++)
      if (left.region[s] != right.region[s])
        return 0;
    return 1;
  endfunction

  // front-end words
  function automatic logic [11:0] cluster_word(int address, int width);
    return {1'b1, 8'(address), 3'(width)};
  endfunction

  function automatic logic [11:0] strips_word(int first, int last);
    return cluster_word(first + last, last - first);
  endfunction

  function automatic bit is_framing_error(logic [11:0] word);
    return !word[11] && word[10:0] != 0;
  endfunction

  function automatic logic [11:0] masked_word(logic [11:0] word, logic [7:0] enable, int port);
    return enable[port] ? word : 12'h000;
  endfunction

  function automatic int segment_of(int centre);
    return centre / 256;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // boundary merge of one sensor, chips 0 to 3 of it
  function automatic void merge_sensor(input logic [11:0] words [4], output cluster_t slot [4]);
    bit valid [4];
    int address [4];
    int width [4];
    for (int chip = 0; chip < 4; chip++) begin
      valid[chip] = words[chip][11];
      address[chip] = int'(words[chip][10:3]);
      width[chip] = int'(words[chip][2:0]);
      slot[chip].valid = valid[chip];
      slot[chip].centre = 256 * chip + address[chip];
      slot[chip].width = width[chip] + 1;
    end

    for (int chip = 0; chip < 3; chip++) begin
      int low;
      int high;
      cluster_t merged;
      if (!(valid[chip] && valid[chip + 1]))
        continue;
      if (!(address[chip] + width[chip] >= 254 && address[chip + 1] <= width[chip + 1]))
        continue;
      low = 256 * chip + address[chip] - width[chip];
      high = 256 * (chip + 1) + address[chip + 1] + width[chip + 1];
      merged.valid = 1;
      merged.centre = (low + high) / 2;
      merged.width = (high - low) / 2 + 1;
      slot[chip].valid = 0;
      slot[chip + 1].valid = 0;
      slot[segment_of(merged.centre)] = merged;
    end
  endfunction

  // port mask, merge and width limit
  function automatic boundary_t boundary(logic [11:0] words [PORTS], config_t configuration);
    boundary_t result;
    logic [11:0] bottom_words [4];
    logic [11:0] top_words [4];
    logic [7:0] enable;
    int limit;
    enable = port_enable_of(configuration);
    limit = width_limit_of(configuration);
    for (int chip = 0; chip < 4; chip++) begin
      bottom_words[chip] = masked_word(words[chip], enable, chip);
      top_words[chip] = masked_word(words[chip + 4], enable, chip + 4);
    end
    merge_sensor(bottom_words, result.bottom);
    merge_sensor(top_words, result.top);

    result.wide_drop = 0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (result.bottom[s].valid && result.bottom[s].width > limit) begin
        result.bottom[s].valid = 0;
        result.wide_drop++;
      end
      if (result.top[s].valid && result.top[s].width > limit) begin
        result.top[s].valid = 0;
        result.wide_drop++;
      end
    end
    return result;
  endfunction

  // correlator of one segment
  function automatic stub_t correlate(boundary_t clusters, int segment, int crossing, config_t configuration);
    stub_t result;
    int offset;
    int window;
    int best_segment;
    offset = offset_of(configuration, segment);
    window = window_of(configuration, segment);
    result.valid = 0;
    result.bend = 0;
    result.word = 16'h0000;
    best_segment = -1;
    if (!clusters.bottom[segment].valid)
      return result;

    for (int top = segment - 1; top <= segment + 1; top++) begin
      int bend;
      bit better;
      if (top < 0 || top >= SEGMENTS || !clusters.top[top].valid)
        continue;
      bend = clusters.top[top].centre - clusters.bottom[segment].centre - offset;
      if (absolute(bend) > window)
        continue;
      if (!result.valid)
        better = 1;
      else if (absolute(bend) != absolute(result.bend))
        better = absolute(bend) < absolute(result.bend);
      else if (top != best_segment)
        better = top < best_segment;
      else
        better = bend < result.bend;
      if (better) begin
        result.valid = 1;
        result.bend = bend;
        best_segment = top;
      end
    end

    if (result.valid)
      result.word = {3'(crossing), 9'(clusters.bottom[segment].centre / 2), 4'(result.bend)};
    return result;
  endfunction

  function automatic crossing_result_t process_crossing(int tag, logic [11:0] words [PORTS], config_t configuration);
    crossing_result_t result;
    boundary_t clusters;
    clusters = boundary(words, configuration);
    result.wide_drop = clusters.wide_drop;
    for (int s = 0; s < SEGMENTS; s++)
      result.stub[s] = correlate(clusters, s, tag % BLOCK_CROSSINGS, configuration);
    return result;
  endfunction

  function automatic logic [15:0] header_word(int block_number, bit truncated, int count);
    return {7'(block_number), truncated, 4'(count), 4'b1000};
  endfunction

  function automatic bit is_marker(logic [15:0] word);
    return word[3:0] == 4'b1000;
  endfunction

  // candidate slots and selection of one block
  class block_model;
    int block_number;
    int crossings;
    int lost;
    stub_t slot [$];

    function new(int number);
      block_number = number % 128;
      crossings = 0;
      lost = 0;
    endfunction

    function void add(crossing_result_t crossing);
      crossings++;
      for (int s = 0; s < SEGMENTS; s++) begin
        if (!crossing.stub[s].valid)
          continue;
        if (slot.size() < CANDIDATES)
          slot.push_back(crossing.stub[s]);
        else
          lost++;
      end
    endfunction

    function block_result_t finish();
      block_result_t result;
      int order [$];
      result.block_number = block_number;
      result.candidates = slot.size();
      result.lost = lost;

      // stable insertion by magnitude of bend
      foreach (slot[i]) begin
        int place;
        place = order.size();
        while (place > 0 && absolute(slot[order[place - 1]].bend) > absolute(slot[i].bend))
          place--;
        order.insert(place, i);
      end

      result.count = result.candidates < SELECTED ? result.candidates : SELECTED;
      result.truncated = result.candidates > SELECTED || lost > 0;
      result.candidate_loss = lost + (result.candidates > SELECTED ? result.candidates - SELECTED : 0);
      result.words.push_back(header_word(block_number, result.truncated, result.count));
      for (int i = 0; i < result.count; i++)
        result.words.push_back(slot[order[i]].word);
      return result;
    endfunction
  endclass

  // whole block in from eight crossings
  function automatic block_result_t process_block(int first_tag, logic [11:0] words [BLOCK_CROSSINGS][PORTS],
                                                  config_t configuration, output int wide_drop);
    block_model block;
    block = new(first_tag / BLOCK_CROSSINGS);
    wide_drop = 0;
    for (int c = 0; c < BLOCK_CROSSINGS; c++) begin
      crossing_result_t crossing;
      crossing = process_crossing(first_tag + c, words[c], configuration);
      wide_drop += crossing.wide_drop;
      block.add(crossing);
    end
    return block.finish();
  endfunction

  function automatic int saturate(longint value);
    return value > COUNTER_MAX ? COUNTER_MAX : int'(value);
  endfunction

  // FIFO admission, one decision per block for all eight ports
  function automatic bit fifo_admits_block(int occupancy);
    return occupancy + BLOCK_CROSSINGS <= FIFO_DEPTH;
  endfunction

  // output buffer admission of a header and its stubs
  function automatic bit buffer_admits_block(int occupancy, int words);
    return occupancy + words <= BUFFER_DEPTH;
  endfunction

  // ring registers and counters
  class register_model;
    config_t configuration;
    int counter [COUNTERS];

    function new();
      reset(RESET_CHIP);
    endfunction

    function bit owns(logic [7:0] address);
      return address <= 8'h05 || (address >= ADDRESS_BUSY && address <= ADDRESS_OUTPUT_ABORT);
    endfunction

    function bit writable(logic [7:0] address);
      return address <= 8'h05;
    endfunction

    function int counter_of(logic [7:0] address);
      return int'(address) - int'(ADDRESS_BUSY);
    endfunction

    function logic [15:0] read(logic [7:0] address);
      if (address == ADDRESS_CONTROL)
        return configuration.control;
      if (address == ADDRESS_WIDTH_LIMIT)
        return configuration.width_limit;
      if (address >= ADDRESS_REGION && address <= 8'h05)
        return configuration.region[address - ADDRESS_REGION];
      if (owns(address))
        return 16'(counter[counter_of(address)]);
      return 16'h0000;
    endfunction

    function void write(logic [7:0] address, logic [15:0] data);
      if (address == ADDRESS_CONTROL) begin
        configuration.control = data & 16'h0FFF;
        if (data[CONTROL_COUNTER_CLEAR])
          foreach (counter[i])
            counter[i] = 0;
        if (data[CONTROL_INPUT_SOFT_RESET])
          reset(RESET_INPUT);
        if (data[CONTROL_CORE_SOFT_RESET])
          reset(RESET_CORE);
      end else if (address == ADDRESS_WIDTH_LIMIT) begin
        configuration.width_limit = data & 16'h001F;
      end else if (address >= ADDRESS_REGION && address <= 8'h05) begin
        configuration.region[address - ADDRESS_REGION] = data & 16'hFF07;
      end
    endfunction

    function bit input_running();
      return !configuration.control[CONTROL_INPUT_SOFT_RESET];
    endfunction

    function bit core_running();
      return !configuration.control[CONTROL_CORE_SOFT_RESET];
    endfunction

    // an event that its domain counts; held at zero by the clear bit and while the domain is held
    function void count(int number, int amount);
      bit running;
      running = number < COUNTER_WIDE_DROP ? input_running() : core_running();
      if (configuration.control[CONTROL_COUNTER_CLEAR] || !running)
        return;
      counter[number] = saturate(longint'(counter[number]) + amount);
    endfunction

    function void reset(reset_kind_e kind);
      case (kind)
        RESET_CHIP, RESET_MODE: begin
          configuration = reset_config();
          foreach (counter[i])
            counter[i] = 0;
        end
        RESET_INPUT:
          for (int i = COUNTER_BUSY; i < COUNTER_WIDE_DROP; i++)
            counter[i] = 0;
        RESET_CORE:
          for (int i = COUNTER_WIDE_DROP; i < COUNTERS; i++)
            counter[i] = 0;
        default: ;
      endcase
    endfunction
  endclass

  // occupancy of the input FIFOs, in crossings
  class fifo_model;
    int occupancy;
    logic [7:0] enable;

    function new();
      flush();
      enable = 8'hFF;
    endfunction

    function void flush();
      occupancy = 0;
    endfunction

    // one decision at the first crossing of a block; counts busy violations on a drop
    function bit block_start(register_model registers);
      if (fifo_admits_block(occupancy)) begin
        occupancy += BLOCK_CROSSINGS;
        return 1;
      end
      for (int port = 0; port < PORTS; port++)
        if (enable[port])
          registers.count(COUNTER_BUSY + port, BLOCK_CROSSINGS);
      return 0;
    endfunction

    function void read();
      if (occupancy > 0)
        occupancy--;
    endfunction
  endclass

  // occupancy of the output buffer, in words
  class buffer_model;
    int occupancy;

    function new();
      flush();
    endfunction

    function void flush();
      occupancy = 0;
    endfunction

    function bit block_in(block_result_t block, register_model registers);
      if (!buffer_admits_block(occupancy, block.words.size())) begin
        registers.count(COUNTER_OUTPUT_ABORT, 1);
        return 0;
      end
      occupancy += block.words.size();
      if (block.truncated)
        registers.count(COUNTER_TRUNCATED, 1);
      return 1;
    endfunction

    function void read();
      if (occupancy > 0)
        occupancy--;
    endfunction
  endclass

  // TAP after IEEE 1149.1, with tdo changing after the rising edge
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  class tap_model;
    tap_state_e state;
    logic [3:0] instruction;
    logic [3:0] instruction_shift;
    logic [31:0] data_shift;
    logic [31:0] data_care;
    int data_length;
    bit test_mode;
    bit bist_mode;
    bit bist_start;
    // what Capture-DR takes for the registers that the model cannot know
    logic bist_busy;
    bit bist_busy_known;

    function new();
      reset();
      bist_busy = 0;
      bist_busy_known = 0;
    endfunction

    function void reset();
      state = TEST_LOGIC_RESET;
      instruction = INSTRUCTION_IDCODE;
      test_mode = 0;
      bist_mode = 0;
      bist_start = 0;
      data_shift = 0;
      data_care = 0;
      data_length = 1;
      instruction_shift = 0;
    endfunction

    function int length_of(logic [3:0] code);
      case (code)
        INSTRUCTION_IDCODE: return 32;
        INSTRUCTION_TEST_MODE: return 2;
        INSTRUCTION_BIST_CTRL: return 1;
        INSTRUCTION_BIST_STATUS: return 16;
        default: return 1;
      endcase
    endfunction

    function void capture();
      data_length = length_of(instruction);
      data_care = 32'hFFFF_FFFF;
      case (instruction)
        INSTRUCTION_IDCODE: data_shift = IDCODE_VALUE;
        INSTRUCTION_TEST_MODE: data_shift = {30'b0, bist_mode, test_mode};
        INSTRUCTION_BIST_CTRL: begin
          data_shift = {31'b0, bist_busy};
          data_care = bist_busy_known ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
        end
        INSTRUCTION_BIST_STATUS: begin
          data_shift = 0;
          data_care = 32'hFFFF_0000;
        end
        default: data_shift = 0;
      endcase
    endfunction

    function void shift(bit tdi);
      data_shift = data_shift >> 1;
      data_care = data_care >> 1;
      data_shift[data_length - 1] = tdi;
      data_care[data_length - 1] = 1;
    endfunction

    function void update();
      case (instruction)
        INSTRUCTION_TEST_MODE: begin
          test_mode = data_shift[0];
          bist_mode = data_shift[1];
        end
        INSTRUCTION_BIST_CTRL: bist_start = data_shift[0];
        default: ;
      endcase
    endfunction

    function tap_state_e next(tap_state_e from, bit tms);
      case (from)
        TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR: return tms ? SELECT_DR : RUN_TEST_IDLE;
        default: return TEST_LOGIC_RESET;
      endcase
    endfunction

    // one rising edge of TCK
    function void clock(bit tms, bit tdi);
      bist_start = 0;
      case (state)
        CAPTURE_DR: capture();
        SHIFT_DR: shift(tdi);
        CAPTURE_IR: instruction_shift = 4'b0001;
        SHIFT_IR: instruction_shift = {tdi, instruction_shift[3:1]};
        default: ;
      endcase
      state = next(state, tms);
      if (state == UPDATE_IR)
        instruction = instruction_shift;
      if (state == UPDATE_DR)
        update();
      if (state == TEST_LOGIC_RESET) begin
        instruction = INSTRUCTION_IDCODE;
        test_mode = 0;
        bist_mode = 0;
      end
    endfunction

    // tdo after the rising edge, and whether the model knows it
    function bit tdo();
      if (state == SHIFT_DR)
        return data_shift[0];
      if (state == SHIFT_IR)
        return instruction_shift[0];
      return 0;
    endfunction

    function bit tdo_known();
      return state != SHIFT_DR || data_care[0];
    endfunction
  endclass

endpackage
