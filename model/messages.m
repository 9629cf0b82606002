const
  PAGES: 3;
  TAGS: 3;
  GROUPS: 2;
  PENDING: 4;
  WAYS: 2;
  SLOTS: 1;
  MISS_DEPTH: 2;
  HIT_DEPTH: 1;
  MISS_CLASS: 1;
  REFILL_DEPTH: 2;

type
  page_t: 0..PAGES-1;
  tag_t: scalarset(TAGS);
  group_t: 0..GROUPS-1;
  entry_t: scalarset(PENDING);
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  version_t: 0..1;
  credit_t: 0..15;
  count_t: 0..PENDING;
  ticket_t: 0..MISS_DEPTH-1;
  age_t: 0..MISS_DEPTH-1;
  group_state_t: enum { FREE, WAIT, WALK, READY, DRAIN, DONE };

  request_t: record
    busy: boolean;
    page: page_t;
  end;

  way_entry_t: record
    valid: boolean;
    page: page_t;
    version: version_t;
  end;

  miss_t: record
    page: page_t;
    tag: tag_t;
    way: way_t;
    stale: array [group_t] of boolean;
    ticketed: boolean;
    ticket: ticket_t;
    -- checking only: the number of older misses in the queue
    age: age_t;
  end;

  held_t: record
    valid: boolean;
    page: page_t;
    tag: tag_t;
    way: way_t;
  end;

  group_entry_t: record
    state: group_state_t;
    page: page_t;
    way: way_t;
    version: version_t;
    head: entry_t;
    tail: entry_t;
    count: count_t;
    refilled: boolean;
    woken: boolean;
  end;

  pending_entry_t: record
    used: boolean;
    tag: tag_t;
    page: page_t;
    link: entry_t;
  end;

  response_t: record
    tag: tag_t;
    page: page_t;
    version: version_t;
  end;

  refill_t: record
    group: group_t;
    way: way_t;
    page: page_t;
    version: version_t;
  end;

  fill_t: record
    valid: boolean;
    page: page_t;
    version: version_t;
  end;

  walk_t: record
    valid: boolean;
    page: page_t;
  end;

  slot_entry_t: record
    busy: boolean;
    page: page_t;
  end;

var
  requests: array [tag_t] of request_t;
  tlb: array [way_t] of way_entry_t;
  round_robin: way_t;
  miss_queue: array [0..MISS_DEPTH-1] of miss_t;
  miss_count: 0..MISS_DEPTH;
  -- the misses of each bank that hold a ticket, so also its next ticket
  tickets: array [group_t] of 0..MISS_DEPTH;
  held: array [group_t] of held_t;
  groups: array [group_t] of group_entry_t;
  newest_group: group_t;
  oldest_woken: group_t;
  pending: array [entry_t] of pending_entry_t;
  drain_pointer: entry_t;
  hit_class: array [0..HIT_DEPTH-1] of response_t;
  hit_count: 0..HIT_DEPTH;
  miss_class: array [0..MISS_CLASS-1] of response_t;
  miss_class_count: 0..MISS_CLASS;
  refill_queue: array [0..REFILL_DEPTH-1] of refill_t;
  refill_count: 0..REFILL_DEPTH;
  walk_port: walk_t;
  credits: credit_t;
  walk_enable: boolean;
  clearing: boolean;
  resets_left: 0..1;
  walker_sees_enable: boolean;
  walker_slots: array [slot_t] of slot_entry_t;
  walker_owed: 0..SLOTS;
  walker_version: array [page_t] of version_t;
  fill_port: fill_t;
  latest: array [page_t] of version_t;
  -- checking only: miss responses sent while a group waits to be drained and
  -- the drain takes no entry
  drain_wait: 0..MISS_CLASS;

function bank_of(page: page_t): group_t;
begin
  if page = PAGES-1 then
    return 1;
  endif;
  return 0;
end;

function tlb_holds(page: page_t): boolean;
begin
  return exists w: way_t do tlb[w].valid & tlb[w].page = page end;
end;

function walker_busy_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if walker_slots[s].busy then
      n := n + 1;
    endif;
  end;
  return n;
end;

function lists_consistent(): boolean;
var seen: array [entry_t] of boolean; e: entry_t; listed: 0..PENDING;
begin
  for f: entry_t do
    seen[f] := false;
  end;
  listed := 0;
  for g: group_t do
    if groups[g].count > 0 then
      if !(groups[g].state = WAIT | groups[g].state = WALK | groups[g].state = READY | groups[g].state = DRAIN) then
        return false;
      endif;
      e := groups[g].head;
      for i: 1..PENDING do
        if i <= groups[g].count then
          if seen[e] | !pending[e].used | pending[e].page != groups[g].page then
            return false;
          endif;
          seen[e] := true;
          listed := listed + 1;
          if i = groups[g].count then
            if e != groups[g].tail then
              return false;
            endif;
          else
            e := pending[e].link;
          endif;
        endif;
      end;
    elsif (groups[g].state = WAIT | groups[g].state = WALK | groups[g].state = READY) then
      return false;
    endif;
  end;
  for f: entry_t do
    if pending[f].used & !seen[f] then
      return false;
    endif;
  end;
  return true;
end;

function tickets_consistent(): boolean;
var holders: 0..MISS_DEPTH; ages: 0..MISS_DEPTH;
begin
  for b: group_t do
    for t: ticket_t do
      holders := 0;
      for i: 0..MISS_DEPTH-1 do
        if i < miss_count & bank_of(miss_queue[i].page) = b & miss_queue[i].ticketed then
          if miss_queue[i].ticket = t then
            holders := holders + 1;
          endif;
        endif;
      end;
      if holders != (t < tickets[b] ? 1 : 0) then
        return false;
      endif;
    end;
  end;
  for a: age_t do
    ages := 0;
    for i: 0..MISS_DEPTH-1 do
      if i < miss_count & miss_queue[i].age = a then
        ages := ages + 1;
      endif;
    end;
    if ages != (a < miss_count ? 1 : 0) then
      return false;
    endif;
  end;
  return true;
end;

-- of two misses of one bank, the one with a ticket is older than one without,
-- and of two with tickets the older has the lower ticket
function tickets_in_age_order(): boolean;
begin
  for i: 0..MISS_DEPTH-1 do
    for j: 0..MISS_DEPTH-1 do
      if i < miss_count & j < miss_count & i != j
         & bank_of(miss_queue[i].page) = bank_of(miss_queue[j].page) & miss_queue[i].ticketed then
        if !miss_queue[j].ticketed & miss_queue[i].age > miss_queue[j].age then
          return false;
        endif;
        if miss_queue[j].ticketed & (miss_queue[i].ticket < miss_queue[j].ticket) != (miss_queue[i].age < miss_queue[j].age) then
          return false;
        endif;
      endif;
    end;
  end;
  return true;
end;

function yields(m: miss_t): boolean;
begin
  if m.ticketed then
    return m.ticket != 0;
  endif;
  return tickets[bank_of(m.page)] != 0;
end;

-- the head must not take its bank's held slot or free entry past an older
-- miss of that bank that still needs one for another page
function passes_older(): boolean;
var b: group_t;
begin
  b := bank_of(miss_queue[0].page);
  for i: 1..MISS_DEPTH-1 do
    if i < miss_count then
      alias m: miss_queue[i] do
        if bank_of(m.page) = b & m.age < miss_queue[0].age & m.page != miss_queue[0].page
           & (groups[b].state = FREE | groups[b].page != m.page) then
          return true;
        endif;
      end;
    endif;
  end;
  return false;
end;

function drain_wanted(): boolean;
begin
  return exists g: group_t do groups[g].state = READY | groups[g].state = DRAIN end;
end;

-- pending buffer

procedure free_entry(e: entry_t);
begin
  pending[e].used := false;
  undefine pending[e].tag;
  undefine pending[e].page;
  undefine pending[e].link;
end;

procedure append(g: group_t; e: entry_t; tag: tag_t; page: page_t);
begin
  assert !pending[e].used "pending entry taken twice";
  pending[e].used := true;
  pending[e].tag := tag;
  pending[e].page := page;
  undefine pending[e].link;
  if groups[g].count = 0 then
    groups[g].head := e;
  else
    pending[groups[g].tail].link := e;
  endif;
  groups[g].tail := e;
  groups[g].count := groups[g].count + 1;
end;

procedure free_group(g: group_t);
begin
  groups[g].state := FREE;
  undefine groups[g].page;
  undefine groups[g].way;
  undefine groups[g].version;
  undefine groups[g].head;
  undefine groups[g].tail;
  groups[g].count := 0;
  groups[g].refilled := false;
  groups[g].woken := false;
end;

-- queues

procedure pop_miss();
begin
  for i: 0..MISS_DEPTH-2 do
    miss_queue[i] := miss_queue[i+1];
  end;
  undefine miss_queue[MISS_DEPTH-1];
  miss_count := miss_count - 1;
end;

-- the head leaves the queue. If it holds a ticket, every higher ticket of its
-- bank is lowered by one, so the bank's tickets stay 0 to its count less one.
-- The RTL lowers them at the next edge and reads them one less until then,
-- which this atomic step does not tell apart (the pipeline model does).
procedure leave_miss();
var b: group_t; age: age_t; ticketed: boolean; ticket: ticket_t;
begin
  b := bank_of(miss_queue[0].page);
  age := miss_queue[0].age;
  ticketed := miss_queue[0].ticketed;
  undefine ticket;
  if ticketed then
    ticket := miss_queue[0].ticket;
    tickets[b] := tickets[b] - 1;
  endif;
  pop_miss();
  for i: 0..MISS_DEPTH-1 do
    if i < miss_count then
      if miss_queue[i].age > age then
        miss_queue[i].age := miss_queue[i].age - 1;
      endif;
      if ticketed & bank_of(miss_queue[i].page) = b & miss_queue[i].ticketed then
        if miss_queue[i].ticket > ticket then
          miss_queue[i].ticket := miss_queue[i].ticket - 1;
        endif;
      endif;
    endif;
  end;
end;

procedure push_miss_class(tag: tag_t; page: page_t; version: version_t);
begin
  assert version = latest[page] "miss response does not carry its page's latest fill";
  miss_class[miss_class_count].tag := tag;
  miss_class[miss_class_count].page := page;
  miss_class[miss_class_count].version := version;
  miss_class_count := miss_class_count + 1;
end;

procedure deliver(r: response_t);
begin
  if !requests[r.tag].busy then
    error "response for a tag that is not outstanding";
  endif;
  assert requests[r.tag].page = r.page "response carries another page's translation";
  requests[r.tag].busy := false;
  undefine requests[r.tag].page;
end;

-- reset

procedure reset_block();
begin
  for t: tag_t do
    requests[t].busy := false;
    undefine requests[t].page;
  end;
  for w: way_t do
    tlb[w].valid := false;
    undefine tlb[w].page;
    undefine tlb[w].version;
  end;
  round_robin := 0;
  for i: 0..MISS_DEPTH-1 do
    undefine miss_queue[i];
  end;
  miss_count := 0;
  for g: group_t do
    tickets[g] := 0;
    held[g].valid := false;
    undefine held[g].page;
    undefine held[g].tag;
    undefine held[g].way;
    free_group(g);
  end;
  newest_group := 0;
  oldest_woken := 0;
  for e: entry_t do
    free_entry(e);
  end;
  undefine drain_pointer;
  for i: 0..HIT_DEPTH-1 do
    undefine hit_class[i];
  end;
  hit_count := 0;
  for i: 0..MISS_CLASS-1 do
    undefine miss_class[i];
  end;
  miss_class_count := 0;
  drain_wait := 0;
  for i: 0..REFILL_DEPTH-1 do
    undefine refill_queue[i];
  end;
  refill_count := 0;
  walk_port.valid := false;
  undefine walk_port.page;
  credits := 0;
  walk_enable := false;
  clearing := true;
end;

startstate
  reset_block();
  resets_left := 1;
  walker_sees_enable := false;
  for s: slot_t do
    walker_slots[s].busy := false;
    undefine walker_slots[s].page;
  end;
  walker_owed := 0;
  fill_port.valid := false;
  undefine fill_port.page;
  undefine fill_port.version;
  for p: page_t do
    walker_version[p] := 0;
    latest[p] := 0;
  end;
end;

-- requester and lookup

ruleset t: tag_t; p: page_t do
  rule "request"
    !requests[t].busy & !clearing & hit_count < HIT_DEPTH & miss_count < MISS_DEPTH
  ==>
  var found: boolean; way: way_t;
  begin
    requests[t].busy := true;
    requests[t].page := p;
    found := false;
    for w: way_t do
      if tlb[w].valid & tlb[w].page = p then
        assert !found "page held in two ways";
        found := true;
        assert tlb[w].version = latest[p] "hit returns an old translation";
        hit_class[hit_count].tag := t;
        hit_class[hit_count].page := p;
        hit_class[hit_count].version := tlb[w].version;
        hit_count := hit_count + 1;
      endif;
    end;
    if !found then
      if exists w: way_t do !tlb[w].valid end then
        way := WAYS-1;
        for w: way_t do
          if !tlb[w].valid & w < way then
            way := w;
          endif;
        end;
      else
        way := round_robin;
        round_robin := (round_robin + 1) % WAYS;
      endif;
      miss_queue[miss_count].page := p;
      miss_queue[miss_count].tag := t;
      miss_queue[miss_count].way := way;
      for g: group_t do
        miss_queue[miss_count].stale[g] := false;
      end;
      miss_queue[miss_count].ticketed := false;
      undefine miss_queue[miss_count].ticket;
      miss_queue[miss_count].age := miss_count;
      miss_count := miss_count + 1;
    endif;
  end;
end;

-- group table

ruleset e: entry_t do
  rule "allocate held miss"
    exists g: group_t do held[g].valid & groups[g].state = FREE end & !pending[e].used
  ==>
  var b: group_t;
  begin
    for g: group_t do
      if held[g].valid & groups[g].state = FREE then
        b := g;
      endif;
    end;
    groups[b].state := WAIT;
    groups[b].page := held[b].page;
    groups[b].way := held[b].way;
    newest_group := b;
    append(b, e, held[b].tag, held[b].page);
    held[b].valid := false;
    undefine held[b].page;
    undefine held[b].tag;
    undefine held[b].way;
  end;

  rule "merge or allocate"
    miss_count > 0 & !pending[e].used
  ==>
  var b: group_t;
  begin
    alias m: miss_queue[0] do
      b := bank_of(m.page);
      if (groups[b].state = WAIT | groups[b].state = WALK) & groups[b].page = m.page then
        append(b, e, m.tag, m.page);
        leave_miss();
      elsif groups[b].state = FREE & !held[b].valid & !yields(m) then
        assert !tlb_holds(m.page) "allocation for a page the TLB holds";
        assert !passes_older() "free entry taken past an older miss";
        groups[b].state := WAIT;
        groups[b].page := m.page;
        groups[b].way := m.way;
        newest_group := b;
        append(b, e, m.tag, m.page);
        leave_miss();
      endif;
    end;
  end;
end;

-- while a group waits to be drained a late hit leaves a slot for the drain
rule "late hit"
  miss_count > 0 & miss_class_count + (drain_wanted() ? 1 : 0) < MISS_CLASS
  & (groups[bank_of(miss_queue[0].page)].state = READY
     | groups[bank_of(miss_queue[0].page)].state = DRAIN
     | groups[bank_of(miss_queue[0].page)].state = DONE)
  & groups[bank_of(miss_queue[0].page)].page = miss_queue[0].page
==>
begin
  alias g: groups[bank_of(miss_queue[0].page)] do
    push_miss_class(miss_queue[0].tag, g.page, g.version);
  end;
  leave_miss();
end;

rule "hold miss"
  miss_count > 0 & !held[bank_of(miss_queue[0].page)].valid
  & groups[bank_of(miss_queue[0].page)].state != FREE
  & groups[bank_of(miss_queue[0].page)].page != miss_queue[0].page
  & !yields(miss_queue[0])
==>
var b: group_t;
begin
  assert !passes_older() "held slot taken past an older miss";
  b := bank_of(miss_queue[0].page);
  held[b].valid := true;
  held[b].page := miss_queue[0].page;
  held[b].tag := miss_queue[0].tag;
  held[b].way := miss_queue[0].way;
  leave_miss();
end;

-- a miss that needs the held slot while it is taken goes back to the tail
-- and counts as a fresh lookup, because waiting at the head would keep every
-- DONE group of the bank from being freed. A miss goes round as well while a
-- miss of its bank holds a lower ticket, so the oldest blocked miss is the
-- one that finds the held slot empty. A lone miss stays at the head and
-- takes no ticket. The next ticket is the bank's count of tickets, which is
-- below the queue's size while the miss itself holds none, so it is never
-- refused.
rule "requeue miss"
  miss_count > 0
  & (held[bank_of(miss_queue[0].page)].valid | yields(miss_queue[0]))
  & !(groups[bank_of(miss_queue[0].page)].state != FREE
      & groups[bank_of(miss_queue[0].page)].page = miss_queue[0].page)
==>
var m: miss_t; b: group_t;
begin
  m := miss_queue[0];
  b := bank_of(m.page);
  for g: group_t do
    m.stale[g] := false;
  end;
  if !m.ticketed & miss_count > 1 then
    assert tickets[b] < MISS_DEPTH "ticket refused";
    m.ticketed := true;
    m.ticket := tickets[b];
    tickets[b] := tickets[b] + 1;
  endif;
  pop_miss();
  miss_queue[miss_count] := m;
  miss_count := miss_count + 1;
end;

-- walks and credits

ruleset g: group_t do
  rule "send walk"
    groups[g].state = WAIT & credits > 0 & !walk_port.valid & walk_enable
    & !(groups[1-g].state = WAIT & newest_group = g)
  ==>
  begin
    credits := credits - 1;
    walk_port.valid := true;
    walk_port.page := groups[g].page;
    groups[g].state := WALK;
  end;
end;

rule "walker takes walk"
  walk_port.valid
==>
var taken: boolean;
begin
  taken := false;
  for s: slot_t do
    if !taken & !walker_slots[s].busy then
      walker_slots[s].busy := true;
      walker_slots[s].page := walk_port.page;
      taken := true;
    endif;
  end;
  if !taken then
    error "walk without a free walker slot";
  endif;
  walk_port.valid := false;
  undefine walk_port.page;
end;

ruleset s: slot_t do
  rule "walker fills"
    walker_sees_enable & walker_slots[s].busy & !fill_port.valid
  ==>
  begin
    fill_port.valid := true;
    fill_port.page := walker_slots[s].page;
    fill_port.version := walker_version[walker_slots[s].page];
    walker_version[walker_slots[s].page] := 1 - walker_version[walker_slots[s].page];
    walker_slots[s].busy := false;
    undefine walker_slots[s].page;
    walker_owed := walker_owed + 1;
  end;
end;

rule "walker credit"
  walker_sees_enable & walker_owed > 0
==>
begin
  walker_owed := walker_owed - 1;
  if walk_enable then
    if credits >= SLOTS then
      error "credit beyond the walker's slots";
    endif;
    credits := credits + 1;
  endif;
end;

rule "walker sees walk_enable"
  walker_sees_enable != walk_enable
==>
begin
  walker_sees_enable := walk_enable;
  if walk_enable then
    walker_owed := SLOTS - walker_busy_slots();
  endif;
end;

rule "walker drops"
  !walker_sees_enable
  & (fill_port.valid | walker_owed > 0 | exists s: slot_t do walker_slots[s].busy end)
==>
begin
  for s: slot_t do
    walker_slots[s].busy := false;
    undefine walker_slots[s].page;
  end;
  walker_owed := 0;
  fill_port.valid := false;
  undefine fill_port.page;
  undefine fill_port.version;
end;

-- fill and refill

rule "take fill"
  fill_port.valid & walk_enable & refill_count < REFILL_DEPTH
==>
var matched: boolean;
begin
  matched := false;
  for g: group_t do
    if groups[g].state != FREE & groups[g].page = fill_port.page then
      if groups[g].state != WALK then
        error "fill for a group that is not walking";
      endif;
      matched := true;
      groups[g].state := READY;
      groups[g].version := fill_port.version;
      groups[g].woken := true;
      if groups[1-g].woken then
        oldest_woken := 1-g;
      else
        oldest_woken := g;
      endif;
      latest[fill_port.page] := fill_port.version;
      refill_queue[refill_count].group := g;
      refill_queue[refill_count].way := groups[g].way;
      refill_queue[refill_count].page := fill_port.page;
      refill_queue[refill_count].version := fill_port.version;
      refill_count := refill_count + 1;
    endif;
  end;
  if !matched then
    error "fill that matches no group";
  endif;
  fill_port.valid := false;
  undefine fill_port.page;
  undefine fill_port.version;
end;

rule "refill write"
  refill_count > 0
==>
begin
  alias r: refill_queue[0] do
    for w: way_t do
      if tlb[w].valid & tlb[w].page = r.page & w != r.way then
        error "refill writes a page the TLB already holds";
      endif;
    end;
    tlb[r.way].valid := true;
    tlb[r.way].page := r.page;
    tlb[r.way].version := r.version;
    groups[r.group].refilled := true;
    for i: 0..MISS_DEPTH-1 do
      if i < miss_count then
        miss_queue[i].stale[r.group] := true;
      endif;
    end;
  end;
  for i: 0..REFILL_DEPTH-2 do
    refill_queue[i] := refill_queue[i+1];
  end;
  undefine refill_queue[REFILL_DEPTH-1];
  refill_count := refill_count - 1;
end;

-- drain

ruleset g: group_t do
  rule "start drain"
    groups[g].state = READY & oldest_woken = g
    & !exists h: group_t do groups[h].state = DRAIN end
  ==>
  begin
    groups[g].state := DRAIN;
    drain_pointer := groups[g].head;
  end;

  rule "drain entry"
    groups[g].state = DRAIN & miss_class_count < MISS_CLASS
  ==>
  var e: entry_t;
  begin
    drain_wait := 0;
    e := drain_pointer;
    assert pending[e].used "drain reads a free entry";
    assert pending[e].page = groups[g].page "drain reads another group's entry";
    push_miss_class(pending[e].tag, groups[g].page, groups[g].version);
    groups[g].count := groups[g].count - 1;
    if groups[g].count = 0 then
      undefine drain_pointer;
      groups[g].state := DONE;
      groups[g].woken := false;
      undefine groups[g].head;
      undefine groups[g].tail;
      oldest_woken := 1-g;
    else
      drain_pointer := pending[e].link;
      groups[g].head := pending[e].link;
    endif;
    free_entry(e);
  end;

  rule "free group"
    groups[g].state = DONE & groups[g].refilled
    & !exists i: 0..MISS_DEPTH-1 do i < miss_count & miss_queue[i].stale[g] end
  ==>
  begin
    free_group(g);
  end;
end;

-- responses

rule "send hit"
  hit_count > 0
==>
begin
  deliver(hit_class[0]);
  for i: 0..HIT_DEPTH-1 do
    if i < HIT_DEPTH-1 then
      hit_class[i] := hit_class[i+1];
    endif;
  end;
  undefine hit_class[HIT_DEPTH-1];
  hit_count := hit_count - 1;
end;

rule "send miss response"
  miss_class_count > 0
==>
begin
  if !drain_wanted() then
    drain_wait := 0;
  elsif drain_wait = MISS_CLASS then
    error "miss responses hold off the drain";
  else
    drain_wait := drain_wait + 1;
  endif;
  deliver(miss_class[0]);
  for i: 0..MISS_CLASS-1 do
    if i < MISS_CLASS-1 then
      miss_class[i] := miss_class[i+1];
    endif;
  end;
  undefine miss_class[MISS_CLASS-1];
  miss_class_count := miss_class_count - 1;
end;

-- reset and clear

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_block();
end;

rule "clear done"
  clearing & !walker_sees_enable
  & !fill_port.valid & walker_owed = 0 & !exists s: slot_t do walker_slots[s].busy end
==>
begin
  clearing := false;
  walk_enable := true;
end;

-- ownership

invariant "one group per page"
  forall g: group_t do forall h: group_t do
    (g != h & groups[g].state != FREE & groups[h].state != FREE) -> groups[g].page != groups[h].page
  end end;

invariant "TLB holds a page once"
  forall v: way_t do forall w: way_t do
    (v != w & tlb[v].valid & tlb[w].valid) -> tlb[v].page != tlb[w].page
  end end;

invariant "no walk for a page the TLB holds"
  forall g: group_t do
    (groups[g].state = WAIT | groups[g].state = WALK) -> !tlb_holds(groups[g].page)
  end;

invariant "every used entry on exactly one list"
  lists_consistent();

invariant "tickets of each bank 0 to its count less one, one miss each; ages distinct"
  tickets_consistent();

invariant "tickets in age order within each bank"
  tickets_in_age_order();

invariant "credits and walks within the walker's slots"
  walk_enable & walker_sees_enable ->
    credits + walker_owed + walker_busy_slots() + (walk_port.valid ? 1 : 0) = SLOTS;

liveness "every request is answered"
  forall t: tag_t do !requests[t].busy end;
