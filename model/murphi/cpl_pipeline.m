-- ============================================================================
-- cpl_pipeline.m : completion engine context and residue pipeline
-- ============================================================================

-- Sizes are in beats of 32 bytes. A block is four beats, and a residue is
-- the lower half of a block, two beats.
const
  TAGS                 : 2;
  FIFO_DEPTH           : 2;      -- receive register and FIFO, beats ahead of decode
  QUEUE_DEPTH          : 2;      -- context write queue (4 in the design)
  BUFFER_DEPTH         : 2;      -- residue write buffer

  -- Turned off, a context write drains in any free context SRAM cycle, and
  -- a completion of the same tag as the one before it skips the residue
  -- read. Both then fail.
  WRITE_FENCE          : true;
  RESIDUE_READ_ALWAYS  : true;

  -- Turned off, a context write leaves a matching bypass register as it
  -- was, which fails when a tag is reused at once.
  WRITE_UPDATES_BYPASS : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  tag_t     : scalarset(TAGS);
  offset_t  : 0..3;
  length_t  : 1..4;
  shape_t   : 0..5;
  fifo_t    : 0..FIFO_DEPTH;
  queue_t   : 0..QUEUE_DEPTH;
  buffer_t  : 0..BUFFER_DEPTH;
  ahead_t   : 0..FIFO_DEPTH + 2;

  context_t : record
    valid     : boolean;
    remaining : length_t;
    parked    : boolean;
    gen       : 0..1;     -- stands for dest, attr and requester ID
  end;

  -- Fields after last exist on the header beat only. gen, expect, final
  -- and merges belong to the checker and are not seen by the engine.
  beat_t : record
    tag     : tag_t;
    header  : boolean;
    last    : boolean;
    offset  : offset_t;
    length  : length_t;
    gen     : 0..1;
    expect  : length_t;
    final   : boolean;
    merges  : boolean;
  end;

  stage_t : record
    valid        : boolean;
    beat         : beat_t;
    from_bypass  : boolean;
    residue_read : boolean;
  end;

  bypass_t : record
    valid   : boolean;
    tag     : tag_t;
    context : context_t;
  end;

  -- live is the checker's mark for the parked residue of the open request
  residue_entry_t : record
    tag  : tag_t;
    live : boolean;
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
  context_sram  : array [tag_t] of context_t;
  residue_sram  : array [tag_t] of boolean;      -- live
  bypass        : bypass_t;
  buffer        : array [0..BUFFER_DEPTH-1] of residue_entry_t;
  buffer_fill   : buffer_t;
  queue         : array [0..QUEUE_DEPTH-1] of write_entry_t;
  queue_fill    : queue_t;
  fifo          : array [0..FIFO_DEPTH-1] of beat_t;
  fifo_fill     : fifo_t;
  decode        : stage_t;
  update        : stage_t;
  parking       : boolean;
  request       : array [tag_t] of request_t;
  sender        : sender_t;

-- ============================================================================
-- Request shapes
-- ============================================================================

-- Every request lies in one block: start 0 with 1 to 4 beats, or start 2
-- with 1 or 2 beats.
function shape_start(s : shape_t) : offset_t;
begin
  if s < 4 then return 0; else return 2; end;
end;

function shape_count(s : shape_t) : length_t;
begin
  if s < 4 then return s + 1; else return s - 3; end;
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
-- Pipeline helpers
-- ============================================================================

function pipeline_beats() : 0..FIFO_DEPTH + 2;
var
  n : 0..FIFO_DEPTH + 2;
begin
  n := fifo_fill;
  if decode.valid then n := n + 1; end;
  if update.valid then n := n + 1; end;
  return n;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_context(var c : context_t);
begin
  undefine c;
  c.valid := false;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for t : tag_t do
    clear_context(context_sram[t]);
    residue_sram[t] := false;
    undefine request[t];
    request[t].open := false;
    request[t].gen := 0;
  end;
  undefine bypass;
  bypass.valid := false;
  undefine buffer;
  buffer_fill := 0;
  undefine queue;
  queue_fill := 0;
  undefine fifo;
  fifo_fill := 0;
  clear_stage(decode);
  clear_stage(update);
  undefine parking;
  undefine sender;
  sender.busy := false;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- send: 0 idle, 1 next beat of the completion on rx_*, 2 to 5 first beat
-- of a new completion for send_tag of 1 to 4 beats.
-- write: 0 none, 1 to 6 a context write for write_tag of shape write - 1.
-- hold: the realigner or cell buffer holds the FIFO this cycle.
ruleset send_tag : tag_t; write_tag : tag_t; send : 0..5; write : 0..6; hold : boolean do
rule "cycle"
  -- a tag parameter that is not used takes one value
  (send >= 2 | write > 0 | send_tag = write_tag)
  & (send = 0 | fifo_fill < FIFO_DEPTH)
  & (send != 1 | sender.busy)
  & (send < 2 | (!sender.busy & request[send_tag].open
                 & legal_split(request[send_tag], send - 1)))
  & (write = 0 | (!request[write_tag].open & queue_fill < QUEUE_DEPTH))
==>
var
  beat           : beat_t;
  context        : context_t;
  next           : context_t;
  source_live    : boolean;
  source_ok      : boolean;
  merge          : boolean;
  park           : boolean;
  context_busy   : boolean;
  residue_busy   : boolean;
  drained_tag    : tag_t;
  advance        : boolean;
  head           : beat_t;
  previous_known : boolean;
  previous_tag   : tag_t;
  needs_read     : boolean;
  position       : 0..2;
  incoming       : beat_t;
  have_incoming  : boolean;
  length         : length_t;
  found          : boolean;
  n              : 0..4;
begin
  -- ==========================================================================
  -- Update stage
  -- ==========================================================================
  context_busy := false;
  residue_busy := false;

  if update.valid then
    beat := update.beat;

    if beat.header then
      context_busy := true;

      if update.from_bypass then
        assert bypass.valid & bypass.tag = beat.tag "bypass register holds another tag";
        context := bypass.context;
      else
        context := context_sram[beat.tag];
      end;

      -- checks on the context that the completion used
      assert context.valid "completion of an open request dropped";
      assert context.gen = beat.gen "completion used another request's context";
      assert context.remaining = beat.expect "remaining byte count wrong";

      merge := beat.offset = 2 & context.parked;
      assert merge = beat.merges "residue merge decision wrong";

      -- residue source: buffered entry of the tag, else the SRAM read
      if merge then
        source_ok := false;
        source_live := false;
        for i : 0..BUFFER_DEPTH-1 do
          if i < buffer_fill & buffer[i].tag = beat.tag then
            source_ok := true;
            source_live := buffer[i].live;
          end;
        end;
        if !source_ok & update.residue_read then
          source_ok := true;
          source_live := residue_sram[beat.tag];
        end;
        assert source_ok "no residue source for a merging completion";
        cover "residue forwarded from the write buffer"
          exists i : 0..BUFFER_DEPTH-1 do i < buffer_fill & buffer[i].tag = beat.tag end;
        cover "residue read from the residue SRAM"
          !exists i : 0..BUFFER_DEPTH-1 do i < buffer_fill & buffer[i].tag = beat.tag end;
        assert source_live "cell carries stale residue";

        -- the parked bytes have been used
        residue_sram[beat.tag] := false;
        for i : 0..BUFFER_DEPTH-1 do
          if i < buffer_fill & buffer[i].tag = beat.tag then
            buffer[i].live := false;
          end;
        end;
      end;

      -- count update, retire and write-through
      if context.remaining <= beat.length then
        assert beat.final "tag retired before its last completion";
        park := false;
        clear_context(next);
      else
        assert !beat.final "tag not retired by its last completion";
        park := beat.offset + beat.length = 2;
        next := context;
        next.remaining := context.remaining - beat.length;
        next.parked := park;
      end;
      parking := park;
      context_sram[beat.tag] := next;
      bypass.valid := true;
      bypass.tag := beat.tag;
      bypass.context := next;
    end;
  end;

  -- ==========================================================================
  -- Decode stage (header cycle)
  -- ==========================================================================
  if decode.valid & decode.beat.header then
    if !decode.from_bypass then
      context_busy := true;
    end;
    if decode.residue_read then
      residue_busy := true;
    end;
  end;

  -- ==========================================================================
  -- Context write queue, free SRAM cycles only
  -- ==========================================================================
  if !context_busy & queue_fill > 0 & (!WRITE_FENCE | queue[0].ahead = 0) then
    drained_tag := queue[0].tag;
    context_sram[drained_tag] := queue[0].context;
    if WRITE_UPDATES_BYPASS & bypass.valid & bypass.tag = drained_tag then
      cover "context write updates the bypass register" true;
      bypass.context := queue[0].context;
    end;

    -- a buffered residue of the old request is dropped
    n := 0;
    for i : 0..BUFFER_DEPTH-1 do
      if i < buffer_fill & buffer[i].tag != drained_tag then
        buffer[n] := buffer[i];
        n := n + 1;
      end;
    end;
    for i : 0..BUFFER_DEPTH-1 do
      if i >= n then undefine buffer[i]; end;
    end;
    buffer_fill := n;

    for i : 0..QUEUE_DEPTH-2 do
      queue[i] := queue[i + 1];
    end;
    undefine queue[QUEUE_DEPTH-1];
    queue_fill := queue_fill - 1;
  end;

  -- ==========================================================================
  -- Residue write buffer, yields to reads
  -- ==========================================================================
  if !residue_busy & buffer_fill > 0 then
    residue_sram[buffer[0].tag] := buffer[0].live;
    for i : 0..BUFFER_DEPTH-2 do
      buffer[i] := buffer[i + 1];
    end;
    undefine buffer[BUFFER_DEPTH-1];
    buffer_fill := buffer_fill - 1;
  end;

  -- a completion that ends at block offset 63 parks its lower half
  if update.valid & update.beat.last then
    if parking then
      found := false;
      for i : 0..BUFFER_DEPTH-1 do
        if i < buffer_fill & buffer[i].tag = update.beat.tag then
          buffer[i].live := true;
          found := true;
        end;
      end;
      if !found then
        assert buffer_fill < BUFFER_DEPTH "residue write buffer overflow";
        buffer[buffer_fill].tag := update.beat.tag;
        buffer[buffer_fill].live := true;
        buffer_fill := buffer_fill + 1;
      end;
    end;
    undefine parking;
  end;

  -- ==========================================================================
  -- FIFO head into decode
  -- ==========================================================================
  advance := false;
  if fifo_fill > 0 & !hold then
    head := fifo[0];
    advance := true;
    if head.header then
      previous_known := true;
      if decode.valid then
        previous_tag := decode.beat.tag;
      elsif update.valid then
        previous_tag := update.beat.tag;
      elsif bypass.valid then
        previous_tag := bypass.tag;
      else
        previous_known := false;
      end;
      needs_read := !previous_known | previous_tag != head.tag;

      -- the context SRAM cannot be read while the header ahead writes
      if needs_read & decode.valid & decode.beat.header then
        cover "header waits for the context SRAM" true;
        advance := false;
      end;

      -- a header waits for an older queued context write of its tag
      if WRITE_FENCE then
        position := 0;
        if decode.valid then position := position + 1; end;
        if update.valid then position := position + 1; end;
        for i : 0..QUEUE_DEPTH-1 do
          if i < queue_fill & queue[i].tag = head.tag & queue[i].ahead <= position then
            cover "header waits for an older context write" true;
            advance := false;
          end;
        end;
      end;
    end;
  end;

  -- ==========================================================================
  -- Clock edge
  -- ==========================================================================

  -- every beat that leaves the update stage passes the queued writes
  if WRITE_FENCE & update.valid then
    for i : 0..QUEUE_DEPTH-1 do
      if i < queue_fill & queue[i].ahead > 0 then
        queue[i].ahead := queue[i].ahead - 1;
      end;
    end;
  end;

  update := decode;
  if advance then
    decode.valid := true;
    decode.beat := head;
    decode.from_bypass := false;
    decode.residue_read := false;
    if head.header then
      decode.from_bypass := !needs_read;
      decode.residue_read := head.offset = 2 & (RESIDUE_READ_ALWAYS | needs_read);
    else
      undefine decode.from_bypass;
      undefine decode.residue_read;
    end;
    for i : 0..FIFO_DEPTH-2 do
      fifo[i] := fifo[i + 1];
    end;
    undefine fifo[FIFO_DEPTH-1];
    fifo_fill := fifo_fill - 1;
  else
    clear_stage(decode);
  end;

  -- context write taken on rx_tag_*
  if write > 0 then
    cover "tag written again while its last completion is in the pipeline"
      exists i : 0..FIFO_DEPTH-1 do i < fifo_fill & fifo[i].tag = write_tag end
      | (decode.valid & decode.beat.tag = write_tag)
      | (update.valid & update.beat.tag = write_tag);
    n := queue_fill;
    undefine queue[n];
    queue[n].tag := write_tag;
    queue[n].context.valid := true;
    queue[n].context.remaining := shape_count(write - 1);
    queue[n].context.parked := false;
    queue[n].context.gen := 1 - request[write_tag].gen;
    queue[n].ahead := pipeline_beats();
    queue_fill := n + 1;

    request[write_tag].open := true;
    request[write_tag].gen := 1 - request[write_tag].gen;
    request[write_tag].start := shape_start(write - 1);
    request[write_tag].count := shape_count(write - 1);
    request[write_tag].sent := 0;
  end;

  -- beat taken on rx_*
  have_incoming := false;
  if send = 1 then
    undefine incoming;
    incoming.tag := sender.tag;
    incoming.header := false;
    incoming.last := sender.left = 1;
    sender.left := sender.left - 1;
    have_incoming := true;
  elsif send >= 2 then
    length := send - 1;
    undefine incoming;
    incoming.tag := send_tag;
    incoming.header := true;
    incoming.last := length = 1;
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
    assert fifo_fill < FIFO_DEPTH "receive FIFO overflow";
    fifo[fifo_fill] := incoming;
    fifo_fill := fifo_fill + 1;

    -- the transmit path may reuse a tag once its last completion is sent
    if incoming.last then
      if request[incoming.tag].sent = request[incoming.tag].count then
        request[incoming.tag].open := false;
        undefine request[incoming.tag].start;
        undefine request[incoming.tag].count;
        undefine request[incoming.tag].sent;
      end;
      undefine sender;
      sender.busy := false;
    end;
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "bypass register matches the context SRAM"
  WRITE_UPDATES_BYPASS & bypass.valid
  -> (bypass.context.valid = context_sram[bypass.tag].valid
      & (bypass.context.valid
         -> (bypass.context.remaining = context_sram[bypass.tag].remaining
             & bypass.context.parked = context_sram[bypass.tag].parked
             & bypass.context.gen = context_sram[bypass.tag].gen)));

cover "context write waits for a busy SRAM"
  queue_fill > 0 & decode.valid & decode.beat.header & !decode.from_bypass;

cover "context write queue full" queue_fill = QUEUE_DEPTH;

liveness "pipeline drains"
  fifo_fill = 0 & !decode.valid & !update.valid & queue_fill = 0 & buffer_fill = 0;
