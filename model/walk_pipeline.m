-- ============================================================================
-- walk_pipeline.m : lookup pipeline and walk queue, cycle by cycle
-- ============================================================================

const
  ENTRY_COUNT       : 2;
  BEAT_COUNT        : 4;
  EPOCH_LAST        : 1;
  SKIP_LIMIT        : 2;
  WINDOW            : 3;
  PASS_LIMIT        : 4;
  ERRORS            : 1;
  SEGMENTS          : 2;
  CHECK_LIVENESS    : 1;

  -- design rules, 1 as proposed and 0 for a bad input
  STALE_BIT         : 1;
  STALE_AT_RESPONSE : 1;
  CACHE_CLEAR       : 1;
  DRAIN_RULE        : 1;
  RECORD_CLEAR      : 1;
  SET_RULE          : 1;
  REPLAY_RULE       : 1;
  FAULT_WAKE        : 1;
  JOIN_WAKE         : 1;
  WINDOW_ADVANCES   : 1;
  WINDOW_SET_RULE   : 1;
  REPLAY_TAG_CHECK  : 1;
  STEER_WAIT        : 1;
  STEER_QUEUE       : 1;

  -- claim of the specification that a replay finds its group
  CHECK_REPLAY      : 1;

type
  entry_t    : 0 .. ENTRY_COUNT - 1;
  slot_t     : 0 .. ENTRY_COUNT;
  stage_t    : 0 .. 6;
  page_t     : enum { PAGE_A, PAGE_B };
  group_t    : 0 .. 3;
  segment_t  : 0 .. SEGMENTS - 1;
  set_t      : 0 .. 1;
  beat_t     : 0 .. BEAT_COUNT - 1;
  left_t     : 0 .. BEAT_COUNT;
  epoch_t    : 0 .. EPOCH_LAST;
  pass_t     : 0 .. PASS_LIMIT;
  window_t   : 0 .. WINDOW;
  role_t     : enum { PRIMARY, SECONDARY };
  kind_t     : enum { WALK_SEGMENT, WALK_GROUP };
  fault_t    : enum { FAULT_NONE, FAULT_PAGE, FAULT_BUS };
  state_t    : enum { FREE, PIPE, SECOND, LEAD_WAIT, LEAD_READ, DRAIN, FOLLOW, WOKEN };
  read_t     : enum { READ_NONE, READ_TAG_MISS, READ_NO_MATCH, READ_MATCH };
  resume_t   : enum { RESUME_SLB, RESUME_READ, RESUME_FAULT };

  origin_t : record
    group : group_t;
    epoch : epoch_t;
  end;

  entry_record : record
    state      : state_t;
    page       : page_t;
    stale      : boolean;
    passes     : pass_t;
    searched   : array [role_t] of boolean;

    -- pass
    looked     : array [role_t] of boolean;
    slb_hit    : boolean;
    vsid       : epoch_t;
    role       : role_t;
    read       : read_t;
    data       : origin_t;
    result     : fault_t;
    lost       : boolean;

    -- walk
    kind       : kind_t;
    leader     : entry_t;
    beats      : left_t;
    read_error : boolean;
    found      : boolean;
    found_vsid : epoch_t;
    resume     : resume_t;
    installed  : boolean;
  end;

  window_record : record
    left  : window_t;
    kind  : kind_t;
    group : group_t;
  end;

  set_record : record
    valid   : boolean;
    tag     : group_t;
    origin  : array [beat_t] of origin_t;
    filling : boolean;
    filler  : entry_t;
  end;

  slb_record : record
    valid   : boolean;
    segment : segment_t;
    vsid    : epoch_t;
  end;

  read_record : record
    busy  : boolean;
    kind  : kind_t;
    group : group_t;
    left  : left_t;
  end;

  beat_record : record
    valid : boolean;
    id    : entry_t;
    index : beat_t;
    bad   : boolean;
    kind  : kind_t;
    group : group_t;
  end;

var
  entry       : array [entry_t] of entry_record;
  window      : array [entry_t] of window_record;
  pipe        : array [stage_t] of slot_t;
  skid        : slot_t;
  steer       : array [0 .. 1] of slot_t;
  cache       : array [set_t] of set_record;
  slb         : array [0 .. 1] of slb_record;
  slb_next    : 0 .. 1;
  l2          : array [entry_t] of read_record;
  skip        : 0 .. SKIP_LIMIT;
  beat        : beat_record;
  epoch       : epoch_t;
  config_left : 0 .. EPOCH_LAST;

-- ============================================================================
-- Tables in memory
-- ============================================================================

-- At even epochs page A has its PTE in beat 0 of its primary group and page B
-- in the last beat of its secondary group. At odd epochs, after an
-- invalidation, page A has no PTE and page B sits in beat 0 of its primary.
-- Groups 0 and 2 share set 0, groups 1 and 3 set 1.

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

function pte_matches(page : page_t; group : group_t; index : beat_t; data : origin_t) : boolean;
begin
  return data.group = group
       & pte_present(page, data.epoch)
       & pte_group(page, data.epoch) = group
       & pte_beat(page, data.epoch) = index;
end;

-- Page B has a segment of its own when SEGMENTS is 2. Both STEs share one
-- segment-table group, segment s in beat s.
function segment_of(page : page_t) : segment_t;
begin
  if SEGMENTS = 2 & page = PAGE_B then
    return SEGMENTS - 1;
  else
    return 0;
  end;
end;

function key_group(e : entry_t) : group_t;
begin
  return role_group(entry[e].page, entry[e].role);
end;

-- Merge key of a walk: the group, or the segment of a segment walk
function walk_key(e : entry_t) : group_t;
begin
  if entry[e].kind = WALK_SEGMENT then
    return segment_of(entry[e].page);
  else
    return key_group(e);
  end;
end;

-- ============================================================================
-- Entry fields
-- ============================================================================

procedure ClearPass(e : entry_t);
begin
  alias x : entry[e] do
    for r : role_t do
      undefine x.looked[r];
    end;
    undefine x.slb_hit;
    undefine x.read;
    undefine x.data;
    undefine x.result;
    undefine x.lost;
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

procedure EnterPipe(e : entry_t);
begin
  alias x : entry[e] do
    x.state := PIPE;
    ClearPass(e);
    for r : role_t do
      x.looked[r] := false;
    end;
    ClearWalk(e);
    assert x.passes < PASS_LIMIT "a request passes the pipeline more often than its walks allow";
    x.passes := x.passes + 1;
  end;
end;

procedure Release(e : entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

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
    if RECORD_CLEAR = 1 then
      for r : role_t do
        x.searched[r] := false;
      end;
    end;
    undefine x.vsid;
    undefine x.role;
    undefine x.kind;
  end;
end;

procedure Wake(e : entry_t; resume : resume_t);
begin
  alias x : entry[e] do
    ClearPass(e);
    ClearWalk(e);
    x.state     := WOKEN;
    x.resume    := resume;
    x.installed := resume = RESUME_READ;
  end;
end;

-- ============================================================================
-- Stage 3 read and stage 4 decision
-- ============================================================================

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
    if cache[set].valid then
      taghit := cache[set].tag = group;
    end;
    if replay & CHECK_REPLAY = 1 then
      assert taghit "a replay woken by a fill finds its group";
    end;
    if replay & REPLAY_TAG_CHECK = 0 then
      taghit := true;
    end;
    x.read := READ_TAG_MISS;
    if taghit then
      x.read := READ_NO_MATCH;
      hit    := false;
      for b : beat_t do
        if !hit & !isundefined(cache[set].origin[b].group) then
          if pte_matches(x.page, group, b, cache[set].origin[b]) then
            hit    := true;
            x.read := READ_MATCH;
            x.data := cache[set].origin[b];
          end;
        end;
      end;
    end;
  end;
end;

-- True when a walk that ended within the window has this key
function in_window(kind : kind_t; group : group_t) : boolean;
begin
  for j : entry_t do
    if window[j].left > 0 then
      if window[j].kind = kind then
        if window[j].group = group then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure MergeCheck(e : entry_t);
var leader : slot_t;
var group  : group_t;
begin
  alias x : entry[e] do
    leader := ENTRY_COUNT;
    group  := walk_key(e);
    for j : entry_t do
      if j != e & leader = ENTRY_COUNT then
        if (entry[j].state = LEAD_WAIT | entry[j].state = LEAD_READ) & !entry[j].stale then
          if entry[j].kind = x.kind & walk_key(j) = group then
            leader := j;
          end;
        end;
      end;
    end;
    if leader != ENTRY_COUNT then
      ClearPass(e);
      x.state  := FOLLOW;
      x.leader := leader;
    elsif in_window(x.kind, group) then
      if x.kind = WALK_SEGMENT then
        Wake(e, RESUME_SLB);
      else
        Wake(e, RESUME_READ);
      end;
    else
      ClearPass(e);
      x.state := LEAD_WAIT;
    end;
  end;
end;

-- The steer register takes a secondary read first and the steer queue the
-- one behind it. Without STEER_QUEUE the register is alone.
procedure SteerPush(e : entry_t);
begin
  if steer[0] = ENTRY_COUNT then
    steer[0] := e;
  elsif steer[1] = ENTRY_COUNT & STEER_QUEUE = 1 then
    steer[1] := e;
  else
    error "a secondary read steers with the steer queue full";
  end;
end;

-- onward is set when the request goes on to stage 5
procedure Stage4(e : entry_t; var onward : boolean);
begin
  onward := false;
  alias x : entry[e] do
    if x.stale & STALE_BIT = 1 then
      Restart(e);
    elsif x.read = READ_NONE then
      if !isundefined(x.result) then
        onward := true;
      else
        x.kind := WALK_SEGMENT;
        MergeCheck(e);
      end;
    elsif x.read = READ_MATCH then
      x.result := FAULT_NONE;
      onward   := true;
    else
      if x.read = READ_NO_MATCH then
        x.searched[x.role] := true;
      else
        x.looked[x.role] := true;
      end;
      undefine x.read;
      if !x.searched[other(x.role)] & !x.looked[other(x.role)] then
        x.role  := other(x.role);
        x.state := SECOND;
        SteerPush(e);
      elsif x.searched[PRIMARY] & x.searched[SECONDARY] then
        x.result := FAULT_PAGE;
        onward   := true;
      else
        if !x.searched[PRIMARY] then
          x.role := PRIMARY;
        else
          x.role := SECONDARY;
        end;
        x.kind := WALK_GROUP;
        MergeCheck(e);
      end;
    end;
  end;
end;

-- ============================================================================
-- Stage 6 response
-- ============================================================================

-- Old rule of STEER_WAIT 0: the walk queue replays a lost secondary read
-- from stage 3, at the secondary group once the primary was searched with no
-- match and at the primary otherwise.
procedure ReturnLost(e : entry_t);
begin
  alias x : entry[e] do
    ClearPass(e);
    ClearWalk(e);
    x.state     := WOKEN;
    x.resume    := RESUME_READ;
    x.installed := false;
    if x.searched[PRIMARY] then
      x.role := SECONDARY;
    else
      x.role := PRIMARY;
    end;
  end;
end;

procedure Respond(e : entry_t);
begin
  alias x : entry[e] do
    if x.stale & STALE_BIT = 1 & STALE_AT_RESPONSE = 1 then
      Restart(e);
    elsif !isundefined(x.lost) then
      ReturnLost(e);
    else
      switch x.result
      case FAULT_NONE:
        assert x.data.epoch = epoch & x.vsid = epoch "translation from an old table";
      case FAULT_PAGE:
        assert !pte_present(x.page, epoch) "page fault on a page that is present";
      case FAULT_BUS:
      end;
      Release(e);
    end;
  end;
end;

-- ============================================================================
-- Walk end
-- ============================================================================

procedure SlbInstall(segment : segment_t; vsid : epoch_t);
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
  slb[slot].valid   := true;
  slb[slot].segment := segment;
  slb[slot].vsid    := vsid;
end;

-- Without FAULT_WAKE a walk that ends in a read error wakes nobody and its
-- leader keeps its entry.
procedure EndWalk(e : entry_t; joined : slot_t);
var resume : resume_t;
begin
  alias x : entry[e] do
    if x.read_error & FAULT_WAKE = 0 then
      return;
    end;
    if x.read_error then
      resume := RESUME_FAULT;
    elsif x.kind = WALK_SEGMENT then
      resume := RESUME_SLB;
    else
      resume := RESUME_READ;
    end;
    if !x.read_error then
      if x.kind = WALK_SEGMENT & x.found then
        SlbInstall(segment_of(x.page), x.found_vsid);
      end;
      window[e].group := walk_key(e);
      window[e].left := WINDOW;
      window[e].kind := x.kind;
    end;
    for j : entry_t do
      if entry[j].state = FOLLOW then
        if entry[j].leader = e & (JOIN_WAKE = 1 | j != joined) then
          assert entry[j].kind = x.kind & walk_key(j) = walk_key(e)
            "a follower is woken by the walk it joined";
          Wake(j, resume);
        end;
      end;
    end;
    Wake(e, resume);
  end;
end;

-- A beat is expected only by the leader that owns its read ID, and only in
-- order. A set takes the beats of one fill at a time, beat 0 first.
procedure ProcessBeat(joined : slot_t);
var set : set_t;
begin
  alias x : entry[beat.id] do
    if x.state != LEAD_READ & x.state != DRAIN then
      error "an entry receives a message that its state does not expect";
    elsif x.beats != beat.index then
      error "an entry receives a message that its state does not expect";
    end;
    x.beats := x.beats + 1;
    if x.state = LEAD_READ then
      if beat.bad then
        x.read_error := true;
      end;
      if beat.kind = WALK_GROUP then
        set := set_of(beat.group);
        if beat.index = 0 then
          if cache[set].filling then
            error "a set receives the beats of two walks at once";
          end;
          cache[set].valid   := false;
          undefine cache[set].tag;
          cache[set].filling := true;
          cache[set].filler  := beat.id;
        elsif !cache[set].filling then
          error "a set receives the beats of two walks at once";
        elsif cache[set].filler != beat.id then
          error "a set receives the beats of two walks at once";
        end;
        cache[set].origin[beat.index].group := beat.group;
        cache[set].origin[beat.index].epoch := epoch;
        if beat.index = BEAT_COUNT - 1 then
          cache[set].filling := false;
          undefine cache[set].filler;
          if !x.read_error then
            cache[set].tag   := beat.group;
            cache[set].valid := true;
          end;
        end;
      elsif !beat.bad & beat.index = beat.group then
        x.found      := true;
        x.found_vsid := epoch;
      end;
      if beat.index = BEAT_COUNT - 1 then
        EndWalk(beat.id, joined);
      end;
    elsif beat.index = BEAT_COUNT - 1 then
      Restart(beat.id);
    end;
  end;
end;

-- ============================================================================
-- Walk queue read issue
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
      if SET_RULE = 1 & entry[j].state = LEAD_READ then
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
    end;
    if WINDOW_SET_RULE = 1 & window[j].left > 0 then
      if window[j].kind = WALK_GROUP then
        if set_of(window[j].group) = set then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Invalidation
-- ============================================================================

procedure Invalidate(accepted : slot_t);
begin
  for e : entry_t do
    if e != accepted & STALE_BIT = 1 then
      alias x : entry[e] do
        switch x.state
        case FREE, DRAIN:
        case PIPE, SECOND:
          x.stale := true;
        case LEAD_READ:
          x.state := DRAIN;
          x.stale := true;
          if DRAIN_RULE = 0 then
            Restart(e);
          end;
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
    undefine window[e];
    window[e].left := 0;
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

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- The macro slot, the hold of stages 0 to 3 and the stage-1 replay are
-- decided from registers only, as the hold enable is a register.
procedure Cycle(request : 0 .. 2; beat_id : slot_t; bad : boolean; invalidate : boolean);
var old       : array [stage_t] of slot_t;
var owner     : slot_t;
var lost      : slot_t;
var fill      : boolean;
var hold      : boolean;
var inject    : slot_t;
var issue     : slot_t;
var joined    : slot_t;
var accepted  : slot_t;
var chosen    : slot_t;
var free      : slot_t;
var ready     : boolean;
var onward    : boolean;
var installed : boolean;
begin
  for s : stage_t do
    old[s] := pipe[s];
  end;

  -- ready and entry from registers
  free := ENTRY_COUNT;
  for e : entry_t do
    if entry[e].state = FREE & free = ENTRY_COUNT then
      free := e;
    end;
  end;
  ready := skid = ENTRY_COUNT & free != ENTRY_COUNT;

  -- macro slot owner
  fill := false;
  if beat.valid then
    if beat.kind = WALK_GROUP & entry[beat.id].state = LEAD_READ then
      fill := true;
    end;
  end;

  -- A waiting secondary read takes the first slot without a fill, the steer
  -- register ahead of the queue and both ahead of replays. Under the old
  -- rule it leaves when a fill takes its slot.
  owner := ENTRY_COUNT;
  lost  := ENTRY_COUNT;
  if steer[0] != ENTRY_COUNT then
    if !fill then
      owner := steer[0];
    elsif STEER_WAIT = 0 then
      lost := steer[0];
    end;
    if owner != ENTRY_COUNT | lost != ENTRY_COUNT then
      steer[0] := steer[1];
      steer[1] := ENTRY_COUNT;
    end;
  end;
  if !fill & owner = ENTRY_COUNT then
    for e : entry_t do
      if owner = ENTRY_COUNT & entry[e].state = WOKEN then
        if entry[e].resume != RESUME_SLB then
          owner := e;
        end;
      end;
    end;
  end;
  hold := fill | owner != ENTRY_COUNT;

  -- stage-1 replay, ahead of new requests
  inject := ENTRY_COUNT;
  if !hold then
    for e : entry_t do
      if inject = ENTRY_COUNT & entry[e].state = WOKEN then
        if entry[e].resume = RESUME_SLB then
          inject := e;
        end;
      end;
    end;
  end;

  -- read issue, one a cycle
  issue := ENTRY_COUNT;
  for e : entry_t do
    if issue = ENTRY_COUNT & entry[e].state = LEAD_WAIT then
      if read_allowed(e) then
        issue := e;
      end;
    end;
  end;
  if issue != ENTRY_COUNT then
    l2[issue].busy          := true;
    l2[issue].kind          := entry[issue].kind;
    l2[issue].left          := BEAT_COUNT;
    l2[issue].group         := walk_key(issue);
    entry[issue].state      := LEAD_READ;
    entry[issue].beats      := 0;
    entry[issue].read_error := false;
    entry[issue].found      := false;
  end;

  -- stage 6
  if old[6] != ENTRY_COUNT then
    Respond(old[6]);
  end;
  pipe[6] := old[5];

  -- Lost secondary read, old rule. Stage 6 is free, because the token left
  -- stage 4 for the steer register one cycle earlier.
  if lost != ENTRY_COUNT then
    pipe[6]            := lost;
    entry[lost].state  := PIPE;
    entry[lost].lost   := true;
  end;

  -- stage 4
  pipe[5] := ENTRY_COUNT;
  joined  := ENTRY_COUNT;
  if old[4] != ENTRY_COUNT then
    Stage4(old[4], onward);
    if onward then
      pipe[5] := old[4];
    elsif entry[old[4]].state = FOLLOW then
      joined := old[4];
    end;
  end;

  -- stage 3 and the injected read
  if hold then
    pipe[4] := ENTRY_COUNT;
    if owner != ENTRY_COUNT then
      pipe[4] := owner;
      if entry[owner].state = SECOND then
        entry[owner].state := PIPE;
        GroupRead(owner, false);
      elsif entry[owner].resume = RESUME_READ then
        installed := entry[owner].installed;
        EnterPipe(owner);
        GroupRead(owner, installed);
      else
        EnterPipe(owner);
        entry[owner].read   := READ_NONE;
        entry[owner].result := FAULT_BUS;
      end;
    end;
  else
    pipe[4] := old[3];
    if old[3] != ENTRY_COUNT then
      if entry[old[3]].slb_hit then
        GroupRead(old[3], false);
      else
        entry[old[3]].read := READ_NONE;
      end;
    end;
    pipe[3] := old[2];
    pipe[2] := old[1];
    if old[1] != ENTRY_COUNT then
      alias x : entry[old[1]] do
        x.slb_hit := false;
        for i : 0 .. 1 do
          if slb[i].valid & !x.slb_hit & slb[i].segment = segment_of(x.page) then
            x.slb_hit := true;
            x.vsid    := slb[i].vsid;
            x.role    := PRIMARY;
          end;
        end;
      end;
    end;
    if inject != ENTRY_COUNT then
      pipe[1] := inject;
      EnterPipe(inject);
    else
      pipe[1] := old[0];
      pipe[0] := ENTRY_COUNT;
    end;
  end;

  -- merge windows
  for e : entry_t do
    if window[e].left > 0 then
      if WINDOW_ADVANCES = 0 | !hold then
        window[e].left := window[e].left - 1;
        if window[e].left = 0 then
          undefine window[e];
          window[e].left := 0;
        end;
      end;
    end;
  end;

  -- beat register, after the merge check so that a follower joining in the
  -- end cycle is woken with the others
  if beat.valid then
    ProcessBeat(joined);
  end;

  -- R channel into the beat register
  undefine beat;
  beat.valid := false;
  if beat_id != ENTRY_COUNT then
    beat.valid := true;
    beat.id    := beat_id;
    beat.index := BEAT_COUNT - l2[beat_id].left;
    beat.bad   := bad;
    beat.kind  := l2[beat_id].kind;
    beat.group := l2[beat_id].group;
    l2[beat_id].left := l2[beat_id].left - 1;
    if l2[beat_id].left = 0 then
      undefine l2[beat_id];
      l2[beat_id].busy := false;
    end;
    skip := 0;
  elsif exists e : entry_t do l2[e].busy end then
    skip := skip + 1;
  else
    skip := 0;
  end;

  -- port register and skid
  if pipe[0] = ENTRY_COUNT & skid != ENTRY_COUNT then
    pipe[0] := skid;
    skid    := ENTRY_COUNT;
  end;
  accepted := ENTRY_COUNT;
  if request != 0 & ready then
    accepted := free;
    chosen   := free;
    alias x : entry[chosen] do
      undefine x;
      if request = 1 then
        x.page := PAGE_A;
      else
        x.page := PAGE_B;
      end;
      x.stale    := false;
      x.passes   := 0;
      for r : role_t do
        x.searched[r] := false;
      end;
      EnterPipe(chosen);
    end;
    if pipe[0] = ENTRY_COUNT then
      pipe[0] := chosen;
    else
      skid := chosen;
    end;
  end;

  if invalidate then
    config_left := config_left - 1;
    Invalidate(accepted);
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
    undefine window[e];
    window[e].left := 0;
    undefine l2[e];
    l2[e].busy := false;
  end;
  for s : stage_t do
    pipe[s] := ENTRY_COUNT;
  end;
  skid := ENTRY_COUNT;
  for i : 0 .. 1 do
    steer[i] := ENTRY_COUNT;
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
  skip        := 0;
  undefine beat;
  beat.valid  := false;
  epoch       := 0;
  config_left := EPOCH_LAST;
end;

-- ============================================================================
-- Clock: load-store request, R beat and configuration write of this cycle
-- ============================================================================

ruleset request : 0 .. 2; beat_id : slot_t; bad : boolean; invalidate : boolean do
  rule "cycle"
    (request = 0 | (skid = ENTRY_COUNT & exists e : entry_t do entry[e].state = FREE end))
    & (beat_id = ENTRY_COUNT
         -> (!bad & (skip < SKIP_LIMIT | !exists e : entry_t do l2[e].busy end)))
    & (beat_id != ENTRY_COUNT -> l2[beat_id].busy)
    & (!bad | ERRORS = 1)
    & (!invalidate | config_left > 0)
  ==>
  begin
    Cycle(request, beat_id, bad, invalidate);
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
  !(slb[0].valid & slb[1].valid & slb[0].segment = slb[1].segment)
  & forall i : 0 .. 1 do slb[i].valid -> slb[i].vsid = epoch end;

-- CHECK_LIVENESS 0 leaves a safety check, for sizes whose liveness pass is too long
liveness "every request can respond"
  CHECK_LIVENESS = 0 | forall e : entry_t do entry[e].state = FREE end;
