// Replay testbench. It applies a vector file of atpg/replay/replay.py to the
// netlist's ports at the event times of each cycle's waveform table, and
// compares every strobe that is not masked.
`timescale 1ns/1ps
module replay_tb;
  localparam int INPUTS = 55;
  localparam int OUTPUTS = 19;
  localparam int TABLES = 8;
  localparam int SLOTS = 8;
  localparam int CODES = 128;
  localparam int REPORTED = 20;

  // Ports
  logic [INPUTS-1:0] drive = '0;
  wire [15:0] out_data;
  wire out_clk;
  wire ring_dout;
  wire tdo;
`ifdef FAULTS
  logic [31:0] fault_select = 32'hffffffff;
`endif

  nacalar_cic dut (
    .core_clk  (drive[0]),
    .fe_clk    (drive[1]),
    .ring_clk  (drive[2]),
    .ring_din  (drive[3]),
    .rst_n     (drive[4]),
    .tdi       (drive[5]),
    .tms       (drive[6]),
    .fe1_data  (drive[12:7]),
    .fe2_data  (drive[18:13]),
    .fe3_data  (drive[24:19]),
    .fe4_data  (drive[30:25]),
    .fe5_data  (drive[36:31]),
    .fe6_data  (drive[42:37]),
    .fe7_data  (drive[48:43]),
    .fe8_data  (drive[54:49]),
`ifdef FAULTS
    .fault_select (fault_select),
`endif
    .out_data  (out_data),
    .out_clk   (out_clk),
    .ring_dout (ring_dout),
    .tdo       (tdo)
  );

  string input_names [INPUTS];
  string output_names [OUTPUTS];
  int input_map [INPUTS];
  int output_map [OUTPUTS];

  // Waveform tables as loaded from the vector file
  int table_count = 0;
  longint period [TABLES];
  int slot_count [TABLES];
  longint slot_time [TABLES][SLOTS];
  byte drive_value [TABLES][INPUTS][CODES][SLOTS];
  bit drive_defined [TABLES][INPUTS][CODES];
  byte strobe_event [TABLES][OUTPUTS][CODES];
  byte strobe_slot [TABLES][OUTPUTS][CODES];

  longint cycles = 0;
  longint compared = 0;
  longint mismatches = 0;
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  function automatic int find_name(input string names [], input string name);
    for (int i = 0; i < names.size(); i++) if (names[i] == name) return i;
    return -1;
  endfunction

  // The simulation has two states and does not resolve 1'bz through the pad model,
  // so high impedance on tdo is read from the enable of its tri-state pad.
  // Every other output has a pad that always drives.
  task automatic sense(input int index, output logic value, output bit high_z);
    logic [18:0] outputs;
    outputs = {tdo, ring_dout, out_clk, out_data};
    value = outputs[index];
    high_z = index == 18 && dut.u_pad_tdo.c2p_en !== 1'b1;
  endtask

  initial begin
    string path;
    string line;
    string word;
    string inputs_data;
    string outputs_data;
    string marker;
    int handle;
    int fields;
    int number;
    int index;
    int code;
    int slot;
    int value;
    int inputs_found;
    int outputs_found;
    int marker_cycle;
    int fault;
    bit stop_on_mismatch;
    bit fault_after_setup;
    bit in_cycles;
    bit finished;
    longint declared;
    longint elapsed;
    string names_in [] = new [INPUTS];
    string names_out [] = new [OUTPUTS];

    input_names[0] = "core_clk";
    input_names[1] = "fe_clk";
    input_names[2] = "ring_clk";
    input_names[3] = "ring_din";
    input_names[4] = "rst_n";
    input_names[5] = "tdi";
    input_names[6] = "tms";
    for (int k = 0; k < 8; k++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        input_names[7 + 6 * k + bit_index] = $sformatf("fe%0d_data[%0d]", k + 1, bit_index);
      end
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) output_names[bit_index] = $sformatf("out_data[%0d]", bit_index);
    output_names[16] = "out_clk";
    output_names[17] = "ring_dout";
    output_names[18] = "tdo";
    foreach (input_names[i]) names_in[i] = input_names[i];
    foreach (output_names[i]) names_out[i] = output_names[i];
    for (int i = 0; i < INPUTS; i++) input_map[i] = -1;
    for (int i = 0; i < OUTPUTS; i++) output_map[i] = -1;
    for (int t = 0; t < TABLES; t++) begin
      for (int i = 0; i < INPUTS; i++) begin
        for (int c = 0; c < CODES; c++) begin
          drive_defined[t][i][c] = 0;
          for (int s = 0; s < SLOTS; s++) drive_value[t][i][c][s] = -1;
        end
      end
      for (int o = 0; o < OUTPUTS; o++) begin
        for (int c = 0; c < CODES; c++) strobe_event[t][o][c] = 0;
      end
    end

    stop_on_mismatch = $test$plusargs("stop_on_mismatch");
    fault_after_setup = $test$plusargs("fault_after_setup");
    fault = -1;
`ifdef FAULTS
    if ($value$plusargs("fault=%d", fault)) begin
      if (fault_after_setup) $display("replay: fault %0d after test_setup", fault);
      else $display("replay: fault %0d from power-up", fault);
      if (!fault_after_setup) fault_select = fault;
    end
`endif
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR: no +vectors=FILE");
      $display("REPLAY FAIL");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      $display("REPLAY FAIL");
      $finish;
    end

    // Power-up
    // rst_n is 1 and every other input 0 for the first 10 ns, so that the
    // first vector's fall of rst_n and rise of tms are edges. The cell models
    // clear a flop on the edge of its reset pin, where the silicon clears it
    // on the level, and a flop that saw no edge would keep its random start.
    drive[4] = 1'b1;
    #10;

    in_cycles = 0;
    finished = 0;
    inputs_found = 0;
    outputs_found = 0;
    marker = "start";
    marker_cycle = 0;
    declared = -1;
    while (!finished && $fgets(line, handle)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;

      // Cycles
      if (in_cycles) begin
        int t;
        if (line == "end") begin
          finished = 1;
          break;
        end
        if (line[0] == "@") begin
          if (marker == "test_setup" && fault_after_setup && fault >= 0) begin
`ifdef FAULTS
            fault_select = fault;
`endif
          end
          marker = line.substr(2, line.len() - 1);
          marker_cycle = 0;
          continue;
        end
        fields = $sscanf(line, "%d %s %s", t, inputs_data, outputs_data);
        if (fields != 3 || t < 0 || t >= table_count || inputs_data.len() != INPUTS || outputs_data.len() != OUTPUTS) begin
          fail($sformatf("cannot read cycle line '%s'", line));
          break;
        end
        elapsed = 0;
        for (int s = 0; s < slot_count[t]; s++) begin
          logic [INPUTS-1:0] next_drive;
          if (slot_time[t][s] > elapsed) #((slot_time[t][s] - elapsed) * 1ps);
          elapsed = slot_time[t][s];
          for (int o = 0; o < OUTPUTS; o++) begin
            byte event_code;
            logic sensed;
            bit high_z;
            bit good;
            code = outputs_data[o];
            event_code = strobe_event[t][o][code];
            if (event_code == 0 || strobe_slot[t][o][code] != s) continue;
            sense(output_map[o], sensed, high_z);
            case (event_code)
              "L": good = !high_z && sensed === 1'b0;
              "H": good = !high_z && sensed === 1'b1;
              default: good = high_z;
            endcase
            compared++;
            if (!good) begin
              mismatches++;
              if (mismatches <= REPORTED) begin
                $display("MISMATCH at %s vector %0d output %s: expected %s, got %s at %0t", marker, marker_cycle,
                         output_names[output_map[o]], event_code == "T" ? "Z" : $sformatf("%c", event_code), high_z ? "Z" : $sformatf("%b", sensed), $time);
              end
            end
          end
          next_drive = drive;
          for (int i = 0; i < INPUTS; i++) begin
            code = inputs_data[i];
            if (!drive_defined[t][i][code]) begin
              fail($sformatf("code %c of %s is not in table %0d", code, input_names[input_map[i]], t));
              break;
            end
            if (drive_value[t][i][code][s] >= 0) next_drive[input_map[i]] = drive_value[t][i][code][s][0];
          end
          drive = next_drive;
        end
        #((period[t] - elapsed) * 1ps);
        cycles++;
        marker_cycle++;
        if (errors > 0 || (stop_on_mismatch && mismatches > 0)) break;
        continue;
      end

      // Header
      fields = $sscanf(line, "%s", word);
      if (word == "ports") begin
        int input_count;
        int output_count;
        fields = $sscanf(line, "%s %d %d", word, input_count, output_count);
        if (input_count != INPUTS || output_count != OUTPUTS) fail($sformatf("the vector file has %0d inputs and %0d outputs", input_count, output_count));
      end else if (word == "input" || word == "output") begin
        string name;
        fields = $sscanf(line, "%s %d %s", word, number, name);
        if (word == "input") begin
          index = find_name(names_in, name);
          if (index < 0 || number >= INPUTS) fail($sformatf("no input port %s", name));
          else begin
            input_map[number] = index;
            inputs_found++;
          end
        end else begin
          index = find_name(names_out, name);
          if (index < 0 || number >= OUTPUTS) fail($sformatf("no output port %s", name));
          else begin
            output_map[number] = index;
            outputs_found++;
          end
        end
      end else if (word == "table") begin
        int t;
        longint table_period;
        int slots;
        fields = $sscanf(line, "%s %d %d %d", word, t, table_period, slots);
        if (t != table_count || t >= TABLES || slots > SLOTS) fail($sformatf("cannot take '%s'", line));
        else begin
          period[t] = table_period;
          slot_count[t] = slots;
          table_count++;
        end
      end else if (word == "slot") begin
        int t;
        longint when;
        fields = $sscanf(line, "%s %d %d %d", word, t, slot, when);
        slot_time[t][slot] = when;
      end else if (word == "drive") begin
        int t;
        string code_text;
        fields = $sscanf(line, "%s %d %d %s %d %d", word, t, index, code_text, slot, value);
        if (fields != 6) fail($sformatf("cannot read '%s'", line));
        else begin
          drive_value[t][index][code_text[0]][slot] = byte'(value);
          drive_defined[t][index][code_text[0]] = 1;
        end
      end else if (word == "strobe") begin
        int t;
        string code_text;
        string event_text;
        fields = $sscanf(line, "%s %d %d %s %d %s", word, t, index, code_text, slot, event_text);
        if (fields != 6) fail($sformatf("cannot read '%s'", line));
        else begin
          strobe_event[t][index][code_text[0]] = event_text[0];
          strobe_slot[t][index][code_text[0]] = byte'(slot);
        end
      end else if (word == "cycles") begin
        fields = $sscanf(line, "%s %d", word, declared);
        if (inputs_found != INPUTS || outputs_found != OUTPUTS) fail("the vector file does not name every port");
        in_cycles = 1;
      end else begin
        fail($sformatf("cannot read '%s'", line));
      end
      if (errors > 0) break;
    end
    $fclose(handle);

    if (errors == 0 && !finished && !(stop_on_mismatch && mismatches > 0)) fail("the vector file ends before its end line");
    if (finished && cycles != declared) fail($sformatf("%0d cycles replayed of %0d declared", cycles, declared));
    $display("replay: %0d cycles, %0d bits compared, %0d mismatches", cycles, compared, mismatches);
    if (errors == 0 && mismatches == 0 && finished) $display("REPLAY PASS");
    else $display("REPLAY FAIL");
    $finish;
  end
endmodule
