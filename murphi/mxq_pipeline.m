-- mxq dispatch pipeline and scoreboard, one rule firing per clock cycle

const
  CORES: 2;
  SLOTS: 2;
  ROWS: 2;
  ADDRS: 2;
  PER_CORE: 3;
  TOTAL: 4;
  QDEPTH: 2;
  READER_MAX: 2;   -- 7 in the design, wrapping as its 3-bit count would
  L2_DEPTH: 2;
  TAGS: 2;
  ENGINE_IDS: 2;
  AGE_LIMIT: 1;    -- 32 in the design
  -- the reads already sent when the hold starts can still take the bank
  AGE_BOUND: AGE_LIMIT + L2_DEPTH;

type
  core_t: 0..CORES-1;
  slot_t: scalarset(SLOTS);
  row_t: 0..ROWS-1;
  addr_t: scalarset(ADDRS);
  index_t: 0..PER_CORE-1;
  sent_t: 0..PER_CORE;
  total_t: 0..TOTAL;
  rows_t: 0..ROWS;
  count_t: 0..READER_MAX;
  depth_t: 0..QDEPTH;
  position_t: 0..QDEPTH-1;
  l2_count_t: 0..L2_DEPTH;
  l2_position_t: 0..L2_DEPTH-1;
  tag_t: 0..TAGS-1;
  engine_id_t: 0..ENGINE_IDS-1;
  pending_t: 0..PER_CORE+TAGS;
  tops_t: 0..QDEPTH+1;
  age_t: 0..AGE_BOUND+1;

  -- data is tracked by the instruction that produced it, 0 for reset contents
  writer_t: 0..CORES*PER_CORE;

  kind_t: enum { LOAD, STORE, OP, SYNC };

  -- slot is the dst of LOAD and OP and the src of STORE
  -- want is the writer whose data the instruction must see: the slot writer
  -- for STORE and OP, the last older store to the address for LOAD
  -- prior is the writer of an OP's dst that it follows, so it accumulates onto
  -- that writer's rows
  instr_t: record
    kind: kind_t;
    index: index_t;
    slot: slot_t;
    source: slot_t;
    addr: addr_t;
    want: writer_t;
    prior: writer_t;
    rows: rows_t;
  end;

  queue_t: record
    count: depth_t;
    entry: array [position_t] of instr_t;
  end;

  core_state_t: record
    sent: sent_t;
    head_valid: boolean;
    head: instr_t;
    load_queue: queue_t;
    store_queue: queue_t;
    exec_queue: queue_t;
    pending: pending_t;
    done: array [index_t] of boolean;
  end;

  -- tops counts the engine operations writing the slot, all of chain_core
  slot_state_t: record
    writer: boolean;
    readers: count_t;
    tops: tops_t;
    chain_core: core_t;
    valid: array [row_t] of boolean;
    data: array [row_t] of writer_t;
    last: writer_t;
  end;

  -- a stream read fills a slot outside the model and carries nothing else
  request_t: record
    write: boolean;
    stream: boolean;
    core: core_t;
    index: index_t;
    addr: addr_t;
    row: row_t;
    slot: slot_t;
    tag: tag_t;
    data: writer_t;
    want: writer_t;
  end;

  tag_entry_t: record
    valid: boolean;
    core: core_t;
    index: index_t;
    row: row_t;
  end;

  engine_entry_t: record
    valid: boolean;
    core: core_t;
    index: index_t;
    slot: slot_t;
    source: slot_t;
    want: writer_t;
    prior: writer_t;
  end;

var
  cores: array [core_t] of core_state_t;
  slots: array [slot_t] of slot_state_t;
  memory: array [core_t] of array [addr_t] of array [row_t] of writer_t;
  memory_last: array [core_t] of array [addr_t] of writer_t;
  total: total_t;

  read_busy: boolean;
  read_core: core_t;
  bank_busy: boolean;
  bank_core: core_t;
  bank_age: age_t;

  l2_count: l2_count_t;
  l2_queue: array [l2_position_t] of request_t;
  l2_response_valid: boolean;
  l2_response: request_t;

  tags: array [tag_t] of tag_entry_t;

  engine: array [engine_id_t] of engine_entry_t;
  engine_done_valid: boolean;
  engine_done_id: engine_id_t;

-- helpers

function instruction_id(c: core_t; k: index_t): writer_t;
begin
  return c * PER_CORE + k + 1;
end;

procedure clear_instr(var x: instr_t);
begin
  undefine x;
end;

procedure queue_push(var q: queue_t; x: instr_t);
begin
  assert q.count < QDEPTH "queue overflow";
  q.entry[q.count] := x;
  q.count := q.count + 1;
end;

procedure queue_pop(var q: queue_t);
begin
  assert q.count > 0 "queue underflow";
  for i: position_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function queue_full(q: queue_t): boolean;
begin
  return q.count = QDEPTH;
end;

-- reader claims held by queued and running instructions (not a hardware table)
function claims(s: slot_t): 0..CORES*PER_CORE;
var n: 0..CORES*PER_CORE;
begin
  n := 0;
  for c: core_t do
    for i: position_t do
      if i < cores[c].store_queue.count & cores[c].store_queue.entry[i].slot = s then
        n := n + 1;
      end;
      if i < cores[c].exec_queue.count & cores[c].exec_queue.entry[i].source = s then
        n := n + 1;
      end;
    end;
  end;
  for e: engine_id_t do
    if engine[e].valid & engine[e].source = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- every reader still holding slot s must want the data of writer w, or of
-- the chain's last writer v when w is an earlier operation of the chain
function readers_want(s: slot_t; w: writer_t; v: writer_t; skip_engine: boolean; skip: engine_id_t): boolean;
begin
  for c: core_t do
    for i: position_t do
      if i < cores[c].store_queue.count & cores[c].store_queue.entry[i].slot = s
         & cores[c].store_queue.entry[i].want != w & cores[c].store_queue.entry[i].want != v then
        return false;
      end;
      if i < cores[c].exec_queue.count & cores[c].exec_queue.entry[i].source = s
         & cores[c].exec_queue.entry[i].want != w & cores[c].exec_queue.entry[i].want != v then
        return false;
      end;
    end;
  end;
  for e: engine_id_t do
    if engine[e].valid & engine[e].source = s & !(skip_engine & e = skip)
       & engine[e].want != w & engine[e].want != v then
      return false;
    end;
  end;
  return true;
end;

-- v is w or a later instruction of w's core
function same_or_later(v: writer_t; w: writer_t): boolean;
begin
  return v = w | (w > 0 & v > w & (v - 1) / PER_CORE = (w - 1) / PER_CORE);
end;

-- engine operations writing slot s, queued or with the engine (not a hardware table)
function writes(s: slot_t): 0..CORES*PER_CORE;
var n: 0..CORES*PER_CORE;
begin
  n := 0;
  for c: core_t do
    for i: position_t do
      if i < cores[c].exec_queue.count & cores[c].exec_queue.entry[i].slot = s then
        n := n + 1;
      end;
    end;
  end;
  for e: engine_id_t do
    if engine[e].valid & engine[e].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function writes_of_core(s: slot_t; c: core_t): boolean;
begin
  for d: core_t do
    for i: position_t do
      if d != c & i < cores[d].exec_queue.count & cores[d].exec_queue.entry[i].slot = s then
        return false;
      end;
    end;
  end;
  for e: engine_id_t do
    if engine[e].valid & engine[e].slot = s & engine[e].core != c then
      return false;
    end;
  end;
  return true;
end;

-- an operation with an id still writes slot s
function dst_held(s: slot_t): boolean;
begin
  return exists e: engine_id_t do engine[e].valid & engine[e].slot = s endexists;
end;

function store_older_overlap(c: core_t; load: instr_t): boolean;
begin
  for i: position_t do
    if i < cores[c].store_queue.count
       & cores[c].store_queue.entry[i].index < load.index
       & cores[c].store_queue.entry[i].addr = load.addr then
      return true;
    end;
  end;
  return false;
end;

function load_older(c: core_t; store: instr_t): boolean;
begin
  for i: position_t do
    if i < cores[c].load_queue.count & cores[c].load_queue.entry[i].index < store.index then
      return true;
    end;
  end;
  return false;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !tags[t].valid endexists;
end;

function free_engine_exists(): boolean;
begin
  return exists e: engine_id_t do !engine[e].valid endexists;
end;

-- an OP of core c that does not read its dst follows older OPs of c on it
function chain_joins(c: core_t; x: instr_t): boolean;
begin
  return x.source != x.slot & slots[x.slot].tops > 0 & slots[x.slot].chain_core = c
         & slots[x.slot].readers = 0;
end;

-- dispatch check on the table state at the start of the cycle
function can_dispatch(c: core_t): boolean;
var x: instr_t;
begin
  if !cores[c].head_valid then
    return false;
  end;
  x := cores[c].head;
  switch x.kind
  case LOAD:
    return !slots[x.slot].writer & slots[x.slot].readers = 0
           & !queue_full(cores[c].load_queue);
  case STORE:
    return slots[x.slot].readers < READER_MAX & !queue_full(cores[c].store_queue);
  case OP:
    return (!slots[x.slot].writer & slots[x.slot].readers = 0 | chain_joins(c, x))
           & slots[x.source].readers < READER_MAX
           & !queue_full(cores[c].exec_queue);
  case SYNC:
    return cores[c].pending = 0;
  end;
  return false;
end;

function load_eligible(c: core_t): boolean;
begin
  return cores[c].load_queue.count > 0
         & !store_older_overlap(c, cores[c].load_queue.entry[0]);
end;

function store_eligible(c: core_t): boolean;
begin
  return cores[c].store_queue.count > 0
         & !slots[cores[c].store_queue.entry[0].slot].writer
         & !load_older(c, cores[c].store_queue.entry[0]);
end;

function exec_eligible(c: core_t): boolean;
var x: instr_t;
begin
  if cores[c].exec_queue.count = 0 | !free_engine_exists() then
    return false;
  end;
  x := cores[c].exec_queue.entry[0];
  return (x.source = x.slot | !slots[x.source].writer) & !dst_held(x.slot);
end;

-- bank cycles and aging
-- A fill takes the access side's bank cycle, so a store row can only be read
-- in a cycle without one. A store whose rows have lost AGE_LIMIT bank cycles
-- to fills holds back new read requests until its last row is read.
function fill_now(): boolean;
begin
  return l2_response_valid & !l2_response.write;
end;

function reads_held(): boolean;
begin
  return bank_busy & bank_age >= AGE_LIMIT;
end;

-- a write acknowledgement in this cycle frees its tag for this cycle's row
function write_tag_ready(): boolean;
begin
  return free_tag_exists() | (l2_response_valid & l2_response.write);
end;

-- Other cores stream row-major reads into slots outside the model while a
-- store is in the bank walker. A stream read is only picked when it is sent.
function stream_ready(): boolean;
begin
  return bank_busy & !read_busy & l2_count < L2_DEPTH & !reads_held()
         & (fill_now() | !write_tag_ready());
end;

function store_complete(c: core_t; k: index_t): boolean;
begin
  for i: position_t do
    if i < cores[c].store_queue.count & cores[c].store_queue.entry[i].index = k then
      return false;
    end;
  end;
  return !exists t: tag_t do tags[t].valid & tags[t].core = c & tags[t].index = k endexists;
end;

function quiet(): boolean;
begin
  return !read_busy & !bank_busy & l2_count = 0 & !l2_response_valid & !engine_done_valid
         & forall c: core_t do
             !cores[c].head_valid & cores[c].load_queue.count = 0
             & cores[c].store_queue.count = 0 & cores[c].exec_queue.count = 0
           endforall
         & forall e: engine_id_t do !engine[e].valid endforall;
end;

procedure reset_state();
begin
  undefine cores;
  for c: core_t do
    cores[c].sent := 0;
    cores[c].head_valid := false;
    cores[c].load_queue.count := 0;
    cores[c].store_queue.count := 0;
    cores[c].exec_queue.count := 0;
    cores[c].pending := 0;
    for k: index_t do
      cores[c].done[k] := false;
    end;
    for a: addr_t do
      memory_last[c][a] := 0;
      for r: row_t do
        memory[c][a][r] := 0;
      end;
    end;
  end;
  for s: slot_t do
    slots[s].writer := false;
    slots[s].readers := 0;
    slots[s].tops := 0;
    undefine slots[s].chain_core;
    slots[s].last := 0;
    for r: row_t do
      slots[s].valid[r] := true;
      slots[s].data[r] := 0;
    end;
  end;
  total := 0;
  read_busy := false;
  undefine read_core;
  bank_busy := false;
  undefine bank_core;
  undefine bank_age;
  l2_count := 0;
  undefine l2_queue;
  l2_response_valid := false;
  undefine l2_response;
  for t: tag_t do
    tags[t].valid := false;
    undefine tags[t].core;
    undefine tags[t].index;
    undefine tags[t].row;
  end;
  for e: engine_id_t do
    engine[e].valid := false;
    undefine engine[e].core;
    undefine engine[e].index;
    undefine engine[e].slot;
    undefine engine[e].source;
    undefine engine[e].want;
    undefine engine[e].prior;
  end;
  engine_done_valid := false;
  undefine engine_done_id;
end;

startstate "reset"
  reset_state();
end;

-- cores

ruleset c: core_t; s: slot_t; a: addr_t do
  rule "core sends TLOAD"
    !cores[c].head_valid & cores[c].sent < PER_CORE & total < TOTAL
  ==>
  begin
    clear_instr(cores[c].head);
    cores[c].head.kind := LOAD;
    cores[c].head.index := cores[c].sent;
    cores[c].head.slot := s;
    cores[c].head.addr := a;
    cores[c].head_valid := true;
    cores[c].sent := cores[c].sent + 1;
    total := total + 1;
  end;

  rule "core sends TSTORE"
    !cores[c].head_valid & cores[c].sent < PER_CORE & total < TOTAL
  ==>
  begin
    clear_instr(cores[c].head);
    cores[c].head.kind := STORE;
    cores[c].head.index := cores[c].sent;
    cores[c].head.slot := s;
    cores[c].head.addr := a;
    cores[c].head_valid := true;
    cores[c].sent := cores[c].sent + 1;
    total := total + 1;
  end;
end;

ruleset c: core_t; d: slot_t; s: slot_t do
  rule "core sends engine operation"
    !cores[c].head_valid & cores[c].sent < PER_CORE & total < TOTAL
  ==>
  begin
    clear_instr(cores[c].head);
    cores[c].head.kind := OP;
    cores[c].head.index := cores[c].sent;
    cores[c].head.slot := d;
    cores[c].head.source := s;
    cores[c].head_valid := true;
    cores[c].sent := cores[c].sent + 1;
    total := total + 1;
  end;
end;

ruleset c: core_t do
  rule "core sends TSYNC"
    !cores[c].head_valid & cores[c].sent < PER_CORE & total < TOTAL
  ==>
  begin
    clear_instr(cores[c].head);
    cores[c].head.kind := SYNC;
    cores[c].head.index := cores[c].sent;
    cores[c].head_valid := true;
    cores[c].sent := cores[c].sent + 1;
    total := total + 1;
  end;
end;

-- L2: any order between lines, issue order within a line

ruleset i: l2_position_t do
  rule "L2 answers"
    i < l2_count & !l2_response_valid
    & !exists j: l2_position_t do
         j < i & !l2_queue[i].stream & !l2_queue[j].stream
         & l2_queue[j].core = l2_queue[i].core
         & l2_queue[j].addr = l2_queue[i].addr & l2_queue[j].row = l2_queue[i].row
       endexists
  ==>
  var x: request_t;
  begin
    x := l2_queue[i];
    if x.write then
      memory[x.core][x.addr][x.row] := x.data;
    elsif !x.stream then
      x.data := memory[x.core][x.addr][x.row];
    end;
    l2_response := x;
    l2_response_valid := true;
    for j: l2_position_t do
      if j >= i & j + 1 < l2_count then
        l2_queue[j] := l2_queue[j + 1];
      end;
    end;
    l2_count := l2_count - 1;
    undefine l2_queue[l2_count];
  end;
end;

-- engine: operations finish in any order

ruleset e: engine_id_t do
  rule "engine done"
    engine[e].valid & !engine_done_valid
  ==>
  begin
    engine_done_valid := true;
    engine_done_id := e;
  end;
end;

-- one clock cycle: every decision reads the state at the start of the cycle,
-- and the scoreboard takes all of its updates at the end

ruleset pick: 0..CORES; read_pick: 0..CORES+1; bank_pick: 0..CORES; exec_pick: 0..CORES do
  rule "clock"
    (read_busy -> read_pick = CORES + 1)
    & (bank_busy -> bank_pick = CORES)
    & (read_pick = CORES -> stream_ready())
    & (pick < CORES -> can_dispatch(pick))
    & (exec_pick < CORES -> exec_eligible(exec_pick))
    & (!read_busy & read_pick < CORES -> load_eligible(read_pick))
    & (!bank_busy & bank_pick < CORES -> store_eligible(bank_pick))
    & (pick = CORES ->
         !exists c: core_t do can_dispatch(c) endexists)
    & (exec_pick = CORES -> !exists c: core_t do exec_eligible(c) endexists)
    & (!read_busy & read_pick >= CORES ->
         !exists c: core_t do load_eligible(c) endexists)
    & (!bank_busy & bank_pick = CORES ->
         !exists c: core_t do store_eligible(c) endexists)
    & !quiet()
  ==>
  var
    add: array [slot_t] of 0..1;
    release: array [slot_t] of 0..2;
    join: array [slot_t] of 0..1;
    finish: array [slot_t] of 0..1;
    x: instr_t;
    c: core_t;
    r: row_t;
    t: tag_t;
    e: engine_id_t;
    q: request_t;
    w: writer_t;
    issue: boolean;
    fill: boolean;
    held: boolean;
    write_sent: boolean;
    clear_writer: array [slot_t] of boolean;
    set_writer: array [slot_t] of boolean;
  begin
    for s: slot_t do
      add[s] := 0;
      release[s] := 0;
      join[s] := 0;
      finish[s] := 0;
      clear_writer[s] := false;
      set_writer[s] := false;
    end;
    fill := fill_now();
    held := reads_held();
    write_sent := false;

    -- L2 response
    if l2_response_valid then
      q := l2_response;
      l2_response_valid := false;
      undefine l2_response;
      if q.stream then
        -- a fill outside the model, which only takes the bank cycle
      elsif !q.write then
        if !slots[q.slot].writer | slots[q.slot].valid[q.row] then
          error "fill without a pending load row";
        end;
        w := instruction_id(q.core, q.index);
        assert slots[q.slot].last = w "fill from a load that is not the slot writer";
        assert readers_want(q.slot, w, w, false, 0) "fill overwrites rows a reader still needs";
        assert q.data = q.want "load data is not the last older store of its core";
        slots[q.slot].valid[q.row] := true;
        slots[q.slot].data[q.row] := w;
        if forall k: row_t do slots[q.slot].valid[k] endforall then
          clear_writer[q.slot] := true;
          cores[q.core].pending := cores[q.core].pending - 1;
          cores[q.core].done[q.index] := true;
        end;
      else
        t := q.tag;
        if !tags[t].valid then
          error "write acknowledgement for a free tag";
        end;
        c := tags[t].core;
        tags[t].valid := false;
        undefine tags[t].core;
        undefine tags[t].row;
        cores[c].pending := cores[c].pending - 1;
        if store_complete(c, tags[t].index) then
          cores[c].done[tags[t].index] := true;
        end;
        undefine tags[t].index;
      end;
    end;

    -- engine completion
    -- The writer bit of a chain's dst clears with the last operation's completion.
    if engine_done_valid then
      e := engine_done_id;
      engine_done_valid := false;
      undefine engine_done_id;
      if !engine[e].valid then
        error "engine done for a free id";
      end;
      w := instruction_id(engine[e].core, engine[e].index);
      assert same_or_later(slots[engine[e].slot].last, w) "engine writes a slot it does not own";
      assert readers_want(engine[e].slot, w, slots[engine[e].slot].last, true, e)
        "engine write overwrites rows a reader still needs";
      for k: row_t do
        slots[engine[e].slot].data[k] := w;
      end;
      finish[engine[e].slot] := 1;
      if slots[engine[e].slot].tops = 1 then
        clear_writer[engine[e].slot] := true;
      end;
      release[engine[e].source] := release[engine[e].source] + 1;
      cores[engine[e].core].pending := cores[engine[e].core].pending - 1;
      cores[engine[e].core].done[engine[e].index] := true;
      engine[e].valid := false;
      undefine engine[e].core;
      undefine engine[e].index;
      undefine engine[e].slot;
      undefine engine[e].source;
      undefine engine[e].want;
      undefine engine[e].prior;
    end;

    -- bank walker
    -- A row counts as waiting when there is a credit and a tag, and a fill
    -- takes the bank cycle or the read walker keeps the last credit, as it
    -- does while it has a read to send and no aged store holds the reads.
    if !bank_busy & bank_pick < CORES then
      bank_busy := true;
      bank_core := bank_pick;
      bank_age := 0;
    end;
    if bank_busy then
      c := bank_core;
      x := cores[c].store_queue.entry[0];
      if l2_count < L2_DEPTH & free_tag_exists() then
        if fill | (l2_count + 1 = L2_DEPTH & (read_busy | read_pick = CORES) & !held) then
          bank_age := bank_age + 1;
        else
          r := x.rows;
          assert slots[x.slot].valid[r] "store reads a row that is not valid";
          assert slots[x.slot].data[r] = x.want "store reads data of the wrong writer";
          issue := false;
          for k: tag_t do
            if !issue & !tags[k].valid then
              t := k;
              issue := true;
            end;
          end;
          tags[t].valid := true;
          tags[t].core := c;
          tags[t].index := x.index;
          tags[t].row := r;
          undefine q;
          q.write := true;
          q.stream := false;
          q.core := c;
          q.index := x.index;
          q.addr := x.addr;
          q.row := r;
          q.tag := t;
          q.data := instruction_id(c, x.index);
          l2_queue[l2_count] := q;
          l2_count := l2_count + 1;
          write_sent := true;
          cores[c].pending := cores[c].pending + 1;
          if r + 1 = ROWS then
            release[x.slot] := release[x.slot] + 1;
            queue_pop(cores[c].store_queue);
            cores[c].pending := cores[c].pending - 1;
            bank_busy := false;
            undefine bank_core;
            undefine bank_age;
          else
            cores[c].store_queue.entry[0].rows := r + 1;
          end;
        end;
      end;
    end;

    -- read walker
    -- A write takes the request port first, and a held read waits.
    if read_pick = CORES then
      assert l2_count < L2_DEPTH & !held & !write_sent "stream read picked but not sent";
      undefine q;
      q.write := false;
      q.stream := true;
      l2_queue[l2_count] := q;
      l2_count := l2_count + 1;
    end;
    if !read_busy & read_pick < CORES then
      read_busy := true;
      read_core := read_pick;
    end;
    if read_busy & l2_count < L2_DEPTH & !held & !write_sent then
      c := read_core;
      x := cores[c].load_queue.entry[0];
      r := x.rows;
      assert !exists j: l2_position_t do
                j < l2_count & !l2_queue[j].write & !l2_queue[j].stream
                & l2_queue[j].slot = x.slot & l2_queue[j].row = r
              endexists "read id in use";
      undefine q;
      q.write := false;
      q.stream := false;
      q.core := c;
      q.index := x.index;
      q.addr := x.addr;
      q.row := r;
      q.slot := x.slot;
      q.want := x.want;
      l2_queue[l2_count] := q;
      l2_count := l2_count + 1;
      if r + 1 = ROWS then
        queue_pop(cores[c].load_queue);
        read_busy := false;
        undefine read_core;
      else
        cores[c].load_queue.entry[0].rows := r + 1;
      end;
    end;

    -- execute issue
    if exec_pick < CORES then
      c := exec_pick;
      x := cores[c].exec_queue.entry[0];
      for k: row_t do
        assert slots[x.source].valid[k] "engine reads a row that is not valid";
        assert slots[x.source].data[k] = x.want "engine reads data of the wrong writer";
      end;
      issue := false;
      for k: engine_id_t do
        if !issue & !engine[k].valid then
          e := k;
          issue := true;
        end;
      end;
      engine[e].valid := true;
      engine[e].core := c;
      engine[e].index := x.index;
      engine[e].slot := x.slot;
      engine[e].source := x.source;
      engine[e].want := x.want;
      engine[e].prior := x.prior;
      queue_pop(cores[c].exec_queue);
    end;

    -- dispatch
    if pick < CORES then
      c := pick;
      x := cores[c].head;
      w := instruction_id(c, x.index);
      x.rows := 0;
      switch x.kind
      case LOAD:
        x.want := memory_last[c][x.addr];
        set_writer[x.slot] := true;
        slots[x.slot].last := w;
        for k: row_t do
          slots[x.slot].valid[k] := false;
        end;
        queue_push(cores[c].load_queue, x);
        cores[c].pending := cores[c].pending + 1;
      case STORE:
        x.want := slots[x.slot].last;
        add[x.slot] := 1;
        memory_last[c][x.addr] := w;
        queue_push(cores[c].store_queue, x);
        cores[c].pending := cores[c].pending + 1;
      case OP:
        x.want := slots[x.source].last;
        x.prior := slots[x.slot].last;
        add[x.source] := 1;
        set_writer[x.slot] := true;
        join[x.slot] := 1;
        slots[x.slot].chain_core := c;
        slots[x.slot].last := w;
        queue_push(cores[c].exec_queue, x);
        cores[c].pending := cores[c].pending + 1;
      case SYNC:
        assert forall k: index_t do k < x.index -> cores[c].done[k] endforall
          "TSYNC completes before an older instruction of its core";
        cores[c].done[x.index] := true;
      end;
      cores[c].head_valid := false;
      clear_instr(cores[c].head);
    end;

    -- scoreboard update
    for s: slot_t do
      slots[s].readers := (slots[s].readers + add[s] + 2 * (READER_MAX + 1) - release[s]) % (READER_MAX + 1);
      slots[s].tops := slots[s].tops + join[s] - finish[s];
      if slots[s].tops = 0 then
        undefine slots[s].chain_core;
      end;
      if set_writer[s] then
        slots[s].writer := true;
      elsif clear_writer[s] then
        slots[s].writer := false;
      end;
    end;
  end;
end;

rule "program finished, start again"
  quiet() & total = TOTAL
==>
begin
  reset_state();
end;

-- properties

invariant "reader count equals the readers holding the slot"
  forall s: slot_t do slots[s].readers = claims(s) endforall;

invariant "writer count equals the operations writing the slot, all of one core"
  forall s: slot_t do
    slots[s].tops = writes(s)
    & (slots[s].tops > 0 -> slots[s].writer & writes_of_core(s, slots[s].chain_core))
  endforall;

invariant "an operation reaches the engine only after the older writers of its dst are done"
  forall e: engine_id_t do
    engine[e].valid ->
      forall k: row_t do slots[engine[e].slot].data[k] = engine[e].prior endforall
  endforall;

invariant "the engine reads source rows of the producer it wants"
  forall e: engine_id_t do
    engine[e].valid ->
      forall k: row_t do
        slots[engine[e].source].valid[k] & slots[engine[e].source].data[k] = engine[e].want
      endforall
  endforall;

invariant "a store waits at most AGE_BOUND cycles"
  bank_busy -> bank_age <= AGE_BOUND;

invariant "TSYNC counter covers every incomplete instruction"
  forall c: core_t do
    cores[c].pending = 0 ->
      forall k: index_t do (k < cores[c].sent & !(cores[c].head_valid & cores[c].head.index = k))
                           -> cores[c].done[k] endforall
  endforall;

liveness "every instruction completes"
  forall c: core_t do
    forall k: index_t do k < cores[c].sent -> cores[c].done[k] endforall
  endforall;
