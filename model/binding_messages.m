-- SIZES
const
  KEYS: 3;
  BUCKETS: 2;
  SLOTS: 1;
  STASH_DEPTH: 3;
  KICK_LIMIT: 1;
  ADDRS: 2;
  REQUESTS: 4;                -- learns and removes sent by the frame path

-- RULE CHOICES
-- Each flag is true for the rule as fixed and false for the rule as first
-- written, which reproduces the finding of the same name.
  RECHECK_STASH: true;        -- a learn matches the stash again on its read data
  UPDATE_WINS: true;          -- an update during an entry's table write keeps it pending
  SWEEP_CLEARS_COPY: true;    -- aging a stash entry out also invalidates its table copy
  CLEAR_WITH_WRITE: true;     -- a remove clears its stash entry when its write is done
  VICTIM_RESERVE: true;       -- a new key takes an entry only with two free

type
  key_t: 0..KEYS-1;
  bucket_t: 0..BUCKETS-1;
  way_t: 0..1;
  slot_t: 0..SLOTS-1;
  addr_t: scalarset(ADDRS);
  entry_t: scalarset(STASH_DEPTH);
  kicks_t: 0..KICK_LIMIT;
  count_t: 0..STASH_DEPTH;

  binding_t: record
    valid: boolean;
    key: key_t;
    addr: addr_t;
    expired: boolean;
  end;

  entry_state_t: enum { FREE, PENDING, PARKED, RETIRING };

  stash_entry_t: record
    state: entry_state_t;
    key: key_t;
    addr: addr_t;
    expired: boolean;
    kicks: kicks_t;
    from_way: way_t;            -- undefined for a learned entry
    wake: boolean;              -- parked, and the sweep has evicted since
    updated: boolean;           -- learned over while its table write was in flight
  end;

  pair_t: array [way_t] of array [slot_t] of binding_t;
  enable_t: array [way_t] of array [slot_t] of boolean;

  op_t: enum { LEARN, REMOVE };
  owner_t: enum { NOBODY, LEARNER, INSERTER, SWEEP };
  message_t: enum { NONE, READ, WRITE, READ_DATA, WRITE_DONE };

  table_request_t: record
    kind: message_t;
    owner: owner_t;
    bucket: array [way_t] of bucket_t;
    enable: enable_t;
    data: pair_t;
    clear_entry: entry_t;       -- stash entry cleared in the same cycle as the write
    clear_key: key_t;
  end;

  table_response_t: record
    kind: message_t;
    owner: owner_t;
    data: pair_t;
  end;

  learner_state_t: enum { L_IDLE, L_TABLE, L_READ, L_WRITE };
  inserter_state_t: enum { I_IDLE, I_READ, I_WRITE };
  sweep_state_t: enum { S_IDLE, S_READ, S_WRITE, S_STASH_READ, S_STASH_WRITE };

var
  table: array [way_t] of array [bucket_t] of array [slot_t] of binding_t;
  stash: array [entry_t] of stash_entry_t;
  token: owner_t;

  -- frame path and its channel to the learner
  fp_busy: boolean;
  fp_budget: 0..REQUESTS;
  fp_op: op_t;
  fp_key: key_t;
  fp_addr: addr_t;
  request: record
    valid: boolean;
    op: op_t;
    key: key_t;
    addr: addr_t;
  end;
  response: record
    valid: boolean;
    refused: boolean;
  end;

  -- table port
  table_request: table_request_t;
  table_response: table_response_t;

  -- learner
  learner: learner_state_t;
  learner_op: op_t;
  learner_key: key_t;
  learner_addr: addr_t;

  -- background insertion
  inserter: inserter_state_t;
  insert_entry: entry_t;
  insert_way: way_t;            -- way to kick from

  -- aging sweep
  sweep: sweep_state_t;
  sweep_bucket: bucket_t;
  sweep_entry: entry_t;
  sweep_evicted: boolean;
  sweep_stash: boolean;         -- the checked entry has expired
  sweep_key: key_t;

  -- reference: the latest resolved binding of each key
  ghost: array [key_t] of record
    valid: boolean;
    addr: addr_t;
    expired: boolean;
  end;
  unresolved: boolean;
  refused: boolean;
  kick_waited: boolean;

-- HASHES
function hash(w: way_t; k: key_t): bucket_t;
begin
  if w = 1 & k = 2 then return 1; endif;
  return 0;
end;

-- STASH FUNCTIONS
function in_stash(k: key_t): boolean;
begin
  for e: entry_t do
    if stash[e].state != FREE & stash[e].key = k then return true; endif;
  endfor;
  return false;
end;

function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if stash[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function all_parked(): boolean;
begin
  for e: entry_t do
    if stash[e].state != FREE & stash[e].state != PARKED then return false; endif;
  endfor;
  return true;
end;

procedure free_entry(e: entry_t);
begin
  stash[e].state := FREE;
  undefine stash[e].key;
  undefine stash[e].addr;
  undefine stash[e].expired;
  undefine stash[e].kicks;
  undefine stash[e].from_way;
  undefine stash[e].wake;
  undefine stash[e].updated;
end;

procedure clear_cell(var b: binding_t);
begin
  b.valid := false;
  undefine b.key;
  undefine b.addr;
  undefine b.expired;
end;

procedure clear_request();
begin
  table_request.kind := NONE;
  undefine table_request.owner;
  undefine table_request.bucket;
  undefine table_request.enable;
  undefine table_request.data;
  undefine table_request.clear_entry;
  undefine table_request.clear_key;
end;

procedure clear_response();
begin
  table_response.kind := NONE;
  undefine table_response.owner;
  undefine table_response.data;
end;

-- The table answers a read in the step that sends it. Only the holder of the
-- maintenance slot writes the table, so a later answer would carry the same data.
procedure send_read(who: owner_t; b0: bucket_t; b1: bucket_t);
begin
  assert table_request.kind = NONE "table request overrun";
  if table_response.kind != NONE then error "read before the last response was taken"; endif;
  table_response.kind := READ_DATA;
  table_response.owner := who;
  for s: slot_t do
    table_response.data[0][s] := table[0][b0][s];
    table_response.data[1][s] := table[1][b1][s];
  endfor;
end;

procedure open_write(who: owner_t; b0: bucket_t; b1: bucket_t);
begin
  assert table_request.kind = NONE "table request overrun";
  table_request.kind := WRITE;
  table_request.owner := who;
  table_request.bucket[0] := b0;
  table_request.bucket[1] := b1;
  for w: way_t do
    for s: slot_t do
      table_request.enable[w][s] := false;
      clear_cell(table_request.data[w][s]);
    endfor;
  endfor;
end;

procedure release_token();
begin
  token := NOBODY;
end;

-- RESOLUTION
procedure resolve(refused: boolean);
begin
  assert !response.valid "response overrun";
  response.valid := true;
  response.refused := refused;

  if learner_op = LEARN & !refused then
    ghost[learner_key].valid := true;
    ghost[learner_key].addr := learner_addr;
    ghost[learner_key].expired := false;
  endif;
  if learner_op = REMOVE & ghost[learner_key].valid then
    if ghost[learner_key].addr = learner_addr then
      ghost[learner_key].valid := false;
      undefine ghost[learner_key].addr;
      undefine ghost[learner_key].expired;
    endif;
  endif;
  unresolved := false;

  learner := L_IDLE;
  undefine learner_op;
  undefine learner_key;
  undefine learner_addr;
end;

-- LEARN OF A KEY IN THE STASH
function learn_in_stash(): boolean;
begin
  for e: entry_t do
    if stash[e].state != FREE & stash[e].key = learner_key then
      stash[e].addr := learner_addr;
      stash[e].expired := false;
      if stash[e].state = RETIRING then
        stash[e].state := PENDING;
        stash[e].kicks := 0;
      endif;
      if inserter = I_WRITE & insert_entry = e then
        stash[e].updated := true;
      endif;
      resolve(false);
      return true;
    endif;
  endfor;
  return false;
end;

procedure wake_parked();
begin
  for e: entry_t do
    if stash[e].state = PARKED then stash[e].wake := true; endif;
  endfor;
end;

startstate
begin
  for w: way_t do
    for b: bucket_t do
      for s: slot_t do
        clear_cell(table[w][b][s]);
      endfor;
    endfor;
  endfor;
  for e: entry_t do
    free_entry(e);
  endfor;
  token := NOBODY;

  fp_busy := false;
  fp_budget := REQUESTS;
  undefine fp_op;
  undefine fp_key;
  undefine fp_addr;
  request.valid := false;
  undefine request.op;
  undefine request.key;
  undefine request.addr;
  response.valid := false;
  undefine response.refused;

  clear_request();
  clear_response();

  learner := L_IDLE;
  undefine learner_op;
  undefine learner_key;
  undefine learner_addr;
  inserter := I_IDLE;
  undefine insert_entry;
  undefine insert_way;
  sweep := S_IDLE;
  undefine sweep_bucket;
  undefine sweep_entry;
  sweep_evicted := false;
  sweep_stash := false;

  for k: key_t do
    ghost[k].valid := false;
    undefine ghost[k].addr;
    undefine ghost[k].expired;
  endfor;
  unresolved := false;
  refused := false;
  kick_waited := false;
end;

-- FRAME PATH
ruleset k: key_t; a: addr_t; op: op_t do
  rule "frame path sends request"
    !fp_busy & fp_budget > 0
  ==>
    fp_budget := fp_budget - 1;
    fp_busy := true;
    fp_op := op;
    fp_key := k;
    fp_addr := a;
    unresolved := true;
    assert !request.valid "request overrun";
    request.valid := true;
    request.op := op;
    request.key := k;
    request.addr := a;
  endrule;
endruleset;

rule "frame path takes response"
  response.valid
==>
  if !fp_busy then error "response with no request outstanding"; endif;
  if response.refused then
    assert fp_op = LEARN & !in_stash(fp_key) "refusal of a remove or a renewal";
  endif;
  fp_busy := false;
  undefine fp_op;
  undefine fp_key;
  undefine fp_addr;
  response.valid := false;
  undefine response.refused;
endrule;

-- LEARNER
rule "learner takes request"
  request.valid
==>
  if learner != L_IDLE then error "request while the learner is busy"; endif;
  learner_op := request.op;
  learner_key := request.key;
  learner_addr := request.addr;
  request.valid := false;
  undefine request.op;
  undefine request.key;
  undefine request.addr;

  learner := L_TABLE;
  if learner_op = LEARN then
    if learn_in_stash() then return; endif;
  endif;
endrule;

rule "learner reads buckets"
  learner = L_TABLE & token = NOBODY
==>
  token := LEARNER;
  send_read(LEARNER, hash(0, learner_key), hash(1, learner_key));
  learner := L_READ;
endrule;

procedure learner_write(w: way_t; s: slot_t);
begin
  open_write(LEARNER, hash(0, learner_key), hash(1, learner_key));
  table_request.enable[w][s] := true;
  table_request.data[w][s].valid := true;
  table_request.data[w][s].key := learner_key;
  table_request.data[w][s].addr := learner_addr;
  table_request.data[w][s].expired := false;
  learner := L_WRITE;
end;

procedure learner_learn(data: pair_t);
var found: boolean;
begin
  -- bound in the table
  for w: way_t do
    for s: slot_t do
      if learner = L_READ & data[w][s].valid then
        if data[w][s].key = learner_key then learner_write(w, s); endif;
      endif;
    endfor;
  endfor;
  if learner != L_READ then return; endif;

  -- free or expired slot, way 0 first
  for w: way_t do
    for s: slot_t do
      if learner = L_READ then
        if !data[w][s].valid then
          learner_write(w, s);
        elsif data[w][s].expired then
          learner_write(w, s);
        endif;
      endif;
    endfor;
  endfor;
  if learner != L_READ then return; endif;

  -- new entry in the stash
  if free_entries() >= (VICTIM_RESERVE ? 2 : 1) then
    found := false;
    for e: entry_t do
      if !found & stash[e].state = FREE then
        found := true;
        stash[e].state := PENDING;
        stash[e].key := learner_key;
        stash[e].addr := learner_addr;
        stash[e].expired := false;
        stash[e].kicks := 0;
        stash[e].wake := false;
        stash[e].updated := false;
      endif;
    endfor;
    release_token();
    resolve(false);
    return;
  endif;

  if all_parked() then
    release_token();
    refused := true;
    resolve(true);
    return;
  endif;

  -- wait for the stash to drain and read again
  release_token();
  learner := L_TABLE;
end;

procedure learner_remove(data: pair_t);
var hit: boolean;
begin
  open_write(LEARNER, hash(0, learner_key), hash(1, learner_key));
  hit := false;
  for e: entry_t do
    if stash[e].state != FREE & stash[e].key = learner_key then
      if stash[e].addr = learner_addr then
        cover "remove clears stash entry" true;
        if CLEAR_WITH_WRITE then
          table_request.clear_entry := e;
          table_request.clear_key := learner_key;
        else
          free_entry(e);
        endif;
        hit := true;
      endif;
    endif;
  endfor;

  for w: way_t do
    for s: slot_t do
      if data[w][s].valid then
        if data[w][s].key = learner_key & (hit | data[w][s].addr = learner_addr) then
          table_request.enable[w][s] := true;
        endif;
      endif;
    endfor;
  endfor;
  learner := L_WRITE;
end;

rule "learner takes table response"
  table_response.kind != NONE & table_response.owner = LEARNER
==>
var kind: message_t; data: pair_t;
begin
  kind := table_response.kind;
  data := table_response.data;
  clear_response();
  switch learner
  case L_READ:
    if kind != READ_DATA then error "learner expected read data"; endif;
    if RECHECK_STASH & learner_op = LEARN then
      if learn_in_stash() then
        release_token();
        return;
      endif;
    endif;
    if learner_op = LEARN then
      learner_learn(data);
    else
      learner_remove(data);
    endif;
  case L_WRITE:
    if kind != WRITE_DONE then error "learner expected write done"; endif;
    release_token();
    resolve(false);
  else
    error "table response to an idle learner";
  endswitch;
endrule;

-- BACKGROUND INSERTION
ruleset e: entry_t; w: way_t do
  rule "inserter reads buckets"
    token = NOBODY & inserter = I_IDLE &
    (stash[e].state = PENDING | (stash[e].state = PARKED & stash[e].wake)) &
    (isundefined(stash[e].from_way) | stash[e].from_way != w)
  ==>
    token := INSERTER;
    insert_entry := e;
    insert_way := w;
    if stash[e].state = PARKED then stash[e].wake := false; endif;
    send_read(INSERTER, hash(0, stash[e].key), hash(1, stash[e].key));
    inserter := I_READ;
  endrule;
endruleset;

procedure insert_write(w: way_t; s: slot_t);
var e: entry_t;
begin
  e := insert_entry;
  open_write(INSERTER, hash(0, stash[e].key), hash(1, stash[e].key));
  table_request.enable[w][s] := true;
  table_request.data[w][s].valid := true;
  table_request.data[w][s].key := stash[e].key;
  table_request.data[w][s].addr := stash[e].addr;
  table_request.data[w][s].expired := stash[e].expired;
  stash[e].updated := false;
  inserter := I_WRITE;
end;

procedure insert_done();
begin
  token := NOBODY;
  inserter := I_IDLE;
  undefine insert_entry;
  undefine insert_way;
end;

procedure insert_read_data(data: pair_t);
var e: entry_t; victim: binding_t; placed: boolean; vs: slot_t;
begin
  e := insert_entry;
  assert stash[e].state = PENDING | stash[e].state = PARKED "entry changed under its insertion";

  -- bound in the table
  for w: way_t do
    for s: slot_t do
      if inserter = I_READ & data[w][s].valid then
        if data[w][s].key = stash[e].key then insert_write(w, s); endif;
      endif;
    endfor;
  endfor;
  if inserter != I_READ then return; endif;

  -- free or expired slot
  for w: way_t do
    for s: slot_t do
      if inserter = I_READ then
        if !data[w][s].valid then
          insert_write(w, s);
        elsif data[w][s].expired then
          insert_write(w, s);
        endif;
      endif;
    endfor;
  endfor;
  if inserter != I_READ then return; endif;

  if stash[e].state = PARKED then
    insert_done();
    return;
  endif;

  if stash[e].kicks = KICK_LIMIT then
    cover "entry parks" true;
    stash[e].state := PARKED;
    stash[e].wake := false;
    insert_done();
    return;
  endif;

  -- kick: the victim enters the stash before the write over it
  vs := 0;
  victim := data[insert_way][vs];
  placed := false;
  for f: entry_t do
    if stash[f].state != FREE & stash[f].key = victim.key then
      cover "victim dropped" true;
      placed := true;
      if stash[f].state = RETIRING then
        stash[f].state := PENDING;
        stash[f].kicks := 0;
      endif;
    endif;
  endfor;
  -- A retiring entry is released three cycles after its write, so the kick waits for it.
  if !placed & free_entries() = 0 then
    if !exists f: entry_t do stash[f].state = RETIRING endexists then
      error "kick found no free stash entry for its victim";
    endif;
    kick_waited := true;
    insert_done();
    return;
  endif;
  for f: entry_t do
    if !placed & stash[f].state = FREE then
      placed := true;
      stash[f].state := PENDING;
      stash[f].key := victim.key;
      stash[f].addr := victim.addr;
      stash[f].expired := victim.expired;
      stash[f].kicks := stash[e].kicks + 1;
      stash[f].from_way := insert_way;
      stash[f].wake := false;
      stash[f].updated := false;
    endif;
  endfor;
  cover "kick" true;
  insert_write(insert_way, vs);
end;

rule "inserter takes table response"
  table_response.kind != NONE & table_response.owner = INSERTER
==>
var kind: message_t; data: pair_t;
begin
  kind := table_response.kind;
  data := table_response.data;
  clear_response();
  switch inserter
  case I_READ:
    if kind != READ_DATA then error "inserter expected read data"; endif;
    insert_read_data(data);
  case I_WRITE:
    if kind != WRITE_DONE then error "inserter expected write done"; endif;
    if UPDATE_WINS & stash[insert_entry].updated then
      cover "update during write" true;
      stash[insert_entry].updated := false;
    else
      stash[insert_entry].state := RETIRING;
      stash[insert_entry].wake := false;
      undefine stash[insert_entry].from_way;
      undefine stash[insert_entry].kicks;
    endif;
    insert_done();
  else
    error "table response to an idle inserter";
  endswitch;
endrule;

ruleset e: entry_t do
  rule "retiring entry freed"
    stash[e].state = RETIRING & !(inserter = I_WRITE & insert_entry = e)
  ==>
    free_entry(e);
  endrule;
endruleset;

-- AGING SWEEP
ruleset b: bucket_t; e: entry_t do
  rule "sweep reads address"
    token = NOBODY & sweep = S_IDLE &
    (stash[e].state != FREE & stash[e].expired |
     exists w: way_t do exists s: slot_t do
       table[w][b][s].valid & table[w][b][s].expired
     endexists endexists)
  ==>
    token := SWEEP;
    sweep_bucket := b;
    sweep_entry := e;
    send_read(SWEEP, b, b);
    sweep := S_READ;
  endrule;
endruleset;

procedure sweep_done();
begin
  if sweep_evicted then wake_parked(); endif;
  sweep_evicted := false;
  sweep_stash := false;
  undefine sweep_key;
  token := NOBODY;
  sweep := S_IDLE;
  undefine sweep_bucket;
  undefine sweep_entry;
end;

procedure sweep_read_data(data: pair_t);
var e: entry_t;
begin
  open_write(SWEEP, sweep_bucket, sweep_bucket);
  for w: way_t do
    for s: slot_t do
      if data[w][s].valid then
        if data[w][s].expired then
          table_request.enable[w][s] := true;
          sweep_evicted := true;
        endif;
      endif;
    endfor;
  endfor;

  -- one stash entry per step
  e := sweep_entry;
  if stash[e].state != FREE then
    if stash[e].expired then
      if SWEEP_CLEARS_COPY then
        sweep_stash := true;
      else
        free_entry(e);
        sweep_evicted := true;
      endif;
    endif;
  endif;
  sweep := S_WRITE;
end;

-- An expired stash entry is cleared in the write that invalidates its own
-- table copy, because that copy may hold an older address of the key.
procedure sweep_stash_data(data: pair_t);
var k: key_t;
begin
  k := sweep_key;
  open_write(SWEEP, hash(0, k), hash(1, k));
  for w: way_t do
    for s: slot_t do
      if data[w][s].valid then
        if data[w][s].key = k then table_request.enable[w][s] := true; endif;
      endif;
    endfor;
  endfor;
  table_request.clear_entry := sweep_entry;
  table_request.clear_key := k;
  sweep := S_STASH_WRITE;
end;

rule "sweep takes table response"
  table_response.kind != NONE & table_response.owner = SWEEP
==>
var kind: message_t; data: pair_t; k: key_t;
begin
  kind := table_response.kind;
  data := table_response.data;
  clear_response();
  switch sweep
  case S_READ:
    if kind != READ_DATA then error "sweep expected read data"; endif;
    sweep_read_data(data);
  case S_WRITE:
    if kind != WRITE_DONE then error "sweep expected write done"; endif;
    if sweep_stash & stash[sweep_entry].state != FREE then
      sweep_key := stash[sweep_entry].key;
      send_read(SWEEP, hash(0, sweep_key), hash(1, sweep_key));
      sweep := S_STASH_READ;
    else
      sweep_done();
    endif;
  case S_STASH_READ:
    if kind != READ_DATA then error "sweep expected read data"; endif;
    sweep_stash_data(data);
  case S_STASH_WRITE:
    if kind != WRITE_DONE then error "sweep expected write done"; endif;
    sweep_evicted := true;
    sweep_done();
  else
    error "table response to an idle sweep";
  endswitch;
endrule;

-- TABLE
rule "table serves request"
  table_request.kind != NONE
==>
var e: entry_t;
begin
  if table_response.kind != NONE then error "table request before the last response was taken"; endif;
  if token != table_request.owner then error "table request from an owner without the slot"; endif;
  table_response.owner := table_request.owner;
  switch table_request.kind
  case READ:
    for w: way_t do
      for s: slot_t do
        table_response.data[w][s] := table[w][table_request.bucket[w]][s];
      endfor;
    endfor;
    table_response.kind := READ_DATA;
  case WRITE:
    for w: way_t do
      for s: slot_t do
        if table_request.enable[w][s] then
          table[w][table_request.bucket[w]][s] := table_request.data[w][s];
        endif;
        clear_cell(table_response.data[w][s]);
      endfor;
    endfor;
    undefine table_response.data;
    table_response.kind := WRITE_DONE;

    -- a renewal since the sweep's read keeps the entry
    if !isundefined(table_request.clear_entry) then
      e := table_request.clear_entry;
      if stash[e].state != FREE then
        if stash[e].key = table_request.clear_key &
           (table_request.owner = LEARNER | stash[e].expired) then
          if table_request.owner = SWEEP then cover "sweep evicts stash entry" true; endif;
          free_entry(e);
        endif;
      endif;
    endif;
  else
    error "unknown table request";
  endswitch;
  clear_request();
endrule;

-- LEASE EXPIRY
ruleset k: key_t do
  rule "lease runs out"
    ghost[k].valid & !ghost[k].expired & !(unresolved & fp_key = k) & token = NOBODY
  ==>
    ghost[k].expired := true;
    for w: way_t do
      for b: bucket_t do
        for s: slot_t do
          if table[w][b][s].valid then
            if table[w][b][s].key = k then table[w][b][s].expired := true; endif;
          endif;
        endfor;
      endfor;
    endfor;
    for e: entry_t do
      if stash[e].state != FREE then
        if stash[e].key = k then stash[e].expired := true; endif;
      endif;
    endfor;
  endrule;
endruleset;

-- PROPERTIES
function stash_copies(k: key_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if stash[e].state != FREE then
      if stash[e].key = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function table_copies(k: key_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for w: way_t do
    for b: bucket_t do
      for s: slot_t do
        if table[w][b][s].valid then
          if table[w][b][s].key = k then n := n + 1; endif;
        endif;
      endfor;
    endfor;
  endfor;
  return n;
end;

function has_table_copy(e: entry_t): boolean;
begin
  for w: way_t do
    for b: bucket_t do
      for s: slot_t do
        if table[w][b][s].valid then
          if table[w][b][s].key = stash[e].key & table[w][b][s].addr = stash[e].addr then
            return true;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

-- A lookup takes the stash copy first, then the table copy.
function lookup_ok(k: key_t): boolean;
var hit: boolean; a: addr_t;
begin
  hit := false;
  for e: entry_t do
    if !hit & stash[e].state != FREE then
      if stash[e].key = k then
        hit := true;
        a := stash[e].addr;
      endif;
    endif;
  endfor;
  for w: way_t do
    for b: bucket_t do
      for s: slot_t do
        if !hit & table[w][b][s].valid then
          if table[w][b][s].key = k then
            hit := true;
            a := table[w][b][s].addr;
          endif;
        endif;
      endfor;
    endfor;
  endfor;

  -- a request not yet resolved may be seen or not
  if unresolved & fp_key = k then
    if fp_op = LEARN & hit then
      if a = fp_addr then return true; endif;
    endif;
    if fp_op = REMOVE & !hit & ghost[k].valid then
      if ghost[k].addr = fp_addr then return true; endif;
    endif;
  endif;

  if hit then
    if !ghost[k].valid then return false; endif;
    return a = ghost[k].addr;
  endif;
  if !ghost[k].valid then return true; endif;
  return ghost[k].expired;
end;

invariant "one stash entry per key"
  forall k: key_t do stash_copies(k) <= 1 endforall;

invariant "one table copy per key"
  forall k: key_t do table_copies(k) <= 1 endforall;

invariant "retiring entry matches its table copy"
  forall e: entry_t do
    stash[e].state = RETIRING -> (stash[e].expired | has_table_copy(e))
  endforall;

invariant "lookup returns the latest resolved binding"
  forall k: key_t do lookup_ok(k) endforall;

liveness "every request is resolved"
  !fp_busy;

-- Refusal and a kick that waits need a fourth key, so only the four-key size
-- checks them.
cover "refusal"
  KEYS = 3 | refused;

cover "kick waits for a retiring entry"
  KEYS = 3 | kick_waited;

cover "renewal of a retiring entry"
  exists e: entry_t do stash[e].state = PENDING & has_table_copy(e) endexists;
