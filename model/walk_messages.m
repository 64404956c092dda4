-- ============================================================================
-- walk_messages.m : walk queue merge, install, wake and replay messages
-- ============================================================================

const
  ENTRY_COUNT       : 2;
  BEAT_COUNT        : 2;
  EPOCH_LAST        : 1;
  CONFIG_EVENTS     : 2;
  RESET_EVENTS      : 1;
  ERRORS            : 1;
  PASS_LIMIT        : 4;
  CHECK_LIVENESS    : 1;

  -- design rules, 1 as proposed and 0 for a bad input (SET_RULE 2 also
  -- counts walks that wait for their read)
  STALE_BIT         : 1;
  STALE_AT_RESPONSE : 1;
  CACHE_CLEAR       : 1;
  SET_RULE          : 1;
  REPLAY_RULE       : 1;
  MERGE_WINDOW      : 1;
  WINDOW_SET_RULE   : 1;
  REPLAY_TAG_CHECK  : 1;
  L2_RESET          : 1;

  -- claim of the specification that a replay finds its group
  CHECK_REPLAY      : 1;

type
  entry_t   : 0 .. ENTRY_COUNT - 1;
  slot_t    : 0 .. ENTRY_COUNT;
  page_t    : enum { PAGE_A, PAGE_B };
  group_t   : 0 .. 3;
  set_t     : 0 .. 1;
  beat_t    : 0 .. BEAT_COUNT - 1;
  count_t   : 0 .. BEAT_COUNT;
  epoch_t   : 0 .. EPOCH_LAST;
  pass_t    : 0 .. PASS_LIMIT;
  role_t    : enum { PRIMARY, SECONDARY };
  kind_t    : enum { WALK_SEGMENT, WALK_GROUP };
  fault_t   : enum { FAULT_NONE, FAULT_PAGE, FAULT_BUS, FAULT_DISABLED };
  state_t   : enum { FREE, PASS, LEAD_WAIT, LEAD_READ, DRAIN, FOLLOW, WOKEN };
  step_t    : enum { STEP_SLB, STEP_READ, STEP_MISS, STEP_RESPOND };
  resume_t  : enum { RESUME_SLB, RESUME_READ, RESUME_FAULT };
  message_t : enum { MSG_MERGE, MSG_LEAD, MSG_READ, MSG_BEAT, MSG_WAKE, MSG_FLUSH };

  origin_t : record
    group : group_t;
    epoch : epoch_t;
  end;

  entry_record : record
    state        : state_t;
    page         : page_t;
    stale        : boolean;
    passes       : pass_t;
    searched     : array [role_t] of boolean;
    vsid         : epoch_t;
    role         : role_t;
    kind         : kind_t;

    -- pipeline pass
    step         : step_t;
    looked       : array [role_t] of boolean;
    late         : array [role_t] of boolean;
    late_segment : boolean;
    result       : fault_t;
    data         : origin_t;

    -- walk
    leader       : entry_t;
    beats        : count_t;
    read_error   : boolean;
    found        : boolean;
    found_vsid   : epoch_t;
    resume       : resume_t;
    installed    : boolean;
  end;

  set_record : record
    valid   : boolean;
    tag     : group_t;
    origin  : array [beat_t] of origin_t;
    filling : boolean;
    filler  : entry_t;
  end;

  slb_record : record
    valid : boolean;
    vsid  : epoch_t;
  end;

  read_record : record
    busy  : boolean;
    kind  : kind_t;
    group : group_t;
    left  : count_t;
  end;

var
  entry       : array [entry_t] of entry_record;
  cache       : array [set_t] of set_record;
  slb         : array [0 .. 1] of slb_record;
  slb_next    : 0 .. 1;
  l2          : array [entry_t] of read_record;
  epoch       : epoch_t;
  enable      : boolean;
  config_left : 0 .. CONFIG_EVENTS;
  reset_left  : 0 .. RESET_EVENTS;

-- ============================================================================
-- Tables in memory
-- ============================================================================

-- At even epochs page A has its PTE in beat 0 of its primary group and page B
-- in the last beat of its secondary group. At odd epochs, after an
-- invalidation, page A has no PTE and page B sits in beat 0 of its primary.
-- Groups 0 and 2 share set 0, groups 1 and 3 set 1. The STE of the one
-- segment is in beat 0, so a read error can follow it.

function primary_group(page : page_t) : group_t;
begin
  if page = PAGE_A then
    return 0;
  else
    return 2;
  end;
end;

function role_group(page : page_t; role : role_t) : group_t;
begin
  if role = PRIMARY then
    return primary_group(page);
  else
    return 3 - primary_group(page);
  end;
end;

function set_of(group : group_t) : set_t;
begin
  return group % 2;
end;

function other(role : role_t) : role_t;
begin
  if role = PRIMARY then
    return SECONDARY;
  else
    return PRIMARY;
  end;
end;

function pte_present(page : page_t; tables : epoch_t) : boolean;
begin
  return page = PAGE_B | tables % 2 = 0;
end;

function pte_group(page : page_t; tables : epoch_t) : group_t;
begin
  if page = PAGE_A then
    return 0;
  elsif tables % 2 = 0 then
    return 1;
  else
    return 2;
  end;
end;

function pte_beat(page : page_t; tables : epoch_t) : beat_t;
begin
  if page = PAGE_B & tables % 2 = 0 then
    return BEAT_COUNT - 1;
  else
    return 0;
  end;
end;

function pte_matches(page : page_t; group : group_t; beat : beat_t; data : origin_t) : boolean;
begin
  return data.group = group
       & pte_present(page, data.epoch)
       & pte_group(page, data.epoch) = group
       & pte_beat(page, data.epoch) = beat;
end;

function key_group(e : entry_t) : group_t;
begin
  return role_group(entry[e].page, entry[e].role);
end;

-- ============================================================================
-- Entry fields
-- ============================================================================

procedure ClearPass(e : entry_t);
begin
  alias x : entry[e] do
    undefine x.step;
    for r : role_t do
      undefine x.looked[r];
      undefine x.late[r];
    end;
    undefine x.late_segment;
    undefine x.result;
    undefine x.data;
  end;
end;

procedure ClearWalk(e : entry_t);
begin
  alias x : entry[e] do
    undefine x.leader;
    undefine x.beats;
    undefine x.read_error;
    undefine x.found;
    undefine x.found_vsid;
    undefine x.resume;
    undefine x.installed;
  end;
end;

procedure StartPass(e : entry_t; step : step_t);
begin
  alias x : entry[e] do
    ClearPass(e);
    ClearWalk(e);
    x.state := PASS;
    x.step  := step;
    for r : role_t do
      x.looked[r] := false;
      x.late[r]   := false;
    end;
    x.late_segment := false;
    assert x.passes < PASS_LIMIT "a request passes the pipeline more often than its walks allow";
    x.passes := x.passes + 1;
  end;
end;

procedure Release(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

-- Looked up again from stage 1, records cleared
procedure Restart(e : entry_t);
begin
  alias x : entry[e] do
    ClearPass(e);
    ClearWalk(e);
    x.state     := WOKEN;
    x.resume    := RESUME_SLB;
    x.installed := false;
    x.stale     := false;
    x.passes    := 0;
    for r : role_t do
      x.searched[r] := false;
    end;
    undefine x.vsid;
    undefine x.role;
    undefine x.kind;
  end;
end;

-- ============================================================================
-- Messages to an entry
-- ============================================================================

-- Every message to an entry passes here, and one that the entry's state does
-- not expect is an error. A beat is expected only by the leader that owns its
-- read ID, and only in order.
procedure Deliver(e : entry_t; message : message_t; leader : entry_t; resume : resume_t; beat : beat_t);
var expected : boolean;
begin
  alias x : entry[e] do
    switch message
    case MSG_MERGE, MSG_LEAD:
      expected := x.state = PASS & x.step = STEP_MISS;
    case MSG_READ:
      expected := x.state = LEAD_WAIT;
    case MSG_BEAT:
      expected := (x.state = LEAD_READ | x.state = DRAIN) & x.beats = beat;
    case MSG_WAKE:
      expected := x.state = FOLLOW | x.state = LEAD_READ | (x.state = PASS & x.step = STEP_MISS);
    case MSG_FLUSH:
      expected := true;
    end;
    if !expected then
      error "an entry receives a message that its state does not expect";
    end;

    switch message
    case MSG_MERGE:
      ClearPass(e);
      x.state  := FOLLOW;
      x.leader := leader;

    case MSG_LEAD:
      ClearPass(e);
      x.state := LEAD_WAIT;

    case MSG_READ:
      x.state      := LEAD_READ;
      x.beats      := 0;
      x.read_error := false;
      x.found      := false;

    case MSG_BEAT:
      x.beats := x.beats + 1;

    case MSG_WAKE:
      ClearPass(e);
      ClearWalk(e);
      x.state     := WOKEN;
      x.resume    := resume;
      x.installed := resume = RESUME_READ;

    case MSG_FLUSH:
      switch x.state
      case FREE, DRAIN:
      case PASS:
        x.stale := true;
      case LEAD_READ:
        x.state := DRAIN;
        x.stale := true;
        for s : set_t do
          if cache[s].filling then
            if cache[s].filler = e then
              cache[s].filling := false;
              undefine cache[s].filler;
            end;
          end;
        end;
      case LEAD_WAIT, FOLLOW, WOKEN:
        Restart(e);
      end;
    end;
  end;
end;

procedure Wake(e : entry_t; resume : resume_t);
begin
  Deliver(e, MSG_WAKE, 0, resume, 0);
end;

-- ============================================================================
-- Pipeline: stage 1 segment lookup, stage 3 read, stage 4 merge check
-- ============================================================================

procedure NextGroup(e : entry_t);
begin
  alias x : entry[e] do
    if !x.searched[other(x.role)] & !x.looked[other(x.role)] then
      x.role := other(x.role);
      x.step := STEP_READ;
    elsif x.searched[PRIMARY] & x.searched[SECONDARY] then
      x.result := FAULT_PAGE;
      x.step   := STEP_RESPOND;
    else
      if !x.searched[PRIMARY] then
        x.role := PRIMARY;
      else
        x.role := SECONDARY;
      end;
      x.kind := WALK_GROUP;
      x.step := STEP_MISS;
    end;
  end;
end;

procedure SegmentLookup(e : entry_t);
var hit : boolean;
begin
  alias x : entry[e] do
    hit := false;
    for i : 0 .. 1 do
      if slb[i].valid & !hit then
        hit    := true;
        x.vsid := slb[i].vsid;
      end;
    end;
    if hit then
      x.role := PRIMARY;
      x.step := STEP_READ;
    else
      x.kind := WALK_SEGMENT;
      x.step := STEP_MISS;
    end;
  end;
end;

-- A replay that does not check the tag takes the set as its group.
procedure GroupRead(e : entry_t; replay : boolean);
var group  : group_t;
var set    : set_t;
var taghit : boolean;
var hit    : boolean;
begin
  alias x : entry[e] do
    group  := key_group(e);
    set    := set_of(group);
    taghit := false;
    hit    := false;
    if cache[set].valid then
      taghit := cache[set].tag = group;
    end;
    if replay & CHECK_REPLAY = 1 then
      assert taghit "a replay woken by a fill finds its group";
    end;
    if replay & REPLAY_TAG_CHECK = 0 then
      taghit := true;
    end;
    if taghit then
      for b : beat_t do
        if !hit & !isundefined(cache[set].origin[b].group) then
          if pte_matches(x.page, group, b, cache[set].origin[b]) then
            hit      := true;
            x.result := FAULT_NONE;
            x.data   := cache[set].origin[b];
            x.step   := STEP_RESPOND;
          end;
        end;
      end;
      if !hit then
        x.searched[x.role] := true;
      end;
    else
      x.looked[x.role] := true;
    end;
    if !hit then
      NextGroup(e);
    end;
  end;
end;

procedure MergeCheck(e : entry_t);
var leader : slot_t;
var window : boolean;
begin
  alias x : entry[e] do
    leader := ENTRY_COUNT;
    for j : entry_t do
      if j != e & leader = ENTRY_COUNT then
        if (entry[j].state = LEAD_WAIT | entry[j].state = LEAD_READ) & !entry[j].stale then
          if entry[j].kind = x.kind then
            if x.kind = WALK_SEGMENT then
              leader := j;
            elsif key_group(j) = key_group(e) then
              leader := j;
            end;
          end;
        end;
      end;
    end;
    if x.kind = WALK_SEGMENT then
      window := x.late_segment;
    else
      window := x.late[x.role];
    end;

    if x.stale & STALE_BIT = 1 then
      Restart(e);
    elsif leader != ENTRY_COUNT then
      Deliver(e, MSG_MERGE, leader, RESUME_SLB, 0);
    elsif window & MERGE_WINDOW = 1 then
      if x.kind = WALK_SEGMENT then
        Wake(e, RESUME_SLB);
      else
        Wake(e, RESUME_READ);
      end;
    elsif !enable then
      x.result := FAULT_DISABLED;
      x.step   := STEP_RESPOND;
    else
      Deliver(e, MSG_LEAD, 0, RESUME_SLB, 0);
    end;
  end;
end;

-- ============================================================================
-- Walk end: install and wake
-- ============================================================================

-- The merge window is taken as exact here: it catches every request that
-- looked before the install and reaches the merge check after it. The
-- pipeline model checks the window in cycles.
procedure MarkLate(kind : kind_t; group : group_t);
begin
  for i : entry_t do
    if entry[i].state = PASS then
      if kind = WALK_SEGMENT then
        if entry[i].step = STEP_MISS then
          if entry[i].kind = WALK_SEGMENT then
            entry[i].late_segment := true;
          end;
        end;
      else
        for r : role_t do
          if entry[i].looked[r] & role_group(entry[i].page, r) = group then
            entry[i].late[r] := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure SlbInstall(vsid : epoch_t);
var slot : 0 .. 2;
begin
  slot := 2;
  for i : 0 .. 1 do
    if !slb[i].valid & slot = 2 then
      slot := i;
    end;
  end;
  if slot = 2 then
    slot     := slb_next;
    slb_next := 1 - slb_next;
  end;
  slb[slot].valid := true;
  slb[slot].vsid  := vsid;
end;

procedure EndWalk(e : entry_t);
var resume : resume_t;
begin
  alias x : entry[e] do
    if x.read_error then
      resume := RESUME_FAULT;
    elsif x.kind = WALK_SEGMENT then
      resume := RESUME_SLB;
    else
      resume := RESUME_READ;
    end;
    if !x.read_error then
      if x.kind = WALK_SEGMENT then
        if x.found then
          SlbInstall(x.found_vsid);
        end;
        MarkLate(WALK_SEGMENT, 0);
      else
        MarkLate(WALK_GROUP, key_group(e));
      end;
    end;
    for j : entry_t do
      if entry[j].state = FOLLOW then
        if entry[j].leader = e then
          Wake(j, resume);
        end;
      end;
    end;
    Wake(e, resume);
  end;
end;

-- A set takes the beats of one fill at a time, beat 0 first.
procedure Install(e : entry_t; group : group_t; beat : beat_t);
var set : set_t;
begin
  set := set_of(group);
  if beat = 0 then
    if cache[set].filling then
      error "a set receives the beats of two walks at once";
    end;
    cache[set].valid   := false;
    undefine cache[set].tag;
    cache[set].filling := true;
    cache[set].filler  := e;
  elsif !cache[set].filling then
    error "a set receives the beats of two walks at once";
  elsif cache[set].filler != e then
    error "a set receives the beats of two walks at once";
  end;
  cache[set].origin[beat].group := group;
  cache[set].origin[beat].epoch := epoch;
  if beat = BEAT_COUNT - 1 then
    cache[set].filling := false;
    undefine cache[set].filler;
    if !entry[e].read_error then
      cache[set].tag   := group;
      cache[set].valid := true;
    end;
  end;
end;

procedure TakeBeat(e : entry_t; kind : kind_t; group : group_t; beat : beat_t; bad : boolean);
begin
  alias x : entry[e] do
    Deliver(e, MSG_BEAT, 0, RESUME_SLB, beat);
    if x.state = LEAD_READ then
      if bad then
        x.read_error := true;
      end;
      if kind = WALK_GROUP then
        Install(e, group, beat);
      elsif !bad & beat = 0 then
        x.found      := true;
        x.found_vsid := epoch;
      end;
      if beat = BEAT_COUNT - 1 then
        EndWalk(e);
      end;
    elsif beat = BEAT_COUNT - 1 then
      Restart(e);
    end;
  end;
end;

-- ============================================================================
-- Response
-- ============================================================================

procedure Respond(e : entry_t);
begin
  alias x : entry[e] do
    if x.stale & STALE_BIT = 1 & STALE_AT_RESPONSE = 1 then
      Restart(e);
    else
      switch x.result
      case FAULT_NONE:
        assert x.data.epoch = epoch & x.vsid = epoch "translation from an old table";
      case FAULT_PAGE:
        assert !pte_present(x.page, epoch) "page fault on a page that is present";
      case FAULT_BUS, FAULT_DISABLED:
      end;
      Release(e);
    end;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    undefine l2[e];
    l2[e].busy := false;
  end;
  for s : set_t do
    undefine cache[s];
    cache[s].valid   := false;
    cache[s].filling := false;
  end;
  for i : 0 .. 1 do
    undefine slb[i];
    slb[i].valid := false;
  end;
  slb_next    := 0;
  epoch       := 0;
  enable      := true;
  config_left := CONFIG_EVENTS;
  reset_left  := RESET_EVENTS;
end;

-- ============================================================================
-- Load-store unit
-- ============================================================================

ruleset page : page_t do
  rule "request accepted"
    exists e : entry_t do entry[e].state = FREE end
  ==>
  var chosen : slot_t;
  begin
    chosen := ENTRY_COUNT;
    for e : entry_t do
      if entry[e].state = FREE & chosen = ENTRY_COUNT then
        chosen := e;
      end;
    end;
    alias x : entry[chosen] do
      undefine x;
      x.page     := page;
      x.stale    := false;
      x.passes   := 0;
      for r : role_t do
        x.searched[r] := false;
      end;
      StartPass(chosen, STEP_SLB);
    end;
  end;
end;

-- ============================================================================
-- Pipeline passes
-- ============================================================================

ruleset e : entry_t do
  rule "stage 1 segment lookup"
    entry[e].state = PASS & entry[e].step = STEP_SLB
  ==>
  begin
    SegmentLookup(e);
  end;

  rule "stage 3 group read"
    entry[e].state = PASS & entry[e].step = STEP_READ
  ==>
  begin
    GroupRead(e, false);
  end;

  rule "stage 4 miss"
    entry[e].state = PASS & entry[e].step = STEP_MISS
  ==>
  begin
    MergeCheck(e);
  end;

  rule "stage 6 response"
    entry[e].state = PASS & entry[e].step = STEP_RESPOND
  ==>
  begin
    Respond(e);
  end;

  -- A replay of a group walk enters at stage 3 and reads in the same step.
  rule "replay"
    entry[e].state = WOKEN
  ==>
  var resume    : resume_t;
  var installed : boolean;
  begin
    resume    := entry[e].resume;
    installed := entry[e].installed;
    switch resume
    case RESUME_SLB:
      StartPass(e, STEP_SLB);
    case RESUME_READ:
      StartPass(e, STEP_READ);
      GroupRead(e, installed);
    case RESUME_FAULT:
      StartPass(e, STEP_RESPOND);
      entry[e].result := FAULT_BUS;
    end;
  end;
end;

-- ============================================================================
-- Walk queue reads
-- ============================================================================

function read_allowed(e : entry_t) : boolean;
var set : set_t;
begin
  if entry[e].kind = WALK_SEGMENT then
    return true;
  end;
  set := set_of(key_group(e));
  for j : entry_t do
    if j != e then
      if (SET_RULE >= 1 & entry[j].state = LEAD_READ) | (SET_RULE = 2 & entry[j].state = LEAD_WAIT) then
        if entry[j].kind = WALK_GROUP then
          if set_of(key_group(j)) = set then
            return false;
          end;
        end;
      end;
      if REPLAY_RULE = 1 & entry[j].state = WOKEN then
        if entry[j].resume = RESUME_READ then
          if set_of(key_group(j)) = set then
            return false;
          end;
        end;
      end;
      if WINDOW_SET_RULE = 1 & entry[j].state = PASS then
        for r : role_t do
          if entry[j].late[r] then
            if set_of(role_group(entry[j].page, r)) = set then
              return false;
            end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

ruleset e : entry_t do
  rule "read issued"
    entry[e].state = LEAD_WAIT & read_allowed(e)
  ==>
  begin
    l2[e].busy := true;
    l2[e].kind := entry[e].kind;
    l2[e].left := BEAT_COUNT;
    if entry[e].kind = WALK_GROUP then
      l2[e].group := key_group(e);
    else
      l2[e].group := 0;
    end;
    Deliver(e, MSG_READ, 0, RESUME_SLB, 0);
  end;
end;

-- ============================================================================
-- L2: beats of different IDs interleave, any beat may carry an error
-- ============================================================================

ruleset e : entry_t; bad : boolean do
  rule "beat returned"
    l2[e].busy & (!bad | ERRORS = 1)
  ==>
  var beat  : beat_t;
  var kind  : kind_t;
  var group : group_t;
  begin
    beat  := BEAT_COUNT - l2[e].left;
    kind  := l2[e].kind;
    group := l2[e].group;
    l2[e].left := l2[e].left - 1;
    if l2[e].left = 0 then
      undefine l2[e];
      l2[e].busy := false;
    end;
    TakeBeat(e, kind, group, beat, bad);
  end;
end;

-- ============================================================================
-- Configuration and reset
-- ============================================================================

procedure Invalidate();
begin
  if STALE_BIT = 1 then
    for e : entry_t do
      Deliver(e, MSG_FLUSH, 0, RESUME_SLB, 0);
    end;
  end;
  for i : 0 .. 1 do
    undefine slb[i];
    slb[i].valid := false;
  end;
  if CACHE_CLEAR = 1 then
    for s : set_t do
      cache[s].valid := false;
      undefine cache[s].tag;
    end;
  end;
  epoch := epoch + 1;
end;

rule "configuration write or flush"
  config_left > 0 & epoch < EPOCH_LAST
==>
begin
  config_left := config_left - 1;
  Invalidate();
end;

rule "configuration reset"
  config_left > 0 & epoch < EPOCH_LAST
==>
begin
  config_left := config_left - 1;
  Invalidate();
  enable := false;
end;

rule "enable write"
  config_left > 0
==>
begin
  config_left := config_left - 1;
  enable      := true;
end;

rule "core reset"
  reset_left > 0
==>
begin
  reset_left := reset_left - 1;
  for e : entry_t do
    Release(e);
    if L2_RESET = 1 then
      undefine l2[e];
      l2[e].busy := false;
    end;
  end;
  for i : 0 .. 1 do
    undefine slb[i];
    slb[i].valid := false;
  end;
  for s : set_t do
    undefine cache[s];
    cache[s].valid   := false;
    cache[s].filling := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a valid set holds one group of the current tables"
  forall s : set_t do
    cache[s].valid ->
      forall b : beat_t do
        !isundefined(cache[s].origin[b].group)
        & cache[s].origin[b].group = cache[s].tag
        & cache[s].origin[b].epoch = epoch
      end
  end;

invariant "the SLB holds one entry a segment, from the current table"
  !(slb[0].valid & slb[1].valid)
  & forall i : 0 .. 1 do slb[i].valid -> slb[i].vsid = epoch end;

-- CHECK_LIVENESS 0 leaves a safety check, for sizes whose liveness pass is too long
liveness "every request can respond"
  CHECK_LIVENESS = 0 | forall e : entry_t do entry[e].state = FREE end;
