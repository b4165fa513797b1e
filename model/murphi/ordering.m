-- ============================================================================
-- ordering.m : channel ordering queues and issue decision
-- ============================================================================

const
  CHANNELS   : 2;
  DEPTH      : 2;    -- DESCRIPTOR_DEPTH
  COUNT_MOD  : 8;    -- posted counts wrap here (256 in the design)
  TLP_LIMIT  : 6;    -- TLPs received between two restarts
  MAX_CELLS  : 2;    -- cells of one posted TLP

  -- 0: base revision, 1: single ID compare against the posted head,
  -- 2: release only past the last posted TLP ahead of the completion
  IDO_RULE   : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  channel_t  : scalarset(CHANNELS);
  id_t       : scalarset(2);
  slot_t     : 0..DEPTH-1;
  fill_t     : 0..DEPTH;
  count_t    : 0..COUNT_MOD-1;
  serial_t   : 0..TLP_LIMIT-1;
  arrivals_t : 0..TLP_LIMIT;
  cells_t    : 0..MAX_CELLS;
  kind_t     : enum { POSTED, COMPLETION };

  posted_t : record
    serial : serial_t;
    id     : id_t;
    last   : boolean;
  end;

  completion_t : record
    serial : serial_t;
    stamp  : count_t;
    ro     : boolean;
    ido    : boolean;
    id     : id_t;
  end;

  channel_state_t : record
    posted       : array [slot_t] of posted_t;
    posted_fill  : fill_t;
    cpl          : array [slot_t] of completion_t;
    cpl_fill     : fill_t;
    enqueue_count : count_t;
    issue_count  : count_t;
    posted_last  : boolean;
    passes       : 0..2;
  end;

  -- TLP in the segmenter, ahead of the queues
  tlp_t : record
    busy       : boolean;
    kind       : kind_t;
    channel    : channel_t;
    serial     : serial_t;
    id         : id_t;
    ro         : boolean;
    ido        : boolean;
    cells_left : cells_t;
  end;

  -- far-end view: every TLP received and not yet fully delivered
  expected_t : record
    pending    : boolean;
    kind       : kind_t;
    channel    : channel_t;
    id         : id_t;
    ro         : boolean;
    ido        : boolean;
    cells_left : cells_t;
  end;

var
  channels : array [channel_t] of channel_state_t;
  segment  : tlp_t;
  arrivals : arrivals_t;
  expected : array [serial_t] of expected_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function wrap_add(a : count_t; b : 0..COUNT_MOD) : count_t;
begin
  return (a + b) % COUNT_MOD;
end;

function distance(stamp : count_t; issued : count_t) : count_t;
begin
  return (stamp + COUNT_MOD - issued) % COUNT_MOD;
end;

-- The posted-issue count can lead a stamp as well as trail it, so the
-- stamp is reached when the count less the stamp lies in the lower half.
function reached(stamp : count_t; issued : count_t) : boolean;
begin
  return (issued + COUNT_MOD - stamp) % COUNT_MOD < COUNT_MOD / 2;
end;

-- Cells of the posted head TLP still queued. A head TLP without its last
-- cell in the queue is still being segmented, and every queued cell is its.
function head_cells(c : channel_t) : fill_t;
begin
  for i : slot_t do
    if i < channels[c].posted_fill & channels[c].posted[i].last then
      return i + 1;
    end;
  end;
  return channels[c].posted_fill;
end;

function completion_may_issue(c : channel_t) : boolean;
var
  head  : completion_t;
  ahead : count_t;
begin
  if channels[c].cpl_fill = 0 then
    return false;
  end;
  head := channels[c].cpl[0];
  ahead := distance(head.stamp, channels[c].issue_count);
  if head.ro | reached(head.stamp, channels[c].issue_count) then
    return true;
  end;
  if IDO_RULE = 1 & head.ido & channels[c].posted_fill > 0 then
    return channels[c].posted[0].id != head.id;
  end;
  if IDO_RULE = 2 & head.ido & channels[c].posted_fill > 0 then
    return channels[c].posted[0].id != head.id & ahead <= head_cells(c);
  end;
  return false;
end;

function cells_in_flight(c : channel_t; k : kind_t) : 0..TLP_LIMIT * MAX_CELLS;
var
  n : 0..TLP_LIMIT * MAX_CELLS;
begin
  n := 0;
  if segment.busy & segment.kind = k & segment.channel = c then
    n := n + segment.cells_left;
  end;
  if k = POSTED then
    n := n + channels[c].posted_fill;
  else
    n := n + channels[c].cpl_fill;
  end;
  return n;
end;

function cells_expected(c : channel_t; k : kind_t) : 0..TLP_LIMIT * MAX_CELLS;
var
  n : 0..TLP_LIMIT * MAX_CELLS;
begin
  n := 0;
  for s : serial_t do
    if expected[s].pending & expected[s].kind = k & expected[s].channel = c then
      n := n + expected[s].cells_left;
    end;
  end;
  return n;
end;

-- ============================================================================
-- Far-end checks
-- ============================================================================

procedure deliver_posted(c : channel_t; cell : posted_t);
var
  s : serial_t;
begin
  s := cell.serial;
  assert expected[s].pending & expected[s].kind = POSTED & expected[s].channel = c
    "posted cell not expected";
  for t : serial_t do
    if t < s & expected[t].pending & expected[t].kind = POSTED & expected[t].channel = c then
      error "posted cell passes an earlier posted TLP";
    end;
  end;
  assert cell.last = (expected[s].cells_left = 1) "posted last-cell flag wrong";

  expected[s].cells_left := expected[s].cells_left - 1;
  if expected[s].cells_left = 0 then
    undefine expected[s];
    expected[s].pending := false;
  end;
end;

procedure deliver_completion(c : channel_t; cell : completion_t);
var
  s : serial_t;
begin
  s := cell.serial;
  assert expected[s].pending & expected[s].kind = COMPLETION & expected[s].channel = c
    "completion cell not expected";
  for t : serial_t do
    if t < s & expected[t].pending & expected[t].channel = c then
      if expected[t].kind = COMPLETION then
        error "completion passes an earlier completion";
      elsif !cell.ro & !(IDO_RULE > 0 & cell.ido & expected[t].id != cell.id) then
        error "completion passes an earlier posted TLP";
      end;
    end;
  end;

  undefine expected[s];
  expected[s].pending := false;
end;

-- ============================================================================
-- Start and restart
-- ============================================================================

procedure clear_all();
begin
  for c : channel_t do
    undefine channels[c];
    channels[c].posted_fill := 0;
    channels[c].cpl_fill := 0;
    channels[c].enqueue_count := 0;
    channels[c].issue_count := 0;
    channels[c].posted_last := true;
    channels[c].passes := 0;
  end;
  undefine segment;
  segment.busy := false;
  arrivals := 0;
  for s : serial_t do
    undefine expected[s];
    expected[s].pending := false;
  end;
end;

startstate "reset"
begin
  clear_all();
end;

-- Counts restart at zero here only to keep the state space finite. Wrap
-- of the counts is still reached, because a run issues up to
-- TLP_LIMIT * MAX_CELLS posted cells.
rule "restart"
  arrivals = TLP_LIMIT & !segment.busy
  & forall c : channel_t do
      channels[c].posted_fill = 0 & channels[c].cpl_fill = 0
    end
==>
begin
  clear_all();
end;

-- ============================================================================
-- Receive
-- ============================================================================

ruleset c : channel_t; cells : 1..MAX_CELLS; id : id_t do
  rule "receive posted TLP"
    !segment.busy & arrivals < TLP_LIMIT
  ==>
  begin
    undefine segment;
    segment.busy := true;
    segment.kind := POSTED;
    segment.channel := c;
    segment.serial := arrivals;
    segment.cells_left := cells;
    if IDO_RULE > 0 then
      segment.id := id;
    end;

    undefine expected[arrivals];
    expected[arrivals].pending := true;
    expected[arrivals].kind := POSTED;
    expected[arrivals].channel := c;
    expected[arrivals].cells_left := cells;
    if IDO_RULE > 0 then
      expected[arrivals].id := id;
    end;
    arrivals := arrivals + 1;
  end;
end;

ruleset c : channel_t; ro : boolean; ido : boolean; id : id_t do
  rule "receive completion"
    !segment.busy & arrivals < TLP_LIMIT & (IDO_RULE > 0 | !ido)
  ==>
  begin
    undefine segment;
    segment.busy := true;
    segment.kind := COMPLETION;
    segment.channel := c;
    segment.serial := arrivals;
    segment.cells_left := 1;
    segment.ro := ro;
    segment.ido := ido;
    if IDO_RULE > 0 then
      segment.id := id;
    end;

    undefine expected[arrivals];
    expected[arrivals].pending := true;
    expected[arrivals].kind := COMPLETION;
    expected[arrivals].channel := c;
    expected[arrivals].cells_left := 1;
    expected[arrivals].ro := ro;
    expected[arrivals].ido := ido;
    if IDO_RULE > 0 then
      expected[arrivals].id := id;
    end;
    arrivals := arrivals + 1;
  end;
end;

-- ============================================================================
-- Enqueue
-- ============================================================================

-- A full queue stalls the segmenter and with it every TLP behind, of
-- either channel.
rule "enqueue posted cell"
  segment.busy & segment.kind = POSTED
  & channels[segment.channel].posted_fill < DEPTH
==>
var
  c : channel_t;
  n : fill_t;
begin
  c := segment.channel;
  n := channels[c].posted_fill;
  undefine channels[c].posted[n];
  channels[c].posted[n].serial := segment.serial;
  channels[c].posted[n].last := segment.cells_left = 1;
  if IDO_RULE > 0 then
    channels[c].posted[n].id := segment.id;
  end;
  channels[c].posted_fill := n + 1;
  channels[c].enqueue_count := wrap_add(channels[c].enqueue_count, 1);

  segment.cells_left := segment.cells_left - 1;
  if segment.cells_left = 0 then
    undefine segment;
    segment.busy := false;
  end;
end;

rule "enqueue completion cell"
  segment.busy & segment.kind = COMPLETION
  & channels[segment.channel].cpl_fill < DEPTH
==>
var
  c : channel_t;
  n : fill_t;
begin
  c := segment.channel;
  n := channels[c].cpl_fill;
  undefine channels[c].cpl[n];
  channels[c].cpl[n].serial := segment.serial;
  channels[c].cpl[n].stamp := channels[c].enqueue_count;
  channels[c].cpl[n].ro := segment.ro;
  channels[c].cpl[n].ido := segment.ido;
  if IDO_RULE > 0 then
    channels[c].cpl[n].id := segment.id;
  end;
  channels[c].cpl_fill := n + 1;

  undefine segment;
  segment.busy := false;
end;

-- ============================================================================
-- Issue
-- ============================================================================

-- The arbiter is free to pick any channel that can issue, which covers
-- every round-robin order.
ruleset c : channel_t do
  rule "issue"
    completion_may_issue(c) | channels[c].posted_fill > 0
  ==>
  var
    n : fill_t;
  begin
    if completion_may_issue(c)
       & (channels[c].posted_fill = 0 | channels[c].posted_last) then
      cover "relaxed-ordering completion passes a posted cell"
        channels[c].cpl[0].ro & channels[c].posted_fill > 0;
      cover "ID-ordered completion passes a posted cell"
        IDO_RULE = 0
        | (!channels[c].cpl[0].ro
           & !reached(channels[c].cpl[0].stamp, channels[c].issue_count));
      if channels[c].posted_fill > 0 then
        channels[c].passes := channels[c].passes + 1;
      end;
      channels[c].posted_last := false;
      deliver_completion(c, channels[c].cpl[0]);
      n := channels[c].cpl_fill;
      for i : slot_t do
        if i + 1 < n then
          channels[c].cpl[i] := channels[c].cpl[i + 1];
        end;
      end;
      undefine channels[c].cpl[n - 1];
      channels[c].cpl_fill := n - 1;
    else
      deliver_posted(c, channels[c].posted[0]);
      n := channels[c].posted_fill;
      for i : slot_t do
        if i + 1 < n then
          channels[c].posted[i] := channels[c].posted[i + 1];
        end;
      end;
      undefine channels[c].posted[n - 1];
      channels[c].posted_fill := n - 1;
      channels[c].issue_count := wrap_add(channels[c].issue_count, 1);
      cover "posted-issue count wraps" channels[c].issue_count = 0;
      cover "posted cell passes a completion that may issue" completion_may_issue(c);
      channels[c].posted_last := true;
      channels[c].passes := 0;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no cell lost or duplicated"
  forall c : channel_t do
    cells_in_flight(c, POSTED) = cells_expected(c, POSTED)
    & cells_in_flight(c, COMPLETION) = cells_expected(c, COMPLETION)
  end;

invariant "posted count matches queue"
  forall c : channel_t do
    distance(channels[c].enqueue_count, channels[c].issue_count)
      = channels[c].posted_fill % COUNT_MOD
  end;

-- A posted head waits behind at most one completion of its channel.
invariant "posted head waits behind one completion"
  forall c : channel_t do
    channels[c].passes <= 1
  end;

cover "full queue stalls the segmenter"
  segment.busy
  & ((segment.kind = POSTED & channels[segment.channel].posted_fill = DEPTH)
     | (segment.kind = COMPLETION & channels[segment.channel].cpl_fill = DEPTH));

cover "completion waits behind a posted cell"
  exists c : channel_t do
    channels[c].cpl_fill > 0 & channels[c].posted_fill > 0 & !completion_may_issue(c)
  end;

liveness "queues drain"
  !segment.busy
  & forall c : channel_t do
      channels[c].posted_fill = 0 & channels[c].cpl_fill = 0
    end;
