// Engine reference model

package kva_model_pkg;

  typedef bit [127:0] pair_t;
  typedef bit [191:0] emit_t;

  // Field access
  function automatic bit [31:0] pair_index(pair_t pair);
    return pair[31:0];
  endfunction

  function automatic bit [3:0] pair_job(pair_t pair);
    return pair[115:112];
  endfunction

  function automatic bit [15:0] pair_value(pair_t pair, int lane);
    return pair[32 + 16 * lane +: 16];
  endfunction

  function automatic pair_t make_pair(bit [31:0] index, bit [3:0] job, bit [63:0] values, bit [15:0] worker,
                                      bit [11:0] reserved);
    return {reserved, job, worker, values, index};
  endfunction

  function automatic emit_t make_emit(bit [31:0] index, bit [127:0] sums, bit [11:0] count, bit [3:0] job,
                                      bit [1:0] bank, bit [7:0] set, bit [1:0] way);
    return {4'b0, way, set, bank, job, count, sums, index};
  endfunction

  // Hash masks for one seed
  function automatic bit [35:0] hash_mask(bit [31:0] seed, int bit_number);
    bit [35:0] mask;
    for (int k = 0; k < 36; k++) begin
      bit base;
      base = (k < 32 && (k % 10) == bit_number) || (k >= 32 && bit_number >= 6 && (k - 32) == (bit_number - 6));
      mask[k] = base ^ seed[(k + 3 * bit_number) % 32];
    end
    return mask;
  endfunction

  function automatic bit [9:0] hash(bit [31:0] index, bit [3:0] job, bit [31:0] seed);
    bit [9:0] result;
    for (int i = 0; i < 10; i++)
      result[i] = ^({job, index} & hash_mask(seed, i));
    return result;
  endfunction

  // FP32 addition with flushed subnormals
  function automatic bit [31:0] fp_add(bit [31:0] a, bit [31:0] b);
    bit sign_a, sign_b, sign;
    bit [7:0] exp_a, exp_b;
    bit [22:0] frac_a, frac_b;
    bit [31:0] larger, smaller;
    bit [63:0] mag;
    bit [23:0] kept;
    int diff, msb, shift, biased;

    {sign_a, exp_a, frac_a} = a;
    {sign_b, exp_b, frac_b} = b;

    // NaN and infinity
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
      return 32'h7FC0_0000;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a == sign_b) ? a : 32'h7FC0_0000;
    if (exp_a == 8'hFF)
      return a;
    if (exp_b == 8'hFF)
      return b;

    // Zeros and flushed subnormals
    if (exp_a == 0 && exp_b == 0)
      return (sign_a && sign_b) ? 32'h8000_0000 : 32'h0000_0000;
    if (exp_a == 0)
      return b;
    if (exp_b == 0)
      return a;

    // Order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    diff = int'(larger[30:23]) - int'(smaller[30:23]);

    // A smaller operand below an eighth of an ulp never moves the rounded sum.
    if (diff > 26)
      return larger;

    // Exact sum in units of the smaller operand's ulp
    sign = larger[31];
    if (larger[31] == smaller[31])
      mag = ({40'b0, 1'b1, larger[22:0]} << diff) + {40'b0, 1'b1, smaller[22:0]};
    else
      mag = ({40'b0, 1'b1, larger[22:0]} << diff) - {40'b0, 1'b1, smaller[22:0]};
    if (mag == 0)
      return 32'h0000_0000;

    msb = 0;
    for (int i = 0; i < 64; i++)
      if (mag[i])
        msb = i;
    biased = msb + int'(smaller[30:23]) - 23;

    // Round to nearest, ties to even
    if (msb > 23) begin
      bit [63:0] rest, half;
      shift = msb - 23;
      kept = 24'(mag >> shift);
      rest = mag & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        if (kept == 24'hFF_FFFF) begin
          kept = 24'h80_0000;
          biased++;
        end else begin
          kept++;
        end
      end
    end else begin
      kept = 24'(mag << (23 - msb));
    end

    if (biased >= 255)
      return {sign, 8'hFF, 23'b0};
    if (biased <= 0)
      return {sign, 31'b0};
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  function automatic bit [31:0] bf16_to_fp32(bit [15:0] value);
    return {value, 16'b0};
  endfunction

  // Engine state and expected outputs
  class kva_model;
    bit [31:0] seed;
    bit [35:0] mask [10];
    bit [11:0] workers [16];
    bit seed_refused;
    bit [9:0] basis_hash [10];
    bit [31:0] basis_index [10];
    bit basis_present [10];

    bit [31:0] entry_index [4][256][4];
    bit [3:0] entry_job [4][256][4];
    bit [11:0] entry_count [4][256][4];
    bit [31:0] entry_sum [4][256][4][4];
    int open_entries;

    // Expected words by bank, in order. A nonzero group number marks an unordered sweep group.
    pair_t spill_queue [4][$];
    emit_t emit_queue [4][$];
    int emit_group [4][$];
    int sweep_number;

    // Counts since the last core reset
    bit [31:0] accepted;
    bit [31:0] spills_seen;
    bit [31:0] emits_seen;
    int spills_predicted;
    int emits_predicted;
    int sweep_emits_predicted;

    function new();
      reset();
      sweep_number = 0;
    endfunction

    function void reset();
      set_seed(0);
      seed_refused = 0;
      foreach (workers[j])
        workers[j] = 0;
      foreach (entry_count[b, s, w])
        entry_count[b][s][w] = 0;
      open_entries = 0;
      for (int b = 0; b < 4; b++) begin
        spill_queue[b].delete();
        emit_queue[b].delete();
        emit_group[b].delete();
      end
      accepted = 0;
      spills_seen = 0;
      emits_seen = 0;
      spills_predicted = 0;
      emits_predicted = 0;
      sweep_emits_predicted = 0;
    endfunction

    function void set_seed(bit [31:0] value);
      seed = value;
      for (int i = 0; i < 10; i++)
        mask[i] = hash_mask(value, i);
      find_basis();
    endfunction

    // Index bits that move each hash bit, by elimination
    function void find_basis();
      foreach (basis_present[p])
        basis_present[p] = 0;
      for (int k = 0; k < 32; k++) begin
        bit [9:0] h = place(32'd1 << k, 4'd0);
        bit [31:0] m = 32'd1 << k;
        for (int p = 9; p >= 0; p--)
          if (h[p]) begin
            if (!basis_present[p]) begin
              basis_hash[p] = h;
              basis_index[p] = m;
              basis_present[p] = 1;
              break;
            end
            h ^= basis_hash[p];
            m ^= basis_index[p];
          end
      end
    endfunction

    function bit [9:0] place(bit [31:0] index, bit [3:0] job);
      bit [9:0] result;
      for (int i = 0; i < 10; i++)
        result[i] = ^({job, index} & mask[i]);
      return result;
    endfunction

    function int pending();
      int total = 0;
      for (int b = 0; b < 4; b++)
        total += spill_queue[b].size() + emit_queue[b].size();
      return total;
    endfunction

    function bit engine_empty();
      return open_entries == 0 && pending() == 0;
    endfunction

    // Apply one accepted pair
    function void accept(pair_t pair);
      bit [9:0] where;
      bit [1:0] bank;
      bit [7:0] set;
      bit [31:0] index;
      bit [3:0] job;
      bit [11:0] count_limit;
      int way;

      accepted++;
      index = pair_index(pair);
      job = pair_job(pair);
      where = place(index, job);
      bank = where[1:0];
      set = where[9:2];
      count_limit = workers[job];

      if (count_limit == 0) begin
        spill(bank, pair);
        return;
      end

      // Hit, else lowest free way
      way = -1;
      for (int w = 0; w < 4; w++)
        if (way < 0 && entry_count[bank][set][w] != 0 && entry_index[bank][set][w] == index
            && entry_job[bank][set][w] == job)
          way = w;
      if (way >= 0) begin
        for (int lane = 0; lane < 4; lane++)
          entry_sum[bank][set][way][lane] = fp_add(entry_sum[bank][set][way][lane],
                                                   bf16_to_fp32(pair_value(pair, lane)));
        entry_count[bank][set][way]++;
      end else begin
        for (int w = 0; w < 4; w++)
          if (way < 0 && entry_count[bank][set][w] == 0)
            way = w;
        if (way < 0) begin
          spill(bank, pair);
          return;
        end
        entry_index[bank][set][way] = index;
        entry_job[bank][set][way] = job;
        entry_count[bank][set][way] = 1;
        for (int lane = 0; lane < 4; lane++)
          entry_sum[bank][set][way][lane] = fp_add(32'h8000_0000, bf16_to_fp32(pair_value(pair, lane)));
        open_entries++;
      end

      if (entry_count[bank][set][way] >= count_limit)
        retire(bank, set, way, 0);
    endfunction

    function void spill(bit [1:0] bank, pair_t pair);
      spill_queue[bank].push_back(pair);
      spills_predicted++;
    endfunction

    function emit_t entry_word(int bank, int set, int way);
      return make_emit(entry_index[bank][set][way],
                       {entry_sum[bank][set][way][3], entry_sum[bank][set][way][2],
                        entry_sum[bank][set][way][1], entry_sum[bank][set][way][0]},
                       entry_count[bank][set][way], entry_job[bank][set][way], 2'(bank), 8'(set), 2'(way));
    endfunction

    function void retire(int bank, int set, int way, int group);
      emit_queue[bank].push_back(entry_word(bank, set, way));
      emit_group[bank].push_back(group);
      entry_count[bank][set][way] = 0;
      open_entries--;
      emits_predicted++;
    endfunction

    // Count write with its sweep
    function int write_workers(int job, bit [11:0] count);
      int swept = 0;
      bit [11:0] old_count = workers[job];
      workers[job] = count;
      if (count >= old_count)
        return 0;
      sweep_number++;
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 4; w++)
            if (entry_count[b][s][w] != 0 && entry_job[b][s][w] == job && entry_count[b][s][w] >= count) begin
              retire(b, s, w, sweep_number);
              swept++;
            end
      sweep_emits_predicted += swept;
      return swept;
    endfunction

    // Output checks, empty on a match
    function string check_spill(pair_t word);
      bit [9:0] where = place(pair_index(word), pair_job(word));
      int bank = where[1:0];
      spills_seen++;
      if (spill_queue[bank].size() == 0)
        return $sformatf("unexpected spill %h (bank %0d by hash)", word, bank);
      if (spill_queue[bank][0] != word)
        return $sformatf("spill mismatch in bank %0d: expected %h, got %h", bank, spill_queue[bank][0], word);
      void'(spill_queue[bank].pop_front());
      return "";
    endfunction

    function string check_emit(emit_t word);
      int bank = word[177:176];
      int group;
      emits_seen++;
      if (emit_queue[bank].size() == 0)
        return $sformatf("unexpected emit %h (bank %0d)", word, bank);
      group = emit_group[bank][0];
      if (group == 0) begin
        if (emit_queue[bank][0] != word)
          return $sformatf("emit mismatch in bank %0d: expected %h, got %h", bank, emit_queue[bank][0], word);
        void'(emit_queue[bank].pop_front());
        void'(emit_group[bank].pop_front());
        return "";
      end
      for (int i = 0; i < emit_queue[bank].size() && emit_group[bank][i] == group; i++)
        if (emit_queue[bank][i] == word) begin
          emit_queue[bank].delete(i);
          emit_group[bank].delete(i);
          return "";
        end
      return $sformatf("sweep emit in bank %0d not expected: got %h, first of the group %h", bank, word,
                       emit_queue[bank][0]);
    endfunction

    function string describe_pending();
      string text = "";
      for (int b = 0; b < 4; b++) begin
        if (spill_queue[b].size() != 0)
          text = {text, $sformatf(" bank %0d: %0d spills, first %h;", b, spill_queue[b].size(), spill_queue[b][0])};
        if (emit_queue[b].size() != 0)
          text = {text, $sformatf(" bank %0d: %0d emits, first %h;", b, emit_queue[b].size(), emit_queue[b][0])};
      end
      return text;
    endfunction

    // Index that lands in a chosen bank and set
    function bit [31:0] index_for(bit [3:0] job, bit [1:0] bank, bit [7:0] set, bit [31:0] base);
      bit [9:0] delta = place(base, job) ^ {set, bank};
      bit [31:0] index = base;
      for (int p = 9; p >= 0; p--)
        if (delta[p] && basis_present[p]) begin
          delta ^= basis_hash[p];
          index ^= basis_index[p];
        end
      return index;
    endfunction
  endclass

endpackage
