-- Descriptor queue pipelines of bwm, cycle by cycle, at 2 flows and 4 descriptors

-- Left out: directions, pickers and shaping (a grant is any flow with
-- descriptors, whenever the FIFO rule allows), lengths and handle bits (tags
-- stand for them), frame ticks, both resets (rel_ready low stands for the
-- quarter reset's hold), limit writes (one fixed limit of 3), and the
-- encoder's priority order. Throughput is not checked here.
const
  NF: 2;
  ND: 4;
  DEPTH: 6;
  LIMIT: 3;

type
  flow_t: 0..NF-1;
  desc_t: scalarset(ND);
  tag_t: 0..2;
  cnt_t: 0..ND;
  fifo_cnt_t: 0..DEPTH;
  fifo_idx_t: 0..DEPTH-1;
  track_t: enum { T_IDLE, T_OUT, T_DONE };

  -- enqueue stages
  e0_t: record
    valid: boolean;
    flow: flow_t;
    invalid: boolean;
    tag: tag_t;
  end;

  e1_t: record
    valid: boolean;
    flow: flow_t;
    drop: boolean;
    tag: tag_t;
  end;

  report_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- release stages
  d_t: record
    valid: boolean;
    flow: flow_t;
    expect: desc_t;
  end;

  l_t: record
    valid: boolean;
    flow: flow_t;
    desc: desc_t;
    has_next: boolean;
    stamp: tag_t;
  end;

  o_t: record
    valid: boolean;
    flow: flow_t;
    tag: tag_t;
    stamp: tag_t;
  end;

  entry_t: record
    flow: flow_t;
    tag: tag_t;
  end;

  link_t: record
    next: desc_t;
    stamp: tag_t;
  end;

  state_t: record
    -- enqueue pipeline
    out_of_reset: boolean;
    ready: boolean;
    free_count: cnt_t;
    e0: e0_t;
    e1: e1_t;
    e2: report_t;
    e3: report_t;

    -- flow tables
    head: array [flow_t] of desc_t;
    tail: array [flow_t] of desc_t;
    count: array [flow_t] of cnt_t;
    head_stamp: array [flow_t] of tag_t;

    -- free bitmap and registered candidate
    free: array [desc_t] of boolean;
    candidate: desc_t;

    -- descriptor SRAMs
    dq0: array [desc_t] of tag_t;
    dq1: array [desc_t] of link_t;

    -- release pipeline and output FIFO
    d: d_t;
    l: l_t;
    o: o_t;
    fifo: array [fifo_idx_t] of entry_t;
    fifo_count: fifo_cnt_t;

    -- reference lists and tracked packets
    list: array [flow_t] of array [0..ND-1] of desc_t;
    track1: track_t;
    track2: track_t;
    track_flow: flow_t;
  end;

var
  s: state_t;

-- reference list length
function list_length(f: flow_t): cnt_t;
var
  length: cnt_t;
begin
  length := 0;
  for i: 0..ND-1 do
    if !isundefined(s.list[f][i]) then
      length := length + 1;
    end;
  end;
  return length;
end;

-- descriptor in a reference list
function listed(d: desc_t): 0..NF*ND;
var
  hits: 0..NF*ND;
begin
  hits := 0;
  for f: flow_t do
    for i: 0..ND-1 do
      if !isundefined(s.list[f][i]) then
        if s.list[f][i] = d then
          hits := hits + 1;
        end;
      end;
    end;
  end;
  return hits;
end;

-- descriptor held by D or L
function in_flight(d: desc_t): 0..2;
var
  hits: 0..2;
begin
  hits := 0;
  if s.d.valid then
    if s.d.expect = d then
      hits := hits + 1;
    end;
  end;
  if s.l.valid then
    if s.l.desc = d then
      hits := hits + 1;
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
    if s.free[d] then
      bits := bits + 1;
    end;
  end;
  return bits;
end;

-- copies of a tracked tag anywhere in the design
function copies(t: tag_t): 0..32;
var
  hits: 0..32;
begin
  hits := 0;
  if s.e0.valid & s.e0.tag = t then hits := hits + 1; end;
  if s.e1.valid & s.e1.tag = t then hits := hits + 1; end;
  if s.e2.valid & s.e2.tag = t then hits := hits + 1; end;
  if s.e3.valid & s.e3.tag = t then hits := hits + 1; end;
  for d: desc_t do
    if listed(d) + in_flight(d) > 0 then
      if s.dq0[d] = t then hits := hits + 1; end;
    end;
  end;
  if s.o.valid & s.o.tag = t then hits := hits + 1; end;
  for i: fifo_idx_t do
    if i < s.fifo_count then
      if s.fifo[i].tag = t then hits := hits + 1; end;
    end;
  end;
  return hits;
end;

function picks_in_flight(): 0..3;
var
  picks: 0..3;
begin
  picks := 0;
  if s.d.valid then picks := picks + 1; end;
  if s.l.valid then picks := picks + 1; end;
  if s.o.valid then picks := picks + 1; end;
  return picks;
end;

-- the candidate is recomputed when it is taken or absent
function recompute(): boolean;
begin
  return isundefined(s.candidate) | (s.e1.valid & !s.e1.drop);
end;


-- One clk_core cycle. It reads the registers of the current cycle from s and
-- builds the next cycle's registers in n, as the RTL's nonblocking
-- assignments do. The enqueue side is E0 (input register and limit check), E1
-- (allocate and link), E2 and E3 (drop report); the release side is P, D, L, O
-- and the output FIFO. Handles are data-independent tags: 0 for any packet,
-- 1 and 2 for two tracked packets of one flow, sent in that order. A stamp is
-- modelled as its packet's tag. A link word in DQ1 holds the next descriptor
-- and that descriptor's stamp, and each flow keeps its head's stamp in flops.
procedure cycle(enq_kind: 0..2; enq_flow: flow_t; enq_tag: tag_t;
                pick: boolean; pick_flow: flow_t;
                rel_ready: boolean);
var
  n: state_t;
  transfer: boolean;
  held: cnt_t;
  drop: boolean;
  take: desc_t;
  fresh_head: boolean;
  address: desc_t;
  pops: boolean;
  entry: entry_t;
  returned: 0..3;
  chosen: boolean;
begin
  n := s;
  returned := 0;
  fresh_head := false;

  -- E0: input register, then the limit check, counting an accepted enqueue in E1 of the same flow
  transfer := s.ready & enq_kind != 0;
  n.e0.valid := transfer;
  if transfer then
    n.e0.flow := enq_flow;
    n.e0.invalid := enq_kind = 2;
    n.e0.tag := enq_tag;
    if enq_tag = 1 then
      n.track1 := T_OUT;
      n.track_flow := enq_flow;
    elsif enq_tag = 2 then
      n.track2 := T_OUT;
    end;
  else
    undefine n.e0.flow;
    undefine n.e0.invalid;
    undefine n.e0.tag;
  end;

  n.e1.valid := s.e0.valid;
  if s.e0.valid then
    drop := s.e0.invalid;
    if !drop then
      held := s.count[s.e0.flow];
      if s.e1.valid & !s.e1.drop & s.e1.flow = s.e0.flow then
        held := held + 1;
      end;
      drop := held >= LIMIT;
    end;
    if !s.e0.invalid then
      n.e1.flow := s.e0.flow;
    end;
    n.e1.drop := drop;
    n.e1.tag := s.e0.tag;
    if drop then
      returned := returned + 1;
    end;
  else
    undefine n.e1.flow;
    undefine n.e1.drop;
    undefine n.e1.tag;
  end;

  -- E1: allocate the candidate, write DQ0 and link the old tail
  if s.e1.valid & !s.e1.drop then
    alias f: s.e1.flow do
      assert !isundefined(s.candidate) "enqueue without a candidate";
      take := s.candidate;
      n.dq0[take] := s.e1.tag;
      if s.count[f] = 0 then
        n.head[f] := take;
        n.head_stamp[f] := s.e1.tag;
        fresh_head := true;
      else
        n.dq1[s.tail[f]].next := take;
        n.dq1[s.tail[f]].stamp := s.e1.tag;
      end;
      n.tail[f] := take;
      n.count[f] := n.count[f] + 1;
      n.list[f][list_length(f)] := take;
    end;
  end;

  -- E2 and E3: drop report, three cycles after the transfer
  n.e2.valid := s.e1.valid & s.e1.drop;
  if n.e2.valid then
    n.e2.tag := s.e1.tag;
  else
    undefine n.e2.tag;
  end;
  n.e3 := s.e2;
  if s.e3.valid then
    if s.e3.tag = 1 then
      assert s.track1 = T_OUT "drop of packet 1 not outstanding";
      n.track1 := T_DONE;
    elsif s.e3.tag = 2 then
      assert s.track2 = T_OUT "drop of packet 2 not outstanding";
      n.track2 := T_DONE;
    end;
  end;

  -- P: grant, only while free FIFO entries exceed picks in flight
  n.d.valid := pick;
  if pick then
    assert s.count[pick_flow] > 0 "grant of an empty flow";
    n.count[pick_flow] := n.count[pick_flow] - 1;
    n.d.flow := pick_flow;
    n.d.expect := s.list[pick_flow][0];
    for i: 0..ND-2 do
      if isundefined(n.list[pick_flow][i + 1]) then
        undefine n.list[pick_flow][i];
      else
        n.list[pick_flow][i] := n.list[pick_flow][i + 1];
      end;
    end;
    undefine n.list[pick_flow][ND-1];
  else
    undefine n.d.flow;
    undefine n.d.expect;
  end;

  -- D: head, or the next pointer from DQ1 when L holds the same flow
  n.l.valid := s.d.valid;
  if s.d.valid then
    alias f: s.d.flow do
      if s.l.valid & s.l.flow = f then
        assert s.l.has_next "consecutive pick without a successor";
        address := s.dq1[s.l.desc].next;
        n.l.stamp := s.dq1[s.l.desc].stamp;
      else
        address := s.head[f];
        n.l.stamp := s.head_stamp[f];
      end;
      assert address = s.d.expect "head differs from the list";

      -- same-address read and write in one cycle is undefined in the macro
      if s.e1.valid & !s.e1.drop then
        assert s.candidate != address "DQ0 written and read at one address";
        if s.count[s.e1.flow] > 0 then
          assert s.tail[s.e1.flow] != address "DQ1 written and read at one address";
        end;
      end;

      n.l.flow := f;
      n.l.desc := address;
      n.l.has_next := s.count[f] > 0;
    end;
  else
    undefine n.l.flow;
    undefine n.l.desc;
    undefine n.l.has_next;
    undefine n.l.stamp;
  end;

  -- L: words arrive, next head written unless D holds the same flow, descriptor freed
  n.o.valid := s.l.valid;
  if s.l.valid then
    alias f: s.l.flow do
    alias x: s.l.desc do
      n.o.flow := f;
      n.o.tag := s.dq0[x];
      n.o.stamp := s.l.stamp;
      if s.l.has_next then
        if !(s.d.valid & s.d.flow = f) then
          assert !fresh_head | s.e1.flow != f "head written by enqueue and release together";
          n.head[f] := s.dq1[x].next;
          n.head_stamp[f] := s.dq1[x].stamp;
        elsif !(fresh_head & s.e1.flow = f) then
          undefine n.head[f];
          undefine n.head_stamp[f];
        end;
      end;
      n.free[x] := true;
      undefine n.dq0[x];
      undefine n.dq1[x];
      returned := returned + 1;
    end;
    end;
  else
    undefine n.o.flow;
    undefine n.o.tag;
    undefine n.o.stamp;
  end;

  -- O: stamp check, descriptor enters the FIFO
  pops := rel_ready & s.fifo_count > 0;
  if pops then
    entry := s.fifo[0];
    for i: 0..DEPTH-2 do
      n.fifo[i] := s.fifo[i + 1];
    end;
    undefine n.fifo[DEPTH-1];
    n.fifo_count := s.fifo_count - 1;
    if entry.tag = 1 then
      assert s.track1 = T_OUT "release of packet 1 not outstanding";
      assert entry.flow = s.track_flow "packet 1 released on another flow";
      n.track1 := T_DONE;
    elsif entry.tag = 2 then
      assert s.track2 = T_OUT "release of packet 2 not outstanding";
      assert entry.flow = s.track_flow "packet 2 released on another flow";
      assert s.track1 = T_DONE "packet 2 released before packet 1";
      n.track2 := T_DONE;
    end;
  end;
  if s.o.valid then
    assert s.o.stamp = s.o.tag "arrival stamp of another packet";
    assert n.fifo_count < DEPTH "FIFO overflow";
    if s.o.tag != 0 then
      n.fifo[n.fifo_count].flow := s.o.flow;
    end;
    n.fifo[n.fifo_count].tag := s.o.tag;
    n.fifo_count := n.fifo_count + 1;
  end;

  -- candidate from the registered bitmap, taken out of it when chosen
  -- Free descriptors carry no data and no reference (see the invariant
  -- "free descriptors are alike"), so under the descriptor symmetry the
  -- first one stands for any priority order of the encoder.
  if recompute() then
    undefine n.candidate;
    chosen := false;
    for d: desc_t do
      if !chosen & s.free[d] then
        n.candidate := d;
        n.free[d] := false;
        chosen := true;
      end;
    end;
  end;

  -- free count and enq_ready
  if transfer then
    assert s.free_count > 0 "transfer without a free descriptor";
    n.free_count := s.free_count - 1 + returned;
  else
    n.free_count := s.free_count + returned;
  end;
  n.ready := n.free_count > 0;
  n.out_of_reset := true;

  -- idle fields undefined, so that equal states compare equal
  for f: flow_t do
    if n.count[f] = 0 then
      undefine n.tail[f];
      if !(n.d.valid & n.d.flow = f) then
        undefine n.head[f];
        undefine n.head_stamp[f];
      end;
    end;
  end;
  if n.e1.valid then
    if n.e1.drop then
      undefine n.e1.flow;
    end;
  end;
  if n.e0.valid then
    if n.e0.invalid then
      undefine n.e0.flow;
    end;
  end;
  if n.o.valid then
    if n.o.tag = 0 then
      undefine n.o.flow;
    end;
  end;

  -- tracked pair finished
  if n.track1 = T_DONE & n.track2 = T_DONE then
    n.track1 := T_IDLE;
    n.track2 := T_IDLE;
    undefine n.track_flow;
  end;

  s := n;
end;

startstate "reset"
begin
  s.out_of_reset := false;
  s.ready := false;
  s.free_count := ND;
  s.e0.valid := false;
  s.e1.valid := false;
  s.e2.valid := false;
  s.e3.valid := false;
  s.d.valid := false;
  s.l.valid := false;
  s.o.valid := false;
  s.fifo_count := 0;
  for f: flow_t do
    s.count[f] := 0;
  end;
  for d: desc_t do
    s.free[d] := true;
  end;
  s.track1 := T_IDLE;
  s.track2 := T_IDLE;
end;

-- input choices: enqueue none, to a flow at or above NUM_FLOWS (tag 0 or 1),
-- or to a valid flow with tag 0, 1 or 2; pick none or a flow; rel_ready
ruleset enq: 0..2+3*NF; pick: 0..NF; rel_ready: boolean do
  rule "cycle"
    (enq = 0 | s.ready) &
    (enq = 2 -> s.track1 = T_IDLE & s.track2 = T_IDLE) &
    (enq >= 3 & (enq - 3) % 3 = 1 -> s.track1 = T_IDLE & s.track2 = T_IDLE) &
    (enq >= 3 & (enq - 3) % 3 = 2 ->
       s.track1 != T_IDLE & s.track2 = T_IDLE & (enq - 3) / 3 = s.track_flow) &
    (pick > 0 -> s.count[pick - 1] > 0 & DEPTH - s.fifo_count > picks_in_flight())
  ==>
  begin
    if enq = 0 then
      cycle(0, 0, 0, pick > 0, (pick > 0 ? pick - 1 : 0), rel_ready);
    elsif enq <= 2 then
      cycle(2, 0, enq - 1, pick > 0, (pick > 0 ? pick - 1 : 0), rel_ready);
    else
      cycle(1, (enq - 3) / 3, (enq - 3) % 3, pick > 0, (pick > 0 ? pick - 1 : 0), rel_ready);
    end;
  end;
end;

-- every descriptor is free, listed once, or in D or L
invariant "ownership"
  forall d: desc_t do
    (s.free[d] ? 1 : 0) + (!isundefined(s.candidate) & s.candidate = d ? 1 : 0) +
    listed(d) + in_flight(d) = 1
  endforall;

invariant "free count"
  s.free_count + (s.e0.valid ? 1 : 0) + ((s.e1.valid & !s.e1.drop) ? 1 : 0) =
    free_bits() + (isundefined(s.candidate) ? 0 : 1);

-- enq_ready low only in reset or with no descriptor free, counting those in flight
invariant "enq_ready"
  s.ready = (s.out_of_reset & s.free_count > 0);

invariant "free descriptors are alike"
  forall d: desc_t do
    s.free[d] ->
      (isundefined(s.dq0[d]) & isundefined(s.dq1[d].next) & isundefined(s.dq1[d].stamp) &
       forall f: flow_t do
         (isundefined(s.head[f]) | s.head[f] != d) & (isundefined(s.tail[f]) | s.tail[f] != d)
       endforall)
  endforall;

invariant "candidate carries nothing"
  !isundefined(s.candidate) ->
    (isundefined(s.dq0[s.candidate]) & isundefined(s.dq1[s.candidate].next));

invariant "count and list"
  forall f: flow_t do
    s.count[f] = list_length(f) & s.count[f] <= LIMIT
  endforall;

invariant "tail and links"
  forall f: flow_t do
    s.count[f] > 0 ->
      (s.tail[f] = s.list[f][s.count[f] - 1] &
       forall i: 0..ND-2 do
         i + 1 < s.count[f] ->
           (s.dq1[s.list[f][i]].next = s.list[f][i + 1] &
            s.dq1[s.list[f][i]].stamp = s.dq0[s.list[f][i + 1]])
       endforall)
  endforall;

invariant "packet 1 exactly once"
  copies(1) = (s.track1 = T_OUT ? 1 : 0);

invariant "packet 2 exactly once"
  copies(2) = (s.track2 = T_OUT ? 1 : 0);

-- from every state the queues can drain
liveness "drain"
  s.free_count = ND & s.fifo_count = 0 & !s.d.valid & !s.l.valid & !s.o.valid &
  !s.e0.valid & !s.e1.valid;
