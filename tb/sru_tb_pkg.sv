// Reference model of the reindex unit

package sru_tb_pkg;

  localparam int MAX_NODES = 1536;
  localparam int MAX_EDGES = 2048;
  localparam int SLOTS = 2048;

  localparam logic [31:0] HOME_MASK [0:10] = '{
    32'hDABB4923, 32'hAAD536D8, 32'h81C3E30A, 32'hE22B13FB, 32'h38D5B0EA, 32'h7B6C87C2,
    32'h579851E5, 32'h1E6C2259, 32'hB8CFFB24, 32'h4BB82839, 32'hC4DD5503};
  localparam logic [31:0] STEP_MASK [0:10] = '{
    32'h00000000, 32'hD4D3DB97, 32'hDFBA396C, 32'h163615E1, 32'h90FA5C72, 32'hFB3A6E82,
    32'hBC4F918B, 32'h31ECFC62, 32'h7BA0B1C9, 32'h0339E234, 32'h92A5DC21};

  // Bench random source
  // A private xorshift generator keeps the stimulus of a seed the same in every simulator.
  longint unsigned prng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rand32();
    longint unsigned x;
    x = prng_state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    prng_state = x;
    return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic void prng_seed(int unsigned seed);
    prng_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    if (prng_state == 0)
      prng_state = 64'h1;
    void'(rand32());
  endfunction

  function automatic int unsigned rand_below(int unsigned n);
    if (n == 0)
      return 0;
    return rand32() % n;
  endfunction

  function automatic bit chance(int unsigned percent);
    return rand_below(100) < percent;
  endfunction

  // Hash of a key
  function automatic logic [10:0] hash_home(logic [31:0] key);
    logic [10:0] h;
    for (int i = 0; i < 11; i++)
      h[i] = ^(key & HOME_MASK[i]);
    return h;
  endfunction

  function automatic logic [10:0] hash_step(logic [31:0] key);
    logic [10:0] s;
    s[0] = 1'b1;
    for (int i = 1; i < 11; i++)
      s[i] = ^(key & STEP_MASK[i]);
    return s;
  endfunction

  // Key of a chosen home slot and step
  // The 21 hash masks are independent, so a reduced basis gives a key for any hash value.
  logic [31:0] solver_rows [21];
  logic [20:0] solver_tags [21];
  int solver_pivot [21];
  bit solver_ready = 1'b0;

  function automatic logic [31:0] hash_row(int i);
    return i < 11 ? HOME_MASK[i] : STEP_MASK[i - 10];
  endfunction

  function automatic logic [20:0] hash_bits(logic [31:0] key);
    logic [20:0] h;
    for (int i = 0; i < 21; i++)
      h[i] = ^(key & hash_row(i));
    return h;
  endfunction

  function automatic void solver_init();
    logic [31:0] row;
    logic [20:0] tag;
    int rank;
    int pick;
    for (int i = 0; i < 21; i++) begin
      solver_rows[i] = hash_row(i);
      solver_tags[i] = 21'(1) << i;
    end
    rank = 0;
    for (int column = 0; column < 32 && rank < 21; column++) begin
      pick = -1;
      for (int i = rank; i < 21; i++)
        if (pick < 0 && solver_rows[i][column])
          pick = i;
      if (pick < 0)
        continue;
      row = solver_rows[rank];
      tag = solver_tags[rank];
      solver_rows[rank] = solver_rows[pick];
      solver_tags[rank] = solver_tags[pick];
      solver_rows[pick] = row;
      solver_tags[pick] = tag;
      for (int i = 0; i < 21; i++)
        if (i != rank && solver_rows[i][column]) begin
          solver_rows[i] ^= solver_rows[rank];
          solver_tags[i] ^= solver_tags[rank];
        end
      solver_pivot[rank] = column;
      rank++;
    end
    solver_ready = 1'b1;
  endfunction

  function automatic logic [31:0] solve_hash(logic [20:0] target);
    logic [31:0] key;
    if (!solver_ready)
      solver_init();
    key = 32'h0;
    for (int r = 0; r < 21; r++)
      key[solver_pivot[r]] = ^(solver_tags[r] & target);
    return key;
  endfunction

  // Random key with this home slot and odd step
  // Keep it out of line, because the inlined copies of the solver, with their loops
  // unrolled, made up half of the C++ code of the main initial block in Verilator. It
  // touches only the generator and solver state, which no continuous assignment or event
  // control depends on, so the warning that Verilator cannot schedule it does not apply.
  /*verilator lint_off IMPURE*/
  function automatic logic [31:0] key_with(logic [10:0] home, logic [10:0] step);
    /*verilator no_inline_task*/
    logic [31:0] free_part;
    free_part = rand32();
    free_part ^= solve_hash(hash_bits(free_part));
    return solve_hash({step[10:1], home}) ^ free_part;
  endfunction
  /*verilator lint_on IMPURE*/

  function automatic int home_bank(logic [31:0] key);
    logic [10:0] h;
    h = hash_home(key);
    return int'(h[2:0]);
  endfunction

  function automatic logic [31:0] status_word(int nodes, int edges, bit node_over, bit edge_over);
    logic [31:0] w;
    w = 32'h0;
    w[11:0] = 12'(nodes);
    w[23:12] = 12'(edges);
    w[24] = node_over;
    w[25] = edge_over;
    return w;
  endfunction

  // True when a fragment of a comma-separated list is part of the name, as the macro models match
  function automatic bit name_listed(string names, string name);
    string part;
    int start;
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        part = names.substr(start, i - 1);
        start = i + 1;
        for (int j = 0; part.len() > 0 && j + part.len() <= name.len(); j++)
          if (name.substr(j, j + part.len() - 1) == part)
            return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Table occupancy predicted by inserting keys one at a time
  class sru_table_model;
    bit occupied [SLOTS];

    function void clear();
      foreach (occupied[i])
        occupied[i] = 1'b0;
    endfunction

    function int probes_to_free(logic [31:0] key);
      int slot;
      int step;
      slot = int'(hash_home(key));
      step = int'(hash_step(key));
      for (int p = 1; p <= SLOTS; p++) begin
        if (!occupied[slot])
          return p;
        slot = (slot + step) % SLOTS;
      end
      return SLOTS + 1;
    endfunction

    function void insert(logic [31:0] key);
      int slot;
      int step;
      slot = int'(hash_home(key));
      step = int'(hash_step(key));
      for (int p = 0; p < SLOTS; p++) begin
        if (!occupied[slot]) begin
          occupied[slot] = 1'b1;
          return;
        end
        slot = (slot + step) % SLOTS;
      end
    endfunction
  endclass

  // Node map of one chunk as seen at the port
  class sru_node_record;
    logic [31:0] global_id [$];
    int local_id [$];
    logic [31:0] status;
    longint status_cycle;

    function new();
      status = 32'h0;
      status_cycle = 0;
    endfunction
  endclass

  // CSR stream of one chunk as seen at the port
  class sru_csr_record;
    int offsets [$];
    int columns [$];
    logic [31:0] status;
    int kept;
    int section;
    bit partial_seen;
    int offset_beats;
    longint status_cycle;

    function new();
      status = 32'h0;
      kept = 0;
      section = 0;
      partial_seen = 1'b0;
      offset_beats = 0;
      status_cycle = 0;
    endfunction
  endclass

  // One input chunk and the outcome it allows
  class sru_chunk;
    string name;
    int node_limit;
    int edge_limit;

    logic [255:0] beat_data [$];
    logic [31:0] beat_keep [$];
    bit beat_last [$];
    int beat_wait_pairs [$];
    int beat_gap [$];
    bit noisy_keep;

    logic [31:0] edge_src [$];
    logic [31:0] edge_dst [$];

    logic [31:0] open_src [4];
    logic [31:0] open_dst [4];
    int open_count;
    int open_wait;

    logic [31:0] admitted_src [$];
    logic [31:0] admitted_dst [$];
    bit id_seen [logic [31:0]];
    int expected_nodes;
    int expected_edges;
    bit expected_node_over;
    bit expected_edge_over;
    int distinct_ids;
    bit derived;

    longint first_beat_cycle;
    longint last_beat_cycle;
    longint beat_cycle [$];
    longint node_status_cycle;

    function new(string chunk_name, int node_limit_value, int edge_limit_value);
      name = chunk_name;
      node_limit = node_limit_value > MAX_NODES ? MAX_NODES : node_limit_value;
      edge_limit = edge_limit_value > MAX_EDGES ? MAX_EDGES : edge_limit_value;
      open_count = 0;
      open_wait = 0;
      noisy_keep = 1'b0;
      derived = 1'b0;
      expected_nodes = 0;
      expected_edges = 0;
      expected_node_over = 1'b0;
      expected_edge_over = 1'b0;
      distinct_ids = 0;
      first_beat_cycle = 0;
      last_beat_cycle = 0;
      node_status_cycle = 0;
    endfunction

    // Add one beat with explicit present edges
    function void add_beat(bit [3:0] mask, logic [31:0] src [4], logic [31:0] dst [4], bit last,
                           int wait_pairs);
      logic [255:0] data;
      logic [31:0] keep;
      for (int e = 0; e < 4; e++) begin
        data[64*e +: 32] = mask[e] ? src[e] : rand32();
        data[64*e+32 +: 32] = mask[e] ? dst[e] : rand32();
        for (int k = 0; k < 8; k++)
          keep[8*e+k] = (k == 0) ? mask[e] : (noisy_keep ? rand32() % 2 : mask[e]);
        if (mask[e]) begin
          edge_src.push_back(src[e]);
          edge_dst.push_back(dst[e]);
        end
      end
      beat_data.push_back(data);
      beat_keep.push_back(keep);
      beat_last.push_back(last);
      beat_wait_pairs.push_back(wait_pairs);
      beat_gap.push_back(0);
    endfunction

    // Hold a beat until this many cycles have passed since the beat before was accepted
    function void set_gap(int beat, int cycles);
      beat_gap[beat] = cycles;
    endfunction

    // Pack edges four to a beat
    function void add_edge(logic [31:0] src, logic [31:0] dst);
      open_src[open_count] = src;
      open_dst[open_count] = dst;
      open_count++;
      if (open_count == 4)
        flush_open(1'b0);
    endfunction

    function void flush_open(bit last);
      bit [3:0] mask;
      mask = 4'((1 << open_count) - 1);
      for (int e = open_count; e < 4; e++) begin
        open_src[e] = 32'h0;
        open_dst[e] = 32'h0;
      end
      add_beat(mask, open_src, open_dst, last, open_wait);
      open_count = 0;
      open_wait = 0;
    endfunction

    // Hold the next beat until the chunk has this many pairs out
    function void wait_for_pairs(int pairs);
      if (open_count != 0)
        flush_open(1'b0);
      open_wait = pairs;
    endfunction

    // End the chunk, on the last edge or on an empty beat
    function void close(bit empty_last_beat);
      if (open_count != 0)
        flush_open(!empty_last_beat);
      else if (beat_data.size() > 0 && !empty_last_beat)
        beat_last[beat_last.size() - 1] = 1'b1;
      if (empty_last_beat || beat_data.size() == 0)
        flush_open(1'b1);
    endfunction

    function int present_edges(int beat);
      int count;
      count = 0;
      for (int e = 0; e < 4; e++)
        if (beat_keep[beat][8*e])
          count++;
      return count;
    endfunction

    function void derive();
      int limit;
      admitted_src.delete();
      admitted_dst.delete();
      id_seen.delete();
      limit = edge_limit;
      foreach (edge_src[i]) begin
        if (i < limit) begin
          admitted_src.push_back(edge_src[i]);
          admitted_dst.push_back(edge_dst[i]);
          id_seen[edge_src[i]] = 1'b1;
          id_seen[edge_dst[i]] = 1'b1;
        end
      end
      distinct_ids = id_seen.num();
      expected_edges = admitted_src.size();
      expected_edge_over = edge_src.size() > limit;
      expected_node_over = distinct_ids > node_limit;
      expected_nodes = expected_node_over ? node_limit : distinct_ids;
      derived = 1'b1;
    endfunction

    function logic [31:0] expected_status();
      return status_word(expected_nodes, expected_edges, expected_node_over, expected_edge_over);
    endfunction

    // Compare both streams of the chunk with what the numbering allows
    function string check(sru_node_record node_map, sru_csr_record csr);
      int local_of [logic [31:0]];
      bit used [];
      int degree [];
      int offsets [];
      int cursor [];
      int columns [];
      int kept;
      int lid;
      logic [31:0] status;
      if (!derived)
        derive();
      status = expected_status();
      if (node_map.status !== status)
        return $sformatf("node map status %h, expected %h (nodes %0d edges %0d node-over %0d edge-over %0d)",
                         node_map.status, status, expected_nodes, expected_edges,
                         expected_node_over, expected_edge_over);
      if (node_map.global_id.size() != expected_nodes)
        return $sformatf("node map has %0d pairs, expected %0d", node_map.global_id.size(),
                         expected_nodes);
      used = new[expected_nodes];
      foreach (node_map.global_id[i]) begin
        if (!id_seen.exists(node_map.global_id[i]))
          return $sformatf("pair %0d: global ID %h is not in the chunk", i, node_map.global_id[i]);
        if (local_of.exists(node_map.global_id[i]))
          return $sformatf("pair %0d: global ID %h numbered twice (%0d and %0d)", i,
                           node_map.global_id[i], local_of[node_map.global_id[i]],
                           node_map.local_id[i]);
        lid = node_map.local_id[i];
        if (lid < 0 || lid >= expected_nodes)
          return $sformatf("pair %0d: local ID %0d outside 0..%0d", i, lid, expected_nodes - 1);
        if (used[lid])
          return $sformatf("pair %0d: local ID %0d given twice", i, lid);
        used[lid] = 1'b1;
        local_of[node_map.global_id[i]] = lid;
      end

      // Derive the CSR of that numbering
      degree = new[expected_nodes];
      kept = 0;
      foreach (admitted_src[e]) begin
        if (local_of.exists(admitted_src[e]) && local_of.exists(admitted_dst[e])) begin
          degree[local_of[admitted_dst[e]]]++;
          kept++;
        end
      end
      offsets = new[expected_nodes + 1];
      cursor = new[expected_nodes + 1];
      offsets[0] = 0;
      for (int l = 0; l < expected_nodes; l++)
        offsets[l+1] = offsets[l] + degree[l];
      foreach (offsets[l])
        cursor[l] = offsets[l];
      columns = new[kept];
      foreach (admitted_src[e]) begin
        if (local_of.exists(admitted_src[e]) && local_of.exists(admitted_dst[e])) begin
          columns[cursor[local_of[admitted_dst[e]]]] = local_of[admitted_src[e]];
          cursor[local_of[admitted_dst[e]]]++;
        end
      end

      // Compare the CSR stream
      if (csr.status !== status)
        return $sformatf("CSR status %h, expected %h", csr.status, status);
      if (csr.kept != kept)
        return $sformatf("CSR status gives %0d kept edges, expected %0d", csr.kept, kept);
      if (csr.offsets.size() != expected_nodes + 1)
        return $sformatf("CSR has %0d row offsets, expected %0d", csr.offsets.size(),
                         expected_nodes + 1);
      foreach (offsets[l])
        if (csr.offsets[l] != offsets[l])
          return $sformatf("row offset %0d is %0d, expected %0d", l, csr.offsets[l], offsets[l]);
      if (csr.columns.size() != kept)
        return $sformatf("CSR has %0d columns, expected %0d", csr.columns.size(), kept);
      foreach (columns[c])
        if (csr.columns[c] != columns[c])
          return $sformatf("column %0d is %0d, expected %0d", c, csr.columns[c], columns[c]);
      return "";
    endfunction
  endclass

endpackage
