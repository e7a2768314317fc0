-- Messages between lanes, bank arbiters, allocator and node map collector

const
  LANES: 2;
  BANKS: 2;
  KEYS: 2;
  CREDITS: 3;
  CHUNKS: 3;
  EDGES: 2;
  HALF_CAPACITY: 4;    -- CREDITS pairs and one end-of-chunk marker
  ALLOCATIONS: 1;
  FLAGGED: 2;      -- BANKS

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..BANKS-1;
  key_t: 0..KEYS-1;
  key_choice_t: 0..KEYS;
  lid_t: 0..KEYS-1;
  count_t: 0..KEYS;
  credit_t: 0..CREDITS;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  half_index_t: 0..HALF_CAPACITY-1;
  half_count_t: 0..HALF_CAPACITY;
  allocation_index_t: 0..ALLOCATIONS-1;
  allocation_count_t: 0..ALLOCATIONS;
  flagged_index_t: 0..FLAGGED-1;
  flagged_count_t: 0..FLAGGED;

  entry_state_t: enum { FREE, READY, ASKED, GRANTED };
  kind_t: enum { HIT, INSERTED, COLLISION, OVER };
  message_t: enum { NO_MESSAGE, GRANT, REFUSE, RESPONSE };
  operation_state_t: enum { NO_OPERATION, COMPARE, WAIT_NUMBER, WAIT_PENDING };
  item_t: enum { PAIR, CHUNK_END };

  lane_state_t: record
    state: entry_state_t;
    key: key_t;
    slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    key: key_t;
    slot: slot_t;
  end;

  answer_t: record
    message: message_t;
    kind: kind_t;
    lid: lid_t;
  end;

  operation_t: record
    state: operation_state_t;
    lane: lane_t;
    key: key_t;
  end;

  table_entry_t: record
    valid: boolean;
    key: key_t;
    lid: lid_t;
  end;

  number_t: record
    valid: boolean;
    ok: boolean;
    lid: lid_t;
  end;

  bank_state_t: record
    slot: table_entry_t;
    lead: operation_t;
    follower: operation_t;
    credits: credit_t;
    answer: array [allocation_index_t] of number_t;
    answer_count: allocation_count_t;
    returned: credit_t;
  end;

  item_record_t: record
    item: item_t;
    chunk: chunk_t;
    key: key_t;
    lid: lid_t;
  end;

  half_t: record
    items: array [half_index_t] of item_record_t;
    count: half_count_t;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  requests: array [lane_t] of request_t;
  answers: array [bank_t] of array [lane_t] of answer_t;
  banks: array [bank_t] of bank_state_t;
  halves: array [bank_t] of half_t;
  counter: count_t;
  chunk: chunk_count_t;
  edges_left: 0..EDGES;
  lookup_ended: boolean;
  output_chunk: chunk_count_t;
  pairs_sent: count_t;
  number: array [key_t] of lid_t;
  numbered: array [chunk_t] of count_t;
  flagged: array [flagged_index_t] of bank_t;
  flagged_count: flagged_count_t;

-- Every key starts in bank 0 and steps to bank 1
function node_limit(c: chunk_t): count_t;
begin
  if c = 0 then
    return 1;
  end;
  return 2;
end;

procedure clear_answer(var answer: answer_t);
begin
  undefine answer;
  answer.message := NO_MESSAGE;
end;

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.state := NO_OPERATION;
end;

procedure clear_lane(var lane: lane_state_t);
begin
  undefine lane;
  lane.state := FREE;
end;

procedure clear_request(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

-- Deliver a message to a lane, which must expect it
procedure send(b: bank_t; l: lane_t; message: message_t; kind: kind_t; lid: lid_t);
begin
  if answers[b][l].message != NO_MESSAGE then
    error "lane has an unread message from the bank";
  end;
  answers[b][l].message := message;
  if message = RESPONSE then
    answers[b][l].kind := kind;
    if kind = HIT | kind = INSERTED then
      answers[b][l].lid := lid;
    end;
  end;
end;

procedure push(h: bank_t; item: item_t; c: chunk_t; key: key_t; lid: lid_t);
begin
  if halves[h].count = HALF_CAPACITY then
    error "collector half overflow";
  end;
  alias stored: halves[h].items[halves[h].count] do
    stored.item := item;
    stored.chunk := c;
    if item = PAIR then
      stored.key := key;
      stored.lid := lid;
    end;
  end;
  halves[h].count := halves[h].count + 1;
end;

procedure pop(h: bank_t);
begin
  for i: half_index_t do
    if i + 1 < halves[h].count then
      halves[h].items[i] := halves[h].items[i + 1];
    end;
  end;
  undefine halves[h].items[halves[h].count - 1];
  halves[h].count := halves[h].count - 1;
end;

procedure check_result(key: key_t; kind: kind_t; lid: lid_t);
begin
  if kind = HIT | kind = INSERTED then
    if isundefined(number[key]) then
      error "local ID answered for a key that has none";
    elsif number[key] != lid then
      error "one key answered with two local IDs";
    end;
  elsif kind = OVER then
    if !isundefined(number[key]) then
      error "numbered key answered over limit";
    end;
    if counter != node_limit(chunk) then
      error "over limit answered below the node limit";
    end;
  end;
end;

function lookup_idle(): boolean;
begin
  for l: lane_t do
    if lanes[l].state != FREE | requests[l].valid then
      return false;
    end;
  end;
  if flagged_count != 0 then
    return false;
  end;
  for b: bank_t do
    if banks[b].lead.state != NO_OPERATION | banks[b].follower.state != NO_OPERATION then
      return false;
    end;
    if banks[b].answer_count != 0 then
      return false;
    end;
    for l: lane_t do
      if answers[b][l].message != NO_MESSAGE then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  for l: lane_t do
    clear_lane(lanes[l]);
    clear_request(requests[l]);
  end;
  for b: bank_t do
    for l: lane_t do
      clear_answer(answers[b][l]);
    end;
    undefine banks[b];
    banks[b].slot.valid := false;
    clear_operation(banks[b].lead);
    clear_operation(banks[b].follower);
    banks[b].credits := CREDITS;
    banks[b].answer_count := 0;
    banks[b].returned := 0;
    undefine halves[b];
    halves[b].count := 0;
  end;
  counter := 0;
  chunk := 0;
  edges_left := EDGES;
  lookup_ended := false;
  output_chunk := 0;
  pairs_sent := 0;
  undefine number;
  undefine numbered;
  undefine flagged;
  flagged_count := 0;
end;

-- Admit an edge: source to lane 0, destination to lane 1
ruleset source: key_t do
  ruleset destination: key_t do
    rule "admit edge"
      chunk < CHUNKS & edges_left > 0 & lanes[0].state = FREE & lanes[1].state = FREE
    ==>
    begin
      lanes[0].state := READY;
      lanes[0].key := source;
      lanes[0].slot := 0;
      lanes[1].state := READY;
      lanes[1].key := destination;
      lanes[1].slot := 0;
      edges_left := edges_left - 1;
    end;
  end;
end;

ruleset l: lane_t do
  rule "lane sends request"
    lanes[l].state = READY & !requests[l].valid
  ==>
  begin
    requests[l].valid := true;
    requests[l].key := lanes[l].key;
    requests[l].slot := lanes[l].slot;
    lanes[l].state := ASKED;
  end;
end;

-- Lane takes a message from a bank
ruleset b: bank_t do
  ruleset l: lane_t do
    rule "lane takes message"
      answers[b][l].message != NO_MESSAGE
    ==>
    begin
      alias answer: answers[b][l] do
        alias lane: lanes[l] do
          switch answer.message
          case GRANT:
            if lane.state != ASKED | lane.slot != b then
              error "grant that the lane does not expect";
            end;
            lane.state := GRANTED;
          case REFUSE:
            if lane.state != ASKED | lane.slot != b then
              error "refusal that the lane does not expect";
            end;
            lane.state := READY;
          case RESPONSE:
            if lane.state != GRANTED | lane.slot != b then
              error "response that the lane does not expect";
            end;
            if answer.kind = COLLISION then
              if lane.slot = BANKS - 1 then
                error "probe sequence ran past the table";
              end;
              lane.slot := lane.slot + 1;
              lane.state := READY;
            else
              check_result(lane.key, answer.kind, answer.lid);
              clear_lane(lane);
            end;
          end;
        end;
        clear_answer(answer);
      end;
    end;
  end;
end;

-- Bank arbiter grants one request and refuses the others present
ruleset b: bank_t do
  ruleset winner: lane_t do
    rule "bank grants"
      requests[winner].valid & requests[winner].slot = b &
      banks[b].credits > 0 & banks[b].lead.state != COMPARE &
      banks[b].follower.state = NO_OPERATION
    ==>
    begin
      for l: lane_t do
        if requests[l].valid & requests[l].slot = b & l != winner then
          cover "request lost arbitration" true;
          cover "same key lost arbitration" requests[l].key = requests[winner].key;
          send(b, l, REFUSE, HIT, 0);
          clear_request(requests[l]);
        end;
      end;
      send(b, winner, GRANT, HIT, 0);
      banks[b].credits := banks[b].credits - 1;
      if banks[b].lead.state = NO_OPERATION then
        banks[b].lead.state := COMPARE;
        banks[b].lead.lane := winner;
        banks[b].lead.key := requests[winner].key;
      else
        banks[b].follower.state := COMPARE;
        banks[b].follower.lane := winner;
        banks[b].follower.key := requests[winner].key;
      end;
      clear_request(requests[winner]);
    end;
  end;

  rule "bank refuses without a credit"
    banks[b].credits = 0 &
    exists l: lane_t do requests[l].valid & requests[l].slot = b end
  ==>
  begin
    for l: lane_t do
      if requests[l].valid & requests[l].slot = b then
        cover "request refused for want of a credit" true;
        send(b, l, REFUSE, HIT, 0);
        clear_request(requests[l]);
      end;
    end;
  end;

  -- A response always follows its grant by two cycles, so it waits for the grant to be seen
  rule "bank compares lead"
    banks[b].lead.state = COMPARE &
    answers[b][banks[b].lead.lane].message = NO_MESSAGE
  ==>
  begin
    alias operation: banks[b].lead do
      if !banks[b].slot.valid then
        operation.state := WAIT_NUMBER;
        flagged[flagged_count] := b;
        flagged_count := flagged_count + 1;
      elsif banks[b].slot.key = operation.key then
        send(b, operation.lane, RESPONSE, HIT, banks[b].slot.lid);
        banks[b].credits := banks[b].credits + 1;
        clear_operation(operation);
      else
        cover "collision with a stored key" true;
        send(b, operation.lane, RESPONSE, COLLISION, 0);
        banks[b].credits := banks[b].credits + 1;
        clear_operation(operation);
      end;
    end;
  end;

  -- Compare a read one behind a pending insert through the bypass
  rule "bank compares follower"
    banks[b].follower.state = COMPARE & banks[b].lead.state != COMPARE &
    answers[b][banks[b].follower.lane].message = NO_MESSAGE
  ==>
  begin
    alias operation: banks[b].follower do
      if banks[b].lead.state = WAIT_NUMBER then
        if banks[b].lead.key = operation.key then
          cover "pending hit" true;
          operation.state := WAIT_PENDING;
        else
          cover "collision with a pending insert" true;
          send(b, operation.lane, RESPONSE, COLLISION, 0);
          banks[b].credits := banks[b].credits + 1;
          clear_operation(operation);
        end;
      else
        error "follower read without a pending insert ahead";
      end;
    end;
  end;

  -- Allocator numbers flagged inserts in the order of their compares
  rule "allocator numbers"
    flagged_count > 0 & flagged[0] = b
  ==>
  begin
    alias answer: banks[b].answer[0] do
      answer.valid := true;
      if counter < node_limit(chunk) then
        answer.ok := true;
        answer.lid := counter;
        if !isundefined(number[banks[b].lead.key]) then
          error "key numbered a second time";
        end;
        number[banks[b].lead.key] := counter;
        counter := counter + 1;
      else
        cover "insert over the node limit" true;
        answer.ok := false;
      end;
    end;
    banks[b].answer_count := 1;
    for i: flagged_index_t do
      if i + 1 < flagged_count then
        flagged[i] := flagged[i + 1];
      end;
    end;
    undefine flagged[flagged_count - 1];
    flagged_count := flagged_count - 1;
  end;

  -- Bank writes the insert and answers the lead and a pending follower
  rule "bank takes number"
    banks[b].answer_count > 0 & banks[b].lead.state = WAIT_NUMBER &
    banks[b].follower.state != COMPARE &
    answers[b][banks[b].lead.lane].message = NO_MESSAGE &
    (banks[b].follower.state = NO_OPERATION |
     answers[b][banks[b].follower.lane].message = NO_MESSAGE)
  ==>
  begin
    alias answer: banks[b].answer[0] do
      alias operation: banks[b].lead do
        if answer.ok then
          banks[b].slot.valid := true;
          banks[b].slot.key := operation.key;
          banks[b].slot.lid := answer.lid;
          push(b, PAIR, chunk, operation.key, answer.lid);
          send(b, operation.lane, RESPONSE, INSERTED, answer.lid);
        else
          send(b, operation.lane, RESPONSE, OVER, 0);
          banks[b].credits := banks[b].credits + 1;
        end;
        clear_operation(operation);
      end;
      if banks[b].follower.state = WAIT_PENDING then
        if answer.ok then
          send(b, banks[b].follower.lane, RESPONSE, HIT, answer.lid);
        else
          cover "pending hit on an insert over the limit" true;
          send(b, banks[b].follower.lane, RESPONSE, OVER, 0);
        end;
        banks[b].credits := banks[b].credits + 1;
        clear_operation(banks[b].follower);
      end;
    end;
    undefine banks[b].answer[0];
    banks[b].answer_count := 0;
  end;

  -- Collector returns a credit for a pair handed to the port
  rule "bank takes credit"
    banks[b].returned > 0
  ==>
  begin
    banks[b].credits := banks[b].credits + banks[b].returned;
    banks[b].returned := 0;
  end;
end;

-- Lookup ends when every ID of the chunk is resolved
rule "lookup done"
  chunk < CHUNKS & edges_left = 0 & !lookup_ended & lookup_idle()
==>
begin
  for h: bank_t do
    push(h, CHUNK_END, chunk, 0, 0);
  end;
  numbered[chunk] := counter;
  lookup_ended := true;
end;

-- End the chunk early with a tlast beat, which may carry no edge
rule "tlast without more edges"
  chunk < CHUNKS & edges_left > 0 & !lookup_ended
==>
begin
  edges_left := 0;
end;

-- Sweep the table and start the next chunk once its node map status beat is out
-- Without the wait a run of chunks without pairs stacks status beats in the collector.
rule "sweep and start next chunk"
  chunk < CHUNKS & lookup_ended & lookup_idle() & output_chunk = chunk + 1
==>
begin
  for b: bank_t do
    undefine banks[b].slot;
    banks[b].slot.valid := false;
  end;
  chunk := chunk + 1;
  counter := 0;
  undefine number;
  lookup_ended := false;
  if chunk < CHUNKS then
    edges_left := EDGES;
  else
    edges_left := 0;
  end;
end;

-- Packer hands a pair of the chunk in output to the port
ruleset h: bank_t do
  rule "port takes pair"
    halves[h].count > 0 & halves[h].items[0].item = PAIR
  ==>
  begin
    if halves[h].items[0].chunk != output_chunk then
      error "pair of a later chunk ahead of the status beat";
    end;
    pairs_sent := pairs_sent + 1;
    banks[h].returned := banks[h].returned + 1;
    pop(h);
  end;
end;

rule "port takes status beat"
  forall h: bank_t do halves[h].count > 0 & halves[h].items[0].item = CHUNK_END end
==>
begin
  for h: bank_t do
    if halves[h].items[0].chunk != output_chunk then
      error "status beat of another chunk";
    end;
    pop(h);
  end;
  if pairs_sent != numbered[output_chunk] then
    error "status beat before the last pair of its chunk";
  end;
  pairs_sent := 0;
  output_chunk := output_chunk + 1;
end;

function finished(): boolean;
begin
  return chunk = CHUNKS & output_chunk = CHUNKS;
end;

invariant "credits are conserved"
  forall b: bank_t do
    banks[b].credits + banks[b].returned +
    (banks[b].lead.state != NO_OPERATION ? 1 : 0) +
    (banks[b].follower.state != NO_OPERATION ? 1 : 0) +
    (halves[b].count > 0 & halves[b].items[0].item = PAIR ? 1 : 0) +
    (halves[b].count > 1 & halves[b].items[1].item = PAIR ? 1 : 0) +
    (halves[b].count > 2 & halves[b].items[2].item = PAIR ? 1 : 0) +
    (halves[b].count > 3 & halves[b].items[3].item = PAIR ? 1 : 0) = CREDITS
  end;

invariant "one pair a number"
  chunk = CHUNKS | counter <= node_limit(chunk);

liveness "both chunks finish"
  finished();
