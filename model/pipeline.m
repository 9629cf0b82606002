const
  PAGES: 3;
  TAGS: 4;
  GROUPS: 2;
  PENDING: 4;
  WAYS: 2;
  SLOTS: 1;
  MISS_DEPTH: 3;
  HIT_DEPTH: 2;
  MISS_CLASS: 2;
  REFILL_DEPTH: 2;
  VERSIONS: 2;
  SEQ: 4;

type
  page_t: 0..PAGES-1;
  tag_t: scalarset(TAGS);
  group_t: 0..GROUPS-1;
  entry_t: 0..PENDING-1;
  way_t: 0..WAYS-1;
  version_t: 0..VERSIONS-1;
  distance_t: 0..SEQ-1;
  count_t: 0..PENDING;
  ticket_t: 0..MISS_DEPTH-1;
  age_t: 0..MISS_DEPTH-1;
  group_state_t: enum { FREE, WAIT, WALK, READY, DRAIN, DONE };

  stage_t: record
    valid: boolean;
    page: page_t;
    tag: tag_t;
    hit: boolean;
    way: way_t;
    version: version_t;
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
    ticketed: boolean;
    ticket: ticket_t;
    -- checking only: the number of older misses in the queue
    age: age_t;
  end;

  -- the last edge's leave of a miss with a ticket, whose bank's higher tickets
  -- are read one less in this cycle and lowered at its end
  leave_t: record
    valid: boolean;
    bank: group_t;
    ticket: ticket_t;
  end;

  held_t: record
    valid: boolean;
    miss: miss_t;
  end;

  group_entry_t: record
    state: group_state_t;
    page: page_t;
    way: way_t;
    version: version_t;
    head: entry_t;
    tail: entry_t;
    count: count_t;
    record_due: boolean;
    recorded: boolean;
    -- the recorded write number less the pass number, modulo SEQ; the two
    -- free-running counters themselves would only multiply the states
    distance: distance_t;
    passed: boolean;
  end;

  pending_entry_t: record
    used: boolean;
    tag: tag_t;
    page: page_t;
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

  drain_read_t: record
    valid: boolean;
    entry: entry_t;
    tag: tag_t;
    page: page_t;
    link: entry_t;
    last: boolean;
  end;

var
  busy: array [tag_t] of boolean;
  asked: array [tag_t] of page_t;
  stage_d: stage_t;
  stage_r: stage_t;
  stage_s: stage_t;
  tlb: array [way_t] of way_entry_t;
  round_robin: way_t;
  miss_queue: array [0..MISS_DEPTH-1] of miss_t;
  miss_count: 0..MISS_DEPTH;
  -- the misses of each bank that hold a ticket, so also its next ticket
  tickets: array [group_t] of 0..MISS_DEPTH;
  leave: leave_t;
  held: array [group_t] of held_t;
  groups: array [group_t] of group_entry_t;
  newest_group: group_t;
  oldest_woken: group_t;
  pending: array [entry_t] of pending_entry_t;
  link: array [entry_t] of entry_t;
  drain_group: group_t;
  drain_active: boolean;
  drain_left: count_t;
  drain_next: entry_t;
  drain_read: drain_read_t;
  hit_class: array [0..HIT_DEPTH-1] of response_t;
  hit_count: 0..HIT_DEPTH;
  miss_class: array [0..MISS_CLASS-1] of response_t;
  miss_class_count: 0..MISS_CLASS;
  output: response_t;
  output_valid: boolean;
  refill_queue: array [0..REFILL_DEPTH-1] of refill_t;
  refill_count: 0..REFILL_DEPTH;
  credits: 0..SLOTS;
  walker_busy: boolean;
  walker_page: page_t;
  walker_version: array [page_t] of version_t;
  latest: array [page_t] of version_t;
  -- checking only: miss-class responses sent while the drain wants a read and
  -- issues none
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

function filled(s: group_state_t): boolean;
begin
  return s = READY | s = DRAIN | s = DONE;
end;

function lists_consistent(): boolean;
var seen: array [entry_t] of boolean; e: entry_t;
begin
  for f: entry_t do
    seen[f] := false;
  end;
  for g: group_t do
    if groups[g].count > 0 then
      if groups[g].state = FREE | groups[g].state = DONE then
        return false;
      endif;
      e := groups[g].head;
      for i: 1..PENDING do
        if i <= groups[g].count then
          if seen[e] | !pending[e].used | pending[e].page != groups[g].page then
            return false;
          endif;
          seen[e] := true;
          if i = groups[g].count then
            if e != groups[g].tail then
              return false;
            endif;
          else
            e := link[e];
          endif;
        endif;
      end;
    elsif groups[g].state = WAIT | groups[g].state = WALK | groups[g].state = READY then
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

-- a ticket as it is read in this cycle
function settled(m: miss_t; l: leave_t): ticket_t;
begin
  if l.valid & m.ticketed & bank_of(m.page) = l.bank & m.ticket > l.ticket then
    return m.ticket - 1;
  endif;
  return m.ticket;
end;

function tickets_consistent(): boolean;
var holders: 0..MISS_DEPTH; ages: 0..MISS_DEPTH;
begin
  for b: group_t do
    for t: ticket_t do
      holders := 0;
      for i: 0..MISS_DEPTH-1 do
        if i < miss_count & bank_of(miss_queue[i].page) = b & miss_queue[i].ticketed then
          if settled(miss_queue[i], leave) = t then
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
        if miss_queue[j].ticketed
           & (settled(miss_queue[i], leave) < settled(miss_queue[j], leave)) != (miss_queue[i].age < miss_queue[j].age) then
          return false;
        endif;
      endif;
    end;
  end;
  return true;
end;

-- the head's ticket is already settled
function yields(m: miss_t; count: 0..MISS_DEPTH): boolean;
begin
  if m.ticketed then
    return m.ticket != 0;
  endif;
  return count != 0;
end;

-- a miss that takes its bank's held slot or free entry must not pass an older
-- miss of that bank that still needs one for another page
function passes_older(taker: miss_t; group: group_entry_t): boolean;
var b: group_t;
begin
  b := bank_of(taker.page);
  for i: 1..MISS_DEPTH-1 do
    if i < miss_count then
      alias m: miss_queue[i] do
        if bank_of(m.page) = b & m.age < taker.age & m.page != taker.page
           & (group.state = FREE | group.page != m.page) then
          return true;
        endif;
      end;
    endif;
  end;
  return false;
end;

procedure clear_miss(var m: miss_t);
begin
  undefine m.page;
  undefine m.tag;
  undefine m.way;
  undefine m.ticketed;
  undefine m.ticket;
  undefine m.age;
end;

procedure deliver(r: response_t);
begin
  if !busy[r.tag] then
    error "response for a tag that is not outstanding";
  endif;
  assert asked[r.tag] = r.page "response carries another page's translation";
  busy[r.tag] := false;
  undefine asked[r.tag];
end;

-- one clock edge; every decision reads the state at the start of the cycle
procedure cycle(request: boolean; var tag: tag_t; page: page_t; fill: boolean; rsp_ready: boolean);
var
  o_groups: array [group_t] of group_entry_t;
  o_pending: array [entry_t] of pending_entry_t;
  o_link: array [entry_t] of entry_t;
  o_held: array [group_t] of held_t;
  o_miss_count: 0..MISS_DEPTH;
  o_miss_class_count: 0..MISS_CLASS;
  o_refill_count: 0..REFILL_DEPTH;
  o_drain_read: drain_read_t;
  o_drain_active: boolean;
  o_drain_left: count_t;
  o_oldest_woken: group_t;
  o_in_flight: 0..3;
  o_hit_count: 0..HIT_DEPTH;
  idle: boolean;
  o_walker_busy: boolean;
  o_walker_page: page_t;
  o_credits: 0..SLOTS;
  o_tickets: array [group_t] of 0..MISS_DEPTH;
  keep_slot: boolean;
  wanted: boolean;
  miss_popped: boolean;
  head: miss_t;
  requeue: boolean;
  pops: 0..1;
  next_free: entry_t;
  have_free: boolean;
  allocated: boolean;
  refill: boolean;
  refill_group: group_t;
  b: group_t;
  g: group_t;
  w: way_t;
  found: boolean;
  issue: boolean;
  address: entry_t;
begin
  o_groups := groups;
  o_pending := pending;
  o_link := link;
  o_held := held;
  o_miss_count := miss_count;
  o_miss_class_count := miss_class_count;
  o_refill_count := refill_count;
  o_drain_read := drain_read;
  o_drain_active := drain_active;
  o_drain_left := drain_left;
  o_oldest_woken := oldest_woken;
  o_in_flight := (stage_d.valid ? 1 : 0) + (stage_r.valid ? 1 : 0) + (stage_s.valid ? 1 : 0);
  o_hit_count := hit_count;
  o_walker_busy := walker_busy;
  undefine o_walker_page;
  if walker_busy then
    o_walker_page := walker_page;
  endif;
  o_credits := credits;
  o_tickets := tickets;
  -- every ticket is read as settled by the last edge's leave, and is stored
  -- so at this edge, unless its miss is written again; a requeued head is
  -- written with the settled ticket
  for i: 0..MISS_DEPTH-1 do
    if i < miss_count & miss_queue[i].ticketed then
      miss_queue[i].ticket := settled(miss_queue[i], leave);
    endif;
  end;
  leave.valid := false;
  undefine leave.bank;
  undefine leave.ticket;
  miss_popped := false;
  undefine head;
  requeue := false;
  pops := 0;
  allocated := false;

  -- output register and arbiter, hits first
  if output_valid & rsp_ready then
    deliver(output);
    output_valid := false;
    undefine output;
  endif;
  if !output_valid then
    if hit_count > 0 then
      output := hit_class[0];
      output_valid := true;
      for i: 0..HIT_DEPTH-2 do
        hit_class[i] := hit_class[i+1];
      end;
      undefine hit_class[HIT_DEPTH-1];
      hit_count := hit_count - 1;
    elsif miss_class_count > 0 then
      output := miss_class[0];
      output_valid := true;
      for i: 0..MISS_CLASS-1 do
        if i < MISS_CLASS-1 then
          miss_class[i] := miss_class[i+1];
        endif;
      end;
      undefine miss_class[MISS_CLASS-1];
      miss_class_count := miss_class_count - 1;
      miss_popped := true;
    endif;
  endif;

  -- next free pending entry
  have_free := false;
  for e: entry_t do
    if !o_pending[e].used & !have_free then
      next_free := e;
      have_free := true;
    endif;
  end;

  -- group table: the held miss wins the allocation
  for h: group_t do
    if !allocated & o_held[h].valid & o_groups[h].state = FREE & have_free then
      allocated := true;
      groups[h].state := WAIT;
      groups[h].page := o_held[h].miss.page;
      groups[h].way := o_held[h].miss.way;
      groups[h].head := next_free;
      groups[h].tail := next_free;
      groups[h].count := 1;
      pending[next_free].used := true;
      pending[next_free].tag := o_held[h].miss.tag;
      pending[next_free].page := o_held[h].miss.page;
      undefine link[next_free];
      newest_group := h;
      held[h].valid := false;
      clear_miss(held[h].miss);
    endif;
  end;

  -- group table: compare the head of the miss queue
  if o_miss_count > 0 then
    head := miss_queue[0];
    b := bank_of(head.page);
    if o_groups[b].state != FREE & o_groups[b].page = head.page then
      if o_groups[b].state = WAIT | o_groups[b].state = WALK then
        if have_free & !allocated then
          -- append: payload and link written at this edge
          allocated := true;
          pending[next_free].used := true;
          pending[next_free].tag := head.tag;
          pending[next_free].page := head.page;
          undefine link[next_free];
          link[o_groups[b].tail] := next_free;
          groups[b].tail := next_free;
          groups[b].count := o_groups[b].count + 1;
          pops := 1;
        endif;
      -- the miss class has one write port, so a late hit waits at the head
      -- while a drained response lands, even with a slot to spare. While the
      -- drain has a list to walk, the late hit also leaves one slot free, or
      -- a stream of late hits could hold off every drain read.
      else
        keep_slot := o_drain_active | exists h: group_t do o_groups[h].state = READY end;
        if !o_drain_read.valid & o_miss_class_count + (keep_slot ? 1 : 0) < MISS_CLASS then
        assert o_groups[b].version = latest[head.page] "late hit returns an old translation";
        miss_class[miss_class_count].tag := head.tag;
        miss_class[miss_class_count].page := head.page;
        miss_class[miss_class_count].version := o_groups[b].version;
          miss_class_count := miss_class_count + 1;
          pops := 1;
        endif;
      endif;
    -- only the holder of ticket 0 may go on
    elsif o_held[b].valid | yields(head, o_tickets[b]) then
      requeue := true;
      pops := 1;
    elsif o_groups[b].state != FREE then
      assert !passes_older(head, o_groups[b]) "held slot taken past an older miss";
      held[b].valid := true;
      held[b].miss := head;
      undefine held[b].miss.ticketed;
      undefine held[b].miss.ticket;
      undefine held[b].miss.age;
      pops := 1;
    elsif have_free & !allocated then
      assert !tlb_holds(head.page) "allocation for a page the TLB holds";
      assert !passes_older(head, o_groups[b]) "free entry taken past an older miss";
      allocated := true;
      groups[b].state := WAIT;
      groups[b].page := head.page;
      groups[b].way := head.way;
      groups[b].head := next_free;
      groups[b].tail := next_free;
      groups[b].count := 1;
      pending[next_free].used := true;
      pending[next_free].tag := head.tag;
      pending[next_free].page := head.page;
      undefine link[next_free];
      newest_group := b;
      pops := 1;
    endif;
  endif;

  if pops = 1 then
    for i: 0..MISS_DEPTH-2 do
      miss_queue[i] := miss_queue[i+1];
    end;
    clear_miss(miss_queue[MISS_DEPTH-1]);
    miss_count := miss_count - 1;
    for h: group_t do
      if o_groups[h].recorded & !o_groups[h].passed then
        groups[h].distance := (o_groups[h].distance + SEQ - 1) % SEQ;
      endif;
    end;
  endif;

  -- the first requeue takes the bank's count as its ticket, unless the head
  -- stays because nothing is behind it; the count is below the queue's size
  -- while the head holds no ticket, so no ticket is refused. A head leaving
  -- by pop or hold with a ticket lowers the count at this edge, and the
  -- bank's higher tickets are read one less in the next cycle and lowered at
  -- its end.
  if requeue then
    if !head.ticketed & o_miss_count > 1 then
      assert o_tickets[b] < MISS_DEPTH "ticket refused";
      head.ticketed := true;
      head.ticket := o_tickets[b];
      tickets[b] := o_tickets[b] + 1;
    endif;
    miss_queue[miss_count] := head;
    miss_count := miss_count + 1;
  elsif pops = 1 then
    if head.ticketed then
      tickets[b] := o_tickets[b] - 1;
      leave.valid := true;
      leave.bank := b;
      leave.ticket := head.ticket;
    endif;
    for i: 0..MISS_DEPTH-1 do
      if i < miss_count & miss_queue[i].age > head.age then
        miss_queue[i].age := miss_queue[i].age - 1;
      endif;
    end;
  endif;

  -- result register: hit to the hit class, miss to the miss queue behind a requeue
  if stage_s.valid then
    if stage_s.hit then
      assert stage_s.version = latest[stage_s.page] "hit returns an old translation";
      hit_class[hit_count].tag := stage_s.tag;
      hit_class[hit_count].page := stage_s.page;
      hit_class[hit_count].version := stage_s.version;
      hit_count := hit_count + 1;
    else
      miss_queue[miss_count].page := stage_s.page;
      miss_queue[miss_count].tag := stage_s.tag;
      miss_queue[miss_count].way := stage_s.way;
      miss_queue[miss_count].ticketed := false;
      undefine miss_queue[miss_count].ticket;
      miss_queue[miss_count].age := miss_count;
      miss_count := miss_count + 1;
    endif;
  endif;
  stage_s := stage_r;

  -- record the write number one edge after the refill, once every lookup that
  -- read before the write has left the result register
  for h: group_t do
    if o_groups[h].record_due then
      groups[h].record_due := false;
      groups[h].recorded := true;
      groups[h].distance := miss_count % SEQ;
    endif;
  end;

  -- TLB port: refill write ahead of the lookup
  refill := refill_count > 0;
  if refill then
    refill_group := refill_queue[0].group;
    alias r: refill_queue[0] do
      for v: way_t do
        if tlb[v].valid & tlb[v].page = r.page & v != r.way then
          error "refill writes a page the TLB already holds";
        endif;
      end;
      tlb[r.way].valid := true;
      tlb[r.way].page := r.page;
      tlb[r.way].version := r.version;
    end;
    for i: 0..REFILL_DEPTH-2 do
      refill_queue[i] := refill_queue[i+1];
    end;
    undefine refill_queue[REFILL_DEPTH-1];
    refill_count := refill_count - 1;
    groups[refill_group].record_due := true;
  endif;

  -- decode stage reads the set unless the refill took the port
  if stage_d.valid & !refill then
    stage_r := stage_d;
    found := false;
    for v: way_t do
      if tlb[v].valid & tlb[v].page = stage_d.page then
        found := true;
        stage_r.hit := true;
        stage_r.version := tlb[v].version;
        stage_r.way := v;
      endif;
    end;
    if !found then
      stage_r.hit := false;
      undefine stage_r.version;
      if exists v: way_t do !tlb[v].valid end then
        w := WAYS-1;
        for v: way_t do
          if !tlb[v].valid & v < w then
            w := v;
          endif;
        end;
      else
        w := round_robin;
        round_robin := (round_robin + 1) % WAYS;
      endif;
      stage_r.way := w;
    endif;
    stage_d.valid := false;
    undefine stage_d.page;
    undefine stage_d.tag;
    undefine stage_d.hit;
    undefine stage_d.way;
    undefine stage_d.version;
  else
    stage_r.valid := false;
    undefine stage_r.page;
    undefine stage_r.tag;
    undefine stage_r.hit;
    undefine stage_r.way;
    undefine stage_r.version;
  endif;

  -- req_ready is registered, so it is judged on the counts at the start of the cycle
  if request then
    assert !busy[tag] "environment reuses a busy tag";
    if !stage_d.valid & MISS_DEPTH - o_miss_count > o_in_flight & HIT_DEPTH - o_hit_count > o_in_flight then
      busy[tag] := true;
      asked[tag] := page;
      stage_d.valid := true;
      stage_d.page := page;
      stage_d.tag := tag;
    endif;
  endif;

  -- walk: oldest allocation first
  if o_credits > 0 then
    found := false;
    for h: group_t do
      if !found & o_groups[h].state = WAIT
         & !(o_groups[1-h].state = WAIT & newest_group = h) then
        found := true;
        groups[h].state := WALK;
        credits := credits - 1;
        walker_busy := true;
        walker_page := o_groups[h].page;
      endif;
    end;
  endif;

  -- fill: merge first, then fill
  if fill & o_walker_busy & o_refill_count < REFILL_DEPTH then
    found := false;
    for h: group_t do
      if o_groups[h].state = WALK & o_groups[h].page = o_walker_page then
        found := true;
        groups[h].state := READY;
        groups[h].version := walker_version[o_walker_page];
        if o_groups[1-h].state = READY then
          oldest_woken := 1-h;
        else
          oldest_woken := h;
        endif;
        refill_queue[refill_count].group := h;
        refill_queue[refill_count].way := o_groups[h].way;
        refill_queue[refill_count].page := o_walker_page;
        refill_queue[refill_count].version := walker_version[o_walker_page];
        refill_count := refill_count + 1;
      endif;
    end;
    if !found then
      error "fill that matches no walking group";
    endif;
    latest[o_walker_page] := walker_version[o_walker_page];
    walker_version[o_walker_page] := (walker_version[o_walker_page] + 1) % VERSIONS;
    walker_busy := false;
    undefine walker_page;
    credits := credits + 1;
  endif;

  -- drain: the read data of the last edge gives this response and the next address
  if o_drain_read.valid then
    g := drain_group;
    assert o_pending[o_drain_read.entry].used "drain reads a free entry";
    assert o_drain_read.page = o_groups[g].page "drain reads another group's entry";
    assert o_groups[g].version = latest[o_groups[g].page] "drain returns an old translation";
    miss_class[miss_class_count].tag := o_drain_read.tag;
    miss_class[miss_class_count].page := o_groups[g].page;
    miss_class[miss_class_count].version := o_groups[g].version;
    miss_class_count := miss_class_count + 1;
    pending[o_drain_read.entry].used := false;
    undefine pending[o_drain_read.entry].tag;
    undefine pending[o_drain_read.entry].page;
    undefine link[o_drain_read.entry];
    groups[g].count := groups[g].count - 1;
    if o_drain_read.last then
      groups[g].state := DONE;
      undefine groups[g].head;
      undefine groups[g].tail;
      drain_active := false;
      undefine drain_group;
    else
      groups[g].head := o_drain_read.link;
      drain_next := o_drain_read.link;
    endif;
  endif;

  -- any miss at the head keeps the last miss-class slot, late hit or not,
  -- because the late-hit decision comes too late for the read
  issue := o_miss_class_count + (o_drain_read.valid ? 1 : 0) + (o_miss_count > 0 ? 1 : 0) < MISS_CLASS;
  undefine drain_read;
  drain_read.valid := false;
  idle := !o_drain_active | (o_drain_read.valid & o_drain_read.last);
  if o_groups[o_oldest_woken].state = READY then
    g := o_oldest_woken;
  else
    g := 1 - o_oldest_woken;
  endif;
  if issue & o_drain_active & o_drain_left > 0 then
    if o_drain_read.valid then
      address := o_drain_read.link;
    else
      address := drain_next;
    endif;
    drain_read.valid := true;
    drain_read.entry := address;
    drain_read.tag := o_pending[address].tag;
    drain_read.page := o_pending[address].page;
    drain_left := drain_left - 1;
    drain_read.last := drain_left = 0;
  elsif issue & idle & o_groups[g].state = READY then
    address := o_groups[g].head;
    drain_active := true;
    drain_group := g;
    groups[g].state := DRAIN;
    drain_read.valid := true;
    drain_read.entry := address;
    drain_read.tag := o_pending[address].tag;
    drain_read.page := o_pending[address].page;
    drain_left := o_groups[g].count - 1;
    drain_read.last := drain_left = 0;
  endif;
  -- the tail's link word is stale and never followed
  if drain_read.valid then
    if drain_read.last then
      undefine drain_read.link;
    else
      drain_read.link := o_link[address];
    endif;
  endif;
  if !drain_read.valid then
    undefine drain_read.entry;
    undefine drain_read.tag;
    undefine drain_read.page;
    undefine drain_read.link;
    undefine drain_read.last;
  endif;
  if !drain_active then
    drain_left := 0;
    undefine drain_next;
  endif;

  -- drain held off by miss responses
  wanted := (o_drain_active & o_drain_left > 0) | (idle & o_groups[g].state = READY);
  if drain_read.valid | !wanted then
    drain_wait := 0;
  elsif miss_popped then
    if drain_wait = MISS_CLASS then
      error "miss responses hold off the drain";
    endif;
    drain_wait := drain_wait + 1;
  endif;

  -- passed flag, then free a DONE group whose flag is set
  for h: group_t do
    if o_groups[h].recorded & !o_groups[h].passed & o_groups[h].distance = 0 then
      groups[h].passed := true;
      undefine groups[h].distance;
    endif;
    if o_groups[h].state = DONE & o_groups[h].passed then
      groups[h].state := FREE;
      undefine groups[h].page;
      undefine groups[h].way;
      undefine groups[h].version;
      groups[h].count := 0;
      groups[h].recorded := false;
      undefine groups[h].distance;
      groups[h].passed := false;
    endif;
  end;
end;


startstate
  for t: tag_t do
    busy[t] := false;
    undefine asked[t];
  end;
  undefine stage_d;
  stage_d.valid := false;
  undefine stage_r;
  stage_r.valid := false;
  undefine stage_s;
  stage_s.valid := false;
  for w: way_t do
    tlb[w].valid := false;
    undefine tlb[w].page;
    undefine tlb[w].version;
  end;
  round_robin := 0;
  for i: 0..MISS_DEPTH-1 do
    clear_miss(miss_queue[i]);
  end;
  miss_count := 0;
  for g: group_t do
    tickets[g] := 0;
    held[g].valid := false;
    clear_miss(held[g].miss);
    undefine groups[g];
    groups[g].state := FREE;
    groups[g].count := 0;
    groups[g].record_due := false;
    groups[g].recorded := false;
    groups[g].passed := false;
  end;
  leave.valid := false;
  undefine leave.bank;
  undefine leave.ticket;
  newest_group := 0;
  oldest_woken := 0;
  for e: entry_t do
    pending[e].used := false;
    undefine pending[e].tag;
    undefine pending[e].page;
    undefine link[e];
  end;
  undefine drain_group;
  drain_active := false;
  drain_left := 0;
  undefine drain_next;
  undefine drain_read;
  drain_read.valid := false;
  for i: 0..HIT_DEPTH-1 do
    undefine hit_class[i];
  end;
  hit_count := 0;
  for i: 0..MISS_CLASS-1 do
    undefine miss_class[i];
  end;
  miss_class_count := 0;
  undefine output;
  output_valid := false;
  for i: 0..REFILL_DEPTH-1 do
    undefine refill_queue[i];
  end;
  refill_count := 0;
  credits := SLOTS;
  walker_busy := false;
  undefine walker_page;
  for p: page_t do
    walker_version[p] := 0;
    latest[p] := 0;
  end;
  drain_wait := 0;
end;

ruleset t: tag_t; p: page_t; fill: boolean; rsp_ready: boolean do
  rule "cycle with a request"
    !busy[t]
  ==>
  begin
    cycle(true, t, p, fill, rsp_ready);
  end;
end;

ruleset fill: boolean; rsp_ready: boolean do
  rule "cycle"
    true
  ==>
  var t: tag_t;
  begin
    undefine t;
    cycle(false, t, 0, fill, rsp_ready);
  end;
end;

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

invariant "walks within the walker's slots"
  credits + (walker_busy ? 1 : 0) = SLOTS;

liveness "every request is answered"
  forall t: tag_t do !busy[t] end;
