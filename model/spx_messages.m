const
  PORTS : 2;
  ADDRS : 2;
  VALUES : 2;
  REQUESTS : 3;
  REQUESTS_PORT1 : 2;
  FE_DEPTH : 2;
  PIPE_DEPTH : 3;
  ROB_DEPTH : 2;

  -- request stage 3 and return stage 1, whose inputs pass a link register
  LINK : 1;
  STOP_DELAY : 1;
  RET_INFLIGHT : 3;
  REQ_DEPTH_STRAIGHT : 2;
  REQ_DEPTH_CROSS : 3;
  RET_DEPTH_STRAIGHT : 5;
  RET_DEPTH_CROSS : 6;

  -- stop thresholds DEPTH - INFLIGHT - S - L
  REQ_STOP_STRAIGHT : REQ_DEPTH_STRAIGHT - LINK;
  REQ_STOP_CROSS : REQ_DEPTH_CROSS - STOP_DELAY - LINK;
  RET_STOP_STRAIGHT : RET_DEPTH_STRAIGHT - RET_INFLIGHT - LINK;
  RET_STOP_CROSS : RET_DEPTH_CROSS - RET_INFLIGHT - STOP_DELAY - LINK;

  -- true gives the replay queue of the original plan: one first-in first-out queue per node
  -- output, whose head competes with the arriving flits of both inputs
  SHARED_QUEUE : false;

  -- true lets a front end hold a head that it could send, for the delays of request stages 1
  -- and 2 under the traffic of other ports
  FRONT_END_WAITS : false;

  -- true raises the stop threshold of the request straight queue by one, which its depth does
  -- not allow
  LATE_STOP : false;

type
  port_t : 0..PORTS-1;
  input_t : 0..1;
  addr_t : 0..ADDRS-1;
  value_t : 0..VALUES-1;
  seq_t : 0..REQUESTS-1;
  issue_t : 0..REQUESTS;
  age_t : 0..PORTS*REQUESTS;
  tag_t : 0..ROB_DEPTH-1;
  stage_t : 0..PIPE_DEPTH-1;
  values_t : array [value_t] of boolean;
  tally_t : array [port_t] of array [seq_t] of 0..2;

  request_t : record
    write : boolean;
    addr : addr_t;
    data : value_t;
    tag : tag_t;
    port : port_t;
    age : age_t;
    seq : seq_t;
  end;

  response_t : record
    tag : tag_t;
    port : port_t;
    age : age_t;
    data : value_t;
    seq : seq_t;
  end;

  -- sized for the cross input, the deeper of the two
  request_queue_t : record
    entry : array [0..REQ_DEPTH_CROSS-1] of request_t;
    count : 0..REQ_DEPTH_CROSS;
  end;

  response_queue_t : record
    entry : array [0..RET_DEPTH_CROSS-1] of response_t;
    count : 0..RET_DEPTH_CROSS;
  end;

  -- inputs of the queued entries in arrival order, kept only for SHARED_QUEUE
  arrival_t : record
    entry : array [0..RET_DEPTH_STRAIGHT+RET_DEPTH_CROSS-1] of input_t;
    count : 0..RET_DEPTH_STRAIGHT+RET_DEPTH_CROSS;
  end;

  rob_entry_t : record
    written : boolean;
    data : value_t;
    addr : addr_t;
    seq : seq_t;
    allowed : values_t;
    snap : values_t;
    later : values_t;
  end;

var
  clock : age_t;
  issued : array [port_t] of issue_t;
  done : array [port_t] of issue_t;

  -- front ends
  fe : array [port_t] of record
    entry : array [0..FE_DEPTH-1] of request_t;
    count : 0..FE_DEPTH;
  end;

  -- request node output n feeds bank n; rq_seen is the cross stop one edge late, as the sender
  -- and the node's own copy both hold it
  rq_link : array [port_t] of array [input_t] of request_t;
  rq_link_valid : array [port_t] of array [input_t] of boolean;
  rq_queue : array [port_t] of array [input_t] of request_queue_t;
  rq_stop : array [port_t] of array [input_t] of boolean;
  rq_seen : array [port_t] of boolean;
  rq_arrival : array [port_t] of arrival_t;
  rq_out : array [port_t] of request_t;
  rq_out_valid : array [port_t] of boolean;

  -- banks and their read pipelines (bank register, SRAM, read-data register)
  mem : array [addr_t] of value_t;
  pipe : array [port_t] of record
    entry : array [stage_t] of response_t;
    valid : array [stage_t] of boolean;
  end;

  -- return node output m feeds port m
  rt_link : array [port_t] of array [input_t] of response_t;
  rt_link_valid : array [port_t] of array [input_t] of boolean;
  rt_queue : array [port_t] of array [input_t] of response_queue_t;
  rt_stop : array [port_t] of array [input_t] of boolean;
  rt_seen : array [port_t] of boolean;
  rt_arrival : array [port_t] of arrival_t;

  rob : array [port_t] of record
    entry : array [tag_t] of rob_entry_t;
    head : tag_t;
    count : 0..ROB_DEPTH;
  end;

  -- values a read of port p to address a may return if accepted now
  view : array [port_t] of array [addr_t] of values_t;
  -- values of writes of port p to address a not yet known to be performed
  pend : array [port_t] of array [addr_t] of values_t;

-- routing

function limit(p : port_t) : issue_t;
begin
  if p = 0 then return REQUESTS; else return REQUESTS_PORT1; end;
end;

function bank_of(a : addr_t) : port_t;
begin
  return a % PORTS;
end;

function input_of(source : port_t; target : port_t) : input_t;
begin
  if source = target then return 0; else return 1; end;
end;

function other(p : port_t) : port_t;
begin
  return PORTS - 1 - p;
end;

function source_of(n : port_t; i : input_t) : port_t;
begin
  if i = 0 then return n; else return other(n); end;
end;

function pick(p : port_t; first : boolean; second : boolean) : boolean;
begin
  if p = 0 then return first; else return second; end;
end;

-- flow control

function rq_depth(i : input_t) : 0..REQ_DEPTH_CROSS;
begin
  if i = 0 then return REQ_DEPTH_STRAIGHT; else return REQ_DEPTH_CROSS; end;
end;

function rq_stop_at(i : input_t) : 0..REQ_DEPTH_CROSS;
begin
  if i = 1 then return REQ_STOP_CROSS;
  elsif LATE_STOP then return REQ_STOP_STRAIGHT + 1;
  else return REQ_STOP_STRAIGHT;
  end;
end;

function rt_depth(i : input_t) : 0..RET_DEPTH_CROSS;
begin
  if i = 0 then return RET_DEPTH_STRAIGHT; else return RET_DEPTH_CROSS; end;
end;

function rt_stop_at(i : input_t) : 0..RET_DEPTH_CROSS;
begin
  if i = 0 then return RET_STOP_STRAIGHT; else return RET_STOP_CROSS; end;
end;

-- the sender of a cross input sees the stop one edge late
function rq_stop_seen(n : port_t; i : input_t) : boolean;
begin
  if i = 0 then return rq_stop[n][0]; else return rq_seen[n]; end;
end;

function rt_stop_seen(m : port_t; i : input_t) : boolean;
begin
  if i = 0 then return rt_stop[m][0]; else return rt_seen[m]; end;
end;

function fe_target(p : port_t) : port_t;
begin
  return bank_of(fe[p].entry[0].addr);
end;

-- the front end's head may leave at this edge
function fe_ready(p : port_t) : boolean;
begin
  return fe[p].count > 0 & !rq_stop_seen(fe_target(p), input_of(p, fe_target(p)));
end;

function send_allowed(p : port_t; send : boolean) : boolean;
begin
  if send then return fe_ready(p); else return FRONT_END_WAITS | !fe_ready(p); end;
end;

-- a write always leaves the node output; a read only while the return queue it will reach shows
-- a low stop
function bank_takes(n : port_t) : boolean;
begin
  return rq_out_valid[n]
         & (rq_out[n].write | !rt_stop_seen(rq_out[n].port, input_of(n, rq_out[n].port)));
end;

function rt_busy(m : port_t) : boolean;
begin
  return exists i : input_t do rt_link_valid[m][i] | rt_queue[m][i].count > 0 end;
end;

-- ordering checks

function request_pending(p : port_t; a : addr_t; s : seq_t) : boolean;
begin
  for k := 0 to FE_DEPTH-1 do
    if k < fe[p].count & fe[p].entry[k].addr = a & fe[p].entry[k].seq < s then return true; end;
  end;
  for n : port_t do
    for i : input_t do
      if rq_link_valid[n][i] & rq_link[n][i].port = p & rq_link[n][i].addr = a & rq_link[n][i].seq < s then
        return true;
      end;
      for k := 0 to REQ_DEPTH_CROSS-1 do
        if k < rq_queue[n][i].count & rq_queue[n][i].entry[k].port = p
           & rq_queue[n][i].entry[k].addr = a & rq_queue[n][i].entry[k].seq < s then
          return true;
        end;
      end;
    end;
    if rq_out_valid[n] & rq_out[n].port = p & rq_out[n].addr = a & rq_out[n].seq < s then
      return true;
    end;
  end;
  return false;
end;

function reserved(p : port_t; t : tag_t) : boolean;
begin
  return (t + ROB_DEPTH - rob[p].head) % ROB_DEPTH < rob[p].count;
end;

procedure count_flit(p : port_t; s : seq_t; var seen : tally_t);
begin
  if seen[p][s] < 2 then seen[p][s] := seen[p][s] + 1; end;
end;

-- how often each request of each port is found in the network, in one pass
function tally() : tally_t;
var seen : tally_t;
begin
  for p : port_t do
    for s : seq_t do
      seen[p][s] := 0;
    end;
    for k := 0 to FE_DEPTH-1 do
      if k < fe[p].count then count_flit(p, fe[p].entry[k].seq, seen); end;
    end;
    for t : tag_t do
      if reserved(p, t) & rob[p].entry[t].written then count_flit(p, rob[p].entry[t].seq, seen); end;
    end;
  end;
  for n : port_t do
    for i : input_t do
      if rq_link_valid[n][i] then count_flit(rq_link[n][i].port, rq_link[n][i].seq, seen); end;
      if rt_link_valid[n][i] then count_flit(rt_link[n][i].port, rt_link[n][i].seq, seen); end;
      for k := 0 to REQ_DEPTH_CROSS-1 do
        if k < rq_queue[n][i].count then
          count_flit(rq_queue[n][i].entry[k].port, rq_queue[n][i].entry[k].seq, seen);
        end;
      end;
      for k := 0 to RET_DEPTH_CROSS-1 do
        if k < rt_queue[n][i].count then
          count_flit(rt_queue[n][i].entry[k].port, rt_queue[n][i].entry[k].seq, seen);
        end;
      end;
    end;
    if rq_out_valid[n] then count_flit(rq_out[n].port, rq_out[n].seq, seen); end;
    for k : stage_t do
      if pipe[n].valid[k] then count_flit(pipe[n].entry[k].port, pipe[n].entry[k].seq, seen); end;
    end;
  end;
  return seen;
end;

-- every request issued and not yet performed or returned is found exactly once
function flits_ok() : boolean;
var seen : tally_t; total : 0..2*REQUESTS;
begin
  seen := tally();
  for p : port_t do
    total := 0;
    for s : seq_t do
      if seen[p][s] > 1 then return false; end;
      total := total + seen[p][s];
    end;
    if total + done[p] != issued[p] then return false; end;
  end;
  return true;
end;

-- queue helpers

procedure arrival_push(var order : arrival_t; i : input_t);
begin
  if SHARED_QUEUE then
    order.entry[order.count] := i;
    order.count := order.count + 1;
  end;
end;

procedure arrival_pop(var order : arrival_t);
begin
  if SHARED_QUEUE then
    assert order.count > 0 "arrival order empty";
    for k := 0 to RET_DEPTH_STRAIGHT+RET_DEPTH_CROSS-2 do
      if k + 1 < order.count then order.entry[k] := order.entry[k+1]; end;
    end;
    undefine order.entry[order.count-1];
    order.count := order.count - 1;
  end;
end;

procedure fe_pop(p : port_t);
begin
  for k := 0 to FE_DEPTH-2 do
    fe[p].entry[k] := fe[p].entry[k+1];
  end;
  undefine fe[p].entry[FE_DEPTH-1];
  fe[p].count := fe[p].count - 1;
end;

procedure rq_dequeue(n : port_t; i : input_t);
begin
  for k := 0 to REQ_DEPTH_CROSS-2 do
    rq_queue[n][i].entry[k] := rq_queue[n][i].entry[k+1];
  end;
  undefine rq_queue[n][i].entry[REQ_DEPTH_CROSS-1];
  rq_queue[n][i].count := rq_queue[n][i].count - 1;
end;

procedure rt_dequeue(m : port_t; i : input_t);
begin
  for k := 0 to RET_DEPTH_CROSS-2 do
    rt_queue[m][i].entry[k] := rt_queue[m][i].entry[k+1];
  end;
  undefine rt_queue[m][i].entry[RET_DEPTH_CROSS-1];
  rt_queue[m][i].count := rt_queue[m][i].count - 1;
end;

startstate
begin
  clock := 0;
  for p : port_t do
    issued[p] := 0;
    done[p] := 0;
    undefine fe[p];
    fe[p].count := 0;
    for i : input_t do
      undefine rq_link[p][i];
      rq_link_valid[p][i] := false;
      undefine rq_queue[p][i];
      rq_queue[p][i].count := 0;
      rq_stop[p][i] := false;
      undefine rt_link[p][i];
      rt_link_valid[p][i] := false;
      undefine rt_queue[p][i];
      rt_queue[p][i].count := 0;
      rt_stop[p][i] := false;
    end;
    rq_seen[p] := false;
    rt_seen[p] := false;
    undefine rq_arrival[p];
    rq_arrival[p].count := 0;
    undefine rt_arrival[p];
    rt_arrival[p].count := 0;
    undefine rq_out[p];
    rq_out_valid[p] := false;
    undefine pipe[p];
    for k : stage_t do
      pipe[p].valid[k] := false;
    end;
    undefine rob[p];
    rob[p].head := 0;
    rob[p].count := 0;
    for a : addr_t do
      for v : value_t do
        view[p][a][v] := (v = 0);
        pend[p][a][v] := false;
      end;
    end;
  end;
  for a : addr_t do
    mem[a] := 0;
  end;
end;

-- acceptance

ruleset p : port_t; a : addr_t do
  rule "accept read"
    issued[p] < limit(p) & fe[p].count < FE_DEPTH & rob[p].count < ROB_DEPTH
  ==>
  var flit : request_t; t : tag_t;
  begin
    t := (rob[p].head + rob[p].count) % ROB_DEPTH;
    undefine flit;
    flit.write := false;
    flit.addr := a;
    flit.tag := t;
    flit.port := p;
    flit.age := clock;
    flit.seq := issued[p];
    fe[p].entry[fe[p].count] := flit;
    fe[p].count := fe[p].count + 1;

    rob[p].entry[t].written := false;
    rob[p].entry[t].addr := a;
    rob[p].entry[t].seq := issued[p];
    rob[p].entry[t].allowed := view[p][a];
    rob[p].entry[t].snap := pend[p][a];
    for v : value_t do
      rob[p].entry[t].later[v] := false;
    end;
    rob[p].count := rob[p].count + 1;

    issued[p] := issued[p] + 1;
    clock := clock + 1;
  end;
end;

ruleset p : port_t; a : addr_t; d : 1..VALUES-1 do
  rule "accept write"
    issued[p] < limit(p) & fe[p].count < FE_DEPTH
  ==>
  var flit : request_t; q : port_t;
  begin
    undefine flit;
    flit.write := true;
    flit.addr := a;
    flit.data := d;
    flit.port := p;
    flit.age := clock;
    flit.seq := issued[p];
    fe[p].entry[fe[p].count] := flit;
    fe[p].count := fe[p].count + 1;

    -- data bookkeeping
    q := other(p);
    for v : value_t do
      view[p][a][v] := (v = d) | pend[q][a][v];
    end;
    view[q][a][d] := true;
    pend[p][a][d] := true;
    for t : tag_t do
      if reserved(p, t) & rob[p].entry[t].addr = a then
        rob[p].entry[t].later[d] := true;
      end;
      if reserved(q, t) & rob[q].entry[t].addr = a then
        rob[q].entry[t].allowed[d] := true;
      end;
    end;

    issued[p] := issued[p] + 1;
    clock := clock + 1;
  end;
end;

-- bank

procedure bank_take(n : port_t);
var flit : request_t; back : response_t;
begin
  flit := rq_out[n];
  assert bank_of(flit.addr) = n "request at the wrong bank";
  if flit.write then
    assert !request_pending(flit.port, flit.addr, flit.seq) "write passed an earlier request of its port";
    mem[flit.addr] := flit.data;
    done[flit.port] := done[flit.port] + 1;
  else
    assert !request_pending(flit.port, flit.addr, flit.seq) "read passed an earlier request of its port";
    back.tag := flit.tag;
    back.port := flit.port;
    back.age := flit.age;
    back.data := mem[flit.addr];
    back.seq := flit.seq;
    pipe[n].entry[0] := back;
    pipe[n].valid[0] := true;
  end;
  undefine rq_out[n];
  rq_out_valid[n] := false;
end;

-- the read-data register has been handed to its return link register
procedure pipe_shift(n : port_t);
begin
  for k := PIPE_DEPTH-1 to 1 by -1 do
    pipe[n].entry[k] := pipe[n].entry[k-1];
    pipe[n].valid[k] := pipe[n].valid[k-1];
  end;
  undefine pipe[n].entry[0];
  pipe[n].valid[0] := false;
end;

-- request node output

-- candidates 0 and 1 are the straight and cross inputs: the queue head, or the flit in the link
-- register when the queue is empty; 2 and 3 are the link registers that SHARED_QUEUE lets compete
-- beside its head
function rq_candidate(n : port_t; c : 0..3) : boolean;
begin
  if SHARED_QUEUE then
    if c < 2 then
      return rq_arrival[n].count > 0 & rq_arrival[n].entry[0] = c;
    else
      return rq_link_valid[n][c-2];
    end;
  else
    if c < 2 then
      return rq_queue[n][c].count > 0 | rq_link_valid[n][c];
    else
      return false;
    end;
  end;
end;

function rq_flit(n : port_t; c : 0..3) : request_t;
begin
  if c < 2 & rq_queue[n][c].count > 0 then
    return rq_queue[n][c].entry[0];
  elsif c < 2 then
    return rq_link[n][c];
  else
    return rq_link[n][c-2];
  end;
end;

function rq_age(n : port_t; c : 0..3) : age_t;
var flit : request_t;
begin
  flit := rq_flit(n, c);
  return flit.age;
end;

procedure request_edge(n : port_t; takes : boolean);
var best : 0..3; found : boolean;
begin
  if takes then bank_take(n); end;

  -- grant the oldest candidate, straight first
  found := false;
  best := 0;
  if !rq_out_valid[n] then
    for c := 0 to 3 do
      if rq_candidate(n, c) & (!found | rq_age(n, c) < rq_age(n, best)) then
        best := c;
        found := true;
      end;
    end;
  end;
  if found then
    rq_out[n] := rq_flit(n, best);
    rq_out_valid[n] := true;
    if best < 2 & rq_queue[n][best].count > 0 then
      rq_dequeue(n, best);
      arrival_pop(rq_arrival[n]);
    elsif best < 2 then
      undefine rq_link[n][best];
      rq_link_valid[n][best] := false;
    else
      undefine rq_link[n][best-2];
      rq_link_valid[n][best-2] := false;
    end;
  end;

  -- park the arrivals that were not granted
  for i : input_t do
    if rq_link_valid[n][i] then
      assert rq_queue[n][i].count < rq_depth(i) "request queue overflow";
      assert source_of(n, i) = rq_link[n][i].port "request on the wrong input";
      rq_queue[n][i].entry[rq_queue[n][i].count] := rq_link[n][i];
      rq_queue[n][i].count := rq_queue[n][i].count + 1;
      arrival_push(rq_arrival[n], i);
      undefine rq_link[n][i];
      rq_link_valid[n][i] := false;
    end;
  end;

  -- stop registers
  rq_seen[n] := rq_stop[n][1];
  for i : input_t do
    rq_stop[n][i] := rq_queue[n][i].count >= rq_stop_at(i);
  end;
end;

-- return node output

-- return stages 2 and 3 are reduced to the stall, so a granted return is written at once
procedure rob_write(m : port_t; back : response_t);
begin
  assert back.port = m "return at the wrong port";
  assert reserved(m, back.tag) "return to a free reorder buffer entry";
  assert !rob[m].entry[back.tag].written "second return to one entry";
  assert rob[m].entry[back.tag].seq = back.seq "return to another read's entry";
  rob[m].entry[back.tag].written := true;
  rob[m].entry[back.tag].data := back.data;
end;

function rt_candidate(m : port_t; c : 0..3) : boolean;
begin
  if SHARED_QUEUE then
    if c < 2 then
      return rt_arrival[m].count > 0 & rt_arrival[m].entry[0] = c;
    else
      return rt_link_valid[m][c-2];
    end;
  else
    if c < 2 then
      return rt_queue[m][c].count > 0 | rt_link_valid[m][c];
    else
      return false;
    end;
  end;
end;

function rt_flit(m : port_t; c : 0..3) : response_t;
begin
  if c < 2 & rt_queue[m][c].count > 0 then
    return rt_queue[m][c].entry[0];
  elsif c < 2 then
    return rt_link[m][c];
  else
    return rt_link[m][c-2];
  end;
end;

function rt_age(m : port_t; c : 0..3) : age_t;
var flit : response_t;
begin
  flit := rt_flit(m, c);
  return flit.age;
end;

-- stalled: return stage 2 holds its stop high, and nothing is granted
procedure return_edge(m : port_t; stalled : boolean);
var best : 0..3; found : boolean; n : port_t;
begin
  -- grant the oldest candidate, straight first
  found := false;
  best := 0;
  if !stalled then
    for c := 0 to 3 do
      if rt_candidate(m, c) & (!found | rt_age(m, c) < rt_age(m, best)) then
        best := c;
        found := true;
      end;
    end;
  end;
  if found then
    rob_write(m, rt_flit(m, best));
    if best < 2 & rt_queue[m][best].count > 0 then
      rt_dequeue(m, best);
      arrival_pop(rt_arrival[m]);
    elsif best < 2 then
      undefine rt_link[m][best];
      rt_link_valid[m][best] := false;
    else
      undefine rt_link[m][best-2];
      rt_link_valid[m][best-2] := false;
    end;
  end;

  -- park the arrivals that were not granted
  for i : input_t do
    if rt_link_valid[m][i] then
      assert rt_queue[m][i].count < rt_depth(i) "return queue overflow";
      rt_queue[m][i].entry[rt_queue[m][i].count] := rt_link[m][i];
      rt_queue[m][i].count := rt_queue[m][i].count + 1;
      arrival_push(rt_arrival[m], i);
      undefine rt_link[m][i];
      rt_link_valid[m][i] := false;
    end;
  end;

  -- stop registers
  rt_seen[m] := rt_stop[m][1];
  for i : input_t do
    rt_stop[m][i] := rt_queue[m][i].count >= rt_stop_at(i);
  end;

  -- link registers take every flit of the read-data registers: its stop was obeyed when the
  -- read entered the bank register
  for i : input_t do
    n := source_of(m, i);
    if pipe[n].valid[PIPE_DEPTH-1] & pipe[n].entry[PIPE_DEPTH-1].port = m then
      rt_link[m][i] := pipe[n].entry[PIPE_DEPTH-1];
      rt_link_valid[m][i] := true;
    end;
  end;
end;

-- reorder buffer

-- the head leaves at the edge after its data is written
procedure respond(m : port_t);
var t : tag_t; a : addr_t;
begin
  t := rob[m].head;
  a := rob[m].entry[t].addr;
  assert rob[m].entry[t].allowed[rob[m].entry[t].data] "read returned a value it may not see";
  for u : tag_t do
    if u != t & reserved(m, u) then
      assert rob[m].entry[u].seq > rob[m].entry[t].seq "response out of port order";
    end;
  end;
  for v : value_t do
    pend[m][a][v] := (pend[m][a][v] & !rob[m].entry[t].snap[v]) | rob[m].entry[t].later[v];
  end;
  done[m] := done[m] + 1;
  undefine rob[m].entry[t];
  rob[m].head := (t + 1) % ROB_DEPTH;
  rob[m].count := rob[m].count - 1;
end;

function rob_ready(m : port_t) : boolean;
begin
  return rob[m].count > 0 & rob[m].entry[rob[m].head].written;
end;

-- clock edge

-- an edge that would leave the state as it is does not fire, so that a stuck state is seen
function edge_moves(stall0 : boolean; stall1 : boolean) : boolean;
begin
  for n : port_t do
    if bank_takes(n) | rob_ready(n) | rq_seen[n] != rq_stop[n][1] | rt_seen[n] != rt_stop[n][1] then
      return true;
    end;
    for k : stage_t do
      if pipe[n].valid[k] then return true; end;
    end;
    for i : input_t do
      if rq_link_valid[n][i] | rt_link_valid[n][i]
         | (!rq_out_valid[n] & rq_queue[n][i].count > 0)
         | (!pick(n, stall0, stall1) & rt_queue[n][i].count > 0)
         | rq_stop[n][i] != (rq_queue[n][i].count >= rq_stop_at(i))
         | rt_stop[n][i] != (rt_queue[n][i].count >= rt_stop_at(i)) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- return stage 2 may hold a return output for any number of edges
ruleset send0 : boolean; send1 : boolean; stall0 : boolean; stall1 : boolean do
  rule "edge"
    send_allowed(0, send0) & send_allowed(1, send1)
    & (!stall0 | rt_busy(0)) & (!stall1 | rt_busy(1))
    & (send0 | send1 | edge_moves(stall0, stall1))
  ==>
  var sends : array [port_t] of boolean; takes : array [port_t] of boolean; n : port_t;
  begin
    -- decisions on the registers before the edge
    for p : port_t do
      sends[p] := pick(p, send0, send1);
      takes[p] := bank_takes(p);
    end;

    -- return side first, so that the read pipelines are handed over before banks load them
    for m : port_t do
      if rob_ready(m) then respond(m); end;
      return_edge(m, pick(m, stall0, stall1));
    end;
    for b : port_t do
      pipe_shift(b);
    end;

    -- banks and request node outputs
    for b : port_t do
      request_edge(b, takes[b]);
    end;

    -- request link registers
    for p : port_t do
      if sends[p] then
        n := fe_target(p);
        rq_link[n][input_of(p, n)] := fe[p].entry[0];
        rq_link_valid[n][input_of(p, n)] := true;
        fe_pop(p);
      end;
    end;
  end;
end;

-- finished: every request issued and performed or returned

rule "idle"
  forall p : port_t do done[p] = limit(p) end
==>
begin
end;

invariant "no lost or duplicated flit"
  flits_ok();
