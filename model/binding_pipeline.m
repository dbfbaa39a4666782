-- SIZES
-- Every key hashes to bucket 0 in both ways, so the table is one cell per way.
const
  KEYS: 3;
  ADDRS: 2;
  STASH_DEPTH: 2;
  KICK_LIMIT: 1;
  PERIOD: 4;                  -- maintenance macro slot every PERIOD cycles
  REQUESTS: 2;                -- learns and removes sent by the frame path

-- RULE CHOICES
  RETIRE_DELAY: 3;            -- cycles from an entry's table write to its release
  REGISTER_ADDRESSES: true;   -- slot and stash addresses registered with the hit vector
  TOMBSTONE: true;            -- a removed entry hides the table for RETIRE_DELAY cycles

type
  key_t: 0..KEYS-1;
  addr_t: 0..ADDRS-1;
  answer_t: 0..ADDRS;         -- an address, or ADDRS for a miss
  way_t: 0..1;
  entry_t: 0..STASH_DEPTH-1;
  phase_t: 0..PERIOD-1;
  timer_t: 0..RETIRE_DELAY;
  kicks_t: 0..KICK_LIMIT;
  budget_t: 0..REQUESTS;
  choice_t: 0..2*KEYS*ADDRS;  -- 0 for no request

  answers_t: array [answer_t] of boolean;

  cell_t: record
    valid: boolean;
    key: key_t;
    addr: addr_t;
  end;
  pair_t: array [way_t] of cell_t;

  entry_state_t: enum { FREE, PENDING, PARKED, RETIRING, REMOVED };

  stash_entry_t: record
    state: entry_state_t;
    key: key_t;
    addr: addr_t;
    kicks: kicks_t;
    from_way: way_t;
    timer: timer_t;
    updated: boolean;
  end;

  -- pipeline registers, stage by stage
  lookup_t: record
    valid: boolean;
    key: key_t;
    allowed: answers_t;
  end;
  data_stage_t: record
    valid: boolean;
    key: key_t;
    allowed: answers_t;
    data: pair_t;
  end;
  hit_stage_t: record
    valid: boolean;
    key: key_t;
    allowed: answers_t;
    hit_way: array [way_t] of boolean;
    hit_stash: boolean;
    miss_stash: boolean;        -- a removed entry matched
    stash_entry: entry_t;
    slot_addr: array [way_t] of addr_t;
    stash_addr: addr_t;
  end;
  response_t: record
    valid: boolean;
    key: key_t;
    allowed: answers_t;
    hit: boolean;
    addr: addr_t;
  end;

  op_t: enum { LEARN, REMOVE };
  maintenance_t: enum { M_IDLE, M_READ, M_WRITE };
  owner_t: enum { LEARNER, INSERTER };
  learner_t: enum { L_IDLE, L_TABLE, L_BUSY };

var
  phase: phase_t;
  table: pair_t;
  rd_out: pair_t;               -- macro outputs
  stash: array [entry_t] of stash_entry_t;

  s1: lookup_t;
  s2: lookup_t;
  s3: lookup_t;
  s4: data_stage_t;
  s5: hit_stage_t;
  s6: response_t;

  fp_budget: budget_t;
  fp_busy: boolean;
  fp_op: op_t;
  fp_key: key_t;
  fp_addr: addr_t;

  learner: learner_t;

  -- maintenance slot holder
  maintenance: maintenance_t;
  owner: owner_t;
  insert_entry: entry_t;
  write_way: way_t;
  write_enable: array [way_t] of boolean;
  write_data: pair_t;
  clear_entry: entry_t;         -- removed with the write

  ghost: array [key_t] of answer_t;

-- FUNCTIONS
procedure clear_cell(var c: cell_t);
begin
  c.valid := false;
  undefine c.key;
  undefine c.addr;
end;

procedure free_entry(e: entry_t);
begin
  stash[e].state := FREE;
  undefine stash[e].key;
  undefine stash[e].addr;
  undefine stash[e].kicks;
  undefine stash[e].from_way;
  undefine stash[e].timer;
  undefine stash[e].updated;
end;

function free_entries(): 0..STASH_DEPTH;
var n: 0..STASH_DEPTH;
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

function matches(e: entry_t; k: key_t): boolean;
begin
  return stash[e].state != FREE & stash[e].key = k;
end;

-- Add a resolved value to every lookup of the key in flight, and to the one
-- accepted in the same cycle, which is not yet ordered after it.
procedure resolve_value(k: key_t; v: answer_t; var fresh: lookup_t);
begin
  ghost[k] := v;
  if s1.valid & s1.key = k then s1.allowed[v] := true; endif;
  if s2.valid & s2.key = k then s2.allowed[v] := true; endif;
  if s3.valid & s3.key = k then s3.allowed[v] := true; endif;
  if s4.valid & s4.key = k then s4.allowed[v] := true; endif;
  if s5.valid & s5.key = k then s5.allowed[v] := true; endif;
  if fresh.valid & fresh.key = k then fresh.allowed[v] := true; endif;
end;

procedure resolve(var fresh: lookup_t);
begin
  if fp_op = LEARN then
    resolve_value(fp_key, fp_addr, fresh);
  elsif ghost[fp_key] = fp_addr then
    resolve_value(fp_key, ADDRS, fresh);
  endif;
  fp_busy := false;
  undefine fp_op;
  undefine fp_key;
  undefine fp_addr;
  learner := L_IDLE;
end;

procedure release_slot();
begin
  maintenance := M_IDLE;
  undefine owner;
  undefine insert_entry;
  undefine write_way;
  undefine write_enable;
  undefine write_data;
  undefine clear_entry;
end;

procedure open_write();
begin
  maintenance := M_WRITE;
  for w: way_t do
    write_enable[w] := false;
    clear_cell(write_data[w]);
  endfor;
end;

-- Learn of a key in the stash, resolved in the cycle it is taken.
function learn_in_stash(var fresh: lookup_t): boolean;
begin
  for e: entry_t do
    if matches(e, fp_key) & stash[e].state != REMOVED then
      stash[e].addr := fp_addr;
      if stash[e].state = RETIRING then
        stash[e].state := PENDING;
        stash[e].kicks := 0;
        undefine stash[e].timer;
      endif;
      if maintenance = M_WRITE & owner = INSERTER then
        if insert_entry = e then stash[e].updated := true; endif;
      endif;
      resolve(fresh);
      return true;
    endif;
  endfor;
  return false;
end;

-- LEARNER DECISIONS ON READ DATA
procedure learner_decide(data: pair_t; var fresh: lookup_t);
var done: boolean;
begin
  done := false;
  if fp_op = LEARN then
    if learn_in_stash(fresh) then
      release_slot();
      return;
    endif;

    -- bound in the table, then a free cell
    for w: way_t do
      if !done & data[w].valid then
        if data[w].key = fp_key then done := true; write_way := w; endif;
      endif;
    endfor;
    for w: way_t do
      if !done & !data[w].valid then done := true; write_way := w; endif;
    endfor;
    if done then
      open_write();
      write_enable[write_way] := true;
      write_data[write_way].valid := true;
      write_data[write_way].key := fp_key;
      write_data[write_way].addr := fp_addr;
      return;
    endif;

    if free_entries() >= 2 then
      for e: entry_t do
        if !done & stash[e].state = FREE then
          done := true;
          stash[e].state := PENDING;
          stash[e].key := fp_key;
          stash[e].addr := fp_addr;
          stash[e].kicks := 0;
          stash[e].updated := false;
        endif;
      endfor;
      release_slot();
      resolve(fresh);
      return;
    endif;

    if all_parked() then
      fp_busy := false;
      undefine fp_op;
      undefine fp_key;
      undefine fp_addr;
      learner := L_IDLE;
      release_slot();
      return;
    endif;

    release_slot();
    learner := L_TABLE;
    return;
  endif;

  -- remove
  open_write();
  for e: entry_t do
    if matches(e, fp_key) & stash[e].state != REMOVED then
      if stash[e].addr = fp_addr then
        clear_entry := e;
      endif;
    endif;
  endfor;
  for w: way_t do
    if data[w].valid then
      if data[w].key = fp_key & (!isundefined(clear_entry) | data[w].addr = fp_addr) then
        write_enable[w] := true;
      endif;
    endif;
  endfor;
  if isundefined(clear_entry) & !write_enable[0] & !write_enable[1] then
    release_slot();
    resolve(fresh);
  endif;
end;

-- INSERTION DECISIONS ON READ DATA
procedure insert_decide(data: pair_t);
var e: entry_t; done: boolean; victim: cell_t;
begin
  e := insert_entry;
  done := false;
  for w: way_t do
    if !done & data[w].valid then
      if data[w].key = stash[e].key then done := true; write_way := w; endif;
    endif;
  endfor;
  for w: way_t do
    if !done & !data[w].valid then done := true; write_way := w; endif;
  endfor;
  if done then
    open_write();
    write_enable[write_way] := true;
    return;
  endif;

  if stash[e].kicks = KICK_LIMIT then
    cover "entry parks" true;
    stash[e].state := PARKED;
    release_slot();
    return;
  endif;

  -- kick: a learned entry kicks from way 0
  if isundefined(stash[e].from_way) then
    write_way := 0;
  else
    write_way := 1 - stash[e].from_way;
  endif;
  victim := data[write_way];
  for f: entry_t do
    if matches(f, victim.key) then
      done := true;
      if stash[f].state = RETIRING then
        stash[f].state := PENDING;
        stash[f].kicks := 0;
        undefine stash[f].timer;
      endif;
    endif;
  endfor;
  if !done & free_entries() = 0 then
    release_slot();
    return;
  endif;
  for f: entry_t do
    if !done & stash[f].state = FREE then
      done := true;
      stash[f].state := PENDING;
      stash[f].key := victim.key;
      stash[f].addr := victim.addr;
      stash[f].kicks := stash[e].kicks + 1;
      stash[f].from_way := write_way;
      stash[f].updated := false;
    endif;
  endfor;
  cover "kick" true;
  open_write();
  write_enable[write_way] := true;
end;

procedure reset();
begin
  phase := 0;
  for w: way_t do
    clear_cell(table[w]);
    clear_cell(rd_out[w]);
  endfor;
  for e: entry_t do
    free_entry(e);
  endfor;
  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine s5;
  s5.valid := false;
  undefine s6;
  s6.valid := false;
  fp_budget := REQUESTS;
  fp_busy := false;
  learner := L_IDLE;
  maintenance := M_IDLE;
  for k: key_t do
    ghost[k] := ADDRS;
  endfor;
end;

startstate "empty table"
begin
  reset();
end;

-- Both cells full and a third key waiting in the stash, so that a renewal
-- and a remove still fit in the request budget.
startstate "full table"
begin
  reset();
  table[0].valid := true;
  table[0].key := 2;
  table[0].addr := 1;
  table[1].valid := true;
  table[1].key := 0;
  table[1].addr := 1;
  stash[0].state := PENDING;
  stash[0].key := 1;
  stash[0].addr := 1;
  stash[0].kicks := 0;
  stash[0].updated := false;
  ghost[0] := 1;
  ghost[1] := 1;
  ghost[2] := 1;
end;

-- ONE CLOCK EDGE
ruleset lookup: 0..KEYS; choice: choice_t do
  rule "clock"
    (lookup = KEYS | (phase + 2) % PERIOD != 0) &
    (choice = 0 | (!fp_busy & fp_budget > 0))
  ==>
  var
    fresh: lookup_t;
    next5: hit_stage_t;
    next6: response_t;
    slot: boolean;
    data: pair_t;
    k: key_t;
    e: entry_t;
    found: boolean;
  begin
    slot := phase = 0;
    data := rd_out;

    -- address select, cycle 5
    undefine next6;
    next6.valid := s5.valid;
    if s5.valid then
      next6.key := s5.key;
      next6.allowed := s5.allowed;
      next6.hit := s5.hit_way[0] | s5.hit_way[1] | s5.hit_stash;
      if s5.hit_stash then
        if REGISTER_ADDRESSES then
          next6.addr := s5.stash_addr;
        elsif stash[s5.stash_entry].state = FREE then
          next6.hit := false;
        else
          next6.addr := stash[s5.stash_entry].addr;
        endif;
      elsif s5.miss_stash then
        next6.hit := false;
      else
        for w: way_t do
          if s5.hit_way[w] then
            if REGISTER_ADDRESSES then
              next6.addr := s5.slot_addr[w];
            elsif isundefined(s4.data[w].valid) then
              next6.hit := false;
            elsif s4.data[w].valid then
              next6.addr := s4.data[w].addr;
            else
              next6.hit := false;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- compare and merge, cycle 4
    undefine next5;
    next5.valid := s4.valid;
    if s4.valid then
      next5.key := s4.key;
      next5.allowed := s4.allowed;
      next5.hit_stash := false;
      next5.miss_stash := false;
      for e2: entry_t do
        if matches(e2, s4.key) then
          if stash[e2].state = REMOVED then
            next5.miss_stash := true;
          else
            next5.hit_stash := true;
            next5.stash_entry := e2;
            next5.stash_addr := stash[e2].addr;
          endif;
        endif;
      endfor;
      for w: way_t do
        next5.hit_way[w] := false;
        if s4.data[w].valid then
          if s4.data[w].key = s4.key then
            next5.hit_way[w] := true;
            next5.slot_addr[w] := s4.data[w].addr;
          endif;
        endif;
      endfor;
    endif;

    -- lookup accepted in this cycle
    undefine fresh;
    fresh.valid := lookup != KEYS;
    if fresh.valid then
      fresh.key := lookup;
      for v: answer_t do fresh.allowed[v] := false; endfor;
      fresh.allowed[ghost[lookup]] := true;
      if fp_busy & fp_key = lookup then
        if fp_op = LEARN then
          fresh.allowed[fp_addr] := true;
        else
          fresh.allowed[ADDRS] := true;
        endif;
      endif;
    endif;

    -- stash timers
    for e2: entry_t do
      if stash[e2].state = RETIRING | stash[e2].state = REMOVED then
        if stash[e2].timer = 0 then
          free_entry(e2);
        else
          stash[e2].timer := stash[e2].timer - 1;
        endif;
      endif;
    endfor;

    -- frame path request, taken by the learner in the cycle it is sent
    if choice != 0 then
      fp_budget := fp_budget - 1;
      fp_busy := true;
      fp_op := (choice - 1) / (KEYS * ADDRS) = 0 ? LEARN : REMOVE;
      fp_key := ((choice - 1) / ADDRS) % KEYS;
      fp_addr := (choice - 1) % ADDRS;
      learner := L_TABLE;
      if fp_op = LEARN then
        found := learn_in_stash(fresh);
      endif;
    endif;

    -- maintenance decisions on the read data of the last slot
    if maintenance = M_READ then
      if owner = LEARNER then
        learner_decide(data, fresh);
      else
        insert_decide(data);
      endif;
    endif;

    -- macro edge
    if slot then
      if maintenance = M_WRITE then
        if owner = INSERTER then
          e := insert_entry;
          write_data[write_way].valid := true;
          write_data[write_way].key := stash[e].key;
          write_data[write_way].addr := stash[e].addr;
        endif;
        for w: way_t do
          if write_enable[w] then table[w] := write_data[w]; endif;
        endfor;
        undefine rd_out;
        if owner = INSERTER then
          e := insert_entry;
          if stash[e].updated then
            stash[e].updated := false;
          else
            stash[e].state := RETIRING;
            undefine stash[e].kicks;
            undefine stash[e].from_way;
            if RETIRE_DELAY = 0 then
              free_entry(e);
            else
              stash[e].timer := RETIRE_DELAY - 1;
            endif;
          endif;
        else
          if !isundefined(clear_entry) then
            if TOMBSTONE & RETIRE_DELAY > 0 then
              stash[clear_entry].state := REMOVED;
              stash[clear_entry].timer := RETIRE_DELAY - 1;
              undefine stash[clear_entry].addr;
              undefine stash[clear_entry].kicks;
              undefine stash[clear_entry].from_way;
              undefine stash[clear_entry].updated;
            else
              free_entry(clear_entry);
            endif;
          endif;
          resolve(fresh);
        endif;
        release_slot();
      elsif maintenance = M_IDLE then
        found := false;
        if learner = L_TABLE then
          found := true;
          maintenance := M_READ;
          owner := LEARNER;
          learner := L_BUSY;
        else
          for e2: entry_t do
            if !found & stash[e2].state = PENDING then
              found := true;
              maintenance := M_READ;
              owner := INSERTER;
              insert_entry := e2;
            endif;
          endfor;
        endif;
        if found then rd_out := table; endif;
      endif;
    elsif s2.valid then
      rd_out := table;
    endif;

    -- pipeline shift
    s6 := next6;
    s5 := next5;
    -- The data registers beside the macros load every cycle.
    s4.valid := s3.valid;
    if s3.valid then
      s4.key := s3.key;
      s4.allowed := s3.allowed;
      s4.data := data;
    else
      undefine s4.key;
      undefine s4.allowed;
      if REGISTER_ADDRESSES then undefine s4.data; else s4.data := data; endif;
    endif;
    s3 := s2;
    s2 := s1;
    s1 := fresh;
    phase := (phase + 1) % PERIOD;
  endrule;
endruleset;

-- PROPERTIES
invariant "response is the latest resolved binding"
  s6.valid -> (s6.hit ? s6.allowed[s6.addr] : s6.allowed[ADDRS]);

invariant "one stash entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & stash[e].state != FREE & stash[f].state != FREE) -> stash[e].key != stash[f].key
  endforall endforall;

invariant "one table copy per key"
  !(table[0].valid & table[1].valid & table[0].key = table[1].key);

liveness "every request is resolved"
  !fp_busy;
