-- Lane pipeline and VT context port B

const
  ENTRIES : 2;
  DEPTH : 2;
  REPLIES : 2;
  MIN_GAP : 6;

  -- Variant switches, set by the Makefile for the race runs
  FORWARD_PORT_B : true;
  DRAIN_WAITS_FOR_MERGE : true;
  BLOCK_STAGE : 0;
  SHARE_WRITE_BACK : true;

type
  address_t : 0..ENTRIES-1;
  address_in_t : 0..ENTRIES;
  slot_t : 0..DEPTH-1;
  slot_or_none_t : 0..DEPTH;
  reply_slot_t : 0..REPLIES-1;
  reply_or_none_t : 0..REPLIES;
  stage_t : 0..5;
  field_t : enum { REMOTE, LABEL };

  -- Update from the band: 0 is none, else address and field
  update_in_t : 0..ENTRIES * 2;

  -- Merge fields are only copied, never computed on, so each copy holds a
  -- flag that it is the newest value rather than the value itself.
  word_t : record
    lane_fresh : boolean;
    remote_fresh : array [field_t] of boolean;
  end;

  mask_t : record
    lane : boolean;
    remote : array [field_t] of boolean;
    trace : boolean;
  end;

  -- R0 to R5; R6 is the port B register itself
  byte_t : record
    valid : boolean;
    address : address_t;
    dout_fresh : array [field_t] of boolean;
  end;

  entry_t : record
    valid : boolean;
    address : address_t;
    mask : array [field_t] of boolean;
    fresh : array [field_t] of boolean;
  end;

  reply_t : record
    valid : boolean;
    address : address_t;
  end;

  -- One port B access carries the fields of up to three writers, each
  -- with the word it was queued for
  write_t : record
    valid : boolean;
    address : address_t;
    mask : mask_t;
    fresh : array [field_t] of boolean;
    trace_address : address_t;
    remote_address : address_t;
  end;

var
  memory : array [address_t] of word_t;
  pipe : array [stage_t] of byte_t;
  port_b : write_t;
  queue : array [slot_t] of entry_t;
  replies : array [reply_slot_t] of reply_t;  -- stored in any free slot, in no order
  credits : 0..DEPTH;
  passed : array [slot_t] of boolean;
  reply_passed : boolean;

-- Clear helpers

procedure clear_byte(var b : byte_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_mask(var m : mask_t);
begin
  m.lane := false;
  m.trace := false;
  for f : field_t do
    m.remote[f] := false;
  end;
end;

-- Port A conflict

-- The word that R0 holds enters R1 on this edge and is sampled by the
-- macro on the next one, when the port B register is written.
function blocked_by_read(a : address_t) : boolean;
begin
  return pipe[BLOCK_STAGE].valid & pipe[BLOCK_STAGE].address = a;
end;

function update_address(u : update_in_t) : address_t;
begin
  return (u - 1) / 2;
end;

-- An entry stays in the queue on the edge an update merges into it.
function merging(q : slot_t; u : update_in_t) : boolean;
begin
  if DRAIN_WAITS_FOR_MERGE & u != 0 then
    if update_address(u) = queue[q].address then
      return true;
    end;
  end;
  return false;
end;

-- Whether the port B access of this edge goes with the write-back in R5
function sharing() : boolean;
begin
  return SHARE_WRITE_BACK & pipe[5].valid;
end;

-- A stored reply goes only with the write-back of its word, the lowest
-- matching slot first.
function reply_pick() : reply_or_none_t;
begin
  if sharing() then
    for r : reply_slot_t do
      if replies[r].valid & replies[r].address = pipe[5].address then
        return r;
      end;
    end;
  end;
  return REPLIES;
end;

-- A queue entry goes with the write-back of its word, or alone in a word
-- without write-back whose read is for another word.
function queue_eligible(q : slot_t; u : update_in_t) : boolean;
begin
  if !queue[q].valid | merging(q, u) then
    return false;
  end;
  if pipe[5].valid then
    return sharing() & queue[q].address = pipe[5].address;
  end;
  return !blocked_by_read(queue[q].address);
end;

-- Input guards

function byte_allowed(b : address_in_t) : boolean;
begin
  if b = ENTRIES then
    return true;
  end;
  for s : stage_t do
    if s <= MIN_GAP - 2 & pipe[s].valid & pipe[s].address = b then
      return false;
    end;
  end;
  return true;
end;

function update_allowed(u : update_in_t) : boolean;
begin
  return u = 0 | credits > 0;
end;

function reply_allowed(r : address_in_t) : boolean;
begin
  return r = ENTRIES | exists s : reply_slot_t do !replies[s].valid end;
end;

-- The queue takes an eligible entry whenever it has one. Which one is left
-- open, since the order among them (round robin in the design) changes no
-- value.
function pick_allowed(p : slot_or_none_t; u : update_in_t) : boolean;
begin
  if p = DEPTH then
    return forall q : slot_t do !queue_eligible(q, u) end;
  end;
  return queue_eligible(p, u);
end;

function queue_count() : 0..DEPTH;
var count : 0..DEPTH;
begin
  count := 0;
  for q : slot_t do
    if queue[q].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Whether a read would see the newest value once every write landed
function effective_fresh(a : address_t; f : field_t) : boolean;
var fresh : boolean;
begin
  fresh := memory[a].remote_fresh[f];
  if port_b.valid then
    if port_b.address = a & port_b.mask.remote[f] then
      fresh := port_b.fresh[f];
    end;
  end;
  for q : slot_t do
    if queue[q].valid then
      if queue[q].address = a & queue[q].mask[f] then
        fresh := queue[q].fresh[f];
      end;
    end;
  end;
  return fresh;
end;

startstate
begin
  for a : address_t do
    memory[a].lane_fresh := true;
    for f : field_t do
      memory[a].remote_fresh[f] := true;
    end;
  end;
  for s : stage_t do
    clear_byte(pipe[s]);
  end;
  for q : slot_t do
    clear_entry(queue[q]);
  end;
  for r : reply_slot_t do
    undefine replies[r];
    replies[r].valid := false;
  end;
  clear_write(port_b);
  credits := DEPTH;
  for q : slot_t do
    passed[q] := false;
  end;
  reply_passed := false;
end;

ruleset byte_in : address_in_t do
ruleset update_in : update_in_t do
ruleset reply_in : address_in_t do
ruleset pick : slot_or_none_t do
rule "clock edge"
  byte_allowed(byte_in) & update_allowed(update_in) & reply_allowed(reply_in) &
  pick_allowed(pick, update_in)
==>
var
  read_fresh : array [field_t] of boolean;
  hit : array [field_t] of boolean;
  forward_fresh : array [field_t] of boolean;
  next_port_b : write_t;
  leaving : slot_or_none_t;
  reply_leaving : reply_or_none_t;
  target : slot_or_none_t;
  free_slot : slot_or_none_t;
  free_reply : reply_or_none_t;
  address : address_t;
  field : field_t;
begin
  -- Sample port A and write port B
  undefine read_fresh;
  if pipe[1].valid then
    if port_b.valid then
      if port_b.address = pipe[1].address then
        error "port A samples the word that port B writes on the same edge";
      end;
    end;
    if !memory[pipe[1].address].lane_fresh then
      error "read misses the lane's own write-back";
    end;
    for f : field_t do
      read_fresh[f] := memory[pipe[1].address].remote_fresh[f];
    end;
  end;
  if port_b.valid then
    address := port_b.address;
    if port_b.mask.lane then
      memory[address].lane_fresh := true;
    end;
    for f : field_t do
      if port_b.mask.remote[f] then
        memory[address].remote_fresh[f] := port_b.fresh[f];
      end;
    end;
  end;

  -- Note what port B could take on this edge and leaves waiting
  for q : slot_t do
    passed[q] := false;
    if queue[q].valid & !merging(q, update_in) then
      if pipe[5].valid then
        passed[q] := queue[q].address = pipe[5].address & q != pick;
      elsif !blocked_by_read(queue[q].address) then
        passed[q] := pick = DEPTH;
      end;
    end;
  end;
  reply_leaving := reply_pick();
  reply_passed := false;
  if reply_leaving = REPLIES & pipe[5].valid then
    reply_passed := exists r : reply_slot_t do
      replies[r].valid & replies[r].address = pipe[5].address
    end;
  end;

  -- Arbitrate port B: the write-back with a reply and the queue entry of
  -- its word, else a queue entry
  clear_write(next_port_b);
  clear_mask(next_port_b.mask);
  leaving := pick;
  if pipe[5].valid then
    next_port_b.valid := true;
    next_port_b.address := pipe[5].address;
    next_port_b.mask.lane := true;
  elsif pick != DEPTH then
    next_port_b.valid := true;
    next_port_b.address := queue[pick].address;
  end;
  if reply_leaving != REPLIES then
    next_port_b.mask.trace := true;
    next_port_b.trace_address := replies[reply_leaving].address;
  end;
  if pick != DEPTH then
    next_port_b.remote_address := queue[pick].address;
    for f : field_t do
      next_port_b.mask.remote[f] := queue[pick].mask[f];
      if queue[pick].mask[f] then
        next_port_b.fresh[f] := queue[pick].fresh[f];
      end;
    end;
  end;

  -- Compare the R2 address with port B and the queue, newest last
  undefine hit;
  undefine forward_fresh;
  if pipe[2].valid then
    for f : field_t do
      hit[f] := false;
      if FORWARD_PORT_B & port_b.valid then
        if port_b.address = pipe[2].address & port_b.mask.remote[f] then
          hit[f] := true;
          forward_fresh[f] := port_b.fresh[f];
        end;
      end;
      for q : slot_t do
        if queue[q].valid then
          if queue[q].address = pipe[2].address & queue[q].mask[f] then
            hit[f] := true;
            forward_fresh[f] := queue[q].fresh[f];
          end;
        end;
      end;
    end;

    -- Overlay as R4 will, and check against the read edge
    for f : field_t do
      if hit[f] then
        if !forward_fresh[f] then
          error "read takes an older forwarded value";
        end;
      elsif !pipe[2].dout_fresh[f] then
        error "read misses an update accepted into the queue before it";
      end;
    end;
  end;

  -- Accept an update from the band
  if update_in != 0 then
    address := update_address(update_in);
    if (update_in - 1) % 2 = 0 then
      field := REMOTE;
    else
      field := LABEL;
    end;
    credits := credits - 1;

    -- Mark every older copy
    memory[address].remote_fresh[field] := false;
    if next_port_b.valid then
      if next_port_b.address = address & next_port_b.mask.remote[field] then
        next_port_b.fresh[field] := false;
      end;
    end;
    if pipe[1].valid then
      if pipe[1].address = address then
        read_fresh[field] := false;
      end;
    end;

    -- Merge or allocate
    target := DEPTH;
    free_slot := DEPTH;
    for q : slot_t do
      if queue[q].valid then
        if queue[q].address = address then
          target := q;
        end;
      elsif free_slot = DEPTH then
        free_slot := q;
      end;
    end;
    if target != DEPTH then
      queue[target].mask[field] := true;
      queue[target].fresh[field] := true;
      credits := credits + 1;
    elsif free_slot != DEPTH then
      queue[free_slot].valid := true;
      queue[free_slot].address := address;
      for f : field_t do
        queue[free_slot].mask[f] := false;
      end;
      queue[free_slot].mask[field] := true;
      queue[free_slot].fresh[field] := true;
    else
      error "update arrives at a full merge queue";
    end;
  end;

  -- Release what went to port B
  if leaving != DEPTH then
    clear_entry(queue[leaving]);
    credits := credits + 1;
  end;
  if reply_leaving != REPLIES then
    undefine replies[reply_leaving];
    replies[reply_leaving].valid := false;
  end;

  -- Accept a trace reply into a free slot
  if reply_in != ENTRIES then
    free_reply := REPLIES;
    for r : reply_slot_t do
      if !replies[r].valid & free_reply = REPLIES then
        free_reply := r;
      end;
    end;
    replies[free_reply].valid := true;
    replies[free_reply].address := reply_in;
  end;

  -- Form the write-back; the word in memory is older from here on
  if pipe[3].valid then
    memory[pipe[3].address].lane_fresh := false;
  end;

  -- Advance the pipeline
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  clear_byte(pipe[3]);
  if pipe[2].valid then
    pipe[3].valid := true;
    pipe[3].address := pipe[2].address;
  end;
  clear_byte(pipe[2]);
  if pipe[1].valid then
    pipe[2].valid := true;
    pipe[2].address := pipe[1].address;
    pipe[2].dout_fresh := read_fresh;
  end;
  pipe[1] := pipe[0];
  clear_byte(pipe[0]);
  if byte_in != ENTRIES then
    pipe[0].valid := true;
    pipe[0].address := byte_in;
  end;

  port_b := next_port_b;
end;
end;
end;
end;
end;

-- Properties

invariant "credits match queue entries"
  credits + queue_count() = DEPTH;

invariant "one queue entry per word"
  forall q : slot_t do forall p : slot_t do
    (q != p & queue[q].valid & queue[p].valid) -> queue[q].address != queue[p].address
  end end;

invariant "port B register and queue never hold one word"
  (port_b.valid & exists f : field_t do port_b.mask.remote[f] end) ->
    forall q : slot_t do queue[q].valid -> queue[q].address != port_b.address end;

invariant "newest value wins"
  forall a : address_t do forall f : field_t do
    effective_fresh(a, f)
  end end;

invariant "each field keeps its writer"
  port_b.valid ->
    ((port_b.mask.trace -> port_b.trace_address = port_b.address) &
     ((exists f : field_t do port_b.mask.remote[f] end) -> port_b.remote_address = port_b.address));

invariant "a queued update never waits past a port B word it could use"
  forall q : slot_t do !passed[q] end;

invariant "a trace reply never waits past a port B word it could use"
  !reply_passed;

liveness "pipeline, queue and replies drain"
  !port_b.valid &
  (forall s : stage_t do !pipe[s].valid end) &
  (forall q : slot_t do !queue[q].valid end) &
  (forall r : reply_slot_t do !replies[r].valid end);
