-- Update, credit and trace-reply messages of one lane

const
  ENTRIES : 2;
  DEPTH : 2;
  REPLIES : 2;
  TOTAL : 3;  -- 16 in the design, and 3 still holds a backlog of two

type
  vt_t : scalarset(ENTRIES);
  slot_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  reply_slot_t : 0..REPLIES-1;
  reply_count_t : 0..REPLIES;
  total_t : 0..TOTAL-1;
  kind_t : enum { V5, J2, OTHER };

  -- A defect record carries the REI total, a configuration write the label
  update_t : record
    vt : vt_t;
    has_record : boolean;
    total : total_t;
    has_label : boolean;
    label : boolean;
  end;

  entry_t : record
    valid : boolean;
    update : update_t;
  end;

  -- trace_ready stands for "trace_byte holds the byte at j2_index"
  context_t : record
    rcvd : total_t;
    known : boolean;
    label : boolean;
    sent : total_t;
    synced : boolean;
    pending : boolean;
    trace_ready : boolean;
  end;

  reply_t : record
    valid : boolean;
    vt : vt_t;
  end;

  -- What the receive monitor and the configuration sent last
  source_t : record
    total : total_t;
    label : boolean;
    counting : boolean;
    owed : total_t;
  end;

var
  context : array [vt_t] of context_t;
  credits : count_t;
  label_open : boolean;
  label_vt : vt_t;
  label_value : boolean;
  link : array [slot_t] of update_t;
  link_count : count_t;
  queue : array [slot_t] of entry_t;
  returns : count_t;
  requests : array [reply_slot_t] of vt_t;
  request_count : reply_count_t;
  buffer : array [reply_slot_t] of reply_t;
  reply_credits : reply_count_t;
  fetching : array [vt_t] of boolean;
  source : array [vt_t] of source_t;

-- Helpers

procedure send(u : update_t);
begin
  link[link_count] := u;
  link_count := link_count + 1;
end;

function queue_count() : count_t;
var count : count_t;
begin
  count := 0;
  for q : slot_t do
    if queue[q].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function buffer_count() : reply_count_t;
var count : reply_count_t;
begin
  count := 0;
  for r : reply_slot_t do
    if buffer[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function fetches_in_flight(v : vt_t) : reply_count_t;
var count : reply_count_t;
begin
  count := 0;
  for r : reply_slot_t do
    if r < request_count then
      if requests[r] = v then
        count := count + 1;
      end;
    end;
    if buffer[r].valid then
      if buffer[r].vt = v then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Totals only ever meet as differences, so every total of a VT is kept
-- relative to its sent total. That folds states that differ by an offset.
procedure normalize();
var offset : total_t;
begin
  for v : vt_t do
    offset := context[v].sent;
    if offset != 0 then
      context[v].sent := 0;
      context[v].rcvd := (context[v].rcvd + TOTAL - offset) % TOTAL;
      source[v].total := (source[v].total + TOTAL - offset) % TOTAL;
      for i : slot_t do
        if i < link_count then
          if link[i].vt = v & link[i].has_record then
            link[i].total := (link[i].total + TOTAL - offset) % TOTAL;
          end;
        end;
        if queue[i].valid then
          if queue[i].update.vt = v & queue[i].update.has_record then
            queue[i].update.total := (queue[i].update.total + TOTAL - offset) % TOTAL;
          end;
        end;
      end;
    end;
  end;
end;

-- Merge fields as the lane sees them: queued entry over the context word
function view(v : vt_t) : context_t;
var c : context_t;
begin
  c := context[v];
  for q : slot_t do
    if queue[q].valid then
      if queue[q].update.vt = v then
        if queue[q].update.has_record then
          c.rcvd := queue[q].update.total;
          c.known := true;
        end;
        if queue[q].update.has_label then
          c.label := queue[q].update.label;
        end;
      end;
    end;
  end;
  return c;
end;

-- Newest values anywhere from the link to the context word
function newest_matches(v : vt_t) : boolean;
var c : context_t;
begin
  c := view(v);
  for i : slot_t do
    if i < link_count then
      if link[i].vt = v then
        if link[i].has_record then
          c.rcvd := link[i].total;
        end;
        if link[i].has_label then
          c.label := link[i].label;
        end;
      end;
    end;
  end;
  return c.rcvd = source[v].total & c.label = source[v].label;
end;

startstate
begin
  for v : vt_t do
    context[v].rcvd := 0;
    context[v].known := false;
    context[v].label := false;
    context[v].sent := 0;
    context[v].synced := false;
    context[v].pending := true;
    context[v].trace_ready := false;
    fetching[v] := false;
    source[v].total := 0;
    source[v].label := false;
    source[v].counting := false;
    source[v].owed := 0;
  end;
  credits := DEPTH;
  label_open := false;
  undefine label_vt;
  undefine label_value;
  undefine link;
  link_count := 0;
  for q : slot_t do
    undefine queue[q];
    queue[q].valid := false;
  end;
  returns := 0;
  undefine requests;
  request_count := 0;
  for r : reply_slot_t do
    undefine buffer[r];
    buffer[r].valid := false;
  end;
  reply_credits := REPLIES;
end;

-- Receive link

-- The monitor keeps each VT's backlog below the modulus, as the interface
-- requires of it.
ruleset v : vt_t; errors : 0..1 do
rule "link takes a defect record"
  credits > 0 & !label_open & (!source[v].counting | source[v].owed + errors < TOTAL)
==>
var u : update_t;
begin
  credits := credits - 1;
  source[v].total := (source[v].total + errors) % TOTAL;
  if source[v].counting then
    source[v].owed := source[v].owed + errors;
  end;
  u.vt := v;
  u.has_record := true;
  u.total := source[v].total;
  u.has_label := false;
  undefine u.label;
  send(u);
end;
end;

-- A label write takes its credit with its header. Its data word is the next
-- word on the link and is taken without one.
ruleset v : vt_t; label : boolean do
rule "link takes a label header"
  credits > 0 & !label_open
==>
begin
  credits := credits - 1;
  label_open := true;
  label_vt := v;
  label_value := label;
end;
end;

rule "link takes a label data word"
  label_open
==>
var u : update_t;
begin
  source[label_vt].label := label_value;
  u.vt := label_vt;
  u.has_record := false;
  undefine u.total;
  u.has_label := true;
  u.label := label_value;
  send(u);
  label_open := false;
  undefine label_vt;
  undefine label_value;
end;

rule "credit returns to the link"
  returns > 0
==>
begin
  if credits = DEPTH then
    error "credit returned to a link that holds every credit";
  end;
  credits := credits + 1;
  returns := returns - 1;
end;

-- Merge queue

rule "update reaches the lane queue"
  link_count > 0
==>
var
  u : update_t;
  target : count_t;
  free_slot : count_t;
begin
  u := link[0];
  for i : slot_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];

  target := DEPTH;
  free_slot := DEPTH;
  for q : slot_t do
    if queue[q].valid then
      if queue[q].update.vt = u.vt then
        target := q;
      end;
    elsif free_slot = DEPTH then
      free_slot := q;
    end;
  end;
  if target != DEPTH then
    if u.has_record then
      queue[target].update.has_record := true;
      queue[target].update.total := u.total;
    end;
    if u.has_label then
      queue[target].update.has_label := true;
      queue[target].update.label := u.label;
    end;
    returns := returns + 1;
  elsif free_slot != DEPTH then
    queue[free_slot].valid := true;
    queue[free_slot].update := u;
  else
    error "update arrives at a full merge queue";
  end;
end;

ruleset q : slot_t do
rule "queue writes the context word"
  queue[q].valid
==>
var u : update_t;
begin
  u := queue[q].update;
  if u.has_record then
    context[u.vt].rcvd := u.total;
    context[u.vt].known := true;
  end;
  if u.has_label then
    context[u.vt].label := u.label;
  end;
  undefine queue[q];
  queue[q].valid := false;
  returns := returns + 1;
end;
end;

-- Lane pipeline

-- A J2 waits for its prefetch, because the next byte is needed a
-- superframe after the last one and the fetch ends within 4,000 cycles.
ruleset v : vt_t; kind : kind_t do
rule "lane reads and writes back a VT byte"
  kind = V5 |
  (kind = J2 & !context[v].pending & !fetching[v]) |
  (kind = OTHER & context[v].pending & reply_credits > 0)
==>
var
  c : context_t;
  difference : total_t;
begin
  c := view(v);

  switch kind
  case V5:
    if c.known & !c.synced then
      context[v].sent := c.rcvd;
      context[v].synced := true;
      source[v].counting := true;
      source[v].owed := (source[v].total + TOTAL - c.rcvd) % TOTAL;
    elsif c.known then
      difference := (c.rcvd + TOTAL - c.sent) % TOTAL;
      if difference != 0 then
        if source[v].owed = 0 then
          error "V5 reports an error that the monitor never counted";
        end;
        source[v].owed := source[v].owed - 1;
        context[v].sent := (c.sent + 1) % TOTAL;
      end;
    end;
    normalize();

  case J2:
    if !c.trace_ready then
      error "J2 sends a trace byte of another index";
    end;
    context[v].trace_ready := false;
    context[v].pending := true;

  case OTHER:
    requests[request_count] := v;
    request_count := request_count + 1;
    reply_credits := reply_credits - 1;
    fetching[v] := true;
    context[v].pending := false;
  end;
end;
end;

-- Trace engine and reply buffer

rule "trace engine answers a request"
  request_count > 0
==>
var
  v : vt_t;
  free_slot : reply_count_t;
begin
  v := requests[0];
  for i : reply_slot_t do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];

  if !fetching[v] then
    error "trace reply for a VT that asked for none";
  end;
  free_slot := REPLIES;
  for r : reply_slot_t do
    if !buffer[r].valid & free_slot = REPLIES then
      free_slot := r;
    end;
  end;
  if free_slot = REPLIES then
    error "trace reply finds the reply buffer full";
  end;
  buffer[free_slot].valid := true;
  buffer[free_slot].vt := v;
end;

ruleset r : reply_slot_t do
rule "reply buffer writes the context word"
  buffer[r].valid
==>
var v : vt_t;
begin
  v := buffer[r].vt;
  if !fetching[v] | context[v].trace_ready then
    error "reply buffer writes a VT that asked for none";
  end;
  if reply_credits = REPLIES then
    error "reply credit returned to a full count";
  end;
  context[v].trace_ready := true;
  fetching[v] := false;
  reply_credits := reply_credits + 1;
  undefine buffer[r];
  buffer[r].valid := false;
end;
end;

-- Properties

invariant "merge credits are conserved"
  credits + (label_open ? 1 : 0) + link_count + queue_count() + returns = DEPTH;

invariant "reply credits are conserved"
  reply_credits + request_count + buffer_count() = REPLIES;

invariant "one queue entry per VT"
  forall q : slot_t do forall p : slot_t do
    (q != p & queue[q].valid & queue[p].valid) -> queue[q].update.vt != queue[p].update.vt
  end end;

invariant "one trace fetch per VT"
  forall v : vt_t do
    fetches_in_flight(v) = (fetching[v] ? 1 : 0)
  end;

invariant "newest total and label are in flight or in the context"
  forall v : vt_t do newest_matches(v) end;

invariant "REI backlog matches what is still to be sent"
  forall v : vt_t do
    source[v].counting -> (source[v].total + TOTAL - context[v].sent) % TOTAL = source[v].owed
  end;

liveness "messages drain and every error is reported"
  !label_open & link_count = 0 & returns = 0 & request_count = 0 &
  (forall q : slot_t do !queue[q].valid end) &
  (forall r : reply_slot_t do !buffer[r].valid end) &
  (forall v : vt_t do source[v].owed = 0 end);
