`timescale 1ns/1ps
// Testbench package: SRAM pin events, fault injection and counter expectations
package nacalar_tb_pkg;
  import nacalar_model_pkg::*;

  localparam int BUFFER_MEMORY = 8;

  typedef enum int {ACCESS_READ, ACCESS_WRITE, ACCESS_WRITE_THROUGH} access_e;

  typedef struct {
    realtime at;
    int memory;
    bit port_b;
    access_e access;
    bit bist;
    int address;
    logic [31:0] data;
  } sram_event_t;

  // filled by the SRAM models
  sram_event_t sram_events [$];
  string sram_violations [$];
  int sram_models = 0;

  // a stuck bit that the SRAM models apply while fault_memory is set; with fault_port 0 or 1 it sits
  // in that port's read path alone, and the cell itself keeps its data
  int fault_memory = -1;
  int fault_port = -1;
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1;

  // memory number as BIST_STATUS gives it: FIFO of port k is k - 1, the output buffer 8
  function automatic int memory_index(string path, bit buffer);
    int place;
    int number;
    sram_models++;
    if (buffer)
      return BUFFER_MEMORY;
    place = -1;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "g_port") begin
        place = i + 6;
        break;
      end
    if (place < 0) begin
      sram_violations.push_back($sformatf("FIFO SRAM %s has no g_port index in its name", path));
      return -1;
    end
    while (place < path.len() && (path.getc(place) < "0" || path.getc(place) > "9"))
      place++;
    number = 0;
    while (place < path.len() && path.getc(place) >= "0" && path.getc(place) <= "9") begin
      number = 10 * number + (path.getc(place) - "0");
      place++;
    end
    return number;
  endfunction

  function automatic void sram_record(int memory, bit port_b, access_e access, bit bist, int address, logic [31:0] data);
    sram_event_t item;
    item.at = $realtime;
    item.memory = memory;
    item.port_b = port_b;
    item.access = access;
    item.bist = bist;
    item.address = address;
    item.data = data;
    sram_events.push_back(item);
  endfunction

  function automatic void sram_violation(string text);
    sram_violations.push_back($sformatf("%0.3f ns: %s", $realtime, text));
  endfunction

  function automatic logic [31:0] apply_fault(int memory, bit port_b, bit read, int address, logic [31:0] data);
    if (fault_memory >= 0 && memory == fault_memory && address == fault_address
        && (fault_port < 0 || (read && fault_port == int'(port_b))))
      data[fault_bit] = fault_value;
    return data;
  endfunction

  // Expected range of a counter read. Events carry the time at which the pins show them; an event is
  // certain to be in a snapshot taken 2 us later, and only possible inside the uncertain windows.
  class counter_expectation;
    string name;
    realtime event_time [$];
    int event_amount [$];
    bit event_certain [$];
    // events after base_possible may be counted, after base_certain they must be
    realtime base_possible;
    realtime base_certain;
    // while the domain is held the read returns the snapshot taken before held_from
    bit held;
    realtime held_from;
    realtime previous_possible;
    realtime previous_certain;
    bit known;

    function new(string counter_name);
      name = counter_name;
      base_possible = 0;
      base_certain = 0;
      held = 0;
      known = 1;
    endfunction

    function void add(realtime at, int amount, bit certain);
      if (amount == 0)
        return;
      event_time.push_back(at);
      event_amount.push_back(amount);
      event_certain.push_back(certain);
    endfunction

    // counting restarts from zero at a time between from and up_to
    function void restart(realtime from, realtime up_to);
      base_possible = from;
      base_certain = up_to;
      known = 1;
    endfunction

    function void hold(realtime from);
      held = 1;
      held_from = from;
      previous_possible = base_possible;
      previous_certain = base_certain;
    endfunction

    function void release_hold(realtime from, realtime up_to);
      held = 0;
      restart(from, up_to);
    endfunction

    function void forget();
      known = 0;
    endfunction

    function longint sum(realtime after, realtime up_to, bit certain_only);
      longint total;
      total = 0;
      foreach (event_time[i])
        if (event_time[i] > after && event_time[i] <= up_to && (event_certain[i] || !certain_only))
          total += event_amount[i];
      return total;
    endfunction

    // lowest and highest value that a read whose frame ends at read_end may return
    function void range(realtime read_end, realtime lag, output int lowest, output int highest);
      realtime snapshot_end;
      realtime possible;
      realtime certain;
      snapshot_end = held ? held_from : read_end;
      possible = held ? previous_possible : base_possible;
      certain = held ? previous_certain : base_certain;
      lowest = saturate(sum(certain, snapshot_end - lag, 1));
      highest = saturate(sum(possible, snapshot_end, 0));
    endfunction
  endclass

  // a block that the core has read whole, with every result that the configuration in effect allows
  class expected_block;
    int first_tag;
    int block_number;
    realtime last_read;
    realtime read_time [BLOCK_CROSSINGS];
    bit optional;
    block_result_t alternative [$];
    int wide_drop [$][BLOCK_CROSSINGS];

    function new(int tag);
      first_tag = tag;
      block_number = (tag / BLOCK_CROSSINGS) % 128;
      optional = 0;
    endfunction

    function int matching(logic [15:0] words [$]);
      foreach (alternative[a]) begin
        bit same;
        same = alternative[a].words.size() == words.size();
        for (int i = 0; same && i < words.size(); i++)
          same = alternative[a].words[i] == words[i];
        if (same)
          return a;
      end
      return -1;
    endfunction

    function int smallest_size();
      int size;
      size = 1 + SELECTED;
      foreach (alternative[a])
        if (alternative[a].words.size() < size)
          size = alternative[a].words.size();
      return size;
    endfunction

    function string describe(int a);
      string text;
      text = "";
      foreach (alternative[a].words[i])
        text = {text, $sformatf(" %04h", alternative[a].words[i])};
      return text;
    endfunction
  endclass

  // a block in the output buffer, due on the link
  class buffered_block;
    int block_number;
    logic [15:0] words [$];
    realtime complete;
  endclass

endpackage
