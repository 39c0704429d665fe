const
  DEPTH : 2;                     -- blend write queue entries
  QUIET_CYCLES : DEPTH + 2;      -- cycles after the last blend request before a waiting copy must win
  FORWARD_FROM_QUEUE : true;
  FORWARD_YOUNGEST : true;
  MATCH_INPUT_REGISTER : false;  -- also forward from a write still in the slice input register

type
  Addr : 0..1;
  Bit : 0..1;
  Expect : 0..2;                 -- 2 means old or new data, after a copy write to the word
  Entry : 0..DEPTH-1;
  Count : 0..DEPTH;
  Gap : 0..QUIET_CYCLES;
  Grant : enum { NONE, BLEND_READ, BLEND_WRITE, COPY };
  CopyKind : enum { LOAD_WRITE, STORE_READ };

  Read : record
    valid : boolean;
    addr : Addr;
    expect : Expect;             -- ghost, from the pin view at presentation
    met_write : boolean;         -- ghost, a write of the same word came in the same cycle
  end;

  SramRead : record
    valid : boolean;
    addr : Addr;
    hit : boolean;
    index : Entry;
    expect : Expect;
    met_write : boolean;
  end;

  Write : record
    valid : boolean;
    addr : Addr;
    data : Bit;
  end;

  Copy : record
    valid : boolean;
    kind : CopyKind;
    addr : Addr;
    data : Bit;
  end;

var
  top_read : Read;               -- top input register
  slice_read : Read;             -- slice input register, SRAM address cycle
  sram_read : SramRead;          -- access latched by the SRAM, output register loads next
  top_write : Write;
  slice_write : Write;
  queue : array [Entry] of Write;
  count : Count;
  sram : array [Addr] of Bit;
  copy : Copy;
  free : boolean;                -- bl_wr_free output register
  credits : Count;               -- top credit counter

  pin_view : array [Addr] of Bit;   -- ghost, data the pins imply for each word
  read_gap : 0..2;                  -- ghost, cycles since the last blend read at the pins
  blend_gap : Gap;                  -- ghost, cycles since the last blend request at the pins

-- FUNCTIONS

procedure drop_read(var r : Read);
begin
  undefine r;
  r.valid := false;
end;

procedure drop_write(var w : Write);
begin
  undefine w;
  w.valid := false;
end;

function write_in_flight(a : Addr) : boolean;
begin
  return (top_write.valid & top_write.addr = a)
         | (slice_write.valid & slice_write.addr = a);
end;

-- START

startstate "reset"
  for a : Addr do
    sram[a] := 0;
    pin_view[a] := 0;
  end;
  drop_read(top_read);
  drop_read(slice_read);
  undefine sram_read;
  sram_read.valid := false;
  drop_write(top_write);
  drop_write(slice_write);
  undefine queue;
  for e : Entry do
    queue[e].valid := false;
  end;
  count := 0;
  undefine copy;
  copy.valid := false;
  free := false;
  credits := DEPTH;
  read_gap := 2;
  blend_gap := QUIET_CYCLES;
end;

-- CYCLE
-- A read_in of 0 is no read, and 1 or 2 reads word 0 or 1.
-- A copy_in of 0 is no new copy, 1 is a load write and 2 a store read.

ruleset read_in : 0..2; write_in : boolean; write_addr : Addr; write_data : Bit;
        copy_in : 0..2; copy_addr : Addr; copy_data : Bit do
  rule "cycle"
    (write_in | (write_addr = 0 & write_data = 0))
    & (!write_in | credits > 0)
    & (copy_in = 0 -> (copy_addr = 0 & copy_data = 0))
    & (copy_in = 2 -> copy_data = 0)
    & (copy_in = 0 | !copy.valid)
  ==>
  var grant : Grant;
  var data : Bit;
  var hit : boolean;
  var index : Entry;
  var drained : boolean;
  begin

    -- OUTPUT REGISTER
    if sram_read.valid then
      if sram_read.hit then
        data := queue[sram_read.index].data;
      else
        data := sram[sram_read.addr];
      end;
      if sram_read.expect != 2 & data != sram_read.expect then
        if sram_read.met_write then
          error "read and write of one word in the same cycle did not return the old data";
        else
          error "read did not return the data of the latest accepted write";
        end;
      end;
    end;

    -- GRANT
    if slice_read.valid then
      grant := BLEND_READ;
    elsif count > 0 then
      grant := BLEND_WRITE;
    elsif copy.valid then
      grant := COPY;
    else
      grant := NONE;
    end;

    if read_gap = 2 & count > 0 & grant != BLEND_WRITE then
      error "queued write does not drain after blend reads stopped";
    end;
    if blend_gap = QUIET_CYCLES & copy.valid & grant != COPY then
      error "waiting copy is not granted after blend traffic stopped";
    end;

    -- QUEUE MATCH IN THE ADDRESS CYCLE
    undefine sram_read;
    sram_read.valid := false;
    if grant = BLEND_READ then
      hit := false;
      index := 0;
      if FORWARD_FROM_QUEUE then
        for e : Entry do
          if e < count & queue[e].addr = slice_read.addr & (FORWARD_YOUNGEST | !hit) then
            hit := true;
            index := e;
          end;
        end;
      end;
      sram_read.valid := true;
      sram_read.addr := slice_read.addr;
      sram_read.hit := hit;
      if hit then
        sram_read.index := index;
      end;
      sram_read.expect := slice_read.expect;
      sram_read.met_write := slice_read.met_write;

      -- this variant reads the write that arrives with the read
      if MATCH_INPUT_REGISTER & slice_write.valid & slice_write.addr = slice_read.addr then
        sram_read.hit := true;
        sram_read.index := count;
      end;
    end;

    -- SRAM WRITE AT THE END OF THE CYCLE
    drained := false;
    if grant = BLEND_WRITE then
      sram[queue[0].addr] := queue[0].data;
      for e : Entry do
        if e + 1 < count then
          queue[e] := queue[e + 1];
        end;
      end;
      drop_write(queue[count - 1]);
      count := count - 1;
      drained := true;
    elsif grant = COPY then
      if copy.kind = LOAD_WRITE then
        sram[copy.addr] := copy.data;
        -- a blend write still on its way lands later, so the pins keep its data
        if !write_in_flight(copy.addr) then
          pin_view[copy.addr] := copy.data;
        end;
        if top_read.valid & top_read.addr = copy.addr then
          top_read.expect := 2;
        end;
      end;
      undefine copy;
      copy.valid := false;
    end;

    -- QUEUE PUSH
    if slice_write.valid then
      if count = DEPTH then
        error "blend write queue overflow";
      end;
      queue[count] := slice_write;
      count := count + 1;
    end;

    -- PIPELINE REGISTERS
    slice_read := top_read;
    slice_write := top_write;

    -- CREDITS
    if free then
      credits := credits + 1;
    end;
    free := drained;

    -- PINS
    if read_in = 0 then
      drop_read(top_read);
    else
      top_read.valid := true;
      top_read.addr := read_in - 1;
      top_read.expect := pin_view[read_in - 1];
      top_read.met_write := write_in & write_addr = read_in - 1;
    end;

    if write_in then
      credits := credits - 1;
      top_write.valid := true;
      top_write.addr := write_addr;
      top_write.data := write_data;
      pin_view[write_addr] := write_data;
    else
      drop_write(top_write);
    end;

    if copy_in != 0 then
      copy.valid := true;
      if copy_in = 1 then
        copy.kind := LOAD_WRITE;
        copy.data := copy_data;
      else
        copy.kind := STORE_READ;
      end;
      copy.addr := copy_addr;
    end;

    -- QUIET COUNTERS
    if read_in != 0 then
      read_gap := 0;
    elsif read_gap < 2 then
      read_gap := read_gap + 1;
    end;
    if read_in != 0 | write_in then
      blend_gap := 0;
    elsif blend_gap < QUIET_CYCLES then
      blend_gap := blend_gap + 1;
    end;
  end;
end;

-- INVARIANTS

invariant "every credit is held by the top, a write in flight, a queue entry or a free pulse"
  credits + count
  + (top_write.valid ? 1 : 0) + (slice_write.valid ? 1 : 0) + (free ? 1 : 0) = DEPTH;

invariant "writes to one word take effect in order"
  (!top_write.valid & !slice_write.valid & count = 0)
  -> forall a : Addr do sram[a] = pin_view[a] endforall;
