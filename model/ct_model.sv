// Tuamotu-CT reference model at transaction level
`timescale 1ns / 1ps

package ct_model;

  localparam int WAYS = 4;
  localparam int SETS = 512;
  localparam int ARCS = 256;
  localparam int BACKENDS = 1024;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // decision results
  localparam bit [2:0] SYN_POINT = 3'd0;
  localparam bit [2:0] SYN_FALLBACK = 3'd1;
  localparam bit [2:0] SYN_HIT = 3'd2;
  localparam bit [2:0] ACK_MATCH = 3'd3;
  localparam bit [2:0] ACK_MISS = 3'd4;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h008;
  localparam bit [11:0] REG_KEY0 = 12'h010;
  localparam bit [11:0] REG_KEY4 = 12'h020;
  localparam bit [11:0] REG_AGE_TICK = 12'h030;
  localparam bit [11:0] REG_TIMEOUT = 12'h034;
  localparam bit [11:0] REG_STAGE0 = 12'h040;
  localparam bit [11:0] REG_COMMIT = 12'h064;
  localparam bit [11:0] REG_COUNTER0 = 12'h080;
  localparam bit [11:0] REG_LIMIT0 = 12'h100;
  localparam bit [31:0] ID_VALUE = 32'h5443_0001;

  // counter indices, in address order from 0x080
  localparam int CNT_SYN_POINT = 0;
  localparam int CNT_SYN_FALLBACK = 1;
  localparam int CNT_SYN_HIT = 2;
  localparam int CNT_ACK_MATCH = 3;
  localparam int CNT_ACK_MISS = 4;
  localparam int CNT_EVICTIONS = 5;
  localparam int CNT_TIMEOUTS = 6;
  localparam int CNT_DRAIN_REMOVALS = 7;
  localparam int CNT_DRAIN_EVENTS = 8;
  localparam int CNT_ARC_COMMITS = 9;
  localparam int CNT_ARC_RETRIES = 10;
  localparam int COUNTERS = 11;

  // liveness of an entry as far as the model can tell
  typedef enum bit [1:0] {LIVE, DEAD, MAYBE} liveness_e;

  typedef struct {
    bit valid;
    bit [103:0] tuple;
    bit [9:0] backend;
    bit [63:0] generations;
    longint born_first;
    longint born_last;
    bit maybe_gone;
  } entry_t;

  typedef struct {
    bit [287:0] word;
    longint accepted;
    longint responded;
  } arc_version_t;

  typedef struct {
    bit [103:0] tuple;
    bit [9:0] backend;
    bit [63:0] generations;
    bit [7:0] flags;
  } insert_t;

  // Toeplitz hash, key and tuple taken from their top bits
  function automatic bit [31:0] toeplitz(bit [135:0] key, bit [103:0] tuple);
    bit [31:0] hash = '0;
    for (int j = 0; j < 104; j++) begin
      if (tuple[103 - j]) hash ^= key[135 - j -: 32];
    end
    return hash;
  endfunction

  function automatic bit [31:0] key_window(bit [135:0] key, int tuple_bit);
    return key[tuple_bit + 32 -: 32];
  endfunction

  // successor select over one arc word
  function automatic void successor(input bit [287:0] word, input bit [23:0] position,
                                    output bit [2:0] result, output bit [9:0] backend);
    result = SYN_FALLBACK;
    backend = word[281:272];
    for (int i = 7; i >= 0; i--) begin
      bit [23:0] point = word[34 * i +: 24];
      if (point != 24'hFF_FFFF && point > position) begin
        result = SYN_POINT;
        backend = word[34 * i + 24 +: 10];
      end
    end
  endfunction

  function automatic bit [287:0] arc_word(bit [23:0] positions[8], bit [9:0] backends[8],
                                          bit [9:0] fallback, bit [5:0] generation);
    bit [287:0] word = '0;
    for (int i = 0; i < 8; i++) begin
      word[34 * i +: 24] = positions[i];
      word[34 * i + 24 +: 10] = backends[i];
    end
    word[281:272] = fallback;
    word[287:282] = generation;
    return word;
  endfunction

  function automatic bit [11:0] counter_address(int index);
    return REG_COUNTER0 + 12'(4 * index);
  endfunction

  function automatic bit [31:0] make_decision(bit [15:0] tag, bit [9:0] backend, bit [2:0] result,
                                              bit evicted, bit [1:0] way);
    return {tag, backend, result, evicted, way};
  endfunction

  function automatic string result_name(bit [2:0] result);
    case (result)
      SYN_POINT: return "SYN_POINT";
      SYN_FALLBACK: return "SYN_FALLBACK";
      SYN_HIT: return "SYN_HIT";
      ACK_MATCH: return "ACK_MATCH";
      ACK_MISS: return "ACK_MISS";
      default: return "RESERVED";
    endcase
  endfunction

  function automatic string decision_text(bit [31:0] decision);
    return $sformatf("tag %04h backend %0d %s evicted %0d way %0d", decision[31:16], decision[15:6],
                     result_name(decision[5:3]), decision[2], decision[1:0]);
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q = a / b;
    if ((a % b != 0) && (a < 0)) q = q - 1;
    return q;
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return -floor_div(-a, b);
  endfunction

  class reference_model;

    // registers
    bit control_walk;
    bit [135:0] key;
    bit [15:0] age_tick;
    bit [6:0] timeout;
    bit [31:0] stage[9];
    bit [7:0] last_commit;
    bit [31:0] counters[COUNTERS];

    // tables
    arc_version_t arcs[ARCS][$];
    entry_t table_entries[WAYS][SETS];
    longint drain_since[BACKENDS];
    int pending_commit_arc;

    // expected inserts, in decision order
    insert_t inserts[$];

    // removals whose counter the model could not tell apart
    int ambiguous_removals;

    function new();
      reset();
    endfunction

    function void reset();
      control_walk = 1'b1;
      key = '0;
      age_tick = 16'h03FF;
      timeout = 7'd60;
      foreach (stage[i]) stage[i] = '0;
      last_commit = '0;
      foreach (counters[i]) counters[i] = '0;
      for (int a = 0; a < ARCS; a++) begin
        arcs[a].delete();
        arcs[a].push_back('{word: '0, accepted: -NEVER, responded: -NEVER});
      end
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) table_entries[w][s] = '{default: '0};
      end
      foreach (drain_since[b]) drain_since[b] = -1;
      pending_commit_arc = -1;
      inserts.delete();
      ambiguous_removals = 0;
    endfunction

    function bit [31:0] hash(bit [103:0] tuple);
      return toeplitz(key, tuple);
    endfunction

    // register file
    function bit [31:0] register_mask(bit [11:0] address);
      bit [11:0] a = {address[11:2], 2'b00};
      if (a == REG_CONTROL) return 32'h1;
      if (a >= REG_KEY0 && a < REG_KEY4) return 32'hFFFF_FFFF;
      if (a == REG_KEY4) return 32'hFF;
      if (a == REG_AGE_TICK) return 32'hFFFF;
      if (a == REG_TIMEOUT) return 32'h7F;
      if (a >= REG_STAGE0 && a < REG_COMMIT) return 32'hFFFF_FFFF;
      if (a >= REG_COUNTER0 && a < 12'(REG_COUNTER0 + 4 * COUNTERS)) return 32'hFFFF_FFFF;
      return '0;
    endfunction

    function bit [31:0] read_register(bit [11:0] address);
      bit [11:0] a = {address[11:2], 2'b00};
      if (a == REG_ID) return ID_VALUE;
      if (a == REG_CONTROL) return {31'b0, control_walk};
      if (a >= REG_KEY0 && a < REG_KEY4) return key[135 - 32 * ((a - REG_KEY0) / 4) -: 32];
      if (a == REG_KEY4) return {24'b0, key[7:0]};
      if (a == REG_AGE_TICK) return {16'b0, age_tick};
      if (a == REG_TIMEOUT) return {25'b0, timeout};
      if (a >= REG_STAGE0 && a < REG_COMMIT) return stage[(a - REG_STAGE0) / 4];
      if (a == REG_COMMIT) return {24'b0, last_commit};
      if (a >= REG_COUNTER0 && a < 12'(REG_COUNTER0 + 4 * COUNTERS)) return counters[(a - REG_COUNTER0) / 4];
      return '0;
    endfunction

    function bit is_counter(bit [11:0] address);
      bit [11:0] a = {address[11:2], 2'b00};
      return a >= REG_COUNTER0 && a < 12'(REG_COUNTER0 + 4 * COUNTERS);
    endfunction

    // A write to COMMIT is handled by commit_accepted and commit_responded.
    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobes);
      bit [11:0] a = {address[11:2], 2'b00};
      bit [31:0] merged = read_register(a);
      for (int b = 0; b < 4; b++) begin
        if (strobes[b]) merged[8 * b +: 8] = data[8 * b +: 8];
      end
      merged &= register_mask(a);
      if (a == REG_CONTROL) control_walk = merged[0];
      else if (a >= REG_KEY0 && a < REG_KEY4) key[135 - 32 * ((a - REG_KEY0) / 4) -: 32] = merged;
      else if (a == REG_KEY4) key[7:0] = merged[7:0];
      else if (a == REG_AGE_TICK) age_tick = merged[15:0];
      else if (a == REG_TIMEOUT) timeout = merged[6:0];
      else if (a >= REG_STAGE0 && a < REG_COMMIT) stage[(a - REG_STAGE0) / 4] = merged;
      else if (a >= REG_COUNTER0 && a < 12'(REG_COUNTER0 + 4 * COUNTERS)) counters[(a - REG_COUNTER0) / 4] = merged;
    endfunction

    function bit [287:0] staged_word();
      bit [287:0] word;
      for (int i = 0; i < 9; i++) word[32 * i +: 32] = stage[i];
      return word;
    endfunction

    // arc commits
    function void commit_accepted(bit [7:0] arc, longint now);
      arcs[arc].push_back('{word: staged_word(), accepted: now, responded: NEVER});
      pending_commit_arc = int'(arc);
    endfunction

    function void commit_responded(longint now);
      if (pending_commit_arc < 0) return;
      arcs[pending_commit_arc][arcs[pending_commit_arc].size() - 1].responded = now;
      last_commit = pending_commit_arc[7:0];
      counters[CNT_ARC_COMMITS]++;
      pending_commit_arc = -1;
    endfunction

    // A commit lost to an AXI reset before it reached the core.
    function void commit_lost();
      if (pending_commit_arc < 0) return;
      void'(arcs[pending_commit_arc].pop_back());
      pending_commit_arc = -1;
    endfunction

    // Versions that no descriptor accepted at or after oldest can use any more.
    function void trim_arcs(longint oldest);
      for (int a = 0; a < ARCS; a++) begin
        while (arcs[a].size() > 1 && arcs[a][1].responded < oldest) void'(arcs[a].pop_front());
      end
    endfunction

    function bit [287:0] current_word(bit [7:0] arc);
      return arcs[arc][arcs[arc].size() - 1].word;
    endfunction

    // drain bits
    function void drain_event(bit [9:0] backend, longint now);
      if (drain_since[backend] < 0) drain_since[backend] = now;
      counters[CNT_DRAIN_EVENTS]++;
    endfunction

    // Every entry of a drained backend is gone when a sweep ends, whoever removed it.
    function void sweep_ended();
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          if (table_entries[w][s].valid && drain_since[table_entries[w][s].backend] >= 0) begin
            table_entries[w][s].valid = 1'b0;
            counters[CNT_DRAIN_REMOVALS]++;
          end
        end
      end
      foreach (drain_since[b]) drain_since[b] = -1;
    endfunction

    // A descriptor accepted three or more cycles after a drain event sees its bit, one decided
    // before the event does not, and any other may see it or not.
    function liveness_e drain_state(bit [9:0] backend, longint accepted, longint decided);
      longint since = drain_since[backend];
      if (since < 0 || decided <= since) return LIVE;
      if (accepted >= since + 3) return DEAD;
      return MAYBE;
    endfunction

    // The age count and the stamps are sampled somewhere between acceptance and decision, and the
    // tick phase is not visible at the ports, so an entry near its timeout may be taken either way.
    function liveness_e expiry_state(entry_t entry, longint accepted, longint decided);
      longint period = longint'(age_tick) + 1;
      longint youngest = floor_div(accepted - entry.born_last, period);
      longint oldest = ceil_div(decided - entry.born_first, period);
      longint limit = longint'(timeout);
      if (youngest >= limit) return DEAD;
      if (oldest >= limit) return MAYBE;
      return LIVE;
    endfunction

    function liveness_e liveness(entry_t entry, longint accepted, longint decided);
      liveness_e expiry;
      liveness_e drain;
      if (!entry.valid) return DEAD;
      expiry = expiry_state(entry, accepted, decided);
      drain = drain_state(entry.backend, accepted, decided);
      if (expiry == DEAD || drain == DEAD) return DEAD;
      if (expiry == LIVE && drain == LIVE) return LIVE;
      return MAYBE;
    endfunction

    // Count the removal of an entry that a lookup found dead.
    function void count_removal(entry_t entry, longint accepted, longint decided);
      liveness_e drain = drain_state(entry.backend, accepted, decided);
      liveness_e expiry = expiry_state(entry, accepted, decided);
      if (drain == DEAD) counters[CNT_DRAIN_REMOVALS]++;
      else if (drain == MAYBE && expiry == LIVE) counters[CNT_DRAIN_REMOVALS]++;
      else if (drain == LIVE) counters[CNT_TIMEOUTS]++;
      else begin
        counters[CNT_DRAIN_REMOVALS]++;
        ambiguous_removals++;
      end
    endfunction

    // Entries that the walker may have removed by time now without the model counting them.
    function void removable(longint now, output int timeouts, output int drains);
      timeouts = 0;
      drains = 0;
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          entry_t entry = table_entries[w][s];
          if (entry.valid) begin
            if (drain_since[entry.backend] >= 0 && drain_since[entry.backend] <= now) drains++;
            else if (expiry_state(entry, now, now) != LIVE) timeouts++;
          end
        end
      end
    endfunction

    // Successor-select outcomes that a SYN may see. A SYN decided before a commit was accepted uses
    // the old word, one accepted after its response the new word, and one in between either.
    function void arc_choices(bit [31:0] hash_value, longint accepted, longint decided,
                              ref bit [2:0] results[$], ref bit [9:0] backends[$],
                              ref bit [5:0] generations[$]);
      bit [7:0] arc = hash_value[31:24];
      results.delete();
      backends.delete();
      generations.delete();
      for (int k = 0; k < arcs[arc].size(); k++) begin
        bit [2:0] result;
        bit [9:0] backend;
        if (arcs[arc][k].accepted >= decided) continue;
        if (k + 1 < arcs[arc].size() && arcs[arc][k + 1].responded < accepted) continue;
        successor(arcs[arc][k].word, hash_value[31:8], result, backend);
        results.push_back(result);
        backends.push_back(backend);
        generations.push_back(arcs[arc][k].word[287:282]);
      end
    endfunction

    function string describe_set(int set_index, longint accepted, longint decided);
      string text = "";
      for (int w = 0; w < WAYS; w++) begin
        entry_t entry = table_entries[w][set_index];
        liveness_e state = liveness(entry, accepted, decided);
        if (entry.valid) begin
          text = {text, $sformatf(" [way %0d tuple %026h backend %0d %s]", w, entry.tuple, entry.backend,
                                  state.name())};
        end else begin
          text = {text, $sformatf(" [way %0d empty]", w)};
        end
      end
      return text;
    endfunction

    // Check one decision against the model and apply its effects. The times are the edges that
    // accepted the descriptor and took its decision at the port. Where the specification leaves
    // the outcome open (an entry at its expiry, a drain event or a commit close to the lookup),
    // the observed decision picks the branch. An empty string means the decision is correct.
    function string check_decision(bit [127:0] descriptor, bit is_syn, longint accepted, longint decided,
                                   bit [31:0] observed);
      bit [103:0] tuple = descriptor[127:24];
      bit [15:0] tag = descriptor[23:8];
      bit [31:0] hash_value = hash(tuple);
      int set_index = int'(hash_value[8:0]);
      bit [2:0] result = observed[5:3];
      bit [1:0] way = observed[1:0];
      bit evicted = observed[2];
      bit [9:0] backend = observed[15:6];
      liveness_e state[WAYS];
      int match = -1;
      bit resolved_dead[WAYS];
      bit written[WAYS];
      string context_text;

      context_text = $sformatf("%s tuple %026h hash %08h set %0d:%s", is_syn ? "SYN" : "SYN-ACK", tuple,
                               hash_value, set_index, describe_set(set_index, accepted, decided));

      if (observed[31:16] != tag) begin
        return $sformatf("tag %04h, expected %04h, for %s", observed[31:16], tag, context_text);
      end

      for (int w = 0; w < WAYS; w++) begin
        state[w] = liveness(table_entries[w][set_index], accepted, decided);
        resolved_dead[w] = (state[w] == DEAD);
        written[w] = 1'b0;
        if (table_entries[w][set_index].valid && table_entries[w][set_index].tuple == tuple && state[w] != DEAD) begin
          if (match >= 0) return $sformatf("model holds two entries for one tuple: %s", context_text);
          match = w;
        end
      end

      if (is_syn && result == SYN_HIT) begin
        if (match < 0) return $sformatf("SYN_HIT without a live entry: %s", context_text);
        if (way != match[1:0] || evicted || backend != table_entries[match][set_index].backend) begin
          return $sformatf("%s, expected way %0d backend %0d: %s", decision_text(observed), match,
                           table_entries[match][set_index].backend, context_text);
        end
        counters[CNT_SYN_HIT]++;
        written[match] = 1'b1;
      end else if (is_syn && (result == SYN_POINT || result == SYN_FALLBACK)) begin
        bit [2:0] results[$];
        bit [9:0] backends[$];
        bit [5:0] generations[$];
        bit [63:0] generation_mask = '0;
        entry_t fresh;
        if (match >= 0 && state[match] == LIVE) begin
          return $sformatf("%s, expected SYN_HIT way %0d: %s", decision_text(observed), match, context_text);
        end
        if (match >= 0) resolved_dead[match] = 1'b1;

        arc_choices(hash_value, accepted, decided, results, backends, generations);
        foreach (results[k]) begin
          if (results[k] == result && backends[k] == backend) generation_mask[generations[k]] = 1'b1;
        end
        if (generation_mask == 0) begin
          string allowed = "";
          foreach (results[k]) allowed = {allowed, $sformatf(" %s backend %0d", result_name(results[k]), backends[k])};
          return $sformatf("%s, expected one of%s: %s", decision_text(observed), allowed, context_text);
        end

        if (!evicted) begin
          for (int w = 0; w < way; w++) begin
            if (resolved_dead[w]) begin
              return $sformatf("%s, but way %0d was free first: %s", decision_text(observed), w, context_text);
            end
          end
          if (state[way] == LIVE && !resolved_dead[way]) begin
            return $sformatf("%s, but way %0d holds a live entry: %s", decision_text(observed), way, context_text);
          end
          resolved_dead[way] = 1'b1;
        end else begin
          for (int w = 0; w < WAYS; w++) begin
            if (resolved_dead[w]) begin
              return $sformatf("%s, but way %0d was free: %s", decision_text(observed), w, context_text);
            end
          end
          if (!may_be_oldest(set_index, int'(way))) begin
            return $sformatf("%s, but way %0d cannot be the oldest: %s", decision_text(observed), way, context_text);
          end
          counters[CNT_EVICTIONS]++;
          table_entries[way][set_index].valid = 1'b0;
        end

        fresh.valid = 1'b1;
        fresh.tuple = tuple;
        fresh.backend = backend;
        fresh.generations = generation_mask;
        fresh.born_first = accepted;
        fresh.born_last = decided;
        fresh.maybe_gone = 1'b0;
        if (result == SYN_POINT) counters[CNT_SYN_POINT]++;
        else counters[CNT_SYN_FALLBACK]++;
        for (int w = int'(way) + 1; w < WAYS; w++) begin
          if (!evicted && state[w] == MAYBE && !resolved_dead[w]) table_entries[w][set_index].maybe_gone = 1'b1;
        end
        clean(set_index, resolved_dead, accepted, decided);
        table_entries[way][set_index] = fresh;
        return "";
      end else if (!is_syn && result == ACK_MATCH) begin
        if (match < 0) return $sformatf("ACK_MATCH without a live entry: %s", context_text);
        if (way != match[1:0] || evicted || backend != table_entries[match][set_index].backend) begin
          return $sformatf("%s, expected way %0d backend %0d: %s", decision_text(observed), match,
                           table_entries[match][set_index].backend, context_text);
        end
        inserts.push_back('{tuple: tuple, backend: table_entries[match][set_index].backend,
                            generations: table_entries[match][set_index].generations,
                            flags: descriptor[7:0]});
        counters[CNT_ACK_MATCH]++;
        table_entries[match][set_index].valid = 1'b0;
        written[match] = 1'b1;
      end else if (!is_syn && result == ACK_MISS) begin
        if (match >= 0 && state[match] == LIVE) begin
          return $sformatf("%s, expected ACK_MATCH way %0d: %s", decision_text(observed), match, context_text);
        end
        if (backend != 0 || way != 0 || evicted) begin
          return $sformatf("%s, expected backend 0 way 0: %s", decision_text(observed), context_text);
        end
        if (match >= 0) resolved_dead[match] = 1'b1;
        counters[CNT_ACK_MISS]++;
      end else begin
        return $sformatf("%s is not a %s result: %s", decision_text(observed), is_syn ? "SYN" : "SYN-ACK",
                         context_text);
      end

      for (int w = 0; w < WAYS; w++) begin
        if (written[w]) resolved_dead[w] = 1'b0;
        else if (state[w] == MAYBE && !resolved_dead[w]) table_entries[w][set_index].maybe_gone = 1'b1;
      end
      clean(set_index, resolved_dead, accepted, decided);
      return "";
    endfunction

    // A lookup invalidates every entry of its set that it found dead.
    function void clean(int set_index, bit dead[WAYS], longint accepted, longint decided);
      for (int w = 0; w < WAYS; w++) begin
        if (dead[w] && table_entries[w][set_index].valid) begin
          count_removal(table_entries[w][set_index], accepted, decided);
          table_entries[w][set_index].valid = 1'b0;
        end
      end
    endfunction

    // The stamps are known only to within the age tick, so a way may be the oldest when no
    // other way is certainly older, with ties going to the lowest way.
    function bit may_be_oldest(int set_index, int way);
      longint period = longint'(age_tick) + 1;
      entry_t candidate = table_entries[way][set_index];
      for (int w = 0; w < WAYS; w++) begin
        entry_t other = table_entries[w][set_index];
        longint widest = ceil_div(other.born_last - candidate.born_first, period);
        if (w == way) continue;
        if (w < way && widest < 1) return 1'b0;
        if (w > way && widest < 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string check_insert(bit [127:0] observed);
      insert_t expected;
      if (inserts.size() == 0) return $sformatf("insert %032h without an ACK_MATCH", observed);
      expected = inserts.pop_front();
      if (observed[127:24] != expected.tuple || observed[23:14] != expected.backend ||
          !expected.generations[observed[13:8]] || observed[7:0] != expected.flags) begin
        return $sformatf("insert tuple %026h backend %0d generation %0d flags %02h, expected tuple %026h backend %0d generations %016h flags %02h",
                         observed[127:24], observed[23:14], observed[13:8], observed[7:0], expected.tuple,
                         expected.backend, expected.generations, expected.flags);
      end
      return "";
    endfunction

    // Entries that a lookup found at their expiry and may have removed unseen.
    function int uncertain_removals();
      int count = 0;
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) if (table_entries[w][s].valid && table_entries[w][s].maybe_gone) count++;
      end
      return count;
    endfunction

    function int live_entries();
      int count = 0;
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) if (table_entries[w][s].valid) count++;
      end
      return count;
    endfunction

    function bit has_entry(bit [103:0] tuple);
      int set_index = hash(tuple) % SETS;
      for (int w = 0; w < WAYS; w++) begin
        if (table_entries[w][set_index].valid && table_entries[w][set_index].tuple == tuple) return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

  // Tuples with a chosen hash. The hash is linear in the tuple over GF(2), so a basis of key
  // windows lets us correct any random tuple to the hash we want.
  class tuple_maker;
    bit [31:0] basis[32];
    bit [103:0] combination[32];
    bit [135:0] key;

    function void set_key(bit [135:0] new_key);
      key = new_key;
      foreach (basis[i]) begin
        basis[i] = '0;
        combination[i] = '0;
      end
      for (int j = 0; j < 104; j++) begin
        bit [31:0] vector = key_window(key, j);
        bit [103:0] bits = '0;
        bits[j] = 1'b1;
        for (int b = 31; b >= 0; b--) begin
          if (!vector[b]) continue;
          if (basis[b] == 0) begin
            basis[b] = vector;
            combination[b] = bits;
            break;
          end
          vector ^= basis[b];
          bits ^= combination[b];
        end
      end
    endfunction

    // Returns 0 when the key cannot reach that hash.
    function bit make(bit [103:0] seed, bit [31:0] target, bit [31:0] care, output bit [103:0] tuple);
      bit [31:0] difference = (toeplitz(key, seed) ^ target) & care;
      tuple = seed;
      for (int b = 31; b >= 0; b--) begin
        if (!difference[b]) continue;
        if (basis[b] == 0) return 1'b0;
        difference ^= basis[b] & care;
        tuple ^= combination[b];
      end
      return ((toeplitz(key, tuple) ^ target) & care) == 0;
    endfunction
  endclass

endpackage
