-- Bank pipeline of the lookup, cycle by cycle

const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  SLOTS: 4;
  KEYS: 3;
  DEPTH: 2;
  CREDITS: 2;
  NODE_LIMIT: 2;
  EDGES: 3;
  PAIRS_PER_BEAT: 4;
  COLLECTOR: 4;    -- BANKS * CREDITS

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  key_choice_t: 0..KEYS;
  lid_t: 0..NODE_LIMIT-1;
  count_t: 0..NODE_LIMIT;
  entry_t: 0..DEPTH-1;
  depth_count_t: 0..DEPTH;
  credit_t: 0..CREDITS;
  collector_index_t: 0..COLLECTOR-1;
  collector_count_t: 0..COLLECTOR;
  entry_state_t: enum { FREE, WAITING, READY, IN_FLIGHT };
  kind_t: enum { HIT, INSERTED, COLLISION, OVER, INSERT_FLAG, PENDING_HIT };

  queue_entry_t: record
    state: entry_state_t;
    key: key_t;
    slot: slot_t;
    delay: 0..1;
    rank: entry_t;
  end;

  request_t: record
    valid: boolean;
    entry: entry_t;
    bank: bank_t;
    row: row_t;
    key: key_t;
  end;

  lane_state_t: record
    queue: array [entry_t] of queue_entry_t;
    request: request_t;
    asked: request_t;
  end;

  operation_t: record
    valid: boolean;
    lane: lane_t;
    entry: entry_t;
    key: key_t;
    row: row_t;
    kind: kind_t;
    lid: lid_t;
  end;

  table_entry_t: record
    valid: boolean;
    key: key_t;
    lid: lid_t;
  end;

  allocation_t: record
    valid: boolean;
    ok: boolean;
    lid: lid_t;
  end;

  bank_state_t: record
    table: array [row_t] of table_entry_t;
    grant: operation_t;
    result: operation_t;
    response: operation_t;
    allocation: allocation_t;
    credits: credit_t;
    last: lane_t;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  banks: array [bank_t] of bank_state_t;
  collector: array [collector_index_t] of bank_t;
  collected: collector_count_t;
  counter: count_t;
  edges_left: 0..EDGES;
  admitted: array [key_t] of boolean;
  number: array [key_t] of lid_t;
  answered_over: array [key_t] of boolean;

-- Hash of the model keys
-- Keys 0 and 1 share their home slot, key 2 starts in the other row of bank 0.
function home(key: key_t): slot_t;
begin
  if key = 2 then
    return 2;
  end;
  return 0;
end;

function step(key: key_t): slot_t;
begin
  if key = 1 then
    return 3;
  end;
  return 1;
end;

function bank_of(slot: slot_t): bank_t;
begin
  return slot % BANKS;
end;

function row_of(slot: slot_t): row_t;
begin
  return slot / BANKS;
end;

-- Clear registers to their idle form
procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure clear_entry(var entry: queue_entry_t);
begin
  undefine entry;
  entry.state := FREE;
end;

function used_entries(lane: lane_t): depth_count_t;
var
  used: depth_count_t;
begin
  used := 0;
  for e: entry_t do
    if lanes[lane].queue[e].state != FREE then
      used := used + 1;
    end;
  end;
  return used;
end;

-- Free an entry and close the gap in the age ranks
procedure retire(lane: lane_t; entry: entry_t);
var
  rank: entry_t;
begin
  rank := lanes[lane].queue[entry].rank;
  clear_entry(lanes[lane].queue[entry]);
  for e: entry_t do
    if lanes[lane].queue[e].state != FREE then
      if lanes[lane].queue[e].rank > rank then
        lanes[lane].queue[e].rank := lanes[lane].queue[e].rank - 1;
      end;
    end;
  end;
end;

procedure admit(lane: lane_t; key: key_t);
var
  placed: boolean;
  used: depth_count_t;
begin
  used := used_entries(lane);
  placed := false;
  for e: entry_t do
    if !placed & lanes[lane].queue[e].state = FREE then
      lanes[lane].queue[e].state := WAITING;
      lanes[lane].queue[e].key := key;
      lanes[lane].queue[e].slot := home(key);
      lanes[lane].queue[e].delay := 1;
      lanes[lane].queue[e].rank := used;
      placed := true;
    end;
  end;
  assert placed "admitted ID found no free entry";
  admitted[key] := true;
end;

-- Check a result that a lane registers at c6
procedure take_result(lane: lane_t; operation: operation_t);
var
  key: key_t;
begin
  key := operation.key;
  if operation.kind = HIT | operation.kind = INSERTED then
    if isundefined(number[key]) then
      error "hit or insert answered for a key that has no number";
    elsif number[key] != operation.lid then
      error "one key answered with two local IDs";
    end;
  elsif operation.kind = OVER then
    if !isundefined(number[key]) then
      error "numbered key answered over limit";
    end;
    if counter != NODE_LIMIT then
      error "over limit answered below the node limit";
    end;
    answered_over[key] := true;
  end;
end;

-- One clock cycle of lanes, banks, allocator and collector
procedure clock(source: key_choice_t; destination: key_choice_t; node_ready: boolean);
var
  compared: array [bank_t] of operation_t;
  granted: array [bank_t] of operation_t;
  returned: array [bank_t] of credit_t;
  stored: table_entry_t;
  answered: array [lane_t] of boolean;
  winner: lane_t;
  found: boolean;
  candidate: lane_t;
  best: entry_t;
  have_best: boolean;
  room: boolean;
  sent: 0..PAIRS_PER_BEAT;
begin
  for b: bank_t do
    returned[b] := 0;
  end;
  for l: lane_t do
    answered[l] := false;
  end;

  -- Admit at c0 with the room seen at the start of the cycle
  room := true;
  for l: lane_t do
    if used_entries(l) = DEPTH then
      room := false;
    end;
  end;

  -- Respond at c6
  for b: bank_t do
    if banks[b].response.valid then
      alias response: banks[b].response do
        alias entry: lanes[response.lane].queue[response.entry] do
          if answered[response.lane] then
            error "two responses to one lane in a cycle";
          end;
          answered[response.lane] := true;
          if entry.state != IN_FLIGHT then
            error "response to an entry that has no request in flight";
          end;
          if entry.key != response.key then
            error "response carries another key than its entry";
          end;
          if response.kind = COLLISION then
            entry.slot := (entry.slot + step(entry.key)) % SLOTS;
            entry.state := WAITING;
            entry.delay := 0;
          else
            take_result(response.lane, response);
            retire(response.lane, response.entry);
          end;
        end;
      end;
    end;
  end;

  -- See the grant broadcast at c4
  for l: lane_t do
    if lanes[l].asked.valid then
      alias asked: lanes[l].asked do
        found := false;
        if banks[asked.bank].grant.valid then
          if banks[asked.bank].grant.lane = l then
            found := true;
            if banks[asked.bank].grant.entry != asked.entry then
              error "grant names another entry of the lane";
            end;
          end;
        end;
        if !found then
          lanes[l].queue[asked.entry].state := WAITING;
          lanes[l].queue[asked.entry].delay := 0;
        end;
      end;
      clear_request(lanes[l].asked);
    end;
  end;

  -- Compare at c4 against the table and the insert one read ahead
  for b: bank_t do
    clear_operation(compared[b]);
    if banks[b].grant.valid then
      compared[b] := banks[b].grant;
      alias ahead: banks[b].result do
        found := false;
        if ahead.valid then
          if ahead.kind = INSERT_FLAG & ahead.row = compared[b].row then
            found := true;
            if ahead.key = compared[b].key then
              compared[b].kind := PENDING_HIT;
              cover "pending hit" true;
            else
              compared[b].kind := COLLISION;
              cover "collision with a pending insert" true;
            end;
          end;
        end;
        if !found then
          stored := banks[b].table[compared[b].row];
          if !stored.valid then
            compared[b].kind := INSERT_FLAG;
          elsif stored.key = compared[b].key then
            compared[b].kind := HIT;
            compared[b].lid := stored.lid;
          else
            compared[b].kind := COLLISION;
            cover "collision with a stored key" true;
          end;
        end;
      end;
    end;
  end;

  -- Hand pairs to the node map port
  if node_ready then
    sent := 0;
    while collected > 0 & sent < PAIRS_PER_BEAT do
      returned[collector[0]] := returned[collector[0]] + 1;
      for i: collector_index_t do
        if i < collected - 1 then
          collector[i] := collector[i + 1];
        end;
      end;
      undefine collector[collected - 1];
      collected := collected - 1;
      sent := sent + 1;
    end;
  end;

  -- Allocate at c5 in bank order and register responses
  for b: bank_t do
    clear_operation(banks[b].response);
    if banks[b].result.valid then
      banks[b].response := banks[b].result;
      alias response: banks[b].response do
        if response.kind = INSERT_FLAG then
          if counter < NODE_LIMIT then
            if !isundefined(number[response.key]) then
              error "key numbered a second time";
            end;
            response.kind := INSERTED;
            response.lid := counter;
            number[response.key] := counter;
            counter := counter + 1;
            if banks[b].table[response.row].valid then
              error "insert overwrites a valid slot";
            end;
            banks[b].table[response.row].valid := true;
            banks[b].table[response.row].key := response.key;
            banks[b].table[response.row].lid := response.lid;
            if collected = COLLECTOR then
              error "node map collector overflow";
            end;
            collector[collected] := b;
            collected := collected + 1;

          else
            response.kind := OVER;
            undefine response.lid;
            cover "insert over the node limit" true;
          end;
        elsif response.kind = PENDING_HIT then
          if !banks[b].allocation.valid then
            error "pending hit without an allocation one cycle ahead";
          elsif banks[b].allocation.ok then
            response.kind := HIT;
            response.lid := banks[b].allocation.lid;
          else
            response.kind := OVER;
            undefine response.lid;
            cover "pending hit on an insert over the limit" true;
          end;
        end;
        if response.kind != INSERTED then
          returned[b] := returned[b] + 1;
        end;
      end;
    end;
  end;

  -- Register the allocator result for a pending hit one read behind
  for b: bank_t do
    undefine banks[b].allocation;
    banks[b].allocation.valid := false;
    if banks[b].response.valid then
      if banks[b].response.kind = INSERTED then
        banks[b].allocation.valid := true;
        banks[b].allocation.ok := true;
        banks[b].allocation.lid := banks[b].response.lid;
      elsif banks[b].result.kind = INSERT_FLAG then
        banks[b].allocation.valid := true;
        banks[b].allocation.ok := false;
      end;
    end;
  end;

  -- Arbitrate at c3
  for b: bank_t do
    clear_operation(granted[b]);
    found := false;
    if banks[b].credits > 0 then
      if !(banks[b].result.valid & banks[b].result.kind = INSERT_FLAG) then
        for offset: 1..LANES do
          candidate := (banks[b].last + offset) % LANES;
          if !found & lanes[candidate].request.valid then
            if lanes[candidate].request.bank = b then
              found := true;
              winner := candidate;
            end;
          end;
        end;
      end;
    end;
    for l: lane_t do
      if lanes[l].request.valid then
        if lanes[l].request.bank = b then
          cover "request refused for want of a credit" banks[b].credits = 0;
          cover "request refused for the insert write"
            banks[b].credits > 0 & banks[b].result.valid & banks[b].result.kind = INSERT_FLAG;
          if found then
            cover "same key lost arbitration"
              l != winner & lanes[l].request.key = lanes[winner].request.key;
          end;
        end;
      end;
    end;
    if found then
      granted[b].valid := true;
      granted[b].lane := winner;
      granted[b].entry := lanes[winner].request.entry;
      granted[b].key := lanes[winner].request.key;
      granted[b].row := lanes[winner].request.row;
      banks[b].last := winner;
      banks[b].credits := banks[b].credits - 1;
    end;
  end;

  -- Advance the bank stages
  for b: bank_t do
    banks[b].result := compared[b];
    banks[b].grant := granted[b];
    banks[b].credits := banks[b].credits + returned[b];
  end;

  -- Issue the oldest ready entry at c2
  for l: lane_t do
    lanes[l].asked := lanes[l].request;
    clear_request(lanes[l].request);
    have_best := false;
    for e: entry_t do
      if lanes[l].queue[e].state = READY then
        if !have_best then
          best := e;
          have_best := true;
        elsif lanes[l].queue[e].rank < lanes[l].queue[best].rank then
          best := e;
        end;
      end;
    end;
    if have_best then
      alias entry: lanes[l].queue[best] do
        entry.state := IN_FLIGHT;
        lanes[l].request.valid := true;
        lanes[l].request.entry := best;
        lanes[l].request.bank := bank_of(entry.slot);
        lanes[l].request.row := row_of(entry.slot);
        lanes[l].request.key := entry.key;
      end;
    end;
    for e: entry_t do
      if lanes[l].queue[e].state = WAITING then
        if lanes[l].queue[e].delay = 0 then
          lanes[l].queue[e].state := READY;
          undefine lanes[l].queue[e].delay;
        else
          lanes[l].queue[e].delay := lanes[l].queue[e].delay - 1;
        end;
      end;
    end;
  end;

  -- Take the edge of the beat
  if source != KEYS then
    assert room "beat admitted without room";
    admit(0, source);
    admit(1, destination);
    edges_left := edges_left - 1;
  end;
end;

function has_room(): boolean;
begin
  for l: lane_t do
    if used_entries(l) = DEPTH then
      return false;
    end;
  end;
  return true;
end;

function lookup_idle(): boolean;
begin
  for l: lane_t do
    if used_entries(l) != 0 | lanes[l].request.valid | lanes[l].asked.valid then
      return false;
    end;
  end;
  for b: bank_t do
    if banks[b].grant.valid | banks[b].result.valid | banks[b].response.valid then
      return false;
    end;
  end;
  return true;
end;

function chunk_done(): boolean;
begin
  return edges_left = 0 & lookup_idle() & collected = 0;
end;

startstate "reset"
begin
  for l: lane_t do
    for e: entry_t do
      clear_entry(lanes[l].queue[e]);
    end;
    clear_request(lanes[l].request);
    clear_request(lanes[l].asked);
  end;
  for b: bank_t do
    for r: row_t do
      undefine banks[b].table[r];
      banks[b].table[r].valid := false;
    end;
    clear_operation(banks[b].grant);
    clear_operation(banks[b].result);
    clear_operation(banks[b].response);
    undefine banks[b].allocation;
    banks[b].allocation.valid := false;
    banks[b].credits := CREDITS;
    banks[b].last := LANES - 1;
  end;
  undefine collector;
  collected := 0;
  counter := 0;
  edges_left := EDGES;
  for k: key_t do
    admitted[k] := false;
    undefine number[k];
    answered_over[k] := false;
  end;
end;

ruleset source: key_choice_t do
  ruleset destination: key_choice_t do
    ruleset node_ready: boolean do
      rule "cycle"
        !chunk_done() &
        ((source = KEYS) = (destination = KEYS)) &
        (source = KEYS | (edges_left > 0 & has_room()))
      ==>
      begin
        clock(source, destination, node_ready);
      end;
    end;
  end;
end;

rule "chunk finished"
  chunk_done()
==>
begin
  -- Check every admitted key is numbered unless the node limit was reached
  for k: key_t do
    if admitted[k] & isundefined(number[k]) & counter != NODE_LIMIT then
      error "admitted key left without a number below the node limit";
    end;
  end;
  for b: bank_t do
    if banks[b].credits != CREDITS then
      error "bank ends the chunk without all its credits";
    end;
  end;
end;

invariant "one slot per key"
  forall b1: bank_t do forall r1: row_t do forall b2: bank_t do forall r2: row_t do
    (b1 = b2 & r1 = r2) | !banks[b1].table[r1].valid | !banks[b2].table[r2].valid |
    banks[b1].table[r1].key != banks[b2].table[r2].key
  end end end end;

invariant "table agrees with the numbering"
  forall b: bank_t do forall r: row_t do
    !banks[b].table[r].valid |
    (!isundefined(number[banks[b].table[r].key]) &
     number[banks[b].table[r].key] = banks[b].table[r].lid)
  end end;

invariant "numbers are dense"
  forall k: key_t do
    isundefined(number[k]) | number[k] < counter
  end;

invariant "credits are conserved"
  forall b: bank_t do
    banks[b].credits +
    (banks[b].grant.valid ? 1 : 0) +
    (banks[b].result.valid ? 1 : 0) +
    (collected > 0 & collector[0] = b ? 1 : 0) +
    (collected > 1 & collector[1] = b ? 1 : 0) +
    (collected > 2 & collector[2] = b ? 1 : 0) +
    (collected > 3 & collector[3] = b ? 1 : 0) = CREDITS
  end;

liveness "lookup finishes"
  chunk_done();
