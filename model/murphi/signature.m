-- Tile signature skip of the final drop, with blend writes, bus errors and a core reset.

const
  RULE_A : true;                        -- signature read waits for earlier stores to the tile or entry
  RULE_B : true;                        -- invalid entry written before the first data write
  RULE_C : true;                        -- blend write to the store's planes in its window keeps the entry invalid
  HIT_FORCES_MISMATCH : true;           -- a rule c hit before the compare also stops a skip
  INVALID_WAITS_FOR_RESPONSE : true;    -- data writes wait for the invalid entry's write response
  FINAL_WAITS_FOR_DATA : true;          -- final entry waits for every data write response
  CRC_AFTER_EARLIER_BLEND : true;       -- blend writes accepted before the window land before the first CRC read
  LAST_READ_AFTER_WRITE_PASS : true;    -- ordering rule 1 counts the write pass, not the CRC pass
  STALE_WRITES_KEEP_ORDER : true;       -- the L2 keeps ID order between writes from before and after a reset
  ONE_ENTRY_PER_TILE : true;            -- the driver stores a memory tile under one tile ID
  SKIP_STAYS_ENABLED : true;            -- the driver never stores the tile with skip disabled in between

type
  Store : 0..1;
  Word : 0..1;            -- first and last burst of the tile, one word each
  Place : 0..1;           -- slot and plane set in the buffer
  Entry : 0..1;           -- signature table entry, the second one only without ONE_ENTRY_PER_TILE
  Id : 0..1;              -- AXI write ID, 0 for data and 1 for signature entries
  Position : 0..3;
  Fill : 0..4;
  Count : 0..2;
  Value : enum { OLD, NEW, BLEND, LOADED };
  Kind : enum { DATA, INVALID, FINAL };
  Stage : enum { UNISSUED, ACTIVE, DONE, ABANDONED };
  Path : enum { OPEN, SKIP, WRITE };
  Reply : enum { NONE, SENT, OKAY, FAILED };
  Result : enum { WRITTEN, BUS_ERROR, SKIPPED };
  BlendStage : enum { IDLE, ACCEPTED, OVER };

  Data : array [Word] of Value;

  Signature : record
    valid : boolean;
    value : Data;         -- version of each word that the CRC saw
  end;

  Pending : record
    store : Store;
    kind : Kind;
    word : Word;
    value : Value;
    entry : Entry;
    signature : Data;
    applied : boolean;
    stale : boolean;      -- issued before the core reset
  end;

  StoreState : record
    stage : Stage;
    place : Place;
    entry : Entry;
    skip_on : boolean;
    crc : Count;          -- words the CRC pass has read
    crc_value : Data;
    hit : boolean;        -- rule c
    sig : Reply;          -- signature read, OKAY or FAILED once back
    sig_entry : Signature;
    path : Path;
    invalid : Reply;
    reads : Count;        -- words the write pass has read
    data : Data;
    beats : Count;
    responses : Count;
    data_error : boolean;
    final : Reply;
    finished : boolean;   -- every response back, no more traffic
    result : Result;
  end;

  LoadState : record
    present : boolean;
    place : Place;
    stage : Stage;
    words : Count;
    dispatched : boolean;
  end;

  Blend : record
    stage : BlendStage;
    place : Place;
    word : Word;
  end;

var
  stores : array [Store] of StoreState;
  load : LoadState;
  buffer : array [Place] of Data;
  memory : Data;
  table : array [Entry] of Signature;
  queue : array [Id] of array [Position] of Pending;
  fill : array [Id] of Fill;
  blend : Blend;
  reset_allowed : boolean;
  reset_used : boolean;
  error_used : boolean;

-- FUNCTIONS

function same(a : Data; b : Data) : boolean;
begin
  return forall w : Word do a[w] = b[w] endforall;
end;

function active(c : Store) : boolean;
begin
  return stores[c].stage = ACTIVE;
end;

function gone(c : Store) : boolean;
begin
  return stores[c].stage = DONE | stores[c].stage = ABANDONED;
end;

function write_pass_over(c : Store) : boolean;
begin
  return stores[c].path = SKIP
         | (stores[c].path = WRITE & (stores[c].invalid = FAILED | stores[c].reads = 2));
end;

function beats_over(c : Store) : boolean;
begin
  return stores[c].path = SKIP
         | (stores[c].path = WRITE & (stores[c].invalid = FAILED | stores[c].beats = 2));
end;

function window_open(c : Store) : boolean;
begin
  return active(c) & stores[c].skip_on & stores[c].crc > 0 & !write_pass_over(c);
end;

function last_read(c : Store) : boolean;
begin
  if LAST_READ_AFTER_WRITE_PASS | !stores[c].skip_on then
    return write_pass_over(c);
  end;
  return stores[c].crc = 2;
end;

function writing(c : Store) : boolean;
begin
  return active(c)
         & (stores[c].beats > 0
            | (stores[c].skip_on & (stores[c].invalid != NONE | stores[c].final != NONE)));
end;

function final_wanted(c : Store) : boolean;
begin
  return stores[c].skip_on & !stores[c].hit & stores[c].sig = OKAY & !stores[c].data_error
         & (stores[c].invalid = OKAY | !RULE_B);
end;

function data_allowed(c : Store) : boolean;
begin
  return !stores[c].skip_on | !RULE_B | stores[c].invalid = OKAY
         | (stores[c].invalid = SENT & !INVALID_WAITS_FOR_RESPONSE);
end;

procedure push(id : Id; c : Store; kind : Kind; w : Word);
var p : Pending;
begin
  if fill[id] = 4 then
    error "write queue of the L2 overflows";
  end;
  undefine p;
  p.store := c;
  p.kind := kind;
  p.entry := stores[c].entry;
  p.applied := false;
  p.stale := false;
  switch kind
  case DATA:
    p.word := w;
    p.value := stores[c].data[w];
  case FINAL:
    p.signature := stores[c].crc_value;
  end;
  queue[id][fill[id]] := p;
  fill[id] := fill[id] + 1;
end;

procedure remove(id : Id; i : Position);
begin
  for j : Position do
    if j >= i & j + 1 < fill[id] then
      queue[id][j] := queue[id][j + 1];
    end;
  end;
  undefine queue[id][fill[id] - 1];
  fill[id] := fill[id] - 1;
end;

procedure clear_progress(c : Store);
begin
  undefine stores[c].crc_value;
  undefine stores[c].sig_entry;
  undefine stores[c].data;
  undefine stores[c].result;
  stores[c].crc := 0;
  stores[c].hit := false;
  stores[c].sig := NONE;
  stores[c].path := OPEN;
  stores[c].invalid := NONE;
  stores[c].reads := 0;
  stores[c].beats := 0;
  stores[c].responses := 0;
  stores[c].data_error := false;
  stores[c].final := NONE;
  stores[c].finished := false;
end;

-- A response for a store that no longer waits for it is an error, as is any
-- response that its store does not expect.
procedure respond(p : Pending; okay : boolean);
var c : Store;
begin
  c := p.store;
  if !active(c) then
    error "write response for a store that is not in the engine";
  end;
  switch p.kind
  case DATA:
    if stores[c].responses >= stores[c].beats then
      error "unexpected data write response";
    end;
    stores[c].responses := stores[c].responses + 1;
    if !okay then
      stores[c].data_error := true;
    end;
  case INVALID:
    if stores[c].invalid != SENT then
      error "unexpected invalid entry write response";
    end;
    stores[c].invalid := okay ? OKAY : FAILED;
  case FINAL:
    if stores[c].final != SENT then
      error "unexpected final entry write response";
    end;
    stores[c].final := okay ? OKAY : FAILED;
  end;
end;

-- START
-- Memory and entry 0 hold the previous frame's tile, OLD in every word. Each
-- buffer place holds OLD or NEW in every word.

ruleset place0_new : boolean; place1_new : boolean; second_place : Place;
        load_place : 0..2; with_reset : boolean; first_skip_on : boolean do
  startstate "frame"
    undefine stores;
    for c : Store do
      stores[c].stage := UNISSUED;
      stores[c].skip_on := true;
      clear_progress(c);
    end;
    stores[0].place := 0;
    stores[0].entry := 0;
    stores[0].skip_on := first_skip_on | SKIP_STAYS_ENABLED;
    stores[1].place := second_place;
    stores[1].entry := ONE_ENTRY_PER_TILE ? 0 : 1;

    -- a load_place of 2 is no load
    undefine load;
    load.present := load_place < 2;
    if load_place < 2 then
      load.place := load_place;
      load.stage := UNISSUED;
    else
      load.stage := DONE;
    end;
    load.words := 0;

    for w : Word do
      buffer[0][w] := place0_new ? NEW : OLD;
      buffer[1][w] := place1_new ? NEW : OLD;
      memory[w] := OLD;
    end;
    undefine table;
    for e : Entry do
      table[e].valid := false;
    end;
    table[0].valid := true;
    for w : Word do
      table[0].value[w] := OLD;
    end;
    if !ONE_ENTRY_PER_TILE then
      table[1] := table[0];
    end;

    undefine queue;
    for id : Id do
      fill[id] := 0;
    end;
    undefine blend;
    blend.stage := IDLE;
    reset_allowed := with_reset;
    reset_used := false;
    error_used := false;
  end;
end;

ruleset c : Store do

  -- COMMAND SOURCE AND SEQUENCER

  rule "issue store"
    stores[c].stage = UNISSUED
    & (c = 0 | stores[0].stage != UNISSUED)
  ==>
    stores[c].stage := ACTIVE;
    if !stores[c].skip_on then
      stores[c].path := WRITE;
    end;
  end;

  -- CRC PASS

  rule "CRC pass reads word"
    active(c) & stores[c].skip_on & stores[c].crc < 2
    & (c = 0 | !active(0) | !stores[0].skip_on | stores[0].crc = 2)
    & (stores[c].crc > 0 | !CRC_AFTER_EARLIER_BLEND
       | !(blend.stage = ACCEPTED & blend.place = stores[c].place))
  ==>
    stores[c].crc_value[stores[c].crc] := buffer[stores[c].place][stores[c].crc];
    stores[c].crc := stores[c].crc + 1;
  end;

  -- SIGNATURE READ

  rule "store engine sends signature read"
    active(c) & stores[c].skip_on & stores[c].sig = NONE
    & (!RULE_A | forall e : Store do e >= c | !active(e) | stores[e].finished endforall)
  ==>
    stores[c].sig := SENT;
  end;

  rule "L2 returns signature"
    active(c) & stores[c].sig = SENT
    & (c = 0 | !active(0) | stores[0].sig != SENT)
  ==>
    stores[c].sig := OKAY;
    stores[c].sig_entry := table[stores[c].entry];
  end;

  rule "L2 returns signature read error"
    active(c) & stores[c].sig = SENT & !error_used
    & (c = 0 | !active(0) | stores[0].sig != SENT)
  ==>
    stores[c].sig := FAILED;
    error_used := true;
  end;

  -- COMPARE

  rule "store engine compares signature"
    active(c) & stores[c].skip_on & stores[c].path = OPEN
    & stores[c].crc = 2 & (stores[c].sig = OKAY | stores[c].sig = FAILED)
  ==>
    if stores[c].sig = OKAY & stores[c].sig_entry.valid
       & same(stores[c].sig_entry.value, stores[c].crc_value)
       & !(HIT_FORCES_MISMATCH & stores[c].hit) then
      if !same(memory, stores[c].crc_value) then
        error "tile skipped while memory differs from the buffer at its CRC";
      end;
      stores[c].path := SKIP;
      stores[c].finished := true;
      stores[c].result := SKIPPED;
    else
      stores[c].path := WRITE;
    end;
  end;

  -- WRITE PASS

  rule "store engine sends invalid entry"
    active(c) & stores[c].skip_on & RULE_B & stores[c].path = WRITE
    & stores[c].invalid = NONE
  ==>
    push(1, c, INVALID, 0);
    stores[c].invalid := SENT;
  end;

  rule "write pass reads word"
    active(c) & stores[c].path = WRITE & stores[c].invalid != FAILED & stores[c].reads < 2
    & (c = 0 | !active(0) | write_pass_over(0))
  ==>
    stores[c].data[stores[c].reads] := buffer[stores[c].place][stores[c].reads];
    stores[c].reads := stores[c].reads + 1;
  end;

  rule "store engine sends data write"
    active(c) & stores[c].path = WRITE & stores[c].invalid != FAILED
    & stores[c].beats < stores[c].reads & data_allowed(c)
    & (c = 0 | !active(0) | beats_over(0))
  ==>
    push(0, c, DATA, stores[c].beats);
    stores[c].beats := stores[c].beats + 1;
  end;

  rule "store engine sends final entry"
    active(c) & stores[c].path = WRITE & stores[c].final = NONE & final_wanted(c)
    & (FINAL_WAITS_FOR_DATA -> stores[c].responses = 2)
    & stores[c].beats = 2
  ==>
    push(1, c, FINAL, 0);
    stores[c].final := SENT;
  end;

  rule "store engine finishes tile"
    active(c) & stores[c].path = WRITE & !stores[c].finished
    & stores[c].invalid != SENT & stores[c].final != SENT
    & stores[c].responses = stores[c].beats
    & (stores[c].invalid = FAILED
       | (stores[c].beats = 2 & (stores[c].final != NONE | !final_wanted(c))))
  ==>
    stores[c].finished := true;
    if stores[c].invalid = FAILED | stores[c].sig = FAILED | stores[c].data_error
       | stores[c].final = FAILED then
      stores[c].result := BUS_ERROR;
    else
      stores[c].result := WRITTEN;
    end;
  end;

  rule "store completes"
    active(c) & stores[c].finished
    & forall e : Store do e >= c | !active(e) endforall
  ==>
    for e : Store do
      if e < c & stores[e].stage != DONE & stores[e].stage != ABANDONED then
        error "store completions out of command order";
      end;
    end;
    stores[c].stage := DONE;
  end;

end;

-- L2 WRITE CHANNELS
-- Writes of one ID take effect and respond in order. Responses to writes from
-- before the reset reach no one.

ruleset id : Id; i : Position do

  rule "L2 applies write"
    i < fill[id] & !queue[id][i].applied
    & forall j : Position do
        j >= i | queue[id][j].applied
        | (!STALE_WRITES_KEEP_ORDER & queue[id][j].stale != queue[id][i].stale)
      endforall
  ==>
  var p : Pending;
  begin
    p := queue[id][i];
    switch p.kind
    case DATA:
      memory[p.word] := p.value;
    case INVALID:
      undefine table[p.entry];
      table[p.entry].valid := false;
    case FINAL:
      table[p.entry].valid := true;
      table[p.entry].value := p.signature;
    end;
    queue[id][i].applied := true;
  end;

  rule "L2 responds OKAY"
    i < fill[id] & queue[id][i].applied & !queue[id][i].stale
    & forall j : Position do j >= i | queue[id][j].stale endforall
  ==>
    respond(queue[id][i], true);
    remove(id, i);
  end;

  rule "L2 responds with an error"
    i < fill[id] & !queue[id][i].stale & !error_used
    & forall j : Position do j >= i | queue[id][j].stale endforall
  ==>
    respond(queue[id][i], false);
    remove(id, i);
    error_used := true;
  end;

  rule "L2 retires write from before the reset"
    i < fill[id] & queue[id][i].stale
  ==>
    remove(id, i);
  end;

end;

-- LOAD INTO A STORE'S PLACE

rule "issue load"
  load.present & load.stage = UNISSUED & stores[1].stage != UNISSUED
==>
  load.stage := ACTIVE;
  load.dispatched := false;
end;

rule "load passes ordering rule 1"
  load.stage = ACTIVE & !load.dispatched
  & forall c : Store do
      !(active(c) & stores[c].place = load.place & !last_read(c))
    endforall
==>
  load.dispatched := true;
end;

rule "load writes buffer word"
  load.stage = ACTIVE & load.dispatched & load.words < 2
==>
  for c : Store do
    if active(c) & stores[c].place = load.place & !write_pass_over(c) then
      error "load overwrites a word that an earlier store will still read";
    end;
  end;
  buffer[load.place][load.words] := LOADED;
  load.words := load.words + 1;
end;

rule "load completes"
  load.stage = ACTIVE & load.words = 2
==>
  load.stage := DONE;
  undefine load.dispatched;
end;

-- BLEND TRAFFIC

ruleset p : Place; w : Word do
  rule "blend write accepted"
    blend.stage = IDLE
  ==>
    blend.stage := ACCEPTED;
    blend.place := p;
    blend.word := w;
    for c : Store do
      if RULE_C & window_open(c) & stores[c].place = p then
        stores[c].hit := true;
      end;
    end;
  end;
end;

rule "blend write lands"
  blend.stage = ACCEPTED
==>
  buffer[blend.place][blend.word] := BLEND;
  blend.stage := OVER;
end;

-- CORE RESET
-- Every command in the queue or the engines is abandoned. Writes the L2 has
-- taken stay with it, and commands not yet sent follow the reset.

rule "core reset"
  reset_allowed & !reset_used
==>
  for c : Store do
    if active(c) then
      stores[c].stage := ABANDONED;
      clear_progress(c);
    end;
  end;
  if load.stage = ACTIVE then
    load.stage := ABANDONED;
    undefine load.dispatched;
  end;
  for id : Id do
    for i : Position do
      if i < fill[id] then
        queue[id][i].stale := true;
      end;
    end;
  end;
  if blend.stage = ACCEPTED then
    blend.stage := OVER;
  end;
  reset_used := true;
end;

-- PROPERTIES

invariant "valid signature entry describes the memory tile"
  (exists c : Store do writing(c) endexists)
  | forall e : Entry do
      table[e].valid -> same(table[e].value, memory)
    endforall;

rule "run ends"
  forall c : Store do gone(c) endforall
  & load.stage != UNISSUED & load.stage != ACTIVE
  & fill[0] = 0 & fill[1] = 0 & blend.stage != ACCEPTED
==>
  -- the latest store decides the tile, unless it failed or was cut
  if stores[1].stage = DONE & stores[1].result != BUS_ERROR then
    if stores[1].result = SKIPPED then
      if !same(memory, stores[1].crc_value) then
        error "memory does not end with the data of the latest store";
      end;
    elsif !same(memory, stores[1].data) then
      error "memory does not end with the data of the latest store";
    end;
  end;
end;
