-- Arbitration and replay protocol of the bank slice

const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  WORD: 2;
  BYTES: WORD * BANKS * ROWS;
  FIELDS: 2;
  LENGTH: 2;
  SLOTS: 2;
  TOTAL: 3;
  TAGS: 2;
  DEPTH: 2;
  AGE_LIMIT: 1;
  KEYS: SLOTS * LENGTH * FIELDS;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Addr: 0..BYTES-1;
  Pos: 0..SLOTS-1;
  Elem: 0..LENGTH-1;
  Field: 0..FIELDS-1;
  Tag: 0..TAGS-1;
  Entry: 0..DEPTH-1;
  Key: 0..KEYS;
  Reader: 0..SLOTS;
  Writes: 0..LENGTH*FIELDS;

  Command: enum { ReadWord, WriteWord, ReadForWrite, WriteReserved, MoveLine };
  Presented: enum { Nothing, Held, Queued, Fresh };

  -- Element of one lane: the field is the lane
  Element: record
    pos: Pos;
    elem: Elem;
  end;

  Uop: record
    store: boolean;
    fields: 1..FIELDS;
    size: 1..WORD;
    length: 1..LENGTH;
    base: Addr;
    stride: Addr;
    started: boolean;
    images: 0..FIELDS;
    granted: boolean;
    acked: Writes;
    drained: boolean;
    written: array [Elem] of array [Field] of boolean;
  end;

  LaneState: record
    active: boolean;
    pos: Pos;
    next: Elem;
    fresh: boolean;
    request: Element;
    used: 0..DEPTH;
    queue: array [Entry] of Element;
    wait: 0..AGE_LIMIT;
    hold: boolean;
    presented: Presented;
  end;

  -- Lane to arbiter
  RequestMessage: record
    full: boolean;
    store: boolean;
    id: Element;
  end;

  -- Arbiter to lane
  ResponseMessage: record
    full: boolean;
    grant: boolean;
  end;

  -- Arbiter to bank
  CommandMessage: record
    full: boolean;
    kind: Command;
    lanes: array [Lane] of boolean;
    ids: array [Lane] of Element;
  end;

  -- Bank to return buffers
  DataMessage: record
    full: boolean;
    lanes: array [Lane] of boolean;
    ids: array [Lane] of Element;
  end;

  BankState: record
    reserved: boolean;
    lanes: array [Lane] of boolean;
    ids: array [Lane] of Element;
  end;

  Slot: record
    pos: Pos;
    arrived: array [Lane] of array [Elem] of boolean;
  end;

var
  -- sequencer and return buffers
  uops: array [Pos] of Uop;
  count: 0..SLOTS;
  accepted: 0..TOTAL;
  writing: boolean;
  store_pos: Pos;
  store_elem: Elem;
  ring: 0..TAGS;
  slots: array [Tag] of Slot;

  -- lanes, arbiter and banks
  lanes: array [Lane] of LaneState;
  requests: array [Lane] of RequestMessage;
  responses: array [Lane] of ResponseMessage;
  reserved: array [Bank] of boolean;
  reserved_row: array [Bank] of Row;
  line_pending: boolean;
  commands: array [Bank] of CommandMessage;
  banks: array [Bank] of BankState;
  data: array [Bank] of DataMessage;

  -- line port
  line_request: boolean;
  line_waiting: boolean;
  line_collected: array [Bank] of boolean;
  evict_offer: boolean;
  line_spent: boolean;

  -- array contents as ages of their writers and readers
  writer: array [Addr] of Key;
  reader: array [Addr] of Reader;

-- Address map

function Address(id: Element; field: Field): Addr;
begin
  return (uops[id.pos].base + id.elem * uops[id.pos].stride + field * uops[id.pos].size) % BYTES;
end;

function BankOf(a: Addr): Bank;
begin
  return (a / WORD) % BANKS;
end;

function RowOf(a: Addr): Row;
begin
  return a / (WORD * BANKS);
end;

function KeyOf(id: Element; field: Field): Key;
begin
  return 1 + id.pos * LENGTH * FIELDS + id.elem * FIELDS + field;
end;

function StoresOutstanding(): boolean;
begin
  return exists p: Pos do p < count & uops[p].store end;
end;

function HasWork(l: Lane): boolean;
begin
  return lanes[l].active | lanes[l].fresh | lanes[l].used > 0 | lanes[l].hold;
end;

function LaneIdle(l: Lane): boolean;
begin
  return !lanes[l].active & !lanes[l].fresh & lanes[l].used = 0 & !lanes[l].hold
         & lanes[l].presented = Nothing;
end;

function Referenced(l: Lane; p: Pos): boolean;
begin
  return (lanes[l].fresh & lanes[l].request.pos = p)
         | exists e: Entry do e < lanes[l].used & lanes[l].queue[e].pos = p end;
end;

-- Ghost checks on the array

procedure Commit(id: Element; field: Field);
var a: Addr;
    k: Key;
begin
  assert id.pos < count & uops[id.pos].store "write for no outstanding store";
  a := Address(id, field);
  k := KeyOf(id, field);

  -- every commit is younger than all earlier ones on its bank
  for x: Addr do
    if BankOf(x) = BankOf(a) then
      assert writer[x] < k "bank commits stores out of age order";
    end;
  end;

  for i := 0 to WORD-1 do
    if i < uops[id.pos].size then
      assert reader[a + i] <= id.pos "store lands after a younger load read the byte";
      writer[a + i] := k;
    end;
  end;
  assert !uops[id.pos].written[id.elem][field] "store element written twice";
  uops[id.pos].written[id.elem][field] := true;
  uops[id.pos].acked := uops[id.pos].acked + 1;
end;

procedure Read(id: Element; field: Field);
var a: Addr;
begin
  a := Address(id, field);
  for i := 0 to WORD-1 do
    if i < uops[id.pos].size then
      assert writer[a + i] <= id.pos * LENGTH * FIELDS "load sees a younger store";
      if reader[a + i] < id.pos + 1 then
        reader[a + i] := id.pos + 1;
      end;
    end;
  end;
end;

-- Replay queue

procedure Push(l: Lane; id: Element);
begin
  assert lanes[l].used < DEPTH "replay queue overflows";
  if lanes[l].used = 0 then
    lanes[l].wait := 0;
  end;
  lanes[l].queue[lanes[l].used] := id;
  lanes[l].used := lanes[l].used + 1;
end;

procedure Pop(l: Lane);
begin
  for e: Entry do
    if e + 1 < lanes[l].used then
      lanes[l].queue[e] := lanes[l].queue[e + 1];
    end;
  end;
  lanes[l].used := lanes[l].used - 1;
  undefine lanes[l].queue[lanes[l].used];
  lanes[l].wait := 0;
end;

-- Retire the oldest micro-op

procedure Renumber(var id: Element);
begin
  assert id.pos > 0 "message names a retired micro-op";
  id.pos := id.pos - 1;
end;

procedure Retire();
begin
  for p: Pos do
    if p + 1 < SLOTS then
      uops[p] := uops[p + 1];
    end;
  end;
  undefine uops[SLOTS - 1];
  count := count - 1;

  -- renumber lanes and their messages
  for l: Lane do
    if lanes[l].active then
      assert lanes[l].pos > 0 "retired micro-op still generating";
      lanes[l].pos := lanes[l].pos - 1;
    end;
    if lanes[l].fresh then
      Renumber(lanes[l].request);
    end;
    for e: Entry do
      if e < lanes[l].used then
        Renumber(lanes[l].queue[e]);
      end;
    end;
    if requests[l].full then
      Renumber(requests[l].id);
    end;
  end;
  if writing then
    assert store_pos > 0 "retired store still writing";
    store_pos := store_pos - 1;
  end;

  -- renumber banks and their messages
  for b: Bank do
    for l: Lane do
      if commands[b].full & commands[b].kind != MoveLine then
        if commands[b].lanes[l] then
          Renumber(commands[b].ids[l]);
        end;
      end;
      if banks[b].reserved then
        if banks[b].lanes[l] then
          Renumber(banks[b].ids[l]);
        end;
      end;
      if data[b].full then
        if data[b].lanes[l] then
          Renumber(data[b].ids[l]);
        end;
      end;
    end;
  end;
  for t: Tag do
    if t < ring then
      assert slots[t].pos > 0 "retired load still holds a tag";
      slots[t].pos := slots[t].pos - 1;
    end;
  end;

  -- age the ghost array
  for a: Addr do
    if writer[a] > LENGTH * FIELDS then
      writer[a] := writer[a] - LENGTH * FIELDS;
    else
      writer[a] := 0;
    end;
    if reader[a] > 0 then
      reader[a] := reader[a] - 1;
    end;
  end;
end;

-- Micro-op port and store data

ruleset store: boolean; fields: 1..FIELDS do
  rule "accept micro-op"
    accepted < TOTAL
    & count < SLOTS
    & !(evict_offer & StoresOutstanding())
    & (store | ring < TAGS)
  ==>
  var p: Pos;
  begin
    p := count;
    count := count + 1;
    accepted := accepted + 1;
    uops[p].store := store;
    uops[p].fields := fields;
    uops[p].started := false;
    if store then
      uops[p].images := 0;
      uops[p].granted := false;
      uops[p].acked := 0;
      for e: Elem do
        for f: Field do
          uops[p].written[e][f] := false;
        end;
      end;
    else
      uops[p].drained := false;
      slots[ring].pos := p;
      for l: Lane do
        for e: Elem do
          slots[ring].arrived[l][e] := false;
        end;
      end;
      ring := ring + 1;
    end;
  end;
end;

rule "store image"
  exists p: Pos do p < count & uops[p].store & uops[p].images < uops[p].fields end
==>
var taken: boolean;
begin
  taken := false;
  for p: Pos do
    if !taken & p < count then
      if uops[p].store & uops[p].images < uops[p].fields then
        uops[p].images := uops[p].images + 1;
        taken := true;
      end;
    end;
  end;
end;

-- Sequencer

-- Addresses are chosen at the start, because nothing before reads them. Every
-- micro-op starts in word 0, and its stride reaches the same word, the other
-- bank or the other row. The pipeline model covers every base and stride.
ruleset p: Pos; size: 1..WORD; base: 0..WORD-1; stride: 0..2*WORD do
  rule "start micro-op"
    p < count
    & !uops[p].started
    & forall q: Pos do q < p -> uops[q].started end
    & !writing
    & (uops[p].store -> uops[p].images = uops[p].fields & forall l: Lane do LaneIdle(l) end)
    & (!uops[p].store -> forall l: Lane do !lanes[l].active end)
    & base % size = 0
    & (size = 1 & stride != 3 | size = 2 & (stride = 2 | stride = 4))
  ==>
  begin
    uops[p].size := size;
    uops[p].length := LENGTH;
    uops[p].base := base;
    uops[p].stride := stride;
    uops[p].started := true;
    if uops[p].store then
      writing := true;
      store_pos := p;
      store_elem := 0;
      for l: Lane do
        lanes[l].hold := l < uops[p].fields;
      end;
    else
      for l: Lane do
        if l < uops[p].fields then
          lanes[l].active := true;
          lanes[l].pos := p;
          lanes[l].next := 0;
        end;
      end;
    end;
  end;
end;

rule "next store element"
  writing & forall l: Lane do !lanes[l].hold end
==>
begin
  if store_elem + 1 < uops[store_pos].length then
    store_elem := store_elem + 1;
    for l: Lane do
      lanes[l].hold := l < uops[store_pos].fields;
    end;
  else
    uops[store_pos].granted := true;
    writing := false;
    undefine store_pos;
    undefine store_elem;
  end;
end;

-- A grant can still be on its way to the lane after the data has returned.
rule "micro-op done"
  count > 0
  & forall l: Lane do !Referenced(l, 0) end
  & (uops[0].store
     -> uops[0].started & uops[0].granted & uops[0].acked = uops[0].length * uops[0].fields)
  & (!uops[0].store -> uops[0].drained)
==>
begin
  if uops[0].store then
    for e: Elem do
      for f: Field do
        if e < uops[0].length & f < uops[0].fields then
          assert uops[0].written[e][f] "store done before every element was written";
        end;
      end;
    end;
  end;
  Retire();
end;

-- Return buffers

ruleset b: Bank do
  rule "load data returned"
    data[b].full
  ==>
  var found: boolean;
  begin
    for l: Lane do
      if data[b].lanes[l] then
        found := false;
        for t: Tag do
          if t < ring then
            if slots[t].pos = data[b].ids[l].pos then
              assert !slots[t].arrived[l][data[b].ids[l].elem] "load element returned twice";
              slots[t].arrived[l][data[b].ids[l].elem] := true;
              found := true;
            end;
          end;
        end;
        assert found "load data for a tag that is not allocated";
      end;
    end;
    undefine data[b];
    data[b].full := false;
  end;
end;

rule "write back"
  ring > 0
  & uops[slots[0].pos].started
  & forall l: Lane do
      forall e: Elem do
        (l < uops[slots[0].pos].fields & e < uops[slots[0].pos].length) -> slots[0].arrived[l][e]
      end
    end
==>
var p: Pos;
begin
  p := slots[0].pos;
  for q: Pos do
    if q < p then
      assert uops[q].store | uops[q].drained "younger load written back first";
    end;
  end;
  uops[p].drained := true;
  for t: Tag do
    if t + 1 < ring then
      slots[t] := slots[t + 1];
    end;
  end;
  ring := ring - 1;
  undefine slots[ring];
end;

-- Lanes

ruleset l: Lane do
  rule "present request"
    lanes[l].presented = Nothing
    & !requests[l].full
    & HasWork(l)
  ==>
  begin
    -- generate the next element address
    if lanes[l].active & !lanes[l].fresh then
      lanes[l].fresh := true;
      lanes[l].request.pos := lanes[l].pos;
      lanes[l].request.elem := lanes[l].next;
      if lanes[l].next + 1 < uops[lanes[l].pos].length then
        lanes[l].next := lanes[l].next + 1;
      else
        lanes[l].active := false;
        undefine lanes[l].pos;
        undefine lanes[l].next;
      end;
    end;

    requests[l].full := true;
    if lanes[l].hold then
      lanes[l].presented := Held;
      requests[l].store := true;
      requests[l].id.pos := store_pos;
      requests[l].id.elem := store_elem;
    elsif lanes[l].used > 0 & (lanes[l].wait = AGE_LIMIT | lanes[l].used = DEPTH | !lanes[l].fresh) then
      lanes[l].presented := Queued;
      requests[l].store := false;
      requests[l].id := lanes[l].queue[0];
    else
      lanes[l].presented := Fresh;
      requests[l].store := false;
      requests[l].id := lanes[l].request;
    end;
  end;

  rule "response"
    responses[l].full
  ==>
  begin
    switch lanes[l].presented
    case Held:
      if responses[l].grant then
        lanes[l].hold := false;
      end;
    case Queued:
      if responses[l].grant then
        Pop(l);
      elsif lanes[l].wait < AGE_LIMIT then
        lanes[l].wait := lanes[l].wait + 1;
      end;
    case Fresh:
      if lanes[l].used > 0 & lanes[l].wait < AGE_LIMIT then
        lanes[l].wait := lanes[l].wait + 1;
      end;
      if !responses[l].grant then
        Push(l, lanes[l].request);
      end;
      lanes[l].fresh := false;
      undefine lanes[l].request;
    else
      error "lane gets a response it did not ask for";
    end;
    lanes[l].presented := Nothing;
    undefine responses[l];
    responses[l].full := false;
  end;
end;

-- Arbiter

rule "line request"
  line_request
==>
begin
  assert !line_pending "second line request before the first was served";
  line_pending := true;
  line_request := false;
end;

-- Every lane with work presents in every round, as it does in every cycle. A
-- lane that skipped a round could merge an older store into a younger reserved
-- write.
rule "arbitrate"
  (exists l: Lane do requests[l].full end | line_pending | exists b: Bank do reserved[b] end)
  & forall l: Lane do !responses[l].full & (HasWork(l) -> requests[l].full) end
  & forall b: Bank do !commands[b].full end
==>
var granted: array [Lane] of boolean;
    present: array [Lane] of boolean;
    bank: array [Lane] of Bank;
    row: array [Lane] of Row;
    found: boolean;
    oldest: Key;
    key: Key;
    winner: Row;
    stores: boolean;
    covered: array [0..WORD-1] of boolean;
    a: Addr;
begin
  for l: Lane do
    present[l] := requests[l].full;
    granted[l] := false;
    if present[l] then
      a := Address(requests[l].id, l);
      bank[l] := BankOf(a);
      row[l] := RowOf(a);
    end;
  end;

  -- keep loads and stores apart
  assert !(exists l: Lane do present[l] & requests[l].store end
           & exists l: Lane do present[l] & !requests[l].store end)
    "loads and stores meet at the banks";

  -- finish reserved writes, merging same-row stores unless a line transfer waits
  for b: Bank do
    if reserved[b] then
      commands[b].full := true;
      commands[b].kind := WriteReserved;
      for l: Lane do
        commands[b].lanes[l] := false;
        if !line_pending & present[l] then
          if requests[l].store & bank[l] = b & row[l] = reserved_row[b] then
            granted[l] := true;
            commands[b].lanes[l] := true;
            commands[b].ids[l] := requests[l].id;
          end;
        end;
      end;
    end;
  end;

  if line_pending then
    if forall b: Bank do !reserved[b] end then
      for b: Bank do
        commands[b].full := true;
        commands[b].kind := MoveLine;
      end;
      line_pending := false;
    end;
  else
    for b: Bank do
      if !reserved[b] then
        found := false;
        for l: Lane do
          if present[l] then
            if bank[l] = b then
              key := KeyOf(requests[l].id, l);
              if !found | key < oldest then
                found := true;
                oldest := key;
                winner := row[l];
              end;
            end;
          end;
        end;
        if found then
          stores := false;
          for i := 0 to WORD-1 do
            covered[i] := false;
          end;
          commands[b].full := true;
          for l: Lane do
            commands[b].lanes[l] := false;
            if present[l] then
              if bank[l] = b & row[l] = winner then
                granted[l] := true;
                commands[b].lanes[l] := true;
                commands[b].ids[l] := requests[l].id;
                if requests[l].store then
                  stores := true;
                  a := Address(requests[l].id, l);
                  for i := 0 to WORD-1 do
                    if i >= a % WORD & i < a % WORD + uops[requests[l].id.pos].size then
                      covered[i] := true;
                    end;
                  end;
                end;
              end;
            end;
          end;
          if !stores then
            commands[b].kind := ReadWord;
          elsif forall i: 0..WORD-1 do covered[i] end then
            commands[b].kind := WriteWord;
          else
            commands[b].kind := ReadForWrite;
            reserved_row[b] := winner;
          end;
        end;
      end;
    end;
  end;

  -- every round moves something, or the lanes livelock
  assert exists l: Lane do granted[l] end | exists b: Bank do commands[b].full end
    "arbitration round moves nothing";

  -- answer every lane
  for l: Lane do
    if present[l] then
      responses[l].full := true;
      responses[l].grant := granted[l];
      undefine requests[l];
      requests[l].full := false;
    end;
  end;

  for b: Bank do
    reserved[b] := commands[b].full & commands[b].kind = ReadForWrite;
    if !reserved[b] then
      undefine reserved_row[b];
    end;
  end;
end;

-- Banks

ruleset b: Bank do
  rule "bank access"
    commands[b].full & !data[b].full
  ==>
  begin
    switch commands[b].kind
    case ReadWord:
      if banks[b].reserved then
        error "bank gets a read during a reserved write";
      end;
      data[b].full := true;
      for l: Lane do
        data[b].lanes[l] := commands[b].lanes[l];
        if commands[b].lanes[l] then
          Read(commands[b].ids[l], l);
          data[b].ids[l] := commands[b].ids[l];
        end;
      end;
    case WriteWord:
      if banks[b].reserved then
        error "bank gets a write during a reserved write";
      end;
      for l: Lane do
        if commands[b].lanes[l] then
          Commit(commands[b].ids[l], l);
        end;
      end;
    case ReadForWrite:
      if banks[b].reserved then
        error "bank gets a second read-modify-write";
      end;
      banks[b].reserved := true;
      banks[b].lanes := commands[b].lanes;
      banks[b].ids := commands[b].ids;
    case WriteReserved:
      if !banks[b].reserved then
        error "bank gets a merge without a reserved write";
      end;
      for l: Lane do
        if banks[b].lanes[l] then
          Commit(banks[b].ids[l], l);
        end;
      end;
      for l: Lane do
        if commands[b].lanes[l] then
          Commit(commands[b].ids[l], l);
        end;
      end;
      undefine banks[b];
      banks[b].reserved := false;
    case MoveLine:
      if banks[b].reserved then
        error "line transfer meets a reserved write";
      end;
      if !line_waiting | line_collected[b] then
        error "line port gets a word it did not ask for";
      end;
      line_collected[b] := true;
      if forall c: Bank do line_collected[c] end then
        line_waiting := false;
        for c: Bank do
          line_collected[c] := false;
        end;
      end;
    end;
    undefine commands[b];
    commands[b].full := false;
  end;
end;

-- Line port

-- One transfer per run of micro-ops, to a line that none of them touches
rule "refill"
  !line_spent
==>
begin
  line_spent := true;
  line_waiting := true;
  line_request := true;
end;

rule "evict offered"
  !line_spent
==>
begin
  line_spent := true;
  evict_offer := true;
end;

rule "evict taken"
  evict_offer & !line_waiting & !StoresOutstanding()
==>
begin
  evict_offer := false;
  line_waiting := true;
  line_request := true;
end;

-- Start again once everything has drained

rule "restart"
  accepted = TOTAL & count = 0 & line_spent & !evict_offer & !line_waiting
==>
begin
  accepted := 0;
  line_spent := false;
end;

startstate "reset"
begin
  undefine uops;
  count := 0;
  accepted := 0;
  writing := false;
  undefine store_pos;
  undefine store_elem;
  ring := 0;
  undefine slots;
  for l: Lane do
    undefine lanes[l];
    lanes[l].active := false;
    lanes[l].fresh := false;
    lanes[l].used := 0;
    lanes[l].wait := 0;
    lanes[l].hold := false;
    lanes[l].presented := Nothing;
    undefine requests[l];
    requests[l].full := false;
    undefine responses[l];
    responses[l].full := false;
  end;
  for b: Bank do
    reserved[b] := false;
    undefine reserved_row[b];
    undefine commands[b];
    commands[b].full := false;
    undefine banks[b];
    banks[b].reserved := false;
    undefine data[b];
    data[b].full := false;
    line_collected[b] := false;
  end;
  line_pending := false;
  line_request := false;
  line_waiting := false;
  evict_offer := false;
  line_spent := false;
  for a: Addr do
    writer[a] := 0;
    reader[a] := 0;
  end;
end;
