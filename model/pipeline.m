-- Request pipeline of the bank slice

const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  WORD: 2;
  WORDS: BANKS * ROWS;
  BYTES: WORD * WORDS;
  FIELDS: 3;
  LENGTH: 2;
  SLOTS: 2;
  TAGS: 3;
  DEPTH: 2;
  IMAGES: 2;
  AGE_LIMIT: 1;
  KEYS: SLOTS * LENGTH * FIELDS;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Addr: 0..BYTES-1;
  Pos: 0..SLOTS-1;
  Pass: 0..1;
  Elem: 0..LENGTH-1;
  Field: 0..FIELDS-1;
  Tag: 0..TAGS-1;
  Entry: 0..DEPTH-1;

  -- Age of a store write, 0 for data older than every outstanding micro-op
  Key: 0..KEYS;

  -- Youngest load that read a byte, as position plus one
  Reader: 0..SLOTS;

  Uop: record
    store: boolean;
    fields: 1..FIELDS;
    size: 1..WORD;
    length: 1..LENGTH;
    base: Addr;
    stride: Addr;
    started: 0..2;
    images: 0..FIELDS;
    granted: boolean;
    drained: 0..2;
    written: array [Elem] of array [Field] of boolean;
  end;

  Load: record
    pos: Pos;
    pass: Pass;
    elem: Elem;
  end;

  LaneState: record
    active: boolean;
    pos: Pos;
    pass: Pass;
    next: Elem;
    fresh: boolean;
    request: Load;
    used: 0..DEPTH;
    queue: array [Entry] of Load;
    wait: 0..AGE_LIMIT;
    hold: boolean;
  end;

  BankState: record
    reserved: boolean;
    row: Row;
    pos: Pos;
    elem: Elem;
    pass: Pass;
    lanes: array [Lane] of boolean;
  end;

  Slot: record
    pos: Pos;
    pass: Pass;
    arrived: array [Lane] of array [Elem] of boolean;
  end;

  Request: record
    valid: boolean;
    store: boolean;
    queued: boolean;
    pos: Pos;
    pass: Pass;
    elem: Elem;
    field: Field;
    bank: Bank;
    row: Row;
  end;

var
  uops: array [Pos] of Uop;
  count: 0..SLOTS;
  lanes: array [Lane] of LaneState;
  writing: boolean;
  store_pos: Pos;
  store_elem: Elem;
  store_pass: Pass;
  banks: array [Bank] of BankState;
  starting: boolean;
  start_pos: Pos;
  ring: 0..TAGS;
  slots: array [Tag] of Slot;
  evict_offer: boolean;
  line_spent: boolean;
  line_busy: boolean;
  line_refill: boolean;
  line_wait: 0..1;
  writer: array [Addr] of Key;
  reader: array [Addr] of Reader;

-- Address map

function Location(base: Addr; stride: Addr; size: 1..WORD; elem: Elem; field: Field): Addr;
begin
  return (base + elem * stride + field * size) % BYTES;
end;

function Address(pos: Pos; elem: Elem; field: Field): Addr;
begin
  return Location(uops[pos].base, uops[pos].stride, uops[pos].size, elem, field);
end;

function BankOf(a: Addr): Bank;
begin
  return (a / WORD) % BANKS;
end;

function RowOf(a: Addr): Row;
begin
  return a / (WORD * BANKS);
end;

function Passes(fields: 1..FIELDS): 1..2;
begin
  if fields > LANES then
    return 2;
  end;
  return 1;
end;

function FieldOf(lane: Lane; pass: Pass): 0..2*LANES-1;
begin
  return lane + LANES * pass;
end;

function KeyOf(pos: Pos; elem: Elem; field: Field): Key;
begin
  return 1 + pos * LENGTH * FIELDS + elem * FIELDS + field;
end;

function StoresOutstanding(): boolean;
begin
  for p: Pos do
    if p < count then
      if uops[p].store then
        return true;
      end;
    end;
  end;
  return false;
end;

function LaneImages(fields: 1..FIELDS; lane: Lane): 0..FIELDS;
var n: 0..FIELDS;
begin
  n := 0;
  for f: Field do
    if f < fields & f % LANES = lane then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Count the image entries that accepted stores hold
function ImageRoom(fields: 1..FIELDS): boolean;
var n: 0..SLOTS*FIELDS + FIELDS;
begin
  for l: Lane do
    n := LaneImages(fields, l);
    for p: Pos do
      if p < count then
        if uops[p].store & !uops[p].granted then
          n := n + LaneImages(uops[p].fields, l);
        end;
      end;
    end;
    if n > IMAGES then
      return false;
    end;
  end;
  return true;
end;

function ImageMissing(): boolean;
begin
  return exists p: Pos do p < count & uops[p].store & uops[p].images < uops[p].fields end;
end;

-- Check that a return buffer image set is complete on every lane of its pass
function Complete(t: Tag): boolean;
var p: Pos;
begin
  p := slots[t].pos;
  if uops[p].started <= slots[t].pass then
    return false;
  end;
  for l: Lane do
    if FieldOf(l, slots[t].pass) < uops[p].fields then
      for e: Elem do
        if e < uops[p].length & !slots[t].arrived[l][e] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function Finished(p: Pos): boolean;
begin
  if uops[p].store then
    if !uops[p].granted then
      return false;
    end;
    for b: Bank do
      if banks[b].reserved then
        if banks[b].pos = p then
          return false;
        end;
      end;
    end;
    return true;
  end;
  return uops[p].drained = Passes(uops[p].fields);
end;

-- Ghost checks on the array

procedure Commit(pos: Pos; elem: Elem; field: Field);
var a: Addr;
    k: Key;
begin
  a := Address(pos, elem, field);
  k := KeyOf(pos, elem, field);

  -- every commit is younger than all earlier ones on its bank
  for x: Addr do
    if BankOf(x) = BankOf(a) then
      assert writer[x] < k "bank commits stores out of age order";
    end;
  end;

  for i := 0 to WORD-1 do
    if i < uops[pos].size then
      assert reader[a + i] <= pos "store lands after a younger load read the byte";
      writer[a + i] := k;
    end;
  end;
  assert !uops[pos].written[elem][field] "store element written twice";
  uops[pos].written[elem][field] := true;
end;

procedure Read(lane: Lane; pos: Pos; pass: Pass; elem: Elem);
var a: Addr;
    found: boolean;
begin
  a := Address(pos, elem, FieldOf(lane, pass));
  for i := 0 to WORD-1 do
    if i < uops[pos].size then
      assert writer[a + i] <= pos * LENGTH * FIELDS "load sees a younger store";
      if reader[a + i] < pos + 1 then
        reader[a + i] := pos + 1;
      end;
    end;
  end;
  found := false;
  for t: Tag do
    if t < ring then
      if slots[t].pos = pos & slots[t].pass = pass then
        assert !slots[t].arrived[lane][elem] "load element returned twice";
        slots[t].arrived[lane][elem] := true;
        found := true;
      end;
    end;
  end;
  assert found "load returns without a tag";
end;

-- Replay queue

procedure Push(lane: Lane; request: Load);
begin
  assert lanes[lane].used < DEPTH "replay queue overflows";
  if lanes[lane].used = 0 then
    lanes[lane].wait := 0;
  end;
  lanes[lane].queue[lanes[lane].used] := request;
  lanes[lane].used := lanes[lane].used + 1;
end;

procedure Pop(lane: Lane);
begin
  for e: Entry do
    if e + 1 < lanes[lane].used then
      lanes[lane].queue[e] := lanes[lane].queue[e + 1];
    end;
  end;
  lanes[lane].used := lanes[lane].used - 1;
  undefine lanes[lane].queue[lanes[lane].used];
  lanes[lane].wait := 0;
end;

-- Move every address down by whole words

-- The lanes and banks see only word equality and bank parity, so moving
-- every address by a word is a symmetry. The oldest micro-op is kept in word 0.
procedure Rotate(words: 0..WORDS-1);
var old_writer: array [Addr] of Key;
    old_reader: array [Addr] of Reader;
    old_banks: array [Bank] of BankState;
    w: 0..WORDS-1;
begin
  for p: Pos do
    if p < count then
      uops[p].base := (uops[p].base + BYTES - WORD * words) % BYTES;
    end;
  end;

  old_writer := writer;
  old_reader := reader;
  for a: Addr do
    writer[a] := old_writer[(a + WORD * words) % BYTES];
    reader[a] := old_reader[(a + WORD * words) % BYTES];
  end;

  old_banks := banks;
  for b: Bank do
    undefine banks[b];
    banks[b].reserved := false;
  end;
  for b: Bank do
    if old_banks[b].reserved then
      w := (old_banks[b].row * BANKS + b + WORDS - words) % WORDS;
      banks[w % BANKS] := old_banks[b];
      banks[w % BANKS].row := w / BANKS;
    end;
  end;
end;

-- Retire the oldest micro-op

procedure Retire();
begin
  for p: Pos do
    if p + 1 < SLOTS then
      uops[p] := uops[p + 1];
    end;
  end;
  undefine uops[SLOTS - 1];
  count := count - 1;

  -- renumber lane references
  for l: Lane do
    if lanes[l].active then
      assert lanes[l].pos > 0 "retired micro-op still generating";
      lanes[l].pos := lanes[l].pos - 1;
    end;
    if lanes[l].fresh then
      assert lanes[l].request.pos > 0 "retired micro-op still presented";
      lanes[l].request.pos := lanes[l].request.pos - 1;
    end;
    for e: Entry do
      if e < lanes[l].used then
        assert lanes[l].queue[e].pos > 0 "retired micro-op still in replay";
        lanes[l].queue[e].pos := lanes[l].queue[e].pos - 1;
      end;
    end;
  end;
  if writing then
    assert store_pos > 0 "retired store still writing";
    store_pos := store_pos - 1;
  end;
  if starting then
    start_pos := start_pos - 1;
  end;

  -- renumber bank and return buffer references
  for b: Bank do
    if banks[b].reserved then
      assert banks[b].pos > 0 "retired store still reserved";
      banks[b].pos := banks[b].pos - 1;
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

  if count > 0 then
    if uops[0].started > 0 then
      Rotate(uops[0].base / WORD);
    end;
  end;
end;

-- Load the store pointer or the address generators

procedure Start(p: Pos);
begin
  if uops[p].store then
    uops[p].started := 1;
    writing := true;
    store_pos := p;
    store_elem := 0;
    store_pass := 0;
    for l: Lane do
      lanes[l].hold := l < uops[p].fields;
    end;
  else
    for l: Lane do
      if FieldOf(l, uops[p].started) < uops[p].fields then
        lanes[l].active := true;
        lanes[l].pos := p;
        lanes[l].pass := uops[p].started;
        lanes[l].next := 0;
      end;
    end;
    uops[p].started := uops[p].started + 1;
  end;
end;

-- Environment

ruleset store: boolean; fields: 1..FIELDS do
  rule "accept micro-op"
    !starting
    & count < SLOTS
    & !(evict_offer & StoresOutstanding())
    & (store -> ImageRoom(fields))
    & (!store -> ring + Passes(fields) <= TAGS)
  ==>
  var p: Pos;
  begin
    p := count;
    count := count + 1;
    line_spent := false;
    uops[p].store := store;
    uops[p].fields := fields;
    uops[p].started := 0;

    -- reserve image entries or tags
    if store then
      uops[p].images := 0;
      uops[p].granted := false;
      for e: Elem do
        for f: Field do
          uops[p].written[e][f] := false;
        end;
      end;
    else
      uops[p].drained := 0;
      for pass := 0 to 1 do
        if pass < Passes(fields) then
          slots[ring].pos := p;
          slots[ring].pass := pass;
          for l: Lane do
            for e: Elem do
              slots[ring].arrived[l][e] := false;
            end;
          end;
          ring := ring + 1;
        end;
      end;
    end;
  end;
end;

-- Addresses are chosen when the lanes start, because nothing before reads them.
-- A micro-op that starts with nothing older outstanding starts in word 0.
ruleset size: 1..WORD; length: 1..LENGTH; base: Addr; stride: Addr do
  rule "start micro-op"
    starting
    & base % size = 0
    & stride % size = 0
    & (length > 1 | stride = 0)
    & (start_pos > 0 | base < WORD)
  ==>
  begin
    uops[start_pos].size := size;
    uops[start_pos].length := length;
    uops[start_pos].base := base;
    uops[start_pos].stride := stride;
    Start(start_pos);
    starting := false;
    undefine start_pos;
  end;
end;

rule "store image"
  !starting & ImageMissing()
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

-- Allow one line transfer between two accepted micro-ops, to bound the states.
-- Line rows are not modelled, because a transfer only names lines that no
-- outstanding micro-op touches.
rule "refill"
  !starting & !line_spent & !line_busy
==>
begin
  line_spent := true;
  line_busy := true;
  line_refill := true;
  line_wait := 0;
end;

rule "evict offered"
  !starting & !line_spent & !evict_offer & !(line_busy & !line_refill)
==>
begin
  line_spent := true;
  evict_offer := true;
end;

-- One clock cycle

rule "clock"
  !starting
==>
var request: array [Lane] of Request;
    granted: array [Lane] of boolean;
    busy: array [Bank] of boolean;
    line_now: boolean;
    was_busy: boolean;
    drain: boolean;
    found: boolean;
    oldest: Key;
    key: Key;
    winner: Row;
    stores: boolean;
    full: boolean;
    covered: array [0..WORD-1] of boolean;
    a: Addr;
    p: Pos;
    ready: boolean;
    moved: boolean;
begin
  was_busy := line_busy;
  drain := ring > 0;
  if drain then
    drain := Complete(0);
  end;

  -- keep loads and stores apart
  assert !(exists l: Lane do lanes[l].hold end & exists l: Lane do lanes[l].fresh | lanes[l].used > 0 end)
    "loads and stores meet at the banks";

  -- present one request per lane
  for l: Lane do
    request[l].valid := false;
    request[l].store := false;
    request[l].queued := false;
    if lanes[l].hold then
      request[l].valid := true;
      request[l].store := true;
      request[l].pos := store_pos;
      request[l].pass := store_pass;
      request[l].elem := store_elem;
    elsif lanes[l].used > 0 & (lanes[l].wait = AGE_LIMIT | lanes[l].used = DEPTH | !lanes[l].fresh) then
      request[l].valid := true;
      request[l].queued := true;
      request[l].pos := lanes[l].queue[0].pos;
      request[l].pass := lanes[l].queue[0].pass;
      request[l].elem := lanes[l].queue[0].elem;
    elsif lanes[l].fresh then
      request[l].valid := true;
      request[l].pos := lanes[l].request.pos;
      request[l].pass := lanes[l].request.pass;
      request[l].elem := lanes[l].request.elem;
    end;
    if request[l].valid then
      request[l].field := FieldOf(l, request[l].pass);
      a := Address(request[l].pos, request[l].elem, request[l].field);
      request[l].bank := BankOf(a);
      request[l].row := RowOf(a);
    end;
  end;

  -- hold the line port until every reserved write is done
  line_now := line_busy;
  for b: Bank do
    busy[b] := banks[b].reserved;
    if busy[b] then
      line_now := false;
    end;
  end;

  -- grant per bank, oldest first, combining one row
  -- Nothing is granted while a line transfer waits. New partial stores would
  -- otherwise reserve the following cycle again and hold the transfer off.
  for l: Lane do
    granted[l] := false;
  end;
  if !line_busy then
    for b: Bank do
      if busy[b] then
        for l: Lane do
          if request[l].valid & request[l].bank = b & request[l].store & request[l].row = banks[b].row then
            granted[l] := true;
          end;
        end;
      else
        found := false;
        for l: Lane do
          if request[l].valid & request[l].bank = b then
            key := KeyOf(request[l].pos, request[l].elem, request[l].field);
            if !found | key < oldest then
              found := true;
              oldest := key;
              winner := request[l].row;
            end;
          end;
        end;
        if found then
          for l: Lane do
            if request[l].valid & request[l].bank = b & request[l].row = winner then
              granted[l] := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- access the banks
  for b: Bank do
    if busy[b] then
      for l: Lane do
        if banks[b].lanes[l] then
          Commit(banks[b].pos, banks[b].elem, FieldOf(l, banks[b].pass));
        end;
      end;
      for l: Lane do
        if granted[l] & request[l].bank = b then
          Commit(request[l].pos, request[l].elem, request[l].field);
        end;
      end;
      undefine banks[b];
      banks[b].reserved := false;
    else
      stores := false;
      for i := 0 to WORD-1 do
        covered[i] := false;
      end;
      for l: Lane do
        if granted[l] & request[l].bank = b then
          if request[l].store then
            stores := true;
            a := Address(request[l].pos, request[l].elem, request[l].field);
            for i := 0 to WORD-1 do
              if i >= a % WORD & i < a % WORD + uops[request[l].pos].size then
                covered[i] := true;
              end;
            end;
          else
            Read(l, request[l].pos, request[l].pass, request[l].elem);
          end;
        end;
      end;
      if stores then
        full := true;
        for i := 0 to WORD-1 do
          if !covered[i] then
            full := false;
          end;
        end;
        if full then
          for l: Lane do
            if granted[l] & request[l].bank = b & request[l].store then
              Commit(request[l].pos, request[l].elem, request[l].field);
            end;
          end;
        else
          banks[b].reserved := true;
          for l: Lane do
            banks[b].lanes[l] := granted[l] & request[l].bank = b;
            if banks[b].lanes[l] then
              banks[b].row := request[l].row;
              banks[b].pos := request[l].pos;
              banks[b].elem := request[l].elem;
              banks[b].pass := request[l].pass;
            end;
          end;
        end;
      end;
    end;
  end;

  moved := line_now | exists l: Lane do granted[l] end | exists b: Bank do busy[b] end;

  -- move a whole line
  if line_now then
    assert forall b: Bank do !busy[b] end & forall l: Lane do !granted[l] end
      "line transfer shares a bank cycle";
    line_busy := false;
    undefine line_refill;
    undefine line_wait;
  elsif line_busy then
    assert line_wait < 1 "line transfer held off by the lanes";
    line_wait := line_wait + 1;
  end;

  -- update the lanes
  for l: Lane do
    if request[l].valid & request[l].store then
      if granted[l] then
        lanes[l].hold := false;
      end;
    elsif request[l].valid & request[l].queued then
      if granted[l] then
        Pop(l);
      elsif lanes[l].wait < AGE_LIMIT then
        lanes[l].wait := lanes[l].wait + 1;
      end;
    else
      if lanes[l].used > 0 & lanes[l].wait < AGE_LIMIT then
        lanes[l].wait := lanes[l].wait + 1;
      end;
      if request[l].valid then
        if !granted[l] then
          Push(l, lanes[l].request);
        end;
        lanes[l].fresh := false;
        undefine lanes[l].request;
      end;
    end;

    -- generate the next element address
    if !lanes[l].fresh & lanes[l].active then
      moved := true;
      lanes[l].fresh := true;
      lanes[l].request.pos := lanes[l].pos;
      lanes[l].request.pass := lanes[l].pass;
      lanes[l].request.elem := lanes[l].next;
      if lanes[l].next + 1 < uops[lanes[l].pos].length then
        lanes[l].next := lanes[l].next + 1;
      else
        lanes[l].active := false;
        undefine lanes[l].pos;
        undefine lanes[l].pass;
        undefine lanes[l].next;
      end;
    end;
  end;

  -- advance the store element once every field is granted
  if writing & forall l: Lane do !lanes[l].hold end then
    if store_pass = 0 & uops[store_pos].fields > LANES then
      store_pass := 1;
    elsif store_elem + 1 < uops[store_pos].length then
      store_elem := store_elem + 1;
      store_pass := 0;
    else
      writing := false;
      uops[store_pos].granted := true;
      undefine store_pos;
      undefine store_elem;
      undefine store_pass;
    end;
    if writing then
      for l: Lane do
        lanes[l].hold := FieldOf(l, store_pass) < uops[store_pos].fields;
      end;
    end;
  end;

  -- write back the oldest image set
  if drain then
    moved := true;
    p := slots[0].pos;
    assert uops[p].drained = slots[0].pass "images of one load drain out of order";
    for q: Pos do
      if q < p then
        assert uops[q].store | uops[q].drained = Passes(uops[q].fields) "younger load written back first";
      end;
    end;
    uops[p].drained := uops[p].drained + 1;
    for t: Tag do
      if t + 1 < ring then
        slots[t] := slots[t + 1];
      end;
    end;
    ring := ring - 1;
    undefine slots[ring];
  end;

  -- start the next micro-op or pass
  found := false;
  for q: Pos do
    if !found & q < count then
      if uops[q].started < (uops[q].store ? 1 : Passes(uops[q].fields)) then
        found := true;
        p := q;
      end;
    end;
  end;
  if found then
    if uops[p].store then
      ready := uops[p].images = uops[p].fields & !writing
               & forall l: Lane do !lanes[l].active & !lanes[l].fresh & lanes[l].used = 0 end;
    else
      ready := !writing & forall l: Lane do !lanes[l].active end;
    end;
    moved := moved | ready;
    if ready & uops[p].started = 0 then
      starting := true;
      start_pos := p;
    elsif ready then
      Start(p);
    end;
  end;

  -- take a waiting evict
  if !was_busy & evict_offer & !StoresOutstanding() then
    moved := true;
    line_busy := true;
    line_refill := false;
    line_wait := 0;
    evict_offer := false;
  end;

  -- complete the oldest micro-op
  if count > 0 then
    if Finished(0) then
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
      moved := true;
    end;
  end;

  -- stall only while a store waits for its data
  if !moved & (count > 0 | line_busy) then
    assert ImageMissing() & forall l: Lane do !lanes[l].active & !lanes[l].fresh & lanes[l].used = 0 & !lanes[l].hold end
      "slice stalls with work outstanding";
  end;
end;

startstate "reset"
begin
  undefine uops;
  count := 0;
  for l: Lane do
    undefine lanes[l];
    lanes[l].active := false;
    lanes[l].fresh := false;
    lanes[l].used := 0;
    lanes[l].wait := 0;
    lanes[l].hold := false;
  end;
  writing := false;
  undefine store_pos;
  undefine store_elem;
  undefine store_pass;
  for b: Bank do
    undefine banks[b];
    banks[b].reserved := false;
  end;
  starting := false;
  undefine start_pos;
  ring := 0;
  undefine slots;
  evict_offer := false;
  line_spent := false;
  line_busy := false;
  undefine line_refill;
  undefine line_wait;
  for a: Addr do
    writer[a] := 0;
    reader[a] := 0;
  end;
end;
