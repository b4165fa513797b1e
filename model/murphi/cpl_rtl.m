-- ============================================================================
-- cpl_rtl.m : completion engine pipeline as built
-- ============================================================================

-- Sizes are in beats of 32 bytes. A block is four beats, and a residue is
-- the lower half of a block, two beats.
const
  TAGS         : 2;
  CREDITS      : 2;      -- beats in the receive register and FIFO (8 in the design)
  QUEUE_DEPTH  : 2;      -- context write queue (4 in the design)
  SHAPES       : 4;      -- request shapes in use, 1 to 4
  CELL_STALLS  : true;   -- the cell buffer may hold its write port
  URGENT_AGE   : 2;      -- ready cycles before the head write turns urgent (16 in the design)

  -- Turned on, a completion that leaves decode in the cycle in which its
  -- own context write drains stops the run. The trace shows that the case
  -- is reached, which needs three tags.
  SHOW_DRAIN_TAKE : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  tag_t      : scalarset(TAGS);
  offset_t   : 0..3;
  length_t   : 1..4;
  count_t    : 0..4;
  shape_t    : 0..3;
  fifo_t     : 0..CREDITS;
  queue_t    : 0..QUEUE_DEPTH;
  ahead_t    : 0..CREDITS;
  position_t : 0..4;
  entry_t    : 0..1;

  context_t : record
    gen       : 0..1;     -- stands for dest, attr and requester ID
    remaining : count_t;
    parked    : boolean;
  end;

  -- Fields after eop exist on the header beat only. gen, expect, final and
  -- merges belong to the checker and are not seen by the engine.
  beat_t : record
    tag     : tag_t;
    sop     : boolean;
    eop     : boolean;
    offset  : offset_t;
    length  : length_t;
    gen     : 0..1;
    expect  : length_t;
    final   : boolean;
    merges  : boolean;
  end;

  -- completion in the engine stage
  engine_t : record
    tag          : tag_t;
    offset       : offset_t;
    length       : length_t;
    candidate    : boolean;
    use_bypass   : boolean;
    read_context : context_t;
    gen          : 0..1;
    expect       : length_t;
    final        : boolean;
    merges       : boolean;
  end;

  realign_t : record
    valid : boolean;
    park  : boolean;
    merge : boolean;
    odd   : boolean;
    tag   : tag_t;
  end;

  -- lower and upper are the checker's marks for the halves of the parked
  -- residue of the open request
  residue_entry_t : record
    used    : boolean;
    filling : boolean;
    dirty   : boolean;
    pinned  : boolean;
    fetched : boolean;
    capture : boolean;
    tag     : tag_t;
    lower   : boolean;
    upper   : boolean;
  end;

  bypass_t : record
    valid   : boolean;
    tag     : tag_t;
    context : context_t;
  end;

  write_entry_t : record
    tag     : tag_t;
    context : context_t;
    ahead   : ahead_t;
  end;

  -- transmit path and completer
  request_t : record
    open   : boolean;
    gen    : 0..1;
    start  : offset_t;
    count  : length_t;
    sent   : 0..4;
  end;

  sender_t : record
    busy : boolean;
    tag  : tag_t;
    left : 0..3;
  end;

var
  -- receive register and FIFO, fifo[0] is the decode stage
  held_valid     : boolean;
  held           : beat_t;
  fifo           : array [0..CREDITS-1] of beat_t;
  fifo_fill      : fifo_t;

  -- tag port
  queue          : array [0..QUEUE_DEPTH-1] of write_entry_t;
  queue_fill     : queue_t;
  head_age       : 0..URGENT_AGE-1;
  head_urgent    : boolean;

  -- context SRAM, valid bits and bypass register
  context_sram   : array [tag_t] of context_t;
  tag_valid      : array [tag_t] of boolean;
  bypass         : bypass_t;
  retire_pending : boolean;
  retire_tag     : tag_t;

  -- engine stage and beat register
  active         : boolean;
  fresh          : boolean;
  engine         : engine_t;
  position       : position_t;
  outputs_done   : boolean;
  input_done     : boolean;
  held_park      : boolean;
  held_merge     : boolean;
  release_pin    : boolean;
  beat_valid     : boolean;
  beat_eop       : boolean;

  -- realigner
  stage1         : realign_t;
  stage2         : realign_t;

  -- residue store
  buffer         : array [entry_t] of residue_entry_t;
  claim_valid    : boolean;
  claim_tag      : tag_t;
  residue_sram   : array [tag_t] of boolean;
  residue_out    : boolean;

  -- checker
  request        : array [tag_t] of request_t;
  sender         : sender_t;
  ready_wait     : 0..URGENT_AGE+1;
  full_wait      : 0..2;

-- ============================================================================
-- Request shapes
-- ============================================================================

-- Every request lies in one block. Shapes 0 to 3 are 3 beats from block
-- offset 0, which parks and merges, 1 beat at block offset 64, 4 beats
-- from offset 0 and 1 beat from offset 0. A run uses the first SHAPES.
function shape_start(s : shape_t) : offset_t;
begin
  if s = 1 then return 2; else return 0; end;
end;

function shape_count(s : shape_t) : length_t;
begin
  switch s
    case 0: return 3;
    case 2: return 4;
  else
    return 1;
  end;
end;

-- A completion that is not the last of its request ends on a half block.
function legal_split(r : request_t; length : length_t) : boolean;
var
  stop : 0..8;
begin
  if r.sent + length > r.count then
    return false;
  end;
  stop := r.start + r.sent + length;
  return r.sent + length = r.count | stop = 2 | stop = 4;
end;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_stage(var s : realign_t);
begin
  undefine s;
  s.valid := false;
end;

procedure free_entry(var e : residue_entry_t);
begin
  undefine e;
  e.used := false;
  e.filling := false;
  e.dirty := false;
  e.pinned := false;
  e.fetched := false;
  e.capture := false;
end;

function fifo_headers() : 0..CREDITS;
var
  n : 0..CREDITS;
begin
  n := 0;
  for i : 0..CREDITS-1 do
    if i < fifo_fill & fifo[i].sop then n := n + 1; end;
  end;
  return n;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  held_valid := false;
  undefine held;
  undefine fifo;
  fifo_fill := 0;
  undefine queue;
  queue_fill := 0;
  head_age := 0;
  head_urgent := false;
  for t : tag_t do
    context_sram[t].gen := 0;
    context_sram[t].remaining := 0;
    context_sram[t].parked := false;
    tag_valid[t] := false;
    residue_sram[t] := false;
    undefine request[t];
    request[t].open := false;
    request[t].gen := 0;
  end;
  undefine bypass;
  bypass.valid := false;
  retire_pending := false;
  undefine retire_tag;
  active := false;
  fresh := false;
  undefine engine;
  undefine position;
  undefine outputs_done;
  undefine input_done;
  undefine held_park;
  undefine held_merge;
  release_pin := false;
  beat_valid := false;
  undefine beat_eop;
  clear_stage(stage1);
  clear_stage(stage2);
  for e : entry_t do
    free_entry(buffer[e]);
  end;
  claim_valid := false;
  undefine claim_tag;
  undefine residue_out;
  undefine sender;
  sender.busy := false;
  ready_wait := 0;
  full_wait := 0;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- send: 0 idle, 1 next beat of the completion on rx_*, 2 to 5 first beat
-- of a new completion for send_tag of 1 to 4 beats.
-- write: 0 none, 1 to SHAPES a context write for write_tag of shape write - 1.
-- hold: the cell buffer holds its write port this cycle.
ruleset send_tag : tag_t; write_tag : tag_t; send : 0..5; write : 0..SHAPES; hold : boolean do
rule "cycle"
  -- a tag parameter that is not used takes one value
  (send >= 2 | write > 0 | send_tag = write_tag)
  & (CELL_STALLS | !hold)
  & (send = 0 | (fifo_fill + (held_valid ? 1 : 0)) < CREDITS)
  & (send != 1 | sender.busy)
  & (send < 2 | (!sender.busy & request[send_tag].open
                 & legal_split(request[send_tag], send - 1)))
  & (write = 0 | (!request[write_tag].open & queue_fill < QUEUE_DEPTH))
==>
var
  head               : beat_t;
  head_valid         : boolean;
  decode_completion  : boolean;
  decode_candidate   : boolean;
  head_ready         : boolean;
  drain_want         : boolean;
  drain_match        : boolean;
  use_bypass         : boolean;
  pending            : boolean;
  pending_tail       : boolean;
  tag_hold           : boolean;
  hit                : array [entry_t] of boolean;
  lookup_hit         : boolean;
  lookup_filling     : boolean;
  filling_slot       : entry_t;
  free_any           : boolean;
  free_both          : boolean;
  pinned_any         : boolean;
  park_allocate      : boolean;
  park_ready         : boolean;
  fetch_ok           : boolean;
  engine_same_tag    : boolean;
  engine_parks       : boolean;
  park_ahead         : boolean;
  allocate_hit       : boolean;
  residue_hold       : boolean;
  read_want          : boolean;
  queue_drain        : boolean;
  decode_ready       : boolean;
  residue_read       : boolean;
  lookup_active      : boolean;
  stage2_leave       : boolean;
  stage2_open        : boolean;
  stage1_ready       : boolean;
  stage1_move        : boolean;
  current            : context_t;
  updated            : context_t;
  expects_more       : boolean;
  retire             : boolean;
  park_now           : boolean;
  merge_shape        : boolean;
  completion_park    : boolean;
  completion_merge   : boolean;
  last_position      : position_t;
  need_input         : boolean;
  emit               : boolean;
  emit_last          : boolean;
  drain_input        : boolean;
  consume            : boolean;
  finish             : boolean;
  beat_free          : boolean;
  transfer           : boolean;
  take               : boolean;
  merge_done         : boolean;
  pin_forward        : boolean;
  pin_fetch          : boolean;
  forward_slot       : entry_t;
  forward_none       : boolean;
  claim_new          : boolean;
  claim_taken        : boolean;
  claim_now          : boolean;
  fetch_slot         : entry_t;
  park_slot          : entry_t;
  writeback          : boolean;
  writeback_slot     : entry_t;
  writeback_any      : boolean;
  candidate_entry    : array [entry_t] of boolean;
  clear_slot         : array [entry_t] of boolean;
  read_value         : context_t;
  drained            : write_entry_t;
  ahead_now          : ahead_t;
  next_release       : boolean;
  next_retire        : boolean;
  pinned_count       : 0..2;
  filling_count      : 0..2;
  incoming           : beat_t;
  have_incoming      : boolean;
  length             : length_t;
  n                  : 0..QUEUE_DEPTH;
begin
  -- ==========================================================================
  -- Decode stage
  -- ==========================================================================
  head_valid := fifo_fill > 0;
  decode_completion := false;
  decode_candidate := false;
  if head_valid then
    head := fifo[0];
    decode_completion := head.sop;
    decode_candidate := head.sop & head.offset = 2;
  else
    undefine head;
  end;

  -- ==========================================================================
  -- Context SRAM schedule
  -- ==========================================================================
  head_ready := queue_fill > 0 & queue[0].ahead = 0;
  drain_want := head_ready & !fresh;
  drain_match := drain_want & decode_completion & queue[0].tag = head.tag;
  use_bypass := drain_match
                | (decode_completion & bypass.valid & bypass.tag = head.tag & !drain_want);

  pending := false;
  pending_tail := false;
  if decode_completion then
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_fill & queue[i].ahead = 0 & queue[i].tag = head.tag then
        pending := true;
        if i != 0 then pending_tail := true; end;
      end;
    end;
  end;
  tag_hold := pending & !(drain_match & !pending_tail);

  -- ==========================================================================
  -- Residue buffer lookup
  -- ==========================================================================
  lookup_hit := false;
  lookup_filling := false;
  filling_slot := 0;
  free_any := false;
  free_both := true;
  pinned_any := claim_valid;
  for e : entry_t do
    hit[e] := decode_candidate & buffer[e].dirty & buffer[e].tag = head.tag;
    if hit[e] then lookup_hit := true; end;
    if decode_candidate & buffer[e].filling & buffer[e].tag = head.tag then
      lookup_filling := true;
      filling_slot := e;
    end;
    if buffer[e].used then free_both := false; else free_any := true; end;
    if buffer[e].pinned then pinned_any := true; end;
  end;
  park_allocate := stage2.valid & stage2.park & !stage2.odd;
  park_ready := (stage2.valid & stage2.park & stage2.odd) | free_any;
  park_slot := !buffer[0].used ? 0 : 1;
  fetch_ok := free_both | (free_any & !park_allocate);

  -- park of the same tag still ahead
  engine_same_tag := false;
  engine_parks := false;
  park_ahead := false;
  allocate_hit := false;
  if decode_candidate then
    engine_same_tag := active & engine.tag = head.tag;
    if engine_same_tag & !fresh then
      engine_parks := held_park;
    end;
    park_ahead := (engine_same_tag & engine_parks)
                  | (stage1.valid & stage1.park & stage1.tag = head.tag)
                  | (stage2.valid & stage2.park & stage2.tag = head.tag)
                  | lookup_filling;
    allocate_hit := park_allocate & stage2.tag = head.tag;
  end;
  residue_hold := decode_candidate
                  & ((engine_same_tag & !engine_parks) | pinned_any | (!lookup_hit & !fetch_ok));

  read_want := decode_completion & !use_bypass & !fresh & !tag_hold & !residue_hold & !head_urgent;
  queue_drain := drain_want & !read_want;
  decode_ready := !tag_hold & !residue_hold & (use_bypass | read_want);
  residue_read := decode_candidate & !residue_hold & !lookup_hit;
  lookup_active := decode_candidate & !residue_hold;

  if read_want then
    read_value := context_sram[head.tag];
  else
    undefine read_value;
  end;

  -- ==========================================================================
  -- Realigner handshakes
  -- ==========================================================================
  stage2_leave := stage2.valid & (stage2.park ? park_ready : !hold);
  stage2_open := !stage2.valid | stage2_leave;
  stage1_ready := !stage1.valid | stage2_open;
  stage1_move := stage1.valid & stage2_open;

  -- ==========================================================================
  -- Engine first cycle, byte-count loop
  -- ==========================================================================
  park_now := false;
  merge_shape := false;
  retire := false;
  if fresh then
    if engine.use_bypass then
      assert bypass.valid & bypass.tag = engine.tag "bypass register holds another tag";
      current := bypass.context;
    else
      current := engine.read_context;
    end;

    -- checks on the context that the completion used
    assert tag_valid[engine.tag] "completion of an open request dropped";
    assert current.gen = engine.gen "completion used another request's context";
    assert current.remaining = engine.expect "remaining byte count wrong";

    expects_more := engine.length < current.remaining;
    retire := !expects_more;
    assert retire = engine.final "tag retired at the wrong completion";
    park_now := expects_more & engine.offset + engine.length = 2;
    merge_shape := engine.candidate & current.parked;
    assert merge_shape = engine.merges "residue merge decision wrong";

    updated := current;
    if expects_more then
      updated.remaining := current.remaining - engine.length;
    else
      updated.remaining := 0;
    end;
    updated.parked := park_now;
  else
    undefine current;
    undefine updated;
  end;

  -- ==========================================================================
  -- Segmenter
  -- ==========================================================================
  emit := false;
  emit_last := false;
  need_input := false;
  consume := false;
  finish := false;
  if active then
    if fresh then
      completion_park := park_now;
      completion_merge := merge_shape;
      last_position := 3;
    else
      completion_park := held_park;
      completion_merge := held_merge;
      last_position := held_park ? 1 : 3;
    end;
    if !outputs_done & !input_done then
      need_input := engine.offset <= position & position < engine.offset + engine.length;
    end;
    emit := !outputs_done & stage1_ready & (!need_input | beat_valid);
    emit_last := emit & position = last_position;
    drain_input := outputs_done & beat_valid & !input_done;
    consume := (emit & need_input) | drain_input;
    finish := (outputs_done | emit_last) & (input_done | (consume & beat_eop));
  else
    undefine completion_park;
    undefine completion_merge;
    undefine last_position;
  end;
  beat_free := !beat_valid | consume;
  transfer := head_valid & beat_free
              & (head.sop ? ((!active | finish) & decode_ready) : active);
  take := transfer & head.sop;

  -- ==========================================================================
  -- Residue buffer control
  -- ==========================================================================
  merge_done := stage1_move & stage1.merge & stage1.odd;
  pin_forward := take & decode_candidate & (lookup_hit | park_ahead);
  pin_fetch := take & decode_candidate & !lookup_hit & !park_ahead;
  fetch_slot := !buffer[1].used ? 1 : 0;

  -- A park that allocates without a free entry has no slot, so its pin
  -- goes nowhere.
  forward_none := false;
  if lookup_filling then
    forward_slot := filling_slot;
  elsif allocate_hit then
    forward_slot := park_slot;
    forward_none := !free_any;
  elsif park_ahead then
    forward_slot := 0;
    forward_none := true;
  else
    forward_slot := hit[1] ? 1 : 0;
  end;

  -- claim on a park in flight
  claim_new := pin_forward & park_ahead & !lookup_filling & !allocate_hit;
  claim_taken := park_allocate & claim_valid & stage2.tag = claim_tag;
  claim_now := claim_taken & !release_pin;

  writeback_any := false;
  writeback_slot := 0;
  for e : entry_t do
    candidate_entry[e] := buffer[e].dirty & !buffer[e].pinned & !(lookup_active & hit[e]);
  end;
  if candidate_entry[0] then
    writeback_any := true;
  elsif candidate_entry[1] then
    writeback_any := true;
    writeback_slot := 1;
  end;
  writeback := writeback_any & !residue_read;

  for e : entry_t do
    clear_slot[e] := buffer[e].dirty & !buffer[e].pinned
                     & ((queue_drain & buffer[e].tag = queue[0].tag)
                        | (park_allocate & buffer[e].tag = stage2.tag));
  end;

  -- merged beats must carry the parked residue of their own request
  if stage1_move & stage1.merge then
    pinned_count := 0;
    for e : entry_t do
      if buffer[e].pinned then
        pinned_count := pinned_count + 1;
        assert buffer[e].used & buffer[e].tag = stage1.tag "merged residue of another tag";
        assert !buffer[e].capture "merged residue not yet captured";
        cover "residue forwarded from the write buffer" !buffer[e].fetched;
        cover "residue read from the residue SRAM" buffer[e].fetched;
        if stage1.odd then
          assert buffer[e].upper "cell carries stale residue";
        else
          assert buffer[e].lower "cell carries stale residue";
        end;
      end;
    end;
    assert pinned_count = 1 "no residue source for a merging completion";
  end;

  -- ==========================================================================
  -- Clock edge: context SRAM, bypass register and valid bits
  -- ==========================================================================
  next_retire := fresh & retire;
  if retire_pending then
    tag_valid[retire_tag] := false;
  end;

  if fresh then
    context_sram[engine.tag] := updated;
    bypass.valid := true;
    bypass.tag := engine.tag;
    bypass.context := updated;
    retire_tag := engine.tag;
  elsif queue_drain then
    cover "context write updates the bypass register" bypass.valid & bypass.tag = queue[0].tag;
    context_sram[queue[0].tag] := queue[0].context;
    bypass.valid := true;
    bypass.tag := queue[0].tag;
    bypass.context := queue[0].context;
    tag_valid[queue[0].tag] := true;
  end;
  if !next_retire then
    undefine retire_tag;
  end;

  cover "context read ahead of a ready context write" drain_want & read_want;
  cover "header waits for an older context write" tag_hold;
  assert !(SHOW_DRAIN_TAKE & take & drain_match) "completion left decode in the drain of its context";
  -- With the one request shape of the three-tag run, no header of the tag
  -- reaches decode behind a completion that does not park, so the point
  -- counts only in the other runs.
  cover "offset-64 header waits behind its tag in the engine"
    SHAPES = 1 | (engine_same_tag & !engine_parks & !fresh);
  cover "offset-64 header claims a park in flight" claim_new;
  cover "offset-64 header pins a filling entry" pin_forward & lookup_filling;
  cover "offset-64 header pins a park as it allocates" pin_forward & allocate_hit;
  cover "claimed park takes its entry" claim_now & free_any;
  cover "urgent context write drains ahead of a read"
    head_urgent & queue_drain & decode_completion & !use_bypass & !tag_hold & !residue_hold;
  cover "context write turns urgent on a full queue"
    head_ready & !head_urgent & !queue_drain & queue_fill = QUEUE_DEPTH;

  -- ==========================================================================
  -- Clock edge: residue store
  -- ==========================================================================
  if writeback then
    residue_sram[buffer[writeback_slot].tag] := buffer[writeback_slot].lower & buffer[writeback_slot].upper;
  end;

  next_release := fresh & engine.candidate & !merge_shape;
  for e : entry_t do
    if (writeback & writeback_slot = e) | clear_slot[e]
       | (merge_done & buffer[e].pinned)
       | (release_pin & buffer[e].pinned & buffer[e].fetched) then
      free_entry(buffer[e]);
    elsif release_pin & buffer[e].pinned then
      buffer[e].pinned := false;
    end;
  end;

  -- capture the residue read of the cycle before
  for e : entry_t do
    if buffer[e].capture then
      buffer[e].lower := residue_out;
      buffer[e].upper := residue_out;
      buffer[e].capture := false;
    end;
  end;

  if stage2.valid & stage2.park & stage2_leave then
    if park_allocate then
      assert !buffer[park_slot].used "residue write buffer overflow";
      buffer[park_slot].used := true;
      buffer[park_slot].filling := true;
      buffer[park_slot].pinned := claim_now;
      buffer[park_slot].tag := stage2.tag;
      buffer[park_slot].lower := true;
      buffer[park_slot].upper := false;
    else
      filling_count := 0;
      for e : entry_t do
        if buffer[e].filling then
          filling_count := filling_count + 1;
          assert buffer[e].tag = stage2.tag "residue halves of two tags";
          buffer[e].filling := false;
          buffer[e].dirty := true;
          buffer[e].upper := true;
        end;
      end;
      assert filling_count = 1 "residue upper beat without a lower beat";
    end;
  end;
  cover "both residue buffer entries in use" !free_any;

  if pin_forward & !forward_none then
    buffer[forward_slot].pinned := true;
  end;
  if pin_fetch then
    assert !buffer[fetch_slot].used "residue fetch into a used entry";
    buffer[fetch_slot].used := true;
    buffer[fetch_slot].pinned := true;
    buffer[fetch_slot].fetched := true;
    buffer[fetch_slot].capture := true;
    buffer[fetch_slot].tag := head.tag;
    buffer[fetch_slot].lower := false;
    buffer[fetch_slot].upper := false;
  end;

  if claim_new then
    claim_valid := true;
    claim_tag := head.tag;
  elsif claim_taken | release_pin then
    claim_valid := false;
    undefine claim_tag;
  end;

  if residue_read then
    residue_out := residue_sram[head.tag];
  else
    undefine residue_out;
  end;

  -- the parked bytes have been used, so every copy is stale
  if merge_done then
    residue_sram[stage1.tag] := false;
    for e : entry_t do
      if buffer[e].used & buffer[e].tag = stage1.tag then
        buffer[e].lower := false;
        buffer[e].upper := false;
      end;
    end;
  end;

  -- ==========================================================================
  -- Clock edge: realigner
  -- ==========================================================================
  if stage2_open then
    if stage1_move then
      stage2.valid := true;
      stage2.park := stage1.park;
      undefine stage2.merge;
      if stage1.park then
        stage2.odd := stage1.odd;
        stage2.tag := stage1.tag;
      else
        undefine stage2.odd;
        undefine stage2.tag;
      end;
    else
      clear_stage(stage2);
    end;
  end;

  if stage1_ready then
    if emit then
      stage1.valid := true;
      stage1.park := completion_park;
      stage1.merge := completion_merge & position < 2;
      if stage1.park | stage1.merge then
        stage1.odd := position = 1 | position = 3;
        stage1.tag := engine.tag;
      else
        undefine stage1.odd;
        undefine stage1.tag;
      end;
    else
      clear_stage(stage1);
    end;
  end;

  -- ==========================================================================
  -- Clock edge: segmenter
  -- ==========================================================================
  if active then
    if fresh then
      held_park := park_now;
      held_merge := merge_shape;
    end;
    if emit then
      position := position + 1;
    end;
    if emit_last then
      outputs_done := true;
    end;
    if consume & beat_eop then
      input_done := true;
    end;
    if outputs_done then
      undefine position;
    end;
  end;
  if finish then
    active := false;
    undefine engine;
    undefine position;
    undefine outputs_done;
    undefine input_done;
    undefine held_park;
    undefine held_merge;
  end;

  if transfer then
    beat_valid := true;
    beat_eop := head.eop;
  elsif consume then
    beat_valid := false;
    undefine beat_eop;
  end;

  if take then
    active := true;
    position := 0;
    outputs_done := false;
    input_done := false;
    undefine held_park;
    undefine held_merge;
    engine.tag := head.tag;
    engine.offset := head.offset;
    engine.length := head.length;
    engine.candidate := decode_candidate;
    engine.use_bypass := use_bypass;
    if use_bypass then
      undefine engine.read_context;
    else
      engine.read_context := read_value;
    end;
    engine.gen := head.gen;
    engine.expect := head.expect;
    engine.final := head.final;
    engine.merges := head.merges;
  end;

  fresh := take;
  retire_pending := next_retire;
  release_pin := next_release;

  -- ==========================================================================
  -- Clock edge: tag port
  -- ==========================================================================
  if queue_drain | !head_ready then
    head_age := 0;
    head_urgent := false;
  elsif !head_urgent then
    head_urgent := head_age = URGENT_AGE - 1 | queue_fill = QUEUE_DEPTH;
    head_age := (head_age + 1) % URGENT_AGE;
  end;

  -- bounds on a ready write that is passed over
  if head_ready & !queue_drain then
    assert ready_wait <= URGENT_AGE "ready context write waits past its bound";
    ready_wait := ready_wait + 1;
  else
    ready_wait := 0;
  end;
  if head_ready & !queue_drain & queue_fill = QUEUE_DEPTH then
    assert full_wait < 2 "full write queue waits past its bound";
    full_wait := full_wait + 1;
  else
    full_wait := 0;
  end;

  ahead_now := fifo_headers() + ((held_valid & held.sop) ? 1 : 0) - (take ? 1 : 0);

  if take then
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_fill & queue[i].ahead > 0 then
        queue[i].ahead := queue[i].ahead - 1;
      end;
    end;
  end;

  if queue_drain then
    for i : 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_fill := queue_fill - 1;
  end;

  if write > 0 then
    cover "tag written again while its last completion is in the pipeline"
      exists i : 0..CREDITS-1 do i < fifo_fill & fifo[i].tag = write_tag end
      | (held_valid & held.tag = write_tag)
      | (active & engine.tag = write_tag);
    n := queue_fill;
    undefine queue[n];
    queue[n].tag := write_tag;
    queue[n].context.gen := 1 - request[write_tag].gen;
    queue[n].context.remaining := shape_count(write - 1);
    queue[n].context.parked := false;
    queue[n].ahead := ahead_now;
    queue_fill := n + 1;

    request[write_tag].open := true;
    request[write_tag].gen := 1 - request[write_tag].gen;
    request[write_tag].start := shape_start(write - 1);
    request[write_tag].count := shape_count(write - 1);
    request[write_tag].sent := 0;
  end;
  cover "context write queue full" queue_fill = QUEUE_DEPTH;

  -- ==========================================================================
  -- Clock edge: receive FIFO and register
  -- ==========================================================================
  if transfer then
    for i : 0..CREDITS-2 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[CREDITS-1];
    fifo_fill := fifo_fill - 1;
  end;

  if held_valid then
    assert fifo_fill < CREDITS "receive FIFO overflow";
    fifo[fifo_fill] := held;
    fifo_fill := fifo_fill + 1;
  end;

  -- beat taken on rx_*
  have_incoming := false;
  if send = 1 then
    undefine incoming;
    incoming.tag := sender.tag;
    incoming.sop := false;
    incoming.eop := sender.left = 1;
    sender.left := sender.left - 1;
    have_incoming := true;
  elsif send >= 2 then
    length := send - 1;
    undefine incoming;
    incoming.tag := send_tag;
    incoming.sop := true;
    incoming.eop := length = 1;
    incoming.offset := request[send_tag].start + request[send_tag].sent;
    incoming.length := length;
    incoming.gen := request[send_tag].gen;
    incoming.expect := request[send_tag].count - request[send_tag].sent;
    incoming.final := request[send_tag].sent + length = request[send_tag].count;
    incoming.merges := incoming.offset = 2 & request[send_tag].sent > 0;
    request[send_tag].sent := request[send_tag].sent + length;
    sender.busy := true;
    sender.tag := send_tag;
    sender.left := length - 1;
    have_incoming := true;
  end;

  if have_incoming then
    held_valid := true;
    held := incoming;

    -- the transmit path may reuse a tag once its last completion is sent
    if incoming.eop then
      if request[incoming.tag].sent = request[incoming.tag].count then
        request[incoming.tag].open := false;
        undefine request[incoming.tag].start;
        undefine request[incoming.tag].count;
        undefine request[incoming.tag].sent;
      end;
      undefine sender;
      sender.busy := false;
    end;
  else
    held_valid := false;
    undefine held;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bypass register matches the context SRAM"
  bypass.valid
  -> (bypass.context.gen = context_sram[bypass.tag].gen
      & bypass.context.remaining = context_sram[bypass.tag].remaining
      & bypass.context.parked = context_sram[bypass.tag].parked);

invariant "one residue pinned at most"
  !(buffer[0].pinned & buffer[1].pinned)
  & !(claim_valid & (buffer[0].pinned | buffer[1].pinned));
