`timescale 1ns/1ps
// Self-checking testbench of nacalar_cic against nacalar_model_pkg, at the pins and the SRAM models
module nacalar_tb;
  import nacalar_model_pkg::*;
  import nacalar_tb_pkg::*;

  localparam real FE_PERIOD = 12.5;
  localparam real FE_OFFSET = 1.3;
  localparam real RING_PERIOD = 100.0;
  localparam real RING_OFFSET = 41.1;
  localparam real SNAPSHOT_LAG = 2150.0;
  localparam real HANDSHAKE = 2050.0;
  localparam int INPUT = 0;
  localparam int CORE = 1;
  localparam int RUN = 0;
  localparam int UNCERTAIN = 1;
  localparam int HELD = 2;
  localparam realtime NEVER = 1.0e15;

  // pins
  logic fe_clk = 0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic [5:0] fe_data [PORTS];
  logic ring_din = 0;
  logic tms = 1;
  logic tdi = 0;
  wire [15:0] out_data;
  wire out_clk;
  wire ring_dout;
  wire tdo;

  nacalar_cic dut (
    .fe_clk(fe_clk),
    .fe1_data(fe_data[0]),
    .fe2_data(fe_data[1]),
    .fe3_data(fe_data[2]),
    .fe4_data(fe_data[3]),
    .fe5_data(fe_data[4]),
    .fe6_data(fe_data[5]),
    .fe7_data(fe_data[6]),
    .fe8_data(fe_data[7]),
    .out_data(out_data),
    .out_clk(out_clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // run control
  string test_name = "workload";
  real core_period = 7.5;
  int seed = 1;
  int errors = 0;
  string first_error = "";
  bit finishing = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (first_error == "")
      first_error = text;
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks
  bit core_enable = 1;
  bit fe_enable = 1;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = core_enable;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #(FE_OFFSET);
    forever begin
      fe_clk = fe_enable;
      #(FE_PERIOD / 2.0);
      fe_clk = 0;
      #(FE_PERIOD / 2.0);
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // reference state
  register_model registers = new();
  tap_model tap = new();
  counter_expectation counters [COUNTERS];

  // configuration versions as written on the ring; the domain takes each one within HANDSHAKE
  logic [15:0] control_version [$];
  realtime control_time [$];
  bit control_immediate [$];
  config_t core_version [$];
  realtime core_time [$];
  bit core_immediate [$];

  function automatic void push_control(logic [15:0] value, realtime at, bit immediate);
    control_version.push_back(value);
    control_time.push_back(at);
    control_immediate.push_back(immediate);
  endfunction

  function automatic void push_core(config_t value, realtime at, bit immediate);
    value.control = CONTROL_RESET;
    core_version.push_back(value);
    core_time.push_back(at);
    core_immediate.push_back(immediate);
  endfunction

  // lowest and highest version that a domain may use at a time
  function automatic void control_versions_at(realtime at, output int lowest, output int highest);
    highest = 0;
    foreach (control_time[v])
      if (control_time[v] <= at + 1.0)
        highest = v;
    lowest = highest;
    while (lowest > 0 && !control_immediate[lowest] && at < control_time[lowest] + HANDSHAKE)
      lowest--;
  endfunction

  function automatic void core_versions_at(realtime at, output int lowest, output int highest);
    highest = 0;
    foreach (core_time[v])
      if (core_time[v] <= at + 1.0)
        highest = v;
    lowest = highest;
    while (lowest > 0 && !core_immediate[lowest] && at < core_time[lowest] + HANDSHAKE)
      lowest--;
  endfunction

  // ------------------------------------------------------------------
  // domain holds: soft resets, rst_n and test or BIST mode
  typedef struct {
    realtime assert_low;
    realtime assert_high;
    realtime release_low;
    realtime release_high;
  } hold_t;

  hold_t holds [2][$];
  bit mode_active = 0;
  bit mode_exit_pending = 0;
  realtime mode_exit_update = 0;
  bit await_quiet = 0;
  realtime quiet_from = 0;
  realtime last_skipped = 0;
  realtime link_quiet_until = 0;

  function automatic int domain_state(int domain, realtime at);
    foreach (holds[domain][i]) begin
      if (at >= holds[domain][i].assert_low && at <= holds[domain][i].assert_high)
        return UNCERTAIN;
      if (at > holds[domain][i].assert_high && at < holds[domain][i].release_low)
        return HELD;
      if (at >= holds[domain][i].release_low && at <= holds[domain][i].release_high)
        return UNCERTAIN;
    end
    return RUN;
  endfunction

  function automatic bit output_reset_pending(realtime at);
    foreach (holds[CORE][i])
      if (at > holds[CORE][i].assert_high && at <= holds[CORE][i].assert_high + 3.0 * 2.0 * core_period + 1.0)
        return 1;
    return 0;
  endfunction

  function automatic bit domain_held(int domain);
    int last;
    last = holds[domain].size() - 1;
    return last >= 0 && holds[domain][last].release_low >= NEVER;
  endfunction

  // ------------------------------------------------------------------
  // front-end chips
  typedef enum int {TRAFFIC_EMPTY, TRAFFIC_FULL, TRAFFIC_RANDOM, TRAFFIC_CALIBRATION, TRAFFIC_NO_EDGES} traffic_e;
  traffic_e traffic = TRAFFIC_EMPTY;
  logic [7:0] framing_ports = 0;
  int framing_percent = 0;
  int burst_port = -1;
  int burst_left = 0;
  int fe_parity = 0;
  logic [95:0] current_crossing = 0;
  logic [95:0] directed [int];
  realtime fe_edge_time [$];
  logic [47:0] beats [$];

  // chip framing: beat 0 of absolute tag t is sampled at fe edge frame_base + 2 t
  bit mapping_known = 0;
  int frame_base = 0;
  realtime learn_after = NEVER;
  int tag_base = 0;
  bit tag_restart = 1;
  int last_tag = 0;

  function automatic int parity(int value);
    return ((value % 2) + 2) % 2;
  endfunction

  function automatic logic [11:0] framing_error_word();
    logic [11:0] word;
    word = 12'($urandom) & 12'h7FF;
    if (word == 0)
      word = 12'h020;
    return word;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // a bottom cluster on chip s and a top cluster that follows it on chip s + 4
  function automatic void track(int segment, bit edges, output logic [11:0] bottom, output logic [11:0] top);
    int width;
    int first;
    int top_width;
    int top_first;
    int pick;
    width = $urandom_range(0, 9);
    width = width < 4 ? width : width < 8 ? 1 : $urandom_range(4, 7);
    pick = $urandom_range(0, 99);
    if (edges && pick < 7)
      first = 127 - width;
    else if (edges && pick < 14)
      first = 0;
    else if (edges)
      first = $urandom_range(0, 127 - width);
    else
      first = $urandom_range(1, 126 - width);
    bottom = strips_word(first, first + width);
    top_width = clamp(width + $urandom_range(0, 2) - 1, 0, 7);
    top_first = first + $urandom_range(0, 8) - 4;
    top_first = edges ? clamp(top_first, 0, 127 - top_width) : clamp(top_first, 1, 126 - top_width);
    top = strips_word(top_first, top_first + top_width);
  endfunction

  function automatic logic [95:0] generate_crossing();
    logic [11:0] word [PORTS];
    logic [95:0] packed_words;
    for (int p = 0; p < PORTS; p++)
      word[p] = 12'h000;
    case (traffic)
      TRAFFIC_FULL, TRAFFIC_NO_EDGES:
        for (int s = 0; s < SEGMENTS; s++)
          track(s, traffic == TRAFFIC_FULL, word[s], word[s + 4]);
      TRAFFIC_RANDOM:
        for (int s = 0; s < SEGMENTS; s++) begin
          logic [11:0] bottom;
          logic [11:0] top;
          track(s, 1, bottom, top);
          if ($urandom_range(0, 99) < 70)
            word[s] = bottom;
          if ($urandom_range(0, 99) < 70)
            word[s + 4] = word[s] != 0 ? top : strips_word($urandom_range(0, 120), $urandom_range(120, 127));
        end
      TRAFFIC_CALIBRATION:
        for (int p = 0; p < PORTS; p++)
          word[p] = {1'b1, 8'($urandom) & 8'hFB, 3'($urandom)};
      default: ;
    endcase
    for (int p = 0; p < PORTS; p++)
      if (framing_ports[p] && $urandom_range(0, 99) < framing_percent)
        word[p] = framing_error_word();
    if (burst_left > 0) begin
      word[burst_port] = framing_error_word();
      burst_left--;
    end
    for (int p = 0; p < PORTS; p++)
      packed_words[12 * p +: 12] = word[p];
    return packed_words;
  endfunction

  function automatic void drive_beat(int edge_number);
    if (parity(edge_number - fe_parity) == 0) begin
      if (directed.exists(edge_number)) begin
        current_crossing = directed[edge_number];
        directed.delete(edge_number);
      end else begin
        current_crossing = generate_crossing();
      end
      for (int p = 0; p < PORTS; p++)
        fe_data[p] = current_crossing[12 * p + 6 +: 6];
    end else begin
      for (int p = 0; p < PORTS; p++)
        fe_data[p] = current_crossing[12 * p +: 6];
    end
  endfunction

  function automatic logic [11:0] chip_word(int beat0_edge, int port);
    return {beats[beat0_edge][6 * port +: 6], beats[beat0_edge + 1][6 * port +: 6]};
  endfunction

  // framing errors as the chip frames the beats
  function automatic void chip_beat(int edge_number);
    int state;
    int lowest;
    int highest;
    realtime at;
    if (!mapping_known || parity(edge_number - frame_base) != 1 || edge_number < 1)
      return;
    at = fe_edge_time[edge_number];
    state = domain_state(INPUT, at);
    if (state == HELD)
      return;
    control_versions_at(at, lowest, highest);
    for (int p = 0; p < PORTS; p++) begin
      bit enabled_all;
      bit enabled_any;
      enabled_all = 1;
      enabled_any = 0;
      for (int v = lowest; v <= highest; v++) begin
        enabled_all &= control_version[v][p];
        enabled_any |= control_version[v][p];
      end
      if (enabled_any && is_framing_error(chip_word(edge_number - 1, p)))
        counters[COUNTER_FRAMING + p].add(at, 1, enabled_all && state == RUN);
    end
  endfunction

  always @(posedge fe_clk) begin
    int edge_number;
    logic [47:0] sampled;
    edge_number = fe_edge_time.size();
    for (int p = 0; p < PORTS; p++)
      sampled[6 * p +: 6] = fe_data[p];
    fe_edge_time.push_back($realtime);
    beats.push_back(sampled);
    chip_beat(edge_number);
    #3.0;
    drive_beat(edge_number + 1);
  end

  function automatic int edge_of_tag(int tag);
    return frame_base + 2 * tag;
  endfunction

  // eight crossings at the next block boundary that the chips have not started yet
  function automatic int queue_block(logic [95:0] crossing [BLOCK_CROSSINGS]);
    int tag;
    tag = (fe_edge_time.size() + 6 - frame_base) / 2;
    tag = (tag + BLOCK_CROSSINGS - 1) / BLOCK_CROSSINGS * BLOCK_CROSSINGS;
    for (int c = 0; c < BLOCK_CROSSINGS; c++)
      directed[edge_of_tag(tag + c)] = crossing[c];
    return tag;
  endfunction

  // ------------------------------------------------------------------
  // input FIFOs, seen at the SRAM pins
  typedef struct {
    int tag;
    int address;
    logic [95:0] words;
    realtime written;
    int epoch;
  } fifo_entry_t;

  fifo_entry_t fifo_content [$];
  int fifo_epoch = 0;
  realtime fifo_flush_time = -1.0e9;
  int fifo_writes = 0;
  realtime fifo_read_times [$];
  int last_written_tag = -1;
  realtime restart_low = 0;
  realtime restart_high = NEVER;
  realtime restart_earliest = 0;
  int dropped_blocks = 0;
  int written_crossings = 0;
  realtime write_grace_until = -1.0;
  int stale_writes = 0;

  // drain figure
  bit measure_crossings = 0;
  real crossing_cycles_sum = 0;
  int crossing_cycles_count = 0;
  realtime previous_read = -1;
  bit previous_waiting = 0;

  function automatic int reads_until(realtime at);
    int count;
    count = fifo_read_times.size();
    while (count > 0 && fifo_read_times[count - 1] > at)
      count--;
    return count;
  endfunction

  function automatic void fifo_flush(realtime at);
    stale_writes = fifo_writes;
    fifo_epoch++;
    fifo_flush_time = at;
    fifo_writes = 0;
    fifo_read_times.delete();
    last_written_tag = -1;
    previous_read = -1;
  endfunction

  function automatic int unwrap_tag(int tag12);
    if (tag_restart) begin
      tag_restart = 0;
      last_tag = tag_base + tag12;
    end else begin
      last_tag = last_tag + ((tag12 - last_tag) % TAG_RANGE + TAG_RANGE) % TAG_RANGE;
    end
    return last_tag;
  endfunction

  function automatic void dropped_block(int first_tag, realtime next_write);
    realtime decision;
    int occupancy;
    int lowest;
    int highest;
    if (mapping_known && edge_of_tag(first_tag) + 1 < fe_edge_time.size() && edge_of_tag(first_tag) >= 0)
      decision = fe_edge_time[edge_of_tag(first_tag) + 1];
    else
      decision = next_write - 25.0 * (last_tag - first_tag);
    if (domain_state(INPUT, decision) != RUN || domain_state(CORE, decision) != RUN)
      return;
    occupancy = fifo_writes - reads_until(decision - 150.0);
    if (fifo_admits_block(occupancy))
      fail($sformatf("block of tag %0d dropped at %0.1f ns while the FIFOs held only %0d crossings",
                     first_tag % TAG_RANGE, decision, occupancy));
    dropped_blocks++;
    control_versions_at(decision, lowest, highest);
    for (int p = 0; p < PORTS; p++) begin
      bit enabled_all;
      bit enabled_any;
      enabled_all = 1;
      enabled_any = 0;
      for (int v = lowest; v <= highest; v++) begin
        enabled_all &= control_version[v][p];
        enabled_any |= control_version[v][p];
      end
      if (enabled_any)
        counters[COUNTER_BUSY + p].add(decision, BLOCK_CROSSINGS, enabled_all);
    end
  endfunction

  function automatic void learn_framing(int tag, logic [31:0] data [PORTS], realtime at);
    int found;
    int match_count;
    int busy_ports;
    busy_ports = 0;
    for (int p = 0; p < PORTS; p++)
      busy_ports += data[p][11:0] != 0;
    if (busy_ports < 4)
      return;
    match_count = 0;
    found = 0;
    for (int m = fe_edge_time.size() - 20; m < fe_edge_time.size() - 1; m++) begin
      bit same;
      if (m < 0 || fe_edge_time[m + 1] > at)
        continue;
      same = 1;
      for (int p = 0; p < PORTS; p++)
        same &= data[p][11:0] == chip_word(m, p);
      if (same) begin
        match_count++;
        found = m;
      end
    end
    if (match_count != 1)
      return;
    frame_base = found - 2 * tag;
    mapping_known = 1;

    // After a mode exit the domains leave reset 5 TCK cycles after the Update-DR or Test-Logic-Reset cycle,
    // and tag 0 is the beat 0 sampled at the third fe_clk edge after that.
    if (mode_exit_pending) begin
      realtime first_beat;
      realtime released;
      mode_exit_pending = 0;
      released = mode_exit_update + 6.0 * RING_PERIOD;
      if (frame_base + 2 * tag_base < 0 || frame_base + 2 * tag_base >= fe_edge_time.size()) begin
        fail("tag 0 after the mode exit lies outside the sampled fe_clk edges");
      end else begin
        first_beat = fe_edge_time[frame_base + 2 * tag_base];
        note($sformatf("tag 0 after the mode exit sampled %0.1f ns after the end of its Update-DR cycle",
                       first_beat - mode_exit_update - RING_PERIOD));
        if (first_beat <= released || first_beat > released + 3.0 * FE_PERIOD + 0.1)
          fail($sformatf("the mode exit releases the input domain for tag 0 at %0.1f ns, not 5 TCK cycles after Update-DR",
                         first_beat));
      end
    end
    note($sformatf("chip frames beat 0 on fe edges of parity %0d, the front-end chips on parity %0d",
                   parity(frame_base), fe_parity));
  endfunction

  function automatic void fifo_write_step(realtime at, int address, logic [31:0] data [PORTS]);
    int tag12;
    int tag;
    int lowest;
    int highest;
    tag12 = int'(data[0][23:12]);
    // the write side sees a reset of the read side through its synchronizer
    if (at < write_grace_until && address == stale_writes % FIFO_DEPTH && address != 0) begin
      stale_writes++;
      void'(unwrap_tag(tag12));
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (data[p][31:24] != 0)
        fail($sformatf("FIFO %0d word %08h has upper bits set", p + 1, data[p]));
      if (int'(data[p][23:12]) != tag12)
        fail($sformatf("FIFO %0d takes tag %0d while FIFO 1 takes %0d", p + 1, data[p][23:12], tag12));
    end
    if (domain_state(INPUT, at) == HELD)
      fail($sformatf("FIFO write of tag %0d while the input domain is held", tag12));
    if (address != fifo_writes % FIFO_DEPTH)
      fail($sformatf("FIFO write at address %0d, expected %0d", address, fifo_writes % FIFO_DEPTH));
    tag = unwrap_tag(tag12);

    // whole blocks, aligned on all ports
    if (last_written_tag < 0) begin
      if (tag % BLOCK_CROSSINGS != 0)
        fail($sformatf("first FIFO write after a restart has tag %0d, not a block start", tag12));
      if (mapping_known && edge_of_tag(tag) >= 0 && edge_of_tag(tag) < fe_edge_time.size()) begin
        if (fe_edge_time[edge_of_tag(tag)] < restart_low)
          fail($sformatf("FIFO writes restart with tag %0d, sampled before the reset ended", tag12));
        else if (restart_low < NEVER)
          note($sformatf("FIFO writes restart with tag %0d, sampled %0.1f ns after the reset ended", tag12,
                         fe_edge_time[edge_of_tag(tag)] - restart_low));
        if (fe_edge_time[edge_of_tag(tag)] >= restart_low && fe_edge_time[edge_of_tag(tag)] <= restart_earliest)
          fail($sformatf("FIFO writes restart with tag %0d, sampled %0.1f ns after the reset ended, before both FIFO sides run",
                         tag12, fe_edge_time[edge_of_tag(tag)] - restart_low));
        if (edge_of_tag(tag - BLOCK_CROSSINGS) >= 0 && fe_edge_time[edge_of_tag(tag - BLOCK_CROSSINGS)] > restart_high + 300.0)
          fail($sformatf("FIFO writes restart with tag %0d, a block boundary later than the first after the reset", tag12));
      end
    end else if (tag != last_written_tag + 1) begin
      if (tag % BLOCK_CROSSINGS != 0 || last_written_tag % BLOCK_CROSSINGS != BLOCK_CROSSINGS - 1 || tag <= last_written_tag)
        fail($sformatf("FIFO write of tag %0d after tag %0d breaks the blocks", tag12, last_written_tag % TAG_RANGE));
      else
        for (int b = last_written_tag + 1; b < tag; b += BLOCK_CROSSINGS)
          dropped_block(b, at);
    end
    if (tag % BLOCK_CROSSINGS == 0 && !fifo_admits_block(fifo_writes - reads_until(at)))
      fail($sformatf("block of tag %0d written with %0d crossings already in the FIFOs", tag12, fifo_writes - reads_until(at)));

    // words as the chip frames the beats, and the port mask
    if (!mapping_known && at > learn_after)
      learn_framing(tag, data, at);
    if (mapping_known) begin
      int edge_number;
      edge_number = edge_of_tag(tag);
      if (edge_number < 0 || edge_number + 1 >= fe_edge_time.size()) begin
        fail($sformatf("FIFO write of tag %0d before its beats were sampled", tag12));
      end else begin
        if (at <= fe_edge_time[edge_number + 1] || at > fe_edge_time[edge_number + 1] + 120.0)
          fail($sformatf("FIFO write of tag %0d at %0.1f ns, its second beat was sampled at %0.1f ns",
                         tag12, at, fe_edge_time[edge_number + 1]));
        control_versions_at(fe_edge_time[edge_number + 1], lowest, highest);
        for (int p = 0; p < PORTS; p++) begin
          bit good;
          good = 0;
          for (int v = lowest; v <= highest; v++)
            good |= data[p][11:0] == masked_word(chip_word(edge_number, p), control_version[v][7:0], p);
          if (!good)
            fail($sformatf("FIFO %0d takes word %03h for tag %0d, the chip sent %03h", p + 1, data[p][11:0], tag12,
                           chip_word(edge_number, p)));
        end
      end
    end

    begin
      fifo_entry_t entry;
      entry.tag = tag;
      entry.address = address;
      entry.written = at;
      entry.epoch = fifo_epoch;
      for (int p = 0; p < PORTS; p++)
        entry.words[12 * p +: 12] = data[p][11:0];
      fifo_content.push_back(entry);
    end
    fifo_writes++;
    written_crossings++;
    last_written_tag = tag;
  endfunction

  // ------------------------------------------------------------------
  // blocks as the core reads them
  int open_tag = -1;
  int open_count = 0;
  logic [95:0] open_words [BLOCK_CROSSINGS];
  realtime open_read [BLOCK_CROSSINGS];
  bit open_cut = 0;
  realtime cut_time = -1.0e9;
  expected_block closed [$];
  int blocks_closed = 0;
  int blocks_with_alternatives = 0;

  function automatic void possible_wide_drops(int count);
    for (int c = 0; c < count; c++) begin
      crossing_result_t crossing;
      logic [11:0] word [PORTS];
      for (int p = 0; p < PORTS; p++)
        word[p] = open_words[c][12 * p +: 12];
      crossing = process_crossing(open_tag + c, word, core_version[core_version.size() - 1]);
      counters[COUNTER_WIDE_DROP].add(open_read[c], crossing.wide_drop, 0);
    end
  endfunction

  function automatic void cut_open_block(realtime at);
    if (open_tag >= 0) begin
      note($sformatf("block of tag %0d cut after %0d crossings", open_tag % TAG_RANGE, open_count));
      possible_wide_drops(open_count);
    end
    open_tag = -1;
    open_count = 0;
    cut_time = at;
  endfunction

  // every result of the block that a monotone change of configuration across its crossings allows
  function automatic void close_block();
    expected_block block;
    int lowest [BLOCK_CROSSINGS];
    int highest [BLOCK_CROSSINGS];
    int choice [BLOCK_CROSSINGS];
    int variants;
    block = new(open_tag);
    block.last_read = open_read[BLOCK_CROSSINGS - 1];
    for (int c = 0; c < BLOCK_CROSSINGS; c++) begin
      block.read_time[c] = open_read[c];
      core_versions_at(open_read[c] + 60.0, lowest[c], highest[c]);
    end
    for (int c = 0; c < BLOCK_CROSSINGS; c++)
      choice[c] = lowest[c];
    variants = 0;
    forever begin
      bit monotone;
      monotone = 1;
      for (int c = 1; c < BLOCK_CROSSINGS; c++)
        monotone &= choice[c] >= choice[c - 1];
      if (monotone && variants < 64) begin
        block_model model_block;
        block_result_t result;
        int drops [BLOCK_CROSSINGS];
        model_block = new(open_tag / BLOCK_CROSSINGS);
        for (int c = 0; c < BLOCK_CROSSINGS; c++) begin
          crossing_result_t crossing;
          logic [11:0] word [PORTS];
          for (int p = 0; p < PORTS; p++)
            word[p] = open_words[c][12 * p +: 12];
          crossing = process_crossing(open_tag + c, word, core_version[choice[c]]);
          drops[c] = crossing.wide_drop;
          model_block.add(crossing);
        end
        result = model_block.finish();
        if (block.matching(result.words) < 0) begin
          block.alternative.push_back(result);
          block.wide_drop.push_back(drops);
        end
        variants++;
      end
      begin
        int c;
        c = BLOCK_CROSSINGS - 1;
        while (c >= 0 && choice[c] == highest[c]) begin
          choice[c] = lowest[c];
          c--;
        end
        if (c < 0)
          break;
        choice[c]++;
      end
    end
    closed.push_back(block);
    blocks_closed++;
    if (block.alternative.size() > 1)
      blocks_with_alternatives++;
    open_tag = -1;
    open_count = 0;
  endfunction

  function automatic void crossing_read(int tag, logic [95:0] words, realtime at);
    if (open_tag >= 0 && tag != open_tag + open_count) begin
      if (at > cut_time + 400.0)
        fail($sformatf("core reads tag %0d inside the block of tag %0d", tag % TAG_RANGE, open_tag % TAG_RANGE));
      cut_open_block(at);
    end
    if (open_tag < 0) begin
      if (tag % BLOCK_CROSSINGS != 0) begin
        if (at > cut_time + 400.0)
          fail($sformatf("core reads tag %0d without the start of its block", tag % TAG_RANGE));
        return;
      end
      open_tag = tag;
      open_count = 0;
    end
    open_words[open_count] = words;
    open_read[open_count] = at;
    open_count++;
    if (open_count == BLOCK_CROSSINGS)
      close_block();
  endfunction

  function automatic void fifo_read_step(realtime at, int address, logic [31:0] data [PORTS]);
    fifo_entry_t entry;
    int waiting;
    if (domain_state(CORE, at) == HELD)
      fail($sformatf("FIFO read at address %0d while the core domain is held", address));
    while (fifo_content.size() > 0 && fifo_content[0].epoch != fifo_epoch
           && (at > fifo_flush_time + 100.0 || fifo_content[0].address != address))
      void'(fifo_content.pop_front());
    if (fifo_content.size() == 0) begin
      fail($sformatf("FIFO read at address %0d with no crossing written", address));
      return;
    end
    entry = fifo_content[0];
    if (entry.address != address) begin
      fail($sformatf("FIFO read at address %0d, the oldest crossing is at %0d", address, entry.address));
      return;
    end
    void'(fifo_content.pop_front());
    for (int p = 0; p < PORTS; p++)
      if (data[p] != {8'h00, 12'(entry.tag), entry.words[12 * p +: 12]})
        fail($sformatf("FIFO %0d reads %08h at address %0d, it holds tag %0d word %03h", p + 1, data[p], address,
                       entry.tag % TAG_RANGE, entry.words[12 * p +: 12]));
    if (entry.epoch == fifo_epoch)
      fifo_read_times.push_back(at);

    // core cycles per crossing while crossings wait
    waiting = 0;
    foreach (fifo_content[i])
      if (fifo_content[i].epoch == fifo_epoch && fifo_content[i].written < at - 100.0)
        waiting++;
    if (measure_crossings && previous_read >= 0 && previous_waiting) begin
      crossing_cycles_sum += (at - previous_read) / core_period;
      crossing_cycles_count++;
    end
    previous_read = at;
    previous_waiting = waiting >= 2;

    crossing_read(entry.tag, entry.words, at);
  endfunction

  // ------------------------------------------------------------------
  // output buffer, seen at its SRAM pins
  int buffer_writes = 0;
  realtime buffer_write_times [$];
  realtime buffer_read_times [$];
  bit buffer_unread [BUFFER_DEPTH];
  expected_block writing = null;
  logic [15:0] written_words [$];
  buffered_block sendable [$];
  int worst_latency = 0;
  int blocks_written = 0;
  int aborted_blocks = 0;
  int stubs_checked = 0;

  function automatic int times_until(ref realtime times [$], input realtime at);
    int count;
    count = times.size();
    while (count > 0 && times[count - 1] > at)
      count--;
    return count;
  endfunction

  function automatic void buffer_flush();
    buffer_writes = 0;
    buffer_write_times.delete();
    buffer_read_times.delete();
    foreach (buffer_unread[i])
      buffer_unread[i] = 0;
    writing = null;
    written_words.delete();
  endfunction

  function automatic void block_events(expected_block block, int a, bit certain);
    for (int c = 0; c < BLOCK_CROSSINGS; c++)
      counters[COUNTER_WIDE_DROP].add(block.read_time[c], block.wide_drop[a][c], certain);
    counters[COUNTER_CANDIDATE_LOSS].add(block.last_read, block.alternative[a].candidate_loss, certain);
  endfunction

  // a closed block without a header in the buffer
  function automatic void block_missing(expected_block block);
    realtime decision;
    int occupancy;
    if (block.optional) begin
      block_events(block, 0, 0);
      return;
    end
    decision = block.last_read + 13.0 * core_period;
    occupancy = times_until(buffer_write_times, decision) - times_until(buffer_read_times, decision - 120.0);
    if (buffer_admits_block(occupancy, block.smallest_size()))
      fail($sformatf("block %0d lost although the output buffer held only %0d words", block.block_number, occupancy));
    aborted_blocks++;
    block_events(block, 0, block.alternative.size() == 1);
    counters[COUNTER_OUTPUT_ABORT].add(decision, 1, 1);
  endfunction

  function automatic void check_missing(realtime now);
    while (closed.size() > 0 && closed[0].last_read + 40.0 * core_period < now && writing != closed[0])
      block_missing(closed.pop_front());
  endfunction

  function automatic void buffer_write(realtime at, int address, logic [15:0] word);
    if (domain_state(CORE, at) == HELD)
      fail($sformatf("buffer write of %04h while the core domain is held", word));
    if (address != buffer_writes % BUFFER_DEPTH)
      fail($sformatf("buffer write at address %0d, expected %0d", address, buffer_writes % BUFFER_DEPTH));
    if (buffer_unread[address])
      fail($sformatf("buffer write at address %0d overwrites a word that the link has not read", address));
    buffer_unread[address] = 1;
    buffer_writes++;
    buffer_write_times.push_back(at);

    if (writing == null) begin
      if (!is_marker(word) || word == IDLE_WORD) begin
        fail($sformatf("buffer takes %04h where a header was due", word));
        return;
      end
      while (closed.size() > 0 && closed[0].block_number != int'(word[15:9]))
        block_missing(closed.pop_front());
      if (closed.size() == 0) begin
        fail($sformatf("buffer takes header %04h of a block that the core did not read whole", word));
        return;
      end
      writing = closed[0];
      written_words.delete();
      if (!writing.optional) begin
        int latency;
        latency = int'((at - writing.last_read) / core_period);
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > 14)
          fail($sformatf("block %0d header written %0d core cycles after the read of its last crossing",
                         writing.block_number, latency));
      end
    end
    written_words.push_back(word);

    if (written_words.size() == 1 + int'(written_words[0][7:4]) || written_words.size() > 1 + SELECTED) begin
      int a;
      buffered_block ready;
      void'(closed.pop_front());
      a = writing.matching(written_words);
      if (a < 0) begin
        string seen;
        seen = "";
        foreach (written_words[i])
          seen = {seen, $sformatf(" %04h", written_words[i])};
        fail($sformatf("block %0d (tag %0d) written as%s, the model gives%s", writing.block_number,
                       writing.first_tag % TAG_RANGE, seen, writing.describe(0)));
        a = 0;
      end
      block_events(writing, a, 1);
      if (written_words[0][8])
        counters[COUNTER_TRUNCATED].add(at, 1, 1);
      blocks_written++;
      stubs_checked += written_words.size() - 1;
      ready = new();
      ready.block_number = writing.block_number;
      ready.words = written_words;
      ready.complete = at;
      sendable.push_back(ready);
      writing = null;
    end
  endfunction

  function automatic void buffer_read(realtime at, int address);
    if (buffer_unread[address]) begin
      buffer_unread[address] = 0;
      buffer_read_times.push_back(at);
    end
  endfunction

  // ------------------------------------------------------------------
  // SRAM events in time order
  int bist_accesses [9][2];
  realtime bist_first_access = -1.0;
  realtime bist_last_access = -1.0;
  int functional_accesses = 0;
  int mode_fifo_writes = 0;
  bit scan_loaded = 0;
  int scan_pin_events = 0;
  bit chip_started = 0;
  int power_on_pin_events = 0;

  function automatic void drain_sram_events();
    realtime write_at;
    realtime read_at;
    int write_address;
    int read_address;
    logic [31:0] write_data [PORTS];
    logic [31:0] read_data [PORTS];
    logic [7:0] write_seen;
    logic [7:0] read_seen;
    write_seen = 0;
    read_seen = 0;
    write_at = -1;
    read_at = -1;
    while (sram_events.size() > 0) begin
      sram_event_t item;
      item = sram_events.pop_front();
      if (item.memory < 0 || item.memory > BUFFER_MEMORY) begin
        fail("access to an SRAM whose number is unknown");
        continue;
      end
      if (item.bist) begin
        bist_accesses[item.memory][item.port_b]++;
        if (bist_first_access < 0)
          bist_first_access = item.at;
        bist_last_access = item.at;
        continue;
      end
      functional_accesses++;
      // after a mode change the domains run on until the hold reaches them
      if (mode_active || await_quiet) begin
        if (mode_active && item.memory == 0 && !item.port_b && item.access == ACCESS_WRITE)
          mode_fifo_writes++;
        last_skipped = item.at;
        continue;
      end
      if (item.memory < BUFFER_MEMORY) begin
        if (!item.port_b && item.access == ACCESS_WRITE) begin
          if (write_seen != 0 && (item.at != write_at || item.address != write_address || write_seen[item.memory]))
            fail($sformatf("FIFO %0d writes address %0d apart from the other FIFOs", item.memory + 1, item.address));
          write_at = item.at;
          write_address = item.address;
          write_data[item.memory] = item.data;
          write_seen[item.memory] = 1;
          if (write_seen == 8'hFF) begin
            fifo_write_step(write_at, write_address, write_data);
            write_seen = 0;
          end
        end else if (item.port_b && item.access == ACCESS_READ) begin
          if (read_seen != 0 && (item.at != read_at || item.address != read_address || read_seen[item.memory]))
            fail($sformatf("FIFO %0d reads address %0d apart from the other FIFOs", item.memory + 1, item.address));
          read_at = item.at;
          read_address = item.address;
          read_data[item.memory] = item.data;
          read_seen[item.memory] = 1;
          if (read_seen == 8'hFF) begin
            fifo_read_step(read_at, read_address, read_data);
            read_seen = 0;
          end
        end else begin
          fail($sformatf("FIFO %0d: unexpected access on port %s", item.memory + 1, item.port_b ? "B" : "A"));
        end
      end else begin
        if (!item.port_b && item.access == ACCESS_WRITE)
          buffer_write(item.at, item.address, item.data[15:0]);
        else if (item.port_b && item.access == ACCESS_READ)
          buffer_read(item.at, item.address);
        else
          fail($sformatf("output buffer: unexpected access on port %s", item.port_b ? "B" : "A"));
      end
    end
    if (write_seen != 0)
      fail($sformatf("only FIFOs %08b write at %0.1f ns", write_seen, write_at));
    if (read_seen != 0)
      fail($sformatf("only FIFOs %08b read at %0.1f ns", read_seen, read_at));
    // Shifted data drives the macros' enable and BIST pins at random, so their pin rules mean nothing
    // until rst_n has cleared the flops.
    if (scan_loaded) begin
      scan_pin_events += sram_violations.size();
      sram_violations.delete();
    end
    // Before rst_n first rises, flops with a synchronously asserted reset keep their power-on values for a few
    // cycles, and those values can break the macros' pin rules too.
    if (!chip_started) begin
      power_on_pin_events += sram_violations.size();
      sram_violations.delete();
    end
    while (sram_violations.size() > 0)
      fail(sram_violations.pop_front());
    if (await_quiet && $realtime > quiet_from && $realtime > last_skipped + 60.0)
      await_quiet = 0;
    check_missing($realtime);
  endfunction

  initial begin
    forever begin
      @(posedge core_clk or posedge fe_clk);
      #0.5;
      drain_sram_events();
    end
  end

  // ------------------------------------------------------------------
  // link
  buffered_block link_block = null;
  int link_index = 0;
  int link_blocks = 0;
  int idle_words = 0;
  realtime link_cut_until = -1.0;
  realtime last_out_rise = -1.0;
  realtime previous_out_rise = -1.0;
  realtime last_core_rise = -1.0;
  realtime last_ring_rise = -1.0;
  bit link_checks = 1;
  bit out_clock_checks = 1;
  bit high_time_known = 0;
  realtime fast_out_clock_until = -1.0;

  function automatic void link_word(logic [15:0] word, realtime at);
    int state;
    if (!link_checks || at < link_quiet_until)
      return;
    state = domain_state(CORE, at);
    if (state == HELD) begin
      // the output domain takes its reset at the second or third out_clk edge
      // after the cause, so the block in progress may go on until then
      if (link_block != null && output_reset_pending(at) && word == link_block.words[link_index]) begin
        link_index++;
        if (link_index == link_block.words.size())
          link_block = null;
        return;
      end
      if (word != IDLE_WORD)
        fail($sformatf("link sends %04h while the output domain is held", word));
      link_block = null;
      return;
    end
    if (at < link_cut_until && (word == IDLE_WORD || link_block == null)) begin
      link_block = null;
      return;
    end

    if (link_block != null) begin
      if (word != link_block.words[link_index])
        fail($sformatf("link sends %04h as word %0d of block %0d, the buffer took %04h", word, link_index,
                       link_block.block_number, link_block.words[link_index]));
      link_index++;
      if (link_index == link_block.words.size())
        link_block = null;
      return;
    end

    if (word == IDLE_WORD) begin
      idle_words++;
      if (sendable.size() > 0 && sendable[0].complete + 12.0 * core_period < at - core_period)
        fail($sformatf("link sends an idle word while block %0d has been in the buffer since %0.1f ns",
                       sendable[0].block_number, sendable[0].complete));
      return;
    end
    if (!is_marker(word)) begin
      fail($sformatf("link sends stub %04h outside a block", word));
      return;
    end
    if (sendable.size() == 0) begin
      fail($sformatf("link sends header %04h of no block in the buffer", word));
      return;
    end
    link_block = sendable.pop_front();
    link_index = 1;
    link_blocks++;
    if (word != link_block.words[0])
      fail($sformatf("link sends header %04h, the buffer took %04h", word, link_block.words[0]));
    if (link_index == link_block.words.size())
      link_block = null;
  endfunction

  always @(negedge out_clk)
    link_word(out_data, $realtime);

  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(posedge out_clk) begin
    realtime now;
    real period;
    now = $realtime;
    if (out_clock_checks && previous_out_rise >= 0) begin
      period = now - previous_out_rise;
      if (!(period > 2.0 * core_period - 0.01 && period < 2.0 * core_period + 0.01)
          && !(now < fast_out_clock_until && period > core_period - 0.01 && period < 2.0 * core_period + 0.01))
        fail($sformatf("out_clk period %0.3f ns", period));
    end
    previous_out_rise = now;
    last_out_rise = now;
    high_time_known = out_clock_checks;
  end

  always @(negedge out_clk) begin
    realtime high;
    high = $realtime - last_out_rise;
    if (out_clock_checks && high_time_known && !(high > core_period - 0.01 && high < core_period + 0.01)
        && $realtime >= fast_out_clock_until)
      fail($sformatf("out_clk high for %0.3f ns", high));
  end

  // words change only at rising edges of out_clk, tdo only after rising edges of TCK
  always @(out_data) begin
    realtime changed;
    changed = $realtime;
    #0.01;
    if (link_checks && changed > 50.0 && changed >= link_quiet_until && last_out_rise != changed)
      fail($sformatf("out_data changes to %04h at %0.3f ns, not at a rising edge of out_clk", out_data, changed));
  end

  always @(posedge ring_clk)
    last_ring_rise = $realtime;

  always @(tdo) begin
    realtime changed;
    changed = $realtime;
    #0.01;
    if (changed > 50.0 && changed >= tap_quiet_until && last_ring_rise != changed)
      fail($sformatf("tdo changes at %0.3f ns, not at a rising edge of TCK", changed));
  end

  // ------------------------------------------------------------------
  // domain holds and their effects on the reference
  function automatic void begin_hold(bit input_side, bit core_side, realtime low, realtime high);
    hold_t item;
    drain_sram_events();
    item.assert_low = low;
    item.assert_high = high;
    item.release_low = NEVER;
    item.release_high = NEVER;
    fifo_flush(low);
    if (input_side) begin
      holds[INPUT].push_back(item);
      for (int i = COUNTER_BUSY; i < COUNTER_WIDE_DROP; i++)
        counters[i].hold(low);
      if (open_tag >= 0 && !core_side)
        cut_open_block(low);
      // a block that closed just before the flush reached the core may still be discarded
      foreach (closed[i])
        if (closed[i].last_read > low - 16.0 * core_period)
          closed[i].optional = 1;
    end
    if (core_side && !input_side)
      write_grace_until = high + 60.0;
    if (core_side) begin
      holds[CORE].push_back(item);
      for (int i = COUNTER_WIDE_DROP; i < COUNTERS; i++)
        counters[i].hold(low);
      cut_open_block(low);
      foreach (closed[i]) begin
        closed[i].optional = 1;
        block_events(closed[i], 0, 0);
      end
      closed.delete();
      if (writing != null)
        block_events(writing, 0, 0);
      buffer_flush();
      sendable.delete();
      link_cut_until = high + 3.0 * core_period;
    end
    restart_low = NEVER;
    restart_high = NEVER;
    restart_earliest = 0;
  endfunction

  function automatic void end_hold(bit input_side, bit core_side, realtime low, realtime high);
    drain_sram_events();
    if (input_side) begin
      int last;
      last = holds[INPUT].size() - 1;
      holds[INPUT][last].release_low = low;
      holds[INPUT][last].release_high = high;
      for (int i = COUNTER_BUSY; i < COUNTER_WIDE_DROP; i++) begin
        counters[i].release_hold(holds[INPUT][last].assert_low, high + 50.0);
        if (i >= COUNTER_FRAMING && !mapping_known)
          counters[i].forget();
      end
    end
    if (core_side) begin
      int last;
      last = holds[CORE].size() - 1;
      holds[CORE][last].release_low = low;
      holds[CORE][last].release_high = high;
      for (int i = COUNTER_WIDE_DROP; i < COUNTERS; i++)
        counters[i].release_hold(holds[CORE][last].assert_low, high + 50.0);
    end
    restart_low = low;
    restart_high = high;
    if (domain_held(INPUT) || domain_held(CORE))
      restart_low = NEVER;

    // Each side leaves reset two edges after the cause. The read side then runs after 16 core_clk cycles and
    // reaches the write side through two fe_clk edges, and the write side runs after 8 fe_clk cycles, so no
    // block may start at a beat 0 sampled before these.
    if (core_side && low + 17.0 * core_period + FE_PERIOD > restart_earliest)
      restart_earliest = low + 17.0 * core_period + FE_PERIOD;
    if (input_side && low + 9.0 * FE_PERIOD > restart_earliest)
      restart_earliest = low + 9.0 * FE_PERIOD;
  endfunction

  // ------------------------------------------------------------------
  // register ring
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [15:0] data;
    int start_edge;
    realtime last_bit;
    logic [15:0] expected;
    bit exact;
  } ring_frame_t;

  bit ring_from_core = 0;
  ring_frame_t ring_waiting [$];
  ring_frame_t ring_flight [$];
  ring_frame_t ring_last_returned;
  logic [15:0] ring_value [logic [7:0]];
  int ring_returns = 0;
  int ring_rise_count = 0;
  bit ring_open = 0;
  bit ring_checks = 1;
  int ring_bit = -1;
  logic [25:0] ring_bits;
  int rx_count = -1;
  logic [25:0] rx_bits;
  int rx_start_edge;
  bit frame_done_pending = 0;

  function automatic logic [25:0] frame_bits(ring_frame_t frame);
    return {1'b1, frame.write, frame.address, frame.data};
  endfunction

  // the frame's last bit is sampled now: the register takes it or gives its contents
  function automatic void frame_last_bit(realtime at);
    int last;
    ring_frame_t frame;
    drain_sram_events();
    last = ring_flight.size() - 1;
    frame = ring_flight[last];
    frame.last_bit = at;
    frame.exact = 1;
    frame.expected = frame.data;
    if (!frame.write && registers.owns(frame.address)) begin
      frame.expected = registers.read(frame.address);
      frame.exact = frame.address < ADDRESS_BUSY;
    end
    if (frame.write && registers.writable(frame.address))
      apply_write(frame.address, frame.data, at);
    ring_flight[last] = frame;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [15:0] data, realtime at);
    logic [15:0] previous;
    logic [15:0] current;
    previous = registers.read(ADDRESS_CONTROL);
    if (address == ADDRESS_CONTROL) begin
      registers.configuration.control = data & 16'h0FFF;
      current = registers.configuration.control;
      push_control(current, at, 0);
      if (current[CONTROL_BEAT_PHASE] != previous[CONTROL_BEAT_PHASE]) begin
        mapping_known = 0;
        learn_after = at + HANDSHAKE + 100.0;
        for (int i = COUNTER_FRAMING; i < COUNTER_WIDE_DROP; i++)
          counters[i].forget();
      end
      if (current[CONTROL_INPUT_SOFT_RESET] && !previous[CONTROL_INPUT_SOFT_RESET])
        begin_hold(1, 0, at, at + 30.0);
      if (current[CONTROL_CORE_SOFT_RESET] && !previous[CONTROL_CORE_SOFT_RESET])
        begin_hold(0, 1, at, at + 30.0);
      if (!current[CONTROL_INPUT_SOFT_RESET] && previous[CONTROL_INPUT_SOFT_RESET])
        end_hold(1, 0, at, at + 150.0);
      if (!current[CONTROL_CORE_SOFT_RESET] && previous[CONTROL_CORE_SOFT_RESET])
        end_hold(0, 1, at, at + 80.0);
      if (current[CONTROL_COUNTER_CLEAR] && !previous[CONTROL_COUNTER_CLEAR])
        foreach (counters[i])
          counters[i].restart(NEVER, NEVER);
      if (!current[CONTROL_COUNTER_CLEAR] && previous[CONTROL_COUNTER_CLEAR])
        foreach (counters[i]) begin
          counters[i].restart(at - 50.0, at + HANDSHAKE + 100.0);
          if (i >= COUNTER_FRAMING && i < COUNTER_WIDE_DROP && !mapping_known)
            counters[i].forget();
        end
    end else begin
      registers.write(address, data);
      push_core(registers.configuration, at, 0);
    end
  endfunction

  function automatic void frame_returned(ring_frame_t frame, logic [25:0] bits);
    logic [15:0] data;
    data = bits[15:0];
    ring_returns++;
    ring_last_returned = frame;
    ring_last_returned.data = data;
    ring_value[frame.address] = data;
    if (bits[25:16] != frame_bits(frame) >> 16)
      fail($sformatf("ring frame %s %02h returns with start, flag and address %03h",
                     frame.write ? "write" : "read", frame.address, bits[25:16]));
    if (frame.exact) begin
      if (data != frame.expected)
        fail($sformatf("ring %s of %02h returns %04h, expected %04h", frame.write ? "write" : "read", frame.address,
                       data, frame.expected));
    end else begin
      int lowest;
      int highest;
      int number;
      number = registers.counter_of(frame.address);
      if (!counters[number].known) begin
        note($sformatf("counter %02h reads %0d, not checked (the framing was being learned)", frame.address, data));
      end else begin
        counters[number].range(frame.last_bit, SNAPSHOT_LAG, lowest, highest);
        note($sformatf("counter %02h reads %0d, expected %0d to %0d", frame.address, data, lowest, highest));
        if (int'(data) < lowest || int'(data) > highest)
          fail($sformatf("counter %02h reads %0d, expected %0d to %0d", frame.address, data, lowest, highest));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_rise_count++;
    if (frame_done_pending) begin
      frame_done_pending = 0;
      frame_last_bit($realtime);
    end
  end

  always @(negedge ring_clk) begin
    bit sample;
    // returned frames
    sample = ring_dout;
    if (ring_checks) begin
      if (rx_count >= 0) begin
        rx_bits[25 - rx_count] = sample;
        rx_count++;
        if (rx_count == 26) begin
          rx_count = -1;
          if (ring_flight.size() == 0)
            fail("ring_dout returns a frame that was not sent");
          else
            frame_returned(ring_flight.pop_front(), rx_bits);
        end
      end else if (ring_flight.size() > 0 && ring_flight[0].start_edge + 26 == ring_rise_count && !frame_done_pending
                   && ring_flight[0].last_bit > 0) begin
        if (sample !== 1'b1)
          fail($sformatf("ring frame to %02h does not come back 27 cycles later", ring_flight[0].address));
        rx_bits[25] = 1;
        rx_count = 1;
      end else if (sample !== 1'b0) begin
        fail("ring_dout is not idle between frames");
      end
    end

    // frames out
    if (ring_bit >= 0) begin
      ring_din = ring_bits[25 - ring_bit];
      ring_bit++;
      if (ring_bit == 26) begin
        ring_bit = -1;
        frame_done_pending = 1;
      end
    end else if (ring_open && ring_waiting.size() > 0) begin
      ring_frame_t frame;
      frame = ring_waiting.pop_front();
      frame.start_edge = ring_rise_count + 1;
      frame.last_bit = -1;
      ring_bits = frame_bits(frame);
      ring_flight.push_back(frame);
      ring_din = 1;
      ring_bit = 1;
    end else if (!ring_from_core) begin
      ring_din = 0;
    end
  end

  function automatic void ring_queue(bit write, logic [7:0] address, logic [15:0] data);
    ring_frame_t frame;
    frame.write = write;
    frame.address = address;
    frame.data = data;
    ring_waiting.push_back(frame);
  endfunction

  function automatic void reopen_ring();
    rx_count = -1;
    ring_open = 1;
    ring_checks = 1;
  endfunction

  task automatic ring_wait();
    while (ring_waiting.size() > 0 || ring_flight.size() > 0 || ring_bit >= 0 || rx_count >= 0)
      @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    ring_queue(1, address, data);
    ring_wait();
  endtask

  task automatic ring_read(logic [7:0] address);
    ring_queue(0, address, 16'hA5C3);
    ring_wait();
  endtask

  task automatic read_counters(logic [7:0] first, int count);
    for (int i = 0; i < count; i++)
      ring_queue(0, first + 8'(i), 16'h5A3C);
    ring_wait();
  endtask

  task automatic read_configuration();
    for (int i = 0; i <= 5; i++)
      ring_queue(0, 8'(i), 16'h0000);
    ring_wait();
  endtask

  // ------------------------------------------------------------------
  // TAP
  typedef struct {
    bit tms;
    bit tdi;
    bit capture;
  } tap_step_t;

  tap_step_t tap_steps [$];
  logic [63:0] tap_captured;
  int tap_capture_count = 0;
  bit tap_idle_tms = 1;
  bit tap_checks = 1;
  realtime tap_quiet_until = 0;

  function automatic void mode_change(bit test_before, bit bist_before, realtime at);
    bit active_before;
    bit active_after;
    active_before = test_before || bist_before;
    active_after = tap.test_mode || tap.bist_mode;
    if (active_before == active_after)
      return;
    if (active_after) begin
      note($sformatf("%s mode requested", tap.test_mode ? "test" : "BIST"));
      begin_hold(1, 1, at, at + 900.0);
      mode_active = 1;
      ring_checks = 0;
      ring_open = 0;
      fast_out_clock_until = NEVER;
      if (tap.test_mode) begin
        link_checks = 0;
        out_clock_checks = 0;
        high_time_known = 0;
      end
      registers.reset(RESET_MODE);
      push_control(CONTROL_RESET, at, 1);
      push_core(reset_config(), at, 1);
      mapping_known = 0;
    end else begin
      note("functional mode requested");
      mode_active = 0;
      mode_exit_pending = 1;
      mode_exit_update = at;
      // test mode ignores mode_hold until test_mode itself drops, four TCK after the request
      await_quiet = 1;
      quiet_from = test_before ? at + 450.0 : at;
      last_skipped = quiet_from;
      if (test_before)
        link_quiet_until = at + 1000.0;
      end_hold(1, 1, at, at + 1000.0);
      tag_base += 2 * TAG_RANGE;
      tag_restart = 1;
      learn_after = at + 1000.0;
      fast_out_clock_until = at + 1000.0;
      link_checks = 1;
      link_block = null;
      out_clock_checks = 1;
      previous_out_rise = -1.0;
      for (int i = COUNTER_FRAMING; i < COUNTER_WIDE_DROP; i++)
        counters[i].forget();
    end
  endfunction

  always @(negedge ring_clk) begin
    bit test_before;
    bit bist_before;
    if (!rst_n && !tap.test_mode)
      tap.reset();
    if (tap_checks && $realtime >= tap_quiet_until && tap.tdo_known() && tdo !== tap.tdo())
      fail($sformatf("tdo is %b in TAP state %s, expected %b", tdo, tap.state.name(), tap.tdo()));
    if (tap_steps.size() > 0) begin
      tap_step_t step;
      step = tap_steps.pop_front();
      if (step.capture) begin
        tap_captured[tap_capture_count] = tdo;
        tap_capture_count++;
      end
      tms = step.tms;
      tdi = step.tdi;
    end else begin
      tms = tap_idle_tms;
      tdi = 0;
    end
    test_before = tap.test_mode;
    bist_before = tap.bist_mode;
    tap.clock(tms, tdi);
    mode_change(test_before, bist_before, $realtime + RING_PERIOD / 2.0);
  end

  function automatic void tap_push(bit tms_value, bit tdi_value, bit capture);
    tap_step_t step;
    step.tms = tms_value;
    step.tdi = tdi_value;
    step.capture = capture;
    tap_steps.push_back(step);
  endfunction

  task automatic tap_wait();
    while (tap_steps.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic tap_test_logic_reset();
    for (int i = 0; i < 5; i++)
      tap_push(1, 0, 0);
    tap_wait();
  endtask

  // from Run-Test/Idle or Test-Logic-Reset, back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    tap_idle_tms = 0;
    if (tap.state == TEST_LOGIC_RESET)
      tap_push(0, 0, 0);
    tap_push(1, 0, 0);
    tap_push(1, 0, 0);
    tap_push(0, 0, 0);
    tap_push(0, 0, 0);
    for (int i = 0; i < 4; i++)
      tap_push(i == 3, code[i], 1);
    tap_push(1, 0, 0);
    tap_push(0, 0, 0);
    tap_capture_count = 0;
    tap_wait();
    captured = tap_captured[3:0];
  endtask

  task automatic tap_data(int length, logic [63:0] value, output logic [63:0] captured);
    tap_idle_tms = 0;
    if (tap.state == TEST_LOGIC_RESET)
      tap_push(0, 0, 0);
    tap_push(1, 0, 0);
    tap_push(0, 0, 0);
    tap_push(0, 0, 0);
    for (int i = 0; i < length; i++)
      tap_push(i == length - 1, value[i], 1);
    tap_push(1, 0, 0);
    tap_push(0, 0, 0);
    tap_capture_count = 0;
    tap_captured = 0;
    tap_wait();
    captured = tap_captured;
  endtask

  task automatic tap_idle(int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // resets
  realtime chip_release = 0;

  // release rst_n just after an fe edge so that the chip frames beat 0 on parity chip_parity
  task automatic release_chip(int chip_parity);
    int edge_number;
    @(posedge fe_clk);
    #1.0;
    edge_number = fe_edge_time.size() - 1;
    if (parity(edge_number + 1) != chip_parity) begin
      @(posedge fe_clk);
      #1.0;
      edge_number++;
    end
    #4.0;
    drain_sram_events();
    if (!chip_started && power_on_pin_events > 0)
      note($sformatf("%0d SRAM pin rule events ignored before rst_n first rose", power_on_pin_events));
    chip_started = 1;
    rst_n = 1;
    chip_release = $realtime;
    tag_base += 2 * TAG_RANGE;
    tag_restart = 1;
    frame_base = edge_number + 3 - 2 * tag_base;
    mapping_known = 1;
    end_hold(1, 1, chip_release, chip_release + 150.0);
    foreach (counters[i])
      counters[i].known = 1;
    // ring_din stays 0 at the two rising edges after rst_n rises
    ring_open = 0;
    repeat (2)
      @(posedge ring_clk);
    ring_open = 1;
  endtask

  task automatic assert_chip_reset();
    drain_sram_events();
    rst_n = 0;
    begin_hold(1, 1, $realtime, $realtime + 1.0);
    registers.reset(RESET_CHIP);
    push_control(CONTROL_RESET, $realtime, 1);
    push_core(reset_config(), $realtime, 1);
    if (!tap.test_mode)
      tap.reset();
    mapping_known = 0;
    ring_open = 0;
  endtask

  task automatic startup(bit opposite, realtime release_after);
    fe_parity = 1;
    traffic = TRAFFIC_EMPTY;
    push_control(CONTROL_RESET, 0, 1);
    push_core(reset_config(), 0, 1);
    begin
      hold_t item;
      item.assert_low = 0;
      item.assert_high = 0;
      item.release_low = NEVER;
      item.release_high = NEVER;
      holds[INPUT].push_back(item);
      holds[CORE].push_back(item);
    end
    foreach (counters[i])
      counters[i].hold(0);

    // The TAP's test_mode register has no reset, so the chip may power up in test mode, and it leaves it
    // within 12 TCK cycles with tms high. rst_n stays low longer than that, and the link and tdo are
    // judged from its release.
    link_quiet_until = release_after;
    tap_quiet_until = release_after;
    #(release_after);
    release_chip(opposite ? 1 - fe_parity : fe_parity);
  endtask

  // after a mode exit: learn the chip's framing, and flip the beat phase if it is opposite to the chips'
  task automatic resynchronize();
    realtime limit;
    limit = $realtime + 8000.0;
    while (!mapping_known && $realtime < limit)
      @(posedge fe_clk);
    if (!mapping_known) begin
      fail("the chip's framing could not be learned from the FIFO writes");
      return;
    end
    if (parity(frame_base) != fe_parity) begin
      ring_write(ADDRESS_CONTROL, registers.configuration.control ^ 16'h0100);
      limit = $realtime + 8000.0;
      while (!mapping_known && $realtime < limit)
        @(posedge fe_clk);
      if (!mapping_known || parity(frame_base) != fe_parity)
        fail("flipping the beat phase bit does not align the chip's framing with the front-end chips");
    end
    ring_write(ADDRESS_CONTROL, registers.configuration.control | 16'h0800);
    ring_write(ADDRESS_CONTROL, registers.configuration.control & ~16'h0800);
  endtask

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  // A control write whose last bit is sampled 100 to 140 ns before a block start, one ring_clk cycle later if
  // needed. A core soft reset released there restarts the FIFO writes a block later than it would if the read
  // side ran sooner than 16 core_clk cycles after its reset.
  task automatic ring_write_before_block(logic [15:0] value);
    ring_wait();
    for (int attempt = 0; attempt < 3; attempt++) begin
      realtime last_bit;
      realtime block_start;
      int edge_number;
      @(posedge ring_clk);
      last_bit = $realtime + 26.0 * RING_PERIOD;
      edge_number = fe_edge_time.size() - 1;
      block_start = fe_edge_time[edge_number];
      while (block_start <= last_bit || parity(edge_number - frame_base) != 0
             || ((edge_number - frame_base) / 2) % BLOCK_CROSSINGS != 0) begin
        edge_number++;
        block_start += FE_PERIOD;
      end
      if (block_start - last_bit >= 100.0 && block_start - last_bit < 140.0) begin
        ring_queue(1, ADDRESS_CONTROL, value);
        ring_wait();
        return;
      end
    end
    fail("no ring_clk edge puts a block start 100 to 140 ns after the last bit of a control write");
  endtask

  // In test mode the ring runs from core_clk. Every frame comes back 27 core_clk cycles after it was sent,
  // a read with the register's contents in its data field.
  task automatic core_ring_frames(logic [25:0] sent [$], logic [25:0] returned [$]);
    bit bits_in [$];
    bit bits_out [$];
    foreach (sent[f]) begin
      for (int b = 25; b >= 0; b--) begin
        bits_in.push_back(sent[f][b]);
        bits_out.push_back(returned[f][b]);
      end
      repeat (3) begin
        bits_in.push_back(0);
        bits_out.push_back(0);
      end
    end
    ring_from_core = 1;
    for (int i = 0; i < bits_in.size() + 27; i++) begin
      bit expected;
      @(negedge core_clk);
      expected = i >= 27 ? bits_out[i - 27] : 1'b0;
      if (ring_dout !== expected) begin
        fail($sformatf("in test mode ring_dout is %b, %0d core_clk cycles after the frames began, expected %b",
                       ring_dout, i, expected));
        break;
      end
      ring_din = i < bits_in.size() ? bits_in[i] : 1'b0;
    end
    ring_din = 0;
    ring_from_core = 0;
  endtask

  function automatic logic [25:0] core_ring_frame(bit write, logic [7:0] address, logic [15:0] data);
    return {1'b1, write, address, data};
  endfunction

  // In test mode core_clk clocks the ring, the soft reset bits reset nothing and a rst_n pulse leaves the TAP
  // and its modes alone. The ports stay empty, so scan_en (fe1_data[1]) is low and every flop works as in
  // function.
  task automatic test_mode_checks();
    logic [25:0] sent [$];
    logic [25:0] returned [$];
    logic [63:0] captured;
    int writes_before;
    sent = '{core_ring_frame(0, 8'h30, 16'hBEEF), core_ring_frame(0, ADDRESS_CONTROL, 16'h1234),
             core_ring_frame(1, ADDRESS_CONTROL, 16'h06FF), core_ring_frame(0, ADDRESS_CONTROL, 16'h0000)};
    returned = '{core_ring_frame(0, 8'h30, 16'hBEEF), core_ring_frame(0, ADDRESS_CONTROL, CONTROL_RESET),
                 core_ring_frame(1, ADDRESS_CONTROL, 16'h06FF), core_ring_frame(0, ADDRESS_CONTROL, 16'h06FF)};
    core_ring_frames(sent, returned);

    // both soft reset bits are set, and the FIFOs go on taking crossings
    writes_before = mode_fifo_writes;
    #(2000.0);
    note($sformatf("%0d FIFO writes in 2 us of test mode with both soft reset bits set", mode_fifo_writes - writes_before));
    if (mode_fifo_writes - writes_before < 50)
      fail($sformatf("only %0d FIFO writes in 2 us of test mode with the soft reset bits set", mode_fifo_writes - writes_before));

    // rst_n resets the ring, not the TAP
    @(negedge core_clk);
    rst_n = 0;
    #(200.0);
    rst_n = 1;
    #(100.0);
    sent = '{core_ring_frame(0, ADDRESS_CONTROL, 16'h0000)};
    returned = '{core_ring_frame(0, ADDRESS_CONTROL, CONTROL_RESET)};
    core_ring_frames(sent, returned);
    tap_data(2, 32'h1, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("TEST_MODE captures %02b after a rst_n pulse in test mode", captured[1:0]));
  endtask

  // let every closed block reach the link
  task automatic settle();
    traffic = TRAFFIC_EMPTY;
    framing_percent = 0;
    #(4000.0);
  endtask

  // ------------------------------------------------------------------
  // directed blocks
  function automatic logic [11:0] centre_word(int address);
    return cluster_word(address, address % 2);
  endfunction

  function automatic logic [95:0] crossing_of(logic [11:0] word [PORTS]);
    logic [95:0] result;
    for (int p = 0; p < PORTS; p++)
      result[12 * p +: 12] = word[p];
    return result;
  endfunction

  task automatic send_block(logic [95:0] crossing [BLOCK_CROSSINGS]);
    int tag;
    tag = queue_block(crossing);
    while (directed.size() > 0)
      @(posedge fe_clk);
    #(1200.0);
  endtask

  function automatic void empty_block(output logic [95:0] crossing [BLOCK_CROSSINGS]);
    for (int c = 0; c < BLOCK_CROSSINGS; c++)
      crossing[c] = 0;
  endfunction

  // ------------------------------------------------------------------
  // runs
  task automatic run_workload();
    realtime load_start;
    traffic = TRAFFIC_FULL;
    #(5000.0);
    load_start = $realtime;
    #(107000.0);
    $display("FIGURE load_start_ns %0d", int'($ceil(load_start)));
    $display("FIGURE load_end_ns %0d", int'($floor($realtime)));
    settle();
    read_counters(ADDRESS_WIDE_DROP, 4);
    read_counters(ADDRESS_BUSY, 1);
    read_counters(ADDRESS_FRAMING, 1);
    if (aborted_blocks != 0)
      fail($sformatf("%0d blocks aborted under full load", aborted_blocks));
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  task automatic run_drain();
    ring_write(ADDRESS_CONTROL, 16'h007F);
    #(2500.0);
    traffic = TRAFFIC_FULL;
    #(8000.0);
    note("core_clk stopped");
    core_enable = 0;
    out_clock_checks = 0;
    high_time_known = 0;
    #(9000.0);
    measure_crossings = 1;
    core_enable = 1;
    previous_out_rise = -1.0;
    out_clock_checks = 1;
    #(1000.0);
    note($sformatf("core_clk restarted, %0d blocks dropped at the FIFOs", dropped_blocks));
    if (dropped_blocks == 0)
      fail("the FIFOs never filled while core_clk was stopped");
    #(63000.0);
    measure_crossings = 0;
    settle();
    read_counters(ADDRESS_BUSY, 8);
    read_counters(ADDRESS_WIDE_DROP, 4);
    note($sformatf("%0d blocks aborted at the output buffer", aborted_blocks));
    if (aborted_blocks == 0)
      fail("the backlog did not fill the output buffer, no output abort was seen");
    if (crossing_cycles_count < 100)
      fail($sformatf("only %0d crossing reads measured while crossings waited", crossing_cycles_count));
    else if (crossing_cycles_sum / crossing_cycles_count > 3.001)
      fail($sformatf("%0.3f core cycles per crossing while crossings wait", crossing_cycles_sum / crossing_cycles_count));
    $display("FIGURE crossing_cycles %0.2f", crossing_cycles_count > 0 ? crossing_cycles_sum / crossing_cycles_count : 0.0);
  endtask

  // core_clk at about 120 MHz: full blocks need more link time than a block period
  task automatic run_abort();
    if (core_period < 8.0)
      fail($sformatf("run abort needs core_clk slower than 125 MHz, it has %0.2f ns", core_period));
    traffic = TRAFFIC_FULL;
    #(80000.0);
    settle();
    read_counters(ADDRESS_WIDE_DROP, 4);
    note($sformatf("%0d blocks aborted at the output buffer", aborted_blocks));
    if (aborted_blocks == 0)
      fail("full load at this core_clk never filled the output buffer");
  endtask

  task automatic program_regions();
    ring_queue(1, ADDRESS_REGION + 1, region_value(4, 3));
    ring_queue(1, ADDRESS_REGION + 3, region_value(-2, 5));
    ring_queue(1, ADDRESS_WIDTH_LIMIT, 16'd12);
    ring_wait();
    #(2500.0);
  endtask

  task automatic run_chip_reset();
    realtime started;
    ring_queue(1, ADDRESS_CONTROL, 16'h00FE);
    program_regions();
    traffic = TRAFFIC_FULL;
    framing_ports = 8'h01;
    framing_percent = 10;
    started = $realtime;
    #(3000.0);
    ring_read(ADDRESS_FRAMING);
    wait_ns(10000.0 - ($realtime - started));
    #(2.1);
    note("rst_n asserted");
    assert_chip_reset();
    #(300.0);
    release_chip(fe_parity);
    ring_read(ADDRESS_REGION + 1);
    read_configuration();
    #(12000.0);
    settle();
    read_counters(ADDRESS_BUSY, 1);
    read_counters(ADDRESS_FRAMING, 1);
    read_counters(ADDRESS_WIDE_DROP, 4);
  endtask

  task automatic run_input_reset();
    program_regions();
    traffic = TRAFFIC_FULL;
    framing_ports = 8'h06;
    framing_percent = 10;
    #(12000.0);
    ring_write(ADDRESS_CONTROL, 16'h02FD);
    ring_queue(0, ADDRESS_FRAMING + 2, 16'h0);
    ring_queue(0, ADDRESS_BUSY + 2, 16'h0);
    ring_queue(1, ADDRESS_CONTROL, 16'h00FD);
    ring_queue(0, ADDRESS_CONTROL, 16'h0);
    ring_wait();
    #(12000.0);
    settle();
    read_configuration();
    read_counters(ADDRESS_FRAMING, 4);
    read_counters(ADDRESS_BUSY, 1);
    read_counters(ADDRESS_WIDE_DROP, 4);
  endtask

  task automatic run_core_reset();
    program_regions();
    traffic = TRAFFIC_FULL;
    framing_ports = 8'h20;
    framing_percent = 5;
    #(12000.0);
    ring_write(ADDRESS_CONTROL, 16'h04FF);
    ring_queue(0, ADDRESS_TRUNCATED, 16'h0);
    ring_queue(0, ADDRESS_WIDE_DROP, 16'h0);
    ring_queue(0, ADDRESS_FRAMING + 5, 16'h0);
    // a configuration write while the core domain is held, used from its release
    ring_queue(1, ADDRESS_REGION + 1, region_value(-1, 6));
    ring_write_before_block(16'h00FF);
    ring_read(ADDRESS_CONTROL);
    #(12000.0);
    settle();
    read_configuration();
    read_counters(ADDRESS_WIDE_DROP, 4);
    read_counters(ADDRESS_FRAMING + 5, 1);

    // both soft resets together, released together, with port 6 disabled while they are held
    traffic = TRAFFIC_FULL;
    framing_percent = 5;
    #(3000.0);
    ring_write(ADDRESS_CONTROL, 16'h06DF);
    ring_write(ADDRESS_CONTROL, 16'h00DF);
    #(8000.0);
    settle();
    read_counters(ADDRESS_WIDE_DROP, 4);
    read_counters(ADDRESS_FRAMING + 5, 1);
  endtask

  task automatic run_beat_phase();
    traffic = TRAFFIC_CALIBRATION;
    #(10000.0);
    read_counters(ADDRESS_FRAMING, 8);
    for (int p = 0; p < PORTS; p++)
      if (ring_value[ADDRESS_FRAMING + 8'(p)] == 0)
        fail($sformatf("no framing error counted at port %0d in the wrong beat phase", p + 1));
    ring_write(ADDRESS_CONTROL, 16'h01FF);
    ring_write(ADDRESS_CONTROL, 16'h09FF);
    ring_write(ADDRESS_CONTROL, 16'h01FF);
    if (!mapping_known)
      fail("the chip's framing was not learned after the flip");
    else if (parity(frame_base) != fe_parity)
      fail("after the flip the chip still frames opposite to the front-end chips");
    #(10000.0);
    read_counters(ADDRESS_FRAMING, 8);
    for (int p = 0; p < PORTS; p++)
      if (ring_value[ADDRESS_FRAMING + 8'(p)] != 0)
        fail($sformatf("framing errors counted at port %0d after the flip", p + 1));
    ring_write(ADDRESS_CONTROL, 16'h01F7);
    #(2500.0);
    traffic = TRAFFIC_RANDOM;
    framing_ports = 8'h08;
    framing_percent = 20;
    #(12000.0);
    settle();
    read_counters(ADDRESS_FRAMING + 3, 1);
  endtask

  task automatic run_tap();
    logic [63:0] captured;
    logic [3:0] instruction;
    traffic = TRAFFIC_RANDOM;
    #(3000.0);

    // IDCODE after reset, then the shifted-in bits
    tap_data(40, 64'h0000_00A5, captured);
    if (captured[31:0] != IDCODE_VALUE || captured[39:32] != 8'hA5)
      fail($sformatf("IDCODE scan of 40 bits returns %010h", captured[39:0]));

    // BYPASS and an unused code
    tap_instruction(INSTRUCTION_BYPASS, instruction);
    if (instruction != 4'b0001)
      fail($sformatf("instruction register captures %04b", instruction));
    tap_data(8, 32'h0000_00B6, captured);
    if (captured[7:0] != 8'h6C)
      fail($sformatf("BYPASS returns %02h for B6", captured[7:0]));
    tap_instruction(4'b0101, instruction);
    tap_data(4, 32'h0000_0009, captured);
    if (captured[3:0] != 4'b0010)
      fail($sformatf("code 0101 does not select BYPASS, returns %04b", captured[3:0]));
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 0, captured);

    // Test-Logic-Reset through tms in mid-traffic, and an IDCODE scan right after it
    tap_instruction(INSTRUCTION_BYPASS, instruction);
    tap_idle(7);
    note("Test-Logic-Reset through tms");
    tap_test_logic_reset();
    tap_data(32, 0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE not selected by Test-Logic-Reset, reads %08h", captured));
    #(4000.0);

    // test mode, cleared by Test-Logic-Reset
    traffic = TRAFFIC_EMPTY;
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 32'h1, captured);
    tap_idle(12);
    test_mode_checks();
    tap_test_logic_reset();
    traffic = TRAFFIC_RANDOM;
    tap_idle_tms = 1;
    tap_idle(12);
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 0, captured);
    tap_idle_tms = 1;
    #(1500.0);
    reopen_ring();
    resynchronize();
    #(6000.0);

    // BIST mode, cleared by Test-Logic-Reset
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 32'h2, captured);
    tap_idle(20);
    tap_test_logic_reset();
    tap_idle_tms = 1;
    #(1500.0);
    reopen_ring();
    read_configuration();
    resynchronize();
    #(8000.0);
    tap_load();
    settle();
  endtask

  // The power window of tap mode: full load in function while IDCODE and BIST_STATUS are read back to back
  // at the full TCK rate. No BIST run has been started, so BIST_STATUS captures zeros.
  localparam int TAP_ROUNDS = 4;

  task automatic tap_load();
    logic [63:0] captured;
    logic [3:0] instruction;
    realtime tap_start;
    traffic = TRAFFIC_FULL;
    #(5000.0);
    tap_start = $realtime;
    for (int round = 0; round < TAP_ROUNDS; round++) begin
      tap_instruction(INSTRUCTION_IDCODE, instruction);
      tap_data(32, 64'($urandom), captured);
      if (captured[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE reads %08h under full load", captured[31:0]));
      tap_instruction(INSTRUCTION_BIST_STATUS, instruction);
      tap_data(16, 64'($urandom), captured);
      if (captured[15:0] != 16'h0000)
        fail($sformatf("BIST_STATUS reads %04h under full load with no BIST run", captured[15:0]));
    end
    $display("FIGURE tap_start_ns %0d", int'($ceil(tap_start)));
    $display("FIGURE tap_end_ns %0d", int'($floor($realtime)));
    tap_idle_tms = 1;
    tap_idle(6);
  endtask

  // start a run through BIST_CTRL and read BIST_STATUS until it reports done
  task automatic bist_run(output logic [63:0] captured);
    logic [3:0] instruction;
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 64'h1, captured);
    #(38000.0);
    tap_instruction(INSTRUCTION_BIST_STATUS, instruction);
    for (int poll = 0; poll < 8; poll++) begin
      tap_data(16, 0, captured);
      if (captured[0])
        break;
      #(2000.0);
    end
    if (!captured[0])
      fail("BIST never reports done");
  endtask

  task automatic run_bist();
    logic [63:0] captured;
    logic [3:0] instruction;
    int busy_reads;
    program_regions();
    traffic = TRAFFIC_FULL;
    #(4000.0);

    // a start outside BIST mode is ignored
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 64'h1, captured);
    tap_idle(40);
    for (int m = 0; m <= BUFFER_MEMORY; m++)
      if (bist_accesses[m][0] + bist_accesses[m][1] != 0)
        fail("BIST ran after a start outside BIST mode");
    note("BIST mode through the TAP");
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 32'h2, captured);
    tap_idle(10);
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 32'h1, captured);
    tap_data(1, 32'h0, captured);
    if (captured[0] !== 1'b1)
      fail("BIST_CTRL does not capture busy right after the start");
    #(36000.0);
    tap_instruction(INSTRUCTION_BIST_STATUS, instruction);
    busy_reads = 0;
    forever begin
      tap_data(16, 0, captured);
      if (captured[0] || busy_reads == 8)
        break;
      busy_reads++;
      #(2000.0);
    end
    note($sformatf("BIST_STATUS %04h", captured[15:0]));
    if (!captured[0])
      fail("BIST never reports done");
    if (captured[1])
      fail($sformatf("BIST reports a failure: memory %0d, port %0d, address %0d", captured[5:2], captured[6], captured[14:7]));
    if (captured[15])
      fail("BIST_STATUS bit 15 is set");
    for (int m = 0; m <= BUFFER_MEMORY; m++)
      for (int b = 0; b < 2; b++)
        if (bist_accesses[m][b] < 1000)
          fail($sformatf("BIST made only %0d accesses to port %s of memory %0d", bist_accesses[m][b], b ? "B" : "A", m));

    // power window: the first memory access of this run to its last
    $display("FIGURE bist_start_ns %0d", int'($ceil(bist_first_access)));
    $display("FIGURE bist_end_ns %0d", int'($floor(bist_last_access)));

    // a stuck bit in the FIFO of port 4
    fault_memory = 3;
    fault_address = 8'h45;
    fault_bit = 7;
    fault_value = 1;
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 64'h1, captured);
    #(42000.0);
    tap_instruction(INSTRUCTION_BIST_STATUS, instruction);
    tap_data(16, 0, captured);
    note($sformatf("BIST_STATUS %04h with a stuck bit at address 45 of memory 3", captured[15:0]));
    if (captured[15:0] != {1'b0, 8'h45, 1'b0, 4'd3, 1'b1, 1'b1})
      fail($sformatf("BIST_STATUS %04h, expected done, fail, memory 3, port A, address 45", captured[15:0]));
    fault_memory = -1;

    // a clean run after the failing one clears fail and its fields, and busy falls at done
    bist_run(captured);
    if (captured[15:0] != 16'h0001)
      fail($sformatf("BIST_STATUS %04h after a clean run that followed a failing one, expected 0001", captured[15:0]));
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_CTRL still captures busy after the run is done");

    // a stuck bit in the read path of port B of the output buffer, seen in the middle of port B's March
    fault_memory = BUFFER_MEMORY;
    fault_port = 1;
    fault_address = 8'h9A;
    fault_bit = 3;
    fault_value = 1;
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 64'h1, captured);
    #(30000.0);
    tap_data(1, 64'h0, captured);
    if (captured[0] !== 1'b1)
      fail("BIST_CTRL does not capture busy while port B is under test");
    #(12000.0);
    tap_instruction(INSTRUCTION_BIST_STATUS, instruction);
    tap_data(16, 0, captured);
    note($sformatf("BIST_STATUS %04h with a stuck bit on port B at address 9A of memory 8", captured[15:0]));
    if (captured[15:0] != {1'b0, 8'h9A, 1'b1, 4'd8, 1'b1, 1'b1})
      fail($sformatf("BIST_STATUS %04h, expected done, fail, memory 8, port B, address 9A", captured[15:0]));
    fault_memory = -1;
    fault_port = -1;

    // leaving BIST mode during a run stops it with done clear
    tap_instruction(INSTRUCTION_BIST_CTRL, instruction);
    tap_data(1, 64'h1, captured);
    #(5000.0);
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 32'h0, captured);
    tap_idle(12);
    tap_instruction(INSTRUCTION_BIST_STATUS, instruction);
    tap_data(16, 0, captured);
    if (captured[0])
      fail($sformatf("BIST_STATUS %04h reports done after BIST mode was left during a run", captured[15:0]));
    tap_idle_tms = 1;
    #(1500.0);
    reopen_ring();
    read_configuration();
    read_counters(ADDRESS_WIDE_DROP, 4);
    resynchronize();
    program_regions();
    #(10000.0);
    settle();
    read_counters(ADDRESS_WIDE_DROP, 4);
  endtask

  // Scan shift as a tester runs it: test mode through the TAP, fe_clk held, scan_en (fe1_data[1]) high and
  // random data into every chain input (fek_data[0]) at the 40 ns of sdc/shift.sdc. The RTL has no chains, so
  // only the TAP, the mode change and the chip's return to function are judged.
  localparam real FUNCTION_PERIOD = 7.5;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CAPTURE_PERIOD = 20.0;

  // The shift window holds most of the run's core_clk cycles, so that 40 ns is the usual period of the whole
  // run, as the power check of shift mode wants, and not the 7.5 ns before and after it. The power check of
  // capture mode wants 20 ns instead, so its load runs with +shift_cycles=0 and a capture window of more
  // cycles than the rest of the run together (scripts/power_loads).
  int shift_cycles = 12000;
  int capture_cycles = 500;

  // longer than any chain
  localparam int LOAD_CYCLES = 1000;

  task automatic shift_random(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int p = 0; p < PORTS; p++)
        fe_data[p][0] = 1'($urandom);
      @(posedge core_clk);
    end
  endtask

  // Every port takes a new random word, as the primary inputs of a pattern set would, with scan_en
  // (fe1_data[1]) held low.
  function automatic void capture_inputs();
    for (int p = 0; p < PORTS; p++)
      fe_data[p] = 6'($urandom);
    fe_data[0][1] = 0;
  endfunction

  // capture at the 20 ns of sdc/capture.sdc from the loaded chains
  task automatic scan_capture();
    realtime capture_start;
    @(negedge core_clk);
    capture_inputs();
    core_period = CAPTURE_PERIOD;
    @(posedge core_clk);
    capture_start = $realtime;
    for (int cycle = 0; cycle < capture_cycles; cycle++) begin
      @(negedge core_clk);
      capture_inputs();
      @(posedge core_clk);
    end
    // the generator takes the new period at this edge, so the first shift edge comes 30 ns later
    core_period = SHIFT_PERIOD;
    $display("FIGURE capture_start_ns %0d", int'($ceil(capture_start)));
    $display("FIGURE capture_end_ns %0d", int'($floor($realtime)));
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++)
      fe_data[p] = 0;
  endtask

  task automatic run_scan_shift();
    logic [63:0] captured;
    logic [3:0] instruction;
    realtime shift_start;
    traffic = TRAFFIC_FULL;
    #(6000.0);
    settle();

    // IDCODE, then test mode
    tap_data(32, 0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h before test mode", captured[31:0]));
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    if (instruction != 4'b0001)
      fail($sformatf("instruction register captures %04b", instruction));
    tap_data(2, 32'h1, captured);
    if (captured[1:0] != 2'b00)
      fail($sformatf("TEST_MODE captures %02b before test mode was set", captured[1:0]));
    tap_idle(12);
    tap_data(2, 32'h1, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("TEST_MODE captures %02b in test mode", captured[1:0]));

    // shift clock, then scan_en
    fe_enable = 0;
    #(2.0 * FE_PERIOD);
    for (int p = 0; p < PORTS; p++)
      fe_data[p] = 0;
    @(posedge core_clk);
    core_period = SHIFT_PERIOD;
    repeat (2)
      @(posedge core_clk);
    @(negedge core_clk);
    fe_data[0][1] = 1;
    scan_loaded = 1;
    @(posedge core_clk);

    // chain load, then the capture window
    shift_random(LOAD_CYCLES);
    scan_capture();
    fe_data[0][1] = 1;
    @(posedge core_clk);

    // shift window
    shift_start = $realtime;
    shift_random(shift_cycles);
    $display("FIGURE shift_start_ns %0d", int'($ceil(shift_start)));
    $display("FIGURE shift_end_ns %0d", int'($floor($realtime)));

    // scan_en low with rst_n, which clears the shifted data and keeps the TAP in test mode
    @(negedge core_clk);
    for (int p = 0; p < PORTS; p++)
      fe_data[p] = 0;
    rst_n = 0;
    #(200.0);
    rst_n = 1;
    core_period = FUNCTION_PERIOD;
    fe_enable = 1;
    #(100.0);
    scan_loaded = 0;
    note($sformatf("%0d SRAM pin rule events ignored while the flops held scan data", scan_pin_events));
    tap_data(2, 32'h1, captured);
    if (captured[1:0] != 2'b01)
      fail($sformatf("TEST_MODE captures %02b after the shift and a rst_n pulse", captured[1:0]));

    // Test-Logic-Reset leaves test mode
    tap_test_logic_reset();
    traffic = TRAFFIC_FULL;
    tap_idle_tms = 1;
    tap_idle(12);
    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
    tap_data(2, 0, captured);
    if (captured[1:0] != 2'b00)
      fail($sformatf("TEST_MODE captures %02b after Test-Logic-Reset", captured[1:0]));
    tap_idle_tms = 1;
    #(1500.0);
    reopen_ring();
    read_configuration();
    resynchronize();
    #(8000.0);
    settle();
    read_counters(ADDRESS_WIDE_DROP, 4);
  endtask

  task automatic run_directed();
    logic [95:0] crossing [BLOCK_CROSSINGS];
    logic [11:0] word [PORTS];
    int disabled_ports [2] = '{2, 4};
    #(1000.0);

    // merge example, half-strips 255 and 256, ties and edge segments
    empty_block(crossing);
    word = '{default: 12'h000};
    word[0] = cluster_word(254, 0);
    word[1] = cluster_word(2, 2);
    word[5] = cluster_word(2, 0);
    crossing[0] = crossing_of(word);
    word = '{default: 12'h000};
    word[0] = cluster_word(254, 0);
    word[1] = cluster_word(0, 0);
    word[4] = cluster_word(254, 0);
    crossing[1] = crossing_of(word);
    word[1] = cluster_word(1, 1);
    crossing[2] = crossing_of(word);
    word = '{default: 12'h000};
    word[1] = cluster_word(2, 0);
    word[4] = cluster_word(254, 0);
    word[5] = cluster_word(6, 0);
    crossing[3] = crossing_of(word);
    word = '{default: 12'h000};
    word[1] = cluster_word(254, 0);
    word[5] = cluster_word(250, 0);
    word[6] = cluster_word(2, 0);
    crossing[5] = crossing_of(word);
    word = '{default: 12'h000};
    word[0] = cluster_word(2, 0);
    word[7] = cluster_word(252, 0);
    word[3] = cluster_word(4, 0);
    word[6] = cluster_word(254, 0);
    crossing[7] = crossing_of(word);
    send_block(crossing);

    // merges at the width limit of 4 strips
    ring_write(ADDRESS_WIDTH_LIMIT, 16'd4);
    #(2500.0);
    empty_block(crossing);
    word = '{default: 12'h000};
    word[0] = cluster_word(254, 0);
    word[1] = cluster_word(2, 2);
    word[2] = cluster_word(20, 3);
    word[4] = cluster_word(254, 0);
    word[5] = cluster_word(3, 3);
    word[6] = cluster_word(21, 3);
    word[7] = cluster_word(20, 4);
    crossing[2] = crossing_of(word);
    crossing[6] = crossing_of(word);
    send_block(crossing);
    ring_write(ADDRESS_WIDTH_LIMIT, 16'd16);

    // offsets and windows at their limits, and a tie under an offset
    ring_queue(1, ADDRESS_REGION + 2, region_value(-3, 2));
    ring_queue(1, ADDRESS_REGION + 1, region_value(2, 4));
    ring_wait();
    #(2500.0);
    empty_block(crossing);
    word = '{default: 12'h000};
    word[2] = cluster_word(100, 0);
    word[6] = cluster_word(99, 1);
    crossing[0] = crossing_of(word);
    word[6] = cluster_word(100, 0);
    crossing[1] = crossing_of(word);
    word[6] = cluster_word(95, 1);
    crossing[2] = crossing_of(word);
    word = '{default: 12'h000};
    word[1] = cluster_word(100, 0);
    word[5] = cluster_word(98, 0);
    word[6] = cluster_word(106, 0);
    crossing[3] = crossing_of(word);
    word = '{default: 12'h000};
    word[1] = cluster_word(0, 0);
    word[4] = cluster_word(254, 0);
    word[5] = cluster_word(6, 0);
    crossing[4] = crossing_of(word);
    send_block(crossing);
    ring_queue(1, ADDRESS_REGION + 2, REGION_RESET);
    ring_queue(1, ADDRESS_REGION + 1, REGION_RESET);
    ring_wait();
    #(2500.0);

    // thirteen candidates, then twelve
    begin
      int bends [13] = '{3, -1, 1, 0, 2, -2, 1, -1, 0, 0, 3, -3, 5};
      empty_block(crossing);
      for (int c = 0; c < 4; c++) begin
        word = '{default: 12'h000};
        for (int s = 0; s < SEGMENTS; s++)
          if (4 * c + s < 13) begin
            word[s] = centre_word(100 + 2 * c);
            word[s + 4] = centre_word(100 + 2 * c + bends[4 * c + s]);
          end
        crossing[2 * c] = crossing_of(word);
      end
      send_block(crossing);
      crossing[6] = 0;
      send_block(crossing);
    end

    // disabled port: its clusters and framing errors are ignored, a bottom port and a top port
    foreach (disabled_ports[i]) begin
      int port;
      int partner;
      port = disabled_ports[i];
      partner = port < SEGMENTS ? port + SEGMENTS : port - SEGMENTS;
      ring_write(ADDRESS_CONTROL, 16'h00FF & ~(16'h1 << port));
      #(2500.0);
      empty_block(crossing);
      for (int c = 0; c < BLOCK_CROSSINGS; c++) begin
        word = '{default: 12'h000};
        word[port] = c % 2 ? cluster_word(60, 0) : 12'h0F0;
        word[partner] = cluster_word(61, 1);
        crossing[c] = crossing_of(word);
      end
      send_block(crossing);
      ring_write(ADDRESS_CONTROL, 16'h00FF);
      #(2500.0);
    end

    // random traffic under a changed configuration
    program_regions();
    traffic = TRAFFIC_RANDOM;
    #(10000.0);
    settle();
    read_counters(ADDRESS_WIDE_DROP, 4);
    read_counters(ADDRESS_FRAMING, 8);
  endtask

  task automatic run_counters();
    ring_write(ADDRESS_WIDTH_LIMIT, 16'd0);
    #(2500.0);
    traffic = TRAFFIC_NO_EDGES;
    #(207000.0);
    read_counters(ADDRESS_WIDE_DROP, 1);
    if (ring_last_returned.data != 16'hFFFF)
      fail($sformatf("wide drop counter at %04h after more than 65535 drops", ring_last_returned.data));

    // a write to a counter changes nothing, an unknown address passes unchanged
    ring_write(ADDRESS_WIDE_DROP, 16'h1234);
    ring_queue(0, ADDRESS_WIDE_DROP, 16'h0);
    ring_queue(0, 8'h30, 16'hBEEF);
    ring_queue(1, 8'h7F, 16'h1357);
    ring_wait();

    // clear holds every counter at zero while events go on
    ring_write(ADDRESS_CONTROL, 16'h08FF);
    #(4500.0);
    read_counters(ADDRESS_WIDE_DROP, 1);
    if (ring_last_returned.data != 0)
      fail("wide drop counter not held at zero by the clear bit");
    ring_write(ADDRESS_CONTROL, 16'h00FF);
    #(4000.0);
    read_counters(ADDRESS_WIDE_DROP, 1);

    // an exact burst of framing errors
    traffic = TRAFFIC_EMPTY;
    #(3000.0);
    burst_port = 4;
    burst_left = 37;
    #(4000.0);
    read_counters(ADDRESS_FRAMING, 8);
    if (ring_last_returned.data != 0)
      fail("framing errors counted on port 8");
    ring_read(ADDRESS_FRAMING + 4);
    if (ring_last_returned.data != 37)
      fail($sformatf("framing error counter of port 5 reads %0d after 37 errors", ring_last_returned.data));

    // the same burst on disabled port 7 counts nothing
    ring_write(ADDRESS_CONTROL, 16'h00BF);
    #(2500.0);
    burst_port = 6;
    burst_left = 37;
    #(4000.0);
    ring_read(ADDRESS_FRAMING + 6);
    if (ring_last_returned.data != 0)
      fail($sformatf("framing error counter of disabled port 7 reads %0d", ring_last_returned.data));
    settle();
  endtask

  // ------------------------------------------------------------------
  task automatic finish_run();
    drain_sram_events();
    if (blocks_written < 20)
      fail($sformatf("only %0d blocks reached the output buffer", blocks_written));
    if (link_blocks < 20)
      fail($sformatf("only %0d blocks were sent on the link", link_blocks));
    if (sendable.size() > 0 && sendable[0].complete < $realtime - 2000.0)
      fail($sformatf("block %0d stayed in the output buffer", sendable[0].block_number));
    note($sformatf("%0d crossings written, %0d blocks checked (%0d across a configuration change), %0d stubs, %0d blocks sent, %0d dropped at the FIFOs, %0d aborted, worst latency %0d",
                   written_crossings, blocks_written, blocks_with_alternatives, stubs_checked, link_blocks, dropped_blocks,
                   aborted_blocks, worst_latency));
    finishing = 1;
    if (errors == 0 && first_error == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    void'($value$plusargs("capture_cycles=%d", capture_cycles));
    // scan_shift keeps its own two periods, whatever +period_ns gives
    if (test_name == "scan_shift")
      core_period = FUNCTION_PERIOD;
    void'($urandom(seed + test_name.len()));
    for (int i = 0; i < COUNTERS; i++)
      counters[i] = new($sformatf("counter %02h", ADDRESS_BUSY + i));
    for (int p = 0; p < PORTS; p++)
      fe_data[p] = 0;
    watchdog = test_name == "scan_shift" ? 700000.0 : test_name == "counters" || test_name == "bist" ? 400000.0 : 250000.0;
    fork
      begin
        #(watchdog);
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog));
        $display("BENCH FAIL %s", first_error);
        $finish;
      end
    join_none

    // core_reset releases rst_n two fe_clk cycles earlier, which puts its block starts 22.7 ns after every other
    // ring_clk edge; ring_write_before_block needs that phase
    startup(test_name == "beat_phase", test_name == "core_reset" ? 1325.0 : 1350.0);
    case (test_name)
      "workload": run_workload();
      "drain": run_drain();
      "chip_reset": run_chip_reset();
      "input_reset": run_input_reset();
      "core_reset": run_core_reset();
      "beat_phase": run_beat_phase();
      "tap": run_tap();
      "bist": run_bist();
      "directed": run_directed();
      "counters": run_counters();
      "abort": run_abort();
      "scan_shift": run_scan_shift();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
