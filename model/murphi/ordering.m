const
  LOAD_WAITS_FOR_STORE_READ : true;   -- rule 1
  STORE_WAITS_FOR_LOAD_DONE : true;   -- rule 2
  LOAD_WAITS_FOR_STORE_RESP : true;   -- rule 3
  STORE_WAITS_FOR_LOAD_READ : true;   -- rule 4

type
  Cmd : 0..1;
  Word : 0..1;         -- first and last word (or beat) of a tile
  Plane : 0..1;
  Part : 0..1;         -- 32-bit half of a memory word
  Tile : 0..1;
  Count : 0..2;
  PlaneSet : 1..3;     -- bit mask, with 3 the two-plane RGBA16F set
  Op : enum { LOAD, STORE };
  Writer : enum { INIT, BLEND, CMD0, CMD1 };
  Note : enum { LAST_READ, DONE };

  Command : record
    op : Op;
    planes : PlaneSet;
    tile : Tile;
    dispatched : boolean;
    served : Count;        -- R beats the L2 sent (load) or W beats it applied (store)
    beats : Count;         -- R beats the engine took (load) or W beats it sent (store)
    words : Count;         -- buffer words written (load) or read (store)
    resp_sent : boolean;   -- B sent by the L2
    resp : boolean;        -- B taken by the store engine
    last_sent : boolean;
    done_sent : boolean;
    last_seen : boolean;   -- sequencer saw the last read beat (load) or last word read (store)
    done : boolean;        -- completion returned by the sequencer
  end;

  Message : record
    valid : boolean;
    cmd : Cmd;
    word : Word;
    note : Note;
  end;

var
  command : array [Cmd] of Command;
  buffer : array [Plane] of array [Word] of Writer;
  memory : array [Tile] of array [Word] of array [Part] of Writer;
  r_channel : Message;
  w_channel : Message;
  b_channel : Message;
  load_note : Message;
  store_note : Message;
  blend_written : boolean;
  blend_read : boolean;

-- FUNCTIONS

function covers(s : PlaneSet; p : Plane) : boolean;
begin
  return s = 3 | s = p + 1;
end;

function uses_part(s : PlaneSet; h : Part) : boolean;
begin
  return h = 0 | s = 3;
end;

function tag(c : Cmd) : Writer;
begin
  if c = 0 then
    return CMD0;
  end;
  return CMD1;
end;

function share_plane(a : Cmd; b : Cmd) : boolean;
begin
  return exists p : Plane do
    covers(command[a].planes, p) & covers(command[b].planes, p)
  endexists;
end;

function share_tile(a : Cmd; b : Cmd) : boolean;
begin
  return command[a].tile = command[b].tile;
end;

function may_dispatch(c : Cmd) : boolean;
begin
  return forall e : Cmd do
    e >= c
    | (!(command[c].op = LOAD & command[e].op = STORE & LOAD_WAITS_FOR_STORE_READ
         & share_plane(c, e) & !command[e].last_seen)
       & !(command[c].op = STORE & command[e].op = LOAD & STORE_WAITS_FOR_LOAD_DONE
           & share_plane(c, e) & !command[e].done)
       & !(command[c].op = LOAD & command[e].op = STORE & LOAD_WAITS_FOR_STORE_RESP
           & share_tile(c, e) & !command[e].done)
       & !(command[c].op = STORE & command[e].op = LOAD & STORE_WAITS_FOR_LOAD_READ
           & share_tile(c, e) & !command[e].last_seen))
  endforall;
end;

procedure empty(var m : Message);
begin
  undefine m;
  m.valid := false;
end;

-- START

ruleset op0 : Op; op1 : Op; planes0 : PlaneSet; planes1 : PlaneSet; tile1 : Tile do
  startstate "commands"
    undefine command;
    for c : Cmd do
      command[c].dispatched := false;
      command[c].served := 0;
      command[c].beats := 0;
      command[c].words := 0;
      command[c].resp_sent := false;
      command[c].resp := false;
      command[c].last_sent := false;
      command[c].done_sent := false;
      command[c].last_seen := false;
      command[c].done := false;
    end;
    command[0].op := op0;
    command[0].planes := planes0;
    command[0].tile := 0;
    command[1].op := op1;
    command[1].planes := planes1;
    command[1].tile := tile1;

    for p : Plane do
      for w : Word do
        buffer[p][w] := INIT;
      end;
    end;
    for t : Tile do
      for w : Word do
        for h : Part do
          memory[t][w][h] := INIT;
        end;
      end;
    end;

    empty(r_channel);
    empty(w_channel);
    empty(b_channel);
    empty(load_note);
    empty(store_note);
    blend_written := false;
    blend_read := false;
  end;
end;

ruleset c : Cmd do

  -- SEQUENCER

  rule "dispatch"
    !command[c].dispatched
    & (c = 0 | command[0].dispatched)
    & may_dispatch(c)
  ==>
    command[c].dispatched := true;
  end;

  -- L2

  rule "L2 returns read beat"
    command[c].op = LOAD & command[c].dispatched & command[c].served < 2
    & !r_channel.valid
    & forall e : Cmd do e >= c | command[e].op = STORE | command[e].served = 2 endforall
  ==>
  var w : Word;
  begin
    w := command[c].served;

    -- memory must hold every earlier store to this tile and no later one
    for h : Part do
      if uses_part(command[c].planes, h) then
        if c = 1 & command[0].op = STORE & share_tile(0, 1)
           & uses_part(command[0].planes, h) then
          if memory[command[c].tile][w][h] != CMD0 then
            error "load reads memory before an earlier store to its tile wrote it";
          end;
        elsif memory[command[c].tile][w][h] != INIT then
          error "load reads memory that a later store wrote";
        end;
      end;
    end;

    r_channel.valid := true;
    r_channel.cmd := c;
    r_channel.word := w;
    command[c].served := w + 1;
  end;

  rule "L2 applies write beat"
    w_channel.valid & w_channel.cmd = c
  ==>
  var w : Word;
  begin
    w := w_channel.word;
    if !(command[c].op = STORE & command[c].dispatched & command[c].served = w
         & command[c].beats > w) then
      error "L2 got an unexpected write beat";
    end;

    -- an earlier load of this tile must have read the word already
    for h : Part do
      if uses_part(command[c].planes, h) then
        for e : Cmd do
          if e < c & command[e].op = LOAD & share_tile(c, e)
             & uses_part(command[e].planes, h) & command[e].served <= w then
            error "store overwrites memory that an earlier load has not read";
          end;
        end;
        memory[command[c].tile][w][h] := tag(c);
      end;
    end;

    command[c].served := w + 1;
    empty(w_channel);
  end;

  rule "L2 returns write response"
    command[c].op = STORE & command[c].served = 2 & !command[c].resp_sent
    & !b_channel.valid
    & forall e : Cmd do e >= c | command[e].op = LOAD | command[e].resp_sent endforall
  ==>
    b_channel.valid := true;
    b_channel.cmd := c;
    command[c].resp_sent := true;
  end;

  -- LOAD ENGINE

  rule "load engine takes read beat"
    r_channel.valid & r_channel.cmd = c
  ==>
    if !(command[c].op = LOAD & command[c].dispatched
         & command[c].beats = r_channel.word
         & forall e : Cmd do e >= c | command[e].op = STORE | command[e].beats = 2 endforall) then
      error "load engine got an unexpected read beat";
    end;
    command[c].beats := command[c].beats + 1;
    empty(r_channel);
  end;

  rule "load engine writes buffer word"
    command[c].op = LOAD & command[c].words < command[c].beats
    & forall e : Cmd do e >= c | command[e].op = STORE | command[e].words = 2 endforall
  ==>
  var w : Word;
  begin
    w := command[c].words;
    for p : Plane do
      if covers(command[c].planes, p) then
        for e : Cmd do
          if e < c & command[e].op = STORE & covers(command[e].planes, p)
             & command[e].words <= w then
            error "load overwrites a word that an earlier store has not read";
          end;
        end;
        buffer[p][w] := tag(c);
      end;
    end;
    command[c].words := w + 1;
  end;

  rule "load engine reports last read beat"
    command[c].op = LOAD & command[c].beats = 2 & !command[c].last_sent
    & !load_note.valid
  ==>
    load_note.valid := true;
    load_note.cmd := c;
    load_note.note := LAST_READ;
    command[c].last_sent := true;
  end;

  rule "load engine reports completion"
    command[c].op = LOAD & command[c].words = 2 & command[c].last_sent
    & !command[c].done_sent & !load_note.valid
    & forall e : Cmd do e >= c | command[e].op = STORE | command[e].done_sent endforall
  ==>
    load_note.valid := true;
    load_note.cmd := c;
    load_note.note := DONE;
    command[c].done_sent := true;
  end;

  -- STORE ENGINE

  rule "store engine reads buffer word"
    command[c].op = STORE & command[c].dispatched & command[c].words < 2
    & forall e : Cmd do e >= c | command[e].op = LOAD | command[e].words = 2 endforall
  ==>
  var w : Word;
  begin
    w := command[c].words;

    -- the word must hold the latest earlier load of its plane, or a blend write after it
    for p : Plane do
      if covers(command[c].planes, p) then
        if c = 1 & command[0].op = LOAD & covers(command[0].planes, p) then
          if !(buffer[p][w] = CMD0 | (buffer[p][w] = BLEND & command[0].words > w)) then
            error "store reads a word before an earlier load wrote it";
          end;
        elsif !(buffer[p][w] = INIT | buffer[p][w] = BLEND) then
          error "store reads a word that a later load wrote";
        end;
      end;
    end;

    command[c].words := w + 1;
  end;

  rule "store engine sends write beat"
    command[c].op = STORE & command[c].beats < command[c].words
    & !w_channel.valid
    & forall e : Cmd do e >= c | command[e].op = LOAD | command[e].beats = 2 endforall
  ==>
    w_channel.valid := true;
    w_channel.cmd := c;
    w_channel.word := command[c].beats;
    command[c].beats := command[c].beats + 1;
  end;

  rule "store engine takes write response"
    b_channel.valid & b_channel.cmd = c
  ==>
    if !(command[c].op = STORE & command[c].beats = 2 & !command[c].resp
         & forall e : Cmd do e >= c | command[e].op = LOAD | command[e].resp endforall) then
      error "store engine got an unexpected write response";
    end;
    command[c].resp := true;
    empty(b_channel);
  end;

  rule "store engine reports last word read"
    command[c].op = STORE & command[c].words = 2 & !command[c].last_sent
    & !store_note.valid
  ==>
    store_note.valid := true;
    store_note.cmd := c;
    store_note.note := LAST_READ;
    command[c].last_sent := true;
  end;

  rule "store engine reports completion"
    command[c].op = STORE & command[c].resp & command[c].last_sent
    & !command[c].done_sent & !store_note.valid
    & forall e : Cmd do e >= c | command[e].op = LOAD | command[e].done_sent endforall
  ==>
    store_note.valid := true;
    store_note.cmd := c;
    store_note.note := DONE;
    command[c].done_sent := true;
  end;

end;

-- SEQUENCER NOTES

ruleset op : Op do
  rule "sequencer takes engine note"
    (op = LOAD & load_note.valid) | (op = STORE & store_note.valid)
  ==>
  var m : Message;
  var c : Cmd;
  begin
    if op = LOAD then
      m := load_note;
      empty(load_note);
    else
      m := store_note;
      empty(store_note);
    end;
    c := m.cmd;

    if !(command[c].dispatched & command[c].op = op) then
      error "sequencer got a note for a command not in that engine";
    end;

    switch m.note
    case LAST_READ:
      if command[c].last_seen then
        error "sequencer got a second last-read note";
      end;
      command[c].last_seen := true;
    case DONE:
      if command[c].done | !command[c].last_seen then
        error "sequencer got an unexpected completion";
      end;
      for e : Cmd do
        if e < c & command[e].op = op & !command[e].done then
          error "completions of one direction out of command order";
        end;
      end;
      command[c].done := true;
    end;
  end;
end;

-- BLEND TRAFFIC

ruleset p : Plane; w : Word do
  rule "blend write"
    !blend_written
  ==>
    buffer[p][w] := BLEND;
    blend_written := true;
  end;

  rule "blend read"
    !blend_read
  ==>
    if isundefined(buffer[p][w]) then
      error "blend read of an undefined word";
    end;
    blend_read := true;
  end;
end;

-- END OF RUN

rule "all commands complete"
  forall c : Cmd do command[c].done endforall
  & !r_channel.valid & !w_channel.valid & !b_channel.valid
  & !load_note.valid & !store_note.valid
==>
  -- the later of two copies to one place must be the one that stays
  for p : Plane do
    for w : Word do
      if exists c : Cmd do command[c].op = LOAD & covers(command[c].planes, p) endexists then
        if !(buffer[p][w] = BLEND
             | (buffer[p][w] = CMD1 & command[1].op = LOAD & covers(command[1].planes, p))
             | (buffer[p][w] = CMD0 & !(command[1].op = LOAD & covers(command[1].planes, p)))) then
          error "buffer does not end with the data of the latest load";
        end;
      elsif !(buffer[p][w] = INIT | buffer[p][w] = BLEND) then
        error "buffer word changed with no load of its plane";
      end;
    end;
  end;
  for t : Tile do
    for w : Word do
      for h : Part do
        if command[1].op = STORE & command[1].tile = t & uses_part(command[1].planes, h) then
          if memory[t][w][h] != CMD1 then
            error "memory does not end with the data of the latest store";
          end;
        elsif command[0].op = STORE & command[0].tile = t & uses_part(command[0].planes, h) then
          if memory[t][w][h] != CMD0 then
            error "memory does not end with the data of the latest store";
          end;
        elsif memory[t][w][h] != INIT then
          error "memory word changed with no store to it";
        end;
      end;
    end;
  end;
end;
