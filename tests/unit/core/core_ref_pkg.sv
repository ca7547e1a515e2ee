// Reference model of the core pipeline for the unit benches
package core_ref_pkg;

  typedef struct {
    bit valid;
    int centre;
    int width;
  } cluster_t;

  typedef struct {
    bit valid;
    int bend;
    bit [15:0] word;
  } stub_t;

  int errors = 0;
  bit wrong = 0;

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH: %s", message);
      end
    end
  endfunction

  function automatic int abs_int(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic bit [11:0] cluster_word(input bit valid, input int address, input int width);
    return {valid, 8'(address), 3'(width)};
  endfunction

  // Boundary merge and width limit, from the interface text
  function automatic void boundary(input bit [95:0] words, input int width_limit,
                                   output cluster_t slots[8], output int drops);
    drops = 0;
    for (int sensor = 0; sensor < 2; sensor++) begin
      bit valid[4];
      int address[4];
      int width[4];
      for (int chip = 0; chip < 4; chip++) begin
        bit [11:0] word;
        word = words[12*(4*sensor + chip) +: 12];
        valid[chip] = word[11];
        address[chip] = int'(word[10:3]);
        width[chip] = int'(word[2:0]);
        slots[4*sensor + chip].valid = valid[chip];
        slots[4*sensor + chip].centre = 256*chip + address[chip];
        slots[4*sensor + chip].width = width[chip] + 1;
      end
      for (int chip = 0; chip < 3; chip++) begin
        if (valid[chip] && address[chip] + width[chip] >= 254
            && valid[chip + 1] && address[chip + 1] <= width[chip + 1]) begin
          int low;
          int high;
          int centre;
          low = 256*chip + address[chip] - width[chip];
          high = 256*(chip + 1) + address[chip + 1] + width[chip + 1];
          centre = (low + high) / 2;
          slots[4*sensor + chip].valid = 0;
          slots[4*sensor + chip + 1].valid = 0;
          slots[4*sensor + centre / 256].valid = 1;
          slots[4*sensor + centre / 256].centre = centre;
          slots[4*sensor + centre / 256].width = (high - low) / 2 + 1;
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (slots[p].valid && slots[p].width > width_limit) begin
        slots[p].valid = 0;
        drops++;
      end
    end
  endfunction

  // Correlation of one segment
  function automatic stub_t correlate(input int segment, input cluster_t slots[8],
                                      input int offset, input int window, input int tag);
    stub_t result;
    int best_segment;
    result.valid = 0;
    result.bend = 0;
    result.word = '0;
    best_segment = -1;
    if (slots[segment].valid) begin
      for (int top = segment - 1; top <= segment + 1; top++) begin
        if (top >= 0 && top <= 3 && slots[4 + top].valid) begin
          int bend;
          bend = slots[4 + top].centre - slots[segment].centre - offset;
          if (abs_int(bend) <= window) begin
            if (!result.valid || abs_int(bend) < abs_int(result.bend)
                || (abs_int(bend) == abs_int(result.bend)
                    && (top < best_segment || (top == best_segment && bend < result.bend)))) begin
              result.valid = 1;
              result.bend = bend;
              best_segment = top;
            end
          end
        end
      end
    end
    result.word = {3'(tag), 9'(slots[segment].centre >> 1), 4'(result.bend)};
    return result;
  endfunction

  function automatic int stub_magnitude(input bit [15:0] word);
    return abs_int(int'($signed(word[3:0])));
  endfunction

  // Candidates of one block, selection and the words on the link
  function automatic void block_words(input bit [15:0] block_stubs[$], input int candidates,
                                      input int block, output bit [15:0] words[$],
                                      output int lost, output int beyond);
    bit [15:0] kept[$];
    bit [15:0] sorted[$];
    bit truncated;
    int count;
    kept = {};
    lost = 0;
    foreach (block_stubs[i]) begin
      if (kept.size() < candidates) begin
        kept.push_back(block_stubs[i]);
      end else begin
        lost++;
      end
    end
    sorted = {};
    for (int magnitude = 0; magnitude <= 7; magnitude++) begin
      foreach (kept[i]) begin
        if (stub_magnitude(kept[i]) == magnitude) begin
          sorted.push_back(kept[i]);
        end
      end
    end
    count = sorted.size() > 12 ? 12 : sorted.size();
    beyond = sorted.size() - count;
    truncated = (lost != 0) || (beyond != 0);
    words = {};
    words.push_back({7'(block), truncated, 4'(count), 4'b1000});
    for (int r = 0; r < count; r++) begin
      words.push_back(sorted[r]);
    end
  endfunction

endpackage
