-- Descriptor queue messages of bwm, at 2 flows and 4 descriptors

-- Each unit takes its messages in order from a channel, one rule a message,
-- and any interleaving of the units is allowed. A rule that receives a message
-- in a state that does not expect it is an error. The switch block owns five
-- buffer handles; a third flow number stands for a flow at or above NUM_FLOWS.
-- Left out: cycle timing and the pipeline's bypasses (queue_pipe has them),
-- directions, lengths and stamps, limit writes, and more than one core reset
-- in a run (a second one only reaches states seen after the first). The
-- output FIFO is cut to three entries, fewer than the handles, so that the
-- stop rule is what keeps it from overflowing.
const
  NF: 2;
  ND: 4;
  NH: 5;
  DEPTH: 3;
  LIMIT: 3;

type
  flow_t: 0..NF-1;
  flow_in_t: 0..NF;
  desc_t: scalarset(ND);
  handle_t: scalarset(NH);
  cnt_t: 0..ND;
  depth_t: 0..DEPTH;
  source_t: enum { FROM_HEAD, FROM_LINK };
  hstate_t: enum { H_IDLE, H_SENT };
  dstate_t: enum { D_FREE, D_LISTED, D_PICKED, D_READ };

  -- messages
  enq_msg_t: record
    handle: handle_t;
    flow: flow_in_t;
  end;

  read_msg_t: record
    flow: flow_t;
    source: source_t;
    address: desc_t;
    has_next: boolean;
    expect: desc_t;
  end;

  data_msg_t: record
    flow: flow_t;
    desc: desc_t;
    handle: handle_t;
    has_next: boolean;
    next: desc_t;
  end;

  word_t: record
    handle: handle_t;
    next: desc_t;
  end;

var
  -- switch block
  sent: array [handle_t] of hstate_t;
  sent_flow: array [handle_t] of flow_in_t;
  order: array [flow_t] of array [0..NH-1] of handle_t;

  -- enqueue port and channel
  free_count: cnt_t;
  enq: array [0..ND-1] of enq_msg_t;
  enq_count: cnt_t;

  -- queue manager
  count: array [flow_t] of cnt_t;
  head: array [flow_t] of desc_t;
  tail: array [flow_t] of desc_t;
  pending: array [flow_t] of depth_t;
  linked: array [flow_t] of boolean;
  free: array [desc_t] of boolean;
  memory: array [desc_t] of word_t;
  owner: array [desc_t] of dstate_t;
  list: array [flow_t] of array [0..ND-1] of desc_t;

  -- descriptor reads, data, frees, drops
  reads: array [0..DEPTH-1] of read_msg_t;
  read_count: depth_t;
  last_next: array [flow_t] of desc_t;
  data: array [0..DEPTH-1] of data_msg_t;
  data_count: depth_t;
  frees: array [0..ND-1] of desc_t;
  free_msgs: cnt_t;
  drops: array [0..NH-1] of handle_t;
  drop_count: 0..NH;

  -- output FIFO and resets
  fifo: array [0..DEPTH-1] of handle_t;
  fifo_flow: array [0..DEPTH-1] of flow_t;
  fifo_count: depth_t;
  quarter_reset: boolean;
  resets_left: 0..1;

function list_length(f: flow_t): cnt_t;
var
  length: cnt_t;
begin
  length := 0;
  for i: 0..ND-1 do
    if !isundefined(list[f][i]) then
      length := length + 1;
    end;
  end;
  return length;
end;

function order_length(f: flow_t): 0..NH;
var
  length: 0..NH;
begin
  length := 0;
  for i: 0..NH-1 do
    if !isundefined(order[f][i]) then
      length := length + 1;
    end;
  end;
  return length;
end;

-- remove one handle from a flow's order, keeping the rest in sequence
procedure order_remove(f: flow_t; h: handle_t);
var
  found: boolean;
begin
  found := false;
  for i: 0..NH-2 do
    if !found & !isundefined(order[f][i]) then
      if order[f][i] = h then
        found := true;
      end;
    end;
    if found then
      if isundefined(order[f][i + 1]) then
        undefine order[f][i];
      else
        order[f][i] := order[f][i + 1];
      end;
    end;
  end;
  if !found & !isundefined(order[f][NH-1]) then
    if order[f][NH-1] = h then
      found := true;
    end;
  end;
  assert found "handle missing from its flow's order";
  undefine order[f][NH-1];
end;

procedure clear_queue();
begin
  free_count := ND;
  enq_count := 0;
  undefine enq;
  for f: flow_t do
    count[f] := 0;
    pending[f] := 0;
    undefine linked[f];
    undefine head[f];
    undefine tail[f];
    undefine last_next[f];
    undefine list[f];
  end;
  for d: desc_t do
    free[d] := true;
    owner[d] := D_FREE;
    undefine memory[d];
  end;
  read_count := 0;
  undefine reads;
  data_count := 0;
  undefine data;
  free_msgs := 0;
  undefine frees;
  fifo_count := 0;
  undefine fifo;
  undefine fifo_flow;
end;

startstate "reset"
begin
  clear_queue();
  drop_count := 0;
  undefine drops;
  for h: handle_t do
    sent[h] := H_IDLE;
    undefine sent_flow[h];
  end;
  undefine order;
  quarter_reset := false;
  resets_left := 1;
end;

-- switch: enqueue while enq_ready, which counts descriptors already reserved
ruleset h: handle_t; f: flow_in_t do
  rule "enqueue"
    sent[h] = H_IDLE & free_count > 0
  ==>
  begin
    free_count := free_count - 1;
    enq[enq_count].handle := h;
    enq[enq_count].flow := f;
    enq_count := enq_count + 1;
    sent[h] := H_SENT;
    sent_flow[h] := f;
    if f < NF then
      order[f][order_length(f)] := h;
    end;
  end;
end;

-- queue: take an enqueue, drop it or link it
rule "queue takes enqueue"
  enq_count > 0
==>
var
  m: enq_msg_t;
  take: desc_t;
  found: boolean;
begin
  m := enq[0];
  for i: 0..ND-2 do
    if isundefined(enq[i + 1].handle) then
      undefine enq[i];
    else
      enq[i] := enq[i + 1];
    end;
  end;
  undefine enq[ND-1];
  enq_count := enq_count - 1;

  if m.flow = NF then
    drops[drop_count] := m.handle;
    drop_count := drop_count + 1;
    free_count := free_count + 1;
  elsif count[m.flow] >= LIMIT then
    order_remove(m.flow, m.handle);
    drops[drop_count] := m.handle;
    drop_count := drop_count + 1;
    free_count := free_count + 1;
  else
    -- free descriptors carry nothing, so the first stands for any
    found := false;
    for d: desc_t do
      if !found & free[d] then
        take := d;
        found := true;
      end;
    end;
    assert found "enqueue with no descriptor free";
    free[take] := false;
    owner[take] := D_LISTED;
    memory[take].handle := m.handle;
    if count[m.flow] = 0 then
      head[m.flow] := take;
    else
      memory[tail[m.flow]].next := take;
    end;
    tail[m.flow] := take;
    count[m.flow] := count[m.flow] + 1;
    list[m.flow][list_length(m.flow)] := take;
  end;
end;

-- release: grant a flow while free FIFO entries exceed grants in flight
ruleset f: flow_t do
  rule "grant"
    count[f] > 0 & DEPTH - fifo_count > read_count + data_count
  ==>
  begin
    count[f] := count[f] - 1;
    reads[read_count].flow := f;
    reads[read_count].has_next := count[f] > 0;
    reads[read_count].expect := list[f][0];
    -- the last grant's data gives the address only if that grant had a successor
    reads[read_count].source := FROM_HEAD;
    if pending[f] > 0 then
      if linked[f] then
        reads[read_count].source := FROM_LINK;
      end;
    end;

    -- the head is taken with the grant, before a later enqueue can replace it
    if reads[read_count].source = FROM_HEAD then
      reads[read_count].address := head[f];
    end;
    linked[f] := count[f] > 0;
    read_count := read_count + 1;
    pending[f] := pending[f] + 1;
    owner[list[f][0]] := D_PICKED;
    for i: 0..ND-2 do
      if isundefined(list[f][i + 1]) then
        undefine list[f][i];
      else
        list[f][i] := list[f][i + 1];
      end;
    end;
    undefine list[f][ND-1];
    if count[f] = 0 then
      undefine tail[f];
    end;
  end;
end;

-- descriptor SRAMs: a dequeue read, addressed by the head taken at the grant
-- or by the link of the flow's last read
rule "dequeue read"
  read_count > 0
==>
var
  m: read_msg_t;
  address: desc_t;
begin
  m := reads[0];
  for i: 0..DEPTH-2 do
    if isundefined(reads[i + 1].flow) then
      undefine reads[i];
    else
      reads[i] := reads[i + 1];
    end;
  end;
  undefine reads[DEPTH-1];
  read_count := read_count - 1;

  if m.source = FROM_HEAD then
    address := m.address;
  else
    address := last_next[m.flow];
  end;
  assert address = m.expect "read of a descriptor other than the flow's first";
  assert owner[address] = D_PICKED "read of a descriptor that was not granted";
  owner[address] := D_READ;

  data[data_count].flow := m.flow;
  data[data_count].desc := address;
  data[data_count].handle := memory[address].handle;
  data[data_count].has_next := m.has_next;
  if m.has_next then
    data[data_count].next := memory[address].next;
    last_next[m.flow] := memory[address].next;
  else
    undefine last_next[m.flow];
  end;
  data_count := data_count + 1;
end;

-- queue: data of a read, next head unless a later grant of the flow is in flight
rule "queue takes data"
  data_count > 0
==>
var
  m: data_msg_t;
begin
  m := data[0];
  for i: 0..DEPTH-2 do
    if isundefined(data[i + 1].flow) then
      undefine data[i];
    else
      data[i] := data[i + 1];
    end;
  end;
  undefine data[DEPTH-1];
  data_count := data_count - 1;

  pending[m.flow] := pending[m.flow] - 1;
  if m.has_next & pending[m.flow] = 0 then
    head[m.flow] := m.next;
  elsif count[m.flow] = 0 & pending[m.flow] = 0 then
    undefine head[m.flow];
  end;
  if pending[m.flow] = 0 then
    undefine last_next[m.flow];
    undefine linked[m.flow];
  end;

  frees[free_msgs] := m.desc;
  free_msgs := free_msgs + 1;

  assert fifo_count < DEPTH "FIFO overflow";
  fifo[fifo_count] := m.handle;
  fifo_flow[fifo_count] := m.flow;
  fifo_count := fifo_count + 1;
end;

-- free bitmap: return a descriptor
rule "free"
  free_msgs > 0
==>
var
  d: desc_t;
begin
  d := frees[0];
  for i: 0..ND-2 do
    if isundefined(frees[i + 1]) then
      undefine frees[i];
    else
      frees[i] := frees[i + 1];
    end;
  end;
  undefine frees[ND-1];
  free_msgs := free_msgs - 1;

  assert !free[d] "free of a free descriptor";
  assert owner[d] = D_READ "free of a descriptor still in use";
  free[d] := true;
  owner[d] := D_FREE;
  undefine memory[d];
  free_count := free_count + 1;
end;

-- release port: pop, never while the quarter domain is in reset
rule "release pop"
  fifo_count > 0 & !quarter_reset
==>
var
  h: handle_t;
  f: flow_t;
begin
  h := fifo[0];
  f := fifo_flow[0];
  for i: 0..DEPTH-2 do
    if isundefined(fifo[i + 1]) then
      undefine fifo[i];
      undefine fifo_flow[i];
    else
      fifo[i] := fifo[i + 1];
      fifo_flow[i] := fifo_flow[i + 1];
    end;
  end;
  undefine fifo[DEPTH-1];
  undefine fifo_flow[DEPTH-1];
  fifo_count := fifo_count - 1;

  assert sent[h] = H_SENT "release of a handle that is not outstanding";
  assert sent_flow[h] = f "release on another flow";
  assert order[f][0] = h "release out of order";
  order_remove(f, h);
  sent[h] := H_IDLE;
  undefine sent_flow[h];
end;

-- switch: drop report
rule "drop at limit"
  drop_count > 0
==>
var
  h: handle_t;
begin
  h := drops[0];
  for i: 0..NH-2 do
    if isundefined(drops[i + 1]) then
      undefine drops[i];
    else
      drops[i] := drops[i + 1];
    end;
  end;
  undefine drops[NH-1];
  drop_count := drop_count - 1;

  assert sent[h] = H_SENT "drop of a handle that is not outstanding";
  sent[h] := H_IDLE;
  undefine sent_flow[h];
end;

-- quarter reset: rel_valid held low, nothing lost
rule "quarter reset"
  true
==>
begin
  quarter_reset := !quarter_reset;
end;

-- core reset: every queue, channel and report is emptied at one edge, and
-- the switch block frees every handle that it had sent
rule "core reset"
  resets_left > 0
==>
begin
  clear_queue();

  -- drop reports in flight are lost with the core domain
  drop_count := 0;
  undefine drops;

  for h: handle_t do
    sent[h] := H_IDLE;
    undefine sent_flow[h];
  end;
  undefine order;
  resets_left := 0;
end;

function listed(d: desc_t): 0..NF*ND;
var
  hits: 0..NF*ND;
begin
  hits := 0;
  for f: flow_t do
    for i: 0..ND-1 do
      if !isundefined(list[f][i]) then
        if list[f][i] = d then
          hits := hits + 1;
        end;
      end;
    end;
  end;
  return hits;
end;

function free_bits(): cnt_t;
var
  bits: cnt_t;
begin
  bits := 0;
  for d: desc_t do
    if free[d] then
      bits := bits + 1;
    end;
  end;
  return bits;
end;

function in_reads(d: desc_t): depth_t;
var
  hits: depth_t;
begin
  hits := 0;
  for i: 0..DEPTH-1 do
    if i < read_count then
      if reads[i].expect = d then
        hits := hits + 1;
      end;
    end;
  end;
  return hits;
end;

function in_data(d: desc_t): 0..DEPTH+ND;
var
  hits: 0..DEPTH+ND;
begin
  hits := 0;
  for i: 0..DEPTH-1 do
    if i < data_count then
      if data[i].desc = d then
        hits := hits + 1;
      end;
    end;
  end;
  for i: 0..ND-1 do
    if i < free_msgs then
      if frees[i] = d then
        hits := hits + 1;
      end;
    end;
  end;
  return hits;
end;

-- copies of a handle in the block
function copies(h: handle_t): 0..16;
var
  hits: 0..16;
begin
  hits := 0;
  for i: 0..ND-1 do
    if i < enq_count then
      if enq[i].handle = h then hits := hits + 1; end;
    end;
  end;
  for d: desc_t do
    if owner[d] = D_LISTED | owner[d] = D_PICKED then
      if memory[d].handle = h then hits := hits + 1; end;
    end;
  end;
  for i: 0..DEPTH-1 do
    if i < data_count then
      if data[i].handle = h then hits := hits + 1; end;
    end;
    if i < fifo_count then
      if fifo[i] = h then hits := hits + 1; end;
    end;
  end;
  for i: 0..NH-1 do
    if i < drop_count then
      if drops[i] = h then hits := hits + 1; end;
    end;
  end;
  return hits;
end;

invariant "ownership"
  forall d: desc_t do
    (free[d] ? 1 : 0) + listed(d) + in_reads(d) + in_data(d) = 1
  endforall;

invariant "handles exactly once"
  forall h: handle_t do
    copies(h) = (sent[h] = H_SENT ? 1 : 0)
  endforall;

invariant "count and limit"
  forall f: flow_t do
    count[f] = list_length(f) & count[f] <= LIMIT
  endforall;

invariant "free count"
  free_count + enq_count = free_bits();

-- from every state the queues can drain
liveness "drain"
  enq_count = 0 & read_count = 0 & data_count = 0 & free_msgs = 0 & fifo_count = 0 &
  drop_count = 0 & free_count = ND;
