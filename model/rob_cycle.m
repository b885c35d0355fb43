-- Reorder pipeline, cycle model

-- Bursts are never lost or spurious here and SID_LATENCY is 0, so any burst
-- that finds an empty queue or claims another read's slot is an error. Loss,
-- spurious bursts, the timing check and refusal are left to rob_message.m.
-- A core die holds at most CHAN outstanding bursts per SID, and no further
-- read of that SID is issued until one returns. Ages are counted from the
-- issue at the top pins, so the release decision falls at age RL - 4. RL is
-- the largest legal value for four slots, which puts d - 8 on the issue cycle,
-- so a burst may arrive from the cycle of its own issue onwards.

const
  SLOTS: 4;
  SIDS: 2;
  RL: 8;
  DECIDE: RL - 4;
  CHAN: 3;
  MAXMISS: CHAN;

  -- Ghost owner values beside the slot numbers
  STALE: SLOTS;
  PENDING: SLOTS + 1;

type
  Slot: 0..SLOTS-1;
  Sid: 0..SIDS-1;
  Owner: 0..SLOTS+1;
  Age: 0..RL;

  SlotEntry: record
    allocated: boolean;
    claimed: boolean;
    filled: boolean;
    sid: Sid;
    next: Slot;
    age: Age;
    data: Owner;
  end;

  QueueEntry: record
    empty: boolean;
    head: Slot;
    tail: Slot;
    missing: 0..MAXMISS;
  end;

  BurstStage: record
    valid: boolean;
    sid: Sid;
    owner: Owner;
  end;

  DieQueue: record
    count: 0..CHAN;
    burst: array [0..CHAN-1] of Owner;
  end;

var
  slot: array [Slot] of SlotEntry;
  queue: array [Sid] of QueueEntry;
  allocate_ptr: Slot;
  release_ptr: Slot;

  command: record valid: boolean; sid: Sid; end;
  capture: BurstStage;
  repair: BurstStage;
  write: record valid: boolean; slot: Slot; owner: Owner; end;
  decision: record valid: boolean; slot: Slot; missing: boolean; end;
  read: record valid: boolean; missing: boolean; end;

  die: array [Sid] of DieQueue;

function next_slot(x: Slot): Slot;
begin
  if x = SLOTS - 1 then return 0; else return x + 1; endif;
end;

-- Ghost owner rename at an edge
function rename(o: Owner; releasing: boolean; released: Slot;
                allocating: boolean; allocated: Slot): Owner;
begin
  if releasing & o = released then return STALE; endif;
  if allocating & o = PENDING then return allocated; endif;
  return o;
end;

function on_queue(s: Sid; x: Slot): boolean;
var cursor: Slot;
begin
  if queue[s].empty then return false; endif;
  cursor := queue[s].head;
  for step: 0..SLOTS-1 do
    if cursor = x then return true; endif;
    if cursor = queue[s].tail then return false; endif;
    cursor := slot[cursor].next;
  endfor;
  return false;
end;

function stale_bursts(s: Sid): 0..CHAN+2;
var total: 0..CHAN+2;
begin
  total := 0;
  for i: 0..CHAN-1 do
    if i < die[s].count & die[s].burst[i] = STALE then total := total + 1; endif;
  endfor;
  if capture.valid & capture.sid = s & capture.owner = STALE then total := total + 1; endif;
  if repair.valid & repair.sid = s & repair.owner = STALE then total := total + 1; endif;
  return total;
end;

startstate "reset"
  for x: Slot do
    slot[x].allocated := false;
    undefine slot[x].claimed;
    undefine slot[x].filled;
    undefine slot[x].sid;
    undefine slot[x].next;
    undefine slot[x].age;
    undefine slot[x].data;
  endfor;
  for s: Sid do
    queue[s].empty := true;
    undefine queue[s].head;
    undefine queue[s].tail;
    queue[s].missing := 0;
    die[s].count := 0;
    undefine die[s].burst;
  endfor;
  allocate_ptr := 0;
  release_ptr := 0;
  command.valid := false;
  undefine command.sid;
  capture.valid := false;
  undefine capture.sid;
  undefine capture.owner;
  repair.valid := false;
  undefine repair.sid;
  undefine repair.owner;
  write.valid := false;
  undefine write.slot;
  undefine write.owner;
  decision.valid := false;
  undefine decision.slot;
  undefine decision.missing;
  read.valid := false;
  undefine read.missing;
end;

-- One core_clk cycle. issue and arrive take SIDS for no issue and no burst.
ruleset issue: 0..SIDS; arrive: 0..SIDS do
rule "cycle"
  (issue = SIDS | die[issue].count < CHAN) &
  (arrive = SIDS | die[arrive].count > 0 | arrive = issue)
==>
var
  release: Slot;
  due: boolean;
  release_missing: boolean;
  removed: boolean;
  increment: array [Sid] of boolean;
  decrement: array [Sid] of boolean;
  pop: array [Sid] of boolean;
  claim: boolean;
  claimed_slot: Slot;
  claim_owner: Owner;
  cancel: boolean;
  allocating: boolean;
  allocated: Slot;
  new_sid: Sid;
  front: Owner;
  single: boolean;
  old_head: Slot;
begin
  for s: Sid do
    increment[s] := false;
    decrement[s] := false;
    pop[s] := false;
  endfor;

  -- Find the slot due for its decision
  release := release_ptr;
  due := slot[release].allocated & slot[release].age = DECIDE;

  -- Look up the burst in the repair register
  claim := false;
  if repair.valid then
    alias s: repair.sid do
      if queue[s].missing > 0 then
        cover "late burst dropped by the count" true;
        decrement[s] := true;
      elsif queue[s].empty then
        error "burst finds an empty queue";
      else
        -- A lookup that pops the slot being released loses to the release.
        if due & queue[s].head = release & !slot[release].claimed then
          cover "burst looked up in the decision cycle" true;
          pop[s] := true;
        else
          assert repair.owner = queue[s].head "burst claims another read's slot";
          pop[s] := true;
          claim := true;
          claimed_slot := queue[s].head;
          claim_owner := repair.owner;
        endif;
      endif;
    endalias;
  endif;

  -- Decide the due slot
  cancel := false;
  removed := false;
  if due then
    alias entry: slot[release] do
      release_missing := !entry.filled;
      if entry.filled then
        cover "released with data" true;
        assert entry.data = release "slot filled with another read's data";
      elsif entry.claimed then
        assert write.valid & write.slot = release "claimed slot has no write pending";
        cover "write cancelled by the release" true;
        cancel := true;
      else
        assert !queue[entry.sid].empty & queue[entry.sid].head = release
          "missing slot is not at its queue head";
        removed := true;
        if !(pop[entry.sid] & !claim) then
          cover "missing release raises the count" true;
          increment[entry.sid] := true;
        endif;
      endif;
    endalias;
  endif;

  -- Capture the read data one edge after the decision
  read.valid := decision.valid;
  if decision.valid then
    read.missing := decision.missing;
  else
    undefine read.missing;
  endif;

  -- Write the claimed slot
  if write.valid & !cancel then
    alias entry: slot[write.slot] do
      assert entry.allocated & !(due & write.slot = release)
        "slot written after its release";
      assert entry.claimed & !entry.filled "write to a slot that is not claimed";
      entry.filled := true;
      entry.data := write.owner;
    endalias;
  endif;

  -- Mark the claim
  if claim then
    slot[claimed_slot].claimed := true;
  endif;

  -- Register the decision and free the slot
  decision.valid := due;
  if due then
    decision.slot := release;
    decision.missing := release_missing;
  else
    undefine decision.slot;
    undefine decision.missing;
  endif;

  -- Allocate for the command register
  allocating := command.valid;
  if allocating then
    allocated := allocate_ptr;
    new_sid := command.sid;
    assert !slot[allocated].allocated "issue refused at a legal RL";
  endif;

  -- Update each SID queue
  for s: Sid do
    alias q: queue[s] do
      single := !q.empty & q.head = q.tail;
      if pop[s] | (removed & slot[release].sid = s) then
        old_head := q.head;
        if allocating & new_sid = s then
          -- Pop and append on one entry leave the appended slot at the head.
          if single then
            cover "pop and append on one entry" true;
            q.head := allocated;
          else
            q.head := slot[old_head].next;
            slot[q.tail].next := allocated;
          endif;
          q.tail := allocated;
        elsif single then
          q.empty := true;
          undefine q.head;
          undefine q.tail;
        else
          q.head := slot[old_head].next;
        endif;
        undefine slot[old_head].next;
      elsif allocating & new_sid = s then
        if q.empty then
          q.head := allocated;
          q.empty := false;
        else
          slot[q.tail].next := allocated;
        endif;
        q.tail := allocated;
      endif;

      if increment[s] & !decrement[s] then
        assert q.missing < MAXMISS "missing count overflow";
        q.missing := q.missing + 1;
      elsif decrement[s] & !increment[s] then
        q.missing := q.missing - 1;
      endif;
    endalias;
  endfor;

  -- Free the released slot
  if due then
    slot[release].allocated := false;
    undefine slot[release].claimed;
    undefine slot[release].filled;
    undefine slot[release].sid;
    undefine slot[release].next;
    undefine slot[release].age;
    undefine slot[release].data;
    release_ptr := next_slot(release_ptr);
  endif;

  -- Age the allocated slots
  for x: Slot do
    if slot[x].allocated then
      slot[x].age := slot[x].age + 1;
    endif;
  endfor;

  -- Set up the new slot
  if allocating then
    alias entry: slot[allocated] do
      entry.allocated := true;
      entry.claimed := false;
      entry.filled := false;
      entry.sid := new_sid;
      entry.age := 2;
      entry.data := STALE;
    endalias;
    allocate_ptr := next_slot(allocate_ptr);
  endif;

  -- Register the claim for the write
  write.valid := claim;
  if claim then
    write.slot := claimed_slot;
    write.owner := rename(claim_owner, due, release, allocating, allocated);
  else
    undefine write.slot;
    undefine write.owner;
  endif;

  -- Rename the bursts still in the core dies
  for s: Sid do
    for i: 0..CHAN-1 do
      if i < die[s].count then
        die[s].burst[i] := rename(die[s].burst[i], due, release, allocating, allocated);
      endif;
    endfor;
  endfor;

  -- Send the new read to its core die
  if issue != SIDS then
    die[issue].burst[die[issue].count] := PENDING;
    die[issue].count := die[issue].count + 1;
  endif;

  -- Shift the burst pipeline
  repair.valid := capture.valid;
  if capture.valid then
    repair.sid := capture.sid;
    repair.owner := rename(capture.owner, due, release, allocating, allocated);
  else
    undefine repair.sid;
    undefine repair.owner;
  endif;

  capture.valid := arrive != SIDS;
  if arrive != SIDS then
    front := die[arrive].burst[0];
    for i: 0..CHAN-2 do
      if i + 1 < die[arrive].count then
        die[arrive].burst[i] := die[arrive].burst[i + 1];
      endif;
    endfor;
    die[arrive].count := die[arrive].count - 1;
    undefine die[arrive].burst[die[arrive].count];
    capture.sid := arrive;
    capture.owner := front;
  else
    undefine capture.sid;
    undefine capture.owner;
  endif;

  -- Register the issue
  command.valid := issue != SIDS;
  if issue != SIDS then
    command.sid := issue;
  else
    undefine command.sid;
  endif;
end;
endruleset;

invariant "slot released at its due cycle"
  forall x: Slot do
    slot[x].allocated -> slot[x].age <= DECIDE
  endforall;

invariant "slots allocated in ring order"
  forall i: 0..SLOTS-2 do
    slot[(release_ptr + i + 1) % SLOTS].allocated ->
      (slot[(release_ptr + i) % SLOTS].allocated &
       slot[(release_ptr + i) % SLOTS].age > slot[(release_ptr + i + 1) % SLOTS].age)
  endforall;

invariant "unclaimed slot on exactly its own queue"
  forall x: Slot do
    forall s: Sid do
      on_queue(s, x) =
        (slot[x].allocated & !slot[x].claimed & slot[x].sid = s)
    endforall
  endforall;

invariant "queue in issue order"
  forall s: Sid do
    forall x: Slot do
      (on_queue(s, x) & x != queue[s].tail) ->
        (slot[slot[x].next].allocated & slot[slot[x].next].age < slot[x].age)
    endforall
  endforall;

invariant "missing count matches stale bursts"
  forall s: Sid do
    queue[s].missing = stale_bursts(s)
  endforall;

liveness "drains to idle"
  !command.valid & !capture.valid & !repair.valid & !write.valid &
  !decision.valid &
  (forall x: Slot do !slot[x].allocated endforall) &
  (forall s: Sid do die[s].count = 0 & queue[s].missing = 0 endforall);
