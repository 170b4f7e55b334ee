-- Hazard checker and tag ownership

-- Three tags are the fewest at which a head can be blocked by two earlier
-- commands, or wait behind a full held slot while an earlier command runs.
-- The slot wait needs SLOTS below TAGS - 1, LINK_RESET adds rst_link_n
-- with its FLUSH handshake, and PORT_RESET lets a port reset catch a tag
-- that another cause aborted first; make model runs those cases as variants.
const
  TAGS: 3;
  SLOTS: 4;
  LINK_RESET: false;
  PORT_RESET: false;

type
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..TAGS;
  length_t: 0..TAGS;
  direction_t: enum { READ, WRITE };
  range_t: enum { LOW, HIGH, BOTH };
  cause_t: enum { HOST_RESET, CMD_RESET, DATA_ERROR };
  reply_t: enum { R_NONE, R_CMD_RESET, R_DATA_ERROR };
  state_t: enum { FREE, QUEUED, HELD, OFFERED, ISSUED, ANSWERED };
  descriptor_kind_t: enum { D_COMMAND, D_ABORT, D_FLUSH };
  completion_kind_t: enum { C_NORMAL, C_ABORT_DONE, C_FLUSH_DONE };
  ftl_state_t: enum { F_IDLE, F_WAIT_DATA, F_READ, F_EXECUTED, F_DONE };
  tag_vector_t: array[tag_t] of boolean;

  -- Tag state, context and key
  tag_record_t: record
    state: state_t;
    direction: direction_t;
    range: range_t;
    aborted: boolean;
    cause: cause_t;
    abort_sent: boolean;
    normal_seen: boolean;
    stale: boolean;
    owed: reply_t;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- Head command and its scan pipeline
  head_t: record
    valid: boolean;
    tag: tag_t;
    scan: tag_vector_t;
    address: stage_t;
    key: stage_t;
    blocker: tag_vector_t;
    count: count_t;
  end;

  slot_record_t: record
    valid: boolean;
    tag: tag_t;
    blocker: tag_vector_t;
    count: count_t;
  end;

  descriptor_t: record
    valid: boolean;
    kind: descriptor_kind_t;
    tag: tag_t;
  end;

  completion_t: record
    valid: boolean;
    kind: completion_kind_t;
    tag: tag_t;
  end;

  ftl_record_t: record
    state: ftl_state_t;
    abort: boolean;
  end;

var
  tags: array[tag_t] of tag_record_t;
  queue: array[tag_t] of tag_t;
  queue_length: length_t;
  head: head_t;
  slots: array[slot_t] of slot_record_t;
  descriptor: descriptor_t;
  flush_wait: boolean;
  flush_sent: boolean;
  completion: completion_t;
  beat: stage_t;
  ftl: array[tag_t] of ftl_record_t;
  ftl_flush: 0..2;
  ahead: array[tag_t] of tag_vector_t;
  drain: boolean;

-- Key compare
function overlap(a: range_t; b: range_t): boolean;
begin
  return a = BOTH | b = BOTH | a = b;
end;

function conflict(a: tag_t; b: tag_t): boolean;
begin
  return overlap(tags[a].range, tags[b].range)
       & (tags[a].direction = WRITE | tags[b].direction = WRITE);
end;

-- Tags in the scan set
function active(t: tag_t): boolean;
begin
  return tags[t].state = HELD | tags[t].state = OFFERED | tags[t].state = ISSUED;
end;

-- Tags that a later overlapping command must wait for
function outstanding(t: tag_t): boolean;
begin
  switch tags[t].state
  case QUEUED, HELD:
    return !tags[t].aborted;
  case OFFERED, ISSUED:
    return true;
  else
    return false;
  end;
end;

-- Tags that the FTL may still execute
function may_run(t: tag_t): boolean;
begin
  switch tags[t].state
  case QUEUED, HELD:
    return !tags[t].aborted;
  case OFFERED:
    return true;
  case ISSUED:
    return ftl[t].state = F_WAIT_DATA | ftl[t].state = F_READ;
  else
    return false;
  end;
end;

function popcount(v: tag_vector_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: tag_t do
    if v[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_head();
begin
  undefine head;
  head.valid := false;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].valid := false;
end;

procedure clear_descriptor();
begin
  undefine descriptor;
  descriptor.valid := false;
end;

procedure clear_queue();
begin
  undefine queue;
  queue_length := 0;
end;

-- Free a tag
procedure release(t: tag_t);
begin
  assert tags[t].owed = R_NONE "tag freed without the CHECK CONDITION it owes";
  undefine tags[t];
  tags[t].state := FREE;
  for a: tag_t do
    ahead[a][t] := false;
    ahead[t][a] := false;
  end;
  if ftl[t].state = F_DONE & !ftl[t].abort then
    undefine ftl[t];
    ftl[t].state := F_IDLE;
    ftl[t].abort := false;
  end;
end;

-- Mark a command aborted and keep the first cause
procedure abort_tag(t: tag_t; cause: cause_t);
begin
  if !tags[t].aborted then
    tags[t].aborted := true;
    tags[t].cause := cause;
  end;
end;

-- Hold a tag aborted by a command-domain reset or a data error until the
-- router takes its CHECK CONDITION
procedure answer(t: tag_t);
begin
  assert tags[t].aborted & tags[t].cause != HOST_RESET "RESPONSE for a tag that needs none";
  tags[t].state := ANSWERED;
  undefine tags[t].direction;
  undefine tags[t].range;
  undefine tags[t].abort_sent;
  undefine tags[t].normal_seen;
  for a: tag_t do
    ahead[a][t] := false;
    ahead[t][a] := false;
  end;
end;

-- ahead[c][a] holds while a, which arrived before c and conflicts with it,
-- may still be outstanding or run. Bits are dropped once a is done, which
-- keeps finished history out of the state.
procedure settle();
begin
  for c: tag_t do
    for a: tag_t do
      if ahead[c][a] then
        if !outstanding(a) & !may_run(a) then
          ahead[c][a] := false;
        end;
      end;
    end;
  end;
end;

function clear_ahead(c: tag_t): boolean;
begin
  return forall a: tag_t do
    ahead[c][a] -> !outstanding(a) & !may_run(a)
  end;
end;

procedure issue(t: tag_t);
begin
  assert clear_ahead(t) "command issued while an earlier overlapping command is outstanding";
  assert !tags[t].aborted "aborted command issued";
  tags[t].state := OFFERED;
  descriptor.valid := true;
  descriptor.kind := D_COMMAND;
  descriptor.tag := t;
end;

startstate "rst_link_n"
begin
  undefine tags;
  for t: tag_t do
    tags[t].state := FREE;
    for a: tag_t do
      ahead[t][a] := false;
    end;
  end;
  clear_queue();
  clear_head();
  for s: slot_t do
    clear_slot(s);
  end;
  clear_descriptor();
  drain := false;
  flush_wait := false;
  flush_sent := false;
  undefine completion;
  completion.valid := false;
  undefine beat;
  beat.valid := false;
  undefine ftl;
  for t: tag_t do
    ftl[t].state := F_IDLE;
    ftl[t].abort := false;
  end;
  ftl_flush := 0;
end;

-- One clk_cmd cycle of intake, hazard checker and FTL port. Every decision
-- reads the registers as they were before the edge; freed marks the tags
-- that leave the scan set at this edge, and every stage is bypassed by it.
rule "clk_cmd cycle"
  true
==>
var
  freed: tag_vector_t;
  t: tag_t;
  found: boolean;
  dropped: boolean;
  drop_slot: slot_t;
  slot_ready: array[slot_t] of boolean;
  head_ready: boolean;
  head_zero: boolean;
  head_free: boolean;
  free_slot_found: boolean;
  free_slot: slot_t;
  loaded: boolean;
begin
  for i: tag_t do
    freed[i] := false;
  end;

  -- Sample the registers before the edge
  for s: slot_t do
    slot_ready[s] := slots[s].valid;
    if slots[s].valid then
      slot_ready[s] := slots[s].count = 0 & !tags[slots[s].tag].aborted;
    end;
  end;
  head_free := !head.valid;
  head_ready := false;
  head_zero := false;
  if head.valid then
    head_ready := !tags[head.tag].aborted
                & !head.address.valid & !head.key.valid
                & forall i: tag_t do !head.scan[i] end;
    head_zero := head.count = 0;
  end;
  free_slot_found := false;
  for s: slot_t do
    if !free_slot_found & !slots[s].valid then
      free_slot_found := true;
      free_slot := s;
    end;
  end;

  -- Take the completion. A FLUSH_DONE ends the wait only once this reset's
  -- FLUSH has been taken, because a FLUSH_DONE that answers the FLUSH of an
  -- earlier rst_link_n can arrive after a later one.
  if completion.valid then
    if flush_wait then
      if completion.kind = C_FLUSH_DONE & flush_sent then
        flush_wait := false;
        flush_sent := false;
      end;
    else
      switch completion.kind
      case C_NORMAL:
        t := completion.tag;
        assert tags[t].state = ISSUED & !tags[t].normal_seen "normal completion that no issued command expects";
        if tags[t].aborted then
          tags[t].normal_seen := true;
        else
          freed[t] := true;
          release(t);
        end;
      case C_ABORT_DONE:
        t := completion.tag;
        assert tags[t].state = ISSUED & tags[t].abort_sent "ABORT_DONE that no abort expects";
        freed[t] := true;
        if tags[t].cause = HOST_RESET then
          release(t);
        else
          answer(t);
        end;
      case C_FLUSH_DONE:
      end;
    end;
    undefine completion;
    completion.valid := false;
  end;

  -- Drop one aborted held command
  dropped := false;
  for s: slot_t do
    if !dropped & slots[s].valid then
      if tags[slots[s].tag].aborted then
        dropped := true;
        drop_slot := s;
      end;
    end;
  end;
  if dropped then
    t := slots[drop_slot].tag;
    freed[t] := true;
    release(t);
    clear_slot(drop_slot);
  end;

  -- Clear the blockers that left
  for s: slot_t do
    if slots[s].valid then
      for i: tag_t do
        if slots[s].blocker[i] & freed[i] then
          slots[s].blocker[i] := false;
          slots[s].count := slots[s].count - 1;
        end;
      end;
    end;
  end;
  if head.valid then
    for i: tag_t do
      if head.blocker[i] & freed[i] then
        head.blocker[i] := false;
        head.count := head.count - 1;
      end;
    end;
  end;

  -- Drop an aborted head
  if head.valid then
    if tags[head.tag].aborted then
      release(head.tag);
      clear_head();
    end;
  end;

  -- Compare the registered key, then advance the scan
  if head.valid & !head_ready then
    if head.key.valid then
      t := head.key.tag;
      if !freed[t] & conflict(head.tag, t) then
        assert !head.blocker[t] "tag compared twice";
        head.blocker[t] := true;
        head.count := head.count + 1;
      end;
    end;

    if head.address.valid & !freed[head.address.tag] then
      head.key := head.address;
    else
      undefine head.key;
      head.key.valid := false;
    end;

    found := false;
    for i: tag_t do
      if !found & head.scan[i] then
        found := true;
        t := i;
      end;
    end;
    if found & !freed[t] then
      head.address.valid := true;
      head.address.tag := t;
    else
      undefine head.address;
      head.address.valid := false;
    end;
    if found then
      head.scan[t] := false;
    end;
    for i: tag_t do
      if freed[i] then
        head.scan[i] := false;
      end;
    end;
  end;

  -- Load the FTL descriptor: FLUSH, then aborts, then held, then head
  loaded := false;
  if !descriptor.valid then
    if flush_wait & !flush_sent then
      loaded := true;
      descriptor.valid := true;
      descriptor.kind := D_FLUSH;
    end;

    found := false;
    for i: tag_t do
      if !loaded & !found & tags[i].state = ISSUED then
        if tags[i].aborted & !tags[i].abort_sent then
          found := true;
          t := i;
        end;
      end;
    end;
    if found then
      loaded := true;
      descriptor.valid := true;
      descriptor.kind := D_ABORT;
      descriptor.tag := t;
    end;

    for s: slot_t do
      if !loaded & slot_ready[s] then
        if slots[s].valid then
          loaded := true;
          issue(slots[s].tag);
          clear_slot(s);
        end;
      end;
    end;

    if !loaded & head_ready & head_zero then
      loaded := true;
      issue(head.tag);
      clear_head();
    end;
  end;

  -- Move a blocked head into a held slot, or let it wait
  if head_ready & !head_zero then
    if free_slot_found then
      t := head.tag;
      tags[t].state := HELD;
      slots[free_slot].valid := true;
      slots[free_slot].tag := t;
      slots[free_slot].blocker := head.blocker;
      slots[free_slot].count := head.count;
      clear_head();
    end;
  end;

  -- Take the next command from the arrival list
  if head_free & queue_length > 0 then
    t := queue[0];
    for i: tag_t do
      if i + 1 < queue_length then
        queue[i] := queue[i + 1];
      end;
    end;
    undefine queue[queue_length - 1];
    queue_length := queue_length - 1;
    if tags[t].aborted then
      release(t);
    else
      head.valid := true;
      head.tag := t;
      for i: tag_t do
        head.scan[i] := active(i) & !freed[i]
                      & (tags[t].direction = WRITE | tags[i].direction = WRITE);
        head.blocker[i] := false;
      end;
      head.count := 0;
      undefine head.address;
      head.address.valid := false;
      undefine head.key;
      head.key.valid := false;
    end;
  end;

  settle();
end;

-- Intake allocates the lowest free tag
ruleset direction: direction_t; range: range_t do
  rule "command arrives"
    !drain & !flush_wait & exists i: tag_t do tags[i].state = FREE end
  ==>
  var
    t: tag_t;
    found: boolean;
  begin
    found := false;
    for i: tag_t do
      if !found & tags[i].state = FREE then
        found := true;
        t := i;
      end;
    end;

    -- Check that nobody still holds the tag
    assert ftl[t].state = F_IDLE & !ftl[t].abort "tag reused while the FTL holds it";
    assert !(completion.valid & completion.kind != C_FLUSH_DONE & completion.tag = t) "tag reused with its completion pending";
    assert !(beat.valid & beat.tag = t) "tag reused with its read data pending";
    assert !(descriptor.valid & descriptor.kind != D_FLUSH & descriptor.tag = t) "tag reused with its descriptor pending";

    undefine tags[t];
    tags[t].state := QUEUED;
    tags[t].direction := direction;
    tags[t].range := range;
    tags[t].aborted := false;
    tags[t].abort_sent := false;
    tags[t].normal_seen := false;
    tags[t].stale := false;
    tags[t].owed := R_NONE;
    for a: tag_t do
      ahead[t][a] := false;
      if a != t & (outstanding(a) | may_run(a)) then
        ahead[t][a] := conflict(a, t);
      end;
    end;
    queue[queue_length] := t;
    queue_length := queue_length + 1;
  end;
end;

-- FTL takes a descriptor. The block takes every completion in the cycle
-- after it is offered, so a completion offered before the FLUSH handshake is
-- taken no later than that edge, while flush_sent is still clear.
rule "FTL takes descriptor"
  descriptor.valid & !(descriptor.kind = D_FLUSH & completion.valid)
==>
var
  t: tag_t;
begin
  switch descriptor.kind
  case D_COMMAND:
    t := descriptor.tag;
    assert tags[t].state = OFFERED "descriptor for a tag that is not offered";
    assert ftl[t].state = F_IDLE & !ftl[t].abort "command for a tag that the FTL holds";
    if tags[t].direction = WRITE then
      ftl[t].state := F_WAIT_DATA;
    else
      ftl[t].state := F_READ;
    end;
    tags[t].state := ISSUED;
  case D_ABORT:
    t := descriptor.tag;
    assert ftl[t].state != F_IDLE & !ftl[t].abort "abort for a tag that the FTL does not hold";
    ftl[t].abort := true;
    tags[t].abort_sent := true;
  case D_FLUSH:
    for i: tag_t do
      undefine ftl[i];
      ftl[i].state := F_IDLE;
      ftl[i].abort := false;
    end;
    if ftl_flush < 2 then
      ftl_flush := ftl_flush + 1;
    end;
    flush_sent := true;
  end;
  clear_descriptor();
  settle();
end;

ruleset t: tag_t do
  -- Write data reach the FTL unless the port or the command is gone, and
  -- the FTL writes them. Every earlier overlapping access has been done.
  rule "write data arrive"
    ftl[t].state = F_WAIT_DATA & tags[t].state = ISSUED & !tags[t].aborted
  ==>
  begin
    assert clear_ahead(t) "FTL executes a command before an earlier overlapping one";
    ftl[t].state := F_EXECUTED;
    settle();
  end;

  rule "CRC error in write data"
    !drain & ftl[t].state = F_WAIT_DATA & tags[t].state = ISSUED & !tags[t].aborted
  ==>
  begin
    tags[t].owed := R_DATA_ERROR;
    abort_tag(t, DATA_ERROR);
  end;

  rule "FTL reads"
    ftl[t].state = F_READ & !beat.valid
  ==>
  begin
    assert clear_ahead(t) "FTL executes a command before an earlier overlapping one";
    beat.valid := true;
    beat.tag := t;
    ftl[t].state := F_EXECUTED;
    settle();
  end;

  rule "FTL completes"
    ftl[t].state = F_EXECUTED & !completion.valid & !(beat.valid & beat.tag = t)
  ==>
  begin
    completion.valid := true;
    completion.kind := C_NORMAL;
    completion.tag := t;
    ftl[t].state := F_DONE;
  end;

  -- One ABORT_DONE per abort, after any normal completion
  rule "FTL answers abort"
    ftl[t].abort & ftl[t].state != F_IDLE & !completion.valid & !(beat.valid & beat.tag = t)
  ==>
  begin
    completion.valid := true;
    completion.kind := C_ABORT_DONE;
    completion.tag := t;
    undefine ftl[t];
    ftl[t].state := F_IDLE;
    ftl[t].abort := false;
    settle();
  end;
end;

-- One FLUSH_DONE per FLUSH
rule "FTL answers flush"
  ftl_flush > 0 & !completion.valid & !beat.valid
==>
begin
  completion.valid := true;
  completion.kind := C_FLUSH_DONE;
  ftl_flush := ftl_flush - 1;
end;

-- Router takes a read beat
rule "router takes read data"
  beat.valid
==>
var
  t: tag_t;
begin
  if !flush_wait then
    t := beat.tag;
    assert tags[t].state = ISSUED "read data for a tag that is not issued";
    assert tags[t].direction = READ "read data for a WRITE";
  end;
  undefine beat;
  beat.valid := false;
end;

-- HARD_RESET, loss, nexus loss and task management mark every tag of their
-- port or initiator at once. Marking one tag at a time covers every such set
-- and every order.
ruleset t: tag_t do
  rule "host reset"
    !drain & tags[t].state != FREE & !tags[t].aborted
  ==>
  begin
    abort_tag(t, HOST_RESET);
    settle();
  end;

  -- A tag that another cause aborted first keeps that cause and its RESPONSE
  rule "nexus loss catches an aborted tag"
    !drain & tags[t].state != FREE & tags[t].aborted
  ==>
  begin
    abort_tag(t, HOST_RESET);
  end;

  -- A port reset also moves the port's reset count past the count stamped in
  -- the tag's context, so the router drops the RESPONSE that the tag owed.
  rule "port reset catches an aborted tag"
    PORT_RESET & !drain & tags[t].state != FREE & tags[t].aborted
    & tags[t].cause != HOST_RESET & !tags[t].stale
  ==>
  begin
    tags[t].stale := true;
    tags[t].owed := R_NONE;
    abort_tag(t, HOST_RESET);
  end;
end;

-- Router takes a RESPONSE and frees the tag
ruleset t: tag_t do
  rule "router sends CHECK CONDITION"
    tags[t].state = ANSWERED & !tags[t].stale
  ==>
  begin
    assert ftl[t].state = F_IDLE & !ftl[t].abort "RESPONSE while the FTL holds the tag";
    assert (tags[t].cause = CMD_RESET & tags[t].owed = R_CMD_RESET)
         | (tags[t].cause = DATA_ERROR & tags[t].owed = R_DATA_ERROR)
      "CHECK CONDITION that does not match the first abort cause";
    tags[t].owed := R_NONE;
    release(t);
  end;

  rule "router drops RESPONSE of a reset port"
    tags[t].state = ANSWERED & tags[t].stale
  ==>
  begin
    assert ftl[t].state = F_IDLE & !ftl[t].abort "RESPONSE while the FTL holds the tag";
    release(t);
  end;
end;

-- Lone rst_cmd_n: the purge walk is shown as one step
rule "rst_cmd_n"
  !drain
==>
begin
  clear_queue();
  clear_head();
  for s: slot_t do
    clear_slot(s);
  end;
  clear_descriptor();
  for i: tag_t do
    if tags[i].state != FREE & !tags[i].aborted then
      tags[i].owed := R_CMD_RESET;
    end;

    -- Settle a tag that was never issued by its first cause
    switch tags[i].state
    case QUEUED, HELD, OFFERED:
      abort_tag(i, CMD_RESET);
      if tags[i].cause = HOST_RESET then
        release(i);
      else
        answer(i);
      end;
    case ISSUED:
      abort_tag(i, CMD_RESET);
    else
    end;
  end;
  settle();
end;

-- rst_link_n clears the block but not the FTL
rule "rst_link_n"
  LINK_RESET & !drain
==>
begin
  undefine tags;
  for t: tag_t do
    tags[t].state := FREE;
    for a: tag_t do
      ahead[t][a] := false;
    end;
  end;
  clear_queue();
  clear_head();
  for s: slot_t do
    clear_slot(s);
  end;
  clear_descriptor();
  flush_wait := true;
  flush_sent := false;
end;

invariant "held count mirrors blocker bits"
  forall s: slot_t do
    slots[s].valid -> slots[s].count = popcount(slots[s].blocker)
  end;

invariant "head count mirrors blocker bits"
  head.valid -> head.count = popcount(head.blocker);

invariant "blockers are in the scan set"
  forall s: slot_t do
    slots[s].valid -> forall i: tag_t do slots[s].blocker[i] -> active(i) end
  end
  & (head.valid -> forall i: tag_t do head.blocker[i] -> active(i) end);

invariant "no tag allocated during a flush"
  flush_wait -> forall i: tag_t do tags[i].state = FREE end;

-- Deadlock check: once arrivals, errors and resets stop, everything drains.
-- A state in drain mode whose only step is an idle clock is a deadlock.
function idle(): boolean;
begin
  return !flush_wait & ftl_flush = 0 & !descriptor.valid & !completion.valid & !beat.valid
       & forall i: tag_t do tags[i].state = FREE & ftl[i].state = F_IDLE end;
end;

rule "stop arrivals and resets"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & idle()
==>
begin
  drain := false;
end;

-- Cases that the run must reach
cover "completion races the compare"
  head.valid & head.key.valid & completion.valid & completion.kind = C_NORMAL
  & completion.tag = head.key.tag;

cover "completion races the key read"
  head.valid & head.address.valid & completion.valid & completion.kind = C_NORMAL
  & completion.tag = head.address.tag;

cover "ABORT_DONE races the scan"
  head.valid & head.key.valid & completion.valid & completion.kind = C_ABORT_DONE
  & completion.tag = head.key.tag;

cover "held command with two blockers"
  TAGS < 3 | exists s: slot_t do slots[s].valid & slots[s].count = 2 end;

cover "aborted command blocks a held one"
  exists s: slot_t do
    slots[s].valid & exists i: tag_t do slots[s].blocker[i] & tags[i].aborted end
  end;

cover "normal completion before ABORT_DONE"
  exists i: tag_t do tags[i].state = ISSUED & tags[i].normal_seen end;

cover "head waits for a free slot"
  TAGS < SLOTS + 2
  | (head.valid & head.count > 0 & !head.address.valid & !head.key.valid
     & forall i: tag_t do !head.scan[i] end
     & forall s: slot_t do slots[s].valid end);

cover "stale FLUSH_DONE"
  !LINK_RESET
  | (flush_wait & !flush_sent & completion.valid & completion.kind = C_FLUSH_DONE);

cover "FTL holds a tag from before rst_link_n"
  !LINK_RESET | (flush_wait & exists i: tag_t do ftl[i].state != F_IDLE end);

cover "CHECK CONDITION of a command-domain abort"
  exists i: tag_t do tags[i].state = ANSWERED & tags[i].cause = CMD_RESET end;

cover "CHECK CONDITION of a data-error abort"
  exists i: tag_t do tags[i].state = ANSWERED & tags[i].cause = DATA_ERROR end;

cover "command-domain abort caught by a port reset before ABORT_DONE"
  !PORT_RESET | exists i: tag_t do
    tags[i].state = ISSUED & tags[i].aborted & tags[i].cause = CMD_RESET & tags[i].stale
  end;

cover "data-error abort caught by a port reset before ABORT_DONE"
  !PORT_RESET | exists i: tag_t do
    tags[i].state = ISSUED & tags[i].aborted & tags[i].cause = DATA_ERROR & tags[i].stale
  end;

cover "RESPONSE of a command-domain abort after a port reset"
  !PORT_RESET | exists i: tag_t do
    tags[i].state = ANSWERED & tags[i].cause = CMD_RESET & tags[i].stale
  end;

cover "RESPONSE of a data-error abort after a port reset"
  !PORT_RESET | exists i: tag_t do
    tags[i].state = ANSWERED & tags[i].cause = DATA_ERROR & tags[i].stale
  end;
