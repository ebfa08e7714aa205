const
  -- the queues of the Flow control section, by input
  UNLINKED : 1;
  REQUEST_STRAIGHT : 2;
  REQUEST_CROSS : 3;
  RETURN_STRAIGHT : 4;
  RETURN_CROSS : 5;

  MAX_DEPTH : 6;
  MAX_STAGES : 4;

  -- a queue number raises that queue's stop threshold by one, which its depth does not allow
  RAISED : 0;

type
  queue_t : 1..5;
  count_t : 0..MAX_DEPTH;
  stage_t : 0..MAX_STAGES-1;

var
  queue : queue_t;
  count : count_t;
  stop : boolean;
  seen : boolean;
  -- flits sent and not yet at the node, in the registers they pass (for a return the bank
  -- register, SRAM, read-data register and link register)
  flight : array [stage_t] of boolean;

-- terms of the table

function depth(q : queue_t) : count_t;
begin
  switch q
    case REQUEST_CROSS : return 3;
    case RETURN_STRAIGHT : return 5;
    case RETURN_CROSS : return 6;
    else return 2;
  end;
end;

function inflight(q : queue_t) : count_t;
begin
  if q = RETURN_STRAIGHT | q = RETURN_CROSS then return 3; else return 0; end;
end;

function late(q : queue_t) : count_t;
begin
  if q = REQUEST_CROSS | q = RETURN_CROSS then return 1; else return 0; end;
end;

function linked(q : queue_t) : count_t;
begin
  if q = UNLINKED then return 0; else return 1; end;
end;

function stop_at(q : queue_t) : count_t;
begin
  if q = RAISED then
    return depth(q) - inflight(q) - late(q) - linked(q) + 1;
  else
    return depth(q) - inflight(q) - late(q) - linked(q);
  end;
end;

-- registers between the sender's decision and the node
function stages(q : queue_t) : 0..MAX_STAGES;
begin
  return inflight(q) + linked(q);
end;

function stop_seen() : boolean;
begin
  if late(queue) = 1 then return seen; else return stop; end;
end;

ruleset q : queue_t do
  startstate
  begin
    queue := q;
    count := 0;
    stop := false;
    seen := false;
    for k : stage_t do
      flight[k] := false;
    end;
  end;
end;

-- The sender may send at any edge at which the stop it sees is low, and the node may grant this
-- input's candidate or not at any edge. This covers every load on the other input and behind.
ruleset send : boolean; grant : boolean do
  rule "edge"
    !send | !stop_seen()
  ==>
  var arrives : boolean; pop : boolean; push : boolean; next : 0..MAX_DEPTH+1;
  begin
    if stages(queue) = 0 then
      arrives := send;
    else
      arrives := flight[stages(queue)-1];
    end;

    -- the granted candidate is the head, or the arrival when the queue is empty
    pop := grant & count > 0;
    push := arrives & !(grant & count = 0);
    next := count + (push ? 1 : 0) - (pop ? 1 : 0);
    assert next <= depth(queue) "replay queue overflow";
    count := next;

    seen := stop;
    stop := count >= stop_at(queue);

    for k := MAX_STAGES-1 to 1 by -1 do
      flight[k] := k < stages(queue) & flight[k-1];
    end;
    flight[0] := send & stages(queue) > 0;
  end;
end;

-- every queue fills to its depth, so no depth is more than its worst case needs
cover "unlinked queue full" queue = UNLINKED & count = depth(UNLINKED);
cover "request straight queue full" queue = REQUEST_STRAIGHT & count = depth(REQUEST_STRAIGHT);
cover "request cross queue full" queue = REQUEST_CROSS & count = depth(REQUEST_CROSS);
cover "return straight queue full" queue = RETURN_STRAIGHT & count = depth(RETURN_STRAIGHT);
cover "return cross queue full" queue = RETURN_CROSS & count = depth(RETURN_CROSS);
